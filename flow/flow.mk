FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fdps/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
# The final layout is the timing ECO's
FINAL_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(FINAL_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) $(FLOW_ARGS)

.PHONY: synth outline floorplan place place-image place-report

synth:
	$(ORFS) synth

outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=1_4_outline

# Floorplan and placement always run again from the previous stage's database, so that an RTL edit
# during a run cannot resynthesise the design behind the outline.
floorplan: outline
	$(ORFS) do-floorplan

place: floorplan
	$(ORFS) do-place

place-image: place
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=3_6_image

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_7_report

# BACK END
# Each stage starts from the database that the stage before it saved.
.PHONY: cts grt route finish layout eco layout-image tree-image review-report size-report tree-report diode-count

cts:
	$(ORFS) do-cts

grt:
	$(ORFS) do-grt

# The stock do-route and do-finish run global routing again and leave out the GDS.
route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish do-gds

layout: place
	$(MAKE) cts grt route finish

# TIMING ECO
# Repairs on the routed database in two full rounds and a drivers-only third, each written as the fill stage
# of a flow variant (eco1 from base, eco2 from eco1, eco from eco2) whose report and GDS stages then run as in
# the base flow. Each round reads the sign-off command's own extraction of the layout before it, one file a
# corner, and repairs at all three corners, since the SRAM pins' capacitance limit binds at the typical and
# fast ones. Before repairing, each round gives heavily loaded buffers, inverters and scan flops a stronger
# drive, and gives every net that the extraction reads over 70% of a capacitance or slew limit a stronger
# driver or a buffer (flow/upsize_drivers.tcl), since repair_design repairs on the placement estimate, which
# around the macros falls well short of the route. The full rounds then put a clock buffer before clock pins
# near the sign-off bar of 150 ps at the typical corner, give tree buffers whose nets read over 0.3 ns of
# slew at a sink the drive of 16, repair design rules with margins of 30%, run the
# driver step again on the estimate of repair_design's new nets, and repair setup and hold. After each edit the
# round reads the extraction again without the nets that it made or reconnected (flow/spef_keep.py), and
# estimates each of those nets on its own, since read_spef drops their estimate. After the hold repair it
# checks hold so and repairs again while an endpoint is under the margin (up to three passes). The third round
# reads the second's extraction, takes only the two driver steps (logic gates of drive 1 get the drive of two)
# and repairs hold to the margin, so that its only new nets are those of its own buffers. Every round then gives
# each SRAM pin, and each gate on an SRAM read-data net, that has no diode on its net within 50 um a diode
# (flow/macro_diodes.tcl). Only new and resized cells move in legalisation, and only nets whose pins changed or
# moved are routed again.
ECO_PARASITICS = $(CURDIR)/build/signoff/eco-input
ECO_SPEFS = "slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef"

# $(1): the variant to repair, $(2): the variant to write, $(3): all or drivers (the steps of eco.tcl)
define eco_round
	$(SIGNOFF) run signoff/fdps.toml --only parasitics -D flow=$(FLOW_WORK) -D variant=$(1) \
	  --out $(ECO_PARASITICS)/$(2) -j $(NUM_CORES)
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(2)
	cp $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(1)/6_final.odb $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(2)/6_0_eco.odb
	cp $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(1)/6_final.sdc $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(2)/6_0_eco.sdc
	cp $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(1)/6_final.sdc $(FLOW_WORK)/results/ihp-sg13g2/fdps/$(2)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(2) MATCH_CELL_FOOTPRINT=0 SETUP_SLACK_MARGIN=0.05 CAP_MARGIN=30 SLEW_MARGIN=30 \
	  CORNERS="slow fast typ" ECO_SPEF_DIR=$(ECO_PARASITICS)/$(2)/parasitics ECO_SPEFS=$(ECO_SPEFS) ECO_STEPS=$(3) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

eco:
	$(call eco_round,base,eco1,all)
	$(call eco_round,eco1,eco2,all)
	$(call eco_round,eco2,eco,drivers)

# Small picture of the final layout, cells and macros without wires, written to runs/layout.png in 16 colours
# (ImageMagick's convert)
layout-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/image_final.tcl RUN_LOG_NAME_STEM=6_image
	convert $(FLOW_WORK)/reports/ihp-sg13g2/fdps/$(FINAL_VARIANT)/6_final_small.png -colors 16 PNG8:runs/layout.png

# Small picture of the clock tree and the spare cells on the final layout, written to runs/clock_tree.png in 32
# colours: clock buffers and inverters (dummy loads included) yellow, spare cells cyan with a ring on each
# cluster, macros blue, rows grey, other cells left out
tree-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/image_tree.tcl RUN_LOG_NAME_STEM=6_tree_image
	convert $(FLOW_WORK)/reports/ihp-sg13g2/fdps/$(FINAL_VARIANT)/6_clock_tree.png -colors 32 PNG8:runs/clock_tree.png

# Slack of the review findings DR7 and DR8, clock arrivals and the SRAM pin nets on the final layout, in one
# session a corner. REVIEW_SPEF_DIR names sign-off's extraction (its parasitics folder, one file a corner);
# left empty, the flow's own 6_final.spef serves both corners. flow/set_rc.tcl names both corners, so these
# sessions go without it and every net takes its parasitics from the file read.
REVIEW_SPEF_DIR ?=
REVIEW_ARGS = FLOW_VARIANT=$(FINAL_VARIANT) LAYER_PARASITICS_FILE= REVIEW_SPEF_DIR=$(abspath $(REVIEW_SPEF_DIR)) \
  REVIEW_SPEFS=$(ECO_SPEFS) RUN_SCRIPT=$(CURDIR)/flow/report_review.tcl

