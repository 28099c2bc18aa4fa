include tools/tools.mk
SHELL := /bin/bash

LANES ?= 8
RUN ?= main
UTILIZATION ?=
BUILD := build/flow
SYNTH_IHP := $(BUILD)/synth_ihp
SYNTH_SKY130 := $(BUILD)/synth_sky130
RUN_DIR := $(BUILD)/$(RUN)
STAMPS := $(RUN_DIR)/stamps
SIGNOFF_CONFIG := signoff/nushagak_sld.toml
KLAYOUT ?= klayout

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(filter-out constraints/nushagak_sld_views.sdc,$(sort $(wildcard constraints/*.sdc)))
FLOW_COMMON := flow/libraries.tcl flow/timing.tcl $(CONSTRAINTS)
FLOW_CORNERS := flow/corners.tcl flow/settings/cts.tcl flow/settings/floorplan.tcl $(CONSTRAINTS)

.PHONY: all synth synth-sky130 floorplan place cts route final gds picture routed-picture readme-picture signoff check-grid check-grid-fault check-floorplan check-floorplan-fault early views handoff check-views check-views-fault clean FORCE
all: place

# A stamp holds a hash of its inputs and is rewritten only when that changes,
# so that a stage reruns when the content of an input changes, not its date.
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; cat $(2) 2>/dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stamp,$(SYNTH_IHP)/inputs.hash,$(RTL) $(wildcard rtl/ihp/*.sv) $(CONSTRAINTS) tools/synth.tcl,lanes=$(LANES)))
$(eval $(call stamp,$(SYNTH_SKY130)/inputs.hash,$(RTL) $(wildcard rtl/sky130/*.sv) $(CONSTRAINTS) tools/synth.tcl,lanes=$(LANES)))

$(SYNTH_IHP)/nushagak_sld.v: $(SYNTH_IHP)/inputs.hash
	$(call synthesize,ihp,$(SYNTH_IHP))

$(SYNTH_SKY130)/nushagak_sld.v: $(SYNTH_SKY130)/inputs.hash
	KIT=sky130 $(call synthesize,sky130,$(SYNTH_SKY130))

synth: $(SYNTH_IHP)/nushagak_sld.v
synth-sky130: $(SYNTH_SKY130)/nushagak_sld.v

# layout stages, each from the database of the one before
$(eval $(call stamp,$(STAMPS)/floorplan,$(SYNTH_IHP)/nushagak_sld.v flow/floorplan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON),utilization=$(UTILIZATION)))
$(eval $(call stamp,$(STAMPS)/scan_swap,$(RUN_DIR)/floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,$(STAMPS)/power,$(RUN_DIR)/scan_swap.odb flow/power.tcl flow/settings/power.tcl flow/libraries.tcl))
$(eval $(call stamp,$(STAMPS)/global_place,$(RUN_DIR)/power.odb flow/global_place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,$(STAMPS)/scan_stitch,$(RUN_DIR)/global_place.odb flow/scan_stitch.tcl flow/settings/scan.tcl flow/libraries.tcl))
$(eval $(call stamp,$(STAMPS)/place,$(RUN_DIR)/scan_stitch.odb flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)))

$(RUN_DIR)/floorplan.odb: $(STAMPS)/floorplan $(SYNTH_IHP)/nushagak_sld.v
	FLOW_RUN=$(RUN_DIR) NETLIST=$(SYNTH_IHP)/nushagak_sld.v UTILIZATION=$(UTILIZATION) \
	  $(call layout,flow/floorplan.tcl,$(RUN_DIR)/floorplan.log)

$(RUN_DIR)/scan_swap.odb: $(STAMPS)/scan_swap $(RUN_DIR)/floorplan.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/scan_swap.tcl,$(RUN_DIR)/scan_swap.log)

$(RUN_DIR)/power.odb: $(STAMPS)/power $(RUN_DIR)/scan_swap.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/power.tcl,$(RUN_DIR)/power.log)

$(RUN_DIR)/global_place.odb: $(STAMPS)/global_place $(RUN_DIR)/power.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/global_place.tcl,$(RUN_DIR)/global_place.log)

$(RUN_DIR)/scan_stitch.odb: $(STAMPS)/scan_stitch $(RUN_DIR)/global_place.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/scan_stitch.tcl,$(RUN_DIR)/scan_stitch.log)

$(RUN_DIR)/placed.odb: $(STAMPS)/place $(RUN_DIR)/scan_stitch.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/place.tcl,$(RUN_DIR)/place.log)

$(eval $(call stamp,$(STAMPS)/cts,$(RUN_DIR)/placed.odb flow/cts.tcl $(FLOW_CORNERS)))
$(eval $(call stamp,$(STAMPS)/route,$(RUN_DIR)/cts.odb flow/route.tcl flow/settings/route.tcl $(FLOW_CORNERS)))
$(eval $(call stamp,$(STAMPS)/final,$(RUN_DIR)/route.odb flow/final.tcl $(FLOW_CORNERS)))
$(eval $(call stamp,$(STAMPS)/gds,$(RUN_DIR)/final.def flow/gds.py))

$(RUN_DIR)/cts.odb: $(STAMPS)/cts $(RUN_DIR)/placed.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/cts.tcl,$(RUN_DIR)/cts.log)

$(RUN_DIR)/route.odb: $(STAMPS)/route $(RUN_DIR)/cts.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/route.tcl,$(RUN_DIR)/route.log)

# final database, DEF and netlist, timed on extracted wires at both corners
$(RUN_DIR)/final.def: $(STAMPS)/final $(RUN_DIR)/route.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/final.tcl,$(RUN_DIR)/final.log)

# the routed DEF with the cells' and the SRAMs' own layouts
$(RUN_DIR)/nushagak_sld.gds: $(STAMPS)/gds $(RUN_DIR)/final.def
	FLOW_RUN=$(RUN_DIR) $(KLAYOUT) -b -r flow/gds.py > $(RUN_DIR)/gds.log 2>&1

floorplan: $(RUN_DIR)/floorplan.odb
place: $(RUN_DIR)/placed.odb
cts: $(RUN_DIR)/cts.odb
route: $(RUN_DIR)/route.odb
final: $(RUN_DIR)/final.def
gds: $(RUN_DIR)/nushagak_sld.gds

# picture and density by region
$(RUN_DIR)/placed.png: $(RUN_DIR)/placed.odb flow/picture.tcl flow/density.tcl
	FLOW_RUN=$(RUN_DIR) $(call picture,flow/picture.tcl,$(RUN_DIR)/picture.log)
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/density.tcl,$(RUN_DIR)/density.log)

picture: $(RUN_DIR)/placed.png

$(RUN_DIR)/routed.png: $(RUN_DIR)/final.def flow/picture.tcl
	FLOW_RUN=$(RUN_DIR) PICTURE_STAGE=final PICTURE_NAME=routed $(call picture,flow/picture.tcl,$(RUN_DIR)/routed_picture.log)

routed-picture: $(RUN_DIR)/routed.png

# the README's picture of the routed block, committed as doc/images/layout.png
readme-picture: $(RUN_DIR)/final.def flow/picture.tcl
	@mkdir -p doc/images
	FLOW_RUN=$(RUN_DIR) PICTURE_STAGE=final PICTURE_NAME=layout PICTURE_WIDTH=800 PICTURE_FOLDER=doc/images \
	  $(call picture,flow/picture.tcl,$(RUN_DIR)/readme_picture.log)

# floorplan and scan targets, and the same check on a copy with one macro moved
check-floorplan: $(RUN_DIR)/placed.odb
	FLOORPLAN_DEF=$(RUN_DIR)/floorplan.def PLACED_DEF=$(RUN_DIR)/placed.def \
	  $(OPENROAD) -exit checks/floorplan.tcl 2>&1 | tee $(RUN_DIR)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

check-floorplan-fault: $(RUN_DIR)/placed.odb
	python3 tests/cases/move_macro.py $(RUN_DIR)/placed.def $(RUN_DIR)/moved_macro.def
	@if FLOORPLAN_DEF=$(RUN_DIR)/floorplan.def PLACED_DEF=$(RUN_DIR)/moved_macro.def \
	    $(OPENROAD) -exit checks/floorplan.tcl > $(RUN_DIR)/check_fault.log 2>&1; then \
	  echo "check-floorplan passed a moved macro"; exit 1; \
	fi
	grep -q 'FAIL macro' $(RUN_DIR)/check_fault.log
	@grep 'FAIL' $(RUN_DIR)/check_fault.log

# constraints and taps on the placed design
early: $(RUN_DIR)/placed.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/placed.def --out build/signoff/nushagak_sld.early

# TopMetal2 wide-line spacing (TM2.bR) on the final layout, and on a copy with one strap moved
check-grid: $(RUN_DIR)/final.def
	python3 checks/topmetal2_spacing.py $(RUN_DIR)/final.def | tee $(RUN_DIR)/check_grid.log; \
	  exit $${PIPESTATUS[0]}

check-grid-fault: $(RUN_DIR)/final.def
	python3 tests/cases/crowd_straps.py $(RUN_DIR)/final.def $(RUN_DIR)/crowded_straps.def
	@if python3 checks/topmetal2_spacing.py $(RUN_DIR)/crowded_straps.def > $(RUN_DIR)/check_grid_fault.log; then \
	  echo "check-grid passed crowded straps"; exit 1; \
	fi
	@grep 'FAIL' $(RUN_DIR)/check_grid_fault.log

# the whole sign-off on the final layout; it takes about half an hour
# the project's own checks come first, then the whole sign-off run
signoff: $(RUN_DIR)/final.def $(RUN_DIR)/nushagak_sld.gds check-grid check-floorplan checks check-views handoff sky130-signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/full

# hand-off views of the final layout, one corner a session; the slow corner
# comes last, since its session also writes the LEF that make follows
VIEWS := $(RUN_DIR)/views
VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
VIEWS_FAULT := build/checks/views_fault
HANDOFF := build/handoff

$(eval $(call stamp,$(STAMPS)/views,$(RUN_DIR)/final.def flow/views.tcl constraints/nushagak_sld_views.sdc $(CONSTRAINTS)))

$(VIEWS)/nushagak_sld.lef: $(STAMPS)/views $(RUN_DIR)/final.def
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  FLOW_RUN=$(RUN_DIR) VIEW_CORNER=$$corner $(call layout,flow/views.tcl,$(VIEWS)/views_$$corner.log) || exit 1; \
	done

views: $(VIEWS)/nushagak_sld.lef

# the views read back with the kit, and the same check on a model without det_valid
check-views: $(VIEWS)/nushagak_sld.lef checks/views.tcl
	VIEWS=$(VIEWS) $(OPENROAD) -exit checks/views.tcl 2>&1 | tee $(VIEWS)/check_views.log; \
	  exit $${PIPESTATUS[0]}

check-views-fault: $(VIEWS)/nushagak_sld.lef checks/views.tcl tests/cases/drop_liberty_pin.py
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	for file in $(VIEWS)/nushagak_sld*; do ln -s $$(realpath $$file) $(VIEWS_FAULT)/; done
	rm $(VIEWS_FAULT)/nushagak_sld_slow_1p08V_125C.lib
	python3 tests/cases/drop_liberty_pin.py $(VIEWS)/nushagak_sld_slow_1p08V_125C.lib det_valid \
	  $(VIEWS_FAULT)/nushagak_sld_slow_1p08V_125C.lib
	@if VIEWS=$(VIEWS_FAULT) $(OPENROAD) -exit checks/views.tcl > $(VIEWS_FAULT)/check_views.log 2>&1; then \
	  echo "check-views passed a model without det_valid"; exit 1; \
	fi
	grep 'FAIL slow_1p08V_125C Liberty: 94 of 95 ports, missing det_valid' $(VIEWS_FAULT)/check_views.log
	@grep 'FAIL' $(VIEWS_FAULT)/check_views.log

# GDS and checked views for the chip
handoff: $(RUN_DIR)/nushagak_sld.gds check-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(RUN_DIR)/nushagak_sld.gds $(HANDOFF)/
	cp $(addprefix $(VIEWS)/nushagak_sld,.lef .v _power.v _func.sdc _shift.sdc) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nushagak_sld_$(corner).lib $(VIEWS)/nushagak_sld_$(corner).spef) $(HANDOFF)/

clean:
	rm -rf $(BUILD)

include tools/checks.mk

# function: the README's test command
.PHONY: test
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test
