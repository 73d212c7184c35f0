r021 Runs taken from the latest clock to the earliest
======================================================

In run r019 a hop from one run to the next joins two leaf nets of the tree, and
it needs padding only where the capturing flop's clock arrives after the
launching flop's. This trial takes the runs along the snake in windows of
eight consecutive runs, each window from the latest clock (at FF, on placement
estimates just after the tree) to the earliest, so that a hop inside a window
has its capture clock no later than its launch clock. Only the hops from one
window to the next, and between runs whose clocks lie within a fraction of a
picosecond, can still ask for padding. Everything else is the flow of run r019.

Stitch::

  scan stitch: 27671 flops on 1961 clock nets, 1961 of 27655 hops join two nets,
               488 of them with the capture clock later at FF,
               73135 um of scan wire between flops

With windows of one run (the order of run r019), 959 hops had the capture
clock later. The windows cost 11,321 um of scan wire between flops (61,814 um
in run r019; 39,470 um in release 1.0, measured on its routed DEF).

Hold buffers (``scripts/hold_count.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - global route
     - eco
     - total
     - area (um2)
   * - scan
     - 929
     - 2
     - 0
     - 931
     - 72.8
   * - functional
     - 894
     - 2
     - 0
     - 896
     - 68.6
   * - macro
     - 267
     - 1,705
     - 0
     - 1,972
     - 165.0
   * - port
     - 3,050
     - 468
     - 6
     - 3,524
     - 281.4
   * - total
     - 5,140
     - 2,177
     - 6
     - 7,323
     - 587.7

Scan hops on two nets: 1,961, of which 759 were padded with 931 buffers. The
routed layout holds 104,094 standard cells and 16,840 um2 of standard-cell
area.

Slack: the flow's report on the extracted wires of the eco stage (no
derates, functional mode) gave +19.9 ps of setup at SS and +3.6 ps of hold at
FF. After global routing the repair found no room for 1,857 ends' padding and
left one scan input 19 ps short, which the eco stage mended. Sign-off was not
run on this layout.

Decided: windows of eight take the scan class from 1,422 to 931 buffers, for
18% more scan wire. The setting scan_window_runs is 8 from here on.
