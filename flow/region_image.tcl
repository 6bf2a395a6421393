source [file join [file dirname [info script]] config.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_DEF)

# A window of the cells alone, without wires. The cells whose names match
# LAYOUT_HIGHLIGHT are selected, which needs the GUI's own session.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
  foreach pattern $::env(LAYOUT_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
save_image -resolution 0.05 -area $::env(LAYOUT_AREA) {*}$options $::env(LAYOUT_IMAGE)
exit
