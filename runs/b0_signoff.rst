B0 on the reworked A0
=====================

``make signoff`` on the layout of commit 4844278 signed off A0 and then ran the B0 ECO on a copy of
A0's final database (``make b0``, 19 s for the ECO stage at 4 threads), B0's own sign-off and the
project's checks on B0. B0's configuration restates A0's limits with B0's tighter ones.

::

    PASS  frozen       6 of 6 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 390 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  ir           2 of 2 items passed, 1229 s
    SIGNOFF PASS sce_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO stage's summary (``build/b0/reports/b0_summary.rpt``), A0 timed on the flow's extraction with
B0's constraints, B0 on the ECO's own:

::

    figure                         A0         B0
    hold_SS_ps                   8.46       8.46
    hold_FF_ps                   3.20       3.20
    setup_ps                    41.25      40.50
    max_slew_ps                125.06     117.33
    slew_violations               296          0
    instances                   84706      84706
    instances added: 0, cap 2541 (3% of A0, taps and fill aside)
    cells resized: 559 (0 delay cells lengthened, 559 drivers upsized for slew)
    resized cells moved: 259, largest move 0.918 um (0 start cells put back after repair)
    nets rerouted: 1118
    router violations: 0

The ECO check and the project's checks on B0:

::

    PASS  growth   0 instances added (0 removed) to 84706, at most 2541 (3%), taps and fill aside
    PASS  move     largest move of a kept instance 0.918 um (hold36380), at most 2.0 um
    PASS  frozen   13417 macros, flops, clock gates and clock cells, 0 changed
    PASS  slvt       6181 of 84690 standard cells (7.3%) are SLVT, at most 32%
    PASS  hold-area  4691 hold cells, 299.8 of 11244.8 um2 (2.67%) of cell area, under 10%
    XCHECK PASS
    SCAN PASS

Results
-------

=============================== ============== ============== ===========================
figure                          A0 sign-off    B0 sign-off    B0 limit
=============================== ============== ============== ===========================
setup slack, func SS            +50.2 ps       +44.6 ps       0, 30 ps uncertainty
hold slack, func FF             +8.2 ps        +3.2 ps        0, 10 ps uncertainty in B0
hold slack, func SS             +13.8 ps       +8.8 ps        0
worst data transition           under 160 ps   116.7 ps       120 ps
static IR drop, VDD and VSS     2.43%, 2.41%   2.43%, 2.41%   3%
power at SS, workload           135.6 mW       135.6 mW
wire length                     959,380 um     959,430 um
=============================== ============== ============== ===========================

Hold needed no repair, because A0's hold repair pads to 10 ps. The worst hold end at FF is a scan path
from one flop's QN to the next flop's SI. Every resized cell drove a net over 117.6 ps, the limit less
the ECO's 2% margin.

Not checked: the ECO's paths for new delay cells and for the router's retry did not run on this A0.
