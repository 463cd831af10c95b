import pytest

import tiny_design


@pytest.fixture(scope="module")
def trees(tmp_path_factory):
    folder = tmp_path_factory.mktemp("trees")
    return {"good": tiny_design.clock_tree(folder / "good"),
            "late_register": tiny_design.clock_tree(folder / "late_register", late_register=6),
            "late_sram": tiny_design.clock_tree(folder / "late_sram", late_sram=6),
            "blocks": tiny_design.block_top(folder / "blocks"),
            "bare_blocks": tiny_design.block_top(folder / "bare_blocks", clock_tree_path=False)}


def tree(script, tmp_path, files, *extra):
    return script("check_clock_tree.py", "--odb", files["odb"], "--sdc", files["sdc"], "--work", tmp_path / "work",
                  *extra)


def test_balanced_tree_passes(script, tmp_path, trees):
    code, output = tree(script, tmp_path, trees["good"], "--estimate")
    assert code == 0, output
    assert "check_clock_tree: slow: 4 registers, insertion" in output
    assert "typical: 1 SRAM clock pins" in output
    assert "check_clock_tree: PASS" in output


def test_balanced_tree_with_spef_passes(script, tmp_path, trees):
    code, output = tree(script, tmp_path, trees["good"], "--spef", trees["good"]["spef"], "--corners", "typical")
    assert code == 0, output
    assert "check_clock_tree: PASS" in output


def test_late_register_fails(script, tmp_path, trees):
    code, output = tree(script, tmp_path, trees["late_register"], "--estimate", "--corners", "typical")
    assert code == 1, output
    assert "check_clock_tree: FAIL register skew" in output
    assert "to r3/CLK)" in output


def test_late_sram_fails(script, tmp_path, trees):
    code, output = tree(script, tmp_path, trees["late_sram"], "--estimate", "--corners", "slow")
    assert code == 1, output
    assert "check_clock_tree: FAIL SRAM pin u_sram/clk +" in output


def test_unannotated_clock_net_fails(script, tmp_path, trees):
    spef = tmp_path / "partial.spef"
    text = trees["good"]["spef"].read_text()
    start = text.index("*D_NET clk_leaf1 ")
    spef.write_text(text[:start] + text[text.index("*END", start) + 4:])
    code, output = tree(script, tmp_path, trees["good"], "--spef", spef, "--corners", "typical")
    assert code == 1, output
    assert "1 drivers without parasitics" in output
    assert "u_leaf1/Y" in output


def test_block_insertion_from_view(script, tmp_path, trees):
    files = trees["blocks"]
    code, output = tree(script, tmp_path, files, "--estimate", "--corners", "typical",
                        "--block", f"tiny_block={files['lib']}")
    assert code == 0, output
    assert "2 tiny_block clk pins, top arrival" in output
    assert "view max_clock_tree_path 40.0 ps, min_clock_tree_path 36.0 ps" in output


def test_block_view_without_tree_path_is_reported(script, tmp_path, trees):
    files = trees["bare_blocks"]
    code, output = tree(script, tmp_path, files, "--estimate", "--corners", "typical",
                        "--block", f"tiny_block={files['lib']}")
    assert code == 0, output
    assert "has no clock tree path timing" in output


def test_block_without_view_fails(script, tmp_path, trees):
    code, output = tree(script, tmp_path, trees["blocks"], "--estimate", "--corners", "typical")
    assert code == 1, output
    assert "no Liberty view given for the block tiny_block" in output


def test_missing_database_fails(script, tmp_path, trees):
    code, output = script("check_clock_tree.py", "--odb", tmp_path / "absent.odb", "--sdc", trees["good"]["sdc"],
                          "--estimate", "--work", tmp_path / "work")
    assert code == 1
    assert "absent.odb is missing" in output
