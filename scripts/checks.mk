CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/fdps/base
# The final layout: the timing ECO's
CHECKS_FINAL ?= build/flow/results/ihp-sg13g2/fdps/eco
SCAN_ODB ?= $(CHECKS_FINAL)/6_final.odb
RESET_RTL ?= rtl
CONGESTION_ODB ?= $(CHECKS_RESULTS)/5_1_grt.odb
TOPMETAL2_GDS ?= $(CHECKS_FINAL)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: checks scan-check reset-check congestion-check topmetal2-check final-floorplan-check

checks: scan-check reset-check congestion-check topmetal2-check final-floorplan-check

scan-check:
	openroad -python -exit -no_splash scripts/check_scan.py $(SCAN_ODB) build/checks/scan

reset-check:
	python3 scripts/check_reset.py $(RESET_RTL) build/checks/reset

congestion-check:
	openroad -python -exit -no_splash -threads 4 scripts/check_congestion.py $(CONGESTION_ODB)

topmetal2-check:
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS)

# Utilisation at the floorplan, and the macros, pins, chains and layers as routed
final-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_FINAL)/6_final.odb $(CHECKS_RESULTS)/2_floorplan.odb
