import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packing as packing_rules  # noqa: E402
from packing import (  # noqa: E402
    END_POS_MODEL, LEN_STATES, direct_bits, state_after_literal,
    state_after_match, state_after_rep, state_after_short_rep)

OK = 0
REJECTED = 1
INPUT_ERROR = 2
LENGTH_ERROR = 3

PROB_INIT = 1024
PROB_BITS = 11
MOVE_BITS = 5
TOP = 1 << 24
END_MARKER = 0xFFFFFFFF
BEAT_BYTES = 16
MAX_UNC_LEN = 16384


class Starved(Exception):
    """A decision would start after the input ran out."""


class EndMarker(Exception):
    pass


# PROBABILITY STORE

class ProbStore:
    def __init__(self, packing=None):
        self.packing = packing or packing_rules.Packing()
        self.banks = [[PROB_INIT] * packing_rules.BANK_SLOTS for _ in range(packing_rules.BANKS)]
        self.flops = [PROB_INIT] * packing_rules.FLOPS
        self.places = {}

    def place(self, key):
        found = self.places.get(key)
        if found is None:
            bank, index = self.packing.locate(key)
            found = (self.flops if bank == 'ff' else self.banks[bank], index)
            self.places[key] = found
        return found

    def word(self, bank, index):
        """128-bit bank word as the SRAM holds it, slot s in bits 16s+10:16s."""
        slots = self.banks[bank][index * 8:index * 8 + 8]
        return sum(value << (16 * slot) for slot, value in enumerate(slots))


# RANGE DECODER

class RangeDecoder:
    def __init__(self, data, store):
        self.data = data
        self.next = 0
        self.range = 0xFFFFFFFF
        self.code = 0
        self.store = store
        self.starved = False
        self.prob_decisions = 0
        self.direct_decisions = 0
        self.byte_decisions = []    # decision count when each byte past the first five was taken
        self.trace = None           # list of decisions when set
        if len(data) < 5:
            self.next = len(data)
            self.starved = True
            return
        for byte in data[:5]:
            self.code = ((self.code << 8) | byte) & 0xFFFFFFFF
        self.next = 5

    def normalize(self):
        if self.range >= TOP:
            return
        if self.next >= len(self.data):
            self.starved = True
            return
        self.range = (self.range << 8) & 0xFFFFFFFF
        self.code = ((self.code << 8) | self.data[self.next]) & 0xFFFFFFFF
        self.next += 1
        self.byte_decisions.append(self.prob_decisions + self.direct_decisions)

    def bit(self, key):
        if self.starved:
            raise Starved()
        array, index = self.store.place(key)
        prob = array[index]
        bound = (self.range >> PROB_BITS) * prob
        if self.code < bound:
            self.range = bound
            array[index] = prob + (((1 << PROB_BITS) - prob) >> MOVE_BITS)
            result = 0
        else:
            self.range -= bound
            self.code -= bound
            array[index] = prob - (prob >> MOVE_BITS)
            result = 1
        self.prob_decisions += 1
        if self.trace is not None:
            self.trace.append((key, self.store.packing.locate(key), prob, result, self.range, self.code))
        self.normalize()
        return result

    def direct(self, count, slot):
        value = 0
        for index in range(count):
            if self.starved:
                raise Starved()
            self.range >>= 1
            bit = int(self.code >= self.range)
            if bit:
                self.code -= self.range
            value = (value << 1) | bit
            self.direct_decisions += 1
            if self.trace is not None:
                self.trace.append((('direct', slot, index), None, None, bit, self.range, self.code))
            self.normalize()
        return value

    def tree(self, key, bits):
        node = 1
        for _ in range(bits):
            node = (node << 1) | self.bit(key + (node,))
        return node - (1 << bits)

    def reverse_tree(self, key, bits):
        node = 1
        value = 0
        for index in range(bits):
            bit = self.bit(key + (node,))
            node = (node << 1) | bit
            value |= bit << index
        return value


# DECODER

class Result:
    def __init__(self):
        self.data = bytearray()
        self.status = OK
        self.commands = []          # ('LITERAL', byte) or ('COPY', length, distance)
        self.command_decisions = [] # decision count when each command was complete
        self.byte_decisions = []
        self.literals = 0
        self.copies = 0
        self.literals_after_copy = 0
        self.prob_decisions = 0
        self.direct_decisions = 0
        self.input_used = 0
        self.undefined_bytes = 0    # bytes copied from before the record start
        self.symbols = {}           # symbol kind counts, for coverage

    @property
    def decisions(self):
        return self.prob_decisions + self.direct_decisions

    def count(self, kind):
        self.symbols[kind] = self.symbols.get(kind, 0) + 1


