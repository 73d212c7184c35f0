# ports of spgemm by interface, shared by the mode constraints

# a nonzeros
set a_inputs {a_in_valid a_in_data* a_in_last}
set a_outputs {a_in_ready}

# b request and b fill
set b_inputs {b_req_ready b_fill_valid b_fill_data* b_fill_leaf* b_fill_slot* b_fill_count* b_fill_last b_fill_end}
set b_outputs {b_req_valid b_req_row* b_req_start* b_req_leaf* b_req_slot* b_fill_ready}

# c out
set c_inputs {c_out_ready}
set c_outputs {c_out_valid c_out_data* c_out_last}

# pass-through
set thru_inputs {thru_in_valid thru_in_data*}
set thru_outputs {thru_out_valid thru_out_data*}

# apb
set apb_inputs {paddr* psel penable pwrite pwdata* pstrb* pprot*}
set apb_outputs {pready prdata* pslverr}

# Chain 15 is stitched through the pclk flops and chains 0 to 14 through the
# clk flops, so each scan pin is timed against the clock of its chain.
set apb_chain 15
set scan_core_inputs {scan_en}
set scan_core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $apb_chain} {
    lappend scan_core_inputs "scan_in\[$chain\]"
    lappend scan_core_outputs "scan_out\[$chain\]"
  }
}
set scan_apb_inputs [list "scan_in\[$apb_chain\]"]
set scan_apb_outputs [list "scan_out\[$apb_chain\]"]

# budget of one interface against the mean clock arrival at its registers
proc port_budget {reference delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}
