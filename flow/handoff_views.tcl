source [file join [file dirname [info script]] config.tcl]
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_NAME)

read_db $results/final.odb

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top
# routes across it on none of them.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# PARASITICS
# The extraction rules hold a single process model, so one file serves both
# corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$top.spef

# CONSTRAINTS
# The RVT buffer library is read only for the port driver of the constraints.
foreach corner {SS FF} {
  set libs($corner) [concat [corner_libs $corner] \
    [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]]
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}

# Each mode needs its scenes before the port budgets can find the tree, so
# its constraints are read a second time. read_spef gives the wires only to
# the scenes that exist, and comes between the two readings.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode [mode_sdc $mode]
  define_scene ${mode}_slow -mode $mode -liberty $libs(SS)
  define_scene ${mode}_fast -mode $mode -liberty $libs(FF)
}
read_spef $handoff/$top.spef
foreach mode {func shift} {
  read_sdc -mode $mode [mode_sdc $mode]
}
report_worst_slack -max
report_worst_slack -min

# write_sdc names the library of each driving cell, which is the slow one
# here. The name is taken out so that the cell is found at whichever corner
# the reader loads.
foreach mode {func shift} {
  set file $handoff/${top}_$mode.sdc
  write_sdc -mode $mode $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
