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
