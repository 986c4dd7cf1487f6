Integration
===========

``sce_slice`` is a hard block in ASAP7, one of the 32 slices of the prover. It is an L-shaped outline
whose northeast corner is cut away for the transcript-hash block that two slices share. It closes at
1.067 GHz at SS, 0.63 V, 100 C, and it is signed off on its own in the ``func`` and ``shift`` modes at
SS, TT and FF. Figures that move with the layout are collected at the end with the run they come
from.

Ports and budgets
-----------------

Ports are grouped by interface below, with the edge they stand on and their budgets. The functions and
handshake rules of every port are in the specification (Interface, Ports), and the budgets come from
the plan (Bowbells-SCE slice plan, Timing budgets).

============== ================================================= ============== ========= ====== ======
interface      ports                                             edge (layer)   clock     input  output
============== ================================================= ============== ========= ====== ======
ingest         ``rec_valid``, ``rec_data[255:0]``, ``rec_ready`` west (M4)      clk       470 ps 470 ps
challenge      ``chal_valid``, ``chal_data[127:0]``              notch (M5, M4) clk       330 ps
round output   ``rnd_valid``, ``rnd_data[255:0]``, ``rnd_ready`` south (M5)     clk       470 ps 470 ps
APB            ``apb_*`` (APB4, 12-bit byte address)             south (M5)     pclk      4 ns   4 ns
scan           ``scan_en``, ``test_mode``, ``scan_in[7:0]``,     south (M5)     clk, pclk 300 ps 300 ps
               ``scan_out[7:0]``
clocks, resets ``clk``, ``pclk``, ``rst_n``, ``presetn``         south (M5)
============== ================================================= ============== ========= ====== ======

- Port delays count from the mean clock arrival at the block's registers. An input delay is the part of
  the cycle that the outside uses after that arrival, and the block uses the rest. The top must
  therefore balance its own flops on these links to the block's insertion delay, which is given with
  the figures below.
- The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF.
- Every output is driven from a flip-flop, and every input lands in a flip-flop near its pin.
- The scan budgets are the shift mode's own, because the specification gives scan none.
- Data transition is at most 160 ps in A0 and 120 ps in B0.
- A transfer on a valid/ready link happens at a rising ``clk`` edge where valid and ready are both high.
  Once offered, a beat or a record holds until it is taken (Interface, Ports).

Clocks
------

================ ======= ============ ==================================================
clock            port    period       domain
================ ======= ============ ==================================================
clk              clk     0.937 ns     everything but the APB side of the bridge
pclk             pclk    10 ns        APB side of the bridge, asynchronous to clk
================ ======= ============ ==================================================

- The two clocks are asynchronous. Crossings stay inside the block, in the APB bridge.
- Timing uses 30 ps setup and 5 ps hold uncertainty, 5% OCV on cells and nets and 10% on the SRAMs,
  whose views are typical only. Hold is checked at SS and FF. B0 raises the hold uncertainty to 10 ps
  (Bowbells-SCE slice plan, Sign-off and the B0 ECO).
- In the ``shift`` mode both clocks run at 100 MHz.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low. Their assertion and their release both pass
through two flip-flops in their own domain, so both clocks must run while either reset is asserted
(Interface, Resets).

- Each reset must be held for at least 3 ``pclk`` cycles and 8 ``clk`` cycles, which is 30 ns at the
  functional periods.
- ``rec_ready`` and ``rnd_valid`` are low after the third ``clk`` edge that samples ``rst_n`` low, and
  ``apb_pready`` after the third ``pclk`` edge that samples ``presetn`` low. Neither handshake output
  changes between clock edges.
- After the core reset ``rec_ready`` stays low until a pass is committed. An APB access that begins
  within 4 ``pclk`` cycles of the release may still end with PSLVERR.
- Both resets are asynchronous inputs. In ``func`` each reaches only the first flip-flop of its
  synchronizer, and in ``shift`` the bypass takes it to the synchronous reset inputs of its domain's
  flip-flops. No path from either ends at an output port. Inside the block the paths from ``rst_n``
  are bounded to one ``clk`` period and those from ``presetn`` to 5 ns, with no hold check.

Modes and scan
--------------

