# Bowbells-SCE sumcheck slice

`sce_slice` runs the address rounds of the lookup-argument sumcheck for a zkVM proving accelerator.
A pass takes up to 1,024 trace records (a 128-bit index of two interleaved 64-bit operands and a QM31
weight), binds the index in up to 16 phases of 8 bits, and emits each round polynomial at 0 and 2 to the
cross-slice reduction tree. All arithmetic is over the quartic extension of the 31-bit Mersenne field.
The block is flat in ASAP7 at 1.067 GHz, with 16 single-port 256x128 macros on an L-shaped outline whose
northeast corner is left to the shared transcript-hash block. A speed grade, `sce_slice_9600`, is the
same RTL and slot at 1.2 GHz for memory parts at 9,600 MT/s, closed at the B0 stepping's limits. It
is not signed off: its sign-off reads OPEN on one listed miss, the pass-time goal of 84,400 ns, which
the bitwise tables exceed by 22% (Status, Open).
Every layout carries spare cells in its base layers, and revision B1 is B0 changed in metal alone:
its ID byte reads 0x02, `ERROR.CHAL_UNEXPECTED` is set only in the round phase, and `ERROR[4]`
`START_REJECTED` reports a refused START.

![routed sce_slice](doc/images/sce_slice_routed.png)

The routed A0 (`make routed_picture`): the cycle store row along the north edge of the west arm, the
suffix store row on the south edge, the band between them, and the multiplier lanes, APB and round
output under the notch. doc/images/sce_slice_placed.png shows the placed cells alone, and
doc/images/sce_slice_congestion.png the gcell edges that the first global route left over the
adjusted capacity (`make congestion_picture`).

![spare islands of A0](doc/images/sce_slice_spares.png)

A0's 67 spare islands (`make spares_picture`): yellow, an island of one of each gate, two clk scan
flops, a BUFx4, two delay cells and a tie of each polarity; orange, the islands by the APB registers,
bridge and sequencer, with two of each gate, two BUFx4, NAND3, NOR3 and pclk flops too; cyan, the
revision ties and their partners. No standard cell lies more than 18.1 um from an island.

## Releases

Release 1.0 is commit c13c00e (runs/release_1_0.rst). Its A0 repaired hold to B0's 10 ps, so its B0
ECO needed no hold repair.

Release 1.1 is commit d5370ff. It closes A0 at its own limits and lets the B0 ECO take B0's hold and
transition. From a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built and signed off both
revisions with the release bars in 63 minutes: SIGNOFF PASS for A0 (29 checks) and for B0 (30 checks),
with the project's checks passing on both, and `make views` built the views of both (48 checks passed;
runs/release_1_1.rst). It hands over two revisions, each built by the flow from committed files:

- A0, from the RTL: GDS, LEF, Liberty for SS, TT and FF, SPEF for each corner, netlist and the SDC of
  each mode (`make views REVISION=a0`).
- B0, a scripted ECO on A0's routed database for the B0 stepping's 10 ps hold uncertainty and 120 ps
  transition limit (`make b0`, views by `make views REVISION=b0`).

Release 1.2 is commit 0df0ddf, the signed-off release. It balances the clock tree's gated branches
against the free tree, orders the scan chains by clock branch, matches the flow's extraction more
closely to sign-off's and carries the B0 ECO's fixes from its trials. From a clean clone of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the same layouts and signed off both revisions with the
release bars in 59 minutes: SIGNOFF PASS for A0 (29 checks) and for B0 (30 checks), with the clock skew
budget and the project's checks passing on both, and `make views` built the views of both (48 checks
passed; runs/release_1_2.rst).

