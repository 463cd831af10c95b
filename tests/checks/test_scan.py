import pytest

CHAINS = 4
LENGTH = 3


def engine_netlist(broken=False, sync_last=False, se_low=False):
    """A small stitched netlist with the engine's test ports, three flops a chain."""
    lines = ["module lzd_engine (clk, rst_n, test_mode, scan_en, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input test_mode;", " input scan_en;",
             " input [3:0] scan_in;", " output [3:0] scan_out;"]
    for chain in range(CHAINS):
        for stage in range(LENGTH):
            lines.append(f" wire q_{chain}_{stage};")
        lines.append(f" wire mid_{chain};")
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for stage in range(LENGTH):
            name = f"\\chain{chain}_q[{stage}]$_DFF_P_ "
            if sync_last and chain == 3 and stage == LENGTH - 1:
                name = "\\u_sync/stage1$_DFF_P_ "
            scan_input = previous
            if broken and chain == 2 and stage == 1:
                scan_input = "1'b0"
            enable = "1'b0" if se_low and chain == 1 and stage == 2 else "scan_en"
            output = f"scan_out[{chain}]" if stage == LENGTH - 1 else f"q_{chain}_{stage}"
            lines.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK(clk), .D(rst_n), .SE({enable}), .SI({scan_input}), "
                         f".QN({output}));")
            previous = output
            if stage == 0 and chain == 1:
                lines.append(f" BUFx2_ASAP7_75t_L buffer_{chain} (.A(q_{chain}_0), .Y(mid_{chain}));")
                previous = f"mid_{chain}"
            if stage == 0 and chain == 2:
                lines.append(f" INVx1_ASAP7_75t_R inverter_{chain} (.A(q_{chain}_0), .Y(mid_{chain}));")
                previous = f"mid_{chain}"
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check(script, tmp_path, text, chains=CHAINS):
    path = tmp_path / "engine.v"
    path.write_text(text)
    return script("check_scan.py", "--netlist", path, "--top", "lzd_engine", "--chains", chains,
                  "--work", tmp_path / "work", "--compare-cycles", 20)


def test_good_chains_pass(script, tmp_path):
    code, output = check(script, tmp_path, engine_netlist())
    assert code == 0, output
    assert "check_scan: PASS 4 chains, 12 flops" in output
    assert "chain 2: 3 flops, 4 inversions" in output


def test_broken_chain_fails(script, tmp_path):
    code, output = check(script, tmp_path, engine_netlist(broken=True))
    assert code == 1, output
    assert "chain 2 of lzd_engine breaks" in output


def test_chain_ending_on_synchronizer_fails(script, tmp_path):
    code, output = check(script, tmp_path, engine_netlist(sync_last=True))
    assert code == 1, output
    assert "ends on the synchronizer stage" in output


def test_wrong_chain_count_fails(script, tmp_path):
    code, output = check(script, tmp_path, engine_netlist(), chains=20)
    assert code == 1, output
    assert "expected 20 chains" in output


def test_flop_that_does_not_shift_fails(script, tmp_path):
    # traced connections are intact, but SE low makes the flop load D
    code, output = check(script, tmp_path, engine_netlist(se_low=True))
    assert code == 1, output
    assert "chain 1:" in output and "bits wrong" in output


def test_unreadable_netlist_fails(script, tmp_path):
    code, output = check(script, tmp_path, "module lzd_engine (clk); input clk; always @(posedge clk); endmodule\n")
    assert code == 1, output
    assert "check_scan: FAIL" in output


@pytest.mark.parametrize("missing", ["--netlist", "--odb"])
def test_missing_input_fails(script, tmp_path, missing):
    code, output = script("check_scan.py", missing, tmp_path / "absent", "--top", "lzd_engine", "--chains", 4,
                          "--work", tmp_path / "work")
    assert code == 1
    assert "FAIL" in output
