Release 1.1
===========

Release 1.1 is commit d5370ff. A clean clone of it, with an empty HOME and ``build`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release``: the flow from the RTL to A0's GDS, A0's sign-off
with the release bars, the project's checks on A0, the B0 ECO, B0's sign-off with the release bars and
the project's checks on B0. It took 63 minutes at the default thread counts (4 for the layout tool, 8
for sign-off) and ended with exit 0. ``make views`` then built the hand-off views of both revisions in
2 minutes, with exit 0.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8227 of 80430 standard cells (10.2%) are SLVT, at most 32%
    PASS  hold-area  1206 hold cells, 87.0 of 10942.0 um2 (0.80%) of cell area, under 10%

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8223 of 80725 standard cells (10.2%) are SLVT, at most 32%
    PASS  hold-area  1501 hold cells, 104.3 of 10959.1 um2 (0.95%) of cell area, under 10%
    PASS  growth   295 instances added (0 removed) to 80446, at most 2413 (3%), taps and fill aside
    PASS  placed   0 kept instances unplaced in either layout
    PASS  move     largest move of a kept instance 0.000 um, at most 2.0 um
    PASS  frozen   13417 macros, flops, clock gates and clock cells, 0 changed

The record check compared each run's main figures with runs/signoff.csv, written by the earlier
``make signoff`` on the layout of 72f6d33, and found them within 2%. The rebuilt layouts were the same
files: A0's final DEF and B0's final DEF have the same SHA-256 as in that earlier run, and the figures
are equal (A0 setup +27.9 ps, hold +2.2 ps at FF and +7.7 ps at SS; B0 setup +20.6 ps, hold +1.8 ps at
FF and +7.1 ps at SS, with 10 ps of hold uncertainty). Between 72f6d33 and d5370ff the flow's and the
ECO's scripts changed in comments and in the ECO's record only, which the same DEFs confirm.

``make views`` wrote A0's and B0's views (GDS, LEF, Liberty at SS, TT and FF, SPEF at each corner,
netlist, and the SDC of each mode) outside the checkout, and its 48 checks passed for the two
revisions: every view present and non-empty, every port in the LEF, Liberty, SPEF and netlist, the LEF
cut to the L, and the pin order.

CI (``.ci/run``) on a clean clone of d5370ff with an empty HOME passed in 17.3 minutes, while the
release ran beside it.

Not run in the release: the one-point IR sensitivity run, the hold trials of the A0 hold run record,
``make hold-correlation`` and ``make sram-hold``, which come from the runs that their records name.
Commits after d5370ff change documents and records only.
