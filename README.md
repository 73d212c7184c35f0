# Chemung-SPGEMM

Chemung-SPGEMM is the sparse matrix-matrix multiply engine of a sparse linear algebra accelerator. It forms
C = A x B one output row at a time: each nonzero of an A row selects a B row, a leaf of a merge tree streams
that row scaled by the nonzero with an FP32 multiply, and the merge nodes combine the leaf streams by column
index, adding equal indices in FP32. The root emits each C row sorted with unique indices. The block is one
flat ASAP7 macro clocked at 1.2 GHz, with two bank SRAMs per leaf, an A queue and a C FIFO, an APB4 register
block and a 512-bit pass-through bus for the neighbouring engine.

![routed layout](runs/routed.png)

Release 1.1 signs off: `make release` from a clean checkout of commit 6733ba1 rebuilt the layout to GDS and
ran the whole sign-off command with its release bars in both modes at SS, TT and FF, which gave SIGNOFF PASS
with the record check comparing against `runs/signoff.csv` (run r024). Every own check of the targets that
the command does not measure passed in the same run, and `signoff/pending` is empty. Release 1.1 takes back
the hold padding of the scan chains: 4,979 hold buffers against 24,660 in release 1.0. The RTL is frozen from
commit ac1cde8, and the outline with it. Figures that rest on the memory macros' typical-only views and
abstract power are estimates.

## Targets and results

