#!/usr/bin/env python3
import argparse
import lzma
import random


def encode(data, lc, lp, pb):
    filters = [{"id": lzma.FILTER_LZMA1, "lc": lc, "lp": lp, "pb": pb, "dict_size": 1 << 16}]
    return lzma.compress(data, format=lzma.FORMAT_RAW, filters=filters)


def expect(data, compressed, unc_len):
    # liblzma ends a raw LZMA1 stream with an end marker, so a record that
    # asks for more bytes than were encoded closes with LENGTH_ERROR.
    if unc_len <= len(data):
        return 0, data[:unc_len]
    return 3, data


def sample(rng, length):
    # Mix of runs and noise, so matches and literals both occur.
    out = bytearray()
    while len(out) < length:
        if rng.random() < 0.5:
            out += bytes([rng.randrange(256)]) * rng.randrange(1, 40)
        else:
            out += rng.randbytes(rng.randrange(1, 40))
    return bytes(out[:length])


class Writer:
    def __init__(self, rng, handle):
        self.rng = rng
        self.handle = handle

    def phase(self, name, count):
        self.handle.write(f"P {name} {count}\n")

    def beats(self, stream, empty_last):
        words = [stream[i:i + 16] for i in range(0, len(stream), 16)] or [b""]
        if empty_last and len(words[-1]) == 16:
            words.append(b"")
        lines = []
        for index, word in enumerate(words):
            last = index == len(words) - 1
            keep = (1 << len(word)) - 1
            value = int.from_bytes(word.ljust(16, b"\0"), "little")
            lines.append(f"B {value:032x} {keep:04x} {int(last)}")
        return lines

    def record(self, desc, status, out, stream, empty_last=False):
        lines = self.beats(stream, empty_last)
        self.handle.write(f"R {desc:016x} {status} {len(out)} {len(lines)}\n")
        self.handle.write("\n".join(lines) + "\n")
        for i in range(0, len(out), 16):
            value = int.from_bytes(out[i:i + 16].ljust(16, b"\0"), "little")
            self.handle.write(f"O {value:032x}\n")

    def valid(self, length, trailing=0, extra=0, empty_last=False, props=None):
        rng = self.rng
        lc, lp, pb = props or (rng.randrange(4), 0, rng.randrange(5))
        if props is None and rng.random() < 0.3:
            lp = rng.randrange(4 - lc)
        data = sample(rng, length)
        stream = encode(data, lc, lp, pb) + rng.randbytes(trailing)
        if len(stream) < 5:
            stream += bytes(5 - len(stream))
        unc_len = length + extra
        status, out = expect(data, stream, unc_len)
        desc = (len(stream) & 0xFFFF) << 16 | unc_len << 32 | lc << 48 | lp << 52 | pb << 56
        if empty_last and len(stream) % 16:
            stream += bytes(16 - len(stream) % 16)
        self.record(desc, status, out, stream, empty_last)

    def invalid(self):
        rng = self.rng
        cmp_len, unc_len, lc, lp, pb = rng.randrange(5, 4000), rng.randrange(1, 16385), 1, 1, 2
        kind = rng.randrange(5)
        if kind == 0:
            cmp_len = rng.randrange(5)
        elif kind == 1:
            unc_len = rng.choice([0, 16385, 32767])
        elif kind == 2:
            lc, lp = rng.choice([(4, 0), (2, 2), (0, 4), (3, 1), (15, 15)])
        elif kind == 3:
            pb = rng.randrange(5, 16)
        else:
            lc, pb = 3, 7
        desc = cmp_len << 16 | unc_len << 32 | lc << 48 | lp << 52 | pb << 56
        stream = rng.randbytes(rng.randrange(0, 600))
        self.record(desc, 1, b"", stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    with open(args.output, "w") as handle:
        w = Writer(rng, handle)

        w.phase("mixed", 48)
        for index in range(48):
            pick = rng.random()
            if index % 4 == 2 or pick < 0.15:
                w.invalid()
            elif pick < 0.35:
                w.valid(rng.randrange(1, 800), trailing=rng.randrange(1, 300))
            elif pick < 0.45:
                w.valid(rng.randrange(1, 400), extra=rng.randrange(1, 50))
            elif pick < 0.55:
                w.valid(rng.randrange(16, 400), empty_last=True)
            else:
                w.valid(rng.randrange(1, 3000))

        w.phase("edges", 6)
        w.valid(16384)
        w.valid(16384, props=(0, 3, 4))
        w.valid(1, props=(3, 0, 0))
        w.valid(16, empty_last=True)
        w.valid(2000, trailing=5000)
        w.invalid()

        w.phase("pool", 8)
        for _ in range(8):
            w.valid(6000 + rng.randrange(2000))

        w.phase("small", 64)
        for _ in range(64):
            w.valid(rng.randrange(1, 48))

        w.phase("core_reset", 48)
        for index in range(48):
            if index % 5 == 3:
                w.invalid()
            else:
                w.valid(rng.randrange(100, 2500))

        w.phase("apb_reset", 32)
        for index in range(32):
            if index % 4 == 1:
                w.invalid()
            else:
                w.valid(rng.randrange(50, 1500), trailing=rng.randrange(0, 40))

        w.phase("pause", 12)
        for index in range(12):
            if index == 5:
                w.invalid()
            else:
                w.valid(rng.randrange(1, 600))


if __name__ == "__main__":
    main()
