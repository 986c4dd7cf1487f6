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

================================== ================== ==============
figure (``make spare-check``)      A0, final          grade, final
================================== ================== ==============
islands (under the notch)          67 (4)             67 (5)
worst cell to island               18.14 um           18.14 um
cells by distance, p50 / p99       9.1 / 16.4 um
spare cells, share of instances    1,061, 1.31%       1.11% placed
spare area, share of cell area     136.9 um2, 1.25%
================================== ================== ==============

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

=============================================== ======================= ============
run                                             A0                      grade
=============================================== ======================= ============
no spares, same RTL                             -44.95 ps               -47.30 ps
spares, A0 box one row low (230.58 um)          -25.11 ps
spares, island windows of 56, 64, 80 sites      -52.7, -67.3, -64.7 ps
spares, release 1.2's box, commit c5df5ae       -80.89 ps               -3.58 ps
two BUFx4 in the notch islands, commit da40c33  -31.68 ps               -47.60 ps
=============================================== ======================= ============

On commit c5df5ae the grade met its -42 ps bar (its lane-1 fold end is gone with the early select of
finding J2), and A0 missed its -47 ps bar on builder paths (the pending queue's ``u[96]`` into the lane
sums, and the issue slot into the suffix store address). Setup repair closes them: the finish stage
reads +55.2 ps. With two buffers in each notch island (commit da40c33) A0 placed at -31.68 ps, within
its bar, and the grade at -47.60 ps, over its bar, on the core reset synchronizer's output into the
builder's result count, which placement's repair had buffered across the die with RVT and LVT buffers;
setup repair closes it (+38.8 ps at sign-off). The figure moves by tens of ps with small changes of the
placement, and the grade's miss is listed as open.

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

B1 on the B0 of commit c5df5ae
------------------------------

