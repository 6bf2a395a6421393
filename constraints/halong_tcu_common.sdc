# TAP CLOCK

create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [get_clocks tap_tck]
set_clock_uncertainty -hold 8 [get_clocks tap_tck]

# PORT DRIVERS AND LOADS

# Sign-off drives the ports with the RVT buffer. The layout flow reads no RVT
# library, so the LVT buffer of the same size stands in for it there.
set driver BUFx4_ASAP7_75t_R
if {![llength [get_lib_cells -quiet */$driver]]} {
  set driver BUFx4_ASAP7_75t_L
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# TAP

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival tap_tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -max 8000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# tap_tdo is launched on the falling edge and sampled on the next rising one,
# which leaves it 2 ns inside the block.
set_output_delay {*}$outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# tap_trst_n clears the TAP registers asynchronously and has no input delay.
# Its release must still reach every register inside one core_clk period.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# TAP CROSSINGS

# BIST start, synchronized in the core, and the macro select, held stable
# while start is high. core_clocks is set by the mode's file.
set from_tap [get_cells {u_mbist.u_start_sync.stage1_q* u_mbist.enable_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks tap_tck] -to $from_tap
set_false_path -hold -from [get_clocks tap_tck] -to $from_tap

# BIST done, synchronized on tap_tck, and the fail bits, held stable while
# done is high and captured by the data registers.
set to_tap [get_cells {u_test_access.u_done_sync.stage1_q* u_test_access.u_bist_*.shift_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $core_clocks -to $to_tap
set_false_path -hold -from $core_clocks -to $to_tap
