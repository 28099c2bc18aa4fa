CHECKS := $(patsubst build/flow%,build/checks%,$(BUILD))$(if $(IS_ECO),/$(RUN))

# the level's files and defines, for simulation and the equivalence reference
IHP_RTL = $(RTL)
LEVEL_DEFINES = $(addprefix -D,$(call design_field,$(DESIGN),defines))
IHP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_MODELS := $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_CELL_MODELS)/sg13g2_udp.v $(IHP_CELL_MODELS)/sg13g2_stdcell.v
IHP_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: checks checks-fault four-state four-state-fault scan-shift scan-shift-fault sky130-reference \
  sky130-reference-fault sky130-signoff equivalence equivalence-synthesized equivalence-placed \
  equivalence-routed equivalence-fault tools-present

checks: four-state scan-shift equivalence $(if $(IS_ECO),,$(if $(filter nushagak_sld,$(LEVEL)),sky130-reference))
checks-fault: four-state-fault scan-shift-fault sky130-reference-fault equivalence-fault

# synthesis, layout, simulation and equivalence tools on the path
tools-present:
	@missing=""; \
	for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools not found:$$missing" >&2; exit 1; fi; \
	echo "tools present: $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)"

# four-state simulation from an unknown start, RTL then the synthesized netlist
FOUR_STATE := $(CHECKS)/four_state

# $(call four_state,NAME,DESIGN FILES)
four_state = mkdir -p $(FOUR_STATE) && \
  printf '%s\n' $(2) $(IHP_MODELS) tb/four_state_tb.sv > $(FOUR_STATE)/$(1).f && \
  $(POPPY) sim -f $(FOUR_STATE)/$(1).f -DFUNCTIONAL $(LEVEL_DEFINES) -nospecify --top four_state_tb --seed 1 \
    > $(FOUR_STATE)/$(1).log 2>&1

# An ECO run simulates its routed netlist as well.
four-state: $(NETLIST) tb/four_state_tb.sv $(if $(IS_ECO),$(CHECKS)/scan_shift/placed.v)
	$(call four_state,rtl,$(IHP_RTL)) || { tail -20 $(FOUR_STATE)/rtl.log; exit 1; }
	grep 'FOUR-STATE PASS' $(FOUR_STATE)/rtl.log
	$(call four_state,netlist,$(NETLIST)) || { tail -20 $(FOUR_STATE)/netlist.log; exit 1; }
	grep 'FOUR-STATE PASS' $(FOUR_STATE)/netlist.log
ifdef IS_ECO
	$(call four_state,routed,$(SCAN_SHIFT)/placed.v) || { tail -20 $(FOUR_STATE)/routed.log; exit 1; }
	grep 'FOUR-STATE PASS' $(FOUR_STATE)/routed.log
endif

four-state-fault: $(NETLIST) tb/four_state_tb.sv
	@mkdir -p $(FOUR_STATE)
	python3 tests/cases/unreset_output.py $< det_valid $(FOUR_STATE)/unreset_det_valid.v
	@if $(call four_state,fault,$(FOUR_STATE)/unreset_det_valid.v); then \
	  echo "four-state passed a netlist whose det_valid has no reset"; exit 1; \
	fi
	grep -m 2 'unknown det_valid' $(FOUR_STATE)/fault.log
	grep 'FOUR-STATE FAIL' $(FOUR_STATE)/fault.log

# scan shift through every chain of the placed, stitched netlist at 25 MHz
SCAN_SHIFT := $(CHECKS)/scan_shift

# the chains as placed, or for an ECO run as routed
SCAN_SHIFT_DEF := $(if $(IS_ECO),$(RUN_DIR)/final.def,$(RUN_DIR)/placed.def)

