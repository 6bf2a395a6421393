source [file join [file dirname [info script]] route_config.tcl]
source [file join [file dirname [info script]] reports.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_place.odb
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_sdc -mode func [mode_sdc func]
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
keep_port_buffers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}[tree_options]
estimate_parasitics -placement

# GROUP DELAY
# The tree below a group multiplexer is too shallow for the macros' clock
# advance. Delay buffers after each multiplexer, or each of its copies, hold
# back the registers of every group alike and leave the multiplexer's output
# free for the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match AO22* [[$inst getMaster] getName]] || ![string match *core_clk_group?_mux [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $::env(GROUP_DELAY_BUFFERS)} {incr k} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $::env(GROUP_DELAY_BUFFER) -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_delay -net_name [$inst getName]_delay
  }
}
estimate_parasitics -placement

# MACRO CLOCK ADVANCE
# The tree builder balances the macros with the registers. Each macro then
# gets a pair of buffers of its own: one beside its clock pin, and a feed
# buffer that drives the wire to it from a tree net. The feed climbs the tree
# level by level, moved beside each net's driver, until the advance at FF
# reaches the target. The pair keeps the macro's pin load and wire off the
# upper levels.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
report_macro_advances $macro_names $reports/6_cts_macro_advance_tree.rpt

proc macro_advance {name scene} {
  return [expr {[mean_arrival [macro_drivers $name] $scene] - [clock_rise_arrival [get_pins $name/clk] $scene]}]
}

# The net one level up the tree, or NULL at the tree's root.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  return [[$inst findITerm A] getNet]
}

proc inserted_name {inst} {
  if {[catch {get_full_name $inst} name]} { set name [$inst getName] }
  return $name
}