========= ========== ============= =========== ===============================================
mode      ``clk``    ``pclk``      ``scan_en`` ``test_mode``
========= ========== ============= =========== ===============================================
func      0.937 ns   10 ns         0           0
shift     10 ns      10 ns         1           1, which bypasses the reset synchronizers
========= ========== ============= =========== ===============================================

There are eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold ``clk``
flip-flops and chain 7 holds ``pclk`` flip-flops. The ASAP7 scan flip-flops have only an inverted
output, so a chain may invert the pattern. No chain ends on a synchronizer's first stage, and
``scan_out`` carries no function in ``func`` (Interface, Scan).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps (vertical) and M8 straps (horizontal),
each 1.6 um wide. A VDD strap and a VSS strap stand 3.2 um apart as a pair, and the pairs repeat every
20 um. The rails and straps below M8 are internal (Bowbells-SCE slice plan, Power).

The static IR figure assumes this feed, which the top's bump map must match (First full sign-off, IR
drop):

- One bump every 40 um for each supply, on that supply's M9 straps, with VDD and VSS bumps interleaved.
- Each bump's pad covers about 16 um of the strap under it, so each bump is fed as five points 4 um
  apart along its strap.
- Every SRAM draws 4 mW, and the drop is solved at SS against a limit of 3% per rail.

We also give the drop with each bump fed at one point, as a sensitivity figure. A single point puts a
bump's whole current into 1.6 um of strap, so that figure is the bound for a pad that lands on the
strap over much less than 16 um. A top with another bump pitch must solve the drop again.

The notch
---------

The northeast corner of the outline, W/3 wide and 2H/5 tall, is cut away for the transcript-hash block
that two slices share (Bowbells-SCE slice plan, Floorplan). That block returns the challenges, so it is
the neighbour that drives ``chal_valid`` and ``chal_data``.

- The challenge pins stand on the notch's two inner edges: ``chal_valid`` and ``chal_data[63:0]`` on
  its south edge (M5), ``chal_data[127:64]`` on its west edge (M4). The challenge input flip-flops sit
  at the notch's inside corner beside them.
- The challenge link is a valid-only broadcast with no back-pressure, captured every cycle on the
  free-running clock. The budget of 330 ps assumes the driver is adjacent (Interface, Challenges).
- The notch pins stand 0.1 um inside the outline, because the block's own router treats the notch as
  an obstruction. The abstract leaves the way from each pin to its edge free, so the neighbour's wires
  reach about 0.1 um into the block's outline on M4 and M5.
- The kit's technology LEF has no overlap layer, so the abstract's size is the full box and only its
  obstructions give the L shape. The top must let the hash block's box overlap the block's box in the
  notch.

Pin order on the west and notch edges
-------------------------------------

The ingest and challenge pins follow the committed pin order, spread evenly along their stretch of
edge and snapped to their layer's tracks. Each edge lists its pins from the low end, south to north on
a vertical edge and west to east on a horizontal one. The south edge's pins are placed by the layout
tool in the region under the notch and are not listed.

.. pin table begin

This table is generated from the final DEF by ``make pin-table``, which runs ``scripts/pin_table.py``
and checks the pins against the committed pin order. It is not edited by hand. Positions are pin
centres in um, along y on a vertical edge and along x on a horizontal one.

=========== ============== ===== ==== ========== =========
edge        edge line (um) layer pins first (um) last (um)
=========== ============== ===== ==== ========== =========
west        x = 0.000      M4    258  66.348     165.324
notch_south y = 139.320    M5    65   200.076    212.892
notch_west  x = 198.990    M4    64   140.412    153.036
=========== ============== ===== ==== ========== =========

