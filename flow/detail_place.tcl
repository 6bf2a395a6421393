source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

read_db $results/4_spare.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc [mode_sdc func]
source $::env(SET_RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max

# PORT BUFFERS
# Port buffers and electrical repair take LVT cells. SLVT is left to timing
# repair, which keeps its share of the cells small.
set_dont_use {*_SL}

# The scan clocks are plain inputs in func mode. They are kept free of port
# buffers so that the tree builder finds them as they are in shift mode.
set scan_clocks [get_nets scan_clk_*]
set_dont_touch $scan_clocks
buffer_ports -inputs -outputs
unset_dont_touch $scan_clocks

# scan_en is held by case analysis, which buffer_ports passes over, and it
# fans out to every scan flop and clock gate.
set scan_en_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
if {[llength $scan_en_loads] > 1} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_port
}

# DESIGN REPAIR
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
unset_dont_use {*_SL}

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# TIMING REPAIR
if {[sta::worst_slack -max] < $::env(PLACE_SETUP_MARGIN)} {
  source $::env(ROUTE_HOOKS)
  keep_port_buffers
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

  # Repair can leave loads on an input port's own net beside its buffer, as
  # it did on tap_trst_n. Each such port gets a buffer in front of all its
  # loads again. Clock ports get their tree later.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_clk_* $name] || $name eq "scan_en"} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} continue
    set label [regsub -all {[^A-Za-z0-9_]} $name _]_port
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name $label -net_name $label
    puts "Port $name: [llength $loads] loads behind a buffer again"
  }
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
}
check_placement -verbose

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout} -digits 1 > $::env(REPORTS_DIR)/5_place_setup_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_place_electrical.rpt
report_checks -path_delay max -group_path_count 1 -fields {fanout}

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
