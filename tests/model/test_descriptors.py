import pytest

import lzd_model
import streams
from lzd_model import INPUT_ERROR, OK, REJECTED


def field_check(**fields):
    values = dict(tag=1, cmp_len=100, unc_len=100, lc=3, lp=0, pb=2)
    values.update(fields)
    return lzd_model.Descriptor(lzd_model.descriptor(**values)).accepted


# DESCRIPTOR CHECKS

@pytest.mark.parametrize('fields, accepted', [
    (dict(), True),
    (dict(cmp_len=4), False), (dict(cmp_len=5), True), (dict(cmp_len=65535), True),
    (dict(unc_len=0), False), (dict(unc_len=1), True), (dict(unc_len=16384), True),
    (dict(unc_len=16385), False), (dict(unc_len=32767), False),
    (dict(lc=3, lp=0), True), (dict(lc=0, lp=3), True), (dict(lc=2, lp=1), True),
    (dict(lc=4, lp=0), False), (dict(lc=2, lp=2), False), (dict(lc=0, lp=4), False),
    (dict(lc=15, lp=15), False),
    (dict(pb=4), True), (dict(pb=5), False), (dict(pb=15), False),
    (dict(reserved=0x1F), True),
])
def test_field_ranges(fields, accepted):
    assert field_check(**fields) == accepted


def test_field_positions():
    value = lzd_model.descriptor(0xBEEF, 0x1234, 0x2345, 1, 2, 3, reserved=0x1F)
    assert value == 0xF3_21_A345_1234_BEEF
    desc = lzd_model.Descriptor(value)
    assert (desc.tag, desc.cmp_len, desc.unc_len, desc.lc, desc.lp, desc.pb) == (0xBEEF, 0x1234, 0x2345, 1, 2, 3)


# BEATS

def test_split_records_reads_keep_on_last_beat_only():
    beats = [(bytes(range(16)), 0x0000, False), (bytes(range(16, 32)), 0x0007, True),
             (bytes(16), 0, True)]
    assert lzd_model.split_records(beats) == [bytes(range(19)), b'']


def test_split_records_needs_tlast():
    with pytest.raises(ValueError):
        lzd_model.split_records([(bytes(16), 0xFFFF, False)])


def test_to_beats():
    assert lzd_model.to_beats(b'') == [(b'', 0, True)]
    beats = lzd_model.to_beats(bytes(32))
    assert [(keep, last) for _, keep, last in beats] == [(0xFFFF, False), (0xFFFF, True)]
    beats = lzd_model.to_beats(bytes(32), empty_last=True)
    assert [(keep, last) for _, keep, last in beats] == [(0xFFFF, False), (0xFFFF, False), (0, True)]
    beats = lzd_model.to_beats(bytes(17))
    assert [(keep, last) for _, keep, last in beats] == [(0xFFFF, False), (0x0001, True)]


@pytest.mark.parametrize('size, keeps', [
    (0, [0]), (1, [0x1]), (15, [0x7FFF]), (16, [0xFFFF]), (17, [0xFFFF, 0x1]),
    (32, [0xFFFF, 0xFFFF]), (33, [0xFFFF, 0xFFFF, 0x1])])
def test_out_beats(size, keeps):
    data = bytes((7 * index + 1) & 0xFF for index in range(size))
    beats = lzd_model.out_beats(0x55AA, data, INPUT_ERROR)
    assert [beat[2] for beat in beats] == keeps
    assert [beat[3] for beat in beats] == [False] * (len(keeps) - 1) + [True]
    assert [beat[4] for beat in beats] == [0] * (len(keeps) - 1) + [INPUT_ERROR]
    assert all(beat[0] == 0x55AA for beat in beats)
    joined = b''.join(beat[1].to_bytes(16, 'little')[:bin(beat[2]).count('1')] for beat in beats)
    assert joined == data
    assert all(beat[1] >> (8 * bin(beat[2]).count('1')) == 0 for beat in beats)


# WHOLE STREAM

def test_expected_mixes_rejected_and_good_records():
    raw = streams.text(300, 1)
    stream = streams.compress(raw, 3, 0, 2)
    descriptors = [
        lzd_model.descriptor(10, len(stream), len(raw), 3, 0, 2),
        lzd_model.descriptor(11, 2000, 100, 4, 0, 2),
        lzd_model.descriptor(12, len(stream), len(raw), 3, 0, 2),
    ]
    beats = (lzd_model.to_beats(stream) + lzd_model.to_beats(streams.random_bytes(2000, 2))
             + lzd_model.to_beats(stream, empty_last=True))
    records = lzd_model.expected(descriptors, beats)
    assert [record.status for record in records] == [OK, REJECTED, OK]
    assert records[0].output == raw and records[2].output == raw
    assert records[1].beats == [(11, 0, 0, True, REJECTED)]
    assert records[1].facts() == dict(tag=11, status=REJECTED, bytes=0, literals=0, copies=0,
                                      literals_after_copy=0, decisions=0)
    assert records[0].beats[-1][3:] == (True, OK)


def test_expected_counts_records():
    with pytest.raises(ValueError):
        lzd_model.expected([lzd_model.descriptor(1, 5, 5, 0, 0, 0)] * 2, lzd_model.to_beats(bytes(5)))
