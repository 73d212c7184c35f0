r011 Static IR drop from the bump sources
=========================================

The drop check now feeds each rail from the bump plan of Chemung-SPGEMM
integration notes instead of from every M9 strap. scripts/bump_sources.py reads
the routed DEF, centres a 50 um VDD bump array on the die, shifts the VSS array
25 um east, and puts a source point every 2 um along each M9 strap of the rail
under a 16 um pad. It writes signoff/spgemm_sources.toml and stops if a pad has
no strap of its rail under it or a point is not on an M9 wire of its own rail
alone. Both stops were seen on hand-made DEFs (a VSS column removed, a VSS strap
laid over a VDD strap). Every macro counts 1.5 mW on top of its Liberty power.
At full load sign-off's power check gives 114.6 mW at TT.

Cause
-----

On the trial layout of r007 the drop was 8.0% on VDD and 19.8% on VSS, both at
macros::

  fail drop/VDD: 7.9784 % (at most 2.5), 55.8 mV at leaves[4].leaf.bank[1].ram.macro (179.678, 79.632)
  fail drop/VSS: 19.813 % (at most 2.5), 139 mV at a_queue.ram.macro (147.04, 183.024)

The macro grid joined each macro's M4 pins to M9 by stacks through M5 to M8,
and a macro grid clears the layers that its stacks pass from the core grid over
the macro and its halo. The M8 mesh therefore stopped at every macro (633
pieces, against 246 whole straps without the macro grid). A macro's current
went up its stacks into the M9 straps over it and ran along them to the end of
the macro column before it could spread. The A queue, 8.4 um wide, lies under a
single VSS strap, which carried 11.6 mA over 15 um to the M8 north of it. The
bank column of leaves 3 and 4 has no pad strap over it and 94 um of stacked
banks. The worst standard cells (19.8 mV on VDD, 52.5 mV on VSS) lay just beyond
the ends of the same macros.

Fix
---

The sizes were chosen on the trial layout, regridded and solved with sign-off's
resistances, powers and sources, which gave exactly sign-off's 7.98% and 19.81%
for the old grid. The first three changes were tried together on the first
map, and each later row follows the worst place of the row above.

.. list-table::
   :header-rows: 1

   * - grid on the trial layout
     - VDD
     - VSS
     - worst place
   * - r007 grid
     - 7.98%
     - 19.81%
     - A queue (VSS), bank of leaf 4
   * - M9 straps 3.8 um wide
     - 8.39%
     - 13.10%
     - A queue, bank of leaf 0 (it lost its stacks on a pad strap)
   * - M8 between every two rails
     - 7.48%
     - 14.00%
     - A queue
   * - both
     - 7.95%
     - 9.84%
     - A queue, bank of leaf 0
   * - macros through M7 stripes to a whole M8 mesh
     - 3.21%
     - 4.57%
     - rail without stacks at a row edge, A queue
   * - macro grid halo 1.08 um, register files' stripes 2.4 um apart
     - 2.84%
     - 2.47%
     - clock buffers at channel edges, 8 um along the rail from a stack
   * - M9 straps of each net every 5 um
     - 1.41%
     - 1.65%
     - A queue, macro clock buffer of leaf 2

The macros are now joined to M7 stripes of their own (0.544 um, 6 um apart over
banks and 2.4 um over the register files), which end on M8, so the macro grids
no longer clear the mesh. The M8 straps lie between every two rails (pitch
0.54 um for each net instead of 1.62). The M9 straps carry each net every 5 um
at 1.4 um wide, instead of every 10 um at 1.6 um, so that no rail runs more than
5 um to a stack. Two macro-grid connections that keep M8 whole without M7 were
tried first and failed: M4 straight to M8 found no crossings, since both layers
run east to west, and a second pdngen pass over the finished mesh left most M4
pins without a stack.

Results
-------

The layout was rebuilt from synthesis with the new grid. The first build, with
the M9 straps starting 2.5 um into the core, met the drop (1.38% on VDD, 1.53%
on VSS) and routed clean, but its placement left hold repair short of room:
the repair inserted 5,321 hold buffers, could not meet the hold margin
everywhere, and reported that the rows near the failing endpoints had no room
for more.

A second build with the same straps and stacks and only the strap grid shifted
(straps from 1.25 um) placed the cells otherwise, inserted 19,220 hold buffers
and met hold, so the miss came with that one placement rather than with the
grid. The shifted grid is kept.

.. list-table::
   :header-rows: 1

   * - figure
     - r007 grid
     - new grid, straps from 2.5 um
     - new grid, straps from 1.25 um (kept)
   * - drop on VDD
     - 7.98% (55.8 mV)
     - 1.38% (9.68 mV)
     - 1.38% (9.69 mV)
   * - drop on VSS
     - 19.81% (139 mV)
     - 1.53% (10.7 mV)
     - 1.58% (11.1 mV)
   * - router violations
     - 0
     - 0
     - 0
   * - setup at SS after the clock tree
     - +6.7 ps
     - +11.7 ps
     - +16.5 ps
   * - hold at FF after the clock tree
     - +9.9 ps
     - -52.2 ps
     - +10.0 ps
   * - setup at SS at global route
     - +3.7 ps
     - +3.6 ps
     - -0.3 ps (one endpoint)
   * - hold at FF at global route
     - +13.7 ps
     - -39.8 ps
     - +13.2 ps

The r007 grid column is a rebuild of r007 from this checkout, which gave the
same slacks as r007. Sign-off's lines on the kept layout are::

  pass drop/VDD: 1.3849 % (at most 2.5), 9.69 mV at a_queue.ram.macro (148.39, 183.024)
  pass drop/VSS: 1.5814 % (at most 2.5), 11.1 mV at a_queue.ram.macro (148.39, 183.024)

The worst standard cells are clock buffers at 5.9 mV (VDD) and 6.3 mV (VSS), so
the A queue now sets the drop on both rails. Power was 114.6 mW on the trial
layout and 114.7 mW on the kept one. Sign-off's routing, grid and macros checks
pass on the kept layout, with no router violation. The setup figure at global
route is the flow's estimate and was not extracted.

Signal wire on M7 over the macros came to 14.2 mm on the kept layout and
12.8 mm on the first, against 11.4 mm on the trial layout, and M7 as a whole to
86.0 and 81.3 mm against 81.4 mm. The router still crosses the macros on M7
beside the stripes, so they took no routing that the design needs.

Not checked: the decks (the V6 and V7 cuts of the new stacks), sign-off timing
with extracted parasitics, hold after detailed routing, equivalence and the
scan check on this layout. The drop rests on the abstract macros' power and the
assumed bump array.
