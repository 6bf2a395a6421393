# ECO 1 on the routed release layout: edit by query, route the changed nets
# alone in a scratch session of the router, splice the routes into the DEF,
# and write the views. The release layout in $(ROUTE_DIR) is only read.
ECO1_DIR      := $(BUILD)/eco1/layout
ECO1_ENV      := RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports ECO_BASE_DIR=$(ROUTE_DIR) \
                 ROUTE_HOOKS=$(ROUTE_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEFS="$(ROUTE_LEFS)" \
                 ECO_ROUTING_LAYERS=M2-M5 ECO_NEIGHBOUR_UM=0
ECO1_ROUTER   := taskset -c $(ROUTE_CORES) laypnr -threads $(ROUTE_THREADS) -exit
ECO1_SETTING  := flow/config.tcl flow/route_config.tcl flow/reports.tcl $(ROUTE_HOOKS) scripts/extract_rc.tcl

# Run one ECO script and keep its log.
define eco1_stage
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	set -o pipefail; $(ECO1_ENV) $(ECO1_ROUTER) $(1) 2>&1 | tee $(ECO1_DIR)/logs/$(2).log
endef

.PHONY: eco1-layout

$(ECO1_DIR)/eco1_edit.def: $(call stamp,eco1_edit,$(ROUTE_DIR)/final.odb flow/eco1_edit.tcl $(ECO1_SETTING))
	$(call eco1_stage,flow/eco1_edit.tcl,1_edit)

$(ECO1_DIR)/eco1_nets.txt $(ECO1_DIR)/eco1_cells.txt $(ECO1_DIR)/spares_used.txt \
$(ECO1_DIR)/scan_link.txt: $(ECO1_DIR)/eco1_edit.def ;

$(ECO1_DIR)/scan_chains.json: $(ECO1_DIR)/scan_link.txt $(ROUTE_DIR)/scan_chains.json scripts/eco_chains.py
	$(PYTHON) scripts/eco_chains.py --chains $(ROUTE_DIR)/scan_chains.json --link $< --out $@

$(ECO1_DIR)/eco1_routes.def: $(call stamp,eco1_route,$(ECO1_DIR)/eco1_edit.def flow/eco1_route.tcl $(ECO1_SETTING))
	$(call eco1_stage,flow/eco1_route.tcl,2_route)

$(ECO1_DIR)/final.def: $(ECO1_DIR)/eco1_routes.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --layout $(ECO1_DIR)/eco1_edit.def --routes $< \
	    --nets $(ECO1_DIR)/eco1_routed_nets.txt --out $@ | tee $(ECO1_DIR)/logs/3_splice.log

$(ECO1_DIR)/final.odb: $(call stamp,eco1_finish,$(ECO1_DIR)/final.def flow/eco1_finish.tcl $(BOTH_SDC) $(ECO1_SETTING))
	$(call eco1_stage,flow/eco1_finish.tcl,4_finish)

$(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb ;

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ROUTE_LEFS) --gds $(ROUTE_GDS) --allow-empty 'fakeram.*' --out $@ \
	    2>&1 | tee $(ECO1_DIR)/logs/5_gds.log

eco1-layout: $(ECO1_DIR)/final.gds $(ECO1_DIR)/final.v $(ECO1_DIR)/scan_chains.json