============== =========== ===== =============
pin            edge        layer position (um)
============== =========== ===== =============
rec_data[0]    west        M4    66.348
rec_data[1]    west        M4    66.732
rec_data[2]    west        M4    67.116
rec_data[3]    west        M4    67.500
rec_data[4]    west        M4    67.884
rec_data[5]    west        M4    68.268
rec_data[6]    west        M4    68.652
rec_data[7]    west        M4    69.036
rec_data[8]    west        M4    69.420
rec_data[9]    west        M4    69.804
rec_data[10]   west        M4    70.188
rec_data[11]   west        M4    70.572
rec_data[12]   west        M4    70.956
rec_data[13]   west        M4    71.340
rec_data[14]   west        M4    71.724
rec_data[15]   west        M4    72.108
rec_data[16]   west        M4    72.492
rec_data[17]   west        M4    72.876
rec_data[18]   west        M4    73.308
rec_data[19]   west        M4    73.692
rec_data[20]   west        M4    74.076
rec_data[21]   west        M4    74.460
rec_data[22]   west        M4    74.844
rec_data[23]   west        M4    75.228
rec_data[24]   west        M4    75.612
rec_data[25]   west        M4    75.996
rec_data[26]   west        M4    76.380
rec_data[27]   west        M4    76.764
rec_data[28]   west        M4    77.148
rec_data[29]   west        M4    77.532
rec_data[30]   west        M4    77.916
rec_data[31]   west        M4    78.300
rec_data[32]   west        M4    78.684
rec_data[33]   west        M4    79.068
rec_data[34]   west        M4    79.452
rec_data[35]   west        M4    79.836
rec_data[36]   west        M4    80.220
rec_data[37]   west        M4    80.604
rec_data[38]   west        M4    80.988
rec_data[39]   west        M4    81.372
rec_data[40]   west        M4    81.756
rec_data[41]   west        M4    82.140
rec_data[42]   west        M4    82.524
rec_data[43]   west        M4    82.908
rec_data[44]   west        M4    83.292
rec_data[45]   west        M4    83.676
rec_data[46]   west        M4    84.060
rec_data[47]   west        M4    84.444
rec_data[48]   west        M4    84.828
rec_data[49]   west        M4    85.212
rec_data[50]   west        M4    85.596
rec_data[51]   west        M4    85.980
rec_data[52]   west        M4    86.364
rec_data[53]   west        M4    86.748
rec_data[54]   west        M4    87.132
rec_data[55]   west        M4    87.516
rec_data[56]   west        M4    87.900
rec_data[57]   west        M4    88.284
rec_data[58]   west        M4    88.668
rec_data[59]   west        M4    89.100
rec_data[60]   west        M4    89.484
rec_data[61]   west        M4    89.868
rec_data[62]   west        M4    90.252
rec_data[63]   west        M4    90.636
rec_data[64]   west        M4    91.020
rec_data[65]   west        M4    91.404
rec_data[66]   west        M4    91.788
rec_data[67]   west        M4    92.172
rec_data[68]   west        M4    92.556
rec_data[69]   west        M4    92.940
rec_data[70]   west        M4    93.324
rec_data[71]   west        M4    93.708
rec_data[72]   west        M4    94.092
rec_data[73]   west        M4    94.476
rec_data[74]   west        M4    94.860
rec_data[75]   west        M4    95.244
rec_data[76]   west        M4    95.628
rec_data[77]   west        M4    96.012
rec_data[78]   west        M4    96.396
rec_data[79]   west        M4    96.780
rec_data[80]   west        M4    97.164
rec_data[81]   west        M4    97.548
rec_data[82]   west        M4    97.932
rec_data[83]   west        M4    98.316
rec_data[84]   west        M4    98.700
rec_data[85]   west        M4    99.084
rec_data[86]   west        M4    99.468
rec_data[87]   west        M4    99.852
rec_data[88]   west        M4    100.236
rec_data[89]   west        M4    100.620
rec_data[90]   west        M4    101.004
rec_data[91]   west        M4    101.388
rec_data[92]   west        M4    101.772
rec_data[93]   west        M4    102.156
rec_data[94]   west        M4    102.540
rec_data[95]   west        M4    102.924
rec_data[96]   west        M4    103.308
rec_data[97]   west        M4    103.692
rec_data[98]   west        M4    104.076
rec_data[99]   west        M4    104.460
rec_data[100]  west        M4    104.844
rec_data[101]  west        M4    105.276
rec_data[102]  west        M4    105.660
rec_data[103]  west        M4    106.044
rec_data[104]  west        M4    106.428
rec_data[105]  west        M4    106.812
rec_data[106]  west        M4    107.196
rec_data[107]  west        M4    107.580
rec_data[108]  west        M4    107.964
rec_data[109]  west        M4    108.348
rec_data[110]  west        M4    108.732
rec_data[111]  west        M4    109.116
rec_data[112]  west        M4    109.500
rec_data[113]  west        M4    109.884
rec_data[114]  west        M4    110.268
rec_data[115]  west        M4    110.652
rec_data[116]  west        M4    111.036
rec_data[117]  west        M4    111.420
rec_data[118]  west        M4    111.804
rec_data[119]  west        M4    112.188
rec_data[120]  west        M4    112.572
rec_data[121]  west        M4    112.956
rec_data[122]  west        M4    113.340
rec_data[123]  west        M4    113.724
rec_data[124]  west        M4    114.108
rec_data[125]  west        M4    114.492
rec_data[126]  west        M4    114.876
rec_data[127]  west        M4    115.260
rec_valid      west        M4    115.644
rec_ready      west        M4    116.028
rec_data[128]  west        M4    116.412
rec_data[129]  west        M4    116.796
rec_data[130]  west        M4    117.180
rec_data[131]  west        M4    117.564
rec_data[132]  west        M4    117.948
rec_data[133]  west        M4    118.332
rec_data[134]  west        M4    118.716
rec_data[135]  west        M4    119.100
rec_data[136]  west        M4    119.484
rec_data[137]  west        M4    119.868
rec_data[138]  west        M4    120.252
rec_data[139]  west        M4    120.636
rec_data[140]  west        M4    121.068
rec_data[141]  west        M4    121.452
rec_data[142]  west        M4    121.836
rec_data[143]  west        M4    122.220
rec_data[144]  west        M4    122.604
rec_data[145]  west        M4    122.988
rec_data[146]  west        M4    123.372
rec_data[147]  west        M4    123.756
rec_data[148]  west        M4    124.140
rec_data[149]  west        M4    124.524
rec_data[150]  west        M4    124.908
rec_data[151]  west        M4    125.292
rec_data[152]  west        M4    125.676
rec_data[153]  west        M4    126.060
rec_data[154]  west        M4    126.444
rec_data[155]  west        M4    126.828
rec_data[156]  west        M4    127.212
rec_data[157]  west        M4    127.596
rec_data[158]  west        M4    127.980
rec_data[159]  west        M4    128.364
rec_data[160]  west        M4    128.748
rec_data[161]  west        M4    129.132
rec_data[162]  west        M4    129.516
rec_data[163]  west        M4    129.900
rec_data[164]  west        M4    130.284
rec_data[165]  west        M4    130.668
rec_data[166]  west        M4    131.052
rec_data[167]  west        M4    131.436
rec_data[168]  west        M4    131.820
rec_data[169]  west        M4    132.204
rec_data[170]  west        M4    132.588
rec_data[171]  west        M4    132.972
rec_data[172]  west        M4    133.356
rec_data[173]  west        M4    133.740
rec_data[174]  west        M4    134.124
rec_data[175]  west        M4    134.508
rec_data[176]  west        M4    134.892
rec_data[177]  west        M4    135.276
rec_data[178]  west        M4    135.660
rec_data[179]  west        M4    136.044
rec_data[180]  west        M4    136.428
rec_data[181]  west        M4    136.812
rec_data[182]  west        M4    137.244
rec_data[183]  west        M4    137.628
rec_data[184]  west        M4    138.012
rec_data[185]  west        M4    138.396
rec_data[186]  west        M4    138.780
rec_data[187]  west        M4    139.164
rec_data[188]  west        M4    139.548
rec_data[189]  west        M4    139.932
rec_data[190]  west        M4    140.316
rec_data[191]  west        M4    140.700
rec_data[192]  west        M4    141.084
rec_data[193]  west        M4    141.468
rec_data[194]  west        M4    141.852
rec_data[195]  west        M4    142.236
rec_data[196]  west        M4    142.620
rec_data[197]  west        M4    143.004
rec_data[198]  west        M4    143.388
rec_data[199]  west        M4    143.772
rec_data[200]  west        M4    144.156
rec_data[201]  west        M4    144.540
rec_data[202]  west        M4    144.924
rec_data[203]  west        M4    145.308
rec_data[204]  west        M4    145.692
rec_data[205]  west        M4    146.076
rec_data[206]  west        M4    146.460
rec_data[207]  west        M4    146.844
rec_data[208]  west        M4    147.228
rec_data[209]  west        M4    147.612
rec_data[210]  west        M4    147.996
rec_data[211]  west        M4    148.380
rec_data[212]  west        M4    148.764
rec_data[213]  west        M4    149.148
rec_data[214]  west        M4    149.532
rec_data[215]  west        M4    149.916
rec_data[216]  west        M4    150.300
rec_data[217]  west        M4    150.684
rec_data[218]  west        M4    151.068
rec_data[219]  west        M4    151.452
rec_data[220]  west        M4    151.836
rec_data[221]  west        M4    152.220
rec_data[222]  west        M4    152.604
rec_data[223]  west        M4    152.988
rec_data[224]  west        M4    153.420
rec_data[225]  west        M4    153.804
rec_data[226]  west        M4    154.188
rec_data[227]  west        M4    154.572
rec_data[228]  west        M4    154.956
rec_data[229]  west        M4    155.340
rec_data[230]  west        M4    155.724
rec_data[231]  west        M4    156.108
rec_data[232]  west        M4    156.492
rec_data[233]  west        M4    156.876
rec_data[234]  west        M4    157.260
rec_data[235]  west        M4    157.644
rec_data[236]  west        M4    158.028
rec_data[237]  west        M4    158.412
rec_data[238]  west        M4    158.796
rec_data[239]  west        M4    159.180
rec_data[240]  west        M4    159.564
rec_data[241]  west        M4    159.948
rec_data[242]  west        M4    160.332
rec_data[243]  west        M4    160.716
rec_data[244]  west        M4    161.100
rec_data[245]  west        M4    161.484
rec_data[246]  west        M4    161.868
rec_data[247]  west        M4    162.252
rec_data[248]  west        M4    162.636
rec_data[249]  west        M4    163.020
rec_data[250]  west        M4    163.404
rec_data[251]  west        M4    163.788
rec_data[252]  west        M4    164.172
rec_data[253]  west        M4    164.556
rec_data[254]  west        M4    164.940
rec_data[255]  west        M4    165.324
chal_valid     notch_south M5    200.076
chal_data[0]   notch_south M5    200.268
chal_data[1]   notch_south M5    200.508
chal_data[2]   notch_south M5    200.700
chal_data[3]   notch_south M5    200.892
chal_data[4]   notch_south M5    201.084
chal_data[5]   notch_south M5    201.276
chal_data[6]   notch_south M5    201.468
chal_data[7]   notch_south M5    201.708
chal_data[8]   notch_south M5    201.900
chal_data[9]   notch_south M5    202.092
chal_data[10]  notch_south M5    202.284
chal_data[11]  notch_south M5    202.476
chal_data[12]  notch_south M5    202.668
chal_data[13]  notch_south M5    202.908
chal_data[14]  notch_south M5    203.100
chal_data[15]  notch_south M5    203.292
chal_data[16]  notch_south M5    203.484
chal_data[17]  notch_south M5    203.676
chal_data[18]  notch_south M5    203.868
chal_data[19]  notch_south M5    204.108
chal_data[20]  notch_south M5    204.300
chal_data[21]  notch_south M5    204.492
chal_data[22]  notch_south M5    204.684
chal_data[23]  notch_south M5    204.876
chal_data[24]  notch_south M5    205.068
chal_data[25]  notch_south M5    205.308
chal_data[26]  notch_south M5    205.500
chal_data[27]  notch_south M5    205.692
chal_data[28]  notch_south M5    205.884
chal_data[29]  notch_south M5    206.076
chal_data[30]  notch_south M5    206.268
chal_data[31]  notch_south M5    206.508
chal_data[32]  notch_south M5    206.700
chal_data[33]  notch_south M5    206.892
chal_data[34]  notch_south M5    207.084
chal_data[35]  notch_south M5    207.276
chal_data[36]  notch_south M5    207.468
chal_data[37]  notch_south M5    207.708
chal_data[38]  notch_south M5    207.900
chal_data[39]  notch_south M5    208.092
chal_data[40]  notch_south M5    208.284
chal_data[41]  notch_south M5    208.476
chal_data[42]  notch_south M5    208.668
chal_data[43]  notch_south M5    208.908
chal_data[44]  notch_south M5    209.100
chal_data[45]  notch_south M5    209.292
chal_data[46]  notch_south M5    209.484
chal_data[47]  notch_south M5    209.676
chal_data[48]  notch_south M5    209.868
chal_data[49]  notch_south M5    210.108
chal_data[50]  notch_south M5    210.300
chal_data[51]  notch_south M5    210.492
chal_data[52]  notch_south M5    210.684
chal_data[53]  notch_south M5    210.876
chal_data[54]  notch_south M5    211.068
chal_data[55]  notch_south M5    211.308
chal_data[56]  notch_south M5    211.500
chal_data[57]  notch_south M5    211.692
chal_data[58]  notch_south M5    211.884
chal_data[59]  notch_south M5    212.076
chal_data[60]  notch_south M5    212.268
chal_data[61]  notch_south M5    212.508
chal_data[62]  notch_south M5    212.700
chal_data[63]  notch_south M5    212.892
chal_data[64]  notch_west  M4    140.412
chal_data[65]  notch_west  M4    140.604
chal_data[66]  notch_west  M4    140.796
chal_data[67]  notch_west  M4    141.036
chal_data[68]  notch_west  M4    141.228
chal_data[69]  notch_west  M4    141.420
chal_data[70]  notch_west  M4    141.612
chal_data[71]  notch_west  M4    141.804
chal_data[72]  notch_west  M4    141.996
chal_data[73]  notch_west  M4    142.236
chal_data[74]  notch_west  M4    142.428
chal_data[75]  notch_west  M4    142.620
chal_data[76]  notch_west  M4    142.812
chal_data[77]  notch_west  M4    143.004
chal_data[78]  notch_west  M4    143.196
chal_data[79]  notch_west  M4    143.436
chal_data[80]  notch_west  M4    143.628
chal_data[81]  notch_west  M4    143.820
chal_data[82]  notch_west  M4    144.012
chal_data[83]  notch_west  M4    144.204
chal_data[84]  notch_west  M4    144.396
chal_data[85]  notch_west  M4    144.636
chal_data[86]  notch_west  M4    144.828
chal_data[87]  notch_west  M4    145.020
chal_data[88]  notch_west  M4    145.212
chal_data[89]  notch_west  M4    145.404
chal_data[90]  notch_west  M4    145.596
chal_data[91]  notch_west  M4    145.836
chal_data[92]  notch_west  M4    146.028
chal_data[93]  notch_west  M4    146.220
chal_data[94]  notch_west  M4    146.412
chal_data[95]  notch_west  M4    146.604
chal_data[96]  notch_west  M4    146.796
chal_data[97]  notch_west  M4    147.036
chal_data[98]  notch_west  M4    147.228
chal_data[99]  notch_west  M4    147.420
chal_data[100] notch_west  M4    147.612
chal_data[101] notch_west  M4    147.804
chal_data[102] notch_west  M4    147.996
chal_data[103] notch_west  M4    148.236
chal_data[104] notch_west  M4    148.428
chal_data[105] notch_west  M4    148.620
chal_data[106] notch_west  M4    148.812
chal_data[107] notch_west  M4    149.004
chal_data[108] notch_west  M4    149.196
chal_data[109] notch_west  M4    149.436
chal_data[110] notch_west  M4    149.628
chal_data[111] notch_west  M4    149.820
chal_data[112] notch_west  M4    150.012
chal_data[113] notch_west  M4    150.204
chal_data[114] notch_west  M4    150.396
chal_data[115] notch_west  M4    150.636
chal_data[116] notch_west  M4    150.828
chal_data[117] notch_west  M4    151.020
chal_data[118] notch_west  M4    151.212
chal_data[119] notch_west  M4    151.404
chal_data[120] notch_west  M4    151.596
chal_data[121] notch_west  M4    151.836
chal_data[122] notch_west  M4    152.028
chal_data[123] notch_west  M4    152.220
chal_data[124] notch_west  M4    152.412
chal_data[125] notch_west  M4    152.604
chal_data[126] notch_west  M4    152.796
chal_data[127] notch_west  M4    153.036
============== =========== ===== =============

