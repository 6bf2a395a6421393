CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS   := $(CHECK_SOURCES)tb/models/fakeram_256x128.v $(CHECK_SOURCES)tb/models/fakeram7_256x34.v

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad

# IJTAG AND MEMORY BIST
# scripts/ijtag_sim.py appends the files and plusargs and runs this command
# eleven times, once clean and once for each macro with a stuck cell in it.
IJTAG_SIMULATOR := poppy sim -nospecify --top ijtag_tb --seed 1 --timescale 1ns/1ps

# FOUR-STATE RESET
# Every register starts at X. tap_tck stays low and tap_trst_n is pulsed, and
# a run passes on exit 0 with its closing PASS line.
RESET_DIR     := $(BUILD)/reset
RESET_NETLIST ?= $(BUILD)/layout/final.v
RESET_BENCH   := $(CHECK_SOURCES)tb/reset/reset_tb.sv
RESET_SIM     := poppy sim --top reset_tb --seed 1 --timescale 1ns/1ps

# $(call reset_run,log name,sources and options)
define reset_run
	@mkdir -p $(RESET_DIR)
	set -o pipefail; $(RESET_SIM) $(2) 2>&1 | tee $(RESET_DIR)/$(1).log
	grep -q '^RESET CHECK PASS' $(RESET_DIR)/$(1).log
endef

# The kit models only its RVT cells. The netlist's LVT and SLVT cells have the
# same functions, so the simulated copy takes the RVT names.
$(RESET_DIR)/netlist.v: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	@test -f $(CELL_MODEL_DIR)/empty.v || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

reset-x-rtl:
	$(call reset_run,rtl,$(CHECK_RTL) $(CHECK_SOURCES)tb/models/*.v $(RESET_BENCH))

reset-x-netlist: $(RESET_DIR)/netlist.v
	$(call reset_run,netlist,-nospecify $< $(MACRO_MODELS) $(RESET_BENCH) $(CELL_MODELS))

reset-x: reset-x-rtl reset-x-netlist

# The bad case must fail: without the pulse the TAP, and so test_mode, stay X.
reset-x-bad: $(RESET_DIR)/netlist.v
	! $(RESET_SIM) $(CHECK_RTL) $(CHECK_SOURCES)tb/models/*.v $(RESET_BENCH) \
	    -f $(CHECK_SOURCES)tests/cases/reset_bad/plusargs.f > $(RESET_DIR)/rtl_bad.log 2>&1
	grep -q 'test_mode is x' $(RESET_DIR)/rtl_bad.log
	! $(RESET_SIM) -nospecify $< $(MACRO_MODELS) $(RESET_BENCH) $(CELL_MODELS) \
	    -f $(CHECK_SOURCES)tests/cases/reset_bad/plusargs.f \
	    > $(RESET_DIR)/netlist_bad.log 2>&1
	grep -q 'test_mode is x' $(RESET_DIR)/netlist_bad.log
	@echo "reset check rejects the bad case: $$(grep -c '^ERROR' $(RESET_DIR)/rtl_bad.log) errors on the RTL," \
	    "$$(grep -c '^ERROR' $(RESET_DIR)/netlist_bad.log) on the netlist"
