source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

default METRICS_DEF build/layout/final.def
default IR_SOURCES build/metrics/bumps.toml
default IR_DIR build/metrics/ir_shift
default IR_LIMITS signoff/$::env(DESIGN_NAME).limits.toml
default IR_POWER_SCALE 1.25                 ;# the specification's margin on power
default SCAN_ACTIVITY 0.5                   ;# random fill, transitions per shift cycle
default IDLE_MACRO_POWER_MW 0.1
if {![info exists ::env(METRICS_SPEF)] || ![file readable $::env(METRICS_SPEF)]} {
  error "no readable SPEF in METRICS_SPEF"
}
set spef $::env(METRICS_SPEF)
file mkdir $::env(IR_DIR)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METRICS_DEF)
set block [ord::get_db_block]

# The IR runs use the typical corner and its 0.70 V supply.
set libs [corner_libs TT]
foreach lib $libs {
  read_liberty $lib
}

# SHIFT MODE
set ::clock_tree_built 1
read_sdc -mode shift [mode_sdc shift]
define_scene shift_typical -mode shift -liberty $libs
set_propagated_clock [all_clocks]
read_spef $spef
check_annotation $spef

# ACTIVITY
# Every scan flop's output toggles with half the shift edges of its group, as
# with random fill. The data inputs toggle alike. Resets and the TAP's own
# inputs hold still, because the TAP keeps its configuration while the chains
# shift. scan_en and test_mode are constant by case analysis.
set_power_activity -input -activity $::env(SCAN_ACTIVITY) -clock scan_clk_0
set_power_activity -input_ports [get_ports {core_rst_n fab_rst_n tap_trst_n tap_tms tap_tdi}] -activity 0 \
  -clock scan_clk_0
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {![llength $scan_flops]} {
  error "no scan flops in $::env(METRICS_DEF)"
}
set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
set_power_activity -pins $scan_outputs -activity $::env(SCAN_ACTIVITY) -clock scan_clk_0

# INSTANCE POWER
# Each cell takes its own power from the timer, scaled by the margin. The
# macros are idle with chip enable low and take the fixed figure in place of
# their abstract view's power.
set scale $::env(IR_POWER_SCALE)
set scene [lindex [sta::scenes] 0]
set cell_power 0.0
set cell_count 0
set parts {0.0 0.0 0.0}
set flop_power 0.0
set macro_power 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {$::env(IDLE_MACRO_POWER_MW) * 1e-3}]
    set macro_power [expr {$macro_power + $power}]
    incr macro_count
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL"} {
    error "no timing instance for [$inst getName]"
  }
  set figures [sta::instance_power $cell $scene]
  set power [lindex $figures 3]
  if {[llength $figures] != 4 || ![string is double -strict $power]} {
    error "no power for [$inst getName]"
  }
  set parts [lmap part $parts figure [lrange $figures 0 2] {expr {$part + $figure}}]
  if {[string match SDF* [$master getName]]} {
    set flop_power [expr {$flop_power + $power}]
  }
  set cell_power [expr {$cell_power + $power}]
  incr cell_count
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
}
if {!$macro_count || !$cell_count} {
  error "$macro_count macros and $cell_count cells found"
}
set total [expr {$cell_power + $macro_power}]

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the analysis. They
# get the value that the floorplan estimate uses.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# SOURCES
set_pdnsim_net_voltage -net VDD -voltage $::env(VDD_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources
foreach net {VDD VSS} voltage [list $::env(VDD_VOLTAGE) 0.0] {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
    error "$::env(IR_SOURCES) has no sources for $net"
  }
  set vsrc [open $::env(IR_DIR)/$net.vsrc w]
  set feeds($net) 0
  foreach {layer x y} [regsub -all {[\[\],"]} $points " "] {
    puts $vsrc "$x, $y, 1.0, $voltage"
    incr feeds($net)
  }
  close $vsrc
  if {!$feeds($net)} {
    error "$::env(IR_SOURCES) gives $net no feed point"
  }
}

# ANALYSIS
# The specification limits the drop at the scaled power, and the limits file
# gives it at the workload's own power, so the two differ by the scale.
set limits [open $::env(IR_LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> own_limit]} {
  error "$::env(IR_LIMITS) gives no ir_drop_pct"
}
close $limits
set limit [expr {$own_limit * $scale}]

set lines {}
lappend lines "Static IR drop in shift mode"
lappend lines "design     $::env(METRICS_DEF)"
lappend lines "parasitics $spef"
lappend lines "sources    $::env(IR_SOURCES)"
lappend lines ""
lappend lines [format "cells   %6d  %7.3f mW at %.1f activity on scan data, 200 MHz shift" $cell_count \
  [expr {$cell_power * 1e3}] $::env(SCAN_ACTIVITY)]
lappend lines [format "        of which %.3f mW internal, %.3f mW switching, %.3f mW leakage, %.3f mW in %d scan flops" \
  {*}[lmap part $parts {expr {$part * 1e3}}] [expr {$flop_power * 1e3}] [llength $scan_flops]]
lappend lines [format "macros  %6d  %7.3f mW, idle" $macro_count [expr {$macro_power * 1e3}]]
lappend lines [format "total           %7.3f mW, analysed at %.2f times: %.3f mW" [expr {$total * 1e3}] $scale \
  [expr {$total * $scale * 1e3}]]
lappend lines ""
lappend lines [format "%-4s %6s %10s %8s %10s %8s  %s" net feeds "drop (mV)" "%" "at 1x (%)" "limit" "worst instance"]
set failed {}
foreach net {VDD VSS} voltage [list $::env(VDD_VOLTAGE) 0.0] {
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors.rpt
  set pins [open $::env(IR_DIR)/$net.voltage.csv]
  gets $pins
  set worst ""
  set where ""
  while {[gets $pins line] >= 0} {
    lassign [split $line ,] inst term layer x y pin_voltage
    set drop [expr {abs($voltage - $pin_voltage)}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $pins
  if {$worst eq ""} {
    error "$::env(IR_DIR)/$net.voltage.csv holds no pin voltage"
  }
  set percent [expr {100.0 * $worst / $::env(VDD_VOLTAGE)}]
  lappend lines [format "%-4s %6d %10.2f %7.2f%% %9.2f%% %7.2f%%  %s" $net $feeds($net) [expr {$worst * 1e3}] \
    $percent [expr {$percent / $scale}] $limit $where]
  if {$percent > $limit} {
    lappend failed $net
  }
}
lappend lines ""
lappend lines [format "The limit is %.2f%% at %.2f times the power, %.2f%% at the power itself, of %.2f V." \
  $limit $scale $own_limit $::env(VDD_VOLTAGE)]
lappend lines "The SRAM macros are abstract views, so their own grid and the spread of their current are"
lappend lines "not modelled, and the drop over them is an estimate."
lappend lines ""
if {[llength $failed]} {
  lappend lines "result: MISS ([join $failed { and }] over [format %.2f $limit]%)"
} else {
  lappend lines "result: PASS"
}

# RESULT
set text [join $lines \n]
puts $text
set out [open $::env(IR_DIR)/summary.txt w]
puts $out $text
close $out
if {[llength $failed]} {
  exit 1
}
