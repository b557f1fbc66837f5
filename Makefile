TOP := octa_chip
BUILD := build
RUNS_DIR := runs

# the design that the synthesis and layout rules build: releases 1.0 and 1.1 with GRADE empty, the 133 MHz
# speed grade with GRADE=133, from ECO 1's patched sources, its own core clock setting and its own build folder,
# the grade's low-power revision with GRADE=133lp, from those sources with the patches in lowpower/, the wide-capture
# derivative with GRADE=l17 (release 3.0) and its new layout on repaired sources with GRADE=l17r (release 3.3)
GRADE ?=
BASE_FLOW_DIR := $(BUILD)/flow
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BASE_RTL)),)
BASE_RTL := $(wildcard rtl/*.sv)
endif
G133_DIR := $(BUILD)/g133
G133_NAME := $(TOP)_133
G133LP_DIR := $(BUILD)/g133lp
G133LP_SRC := $(G133LP_DIR)/src
G133LP_NAME := $(TOP)_133lp
L17_DIR := $(BUILD)/l17
L17_SRC := $(L17_DIR)/src
L17_NAME := $(TOP)_l17
L17_FLOW_CONFIG := flow/config.tcl flow/grade_133.tcl flow/grade_133lp.tcl flow/grade_l17.tcl flow/grid_l17.tcl \
  flow/place_l17.tcl flow/cts_l17.tcl flow/arms_l17.tcl flow/reroute_l17.tcl scripts/open_nets.tcl scripts/open_nets.py
L17R_DIR := $(BUILD)/l17r
L17R_SRC := $(L17R_DIR)/src
L17R_NAME := $(TOP)_l17r
TEST_SDCS := constraints/shift.sdc constraints/capture.sdc
ifeq ($(GRADE),)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BASE_FLOW_DIR)
RTL := $(BASE_RTL)
CORE_CLOCK_SDC := constraints/core_clock.sdc
SDC := constraints/func.sdc
FLOW_CONFIG := flow/config.tcl
GRADE_NAME := $(TOP)
DESIGN_JSON := design.json
else ifeq ($(GRADE),133)
SYNTH_DIR := $(G133_DIR)/synth
FLOW_DIR := $(G133_DIR)/flow
RTL := $(addprefix $(ECO1_SRC)/,$(BASE_RTL))
CORE_CLOCK_SDC := constraints/core_clock_133.sdc
SDC := constraints/func_133.sdc
FLOW_CONFIG := flow/config.tcl flow/grade_133.tcl
DESIGN_JSON := $(G133_DIR)/design.json
GRADE_NAME := $(G133_NAME)
else ifeq ($(GRADE),133lp)
SYNTH_DIR := $(G133LP_DIR)/synth
FLOW_DIR := $(G133LP_DIR)/flow
RTL := $(addprefix $(G133LP_SRC)/,$(BASE_RTL))
CORE_CLOCK_SDC := constraints/core_clock_133.sdc
SDC := constraints/func_133lp.sdc
FLOW_CONFIG := flow/config.tcl flow/grade_133.tcl flow/grade_133lp.tcl
DESIGN_JSON := $(G133LP_DIR)/design.json
GRADE_NAME := $(G133LP_NAME)
TEST_SDCS := constraints/shift_133lp.sdc constraints/capture_133lp.sdc constraints/shift.sdc constraints/capture.sdc
else ifeq ($(GRADE),l17)
SYNTH_DIR := $(L17_DIR)/synth
FLOW_DIR := $(L17_DIR)/flow
RTL := $(addprefix $(L17_SRC)/,$(BASE_RTL))
CORE_CLOCK_SDC := constraints/core_clock_133.sdc
SDC := constraints/func_133lp.sdc
FLOW_CONFIG := $(L17_FLOW_CONFIG)
DESIGN_JSON := $(L17_DIR)/design.json
GRADE_NAME := $(L17_NAME)
TEST_SDCS := constraints/shift_133lp.sdc constraints/capture_133lp.sdc constraints/shift.sdc constraints/capture.sdc
else ifeq ($(GRADE),l17r)
SYNTH_DIR := $(L17R_DIR)/synth
FLOW_DIR := $(L17R_DIR)/flow
RTL := $(addprefix $(L17R_SRC)/,$(BASE_RTL))
CORE_CLOCK_SDC := constraints/core_clock_133.sdc
SDC := constraints/func_133lp.sdc
FLOW_CONFIG := $(L17_FLOW_CONFIG) flow/grade_l17r.tcl
DESIGN_JSON := $(L17R_DIR)/design.json
GRADE_NAME := $(L17R_NAME)
TEST_SDCS := constraints/shift_133lp.sdc constraints/capture_133lp.sdc constraints/shift.sdc constraints/capture.sdc
else
$(error GRADE is empty, 133, 133lp, l17 or l17r, not $(GRADE))
endif
# the functional constraints with the files that they source, for the steps' input sums
SDC_FILES := $(SDC) $(CORE_CLOCK_SDC) constraints/modes/func.sdc
BASE_SDC := constraints/func.sdc
BASE_SDC_FILES := $(BASE_SDC) constraints/core_clock.sdc constraints/modes/func.sdc
SDC_HELPER_DIR := /opt/signoff

# kit views, slow corner; macros come last
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
# the 512x64 SRAM's LEF and Liberty: release 3.3, as 3.2 before it, reads the kit's. The flow platform's copy of the Liberty gives A_DOUT a
# max_capacitance of "6.4e-14" where the kit's gives 0.064 (pF), and the older releases keep that copy so that their
# layouts stay as they were built
SRAM64 := RM_IHPSG13_1P_512x64_c2_bm_bist
ifeq ($(GRADE),l17r)
SRAM64_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM64).lef
SRAM64_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM64)
else
SRAM64_LEF := $(PLATFORM)/lef/$(SRAM64).lef
SRAM64_LIB := $(PLATFORM)/lib/$(SRAM64)
endif
LEFS := $(TECH_LEF) \
  $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef \
  $(SRAM64_LEF) \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
# release 3.3's LEFs, for the steps that read its layout from another level
L17R_LEFS := $(patsubst $(PLATFORM)/lef/$(SRAM64).lef,$(KIT)/sg13g2_sram/lef/$(SRAM64).lef,$(LEFS))
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM64_LIB)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_DONT_USE := sg13g2_IOPad*

# fast corner, for hold; the SRAMs have no view at -40 C, so their -55 C view stands in
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM64_LIB)_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# layouts of the cells, pads and macros for the merge
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds \
  $(PLATFORM)/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds \
  $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(NETLIST)
export FLOW_LEFS := $(LEFS)
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_TEST_SDCS := $(filter-out $(if $(filter 133lp l17 l17r,$(GRADE)),constraints/shift.sdc constraints/capture.sdc),$(TEST_SDCS))
export FLOW_SDC := $(SDC)
export FLOW_PLATFORM := $(PLATFORM)
export FLOW_GRADE := $(GRADE)

# bench sources
BENCH_FILES := model/octa_model_pkg.sv tb/octa_tb_pkg.sv tb/octa_tb.sv

include tools/tools.mk

.PHONY: synth floorplan place cts route final gds clock-report image-final equiv flow-ci early early-netlist \
  check-floorplan image clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
# routed, with its decap
route: $(FLOW_DIR)/decap.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/$(TOP).gds
equiv: $(SYNTH_DIR)/equiv.pass $(FLOW_DIR)/equiv.pass
flow-ci: $(FLOW_DIR)/gate.pass $(FLOW_DIR)/equiv.pass

# a sum file changes only when the content of what it lists does, and each step depends on sums, not dates
# CI's levels run make side by side and read the same sums, so each run writes its own temporary file
$(BUILD)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_DIR)/inputs.sum: $(RTL) $(SDC_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk

# layout stages, each from the database of the one before
$(FLOW_DIR)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(FLOW_CONFIG)
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb flow/scan.tcl $(FLOW_CONFIG)
$(FLOW_DIR)/macros.sum: $(FLOW_DIR)/scan.odb flow/macros.tcl $(FLOW_CONFIG)
$(FLOW_DIR)/grid.sum: $(FLOW_DIR)/macros.odb flow/grid.tcl $(FLOW_CONFIG)
$(FLOW_DIR)/global.sum: $(FLOW_DIR)/grid.odb flow/global.tcl flow/scan_stitch.tcl flow/timing.tcl $(FLOW_CONFIG) $(SDC_FILES)
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/global.odb flow/place.tcl flow/timing.tcl $(FLOW_CONFIG) $(SDC_FILES)
$(FLOW_DIR)/gate.sum: $(FLOW_DIR)/global.odb flow/gate.tcl flow/timing.tcl $(FLOW_CONFIG) $(SDC_FILES)
$(FLOW_DIR)/spares.sum: $(FLOW_DIR)/place.odb flow/spares.tcl flow/spare_distance.tcl $(FLOW_CONFIG)
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/spares.odb flow/cts.tcl flow/timing.tcl $(FLOW_CONFIG) $(FLOW_HOOKS) $(SDC_FILES) $(TEST_SDCS)
$(FLOW_DIR)/groute.sum: $(FLOW_DIR)/cts.odb flow/groute.tcl flow/timing.tcl $(FLOW_CONFIG) $(SDC_FILES) $(TEST_SDCS)
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/groute.odb flow/route.tcl flow/slew_eco.tcl flow/timing.tcl $(FLOW_CONFIG) $(FLOW_HOOKS) $(SDC_FILES) \
  $(TEST_SDCS)
$(FLOW_DIR)/decap.sum: $(FLOW_DIR)/route.odb flow/decap.tcl $(FLOW_CONFIG) $(FLOW_HOOKS)
$(FLOW_DIR)/final.sum: $(FLOW_DIR)/decap.odb flow/final.tcl flow/timing.tcl flow/spare_distance.tcl $(FLOW_CONFIG) \
  $(FLOW_HOOKS) $(SDC_FILES) $(TEST_SDCS)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	$(PNR) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E "^(timing|spares|decap|route|antennas|final|global route)" $(FLOW_DIR)/$*.log || true

# the derivative's grid and placement stages run the common script and then add and release the correlator's region,
# and its tree stage then mends the long arms of the test pins' nets and the clock tree
ifneq ($(filter l17 l17r,$(GRADE)),)
$(FLOW_DIR)/grid.odb $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.odb: $(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	$(PNR) flow/$*_l17.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E "^(timing|region|global route|lifted nets|clock tree)" $(FLOW_DIR)/$*.log || true

# and its routed database gets repeaters on the test pins' long nets before decap
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sum
	$(PNR) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -30 $(FLOW_DIR)/route.log; exit 1; }
	$(PNR) flow/arms_l17.tcl > $(FLOW_DIR)/arms.log 2>&1 || { tail -30 $(FLOW_DIR)/arms.log; exit 1; }
	@grep -E "^(timing|route|long arms)" $(FLOW_DIR)/route.log $(FLOW_DIR)/arms.log || true

# and its final layout is extracted as sign-off extracts it: a net whose pins the extraction leaves apart is routed
# again, and the stage fails if one is left
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum
	$(PNR) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -30 $(FLOW_DIR)/final.log; exit 1; }
	@grep -E "^(timing|spares|final)" $(FLOW_DIR)/final.log || true
	@for pass in 1 2; do \
	  OPEN_LEFS="$(LEFS)" OPEN_DEF=$(FLOW_DIR)/final.def OPEN_SPEF=$(FLOW_DIR)/open_nets.spef openroad -exit -no_init \
	    -threads $(TOOL_THREADS) scripts/open_nets.tcl > $(FLOW_DIR)/open_nets.log 2>&1 \
	    || { tail -10 $(FLOW_DIR)/open_nets.log; exit 1; }; \
	  nets=$$(python3 scripts/open_nets.py $(FLOW_DIR)/open_nets.spef) || exit 1; \
	  rm -f $(FLOW_DIR)/open_nets.spef; \
	  if [ -z "$$nets" ]; then echo "final: every net's pins joined in the extraction"; exit 0; fi; \
	  if [ $$pass = 2 ]; then echo "final: nets left open in the extraction: $$nets"; exit 1; fi; \
	  echo "final: nets open in the extraction, routed again: $$nets"; \
	  REROUTE_NETS="$$nets" $(PNR) flow/reroute_l17.tcl > $(FLOW_DIR)/reroute.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/reroute.log; exit 1; }; \
	  grep "^final:" $(FLOW_DIR)/reroute.log; \
	done
endif

# constraints, macros and supplies of the placed design
$(FLOW_DIR)/gate.pass: $(FLOW_DIR)/gate.sum
	$(PNR) flow/gate.tcl > $(FLOW_DIR)/gate.log 2>&1 || { grep -E "^GATE|^gate" $(FLOW_DIR)/gate.log; exit 1; }
	grep -E "^gate" $(FLOW_DIR)/gate.log
	touch $@

# the early sign-off of the level's global placement, with the level's own configuration
EARLY_CONFIG ?= signoff/$(GRADE_NAME).toml
EARLY_ARGS ?=
early: $(FLOW_DIR)/global.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/global.def $(EARLY_ARGS)

# the same on the synthesized netlist that the configuration names, for an ECO, whose layout is the routed one of
# its base level: make early-netlist GRADE=l17 EARLY_CONFIG=signoff/octa_chip_l17_eco2.toml
early-netlist:
	@netlist=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' \
	  $(EARLY_CONFIG)) || exit 1; \
	$(MAKE) --no-print-directory $$netlist && signoff run $(EARLY_CONFIG) --early $$netlist $(EARLY_ARGS)

check-floorplan: $(FLOW_DIR)/place.odb
	CHECK_DEF=$(FLOW_DIR)/place.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(check|FAIL)" $(FLOW_DIR)/check_floorplan.log

# the GDS: the routed design with the kit's layouts, the kit's seal ring on the die's outline, active and
# gate poly fill in squares of our own, the kit's metal fill, which keeps inside the seal ring, and our own
# metal fill where the kit's leaves the standard-cell area short
KLAYOUT_KIT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# $(1) the folder of final.odb and final.def
define make_gds
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units, $$8 / units}' $(1)/final.def); \
	  $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die% *} -rd height=$${die#* } \
	  -rd output=$(1)/sealring.gds > $(1)/gds.log 2>&1
	klayout -zz -r flow/gds.py -rd def_file=$(1)/final.def -rd "lef_files=$(LEFS)" \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd "cell_gds=$(CELL_GDS)" -rd allow_empty=RM_IHPSG13_1P_BITKIT_ \
	  -rd seal_gds=$(1)/sealring.gds -rd fill_size_um=3.4 -rd fill_pitch_um=5.0 -rd fill_margin_um=1.5 \
	  -rd output=$(1)/merged.gds >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(1)/kit_fill.gds -rd no_activ \
	  $(1)/merged.gds >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	klayout -zz -r flow/metal_fill.py -rd input_file=$(1)/kit_fill.gds -rd output_file=$(1)/$(TOP).gds -rd threads=3 \
	  >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	grep "^gds:" $(1)/gds.log
endef

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.odb flow/gds.py flow/metal_fill.py
	$(call make_gds,$(FLOW_DIR))

# insertion delay and skew by clock and domain, SRAM clocks and port registers, one corner a session
clock-report: $(FLOW_DIR)/final.odb
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  CLOCK_LIBS="$$libs" CLOCK_DEF=$(FLOW_DIR)/final.def CLOCK_SDC=$(SDC) openroad -exit -no_init -threads $(TOOL_THREADS) \
	    scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1 \
	    || { grep -v "^\[" $(FLOW_DIR)/clock_report_$$corner.log; exit 1; }; \
	  grep -v "^\[\|^OpenROAD\|^Features\|license" $(FLOW_DIR)/clock_report_$$corner.log; \
	done

# drawn large so that the cells show, then scaled down; the grade's pictures carry its name
IMAGE_NAME := $(GRADE_NAME)
image: $(FLOW_DIR)/place.odb
	mkdir -p $(RUNS_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/place.def IMAGE_FILE=$(FLOW_DIR)/place.png \
	  IMAGE_WIDTH=2400 openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image.log; exit 1; }
	convert $(FLOW_DIR)/place.png -resize 600x600 -colors 64 $(RUNS_DIR)/$(IMAGE_NAME)_place.png

image-final: $(FLOW_DIR)/final.odb
	mkdir -p $(RUNS_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def IMAGE_FILE=$(FLOW_DIR)/final.png \
	  IMAGE_WIDTH=2400 openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image_final.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/image_final.log; exit 1; }
	convert $(FLOW_DIR)/final.png -resize 600x600 -colors 64 $(RUNS_DIR)/$(IMAGE_NAME)_final.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# tests outside sign-off

.PHONY: model-check
model-check: $(BUILD)/tests/model.pass

# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh

# metal-only ECO 1 on the routed database of release 1.0: its source changes are the patches in eco/, applied
# to a copy, and its layout is a script on final.odb

ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(BASE_RTL))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).synth.v
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_COPIED := rtl tb model doc tests design.json

.PHONY: eco1-src eco1-synth eco1 eco1-gds
eco1-src: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_NETLIST)
eco1: $(ECO1_FLOW_DIR)/final.odb
eco1-gds: $(ECO1_FLOW_DIR)/$(TOP).gds

$(ECO1_DIR)/src.sum: $(shell find $(ECO1_COPIED) -type f 2>/dev/null | sort) $(ECO1_PATCHES) scripts/eco_design.py
$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO1_SRC) > $@
$(ECO1_RTL): $(ECO1_DIR)/design.json

$(ECO1_SYNTH_DIR)/inputs.sum: $(ECO1_RTL) $(BASE_SDC_FILES) $(ECO1_DIR)/design.json tools/synth.tcl tools/eco.mk

$(ECO1_FLOW_DIR)/final.sum: $(BASE_FLOW_DIR)/final.odb flow/eco1.tcl flow/timing.tcl flow/config.tcl $(FLOW_HOOKS) \
  $(BASE_SDC_FILES) $(TEST_SDCS)
$(ECO1_FLOW_DIR)/final.odb: $(ECO1_FLOW_DIR)/final.sum
	ECO_BUILD=$(ECO1_FLOW_DIR) $(PNR) flow/eco1.tcl > $(ECO1_FLOW_DIR)/eco1.log 2>&1 \
	  || { tail -30 $(ECO1_FLOW_DIR)/eco1.log; exit 1; }
	@grep -E "^(eco1|timing)" $(ECO1_FLOW_DIR)/eco1.log

$(ECO1_FLOW_DIR)/$(TOP).gds: $(ECO1_FLOW_DIR)/final.odb flow/gds.py flow/metal_fill.py
	$(call make_gds,$(ECO1_FLOW_DIR))

# the ECO's area before and after, with only the wires of the nets that it touched
ECO1_AREA := 2160 780 2260 1010
.PHONY: image-eco1
image-eco1: $(ECO1_FLOW_DIR)/final.odb
	mkdir -p $(RUNS_DIR)
	@nets="$$(sed -n 's/^eco1: [0-9]* nets touched: //p' $(ECO1_FLOW_DIR)/eco1.log) eco1_byte_0"; \
	for stage in base eco1; do \
	  def=$(BASE_FLOW_DIR)/final.def; [ $$stage = eco1 ] && def=$(ECO1_FLOW_DIR)/final.def; \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def IMAGE_FILE=$(ECO1_FLOW_DIR)/area_$$stage.png IMAGE_AREA="$(ECO1_AREA)" \
	    IMAGE_NETS="$$nets" IMAGE_WIDTH=600 openroad -exit -no_init flow/image.tcl > $(ECO1_FLOW_DIR)/image_$$stage.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW_DIR)/image_$$stage.log; exit 1; }; \
	done
	convert $(ECO1_FLOW_DIR)/area_base.png $(ECO1_FLOW_DIR)/area_eco1.png +append -resize 700x -colors 48 \
	  $(RUNS_DIR)/$(TOP)_eco1_area.png

# setup and hold slack of the ECO's bit 0 in func and capture at each corner, on the parasitics of ECO 1's
# sign-off run, which this target does not start
ECO1_BIT0_PIN := u_core.u_map.fifo_data[0]$$_DFFE_PN0P_/D
.PHONY: eco1-bit0-slack
eco1-bit0-slack:
	@mkdir -p $(ECO1_DIR)/slack
	@for mode in func capture; do for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow*) libs="$(SLOW_LIBS)";; typ*) libs="$(TYP_LIBS)";; fast*) libs="$(FAST_LIBS)";; esac; \
	  SLACK_LIBS="$$libs" SLACK_LEFS="$(LEFS)" SLACK_DEF=$(ECO1_FLOW_DIR)/final.def SLACK_MODE=$$mode \
	    SLACK_SPEF=$(BUILD)/signoff/$(ECO1_NAME)/parasitics/$$corner.spef SLACK_SDC=constraints/$$mode.sdc \
	    SLACK_CORNER=$$corner SLACK_PIN='$(ECO1_BIT0_PIN)' openroad -exit -no_init -threads 4 scripts/endpoint_slack.tcl \
	    > $(ECO1_DIR)/slack/$${mode}_$$corner.log 2>&1 || { tail -5 $(ECO1_DIR)/slack/$${mode}_$$corner.log; exit 1; }; \
	  grep "^endpoint_slack" $(ECO1_DIR)/slack/$${mode}_$$corner.log; \
	done; done

include tools/eco.mk

# a timing digest of one mode at one corner (scripts/timing_digest.tcl): the worst endpoints by unit, the SRAMs'
# read and input paths and the worst path with its clocks; on a stage's DEF with estimated wires, or with
# DIGEST_SPEF on extracted ones. make timing-digest GRADE=133 DIGEST_STAGE=place DIGEST_MODE=func DIGEST_CORNER=slow
DIGEST_STAGE ?= place
DIGEST_MODE ?= func
DIGEST_CORNER ?= slow
DIGEST_SPEF ?=
DIGEST_COUNT ?= 100
.PHONY: timing-digest
timing-digest:
	@mkdir -p $(FLOW_DIR)/digest
	@case $(DIGEST_CORNER) in slow*) libs="$(SLOW_LIBS)";; typ*) libs="$(TYP_LIBS)";; fast*) libs="$(FAST_LIBS)";; \
	  *) echo "timing-digest: no corner $(DIGEST_CORNER)"; exit 1;; esac; \
	sdc=$(SDC); case $(DIGEST_MODE) in func) ;; bist) sdc=$(subst func,bist,$(SDC));; *) sdc=constraints/$(DIGEST_MODE).sdc;; esac; \
	DIGEST_LEFS="$(LEFS)" DIGEST_LIBS="$$libs" DIGEST_DEF=$(FLOW_DIR)/$(DIGEST_STAGE).def DIGEST_SDC=$$sdc \
	  DIGEST_MODE=$(DIGEST_MODE) DIGEST_CORNER=$(DIGEST_CORNER) DIGEST_SPEF=$(DIGEST_SPEF) DIGEST_COUNT=$(DIGEST_COUNT) \
	  DIGEST_PLATFORM=$(PLATFORM) openroad -exit -no_init -threads 4 scripts/timing_digest.tcl \
	  > $(FLOW_DIR)/digest/$(DIGEST_STAGE)_$(DIGEST_MODE)_$(DIGEST_CORNER).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/digest/$(DIGEST_STAGE)_$(DIGEST_MODE)_$(DIGEST_CORNER).log; exit 1; }
	@grep "^digest" $(FLOW_DIR)/digest/$(DIGEST_STAGE)_$(DIGEST_MODE)_$(DIGEST_CORNER).log

# the link inputs' delay chains and their setup and hold slack in func at each corner (scripts/link_window.tcl), on
# the parasitics of the design's last whole sign-off run, which this target does not start
WINDOW_NAME := $(GRADE_NAME)
.PHONY: link-window
link-window:
	@mkdir -p $(FLOW_DIR)/window
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow*) libs="$(SLOW_LIBS)";; typ*) libs="$(TYP_LIBS)";; fast*) libs="$(FAST_LIBS)";; esac; \
	  WINDOW_LEFS="$(LEFS)" WINDOW_LIBS="$$libs" WINDOW_DEF=$(FLOW_DIR)/final.def \
	    WINDOW_SPEF=$(BUILD)/signoff/$(WINDOW_NAME)/parasitics/$$corner.spef WINDOW_SDC=$(SDC) WINDOW_CORNER=$$corner \
	    WINDOW_MODE=func openroad -exit -no_init -threads 4 scripts/link_window.tcl > $(FLOW_DIR)/window/$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/window/$$corner.log; exit 1; }; \
	  grep "^link_window" $(FLOW_DIR)/window/$$corner.log; \
	done

# transitions of the layout stages against the transition limits of the functional constraints
# (scripts/transitions.tcl; the grade's are 0.75 ns for data and 0.375 ns for clocks), and the flow's own limits
# reports summed up with the board-side pins apart (scripts/limits_summary.py). Placement, tree and global route
# read wires estimated from the placement, the final stage the slow parasitics of the design's last whole
# sign-off run. The target fails if a pin inside the pad ring is over a limit at the final stage.
# TRANS_DIR and TRANS_SPEF read another build's stages: make transitions GRADE=133 TRANS_DIR=... TRANS_SPEF=...
# With GRADE=133lp every mode's constraints give their own limits on every clock, and the untimed pins count too.
TRANS_DIR ?= $(FLOW_DIR)
TRANS_SPEF ?= $(BUILD)/signoff/$(WINDOW_NAME)/parasitics/slow_1p08V_125C.spef
TRANS_STAGES := place cts groute final
.PHONY: transitions
ifneq ($(filter 133lp l17 l17r,$(GRADE)),)
# the low-power revision: every mode against the limits that its own constraints set, untimed pins included
# (scripts/transitions.sh, one log a stage and mode in TRANS_DIR/transitions)
TRANS_SDCS := constraints/func_133lp.sdc constraints/bist_133lp.sdc constraints/shift_133lp.sdc \
  constraints/capture_133lp.sdc
transitions:
	@TRANS_LEFS="$(LEFS)" TRANS_LIBS="$(SLOW_LIBS)" TRANS_PLATFORM=$(PLATFORM) TRANS_DIR=$(TRANS_DIR) \
	  TRANS_SPEF=$(TRANS_SPEF) TRANS_STAGES="$(TRANS_STAGES)" TRANS_SDCS="$(TRANS_SDCS)" scripts/transitions.sh
else
transitions:
	@data=$$(sed -n 's/^set_max_transition -data_path \([0-9.]*\) \[get_clocks core_clk\]$$/\1/p' $(SDC)); \
	clock=$$(sed -n 's/^set_max_transition -clock_path \([0-9.]*\) \[get_clocks core_clk\]$$/\1/p' $(SDC)); \
	[ -n "$$data" -a -n "$$clock" ] || { echo "transitions: $(SDC) sets no data and clock transition limit"; exit 1; }; \
	test -e $(TRANS_SPEF) || { echo "transitions: $(TRANS_SPEF) is missing, run the sign-off first"; exit 1; }; \
	mkdir -p $(TRANS_DIR)/transitions; failed=0; \
	for stage in $(TRANS_STAGES); do \
	  spef=; [ $$stage = final ] && spef=$(TRANS_SPEF); \
	  TRANS_LEFS="$(LEFS)" TRANS_LIBS="$(SLOW_LIBS)" TRANS_DEF=$(TRANS_DIR)/$$stage.def TRANS_SDC=$(SDC) \
	    TRANS_TAG=$$stage TRANS_SPEF=$$spef TRANS_CLOCK_LIMIT=$$clock TRANS_DATA_LIMIT=$$data TRANS_PLATFORM=$(PLATFORM) \
	    openroad -exit -no_init -threads 4 scripts/transitions.tcl > $(TRANS_DIR)/transitions/$$stage.log 2>&1 \
	    || { tail -5 $(TRANS_DIR)/transitions/$$stage.log; exit 1; }; \
	  grep "^transitions" $(TRANS_DIR)/transitions/$$stage.log; \
	  if [ $$stage = final ] && grep -q "^transitions final: .* [1-9][0-9]* pins on" $(TRANS_DIR)/transitions/$$stage.log; then \
	    failed=1; fi; \
	done; \
	python3 scripts/limits_summary.py $(addprefix $(TRANS_DIR)/,$(addsuffix _limits.rpt,$(TRANS_STAGES))) || failed=1; \
	if [ $$failed = 1 ]; then echo "transitions: pins inside the ring over a limit at the final stage"; exit 1; fi
endif

# the 133 MHz speed grade: ECO 1's patched sources, with the design description at the grade's core clock; the
# synthesis and layout rules above build it with GRADE=133 in build/g133
G133 := $(MAKE) --no-print-directory GRADE=133
.PHONY: g133-src g133-synth g133-place g133 g133-gds
g133-src: $(G133_DIR)/design.json
$(G133_DIR)/design.json: $(ECO1_DIR)/design.json scripts/grade_design.py constraints/core_clock_133.sdc
	@mkdir -p $(G133_DIR)
	python3 scripts/grade_design.py $(ECO1_DIR)/design.json constraints/core_clock_133.sdc > $@
g133-synth: g133-src
	$(G133) synth
g133-place: g133-src
	$(G133) place
g133: g133-src
	$(G133) final
g133-gds: g133-src
	$(G133) gds

# the grade's low-power revision: ECO 1's patched sources with the patches in lowpower/ applied to a copy of their
# RTL, and the grade's design description with the RTL taken from that copy; built with GRADE=133lp in build/g133lp
LOWPOWER_PATCHES := $(sort $(wildcard lowpower/*.patch))
G133LP := $(MAKE) --no-print-directory GRADE=133lp
G133LP_RTL := $(addprefix $(G133LP_SRC)/,$(BASE_RTL))
.PHONY: g133lp-src g133lp-synth g133lp-place g133lp g133lp-gds
g133lp-src: $(G133LP_DIR)/design.json
$(G133LP_DIR)/src.sum: $(ECO1_RTL) $(LOWPOWER_PATCHES) $(ECO1_DIR)/design.json scripts/grade_design.py \
  constraints/core_clock_133.sdc
$(G133LP_DIR)/design.json: $(G133LP_DIR)/src.sum
	rm -rf $(G133LP_SRC)
	mkdir -p $(G133LP_SRC)
	cp -r $(ECO1_SRC)/rtl $(G133LP_SRC)/
	@for patch in $(LOWPOWER_PATCHES); do \
	  echo "patch $$patch"; patch -d $(G133LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/grade_design.py $(ECO1_DIR)/design.json constraints/core_clock_133.sdc $(G133LP_SRC)/rtl > $@
$(G133LP_RTL): $(G133LP_DIR)/design.json
g133lp-synth: g133lp-src
	$(G133LP) synth
g133lp-place: g133lp-src
	$(G133LP) place
g133lp: g133lp-src
	$(G133LP) final
g133lp-gds: g133lp-src
	$(G133LP) gds

# the wide-capture derivative at 17 lags: release 2.2's sources (ECO 1's with the low-power patches) and ECO 1's
# bench and model, copied, with the patches in l17/ applied to the copy (the lag count at the top and in the
# bench's package, and the bench's added drift cases); built with GRADE=l17 in build/l17
L17_PATCHES := $(sort $(wildcard l17/*.patch))
L17 := $(MAKE) --no-print-directory GRADE=l17
L17_RTL := $(addprefix $(L17_SRC)/,$(BASE_RTL))
L17_ECO1_BENCH := $(addprefix $(ECO1_SRC)/,model/octa_model_pkg.sv tb/octa_tb_pkg.sv tb/octa_tb.sv tb/octa_tb_runs.svh \
  tb/sram_512x64_model.v tb/sram_512x32_model.v)
.PHONY: l17-src l17-synth l17-place l17 l17-gds
l17-src: $(L17_DIR)/design.json
$(L17_DIR)/src.sum: $(G133LP_RTL) $(L17_ECO1_BENCH) $(L17_PATCHES) $(G133LP_DIR)/design.json scripts/l17_design.py
$(L17_DIR)/design.json: $(L17_DIR)/src.sum
	rm -rf $(L17_SRC)
	mkdir -p $(L17_SRC)
	cp -r $(G133LP_SRC)/rtl $(L17_SRC)/
	cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/model $(L17_SRC)/
	@for patch in $(L17_PATCHES); do \
	  echo "patch $$patch"; patch -d $(L17_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/l17_design.py $(G133LP_DIR)/design.json $(L17_SRC) > $@
$(L17_RTL): $(L17_DIR)/design.json
$(L17_ECO1_BENCH): $(ECO1_DIR)/design.json
l17-synth: l17-src
	$(L17) synth
l17-place: l17-src
	$(L17) place
l17: l17-src
	$(L17) final
l17-gds: l17-src
	$(L17) gds

# functional ECO 2 on release 3.0's routed database (release 3.1, octa_chip_l17-eco2): release 3.0's patched sources,
# copied, with the patches in eco/l17-eco2/ applied to the copy; the patched rtl is synthesized as the reference of the
# equivalence check, and the layout is flow/eco2_l17.tcl on release 3.0's final database, followed by the same
# extraction read-back as release 3.0's final stage
ECO2_PATCHES := $(sort $(wildcard eco/l17-eco2/*.patch))
ECO2_DIR := $(BUILD)/l17eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(BASE_RTL))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).synth.v
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_NAME := $(L17_NAME)-eco2
ECO2_SDC_FILES := constraints/func_133lp.sdc constraints/core_clock_133.sdc constraints/modes/func.sdc
ECO2_TEST_SDCS := constraints/shift_133lp.sdc constraints/capture_133lp.sdc
L17_SOURCES := $(L17_RTL) $(addprefix $(L17_SRC)/,model/octa_model_pkg.sv tb/octa_tb_pkg.sv tb/octa_tb.sv \
  tb/octa_tb_runs.svh tb/sram_512x64_model.v tb/sram_512x32_model.v)

.PHONY: eco2-src eco2-synth eco2 eco2-gds
eco2-src: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_NETLIST)
eco2: $(ECO2_FLOW_DIR)/final.odb
eco2-gds: $(ECO2_FLOW_DIR)/$(TOP).gds

$(ECO2_DIR)/src.sum: $(L17_SOURCES) $(ECO2_PATCHES) $(G133LP_DIR)/design.json scripts/l17_design.py
$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(L17_SRC)/rtl $(L17_SRC)/tb $(L17_SRC)/model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/l17_design.py $(G133LP_DIR)/design.json $(ECO2_SRC) > $@
$(ECO2_RTL): $(ECO2_DIR)/design.json
$(L17_SOURCES): $(L17_DIR)/design.json

$(ECO2_SYNTH_DIR)/inputs.sum: $(ECO2_RTL) $(ECO2_SDC_FILES) $(ECO2_DIR)/design.json tools/synth.tcl tools/eco2.mk
include tools/eco2.mk

# the stage reads release 3.0's database with release 3.0's settings and constraints, and writes into its own folder
ECO2_FLOW_ENV := FLOW_BUILD=$(L17_DIR)/flow FLOW_GRADE=l17 FLOW_SDC=constraints/func_133lp.sdc \
  FLOW_TEST_SDCS="$(ECO2_TEST_SDCS)" ECO_BUILD=$(ECO2_FLOW_DIR)
$(ECO2_FLOW_DIR)/final.sum: $(L17_DIR)/flow/final.odb flow/eco2_l17.tcl flow/timing.tcl flow/config.tcl flow/grade_133.tcl \
  flow/grade_133lp.tcl flow/grade_l17.tcl flow/reroute_l17.tcl scripts/open_nets.tcl scripts/open_nets.py $(FLOW_HOOKS) \
  $(ECO2_SDC_FILES) $(ECO2_TEST_SDCS)
$(ECO2_FLOW_DIR)/final.odb: $(ECO2_FLOW_DIR)/final.sum
	$(ECO2_FLOW_ENV) $(PNR) flow/eco2_l17.tcl > $(ECO2_FLOW_DIR)/eco2.log 2>&1 \
	  || { tail -30 $(ECO2_FLOW_DIR)/eco2.log; exit 1; }
	@grep -E "^(eco2|timing)" $(ECO2_FLOW_DIR)/eco2.log
	@for pass in 1 2; do \
	  OPEN_LEFS="$(LEFS)" OPEN_DEF=$(ECO2_FLOW_DIR)/final.def OPEN_SPEF=$(ECO2_FLOW_DIR)/open_nets.spef openroad -exit -no_init \
	    -threads $(TOOL_THREADS) scripts/open_nets.tcl > $(ECO2_FLOW_DIR)/open_nets.log 2>&1 \
	    || { tail -10 $(ECO2_FLOW_DIR)/open_nets.log; exit 1; }; \
	  nets=$$(python3 scripts/open_nets.py $(ECO2_FLOW_DIR)/open_nets.spef) || exit 1; \
	  rm -f $(ECO2_FLOW_DIR)/open_nets.spef; \
	  if [ -z "$$nets" ]; then echo "eco2: every net's pins joined in the extraction"; exit 0; fi; \
	  if [ $$pass = 2 ]; then echo "eco2: nets left open in the extraction: $$nets"; exit 1; fi; \
	  echo "eco2: nets open in the extraction, routed again: $$nets"; \
	  FLOW_BUILD=$(ECO2_FLOW_DIR) FLOW_GRADE=l17 REROUTE_NETS="$$nets" $(PNR) flow/reroute_l17.tcl \
	    > $(ECO2_FLOW_DIR)/reroute.log 2>&1 || { tail -20 $(ECO2_FLOW_DIR)/reroute.log; exit 1; }; \
	  grep "^final:" $(ECO2_FLOW_DIR)/reroute.log; \
	done

$(ECO2_FLOW_DIR)/$(TOP).gds: $(ECO2_FLOW_DIR)/final.odb flow/gds.py flow/metal_fill.py
	$(call make_gds,$(ECO2_FLOW_DIR))

# ECO 2's bench on release 3.0's RTL, outside CI: the ring and static_map runs must end in BENCH FAIL with every error
# that eco/l17-eco2/errors_on_3.0.txt lists for them, the errors of the cases that only the rule passes. With
# ECO2_ON_RTL=build/l17eco2/src/rtl the target runs the ECO's own RTL, and fails.
ECO2_ON_RTL ?= $(L17_SRC)/rtl
ECO2_ON_DIR := $(ECO2_DIR)/bench_on_rtl
ECO2_ON_ERRORS := eco/l17-eco2/errors_on_3.0.txt
.PHONY: eco2-bench-on-3.0
eco2-bench-on-3.0: $(ECO2_DIR)/design.json $(L17_DIR)/design.json $(ECO2_ON_ERRORS)
	@rm -rf $(ECO2_ON_DIR)
	@mkdir -p $(ECO2_ON_DIR)/src
	cp -r $(ECO2_ON_RTL)/. $(ECO2_ON_DIR)/src/rtl
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_ON_DIR)/src/
	@failed=0; for run in $$(cut -f1 $(ECO2_ON_ERRORS) | sort -u); do \
	  log=$(abspath $(ECO2_ON_DIR))/$$run.log; \
	  (cd $(ECO2_ON_DIR)/src && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v \
	    $(BASE_RTL) $(BENCH_FILES),+test=$$run +period_ns=7.5)) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log)" != "BENCH FAIL" ]; then \
	    echo "eco2-bench-on-3.0: $$run did not end in BENCH FAIL, see $$log"; failed=1; continue; fi; \
	  while IFS="$$(printf '\t')" read -r name pattern; do \
	    [ "$$name" = "$$run" ] || continue; \
	    if line=$$(grep -m1 -e "$$pattern" $$log); then echo "$$run: $$line"; \
	    else echo "eco2-bench-on-3.0: $$run lacks '$$pattern'"; failed=1; fi; \
	  done < $(ECO2_ON_ERRORS); \
	done; \
	[ $$failed = 0 ] && echo "eco2-bench-on-3.0: every case fails on $(ECO2_ON_RTL)"; exit $$failed

# every run of ECO 2's bench at release 1.0's core period of 8.503 ns, outside CI; a run passes on BENCH PASS alone
.PHONY: eco2-bench-8503
eco2-bench-8503: $(ECO2_DIR)/design.json
	@mkdir -p $(ECO2_DIR)/bench_8503
	@runs=$$(python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in \
	  json.load(open("$(ECO2_DIR)/design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs" || { echo "eco2-bench-8503: no bench runs in $(ECO2_DIR)/design.json"; exit 1; }; \
	failed=0; for run in $$runs; do \
	  log=$(abspath $(ECO2_DIR))/bench_8503/$$(echo $$run | tr -d + | tr =, -_).log; \
	  if (cd $(ECO2_SRC) && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) \
	    $(BENCH_FILES),$$(echo $$run | tr '\054' ' ') +period_ns=8.503)) > $$log 2>&1 \
	    && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log)" = "BENCH PASS" ]; then \
	    echo "pass $$run $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  else echo "FAIL $$run, see $$log"; failed=1; fi; \
	done; exit $$failed

# ECO 2's link run around its highest passing period and at 12.4 ns, and its workload run at 12.4 ns, outside CI, each
# with its own log as for the derivative; fails while the link run fails past 9.62 ns, as it does on release 3.0
ECO2_BENCH_PERIOD_RUNS := link-9.6 link-9.62 link-9.64 link-9.8 link-12.4 workload-12.4
ECO2_BENCH_PERIOD_LOGS := $(addprefix $(ECO2_DIR)/bench_periods/,$(addsuffix .log,$(ECO2_BENCH_PERIOD_RUNS)))
.PHONY: eco2-bench-periods
eco2-bench-periods: $(ECO2_BENCH_PERIOD_LOGS)
	@failed=0; for log in $^; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); [ -n "$$verdict" ] || verdict="no verdict"; \
	  echo "$$(basename $$log .log): $$verdict $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  grep -m1 '^ERROR' $$log | sed 's/^/  first error: /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

$(ECO2_DIR)/bench_periods/%.log: $(ECO2_DIR)/design.json
	@mkdir -p $(dir $@)
	cd $(ECO2_SRC) && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) \
	  $(BENCH_FILES),+test=$(word 1,$(subst -, ,$*)) +period_ns=$(word 2,$(subst -, ,$*))) > $(abspath $@).new 2>&1; \
	  mv $(abspath $@).new $(abspath $@)

# the repairs' bench cases on an earlier release's RTL, outside CI: release 3.1's RTL (L17R_ON_RTL) with the RTL
# patches in $(2), and release 3.1's bench with every bench patch in l17r/, applied to a copy in $(3). Each run that
# the errors file $(4) names must fail and show every error listed for it. A run fails on BENCH FAIL or on a nonzero
# exit status, which an error of the SRAM models gives, as it fails sign-off's bench item. $(1) is the target's name
# in its messages, $(5) the RTL's in the last one.
define l17r_bench_on
	@rm -rf $(3)
	@mkdir -p $(3)/src
	cp -r $(L17R_ON_RTL)/. $(3)/src/rtl
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(3)/src/
	@for patch in $(2) $(L17R_BENCH_PATCHES); do \
	  echo "patch $$patch"; patch -d $(3)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@failed=0; for run in $$(cut -f1 $(4) | sort -u); do \
	  log=$(abspath $(3))/$$run.log; \
	  (cd $(3)/src && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v \
	    $(BASE_RTL) $(BENCH_FILES),+test=$$run +period_ns=7.5)) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); \
	  if [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "$(1): $$run passed, see $$log"; failed=1; continue; fi; \
	  echo "$$run: $${verdict:-no verdict}, exit status $$status"; \
	  while IFS="$$(printf '\t')" read -r name pattern; do \
	    [ "$$name" = "$$run" ] || continue; \
	    if line=$$(grep -m1 -e "$$pattern" $$log); then echo "$$run: $$line"; \
	    else echo "$(1): $$run lacks '$$pattern'"; failed=1; fi; \
	  done < $(4); \
	done; \
	[ $$failed = 0 ] && echo "$(1): every case fails on $(5)"; exit $$failed
endef

# release 3.2's bench cases on release 3.1's RTL. With L17R_ON_RTL=build/l17r/src/rtl the target runs the repaired
# RTL, and fails.
L17R_BENCH_PATCHES := $(sort $(wildcard l17r/*-bench.patch))
L17R_ON_RTL ?= $(ECO2_SRC)/rtl
L17R_ON_DIR := $(BUILD)/l17r_bench_on_rtl
L17R_ON_ERRORS := l17r/errors_on_3.1.txt
.PHONY: l17r-bench-on-3.1
l17r-bench-on-3.1: $(ECO2_DIR)/design.json $(L17R_BENCH_PATCHES) $(L17R_ON_ERRORS)
	$(call l17r_bench_on,l17r-bench-on-3.1,,$(L17R_ON_DIR),$(L17R_ON_ERRORS),$(L17R_ON_RTL))

# the bench cases of the repairs made after release 3.2 on release 3.2's RTL: release 3.1's RTL with the two RTL
# patches of release 3.2 alone. With L17R_32_RTL_PATCHES set to those and the later RTL patches, the target runs the
# repaired RTL, and fails.
L17R_32_RTL_PATCHES ?= l17r/1-pair-schedule-rtl.patch l17r/2-bist-enable-rtl.patch
L17R_ON_32_DIR := $(BUILD)/l17r_bench_on_3.2
L17R_ON_32_ERRORS := l17r/errors_on_3.2.txt
L17R_32_RTL = $(L17R_ON_RTL) with $(L17R_32_RTL_PATCHES)
.PHONY: l17r-bench-on-3.2
l17r-bench-on-3.2: $(ECO2_DIR)/design.json $(L17R_32_RTL_PATCHES) $(L17R_BENCH_PATCHES) $(L17R_ON_32_ERRORS)
	$(call l17r_bench_on,l17r-bench-on-3.2,$(L17R_32_RTL_PATCHES),$(L17R_ON_32_DIR),$(L17R_ON_32_ERRORS),$(L17R_32_RTL))

# the short_block run, outside sign-off's list, on release 3.3's sources at 7.5 ns and at 8.503 ns, each with its own
# log; fails unless both end in BENCH PASS
L17R_SHORT_BLOCK_LOGS := $(addprefix $(L17R_DIR)/short_block/,7.5.log 8.503.log)
.PHONY: l17r-short-block
l17r-short-block: $(L17R_SHORT_BLOCK_LOGS)
	@failed=0; for log in $^; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); echo "short_block at $$(basename $$log .log) ns: $${verdict:-no verdict}"; \
	  grep -m1 '^ERROR' $$log | sed 's/^/  first error: /'; [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
$(L17R_DIR)/short_block/%.log: $(L17R_DIR)/design.json
	@mkdir -p $(dir $@)
	cd $(L17R_SRC) && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) \
	  $(BENCH_FILES),+test=short_block +period_ns=$*) > $(abspath $@).new 2>&1; mv $(abspath $@).new $(abspath $@)

# ECO 2's area in release 3.0 and after the ECO, with only the wires of the nets that it touched
ECO2_AREA := 1290 400 1690 800
.PHONY: image-eco2
image-eco2: $(ECO2_FLOW_DIR)/final.odb
	mkdir -p $(RUNS_DIR)
	@nets="$$(sed -n 's/^eco2: [0-9]* nets touched: //p' $(ECO2_FLOW_DIR)/eco2.log)"; \
	test -n "$$nets" || { echo "image-eco2: no touched nets in $(ECO2_FLOW_DIR)/eco2.log"; exit 1; }; \
	for stage in base eco2; do \
	  def=$(L17_DIR)/flow/final.def; [ $$stage = eco2 ] && def=$(ECO2_FLOW_DIR)/final.def; \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def IMAGE_FILE=$(ECO2_FLOW_DIR)/area_$$stage.png IMAGE_AREA="$(ECO2_AREA)" \
	    IMAGE_NETS="$$nets" IMAGE_WIDTH=600 openroad -exit -no_init flow/image.tcl > $(ECO2_FLOW_DIR)/image_$$stage.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW_DIR)/image_$$stage.log; exit 1; }; \
	done
	convert $(ECO2_FLOW_DIR)/area_base.png $(ECO2_FLOW_DIR)/area_eco2.png +append -resize 800x -colors 48 \
	  $(RUNS_DIR)/$(TOP)_l17_eco2_area.png

# setup and hold slack of the registers that ECO 2's cells drive, in every mode at each corner, on the parasitics of
# release 3.1's last whole sign-off run, which this target does not start
ECO2_PATCHED_PINS := u_core.u_pass.write_valid$$_DFF_PN0_/D u_core.u_pass.line_clear$$_DFF_PN0_/D \
  u_core.u_pass.overrun$$_DFF_PN0_/D
ECO2_MODES := func bist shift capture
.PHONY: eco2-patched-slack
eco2-patched-slack:
	@mkdir -p $(ECO2_DIR)/slack
	@for mode in $(ECO2_MODES); do for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow*) libs="$(SLOW_LIBS)";; typ*) libs="$(TYP_LIBS)";; fast*) libs="$(FAST_LIBS)";; esac; \
	  SLACK_LIBS="$$libs" SLACK_LEFS="$(LEFS)" SLACK_DEF=$(ECO2_FLOW_DIR)/final.def SLACK_MODE=$$mode \
	    SLACK_SPEF=$(BUILD)/signoff/$(ECO2_NAME)/parasitics/$$corner.spef SLACK_SDC=constraints/$${mode}_133lp.sdc \
	    SLACK_CORNER=$$corner SLACK_PINS='$(ECO2_PATCHED_PINS)' openroad -exit -no_init -threads 4 \
	    scripts/endpoint_slack.tcl > $(ECO2_DIR)/slack/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO2_DIR)/slack/$${mode}_$$corner.log; exit 1; }; \
	  grep "^endpoint_slack" $(ECO2_DIR)/slack/$${mode}_$$corner.log; \
	done; done

# release 3.3, a new layout of the wide-capture derivative: release 3.1's sources (ECO 2's patched copy), copied, with
# the patches in l17r/ applied to the copy in name order; built with GRADE=l17r in build/l17r, with release 3.0's
# constraints, outline, settings and stage scripts. Release 3.2 is the same with the first three patches, built at
# commit 26de8b1
L17R_PATCHES := $(sort $(wildcard l17r/*.patch))
L17R := $(MAKE) --no-print-directory GRADE=l17r
L17R_RTL := $(addprefix $(L17R_SRC)/,$(BASE_RTL))
ECO2_SOURCES := $(ECO2_RTL) $(addprefix $(ECO2_SRC)/,model/octa_model_pkg.sv tb/octa_tb_pkg.sv tb/octa_tb.sv \
  tb/octa_tb_runs.svh tb/sram_512x64_model.v tb/sram_512x32_model.v)
.PHONY: l17r-src l17r-synth l17r-place l17r l17r-gds
l17r-src: $(L17R_DIR)/design.json
$(L17R_DIR)/src.sum: $(ECO2_SOURCES) $(L17R_PATCHES) $(G133LP_DIR)/design.json scripts/l17_design.py
$(L17R_DIR)/design.json: $(L17R_DIR)/src.sum
	rm -rf $(L17R_SRC)
	mkdir -p $(L17R_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(L17R_SRC)/
	@for patch in $(L17R_PATCHES); do \
	  echo "patch $$patch"; patch -d $(L17R_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/l17_design.py $(G133LP_DIR)/design.json $(L17R_SRC) > $@
$(L17R_RTL): $(L17R_DIR)/design.json
$(filter-out $(ECO2_RTL),$(ECO2_SOURCES)): $(ECO2_DIR)/design.json
l17r-synth: l17r-src
	$(L17R) synth
l17r-place: l17r-src
	$(L17R) place
l17r: l17r-src
	$(L17R) final
l17r-gds: l17r-src
	$(L17R) gds

# the wide-capture derivative's link run away from its own period, from its patched copy, outside CI: at 7.5 ns,
# at 8.503 ns, around its highest passing period and at the interface's bound of 12.4 ns, and the workload run at
# that bound. Each run has its own
# log, named RUN-PERIOD; the target lists each run's verdict and figures and fails if a run did not end in BENCH
# PASS, which the link run past 9.62 ns does not (make l17-bench-periods -k lists them all)
L17_BENCH_PERIOD_RUNS := link-7.5 link-8.503 link-9.0 link-9.2 link-9.4 link-9.5 link-9.6 link-9.62 link-9.64 link-9.8 \
  link-12.4 workload-12.4
L17_BENCH_PERIOD_LOGS := $(addprefix $(BUILD)/tests/l17_bench_periods/,$(addsuffix .log,$(L17_BENCH_PERIOD_RUNS)))
.PHONY: l17-bench-periods
l17-bench-periods: $(L17_BENCH_PERIOD_LOGS)
	@failed=0; for log in $^; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); [ -n "$$verdict" ] || verdict="no verdict"; \
	  echo "$$(basename $$log .log): $$verdict $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  grep -m1 'overflow window' $$log | sed 's/^[0-9.]* ns: /  /'; \
	  grep -m1 '^ERROR' $$log | sed 's/^/  first error: /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# the log is kept whatever the run's verdict, which l17-bench-periods reads
$(BUILD)/tests/l17_bench_periods/%.log: $(L17_DIR)/design.json
	@mkdir -p $(dir $@)
	cd $(L17_SRC) && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) \
	  $(BENCH_FILES),+test=$(word 1,$(subst -, ,$*)) +period_ns=$(word 2,$(subst -, ,$*))) > $(abspath $@).new 2>&1; \
	  mv $(abspath $@).new $(abspath $@)

# the parabolic fit's error against the true steady drift at 17 lags, on the reference model alone, with the
# map of an 8-pixel drift against static tissue at 13 and 17 lags: a table of drifts a quarter pixel apart,
# and a scan 1/200 pixel apart up to 7.5 pixels, where the edge lag starts to win
DRIFT_ERROR_DIR := $(BUILD)/tests/l17_drift_error
DRIFT_ERROR_SOURCES := $(L17_SRC)/model/octa_model_pkg.sv $(L17_SRC)/tb/octa_tb_pkg.sv tests/l17/drift_error.sv
DRIFT_ERROR_EDGE_ARGS := +no_maps +steps_per_pixel=200 +drift_low=7.3 +drift_high=7.5 +seeds=64

# $(1) log name, $(2) plusargs
drift_error_run = $(call SIMULATE,drift_error,$(DRIFT_ERROR_SOURCES),$(2)) > $(DRIFT_ERROR_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(FAIL|fit lags [0-9]+ range|map )' $(DRIFT_ERROR_DIR)/$(1).log; \
  [ $$status -eq 0 ] && grep -qx 'drift_error: all checks passed' $(DRIFT_ERROR_DIR)/$(1).log \
  || { echo "drift-error: $(1) failed, see $(DRIFT_ERROR_DIR)/$(1).log"; exit 1; }

# every run of the derivative's bench at release 1.0's core period of 8.503 ns, from its patched copy, outside CI;
# a run passes on BENCH PASS alone
.PHONY: l17-bench-8503
l17-bench-8503: $(L17_DIR)/design.json
	@mkdir -p $(BUILD)/tests/l17_bench_8503
	@runs=$$(python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in \
	  json.load(open("$(L17_DIR)/design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs" || { echo "l17-bench-8503: no bench runs in $(L17_DIR)/design.json"; exit 1; }; \
	failed=0; for run in $$runs; do \
	  log=$(abspath $(BUILD))/tests/l17_bench_8503/$$(echo $$run | tr -d + | tr =, -_).log; \
	  if (cd $(L17_SRC) && $(call SIMULATE,octa_tb,$(SIM_CELLS) tb/sram_512x64_model.v tb/sram_512x32_model.v $(BASE_RTL) \
	    $(BENCH_FILES),$$(echo $$run | tr '\054' ' ') +period_ns=8.503)) > $$log 2>&1 \
	    && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log)" = "BENCH PASS" ]; then \
	    echo "pass $$run $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  else echo "FAIL $$run, see $$log"; failed=1; fi; \
	done; exit $$failed

# survivor 12 of the derivative's mutants (the map SRAM's write data gate on the falling edge), proved equal to the
# wrapper at its unit under the assumptions of tests/l17/mutants/README.rst; the target fails unless the proof
# passes, a write is reachable and the proof without the no-consecutive-writes assumption fails
.PHONY: survivor-proof
survivor-proof: $(L17_DIR)/design.json
	@rm -rf $(BUILD)/tests/l17_survivor_proof
	tests/l17/mutants/prove_map_write_gate.sh $(L17_SRC)/rtl $(BUILD)/tests/l17_survivor_proof

.PHONY: drift-error
drift-error: $(DRIFT_ERROR_DIR)/drift_error.pass
$(DRIFT_ERROR_DIR)/drift_error.pass: $(L17_DIR)/design.json tests/l17/drift_error.sv
	@mkdir -p $(DRIFT_ERROR_DIR)
	@$(call drift_error_run,table,)
	@$(call drift_error_run,edge,$(DRIFT_ERROR_EDGE_ARGS))
	touch $@

# worst setup slack in func at the slow corner of the paths from the correlator's sample copies, start_half_q, end_sum_q
# and the core stream reset (scripts/start_slack.tcl): on a stage's DEF with wires estimated from the placement, or with
# START_STAGE=final on the slow parasitics of the level's last whole sign-off run, which this target does not start
START_STAGE ?= place
START_GROUPS := copies u_core.u_corr.g_fanout*cur_copy_q* start_half u_core.u_corr.start_half_q* \
  end_sum u_core.u_corr.end_sum_q* stream_reset u_core.u_core_stream_rst_sync.stage2_q*
.PHONY: start-slack
start-slack:
	@mkdir -p $(FLOW_DIR)/digest
	@spef=; [ $(START_STAGE) = final ] && spef=$(TRANS_SPEF); \
	if [ -n "$$spef" ] && [ ! -e "$$spef" ]; then echo "start-slack: $$spef is missing, run the sign-off first"; exit 1; fi; \
	START_LEFS="$(LEFS)" START_LIBS="$(SLOW_LIBS)" START_DEF=$(FLOW_DIR)/$(START_STAGE).def START_SPEF=$$spef \
	  START_SDC=$(SDC) START_PLATFORM=$(PLATFORM) START_TAG="$(GRADE_NAME) $(START_STAGE) slow" START_GROUPS="$(START_GROUPS)" \
	  openroad -exit -no_init -threads 4 scripts/start_slack.tcl > $(FLOW_DIR)/digest/start_slack_$(START_STAGE).log 2>&1; \
	status=$$?; grep "^start_slack" $(FLOW_DIR)/digest/start_slack_$(START_STAGE).log; exit $$status

# the load on every SRAM read data output (A_DOUT) at the layout stages, against the kit's limit of 64 fF
# (scripts/sram_loads.tcl): the placement and tree stages on wires estimated from the placement, the routed and final
# stages on the flow's own extraction, or the final stage on a sign-off run's slow parasitics with LOADS_SPEF. The target
# fails if a pin is over the limit at any stage. LOADS_DIR reads another build's stages:
# make sram-loads GRADE=l17 LOADS_DIR=build/l17eco2/flow LOADS_STAGES=final
SRAM_LOAD_LIMIT_FF := 64
LOADS_DIR ?= $(FLOW_DIR)
LOADS_STAGES ?= place cts route final
LOADS_SPEF ?=
LOADS_LIST ?= 10
.PHONY: sram-loads
sram-loads:
	@mkdir -p $(LOADS_DIR)/loads
	@failed=0; for stage in $(LOADS_STAGES); do \
	  extract=; spef=; case $$stage in route|final) extract=$(LOADS_DIR)/loads/$$stage.spef;; esac; \
	  [ $$stage = final ] && spef=$(LOADS_SPEF); \
	  LOADS_LEFS="$(LEFS)" LOADS_LIBS="$(SLOW_LIBS)" LOADS_DEF=$(LOADS_DIR)/$$stage.def LOADS_SDC=$(SDC) LOADS_SPEF=$$spef \
	    LOADS_EXTRACT=$$extract LOADS_PLATFORM=$(PLATFORM) LOADS_TAG=$$stage LOADS_LIMIT_FF=$(SRAM_LOAD_LIMIT_FF) \
	    LOADS_LIST=$(LOADS_LIST) openroad -exit -no_init -threads 4 scripts/sram_loads.tcl > $(LOADS_DIR)/loads/$$stage.log 2>&1 \
	    || { tail -5 $(LOADS_DIR)/loads/$$stage.log; exit 1; }; \
	  rm -f $(LOADS_DIR)/loads/$$stage.spef; \
	  grep "^sram_loads" $(LOADS_DIR)/loads/$$stage.log; \
	  grep -q "^sram_loads $$stage: .*, 0 over" $(LOADS_DIR)/loads/$$stage.log || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "sram-loads: A_DOUT pins over $(SRAM_LOAD_LIMIT_FF) fF"; exit 1; fi

# global routing of a layout's tree stage again, with the flow's capacity and with a share of every layer's capacity
# more kept back, and the gcell edges over capacity counted near the buffer channels' east mouths and elsewhere; the
# tighter case is drawn in runs/ (scripts/mouth_headroom.tcl, scripts/congestion_picture.tcl)
HEADROOM_EXTRAS := 0.0 0.1 0.2
HEADROOM_RADIUS := 150
.PHONY: congestion
congestion: $(FLOW_DIR)/cts.odb
	@mkdir -p $(FLOW_DIR)/congestion
	@for extra in $(HEADROOM_EXTRAS); do \
	  HEADROOM_LEFS="$(LEFS)" HEADROOM_DEF=$(FLOW_DIR)/cts.def HEADROOM_EXTRA=$$extra HEADROOM_RADIUS=$(HEADROOM_RADIUS) \
	    HEADROOM_REPORT=$(FLOW_DIR)/congestion/headroom_$$extra.rpt $(PNR) scripts/mouth_headroom.tcl \
	    > $(FLOW_DIR)/congestion/headroom_$$extra.log 2>&1 || { tail -5 $(FLOW_DIR)/congestion/headroom_$$extra.log; exit 1; }; \
	  grep "^mouth_headroom" $(FLOW_DIR)/congestion/headroom_$$extra.log; \
	done
	@extra=$(lastword $(HEADROOM_EXTRAS)); PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(FLOW_DIR)/cts.def \
	  PICTURE_REPORT=$(FLOW_DIR)/congestion/headroom_$$extra.rpt PICTURE_PNG=$(RUNS_DIR)/$(IMAGE_NAME)_congestion.png \
	  PICTURE_WIDTH=600 PICTURE_TITLE="$(IMAGE_NAME), tree stage, $$extra more of each layer kept back" \
	  openroad -exit -no_init scripts/congestion_picture.tcl > $(FLOW_DIR)/congestion/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/congestion/picture.log; exit 1; }
	@grep "^congestion_picture" $(FLOW_DIR)/congestion/picture.log

# project checks of the layout, and simulations of the netlists

include tools/sim.mk

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)

# layout checks read a DEF: placed now, final later
CHECK_DEF ?= $(FLOW_DIR)/place.def
CHECK_STAGE ?= placed
# 1 where the spares must also stay within reach with any one group out of service
CHECK_SPARES_ONE_OUT ?= 0
CURRENT_DEF ?= $(SIGNOFF_DIR)/layout/final.def
CURRENT_DIR ?= $(SIGNOFF_DIR)/ir

# netlist benches: synthesized and placed now, final later; BIST_ARGS=+stuck_bit makes the BIST run fail
SIM_NETLIST ?= $(NETLIST)
BIST_ARGS ?=
SCAN_NETLIST ?= $(FLOW_DIR)/place.v
STITCH_LOG := $(FLOW_DIR)/global.log
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
NETLIST_BENCH_FILES := tests/netlist/ring_host.svh

# a check script's figures, and the error that stopped it; $(1) log name, $(2) script, $(3) settings
check_layout = mkdir -p $(CHECKS_DIR); $(3) openroad -exit -no_init -threads 1 $(2) > $(CHECKS_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^([a-z][A-Za-z0-9_]*:? |Error)' $(CHECKS_DIR)/$(1).log; exit $$status

# a bench run that passes only on its closing line; $(1) top, $(2) log name, $(3) sources, $(4) plusargs
sim_run = mkdir -p $(CHECKS_DIR); $(call SIMULATE,$(1),$(SIM_CHECK_OPTIONS) $(3),$(4)) > $(CHECKS_DIR)/$(2).log 2>&1 \
  || { tail -20 $(CHECKS_DIR)/$(2).log; exit 1; }; echo "$(2)"; grep -E '^FIGURE' $(CHECKS_DIR)/$(2).log; \
  grep -E '^[a-z]+: pass' $(CHECKS_DIR)/$(2).log

CHECK_TARGETS := check-util check-decap check-spares check-pads check-current check-density sim-reset \
  sim-bist-netlist sim-scan
.PHONY: checks $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

check-util: $(CHECK_DEF)
	@$(call check_layout,utilization,scripts/utilization.tcl,CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE))

check-decap: $(CHECK_DEF)
	@$(call check_layout,decap_share,scripts/decap_share.tcl,CHECK_DEF=$(CHECK_DEF))

check-spares: $(CHECK_DEF)
	@$(call check_layout,spare_distance,scripts/spare_distance.tcl,CHECK_DEF=$(CHECK_DEF) CHECK_SPARES_ONE_OUT=$(CHECK_SPARES_ONE_OUT))

check-pads: $(CHECK_DEF)
	@$(call check_layout,pad_check,scripts/pad_check.tcl,CHECK_DEF=$(CHECK_DEF))

# from the segment currents of a whole sign-off run, which this target does not start
check-current:
	@$(call check_layout,current_density,scripts/current_density.tcl,CHECK_DEF=$(CURRENT_DEF) CHECK_CURRENT_DIR=$(CURRENT_DIR) CHECK_TECH_LEF=$(TECH_LEF))

# lowest and highest 800 um window and global density of Metal1 to Metal5, on the GDS as it stands, which
# this target does not build
CHECK_GDS ?= $(FLOW_DIR)/$(TOP).gds
check-density:
	@mkdir -p $(CHECKS_DIR); klayout -zz -r scripts/density_windows.py -rd input=$(CHECK_GDS) -rd threads=$(TOOL_THREADS) \
	  > $(CHECKS_DIR)/density_windows.log 2>&1; status=$$?; grep -E '^(density|ERROR)' $(CHECKS_DIR)/density_windows.log; \
	  exit $$status

# control outputs after rst_n, from an unknown and from a random start, on the RTL and on a netlist
RESET_RTL ?= $(RTL)
sim-reset: $(RESET_RTL) $(SIM_NETLIST) tests/netlist/reset_tb.sv $(NETLIST_BENCH_FILES)
	@$(call sim_run,reset_tb,reset_rtl_unknown,$(SIM_CELLS) $(SRAM_MODELS) $(RESET_RTL) tests/netlist/reset_tb.sv,+seed=1)
	@$(call sim_run,reset_tb,reset_rtl_random,$(call sim_random_rtl,2) $(SIM_CELLS) $(SRAM_MODELS) $(RESET_RTL) \
	  tests/netlist/reset_tb.sv,+seed=2)
	@$(call sim_run,reset_tb,reset_netlist_unknown,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SRAM_MODELS) \
	  $(SIM_NETLIST) tests/netlist/reset_tb.sv,+seed=1)
	@$(call sim_run,reset_tb,reset_netlist_random,$(SIM_NETLIST_OPTIONS) $(call sim_random_netlist,2) \
	  $(SIM_CELLS) $(SRAM_MODELS) $(SIM_NETLIST) tests/netlist/reset_tb.sv,+seed=2)

sim-bist-netlist: $(SIM_NETLIST) model/octa_model_pkg.sv tests/netlist/bist_tb.sv $(NETLIST_BENCH_FILES)
	@$(call sim_run,bist_tb,bist_netlist,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SRAM_MODELS) $(SIM_NETLIST) \
	  model/octa_model_pkg.sv tests/netlist/bist_tb.sv,$(BIST_ARGS))

# each chain's length comes from the stitching's log
sim-scan: $(SCAN_NETLIST) tests/netlist/scan_tb.sv
	@$(call sim_run,scan_tb,scan_shift,$(SIM_NETLIST_OPTIONS) $(SIM_CELLS) $(SRAM_MODELS) $(SCAN_NETLIST) \
	  tests/netlist/scan_tb.sv,$$(sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops.*/+chain\1=\2/p' $(STITCH_LOG)))

# the bench's runs with the kit's SRAM models in place of the bench's, all but bist_fault, whose stuck
# bit only the bench's models give
BENCH_KIT_SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_KIT_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in \
  json.load(open("design.json"))["bench"]["plusargs"] if "bist_fault" not in run))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-kit-srams
