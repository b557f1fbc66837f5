# synthesis of ECO 2's patched rtl with release 3.0's settings, the reference of sign-off's equivalence check
$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO2_SYNTH_DIR)/stages
	env SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=constraints/func_133lp.sdc SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E "SDC-002|no path is timed" $(ECO2_SYNTH_DIR)/synth.log || { echo "synth: the constraints were not read whole"; \
	  rm -f $@; exit 1; }
	tools/cell_counts.sh $(ECO2_SYNTH_DIR)/$(TOP).cells.rpt > $(ECO2_SYNTH_DIR)/$(TOP).counts.txt
	cat $(ECO2_SYNTH_DIR)/$(TOP).counts.txt
