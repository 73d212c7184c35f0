r030 Release 1.3: make release on both configurations
=====================================================

The run began as ``make release`` in a clean clone of commit dd2af88 with an
empty ``build/``. It rebuilt release 1.2 from the frozen RTL to GDS in nine
minutes, and the final DEF is byte-identical to that of run r027. Sign-off of
release 1.2 under the release bars passed, with the record check against
``runs/signoff.csv``::

  PASS  record       35 of 35 items passed, 0 s
  SIGNOFF PASS spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two steps then failed on the record file alone. The decap estimate read the
``power_mw`` rows of both configurations and gave the script two values.
The ECO's sign-off passed every check but its record, since the goal figure
``eco_nets_rerouted`` was added to ``signoff/spgemm_eco.toml`` after run r029
recorded the file::

  FAIL  record       34 of 35 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_nets_rerouted
  SIGNOFF FAIL spgemm_eco (not signed off): 29 passed; failed: record

Commit 2d42ae6 makes the decap rule take the row of its own design, and
commit 968078f adds the one row, written by ``signoff run --only
frozen,goals --record`` on the same ECO layout. Both were pulled into the
checkout, whose build is unchanged by them, and ``make release`` ran again
there. It re-ran the decap estimate and the ECO's whole sign-off and found
every other step up to date:

::

  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff steps: 30 passed, 0 failed

The ECO's sign-off under the release bars took 60 minutes with four jobs and
ran beside the own checks of release 1.2 in the same checkout; the last
``make release`` took 45 s.

The ECO layout of this run is byte-identical to that of the checks in run
r029 after the spare buffer. The own checks of the ECO passed on it: the
patched testbench (12 runs) and the four-state check on the patched RTL and
the ECO netlist, the equivalence of the patched synthesis and of the ECO
netlist with the patched RTL, the scan checks and shift simulation of all 16
chains with chain 6 at 1,842 flops, the chain fault with FREEZE left off its
chain, the layout check (SLVT 6.03%, 99.96% of 27,835 flops gated), the spare
report (16 cells in groups 59, 62, 65, 68 and 70, 97 groups complete, 2,659
logic cells beyond 25 um of one) and power at the three loads (27.960, 11.788
and 2.741 mW, as in release 1.2). The hand-off views come from the ECO
layout: the LEF read back with 19 top nets routed and no marker, and each
Liberty view within 1.02 ps of the block's own timing at SS, TT and FF.

.. list-table:: Release 1.2 (r027) against release 1.3 (this run), sign-off
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - func setup at SS, TT, FF (ps)
     - +9.6, +118.9, +174.9
     - +10.5, +118.9, +175.5
   * - shift setup at SS, TT, FF (ps)
     - +298.3, +470.3, +564.4
     - +170.8, +393.0, +507.2
   * - hold at SS, TT, FF, both modes (ps)
     - +14.8, +7.7, +3.2
     - +14.8, +7.7, +3.2
   * - power at full load (mW)
     - 116.09
     - 116.09
   * - IR drop, worst rail
     - 1.59%
     - worst rail 1.59%, as before
   * - DRC stock markers
     - 97,511
     - 97,511
   * - cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 42

The new paths on the parasitics of this sign-off (``make eco-paths``): the
CTRL and ID reads from the pclk address registers +170.9 to +222.6 ps at SS,
FREEZE to the five clock gate enables +350.7 to +451.6 ps, the enables from
any start +197.5 to +266.6 ps, the CTRL write into FREEZE +388.0 ps; hold at
FF +45.0 ps or more on the functional paths, +20.6 ps into FREEZE's scan input
and +21.6 ps out of it. The flow's own estimates of these paths (run r028)
were up to 100 ps more optimistic in setup.
