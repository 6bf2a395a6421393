source [file join [file dirname [info script]] route_config.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ECO_BASE_DIR)/9_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getLocation]
}

# PORT CLOCK
# New TBU port registers must see the clock of the start's port registers, so
# the arrival of each leaf is taken on the start's routed wires.
extract_routed_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
set tbu_pins [interface_registers [get_ports -filter "direction == input" tbu_*] \
  [get_ports -filter "direction == output" tbu_*]]
set port_mean [dict create]
foreach scene {func_slow func_fast} {
  dict set port_mean $scene [mean_arrival $tbu_pins $scene]
}
puts [format "TBU port registers: %d, mean clock arrival %.1f ps at SS and %.1f ps at FF" [llength $tbu_pins] \
  [dict get $port_mean func_slow] [dict get $port_mean func_fast]]
global_route -start_incremental

# EDIT PRIMITIVES
# Every net that gains or loses a pin is listed, and only those nets are
# routed again.
set touched [dict create]
set added {}
set flops {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched $name 1
  return $net
}

proc attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [net_named $name]
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { error "$name has a driver already: [[$other getInst] getName]" }
    }
  }
  $iterm connect $net
}

proc new_inst {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}

set renamed [dict create]
proc eco_rename {old new} {
  [find_inst $old] rename $new
  dict set ::renamed $old $new
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}

proc eco_flop {name master pins} {
  set inst [new_inst $name $master]
  dict for {pin net} $pins { attach $inst $pin $net }
  lappend ::flops $inst
}

proc eco_cell {name master pins} {
  set inst [new_inst $name $master]
  dict for {pin net} $pins { attach $inst $pin $net }
}

proc eco_hook {name pin net} {
  attach [find_inst $name] $pin $net
}

# NETLIST EDIT
# Removals come first, so that a new gate can take over the input net of an
# output buffer.
set file [open $::env(ECO_EDIT)]
set edits [split [string trim [read $file]] \n]
close $file
foreach kind {eco_rename eco_remove eco_flop eco_cell eco_hook} {
  foreach line $edits {
    if {[lindex $line 0] eq $kind} { eval $line }
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} { $iterm connect [$block findNet VDD] }
    if {$type eq "GROUND"} { $iterm connect [$block findNet VSS] }
  }
}
set dangling 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr dangling
}
puts "ECO 2 netlist: [llength $added] cells added, [llength $flops] of them flops, $dangling nets left empty and removed"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STAGGER GROUPS
# Each new flop joins a chain of the group whose clock it takes, and the
# chains must stay within 1% of each other.
set file [open $::env(ECO_CHAINS)]
set chain_text [read $file]
close $file
set chains [dict create]
foreach line [split $chain_text \n] {
  if {![regexp {"chain": (\d+), "group": (\d+).*"flops": \[(.*)\]} $line - chain group names]} continue
  set list {}
  foreach {- name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $names] {
    set name [string map {\\\\ \\} $name]
    if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
    lappend list $name
  }
  dict set chains $chain [dict create group $group flops $list]
}

# Leaves of flops in each group, with their sinks, the box of them and their
# clock arrival. Leaves of macros and clock gates run early on purpose and
# are left out.
default ECO_PORT_SPREAD 10                 ;# ps from the port registers' mean, at SS and FF
set leaves [dict create]
set sinks {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_core_clk_group(\d+)$} [$net getName] - group]} continue
  set box {}
  set points {}
  set flop ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} {
      set points {}
      break
    }
    set flop [$iterm getInst]
    lassign [center $flop] x y
    lappend points [list $x $y $net $group]
    if {$box eq ""} { set box [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {![llength $points]} continue
  set port 1
  foreach scene {func_slow func_fast} {
    set arrival [clock_rise_arrival [get_pins [$flop getName]/CLK] $scene]
    if {$arrival eq "" || abs($arrival - [dict get $port_mean $scene]) > $::env(ECO_PORT_SPREAD)} { set port 0 }
  }
  lappend sinks {*}$points
  dict set leaves $net [dict create group $group box $box added 0 port $port]
}
puts "flop leaves: [dict size $leaves], [llength [lsearch -all [lmap entry [dict values $leaves] {dict get $entry port}] 1]]\
  of them within $::env(ECO_PORT_SPREAD) ps of the port registers' clock"

# New flops that drive a TBU output through at most three gates are port
# registers.
proc drives_tbu_output {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[regexp {^output\d+$} [$inst getName]] && [string match tbu_* [[$output getNet] getName]]} { return 1 }
      if {$depth > 0 && ![string match SDF* [[$inst getMaster] getName]] && [drives_tbu_output [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set port_flops [lmap inst $flops {expr {[drives_tbu_output [[$inst findITerm QN] getNet] 3] ? $inst : [continue]}}]
puts "new TBU port registers: [llength $port_flops]"

# PLACEMENT TARGETS
# A new cell goes to the mean place of the cells on its nets, found again a
# few times while new cells move towards the old ones they connect.
set where [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  set fanout [expr {$pass < 8 ? 40 : 100000}]
  foreach inst $added {
    if {$pass >= 8 && [dict exists $where [$inst getName]]} continue
    set sx 0.0; set sy 0.0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $where [$cell getName]]} {
          lassign [dict get $where [$cell getName]] x y
        } elseif {[$cell isPlaced]} {
          lassign [center $cell] x y
        } else continue
        set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set where [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]] }
  }
}

