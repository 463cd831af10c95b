import random

import pytest

import lzd_model
import packing
import streams
from lzd_model import INPUT_ERROR, LENGTH_ERROR, OK

SETTINGS = [(lc, lp, pb) for pb in range(5) for lc in range(4) for lp in range(4 - lc)]
SIZES = [1, 2, 5, 16, 17, 100, 255, 256, 1000, 1023, 2048, 4095, 4096, 8191, 16384]


def decode_raw(raw, lc, lp, pb, **options):
    stream = streams.compress(raw, lc, lp, pb, **options)
    return stream, lzd_model.decode(stream, len(raw), lc, lp, pb)


def check_facts(result):
    literals = [command for command in result.commands if command[0] == 'LITERAL']
    copies = [command for command in result.commands if command[0] == 'COPY']
    assert result.literals == len(literals)
    assert result.copies == len(copies)
    assert len(result.data) == len(literals) + sum(command[1] for command in copies)
    after = sum(1 for previous, command in zip(result.commands, result.commands[1:])
                if previous[0] == 'COPY' and command[0] == 'LITERAL')
    assert result.literals_after_copy == after
    assert result.prob_decisions >= 9 * result.literals
    assert result.undefined_bytes == 0


# ROUND TRIP AGAINST LIBLZMA

@pytest.mark.parametrize('lc, lp, pb', SETTINGS)
def test_round_trip(lc, lp, pb):
    index = SETTINGS.index((lc, lp, pb))
    cases = [
        (streams.random_bytes, min(SIZES[index % len(SIZES)], 2048)),
        (streams.text, SIZES[(index + 5) % len(SIZES)]),
        (streams.repetitive, SIZES[(index + 10) % len(SIZES)]),
    ]
    for maker, size in cases:
        raw = maker(size, 1000 + index)
        stream, result = decode_raw(raw, lc, lp, pb)
        assert result.status == OK, maker.__name__
        assert bytes(result.data) == raw, '%s of %d bytes' % (maker.__name__, size)
        assert result.input_used <= len(stream)
        check_facts(result)


@pytest.mark.parametrize('lc, lp, pb', [(3, 0, 2), (0, 3, 4)])
def test_full_size_random(lc, lp, pb):
    raw = streams.random_bytes(16384, 77)
    _, result = decode_raw(raw, lc, lp, pb)
    assert result.status == OK
    assert bytes(result.data) == raw


def test_full_size_text_all_pb():
    for pb in range(5):
        raw = streams.text(16384, 78 + pb)
        _, result = decode_raw(raw, 1, 1, pb)
        assert bytes(result.data) == raw


def test_symbol_coverage():
    seen = {}
    samples = [
        (streams.table(1200, 5), 0, 0, 2),
        (streams.table(900, 6, width=16), 1, 0, 4),
        (streams.periodic(7, 2200, 7), 3, 0, 2),
        (streams.far_copies(8, fill=3000), 1, 2, 4),
        (streams.repetitive(4000, 9), 3, 0, 3),
    ]
    for raw, lc, lp, pb in samples:
        _, result = decode_raw(raw, lc, lp, pb)
        assert bytes(result.data) == raw
        for kind, count in result.symbols.items():
            seen[kind] = seen.get(kind, 0) + count
    for kind in ('literal', 'match', 'far', 'rep0', 'rep1', 'rep2', 'rep3', 'short_rep', 'length_273'):
        assert seen.get(kind), kind


def test_abcabcabc():
    stream, result = decode_raw(b'abcabcabcX', 3, 0, 2)
    assert result.commands == [('LITERAL', 97), ('LITERAL', 98), ('LITERAL', 99),
                               ('COPY', 6, 3), ('LITERAL', 88)]
    assert result.literals_after_copy == 1


def test_one_byte_record():
    _, result = decode_raw(b'Q', 0, 0, 0)
    assert bytes(result.data) == b'Q'
    assert result.prob_decisions == 9 and result.direct_decisions == 0


# END MARKER

@pytest.mark.parametrize('lc, lp, pb', [(3, 0, 2), (0, 0, 0), (1, 2, 4), (0, 3, 3)])
def test_end_marker_after_length_is_not_read(lc, lp, pb):
    raw = streams.text(3000, 11)
    stream = streams.compress(raw, lc, lp, pb, end_marker=True)
    result = lzd_model.decode(stream, len(raw), lc, lp, pb)
    assert result.status == OK
    assert bytes(result.data) == raw
    assert 'end_marker' not in result.symbols
    assert result.input_used < len(stream)


@pytest.mark.parametrize('lc, lp, pb', [(3, 0, 2), (2, 1, 1), (0, 0, 4)])
def test_end_marker_before_length(lc, lp, pb):
    raw = streams.text(4000, 12)
    stream = streams.compress(raw, lc, lp, pb, end_marker=True)
    for unc_len in (4001, 4096, 16384):
        result = lzd_model.decode(stream, unc_len, lc, lp, pb)
        assert result.status == LENGTH_ERROR
        assert bytes(result.data) == raw
        assert result.symbols['end_marker'] == 1
        assert result.input_used == len(stream)


def test_end_marker_when_input_runs_out():
    # The last align bit of this end marker takes the stream's last byte, so
    # without that byte the marker still completes.
    raw = streams.text(500, 8)
    stream = streams.compress(raw, 3, 0, 2, end_marker=True)
    full = lzd_model.decode(stream, 600, 3, 0, 2)
    assert full.byte_decisions[-1] == full.decisions
    result = lzd_model.decode(stream[:-1], 600, 3, 0, 2)
    assert (bytes(result.data), result.status) == (raw, LENGTH_ERROR)
    result = lzd_model.decode(stream[:-2], 600, 3, 0, 2)
    assert (bytes(result.data), result.status) == (raw, INPUT_ERROR)


