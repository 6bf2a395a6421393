source [file join [file dirname [info script]] .. flow config.tcl]

set view $::env(MODEL_CHECK_VIEW)
set run $::env(MODEL_CHECK_RUN)
set handoff $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
lassign [split $run _] mode corner
set corner [string toupper $corner]
if {$view ni {flat model} || $mode ni {func shift} || $corner ni {SS FF}} {
  error "no model check for view $view and run $run"
}

# DESIGN
# The flat run takes the routed netlist itself as the top: the wrapper of
# the model run only joins each port to a top port of the same name.
if {$view eq "flat"} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $handoff/$top.v
  link_design $top
  read_spef $handoff/$top.spef
} else {
  read_liberty $::env(MODEL_CHECK_LIB)
  read_verilog $::env(MODEL_CHECK_TOP)
  link_design model_top
}

# CONSTRAINTS
# The flat run reads the copies of the constraints that its model was timed
# from. The clocks are ideal while they are read, so each port budget is
# taken from the clock at its port and not from a register inside, which the
# model does not have. The top's constraints are the ones of these that name
# only ports and clocks, without the derates that the model already holds.
if {$view eq "flat"} {
  set sdc_name $top
  if {[info exists ::env(SDC_NAME)] && $::env(SDC_NAME) ne ""} {
    set sdc_name $::env(SDC_NAME)
  }
  read_sdc $handoff/model_sdc/$run/${sdc_name}_$mode.sdc
  set written $::env(MODEL_CHECK_SDC).all
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set kept {}
  foreach command [split $text \n] {
    if {[regexp {^\s*(#|$|current_design\M)} $command]} {
      continue
    }
    if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)\M|^\s*set_timing_derate\M} $command]} {
      continue
    }
    lappend kept $command
  }
  set channel [open $::env(MODEL_CHECK_SDC) w]
  puts $channel [join $kept \n]
  close $channel
} else {
  read_sdc $::env(MODEL_CHECK_SDC)
}
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose SE is held at
# 1, which leaves the registers behind the gates untimed in shift mode. Once
# the top's constraints are written, the flat run holds scan_en at 1 on the
# scan flops alone, so that those chains are timed as the model has them.
if {$view eq "flat" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# ARCS FROM HELD PINS
# The timer keeps the arcs of a pin held by a case value out of the paths
# but still merges their slews into the gate's output, and the router that
# wrote the models does not. A held pin never switches, so the flat run
# disables its arcs into outputs that still switch.
if {$view eq "flat"} {
  set held {}
  foreach edge [sta::disabled_edges_sorted] {
    if {[$edge role] eq "wire" || ![$edge is_disabled_constant]} {
      continue
    }
    set to [[$edge to] pin]
    if {[get_property $to direction] eq "output" && [sta::pin_sim_logic_value $to] eq "X"} {
      lappend held $edge
    }
  }
  foreach edge $held {
    sta::disable_edge $edge
  }
  puts "[llength $held] arcs from held pins disabled"
}
report_worst_slack -max
report_worst_slack -min

# PORT TIMING
# The worst path from each input and to each output, over all path groups.
# An output's arrival is counted from the clock edge that launched it.
proc launch_time {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return 0.0
  }
  set clock [get_clocks -quiet $clock]
  if {![llength $clock]} {
    return 0.0
  }
  set edge [expr {$mark eq "^" ? 0 : 1}]
  return [sta::time_sta_ui [lindex [$clock waveform] $edge]]
}

proc worst_path {side args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  return $worst
}

set rows [list [join {port direction side slack arrival clock role other_end} \t]]
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
foreach port [all_inputs] {
  if {$port in $clock_ports} {
    continue
  }
  foreach side {max min} {
    set worst [worst_path $side -from $port]
    if {![llength $worst]} {
      lappend rows [join [list [get_full_name $port] input $side - - - - -] \t]
      continue
    }
    lassign $worst slack end
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    lappend rows [join [list [get_full_name $port] input $side [format %.3f $slack] - $clock \
      [string map {" " _} [$end check_role]] [get_full_name [get_property $end endpoint]]] \t]
  }
}
foreach port [all_outputs] {
  foreach side {max min} {
    set worst [worst_path $side -to $port]
    if {![llength $worst]} {
      lappend rows [join [list [get_full_name $port] output $side - - - - -] \t]
      continue
    }
    lassign $worst slack end
    set path [$end path]
    set arrival [expr {[sta::time_sta_ui [$path arrival]] - [launch_time $path]}]
    set clock [get_property $end startpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    lappend rows [join [list [get_full_name $port] output $side [format %.3f $slack] [format %.3f $arrival] $clock \
      [string map {" " _} [$end check_role]] [get_full_name [get_property $end startpoint]]] \t]
  }
}
set channel [open $::env(MODEL_CHECK_OUT) w]
puts $channel [join $rows \n]
close $channel
puts "[expr {[llength $rows] - 1}] port checks written to $::env(MODEL_CHECK_OUT)"
