SHELL := /bin/bash

# the level being built: the eight-lane block, the four-lane derivative or
# the eight-lane block's 140 MHz speed grade; each level's layout repeats
# exactly at its own thread count
LEVEL ?= nushagak_sld
LEVELS := nushagak_sld nushagak_sld_l4 nushagak_sld_g140
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ifeq ($(LEVEL),nushagak_sld_l4)
THREADS ?= 6
endif
export FLOW_LEVEL := $(LEVEL)

include tools/tools.mk

RUN ?= main

# the run whose views the chip receives, one a level
RELEASE_RUN_nushagak_sld := main
RELEASE_RUN_nushagak_sld_l4 := main
RELEASE_RUN_nushagak_sld_g140 := main
RELEASE_RUN := $(RELEASE_RUN_$(LEVEL))
ifeq ($(LEVEL),nushagak_sld)
BUILD := build/flow
else
BUILD := build/flow/$(LEVEL)
endif
RUN_DIR := $(BUILD)/$(RUN)
STAMPS := $(RUN_DIR)/stamps

# An ECO patches a copy of the RTL and bench with the patches in eco/ECO,
# synthesizes it in the ECO run's own folder and patches the base run's
# final database with new cells (make gds ECO=NAME RUN=eco_NAME). The base
# run stays as the frozen design builds it. Release 1.3's status clear was
# the last such run.
#
# The metal-only ECO trial has two runs of its own. Run trial_base lays out,
# with the whole flow and its spare field, a copy of the RTL patched with
# eco/trial_base (the status clear as released in 1.2), synthesized in its
# own folder from designs/LEVEL_trial_base.json. Run eco_trial takes the
# trial base's final database to the level's own netlist, the head RTL's,
# with spare cells and metal alone. ECO_BASE_RUN names the run whose final
# layout an ECO starts from.
ECO ?=
ECO_RUN := $(if $(ECO),eco_$(ECO),)
ifneq ($(ECO_RUN),)
ifeq ($(RUN),$(ECO_RUN))
IS_ECO := 1
COPY := $(ECO)
ECO_BASE_RUN ?= main
endif
endif
ifeq ($(RUN),trial_base)
COPY := trial_base
endif
ifeq ($(RUN),eco_trial)
IS_ECO := 1
METAL_ONLY := 1
ECO_BASE_RUN := trial_base
endif
COPY_DIR := build/eco/$(COPY)/$(LEVEL)
COPY_PATCHES := $(sort $(wildcard eco/$(COPY)/*.patch))
BASE_RUN_DIR := $(BUILD)/$(ECO_BASE_RUN)
ifneq ($(COPY),)
SYNTH_IHP := $(RUN_DIR)/synth_ihp
DESIGN := designs/$(LEVEL)_$(RUN).json
else
SYNTH_IHP := $(BUILD)/synth_ihp
DESIGN := designs/$(LEVEL).json
endif
SIGNOFF_CONFIG := signoff/$(LEVEL)$(if $(IS_ECO),_$(RUN)).toml
SYNTH_SKY130 := build/flow/synth_sky130
KLAYOUT ?= klayout

# $(call design_field,DESIGN JSON,KEY): a string, or a list joined by spaces
design_field = $(shell python3 -c "import json; value = json.load(open('$(1)')).get('$(2)') or []; \
  print(value if isinstance(value, str) else ' '.join(value))")
# the design's functional constraints, which synthesis reads
design_sdc = $(shell python3 -c "import json; print(json.load(open('$(1)'))['flow']['sdc'][0])")
RTL := $(call design_field,$(DESIGN),files)
SKY130_RTL := $(call design_field,designs/nushagak_sld_sky130.json,files)

# The speed grade keeps the eight-lane block's top module and cell, under a
# level name of its own, and its own constraints only set its period.
TOP := $(call design_field,$(DESIGN),top)
export FLOW_TOP := $(TOP)
NETLIST := $(SYNTH_IHP)/$(TOP).v
GRADE_CONSTRAINTS := $(wildcard constraints/nushagak_sld_g140_*.sdc)
CONSTRAINTS := $(filter-out %_views.sdc $(if $(filter nushagak_sld_g140,$(LEVEL)),,$(GRADE_CONSTRAINTS)),$(sort $(wildcard constraints/*.sdc)))
LEVEL_SETTINGS := $(sort $(wildcard flow/settings/$(LEVEL)/*.tcl))
FLOW_COMMON := flow/libraries.tcl flow/level.tcl flow/timing.tcl $(CONSTRAINTS) $(LEVEL_SETTINGS)
FLOW_CORNERS := flow/corners.tcl flow/level.tcl flow/settings/cts.tcl flow/settings/floorplan.tcl $(CONSTRAINTS) $(LEVEL_SETTINGS)

.PHONY: all synth synth-sky130 floorplan place cts route final gds picture routed-picture readme-picture signoff check-grid check-grid-fault check-floorplan check-floorplan-fault early views handoff check-views check-views-fault clean FORCE
all: place

# A stamp holds a hash of its inputs and is rewritten only when that changes,
# so that a stage reruns when the content of an input changes, not its date.
# Its scratch file is named by the shell's process.
# Inputs that the build makes come first, so that the hash is of their new
# content.
define stamp
$(1): $(filter build/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo "$(3)"; cat $(2) 2>/dev/null; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

ifneq ($(COPY),)
# the patched copy of the RTL and bench
$(eval $(call stamp,$(COPY_DIR)/inputs.hash,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv)) $(COPY_PATCHES),))

$(COPY_DIR)/patched: $(COPY_DIR)/inputs.hash
	rm -rf $(COPY_DIR)/rtl $(COPY_DIR)/tb
	cp -r rtl tb $(COPY_DIR)/
	for patch in $(COPY_PATCHES); do \
	  patch -s -d $(COPY_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(COPY_DIR)/rtl/%.sv $(COPY_DIR)/tb/%.sv: $(COPY_DIR)/patched ;

.PHONY: eco-copy
eco-copy: $(COPY_DIR)/patched
endif

# synthesis
$(eval $(call stamp,$(SYNTH_IHP)/inputs.hash,$(DESIGN) $(RTL) $(CONSTRAINTS) tools/synth.tcl,))
$(eval $(call stamp,$(SYNTH_SKY130)/inputs.hash,designs/nushagak_sld_sky130.json $(SKY130_RTL) $(CONSTRAINTS) tools/synth.tcl,))

$(NETLIST): $(SYNTH_IHP)/inputs.hash
	$(call synthesize,ihp,$(SYNTH_IHP),$(DESIGN))

$(SYNTH_SKY130)/nushagak_sld.v: $(SYNTH_SKY130)/inputs.hash
	KIT=sky130 $(call synthesize,sky130,$(SYNTH_SKY130),designs/nushagak_sld_sky130.json)

synth: $(NETLIST)
synth-sky130: $(SYNTH_SKY130)/nushagak_sld.v

ifndef IS_ECO
# layout stages, each from the database of the one before
$(eval $(call stamp,$(STAMPS)/floorplan,$(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,$(STAMPS)/scan_swap,$(RUN_DIR)/floorplan.odb flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,$(STAMPS)/power,$(RUN_DIR)/scan_swap.odb flow/power.tcl flow/settings/power.tcl \
  $(wildcard flow/settings/$(LEVEL)/power.tcl) flow/libraries.tcl flow/level.tcl))
$(eval $(call stamp,$(STAMPS)/global_place,$(RUN_DIR)/power.odb flow/global_place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,$(STAMPS)/scan_stitch,$(RUN_DIR)/global_place.odb flow/scan_stitch.tcl flow/settings/scan.tcl flow/libraries.tcl))
$(eval $(call stamp,$(STAMPS)/spares,$(RUN_DIR)/scan_stitch.odb flow/spares.tcl flow/settings/spares.tcl flow/settings/floorplan.tcl $(LEVEL_SETTINGS) flow/libraries.tcl))
$(eval $(call stamp,$(STAMPS)/place,$(RUN_DIR)/spares.odb flow/place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl $(FLOW_COMMON)))

$(RUN_DIR)/floorplan.odb: $(STAMPS)/floorplan $(NETLIST)
	FLOW_RUN=$(RUN_DIR) NETLIST=$(NETLIST) \
	  $(call layout,flow/floorplan.tcl,$(RUN_DIR)/floorplan.log)

$(RUN_DIR)/scan_swap.odb: $(STAMPS)/scan_swap $(RUN_DIR)/floorplan.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/scan_swap.tcl,$(RUN_DIR)/scan_swap.log)

$(RUN_DIR)/power.odb: $(STAMPS)/power $(RUN_DIR)/scan_swap.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/power.tcl,$(RUN_DIR)/power.log)

$(RUN_DIR)/global_place.odb: $(STAMPS)/global_place $(RUN_DIR)/power.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/global_place.tcl,$(RUN_DIR)/global_place.log)

$(RUN_DIR)/scan_stitch.odb: $(STAMPS)/scan_stitch $(RUN_DIR)/global_place.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/scan_stitch.tcl,$(RUN_DIR)/scan_stitch.log)

$(RUN_DIR)/spares.odb: $(STAMPS)/spares $(RUN_DIR)/scan_stitch.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/spares.tcl,$(RUN_DIR)/spares.log)

$(RUN_DIR)/placed.odb: $(STAMPS)/place $(RUN_DIR)/spares.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/place.tcl,$(RUN_DIR)/place.log)

$(eval $(call stamp,$(STAMPS)/cts,$(RUN_DIR)/placed.odb flow/cts.tcl $(FLOW_CORNERS)))
$(eval $(call stamp,$(STAMPS)/route,$(RUN_DIR)/cts.odb flow/route.tcl flow/settings/route.tcl $(FLOW_CORNERS)))
$(eval $(call stamp,$(STAMPS)/final,$(RUN_DIR)/route.odb flow/final.tcl tools/extraction.tcl $(FLOW_CORNERS)))

$(RUN_DIR)/cts.odb: $(STAMPS)/cts $(RUN_DIR)/placed.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/cts.tcl,$(RUN_DIR)/cts.log)

$(RUN_DIR)/route.odb: $(STAMPS)/route $(RUN_DIR)/cts.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/route.tcl,$(RUN_DIR)/route.log)

# final database, DEF and netlist, timed on extracted wires at both corners
$(RUN_DIR)/final.def: $(STAMPS)/final $(RUN_DIR)/route.odb
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/final.tcl,$(RUN_DIR)/final.log)

else
# The ECO stages start from the base run's final database, which an ECO
# target never rebuilds. The patch copies the changed registers' cones from
# the new netlist; the netlist stage edits and places, or for a metal-only
# change rewires bound spares; the route stage draws the changed nets alone
# in a scratch layout, and their wiring is spliced into the patched DEF
# before the final timing.
$(BASE_RUN_DIR)/final.def $(BASE_RUN_DIR)/final.v $(BASE_RUN_DIR)/final.odb:
	@echo "eco: $@ is missing; build the base run first (make gds LEVEL=$(LEVEL))"; exit 1

ECO_BASE := $(BASE_RUN_DIR)/final.def $(BASE_RUN_DIR)/final.v $(BASE_RUN_DIR)/final.odb

$(eval $(call stamp,$(STAMPS)/patch,$(NETLIST) $(ECO_BASE) flow/eco_patch.py))
$(eval $(call stamp,$(STAMPS)/eco_route,$(RUN_DIR)/eco_netlist.def flow/eco_route.tcl flow/settings/route.tcl flow/settings/floorplan.tcl $(LEVEL_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/final,$(RUN_DIR)/eco_routed.def flow/eco_final.tcl flow/eco_wire.tcl $(FLOW_CORNERS)))

# A reused base net, register output or port may reach the kit's fanout
# limit of 8 loads, the loads of gates that the patch leaves dead included.
$(RUN_DIR)/patch.tcl: $(STAMPS)/patch $(NETLIST) $(ECO_BASE)
	python3 flow/eco_patch.py --new $(NETLIST) --layout $(BASE_RUN_DIR)/final.v --max-fanout 8 \
	  $(addprefix --liberty ,$(IHP_LIBERTY)) --prefix $(RUN) --output $@ --json $(RUN_DIR)/patch.json \
	  > $(RUN_DIR)/patch.log 2>&1 || { tail -5 $(RUN_DIR)/patch.log; exit 1; }
	cat $(RUN_DIR)/patch.log

ifdef METAL_ONLY
# A metal-only change binds the patch's gates to spares: their pin access
# against the base wiring and the pins of the nets that the patch reads,
# then the binding, then the new connections on the base database.
$(eval $(call stamp,$(STAMPS)/eco_sites,$(RUN_DIR)/patch.tcl $(ECO_BASE) flow/eco_sites.tcl flow/libraries.tcl))
$(eval $(call stamp,$(STAMPS)/eco_bind,$(RUN_DIR)/patch.json $(RUN_DIR)/spare_sites.txt $(RUN_DIR)/patch_pins.txt flow/eco_bind.py flow/eco_patch.py))
$(eval $(call stamp,$(STAMPS)/eco_netlist,$(RUN_DIR)/patch.tcl $(RUN_DIR)/bind.tcl flow/eco_rewire.tcl flow/eco_wire.tcl flow/libraries.tcl $(ECO_BASE)))

$(RUN_DIR)/spare_sites.txt $(RUN_DIR)/patch_pins.txt &: $(STAMPS)/eco_sites $(RUN_DIR)/patch.tcl
	FLOW_RUN=$(RUN_DIR) ECO_BASE=$(BASE_RUN_DIR) $(call layout,flow/eco_sites.tcl,$(RUN_DIR)/eco_sites.log)

$(RUN_DIR)/bind.tcl $(RUN_DIR)/bound_spares.txt &: $(STAMPS)/eco_bind $(RUN_DIR)/spare_sites.txt $(RUN_DIR)/patch_pins.txt
	python3 flow/eco_bind.py --patch $(RUN_DIR)/patch.json --sites $(RUN_DIR)/spare_sites.txt --pins $(RUN_DIR)/patch_pins.txt \
	  $(addprefix --liberty ,$(IHP_LIBERTY)) --output $(RUN_DIR)/bind.tcl --bound $(RUN_DIR)/bound_spares.txt \
	  > $(RUN_DIR)/bind.log 2>&1 || { tail -5 $(RUN_DIR)/bind.log; exit 1; }
	grep -v '^eco:   spare_.*: pin ' $(RUN_DIR)/bind.log

$(RUN_DIR)/eco_netlist.def: $(STAMPS)/eco_netlist $(RUN_DIR)/bind.tcl
	FLOW_RUN=$(RUN_DIR) ECO_BASE=$(BASE_RUN_DIR) $(call layout,flow/eco_rewire.tcl,$(RUN_DIR)/eco_netlist.log)
	grep '^eco:' $(RUN_DIR)/eco_netlist.log
else
$(eval $(call stamp,$(STAMPS)/eco_netlist,$(RUN_DIR)/patch.tcl flow/eco_netlist.tcl flow/settings/route.tcl flow/libraries.tcl $(LEVEL_SETTINGS)))

$(RUN_DIR)/eco_netlist.def: $(STAMPS)/eco_netlist $(RUN_DIR)/patch.tcl
	FLOW_RUN=$(RUN_DIR) ECO_BASE=$(BASE_RUN_DIR) $(call layout,flow/eco_netlist.tcl,$(RUN_DIR)/eco_netlist.log)
endif

$(RUN_DIR)/eco_route.def: $(STAMPS)/eco_route $(RUN_DIR)/eco_netlist.def
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/eco_route.tcl,$(RUN_DIR)/eco_route.log)

$(RUN_DIR)/eco_routed.def: $(RUN_DIR)/eco_route.def $(RUN_DIR)/eco_netlist.def flow/eco_splice.py
	python3 flow/eco_splice.py $(RUN_DIR)/eco_netlist.def $(RUN_DIR)/eco_route.def $(RUN_DIR)/changed_nets.txt $@

$(RUN_DIR)/final.def: $(STAMPS)/final $(RUN_DIR)/eco_routed.def
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/eco_final.tcl,$(RUN_DIR)/final.log)
endif

$(eval $(call stamp,$(STAMPS)/gds,$(RUN_DIR)/final.def flow/gds.py))

# the routed DEF with the cells' and the SRAMs' own layouts
$(RUN_DIR)/$(LEVEL).gds: $(STAMPS)/gds $(RUN_DIR)/final.def
	FLOW_RUN=$(RUN_DIR) $(KLAYOUT) -b -r flow/gds.py > $(RUN_DIR)/gds.log 2>&1

gds: $(RUN_DIR)/$(LEVEL).gds

floorplan: $(RUN_DIR)/floorplan.odb
place: $(RUN_DIR)/placed.odb
cts: $(RUN_DIR)/cts.odb
route: $(RUN_DIR)/route.odb
final: $(RUN_DIR)/final.def

# picture and density by region
$(RUN_DIR)/placed.png: $(RUN_DIR)/placed.odb flow/picture.tcl flow/density.tcl
	FLOW_RUN=$(RUN_DIR) $(call picture,flow/picture.tcl,$(RUN_DIR)/picture.log)
	FLOW_RUN=$(RUN_DIR) $(call layout,flow/density.tcl,$(RUN_DIR)/density.log)

picture: $(RUN_DIR)/placed.png

$(RUN_DIR)/routed.png: $(RUN_DIR)/final.def flow/picture.tcl
	FLOW_RUN=$(RUN_DIR) PICTURE_STAGE=final PICTURE_NAME=routed $(call picture,flow/picture.tcl,$(RUN_DIR)/routed_picture.log)

routed-picture: $(RUN_DIR)/routed.png

# the base layout timed at the register pins that the ECO changes, for its
# run record; it reads only files that exist and remakes none of them
.PHONY: eco-base-timing
eco-base-timing: flow/eco_base_timing.tcl
	FLOW_RUN=$(RUN_DIR) ECO_BASE=$(BASE_RUN_DIR) $(call layout,flow/eco_base_timing.tcl,$(RUN_DIR)/base_timing.log)
	grep '^eco:' $(RUN_DIR)/base_timing.log

# the ECO's new or bound cells and changed nets highlighted over the routed
# layout, committed as doc/images/eco_area_LEVEL.png, or for the metal-only
# trial doc/images/eco_trial_LEVEL.png, which shows the whole die
.PHONY: eco-picture
eco-picture: $(RUN_DIR)/final.def flow/eco_picture.tcl
	@mkdir -p doc/images
	FLOW_RUN=$(RUN_DIR) PICTURE_NAME=$(if $(METAL_ONLY),eco_trial,eco_area)_$(LEVEL) $(if $(METAL_ONLY),PICTURE_WHOLE_DIE=1) \
	  PICTURE_FOLDER=doc/images QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/eco_picture.tcl > $(RUN_DIR)/eco_picture.log 2>&1

# the picture of the routed level, committed as doc/images/layout.png for
# the eight-lane block and doc/images/layout_LEVEL.png for another level
README_PICTURE := $(if $(filter nushagak_sld,$(LEVEL)),layout,layout_$(LEVEL))

# with the spare clusters highlighted
readme-picture: $(RUN_DIR)/final.def flow/spare_picture.tcl
	@mkdir -p doc/images
	FLOW_RUN=$(RUN_DIR) PICTURE_NAME=$(README_PICTURE) PICTURE_WIDTH=800 PICTURE_FOLDER=doc/images QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui flow/spare_picture.tcl > $(RUN_DIR)/readme_picture.log 2>&1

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
ifeq ($(LEVEL),nushagak_sld_l4)
	python3 tests/cases/move_pin_and_cell.py $(RUN_DIR)/placed.def $(RUN_DIR)/moved_pin.def det_valid u_core.u_config
	@if FLOORPLAN_DEF=$(RUN_DIR)/floorplan.def PLACED_DEF=$(RUN_DIR)/moved_pin.def \
	    $(OPENROAD) -exit checks/floorplan.tcl > $(RUN_DIR)/check_pin_fault.log 2>&1; then \
	  echo "check-floorplan passed a moved pin and a cell outside its region"; exit 1; \
	fi
	grep 'FAIL pins at the offsets of the eight-lane block.s order, 1 off' $(RUN_DIR)/check_pin_fault.log
	grep 'FAIL cells of u_core.u_config in config_region: 200, 1 outside' $(RUN_DIR)/check_pin_fault.log
endif

# constraints and taps on the placed design
early: $(RUN_DIR)/placed.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/placed.def --out build/signoff/$(LEVEL).early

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

# spare-cell field of the final layout, and the same check on a copy without
# the cluster that matters most and on a copy with one spare output on a
# logic net
SPARE_MIX := inv_1=inv0+inv1,nand2_1=nand0+nand1,nor2_1=nor0+nor1,o21ai_1=o21ai,a21oi_1=a21oi,mux2_1=mux,xor2_1=xor,buf_1=buf,dfrbpq_1=flop,tielo=tielo0+tielo1,tiehi=tiehi0+tiehi1
SPARE_CHECK = python3 checks/spares.py --netlist $(NETLIST) --mix $(SPARE_MIX) \
  $(addprefix --lef ,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef)

# A metal-only ECO lists the spares that it binds beside its layout; the
# check holds every other spare to the field's rules.
BOUND_SPARES := $(if $(METAL_ONLY),$(RUN_DIR)/bound_spares.txt)

.PHONY: check-spares check-spares-fault check-spares-bound-fault
check-spares: $(RUN_DIR)/final.def $(NETLIST) checks/spares.py $(BOUND_SPARES)
	$(SPARE_CHECK) $(addprefix --bound ,$(BOUND_SPARES)) $(RUN_DIR)/final.def | tee $(RUN_DIR)/check_spares.log; \
	  exit $${PIPESTATUS[0]}

# the metal-only ECO's layout with a list that leaves out its first bound
# spare, and the base layout with the ECO's list, where none is bound yet
first_bound = $$(awk '!/^\#/ && NF {print $$1; exit}' $(BOUND_SPARES))

check-spares-bound-fault: $(RUN_DIR)/final.def $(BASE_RUN_DIR)/final.def $(NETLIST) checks/spares.py $(BOUND_SPARES) \
  tests/cases/unlist_bound_spare.py
	@[ -n "$(BOUND_SPARES)" ] || { echo "check-spares-bound-fault: run $(RUN) binds no spares"; exit 1; }
	python3 tests/cases/unlist_bound_spare.py $(BOUND_SPARES) $(RUN_DIR)/unlisted_spare.txt
	@if $(SPARE_CHECK) --bound $(RUN_DIR)/unlisted_spare.txt $(RUN_DIR)/final.def > $(RUN_DIR)/check_spares_unlisted.log; then \
	  echo "check-spares passed a bound spare left off its list"; exit 1; \
	fi
	grep "^  $(first_bound) is bound and not listed" $(RUN_DIR)/check_spares_unlisted.log
	@if $(SPARE_CHECK) --bound $(BOUND_SPARES) $(BASE_RUN_DIR)/final.def > $(RUN_DIR)/check_spares_unbound.log; then \
	  echo "check-spares passed a list of spares that the base layout leaves free"; exit 1; \
	fi
	grep "^  $(first_bound) is listed and not bound" $(RUN_DIR)/check_spares_unbound.log

check-spares-fault: $(RUN_DIR)/final.def $(NETLIST) checks/spares.py tests/cases/remove_spare_cluster.py \
  tests/cases/connect_spare_output.py
	python3 tests/cases/remove_spare_cluster.py $(RUN_DIR)/final.def $(RUN_DIR)/removed_cluster.def
	@if $(SPARE_CHECK) $(RUN_DIR)/removed_cluster.def > $(RUN_DIR)/check_spares_removed.log; then \
	  echo "check-spares passed a field without one cluster"; exit 1; \
	fi
	grep 'FAIL distance [1-9][0-9]* of [0-9]* cells over 200 um from a spare cluster' $(RUN_DIR)/check_spares_removed.log
	python3 tests/cases/connect_spare_output.py $(RUN_DIR)/final.def $(RUN_DIR)/connected_spare.def
	@if $(SPARE_CHECK) $(RUN_DIR)/connected_spare.def > $(RUN_DIR)/check_spares_connected.log; then \
	  echo "check-spares passed a spare output on a logic net"; exit 1; \
	fi
	grep 'FAIL loads 1 of [0-9]* spare outputs on nets with other pins' $(RUN_DIR)/check_spares_connected.log
	grep '^  spare_[a-z][0-9][0-9]_inv0 Y on net ' $(RUN_DIR)/check_spares_connected.log

# A level's netlist, final DEF and GDS against the hashes of the release
# that last changed its layout, and for an ECO run against its own list. A
# deliberate change of a layout updates its list in the commit of the run
# record that gives the reason.
RELEASED := runs/$(LEVEL)$(if $(filter main,$(RUN)),,_$(RUN)).sha256
RELEASE_FAULT := $(patsubst build/flow%,build/checks%,$(RUN_DIR))/release_fault

.PHONY: check-release check-release-fault
check-release: $(NETLIST) $(RUN_DIR)/final.def $(RUN_DIR)/$(LEVEL).gds
	@grep -q ' $(RUN_DIR)/final.def$$' $(RELEASED) || { echo "check-release: $(RELEASED) holds no list for run $(RUN)"; exit 1; }
	sha256sum --check --strict $(RELEASED)

# the same on a copy whose netlist has one cell renamed
check-release-fault: $(NETLIST) $(RUN_DIR)/final.def $(RUN_DIR)/$(LEVEL).gds
	@grep -q ' $(RUN_DIR)/final.def$$' $(RELEASED) || { echo "check-release: $(RELEASED) holds no list for run $(RUN)"; exit 1; }
	rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/$(SYNTH_IHP) $(RELEASE_FAULT)/$(RUN_DIR)
	ln -s $(realpath $(RUN_DIR)/final.def $(RUN_DIR)/$(LEVEL).gds) $(RELEASE_FAULT)/$(RUN_DIR)/
	sed '0,/ sg13g2_buf_2 / s// sg13g2_buf_4 /' $(NETLIST) > $(RELEASE_FAULT)/$(NETLIST)
	@if (cd $(RELEASE_FAULT) && sha256sum --check --strict $(CURDIR)/$(RELEASED)) > $(RELEASE_FAULT)/check.log 2>&1; then \
	  echo "check-release passed a changed netlist"; exit 1; \
	fi
	grep '^$(NETLIST): FAILED$$' $(RELEASE_FAULT)/check.log
	grep '^$(RUN_DIR)/final.def: OK$$' $(RELEASE_FAULT)/check.log

# The whole sign-off of every level on its final layout, about half an hour
# each. At a level the layout is held to its hashes and the project's own
# checks come first, then the level's hand-off views with their checks, then
# the whole sign-off run; the eight-lane block also judges the sky130
# reference. Both levels run even when the first fails, and the two levels'
# GDS are then merged.
ifdef IS_ECO
SIGNOFF_FULL := build/signoff/$(LEVEL)_$(RUN)_full
else ifeq ($(LEVEL),nushagak_sld)
SIGNOFF_FULL := build/signoff/full
else
SIGNOFF_FULL := build/signoff/$(LEVEL)_full
endif
# An ECO run is held to its own hashes and builds hand-off views only when
# it is the level's released run; a metal-only one also fails its spare
# check on a list that leaves out a bound spare. The released run's views
# are held to their list, and at eight lanes the sky130 reference netlist to
# its own. After each level's metal-only trial (its base, then the ECO with
# its whole sign-off), run main is held to its hashes once more.
HANDOFF_RELEASE := $(if $(filter $(RUN),$(RELEASE_RUN)),check-handoff check-handoff-fault)
SKY130_RELEASE := sky130-signoff check-handoff-sky130 check-handoff-sky130-fault
ifdef IS_ECO
LEVEL_RELEASE := check-release $(if $(METAL_ONLY),check-spares-bound-fault) $(if $(HANDOFF_RELEASE),check-views handoff $(HANDOFF_RELEASE))
else
LEVEL_RELEASE := check-release check-views handoff $(HANDOFF_RELEASE) $(if $(filter nushagak_sld,$(LEVEL)),$(SKY130_RELEASE)) \
  $(if $(filter nushagak_sld_g140,$(LEVEL)),check-drop-in check-drop-in-fault) check-floorplan
endif

# the levels that carry a metal-only ECO trial
TRIAL_LEVELS := nushagak_sld nushagak_sld_l4

.PHONY: signoff-level
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) signoff-level LEVEL=$$level || status=1; \
	done; \
	for level in $(TRIAL_LEVELS); do \
	  $(MAKE) gds check-release check-spares LEVEL=$$level RUN=trial_base || status=1; \
	  $(MAKE) signoff-level LEVEL=$$level RUN=eco_trial || status=1; \
	  $(MAKE) check-release LEVEL=$$level || status=1; \
	done; \
	$(MAKE) check-gds-merge check-gds-merge-fault check-gds-merge-grade || status=1; \
	exit $$status

signoff-level: $(RUN_DIR)/final.def $(RUN_DIR)/$(LEVEL).gds check-grid check-route check-spares checks $(LEVEL_RELEASE)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_FULL)

# Hand-off views of the final layout, one corner a session, named after the
# level. The slow corner comes last, since its session also writes the LEF
# that make follows. Every level has folders of its own, so that building
# one level's views never touches the other's.
VIEWS := $(RUN_DIR)/views
VIEW_LEF := $(VIEWS)/$(LEVEL).lef
VIEW_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
VIEWS_FAULT = $(CHECKS)/views_fault
HANDOFF := build/handoff/$(LEVEL)$(if $(filter main,$(RUN)),,_$(RUN))

$(eval $(call stamp,$(STAMPS)/views,$(RUN_DIR)/final.def flow/views.tcl constraints/nushagak_sld_views.sdc $(CONSTRAINTS)))

# Sign-off's extraction of the level's layout, for the views and the model
# check. Its stamp holds the content of the final DEF, so that a new layout
# is extracted again, whatever the dates. Sign-off extracts the layout that
# its configuration names: run main's for the level's configuration, the
# ECO run's for the ECO configuration.
VIEW_SIGNOFF := build/signoff/handoff_$(LEVEL)$(if $(IS_ECO),_$(RUN))

$(eval $(call stamp,$(STAMPS)/extraction,$(RUN_DIR)/final.def $(SIGNOFF_CONFIG)))

$(VIEW_SIGNOFF)/report.json: $(STAMPS)/extraction $(RUN_DIR)/final.def
	rm -rf $(VIEW_SIGNOFF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only parasitics --out $(VIEW_SIGNOFF)

$(VIEW_LEF): $(STAMPS)/views $(RUN_DIR)/final.def $(VIEW_SIGNOFF)/report.json
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  FLOW_RUN=$(RUN_DIR) VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_SIGNOFF)/parasitics/$$corner.spef \
	    $(call layout,flow/views.tcl,$(VIEWS)/views_$$corner.log) || exit 1; \
	done

views: $(VIEW_LEF)

# The views read back with the kit and held to the final DEF, and the same
# check on copies of the views: a model without det_valid, an abstract with
# a pin on the wrong layer and no Metal2 obstruction, a netlist with a
# second module, and functional constraints written for the other level.
ifeq ($(TOP),nushagak_sld)
FAULT_MODULE := drift_lane
FAULT_DESIGN := nushagak_sld_l4
else
FAULT_MODULE := nushagak_sld
FAULT_DESIGN := nushagak_sld
endif

check-views: $(VIEW_LEF) checks/views.tcl
	VIEWS=$(VIEWS) LAYOUT_DEF=$(RUN_DIR)/final.def $(OPENROAD) -exit checks/views.tcl 2>&1 | tee $(VIEWS)/check_views.log; \
	  exit $${PIPESTATUS[0]}

check-views-fault: $(VIEW_LEF) checks/views.tcl tests/cases/drop_liberty_pin.py tests/cases/alter_lef.py \
  tests/cases/add_module.py tests/cases/other_level_sdc.py
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	for file in $(VIEWS)/$(LEVEL)[._]*; do ln -s $$(realpath $$file) $(VIEWS_FAULT)/; done
	rm $(addprefix $(VIEWS_FAULT)/$(LEVEL),_slow_1p08V_125C.lib .lef .v _func.sdc)
	python3 tests/cases/drop_liberty_pin.py $(VIEWS)/$(LEVEL)_slow_1p08V_125C.lib det_valid \
	  $(VIEWS_FAULT)/$(LEVEL)_slow_1p08V_125C.lib
	python3 tests/cases/alter_lef.py $(VIEW_LEF) det_valid Metal4 Metal2 $(VIEWS_FAULT)/$(LEVEL).lef
	python3 tests/cases/add_module.py $(VIEWS)/$(LEVEL).v $(FAULT_MODULE) $(VIEWS_FAULT)/$(LEVEL).v
	python3 tests/cases/other_level_sdc.py $(VIEWS)/$(LEVEL)_func.sdc $(FAULT_DESIGN) $(VIEWS_FAULT)/$(LEVEL)_func.sdc
	@if VIEWS=$(VIEWS_FAULT) LAYOUT_DEF=$(RUN_DIR)/final.def $(OPENROAD) -exit checks/views.tcl > $(VIEWS_FAULT)/check_views.log 2>&1; then \
	  echo "check-views passed faulty views"; exit 1; \
	fi
	ports=$$(sed -n '/^PINS /,/^END PINS/p' $(RUN_DIR)/final.def | grep -c 'USE SIGNAL'); \
	  grep "FAIL slow_1p08V_125C Liberty: $$((ports - 1)) of $$ports ports, missing det_valid$$" $(VIEWS_FAULT)/check_views.log
	grep 'FAIL LEF: pin layers .*det_valid Metal4 in the LEF, Metal3 in the DEF' $(VIEWS_FAULT)/check_views.log
	grep 'FAIL LEF: obstructions cover .*, not on Metal2$$' $(VIEWS_FAULT)/check_views.log
	grep 'FAIL $(LEVEL).v: 2 modules ($(TOP), $(FAULT_MODULE)), not $(TOP) alone' $(VIEWS_FAULT)/check_views.log
	grep 'FAIL func SDC: current design $(FAULT_DESIGN), not $(TOP)$$' $(VIEWS_FAULT)/check_views.log
	grep 'FAIL func SDC: [0-9]* object names, [1-9][0-9]* not in the netlist' $(VIEWS_FAULT)/check_views.log
	@grep 'FAIL' $(VIEWS_FAULT)/check_views.log

# The speed grade's abstract against the eight-lane block's released one, so
# that a chip can swap the grades without a change to its floorplan: macro,
# size, pins, layers, shapes and obstructions alike. The reference is first
# held to its view list. The same check then runs on a copy with one pin
# moved by one track.
DROP_IN_REFERENCE := build/handoff/nushagak_sld
DROP_IN_FAULT = $(CHECKS)/drop_in_fault

.PHONY: check-drop-in check-drop-in-fault
check-drop-in: $(VIEW_LEF) checks/abstract_match.py checks/handoff_list.py
	python3 checks/handoff_list.py check runs/nushagak_sld_views.sha256 $(DROP_IN_REFERENCE)
	python3 checks/abstract_match.py $(DROP_IN_REFERENCE)/nushagak_sld.lef $(VIEW_LEF) | tee $(VIEWS)/check_drop_in.log; \
	  exit $${PIPESTATUS[0]}

check-drop-in-fault: $(VIEW_LEF) checks/abstract_match.py tests/cases/move_lef_pin.py
	rm -rf $(DROP_IN_FAULT) && mkdir -p $(DROP_IN_FAULT)
	python3 tests/cases/move_lef_pin.py $(VIEW_LEF) det_valid 0.48 $(DROP_IN_FAULT)/$(LEVEL).lef
	@if python3 checks/abstract_match.py $(DROP_IN_REFERENCE)/nushagak_sld.lef $(DROP_IN_FAULT)/$(LEVEL).lef \
	    > $(DROP_IN_FAULT)/check.log 2>&1; then \
	  echo "check-drop-in passed an abstract with a moved pin"; exit 1; \
	fi
	grep 'FAIL pin det_valid' $(DROP_IN_FAULT)/check.log
	grep 'ABSTRACT MATCH FAIL' $(DROP_IN_FAULT)/check.log

# Timing models against sign-off timing of the routed block, each corner
# and each side in a session of its own, on the level's extraction.
# MODEL_SIGNOFF may name a whole sign-off run of the same layout instead.
MODEL_SIGNOFF := $(VIEW_SIGNOFF)
MODEL_CHECK := $(VIEWS)/model_check
MODEL_FAULT = $(CHECKS)/model_fault

.PHONY: model-check model-check-fault integration-figures

# $(call model_table,SIDE,CORNER,SETTINGS,FOLDER)
model_table = SIDE=$(1) CORNER=$(2) $(3) OUTPUT=$(4)/$(1)_$(2).tsv \
  $(OPENROAD) -threads $(THREADS) -exit checks/model_against_block.tcl > $(4)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(4)/$(1)_$(2).log; exit 1; }
block_settings = DATABASE=$(MODEL_SIGNOFF)/layout/final.odb SPEF=$(MODEL_SIGNOFF)/parasitics/$(1).spef
model_settings = LIBERTY=$(2)/$(LEVEL)_$(1).lib LEF=$(VIEW_LEF)

# $(call model_compare,TABLES OF THE SLOW MODEL,LOG)
model_compare = python3 checks/model_against_block.py \
  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(MODEL_CHECK)/block_$(corner).tsv \
    $(if $(filter slow%,$(corner)),$(1),$(MODEL_CHECK))/model_$(corner).tsv) \
  --layout $(RUN_DIR)/final.def --report $(MODEL_SIGNOFF)/report.json --run "run $(RUN), $(MODEL_SIGNOFF)" > $(2)

model-check: $(VIEW_LEF) $(MODEL_SIGNOFF)/report.json checks/model_against_block.tcl checks/model_against_block.py
	rm -rf $(MODEL_CHECK) && mkdir -p $(MODEL_CHECK)
	for corner in $(VIEW_CORNERS); do \
	  $(call model_table,block,$$corner,$(call block_settings,$$corner),$(MODEL_CHECK)); \
	  $(call model_table,model,$$corner,$(call model_settings,$$corner,$(VIEWS)),$(MODEL_CHECK)); \
	done
	$(call model_compare,$(MODEL_CHECK),$(MODEL_CHECK)/model_check.log); status=$$?; \
	  cat $(MODEL_CHECK)/model_check.log; exit $$status

# the same with the slow model's det_valid made 0.1 ns faster
model-check-fault: model-check tests/cases/faster_liberty_arc.py
	rm -rf $(MODEL_FAULT) && mkdir -p $(MODEL_FAULT)
	python3 tests/cases/faster_liberty_arc.py $(VIEWS)/$(LEVEL)_slow_1p08V_125C.lib det_valid rising_edge 0.1 \
	  $(MODEL_FAULT)/$(LEVEL)_slow_1p08V_125C.lib
	$(call model_table,model,slow_1p08V_125C,$(call model_settings,slow_1p08V_125C,$(MODEL_FAULT)),$(MODEL_FAULT))
	@if $(call model_compare,$(MODEL_FAULT),$(MODEL_FAULT)/model_check.log); then \
	  echo "model-check passed a model whose det_valid is 0.1 ns early"; exit 1; \
	fi
	grep 'FAIL slow_1p08V_125C det_valid latest output' $(MODEL_FAULT)/model_check.log
	grep 'MODEL CHECK FAIL' $(MODEL_FAULT)/model_check.log

# figures of the integration notes, from the views, the scan chains and the
# level's whole sign-off run of the same layout
INTEGRATION := build/integration/$(LEVEL)/$(RUN)

# An ECO run keeps the base run's chains, which its own scan shift check
# traces again in the routed netlist.
SCAN_CHAINS := $(if $(IS_ECO),$(BASE_RUN_DIR),$(RUN_DIR))/scan_chains.txt

integration-figures: $(VIEW_LEF) checks/integration_figures.py
	@mkdir -p $(INTEGRATION)
	set -o pipefail; python3 checks/integration_figures.py --layout $(RUN_DIR)/final.def --lef $(VIEW_LEF) \
	  --chains $(SCAN_CHAINS) --report $(SIGNOFF_FULL)/report.json --run "run $(RUN)" \
	  | tee $(INTEGRATION)/figures.rst

# GDS and checked views for the chip
handoff: $(RUN_DIR)/$(LEVEL).gds check-views model-check
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(RUN_DIR)/$(LEVEL).gds $(HANDOFF)/
	cp $(addprefix $(VIEWS)/$(LEVEL),.lef .v _power.v _func.sdc _shift.sdc) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) $(HANDOFF)/
	python3 flow/spare_list.py $(RUN_DIR)/final.def $(HANDOFF)/$(LEVEL)_spares.txt

# The list that holds the released run's views: bare file names and their
# digests, checked inside the folder that it is given, the hand-off folder by
# default, or a copy that the chip received (make check-handoff
# HANDOFF_FOLDER=PATH). The check compares names both ways; a file named in
# the note beside the list, with its reason, is checked for presence only.
RELEASE_SUFFIX := $(if $(filter main,$(RELEASE_RUN)),,_$(RELEASE_RUN))
VIEW_LIST := runs/$(LEVEL)$(RELEASE_SUFFIX)_views.sha256
ifeq ($(origin HANDOFF_FOLDER),undefined)
HANDOFF_DEFAULT := 1
endif
HANDOFF_BUILT := $(if $(HANDOFF_DEFAULT),$(if $(filter $(RUN),$(RELEASE_RUN)),handoff))
HANDOFF_FOLDER ?= build/handoff/$(LEVEL)$(RELEASE_SUFFIX)
HANDOFF_FAULT = $(CHECKS)/handoff_fault

# the sky130 reference netlist, held in the same way
SKY130_HANDOFF := build/handoff/nushagak_sld_sky130
SKY130_VIEW_LIST := runs/nushagak_sld_sky130_views.sha256
ifeq ($(origin SKY130_FOLDER),undefined)
SKY130_BUILT := handoff-sky130
endif
SKY130_FOLDER ?= $(SKY130_HANDOFF)

.PHONY: view-list check-handoff check-handoff-fault handoff-sky130 view-list-sky130 check-handoff-sky130 check-handoff-sky130-fault
view-list: handoff checks/handoff_list.py
	@test "$(RUN)" = "$(RELEASE_RUN)" || { echo "$@: run $(RUN) is not the released run $(RELEASE_RUN) of $(LEVEL)"; exit 1; }
	python3 checks/handoff_list.py write $(HANDOFF) $(VIEW_LIST)

# the project's own folder is built first, and only for the released run
released_views = $(if $(HANDOFF_DEFAULT),@test "$(RUN)" = "$(RELEASE_RUN)" || \
  { echo "$@: run $(RUN) is not the released run $(RELEASE_RUN) of $(LEVEL)"; exit 1; })

check-handoff: $(HANDOFF_BUILT) checks/handoff_list.py
	$(released_views)
	python3 checks/handoff_list.py check $(VIEW_LIST) $(HANDOFF_FOLDER)

# $(call handoff_links,FOLDER,LEFT OUT): a folder of links to the released
# views, but for those left out
handoff_links = rm -rf $(1) && mkdir -p $(1) && \
  for file in $(HANDOFF_FOLDER)/*; do \
    case " $(2) " in *" $${file\#\#*/} "*) ;; *) ln -s "$$(realpath $$file)" $(1)/ ;; esac; \
  done

# $(call handoff_fails,LIST,FOLDER,CASE,OPTIONS): the check must fail
handoff_fails = if python3 checks/handoff_list.py check $(4) $(1) $(2) > $(2).log 2>&1; then \
    echo "check-handoff passed $(3)"; exit 1; \
  fi

# the same on copies: an altered LEF, a missing fast SPEF, an extra Liberty
# file, an empty list, a missing file that a note names as not held, a copy
# in another folder with its GDS truncated, and a SPEF with a dated line,
# which passes only as an earlier copy
check-handoff-fault: $(HANDOFF_BUILT) checks/handoff_list.py
	$(released_views)
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	$(call handoff_links,$(HANDOFF_FAULT)/altered,$(LEVEL).lef)
	sed '0,/PIN det_valid/ s//PIN det_valix/' $(HANDOFF_FOLDER)/$(LEVEL).lef > $(HANDOFF_FAULT)/altered/$(LEVEL).lef
	@$(call handoff_fails,$(VIEW_LIST),$(HANDOFF_FAULT)/altered,an altered LEF)
	grep '^FAILED $(LEVEL).lef: content differs from the list$$' $(HANDOFF_FAULT)/altered.log
	$(call handoff_links,$(HANDOFF_FAULT)/missing,$(LEVEL)_fast_1p32V_m40C.spef)
	@$(call handoff_fails,$(VIEW_LIST),$(HANDOFF_FAULT)/missing,a missing SPEF)
	grep '^MISSING $(LEVEL)_fast_1p32V_m40C.spef$$' $(HANDOFF_FAULT)/missing.log
	$(call handoff_links,$(HANDOFF_FAULT)/extra,)
	cp $(HANDOFF_FOLDER)/$(LEVEL)_slow_1p08V_125C.lib $(HANDOFF_FAULT)/extra/$(LEVEL)_slow_1p08V_125C_old.lib
	@$(call handoff_fails,$(VIEW_LIST),$(HANDOFF_FAULT)/extra,an extra Liberty file)
	grep '^UNLISTED $(LEVEL)_slow_1p08V_125C_old.lib$$' $(HANDOFF_FAULT)/extra.log
	$(call handoff_links,$(HANDOFF_FAULT)/empty,)
	: > $(HANDOFF_FAULT)/empty.sha256
	@$(call handoff_fails,$(HANDOFF_FAULT)/empty.sha256,$(HANDOFF_FAULT)/empty,an empty list)
	grep '^HANDOFF LIST FAIL: $(HANDOFF_FAULT)/empty.sha256 holds no digest$$' $(HANDOFF_FAULT)/empty.log
	$(call handoff_links,$(HANDOFF_FAULT)/noted,$(LEVEL)_spares.txt)
	grep -v ' $(LEVEL)_spares.txt$$' $(VIEW_LIST) > $(HANDOFF_FAULT)/noted.sha256
	echo '$(LEVEL)_spares.txt: a note of the fault case' > $(HANDOFF_FAULT)/noted.notes
	@$(call handoff_fails,$(HANDOFF_FAULT)/noted.sha256,$(HANDOFF_FAULT)/noted,a missing file that is not held)
	grep '^MISSING $(LEVEL)_spares.txt (not held: a note of the fault case)$$' $(HANDOFF_FAULT)/noted.log
	cp -rL $(HANDOFF_FOLDER) $(HANDOFF_FAULT)/received
	python3 checks/handoff_list.py check $(VIEW_LIST) $(HANDOFF_FAULT)/received > $(HANDOFF_FAULT)/received_whole.log
	truncate --size=-1000 $(HANDOFF_FAULT)/received/$(LEVEL).gds
	@$(call handoff_fails,$(VIEW_LIST),$(HANDOFF_FAULT)/received,a received copy with its GDS truncated)
	grep '^FAILED $(LEVEL).gds: content differs from the list$$' $(HANDOFF_FAULT)/received.log
	grep -c '^OK ' $(HANDOFF_FAULT)/received.log
	$(call handoff_links,$(HANDOFF_FAULT)/earlier,$(LEVEL)_typ_1p20V_25C.spef)
	sed '0,/^\*DATE .*/ s//*DATE "20:58:22 Saturday December 26, 2026"/' $(HANDOFF_FOLDER)/$(LEVEL)_typ_1p20V_25C.spef \
	  > $(HANDOFF_FAULT)/earlier/$(LEVEL)_typ_1p20V_25C.spef
	@$(call handoff_fails,$(VIEW_LIST),$(HANDOFF_FAULT)/earlier,a SPEF with a dated line)
	grep '^FAILED $(LEVEL)_typ_1p20V_25C.spef: content differs from the list$$' $(HANDOFF_FAULT)/earlier.log
	python3 checks/handoff_list.py check --earlier-spef $(VIEW_LIST) $(HANDOFF_FAULT)/earlier > $(HANDOFF_FAULT)/earlier_spef.log
	@grep 'HANDOFF LIST FAIL' $(HANDOFF_FAULT)/*.log

handoff-sky130: $(SYNTH_SKY130)/nushagak_sld.v
	rm -rf $(SKY130_HANDOFF) && mkdir -p $(SKY130_HANDOFF)
	cp $(SYNTH_SKY130)/nushagak_sld.v $(SKY130_HANDOFF)/nushagak_sld_sky130.v

view-list-sky130: handoff-sky130 checks/handoff_list.py
	python3 checks/handoff_list.py write $(SKY130_HANDOFF) $(SKY130_VIEW_LIST)

check-handoff-sky130: $(SKY130_BUILT) checks/handoff_list.py
	python3 checks/handoff_list.py check $(SKY130_VIEW_LIST) $(SKY130_FOLDER)

# the same on a netlist with one cell changed and on a folder without it
check-handoff-sky130-fault: $(SKY130_BUILT) checks/handoff_list.py
	rm -rf build/checks/sky130_handoff_fault && mkdir -p build/checks/sky130_handoff_fault/altered build/checks/sky130_handoff_fault/missing
	sed '0,/sky130_fd_sc_hd__buf_2 / s//sky130_fd_sc_hd__buf_4 /' $(SKY130_FOLDER)/nushagak_sld_sky130.v \
	  > build/checks/sky130_handoff_fault/altered/nushagak_sld_sky130.v
	@$(call handoff_fails,$(SKY130_VIEW_LIST),build/checks/sky130_handoff_fault/altered,a changed sky130 netlist)
	grep '^FAILED nushagak_sld_sky130.v: content differs from the list$$' build/checks/sky130_handoff_fault/altered.log
	@$(call handoff_fails,$(SKY130_VIEW_LIST),build/checks/sky130_handoff_fault/missing,a folder without the sky130 netlist)
	grep '^MISSING nushagak_sld_sky130.v$$' build/checks/sky130_handoff_fault/missing.log

clean:
	rm -rf $(BUILD)

# Cells of both levels' GDS held to each other and to the kit's layouts, as a
# chip that places both levels merges them. It reads the GDS files of run
# RUN as they stand and remakes neither, since the other level's GDS has no
# rule at this level.
GDS_MERGE := build/checks/gds_merge
GDS_MERGE_LAYOUTS := build/flow/$(RUN)/nushagak_sld.gds build/flow/nushagak_sld_l4/$(RUN)/nushagak_sld_l4.gds
GDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_MERGE_KIT := $(addprefix --kit ,$(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds)
GDS_MERGE_ALTERED := --grow VIA_via4_5_6000_440_1_2_410_410 --grow sg13g2_inv_1 --move RM_IHPSG13_2P_DEC00
PYTHON_EXE ?= python3

.PHONY: check-gds-merge check-gds-merge-fault check-gds-merge-grade
check-gds-merge: checks/gds_merge.py
	@mkdir -p $(GDS_MERGE)
	$(PYTHON_EXE) checks/gds_merge.py $(GDS_MERGE_KIT) $(GDS_MERGE_LAYOUTS) | tee $(GDS_MERGE)/check.log; \
	  exit $${PIPESTATUS[0]}

# A chip carries one grade of the eight-lane block, whose cells share their
# names, so the speed grade is merged with the four-lane block alone.
GDS_MERGE_GRADE := build/flow/nushagak_sld_g140/$(RUN)/nushagak_sld_g140.gds $(lastword $(GDS_MERGE_LAYOUTS))

check-gds-merge-grade: checks/gds_merge.py
	@mkdir -p $(GDS_MERGE)
	$(PYTHON_EXE) checks/gds_merge.py $(GDS_MERGE_KIT) $(GDS_MERGE_GRADE) | tee $(GDS_MERGE)/check_grade.log; \
	  exit $${PIPESTATUS[0]}

# the same with a four-lane copy in which a via cell that the eight-lane GDS
# also holds and one standard cell are grown and one instance in the SRAM is
# moved, and with a truncated copy
check-gds-merge-fault: checks/gds_merge.py tests/cases/alter_gds_cell.py
	@mkdir -p $(GDS_MERGE)
	$(PYTHON_EXE) tests/cases/alter_gds_cell.py $(lastword $(GDS_MERGE_LAYOUTS)) \
	  $(GDS_MERGE)/nushagak_sld_l4_altered.gds $(GDS_MERGE_ALTERED)
	@if $(PYTHON_EXE) checks/gds_merge.py $(GDS_MERGE_KIT) $(firstword $(GDS_MERGE_LAYOUTS)) \
	    $(GDS_MERGE)/nushagak_sld_l4_altered.gds > $(GDS_MERGE)/fault.log 2>&1; then \
	  echo "check-gds-merge passed a four-lane GDS with altered cells"; exit 1; \
	fi
	grep 'CLASH VIA_via4_5_6000_440_1_2_410_410: nushagak_sld_l4_altered differs from nushagak_sld in shapes' $(GDS_MERGE)/fault.log
	grep 'CLASH sg13g2_inv_1: nushagak_sld_l4_altered differs from nushagak_sld in shapes' $(GDS_MERGE)/fault.log
	grep 'CLASH sg13g2_inv_1: nushagak_sld_l4_altered differs from the kit.s layout' $(GDS_MERGE)/fault.log
	grep 'CLASH RM_IHPSG13_2P_DEC00: nushagak_sld_l4_altered differs from nushagak_sld in instances' $(GDS_MERGE)/fault.log
	head -c 1000000 $(lastword $(GDS_MERGE_LAYOUTS)) > $(GDS_MERGE)/nushagak_sld_l4_truncated.gds
	@if $(PYTHON_EXE) checks/gds_merge.py $(GDS_MERGE_KIT) $(firstword $(GDS_MERGE_LAYOUTS)) \
	    $(GDS_MERGE)/nushagak_sld_l4_truncated.gds > $(GDS_MERGE)/truncated.log 2>&1; then \
	  echo "check-gds-merge passed a truncated GDS"; exit 1; \
	fi
	grep 'GDS MERGE FAIL cannot read .*nushagak_sld_l4_truncated.gds' $(GDS_MERGE)/truncated.log
	@grep 'GDS MERGE FAIL' $(GDS_MERGE)/fault.log

include tools/checks.mk

# function at every level: the README's test command
.PHONY: test test-level
test:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) test-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

test-level: $(if $(COPY),eco-copy)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/test_$(LEVEL)$(if $(IS_ECO),_$(RUN))

# flow slack against sign-off slack at the worst endpoints of the functional
# mode, for a finished run and the sign-off run of its layout; it reads only
# files that exist and remakes none of them
SIGNOFF_OUT ?= $(SIGNOFF_FULL)
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics
CORRELATION := $(patsubst build/flow%,build/correlation%,$(BUILD))/$(RUN)

# $(call correlation_timing,CHECK,CORNER,SPEF,SIDE): one corner in the sign-off timer
correlation_timing = CORRELATION=$(CORRELATION) CHECK=$(1) CORNER=$(2) SPEF=$(3) SIDE=$(4) DEF=$(RUN_DIR)/final.def \
  $(OPENROAD) -threads $(THREADS) -exit checks/correlation_signoff.tcl > $(CORRELATION)/$(4)_$(1).log 2>&1

.PHONY: correlation
correlation: $(RUN_DIR)/final.odb $(SIGNOFF_OUT)/report.json $(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
  $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef flow/correlation.tcl checks/correlation_signoff.tcl checks/correlation_table.py
	@mkdir -p $(CORRELATION)
	FLOW_RUN=$(RUN_DIR) CORRELATION=$(CORRELATION) $(call layout,flow/correlation.tcl,$(CORRELATION)/flow.log)
	$(call correlation_timing,setup,slow_1p08V_125C,$(SIGNOFF_SPEF)/slow_1p08V_125C.spef,signoff)
	$(call correlation_timing,hold,fast_1p32V_m40C,$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef,signoff)
	$(call correlation_timing,setup,slow_1p08V_125C,$(CORRELATION)/flow_nominal.spef,flow_wires_nominal)
	$(call correlation_timing,hold,fast_1p32V_m40C,$(CORRELATION)/flow_nominal.spef,flow_wires_nominal)
	$(call correlation_timing,setup,slow_1p08V_125C,$(CORRELATION)/flow_slow.spef,flow_wires_scaled)
	$(call correlation_timing,hold,fast_1p32V_m40C,$(CORRELATION)/flow_fast.spef,flow_wires_scaled)
	FLOW_RUN=$(RUN_DIR) CORRELATION=$(CORRELATION) OTHER=signoff $(call layout,flow/correlation.tcl,$(CORRELATION)/flow_paths.log)
	python3 checks/correlation_table.py $(CORRELATION) --report $(SIGNOFF_OUT)/report.json \
	  --def $(RUN_DIR)/final.def --output $(CORRELATION)/correlation.rst

# one path in full from a port to a pin, timed as the correlation times
# sign-off's side (FROM=port TO=pin, PATH_CHECK=setup or hold)
PATH_CHECK ?= setup
PATH_CORNER = $(if $(filter hold,$(PATH_CHECK)),fast_1p32V_m40C,slow_1p08V_125C)

.PHONY: named-path
named-path: $(RUN_DIR)/final.def $(SIGNOFF_SPEF)/$(PATH_CORNER).spef checks/correlation_signoff.tcl
	@mkdir -p $(CORRELATION)
	PATH_FROM='$(FROM)' PATH_TO='$(TO)' \
	  $(call correlation_timing,$(PATH_CHECK),$(PATH_CORNER),$(SIGNOFF_SPEF)/$(PATH_CORNER).spef,path)
	grep -A200 '^Startpoint' $(CORRELATION)/path_$(PATH_CHECK).txt | grep -m 1 'slack'

# the worst slack of each path class, on a flow stage's database as the flow
# times it (PATH_STAGE=placed or cts) or on the final layout with a sign-off
# run's extraction, and each SRAM's clock lead with the window in which its
# read and its inputs keep the flow's margin; they read only files that
# exist and remake none of them
TIMING_CLASSES := $(patsubst build/flow%,build/timing%,$(BUILD))/$(RUN)
PATH_STAGE ?=

.PHONY: path-classes sram-window
path-classes: checks/path_classes.tcl
	@mkdir -p $(TIMING_CLASSES)
ifneq ($(PATH_STAGE),)
	FLOW_RUN=$(RUN_DIR) STAGE=$(PATH_STAGE) OUTPUT=$(TIMING_CLASSES)/classes_$(PATH_STAGE).tsv \
	  $(call layout,checks/path_classes.tcl,$(TIMING_CLASSES)/classes_$(PATH_STAGE).log)
	grep -v '^\[' $(TIMING_CLASSES)/classes_$(PATH_STAGE).log | grep -E '^[a-z_]+ +(setup|hold) '
else
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	  DEF=$(RUN_DIR)/final.def SPEF=$(SIGNOFF_SPEF)/$$spef.spef CORNER=$$corner \
	    OUTPUT=$(TIMING_CLASSES)/classes_signoff_$$corner.tsv \
	    $(OPENROAD) -threads $(THREADS) -exit checks/path_classes.tcl > $(TIMING_CLASSES)/classes_signoff_$$corner.log 2>&1 \
	    || { tail -5 $(TIMING_CLASSES)/classes_signoff_$$corner.log; exit 1; }; \
	  grep -E '^[a-z_]+ +(setup|hold) ' $(TIMING_CLASSES)/classes_signoff_$$corner.log; \
	done
endif

sram-window: checks/sram_window.tcl
	@mkdir -p $(TIMING_CLASSES)
	DEF=$(RUN_DIR)/final.def SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  SDC=$(call design_sdc,$(DESIGN)) OUTPUT=$(TIMING_CLASSES)/sram_window.tsv \
	  $(OPENROAD) -threads $(THREADS) -exit checks/sram_window.tcl > $(TIMING_CLASSES)/sram_window.log 2>&1 \
	  || { tail -5 $(TIMING_CLASSES)/sram_window.log; exit 1; }
	sed -n '/^instance/,$$p' $(TIMING_CLASSES)/sram_window.log

# power by group, unit and SRAM from a sign-off run's power report; it reads
# only files that exist and remakes none of them
POWER_BREAKDOWN := $(patsubst build/flow%,build/power%,$(BUILD))

.PHONY: power-breakdown
power-breakdown: checks/power_breakdown.py
	@mkdir -p $(POWER_BREAKDOWN)
	set -o pipefail; python3 checks/power_breakdown.py $(SIGNOFF_OUT) | tee $(POWER_BREAKDOWN)/breakdown.rst
