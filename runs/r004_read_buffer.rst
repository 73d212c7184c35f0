r004 Read buffer of three words, placement at seven leaves
==========================================================

test=single_leaf over seeds 1 to 100 found a one-cycle gap at the root in a
single stream after its ramp, at seeds 5 and 70 with seven leaves and seed 68
with eight, outside the testbench's fixed seeds::

  single_leaf: missed 1 cycles after its first 488 elements

A probe on leaf 4 (seed 68, eight leaves) showed the leaf reading slot 2,
word 12, from bank 0 while three fill words in a row, for slots 5, 0 and 1,
also went to bank 0. Each fill write took the port, the two-word read buffer
ran dry and the leaf's output paused for one cycle. Striping keeps one
fragment's burst off a bank every other cycle, but fragments for one leaf may
interleave, and with four in flight they can hold one bank for four cycles. No
fixed bank mapping avoids that under random interleaving, so the read buffer
now holds three words, which covers a read that waits up to six cycles.

.. list-table::
   :header-rows: 1

   * - test=single_leaf, seeds 1 to 100
     - two-word buffer
     - three-word buffer
   * - seven leaves
     - 98 pass (5 and 70 fail)
     - 100 pass
   * - eight leaves
     - 99 pass (68 fails)
     - 100 pass

test=workload, test=random and test=backpressure passed over seeds 1 to 20
before and after, with root_rate_pct 98.

Each leaf gained 263 flops and about 105 um2, and seven leaves synthesize to
82,749 cells (27,674 flops). The channels would then have started at about 66%,
over the 60% of the plan, so the fill router's per-leaf registers are counted in
the north place at the head of the channels instead of in the channels.
Placement still draws them toward their banks as timing needs.

.. list-table::
   :header-rows: 1

   * - figure
     - r003
     - r004
   * - core
     - 295.7 x 197.1 um
     - 299.2 x 199.3 um
   * - channel density at the start
     - 57.6% to 59.1%
     - 56.0% to 56.3%
   * - north place density at the start
     - 14.4%
     - 32.1%
   * - worst setup slack at SS, ideal clocks
     - +9 ps
     - +31 ps
   * - total negative slack
     - 0 ps
     - 0 ps
   * - placed cells without taps and macros
     - 88,215
     - 92,593
   * - SLVT share of cells
     - 5.3%
     - 6.1%
   * - design area after repair (cells and macros)
     - 37,242 um2 (64%)
     - 38,231 um2 (64%)
   * - routability estimate
     - 0% of the die over 100%
     - 0% of the die over 100%, 38 tracks over 115%

The worst path after repair is no longer the element select into the
multiplier, and the placed channel densities run from 52% to 61%. Not checked:
hold, the clock tree, routing, IR drop and the scan chains.
