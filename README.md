# Chemung-SPGEMM

Chemung-SPGEMM is the sparse matrix-matrix multiply engine of a sparse linear algebra accelerator. It forms
C = A x B one output row at a time: each nonzero of an A row selects a B row, a leaf of a merge tree streams
that row scaled by the nonzero with an FP32 multiply, and the merge nodes combine the leaf streams by column
index, adding equal indices in FP32. The root emits each C row sorted with unique indices. The block is one
flat ASAP7 macro clocked at 1.2 GHz, with two bank SRAMs per leaf, an A queue and a C FIFO, an APB4 register
block and a 512-bit pass-through bus for the neighbouring engine.

![placed layout](runs/placed.png)

The design is not signed off. The tree has seven leaves, the RTL passes its testbench, and placement
is within the trial margin at the slow corner. A first trial carries the layout through scan stitching,
the clock tree and detailed routing, where the router leaves no violation. Continuous integration stops at
placement, and the whole sign-off run comes next.

## Targets and results

Figures are from the commits that add runs/r007 and r008, with LEAVES = 7. Each row names its run; the records are in `runs/`.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | 833 ps | +14.6 ps after placement with ideal clocks, TNS 0; +6.7 ps after the clock tree, TNS 0 | r007 |
| hold at FF, 8 ps uncertainty | met | +9.9 ps after the clock tree, TNS 0 | r007 |
| router violations | none | 0 (trial route, before extraction) | r007 |
| sign-off slack, extracted, both modes at SS, TT and FF | not negative | setup +29.7 ps; hold -0.57 ps at one scan input | r008 (`--only slack`) |
| root rate, sustained workload | at least 85% | 98% | testbench test=workload |
| placed cells | about 85,000 | 92,280 (82,749 synthesized); LEAVES = 7 was set by the first synthesis | r001, r007 |
| starting utilization | 62% | 62.0% | r007 |
| outline aspect, long side east-west | 1.5 | 1.50 (core 299.2 x 199.3 um) | r007 |
| SLVT share of cells | at most 32% | 5.9% | r007 |
| pass-through latency | 4 cycles or fewer | 3 cycles | testbench test=thru |
| testbench, mutants | 12 runs pass, 85% and 70% of mutants caught | 12 of 12 pass in 7.6 s, 30 of 30 and 19 of 20 caught, coverage 99.7% of lines and branches | `signoff run --only bench,mutants` |
| equivalence of the synthesized netlist with the RTL | proved | proved | `make equiv` |
| constraints before routing | `signoff run --early` | SIGNOFF PARTIAL, lock, placement, sdc, constrained, exceptions pass | `make early` on the placed design |
| flops behind clock gates | at least 90% | not measured yet | |
| idle and partial-load power | 15% and 45% of full load | not measured yet | |
| static IR drop per rail | at most 2.5% | not measured yet | |
| sign-off | SIGNOFF PASS | not run whole yet | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `spgemm` |
| `macros/` | behavioural models of the three memory macros |
| `tb/` | the self-checking testbench |
| `model/`, `tests/` | the bit-exact reference model, its tests and the generated test cases |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts, one per stage |
| `tools/` | the tool layer: synthesis script, equivalence job, make include, tool versions |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | run records and the runs table |

`tools/README.rst` names the tools of the flow and which step each runs.

## Building and testing

The flow needs the installed `signoff` command (the project's sign-off), Verilator, OpenROAD and the
ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists. `build/` holds every result.

| command | what it does |
|---|---|
| `make test` | the continuous-integration test: model tests, sign-off's lock, design, bench and mutants checks, synthesis, equivalence of the netlist with the RTL, placement, `signoff run --early` on the placed design and the floorplan check |
| `make synth` | synthesis to `build/synth/spgemm.v` |
| `make place` | floorplan, scan-flop swap, macros, pins, power grid and placement in `build/pnr/` |
| `make signoff` | the whole sign-off run (needs a routed layout) |

`.ci/run` installs what the checks use and runs `make test`.
