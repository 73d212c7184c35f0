source [file join [file dirname [info script]] .. flow common.tcl]

set chain_count 16
set apb_chain 15
set length_spread 0.01

set failures 0
proc verdict {item ok text} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The pins that a net reaches through buffers and inverters, as a list of
# {iterm-or-port inverted}; repeaters that lead nowhere else are passed over.
proc reach {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port:[$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flip [string match *INV* [[$inst getMaster] getName]]
          lappend found {*}[reach [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {[regexp {^DLL} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"
              && [[$inst findITerm Q] getNet] ne "NULL"} {
      # a lockup latch passes the bit on, not inverted
      lappend ::lockups_met $inst
      lappend found {*}[reach [[$inst findITerm Q] getNet] $inverted]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}
set lockups_met {}

# clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return {}
}

# scan flops and enables
set scan_flops [dict create]
set enables 0
set spare_flops 0
foreach inst [$block getInsts] {
  # spare flops stay off the chains with their pins tied
  if {[idle_spare $inst]} {
    if {[$inst findITerm SI] ne "NULL"} {
      incr spare_flops
    }
    continue
  }
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst {}
  }
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}

# scan_en reaches every SE pin, not inverted
set enabled 0
set wrong {}
foreach entry [reach [[$block findBTerm scan_en] getNet] 0] {
  lassign $entry iterm inverted
  if {[string match port:* $iterm] || [[$iterm getMTerm] getName] ne "SE" || $inverted} {
    lappend wrong $entry
  } else {
    incr enabled
  }
}
verdict enable [expr {$enabled == $enables && [llength $wrong] == 0}] \
  "scan_en reaches $enabled of $enables SE pins, [llength $wrong] other pins"

# Each chain is followed from its scan_in through SI and QN to its scan_out.
# Every flop inverts, so the data at scan_out is the data shifted in N cycles
# earlier, inverted when N plus the inverters on the way is odd.
set lengths {}
set lockups 0
set wrong_lockups 0
set first_wrong_lockup {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set length 0
  set last {}
  set problem {}
  while {$problem eq {}} {
    set next {}
    set ::lockups_met {}
    set hop [reach $net $inverted]
    # A lockup latch on the hop must be open while the clock is low and
    # clocked from the net of the flop that launches into it.
    foreach latch $::lockups_met {
      incr lockups
      if {$last eq {} || [[$latch findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        incr wrong_lockups
        if {$first_wrong_lockup eq {}} {
          set first_wrong_lockup "[$latch getName] on chain $chain is not clocked from the net of [expr {$last eq {} ? "a flop" : [$last getName]}]"
        }
      }
    }
    foreach entry $hop {
      lassign $entry iterm flip
      if {[string match port:scan_out* $iterm] || (![string match port:* $iterm] && [[$iterm getMTerm] getName] eq "SI")} {
        lappend next $entry
      }
    }
    if {[llength $next] != 1} {
      set problem "forks or breaks after [expr {$last eq {} ? "scan_in" : [$last getName]}] into [llength $next] scan pins"
      break
    }
    lassign [lindex $next 0] iterm inverted
    if {[string match port:* $iterm]} {
      if {$iterm ne "port:scan_out\[$chain\]"} {
        set problem "ends at [string range $iterm 5 end]"
      }
      break
    }
    set flop [$iterm getInst]
    if {![dict exists $scan_flops $flop]} {
      set problem "reaches [$flop getName], which is no scan flop"
      break
    }
    if {[dict get $scan_flops $flop] ne {}} {
      set problem "meets [$flop getName] again, already on chain [dict get $scan_flops $flop]"
      break
    }
    dict set scan_flops $flop $chain
    lappend order($chain) $flop
    set flop_clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      set problem "holds [$flop getName] on $flop_clock"
      break
    }
    incr length
    set last $flop
    set inverted [expr {!$inverted}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "stops at [$flop getName], whose QN is open"
    }
  }
  if {$problem eq {} && $last ne {} && [regexp {sync[^.]*\.first_stage} [string map {\\ {}} [$last getName]]]} {
    set problem "ends on the synchronizer first stage [$last getName]"
  }
  verdict chain_$chain [expr {$problem eq {} && $length > 0}] \
    [expr {$problem eq {} ? "$length flops on $clock, scan_out [expr {$inverted ? "inverted" : "true"}]" : $problem}]
  lappend lengths $length
}

# every latch of the layout is a lockup latch on a chain
set latches 0
foreach inst [$block getInsts] {
  if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} {
    incr latches
  }
}
verdict lockups [expr {$wrong_lockups == 0 && $latches == $lockups}] \
  "$lockups lockup latches on the chains, $latches latches in the layout, $wrong_lockups on the wrong clock[expr {$wrong_lockups ? " ($first_wrong_lockup)" : ""}]"

# every scan flop on a chain
set loose [lmap {flop chain} $scan_flops {if {$chain eq {}} {$flop getName} else continue}]
verdict flops [expr {[llength $loose] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $loose]}] of [dict size $scan_flops] scan flops on chains[expr {[llength $loose] ? ", first loose [lindex $loose 0]" : ""}], $spare_flops spare flops apart"

# The chains are stitched by clock net: the flops of one leaf net of the tree
# stand in one run of a chain, so a net is met once in each chain that holds
# it. A synchronizer's second stages follow their first stage wherever their
# own clock net is, and are passed over.
set runs 0
set crossings 0
set broken_runs 0
set first_broken {}
set nets [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set counted [dict create]
  set hop_net {}
  set run_net {}
  foreach flop [expr {[info exists order($chain)] ? $order($chain) : {}}] {
    set net [[$flop findITerm CLK] getNet]
    if {$hop_net ne {} && $net ne $hop_net} {
      incr crossings
    }
    set hop_net $net
    if {[regexp {sync[^.]*\.data_out} [string map {\\ {}} [$flop getName]]]} {
      continue
    }
    if {$net ne $run_net} {
      incr runs
      dict set nets $net 1
      if {[dict exists $counted $net]} {
        incr broken_runs
        if {$first_broken eq {}} {
          set first_broken "[$net getName] again at [$flop getName] in chain $chain"
        }
      }
      dict set counted $net 1
    }
    set run_net $net
  }
}
verdict runs [expr {$broken_runs == 0 && $runs > 0}] \
  "[dict size $nets] clock nets in $runs runs, $crossings hops join two nets, $broken_runs runs of a net already met in its chain[expr {$broken_runs ? " ($first_broken)" : ""}]"

# core chains of equal length
set core_lengths [lreplace $lengths $apb_chain $apb_chain]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict balance [expr {$longest - $shortest <= max(8, $length_spread * $longest)}] \
  "clk chains of $shortest to $longest flops"

if {$failures > 0} {
  puts "scan shift: $failures checks failed"
  exit 1
}
puts "scan shift: all chains pass"
