source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

read_db $results/2_scan.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc [mode_sdc func]
source $::env(SET_RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $results/3_gplace.odb
write_def $results/3_gplace.def
