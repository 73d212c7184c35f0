r007 A row of space between stacked banks
=========================================

The 16 router violations left by r006 all lay where banks stack in a column,
at y = 103.536 and 150.336 um::

  violation type: Metal Spacing
  	srcs: net:_030875_ inst:leaves\[0\].leaf.bank\[0\].ram.macro
  	bbox = (43.3740, 103.5360) - (43.4100, 103.5840) on Layer M4

Each bank's first read pin (rd_out[0]) lies 0.048 um above its bottom edge, and
the macro blocks all of M4 over its outline. The kit's M4 spacing table wants
0.072 um between a wide shape and a wire, so with the banks abutting, the upper
bank's corner pin stood 0.048 um from the lower bank's blockage. The bank rows
are now one cell row (0.27 um) apart, which the pin grid rounds to 0.288 um.
The top row stays under the north margin, so the north place does not move.

.. list-table::
   :header-rows: 1

   * - figure
     - r006
     - r007
   * - router violations
     - 16
     - 0
   * - worst setup slack at SS after placement, ideal clocks
     - -7.8 ps (TNS -22.9 ps)
     - +14.6 ps (TNS 0)
   * - worst setup slack at SS at global route
     - -6.1 ps
     - +3.7 ps
   * - worst setup slack at SS after the clock tree
     - +17.6 ps
     - +6.7 ps
   * - worst hold slack at FF after the clock tree
     - +10.0 ps
     - +9.9 ps
   * - global route overflow (adjusted capacity)
     - 4,446 edges
     - 4,522 edges, none over the real capacity
   * - highest starting density (south strip)
     - 56.9%
     - 57.5%
   * - placed cells without taps and macros
     - 91,948
     - 92,280

Part of the change in slack may come from placement taking another course
rather than from the gap itself. Not checked: slack after extraction, IR drop,
the decks, the scan check and equivalence on this layout.