.. pin table end

Views
-----

``make views`` builds the views of the A0 layout (``build/flow/final``) and of the B0 revision
(``build/b0/final``) into ``/var/cache/bowbells/views/a0`` and ``/var/cache/bowbells/views/b0``. They
are never committed.

====================== ===========================================================================
file                   content
====================== ===========================================================================
sce_slice.gds          the final GDS, copied. The SRAM cells are empty, since the platform has no
                       layout for them.
sce_slice.lef          abstract with every pin, and obstructions on every layer up to M9 over the
                       L-shaped outline. The notch and each signal pin's way to its edge are open,
                       and so is Pad, the layer above M9, on which the block draws nothing.
sce_slice.v            final netlist without fill and tap cells
sce_slice_SS.lib,      timing model of the routed block at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
sce_slice_TT.lib,      FF (0.77 V, 0 C), in the ``func`` mode
sce_slice_FF.lib
sce_slice_SS.spef,     parasitics of the routed block, one file for each corner
sce_slice_TT.spef,
sce_slice_FF.spef
sce_slice_func.sdc,    the block's constraints in each mode, written out with every port delay on a
sce_slice_shift.sdc    register clock pin near the mean arrival. Times are in ps and loads in fF.
====================== ===========================================================================

Each timing model is written in a session with only its own corner loaded, because a second corner
leaks into the first one's arcs. It is written from the block's SDC without the ``set_driving_cell``
line, since a driving cell on the clock port would be counted into every arc and the top brings its
own drivers. The setup and hold checks at the inputs include the SDC's derates, while the
clock-to-output arcs and the clock tree paths are not derated. We saw this by writing the SS model with
and without the derates. The model leaves out the ``set_max_delay`` bounds between ``clk`` and
``pclk``, which apply only to the APB bridge's crossings inside the block.

