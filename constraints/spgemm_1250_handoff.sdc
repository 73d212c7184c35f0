# functional mode of the 1.25 GHz speed grade for the timing views of the block

# The functional constraints are read with set_driving_cell turned off, so
# that the views leave the input ports undriven. The chip times its own
# driver into each input.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] spgemm_1250_func.sdc]
} finally {
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
}
