source [file join [file dirname [info script]] config.tcl]

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# AREAS
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 10} {
  error "expected ten macros, found [llength $macros]"
}
puts [format "cell area %.1f um2, macro area %.1f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# MACRO CLASSES
# Ways of one cache share their set index, so the same registers lie behind
# their address pins. Registers behind every macro (BIST, sweep) are dropped
# first. The data pair whose registers overlap the tags' most is the
# configuration data, the group of four is the walk cache and the other pair
# is the stage-2 cache.
set tag_master fakeram7_256x34
foreach inst $macros {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set starts [get_fanin -to [get_pins $name/addr_in*] -startpoints_only -only_cells -flat]
  set fanin($inst) [lsort -unique [lmap cell $starts {get_full_name $cell}]]
}
set common $fanin([lindex $macros 0])
foreach inst $macros {
  set common [lmap start $common {
    if {$start in $fanin($inst)} {set start} else continue
  }]
}
set tags {}
set tag_key {}
set data_groups [dict create]
foreach inst $macros {
  set key [lmap start $fanin($inst) {
    if {$start ni $common} {set start} else continue
  }]
  if {[[$inst getMaster] getName] eq $tag_master} {
    lappend tags $inst
    set tag_key $key
  } else {
    dict lappend data_groups $key $inst
  }
}

proc overlap {first second} {
  return [llength [lmap item $first {
    if {$item in $second} {set item} else continue
  }]]
}

set walk {}
set pairs {}
dict for {key members} $data_groups {
  switch [llength $members] {
    4 {set walk $members}
    2 {lappend pairs [list [overlap $key $tag_key] $members]}
  }
}
set pairs [lsort -integer -decreasing -index 0 $pairs]
set configuration [lindex $pairs 0 1]
set stage2 [lindex $pairs 1 1]
if {[llength $tags] != 2 || [llength $walk] != 4 || [llength $pairs] != 2
    || [lindex $pairs 0 0] == [lindex $pairs 1 0]} {
  error "macro classes by address registers: [llength $tags] tags, a group of four:\
    [expr {[llength $walk] == 4}], pairs sharing registers with the tags:\
    [lmap pair $pairs {lindex $pair 0}]"
}

proc by_name {insts} {
  set named [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]]
  return [lmap item $named {lindex $item 1}]
}

