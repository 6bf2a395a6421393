source [file join [file dirname [info script]] route_config.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

read_db $results/6_cts.odb
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Each mode needs its scenes before the port budgets can find the tree, so
# its constraints are read a second time.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode [mode_sdc $mode]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $mode [mode_sdc $mode]
}
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/7_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_groute_before_repair $reports

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
report_port_registers $reports/7_groute_port_registers.rpt
balance_port_registers $::env(PORT_REGISTER_SPREAD) -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_after_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage 7_groute $reports

write_db $results/7_groute.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt {*}[route_options]
check_routed_wiring

write_db $results/8_route.odb
write_def $results/8_route.def

# ROUTED TIMING
extract_routed_wires $platform/rcx_patterns.rules
report_stage 8_route $reports
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
report_macro_advances $macro_names $reports/8_route_macro_advance.rpt
report_port_registers $reports/8_route_port_registers.rpt
