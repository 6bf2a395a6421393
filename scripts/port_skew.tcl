source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

default METRICS_DEF build/layout/final.def
default METRICS_CORNER SS
default PORT_SKEW_LIMIT 30                  ;# ps from the interface mean
default MACRO_ADVANCE_LIMIT 35              ;# ps at FF
set corner $::env(METRICS_CORNER)
if {$corner ni {SS FF}} {
  error "METRICS_CORNER must be SS or FF, not $corner"
}
if {![info exists ::env(METRICS_SPEF)] || ![file readable $::env(METRICS_SPEF)]} {
  error "no readable SPEF in METRICS_SPEF"
}
set spef $::env(METRICS_SPEF)
set scene func_[dict get {SS slow FF fast} $corner]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METRICS_DEF)

# The ports are driven by the RVT buffer, as at sign-off, so its library is
# read beside the ones the layout uses.
set libs [concat [corner_libs $corner] \
  [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]]
foreach lib $libs {
  read_liberty $lib
}

# CONSTRAINTS AND PARASITICS
# The constraints are read once, before the scene. Their port budgets then
# keep the ideal edge as reference, which changes no clock arrival and saves
# the second full timing that the flow spends on it.
set ::clock_tree_built 1
read_sdc -mode func [mode_sdc func]
define_scene $scene -mode func -liberty $libs
set_propagated_clock [all_clocks]
read_spef $spef

check_annotation $spef

# PORT REGISTERS
set lines {}
set misses {}
lappend lines [format "Clock arrivals at %s, func mode" $corner]
lappend lines "design     $::env(METRICS_DEF)"
lappend lines "parasitics $spef"
lappend lines ""
lappend lines [format "%-9s %-9s %9s %10s %10s %7s  %s" interface clock registers "mean (ps)" "spread" limit "farthest register"]
foreach {interface clock pattern} {tbu core_clk tbu_* axi core_clk axi_* ahb fab_clk {ahb_* irq}} {
  set pins [interface_registers [get_ports -quiet -filter "direction == input" $pattern] \
    [get_ports -quiet -filter "direction == output" $pattern]]
  set arrivals {}
  set other {}
  foreach pin $pins {
    set arrival [clock_rise_arrival $pin $scene $clock]
    if {$arrival eq ""} {
      lappend other [get_full_name $pin]
    } else {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "no register of $clock found at the $interface ports"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set spread 0.0
  set farthest ""
  foreach item $arrivals {
    set gap [expr {abs([lindex $item 0] - $mean)}]
    if {$gap > $spread} {
      set spread $gap
      set farthest [lindex $item 1]
    }
  }
  lappend lines [format "%-9s %-9s %9d %10.1f %10.1f %7.1f  %s" $interface $clock [llength $arrivals] $mean $spread \
    $::env(PORT_SKEW_LIMIT) $farthest]
  if {[llength $other]} {
    lappend lines [format "%-9s %d registers off %s, not counted: %s" "" [llength $other] $clock [lrange $other 0 3]]
  }
  if {$spread > $::env(PORT_SKEW_LIMIT)} {
    lappend misses [format "%s port registers %.1f ps from their mean" $interface $spread]
  }
}

# MACRO CLOCK ADVANCE
# Advance is the mean arrival of the registers that drive a macro's inputs,
# less the arrival at its clock pin. Its limit holds at FF, and SS is shown.
lappend lines ""
lappend lines [format "%-36s %8s %13s %11s %9s" macro drivers "drivers (ps)" "clock (ps)" "advance"]
set least ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set drivers [macro_drivers $name]
  set registers [mean_arrival $drivers $scene]
  set macro [clock_rise_arrival [get_pins $name/clk] $scene]
  if {$registers eq "" || $macro eq ""} {
    error "no core_clk arrival at $name or at the registers that drive it"
  }
  set advance [expr {$registers - $macro}]
  if {$least eq "" || $advance < $least} {
    set least $advance
  }
  lappend lines [format "%-36s %8d %13.1f %11.1f %9.1f" $name [llength $drivers] $registers $macro $advance]
}
if {$least eq ""} {
  error "no macro in $::env(METRICS_DEF)"
}
if {$corner eq "FF"} {
  lappend lines [format "least advance %.1f ps, limit %.1f ps" $least $::env(MACRO_ADVANCE_LIMIT)]
  if {$least < $::env(MACRO_ADVANCE_LIMIT)} {
    lappend misses [format "least macro clock advance %.1f ps" $least]
  }
} else {
  lappend lines [format "least advance %.1f ps, limit applies at FF" $least]
}

# RESULT
lappend lines ""
if {[llength $misses]} {
  lappend lines "result: MISS ([join $misses {, }])"
} else {
  lappend lines "result: PASS"
}
set text [join $lines \n]
puts $text
if {[info exists ::env(METRICS_REPORT)]} {
  set out [open $::env(METRICS_REPORT) w]
  puts $out $text
  close $out
}
if {[llength $misses]} {
  exit 1
}
