source [file join [file dirname [info script]] route_config.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

read_db $results/8_route.odb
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
set_dont_use $::env(DONT_USE_CELLS)
extract_routed_wires $platform/rcx_patterns.rules

# VIOLATIONS
# The routed database is judged on its extracted wires. The ECO edits it only
# where an endpoint misses its margin or a pin breaks a slew, capacitance or
# fanout limit, so a clean route passes through unchanged.
proc worst_slacks {} {
  set worst_setup ""
  set worst_hold ""
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    if {$setup eq "" || $hold eq ""} { error "no slack found for scene $scene" }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
  return [list $worst_setup $worst_hold]
}
lassign [worst_slacks] worst_setup worst_hold
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical_misses [regexp -all {\(VIOLATED\)} $electrical]
set setup_short [expr {$worst_setup < $::env(ECO_SETUP_MARGIN)}]
set hold_short [expr {$worst_hold < $::env(ECO_HOLD_MARGIN)}]
puts [format "ECO input: setup %.1f ps (margin %s), hold %.1f ps (margin %s), %d electrical violations" \
  $worst_setup $::env(ECO_SETUP_MARGIN) $worst_hold $::env(ECO_HOLD_MARGIN) $electrical_misses]

# Cell, master, place and nets of every instance, to find what the repair touched.
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

# Hold endpoints under the margin in any scene, with their worst slack.
proc hold_short_pins {margin} {
  set pins [dict create]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    with_output_to_variable text [list report_checks -path_delay min -scene $scene -format end \
      -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    foreach line [split $text \n] {
      if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line - pin slack]} {
        if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
      }
    }
  }
  return $pins
}

# Setup slack of one endpoint over every scene.
proc setup_slack_at {pin} {
  set worst ""
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    with_output_to_variable text [list report_checks -path_delay max -scene $scene -format end \
      -to [get_pins $pin]]
    foreach {- value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  return $worst
}

# REPAIR
# The hold repair reworks whole fan-in cones: here it added 1,289 buffers to
# lift one endpoint by 2 ps. So the last hold misses are mended one pin at a
# time, with a buffer in front of each endpoint under the margin whose setup
# slack can take its delay, and a round is repeated on the new wires.
set rounds 0
while {$setup_short || $hold_short || $electrical_misses} {
  if {[incr rounds] > $::env(ECO_ROUNDS)} {
    puts "ECO: still short after $::env(ECO_ROUNDS) rounds"
    break
  }
  set block [ord::get_db_block]
  set before [instance_state]

  global_route -start_incremental
  if {$electrical_misses} { repair_design }
  if {$setup_short} { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) }
  if {$hold_short} {
    set inserted 0
    dict for {pin slack} [hold_short_pins $::env(ECO_HOLD_MARGIN)] {
      set setup [setup_slack_at $pin]
      if {$setup eq "" || $setup < $::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_BUFFER_SETUP)} {
        puts "ECO: $pin holds $slack ps but has only $setup ps of setup, left as it is"
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
        -buffer_name hold_eco -net_name hold_eco_net
      incr inserted
      puts "ECO: buffer in front of $pin, hold $slack ps, setup $setup ps"
    }
    if {!$inserted} {
      puts "ECO: no hold endpoint could take a buffer"
      break
    }
  }
  detailed_placement
  check_placement -verbose

  # A net keeps its wires unless one of its cells is new, gone, resized or
  # moved; those nets are stripped and routed again.
  set after [instance_state]
  set touched [dict create]
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    foreach net [lindex $entry 2] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 2] { dict set touched $net 1 }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $entry 2] { dict set touched $net 1 }
    }
  }
  set stripped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, $stripped nets to route again"
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
  detailed_route -output_drc $reports/9_eco_drc.rpt {*}[route_options]
  check_routed_wiring
  extract_routed_wires $platform/rcx_patterns.rules

  lassign [worst_slacks] worst_setup worst_hold
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical_misses [regexp -all {\(VIOLATED\)} $electrical]
  set setup_short [expr {$worst_setup < $::env(ECO_SETUP_MARGIN)}]
  set hold_short [expr {$worst_hold < $::env(ECO_HOLD_MARGIN)}]
  puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d electrical violations" \
    $rounds $worst_setup $worst_hold $electrical_misses]
}
if {$rounds == 0} {
  puts "ECO: no endpoint below its margin and no electrical violation, the routed database is kept as it is"
}

report_stage 9_eco $reports
write_db $results/9_eco.odb
