Sumcheck algorithm
==================

The slice proves one pass of the lookup sumcheck. A pass holds ``N`` records (1 to 1,024), each a
128-bit index ``k_j`` and a weight ``w_j`` in QM31. It binds the top ``8P`` index bits in ``P`` phases
(1 to 16) of eight rounds, and emits one round beat per round and one claim beat at the end.
The reference model in ``model/`` implements every formula below.

Field
-----

- The base field is F_p with p = 2^31 - 1. A base element is 32 bits, bit 31 zero, value below p.
- CM31 = F_p[i]/(i^2 + 1) and QM31 = CM31[u]/(u^2 - 2 - i).
- A QM31 element is 128 bits ``{c3, c2, c1, c0}`` for (c0 + c1 i) + (c2 + c3 i) u.
- An extension-by-base product multiplies each limb by the base element.
- An extension-by-extension product of a = A0 + A1 u and b = B0 + B1 u uses Karatsuba at the QM31
  level, M0 = A0 B0, M1 = A1 B1, M2 = (A0 + A1)(B0 + B1), giving (M0 + M1 (2 + i)) + (M2 - M0 - M1) u.
  Each CM31 product is schoolbook, so the product costs twelve base products.
- 2^m in F_p equals 2^(m mod 31), so a product by 2^m is a rotation of the 31 value bits.

Index, operands and tables
--------------------------

Index bit 2m+1 is operand bit x_m and index bit 2m is operand bit y_m, for m = 0 to 63. The pair
(x_m, y_m) is called pair m. Round n (0 to 8P-1) binds index bit 127-n, so rounds alternate between an
x bit and a y bit, starting with x_63. Phase p = n div 8 and round t = n mod 8 within it.

- The chunk of phase p is c_p(k) = k[127-8p : 120-8p], eight bits holding pairs 63-4p down to 60-4p.
  Its bit 7 is x_(63-4p) and is bound first.
- The suffix of phase p is s_p(k) = k[119-8p : 0], the pairs below the chunk.

For a set S of pairs, with a_m, b_m the values of x_m, y_m (bits, or field elements once bound):

- op(a, b) is ab for AND, a + b - ab for OR, and a + b - 2ab for XOR.
- eq(a, b) = ab + (1 - a)(1 - b) and lt(a, b) = (1 - a) b.
- BW(S) = sum over m in S of 2^m op(a_m, b_m).
- EQ(S) = product over m in S of eq(a_m, b_m).
- LT(S) = sum over m in S of lt(a_m, b_m) times the product of eq(a_m', b_m') over m' in S with m' > m.

Each expression is multilinear in every variable, so it is the multilinear extension of its values on
bits. The table value T(k) is BW over all 64 pairs for AND, OR and XOR (the 64-bit result reduced mod p),
EQ over all pairs for EQ, and LT over all pairs for LTU (x < y unsigned).

Prefix and suffix terms
-----------------------

For a split of the pairs into a high set H (m >= s) and a low set L (m < s),

    T = sum over k = 0..3 of pi_k(H) sigma_k(L)

with the suffix terms sigma_0 = 1, sigma_1 = BW(L), sigma_2 = LT(L), sigma_3 = EQ(L), and the prefix
terms by table:

====== ============ ============ ============ ============
table  pi_0         pi_1         pi_2         pi_3
====== ============ ============ ============ ============
AND    BW(H)        1            0            0
OR     BW(H)        1            0            0
XOR    BW(H)        1            0            0
EQ     0            0            0            EQ(H)
LTU    LT(H)        0            EQ(H)        0
====== ============ ============ ============ ============

A set H above a set L composes as BW(H u L) = BW(H) + BW(L), EQ(H u L) = EQ(H) EQ(L) and
LT(H u L) = LT(H) + EQ(H) LT(L). The same rules join the pairs of one chunk to the suffix.

Sumcheck
--------

The polynomial is f(z) = sum over j of w_j eq(z, k_j) T(z) on z in {0,1}^128, with T multilinear.

- The first claim is C_0 = sum over j of w_j T(k_j).
- Round n emits g_n(0) and g_n(2), where g_n(X) = sum over z of f(r_0, ..., r_(n-1), X, z).
- g_n(0) + g_n(1) = C_n, and C_(n+1) = g_n(r_n), by quadratic interpolation through X = 0, 1, 2.

Weights and suffix arrays
-------------------------

- u_j(0) = w_j, and u_j(p) = u_j(p-1) E_(p-1)[c_(p-1)(k_j)] for p >= 1.
- E_q[c] = product over i = 0..7 of eq(r_(8q+i), bit 7-i of c). It is built during phase q: E has one
  entry (the value 1) before the first challenge, and after challenge r the entry e becomes entries
  2e and 2e+1 holding E[e](1 - r) and E[e] r.
