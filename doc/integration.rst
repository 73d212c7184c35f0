=================================
Chemung-SPGEMM integration notes
=================================

Chemung-SPGEMM is delivered as one flat ASAP7 hard macro, one for each of the
accelerator's engines. It takes A rows from an A source, fetches B rows from a
fetch unit, sends C rows to a C sink, is configured over APB4 and carries the
west neighbour's result bus through to the east. The die is 303.426 x
203.850 um, and the block is signed off at 1.2 GHz (run r030, release 1.3) and,
as a second speed grade of the same pins and function, at 1.25 GHz (run r035,
release 1.4, see Speed grades). The ports,
protocols and registers are specified in Chemung-SPGEMM interface, and the
design and its budgets in Chemung-SPGEMM specification.

The merge tree has seven leaves, which the ID register reports, so an A row may
hold at most seven nonzeros. Longer rows must be split upstream, and their
partial C rows returned as B rows. A longer row that reaches the block keeps its
first seven nonzeros and is reported as an error. An eight-leaf derivative
takes rows of up to eight nonzeros (see Eight-leaf derivative).

The order of addition follows the tree and therefore depends on LEAVES, which
ID[7:0] (LL) reports. The eight-leaf derivative can give another sum for a row
of three or more nonzeros. Products 1.0, 2\ :sup:`24` and -2\ :sup:`24` in one
column give 1.0 at seven leaves and +0 at eight.


Revisions
=========

Release 1.3 is metal revision 0x02 of the block: the base layers of release
1.2 with a change of the metal and via layers up to M5, which adds
CTRL.FREEZE and reads 0x02 in ID[15:8] (Chemung-SPGEMM interface, sections
CTRL.FREEZE and Revisions). The die, pins, pin order, cell placement, fill,
decap and power grid are those of release 1.2, and so are the masks from V5
up. The hand-off views below are those of the revision. A chip that has
placed release 1.2 takes release 1.3 without any change of its floorplan or
routing, but must take its new netlist, timing views and scan chain
description.

Speed grades
============

The block comes in two speed grades of the same function, release 1.3's,
with the same pins, pin order, outline, macro placement, power grid and bump
points, and the same port budgets outside the block. Only the clock and the
layout inside differ, so a chip floorplan and its pin routing serve either
grade, and the grades are not interchangeable in timing views or netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Grade
     - clk
     - Memory part
   * - 1.2 GHz
     - 833 ps
     - An HBM3E part at up to 9.6 Gb/s a pin (38.4 GB/s on the 32 DQ
       of a pseudo-channel), release 1.3: metal revision 0x02 on release
       1.2.
   * - 1.25 GHz
     - 800 ps
     - An HBM3E part whose pins run at 10.0 Gb/s, 40.0 GB/s on the 32 DQ of a
       pseudo-channel, which fills the 256-bit fill port at 1.25 GHz.
       Release 1.4: a layout of its own (``make GRADE=1250``, views in
       ``build/grade-1250/handoff/``).

The 1.25 GHz grade differs in its netlist, SPEF, GDS below the pins, Liberty
views (built at 800 ps from ``constraints/spgemm_1250_handoff.sdc``), SDC by
mode, power reports and scan chain lengths. Its FREEZE is an ordinary flop of
its netlist, not a spare. The crossing and reset bounds of its SDC are 800 ps,
one core period, as they are 833 ps in the 1.2 GHz grade. Its spare groups
stand where its own placement put them. The pin order file and the LEF's pins
are those of the 1.2 GHz grade, and ``make GRADE=1250 same-pins`` checks
every pin of its layout against release 1.2's.

Eight-leaf derivative
=====================

The derivative is the function of release 1.3 with a merge tree of eight
leaves and 16 banks, on an outline of its own. It suits an accelerator whose
splitter cuts A rows at eight nonzeros, since those rows then go in whole and
no partial C rows come back as B fragments. It has the same clocks, modes,
port names and widths, port budgets and registers as the 1.2 GHz grade. The
ID register tells the products apart by its LL field.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 28 22

   * - Product
     - Leaves (LL)
     - Banks
     - Die
     - clk
   * - 1.2 GHz grade
     - 7 (0x07)
     - 14
     - 303.426 x 203.850 um
     - 833 ps
   * - 1.25 GHz grade
     - 7 (0x07)
     - 14
     - 303.426 x 203.850 um
     - 800 ps
   * - Eight-leaf derivative
     - 8 (0x08)
     - 16
     - 323.190 x 217.080 um
     - 833 ps

