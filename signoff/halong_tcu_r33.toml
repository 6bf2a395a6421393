include = "signoff/halong_tcu_1ghz.limits.toml"
design = "build/r33/src/design_1ghz.json"
patience = 3

[vars]
layout = "build/r33/layout"

[files]
synth = "build/r33/synth/halong_tcu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/halong_tcu_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halong_tcu_1ghz_shift.sdc"]

# POWER
# Feed points under the bumps, at 50 um pitch with VDD and VSS alternating;
# written by scripts/bumps.py from the derivative's floorplan DEF
# (make compact-bumps), which this layout shares.

[power]
sources.VDD = [["M9", 19.206, 21.960], ["M9", 19.206, 27.360], ["M9", 19.206, 32.760], ["M9", 24.606, 21.960], ["M9", 24.606, 27.360], ["M9", 24.606, 32.760], ["M9", 30.006, 21.960], ["M9", 30.006, 27.360], ["M9", 30.006, 32.760], ["M9", 19.206, 124.560], ["M9", 19.206, 129.960], ["M9", 19.206, 135.360], ["M9", 24.606, 124.560], ["M9", 24.606, 129.960], ["M9", 24.606, 135.360], ["M9", 30.006, 124.560], ["M9", 30.006, 129.960], ["M9", 30.006, 135.360], ["M9", 67.806, 70.560], ["M9", 67.806, 75.960], ["M9", 67.806, 81.360], ["M9", 73.206, 70.560], ["M9", 73.206, 75.960], ["M9", 73.206, 81.360], ["M9", 78.606, 70.560], ["M9", 78.606, 75.960], ["M9", 78.606, 81.360], ["M9", 121.806, 21.960], ["M9", 121.806, 27.360], ["M9", 121.806, 32.760], ["M9", 127.206, 21.960], ["M9", 127.206, 27.360], ["M9", 127.206, 32.760], ["M9", 132.606, 21.960], ["M9", 132.606, 27.360], ["M9", 132.606, 32.760], ["M9", 121.806, 124.560], ["M9", 121.806, 129.960], ["M9", 121.806, 135.360], ["M9", 127.206, 124.560], ["M9", 127.206, 129.960], ["M9", 127.206, 135.360], ["M9", 132.606, 124.560], ["M9", 132.606, 129.960], ["M9", 132.606, 135.360], ["M9", 170.406, 70.560], ["M9", 170.406, 75.960], ["M9", 170.406, 81.360], ["M9", 175.806, 70.560], ["M9", 175.806, 75.960], ["M9", 175.806, 81.360], ["M9", 181.206, 70.560], ["M9", 181.206, 75.960], ["M9", 181.206, 81.360]]
sources.VSS = [["M9", 22.006, 73.360], ["M9", 22.006, 78.760], ["M9", 22.006, 84.160], ["M9", 27.406, 73.360], ["M9", 27.406, 78.760], ["M9", 27.406, 84.160], ["M9", 32.806, 73.360], ["M9", 32.806, 78.760], ["M9", 32.806, 84.160], ["M9", 70.606, 24.760], ["M9", 70.606, 30.160], ["M9", 70.606, 35.560], ["M9", 76.006, 24.760], ["M9", 76.006, 30.160], ["M9", 76.006, 35.560], ["M9", 81.406, 24.760], ["M9", 81.406, 30.160], ["M9", 81.406, 35.560], ["M9", 70.606, 121.960], ["M9", 70.606, 127.360], ["M9", 70.606, 132.760], ["M9", 76.006, 121.960], ["M9", 76.006, 127.360], ["M9", 76.006, 132.760], ["M9", 81.406, 121.960], ["M9", 81.406, 127.360], ["M9", 81.406, 132.760], ["M9", 119.206, 73.360], ["M9", 119.206, 78.760], ["M9", 119.206, 84.160], ["M9", 124.606, 73.360], ["M9", 124.606, 78.760], ["M9", 124.606, 84.160], ["M9", 130.006, 73.360], ["M9", 130.006, 78.760], ["M9", 130.006, 84.160], ["M9", 167.806, 24.760], ["M9", 167.806, 30.160], ["M9", 167.806, 35.560], ["M9", 173.206, 24.760], ["M9", 173.206, 30.160], ["M9", 173.206, 35.560], ["M9", 178.606, 24.760], ["M9", 178.606, 30.160], ["M9", 178.606, 35.560], ["M9", 167.806, 121.960], ["M9", 167.806, 127.360], ["M9", 167.806, 132.760], ["M9", 173.206, 121.960], ["M9", 173.206, 127.360], ["M9", 173.206, 132.760], ["M9", 178.606, 121.960], ["M9", 178.606, 127.360], ["M9", 178.606, 132.760]]

