Closure
=======

Two revisions of ``sce_slice`` are handed over. A0 is built by the flow from the RTL. B0 is a scripted
ECO on A0's routed database that meets the B0 stepping's tighter hold and transition limits. Both are
built and signed off by one ``make signoff``.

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
hold elsewhere     zero minimum port budgets and short register paths    hold repair with delay cells HB1 to HB3 to 4 ps
                   at FF                                                 over the 5 ps uncertainty, the measured
                                                                         difference of the flow's extraction to
                                                                         sign-off's, on global routes and after routing,
                                                                         only at ends that miss: 1,206 cells, 0.80% of
                                                                         cell area (4,691 and 2.60% in release 1.0)
transition         long nets of the spread placement                     design repair to 160 ps, and to B0's 120 ps on
                                                                         nets whose drivers B0 freezes
size               QN-only scan flops and the placer's repeaters on      accounted for by class and limit (Bowbells-SCE
                   long wires, not the RTL                               slice plan, Size); nothing answered no limit
================== ===================================================== ================================================

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 28 checks, both modes at SS, TT and FF, from ``make signoff`` on the layout of commit
72f6d33 (the figures are in runs/signoff.csv; release 1.0's in brackets):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +27.9 ps (+50.2)                     0
hold slack, func FF and SS          +2.2 ps, +7.7 ps (+8.2, +13.8)       0, 5 ps uncertainty
hold cells, area                    1,206, 0.80% (4,691, 2.60%)          10% of cell area
placed WNS before setup repair      -40.3 ps                             -47 ps
global route overflow               84, 66, 50 gcell edges over the      no overflow (open)
                                    adjusted capacity, none beyond the
                                    reserve (70, 61, 53)
clock insertion delay, SS           320 ps mean, 25.5 ps skew
clock slew, TT                      38.8 ps                              60 ps
static IR drop                      VDD 2.45%, VSS 2.41%                 3%
power at SS, workload               135.7 mW (135.6)
router violations, DRC              0, 0
cells                               80,430 standard cells, 16 SRAMs      (84,690)
die area                            68,637 um2                           69,000 um2
SLVT share                          10.2% (7.3%)                         32%
pass_cycles x NUM_MUL / 4           100,086                              160,000
=================================== ==================================== =============================

Setup fell by 22 ps because the delay cells now come after the global route's setup repair, which then
ends near its 5 ps target; the A0 hold run record has the trials. The worst setup, hold FF and hold SS
paths are excerpted in the worst path run record.

The project's checks passed on the same layout: four-state reset, a shift through all eight scan
chains of the routed netlist, SLVT share and hold-cell area.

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
- Hold is repaired to 4 ps over the uncertainty on the flow's extraction, which on this layout is at
  most 3.1 ps optimistic at FF on the ends near that margin, but up to 7.5 ps in the suffix store's
  channels on ends with more slack (hold correlation run record). An end there that repair brings to
  the margin could miss at sign-off; none did.

B0
--

Start
~~~~~

B0 starts from a copy of A0's final routed database. A0 is closed at its own 5 ps hold uncertainty,
so under B0's constraints (10 ps of hold uncertainty on every clock, 120 ps on every data net, setup
unchanged) it misses hold: 22 register ends fail at FF (worst -0.94 ps on the flow's extraction) and
288 are under the ECO's 4 ps margin, 2 at SS; no SRAM input or port is among them. One net, driven by
a buffer, is at 120.8 ps. The clock tree, the macros and the flip-flops are frozen, and the ECO may add
at most 2,413 instances (3% of A0 without taps and fill) and move a cell by at most 2 um.

Violations and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
hold at registers  B0's 5 ps more uncertainty on ends that met A0's      3 delay cells lengthened in place (the only
                   margin with less than 5 ps to spare, mostly scan      ones on failing paths), then 295 new delay cells
                   hops between units with a later capture branch        beside their ends, legalized within 0.61 um
                                                                         with every other cell locked, and 4 cells
                                                                         resized by hold repair
hold at SRAM       none: the worst SRAM input keeps 11.4 ps under B0     none needed
inputs and ports
transition         one buffer-driven net at 120.8 ps; nets whose         driver upsized in place; no buffer needed
                   drivers B0 freezes were held to 120 ps in A0
================== ===================================================== ================================================

295 instances were added against the cap of 2,413, no existing cell moved, and 606 nets were routed
again with no router violation (B0 ECO run record of release 1.1).

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 29 checks with its own configuration (signoff/sce_slice_b0.toml), both modes at SS, TT
and FF, from the same ``make signoff`` as A0 (figures in runs/signoff.csv, run record in the B0 ECO
run record of release 1.1):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +20.6 ps                             0, 30 ps uncertainty
hold slack, func FF and SS          +1.8 ps, +7.1 ps                     0, 10 ps uncertainty
worst data transition               111.1 ps                             120 ps
instances added                     295                                  2,413
cells resized, largest move         8, 0 um; new cells within 0.61 um    2 um
                                    of their ends
frozen cells changed                0 of 13,417 macros, flip-flops,      0
                                    clock gates and clock cells
static IR drop                      VDD 2.45%, VSS 2.41%                 3%
router violations, DRC              0, 0
SLVT share, hold-cell area          10.2%, 0.95%                         32%, 10%
=================================== ==================================== =============================

The project's checks passed on B0: four-state reset, a shift through the eight scan chains of B0's
netlist, SLVT share and hold-cell area, and the ECO check.

Not checked
~~~~~~~~~~~

- What holds for A0 holds for B0: typical-only SRAM views, a sample of DRC windows, LVS without device
  extraction, one set of RC rules, static IR only.
- The ECO's buffering for transition and its route retry were not needed on this A0. They have run
  only in trials at 100 ps and 90 ps limits and on a first route cut short, which also led to the
  ECO's later changes (B0 ECO trial run record). The B0 that those changes give has the same cells and
  places as the signed-off one, with A0's wires kept on 16 nets, and has not been signed off.
- The ECO's 4 ps hold margin covers the flow's extraction on the ends near the margin (at most 3.1 ps
  optimistic at FF), but in the suffix store's channels the extraction reads up to 7.5 ps more than
  sign-off on ends with more slack (hold correlation run record). An end there that the ECO brings to
  the margin could miss at sign-off; none did.
- The ECO reads the flow's extraction of A0, whose slew figures differ from sign-off's, so it repairs
  to 2% under the limit.
