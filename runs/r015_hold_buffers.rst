r015 Hold buffers by class and inserting stage
==============================================

The layout of run r014 (signed off) holds 117,874 standard cells, against
93,906 after placement. ``make hold-count`` counted its hold buffers in the
stage databases of that layout (scan_stitch, cts, route and eco, the last being
the database that the final views are written from). The hold repair names its
buffers hold<N>, and the setup repair puts the same masters (BUFx2 and BUFx4,
RVT) down as rebuffer<N>, so the name tells them apart. A buffer's stage is the
first database that holds it. Every other buffer that these stages added
carries the name of its own repair (2,479 clock tree, 400 setup, 6 slew), and
no hold buffer is lost between stages. Each hold buffer is traced up through
buffers and inverters to its real driver, and down to its real loads. It takes
the first class that fits: port (an input port drives it or feeds its driver's
logic, or an output port is a load), macro (the same for a macro output), scan
(a register output drives it and a scan input is a load), functional (the
rest, fed by registers alone).

.. list-table:: Hold buffers of the layout of run r014
   :header-rows: 1

   * - class
     - cts
     - route
     - eco
     - total
     - area (um\ :sup:`2`)
   * - scan
     - 10,423
     - 600
     - 5,102
     - 16,125
     - 1,247.7
   * - functional
     - 227
     - 55
     - 296
     - 578
     - 44.1
   * - macro
     - 193
     - 1,837
     - 0
     - 2,030
     - 170.4
   * - port
     - 2,423
     - 549
     - 55
     - 3,027
     - 263.6
   * - total
     - 13,266
     - 3,041
     - 5,453
     - 21,760
     - 1,725.8

The 21,760 hold buffers are 18.5% of the routed cells and 9.6% of their
17,896 um\ :sup:`2`. They are fewer than the 22,600 of run r010, which ran
with earlier settings. The route and eco counts agree with the totals in those
stages' logs, and the clock tree stage's repairs report 13,267, one more than
its database holds.

Cause
-----

Three quarters of the padding sits on scan hops, from a flop's QN to the next
flop's SI with no logic between. The report splits the hops by the clock nets
that their two flops hang on::

  clock pins               hops   padded   hold buffers
  on one net              11126        0              0
  on two nets             16529    13648          16125

No hop between flops on one clock net was padded. Every scan hold buffer lies
on a hop between two nets, where the capture clock can arrive tens of
picoseconds after the launch clock. On one such hop, timed at FF without its
padding, the capture clock came 38.0 ps after the launch clock, of which
reconvergence gave back 12.5 ps, against 29.2 ps of clock-to-QN and 0.06 ps of
wire. The chains are stitched before the clock tree, in
a snake through bands of the die, so the order follows place and not the tree.

To see which corner asks for the padding, the script times the endpoints that
each class pads at FF and SS, with the padding and again with every hold
buffer removed, on placement estimates in both cases::

  class        endpoints      FF padded        FF bare      SS padded        SS bare fail bare
  scan             13709       13.2 (0)   -19.8 (1886)       35.5 (0)    -15.9 (190)      1890
  functional         710       15.8 (0)      -12.7 (4)       46.4 (0)        2.1 (0)         4
  macro             2570       52.5 (0)       52.7 (0)       58.8 (0)    -26.7 (128)       128
  port               975       11.6 (0)    -37.4 (865)       39.2 (0)    -59.5 (766)       865

Scan hops fail at FF. Macro paths fail at SS alone, and all 128 failing ends
are the read data of the A queue and the C FIFO. The register files have a
typical view only, so their clock-to-output does not grow at SS while the lead
of their clock over the capturing registers does (208 ps at SS for bit 12 of
the A queue's output register). Port paths fail at both corners, most of them
from thru_in_data, b_fill_data and a_in_data, whose minimum input delay of 0 is
taken at the register nearest the mean clock arrival.

In every class far more ends were padded than fail without the padding. The
eco stage's log of that layout gives +4.25 ps of hold slack on the extracted
wires before its functional-mode padding, under its margin of 5 ps, and the
stage's two repairs added 5,453 buffers, 5,102 of them on scan hops.

Proposed fix
------------

No flow change was made. The count supports stitching the chains again after
the clock tree, before the clock tree stage's repair, with each chain's flops
taken net by net: the flops of one clock net in one run, in the snake order
inside the run. 1,833 clock nets reach scan flops, so about 2,000 hops would
still join two nets, against 16,529 now. At the present 0.98 hold buffers for
each such hop, the scan class would fall from 16,125 to about 2,000 buffers,
some 14,000 cells and 1,100 um\ :sup:`2` less. That is an estimate. It
assumes that the remaining hops need as much padding as today's, and the
longer scan wires that the new order may need were not measured. A change of
the hold margins is not supported by these figures, since the margins are
3 to 5 ps and the padding already leaves 11.6 ps or more at every padded end
on placement estimates.

Not run here: the flow with a new chain order, the scan checks and sign-off on
it, and timing on extracted wires with the buffers removed. The bare figures
rest on placement estimates, and the macro figures on the macros' typical-only
views, so both are estimates.
