Release 1.2
===========

Release 1.2 is commit 0df0ddf. A clean clone of it, with ``build`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release``: the flow from the RTL to A0's GDS, A0's sign-off with the
release bars, the clock skew report and the project's checks on A0, the B0 ECO, B0's sign-off with the
release bars, the clock skew report and the project's checks on B0. It took 59 minutes at the default
thread counts (4 for the layout tool, 8 for sign-off) and ended with exit 0. ``make views`` then built
the hand-off views of both revisions in 2 minutes, with exit 0.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8279 of 80581 standard cells (10.3%) are SLVT, at most 32%
    PASS  hold-area  827 hold cells, 59.5 of 11058.7 um2 (0.54%) of cell area, under 10%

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

The record check compared each run's main figures with runs/signoff.csv, written by the earlier
``make signoff`` (A0 at e342d30, B0 by ``make signoff-b0`` at 88226c1), and found them within 2%. The
rebuilt layouts were the same files: A0's final DEF and B0's final DEF have the same SHA-256 as in the
earlier runs (25d3d4d0dcdb9529... and c7bb96ee3681c613...), and the figures are equal (A0 setup
+58.8 ps, hold +6.4 ps at FF and +16.2 ps at SS; B0 setup +58.8 ps, hold +4.7 ps at FF and +16.8 ps
at SS, with 10 ps of hold uncertainty). Between those commits and 0df0ddf only the hand-off views'
extraction, documents and records changed.

``make views`` wrote A0's and B0's views (GDS, LEF, Liberty at SS, TT and FF, SPEF at each corner,
netlist, and the SDC of each mode) outside the checkout, and its 48 checks passed for the two
revisions. The SPEF views are now extracted with one layer of surroundings, as the flow's stages are.

CI (``.ci/run``) on a clean clone of 0df0ddf with an empty HOME passed in 15.5 minutes, while the
release ran beside it.

Not run in the release: the clock tree trials, the B0 ECO trials, ``make hold-correlation``,
``make sram-hold`` and ``make parasitics-compare``, which come from the runs that their records name.
Commits after 0df0ddf change documents and records only.
