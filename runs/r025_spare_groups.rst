r025 Spare cell groups and decap fill
=====================================

Release 1.1 (run r024) filled every free site with plain filler and carried no
spare cells. This run adds a layout stage after placement (``flow/spares.tcl``)
that places groups of spare cells, and fills the free sites after routing with
the kit's decap cells ahead of filler. Everything else is the flow of release
1.1. The layout is that of commit c06cc25.

Where the groups go
-------------------

Every placed standard cell must lie within 25 um, centre to centre and
Manhattan, of a complete group. The fill cells count too, so in effect every
site of the rows must be covered. The stage takes sample points 2 um apart
along every seventh row, and picks group centres greedily: each pick covers
the most uncovered points within 21 um, every point weighted by one plus the
placed cell density of its 10 um window, so that dense logic is covered
first. Centres are refused inside the pass-through fences and within 5 um of
the halo of a macro edge that carries pins. The first try of the keep-out
marked every edge that a pin came within 0.5 um of, which took in the banks'
south and north edges through their corner pins (46 edges, 104 groups); with
each pin given to its nearest edge, 16 edges are kept clear::

  spares: 16 macro pin edges kept clear, 2 fence boxes
  spares: 9023 samples of the rows, 7939 of them open to a group
  spares: 102 groups cover every sample within 21.0 um (2 of 104 picks dropped as covered by others)
  spares: 102 groups, 1938 cells, 237.9 um2 (1.50% of the placed cell area)

The bank channels are 22 um wide between the halos and 140 um long, and their
cells lie up to 70 um from the south strip, so groups stand along the middle
of each channel (9, 7 and 9 groups from west to east). Four stand in the
2.16 um lane that the west pass-through fence leaves open beside its bank
column, and five in the east one, to reach the fenced stages; 44 stand in the
south strip and 27 in the north. The greedy picks are not the fewest: some
stand in pairs a few um apart, as in the west lane at 130.7 and 136.4 um. Each group's cells take the free sites nearest its centre, so no
placed cell moves, and the cover's 4 um below the 25 um bar leaves room for
that spread. The floorplan check measured the farthest placed cell at
23.08 um from a complete group, on the placed and on the routed layout.

Fill
----

The first eco stage ran the filler step twice, decap first. It stopped::

  [ERROR DPL-0002] Could not fill gap of 435 sites (23.49x0.27 um) at (2.27, 2.16) um
  between PHY_EDGE_ROW_0_Left_739 and spare_11_flop_1

because the filler step must fill a gap whole and the narrowest decap takes 4
sites. One pass with decap and filler together takes the widest cell that
fits, so decap fills every gap of 4 sites or more: 77,773 decap cells,
15,635 um2, 93.1% of the free sites.

Results
-------

``make check-floorplan``, ``make check-chains``, ``make check-layout``,
``make scan-check``, ``make scan-sim``, ``make chain-faults`` and
``make equiv-route`` passed; ``make hold-count`` first stopped on
``spare_00_buf_0 (BUFx4_ASAP7_75t_L), new in the cts database, has the name
of no repair``, and counts from the spares database since. ``make
spare-faults`` took out group 57, the only group within reach of 3,923 cells,
and the floorplan check failed as it must::

  FAIL spares       3904 of 244218 placed cells beyond 25 um of a complete group

Sign-off's structure, electrical and slack checks passed (``signoff run
--only slack,electrical,structure``). The structure check needed no entry for
the spares.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (r024)
     - this layout
   * - setup, func SS (ps)
     - +17.0
     - +34.6
   * - hold, func FF (ps)
     - +2.1
     - +1.7
   * - hold, shift FF (ps)
     - +2.1
     - +1.65 (scan_en into an SE pin)
   * - least macro clock lead at FF (ps)
     - 64.7
     - 50.2 (C FIFO)
   * - hold buffers
     - 4,979
     - 4,501
   * - lockup latches
     - 153
     - 145

The C FIFO's clock lead fell to 0.2 ps above the 50 ps floor. Its tap was
taken after the clock tree at 59.7 ps, inside the window of 58 to 90 ps, and
the routes took 9.5 ps of it (run r026 mends that). Hold at FF came 0.45 ps
nearer its limit at other ends than in release 1.1; repair of only the ends
that miss the eco stage's 5 ps margin leaves ends that close to it.
