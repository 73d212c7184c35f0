r008 First sign-off timing on the trial route
=============================================

Sign-off's timing and electrical checks were run on the routed trial layout of
r007 (``signoff run signoff/spgemm.toml --only slack,electrical,clocks``), with
parasitics extracted afresh, both modes at SS, TT and FF, 5% derates and the
macros derated 10%. The GDS was not written yet, so no whole run was made.

The first run failed slack in the shift mode at every corner::

  fail setup/shift/SS: -2.3048 ns (at least 0), scan_en to apb.hold_gate.gate/SE;
  57 of 87454 endpoints miss

scan_en's budget counts from clk, and the shift mode's bound of one core period
on crossings from clk to pclk caught its paths into the 57 pclk flops and clock
gates, which had 2 ns of input delay against a bound of 833 ps. The crossing
bounds of the shift mode now start at registers alone, so scan_en is timed into
the pclk flops as a shift-clock path, and the early run still passes sdc,
constrained and exceptions. The second run gave:

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - setup, func, SS / TT / FF
     - pass
     - pass, worst +29.7 ps over all modes and corners
   * - setup, shift, every corner
     - -2.30 ns (57 endpoints)
     - pass
   * - hold, func and shift, FF
     - -0.57 ps (1 endpoint)
     - -0.57 ps, scan_in[14] to regs.response_data[10]/SI
   * - clocks
     - pass
     - not run

The electrical check of the first run failed on 90 pins of repair buffers over
the 320 ps slew limit (worst rebuffer1333/A at 380 ps, in both modes at SS) and
on 18 ports that meet logic without a buffer (a_in_last, a_in_valid,
b_req_ready, b_req_valid, c_out_ready and 13 more). Left for the closure of the
routed design: the one hold path, the slews and the port buffers, and every
check that needs the GDS.
