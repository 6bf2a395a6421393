# CLOCKS

source [file join [file dirname [info script]] halong_tcu_budgets.sdc]

# Each stagger group shifts a quarter period after the one before.
create_clock -name scan_clk_0 -period 5000 -waveform {0 2500} [get_ports scan_clk_0]
create_clock -name scan_clk_1 -period 5000 -waveform {1250 3750} [get_ports scan_clk_1]
create_clock -name scan_clk_2 -period 5000 -waveform {2500 5000} [get_ports scan_clk_2]
create_clock -name scan_clk_3 -period 5000 -waveform {3750 6250} [get_ports scan_clk_3]
set scan_clocks [get_clocks scan_clk_*]
set_clock_uncertainty -setup 30 $scan_clocks
set_clock_uncertainty -hold 8 $scan_clocks

# MODE

# The chains shift with scan_en high throughout.
set_case_analysis 1 [get_ports scan_en]

# test_mode is a TAP register that stays 1 while the chains shift, so each
# group clock multiplexer passes its scan clock. Synthesis keeps the net under
# this name.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

set core_clocks $scan_clocks
source [file join [file dirname [info script]] halong_tcu_common.sdc]

# SCAN PORTS

# Chains 4g to 4g+3 shift on scan_clk_g.
foreach group {0 1 2 3} {
  set inputs {}
  set outputs {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  set outside [at_mean_arrival scan_clk_$group]
  set_input_delay {*}$outside -max 2000 [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max 2000 [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# FUNCTIONAL PORTS

# The functional ports take no part in shifting: scan_en deselects the
# register inputs that they reach, and nothing samples the outputs. They have
# no budget here and are bounded like asynchronous ports.
set functional_inputs [get_ports -filter "direction == input" {tbu_* axi_* ahb_* core_rst_n fab_rst_n}]
set functional_outputs [get_ports -filter "direction == output" {tbu_* axi_* ahb_* irq}]
set_max_delay $crossing_delay -ignore_clock_latency -from $functional_inputs
set_max_delay $crossing_delay -ignore_clock_latency -to $functional_outputs
