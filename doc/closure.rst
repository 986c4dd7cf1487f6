Closure
=======

Two revisions of ``sce_slice`` are handed over. A0 is built by the flow from the RTL. B0 is a scripted
ECO on A0's routed database that meets the B0 stepping's tighter hold and transition limits. A third
layout, the speed grade ``sce_slice_9600``, is built by the flow from the same RTL with its define.
Revision B1 is B0 changed in metal alone, on spare cells that every layout now carries. All four are
built and signed off by one ``make signoff``.

The sections A0, B0 and Speed grade 9600 give the closure of the layouts of release 1.3, without
spares. The layouts with spare islands are closed in the section of that name, and B1 in its own.

A0
--

Start
~~~~~

The first routed layout passed sign-off, but on margins that a block owner would not hand over.
Placement missed the period by 130.5 ps before setup repair, and the placement stage's repair closed
it. The logic was packed into the band between the macro rows while the region under the notch stood
nearly empty, and global routing at the stock reserve left 467 gcell edges over capacity, so the first
layout was routed with the reserve on M4 and M6 cut to 0.15. It held 82,898 cells against a planned
50,000, and the north macro row's clock led its channel flops by 28 to 32 ps against the planned 40.

Violations and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
setup at           decoded selects buffered to 15 to 25 loads ahead of   selects registered a clock early, one copy per
placement          a 31-bit modular add, in five units                   limb (Bowbells-SCE slice plan, Early selects):
                                                                         -130.5 ps became -40.3 ps before setup repair
routing            the logic packed at density 0.60 into a 48 um band,   density from the design's own cell density, the
congestion         every macro bus along it                              suffix row one halo above the south edge (a 59 um
                                                                         band), the south pins spread under the notch:
                                                                         467 edges over capacity became 70, all within
                                                                         the reserve (Floorplan rework)
hold at SRAM       the macro rows' clock branches could tap only nets    the branch may tap the clock port's own net.
inputs             inside the register tree, too late for the north      Hold repaired at the tree stage on placement
                   row; then hold repair at the clock tree stage on      estimates read the register tree 15 ps early
                   placement estimates                                   and put 491 cells there: no hold repair at that
                                                                         stage, 0 cells (SRAM hold run record)
hold elsewhere     zero minimum port budgets and short register paths    hold repair with delay cells HB1 to HB3 to 5 ps
                   at FF, and scan hops between clock branches whose     over the 5 ps uncertainty, the measured
                   capture came later                                    difference of the flow's extraction to
                                                                         sign-off's, on global routes and after routing,
                                                                         only at ends that miss; scan chains ordered by
                                                                         clock branch: 827 cells, 0.54% of cell area
                                                                         (1,206 and 0.80% in release 1.1)
clock skew         RVT clock gates in an SLVT tree, so gated branches    SLVT gates, a 3 ps aim for the free tree, the
                   sat after the free tree at SS and up to 15 ps         double-width rule on every level: gated
                   before it at FF; routing delays the gated branches    branches -4.7 to +8.0 ps from the free tree,
                   more than the tree builder's estimates                local skew 15.2 ps (clock tree run record)
transition         long nets of the spread placement                     design repair to 160 ps, and to B0's 120 ps on
                                                                         nets whose drivers B0 freezes
size               QN-only scan flops and the placer's repeaters on      accounted for by class and limit (Bowbells-SCE
                   long wires, not the RTL                               slice plan, Size); nothing answered no limit
