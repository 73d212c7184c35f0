source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

# The SDFH twin has one more input pair, so the master cannot simply be swapped:
# each flop is made again under its own name with the same D, CLK and QN nets.
# With SE low the twin is the same function (QN = !D). Until the chains are
# stitched, each flop shifts its own QN back into SI.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin $master_name]
  if {$twin_name eq $master_name} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

# every flop left must be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan swap: $swapped flops now SDFH, SE on scan_en"

save_stage scan_swap
