import pytest

import tiny_design


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tiny")
    tiny_design.build(folder)
    return folder


def netlist(path, cells):
    lines = ["module level (a, y);", " input a;", " output y;"]
    for index, master in enumerate(cells):
        lines.append(f" {master} cell{index} (.A(a), .Y(y));")
    lines.append(" TAPCELL_ASAP7_75t_R tap0 ();")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


# VT SHARE
def test_vt_within_limit_passes(script, tmp_path):
    cells = ["INVx1_ASAP7_75t_R"] * 8 + ["INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL"]
    code, output = script("check_vt.py", "--netlist", netlist(tmp_path / "good.v", cells))
    assert code == 0, output
    assert "SLVT 10.0% of 10 standard cells (RVT 8, LVT 1, SLVT 1" in output


def test_vt_over_limit_fails(script, tmp_path):
    cells = ["INVx1_ASAP7_75t_R"] * 7 + ["INVx1_ASAP7_75t_SL"] * 3
    code, output = script("check_vt.py", "--netlist", netlist(tmp_path / "bad.v", cells))
    assert code == 1, output
    assert "check_vt: FAIL SLVT 30.0%" in output


def test_vt_unknown_flavor_fails(script, tmp_path):
    code, output = script("check_vt.py", "--netlist", netlist(tmp_path / "odd.v", ["INVx1_ASAP7_75t_X"]))
    assert code == 1, output
    assert "no Vt suffix" in output


def test_vt_from_database(script, tiny):
    code, output = script("check_vt.py", "--odb", tiny / "tiny.odb", "--max", 20)
    assert code == 1, output
    assert "SLVT 25.0% of 4 standard cells (RVT 2, LVT 1, SLVT 1" in output


def test_vt_missing_database_fails(script, tmp_path):
    code, output = script("check_vt.py", "--odb", tmp_path / "absent.odb")
    assert code == 1
    assert "is missing" in output


# UTILIZATION
def test_utilization_at_target_passes(script, tiny):
    code, output = script("check_utilization.py", "--odb", tiny / "tiny.odb", "--target", 1.0)
    assert code == 0, output
    assert "utilization 0.94%" in output


def test_utilization_off_target_fails(script, tiny):
    code, output = script("check_utilization.py", "--odb", tiny / "tiny.odb", "--target", 46)
    assert code == 1, output
    assert "check_utilization: FAIL utilization 0.94%" in output


def test_utilization_unreadable_database_fails(script, tmp_path):
    path = tmp_path / "broken.odb"
    path.write_bytes(b"not a database")
    code, output = script("check_utilization.py", "--odb", path, "--target", 46)
    assert code == 1
    assert "FAIL" in output


# IDLE POWER
FULL = {"clk": (2000, 555500), "a": (500, 555500), "q0": (500, 555500), "q1": (500, 555500),
        "y": (500, 555500)}
IDLE = {"clk": (0, 0), "a": (0, 0), "q0": (0, 0), "q1": (0, 0), "y": (0, 0)}


def power(script, tiny, tmp_path, full, idle, scope="tb/dut"):
    tiny_design.saif(tmp_path / "full.saif", "tb/dut", full)
    tiny_design.saif(tmp_path / "idle.saif", "tb/dut", idle)
    return script("check_idle_power.py", "--odb", tiny / "tiny.odb", "--sdc", tiny / "tiny.sdc",
                  "--full", tmp_path / "full.saif", "--full-scope", scope,
                  "--idle", tmp_path / "idle.saif", "--idle-scope", scope,
                  "--corners", "slow", "--work", tmp_path / "work")


def test_idle_power_quiet_passes(script, tiny, tmp_path):
    code, output = power(script, tiny, tmp_path, FULL, IDLE)
    assert code == 0, output
    assert "registers mapped from RTL 2 of 2" in output
    assert "check_idle_power: PASS" in output


def test_idle_power_busy_idle_fails(script, tiny, tmp_path):
    # an idle run as busy as the full load
    code, output = power(script, tiny, tmp_path, FULL, FULL)
    assert code == 1, output
    assert "check_idle_power: FAIL idle is 100.0%" in output


def test_idle_power_wrong_scope_fails(script, tiny, tmp_path):
    code, output = power(script, tiny, tmp_path, FULL, IDLE, scope="tb/other")
    assert code == 1, output
    assert "matches a flop" in output


def test_idle_power_not_saif_fails(script, tiny, tmp_path):
    vcd = tmp_path / "idle.vcd"
    vcd.write_text("$timescale 1ps $end\n")
    code, output = script("check_idle_power.py", "--odb", tiny / "tiny.odb", "--sdc", tiny / "tiny.sdc",
                          "--full", vcd, "--full-scope", "tb/dut", "--idle", vcd, "--idle-scope", "tb/dut",
                          "--work", tmp_path / "work")
    assert code == 1
    assert "not a SAIF file" in output


def test_idle_power_block_without_files_fails(script, tiny, tmp_path):
    code, output = script("check_idle_power.py", "--odb", tiny / "tiny.odb", "--sdc", tiny / "tiny.sdc",
                          "--block", "lzd_engine", "--full", tmp_path / "full.saif", "--full-scope", "tb/dut",
                          "--idle", tmp_path / "idle.saif", "--idle-scope", "tb/dut", "--work", tmp_path / "work")
    assert code == 1
    assert "is not MASTER=ODB,SDC" in output
