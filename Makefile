# Halong-TCU build: bench, synthesis, layout stages and sign-off.
# Tool command lines live in the make includes under tools/.

SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP      := halong_tcu
BUILD    := build
PYTHON   ?= python3

# CORES
# The layout is repeatable only at a fixed thread count, so THREADS stays at
# the count that made the recorded layout whatever the machine has. Pinned
# runs take their cores from what the machine has: the layout the first
# THREADS cores, or all of them on a smaller machine, and the side runs the
# cores after those.
THREADS      ?= 8
CORE_COUNT   := $(shell nproc)
LAYOUT_CORES := $(shell echo $$(( $(THREADS) < $(CORE_COUNT) ? $(THREADS) : $(CORE_COUNT) )))
SIDE_FIRST   := $(shell echo $$(( $(CORE_COUNT) > $(LAYOUT_CORES) + 2 ? $(LAYOUT_CORES) : 0 )))
SIDE_CORES   ?= $(SIDE_FIRST)-$(shell echo $$(( $(CORE_COUNT) - 1 )))
LAST_CORE    ?= $(shell echo $$(( $(CORE_COUNT) - 1 )))
SIGNOFF  := signoff run signoff/$(TOP).toml

# $(call design_files,design.json): the RTL files that it lists
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
DESIGN ?= design.json
RTL    := $(call design_files,$(DESIGN))

# SPEED GRADE
# A grade has its own mode files, which read the shared ones with the grade's
# period and budgets, and may have settings of its own for the flow. Both
# reach the flow's scripts through the environment.
SDC_NAME       ?= $(TOP)
GRADE_SETTINGS ?=
LIMITS         ?= signoff/$(TOP).limits.toml
MODE_SDC       := $(sort constraints/$(SDC_NAME)_func.sdc constraints/$(SDC_NAME)_shift.sdc \
                    $(addprefix constraints/$(TOP)_,func.sdc shift.sdc common.sdc budgets.sdc))
export SDC_NAME GRADE_SETTINGS

# The project checks take the RTL, bench, models and cases from the folder of
# CHECK_DESIGN, which an ECO points at its patched copy of the sources.
CHECK_DESIGN  ?= $(DESIGN)
CHECK_SOURCES := $(filter-out ./,$(dir $(CHECK_DESIGN)))
CHECK_RTL     := $(call design_files,$(CHECK_DESIGN))

.PHONY: all bench model signoff ci ci-function ci-eco1 ci-place ci-equiv ci-early ci-floorplan ci-1ghz ci-1ghz-early \
        ci-compact ci-compact-early clean

all: place

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, and a stamp file is rewritten
# only when the content of those inputs changes, so stages are redone on
# content and not on dates. $(call stamp,NAME,FILES) gives the stamp's path.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
stamp = $(eval STAMP_FILES_$(1) := $(2))$(eval $(STAMPS)/$(1).sha: $(2))$(STAMPS)/$(1).sha

# Levels of a sign-off run side by side and may check one stamp at once, so
# each writes its own temporary file.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(STAMP_FILES_$*) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

include tools/synth.mk
include tools/layout.mk
include tools/place.mk
include tools/route.mk
include tools/eco.mk
include tools/handoff.mk
include tools/sim.mk
include murphi/model.mk

# BENCH

bench:
	$(PYTHON) tb/run_bench.py

# LAYOUT METRICS
# Figures of the routed design, each against its limit. The checks read the
# layout as it stands and never rebuild it. Each has a twin that must fail on
# a bad input: an error or a pass there means the check has gone blind.
METRICS_DIR        := $(BUILD)/metrics
METRICS_DEF        ?= $(BUILD)/layout/final.def
METRICS_CORES      ?= $(LAST_CORE)
METRICS_OPENROAD   := taskset -c $(METRICS_CORES) openroad -no_init -threads 1 -exit
# A sign-off run's parasitics folder may stand in for the extraction here.
SIGNOFF_PARASITICS ?=
metrics_spef        = $(if $(SIGNOFF_PARASITICS),$(SIGNOFF_PARASITICS)/$(1).spef,$(METRICS_DIR)/rcx.spef)

.PHONY: slvt-share hold-buffers utilization spare-cells port-skew port-skew-SS port-skew-FF ir-shift \
        slvt-share-bad hold-buffers-bad utilization-bad spare-cells-bad spare-cells-used-bad port-skew-bad ir-shift-bad

# Bump array options for scripts/bumps.py; the default centres it on the die.
BUMP_ARGS ?=

# Extracted again only when the DEF is newer than the SPEF.
$(METRICS_DIR)/rcx.spef: FORCE
	@mkdir -p $(METRICS_DIR)
	@test -f $(METRICS_DEF) || { echo "$(METRICS_DEF) is missing" >&2; exit 1; }
	@if [ ! $@ -nt $(METRICS_DEF) ]; then \
	  echo "extracting $(METRICS_DEF)"; \
	  METRICS_DEF=$(METRICS_DEF) METRICS_SPEF=$@.new $(METRICS_OPENROAD) scripts/extract_rc.tcl \
	    > $(METRICS_DIR)/rcx.log 2>&1 && mv $@.new $@ || { tail -n 20 $(METRICS_DIR)/rcx.log; exit 1; }; \
	fi

slvt-share hold-buffers:
	@mkdir -p $(METRICS_DIR)
	set -o pipefail; $(PYTHON) scripts/layout_metrics.py $@ $(METRICS_DEF) | tee $(METRICS_DIR)/$@.txt

METRICS_NETLIST    ?= $(SYNTH_NETLIST)
UTILIZATION_TARGET ?= 54

utilization:
	@mkdir -p $(METRICS_DIR)
	set -o pipefail; $(PYTHON) scripts/layout_metrics.py $@ $(METRICS_DEF) --netlist $(METRICS_NETLIST) \
	  --target $(UTILIZATION_TARGET) | tee $(METRICS_DIR)/$@.txt

METRICS_CHAINS ?= $(BUILD)/layout/scan_chains.json
# Spare cells that a metal fix has put to work, one instance a line.
SPARES_USED    ?=

spare-cells:
	@mkdir -p $(METRICS_DIR)
	set -o pipefail; $(PYTHON) scripts/layout_metrics.py $@ $(METRICS_DEF) --chains $(METRICS_CHAINS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) | tee $(METRICS_DIR)/$@.txt

port-skew: port-skew-SS port-skew-FF

port-skew-SS port-skew-FF: port-skew-%: $(call metrics_spef,%)
	@mkdir -p $(METRICS_DIR)
	METRICS_DEF=$(METRICS_DEF) METRICS_CORNER=$* METRICS_SPEF=$< METRICS_REPORT=$(METRICS_DIR)/port_skew_$*.txt \
	  $(METRICS_OPENROAD) scripts/port_skew.tcl > $(METRICS_DIR)/port_skew_$*.log 2>&1 \
	  || { tail -n 30 $(METRICS_DIR)/port_skew_$*.log; exit 1; }
	@cat $(METRICS_DIR)/port_skew_$*.txt

ir-shift: $(call metrics_spef,TT)
	@mkdir -p $(METRICS_DIR)
	$(PYTHON) scripts/bumps.py $(METRICS_DEF) $(METRICS_DIR)/bumps.toml $(BUMP_ARGS)
	METRICS_DEF=$(METRICS_DEF) METRICS_SPEF=$< IR_SOURCES=$(METRICS_DIR)/bumps.toml IR_DIR=$(METRICS_DIR)/ir_shift \
	  $(METRICS_OPENROAD) scripts/ir_shift.tcl > $(METRICS_DIR)/ir_shift.log 2>&1 \
	  || { tail -n 30 $(METRICS_DIR)/ir_shift.log; exit 1; }
	@cat $(METRICS_DIR)/ir_shift/summary.txt

# BAD CASES

slvt-share-bad hold-buffers-bad: %-bad:
	@mkdir -p $(METRICS_DIR)
	! $(PYTHON) scripts/layout_metrics.py $* $(CHECK_SOURCES)tests/cases/$(subst -,_,$*)_bad/routed.def \
	    > $(METRICS_DIR)/$*_bad.txt
	@grep '^result: MISS' $(METRICS_DIR)/$*_bad.txt

utilization-bad:
	@mkdir -p $(METRICS_DIR)
	! $(PYTHON) scripts/layout_metrics.py utilization $(CHECK_SOURCES)tests/cases/utilization_bad/routed.def \
	    --netlist $(CHECK_SOURCES)tests/cases/utilization_bad/netlist.v > $(METRICS_DIR)/utilization_bad.txt
	@grep '^result: MISS' $(METRICS_DIR)/utilization_bad.txt

# One spare inverter is wired to logic, and one spare flop is stitched into
# chain 0 and shares its tie with a working flop's scan enable.
spare-cells-bad:
	@mkdir -p $(METRICS_DIR)
	! $(PYTHON) scripts/layout_metrics.py spare-cells $(CHECK_SOURCES)tests/cases/spare_cells_bad/routed.def \
	    --chains $(CHECK_SOURCES)tests/cases/spare_cells_bad/scan_chains.json > $(METRICS_DIR)/spare_cells_bad.txt
	@grep '^result: MISS' $(METRICS_DIR)/spare_cells_bad.txt
	@grep -q 'spare_a_inv_0/A: input on logic_out' $(METRICS_DIR)/spare_cells_bad.txt
	@grep -q 'spare_a_sdfh_0: on scan chain 0' $(METRICS_DIR)/spare_cells_bad.txt

