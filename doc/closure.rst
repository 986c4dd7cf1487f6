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

B0
--

Start
~~~~~

B0 starts from a copy of A0's final routed database. Under B0's constraints (10 ps of hold
uncertainty on every clock, 120 ps on every data net, setup unchanged) A0 met hold, with +3.2 ps at FF
and +8.5 ps at SS on the flow's extraction, because A0's hold repair had padded to B0's 10 ps already.
296 pins were over 120 ps, up to 125 ps. The clock tree, the macros and the flip-flops are frozen, and
the ECO may add at most 2,541 instances (3% of A0 without taps and fill) and move a cell by at most
2 um.

Violations and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================== ================================================
class              cause                                                 fix
================== ===================================================== ================================================
transition         drivers sized for A0's 160 ps limit on nets whose     559 drivers upsized in place, legalized within
                   drivers B0 may resize                                 0.92 um, 1,118 nets routed again
hold               none missed at 10 ps                                  A0's hold cells are delay cells that B0 could
                                                                         lengthen in place; none needed it
================== ===================================================== ================================================

Nets whose drivers B0 freezes (flip-flops, macros, clock gates) were repaired to 120 ps already in
A0, so no buffer was needed.

Signed-off figures
~~~~~~~~~~~~~~~~~~

SIGNOFF PASS, 29 checks with its own configuration (signoff/sce_slice_b0.toml), both modes at SS, TT
and FF, from the same ``make signoff`` as A0 (figures in runs/signoff.csv, run record in
runs/b0_signoff.rst):

=================================== ==================================== =============================
figure                              value                                limit
=================================== ==================================== =============================
setup slack, func SS                +44.6 ps                             0, 30 ps uncertainty
hold slack, func FF and SS          +3.2 ps, +8.8 ps                     0, 10 ps uncertainty
worst data transition               116.7 ps                             120 ps
instances added                     0                                    2,541
cells resized, largest move         559, 0.92 um                         2 um
frozen cells changed                0 of 13,417 macros, flip-flops,      0
                                    clock gates and clock cells
static IR drop                      VDD 2.43%, VSS 2.41%                 3%
router violations, DRC              0, 0
SLVT share, hold-cell area          7.3%, 2.67%                          32%, 10%
=================================== ==================================== =============================

The project's checks passed on B0: four-state reset, a shift through the eight scan chains of B0's
netlist, SLVT share and hold-cell area, and the ECO check.

Not checked
~~~~~~~~~~~

- What holds for A0 holds for B0: typical-only SRAM views, a sample of DRC windows, LVS without device
  extraction, one set of RC rules, static IR only.
- The ECO's hold repair by new delay cells and its retry of the router on a pin without access were
  not needed on this A0, so they have not run on a real case. A trial at a 20 ps hold margin added
  1,858 cells and stopped when 17 cells could not be legalized within 2 um, so a B0 that needs heavy
  hold repair would stop rather than finish.
- The ECO reads the flow's extraction of A0, whose slew figures differ from sign-off's by up to 17 ps,
  so it repairs to 2% under the limit.
