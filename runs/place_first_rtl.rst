Placement of the first RTL
==========================

These runs took the RTL through synthesis, the floorplan, the power grid, scan and placement at the
SS corner, with ideal clocks, 5% OCV and 30 ps of setup uncertainty. The RTL changed while they ran,
so each row names the size that synthesis gave it.

Outline
-------

The outline follows from the synthesized area. W is set by the cycle store row (5 um from the west
edge, four facing pairs of 45.44 um, 10 um to the notch), which needs 196.76 um of west arm and so
gives W = 295.164 um. H follows from 53% utilization over the L-shaped core.

=============================== ================= =================
                                first RTL         latest RTL
=============================== ================= =================
cells after synthesis           84,525            58,560
registers                       15,293            12,414
standard cell area (um2)        11,824            8,597
SLVT share after synthesis      11.2%             10.4%
core W x H (um)                 295.16 x 255.42   295.16 x 231.39
notch (um)                      98.33 x 102.33    98.33 x 92.61
utilization at the floorplan    52.65%            52.98%
=============================== ================= =================

Both outlines hold the two macro rows, since 2H/5 stays above the 88 um that the cycle store row
needs beside the notch. The first floorplan came out at 52.65% because taps were estimated per row.
Taps and endcaps measured 0.47% of the core, and the outline now counts that share.

Timing at placement
-------------------

The first placed run missed by 114 ps. Its worst paths started at ``test_mode`` and ran through the
reset synchronizer bypass into the core reset tree. The merged mode timed ``test_mode`` at the core
clock, although it is static in every mode, so we now hold it low outside shift mode.

Later runs were led by ``scan_en``. After a 300 ps input delay its buffer tree to 13,000 SE pins took
about 600 ps. ``scan_en`` changes only between shift and capture, on the 10 ns shift clock, so the
merged mode now gives its paths ten core periods. The sign-off modes hold ``scan_en`` by case
analysis and are not affected.

================ ================================ ========== =========== ==========
RTL cells        constraints                      WNS (ps)   TNS (ps)    WNS after
                                                                         repair (ps)
================ ================================ ========== =========== ==========
84,271           test_mode and scan_en timed      -113.99    -57,216     not run
84,525           test_mode held low               -62.64     -559        16.50
61,778           scan_en timed at the core clock  -81.87     -18,847     5.87
60,985           scan_en on ten core periods      -40.67     -1,557      21.19
58,560           the same                         -60.61     -5,310      30.74
58,838           the same                         -41.03     not kept    43.09
58,838           reset bounds ignore latency      -90.19     -8,834      46.63
55,528           the same                         -91.30     -10,322     24.37
================ ================================ ========== =========== ==========

WNS and TNS are taken after timing-driven placement and design repair, before setup repair. The last
column is after setup repair and legalization, where no endpoint fails. The two rows at 58,838 cells
differ by a constraint edit that leaves the worst paths' own constraints alone. Synthesis and
placement ran again, and the suffix builder loop that leads both rows moved by some 50 ps. It has
too little margin to be left to repair. Hold against ideal clocks stays between -2 and -7 ps and is
left to clock tree synthesis.

Worst paths
-----------

Before setup repair the worst paths of the RTL of 58,560 cells are logic-bound. Each decodes a
state or a pointer, buffers the result to a wide select, and then passes a 31-bit modular add in the
same clock:

- ``u_suffix_builder.pending_head[0]`` to ``u_suffix_builder.g_lane[0].last_data[123]``, -60.6 ps.
  The forwarding select reaches its 22 loads at 240 ps, and the add and fold take the rest. This is
  the read-add-write loop that must close in one clock.
- ``u_round_acc.state[1]`` to ``u_round_acc.g_lane[0].sum[60]``, -47.0 ps, with an 18-load select
  ahead of the add.

::

    Startpoint: u_suffix_builder.pending_head[0]$_DFFE_PP_
    Endpoint: u_suffix_builder.g_lane[0].last_data[123]$_DFF_P_
        22   20.5   74.6   95.5  239.7 ^ load_slew27662/Y (BUFx5_ASAP7_75t_R)
                              926.4   data arrival time
                              -60.6   slack (VIOLATED)

Registering the decoded selects one clock earlier, one copy for each 32-bit limb, would start the
adds near 100 ps and clear both paths. On the 60,985-cell RTL the leaders were the round
accumulator's bind select into ``u_suffix_store.wdata`` (-40.7 ps) and the multiplier's operand
select (-34.4 ps), which have the same form.

Size
----

The placed design of the RTL of 58,560 cells holds 78,639 standard cells beside 9,901 taps.
Placement and repair added 5,580 buffers and 15,151 inverters to the 58,560 synthesized cells, and
scan raised the utilization from 53.0% to 56.9%. The plan counted about 51,500 cells as placed.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the floorplan and on the placed design of the latest RTL:
outline, utilization, macro rows and orientations, keep-outs, pin sides and order, routing layers,
SLVT share, eight chains of 1,762 or 1,763 flops (78 on pclk) and the scan enable tree. To see it
fail, we turned ``u_cycle_store.u_index_ram_0`` from MY to R0 in a copy of the placed DEF. The check
then reported ``FAIL macros`` for that instance and exited with 1.

Not checked
-----------

Clock tree, routing, extraction, the fast corner and DRC were not run. The polygon die and the notch
pins passed the early sign-off's tap rule, and the full placement, routing and DRC checks still have
to accept them.
