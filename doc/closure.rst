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
hold at SRAM       the macro rows' clock branches could tap only nets    the branch may tap the clock port's own net:
inputs             inside the register tree, too late for the north      north row 38 to 43 ps ahead at FF, south row 32
                   row                                                   to 36 ps
hold elsewhere     zero minimum port budgets and short register paths    hold repair with delay cells to a 10 ps margin,
                   at FF                                                 which B0's hold uncertainty needs: 4,691 cells,
                                                                         2.60% of cell area
transition         long nets of the spread placement                     design repair to 160 ps, and to B0's 120 ps on
                                                                         nets whose drivers B0 freezes
size               QN-only scan flops and the placer's repeaters on      accounted for by class and limit (Bowbells-SCE
                   long wires, not the RTL                               slice plan, Size); nothing answered no limit
================== ===================================================== ================================================

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 28 checks, both modes at SS, TT and FF, from ``make signoff`` on the layout of commit
4844278 (the figures are in runs/signoff.csv):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +50.2 ps                             0
hold slack, func FF and SS          +8.2 ps, +13.8 ps                    0
placed WNS before setup repair      -40.3 ps                             -47 ps
global route overflow               70, 61, 53 gcell edges over the      no overflow (open)
                                    adjusted capacity, none beyond the
                                    reserve
clock insertion delay, SS           319 ps mean, 27.6 ps skew
clock slew, TT                      39.1 ps                              60 ps
static IR drop                      VDD 2.43%, VSS 2.41%                 3%
power at SS, workload               135.6 mW (112.1 mW in the SRAMs)
router violations, DRC              0, 0
cells                               84,690 standard cells, 16 SRAMs
die area                            68,637 um2                           69,000 um2
SLVT share, hold-cell area          7.3%, 2.60%                          32%, 10%
pass_cycles x NUM_MUL / 4           100,086                              160,000
=================================== ==================================== =============================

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