# MACROS

# The models stick one cell on the plusargs +sram_stuck (an instance path
# suffix), +sram_stuck_addr, +sram_stuck_bit and +sram_stuck_value.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, "*_group*_mux/A2" = 1, "*_group*_mux/B2" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the group clock multiplexers are added by the layout flow after synthesis; each multiplexer is held on its functional clock (A1), as test_mode at 0 selects it"

# RESET PORTS

# core_rst_n is ARESETn of the AXI4 port and the reset of the TBU channels;
# it takes the larger of their two budgets.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.650]

# fab_rst_n is HRESETn and takes the AHB-Lite budget.
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_q", "u_regs.ack_q", "u_regs.irq_level_q", "u_test_access.start_q", "u_mbist.done_q"]
reason = "register request and acknowledge toggles, interrupt level, BIST start and done: each a single level through a two-stage tcu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.reg_addr", "u_ahb_bridge.reg_write", "u_ahb_bridge.reg_wdata"]
to = ["u_regs.addr_q", "u_regs.write_q", "u_regs.wdata_q"]
reason = "held by the fabric side from the request until the acknowledge; taken in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.error_q"]
to = ["u_ahb_bridge.rdata_q", "u_ahb_bridge.state_q"]
reason = "held by the core while the acknowledge is high; taken on fab_clk when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_test_access.select_q"]
to = ["u_mbist.enable_q"]
reason = "macro select, held while the run bit is high; taken in the core when the synchronized start rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.failed_q"]
to = ["u_test_access.u_bist_cfg.shift_q", "u_test_access.u_bist_walk.shift_q", "u_test_access.u_bist_s2.shift_q"]
reason = "fail bits stop changing before done rises, and a core reset leaves a finished test's done and fail bits; a data register captures them only while the synchronized done is 1"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func"]
reason = "IEEE 1149.1 test reset, asynchronous by the standard: it clears the TAP, the IJTAG network and the scan configuration with tap_tck stopped (design review R6). Its release reaches only tap_tck registers, and tap_tms is held at 1 while it rises, so the TAP stays in Test-Logic-Reset and no register of the network is updated on the first tap_tck edges"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arlock"]
reason = "every read is 16-byte beats in INCR bursts with no exclusive access: ARSIZE = 4, ARBURST = INCR, ARLOCK = 0"

[[allow]]
what = "unread_input"
names = ["tbu_req_payload[98]", "tbu_req_payload[99]", "tbu_req_payload[100]", "tbu_req_payload[101]", "tbu_req_payload[102]", "tbu_req_payload[103]"]
reason = "reserved request bits 103:98, ignored by the specification"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike; HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "RRESP[1] tells SLVERR and DECERR from OKAY; the block makes no exclusive access, so EXOKAY does not come back"

# GOALS
# The limits' goals hold here as included. The die area is the compact
# derivative's, 15% under release 2.0's outline, and the other two are the
# plan's margins for integration (Halong-TCU plan, "Margins for integration").

[[goal]]
figure = "die_area_um2"
max = 31300.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010
