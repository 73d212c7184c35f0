r018 Release 1.0: whole sign-off from a clean checkout
======================================================

Commit dc6ece8 was cloned into an empty folder with an empty ``build/``, and
``make release`` was run there (``make signoff`` with the sign-off command's
``--release``, four jobs, eight layout threads). It rebuilt synthesis, the
layout to GDS and the equivalence proofs from the committed files, ran the
whole sign-off, and then every own check, the hand-off views, their read-back
and the hold count. It took 98 minutes and ended with exit 0. Its final DEF is
identical byte for byte to the one that the layout of run r017 gave. The record
check compared every figure with ``runs/signoff.csv`` and none moved by more
than its bound::

  PASS  slack        36 of 36 items passed, 994 s
  PASS  ir           2 of 2 items passed, 1239 s
  PASS  drc          3 of 3 items passed, 3299 s
  PASS  mutants      2 of 2 items passed, 3457 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff steps: 12 passed, 0 failed

The checks that did not apply: nothing is frozen, since no ECO has been made;
the kit has no antenna rules; no committed view is compared with a rebuilt one;
the block has no hardened partition; and no fault of the project's own is
listed. The goals check held the die area to the frozen outline (61,853 um2,
goal 61,800 to 61,900) and the root rate to 85% (98%).

.. list-table:: Slack, extracted, 5% derates (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.0057
     - +0.0208
   * - func
     - TT
     - +0.1093
     - +0.0153
   * - func
     - FF
     - +0.1666
     - +0.0083
   * - shift
     - SS
     - +0.2277
     - +0.0208
   * - shift
     - TT
     - +0.4216
     - +0.0153
   * - shift
     - FF
     - +0.5276
     - +0.0083

The worst setup path runs from thru_in_valid to the clock gate of the first
pass-through stage (run r017). The worst hold path at FF is a scan hop between
two registers of the pass-through's second stage.

.. list-table:: Figures against the targets
   :header-rows: 1

   * - figure
     - value
     - limit
   * - static drop, VDD and VSS, at the A queue
     - 1.38% (9.68 mV), 1.59% (11.1 mV)
     - 2.5%
   * - power at full load, TT, each SRAM at 1.5 mW on top of Liberty
     - 116.0 mW (macros 84.3 mW)
     -
   * - standard-cell power, full, partial, idle (``make power``)
     - 27.869, 11.604, 2.542 mW
     -
   * - idle and two-leaf power against full load
     - 9.1%, 41.6%
     - 15%, 45%
   * - flops behind clock gates
     - 99.96% of 27,671
     - 90%
   * - SLVT share
     - 5.33% of 120,822 cells
     - 32%
   * - pass-through latency
     - 3 cycles
     - 4
   * - macro clock lead at FF, all 16 macros
     - 61.1 ps at least
     - 50 ps
   * - router violations, DRC markers outside the stock rules
     - 0, 0
     - 0
   * - scan chains shifting in simulation
     - 16 of 16 (15 on clk of 1,841 or 1,842 flops, one on pclk of 54)
     - 16
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 85%, 70%
   * - line and branch coverage
     - 99.7%, 99.7%
     - 90%

Hand-off
--------

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC of both modes, the pin order and the three power reports into
``build/handoff``, none of which is committed. ``make handoff-readback`` routed
a top to 19 block pins on both layers of every edge with 0 markers, found all
1,626 signal pins of the pin order in agreement with the LEF, and found each
Liberty view within 1.84 ps of the block's own extracted timing at its corner
(limit 5 ps)::

  pin order: 1626 pins agree with the LEF in edge, layer, offset and width
  readback_lef: 19 nets routed to the block, 1609 block pins left open, 0 markers, 0 failures
  readback_timing SS: 7 kinds of arc in cell spgemm, 0 combinational, ..., 0 failures
  readback_timing TT: 7 kinds of arc in cell spgemm, 0 combinational, ..., 0 failures
  readback_timing FF: 7 kinds of arc in cell spgemm, 0 combinational, ..., 0 failures

In the pin order every thru_in pin and its thru_out twin share the layer and
the offset, from 56.460 um (data bit 0) to 150.060 um (data bit 511), with the
valid pins at 103.212 um.

``make hold-count`` found 24,660 hold buffers (clock tree stage 15,589, after
global routing 2,876, eco stage 6,195), the figures of run r017.

Estimates and what was not checked
----------------------------------

Every path and power figure through the memory macros rests on their
typical-only abstract views. The bump array of the drop check is assumed. The
sign-off DRC deck ran on 131 of the die's 651 windows, and 97,073 markers lie
in 16 rules that stock blocks break too. The equivalence check of the RTL left
537 of 87,699 compare points on 20,000 random cycles rather than a proof, with
scan_en at 0. The Liberty read-back covers one bit of each interface in the
functional mode.
