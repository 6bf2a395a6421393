source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)

# A scratch session that routes the ECO's nets alone. Every other wire is
# held as a special wire, which the router neither moves nor rips up, and
# only the new routes are taken back into the layout.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $results/eco1_edit.def
set block [ord::get_db_block]

set file [open $results/eco1_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file

# NEIGHBOURS
# Nets with a pin on a cell whose pins the ECO changed, or on a cell beside
# it in its row, are routed again with the ECO's nets, as long as their
# wires stay within the ECO's layers. Held
# wires there left the router no pin access between adjacent ECO pins.
set layers [lrange [split $::env(ECO_ROUTING_LAYERS) -] 0 1]
set top_level [[[[ord::get_db] getTech] findLayer [lindex $layers 1]] getRoutingLevel]
set margin [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
set file [open $results/eco1_cells.txt]
set eco_cells [split [string trim [read $file]] \n]
close $file
set eco_boxes {}
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  lappend eco_boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

proc beside_eco {net} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach eco $::eco_boxes {
      lassign $eco x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { return 1 }
    }
  }
  return 0
}

proc wire_top_level {wire} {
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $eco_nets [$net getName]] >= 0} { continue }
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || $margin < 0 || ![beside_eco $net]} { continue }
  if {[wire_top_level $wire] > $top_level} { continue }
  odb::dbWire_destroy $wire
  lappend neighbours [$net getName]
}
puts "[llength $neighbours] neighbouring nets routed again: [join $neighbours]"
set file [open $results/eco1_routed_nets.txt w]
puts $file [join [concat $eco_nets $neighbours] \n]
close $file

# HELD WIRES
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "[$net getName]: a block via in its wire" }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held wires of $held nets"

# ROUTES
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -allow_congestion -verbose
# A further call of the detailed router goes on from the wires it left, so
# it is repeated while markers remain, a few times at most.
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
for {set call 1} {$call <= 4} {incr call} {
  detailed_route -output_drc $drc_report -verbose 1
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "detailed route call $call: $markers markers"
  if {$markers == 0} { break }
}
if {$markers > 0} { error "$markers routing markers left on the ECO's nets" }
write_def $results/eco1_routes.def
