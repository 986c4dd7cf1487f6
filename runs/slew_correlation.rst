Transition correlation: the flow's extraction against sign-off's
================================================================

The B0 ECO repairs data transition on the flow's own extraction to a margin under B0's 120 ps limit. On
release 1.2 sign-off read one port net at 125.6 ps where the ECO's extraction gave 105.4 ps, and the
margin was raised to 17% to cover that one net. We traced the net, found the cause in the flow's
extraction, changed it, and derived the margin again from every data net over 80 ps.

The inputs are release 1.2's A0 and B0 layouts and their sign-off runs (commit 0df0ddf), copied into
our own build folder. The change is commit 8db5f85. The figures below come from ``make extract`` and
``make slew-correlation`` (``slew-correlation-b0`` for B0) unless a line says otherwise, at SS in the
func mode, with 3 threads.

The net
-------

The net runs from the delay cell ``input33905`` (HB3xp67, RVT) behind port ``rec_data[37]`` on the west
edge to the flop ``u_ingest.staged_data[37]``. It runs 3.8 um on M2, 7.2 um on M3 and 26.0 um on M7
at x = 5.33 um, 38.5 um in all. It is the same in A0 and in the first B0, so the A0 layout serves for
the trace. Each pin, rising edge at SS:

=============================== ===================== ===================== ======================
pin                             flow's extraction     sign-off's extraction  sign-off's report
=============================== ===================== ===================== ======================
``input33905/A``                13.45 ps              13.46 ps
``input33905/Y``                105.22 ps             125.42 ps             125.4 ps
``staged_data[37]/D``           105.36 ps             125.60 ps             125.6 ps
load at the driver (pi model)   C1 3.72 fF, Ceff 4.09 C1 4.55 fF, Ceff 4.98
=============================== ===================== ===================== ======================

The first two columns are the flow's timer (flow/slew_nets.tcl, and its delay calculation report for
the pi model) with each SPEF. Read with sign-off's extraction, the flow's timer gives the figures of
sign-off's failing report to 0.1 ps. The port's driver is the SDC's BUFx4 (``set_driving_cell``), the
model that sign-off's configuration also asks for, and the input slew at the delay cell is the same in
both. Neither the driver model nor the timer differs, and the
whole gap is in the extraction.

=================================== ============ ============
net33905                            flow         sign-off
=================================== ============ ============
total capacitance                   3.68 fF      4.59 fF
ground / coupling                   3.55 / 0.13  4.38 / 0.22
resistance                          839 ohm      846 ohm
the 26 um on M7                     2.33 fF      3.40 fF
port net ``rec_data[37]``           0.090 fF     0.091 fF
=================================== ============ ============

Cause
-----

The M7 run lies under the VSS strap of M9 at x = 5.08 um (1.6 um wide) for its whole length. M8 holds
no signal wires, because M7 is the top routing layer, and its straps cross the run on 3.6 of its 26 um.
The flow's extraction counted one metal layer of surroundings, so over the rest of the run it saw
nothing above the wire, and read M7 at 0.090 fF/um against sign-off's 0.131. The same extraction of
this net at other depths (total capacitance, fF):

================= ==== ==== ==== ==== ===============
depth             0    1    2    3    5 (default)
================= ==== ==== ==== ==== ===============
layout tool       3.24 3.68 4.21 4.25 4.29
OpenROAD's             3.44 3.68      4.59
================= ==== ==== ==== ==== ===============

The second row is OpenROAD's extractor with sign-off's rules file on sign-off's copy of the layout. At
its default depth it gives sign-off's file exactly. Sign-off therefore counts metal two and more layers
away, and the flow did not.

The comparison over all nets showed a second group with the same cause, M2 nets along the south edge.
``net6`` runs 33.5 um of M2 at y = 1.70 um. The flow read 6.50 fF (its coupling to the neighbour on the
next track 2.41 fF), sign-off 8.41 fF (2.97 fF), and its transition 69.8 against 91.0 ps. At two layers
the flow reads 8.90 fF and 89.6 ps.

Fix
---

The flow's extraction now counts two metal layers of surroundings (``extract_layout`` in
flow/corners.tcl, which the route, post-route hold, finish and extract stages and the B0 ECO call, and
the hand-off views in flow/views.tcl). Two is the smallest depth that reaches the M9 straps over M7.
Depths 3 and 5 change the worst ratio by less than 0.4% and read M2 to M5 heavier still.

``make slew-correlation`` takes any layout, its flow SPEF (or ``SLEW_SPEF=extract`` for the flow's
present settings) and a sign-off run. It times every data net twice in the layout tool, once on each
extraction, and scripts/slew_correlation.py compares them. The table on sign-off's extraction stands
for sign-off only after it is held to sign-off's reports. The worst pin of its max slew report must
agree within 0.5 ps (it did within 0.04 to 0.23 ps on every run here), and no pin of its setup paths
may read lower. A path reports the transition of its own arc, which can sit up to 1 ps under the
largest at a pin with several inputs, so those pins only bound the table from below. The script fails
on a missing file or section. With sign-off's max slew report cut after its header it stopped with
``max_slew.rpt: the max slew section lists no pin``, and without sign-off's SPEF the layout tool's
stage stopped on the missing file.

Before and after
----------------

Data nets over 80 ps in either table. The ratio is sign-off's transition over the flow's, and the margin
is 1 - 1/ratio for the largest ratio.