# The same layout with the wired inverter listed as used, and a spare that the
# layout lacks. The inverter's input is then accepted, but its output drives
# nothing, and the flop on the chain is still caught.
spare-cells-used-bad:
	@mkdir -p $(METRICS_DIR)
	! $(PYTHON) scripts/layout_metrics.py spare-cells $(CHECK_SOURCES)tests/cases/spare_cells_bad/routed.def \
	    --chains $(CHECK_SOURCES)tests/cases/spare_cells_bad/scan_chains.json \
	    --used $(CHECK_SOURCES)tests/cases/spare_cells_used_bad/spares_used.txt > $(METRICS_DIR)/spare_cells_used_bad.txt
	@grep '^result: MISS' $(METRICS_DIR)/spare_cells_used_bad.txt
	@! grep -q 'spare_a_inv_0/A:' $(METRICS_DIR)/spare_cells_used_bad.txt
	@grep -q 'spare_a_inv_0/Y: listed as used, but the output drives nothing' $(METRICS_DIR)/spare_cells_used_bad.txt
	@grep -q 'spare_b_nand2_0: listed as used, but no spare cell of the layout' $(METRICS_DIR)/spare_cells_used_bad.txt
	@grep -q 'spare_a_sdfh_0: on scan chain 0' $(METRICS_DIR)/spare_cells_used_bad.txt

# One TBU port register's clock leaf gets 40 times its capacitance.
PORT_SKEW_BAD_REGISTER ?= u_egress.port_payload_q[24]

port-skew-bad: $(call metrics_spef,SS)
	@mkdir -p $(METRICS_DIR)
	$(PYTHON) $(CHECK_SOURCES)tests/cases/port_skew_bad/slow_leaf.py --def $(METRICS_DEF) --spef $< \
	  --register '$(PORT_SKEW_BAD_REGISTER)$$_DFFE_PP_' --out $(METRICS_DIR)/port_skew_bad.spef
	! METRICS_DEF=$(METRICS_DEF) METRICS_CORNER=SS METRICS_SPEF=$(METRICS_DIR)/port_skew_bad.spef \
	  $(METRICS_OPENROAD) scripts/port_skew.tcl > $(METRICS_DIR)/port_skew_bad.log 2>&1
	@grep '^result: MISS (tbu' $(METRICS_DIR)/port_skew_bad.log

# Each net keeps only the first feed point of its bumps.
ir-shift-bad: $(call metrics_spef,TT)
	@mkdir -p $(METRICS_DIR)
	$(PYTHON) scripts/bumps.py $(METRICS_DEF) $(METRICS_DIR)/bumps.toml $(BUMP_ARGS)
	sed -E 's/= \[(\["M9", [0-9.]+, [0-9.]+\]).*\]$$/= [\1]/' $(METRICS_DIR)/bumps.toml > $(METRICS_DIR)/bumps_bad.toml
	! METRICS_DEF=$(METRICS_DEF) METRICS_SPEF=$< IR_SOURCES=$(METRICS_DIR)/bumps_bad.toml \
	  IR_DIR=$(METRICS_DIR)/ir_shift_bad $(METRICS_OPENROAD) scripts/ir_shift.tcl > $(METRICS_DIR)/ir_shift_bad.log 2>&1
	@grep '^result: MISS' $(METRICS_DIR)/ir_shift_bad/summary.txt

# CLOCK INSERTION
# Arrival of every clock at the register and macro clock pins, one corner a
# session, for the top's clock tree to balance at the block's clock ports.
.PHONY: clock-insertion clock-insertion-SS clock-insertion-FF

clock-insertion: clock-insertion-SS clock-insertion-FF

clock-insertion-SS clock-insertion-FF: clock-insertion-%: $(call metrics_spef,%)
	@mkdir -p $(METRICS_DIR)
	METRICS_DEF=$(METRICS_DEF) METRICS_CORNER=$* METRICS_SPEF=$< METRICS_REPORT=$(METRICS_DIR)/clock_insertion_$*.txt \
	  $(METRICS_OPENROAD) scripts/clock_insertion.tcl > $(METRICS_DIR)/clock_insertion_$*.log 2>&1 \
	  || { tail -n 30 $(METRICS_DIR)/clock_insertion_$*.log; exit 1; }
	@cat $(METRICS_DIR)/clock_insertion_$*.txt

# ROUTED PICTURE

.PHONY: routed-picture

$(BUILD)/layout/final.png: $(BUILD)/layout/final.def flow/place_image.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(BUILD)/layout LAYOUT_DEF=final.def LAYOUT_WIRES="M5 M6 M7" \
	    LAYOUT_IMAGE=$@ openroad -no_init -exit flow/place_image.tcl

doc/layout_routed.png: $(BUILD)/layout/final.png scripts/shrink_png.py
	$(PYTHON) scripts/shrink_png.py $< $@

routed-picture: doc/layout_routed.png

# The 1 GHz grade's routed layout, drawn the same way.
.PHONY: routed-picture-1ghz

routed-picture-1ghz: $(G1_DESIGN)
	$(MAKE) $(G1_BUILD)/layout/final.png $(G1_VARS)
	$(PYTHON) scripts/shrink_png.py $(G1_BUILD)/layout/final.png doc/layout_routed_1ghz.png

# BUMPS
# Feed points of the bump array over the floorplan's M8 and M9 straps, as
# the [power] sources of a sign-off configuration.
.PHONY: bumps

bumps: $(BUILD)/layout/bumps.toml
	cat $<

# SCAN SHIFT
# The routed netlist's 16 chains, the test-mode exit and a first translation.
# The bad case must fail on chain 5 alone, 200 flops short: a pass there means
# the check has gone blind.
.PHONY: scan-shift scan-shift-bad

SCAN_CORES   ?= $(SIDE_CORES)
SCAN_NETLIST ?= $(BUILD)/layout/final.v
SCAN_CHAINS  ?= $(BUILD)/layout/scan_chains.json
SCAN_DIR     ?= $(BUILD)/scan
SCAN_SOURCES := $(if $(CHECK_SOURCES),--sources $(CHECK_SOURCES))

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	    --cores $(SCAN_CORES) $(SCAN_SOURCES)

scan-shift-bad: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) --cores $(SCAN_CORES) $(SCAN_SOURCES) \
	    --edit $(CHECK_SOURCES)tests/cases/scan_shift_bad/edit.json --out $(SCAN_DIR)/bad; test $$? -eq 1
	awk '$$1 == 5 && $$5 == $$4 - 200 && $$6 == $$4 - 200 && $$NF == "MISS" { found = 1 } END { exit !found }' \
	    $(SCAN_DIR)/bad/scan_shift.rpt
	test $$(awk '$$3 ~ /^scan_clk_/ && $$NF == "PASS"' $(SCAN_DIR)/bad/scan_shift.rpt | wc -l) -eq 15
	@echo "scan shift rejects the bad netlist: chain 5 is 200 flops short"

# SCAN LINKS
# Chain links whose two flops sit on different clock leaf nets, with every
# chain traced in the DEF against the chain list. The bad case swaps two
# flops of chain 5 in the list and must fail on that chain.
.PHONY: scan-links scan-links-bad

scan-links:
	@mkdir -p $(METRICS_DIR)
	$(PYTHON) scripts/scan_links.py $(METRICS_DEF) --chains $(SCAN_CHAINS) --out $(METRICS_DIR)/scan_links.txt

scan-links-bad:
	@mkdir -p $(METRICS_DIR)
	$(PYTHON) -c "import json; chains = json.load(open('$(SCAN_CHAINS)')); flops = chains[5]['flops']; \
	    flops[10], flops[11] = flops[11], flops[10]; json.dump(chains, open('$(METRICS_DIR)/scan_chains_bad.json', 'w'))"
	$(PYTHON) scripts/scan_links.py $(METRICS_DEF) --chains $(METRICS_DIR)/scan_chains_bad.json \
	    > $(METRICS_DIR)/scan_links_bad.txt; test $$? -eq 1
	grep -q '^result: MISS' $(METRICS_DIR)/scan_links_bad.txt
	test -z "$$(grep '^  chain ' $(METRICS_DIR)/scan_links_bad.txt | grep -v '^  chain 5: ')"
	@echo "scan links rejects the bad list: $$(grep -c '^  chain 5: ' $(METRICS_DIR)/scan_links_bad.txt) faults on chain 5"

# IJTAG AND MEMORY BIST ON THE NETLIST
# The simulator's command line, IJTAG_SIMULATOR, is set in tools/sim.mk. One
# run is clean and each of the ten others has a stuck cell in one macro, with
# IJTAG_JOBS runs at once on IJTAG_CORES.
IJTAG_NETLIST ?= $(BUILD)/layout/final.v
IJTAG_DIR     := $(BUILD)/ijtag
IJTAG_CORES   ?= $(SIDE_CORES)
IJTAG_JOBS    ?= 4
IJTAG_SOURCES := $(if $(CHECK_SOURCES),--sources $(CHECK_SOURCES))
IJTAG_PYTHON  := taskset -c $(IJTAG_CORES) $(PYTHON) scripts/ijtag_sim.py --jobs $(IJTAG_JOBS)