$(SCAN_SHIFT)/placed.v: $(if $(IS_ECO),$(RUN_DIR)/final.def,$(RUN_DIR)/placed.odb) checks/def_to_verilog.tcl
	@mkdir -p $(@D)
	DEF=$(SCAN_SHIFT_DEF) VERILOG=$@ $(OPENROAD) -exit checks/def_to_verilog.tcl > $(SCAN_SHIFT)/def_to_verilog.log 2>&1

# $(call scan_shift,NAME,NETLIST): trace the chains, then shift through them
scan_shift = python3 checks/scan_chains.py $(2) --arguments $(SCAN_SHIFT)/$(1).args > $(SCAN_SHIFT)/$(1)_chains.txt; \
  status=$$?; cat $(SCAN_SHIFT)/$(1)_chains.txt; [ $$status -eq 0 ] && \
  printf '%s\n' $(2) $(IHP_MODELS) tb/scan_shift_tb.sv > $(SCAN_SHIFT)/$(1).f && \
  $(POPPY) sim -f $(SCAN_SHIFT)/$(1).f -f $(SCAN_SHIFT)/$(1).args -DFUNCTIONAL $(LEVEL_DEFINES) -nospecify \
    --top scan_shift_tb --seed 1 > $(SCAN_SHIFT)/$(1).log 2>&1

scan-shift: $(SCAN_SHIFT)/placed.v tb/scan_shift_tb.sv checks/scan_chains.py
	$(call scan_shift,placed,$<) || { tail -20 $(SCAN_SHIFT)/placed.log; exit 1; }
	grep '^chain .* flops' $(SCAN_SHIFT)/placed.log
	grep 'SCAN SHIFT PASS' $(SCAN_SHIFT)/placed.log

scan-shift-fault: $(SCAN_SHIFT)/placed.v tb/scan_shift_tb.sv checks/scan_chains.py
	python3 tests/cases/break_chain.py $< $(SCAN_SHIFT)/held_chain.v --mode hold --chain 3
	@if $(call scan_shift,held_chain,$(SCAN_SHIFT)/held_chain.v); then \
	  echo "scan-shift passed a chain with a flop that does not shift"; exit 1; \
	fi
	grep 'chain 3 does not reproduce' $(SCAN_SHIFT)/held_chain.log
	python3 tests/cases/break_chain.py $< $(SCAN_SHIFT)/cut_chain.v --mode cut --chain 5
	@if $(call scan_shift,cut_chain,$(SCAN_SHIFT)/cut_chain.v); then \
	  echo "scan-shift passed a chain cut in the middle"; exit 1; \
	fi
	grep 'FAIL chain 5' $(SCAN_SHIFT)/cut_chain_chains.txt

# sky130 reference: mapped cells only, and every testbench run on the netlist at latency 23
SKY130_REFERENCE := $(CHECKS)/sky130_reference
SKY130_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_DESIGN := designs/nushagak_sld_sky130.json
SKY130_LATENCY := 23
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SKY130_DESIGN)'))['bench']['files']))")

# The kit's SRAM model prints every access, so the testbench runs with a
# copy that has VERBOSE at 0.
$(SKY130_REFERENCE)/$(SKY130_SRAM).v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SKY130_SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# $(call sky130_bench,NETLIST,FOLDER,RUNS): each run's log and exit status in FOLDER
sky130_bench = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(SKY130_CELL_MODELS)/primitives.v $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v \
    $(SKY130_REFERENCE)/$(SKY130_SRAM).v $(1) $(BENCH_FILES) > $(2)/sim.f && \
  python3 -c "import json; print('\n'.join(json.load(open('$(SKY130_DESIGN)'))['bench']['plusargs']))" \
    | grep -E '$(3)' > $(2)/runs.txt && \
  while read -r arguments; do \
    name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
    $(POPPY) sim -f $(2)/sim.f -DFUNCTIONAL -DUNIT_DELAY= --top nushagak_sld_tb --seed 1 \
      $$arguments +period_ns=7.692 > $(2)/$$name.log 2>&1; \
    echo $$? > $(2)/$$name.log.status; \
    tail -n 1 $(2)/$$name.log.status | sed "s/^/$$name: exit /"; \
  done < $(2)/runs.txt

