# platform
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
# thread count from make, so that runs repeat at a fixed count
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# floorplan
# The core is sized from the linked netlist: its standard-cell area, with every
# DFFHQN counted at the area of its SDFH scan twin, plus the macros, must fill
# the core to the utilization below. From the RTL freeze on, the rows and
# sites that the rule gave at the freeze hold the outline fixed.
set utilization 0.62
set aspect 1.5
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# core rows and sites at the RTL freeze, which the rule above gave
set frozen_core {739 5539}

# macros
set bank_master fakeram7_64x256
set queue_master fakeregfile_64x64
set fifo_master fakeregfile_128x64
set bank_pattern {^leaves\[(\d+)\]\.leaf\.bank\[(\d+)\]\.}
set macro_halo 2.16
set west_strip 8.0
set east_strip 12.0
set north_margin 4.32
set back_to_back_gap 0.0
# A bank's first read pin lies 0.048 um above its lower edge, and M4 must keep
# 0.072 um from a wide shape, so a bank abutting the one below it has its
# corner pin too close to that bank's obstruction. The bank rows are set a
# row apart.
set bank_row_gap 0.27
set min_channel 16.0
# least distance from an M5 track to a register file's pin column, as at
# release 1.2
set pin_track_clearance 0.006

# bank slot of each leaf as {row channel}, rows counted from the south and
# channels from the west; slot {2 1} holds the A queue and its neighbours
set bank_slots {{0 0} {1 0} {2 0} {1 1} {0 1} {0 2} {1 2} {2 2}}
set north_slot {2 1}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_spacing_tracks 2
set north_ports {a_* b_*}
set south_ports {c_* p* clk rst_n scan_*}
set west_ports {thru_in_*}
set east_ports {thru_out_*}
set c_out_span 80.0
# a DEF whose PINS section places every signal pin, in place of the rules above
set released_pins ""

# power grid
# The M9 straps carry each net every 5 um, VDD and VSS 2.5 um apart, so that
# every bump column has straps of its net under it and no rail runs more
# than about 5 um to a stack. The M8 straps are narrow, and one lies midway
# between every two rails (rails every 0.27 um, VSS on even rows of the core),
# so the stacks from the rails to M9 pass between them with 0.055 um to spare. A
# strap on a rail took that rail's stack into its own vias, and where a
# macro's halo cut the strap inside an M9 strap the two cut arrays were
# centered apart and shorted on V8.
# The stacks keep their metal to the minimum width and two cuts at most, or
# a stack as wide as the M9 strap shuts in the pins of the cells below it.
# The straps start 1.25 um into the core. At 2.5 um the drop was the same, but
# that placement left hold repair without room for its buffers.
set rail_width 0.018
set m9_width 1.4
set m9_pitch 5.0
set m9_offset 1.25
set m8_width 0.12
set m8_pitch 0.54
set m8_offset 0.675
set m8_spacing 0.15
set stack_cut_pitch 0.114
set stack_columns 2
set stack_min_width_layers {M3 M4 M5 M6 M7 M8}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# The macro grids keep the rail stacks beside a macro only with a halo well
# inside the placement halo.
set macro_grid_halo 1.08
set macro_m7_width 0.544
set macro_m7_offset 1.0
set bank_m7_pitch 6.0
set file_m7_pitch 2.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set global_route_adjustments {M2-M3 0.5 M4-M7 0.3}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set place_density 0.60
set region_density_limit 0.60
set fenced_regions {west east}
set fence_lane 2.16
set mouth_depth 10.8

# Cells go to the plan's regions by instance name. Rules are tried in order and
# the first match wins; a number captured by the pattern is the leaf whose
# channel takes the cell. Logic without a name of its own goes with the
# registers that it feeds. The fill router's registers, the per-leaf ones
# too, belong to the head of the channels in the north slot.
set region_rules {
  south   {^leaves\[(\d+)\]\.leaf\.(?:multiply|out_|gate_link|tasks)}
  channel {^leaves\[(\d+)\]\.leaf\.}
  north   {^(?:a_queue|sequencer|request_arbiter|fill)\.}
  west    {^thru\.(?:data_first|first_gate|valid_first|valid_gate)}
  east    {^thru\.}
  south   {^(?:nodes|c_fifo|regs|apb|resets)}
}

