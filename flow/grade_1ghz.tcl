# CONSTRAINTS
default SDC_NAME halong_tcu_1ghz
default IR_LIMITS signoff/halong_tcu_1ghz.limits.toml

# POWER
# Release 1.0's workload power with its switching part taken to 1 GHz, and
# the macros' read power scaled with the read rate.
default WORKLOAD_POWER_MW 83.0
default MACRO_POWER_MW {fakeram_256x128 5.0 fakeram7_256x34 1.67}

# PLACEMENT
# tbu_rsp_ready enables the 80 response payload registers through one gate.
default PORT_FANOUT_COPIES {tbu_rsp_ready 8}
default PLACE_SETUP_MARGIN 40

# REPAIR
default SETUP_MARGIN 30

# CLOCK TREE
# The TBU port registers are clocked about 50 ps ahead of the block's mean,
# which costs tbu_rsp_ready's paths to the egress registers as much.
if {![info exists ::env(PORT_REGISTER_DELAY)]} {
  set ::env(PORT_REGISTER_DELAY) {core_clk tbu_rsp_ready BUFx4_ASAP7_75t_L}
}
default HOLD_MARGIN 14                      ;# ps; signoff-10 read 2.2 ps less than the flow at tap_tdi