======================== ========== ===== ===== ===== ======= ======================================
layout                   extraction nets  p99   max   margin  worst net
======================== ========== ===== ===== ===== ======= ======================================
A0, release 1.2          one layer  4,202 1.079 1.303 23.3%   net6, M2 at the south edge
A0, release 1.2          two layers 4,714 1.047 1.112 10.1%   net10560, M7
B0, release 1.2          one layer  4,121 1.079 1.304 23.3%   net6
B0, release 1.2          two layers 4,634 1.047 1.112 10.1%   net10560
trial B0, 17%            two layers 4,628 1.047 1.112 10.1%   net10560
trial B0, 11%            two layers 4,636 1.047 1.112 10.1%   net10560
======================== ========== ===== ===== ===== ======= ======================================

The largest ratio by class on A0 went from 1.192 to 1.076 for M7 under M9, from 1.137 to 1.112 for
other M7 nets, from 1.303 to 1.057 for M2, from 1.303 to 1.097 for nets within 5 um of the die's edge
and from 1.192 to 1.071 for nets driven by delay cells. The A0 report after the change:

::

    nets             count     min   mean    p50    p99    max     min   mean    p99    max
    all               4714   0.855  0.987  0.993  1.047  1.112   -13.9   -1.1   +3.8   +8.4
    layer M7            87   0.946  1.026  1.029  1.112  1.112    -4.4   +2.1   +8.4   +8.4
    layer M7/M9         13   0.998  1.027  1.019  1.076  1.076    -0.2   +2.4   +8.3   +8.3
    place edge         208   0.865  0.992  0.994  1.057  1.097   -11.8   -0.7   +4.9   +8.3
    margin 10.1% covers every net over 80 ps (largest ratio 1.112, net10560, flow 72.46 ps, sign-off 80.58 ps)
    margin 6.6% covers the 88 nets that the flow reads over 100 ps (largest ratio 1.071, net33905)

The two trial B0s are the ECO run again by ``make b0`` on the release 1.2 A0 extracted at two layers,
with the delivered 17% and with 11% (``ECO_TRIAL_SLEW_LIMIT=128.675``, which the ECO repairs to 17%
under, 106.8 ps). Sign-off's slack and electrical checks (``signoff run --only electrical,slack``)
passed on both:

============================== =============== ===============
figure                         trial B0, 17%   trial B0, 11%
============================== =============== ===============
instances added                18              15
worst transition, flow         99.34 ps        106.67 ps
worst transition, sign-off     100.57 ps       104.85 ps
setup, sign-off                +58.8 ps        +58.8 ps
hold at FF, sign-off           +3.35 ps        +3.68 ps
============================== =============== ===============

The price is pessimism elsewhere. On the A0 layout the flow's setup slack went from 56.6 to 50.4 ps
(sign-off +58.8 ps). Hold was compared as ``make hold-correlation`` does (flow/hold_ends.tcl with
each SPEF, scripts/hold_correlation.py against sign-off's A0 run), without its global route part:

::

    corner  worst source     region              found missing    max_ps    p99_ps   mean_ps
    FF       1000 one_layer  all                  1000       0      3.12      2.13      0.43
    FF        <15 one_layer  all                   307       0      1.63      1.55      0.59
    FF       1000 two_layers all                  1000       0      3.74      2.76      0.60
    FF        <15 two_layers all                   302       0      2.39      1.69      0.74
    SS        200 one_layer  all                   128       0      6.20      4.81      0.34
    SS        200 two_layers all                   128       0      7.48      6.72      0.70

The 5 ps hold margin still covers FF. At SS only 128 ends are under 40 ps at sign-off, the nearest at
16.2 ps.

Repair margin
-------------

A net that the flow repairs to L(1 - m) reads at most L(1 - m) r at sign-off, so every net stays under
the limit L when m is at least 1 - 1/r for the largest ratio r. With two layers of surroundings the
largest ratio over the data nets above 80 ps is 1.112 on all four layouts, which needs 10.1%. The nets
that set it are long M7 nets clear of the M9 straps, where the layout tool reads the coupling to the
neighbouring M7 wires 13 to 15% under sign-off's extractor at every depth (net10560: 9.5 against
11.0 fF). Over the nets that the flow reads above 100 ps, the nets that a repair target actually
meets, 6.6% is enough. We take 11%, one point over the largest ratio, which is 106.8 ps at 120 ps:

- The grade's flow repairs data transition to 106.8 ps (11% under 120 ps) on the two-layer extraction.
  Its first routed layout and sign-off run must be compared with
  ``make slew-correlation LEVEL=sce_slice_9600 SLEW_MARGIN=11``, which fails if its nets need more.
- The B0 ECO needs 11% on the two-layer extraction. The trial at 11% passed sign-off's electrical
  check with 15.2 ps to spare. eco/b0.tcl keeps 17% until B0 is run again.
- B0 as released is not at risk. On the one-layer extraction that it was built with, 17% did not cover
  every net (23.3% was needed), but the nets with a ratio over 1/0.83 are five M2 nets at the south
  edge that the flow read at 65 to 73 ps and sign-off at 82 to 91 ps. Sign-off read every data pin of
  the released B0 at 101.85 ps or less, 18.2 ps under the limit. B0 is left as it is.

Not checked
-----------

- The grade has no routed layout yet, so its margin comes from A0 and B0, which share its floorplan and
  grid.
- No layout was built with the new extraction. The repairs of the stages at two layers, and the hold
  margin measured by ``make hold-correlation`` on such a layout, are unchecked. The hand-off views were
  not made again.
- Only the func mode at SS was compared. Sign-off's worst pin is the same in the shift mode, and TT and
  FF are faster. Clock nets were left out.
- Why the layout tool reads M7's coupling under sign-off's extractor was not traced. No depth changes
  it, and it sets the 11%.
- The trial B0s had only the slack and electrical checks of sign-off.
