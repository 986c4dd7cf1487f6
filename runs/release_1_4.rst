Release 1.4
===========

Release 1.4 is to hand over A0, B0 and the grade with spare islands in their base layers, and B1, B0
changed in metal alone. It is not made yet: the first release run stopped on B0's record check, and
the run again from the fixed commit did not fit in the time left. This record gives the first run and
what ran after it.

First release run, commit 650c87f
---------------------------------

A clean clone of commit 650c87f, with ``build`` a link to an empty folder and ``../shared`` beside it,
ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME at the default thread counts (4 for
the layout tool, 8 for sign-off). CI and B1's DRC draws ran beside it. It stopped with an error after
101 minutes, in its third step:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       9266 of 80491 standard cells (11.5%) are SLVT, at most 32%
    PASS  hold-area  835 hold cells, 65.1 of 11117.1 um2 (0.59%) of cell area, under 10%
    PASS  islands      67 islands (61 regular, 6 notch), at least 50, 0 with wrong contents
    PASS  distance     worst 18.05 um from an island, bound 20.0 um; 0 of 80491 cells beyond it
    PASS  share        1091 spare cells, 141.37 um2: 1.36% of the 80491 other standard cells and 1.27% of their 11117.1 um2, at most 2.0%
    PASS  utilization  57.43% of the L-shaped core after scan and repair, 57.18% without the 141.4 um2 of spare cells
    PASS  pin order: 387 of sce_slice follow the order (258 on west, 65 on notch_south, 64 on notch_west)

    SIGNOFF PARTIAL sce_slice_b1 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    (make b1-function: lock, design, bench, coverage and mutants on B1's patched copy)

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_9600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       11847 of 95592 standard cells (12.4%) are SLVT, at most 32%
    PASS  hold-area  808 hold cells, 57.8 of 12567.7 um2 (0.46%) of cell area, under 10%
    PASS  islands      67 islands (62 regular, 5 notch), at least 50, 0 with wrong contents
    PASS  distance     worst 18.01 um from an island, bound 20.0 um; 0 of 95592 cells beyond it
    PASS  box          die 297.324 x 230.850 um, the level's box 297.324 x 230.850 um
    PASS  outline-a0   die outline of 6 corners equal to A0's, 4027 rows equal to A0's 4027
    PASS  pins-a0      755 signal pins against A0's 755: 0 off A0's place or layer

    FAIL  record       18 of 19 items passed, 0 s
            fail b0_added_pct: 0.0098061, recorded as 0.031865 (within 0.000637)
    SIGNOFF FAIL sce_slice_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

- A0 and the grade are signed off with the release bars and pass the project's checks. Their final DEFs
  are the files of the recorded runs (SHA-256 fb2ade9ac575418d... and f58b8539e4540011...).
- B0 passed every check but the record: its ``--only timing,layout,logic`` record run had not renewed
  the ECO's growth goal, which still held the 26 instances of the B0 of commit c5df5ae. Commit 490e865
  renews it with sign-off's goals check. B0's final DEF (2c12c6d904a32245...) is the file of its
  recorded runs, on which B0's clock skew, scan shift, cell and ECO checks had passed.
- B1's layout was built in the same step and its DEF equals the recorded one (aeee2978cf29a4ff...).
  Its GDS differs from the working tree's in the time stamps of its records alone (285 of 13,282,958
  records, compared record by record), so the DRC draws over B1's windows, which ran on the working
  tree's GDS, hold for it. B1's own sign-off, the fourth step, did not run.
- ``make views`` built the views of all four layouts in that clone once each stood (GDS, LEF, Liberty
  at SS, TT and FF, SPEF at each corner, netlist, the SDC of each mode); its 96 checks passed, 24 for
  each.

CI (``.ci/run``) on a clean clone of 650c87f with an empty HOME, at a lower priority beside the release
run and a DRC draw, passed in 1,570 s (26.2 minutes).

After the first run
-------------------

- Commit 490e865 renews B0's growth figure with sign-off's goals check (``--only frozen,placement,goals
  --record``).
- A second release run, from a clean clone of commit 56b4b8b, was stopped after 19 minutes, in A0's
  sign-off: at the first run's pace it could not have ended within the time left for this work.
- B0's sign-off with the release bars then ran alone on the working tree's B0, whose DEF is the release
  run's (2c12c6d904a32245...): SIGNOFF PASS, 30 checks, the record 19 of 19 items.
- B1's sign-off with the release bars on the working tree's B1 (DEF aeee2978cf29a4ff..., as in the
  release run) passed 26 checks, lvs among them, before it was stopped to give the second release run
  the machine; mutants, drc, goals and the record were not reached. B1's coverage and mutants on the
  patched copy passed in the first release run (``make b1-function``).

Still to run
------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of a commit at or after 490e865 (the first
run's three steps took 101 minutes; B1's adds about 30), and ``make views`` for all four beside it.
