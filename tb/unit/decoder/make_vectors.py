#!/usr/bin/env python3
import argparse
import lzma
import os
import random

OK = 0
INPUT_ERROR = 2
LENGTH_ERROR = 3


# REFERENCE DECODER

class Starved(Exception):
    pass


class RangeDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = 0xFFFFFFFF
        self.code = 0
        self.starved = False
        for _ in range(5):
            self.code = ((self.code << 8) | self.next_byte()) & 0xFFFFFFFF

    def next_byte(self):
        if self.position >= len(self.data):
            raise Starved()
        value = self.data[self.position]
        self.position += 1
        return value

    # The hardware normalizes right after each decision. A missing byte
    # there lets the decision stand but stops the next one from starting.
    def normalize(self):
        if self.range < (1 << 24):
            if self.position >= len(self.data):
                self.starved = True
                return
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.code = ((self.code << 8) | self.next_byte()) & 0xFFFFFFFF

    def check(self):
        if self.starved:
            raise Starved()

    def bit(self, probs, index):
        self.check()
        probability = probs[index]
        bound = (self.range >> 11) * probability
        if self.code < bound:
            self.range = bound
            probs[index] = probability + ((2048 - probability) >> 5)
            value = 0
        else:
            self.range -= bound
            self.code -= bound
            probs[index] = probability - (probability >> 5)
            value = 1
        self.normalize()
        return value

    def direct(self):
        self.check()
        self.range >>= 1
        if self.code >= self.range:
            self.code -= self.range
            value = 1
        else:
            value = 0
        self.normalize()
        return value


def tree(decoder, probs, base, bits):
    node = 1
    for _ in range(bits):
        node = (node << 1) | decoder.bit(probs, base + node)
    return node - (1 << bits)


def reverse_tree(decoder, probs, base, bits):
    node = 1
    value = 0
    for index in range(bits):
        bit = decoder.bit(probs, base + node)
        node = (node << 1) | bit
        value |= bit << index
    return value


class LengthDecoder:
    def __init__(self):
        self.probs = [1024] * (2 + 16 * 8 + 16 * 8 + 256)

    def decode(self, decoder, pos_state):
        if decoder.bit(self.probs, 0) == 0:
            return 2 + tree(decoder, self.probs, 2 + pos_state * 8, 3)
        if decoder.bit(self.probs, 1) == 0:
            return 10 + tree(decoder, self.probs, 2 + 128 + pos_state * 8, 3)
        return 18 + tree(decoder, self.probs, 2 + 256, 8)


