r031 The released layout timed at 800 ps
=========================================

The routed database of release 1.3 (metal revision 0x02 on release 1.2, run
r030) was timed with the constraints of the 1.25 GHz grade
(``constraints/spgemm_1250_func.sdc`` and ``spgemm_1250_shift.sdc``: the
release's constraints with the clk period at 800 ps and the crossing bounds at
one core period). The netlist was r030's ``build/metal-eco/pnr/final.v`` and
the parasitics were those that sign-off extracted in r030
(``build/signoff/spgemm_eco/parasitics/{SS,TT,FF}.spef``), one corner a
session. ``scripts/grade_paths.tcl`` lists every setup endpoint at 60 ps of
slack or less with the class of its worst path (``make grade-read`` runs it
in a build where the ECO's sign-off has passed). Hold does not depend on the
period and stays as r030 signed it off (+3.2 ps at FF).

Only the functional mode at SS misses: five endpoints, 45.6 ps of negative
slack in all. TT and FF, and the shift mode at every corner, have no endpoint
within 60 ps.

.. list-table:: Setup endpoints at SS, functional mode, at most 60 ps of slack
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst (ps)
   * - port input b (b_req_ready, b_fill_*)
     - 13
     - 3
     - -19.8
   * - pass-through (thru_in_valid to the valid gate)
     - 3
     - 1
     - -1.7
   * - leaf datapath (drain to multiply)
     - 566
     - 1
     - -1.9
   * - merge node loop (adder)
     - 178
     - 0
     - +14.2
   * - clock gate enable (reset into regs.stray_gate)
     - 1
     - 0
     - +23.5
   * - port input c (c_out_ready to the head gate)
     - 1
     - 0
     - +24.9
   * - macro write (slot read word to a bank's ce_in)
     - 7
     - 0
     - +32.4
   * - leaves to regs, a_queue and sequencer, regs
     - 10
     - 0
     - +34.1
   * - port output b
     - 2
     - 0
     - +46.3
   * - macro read
     - 0
     - 0
     - none within 60 ps

Causes
------

Port input b. ``b_req_ready`` runs through its input buffer and a NAND2 into
two port-class hold buffers (``hold23781``, ``hold23782``, BUFx4 RVT, 88 ps
together) and on through three small gates to
``request_arbiter.output_valid`` and ``beats[1:0]``. The hold buffers sit on
the shared part of the path, ahead of the fan-out, so every endpoint pays
for the padding that only some of them need. The inside budget is 800 - 455
= 345 ps from the mean clock arrival, less 25 ps of uncertainty; the path
takes 245 ps from the port to D, and the capturing flop is clocked 62 ps
ahead of the mean.

::

  915.3 ^ input external delay           (mean arrival 460.3 + 455)
  964.6 ^ input12029/Y (BUFx2_ASAP7_75t_L)
  987.1 v _124028_/Y (NAND2x1_ASAP7_75t_L)
 1034.0 v hold23781/Y (BUFx4_ASAP7_75t_R)
 1075.0 v hold23782/Y (BUFx4_ASAP7_75t_R)
 1159.9 ^ request_arbiter.output_valid$_DFF_P_/D
          slack -19.8 (required 1140.1, capture clock 398.5)

Pass-through. ``thru_in_valid`` feeds the enable of ``thru.valid_gate``,
which the tree clocked at 213 ps, 247 ps ahead of the mean arrival that the
budget of 415 ps counts from. With the gate's 50 ps setup and 25 ps of
uncertainty, 63 ps are left for a path of 64.5 ps (input buffer, an OR2x6
with the reset, the wire). The RTL takes the port into the enable on
purpose, so that the pass-through keeps its latency; a registered enable
would need an RTL change and is not made.

Leaf datapath. The worst of 566 endpoints within 60 ps runs from
``drain.select_value`` through a chain of four FAx1 RVT cells into
``multiply.first_low``, captured 63 ps earlier than it launched. The class
is wide and shallow: one endpoint fails by 1.9 ps.

Merge node loop. The node's adder path (``first_difference`` to
``second_sum``) keeps +14.2 ps with LVT and SLVT cells. The loop itself
(head and select registers) is not among the 178 endpoints.

Clock gate enables and macro paths keep at least +23.5 ps. The macros'
write paths (+32.4 ps at ``ce_in``) are clocked 222 ps ahead of their
registers by the tapped branches; their typical-only view carries the 10%
derate.

What follows
------------

The released layout misses the grade by 19.8 ps at one corner in one mode,
on two port classes and one datapath endpoint. A layout of its own at 800 ps
lets repair size the datapath and place the port paths for the new budgets;
the pass-through gate needs its clock later in the tree, which the flow does
not do by itself.
