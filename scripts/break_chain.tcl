# A broken copy of the routed layout, for the scan checks to fail on: the SI
# pin of one flop in the middle of a chain is taken off the chain and tied to
# the flop's own QN, so that the chain stops there and the rest of it hangs
# loose. Writes BROKEN_DEF and BROKEN_NETLIST.
source [file join [file dirname [info script]] .. flow common.tcl]

set chain 3
set position 900

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# the flop at the position, counted from scan_in through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne {}} {
        return $found
      }
    } elseif {[regexp {^DLL} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      # a lockup latch
      set found [next_flop [[$inst findITerm Q] getNet]]
      if {$found ne {}} {
        return $found
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return {}
}
set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
for {set step 1} {$step < $position && $flop ne {}} {incr step} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
if {$flop eq {}} {
  error "chain $chain has fewer than $position flops"
}
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
puts "break chain: SI of [$flop getName], flop $position of chain $chain, now on its own QN"
write_def $::env(BROKEN_DEF)
write_verilog -remove_cells [list $tap_master FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*] $::env(BROKEN_NETLIST)
