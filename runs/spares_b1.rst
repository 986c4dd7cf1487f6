Spare islands and revision B1
=============================

We put spare islands and a metal-programmable revision byte into the base layers of A0 (so B0) and the
grade, closed the three layouts again, and mapped revision B1 onto B0's spares in metal alone. This
record gives the runs that decided something. The final figures are in the README and in B1's closure
section; the runs here are on the working tree of this record's commit and its parents, at four
threads.

Islands
-------

A plain grid of islands every 28 um did not serve: the SRAM pin channels, 12 um wide, hold up to 2,000
cells each, and a plain grid left cells 20 to 38 um from an island at 58 to 83 islands. The flow
(flow/spares.tcl) therefore groups the rows into zones of equal free stretches (the two macro rows with
their channels, the band between them and the arm under the notch) and cuts each zone into tiles of
about 28 um, with an island at each tile's centre. A channel gets a column of three. An island under
the notch is one with at least four APB, bridge or sequencer registers within 20 um.

================================== ============== ==============
figure (``make spare-check``)      A0, final      grade, final
================================== ============== ==============
islands (under the notch)          67 (4)         67 (5)
worst cell to island               18.14 um       18.14 um
cells by distance, p50 / p99       9.1 / 16.4 um
spare cells, share of instances    1,061, 1.31%   1.11% placed
spare area, share of cell area     136.9 um2, 1.25%
================================== ============== ==============

- BUFx4 is the smallest buffer that drives 50 um into five NAND2 inputs within 107 ps at SS: on M2 it
  read 87.0 ps, against 98.8 ps for BUFx3 and 129.7 ps for BUFx2 (laypnr, the platform's layer RC). On
  M3 BUFx4 read 72.4 ps.
- ``make spare-check`` was seen to fail on a copy of A0's final DEF with island i30 removed (26.35 um,
  571 cells beyond 20 um), with one revision tie's partner moved 10 um, with one spare NAND2 resized to
  x2, and on a missing file.
- Equivalence after placement takes the unused spares off the netlist copy (scripts/remove_spares.py),
  as it takes the scan outputs off. The checker had refused the 142 spare flops as registers without a
  partner. The script stops if a spare drives anything but a scan input: on a copy in which one spare
  flop's scan hop fed a D pin it stopped with ``spare_i05_clk_flop_0/QN reaches ...wdata[505]$_DFF_P_/D``.

Placement before setup repair
-----------------------------

The island window width and the die box move this figure as much as any small change does:

=============================================== ============ ============
run                                             A0           grade
=============================================== ============ ============
no spares, same RTL                             -44.95 ps    -47.30 ps
spares, A0 box one row low (230.58 um)          -25.11 ps
spares, island windows of 56, 64, 80 sites      -52.7, -67.3, -64.7 ps
spares, release 1.2's box, final                -80.89 ps    -3.58 ps
=============================================== ============ ============

The grade meets its -42 ps bar; its lane-1 fold end is gone with the early select of finding J2. A0
misses its -47 ps bar at its final box on builder paths (the pending queue's ``u[96]`` into the lane
sums, and the issue slot into the suffix store address). Setup repair closes them: the finish stage
reads +55.2 ps. An early select in A0's builder would take them out of placement's reach; it is not
made here, and the miss is listed as open.

Closing the three layouts
-------------------------

- The grade stopped at its clock tree stage: 84 scan enables of pclk flops, the spare pclk flops among
  them, missed the clk-to-pclk bound of 833 ps from ``scan_en``. That bound is for the bridge's data;
  scan_en changes only between shift and capture. In the merged flow mode it now takes the shift
  period there, as its multicycle gives it at the clk flops. The func and shift modes hold it constant.
- The grade then stopped at global route: one gated branch's first net ran from a BUFx24 to loads 95 um
  away and read 129.6 ps. A bound of 60 um between tree cells cleared it (+23.9 ps setup on global
  routes), at a cost in insertion: the free tree's mean at SS went to 432.1 ps at sign-off (327.9 ps in
  release 1.3). A trial with 80 um also cleared the slew and read a maximum latency of 443 ps on global
  routes against 515 ps at 60 um; it was not taken into the signed-off grade.
- A0 sized its box from the synthesized area, and the revision byte's logic made it one row lower
  (230.58 um). The grade's floorplan check caught it against A0's, since the grade holds release
  1.2's box. A0 now takes that box as a level setting.
- The first B0 on the new A0 stopped with 17 clock buffer inputs at 124.5 to 126.6 ps, over B0's 120
  ps. B0 keeps A0's tree, and the builder had sized one BUFx4f for 16 leaf buffers on placement
  estimates of 76 ps. A0's inner tree buffers are now at least BUFx12f (91 were upsized); B0 then
  read 106.2 ps at most.

Revision B1
-----------

The patch (eco/b1.tcl) names the signals that it reads by pins of B0's netlist, and
scripts/b1_signals.py checks each one by simulating the net against its function on 2,000 random
states, half of them with the function at 1. Timing repair had left one synthesized net inverted: the
net named for ``access`` carried its complement, and the script took the inverter's input instead. Given
the ERROR word decode of address 0x020 in place of 0x010, it stopped with ``word_error: net _016902_
agrees with its function on 100 of 200 states``.

Trials on the B0 of the first A0, each read on sign-off's extraction (``--only``):

==================================================== ====== ===== ===================================
trial                                                spares nets  result
==================================================== ====== ===== ===================================
signals by cell name, gates nearest the patch        12     30    response_rdata[4] not equivalent;
                                                                  29 pins over 120 ps (557 ps)
the spare flop renamed as the register               12     30    response_rdata[4] not equivalent
signals checked by their function                    12     30    frozen and equivalence pass
B0's drivers tapped by spare buffers                 22     43    2 pins over 120 ps (199.7 ps)
repeaters every 40 um                                27     52    electrical, slack, frozen and
                                                                  equivalence pass
==================================================== ====== ===== ===================================

- An INVx1 of B0 that also drove the patch 70 um away read 557 ps in the first timing trial, and x1
  decode gates 124 to 180 ps. Every signal that the patch reads is now taken through a spare buffer, or
  an AND2 or OR2 with joined inputs, from the island nearest its driver, with repeaters every 40 um on
  the way.
- The equivalence check did not pair the spare flop with the copy's ``start_rejected`` register. The
  flop keeps its place, master and clock and takes the register's name, which changes no mask; the
  frozen clock tree then sees a sink removed and one added, which B1's configuration lists under
  ``except`` with its reason.
- The spares near the APB registers sufficed at every trial, so the islands did not change.

Held route
----------

The changed nets are routed in a scratch DEF in which every other net is special wiring. On a stand-in
change of ten two-pin nets on B0, the router read 1,655,494 shapes and vias of 87,635 held nets, the
same before and after routing, and every other net of the final DEF was byte-identical to B0's. Only
M2 to M6 and V1 to V5 changed, within a 10 x 9 um area. A plain incremental route of the same change
also left the other nets alone in that trial; the held route remains the guarantee.

Sign-off's DRC checks 144 of the die's 720 windows of 10 um, and does not list which. The DRC window
script works each one out from the window cuts that sign-off leaves; 430 of 432 cuts of three draws
placed uniquely, and two at the notch's edge tie and are not counted. A draw took 35 minutes at three
cores.