bench-kit-srams: $(BUILD)/tests/bench_kit_srams.pass
$(BUILD)/tests/bench_kit_srams.pass: $(RTL) $(BENCH_FILES) tb/octa_tb_runs.svh $(BENCH_KIT_SRAMS) design.json

# the grade's bench (ECO 1's patched sources) away from its own period, outside CI: the link run at 7.5 ns, at
# release 1.0's 8.503 ns and at the interface's upper bound of 12.4 ns, and the workload run at that bound. Each
# run has its own log (make -j4 runs them side by side); the target lists each run's verdict and figures and
# fails if a run did not end in BENCH PASS
BENCH_PERIOD_RUNS := link-7.5 link-8.503 link-12.4 workload-12.4
BENCH_PERIOD_LOGS := $(addprefix $(BUILD)/tests/bench_periods/,$(addsuffix .log,$(BENCH_PERIOD_RUNS)))
.PHONY: bench-periods
bench-periods: $(BENCH_PERIOD_LOGS)
	@failed=0; for log in $^; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log); [ -n "$$verdict" ] || verdict="no verdict"; \
	  echo "$$(basename $$log .log): $$verdict $$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	  grep -m1 'overflow window' $$log | sed 's/^[0-9.]* ns: /  /'; \
	  grep -m1 '^ERROR' $$log | sed 's/^/  first error: /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
