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