proc driver_location {net} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc move_to {inst location} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set advance_target $::env(MACRO_CLOCK_ADVANCE_FAST)
set index 0
foreach name $macro_names {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set leaf [[[$block findInst $name] findITerm clk] getNet]
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
    -location $location -buffer_name macro_clock_$index -net_name macro_clock_$index]
  set buffer [inserted_name $buffer]
  set feed [insert_buffer -buffer_cell $::env(MACRO_FEED_BUFFER) -load_pins [get_pins $buffer/A] \
    -location [driver_location $leaf] -buffer_name macro_feed_$index -net_name macro_feed_$index]
  set feed [$block findInst [inserted_name $feed]]
  set input [$feed findITerm A]
  estimate_parasitics -placement
  set fast [macro_advance $name func_fast]
  set levels 0
  while {$fast < $advance_target} {
    set net [$input getNet]
    set parent [parent_net $net]
    if {$parent eq "NULL"} break
    set place [$feed getLocation]
    $input disconnect
    $input connect $parent
    move_to $feed [driver_location $parent]
    estimate_parasitics -placement
    set next [macro_advance $name func_fast]
    if {$next <= $fast} {
      $input disconnect
      $input connect $net
      $feed setLocation {*}$place
      estimate_parasitics -placement
      break
    }
    set fast $next
    incr levels
  }

  # Still short at the top of its branch: the wire from the branch's root to
  # the macro is then the largest delay left. Try the feed part of the way
  # along that wire, and on the other copies of the group's multiplexer,
  # and keep the best.
  if {$fast < $advance_target && [regexp {core_clk_group\d+_mux$} [[$input getNet] getName] group]} {
    set best [list $fast [$input getNet] [$feed getLocation]]
    set macro_box [[$block findInst $buffer] getBBox]
    set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
    set macro_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $dbu}]
    foreach net [$block getNets] {
      if {![string match *$group [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
      lassign [driver_location $net] root_x root_y
      foreach share {0.0 0.25 0.5 0.75} {
        $input disconnect
        $input connect $net
        move_to $feed [list [expr {$root_x + $share * ($macro_x - $root_x)}] [expr {$root_y + $share * ($macro_y - $root_y)}]]
        estimate_parasitics -placement
        set next [macro_advance $name func_fast]
        if {$next > [lindex $best 0]} {
          set best [list $next $net [$feed getLocation]]
        }
      }
    }
    lassign $best fast net place
    $input disconnect
    $input connect $net
    $feed setLocation {*}$place
    estimate_parasitics -placement
  }
  puts [format "Macro %s: %d levels up on %s, advance %.1f ps at FF, %.1f ps at SS" $name $levels \
    [[$input getNet] getName] $fast [macro_advance $name func_slow]]
  incr index
}
report_macro_advances $macro_names $reports/6_cts_macro_advance.rpt

# PORT REGISTERS
balance_port_registers $::env(PORT_REGISTER_SPREAD) -placement

# PORT REGISTER DELAY
# The port budgets count from the block's mean clock arrival, and the tree
# clocks the registers at the west edge early. Where a late input is short
# of time, the registers that it reaches get one delay buffer for each leaf
# net's share. Only that input's registers move, because a later clock on
# the other port registers would call hold buffers onto their inputs.
foreach {clock inputs buffer} $::env(PORT_REGISTER_DELAY) {
  set pins [register_clock_pins [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]]
  set before [mean_arrival $pins func_slow $clock]
  set by_leaf [dict create]
  foreach pin $pins {
    dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {leaf loads} $by_leaf {
    insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name ${inputs}_delay_$index \
      -net_name ${inputs}_delay_$index
    incr index
  }
  estimate_parasitics -placement
  puts [format "Registers of %s: %d on %d leaf nets, mean arrival %.1f ps at SS, now %.1f" $inputs \
    [llength $pins] $index $before [mean_arrival $pins func_slow $clock]]
}

# SCAN RESTITCH
# The chains were stitched before the tree. Linking flops of one leaf net
# spares the hold buffers that shift mode needs between leaves.
if {$::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc -mode func [mode_sdc func]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# SHIFT MODE HOLD
# Shift mode shares the tree, and its chains are timed only here: scan_en
# deselects the scan inputs in func mode. The mode needs its scenes before
# the port budgets can find the tree, so its constraints are read again.
read_sdc -mode shift [mode_sdc shift]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift [mode_sdc shift]
estimate_parasitics -placement

# Each scan clock passes both the core_clk and the fab_clk multiplexer of its
# group, and the fab_clk trees are far shallower. Delay buffers on the scan
# clock inputs of the fab_clk multiplexers, which func mode never uses, bring
# those registers near the core_clk ones. That spares hold buffers where the
# chains cross and keeps the scan ports' registers together.
foreach group {0 1 2 3} {
  set fabric_muxes {}
  set core_pins {}
  set fabric_pins {}
  foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    if {[string match *fab_clk_group${group}_mux [$inst getName]]} {
      lappend fabric_muxes $inst
    }
  }
  if {![llength $fabric_muxes]} continue
  set_mode shift
  set scan_pins [all_registers -clock scan_clk_$group -clock_pins]
  set_mode func
  foreach pin $scan_pins {
    set in_func [clock_rise_arrival $pin func_slow fab_clk]
    if {$in_func eq ""} { lappend core_pins $pin } else { lappend fabric_pins $pin }
  }
  set added 0
  while {$added < $::env(FAB_DELAY_BUFFERS_MOST)} {
    set gap [expr {[mean_arrival $core_pins shift_slow scan_clk_$group] - [mean_arrival $fabric_pins shift_slow scan_clk_$group]}]
    if {$gap < $::env(FAB_DELAY_STEP)} break
    set loads [lmap mux $fabric_muxes {get_pins [$mux getName]/B1}]
    set first [lindex $fabric_muxes 0]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell $::env(FAB_DELAY_BUFFER) -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_clk_${group}_fabric_delay -net_name scan_clk_${group}_fabric_delay
    estimate_parasitics -placement
    incr added
  }
  set gap [expr {[mean_arrival $core_pins shift_slow scan_clk_$group] - [mean_arrival $fabric_pins shift_slow scan_clk_$group]}]
  puts [format "scan_clk_%d: %d delay buffers before the fab_clk multiplexers, fab_clk registers %.1f ps before core_clk's at SS" \
    $group $added $gap]
}
read_sdc -mode shift [mode_sdc shift]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage 6_cts $reports
report_macro_advances $macro_names $reports/6_cts_macro_advance.rpt
report_port_registers $reports/6_cts_port_registers.rpt

write_db $results/6_cts.odb
write_def $results/6_cts.def