sky130-reference: $(SYNTH_SKY130)/nushagak_sld.v $(SKY130_REFERENCE)/$(SKY130_SRAM).v checks/sky130_cells.py checks/bench_results.py
	python3 checks/sky130_cells.py $< --liberty $(SKY130_LIBERTY) --macro $(SKY130_SRAM)
	$(call sky130_bench,$<,$(SKY130_REFERENCE)/runs,.)
	python3 checks/bench_results.py --latency $(SKY130_LATENCY) $(SKY130_REFERENCE)/runs/*.log

sky130-reference-fault: $(SYNTH_SKY130)/nushagak_sld.v $(SKY130_REFERENCE)/$(SKY130_SRAM).v checks/sky130_cells.py checks/bench_results.py
	python3 tests/cases/unmapped_cell.py $< $(SKY130_REFERENCE)/unmapped.v
	@if python3 checks/sky130_cells.py $(SKY130_REFERENCE)/unmapped.v --liberty $(SKY130_LIBERTY) \
	    --macro $(SKY130_SRAM) > $(SKY130_REFERENCE)/unmapped.txt; then \
	  echo "sky130-reference passed an unmapped instance"; exit 1; \
	fi
	grep FAIL $(SKY130_REFERENCE)/unmapped.txt
	python3 tests/cases/unreset_output.py $< det_valid $(SKY130_REFERENCE)/unreset_det_valid.v
	$(call sky130_bench,$(SKY130_REFERENCE)/unreset_det_valid.v,$(SKY130_REFERENCE)/fault_runs,workload)
	@if python3 checks/bench_results.py --latency $(SKY130_LATENCY) $(SKY130_REFERENCE)/fault_runs/*.log \
	    > $(SKY130_REFERENCE)/fault_runs.txt; then \
	  echo "sky130-reference passed a netlist whose det_valid has no reset"; exit 1; \
	fi
	grep FAIL $(SKY130_REFERENCE)/fault_runs.txt

# what sign-off can judge of a netlist that is never laid out
sky130-signoff: $(SYNTH_SKY130)/nushagak_sld.v
	$(SIGNOFF) run signoff/nushagak_sld_sky130.toml --only design,bench,gatesim,size,goals --out build/signoff/sky130

# equivalence as a chain: the synthesized netlist against the RTL, then the
# placed netlist against the synthesized one and the routed against the placed
EQUIVALENCE := $(CHECKS)/equivalence
EQUIVALENCE_WALL_S ?= 1800

empty :=
space := $(empty) $(empty)
comma := ,

define equivalence_common
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(IHP_LIBERTY))]
clock: ['clk_core', 'clk_ring']
control_rule: off
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $(EQUIVALENCE_WALL_S)
threads: $(THREADS)
endef

define equivalence_rtl_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
constants: {scan_en: 0}
hints: ['in/stages']
$(equivalence_common)
endef

# Layout keeps every register and its name, so the layout netlists are
# compared register by register, which takes seconds. Against the RTL the
# routed netlist took 12 to 27 minutes, because the synthesis hints no
# longer decide the registers whose inputs repair has rebuffered.
define equivalence_netlist_job
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
registers: paired
$(equivalence_common)
endef
export equivalence_rtl_job equivalence_netlist_job

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
# $(call equivalence_run,FOLDER,JOB,EXTRA JOB LINE)
equivalence_run = printf '%s\n' "$$$(2)" $(3) > $(1)/job.yaml && \
  (cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1)

# $(call equivalence_synthesized,NETLIST,FOLDER)
equivalence_synthesized = rm -rf $(2) && mkdir -p $(2)/in && \
  $(GATESYN) ref --top $(TOP) $(LEVEL_DEFINES) $(addprefix --lib ,$(IHP_LIBERTY)) --remove-port scan_out \
    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(IHP_RTL) > $(2)/ref.log 2>&1 && \
  python3 checks/remove_output.py $(1) scan_out $(2)/in/netlist.v && \
  cp -r $(SYNTH_IHP)/stages $(2)/in/stages && \
  $(call equivalence_run,$(2),equivalence_rtl_job)

# The synthesized netlist has no scan flops, so scan_out is taken off both
# netlists and scan_en is held low.
# $(call equivalence_placed,NETLIST,FOLDER)
equivalence_placed = rm -rf $(2) && mkdir -p $(2)/in && \
  python3 checks/remove_output.py $(NETLIST) scan_out $(2)/in/golden.v && \
  python3 checks/remove_output.py $(1) scan_out $(2)/in/netlist.v && \
  $(call equivalence_run,$(2),equivalence_netlist_job,'constants: {scan_en: 0}')

# $(call equivalence_routed,NETLIST,FOLDER): scan ports included
equivalence_routed = rm -rf $(2) && mkdir -p $(2)/in && \
  cp $(SCAN_SHIFT)/placed.v $(2)/in/golden.v && cp $(1) $(2)/in/netlist.v && \
  $(call equivalence_run,$(2),equivalence_netlist_job)

# $(call equivalence_fault,RUN,FOLDER,FAULT): only exit 1, not equivalent, passes
equivalence_fault = $(1); status=$$?; tail -3 $(2)/eqcheck.out; \
  if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on $(3), not 1"; exit 1; fi; \
  grep 'NOT-EQUIVALENT' $(2)/eqcheck.out

# An ECO run has no placed netlist: its routed netlist is proved against its
# own synthesized netlist, which is proved against the patched RTL.
ifdef IS_ECO
equivalence: equivalence-synthesized equivalence-eco
else
equivalence: equivalence-synthesized equivalence-placed equivalence-routed
endif

.PHONY: equivalence-eco
equivalence-eco: $(EQUIVALENCE)/routed.v $(NETLIST) checks/remove_output.py
	$(call equivalence_placed,$<,$(EQUIVALENCE)/eco) || { tail -5 $(EQUIVALENCE)/eco/eqcheck.out; exit 1; }
	grep 'Verdict' $(EQUIVALENCE)/eco/eqcheck.out

equivalence-synthesized: $(NETLIST) checks/remove_output.py
	$(call equivalence_synthesized,$<,$(EQUIVALENCE)/synthesized) || { tail -5 $(EQUIVALENCE)/synthesized/eqcheck.out; exit 1; }
	grep 'Verdict' $(EQUIVALENCE)/synthesized/eqcheck.out

equivalence-placed: $(SCAN_SHIFT)/placed.v $(NETLIST) checks/remove_output.py
	$(call equivalence_placed,$<,$(EQUIVALENCE)/placed) || { tail -5 $(EQUIVALENCE)/placed/eqcheck.out; exit 1; }
	grep 'Verdict' $(EQUIVALENCE)/placed/eqcheck.out

# the routed netlist, without fill, from the final DEF
$(EQUIVALENCE)/routed.v: $(RUN_DIR)/final.def checks/def_to_verilog.tcl
	@mkdir -p $(@D)
	DEF=$(RUN_DIR)/final.def VERILOG=$@ $(OPENROAD) -exit checks/def_to_verilog.tcl > $(EQUIVALENCE)/routed_def_to_verilog.log 2>&1

equivalence-routed: $(EQUIVALENCE)/routed.v $(SCAN_SHIFT)/placed.v
	$(call equivalence_routed,$<,$(EQUIVALENCE)/routed) || { tail -5 $(EQUIVALENCE)/routed/eqcheck.out; exit 1; }
	grep 'Verdict' $(EQUIVALENCE)/routed/eqcheck.out

# one planted fault for each link, and for the routed link also a hold cell
equivalence-fault: $(NETLIST) $(SCAN_SHIFT)/placed.v $(EQUIVALENCE)/routed.v checks/remove_output.py \
  tests/cases/swap_gate.py tests/cases/invert_delay_cell.py
	python3 tests/cases/swap_gate.py $(NETLIST) $(EQUIVALENCE)/synthesized_swapped_gate.v
	@$(call equivalence_fault,$(call equivalence_synthesized,$(EQUIVALENCE)/synthesized_swapped_gate.v,$(EQUIVALENCE)/fault_synthesized),$(EQUIVALENCE)/fault_synthesized,a swapped gate in the synthesized netlist)
	python3 tests/cases/swap_gate.py $(SCAN_SHIFT)/placed.v $(EQUIVALENCE)/placed_swapped_gate.v
	@$(call equivalence_fault,$(call equivalence_placed,$(EQUIVALENCE)/placed_swapped_gate.v,$(EQUIVALENCE)/fault_placed),$(EQUIVALENCE)/fault_placed,a swapped gate in the placed netlist)
	python3 tests/cases/swap_gate.py $(EQUIVALENCE)/routed.v $(EQUIVALENCE)/routed_swapped_gate.v
	@$(call equivalence_fault,$(call equivalence_routed,$(EQUIVALENCE)/routed_swapped_gate.v,$(EQUIVALENCE)/fault_routed),$(EQUIVALENCE)/fault_routed,a swapped gate in the routed netlist)
	python3 tests/cases/invert_delay_cell.py $(EQUIVALENCE)/routed.v $(EQUIVALENCE)/routed_inverted_delay.v
	@$(call equivalence_fault,$(call equivalence_routed,$(EQUIVALENCE)/routed_inverted_delay.v,$(EQUIVALENCE)/fault_routed_delay),$(EQUIVALENCE)/fault_routed_delay,an inverted delay cell in the routed netlist)

# overflow of every global route of the route and final stages, read from
# the router's messages, and the same check on a log with one overflow
# message planted after repair
.PHONY: check-route check-route-fault
ROUTE_LOGS := $(if $(IS_ECO),$(RUN_DIR)/eco_route.log --require 'global route$(comma) changed nets',$(RUN_DIR)/route.log $(RUN_DIR)/final.log)

check-route: $(RUN_DIR)/final.def tools/route_overflow.py
	python3 tools/route_overflow.py $(ROUTE_LOGS) | tee $(RUN_DIR)/check_route.log; \
	  exit $${PIPESTATUS[0]}

check-route-fault: $(RUN_DIR)/final.def tools/route_overflow.py tools/overflow_log.py
	python3 tools/overflow_log.py $(RUN_DIR)/route.log $(RUN_DIR)/route_overflow.log
	@if python3 tools/route_overflow.py $(RUN_DIR)/route_overflow.log > $(RUN_DIR)/check_route_fault.log; then \
	  echo "check-route passed a log with overflow after repair"; exit 1; \
	fi
	@grep 'FAIL .*after repair' $(RUN_DIR)/check_route_fault.log

# One bench run in the simulator on the level's RTL and bench, with the
# RTL's own checks, for the planted faults of the sign-off configurations
BENCH_SIM := $(CHECKS)/bench_sim
BENCH_SIM_RUN ?= +test=config
BENCH_SIM_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM)
	printf '%s\n' $(IHP_RTL) $(IHP_MODELS) $(BENCH_SIM_FILES) > $(BENCH_SIM)/files.f
	$(POPPY) sim -f $(BENCH_SIM)/files.f -DFUNCTIONAL $(LEVEL_DEFINES) -nospecify --top nushagak_sld_tb --seed 1 $(BENCH_SIM_RUN) \
	  > $(BENCH_SIM)/run.log 2>&1; status=$$?; \
	  grep -E 'error|ERROR|BENCH (PASS|FAIL)' $(BENCH_SIM)/run.log; \
	  if [ $$status -eq 0 ] && ! grep -q '^BENCH PASS' $(BENCH_SIM)/run.log; then status=1; fi; \
	  exit $$status
