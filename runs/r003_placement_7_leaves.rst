r003 Placement, seven leaves
============================

With LEAVES set to 7 (r001), the core shrinks to 295.7 x 197.1 um at 62.0%
starting utilization and aspect 1.50. The first floorplan kept the west and
east strips of r002 (14 and 23 um), which left channels of 19.7 um, and the
placement stopped before it began::

  place: start    channel_6     562.1 um2 of cells in    707.7 um2, density  79.4%
  Error: regions over 60.0% at the start: channel_0 ... channel_6

The strips hold only the pass-through's stages (188 um2 west, 419 um2 east)
and started at 17% and 22%, so they were narrowed to 8 and 12 um, and the
fenced part of each strip gave up half of its 4.32 um lane for buffers. The
channels grew to 25.4 um and start at 57.6 to 59.1%. The bank slot that the
seventh leaf leaves free (north-east) takes the cells that need no fixed
region.

.. list-table::
   :header-rows: 1

   * - figure
     - r002, eight leaves
     - r003, seven leaves
   * - core
     - 315.2 x 210.3 um
     - 295.7 x 197.1 um
   * - worst setup slack at SS, ideal clocks
     - -21 ps
     - +9 ps
   * - total negative slack
     - -30 ps
     - 0 ps
   * - placed cells without taps and macros
     - 99,333
     - 88,215
   * - SLVT share of cells
     - 6.7%
     - 5.3%
   * - design area after repair (cells and macros)
     - 42,305 um2 (64%)
     - 37,242 um2 (64%)
   * - routability estimate
     - will route
     - will route, 0% of the die over 100%

Region densities at the start range from 14% (north) to 59.9% (south), every
one within the 60% of the plan. The placed densities are 44% (south) to 61%
(channel 3), since timing-driven placement pulls cells out of the south strip
into the free bank slot and toward the channels.

Not checked: hold, the clock tree, routing, IR drop and scan chains, which are
swapped but not stitched.
