r029 Whole sign-off of metal revision 0x02, and a spare buffer for slew
=======================================================================

The first whole sign-off of the ECO configuration ran on the layout of run
r028, rebuilt from the release 1.2 database, with ``--record`` (``make
eco-signoff-run SIGNOFF_ARGS=--record``, 62 minutes with four jobs). It
passed 28 checks, the frozen check with its base layers, placement and layers
V5 to Pad held among them, and failed the electrical check::

  PASS  frozen       18 of 18 items passed, 477 s
  PASS  crossings    10 of 10 items passed, 478 s
  FAIL  electrical   11 of 13 items passed, 641 s
          fail slew/func/SS: 8 pins over; worst spare_70_ao22_1/A1 0.3246 ns (at most 0.32), spare_68_nor2_0/A 0.3246 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 650 s
  PASS  equiv        6 of 6 items passed, 1135 s
  PASS  rtl          7 of 7 items passed, 1771 s
  PASS  mutants      2 of 2 items passed, 3712 s
  SIGNOFF FAIL spgemm_eco (not signed off): 28 passed; failed: electrical

The eight pins are the loads of the term ``paddr[3:2] != 0`` of the ID read,
which a NAND2xp33 drives. The ECO had joined two spares 15 and 22 um away to
it, for bit 8 and for the address 0 decode. The flow's own extraction read
that net's slew as 161 ps, so the ECO's slew report does not stand in for
sign-off's. The change list now puts a spare BUFx4 on the term, the nearest
one to the NAND (14 um), and the two ID spares take the buffer's output. The
spare count goes from 15 to 16, in five groups.

Sign-off's frozen, electrical and slack checks then passed on the new ECO
layout (``signoff run signoff/spgemm_eco.toml --only
electrical,slack,frozen,goals``; the goals on bench and die figures have no
figure in such a partial run), with 42 nets rerouted as before::

  PASS  frozen       18 of 18 items passed, 164 s
  PASS  electrical   13 of 13 items passed, 636 s
  PASS  slack        36 of 36 items passed, 638 s

Equivalence of the ECO netlist with the patched RTL (``make
eco-equiv-route``) passed again in 15 s. The record of this run wrote the 33
main figures of ``spgemm_eco`` into ``runs/signoff.csv``. The spare buffer
moves none of them beyond the record check's 2%.

.. list-table:: Worst slack at sign-off, extracted (ps)
   :header-rows: 1

   * - mode, check
     - corner
     - release 1.2 (r027)
     - ECO, first (r029)
     - ECO with the buffer
   * - func setup
     - SS / TT / FF
     - +9.6 / +118.9 / +174.9
     - +10.3 / +118.7 / +175.0
     - +10.5 / +118.9 / +175.5
   * - shift setup
     - SS / TT / FF
     - +298.3 / +470.3 / +564.4
     - +171.2 / +393.5 / +508.8
     - +170.8 / +393.0 / +507.2
   * - hold, both modes
     - SS / TT / FF
     - +14.8 / +7.7 / +3.2
     - +14.8 / +7.7 / +3.2
     - +14.8 / +7.7 / +3.2

The shift mode's worst setup path is now the ID read itself: from
apb.request_address[0] in pclk through the read mux and the spare OR2 into
regs.response_data[9], under the crossing's 833 ps maximum delay, with
+170.8 ps. The same path in the functional mode has +171.2 ps, behind the
functional worst path of release 1.2 (b_req_ready into
request_arbiter.output_valid).
