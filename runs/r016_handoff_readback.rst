r016 Read-back of the hand-off views
====================================

The hand-off views of the layout of run r014 (signed off) were built again
with ``make handoff`` from its routed database, and each came out byte for byte
equal to the views of that run. ``make handoff-readback`` then read them as the
chip uses them: the abstract LEF with the pin order in the router, and each
Liberty view in the timer of the layout tool, one corner at a time. Both
passed. The whole run, views included, took 41 s on 4 threads.

LEF and pin order
-----------------

The top (``scripts/readback_lef.tcl`` and ``scripts/readback_lef.v``) reads
the kit's technology and cell LEFs and ``spgemm.lef``, places the block R0 at
17.28 um from the corner of a 337.986 x 238.410 um die, and puts a register
4 um outside each of 17 block pins. 17.28 um is a whole number of every track
pitch and of the row height, so the block's pins stay on the top's tracks. The
registers, clk and pclk were routed on M2 to M7 with global and detailed
routing::

  pin order: 1626 pins agree with the LEF in edge, layer, offset and width
  edge north: pins on M5, M7
  edge south: pins on M5, M7
  edge west: pins on M4, M6
  edge east: pins on M4, M6
  readback_lef: 19 nets routed to the block, 1609 block pins left open, 0 markers, 0 failures

.. list-table:: Block pins routed in the top
   :header-rows: 1

   * - edge
     - pins
   * - west
     - thru_in_data[0] (M6), thru_in_data[1] (M4), thru_in_valid (M4)
   * - east
     - thru_out_data[0] (M6), thru_out_data[1] (M4), thru_out_valid (M6)
   * - north
     - a_in_data[0] (M7), a_in_data[1] (M5), a_in_ready (M5), b_fill_data[0] (M5),
       b_req_valid (M7)
   * - south
     - clk (M5), pclk (M5), c_out_data[0] (M5), c_out_data[1] (M7), c_out_ready (M7),
       psel (M7), prdata[0] (M5), pready (M5)

Every pin was met by its net's wire on its own layer, and the router left no
marker. The pin order ``spgemm_pins.csv`` is written by
``scripts/pin_order.tcl`` from the routed database and lists 1626 signal pins
(west 513, north 408, east 513, south 192). In this layout only 2 of the 512
pass-through data bits, and not the valid, lie at the same offset and on the
same layer on the west and the east edge (thru_in_data[1] at 61.788 um on M4,
thru_out_data[1] at 58.908 um on M4), so neighbouring engines do not yet meet
by straight wires.

Liberty
-------

For each corner the block's own timing was taken from the routed database with
only that corner's Liberty, the SPEF and the written functional constraints
(``spgemm_func.sdc``). The model was read into a top that carries the block's
ports of the compared interfaces under their own names, and the block's
constraint lines for those ports were applied to it: clocks, uncertainty,
port delays, driving cells, loads and the 5% derates. A port delay there
counts from the clock port, because the reference pin lies inside the block,
and the figures are defined so that the port delay drops out of them. Setup is the time before
the capturing edge at the clock port by which data must reach the port, hold
the time after the launching edge for which it must stay, and clock to output
the arrival at the port. All include the clock uncertainty. The model has no
combinational arc, so there is none to compare.

