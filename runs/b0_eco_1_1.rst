B0 ECO on the A0 of release 1.1
===============================

``make signoff`` on the layout of commit 72f6d33 signed off A0 (SIGNOFF PASS, 28 checks, hold +2.2 ps
at FF with A0's 5 ps uncertainty), ran the B0 ECO on a copy of A0's final database (``make b0``, the
stage eco/b0.tcl at 4 threads, 20 s), signed off B0 with signoff/sce_slice_b0.toml and ran the
project's checks on B0. The ECO stage of commit 2eab2aa, which only adds a count to the record, gave
the same B0 layout (the same DEF) from the same A0; its summary is quoted below.

The ECO times A0's database on the flow's extraction of A0 under B0's constraints (10 ps hold
uncertainty on every clock, 120 ps on every net), repairs hold to 4 ps over that uncertainty and
transition to 2% under the limit, and fails if any violation, any new cell over 2 um from its place,
any resized cell moved over 2 um or any instance over the cap is left.

Violations before, by class
---------------------------

A0 held, under B0's constraints (from the ECO's summary, build/b0/reports/b0_summary.rpt):

::

    SS hold ends under 0 ps   before register 0 sram 0 port 0
    SS hold ends under 4 ps   before register 2 sram 0 port 0 (0 with a delay cell on the worst path)
    SS nets over the slew limit before register 0 sram 0 clock_gate 0 port 0 delay_cell 0 buffer 1 logic 0
    FF hold ends under 0 ps   before register 22 sram 0 port 0
    FF hold ends under 4 ps   before register 288 sram 0 port 0 (3 with a delay cell on the worst path)
    FF nets over the slew limit before register 0 sram 0 clock_gate 0 port 0 delay_cell 0 buffer 0 logic 0

- Hold: 22 ends fail at FF (worst -0.94 ps on the flow's extraction) and 288 are under the ECO's 4 ps
  margin, all at register pins, none at SRAM inputs or ports. At SS none fail and 2 are under the
  margin. Most of these ends met A0's margin without repair, so only 3 of them have a delay cell on
  their worst path.
- Transition: one net at SS, driven by a buffer, is over 120 ps (120.84 ps); nets that B0 freezes were
  held to 120 ps in A0 already.

Room near the failing ends
--------------------------

For each of the 22 ends that fail hold under B0, the free sites within 2 um, in gaps that take the
smallest delay cell (build/b0/reports/b0_hold_room.rpt):

::

    free sites within 2 um of each end that misses hold under B0 (gaps of 4 sites or more)
    ends 22, fewest 558, tenth percentile 602, median 688, with no gap of 4 sites: 0
    u_cycle_store.index_wdata[105]$_DFF_P_/SI                    register     558
    u_cycle_store.index_held[3][127]$_DFF_P_/SI                  register     585

The tightest end, in the cycle store's channel, has 558 free sites (about 30 um of row) within 2 um.

Fixes
-----

::

    figure                         A0         B0
    hold_SS_ps                   0.11       4.33
    hold_FF_ps                  -0.94       4.09
    setup_ps                    18.29      17.45
    max_slew_ps                120.84     115.62
    slew_violations                 2          0
    instances                   80446      80741

    fixes
    delay cells lengthened in place: 3
    drivers upsized for slew: 1
    other cells resized by hold repair: 4
    delay cells added: 295
    buffers added: 0
    instances added: 295, cap 2413 (3% of A0, taps and fill aside)
    cells resized: 8; resized cells moved: 0, largest move 0.000 um (0 start cells put back after repair)
    new cells: largest distance from their place 0.608 um
    nets rerouted: 606
    router violations: 0

- Hold, in order: the 3 delay cells on failing paths were lengthened in place (each took the next
  longer delay cell of its Vt, where setup kept 10 ps). Hold repair then added 295 delay cells for the
  other ends, and resized 4
  cells on their paths (one of them the port buffer of ``rec_valid``, which became a delay cell). Each
  new delay cell was put beside the pin that it drives and legalized within 0.61 um of it, with every
  unchanged cell locked; no cell had to go farther than 2 um, so the far-cell report is empty.
- Transition: the one net's driver was upsized in place. No buffer was needed.
- 295 instances against a cap of 2,413 (12% of it), no existing cell moved, 606 nets routed again
  without router violations. The router's retry on a pin without access was not needed.
- After the ECO, on the ECO's own extraction, hold is +4.33 ps (SS) and +4.09 ps (FF), and no net is
  over 117.6 ps (the limit less 2%).

B0 sign-off and checks
----------------------

::

    SIGNOFF PASS sce_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XCHECK PASS
    SCAN PASS
    PASS  slvt       8223 of 80725 standard cells (10.2%) are SLVT, at most 32%
    PASS  hold-area  1501 hold cells, 104.3 of 10959.1 um2 (0.95%) of cell area, under 10%
    PASS  growth   295 instances added (0 removed) to 80446, at most 2413 (3%), taps and fill aside
    PASS  placed   0 kept instances unplaced in either layout
    PASS  move     largest move of a kept instance 0.000 um, at most 2.0 um
    PASS  frozen   13417 macros, flops, clock gates and clock cells, 0 changed

=============================== ============== ============== ===========================
figure                          A0 sign-off    B0 sign-off    B0 limit
=============================== ============== ============== ===========================
setup slack, func SS            +27.9 ps       +20.6 ps       0, 30 ps uncertainty
hold slack, func FF             +2.2 ps        +1.8 ps        0, 10 ps uncertainty in B0
hold slack, func SS             +7.7 ps        +7.1 ps        0
worst data transition           under 160 ps   111.1 ps       120 ps
static IR drop, VDD and VSS     2.45%, 2.41%   2.45%, 2.41%   3%
power at SS, workload           135.7 mW       135.7 mW
wire length                     957,395 um     957,439 um
=============================== ============== ============== ===========================

B0's setup fell from +27.9 to +20.6 ps on one input path: hold repair made the port buffer of
``rec_valid`` a delay cell (worst path run record). The hold-cell count of the cell check (1,501)
counts A0's 1,206 and the ECO's 295.

Not exercised
-------------

- The ECO's buffering for transition: the one net over the limit was cleared by resizing its driver.
- The router's retry on a pin without access (Tools, Notes): the route ran clean at once.
- A new cell that cannot be legalized within 2 um: none was. The stage fails on one, naming it with
  the free sites around its place (build/b0/reports/b0_far_cells.rpt).