The order of addition follows each product's tree, so the derivative and the
seven-leaf block can sum one row to different results, each exact to its own
model. The derivative's views are its own, built by ``make DERIVATIVE=leaves8
handoff`` into ``build/leaves8/handoff/``: GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC by mode, pin order and power reports. Its die is
19.764 um wider and 13.230 um taller, and its pins follow the released rules
on its own edges. The pass-through pins lie from 69.708 um (data bit 0) to
163.344 um (data bit 511) above the die's lower edge, with the valid pins at
116.496 um, 13.248 um higher than the seven-leaf block's. Engines that abut
must therefore be of one product. The north pins span x = 113.7 to 199.3 um.
The drop feed points of its M9 straps are in
``signoff/spgemm_leaves8_sources.toml``, and its power is 128.08 mW on the
sign-off workload, against 116.09 mW at seven leaves (run r037).

Hand-off views
==============

``make handoff`` builds the views of the routed block into ``build/handoff/``
from the flow's final database, the one that the final DEF is written from. It
fails unless every view exists and is not empty, each Liberty view reads into
OpenSTA alone and holds the cell spgemm, and the pin order says that it is
generated and lists every signal pin of the LEF. ``make handoff-readback`` then
reads the views as the chip will, as described under Read-back.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Content and use
   * - GDS
     - spgemm.gds
     - The routed layout merged with the standard cells' layouts by ``make gds``.
       The SRAMs are the PDK's abstract memory models and have no layout of
       their own, so the chip must merge the real memories' layouts.
   * - LEF
     - spgemm.lef
     - Abstract for placement and routing. The outline is closed on every layer
       from M1 to M9, the signal pins lie on M4 to M7 and the supply pins are
       the M9 straps. The M8 mesh belongs to the block and has no pins.
   * - Liberty
     - spgemm_SS.lib, spgemm_TT.lib, spgemm_FF.lib
     - Timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), from the extracted routed wires with propagated clocks. Each is
       written in a session with only its own corner loaded. The inputs are
       left undriven (``constraints/spgemm_handoff.sdc``), since the chip times
       its own driver into each input. Estimate where an arc passes an SRAM.
   * - Netlist
     - spgemm.v
     - The routed netlist with its scan chains, clock tree and hold buffers,
       for chip simulation, equivalence and test. Tap and fill cells are left
       out.
   * - SPEF
     - spgemm.spef
     - Parasitics of the routed wires with couplings, from the kit's
       extraction rules. The rules hold one model, so one file serves every
       corner.
   * - SDC
     - spgemm_func.sdc, spgemm_shift.sdc
     - The constraints of each mode as the timer wrote them on the routed
       design, for timing the block flat in the chip.
   * - Pin order
     - spgemm_pins.csv
     - Edge, layer, offset and width of every signal pin, for the west and
       east neighbours and the chip floorplan (see Pin order file).
   * - Power
     - power_idle.rpt, power_partial.rpt, power_full.rpt
     - Power at TT at idle, partial load and full load, copied from the
       reports of ``make power`` (see Power). The macro rows are estimates.

The SDC files are written out by the timer rather than copied, because each
port budget counts from the mean clock arrival of this layout, which a procedure
of the sign-off command works out as the SDC is read. The written files name
one register clock pin of each clock as the reference pin (chosen at the slow
corner) and need no such procedure. They hold no comments, and the reason for
each exception is given in the mode's own file under ``constraints/``.

Liberty views
-------------

The delay arcs of the Liberty views are nominal, while their setup and hold
arcs already hold the block's derates. The chip must therefore derate cell and
net delays by 5% (0.95 early, 1.05 late) when it times with the views, and leave
the setup and hold checks alone. Without that derate the clock to output of
c_out_data[0] came out 25.6 ps earlier than the block's own at SS (run r016).

write_timing_model leaves out path exceptions given with ``-to``, which here
bound the crossings between clk and pclk. No port has arcs to both clocks except
rst_n, so no port arc is affected, but a view may be tighter than the block on
those internal paths. The rst_n and presetn bounds appear as setup arcs.

Read-back
---------

``make handoff-readback`` reads the abstract LEF into the router in a top that
places the block and routes registers to block pins on both pin layers of every
edge, and holds every line of the pin order to the LEF. It then reads each
Liberty view into the timer in a top carrying the block's ports and compares
setup, hold and clock to output with the block's own extracted timing at the
same corner, failing beyond 5 ps. Runs r016, r018, r024 and r027 give the results.

