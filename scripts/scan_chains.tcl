lassign $argv netlist_file table_file

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# instances, their pins and the loads of each net
set output_pins {Y QN Q GCLK H L CON SN}
set chain_count 0
foreach statement [split $text ";"] {
  set statement [string trim [regsub -all {//[^\n]*} $statement {}]]
  if {[regexp {^input\s+\[(\d+):(\d+)\]\s+scan_in$} $statement -> high low]} {
    set chain_count [expr {$high - $low + 1}]
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name pins]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  set masters($name) $master
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
    set net [string trim $net]
    set nets($name,$pin) $net
    if {$pin in $output_pins} {
      set drivers($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
}
if {$chain_count == 0} {
  puts "scan chains: $netlist_file has no scan_in port"
  exit 1
}

proc is_repeater {name} {
  regexp {^(BUF|HB|INV|CKINV)} $::masters($name)
}

# SI pins and scan_out ports behind a net, through buffers and inverters, as
# {instance-or-port inverters}
proc reach {net inverters} {
  set found {}
  if {[regexp {^scan_out\[\d+\]$} $net]} {
    lappend found [list port:$net $inverters]
  }
  if {![info exists ::loads($net)]} {
    return $found
  }
  foreach load $::loads($net) {
    lassign $load name pin
    if {$pin eq "SI"} {
      lappend found [list $name $inverters]
    } elseif {$pin eq "A" && [is_repeater $name] && [info exists ::nets($name,Y)]} {
      set flip [string match *INV* $::masters($name)]
      lappend found {*}[reach $::nets($name,Y) [expr {$inverters + $flip}]]
    } elseif {$pin eq "D" && [regexp {^DLL} $::masters($name)] && [info exists ::nets($name,Q)]} {
      # a lockup latch passes the shifted bit on, not inverted, within the cycle
      lappend found {*}[reach $::nets($name,Q) $inverters]
    }
  }
  return $found
}

# clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set port {}
  if {$net in {clk pclk}} {
    set port $net
  } elseif {[info exists ::drivers($net)]} {
    set name [lindex $::drivers($net) 0]
    foreach pin {CLK A} {
      if {[info exists ::nets($name,$pin)]} {
        set port [clock_port $::nets($name,$pin)]
        break
      }
    }
  }
  set ::sources($net) $port
  return $port
}

# spare flops, named as such and clocked from their group's tie, stay apart
set scan_flops [lsort [lmap name [array names masters] {
  if {[string match SDFH* $masters($name)] && !([regexp {^spare_\d+_} $name] && [regexp {^spare_\d+_lo$} $nets($name,CLK)])} {set name} else continue
}]]
set spare_flops [lsort [lmap name [array names masters] {
  if {[string match SDFH* $masters($name)] && [regexp {^spare_\d+_} $name] && [regexp {^spare_\d+_lo$} $nets($name,CLK)]} {set name} else continue
}]]

# Each chain is followed from its scan_in through SI and QN. A chain that
# breaks, forks or ends at another port keeps the flops counted up to there
# and a status other than ok, so the bench still shifts it and reports it.
set table {}
set placed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set flops 0
  set inverters 0
  set clocks {}
  set status ok
  set note {}
  while 1 {
    set next [reach $net 0]
    if {[llength $next] != 1} {
      set status [expr {[llength $next] ? "forked" : "broken"}]
      set note "$net reaches [llength $next] scan pins"
      break
    }
    lassign [lindex $next 0] target through
    incr inverters $through
    if {[string match port:* $target]} {
      set port [string range $target 5 end]
      if {$port ne "scan_out\[$chain\]"} {
        set status misrouted
        set note "ends at $port"
      }
      break
    }
    if {![string match SDFH* $masters($target)]} {
      set status broken
      set note "reaches $target ($masters($target))"
      break
    }
    if {[info exists member($target)]} {
      set status looped
      set note "meets $target again, already on chain $member($target)"
      break
    }
    set member($target) $chain
    incr flops
    incr placed
    set clock [clock_port $nets($target,CLK)]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {![info exists nets($target,QN)]} {
      set status broken
      set note "$target has no QN net"
      break
    }
    set net $nets($target,QN)
  }
  if {[llength $clocks] > 1} {
    set status mixed
    set note "flops on [join $clocks { and }]"
  }
  set clock [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne {} ? [lindex $clocks 0] : "none"}]
  lappend table "$chain $clock $flops $inverters $status"
  puts "chain $chain: $flops flops on $clock, $inverters inverters, $status[expr {$note ne {} ? ", $note" : ""}]"
}
puts "scan chains: $placed of [llength $scan_flops] scan flops on $chain_count chains, [llength $spare_flops] spare flops apart"

set channel [open $table_file w]
puts $channel [join $table \n]
close $channel