# BAND COLUMNS
# West to east in lookup order. The tag column keeps its pins west, and the
# data macros of each cache form pairs whose pins face the channel between them.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macro pins sit 60 nm above a multiple of 48 nm from the origin, and the M4
# tracks 12 nm above one, so origins on 48 nm put the pins on the tracks.
set pin_grid [[$tech findLayer M4] getPitch]
set y_grid $row_height
while {$y_grid % $pin_grid != 0} {
  incr y_grid $row_height
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

set columns [list [list R0 [by_name $tags] 0]]
foreach cache [list $configuration $walk $stage2] {
  foreach {west east} [by_name $cache] {
    lappend columns [list MY [list $west] 1] [list R0 [list $east] 0]
  }
}

# Columns that stand back to back keep the M4 spacing of wide shapes between
# their obstructions.
set channel [snap_up [expr {round($::env(MACRO_CHANNEL) * $dbu)}] $site_width]
set back_gap [expr {round($::env(MACRO_BACK_GAP) * $dbu)}]
proc column_step {width channel_after} {
  if {$channel_after} {
    return [expr {[snap_up $width $::site_width] + $::channel}]
  }
  return [snap_up [expr {$width + $::back_gap}] $::site_width]
}

set band_width 0
set band_height 0
foreach column $columns {
  lassign $column orient stack channel_after
  set width 0
  set offset 0
  foreach inst $stack {
    set master [$inst getMaster]
    set width [expr {max($width, [$master getWidth])}]
    set top [expr {$offset + [$master getHeight]}]
    set offset [snap_up $top $y_grid]
  }
  set band_height [expr {max($band_height, $top)}]
  incr band_width [column_step $width $channel_after]
}
set band_rows [expr {($band_height + $row_height - 1) / $row_height}]

# OUTLINE
# The outline was frozen with the RTL, so die and core come from the settings
# and stay put whatever the netlist holds. The utilization that this netlist
# gives in them is reported. The band stands flush with the north edge of the
# core, which must leave its bottom on the pin grid.
proc box_dbu {name} {
  set box [lmap value $::env($name) {expr {round($value * $::dbu)}}]
  if {[llength $box] != 4} {
    error "$name must hold four figures in um, not '$::env($name)'"
  }
  return $box
}
lassign [box_dbu DIE_AREA] die_x0 die_y0 die_width die_height
lassign [box_dbu CORE_AREA] margin_x margin_y core_x1 core_y1
if {$die_x0 != 0 || $die_y0 != 0} {
  error "the die must start at the origin"
}
set core_width [expr {$core_x1 - $margin_x}]
set core_height [expr {$core_y1 - $margin_y}]
if {$margin_y % $row_height != 0 || $core_height % $row_height != 0 || $margin_x % $site_width != 0} {
  error "the core is off the row and site grid"
}
set band_bottom [expr {$core_y1 - $band_rows * $row_height}]
if {$band_bottom % $y_grid != 0} {
  error "the band's bottom, [um $band_bottom] um, is off the macro pin grid"
}
set utilization [expr {($cell_area + $macro_area) / double($core_width) / $core_height}]
set spare [expr {$core_width - $band_width}]
if {$spare < round($::env(BAND_MARGINS_MIN) * $dbu)} {
  error "the band ([um $band_width] um) leaves [um $spare] um of a [um $core_width] um core"
}
puts "die [um $die_width] x [um $die_height] um, core [um $core_width] x [um $core_height] um,\
  utilization [format %.2f [expr {100 * $utilization}]]%"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] \
    [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
source $::env(MAKE_TRACKS)

# MACRO BAND
set west [expr {round($spare * $::env(WEST_MARGIN_SHARE) / $site_width) * $site_width}]
set x [expr {$margin_x + $west}]
set band {}
foreach column $columns {
  lassign $column orient stack channel_after
  set width 0
  set offset 0
  foreach inst $stack {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [um $x] [um [expr {$band_bottom + $offset}]]]
    $inst setPlacementStatus FIRM
    set width [expr {max($width, [$master getWidth])}]
    set offset [snap_up [expr {$offset + [$master getHeight]}] $y_grid]
  }
  lappend band [list $orient $stack $x [expr {$x + $width}]]
  incr x [column_step $width $channel_after]
}
set band_top [expr {$band_bottom + $band_height}]

# Check that every macro pin landed on an M4 track.
set track_grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [lindex [$track_grid getGridY] 0]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($center - $track_origin) % $pin_grid != 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows under 14 um beside a macro get no tap from the tap step unless an end
# cap lands in them. Any row piece left without one gets a tap in its middle.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach tap_x [dict get $tapped [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set sites [expr {[$box dx] / $site_width}]
  set tap_x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $tap_x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "row pieces tapped by script: $added"