.. list-table:: Read-back of the signed-off layout (run r027)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Signal pins in the pin order that agree with the LEF
     - 1,626 of 1,626 (west 513, north 408, east 513, south 192)
   * - Top routed to the block's pins
     - 19 nets, 0 markers
   * - Largest difference of a Liberty view from the block
     - 1.02 ps at most at SS, TT and FF (limit 5 ps)


Clocks
======

Both clocks enter on the south edge and are active on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 36

   * - Clock
     - Pin
     - Period
     - Domain
   * - clk
     - M5, at the middle of the south edge (151.692 um from the lower-left
       corner)
     - 833 ps (1.2 GHz), 5 ns in shift
     - Every unit except the APB state machine
   * - pclk
     - M5, among the APB pins on the south edge (220.572 um from the
       lower-left corner)
     - 10 ns (100 MHz), 5 ns in shift
     - The APB state machine

clk is the engine's core clock, the clock of its HBM3E pseudo-channel. The A
source, the fetch unit, the C sink and both pass-through neighbours must be
synchronous to it. pclk is asynchronous to clk, with no phase relation assumed,
and only the APB handshake and the reset synchronizers cross between them.
Both clocks must run during either reset, since every flop resets
synchronously. The block was timed with 25 ps of setup and 8 ps of hold
uncertainty on both clocks.

The register tree of clk is built with a skew bound of 25 ps. The memory
macros are clocked early on branches of their own, at least 61.6 ps ahead of
their registers at FF (run r026), as Chemung-SPGEMM specification describes in
section Timing budget. The run records give no insertion delay for the
signed-off layout, and the Liberty views carry it in their arcs from each clock
pin.


Reset sequencing
================

Each reset is asserted asynchronously and taken through a two-flop synchronizer
in its own domain. The behaviour of each reset alone is given in
Chemung-SPGEMM interface, section Resets, and the derivation of the minimum
length in Chemung-SPGEMM specification, section Resets. The chip's reset logic
must keep the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Figure
   * - Minimum length of rst_n and of presetn, both clocks running
     - 40 ns (four pclk cycles)
   * - Order of release at power-up
     - either
   * - Last clk edge after rst_n falls at which a transfer may still complete
       (its data is lost)
     - edge 3
   * - First clk edge after rst_n rises with b_fill_ready high
     - edge 4
   * - a_in_ready after rst_n
     - low until CTRL.ENABLE is written with 1
   * - Earliest APB setup phase after rst_n rises that is carried out normally
     - four pclk cycles after
   * - APB access starting in the first three pclk cycles after presetn rises
     - waits, then carried out
   * - thru_out_valid after power-up
     - unknown until thru_in_valid has been low for 3 clk cycles

rst_n may be asserted alone during operation. Rows in flight are then lost,
and the fetch unit is reset with it (see Fetch unit). presetn may be asserted
alone without disturbing the core. The pass-through has no reset
and keeps running through rst_n. Where several engines pass the bus on in
turn, each adds its three cycles before thru_out_valid is known. Both resets
must be applied after a scan test.


Port budgets
============

The port budgets of Chemung-SPGEMM statement of work, section Targets, are the
delays outside the block, as ``constraints/spgemm_func.sdc`` sets them. Each
counts from the mean arrival of its clock at the block's own registers, not
from the clock pin, so the budgets follow the block's clock tree. The chip's
registers that meet these ports must be clocked at about that arrival, which
is the clock at the block's pin plus the block's insertion delay. Timing with
the Liberty views accounts for this, since their arcs count from the clock
pin. Every minimum delay is 0, so an input may change as early as the
reference clock arrival, and the outside needs no hold time at an output.

.. list-table::
   :header-rows: 1
   :widths: 18 46 10 13 13

   * - Interface
     - Ports
     - Clock
     - In (ps)
     - Out (ps)
   * - A in
     - a_in_valid, a_in_data, a_in_last, a_in_ready
     - clk
     - 335
     - 335
   * - B request and B fill
     - b_req_*, b_fill_*
     - clk
     - 455
     - 455
   * - C out
     - c_out_valid, c_out_data, c_out_last, c_out_ready
     - clk
     - 375
     - 375
   * - Pass-through
     - thru_in_*, thru_out_*
     - clk
     - 415
     - 415
   * - APB
     - paddr, psel, penable, pwrite, pwdata, pstrb, pprot, pready, prdata,
       pslverr
     - pclk
     - 4,000
     - 4,000
   * - Scan, chains 0 to 14
     - scan_in[14:0], scan_out[14:0]
     - clk
     - 333
     - 333
   * - Scan, chain 15
     - scan_in[15], scan_out[15]
     - pclk
     - 4,000
     - 4,000

