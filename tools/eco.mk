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

# ECO 2 on the compact derivative's routed database: the netlist edit from
# the synthesis of the patched RTL, placed, clocked, chained and routed in one
# router session on the start's wires, then the derivative's own repair and
# fill stages. The start in $(ECO2_START) is only read.
ECO2_DIR     := $(BUILD)/eco2/layout
ECO2_START   := $(BUILD)/compact/layout
ECO2_NETLIST := $(BUILD)/eco2/synth/$(TOP).v
ECO2_ENV     := RESULTS_DIR=$(ECO2_DIR) LOG_DIR=$(ECO2_DIR)/logs REPORTS_DIR=$(ECO2_DIR)/reports \
                ROUTE_HOOKS=$(ROUTE_HOOKS) ECO_BASE_DIR=$(ECO2_START) ECO_EDIT=$(ECO2_DIR)/eco2_edit.txt \
                ECO_CHAINS=$(ECO2_START)/scan_chains_tree.json SDC_NAME=$(TOP)_1ghz \
                GRADE_SETTINGS="flow/compact.tcl flow/grade_1ghz.tcl"
ECO2_SETTING := flow/config.tcl flow/compact.tcl flow/grade_1ghz.tcl flow/route_config.tcl flow/reports.tcl \
                $(ROUTE_HOOKS) scripts/extract_rc.tcl
ECO2_SDC     := $(sort $(addprefix constraints/$(TOP)_1ghz_,func.sdc shift.sdc) $(addprefix constraints/$(TOP)_,func.sdc shift.sdc common.sdc budgets.sdc))

# Run one stage of ECO 2 and keep its log.
define eco2_stage
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	set -o pipefail; $(ECO2_ENV) $(ROUTE_ROUTER) $(1) 2>&1 | tee $(ECO2_DIR)/logs/$(2).log
endef

.PHONY: eco2-layout

# The edit: registers renamed, added and rewired, as the patched RTL's
# synthesis has them.
$(ECO2_DIR)/eco2_edit.txt: $(call stamp,eco2_netlist,$(ECO2_NETLIST) $(ECO2_START)/final.v scripts/eco_netlist.py)
	@mkdir -p $(ECO2_DIR)/logs
	set -o pipefail; $(PYTHON) scripts/eco_netlist.py --synth $(ECO2_NETLIST) --layout $(ECO2_START)/final.v \
	    --rename 'u_egress\.port_payload_q\\\[(\d+)\\\]' 'u_egress.slot_payload_q\\[\1\\]' \
	    --rename 'u_egress\.port_valid_q\$$_DFFE_PP_' 'u_egress.slot_valid_q\\[0\\]$$_DFF_P_' \
	    --rename 'u_egress\.port_epoch_q\$$' 'u_egress.slot_epoch_q\\[0\\]$$' \
	    --changed '^u_egress\.(slot_|read_q|write_q|any_valid_q)' --changed '^tbu_rsp_ready$$' \
	    --endpoint '^u_test_access\.u_tap\.idcode_q\\\[28\\\]' --endpoint '^u_regs\.rdata_q\\\[(8|9)\\\]' \
	    --out $@ --summary $(ECO2_DIR)/eco2_edit_summary.txt | tee $(ECO2_DIR)/logs/0_netlist.log

$(ECO2_DIR)/8_route.odb: $(call stamp,eco2_edit,$(ECO2_DIR)/eco2_edit.txt $(ECO2_START)/9_eco.odb \
                         $(ECO2_START)/scan_chains_tree.json flow/eco2_edit.tcl $(ECO2_SDC) $(ECO2_SETTING))
	$(call eco2_stage,flow/eco2_edit.tcl,1_edit_route)

$(ECO2_DIR)/scan_link.txt $(ECO2_DIR)/scan_renames.txt: $(ECO2_DIR)/8_route.odb ;

$(ECO2_DIR)/scan_chains.json: $(ECO2_DIR)/scan_link.txt $(ECO2_DIR)/scan_renames.txt \
                              $(ECO2_START)/scan_chains_tree.json scripts/eco_chains.py
	$(PYTHON) scripts/eco_chains.py --chains $(ECO2_START)/scan_chains_tree.json --rename $(ECO2_DIR)/scan_renames.txt \
	    --link $(ECO2_DIR)/scan_link.txt --out $@ > $(ECO2_DIR)/logs/scan_chains.log
	tail -n 1 $(ECO2_DIR)/logs/scan_chains.log

# The derivative's repair and fill, as its own layout ran them.
$(ECO2_DIR)/9_eco.odb: $(call stamp,eco2_repair,$(ECO2_DIR)/8_route.odb flow/eco.tcl $(ECO2_SDC) $(ECO2_SETTING))
	$(call eco2_stage,flow/eco.tcl,2_repair)

$(ECO2_DIR)/final.odb: $(call stamp,eco2_finish,$(ECO2_DIR)/9_eco.odb flow/finish.tcl $(ECO2_SETTING))
	$(call eco2_stage,flow/finish.tcl,3_finish)

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.odb ;

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(ROUTE_LEFS) --gds $(ROUTE_GDS) --allow-empty 'fakeram.*' --out $@ \
	    2>&1 | tee $(ECO2_DIR)/logs/4_gds.log

eco2-layout: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.v $(ECO2_DIR)/scan_chains.json