$(BENCH_PERIOD_LOGS): $(ECO1_DIR)/design.json

# the whole sign-off of each release on its final GDS, followed by the project's own checks on its final design:
# make signoff for release 3.3 (the wide-capture derivative laid out anew on repaired sources, octa_chip_l17r),
# make signoff-3.1 for ECO 2 on the wide-capture derivative (octa_chip_l17-eco2), make signoff-3.0 for the
# wide-capture derivative (octa_chip_l17), make signoff-2.2 for the 133 MHz grade's low-power revision
# (octa_chip_133lp), make signoff-2.1 for the 133 MHz grade (octa_chip_133), make signoff-1.0 and make signoff-1.1 for
# the 117.6 MHz releases. Every step runs even when another fails, and the target fails at its end if one did; a
# check that fails and stands in signoff/pending as CONFIGURATION/TARGET is reported as open.
# SIGNOFF_ARGS=--release runs the sign-off of release 3.3 (or 3.1 or 3.0) with the release bars, under which nothing
# may be open.
SIGNOFF_ARGS ?=
ECO1_NAME := $(TOP)-eco1
BASE_CHECK_SETTINGS := CHECK_DEF=$(BASE_FLOW_DIR)/final.def CHECK_STAGE=final SIM_NETLIST=$(BASE_FLOW_DIR)/final.v \
  SCAN_NETLIST=$(BASE_FLOW_DIR)/final.v CHECK_GDS=$(BASE_FLOW_DIR)/$(TOP).gds
