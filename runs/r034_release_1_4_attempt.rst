r034 First release run of the three configurations
==================================================

Commit 447b6dd was cloned into an empty folder with an empty ``build/``, and
``make release`` ran there (eight sign-off jobs, eight layout threads). It
built the three layouts in 13 minutes, then ran the three sign-offs under the
release bars one at a time while the 46 own checks of the three ran beside
them. It took 151 minutes and exited 2.

Release 1.2's final DEF and the ECO's were rebuilt byte for byte
(``released-defs``), and the grade's final DEF is identical to that of run
r033, from which its rows of ``runs/signoff.csv`` were recorded. Every
sign-off passed, each record check compared every figure::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff checks: 46 passed, 0 failed

The step that marks the grade's sign-off as passed then failed, since the
sign-off command writes into ``build/signoff/spgemm_1250`` and nothing had
made the grade's own ``build/grade-1250/signoff`` folder::

  touch: cannot touch 'build/grade-1250/signoff/passed': No such file or directory
  signoff runs: 4 passed, 1 failed
  SIGNOFF STEPS FAIL

Run r033 had failed the same way after its SIGNOFF PASS, and that went
unnoticed there. Commit 3bb6d34 makes the folder before the mark. The grade's
sdc check had also noted that the ``flow`` entry of its design.json still
named the 1.2 GHz constraints; the grade's copy now names its own. Neither
change touches a layout or a recorded figure.

A release is one uninterrupted ``make release`` that ends with every step
passed, so release 1.4 is not made by this run.

The sign-off slack of the three configurations was that of runs r030 and
r033. The own checks gave the same power figures: 27.960, 11.788 and
2.741 mW for release 1.2 and the ECO, 28.203, 11.770 and 2.611 mW for the
grade. The eco paths held +45.0 ps of hold or more.

The whole run, with the own checks beside the sign-offs, took 151 minutes,
against about 105 minutes for release 1.1's configuration alone with the
checks after its sign-off.

Continuous integration was run dry twice, each in a fresh clone with an empty
environment and ``HOME`` (``.ci/run``): commit 6810c5c passed its 21 steps,
with the grade's 13 steps beside them, in 23.1 minutes, and commit 3bb6d34
the same in 19.6 minutes.
