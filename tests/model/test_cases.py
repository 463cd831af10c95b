import filecmp
import os
import re

import pytest

import gen_cases
import lzd_model

CASES = gen_cases.CASES
NAMES = [builder.__name__ for builder in gen_cases.BUILDERS]
WIDTHS = {'desc': 16, 'in': 37, 'out': 42, 'count': 8, 'facts': 32, 'bands': 8, 'spans': 16}


def read(name, kind):
    path = os.path.join(CASES, '%s.%s.hex' % (name, kind))
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    pattern = re.compile('[0-9a-f]{%d}$' % WIDTHS[kind])
    for line in lines[1:]:
        assert pattern.match(line), '%s: %r' % (path, line)
    return [int(line, 16) for line in lines[1:]]


def test_files_are_current(tmp_path):
    gen_cases.main(['--out', str(tmp_path)])
    written = sorted(os.listdir(tmp_path))
    assert written == sorted(name for name in os.listdir(CASES) if name.endswith('.hex'))
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, written, shallow=False)
    assert mismatch == [] and errors == [], 'run python3 model/gen_cases.py'


@pytest.mark.parametrize('name', NAMES)
def test_case_set(name):
    descriptors = read(name, 'desc')
    inputs = read(name, 'in')
    outputs = read(name, 'out')
    count = read(name, 'count')
    facts = read(name, 'facts')
    assert count[:3] == [len(descriptors), len(inputs), len(outputs)]
    assert len(facts) == len(descriptors)

    beats = []
    for value in inputs:
        assert value >> 145 == 0
        beats.append(((value & (1 << 128) - 1).to_bytes(16, 'little'), value >> 128 & 0xFFFF, bool(value >> 144 & 1)))
    records = lzd_model.expected(descriptors, beats)

    by_tag = {}
    for value in outputs:
        assert value >> 149 & 0x7 == 0
        beat = (value >> 152, value & (1 << 128) - 1, value >> 128 & 0xFFFF, bool(value >> 148 & 1), value >> 144 & 0xF)
        by_tag.setdefault(beat[0], []).append(beat)
    tags = [record.descriptor.tag for record in records]
    assert len(set(tags)) == len(tags)
    assert sorted(by_tag) == sorted(tags)

    total = 0
    for record, fact in zip(records, facts):
        assert by_tag[record.descriptor.tag] == record.beats
        *body, closing = record.beats
        assert all(beat[2] == 0xFFFF and not beat[3] and beat[4] == 0 for beat in body)
        assert closing[3] and closing[4] == record.status
        assert closing[2] != 0 or not record.output
        for beat in record.beats:
            assert beat[1] >> (8 * bin(beat[2]).count('1')) == 0
        total += len(record.output)
        assert fact == gen_cases.facts_value(record.facts())
        assert fact >> 100 & 0xFFF == 0
    assert count[3] == total


def test_bands():
    bands = read('copy_sweep', 'bands')
    assert len(bands) == len(read('copy_sweep', 'desc'))
    assert bands[:64] == [1] * 15 + [2] * 32 + [3] * 17
    assert set(bands) == {1, 2, 3}


def test_spans():
    spans = read('copy_edges', 'spans')
    facts = read('copy_edges', 'facts')
    assert len(spans) == len(facts)
    for span, fact in zip(spans, facts):
        first, last = span >> 16 & 0xFFFF, span & 0xFFFF
        assert fact >> 48 & 0xFFFF == 1
        assert 1 <= first <= last < -(-(fact >> 80 & 0xFFFF) // 16)
    assert {64, 128, 192, 256} <= {span >> 48 for span in spans}
