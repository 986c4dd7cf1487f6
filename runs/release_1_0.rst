Release 1.0
===========

Release 1.0 is commit c13c00e. A clean clone of it, with an empty HOME, ran
``make signoff SIGNOFF_FLAGS=--release``: the flow from the RTL to A0's GDS, A0's sign-off with the
release bars, the project's checks on A0, the B0 ECO, B0's sign-off with the release bars and the
project's checks on B0. It took 61 minutes at the default thread counts and ended with exit 0.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS
    SCAN PASS
    PASS  slvt       6181 of 84690 standard cells (7.3%) are SLVT, at most 32%
    PASS  hold-area  4691 hold cells, 292.6 of 11236.7 um2 (2.60%) of cell area, under 10%

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    XCHECK PASS
    SCAN PASS
    PASS  slvt       6181 of 84690 standard cells (7.3%) are SLVT, at most 32%
    PASS  hold-area  4691 hold cells, 299.8 of 11244.8 um2 (2.67%) of cell area, under 10%
    PASS  growth   0 instances added (0 removed) to 84706, at most 2541 (3%), taps and fill aside
    PASS  move     largest move of a kept instance 0.918 um (hold36380), at most 2.0 um
    PASS  frozen   13417 macros, flops, clock gates and clock cells, 0 changed

The record check compared each run's main figures with runs/signoff.csv, written by the earlier
``make signoff`` on the layout of 4844278, and found them within 2%: the rebuilt layout gave the same
setup slack (+50.2 ps for A0, +44.6 ps for B0), hold slack and wire length. The two sign-off runs are
therefore also the release runs on both configurations that the release asks for.

The hand-off views of both revisions were built by ``make views`` from the layouts of the same inputs
(48 checks passed: every view present and non-empty, every port in the LEF, Liberty, SPEF and netlist,
the LEF cut to the L, and the pin order).

Not run in the release: the one-point IR sensitivity run, the floorplan trials and the views, which
come from the runs that the other records name.