================== ===================================================== ================================================

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 28 checks, both modes at SS, TT and FF, from ``make signoff`` on the layout of commit
88226c1 (the figures are in runs/signoff.csv; release 1.1's in brackets):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +58.8 ps (+27.9)                     0
hold slack, func FF and SS          +6.4 ps, +16.2 ps (+2.2, +7.7)       0, 5 ps uncertainty
hold cells, area                    827, 0.54% (1,206, 0.80%)            10% of cell area
placed WNS before setup repair      -30.1 ps (-40.3)                     -47 ps
global route overflow               181, 140, 135 gcell edges over the   no overflow (open)
                                    adjusted capacity, none beyond the
                                    reserve (84, 66, 50)
clock insertion delay, SS           327 ps mean (320)
clock skew, ``make clock-skew``     gated branches -4.5 to +8.0 ps (SS)  branch 10 ps, local 30 ps
                                    and -4.7 to +7.5 ps (FF) from the    (SS) and 20 ps (FF), spread
                                    free tree; local skew 15.2 ps (SS),  40 ps
                                    12.9 ps (FF); spread 21.7 ps, 16.6
                                    ps
clock skew, sign-off                21.7 ps (25.5), the spread of one
                                    clock's register arrivals
clock slew, TT                      30.8 ps (38.8)                       60 ps
static IR drop                      VDD 2.16%, VSS 2.41% (2.45, 2.41)    3%
power at SS, workload               137.0 mW (135.7), clock 6.1 mW (5.0)
router violations, DRC              0, 0
cells                               80,581 standard cells, 16 SRAMs      (80,430)
die area                            68,637 um2                           69,000 um2
SLVT share                          10.3% (10.2%)                        32%
pass_cycles x NUM_MUL / 4           100,086                              160,000
=================================== ==================================== =============================

Setup rose by 31 ps. The tree now keeps the gated branches within a few ps of the free tree at both
corners, and setup is repaired to 30 ps on global routes instead of 5 ps, for 5 um2 more cell area; the
clock tree run record has the trials. What is left on the worst paths is on-chip variation on the part
of the tree that launch and capture do not share. The worst setup, hold FF and hold SS paths are
excerpted in the worst path run record.

Sign-off's own clock skew figure is the spread of one clock's register arrivals, the largest over modes
and corners. It counts no register pairs and no branches, so it showed none of release 1.1's branch
offsets; the figures of ``make clock-skew`` above count both.

The project's checks passed on the same layout: the clock skew budget, four-state reset, a shift
through all eight scan chains of the routed netlist, SLVT share and hold-cell area.

Not checked
~~~~~~~~~~~

- The SRAMs have typical views only, so timing through them, their power and the IR drop are
  estimates.
- DRC ran on 144 of the die's 720 windows. LVS traced the GDS's metal and vias to the cells' pins,
  since ASAP7 has no LVS deck, and extracted no device. The kit has no antenna rules.
- One set of RC rules serves every corner.
- IR drop is static, with ideal supplies at the bumps. No electromigration or dynamic drop was run.
- Equivalence and the RTL check hold ``scan_en`` and ``test_mode`` low, and leave ``scan_out`` out.
- Three control mutants survive in unchanged code, and each leaves every port unchanged.
- Hold is repaired to 5 ps over the uncertainty on the flow's extraction, which on this layout is at
  most 3.1 ps optimistic at FF over the 1,000 worst ends, 3.15 ps in the suffix store's row (hold
  correlation run record). At SS it reads up to 6.2 ps more on 18 cycle store ends with 16 ps or more
  at sign-off, mostly in the timer.
- 78 hold cells sit on the inputs of two suffix store macros (ram_a_3, ram_b_3), whose clock leads
  their channel flops by 34 ps at FF against the planned 40 (0 cells in release 1.1, with leads of 36
  to 42 ps and a 4 ps margin). ``make sram-hold`` lists them.

B0
--

Start
~~~~~

