import shutil

from conftest import ROOT


def copy_rtl(tmp_path):
    design = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", design)
    return design


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_rtl_passes(script, tmp_path):
    code, output = script("check_invariants.py", "--work", tmp_path / "work")
    assert code == 0, output
    assert "dispatcher: PASS" in output
    assert "input_buffer: PASS" in output


def test_broken_registers_fail(script, tmp_path):
    # The gate opens again as soon as the engine is switched off, and taking the spare never
    # empties the pool.
    design = copy_rtl(tmp_path)
    edit(design / "lzd_dispatcher.v", "| ((engine_state[i] == ENGINE_OFF) & !chosen)", "")
    edit(design / "lzd_input_buffer.v", "(take_page ? two_free : page_free)", "(take_page ? 1'b1 : page_free)")
    code, output = script("check_invariants.py", "--work", tmp_path / "work", "--rtl", design)
    assert code == 1, output
    assert "dispatcher: PASS" not in output
    assert "input_buffer: PASS" not in output
    assert "check_invariants: FAIL" in output


def test_missing_file_fails(script, tmp_path):
    design = copy_rtl(tmp_path)
    (design / "lzd_input_buffer.v").unlink()
    code, output = script("check_invariants.py", "--work", tmp_path / "work", "--rtl", design)
    assert code == 1, output
    assert "lzd_input_buffer.v is in neither" in output


def test_stale_oldest_entry_fails(script, tmp_path):
    # The oldest entry's slot misses an entry pushed to the position that it moves to.
    design = copy_rtl(tmp_path)
    edit(design / "lzd_input_buffer.v", "    if (order_pushed) begin\n", "    if (order_pushed & !entry_pop) begin\n")
    code, output = script("check_invariants.py", "--work", tmp_path / "work", "--rtl", design)
    assert code == 1, output
    assert "dispatcher: PASS" in output
    assert "input_buffer: PASS" not in output
