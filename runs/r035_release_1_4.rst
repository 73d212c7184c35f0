r035 Release 1.4
================

Commit 27b3975 was cloned into an empty folder with an empty ``build/``, and
``make release`` ran there without a stop (eight sign-off jobs, eight layout
threads). It built the three layouts in 12 minutes, then ran the three
sign-offs under the release bars one at a time while the 46 own checks of the
three ran beside them, and exited 0 after 149.7 minutes. This run makes
release 1.4: release 1.3 at 1.2 GHz, unchanged, and the 1.25 GHz grade.

Release 1.2's final DEF and the ECO's were rebuilt byte for byte
(``released-defs``), and the grade's final DEF is identical to that of runs
r033 and r034 (SHA-256 319b2bea1a44f20a...), which ``released-defs`` checks
from commit 3328e5b on. The last lines of the run::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff runs: 5 passed, 0 failed
  signoff checks: 46 passed, 0 failed
  SIGNOFF STEPS PASS

Each record check compared every figure of ``runs/signoff.csv`` with the
run's. The sign-off figures, from the three verdicts' ``figures`` lines:

.. list-table::
   :header-rows: 1

   * - configuration
     - period (ns)
     - worst setup slack (ps)
     - worst hold slack (ps)
     - power (mW)
     - cell area (um2)
   * - spgemm (release 1.2)
     - 0.833
     - +9.6
     - +3.2
     - 116.09
     - 16,915
   * - spgemm_eco (release 1.3)
     - 0.833
     - +10.5
     - +3.2
     - 116.09
     - 16,915
   * - spgemm_1250 (1.25 GHz grade)
     - 0.8
     - +17.9
     - +1.1
     - 118.79
     - 16,664

The own checks gave the figures of runs r030 and r033: standard-cell power at
TT of 27.960, 11.788 (42.2%) and 2.741 mW (9.8%) at full, partial and idle
load for release 1.2 and the ECO, and 28.203, 11.770 (41.7%) and 2.611 mW
(9.3%) for the grade; SLVT 6.03% of 103,727 cells and 5.36% of 101,096 cells;
4,450 and 3,887 hold buffers; 102 spare groups within 23.08 um and 99 within
23.05 um. The fault runs among them failed as they must (a scan chain broken,
a spare group taken out). The ECO's paths held +45.0 ps of hold or more at FF.

The own checks built and read back the hand-off views of both grades: those
of release 1.3's layout in ``build/handoff/`` and the grade's in
``build/grade-1250/handoff/``.

Not in this run: continuous integration's ``make test``. It was run dry on
commit 5fa7386, which records this run, in a fresh clone with an empty
environment and ``HOME`` (``.ci/run``): 21 steps passed, with the grade's 13
steps beside them, in 17.1 minutes.
