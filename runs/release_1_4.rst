Release 1.4
===========

Release 1.4 is commit 31db018. It hands over A0, B0 and the grade with spare islands in their base
layers, and B1, B0 changed in metal alone. The layouts are those of commit da40c33: each final DEF of
the release run is the file of its recorded runs (A0 fb2ade9ac575418d..., the grade f58b8539e4540011...,
B0 2c12c6d904a32245..., B1 aeee2978cf29a4ff..., SHA-256). Commits after da40c33 change records,
documents and the DRC window script (scripts/drc_windows.py), which sign-off does not run.

Release run, commit 31db018
---------------------------

A clean clone of commit 31db018, with ``build`` a link to an empty folder and ``../shared`` beside it,
ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME at the default thread counts (4 for
the layout tool, 8 for sign-off), from 14:32 to 16:34 UTC on 27 December 2026: 122 minutes.
``make views`` for each layout ran beside it in the same clone as soon as that layout's GDS stood. One
DRC draw of B1 at a time (three cores, lower priority) and a search for DRC seeds ran beside it too.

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

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_9600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       11847 of 95592 standard cells (12.4%) are SLVT, at most 32%
    PASS  hold-area  808 hold cells, 57.8 of 12567.7 um2 (0.46%) of cell area, under 10%
    PASS  islands      67 islands (62 regular, 5 notch), at least 50, 0 with wrong contents
    PASS  distance     worst 18.01 um from an island, bound 20.0 um; 0 of 95592 cells beyond it
    PASS  share        1078 spare cells, 139.36 um2: 1.13% of the 95592 other standard cells and 1.11% of their 12567.7 um2, at most 2.0%
    PASS  box          die 297.324 x 230.850 um, the level's box 297.324 x 230.850 um
    PASS  outline-a0   die outline of 6 corners equal to A0's, 4027 rows equal to A0's 4027
    PASS  pins-a0      755 signal pins against A0's 755: 0 off A0's place or layer
    PASS  pin order: 387 of sce_slice follow the order (258 on west, 65 on notch_south, 64 on notch_west)

    PASS  frozen       6 of 6 items passed, 348 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       9263 of 80499 standard cells (11.5%) are SLVT, at most 32%
    PASS  hold-area  843 hold cells, 65.7 of 11117.8 um2 (0.59%) of cell area, under 10%
    PASS  growth   8 instances added (0 removed) to 81598, at most 2447 (3%), taps and fill aside
    PASS  move     largest move of a kept instance 0.324 um (hold38728), at most 2.0 um
    PASS  frozen   13518 macros, flops, clock gates and clock cells, 0 changed

    PASS  frozen       5 of 5 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sce_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK SKEW WITHIN BUDGET
    XCHECK PASS
    SCAN PASS
    PASS  slvt       9263 of 80500 standard cells (11.5%) are SLVT, at most 32%
    PASS  hold-area  843 hold cells, 65.7 of 11118.2 um2 (0.59%) of cell area, under 10%
    PASS: no base layer changed

- A0, the grade, B0 and B1 are each SIGNOFF PASS with the release bars, and the project's checks pass
  on each: clock skew budget, four-state reset run (XCHECK), scan shift, cell account, spare islands,
  floorplan, pin order; for the grade its box, outline and pins against A0's; for B0 the ECO's rules.
- B1's sign-off ran on the patched copy of the RTL with its frozen table against B0's final database
  (5 of 5 items: base layers, pins, outline, clock tree with its one allowed change) and equivalence
  against the copy's synthesis. B1's coverage and mutants on the copy passed in the same run (``make
  b1-function``), and B0's and B1's GDS compared layer by layer changed M2 to M7 and V1 to V6 alone
  (``PASS: no base layer changed``). Its drc draw (0 violations) counts among B1's DRC windows
  (runs/spares_b1.rst).
- ``make views`` built the views of all four layouts (GDS, LEF, Liberty at SS, TT and FF, SPEF at each
  corner, netlist, the SDC of each mode): 96 checks passed, 24 for each.

Run of commit b4d788c
---------------------

A release run from a clean clone of commit b4d788c, begun at 12:22 the same day, signed off A0 (29
checks) and the grade (29 checks) with the release bars and passed the project's checks on both, and
``make views`` built the views of all four (96 checks). In B0's sign-off, 27 checks had passed when
its ``drc`` stopped (``deck.drc stopped early: no output``) because the disk had filled with old trial
databases and the window cuts of DRC draws and seed searches beside it. B1's sign-off step did not
run. The old databases were removed and the run was made again from the next commit, 31db018.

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

