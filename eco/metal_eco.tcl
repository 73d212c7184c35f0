source [file join [file dirname [info script]] .. flow common.tcl]

# The change of metal revision 0x02, CTRL.FREEZE, on the spares of the
# routed release 1.2 database.
#
# use: a name, the spare kind and, for each pin, the net that it joins
# rejoin: functional pins that leave their net for another
#
# A net is written as
#   @CELL/PIN          the net on that pin in the start database
#   @CELL/PIN < P ...  the net on pin P of the cell that drives it, repeated
#   NAME/PIN           the output of the spare used as NAME
#   +NAME              a new net
#   high, low          the tie nets of the spare's own group
# and a pin to rejoin as CELL/PIN, or CELL/PIN < P as for a net. Inputs that
# are not listed stay on their tie net, and outputs that are not listed drive
# a new net of their own.
#
# The term paddr[3:2] != 0 of the ID read comes from a NAND2xp33 whose slew
# at SS went 4.6 ps over the limit with the two ID spares on it (run r029), so
# a spare buffer next to that gate drives them.
#
# Each counter's clock gate enable is taken over at its driver: the driver
# moves to a new net that feeds an AND gate, whose output drives the enable
# net as it was routed. The enable of ERR_STRAY_COUNT crosses the block on M5
# with two jogs on M6, so its AND is the AO22 nearest the driver, with the
# second pair of inputs left on the low tie.

set use {
  freeze       flop  {CLK @regs.enable$_DFFE_PP_/CLK  D freeze_next/Y
                      SI @regs.acknowledge$_DFFE_PP_/SI  SE @regs.enable$_DFFE_PP_/SE}
  freeze_hold  ao22  {A1 {@regs.enable$_DFFE_PP_/D < A3 < B}  A2 @apb.request_data[1]$_DFF_P_/QN
                      B1 {@regs.enable$_DFFE_PP_/D < A3}  B2 freeze/QN}
  freeze_next  nor2  {A freeze_hold/Y  B {@regs.enable$_DFFE_PP_/D < A3 < A}}
  frozen       inv   {A freeze/QN}
  counting     nand2 {A {@regs.rows_in_gate.gate/ENA < B}  B frozen/Y}
  stray_words  ao22  {A1 +stray_words_event  A2 counting/Y  Y @regs.stray_gate.gate/ENA}
  rows_in      and2  {A +rows_in_event  B counting/Y  Y @regs.rows_in_gate.gate/ENA}
  rows_out     and2  {A +rows_out_event  B counting/Y  Y @regs.rows_out_gate.gate/ENA}
  elements_out and2  {A +elements_out_event  B counting/Y  Y @regs.elements_out_gate.gate/ENA}
  long_rows    and2  {A +long_rows_event  B counting/Y  Y @regs.long_gate.gate/ENA}
  ctrl_select  nor2  {A {@regs.enable$_DFFE_PP_/D < A3 < B < D}  B {@regs.enable$_DFFE_PP_/D < A3 < B < B}}
  ctrl_bit1    ao22  {A1 ctrl_select/Y  A2 frozen/Y  B1 @regs.response_data[1]$_DFF_P_/D  B2 high}
  address_low  buf   {A {@regs.response_data[0]$_DFF_P_/D < B < B3}}
  id_bit8      ao22  {A1 address_low/Y  A2 @regs.response_data[8]$_DFF_P_/D
                      B1 {@regs.response_data[0]$_DFF_P_/D < B < A1}  B2 @regs.response_data[8]$_DFF_P_/D}
  id_select    nor2  {A address_low/Y  B {@regs.response_data[0]$_DFF_P_/D < B < A1}}
  id_bit9      or2   {A @regs.response_data[9]$_DFF_P_/D  B id_select/Y}
}

set rejoin {
  regs.acknowledge$_DFFE_PP_/SI        freeze/QN
  {regs.rows_in_gate.gate/ENA < Y}     +rows_in_event
  {regs.rows_out_gate.gate/ENA < Y}    +rows_out_event
  {regs.elements_out_gate.gate/ENA < Y} +elements_out_event
  {regs.long_gate.gate/ENA < Y}        +long_rows_event
  {regs.stray_gate.gate/ENA < Y}       +stray_words_event
  regs.response_data[1]$_DFF_P_/D      ctrl_bit1/Y
  regs.response_data[8]$_DFF_P_/D      id_bit8/Y
  regs.response_data[9]$_DFF_P_/D      id_bit9/Y
}

