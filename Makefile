BLOCK = albion_ade
LAYOUT = build/$(BLOCK)
# the metal-only change on the frozen layout, with its own sign-off
ECO_BLOCK = albion_ade_sat
ECO_BUILD = build/$(ECO_BLOCK)

include tools/tools.mk
include tools/hooks/layout.mk
OPENROAD ?= openroad
ROUTE_THREADS ?= 8
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Flow settings are read from flow/$(FLOW_LEVEL). A level with a folder of
# its own there, such as the fast grade, sources the base's files and adds to
# them, and FLOW_PIN_DEF gives it the pins of another level's floorplan.
FLOW_LEVEL ?= $(BLOCK)
FLOW_PIN_DEF ?=
level_files = $(if $(filter-out $(BLOCK),$(FLOW_LEVEL)),$(1:%=flow/$(FLOW_LEVEL)/%.tcl))
export FLOW_BLOCK = $(FLOW_LEVEL)
export FLOW_PIN_DEF
export FLOW_BUILD = $(LAYOUT)
export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC = $(SYNTH_SDC)
CAPTURE_SDC ?= constraints/$(BLOCK)_capture.sdc
export FLOW_CAPTURE_SDC = $(CAPTURE_SDC)
export FLOW_THREADS = $(TOOL_THREADS)
export FLOW_ROUTE_THREADS = $(ROUTE_THREADS)
export FLOW_HOOKS
export PLATFORM_DIR

.PHONY: all layout floorplan scan place stitch cts route capture-eco vt-swap finish gds check-floorplan pictures early signoff-ci \
  eco-signoff-ci equiv-place ci clean-layout FORCE
all: layout
layout: gds

# layout stages
# Each stage keeps the checksums of its inputs and runs again only when one of
# them changes in content, not when a file is merely touched.
FLOW_COMMON = flow/lib.tcl flow/$(BLOCK)/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) $(call level_files,setup)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_COMMON) flow/floorplan.tcl \
  flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/grid.tcl $(call level_files,floorplan) $(FLOW_PIN_DEF)
SCAN_INPUTS = $(LAYOUT)/floorplan/$(BLOCK).odb $(FLOW_COMMON) flow/scan.tcl
PLACE_INPUTS = $(LAYOUT)/scan/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/place.tcl flow/$(BLOCK)/slices.tcl \
  flow/spares.tcl flow/$(BLOCK)/spares.tcl $(call level_files,slices spares)
STITCH_INPUTS = $(LAYOUT)/place/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/stitch.tcl
CTS_INPUTS = $(LAYOUT)/stitch/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl \
  flow/chains.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco.tcl $(call level_files,clock eco)
ROUTE_INPUTS = $(LAYOUT)/cts/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl flow/route.tcl \
  flow/$(BLOCK)/eco.tcl $(call level_files,eco)
CAPTURE_ECO_INPUTS = $(LAYOUT)/route/$(BLOCK).odb $(CAPTURE_SDC) $(FLOW_COMMON) flow/corners.tcl flow/capture_eco.tcl \
  flow/$(BLOCK)/capture_eco.tcl $(call level_files,capture_eco)
LEAKAGE_INPUTS = $(LAYOUT)/capture_eco/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl flow/leakage.tcl
FINISH_INPUTS = $(LAYOUT)/capture_eco/$(BLOCK).odb $(LAYOUT)/leakage/swaps.tsv $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl \
  flow/finish.tcl

define stage_inputs
$(LAYOUT)/$(1)/inputs.md5: $$($(2)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@md5sum $$($(2)_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define stage
$(call stage_inputs,$(1),$(2))

$(LAYOUT)/$(1)/$(BLOCK).odb: $(LAYOUT)/$(1)/inputs.md5
	rm -f $$@
	$$(PNR) flow/$(1).tcl > $(LAYOUT)/$(1)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT)/$(1)/$(1).log; exit 1; }
	grep -h '^$(1):\|^slices:\|^spares:\|^chains:' $(LAYOUT)/$(1)/$(1).log || true

$(LAYOUT)/$(1)/$(BLOCK).def $(LAYOUT)/$(1)/$(BLOCK).v: $(LAYOUT)/$(1)/$(BLOCK).odb ;
endef

$(eval $(call stage,floorplan,FLOORPLAN))
$(eval $(call stage,scan,SCAN))
$(eval $(call stage,place,PLACE))
$(eval $(call stage,stitch,STITCH))
$(eval $(call stage,cts,CTS))
$(eval $(call stage,route,ROUTE))
$(eval $(call stage,capture_eco,CAPTURE_ECO))
$(eval $(call stage,finish,FINISH))

# threshold voltage swaps on the routed database, applied by finish
$(eval $(call stage_inputs,leakage,LEAKAGE))

$(LAYOUT)/leakage/swaps.tsv: $(LAYOUT)/leakage/inputs.md5
	rm -f $@
	$(PNR) flow/leakage.tcl > $(LAYOUT)/leakage/leakage.log 2>&1 || { tail -n 30 $(LAYOUT)/leakage/leakage.log; exit 1; }
	grep -h '^leakage:' $(LAYOUT)/leakage/leakage.log

