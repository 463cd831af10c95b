import pytest

import saif
import sim_models


def test_saif_without_duration_fails(tmp_path):
    path = tmp_path / "bad.saif"
    path.write_text("(SAIFILE (TIMESCALE 1ps) (INSTANCE tb (NET (a (T0 1) (T1 1) (TC 1)))))\n")
    with pytest.raises(saif.SaifError):
        saif.read(path)


def test_saif_nets_by_path(tmp_path):
    path = tmp_path / "good.saif"
    path.write_text("(SAIFILE (TIMESCALE 1 ns) (DURATION 10)\n"
                    " (INSTANCE tb (INSTANCE u_a (NET (q\\[3\\] (T0 4) (T1 6) (TC 3))))))\n")
    activity = saif.read(path)
    assert activity.timescale_ps == 1000.0
    assert activity.nets[("tb", "u_a", "q[3]")] == (3.0, 6.0)


def test_models_without_kit_fail(script, tmp_path):
    code, output = script("sim_models.py", "--out", tmp_path / "models", "--platform", tmp_path)
    assert code == 1
    assert "is missing" in output


def test_sram_copy_writes_whole_words(tmp_path):
    sim_models.build_sram(sim_models.default_platform() / "verilog" / "fakeram_256x128.v", tmp_path / "ram.v")
    text = (tmp_path / "ram.v").read_text()
    assert "mem[addr_in] <= wd_in;" in text
    assert "specify" not in text


def test_activity_without_bench_fails(script, tmp_path):
    code, output = script("activity.py", "--work", tmp_path, "--bench", tmp_path / "absent.sv",
                          "--rtl", tmp_path / "absent.v")
    assert code == 1
    assert "is missing" in output
