SHELL := /bin/bash
THREADS ?= 4
# The flow exports SCAN_PINS_FREE=1, which the functional SDC reads, so the
# sign-off targets drop it and see the scan pins held as in sign-off.
SIGNOFF := env -u SCAN_PINS_FREE signoff run signoff/gmm.toml
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all check bench mutants early ci signoff views clean

all: place

include flow/flow.mk
-include flow/backend.mk
-include flow/reports.mk
include model/Makefile.frag

# RTL AND BENCH
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/check

# PLACED DESIGN
early: $(BUILD_DIR)/3_3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_place.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/gmm build/signoff build/murphi

# PROJECT CHECKS
.PHONY: fourstate scan_shift scan_shift_final check_place check_cases parent_test scan_order_trial eco_patch_probe

check_place: $(BUILD_DIR)/3_3_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -exit flow/check_place.tcl

fourstate:
	OUT=build/fourstate tests/fourstate/run.sh

$(BUILD_DIR)/3_3_place.v: $(BUILD_DIR)/3_3_place.odb flow/write_netlist.tcl
	INPUT_DB=$< OUTPUT_NETLIST=$@ openroad -no_init -no_splash -exit flow/write_netlist.tcl > $(LOG_DIR)/3_3_netlist.log 2>&1

scan_shift: $(BUILD_DIR)/3_3_place.v
	tclsh scripts/scan_shift.tcl $< $(BUILD_DIR)/scan_shift

$(BUILD_DIR)/6_final_logic.v: $(BUILD_DIR)/6_final.odb flow/write_netlist.tcl
	INPUT_DB=$< OUTPUT_NETLIST=$@ openroad -no_init -no_splash -exit flow/write_netlist.tcl > $(LOG_DIR)/6_final_netlist.log 2>&1

scan_shift_final: $(BUILD_DIR)/6_final_logic.v
	tclsh scripts/scan_shift.tcl $< $(BUILD_DIR)/scan_shift_final

# The cases read the placed database as it stands and never ask make to
# build it, so a run cannot start the flow.
CASE_DIR ?= build/cases
CASE_DB ?= $(BUILD_DIR)/3_3_place.odb

check_cases:
	CASE_DIR=$(CASE_DIR) CASE_DB=$(CASE_DB) THREADS=$(THREADS) tests/cases/run.sh

# The parent test reads the abstract as it stands and never asks make to
# build it.
PARENT_LEF ?= $(VIEW_DIR)/$(TOP).lef
PARENT_DIR := $(BUILD_DIR)/parent_test

parent_test:
	mkdir -p $(PARENT_DIR)
	PARENT_LEF=$(PARENT_LEF) PARENT_DIR=$(PARENT_DIR) openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/parent_test.tcl > $(PARENT_DIR)/parent_test.log 2>&1 \
	  || { grep -E "^parent_test|WARNING|ERROR|^Error" $(PARENT_DIR)/parent_test.log; exit 1; }
	grep -E "^parent_test|WARNING|ERROR" $(PARENT_DIR)/parent_test.log

signoff:
	bash scripts/signoff.sh

# TRIALS
# Trial stitch-2 (runs/stitch-2.rst, commit 028b5b9): the scan chains walked
# again in the order of the clock tree on the tree stage's database, then the
# hold repair of 4_2_hold. The tree stage has walked them so itself since
# commit e3dbf82, and neither make signoff nor CI runs this target.
scan_order_trial: $(BUILD_DIR)/4_1_cts.odb
	mkdir -p $(BUILD_DIR)/trial
	INPUT_DB=$< OUTPUT_DB=$(BUILD_DIR)/trial/4_2_scan_order.odb REPORT_DIR=$(BUILD_DIR)/trial \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/scan_order_trial.tcl > $(BUILD_DIR)/trial/scan_order.log 2>&1
	grep scan_order $(BUILD_DIR)/trial/scan_order.log

# Trial eco-1 (runs/eco-1.rst, commit 1337cc5): the router's own checker in
# one window of the routed database, before and after the extraction that
# the ECO stage started with until 5_3_extract became a stage of its own. The
# window is in database units, and neither make signoff nor CI runs this target.
PROBE_BOX ?= 136000 112000 160000 137000
PROBE = INPUT_DB=$(1) PROBE_DIR=$(BUILD_DIR)/probe PROBE_NAME=$(2) PROBE_EXTRACT=$(3) PROBE_BOX="$(PROBE_BOX)" \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_patch_probe.tcl > $(BUILD_DIR)/probe/$(2)_$(3).log 2>&1
eco_patch_probe: $(BUILD_DIR)/5_2_route.odb
	mkdir -p $(BUILD_DIR)/probe
	$(call PROBE,$<,routed,0)
	$(call PROBE,$<,extracted,1)
	$(call PROBE,$(BUILD_DIR)/probe/extracted.odb,extracted,0)
	grep -c RECT $(BUILD_DIR)/probe/routed.def $(BUILD_DIR)/probe/extracted.def || true
	grep -c "violation type" $(BUILD_DIR)/probe/routed_drc.rpt $(BUILD_DIR)/probe/extracted_drc.rpt || true
