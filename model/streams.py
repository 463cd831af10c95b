import lzma
import random

DICT_SIZE = 1 << 16
ALONE_HEADER = 13

WORDS = (
    'the of and to in is that for it as was with be by on not he this are or his from at which '
    'but have an they you were her she there been one all we their has would when if so no will '
    'more can out other into some time only could new these two may first then do any like my now '
    'over such our man me even most made after also did many before must through back years where '
    'much your way well down should because each just those people how too little state good very '
    'make world still own see men work long get here between both life being under never day same '
    'another know while last might us great old year off come since against go came right used take '
    'three states himself few house use during without again place american around however home small '
    'found thought went say part once general high upon school every does got united left number '
    'clock range decoder window literal match distance length engine buffer record stream output '
    'register bank word slot probability state decision tree copy page queue beat host status'
).split()


def compress(data, lc, lp, pb, end_marker=False, **options):
    """Raw LZMA stream of data; with end_marker the stream ends with one."""
    settings = dict(id=lzma.FILTER_LZMA1, lc=lc, lp=lp, pb=pb, dict_size=DICT_SIZE, **options)
    if end_marker:
        # The .lzma container with an unknown size writes an end marker.
        # Its 13-byte header (properties, dictionary size, size) is cut off.
        return lzma.compress(bytes(data), format=lzma.FORMAT_ALONE, filters=[settings])[ALONE_HEADER:]
    return lzma.compress(bytes(data), format=lzma.FORMAT_RAW, filters=[settings])


def random_bytes(size, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(size))


def text(size, seed):
    """English-like text with sentences and line breaks."""
    rng = random.Random(seed)
    out = []
    length = 0
    while length < size:
        words = [rng.choice(WORDS) for _ in range(rng.randint(4, 14))]
        if rng.random() < 0.3:
            words.insert(rng.randrange(len(words)), str(rng.randint(0, 9999)))
        sentence = ' '.join(words).capitalize() + rng.choice('...,;!?') + rng.choice('  \n')
        out.append(sentence)
        length += len(sentence)
    return ''.join(out).encode()[:size]


def repetitive(size, seed):
    """Runs, short periods and repeated blocks with a few changed bytes."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < size:
        pick = rng.random()
        if pick < 0.25:
            out += bytes([rng.getrandbits(8)]) * rng.randint(2, 300)
        elif pick < 0.5:
            period = bytes(rng.getrandbits(8) for _ in range(rng.randint(2, 24)))
            out += period * rng.randint(2, 30)
        elif pick < 0.8 and len(out) > 16:
            start = rng.randrange(len(out))
            block = bytearray(out[start:start + rng.randint(4, 200)])
            for _ in range(rng.randint(0, 3)):
                if block:
                    block[rng.randrange(len(block))] = rng.getrandbits(8)
            out += block
        else:
            out += bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 20)))
    return bytes(out[:size])


def table(size, seed, width=24):
    """Fixed-width lines with changing fields, which the encoder codes with reps."""
    rng = random.Random(seed)
    names = [bytes(rng.choice(b'abcdefghijklmnopqrstuvwxyz') for _ in range(6)) for _ in range(4)]
    out = bytearray()
    while len(out) < size:
        line = b'%s=%05d,%s;' % (rng.choice(names), rng.randint(0, 99999), rng.choice(names[:2]))
        out += line.ljust(width - 1, b' ') + b'\n'
    return bytes(out[:size])


def letters(size, seed):
    """Random lowercase letters: one literal context for lc up to 3."""
    rng = random.Random(seed)
    return bytes(rng.choice(b'abcdefghijklmnopqrstuvwxyz') for _ in range(size))


def periodic(period, size, seed):
    """A random seed of period bytes repeated up to size bytes."""
    base = random_bytes(period, seed)
    return (base * (size // period + 1))[:size]


def far_copies(seed, fill=12000, slices=24):
    """Random bytes, a long cheap filler, then slices of the random bytes.

    The slices are matches at distances of several thousand bytes, which use
    direct bits and align bits.
    """
    rng = random.Random(seed)
    head = random_bytes(256, seed)
    out = bytearray(head)
    out += periodic(5, fill, seed + 1)
    for _ in range(slices):
        start = rng.randrange(0, 200)
        out += head[start:start + rng.randint(12, 40)]
        out += bytes([rng.getrandbits(8)])
    return bytes(out)