Figures are from run r024, `make release` on commit 6733ba1 from a clean checkout, with LEAVES = 7, unless a
row names another run. Later commits change documents only. The records are in `runs/`.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 833 ps | met: worst setup slack +17.0 ps over both modes at SS, TT and FF, extracted; shift mode at SS +252.0 ps | r024 (sign-off slack) |
| hold at SS, TT and FF, 8 ps uncertainty | met | met: worst hold slack +2.1 ps (FF, both modes) | r024 (sign-off slack) |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | r024 (sign-off electrical) |
| routing on M1 to M7, supplies on M8 and M9 | no open, short or router marker | 0 router violations; sign-off routing passes | r024 |
| DRC and LVS of the GDS | no class of error beyond a stock block's | pass (97,388 markers in 17 rules that stock blocks break too, deck on 131 of 651 windows) | r024 |
| static IR drop per rail, each SRAM at 1.5 mW, from the bump points | at most 2.5% | VDD 1.38%, VSS 1.59% | r024 (sign-off ir) |
| standard-cell power at idle, TT, pass-through quiet | at most 15% of full load | 10.6% (2.995 of 28.279 mW) | r024 (`make power`) |
| standard-cell power with two leaves active | at most 45% of full load | 42.7% (12.062 of 28.279 mW) | r024 (`make power`) |
| flops behind clock gates | at least 90% | 99.96% of 27,671 flops | r024 (`make check-layout`) |
| SLVT share of cells | at most 32% | 7.68% of 101,957 cells | r024 (`make check-layout`) |
| macro clock lead over its registers at FF (design review R12) | at least 50 ps | 64.7 ps at least | r024 (eco stage) |
| pass-through latency | 4 cycles or fewer | 3 cycles | r024 (`make thru-latency`) |
| pass-through pins on the west and east edges | bit i of thru_out at the height and layer of bit i of thru_in | 513 of 513 pairs, in bit order | r024 (pin order), floorplan check in CI |
| control outputs after reset, four-state | never unknown | none unknown (RTL and synthesized netlist) | r024 (`make xcheck`, `make xcheck-synth`) |
| scan chains | 16 chains shift | 16 of 16 pass, 27,671 flops and 153 lockup latches; chain checks fail on a cut chain | r024 (`make scan-sim`, `make chain-faults`) |
| hold buffers (release 1.1) | scan class under 4,000 | 4,979 in all, 349 on scan hops (24,660 and 18,277 in release 1.0) | r024 (`make hold-count`) |
| root rate, sustained workload | at least 85% | 98% | r024 (sign-off bench and goals) |
| testbench, mutants, coverage | sign-off's bars | 16 of 16 bench items; 30 of 30 and 19 of 20 mutants; 99.7% of lines and branches | r024 |
| equivalence with the RTL | proved | synthesized and routed netlists proved | r024 (`make equiv`, `make equiv-route`, sign-off equiv and rtl) |
| memory macros | 18 SRAM macros (at eight leaves) | 16 at LEAVES = 7: 14 bank SRAMs of 64x256, the A queue of 64x64 and the C FIFO of 128x64 | r001, r003 |
| placed cells | about 85,000 | 93,956 placed (1,556 of them port buffers), 101,957 after the clock tree and hold repair (83,145 synthesized) | r024 |
| outline, long side east-west | aspect 1.5, 62% starting utilization | die 303.43 x 203.85 um (61,853 um2, goal 61,800 to 61,900), core 299.11 x 199.53 um, aspect 1.50, 62.0% | r024 (sign-off goals), frozen at r012 |
| hand-off views read back | LEF routes, Liberty matches the block | top routed to 19 pins with 0 markers; Liberty within 0.8 ps of the block at SS, TT and FF | r024 (`make handoff-readback`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, both modes at SS, TT and FF | r024 |

The statement's 18 SRAM macros are the count at eight leaves. LEAVES = 7 was set from the first synthesis and
placement, as the leaf count whose placed design came nearest the planned 85,000 cells (runs r001 to r003),
and each leaf has two bank SRAMs. The placed count stands above 85,000 because the read buffer of each leaf
grew to three words after that choice (263 flops a leaf, run r004) and because every port has a buffer
(1,556 cells). LEAVES was not changed for either. The hold buffers, 4,979 of the routed cells, are counted
by class and stage in run r023.

## Release 1.1

Release 1.1 is commit 6733ba1 (run r024). It takes back the hold padding of the scan chains; the RTL, the
outline, the constraints and every margin are as in release 1.0.

- The chains are stitched in the clock tree stage, on the tree's leaf nets and before any hold repair: the
  flops of one leaf net stand in one run, and the runs go in windows from the latest clock to the earliest.
  1,961 of 27,655 hops join two clock nets, against 17,045.
- A hop between two nets that hold repair would pad with two buffers or more takes a lockup latch instead
  (153 latches for 309 buffers), open while the clock is low and clocked from the launching net. The
  specification's scan section and design review row C4 describe them.
- Every hold repair pads only the ends that miss its margin (runs r021 and r022). Moving hold repair to the
  global routes failed for want of room in the rows (run r020).
- Hold buffers by class and stage, release 1.0 against 1.1: scan 18,277 and 349, functional 1,934 and 242,
  macro 1,890 and 1,362, port 2,559 and 3,026; clock tree stage 15,589 and 3,511, after global routing
  2,876 and 1,388, eco stage 6,195 and 80; in all 24,660 and 4,979.
- Routed standard cells 120,822 and 101,957; standard-cell area 18,080 and 16,673 um2; standard-cell power
  at full, partial and idle load 27.869, 11.604 and 2.542 mW and 28.279, 12.062 and 2.995 mW.
- The worst setup path, thru_in_valid into the first pass-through clock gate, gained margin (+5.7 to
  +17.0 ps at SS). Hold at FF came nearer its limit (+8.3 to +2.1 ps).
- `make check-chains` and `make chain-faults` join the tests; the scan chain check follows chains through
  latches and fails a net met twice in one chain.

Release 1.0 is commit dc6ece8 (run r018). These remain open or rest on estimates:

- Paths and power through the memory macros rest on their typical-only abstract views.
- The bump array under the block is assumed; a real bump map needs `make power-sources` and a new drop run.
- Hold at FF has 2.1 ps of margin, at a register behind the A input port.
- The port class of hold buffers grew from 2,559 to 3,026. The pass-through, B fill and A inputs keep their
  minimum input delay of 0; no driving block's views give another value yet.
- The scan wire between flops grew from 39.5 to 73.3 mm, since the chains now follow clock nets.
- The DRC deck of sign-off samples 131 of the die's 651 windows, and the kit has no antenna rules.
- Mutant 107 (a leaf's slot lookup stuck at 1) survives, argued unobservable in the specification.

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
| `constraints/` | SDC for the functional and shift modes, and the hand-off constraints |
| `flow/` | layout scripts, one per stage, and the GDS merge |
| `tools/` | the tool layer: synthesis script, equivalence job, make include, tool versions |
| `signoff/` | sign-off configuration, locked limits, the drop check's feed points and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review table and integration notes |
| `runs/` | run records, the runs table and the layout pictures |

`tools/README.rst` names the tools of the flow and which step each runs.

## Building and testing

The flow needs the installed `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout's
Python module and the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists. `build/` holds every result.

| command | what it does |
|---|---|
| `make test` | the continuous-integration test: model tests; sign-off's lock, design, bench, mutants and coverage checks; the four-state reset and pass-through latency checks; synthesis and its equivalence with the RTL; placement, `signoff run --early` and the floorplan check; the flow through detailed routing; sign-off's macros, grid and slack checks on the routed layout; equivalence of the routed netlist; the layout and scan-chain checks, the floorplan check's chain items on the routed layout, the scan-shift simulation, and the chain faults that these must fail on |
| `make synth` | synthesis to `build/synth/spgemm.v` |
| `make place` | floorplan, scan-flop swap, macros, pins, power grid and placement in `build/pnr/` |
| `make route` | clock tree with the scan chains stitched on its leaf nets, routing, the eco stage and the final DEF and netlist |
| `make gds` | the GDS, merged with the kit's cell layouts |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the pin order `spgemm_pins.csv` and the power reports at idle, partial and full load |
| `make handoff-readback` | reads the LEF back in the router with a small top and each Liberty view in the timer, against the block's own extracted timing (`build/handoff/readback.txt`) |
| `make hold-count` | counts the routed layout's hold buffers by class of path and inserting stage |
| `make check-chains` | the floorplan check on the routed layout, with its chain items |
| `make chain-faults` | cuts one scan input of chain 3 in a copy of the routed layout and needs the scan chain check, the floorplan check and the scan-shift simulation each to fail on it |
| `make power` | full-load, partial-load and idle power from gate-level activity of the routed netlist |
| `make signoff` | the whole sign-off run, then every own check of the targets that sign-off does not measure, the hand-off views, their read-back and the hold count |
| `make release` | `make signoff` with the sign-off command's release bars, under which no item may be open |

`.ci/run` installs what the checks use and runs `make test`.
