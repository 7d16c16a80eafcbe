# CLOCK TREE
# Both corners are loaded from here on. Margins and limits are in ps, the
# SDC's unit.
CLOCK_WIRE_LAYER := M5
MIN_CLOCK_ROUTING_LAYER := M4
CTS_BUFFERS := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_CLUSTER_SIZE := 16
CTS_CLUSTER_DIAMETER := 25
CLOCK_GATE_CELL := ICGx5_ASAP7_75t_L
GATE_MAX_SINKS := 16
GATE_DIAMETER := 30
SETUP_REPAIR_ITERATIONS := 3000
HOLD_BUFFER_PERCENT := 3
HOLD_MARGIN := 5
SLVT_LIMIT := 0.35
CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
CLOCK_ALIGN_TOLERANCE := 10
SRAM_CLOCK_LEAD := 80
PORT_SKEW_LIMIT := 30
# Scan enable tree (flow/scan_enable_tree.tcl): from the loads upwards, the
# most loads a buffer drives, the largest half perimeter of its cluster in um
# (0 for none) and its master; then the delay buffer at the root, the hold
# slack in ps that the root delay gives every SE pin, and its most buffers.
SCAN_TREE_LEVELS := 24 40 BUFx4f_ASAP7_75t_L 12 120 BUFx12f_ASAP7_75t_L 8 250 BUFx16f_ASAP7_75t_L
SCAN_TREE_DELAY_BUFFER := BUFx2_ASAP7_75t_L
SCAN_TREE_HOLD_TARGET := 20
SCAN_TREE_DELAY_LIMIT := 16

# GLOBAL ROUTE
GRT_ADJUSTMENTS := M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# ECO
# Repair on extracted parasitics of the routed database (5_3_extract). Only
# the changed nets are routed again, on the kept wires, which moved timing by
# less than 1 ps in trial eco-1. The margins were set when the whole design
# was routed again after the ECO, which moved setup by up to 8 ps in run
# route-3 and by 15 ps in route-5, hold at FF by 6 ps and scan enable slews
# by 20%. On route-5's routed database a setup margin of 20 ps took 140
# resized cells and one buffer.
ECO_SETUP_ITERATIONS := 1000
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 6
ECO_SLEW_MARGIN := 25
# incremental: route the changed nets on the kept wires; full: route every
# signal net again from the guides.
ECO_ROUTE := incremental

# Hold at SRAM inputs after the last route, mended by SLVT swaps on the SRAM
# clock feed (flow/eco_vt.tcl), in ps.
ECO_VT_HOLD_TARGET := 2
# Setup margin in ps to which the same stage swaps cells on failing paths to
# SLVT, as the ECO stage's.
ECO_VT_SETUP_MARGIN := $(ECO_SETUP_MARGIN)

# FINISH
# The rows carry the implant of their neighbours, so each flavour brings its
# own fillers (DPL-0050 otherwise).
FILL_CELLS := $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

# VIEWS
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast

export CLOCK_WIRE_LAYER MIN_CLOCK_ROUTING_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export HOLD_MARGIN SLVT_LIMIT
export SCAN_TREE_LEVELS SCAN_TREE_DELAY_BUFFER SCAN_TREE_HOLD_TARGET SCAN_TREE_DELAY_LIMIT
export CLOCK_GATE_CELL GATE_MAX_SINKS GATE_DIAMETER SETUP_REPAIR_ITERATIONS HOLD_BUFFER_PERCENT CLOCK_DELAY_BUFFER CLOCK_ALIGN_TOLERANCE SRAM_CLOCK_LEAD PORT_SKEW_LIMIT
export GRT_ADJUSTMENTS ECO_SETUP_ITERATIONS ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_ROUTE ECO_VT_HOLD_TARGET ECO_VT_SETUP_MARGIN FILL_CELLS VIEW_DIR

BACKEND_INPUTS := flow/corners.tcl flow/report_stage.tcl $(FUNC_SDC)
BACKEND_SETTINGS := $(VT_FLAVOURS) $(MACROS) $(SCAN_PINS_FREE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
  $(MIN_CLOCK_ROUTING_LAYER) $(CLOCK_WIRE_LAYER) $(SLVT_LIMIT) $(PORT_SKEW_LIMIT)

.PHONY: cts groute droute eco final views signoff_run

cts: $(BUILD_DIR)/4_2_hold.odb
groute: $(BUILD_DIR)/5_1_grt.odb
droute: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_5_eco_vt.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/6_final.png
views: $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
  $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc

# 4 CLOCK TREE
$(BUILD_DIR)/4_1_cts.stamp: $(BUILD_DIR)/3_3_place.odb flow/cts.tcl flow/scan_enable_tree.tcl flow/scan_order.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/3_3_place.odb flow/cts.tcl flow/scan_enable_tree.tcl flow/scan_order.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(SCAN_TREE_LEVELS) $(SCAN_TREE_DELAY_BUFFER) $(SCAN_TREE_HOLD_TARGET) $(SCAN_TREE_DELAY_LIMIT) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CLOCK_GATE_CELL) $(GATE_MAX_SINKS) $(GATE_DIAMETER) $(SETUP_REPAIR_ITERATIONS) $(CLOCK_DELAY_BUFFER) $(CLOCK_ALIGN_TOLERANCE) $(SRAM_CLOCK_LEAD))

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/4_1_cts.stamp
	$(call run_openroad,4_1_cts,flow/cts.tcl,$(BUILD_DIR)/3_3_place.odb)