.. list-table:: Model in the top against the block, model / block (difference), ps
   :header-rows: 1

   * - interface
     - port
     - figure
     - SS
     - TT
     - FF
     - cause
   * - A in
     - a_in_data[0]
     - setup
     - -144.86 / -143.94 (-0.92)
     - -122.98 / -121.98 (-1.00)
     - -107.53 / -106.38 (-1.15)
     - clock pin load
   * - A in
     - a_in_data[0]
     - hold
     - 291.69 / 290.60 (+1.09)
     - 234.06 / 232.79 (+1.27)
     - 202.78 / 201.27 (+1.51)
     - clock pin load
   * - A in
     - a_in_ready
     - clock to output, late
     - 711.74 / 710.38 (+1.36)
     - 524.39 / 522.98 (+1.41)
     - 421.44 / 419.56 (+1.88)
     - clock pin load
   * - A in
     - a_in_ready
     - clock to output, early
     - 470.14 / 469.55 (+0.59)
     - 349.66 / 348.86 (+0.80)
     - 281.53 / 280.46 (+1.07)
     - clock pin load
   * - B fill
     - b_fill_data[0]
     - setup
     - -137.90 / -137.00 (-0.90)
     - -119.73 / -118.73 (-1.00)
     - -106.39 / -105.24 (-1.15)
     - clock pin load
   * - B fill
     - b_fill_data[0]
     - hold
     - 288.33 / 287.23 (+1.10)
     - 233.36 / 232.09 (+1.27)
     - 202.97 / 201.46 (+1.51)
     - clock pin load
   * - B request
     - b_req_valid
     - clock to output, late
     - 649.35 / 647.66 (+1.69)
     - 481.59 / 480.22 (+1.37)
     - 388.19 / 386.32 (+1.87)
     - clock pin load
   * - B request
     - b_req_valid
     - clock to output, early
     - 501.32 / 500.79 (+0.53)
     - 369.80 / 369.06 (+0.74)
     - 295.83 / 294.82 (+1.01)
     - clock pin load
   * - pass-through
     - thru_in_data[0]
     - setup
     - -149.80 / -148.94 (-0.86)
     - -123.74 / -122.82 (-0.92)
     - -107.99 / -106.84 (-1.15)
     - clock pin load
   * - pass-through
     - thru_in_data[0]
     - hold
     - 290.97 / 289.84 (+1.13)
     - 236.06 / 234.81 (+1.25)
     - 204.84 / 203.35 (+1.49)
     - clock pin load
   * - pass-through
     - thru_out_data[0]
     - clock to output, late
     - 589.37 / 587.76 (+1.61)
     - 429.00 / 427.71 (+1.29)
     - 340.34 / 338.59 (+1.75)
     - clock pin load
   * - pass-through
     - thru_out_data[0]
     - clock to output, early
     - 501.75 / 501.38 (+0.37)
     - 367.32 / 366.69 (+0.63)
     - 292.56 / 291.58 (+0.98)
     - clock pin load
   * - C out
     - c_out_data[0]
     - clock to output, late
     - 569.97 / 568.39 (+1.58)
     - 417.06 / 415.77 (+1.29)
     - 332.75 / 330.96 (+1.79)
     - clock pin load
   * - C out
     - c_out_data[0]
     - clock to output, early
     - 481.49 / 480.86 (+0.63)
     - 354.38 / 353.69 (+0.69)
     - 283.24 / 282.27 (+0.97)
     - clock pin load
   * - C out
     - c_out_ready
     - setup
     - -31.60 / -30.67 (-0.93)
     - -41.69 / -40.69 (-1.00)
     - -46.19 / -44.99 (-1.20)
     - clock pin load
   * - C out
     - c_out_ready
     - hold
     - 303.35 / 302.21 (+1.14)
     - 242.91 / 241.66 (+1.25)
     - 207.89 / 206.38 (+1.51)
     - clock pin load
   * - APB
     - psel
     - setup
     - 273.34 / 273.47 (-0.13)
     - 184.88 / 184.94 (-0.06)
     - 135.97 / 136.06 (-0.09)
     - table lookup
   * - APB
     - psel
     - hold
     - 53.78 / 53.63 (+0.15)
     - 44.80 / 44.66 (+0.14)
     - 41.75 / 41.60 (+0.15)
     - table lookup
   * - APB
     - prdata[0]
     - clock to output, late
     - 256.25 / 256.15 (+0.10)
     - 178.74 / 178.68 (+0.06)
     - 135.49 / 135.36 (+0.13)
     - table lookup
   * - APB
     - prdata[0]
     - clock to output, early
     - 218.93 / 219.09 (-0.16)
     - 153.78 / 153.83 (-0.05)
     - 116.39 / 116.38 (+0.01)
     - table lookup
   * - APB
     - pready
     - clock to output, late
     - 257.63 / 257.52 (+0.11)
     - 178.64 / 178.56 (+0.08)
     - 134.62 / 134.49 (+0.13)
     - table lookup
   * - APB
     - pready
     - clock to output, early
     - 219.21 / 219.38 (-0.17)
     - 153.14 / 153.19 (-0.05)
     - 115.46 / 115.46 (+0.00)
     - table lookup

The tolerance is 5 ps, 0.6% of the core period and less than the hold
uncertainty of 8 ps. It leaves room for the clock pin effect below and catches
an arc that is off by more than the model's tables explain. Every difference
stayed under 1.9 ps. On the core interfaces it comes from the
clock port's driving cell. The model gives clk one lumped pin capacitance
(11.3 fF at SS), where in the block the same cell drives the extracted clock
net, whose resistance shields part of its load. At SS the driver's delay came
out 1.61 ps (late) and 1.19 ps (early) longer in the top, which accounts for
most of each core difference. pclk has a pin of 3.5 fF, and its differences
are those of the model's table lookups, under 0.2 ps.

The model's delay arcs are nominal, while its setup and hold arcs already hold
the block's derates. The top must therefore derate cell and net delays by the
block's 5% and leave checks alone. In a side session at SS without the derate
in the top, clock to output at c_out_data[0] came out 25.6 ps earlier than the
block's.

Failing inputs
--------------

Each bad input was put into the build's own views and the target run again.

.. list-table::
   :header-rows: 1

   * - input
     - result of make handoff-readback
   * - spgemm_SS.lib without the setup arc of a_in_data[0]
     - ``FAIL SS a_in_data[0] setup: the model has no path``
   * - spgemm_TT.lib with 10 ps added to the late clock-to-output of c_out_data[0]
     - ``FAIL TT C out c_out_data[0] max 427.35 415.77 +11.58``
   * - spgemm.lef with thru_in_data[0] moved 2 um into the block
     - ``FAIL thru_in_data[0] is on no edge in the LEF and west M6 56.4640 in the pin
       order``, ``FAIL block/thru_in_data[0] lies inside the block, off its west
       edge``, ``FAIL 3 markers of Global route``, ``FAIL 1 markers of DRC`` (a
       short on M6 with the block's obstruction)
   * - spgemm_pins.csv without the line of thru_out_data[1] (make handoff)
     - ``handoff: build/handoff/spgemm_pins.csv lists 1625 pins and the LEF has 1626``
   * - spgemm_pins.csv with another first line (make handoff)
     - ``handoff: build/handoff/spgemm_pins.csv does not say that it is generated``

Each target exited 2, and the views were built again after each run.

Not checked
-----------

The GDS, the netlist and the shift-mode SDC were checked only for being there
and not empty. The supply pins on M8 and M9 were not connected in the top, and
1607 signal pins of the block were left open there, held only to the pin order.
Only one bit of each interface was timed, in the functional mode only. rst_n
and presetn were not compared, because their bounds are maximum delays that
the model gives as setup arcs. The scan ports and the model's clock insertion
arcs were not compared either. The model leaves out the crossings' bounds
between clk and pclk, which are given with ``-to``, but no port has arcs to
both clocks except rst_n, so none of the compared arcs is touched. The same
timer wrote the model and timed the block, so the comparison shows that the
view reproduces the block's own timing, not that a second timer agrees. Arcs
through the SRAMs rest on their typical-only views and are estimates.
