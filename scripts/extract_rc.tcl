source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METRICS_DEF)

# The technology LEF gives the cuts no resistance, and the extractor takes it
# from the database. Sign-off sets the platform's values there.
if {$::env(SIGNOFF_EXTRACTION)} {
  foreach {layer ohms} $::env(VIA_RESISTANCE) {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "the technology has no layer $layer" }
    $cut setResistance $ohms
  }
}

# The platform's rules hold one process corner, so the one file serves SS,
# FF and TT alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(METRICS_SPEF)
