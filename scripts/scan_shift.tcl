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
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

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
foreach inst [$block getInsts] {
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set length 0
  set last {}
  set problem {}
  while {$problem eq {}} {
    set next {}
    foreach entry [reach $net $inverted] {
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

# every scan flop on a chain
set loose [lmap {flop chain} $scan_flops {if {$chain eq {}} {$flop getName} else continue}]
verdict flops [expr {[llength $loose] == 0}] \
  "[expr {[dict size $scan_flops] - [llength $loose]}] of [dict size $scan_flops] scan flops on chains[expr {[llength $loose] ? ", first loose [lindex $loose 0]" : ""}]"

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