# registers of the RTL that spares become, by the names of the list above,
# for the equivalence proof
set registers {
  regs.freeze  freeze
}

# paths of the change to report: a label, the mode (shift frees scan_en)
# and the pins or nets that they start at, end at or run through, with the
# spares' pins written as NAME/PIN
set paths {
  "FREEZE to ROWS_IN gate"      func  {-from freeze/CLK -to regs.rows_in_gate.gate/ENA}
  "FREEZE to ROWS_OUT gate"     func  {-from freeze/CLK -to regs.rows_out_gate.gate/ENA}
  "FREEZE to ELEMS_OUT gate"    func  {-from freeze/CLK -to regs.elements_out_gate.gate/ENA}
  "FREEZE to ERR_LONG gate"     func  {-from freeze/CLK -to regs.long_gate.gate/ENA}
  "FREEZE to ERR_STRAY gate"    func  {-from freeze/CLK -to regs.stray_gate.gate/ENA}
  "ROWS_IN gate enable"         func  {-to regs.rows_in_gate.gate/ENA}
  "ROWS_OUT gate enable"        func  {-to regs.rows_out_gate.gate/ENA}
  "ELEMS_OUT gate enable"       func  {-to regs.elements_out_gate.gate/ENA}
  "ERR_LONG gate enable"        func  {-to regs.long_gate.gate/ENA}
  "ERR_STRAY gate enable"       func  {-to regs.stray_gate.gate/ENA}
  "FREEZE to CTRL read"         func  {-from freeze/CLK -to regs.response_data[1]$_DFF_P_/D}
  "CTRL read bit 1"             func  {-to regs.response_data[1]$_DFF_P_/D}
  "ID read bit 8"               func  {-to regs.response_data[8]$_DFF_P_/D}
  "ID read bit 9"               func  {-to regs.response_data[9]$_DFF_P_/D}
  "CTRL write to FREEZE"        func  {-to freeze/D}
  "scan hop into FREEZE"        shift {-to freeze/SI}
  "scan hop out of FREEZE"      shift {-from freeze/CLK -to regs.acknowledge$_DFFE_PP_/SI}
}

# The rerouted nets keep to these layers, so that the masks above stay as
# they are. A spare that the router joins only through wires above them is
# refused, and the next nearest taken, up to the number of attempts.
set eco_layers M2-M5
set eco_top_layer M5
set eco_attempts 8

# the layout tool's commands for the layers of single nets and for trials
source $::env(ECO_TOOL_HOOKS)

set ::clock_tree_built 1
load_stage_corners eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_RESULTS_DIR)
file mkdir $out_dir

# finding pins, nets and spares
proc iterm_of {cell pin} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $cell"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: no cell drives [$net getName]"
}

proc find_pin {text} {
  set steps [lmap step [split $text <] {string trim $step}]
  set first [lindex $steps 0]
  set slash [string last / $first]
  set iterm [iterm_of [string range $first 0 [expr {$slash - 1}]] [string range $first [expr {$slash + 1}] end]]
  foreach pin [lrange $steps 1 end] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: $text runs into an open pin"
    }
    set iterm [iterm_of [[[driver_of $net] getInst] getName] $pin]
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_of {inst} {
  regexp $::spare_pattern [$inst getName] -> group
  return $group
}

# wires and vias of a net above a layer
proc shapes_above {net layer_name} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set limit [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
      set name [$via getName]
    } else {
      set layer [$shape getTechLayer]
      set name [$layer getName]
    }
    if {[$layer getRoutingLevel] > $limit} {
      lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $found]
}

# every wire and via of a net, each with the layers that it lies on
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set found {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    lappend found [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort -unique $found]
}

# The wires of each net as they were before the ECO first touched it, to name
# the layers that changed.
set original [dict create]
proc remember {names} {
  foreach name $names {
    if {![dict exists $::original $name]} {
      set net [$::block findNet $name]
      dict set ::original $name [expr {$net eq "NULL" ? {} : [net_shapes $net]}]
    }
  }
}

