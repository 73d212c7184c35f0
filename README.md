# Chemung-SPGEMM

Chemung-SPGEMM is the sparse matrix-matrix multiply engine of a sparse linear algebra accelerator. It forms
C = A x B one output row at a time: each nonzero of an A row selects a B row, a leaf of a merge tree streams
that row scaled by the nonzero with an FP32 multiply, and the merge nodes combine the leaf streams by column
index, adding equal indices in FP32. The root emits each C row sorted with unique indices. The block is one
flat ASAP7 macro with two bank SRAMs per leaf, an A queue and a C FIFO, an APB4 register block and a 512-bit
pass-through bus for the neighbouring engine. It comes in two speed grades with the same function, pins and
outline: 1.2 GHz, which is release 1.3 (metal revision 0x02 on release 1.2), and 1.25 GHz, a layout of its
own at 800 ps for memory parts at 10.0 Gb/s a pin (Chemung-SPGEMM integration notes, Speed grades). Release
1.4 holds both. An eight-leaf derivative with 16 banks has an outline of its own.

![routed layout](runs/routed.png)

## Targets and results

The 1.2 and 1.25 GHz columns are release 1.4, run r035: `make release` of commit 27b3975 in a clean
checkout, with the figures of runs r030 (release 1.3, commit 968078f) and r033 (commit e40f55d). The 1.2 GHz
column is metal revision 0x02 unless a cell names release 1.2. The eight-leaf column is runs r037 and r038, the
derivative's whole sign-offs at commits cc89405 and 332f19b.

| target | limit | 1.2 GHz, 7 leaves | 1.25 GHz, 7 leaves | 1.2 GHz, 8 leaves |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 833 ps, 800 ps | worst setup slack +10.5 ps, both modes at SS, TT and FF, extracted | +17.9 ps | +35.2 ps |
| hold at SS, TT and FF, 8 ps uncertainty | met | +3.2 ps (FF) | +1.1 ps (FF) | +1.6 ps (FF) |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | pass |
| routing on M1 to M7, supplies on M8 and M9 | no open, short or router marker | 0 router violations | 0 | 0 |
| DRC and LVS of the GDS | no class of error beyond a stock block's | pass, 97,511 markers in rules that stock blocks break too (131 of 651 windows) | pass, 99,493 such markers | LVS pass; DRC 32 markers inside the kit's C FIFO view, listed as a fault of the check (see below) |
| static IR drop per rail, each SRAM at 1.5 mW | at most 2.5% | 1.59% | 1.64% | 1.57% |
| standard-cell power at idle, TT | at most 15% of full load | 9.8% (2.741 of 27.960 mW) | 9.3% (2.611 of 28.203 mW) | 9.4% (2.833 of 30.133 mW) |
| standard-cell power with two leaves active | at most 45% of full load | 42.2% | 41.7% | 34.8% |
| flops behind clock gates | at least 90% | 99.96% | 99.96% | 99.97% |
| SLVT share of cells | at most 32% | 6.03% | 5.36% | 6.20% |
| macro clock lead at FF (design review R12) | at least 50 ps | 61.6 ps (release 1.2) | 60.7 ps | 66.6 ps |
| pass-through latency | 4 cycles or fewer | 3 cycles | 3 cycles | 3 cycles |
| pins and pin order | the neighbours see the same block | 513 pass-through pairs in bit order | all 1,628 where release 1.2 has them | 513 pairs in bit order, a pin order of its own |
| control outputs after reset, four-state | never unknown | none unknown | none unknown | none unknown |
| scan chains | 16 chains shift | 16 of 16, FREEZE on chain 6 | 16 of 16 | 16 of 16 |
| hold buffers (port, macro, functional, scan) | against the seven-leaf block | 4,450 (2,658, 1,140, 308, 344) | 3,887 (2,294, 1,141, 306, 146) | 6,915 (2,944, 2,429, 1,036, 506) |
| spare cells | every placed cell within 25 um of a complete group | release 1.2: 102 groups, 23.1 um at most | 99 groups, 23.05 um | 115 groups, 22.95 um |
| metal-only change | no cell added, removed, resized or moved; no mask above M5 | 0, 0, 0, 0; 42 nets rerouted on M1 to M5 | does not apply | does not apply |
| root rate, sustained workload | at least 85% | 98% | 98% | 98% |
| testbench, mutants, coverage | sign-off's bars | 16 of 16 bench items; 29 of 30 and 17 of 20 mutants; 99.7% of lines and branches | the same | 16 of 16; 29 of 30 and 18 of 20; 99.7% |
| equivalence with the RTL | proved | the ECO netlist against the patched RTL | routed netlist, patched RTL | routed netlist, patched RTL |
| memory macros | 18 SRAM macros at eight leaves | 16 at LEAVES = 7 | 16 | 18 |
| placed cells | about 85,000 | 93,956 placed and 1,938 spares; 103,727 after the tree and hold repair | 101,096 after repair | 105,646 and 2,185 spares; 117,433 after repair |
| outline | aspect 1.5, 62% starting utilization | die 303.43 x 203.85 um (61,853 um2) | the same | die 323.19 x 217.08 um (70,158 um2), 788 rows of 5,905 sites, 62.0% |
| hand-off views read back | LEF routes, Liberty matches the block | pass | pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars | the same, released as 1.4 | SIGNOFF OPEN on the listed DRC item alone |

Seven leaves came nearest the planned 85,000 placed cells (runs r001 to r003), so the released block has 16
macros. The statement's 18 are the count of the eight-leaf derivative.

## Eight-leaf derivative

