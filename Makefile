TOP := octa_chip
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
RUNS_DIR := runs

# sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif
SDC := constraints/func.sdc
SDC_HELPER_DIR := /opt/signoff

# kit views, slow corner; macros come last
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
LEFS := $(TECH_LEF) \
  $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef \
  $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_DONT_USE := sg13g2_IOPad*

NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(NETLIST)
export FLOW_LEFS := $(LEFS)
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_SDC := $(SDC)
export FLOW_PLATFORM := $(PLATFORM)

include tools/tools.mk

.PHONY: synth floorplan place equiv flow-ci early check-floorplan image clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
equiv: $(SYNTH_DIR)/equiv.pass $(FLOW_DIR)/equiv.pass
flow-ci: $(FLOW_DIR)/gate.pass $(FLOW_DIR)/equiv.pass

# a sum file changes only when the content of what it lists does, and each step depends on sums, not dates
$(BUILD)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.sum: $(RTL) $(SDC) design.json tools/synth.tcl tools/tools.mk

# layout stages, each from the database of the one before
$(FLOW_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/config.tcl
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb flow/scan.tcl flow/config.tcl
$(FLOW_DIR)/macros.sum: $(FLOW_DIR)/scan.odb flow/macros.tcl flow/config.tcl
$(FLOW_DIR)/grid.sum: $(FLOW_DIR)/macros.odb flow/grid.tcl flow/config.tcl
$(FLOW_DIR)/global.sum: $(FLOW_DIR)/grid.odb flow/global.tcl flow/scan_stitch.tcl flow/config.tcl $(SDC)
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/global.odb flow/place.tcl flow/config.tcl $(SDC)
$(FLOW_DIR)/gate.sum: $(FLOW_DIR)/global.odb flow/gate.tcl flow/config.tcl $(SDC)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	$(PNR) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }

# constraints, macros and supplies of the placed design
$(FLOW_DIR)/gate.pass: $(FLOW_DIR)/gate.sum
	$(PNR) flow/gate.tcl > $(FLOW_DIR)/gate.log 2>&1 || { grep -E "^GATE|^gate" $(FLOW_DIR)/gate.log; exit 1; }
	grep -E "^gate" $(FLOW_DIR)/gate.log
	touch $@

early: $(FLOW_DIR)/global.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/global.def

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(FLOW_DIR)/place.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(check|FAIL)" $(FLOW_DIR)/check_floorplan.log

# drawn large so that the cells show, then scaled down
image: $(FLOW_DIR)/place.odb
	mkdir -p $(RUNS_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/place.def IMAGE_FILE=$(FLOW_DIR)/place.png \
	  IMAGE_WIDTH=2400 openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image.log; exit 1; }
	convert $(FLOW_DIR)/place.png -resize 600x600 -colors 64 $(RUNS_DIR)/$(TOP)_place.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# tests outside sign-off
BENCH_FILES := model/octa_model_pkg.sv tb/octa_tb_pkg.sv tb/octa_tb.sv
FAULT_SRAMS := tb/sram_512x64_model.v tb/sram_512x32_model.v
BIST_FAULT_ARGS := +test=bist_fault +fault_sram=u_buf1_hi +fault_address=301 +fault_bit=45 +fault_value=1 +period_ns=8.503

.PHONY: model-check bist-fault
model-check: $(BUILD)/tests/model.pass
bist-fault: $(BUILD)/tests/bist_fault.pass

# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
