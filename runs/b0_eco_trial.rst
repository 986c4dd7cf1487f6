B0 ECO trial: transition buffering and the route retry
======================================================

On the release 1.1 A0 the B0 ECO needed one driver upsize for transition and a clean route, so its
buffering and its route retry had never run (B0 ECO run record of release 1.1). We ran the ECO stage on
a copy of that A0's final database, with trial settings that force both, found five faults, fixed them
and ran the delivered B0 again.

Every run took the layout of commit d5370ff (``9_final.odb`` and ``final/sce_slice.{def,spef,v}`` of the
release 1.1 build) copied into a build folder of its own, and ran only the ECO stage at 4 threads:

::

    make RESULTS_DIR=A0COPY B0_DIR=FOLDER THREADS=4 ECO_TRIAL_SLEW_LIMIT=90 \
      -o A0COPY/9_final.odb FOLDER/final/sce_slice_b0.odb

``-o`` keeps make from rebuilding A0 from synthesis. Each run took 17 to 32 s. The figures below come
from the ECO's summary and its final reports, timed by the flow's timer on the ECO's own extraction at
SS and FF. The runs before the fixes used commit ab0865c (the ECO of release 1.1 with the trial
settings, which gave the same B0 DEF as release 1.1 with no setting), one used 81f465a, and the runs
after the fixes used 7a589d4.

Trial settings
--------------

The delivered B0 sets neither.

======================== ================================================================================
setting                  effect
======================== ================================================================================
ECO_TRIAL_SLEW_LIMIT=N   the ECO works and closes against N ps instead of B0's 120 ps
ECO_TRIAL_RETRY=1        the first detailed route runs one round and stops with the violations it has left
======================== ================================================================================

At 100 ps the A0 has 35 nets over the limit at SS and one at FF, so upsizing alone does not clear
them. At 90 ps it has 1,014 at SS, 184 of them driven by frozen flip-flops, which only buffering can
mend. Hold under B0 is the same in every trial: 22 ends fail at FF, 288 are under the 4 ps margin.

::

    SS nets over the slew limit before register 3 sram 0 clock_gate 0 port 0 delay_cell 1 buffer 18 logic 13
    SS nets over the slew limit before register 184 sram 0 clock_gate 0 port 0 delay_cell 4 buffer 396 logic 430

After the ECO every class of hold end and of net is empty at both corners in each run that passed.

What broke
----------

- Placement at 100 ps. The repairs moved 15 existing cells, and the ECO put them back at their A0 places
  but kept the orientation of the rows that repair had moved them to. Four cells (``_100474_``,
  ``_102049_``, ``rebuffer20993``, ``rebuffer32457``) stood mirrored in their rows, and the placement
  check stopped the stage.
- Transition at 90 ps. The repairs cleared every net on A0's wires, but the ECO then destroyed the wires
  of every net of a resized cell, and the router laid some of them again on lower layers. After the
  route 21 pins on 10 nets were over 90 ps (worst 100.50 ps), and the stage failed. Net ``net11596``
  (62 um) went from M4 and M6 to 34 um of M2. Its driver had been upsized to put its load at 81.6 ps on
  A0's wires, and it ended at 100.5 ps.
- Slack at 100 ps. With the orientation fixed (81f465a) the stage passed, but the same rerouting cost
  1.0 ps of setup (17.28 ps) and left hold at FF at 3.81 ps, under the ECO's own 4 ps margin.
- The route retry. It only caught an error, and the router ends a route with violations left with a
  warning, not an error. With ECO_TRIAL_RETRY at B0's limits the first route left 2 violations on one
  net, the ECO went on to fill and write the layout, and the run record failed on router violations. Its
  trigger for a pin without access also had the wrong code, and the caught error holds the code alone,
  so the retry had no net name to read. We turned one buffer a quarter turn and moved it off the site
  grid in a scratch copy of the stage to get a real stop on a pin without access: the router names the
  pin only in its own log line, and once the retry read that line, the second route stopped on the
  same pin, because access comes from cells, fixed metal and blockages, never from wires.
- Counts. The summary counted the resizes of buffering as hold repair (23 at 100 ps, of which 4 were
  hold repair) and counted upsizes per net cleared.

Fixes
-----

- 81f465a: a start cell goes back to its A0 orientation as well as its place.
- f63ad34: only the nets of new cells lose their wires. Resized cells keep theirs, and the router joins
  them to the new pins, so A0's layers stay (2,076 nets at 90 ps, 16 in the delivered B0).
- f63ad34: after the route the ECO reads its own extraction, upsizes the driver of every net over the
  margin as before, legalizes it within 2 um and routes once more. This cleared 3 nets at 90 ps and 1
  at 100 ps.
- f63ad34 and 7a589d4: a route that leaves violations has the signal nets named in its report routed
  again, with the power net and the frozen clock nets left out. A stop on a pin without access ends the
  stage with the router's line naming the pin.
- f63ad34: the summary counts resized cells once, by the step that resized them, and gives the limit,
  the nets kept and the retry.

The cap needed no fix. The ECO and ``make eco-check`` both count 2,413 (3% of 80,446, taps and fill
aside) and agree on the instances added in every run.

Results
-------

=================================== ============ ============ ============== ============
figure                              100 ps       100 ps       90 ps          90 ps
                                    81f465a      7a589d4      ab0865c        7a589d4
