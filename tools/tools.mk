# commands of synthesis, layout, simulation, equivalence, pictures and sign-off
THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

# $(call synthesize,KIT,FOLDER,DESIGN JSON)
synthesize = THREADS=$(THREADS) DESIGN_TOP="$(call design_field,$(3),top)" DESIGN_SDC="$(call design_sdc,$(3))" \
  DESIGN_FILES="$(call design_field,$(3),files)" DESIGN_DEFINES="$(call design_field,$(3),defines)" $(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# $(call layout,SCRIPT,LOG): a flow stage in the place-and-route tool
layout = $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# pictures come from the open tool, which reads the stage's DEF
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(1) > $(2) 2>&1
