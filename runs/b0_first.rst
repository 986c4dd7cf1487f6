First B0 ECO
============

The B0 ECO (``make b0``) ran on a copy of the final database of the first signed-off layout, the one of
``runs/signoff_first.rst``. It reads the B0 constraints (10 ps of hold uncertainty on every clock,
120 ps on every net) and A0's extraction, repairs hold and transition, legalizes the resized cells,
routes the touched nets again, fills, and writes the B0 database, DEF, netlist, SPEF, GDS and picture
to ``build/b0/``. The stage took 21 s at 4 threads and under 2 GB, and ``make b0`` 44 s with the GDS
and the picture.

Results
-------

A0 was timed in a scratch session of the layout tool on the extraction of its sign-off run, with the B0
constraints. B0 was timed by a partial sign-off run into ``build/signoff/b0_try``, with the checks lock,
frozen, placement, macros, grid, routing, corners, parasitics, slack, electrical, size, equiv, structure
and goals. Every check passed except goals, which needs the bench.

============================== ============== ============== ==========================
figure                         A0             B0             B0 limit
============================== ============== ============== ==========================
hold WNS at FF                 +1.74 ps       +1.70 ps       0, at 10 ps uncertainty
hold WNS at SS                 +10.12 ps      +10.25 ps      0, at 10 ps uncertainty
largest data transition, SS    134.2 ps       111.4 ps       120 ps
pins over 120 ps               171            0              0
setup WNS at SS                +40.3 ps       +40.8 ps       0, 30 ps uncertainty
instances added                               0              2,487 (3% of 82,914)
cells resized                                 245
largest move of an A0 cell                    1.944 um       2 um
router violations              0              0              0
============================== ============== ============== ==========================

The worst hold end at FF is a scan path from one flop's QN to the next flop's SI with no cell between,
which the ECO leaves alone. All 245 resized cells drove nets over 117.6 ps, the limit less the 2%
margin. Hold needed no cell: no end missed the 2 ps margin, before or after the transition repair.

The stage's own summary (``build/b0/reports/b0_summary.rpt``), timed on the flow's extraction before
and on the ECO's own after:

::

    figure                         A0         B0
    hold_SS_ps                  11.05      11.05
    hold_FF_ps                   2.45       2.53
    setup_ps                    29.33      29.33
    max_slew_ps                135.32     116.39
    slew_violations               229          0
    instances                   82914      82914
    cells resized: 245 (0 delay cells lengthened, 245 drivers upsized for slew)
    resized cells moved: 164, largest move 1.944 um (0 start cells put back after repair)

The ECO check and the project's checks on B0:

::

    PASS  growth   0 instances added (0 removed) to 82914, at most 2487 (3%), taps and fill aside
    PASS  move     largest move of a kept instance 1.944 um (hold34024), at most 2.0 um
    PASS  frozen   13284 macros, flops, clock gates and clock cells, 0 changed
    PASS  slvt       11809 of 82898 standard cells (14.2%) are SLVT, at most 32%
    PASS  hold-area  5952 hold cells, 369.4 of 11085.6 um2 (3.33%) of cell area, under 10%
    SCAN PASS
    XCHECK PASS

Cause and fix
-------------

- Hold repair first padded every end near its margin as well: 667 new cells for a single end 0.3 ps
  short. It now takes only the ends that miss the margin (``tools/README.rst`` names the option).
- With the extraction of A0's sign-off run the ECO met 120 ps, yet its closing check on the layout
  tool's own extraction found 57 pins over, the worst at 120.86 ps. On A0 the two extractions differ by
  a median of 2.1 ps of slew, and by up to 17 ps either way. The ECO now reads the flow's own extraction
  of A0, which its closing check also uses, and which make always produces.
- A partial sign-off of that B0 (``build/signoff/b0_try_timing``) then failed ``electrical`` on one pin,
  ``hold37107/Y`` at 120.016 ps, which the layout tool put at 119.97 ps. Transition is now repaired to
  2% under the limit. That resized 30 more cells and left the worst pin at 111.4 ps in sign-off.
- The configuration first kept ``placement`` under ``[frozen]`` with ``except`` for the name classes
  that the ECO may move. Sign-off fails every ``except`` name that matches no change (``5 frozen.except
  names that match no change``), and the moved cells differ with each A0, so no fixed list serves.
  ``placement`` is therefore left out, and ``scripts/check_eco.py`` holds macros and flops in place and
  bounds every other move.
- Resizing only where the larger cell fits without moving any A0 cell was tried too. It fitted 2 of 215
  drivers and buffered the other 213 nets, so moves within 2 um were kept instead.

ECO check on bad copies
-----------------------

``scripts/check_eco.py`` was run against A0 on altered copies of the B0 DEF in ``build/b0/bad/``:

::

    flop_moved (one flop 0.054 um to the east)
    FAIL  frozen   13284 macros, flops, clock gates and clock cells, 1 changed:
          u_mul_array.combine_carry\[0\]\[0\]$_DFFE_PP_ master or place changed
    extra_3pct (2,488 new buffers)
    FAIL  growth   2488 instances added (0 removed) to 82914, at most 2487 (3%), taps and fill aside
    flop_d_rewired (that flop's D pin moved to another net)
    FAIL  frozen   ... 1 changed: u_mul_array.combine_carry\[0\]\[0\]$_DFFE_PP_/D moved from net _030302_ to _000001_
    truncated (cut off inside NETS)
    FAIL  build/b0/bad/truncated.def: NETS not closed

Each exited 1. A copy with a new buffer between that flop's D pin and its A0 net passed, as it should.

Not checked
-----------

- The whole sign-off of B0 was not run. ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed
  in the earlier partial run ``build/signoff/b0_try_timing`` on the B0 without the 2% margin, whose
  clock tree and constraints are the same. ``drc``, ``lvs``, ``gatesim``, ``rtl``, ``crossings``,
  ``power``, ``ir``, the bench and ``goals`` are open for the full run.
- This A0 needed no hold repair under B0, so lengthening delay cells and adding new ones did not act
  here. In a scratch run with a 20 ps hold margin the ECO lengthened 358 delay cells and added 1,858
  new ones, and then stopped because after legalization within 2 um the placement check rejected 17
  cells. A B0 that needs that much hold repair would need another way to place it.
- The retry of the detailed route after a pin without access was never triggered.
- The figures hold for this A0. The final B0 will be made from the rebuilt A0.
