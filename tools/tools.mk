TOOL_THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# a layout stage: one Tcl script of OpenROAD commands, run from the project's root
PNR = $(PNR_TOOL) -threads $(TOOL_THREADS) -exit

# synthesis
$(SYNTH_DIR)/$(TOP).synth.v: $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/stages
	env SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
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

$(BUILD)/tests/bist_fault.pass: $(RTL) $(BENCH_FILES) $(FAULT_SRAMS)
	@mkdir -p $(dir $@)
	$(call SIMULATE,octa_tb,$(SIM_CELLS) $(FAULT_SRAMS) $(RTL) $(BENCH_FILES),$(BIST_FAULT_ARGS)) > $(BUILD)/tests/bist_fault.log 2>&1 \
	  || { tail -20 $(BUILD)/tests/bist_fault.log; exit 1; }
	grep -x 'BENCH PASS' $(BUILD)/tests/bist_fault.log
	touch $@
