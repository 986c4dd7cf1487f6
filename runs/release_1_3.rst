Release 1.3
===========

Release 1.3 is commit e2fd8f9. It adds the speed grade ``sce_slice_9600`` as a third layout beside A0
and B0. A clean clone of it, with ``build`` a link to an empty folder and ``../shared`` beside it, ran
``make signoff SIGNOFF_FLAGS=--release``: the flow from the RTL to A0's GDS and A0's sign-off with the
release bars and the project's checks, the grade's layout beside A0's sign-off, the grade's sign-off
and checks with the B0 ECO beside them, then B0's sign-off and checks. It ended with exit 0
after 111 minutes at the default thread counts (4 for the layout tool, 8 for sign-off), while CI ran beside it
for 24 of those minutes. ``make views`` built the views of A0 and the grade beside the sign-off runs,
once their layouts stood, and B0's after the ECO.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8279 of 80581 standard cells (10.3%) are SLVT, at most 32%
    PASS  hold-area  827 hold cells, 59.5 of 11058.7 um2 (0.54%) of cell area, under 10%

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_9600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       14970 of 96019 standard cells (15.6%) are SLVT, at most 32%
    PASS  hold-area  857 hold cells, 65.1 of 12682.4 um2 (0.51%) of cell area, under 10%
    PASS  box          die 297.324 x 230.850 um, the level's box 297.324 x 230.850 um
    PASS  outline-a0   die outline of 6 corners equal to A0's, 4027 rows equal to A0's 4027
    PASS  pins-a0      755 signal pins against A0's 755: 0 off A0's place or layer
    PASS  pin order: 387 of sce_slice follow the order (258 on west, 65 on notch_south, 64 on notch_west)

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8274 of 80599 standard cells (10.3%) are SLVT, at most 32%
    PASS  hold-area  844 hold cells, 61.6 of 11060.8 um2 (0.56%) of cell area, under 10%
    PASS  growth   18 instances added (0 removed) to 80597, at most 2417 (3%), taps and fill aside
    PASS  placed   0 kept instances unplaced in either layout
    PASS  move     largest move of a kept instance 0.594 um (hold36437), at most 2.0 um
    PASS  frozen   13468 macros, flops, clock gates and clock cells, 0 changed

The rebuilt layouts were the same files as the recorded ones. A0's and B0's final DEFs have release
1.2's SHA-256 (25d3d4d0dcdb9529... and c7bb96ee3681c613...), so the grade's RTL, define and flow
settings left both revisions as released. The grade's final DEF (3578539e6e1797e2...) equals the one
of its ``--record`` run, and the record check found every main figure within 2% of runs/signoff.csv.

``make views`` wrote the views of A0, B0 and the grade (GDS, LEF, Liberty at SS, TT and FF, SPEF at each
corner, netlist, and the SDC of each mode) outside the checkout, and its 72 checks passed for the three
revisions.

CI (``.ci/run``) on a clean clone of 9189d55, a later commit that changes documents only, with an empty
HOME, passed in 23.6 minutes at its defaults (two lanes), while the release ran beside it.

Not run in the release: the grade's RTL and flow trials, ``make hold-correlation``,
``make slew-correlation``, ``make sram-hold`` and the transition correlation's trial B0s, which come
from the runs that their records name. Commits after e2fd8f9 change documents and records only.
