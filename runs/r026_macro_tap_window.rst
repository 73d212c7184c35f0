r026 Macro clock taps from 65 ps, whole sign-off with the spares
================================================================

Run r025 left the C FIFO's clock 50.2 ps ahead of its earliest register at FF,
0.2 ps above the floor. The tap had been taken after the clock tree at
59.7 ps, 1.7 ps inside the window of 58 to 90 ps, and the routes took 9.5 ps
of it. In release 1.1 the same tap gained 0.8 ps on the routes. This run
takes a tap only from 65 ps (``lead_window`` in ``flow/cts.tcl``), which
leaves the routes 15 ps. Two trials ran from the placed database of run r025,
which the change does not touch.

Trial a also raised the eco stage's hold margin from 5 to 8 ps, to move the
ends that sign-off read at 1.65 ps further from the limit. The eco stage then
padded 409 ends against 92, and its setup slack fell from +13.9 ps before its
repairs to +5.25 ps after them. The margin stays at 5 ps.

Trial b, the tap window alone, is the layout of commit 3eb3b09. Its C FIFO
tap now gives 69.9 ps after the tree, and the least lead after the eco stage
is 61.6 ps, at bank 0 of leaf 0::

  cts: c_fifo.ram.macro on clknet_3_2_0_clk through 2 buffers, 69.9 ps ahead of its earliest register at FF
  eco: leaves\[0\].leaf.bank\[0\].ram.macro/clk 61.6 ps ahead of its earliest register at FF

Sign-off's slack check on trial b (``--only slack,electrical``) passed with
+9.6 ps of setup at SS and +3.2 ps of hold at FF. The worst setup path runs
from b_req_ready into request_arbiter.output_valid through two hold buffers
(hold23781 and hold23782, BUFx4, 88 ps together), which the hold repair on
the global routes put on the port path, with the port's minimum input delay
at 0. That is the port class of hold buffers that
release 1.1 left open; the spares put no cell on the path.

.. list-table:: Trials from the placed database of run r025
   :header-rows: 1

   * - figure
     - r025
     - trial a
     - trial b
   * - lead window (ps)
     - 58 to 90
     - 65 to 90
     - 65 to 90
   * - eco hold margin (ps)
     - 5
     - 8
     - 5
   * - least macro lead at FF (ps)
     - 50.2
     - 61.6
     - 61.6
   * - eco hold buffers
     - 92
     - 409
     - 78
   * - setup after the eco stage, flow estimate (ps)
     - +21.96
     - +5.25
     - +5.19
   * - sign-off setup, func SS (ps)
     - +34.6
     - not run
     - +9.6
   * - sign-off hold, FF (ps)
     - +1.65
     - not run
     - +3.2

Trial b was taken. The whole sign-off then ran on it with ``--record``
(``make signoff-run SIGNOFF_ARGS=--record``), which wrote
``runs/signoff.csv``:

::

  PASS  structure    7 of 7 items passed, 73 s
  PASS  lvs          7 of 7 items passed, 514 s
  PASS  equiv        6 of 6 items passed, 744 s
  PASS  slack        36 of 36 items passed, 918 s
  PASS  power        4 of 4 items passed, 1110 s
  PASS  rtl          7 of 7 items passed, 1263 s
  PASS  ir           2 of 2 items passed, 1671 s
  PASS  drc          3 of 3 items passed, 3393 s
  SIGNOFF PASS spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 60 minutes with four jobs. The structure check needed no entry for the
spares and listed the 163 lockup latches. Equivalence with the synthesized
netlist and with the RTL proved all 686 outputs and every register's clock
and reset; the spare flops, which drive nothing, are in neither count, and
the rtl check left 538 of 87,774 compare points to random simulation (598 in
release 1.1). LVS traced the GDS with decap to every cell pin with no short or
open, and the DRC deck found 97,511 markers in the 17 stock rules (97,388 in
release 1.1) on its 131 sampled windows. The drop stayed at 1.38% on VDD and
1.59% on VSS, and sign-off power at full load fell from 116.55 to 116.09 mW.
Against the old record, six figures changed: cell area 16,672.7 to
16,914.5 um2, setup slack +17.0 to +9.6 ps, hold slack +2.1 to +3.2 ps, power
116.555 to 116.09 mW, timed endpoints 148,640 to 148,660 and wire length
1.0378 to 1.0307 m.

The own checks on this layout: ``make power`` gave standard-cell power of
27.960, 11.788 and 2.741 mW at full, partial and idle load (42.2% and 9.8% of
full load), the spares' leakage 2.2 uW among it. ``make hold-count`` counted
4,450 hold buffers (scan 344, functional 308, macro 1,140, port 2,658) and
163 lockup latches. ``make check-layout`` gave 99.96% of 27,834 flops behind
clock gates with the 204 spare flops apart, and 75,895 decap cells on 93.5% of
the free sites.
