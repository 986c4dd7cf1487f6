import argparse
import sys
import time

import qm31 as F
from qm31 import ONE, ZERO, add, mul, mul_base, mul_pow2, sub

try:
    import direct_np
except ImportError:
    direct_np = None

AND, OR, XOR, EQ, LTU = range(5)
TABLE_NAMES = ("AND", "OR", "XOR", "EQ", "LTU")
BITWISE = (AND, OR, XOR)
MAX_RECORDS = 1024
MAX_PHASES = 16


class CheckError(Exception):
    pass


# INDEX AND TABLE VALUES ON BITS

def operands(index):
    """Operands x and y of a 128-bit index (x_m at bit 2m+1, y_m at bit 2m)."""
    x = y = 0
    for m in range(64):
        x |= ((index >> (2 * m + 1)) & 1) << m
        y |= ((index >> (2 * m)) & 1) << m
    return x, y


def int_op(table, a, b):
    if table == AND:
        return a & b
    if table == OR:
        return a | b
    return a ^ b


def table_value(table, index):
    x, y = operands(index)
    if table in BITWISE:
        return int_op(table, x, y) % F.P
    if table == EQ:
        return int(x == y)
    return int(x < y)


def chunk(index, phase):
    return (index >> (120 - 8 * phase)) & 0xFF


def suffix_terms(table, index, phase):
    """sigma_0..3 of the pairs below the chunk of a phase, as base values."""
    low_pairs = 60 - 4 * phase
    x, y = operands(index)
    mask = (1 << low_pairs) - 1
    x, y = x & mask, y & mask
    bitwise = int_op(table, x, y) % F.P if table in BITWISE else 0
    return (1, bitwise, int(x < y), int(x == y))


def pair_terms(table, bits, npairs, low_pair):
    """bw, lt and eq of whole pairs held in the low 2*npairs bits of a chunk remainder."""
    x = y = 0
    for i in range(npairs):
        x |= ((bits >> (2 * i + 1)) & 1) << i
        y |= ((bits >> (2 * i)) & 1) << i
    bw = (int_op(table, x, y) << low_pair) % F.P if table in BITWISE else 0
    return bw, int(x < y), int(x == y)


# FIELD FORMS OF THE PAIR FUNCTIONS

def op_elem(table, a, b):
    product = mul(a, b)
    if table == AND:
        return product
    if table == OR:
        return sub(add(a, b), product)
    return sub(add(a, b), mul_base(product, 2))


def op_elem_int(table, a, x):
    """op(a, X) for an element a and a small integer X, without an ext-by-ext product."""
    if table == AND:
        return mul_base(a, x)
    if table == OR:
        return add(mul_base(a, 1 - x), F.from_int(x))
    return add(mul_base(a, 1 - 2 * x), F.from_int(x))


def op_int(table, a, b):
    if table == AND:
        return a * b
    if table == OR:
        return a + b - a * b
    return a + b - 2 * a * b


def prefix_terms(table, bw, lt, eq):
    if table in BITWISE:
        return (bw, ONE, ZERO, ZERO)
    if table == EQ:
        return (ZERO, ZERO, ZERO, eq)
    return (lt, ZERO, eq, ZERO)


def interpolate(g0, g1, g2, r):
    """Value at r of the quadratic through (0, g0), (1, g1), (2, g2)."""
    r1 = sub(r, ONE)
    r2 = sub(r, F.from_int(2))
    term0 = mul_base(mul(r1, r2), F.INV2)
    term1 = F.neg(mul(r, r2))
    term2 = mul_base(mul(r, r1), F.INV2)
    return add(add(mul(g0, term0), mul(g1, term1)), mul(g2, term2))


# PREFIX-SUFFIX PASS

class Checkpoints:
    def __init__(self):
        self.bw = ZERO
        self.lt = ZERO
        self.eq = ONE
        self.r_x = ZERO
        self.px = ZERO

    def take_x(self, r_x):
        self.r_x = r_x
        self.px = mul(self.eq, r_x)

    def take_y(self, table, r_y, m):
        if table in BITWISE:
            self.bw = add(self.bw, mul_pow2(op_elem(table, self.r_x, r_y), m))
            return
        px_ry = mul(self.px, r_y)
        eq_ry = mul(self.eq, r_y)
        new_eq = add(sub(sub(mul_base(px_ry, 2), self.px), eq_ry), self.eq)
        self.lt = sub(add(self.lt, eq_ry), px_ry)
        self.eq = new_eq


