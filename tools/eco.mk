# synthesis of the ECO's patched rtl, the netlist that sign-off's equivalence check takes as its reference
$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO1_SYNTH_DIR)/stages
	env SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(BASE_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E "SDC-002|no path is timed" $(ECO1_SYNTH_DIR)/synth.log || { echo "synth: the constraints were not read whole"; \
	  rm -f $@; exit 1; }
	tools/cell_counts.sh $(ECO1_SYNTH_DIR)/$(TOP).cells.rpt > $(ECO1_SYNTH_DIR)/$(TOP).counts.txt
	cat $(ECO1_SYNTH_DIR)/$(TOP).counts.txt
