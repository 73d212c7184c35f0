r002 First placement, eight leaves
==================================

The eight-leaf netlist of r001 was placed on the planned floorplan (core
315.2 x 210.3 um, 62.0% starting utilization, west and east strips of 14 and
23 um) and timed at SS with ideal clocks, 5% derates and 25 ps of setup
uncertainty.

The first pass had no timing repair and read -533 ps. A pass with setup
repair still read -257 ps, all of it on one kind of path::

  worst path runs from scan_en to leaves[6].leaf.slots.fragment_tag[5][3]/SE,
  with slack -257.035

The functional constraints left scan_en free, so its input budget of 40% of
the period had to reach 29,170 scan-enable pins and 319 clock-gate test pins
through an unbuilt buffer tree. scan_en is held low throughout functional
operation, so the functional mode now holds it at 0 by case analysis, and the
shift mode, where it switches, times it at 200 MHz. The second pass then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before (repair, scan_en free)
     - after (scan_en held in func)
   * - worst setup slack
     - -257 ps
     - -21 ps
   * - total negative slack
     - -71,303 ps
     - -30 ps
   * - buffers inserted by repair_design
     - 1,027
     - 1,194
   * - design area (cells and macros)
     - 42,563 um2 (64%)
     - 42,305 um2 (64%)
   * - placed cells without taps and macros
     -
     - 99,333

The worst remaining path runs from the leaf's element-select register to the
first multiplier stage (leaves[1].leaf.drain.select_value to
leaves[1].leaf.multiply.first_middle), 21 ps short. The growth of 11.7% from
the synthesized netlist set LEAVES to 7 (r001).

Not checked: hold, clock tree, routing, IR drop.
