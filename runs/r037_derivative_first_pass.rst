r037 First full pass of the eight-leaf derivative
=================================================

The derivative of run r036 went through the whole flow (``make
DERIVATIVE=leaves8 route gds``, eight threads): the scan chains, the clock
tree, routing, the spare groups, decap and fill, the eco stage and the GDS.
Four layouts were made. Slack is the flow's figure at SS and FF after the eco
stage unless sign-off is named. The outline of run r036 is the same in all of
them, and is fixed from this pass on (``frozen_core`` in
``flow/settings_leaves8.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Layout
     - Change
     - Result
   * - 1
     - none, release 1.2's settings
     - 207 router markers (78 shorts, 78 spacing, 51 end-of-line keep-outs)
       on M4 at x = 161.758 um, all at the C FIFO's pins. The eco stage's
       extraction then stopped on the 78 shorts.
   * - 2
     - register files moved off the M5 tracks over their pin columns
     - 0 router markers. Setup +10.3 ps, hold -5.2 ps. Sign-off's slack
       check failed hold on 18 endpoints at FF, by 5.9 ps at most.
   * - 3
     - the pass-through's valid gate moved down its buffer chain
       (``port_gates_down``) and ``cts_max_skew`` of 15 ps
     - Setup +25.7 ps, hold +3.6 ps.
   * - 4
     - the gate move alone, outline fixed
     - The same final DEF as layout 3, byte for byte.

The C FIFO's pins
-----------------

The register files' pins are 24 nm squares on M4 along the west edge, and the
macro's own M4 supply stripes start 24 nm east of them. The release places
each register file a micron west of an M9 strap. On the wider core that put
the C FIFO at x = 161.710 um, where an M5 track (x = 0.012 + 0.048 k um) runs
at 161.724 um, inside the pin column. The router dropped its vias there, and
their M4 landings reached the supply stripes. In release 1.2 the nearest
tracks stand 6 nm beyond either side of the column. The macro stage now moves
a register file west, nanometre by nanometre, until every M5 track keeps 6 nm
from the column (``off_tracks`` in ``flow/macros.tcl``). That moved the C
FIFO by 16 nm and the A queue by 4 nm, and left release 1.2's, the ECO's and
the grade's final DEFs unchanged, byte for byte.

Hold of the second layout
-------------------------

Sign-off's timing (``--only slack,clocks,electrical``) passed setup, with
+9.6 ps at SS on ``thru_in_valid`` into the pass-through's valid gate, and
failed hold at SS, TT and FF in both modes::

  fail hold/func/FF: -0.005876 ns, fill.channel[2].data[96] QN to fill.channel[1].row_end SI;
       18 of 67699 endpoints miss, by 0.06076 ns in all

Every failing endpoint was a scan input on a hop between two gated clock
nets, in the fill router's channel registers, the leaves' task registers and
the bank sides. The route stage had found 3,690 hold ends on the global
routes (release 1.2: 1,312), padded 3,512 of them and then reported no room
in the rows for more hold cells; the eco stage could add only eight more.
The layout held 7,541 hold buffers (port 3,273, macro 2,533, functional
1,490, scan 245) against release 1.2's 4,450.

The tree was built with 28.2 ps of skew against release 1.2's 14.3 ps, and
after the tree the setup slack was +4.0 ps against +21.6 ps. The worst setup
path was the valid gate's enable, as in the 1.25 GHz grade (run r032): the
tree clocks the gate early, and the repairs that followed traded hold room
for that path's setup.

Moving the valid gate
---------------------

The third layout moved the valid gate below the buffer beside it, as the
grade does (``port_gates_down``), and also bounded the tree's skew at 15 ps.
After the tree setup was +22.2 ps. The route stage found fewer hold ends and
padded them with 2,726 buffers, and the eco stage with 166, without running
out of room. After the eco stage setup was +25.7 ps and hold +3.6 ps.

The fourth layout kept only the gate move. Its final DEF is identical to the
third's: the tree builder built the same tree, 28.2 ps of skew, under a bound
of 15 ps as under 25 ps, so the bound was dropped again. The skew stays as
the builder leaves it.

Whole sign-off of the fourth layout
-----------------------------------

The fourth layout is the first full pass, signed off whole with ``--record``
at commit cc89405 (``make DERIVATIVE=leaves8 signoff-run
SIGNOFF_ARGS=--record``, 49.6 minutes with eight jobs), beside the project's
own checks of the derivative (``make DERIVATIVE=leaves8 signoff-checks``)::

  FAIL  drc          3 of 4 items passed, 1723 s
        fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (161.74, 49.60) in spgemm,
        (161.72, 49.60) in spgemm, (161.72, 29.96) in spgemm and 29 more; stock blocks have none
        note: the deck ran on 146 of the die's 726 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1841 s
  SIGNOFF FAIL spgemm_leaves8 (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every other check passed: setup and hold in both modes at SS, TT and FF on
the extracted wires, slew, capacitance and fanout, the clocks, the routing
with no open, short or router marker, LVS, the static drop, power, the
bench, coverage, mutants, the gate-level runs, equivalence and the rtl
comparison. The record check wrote the run's 33 figures to
``runs/signoff.csv``.

The 32 DRC markers are the two edges of 16 gaps of 24 nm at x = 161.718 and
161.742 um, between y = 29.952 and 49.608 um, all inside the C FIFO. The kit's
LEF of ``fakeregfile_128x64`` draws each signal pin from x = 0 to 0.024 um and
the macro's own M4 supply stripes from x = 0.048 um, and the GDS keeps the
register files as their LEF views, since the kit has no layout of them. The
markers therefore lie between two shapes of the kit's black box, which the
layout neither draws nor can move apart. Every configuration holds the same
view. Release 1.2's and the grade's sign-offs drew 131 of 651 windows, none of
which covered a register file's pin column, and this draw covered the C
FIFO's. The item is listed in ``signoff/pending`` with a reason that starts
with 'tool:'. The router's own check of every wire against the macro's pins
and obstructions (0 markers after the eco stage) and sign-off's routing check
stand in for it.

.. list-table:: The derivative against release 1.3, both at 833 ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (r030)
     - Derivative (r037)
   * - Worst setup slack, extracted (SS)
     - +10.5 ps
     - +35.2 ps (functional mode; shift +204.5 ps)
   * - Worst hold slack (FF)
     - +3.2 ps
     - +1.6 ps (+4.8 ps at TT, +9.6 ps at SS)
   * - Sign-off power, workload
     - 116.09 mW
     - 128.08 mW (+10.3%)
   * - Static drop, worst rail
     - 1.59%
     - 1.57%
   * - Standard-cell power at TT, full load
     - 27.960 mW
     - 30.133 mW
   * - Two leaves (partial) and idle, of full load
     - 42.2% and 9.8%
     - 34.8% and 9.4%
   * - SLVT share
     - 6.03% of 103,727 cells
     - 6.20% of 117,433 cells
   * - Flops behind clock gates
     - 99.96%
     - 99.97% of 31,579
   * - Hold buffers (port, macro, functional, scan)
     - 4,450 (2,658, 1,140, 308, 344)
     - 6,915 (2,944, 2,429, 1,036, 506)
   * - Spare groups, farthest cell from a complete group
     - 102, 23.08 um
     - 115, 22.95 um
   * - Macro clock lead at FF
     - 61.6 ps at least
     - 66.6 to 92.4 ps
   * - Mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Lines and branches covered
     - 99.7%
     - 99.7% and 99.7%
   * - rtl check compare points on random cycles
     - 598 of 87,777
     - 680 of 99,542
   * - DRC markers in rules that stock blocks break
     - 97,511 (131 of 651 windows)
     - 117,438 (146 of 726 windows)

The own checks passed 16 of 17: the four-state checks, the pass-through
latency (3 cycles), the layout and chain checks, the scan shift simulation of
all 16 chains, the chain and spare faults (each fails as it must), routed
equivalence, power at three loads, the hand-off views and their read-back,
the hold count and the bench with the gating check bound in. The decap
estimate failed, because it reads the sign-off power from
``runs/signoff.csv``, which held no row of the derivative until this run
recorded one; run again afterwards it gave 152.8 pF (estimate), 3.5% of the
charge that a cycle draws.

Mutants 12, 105 and 106 survive, the request arbiter's clock gate enable held
at 1 by three of its terms, as mutants 12, 103 and 104 do in the released
configurations. The gating faults of ``make DERIVATIVE=leaves8 gating-faults``
hold the same three terms at 1, and every bench run fails on each.

Hold buffers rose by 55% on 13.5% more flops, most of it in the macro class
(2,289 added on the global routes). The bank read data leave the macros early,
since their clock leads the registers, and the longer clock branches of the
wider field lead by up to 92 ps. No limit applies to the count, and hold keeps
1.6 ps at FF.

Paths by class
--------------

The routed netlist was read at SS in the functional mode on the eco stage's
parasitics with ``scripts/grade_paths.tcl`` (setup endpoints within 60 ps of
failing, by class), and release 1.2's layout the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 1.2 (endpoints, worst)
     - Derivative (endpoints, worst)
   * - Leaf datapath
     - 176, +22.4 ps
     - 287, +25.7 ps
   * - Merge node loop
     - 25, +38.9 ps
     - 61, +33.5 ps
   * - Merge node to node, the root's inputs among them
     - none
     - none
   * - Macro writes
     - 1, +51.7 ps
     - 3, +50.8 ps
   * - Pass-through
     - 2, +32.5 ps
     - 1, +44.0 ps
   * - B input ports
     - 5, +10.1 ps
     - 1, +46.1 ps

Placement put each level-one node below its pair of leaves and the root at
x = 157 um, beside the C out pins. The root's input from node 2 runs about
92 um (about 69 um at seven leaves) and still keeps more than 60 ps.

The routed layout of the fourth pass is ``runs/leaves8_routed.png`` (drawn by
``make DERIVATIVE=leaves8 routed-picture``).
