source [file join [file dirname [info script]] route_config.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $results/final.def
check_placement -verbose

# FINAL VIEWS
write_db $results/final.odb
write_verilog -remove_cells [lmap cell $::env(FILL_CELLS) {list $cell}] $results/final.v

# TIMING
# The same scenes and extraction as the ECO stage of the layout flow, so the
# figures compare with route-10's.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode [mode_sdc $mode]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $mode [mode_sdc $mode]
}
extract_routed_wires $platform/rcx_patterns.rules

set file [open $results/eco1_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file
set eco_pins {}
foreach name $eco_nets {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend eco_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set out [open $reports/eco1_timing.rpt w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts $out [format "%-12s worst setup %8.1f ps  worst hold %8.1f ps" $scene \
    [scene_slack $scene max] [scene_slack $scene min]]
}
puts $out "\nPaths through the ECO's input pins, worst of each scene:"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -scene $scene \
      -through $eco_pins -format full -digits 1]
    puts $out "== $scene $side\n$text"
  }
}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $out "\nElectrical violators:\n$electrical"
close $out
exec grep -E "worst setup" $reports/eco1_timing.rpt >@ stdout
puts "electrical violations: [regexp -all {\(VIOLATED\)} $electrical]"
report_stage eco1 $reports
