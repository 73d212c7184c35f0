r027 Release 1.2: whole sign-off from a clean checkout
======================================================

Commit a3e938d was cloned into an empty folder with an empty ``build/``, and
``make release`` was run there (``make signoff`` with the sign-off command's
``--release``, four jobs, eight layout threads). It rebuilt synthesis, the
layout with the spare groups and the decap to GDS, and the equivalence proofs
from the committed files, ran the whole sign-off, and then every own check,
the hand-off views, their read-back and the hold count. It took 105 minutes
and ended with exit 0. Its final DEF is identical byte for byte to the one of
run r026, from which ``runs/signoff.csv`` was recorded, and the record check
compared every figure with that file::

  PASS  structure    7 of 7 items passed, 77 s
  PASS  lvs          7 of 7 items passed, 430 s
  PASS  equiv        6 of 6 items passed, 720 s
  PASS  slack        36 of 36 items passed, 1104 s
  PASS  rtl          7 of 7 items passed, 1556 s
  PASS  power        4 of 4 items passed, 1612 s
  PASS  ir           2 of 2 items passed, 2111 s
  PASS  drc          3 of 3 items passed, 3392 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff steps: 16 passed, 0 failed

The checks that did not apply are those of release 1.1: nothing is frozen, the
kit has no antenna rules, no committed view is compared with a rebuilt one, the
block has no hardened partition, and no fault of the project's own is listed.
The structure check needed no entry for the spares and listed the 163 lockup
latches by name.

.. list-table:: Slack, extracted, 5% derates (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - release 1.1 setup
     - release 1.1 hold
   * - func
     - SS
     - +9.6
     - +14.8
     - +17.0
     - +17.2
   * - func
     - TT
     - +118.9
     - +7.7
     - +121.2
     - +9.6
   * - func
     - FF
     - +174.9
     - +3.2
     - +175.2
     - +2.1
   * - shift
     - SS
     - +298.3
     - +14.8
     - +252.0
     - +17.2
   * - shift
     - TT
     - +470.3
     - +7.7
     - +438.9
     - +9.6
   * - shift
     - FF
     - +564.4
     - +3.2
     - +544.8
     - +2.1

The worst setup path runs from b_req_ready through two hold buffers of the
port class into request_arbiter.output_valid, and the worst hold end is a scan
hop in leaf 1's drain (run r026).

.. list-table:: Release 1.1 (r024) against release 1.2 (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - routed standard cells
     - 101,957
     - 103,727, 1,938 of them spares
   * - standard-cell area (um2)
     - 16,673
     - 16,915, 238 of it spares
   * - decap cells and area
     - none
     - 75,895 and 15,690 um2, 93.5% of the free sites
   * - hold buffers (clock tree, global route, eco)
     - 4,979 (3,511, 1,388, 80)
     - 4,450 (3,033, 1,339, 78)
   * - hold buffers by class (scan, functional, macro, port)
     - 349, 242, 1,362, 3,026
     - 344, 308, 1,140, 2,658
   * - lockup latches
     - 153
     - 163
   * - standard-cell power, full, partial, idle (mW)
     - 28.279, 12.062, 2.995
     - 27.960, 11.788, 2.741
   * - partial and idle against full load
     - 42.7%, 10.6%
     - 42.2%, 9.8%
   * - sign-off power (mW)
     - 116.55
     - 116.09
   * - static drop, VDD and VSS
     - 1.38%, 1.59%
     - 1.38%, 1.59%
   * - least macro clock lead at FF (ps)
     - 64.7
     - 61.6
   * - flops behind clock gates
     - 99.96% of 27,671
     - 99.96% of 27,834, the 204 spare flops apart
   * - SLVT share
     - 7.68%
     - 6.03%
   * - DRC markers in stock rules
     - 97,388 in 17 rules
     - 97,511 in 17 rules
   * - Liberty read-back, largest difference (ps)
     - 0.77
     - 1.02

The own checks in the same run: ``make check-chains`` passed with 102
complete groups and the farthest placed cell 23.08 um from one;
``make spare-faults`` took out group 57 and the floorplan check failed with
3,825 of 239,748 cells beyond 25 um; ``make chain-faults`` failed the scan
chain check, the floorplan check and the shift simulation on chain 3 as before;
``make equiv-route`` proved the routed netlist with the spares equal to the
RTL; ``make power`` gave the spares' leakage as 2.2 uW; ``make
decap-estimate`` gave 135 pF against 138.2 pC per cycle at 116.09 mW.

The continuous-integration script, run in another fresh clone of a3e938d with
an empty environment and an empty home folder, passed its 18 steps in 18
minutes, with the same final DEF.

Not checked here: no metal-only change was made on the spares, decap has no
view for leakage or capacitance, and the DRC deck ran on 131 of the 651
windows.
