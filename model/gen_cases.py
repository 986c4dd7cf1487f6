import argparse
import os
import random
import sys
import time

import qm31 as F
from sumcheck import AND, EQ, LTU, OR, XOR, beat_word, encode_pass, run_pass
from sumcheck import TABLE_NAMES

MASK64 = (1 << 64) - 1
ODD_LIMBS = (0x7FFFFFFF, 0x80000000, 0xFFFFFFFF)


# OPERANDS AND INDICES

def make_index(x, y):
    index = 0
    for m in range(64):
        index |= ((x >> m) & 1) << (2 * m + 1)
        index |= ((y >> m) & 1) << (2 * m)
    return index


def close_operands(rng):
    """Operand pairs that are often equal or nearly so, to exercise EQ and LT."""
    y = rng.getrandbits(64)
    kind = rng.randrange(4)
    if kind == 0:
        x = y
    elif kind == 1:
        x = y ^ (1 << rng.randrange(64))
    elif kind == 2:
        x = (y + rng.randrange(-3, 4)) & MASK64
    else:
        x = rng.getrandbits(64)
    return x, y


def random_indices(rng, table, count):
    if table in (EQ, LTU):
        return [make_index(*close_operands(rng)) for _ in range(count)]
    return [rng.getrandbits(128) for _ in range(count)]


def random_weights(rng, count):
    return [F.random_element(rng, 0.05) for _ in range(count)]


def random_challenges(rng, count, whole_edge=True):
    """Uniform challenges with edge limbs now and then.

    With whole_edge, one challenge of the last phase is exactly 0 or 1. We keep it to one and
    late in the pass because every such challenge clears the weight of about half the records
    for the rest of the pass.
    """
    challenges = [F.random_element(rng, 0.05) for _ in range(count)]
    if whole_edge:
        challenges[rng.randrange(count - 8, count)] = rng.choice((F.ZERO, F.ONE))
    return challenges


# CASES
# Each case returns a list of passes (table, raw weight words, indices, phases, challenges).

def random_pass(rng, table, count, phases, whole_edge=True):
    weights = [F.pack(w) for w in random_weights(rng, count)]
    return (table, weights, random_indices(rng, table, count), phases,
            random_challenges(rng, 8 * phases, whole_edge))


def case_workload(rng):
    return [random_pass(rng, XOR, 1024, 16, False), random_pass(rng, XOR, 1024, 16, False)]


def case_tables(rng):
    return [random_pass(rng, table, 64, 2) for table in (AND, OR, XOR, EQ, LTU)]


def case_counts(rng):
    passes = [random_pass(rng, LTU, 1, 1, False), random_pass(rng, EQ, 3, 3),
              random_pass(rng, OR, 200, 1), random_pass(rng, AND, 5, 16),
              random_pass(rng, XOR, 1024, 1)]

    # a lone LTU record with x < y, or every beat of its pass is zero
    y = rng.getrandbits(64) | (1 << 20)
    table, weights, _, phases, challenges = passes[0]
    passes[0] = (table, weights, [make_index(y ^ (1 << 20), y)], phases, challenges)

    # EQ needs equal operands to give nonzero beats
    table, weights, _, phases, challenges = passes[1]
    y = [rng.getrandbits(64) for _ in range(3)]
    indices = [make_index(y[0], y[0]), make_index(y[1] ^ (1 << 3), y[1]), make_index(y[2], y[2])]
    passes[1] = (table, weights, indices, phases, challenges)
    return passes


def case_same_chunk(rng):
    indices = []

    def with_top(top, low):
        return (top << 112) | low

    # runs sharing both chunks, the suffix random
    for length in (2, 3, 4, 8, 16, 5):
        top = rng.getrandbits(16)
        indices += [with_top(top, rng.getrandbits(112)) for _ in range(length)]

    # exact repeats
    repeated = rng.getrandbits(128)
    indices += [repeated] * 4

    # records that differ in one suffix bit only
    base = rng.getrandbits(128)
    indices += [base ^ (1 << bit) for bit in (0, 1, 2, 3, 60, 61, 110, 111)]

    # two and three entries in turn
    tops = [rng.getrandbits(16) for _ in range(3)]
    indices += [with_top(tops[j % 2], rng.getrandbits(112)) for j in range(8)]
    indices += [with_top(tops[j % 3], rng.getrandbits(112)) for j in range(9)]

    # same phase-0 chunk only, then same phase-1 chunk only
    chunk0 = rng.getrandbits(8)
    indices += [(chunk0 << 120) | rng.getrandbits(120) for _ in range(6)]
    chunk1 = rng.getrandbits(8)
    indices += [(rng.getrandbits(8) << 120) | (chunk1 << 112) | rng.getrandbits(112)
                for _ in range(6)]

    # fill with short runs
    while len(indices) < 128:
        top = rng.getrandbits(16)
        for _ in range(min(rng.randrange(1, 4), 128 - len(indices))):
            indices.append(with_top(top, rng.getrandbits(112)))

    weights = [F.pack(w) for w in random_weights(rng, 128)]
    return [(AND, weights, indices, 2, random_challenges(rng, 16))]


def case_noncanonical(rng):
    weights = []
    for j in range(32):
        limbs = list(F.random_element(rng))
        if j == 0:
            limbs = [0xFFFFFFFF] * 4
        elif j == 1:
            limbs = [0x7FFFFFFF] * 4
        elif j == 2:
            limbs = list(ODD_LIMBS) + [0x80000000]
        elif j % 2 == 1:
            for k in rng.sample(range(4), rng.randrange(1, 5)):
                if rng.random() < 0.5:
                    limbs[k] = rng.choice(ODD_LIMBS)
                else:
                    limbs[k] = rng.randrange(F.P, 1 << 32)
        weights.append(limbs[0] | (limbs[1] << 32) | (limbs[2] << 64) | (limbs[3] << 96))
    indices = random_indices(rng, XOR, 32)
    return [(XOR, weights, indices, 1, random_challenges(rng, 8))]


