# Chemung-SPGEMM

Chemung-SPGEMM is the sparse matrix-matrix multiply engine of a sparse linear algebra accelerator. It forms
C = A x B one output row at a time: each nonzero of an A row selects a B row, a leaf of a merge tree streams
that row scaled by the nonzero with an FP32 multiply, and the merge nodes combine the leaf streams by column
index, adding equal indices in FP32. The root emits each C row sorted with unique indices. The block is one
flat ASAP7 macro clocked at 1.2 GHz, with two bank SRAMs per leaf, an A queue and a C FIFO, an APB4 register
block and a 512-bit pass-through bus for the neighbouring engine.

![routed layout](runs/routed.png)

Release 1.3 signs off: `make release` from a clean checkout rebuilt the release 1.2 layout to GDS, made
metal revision 0x02 on it as an ECO, and ran the whole sign-off command with its release bars on both, which
gave SIGNOFF PASS for each with the record check comparing against `runs/signoff.csv` (run r030). The
checkout began at commit dd2af88, where two steps failed on the record file alone; with the two fixes
pulled into the same checkout, `make release` passed every step, and release 1.3 is commit 968078f (see
Release 1.3). Every own check of the targets that the command does not measure passed, and
`signoff/pending` is empty. Release 1.3 adds CTRL.FREEZE, which holds the five counters for a consistent
read, and reads 0x02 in ID[15:8]. It is made in metal and vias up to M5 alone, on 16 spare cells of release
1.2, with every cell, fill and decap where release 1.2 placed it. The RTL of release 1.2 stays frozen from
commit ac1cde8, and the change is a patch in `eco/` that the flow applies to a copy. Figures that rest on
the memory macros' typical-only views and abstract power, and the decap capacitance, are estimates.

## Targets and results

Figures are from run r030, `make release` on commit 968078f in a checkout made clean at dd2af88, with
LEAVES = 7, unless a row names another run. Later commits change documents only. The column "layout" says
whether a row was measured on the layout of metal revision 0x02 (ECO), on the release 1.2 database that it
is made on (1.2), or on the RTL. The records are in `runs/`.

