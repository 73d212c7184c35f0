r006 Power-grid vias, C FIFO pins and the pass-through crossing
===============================================================

Three causes behind the misses of r005 were found and fixed in the floorplan,
grid and placement settings, and the seven-leaf design was carried from the
floorplan through detailed routing again.

V8 cut shorts. Every marker named one net, for example::

  Cut Short srcs: net:VSS bbox (154.613,167.920)-(154.643,167.960) on V8

Each M8 strap lay on a rail of its own net, so at every M9 crossing the rail's
via stack and the strap's own via array overlapped. Where a macro halo cut the
strap or the rail inside an M9 strap, the two arrays were centred on different
widths and their cuts fell 5 to 20 nm apart. The M8 straps are now 0.12 um wide
and sit midway between two rails (offset 0.675 um, spacing 0.69 um), so that no
rail stack runs through one.

C FIFO pins. 309 of the M4 violations lay at the pin edge of the C FIFO macro,
whose LEF starts its M4 supply stripes 0.048 um from the pins, half the margin
of the other macros, while its halo edges fell inside M9 straps::

  17 at (153.40 13.06) - (153.46 14.38): pins or wires hemmed in by
  obstructions or supply wires

The two register files now stand 1.0 um west of a strap instead of 0.5 um, with
both halo edges between straps. Only this one position was tried, so which part
of the geometry the router objected to is not known.

Pass-through crossing. After the clock tree the worst path was::

  thru.data_first[298]/QN  55.9 fF  slew 696.6  +281.8  632.9
  _098885_/A (INVx8)                wire +257.4  890.3
  ...  data_second[298]/D                  1286.3   slack -184.9

The inverter feeding the second stage has no name of its own, so the region
rules counted it with the register it feeds, and the east fence took it. The
first-stage flop then drove 290 um east, and the signal came back west through
repeaters before it reached the second stage. Only cells that the rules name
now join a fence. The crossing then has +143 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r005
     - r006
   * - worst setup slack at SS after placement, ideal clocks
     - +31 ps (r004)
     - -8 ps (TNS -23 ps)
   * - worst setup slack at SS after the clock tree
     - -184.9 ps (TNS -3,891 ps)
     - +17.6 ps (TNS 0)
   * - worst hold slack at FF after the clock tree
     - -31.1 ps (TNS -10,492 ps)
     - +10.0 ps (TNS 0)
   * - setup at SS at global route
     - -82.7 ps
     - -6.1 ps
   * - global route overflow (adjusted capacity)
     - 3,887 edges
     - 4,446 edges, none over the real capacity
   * - router violations
     - 420
     - 16
   * - placed cells without taps and macros
     - 92,593
     - 91,948
   * - SLVT share of cells
     - 6.1%
     - 5.8%

Left: 16 M4 violations at bank corners where banks stack in a column (y =
103.536 and 150.336 um), a corner pin meeting the bank above or below; they need
a gap between bank rows or a blockage there. Channels 3 and 6 reach 61.4% and
60.7% after placement, while every region starts under 60%. Not checked: IR drop
with the narrower M8 straps, the decks, the macros' clock lead of design review
R12, equivalence and the scan check on this layout, and slack after extraction.
