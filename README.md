# Bowbells-SCE sumcheck slice

`sce_slice` runs the address rounds of the lookup-argument sumcheck for a zkVM proving accelerator.
A pass takes up to 1,024 trace records (a 128-bit index of two interleaved 64-bit operands and a QM31
weight), binds the index in up to 16 phases of 8 bits, and emits each round polynomial at 0 and 2 to the
cross-slice reduction tree. All arithmetic is over the quartic extension of the 31-bit Mersenne field.
The block is flat in ASAP7 at 1.067 GHz, with 16 single-port 256x128 macros on an L-shaped outline whose
northeast corner is left to the shared transcript-hash block.

![routed sce_slice](doc/images/sce_slice_routed.png)

The picture shows the routed block (`make routed_picture`): the cycle store row along the north edge
of the west arm, the suffix store row above the south edge, the logic band between them and the
control region under the notch. doc/images/sce_slice_placed.png shows the placed cells alone.

## Targets and results

The A0 layout passes sign-off: `signoff run signoff/sce_slice.toml` ended with SIGNOFF PASS (28 checks
passed, none failed, both modes at SS, TT and FF). Sign-off figures come from that run, recorded in
runs/signoff.csv and runs/signoff_first.rst. `make signoff` in a clean clone of commit 48b5c17 rebuilt
the layout from the RTL and gave SIGNOFF PASS again with the same recorded figures, and the project's
checks passed on its final layout. Placement figures come from the clean-clone CI run of that commit.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS 0.63 V 100 C | setup slack +40.8 ps, func at SS | sign-off slack |
| hold | 5 ps uncertainty, SS and FF | +6.7 ps at FF, +15.0 ps at SS | sign-off slack |
| placed timing | WNS no worse than -47 ps at placement | +21.0 ps after the placement stage's repair (-130.5 ps before it) | `make detail_place` |
| throughput | pass_cycles x multipliers / 4 at most 160,000 | 133,448 x 3 / 4 = 100,086 | bench `+test=workload`, sign-off goals |
| size | about 50,000 cells placed | 55,512 synthesized, 82,898 placed and routed | sign-off size and placement |
| multiplier lanes | 3 to 6 after trial synthesis | 3 | doc/plan.rst Size |
| utilization | 53% at the start | 52.99% of the L-shaped core at the floorplan | `make check_floorplan` |
| SLVT share | at most 32% of cells | 14.2% | `make cell-check` on the final layout |
| hold-buffer area | under 10% of cell area | 3.30% (5,952 cells, 287 of them at macro inputs) | `make cell-check` on the final layout |
| data transition | 160 ps (B0 120 ps) | no violation | sign-off electrical |
| static IR drop | 3% per rail at SS, 4 mW per macro | VDD 2.22%, VSS 2.35% (estimate: typical-only macro views) | sign-off ir |
| clock slew | 60 ps at TT | 36.8 ps | sign-off clocks |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off drc, lvs |
| challenge to checkpoints | at most 21 cycles | 19 at most by analysis at 3 lanes, assertion live in every run | RTL assertion |
| B0 cell count | at most 3% more instances (2,487) | 213 resizes and 2 new cells, estimated on A0 | runs/route_first.rst |

The outline that 53% utilization gives: a die box of 297.32 x 230.31 um (68,477 um2) with the
northeast notch of 98.33 x 91.26 um cut away, and an L-shaped core of 58,368 um2 inside a 295.16 x
228.15 um core box.

IR drop is judged with each bump fed as five points along 16 um of its M9 strap, the footprint of a
bump's pad. With one point per bump both rails read over 3% (3.95% and 3.46%); runs/signoff_first.rst
has both runs.

## Status

The RTL is frozen at commit 93ce33e. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- Specification (doc/plan.rst, doc/algorithm.rst, doc/interface.rst) and review table
  (doc/design_review.rst).
- Reference model with self-checks and an independent direct evaluation (`make model-check`).
- Full RTL at every lane count from 3 to 6, and the self-checking testbench: twelve runs pass, with
  coverage and mutant bars met (`make function-ci`).
- Flow from synthesis to GDS on the L-shaped floorplan, with scan in eight chains, and A0 signed off
  (`make signoff`).
- The project's own checks: SLVT share and hold-cell area (`make cell-check`), a four-state run in
  which no handshake or APB output is unknown after reset (`make xcheck`), and a shift through all
  eight scan chains of a scan netlist (`make scan-check`). Each was seen to fail on a broken copy, and
  all pass on the final layout.

Open:
- The B0 ECO and its own sign-off configuration.
- Hand-off views beyond the GDS, DEF, netlist and SPEF (LEF and Liberty of the block) and the closure
  summaries.
- Placed timing before the placement stage's repair is -130.5 ps. The worst paths are decoded selects
  that fan out to 18 to 23 loads ahead of a 31-bit modular add; registering the selects a clock earlier
  would remove most of that repair (runs/place_first_rtl.rst).
- Size is well over the plan's estimate: the QN-only ASAP7 flip-flops bring about 11,000 inverters and
  placement repair about 22,000 buffers (runs/synth_size.rst).
- The north macro row's clock lead is about 30 ps against the planned 40, which leaves 287 hold cells at
  macro inputs.
- Three mutants in control logic survive; each leaves every port unchanged (runs/mutants_first.rst).
- Equivalence in CI compares the placed netlist with the word-level copy of the RTL that synthesis
  writes, since the direct comparison gave no answer in 13 minutes (runs/equiv_first_rtl.rst).
- Macro timing and power rest on typical-only views, so figures through the macros are estimates.

## Use

The project needs the `signoff` command of this machine for sign-off, and the tools that tools/README.rst
lists for synthesis, layout, simulation and equivalence. tools/ holds every command that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, `signoff run signoff/sce_slice.toml --only lock,design,bench,coverage,mutants`, the bench at 4 and 6 lanes, the flow through placement with equivalence, floorplan check and early sign-off, then the cell, reset X and scan shift checks |
| `make bench` | `signoff run signoff/sce_slice.toml --only lock,design,bench` |
| `make detail_place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make signoff` | the flow to GDS, the whole sign-off with `--record`, then the project's own checks on the final layout |
| `make cases` | regenerates tests/cases from the model |

Make `build/` a link to a folder outside the checkout to keep results between checkouts.
