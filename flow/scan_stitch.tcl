source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

read_db $results/3_gplace.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set group_count 4
set chains_per_group 4
set roots {core_clk fab_clk}
set clock_mux_master [$db findMaster AO22x2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock source of a sequential cell: the port behind its clock pin, through
# clock gates, buffers and group multiplexers.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_gate $source]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$source findITerm A1] getNet]
    } else {
      set input ""
      foreach candidate [$source getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set input $candidate; break }
      }
      if {$input eq ""} { return "" }
      set net [$input getNet]
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# BAND SEAMS
# The floorplan stage records the macro band and the seams between its macro
# pairs, where a group boundary may cross the band.
set file [open $results/floorplan_facts.json]
set facts [read $file]
close $file
if {![regexp {"band":\s*\[([^]]*)\]} $facts -> band] || ![regexp {"seams":\s*\[([^]]*)\]} $facts -> seams]} {
  error "floorplan facts without band or seams"
}
set band_bottom [expr {round([string trim [lindex [split $band ,] 1]] * $dbu)}]
set seams [lmap seam [split $seams ,] {expr {round([string trim $seam] * $dbu)}}]

set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set boundaries {}
for {set k 1} {$k < $group_count} {incr k} {
  set target [expr {[$core xMin] + $k * $core_width / $group_count}]
  set best ""
  foreach seam $seams {
    if {[llength $boundaries] > 0 && $seam <= [lindex $boundaries end]} continue
    if {$best eq "" || abs($seam - $target) < abs($best - $target)} { set best $seam }
  }
  if {$best eq ""} { error "no seam left for group boundary $k" }
  lappend boundaries $best
}
puts "Band seams (um): [lmap s $seams {format %.2f [expr {double($s) / $dbu}]}]"
puts "Group boundaries in the band (um): [lmap s $boundaries {format %.2f [expr {double($s) / $dbu}]}]"

proc band_group {x} {
  set group 0
  foreach boundary $::boundaries { if {$x >= $boundary} { incr group } }
  return $group
}

# CLOCK BUFFERS
# Synthesis may have left buffers on the clock roots. Sinks are moved onto the
# root so that every group multiplexer sees them, and the tree is built later.
foreach root $roots {
  set root_net [[$block findBTerm $root] getNet]
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        foreach load [$out getITerms] { $load disconnect; $load connect $root_net }
        odb::dbNet_destroy $out
      }
      set again 1
      break
    }
  }
}

# STAGGER GROUPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flop_count [llength $flops]
set band_flops {}
set strip_flops {}
foreach inst $flops {
  lassign [centre $inst] x y
  if {$y >= $band_bottom} { lappend band_flops [list $inst $x $y] } else { lappend strip_flops [list $inst $x $y] }
}
set members [dict create]
set quota [dict create]
for {set g 0} {$g < $group_count} {incr g} {
  dict set members $g {}
  set share [expr {$flop_count / $group_count + ($g < $flop_count % $group_count ? 1 : 0)}]
  dict set quota $g $share
}
foreach entry $band_flops {
  lassign $entry inst x y
  dict lappend members [band_group $x] $inst
}

# Below the band the boundary takes a step where the counts must come out
# equal: flops go to groups in order of x, then y.
set strip_flops [lsort -real -index 2 $strip_flops]
set strip_flops [lsort -real -index 1 $strip_flops]
set strip_edges {}
set position 0
for {set g 0} {$g < $group_count} {incr g} {
  set need [expr {[dict get $quota $g] - [llength [dict get $members $g]]}]
  if {$need < 0} { error "group $g holds [llength [dict get $members $g]] flops in the band alone" }
  foreach entry [lrange $strip_flops $position [expr {$position + $need - 1}]] {
    dict lappend members $g [lindex $entry 0]
  }
  incr position $need
  if {$g < $group_count - 1} {
    set left [lindex $strip_flops [expr {$position - 1}] 1]
    set right [lindex $strip_flops $position 1]
    lappend strip_edges [expr {($left + $right) / 2}]
  }
}
puts "Group boundaries below the band (um): [lmap s $strip_edges {format %.2f [expr {double($s) / $dbu}]}]"
dict for {g insts} $members {
  puts "Group $g: [llength $insts] scan flops"
}

