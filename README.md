# Bowbells-SCE sumcheck slice

`sce_slice` runs the address rounds of the lookup-argument sumcheck for a zkVM proving accelerator.
A pass takes up to 1,024 trace records (a 128-bit index of two interleaved 64-bit operands and a QM31
weight), binds the index in up to 16 phases of 8 bits, and emits each round polynomial at 0 and 2 to the
cross-slice reduction tree. All arithmetic is over the quartic extension of the 31-bit Mersenne field.
The block is flat in ASAP7 at 1.067 GHz, with 16 single-port 256x128 macros on an L-shaped outline whose
northeast corner is left to the shared transcript-hash block. A speed grade, `sce_slice_9600`, is the
same RTL and slot at 1.2 GHz for memory parts at 9,600 MT/s, closed at the B0 stepping's limits.

![routed sce_slice](doc/images/sce_slice_routed.png)

The routed A0 (`make routed_picture`): the cycle store row along the north edge of the west arm, the
suffix store row on the south edge, the band between them, and the multiplier lanes, APB and round
output under the notch. doc/images/sce_slice_placed.png shows the placed cells alone, and
doc/images/sce_slice_congestion.png the gcell edges that the first global route left over the
adjusted capacity (`make congestion_picture`).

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

The views are built outside the checkout and are not committed. doc/integration.rst has what an
integrator needs, and doc/closure.rst the closure of each revision.

## Targets and results

Figures come from `make signoff` on the layout of commit 88226c1, which release 1.2 (0df0ddf) rebuilt
file for file: A0's sign-off run gave
SIGNOFF PASS (28 checks, both modes at SS, TT and FF, recorded in runs/signoff.csv), and B0's SIGNOFF
PASS (29 checks, with its own configuration signoff/sce_slice_b0.toml). Placement figures are from the
same run's placement stage. Release 1.1's figures are in brackets where they moved.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS 0.63 V 100 C, 30 ps setup uncertainty | setup +58.8 ps (+27.9) | setup +58.8 ps (+20.6) | sign-off slack |
| hold | A0 5 ps, B0 10 ps uncertainty, SS and FF | +6.4 ps at FF, +16.2 ps at SS (+2.2, +7.7) | +4.7 ps at FF, +16.8 ps at SS (+1.8, +7.1) | sign-off slack |
| clock skew | the plan's budget: local 30 ps (SS) and 20 ps (FF), a gated branch 10 ps from the free tree, spread 40 ps | local 15.2 / 12.9 ps, branches -4.7 to +8.0 ps, spread 21.7 ps (release 1.1: FF local 20.3 ps, branches to -15.0 ps) | same tree | `make clock-skew` on sign-off's extraction |
| data transition | A0 160 ps, B0 120 ps | no violation | no violation (worst 101.8 ps) | sign-off electrical |
| placed timing | WNS before setup repair no worse than -47 ps | -30.1 ps (-40.3) | | placement stage |
| global route | no overflow at the stock reserve | 181 gcell edges over on the first pass, 135 at the end, all within the reserve (84, 50; open) | | global route stage |
| throughput | pass_cycles x multipliers / 4 at most 160,000 | 133,448 x 3 / 4 = 100,086 | same RTL | bench `+test=workload` |
| die area | at most 69,000 um2, 53% utilization of the L | 68,637 um2 (297.32 x 230.85 um), 53.00% | same | sign-off size, `make check_floorplan` |
| size | measured account (doc/plan.rst Size) | 55,543 synthesized, 80,581 routed (80,430) | +18 instances (+295) | sign-off size, `scripts/cell_account.py` |
| SLVT share | at most 32% of cells | 10.3% (10.2%) | 10.3% | `make cell-check` |
| hold-buffer area | under 10% of cell area | 0.54%, 827 cells (0.80%, 1,206) | 0.56%, 844 cells (0.95%, 1,501) | `make cell-check` |
| static IR drop | 3% per rail at SS, 4 mW per macro | VDD 2.16%, VSS 2.41% | VDD 2.16%, VSS 2.41% | sign-off ir |
| clock slew | 60 ps at TT | 30.8 ps (38.8) | same tree | sign-off clocks |
| DRC and LVS | no class of error beyond a stock block's | clean | clean | sign-off drc, lvs |
| challenge to checkpoints | at most 21 cycles | assertion live in every run, NUM_MUL 3 to 6 | same RTL | RTL assertion |
| B0 growth and moves | at most 3% more instances (2,417), 2 um | | 18 added, 88 resized, resized cells back in their places (0.594 um at most), new cells within 0.47 um | `make eco-check`, ECO stage |

