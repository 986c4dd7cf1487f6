B0 ECO on the A0 of release 1.2
===============================

``make signoff`` on the layout of commit e342d30 signed off A0 (SIGNOFF PASS, 28 checks, hold +6.4 ps
at FF with A0's 5 ps uncertainty) and ran the B0 ECO on a copy of A0's final database. The ECO's
stage then still repaired transition to 2% under B0's 120 ps limit, and B0 failed sign-off's
electrical check on one net. At commit 88226c1 the ECO repairs transition to 17% under the limit,
``make signoff-b0`` ran the ECO again on the same A0 database, and B0 passed (figures below). The A0
layout of both commits is the same, since no flow file changed between them.

The ECO reads the flow's extraction of A0, which now counts one layer of surroundings, under B0's
constraints (10 ps hold uncertainty on every clock, 120 ps on every net), and repairs hold to 5 ps over
that uncertainty.

Violations before, by class
---------------------------

A0 held, under B0's constraints (build/b0/reports/b0_summary.rpt):

::

    SS hold ends under 0 ps   before register 0 sram 0 port 0
    SS hold ends under 5 ps   before register 0 sram 0 port 0 (0 with a delay cell on the worst path)
    SS nets over the slew limit before register 0 sram 0 clock_gate 0 port 0 delay_cell 65 buffer 0 logic 0
    FF hold ends under 0 ps   before register 0 sram 0 port 0
    FF hold ends under 5 ps   before register 20 sram 0 port 0 (1 with a delay cell on the worst path)
    FF nets over the slew limit before register 0 sram 0 clock_gate 0 port 0 delay_cell 0 buffer 0 logic 0

- Hold: no end fails under B0 (the worst is +1.4 ps at FF on the flow's extraction), and 20 ends are
  under the ECO's 5 ps margin at FF, all at register pins. On release 1.1's A0, 22 ends failed and 288
  were under the margin. The scan chains now join registers of one clock branch, and A0's own margin
  rose from 4 to 5 ps.
- Transition: 65 nets driven by A0's delay cells are over 120 ps at SS (up to 124.8 ps). A0 holds
  those nets to the SDC's 160 ps, and hold repair put delay cells on some long port and scan nets.

The first B0 and its failure
----------------------------

At a 2% transition margin the ECO ended with every net under 117.6 ps on its own extraction (worst
111.5 ps), and sign-off's electrical check failed on one net:

::

    fail slew/func/SS: 2 pins over; worst u_ingest.staged_data[37]$_DFF_P_/D 0.1256 ns (at most 0.12), input33905/Y 0.1254 ns (at most 0.12)

The net runs from the delay cell behind port ``rec_data[37]`` on the west edge, 26 um up M7 at
x = 5.3 um, to its flop. Sign-off's extraction gives it 4.6 fF against the flow's 3.7 fF, and its
transition 125.4 ps against 105.2 ps, 19.2% more. Over all nets of that B0 at more than 80 ps, read
with sign-off's extraction in the flow's timer, no other net is more than 14.3% above the flow's
figure, and the nets over 100 ps are within 5%. The cause of this net's difference (M7 beside the
die edge and the grid's straps) was not traced further.

The ECO now repairs transition to 17% under the limit (99.6 ps), which covers the largest measured
difference.

Fixes
-----

::

    figure                         A0         B0
    hold_SS_ps                  12.20      16.26
    hold_FF_ps                   1.38       5.13
    setup_ps                    56.61      56.61
    max_slew_ps                124.84      99.39
    slew_violations                66          0
    instances                   80597      80615
    
    
    fixes, transition limit 120.00 ps, repaired to 17% under it
    delay cells lengthened in place: 2
    drivers upsized for slew: 81
    cells resized by buffering: 0
    other cells resized by hold repair: 5
    drivers upsized on the ECO's extraction: 0
    delay cells added: 17
    buffers added: 1
    instances added: 18, cap 2417 (3% of A0, taps and fill aside)
    cells resized: 88; resized cells moved: 36, largest move 0.594 um (36 start cells put back after repair)
    new cells: largest distance from their place 0.468 um
    nets routed anew: 36; nets of resized cells kept and joined to their new pins: 173
    first route: 0 violations on 0 nets; nets routed again by the retry: 0; violations left: 0
    route after the extraction: 0 violations on 0 nets
    router violations: 0
    runtime: 22 s

B0 sign-off
-----------

- 18 instances were added against the cap of 2,417 (17 delay cells and 1 buffer), 2 delay cells were
  lengthened in place, 81 drivers were upsized for transition (most of them A0's HB1 delay cells, which
  became BUFx2 with hold repaired again behind them), and no new cell stands more than 0.47 um from its
  place. Resized start cells went back to their A0 places (largest move 0.594 um), and 36 nets were
  routed anew with no router violation.
- ``make signoff-b0`` gave SIGNOFF PASS (29 checks) with signoff/sce_slice_b0.toml: setup +58.8 ps at
  SS, hold +4.7 ps at FF and +16.8 ps at SS, worst data transition 101.8 ps at SS against 120 ps.
- The project's checks passed on B0: the clock skew budget (the same tree as A0's), four-state reset,
  the scan shift through the eight chains, SLVT share (10.3%) and hold-cell area (844 cells, 0.56%),
  and the ECO check:

::

    PASS  growth   18 instances added (0 removed) to 80597, at most 2417 (3%), taps and fill aside
    PASS  placed   0 kept instances unplaced in either layout
    PASS  move     largest move of a kept instance 0.594 um (hold36437), at most 2.0 um
    PASS  frozen   13468 macros, flops, clock gates and clock cells, 0 changed

Against release 1.1's B0: 295 instances added there, 18 here; hold +1.8 ps at FF there, +4.7 ps here;
setup +20.6 ps there, +58.8 ps here.

What was not checked
--------------------

- The 17% transition margin rests on one layout's measurement; the net that set it was not explained.
- The B0 of the first run (2% margin) was not signed off in full: its sign-off run was stopped after
  the electrical check failed, with every check that had run by then passing.