| target | limit | result | layout | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | 833 ps | met: worst setup slack +10.5 ps over both modes at SS, TT and FF, extracted; shift mode at SS +170.8 ps, on the new ID read path | ECO | r030 (sign-off slack) |
| hold at SS, TT and FF, 8 ps uncertainty | met | met: worst hold slack +3.2 ps (FF, both modes) | ECO | r030 (sign-off slack) |
| slew, capacitance, port buffers | Liberty and SDC limits | pass | ECO | r030 (sign-off electrical) |
| routing on M1 to M7, supplies on M8 and M9 | no open, short or router marker | 0 router violations; sign-off routing passes | ECO | r030 |
| DRC and LVS of the GDS | no class of error beyond a stock block's | pass (97,511 markers in 17 rules that stock blocks break too, deck on 131 of 651 windows) | ECO | r030 |
| static IR drop per rail, each SRAM at 1.5 mW, from the bump points | at most 2.5% | 1.59% on the worst rail (VSS), as in release 1.2 | ECO | r030 (sign-off ir) |
| standard-cell power at idle, TT, pass-through quiet | at most 15% of full load | 9.8% (2.741 of 27.960 mW), as in release 1.2 | ECO | r030 (`make eco-power`) |
| standard-cell power with two leaves active | at most 45% of full load | 42.2% (11.788 of 27.960 mW), as in release 1.2 | ECO | r030 (`make eco-power`) |
| flops behind clock gates | at least 90% | 99.96% of 27,835 flops, FREEZE among them and the 203 idle spare flops apart | ECO | r030 (`make eco-check-layout`) |
| SLVT share of cells | at most 32% | 6.03% of 103,727 cells | ECO | r030 (`make eco-check-layout`) |
| macro clock lead over its registers at FF (design review R12) | at least 50 ps | 61.6 ps at least; the ECO touches no macro clock | 1.2 | r030 (eco stage) |
| pass-through latency | 4 cycles or fewer | 3 cycles | RTL | r030 (`make thru-latency`) |
| pass-through pins on the west and east edges | bit i of thru_out at the height and layer of bit i of thru_in | 513 of 513 pairs, in bit order; the ECO keeps every pin | ECO | r030 (pin order, sign-off frozen), floorplan check in CI |
| control outputs after reset, four-state | never unknown | none unknown, CTRL with FREEZE read back as 0 (patched RTL and ECO netlist; RTL and synthesized netlist of release 1.2) | ECO, RTL | r030 (`make eco-xcheck`, `make eco-xcheck-netlist`, `make xcheck`, `make xcheck-synth`) |
| scan chains | 16 chains shift | 16 of 16 pass, 27,672 flops and 163 lockup latches; chain 6 holds FREEZE (1,842 flops, output now true); the chain checks fail with FREEZE left off its chain | ECO | r030 (`make eco-scan-sim`, `make eco-chain-faults`) |
| hold buffers (release 1.1) | scan class under 4,000 | 4,450 in all, 344 on scan hops; the ECO adds none | 1.2 | r030 (`make hold-count`) |
| spare cells (release 1.2) | every placed cell within 25 um of a complete group | release 1.2: 102 groups of 19 LVT cells, the farthest cell 23.1 um from one, and the check fails with a group taken out. The ECO uses 16 cells of five groups, leaves 97 groups complete and 2,659 logic cells beyond 25 um of one | 1.2, ECO | r030 (`make check-chains`, `make spare-faults`, `make eco-spares`) |
| metal-only change | no cell added, removed, resized or moved; no mask above M5 changed | 0 added, 0 removed, 0 resized, 0 moved; 42 nets rerouted on M1 to M5 and V1 to V4; V5 to Pad, placement, fill and pins as in release 1.2 | ECO | r030 (sign-off frozen and goals) |
| decap (release 1.2) | in the free sites ahead of plain filler | 75,895 cells, 15,690 um2, 93.5% of the free sites; about 135 pF (estimate) | 1.2 | r027 (`make check-layout`, `make decap-estimate`) |
| root rate, sustained workload | at least 85% | 98% | RTL (patched) | r030 (sign-off bench and goals) |
| testbench, mutants, coverage | sign-off's bars | 16 of 16 bench items with test=freeze; 29 of 30 and 17 of 20 mutants; 99.7% of lines and branches | RTL (patched) | r030 |
| equivalence with the RTL | proved | the ECO netlist proved equal to the patched RTL, FREEZE on its spare flop; the synthesized netlist of the patched RTL too | ECO | r030 (`make eco-equiv`, `make eco-equiv-route`, sign-off equiv and rtl) |
| memory macros | 18 SRAM macros (at eight leaves) | 16 at LEAVES = 7: 14 bank SRAMs of 64x256, the A queue of 64x64 and the C FIFO of 128x64 | 1.2 | r001, r003 |
| placed cells | about 85,000 | 93,956 placed (1,556 of them port buffers) and 1,938 spares; 103,727 after the clock tree and hold repair (83,145 synthesized) | 1.2 | r030 |
| outline, long side east-west | aspect 1.5, 62% starting utilization | die 303.43 x 203.85 um (61,853 um2, goal 61,800 to 61,900), core 299.11 x 199.53 um, aspect 1.50, 62.0% | ECO | r030 (sign-off goals), frozen at r012 |
| hand-off views read back | LEF routes, Liberty matches the block | top routed to 19 pins with 0 markers; Liberty within 1.02 ps of the block at SS, TT and FF | ECO | r030 (`make handoff-readback`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars for release 1.2's configuration and the ECO's, both modes at SS, TT and FF | 1.2, ECO | r030 |

The statement's 18 SRAM macros are the count at eight leaves. LEAVES = 7 was set from the first synthesis and
placement, as the leaf count whose placed design came nearest the planned 85,000 cells (runs r001 to r003),
and each leaf has two bank SRAMs. The placed count stands above 85,000 because the read buffer of each leaf
grew to three words after that choice (263 flops a leaf, run r004) and because every port has a buffer
(1,556 cells). LEAVES was not changed for either. The hold buffers, 4,450 of the routed cells, are counted
by class and stage in run r026, and the 1,938 spare cells are placed for metal-only changes (run r025).

## Release 1.3

Release 1.3 is commit 968078f (run r030). The run began as `make release` in a clean checkout of dd2af88.
There the decap estimate failed, since it read the power rows of both configurations in `runs/signoff.csv`,
and the ECO's sign-off failed only its record check, on a goal figure that the record did not yet hold.
Commits 2d42ae6 and 968078f mend the two, and `make release` in the same checkout then re-ran those steps
and passed them all. It is metal revision 0x02 of release 1.2: CTRL.FREEZE and ID
version 0x02, made in metal and vias alone on the spares of release 1.2. The frozen RTL, testbench and
scripts of release 1.2 rebuild its database exactly, and the change is applied to it.

- `eco/rtl.patch` changes the register block alone and `eco/tb.patch` the testbench; the flow applies both
  to a copy under `build/metal-eco/src`. The testbench patch adds test=freeze to the registers run (held
  counts under traffic on all five counters, CLEAR while frozen, counting resumed, writes with `pstrb[0]` low,
  `rst_n` alone clearing FREEZE and `presetn` alone keeping it, an access right after each reset, ID 0x02).
- `eco/metal_eco.tcl` lists the change as 16 spares and the nets that their pins join. It picks the nearest
  idle spares by query, rejoins the functional pins and reroutes the 42 touched nets incrementally within
  M2 to M5, with the clock join first and alone, and refuses a spare whose routing would change a wire above
  M5 (runs r028 and r029). FREEZE is spare_65_flop_1 on the control register's clock leaf, spliced into
  scan chain 6 between regs.error_flags[3] and regs.acknowledge.
- `signoff/spgemm_eco.toml` signs the ECO off with the locked limits, a `[frozen]` table against the release
  1.2 layout (ports, placement, base layers, pins, pin order, outline, clock tree with FREEZE as the one new
  sink, layers V5 to Pad) and goals of no cell added, removed, resized or moved.
- `make eco` builds the ECO layout and its GDS; `make signoff` and `make release` sign off both
  configurations, and the hand-off views now come from the ECO layout. CI routes the ECO and runs its
  equivalence proof, sign-off's frozen check and the patched testbench; the ECO's whole sign-off, mutants,
  coverage, power and scan simulation run in `make signoff`.
- Release 1.2 against 1.3, sign-off slack (ps): func setup SS +9.6 and +10.5, TT +118.9 and +118.9,
  FF +174.9 and +175.5; shift setup SS +298.3 and +170.8, TT +470.3 and +393.0, FF +564.4 and +507.2; hold
  +14.8, +7.7 and +3.2 at SS, TT and FF in both. Standard-cell power at full, partial and idle load is
  27.960, 11.788 and 2.741 mW in both, sign-off power 116.09 mW and IR drop 1.38% and 1.59% in both.
- The new paths, on sign-off's parasitics (`make eco-paths`): the ID and CTRL read from the pclk address
  registers has +170.9 ps at SS under the crossing's 833 ps limit, FREEZE reaches the counters' clock gate
  enables with +350.7 ps or more and the enables from any start with +197.5 ps or more; hold at FF is
  +45.0 ps or more on the functional paths and +20.6 and +21.6 ps on the two new scan hops.

## Release 1.2

Release 1.2 is commit a3e938d (run r027). It adds spare cells and decap; the RTL, the outline, the constraints
and every margin are as in release 1.1.

- A layout stage after placement places 102 groups of 19 LVT spare cells: two inverters, two NAND2, two
  NOR2, an AND2, an OR2, an AOI21, an OAI21, two AO22, an XOR2, two BUFx4 and two of the design's scan flops,
  with their own tie cells. Inputs are tied, outputs open, and no spare is on the clock tree or a chain. The
  groups cover every site of the rows within 21 um, picked by weight of the placed cell density, and stay
  out of the pass-through fences and the macros' pin edges (run r025). The specification's sections Scan and
  Spare cells and decap, and design review row C5, describe them.
- Decap fills every free gap of four sites or more, 93.5% of the free sites, and plain filler the rest.
  The kit's views give it no capacitance; the integration notes give an estimate from its gate area,
  135 pF, against 138 pC drawn per cycle at full load.
- A macro's clock tap is now taken only from 65 ps of lead, since with 58 ps the routes left the C FIFO
  0.2 ps above the 50 ps floor (run r026).
- Release 1.1 against 1.2: setup +17.0 and +9.6 ps, hold +2.1 and +3.2 ps, least macro lead 64.7 and
  61.6 ps; standard-cell power at full, partial and idle load 28.279, 12.062 and 2.995 mW and 27.960,
  11.788 and 2.741 mW; hold buffers 4,979 and 4,450 (clock tree stage 3,511 and 3,033, after global
  routing 1,388 and 1,339, eco stage 80 and 78); routed standard cells 101,957 and 103,727, 1,938 of them
  spares; standard-cell area 16,673 and 16,915 um2, 238 of it spares.
- The worst setup path now runs from b_req_ready through two hold buffers of the port class (88 ps).
- `make spare-faults`, `make decap-estimate` and `make spare-map` join the flow; the floorplan check's spare
  items run in CI on the placed and the routed layout.

Release 1.1 is commit 6733ba1 (run r024). It took back the hold padding of the scan chains by stitching
them on the clock tree's leaf nets, with lockup latches on hops that padding would take two buffers for:
24,660 hold buffers in release 1.0 against 4,979.

Release 1.0 is commit dc6ece8 (run r018). These remain open or rest on estimates:

- Paths and power through the memory macros rest on their typical-only abstract views.
- The bump array under the block is assumed; a real bump map needs `make power-sources` and a new drop run.
- Hold at FF has 3.2 ps of margin, on a scan hop of leaf 1.
- The port class of hold buffers (2,658) pads port paths whose minimum input delay stays 0, since no
  driving block's views give another value yet; two of its buffers lie on the worst setup path.
- Decap has no view: its capacitance is an estimate and its leakage is in no power figure. The greedy
  placement of the spare groups is not the fewest groups.
- After metal revision 0x02, 2,659 logic cells around the register block lie beyond 25 um of a complete
  spare group; a later change there has to reach farther or use the five partial groups.
- A long A row is counted by ERR_LONG_COUNT when the sequencer takes it, up to hundreds of cycles after its
  transfer on A in, so its FREEZE and CLEAR window is wider than the other counters' (Chemung-SPGEMM
  interface, CTRL.FREEZE); the testbench keeps long rows out of a CTRL write's window.