# PINS
# West: TBU request on the upper half, near the configuration lookup, and the
# response on the lower half. East: AXI read data upper, toward the fill path
# in the band, and the AR channel lower, beside the walkers. South, west to
# east: scan group 0, AHB and irq, scan group 1, clocks, resets and scan
# enable, scan group 2, TAP, scan group 3. Each scan group has its clock and
# chain pins under its own quarter of the die.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Spread a list of ports evenly over a stretch of one edge, in list order,
# taking turns over the edge's pin layers.
proc pins_at {side low high names} {
  if {$side in {left right}} {
    set layers $::env(IO_PLACER_H)
  } else {
    set layers $::env(IO_PLACER_V)
  }
  set step [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [um [expr {$low + ($index + 0.5) * $step}]]
    switch $side {
      left {set location [list 0 $along]}
      right {set location [list [um $::die_width] $along]}
      bottom {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

set half [expr {$die_height / 2}]
set quarter [expr {$die_width / 4}]
set scan_span [expr {round(6 * $dbu)}]
pins_at left $half $die_height [port_names tbu_req_*]
pins_at left 0 $half [port_names tbu_rsp_*]
pins_at right $half $die_height [port_names axi_r*]
pins_at right 0 $half [port_names axi_ar*]
for {set group 0} {$group < 4} {incr group} {
  set center [expr {$quarter * $group + $quarter / 2}]
  set names [list scan_clk_$group]
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  pins_at bottom [expr {$center - $scan_span}] [expr {$center + $scan_span}] $names
}
pins_at bottom [expr {$quarter / 2 + $scan_span}] [expr {3 * $quarter / 2 - $scan_span}] \
  [concat [port_names ahb_*] irq]
pins_at bottom [expr {2 * $quarter - $scan_span}] [expr {2 * $quarter + $scan_span}] \
  {core_clk core_rst_n fab_clk fab_rst_n tap_tck scan_en}
pins_at bottom [expr {5 * $quarter / 2 + $scan_span}] [expr {7 * $quarter / 2 - $scan_span}] \
  [lsearch -all -inline -not [port_names tap_*] tap_tck]

set unplaced [lmap port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {$port getName} else continue
}]
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# POWER GRID
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
source [file join [file dirname [info script]] pdn.tcl]

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/1_floorplan_$net.rpt
}
drt::check_drc -output_file $::env(REPORTS_DIR)/1_floorplan_drc.rpt
set report [open $::env(REPORTS_DIR)/1_floorplan_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  error "$markers rule violations among macros, pins and grid, see 1_floorplan_drc.rpt"
}

# OUTPUTS
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def

# Positions for the later stages: band, columns, channels and the seams
# between pairs, which the scan groups follow.
proc json_box {x0 y0 x1 y1} {
  return "\[[um $x0], [um $y0], [um $x1], [um $y1]\]"
}
set core [$block getCoreArea]
set column_items {}
set channel_items {}
set seams {}
set previous {}
foreach column $band {
  lassign $column orient stack x0 x1
  set names [join [lmap inst $stack {format {"%s"} [$inst getName]}] ", "]
  set masters [join [lmap inst $stack {format {"%s"} [[$inst getMaster] getName]}] ", "]
  lappend column_items "    {\"macros\": \[$names\], \"masters\": \[$masters\], \"orient\": \"$orient\", \"x\": \[[um $x0], [um $x1]\]}"
  if {$previous ne ""} {
    lassign $previous previous_orient previous_stack previous_x0 previous_x1
    set middle [um [expr {($previous_x1 + $x0) / 2}]]
    if {$previous_orient eq "MY" && $orient eq "R0"} {
      set pair [join [lmap inst [concat $previous_stack $stack] {format {"%s"} [$inst getName]}] ", "]
      set row_x0 $x0
      set row_x1 $previous_x1
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $previous_x1 && [$box xMax] <= $x0} {
          set row_x0 [expr {min($row_x0, [$box xMin])}]
          set row_x1 [expr {max($row_x1, [$box xMax])}]
        }
      }
      lappend channel_items "    {\"macros\": \[$pair\], \"x\": \[[um $previous_x1], [um $x0]\], \"rows_x\": \[[um $row_x0], [um $row_x1]\]}"
    } else {
      lappend seams $middle
    }
  }
  set previous $column
}
set facts [open $::env(RESULTS_DIR)/floorplan_facts.json w]
puts $facts "{"
puts $facts "  \"die\": [json_box 0 0 $die_width $die_height],"
puts $facts "  \"core\": [json_box [$core xMin] [$core yMin] [$core xMax] [$core yMax]],"
puts $facts "  \"utilization\": [format %.4f $utilization],"
puts $facts "  \"row_height\": [um $row_height],"
puts $facts "  \"band\": [json_box [lindex $band 0 2] $band_bottom [lindex $band end 3] $band_top],"
puts $facts "  \"west_margin\": \[[um [$core xMin]], [um [lindex $band 0 2]]\],"
puts $facts "  \"east_margin\": \[[um [lindex $band end 3]], [um [$core xMax]]\],"
puts $facts "  \"halo\": \[$::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y)\],"
puts $facts "  \"seams\": \[[join $seams {, }]\],"
puts $facts "  \"columns\": \[\n[join $column_items ",\n"]\n  \],"
puts $facts "  \"channels\": \[\n[join $channel_items ",\n"]\n  \]"
puts $facts "}"
close $facts