The platform's extraction rules hold a single RC model. Each corner's session extracts the routed
wires with it and writes its SPEF, so the three files carry the same nominal wires and differ only in
rounding. The corners therefore differ in cell and SRAM timing only, and no RC corner is modelled.
The 5% derate on nets is the only allowance for wire variation, as in sign-off, which also extracts
one model for all corners.

The views are rebuilt from whatever final layout the flow left, and make never rebuilds the layout for
them. ``make views REVISION=a0`` (or ``b0``) builds one revision, and ``VIEWS_DIR`` then names its
folder. After the views are written, ``make views`` checks that each one exists and is not empty, that
the LEF, every Liberty file, the SPEF files and the netlist have exactly the layout's ports, that the
LEF has obstructions on M1 to M9, none in the notch and none on a pin's way to its edge, and that the
west and notch pins follow the committed order. It fails on any miss. ``make pin-table`` checks the
order of the A0 layout and rewrites the table above.

Speed grade 9600
----------------

``sce_slice_9600`` drops into the same slot as ``sce_slice``: the same die box (297.32 x 230.85 um),
notch, supply straps and pin positions, with the same ports and functions. Its views are built by
``make views REVISION=sce_slice_9600`` into ``/var/cache/bowbells/views/sce_slice_9600``, with the same
file names as A0's, because the block's cell is still named ``sce_slice``. A chip uses one grade or the
other. What differs for an integrator:

