Bowbells-SCE slice plan
=======================

``sce_slice`` runs the address rounds of the prover's lookup sumcheck for the zkVM's structured
instruction tables. One pass takes up to 1,024 trace records, each a 128-bit lookup index (two
interleaved 64-bit operands) and a QM31 weight, and proves the weighted sum of the table values over
all records. The index binds from the most significant bit down, in up to 16 phases of 8 rounds. Every
round emits the round polynomial at 0 and 2 to the cross-slice reduction tree and waits for the
challenge that the transcript hash returns. The chip carries 32 slices.

The block is implemented flat in ASAP7 and closes at 1.067 GHz at SS, 0.63 V, 100 C. After the A0
revision is signed off, a scripted ECO on its routed database takes the B0 stepping's tighter hold and
transition limits.

The specification is this plan together with two further documents: Sumcheck algorithm (every formula
of a pass, the beats and the treatment of non-canonical values) and Interface (ports, registers,
resets and the outcome of every contention case).

Units
-----

================== ====================== ==============================================================
unit               module                 function
================== ====================== ==============================================================
record ingest      sce_ingest             valid/ready stream into the cycle store, one record a clock
cycle store        sce_cycle_store        four index and four weight macros, record j in macro j mod 4
suffix builder     sce_suffix_builder     weight update, suffix terms, read-add-write into the build bank
suffix store       sce_suffix_store       eight macros, banks A and B, one macro per suffix term
prefix checkpoints sce_prefix             challenge capture, checkpoint registers and their update
multiplier array   sce_mul_array          NUM_MUL lanes of sce_mul31, fixed-priority job issue
round accumulator  sce_round_acc          fused bind and sum, round products, expanding table, beats
sequencer          sce_sequencer          pass, phase and round control, per-pass contexts, bank swap
APB                sce_apb_regs           registers in the clk domain
APB bridge         sce_apb_bridge         APB4 slave on pclk, request and acknowledge crossing
wrappers           sce_sram_256x128,      macro, clock gate, two-flop synchronizer, reset synchronizer
                   sce_clock_gate,
                   sce_sync,
                   sce_reset_sync
================== ====================== ==============================================================

Data flow of a pass
-------------------

- Records are written to the cycle store at one a clock. Record j sits at address j/4 of index macro
  I(j mod 4) and weight macro W(j mod 4).
- Each phase starts with a build. For every record the builder reads the index and the running weight
  u_j, multiplies the weight by the previous phase's eq-table entry (from phase 1 on), writes it back,
  forms the four suffix terms from the unbound index bits and adds weight times each term into the
  four arrays of the build bank.
- The banks swap and the round accumulator runs the eight rounds of the phase on the active bank. It
  sums the arrays for round 0, and for each later round binds them with the last challenge while
  accumulating the next round's sums. It multiplies the sums by the prefix values and emits the beat.
- The prefix unit captures each challenge and updates the checkpoints. After the phase's last
  challenge the round accumulator expands the phase's eq table into the freed entries of arrays 0
  and 1 of the active bank, where the next build reads it.
- The last phase ends with the eighth bind and the claim beat.

The suffix accumulate takes an update to each array every two clocks in phase 0, and consecutive
records can hit the same entry. The QM31 modular add and the forwarding mux therefore close in one
cycle.

Memories
--------

Sixteen ``fakeram_256x128`` macros (16.72 x 84 um, single port, all signal pins on M4 along the west
long edge) stand behind ``sce_sram_256x128``. Every macro input is driven from a flip-flop in the
macro's channel and every read word is captured in a flip-flop, so a request made in cycle c returns
registered data in cycle c + 3.

- Cycle store: index macros I0 to I3 and weight macros W0 to W3, 256 words each, so a pass holds 1,024
  records.
- Suffix store: A0 to A3 and B0 to B3. Macro k of a bank holds suffix array k. One bank is active and
  is read and bound by the round accumulator, the other is the build bank.
- Each bind reads two words and writes one, and the binds rotate among the arrays that the table
  needs, so no macro needs a second port.
- The eq table E_p of phase p is stored in arrays 0 and 1 of the bank that held phase p: entry c in
  array (c mod 2) at address 128 + c/2. The next build reads it there while it writes the other bank.
- The kit's simulation model ORs a write into the old word. Our testbench uses its own model with plain
  writes and X on an idle read.
- The Liberty view is typical only, so timing derates it by 10%. That gives about 240 ps from clock to
  read data at SS and 50 ps of input hold at every corner.

Multiplier array
----------------

``sce_mul_array`` holds NUM_MUL lanes (planned 4, accepted 3 to 6; the ID register gives the value).
Each lane is a three-stage 31-bit Mersenne multiplier (partial products, compression, final add and
fold). A job is an extension-by-base product (4 base products) or an extension-by-extension product
(12 base products, Karatsuba at the QM31 level). A job is issued over ceil(4/NUM_MUL) or
ceil(12/NUM_MUL) clocks on all lanes, and its result follows after a fixed latency, in issue order.
Clients in priority order are checkpoint update, bind, round products, expanding table and build.
A job in issue is not preempted. At NUM_MUL = 4 the array completes one extension-by-base product per
clock or one extension-by-extension product every three clocks.

Schedule and throughput
-----------------------

The figure is ``pass_cycles``, the clk cycles between the claim beats of two back-to-back passes of
1,024 records and 16 phases, with each challenge returned 16 cycles after its round beat is taken.
The goal is pass_cycles x NUM_MUL / 4 at most 160,000. The figure and its goal hold for every table,
and the bitwise tables take longest. The table gives the work of one pass in clocks for a bitwise
table, as planned before the first measurement.

========================================================= ======== ======== ======== ========
work                                                      3        4        5        6
========================================================= ======== ======== ======== ========
phase-0 build, one update per array every 2 clocks        2,048    2,048    2,048    2,048
phases 1 to 15 build, 1 ext-by-ext + 1 ext-by-base        92,160   61,440   61,440   46,080
binds of two arrays, 8,130 ext-by-ext                     32,520   24,390   24,390   16,260
expanding tables, 3,825 ext-by-ext                        15,300   11,475   11,475   7,650
round products, at most 8 ext-by-ext a round              4,096    3,072    3,072    2,048
round-0 sum passes                                        4,096    4,096    4,096    4,096
challenge turnaround and pipeline, 128 x 50               6,400    6,400    6,400    6,400
pass_cycles                                               156,620  112,921  112,921  84,582
pass_cycles x NUM_MUL / 4                                 117,465  112,921  141,151  126,873
========================================================= ======== ======== ======== ========

