SHELL := /bin/bash
THREADS ?= 4
SIGNOFF := signoff run signoff/gmm.toml
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all check bench mutants early ci signoff views clean

all: place

include flow/flow.mk
-include flow/backend.mk
include model/Makefile.frag

# RTL AND BENCH
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

check:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/check

# PLACED DESIGN
early: $(BUILD_DIR)/3_3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_place.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/gmm build/signoff build/murphi