proc location_group {x y} {
  if {$y >= $::band_bottom} { return [band_group $x] }
  set group 0
  foreach edge $::strip_edges { if {$x >= $edge} { incr group } }
  return $group
}

set group_of [dict create]
dict for {g insts} $members {
  foreach inst $insts { dict set group_of $inst $g }
}

proc sink_group {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::group_of $inst]} { return [dict get $::group_of $inst] }
  return [location_group {*}[centre $inst]]
}

# CLOCK GATES
# A gate serves one group. Where its flops fall into several, the gate is
# copied for each further group, with the same enable.
set clones 0
foreach root $roots {
  foreach iterm [[[$block findBTerm $root] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![is_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set split [dict create]
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      if {[is_gate [$load getInst]]} { error "clock gate [[$load getInst] getName] behind [$gate getName]" }
      dict lappend split [sink_group $load] $load
    }
    set home [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {g loads} $split {llength $loads}]] 0]
    dict for {g loads} $split {
      if {$g == $home} continue
      set name "[$gate getName]_group$g"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set copy_net [odb::dbNet_create $block "[$gated getName]_group$g"]
      [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0; set sum_y 0
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
        lassign [centre [$load getInst]] x y
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
      }
      place_at $copy [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      dict set group_of $copy $g
      incr clones
    }
    dict set group_of $gate $home
  }
}
puts "Clock gates copied across group boundaries: $clones"

