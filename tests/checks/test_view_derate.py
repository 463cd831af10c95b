import tiny_design

TOP_SDC = """set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set engine_views [get_lib_cells -quiet */tiny]
if {{[llength $engine_views]}} {{
  set_timing_derate -early {derate} -cell_delay $engine_views
}}
"""


def derate(script, tmp_path, top_sdc):
    files = tiny_design.hierarchy(tmp_path / "design")
    block_sdc = tmp_path / "design" / "tiny.sdc"
    block_sdc.write_text(tiny_design.SDC)
    top = tmp_path / "top.sdc"
    top.write_text(top_sdc)
    return script("check_view_derate.py", "--netlist", files["block"], "--spef", files["block_spef"],
                  "--sdc", block_sdc, "--top-sdc", top, "--top", "tiny", "--corner", "slow",
                  "--work", tmp_path / "work")


def test_derate_below_spread_passes(script, tmp_path):
    code, output = derate(script, tmp_path, TOP_SDC.format(derate=0.90))
    assert code == 0, output
    assert "check_view_derate: slow: 2 output edges, lowest early/late" in output
    assert "check_view_derate: PASS the views' early derate 0.9 against at most" in output


def test_derate_of_one_fails(script, tmp_path):
    # a view timed early as if its late arc were early
    code, output = derate(script, tmp_path, TOP_SDC.format(derate=1.0))
    assert code == 1, output
    assert "check_view_derate: FAIL the views' early derate 1 against at most" in output


def test_sdc_without_view_derate_fails(script, tmp_path):
    code, output = derate(script, tmp_path, TOP_SDC.split("set engine_views")[0])
    assert code == 1, output
    assert "sets the early cell derate of $engine_views 0 times, not once" in output


def test_missing_parasitics_fails(script, tmp_path):
    files = tiny_design.hierarchy(tmp_path / "design")
    top = tmp_path / "top.sdc"
    top.write_text(TOP_SDC.format(derate=0.9))
    code, output = script("check_view_derate.py", "--netlist", files["block"], "--spef", tmp_path / "absent.spef",
                          "--sdc", files["sdc"], "--top-sdc", top, "--top", "tiny", "--work", tmp_path / "work")
    assert code == 1, output
    assert "absent.spef is missing" in output
