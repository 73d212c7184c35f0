Runs
====

Each row is one run of the flow. Slack is the worst setup slack at SS with
5% derates and 25 ps of setup uncertainty; hold, overflow and DRC wait for the
clock tree and routing. Area is the design area (standard cells and macros) after repair.

.. list-table::
   :header-rows: 1

   * - run
     - LEAVES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r001
     - 8, 7, 6
     - synthesis
     - -274 (ideal, unbuffered)
     -
     -
     -
     -
     - 33,696 at 7
     - r001_synthesis.rst
   * - r002a
     - 8
     - placement, scan_en free
     - -257
     - -71,303
     - not run
     - not run
     - not run
     - 42,563
     - r002_placement_8_leaves.rst
   * - r002b
     - 8
     - placement
     - -21
     - -30
     - not run
     - not run
     - not run
     - 42,305
     - r002_placement_8_leaves.rst
   * - r003
     - 7
     - placement
     - +9
     - 0
     - not run
     - not run
     - not run
     - 37,242
     - r003_placement_7_leaves.rst
   * - r004
     - 7
     - placement, read buffer of three words
     - +31
     - 0
     - not run
     - not run
     - not run
     - 38,231
     - r004_read_buffer.rst
   * - r005
     - 7
     - detailed route (trial)
     - -185
     - -3,891
     - -31 at FF
     - 0 over real capacity
     - 420
     - not read
     - r005_first_route_trial.rst
   * - r006
     - 7
     - detailed route (trial)
     - +18 after the clock tree, -8 at placement
     - 0
     - +10 at FF
     - 0 over real capacity
     - 16
     - 38,056 at placement
     - r006_grid_and_crossing.rst
   * - r007
     - 7
     - detailed route (trial)
     - +15 at placement, +7 after the clock tree
     - 0
     - +10 at FF
     - 0 over real capacity
     - 0
     - 38,210 at placement
     - r007_bank_row_gap.rst
   * - r008
     - 7
     - sign-off timing on r007
     - +29.7 extracted, all modes and corners
     - 0
     - -0.57 at FF (1 endpoint)
     -
     -
     -
     - r008_first_signoff_timing.rst
   * - r009
     - 7
     - detailed route, eco on estimates, sign-off's layout and timing checks
     - pass at sign-off, all modes and corners
     - 0
     - pass at sign-off
     - 0 over real capacity
     - 0
     - not read
     - r009_routed_flow.rst
   * - r010
     - 7
     - detailed route, eco on extracted wires
     - +19.4 extracted (flow's timer)
     - 0
     - +6.6 at FF extracted (flow's timer)
     - 0 over real capacity
     - 0
     - 40,014 (cells 17,714, macros 22,300)
     - r010_extracted_eco.rst
   * - r011
     - 7
     - power grid sized from drop runs, detailed route
     - -0.3 at global route, +16.5 after the clock tree
     - -0.3
     - +10.0 after the clock tree
     - 0 over real capacity
     - 0
     - not read
     - r011_ir_drop.rst
   * - r012
     - 7
     - whole sign-off, both modes at SS, TT and FF
     - +9.6 at sign-off, all modes and corners
     - 0
     - +9.7 at sign-off
     - 0 over real capacity
     - 0
     - 40,196 (cells 17,896, macros 22,300)
     - r012_first_whole_signoff.rst
   * - r013
     - 7
     - power from gate-level activity on r012
     -
     -
     -
     -
     -
     -
     - r013_power.rst
   * - r014
     - 7
     - whole sign-off of r012, SIGNOFF PASS
     - +9.6 at sign-off, all modes and corners
     - 0
     - +9.7 at sign-off
     - 0 over real capacity
     - 0
     - 40,196 (cells 17,896, macros 22,300)
     - r014_signoff_pass.rst
   * - r015
     - 7
     - hold buffers of r012 counted by class and stage
     - +9.6 at sign-off (r014)
     - 0
     - +9.7 at sign-off (r014)
     - 0 over real capacity
     - 0
     - 40,196 (cells 17,896, macros 22,300)
     - r015_hold_buffers.rst
   * - r016
     - 7
     - hand-off views of r012 read back
     - +9.6 at sign-off (r014)
     - 0
     - +9.7 at sign-off (r014)
     - 0 over real capacity
     - 0
     - 40,196 (cells 17,896, macros 22,300)
     - r016_handoff_readback.rst
   * - r017
     - 7
     - pass-through pins by index, tree leaves of 20, routed
     - +5.7 at sign-off, all modes and corners
     - 0
     - +8.3 at sign-off
     - 0 over real capacity
     - 0
     - 40,380 (cells 18,080, macros 22,300)
     - r017_pass_through_pin_order.rst
   * - r018
     - 7
     - release 1.0, clean checkout, make release, SIGNOFF PASS
     - +5.7 at sign-off, all modes and corners
     - 0
     - +8.3 at sign-off
     - 0 over real capacity
     - 0
     - 40,380 (cells 18,080, macros 22,300)
     - r018_release_1_0.rst
   * - r019
     - 7
     - chains stitched by clock net after the tree, routed
     - +15.6 (flow report, eco stage)
     - 0
     - +7.8 (flow report)
     - 0 over real capacity
     - 0
     - 39,155 (cells 16,855, macros 22,300)
     - r019_stitch_by_clock_net.rst
   * - r020
     - 7
     - hold repair on global routes, two trials, failed
     - +19.1 (flow report)
     - 0
     - -30.8 (flow report)
     - 0 over real capacity
     - 0 (first trial); second stopped in the eco stage
     - 38,937 (cells 16,637, macros 22,300), first trial
     - r020_hold_repair_on_global_routes.rst
   * - r021
     - 7
     - runs in windows from the latest clock, routed
     - +19.9 (flow report)
     - 0
     - +3.6 (flow report)
     - 0 over real capacity
     - 0
     - 39,140 (cells 16,840, macros 22,300)
     - r021_clock_windows.rst
   * - r022
     - 7
     - hold repair pads only missing ends, routed, sign-off timing
     - +16.5 at sign-off, all modes and corners
     - 0
     - +3.8 at sign-off
     - 0 over real capacity
     - 0
     - 38,947 (cells 16,647, macros 22,300)
     - r022_hold_repair_missing_ends.rst
   * - r023
     - 7
     - lockup latches on multi-buffer hops, whole sign-off, SIGNOFF PASS, recorded
     - +17.0 at sign-off, all modes and corners
     - 0
     - +2.1 at sign-off
     - 1 edge short of tracks after repair
     - 0
     - 38,973 (cells 16,673, macros 22,300)
     - r023_lockup_latches.rst
   * - r024
     - 7
     - release 1.1, clean checkout, make release, SIGNOFF PASS
     - +17.0 at sign-off, all modes and corners
     - 0
     - +2.1 at sign-off
     - 1 edge short of tracks after repair
     - 0
     - 38,973 (cells 16,673, macros 22,300)
     - r024_release_1_1.rst
   * - r025
     - 7
     - spare groups and decap fill, routed, sign-off slack, electrical and structure
     - +34.6 at sign-off, all modes and corners
     - 0
     - +1.65 at sign-off
     - not kept
     - 0
     - 39,202 (cells 16,902, macros 22,300)
     - r025_spare_groups.rst
   * - r026
     - 7
     - macro taps from 65 ps, whole sign-off, SIGNOFF PASS, recorded
     - +9.6 at sign-off, all modes and corners
     - 0
     - +3.2 at sign-off
     - 0 edges short of tracks after repair
     - 0
     - 39,215 (cells 16,915, macros 22,300)
     - r026_macro_tap_window.rst
   * - r027
     - 7
     - release 1.2, clean checkout, make release, SIGNOFF PASS
     - +9.6 at sign-off, all modes and corners
     - 0
     - +3.2 at sign-off
     - 0 edges short of tracks after repair
     - 0
     - 39,215 (cells 16,915, macros 22,300)
     - r027_release_1_2.rst
   * - r028
     - 7
     - metal revision 0x02 as an ECO on r027's database, routed, frozen check
     - not timed at sign-off; new paths +345.0 or more, flow estimate
     - 0
     - new paths +15.4 or more, flow estimate
     - 0 (incremental)
     - 0
     - 39,215 (cells 16,915, macros 22,300), unchanged
     - r028_eco_routing.rst
   * - r029
     - 7
     - metal revision 0x02, whole sign-off recorded, electrical failed; then a spare buffer, frozen, electrical and slack pass
     - +10.3, then +10.5 at sign-off, all modes and corners
     - 0
     - +3.2 at sign-off
     - 0 (incremental)
     - 0
     - 39,215 (cells 16,915, macros 22,300), unchanged
     - r029_eco_signoff.rst
   * - r030
     - 7
     - release 1.3, clean checkout, make release on release 1.2 and on the ECO, SIGNOFF PASS for both
     - +10.5 at sign-off (ECO), +9.6 (release 1.2), all modes and corners
     - 0
     - +3.2 at sign-off
     - 0 (incremental)
     - 0
     - 39,215 (cells 16,915, macros 22,300), unchanged
     - r030_release_1_3.rst
   * - r031
     - 7
     - release 1.3 layout timed at 800 ps on r030's sign-off parasitics
     - -19.8 at SS (func), five endpoints
     - -45.6
     - +3.2 (as r030)
     - 0 (as r030)
     - 0 (as r030)
     - 39,215, unchanged
     - r031_released_layout_at_800ps.rst
   * - r032
     - 7
     - 1.25 GHz grade, flow at 800 ps to the final DEF: plain, three gate moves, then the released pins
     - -33.1 plain; +5.6, then +8.9 (flow); +3.8 at sign-off before the released pins
     - 0 at the end
     - +3.1 (flow), +0.4 at sign-off before the released pins
     - 0 (incremental)
     - 0
     - 38,963 (cells 16,663, macros 22,300)
     - r032_grade_first_layouts.rst
   * - r033
     - 7
     - 1.25 GHz grade, whole sign-off recorded, SIGNOFF PASS; own checks pass
     - +17.9 at sign-off, all modes and corners
     - 0
     - +1.1 at sign-off
     - 0 (incremental)
     - 0
     - 38,963 (cells 16,663, macros 22,300)
     - r033_grade_signoff.rst
   * - r034
     - 7
     - make release of 447b6dd on all three configurations: SIGNOFF PASS for each and 46 own checks passed; the step after the grade's verdict failed on a missing folder
     - +10.5 (1.2 GHz ECO), +17.9 (1.25 GHz) at sign-off
     - 0
     - +3.2 and +1.1 at sign-off
     - 0 (incremental)
     - 0
     - as r030 and r033
     - r034_release_1_4_attempt.rst
   * - r035
     - 7
     - release 1.4: make release of 27b3975 on all three configurations, SIGNOFF PASS for each, 46 own checks passed, SIGNOFF STEPS PASS
     - +10.5 (1.2 GHz ECO), +17.9 (1.25 GHz) at sign-off
     - 0
     - +3.2 and +1.1 at sign-off
     - 0 (incremental)
     - 0
     - as r030 and r033
     - r035_release_1_4.rst
   * - r036
     - 8
     - the derivative: synthesis, outline by the sizing rule, placement
     - +21.9 (ideal clocks)
     - 0
     - not run
     - 0.098 (placement)
     - not run
     - 43,690
     - r036_derivative_synthesis.rst
   * - r037
     - 8
     - the derivative's first full pass, four layouts, whole sign-off of the fourth: all checks pass but drc (32 markers inside the kit's C FIFO view, listed as a fault of the check)
     - +35.2 at sign-off
     - 0
     - +1.6 at sign-off (-5.9 in the second layout)
     - 0
     - 0 (207 in the first layout)
     - 44,575
     - r037_derivative_first_pass.rst
   * - r038
     - 8
     - whole sign-off of the derivative at 332f19b with its DRC item listed: SIGNOFF OPEN on that item alone, record 35 of 35, own checks 17 of 17; CI dry run 18.3 minutes
     - +35.2 at sign-off
     - 0
     - +1.6 at sign-off
     - 0
     - 0
     - 44,575
     - r038_derivative_signoff.rst
