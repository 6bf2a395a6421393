source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

foreach name {MTBF_DEF MTBF_SPEF MTBF_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {MTBF_DEF MTBF_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is not readable"
  }
}
set spef $::env(MTBF_SPEF)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MTBF_DEF)

set libs [concat [corner_libs SS] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]]
foreach lib $libs {
  read_liberty $lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc -mode func [mode_sdc func]
define_scene func_slow -mode func -liberty $libs
set_propagated_clock [all_clocks]
read_spef $spef
check_annotation $spef

# FIRST TO SECOND STAGE
# The setup path from each first stage to its second stage, at SS with the
# derates and uncertainty of sign-off. Its slack is the time that the first
# stage may take beyond its nominal clock to output. Times are in ps.
set first_stages [get_cells -quiet *_sync.stage1_q*]
if {![llength $first_stages]} {
  error "no synchronizer first stage (*_sync.stage1_q*) in $::env(MTBF_DEF)"
}

proc report_figure {text name pattern} {
  if {![regexp -line $pattern $text -> value]} {
    error "no $name in the report:\n$text"
  }
  return $value
}

set rows [list [join {synchronizer cell second_cell clock period slack path_delay setup skew uncertainty} \t]]
foreach first $first_stages {
  set first_name [get_full_name $first]
  set second_name [string map {stage1_q stage2_q} $first_name]
  if {![llength [get_cells -quiet $second_name]]} {
    error "$first_name has no second stage $second_name"
  }
  set cell [get_property $first ref_name]
  set second_cell [get_property [get_cells $second_name] ref_name]

  with_output_to_variable text [list report_checks -scene func_slow -path_delay max -from $first_name/CLK \
    -to $second_name/D -format full -digits 2]
  puts $text
  set clock [report_figure $text clock {^Endpoint:.*\n.*clocked by (\S+)\)}]
  set period [get_property [get_clocks $clock] period]
  set latencies [regexp -all -line -inline {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  if {[llength $latencies] != 4} {
    error "no launch and capture latency for $first_name:\n$text"
  }
  lassign [lmap {- value} $latencies {set value}] launch capture
  # The report leaves out a reconvergence pessimism of zero.
  set pessimism 0.0
  regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> pessimism
  set arrival [report_figure $text "data arrival" {^\s*([-0-9.]+)\s+data arrival time}]
  set setup [report_figure $text "setup time" {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time}]
  set uncertainty [report_figure $text uncertainty {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty}]
  set slack [report_figure $text slack {^\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)}]

  set synchronizer [join [lrange [split $first_name .] 0 end-1] .]
  lappend rows [join [list $synchronizer $cell $second_cell $clock [format %.2f $period] $slack \
    [format %.2f [expr {$arrival - $launch}]] [format %.2f [expr {-$setup}]] \
    [format %.2f [expr {$launch - $capture - $pessimism}]] [format %.2f [expr {-$uncertainty}]]] \t]
}

set file [open $::env(MTBF_PATHS) w]
puts $file [join $rows \n]
close $file
puts "[expr {[llength $rows] - 1}] synchronizers written to $::env(MTBF_PATHS)"