The scan budgets are 40% of the period. scan_en is held at 0 in the
functional mode and timed only in the shift mode, where every port has 40% of
the 5 ns period, 2,000 ps. The block was signed off with a BUFx2_ASAP7_75t_L
driving each input and 4 fF on every port, and every port has a buffer of its
own. rst_n and presetn have no budget. They are bounded inside to one core
period from the pin to their synchronizers.


Fetch unit
==========

The block's throughput depends on the fetch unit's answers, and its correctness
depends on the fetch unit's reset. The fetch unit must keep these rules:

* It answers every request with exactly one fragment, and every word of the
  fragment carries the request's leaf and slot (b_fill_leaf, b_fill_slot).
* Rule F1: a fragment holds the 64 elements from b_req_start on, in 16 words of
  four elements, unless the row ends inside it. The fragment's last word then
  carries b_fill_end and b_fill_last and may hold fewer than four elements, and
  every earlier word holds four.
* Rule F2: a request whose start lies at or past the row's end, an empty row
  included, is answered with one word with count 0 and both b_fill_last and
  b_fill_end set.
* Fragments may return in any order, and words of different fragments may
  interleave.
* B rows are sorted by index, strictly increasing. The reserved index appears in a
  B row only as the single element of a returned empty partial row.
* It shares rst_n. When rst_n is asserted it drops every request that it holds,
  and it never sends a word for a request issued before the reset. A late word
  would otherwise be taken as the answer to a new request with the same leaf and
  slot.

b_fill_ready is high whenever the block is out of reset, because every request
has a reserved slot, so the fetch unit needs no storage for back-pressure from the
block. The block reaches its throughput target with a fetch latency of up to
about 108 cycles from a request's acceptance to its fragment's first word, and a
longer latency lowers the root rate.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Layers
   * - North
     - A in, B request, B fill
     - M5, M7
   * - South
     - clk, pclk, rst_n, presetn, C out, APB, scan
     - M5, M7
   * - West
     - thru_in_valid, thru_in_data
     - M4, M6
   * - East
     - thru_out_valid, thru_out_data
     - M4, M6

The north pins are grouped above the middle of the edge, where the A queue and
the fill registers sit. C out lies near the middle of the south edge beside
clk, and the APB and scan pins are spread along the rest of it. Every signal
pin is listed with its place in the pin order.

Pass-through pins
-----------------

Every thru_in pin and its thru_out twin sit at exactly the same offset from the
die's lower-left corner, on the same layer and with the same width. They are
placed in bit order up the west and east edges, data bit 0 lowest, on every
other track of M4 and M6. The valid pins sit between data bits 255 and 256,
next to the clock gate of the first pipeline stage, which the valid enables.
The pins are spread evenly over the band of the lower two bank rows, from
56.460 um (data bit 0) to 150.060 um (data bit 511) above the die's lower edge,
with the valid pins at 103.212 um. Engines placed side by side therefore
abut with straight wires, each engine's east pins facing the next engine's west
pins. The flow places these pins by index (``flow/pins.tcl``), and the
floorplan check fails on any pair that differs.

The chip must keep this alignment. Abutted engines must have the same
orientation, with no mirroring, and the same y offset. A chip that puts a
repeater or a register between two engines must keep each bit's layer and
order, and each side of it has the 415 ps budget of its port. A register there
adds one cycle to the bus latency, which is 3 clk cycles through each engine.

Pin order file
--------------

The pin order ``spgemm_pins.csv`` is written with the hand-off views by
``scripts/pin_order.tcl`` from the routed database, and serves both the west
and the east neighbour. Its first line says that it is generated and by which
script, and its second line names the columns. Each further line gives one
signal pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - pin
     - Port name, with its bit (thru_in_data[0])
   * - edge
     - west, east, north or south
   * - layer
     - Metal layer of the pin
   * - offset_um
     - Pin centre along its edge, measured from the die's lower-left corner
   * - width_um
     - Pin width along its edge

