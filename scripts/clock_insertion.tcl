source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

default METRICS_DEF build/layout/final.def
default METRICS_CORNER SS
set corner $::env(METRICS_CORNER)
if {$corner ni {SS FF}} {
  error "METRICS_CORNER must be SS or FF, not $corner"
}
if {![info exists ::env(METRICS_SPEF)] || ![file readable $::env(METRICS_SPEF)]} {
  error "no readable SPEF in METRICS_SPEF"
}
set spef $::env(METRICS_SPEF)
set speed [dict get {SS slow FF fast} $corner]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METRICS_DEF)

# The clock ports are driven by the RVT buffer, as at sign-off, and its slew
# sets the first stage of every tree.
set libs [concat [corner_libs $corner] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]]
foreach lib $libs {
  read_liberty $lib
}

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}
if {![llength $macro_pins]} {
  error "no macro in $::env(METRICS_DEF)"
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

# MODES
# A mode's registers are listed while it is the current one. set_mode alone
# does not make a second mode current, its define_scene does, so the shift
# scene is defined before its constraints are read. Port budgets keep the
# ideal edge here, which moves no clock arrival.
set mode_clocks {func {core_clk fab_clk tap_tck} shift {scan_clk_0 scan_clk_1 scan_clk_2 scan_clk_3 tap_tck}}
set registers [dict create]
set source_edges [dict create]
foreach {mode clocks} $mode_clocks {
  if {$mode eq "func"} {
    read_sdc -mode $mode [mode_sdc $mode]
    define_scene ${mode}_$speed -mode $mode -liberty $libs
  } else {
    set_mode $mode
    define_scene ${mode}_$speed -mode $mode -liberty $libs
    read_sdc -mode $mode [mode_sdc $mode]

    # With SE held at 1 the kit's clock gates meet the condition of their
    # falling CLK to GCLK arc, and the timer then turns off the unconditioned
    # rising arc, so the registers behind a gate would have no rising scan
    # clock. scan_en is left free here, which changes no clock path.
    unset_case_analysis [get_ports scan_en]
  }
  set found [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$found ne [lsort $clocks]} {
    error "$mode mode holds the clocks {$found}, expected {$clocks}"
  }
  set_propagated_clock [all_clocks]
  with_output_to_variable text report_clock_properties
  foreach clock $clocks {
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> rise fall]} {
      error "no waveform of $clock in:\n$text"
    }
    dict set source_edges $clock [list ^ $rise v $fall]
    dict set registers $mode $clock [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_full_name $pin] in $macro_names} continue
      set pin
    }]
  }
}

# PARASITICS
read_spef $spef
check_annotation $spef

# Rising arrival at a pin, midway between early and late and counted from
# the clock edge that causes it: the rising edge, or the falling one behind an
# inverted clock. Empty where the clock does not reach the pin.
proc pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  dict for {mark edge} [dict get $::source_edges $clock] {
    set head "($clock $mark) r "
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0 - $edge}]
    }
  }
  return ""
}

# Least, mean and largest arrival over the pins that the clock reaches; empty
# when it reaches none.
proc arrival_range {pins scene clock} {
  set arrivals {}
  foreach pin $pins {
    set arrival [pin_arrival $pin $scene $clock]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { return {} }
  set sum [tcl::mathop::+ {*}$arrivals]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# ARRIVALS
set lines {}
lappend lines "Clock insertion delay at $corner, from each clock port"
lappend lines "design     $::env(METRICS_DEF)"
lappend lines "parasitics $spef"
lappend lines ""
lappend lines [format "%-11s %-6s %9s %9s %9s %9s   %6s %9s %9s" clock mode registers "min (ps)" "mean (ps)" \
  "max (ps)" macros "min (ps)" "max (ps)"]
foreach {mode clocks} $mode_clocks {
  set scene ${mode}_$speed
  foreach clock $clocks {
    set pins [dict get $registers $mode $clock]
    set flops [arrival_range $pins $scene $clock]
    if {![llength $flops]} {
      error "$clock reaches no register in $mode mode"
    }
    if {[lindex $flops 0] != [llength $pins]} {
      error "[expr {[llength $pins] - [lindex $flops 0]}] of [llength $pins] registers on $clock\
        have no clock arrival in $mode mode"
    }
    set line [format "%-11s %-6s %9d %9.1f %9.1f %9.1f" $clock $mode {*}$flops]
    set macros [arrival_range $macro_pins $scene $clock]
    if {[llength $macros]} {
      lassign $macros count least - most
      append line [format "   %6d %9.1f %9.1f" $count $least $most]
    } else {
      append line [format "   %6s %9s %9s" 0 -- --]
    }
    lappend lines $line
  }
}
lappend lines ""
lappend lines "Each arrival is the rising clock edge at the pin, midway between the early and late"
lappend lines "arrival of the constraints' 5% derates, counted from the source edge that causes it."

set text [join $lines \n]
puts $text
if {[info exists ::env(METRICS_REPORT)]} {
  set out [open $::env(METRICS_REPORT) w]
  puts $out $text
  close $out
}
