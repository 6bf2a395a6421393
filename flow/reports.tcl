# CLOCK ARRIVALS

# Mean of early and late rise arrival of a clock at a pin, in one scene; empty
# where the clock does not reach the pin.
proc clock_rise_arrival {pin scene {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene {clock core_clk}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_rise_arrival $pin $scene $clock]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin]} { lappend pins $pin }
  }
  return $pins
}

# MACRO CLOCK ADVANCE

set ::macro_drivers [dict create]
proc macro_drivers {name} {
  if {![dict exists $::macro_drivers $name]} {
    set inputs [get_pins -filter "direction == input" $name/*]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
    set cells [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells]
    dict set ::macro_drivers $name [register_clock_pins $cells]
  }
  return [dict get $::macro_drivers $name]
}

# Advance of each macro clock over the mean arrival of its driving registers.
proc report_macro_advances {names file} {
  set out [open $file w]
  puts $out [format "%-36s %10s %10s %10s %10s" macro slow_reg slow_adv fast_reg fast_adv]
  set least ""
  foreach name $names {
    set line [format "%-36s" $name]
    foreach scene {func_slow func_fast} {
      set registers [mean_arrival [macro_drivers $name] $scene]
      set macro [clock_rise_arrival [get_pins $name/clk] $scene]
      set advance [expr {$registers - $macro}]
      append line [format " %10.1f %10.1f" $registers $advance]
      if {$scene eq "func_fast" && ($least eq "" || $advance < $least)} { set least $advance }
    }
    puts $out $line
  }
  puts $out [format "least advance at FF: %.1f ps" $least]
  close $out
  puts [format "Least macro clock advance at FF: %.1f ps" $least]
}

# PORT REGISTERS

proc interface_registers {inputs outputs} {
  set cells {}
  if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells] }
  if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells] }
  set unique [dict create]
  foreach cell $cells { dict set unique [get_full_name $cell] $cell }
  return [register_clock_pins [dict values $unique]]
}

# Largest distance of an interface's registers from their mean arrival.
proc report_port_registers {file} {
  set interfaces {
    tbu core_clk tbu_*
    axi core_clk axi_*
    ahb fab_clk {ahb_* irq}
  }
  set out [open $file w]
  puts $out [format "%-6s %-10s %6s %10s %10s %10s" interface scene count mean spread worst]
  foreach {interface clock pattern} $interfaces {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set pins [interface_registers $inputs $outputs]
    foreach scene {func_slow func_fast} {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_rise_arrival $pin $scene $clock]
        if {$arrival ne ""} { lappend arrivals [list $arrival [get_full_name $pin]] }
      }
      if {![llength $arrivals]} continue
      set mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 0}]] / [llength $arrivals]}]
      set spread 0.0
      set worst ""
      foreach a $arrivals {
        set gap [expr {abs([lindex $a 0] - $mean)}]
        if {$gap > $spread} { set spread $gap; set worst [lindex $a 1] }
      }
      puts $out [format "%-6s %-10s %6d %10.1f %10.1f %s" $interface $scene [llength $arrivals] $mean $spread $worst]
    }
  }
  close $out
  puts [exec cat $file]
}

# A port register that the tree left far from its interface's mean arrival
# at SS moves to the nearby leaf net of its group that brings it closest,
# each try timed on wires estimated as the stage estimates them.
# The gate or multiplexer above a clock net, through the tree's buffers,
# with the tree builder's copy prefix taken off.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [regsub {^clone_[0-9]+_} [$inst getName] {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leaf nets near a register whose clock comes through the same gate or
# multiplexer as its own, so that a move never changes what gates it.
proc leaf_nets_near {iterm reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [clock_source [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $reach} continue
    if {[clock_source $net] eq $source} { lappend found $net }
  }
  return $found
}

proc balance_port_registers {limit estimate} {
  set block [ord::get_db_block]
  foreach {clock pattern} {core_clk tbu_* core_clk axi_* fab_clk {ahb_* irq}} {
    set pins [interface_registers [get_ports -quiet -filter "direction == input" $pattern] \
      [get_ports -quiet -filter "direction == output" $pattern]]
    set mean [mean_arrival $pins func_slow $clock]
    foreach pin $pins {
      set arrival [clock_rise_arrival $pin func_slow $clock]
      if {$arrival eq "" || abs($arrival - $mean) <= $limit} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      set iterm [$inst findITerm CLK]
      set home [$iterm getNet]
      set best [list [expr {abs($arrival - $mean)}] $home]
      foreach net [lrange [leaf_nets_near $iterm 30] 0 7] {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics $estimate
        set gap [expr {abs([clock_rise_arrival $pin func_slow $clock] - $mean)}]
        if {$gap < [lindex $best 0]} { set best [list $gap $net] }
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      estimate_parasitics $estimate
      puts [format "Port register %s: %.1f ps from the mean, now %.1f on %s" [get_full_name $pin] \
        [expr {abs($arrival - $mean)}] [lindex $best 0] [[lindex $best 1] getName]]
    }
  }
}

# STAGE FIGURES

# Worst slack of one scene and side from the endpoint summary.
proc scene_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scene $scene -format end]
  set worst ""
  foreach {- value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc cell_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list $cells $area $slvt $hold_count $hold_area]
}

proc report_stage {stage reports} {
  set out [open $reports/${stage}_figures.rpt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $out [format "%-12s setup %10s  hold %10s" $scene [scene_slack $scene max] [scene_slack $scene min]]
  }
  with_output_to_variable tns {report_tns}
  puts $out [string trim $tns]
  lassign [cell_figures] cells area slvt hold_count hold_area
  puts $out [format "cells %d, cell area %.1f um2" $cells $area]
  puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
  close $out
  puts [exec cat $reports/${stage}_figures.rpt]

  report_clock_skew > $reports/${stage}_clock_skew.rpt
  report_clock_latency > $reports/${stage}_clock_latency.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area
}

# ROUTED PARASITICS

proc extract_routed_wires {rules} {
  if {!$::env(SIGNOFF_EXTRACTION)} {
    extract_for_timing $rules
    return
  }
  extract_as_signoff $::env(RESULTS_DIR)/signoff_rc

  # Each port budget took its reference register on the wires that the
  # session had when the constraints were read, so they are read again.
  foreach mode {func shift} {
    read_sdc -mode $mode [mode_sdc $mode]
  }
}
