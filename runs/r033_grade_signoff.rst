r033 Whole sign-off of the 1.25 GHz grade
=========================================

The layout of run r032 with the released pins (commit e40f55d) was signed off
whole under ``signoff/spgemm_1250.toml`` with ``--record`` (``make GRADE=1250
signoff-run SIGNOFF_ARGS=--record``, four jobs, 68 minutes), and every own
check of the grade ran beside it (``make GRADE=1250 signoff-checks``). The
record wrote the grade's 33 main figures into ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 908 s
  PASS  ir           2 of 2 items passed, 2437 s
  PASS  drc          3 of 3 items passed, 3924 s
  PASS  mutants      2 of 2 items passed, 4076 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       33 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spgemm_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack at sign-off, extracted (ps)
   :header-rows: 1

   * - mode, check
     - corner
     - 1.2 GHz, release 1.3 (r030)
     - 1.25 GHz (this run)
   * - func setup
     - SS / TT / FF
     - +10.5 / +118.9 / +175.5
     - +17.9 / +120.7 / +160.9
   * - shift setup
     - SS / TT / FF
     - +170.8 / +393.0 / +507.2
     - +222.7 / +411.3 / +518.2
   * - hold, both modes
     - SS / TT / FF
     - +14.8 / +7.7 / +3.2
     - +7.0 / +2.2 / +1.1

The worst setup path at SS runs inside leaf 1's multiplier
(``multiply.first_middle[26]``). The pass-through's valid gate, which the
tree of r032 left at +3.8 ps before the pins were taken from release 1.2, is
no longer the worst. The worst hold at FF is a scan hop into
``nodes[2].node.adder.first_side[30]``, at 1.1 ps; the flow's own figure was
+3.1 ps.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - 1.2 GHz (r030)
     - 1.25 GHz
   * - standard-cell power at TT, full, partial, idle (``make power``)
     - 27.960, 11.788, 2.741 mW
     - 28.203, 11.770, 2.611 mW
   * - partial and idle against full load
     - 42.2%, 9.8%
     - 41.7%, 9.3%
   * - sign-off power (macros at 1.5 mW each on top)
     - 116.09 mW
     - 118.79 mW
   * - static drop, worst rail
     - 1.59%
     - 1.64% (11.5 mV)
   * - SLVT share of cells
     - 6.03%
     - 5.36% of 101,096
   * - flops behind clock gates
     - 99.96%
     - 99.96% of 27,730
   * - hold buffers: scan, functional, macro, port, all
     - 344, 308, 1,140, 2,658, 4,450
     - 306, 146, 1,141, 2,294, 3,887
   * - least macro clock lead at FF (eco stage)
     - 61.6 ps
     - 60.7 ps
   * - spare groups, farthest placed cell from a complete one
     - 102, 23.1 um
     - 99, 23.05 um
   * - DRC markers of rules that stock blocks break too
     - 97,511
     - 99,493
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - decap (estimate)
     - about 135 pF
     - 136.7 pF, 77,687 cells

The hold buffer counts of the 1.2 GHz column are release 1.2's (run r026).
The grade has fewer port-class buffers, 2,294 against 2,658, and no padding
sits on its worst setup path. Leakage did not rise with the grade: its SLVT
share is below release 1.2's, since repair at 800 ps met the paths with LVT
sizing first.

The grade's own checks passed: the patched testbench with the gating check
(12 runs), gating faults (each of three terms held at 1 fails every run),
same pins (1,628 of 1,628), the four-state reset check on the patched RTL and
the grade's netlist, pass-through latency (3 cycles), the layout check, the
scan checks (16 chains, 27,672 flops, 58 lockup latches) and the chain and
spare faults, equivalence of the routed netlist with the patched RTL, power
at three loads, the hand-off views and their read-back (0 failures at SS, TT
and FF), and the hold count.

Under the grade's mutant draw, mutants 12, 103, 104 and 107 survive, as
under the ECO's. The first three are seen by the gating check of the
project's own bench runs, which sign-off's mutant check cannot run.

Sign-off's rtl check proved the grade's netlist against the patched RTL
but for 541 of 87,745 compare points, which rest on 20,000 random cycles.

The make step that marks the sign-off as passed failed after the verdict,
on a missing folder (``build/grade-1250/signoff``); this was found in run
r034 and mended in commit 3bb6d34.

``runs/grade_1250_routed.png`` is the grade's routed layout (``make GRADE=1250
routed-picture``).

Not run: the release bars (``--release``), which need the recorded figures;
that is the release run.