Release 1.3 adds the speed grade `sce_slice_9600` as a third layout beside A0 and B0, which build as in
release 1.2 (the same final DEFs). The grade is the RTL with `SCE_GRADE_9600` defined, closed at
0.833 ns with 10 ps of hold uncertainty and a 120 ps transition limit in A0's die box and pin
positions; `make LEVEL=sce_slice_9600` builds it, and its views come from `make views
REVISION=sce_slice_9600`. Release 1.3 is commit e2fd8f9. From a clean clone of it,
`make signoff SIGNOFF_FLAGS=--release` built and signed off the three layouts with the release bars in
111 minutes: SIGNOFF PASS for A0 (29 checks), the grade (29 checks) and B0 (30 checks), with the
project's checks passing on each, A0's and B0's final DEFs the same files as in release 1.2, and
`make views` built the views of all three (72 checks passed; runs/release_1_3.rst).

Release 1.4 adds spare islands to the base layers of A0, B0 and the grade, and revision B1, B0
changed in metal alone, as a fourth layout (`make b1`, views by `make views REVISION=b1`). Release 1.4
is commit 31db018; its layouts are those of commit da40c33 (the same final DEFs). From a clean clone of
it, `make signoff SIGNOFF_FLAGS=--release` built and signed off the four layouts with the release bars
in 122 minutes: SIGNOFF PASS for A0 (29 checks), the grade (29 checks), B0 (30 checks) and B1
(30 checks), with the project's checks passing on each, and `make views` built the views of all
four (96 checks passed; runs/release_1_4.rst). Two earlier release runs stopped: that of commit 650c87f
on B0's record of the ECO's growth, which commit 490e865 renewed, and that of commit b4d788c in B0's
DRC when the disk filled.

After release 1.4 the grade's prefix unit holds the multiplier array only for a challenge that the
window will accept, and the workload case runs two XOR passes, so that sign-off's pass figure is a
bitwise pass. `make signoff` on a clean clone of commit c1aa263 rebuilt A0, B0 and B1 with release
1.4's final DEFs and the grade on its new layout (commit fafb377), and signed them off as the targets
below give; the grade's sign-off reads OPEN on its pass-time goal, so the grade is not signed off and
there is no release since 1.4.

The views are built outside the checkout and are not committed. doc/integration.rst has what an
integrator needs, and doc/closure.rst the closure of each revision.

## Targets and results

### A0, B0 and B1 with spare islands

These are release 1.4's layouts (the final DEFs of commit da40c33). Their figures come from
`make signoff` on a clean clone of commit c1aa263, which built them again to the same files and
gave SIGNOFF PASS for A0 (28 checks), B0 (29) and B1 (29) with `--record`, the project's checks
passing on each. That run's B1 mask comparison stopped for want of `PDK_ROOT` in its environment;
commit 8c8594c sets it, and the comparison then passed in the same clone. The throughput, power and
IR figures moved with the workload's two XOR passes; the others are release 1.4's. In release 1.4's
run (commit 31db018), on the same layouts, A0 passed all 29 checks with the release bars, B0 all 30
and B1 all 30. Placement and route figures are from the same layouts' stages.

