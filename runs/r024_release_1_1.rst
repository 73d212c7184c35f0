r024 Release 1.1: whole sign-off from a clean checkout
======================================================

Commit 6733ba1 was cloned into an empty folder with an empty ``build/``, and
``make release`` was run there (``make signoff`` with the sign-off command's
``--release``, four jobs, eight layout threads). It rebuilt synthesis, the
layout to GDS and the equivalence proofs from the committed files, ran the
whole sign-off, and then every own check, the hand-off views, their read-back
and the hold count. It took 105 minutes and ended with exit 0. Its final
DEF is identical byte for byte to the one of run r023, from which
``runs/signoff.csv`` was recorded, and the record check compared every figure
with that file::

  PASS  slack        36 of 36 items passed, 793 s
  PASS  ir           2 of 2 items passed, 2246 s
  PASS  drc          3 of 3 items passed, 3711 s
  PASS  mutants      2 of 2 items passed, 3820 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff steps: 14 passed, 0 failed

The checks that did not apply: nothing is frozen, since no ECO has been made;
the kit has no antenna rules; no committed view is compared with a rebuilt one;
the block has no hardened partition; and no fault of the project's own is
listed. Structure listed the 153 lockup latches by name. The goals check held
the die area to the frozen outline (61,853 um2, goal 61,800 to 61,900) and the
root rate to 85% (98%).

.. list-table:: Slack, extracted, 5% derates (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +17.0
     - +17.2
   * - func
     - TT
     - +121.2
     - +9.6
   * - func
     - FF
     - +175.2
     - +2.1
   * - shift
     - SS
     - +252.0
     - +17.2
   * - shift
     - TT
     - +438.9
     - +9.6
   * - shift
     - FF
     - +544.8
     - +2.1

The worst setup path runs from thru_in_valid to the clock gate of the first
pass-through stage (+5.7 ps in release 1.0). The worst hold end at FF is
a_queue.input_data[8], a register behind the A input port (+8.3 ps in release
1.0, at a scan hop).

.. list-table:: Release 1.0 (run r018) and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - limit
   * - hold buffers, scan class
     - 18,277
     - 349 (and 153 lockup latches)
     - under 4,000
   * - hold buffers, functional, macro, port
     - 1,934, 1,890, 2,559
     - 242, 1,362, 3,026
     -
   * - hold buffers by stage: clock tree, global route, eco
     - 15,589, 2,876, 6,195
     - 3,511, 1,388, 80
     -
   * - hold buffers in all
     - 24,660
     - 4,979
     -
   * - routed standard cells
     - 120,822
     - 101,957
     -
   * - standard-cell area
     - 18,080 um2
     - 16,673 um2
     -
   * - standard-cell power, full, partial, idle (``make power``, TT)
     - 27.869, 11.604, 2.542 mW
     - 28.279, 12.062, 2.995 mW
     -
   * - idle and two-leaf power against full load
     - 9.1%, 41.6%
     - 10.6%, 42.7%
     - 15%, 45%
   * - power at full load, each SRAM at 1.5 mW on top of Liberty (sign-off)
     - 116.0 mW
     - 116.55 mW
     -
   * - static drop, VDD and VSS
     - 1.38%, 1.59%
     - 1.38% (9.68 mV), 1.59% (11.1 mV)
     - 2.5%
   * - SLVT share
     - 5.33%
     - 7.68% of 101,957 cells
     - 32%
   * - flops behind clock gates
     - 99.96% of 27,671
     - 99.96% of 27,824 (the 153 latches counted with the flops)
     - 90%
   * - macro clock lead at FF, all 16 macros
     - 61.1 ps at least
     - 64.7 ps at least
     - 50 ps
   * - scan chains shifting in simulation
     - 16 of 16
     - 16 of 16 (15 on clk of 1,841 or 1,842 flops, one on pclk of 54)
     - 16
   * - scan wire between flops
     - 39,470 um
     - 73,257 um
     -
   * - DRC markers in rules that stock blocks break (not judged)
     - 97,073 in 16 rules
     - 97,388 in 17 rules
     -
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 85%, 70%

The seventeenth rule with markers is GATE.ACTIVE.S.4, one marker inside an
AO211x2 cell of the kit. GATE.S.1 went from 22 to 77 markers, all at kit
cells (fill cells and scan flops) and none at a lockup latch; both lie among
the rules that sign-off does not judge.

Own checks
----------

All 14 steps passed: signoff-run, xcheck, xcheck-synth, thru-latency,
check-layout, scan-check, check-chains, scan-sim, chain-faults, equiv-route,
power, handoff, handoff-readback and hold-count.

- ``make scan-check``: 16 chains whole, 153 lockup latches on the chains and
  none on the wrong clock, no clock net met twice in one chain, clk chains of
  1,841 to 1,842 flops. ``make check-chains``: the floorplan check on the
  routed DEF, 16 of 16 chains whole. ``make scan-sim``: 16 of 16 chains shift.
- ``make chain-faults``: with the SI pin of flop 900 of chain 3 cut, the scan
  chain check, the floorplan check and the shift simulation each failed on
  chain 3, as they must.
- ``make equiv-route``: the routed netlist, latches included, proved equal to
  the RTL with scan_en at 0 (the equivalence checker exited 0).
- ``make power`` at TT: standard cells 28.279 mW at full load, 12.062 mW with
  two leaves (42.7%, limit 45%) and 2.995 mW idle (10.6%, limit 15%). Against
  release 1.0 (27.869, 11.604 and 2.542 mW) the clock share rose by 0.58,
  0.48 and 0.44 mW while combinational power fell by 0.23 mW at full load; the
  tree of release 1.1 has 2,702 clock buffers against 2,624 and drives 153
  latches more, and the scan wire on the flops' outputs is 34 mm longer. The
  rise was not traced further.
- ``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC of both modes, the pin order (1,626 pins) and the three power
  reports. ``make handoff-readback`` routed a top to 19 block pins with 0
  markers, held all 1,626 pins of the pin order to the LEF, and found each
  Liberty view within 0.77 ps of the block's own extracted timing at its
  corner (limit 5 ps).
- ``make hold-count``: 4,979 hold buffers, the figures of run r023.

Estimates and what was not checked
----------------------------------

Every path and power figure through the memory macros rests on their
typical-only abstract views. The bump array of the drop check is assumed. The
sign-off DRC deck ran on 131 of the die's 651 windows. The equivalence check of
the RTL left 598 of 87,777 compare points on 20,000 random cycles rather than a
proof, with scan_en at 0. The Liberty read-back covers one bit of each
interface in the functional mode. The lockup latches' timing in shift mode was
read in the flow's own report (run r023) and is judged by sign-off's slack
check, whose reports list only the worst paths.

Continuous integration
----------------------

A fresh clone of commit 6733ba1, run with an empty environment and an empty
home folder (``env -i PATH=... HOME=... bash .ci/run``), passed all 17 steps
of ``make test`` in 18 minutes, check-chains and chain-faults among them.
