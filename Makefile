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

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/libraries.tcl flow/timing.tcl $(CONSTRAINTS)

.PHONY: all synth synth-sky130 floorplan place picture check-floorplan check-floorplan-fault early clean FORCE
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

floorplan: $(RUN_DIR)/floorplan.odb
place: $(RUN_DIR)/placed.odb

# picture and density by region
$(RUN_DIR)/placed.png: $(RUN_DIR)/placed.odb flow/picture.tcl flow/density.tcl
	FLOW_RUN=$(RUN_DIR) $(call picture,flow/picture.tcl,$(RUN_DIR)/picture.log)
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/density.tcl,$(RUN_DIR)/density.log)

picture: $(RUN_DIR)/placed.png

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

clean:
	rm -rf $(BUILD)