- Each table uses two of the four arrays (the bitwise tables arrays 0 and 1, LTU 0 and 2, EQ 0 and 3),
  and only those are bound. Array 0 is always bound because the claim beat carries it.
- Only the bitwise tables need the extension-by-base product of the build. LTU and EQ build at one
  extension-by-extension product a record.
- The next pass's records and phase-0 build run while the current pass finishes its last phase.
- At NUM_MUL 5 a job cannot use every lane, so 5 lanes buy nothing over 4 for the build. The count is
  set after the first synthesis, nearest 50,000 placed cells.

Challenge to checkpoints
------------------------

The top's transcript schedule allows 21 clk cycles without contention from a challenge's arrival to
updated checkpoints. After an x challenge the unit keeps r_x and PX = EQ_c r_x. After the y challenge
at most two extension-by-extension products remain (Sumcheck algorithm, Prefix checkpoints).

================================================== ====== ====== ======
step                                               3      4      6
================================================== ====== ====== ======
input flop, transport register, operand register   3      3      3
issue of two ext-by-ext products                   8      6      4
multiply and QM31 combine                          5      5      5
update and fan-out register                        2      2      2
total                                              18     16     14
================================================== ====== ====== ======

A job already in issue can delay a checkpoint job by ceil(12/NUM_MUL) - 1 clocks, at most 3, so even
with contention the bound holds at every NUM_MUL. An assertion in ``sce_prefix`` checks it in every
simulation, and our own script runs the testbench at NUM_MUL 4, 5 and 6 as well.

Clocks, resets and modes
------------------------

================ ======= ============ ==================================================
clock            port    period       domain
================ ======= ============ ==================================================
clk              clk     0.937 ns     everything but the APB side of the bridge
pclk             pclk    10 ns        APB side of the bridge, asynchronous to clk
================ ======= ============ ==================================================

- ``rst_n`` and ``presetn`` are active low. Both their assertion and their release pass through two
  flip-flops in their own domain, so every flip-flop resets synchronously. ASAP7 scan flip-flops have
  no asynchronous reset in any case.
- The handshake outputs (``rec_ready``, ``rnd_valid``, ``apb_pready``) are flip-flops that fall one
  edge before the logic behind them is reset. A neighbour therefore never sees a handshake output
  change between clock edges, and a transfer that completes before the reset acts is complete on both
  sides. An asynchronous gate on these outputs was rejected, because it could drop ``rec_ready`` inside
  the 470 ps that the fabric's flops rely on.
- Every clock gate's enable is forced on while its domain's reset is asserted, so synchronous resets
  reach gated flip-flops. The challenge input flip-flops are on the free-running clock, since a
  valid-only challenge is never resent.
- A reset must be held for 3 pclk cycles and 8 clk cycles (30 ns at the functional periods). In the
  clk domain that covers the two synchronizer stages, the edge that drops the handshake outputs, one
  edge of synchronous reset with every gate open, and margin. The bridge's request and acknowledge each
  cross two flip-flops in the other domain, so one full handshake needs 2 pclk and 2 clk cycles after the
  reset edge, which 3 pclk cycles cover.
- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` = 1 and
  ``test_mode`` = 1, which bypasses the reset synchronizers.
- Full scan in eight chains: chains 0 to 6 on clk and chain 7 on pclk. ASAP7 scan flip-flops have only
  an inverted output, so chains invert. No chain ends on a synchronizer's first stage.
- Clock gates (``sce_clock_gate``, ICGx1 with its test enable on ``scan_en``) sit on the builder, the
  round accumulator, the prefix checkpoints, idle multiplier lanes and the ingest staging. The layout
  places each as ICGx2 in SLVT, the same function in the tree's own threshold voltage.
- The register tree has a skew budget, checked on the final layout of A0 and B0 with sign-off's
  extraction by ``make clock-skew``, which ``make signoff`` runs. Arrivals are the mean of the early
  and late arrival at a register's clock pin.

  ================================================ ====== ====== ==========================================
  figure                                            SS     FF     derived from
  ================================================ ====== ====== ==========================================
  local skew, any register pair joined by a timed   30 ps  20 ps  SS: the 30 ps setup uncertainty, so that
  path                                                            skew costs a path no more than it. FF: the
                                                                  shortest scan hop (about 39 ps from clock
                                                                  to SI) less the SI hold time (about 7 ps)
                                                                  and B0's 10 ps hold uncertainty
  a gated branch's mean against the free tree's     10 ps  10 ps  a third of the SS local budget, leaving
                                                                  the rest to the spread inside two
                                                                  branches. The offsets lie in the wires
                                                                  under the gates, which are as slow at FF
                                                                  as at SS, so the figure holds at both
  whole clk tree, latest less earliest register     40 ps  40 ps  about 20 ps either side of the mean, from
                                                                  which the port budgets count: under half
                                                                  of sign-off's 47 ps port bar (5% of the
                                                                  period) at every corner
  ================================================ ====== ====== ==========================================

  The macro branch keeps its planned lead and is left out. Sign-off's own clock skew figure is the
  spread of one clock's register arrivals (the last row), the largest over modes and corners. It
  counts no pairs and no branches, and shows neither the gated branches' offsets nor local skew.
- Each clock gate drives a branch of its own, built by the tree builder below the gate, and taps the
  free tree where the arrival leaves room for that branch: on the release 1.2 A0 the gates take the
  clock at 184 to 247 ps at SS, about two thirds of the 327 ps insertion, and their branches add 58 to
  115 ps over registers spread 45 to 161 um. The gates of the multiplier lanes, whose registers lie
  within 50 um, sit latest (245 and 247 ps); gates whose registers spread 100 um or more, in the suffix
  builder and the round accumulator, sit earliest (184 to 191 ps).
- The tree meets the budget in three ways. Each clock gate is an SLVT cell like the tree's buffers, so
  its branch keeps its place against the free tree from SS to FF (the RTL's RVT gate arrived 11 ps late
  at SS and 15 ps early at FF). The builder is asked for 3 ps more latency on the free tree's
  registers than on the gated ones, because routing delays the gated branches, whose registers span up
  to 160 um, by about 5 ps more than the builder's estimates. Every level of the tree above the
  registers gets the double-width rule, the gated branches' own levels included.
- Since release 1.4, A0's tree takes only BUFx12f, BUFx16f and BUFx24, so that B0, which keeps the
  tree, stays under its 120 ps without any tree buffer resized after the builder has balanced the
  branches; with these buffers A0's free tree asks for 2 ps (clock tree with spare islands run record).
  The grade keeps the full buffer list.
- The scan chains follow the clock branches, so a shift hop crosses branches only where one branch
  ends and the next begins (36 hops of 12,300).
- The macros' clock pins hang on their own branch of the tree, about 40 ps ahead of their channel
  flip-flops at FF in mean arrivals. Their 50 ps input hold is then met without hold cells, and read
  paths gain the same time. The branch is tuned on placement estimates; routed, the lead is 36 to 49 ps
  in mean arrivals, and the hold check, with its early and late derates, sees 12 to 20 ps of it.

Timing budgets
--------------

All figures are at SS 0.63 V 100 C with 5% OCV on cells and nets, 10% on the macros, 30 ps setup and
5 ps hold uncertainty. Hold is also checked at FF.

============== ============= =============== ===============================================
interface      input delay   output delay    note
============== ============= =============== ===============================================
ingest         470 ps        470 ps          west edge, first flop within a short reach
challenge      330 ps                        notch edges, adjacent neighbour
round output   470 ps        470 ps          south edge
APB            4 ns          4 ns            on pclk
============== ============= =============== ===============================================

- Port delays count from the mean clock arrival at the registers. Every input is driven by
  BUFx4_ASAP7_75t_R and every output loads 5 fF.
- A 937 ps cycle less 30 ps uncertainty and 5% derate leaves about 860 ps for a flop-to-flop path.
  An input at 470 ps leaves about 390 ps, so inputs land in a flop near their pins and outputs leave
  from flops.
- A macro read leaves about 620 ps from clock to the channel flop, which holds only routing.
- Data transition is at most 160 ps for A0. Nets whose drivers B0 freezes (flops, macros, clock gates,
  tree) are repaired to 120 ps already in A0, because B0 cannot resize them.

Early selects
-------------

The placement of the frozen RTL missed the period by 130.5 ps before setup repair, 14% of it. Every
leading path had one form: a state, pointer or client register was decoded, the decode was buffered
to 15 to 25 loads, and only then did a 31-bit modular add start, all in one clock. Each such select is
now registered one clock earlier from the next value of the state it decodes, one copy for each 32-bit
limb, so that the add starts behind a flip-flop. Each copy has an assertion that it equals the original
decode in every clock in which it is used, which the testbench checks at NUM_MUL 3 to 6. Ports,
memories, the multiplier latency and the schedule are unchanged.

- Suffix builder addends. The pending head pointer, the weighted and bitwise selects and the term bit
  that chooses between u_j(p) and zero are held as one-hot registers for each limb and lane, so each
  addend is an AND-OR of the product and the pending entries.
- Suffix builder forwarding. The choice among zero (an untouched entry), the last write, the older write
  and the read data is made a clock earlier as three one-hot registers for each limb and lane. The
  compare was already made a clock early, and back-to-back updates of one entry still forward.
- Suffix store write data. The write data register of each macro follows the round accumulator only
  while it writes that macro, and the builder's word otherwise, so the late builder valid no longer
  selects it. The two sides never use one macro in the same clock, and the macro ignores data outside
  a write.
- Prefix checkpoints. The seven operand selects of the BL_c and EQ_c update are registered from the next
  values of the result count, the accepted challenge and the table. The request and result timing, and
  with it the 21-cycle challenge budget, is unchanged.
- Multiplier array. Each lane holds one-hot x and y operand selects, loaded a clock ahead from the next
  issue count and job kind.
- Round accumulator. Every bind, table and round-product job returns exactly mul_job_clocks(NUM_MUL, 1)
  clocks after its acceptance, so a shift register of accepted job kinds and round tags names the
  client of each result one clock early. The adder's operand selects and the lane 1 write select into
  the suffix store are registered from it.

Floorplan
---------

The outline is a W x H box with its northeast corner cut away, W/3 wide and 2H/5 tall, for the
transcript-hash block that two slices share. Its area is 13/15 of W x H. Utilization is standard cell,
tap and macro area over that L-shaped core, and starts at 53%.

- With 22,471 um2 of macros and about 8,000 um2 of cells the core is about 57,500 um2, so W x H is about
  66,300 um2, near 295 x 225 um. The flow computes A0's outline from the synthesized area. The speed
  grade takes A0's box as a setting of its level (Speed grade 9600).
- The cycle store stands in one row along the north edge of the west arm, in four facing pairs (I_k in
  MY, W_k in R0) whose 12 um pin channels open south, with 10 um kept between the row and the notch.
  The row needs about 197 um, so W is at least 295 um and 2H/5 at least 88 um.
- The suffix store stands in one row on the south edge, one 1.08 um halo above the core edge, in four
  facing pairs (A_k in MX, B_k in R180) whose read data pins face north.
- Signals route on M2 to M7.

We place the units by the data flow. Records enter on the west edge and are written into the cycle
store. The suffix builder reads the cycle store, asks the multiplier array for products and writes the
suffix store. The round accumulator reads the suffix store, binds and sums through the array, and
sends the round polynomial to the south pins under the notch, where the APB also sits. The challenge
enters at the notch's inside corner and reaches the checkpoint logic. The read and write buses of the
sixteen macros therefore run east or west, most of them along the band between the macro rows, so the
band's horizontal tracks are the scarce resource.

The placer is given no fences: the density target, the pins and the macro channels place the units.
The table gives where they came to stand in the signed-off A0 run (median register positions), and
no script holds them there.

================== ================================================= ==========================================
unit               place in the signed-off A0 run                    reason
================== ================================================= ==========================================
cycle store        north row and its channels, x 24 to 123 um        written from the west pins
suffix store       south row and its channels, x 28 to 163 um        written by the builder, read by the
                                                                     accumulator
ingest             west edge and the west end of the band            beside the record pins
suffix builder     band, x 26 to 166 um                              reads one row and writes the other
checkpoints        east end of the band, by the notch corner         the challenge pins are on the notch edges
round accumulator  east end of the band and west of the east region  reads the suffix row, feeds the array
multiplier array   east region under the notch, x 214 to 282 um      shared by builder, checkpoints and
                                                                     accumulator
APB, synchronizers south edge under the notch                        beside their pins
sequencer          spread from the band to the east region           few registers, wide fan-out
================== ================================================= ==========================================

- Both macro rows stand on their edges of the core, the suffix row one 1.08 um halo up, so that the band
  between them is as tall as the outline allows (59 um).
- The placer's target density is the design's own cell density over the rows that the macros leave,
  times 1.32 for the cells that repair and the clock tree add (0.38 for the current netlist). Cells then
  spread over the whole L, the region under the notch included.
- The south pins are spread evenly over the south edge under the notch: round output first from the
  west, then clocks, resets, scan and APB.
- Global routing at the stock reserve (a quarter of each layer) leaves 70 gcell edges over the adjusted
  capacity on the first pass and 53 after repair, each by one track and all within the reserve, and
  detailed routing ends without violations. About a third of them lie along the south edge under the
  east suffix pairs, where the round accumulator's write data reaches the write-data registers low in
  the channels. The rest are at the channel mouths of pairs 1 and 2. This is open.
- Two stronger means were tried and dropped, because they cost more than they gained: a region that holds
  the round accumulator, sequencer and APB under the notch (setup at placement 145 ps worse at the same
  density), and partial blockages over the channel mouths (more overflow, since the same wires only grew
  longer). Wider channels, a higher suffix row and more router rounds gave more overflow or none less.
  The trials are in the floorplan run record.

Power
-----

M1 and M2 rails, M5 and M6 straps (over the macros too, joining their M4 supply stripes), M7 straps
sparse enough to leave signal tracks, and M8 and M9 straps that carry the block's supply pins. The
macro rows draw the most: a facing pair takes 8 mW (4 mW a macro at SS) over 3,817 um2 with its channel,
about 2.3 W/mm2, or 3.7 uA/um2 at 0.63 V.

The static drop of a mesh fed at points on a square pitch a grows with J rho a^2, where J is the
current density and rho the effective sheet resistance of the top straps. With bumps 40 um apart, M8 and
M9 straps of 1.6 um at a 20 um pitch (about 5 ohm a square effective) and the macro rows' density, the
top mesh drops about J rho a^2 ln(a / r) / (2 pi), with r about 8 um for a bump's footprint:
3.7e-6 A/um2 x 5 ohm x 1,600 um2 x 1.6 / 6.3, or 7.6 mV. The straps and rails below add about as much
again, so we estimate 15 mV, 2.4% of 630 mV, under the 3% limit. This is an estimate. The sign-off drop analysis at SS, with each rail fed at bump points on a
40 um pitch and 4 mW for each macro, decides, and the macro rows get denser straps if it is close.

Size
----

The plan first counted about 51,500 cells as placed (16,000 for the multiplier array at NUM_MUL = 4,
9,000 for the round accumulator, 8,000 for the macro channels, 6,000 for the builder, 5,000 for the
tree, repair and hold cells, and the rest for the smaller units). Synthesis gave 84,525 cells at
NUM_MUL = 4. After the round accumulator, the prefix unit and the builder were reworked for area it gave
55,528 at NUM_MUL = 3, which also meets the throughput goal, and the early selects brought it to 55,543
(12,308 registers). Every lane count is above 50,000.

The measured size replaces the estimate. ``scripts/cell_account.py`` counts every cell class of the
signed-off A0 run of release 1.2 (layout of commit 88226c1) at each stage, without taps, endcaps and
fill:

======================================== ========= ========= ====== ====== ====== =======================
class                                    synthesis placement setup  tree   routes answers
======================================== ========= ========= ====== ====== ====== =======================
registers, clock gates, tie cells        12,345    12,364    12,364 12,364 12,364 the RTL
synthesis logic                          32,960    32,960    32,960 32,960 32,960 the RTL
inverters on a scan flop's QN            5,288     5,040     4,851  4,821  4,804  register polarity
other synthesis inverters and buffers    4,950     4,810     4,728  4,717  4,699  the RTL
timing buffers                                     5,932     5,464  5,480  5,536  the clock period
timing inverters after an inverter                 9,917     9,067  9,040  8,677  the clock period
other timing inverters                             8,644     7,752  7,758  7,654  the clock period
design repair buffers                              1,377     869    902    1,226  slew and load limits
port buffers                                                        726    726    port budgets
clock tree buffers                                                  1,108  1,108  clock skew and slew
hold cells                                                   5      8      827    hold at SS and FF
total                                    55,543    81,044    78,060 79,884 80,581
======================================== ========= ========= ====== ====== ====== =======================

- The scan flip-flops of ASAP7 have only an inverted output, and synthesis keeps each register's true
  value so that the equivalence check pairs registers by name. That costs about 5,000 inverters.
- The timing-driven placer adds 24,493 cells for the clock period, three quarters of them inverters,
  and 8,677 of those still stand after another inverter in the routed layout: they are inverter pairs
  that serve as repeaters on the long wires of the spread placement and on wide selects. Setup repair
  and the later stages take 6,200 of them out and add 2,700.
- Two trials turned these off. Without inverters in the placer's repair (buffers only), the routed
  design had 3,800 fewer cells, but placed WNS before setup repair fell from -40 to -71 ps and setup at
  global route from +37 to +18 ps. Without the placer's repair, on the frozen RTL, placed WNS before
  setup repair was -499 ps against -201 ps with it. Both are in the floorplan run record.
- Every class answers a limit of the specification, so no repair was turned off. Design repair also
  holds the nets of drivers that B0 freezes to B0's 120 ps (design review R4). Hold repair pads to
  A0's own limit (Sign-off and the B0 ECO).
- The routed A0 holds 80,581 standard cells, 9,825 taps and endcaps and 16 SRAM macros. Its standard
  cell area is 11,059 um2, 1.34 times the synthesized area. Release 1.0 held 84,690, almost all of the
  difference in hold cells (4,691 against 827) that repair at the clock tree stage and padding beyond
  the margin had placed; release 1.1 held 80,430 with 1,206 hold cells, most of them on scan hops
  between clock branches.
- The outline follows the synthesized area at 53% utilization. The early selects added 182 registers,
  and the die box grew from 68,477 to 68,637 um2, which leaves 363 um2 to the goal of 69,000 um2, or
  about 160 um2 of further synthesized cells. Any further register is counted against that.

Sign-off and the B0 ECO
-----------------------

A0 is signed off with ``signoff`` on the base limits. B0 is a script on A0's routed database with
hold uncertainty 10 ps at both corners and data transition at most 120 ps, setup uncertainty
unchanged. The clock tree, macros and flip-flops are frozen. B0 adds at most 3% more instances than
A0 holds, counted without taps and fill (about 2,400), and moves no cell by more than 2 um. B0 mends
hold first by resizing delay cells in place and only then with new ones, and transition by resizing
before buffering. The ECO is a scripted stage (``eco/``) on a copy of A0's routed database, with its
own sign-off configuration, and ``make signoff`` builds and signs off A0 and then B0.

A0 is closed at A0's own limits. What it keeps for B0 is room, not B0's margin:

- Hold margin. Hold is repaired to 5 ps over the SDC's hold uncertainty, in A0 (5 ps) and in the ECO
  (10 ps) alike. The figure is measured: on the 1,000 worst hold ends of the release 1.1 layout, the
  flow's extraction, which counts one layer of surroundings, read at most 4.75 ps more slack than
  sign-off's (extraction correlation run record); on release 1.2 it read at most 3.1 ps more at FF
  (``make hold-correlation``, hold correlation run record). B0's uncertainty plays no part in A0's
  margin. flow/corners.tcl holds the figure for every stage that repairs hold.
- Where hold is repaired. Global routes read up to 15.9 ps more hold slack than sign-off on the same
  ends, so A0 repairs hold on global routes and again after detailed routing, on the flow's
  extraction (the post-route hold stage), each time at the ends that miss the margin and no others.
  The clock tree stage repairs none: its placement estimates read the register tree's clock about
  15 ps early against the macro branch, which put 480 needless hold cells on SRAM inputs in release
  1.0 (SRAM hold run record).
- Delay cells that can be lengthened. A0's hold repair uses the three shorter delay cells (HB1 to HB3)
  only, so each one has a longer cell of the same Vt, one site (0.054 um) wider, that the ECO can put
  in its place where setup keeps 10 ps. The release 1.2 A0 holds 132 HB1, 647 HB2, 59 HB3 and no HB4
  (release 1.1: 294, 701, 214). Few of them sit on the paths that B0 needs to mend, since A0 pads
  only the ends that miss its own margin: on release 1.2, 1 of the 20 ends under the ECO's margin at
  FF had one (3 of 288 on release 1.1), and the ECO lengthened it.
- Whitespace. The placement density (0.38 of the free rows) leaves about half of every region's sites
  free, the macro channels included, and no hold cell is packed in advance. The ECO measures it where
  it is needed: for every end that misses hold under B0's constraints, the free sites within 2 um in
  gaps that take a delay cell. On the release 1.1 A0, the 22 ends that miss hold under B0 had 558 to
  812 such sites (median 688). On the release 1.2 A0 no end misses hold under B0 (the worst is +1.4 ps
  at FF), and the ECO's new delay cells stand within 0.47 um of their ends.

Speed grade 9600
----------------

``sce_slice_9600`` is the same slice for memory parts at 9,600 MT/s. Its core clock is one-eighth of that
rate, 1.2 GHz (0.833 ns), so the fabric still feeds it without rate matching. It is a new tapeout after
the B0 stepping and closes in one pass at B0's limits, with no ECO revision. It is configured in
signoff/sce_slice_9600.toml, and the flow builds it with ``make LEVEL=sce_slice_9600`` into its own
build folder.

=============================== ========================================= =========================================
figure                          sce_slice (A0)                            sce_slice_9600
=============================== ========================================= =========================================
clk period                      0.937 ns                                  0.833 ns
hold uncertainty                5 ps (B0 10 ps)                           10 ps at SS and FF
data transition                 160 ps (B0 120 ps)                        120 ps
ingest, round output            470 ps in and out                         418 ps in and out
challenge                       330 ps in                                 293 ps in
macro power for power and IR    4 mW                                      4.5 mW
pass time at four multipliers   160,000 cycles                            160,000 cycles and 84,400 ns
die box                         297.32 x 230.85 um from 53% utilization   the same box, notch, core and pins
=============================== ========================================= =========================================

Setup uncertainty (30 ps), APB (4 ns on pclk), the shift mode at 100 MHz, the ports, the sixteen
macros, NUM_MUL = 3, scan in eight chains and clock gating are unchanged. The port budgets keep the share
of the cycle that each interface has at 1.067 GHz, since the neighbours are built to the same grade.

The grade is the RTL of ``sce_slice`` with the define ``SCE_GRADE_9600``. Each difference below is
written so that ``sce_slice`` elaborates exactly as before, and A0's synthesized netlist keeps its
SHA-256 with the define absent. The locked testbench runs unchanged on the grade's design file.

Starting point
~~~~~~~~~~~~~~

Sign-off's SS setup report of release 1.2's A0, read with the period at 0.833 ns, leaves 455 register
ends under zero and 2,511 within 50 ps of it. The release RTL placed with the grade's constraints
(commit ceaced8, ``make detail_place LEVEL=sce_slice_9600``) misses by 147.8 ps before setup repair.
That placement still sized its box from the synthesized area (297.32 x 232.47 um), so its figures
are a guide to the paths and not to the grade's box.
Synthesis at 0.833 ns already builds faster adders, so the groups that remain are those where a wire or
a fan-out, not the arithmetic, sets the time:

============================================================= ========= =====================================
group, start to end                                           worst ps  cause
============================================================= ========= =====================================
array result valid to the builder's and cycle store's writes   -147.8    one flop fans out across the die
builder's pending select and the array result to the sum       -132.4    select and product reach the add late
round accumulator's round to the suffix store's address        -99.1     select crosses the band to the channel
array job register to the lanes' first rows                    -93.6     job register fans out to every lane
builder and round accumulator requests to the job register     -81.8     client selects ahead of the job mux
array result to the checkpoints (BL_c, EQ_c)                   -79.1     wire from the array, then an add
lane selects (y_pick, x_pick) to the first rows                -60.8     one select drives 31 rows
============================================================= ========= =====================================

Pipeline changes
~~~~~~~~~~~~~~~~

We fix each group at its cause and add a clock only where the logic or the wire needs one. Early
selects (Early selects section) and registered copies of a valid beside each consumer cost no cycle.

- Result valid. The array gives each client its next clock's result (valid, client and tag from the
  combine registers), and each client registers its own decoded valid beside itself.
- Lane operands. Each lane registers its x and y operands after the pick, so the pick mux and the job
  register's fan-out get a clock of their own. A lane has four stages, and every product returns one
  clock later.
- Checkpoint result register. A register beside the checkpoints takes each product on arrival, already
  rotated and complemented as the update's third operand, so the wire from the array ends in a flop and
  the update's carry-save step and modular add start there. Each update reads and writes the
  checkpoints in one clock, so a result one clock behind another (a base product after an extension
  product, at NUM_MUL 4 and up) needs no forwarding. Splitting the add from the write instead would
  have kept the wire and about 560 ps of update logic in one clock.
- Builder. Each lane adds from an addend register of its own, loaded a clock ahead, so the lane reads
  its entry one clock earlier to keep the sum beside its product, and a product register feeds the
  weight write-back. The store requests, the multiplier requests (valid and both operands) and the
  zero fill's first-touch lookup leave from registers. The suffix accumulate's modular add and
  forwarding mux still close in one cycle, and back-to-back updates of one entry still forward.
- Round accumulator. The term kind, table arrays, rotation, prefix operands and fold mode are
  registered from the next term number, the bind, table and round-product requests leave from flops,
  the fold takes its own copy of the read word, and the write-data and read-word muxes take one-hot
  selects.
- Cycle store and ingest. The read mux takes one-hot bank selects, a copy for each limb. ``rec_valid``
  reaches only the staging registers, and the handshake state runs a clock behind the pins with a
  down-count of the records left (Interface, Passes).

Every job returns after the fixed latency of ``mul_job_clocks``, from which the builder and the round
accumulator take their timing, so they follow the lane stage without other change.

Challenge to checkpoints
~~~~~~~~~~~~~~~~~~~~~~~~

The bound stays at 21 cycles at every NUM_MUL. Cycles count from the edge that samples the challenge
to the edge that loads the last checkpoint register, for a y challenge with two products. Counted so,
the release takes 17 cycles on the path at NUM_MUL 3 and up to 3 more while a job already in issue
finishes, 20 in all. The assertion in ``sce_prefix`` reads one less at the load and fails at 21, which
is the same bound. The lane stage and the result register add 2 to the path, so the grade wins them
back on the same path.

- The first checkpoint request is raised from the accepted challenge itself, not a clock later from the
  request counter. The counter then loads the number of products less the one taken in that clock.
- While the challenge's input flop or transport register holds a challenge that the window will
  accept, the array accepts no new job of lower priority. A job already in issue then delays the checkpoint job by at most
  ceil(12/NUM_MUL) - 3 clocks, one at NUM_MUL 3 and none above.
- The bound's assertion fires on the clock that loads the checkpoint register, so that it counts the
  result register's clock.

========================================= ====== ====== ====== ======
cycles                                    3      4      5      6
========================================= ====== ====== ====== ======
release path                              17     15     15     13
lane operand register                     +1     +1     +1     +1
checkpoint result register                +1     +1     +1     +1
request from the accepted challenge       -1     -1     -1     -1
grade path                                18     16     16     14
job in issue, release                     3      2      2      1
job in issue, grade with the hold         1      0      0      0
grade worst case                          19     16     16     14
========================================= ====== ====== ====== ======

The pass-time goal binds the grade at NUM_MUL 3, the lane count that it is built with: 84,400 ns at
0.833 ns allows 135,094 pass cycles. The bitwise tables miss it. The build, binds and expanding tables
of one bitwise pass issue 139,980 clocks of multiplier jobs at NUM_MUL 3 (table above), so no schedule
of this array meets it, and more lanes do not help because the goal scales by NUM_MUL / 4. Measured
pass cycles (``make pass-time``):

====== ================ ================ ===========================
table  A0 (0.937 ns)    grade (0.833 ns) grade at four multipliers
====== ================ ================ ===========================
AND    165,213          165,433          103,354 ns
OR     165,221          165,441          103,359 ns
XOR    165,221          165,441          103,359 ns
EQ     110,675          111,155          69,444 ns
LTU    133,448          133,953          83,687 ns
====== ================ ================ ===========================

A0 stays within 160,000 cycles at four multipliers on every table (123,916 on XOR), and so does the
grade. Meeting 84,400 ns would need a cheaper extension product in the array (nine base products, by
Karatsuba at the CM31 level as well) and extension-by-base jobs packed onto free lane slots; by the
table's counts the first alone leaves about 137,000 pass cycles. The hold costs a few clocks of
lower-priority issue per challenge, and the lane stage and the result register a clock per dependent
product, 220 to 505 cycles a pass against A0 in the table. At other lane counts the fixed in-flight
limits of the builder and the round accumulator cost more (about 26 clocks a round at 6). On the
workload's two XOR passes the lane-count bench (``make bench-num-mul``, in CI at commit ea5b926) gives
124,094, 124,094 and 107,304 pass cycles on A0 at NUM_MUL 4, 5 and 6, and 126,617, 126,617 and
112,091 on the grade, so at NUM_MUL 6 the cycle goal is missed as well (160,956 and 168,137 at four
multipliers). Both levels are built at NUM_MUL 3. The assertion in ``sce_prefix`` holds the
21-cycle bound in every run of both levels, and the lane-count bench runs the grade at NUM_MUL 4, 5
and 6. The locked testbench never has a lower-priority job in issue when a challenge arrives, so a
unit test of the prefix unit and the array under random contention (``make unit``) measures both
terms at NUM_MUL 3 to 6 for both levels: its worst cases equal the table.

The capture stage's hold is qualified by the window of the next clock and the transport stage's by
the window, so a challenge outside the window, which the top sends in any number for the other
slices, changes nothing but ``ERROR.CHAL_UNEXPECTED``. A second unit test feeds such challenges in every cycle, every second cycle and at random to one of two
copies of the prefix unit and the array, and requires both copies to take the same jobs in every
cycle.

Clocks
~~~~~~

The register tree keeps the budget of Clocks, resets and modes, checked again at 0.833 ns. Local skew
stays 30 ps at SS (the setup uncertainty). At FF the budget of 20 ps covers the scan hops of RVT
flops (about 39 ps from clock to SI, less 7 ps of SI hold and the 10 ps uncertainty), but an SLVT scan
flop gives about 30 ps, which leaves about 9 ps once the 5 ps repair margin is counted. Hold repair
therefore also pads hops inside a branch, and the run record counts the hold cells on scan inputs by
hop kind. The spread of 40 ps is under sign-off's port bar of 5% of the period (41.7 ps).

The free tree's mean insertion at SS is 327 ps on release 1.2, and the 5% derates on the part that two
registers do not share cost its worst path about 28 ps, 3.4% of the grade's period. The same die and
sink count set the tree's depth, so we hold the insertion at or under 320 ps at SS, which limits that
cost to about 30 ps, and the clock tree record reports insertion, OCV cost and clock power against it.
The grade of release 1.3 read 327.9 ps (``make clock-skew`` on sign-off's extraction), 7.9 ps over
that target, with 29.7 ps of OCV on its worst setup pair; its BUFx24 trunk, which its 120 ps limit
needs, added to the insertion. With the spare islands, one gated branch's first net ran 95 um from its
buffer and read 129.6 ps, over the 120 ps limit, so the grade now bounds the wire between two tree
cells at 80 um. That bound adds buffer levels on the long runs of the L: 374.6 ps at sign-off, with
33.6 ps of OCV on the worst setup pair, 4.0% of the period (clock tree with spare islands run record).
At 60 um the insertion was 432.1 ps. The target is therefore restated from this cause: the grade's
free-tree insertion is held at or under 380 ps at SS, which limits the OCV cost to about 34 ps; the
grade's setup slack at sign-off (+38.8 ps) already counts it.

The macro branch keeps its planned lead of 40 ps at FF on every macro. Release 1.2 left two suffix
store macros at 34 ps, which took 78 hold cells at A0's 5 ps. At 10 ps the grade needs the full lead.
The flow tunes the grade's branch for each macro, and ``make sram-hold`` reports it.

Margins
~~~~~~~

- Hold. The grade repairs hold to 5 ps over its own 10 ps uncertainty, the margin of A0 (release 1.2's
  flow extraction read at most 3.1 ps more hold slack than sign-off at FF on the 1,000 worst ends). On
  the grade's own routed layout ``make hold-correlation`` read the flow at most 2.6 ps over sign-off at
  FF and 3.3 ps at SS, so 5 ps stands.
- Transition. The grade's extraction counts two metal layers of surroundings, and it repairs every data
  net 11% under 120 ps, to 106.8 ps. Over every data net above 80 ps of release 1.2's A0 and B0,
  sign-off read at most 1.112 times the flow's transition at that depth, which needs 10.1%
  (``make slew-correlation``, transition correlation run record). At one layer the ratio was 1.303,
  from M7 wires under the M9 straps and M2 along the south edge. A0 and B0 keep one layer, so that they
  build as released.
- Hold at 10 ps on scan hops. Release 1.2's routed layout read with the grade's constraints has 12 of
  12,308 scan inputs under the 5 ps margin at FF, all inside one branch, so hold cells land on a few
  hops of both kinds.
- Hold at the macro inputs. The 50 ps input hold and 10 ps uncertainty leave the 40 ps lead to cover
  the launching flop's clock to output at FF, which the hold check sees as 12 to 20 ps after derates.
  Delay cells take the rest, and ``make sram-hold`` counts them.

Power and floorplan
~~~~~~~~~~~~~~~~~~~

The floorplan is A0's: the same box, notch, macro rows, pins and power grid. The flow takes the box as
a setting of the level rather than sizing it from the synthesized area. Utilization is what the box
gives with the grade's cells and is reported, not set.

Static IR drop scales with power. Release 1.2 draws 137.0 mW at SS, 64 mW in the macros and 73 mW in
the logic. The grade's macros draw 72 mW, and its logic about 73 x 1.125 (clock) x 1.13 (cell area)
= 93 mW, 165 mW in all, so release 1.2's 2.41% becomes about 2.9%. Where the worst spot follows the
logic alone it reaches about 3.06%, over the 3% limit. The grid is therefore measured at the grade's
first routed layout with sign-off's drop analysis, and the straps over the band are made denser if the
drop is above 2.8%.

Size
~~~~

Synthesis of the release RTL at 0.833 ns gives 57,092 cells against 55,543 at 0.937 ns. The pipeline
changes add about 850 registers (192 lane operand flip-flops, 128 for the checkpoint result, valid copies and
early selects), each with a scan inverter. Timing repair grows with the tighter clock. We estimate
90,000 routed cells and about 12,500 um2 of cell area, which gives about 60% of the L-shaped core
(58,500 um2). Sign-off's planned size is 100,000 cells; the grade stops for a look at the cell account
(``scripts/cell_account.py``) if it routes above 95,000.

The signed-off grade routes at 96,019 cells and 12,682 um2 (60.6% of the L-shaped core). The account
gives 13,630 registers (1,322 more than A0), 32,022 timing buffers and inverters (about 10,000 more
than A0) and 857 hold cells. Every class answers the clock or a limit, as in A0, so no repair was
turned off; the estimate missed the timing repair that a 0.833 ns clock draws on the same wires.

Spare cells and revision B1
---------------------------

Every layout carries spare cells in its base layers, so that a late change of function can be made in
the metal layers alone, and the ID's revision byte is wired from tie cells that a metal change can
swap. Revision B1 of B0 proves both: it changes function with new wiring only.

Islands
~~~~~~~

The flow places spare islands after the first global placement, on legal sites in free row space, and
fixes them there, so that the timing-driven placement, repair and legalization work around them. The
islands sit at the centres of tiles about 28 um a side over the standard-cell rows, which puts every
standard cell within about 20 um of one. A plain grid of 28 um left cells in the SRAM pin channels up to
38 um from an island, so the rows are grouped into zones of equal free stretches (the two macro rows
with their channels, the band between them, the arm under the notch) and each zone is cut into tiles.
A0 holds 67 islands, 1,091 spare cells, 1.36% of its instances and 1.27% of its cell area, and no cell
lies more than 18.1 um from an island (``make spare-check`` on the layout of release 1.4).

====================== ==============================================================================
island                 cells
====================== ==============================================================================
every island           two scan flops on the free branch of ``clk``, NAND2x1, NOR2x1, AND2x2, OR2x2,
                       INVx1, AOI22x1, OAI22x1, XOR2x1, BUFx4, HB1xp67, HB3xp67, TIEHIx1, TIELOx1
under the notch        two of each gate, NAND3x1 and NOR3x1, two BUFx4, two scan flops on ``clk`` and
                       two on ``pclk``, the delay cells and the ties
====================== ==============================================================================

- Every gate is x1 or stronger, so that a spare can drive the 20 to 50 um that a patch may need. BUFx4
  is the smallest buffer that drives 50 um of M2 into five inputs within 107 ps at SS, the grade's
  repair target 11% under 120 ps. The kit's only delay cells are the HB cells, all xp67, and they serve
  only on short hold nets.
- Gate and tie inputs are tied to the island's TIELO, and gates and ties are kept (dont_touch), so that
  no repair sizes, removes or uses them. The flops take their data input from the same tie and are left
  to the tree builder, which stops on a kept flop; the scan stitching puts them in the chain of their
  clock branch.
- The islands under the notch serve the APB registers, the bridge and the sequencer, where a change of
  register function lands. The review's estimate for B1 was about eight gates and a clk flop there.
  B1's first mapping also needed taps with repeaters from there, and used the notch islands' AND2 and
  OR2 gates as buffers, so these islands hold a second BUFx4 since release 1.4.

Revision ties
~~~~~~~~~~~~~

Each bit of ID[15:8] is driven by a kept tie cell of its own behind the wrapper ``sce_revision``, so
that synthesis cannot fold the byte into the read multiplexer. The flow places each one legally where
global placement put it, beside the read path, with a spare tie of the other polarity on the next sites
of the same row. A0, B0 and the grade read 0x01; a change of revision moves a bit's one wire from one
tie to the other.

Closure with the spares
~~~~~~~~~~~~~~~~~~~~~~~

A0's die box, notch, rows and pins stay as in release 1.2. The spares take whitespace, and the
floorplan check reports utilization with and without them. A0, B0 and the grade are closed again at
their own limits. Their synthesized netlists and final DEFs change for this reason, so the speed grade
section's rule that ``sce_slice`` synthesizes as released dates from release 1.3. Since every layout is
built again, A0 and B0 extract at two layers of surroundings, as the grade does, and the B0 ECO repairs
transition 11% under 120 ps. The B0 ECO keeps its rules and uses no spare.

Revision B1
~~~~~~~~~~~

B1 is B0 with the three changes of the interface's revision note: ID 0x02, ``CHAL_UNEXPECTED`` only in
the round phase, and ``START_REJECTED``. Its RTL and testbench are patches in eco/ that make applies to
a copy; the testbench patch is written from the revision note, apart from the RTL patch, and the lock
does not cover it. The copy is synthesized for reference. ``make b1`` then works on B0's final
database:

- A script maps the difference onto the spares nearest the changed logic, by signals that it names by
  registers and synthesized cells of B0's netlist. No cell is added, removed, moved or resized.
- ``CHAL_UNEXPECTED`` takes one AND2 on the flag register's next state with ``STATUS.ROUNDS``.
  ``START_REJECTED`` takes a spare clk flop near the ERROR register and 11 gates (set, clear, reset
  and the read of PRDATA[4]). The two revision bits move to their partner ties.
- Every signal read from B0 goes through a spare buffer (or an AND2 or OR2 with joined inputs) from
  the island nearest its driver, with repeaters every 40 um: B0's x1 drivers cannot take a patch's
  wire, and B1 cannot resize them. Each such signal is found by a pin of B0's netlist and checked
  against its function by simulation, since timing repair can leave a synthesized net inverted.
- Only the changed nets are routed. In a scratch layout every other net becomes special wiring, so the
  router cannot move it, and the new wiring is spliced into the patched DEF. A check compares the
  final DEF with B0's: only the changed nets may differ.
- B1 extracts at two layers of surroundings. Its sign-off configuration holds B0's base layers, pins,
  outline and clock tree frozen, and checks equivalence against the copy's synthesis.
- The record lists the spares used, the masks that changed (B0's and B1's GDS compared layer by layer),
  the slack and transition of each changed net, and the DRC draws (``--seed``) that cover every 10 um
  window that a changed net crosses.

B1 leaves unchecked what no revision of metal can change: the base layers' own timing, which B0's
sign-off covers, and scan through the used spare flop, which keeps its chain position. Its coverage
and mutants run on the copy in ``make signoff``, not in CI.

Status
------

The RTL was frozen at the first signed-off layout (NUM_MUL = 3). That layout's placement missed the
period by 130.5 ps before setup repair, against a bound of 47 ps, which is the reason for the one change
since: the early selects. With them the A0 run places at -40.3 ps before setup repair. A later RTL
change again needs a reason from a report, a review or a failing test, and the coverage bar is held in
every CI run.