On the B0 of commit c5df5ae the patch used 26 spares and changed 51 nets, and the held route's check
passed (every other net identical to B0's). ``make b1-nets`` gives each changed net's largest
transition at SS and the worst setup (SS) and hold (FF) slack through its driver, on sign-off's
extraction of B1 (``inf``: no timed path; the two tie nets kept only their driver):

::

    net                                   pins    slew_ps   setup_ps    hold_ps
    _000121_                                 5       90.5      574.5       33.0
    _016825_                                 3       30.9      143.0       51.7
    _016879_                                 5       51.4      234.9        inf
    _016882_                                 5       87.7      290.9        inf
    _016884_                                 7       37.8      157.9      109.6
    _016892_                                 4       59.7      139.2      123.3
    _016902_                                 8      108.8      195.6        inf
    _016921_                                 1          -          -          -
    _016924_                                 1          -          -          -
    _024987_                                 2       87.8      139.2       84.8
    b1_access_tap                            2       18.5      517.0      120.8
    b1_aligned_tap                           2       27.4      592.4        inf
    b1_chal_unexpected_next                  2       31.8      305.6      116.6
    b1_command_n                             2       30.7      432.2        inf
    b1_error_read_n                          2       37.4      439.2      120.8
    b1_error_write_n                         2       29.1      374.7      173.6
    b1_reset_n_tap                           2       25.8      606.7      100.5
    b1_reset_n_tap1                          2       54.7      606.7      100.5
    b1_response_rdata4_next                  2       46.5      139.2       84.8
    b1_revision_0                            2        0.6        inf        inf
    b1_revision_1                            2        0.5        inf        inf
    b1_rounds_tap                            2       53.7      305.6      197.8
    b1_rounds_tap1                           2       58.0      305.6      197.8
    b1_rounds_tap2                           2       29.1      305.6      197.8
    b1_rounds_tap3                           2       48.1      305.6      197.8
    b1_start_allowed_tap                     2       51.7      294.7      156.0
    b1_start_rejected_clear                  2       27.7      374.7      173.6
    b1_start_rejected_kept                   2       30.0      374.7      102.3
    b1_start_rejected_n_tap                  3       58.3      557.4       90.7
    b1_start_rejected_next                   2       42.3      294.7      100.5
    b1_start_rejected_next_or                2       46.3      294.7      102.3
    b1_start_rejected_read                   2       61.5      439.2       90.7
    b1_start_rejected_set                    2       23.3      294.7      156.0
    b1_wdata4_n_tap                          2       18.6      574.5        inf
    b1_word_command_tap                      2       60.0      432.2        inf
    b1_word_error_tap                        3       58.3      394.1        inf
    b1_write_strobe_tap                      2       52.0      374.7      173.6
    net29528                                 2       45.2      357.3      116.6
    net31536                                 3       62.2      305.6      165.1
    net9899                                 22       64.2      157.9       49.0
    spare_i06_low                           23        7.0        inf        inf
    spare_i17_low                           23        8.9        inf        inf
    spare_i24_low                           24        4.8        inf        inf
    spare_i25_low                           24        4.7        inf        inf
    spare_i34_low                           24        4.8        inf        inf
    spare_i44_low                           24        8.4        inf        inf
    spare_n07_clk_flop_0_qn                  4       61.8      557.4       41.4
    spare_n07_low                           33       16.1        inf        inf
    spare_n08_low                           38       19.0        inf        inf
    spare_n15_low                           51       15.9        inf        inf
    spare_n16_low                           51       10.9        inf        inf

The largest transition is 108.8 ps, on B0's ERROR word decode, which the patch taps. The changed nets
cross 55 of the die's 720 windows of 10 um (``scripts/drc_windows.py``). The mask comparison: M2 to M7 and V1 to V6 changed, every base layer (well to V0) and M1 the same (``make b1-masks``).

Base layers of release 1.4
--------------------------

B1's taps on the B0 of commit c5df5ae took the AND2 and OR2 gates of the notch islands as buffers, so
two of its gates came from islands 27 and 33 um away. The notch islands now hold a second BUFx4, which
put six more spare cells in A0 (1,091) and five in the grade (1,078). A0's clock tree changed too
(clock tree with spare islands run record), so B0 and B1 were made again on the new A0.

- ``eco/b1_signals.txt`` names B0 pins, and one of them went with the new layout: repair had put the
  round phase (``round_valid``) behind another inverter, and ``scripts/b1_signals.py`` stopped with
  ``rounds: no pin _063554_/Y``. The file now names that inverter's output, and every signal passed
  its 2,000 states.
- The patch took 27 spares (26 before) and changed 51 nets. It used both BUFx4 of islands n07 and n08
  and the second of n16. The spare flop that holds START_REJECTED is now ``spare_n07_clk_flop_1``,
  which B1's frozen exception names. The held route's check passed: 87,153 held nets identical to B0's.
- Sign-off's frozen and equivalence checks passed on this B1 (``--only frozen,equiv``).

``make b1-nets`` on sign-off's extraction of this B1 (the run with ``--record``):

::

    net                                   pins    slew_ps   setup_ps    hold_ps
    _000121_                                 5       34.8      633.5       25.4
    _016825_                                 8       53.1      161.8       39.5
    _016878_                                 4       42.4      190.6       72.9
    _016879_                                 5       41.3      278.8        inf
    _016882_                                 4       80.3      306.8        inf
    _016884_                                 7       37.7      190.6      107.6
    _016892_                                 3       62.8      221.9      115.1
    _016902_                                 8       95.8      249.2        inf
    _016921_                                 1          -          -          -
    _016924_                                 1          -          -          -
    _024987_                                 2       32.5      221.9       65.2
    b1_access_tap                            2       16.6      586.0       91.9
    b1_aligned_tap                           2       17.6      664.7        inf
    b1_chal_unexpected_next                  2       29.8      241.3      118.6
    b1_command_n                             2       21.2      473.1        inf
    b1_error_read_n                          2       37.1      521.1       91.9
    b1_error_write_n                         2       27.2      400.3      160.2
    b1_reset_n_tap                           2       29.3      615.1       97.1
    b1_reset_n_tap1                          2       15.0      615.1       97.1
    b1_response_rdata4_next                  2       21.8      221.9       65.2
    b1_revision_0                            2        0.5        inf        inf
    b1_revision_1                            2        0.5        inf        inf
    b1_rounds_tap                            2       56.9      319.5      188.9
    b1_rounds_tap1                           2       48.2      319.5      188.9
    b1_rounds_tap2                           2       47.4      319.5      188.9
    b1_rounds_tap3                           2       49.0      319.5      188.9
    b1_rounds_tap4                           2       16.1      319.5      188.9
    b1_start_allowed_tap                     2       16.7      336.3      144.3
    b1_start_rejected_clear                  2       26.1      400.3      160.2
    b1_start_rejected_kept                   2       28.6      400.3      113.8
    b1_start_rejected_n_tap                  3       62.2      555.7       79.0
    b1_start_rejected_next                   2       47.1      336.3       97.1
    b1_start_rejected_next_or                2       36.0      336.3      113.8
    b1_start_rejected_read                   2       24.8      521.1       79.0
    b1_start_rejected_set                    2       16.1      336.3      144.3
    b1_wdata4_n_tap                          2       16.3      633.5        inf
    b1_word_command_tap                      2       17.1      473.1        inf
    b1_word_error_tap                        3       55.1      436.0        inf
    b1_write_strobe_tap                      2       41.2      400.3      160.2
    net29458                                 2       49.8      241.3      118.6
    net5486                                  5       70.5      319.5       66.5
    spare_i06_low                           22        7.0        inf        inf
    spare_i14_low                           24        6.9        inf        inf
    spare_i22_low                           24        4.8        inf        inf
    spare_i25_low                           24        4.7        inf        inf
    spare_i32_low                           24        4.8        inf        inf
    spare_i42_low                           24        4.7        inf        inf
    spare_n07_clk_flop_1_qn                  4       81.8      555.7       33.5
    spare_n07_low                           35       16.3        inf        inf
    spare_n08_low                           40       15.7        inf        inf
    spare_n16_low                           50       20.4        inf        inf

The largest transition is 95.8 ps, again on B0's ERROR word decode that the patch taps (108.8 ps on the
B0 of commit c5df5ae).