def test_end_marker_in_empty_record():
    stream = streams.compress(b'', 3, 0, 2, end_marker=True)
    result = lzd_model.decode(stream, 10, 3, 0, 2)
    assert result.status == LENGTH_ERROR
    assert not result.data


# EXHAUSTED INPUT AND TRAILING BYTES

def truncated_expectation(full, cut, unc_len):
    """Bytes and status for the first cut bytes of a stream, from the full decode.

    Byte k of the stream (k >= 5) is taken by the normalization of decision
    full.byte_decisions[k - 5]. With the stream cut to k bytes, that decision
    is the last one, and every command complete by then is output.
    """
    if cut < 5:
        return b'', INPUT_ERROR
    if cut - 5 >= len(full.byte_decisions):
        return bytes(full.data), full.status
    last = full.byte_decisions[cut - 5]
    size = 0
    for command, decisions in zip(full.commands, full.command_decisions):
        if decisions > last:
            break
        size += 1 if command[0] == 'LITERAL' else command[1]
    data = bytes(full.data[:size])
    return data, OK if size == unc_len else INPUT_ERROR


@pytest.mark.parametrize('maker, lc, lp, pb', [
    (streams.text, 3, 0, 2), (streams.random_bytes, 0, 0, 0), (streams.repetitive, 1, 2, 4)])
def test_truncated(maker, lc, lp, pb):
    raw = maker(600, 13)
    stream, full = decode_raw(raw, lc, lp, pb)
    assert full.status == OK
    for cut in range(len(stream) + 1):
        result = lzd_model.decode(stream[:cut], len(raw), lc, lp, pb)
        data, status = truncated_expectation(full, cut, len(raw))
        assert (bytes(result.data), result.status) == (data, status), 'cut at %d' % cut
        assert raw.startswith(bytes(result.data))
        assert result.input_used == min(cut, full.input_used) or cut < 5


def test_truncated_long():
    raw = streams.text(16384, 14)
    stream, full = decode_raw(raw, 2, 0, 1)
    rng = random.Random(15)
    for cut in sorted(rng.sample(range(len(stream)), 12)) + [len(stream) - 1]:
        result = lzd_model.decode(stream[:cut], len(raw), 2, 0, 1)
        assert (bytes(result.data), result.status) == truncated_expectation(full, cut, len(raw))


def test_starved_decision_completes_last_symbol():
    # The normalization after the ninth decision of the first literal needs
    # byte 5, so five bytes decode exactly one literal.
    stream = streams.compress(b'A' + streams.text(100, 16), 3, 0, 2)
    result = lzd_model.decode(stream[:5], 1, 3, 0, 2)
    assert (bytes(result.data), result.status, result.decisions) == (b'A', OK, 9)
    result = lzd_model.decode(stream[:5], 101, 3, 0, 2)
    assert (bytes(result.data), result.status, result.decisions) == (b'A', INPUT_ERROR, 9)


def test_fewer_than_five_bytes():
    stream = streams.compress(b'hello', 3, 0, 2)
    for cut in range(5):
        result = lzd_model.decode(stream[:cut], 5, 3, 0, 2)
        assert (bytes(result.data), result.status, result.decisions) == (b'', INPUT_ERROR, 0)


def test_trailing_bytes():
    raw = streams.text(2000, 17)
    stream = streams.compress(raw, 3, 0, 2)
    for extra in (1, 16, 300):
        result = lzd_model.decode(stream + streams.random_bytes(extra, extra), len(raw), 3, 0, 2)
        assert result.status == OK
        assert bytes(result.data) == raw


def test_length_cut_inside_match():
    raw = streams.periodic(3, 1000, 18)
    stream = streams.compress(raw, 3, 0, 2)
    for unc_len in (4, 10, 275, 999):
        result = lzd_model.decode(stream, unc_len, 3, 0, 2)
        assert result.status == OK
        assert bytes(result.data) == raw[:unc_len]
        assert sum(command[1] if command[0] == 'COPY' else 1 for command in result.commands) == unc_len


# PACKING IN THE DECODE PATH

class SharedMatchedTables(packing.Packing):
    """Both matched literal tables in bank 1, so their probabilities collide."""

    def locate(self, key):
        if key[0] == 'matched':
            return (1, key[1] * 256 + key[3])
        return super().locate(key)


def test_packing_collision_breaks_decode():
    raw = streams.text(3000, 19)
    stream = streams.compress(raw, 3, 0, 2)
    good = lzd_model.decode(stream, len(raw), 3, 0, 2)
    bad = lzd_model.decode(stream, len(raw), 3, 0, 2, packing=SharedMatchedTables())
    assert bytes(good.data) == raw
    assert bytes(bad.data) != raw


def test_store_word_layout():
    store = lzd_model.ProbStore()
    store.banks[3][8 * 5 + 2] = 0x5A5
    assert store.word(3, 5) == sum(1024 << (16 * slot) for slot in range(8)) - (1024 << 32) + (0x5A5 << 32)



def test_trace_follows_each_slot():
    raw = streams.text(2000, 20)
    stream = streams.compress(raw, 3, 0, 2)
    trace = []
    result = lzd_model.decode(stream, len(raw), 3, 0, 2, trace=trace)
    assert len(trace) == result.decisions
    latest = {}
    for key, place, prob, bit, range_, code in trace:
        if place is None:
            assert key[0] == 'direct'
            continue
        assert place == packing.Packing().locate(key)
        assert prob == latest.get(place, 1024)
        latest[place] = prob + ((2048 - prob) >> 5) if bit == 0 else prob - (prob >> 5)
        assert code < range_