ECO1_CHECK_SETTINGS := CHECK_DEF=$(ECO1_FLOW_DIR)/final.def CHECK_STAGE=final SIM_NETLIST=$(ECO1_FLOW_DIR)/final.v \
  SCAN_NETLIST=$(ECO1_FLOW_DIR)/final.v CHECK_GDS=$(ECO1_FLOW_DIR)/$(TOP).gds RESET_RTL="$(ECO1_RTL)" \
  CHECKS_DIR=$(BUILD)/checks_eco1 CURRENT_DEF=$(BUILD)/signoff/$(ECO1_NAME)/layout/final.def \
  CURRENT_DIR=$(BUILD)/signoff/$(ECO1_NAME)/ir
G133_FLOW_DIR := $(G133_DIR)/flow
G133_CHECK_SETTINGS := CHECK_DEF=$(G133_FLOW_DIR)/final.def CHECK_STAGE=final SIM_NETLIST=$(G133_FLOW_DIR)/final.v \
  SCAN_NETLIST=$(G133_FLOW_DIR)/final.v STITCH_LOG=$(G133_FLOW_DIR)/global.log CHECK_GDS=$(G133_FLOW_DIR)/$(TOP).gds \
  RESET_RTL="$(ECO1_RTL)" CHECK_SPARES_ONE_OUT=1 CHECKS_DIR=$(BUILD)/checks_133 \
  CURRENT_DEF=$(BUILD)/signoff/$(G133_NAME)/layout/final.def CURRENT_DIR=$(BUILD)/signoff/$(G133_NAME)/ir