IR drop is judged with each bump fed as five points along 16 um of its M9 strap, the footprint of a
bump's pad. With one point per bump the release 1.0 A0 rails read 4.10% and 3.43%
(runs/floorplan_rework.rst); that run was not repeated on this layout.

### Speed grade 9600

Figures come from the grade's sign-off run with `--record` on the layout of commit e2fd8f9: SIGNOFF
PASS (28 checks, both modes at SS, TT and FF, recorded in runs/signoff.csv). Flow figures come from the
same layout's stages; the project's own checks ran on it too.

![routed sce_slice_9600](doc/images/sce_slice_9600_routed.png)

| target | specification | sce_slice_9600 | run |
|---|---|---|---|
| clock | 0.833 ns (1.2 GHz) at SS, 30 ps setup uncertainty | setup +50.5 ps (an ingest input; register to register +82.6 ps) | sign-off slack |
| hold | 10 ps uncertainty at SS and FF | +4.95 ps at FF, +19.6 ps at SS | sign-off slack |
| clock skew | the plan's budget: local 30 / 20 ps, a gated branch 10 ps from the free tree, spread 40 ps | local 17.0 / 11.9 ps, branches -7.7 to +4.2 ps, spread 18.9 ps | `make clock-skew` on sign-off's extraction |
| clock insertion | the plan's target: 320 ps mean at SS | 327.9 ps, OCV 29.7 ps on the worst setup pair (missed, open) | `make clock-skew` |
| data transition | 120 ps, repaired 11% under | no violation, worst 99.5 ps; sign-off at most 1.019 times the flow on nets over 80 ps | sign-off electrical, `make slew-correlation` |
| placed timing | WNS before setup repair no worse than -42 ps | -43.65 ps on one end, 14 ends under zero (missed by 1.65 ps, open) | placement stage |
| global route | no overflow at the stock reserve | 111 gcell edges over on the first pass, 80 at the end, all within the reserve | global route stage |
| throughput | at most 160,000 cycles and 84,400 ns at four multipliers | 133,953 x 3 / 4 = 100,465 cycles, 83,687 ns | bench `+test=workload` |
| challenge to checkpoints | at most 21 cycles | 19 worst at NUM_MUL 3 with contention (16, 16, 14 at 4, 5, 6) | `make unit`, RTL assertion |
| die | release 1.2's box 297.32 x 230.85 um, at most 68,640 um2, A0's pins | 68,637 um2, box, notch, rows and 755 pins equal to A0's; 60.6% of the L-shaped core routed | sign-off goals, `make check_floorplan` |
| size | planned 100,000 cells; the plan's estimate 90,000 | 60,932 synthesized, 96,019 routed, 13,630 registers | sign-off size, `scripts/cell_account.py` |
| SLVT share | at most 32% of cells | 15.6% | `make cell-check` |
| hold-buffer area | under 10% of cell area | 0.51%, 857 cells, none on SRAM inputs | `make cell-check`, `make sram-hold` |
| static IR drop | 3% per rail at SS, 4.5 mW per macro | VDD 2.40%, VSS 2.47% | sign-off ir |
| clock slew | 60 ps at TT | 36.0 ps | sign-off clocks |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off drc, lvs |
| power | | 156.7 mW at the workload, 8.1 mW of it in the clock | sign-off power |

## Status

Closed:
- Specification (doc/plan.rst, doc/algorithm.rst, doc/interface.rst) and review table
  (doc/design_review.rst, with the F, D, G, H and I rows).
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
  register, a hold on lower-priority jobs while a challenge is captured, registered result valids,
  addends, requests and selects in the builder and round accumulator, and an ingest handshake a clock
  behind the pins), with A0's synthesized netlist unchanged; its layout in A0's box and pins with its
  own settings (flow/levels); SIGNOFF PASS, and the project's checks passing on it (runs/grade_rtl.rst,
  runs/grade_flow_*.rst).
- The transition gap between the flow and sign-off traced to the extraction's layers of surroundings
  (one layer missed the M9 straps over M7 and the M2 along the south edge), with `make
  slew-correlation` comparing every data net above 80 ps: the grade extracts at two layers and repairs
  11% under 120 ps, and sign-off read its nets at most 1.019 times the flow's. A0 and B0 keep one layer
  so that they build as released; sign-off read B0 at 101.85 ps at most, so B0 is not at risk
  (runs/slew_correlation.rst).
- SRAM clock lead in the grade: each macro tuned against its own channel flops, 41.9 ps or more routed
  at FF, no hold cell on an SRAM input (runs/grade_flow_macro_lead.rst, `make sram-hold`).
- A unit test of the challenge-to-checkpoint bound under random lower-priority contention at NUM_MUL 3
  to 6 for both levels, which the locked bench never produces (`make unit`).

