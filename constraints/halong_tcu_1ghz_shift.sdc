# The 1 GHz speed grade shifts as release 1.0 does, and bounds its functional
# ports by its own core_clk period.
set speed_grade 1ghz
source [file join [file dirname [info script]] halong_tcu_shift.sdc]
