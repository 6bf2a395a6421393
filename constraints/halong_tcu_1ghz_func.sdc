# The 1 GHz speed grade takes the functional constraints at its own period
# and budgets.
set speed_grade 1ghz
source [file join [file dirname [info script]] halong_tcu_func.sdc]