# scan chains, stitched after the clock tree (flow/scan_stitch.tcl)
set scan_chains 16
set scan_apb_chain 15
set scan_port_buffer BUFx2_ASAP7_75t_L
# rows of the snake through a band, in which the runs of one clock net are
# taken in alternate directions
set scan_row_pitch 4.32
# runs of consecutive clock nets along the snake that are taken from the
# latest clock to the earliest
set scan_window_runs 8
# a hop between two clock nets that hold repair pads with this many buffers
# or more gets a lockup latch instead (0: never)
set scan_lockup_buffers 2
set scan_lockup_master DLLx1_ASAP7_75t_R

# clock tree
# Left to itself the tree builder may join up to 48 registers under one leaf
# buffer. Neighbouring registers on a scan chain then sit under leaves up to
# 60 ps apart at FF, and hold repair ran out of room for the padding. Leaves
# of at most 20 registers kept the hops close.
set cts_max_skew 25
set cts_leaf_registers 20

# Clock gates whose enable comes from an input port move down the buffer
# chain below them after the tree is built (flow/cts.tcl), 1 to move them,
# past the buffers within port_gate_reach um, and take port_gate_master.
set port_gates_down 0
set port_gate_reach 10.0
set port_gate_master ICGx5_ASAP7_75t_L

# repair after the clock tree and on the routes
set cts_hold_margin 3
# Hold repair at the clock tree stage (1), or first on the global routes (0).
# Left to the global routes, hold repair found no room in the rows for its
# buffers and left 876 ends short by up to 31 ps (run r020).
set cts_repair_hold 1
# The wires that the clock tree stage repairs on: placement estimates, or a
# global route of the whole design (global_routing). On a global route the
# repair found no room either and left hold short by 21 ps (run r020).
set cts_repair_parasitics placement
set slew_margin 10
set cap_margin 10
set route_setup_margin 5
set route_hold_margin 3
set eco_hold_margin 5
# Options of every hold repair beyond OpenROAD's own, which the make include
# of the tools gives for the layout tool in use (none for another). They keep
# the margins above and pad only the ends that miss them.
set hold_repair_options [expr {[info exists ::env(PNR_HOLD_REPAIR_OPTIONS)] ? $::env(PNR_HOLD_REPAIR_OPTIONS) : {}}]
# the macros' 50 ps hold, met by an early clock alone
set macro_lead_floor 50.0

# spare cells for metal-only changes (flow/spares.tcl, after placement)
# Each group holds, as {kind master count}, what a metal-only fix of this RTL
# most likely needs: inverted or gated enables and valids (inv, nand2, nor2,
# and2, or2), a condition added to a handshake (aoi21, oai21), an extra
# register bit with its enable (flop with an ao22 hold mux), a mux on a select
# (ao22 with an inv), a compare or parity bit (xor2), and buffers for a long
# new wire (buf). The flops are the design's own scan flop. Every cell is in
# the flops' flavour, LVT: a metal-only change cannot change a cell's
# threshold (the implants are base layers), so a spare must be as fast as the
# logic that it joins, and the group's leakage at LVT is about 0.02 uW.
set spare_group {
  inv   INVx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L   2
  xor2  XOR2x1_ASAP7_75t_L   1
  buf   BUFx4_ASAP7_75t_L    2
  flop  SDFHx1_ASAP7_75t_L   2
}
# Each group has its own tie cells. Inputs of the OR-like gates go to the
# high tie and all others, the flops' clock, data, scan and enable pins
# among them, to the low one.
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_high_kinds {nor2 or2 oai21}
# Instances are named spare_G_KIND_N and the tie cells spare_G_tiehi and
# spare_G_tielo, G being the group's number.
set spare_pattern {^spare_(\d+)_}
# Every placed standard cell must lie within spare_reach (centre to centre,
# Manhattan) of a complete group. The groups are chosen to cover every site of
# the rows within spare_cover, which leaves room for the cells of a group to
# spread around their centre and for later legalization.
set spare_reach 25.0
set spare_cover 21.0
# No group centre stands in a pass-through fence or within this distance of a
# macro edge that carries signal pins, which the macros' wiring needs.
set spare_pin_clearance 5.0
# sample pitch of the cover, and the window whose placed cell density weighs
# each sample
set spare_sample_pitch 2.0
set spare_density_window 10.0

# fill: decap first, in every gap where one fits, then plain filler; each in
# all three flavours, so that the filler step can match a gap's neighbours
set decap_masters {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set filler_masters {FILLER FILLERxp5}

# a speed grade's own settings, over those above
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
