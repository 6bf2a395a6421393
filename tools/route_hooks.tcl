# CLOCK TREE
proc tree_options {} {
  return [list -no_inverters -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
}

# REPAIR
# Setup repair may take a port's buffer away, which sign-off refuses.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# ROUTING
proc route_options {} {
  return [list -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)]
}

proc check_routed_wiring {} {
  check_wiring
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# laypnr's extraction is an engine of its own, not sign-off's OpenRCX, and
# OpenROAD can't read laypnr's database. So OpenROAD extracts a DEF of the
# session, and the SPEF comes back here.
proc extract_as_signoff {folder} {
  file mkdir $folder
  file delete $folder/routed.spef
  write_def $folder/routed.def
  if {[catch {exec env METRICS_DEF=$folder/routed.def METRICS_SPEF=$folder/routed.spef \
      openroad -no_init -no_splash -threads 1 -exit scripts/extract_rc.tcl >& $folder/extract.log}]} {
    error "OpenROAD's extraction failed, see $folder/extract.log"
  }
  read_spef $folder/routed.spef
}
