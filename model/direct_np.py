import numpy as np

from qm31 import P

# VALUES
# A value is ("base", array of shape (K,)) or ("ext", array of shape (4, K)), where K is 1 for a
# value shared by every record and the record count otherwise. Limb products stay below 2^62 and
# a sum of two below 2^63, so int64 holds every intermediate.


def base(values):
    return ("base", np.asarray(values, dtype=np.int64) % P)


def ext(element):
    return ("ext", np.array(element, dtype=np.int64).reshape(4, 1))


def as_ext(value):
    kind, array = value
    if kind == "ext":
        return array
    zeros = np.zeros_like(array)
    return np.stack([array, zeros, zeros, zeros])


def add(a, b):
    if a[0] == "base" and b[0] == "base":
        return ("base", (a[1] + b[1]) % P)
    return ("ext", (as_ext(a) + as_ext(b)) % P)


def sub(a, b):
    if a[0] == "base" and b[0] == "base":
        return ("base", (a[1] - b[1]) % P)
    return ("ext", (as_ext(a) - as_ext(b)) % P)


def scale(a, factor):
    return (a[0], (a[1] * (factor % P)) % P)


def cm_mul(xr, xi, yr, yi):
    return (xr * yr - xi * yi) % P, (xr * yi + xi * yr) % P


def mul(a, b):
    if a[0] == "base" and b[0] == "base":
        return ("base", (a[1] * b[1]) % P)
    if a[0] == "base":
        a, b = b, a
    if b[0] == "base":
        return ("ext", (a[1] * b[1]) % P)
    x, y = a[1], b[1]
    m0 = cm_mul(x[0], x[1], y[0], y[1])
    m1 = cm_mul(x[2], x[3], y[2], y[3])
    m2 = cm_mul((x[0] + x[2]) % P, (x[1] + x[3]) % P, (y[0] + y[2]) % P, (y[1] + y[3]) % P)
    low_r = (m0[0] + 2 * m1[0] - m1[1]) % P
    low_i = (m0[1] + 2 * m1[1] + m1[0]) % P
    high_r = (m2[0] - m0[0] - m1[0]) % P
    high_i = (m2[1] - m0[1] - m1[1]) % P
    return ("ext", np.stack(np.broadcast_arrays(low_r, low_i, high_r, high_i)))


def total(value):
    return tuple(int(v) for v in as_ext(value).sum(axis=1) % P)


# DIRECT ROUND VALUES

ONE = base([1])
ZERO = base([0])


def op_value(table, a, b):
    product = mul(a, b)
    if table == 0:
        return product
    if table == 1:
        return sub(add(a, b), product)
    return sub(add(a, b), scale(product, 2))


def table_multilinear(table, values):
    bw = lt = ZERO
    eq = ONE
    for m in range(63, -1, -1):
        a, b = values[2 * m + 1], values[2 * m]
        if table < 3:
            bw = add(bw, scale(op_value(table, a, b), pow(2, m, P)))
            continue
        ab = mul(a, b)
        eq_pair = add(sub(sub(scale(ab, 2), a), b), ONE)
        if table == 4:
            lt = add(lt, mul(eq, sub(b, ab)))
        eq = mul(eq, eq_pair)
    if table < 3:
        return bw
    return eq if table == 3 else lt


def index_bits(indices):
    """Bit b of every index, as one array per bit position."""
    bits = []
    for b in range(128):
        bits.append(np.array([(k >> b) & 1 for k in indices], dtype=np.int64))
    return bits


def direct_rounds(table, records, phases, challenges):
    """(g_n(0), g_n(2)) for every round, summed over records with numpy."""
    weights = ("ext", np.array([w for w, _ in records], dtype=np.int64).T.copy())
    bits = index_bits([k for _, k in records])
    results = []
    prefix_weight = weights
    for n in range(8 * phases):
        bit = bits[127 - n]
        pair = []
        for x in (0, 2):
            eq_x = base(x * bit + (1 - x) * (1 - bit))
            values = []
            for b in range(128):
                position = 127 - b
                if position < n:
                    values.append(ext(challenges[position]))
                elif position == n:
                    values.append(base([x]))
                else:
                    values.append(("base", bits[b]))
            term = mul(mul(prefix_weight, eq_x), table_multilinear(table, values))
            pair.append(total(term))
        results.append(tuple(pair))
        r = ext(challenges[n])
        eq_r = add(mul(r, ("base", bit)), mul(sub(ONE, r), ("base", 1 - bit)))
        prefix_weight = mul(prefix_weight, eq_r)
    return results
