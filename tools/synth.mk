SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/$(SDC_NAME)_func.sdc
SYNTH_INPUTS  := $(RTL) tools/synth.tcl $(MODE_SDC)
WALKER_COUNTS := 6 8 10 12

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x34.lib
CELL_LIBS  := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
COUNT      := $(PYTHON) scripts/cell_count.py $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
              --macro fakeram_256x128 --macro fakeram7_256x34

.PHONY: synth synth-walkers equiv-synth equiv-place

# SYNTHESIS

# $(call synthesize,folder,parameters)
define synthesize
	@mkdir -p $(1)
	set -o pipefail; SYNTH_DIR=$(1) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(2)" \
	    gatesyn tools/synth.tcl $(RTL) 2>&1 | tee $(1)/synth.log
	$(COUNT) $(1)/halong_tcu.v > $(1)/cell_count.txt
	cat $(1)/cell_count.txt
endef

$(SYNTH_DIR)/halong_tcu.v: $(call stamp,synth,$(SYNTH_INPUTS) scripts/cell_count.py)
	$(call synthesize,$(SYNTH_DIR),)

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/halong_tcu.v ;

synth: $(SYNTH_DIR)/halong_tcu.v

# Walker sizing: the same RTL at other walker counts, each in a folder of its own.
$(BUILD)/synth-walkers-%/halong_tcu.v: $(SYNTH_INPUTS) scripts/cell_count.py
	$(call synthesize,$(BUILD)/synth-walkers-$*,NUM_WALKERS=$*)

synth-walkers: $(foreach count,$(WALKER_COUNTS),$(BUILD)/synth-walkers-$(count)/halong_tcu.v)

# EQUIVALENCE

# eqcheck refuses paths through a link and inputs in its working folder, so
# each proof runs in the resolved build folder with its inputs copied to in/.
EQUIV_DIR  := $(shell realpath -m $(BUILD)/synth)
comma      := ,
empty      :=
space      := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

# $(call equiv_job,template,folder)
equiv_job = sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" $(1) > $(2)/job.yaml

# $(call strip_output,port): the netlist on standard input with that output turned into a wire
strip_output = perl -0pe 's/\b$(1)\s*$(comma)\s*//; s/$(comma)\s*$(1)\s*\)/)/; s/\boutput\s*(\[[^]]*\])?\s*$(1)\s*;/wire $$1 $(1);/'

equiv-synth: $(SYNTH_DIR)/halong_tcu.v
	rm -rf $(EQUIV_DIR)/equiv && mkdir -p $(EQUIV_DIR)/equiv/in
	set -o pipefail; gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	    --findings $(EQUIV_DIR)/equiv/in/findings.txt -o $(EQUIV_DIR)/equiv/in/ref.v $(RTL) 2>&1 | tee $(EQUIV_DIR)/equiv/ref.log
	cp $(SYNTH_DIR)/halong_tcu.v $(EQUIV_DIR)/equiv/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/equiv/in/stages
	$(call equiv_job,tools/eqcheck/rtl.yaml,$(EQUIV_DIR)/equiv)
	set -o pipefail; cd $(EQUIV_DIR)/equiv && eqcheck --config job.yaml 2>&1 | tee eqcheck.log

# The placed netlist is proved against the synthesized one, which the rule
# above proves against the RTL, register by register. Both copies lose
# scan_out, which the chains drive and the RTL ties low, and the group clock
# multiplexers of the placed copy pass the functional clock, as they do while
# test_mode is 0.
PLACED_NETLIST ?= $(BUILD)/layout/4_stitch.v

equiv-place: equiv-synth $(PLACED_NETLIST)
	rm -rf $(EQUIV_DIR)/equiv-place && mkdir -p $(EQUIV_DIR)/equiv-place/in
	$(call strip_output,scan_out) < $(SYNTH_DIR)/halong_tcu.v > $(EQUIV_DIR)/equiv-place/in/golden.v
	set -o pipefail; $(call strip_output,scan_out) < $(PLACED_NETLIST) | perl tools/eqcheck/functional_clocks.pl \
	    > $(EQUIV_DIR)/equiv-place/in/netlist.v
	! grep -Eq 'output.*scan_out|AO22\w* +\S+_group[0-9]+_mux' $(EQUIV_DIR)/equiv-place/in/*.v
	$(call equiv_job,tools/eqcheck/netlist.yaml,$(EQUIV_DIR)/equiv-place)
	set -o pipefail; cd $(EQUIV_DIR)/equiv-place && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