# idle spares by kind
set idle [dict create]
foreach inst [$block getInsts] {
  if {[idle_spare $inst] && [regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend idle $kind [$inst getName]
  }
}

# Every functional net and pin is found before anything changes.
set joins [dict create]
set anchors [dict create]
set rejoins {}
foreach {pin_text source} $rejoin {
  set iterm [find_pin $pin_text]
  lappend rejoins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] $source
  foreach {name kind pins} $use {
    if {[lindex [split $source /] 0] eq $name || $source in $pins} {
      dict lappend anchors $name [centre [$iterm getInst]]
    }
  }
}
foreach {name kind pins} $use {
  set placed [dict exists $anchors $name]
  foreach {pin ref} $pins {
    if {[string index $ref 0] eq "@"} {
      set net [[find_pin [string range $ref 1 end]] getNet]
      dict set joins $name $pin [list net [$net getName]]
      # A spare that takes the place of a functional pin stands next to it.
      # Far-reaching nets (clock, scan enable, reset) tell nothing of the place.
      if {!$placed && [llength [$net getITerms]] <= 8} {
        dict lappend anchors $name [centre [[driver_of $net] getInst]]
      }
    } elseif {$ref in {high low}} {
      dict set joins $name $pin [list tie $ref]
    } elseif {[regexp {^\+(\w+)$} $ref -> word]} {
      dict set joins $name $pin [list new $word]
    } elseif {[regexp {^(\w+)/(\w+)$} $ref -> source output]} {
      dict set joins $name $pin [list spare $source $output]
    } else {
      error "eco: $name/$pin joins $ref, which names no net"
    }
  }
}

# The nearest idle spare of each kind, in the order of the list. A spare
# that joins only other spares stands near those chosen before it.
proc choose {refused {fixed {}}} {
  set chosen [dict create]
  set idle $::idle
  dict for {name spare} $fixed {
    dict for {kind spares} $idle {
      dict set idle $kind [lsearch -all -inline -not -exact $spares $spare]
    }
  }
  foreach {name kind pins} $::use {
    if {[dict exists $fixed $name]} {
      dict set chosen $name [dict get $fixed $name]
      continue
    }
    set points [expr {[dict exists $::anchors $name] ? [dict get $::anchors $name] : {}}]
    foreach {pin ref} $pins {
      lassign [dict get $::joins $name $pin] what source
      if {$what eq "spare" && [dict exists $chosen $source]} {
        lappend points [centre [$::block findInst [dict get $chosen $source]]]
      }
    }
    if {![llength $points]} {
      error "eco: nothing tells where $name should stand"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best {}
    foreach spare [expr {[dict exists $idle $kind] ? [dict get $idle $kind] : {}}] {
      if {$spare in $refused} {
        continue
      }
      lassign [centre [$::block findInst $spare]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "eco: no idle $kind spare is left for $name"
    }
    dict set idle $kind [lsearch -all -inline -not -exact [dict get $idle $kind] $best]
    dict set chosen $name $best
    puts [format "eco: %-13s %-5s %-20s %6.2f um from its logic" $name $kind $best [expr {$best_distance / double($::dbu)}]]
  }
  return $chosen
}

proc net_of {chosen outputs name what source {output {}}} {
  switch $what {
    net {
      return [$::block findNet $source]
    }
    new {
      set net [$::block findNet eco_$source]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$source]
        $net setSigType SIGNAL
      }
      return $net
    }
    tie {
      set net [$::block findNet spare_[group_of [$::block findInst [dict get $chosen $name]]]_[expr {$source eq "high" ? "hi" : "lo"}]]
      if {$net eq "NULL"} {
        error "eco: the group of $name has no $source tie net"
      }
      return $net
    }
    spare {
      if {![dict exists $outputs $source/$output]} {
        error "eco: $source/$output is no output of a used spare"
      }
      return [dict get $outputs $source/$output]
    }
  }
}

