proc default {name value} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) $value
  }
}

# SPEED GRADE
# A grade's own settings are read first, so that they take the place of the
# defaults below. A derivative lists its own file ahead of its grade's.
if {[info exists ::env(GRADE_SETTINGS)]} {
  foreach settings $::env(GRADE_SETTINGS) {
    source $settings
  }
}

# DESIGN
default DESIGN_NAME halong_tcu
default SYNTH_NETLIST_FILES build/synth/halong_tcu.v
default RESULTS_DIR build/layout
default LOG_DIR build/layout/logs
default REPORTS_DIR build/layout/reports

# CONSTRAINTS
default SDC_NAME halong_tcu

proc mode_sdc {mode} {
  return constraints/$::env(SDC_NAME)_$mode.sdc
}

# PLATFORM
default PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set platform $::env(PLATFORM_DIR)
default TECH_LEF $platform/lef/asap7_tech_1x_201209.lef
default SC_LEF [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
default ADDITIONAL_LEFS [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x34.lef]
default MAKE_TRACKS $platform/openRoad/make_tracks.tcl
default SET_RC_TCL $platform/setRC.tcl

proc corner_libs {corner} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  # the macros have one view, read at every corner
  lappend libs $dir/fakeram_256x128.lib $dir/fakeram7_256x34.lib
  return $libs
}
default SLOW_LIB_FILES [corner_libs SS]
default TYPICAL_LIB_FILES [corner_libs TT]
default FAST_LIB_FILES [corner_libs FF]

# FLOORPLAN
default PLACE_SITE asap7sc7p5t
# Outline frozen with the RTL: a 3:2 die sized for 54% starting utilization.
default DIE_AREA {0 0 234.900 156.600}
default CORE_AREA {4.806 2.160 230.094 154.440}
default DIE_ASPECT_RANGE {1.47 1.53}        ;# width over height, 3:2 within 2%
default TARGET_UTILIZATION 0.54             ;# synthesized cells and macros over core
default TAP_CELL_NAME TAPCELL_ASAP7_75t_L
default TAP_DISTANCE 25
default MACRO_ROWS_HALO_X 1.0
default MACRO_ROWS_HALO_Y 1.5
default MACRO_CHANNEL 10.8                  ;# between the pin edges of a pair
default MACRO_CHANNEL_MIN 10.0              ;# um, from the placed trial of one pair
default MACRO_BACK_GAP 0.072                ;# M4 spacing of wide shapes
default WEST_MARGIN_SHARE 0.35              ;# of the width left beside the band
default BAND_MARGINS_MIN 20.0               ;# um left beside the band, west and east together

# PLACEMENT
default SPARE_PITCH 20.0                    ;# um between spare-cell clusters
default PORT_FANOUT_COPIES {}               ;# port and copies of its first gate
default PLACE_SETUP_MARGIN 0                ;# ps, ideal clocks
default SCAN_MODE_INVERTER INVx2_ASAP7_75t_L ;# drives the group multiplexers' A2

# PINS AND LAYERS
default IO_PLACER_H {M4 M6}
default IO_PLACER_V M5
default MIN_ROUTING_LAYER M2
default MAX_ROUTING_LAYER M7

# POWER
default VDD_VOLTAGE 0.70                    ;# typical corner
default WORKLOAD_POWER_MW 75.0              ;# walk workload, macros included
default MACRO_POWER_MW {fakeram_256x128 4.5 fakeram7_256x34 1.5}

# ROUTED TIMING
# At 1 the routed wires are extracted as sign-off extracts them, and the port
# budgets then take their reference registers again on those wires. At 0 the
# router's own extraction stands, with the references chosen before it.
default SIGNOFF_EXTRACTION 0
default VIA_RESISTANCE {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} ;# ohms a cut
