# CLOCKS

source [file join [file dirname [info script]] halong_tcu_budgets.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# test_mode is a TAP register that stays 0 in functional operation, so the
# group clock multiplexers pass core_clk and fab_clk. Synthesis keeps the net
# under this name.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

set core_clocks [get_clocks core_clk]
source [file join [file dirname [info script]] halong_tcu_common.sdc]

# RESETS

# Both resets are released synchronously by the SoC's reset logic. core_rst_n
# is shared by the TBU channels and the AXI4 interconnect, so it takes the
# larger of their budgets. fab_rst_n is HRESETn and takes the AHB-Lite one.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $tbu_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# core_rst_n also forces the four handshake outputs low without a register.
# Their far ends are reset by the same net, its assertion is asynchronous,
# and on its release the registers behind these outputs are still held at 0
# by the two retiming stages.
set_false_path -from [get_ports core_rst_n] -to [get_ports {tbu_req_ready tbu_rsp_valid axi_arvalid axi_rready}]

set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 1000 [get_ports fab_rst_n]
set_input_delay {*}$outside -min 0 [get_ports fab_rst_n]

# TBU CHANNELS

set outside [at_mean_arrival core_clk]
set tbu_inputs [get_ports -filter "direction == input" tbu_*]
set tbu_outputs [get_ports -filter "direction == output" tbu_*]
set_input_delay {*}$outside -max $tbu_delay $tbu_inputs
set_input_delay {*}$outside -min 0 $tbu_inputs
set_output_delay {*}$outside -max $tbu_delay $tbu_outputs
set_output_delay {*}$outside -min 0 $tbu_outputs

# AXI4 MANAGER

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max $axi_delay $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# AHB-LITE AND INTERRUPT

set outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# REGISTER BRIDGE CROSSINGS

# The request toggle is synchronized in the core, and the address, write flag
# and write data are held stable from its rise until the acknowledge.
set from_fabric [get_cells {u_regs.u_req_sync.stage1_q* u_regs.addr_q* u_regs.write_q* u_regs.wdata_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks fab_clk] -to $from_fabric
set_false_path -hold -from [get_clocks fab_clk] -to $from_fabric

# The acknowledge and the interrupt level are synchronized on fab_clk, and
# the read data and error flag are held stable while the acknowledge is high.
set to_fabric [get_cells {u_ahb_bridge.u_ack_sync.stage1_q* u_ahb_bridge.u_irq_sync.stage1_q* u_ahb_bridge.rdata_q* u_ahb_bridge.state_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to $to_fabric
set_false_path -hold -from [get_clocks core_clk] -to $to_fabric

# SCAN CHAINS

# The layout stitches the chains after synthesis, and before that there is no
# scan input, so the bounds below wait for the first one.
set chains [llength [get_pins -quiet */SI]]

# The chains are idle in functional operation: scan_in reaches only scan
# inputs that scan_en deselects, and nothing samples scan_out. The ports have
# no budget here and are bounded like asynchronous ones.
if {$chains} {
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay $crossing_delay -ignore_clock_latency -to [get_ports scan_out*]
}

# A chain may pass between core_clk and fab_clk registers of one stagger
# group. scan_en deselects those scan inputs here, but the timer still checks
# them, so they are bounded like the register bridge.
foreach {launch capture} {core_clk fab_clk fab_clk core_clk} {
  set launching {}
  foreach cell [all_registers -clock $launch -cells] {
    dict set launching [get_full_name $cell] 1
  }
  set scan_inputs {}
  foreach pin [all_registers -clock $capture -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      if {[dict exists $launching [get_full_name $start]]} {
        lappend scan_inputs $pin
      }
    }
  }
  if {[llength $scan_inputs]} {
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $launch] -to $scan_inputs
    set_false_path -hold -from [get_clocks $launch] -to $scan_inputs
  }
}