`make DERIVATIVE=leaves8` builds release 1.3's RTL at LEAVES = 8 in `build/leaves8`: 16 banks, the same
pins, constraints and limits, and an outline of its own from the released sizing rule, fixed at the first
full pass (core 318.870 x 212.760 um, 67,843 um2). Its ID register reads LL = 0x08. A row of three or more
nonzeros may sum to another result than at seven leaves, since the order of addition follows the tree
(Chemung-SPGEMM specification, Eight-leaf derivative). Its valid gate moves below its buffer as in the
1.25 GHz grade (runs r036, r037). The derivative reads the 1.2 GHz SDC files, and the grade's now set
its period and read the same files; all four final DEFs stayed byte for byte as they were.

## Releases

| release | commit, run | content |
|---|---|---|
| 1.4 | 27b3975, r035 | the 1.25 GHz grade beside release 1.3, both signed off under the release bars in one `make release` |
| 1.3 | 968078f, r030 | metal revision 0x02: CTRL.FREEZE and ID version 0x02 on 16 spare cells, metal and vias up to M5 |
| 1.2 | a3e938d, r027 | 102 spare groups and decap in the free sites |
| 1.1 | 6733ba1, r024 | scan chains stitched on the tree's leaf nets, with lockup latches |
| 1.0 | dc6ece8, r018 | the first signed-off layout at 1.2 GHz |

`make released-defs` rebuilds release 1.2's, the ECO's and the grade's final DEFs and checks them byte for
byte. Release 1.3's `make release` took two fixes of the record file during the run (r030); run r034 of
release 1.4 failed on a missing folder after its sign-offs passed.

## Open and estimates

- The derivative's DRC item fails on 32 markers that lie inside the kit's view of the C FIFO, between a
  signal pin and the macro's own M4 supply stripe, 24 nm apart in the kit's LEF. `signoff/pending` lists it
  as a fault of the sign-off command: it judges spacing inside a kit black box, which the layout cannot
  change. The router's check of every wire against the macro's shapes (0 markers) stands in. The same view
  is in every configuration's GDS; their DRC draws did not cover it (run r037).
- Paths and power through the memory macros rest on their typical-only views; the bump array is assumed;
  decap has no view, so its capacitance is an estimate (`make decap-estimate`).
- Hold at FF keeps 3.2, 1.1 and 1.6 ps in the three layouts, on scan hops. The port class of hold buffers
  pads port paths whose minimum input delay stays 0.
- Mutants 12, 103 and 104 (105 and 106 at the derivative's draw) hold the request arbiter's clock gate
  enable at 1. They change only when the arbiter's clock ticks, which no port shows, so sign-off's bench,
  which may only drive and watch the ports, cannot catch them. The gating check of `eco/tb_gating.patch`
  watches the gated clock inside the design and catches all three in the project's own bench runs of
  each patched configuration (`make gating-faults`). Mutant 107 survives, argued unobservable.
- A long A row is counted by ERR_LONG_COUNT when the sequencer takes it, so its FREEZE and CLEAR window
  is wider (Chemung-SPGEMM interface, CTRL.FREEZE).
- After metal revision 0x02, 2,659 logic cells around the register block lie beyond 25 um of a complete
  spare group.
- The rtl check leaves 598, 541 and 680 compare points to 20,000 random cycles, and DRC samples 131 to 146
  windows of each die. The kit has no antenna rules.
- `make signoff` of all four configurations has not been run as one run.

## RTL freeze

The RTL is frozen from commit ac1cde8 (run r012), and the seven-leaf outline with it: core 299.106 x 199.530
um in 739 rows of 5,539 sites. A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `spgemm` |
| `macros/` | behavioural models of the three memory macros |
| `tb/` | the self-checking testbench, and the benches of the four-state, latency, scan and power checks |
| `model/`, `tests/` | the bit-exact reference model, its tests and the generated test cases |
| `constraints/` | SDC by mode and for the hand-off, of each grade |
| `flow/` | layout scripts by stage, the GDS merge, the settings of the grade and the derivative, make includes |
| `eco/` | metal revision 0x02: the RTL and testbench patches, the gating check and the ECO script |
| `tools/` | the tool layer: synthesis script, equivalence job, make include, tool versions |
| `signoff/` | sign-off configurations of release 1.2, the ECO, the grade and the derivative, locked limits, drop feed points, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | run records, the runs table and the layout pictures |

`tools/README.rst` names the tools of the flow and which step each runs.

## Building and testing

The flow needs the installed `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout's
Python module, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with the step each runs. `build/` holds every result.

| command | what it does |
|---|---|
| `make test` | the continuous-integration test: model tests, sign-off's lock, design, bench, mutant and coverage checks, synthesis and equivalence, placement and the floorplan check, routing, sign-off's grid, macro and slack checks, routed equivalence, the layout and scan checks and the faults that they must fail on, the ECO with its proof and frozen check; the grade's and the derivative's flows through routing with their proofs run beside them |
| `make route`, `make gds`, `make eco` | the release 1.2 layout, its GDS, and metal revision 0x02 on it in `build/metal-eco/` |
| `make GRADE=1250 route`, `make DERIVATIVE=leaves8 route` | the grade's and the derivative's layouts in `build/grade-1250/` and `build/leaves8/`; any target takes either |
| `make handoff`, `make handoff-readback` | the hand-off views in `build/handoff/` and their read-back |
| `make power`, `make hold-count`, `make check-layout` | power at three loads, hold buffers by class, the layout targets |
| `make signoff` | the layouts of all four, then their sign-offs one at a time, with every own check beside them |
| `make release` | `make signoff` with the sign-off command's release bars, under which no item may be open |

`.ci/run` installs what the checks use and runs `make test`.
