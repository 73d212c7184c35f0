# eight-leaf derivative

# core rows and sites that the sizing rule of flow/settings.tcl gave the
# derivative's netlist at its first full pass (run r037), fixed from then on
set frozen_core {788 5905}

# The pass-through's valid gate takes thru_in_valid into its enable, and with
# the tree's early clock at the gate its gating check was the worst setup path
# of the first pass, +9.6 ps at SS (run r037), as in the 1.25 GHz grade.
set port_gates_down 1
