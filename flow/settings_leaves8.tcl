# eight-leaf derivative

# The outline comes from the sizing rule of flow/settings.tcl on the
# derivative's own netlist, until its first full pass fixes it.
set frozen_core {}