B0 starts from a copy of A0's final routed database. A0 is closed at its own 5 ps hold uncertainty,
so under B0's constraints (10 ps of hold uncertainty on every clock, 120 ps on every data net, setup
unchanged) some ends come close to hold: none fails, and 20 register ends are under the ECO's 5 ps
margin at FF (worst +1.4 ps on the flow's extraction); no SRAM input or port is among them. 65 nets
driven by A0's delay cells are over 120 ps at SS, up to 124.8 ps. The clock tree, the macros and the
flip-flops are frozen, and the ECO may add at most 2,417 instances (3% of A0 without taps and fill)
and move a cell by at most 2 um.

Violations and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
hold at registers  B0's 5 ps more uncertainty on ends that met A0's      2 delay cells lengthened in place, 17 new delay
                   margin with less than 5 ps to spare, mostly scan      cells beside their ends within 0.47 um, 5 cells
                   hops inside one clock branch                          resized by hold repair
hold at SRAM       none: the worst SRAM input keeps its slack under B0   none needed
inputs and ports
transition         delay cells that A0's hold repair put on long port    81 drivers upsized in place, most of them delay
                   and scan nets, held only to the SDC's 160 ps in A0    cells made buffers with hold repaired behind
                                                                         them, to 17% under the limit: sign-off read
                                                                         one west-edge net 19.2% slower than the ECO's
                                                                         extraction (B0 ECO run record of release 1.2)
================== ===================================================== ================================================

18 instances were added against the cap of 2,417, resized start cells went back to their places
(largest move 0.594 um), and 36 nets were routed anew with no router violation.

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 29 checks with its own configuration (signoff/sce_slice_b0.toml), both modes at SS, TT
and FF, from ``make signoff-b0`` at commit 88226c1 on the A0 above (figures in runs/signoff.csv, run
record in the B0 ECO run record of release 1.2; release 1.1's in brackets):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +58.8 ps (+20.6)                     0, 30 ps uncertainty
hold slack, func FF and SS          +4.7 ps, +16.8 ps (+1.8, +7.1)       0, 10 ps uncertainty
worst data transition               101.8 ps (111.1)                     120 ps
instances added                     18 (295)                             2,417
cells resized, largest move         88, 0.594 um; new cells within       2 um
                                    0.47 um of their places
frozen cells changed                0 of 13,468 macros, flip-flops,      0
                                    clock gates and clock cells
clock skew, ``make clock-skew``     as A0's (the tree is frozen)         as A0's
static IR drop                      VDD 2.16%, VSS 2.41%                 3%
router violations, DRC              0, 0
SLVT share, hold-cell area          10.3%, 0.56%                         32%, 10%
=================================== ==================================== =============================

The project's checks passed on B0: the clock skew budget, four-state reset, a shift through the eight
scan chains of B0's netlist, SLVT share and hold-cell area, and the ECO check.

Not checked
~~~~~~~~~~~

- What holds for A0 holds for B0: typical-only SRAM views, a sample of DRC windows, LVS without device
  extraction, one set of RC rules, static IR only.
- The ECO's buffering for transition and its route retry were not needed on this A0. They have run
  only in trials at 100 ps and 90 ps limits and on a first route cut short (B0 ECO trial run record).
- The 17% transition margin was set from one net of one layout. That net's difference is now traced to
  the extraction's single layer of surroundings (transition correlation run record), under which the
  margin that covers every B0 net above 80 ps would be 23.3%; the nets beyond 17% are south-edge M2
  nets the flow reads at 65 to 73 ps, and sign-off reads B0's worst transition at 101.85 ps.
- The ECO's 5 ps hold margin covers the flow's extraction on this layout (at most 3.1 ps optimistic at
  FF over the 1,000 worst ends, hold correlation run record).

Speed grade 9600
----------------

Start
~~~~~

The grade is the RTL with ``SCE_GRADE_9600`` at 0.833 ns, in A0's die box and pins, at the B0
stepping's hold uncertainty (10 ps) and transition limit (120 ps). The release RTL placed with the
grade's constraints missed the period by 120.8 ps before setup repair, and a first run that sized its
box from the synthesized area came out 0.81 um taller than A0's, over the grade's die goals. Sign-off's
report of release 1.2's A0, read at 0.833 ns, had 455 register ends under zero.

Violations and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
setup at           wires and fan-outs ahead of the arithmetic: the       the pipeline changes of the plan's Speed grade
placement          array's result valid across the die, the job          9600 section, under the define: -120.8 ps became
                   register into the lanes, the result into the          -43.65 ps (one end; -22.8 ps on a trial merge)
                   checkpoints, selects into the macro channels          (speed grade RTL run record)
die box            the outline was sized from the synthesized area       A0's box as a setting of the level
transition         a BUFx4f on 118 um of clock trunk (124.5 ps on        the trunk takes BUFx24; setup repair's own
                   global routes); setup repair left two pins at 136 ps  misses repaired once more after it
                   in the clock tree stage
transition margin  one layer of surroundings read M7 under the M9        two layers in the grade's extraction, 11% margin
                   straps and south-edge M2 light (ratio 1.303)          (ratio 1.112 on release 1.2, 1.019 on the grade)
port buffer        setup repair removed ``rnd_ready``'s buffer           port buffers restored after each setup repair
hold at SRAM       tuning on a row's mean left two macros 6 ps short     each macro tuned against its own channel flops,
inputs                                                                   trim buffers ahead of the branch root
================== ===================================================== ================================================

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 28 checks with signoff/sce_slice_9600.toml, both modes at SS, TT and FF, from the
grade's sign-off run with ``--record`` on the layout of commit e2fd8f9 (figures in runs/signoff.csv):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +50.5 ps (an ingest input)           0, 30 ps uncertainty
hold slack, func FF and SS          +4.95 ps, +19.6 ps                   0, 10 ps uncertainty
worst data transition               99.5 ps                              120 ps
clock skew, ``make clock-skew``     local 17.0 / 11.9 ps, branches -7.7  30 / 20 ps, 10 ps, 40 ps
                                    to +4.2 ps, spread 18.9 ps
free-tree insertion at SS, OCV      327.9 ps, 29.7 ps on the worst       320 ps (plan's target)
                                    setup pair
SRAM clock lead at FF               41.9 ps at least, no hold cell on    40 ps
                                    an SRAM input
global route overflow               111 / 103 / 80 gcell edges, none     no edge beyond the reserve
                                    beyond the reserve
cells                               60,932 synthesized, 96,019 routed    100,000 planned
die, utilization                    68,637 um2, 60.6% of the L           68,640 um2
static IR drop                      VDD 2.40%, VSS 2.47%                 3%, 4.5 mW per macro
power at the workload               156.7 mW, 8.1 mW in the clock
pass cycles at NUM_MUL 3            133,953, 83,687 ns at four           160,000 and 84,400 ns
                                    multipliers
challenge to checkpoints            19 cycles worst (unit test)          21
SLVT share, hold-cell area          15.6%, 0.51%                         32%, 10%
=================================== ==================================== =============================

The project's checks passed on the grade: the clock skew budget, four-state reset at 0.833 ns with the
define, a shift through the eight scan chains of its netlist, SLVT share and hold-cell area, the
floorplan check against A0's box, rows and pins, and the pin order.

Not checked
~~~~~~~~~~~

- Placement before setup repair misses its -42 ps bar by 1.65 ps on one end, and the free tree's
  insertion misses the plan's 320 ps target by 7.9 ps. Both are open.
- The placement figures come from one run each; netlists a few registers apart placed single groups up
  to 60 ps apart.
- What holds for A0 holds for the grade: typical-only SRAM views, a sample of DRC windows, LVS without
  device extraction, one set of RC rules, static IR only.

Layouts with spare islands
--------------------------

The spare islands and the revision ties changed every layout, so A0, B0 and the grade were closed
again (run record of the spare islands and revision B1). What each needed:

================== ===================================================== ================================================
layout             what stopped the flow or sign-off                     fix
================== ===================================================== ================================================
A0                 its box came out one row lower, sized from the area   release 1.2's box as a level setting
                   with the revision byte's logic
A0 and B0          B0, which keeps A0's tree, read 17 clock buffer       A0's tree builder takes BUFx12f and larger only
                   inputs at up to 126.6 ps over its 120 ps              (first fix: 91 inner buffers upsized after the
                                                                         tree, which broke A0's skew budget)
A0                 with the larger buffers, gated branches moved with    free tree aimed 2 ps late; the value gate as
                   the free tree's aim; the prefix value gate 10.4 ps    LVT ICGx2 after routing (+11.4 ps at SS, +3.8
                   early at FF at sign-off                               ps at FF)
grade              84 pclk scan enables missed the clk-to-pclk bound     scan_en into pclk flops on the shift period in
                   from scan_en after the tree                           the merged flow mode only
grade              one gated branch's first net read 129.6 ps on         bound between tree cells, 60 um, then 80 um
                   global routes                                         (insertion 432.1, then 374.6 ps)
B1                 taps used the notch islands' AND2 and OR2 as buffers  a second BUFx4 in each notch island
================== ===================================================== ================================================

The layouts of commit da40c33 (release 1.4's), on sign-off's extraction; A0 and B0 from their runs
with ``--only timing,layout,logic``, the grade from its own, all with ``--record``. The grade has
since been laid out again (next section):

=================================== ============================ ============================ ==========================
figure                              A0                           B0 on that A0                grade
=================================== ============================ ============================ ==========================
checks run                          19 passed                    19 passed (routing again)    19 passed
setup slack, func SS                +56.2 ps                     +56.2 ps                     +38.8 ps
hold slack, FF                      +5.2 ps                      +4.7 ps                      +3.6 ps
worst data transition, SS           141.2 ps (160)               99.1 ps (120)                101.8 ps (120)
static IR drop, VDD and VSS         2.39%, 2.60%                 2.39%, 2.60%                 2.44%, 2.73%
placed WNS before setup repair      -31.7 ps (bar -47)                                        -47.6 ps (bar -42)
clock insertion, SS mean            305.3 ps                     the same tree                374.6 ps (target 380)
clock skew budget                   met                          met                          met
spare islands, worst distance       67, 18.05 um                 A0's                         67, 18.1 um
SRAM-input hold cells, final        9 (north row)                A0's 9, none added           0
=================================== ============================ ============================ ==========================

The project's checks passed on A0 (scan shift through all eight chains, SLVT share and hold-cell area,
spare check, floorplan check, pin order, clock skew) and on the grade (the same and the clock skew on
its sign-off extraction). On B0 the clock skew, scan shift, cell mix and ECO check passed (8 instances
added of 2,447, largest move 0.324 um, no frozen cell changed). A0's whole sign-off run on the same tree
before the value gate's swap passed 28 checks, drc and lvs among them. In release 1.4's run (commit
31db018, runs/release_1_4.rst), on the same layouts, A0 and the grade passed all 29 checks with the
release bars and B0 and B1 all 30, each with the project's checks. The layouts of commit c5df5ae,
with the upsized tree, are in the history of this file and runs/signoff.csv. The open items are in the
README's status.

Grade with the challenge window hold
------------------------------------

The grade's prefix unit now holds the multiplier array only for a challenge that the window will
accept, so the grade was laid out again (commit fafb377; runs/grade_challenge_window.rst). A0, B0 and
B1 are unchanged.

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
clock skew         two subtrees of 13 leaf buffers each hung on a BUFx4f  no BUFx4f in the grade's tree: branches -7.8 to
                   (42 ps stage at SS), 21 to 25 ps after the free tree   +3.7 ps at SS, local 15.8 / 15.3 ps
                   at SS: local 30.2 / 28.5 ps, a branch at +12.0 ps
equivalence copy   setup repair put a CKINVDCx20 on a spare flop's scan   the copy's script passes clock inverters on
                   hop, which the copy's script took for a use            scan hops too
================== ===================================================== ================================================

From the grade's whole sign-off run with ``--record`` on that layout (SIGNOFF OPEN, 27 checks passed,
the goals check open on the listed pass-time miss):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +48.3 ps                             0, 30 ps uncertainty
hold slack, FF                      +2.8 ps (an ingest input)            0, 10 ps uncertainty
worst data transition, SS           88.3 ps                              120 ps
clock skew, ``make clock-skew``     local 15.8 / 15.3 ps, branches -7.8  30 / 20 ps, 10 ps, 40 ps
                                    to +3.7 ps, spread 20.1 ps
free-tree insertion at SS, OCV      365.2 ps, 35.8 ps on the worst       380 ps (plan's target)
                                    setup pair
placed WNS before setup repair      -87.4 ps                             -42 ps (missed, open)
global route overflow               183 / 147 / 87 gcell edges, none     no edge beyond the reserve
                                    beyond the reserve
cells                               61,318 synthesized, 97,090 placed,   100,000 planned
                                    1,091 spares
static IR drop                      VDD 2.42%, VSS 2.62%                 3%, 4.5 mW per macro
power at the workload               158.3 mW, 9.7 mW in the clock
pass cycles at NUM_MUL 3, XOR       165,441, 103,359 ns at four          160,000 and 84,400 ns
                                    multipliers                          (time missed, open)
challenge to checkpoints            19 cycles worst (unit test)          21
SLVT share, hold-cell area          14.0%, 0.48%                         32%, 10%
SRAM-input hold cells, final        0
=================================== ==================================== =============================

The project's checks passed on it: the clock skew budget on sign-off's extraction, four-state reset,
scan shift, cell mix, spare check, floorplan check against A0 and pin order.

Revision B1
-----------

Start
~~~~~

B1 starts from a copy of B0's final database. Its function is the RTL copy patched by
eco/b1_rtl.patch, synthesized for reference; its layout may change metal and vias only, and its
configuration (signoff/sce_slice_b1.toml) holds B0's base layers, pins, outline and clock tree
frozen and checks equivalence against the copy's synthesis.

Mapping
~~~~~~~

========================================= ===================================================== =======================
change                                    spares                                                nets
========================================= ===================================================== =======================
CHAL_UNEXPECTED in the round phase        one AND2 on the flag register's next state; the       the round phase through
                                          round phase from the sequencer through four BUFx4     four stages, the flag's
                                          about 40 um apart                                     next state
START_REJECTED                            a clk scan flop near the ERROR register, renamed as   set, clear, reset, the
                                          the register; 11 gates (INV, NAND2, NAND3, three      read of PRDATA[4], ten
                                          NOR2 and a NOR3, two OR2, two AND2 with the flag's);  taps
                                          ten taps and repeaters (four BUFx4, three AND2 and
                                          three OR2 with joined inputs)
ID[15:8] 0x02                             none: bits 8 and 9 move to their partner ties         two tie nets
total                                     27 spares; no cell added, removed, moved or resized   51 nets routed
========================================= ===================================================== =======================

On the B0 of commit c5df5ae the taps took the AND2 and OR2 gates of the islands by the APB registers
as buffers, so the flop's next-state AND2 and the PRDATA[4] OR2 came from islands 27 and 33 um away.
Those islands now hold two BUFx4 each; on the B0 of commit da40c33 the patch used both buffers of
islands n07 and n08 and the second of n16 (27 spares, 51 nets).

Sign-off figures
~~~~~~~~~~~~~~~~

B1 mapped onto the B0 of commit da40c33, from its sign-off runs with ``--only frozen,equiv`` and with
``--record`` and ``--only placement,routing,slack,power,electrical,clocks,parasitics,corners``, both
modes at SS, TT and FF (figures in runs/signoff.csv); every check that ran passed:

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +56.0 ps                             0, 30 ps uncertainty
hold slack, FF                      +4.7 ps                              0, 10 ps uncertainty
worst data transition, SS           99.1 ps; changed nets 95.8 ps        120 ps
frozen against B0                   base layers, pins, outline, clock    the spare flop's rename only
                                    tree
equivalence                         against the copy's synthesis         all points
=================================== ==================================== =============================

The mask comparison of B0's and B1's GDS: M2 to M7 and V1 to V6 changed, every base layer (well to V0)
and M1 the same, all changes within (112.7, 4.5) to (289.6, 137.8) um (``make b1-masks``).

Not checked
~~~~~~~~~~~

- What holds for B0 holds for B1, and B1's timing off the changed nets is B0's.
- Sign-off's DRC checks a fifth of the windows. On B1 of commit da40c33 the draws that ran cover 53 of
  the 54 windows that the changed nets cross; window 18,4, over the south row's last macro, is not
  checked (``make b1-drc-windows``; runs/spares_b1.rst; README, Status).
- B1's testbench patch is not locked. It was written from the interface's revision note apart from the
  RTL patch, and its coverage and mutants run on the copy.
- The scan shift on B1's netlist first stopped on fill cells that the patch stage wrote into the
  netlist; with them left out it passed on all eight chains (90 pclk flops, 0 wrong bits). On B1 of
  commit da40c33 the scan shift, the four-state reset run on the copy, the cell check and the clock
  skew budget on sign-off's extraction passed.
