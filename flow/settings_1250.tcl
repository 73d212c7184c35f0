# 1.25 GHz speed grade

# The pass-through's valid gate takes thru_in_valid into its enable, and the
# tree clocked it 270 ps ahead of the mean arrival that the port budget
# counts from, which left the port 33 ps short at 800 ps (run r032).
set port_gates_down 1

# The neighbours see the same block: every signal pin where release 1.2 has it.
set released_pins [file join [file dirname [info script]] released_pins.def]