.PHONY: ijtag-sim ijtag-sim-bad

ijtag-sim: $(IJTAG_NETLIST)
	$(IJTAG_PYTHON) --netlist $< --simulator "$(IJTAG_SIMULATOR)" --build $(IJTAG_DIR) --out $(IJTAG_DIR) \
	    $(IJTAG_SOURCES)

# The bad case must fail: a pass here means the check has gone blind. Its
# BIST_WALK is a bit short, and macros 4 and 5 have swapped paths, as crossed
# fail bits would look. The clean run and macro 4's show both.
ijtag-sim-bad: $(IJTAG_NETLIST)
	! $(IJTAG_PYTHON) --netlist $< --simulator "$(IJTAG_SIMULATOR)" $(IJTAG_SOURCES) --macros 4 \
	    --expect $(CHECK_SOURCES)tests/cases/ijtag_bad/expected.json --build $(IJTAG_DIR)/bad --out $(IJTAG_DIR)/bad
	grep -q '^MISS clean: BIST_WALK length' $(IJTAG_DIR)/bad/ijtag.rpt
	grep -q '^MISS stuck 4: macro 4 .*expected 1, 1, measured 1, 0' $(IJTAG_DIR)/bad/ijtag.rpt
	grep -q '^MISS stuck 4: macro 5 .*expected 1, 0, measured 1, 1' $(IJTAG_DIR)/bad/ijtag.rpt
	@echo "IJTAG check rejects the bad case: $$(grep -c '^MISS' $(IJTAG_DIR)/bad/ijtag.rpt) items missed," \
	    "BIST_WALK's length and the swapped fail bits of macros 4 and 5 among them"

# MODEL CHECK
# The ports of the hand-off timing models against the routed netlist with
# its parasitics, in each mode at SS and FF, both in the same timer. A model
# may read a slack up to MODEL_CHECK_OPTIMISM ps better or
# MODEL_CHECK_PESSIMISM ps worse than the flat netlist. The run record
# "Hand-off set and model check of route-7" gives the reasons.
MODEL_CHECK_DIR        := $(HANDOFF_DIR)/model_check
MODEL_CHECK_BAD_DIR    := $(BUILD)/model_check_bad
MODEL_CHECK_RUNS       := func_ss func_ff shift_ss shift_ff
MODEL_CHECK_CORES      ?= $(METRICS_CORES)
MODEL_CHECK_STA        := taskset -c $(MODEL_CHECK_CORES) sta -no_init -no_splash -exit
MODEL_CHECK_OPTIMISM   := 3
MODEL_CHECK_PESSIMISM  := 10
MODEL_CHECK_LIMITS     := --optimism $(MODEL_CHECK_OPTIMISM) --pessimism $(MODEL_CHECK_PESSIMISM)

# Ports that the constraints bound by set_max_delay -ignore_clock_latency. A
# model holds them only as checks with its clock latency inside, so they are
# listed and not judged.
MODEL_CHECK_EXCLUDE := --exclude 'func:tap_trst_n' --exclude 'func:scan_in*' --exclude 'func:scan_out*' \
                       --exclude 'shift:tap_trst_n' --exclude 'shift:tbu_*' --exclude 'shift:axi_*' \
                       --exclude 'shift:ahb_*' --exclude 'shift:irq' --exclude 'shift:core_rst_n' \
                       --exclude 'shift:fab_rst_n' \
                       --exclude-reason 'bounded by set_max_delay -ignore_clock_latency, which a model holds only as a check with its clock latency inside'

.PHONY: model-check model-check-bad

$(MODEL_CHECK_DIR)/model_top.v: $(HANDOFF_DIR)/$(TOP).v scripts/model_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_check.py top --netlist $< --cell $(TOP) --out $@

# The flat run also writes the top's constraints for the model run.
$(MODEL_CHECK_DIR)/flat_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
                               scripts/model_check.tcl
	@mkdir -p $(@D)
	MODEL_CHECK_VIEW=flat MODEL_CHECK_RUN=$* HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CHECK_SDC=$(@D)/top_$*.sdc \
	  MODEL_CHECK_OUT=$@.new $(MODEL_CHECK_STA) scripts/model_check.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/flat_$*.log; exit 1; }
	mv $@.new $@

$(MODEL_CHECK_DIR)/model_%.tsv: $(MODEL_CHECK_DIR)/flat_%.tsv $(HANDOFF_DIR)/$(TOP)_%.lib $(MODEL_CHECK_DIR)/model_top.v
	MODEL_CHECK_VIEW=model MODEL_CHECK_RUN=$* HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CHECK_LIB=$(HANDOFF_DIR)/$(TOP)_$*.lib \
	  MODEL_CHECK_TOP=$(@D)/model_top.v MODEL_CHECK_SDC=$(@D)/top_$*.sdc MODEL_CHECK_OUT=$@.new \
	  $(MODEL_CHECK_STA) scripts/model_check.tcl > $(@D)/model_$*.log 2>&1 || { tail -n 20 $(@D)/model_$*.log; exit 1; }
	mv $@.new $@

model-check: $(foreach view,flat model,$(addprefix $(MODEL_CHECK_DIR)/$(view)_,$(addsuffix .tsv,$(MODEL_CHECK_RUNS))))
	$(PYTHON) scripts/model_check.py compare --dir $(MODEL_CHECK_DIR) --runs $(MODEL_CHECK_RUNS) \
	    $(MODEL_CHECK_LIMITS) $(MODEL_CHECK_EXCLUDE) \
	    --out $(MODEL_CHECK_DIR)/report.txt --details $(MODEL_CHECK_DIR)/differences.tsv

# The SS func model with the clock-to-output arcs of axi_arvalid 2% faster.
# The check must fail on that port alone: a pass means it has gone blind.
model-check-bad: $(MODEL_CHECK_DIR)/flat_func_ss.tsv $(MODEL_CHECK_DIR)/model_top.v
	@mkdir -p $(MODEL_CHECK_BAD_DIR)
	$(PYTHON) tests/cases/model_check_bad/scale_arc.py --lib $(HANDOFF_DIR)/$(TOP)_func_ss.lib \
	    --pin axi_arvalid --factor 0.98 --out $(MODEL_CHECK_BAD_DIR)/$(TOP)_func_ss.lib
	MODEL_CHECK_VIEW=model MODEL_CHECK_RUN=func_ss HANDOFF_DIR=$(HANDOFF_DIR) \
	  MODEL_CHECK_LIB=$(MODEL_CHECK_BAD_DIR)/$(TOP)_func_ss.lib MODEL_CHECK_TOP=$(MODEL_CHECK_DIR)/model_top.v \
	  MODEL_CHECK_SDC=$(MODEL_CHECK_DIR)/top_func_ss.sdc MODEL_CHECK_OUT=$(MODEL_CHECK_BAD_DIR)/model_func_ss.tsv \
	  $(MODEL_CHECK_STA) scripts/model_check.tcl > $(MODEL_CHECK_BAD_DIR)/model_func_ss.log 2>&1
	! $(PYTHON) scripts/model_check.py compare --dir $(MODEL_CHECK_BAD_DIR) --flat-dir $(MODEL_CHECK_DIR) \
	    --runs func_ss $(MODEL_CHECK_LIMITS) $(MODEL_CHECK_EXCLUDE) \
	    --out $(MODEL_CHECK_BAD_DIR)/report.txt --details $(MODEL_CHECK_BAD_DIR)/differences.tsv > /dev/null
	grep -q '^MISS func_ss axi_arvalid output max' $(MODEL_CHECK_BAD_DIR)/report.txt
	test -z "$$(grep '^MISS' $(MODEL_CHECK_BAD_DIR)/report.txt | grep -v '^MISS func_ss axi_arvalid ')"
	@echo "model check rejects the bad model: $$(grep -c '^MISS' $(MODEL_CHECK_BAD_DIR)/report.txt) misses, all on axi_arvalid"

# HAND-OFF SET
# The views of tools/handoff.mk, the results of the sign-off run and the
# project checks that judged this layout, the model check, and a manifest
# that names the run.
HANDOFF_RUN     ?=
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_CHECKS  ?= $(BUILD)
HANDOFF_RESULTS := $(HANDOFF_DIR)/results