The west and east pins are listed from the bottom up, and the north and south
pins from the left. The supply pins are M9 straps over the whole block and are
not listed. ``make handoff`` fails unless the file lists every signal pin of
the LEF. ``make handoff-readback`` also holds every line to the LEF in edge,
layer, offset and width, and routes a top that reaches pins on both layers of
every edge.


Power grid
==========

The block is fed from the accelerator's bumps on M9. Its static drop of at most
2.5% of 0.7 V per rail (17.5 mV) is counted from the bump points, and any drop
above the bumps belongs to the chip. The grid is described in Chemung-SPGEMM
specification, section Power grid.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 32 28

   * - Part
     - Layer
     - Width (um)
     - Pitch for each net (um)
     - Direction
   * - Straps (supply pins)
     - M9
     - 1.4
     - 5.0, VDD and VSS 2.5 apart, 60 of each
     - North to south over the core
   * - Mesh
     - M8
     - 0.12
     - 0.54
     - East to west
   * - Macro stripes
     - M7
     - 0.544
     - 6.0 over banks, 2.4 over register files
     - Over the macros only
   * - Rails
     - M1, M2
     - 0.018
     - 0.54
     - Along the rows

The drop figures assume this bump array, which stands in for the chip's bump
map:

* each rail on its own square array of 50 um pitch, with a VDD bump at the
  centre of the die,
* the VSS array shifted 25 um east of the VDD array, in the same rows,
* pads of 16 um, each feeding the M9 straps of its rail that lie under it.

Over the die this gives 35 VDD and 30 VSS pads. ``scripts/bump_sources.py``
turns them into source points 2 um apart along those straps, 630 on each rail,
and writes them from the routed layout into ``signoff/spgemm_sources.toml``
(``make power-sources``). The script stops if a pad has no strap of its rail
under it or a point lies off its rail's M9 wire, and ``make signoff`` stops if
the committed points differ from the layout's.

.. list-table:: Static drop at full load, TT
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Run
   * - Worst drop, at the A queue
     - 1.38% (9.68 mV)
     - 1.59% (11.1 mV)
     - r026
   * - Power drawn, each SRAM at 1.5 mW on top of its Liberty power
     - 116.09 mW
     -
     - r026

The bump array is an assumption. When the chip's bump map is known, the pitch,
offset and pad size in ``scripts/bump_sources.py`` must be set to it, the
points written again with ``make power-sources``, and the drop run again. A map
that gives a rail fewer bumps over the block than this one can raise the drop
above the limit.


Power
=====

``make power`` runs the testbench on the routed netlist with the kit's cell
models, with the pass-through quiet and scan_en low, and computes power at TT
from that activity with parasitics that it extracts itself. The loads are
defined in Chemung-SPGEMM specification, section Workloads. The hand-off
carries the three reports.

.. list-table:: Power at TT (run r026)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Load
     - Standard cells (mW)
     - Macros, Liberty (mW)
     - Total (mW)
   * - Full
     - 27.960
     - 60.243
     - 88.203
   * - Partial (two leaves)
     - 11.788
     - 60.203
     - 71.991
   * - Idle
     - 2.741
     - 60.190
     - 62.931

Standard-cell power at idle is 9.8% of full load and with two leaves 42.2%
(10.6% and 42.7% in release 1.1, run r024). The spares' leakage, 2.2 uW, is
among these figures, and decap, which has no view, is not. The macro figures
come from typical-only abstract views and are estimates. The drop check adds
1.5 mW for each of the 16 memory macros, which gives 116.09 mW at full load
(run r026).

Scan
====

The block has sixteen scan chains, stitched after the clock tree, and every
flop is a scan flop. There is no test-mode pin. scan_en high selects the scan input of
every flop and opens every clock gate, so every flop shifts on its own clock.

.. list-table:: Chains of the signed-off layout of release 1.3 (run r030, make eco-scan-sim)
   :header-rows: 1
   :widths: 16 14 40 30

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0 to 14
     - clk
     - scan_in[n] to scan_out[n]
     - 1,841 (1,842 on chains 0, 6 and 9)
   * - 15
     - pclk
     - scan_in[15] to scan_out[15]
     - 54

The chains hold all 27,671 functional flops. The 204 spare flops are on no
chain: their scan input, scan enable, data and clock are tied low until a
metal-only change uses them (see Spare cells and decap).

