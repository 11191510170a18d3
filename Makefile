PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all test ci ci-function ci-layout model-test vectors bench mutants early floorplan-check signoff signoff-run clean

all: place

include flow/flow.mk
include scripts/checks.mk

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/fdps.toml --only lock,design,bench --out build/signoff/bench -j 4

mutants:
	$(SIGNOFF) run signoff/fdps.toml --only mutants --out build/signoff/mutants -j 4

# PLACED DESIGN
early: place
	$(SIGNOFF) run signoff/fdps.toml --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# CONTINUOUS INTEGRATION
# The function checks and the flow through placement run side by side: 4 threads and 8.
ci-function:
	$(SIGNOFF) run signoff/fdps.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

ci-layout: early floorplan-check

ci test: model-test gate-check antenna-check-fail
	$(MAKE) -j2 ci-function ci-layout

# SIGN-OFF
# The whole flow from a clean build to GDS, then the hand-off views (on their own extraction of the final
# layout), the sign-off command, which can then hold committed views to the ones just built, the own checks, and
# the review and size reports on sign-off's extraction. -k lets every check run and report even when one
# fails.
signoff: layout
	$(MAKE) eco
	$(MAKE) -k views signoff-run checks review-report size-report REVIEW_SPEF_DIR=build/signoff/fdps/parasitics

# The run writes its main figures to runs/signoff.csv, for the record check of later runs.
signoff-run:
	$(SIGNOFF) run signoff/fdps.toml -j $(NUM_CORES) --record

clean:
	rm -rf build/flow build/signoff