G133LP_FLOW_DIR := $(G133LP_DIR)/flow
G133LP_CHECK_SETTINGS := CHECK_DEF=$(G133LP_FLOW_DIR)/final.def CHECK_STAGE=final \
  SIM_NETLIST=$(G133LP_FLOW_DIR)/final.v SCAN_NETLIST=$(G133LP_FLOW_DIR)/final.v STITCH_LOG=$(G133LP_FLOW_DIR)/global.log \
  CHECK_GDS=$(G133LP_FLOW_DIR)/$(TOP).gds RESET_RTL="$(G133LP_RTL)" CHECK_SPARES_ONE_OUT=1 \
  CHECKS_DIR=$(BUILD)/checks_133lp CURRENT_DEF=$(BUILD)/signoff/$(G133LP_NAME)/layout/final.def \
  CURRENT_DIR=$(BUILD)/signoff/$(G133LP_NAME)/ir
L17_FLOW_DIR := $(L17_DIR)/flow
L17_CHECK_SETTINGS := CHECK_DEF=$(L17_FLOW_DIR)/final.def CHECK_STAGE=final \
  SIM_NETLIST=$(L17_FLOW_DIR)/final.v SCAN_NETLIST=$(L17_FLOW_DIR)/final.v STITCH_LOG=$(L17_FLOW_DIR)/global.log \
  CHECK_GDS=$(L17_FLOW_DIR)/$(TOP).gds RESET_RTL="$(L17_RTL)" CHECK_SPARES_ONE_OUT=1 \
  CHECKS_DIR=$(BUILD)/checks_l17 CURRENT_DEF=$(BUILD)/signoff/$(L17_NAME)/layout/final.def \
  CURRENT_DIR=$(BUILD)/signoff/$(L17_NAME)/ir