review-report:
	$(ORFS) $(REVIEW_ARGS) CORNERS=slow RUN_LOG_NAME_STEM=6_review_slow run
	$(ORFS) $(REVIEW_ARGS) CORNERS=fast RUN_LOG_NAME_STEM=6_review_fast run

# Cells of the final layout by origin
size-report:
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) BASE_RESULTS=$(FLOW_RESULTS) run RUN_SCRIPT=$(CURDIR)/flow/report_size.tcl \
	  RUN_LOG_NAME_STEM=6_size

# HAND-OFF VIEWS
# The timing views are written on the sign-off command's extraction of the final layout. A whole sign-off run
# leaves it in build/signoff/fdps, with the layout that it read. Where there is none, or that layout is not the
# final one (make signoff builds the views before its sign-off run), the target has the sign-off command
# extract the final layout alone.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_PARASITICS ?= $(CURDIR)/build/signoff/fdps/parasitics
VIEWS_EXTRACTION ?= $(CURDIR)/build/signoff/views-parasitics
VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) VIEWS_DIR=$(VIEWS_DIR) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

.PHONY: views views-parasitics views-check

views-parasitics:
	mkdir -p $(VIEWS_DIR)
	if cmp -s $(VIEWS_PARASITICS)/../layout/final.odb $(FINAL_RESULTS)/6_final.odb; then \
	  spefs=$(VIEWS_PARASITICS); \
	else \
	  $(SIGNOFF) run signoff/fdps.toml --only parasitics -D flow=$(FLOW_WORK) -D variant=$(FINAL_VARIANT) \
	    --out $(VIEWS_EXTRACTION) -j $(NUM_CORES) || exit 1; \
	  spefs=$(VIEWS_EXTRACTION)/parasitics; \
	fi; \
	cp $$spefs/slow_1p08V_125C.spef $(VIEWS_DIR)/fdps_slow.spef && \
	cp $$spefs/fast_1p32V_m40C.spef $(VIEWS_DIR)/fdps_fast.spef

views: views-parasitics
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEWS_WRITE=liberty VIEWS_MODE=func
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast VIEWS_WRITE=liberty VIEWS_MODE=func
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_func CORNERS="slow fast" VIEWS_WRITE=sdc VIEWS_MODE=func
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_shift CORNERS="slow fast" VIEWS_WRITE=sdc VIEWS_MODE=shift
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_capture CORNERS="slow fast" VIEWS_WRITE=sdc VIEWS_MODE=capture
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/fdps.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS_DIR)/fdps.v
	cp $(FLOW_RESULTS)/fdps_north_pins.csv $(VIEWS_DIR)/
	$(PYTHON) scripts/check_spares.py --list $(FINAL_RESULTS)/6_final.odb $(VIEWS_DIR)/fdps_spares.csv
	$(MAKE) --no-print-directory views-check

# Read-back of the views: the block as one instance of a top at both corners, the pins of the LEF against the
# GDS, the north order, and TopMetal2
VIEWS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

views-check:
	$(VIEWS_KLAYOUT_PYTHON) scripts/check_views_pins.py $(VIEWS_DIR) doc/specification.rst
	$(PYTHON) scripts/check_views_timing.py $(VIEWS_DIR) $(FINAL_RESULTS)/6_final.odb $(VIEWS_DIR)/checks

# Clock tree and scan-enable tree of one stage (TREE_STAGE: 4_cts, 5_1_grt, 6_final) on the stage's own
# estimate, or on sign-off's extraction (TREE_SPEF_DIR, its parasitics folder), one session a corner;
# TREE_ACTIVITY names a sign-off power run's activity.tcl for the power estimate at the typical corner.
TREE_STAGE ?= 4_cts
TREE_VARIANT ?= base
TREE_ACTIVITY ?=
TREE_SPEF_DIR ?=
tree-report:
	for corner in slow fast typ; do \
	  $(ORFS) FLOW_VARIANT=$(TREE_VARIANT) TREE_STAGE=$(TREE_STAGE) TREE_ACTIVITY=$(abspath $(TREE_ACTIVITY)) TREE_SPEF_DIR=$(abspath $(TREE_SPEF_DIR)) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/report_tree.tcl RUN_LOG_NAME_STEM=$(TREE_STAGE)_tree_$$corner run || exit 1; \
	done

# Buffers that each ECO round's repair_design put on nets over the fanout limit only by their antenna diodes
# (scripts/count_diode_buffers.tcl, checked against the round's own count in its log)
DIODE_COUNT = $(FLOW_WORK)/reports/ihp-sg13g2/fdps/$(FINAL_VARIANT)/diode_buffers.txt
diode-count:
	mkdir -p $(dir $(DIODE_COUNT)) && rm -f $(DIODE_COUNT)
	for round in "base eco1" "eco1 eco2" "eco2 eco"; do set -- $$round; \
	  ECO_ROUND=$$2 ECO_INPUT_ODB=$(FLOW_WORK)/results/ihp-sg13g2/fdps/$$1/6_final.odb \
	  ECO_OUTPUT_ODB=$(FLOW_WORK)/results/ihp-sg13g2/fdps/$$2/6_final.odb \
	  ECO_LOG=$(FLOW_WORK)/logs/ihp-sg13g2/fdps/$$2/6_0_eco.log \
	  openroad -no_init -no_splash -exit scripts/count_diode_buffers.tcl >> $(DIODE_COUNT) || exit 1; \
	done
	grep '^ROUND' $(DIODE_COUNT)
