# Bowbells-SCE sumcheck slice

`sce_slice` runs the address rounds of the lookup-argument sumcheck for a zkVM proving accelerator.
A pass takes up to 1,024 trace records (a 128-bit index of two interleaved 64-bit operands and a QM31
weight), binds the index in up to 16 phases of 8 bits, and emits each round polynomial at 0 and 2 to the
cross-slice reduction tree. All arithmetic is over the quartic extension of the 31-bit Mersenne field.
The block is flat in ASAP7 at 1.067 GHz, with 16 single-port 256x128 macros on an L-shaped outline whose
northeast corner is left to the shared transcript-hash block.

![placed sce_slice](doc/images/sce_slice_placed.png)

The picture shows the placed block (`make picture`): the cycle store row along the north edge of the
west arm, the suffix store row above the south edge, the logic band between them and the control
region under the notch.

## Targets and results

Figures come from commit bcecaa3, run as `make ci` in a clean clone (synthesis through placement at
SS with ideal clocks). Nothing has been routed yet, so every timing figure is a placement figure.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS 0.63 V 100 C | placed WNS +24.4 ps, TNS 0 after repair (-91.3 ps before) | `make detail_place`, build/flow/reports/5_setup_wns.rpt |
| hold | 5 ps uncertainty, SS and FF | -5.3 ps at SS with ideal clocks, not yet judged | the same |
| throughput | pass_cycles x multipliers / 4 at most 160,000 | 133,450 x 3 / 4 = 100,088 | bench `+test=workload` |
| size | about 50,000 cells placed | 55,528 synthesized, 77,352 placed with scan and repair | `make synth`, `make check_floorplan` |
| multiplier lanes | 3 to 6 after trial synthesis | 3 | first synthesis, see doc/plan.rst Size |
| utilization | 53% at the start | 52.99% at the floorplan, 57.52% after scan and repair | `make check_floorplan` |
| outline | L-shaped, notch W/3 x 2H/5 | core 295.16 x 228.15 um, notch 98.33 x 91.26 um, L-shaped core 58,368 um2 | `make floorplan` |
| SLVT share | at most 32% of cells | 9.4% | `make check_floorplan` |
| hold-buffer area | under 10% of cell area | 0.00% at placement, before hold repair | `make cell-check` |
| data transition | 160 ps (B0 120 ps) | not judged before routing | |
| static IR drop | 3% per rail | estimate 2.4% in doc/plan.rst, not measured | |
| challenge to checkpoints | at most 21 cycles | 19 cycles at most by analysis at 3 lanes, assertion live in every run | RTL assertion |
| equivalence | placed netlist equal to the RTL | equivalent, registers paired | `make equiv` |

## Status

Closed:
- Specification (doc/plan.rst, doc/algorithm.rst, doc/interface.rst) and review table
  (doc/design_review.rst).
- Reference model with self-checks and an independent direct evaluation (`make model-check`).
- Full RTL at every lane count from 3 to 6, and the self-checking testbench: twelve runs pass, with
  coverage and mutant bars met (`make function-ci`).
- Flow through detailed placement on the L-shaped floorplan, with scan in eight chains, equivalence
  and the early sign-off (`make ci-flow`).

- The project's own checks: SLVT share and hold-cell area (`make cell-check`), a four-state run in
  which no handshake or APB output is unknown after reset (`make xcheck`), and a shift through all
  eight scan chains of the placed netlist (`make scan-check`). Each was seen to fail on a broken copy.

Open:
- Clock tree, routing, GDS and the first full sign-off run.
- Placed size is well over the plan's estimate: the QN-only ASAP7 flip-flops bring about 11,000
  inverters and placement repair about 22,000 buffers.
- Three mutants in control logic survive (see `build/signoff/function/mutants/mutants.csv` after a run).
- The RTL is not frozen.

## Use

The project needs the `signoff` command of this machine for sign-off, and the tools that tools/README.rst
lists for synthesis, layout, simulation and equivalence. tools/ holds every command that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, `signoff run signoff/sce_slice.toml --only lock,design,bench,coverage,mutants`, the bench at 4 and 6 lanes, the flow through placement with equivalence, floorplan check and early sign-off, then the cell, reset X and scan shift checks |
| `make bench` | `signoff run signoff/sce_slice.toml --only lock,design,bench` |
| `make detail_place` | synthesis, floorplan, power grid, scan and placement into build/flow |
| `make cases` | regenerates tests/cases from the model |

Make `build/` a link to a folder outside the checkout to keep results between checkouts.
