#!/usr/bin/env python3
# CRC32c unit test vectors

import argparse
import pathlib
import random

POLY_REFLECTED = 0x82F63B78
START = 0xFFFFFFFF
ONE = 0x80000000
MASK = 0xFFFFFFFF
SEED = 20261225
SCRIPT = "tests/unit/crc/gen_crc_vectors.py"


def update(state, data):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ (POLY_REFLECTED & -(state & 1))
    return state


def crc32c(data):
    return update(START, data) ^ MASK


def word_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def random_words(seed, count):
    """Return the testbench's xorshift32 sequence started from seed."""
    words = []
    value = seed
    for _ in range(count):
        value ^= (value << 13) & MASK
        value ^= value >> 17
        value ^= (value << 5) & MASK
        words.append(value)
    return words


def reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


def field_multiply(left, right):
    """Multiply two reflected registers mod P through the normal bit order."""
    normal_left = reverse32(left)
    normal_right = reverse32(right)
    product = 0
    for i in range(32):
        if normal_right >> i & 1:
            product ^= normal_left << i
    modulus = (1 << 32) | 0x1EDC6F41
    for degree in range(62, 31, -1):
        if product >> degree & 1:
            product ^= modulus << (degree - 32)
    return reverse32(product)


def check_reference():
    known = [
        (b"123456789", 0xE3069283),
        (bytes(32), 0x8A9136AA),
        (bytes([0xFF] * 32), 0x62A8AB43),
        (bytes(range(32)), 0x46DD794E),
        (bytes(range(31, -1, -1)), 0x113FDB5C),
    ]
    for data, expected in known:
        got = crc32c(data)
        if got != expected:
            raise SystemExit(f"reference CRC32c of {data[:9]!r}... is {got:08x}, expected {expected:08x}")
    print(f"reference checked against {len(known)} known CRC32c values")


def step_records(rng):
    records = []
    for width in (2, 3, 4):
        cases = []
        for words in range(width + 1):
            for state in (START, 0, ONE, rng.getrandbits(32)):
                cases.append((words, state))
        for _ in range(400):
            cases.append((rng.randint(0, width), rng.getrandbits(32)))
        for words, state in cases:
            data = [rng.getrandbits(32) for _ in range(4)]
            expected = update(state, word_bytes(data[:words]))
            packed = sum(word << (32 * i) for i, word in enumerate(data))
            records.append(f"1{width:02x}{words:02x}{state:08x}{packed:032x}{expected:08x}")
    print(f"step: {len(records)} records for 2, 3 and 4 words")
    return records


def stream_records(rng):
    records = []
    for width in (2, 3, 4):
        lengths = [0, 1, 2, 3, 4, 5, 1024] + [rng.randint(1, 300) for _ in range(40)]
        for count in lengths:
            seed = rng.getrandbits(32) | 1
            start = rng.choice((START, 0))
            expected = update(start, word_bytes(random_words(seed, count)))
            records.append(f"1{width:02x}{count:04x}{seed:08x}{start:08x}{expected:08x}")
    print(f"stream: {len(records)} records")
    return records


def fold_records(rng):
    lengths = [4, 8, 12, 16, 64, 1020, 1024, 2048, 4092, 4096]
    lengths += [4 << bit for bit in range(11)]
    lengths += [4 * rng.randint(1, 1024) for _ in range(120)]
    records = []
    for length in lengths:
        head = rng.choice((START, 0, ONE, rng.getrandbits(32), rng.getrandbits(32)))
        tail = rng.getrandbits(32)
        expected = update(head, bytes(length)) ^ tail
        records.append(f"1{head:08x}{tail:08x}{length:04x}{expected:08x}")
    print(f"fold: {len(records)} records")
    return records


def identity_records(rng):
    cases = [(0, 1), (1, 1), (1024, 1024), (0, 1024), (1024, 1)]
    cases += [(rng.randint(0, 1024), rng.randint(1, 1024)) for _ in range(40)]
    records = []
    for head_words, tail_words in cases:
        head_seed = rng.getrandbits(32) | 1
        tail_seed = rng.getrandbits(32) | 1
        head = word_bytes(random_words(head_seed, head_words))
        tail = word_bytes(random_words(tail_seed, tail_words))
        head_state = update(START, head)
        tail_state = update(0, tail)
        joined_state = update(START, head + tail)
        if update(head_state, bytes(len(tail))) ^ tail_state != joined_state:
            raise SystemExit("fold identity does not hold in the reference")
        records.append(
            f"1{head_seed:08x}{head_words:04x}{tail_seed:08x}{tail_words:04x}"
            f"{head_state:08x}{tail_state:08x}{joined_state:08x}"
        )
    print(f"identity: {len(records)} records, up to 4096 bytes each side")
    return records


def multiply_records(rng):
    cases = [(ONE, ONE, 0), (0, rng.getrandbits(32), 0), (ONE, START, 0), (START, START, START)]
    cases += [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(300)]
    records = []
    for left, right, addend in cases:
        expected = field_multiply(left, right) ^ addend
        records.append(f"1{left:08x}{right:08x}{addend:08x}{expected:08x}")
    # Cross-check the field multiply against feeding zero bytes.
    for _ in range(20):
        state = rng.getrandbits(32)
        length = rng.randint(1, 64)
        power = update(ONE, bytes(length))
        if field_multiply(state, power) != update(state, bytes(length)):
            raise SystemExit("field multiply disagrees with zero bytes")
    print(f"multiply: {len(records)} records")
    return records


# Start every record with the hex digit 1, so the testbench stops at the first empty entry.
def write(path, title, records):
    lines = [f"// Generated by {SCRIPT}; {title}"] + records
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the expected values of the CRC32c unit testbench.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).parent), help="folder for the .hex files")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    check_reference()
    rng = random.Random(SEED)
    write(out / "step_vectors.hex", "width, words, state in, data, state out", step_records(rng))
    write(out / "stream_vectors.hex", "width, words, seed, start, state out", stream_records(rng))
    write(out / "fold_vectors.hex", "head, tail, tail bytes, result", fold_records(rng))
    write(out / "identity_vectors.hex",
          "head seed, head words, tail seed, tail words, head state, tail state, joined state",
          identity_records(rng))
    write(out / "multiply_vectors.hex", "multiplicand, multiplier, addend, product", multiply_records(rng))


if __name__ == "__main__":
    main()