- The suffix arrays of phase p are Q_k[c] = sum over j with c_p(k_j) = c of u_j(p) sigma_k(s_p(k_j)),
  for k = 0 to 3 and c = 0 to 255. Entries that no record reaches are zero.
- sigma_0, sigma_2 and sigma_3 are 0 or 1 for every record, so their updates are selections. Only
  sigma_1 costs an extension-by-base product.

Prefix checkpoints
------------------

The checkpoints BW_c, LT_c and EQ_c hold BW, LT and EQ over every pair whose x and y are both bound, with
the challenges as values. A pass starts with BW_c = 0, LT_c = 0 and EQ_c = 1.

- After the x challenge r_x of pair m, the unit keeps r_x and PX = EQ_c r_x (EQ and LTU only).
- After the y challenge r_y of pair m:
  BW_c += 2^m op(r_x, r_y), using r_x r_y for the bitwise tables,
  EQ_c becomes 2 PX r_y - PX - EQ_c r_y + EQ_c, and LT_c becomes LT_c + EQ_c r_y - PX r_y.
  The LT_c update uses the old EQ_c. A table needs at most two extension-by-extension products here.

Rounds
------

The active arrays after t binds of phase p are A_k with 2^(8-t) entries. A_k starts as Q_k, and the
bind with challenge r gives A'_k[e] = A_k[e] + r (A_k[e + h] - A_k[e]) for e < h = 2^(7-t).
Entry b h + z holds the current variable b and the remaining chunk bits z (7-t bits).

At X in {0, 2} let Ahat_k(X, z) = A_k[z] for X = 0 and 2 A_k[h + z] - A_k[z] for X = 2.
For a set of whole pairs z, let bw(z), lt(z) and eq(z) be BW, LT and EQ of those pairs (integers and bits,
with their absolute pair numbers). The round sums over whole pairs are

- S_0(X) = sum over z of Ahat_0(X, z)
- S_1(X) = sum over z of Ahat_1(X, z) + bw(z) Ahat_0(X, z)
- S_2(X) = sum over z of lt(z) Ahat_0(X, z) + eq(z) Ahat_2(X, z)
- S_3(X) = sum over z of eq(z) Ahat_3(X, z)

**Round t odd** binds y_m of pair m = 63 - 4p - (t-1)/2, whose x was bound to r_x. The remaining bits are
whole pairs. The prefix values with the half-bound pair (r_x, X) are

- BW(X) = BW_c + 2^m op(r_x, X)
- LT(X) = LT_c + EQ_c (1 - r_x) X, which at X = 2 is LT_c + 2 (EQ_c - PX)
- EQ(X) = EQ_c eq(r_x, X), which is EQ_c - PX at X = 0 and 3 PX - EQ_c at X = 2

and g(X) = sum over k of pi_k(X) S_k(X), with pi_k taken from the table using BW(X), LT(X) and EQ(X).

**Round t even** binds x_m of pair m = 63 - 4p - t/2. The top remaining bit is y_m = b, and the other
6-t bits are whole pairs. S_k^b(X) are the sums above over the entries whose top remaining bit is b.
The prefix values with the pair (X, b) are BW(X, b) = BW_c + 2^m op(X, b),
LT(X, b) = LT_c + EQ_c lt(X, b) and EQ(X, b) = EQ_c eq(X, b), and
g(X) = sum over b in {0,1} and k of pi_k(X, b) S_k^b(X).

At X in {0, 2} every prefix value above is a sum of checkpoint values, PX, r_x and their rotations, so
the only products of a round are pi_k times S_k: at most four extension-by-extension products for each
value of X.

End of a phase and of a pass
----------------------------

- In a phase other than the last, the last challenge of the phase completes E_p and the checkpoints, and
  the eighth bind is not made, because the next phase rebuilds its arrays from the records.
- In the last phase the eighth bind is made, leaving one value A_k in each array, and the checkpoints
  take the last pair. The final claim is V = sum over k of pi_k A_k with the final checkpoints:
  BW_c A_0 + A_1 for the bitwise tables, EQ_c A_3 for EQ, and LT_c A_0 + EQ_c A_2 for LTU.
- V equals C_(8P). With P = 16, A_0 = sum over j of w_j eq(r, k_j), and V = A_0 T(r).

Round and claim beats
---------------------

============ ===================== =====================
beat         rnd_data[127:0]       rnd_data[255:128]
============ ===================== =====================
round n      g_n(0)                g_n(2)
claim        V                     A_0 after the last bind
============ ===================== =====================

A pass emits 8P round beats and then its claim beat. Every value is canonical.

Non-canonical inputs
--------------------

A 32-bit limb v of a weight or a challenge is canonical when v < p. A limb with v >= p is replaced by
v mod p, computed as (v mod 2^31) + (v div 2^31) followed by one conditional subtraction of p, and the
error register records it. Index bits have no such condition.