In release 1.3 the spare flop spare_65_flop_1 is the FREEZE register and
stands on chain 6, between regs.error_flags[3] and regs.acknowledge, on the
clock net of both. Chain 6 then holds 1,842 flops, and its output
``scan_out[6]`` carries the scan data true, where in release 1.2 it carried
it inverted. The chains hold 27,672 functional flops, and 203 spare flops are
on none. Test patterns must be generated from the netlist of release 1.3. The clk chains are balanced to within 1% of
each other, so one load takes 1,842 shifts, about 9.2 us at 200 MHz. The ASAP7
scan flop has an inverting output, so whether a chain inverts from scan_in to
scan_out depends on its flops and repeaters, and the order, length and
inversion of each chain must be read from the final netlist.

Each chain takes its flops clock net by clock net: the flops under one leaf
buffer of the tree stand together in one run, so that most hops join two
flops on the same clock wire. Of the 27,655 hops, 1,962 join two nets. 163 of
these carry a lockup latch (DLLx1, cells named scan_lockup_N), open while the
clock is low and clocked from the net of the flop before it: the bit moves on
at the falling edge and the next flop takes it at the rising edge, so a chain
still shifts one bit a cycle and a pattern tool sees no extra stage. The
latches feed scan inputs alone and do nothing in functional mode, where
scan_en is 0. A tool that reads the chains from the netlist must pass a
latch from D to Q, as ``scripts/scan_chains.tcl`` does.

Shift runs with scan_en high and both clocks at 200 MHz
(``constraints/spgemm_shift.sdc``). No chain crosses between clk and pclk, and
their trees are not balanced to each other, so the two clocks need no phase
relation in shift. scan_en is timed only in the shift mode, with 2,000 ps
outside the block counted from the clk arrival, into every scan-enable pin and
clock gate of both clocks. The functional mode holds it at 0. It must therefore
be low throughout functional operation and change only while the clocks run at
the shift rate or are stopped. With scan_en free the shift mode also times
every functional path at 200 MHz. ``make scan-check`` checks the chains'
structure on the final layout and ``make scan-sim`` shifts through every chain
in simulation (``scripts/scan_chains.tcl``, ``scripts/scan_shift.tcl``).


Hold buffers
============

Hold at FF with 5% derates is met with hold buffers, which the netlist carries
as ordinary cells. Most of them lie on short flop-to-flop paths, the scan paths
among them (Chemung-SPGEMM specification, section Cell, area and power budget).
A chip that retimes the block flat should expect them and keep them.

.. list-table:: Hold buffers by class of path and inserting stage (``make hold-count``, run r026)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Clock tree stage
     - After global routing
     - Eco stage
     - Total
   * - Scan hop
     - 191
     - 89
     - 64
     - 344
   * - Functional
     - 168
     - 126
     - 14
     - 308
   * - From macro
     - 92
     - 1,048
     - 0
     - 1,140
   * - Port
     - 2,582
     - 76
     - 0
     - 2,658
   * - Total
     - 3,033
     - 1,339
     - 78
     - 4,450

The 4,450 hold buffers are 4.3% of the 103,727 routed standard cells and
384 um2 of cell area; release 1.1 (run r024) held 4,979 and release 1.0
(run r018) 24,660. No hop inside one clock net is padded. Of the 1,799 hops
between two nets without a latch, 329 are padded with 344 buffers. The port
class pads 878 ends, 865 of which would miss hold at FF without it, by up to
36 ps (placement estimates). In release 1.0 these were mostly thru_in_data,
b_fill_data and a_in_data (run r015), whose minimum input delay is 0 at the
register that the port budget counts from. That delay stays 0: a higher value
needs the driving block's own clock-to-output, which no view gives yet. The
macro class pads paths from macro outputs; without it 83 ends would miss hold
at SS by up to 13 ps, where the register files' views are typical only (run
r015 traced such ends to the read data of the A queue and the C FIFO). Runs
r015 and r019 to r023 give the causes and the trials. Port padding also costs
setup: the worst setup path of run r026, from b_req_ready, runs through two
hold buffers (88 ps).


Spare cells and decap
=====================

The layout carries 102 groups of spare cells for a change of the metal and via
masks alone, and decap in the free sites of the rows. Chemung-SPGEMM
specification, section Spare cells and decap, gives a group's content and how
the groups are placed.

