source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

read_db $results/4_stitch.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# MIXES
# The kit has no 2:1 multiplexer cell, so AO22 with a spare inverter on its
# select stands in for one.
set strip_mix {
  SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 8 NOR2x1_ASAP7_75t_L 8 INVx2_ASAP7_75t_L 8
  BUFx2_ASAP7_75t_L 4 AO22x1_ASAP7_75t_L 4 ICGx1_ASAP7_75t_L 1
}
set port_mix {
  SDFHx1_ASAP7_75t_L 8 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
}
set kind_names {
  SDFHx1_ASAP7_75t_L sdfh NAND2x1_ASAP7_75t_L nand2 NOR2x1_ASAP7_75t_L nor2 INVx2_ASAP7_75t_L inv
  BUFx2_ASAP7_75t_L buf AO22x1_ASAP7_75t_L ao22 ICGx1_ASAP7_75t_L icg
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# AREAS
# The strip lies under the macro band, and the east margin beside the band
# holds the walkers.
set file [open $results/floorplan_facts.json]
set facts [read $file]
close $file
foreach key {band east_margin halo} {
  if {![regexp "\"$key\":\\s*\\\[(\[^\]]*)\\\]" $facts -> values]} { error "floorplan facts without $key" }
  set $key [lmap value [split $values ,] {expr {round([string trim $value] * $dbu)}}]
}
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set band_bottom [lindex $band 1]
set east_x0 [lindex $east_margin 0]
lassign $halo halo_x halo_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# OCCUPANCY
# Cell area in bins of 16 rows square, from the global placement. A bin that
# touches a macro or its halo takes no cluster.
set bin [expr {16 * $row_height}]
set columns [expr {($core_x1 - $core_x0) / $bin}]
set rows [expr {($core_y1 - $core_y0) / $bin}]
set occupied [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {max(0, ([$box xMin] - $halo_x - $core_x0) / $bin)}]
    set x1 [expr {min($columns - 1, ([$box xMax] + $halo_x - $core_x0) / $bin)}]
    set y0 [expr {max(0, ([$box yMin] - $halo_y - $core_y0) / $bin)}]
    set y1 [expr {min($rows - 1, ([$box yMax] + $halo_y - $core_y0) / $bin)}]
    for {set i $x0} {$i <= $x1} {incr i} {
      for {set j $y0} {$j <= $y1} {incr j} { dict set blocked "$i $j" 1 }
    }
    continue
  }
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x0) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y0) / $bin}]
  dict incr occupied "$i $j" [expr {[$box dx] * [$box dy]}]
}

proc bin_of {x y} {
  set i [expr {min($::columns - 1, max(0, ($x - $::core_x0) / $::bin))}]
  set j [expr {min($::rows - 1, max(0, ($y - $::core_y0) / $::bin))}]
  return [list $i $j]
}

proc bin_load {key} {
  if {[dict exists $::occupied $key]} { return [dict get $::occupied $key] }
  return 0
}

# The emptiest open bin of the nine around a point, the nearest on a tie.
# Where a narrow margin beside the band leaves none open, the square grows
# by a bin at a time.
proc free_bin {x y} {
  lassign [bin_of $x $y] centre_i centre_j
  set best ""
  for {set reach 1} {$best eq "" && $reach <= max($::columns, $::rows)} {incr reach} {
    for {set i [expr {$centre_i - $reach}]} {$i <= $centre_i + $reach} {incr i} {
      for {set j [expr {$centre_j - $reach}]} {$j <= $centre_j + $reach} {incr j} {
        if {$i < 0 || $j < 0 || $i >= $::columns || $j >= $::rows || [dict exists $::blocked "$i $j"]} continue
        set distance [expr {abs($i - $centre_i) + abs($j - $centre_j)}]
        set score [list [bin_load "$i $j"] $distance $i $j]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
            ([lindex $score 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best $score
        }
      }
    }
  }
  if {$best eq ""} { error "no open bin near [um $x], [um $y] um" }
  return [lrange $best 2 3]
}

# GROUP CLOCKS
# The functional clock net after the group multiplexer, through clock gates.
proc group_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[string match core_clk_group*_mux [$source getName]]} { return $net }
    if {![string match ICG* [[$source getMaster] getName]]} { return "" }
    set net [[$source findITerm CLK] getNet]
  }
  return ""
}

set clocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [group_clock $inst]
  if {$net eq ""} continue
  lassign [$inst getLocation] x y
  lappend clocked [list $x $y $net]
}
if {![llength $clocked]} { error "no scan flop on a core_clk group net" }