def decode(data, lc, lp, pb, unc_len):
    """Returns (bytes, status, symbols) under the record rules of the engine."""
    out = bytearray()
    symbols = []
    try:
        decoder = RangeDecoder(data)
    except Starved:
        return bytes(out), INPUT_ERROR, symbols

    literal = [1024] * (0x300 << (lc + lp))
    is_match = [1024] * (12 * 16)
    is_rep = [1024] * 12
    is_rep_g0 = [1024] * 12
    is_rep_g1 = [1024] * 12
    is_rep_g2 = [1024] * 12
    is_rep0_long = [1024] * (12 * 16)
    pos_slot = [1024] * (4 * 64)
    special = [1024] * 115
    align = [1024] * 16
    match_length = LengthDecoder()
    rep_length = LengthDecoder()
    state = 0
    reps = [0, 0, 0, 0]

    def emit(value):
        out.append(value)

    try:
        while len(out) < unc_len:
            pos_state = len(out) & ((1 << pb) - 1)
            if decoder.bit(is_match, state * 16 + pos_state) == 0:
                previous = out[-1] if out else 0
                context = ((len(out) & ((1 << lp) - 1)) << lc) + (previous >> (8 - lc))
                base = 0x300 * context
                symbol = 1
                if state >= 7:
                    match_byte = out[len(out) - reps[0] - 1] if len(out) > reps[0] else 0
                    while symbol < 0x100:
                        match_bit = (match_byte >> 7) & 1
                        match_byte = (match_byte << 1) & 0xFF
                        bit = decoder.bit(literal, base + 0x100 + (match_bit << 8) + symbol)
                        symbol = (symbol << 1) | bit
                        if bit != match_bit:
                            break
                while symbol < 0x100:
                    symbol = (symbol << 1) | decoder.bit(literal, base + symbol)
                emit(symbol & 0xFF)
                symbols.append("L")
                state = 0 if state < 4 else (state - 3 if state < 10 else state - 6)
                continue

            if decoder.bit(is_rep, state) == 1:
                if decoder.bit(is_rep_g0, state) == 0:
                    if decoder.bit(is_rep0_long, state * 16 + pos_state) == 0:
                        state = 9 if state < 7 else 11
                        emit(out[len(out) - reps[0] - 1] if len(out) > reps[0] else 0)
                        symbols.append("S")
                        continue
                    which = 0
                else:
                    if decoder.bit(is_rep_g1, state) == 0:
                        distance = reps[1]
                        which = 1
                    else:
                        if decoder.bit(is_rep_g2, state) == 0:
                            distance = reps[2]
                            which = 2
                        else:
                            distance = reps[3]
                            which = 3
                            reps[3] = reps[2]
                        reps[2] = reps[1]
                    reps[1] = reps[0]
                    reps[0] = distance
                length = rep_length.decode(decoder, pos_state)
                state = 8 if state < 7 else 11
                symbols.append(f"R{which}:{length}")
            else:
                reps = [0, reps[0], reps[1], reps[2]]
                length = match_length.decode(decoder, pos_state)
                state = 7 if state < 7 else 10
                length_state = min(length - 2, 3)
                slot = tree(decoder, pos_slot, length_state * 64, 6)
                if slot < 4:
                    distance = slot
                else:
                    direct_bits = (slot >> 1) - 1
                    distance = (2 | (slot & 1)) << direct_bits
                    if slot < 14:
                        distance += reverse_tree(decoder, special, distance - slot - 1, direct_bits)
                    else:
                        value = 0
                        for _ in range(direct_bits - 4):
                            value = (value << 1) | decoder.direct()
                        distance += value << 4
                        distance += reverse_tree(decoder, align, 0, 4)
                distance &= 0xFFFFFFFF
                if distance == 0xFFFFFFFF:
                    return bytes(out), LENGTH_ERROR, symbols
                reps[0] = distance
                symbols.append(f"M{slot}:{length}")
            length = min(length, unc_len - len(out))
            for _ in range(length):
                emit(out[len(out) - reps[0] - 1] if len(out) > reps[0] else 0)
        return bytes(out), OK, symbols
    except Starved:
        return bytes(out), INPUT_ERROR, symbols


# RECORDS

def compress(data, lc, lp, pb, preset=6):
    filters = [{"id": lzma.FILTER_LZMA1, "lc": lc, "lp": lp, "pb": pb,
                "dict_size": 1 << 16, "preset": preset}]
    return lzma.compress(data, format=lzma.FORMAT_RAW, filters=filters)


def text_like(rng, size):
    words = [b"the", b"engine", b"decodes", b"range", b"literal", b"match", b"of",
             b"a", b"record", b"window", b"probability", b"state", b"and", b"bytes"]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(out[:size])


def short_matches(rng, size):
    out = bytearray()
    while len(out) < size:
        pattern = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 5)))
        out += pattern * rng.randrange(2, 5) + bytes([rng.randrange(256)])
    return bytes(out[:size])