# TEST MODE
# The scan configuration register drives test_mode. An inverter of our own
# gives its complement after the point where the mode is set by case analysis.
set test_mode ""
foreach net [$block getNets] {
  if {![regexp {(^|[./])test_mode$} [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {$test_mode ne ""} { error "test_mode found twice: [$test_mode getName], [$net getName]" }
  set test_mode $net
}
if {$test_mode eq ""} { error "no driven test_mode net" }
puts "Test mode net: [$test_mode getName], driven by [[[$test_mode getFirstOutput] getInst] getName]"
set test_mode_n [odb::dbNet_create $block scan_test_mode_n]
set mode_inverter [odb::dbInst_create $block [$db findMaster $::env(SCAN_MODE_INVERTER)] scan_test_mode_inv]
[$mode_inverter findITerm A] connect $test_mode
[$mode_inverter findITerm Y] connect $test_mode_n

# GROUP CLOCK MULTIPLEXERS
# Y = core clock while test_mode is 0, the group's scan clock while it is 1.
set mux_x 0; set mux_y 0; set mux_count 0
foreach root $roots {
  set root_net [[$block findBTerm $root] getNet]
  set sinks [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend sinks [sink_group $iterm] $iterm
  }
  dict for {g loads} $sinks {
    set mux [odb::dbInst_create $block $clock_mux_master "${root}_group${g}_mux"]
    set group_net [odb::dbNet_create $block "${root}_group$g"]
    $group_net setSigType CLOCK
    [$mux findITerm A1] connect $root_net
    [$mux findITerm A2] connect $test_mode_n
    [$mux findITerm B1] connect [[$block findBTerm scan_clk_$g] getNet]
    [$mux findITerm B2] connect $test_mode
    [$mux findITerm Y] connect $group_net
    set sum_x 0; set sum_y 0; set count 0
    foreach load $loads {
      $load disconnect
      $load connect $group_net
    }
    foreach inst [dict get $members $g] {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
    }
    place_at $mux [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    set mux_x [expr {$mux_x + $sum_x / $count}]; set mux_y [expr {$mux_y + $sum_y / $count}]; incr mux_count
    puts "Multiplexer ${root}_group${g}_mux: [llength $loads] clock pins"
  }
}
place_at $mode_inverter [expr {$mux_x / $mux_count}] [expr {$mux_y / $mux_count}]

# SYNCHRONIZERS
# A chain must not end on the first stage of a synchronizer, whose data
# comes from another clock domain.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[$source findITerm CLK] eq "NULL"} { return 0 }
  return [expr {[clock_root $source] ne [clock_root $inst]}]
}

# CHAINS
# A group is cut into vertical stripes of equal count, one chain each. A
# chain climbs the western half of its stripe and comes back down the eastern
# half in rows of four sites' height, so it starts and ends near the south
# edge where its scan pins are.
proc stripe_order {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set band_height [expr {4 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {up down} {
    set rows [dict create]
    foreach entry $part {
      dict lappend rows [expr {int([lindex $entry 2] / $band_height)}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      lappend order {*}[lmap entry $row {lindex $entry 0}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# The buffers and the tie that held a scan output low drive nothing once the
# chain takes the port over.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} return
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set next [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Flops of core_clk and fab_clk share a group's chains. Each chain takes its
# core_clk flops first and its fab_clk flops after them, so it crosses once
# at most. The crossing and the scan input pass an AND with scan_en, which is
# 0 in func mode, so no path joins the two asynchronous clocks there and the
# first flop's shift input is no endpoint without a constraint.
set domain [dict create]
foreach inst $flops { dict set domain $inst [clock_root $inst] }
set scan_en [[$block findBTerm scan_en] getNet]
set crossings 0

# The gate's output net takes a name of its own, because a written netlist
# can't hold a cell and a net of one name.
proc shift_gate {name net location} {
  set gate [odb::dbInst_create $::block $::gate_master $name]
  set gated [odb::dbNet_create $::block "${name}_out"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_en
  [$gate findITerm Y] connect $gated
  place_at $gate {*}$location
  return $gated
}

set report {}
for {set g 0} {$g < $group_count} {incr g} {
  set entries [lmap inst [dict get $members $g] {list $inst {*}[centre $inst]}]
  set entries [lsort -real -index 1 $entries]
  set size [llength $entries]
  set pins {}
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set index [expr {$g * $chains_per_group + $k}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set pin_x [expr {[llength [$bterm getBPins]] == 0 ? $index : [[$bterm getBBox] xMin]}]
    lappend pins [list $index $pin_x]
  }
  set pins [lsort -real -index 1 $pins]
  set start 0
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set length [expr {$size / $chains_per_group + ($k < $size % $chains_per_group ? 1 : 0)}]
    set ordered [stripe_order [lrange $entries $start [expr {$start + $length - 1}]]]
    incr start $length
    set chain {}
    foreach root $roots {
      lappend chain {*}[lmap inst $ordered {if {[dict get $domain $inst] eq $root} {set inst} else continue}]
    }
    if {[llength $chain] != [llength $ordered]} { error "flops of another clock in group $g" }
    set end [expr {[llength $chain] - 1}]
    if {[first_stage [lindex $chain $end]]} {
      for {set i [expr {$end - 1}]} {$i >= 0 && [first_stage [lindex $chain $i]]} {incr i -1} {}
      if {$i < 0} { error "chain $k of group $g holds only synchronizer stages" }
      set last [lindex $chain $end]
      lset chain $end [lindex $chain $i]
      lset chain $i $last
    }
    set index [lindex $pins $k 0]
    set previous [shift_gate "scan_entry_$index" [[$block findBTerm "scan_in\[$index\]"] getNet] [centre [lindex $chain 0]]]
    set previous_domain [dict get $domain [lindex $chain 0]]
    foreach inst $chain {
      if {[dict get $domain $inst] ne $previous_domain} {
        set previous [shift_gate "scan_crossing_$crossings" $previous [centre $inst]]
        incr crossings
      }
      set previous_domain [dict get $domain $inst]
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    remove_unloaded $old
    set names [lmap inst $chain {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}]
    lappend report [list $index [format {  {"chain": %d, "group": %d, "clock": "scan_clk_%d", "length": %d, "flops": [%s]}} \
      $index $g $g [llength $chain] [join $names ", "]]]
    puts [format "Chain %2d  group %d  scan_clk_%d  %5d flops" $index $g $g [llength $chain]]
  }
}

puts "Chain crossings from core_clk to fab_clk: $crossings"

# SHIFT INPUT TIE
set tie_net [$block findNet scan_si_tie]
if {$tie_net ne "NULL"} {
  set left [expr {[llength [$tie_net getITerms]] - 1}]
  if {$left > 0} { error "$left shift inputs left on the tie" }
  odb::dbInst_destroy [$block findInst scan_si_tie]
  odb::dbNet_destroy $tie_net
}

# SCAN REPORT
set lines [lmap entry [lsort -integer -index 0 $report] {lindex $entry 1}]
set file [open $results/scan_chains.json w]
puts $file "\[\n[join $lines ",\n"]\n\]"
close $file

global_connect
write_db $results/4_stitch.odb
write_def $results/4_stitch.def
write_verilog $results/4_stitch.v
