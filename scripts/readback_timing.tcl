set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(READBACK_DIR)
set top $::env(DESIGN_NAME)

# The model's figures must come within this of the block's own. It is less
# than the hold uncertainty of 8 ps, and leaves room for the 2 ps that the
# model's lumped clock pin was seen to add.
set tolerance 5.0

# one port of each interface
set ports {
  {A in} a_in_data[0] input
  {A in} a_in_ready output
  {B fill} b_fill_data[0] input
  {B request} b_req_valid output
  {pass-through} thru_in_data[0] input
  {pass-through} thru_out_data[0] output
  {C out} c_out_data[0] output
  {C out} c_out_ready input
  APB psel input
  APB prdata[0] output
  APB pready output
}

# Setup is the time before the capturing edge by which the data must reach the
# port, and hold the time after the launching edge for which it must stay.
# Both count from the edge at the clock port and hold the clock uncertainty. A
# clock-to-output time is the arrival at the port. An input's figure starts at
# the port itself, after its driving cell, whose delay differs between the
# block's extracted input net and the model's pin capacitance.
proc figure {port direction check} {
  set delay [expr {$check in {setup max} ? "max" : "min"}]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
  }
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [$end slack]
  if {$direction eq "output"} {
    return [expr {[$end data_arrival_time] * 1e12}]
  }
  set arrival [[[$end path] start_path] arrival]
  if {$check eq "setup"} {
    set period [get_property [get_clocks [get_name [$end target_clk]]] period]
    return [expr {$period - ($slack + $arrival) * 1e12}]
  }
  expr {($arrival - $slack) * 1e12}
}

proc checks {direction} {
  expr {$direction eq "input" ? {setup hold} : {max min}}
}

foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}

switch $step {
  block {
    read_db [file join $::env(RESULTS_DIR) eco.odb]
    read_spef [file join $handoff_dir $top.spef]
    read_sdc [file join $handoff_dir ${top}_func.sdc]

    set record [open [file join $out_dir block_$corner.txt] w]
    foreach {interface port direction} $ports {
      foreach check [checks $direction] {
        set value [figure $port $direction $check]
        if {$value eq ""} {
          error "readback_timing: no path at $port for $check at $corner"
        }
        puts $record [list $port $check [format %.2f $value]]
      }
    }
    close $record
  }
  model {
    read_liberty [file join $handoff_dir ${top}_$corner.lib]
    read_verilog [file join [file dirname [info script]] readback_timing.v]
    link_design ${top}_timing_top

    set cell [get_lib_cells ${top}_$corner/$top]
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    set combinational [expr {[dict exists $roles combinational] ? [dict get $roles combinational] : 0}]

    # The top takes the block's own clocks, port delays, drivers, loads and
    # derates for the ports that it has. A port delay counts from the clock
    # port here, because the reference pin lies inside the block. The model's
    # delay arcs are nominal while its setup and hold arcs already hold the
    # block's derates, so the top must derate delays as the block does.
    set file [open [file join $handoff_dir ${top}_func.sdc]]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set applied 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)} $line -> command]} continue
      if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load set_driving_cell set_timing_derate}} continue
      regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
      if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} continue
      set present 1
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        if {![llength [get_ports -quiet $name]]} {
          set present 0
        }
      }
      if {$present} {
        eval $line
        incr applied
      }
    }

    set file [open [file join $out_dir block_$corner.txt]]
    set block_figures {}
    foreach line [split [string trim [read $file]] \n] {
      lassign $line port check value
      dict set block_figures $port $check $value
    }
    close $file

    set failures 0
    set table [open [file join $out_dir timing_$corner.txt] w]
    foreach {interface port direction} $ports {
      foreach check [checks $direction] {
        set block_value [dict get $block_figures $port $check]
        set value [figure $port $direction $check]
        if {$value eq ""} {
          puts $table "FAIL $corner $port $check: the model has no path"
          incr failures
          continue
        }
        set difference [expr {$value - $block_value}]
        set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL"}]
        if {$verdict ne ""} {
          incr failures
        }
        puts $table [format "%-4s %-6s %-13s %-16s %-5s %9.2f %9.2f %+10.2f" $verdict $corner $interface $port $check $value $block_value $difference]
      }
    }
    puts $table "readback_timing $corner: [dict size $roles] kinds of arc in cell $top, $combinational combinational, $applied constraint lines of the block taken, tolerance $tolerance ps, $failures failures"
    close $table

    set file [open [file join $out_dir timing_$corner.txt]]
    puts -nonewline [read $file]
    close $file
    if {$failures} {
      exit 1
    }
  }
  default {
    error "no read-back step $step"
  }
}
