import random
import sys

P = (1 << 31) - 1
MASK32 = (1 << 32) - 1
INV2 = 1 << 30

ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)


# BASE FIELD

def reduce_limb(value):
    """Canonical value of a 32-bit limb, the way the ingest reduces it."""
    folded = (value & P) + (value >> 31)
    if folded >= P:
        folded -= P
    return folded


def pow2_mod(m):
    return 1 << (m % 31)


def rotate(value, m):
    """value * 2^m for a canonical base element, as a rotation of its 31 bits."""
    shift = m % 31
    if shift == 0:
        return value
    return ((value << shift) | (value >> (31 - shift))) & P


# CM31

def cm_add(a, b):
    return ((a[0] + b[0]) % P, (a[1] + b[1]) % P)


def cm_sub(a, b):
    return ((a[0] - b[0]) % P, (a[1] - b[1]) % P)


def cm_mul(a, b):
    return ((a[0] * b[0] - a[1] * b[1]) % P, (a[0] * b[1] + a[1] * b[0]) % P)


def cm_mul_2_plus_i(a):
    return ((2 * a[0] - a[1]) % P, (2 * a[1] + a[0]) % P)


# QM31
# An element is a tuple (c0, c1, c2, c3) of canonical limbs for (c0 + c1 i) + (c2 + c3 i) u.

def from_int(value):
    return (value % P, 0, 0, 0)


def add(a, b):
    return ((a[0] + b[0]) % P, (a[1] + b[1]) % P, (a[2] + b[2]) % P, (a[3] + b[3]) % P)


def sub(a, b):
    return ((a[0] - b[0]) % P, (a[1] - b[1]) % P, (a[2] - b[2]) % P, (a[3] - b[3]) % P)


def neg(a):
    return ((-a[0]) % P, (-a[1]) % P, (-a[2]) % P, (-a[3]) % P)


def mul_base(a, scalar):
    scalar %= P
    return (a[0] * scalar % P, a[1] * scalar % P, a[2] * scalar % P, a[3] * scalar % P)


def mul_pow2(a, m):
    return (rotate(a[0], m), rotate(a[1], m), rotate(a[2], m), rotate(a[3], m))


def mul(a, b):
    """Extension-by-extension product, Karatsuba over the u-halves."""
    a0, a1 = (a[0], a[1]), (a[2], a[3])
    b0, b1 = (b[0], b[1]), (b[2], b[3])
    m0 = cm_mul(a0, b0)
    m1 = cm_mul(a1, b1)
    m2 = cm_mul(cm_add(a0, a1), cm_add(b0, b1))
    low = cm_add(m0, cm_mul_2_plus_i(m1))
    high = cm_sub(cm_sub(m2, m0), m1)
    return (low[0], low[1], high[0], high[1])


def mul_schoolbook(a, b):
    """Plain product of the u-halves, four CM31 products, used only to check mul."""
    a0, a1 = (a[0], a[1]), (a[2], a[3])
    b0, b1 = (b[0], b[1]), (b[2], b[3])
    low = cm_add(cm_mul(a0, b0), cm_mul_2_plus_i(cm_mul(a1, b1)))
    high = cm_add(cm_mul(a0, b1), cm_mul(a1, b0))
    return (low[0], low[1], high[0], high[1])


def mul_terms(a, b):
    """Product over the basis {1, i, u, iu} with i^2 = -1 and u^2 = 2 + i, a third check."""
    basis = [(0, 0), (1, 0), (0, 1), (1, 1)]        # (power of i, power of u)
    acc = [0, 0, 0, 0]
    for ia, (ai, au) in enumerate(basis):
        for ib, (bi, bu) in enumerate(basis):
            coeff = a[ia] * b[ib]
            i_pow, u_pow = ai + bi, au + bu
            term = [0, 0, 0, 0]
            if u_pow == 2:
                # u^2 = 2 + i
                term[0], term[1] = 2 * coeff, coeff
                u_pow = 0
            else:
                term[2 * u_pow] = coeff
            # multiply the CM31 part of the term by i^i_pow
            for _ in range(i_pow):
                for half in (0, 2):
                    term[half], term[half + 1] = -term[half + 1], term[half]
            acc = [x + y for x, y in zip(acc, term)]
    return tuple(x % P for x in acc)


# PACKING

def pack(a):
    return a[0] | (a[1] << 32) | (a[2] << 64) | (a[3] << 96)


def unpack_raw(word):
    return tuple((word >> (32 * k)) & MASK32 for k in range(4))


def unpack(word):
    """Canonical element of a 128-bit word and whether any limb was reduced."""
    limbs = unpack_raw(word)
    return tuple(reduce_limb(v) for v in limbs), any(v >= P for v in limbs)


def is_canonical(a):
    return all(0 <= v < P for v in a)


def random_element(rng, edge_rate=0.0):
    """Random canonical element, with 0, 1 and p-1 limbs at edge_rate per limb."""
    limbs = []
    for _ in range(4):
        if rng.random() < edge_rate:
            limbs.append(rng.choice((0, 1, P - 1)))
        else:
            limbs.append(rng.randrange(P))
    return tuple(limbs)


# SELF TEST

def self_test(count=20000, seed=1):
    rng = random.Random(seed)
    failures = []
    edges = [ZERO, ONE, (P - 1, 0, 0, 0), (P - 1,) * 4, (0, 1, 0, 0), (0, 0, 1, 0), (0, 0, 0, 1)]
    samples = [(x, y) for x in edges for y in edges]
    samples += [(random_element(rng, 0.2), random_element(rng, 0.2)) for _ in range(count)]
    for a, b in samples:
        karatsuba = mul(a, b)
        if karatsuba != mul_schoolbook(a, b) or karatsuba != mul_terms(a, b):
            failures.append(("mul", a, b))
        if not is_canonical(karatsuba):
            failures.append(("canonical", a, b))

    # u^2 = 2 + i and i^2 = -1
    if mul((0, 0, 1, 0), (0, 0, 1, 0)) != (2, 1, 0, 0):
        failures.append(("u^2",))
    if mul((0, 1, 0, 0), (0, 1, 0, 0)) != (P - 1, 0, 0, 0):
        failures.append(("i^2",))

    # associativity and distributivity on a sample
    for _ in range(2000):
        a, b, c = (random_element(rng, 0.1) for _ in range(3))
        if mul(mul(a, b), c) != mul(a, mul(b, c)):
            failures.append(("assoc", a, b, c))
        if mul(a, add(b, c)) != add(mul(a, b), mul(a, c)):
            failures.append(("distrib", a, b, c))

    # limb reduction, all special values and a sample
    limbs = [0, 1, P - 1, P, P + 1, 1 << 31, (1 << 31) + 1, MASK32 - 1, MASK32]
    limbs += [rng.randrange(1 << 32) for _ in range(count)]
    for v in limbs:
        if reduce_limb(v) != v % P:
            failures.append(("reduce", v))

    # rotation equals a product by 2^m
    for m in range(64):
        for v in (0, 1, P - 1, rng.randrange(P)):
            if rotate(v, m) != v * pow(2, m, P) % P:
                failures.append(("rotate", v, m))

    return failures


if __name__ == "__main__":
    problems = self_test()
    for problem in problems[:20]:
        print("FAIL qm31", problem)
    if problems:
        print(f"qm31: {len(problems)} failures")
        sys.exit(1)
    print("qm31: Karatsuba, schoolbook, reduction and rotation agree")
