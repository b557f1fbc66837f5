TOOL_THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# a layout stage: one Tcl script of OpenROAD commands, run from the project's root; steps that need the
# router's own commands come from its hooks
PNR = $(PNR_TOOL) -threads $(TOOL_THREADS) -exit
export FLOW_HOOKS := tools/layout_hooks.tcl

# synthesis
$(SYNTH_DIR)/$(TOP).synth.v: $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E "SDC-002|no path is timed" $(SYNTH_DIR)/synth.log || { echo "synth: the constraints were not read whole"; \
	  rm -f $@; exit 1; }
	tools/cell_counts.sh $(SYNTH_DIR)/$(TOP).cells.rpt > $(SYNTH_DIR)/$(TOP).counts.txt
	cat $(SYNTH_DIR)/$(TOP).counts.txt

# equivalence of a netlist with the rtl, in a folder of its own; the pads are read as buffers from a
# library of their logic alone, so that the held test pins reach the scan flops and muxes behind them
EQUIV_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) tools/pads_logic.lib

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/$(TOP).synth.v
	tools/equiv.sh $(SYNTH_DIR)/equiv $< $(SYNTH_DIR) "$(EQUIV_LIBS)" $(TOOL_THREADS)
	touch $@

$(FLOW_DIR)/equiv.pass: $(FLOW_DIR)/global.odb $(SYNTH_DIR)/$(TOP).synth.v
	tools/equiv.sh $(FLOW_DIR)/equiv $(FLOW_DIR)/global.v $(SYNTH_DIR) "$(EQUIV_LIBS)" $(TOOL_THREADS)
	touch $@

# simulation of the bench outside sign-off, with the kit's cell and pad models
SIM_TOOL := poppy
SIM_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SIMULATE = $(SIM_TOOL) sim -DFUNCTIONAL -Itb --seed 1 --top $(1) $(2) $(3)

$(BUILD)/tests/model.pass: model/octa_model_pkg.sv tests/model/octa_model_check.sv
	@mkdir -p $(dir $@)
	$(call SIMULATE,octa_model_check,$^,) > $(BUILD)/tests/model.log 2>&1 || { tail -20 $(BUILD)/tests/model.log; exit 1; }
	grep -x 'octa_model_check: all checks passed' $(BUILD)/tests/model.log
	touch $@

# every run that BENCH_KIT_RUNS lists, each with its own log; a run passes on BENCH PASS alone
$(BUILD)/tests/bench_kit_srams.pass:
	@mkdir -p $(BUILD)/tests/bench_kit_srams
	@test -n "$(BENCH_KIT_RUNS)" -a -n "$(BENCH_PERIOD)" || { echo "no bench runs or clock period in design.json"; exit 1; }
	@failed=0; for run in $(BENCH_KIT_RUNS); do \
	  log=$(BUILD)/tests/bench_kit_srams/$$(echo $$run | tr -d + | tr =, -_).log; \
	  if $(call SIMULATE,octa_tb,$(SIM_CELLS) $(BENCH_KIT_SRAMS) $(RTL) $(BENCH_FILES),$$(echo $$run | tr '\054' ' ') +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1 && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run, see $$log"; failed=1; fi; \
	done; exit $$failed
	touch $@

# one run of the grade's bench at another core period, from ECO 1's patched sources, for make bench-periods: the
# log's name is RUN-PERIOD. The log is kept whatever the run's verdict, which bench-periods reads
$(BUILD)/tests/bench_periods/%.log:
	@mkdir -p $(dir $@)
	cd $(ECO1_SRC) && $(SIM_TOOL) sim -DFUNCTIONAL -Itb --seed 1 --top octa_tb $(SIM_CELLS) \
	  tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) $(BENCH_FILES) \
	  +test=$(word 1,$(subst -, ,$*)) +period_ns=$(word 2,$(subst -, ,$*)) > $(abspath $@).new 2>&1; \
	  mv $(abspath $@).new $(abspath $@)
