r023 Lockup latches in place of multi-buffer padding, whole sign-off
=====================================================================

Run r022 left 176 scan hops between two clock nets padded with two or three
buffers (171 with two, 5 with three). A lockup latch mends such a hop with one
cell: it is open while the clock is low and is clocked from the launching
flop's net, so the bit moves on at the falling edge and the capturing flop
holds it through its rising edge, whatever the lead of its clock. This run
adds, at the clock tree stage after its hold repairs, a DLLx1 in place of the
padding of every hop between two nets that the repair padded with two buffers
or more (flow/scan_stitch.tcl, ``scan_lockup_buffers`` 2). A hop padded with
one buffer keeps it: one latch is as many cells as one buffer and three times
its area. The later stages pad as before. Everything else is the flow of run
r022. The layout is that of commit 20e87ef; a clean clone of that commit made
the same final DEF and netlist byte for byte.

Stitch::

  scan stitch: 27671 flops on 1961 clock nets, 1961 of 27655 hops join two nets,
               488 of them with the capture clock later at FF,
               73135 um of scan wire between flops
  scan stitch: 153 lockup latches in place of 309 hold buffers on hops between two clock nets

Hold buffers (``make hold-count``):

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - global route
     - eco
     - total
     - area (um2)
   * - scan
     - 177
     - 99
     - 73
     - 349
     - 28.5
   * - functional
     - 183
     - 55
     - 4
     - 242
     - 19.5
   * - macro
     - 172
     - 1,190
     - 0
     - 1,362
     - 114.5
   * - port
     - 2,979
     - 44
     - 3
     - 3,026
     - 248.3
   * - total
     - 3,511
     - 1,388
     - 80
     - 4,979
     - 410.8

Scan hops: 25,694 on one net (none padded), 1,808 on two nets (324 padded,
349 buffers), 153 through a latch (none padded). The routed layout holds
101,957 standard cells, 153 of them latches, and 16,673 um2 of standard-cell
area. Against release 1.0 (run r018):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r018)
     - this layout
   * - hold buffers
     - 24,660
     - 4,979
   * - scan class
     - 18,277
     - 349, and 153 latches
   * - functional, macro, port
     - 1,934, 1,890, 2,559
     - 242, 1,362, 3,026
   * - by stage: clock tree, global route, eco
     - 15,589, 2,876, 6,195
     - 3,511, 1,388, 80
   * - routed standard cells
     - 120,822
     - 101,957
   * - standard-cell area
     - 18,080 um2
     - 16,673 um2
   * - scan wire between flops
     - 39,470 um
     - 73,257 um
   * - SLVT share
     - 5.33%
     - 7.68%
   * - macro clock lead at FF, least
     - 61.1 ps
     - 64.7 ps

The port class grew by 467 buffers. Its ends are the same inputs with a
minimum input delay of 0 (thru_in_data, b_fill_data and a_in_data in run
r015), and without padding 873 of them would miss hold by up to 49 ps at FF
against up to 34 ps in release 1.0 (placement estimates). The tree is now
built on the placed database rather than after the old stitch, and the
registers that these ends reach were not traced further. No constraint
changed.

Timing of the latches, the flow's own report on the extracted wires of the eco
stage with the shift constraints (200 MHz, no derates): from the launching
flop into a latch at least +2,307 ps of setup at SS and +16.9 ps of hold at
FF; from a latch into its capturing flop at least +2,299 ps of setup and
+2,483 ps of hold.

Checks on this layout: ``make scan-check`` (16 chains whole, 153 lockup
latches on the chains and none on the wrong clock, 1,961 clock nets in 1,973
runs with no net met twice in a chain, clk chains of 1,841 to 1,842 flops),
``make check-chains`` (the floorplan check on the routed DEF, 16 of 16 chains
whole), ``make scan-sim`` (16 of 16 chains shift, 27,671 flops, 3,684 cycles),
``make chain-faults`` (with SI of flop 900 of chain 3 cut, the chain check,
the floorplan check and the simulation each fail on chain 3), ``make
check-layout`` and ``make equiv-route`` (the equivalence checker exited 0) passed. The scan chain
check also failed, as it should, on a copy with scan_lockup_7 moved to its
capturing flop's clock net (1 on the wrong clock) and on the routed DEF of
release 1.0, whose snake order meets 14,301 nets again within a chain.
``make hold-count`` failed, as before, on a folder without the route stage's
database.

Whole sign-off
--------------

``make signoff-run SIGNOFF_ARGS=--record`` on this layout (the sign-off
command without the release bars, four jobs, 63 minutes) ended SIGNOFF PASS:
28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults and
record, the last because the run wrote its 33 figures to
``runs/signoff.csv`` instead of comparing them. Structure listed the 153
latches by name, placement gave 16,673 um2 of cell area, routing and drc
passed, and the drop stayed at VDD 1.38% (9.68 mV) and VSS 1.59% (11.1 mV).
Power at full load with 1.5 mW for each SRAM was 116.55 mW (116.04 in release
1.0). The rtl check left 598 of 87,777 compare points on 20,000 random cycles.

.. list-table:: Worst slack, extracted, 5% derates (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +17.0
     - +17.2
   * - func
     - TT
     - +121.2
     - +9.6
   * - func
     - FF
     - +175.2
     - +2.1
   * - shift
     - SS
     - +252.0
     - +17.2
   * - shift
     - TT
     - +438.9
     - +9.6
   * - shift
     - FF
     - +544.8
     - +2.1

The worst setup path is still thru_in_valid into the clock gate of the first
pass-through stage, +17.0 ps at SS against +5.7 ps in release 1.0. The worst
hold end at FF is a_queue.input_data[8] (+2.1 ps, +8.3 ps in release 1.0), a
register behind the A input port: with hold repair padding only the ends that
miss its margins, the ends come out nearer those margins. No figure is worse
than its limit.