floorplan: $(LAYOUT)/floorplan/$(BLOCK).odb
scan: $(LAYOUT)/scan/$(BLOCK).odb
place: $(LAYOUT)/place/$(BLOCK).odb
stitch: $(LAYOUT)/stitch/$(BLOCK).odb
cts: $(LAYOUT)/cts/$(BLOCK).odb
route: $(LAYOUT)/route/$(BLOCK).odb
capture-eco: $(LAYOUT)/capture_eco/$(BLOCK).odb
vt-swap: $(LAYOUT)/leakage/swaps.tsv
finish: $(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v

$(LAYOUT)/final.%: $(LAYOUT)/finish/$(BLOCK).%
	cp $< $@

# GDS merge
# The SRAM views have no layout in the kit, so their cells stay empty. The
# technology file names the LEFs relative to the DEF's folder.
KLAYOUT ?= klayout
ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SRAM_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
ASAP7_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(LAYOUT)/final.gds

$(LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7_LEFS) --reference-dir $(LAYOUT)

$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(LAYOUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(BLOCK) -rd in_def=$< \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(LAYOUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT)/finish/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/finish/gds.log; exit 1; }
	grep 'ERROR\|WARNING' $(LAYOUT)/finish/gds.log || true

# metal-only change
# The patch in eco/ is applied to a copy of the RTL, testbench, cases and
# model. The copy is synthesized, its new registers' cones are mapped onto
# spare cells of the base netlist, and the stage connects and routes them on
# the base's final database.
ECO_PATCH = eco/saturation.patch
ECO_CONES = eco/saturation_cones.py
ECO_SOURCES = $(RTL_FILES) design.json $(wildcard tb/*.sv tb/macros/*.v model/*.py) \
  $(shell find tests/cases -type f)
ECO_EDITS = $(ECO_BUILD)/map/edits.tcl

.PHONY: eco-sources eco-synth eco-map eco eco-gds
eco-sources: $(ECO_BUILD)/design.json
eco-synth: $(ECO_SYNTH_NETLIST)
eco-map: $(ECO_EDITS)
eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/design.json: $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_sources.py
	python3 scripts/eco_sources.py $(ECO_PATCH) $(ECO_BUILD)

$(ECO_EDITS): $(ECO_CONES) scripts/eco_map.py $(LAYOUT)/final.v $(LAYOUT)/final.def $(ECO_SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_map.py $(ECO_CONES) $(LAYOUT)/final.v $(LAYOUT)/final.def $(ECO_SYNTH_NETLIST) $(@D) \
	  $(ASAP7_SS_LIBS) > $(@D)/map.log 2>&1 || { rm -f $@; tail -n 5 $(@D)/map.log; exit 1; }
	tail -n 1 $(@D)/map.log

ECO_INPUTS = $(LAYOUT)/final.odb $(ECO_EDITS) $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl flow/metal_eco.tcl
$(ECO_BUILD)/finish/inputs.md5: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/finish/$(BLOCK).odb: $(ECO_BUILD)/finish/inputs.md5
	rm -f $@
	FLOW_BUILD=$(ECO_BUILD) FLOW_ECO_BASE=$(LAYOUT)/final.odb FLOW_ECO_EDITS=$(ECO_EDITS) \
	  $(PNR) flow/metal_eco.tcl > $(ECO_BUILD)/finish/eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/finish/eco.log; exit 1; }
	grep -h '^eco:' $(ECO_BUILD)/finish/eco.log

$(ECO_BUILD)/finish/$(BLOCK).def $(ECO_BUILD)/finish/$(BLOCK).v $(ECO_BUILD)/finish/$(BLOCK).spef: \
  $(ECO_BUILD)/finish/$(BLOCK).odb ;

$(ECO_BUILD)/final.%: $(ECO_BUILD)/finish/$(BLOCK).%
	cp $< $@

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(BLOCK) -rd in_def=$< \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/finish/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/finish/gds.log; exit 1; }
	grep 'ERROR\|WARNING' $(ECO_BUILD)/finish/gds.log || true

# fast speed grade
# The same RTL with the grade's define and the saturation patch, closed at
# 1.28 GHz on the base's outline, pins and M7 reservation. Its constraints are
# the base's with the core period replaced, and its stages are the base's, run
# by a second make on the grade's folder, netlist and constraints.
FAST_BLOCK = albion_ade_fast
FAST_BUILD = build/$(FAST_BLOCK)
FAST_DEFINES = ADE_FAST
FAST_PERIOD_NS = 0.78125
FAST_PERIOD_PS = 781.25
FAST_SDC = $(FAST_BUILD)/constraints/$(BLOCK).sdc
FAST_SHIFT_SDC = $(FAST_BUILD)/constraints/$(BLOCK)_shift.sdc
FAST_CAPTURE_SDC = $(FAST_BUILD)/constraints/$(BLOCK)_capture.sdc
# The outline is the base's, so the grade's starting utilization is measured
# (55.4% with its added stages) and held under a ceiling, not at 53%.
FAST_UTILIZATION_MAX = 0.56

# The scan budgets are 40% of the core period, 357.143 ps in the base.
$(FAST_SDC): constraints/$(BLOCK).sdc constraints/$(FAST_BLOCK)_additions.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py --append constraints/$(FAST_BLOCK)_additions.sdc $< $@ \
	  892.857=$(FAST_PERIOD_PS):4 357.143=312.5:3

$(FAST_SHIFT_SDC): constraints/$(BLOCK)_shift.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $< $@ 892.857=$(FAST_PERIOD_PS):3

$(FAST_CAPTURE_SDC): constraints/$(BLOCK)_capture.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $< $@ 892.857=$(FAST_PERIOD_PS):2

$(FAST_BUILD)/design.json: $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_sources.py
	python3 scripts/eco_sources.py $(addprefix --define ,$(FAST_DEFINES)) --period clk=$(FAST_PERIOD_NS) \
	  $(ECO_PATCH) $(FAST_BUILD)

fast_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FAST_BUILD)/design.json)
FAST_PIN_DEF = $(LAYOUT)/floorplan/$(BLOCK).def
fast_make = $(MAKE) --no-print-directory LAYOUT=$(FAST_BUILD) FLOW_LEVEL=$(FAST_BLOCK) FLOW_PIN_DEF=$(FAST_PIN_DEF) \
  SYNTH_DIR=$(FAST_BUILD)/synth SYNTH_DEFINES="$(FAST_DEFINES)" SYNTH_SDC=$(FAST_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) CAPTURE_SDC=$(FAST_CAPTURE_SDC) \
  RTL_FILES="$(fast_files)" EQUIV_DIR=$(FAST_BUILD)/equiv VIEW_BUILD=$(FAST_BUILD) CLK_PERIOD_PS=$(FAST_PERIOD_PS) \
  UTILIZATION_MAX=$(FAST_UTILIZATION_MAX) RESET_X_DESIGN=$(FAST_BUILD)/design.json \
  LEAKAGE_LIMIT_UW= FIGURES_AREA_LIMIT_UM2= \
  PORT_HOLD_SPEF=build/signoff/$(FAST_BLOCK)/parasitics/FF.spef

FAST_TARGETS = synth equiv floorplan scan place stitch cts route vt-swap finish gds check-floorplan equiv-place views \
  check-views check-reset-x check-vt check-slices check-m7 check-clocks check-scan check-capture check-floorplan-final \
  netlist-figures leakage check-port-hold check-spares check-drop-in path-groups clean-layout
.PHONY: fast-sources fast-sdc $(FAST_TARGETS:%=fast-%) fast-pictures fast-early fast-signoff-ci fast-checks \
  fast-check-drop-in-placed fast-bench-random
fast-sources: $(FAST_BUILD)/design.json
fast-sdc: $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_CAPTURE_SDC)

$(FAST_TARGETS:%=fast-%): fast-%: $(FAST_BUILD)/design.json $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(fast_make) $*

fast-pictures: $(FAST_BUILD)/design.json $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(fast_make) $(foreach stage,floorplan place route finish,$(FAST_BUILD)/$(stage)/$(BLOCK).png)

fast-early: fast-place
	$(SIGNOFF) run signoff/$(FAST_BLOCK).toml --early $(FAST_BUILD)/place/$(BLOCK).def

fast-signoff-ci: $(FAST_BUILD)/design.json $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_CAPTURE_SDC)
	$(SIGNOFF) run signoff/$(FAST_BLOCK).toml --only lock,design,bench --out build/signoff/ci_fast

fast-check-drop-in: $(LAYOUT)/final.def

# the project checks on the grade's layout and views, and its pins, outline
# and reservation against those of the base
fast-checks: $(LAYOUT)/final.def $(FAST_BUILD)/design.json $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(fast_make) -k $(LAYOUT_CHECKS) check-drop-in check-views

# the same comparison on the placed designs, for CI
fast-check-drop-in-placed: $(LAYOUT)/place/$(BLOCK).def fast-place
	$(fast_make) check-drop-in CHECK_DEF=$(FAST_BUILD)/place/$(BLOCK).def \
	  DROP_IN_REFERENCE=$(LAYOUT)/place/$(BLOCK).def CHECKS=$(FAST_BUILD)/place

fast-bench-random: $(FAST_BUILD)/design.json
	$(MAKE) bench-random BENCH_DESIGN=$< BENCH_TB=$(FAST_BUILD)/src/tb/albion_ade_tb.sv \
	  BENCH_RANDOM=$(FAST_BUILD)/bench_random

# square derivative
# The 1.12 GHz netlist of the metal-only change, the saturation patch
# synthesized at the default define, laid out again on a square outline with
# the CSI pins south, the detection and ring pins north and the scan pins
# west. It lays out the change's synthesized netlist itself, so its design
# description, RTL and testbench are the change's, and its stages are the
# base's, run by a second make on its own folder and floorplan. Its leakage
# check applies the base's ceiling. Its pins, outline and M7 reservation
# are held to a reference floorplan, built from frozen settings in a folder
# of its own.
SQUARE_BLOCK = albion_ade_square
SQUARE_BUILD = build/$(SQUARE_BLOCK)
SQUARE_PIN_BLOCK = albion_ade_square_pins
SQUARE_PIN_BUILD = build/$(SQUARE_PIN_BLOCK)
SQUARE_PIN_DEF = $(SQUARE_PIN_BUILD)/floorplan/$(BLOCK).def
eco_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_BUILD)/design.json)
square_make = $(MAKE) --no-print-directory LAYOUT=$(SQUARE_BUILD) FLOW_LEVEL=$(SQUARE_BLOCK) \
  FLOW_PIN_DEF=$(SQUARE_PIN_DEF) DROP_IN_REFERENCE=$(SQUARE_PIN_DEF) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(eco_files)" EQUIV_DIR=$(SQUARE_BUILD)/equiv VIEW_BUILD=$(SQUARE_BUILD) \
  RESET_X_DESIGN=$(ECO_BUILD)/design.json PORT_HOLD_SPEF=build/signoff/$(SQUARE_BLOCK)/parasitics/FF.spef

# The derivative's own make reaches this rule through its floorplan's inputs
# and hands its FLOW_PIN_DEF down, so it is cleared here, or the pin level
# would take its own floorplan as an input. In the pin level's make the
# floorplan stage's rule makes this file.
ifneq ($(LAYOUT),$(SQUARE_PIN_BUILD))
$(SQUARE_PIN_DEF): $(ECO_SYNTH_NETLIST) FORCE
	$(MAKE) --no-print-directory LAYOUT=$(SQUARE_PIN_BUILD) FLOW_LEVEL=$(SQUARE_PIN_BLOCK) FLOW_PIN_DEF= \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(eco_files)" floorplan
endif

SQUARE_TARGETS = equiv floorplan scan place stitch cts route vt-swap finish gds check-floorplan equiv-place views \
  check-views check-reset-x check-vt check-slices check-m7 check-clocks check-scan check-capture check-floorplan-final \
  netlist-figures leakage check-port-hold check-spares check-drop-in path-groups maps lane-density vt-cells clean-layout
.PHONY: square-pins square-vt-units eco-vt-cells $(SQUARE_TARGETS:%=square-%) square-pictures square-early square-signoff-ci square-checks \
  square-check-drop-in-placed
square-pins: $(SQUARE_PIN_DEF)

$(SQUARE_TARGETS:%=square-%): square-%: $(ECO_SYNTH_NETLIST) $(SQUARE_PIN_DEF)
	$(square_make) $*

square-pictures: $(ECO_SYNTH_NETLIST) $(SQUARE_PIN_DEF)
	$(square_make) $(foreach stage,floorplan place route finish,$(SQUARE_BUILD)/$(stage)/$(BLOCK).png)

square-early: square-place
	$(SIGNOFF) run signoff/$(SQUARE_BLOCK).toml --early $(SQUARE_BUILD)/place/$(BLOCK).def

# The derivative's design description and testbench are the change's own
# files, so its design and bench checks are the change's, which
# eco-signoff-ci runs. CI adds the derivative's lock check, with its design
# check again, because a run that finds no lock judges nothing and fails.
square-signoff-ci: $(ECO_BUILD)/design.json
	$(SIGNOFF) run signoff/$(SQUARE_BLOCK).toml --only lock,design --out build/signoff/ci_square

# the project checks on the derivative's layout and views, and its pins,
# outline and reservation against those of its reference floorplan
square-checks: $(ECO_SYNTH_NETLIST) $(SQUARE_PIN_DEF)
	$(square_make) -k $(LAYOUT_CHECKS) check-drop-in check-views

# SLVT cells and leakage by unit and by slack against the change, which has
# the same netlist
eco-vt-cells: $(ECO_BUILD)/finish/$(BLOCK).odb
	$(MAKE) --no-print-directory vt-cells VT_LAYOUT=$(ECO_BUILD)

square-vt-units: square-vt-cells eco-vt-cells
	mkdir -p $(SQUARE_BUILD)/checks
	python3 scripts/vt_units.py $(SQUARE_BUILD)/finish/vt_cells.tsv $(SQUARE_BUILD)/final.v \
	  $(ECO_BUILD)/finish/vt_cells.tsv $(ECO_BUILD)/final.v > $(SQUARE_BUILD)/checks/vt_units.txt
	cat $(SQUARE_BUILD)/checks/vt_units.txt

# the same comparison on the placed design, for CI
square-check-drop-in-placed: $(SQUARE_PIN_DEF) square-place
	$(square_make) check-drop-in CHECK_DEF=$(SQUARE_BUILD)/place/$(BLOCK).def CHECKS=$(SQUARE_BUILD)/place

# wide-bank derivative
# The 1.12 GHz design of the metal-only change with the corner turn on two
# 256x256 macros, one a bank, under the define ADE_WIDE_BANKS. Its sources are
# the change's patched copy with the bank wrapper added and the macro list
# replaced, so the committed design description stays as released. Its
# constraints are the base's with the corner-turn macro renamed. It is a
# drop-in for the base, with the base's outline, pins and M7 reservation.
WIDE_BLOCK = albion_ade_wide
WIDE_BUILD = build/$(WIDE_BLOCK)
WIDE_DEFINES = ADE_WIDE_BANKS
WIDE_MACROS = fakeregfile_128x64 fakeram7_256x256 fakeram7_64x256 fakeram_256x64
WIDE_WRAPPER = rtl/ade_sram_256x256.sv
WIDE_SDC = $(WIDE_BUILD)/constraints/$(BLOCK).sdc
WIDE_SHIFT_SDC = $(WIDE_BUILD)/constraints/$(BLOCK)_shift.sdc
WIDE_CAPTURE_SDC = $(WIDE_BUILD)/constraints/$(BLOCK)_capture.sdc
# The outline is the base's, so the starting utilization is measured and held
# under the base's target.
WIDE_UTILIZATION_MAX = 0.53
# At the default effort the derivative's netlist came out 50 um2 larger than
# the change's in logic that the define does not touch, and its layout missed
# the cell area target. Synthesis at high effort also builds at the default and
# keeps the better.
WIDE_SYNTH_EFFORT = high

$(WIDE_SDC): constraints/$(BLOCK).sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $< $@ fakeram_256x128=fakeram7_256x256:1

$(WIDE_SHIFT_SDC): constraints/$(BLOCK)_shift.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $< $@ fakeram_256x128=fakeram7_256x256:1

$(WIDE_CAPTURE_SDC): constraints/$(BLOCK)_capture.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py $< $@ fakeram_256x128=fakeram7_256x256:1

$(WIDE_BUILD)/design.json: $(ECO_PATCH) $(ECO_SOURCES) $(WIDE_WRAPPER) scripts/eco_sources.py
	python3 scripts/eco_sources.py $(addprefix --define ,$(WIDE_DEFINES)) \
	  --add-file rtl/ade_sram_256x128.sv=$(WIDE_WRAPPER) --macro fakeram_256x128=fakeram7_256x256 \
	  $(ECO_PATCH) $(WIDE_BUILD)

wide_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(WIDE_BUILD)/design.json)
wide_make = $(MAKE) --no-print-directory LAYOUT=$(WIDE_BUILD) FLOW_LEVEL=$(WIDE_BLOCK) FLOW_PIN_DEF=$(FAST_PIN_DEF) \
  SYNTH_DIR=$(WIDE_BUILD)/synth SYNTH_DEFINES="$(WIDE_DEFINES)" SYNTH_EFFORT=$(WIDE_SYNTH_EFFORT) SRAM_MACROS="$(WIDE_MACROS)" SYNTH_SDC=$(WIDE_SDC) \
  SHIFT_SDC=$(WIDE_SHIFT_SDC) CAPTURE_SDC=$(WIDE_CAPTURE_SDC) RTL_FILES="$(wide_files)" EQUIV_DIR=$(WIDE_BUILD)/equiv VIEW_BUILD=$(WIDE_BUILD) \
  UTILIZATION_MAX=$(WIDE_UTILIZATION_MAX) RESET_X_DESIGN=$(WIDE_BUILD)/design.json \
  PORT_HOLD_SPEF=build/signoff/$(WIDE_BLOCK)/parasitics/FF.spef

WIDE_TARGETS = synth equiv floorplan scan place stitch cts route vt-swap finish gds check-floorplan equiv-place views \
  check-views check-reset-x check-vt check-slices check-m7 check-clocks check-scan check-capture check-floorplan-final \
  netlist-figures leakage check-port-hold check-spares check-drop-in path-groups maps clean-layout
.PHONY: wide-sources wide-sdc $(WIDE_TARGETS:%=wide-%) wide-pictures wide-early wide-signoff-ci wide-checks \
  wide-check-drop-in-placed wide-bench-random
wide-sources: $(WIDE_BUILD)/design.json
wide-sdc: $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_CAPTURE_SDC)

$(WIDE_TARGETS:%=wide-%): wide-%: $(WIDE_BUILD)/design.json $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(wide_make) $*

wide-pictures: $(WIDE_BUILD)/design.json $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(wide_make) $(foreach stage,floorplan place route finish,$(WIDE_BUILD)/$(stage)/$(BLOCK).png)

wide-early: wide-place
	$(SIGNOFF) run signoff/$(WIDE_BLOCK).toml --early $(WIDE_BUILD)/place/$(BLOCK).def

wide-signoff-ci: $(WIDE_BUILD)/design.json $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_CAPTURE_SDC)
	$(SIGNOFF) run signoff/$(WIDE_BLOCK).toml --only lock,design,bench --out build/signoff/ci_wide

# the project checks on the derivative's layout and views, and its pins,
# outline and reservation against those of the base
wide-checks: $(LAYOUT)/final.def $(WIDE_BUILD)/design.json $(WIDE_SDC) $(WIDE_SHIFT_SDC) $(WIDE_CAPTURE_SDC) $(FAST_PIN_DEF)
	$(wide_make) -k $(LAYOUT_CHECKS) check-drop-in check-views

# the same comparison on the placed designs, for CI
wide-check-drop-in-placed: $(LAYOUT)/place/$(BLOCK).def wide-place
	$(wide_make) check-drop-in CHECK_DEF=$(WIDE_BUILD)/place/$(BLOCK).def \
	  DROP_IN_REFERENCE=$(LAYOUT)/place/$(BLOCK).def CHECKS=$(WIDE_BUILD)/place

wide-bench-random: $(WIDE_BUILD)/design.json
	$(MAKE) bench-random BENCH_DESIGN=$< BENCH_TB=$(WIDE_BUILD)/src/tb/albion_ade_tb.sv \
	  BENCH_RANDOM=$(WIDE_BUILD)/bench_random

# floorplan and scan targets
# CI holds the placed design to them, and the checks hold the final DEF. The
# M7 reservation is check_m7.tcl's, run here on the placed design and by
# check-m7 on the final DEF.
# A level whose outline is fixed by another, such as the fast grade, has a
# ceiling on its starting utilization (UTILIZATION_MAX) in place of the target.
UTILIZATION_MAX ?=

# $(call check_floorplan,DEF,LOG)
check_floorplan = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(LAYOUT)/floorplan/$(BLOCK).def \
  CHECK_UTILIZATION_MAX=$(UTILIZATION_MAX) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(2) 2>&1; \
  status=$$?; grep '^pass\|^FAIL\|^note\|passed,\|rror' $(2); exit $$status

check-floorplan: $(LAYOUT)/floorplan/$(BLOCK).def $(LAYOUT)/place/$(BLOCK).def
	$(call check_floorplan,$(LAYOUT)/place/$(BLOCK).def,$(LAYOUT)/place/check_floorplan.log)
	CHECK_DEF=$(LAYOUT)/place/$(BLOCK).def $(call check_layout,scripts/check_m7.tcl,$(LAYOUT)/place/check_m7.log)

# pictures
pictures: $(LAYOUT)/floorplan/$(BLOCK).png $(LAYOUT)/place/$(BLOCK).png $(LAYOUT)/route/$(BLOCK).png \
  $(ECO_BUILD)/finish/$(BLOCK).png

draw_layout = FLOW_DEF=$(1) FLOW_IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(dir $(2))picture.log 2>&1 \
	  || { tail -n 20 $(dir $(2))picture.log; exit 1; }

$(LAYOUT)/%/$(BLOCK).png: $(LAYOUT)/%/$(BLOCK).def scripts/layout_picture.tcl
	$(call draw_layout,$<,$@)

# the metal-only change's final layout, the one that the views hand off;
# doc/layout.png is this picture at FLOW_IMAGE_WIDTH=560
$(ECO_BUILD)/finish/$(BLOCK).png: $(ECO_BUILD)/final.def scripts/layout_picture.tcl
	$(call draw_layout,$<,$@)

# placement density and routing congestion maps of a saved stage
MAPS_STAGE ?= place

.PHONY: maps
maps: $(LAYOUT)/$(MAPS_STAGE)/$(BLOCK).def scripts/maps.tcl scripts/maps.py
	rm -rf $(LAYOUT)/$(MAPS_STAGE)/maps
	@mkdir -p $(LAYOUT)/$(MAPS_STAGE)/maps
	FLOW_DEF=$< MAPS_DIR=$(LAYOUT)/$(MAPS_STAGE)/maps QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui \
	  scripts/maps.tcl > $(LAYOUT)/$(MAPS_STAGE)/maps/maps.log 2>&1 \
	  && grep -q '^maps: written' $(LAYOUT)/$(MAPS_STAGE)/maps/maps.log \
	  || { tail -n 20 $(LAYOUT)/$(MAPS_STAGE)/maps/maps.log; exit 1; }
	python3 scripts/maps.py $(LAYOUT)/$(MAPS_STAGE)/maps

# standard-cell density of each lane's tile and tier on a saved stage
.PHONY: lane-density
lane-density: $(LAYOUT)/$(MAPS_STAGE)/$(BLOCK).def scripts/lane_density.tcl scripts/lane_tiles.tcl
	CHECK_DEF=$< $(OPENROAD) -no_splash -exit scripts/lane_density.tcl > $(LAYOUT)/$(MAPS_STAGE)/lane_density.log 2>&1; \
	  status=$$?; grep '^lane-density:\|^FAIL\|rror' $(LAYOUT)/$(MAPS_STAGE)/lane_density.log; exit $$status

# sign-off checks run in CI
early: $(LAYOUT)/place/$(BLOCK).def
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $<

signoff-ci:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

eco-signoff-ci: $(ECO_BUILD)/design.json
	$(SIGNOFF) run signoff/$(ECO_BLOCK).toml --only lock,design,bench --out build/signoff/ci_eco

# whole sign-off: every level to GDS, the sign-off command and the project's checks
.PHONY: signoff
# The five levels are signed off one at a time, each with its log, shown in turn. Three runs side
# by side ran out of memory on a machine of 47 GB, and two came within a few hundred MB of it.
SIGNOFF_LEVELS = $(BLOCK) $(ECO_BLOCK) $(FAST_BLOCK) $(SQUARE_BLOCK) $(WIDE_BLOCK)

signoff: gds eco-gds fast-gds square-gds wide-gds pictures fast-pictures square-pictures wide-pictures views \
  fast-views square-views wide-views
	@mkdir -p build/signoff
	status=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml > build/signoff/$$level.log 2>&1 || status=1; \
	  done; \
	  for level in $(SIGNOFF_LEVELS); do cat build/signoff/$$level.log; done; \
	  $(MAKE) -k checks || status=1; \
	  $(MAKE) -k eco-checks || status=1; \
	  $(MAKE) -k fast-checks || status=1; \
	  $(MAKE) -k square-checks || status=1; \
	  $(MAKE) -k wide-checks || status=1; exit $$status

equiv-place: $(LAYOUT)/place/$(BLOCK).v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_DIR=$(LAYOUT)/place/equiv

ci: model-test signoff-ci eco-signoff-ci fast-signoff-ci place check-floorplan early equiv-place fast-place \
  fast-check-floorplan fast-check-drop-in-placed fast-early fast-equiv-place square-signoff-ci square-place \
  square-check-floorplan square-check-drop-in-placed square-early square-equiv-place wide-signoff-ci wide-place \
  wide-check-floorplan wide-check-drop-in-placed wide-early wide-equiv-place

clean-layout:
	rm -rf $(LAYOUT)/floorplan $(LAYOUT)/scan $(LAYOUT)/place $(LAYOUT)/stitch $(LAYOUT)/cts $(LAYOUT)/route \
	  $(LAYOUT)/capture_eco $(LAYOUT)/leakage $(LAYOUT)/finish $(LAYOUT)/final.* $(LAYOUT)/klayout.lyt

# worst setup path of each datapath group on a saved stage
PATH_GROUPS_STAGE ?= place

.PHONY: path-groups
path-groups: $(LAYOUT)/$(PATH_GROUPS_STAGE)/$(BLOCK).odb scripts/path_groups.tcl
	FLOW_STAGE=$(PATH_GROUPS_STAGE) $(PNR) scripts/path_groups.tcl > $(LAYOUT)/$(PATH_GROUPS_STAGE)/path_groups.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/$(PATH_GROUPS_STAGE)/path_groups.log; exit 1; }
	grep '^groups:' $(LAYOUT)/$(PATH_GROUPS_STAGE)/path_groups.log

# threshold voltage, leakage at SS and worst slack of every standard cell of
# the finished layout, on its own extraction
VT_LAYOUT ?= $(LAYOUT)
.PHONY: vt-cells
vt-cells: $(VT_LAYOUT)/finish/$(BLOCK).odb $(VT_LAYOUT)/finish/$(BLOCK).spef scripts/vt_cells.tcl
	FLOW_BUILD=$(VT_LAYOUT) FLOW_STAGE=finish $(PNR) scripts/vt_cells.tcl > $(VT_LAYOUT)/finish/vt_cells.log 2>&1 \
	  || { tail -n 20 $(VT_LAYOUT)/finish/vt_cells.log; exit 1; }
	grep '^vt-cells:' $(VT_LAYOUT)/finish/vt_cells.log

# reference model self-test
.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# project checks that sign-off does not make
include tools/hooks/sim.mk

CHECKS = $(LAYOUT)/checks
CHECK_DEF ?= $(LAYOUT)/final.def
CHECK_SPEF ?= $(LAYOUT)/finish/$(BLOCK).spef
CHECK_SITES ?= $(LAYOUT)/place/slices.tsv
SCAN_NETLIST ?= $(LAYOUT)/final.v
SCAN_CHAINS ?= $(LAYOUT)/cts/chains.tsv

# $(call check_layout,SCRIPT,LOG) runs a check script and shows its verdicts
check_layout = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1; \
  status=$$?; grep '^pass\|^FAIL\|passed,\|rror' $(2); exit $$status

.PHONY: checks check-reset-x check-vt check-slices check-m7 check-clocks check-scan check-capture check-floorplan-final \
  netlist-figures check-spares
LAYOUT_CHECKS = check-reset-x check-vt check-slices check-m7 check-clocks check-scan check-capture check-floorplan-final \
  netlist-figures leakage check-port-hold check-capture-hold check-spares
checks: $(LAYOUT_CHECKS)

# the same checks on the metal-only change's layout, with its RTL, and the
# hand-off views, which are written from it
.PHONY: eco-checks
eco-checks:
	$(MAKE) -k $(LAYOUT_CHECKS) check-views CHECKS=$(ECO_BUILD)/checks CHECK_DEF=$(ECO_BUILD)/final.def \
	  CHECK_SPEF=$(ECO_BUILD)/finish/$(BLOCK).spef SCAN_NETLIST=$(ECO_BUILD)/final.v FIGURES_NETLIST=$(ECO_BUILD)/final.v \
	  PORT_HOLD_SPEF=build/signoff/$(ECO_BLOCK)/parasitics/FF.spef RESET_X_DESIGN=$(ECO_BUILD)/design.json \
	  RESET_X_NETLIST=$(ECO_SYNTH_NETLIST) SPARES_USED=$(ECO_EDITS) CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST) \
	  CAPTURE_SPARE_MAP=$(ECO_BUILD)/map/map.txt

RESET_X_DESIGN ?= design.json
RESET_X_NETLIST ?= $(SYNTH_NETLIST)

check-reset-x: $(RESET_X_NETLIST) tb/reset_x_tb.sv
	DESIGN_JSON=$(RESET_X_DESIGN) python3 scripts/sim_inputs.py $(CHECKS)/reset_x/rtl.f tb/reset_x_tb.sv
	$(call simulate,reset_x_tb,$(CHECKS)/reset_x/rtl.f,$(CHECKS)/reset_x/rtl.log)
	grep '^reset-x: pass' $(CHECKS)/reset_x/rtl.log
	python3 scripts/sim_inputs.py $(CHECKS)/reset_x/netlist.f tb/reset_x_tb.sv $(RESET_X_NETLIST)
	$(call simulate_netlist,reset_x_tb,$(CHECKS)/reset_x/netlist.f,$(CHECKS)/reset_x/netlist.log)
	grep '^reset-x: pass' $(CHECKS)/reset_x/netlist.log

check-vt: $(CHECK_DEF)
	python3 scripts/check_vt.py $<

# standard-cell leakage at SS by threshold voltage, without the SRAMs
# The ceiling is 30% below the 398.2 uW of release 1.0.
LEAKAGE_LIMIT_UW ?= 278.7

.PHONY: leakage
leakage: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< LEAKAGE_LIMIT_UW=$(LEAKAGE_LIMIT_UW) $(OPENROAD) -no_splash -exit scripts/leakage.tcl \
	  > $(CHECKS)/leakage.log 2>&1; status=$$?; grep '^pass\|^FAIL\|^leakage:\|passed,\|rror' $(CHECKS)/leakage.log; \
	  exit $$status

check-slices: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_SITES=$(CHECK_SITES) \
	  $(call check_layout,scripts/check_slices.tcl,$(CHECKS)/slices.log)

# spare groups of the final layout: kinds, reach, area, ties, clocks and chains
SPARES_USED ?=

check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< SPARES_USED=$(SPARES_USED) $(OPENROAD) -no_splash -exit scripts/check_spares.tcl \
	  > $(CHECKS)/spares.log 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^spares:\|passed,\|rror' $(CHECKS)/spares.log; exit $$status

check-m7: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< $(call check_layout,scripts/check_m7.tcl,$(CHECKS)/m7.log)

check-floorplan-final: $(CHECK_DEF) $(LAYOUT)/floorplan/$(BLOCK).def
	@mkdir -p $(CHECKS)
	$(call check_floorplan,$<,$(CHECKS)/floorplan.log)

# outline, pins and M7 reservation of a drop-in level against the base's
DROP_IN_REFERENCE ?= build/$(BLOCK)/final.def

.PHONY: check-drop-in
check-drop-in: $(CHECK_DEF) $(DROP_IN_REFERENCE) scripts/check_drop_in.py
	@mkdir -p $(CHECKS)
	python3 scripts/check_drop_in.py $(DROP_IN_REFERENCE) $< > $(CHECKS)/drop_in.log; \
	  status=$$?; cat $(CHECKS)/drop_in.log; exit $$status

check-clocks: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=ss \
	  $(call check_layout,scripts/check_clocks.tcl,$(CHECKS)/clocks_ss.log)
	CHECK_DEF=$< CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=ff \
	  $(call check_layout,scripts/check_clocks.tcl,$(CHECKS)/clocks_ff.log)

check-scan: $(SCAN_NETLIST) tb/scan_shift_tb.sv
	python3 scripts/sim_inputs.py $(CHECKS)/scan/netlist.f tb/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call simulate_netlist,scan_shift_tb,$(CHECKS)/scan/netlist.f,$(CHECKS)/scan/netlist.log)
	grep '^scan: chain' $(CHECKS)/scan/netlist.log
	grep '^scan: pass' $(CHECKS)/scan/netlist.log

# capture simulation against the synthesized netlist
# A random state goes in through every chain, one clock captures with the
# other stopped, and the chains come out against the reference's next state.
# Flops that capture SRAM read data are masked, and the metal-only change
# names the spare flops that hold its new registers in CAPTURE_SPARE_MAP.
# CAPTURE_FAULT=CHAIN:POSITION moves that flop's D input onto its neighbour's
# D net in the copy of the netlist, and the check must then fail.
CAPTURE_NETLIST ?= $(SCAN_NETLIST)
CAPTURE_CHAINS ?= $(SCAN_CHAINS)
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_SPARE_MAP ?=
CAPTURE_FAULT ?=
CAPTURE_DIR ?= $(CHECKS)/capture

check-capture: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_SPARE_MAP) tb/scan_capture_tb.sv \
  scripts/capture_inputs.py
	python3 scripts/capture_inputs.py $(if $(CAPTURE_FAULT),--fault $(CAPTURE_FAULT)) $(CAPTURE_DIR)/capture.f \
	  tb/scan_capture_tb.sv $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(CAPTURE_REFERENCE) $(CAPTURE_SPARE_MAP)
	$(call simulate_netlist,scan_capture_tb,$(CAPTURE_DIR)/capture.f,$(CAPTURE_DIR)/capture.log)
	grep '^capture: pattern\|^capture: chain' $(CAPTURE_DIR)/capture.log
	grep '^capture: pass' $(CAPTURE_DIR)/capture.log

# least hold slack of each input port group at FF, on sign-off's parasitics
# Every group must keep the 10 ps that the layout stages give the inputs of
# both clocks, which also covers the +6.3 ps of the CSI inputs in release 1.0.
PORT_HOLD_SPEF ?= build/signoff/$(BLOCK)/parasitics/FF.spef
PORT_HOLD_PS ?= 10

.PHONY: check-port-hold
check-port-hold: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_SPEF=$(PORT_HOLD_SPEF) CHECK_SDC=$(SYNTH_SDC) CHECK_CORNER=FF PORT_HOLD_PS=$(PORT_HOLD_PS) \
	  $(OPENROAD) -no_splash -exit scripts/port_hold.tcl > $(CHECKS)/port_hold.log 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^port-hold:\|passed\|failed\|rror' $(CHECKS)/port_hold.log; exit $$status

# least hold and removal slack from the test controls and resets in capture
# mode, at FF and SS on sign-off's parasitics, none below zero
CAPTURE_HOLD_GROUPS = scan_en scan_en rst_n rst_n ring_rst_n ring_rst_n

.PHONY: check-capture-hold
check-capture-hold: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	status=0; for corner in FF SS; do \
	  CHECK_DEF=$< CHECK_SPEF=$(dir $(PORT_HOLD_SPEF))$$corner.spef CHECK_SDC=$(CAPTURE_SDC) CHECK_CORNER=$$corner \
	    PORT_HOLD_PS=0 PORT_HOLD_MODE=capture PORT_HOLD_GROUPS="$(CAPTURE_HOLD_GROUPS)" \
	    $(OPENROAD) -no_splash -exit scripts/port_hold.tcl > $(CHECKS)/capture_hold_$$corner.log 2>&1 || status=1; \
	  grep '^pass\|^FAIL\|^port-hold:\|passed\|failed\|rror' $(CHECKS)/capture_hold_$$corner.log; \
	done; exit $$status

# hold buffers by class and the scan_en and test_mode trees of the final netlist
FIGURES_NETLIST ?= $(LAYOUT)/final.v

# The cell area ceiling is the 1.12 GHz grade's; empty reports the area only.
FIGURES_AREA_LIMIT_UM2 ?= 7600

netlist-figures: $(FIGURES_NETLIST) scripts/netlist_figures.py
	@mkdir -p $(CHECKS)
	FIGURES_AREA_LIMIT_UM2=$(FIGURES_AREA_LIMIT_UM2) python3 scripts/netlist_figures.py $< > $(CHECKS)/netlist_figures.log; \
	  status=$$?; cat $(CHECKS)/netlist_figures.log; exit $$status

# hand-off views
# The abstract, the reservation and the functional constraints come from one
# session, the shift and the capture constraints each from another, and each
# corner's timing model from a session of its own.
# They are written from the layout that the top level receives, the
# metal-only change on the frozen base.
VIEW_BUILD = $(ECO_BUILD)
VIEWS = $(VIEW_BUILD)/views
SHIFT_SDC = constraints/$(BLOCK)_shift.sdc
VIEW_INPUTS = $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/finish/$(BLOCK).spef $(SYNTH_SDC) $(FLOW_COMMON) flow/corners.tcl \
  flow/views.tcl
VIEW_FILES = $(addprefix $(VIEWS)/$(BLOCK),.gds .lef .v .spef .sdc _shift.sdc _capture.sdc _ss.lib _ff.lib \
  _m7_reservation.def)

.PHONY: views check-views
views: $(VIEW_FILES)

$(LAYOUT)/finish/$(BLOCK).spef: $(LAYOUT)/finish/$(BLOCK).odb ;

$(VIEWS)/$(BLOCK).gds: $(VIEW_BUILD)/final.gds
$(VIEWS)/$(BLOCK).v: $(VIEW_BUILD)/final.v
$(VIEWS)/$(BLOCK).spef: $(VIEW_BUILD)/finish/$(BLOCK).spef
$(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).spef:
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).sdc $(VIEWS)/$(BLOCK)_m7_reservation.def &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS)/work
	FLOW_BUILD=$(VIEW_BUILD) FLOW_VIEW=abstract $(PNR) flow/views.tcl > $(VIEWS)/work/abstract.log 2>&1 \
	  || { rm -f $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).sdc $(VIEWS)/$(BLOCK)_m7_reservation.def; \
	    tail -n 30 $(VIEWS)/work/abstract.log; exit 1; }
	grep -h '^views:' $(VIEWS)/work/abstract.log

$(VIEWS)/$(BLOCK)_shift.sdc: $(VIEW_INPUTS) $(SHIFT_SDC)
	@mkdir -p $(VIEWS)/work
	FLOW_BUILD=$(VIEW_BUILD) FLOW_VIEW=shift FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/views.tcl > $(VIEWS)/work/shift.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS)/work/shift.log; exit 1; }
	grep -h '^views:' $(VIEWS)/work/shift.log

$(VIEWS)/$(BLOCK)_capture.sdc: $(VIEW_INPUTS) $(CAPTURE_SDC)
	@mkdir -p $(VIEWS)/work
	FLOW_BUILD=$(VIEW_BUILD) FLOW_VIEW=capture FLOW_SDC=$(CAPTURE_SDC) $(PNR) flow/views.tcl > $(VIEWS)/work/capture.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS)/work/capture.log; exit 1; }
	grep -h '^views:' $(VIEWS)/work/capture.log

$(VIEWS)/$(BLOCK)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS)/work
	FLOW_BUILD=$(VIEW_BUILD) FLOW_VIEW=$* $(PNR) flow/views.tcl > $(VIEWS)/work/$*.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(VIEWS)/work/$*.log; exit 1; }
	grep -h '^views:' $(VIEWS)/work/$*.log

# each view read back in a session without the design database
# The netlist, constraints and parasitics are timed by the router, whose timer
# gave the finish stage's figures that they are compared with. CHECK_VIEWS may
# name a copy of the views, which is then checked as it stands, not rebuilt.
# Every part runs, and the target fails if any part failed.
CHECK_VIEWS ?= $(VIEWS)
CHECK_VIEW_PARTS = layout constraints models netlist shift capture
CLK_PERIOD_PS ?= 892.857

check-views: $(if $(filter $(VIEWS),$(CHECK_VIEWS)),$(VIEW_FILES))
	@mkdir -p $(CHECK_VIEWS)/work
	@status=0; for part in $(CHECK_VIEW_PARTS); do \
	  log=$(CHECK_VIEWS)/work/check_$$part.log; \
	  case $$part in netlist|shift|capture) run="$(PNR)";; *) run="$(OPENROAD) -no_splash -exit";; esac; \
	  FLOW_BUILD=$(VIEW_BUILD) CHECK_STAGE_LOG=$(VIEW_BUILD)/finish/$(if $(filter $(ECO_BUILD),$(VIEW_BUILD)),eco,finish).log \
	  CHECK_VIEWS=$(CHECK_VIEWS) CHECK_PART=$$part CHECK_CLK_PS=$(CLK_PERIOD_PS) $$run scripts/check_views.tcl > $$log 2>&1 || status=1; \
	  grep '^pass\|^FAIL\|passed,\|rror' $$log; \
	done; exit $$status

# testbench from random start states, outside CI
# Every run of the testbench starts once from each seed of BENCH_STARTS and once from all
# ones, with every assertion active, and must pass. Use make -j to run several at a time.
# A run that lists several cases is named with + between them.
comma := ,
BENCH_DESIGN = design.json
BENCH_TB = tb/albion_ade_tb.sv
BENCH_RANDOM = build/bench_random
BENCH_STARTS = 1 2 3 4 ones
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1].replace(",", "+") for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_RUNS = $(foreach start,$(BENCH_STARTS),$(BENCH_TESTS:%=$(BENCH_RANDOM)/%.$(start).log))

.PHONY: bench-random eco-bench-random
bench-random: $(BENCH_RUNS)
	@status=0; for log in $(BENCH_RUNS); do \
	  if tail -n 2 $$log | head -n 1 | grep -q '^BENCH PASS$$' && tail -n 1 $$log | grep -q '^exit 0$$' \
	    && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "bench-random: $$verdict $$(basename $$log .log)"; \
	done; exit $$status

$(BENCH_RANDOM)/rtl.f: $(BENCH_DESIGN) $(RTL_FILES) $(BENCH_TB) $(wildcard tb/macros/*.v) scripts/sim_inputs.py
	DESIGN_JSON=$(BENCH_DESIGN) python3 scripts/sim_inputs.py $@ $(BENCH_TB)

$(BENCH_RANDOM)/%.log: $(BENCH_RANDOM)/rtl.f
	$(call simulate_start,albion_ade_tb,$<,$@.run,$(subst .,,$(suffix $*)),+test=$(subst +,$(comma),$(basename $*)))
	mv $@.run $@

# the same runs on the metal-only change's RTL and testbench
eco-bench-random: $(ECO_BUILD)/design.json
	$(MAKE) bench-random BENCH_DESIGN=$< BENCH_TB=$(ECO_BUILD)/src/tb/albion_ade_tb.sv BENCH_RANDOM=$(ECO_BUILD)/bench_random

# the reset-case testbench on each RTL, from the same start states
# Sign-off runs it in its coverage and mutants checks, but not in its bench
# check and not at a release, so these targets run it there.
RESET_CASES_TB = tb/reset_cases_tb.sv
RESET_CASES_TESTS = commit_at_ring_reset capture_reset
RESET_CASES = $(BENCH_RANDOM)/reset_cases
RESET_CASES_PERIOD = 0.892857
RESET_CASES_RUNS = $(foreach start,$(BENCH_STARTS),$(RESET_CASES_TESTS:%=$(RESET_CASES)/%.$(start).log))

.PHONY: reset-cases eco-reset-cases fast-reset-cases wide-reset-cases
reset-cases: $(RESET_CASES_RUNS)
	@status=0; for log in $(RESET_CASES_RUNS); do \
	  if tail -n 2 $$log | head -n 1 | grep -q '^BENCH PASS$$' && tail -n 1 $$log | grep -q '^exit 0$$' \
	    && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "reset-cases: $$verdict $$(basename $$log .log)"; \
	done; exit $$status

$(RESET_CASES)/rtl.f: $(BENCH_DESIGN) $(RTL_FILES) $(RESET_CASES_TB) $(wildcard tb/macros/*.v) scripts/sim_inputs.py
	@mkdir -p $(@D)
	DESIGN_JSON=$(BENCH_DESIGN) python3 scripts/sim_inputs.py $@ $(RESET_CASES_TB)

$(RESET_CASES)/%.log: $(RESET_CASES)/rtl.f $(wildcard tests/reset_cases/*.hex)
	$(call simulate_start,reset_cases_tb,$<,$@.run,$(subst .,,$(suffix $*)),+test=$(basename $*) \
	  +period_ns=$(RESET_CASES_PERIOD))
	mv $@.run $@

eco-reset-cases: $(ECO_BUILD)/design.json
	$(MAKE) reset-cases BENCH_DESIGN=$< BENCH_RANDOM=$(ECO_BUILD)/bench_random

fast-reset-cases: $(FAST_BUILD)/design.json
	$(MAKE) reset-cases BENCH_DESIGN=$< BENCH_RANDOM=$(FAST_BUILD)/bench_random RESET_CASES_PERIOD=$(FAST_PERIOD_NS)

wide-reset-cases: $(WIDE_BUILD)/design.json
	$(MAKE) reset-cases BENCH_DESIGN=$< BENCH_RANDOM=$(WIDE_BUILD)/bench_random
