set chain_count 16
set chains_per_group 4

# The cell that drives a shift path, through the buffers and inverter pairs
# that repair has put on it, and the number of inverters passed.
proc shift_driver {net} {
  set inverters 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list NULL $inverters] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [list $driver $inverters] }
    if {[regexp {^(INV|CKINV)} $master]} { incr inverters }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inverters]
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point flops} {
  lassign $point x y
  set best ""
  foreach flop $flops {
    lassign [centre_of $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $flop $distance] }
  }
  return $best
}

# Cross-leaf links and length of the flop-to-flop links of a chain, in um.
proc chain_figures {flops} {
  set cross 0
  set length 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[leaf_of $a] ne [leaf_of $b]} { incr cross }
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    incr length [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return [list $cross [expr {double($length) / $::dbu}]]
}

# The flops of a chain from its entry gate to its scan output, with the gate
# where it crosses from core_clk to fab_clk and the number of flops before it.
proc trace_chain {index} {
  set block [ord::get_db_block]
  lassign [shift_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] driver inverters
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} { error "scan_out\[$index\] is not driven by a flop" }
  set flops {}
  set crossing ""
  set fab_count 0
  set flop [$driver getInst]
  while {[llength $flops] < 10000} {
    if {![string match SDFH* [[$flop getMaster] getName]]} { error "[$flop getName] on chain $index is no scan flop" }
    set flops [linsert $flops 0 $flop]
    lassign [shift_driver [[$flop findITerm SI] getNet]] driver inverters
    if {$driver eq "NULL" || $inverters % 2} { error "shift path into [$flop getName]: driver $driver, $inverters inverters" }
    set source [$driver getInst]
    if {[string match scan_crossing_* [$source getName]]} {
      if {$crossing ne ""} { error "chain $index crosses twice" }
      set crossing $source
      set fab_count [llength $flops]
      lassign [shift_driver [[$source findITerm A] getNet]] driver inverters
      if {$driver eq "NULL" || $inverters % 2} { error "shift path into [$source getName]: driver $driver, $inverters inverters" }
      set source [$driver getInst]
    }
    if {[$source getName] eq "scan_entry_$index"} {
      return [list $flops $crossing [expr {[llength $flops] - $fab_count}]]
    }
    if {[[$driver getMTerm] getName] ne "QN"} { error "shift input of [$flop getName] is driven by [$source getName]" }
    set flop $source
  }
  error "chain $index has no entry gate"
}

# CHAINS AS STITCHED
# The chains are traced in the netlist as it stands, not read from the list.
set chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] flops crossing core_count
  dict set chains $index [dict create flops $flops crossing $crossing core_count $core_count \
    entry [$block findInst scan_entry_$index]]
}

# NEW ORDER
# Within each clock domain of a chain, the chain goes on to the leaf net with
# the nearest flop, and through that leaf's flops by nearest neighbour. On
# the tree of g1-route-8, taking the leaves in their order along the stitched
# path gave 41% more scan wire (35.7 against 25.4 mm). The last flop stays
# last: it was chosen to be no synchronizer stage, and its path to scan_out
# holds the port buffer.
set report {}
set before_total 0
set after_total 0
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set core_count [dict get $chain core_count]
  set last [lindex $flops end]
  set segments [list [lrange $flops 0 [expr {$core_count - 1}]] [lrange $flops $core_count end]]
  set starts [list [dict get $chain entry] [dict get $chain crossing]]
  set order {}
  foreach segment $segments start $starts {
    if {![llength $segment]} continue
    set leaves [dict create]
    foreach flop $segment {
      dict lappend leaves [leaf_of $flop] $flop
    }
    set point [centre_of $start]
    while {[dict size $leaves]} {
      set candidates $leaves
      if {[dict size $leaves] > 1} { set candidates [dict remove $leaves [leaf_of $last]] }
      set flop [lindex [nearest $point [concat {*}[dict values $candidates]]] 0]
      set left [lsearch -all -inline -exact -not [dict get $leaves [leaf_of $flop]] $last]
      dict unset leaves [leaf_of $flop]
      while {[llength $left]} {
        set flop [lindex [nearest $point $left] 0]
        lappend order $flop
        set left [lsearch -all -inline -exact -not $left $flop]
        set point [centre_of $flop]
      }
    }
  }
  lappend order $last
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} { error "chain $index lost flops in the new order" }

  lassign [chain_figures $flops] cross_before length_before
  lassign [chain_figures $order] cross_after length_after
  incr before_total $cross_before
  incr after_total $cross_after
  lappend report [format "%5d %5d %6d %6d %8d %8d %10.0f %10.0f" $index [expr {$index / $chains_per_group}] \
    [llength $order] [llength [lsort -unique [lmap flop $order {leaf_of $flop}]]] $cross_before $cross_after \
    $length_before $length_after]
  dict set chains $index order $order
}

# REWIRING
# Only the links whose source changes are cut. A buffer or inverter left
# without a load is removed, back to the first net that still has one.
set cut {}
set moved 0
dict for {index chain} $chains {
  set order [dict get $chain order]
  set core_count [dict get $chain core_count]
  set crossing [dict get $chain crossing]
  set sinks {}
  foreach flop $order {
    lappend sinks [$flop findITerm SI]
  }
  set sources [list [[[dict get $chain entry] findITerm Y] getNet]]
  foreach flop [lrange $order 0 end-1] {
    lappend sources [[$flop findITerm QN] getNet]
  }
  if {$crossing ne ""} {
    lset sources $core_count [[$crossing findITerm Y] getNet]
    lappend sinks [$crossing findITerm A]
    lappend sources [[[lindex $order [expr {$core_count - 1}]] findITerm QN] getNet]
  }
  foreach sink $sinks source $sources {
    set net [$sink getNet]
    if {[lindex [shift_driver $net] 0] eq [$source getFirstOutput]} continue
    $sink disconnect
    $sink connect $source
    lappend cut [$net getName]
    incr moved
  }
}

set removed 0
foreach name [lsort -unique $cut] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

dict for {index chain} $chains {
  lassign [trace_chain $index] flops crossing core_count
  if {$flops ne [dict get $chain order] || $crossing ne [dict get $chain crossing]} {
    error "chain $index as traced after the restitch is not the new order"
  }
}

# REPORT
set out [open $reports/6_cts_scan_restitch.rpt w]
puts $out [format "%5s %5s %6s %6s %8s %8s %10s %10s" chain group flops leaves before after wire_before wire_after]
puts $out [join $report \n]
puts $out "cross-leaf links before $before_total after $after_total"
puts $out "shift inputs moved $moved, buffers and inverters removed $removed"
close $out
puts [exec cat $reports/6_cts_scan_restitch.rpt]

# CHAIN LIST
set lines {}
dict for {index chain} $chains {
  set group [expr {$index / $chains_per_group}]
  set names [lmap inst [dict get $chain order] {format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]]}]
  lappend lines [format {  {"chain": %d, "group": %d, "clock": "scan_clk_%d", "length": %d, "flops": [%s]}} \
    $index $group $group [llength $names] [join $names ", "]]
}
set file [open $results/scan_chains_tree.json w]
puts $file "\[\n[join $lines ",\n"]\n\]"
close $file
