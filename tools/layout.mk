LAYOUT_DIR     := $(BUILD)/layout
SYNTH_NETLIST  := $(BUILD)/synth/$(TOP).v
LAYOUT_ENV     := RESULTS_DIR=$(LAYOUT_DIR) LOG_DIR=$(LAYOUT_DIR)/logs REPORTS_DIR=$(LAYOUT_DIR)/reports \
                  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)
LAYOUT_ROUTER  := laypnr -threads $(THREADS) -exit
LAYOUT_SETTING := flow/config.tcl $(GRADE_SETTINGS)

# Run one stage script and keep its log.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	set -o pipefail; $(LAYOUT_ENV) $(LAYOUT_ROUTER) $(1) 2>&1 | tee $(LAYOUT_DIR)/logs/$(2).log
endef

.PHONY: floorplan ir floorplan-picture

# FLOORPLAN

$(LAYOUT_DIR)/1_floorplan.odb: $(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_SETTING))
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/floorplan_facts.json: $(LAYOUT_DIR)/1_floorplan.odb ;

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# IR DROP

$(LAYOUT_DIR)/bumps.toml: $(LAYOUT_DIR)/1_floorplan.def scripts/bumps.py
	$(PYTHON) scripts/bumps.py $< $@ $(BUMP_ARGS)

$(LAYOUT_DIR)/reports/ir/summary.txt: $(call stamp,ir,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/bumps.toml \
                                      flow/ir.tcl $(LIMITS) $(LAYOUT_SETTING))
	$(call layout_stage,flow/ir.tcl,ir)

ir: $(LAYOUT_DIR)/reports/ir/summary.txt
	@cat $<

# PICTURE

$(LAYOUT_DIR)/1_floorplan.png: $(LAYOUT_DIR)/1_floorplan.def flow/floorplan_image.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(LAYOUT_DIR) openroad -no_init -exit flow/floorplan_image.tcl

floorplan-picture: $(LAYOUT_DIR)/1_floorplan.png
