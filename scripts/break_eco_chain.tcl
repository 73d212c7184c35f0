# A broken copy of the ECO layout, for the scan checks to fail on: the chain
# hop that the ECO cut is joined again past the spare flop that it used, so
# that this functional flop is left off every chain. Writes BROKEN_DEF and
# BROKEN_NETLIST.
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# spare flops whose QN leads to a scan input
set broken {}
foreach inst [$block getInsts] {
  if {![is_spare [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set qn [[$inst findITerm QN] getNet]
  set before [[$inst findITerm SI] getNet]
  if {$qn eq "NULL" || $before eq "NULL"} {
    continue
  }
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $before
      lappend broken [$inst getName]
      puts "break eco chain: [[$iterm getInst] getName]/SI back on [$before getName], past [$inst getName]"
    }
  }
}
if {![llength $broken]} {
  error "no spare flop of the layout is on a chain"
}
write_def $::env(BROKEN_DEF)
write_verilog -remove_cells [list $tap_master FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*] $::env(BROKEN_NETLIST)
