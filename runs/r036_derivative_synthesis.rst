r036 Synthesis and first placement of the eight-leaf derivative
===============================================================

The derivative is the RTL of release 1.3 (the frozen RTL with
``eco/rtl.patch``) at LEAVES = 8, built by ``make DERIVATIVE=leaves8`` in
``build/leaves8`` with the 1.2 GHz constraints. Synthesis ran at SS with eight
threads, the floorplan took the outline from the sizing rule of
``flow/settings.tcl`` (no frozen rows or sites), and placement ran as for
release 1.2. Figures are from the logs of these runs and of release 1.2's
rebuild in the same build folder.

Synthesis
---------

.. list-table:: Synthesized netlists at 833 ps (macros included)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.3, seven leaves
     - Derivative, eight leaves
     - Growth
     - r001, eight leaves
   * - Cells
     - 82,322
     - 93,774
     - 13.9%
     - 88,964
   * - Registers
     - 27,672
     - 31,415
     - 13.5%
     - 29,170
   * - Clock gates
     - 289
     - 329
     - 13.8%
     - 319
   * - Macros
     - 16
     - 18
     -
     - 18
   * - SLVT share
     - 5.8%
     - 6.2%
     -
     - 6.8%

The synthesis estimate of the layout meets 833 ps with 0 ps to spare. With
ideal clocks and unbuffered nets the worst path runs from
``leaves[7].leaf.drain.select_scale[5]`` into the multiplier's first stage,
-317 ps before any repair, as at seven leaves. The netlist is 11,452 cells
above release 1.3's, which is one leaf (banks, bank side, multiplier, links
and fill channel) and one merge node. It is 4,810 above r001's eight-leaf
count, the growth that the read buffer (r004), the registers kept for the rtl
check and the FREEZE register brought at seven leaves too.

Outline by the sizing rule
--------------------------

::

  floorplan: 93756 cells of 16653 um2 with scan flops, macros 25413 um2
  floorplan: die 323.190 x 217.080 um, core 318.870 x 212.760 um (788 rows of 5905 sites)
  floorplan: utilization 62.00% at aspect 1.499

The plan's estimate was a core of about 318.75 x 212.50 um. The channels are
33.12 um across, against 26.54 um at seven leaves, since the core is 19.8 um
wider and the six bank columns stay.

Regions at the start of placement
---------------------------------

Every region starts under 60%. The south strip is 318.9 x 65.4 um with
20,283 um2 of free rows, as design review R13 estimated (20,360 um2), and
starts at 48.6%, not at the review's 62.4%. The cells that the rules give the
strip take 9,855 um2, not 12,700 um2. The review scaled its seven-leaf
figure of about 11,100 um2, where the region table of release 1.2 measured
8,639 um2.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 16 16

   * - Region
     - Cells (um2)
     - Room (um2)
     - Start
     - Placed
   * - South strip
     - 9,855.4
     - 20,283.0
     - 48.6%
     - 43.3%
   * - North place
     - 1,404.9
     - 4,294.8
     - 32.7%
     - 54.7%
   * - West fence
     - 187.7
     - 527.2
     - 35.6%
     - 51.0%
   * - East fence
     - 419.4
     - 902.3
     - 46.5%
     - 49.8%
   * - Leaf channel (each of 8)
     - 577.5 to 581.6
     - 1,334.4 to 1,334.5
     - 43.3% to 43.6%
     - 51.0% to 57.0%

90,567 cells have a region by the rules of ``flow/settings.tcl``, and 3,189
have none (the gates between the pass-through stages, tie cells and logic
that feeds no named register). Placement is timing driven and only the two
pass-through fences bind, so the placed column counts where the cells stood.

Design review R13 asked for a count of what release 1.2 placed in the free
north-east slot. In release 1.2's placed DEF (run r027, rebuilt here) the
slot, from the west edge of its west bank column to the east edge of the
core and from the bottom of the top bank row to the north edge, holds 12,288
cells of 1,992.1 um2, which matches the review's 2,000 um2. The channel part
of the slot holds 565.5 um2 of them (``place: placed channel_7``). At eight
leaves leaf 7's banks take the slot, and the cells that stood there at seven
leaves went to the north place, whose placed density rose from 42.2% to
54.7%, and to the channel heads. No overflow region was needed, since every
region starts at 48.6% or less. The multipliers' first stages stay in the
south strip rule.

Placement
---------

After setup repair with ideal clocks the worst slack at SS is +21.9 ps, with
no negative endpoint (release 1.2: +20.8 ps). The design area is 43,690 um2,
64% of the core. Placement holds 105,646 cells besides 2,185 spare cells, 18
macros and 8,801 taps, against 93,956 and 1,938 at seven leaves. The spare
rule placed 119 groups on this placement and 115 on that of run r037, whose
register files stand 16 and 4 nm further west.

The placement picture showed cells in every channel and across the south
strip, with the strip's two lower corners free. The global placement ended at
an overflow of 0.098 and the routability check passed without the soft
blockages at the channel mouths.

Not checked here: hold, which waits for the tree, and the south strip's
routing, which run r037 reads.