=================================== ============ ============ ============== ============
stage                               pass         pass         fail           pass
setup, SS                           17.28 ps     18.29 ps     17.13 ps       17.09 ps
hold, SS                            4.38 ps      4.33 ps      4.73 ps        4.34 ps
hold, FF                            3.81 ps      4.09 ps      3.38 ps        4.09 ps
worst transition                    98.93 ps     97.94 ps     100.50 ps      89.32 ps
pins over the limit after           0            0            21             0
delay cells added                   298          298          304            304
buffers added                       17           17           799            799
instances added (cap 2,413)         315          315          1,103          1,103
cells resized                       79           80           885            888
drivers upsized (on extraction)     53           53 (1)       798            798 (3)
resized by buffering                counted as   19           counted as     81
                                    hold                      hold
resized cells moved, largest move   12, 0.594 um 13, 0.594 um 186, 0.972 um  186, 0.972 um
new cells, largest distance         0.608 um     0.608 um     0.891 um       0.891 um
nets routed anew, kept and joined   874, 0       628, 248     4,274, 0       2,201, 2,076
router violations                   0            0            0              0
=================================== ============ ============ ============== ============

A0 is at +18.29 ps setup, +0.11 ps hold at SS and -0.94 ps at FF under B0's constraints. Commit
81f465a gives the same results as ab0865c at 90 ps, where no cell had to be put back. Buffering sped
up short paths at 90 ps, and one flip-flop input (``u_ingest.staged_data[27]``) fell to -18.3 ps of
hold at FF before the second hold pass added 8 delay cells. At 90 ps the summary of 7a589d4 reads:

::

    fixes, transition limit 90.00 ps, repaired to 2% under it
    delay cells lengthened in place: 3
    drivers upsized for slew: 798
    cells resized by buffering: 81
    other cells resized by hold repair: 3
    drivers upsized on the ECO's extraction: 3
    delay cells added: 304
    buffers added: 799
    instances added: 1103, cap 2413 (3% of A0, taps and fill aside)

The new buffers stand within 0.81 um (100 ps) and 2.0 um (90 ps, median 0.2 um) of the box of the cells
on their nets, by a scratch script on the DEF that takes cell origins.

The retry ran on violations left by the shortened first route (7a589d4):

==================== ================ ================ ================ ========================
figure               120 ps, ab0865c  120 ps           100 ps           90 ps
==================== ================ ================ ================ ========================
first route          2 on 1 net       2 on 1 net       5 on 3 nets      46 on 32 nets
nets routed again    none             1                3                30
violations after     2, stage failed  0                0                0
==================== ================ ================ ================ ========================

At 90 ps the two named nets that the retry left alone were the ground net and a clock leaf net. At
120 ps and 100 ps the runs with the retry ended with the same figures as those without it. At 90 ps one
more driver was upsized on the extraction, and hold at FF ended at 3.86 ps against 4.09 ps. The
router's lines are in the tools' log excerpts.

The delivered B0
----------------

The ECO of 7a589d4 with no trial setting, on the same A0 copy, against release 1.1's B0 (B0 ECO run
record of release 1.1):

================================ ==================== ====================
figure                           release 1.1          7a589d4
================================ ==================== ====================
hold, SS                         +4.33 ps             +4.33 ps
hold, FF                         +4.09 ps             +4.09 ps
setup, SS                        +17.45 ps            +18.29 ps
worst transition                 115.62 ps            115.62 ps
delay cells added                295                  295
cells resized, moved             8, 0                 8, 0
new cells, largest distance      0.608 um             0.608 um
nets routed anew, kept           606, 0               590, 16
router violations                0                    0
================================ ==================== ====================

The COMPONENTS of the two DEF files are the same, so the same cells stand in the same places. Only the
wires of the 16 nets of resized cells differ, and those keep A0's. Setup gained 0.84 ps on the input
path of ``rec_valid`` into ``u_ingest.count[3]``, whose port buffer hold repair makes a delay cell. The
worst setup end is now A0's own (``u_prefix.ck_bl[76]``).

Checks
------

- The ECO's closing checks passed in every run marked pass: placement, power grid, clocked, routed,
  router violations, setup, hold and limits, at the trial limit where one was set.
- ``make eco-check`` on each trial DEF and on the delivered B0 against A0's DEF passed growth, placed,
  move and frozen (largest move of a kept instance 0.972 um at 90 ps, 0.594 um at 100 ps, 0 in the
  delivered B0, and 0 of 13,417 frozen cells changed).

Not checked
-----------

- Sign-off was not run on any trial nor on the new delivered B0. Its wires differ from release 1.1's
  on 16 nets, so ``make signoff`` has to sign it off before a release.
- The stop on a pin without access was reached only on a cell placed off the grid by hand, in a scratch
  copy of the stage. No legal placement gave one.
- The violations that the retry mended came from a first route cut short by the trial setting. No full
  route left any.
- After the route, hold is checked against 0 only. An end under the 4 ps margin is not repaired again,
  as at 90 ps with the retry (3.86 ps at FF). The pass on the ECO's extraction upsizes only, so a net
  that no stronger driver clears, such as one driven by a frozen flip-flop, still fails the stage.
- Whether 2% covers sign-off's extraction of new and buffered nets was not measured.