$(BUILD_DIR)/4_2_hold.stamp: $(BUILD_DIR)/4_1_cts.odb flow/hold.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/4_1_cts.odb flow/hold.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT))

$(BUILD_DIR)/4_2_hold.odb: $(BUILD_DIR)/4_2_hold.stamp
	$(call run_openroad,4_2_hold,flow/hold.tcl,$(BUILD_DIR)/4_1_cts.odb)

# 5 ROUTING
$(BUILD_DIR)/5_1_grt.stamp: $(BUILD_DIR)/4_2_hold.odb flow/global_route.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/4_2_hold.odb flow/global_route.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(GRT_ADJUSTMENTS) $(SETUP_REPAIR_ITERATIONS) $(HOLD_BUFFER_PERCENT))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.stamp
	$(call run_openroad,5_1_grt,flow/global_route.tcl,$(BUILD_DIR)/4_2_hold.odb)

$(BUILD_DIR)/5_2_route.stamp: $(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.stamp
	$(call run_openroad,5_2_route,flow/detail_route.tcl,$(BUILD_DIR)/5_1_grt.odb)

$(BUILD_DIR)/5_3_extract.stamp: $(BUILD_DIR)/5_2_route.odb flow/extract.tcl flow/corners.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_2_route.odb flow/extract.tcl flow/corners.tcl,$(PLATFORM_DIR))

$(BUILD_DIR)/5_3_extract.spef: $(BUILD_DIR)/5_3_extract.stamp
	$(call run_openroad,5_3_extract,flow/extract.tcl,$(BUILD_DIR)/5_2_route.odb)

$(BUILD_DIR)/5_3_eco.stamp: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_3_extract.spef flow/eco.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_3_extract.spef flow/eco.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(ECO_SETUP_ITERATIONS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(HOLD_BUFFER_PERCENT))

$(BUILD_DIR)/5_3_eco.odb: export ROUTED_SPEF = $(BUILD_DIR)/5_3_extract.spef
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.stamp
	$(call run_openroad,5_3_eco,flow/eco.tcl,$(BUILD_DIR)/5_2_route.odb)

$(BUILD_DIR)/5_4_eco_route.stamp: $(BUILD_DIR)/5_3_eco.odb flow/eco_route.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_3_eco.odb flow/eco_route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_ROUTE))

# The incremental route can stop on a pin of a cell that the ECO left alone,
# for which the router finds no access point (DRT-1231 in run route-13). The
# stage then routes every signal net again from its guides, as ECO_ROUTE=full
# does, and logs that route as 5_4_eco_route_full.
$(BUILD_DIR)/5_4_eco_route.odb: $(BUILD_DIR)/5_4_eco_route.stamp
	@echo "5_4_eco_route"
	@if INPUT_DB=$(BUILD_DIR)/5_3_eco.odb OUTPUT_DB=$@ \
	    /usr/bin/time -f '5_4_eco_route %e s %M kB' -o $(LOG_DIR)/5_4_eco_route.time \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_route.tcl > $(LOG_DIR)/5_4_eco_route.log 2>&1; then \
	  cat $(LOG_DIR)/5_4_eco_route.time; \
	elif [ "$(ECO_ROUTE)" = incremental ] && grep "ERROR DRT-1231" $(LOG_DIR)/5_4_eco_route.log; then \
	  cat $(LOG_DIR)/5_4_eco_route.time; \
	  echo "5_4_eco_route: the incremental route stopped on a pin without access point, so every signal net is routed again"; \
	  INPUT_DB=$(BUILD_DIR)/5_3_eco.odb OUTPUT_DB=$@ ECO_ROUTE=full \
	    /usr/bin/time -f '5_4_eco_route_full %e s %M kB' -o $(LOG_DIR)/5_4_eco_route_full.time \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_route.tcl > $(LOG_DIR)/5_4_eco_route_full.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/5_4_eco_route_full.log; exit 1; }; \
	  cat $(LOG_DIR)/5_4_eco_route_full.time; \
	else \
	  tail -n 20 $(LOG_DIR)/5_4_eco_route.log; exit 1; \
	fi