def decode(data, unc_len, lc, lp, pb, packing=None, trace=None):
    """Decode one raw LZMA record as an engine does. Returns a Result.

    With a list as trace, every decision is appended to it as (key, place,
    probability before the update, bit, range, code), range and code as they
    are before the decision's normalization. Place is None for a direct bit.
    """
    result = Result()
    store = ProbStore(packing)
    rc = RangeDecoder(bytes(data), store)
    rc.trace = trace
    out = result.data
    state = 0
    reps = [0, 0, 0, 0]
    pb_mask = (1 << pb) - 1
    lp_mask = (1 << lp) - 1
    last_copy = False

    def byte_at(distance):
        if distance < len(out):
            return out[-1 - distance]
        result.undefined_bytes += 1
        return 0

    def copy(length, distance):
        length = min(length, unc_len - len(out))
        for _ in range(length):
            out.append(byte_at(distance))
        result.commands.append(('COPY', length, distance + 1))
        result.command_decisions.append(rc.prob_decisions + rc.direct_decisions)
        result.copies += 1

    def length_of(coder, pos_state):
        if rc.bit(('len_choice', coder)) == 0:
            return 2 + rc.tree(('len_low', coder, pos_state), 3)
        if rc.bit(('len_choice2', coder)) == 0:
            return 10 + rc.tree(('len_mid', coder, pos_state), 3)
        return 18 + rc.tree(('len_high', coder), 8)

    def distance_of(length):
        slot = rc.tree(('pos_slot', min(length - 2, LEN_STATES - 1)), 6)
        if slot < 4:
            return slot
        bits = direct_bits(slot)
        distance = (2 | (slot & 1)) << bits
        if slot < END_POS_MODEL:
            return distance + rc.reverse_tree(('spec_pos', slot), bits)
        distance += rc.direct(bits - 4, slot) << 4
        result.count('far')
        return distance + rc.reverse_tree(('align',), 4)

    def literal():
        prev = out[-1] if out else 0
        ctx = ((len(out) & lp_mask) << lc) + (prev >> (8 - lc))
        node = 1
        if state >= 7:
            match = byte_at(reps[0])
            while node < 0x100:
                match_bit = (match >> 7) & 1
                match = (match << 1) & 0xFF
                bit = rc.bit(('matched', ctx, match_bit, node))
                node = (node << 1) | bit
                if bit != match_bit:
                    break
        while node < 0x100:
            node = (node << 1) | rc.bit(('literal', ctx, node))
        return node & 0xFF

    try:
        while len(out) < unc_len:
            pos_state = len(out) & pb_mask

            if rc.bit(('is_match', state, pos_state)) == 0:
                byte = literal()
                out.append(byte)
                result.commands.append(('LITERAL', byte))
                result.command_decisions.append(rc.prob_decisions + rc.direct_decisions)
                result.literals += 1
                result.literals_after_copy += last_copy
                state = state_after_literal(state)
                last_copy = False
                result.count('literal')
                continue

            if rc.bit(('is_rep', state)) == 0:
                length = length_of(0, pos_state)
                distance = distance_of(length)
                if distance == END_MARKER:
                    raise EndMarker()
                reps = [distance] + reps[:3]
                state = state_after_match(state)
                result.count('match')
            elif rc.bit(('is_rep_g0', state)) == 0:
                if rc.bit(('is_rep0_long', state, pos_state)) == 0:
                    state = state_after_short_rep(state)
                    copy(1, reps[0])
                    last_copy = True
                    result.count('short_rep')
                    continue
                length = length_of(1, pos_state)
                state = state_after_rep(state)
                result.count('rep0')
            else:
                if rc.bit(('is_rep_g1', state)) == 0:
                    index = 1
                elif rc.bit(('is_rep_g2', state)) == 0:
                    index = 2
                else:
                    index = 3
                length = length_of(1, pos_state)
                reps = [reps[index]] + reps[:index] + reps[index + 1:]
                state = state_after_rep(state)
                result.count('rep%d' % index)

            copy(length, reps[0])
            last_copy = True
            if length == 273:
                result.count('length_273')
    except Starved:
        result.status = INPUT_ERROR
    except EndMarker:
        # An end marker whose last bit found the input exhausted still counts
        # as an end marker, because that decision completes.
        result.status = LENGTH_ERROR
        result.count('end_marker')

    result.prob_decisions = rc.prob_decisions
    result.direct_decisions = rc.direct_decisions
    result.input_used = rc.next
    result.byte_decisions = rc.byte_decisions
    return result


