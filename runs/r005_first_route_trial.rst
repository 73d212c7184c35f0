r005 First trial of scan stitching, clock tree and routing
==========================================================

The seven-leaf placement of r004 was carried on through scan stitching, the
clock tree with timing repair, global and detailed routing, to see what the
first full pass has to fix. The stages ran on 8 threads. The run is a trial:
its scripts are in flow/ (scan_stitch.tcl, cts.tcl, route.tcl, final.tcl) but
continuous integration stops at placement until routing is clean.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - scan stitching
     - 5 s
     - 27,674 flops in 16 chains: 1,841 or 1,842 on each of chains 0 to 14
       (clk) and the 54 pclk flops on chain 15; wire length estimate up from
       864,311 to 890,618 um
   * - clock tree and repair
     - 2 min
     - clk latency 309 to 332 ps, skew 23 ps, 1,942 clock buffers; pclk
       latency 108 to 111 ps. Setup at SS -184.9 ps (TNS -3,891 ps), hold at
       FF -31.1 ps (TNS -10,492 ps) after 4,386 hold buffers
   * - global route
     - 2 s
     - 3,887 edges over the adjusted capacity, none over the real capacity
   * - detailed route
     - 18 s
     - 420 violations: 192 metal spacing, 90 via shorts, 83 shorts, 55
       end-of-line

The worst setup paths run from the pass-through's first stage in the west
strip to its second stage in the east strip (thru.data_second), across the
die in one cycle. The hold misses that repair left are the pass-through's
input flops (-31 ps), about 1,800 shift paths into SI pins, and the pclk
request registers (-15 ps); hold repair stopped for lack of room in the rows.
The 90 via shorts are VDD to VSS on V8 in the power grid, and about 130
violations sit at the M4 pins of the C FIFO macro. The macros' clock pins were
tapped ahead of their registers, but repair reshaped the tree and the lead over
their drivers spread from 31 to 106 ps, so design review R12 is not met by the
margin of the plan.

The structural scan check (scripts/scan_shift.tcl) passed on the stitched
design, and failed as it should on a copy with one SI pin of chain 3 cut.

Next: move the pass-through's second stage toward the middle of the crossing
or give the crossing its own repeater lane, fix the V8 via spacing in the
power grid, keep the C FIFO macro's M4 pins clear, reserve room for hold
buffers, and build the macros' clock branch so that repair keeps its lead.