| target | specification | A0 | B0 | B1 | run |
|---|---|---|---|---|---|
| clock | 0.937 ns at SS, 30 ps setup uncertainty | setup +56.2 ps | setup +56.2 ps | setup +56.0 ps | sign-off slack |
| hold | A0 5 ps, B0 and B1 10 ps uncertainty | +5.2 ps at FF | +4.7 ps at FF | +4.7 ps at FF | sign-off slack |
| clock skew | the plan's budget: local 30 / 20 ps, a gated branch 10 ps from the free tree, spread 40 ps | met: local 18.6 / 15.4 ps, branches -5.0 to +9.4 ps at SS and -7.1 to +5.7 ps at FF, spread 21.9 ps | met (A0's tree) | met (A0's tree) | `make clock-skew` on sign-off's extraction |
| data transition | A0 160 ps, B0 and B1 120 ps | no violation (worst 141.2 ps) | no violation (worst 99.1 ps) | no violation (worst 99.1 ps; changed nets 95.8 ps) | sign-off electrical |
| placed timing | WNS before setup repair no worse than -47 ps | -31.7 ps | | | placement stage |
| global route | no overflow at the stock reserve | 202 gcell edges over on the first pass, 191 at the end, all within the reserve | | | global route stage |
| throughput | pass_cycles x multipliers / 4 at most 160,000, for every table | two XOR passes: 165,221 x 3 / 4 = 123,916; every table within (LTU 100,086, EQ 83,006) | same RTL | same except the three register changes | bench `+test=workload`, `make pass-time` |
| die | release 1.2's box 297.32 x 230.85 um, at most 69,000 um2 | 68,637 um2, 57.43% of the L after repair (57.18% without spares) | same | same (B1's die goals) | sign-off size and goals, `make check_floorplan` |
| size | the plan's Size account | 55,388 synthesized, 80,491 placed and 1,091 spares | +8 instances, 29 resized | 27 spares used, 0 cells added | sign-off size, `make cell-check`, B1 patch |
| spares | about 60 islands, every cell within about 20 um, about 1% | 67 islands (6 under the notch), worst 18.05 um, 1.36% of instances and 1.27% of cell area | as A0 | 27 used | `make spare-check` |
| SLVT share | at most 32% of cells | 11.5% | 11.5% | 11.5% | `make cell-check` |
| hold-buffer area | under 10% of cell area | 0.59%, 835 cells | 0.59%, 843 cells | 0.59%, 843 cells | `make cell-check` |
| SRAM-input hold | no hold cell on an SRAM input | 0 at the clock tree stage; 9 on the final layout, on three north-row macros (missed, open) | none among the ECO's cells | none added | `make sram-hold` (A0), B0 ECO summary |
| static IR drop | 3% per rail at SS, 4 mW per macro | VDD 2.38%, VSS 2.59% | VDD 2.38%, VSS 2.59% | VDD 2.38%, VSS 2.59% | sign-off ir |
| clock slew | 60 ps at TT | 25.4 ps | | 25.4 ps | sign-off clocks |
| power | | 139.7 mW at the workload, 8.3 mW of it in the clock | 139.7 mW, 8.3 mW of it in the clock | 139.7 mW, 8.3 mW of it in the clock | sign-off power |
| DRC and LVS | no class of error beyond a stock block's | clean | clean | clean; draws over B1's windows under Open | sign-off drc, lvs |
| B0 growth and moves | at most 3% more instances (2,447), 2 um | | 8 added of 2,447, largest move 0.324 um, 0 of 13,518 frozen cells changed | | `make eco-check`, ECO stage |
| B1 metal only | base layers, pins, outline and clock tree of B0; equivalent to the patched copy | | | frozen and equivalence pass; M2 to M7 and V1 to V6 changed, every base layer and M1 the same (`make b1-masks`) | sign-off frozen, equiv; `make b1-masks` |

A0's tree builder now takes only BUFx12f and larger buffers, so that B0, which keeps the tree, stays
under its 120 ps without resizing a tree buffer after balancing; its free tree aims 2 ps late, and the
prefix unit's value gate is the LVT ICGx2, which moves that branch 12.2 ps later at SS and 4.0 ps at FF
(runs/clock_tree_1_4.rst). The larger buffers raise the clock's power: 8.3 mW at sign-off's workload
against 5.7 mW on the A0 of commit c5df5ae.

