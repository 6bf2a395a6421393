# CONSTRAINTS
default SDC_NAME halong_tcu_1ghz
default IR_LIMITS signoff/halong_tcu_1ghz.limits.toml

# POWER
# Release 1.0's workload power with its switching part taken to 1 GHz, and
# the macros' read power scaled with the read rate.
default WORKLOAD_POWER_MW 83.0
default MACRO_POWER_MW {fakeram_256x128 5.0 fakeram7_256x34 1.67}
