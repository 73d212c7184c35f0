r022 Hold repair pads only the ends that miss the margin
=========================================================

Run r021 still padded 759 scan hops, of which 207 fail at FF with every hold
buffer taken out (placement estimates, ``make hold-count``), and 844
functional ends, of which 40 fail. The layout tool's hold repair by default
also keeps slack in hand at ends that already meet its margin. This trial
gives every hold repair of the flow (clock tree stage, global routes, eco, in
both modes) the tool's option to pad only the ends that miss the margin, with
the margins unchanged (3, 3 and 5 ps, and sign-off's 8 ps of hold
uncertainty). The option is the layout tool's own, so it comes from the make
include of the tools (``tools/tools.mk``); the flow is that of run r021.

Hold buffers (``scripts/hold_count.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - global route
     - eco
     - total
     - area (um2)
   * - scan
     - 486
     - 90
     - 64
     - 640
     - 52.4
   * - functional
     - 183
     - 36
     - 3
     - 222
     - 18.0
   * - macro
     - 172
     - 1,097
     - 0
     - 1,269
     - 108.3
   * - port
     - 2,979
     - 23
     - 0
     - 3,002
     - 246.4
   * - total
     - 3,820
     - 1,246
     - 67
     - 5,133
     - 425.1

Scan hops on two nets: 1,961, of which 465 were padded with 640 buffers: 295
hops with one buffer, 171 with two and 5 with three. The routed layout holds
101,954 standard cells and 16,647 um2 of standard-cell area (0 router
violations).

Sign-off ``--only slack,electrical,clocks`` on this layout (SIGNOFF PARTIAL,
the three checks passed: slack 36 of 36 items, electrical 13 of 13, clocks 16
of 16), extracted, 5% derates:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +16.5
     - +15.4
   * - func
     - TT
     - +120.1
     - +7.8
   * - func
     - FF
     - +174.2
     - +3.8
   * - shift
     - SS
     - +205.5
     - +15.4
   * - shift
     - TT
     - +406.7
     - +7.8
   * - shift
     - FF
     - +522.9
     - +3.8

The worst setup path in func mode is still thru_in_valid into the clock gate
of the first pass-through stage, now +16.5 ps at SS (+5.7 ps in release 1.0):
the gate's clock pin sees the edge at 200.4 ps at SS, 15.6 ps later than in
release 1.0's tree, while the register that the port budget counts from moved
by 10.3 ps (sign-off's setup report of each layout). The worst
hold end at FF is a register of merge node 2 (+3.8 ps, against +8.3 ps in
release 1.0), where the repair no longer keeps slack in hand.

Decided: repairing only the ends that miss their margin takes 2,190 more hold
buffers out with every sign-off slack still positive. 176 hops still take two
buffers or more.
