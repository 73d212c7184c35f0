r028 Metal revision 0x02: routing the ECO within M5
===================================================

The ECO of ``eco/metal_eco.tcl`` starts from the routed database of release
1.2 (``build/pnr/eco.odb``, the layout of run r027) and joins 15 spares into
the register block. Each trial took 7 to 40 s, and sign-off's frozen check
(``signoff run signoff/spgemm_eco.toml --only frozen``) about 3 minutes. The
check holds V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad, and so fails on any
wire or via of the ECO above M5.

Trial 1 took every net that lost a pin off whole and let the router lay it
again. The router used M2 to M7 as before, and three event nets from the C
FIFO and the fill unit lost their M6 and M7 wires; the new sink of the scan
enable net went up to M6::

  fail layer/M6: 4 changes: _027374_ (VIA56 gone from 183.708 7.056), net10736 (VIA56 gone from 223.02 9.552), net1594 (VIA56 new at 215.676 3.664), net6807 (VIA56 gone from 223.212 12.304)

Trial 2 kept the wires and held every touched net to M2 to M5. The
incremental global route then took the wires above M5 off the clock leaf, the
reset and the scan enable nets. A net whose wires reach above M5 keeps its own
layers since, and only nets within M5 are held to M2 to M5.

Trial 3 moved the scan enable and reset joins to nets that lie within M4
(the SE net and a reset buffer net at the control register), and gated the
counters' clock gate enables in place of their event inputs. Two nets still
changed. The clock leaf of the control register is an M6 and M7 trunk with a
via stack to each sink, and the new sink drew one more stack. The enable of
ERR_STRAY_COUNT runs 70 um up M5 from its driver to the gate, with two jogs
on M6, and lost them when the gate's pin left it.

Trial 4 made the script refuse a spare whose routing changes a wire above M5
and take the next nearest. It also cut the ERR_STRAY_COUNT enable ahead of
its two repeaters, where the net lies within M4. That routed, but the
repeaters also feed the logic of the stray ERR bit, which would then have
stopped while frozen, so the cut was dropped. In trials 5 to 7 the clock join
failed with eight flops in turn while the other joins were routed with it.
Two changes settled it. The clock join is routed first and alone, and the
nearest spare flop joined from the tree's lower wires at once. Each counter's
enable is now taken over at its driver, so that the enable net keeps its sink
and its wires: the driver moves to a new net into an AND, whose output drives
the old net. For ERR_STRAY_COUNT the AND is an AO22 with one pair on the low
tie, since the nearest AND2 cells went to the other counters, and the fourth
AO22 tried kept the M6 jogs.

Trial 8 is the layout of ``make eco`` at commit 7061ff5: the clock join in
one attempt, the rest in four, 41 nets rerouted by the script and 42 counted
by sign-off with the clock leaf. No router violation is left, and the frozen
check passes::

  PASS  frozen       18 of 18 items passed, 181 s
          note: clock_tree: frozen.except allows 1 changes

  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

.. list-table:: Trials of the ECO routing
   :header-rows: 1

   * - trial
     - wires of touched nets
     - layers of touched nets
     - counter gating
     - nets changed above M5
   * - 1
     - lost-pin nets taken off
     - M2 to M7
     - event input of the enable NAND
     - 4
   * - 2
     - kept
     - M2 to M5, all
     - event input of the enable NAND
     - 6
   * - 3
     - kept
     - M2 to M5 where within M5
     - enable pin of the clock gate
     - 2
   * - 8
     - kept
     - M2 to M5 where within M5, clock join alone first
     - enable net at its driver
     - 0

The flow's own estimate of the new paths after the ECO, on extracted wires
(setup at SS, hold at FF), from ``build/metal-eco/pnr/metal_eco.log``:

.. list-table::
   :header-rows: 1

   * - path
     - setup (ps)
     - hold (ps)
   * - FREEZE to the five counter clock gate enables
     - +514.2 to +552.8
     - +82.0 to +90.1
   * - counter clock gate enables, any start
     - +395.5 to +400.4
     - +55.5 to +90.1
   * - FREEZE to the CTRL read register
     - +649.3
     - +28.9
   * - ID read bits 8 and 9
     - +345.0, +372.6
     - +28.2, +26.8
   * - CTRL write to FREEZE
     - +496.4
     - +36.3
   * - scan hop into and out of FREEZE (shift)
     - +718.2, +712.8
     - +15.4, +17.6

Sign-off's own slack on this layout is in the run of the whole ECO sign-off.