![B1's changed nets](doc/images/sce_slice_b1_nets.png)

B1's changed nets on B0's layout (`make b1-picture`, red) and the spares that they join (green), in the
southeast of the die: the ERROR register's patch by the APB registers, and the round phase carried
through repeaters to the prefix unit's flag register.

### Speed grade 9600

The grade's layout is that of commit fafb377: the RTL whose prefix unit holds the multiplier array
only for a challenge that the window will accept, and a clock tree without BUFx4f
(runs/grade_challenge_window.rst). Figures come from the grade's whole sign-off run with `--record`
on that layout, in the working tree of commit fafb377 and again, with the same DEF and figures, in
`make signoff` on a clean clone of commit c1aa263: SIGNOFF OPEN, 27 checks passed and the goals check
open on the listed pass-time miss below (tb/pending). The project's checks passed on it. Flow figures
come from the same layout's stages.

![routed sce_slice_9600](doc/images/sce_slice_9600_routed.png)

| target | specification | sce_slice_9600 | run |
|---|---|---|---|
| clock | 0.833 ns (1.2 GHz) at SS, 30 ps setup uncertainty | setup +48.3 ps | sign-off slack |
| hold | 10 ps uncertainty at SS and FF | +2.8 ps at FF | sign-off slack |
| clock skew | the plan's budget: local 30 / 20 ps, a gated branch 10 ps from the free tree, spread 40 ps | met: local 15.8 / 15.3 ps, branches -7.8 to +3.7 ps at SS and -8.3 to +1.0 ps at FF, spread 20.1 ps | `make clock-skew` on sign-off's extraction |
| clock insertion | the plan's target, restated from its cause: 380 ps mean at SS (was 320) | 365.2 ps, OCV 35.8 ps on the worst setup pair | `make clock-skew` |
| data transition | 120 ps, repaired 11% under | no violation, worst 88.3 ps | sign-off electrical |
| placed timing | WNS before setup repair no worse than -42 ps | -87.4 ps (missed, open) | placement stage |
| global route | no overflow at the stock reserve | 183 gcell edges over on the first pass, 87 at the end, all within the reserve | global route stage |
| throughput | at most 160,000 cycles and 84,400 ns at four multipliers, for every table | two XOR passes: 165,441 x 3 / 4 = 124,081 cycles (met), 103,359 ns (missed, open); AND 103,354 ns, OR 103,359 ns, EQ 69,444 ns, LTU 83,687 ns | bench `+test=workload`, `make pass-time` |
| challenge to checkpoints | at most 21 cycles | 19 worst at NUM_MUL 3 with contention | `make unit`, RTL assertion |
| challenges outside the window | change nothing but `ERROR.CHAL_UNEXPECTED` | the array takes the same jobs with strays in every cycle, every second cycle and at random, at NUM_MUL 3 to 6 | `make unit` (stray challenges) |
| die | release 1.2's box, A0's pins | 68,637 um2, box, notch, rows and 755 pins equal to A0's | sign-off goals, `make check_floorplan` |
| size | planned 100,000 cells | 61,318 synthesized, 97,090 placed and 1,091 spares | sign-off size, `make cell-check` |
| spares | as A0 | 67 islands (6 under the notch), worst 18.05 um | `make spare-check` |
| SLVT share | at most 32% of cells | 14.0% | `make cell-check` |
| hold-buffer area | under 10% of cell area | 0.48%, 828 cells | `make cell-check` |
| SRAM-input hold | no hold cell on an SRAM input | 0 on the final layout | `make sram-hold` |
| static IR drop | 3% per rail at SS, 4.5 mW per macro | VDD 2.42%, VSS 2.62% | sign-off ir |
| clock slew | 60 ps at TT | 23.0 ps | sign-off clocks |
| power | | 158.3 mW at the workload, 9.7 mW of it in the clock | sign-off power |

## Status

Closed:
- Specification (doc/plan.rst, doc/algorithm.rst, doc/interface.rst) and review table
  (doc/design_review.rst, with the F, D, G, H, I, J and T rows).
- Reference model with self-checks and an independent direct evaluation (`make model-check`).
- Full RTL at every lane count from 3 to 6 with the early selects, and the self-checking testbench:
  twelve runs pass at NUM_MUL 3 to 6, with coverage and mutant bars met (`make function-ci`,
  `make bench-num-mul`).
- Flow from synthesis to GDS on the reworked L-shaped floorplan, with scan in eight chains. A0 and B0
  signed off by one `make signoff`.
- A0 closed at its own hold limit: hold repaired to 5 ps over its 5 ps uncertainty, the measured
  difference between the flow's extraction and sign-off's (`make hold-correlation`,
  runs/hold_correlation.rst), on global routes and again after routing, with none at the clock tree
  stage (runs/a0_hold.rst).
- The register tree's skew budget (doc/plan.rst, Clocks, resets and modes) and a report of our own
  that checks it on A0 and B0 in `make signoff` (`make clock-skew`). The clock gates are SLVT, the
  free tree is aimed 3 ps later than the gated branches, and setup is repaired to 30 ps on global
  routes: A0 setup +58.8 ps (runs/clock_tree_1_2.rst).
- Scan chains ordered by clock branch: 36 shift hops between branches instead of 4,234, and 16 hold
  cells on scan inputs instead of 432.
- The flow's extraction against sign-off's, net by net (`make parasitics-compare`): it now counts one
  layer of surroundings, and reads at most 3.1 ps more hold slack than sign-off at FF over the 1,000
  worst ends, in every region (runs/extraction_correlation.rst, runs/hold_correlation.rst).
- Hold at the SRAM inputs: the cause of the 491 cells of release 1.0 found (repair on placement
  estimates at the clock tree stage) and removed; 0 now (`make sram-hold`, runs/sram_hold.rst).
- The B0 ECO as a scripted stage (eco/) that takes B0's hold and transition violations by class,
  lengthens delay cells, adds delay cells beside their ends within 2 um and fails on anything left;
  its own configuration (signoff/sce_slice_b0.toml) and the ECO check (`make eco-check`: growth, moves,
  frozen cells). Its buffering and route retry were exercised in trials and fixed
  (runs/b0_eco_trial.rst); its record on this A0: runs/b0_eco_1_2.rst.
- The worst setup and hold paths of both signed-off layouts (runs/worst_paths.rst).
- Hand-off views (`make views`), the generated pin table and the integration notes.
- The project's own checks: SLVT share and hold-cell area (`make cell-check`), a four-state run in
  which no handshake or APB output is unknown after reset (`make xcheck`), a shift through all eight
  scan chains of the routed netlist (`make scan-check`), the ECO check, the clock skew report, the
  floorplan check and the pin order check. Each was seen to fail on a broken copy (the clock skew
  report on release 1.1's layout and on tables without their power report), and all pass on both
  layouts.
- The speed grade `sce_slice_9600`: its plan section, reviewed apart from its writing (rows I5 to
  I13); its RTL configuration under `SCE_GRADE_9600` (four-stage lanes, a checkpoint result
  register, a hold on lower-priority jobs while a challenge that the window will accept travels to the
  checkpoints, registered result valids,
  addends, requests and selects in the builder and round accumulator, and an ingest handshake a clock
  behind the pins), with A0's synthesized netlist unchanged; its layout in A0's box and pins with its
  own settings (flow/levels); every sign-off check but the listed pass-time goal passes, with the
  project's checks (runs/grade_rtl.rst, runs/grade_flow_*.rst, runs/grade_challenge_window.rst).
- The transition gap between the flow and sign-off traced to the extraction's layers of surroundings
  (one layer missed the M9 straps over M7 and the M2 along the south edge), with `make
  slew-correlation` comparing every data net above 80 ps: the grade extracts at two layers and repairs
  11% under 120 ps, and sign-off read its nets at most 1.019 times the flow's. A0 and the B0 ECO now
  extract at two layers too, and the ECO repairs 11% under 120 ps (runs/slew_correlation.rst).
- SRAM clock lead in the grade: each macro tuned against its own channel flops, 41.9 ps or more routed
  at FF (runs/grade_flow_macro_lead.rst). The grade of commit fafb377 has no hold cell on an SRAM
  input on its final layout (`make sram-hold`); A0's is under Open. Release
  1.3's A0 held 78 at its final stage.
- A unit test of the challenge-to-checkpoint bound under random lower-priority contention at NUM_MUL 3
  to 6 for both levels, which the locked bench never produces (`make unit`).
- Challenges outside the window, which the top broadcasts for the other slices, change nothing but
  `ERROR.CHAL_UNEXPECTED` in the grade too: its hold had let them stall every lower-priority job. A unit
  test feeds them in every cycle, every second cycle and at random to one of two copies of the prefix
  unit and the array, and requires both to take the same jobs in every cycle; it fails on the RTL
  before the fix (`make unit`, runs/grade_challenge_window.rst).
- The pass figure on a bitwise pass: the workload case is two XOR passes, so sign-off's figure is the
  slowest table's, and `make pass-time` (in CI) measures every table at each level against its goals
  (runs/grade_pass_time.rst).
- The reset exceptions' written reasons in both levels' constraints and in the integration notes:
  `rst_n` and `presetn` reach only the first synchronizer stage in `func` and the bypassed reset tree in
  `shift`, and no output port.

- Spare islands in the base layers of every layout (flow/spares.tcl, plan section Spare cells and
  revision B1): 67 islands placed after the first global placement, every standard cell within 18.1 um
  of one, the notch islands with two of each gate, NAND3, NOR3 and pclk flops, the spare flops in the
  scan chains of their clock, and the ID's revision byte from kept tie cells with a partner of the
  other polarity beside each (`make spare-check`, runs/spares_b1.rst). Equivalence after placement
  takes the unused spares off the netlist copy.
- The grade's early select of finding J2: the round accumulator's lane-1 fold end is gone; the grade
  of commit ff6edca placed at -3.6 ps before setup repair (the present grade's figure is under Open).
- Revision B1's function: the interface's revision note, the RTL patch and a testbench patch written
  from that note apart from the RTL patch (eco/), applied by make to a copy in build/b1/source. The lock
  does not cover the testbench patch. B1's bench, coverage (99.9% lines) and mutants (100%, control
  85%) pass on the copy (`make b1-function`), and CI runs its lock, design and bench in a lane of its
  own.
- B1's layout as a metal-only stage on B0 (`make b1`): the copy's reference synthesis, the patch that
  maps the difference onto 27 spares through nets of B0 checked by their function
  (scripts/b1_signals.py), and the route of the changed nets alone with every other wire held
  (scripts/held_route.py, checked by scripts/check_held_route.py).
- A0's clock tree for its spare islands (runs/clock_tree_1_4.rst): the builder takes BUFx12f and
  larger, so that no tree buffer is resized after balancing, and B0 keeps every clock pin under 120 ps;
  the free tree aims 2 ps late, and the prefix unit's value gate, which arrives earlier at FF than at
  SS in every tree of this kind, takes the LVT ICGx2 after routing. A0's, B0's and the grade's clock
  skew budgets are met on sign-off's extraction. A0 places at -31.7 ps before setup repair (bar -47).
- The grade's tree bound is 80 um: insertion 374.6 ps at SS against 432.1 ps at 60 um on the layout of
  commit da40c33, and the plan's target restated to 380 ps from that cause (finding J5; doc/plan.rst,
  the grade's clock tree). The present grade's tree takes no BUFx4f, which had left two subtrees 21 to
  25 ps late, and reads 365.2 ps.
- The notch islands hold two BUFx4, and B1 on the new B0 used the second buffers of three of them
  (runs/spares_b1.rst).
- CI time: `.ci/run` on a clean clone of commit ec1a4c8 with an empty HOME passed in 1,386 s (23.1
  minutes) on an otherwise idle machine, over the 20 minutes aimed at and within the 25 minutes of
  finding J4. The lane-count bench took 10 minutes of it, since its three builds for a level run one
  after the other. Commit 8a6707d had passed in 752 s.

Open:
- The grade misses its pass-time goal of 84,400 ns on the bitwise tables: two XOR passes take 165,441
  cycles at NUM_MUL 3, 103,359 ns at four multipliers (AND 103,354 ns, OR 103,359 ns), while EQ and LTU
  meet it (69,444 and 83,687 ns). The build, binds and expanding tables of a bitwise pass issue
  139,980 clocks of multiplier jobs at NUM_MUL 3, more than the 135,094 pass cycles that the goal
  allows, so no schedule of this array meets it; a cheaper extension product (nine base products) with
  packed extension-by-base jobs would be needed, by the plan's counts. The miss is listed in
  tb/pending, so the grade's sign-off reads SIGNOFF OPEN and the grade is not signed off
  (runs/grade_pass_time.rst). A0, B0 and B1 meet 160,000 cycles on every table (123,916 on XOR).
- At NUM_MUL 6, which neither level is built with, the two XOR passes miss 160,000 cycles at four
  multipliers on both levels (A0 160,956, the grade 168,137; lane-count bench in CI of commit ea5b926).
- B1's DRC: sign-off checks a fifth of the 10 um windows, drawn unevenly (windows over the SRAM
  macros seldom), and does not list which. The window script works them out from sign-off's window
  cuts. On B1 of commit da40c33, the drc of release 1.4's run and draws of seeds 1, 2, 11, 5, 13, 6,
  14, 3, 20, 22, 48, 23, 55, 4 and 84 (0 violations each) cover 53 of the 54 windows that the changed
  nets cross. Window 18,4, over the south row's last macro, crossed by one repeater net of the round
  phase, stays unchecked: no seed of 124 searched (20 to 127, 201 to 216) drew it. Seeds were chosen
  by starting a draw, placing the cuts that sign-off writes first and stopping it; only full draws
  count (`make b1-drc-windows`, which `make signoff-b1` does not run; runs/spares_b1.rst).
- SRAM-input hold in A0 of commit da40c33: 0 cells at the clock tree stage, 9 on the final layout
  (weight macros 1 and 3 and index macro 3 of the north row), whose worst inputs read 6.0 to 9.2 ps of
  raw hold slack (`make sram-hold`'s figure without those cells, flow extraction). The row's mean
  launch-to-macro lead is larger than on the A0 of commit c5df5ae (11.7 to 15.0 ps against 4.0 to
  10.5 ps), so single launch registers cause them; not traced further. A0's macro branch is tuned on
  the row's mean. A trial from the same placement with the grade's per-macro tuning left no such cell
  at either stage, with the clock skew budget met and setup +44.0 ps on the flow's extraction
  (runs/runs.csv, a0_macro_each); it changes A0's tree, so it is not in release 1.4. B0 and B1 keep
  these cells.
- The grade places at -87.4 ps before setup repair against its -42 ps bar, from the suffix builder's
  phase flag (`weighted`, a select of wide muxes) through a chain of repair buffers into
  `u_suffix_builder.fill_fresh` (report 5_setup_paths_before_repair.rpt of the grade's flow). The
  grade of commit da40c33 placed at -47.6 ps on another end, and that of ff6edca at -3.6 ps: the
  figure moves by tens of ps between netlists a few cells apart. Setup repair closes it (+48.3 ps at
  sign-off). No fix was tried.
- Global routing at the stock reserve leaves 202 gcell edges over the adjusted capacity on the first
  pass and 191 at the end in A0, and 183 and 87 in the grade, each within the reserve. Detailed routing
  ends clean. Eleven floorplan trials on release 1.0 did not clear it (runs/floorplan_rework.rst).
- At SS the flow read up to 6.2 ps more hold slack than sign-off on 18 cycle store ends of release
  1.2's A0, 3.8 ps of it in the timer rather than the extraction; not traced, and not measured again on
  the layouts with spares.
- The balanced tree costs clock power (A0 13.2 mW, the grade 16.2 mW at SS with inputs toggling once in
  ten clocks, by `make clock-skew`; the grade's tree without BUFx4f has 1,440 buffers against 1,342),
  and on-chip variation on the part of the tree that two registers
  do not share takes about 20 to 34 ps from the worst setup paths.
- Three control mutants survive in A0's unchanged code, and three in B1's copy (17 of 20 caught); each
  leaves every port unchanged. On the grade's RTL, 29 of 30 mutants and 17 of 20 control mutants are
  caught, over the bars.
- The stray challenge test compares two copies of the prefix unit and the array. No test drives a stream of
  stray challenges into the whole slice.
- Equivalence in CI compares the placed netlist with the word-level copy of the RTL that synthesis
  writes, since the direct comparison gave no answer in 13 minutes (runs/equiv_first_rtl.rst).
- Macro timing, power and IR rest on typical-only SRAM views, so figures through the macros are
  estimates. DRC runs on a sample of windows, LVS traces metal without an LVS deck, and the kit has no
  antenna rules. `make spare-check` is not run on B1, whose spares are in use by design.

## Use

The project needs the `signoff` command of this machine for sign-off, and the tools that tools/README.rst
lists for synthesis, layout, simulation and equivalence. tools/ holds every command that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model check and unit tests, then for A0 and the grade side by side `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`, the bench at 4, 5 and 6 lanes, the pass time of every table, the flow through placement with equivalence, floorplan check and early sign-off, then the cell, reset X and scan shift checks; B1's lock, design and patched bench in a third lane (`make b1-bench`). CI (`.ci/run` on a clean clone with an empty HOME) passed in 1,386 s (23.1 minutes) on a clean clone of commit ec1a4c8 on an otherwise idle machine. |
| `make ... LEVEL=sce_slice_9600` | any flow, check or sign-off target for the speed grade, in build/flow_9600 with its own design file, constraints and settings (flow/levels) |
| `make bench` | `signoff run signoff/sce_slice.toml --only lock,design,bench` |
| `make detail_place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | A0 to GDS and its whole sign-off with the project's checks, the grade's layout beside it, then the grade's sign-off and checks with the B0 ECO and B1's coverage and mutants beside them, then B0's sign-off and checks with B1's layout beside them, then B1's sign-off and checks; `SIGNOFF_FLAGS` (default `--record`) goes to all four sign-off runs |
| `make unit` | the unit testbenches (field, reset synchronizer, multiplier array, challenge bound under contention, stray challenges) for both levels |
| `make pass-time` | pass cycles of two passes of 1,024 records and 16 phases of every table at the level's period, against its goals; misses listed in tb/pending print as OPEN |
| `make slew-correlation` | after a sign-off run: the flow's transition against sign-off's on every data net above 80 ps, with the margin that covers them |
| `make hold-correlation` | after a sign-off run: the flow's hold slack on global routes and on its extraction against sign-off's, end by end |
| `make sram-hold` | hold at the SRAM inputs by row and macro, at the clock tree stage and on the final layout |
| `make clock-skew` | each clock branch's arrivals, the local skew of timed register pairs and the scan hops of the final layout, against the plan's budget |
| `make extract`, `make parasitics-compare` | the flow's extraction of a final layout, and its parasitics net by net against sign-off's |
| `make b0` | the B0 ECO on a copy of A0's final database, to GDS and picture in build/b0 |
| `make b1` | B1: the patched copy (`make b1-source`) and its synthesis, the patch onto B0's spares, the held route of the changed nets, GDS and netlist in build/b1 |
| `make signoff-b1`, `make b1-function`, `make b1-drc-windows` | B1's sign-off with its checks (masks against B0), its coverage and mutants on the copy, and sign-off DRC draws (`--seed`) until every window that the changed nets cross is checked |
| `make spare-check`, `make spares_picture` | the spare islands, revision ties and partners of a layout against the placement's island list, and A0's picture of them |
| `make views` | hand-off views of A0, B0, the grade and B1 outside the checkout (`REVISION=` one of them) |
| `make cases` | regenerates tests/cases from the model |

Make `build/` a link to a folder outside the checkout to keep results between checkouts.