=============================== ========================================= =========================================
figure                          sce_slice                                 sce_slice_9600
=============================== ========================================= =========================================
clk period                      0.937 ns                                  0.833 ns
hold uncertainty                5 ps (B0 10 ps)                           10 ps at SS and FF
data transition                 160 ps (B0 120 ps)                        120 ps
ingest, round output budgets    470 ps in and out                         418 ps in and out
challenge budget                330 ps in                                 293 ps in
clk mean insertion, SS/TT/FF    305.3 / 244.1 / 213.2 ps                  365.3 / 284.5 / 242.3 ps
pclk mean insertion, SS/TT/FF   132.8 / 101.6 / 85.5 ps                   105.2 / 79.6 / 66.6 ps
power at sign-off's workload    139.7 mW, 8.3 mW of it in the clock       158.3 mW, 9.7 mW of it in the clock
SRAM power for IR               4 mW per macro                            4.5 mW per macro
static IR drop                  VDD 2.38%, VSS 2.59%                      VDD 2.42%, VSS 2.62%
=============================== ========================================= =========================================

- The APB budgets (4 ns on ``pclk``), the shift mode, the resets' lengths and the scan chains are the
  same. The crossings' bounds inside the block follow the core period (0.833 ns).
- The ingest handshake runs a clock behind the pins: ``rec_ready`` can also fall for one clock just
  before a pass's last record when no record is offered (Interface, Passes).
