r001 First synthesis and the choice of LEAVES
=============================================

The RTL was synthesized at the slow corner (SS, LVT flops and clock gates,
SLVT and RVT allowed for logic) for LEAVES of 8, 7 and 6 with the functional
constraints, and the eight-leaf netlist was placed (r002) to measure the
growth from the synthesized netlist to the placed design.

.. list-table:: Synthesized cells (macros included)
   :header-rows: 1

   * - LEAVES
     - cells
     - flops
     - clock gates
     - SLVT share
     - placed estimate (growth of 11.7%)
   * - 8
     - 88,964
     - 29,170
     - 319
     - 6.8%
     - 99,300 (measured, r002)
   * - 7
     - 78,858
     - 25,833
     - 282
     - 6.0%
     - 88,000
   * - 6
     - 67,887
     - 22,353
     - 243
     - 5.8%
     - 75,800

The placed count of r002 is 99,333 cells without taps and macros, against
88,946 synthesized cells without macros, a growth of 11.7% from buffering,
timing repair and tie cells. Seven leaves give the placed count nearest
85,000, so LEAVES is 7. The workload and every test follow LEAVES, which the
testbench reads from the ID register.

The flop count is about two thirds above the plan's estimate of 15,500 at
eight leaves. Most of the difference is the leaf's read buffer and select
registers, the node input FIFOs of 65-bit entries in flops, and the fill
router's per-leaf channel registers of 264 bits. The synthesis estimate of
the layout met 833 ps with 2 ps to spare at seven leaves. With ideal clocks and
unbuffered nets the worst path, leaves[1].leaf.drain.select_value to the
multiplier's first stage, read -274 ps before any repair.

Not checked here: the counts at LEAVES of 4 and 5, which lie further from
85,000 than six leaves.
