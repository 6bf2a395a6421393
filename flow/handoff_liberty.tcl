source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name ${mode}_[string tolower $corner]

# Each mode and corner has a session of its own. With several corners
# loaded, the model of the fast one takes the slow clock-to-output and hides
# hold misses at the top.
read_db $results/final.odb
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $handoff/$top.spef

# CONSTRAINTS
# write_timing_model has been seen to count the clock port's driving cell
# into every arc, so the model is timed from copies of the constraints
# without set_driving_cell.
set copies $handoff/model_sdc/$name
file mkdir $copies
set dropped 0
foreach file [glob constraints/${top}_*.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  incr dropped [regsub -all {(^|\n)[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*} $text {\1} text]
  set channel [open $copies/[file tail $file] w]
  puts -nonewline $channel $text
  close $channel
}
if {!$dropped} {
  error "no set_driving_cell found in constraints/${top}_*.sdc"
}
set ::clock_tree_built 1
read_sdc $copies/$::env(SDC_NAME)_$mode.sdc
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
# Exceptions with -to are left out of the model. In func mode it keeps the
# arcs from core_rst_n to the four handshake outputs that the constraints
# make false.
set model $handoff/${top}_$name.lib
write_timing_model -library_name ${top}_$name -cell_name $top $model

# DERATES OF THE DELAY ARCS
# write_timing_model puts the block's derates into the port checks but
# leaves them out of the clock-to-output and through arcs, so that the top
# would read late times too short and early ones too long. Those arcs are
# scaled here by the block's cell and net derates, which must agree because
# a whole arc is scaled at once. The early times are the groups with an
# sdf_cond.
set derates {}
set channel [open $copies/${top}_common.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(?:cell|net)_delay\s+([0-9.]+)\s*$} $line -> side value]} {
    dict lappend derates $side $value
  }
}
close $channel
foreach side {early late} {
  if {![dict exists $derates $side] || [llength [lsort -unique -real [dict get $derates $side]]] != 1} {
    error "no single $side cell and net derate in ${top}_common.sdc"
  }
  set factor($side) [lindex [dict get $derates $side] 0]
}

proc scale_values {line factor} {
  set result ""
  while {[regexp -indices {"([^"]*)"} $line whole inside]} {
    append result [string range $line 0 [lindex $whole 0]]
    set numbers [split [string range $line {*}$inside] ,]
    append result [join [lmap number $numbers {format %.3f [expr {$number * $factor}]}] ,]
    append result "\""
    set line [string range $line [lindex $whole 1]+1 end]
  }
  return $result$line
}

set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set kept {}
set group {}
set depth 0
set scaled 0
foreach line $lines {
  if {!$depth} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
    } else {
      lappend kept $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth} {
    continue
  }
  set text [join $group \n]
  if {[regexp {timing_type\s*:\s*(rising_edge|falling_edge|combinational)\s*;} $text]} {
    set side [expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}]
    set inside 0
    set group [lmap entry $group {
      if {[regexp {^\s*cell_(rise|fall)\s*\(} $entry]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*\}} $entry]} {
        set inside 0
      } elseif {$inside} {
        set entry [scale_values $entry $factor($side)]
      }
      set entry
    }]
    incr scaled
  }
  lappend kept {*}$group
}
if {!$scaled} {
  error "no delay arc found in $model"
}
set channel [open $model w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "derated $scaled delay arc groups of $model: early $factor(early), late $factor(late)"
