CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/fdps/base
# The final layout: the timing ECO's
CHECKS_FINAL ?= build/flow/results/ihp-sg13g2/fdps/eco
SCAN_ODB ?= $(CHECKS_FINAL)/6_final.odb
RESET_RTL ?= rtl
CONGESTION_ODB ?= $(CHECKS_RESULTS)/5_1_grt.odb
TOPMETAL2_GDS ?= $(CHECKS_FINAL)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARES_ODB ?= $(CHECKS_FINAL)/6_final.odb
SPARES_DIR ?= build/checks/spares
GATES_RTL ?= rtl
GATES_DIR ?= build/checks/gates
ANTENNA_GDS ?= $(CHECKS_FINAL)/6_final.gds
ANTENNA_DIR ?= build/checks/antenna
ANTENNA_THREADS ?= 4

.PHONY: checks scan-check reset-check congestion-check topmetal2-check final-floorplan-check spare-check \
  spare-check-fail gate-check gate-check-mutants antenna-check antenna-check-fail

checks: scan-check reset-check congestion-check topmetal2-check final-floorplan-check spare-check gate-check \
  antenna-check

scan-check:
	openroad -python -exit -no_splash scripts/check_scan.py $(SCAN_ODB) build/checks/scan

reset-check:
	python3 scripts/check_reset.py $(RESET_RTL) build/checks/reset

gate-check:
	python3 scripts/check_clock_gates.py --rtl $(GATES_RTL) $(GATES_DIR)

# The gate check must fail on the two engine clock mutants that sign-off's mutant check keeps as survivors
gate-check-mutants:
	mkdir -p $(GATES_DIR)
	for mutant in 103 107; do \
	  if python3 scripts/check_clock_gates.py --rtl $(GATES_RTL) --mutate $$mutant $(GATES_DIR)/mutant-$$mutant \
	    > $(GATES_DIR)/mutant-$$mutant.log; then \
	    echo "FAIL mutant $$mutant passes the gate check"; exit 1; \
	  fi; \
	  grep -E '^GATE (MUTATION|FAIL cycle)' $(GATES_DIR)/mutant-$$mutant.log \
	    || { echo "FAIL mutant $$mutant stopped the check before any gate was judged"; exit 1; }; \
	done

congestion-check:
	openroad -python -exit -no_splash -threads 4 scripts/check_congestion.py $(CONGESTION_ODB)

topmetal2-check:
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# Utilisation at the floorplan, and the macros, pins, chains and layers as routed
final-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_FINAL)/6_final.odb $(CHECKS_RESULTS)/2_floorplan.odb

spare-check:
	openroad -python -exit -no_splash scripts/check_spares.py $(SPARES_ODB) flow/spare_cells.txt $(SPARES_DIR)/fdps_spares.csv

# The spare check must fail on a copy of the layout without the cluster that the most cells depend on
spare-check-fail:
	mkdir -p $(SPARES_DIR)/removed
	cp $(SPARES_ODB) $(SPARES_DIR)/removed/6_final.odb
	openroad -python -exit -no_splash scripts/check_spares.py --drop $(SPARES_DIR)/removed/6_final.odb flow/spare_cells.txt
	! openroad -python -exit -no_splash scripts/check_spares.py $(SPARES_DIR)/removed/6_final.odb flow/spare_cells.txt \
	  $(SPARES_DIR)/removed/fdps_spares.csv > $(SPARES_DIR)/removed/check.log
	grep '^FAIL' $(SPARES_DIR)/removed/check.log

# Antenna ratios on the GDS, with the metal and gates inside the SRAMs, by a stricter form of the kit's antenna
# deck (scripts/check_antenna_gds.sh): over half an hour on the final layout
antenna-check:
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) scripts/check_antenna_gds.sh $(ANTENNA_GDS) $(ANTENNA_DIR) $(ANTENNA_THREADS)

# The antenna check must fail on a small GDS with a known ratio of 248, and let one of 210 stand
antenna-check-fail:
	mkdir -p $(ANTENNA_DIR)/probe
	$(KLAYOUT_PYTHON) scripts/make_antenna_probe.py $(ANTENNA_DIR)/probe/probe.gds
	! KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) scripts/check_antenna_gds.sh $(ANTENNA_DIR)/probe/probe.gds $(ANTENNA_DIR)/probe 2 \
	  > $(ANTENNA_DIR)/probe/check.log
	cat $(ANTENNA_DIR)/probe/check.log
	grep -q '^ANTENNA FAIL Ant.b gate at (0.65, 0.59) um: 248.2' $(ANTENNA_DIR)/probe/check.log
	grep -q '^ANTENNA STANDS Ant.b gate at (100.65, 0.59) um: 210.2' $(ANTENNA_DIR)/probe/check.log
	grep -q '^ANTENNA SUMMARY 4 gates' $(ANTENNA_DIR)/probe/check.log
