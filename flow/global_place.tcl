source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

read_db $results/2_scan.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc [mode_sdc func]
source $::env(SET_RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT FAN-OUT COPIES
# A late input that enables a whole port register reaches it through one gate
# and a deep buffer tree. That gate is copied before placement, each copy for
# a share of the loads in register order, so that the placer can set each
# copy beside its own registers.
proc widest_net_behind {port levels} {
  set widest ""
  set most 0
  set nets [list [[ord::get_db_block] findNet $port]]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        foreach pin [[$load getInst] getITerms] {
          set out [$pin getNet]
          if {![$pin isOutputSignal] || $out eq "NULL"} continue
          lappend next $out
          set count [llength [$out getITerms]]
          if {$count > $most} {
            set most $count
            set widest $out
          }
        }
      }
    }
    set nets $next
  }
  return $widest
}

proc register_behind {inst levels} {
  for {set level 0} {$level < $levels} {incr level} {
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
    if {[llength $outputs] != 1 || [lindex $outputs 0] eq "NULL"} break
    set loads [lmap pin [[lindex $outputs 0] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  if {[[$inst getMaster] isSequential]} {
    return [$inst getName]
  }
  return ""
}

proc register_order {name} {
  if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return $name
}

proc copy_first_gate {port copies} {
  set block [ord::get_db_block]
  set net [widest_net_behind $port 3]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      set output [[$pin getMTerm] getName]
    }
  }
  if {$driver eq ""} {
    error "no gate drives [$net getName] behind $port"
  }

  set keyed {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set register [register_behind [$load getInst] 4]
    if {$register ne ""} {
      lappend keyed [list [register_order $register] $load]
    }
  }
  set keyed [lsort -index 0 $keyed]
  set share [expr {int(ceil([llength $keyed] / double($copies)))}]
  puts "Port $port: [$driver getName] ([[$driver getMaster] getName]) drives [$net getName],\
        [llength $keyed] of its loads lead to registers, $copies shares of $share"

  for {set copy 1} {$copy < $copies} {incr copy} {
    set loads [lrange $keyed [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
    if {![llength $loads]} break
    set name [$driver getName]_copy$copy
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_copy$copy]
    [$clone findITerm $output] connect $copy_net
    foreach entry $loads {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $copy_net
    }
    puts "  $name: [llength $loads] loads, [lindex $loads 0 0] to [lindex $loads end 0]"
  }
}

foreach {port copies} $::env(PORT_FANOUT_COPIES) {
  copy_first_gate $port $copies
}

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $results/3_gplace.odb
write_def $results/3_gplace.def