def build_arrays(table, records, weights, phase):
    arrays = [[ZERO] * 256 for _ in range(4)]
    for (weight, index), u in zip(records, weights):
        c = chunk(index, phase)
        sigma = suffix_terms(table, index, phase)
        arrays[0][c] = add(arrays[0][c], u)
        if sigma[1]:
            arrays[1][c] = add(arrays[1][c], mul_base(u, sigma[1]))
        if sigma[2]:
            arrays[2][c] = add(arrays[2][c], u)
        if sigma[3]:
            arrays[3][c] = add(arrays[3][c], u)
    return arrays


def active_value(array, h, z, x):
    if x == 0:
        return array[z]
    if x == 1:
        return array[h + z]
    return sub(mul_base(array[h + z], 2), array[z])


def round_sums(table, arrays, h, x, nbits, low_pair, fault_term):
    """S_0..S_3 at X over the entries whose remaining bits are nbits whole-pair bits,
    split by the bit above them when there is one (even rounds)."""
    groups = {}
    for z in range(h):
        top = z >> nbits
        low = z & ((1 << nbits) - 1)
        bw, lt, eq = pair_terms(table, low, nbits // 2, low_pair)
        a = [active_value(array, h, z, x) for array in arrays]
        s = groups.setdefault(top, [ZERO, ZERO, ZERO, ZERO])
        s[0] = add(s[0], a[0])
        s[1] = add(s[1], add(a[1], mul_base(a[0], bw)))
        s[2] = add(s[2], add(mul_base(a[0], lt), mul_base(a[2], eq)))
        s[3] = add(s[3], mul_base(a[3], eq))
    if fault_term and x == 0:
        k = 3 if table == EQ else 0
        groups[0][k] = add(groups[0][k], ONE)
    return groups


def round_value(table, arrays, phase, t, checkpoints, x, fault_term=False):
    h = 1 << (7 - t)
    low_pair = 60 - 4 * phase
    if t % 2 == 1:
        m = 63 - 4 * phase - (t - 1) // 2
        sums = round_sums(table, arrays, h, x, 7 - t, low_pair, fault_term)[0]
        bw = add(checkpoints.bw, mul_pow2(op_elem_int(table, checkpoints.r_x, x), m))
        diff = sub(checkpoints.eq, checkpoints.px)
        lt = add(checkpoints.lt, mul_base(diff, x))
        eq = add(mul_base(checkpoints.px, x), mul_base(diff, 1 - x))
        pi = prefix_terms(table, bw, lt, eq)
        return add(add(mul(pi[0], sums[0]), mul(pi[1], sums[1])),
                   add(mul(pi[2], sums[2]), mul(pi[3], sums[3])))

    m = 63 - 4 * phase - t // 2
    groups = round_sums(table, arrays, h, x, 6 - t, low_pair, fault_term)
    total = ZERO
    for b in (0, 1):
        sums = groups[b]
        bw = add(checkpoints.bw, mul_pow2(F.from_int(op_int(table, x, b)), m))
        lt = add(checkpoints.lt, mul_base(checkpoints.eq, (1 - x) * b))
        eq = mul_base(checkpoints.eq, x * b + (1 - x) * (1 - b))
        pi = prefix_terms(table, bw, lt, eq)
        for k in range(4):
            total = add(total, mul(pi[k], sums[k]))
    return total


def bind(arrays, h, r):
    for k, array in enumerate(arrays):
        arrays[k] = [add(array[e], mul(r, sub(array[e + h], array[e]))) for e in range(h)]


def check_pass_config(table, records, phases, challenges):
    if table not in range(5):
        raise CheckError(f"table code {table} out of range")
    if not 1 <= len(records) <= MAX_RECORDS:
        raise CheckError(f"record count {len(records)} out of range")
    if not 1 <= phases <= MAX_PHASES:
        raise CheckError(f"phase count {phases} out of range")
    if len(challenges) != 8 * phases:
        raise CheckError(f"{len(challenges)} challenges for {phases} phases")


def run_pass(table, records, phases, challenges, fault=None):
    """Round and claim beats of one pass as (low, high) pairs of elements.

    records holds (weight, index) with canonical weights. fault is None or a pair
    (kind, round) that spoils one value of that round, to show that the checks catch it:
    'term' adds one to a round sum at X = 0, 'bind' and 'checkpoint' use r + 1 there,
    and 'beat' adds one to the emitted g(2) only.
    """
    check_pass_config(table, records, phases, challenges)
    fault_kind, fault_round = fault if fault else (None, -1)

    claim = ZERO
    for weight, index in records:
        claim = add(claim, mul_base(weight, table_value(table, index)))

    checkpoints = Checkpoints()
    weights = [weight for weight, _ in records]
    beats = []
    previous_expanding = None
    arrays = None
    n = 0
    for phase in range(phases):
        if phase > 0:
            weights = [mul(u, previous_expanding[chunk(index, phase - 1)])
                       for u, (_, index) in zip(weights, records)]
        arrays = build_arrays(table, records, weights, phase)
        expanding = [ONE]
        last_phase = phase == phases - 1

        for t in range(8):
            faulty = n == fault_round
            spoil_term = faulty and fault_kind == "term"
            g0 = round_value(table, arrays, phase, t, checkpoints, 0, spoil_term)
            g1 = round_value(table, arrays, phase, t, checkpoints, 1)
            g2 = round_value(table, arrays, phase, t, checkpoints, 2)
            if add(g0, g1) != claim:
                raise CheckError(f"round {n}: g(0) + g(1) differs from the claim")
            beats.append((g0, add(g2, ONE) if faulty and fault_kind == "beat" else g2))

            r = challenges[n]
            claim = interpolate(g0, g1, g2, r)
            expanding = [v for e in expanding for v in (mul(e, sub(ONE, r)), mul(e, r))]

            r_checkpoint = add(r, ONE) if faulty and fault_kind == "checkpoint" else r
            if t % 2 == 0:
                checkpoints.take_x(r_checkpoint)
            else:
                checkpoints.take_y(table, r_checkpoint, 63 - 4 * phase - (t - 1) // 2)

            if t < 7 or last_phase:
                r_bind = add(r, ONE) if faulty and fault_kind == "bind" else r
                bind(arrays, 1 << (7 - t), r_bind)
            n += 1
        previous_expanding = expanding

    finals = [array[0] for array in arrays]
    pi = prefix_terms(table, checkpoints.bw, checkpoints.lt, checkpoints.eq)
    value = ZERO
    for k in range(4):
        value = add(value, mul(pi[k], finals[k]))
    if value != claim:
        raise CheckError(f"claim V differs from C_{8 * phases}")
    if phases == MAX_PHASES:
        check_full_claim(table, records, challenges, finals[0], value)
    beats.append((value, finals[0]))
    return beats


# DIRECT EVALUATION

def eq_elem_bit(r, bit):
    return r if bit else sub(ONE, r)


def table_multilinear(table, values):
    """T by its multilinear formulas, values[b] being the value of index bit b."""
    bw = lt = ZERO
    eq = ONE
    for m in range(63, -1, -1):
        a, b = values[2 * m + 1], values[2 * m]
        if table in BITWISE:
            bw = add(bw, mul_pow2(op_elem(table, a, b), m))
            continue
        ab = mul(a, b)
        eq_pair = add(sub(sub(mul_base(ab, 2), a), b), ONE)
        if table == LTU:
            lt = add(lt, mul(eq, sub(b, ab)))
        eq = mul(eq, eq_pair)
    if table in BITWISE:
        return bw
    return eq if table == EQ else lt


def check_full_claim(table, records, challenges, a0, value):
    expected = ZERO
    for weight, index in records:
        term = weight
        for n, r in enumerate(challenges):
            term = mul(term, eq_elem_bit(r, (index >> (127 - n)) & 1))
        expected = add(expected, term)
    if expected != a0:
        raise CheckError("A_0 differs from the sum of w_j eq(r, k_j)")
    t_r = table_multilinear(table, [challenges[127 - b] for b in range(128)])
    if mul(a0, t_r) != value:
        raise CheckError("V differs from A_0 T(r)")


def direct_round(table, records, prefix, x):
    n = len(prefix)
    x_elem = F.from_int(x)
    total = ZERO
    for weight, index in records:
        term = weight
        for i, r in enumerate(prefix):
            term = mul(term, eq_elem_bit(r, (index >> (127 - i)) & 1))
        bit = (index >> (127 - n)) & 1
        term = mul_base(term, x * bit + (1 - x) * (1 - bit))
        values = []
        for b in range(128):
            position = 127 - b
            if position < n:
                values.append(prefix[position])
            elif position == n:
                values.append(x_elem)
            else:
                values.append(F.from_int((index >> b) & 1))
        total = add(total, mul(term, table_multilinear(table, values)))
    return total


def direct_check(table, records, phases, challenges, beats, engine):
    if engine == "numpy":
        values = direct_np.direct_rounds(table, records, phases, challenges)
    else:
        values = [(direct_round(table, records, challenges[:n], 0),
                   direct_round(table, records, challenges[:n], 2)) for n in range(8 * phases)]
    for n in range(8 * phases):
        if values[n] != beats[n]:
            raise CheckError(f"round {n}: direct evaluation differs from the prefix-suffix value")


def direct_affordable(records, phases, engine):
    """Whether the direct check takes well under a minute on this pass."""
    pair_evaluations = len(records) * 8 * phases * 2 * 64
    return pair_evaluations <= (50_000_000 if engine == "numpy" else 3_000_000)


# CASE FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def decode_pass(word):
    table = word & 0x7
    phases = ((word >> 4) & 0xF) + 1
    count = (word >> 16) & 0x7FF
    return table, count, phases


def encode_pass(table, count, phases):
    return table | ((phases - 1) << 4) | (count << 16)


def load_case(directory, challenge_file="challenges.hex"):
    pass_words = read_hex(f"{directory}/passes.hex")
    record_words = read_hex(f"{directory}/records.hex")
    challenge_words = read_hex(f"{directory}/{challenge_file}")
    passes = []
    for word in pass_words:
        if word == 0:
            break
        passes.append(decode_pass(word))
    record_pos = challenge_pos = 0
    result = []
    for table, count, phases in passes:
        records = []
        for word in record_words[record_pos:record_pos + count]:
            weight, _ = F.unpack(word >> 128)
            records.append((weight, word & ((1 << 128) - 1)))
        challenges = [F.unpack(word)[0]
                      for word in challenge_words[challenge_pos:challenge_pos + 8 * phases]]
        if len(records) != count or len(challenges) != 8 * phases:
            raise CheckError("files shorter than passes.hex says")
        result.append((table, records, phases, challenges))
        record_pos += count
        challenge_pos += 8 * phases
    if record_pos != len(record_words) or challenge_pos != len(challenge_words):
        raise CheckError("files longer than passes.hex says")
    return result


def beat_word(beat):
    low, high = beat
    return F.pack(low) | (F.pack(high) << 128)


# COMMAND LINE

def check_case(directory, direct, fault, challenge_file, engine):
    passes = load_case(directory, challenge_file)
    expected = read_hex(f"{directory}/beats.hex")
    words = []
    started = time.time()
    direct_done = []
    for number, (table, records, phases, challenges) in enumerate(passes):
        pass_fault = fault[1:] if fault and fault[0] == number else None
        try:
            beats = run_pass(table, records, phases, challenges, pass_fault)
            if direct == "all" or (direct == "auto" and direct_affordable(records, phases, engine)):
                direct_check(table, records, phases, challenges, beats, engine)
                direct_done.append(number)
        except CheckError as error:
            raise CheckError(f"pass {number} ({TABLE_NAMES[table]}): {error}") from None
        words.extend(beat_word(beat) for beat in beats)
    if len(words) != len(expected):
        raise CheckError(f"{len(words)} beats computed, {len(expected)} in beats.hex")
    for line, (got, want) in enumerate(zip(words, expected), start=1):
        if got != want:
            raise CheckError(f"beats.hex line {line} differs from the model")
    elapsed = time.time() - started
    print(f"PASS {directory} ({challenge_file}): {len(passes)} passes, {len(words)} beats, "
          f"direct check on passes {direct_done}, {elapsed:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="case directories")
    parser.add_argument("--direct", choices=("auto", "all", "none"), default="auto")
    parser.add_argument("--challenges", default="challenges.hex",
                        help="challenge file name inside each case directory")
    parser.add_argument("--engine", choices=("numpy", "python"),
                        default="numpy" if direct_np else "python",
                        help="implementation of the direct check")
    parser.add_argument("--fault", help="KIND:PASS:ROUND with KIND term, bind, checkpoint or beat")
    args = parser.parse_args()

    fault = None
    if args.fault:
        kind, pass_number, round_number = args.fault.split(":")
        fault = (int(pass_number), kind, int(round_number))

    failed = 0
    for directory in args.cases:
        try:
            check_case(directory.rstrip("/"), args.direct, fault, args.challenges, args.engine)
        except CheckError as error:
            print(f"FAIL {directory}: {error}")
            failed += 1
    print(f"model: {len(args.cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
