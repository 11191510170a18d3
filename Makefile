PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test model-test vectors bench early floorplan-check ci signoff clean

all: place

include flow/flow.mk

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/fdps.toml --only lock,design,bench --out build/signoff/bench

# PLACED DESIGN
early: place
	$(SIGNOFF) run signoff/fdps.toml --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# CONTINUOUS INTEGRATION
test: model-test bench place early floorplan-check

signoff:
	$(SIGNOFF) run signoff/fdps.toml

clean:
	rm -rf build/flow build/signoff