ECO2_CHECK_SETTINGS := CHECK_DEF=$(ECO2_FLOW_DIR)/final.def CHECK_STAGE=final \
  SIM_NETLIST=$(ECO2_FLOW_DIR)/final.v SCAN_NETLIST=$(ECO2_FLOW_DIR)/final.v STITCH_LOG=$(L17_FLOW_DIR)/global.log \
  CHECK_GDS=$(ECO2_FLOW_DIR)/$(TOP).gds RESET_RTL="$(ECO2_RTL)" CHECK_SPARES_ONE_OUT=1 \
  CHECKS_DIR=$(BUILD)/checks_l17eco2 CURRENT_DEF=$(BUILD)/signoff/$(ECO2_NAME)/layout/final.def \
  CURRENT_DIR=$(BUILD)/signoff/$(ECO2_NAME)/ir
L17R_FLOW_DIR := $(L17R_DIR)/flow
L17R_CHECK_SETTINGS := GRADE=l17r CHECK_DEF=$(L17R_FLOW_DIR)/final.def CHECK_STAGE=final \
  SIM_NETLIST=$(L17R_FLOW_DIR)/final.v SCAN_NETLIST=$(L17R_FLOW_DIR)/final.v STITCH_LOG=$(L17R_FLOW_DIR)/global.log \
  CHECK_GDS=$(L17R_FLOW_DIR)/$(TOP).gds RESET_RTL="$(L17R_RTL)" CHECK_SPARES_ONE_OUT=1 \
  CHECKS_DIR=$(BUILD)/checks_l17r CURRENT_DEF=$(BUILD)/signoff/$(L17R_NAME)/layout/final.def \
  CURRENT_DIR=$(BUILD)/signoff/$(L17R_NAME)/ir