Open:
- The grade's placement before setup repair reads -43.65 ps against the -42 ps bar, on one end (the
  round accumulator's lane-1 fold into a suffix store chip enable, 13 cells deep); the same RTL placed
  at -22.8 ps before the builder's last change (runs/grade_rtl.rst). The fix is one more early select.
- The grade's free-tree insertion is 327.9 ps at SS against the plan's target of 320 ps; its OCV on the
  worst setup pair is 29.7 ps.
- The grade routes at 96,019 cells, above the plan's estimate of 90,000 and its 95,000 mark for a look
  at the account: registers rose by 1,322 and timing repair by about 10,000 cells over A0
  (`scripts/cell_account.py`); sign-off's planned size of 100,000 holds.
- The B0 ECO keeps its 17% transition margin on one layer of surroundings; at that depth the margin
  that covers every B0 net above 80 ps would be 23.3%, set by five south-edge M2 nets that the flow
  reads at 65 to 73 ps (runs/slew_correlation.rst).
- Global routing at the stock reserve leaves 181 gcell edges over the adjusted capacity on the first
  pass and 135 at the end in A0 (84 and 50 in release 1.1), and 111 and 80 in the grade, each within
  the reserve and at the mouths of suffix pairs 1 and 2 (doc/images/sce_slice_9600_congestion.png). Detailed routing ends
  clean. Eleven floorplan trials on release 1.0 did not clear it (runs/floorplan_rework.rst).
- At SS the flow reads up to 6.2 ps more hold slack than sign-off on 18 cycle store ends that have 16 ps
  or more at sign-off, 3.8 ps of it in the timer rather than the extraction; not traced.
- In A0, 78 hold cells sit on the inputs of two suffix store macros whose clock leads their flops by
  34 ps at FF against the planned 40; the grade's per-macro tuning removes them, and A0 keeps its
  release tree.
- The balanced tree costs 1.1 mW more clock power at sign-off's workload (6.1 against 5.0 mW, 0.8% of
  the block), and on-chip variation on the part of the tree that two registers do not share still
  takes about 28 ps from the worst setup path.
- Three control mutants survive in A0's unchanged code. Each leaves every port unchanged. On the grade's
  RTL, 29 of 30 mutants and 17 of 20 control mutants are caught, over the bars.
- Equivalence in CI compares the placed netlist with the word-level copy of the RTL that synthesis
  writes, since the direct comparison gave no answer in 13 minutes (runs/equiv_first_rtl.rst).
- Macro timing, power and IR rest on typical-only SRAM views, so figures through the macros are
  estimates. DRC runs on a sample of windows, LVS traces metal without an LVS deck, and the kit has no
  antenna rules.

## Use

The project needs the `signoff` command of this machine for sign-off, and the tools that tools/README.rst
lists for synthesis, layout, simulation and equivalence. tools/ holds every command that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model check and unit tests, then for A0 and the grade side by side `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`, the bench at 4, 5 and 6 lanes, the flow through placement with equivalence, floorplan check and early sign-off, then the cell, reset X and scan shift checks |
| `make ... LEVEL=sce_slice_9600` | any flow, check or sign-off target for the speed grade, in build/flow_9600 with its own design file, constraints and settings (flow/levels) |
| `make bench` | `signoff run signoff/sce_slice.toml --only lock,design,bench` |
| `make detail_place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | A0 to GDS and its whole sign-off with the project's checks, the grade's layout beside it, then the grade's sign-off and checks with the B0 ECO beside them, then B0's sign-off and checks; `SIGNOFF_FLAGS` (default `--record`) goes to all three sign-off runs |
| `make unit` | the unit testbenches (field, reset synchronizer, multiplier array, challenge bound under contention) for both levels |
| `make slew-correlation` | after a sign-off run: the flow's transition against sign-off's on every data net above 80 ps, with the margin that covers them |
| `make hold-correlation` | after a sign-off run: the flow's hold slack on global routes and on its extraction against sign-off's, end by end |
| `make sram-hold` | hold at the SRAM inputs by row and macro, at the clock tree stage and on the final layout |
| `make clock-skew` | each clock branch's arrivals, the local skew of timed register pairs and the scan hops of the final layout, against the plan's budget |
| `make extract`, `make parasitics-compare` | the flow's extraction of a final layout, and its parasitics net by net against sign-off's |
| `make b0` | the B0 ECO on a copy of A0's final database, to GDS and picture in build/b0 |
| `make views` | hand-off views of A0, B0 and the grade outside the checkout |
| `make cases` | regenerates tests/cases from the model |

Make `build/` a link to a folder outside the checkout to keep results between checkouts.
