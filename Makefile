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
