r017 Pass-through pins by index, and the clock tree's leaves
============================================================

Up to r014 the pin placer chose the order of the pass-through pins on each
edge by itself, inside the band of the lower two bank rows. In the layout of
r014 only 2 of the 512 data bits and not the valid pin lay at the same height
and layer on the west and east edges (run r016), so engines placed side by side
could not be joined by straight wires. ``flow/pins.tcl`` now places every
``thru_in_*`` pin and its ``thru_out_*`` twin by index. The slots are every
other track of M4 and M6, read from the block's track grids, inside the band;
the 513 pins take slots spread evenly over the 1,713 slots there, in bit order
from the bottom, with the valid pin between data bits 255 and 256. The
floorplan check compares each pair in layer, height, width, edge, track and
order. It failed on the layout of r014 (513 pairs apart) and on a copy of the
new floorplan with ``thru_out_data[7]`` moved up one M6 track (1 pair apart).

First build
-----------

With only the pins changed, the layout reached the end of the flow with 0
router violations but missed hold badly. The tree builder had taken a
different shape on the new placement: 1,076 leaf buffers for 1,904 in r012, up
to 48 registers under one leaf and 13 levels. Scan neighbours then sat under
leaves up to 60 ps apart at FF::

  Startpoint: leaves[1].leaf.tasks.entry[2].entry_scale[28]$_DFF_P_
  Endpoint: fill.channel[2].data[37]$_DFF_P_
   227.4  227.4   clock network delay (propagated)
   287.0  287.0   clock network delay (propagated)
          -32.7   slack (VIOLATED)

The hold repair after the tree stopped after 3,672 buffers, at -40 ps, because
the cells that had to make way for more lay on paths without setup slack to
spare. The repairs after global routing and on extracted wires then found no
room in the rows near the failing ends, and the eco stage ended with 6,950
endpoints short of the hold margin (worst -59.4 ps, thru.data_first[495]).

Fix
---

The tree's leaves are bounded to 20 registers (``cts_leaf_registers`` in
``flow/settings.tcl``, ``-sink_clustering_size`` of the tree builder). Leaves
of 20 and of 16 with a 40 um span were both tried from the same placement. Both
met hold. The leaves of 16 missed setup in shift mode at SS on scan_en into a
clock gate (-9.7 ps at sign-off), and the leaves of 20 met every check of
sign-off's slack group. The first build of the leaves of 20 had its worst setup
path from the valid pin, which then lay at the bottom of the band, to the clock
gate of the first pass-through stage in the middle of the band (+4.3 ps). The
valid pin was moved between the two halves of the data, and the layout was
built again from the pins stage.

Results
-------

Sign-off's slack and electrical checks on the final layout
(``signoff run signoff/spgemm.toml --only slack,electrical``)::

  PASS  electrical   13 of 13 items passed, 474 s
  PASS  slack        36 of 36 items passed, 476 s
  figures: period_ns=0.833 setup_slack_ns=0.005701 hold_slack_ns=0.00829

The worst setup path is still the valid pin into that clock gate, whose clock
pin sits four levels down the tree while the port budget counts from a
register's clock pin. Its own delay is 46 ps of the 833 ps period.

.. list-table:: Before and after (sign-off, extracted, 5% derates)
   :header-rows: 1

   * - figure
     - r014
     - r017
   * - pass-through pairs at the same height and layer
     - 2 of 513
     - 513 of 513
   * - setup slack func SS, TT, FF (ps)
     - +9.6, +114.0, +168.5
     - +5.7, +109.3, +166.6
   * - setup slack shift SS, TT, FF (ps)
     - +243.7, +427.5, +533.2
     - +227.7, +421.6, +527.6
   * - hold slack SS, TT, FF, both modes (ps)
     - +26.1, +16.1, +9.7
     - +20.8, +15.3, +8.3
   * - placed cells (port buffers among them)
     - 93,906 (1,556)
     - 93,956 (1,556)
   * - routed standard cells, hold buffers among them
     - 117,874, 21,760
     - 120,822, 24,660
   * - clock tree buffers of clk, leaf buffers, levels
     - 2,386, 1,904, 11
     - 2,538, 2,063, 11
   * - SLVT share
     - 6.31%
     - 5.33%
   * - utilization as routed
     - 67.4%
     - 67.7%
   * - wire length, vias
     - 1.007 m, 1,177,003
     - 0.999 m, 1,192,686
   * - router violations
     - 0
     - 0

The macro clock lead at FF stays at 61 ps or more for all 16 macros (eco
stage). The whole sign-off of this layout is run r018.

Not run here
------------

The drop, DRC, LVS and power of this layout come from the whole run r018, not
from this record. The hold buffers were not cut down. Run r015 counts them by
class and proposes stitching the chains again by clock net after the tree.
