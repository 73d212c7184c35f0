# Chemung-SPGEMM

Chemung-SPGEMM is the sparse matrix-matrix multiply engine of a sparse linear algebra accelerator. It forms
C = A x B one output row at a time: each nonzero of an A row selects a B row, a leaf of a merge tree streams
that row scaled by the nonzero with an FP32 multiply, and the merge nodes combine the leaf streams by column
index, adding equal indices in FP32. The root emits each C row sorted with unique indices. The block is one
flat ASAP7 macro with two bank SRAMs per leaf, an A queue and a C FIFO, an APB4 register block and a 512-bit
pass-through bus for the neighbouring engine. It comes in two speed grades with the same function, pins and
outline: 1.2 GHz, which is release 1.3 (metal revision 0x02 on release 1.2), and 1.25 GHz, a layout of its
own at 800 ps for memory parts at 10.0 Gb/s a pin (Chemung-SPGEMM integration notes, Speed grades). Release
1.4 holds both.

![routed layout](runs/routed.png)

## Targets and results

Both columns are release 1.4, run r035: `make release` of commit 27b3975 in a clean checkout, which rebuilt
every layout and gave the same sign-off and own-check figures as runs r030 (release 1.3, commit 968078f) and
r033 (the grade's first whole sign-off, commit e40f55d); each column head names both runs.
The 1.2 GHz column is the layout of metal revision 0x02 unless a cell names release 1.2's. Both use
LEAVES = 7. The records are in `runs/`.

| target | limit | 1.2 GHz (r030, r035) | 1.25 GHz (r033, r035) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 833 ps, 800 ps | worst setup slack +10.5 ps, both modes at SS, TT and FF, extracted | +17.9 ps |
| hold at SS, TT and FF, 8 ps uncertainty | met | +3.2 ps (FF) | +1.1 ps (FF, a scan hop) |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | pass |
| routing on M1 to M7, supplies on M8 and M9 | no open, short or router marker | 0 router violations | 0 router violations |
| DRC and LVS of the GDS | no class of error beyond a stock block's | pass, 97,511 markers in rules that stock blocks break too (131 of 651 windows) | pass, 99,493 such markers |
| static IR drop per rail, each SRAM at 1.5 mW | at most 2.5% | 1.59% | 1.64% |
| standard-cell power at idle, TT | at most 15% of full load | 9.8% (2.741 of 27.960 mW) | 9.3% (2.611 of 28.203 mW) |
| standard-cell power with two leaves active | at most 45% of full load | 42.2% | 41.7% |
| flops behind clock gates | at least 90% | 99.96% | 99.96% |
| SLVT share of cells | at most 32% | 6.03% | 5.36% |
| macro clock lead at FF (design review R12) | at least 50 ps | 61.6 ps (release 1.2) | 60.7 ps |
| pass-through latency | 4 cycles or fewer | 3 cycles | 3 cycles |
| pins and pin order | the neighbours see the same block | 513 pass-through pairs in bit order | 1,628 of 1,628 pins where release 1.2 has them |
| control outputs after reset, four-state | never unknown | none unknown | none unknown |
| scan chains | 16 chains shift | 16 of 16, FREEZE on chain 6 | 16 of 16 |
| hold buffers by class | against release 1.2 | 4,450 (port 2,658, macro 1,140, scan 344, functional 308) | 3,887 (port 2,294, macro 1,141, scan 306, functional 146) |
| spare cells | every placed cell within 25 um of a complete group | release 1.2: 102 groups, 23.1 um at most; the ECO leaves 2,659 logic cells beyond 25 um | 99 groups, 23.05 um at most |
| metal-only change | no cell added, removed, resized or moved; no mask above M5 | 0, 0, 0, 0; 42 nets rerouted on M1 to M5 | does not apply |
| root rate, sustained workload | at least 85% | 98% | 98% |
| testbench, mutants, coverage | sign-off's bars | 16 of 16 bench items; 29 of 30 and 17 of 20 mutants; 99.7% of lines and branches | the same |
| equivalence with the RTL | proved | the ECO netlist against the patched RTL | the routed netlist against the patched RTL |
| memory macros | 18 SRAM macros at eight leaves | 16 at LEAVES = 7 | the same, placed as in release 1.2 |
| placed cells | about 85,000 | 93,956 placed and 1,938 spares; 103,727 after the tree and hold repair | 101,096 after the tree and hold repair, 1,881 spares among them |
| outline | aspect 1.5, 62% starting utilization | die 303.43 x 203.85 um (61,853 um2) | the same |
| hand-off views read back | LEF routes, Liberty matches the block | pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars, released as 1.4 |

The statement's 18 SRAM macros are the count at eight leaves; seven leaves came nearest the planned 85,000
placed cells (runs r001 to r003), and the placed count grew beyond it with the read buffer of run r004 and a
buffer at every port. LEAVES was not changed for either.

## Releases

Release 1.4 is commit 27b3975 (run r035). It adds the 1.25 GHz grade beside release 1.3, which stays as
released. One uninterrupted `make release` of it in a clean checkout rebuilt release 1.2's and the ECO's
final DEFs byte for byte and the grade's as in run r033, gave SIGNOFF PASS under the release bars for all
three configurations with every record figure compared, passed 46 of 46 own checks and ended SIGNOFF STEPS
PASS, in 150 minutes. Run r034, of commit 447b6dd, had passed the same sign-offs and then failed on a
missing folder, mended in commit 3bb6d34. From commit 3328e5b, `released-defs` also checks the grade's final
DEF against release 1.4's.

Release 1.3 is commit 968078f (run r030), the 1.2 GHz grade. It adds CTRL.FREEZE and ID version 0x02 to
release 1.2 as metal revision 0x02, in metal and vias up to M5 on 16 spare cells, with every cell where
release 1.2 placed it. The RTL patch is `eco/rtl.patch` and the ECO `eco/metal_eco.tcl` (runs r028 to r030).
Its `make release` began at dd2af88, and two fixes of the record file were pulled into the same checkout
before it passed, so no single uninterrupted run of 968078f was made.

Release 1.2 is commit a3e938d (run r027). It adds 102 groups of spare cells and decap in the free sites to
release 1.1, with the RTL, outline, constraints and margins unchanged (runs r025 to r027).

Release 1.1 is commit 6733ba1 (run r024). It stitches the scan chains on the clock tree's leaf nets, with
lockup latches, which took the hold buffers from 24,660 to 4,979 (runs r019 to r024).

Release 1.0 is commit dc6ece8 (run r018), the first signed-off layout at 1.2 GHz.

The 1.25 GHz grade (runs r031 to r033) implements release 1.3's function anew at 800 ps. Timed at 800 ps,
the release 1.3 layout misses by 19.8 ps on five endpoints (run r031). The grade's own layout moves the
pass-through's valid gate below the buffer beside it in the tree and takes every pin from release 1.2
(run r032), signs off (run r033) and is released in release 1.4 (run r035). `make GRADE=1250` builds it in
`build/grade-1250`.

## Open and estimates

- Paths and power through the memory macros rest on their typical-only views; the bump array is assumed;
  decap has no view, so its capacitance is an estimate (`make decap-estimate`).
- Hold at FF keeps 3.2 ps in the 1.2 GHz grade and 1.1 ps in the 1.25 GHz grade, both on scan hops.
- The port class of hold buffers pads port paths whose minimum input delay stays 0, since no driving
  block's views give another value.
- Mutants 12, 103 and 104 (the request arbiter's clock gate enable held at 1) survive sign-off's mutant
  check in both patched configurations. The gating check of `eco/tb_gating.patch` sees them in the
  project's own bench runs (`make gating-faults`), which sign-off's bench may not reach inside for.
  Mutant 107 survives, argued unobservable in the specification.
- A long A row is counted by ERR_LONG_COUNT when the sequencer takes it, so its FREEZE and CLEAR window
  is wider (Chemung-SPGEMM interface, CTRL.FREEZE).
- After metal revision 0x02, 2,659 logic cells around the register block lie beyond 25 um of a complete
  spare group. The greedy placement of spare groups is not the fewest groups.
- The rtl check of sign-off leaves 598 of 87,777 compare points of the ECO netlist and 541 of 87,745 of the
  grade's to 20,000 random cycles, and its DRC deck samples 131 of the die's 651 windows. The kit has no antenna rules.
- The flow's slew estimate is about half of sign-off's on weak drivers, and its hold estimate was 2 ps
  above sign-off's at the grade's worst hop.

## RTL freeze

The RTL is frozen from commit ac1cde8, whose last change gave the core reset synchronizer one output
(sign-off's crossing check, run r012). The outline is fixed with it: die 303.426 x 203.850 um, core
299.106 x 199.530 um in 739 rows of 5,539 sites, aspect 1.50, starting utilization 62.0%. A later RTL change
needs a reason from a report, a review finding or a failing test, and is recorded with it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `spgemm` |
| `macros/` | behavioural models of the three memory macros |
| `tb/` | the self-checking testbench, and the benches of the four-state, latency, scan and power checks |
| `model/`, `tests/` | the bit-exact reference model, its tests and the generated test cases |
| `constraints/` | SDC for the functional and shift modes and the hand-off constraints, of each grade |
| `flow/` | layout scripts, one per stage, the GDS merge, the grade's settings and released pins, and the make includes |
| `eco/` | metal revision 0x02: the RTL and testbench patches, the gating check and the ECO script |
| `tools/` | the tool layer: synthesis script, equivalence job, make include, tool versions |
| `signoff/` | sign-off configurations of release 1.2, the ECO and the 1.25 GHz grade, locked limits, the drop check's feed points and the list of open items |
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
| `make test` | the continuous-integration test: model tests, sign-off's lock, design, bench, mutant and coverage checks, synthesis and equivalence, placement and the floorplan check, routing, sign-off's grid, macro and slack checks, routed equivalence, the layout and scan checks and the faults that they must fail on, the ECO with its proof and frozen check; the 1.25 GHz grade's flow through routing with its proofs and pin check runs beside them |
| `make route`, `make gds`, `make eco` | the release 1.2 layout, its GDS, and metal revision 0x02 on it in `build/metal-eco/` |
| `make GRADE=1250 route` | the 1.25 GHz grade's layout in `build/grade-1250/`; any target takes `GRADE=1250` |
| `make handoff`, `make handoff-readback` | the hand-off views in `build/handoff/` and their read-back |
| `make power`, `make hold-count`, `make check-layout` | power at three loads, hold buffers by class, the layout targets |
| `make signoff` | the layouts of all three, then their sign-offs one at a time, with every own check beside them |
| `make release` | `make signoff` with the sign-off command's release bars, under which no item may be open |

`.ci/run` installs what the checks use and runs `make test`.