foreach inst $added {
  if {![dict exists $where [$inst getName]]} { error "no place found for [$inst getName]" }
}

foreach inst $added {
  if {![dict exists $where [$inst getName]]} { error "no place found for [$inst getName]" }
}

# CLOCK LEAVES
# A new flop takes the leaf of the nearest start flop of the group, on a leaf
# with room for it, so that it sees the clock of its neighbours.
default ECO_LEAF_SINKS 4                   ;# new sinks that one leaf may take
set leaf_cache [dict create]
proc nearest_leaf {inst group} {
  if {[dict exists $::leaf_cache $inst $group]} { return [dict get $::leaf_cache $inst $group] }
  lassign [dict get $::where [$inst getName]] x y
  set best ""
  foreach sink $::sinks {
    lassign $sink sx sy net sink_group
    if {$sink_group != $group || [dict get $::leaves $net added] >= $::env(ECO_LEAF_SINKS)} continue
    if {[lsearch -exact $::port_flops $inst] >= 0 && ![dict get $::leaves $net port]} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of group $group has room for [$inst getName]" }
  dict set ::leaf_cache $inst $group [list $best $best_distance]
  return [list $best $best_distance]
}
proc take_leaf {inst net} {
  dict set ::leaves $net added [expr {[dict get $::leaves $net added] + 1}]
  if {[dict get $::leaves $net added] >= $::env(ECO_LEAF_SINKS)} { set ::leaf_cache [dict create] }
  dict set ::flop_leaf $inst $net
  dict set ::flop_group $inst [dict get $::leaves $net group]
}
proc drop_leaf {inst} {
  set net [dict get $::flop_leaf $inst]
  if {[dict get $::leaves $net added] >= $::env(ECO_LEAF_SINKS)} { set ::leaf_cache [dict create] }
  dict set ::leaves $net added [expr {[dict get $::leaves $net added] - 1}]
}
set groups [lsort -integer -unique [lmap sink $sinks {lindex $sink 3}]]
set flop_leaf [dict create]
set flop_group [dict create]
foreach inst $flops {
  set best ""
  foreach group $groups {
    lassign [nearest_leaf $inst $group] net distance
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  take_leaf $inst $best
}

# BALANCE
# The additions of each group go to its shortest chains. While the chains
# differ by more than 1%, the flop of the fullest group that lies nearest to
# a group with shorter chains moves to that group.
proc chain_lengths {} {
  set lengths [dict create]
  dict for {chain entry} $::chains { dict set lengths $chain [llength [dict get $entry flops]] }
  dict for {inst group} $::flop_group {
    set shortest ""
    dict for {chain entry} $::chains {
      if {[dict get $entry group] != $group} continue
      if {$shortest eq "" || [dict get $lengths $chain] < [dict get $lengths $shortest]} { set shortest $chain }
    }
    dict incr lengths $shortest
  }
  return $lengths
}
proc group_longest {lengths group} {
  set longest 0
  dict for {chain entry} $::chains {
    if {[dict get $entry group] == $group} { set longest [expr {max($longest, [dict get $lengths $chain])}] }
  }
  return $longest
}
for {set moves 0} {$moves < 1000} {incr moves} {
  set lengths [chain_lengths]
  set values [dict values $lengths]
  set shortest [tcl::mathfunc::min {*}$values]
  if {[tcl::mathfunc::max {*}$values] - $shortest <= 0.01 * $shortest} break
  set fullest [lindex [lsort -integer -decreasing -index 1 [lmap group $groups {list $group [group_longest $lengths $group]}]] 0 0]
  set best ""
  dict for {inst group} $flop_group {
    if {$group != $fullest} continue
    foreach other $groups {
      if {[group_longest $lengths $other] >= [group_longest $lengths $fullest] - 1} continue
      lassign [nearest_leaf $inst $other] net distance
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst $net]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "the chains cannot be balanced within 1%" }
  lassign $best inst net
  drop_leaf $inst
  take_leaf $inst $net
}
set lengths [chain_lengths]
set room [dict create]
dict for {chain entry} $chains {
  dict set room $chain [expr {[dict get $lengths $chain] - [llength [dict get $entry flops]]}]
}
puts "new flops by group: [lmap group $groups {format %d:%d $group [llength [lsearch -all [dict values $flop_group] $group]]}],\
  $moves moved to another group, chains [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]]"

# Each flop moves into the box of its leaf's sinks.
foreach inst $flops {
  set net [dict get $flop_leaf $inst]
  lassign [dict get $where [$inst getName]] x y
  lassign [dict get $leaves $net box] x0 y0 x1 y1
  dict set where [$inst getName] [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  attach $inst CLK [$net getName]
}

# LEGALIZATION
# The start cells are fixed while the new ones are legalized, so none of them
# moves.
foreach inst $added {
  lassign [dict get $where [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set held {}
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED" && [string match CORE* [[$inst getMaster] getType]]} {
      $inst setPlacementStatus FIRM
      lappend ::held $inst
    }
  }
}
proc release_start_cells {} {
  foreach inst $::held { $inst setPlacementStatus PLACED }
  set ::held {}
}
hold_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# SCAN CHAINS
# A new flop goes into the link of its group's chains, with room left, that
# lengthens the chain least, on its own leaf where one is found.
set chain_of [dict create]
dict for {chain entry} $chains {
  foreach name [dict get $entry flops] { dict set chain_of $name $chain }
}
set links {}
foreach inst $flops {
  set group [dict get $flop_group $inst]
  set leaf [dict get $flop_leaf $inst]
  lassign [center $inst] x y
  set best ""
  dict for {chain entry} $chains {
    if {[dict get $entry group] != $group || [dict get $room $chain] <= 0} continue
    set names [dict get $entry flops]
    for {set k 0} {$k < [llength $names] - 1} {incr k} {
      set previous [$block findInst [lindex $names $k]]
      set next [$block findInst [lindex $names [expr {$k + 1}]]]
      if {$previous eq "NULL" || $next eq "NULL"} continue
      lassign [center $previous] px py
      lassign [center $next] nx ny
      set cost [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y) - abs($px - $nx) - abs($py - $ny)}]
      if {[[[$next findITerm CLK] getNet] getName] ne [$leaf getName]} { set cost [expr {$cost + 50 * $dbu}] }
      if {[[[$previous findITerm CLK] getNet] getName] ne [$leaf getName]} { set cost [expr {$cost + 50 * $dbu}] }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $k $previous $next]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} { error "no chain of group $group has room for [$inst getName]" }
  lassign $best chain k previous next
  set shift_in [[$next findITerm SI] getNet]
  attach $inst SI [$shift_in getName]
  attach $inst SE [[[$next findITerm SE] getNet] getName]
  attach $next SI [[[$inst findITerm QN] getNet] getName]
  dict set chains $chain flops [linsert [dict get $chains $chain flops] [expr {$k + 1}] [$inst getName]]
  dict incr room $chain -1
  lappend links "[$previous getName] [$inst getName] [$next getName]"
}
set file [open $results/scan_link.txt w]
puts $file [join $links \n]
close $file
set file [open $results/scan_renames.txt w]
dict for {old new} $renamed { puts $file "$old $new" }
close $file

# REPAIR BEFORE ROUTING
# Only the new nets and cells may change here: the start's nets and cells are
# held, so the repair buffers the new cones' fan-out and nothing else.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts "repair before routing: [expr {[llength [$block getInsts]] - $before}] cells added"
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
hold_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} { incr moved }
}
puts "start cells moved: $moved"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [dict get $start_insts $name] ne [$inst getLocation]} {
    puts "  moved: $name [[$inst getMaster] getName] from [dict get $start_insts $name] to [$inst getLocation]"
  }
}

# ROUTING
# The wires of every touched net are taken away and routed again; every other
# wire stays as the start drew it.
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
set file [open $results/eco2_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO 2: [dict size $touched] nets touched, $stripped of them had wires"
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -output_drc $reports/eco2_route_drc.rpt {*}[route_options]
check_routed_wiring

report_stage eco2_route $reports
write_db $results/8_route.odb
