import os
import subprocess
import sys

import pytest

import lzd_model
import packing
import streams

SCRIPT = os.path.join(os.path.dirname(packing.__file__), 'packing.py')


@pytest.fixture(scope='module')
def plan_proof():
    return packing.prove(packing.Packing())


def test_plan_packing_holds(plan_proof):
    cases, failures = plan_proof
    assert failures == []
    assert cases > 1000000


def test_slots_unique_and_in_range():
    assert packing.check_slots(packing.Packing()) == []
    places = [packing.Packing().locate(key) for key in packing.all_keys()]
    assert len(places) == 7895
    assert sum(1 for place in places if place[0] == 'ff') == 56
    assert max(place[1] for place in places if place[0] == 3) < packing.BANK_SLOTS


def test_every_setting_is_checked():
    assert len(list(packing.settings())) == 50
    assert {pb for _, _, pb in packing.settings()} == set(range(5))


def test_is_match_eight_in_bank_fails_at_pb_4():
    broken = packing.MatchEightInBank()
    graph_failures = []
    for lc, lp, pb in packing.settings():
        _, found = packing.check_graph(broken, lc, lp, pb)
        graph_failures.extend(found)
        if pb < 4:
            assert found == []
    assert graph_failures
    assert all(' pb=4: ' in line for line in graph_failures)
    straddle = ('is_match[8][7] (bank 3 word 16 slot 135) and is_match[8][8] '
                '(bank 3 word 17 slot 136), two words of bank 3')
    assert any(line.startswith('lc=0 lp=0 pb=4: len_low[1][') and straddle in line for line in graph_failures)


def test_rep_g1_in_bank_fails():
    _, failures = packing.check_graph(packing.RepG1InBank(), 0, 0, 0)
    assert any(line.startswith('lc=0 lp=0 pb=0: is_rep_g0[0] has children is_rep0_long[0][0]')
               for line in failures)


def test_swapped_slots_fail():
    nodes, failures = packing.prove(packing.SwapRepG1G2())
    assert failures
    assert any(line.startswith('lc=0 lp=0 pb=0: is_rep_g0[0] has children is_rep0_long[0][0] '
                               '(bank 3 word 32 slot 256) and is_rep_g1[0] (bank 3 word 244 slot 1952)')
               for line in failures)


def test_overlap_and_overflow_fail():
    assert any('share bank 3 word 244 slot 1953' in line
               for line in packing.check_slots(packing.AlignOverlap()))
    assert any('outside the banks' in line for line in packing.check_slots(packing.SlotOutOfBank()))


def test_script_exit_status():
    good = subprocess.run([sys.executable, SCRIPT], capture_output=True, text=True)
    assert good.returncode == 0, good.stdout
    bad = subprocess.run([sys.executable, SCRIPT, '--broken', 'is_match_8'], capture_output=True, text=True)
    assert bad.returncode == 1
    assert 'is_match[8][7]' in bad.stdout and 'is_match[8][8]' in bad.stdout


@pytest.mark.parametrize('lc, lp, pb', [(3, 0, 2), (0, 0, 4), (1, 2, 3), (0, 3, 0), (2, 1, 4)])
def test_graph_holds_every_decoded_step(lc, lp, pb):
    successors = {}
    for node, cases in packing.graph(lc, lp, pb):
        successors.setdefault(node, set()).update(child for pair in cases for child in pair)
    samples = [streams.text(3000, 30 + pb), streams.table(1500, 31), streams.far_copies(32, fill=2000),
               streams.repetitive(2000, 33), streams.random_bytes(300, 34)]
    steps = 0
    for index, raw in enumerate(samples):
        trace = []
        marker = index == 0
        stream = streams.compress(raw, lc, lp, pb, end_marker=marker)
        result = lzd_model.decode(stream, len(raw) + marker, lc, lp, pb, trace=trace)
        assert bytes(result.data) == raw
        keys = [entry[0] for entry in trace]
        for here, after in zip(keys, keys[1:]):
            assert after in successors[here], '%s then %s' % (here, after)
        steps += len(keys)
    assert steps > 20000