# a pin onto a net, with the hold on spares and tie nets lifted for it
proc join_pin {iterm net} {
  set unheld {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend unheld $object
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $unheld {
    $object setDoNotTouch 1
  }
  return $old
}

# The edit: a net for the output of each used spare, the spares' inputs from
# their tie nets to the functional nets, then the functional pins that change
# onto the new nets. Returns, for each used spare, the nets that it touched.
proc edit {chosen {done {}}} {
  set outputs [dict create]
  set touched [dict create]
  set unheld {}
  foreach {name kind pins} $::use {
    set inst [$::block findInst [dict get $chosen $name]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend unheld $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $pins [[$iterm getMTerm] getName]]} {
        set pin [[$iterm getMTerm] getName]
        set net [odb::dbNet_create $::block eco_${name}_[string tolower $pin]]
        $net setSigType SIGNAL
        $iterm connect $net
        dict set outputs $name/$pin $net
        dict lappend touched $name [$net getName]
      }
    }
  }
  foreach {name kind pins} $::use {
    set inst [$::block findInst [dict get $chosen $name]]
    foreach {pin ref} $pins {
      if {"$name/$pin" in $done} {
        continue
      }
      set net [net_of $chosen $outputs $name {*}[dict get $::joins $name $pin]]
      set old [join_pin [iterm_of [$inst getName] $pin] $net]
      if {$old ne "NULL"} {
        dict lappend touched $name [$old getName]
      }
      dict lappend touched $name [$net getName]
      puts "eco: [$inst getName]/$pin joins [$net getName]"
    }
  }
  foreach {pin source} $::rejoins {
    if {[string index $source 0] eq "+"} {
      set net [net_of $chosen $outputs {} new [string range $source 1 end]]
    } else {
      set net [net_of $chosen $outputs {} spare {*}[split $source /]]
    }
    set iterm [iterm_of {*}$pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach {name kind pins} $::use {
      if {[lindex [split $source /] 0] eq $name || $source in $pins} {
        dict lappend touched $name [$old getName] [$net getName]
      }
    }
    puts "eco: [join $pin /] leaves [$old getName] for [$net getName]"
  }
  foreach object $unheld {
    $object setDoNotTouch 1
  }
  return $touched
}

