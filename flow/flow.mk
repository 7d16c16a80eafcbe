DESIGN_NAME := gmm
TOP := gmm_top
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN_NAME)
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["macros"])' $(DESIGN_JSON))
RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))
VT_FLAVOURS := LVT SLVT

# SYNTHESIS
SYNTH_SCRIPT ?= flow/synth.tcl
NETLIST := $(BUILD_DIR)/1_synth.v
FUNC_SDC ?= constraints/func.sdc

# FLOORPLAN
# The outline is fixed at RTL freeze (commit 0b96e7e), derived in
# doc/plan.rst from 52% utilization of the L on the frozen netlist.
FP_UTILIZATION := 0.52
FP_ASPECT := 1.6129
FP_WIDTH := 212.652
FP_HEIGHT := 343.440
MACRO_HALO := 2.0
# A placement keep-out along the notch's inner edges, in um from the edge.
NOTCH_KEEPOUT := 3.0

# SCAN
SCAN_SWAP_SCRIPT ?= flow/scan_swap.tcl
SCAN_STITCH_SCRIPT ?= flow/scan_stitch.tcl

# PLACEMENT
# The SDC leaves scan_en and scan_mode free, and each stage holds them low
# where it times setup.
PLACE_DENSITY := 0.60
SCAN_PINS_FREE := 1

# ROUTING
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

export DESIGN_NAME TOP BUILD_DIR REPORT_DIR PLATFORM_DIR MACROS VT_FLAVOURS NETLIST FUNC_SDC
export FP_UTILIZATION FP_ASPECT FP_WIDTH FP_HEIGHT MACRO_HALO NOTCH_KEEPOUT
export PLACE_DENSITY SCAN_PINS_FREE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and settings, and is rewritten
# only when that hash changes. Stages depend on stamps, not on their inputs'
# dates, so a touched but unchanged file redoes nothing.
define stamp
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run_openroad(stage, script, input, stage script)
define run_openroad
	@echo "$(1)"
	@INPUT_DB=$(3) OUTPUT_DB=$(BUILD_DIR)/$(1).odb STAGE_SCRIPT=$(4) \
	  /usr/bin/time -f '$(1) %e s %M kB' -o $(LOG_DIR)/$(1).time \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan place check_floorplan FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_3_place.odb $(REPORT_DIR)/3_3_place.png

# 1 SYNTHESIS
$(BUILD_DIR)/1_synth.stamp: $(SYNTH_SCRIPT) $(DESIGN_JSON) $(RTL) FORCE
	$(call stamp,$(SYNTH_SCRIPT) $(DESIGN_JSON) $(RTL),$(MACROS))

$(NETLIST): $(BUILD_DIR)/1_synth.stamp
	@echo "1_synth"
	@SYNTH_OUT=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON) TMPDIR=/tmp \
	  /usr/bin/time -f '1_synth %e s %M kB' -o $(LOG_DIR)/1_synth.time \
	  yosys -c $(SYNTH_SCRIPT) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/1_synth.log; exit 1; }
	@cat $(LOG_DIR)/1_synth.time

# 2 FLOORPLAN, SCAN FLOPS AND POWER GRID
$(BUILD_DIR)/2_1_floorplan.stamp: $(NETLIST) flow/floorplan.tcl FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl,$(PLATFORM_DIR) $(MACROS) $(FP_UTILIZATION) $(FP_ASPECT) $(FP_WIDTH) $(FP_HEIGHT) $(MACRO_HALO) $(NOTCH_KEEPOUT))

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.stamp
	$(call run_openroad,2_1_floorplan,flow/floorplan.tcl)

$(BUILD_DIR)/2_2_scan.stamp: $(BUILD_DIR)/2_1_floorplan.odb flow/checkpoint.tcl $(SCAN_SWAP_SCRIPT) FORCE
	$(call stamp,$(BUILD_DIR)/2_1_floorplan.odb flow/checkpoint.tcl $(SCAN_SWAP_SCRIPT),)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.stamp
	$(call run_openroad,2_2_scan,flow/checkpoint.tcl,$(BUILD_DIR)/2_1_floorplan.odb,$(SCAN_SWAP_SCRIPT))

$(BUILD_DIR)/2_3_pdn.stamp: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl FORCE
	$(call stamp,$(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl,$(MACROS) $(MACRO_HALO))

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_3_pdn.stamp
	$(call run_openroad,2_3_pdn,flow/pdn.tcl,$(BUILD_DIR)/2_2_scan.odb)

# 3 PLACEMENT
PLACE_INPUTS := flow/platform.tcl $(FUNC_SDC)
PLACE_SETTINGS := $(VT_FLAVOURS) $(PLACE_DENSITY) $(SCAN_PINS_FREE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(BUILD_DIR)/3_1_gplace.stamp: $(BUILD_DIR)/2_3_pdn.odb flow/global_place.tcl $(PLACE_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/2_3_pdn.odb flow/global_place.tcl $(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/3_1_gplace.stamp
	$(call run_openroad,3_1_gplace,flow/global_place.tcl,$(BUILD_DIR)/2_3_pdn.odb)

$(BUILD_DIR)/3_2_stitch.stamp: $(BUILD_DIR)/3_1_gplace.odb flow/checkpoint.tcl $(SCAN_STITCH_SCRIPT) FORCE
	$(call stamp,$(BUILD_DIR)/3_1_gplace.odb flow/checkpoint.tcl $(SCAN_STITCH_SCRIPT),)

$(BUILD_DIR)/3_2_stitch.odb: $(BUILD_DIR)/3_2_stitch.stamp
	$(call run_openroad,3_2_stitch,flow/checkpoint.tcl,$(BUILD_DIR)/3_1_gplace.odb,$(SCAN_STITCH_SCRIPT))

$(BUILD_DIR)/3_3_place.stamp: $(BUILD_DIR)/3_2_stitch.odb flow/place.tcl $(PLACE_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/3_2_stitch.odb flow/place.tcl $(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_3_place.stamp
	$(call run_openroad,3_3_place,flow/place.tcl,$(BUILD_DIR)/3_2_stitch.odb)

# PLACEMENT REPORTS AND PICTURE
$(BUILD_DIR)/3_3_report.stamp: $(BUILD_DIR)/3_3_place.odb flow/report_place.tcl flow/layout_image.py $(PLACE_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/3_3_place.odb flow/report_place.tcl flow/layout_image.py $(PLACE_INPUTS),$(PLACE_SETTINGS))

$(REPORT_DIR)/3_3_place.png: $(BUILD_DIR)/3_3_report.stamp
	$(call run_openroad,3_3_report,flow/report_place.tcl,$(BUILD_DIR)/3_3_place.odb)
	@$(PYTHON_EXE) flow/layout_image.py $(REPORT_DIR)/3_3_place_shapes.txt $@ > $(LOG_DIR)/3_3_image.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/3_3_image.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
CHECK_DB ?= $(BUILD_DIR)/3_3_place.odb

check_floorplan: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
