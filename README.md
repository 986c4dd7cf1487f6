# Bowbells-SCE sumcheck slice

`sce_slice` runs the address rounds of the lookup-argument sumcheck for a zkVM proving accelerator.
A pass takes up to 1,024 trace records (a 128-bit index of two interleaved 64-bit operands and a QM31
weight), binds the index in up to 16 phases of 8 bits, and emits each round polynomial at 0 and 2 to the
cross-slice reduction tree. All arithmetic is over the quartic extension of the 31-bit Mersenne field.
The block is flat in ASAP7 at 1.067 GHz, with 16 single-port 256x128 macros on an L-shaped outline whose
northeast corner is left to the shared transcript-hash block.

![routed sce_slice](doc/images/sce_slice_routed.png)

The routed A0 (`make routed_picture`): the cycle store row along the north edge of the west arm, the
suffix store row on the south edge, the band between them, and the multiplier lanes, APB and round
output under the notch. doc/images/sce_slice_placed.png shows the placed cells alone, and
doc/images/sce_slice_congestion.png the gcell edges that the first global route left over the
adjusted capacity (`make congestion_picture`).

## Release 1.0

Release 1.0 is commit c13c00e. From a clean clone of it, `make signoff SIGNOFF_FLAGS=--release` built
and signed off both revisions with the release bars in 61 minutes: SIGNOFF PASS for A0 (29 checks) and
for B0 (30 checks), with the project's checks passing on both (runs/release_1_0.rst). It hands over two
revisions, each built by the flow from committed files:

- A0, from the RTL: GDS, LEF, Liberty for SS, TT and FF, SPEF for each corner, netlist and the SDC of
  each mode (`make views REVISION=a0`).
- B0, a scripted ECO on A0's routed database for the B0 stepping's 10 ps hold uncertainty and 120 ps
  transition limit (`make b0`, views by `make views REVISION=b0`).

The views are built outside the checkout and are not committed. doc/integration.rst has what an
integrator needs, and doc/closure.rst the closure of each revision.

## Targets and results

Figures come from `make signoff` on the layout of commit 4844278: A0's sign-off run gave SIGNOFF PASS
(28 checks, both modes at SS, TT and FF, recorded in runs/signoff.csv), and B0's SIGNOFF PASS (29 checks, with its own configuration signoff/sce_slice_b0.toml). Placement
figures are from the same run's placement stage. The release run at c13c00e rebuilt the same layouts
and matched these figures within the record check's 2%.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS 0.63 V 100 C, 30 ps setup uncertainty | setup +50.2 ps | setup +44.6 ps | sign-off slack |
| hold | A0 5 ps, B0 10 ps uncertainty, SS and FF | +8.2 ps at FF | +3.2 ps at FF | sign-off slack |
| data transition | A0 160 ps, B0 120 ps | no violation | no violation (worst 116.7 ps) | sign-off electrical |
| placed timing | WNS before setup repair no worse than -47 ps | -40.3 ps (+39.4 ps after) | | placement stage |
| global route | no overflow at the stock reserve | 70 gcell edges over, all within the reserve (open) | | global route stage |
| throughput | pass_cycles x multipliers / 4 at most 160,000 | 133,448 x 3 / 4 = 100,086 | same RTL | bench `+test=workload` |
| die area | at most 69,000 um2, 53% utilization of the L | 68,637 um2 (297.32 x 230.85 um), 53.00% | same | sign-off size, `make check_floorplan` |
| size | measured account (doc/plan.rst Size) | 55,543 synthesized, 84,690 routed | +0 instances | sign-off size, `scripts/cell_account.py` |
| SLVT share | at most 32% of cells | 7.3% | 7.3% | `make cell-check` |
| hold-buffer area | under 10% of cell area | 2.60% (4,691 cells) | 2.67% | `make cell-check` |
| static IR drop | 3% per rail at SS, 4 mW per macro | VDD 2.43%, VSS 2.41% | VDD 2.43%, VSS 2.41% | sign-off ir |
| clock slew | 60 ps at TT | 39.1 ps | CLKno violation (worst 116.7 ps) | sign-off clocks |
| DRC and LVS | no class of error beyond a stock block's | clean | clean | sign-off drc, lvs |
| challenge to checkpoints | at most 21 cycles | assertion live in every run, NUM_MUL 3 to 6 | same RTL | RTL assertion |
| B0 growth and moves | at most 3% more instances (2,541), 2 um | | 0 added, 559 resized, 0.92 um largest move | `make eco-check` |

IR drop is judged with each bump fed as five points along 16 um of its M9 strap, the footprint of a
bump's pad. With one point per bump the A0 rails read 4.10% and 3.43% (runs/floorplan_rework.rst).

## Status

Closed:
- Specification (doc/plan.rst, doc/algorithm.rst, doc/interface.rst) and review table
  (doc/design_review.rst, with the F and D rows of the rework).
- Reference model with self-checks and an independent direct evaluation (`make model-check`).
- Full RTL at every lane count from 3 to 6 with the early selects, and the self-checking testbench:
  twelve runs pass at NUM_MUL 3 to 6, with coverage and mutant bars met (`make function-ci`,
  `make bench-num-mul`).
- Flow from synthesis to GDS on the reworked L-shaped floorplan, with scan in eight chains. A0 and B0
  signed off by one `make signoff`.
- The B0 ECO as a scripted stage (eco/), its own configuration (signoff/sce_slice_b0.toml) and the ECO
  check (`make eco-check`: growth, moves, frozen cells).
- Hand-off views (`make views`), the generated pin table and the integration notes.
- The project's own checks: SLVT share and hold-cell area (`make cell-check`), a four-state run in
  which no handshake or APB output is unknown after reset (`make xcheck`), a shift through all eight
  scan chains of the routed netlist (`make scan-check`), the ECO check, the floorplan check and the
  pin order check. Each was seen to fail on a broken copy, and all pass on both layouts.

Open:
- Global routing at the stock reserve leaves 70 gcell edges over the adjusted capacity on the first
  pass and 53 at the end, each within the reserve. Detailed routing ends clean. Eleven floorplan trials
  did not clear it (runs/floorplan_rework.rst).
- The hold cells at SRAM inputs rose from 287 to 491, and the south macro row's clock lead is 32 to 36
  ps against the planned 40.
- Three control mutants survive in unchanged code. Each leaves every port unchanged.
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
| `make ci` | the test command: model check, `signoff run signoff/sce_slice.toml --only lock,design,bench,coverage,mutants`, the bench at 4, 5 and 6 lanes, the flow through placement with equivalence, floorplan check and early sign-off, then the cell, reset X and scan shift checks |
| `make bench` | `signoff run signoff/sce_slice.toml --only lock,design,bench` |
| `make detail_place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | A0 to GDS and its whole sign-off, the project's checks, then the B0 ECO, B0's sign-off and checks; `SIGNOFF_FLAGS` (default `--record`) goes to both sign-off runs |
| `make b0` | the B0 ECO on a copy of A0's final database, to GDS and picture in build/b0 |
| `make views` | hand-off views of A0 and B0 outside the checkout |
| `make cases` | regenerates tests/cases from the model |

Make `build/` a link to a folder outside the checkout to keep results between checkouts.
