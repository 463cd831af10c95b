import os
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

NETLIST = r"""module tiny (clk, a, y);
 input clk;
 input a;
 output y;
 wire q0n;
 wire n1;
 wire q1n;
 DFFHQNx1_ASAP7_75t_R \q0$_DFF_P_  (.CLK(clk), .D(a), .QN(q0n));
 INVx1_ASAP7_75t_R u_inverter (.A(q0n), .Y(n1));
 DFFHQNx1_ASAP7_75t_SL \q1$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1n));
 BUFx2_ASAP7_75t_L u_buffer (.A(q1n), .Y(y));
endmodule
"""

SCRIPT = """read_lef {platform}/lef/asap7_tech_1x_201209.lef
foreach vt {{R L SL}} {{
  read_lef {platform}/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef
}}
read_verilog {netlist}
link_design tiny
initialize_floorplan -die_area {{0 0 10.8 10.8}} -core_area {{1.08 1.08 9.72 9.72}} -site asap7sc7p5t

set x 1296
foreach inst [[ord::get_db_block] getInsts] {{
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  set x [expr {{$x + 1728}}]
}}
write_db {odb}
"""

SDC = """create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports y]
"""


def build(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "tiny.v"
    netlist.write_text(NETLIST)
    odb = folder / "tiny.odb"
    script = folder / "tiny.tcl"
    script.write_text(SCRIPT.format(platform=PLATFORM, netlist=netlist, odb=odb))
    (folder / "tiny.sdc").write_text(SDC)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and odb.is_file(), result.stdout + result.stderr
    return odb


def saif(path, scope, nets, duration=1111000):
    """A SAIF file with the given nets: name -> (toggles, time high)."""
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})"]
    parts = scope.split("/")
    for part in parts:
        lines.append(f"(INSTANCE {part}")
    lines.append("(NET")
    for name, (toggles, high) in nets.items():
        lines.append(f"({name} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))")
    lines.append(")")
    lines.extend(")" for _ in parts)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


# TWO-LEVEL HIERARCHY
# The block above is placed twice in a small top, with a register on each side of the pair.
TOP_NETLIST = r"""module tiny_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire a0;
 wire y0;
 wire y1;
 wire y1n;
 DFFHQNx1_ASAP7_75t_R \r_in$_DFF_P_  (.CLK(clk), .D(a), .QN(a0));
 tiny u_engine0 (.clk(clk), .a(a0), .y(y0));
 tiny u_engine1 (.clk(clk), .a(y0), .y(y1));
 DFFHQNx1_ASAP7_75t_R \r_out$_DFF_P_  (.CLK(clk), .D(y1), .QN(y1n));
 BUFx2_ASAP7_75t_R u_out (.A(y1n), .Y(y));
endmodule
"""

BLOCK_NETS = {
    "clk": [("P", "clk", "I"), ("I", "q0$_DFF_P_:CLK", "I"), ("I", "q1$_DFF_P_:CLK", "I")],
    "a": [("P", "a", "I"), ("I", "q0$_DFF_P_:D", "I")],
    "q0n": [("I", "q0$_DFF_P_:QN", "O"), ("I", "u_inverter:A", "I")],
    "n1": [("I", "u_inverter:Y", "O"), ("I", "q1$_DFF_P_:D", "I")],
    "q1n": [("I", "q1$_DFF_P_:QN", "O"), ("I", "u_buffer:A", "I")],
    "y": [("P", "y", "O"), ("I", "u_buffer:Y", "O")],
}

TOP_NETS = {
    "clk": [("P", "clk", "I"), ("I", "r_in$_DFF_P_:CLK", "I"), ("I", "r_out$_DFF_P_:CLK", "I"),
            ("I", "u_engine0:clk", "I"), ("I", "u_engine1:clk", "I")],
    "a": [("P", "a", "I"), ("I", "r_in$_DFF_P_:D", "I")],
    "a0": [("I", "r_in$_DFF_P_:QN", "O"), ("I", "u_engine0:a", "I")],
    "y0": [("I", "u_engine0:y", "O"), ("I", "u_engine1:a", "I")],
    "y1": [("I", "u_engine1:y", "O"), ("I", "r_out$_DFF_P_:D", "I")],
    "y1n": [("I", "r_out$_DFF_P_:QN", "O"), ("I", "u_out:A", "I")],
    "y": [("P", "y", "O"), ("I", "u_out:Y", "O")],
}

