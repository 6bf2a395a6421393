ROUTE_DIR     := $(BUILD)/layout
ROUTE_HOOKS   := tools/route_hooks.tcl
ROUTE_ENV     := RESULTS_DIR=$(ROUTE_DIR) LOG_DIR=$(ROUTE_DIR)/logs REPORTS_DIR=$(ROUTE_DIR)/reports \
                 ROUTE_HOOKS=$(ROUTE_HOOKS)
ROUTE_THREADS ?= $(THREADS)
ROUTE_CORES   ?= 0-$(shell echo $$(($(LAYOUT_CORES) - 1)))
ROUTE_ROUTER  := taskset -c $(ROUTE_CORES) laypnr -threads $(ROUTE_THREADS) -exit
ROUTE_SETTING := flow/config.tcl $(GRADE_SETTINGS) flow/route_config.tcl flow/reports.tcl $(ROUTE_HOOKS) \
                 scripts/extract_rc.tcl
BOTH_SDC      := $(MODE_SDC)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

# Run one stage script, pinned to its cores, and keep its log.
define route_stage
	@mkdir -p $(ROUTE_DIR)/logs $(ROUTE_DIR)/reports
	set -o pipefail; $(ROUTE_ENV) $(ROUTE_ROUTER) $(1) 2>&1 | tee $(ROUTE_DIR)/logs/$(2).log
endef

.PHONY: cts route eco final

# STAGES

$(ROUTE_DIR)/6_cts.odb: $(call stamp,cts,$(ROUTE_DIR)/5_place.odb flow/cts.tcl $(BOTH_SDC) $(ROUTE_SETTING))
	$(call route_stage,flow/cts.tcl,6_cts)

$(ROUTE_DIR)/8_route.odb: $(call stamp,route,$(ROUTE_DIR)/6_cts.odb flow/route.tcl $(BOTH_SDC) $(ROUTE_SETTING))
	$(call route_stage,flow/route.tcl,7_8_route)

$(ROUTE_DIR)/9_eco.odb: $(call stamp,eco,$(ROUTE_DIR)/8_route.odb flow/eco.tcl $(BOTH_SDC) $(ROUTE_SETTING))
	$(call route_stage,flow/eco.tcl,9_eco)

$(ROUTE_DIR)/final.odb: $(call stamp,finish,$(ROUTE_DIR)/9_eco.odb flow/finish.tcl $(ROUTE_SETTING))
	$(call route_stage,flow/finish.tcl,9_finish)

$(ROUTE_DIR)/6_cts.def: $(ROUTE_DIR)/6_cts.odb ;
$(ROUTE_DIR)/7_groute.odb $(ROUTE_DIR)/8_route.def: $(ROUTE_DIR)/8_route.odb ;
$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v: $(ROUTE_DIR)/final.odb ;

# GDS
# The DEF is streamed with the platform's technology, LEFs and cell layouts
# as they lie; the macros have no layout.
ROUTE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
              $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
ROUTE_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ROUTE_LEFS) --gds $(ROUTE_GDS) --allow-empty 'fakeram.*' --out $@ \
	    2>&1 | tee $(ROUTE_DIR)/logs/9_gds.log

cts: $(ROUTE_DIR)/6_cts.def
route: $(ROUTE_DIR)/8_route.def
eco: $(ROUTE_DIR)/9_eco.odb
final: $(ROUTE_DIR)/final.gds