- Under the ECO configuration's draw, mutants 12, 103 and 104 (request_arbiter's clock gate enable held at
  1) survive besides 107. An enable held on changes only power, which the functional testbench does not see.
- Spare groups stand along the middle of the bank channels, where the fill bus runs on M5 and M7, since the
  channels' own cells lie up to 70 um from any other standard-cell area; they keep 5 um from the macros'
  pin edges and stay out of the pass-through fences.
- The rtl check of sign-off leaves 538 of 87,774 compare points to random simulation.
- The scan wire between flops grew from 39.5 to 73.3 mm in release 1.1, since the chains follow clock nets.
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
| `flow/` | layout scripts, one per stage, the GDS merge, and the make includes of the flow and the ECO |
| `eco/` | metal revision 0x02: the RTL and testbench patches and the ECO script |
| `tools/` | the tool layer: synthesis script, equivalence job, make include, tool versions |
| `signoff/` | sign-off configurations of release 1.2 and of the ECO, locked limits, the drop check's feed points and the list of open items |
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
| `make test` | the continuous-integration test: model tests; sign-off's lock, design, bench, mutants and coverage checks; the four-state reset and pass-through latency checks; synthesis and its equivalence with the RTL; placement, `signoff run --early` and the floorplan check; the flow through detailed routing; sign-off's macros, grid and slack checks on the routed layout; equivalence of the routed netlist; the layout and scan-chain checks, the floorplan check's chain and spare items on the routed layout, the scan-shift simulation, the chain faults that these must fail on, and the spare faults that the spare items must fail on; the ECO routed on the rebuilt release 1.2 database, the equivalence of its netlist with the patched RTL, and sign-off's frozen check and patched testbench on it |
| `make synth` | synthesis to `build/synth/spgemm.v` |
| `make place` | floorplan, scan-flop swap, macros, pins, power grid, placement and the spare groups in `build/pnr/` |
| `make route` | clock tree with the scan chains stitched on its leaf nets, routing, the eco stage with the decap and filler, and the final DEF and netlist |
| `make gds` | the GDS, merged with the kit's cell layouts |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, the pin order `spgemm_pins.csv` and the power reports at idle, partial and full load |
| `make handoff-readback` | reads the LEF back in the router with a small top and each Liberty view in the timer, against the block's own extracted timing (`build/handoff/readback.txt`) |
| `make hold-count` | counts the routed layout's hold buffers by class of path and inserting stage |
| `make check-chains` | the floorplan check on the routed layout, with its chain items |
| `make chain-faults` | cuts one scan input of chain 3 in a copy of the routed layout and needs the scan chain check, the floorplan check and the scan-shift simulation each to fail on it |
| `make spare-faults` | takes the spare group that alone reaches the most cells out of a copy of the routed layout and needs the floorplan check's reach item to fail on it |
| `make spare-map` | draws the spare groups over the routed layout (`runs/spares.png`) |
| `make decap-estimate` | estimates the decap capacitance from the kit cells' gate area, beside the charge per cycle of the recorded sign-off power |
| `make power` | full-load, partial-load and idle power from gate-level activity of the routed netlist |
| `make eco` | the ECO of metal revision 0x02 on the routed release 1.2 database, and its GDS, in `build/metal-eco/` |
| `make eco-sim`, `make eco-xcheck`, `make eco-xcheck-netlist` | the patched testbench on the patched RTL, and the four-state reset check on the patched RTL and the ECO netlist |
| `make eco-synth`, `make eco-equiv`, `make eco-equiv-route` | synthesis of the patched RTL, and the equivalence of that netlist and of the ECO netlist with the patched RTL |
| `make eco-scan-check`, `make eco-check-chains`, `make eco-scan-sim`, `make eco-chain-faults` | the scan checks on the ECO layout, and a copy with FREEZE left off its chain that they must each fail on |
| `make eco-spares`, `make eco-spare-map` | the spares that the ECO used, the groups left complete and the cells beyond their reach, and a picture (`runs/eco_spares.png`) |
| `make eco-check-layout`, `make eco-power`, `make eco-paths` | the layout targets, the power at three loads and the new paths' slack on sign-off's parasitics, on the ECO layout |
| `make signoff` | the whole sign-off run of release 1.2 and of the ECO, then every own check of the targets that sign-off does not measure for each, the hand-off views of the ECO layout, their read-back and the hold count |
| `make release` | `make signoff` with the sign-off command's release bars, under which no item may be open |

`.ci/run` installs what the checks use and runs `make test`.