def raw_challenges(rng, challenges):
    """Words that reduce to the given challenges, with limbs of p or more where possible."""
    words = []
    for n, challenge in enumerate(challenges):
        limbs = list(challenge)
        if n % 2 == 0:
            for k in range(4):
                if limbs[k] == 0 and rng.random() < 0.7:
                    limbs[k] = 0x7FFFFFFF
                elif limbs[k] == 1 and rng.random() < 0.7:
                    limbs[k] = rng.choice((0x80000000, 0xFFFFFFFF))
                elif rng.random() < 0.5:
                    limbs[k] += F.P
            if limbs == list(challenge):
                limbs[0] += F.P
        words.append(limbs[0] | (limbs[1] << 32) | (limbs[2] << 64) | (limbs[3] << 96))
    return words


def case_edge(rng):
    top = MASK64
    pairs = [
        (0, 0), (top, top), (0, top), (top, 0),
        (top - 1, top), (0, 1), (1, 0), (1 << 63, 1 << 63),
        ((1 << 63) - 1, 1 << 63), ((1 << 32) - 1, 1 << 32), ((1 << 4) - 1, 1 << 4),
        ((1 << 60) - 1, 1 << 60), (1 << 63, (1 << 63) - 1), (top, top - 1),
    ]
    for _ in range(5):
        y = rng.getrandbits(64)
        pairs.append((y, y))
    for _ in range(5):
        y = rng.getrandbits(64) | 1
        pairs.append((y - 1, y))
    indices = [make_index(x, y) for x, y in pairs]
    weights = [F.pack(w) for w in random_weights(rng, len(indices))]
    edge_weight = F.pack((F.P - 1, 0, 0, 0))
    weights[0] = weights[1] = edge_weight
    return [
        (EQ, weights, indices, 4, random_challenges(rng, 32, False)),
        (LTU, weights, indices, 16, random_challenges(rng, 128, False)),
    ]


CASES = {
    "workload": (1, case_workload),
    "tables": (2, case_tables),
    "same_chunk": (3, case_same_chunk),
    "counts": (4, case_counts),
    "noncanonical": (5, case_noncanonical),
    "edge": (6, case_edge),
}


# OUTPUT

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def generate(name, out_dir):
    seed, builder = CASES[name]
    rng = random.Random(seed)
    passes = builder(rng)

    pass_words, record_words, challenge_words, beat_words = [], [], [], []
    for table, weights, indices, phases, challenges in passes:
        records = [(F.unpack(w)[0], k) for w, k in zip(weights, indices)]
        beats = run_pass(table, records, phases, challenges)
        pass_words.append(encode_pass(table, len(records), phases))
        record_words += [(w << 128) | k for w, k in zip(weights, indices)]
        challenge_words += [F.pack(r) for r in challenges]
        beat_words += [beat_word(beat) for beat in beats]
    pass_words.append(0)

    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "passes.hex"), pass_words, 8)
    write_hex(os.path.join(directory, "records.hex"), record_words, 64)
    write_hex(os.path.join(directory, "challenges.hex"), challenge_words, 32)
    write_hex(os.path.join(directory, "beats.hex"), beat_words, 64)

    if name == "noncanonical":
        raw_rng = random.Random(seed + 100)
        raw = [word for _, _, _, _, challenges in passes
               for word in raw_challenges(raw_rng, challenges)]
        write_hex(os.path.join(directory, "challenges_raw.hex"), raw, 32)
    return len(beat_words)


# THROUGHPUT CASE
# Two back-to-back passes of one table, drawn as the workload draws that kind of table. These cases are
# never committed, and their seeds (20 plus the table) stay clear of those of the committed cases.

def case_throughput(rng, table):
    return [random_pass(rng, table, 1024, 16, False), random_pass(rng, table, 1024, 16, False)]


def write_throughput(table, directory):
    passes = case_throughput(random.Random(20 + table), table)

    pass_words, record_words, challenge_words, beat_words = [], [], [], []
    for _, weights, indices, phases, challenges in passes:
        records = [(F.unpack(w)[0], k) for w, k in zip(weights, indices)]
        beats = run_pass(table, records, phases, challenges)
        pass_words.append(encode_pass(table, len(records), phases))
        record_words += [(w << 128) | k for w, k in zip(weights, indices)]
        challenge_words += [F.pack(r) for r in challenges]
        beat_words += [beat_word(beat) for beat in beats]
    pass_words.append(0)

    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "passes.hex"), pass_words, 8)
    write_hex(os.path.join(directory, "records.hex"), record_words, 64)
    write_hex(os.path.join(directory, "challenges.hex"), challenge_words, 32)
    write_hex(os.path.join(directory, "beats.hex"), beat_words, 64)
    return len(beat_words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--throughput", nargs=2, metavar=("TABLE", "FOLDER"),
                        help="write only a two-pass throughput case of TABLE into FOLDER")
    args = parser.parse_args()
    if args.throughput:
        table_name, folder = args.throughput
        if table_name not in TABLE_NAMES or args.names:
            print(f"--throughput takes a table of {', '.join(TABLE_NAMES)} and no case names")
            sys.exit(1)
        started = time.time()
        beats = write_throughput(TABLE_NAMES.index(table_name), folder)
        print(f"throughput {table_name}: {beats} beats, {time.time() - started:.1f} s")
        return
    for name in args.names or CASES:
        if name not in CASES:
            print(f"unknown case {name}")
            sys.exit(1)
        started = time.time()
        beats = generate(name, args.out)
        print(f"{name}: {beats} beats, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