.. list-table:: Spares and decap of the routed layout (run r026)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Spare groups
     - 102 of 19 cells, every placed cell within 23.1 um of one (at most 25)
   * - Spare cells
     - 1,938 (204 flops), 237.9 um\ :sup:`2`, 1.87% of the 103,727 standard
       cells and 1.41% of their area
   * - Spare leakage at TT
     - 2.2 uW, 0.0025% of the block at full load (``make power``)
   * - Decap cells
     - 75,895, 15,690 um\ :sup:`2`, 93.5% of the 16,786 um\ :sup:`2` of
       free sites
   * - Decap capacitance, estimate
     - 135 pF at TT
   * - Charge per cycle at full load
     - 138 pC, from 116.09 mW at 0.7 V and 1.2 GHz

The hand-off netlist carries the spares under their own names (spare_G_KIND_N,
with tie cells spare_G_tiehi and spare_G_tielo on nets spare_G_hi and
spare_G_lo). They have no load, so a chip flow that reads the netlist must
keep them: mark the spare cells and their tie nets dont_touch, as the block's
own flow does, and keep any unloaded-cell removal away from them. Decap and
plain filler are left out of the netlist, like the taps, and stand in the GDS
and the DEF.

A metal-only change is made on the routed database of the release. The chosen
spares' inputs leave their tie nets for the new nets, their outputs are joined
to the logic that they feed, and the wires of every touched net are removed and
routed again incrementally. Cells, decap and filler stay where they are, so
sign-off's frozen check can hold the change to the base layers of this layout.
A spare flop takes its clock from the nearest leaf net of the tree, and a place
in a chain as Chemung-SPGEMM specification, section Scan, describes.

The decap estimate comes from ``make decap-estimate``
(``scripts/decap_estimate.py``). The kit's views give decap no capacitance, so
the script measures each decap cell's channel area in the kit GDS, counts the
fins under each gate, and takes the fin height, fin thickness and oxide
thickness of the kit's TT model cards, which gives 34.5 fF/um\ :sup:`2` over
70.5 nm of gate width per fin. Overlap and fringe capacitance are not counted,
so the estimate is low. At 5% droop (35 mV) the decap gives 4.7 pC, 3.4% of
the charge that the block draws in one cycle at full load, so the chip's grid
and package must supply the rest within the cycle.

Estimates
=========

The memory macros are the PDK's abstract models, with typical Liberty views
only and no layout. Every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Basis
   * - Macro timing
     - The typical view at every corner (clock to output 218 ps, setup and
       hold 50 ps), derated by 10% each way in both modes. Every Liberty arc
       and slack through an SRAM is an estimate.
   * - Macro power
     - About 60 mW for the 16 macros from their typical views, plus 1.5 mW for
       each in the drop, as the Chemung-SPGEMM statement of work sets it.
   * - Macro pins
     - The abstract LEF of each model, with its pins on M4, on which the
       routing to the macros and their M7 stripes rest.
   * - Static drop
     - The macro power above and the assumed bump array.
   * - Decap capacitance
     - The gate-oxide capacitance of the kit decap cells' channels, from the
       kit GDS and TT model cards, without overlap or fringe capacitance.


Not checked
===========

The block signs off whole under the release bars (run r027). These were not checked, or were checked
only in part:

* Sign-off's antenna check gave not applicable, so the routed wires were not
  checked for antennas.
* The GDS has 97,511 DRC markers in 17 rules that stock blocks break too,
  and sign-off's deck ran on 131 of the die's 651 windows (run r027).
* The memory macros have typical views only and no layout.
* The bump array is assumed, not taken from the chip's bump map.
* The Liberty views were compared with the block for one bit of each
  interface, in the functional mode only. rst_n, presetn, the scan ports and
  the clock insertion arcs were not compared (run r016).
* The same timer wrote the Liberty views and timed the block, and no second
  timer was run.
* The GDS, the netlist and the shift-mode SDC were checked only for being there
  and not empty. In the LEF read-back the supply pins were not connected and
  1,607 signal pins were left open, held only to the pin order (run r016).
* Power is from zero-delay activity, so glitch power is left out, and was found
  at TT only (run r013).
* No check of the project covers electromigration, dynamic drop or crosstalk
  noise.
* No test patterns were generated. Only the chains' shift was simulated.
* Decap has no view, so its leakage is in no power figure and its capacitance
  is an estimate. No dynamic drop was run with or without it.
* No metal-only change has been made on the spares, and the timing of a spare
  joined to the design was not checked.