# DESCRIPTORS AND BEATS

class Descriptor:
    def __init__(self, value):
        self.value = value
        self.tag = value & 0xFFFF
        self.cmp_len = (value >> 16) & 0xFFFF
        self.unc_len = (value >> 32) & 0x7FFF
        self.lc = (value >> 48) & 0xF
        self.lp = (value >> 52) & 0xF
        self.pb = (value >> 56) & 0xF

    @property
    def accepted(self):
        return (5 <= self.cmp_len <= 0xFFFF and 1 <= self.unc_len <= MAX_UNC_LEN
                and self.lc + self.lp <= 3 and self.pb <= 4)


def descriptor(tag, cmp_len, unc_len, lc, lp, pb, reserved=0):
    """Pack the fields; reserved sets bit 47 (bit 0) and bits 63:60 (bits 4:1)."""
    return (tag | cmp_len << 16 | unc_len << 32 | (reserved & 1) << 47
            | lc << 48 | lp << 52 | pb << 56 | (reserved >> 1 & 0xF) << 60)


def to_beats(data, empty_last=False):
    """Compressed bytes as s_axis beats (data, keep, last).

    With empty_last, or for no bytes at all, the record closes with a beat
    that carries no byte.
    """
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = bytes(data[start:start + BEAT_BYTES])
        beats.append((chunk, (1 << len(chunk)) - 1, False))
    if empty_last or not beats:
        beats.append((b'', 0, False))
    chunk, keep, _ = beats[-1]
    beats[-1] = (chunk, keep, True)
    return beats


def split_records(beats):
    """Group beats by TLAST and return each record's compressed bytes."""
    records = []
    current = bytearray()
    for data, keep, last in beats:
        data = bytes(data).ljust(BEAT_BYTES, b'\0')
        if not last:
            current += data
            continue
        count = bin(keep).count('1')
        current += data[:count]
        records.append(bytes(current))
        current = bytearray()
    if current:
        raise ValueError('beats after the last TLAST')
    return records


def out_beats(tag, data, status):
    """m_axis beats of one record: (tag, data, keep, last, user)."""
    if not data:
        return [(tag, 0, 0, True, status)]
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = bytes(data[start:start + BEAT_BYTES])
        closing = start + BEAT_BYTES >= len(data)
        beats.append((tag, int.from_bytes(chunk, 'little'), (1 << len(chunk)) - 1,
                      closing, status if closing else 0))
    return beats


class Record:
    def __init__(self, desc, data, result):
        self.descriptor = desc
        self.input = data
        self.result = result
        self.status = result.status if result else REJECTED
        self.output = bytes(result.data) if result else b''
        self.beats = out_beats(desc.tag, self.output, self.status)

    def facts(self):
        result = self.result
        if result is None:
            return dict(tag=self.descriptor.tag, status=REJECTED, bytes=0, literals=0,
                        copies=0, literals_after_copy=0, decisions=0)
        return dict(tag=self.descriptor.tag, status=self.status, bytes=len(self.output),
                    literals=result.literals, copies=result.copies,
                    literals_after_copy=result.literals_after_copy, decisions=result.decisions)


def expected(descriptors, beats):
    """Expected output of lzd_top for descriptors (64-bit values) and s_axis beats.

    Beats are (data, keep, last) with data as 16 bytes, beats of all records in
    descriptor order. Returns one Record per descriptor, with its m_axis
    beats in Record.beats.
    """
    inputs = split_records(beats)
    if len(inputs) != len(descriptors):
        raise ValueError('%d descriptors but %d records of beats' % (len(descriptors), len(inputs)))
    records = []
    for value, data in zip(descriptors, inputs):
        desc = Descriptor(value)
        result = decode(data, desc.unc_len, desc.lc, desc.lp, desc.pb) if desc.accepted else None
        records.append(Record(desc, data, result))
    return records