ifneq ($(filter handoff eco1-handoff handoff-1ghz handoff-compact handoff-eco2,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error name the run of the hand-off set: make handoff HANDOFF_RUN=name)
endif
endif

.PHONY: handoff handoff-results

# The manifest is written last, so a set without one is not complete. The
# results of an earlier run are replaced only once the new ones are all found.
handoff-results: handoff-views
	rm -rf $(HANDOFF_DIR)/MANIFEST.csv $(HANDOFF_RESULTS).new
	$(PYTHON) scripts/handoff_results.py --signoff $(HANDOFF_SIGNOFF) --checks $(HANDOFF_CHECKS) \
	    --def $(HANDOFF_DIR)/$(TOP).def --gds $(HANDOFF_DIR)/$(TOP).gds --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --layout-netlist $(HANDOFF_FROM)/final.v --layout-from $(HANDOFF_FROM) --out $(HANDOFF_RESULTS).new
	rm -rf $(HANDOFF_RESULTS)
	mv $(HANDOFF_RESULTS).new $(HANDOFF_RESULTS)

# A miss of the model check still gives the set and its manifest, with the
# check's report inside, and then fails the target.
handoff: handoff-views handoff-results
	rm -f $(MODEL_CHECK_DIR)/report.txt; status=0; $(MAKE) model-check || status=$$?; \
	test -f $(MODEL_CHECK_DIR)/report.txt || { echo "the model check wrote no report"; exit 1; }; \
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/MANIFEST.csv \
	  || exit 1; \
	if [ $$status -ne 0 ]; then echo "hand-off set written, but the model check missed: $(MODEL_CHECK_DIR)/report.txt"; fi; \
	exit $$status

# ECO 1
# A functional change made on release 1.0's routed database in its spare
# cells. The RTL and bench changes are patches, applied to a copy of the
# sources whose design.json names the copy's own files, so that sign-off runs
# the bench, coverage and mutants on the patched sources.
ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_SYNTH   := $(ECO1_BUILD)/synth
ECO1_LAYOUT  := $(ECO1_BUILD)/layout
ECO1_PATCHES := eco/eco1_rtl.patch $(filter-out eco/eco1_rtl.patch,$(sort $(wildcard eco/eco1_*.patch)))
ECO1_SOURCES := design.json $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc'))
SIGNOFF_ECO1 := signoff run signoff/$(TOP)_eco1.toml

.PHONY: eco1-src eco1-synth eco1-layout eco1-handoff-views eco1-handoff project-checks-eco1

# PATCHED SOURCES

$(ECO1_SRC)/design.json: $(call stamp,eco1_src,$(ECO1_SOURCES) $(ECO1_PATCHES) scripts/patched_design.py)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -N -s --no-backup-if-mismatch -r - -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) scripts/patched_design.py $(ECO1_SRC)

eco1-src: $(ECO1_SRC)/design.json

# SYNTHESIS
# The reference netlist of the ECO's equivalence check, by the project's own
# synthesis of the patched RTL. The copy is rewritten only when its inputs
# change, so its design.json dates the RTL.

