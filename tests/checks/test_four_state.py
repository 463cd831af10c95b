import shutil

from conftest import ROOT

RTL = sorted((ROOT / "rtl").glob("*.v"))


def test_rtl_passes(script, tmp_path):
    code, output = script("check_four_state.py", "--work", tmp_path, *RTL)
    assert code == 0, output
    assert "check_four_state: PASS" in output
    assert "one record decoded and compared" in output


def test_register_without_reset_fails(script, tmp_path):
    # irq comes from a flop that no reset reaches
    design = tmp_path / "rtl"
    design.mkdir()
    for path in RTL:
        shutil.copy(path, design)
    top = design / "lzd_top.v"
    text = top.read_text()
    line = "  assign irq = regs_irq & apb_reset_n;\n"
    assert line in text
    top.write_text(text.replace(line, "  reg irq_q;\n  always @(posedge pclk) irq_q <= irq_q | regs_irq;\n"
                                      "  assign irq = irq_q & apb_reset_n;\n"))
    code, output = script("check_four_state.py", "--work", tmp_path / "work", "--record", "-1",
                          *sorted(design.glob("*.v")))
    assert code == 1, output
    assert "irq is x" in output
    assert "check_four_state: FAIL" in output


def test_missing_source_fails(script, tmp_path):
    code, output = script("check_four_state.py", "--work", tmp_path, tmp_path / "absent.v")
    assert code == 1
    assert "is missing" in output


def test_missing_case_fails(script, tmp_path):
    code, output = script("check_four_state.py", "--work", tmp_path, "--cases", tmp_path / "none", *RTL)
    assert code == 1
    assert "case file" in output
