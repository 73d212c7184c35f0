r032 First layouts of the 1.25 GHz grade
========================================

The grade's flow is the release flow with the grade's constraints
(``make GRADE=1250 route``, eight threads): synthesis of the patched RTL at
800 ps, then floorplan, placement, the tree, routing and the eco stage as for
release 1.2. Each layout took about 3.5 minutes. Slack below is the flow's own
figure at SS after the eco stage, unless sign-off is named.

Plain flow at 800 ps
--------------------

Synthesis estimated +3 ps at 800 ps (82,250 cells, 27,672 flops, SLVT 6.2%).
After routing a single endpoint failed::

  thru_in_valid -> thru.valid_gate.gate/ENA   -33.1 ps
  next worst: b_fill_data[94] -> fill.north_data[94]   +12.2 ps

The pass-through's valid gate was clocked at 173 ps on the flow's parasitics,
271 ps ahead of the mean arrival of 444 ps that the port budget counts from.
Repair sized the input path (BUFx6f, OR2x6) and could do no more. The gate
drives four registers, ``valid_first`` in the west fence and
``valid_second`` and ``out_valid`` in the east one, through a chain of
buffers across the die that the tree builder added to balance them.

Moving the gate down its chain
------------------------------

After the tree is built, a gate whose enable comes from an input port is
moved below buffers of its chain (``move_gate_down`` in ``flow/cts.tcl``).
Three versions were tried, each judged at the tree stage and after routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Move
     - Gate clock at SS
     - Result
   * - Below every buffer with one load, gate at the last of them; also
       ``thru.first_gate`` below its buffer of 26 loads
     - 219 to 338 ps
     - ``valid_second`` clocked at 638 ps, 260 ps late, and 512
       ``data_first`` registers behind an ICGx2; hold -118 ps after the
       tree, -150 ps after routing. Dropped.
   * - Below buffers that drive a single buffer (two), gate by the load it
       drives
     - 219 to 312 ps
     - Placement put the gate back in the west fence, so the ICGx2 drove the
       wire across the die (24 fF, 156 ps slew); ``valid_second`` at 551 ps.
       Dropped.
   * - Below the buffers within 10 um of the gate that drive a single
       buffer, gate swapped to ICGx5
     - 219 to 251 ps
     - One BUFx16f moves above the gate. Setup +5.6 ps and hold +5.1 ps after
       routing. Kept (``port_gates_down``).

Ten other gates have a port in their enable's fan-in. None of them has a
buffer beside it that drives a single buffer, so the rule leaves them where
the tree put them.

Sign-off's slack and electrical checks on the kept layout (``signoff run
signoff/spgemm_1250.toml --only slack,electrical,...``) passed, with 36 of
36 slack items::

  func SS setup   +3.8 ps  thru.valid_gate.gate/ENA
  func FF hold    +0.4 ps  leaves[4].leaf.multiply.first_side[31]/D
  shift SS setup  +163.2 ps

Pins
----

The comparison of the grade's pins with release 1.2's (``make same-pins``,
``scripts/compare_pins.py``) then failed on 542 of 1,628 pins: the pin placer
had put the north and south pins of the grade's own netlist in other places.
The pass-through pins, which the flow places by rule, agreed. The grade now
takes every signal pin from ``flow/released_pins.def``, the PINS section of
release 1.2's final DEF, and the comparison passes on 1,628 pins. The
comparison was seen to fail on a copy of the release DEF with one pin moved.

With the released pins the tree clocked the valid gate at 244 ps, and the
move brought it to 265 ps. The flow gave setup +8.9 ps and hold +3.1 ps after
routing, 0 router violations, 99 spare groups (the rule places them on the
grade's own placement) and SLVT at 5.4% of 101,096 cells (8.1% of 102,549
with the pin placer's pins). The macros stand
where release 1.2 has them and the outline is the same.

Not run here: the whole sign-off, the power and hand-off checks (run r033).
