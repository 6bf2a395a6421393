HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_FROM     ?= $(BUILD)/layout
HANDOFF_THREADS  ?= 1
HANDOFF_CORES    ?= $(ROUTE_CORES)
HANDOFF_ENV      := RESULTS_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_ROUTER   := taskset -c $(HANDOFF_CORES) laypnr -threads $(HANDOFF_THREADS) -exit
HANDOFF_SETTING  := flow/config.tcl $(GRADE_SETTINGS)
HANDOFF_SDC      := $(MODE_SDC)
# Another set of views takes stamps of another name, or the two sets would be
# redone in turn.
HANDOFF_STAMP    ?= handoff

# Run one session on the routed block and keep its log.
# $(call handoff_session,script,log,extra environment)
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail; $(HANDOFF_ENV) $(3) $(HANDOFF_ROUTER) $(1) 2>&1 | tee $(HANDOFF_DIR)/logs/$(2).log
endef

# ABSTRACT, PARASITICS AND CONSTRAINTS

$(HANDOFF_DIR)/$(TOP).lef: $(call stamp,$(HANDOFF_STAMP)_views,$(HANDOFF_FROM)/final.odb flow/handoff_views.tcl \
                           $(HANDOFF_SDC) $(HANDOFF_SETTING))
	$(call handoff_session,flow/handoff_views.tcl,views)

$(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP).lef ;

# TIMING MODELS
# One session for each mode and corner.

HANDOFF_MODEL_INPUTS := $(HANDOFF_FROM)/final.odb $(HANDOFF_DIR)/$(TOP).spef flow/handoff_liberty.tcl \
                        $(HANDOFF_SDC) $(HANDOFF_SETTING)

$(HANDOFF_DIR)/$(TOP)_func_ss.lib: $(call stamp,$(HANDOFF_STAMP)_func_ss,$(HANDOFF_MODEL_INPUTS))
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_func_ss,HANDOFF_MODE=func HANDOFF_CORNER=SS)

$(HANDOFF_DIR)/$(TOP)_func_ff.lib: $(call stamp,$(HANDOFF_STAMP)_func_ff,$(HANDOFF_MODEL_INPUTS))
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_func_ff,HANDOFF_MODE=func HANDOFF_CORNER=FF)

$(HANDOFF_DIR)/$(TOP)_shift_ss.lib: $(call stamp,$(HANDOFF_STAMP)_shift_ss,$(HANDOFF_MODEL_INPUTS))
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_shift_ss,HANDOFF_MODE=shift HANDOFF_CORNER=SS)

$(HANDOFF_DIR)/$(TOP)_shift_ff.lib: $(call stamp,$(HANDOFF_STAMP)_shift_ff,$(HANDOFF_MODEL_INPUTS))
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_shift_ff,HANDOFF_MODE=shift HANDOFF_CORNER=FF)

# NETLIST AND LAYOUT
# The routed database is the router's own format, and the DEF beside it is
# for tools that can't read it.

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FROM)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).def: $(HANDOFF_FROM)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).odb: $(HANDOFF_FROM)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# The chain description goes with the set where a release names it.
HANDOFF_CHAINS ?=

$(HANDOFF_DIR)/$(TOP)_scan_chains.json: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff-views

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .spef _func.sdc _shift.sdc \
                 _func_ss.lib _func_ff.lib _shift_ss.lib _shift_ff.lib .v .gds .def .odb \
                 $(if $(HANDOFF_CHAINS),_scan_chains.json))

handoff-views: $(HANDOFF_VIEWS)
