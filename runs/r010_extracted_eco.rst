r010 Repair on extracted wires, tree skew and hold margins
==========================================================

The eco stage of r009 extracted the routed wires but never timed on them: the
extraction reaches the timer only once its SPEF is written and read back, as
the layout tool's log said, and the repairs fell back to placement estimates. The
stage now writes and reads ``route.spef`` before it repairs. On the real wires
the design met hold with +6.8 ps at FF before any padding, while the
estimates had shown -51.9 ps.

The 90 slews of r009 sat on one scan_en net, which the functional constraints
hold constant. The eco stage now also runs slew repair while scan_en is free,
and the 13 nets that it found were buffered or resized.

The hold margins were set for estimates that turned out pessimistic, so hold
buffers were counted by stage and the margins cut to what the extracted wires
need. Most of the padding came from the repair after global routing, whose
margin of 15 ps padded 9,485 endpoints that met hold. The register tree's skew
bound was also cut from 40 to 25 ps. With 40 ps the tree clocked the slot
registers of leaf 2 so early that no branch reached bank 0 of that leaf 50 ps
ahead of them at FF (47.1 ps at best). With 25 ps every macro leads by 61 ps or
more.

.. list-table::
   :header-rows: 1

   * - figure
     - r009 settings
     - skew 25 ps, margins 3 / 15 / 5 ps
     - skew 25 ps, margins 3 / 3 / 5 ps
   * - hold buffers after the clock tree
     - 16,802
     - 14,251
     - 14,251
   * - hold buffers after global routing
     - 7,354
     - 11,627
     - 3,146
   * - hold buffers in the eco stage
     - 1,299
     - 1,489
     - 5,203
   * - setup slack at SS, extracted, flow's timer
     - +27.6 ps
     - +16.8 ps
     - +23.4 ps
   * - hold slack at FF, extracted, flow's timer
     - +11.8 ps
     - +11.6 ps
     - +7.6 ps
   * - least macro clock lead at FF
     - 47.1 ps
     - 61.5 ps
     - 50 ps or more (see r011)
   * - router violations
     - 0
     - 0
     - 0

The margins are given as clock tree / global route / eco stage, and the first
column ran with 10 / 15 / 5 ps and a skew bound of 40 ps. The last column is
what the flow now uses, with 22,600 hold buffers against 25,455 in the first. Each run started from the same scan-stitched
database, except that the clock tree stage was shared by the second and third.
Not checked in this run: the whole sign-off, IR drop and power.
