r038 Sign-off of the derivative with the DRC item listed
========================================================

Commit 332f19b folds the grade's SDC files onto the 1.2 GHz ones, which the
derivative reads, and lists the derivative's DRC item in
``signoff/pending`` (run r037). Its layout was rebuilt from synthesis in the
working build folder (``make DERIVATIVE=leaves8 synth route gds``, eight
threads), and the final DEF is the same as run r037's, byte for byte
(SHA-256 cb6bc7391ec235e7...). The whole sign-off then ran
(``make DERIVATIVE=leaves8 signoff-run``, eight jobs), with the record
compared, and the derivative's own checks beside it
(``make DERIVATIVE=leaves8 signoff-checks``).

Sign-off
--------

The sign-off took 46.8 minutes and ended open on the listed item alone::

  OPEN  drc          3 of 4 items passed, 1774 s
        fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (161.74, 49.60) in spgemm,
        (161.72, 49.60) in spgemm, (161.72, 29.96) in spgemm and 29 more; stock blocks have none [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 1867 s
  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF OPEN spgemm_leaves8 (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
  rebuilt, levels, faults

The figures are run r037's within the record check's 2%. The own checks
passed 17 of 17, the decap estimate among them (152.8 pF, 3.5% of the charge
of a cycle), with standard-cell power at TT of 30.133 mW at full load, 34.8%
with two leaves and 9.4% at idle, and 6,915 hold buffers.

After the SDC fold the grade was rebuilt in the working build folder, its
final DEF again release 1.4's (SHA-256 319b2bea1a44f20a...), and signed off
whole at commit 8ad3d50 (``make GRADE=1250 signoff-run``, 40 minutes)::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: the sign-offs of release 1.2 and the ECO after the SDC fold, whose
final DEFs were rebuilt byte for byte; and ``make signoff`` of all four
configurations as one run.

Continuous integration
----------------------

A dry run of commit 332f19b in a fresh clone, with an empty environment and
HOME and an empty build folder (``.ci/run``), passed in 18.3 minutes::

  steps: 21 passed, 0 failed
  == grade-1250, run beside the steps above, log in build/grade-1250-test.log
  steps: 13 passed, 0 failed
  == leaves8, run beside the steps above, log in build/leaves8-test.log
  steps: 10 passed, 0 failed

The derivative's ten steps are the patched sources, synthesis and its proof,
placement, sign-off's early checks, the floorplan check, the layout through
detailed routing, sign-off's grid, macro and slack checks, the routed proof
and the layout check. The run before the derivative joined took 17.1 minutes
(run r035).
