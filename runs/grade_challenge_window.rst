Challenge window hold in the grade
==================================

In the grade the prefix unit holds the multiplier array's lower-priority clients while a challenge
travels to the checkpoints, so that a job already in issue delays the first checkpoint request by one
clock at most. The hold was ``capture_valid || transport_valid``, so every sampled ``chal_valid`` held
the array for two clocks, in the window or not. The top broadcasts challenges for the other slices,
and with ``chal_valid`` high in every cycle or every second one the hold never dropped: no build,
bind, round product or table job issued, and the pass stopped.

Fix
---

The hold now covers only a challenge that the window will accept (commit 21e4a89). The capture stage
is qualified by the window of the next clock, ``(window && !transport_valid) || beat_taken``, which is
the next value of ``expecting || beat_seen``, and the transport stage by the window itself, which is
``accept_now``. For an accepted challenge the hold is the same two clocks as before. Nothing else in
the RTL reads a challenge outside the window but ``chal_unexpected``. A0 has no hold and is
unchanged, and B1's RTL patch only moved by five lines.

Test
----

``stray_challenge_tb`` (``make unit``) runs two copies of the prefix unit and the array at NUM_MUL 3 to
6 with the same round side, real challenges and lower-priority traffic. Copy A also gets challenges
outside the window in every cycle, every second cycle and at random, and the copies must match in
every cycle except for ``chal_unexpected``. On the grade's RTL before the fix (commit 24f28d0):

::

    ERROR NUM_MUL=6 edge 10: mul_hold differs, A 1, B 0 (strays every cycle)
    ERROR NUM_MUL=6 edge 10: req_ready differs, A 1, B 3 (strays every cycle)
    ERROR NUM_MUL=3 edge 348: client 4 job 2 has waited 67 clocks in A, 2 in B (strays every second cycle)
    TEST FAIL: 1285861 errors

At NUM_MUL 3, copy A took 704 lower-priority jobs against 2,775 in copy B, and its longest wait was
958 clocks against 336. With the fix both copies take the same jobs at every NUM_MUL (2,775, 3,474,
3,647 and 4,971 in the grade) and the run passes. A0 passes both before and after. ``+break_expected``
makes the run fail, with one error at each NUM_MUL.

The challenge bound test gives the same worst cases as before: 18 cycles without contention and 19
with it at NUM_MUL 3 in the grade, and 17 and 20 in A0. The pass figures of ``make pass-time`` are
the same before and after the fix, since the testbench's workload sends no stray challenge (pass time
run record).

Layout
------

The grade was laid out again from the new RTL (commit 21e4a89). The first layout
(DEF f7981d337693cf1c) had setup +36.0 ps and hold +1.2 ps at sign-off, but its clock tree broke the
skew budget on sign-off's extraction:

::

    SS: branch u_round_acc.g_lane[1].u_gate.u_icg is +10.5 ps from the free tree
    SS: local skew 30.2 ps (capture later than launch)
    FF: branch u_round_acc.u_gate.u_icg is +12.0 ps from the free tree
    FF: local skew 28.5 ps (capture later than launch)

The free tree's registers spread from 357.7 to 391.8 ps at SS on the flow's extraction. The 400
latest registers, 21 to 25 ps after the free tree's mean at SS (11 to 16 at FF), were the 25 leaf
buffers under ``clkbuf_8_2__f_clk`` and ``clkbuf_8_4__f_clk``. Each of those was a BUFx4f driving 13
leaf BUFx4f, and its stage read 42 ps at SS against 17 to 32 ps for the other stages on the way. The
builder had sized them on its placement estimates. Without BUFx4f in the grade's tree list
(flow/levels), the tree from the same placement came within budget on the flow's extraction:

======================================= ================== ==================
figure (flow's extraction)              with BUFx4f        without
======================================= ================== ==================
branches against the free tree, SS      -10.6 to +10.6 ps  -8.5 to +3.1 ps
branches against the free tree, FF      -5.5 to +12.1 ps   -7.9 to +1.5 ps
local skew, SS and FF                   33.0, 25.2 ps      18.1, 16.4 ps
register spread, SS and FF              36.1, 27.1 ps      21.2, 22.0 ps
free-tree insertion, SS mean            370.7 ps           361.1 ps
tree buffers                            1,342              1,440
clock power estimate at SS              13.3 mW            16.3 mW
setup, hold at the finish stage         +30.85, +5.30 ps   +42.75, +5.39 ps
hold cells                              1,286              828
======================================= ================== ==================

The clock power estimate is the skew check's own, with inputs toggling once in ten clocks.