# Every net that the edit touched keeps what of its wires still serves: the
# incremental global route takes off the rest and the router joins the new
# pins. Nets whose wires stay within the ECO layers keep to them. A net with
# wires above them keeps its own layers, since a narrower range had the
# global route take those wires off (run r028).
# A clock tree's trunks lie above the ECO layers, and the router reaches a
# new sink from them unless it starts close to the tree's lower wires. Each
# join to a clock net is routed first and alone, and a spare that the router
# joins only from above is refused for the next nearest.
set refused {}
set fixed [dict create]
set done {}
foreach {name kind pins} $use {
  foreach {pin ref} $pins {
    lassign [dict get $joins $name $pin] what source
    if {$what ne "net" || [[$block findNet $source] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$block findNet $source]
    remember [list $source]
    set before [shapes_above $net $eco_top_layer]
    for {set attempt 1} {1} {incr attempt} {
      set spare [dict get [choose $refused $fixed] $name]
      eco_trial_begin
      global_route -start_incremental
      set tie [join_pin [iterm_of $spare $pin] $net]
      global_route -end_incremental
      detailed_route -output_drc [file join $out_dir eco_drc.rpt] -verbose 1
      if {[shapes_above $net $eco_top_layer] eq $before} {
        eco_trial_end 1
        puts "eco: $spare/$pin joins the clock net $source in attempt $attempt"
        dict set fixed $name $spare
        lappend done $name/$pin
        break
      }
      puts "eco: attempt $attempt to join $spare/$pin changed wires of $source above $eco_top_layer"
      eco_trial_end 0
      if {$attempt >= $eco_attempts} {
        error "eco: after $attempt attempts the router still joins $name/$pin to $source from above $eco_top_layer"
      }
      lappend refused $spare
    }
  }
}

for {set attempt 1} {1} {incr attempt} {
  set chosen [choose $refused $fixed]
  eco_trial_begin
  global_route -start_incremental
  set touched [edit $chosen $done]
  set rerouted [lsort -unique [concat {*}[dict values $touched]]]
  remember $rerouted
  set before [dict create]
  set held {}
  foreach name $rerouted {
    set net [$block findNet $name]
    dict set before $name [shapes_above $net $eco_top_layer]
    if {![llength [dict get $before $name]]} {
      lappend held $name
    }
  }
  puts "eco: attempt $attempt, [llength $rerouted] nets touched, [expr {[llength $rerouted] - [llength $held]}] with wires above $eco_top_layer keep their layers"
  eco_route_layers [get_nets $held] $eco_layers
  global_route -end_incremental
  detailed_route -output_drc [file join $out_dir eco_drc.rpt] -verbose 1

  # nets whose wires above the ECO layers changed, and the spares behind them
  set changed {}
  foreach name $rerouted {
    if {[shapes_above [$block findNet $name] $eco_top_layer] ne [dict get $before $name]} {
      lappend changed $name
    }
  }
  if {![llength $changed]} {
    eco_trial_end 1
    break
  }
  set blamed {}
  dict for {name nets} $touched {
    foreach net $changed {
      if {$net in $nets && [dict get $chosen $name] ni $blamed} {
        lappend blamed [dict get $chosen $name]
      }
    }
  }
  puts "eco: attempt $attempt changed wires above $eco_top_layer on $changed, through the spares $blamed"
  eco_trial_end 0
  if {$attempt >= $eco_attempts} {
    error "eco: after $attempt attempts the router still changes wires above $eco_top_layer on $changed"
  }
  lappend refused {*}$blamed
}
puts "eco: [llength $rerouted] nets rerouted in attempt $attempt: $rerouted"
# layers on which the wires of the touched nets changed
set changed_layers {}
dict for {name shapes} $original {
  set net [$block findNet $name]
  set now [expr {$net eq "NULL" ? {} : [net_shapes $net]}]
  foreach shape [concat [lmap shape $shapes {expr {$shape in $now ? [continue] : $shape}}] \
                   [lmap shape $now {expr {$shape in $shapes ? [continue] : $shape}}]] {
    lappend changed_layers {*}[lindex $shape 0]
  }
}
set tech_layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set changed_layers [lsort -command {apply {{a b} {expr {[lsearch $::tech_layers $a] - [lsearch $::tech_layers $b]}}}} [lsort -unique $changed_layers]]
puts "eco: wires of [dict size $original] nets touched, changed on the layers $changed_layers"

# router markers and nets left without wires stop the ECO
set markers [llength [lsearch -all [split [read [set channel [open [file join $out_dir eco_drc.rpt]]]][close $channel] "\n"] "*violation type:*"]]
set unrouted [lmap name $rerouted {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
puts "eco: $markers router violations, [llength $unrouted] rerouted nets without wires"
if {$markers > 0 || [llength $unrouted] > 0} {
  error "eco: the routed ECO has $markers router violations and nets without wires: $unrouted"
}

set channel [open [file join $out_dir paths.txt] w]
foreach {label mode words} $paths {
  set resolved {}
  foreach {option text} $words {
    if {[regexp {^(\w+)/(\w+)$} $text -> name pin] && [dict exists $chosen $name]} {
      set text [dict get $chosen $name]/$pin
    }
    lappend resolved $option $text
  }
  puts $channel [join [list $label $mode $resolved] \t]
}
close $channel
set channel [open [file join $out_dir registers.txt] w]
foreach {register name} $registers {
  puts $channel "$register [dict get $chosen $name]"
}
close $channel
write_db [file join $out_dir eco.odb]
write_def [file join $out_dir final.def]
write_verilog -remove_cells [list $tap_master FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*] [file join $out_dir final.v]

# the new paths on extracted wires, setup at SS and hold at FF
set rules [file join $platform_dir rcx_patterns.rules]
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules

# Slew on every pin of the touched nets at SS, against the Liberty limit less
# the flow's margin, as the repairs of the flow hold it.
set slew_limit [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}]
set worst_slew 0.0
set worst_pin {}
foreach name [dict keys $original] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "eco: worst slew on the touched nets %.1f ps at %s, limit %.1f ps" $worst_slew $worst_pin $slew_limit]
if {$worst_slew > $slew_limit} {
  error "eco: slew of $worst_slew ps at $worst_pin is over $slew_limit ps"
}

proc path_pins {chosen text} {
  if {[regexp {^(\w+)/(\w+)$} $text -> name pin] && [dict exists $chosen $name]} {
    return [get_pins [dict get $chosen $name]/$pin]
  }
  return [get_pins [string map {[ \\[ ] \\]} $text]]
}

proc path_slack {chosen label mode words} {
  set args {}
  foreach {option text} $words {
    lappend args $option [path_pins $chosen $text]
  }
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner {*}$args]
    if {![llength $ends]} {
      error "eco: no path $label"
    }
    set end [lindex $ends 0]
    lappend slacks [format %.1f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]
  }
  if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  puts [format "eco: path %-28s setup %7s ps at %s, hold %7s ps at %s" $label {*}$slacks]
}

foreach {label mode words} $paths {
  path_slack $chosen $label $mode $words
}
