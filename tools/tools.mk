GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,LVT SLVT RVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64
SRAM_LIBS = $(SRAM_MACROS:%=$(ASAP7_LIB_DIR)/%.lib)

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# synthesis
# SYNTH_DEFINES names the defines of a grade, none for the 1.12 GHz grade.
SYNTH_DEFINES ?=
# SYNTH_EFFORT names the synthesis effort of a level, empty for the default.
SYNTH_EFFORT ?=
SYNTH_DIR = build/albion_ade/synth
SYNTH_NETLIST = $(SYNTH_DIR)/albion_ade.v
SYNTH_SDC = constraints/albion_ade.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = mkdir -p $(1); \
	FLOW_HOME=$(FLOW_HOME) SYNTH_OUT=$(1) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_SRAM_MACROS="$(SRAM_MACROS)" SYNTH_RTL="$(2)" \
	  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }; \
	grep 'FLOW-040\|PROOF-001' $(1)/synth.log

# synthesis of the metal-only change's patched RTL
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/albion_ade.v

# A level that lays out the change's netlist, such as the square derivative,
# names the change's folder in SYNTH_DIR and has no synthesis rule of its own.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) design.json
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))
endif

$(ECO_SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(ECO_BUILD)/design.json
	$(call synthesize,$(ECO_SYNTH_DIR),$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json))

# equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = build/albion_ade/equiv
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH_DIR)/albion_ade.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top albion_ade --ignore-assertions --remove-port scan_out $(addprefix -D ,$(SYNTH_DEFINES)) \
	  $(addprefix --lib ,$(ASAP7_SS_LIBS) $(SRAM_LIBS)) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/drop_outputs.py albion_ade $(EQUIV_NETLIST) scan_out > $(EQUIV_DIR)/in/albion_ade.v
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(shell echo $(ASAP7_SS_LIBS) $(SRAM_LIBS) | sed 's/ /, /g')|' \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }
	tail -n 1 $(EQUIV_DIR)/run.log