def long_distances(rng, size):
    block = bytes(rng.randrange(256) for _ in range(size // 3))
    out = bytearray(block)
    while len(out) < size:
        start = rng.randrange(max(1, len(block) - 280))
        out += block[start:start + rng.randrange(20, 280)]
        out += bytes(rng.randrange(256) for _ in range(rng.randrange(0, 4)))
    return bytes(out[:size])


def reps(rng, size):
    base = bytes(rng.randrange(256) for _ in range(64))
    out = bytearray(base)
    while len(out) < size:
        offset = rng.choice([5, 17, 40])
        out += out[-offset - 8:-offset]
        out += bytes([rng.randrange(256)])
    return bytes(out[:size])


def make_cases(rng):
    cases = []

    def add(name, data, lc, lp, pb, unc_len=None, stream=None, tail=b""):
        whole = stream is None
        if whole:
            stream = compress(data, lc, lp, pb)
        if unc_len is None:
            unc_len = len(data)
        stream = stream + tail
        expected, status, symbols = decode(stream, lc, lp, pb, unc_len)
        if whole and not tail and unc_len == len(data):
            assert expected == data, name
            assert lzma.decompress(stream, format=lzma.FORMAT_RAW, filters=[
                {"id": lzma.FILTER_LZMA1, "lc": lc, "lp": lp, "pb": pb,
                 "dict_size": 1 << 16}]) == data
        cases.append(dict(name=name, lc=lc, lp=lp, pb=pb, unc_len=unc_len,
                          stream=stream, expected=expected, status=status,
                          symbols=symbols))

    # every pb with every lc + lp <= 3
    for pb in range(5):
        for lc in range(4):
            for lp in range(4 - lc):
                add(f"text_lc{lc}_lp{lp}_pb{pb}", text_like(rng, 600), lc, lp, pb)

    add("random_4k", bytes(rng.randrange(256) for _ in range(4096)), 3, 0, 2)
    add("one_context", bytes([0x41]) * 3000, 0, 0, 0)
    add("one_context_lit", bytes(rng.choice(b"AB") for _ in range(3000)), 0, 0, 0)
    add("abc_x", b"abcabcabcX" * 40, 3, 0, 2)
    add("short_matches", short_matches(rng, 3000), 3, 0, 2)
    add("short_matches_pb4", short_matches(rng, 3000), 1, 2, 4)
    add("reps", reps(rng, 4000), 3, 0, 2)
    add("long_273", bytes(rng.randrange(256) for _ in range(40)) * 200, 3, 0, 2)
    add("zeros_16k", bytes(16384), 3, 0, 2)
    add("long_distances", long_distances(rng, 16384), 3, 0, 2)
    add("mixed_16k", text_like(rng, 8000) + long_distances(rng, 8384), 2, 1, 3)

    # short records
    add("one_byte", b"Z", 3, 0, 2)
    add("cut_match", b"xyz" * 100, 3, 0, 2, unc_len=150)

    # trailing bytes after the record
    add("trailing", text_like(rng, 700), 3, 0, 2,
        tail=bytes(rng.randrange(256) for _ in range(37)))

    # end marker before unc_len
    data = text_like(rng, 900)
    add("end_marker", data, 3, 0, 2, unc_len=len(data) + 50)
    add("end_marker_far", data[:100], 0, 2, 1, unc_len=16384)

    # truncated input
    for cut in (3, 6, 40, 333):
        data = text_like(rng, 2000)
        stream = compress(data, 3, 0, 2)
        add(f"truncated_{cut}", data, 3, 0, 2, stream=stream[:cut])
    data = long_distances(rng, 6000)
    stream = compress(data, 3, 0, 2)
    add("truncated_matches", data, 3, 0, 2, stream=stream[:len(stream) // 2])

    # every cut point of one short record
    data = short_matches(rng, 120) + text_like(rng, 120)
    stream = compress(data, 2, 0, 1)
    for cut in range(len(stream) + 1):
        add(f"cut_{cut}", data, 2, 0, 1, stream=stream[:cut])

    # random properties and contents
    makers = [text_like, short_matches, long_distances, reps]
    for index in range(24):
        lc = rng.randrange(4)
        lp = rng.randrange(4 - lc)
        pb = rng.randrange(5)
        maker = rng.choice(makers)
        data = maker(rng, rng.randrange(700, 5000))
        add(f"random_mix_{index}", data, lc, lp, pb)
    return cases


def summary(symbols):
    lengths = [int(s.split(":")[1]) for s in symbols if ":" in s]
    slots = sorted({int(s[1:].split(":")[0]) for s in symbols if s[0] == "M"})
    reps = sorted({s.split(":")[0] for s in symbols if s[0] == "R"})
    return (f"literals={symbols.count('L')} short_reps={symbols.count('S')} "
            f"reps={''.join(reps) or '-'} matches={sum(s[0] == 'M' for s in symbols)} "
            f"max_length={max(lengths, default=0)} slots={','.join(map(str, slots)) or '-'}")


def write_cases(cases, path):
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for case in cases:
            handle.write(f"{case['lc']} {case['lp']} {case['pb']} {case['unc_len']} "
                         f"{case['status']} {len(case['stream'])} {len(case['expected'])}\n")
            handle.write(" ".join(f"{b:02x}" for b in case["stream"]) + "\n")
            handle.write(" ".join(f"{b:02x}" for b in case["expected"]) + "\n")
    with open(path + ".names", "w") as handle:
        for index, case in enumerate(cases):
            handle.write(f"{index} {case['name']} status={case['status']} "
                         f"bytes={len(case['expected'])} {summary(case['symbols'])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = make_cases(random.Random(args.seed))
    write_cases(cases, os.path.join(args.out, "cases.txt"))
    for index, case in enumerate(cases):
        print(f"{index:3d} {case['name']:20s} status {case['status']} "
              f"in {len(case['stream']):5d} out {len(case['expected']):5d} "
              f"{summary(case['symbols'])}")


if __name__ == "__main__":
    main()