$(ECO1_SYNTH)/halong_tcu.v: RTL = $(call design_files,$(ECO1_SRC)/design.json)
$(ECO1_SYNTH)/halong_tcu.v: $(ECO1_SRC)/design.json \
                            $(call stamp,eco1_synth,tools/synth.tcl $(wildcard constraints/*.sdc) scripts/cell_count.py)
	$(call synthesize,$(ECO1_SYNTH),)

eco1-synth: $(ECO1_SYNTH)/halong_tcu.v

# LAYOUT
# tools/eco.mk gives eco1-layout, which edits $(BUILD)/layout/final.odb and
# writes final.def, final.gds, final.v, final.odb, scan_chains.json and
# spares_used.txt into $(ECO1_LAYOUT).

ECO1_HANDOFF_VARS = HANDOFF_FROM=$(ECO1_LAYOUT) HANDOFF_DIR=$(ECO1_BUILD)/handoff HANDOFF_STAMP=eco1_handoff

eco1-handoff-views:
	$(MAKE) handoff-views $(ECO1_HANDOFF_VARS)

# The hand-off set of the ECO layout, with the results of the ECO's sign-off
# run and project checks: make eco1-handoff HANDOFF_RUN=name
eco1-handoff:
	$(MAKE) handoff $(ECO1_HANDOFF_VARS) HANDOFF_SIGNOFF=$(BUILD)/signoff/eco1 HANDOFF_CHECKS=$(ECO1_BUILD) \
	    HANDOFF_RUN=$(HANDOFF_RUN)

# PROJECT CHECKS
# Release 1.0's checks on the ECO's layout, with the RTL, bench, models,
# cases and expected values of the patched copy, each check in a folder under
# $(ECO1_BUILD). The spares that the ECO put to work count as used.
ECO1_CHECK_VARS = CHECK_DESIGN=$(ECO1_SRC)/design.json \
                  FLOORPLAN_CHECK_DEF=$(ECO1_LAYOUT)/final.def FLOORPLAN_CHECK_DIR=$(ECO1_BUILD)/floorplan \
                  SCAN_NETLIST=$(ECO1_LAYOUT)/final.v SCAN_CHAINS=$(ECO1_LAYOUT)/scan_chains.json \
                  SCAN_DIR=$(ECO1_BUILD)/scan IJTAG_NETLIST=$(ECO1_LAYOUT)/final.v IJTAG_DIR=$(ECO1_BUILD)/ijtag \
                  RESET_NETLIST=$(ECO1_LAYOUT)/final.v RESET_DIR=$(ECO1_BUILD)/reset \
                  METRICS_DEF=$(ECO1_LAYOUT)/final.def METRICS_DIR=$(ECO1_BUILD)/metrics \
                  METRICS_CHAINS=$(ECO1_LAYOUT)/scan_chains.json METRICS_NETLIST=$(ECO1_SYNTH)/halong_tcu.v \
                  SPARES_USED=$(ECO1_LAYOUT)/spares_used.txt \
                  PROJECT_CHECKS="$(PROJECT_CHECKS) spare-cells-used-bad lef-compare lef-compare-bad"

# ABSTRACT
# The ECO changes no pin, so its LEF must equal release 1.0's, pin by pin.
LEF_COMPARE_FROM ?= $(HANDOFF_DIR)/$(TOP).lef
LEF_COMPARE_TO   ?= $(ECO1_BUILD)/handoff/$(TOP).lef
LEF_COMPARE_DIR  ?= $(ECO1_BUILD)/lef_compare

.PHONY: lef-compare lef-compare-bad

lef-compare:
	@mkdir -p $(LEF_COMPARE_DIR)
	set -o pipefail; $(PYTHON) scripts/lef_compare.py $(LEF_COMPARE_FROM) $(LEF_COMPARE_TO) \
	  | tee $(LEF_COMPARE_DIR)/lef_compare.txt

# POWER GRID
# An all-layer ECO keeps every special wire of its start, the bump feeds
# included.
GRID_COMPARE_FROM ?= $(CP_BUILD)/layout/final.def
GRID_COMPARE_TO   ?= $(ECO2_LAYOUT)/final.def
GRID_COMPARE_DIR  ?= $(ECO2_BUILD)/grid_compare

.PHONY: grid-compare grid-compare-bad

grid-compare:
	@mkdir -p $(GRID_COMPARE_DIR)
	set -o pipefail; $(PYTHON) scripts/grid_compare.py $(GRID_COMPARE_FROM) $(GRID_COMPARE_TO) \
	  | tee $(GRID_COMPARE_DIR)/grid_compare.txt

# The first VDD stripe one database unit to the east must fail.
grid-compare-bad:
	@mkdir -p $(GRID_COMPARE_DIR)
	perl -pe 'if (!$$done && /^\s+\+ ROUTED M\d+ \d+ \+ SHAPE STRIPE \( (\d+)/) { $$x = $$1 + 1; s/\( $$1 /( $$x /; $$done = 1 }' \
	  $(GRID_COMPARE_TO) > $(GRID_COMPARE_DIR)/moved_stripe.def
	! $(PYTHON) scripts/grid_compare.py $(GRID_COMPARE_FROM) $(GRID_COMPARE_DIR)/moved_stripe.def \
	  > $(GRID_COMPARE_DIR)/grid_compare_bad.txt
	grep -q '^MISS NET VDD: 1 shapes gone, 1 new' $(GRID_COMPARE_DIR)/grid_compare_bad.txt
	@echo "grid comparison rejects the moved stripe"

# One VDD strap moved by a track must fail.
lef-compare-bad:
	@mkdir -p $(LEF_COMPARE_DIR)
	$(PYTHON) tests/cases/lef_compare_bad/move_pin.py --lef $(LEF_COMPARE_TO) --pin VDD \
	    --out $(LEF_COMPARE_DIR)/lef_compare_bad.lef
	! $(PYTHON) scripts/lef_compare.py $(LEF_COMPARE_FROM) $(LEF_COMPARE_DIR)/lef_compare_bad.lef \
	    > $(LEF_COMPARE_DIR)/lef_compare_bad.txt
	grep -q '^MISS PIN VDD: 2 lines differ' $(LEF_COMPARE_DIR)/lef_compare_bad.txt
	@echo "LEF comparison rejects the moved strap"

project-checks-eco1: $(ECO1_SRC)/design.json $(ECO1_SYNTH)/halong_tcu.v
	$(MAKE) project-checks $(ECO1_CHECK_VARS)

# 1 GHZ SPEED GRADE
# Release 1.1's logic synthesized and laid out again with core_clk at 1.0 ns,
# on release 1.0's outline, pins, pin order and power grid. The grade's
# stages are this Makefile's own, run by a make of their own on the grade's
# build folder, design list, mode files and settings.
G1_BUILD  := $(BUILD)/g1ghz
G1_DESIGN := $(ECO1_SRC)/design_1ghz.json
G1_SDC    := constraints/$(TOP)_1ghz_func.sdc constraints/$(TOP)_1ghz_shift.sdc
G1_VARS   := BUILD=$(G1_BUILD) DESIGN=$(G1_DESIGN) SDC_NAME=$(TOP)_1ghz GRADE_SETTINGS=flow/grade_1ghz.tcl \
             LIMITS=signoff/$(TOP)_1ghz.limits.toml
SIGNOFF_G1 := signoff run signoff/$(TOP)_1ghz.toml

.PHONY: g1ghz-src project-checks-1ghz handoff-1ghz

# The design list sits beside release 1.1's sources, so that the project
# checks find the patched bench, models and cases in its folder.
$(G1_DESIGN): $(ECO1_SRC)/design.json scripts/grade_design.py $(G1_SDC)
	$(PYTHON) scripts/grade_design.py $< --clock core_clk --period 1.0 --sdc constraints/$(TOP)_1ghz_func.sdc --out $@

g1ghz-src: $(G1_DESIGN)

# make g1ghz-TARGET runs TARGET on the grade, as g1ghz-place or g1ghz-final.
g1ghz-%: $(G1_DESIGN)
	$(MAKE) $* $(G1_VARS)

# The grade keeps release 1.0's pins, so its LEF is compared with release
# 1.0's pin by pin.
G1_CHECK_VARS = LEF_COMPARE_FROM=$(HANDOFF_DIR)/$(TOP).lef LEF_COMPARE_TO=$(G1_BUILD)/handoff/$(TOP).lef \
                LEF_COMPARE_DIR=$(G1_BUILD)/lef_compare FLOORPLAN_CHECK_DEF=$(G1_BUILD)/layout/final.def \
                PROJECT_CHECKS="$(PROJECT_CHECKS) lef-compare lef-compare-bad"

project-checks-1ghz: $(G1_DESIGN)
	$(MAKE) project-checks $(G1_VARS) $(G1_CHECK_VARS)

# The grade's hand-off set, with the results of its sign-off run and project
# checks: make handoff-1ghz HANDOFF_RUN=name
handoff-1ghz: $(G1_DESIGN)
	$(MAKE) handoff $(G1_VARS) HANDOFF_SIGNOFF=$(BUILD)/signoff/g1ghz HANDOFF_CHECKS=$(G1_BUILD) \
	    HANDOFF_RUN=$(HANDOFF_RUN)

# COMPACT DERIVATIVE
# The 1 GHz grade's logic, clocks and limits in a smaller outline, with its
# own floorplan, pins and abstract. It shares the grade's synthesis inputs
# and mode files, and reads its own settings ahead of the grade's. Four bump
# columns fit across its die where the centred array gives three.
CP_BUILD  := $(BUILD)/compact
CP_VARS   := BUILD=$(CP_BUILD) DESIGN=$(G1_DESIGN) SDC_NAME=$(TOP)_1ghz \
             GRADE_SETTINGS="flow/compact.tcl flow/grade_1ghz.tcl" LIMITS=signoff/$(TOP)_1ghz.limits.toml \
             BUMP_ARGS="--origin 74.927 78.300" SCAN_CHAINS=$(CP_BUILD)/layout/scan_chains_tree.json \
             METRICS_CHAINS=$(CP_BUILD)/layout/scan_chains_tree.json
SIGNOFF_CP := signoff run signoff/$(TOP)_compact.toml

.PHONY: project-checks-compact handoff-compact routed-picture-compact

# make compact-TARGET runs TARGET on the derivative, as compact-place,
# compact-final or compact-bumps.
compact-%: $(G1_DESIGN)
	$(MAKE) $* $(CP_VARS)

# The derivative's checks hold its own outline and its 64% starting
# utilization, and count the chain links that cross clock leaves.
CP_CHECK_VARS = FLOORPLAN_CHECK_DEF=$(CP_BUILD)/layout/final.def UTILIZATION_TARGET=64 \
                PROJECT_CHECKS="$(PROJECT_CHECKS) scan-links scan-links-bad"

project-checks-compact: $(G1_DESIGN)
	$(MAKE) project-checks $(CP_VARS) $(CP_CHECK_VARS)

# The derivative's hand-off set, with the results of its sign-off run and
# project checks: make handoff-compact HANDOFF_RUN=name
handoff-compact: $(G1_DESIGN)
	$(MAKE) handoff $(CP_VARS) HANDOFF_SIGNOFF=$(BUILD)/signoff/compact HANDOFF_CHECKS=$(CP_BUILD) \
	    HANDOFF_RUN=$(HANDOFF_RUN)

routed-picture-compact: $(G1_DESIGN)
	$(MAKE) $(CP_BUILD)/layout/final.png $(CP_VARS)
	$(PYTHON) scripts/shrink_png.py $(CP_BUILD)/layout/final.png doc/layout_routed_compact.png

# ECO 2
# An all-layer functional change on the compact derivative's routed
# database. Its patches apply on top of ECO 1's to a copy of the sources, and
# the copy is built at the 1 GHz grade's period, as the derivative is.
ECO2_BUILD   := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_LAYOUT  := $(ECO2_BUILD)/layout
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch $(filter-out eco/eco2_rtl.patch,$(sort $(wildcard eco/eco2_*.patch)))
ECO2_DESIGN  := $(ECO2_SRC)/design_1ghz.json
ECO2_VARS    := BUILD=$(ECO2_BUILD) DESIGN=$(ECO2_DESIGN) SDC_NAME=$(TOP)_1ghz \
                GRADE_SETTINGS="flow/compact.tcl flow/grade_1ghz.tcl" LIMITS=signoff/$(TOP)_1ghz.limits.toml
SIGNOFF_ECO2 := signoff run signoff/$(TOP)_eco2.toml

.PHONY: eco2-src eco2-synth project-checks-eco2 handoff-eco2 routed-picture-eco2

$(ECO2_SRC)/design.json: $(call stamp,eco2_src,$(ECO1_SOURCES) $(ECO2_PATCHES) scripts/patched_design.py)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -N -s --no-backup-if-mismatch -r - -d $(ECO2_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) scripts/patched_design.py $(ECO2_SRC)

$(ECO2_DESIGN): $(ECO2_SRC)/design.json scripts/grade_design.py $(G1_SDC)
	$(PYTHON) scripts/grade_design.py $< --clock core_clk --period 1.0 --sdc constraints/$(TOP)_1ghz_func.sdc --out $@

eco2-src: $(ECO2_DESIGN)

# The reference netlist of the ECO's equivalence check, and the netlist
# whose cones the ECO takes. tools/eco.mk gives eco2-layout.
$(ECO2_BUILD)/synth/$(TOP).v: $(ECO2_DESIGN) FORCE
	$(MAKE) synth $(ECO2_VARS)

eco2-synth: $(ECO2_BUILD)/synth/$(TOP).v

# PROJECT CHECKS
# The derivative's checks on the ECO layout, with the patched copy's RTL,
# bench, models and cases, each in a folder under $(ECO2_BUILD), and its
# abstract against release 3.0's, pin by pin.
ECO2_GRADE      = SDC_NAME=$(TOP)_1ghz GRADE_SETTINGS="flow/compact.tcl flow/grade_1ghz.tcl" \
                  LIMITS=signoff/$(TOP)_1ghz.limits.toml BUMP_ARGS="--origin 74.927 78.300"
ECO2_CHECK_VARS = $(ECO2_GRADE) CHECK_DESIGN=$(ECO2_DESIGN) \
                  FLOORPLAN_CHECK_DEF=$(ECO2_LAYOUT)/final.def FLOORPLAN_CHECK_DIR=$(ECO2_BUILD)/floorplan \
                  FLOORPLAN_CHECK_START=$(CP_BUILD)/layout/1_floorplan.def \
                  SCAN_NETLIST=$(ECO2_LAYOUT)/final.v SCAN_CHAINS=$(ECO2_LAYOUT)/scan_chains.json \
                  SCAN_DIR=$(ECO2_BUILD)/scan IJTAG_NETLIST=$(ECO2_LAYOUT)/final.v IJTAG_DIR=$(ECO2_BUILD)/ijtag \
                  RESET_NETLIST=$(ECO2_LAYOUT)/final.v RESET_DIR=$(ECO2_BUILD)/reset \
                  METRICS_DEF=$(ECO2_LAYOUT)/final.def METRICS_DIR=$(ECO2_BUILD)/metrics \
                  METRICS_CHAINS=$(ECO2_LAYOUT)/scan_chains.json METRICS_NETLIST=$(ECO2_BUILD)/synth/$(TOP).v \
                  UTILIZATION_TARGET=64 PORT_SKEW_BAD_REGISTER='u_egress.slot_payload_q[24]' \
                  LEF_COMPARE_FROM=$(CP_BUILD)/handoff/$(TOP).lef LEF_COMPARE_TO=$(ECO2_BUILD)/handoff/$(TOP).lef \
                  LEF_COMPARE_DIR=$(ECO2_BUILD)/lef_compare \
                  PROJECT_CHECKS="$(PROJECT_CHECKS) scan-links scan-links-bad lef-compare lef-compare-bad \
                  grid-compare grid-compare-bad"

project-checks-eco2: eco2-layout eco2-synth eco2-handoff-views
	$(MAKE) project-checks $(ECO2_CHECK_VARS)

# HAND-OFF
ECO2_HANDOFF_VARS = $(ECO2_GRADE) HANDOFF_FROM=$(ECO2_LAYOUT) HANDOFF_DIR=$(ECO2_BUILD)/handoff HANDOFF_STAMP=eco2_handoff \
                    HANDOFF_CHAINS=$(ECO2_LAYOUT)/scan_chains.json

.PHONY: eco2-handoff-views

eco2-handoff-views: eco2-layout
	$(MAKE) handoff-views $(ECO2_HANDOFF_VARS)

# The ECO's hand-off set, with the results of its sign-off run and project
# checks: make handoff-eco2 HANDOFF_RUN=name
handoff-eco2: eco2-layout
	$(MAKE) handoff $(ECO2_HANDOFF_VARS) HANDOFF_SIGNOFF=$(BUILD)/signoff/eco2 HANDOFF_CHECKS=$(ECO2_BUILD) \
	    HANDOFF_RUN=$(HANDOFF_RUN)

# PICTURES
# The routed layout, and the egress area beside the west pins in the start
# and in the ECO: the start with its port registers selected, the ECO with
# its new cells and both slots' registers.
ECO2_REGION := 0 0 48 82

routed-picture-eco2: eco2-layout
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO2_LAYOUT) LAYOUT_DEF=final.def LAYOUT_WIRES="M5 M6 M7" \
	    LAYOUT_IMAGE=$(ECO2_LAYOUT)/final.png openroad -no_init -exit flow/place_image.tcl
	$(PYTHON) scripts/shrink_png.py $(ECO2_LAYOUT)/final.png doc/layout_routed_eco2.png
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(CP_BUILD)/layout LAYOUT_DEF=final.def \
	    LAYOUT_AREA="$(ECO2_REGION)" LAYOUT_HIGHLIGHT="u_egress.port_payload_q*" \
	    LAYOUT_IMAGE=$(ECO2_LAYOUT)/region_before.png timeout 600 openroad -gui -no_init flow/region_image.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO2_LAYOUT) LAYOUT_DEF=final.def \
	    LAYOUT_AREA="$(ECO2_REGION)" LAYOUT_HIGHLIGHT="eco2_* u_egress.slot_payload_q*" \
	    LAYOUT_IMAGE=$(ECO2_LAYOUT)/region_after.png timeout 600 openroad -gui -no_init flow/region_image.tcl
	$(PYTHON) scripts/shrink_png.py $(ECO2_LAYOUT)/region_before.png doc/eco2_region_before.png
	$(PYTHON) scripts/shrink_png.py $(ECO2_LAYOUT)/region_after.png doc/eco2_region_after.png

# make eco2-TARGET runs a check on the ECO layout with the ECO's settings,
# as eco2-clock-insertion.
eco2-%: eco2-layout
	$(MAKE) $* $(ECO2_CHECK_VARS)

# RELEASES 3.1 TO 3.3
# The logic of release 3.1 is ECO 2's with five corrections, that of release
# 3.2 is release 3.1's with the AR channel's arbiter bounded under any
# arready pattern, and that of release 3.3 is release 3.2's with a request
# accepted only for a walker that is free on the launch edge. Each level's
# RTL patch eco/NAME_rtl.patch and then its other patches eco/NAME_*.patch
# apply on top of the level below to a copy of the sources. All three are
# laid out again as the compact derivative, with the derivative's outline,
# pins, grid and settings and flow/r31.tcl, at the 1 GHz grade's period.

# $(call release_level,name,variable prefix,patches below it)
define release_level
$(2)_BUILD   := $$(BUILD)/$(1)
$(2)_SRC     := $$($(2)_BUILD)/src
$(2)_PATCHES := $(3) eco/$(1)_rtl.patch $$(filter-out eco/$(1)_rtl.patch,$$(sort $$(wildcard eco/$(1)_*.patch)))
$(2)_DESIGN  := $$($(2)_SRC)/design_1ghz.json
$(2)_VARS    := BUILD=$$($(2)_BUILD) DESIGN=$$($(2)_DESIGN) SDC_NAME=$$(TOP)_1ghz \
                GRADE_SETTINGS="flow/r31.tcl flow/compact.tcl flow/grade_1ghz.tcl" \
                LIMITS=signoff/$$(TOP)_1ghz.limits.toml \
                BUMP_ARGS="--origin 74.927 78.300" SCAN_CHAINS=$$($(2)_BUILD)/layout/scan_chains_tree.json \
                METRICS_CHAINS=$$($(2)_BUILD)/layout/scan_chains_tree.json
SIGNOFF_$(2) := signoff run signoff/$$(TOP)_$(1).toml

.PHONY: $(1)-src project-checks-$(1) handoff-$(1) routed-picture-$(1)

$$($(2)_SRC)/design.json: $$(call stamp,$(1)_src,$$(ECO1_SOURCES) $$($(2)_PATCHES) scripts/patched_design.py)
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp --parents $$(ECO1_SOURCES) $$($(2)_SRC)
	for patch in $$($(2)_PATCHES); do \
	  echo "applying $$$$patch"; \
	  patch -p1 -N -s --no-backup-if-mismatch -r - -d $$($(2)_SRC) -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	$$(PYTHON) scripts/patched_design.py $$($(2)_SRC)

$$($(2)_DESIGN): $$($(2)_SRC)/design.json scripts/grade_design.py $$(G1_SDC)
	$$(PYTHON) scripts/grade_design.py $$< --clock core_clk --period 1.0 --sdc constraints/$$(TOP)_1ghz_func.sdc --out $$@

$(1)-src: $$($(2)_DESIGN)

# The derivative's project checks on the new layout, with the copy's RTL,
# bench, models and cases, the count of chain links between clock leaves,
# and its abstract and power grid against release 3.0's, which the SoC keeps.
$(2)_CHECK_VARS = CHECK_DESIGN=$$($(2)_DESIGN) FLOORPLAN_CHECK_DEF=$$($(2)_BUILD)/layout/final.def UTILIZATION_TARGET=64 \
                  PORT_SKEW_BAD_REGISTER='u_egress.slot_payload_q[24]' \
                  LEF_COMPARE_FROM=$$(CP_BUILD)/handoff/$$(TOP).lef LEF_COMPARE_TO=$$($(2)_BUILD)/handoff/$$(TOP).lef \
                  LEF_COMPARE_DIR=$$($(2)_BUILD)/lef_compare GRID_COMPARE_FROM=$$(CP_BUILD)/layout/final.def \
                  GRID_COMPARE_TO=$$($(2)_BUILD)/layout/final.def GRID_COMPARE_DIR=$$($(2)_BUILD)/grid_compare \
                  PROJECT_CHECKS="$$(PROJECT_CHECKS) scan-links scan-links-bad lef-compare lef-compare-bad \
                  grid-compare grid-compare-bad"

project-checks-$(1): $$($(2)_DESIGN) $$(G1_DESIGN)
	$$(MAKE) final handoff-views $$(CP_VARS)
	$$(MAKE) final handoff-views $$($(2)_VARS)
	$$(MAKE) project-checks $$($(2)_VARS) $$($(2)_CHECK_VARS)

# The hand-off set, with the results of the level's sign-off run and project
# checks and the chain description: make handoff-NAME HANDOFF_RUN=name
handoff-$(1): $$($(2)_DESIGN)
	$$(MAKE) handoff $$($(2)_VARS) HANDOFF_SIGNOFF=$$(BUILD)/signoff/$(1) HANDOFF_CHECKS=$$($(2)_BUILD) \
	    HANDOFF_CHAINS=$$($(2)_BUILD)/layout/scan_chains_tree.json HANDOFF_RUN=$$(HANDOFF_RUN)

routed-picture-$(1): $$($(2)_DESIGN)
	$$(MAKE) $$($(2)_BUILD)/layout/final.png $$($(2)_VARS)
	$$(PYTHON) scripts/shrink_png.py $$($(2)_BUILD)/layout/final.png doc/layout_routed_$(1).png

# make NAME-TARGET runs TARGET on the level, as r33-place, r33-final or
# r33-lef-compare, with its checks' settings.
$(1)-%: $$($(2)_DESIGN)
	$$(MAKE) $$* $$($(2)_VARS) $$($(2)_CHECK_VARS)
endef

$(eval $(call release_level,r31,R31,$(ECO2_PATCHES)))
$(eval $(call release_level,r32,R32,$(R31_PATCHES)))
$(eval $(call release_level,r33,R33,$(R32_PATCHES)))

# SYNCHRONIZER MTBF
# Resolution time constant and window of the synchronizer flops from ngspice
# runs of the kit's cell netlists at SS, and the MTBF of each crossing at
# both grades. A synchronizer's resolution time is the setup slack from its
# first to its second stage on the routed layout, with the flow's extraction
# (make port-skew writes it). The figures are estimates.
MTBF_DIR       := $(BUILD)/mtbf
MTBF_CORES     ?= $(SIDE_CORES)
MTBF_JOBS      ?= 3
MTBF_900_DEF   ?= $(BUILD)/layout/final.def
MTBF_900_SPEF  ?= $(METRICS_DIR)/rcx.spef
MTBF_1GHZ_DEF  ?= $(G1_BUILD)/layout/final.def
MTBF_1GHZ_SPEF ?= $(G1_BUILD)/metrics/rcx.spef
MTBF_OPENROAD  := taskset -c $(MTBF_CORES) openroad -no_init -threads 1 -exit
MTBF_PYTHON    := taskset -c $(MTBF_CORES) $(PYTHON) scripts/mtbf.py --jobs $(MTBF_JOBS)

.PHONY: mtbf mtbf-bad

# $(call sync_paths,DEF,SPEF,SDC name,grade settings)
# The paths are read again when the layout, its extraction, the script or a
# constraint file is newer. The layout is never rebuilt from here.
define sync_paths
	@mkdir -p $(@D)
	@for file in $(1) $(2); do test -f $$file || { echo "$$file is missing" >&2; exit 1; }; done
	@stale=0; for file in $(1) $(2) scripts/sync_paths.tcl $(wildcard constraints/*.sdc); do \
	  [ $@ -nt $$file ] || stale=1; \
	done; \
	if [ $$stale = 1 ]; then \
	  echo "reading the synchronizer paths of $(1)"; \
	  SDC_NAME=$(3) GRADE_SETTINGS=$(4) MTBF_DEF=$(1) MTBF_SPEF=$(2) MTBF_PATHS=$@.new \
	    $(MTBF_OPENROAD) scripts/sync_paths.tcl > $(@:.tsv=.log) 2>&1 && mv $@.new $@ \
	    || { tail -n 20 $(@:.tsv=.log); exit 1; }; \
	fi
endef

$(MTBF_DIR)/paths_900mhz.tsv: FORCE
	$(call sync_paths,$(MTBF_900_DEF),$(MTBF_900_SPEF),$(TOP),)

$(MTBF_DIR)/paths_1ghz.tsv: FORCE
	$(call sync_paths,$(MTBF_1GHZ_DEF),$(MTBF_1GHZ_SPEF),$(TOP)_1ghz,flow/grade_1ghz.tcl)

mtbf: $(MTBF_DIR)/paths_900mhz.tsv $(MTBF_DIR)/paths_1ghz.tsv
	$(MTBF_PYTHON) --paths 900MHz=$< --paths 1GHz=$(word 2,$^) --out $(MTBF_DIR)

# Scan enable held high, so the scan flop takes SI and never the data edge.
# Both edges must fail: a pass means the check has gone blind.
mtbf-bad:
	! $(MTBF_PYTHON) --cell SDFHx1_ASAP7_75t_L --deck-include $(CHECK_SOURCES)tests/cases/mtbf_bad/scan_enable.sp \
	    --out $(MTBF_DIR)/bad > /dev/null
	grep -q '^result: MISS (.*SDFHx1_ASAP7_75t_L_fall: captured' $(MTBF_DIR)/bad/mtbf.txt
	grep -q '^result: MISS (.*SDFHx1_ASAP7_75t_L_rise: no capture' $(MTBF_DIR)/bad/mtbf.txt
	@echo "MTBF check rejects the deck with scan enable held high"

# SIGN-OFF
# Rebuilds what changed and signs off release 1.0, ECO 1, the 1 GHz grade,
# the compact derivative and release 3.3, each with the project's own checks
# of its layout and their bad cases. SIGNOFF_LEVELS names the levels of a run, in
# order, and their layouts are built first, one after the other at THREADS,
# so that each stays the same byte for byte. The sign-off runs then go in
# the waves of SIGNOFF_WAVES, the levels of a wave side by side, on the cores
# below the SIGNOFF_CHECK_LANES lanes of three cores that run the project
# checks level by level.
# A level with its checks took up to 30 GB, and two side by side filled
# 47 GB until the kernel stopped one, so a wave holds one level by default.
# Five levels take about six hours: make release SIGNOFF_LEVELS="full eco1
# 1ghz" and then SIGNOFF_LEVELS="compact r33" split them into two runs of
# the same clone. The levels of releases 3.1 and 3.2 (r31 and r32) stay
# outside the default.
SIGNOFF_ALL         := full eco1 1ghz compact r33
SIGNOFF_LEVELS      ?= $(SIGNOFF_ALL)
SIGNOFF_WAVES       ?= $(SIGNOFF_LEVELS)
SIGNOFF_CHECK_LANES ?= 2
SIGNOFF_CORES       ?= $(LAYOUT_CORES)
SIGNOFF_PIN         ?=
SIGNOFF_FLAGS       ?=
PROJECT_CHECKS := check-floorplan check-floorplan-bad check-floorplan-moved scan-shift scan-shift-bad ijtag-sim ijtag-sim-bad \
                  reset-x reset-x-bad slvt-share slvt-share-bad hold-buffers hold-buffers-bad \
                  utilization utilization-bad spare-cells spare-cells-bad port-skew port-skew-bad \
                  ir-shift ir-shift-bad

# Each run of a part of the levels keeps its own record.
ifeq ($(strip $(SIGNOFF_LEVELS)),$(SIGNOFF_ALL))
SIGNOFF_TIME := $(BUILD)/signoff/wall_time.txt
else
SIGNOFF_TIME := $(BUILD)/signoff/wall_time_$(subst $(space),-,$(strip $(SIGNOFF_LEVELS))).txt
endif

# make -n still runs a recipe line that holds $(MAKE), so the commands that
# judge or record are only printed then.
DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

# $(call signoff_level,configuration,out folder,checks target,checks log)
# A level alone has its project checks beside its sign-off run. make signoff
# sets SIGNOFF_LEVEL_CHECKS to lanes and runs them in its lanes instead.
SIGNOFF_LEVEL_CHECKS ?= beside

define signoff_level
	@mkdir -p $(BUILD)/signoff
	$(if $(filter beside,$(SIGNOFF_LEVEL_CHECKS)),$(MAKE) -k $(3) > $(if $(DRY_RUN),/dev/null,$(4)) 2>&1 & checks=$$!;) \
	status=0; \
	$(DRY_RUN) $(if $(SIGNOFF_PIN),taskset -c $(SIGNOFF_PIN)) signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(2) || status=1; \
	$(if $(filter beside,$(SIGNOFF_LEVEL_CHECKS)),wait $$checks || { status=1; echo "project checks failed: see $(4)"; }; \
	  $(DRY_RUN) grep '^PROJECT CHECK' $(4);) \
	exit $$status
endef

.PHONY: signoff signoff-builds signoff-full signoff-eco1 signoff-1ghz signoff-compact signoff-r31 signoff-r32 \
        signoff-r33 release project-checks $(addprefix signoff-build-,$(SIGNOFF_ALL) r31 r32)

# The wall time covers the builds and every level, and is written whatever
# their result. Each level's sign-off output goes to level_NAME.log and its
# project checks to their own log, and the verdicts and checks of every level
# are printed at the end. The lanes take the levels in turn.
signoff:
	@mkdir -p $(BUILD)/signoff
	@started=$$(date +%s); status=0; \
	$(MAKE) signoff-builds || status=1; \
	cores=$$(nproc); lanes=$(SIGNOFF_CHECK_LANES); [ $$lanes -ge 1 ] || lanes=1; \
	while [ $$lanes -gt 1 ] && [ $$(( cores - 3 * lanes )) -lt 6 ]; do lanes=$$(( lanes - 1 )); done; \
	pool=$$(( cores - 3 * lanes )); checkers=""; \
	for lane in $$(seq 1 $$lanes); do \
	  first=$$(( pool + 3 * (lane - 1) )); set=$$first-$$(( first + 2 )); \
	  levels=$$(echo $(SIGNOFF_LEVELS) | tr ' ' '\n' | awk -v lane=$$lane -v lanes=$$lanes '(NR - lane) % lanes == 0'); \
	  [ -n "$$levels" ] || continue; \
	  echo "project checks of" $$levels "on cores $$set"; \
	  ( failed=0; \
	    for level in $$levels; do \
	      case $$level in full) target=project-checks; log=project_checks.log;; \
	                      *) target=project-checks-$$level; log=project_checks_$$level.log;; esac; \
	      taskset -c $$set $(MAKE) -k $$target SCAN_CORES=$$set IJTAG_CORES=$$set IJTAG_JOBS=3 METRICS_CORES=$$set \
	        > $(if $(DRY_RUN),/dev/null,$(BUILD)/signoff/$$log) 2>&1 \
	        || { failed=1; echo "project checks of $$level failed: see $(BUILD)/signoff/$$log"; }; \
	    done; \
	    exit $$failed ) & checkers="$$checkers $$!"; \
	done; \
	for wave in $(SIGNOFF_WAVES); do \
	  levels=$$(echo $$wave | tr + ' '); \
	  share=$$(( pool / $$(echo $$levels | wc -w) )); \
	  first=0; pids=""; \
	  for level in $$levels; do \
	    echo "sign-off level $$level on cores $$first-$$(( first + share - 1 ))"; \
	    $(MAKE) signoff-$$level SIGNOFF_CORES=$$share SIGNOFF_PIN=$$first-$$(( first + share - 1 )) \
	      SIGNOFF_LEVEL_CHECKS=lanes > $(BUILD)/signoff/level_$$level.log 2>&1 & pids="$$pids $$!"; \
	    first=$$(( first + share )); \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for pid in $$checkers; do wait $$pid || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do \
	  case $$level in full) log=project_checks.log;; *) log=project_checks_$$level.log;; esac; \
	  echo "== $$level"; grep -E '^SIGNOFF ' $(BUILD)/signoff/level_$$level.log; \
	  grep -E '^PROJECT CHECK' $(BUILD)/signoff/$$log; \
	done; \
	seconds=$$(( $$(date +%s) - started )); \
	if [ -z "$(DRY_RUN)" ]; then \
	  echo "make signoff$(if $(SIGNOFF_FLAGS), SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)): $$seconds s" \
	       "($$(( seconds / 60 )) min $$(( seconds % 60 )) s) wall time, exit $$status," \
	       "started $$(date -u -d @$$started '+%Y-%m-%d %H:%M UTC'), commit $$(git describe --always --dirty 2>/dev/null)," \
	       "$$(nproc) cores, levels $(SIGNOFF_LEVELS), waves $(SIGNOFF_WAVES)," \
	       "project checks in $$lanes lanes" > $(SIGNOFF_TIME); \
	  cat $(SIGNOFF_TIME); \
	fi; \
	exit $$status

# BUILDS
# What each level reads: the grade's level also reads release 1.0's views.
signoff-builds: $(addprefix signoff-build-,$(SIGNOFF_LEVELS))

signoff-build-full: final handoff-views

signoff-build-eco1: final handoff-views eco1-layout eco1-synth eco1-handoff-views

signoff-build-1ghz: final handoff-views $(G1_DESIGN)
	$(MAKE) final handoff-views $(G1_VARS)

signoff-build-compact: $(G1_DESIGN)
	$(MAKE) final handoff-views $(CP_VARS)

signoff-build-r31: $(R31_DESIGN) $(G1_DESIGN)
	$(MAKE) final handoff-views $(CP_VARS)
	$(MAKE) final handoff-views $(R31_VARS)

signoff-build-r32: $(R32_DESIGN) $(G1_DESIGN)
	$(MAKE) final handoff-views $(CP_VARS)
	$(MAKE) final handoff-views $(R32_VARS)

signoff-build-r33: $(R33_DESIGN) $(G1_DESIGN)
	$(MAKE) final handoff-views $(CP_VARS)
	$(MAKE) final handoff-views $(R33_VARS)

# LEVELS

signoff-full: final handoff-views
	$(call signoff_level,signoff/$(TOP).toml,$(BUILD)/signoff/full,project-checks,$(BUILD)/signoff/project_checks.log)

signoff-eco1: eco1-layout eco1-synth handoff-views eco1-handoff-views
	$(call signoff_level,signoff/$(TOP)_eco1.toml,$(BUILD)/signoff/eco1,project-checks-eco1,$(BUILD)/signoff/project_checks_eco1.log)

signoff-1ghz: $(G1_DESIGN) handoff-views
	$(MAKE) final handoff-views $(G1_VARS)
	$(call signoff_level,signoff/$(TOP)_1ghz.toml,$(BUILD)/signoff/g1ghz,project-checks-1ghz,$(BUILD)/signoff/project_checks_1ghz.log)

signoff-compact: $(G1_DESIGN)
	$(MAKE) final $(CP_VARS)
	$(call signoff_level,signoff/$(TOP)_compact.toml,$(BUILD)/signoff/compact,project-checks-compact,$(BUILD)/signoff/project_checks_compact.log)

signoff-r31: $(R31_DESIGN)
	$(MAKE) final $(R31_VARS)
	$(call signoff_level,signoff/$(TOP)_r31.toml,$(BUILD)/signoff/r31,project-checks-r31,$(BUILD)/signoff/project_checks_r31.log)

signoff-r32: $(R32_DESIGN)
	$(MAKE) final $(R32_VARS)
	$(call signoff_level,signoff/$(TOP)_r32.toml,$(BUILD)/signoff/r32,project-checks-r32,$(BUILD)/signoff/project_checks_r32.log)

signoff-r33: $(R33_DESIGN)
	$(MAKE) final $(R33_VARS)
	$(call signoff_level,signoff/$(TOP)_r33.toml,$(BUILD)/signoff/r33,project-checks-r33,$(BUILD)/signoff/project_checks_r33.log)

# The release bars: nothing may stand open.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) $$check; then echo "PROJECT CHECK PASS $$check"; \
	  else echo "PROJECT CHECK FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed"

# CI
# Four lanes run side by side on cores of their own. A layout's lane places
# it at THREADS=4, as .ci/run gives, on four cores and then runs its early
# sign-off and the benches of its level and its ECO there; the third lane
# does so for release 3.3, with the compact derivative's lock and design
# list, and the function checks have the last three cores. A sign-off run takes as many jobs as it
# has cores, and an early one given fewer than four audits its two modes one
# after the other.
CI_STEPS := ci-function ci-eco1 ci-place ci-equiv ci-floorplan ci-early ci-1ghz ci-1ghz-place ci-1ghz-early \
            ci-compact ci-r33 ci-r33-place ci-r33-early

# Core sets
CI_FULL_CORES     := 0-3
CI_G1_CORES       := 4-7
CI_CP_CORES       := 8-11
CI_FUNCTION_CORES := 12-14
CI_PINNED         := $(shell test $(CORE_COUNT) -ge 15 && echo yes)
ci_pin             = $(if $(CI_PINNED),taskset -c $(1))

.PHONY: ci-r33 ci-r33-place ci-r33-early ci-1ghz-place ci-compact-place ci-lane-full ci-lane-1ghz ci-lane-r33

# The patched sources come first, as three lanes read them. Each step's
# output is printed whole when it ends.
ci:
	$(MAKE) $(G1_DESIGN) $(R33_DESIGN)
	@pids=""; status=0; \
	for lane in ci-lane-full ci-lane-1ghz ci-lane-r33 ci-function; do \
	  $(MAKE) --output-sync=target $$lane & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

# Lanes
ci-lane-full:
	$(MAKE) ci-place ci-equiv ci-floorplan ci-early ci-eco1

ci-lane-1ghz:
	$(MAKE) ci-1ghz-place ci-1ghz-early ci-1ghz

ci-lane-r33:
	$(MAKE) ci-r33-place ci-r33-early ci-r33 ci-compact

# Function checks and ECO benches
ci-function:
	$(call ci_pin,$(CI_FUNCTION_CORES)) $(SIGNOFF) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci-function

ci-eco1: $(ECO1_SRC)/design.json
	$(call ci_pin,$(CI_FULL_CORES)) $(SIGNOFF_ECO1) --only lock,design,bench --out $(BUILD)/signoff/ci-eco1

ci-r33: $(R33_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(SIGNOFF_R33) --only lock,design,bench --out $(BUILD)/signoff/ci-r33

# Release 1.0
ci-place:
	$(call ci_pin,$(CI_FULL_CORES)) $(MAKE) place

ci-equiv: ci-place
	$(call ci_pin,$(CI_FULL_CORES)) $(MAKE) equiv-place PLACED_NETLIST=$(BUILD)/layout/5_place.v

ci-early: ci-place
	$(call ci_pin,$(CI_FULL_CORES)) $(SIGNOFF) --early $(BUILD)/layout/5_place.def --out $(BUILD)/signoff/ci-early

ci-floorplan: ci-place
	$(call ci_pin,$(CI_FULL_CORES)) $(MAKE) check-floorplan check-floorplan-bad check-floorplan-moved

# The 1 GHz grade: its lock and design list, its flow through placement with
# equivalence of the placed netlist, and its early sign-off.
ci-1ghz: $(G1_DESIGN)
	$(call ci_pin,$(CI_G1_CORES)) $(SIGNOFF_G1) --only lock,design,bench --out $(BUILD)/signoff/ci-1ghz

ci-1ghz-place: $(G1_DESIGN)
	$(call ci_pin,$(CI_G1_CORES)) $(MAKE) place equiv-place $(G1_VARS) PLACED_NETLIST=$(G1_BUILD)/layout/5_place.v

ci-1ghz-early: $(G1_DESIGN)
	$(call ci_pin,$(CI_G1_CORES)) $(SIGNOFF_G1) --early $(G1_BUILD)/layout/5_place.def \
	    --out $(BUILD)/signoff/ci-1ghz-early

# The derivative: its lock and design list (its bench is the grade's, on the
# same design list), its flow through placement with equivalence of the
# placed netlist and the floorplan check on its own outline, and its early
# sign-off.
ci-compact: $(G1_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(SIGNOFF_CP) --only lock,design --out $(BUILD)/signoff/ci-compact

ci-compact-place: $(G1_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(MAKE) place equiv-place check-floorplan check-floorplan-bad \
	    check-floorplan-moved $(CP_VARS) PLACED_NETLIST=$(CP_BUILD)/layout/5_place.v

ci-compact-early: $(G1_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(SIGNOFF_CP) --early $(CP_BUILD)/layout/5_place.def \
	    --out $(BUILD)/signoff/ci-compact-early

# Release 3.3: its flow through placement with equivalence of the placed
# netlist and the floorplan check against the derivative's outline, and its
# early sign-off.
ci-r33-place: $(R33_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(MAKE) place equiv-place check-floorplan check-floorplan-bad \
	    check-floorplan-moved $(R33_VARS) PLACED_NETLIST=$(R33_BUILD)/layout/5_place.v

ci-r33-early: $(R33_DESIGN)
	$(call ci_pin,$(CI_CP_CORES)) $(SIGNOFF_R33) --early $(R33_BUILD)/layout/5_place.def \
	    --out $(BUILD)/signoff/ci-r33-early

clean:
	rm -rf $(BUILD)/*
