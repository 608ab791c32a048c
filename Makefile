include tools/tools.mk
include tools/hooks/layout.mk

BLOCK = albion_ade
LAYOUT = build/$(BLOCK)
OPENROAD ?= openroad
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export FLOW_BLOCK = $(BLOCK)
export FLOW_BUILD = $(LAYOUT)
export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC = $(SYNTH_SDC)
export FLOW_THREADS = $(TOOL_THREADS)
export FLOW_HOOKS
export PLATFORM_DIR

.PHONY: all layout floorplan scan place check-floorplan pictures early signoff-ci equiv-place ci clean-layout FORCE
all: layout
layout: place

# layout stages
# Each stage keeps the checksums of its inputs and runs again only when one of
# them changes in content, not when a file is merely touched.
FLOW_COMMON = flow/lib.tcl flow/$(BLOCK)/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_COMMON) flow/floorplan.tcl \
  flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/grid.tcl
SCAN_INPUTS = $(LAYOUT)/floorplan/$(BLOCK).odb $(FLOW_COMMON) flow/scan.tcl
PLACE_INPUTS = $(LAYOUT)/scan/$(BLOCK).odb $(SYNTH_SDC) $(FLOW_COMMON) flow/place.tcl flow/$(BLOCK)/slices.tcl

define stage
$(LAYOUT)/$(1)/inputs.md5: $$($(2)_INPUTS) FORCE
	@mkdir -p $$(@D)
	@md5sum $$($(2)_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT)/$(1)/$(BLOCK).odb: $(LAYOUT)/$(1)/inputs.md5
	rm -f $$@
	$$(PNR) flow/$(1).tcl > $(LAYOUT)/$(1)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT)/$(1)/$(1).log; exit 1; }
	grep -h '^$(1):\|^slices:' $(LAYOUT)/$(1)/$(1).log || true

$(LAYOUT)/$(1)/$(BLOCK).def $(LAYOUT)/$(1)/$(BLOCK).v: $(LAYOUT)/$(1)/$(BLOCK).odb ;
endef

$(eval $(call stage,floorplan,FLOORPLAN))
$(eval $(call stage,scan,SCAN))
$(eval $(call stage,place,PLACE))

floorplan: $(LAYOUT)/floorplan/$(BLOCK).odb
scan: $(LAYOUT)/scan/$(BLOCK).odb
place: $(LAYOUT)/place/$(BLOCK).odb

# floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT)/floorplan/$(BLOCK).def $(LAYOUT)/place/$(BLOCK).def
	FLOW_FLOORPLAN_DEF=$(LAYOUT)/floorplan/$(BLOCK).def FLOW_PLACED_DEF=$(LAYOUT)/place/$(BLOCK).def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep '^pass\|^FAIL\|^note\|passed,\|error' $(LAYOUT)/place/check_floorplan.log; exit $$status

# pictures
pictures: $(LAYOUT)/floorplan/$(BLOCK).png $(LAYOUT)/place/$(BLOCK).png

$(LAYOUT)/%/$(BLOCK).png: $(LAYOUT)/%/$(BLOCK).def scripts/layout_picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }

# sign-off checks run in CI
early: $(LAYOUT)/place/$(BLOCK).def
	$(SIGNOFF) run signoff/$(BLOCK).toml --early $<

signoff-ci:
	$(SIGNOFF) run signoff/$(BLOCK).toml --only lock,design,bench

equiv-place: $(LAYOUT)/place/$(BLOCK).v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_DIR=$(LAYOUT)/place/equiv

ci: model-test signoff-ci place check-floorplan early equiv-place

clean-layout:
	rm -rf $(LAYOUT)/floorplan $(LAYOUT)/scan $(LAYOUT)/place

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
SCAN_CHAINS ?= $(LAYOUT)/stitch/chains.tsv

# $(call check_layout,SCRIPT,LOG) runs a check script and shows its verdicts
check_layout = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1; \
  status=$$?; grep '^pass\|^FAIL\|passed,\|rror' $(2); exit $$status

.PHONY: checks check-reset-x check-vt check-slices check-m7 check-clocks check-scan
checks: check-reset-x check-vt check-slices check-m7 check-clocks check-scan

check-reset-x: $(SYNTH_NETLIST) tb/reset_x_tb.sv
	python3 scripts/sim_inputs.py $(CHECKS)/reset_x/rtl.f tb/reset_x_tb.sv
	$(call simulate,reset_x_tb,$(CHECKS)/reset_x/rtl.f,$(CHECKS)/reset_x/rtl.log)
	grep '^reset-x: pass' $(CHECKS)/reset_x/rtl.log
	python3 scripts/sim_inputs.py $(CHECKS)/reset_x/netlist.f tb/reset_x_tb.sv $(SYNTH_NETLIST)
	$(call simulate_netlist,reset_x_tb,$(CHECKS)/reset_x/netlist.f,$(CHECKS)/reset_x/netlist.log)
	grep '^reset-x: pass' $(CHECKS)/reset_x/netlist.log

check-vt: $(CHECK_DEF)
	python3 scripts/check_vt.py $<

check-slices: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< CHECK_SITES=$(CHECK_SITES) \
	  $(call check_layout,scripts/check_slices.tcl,$(CHECKS)/slices.log)

check-m7: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< $(call check_layout,scripts/check_m7.tcl,$(CHECKS)/m7.log)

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