# $(1) the configuration's name, $(2) the checks' settings, $(3) the file that marks a failure
define run_checks
	@for check in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check $(2); then continue; fi; \
	  if grep -q "^$(1)/$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "$(1)/$$check: failed, listed as open in signoff/pending"; \
	  else \
	    echo "$(1)/$$check: FAILED"; touch $(3); \
	  fi; \
	done
endef

# release 2.2's transitions in every mode, untimed pins included; $(1) the file that marks a failure
define lowpower_transitions
	@if $(G133LP) transitions; then :; \
	elif grep -q "^$(G133LP_NAME)/transitions[[:space:]]" signoff/pending 2>/dev/null; then \
	  echo "$(G133LP_NAME)/transitions: failed, listed as open in signoff/pending"; \
	else echo "$(G133LP_NAME)/transitions: FAILED"; touch $(1); fi
endef

# release 3.0's, in the same way; $(1) the file that marks a failure
define l17_transitions
	@if $(L17) transitions; then :; \
	elif grep -q "^$(L17_NAME)/transitions[[:space:]]" signoff/pending 2>/dev/null; then \
	  echo "$(L17_NAME)/transitions: failed, listed as open in signoff/pending"; \
	else echo "$(L17_NAME)/transitions: FAILED"; touch $(1); fi
endef

# release 3.1's, on the ECO's final layout, whose only stage is the final one; $(1) the file that marks a failure
define eco2_transitions
	@if $(L17) transitions TRANS_DIR=$(ECO2_FLOW_DIR) TRANS_STAGES=final \
	  TRANS_SPEF=$(BUILD)/signoff/$(ECO2_NAME)/parasitics/slow_1p08V_125C.spef; then :; \
	elif grep -q "^$(ECO2_NAME)/transitions[[:space:]]" signoff/pending 2>/dev/null; then \
	  echo "$(ECO2_NAME)/transitions: failed, listed as open in signoff/pending"; \
	else echo "$(ECO2_NAME)/transitions: FAILED"; touch $(1); fi
endef

# release 3.3's, in the same way; $(1) the file that marks a failure
define l17r_transitions
	@if $(L17R) transitions; then :; \
	elif grep -q "^$(L17R_NAME)/transitions[[:space:]]" signoff/pending 2>/dev/null; then \
	  echo "$(L17R_NAME)/transitions: failed, listed as open in signoff/pending"; \
	else echo "$(L17R_NAME)/transitions: FAILED"; touch $(1); fi
endef

# the correlator's registers in the middle of the compute region, clear of the buffer channels' east mouths by the
# flow's own clearance, on release 3.0's final layout (scripts/unit_place.tcl); $(1) the file that marks a failure
CORRELATOR_MOUTH_CLEARANCE = $(shell printf 'source flow/config.tcl\nputs $$correlator_mouth_clearance\n' \
  | FLOW_BUILD=$(L17_FLOW_DIR) FLOW_GRADE=l17 tclsh 2>/dev/null)
define correlator_place
	@mkdir -p $(BUILD)/checks_l17
	@if UNIT_LEFS="$(LEFS)" UNIT_DEF=$(L17_FLOW_DIR)/final.def UNIT_PREFIX=u_core.u_corr. \
	  UNIT_MOUTH_CLEARANCE=$(CORRELATOR_MOUTH_CLEARANCE) openroad -exit -no_init scripts/unit_place.tcl \
	  > $(BUILD)/checks_l17/correlator_place.log 2>&1; then grep "^unit_place" $(BUILD)/checks_l17/correlator_place.log; \
	else grep "^unit_place\|rror" $(BUILD)/checks_l17/correlator_place.log; \
	  if grep -q "^$(L17_NAME)/correlator-place[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "$(L17_NAME)/correlator-place: failed, listed as open in signoff/pending"; \
	  else echo "$(L17_NAME)/correlator-place: FAILED"; touch $(1); fi; fi
endef

# and on release 3.1's, which moves no cell of release 3.0; $(1) the file that marks a failure
define eco2_correlator_place
	@mkdir -p $(BUILD)/checks_l17eco2
	@if UNIT_LEFS="$(LEFS)" UNIT_DEF=$(ECO2_FLOW_DIR)/final.def UNIT_PREFIX=u_core.u_corr. \
	  UNIT_MOUTH_CLEARANCE=$(CORRELATOR_MOUTH_CLEARANCE) openroad -exit -no_init scripts/unit_place.tcl \
	  > $(BUILD)/checks_l17eco2/correlator_place.log 2>&1; then grep "^unit_place" $(BUILD)/checks_l17eco2/correlator_place.log; \
	else grep "^unit_place\|rror" $(BUILD)/checks_l17eco2/correlator_place.log; \
	  if grep -q "^$(ECO2_NAME)/correlator-place[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "$(ECO2_NAME)/correlator-place: failed, listed as open in signoff/pending"; \
	  else echo "$(ECO2_NAME)/correlator-place: FAILED"; touch $(1); fi; fi
endef

# and on release 3.3's; $(1) the file that marks a failure
define l17r_correlator_place
	@mkdir -p $(BUILD)/checks_l17r
	@if UNIT_LEFS="$(L17R_LEFS)" UNIT_DEF=$(L17R_FLOW_DIR)/final.def UNIT_PREFIX=u_core.u_corr. \
	  UNIT_MOUTH_CLEARANCE=$(CORRELATOR_MOUTH_CLEARANCE) openroad -exit -no_init scripts/unit_place.tcl \
	  > $(BUILD)/checks_l17r/correlator_place.log 2>&1; then grep "^unit_place" $(BUILD)/checks_l17r/correlator_place.log; \
	else grep "^unit_place\|rror" $(BUILD)/checks_l17r/correlator_place.log; \
	  if grep -q "^$(L17R_NAME)/correlator-place[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "$(L17R_NAME)/correlator-place: failed, listed as open in signoff/pending"; \
	  else echo "$(L17R_NAME)/correlator-place: FAILED"; touch $(1); fi; fi
endef

# $(1) the release, $(2) the file that marks a failure
define signoff_verdict
	@if [ -e $(2) ]; then echo "make signoff: release $(1) FAILED"; exit 1; fi
	@echo "make signoff: release $(1): no step failed that signoff/pending does not list (the sign-off verdict is above)"
endef

# the project's checks alone on each release's final design, after its sign-off run
.PHONY: checks-3.3 checks-3.1 checks-3.0 checks-2.2 checks-2.1 checks-1.0 checks-1.1
checks-3.3:
	@rm -f $(BUILD)/checks-3.3.failed
	$(call run_checks,$(L17R_NAME),$(L17R_CHECK_SETTINGS),$(BUILD)/checks-3.3.failed)
	$(call l17r_transitions,$(BUILD)/checks-3.3.failed)
	$(call l17r_correlator_place,$(BUILD)/checks-3.3.failed)
	$(call signoff_verdict,3.3 (project checks),$(BUILD)/checks-3.3.failed)
checks-3.1:
	@rm -f $(BUILD)/checks-3.1.failed
	$(call run_checks,$(ECO2_NAME),$(ECO2_CHECK_SETTINGS),$(BUILD)/checks-3.1.failed)
	$(call eco2_transitions,$(BUILD)/checks-3.1.failed)
	$(call eco2_correlator_place,$(BUILD)/checks-3.1.failed)
	$(call signoff_verdict,3.1 (project checks),$(BUILD)/checks-3.1.failed)
checks-3.0:
	@rm -f $(BUILD)/checks-3.0.failed
	$(call run_checks,$(L17_NAME),$(L17_CHECK_SETTINGS),$(BUILD)/checks-3.0.failed)
	$(call l17_transitions,$(BUILD)/checks-3.0.failed)
	$(call correlator_place,$(BUILD)/checks-3.0.failed)
	$(call signoff_verdict,3.0 (project checks),$(BUILD)/checks-3.0.failed)
checks-2.2:
	@rm -f $(BUILD)/checks-2.2.failed
	$(call run_checks,$(G133LP_NAME),$(G133LP_CHECK_SETTINGS),$(BUILD)/checks-2.2.failed)
	$(call lowpower_transitions,$(BUILD)/checks-2.2.failed)
	$(call signoff_verdict,2.2 (project checks),$(BUILD)/checks-2.2.failed)
checks-2.1:
	@rm -f $(BUILD)/checks-2.1.failed
	$(call run_checks,$(G133_NAME),$(G133_CHECK_SETTINGS),$(BUILD)/checks-2.1.failed)
	$(call signoff_verdict,2.1 (project checks),$(BUILD)/checks-2.1.failed)
checks-1.0:
	@rm -f $(BUILD)/checks-1.0.failed
	$(call run_checks,$(TOP),$(BASE_CHECK_SETTINGS),$(BUILD)/checks-1.0.failed)
	$(call signoff_verdict,1.0 (project checks),$(BUILD)/checks-1.0.failed)
