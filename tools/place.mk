PLACE_DIR     := $(BUILD)/layout
PLACE_ENV     := RESULTS_DIR=$(PLACE_DIR) LOG_DIR=$(PLACE_DIR)/logs REPORTS_DIR=$(PLACE_DIR)/reports \
                 ROUTE_HOOKS=tools/route_hooks.tcl
PLACE_ROUTER  := laypnr -threads $(THREADS) -exit
PLACE_SETTING := flow/config.tcl $(GRADE_SETTINGS) tools/route_hooks.tcl
FUNC_SDC      := $(MODE_SDC)

# Run one stage script and keep its log.
define place_stage
	@mkdir -p $(PLACE_DIR)/logs $(PLACE_DIR)/reports
	set -o pipefail; $(PLACE_ENV) $(PLACE_ROUTER) $(1) 2>&1 | tee $(PLACE_DIR)/logs/$(2).log
endef

.PHONY: scan-swap global-place scan-stitch place-spares place layout-picture check-floorplan check-floorplan-bad \
        check-floorplan-moved

# STAGES

$(PLACE_DIR)/2_scan.odb: $(call stamp,scan_swap,$(PLACE_DIR)/1_floorplan.odb flow/scan_swap.tcl $(PLACE_SETTING))
	$(call place_stage,flow/scan_swap.tcl,2_scan)

$(PLACE_DIR)/3_gplace.odb: $(call stamp,global_place,$(PLACE_DIR)/2_scan.odb flow/global_place.tcl $(FUNC_SDC) $(PLACE_SETTING))
	$(call place_stage,flow/global_place.tcl,3_gplace)

$(PLACE_DIR)/4_stitch.odb: $(call stamp,scan_stitch,$(PLACE_DIR)/3_gplace.odb $(PLACE_DIR)/floorplan_facts.json flow/scan_stitch.tcl $(PLACE_SETTING))
	$(call place_stage,flow/scan_stitch.tcl,4_stitch)

$(PLACE_DIR)/4_spare.odb: $(call stamp,spare_cells,$(PLACE_DIR)/4_stitch.odb $(PLACE_DIR)/floorplan_facts.json flow/spare_cells.tcl $(PLACE_SETTING))
	$(call place_stage,flow/spare_cells.tcl,4_spare)

$(PLACE_DIR)/5_place.odb: $(call stamp,detail_place,$(PLACE_DIR)/4_spare.odb flow/detail_place.tcl $(FUNC_SDC) $(PLACE_SETTING))
	$(call place_stage,flow/detail_place.tcl,5_place)

$(PLACE_DIR)/3_gplace.def: $(PLACE_DIR)/3_gplace.odb ;
$(PLACE_DIR)/4_stitch.def $(PLACE_DIR)/4_stitch.v $(PLACE_DIR)/scan_chains.json: $(PLACE_DIR)/4_stitch.odb ;
$(PLACE_DIR)/5_place.def $(PLACE_DIR)/5_place.v: $(PLACE_DIR)/5_place.odb ;

scan-swap: $(PLACE_DIR)/2_scan.odb
global-place: $(PLACE_DIR)/4_stitch.def
scan-stitch: $(PLACE_DIR)/4_stitch.def
place-spares: $(PLACE_DIR)/4_spare.odb
place: $(PLACE_DIR)/5_place.def

# PICTURE

$(PLACE_DIR)/5_place.png: $(PLACE_DIR)/5_place.def flow/place_image.tcl
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(PLACE_DIR) LAYOUT_IMAGE=$@ openroad -no_init -exit flow/place_image.tcl

layout-picture: $(PLACE_DIR)/5_place.png

# CHECKS

FLOORPLAN_CHECK_DEF   ?= $(PLACE_DIR)/5_place.def
FLOORPLAN_CHECK_START ?= $(PLACE_DIR)/1_floorplan.def
FLOORPLAN_CHECK_DIR   ?= $(PLACE_DIR)/reports
FLOORPLAN_SETTINGS    := $(foreach file,$(GRADE_SETTINGS) flow/config.tcl,--settings $(file))

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $< --floorplan $(FLOORPLAN_CHECK_START) $(FLOORPLAN_SETTINGS)

# The bad case must fail: a pass here means the check has gone blind.
check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	! $(PYTHON) scripts/check_floorplan.py --def $(CHECK_SOURCES)tests/cases/floorplan_bad/placed.def \
	    --floorplan $(CHECK_SOURCES)tests/cases/floorplan_bad/floorplan.def \
	    --settings $(CHECK_SOURCES)tests/cases/floorplan_bad/config.tcl > $(FLOORPLAN_CHECK_DIR)/check_floorplan_bad.txt
	@echo "floorplan check rejects the bad case: $$(grep -c '^MISS' $(FLOORPLAN_CHECK_DIR)/check_floorplan_bad.txt) items missed"

# The outline is frozen: one site more of die and core must fail.
check-floorplan-moved: $(FLOORPLAN_CHECK_DEF)
	@mkdir -p $(FLOORPLAN_CHECK_DIR)
	$(PYTHON) $(CHECK_SOURCES)tests/cases/floorplan_moved/move_outline.py --def $< --out $(FLOORPLAN_CHECK_DIR)/moved.def
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DIR)/moved.def --floorplan $(FLOORPLAN_CHECK_START) \
	    $(FLOORPLAN_SETTINGS) > $(FLOORPLAN_CHECK_DIR)/check_floorplan_moved.txt
	grep -q '^MISS  die .* is the frozen' $(FLOORPLAN_CHECK_DIR)/check_floorplan_moved.txt
	grep -q '^MISS  core .* is the frozen core' $(FLOORPLAN_CHECK_DIR)/check_floorplan_moved.txt
	@echo "floorplan check rejects the moved outline"
