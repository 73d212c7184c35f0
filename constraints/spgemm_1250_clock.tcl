# core period of the 1.25 GHz speed grade, in ps
set core_period 800