- The Liberty views carry the grade's own arcs and must not be mixed with A0's. The figures come from
  the sign-off runs of ``make signoff`` on a clean clone of commit c1aa263, whose layouts are A0's of
  release 1.4 and the grade's of commit fafb377 (Closure, Grade with the challenge window hold).
- The grade is not signed off. It misses its pass-time goal on the bitwise tables (103,359 ns at four
  multipliers against 84,400 ns), and its sign-off reads OPEN on that one listed item.

Spare cells and revision B1
---------------------------

Every layout carries 67 spare islands in its base layers, about 1.3% of the instances, and the ID's
revision byte is wired from tie cells. A0, B0 and the grade read ``ID[15:8]`` = 0x01. The spares are
unconnected logic with tied inputs and flops in the scan chains, so they change no port, mode or
budget; the views include them.

Revision B1 is a metal-only stepping of B0. It fits the same slot with the same base layers, pins,
outline and clock tree, and its views come from ``make views REVISION=b1``. What changes for software
and integration:

- ``ID[15:8]`` reads 0x02. Software that tells B0 from B1 reads this byte.
- ``ERROR.CHAL_UNEXPECTED`` is set only while the slice has a pass in its round phase. On a chip whose
  top broadcasts challenges to every slice, an idle slice no longer flags them, so the bit can be
  polled without clearing it after every other slice's rounds.
