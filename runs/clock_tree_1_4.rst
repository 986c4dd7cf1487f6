Clock tree with spare islands
=============================

Release 1.3's layouts with spare islands left two clock findings open: A0's own clock skew check failed
on sign-off's extraction (gated branches up to +17.4 ps from the free tree, local skew 39.8 ps at SS
and 27.0 ps at FF, against budgets of 10, 30 and 20 ps), and the grade's free-tree insertion at SS was
432.1 ps against its plan's 320 ps. Every figure below is from ``make clock-skew`` on the flow's own
extraction of each trial's final layout (``budgets: branch 10/10, local 30/20, tree 40/40 ps``), all at
4 threads; the sign-off figures are in the last section.

A0
--

After the tree was built, A0's flow upsized 91 inner tree buffers to BUFx12f, so that B0, which keeps
A0's tree, stays under its 120 ps: the builder had sized one BUFx4f for 16 leaf buffers on placement
estimates (76 ps), and sign-off's extraction read it at 126.6 ps. The upsizing came after the builder
had balanced the branches, and moved them apart. The builder now gets only BUFx12f, BUFx16f and BUFx24
for A0 (``tree_buffers``), and nothing is resized after it.

The builder balances the gated branches against the free tree, whose registers ask for a small latency
(``free_tree_aim``) that the builder turns into skew. With the larger buffers the branches moved with
the aim by more than the aim itself, and not in step with it:

============= ======== ============== ============== ========== ========== ====================
aim, ps       buffers  branches SS    branches FF    insertion  clock mW   result
============= ======== ============== ============== ========== ========== ====================
3             1,000    -7.2 to +7.4   -11.3 to +1.6  293.9      13.0       one branch over (FF)
0             945      -0.7 to +11.3  -3.0 to +6.4   272.6      11.8       two branches over (SS)
1.5           1,018    -6.1 to +4.9   -13.3 to +0.8  307.7      13.5       one branch and local
                                                                           skew over (FF)
2             1,012    -3.2 to +7.8   -8.8 to +4.0   300.4      13.3       within budget
============= ======== ============== ============== ========== ========== ====================

Branches are each clock gate's mean arrival less the free tree's, insertion is the free tree's mean at
SS, and clock power is the check's own estimate at SS with inputs toggling once in ten clocks; the
upsized tree of release 1.3's flow read 9.46 mW on the same estimate. The branch that misses at FF in
three of the four trials is ``u_prefix.u_value_gate``. A0 takes the aim of 2 ps. Its placement was the
same in all four; its worst setup before repair at placement read -31.7 ps (bar -47 ps), and after the
finish stage setup +50.6 ps and hold +5.3 ps.

B0 on that A0 (``make b0``) read at most 103.3 ps of transition on the flow's extraction, against its
120 ps, with no tree buffer among its worst nets.

Sign-off's extraction of that A0 (aim 2 ps; SIGNOFF PASS, 28 checks) put one branch over the budget:
``u_prefix.u_value_gate`` at -10.4 ps at FF, and -3.6 ps at SS. Sign-off read the branches within 3 ps
of the flow's extraction, 1.4 ps earlier at SS and 1.0 ps at FF on the mean. This branch arrives
earlier against the free tree at FF than at SS in every tree above (by 4.0 ps in release 1.3's tree,
4.1, 7.2 and 6.8 ps in the trials). Its gate sits at the far end of a 56 um leaf net, and a clock
gate's delay falls more from SS to FF than a tree buffer's (behind the buffer of the first row below,
40.3 ps at SS against 20.2 ps at FF, where a BUFx24 of the free tree took 30.2 and 21.6 ps). The fixes
were read on the same routes:

=============================================== =============== =============== =======================
change on the branch                            SS, ps          FF, ps          source
=============================================== =============== =============== =======================
a BUFx4f (SLVT) ahead of the gate, at the tree  +18.5           +12.1           a layout built with it
stage                                                                           (flow extraction)
the gate as ICGx1 (SLVT)                        +34.1           +16.9           timing with the master
the gate as ICGx2 (LVT)                         +12.2           +4.0            swapped on the final
the gate as ICGx2 (RVT)                         +33.6           +11.6           layout and its
the gate as ICGx3, x4, x5 (LVT)                 +1.0, -3.6,     -0.4, -1.7,     extraction
                                                -4.5            -1.3
=============================================== =============== =============== =======================

The buffer moves the branch too far at SS (to +17.1 ps). The LVT ICGx2 has the same size and pins, so
the post-route hold stage swaps it in without touching a route (``gate_masters``), and repairs hold
with its delays. On the flow's extraction the branch then read +10.0 ps at SS and -5.0 ps at FF;
sign-off's extraction reads it earlier at SS, as above, and the result is in the last section.

Grade
-----

The grade bounds the wire between two tree cells (``tree_buffer_distance``), since one gated branch's
first net otherwise ran 95 um and read 129.6 ps. On the placement with two buffers in each notch island:

================= ======== ========== ========== =========== ========== ==========================
bound             buffers  insertion  clock mW   setup, ps   hold, ps   result
================= ======== ========== ========== =========== ========== ==========================
60 um             1,244    430.0      12.4       +36.8       +4.7       release 1.3's grade
                                                 (sign-off)  (sign-off)
80 um             1,156    370.5      13.2       +37.8       +5.2       within budget, worst data
                                                                        transition 97.5 ps
80 um, BUFx12f    1,169    367.7      16.7       +19.3       +5.1       within budget
and larger
================= ======== ========== ========== =========== ========== ==========================

The first row is release 1.3's grade, on its own placement. Setup and hold of the other two are the
finish stage's. The grade takes 80 um with the full buffer list: the larger buffers saved 3 ps of
insertion for 3.5 mW more clock power and 18.5 ps less setup slack. Its insertion stays above the
plan's 320 ps. The tree's depth comes from the 80 um bound and the die's width: 370 ps at SS against
release 1.2's 327 ps, whose grade had no bound and one net at 129.6 ps. The plan restates the target
from this cause (Clocks, resets and modes; grade).

Sign-off
--------

``make clock-skew`` on sign-off's extraction of the final layouts of commit da40c33 (A0 and B0 from the
``--only timing,layout,logic`` runs with ``--record``, the grade from its own):

====================================== ============================== ==============================
figure                                 A0 (and B0, which keeps it)    grade
====================================== ============================== ==============================
branches against the free tree, SS     -5.0 to +9.4 ps                -6.6 to +2.1 ps
branches against the free tree, FF     -7.1 to +5.7 ps                -5.7 to +1.4 ps
``u_prefix.u_value_gate``, SS and FF   +7.8 and -6.6 ps               within the above
local skew, SS and FF                  18.6 and 15.4 ps               13.7 and 14.0 ps
register spread, SS                    21.9 ps                        17.5 ps
free-tree insertion, SS mean           305.3 ps                       374.6 ps
OCV on the worst setup pair            30.7 ps                        33.6 ps
clock power at sign-off's workload     8.3 mW                         8.2 mW
result                                 within budget                  within budget
====================================== ============================== ==============================

On sign-off's extraction the value gate's branch moved by +11.4 ps at SS and +3.8 ps at FF, as on the
flow's (the timing with the master swapped had given +12.2 and +4.0 ps). B0's check on its
own sign-off extraction is within budget as well.

Seen to fail
------------

The post-route hold stage's swap (``gate_masters``) stops on a master of another size: given the LVT
ICGx3 for the value gate on A0's routed database, it stopped with ``gate_masters: ICGx3_ASAP7_75t_L is
not the size of ICGx2_ASAP7_75t_SL``.
