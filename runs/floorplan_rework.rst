Floorplan rework
================

The first routed layout passed sign-off with the logic packed into the band between the macro rows,
the region under the notch nearly empty, and 379 gcell edges over capacity at the stock routing reserve
(a quarter of every layer). These runs looked for a floorplan that uses the whole L. Each ran from the
floorplan to global route at four threads, SS for setup, with the stock reserve on M2 to M7. Runs e0 to
e10 used the frozen RTL (f822943), n1 to n6 the RTL with the early selects.

Trials
------

Placed WNS is after timing-driven placement and design repair, before setup repair. Overflow counts the
gcell edges over the adjusted capacity on the first global route, after setup repair, and at the end
of the stage. In every run each such edge was over by one or two tracks and still had free tracks in
the reserve.

===== ============================================================ ======= ======== ======= =============
run   change from the run before it (or from e1)                   density placed   setup   overflow
                                                                           WNS (ps) at the
                                                                                    tree
                                                                                    (ps)
===== ============================================================ ======= ======== ======= =============
e0    first floorplan, stock reserve                               0.60    -130.5   +29.6   467/549/503
e1    density from the design's own cell density, x 1.32           0.37    -139.0   +32.0   156/110/96
e2    e1 and a region for round accumulator, sequencer and APB     0.45    -322.8   -61.1   not routed
      under the notch (density raised, since the region's cells
      may not spread elsewhere)
e3    e1 with the suffix row on the south edge, one halo up        0.37    -200.8   +29.7   62/34/31
e5    e3 at a higher density                                       0.45    -178.0   +31.8   199/297/166
e6    e3 and partial blockages (20%) 10 um deep outside every      0.37    -200.1   +24.4   130/75/68
      channel mouth, removed before legalization
e7    e3 with the placer's own timing repair off                   0.37    -499.1   +5.8    144/109/109
e8    e3 at a lower density                                        0.31    -152.8   -13.1   not routed
e9    e3 with routability-driven placement                         0.37    -200.8   +7.8    94/83/63
e10   e3 with the suffix row on the core edge                      0.37    -299.4   -40.7   not routed
n1    early selects, suffix row 3.24 um up                         0.38    -110.3   +14.0   193/159/151
n2    early selects, suffix row 2.16 um up                         0.38    -51.3    +26.7   115/93/87
A0    early selects, suffix row one halo up (the signed-off run)   0.38    -40.3    +30.0   70/61/53
n3    A0 with no inverters in the placer's repair                  0.38    -70.7    +30.1   73/60/56
n4    A0 with 14 um channels (3 um west gap, 6 um notch gap)       0.38    -103.8   -7.4    not routed
n5    A0 with 13 um channels (4 um west gap, 7.24 um notch gap)    0.38    -55.3    +6.4    192/109/100
n6    A0 with M6 straps at twice the pitch                         0.38    -22.7    +34.5   88/65/42
===== ============================================================ ======= ======== ======= =============

- Density from the design's own cell density (e1) took the first-pass overflow from 467 to 156 edges,
  and the suffix row on the south edge (e3) to 62, because the band between the rows grew from 48 to
  59 um. Most buses of the sixteen macros run along that band.
- A region under the notch (e2) pulled the accumulator's registers away from the logic they feed:
  placed WNS 145 ps worse than e5 at the same density. Blockages at the channel mouths (e6) only
  lengthened the same wires. Higher density (e5) packs the band, lower density (e8) lengthens wires
  past setup. Wider channels (n4, n5) and a higher suffix row (n1, n2) narrow the band.
- More rounds of the global router (100 in place of its early end) stopped at the same overflow after
  8 rounds. Halving the M6 straps (n6) left 42 edges at the end, within the spread of the other runs,
  at a cost in supply drop, so it was not kept.
- Placed WNS before setup repair moves by 50 ps or more from run to run with the placement alone, so
  the trials are judged on overflow first.
- The overflow that is left is open: 70 edges on the first pass and 53 at the end of the stage, all
  within the reserve. About a third lie along the south edge under the east suffix pairs, where the
  round accumulator's write data reaches the write-data registers low in the channels, the rest at
  the channel mouths of pairs 1 and 2. Detailed routing of the A0 run ended with no violation.

First layout and the reworked A0
--------------------------------

The first layout is the signed-off one of f822943 (First full sign-off), the reworked A0 the one that
``make signoff`` signed off on the layout of 4844278. Overflow for the first layout is run e0, its
floorplan at the stock reserve, since that layout itself was routed with a reduced reserve.

====================================== ====================== ======================
figure                                 first layout           reworked A0
====================================== ====================== ======================
placement density                      0.60                   0.38
global route overflow, first/final     467/503 (e0)           70/53, none beyond
                                                              the reserve
wire length                            920,802 um             959,380 um
placed WNS before setup repair         -130.5 ps              -40.3 ps
placed TNS before setup repair         -24,936 ps             -807 ps
WNS after setup repair at placement    +21.0 ps               +39.4 ps
placer's timing cells                  20,820                 25,056
design repair buffers at placement     1,660                  1,398
hold cells (at SRAM inputs)            5,952 (287)            4,691 (491)
clock insertion delay at SS, skew      309 to 328 ps, 19 ps   350 to 368 ps, 18 ps
                                       at the tree            at the tree
sign-off clock skew                    34.8 ps                27.6 ps
setup slack, hold slack at sign-off    +40.8 ps, +6.7 ps      +50.2 ps, +8.2 ps
power at SS, workload                  136.4 mW               135.6 mW
IR drop, five points a bump            VDD 2.22%, VSS 2.35%   VDD 2.43%, VSS 2.41%
IR drop, one point a bump              VDD 3.95%, VSS 3.46%   VDD 4.10%, VSS 3.43%
standard cells routed                  82,898                 84,690
====================================== ====================== ======================

- The placement (doc/images/sce_slice_placed.png) now fills the region under the notch, where the
  multiplier lanes and the APB stand. The congestion pictures (doc/images/sce_slice_congestion_first.png
  for e0, doc/images/sce_slice_congestion.png for A0) mark each gcell edge over the adjusted capacity on
  the first global route. Both are drawn by ``scripts/congestion_picture.py`` (``make
  congestion_picture``).
- The one-point IR figures come from a partial sign-off run (``--only ir``) on the A0 layout, with each
  bump's five points replaced by the middle one. The worst drop sits at the south macro row's clock
  buffer under suffix pair 2, at the south edge, in both runs. The five-point model stays the judged
  one; the one-point figure bounds a pad that lands on its strap over much less than 16 um.
- The drop under the west arm did not fall: the SRAMs draw 112 of the 136 mW, and they did not move.
- The north row's lead rose to 38 to 43 ps, but the south row's branch could only choose between a
  32.9 ps and a 66.3 ps lead, and took the nearer to 40 ps, so its inputs still need delay cells. The
  hold cells at SRAM inputs rose from 287 to 491 all the same. Which row they stand at was not counted,
  and the rise is not explained. It is open.
