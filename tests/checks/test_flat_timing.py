import tiny_design


REFERENCE_SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold {hold_uncertainty} [get_clocks clk]
source /opt/signoff/sdc.tcl
if {{[info exists ::lzd_port_reference]}} {{
  set core [list -clock clk -reference_pin [get_pins [dict get $::lzd_port_reference clk]]]
}} else {{
  set core [at_mean_arrival clk]
}}
set_input_delay 100 {{*}}$core [get_ports a]
set_output_delay 100 {{*}}$core [get_ports y]
set_load 5 [get_ports y]
"""


def flat(script, tmp_path, corner="slow", spefs=None, **changes):
    files = tiny_design.hierarchy(tmp_path / "design", **changes)
    spefs = spefs or [files["block_spef"]]
    arguments = ["--top-netlist", files["top"], "--engine-netlist", files["block"], "--top-spef", files["top_spef"],
                 "--engine-view", files["view"], "--corner", corner, "--sdc", files["sdc"], "--top", "tiny_top", "--engine", "tiny",
                 "--work", tmp_path / "work", "--threads", 1]
    for spef in spefs:
        arguments += ["--engine-spef", spef]
    return script("check_flat_timing.py", *arguments)


def test_flat_timing_passes(script, tmp_path):
    code, output = flat(script, tmp_path)
    assert code == 0, output
    assert "check_flat_timing: PASS slow: setup +" in output
    assert "hold across engine boundaries +" in output
    assert "setup across engine boundaries +" in output
    assert (tmp_path / "work" / "slow_crossing_max.rpt").is_file()


def test_slow_crossing_fails_setup(script, tmp_path):
    # a long wire between the two copies, which neither level sees alone
    code, output = flat(script, tmp_path, caps={"y0": 3000.0})
    assert code == 1, output
    assert "check_flat_timing: FAIL slow: setup -" in output
    assert "setup across engine boundaries -" in output
    assert "(u_engine0/q1$_DFF_P_ to u_engine1/q0$_DFF_P_)" in output


def test_hold_fails_at_fast(script, tmp_path):
    code, output = flat(script, tmp_path, corner="fast", hold_uncertainty=300)
    assert code == 1, output
    assert "check_flat_timing: FAIL fast: setup +" in output
    assert ", hold -" in output


def test_copy_without_parasitics_fails(script, tmp_path):
    spef = tiny_design.hierarchy(tmp_path / "design")["block_spef"]
    code, output = flat(script, tmp_path, spefs=[f"u_engine0={spef}"])
    assert code == 1, output
    assert "check_flat_timing: FAIL no SPEF for u_engine1" in output


def test_unannotated_net_fails(script, tmp_path):
    code, output = flat(script, tmp_path, leave_out=("y0",))
    assert code == 1, output
    assert "check_flat_timing: FAIL" in output
    assert "u_engine0/u_buffer/Y" in output


def test_spef_of_another_layout_fails(script, tmp_path):
    files = tiny_design.hierarchy(tmp_path / "design")
    other = tmp_path / "other.spef"
    other.write_text(files["block_spef"].read_text().replace("u_inverter", "u_other"))
    code, output = flat(script, tmp_path, spefs=[other])
    assert code == 1, output
    assert "names in the SPEF are not in the netlist" in output


def test_missing_netlist_fails(script, tmp_path):
    files = tiny_design.hierarchy(tmp_path / "design")
    code, output = script("check_flat_timing.py", "--top-netlist", tmp_path / "absent.v", "--engine-netlist",
                          files["block"], "--top-spef", files["top_spef"], "--engine-spef", files["block_spef"],
                          "--engine-view", files["view"], "--corner", "slow", "--work", tmp_path / "work")
    assert code == 1
    assert "absent.v is missing" in output


def test_top_port_reference_is_taken(script, tmp_path):
    code, output = flat(script, tmp_path, top_sdc=REFERENCE_SDC)
    assert code == 0, output
    assert "port budget: the top alone takes r_" in output
    assert "port budget: named clk r_" in output


def test_reference_of_the_flat_session_fails(script, tmp_path):
    # an SDC that measures the mean arrival of every register, the copies' too
    code, output = flat(script, tmp_path, top_sdc=REFERENCE_SDC.replace("::lzd_port_reference]", "::no_reference]"))
    assert code == 1, output
    assert "check_flat_timing: FAIL the SDC did not take the top's own port reference (clk r_" in output
