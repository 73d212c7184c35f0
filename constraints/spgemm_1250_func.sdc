# functional mode of the 1.25 GHz speed grade
source [file join [file dirname [info script]] spgemm_1250_clock.tcl]
source [file join [file dirname [info script]] spgemm_func.sdc]