$(BUILD_DIR)/5_5_eco_vt.stamp: $(BUILD_DIR)/5_4_eco_route.odb flow/eco_vt.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_4_eco_route.odb flow/eco_vt.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(ECO_VT_HOLD_TARGET) $(ECO_VT_SETUP_MARGIN))

$(BUILD_DIR)/5_5_eco_vt.odb: $(BUILD_DIR)/5_5_eco_vt.stamp
	$(call run_openroad,5_5_eco_vt,flow/eco_vt.tcl,$(BUILD_DIR)/5_4_eco_route.odb)

# 6 FINISH
# The database, DEF, netlist and SPEF come from one session.
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_5_eco_vt.odb flow/finish.tcl $(BACKEND_INPUTS) FORCE
	$(call stamp,$(BUILD_DIR)/5_5_eco_vt.odb flow/finish.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) $(FILL_CELLS))

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef &: $(BUILD_DIR)/6_final.stamp
	$(call run_openroad,6_final,flow/finish.tcl,$(BUILD_DIR)/5_5_eco_vt.odb)

$(BUILD_DIR)/6_final_gds.stamp: $(BUILD_DIR)/6_final.def flow/stream_gds.py FORCE
	$(call stamp,$(BUILD_DIR)/6_final.def flow/stream_gds.py,$(PLATFORM_DIR) $(CELL_LEFS) $(CELL_GDS) $(GDS_ALLOW_EMPTY))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final_gds.stamp
	@echo "6_final_gds"
	@/usr/bin/time -f '6_final_gds %e s %M kB' -o $(LOG_DIR)/6_final_gds.time \
	  $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/6_final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_final_gds.log; exit 1; }
	@cat $(LOG_DIR)/6_final_gds.time

$(REPORT_DIR)/6_final.png: $(BUILD_DIR)/6_final.gds flow/route_image.py
	@$(PYTHON_EXE) flow/route_image.py $< $@ > $(LOG_DIR)/6_final_image.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_final_image.log; exit 1; }

# 7 HAND-OFF VIEWS
# The abstract and each corner's timing model come from sessions of their own.
$(BUILD_DIR)/7_views.stamp: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/views.tcl flow/corners.tcl $(FUNC_SDC) constraints/shift.sdc FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/views.tcl flow/corners.tcl $(FUNC_SDC) constraints/shift.sdc,$(VT_FLAVOURS) $(MACROS))

$(VIEW_DIR)/$(TOP).lef: export VIEW = lef
$(VIEW_DIR)/$(TOP).lef: $(BUILD_DIR)/7_views.stamp
	@mkdir -p $(VIEW_DIR)
	$(call run_openroad,7_views_lef,flow/views.tcl,$(BUILD_DIR)/6_final.odb)

define view_rule
$(VIEW_DIR)/$(TOP)_$(1).lib: export VIEW = $(1)
$(VIEW_DIR)/$(TOP)_$(1).lib: $(BUILD_DIR)/7_views.stamp
	@mkdir -p $(VIEW_DIR)
	$$(call run_openroad,7_views_$(1),flow/views.tcl,$(BUILD_DIR)/6_final.odb)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(VIEW_DIR)/$(TOP).v: $(BUILD_DIR)/6_final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).spef: $(BUILD_DIR)/6_final.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Each mode's SDC is written by the timer after reading the project's, so that
# the port budgets stand as numbers and the file needs no script of ours.
$(VIEW_DIR)/%.sdc: export VIEW = sdc
$(VIEW_DIR)/%.sdc: export VIEW_MODE = $*
$(VIEW_DIR)/%.sdc: $(BUILD_DIR)/7_views.stamp constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	$(call run_openroad,7_views_sdc_$*,flow/views.tcl,$(BUILD_DIR)/6_final.odb)

# SIGN-OFF
# signoff/gmm.toml names the files under build/gmm, so a run from another
# BUILD_DIR would judge files that this make did not build.
# SIGNOFF_FLAGS passes options such as --record, --release or -j to the run.
# The flow exports SCAN_PINS_FREE=1, which the functional SDC reads, so it is
# taken out of the run's environment. Run route-5's sign-off inherited it and
# timed scan_en in functional mode at 1 GHz (-187.8 ps on 13,638 endpoints).
SIGNOFF_FLAGS ?=
signoff_run: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(NETLIST)
	@test "$(BUILD_DIR)" = build/$(DESIGN_NAME) || { echo "signoff_run: BUILD_DIR must be build/$(DESIGN_NAME)"; exit 1; }
	env -u SCAN_PINS_FREE signoff run signoff/gmm.toml $(SIGNOFF_FLAGS)