TOP_SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold {hold_uncertainty} [get_clocks clk]
set_input_delay 100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports y]
set_load 5 [get_ports y]
"""


def spef_name(name):
    return "".join("\\" + character if character in "$" else character for character in name)


def spef(path, design, ports, nets, caps=None, leave_out=()):
    """A SPEF file with one capacitance and a star of resistors on each net (fF, ohm)."""
    caps = caps or {}
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "today"', '*VENDOR "tiny"',
             '*PROGRAM "tiny_design.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
             "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines.extend(f"{name} {direction}" for name, direction in ports)
    for net, connections in nets.items():
        if net in leave_out:
            continue
        cap = caps.get(net, 1.0)
        lines += ["", f"*D_NET {spef_name(net)} {cap:g}", "*CONN"]
        lines.extend(f"*{kind} {spef_name(name)} {direction}" for kind, name, direction in connections)
        lines += ["*CAP", f"1 {spef_name(net)}:1 {cap:g}", "*RES"]
        lines.extend(f"{index} {spef_name(name)} {spef_name(net)}:1 5"
                     for index, (_, name, _) in enumerate(connections, 1))
        lines.append("*END")
    Path(path).write_text("\n".join(lines) + "\n")


VIEW_SCRIPT = """foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design tiny
read_sdc {sdc}
read_spef {spef}
set_propagated_clock [all_clocks]
write_timing_model -library_name tiny_slow -cell_name tiny {view}
"""


def hierarchy(folder, period=1111, hold_uncertainty=10, caps=None, leave_out=(), top_sdc=None):
    """Netlists, SPEF, constraints and the block's slow view of the two-level design; caps and
    leave_out name top nets."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = {"block": folder / "tiny.v", "top": folder / "tiny_top.v", "block_spef": folder / "tiny.spef",
             "top_spef": folder / "tiny_top.spef", "sdc": folder / "tiny_top.sdc", "view": folder / "tiny_slow.lib"}
    files["block"].write_text(NETLIST)
    files["top"].write_text(TOP_NETLIST)
    ports = [("clk", "I"), ("a", "I"), ("y", "O")]
    spef(files["block_spef"], "tiny", ports, BLOCK_NETS)
    spef(files["top_spef"], "tiny_top", ports, TOP_NETS, caps, leave_out)
    files["sdc"].write_text((top_sdc or TOP_SDC).format(period=period, hold_uncertainty=hold_uncertainty))

    # BLOCK VIEW
    (folder / "tiny.sdc").write_text(SDC)
    libs = " ".join(str(path) for path in sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_2*.lib*")))
    script = folder / "tiny_view.tcl"
    script.write_text(VIEW_SCRIPT.format(libs=libs, netlist=files["block"], sdc=folder / "tiny.sdc",
                                         spef=files["block_spef"], view=files["view"]))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and files["view"].is_file(), result.stdout + result.stderr
    return files


# PLACED CLOCK TREES
# A small level with a buffered clock, four registers and an SRAM, and a small top with two
# copies of a hardened block. Instances are (master, name, pins, x and y in um).
OUTPUT_PINS = {"Y", "QN", "q"}

BLOCK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tiny_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.0 5.0 0.1 5.1 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 2.0 0.1 2.1 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.7 2.0 10.8 2.1 ;
    END
  END q
  OBS
    LAYER M1 ;
      RECT 0.2 0.2 10.6 10.6 ;
  END
END tiny_block
END LIBRARY
"""

BLOCK_LIB = """library (tiny_block_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  cell (tiny_block) {{
    area : 116.64;
    is_macro_cell : true;
    pin (clk) {{
      direction : input;
      clock : true;
      capacitance : 2.0;
{tree}    }}
    pin (d) {{
      direction : input;
      capacitance : 1.0;
      timing () {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {{ values ("{setup}"); }}
        fall_constraint (scalar) {{ values ("{setup}"); }}
      }}
    }}
    pin (q) {{
      direction : output;
      timing () {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {{ values ("{clock_to_output}"); }}
        cell_fall (scalar) {{ values ("{clock_to_output}"); }}
        rise_transition (scalar) {{ values ("20"); }}
        fall_transition (scalar) {{ values ("20"); }}
      }}
    }}
  }}
}}
"""

TREE_PATH = """      timing () {{
        timing_type : {kind}_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {{ values ("{value}"); }}
        cell_fall (scalar) {{ values ("{value}"); }}
      }}
"""

PLACE_SCRIPT = """read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef {platform}/lef/fakeram_256x128.lef
{extra_lef}read_verilog {netlist}
link_design {top}
initialize_floorplan -die_area {{0 0 {width} {height}}} -core_area {{1.08 1.08 {core_width} {core_height}}} \\
  -site asap7sc7p5t

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {{name x y}} {{{locations}}} {{
  set inst [$block findInst $name]
  $inst setLocation [expr {{round($x * $dbu)}}] [expr {{round($y * $dbu)}}]
  $inst setPlacementStatus [expr {{[[$inst getMaster] isBlock] ? "FIRM" : "PLACED"}}]
}}
write_db {odb}
"""

TREE_SDC = """create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
"""


def write_level(folder, top, ports, instances, sdc, extra_lef="", size=(60.0, 100.0), spef_caps=None):
    """Netlist, placed database, SPEF and SDC of a level from its instances."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    nets = {name: [("P", name, "I" if direction == "input" else "O")] for name, direction in ports.items()}
    lines = [f"module {top} ({', '.join(ports)});"]
    lines.extend(f" {direction} {name};" for name, direction in ports.items())
    for _, name, pins, _ in instances:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(("I", f"{name}:{pin}", "O" if pin in OUTPUT_PINS else "I"))
    lines.extend(f" wire {net};" for net in nets if net not in ports)
    for master, name, pins, _ in instances:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {name} ({connections});")
    lines.append("endmodule")
    files = {"netlist": folder / f"{top}.v", "odb": folder / f"{top}.odb", "sdc": folder / f"{top}.sdc",
             "spef": folder / f"{top}.spef"}
    files["netlist"].write_text("\n".join(lines) + "\n")
    files["sdc"].write_text(sdc)
    spef(files["spef"], top, [(port, "I" if direction == "input" else "O") for port, direction in ports.items()],
         nets, spef_caps)

    width, height = size
    locations = " ".join(f"{name} {x} {y}" for _, name, _, (x, y) in instances)
    script = folder / f"{top}_place.tcl"
    script.write_text(PLACE_SCRIPT.format(platform=PLATFORM, extra_lef=extra_lef, netlist=files["netlist"], top=top,
                                          width=width, height=height, core_width=width - 1.08,
                                          core_height=height - 1.08, locations=locations, odb=files["odb"]))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and files["odb"].is_file(), result.stdout + result.stderr
    return files


