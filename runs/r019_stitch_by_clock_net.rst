r019 Scan chains stitched by clock net after the clock tree
============================================================

The layout of release 1.0 (run r018) stitched the chains before the clock
tree, in a snake by place, and 17,045 of its 27,655 scan hops joined flops on
two clock nets; hold repair padded 13,565 of them with 18,277 buffers (run
r015 counts the same on r014). This trial moved the stitch into the clock tree
stage: the tree is built on the placed database, and the chains are stitched on
its leaf nets before any hold repair. The flops of one leaf net form one run,
in place order from the point where the chain enters it; the runs go in a
snake through fifteen bands of equal flop count (chain 15 holds the pclk flops
alone); a run that crosses a band's edge is split there. Hold repair ran as in
release 1.0: at the clock tree stage on placement estimates (margin 3 ps),
after global routing (3 ps) and in the eco stage on extracted wires (5 ps).

Layout: the flow of this trial from the placed database of release 1.0,
eight threads, routed to the final DEF with 0 router violations.

Stitch::

  scan stitch: 27671 flops on 1961 clock nets, 1961 of 27655 hops join two nets,
               61814 um of scan wire between flops

Hold buffers (``scripts/hold_count.tcl`` on the stage databases of the trial;
the count starts from the placed database):

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - global route
     - eco
     - total
     - area (um2)
   * - scan
     - 1,181
     - 44
     - 197
     - 1,422
     - 110.3
   * - functional
     - 927
     - 66
     - 47
     - 1,040
     - 79.0
   * - macro
     - 265
     - 1,523
     - 0
     - 1,788
     - 144.2
   * - port
     - 3,056
     - 751
     - 5
     - 3,812
     - 309.0
   * - total
     - 5,429
     - 2,384
     - 249
     - 8,062
     - 642.5

Scan hops: 25,694 on one net, none padded; 1,961 on two nets, 1,151 padded
with 1,422 buffers. The routed layout holds 104,483 standard cells and
16,855 um2 of standard-cell area, against 120,822 and 18,080 in release 1.0.

Slack: the flow's own report on the extracted wires of the eco stage (no
derates, functional mode) gave +15.6 ps of setup at SS and +7.8 ps of hold at
FF. Sign-off was not run on this layout.

Decided: stitching by clock net takes the scan class from 18,277 to 1,422
buffers. A hop between two nets was padded with 1.24 buffers on average, 237
of them with two or more.
