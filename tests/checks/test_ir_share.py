import json

import pytest

SUPPLY = 0.7


def signoff_out(folder, name, drops, status="pass", voltages=None):
    """A sign-off output folder with the ir check's items: rail -> percent, or text."""
    items = []
    for rail, drop in drops.items():
        if isinstance(drop, str):
            items.append({"name": f"drop/{rail}", "status": "fail", "text": drop})
            continue
        millivolts = drop / 100 * SUPPLY * 1e3
        items.append({"name": f"drop/{rail}", "status": status,
                      "text": f"{drop:.5g} % (at most 5), {millivolts:.3g} mV at u_cell/x (10.5, 20.25)"})
    report = {"version": 1, "name": name, "verdict": "PARTIAL",
              "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report))
    if voltages:
        (folder / "ir").mkdir(exist_ok=True)
        for rail, rows in voltages.items():
            lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
            lines.extend(f"{instance},VDD,M5,1.0,2.0,{volts}" for instance, volts in rows)
            (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
    return folder


def limits(path, share):
    path.write_text(f'kind = "block"\n\n[limits]\nir_drop_pct = {share}\n')
    return path


@pytest.fixture
def shares(tmp_path):
    return limits(tmp_path / "engine.limits.toml", 1.0), limits(tmp_path / "top.limits.toml", 2.0)


def check(script, tmp_path, shares, engine, top, *extra):
    return script("check_ir_share.py", "--engine-out", engine, "--top-out", top, "--engine-limits", shares[0],
                  "--top-limits", shares[1], *extra)


def test_drops_within_budget_pass(script, tmp_path, shares):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.8, "VSS": 0.6})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.5, "VSS": 1.2},
                      voltages={"VDD": [("u_engine0", 0.695), ("u_engine1", 0.6965), ("u_other", 0.69)]})
    code, output = check(script, tmp_path, shares, engine, top)
    assert code == 0, output
    assert "check_ir_share: PASS worst drop over both levels 2.300% on VDD" in output
    assert "supply 0.700 V (from the reports)" in output
    assert "u_engine0 1.514%, u_engine1 1.300%" in output


def test_drops_over_total_fail(script, tmp_path, shares):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 1.2, "VSS": 0.6}, status="fail")
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.9, "VSS": 1.2})
    code, output = check(script, tmp_path, shares, engine, top)
    assert code == 1, output
    assert "check_ir_share: FAIL drop over both levels VDD 3.100%" in output


def test_missing_rail_fails(script, tmp_path, shares):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.5})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.0, "VSS": 1.0})
    code, output = check(script, tmp_path, shares, engine, top)
    assert code == 1, output
    assert "has no drop for VSS" in output


def test_drop_not_measured_fails(script, tmp_path, shares):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.5, "VSS": 0.5})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": "VDD is not in one piece; see the check grid",
                                                    "VSS": 1.0})
    code, output = check(script, tmp_path, shares, engine, top)
    assert code == 1, output
    assert "gives no drop figure for VDD" in output


def test_shares_over_total_fail(script, tmp_path):
    shares = limits(tmp_path / "engine.limits.toml", 1.5), limits(tmp_path / "top.limits.toml", 2.0)
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.5, "VSS": 0.5})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.0, "VSS": 1.0})
    code, output = check(script, tmp_path, shares, engine, top)
    assert code == 1, output
    assert "the shares add up to 3.5%" in output


def test_swapped_reports_fail(script, tmp_path, shares):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.5, "VSS": 0.5})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.0, "VSS": 1.0})
    code, output = check(script, tmp_path, shares, top, engine)
    assert code == 1, output
    assert "is the report of 'lzd_top', not of lzd_engine" in output


def test_missing_report_fails(script, tmp_path, shares):
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 1.0, "VSS": 1.0})
    code, output = check(script, tmp_path, shares, tmp_path / "absent", top)
    assert code == 1
    assert "report.json cannot be read" in output


def test_project_shares_fit_the_total(script, tmp_path):
    engine = signoff_out(tmp_path / "engine", "lzd_engine", {"VDD": 0.1, "VSS": 0.1})
    top = signoff_out(tmp_path / "top", "lzd_top", {"VDD": 0.1, "VSS": 0.1})
    code, output = script("check_ir_share.py", "--engine-out", engine, "--top-out", top)
    assert code == 0, output
    assert "shares engine 1% (signoff/lzd_engine.limits.toml), top 2%" in output