proc nearest_clock {x y} {
  set best ""
  foreach entry $::clocked {
    lassign $entry fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [lindex $best 1]
}

# PORT REGISTERS
# The registers behind the TBU and AXI4 ports, counted in tiles. A tile with
# enough of one interface's registers gets a cluster of that interface.
set port_tile [expr {round(25.0 * $dbu)}]
set least_registers 16
set clusters {}
foreach interface {tbu axi} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set tiles [dict create]
  set seen [dict create]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $seen $inst]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set seen $inst 1
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {($x - $core_x0) / $port_tile}] [expr {($y - $core_y0) / $port_tile}]" [list $x $y]
  }
  puts "Port registers of $interface: [dict size $seen] in [dict size $tiles] tiles"
  set index 0
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $least_registers} continue
    set middle [expr {[llength $points] / 2}]
    set x [lindex [lsort -integer -index 0 $points] $middle 0]
    set y [lindex [lsort -integer -index 1 $points] $middle 1]
    lappend clusters [list ${interface}_$index $port_mix $x $y]
    incr index
  }
}

# STRIP AND EAST MARGIN
# A grid of clusters at about SPARE_PITCH over the strip, and on over the
# east margin up to the core's top.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
proc grid {name x0 y0 x1 y1} {
  set across [expr {max(1, round(double($x1 - $x0) / $::pitch))}]
  set up [expr {max(1, round(double($y1 - $y0) / $::pitch))}]
  set tiles {}
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      lappend tiles [list ${name}_${j}_$i \
        [expr {$x0 + ($x1 - $x0) * $i / $across}] [expr {$y0 + ($y1 - $y0) * $j / $up}] \
        [expr {$x0 + ($x1 - $x0) * ($i + 1) / $across}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $up}]]
    }
  }
  return $tiles
}
set strip_top [expr {$band_bottom - $halo_y}]
foreach tile [concat [grid strip $core_x0 $core_y0 $core_x1 $strip_top] \
                     [grid east $east_x0 $strip_top $core_x1 $core_y1]] {
  lassign $tile name x0 y0 x1 y1
  lappend clusters [list $name $strip_mix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# CELLS
# Every input goes to the cluster's own low tie, except the flops' clock,
# which joins the group clock of the nearest scan flop so that the tree
# builder balances it like any register. The flops stay free of dont_touch,
# which would stop the tree builder. The gates, the clock gate, the tie and
# its net are held.
proc add_cluster {name mix x y} {
  set tie [odb::dbInst_create $::block $::tie_master spare_${name}_tie]
  set tie_net [odb::dbNet_create $::block spare_${name}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set clock [nearest_clock $x $y]
  set placed [list $tie]
  set area [expr {[$::tie_master getWidth] * [$::tie_master getHeight]}]
  foreach {master count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $::block [$::db findMaster $master] \
        spare_${name}_[dict get $::kind_names $master]_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match SDFH* $master]} { $inst setDoNotTouch 1 }
      lappend placed $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }

  # A net under dont_touch refuses new pins, so it is held once wired.
  $tie_net setDoNotTouch 1

  # Rows of one bin's width from the bin's lower left corner, for the
  # legalizer to spread.
  set row_x $x
  set row_y $y
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$row_x + $width > $x + $::bin} {
      set row_x $x
      incr row_y $::row_height
    }
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    incr row_x $width
  }
  return [list [llength $placed] $area [$clock getName]]
}

set report {}
foreach cluster $clusters {
  lassign $cluster name mix x y
  lassign [free_bin $x $y] i j
  set load [bin_load "$i $j"]
  set bin_x [expr {$core_x0 + $i * $bin}]
  set bin_y [expr {$core_y0 + $j * $bin}]
  lassign [add_cluster $name $mix $bin_x $bin_y] count area clock
  dict incr occupied "$i $j" $area
  lappend report [format "%-14s %8s %8s %6.0f%% %5d  %s" $name [um $bin_x] [um $bin_y] \
    [expr {100.0 * $load / ($bin * $bin)}] $count $clock]
}

# REPORT
set counts [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set out [open $::env(REPORTS_DIR)/4_spare.rpt w]
puts $out [format "%-14s %8s %8s %7s %5s  %s" cluster x y filled cells clock]
puts $out [join $report \n]
puts $out ""
dict for {master count} $counts { puts $out [format "%-24s %5d" $master $count] }
puts $out [format "spare cells %d, %.1f um2, %.2f%% of the other cells' %.1f um2" \
  [tcl::mathop::+ {*}[dict values $counts]] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
close $out
puts [exec cat $::env(REPORTS_DIR)/4_spare.rpt]

write_db $results/4_spare.odb