checks-1.1:
	@rm -f $(BUILD)/checks-1.1.failed
	$(call run_checks,$(ECO1_NAME),$(ECO1_CHECK_SETTINGS),$(BUILD)/checks-1.1.failed)
	$(call signoff_verdict,1.1 (project checks),$(BUILD)/checks-1.1.failed)

.PHONY: signoff signoff-3.1 signoff-3.0 signoff-2.2 signoff-2.1 signoff-1.0 signoff-1.1
signoff: l17r-src
	@rm -f $(BUILD)/signoff-3.3.failed
	$(L17R) gds synth
	signoff run signoff/$(L17R_NAME).toml $(SIGNOFF_ARGS) || touch $(BUILD)/signoff-3.3.failed
	$(call run_checks,$(L17R_NAME),$(L17R_CHECK_SETTINGS),$(BUILD)/signoff-3.3.failed)
	$(call l17r_transitions,$(BUILD)/signoff-3.3.failed)
	$(call l17r_correlator_place,$(BUILD)/signoff-3.3.failed)
	$(call signoff_verdict,3.3,$(BUILD)/signoff-3.3.failed)

signoff-3.1: eco2-src
	@rm -f $(BUILD)/signoff-3.1.failed
	$(L17) final
	$(MAKE) --no-print-directory eco2-gds eco2-synth
	signoff run signoff/$(TOP)_l17_eco2.toml $(SIGNOFF_ARGS) || touch $(BUILD)/signoff-3.1.failed
	$(call run_checks,$(ECO2_NAME),$(ECO2_CHECK_SETTINGS),$(BUILD)/signoff-3.1.failed)
	$(call eco2_transitions,$(BUILD)/signoff-3.1.failed)
	$(call eco2_correlator_place,$(BUILD)/signoff-3.1.failed)
	$(call signoff_verdict,3.1,$(BUILD)/signoff-3.1.failed)

signoff-3.0: l17-src
	@rm -f $(BUILD)/signoff-3.0.failed
	$(L17) gds synth
	signoff run signoff/$(L17_NAME).toml $(SIGNOFF_ARGS) || touch $(BUILD)/signoff-3.0.failed
	$(call run_checks,$(L17_NAME),$(L17_CHECK_SETTINGS),$(BUILD)/signoff-3.0.failed)
	$(call l17_transitions,$(BUILD)/signoff-3.0.failed)
	$(call correlator_place,$(BUILD)/signoff-3.0.failed)
	$(call signoff_verdict,3.0,$(BUILD)/signoff-3.0.failed)

signoff-2.2: g133lp-src
	@rm -f $(BUILD)/signoff-2.2.failed
	$(G133LP) gds synth
	signoff run signoff/$(G133LP_NAME).toml || touch $(BUILD)/signoff-2.2.failed
	$(call run_checks,$(G133LP_NAME),$(G133LP_CHECK_SETTINGS),$(BUILD)/signoff-2.2.failed)
	$(call lowpower_transitions,$(BUILD)/signoff-2.2.failed)
	$(call signoff_verdict,2.2,$(BUILD)/signoff-2.2.failed)

signoff-2.1: g133-src
	@rm -f $(BUILD)/signoff-2.1.failed
	$(G133) gds synth
	signoff run signoff/$(G133_NAME).toml || touch $(BUILD)/signoff-2.1.failed
	$(call run_checks,$(G133_NAME),$(G133_CHECK_SETTINGS),$(BUILD)/signoff-2.1.failed)
	$(call signoff_verdict,2.1,$(BUILD)/signoff-2.1.failed)

signoff-1.0: $(BASE_FLOW_DIR)/$(TOP).gds
	@rm -f $(BUILD)/signoff-1.0.failed
	signoff run signoff/$(TOP).toml || touch $(BUILD)/signoff-1.0.failed
	$(call run_checks,$(TOP),$(BASE_CHECK_SETTINGS),$(BUILD)/signoff-1.0.failed)
	$(call signoff_verdict,1.0,$(BUILD)/signoff-1.0.failed)

signoff-1.1: $(ECO1_FLOW_DIR)/$(TOP).gds $(ECO1_NETLIST) $(ECO1_DIR)/design.json
	@rm -f $(BUILD)/signoff-1.1.failed
	signoff run signoff/$(TOP)_eco1.toml || touch $(BUILD)/signoff-1.1.failed
	$(call run_checks,$(ECO1_NAME),$(ECO1_CHECK_SETTINGS),$(BUILD)/signoff-1.1.failed)
	$(call signoff_verdict,1.1,$(BUILD)/signoff-1.1.failed)

# hand-off views of the final database

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM64_LIB)_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
CDLS := $(PLATFORM)/cdl/sg13g2_stdcell.cdl $(PLATFORM)/cdl/sg13g2_io.cdl \
  $(PLATFORM)/cdl/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl $(KIT)/sg13g2_sram/cdl/RM_IHPSG13_1P_512x32_c2_bm_bist.cdl
ECO1_VIEWS_DIR := $(ECO1_DIR)/views
ECO1_VIEWS_WORK := $(ECO1_DIR)/views_work

# the final files are checked in the recipe rather than named as prerequisites, since their stage rules would run
# the flow again; a GDS older than the database is refused, as it would not be the layout of these views. The
# constraints are copied as signed off, and sdc/sources.txt lists the files that they source.
# $(1) the folder of the final database, $(2) the views' folder, $(3) a work folder, $(4) the release's
# constraint files under constraints/, $(5) its functional constraints
define make_views
	@for file in $(1)/final.odb $(1)/final.def $(1)/final.v $(1)/$(TOP).gds; do \
	  test -e $$file || { echo "views: $$file is missing, make its GDS first"; exit 1; }; done
	@test ! $(1)/final.odb -nt $(1)/$(TOP).gds || { echo "views: the GDS in $(1) is older than final.odb"; exit 1; }
	rm -rf $(2) $(3)
	mkdir -p $(2)/sdc $(3)
	cp $(1)/$(TOP).gds $(2)/
	cd constraints && cp --parents $(4) ../$(2)/sdc/
	cd $(2)/sdc && grep -H '^[[:space:]]*source' $(4) > sources.txt || true
	FLOW_SDC=$(5) FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_CDLS="$(CDLS)" $(PNR) flow/views.tcl \
	  > $(3)/views.log 2>&1 || { tail -20 $(3)/views.log; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow*) libs="$(SLOW_LIBS)";; typ*) libs="$(TYP_LIBS)";; fast*) libs="$(FAST_LIBS)";; esac; \
	  echo "liberty $$corner"; \
	  FLOW_SDC=$(5) FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
	    $(PNR) flow/views_liberty.tcl > $(3)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(3)/liberty_$$corner.log; exit 1; }; \
	done
	@grep -h "^views:" $(3)/views.log $(3)/liberty_*.log
	@ls -l $(2) $(2)/sdc
endef

# the GDS, abstract, timing models, parasitics, both netlists with supplies (CDL and pg.v) and each mode's
# constraints read back by the tools that take them, and a damaged copy of each refused; $(1) the folder of the
# final database, $(2) the views' folder, $(3) a work folder, $(4) the release's mode constraints under constraints/
define check_views
	VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_DEF=$(1)/final.def VIEWS_LEFS="$(LEFS)" VIEWS_CDLS="$(CDLS)" \
	  VIEWS_SLOW_LIBS="$(SLOW_LIBS)" VIEWS_TYP_LIBS="$(TYP_LIBS)" VIEWS_FAST_LIBS="$(FAST_LIBS)" VIEWS_THREADS=2 \
	  VIEWS_MODES="$(4)" klayout -zz -r scripts/views_check.py
endef

# release 1.0's views in build/views, release 1.1's (ECO 1) in build/eco1/views, release 2.1's (the 133 MHz
# grade) in build/g133/views, release 2.2's (its low-power revision) in build/g133lp/views, release 3.0's (the
# wide-capture derivative, with release 2.2's constraints) in build/l17/views, release 3.1's (ECO 2 on it, with the
# same constraints) in build/l17eco2/views and release 3.3's (the derivative's new layout, with the same constraints)
# in build/l17r/views, each with the constraints of its modes. Release 3.3's are made with GRADE=l17r, whose timing
# models come from the kit's 512x64 views
RELEASE1_SDCS := func.sdc bist.sdc core_clock.sdc shift.sdc capture.sdc modes/func.sdc modes/bist.sdc
G133_SDCS := func_133.sdc bist_133.sdc core_clock_133.sdc shift.sdc capture.sdc modes/func.sdc modes/bist.sdc
G133_VIEWS_DIR := $(G133_DIR)/views
G133LP_SDCS := func_133lp.sdc bist_133lp.sdc shift_133lp.sdc capture_133lp.sdc core_clock_133.sdc shift.sdc capture.sdc \
  modes/func.sdc modes/bist.sdc
G133LP_VIEWS_DIR := $(G133LP_DIR)/views
L17_VIEWS_DIR := $(L17_DIR)/views
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
# the mode constraints among them, in the order of each release's sign-off configuration
RELEASE1_MODES := func.sdc shift.sdc bist.sdc capture.sdc
G133_MODES := func_133.sdc shift.sdc bist_133.sdc capture.sdc
G133LP_MODES := func_133lp.sdc shift_133lp.sdc bist_133lp.sdc capture_133lp.sdc
.PHONY: views views-check
views: TOOL_THREADS = 2
views:
	$(call make_views,$(BASE_FLOW_DIR),$(VIEWS_DIR),$(VIEWS_WORK),$(RELEASE1_SDCS),$(BASE_SDC))
	$(call make_views,$(ECO1_FLOW_DIR),$(ECO1_VIEWS_DIR),$(ECO1_VIEWS_WORK),$(RELEASE1_SDCS),$(BASE_SDC))
	$(call make_views,$(G133_DIR)/flow,$(G133_VIEWS_DIR),$(G133_DIR)/views_work,$(G133_SDCS),constraints/func_133.sdc)
	$(call make_views,$(G133LP_DIR)/flow,$(G133LP_VIEWS_DIR),$(G133LP_DIR)/views_work,$(G133LP_SDCS),constraints/func_133lp.sdc)
	$(call make_views,$(L17_DIR)/flow,$(L17_VIEWS_DIR),$(L17_DIR)/views_work,$(G133LP_SDCS),constraints/func_133lp.sdc)
	$(call make_views,$(ECO2_FLOW_DIR),$(ECO2_VIEWS_DIR),$(ECO2_DIR)/views_work,$(G133LP_SDCS),constraints/func_133lp.sdc)
	$(L17R) l17r-views

views-check:
	$(call check_views,$(BASE_FLOW_DIR),$(VIEWS_DIR),$(VIEWS_WORK),$(RELEASE1_MODES))
	$(call check_views,$(ECO1_FLOW_DIR),$(ECO1_VIEWS_DIR),$(ECO1_VIEWS_WORK),$(RELEASE1_MODES))
	$(call check_views,$(G133_DIR)/flow,$(G133_VIEWS_DIR),$(G133_DIR)/views_work,$(G133_MODES))
	$(call check_views,$(G133LP_DIR)/flow,$(G133LP_VIEWS_DIR),$(G133LP_DIR)/views_work,$(G133LP_MODES))
	$(call check_views,$(L17_DIR)/flow,$(L17_VIEWS_DIR),$(L17_DIR)/views_work,$(G133LP_MODES))
	$(call check_views,$(ECO2_FLOW_DIR),$(ECO2_VIEWS_DIR),$(ECO2_DIR)/views_work,$(G133LP_MODES))
	$(L17R) l17r-views-check

L17R_VIEWS_DIR := $(L17R_DIR)/views
.PHONY: l17r-views l17r-views-check
ifeq ($(GRADE),l17r)
l17r-views: TOOL_THREADS = 2
l17r-views:
	$(call make_views,$(L17R_FLOW_DIR),$(L17R_VIEWS_DIR),$(L17R_DIR)/views_work,$(G133LP_SDCS),constraints/func_133lp.sdc)

l17r-views-check:
	$(call check_views,$(L17R_FLOW_DIR),$(L17R_VIEWS_DIR),$(L17R_DIR)/views_work,$(G133LP_MODES))
else
l17r-views l17r-views-check:
	$(L17R) $@
endif