DRC draws over this B1's changed nets: they cross 54 of the die's 720 windows of 10 um. Sign-off DRC
runs with ``--only drc --seed N`` on the working tree's B1 GDS (whose records differ from the release
run's only in their time stamps, runs/release_1_4.rst), each over 144 windows, all with 0 violations.
The drc step of B1's sign-off in release 1.4's run is one more draw on the release GDS. The window
script places each draw's cuts on the window grid; two cuts that fall on one window (cuts of windows
with few shapes of their own, such as those of the notch) are left unplaced, and that window counts as
unchecked by the draw. ``scripts/drc_windows.py`` with the release run's sign-off folder and the draws
of ``make b1-drc-windows`` gives what each covered:

::

    seed     windows  changed-net windows newly covered
    release  144      11,14 12,14 13,13 13,14 14,10 15,11 15,14 20,4 22,1 22,4 23,3 23,5 25,1 25,2
                      25,3 25,8 26,5 26,6 26,7 (1 cut not placed)
    1        144      12,13 14,14 15,10 23,1 23,4 25,7 26,1 27,0 29,0
    2        144      15,9 15,12 16,7 16,8 21,4 24,1 24,8 26,4 (1 cut not placed)
    11       144      15,7 23,2 24,5 25,4 27,1
    5        144      none (3 cuts not placed)
    13       144      none (1 cut not placed)
    6        144      14,13 15,13 (1 cut not placed)
    14       144      26,0 28,1
    3        144      15,8 (4 cuts not placed)
    20       144      17,7 (1 cut not placed)
    22       144      18,6
    48       144      18,5
    23       144      25,0 (1 cut not placed)
    55       144      29,1
    4        144      19,4 (2 cuts not placed)
    84       144      18,7

    UNCHECKED: 1 of 54 changed-net windows: 18,4

The draws are not even over the die. In the first eight draws, windows over the SRAM macros, which
hold few shapes, were seldom drawn, while the band and the logic under the notch were drawn in most.
Of the nine windows left after the first seven draws, five lie over the south row's last macro,
u_ram_a_3 (17,7 and 18,4 to 18,7), and one beside it (19,4), all crossed by one net of the round
phase's repeaters (``b1_rounds_tap2``, routed over the macro on upper metal); 15,8 lies over the macro
west of it, u_ram_b_3 (``b1_rounds_tap1``), 25,0 at the south edge and 29,1 at the east edge.
So seeds were searched: each was started with ``--only drc --seed N`` into a
scratch folder, its window cuts (which sign-off writes before the deck runs) were placed on the grid
by the window script's method, and it was stopped before the deck ran. Only seeds whose cuts fell on
an unchecked window were run to the end, and only those full runs count above. Seeds 20 to 127 and 201
to 216 (124 seeds) were searched this way; seeds 20, 22, 48, 23, 55 and 84 were run to the end, with
seed 4, whose earlier unfinished draw had left its cuts. Window 18,4, over the south row's last macro
between (178.4, 38.5) and (188.3, 48.1) um, was drawn by none of them and stays unchecked.

The mask comparison: M2 to M7 and V1 to V6 changed, every base layer and M1 the
same (``make b1-masks``). B1's clock skew budget, scan shift, four-state reset run and cell check
passed.

New scripts seen to fail
------------------------

==================================== ==========================================================================
script                               bad input and what it printed
==================================== ==========================================================================
scripts/check_spares.py              island i30 removed (``distance`` FAIL, 26.35 um), a partner tie moved 10 um
                                     (``revision`` FAIL), a spare NAND2 resized (``islands`` FAIL), no file
scripts/remove_spares.py             a spare flop's scan hop rewired to a D pin: ``spare_i05_clk_flop_0/QN
                                     reaches ...wdata[505]$_DFF_P_/D, so the spare is in use``; a netlist
                                     without spares: ``no spare cell``
scripts/b1_signals.py                the ERROR decode of the wrong address: agrees on 100 of 200 states
eco/b1.tcl                           the first B0 of this work: ``no cell _063570_`` (a synthesized inverter
                                     that repair had removed), ``no free spare for clk_flop``
scripts/held_route.py                B0's wired DEF as the patched one; an unknown net to splice; a dumped
                                     coordinate moved by 1 dbu
scripts/check_held_route.py          a held net moved by 1 dbu; the patched DEF as the final; A0 against B0
scripts/compare_masks.py             an A0 GDS with a NAND2 moved 0.054 um and an M3 box added
scripts/drc_windows.py               a run folder without drc; a wrong die size; unwired changed nets
scripts/b1_picture.py                a used spare that the DEF names otherwise (the renamed flop)
==================================== ==========================================================================