- ``ERROR[4]`` ``START_REJECTED`` is set when the core refuses a START (slot full or invalid
  ``CONFIG``), and cleared by writing 1. Behind a fabric that posts writes and drops PSLVERR, software
  reads it to learn that a commit was refused. A START that the bridge refuses during or just after a
  core reset leaves it clear; after a core reset, software confirms a commit through
  ``STATUS.SLOT_FULL`` or ``STATUS.INGEST`` (Interface, Revision B1).
- Timing, power and the Liberty arcs are B0's within the figures of B1's sign-off run (Closure,
  Revision B1). The few changed nets run in metal that B0 left free; the clock tree is B0's.

Figures of the signed-off layouts
---------------------------------

These figures move with the layout. They come from ``make signoff`` on the layout of commit 88226c1
(Closure), A0's sign-off run unless the run column says otherwise.

=================================== ===================================== =======================================
figure                              value                                 run
=================================== ===================================== =======================================
die box                             297.32 x 230.85 um                    A0 sign-off
notch                               98.33 x 91.53 um                      floorplan check of the same layout
clk mean insertion delay, SS/TT/FF  327.2 / 252.2 / 213.2 ps              A0 sign-off
pclk mean insertion delay, SS/TT/FF 74.8 / 58.0 / 49.7 ps                 A0 sign-off
clk register arrival spread, port   21.7 ps, 6.2 ps to the mean           A0 sign-off (its clock skew figure
skew                                                                      counts the spread of one clock's
                                                                          register arrivals, no pairs)
clk local skew, branch offsets      15.2 ps (SS) and 12.9 ps (FF) over    ``make clock-skew`` on sign-off's
                                    timed register pairs; gated branches  extraction of A0
                                    -4.7 to +8.0 ps from the free tree
static IR drop, five points a bump  VDD 2.16%, VSS 2.41%                  A0 and B0 sign-off
static IR drop, one point a bump    VDD 4.10%, VSS 3.43%                  partial sign-off run (``--only ir``)
                                                                          on the release 1.0 A0 layout
setup slack, hold slack, A0         +58.8 ps (func, SS), +6.4 ps (FF)     A0 sign-off
setup slack, hold slack, B0         +58.8 ps (func, SS), +4.7 ps (FF, 10  B0 sign-off (``make signoff-b0`` at
                                    ps uncertainty)                       88226c1)
=================================== ===================================== =======================================