def clock_tree(folder, late_register=0, late_sram=0, spef_caps=None):
    """A level whose last register and SRAM can hang below extra clock buffers."""
    instances = [("BUFx4_ASAP7_75t_R", "u_root", {"A": "clk", "Y": "clk_root"}, (20.0, 50.0)),
                 ("BUFx4_ASAP7_75t_R", "u_leaf0", {"A": "clk_root", "Y": "clk_leaf0"}, (10.0, 30.0)),
                 ("BUFx4_ASAP7_75t_R", "u_leaf1", {"A": "clk_root", "Y": "clk_leaf1"}, (10.0, 70.0)),
                 ("BUFx4_ASAP7_75t_R", "u_sram_clock", {"A": "clk_root", "Y": "clk_sram0"}, (30.0, 88.0))]
    clocks = ["clk_leaf0", "clk_leaf0", "clk_leaf1", "clk_leaf1"]
    for index in range(late_register):
        instances.append(("BUFx2_ASAP7_75t_R", f"u_late{index}", {"A": f"clk_late{index}" if index else "clk_leaf1",
                                                                  "Y": f"clk_late{index + 1}"}, (14.0, 72.0)))
        clocks[3] = f"clk_late{index + 1}"
    sram_clock = "clk_sram0"
    for index in range(late_sram):
        instances.append(("BUFx2_ASAP7_75t_R", f"u_sram_late{index}", {"A": sram_clock,
                                                                       "Y": f"clk_sram{index + 1}"}, (30.0, 84.0)))
        sram_clock = f"clk_sram{index + 1}"
    data = "d"
    for index, clock in enumerate(clocks):
        output = "q" if index == len(clocks) - 1 else f"n{index}"
        instances.append(("DFFHQNx1_ASAP7_75t_R", f"r{index}", {"CLK": clock, "D": data, "QN": output},
                          (4.0 + 3.0 * index, 30.0 + 12.0 * index)))
        data = output
    instances.append(("fakeram_256x128", "u_sram", {"clk": sram_clock}, (35.0, 8.0)))
    ports = {"clk": "input", "d": "input", "q": "output"}
    return write_level(folder, "tiny_tree", ports, instances, TREE_SDC, spef_caps=spef_caps)


def block_top(folder, clock_tree_path=True, insertion=40.0):
    """A top with two copies of a hardened block, and the block's LEF and Liberty views."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lef = folder / "tiny_block.lef"
    lef.write_text(BLOCK_LEF)
    for corner in ("slow", "fast", "typical"):
        tree = ""
        if clock_tree_path:
            tree = (TREE_PATH.format(kind="min", value=insertion * 0.9)
                    + TREE_PATH.format(kind="max", value=insertion))
        (folder / f"tiny_block_{corner}.lib").write_text(BLOCK_LIB.format(corner=corner, tree=tree, setup=20,
                                                                          clock_to_output=insertion + 30))
    instances = [("BUFx4_ASAP7_75t_R", "u_root", {"A": "clk", "Y": "clk_root"}, (30.0, 30.0)),
                 ("DFFHQNx1_ASAP7_75t_R", "r_in", {"CLK": "clk_root", "D": "d", "QN": "a0"}, (5.0, 20.0)),
                 ("tiny_block", "u_engine0", {"clk": "clk_root", "d": "a0", "q": "y0"}, (10.0, 10.0)),
                 ("tiny_block", "u_engine1", {"clk": "clk_root", "d": "y0", "q": "y1"}, (40.0, 10.0)),
                 ("DFFHQNx1_ASAP7_75t_R", "r_out", {"CLK": "clk_root", "D": "y1", "QN": "q"}, (55.0, 20.0))]
    ports = {"clk": "input", "d": "input", "q": "output"}
    files = write_level(folder, "tiny_chip", ports, instances, TREE_SDC, extra_lef=f"read_lef {lef}\n",
                        size=(64.8, 43.2))
    files["lef"] = lef
    files["lib"] = folder / "tiny_block_{corner}.lib"
    return files
