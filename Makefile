# Wrench-DUC build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wrench_duc/base

# Run OpenROAD-flow-scripts on this design
# The core count and the router's seed are pinned, so that a run can be
# repeated exactly.
FLOW_SETTINGS = NUM_CORES=8 OR_SEED=42
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	$(FLOW_SETTINGS)

# Decide stages by content
# A stage whose inputs are unchanged keeps its results, whatever their dates,
# and a stage whose inputs changed runs again with every later stage.
STAMPS = FLOW_HOME=$(FLOW_HOME) FLOW_WORK=$(FLOW_WORK) FLOW_SETTINGS="$(FLOW_SETTINGS)" python3 scripts/flow_stamps.py

.PHONY: ci synth floorplan place cts route trunk eco final gds signoff views reports view-timing check-floorplan check-floorplan-only check-flow cases check-cases cell-count picture fourstate scan-shift trunk-report clock-transitions derate-report

synth:
	$(STAMPS) prepare
	$(ORFS) synth
	$(STAMPS) record synth

floorplan:
	$(STAMPS) prepare
	$(ORFS) floorplan
	$(STAMPS) record floorplan

place:
	$(STAMPS) prepare
	$(ORFS) place
	$(STAMPS) record place

cts: place
	$(STAMPS) prepare
	$(ORFS) cts
	$(STAMPS) record cts

route: cts
	$(STAMPS) prepare
	$(ORFS) route
	$(STAMPS) record route

# Move the clock trunks onto Metal4 and Metal5
# The stage reads the router's database before fill. Every trunk is routed
# again on Metal4 and Metal5 around the other wires, then the other nets are
# routed around the fixed trunks, and a last session checks the result with
# no net fixed. A failed stage leaves no database behind.
trunk: route
	$(STAMPS) prepare
	$(STAMPS) check trunk || { \
	  rm -f $(FLOW_RESULTS)/5_trunk* $(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/base/5_trunk* && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_reroute.tcl RUN_LOG_NAME_STEM=5_trunk_pass && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_others.tcl RUN_LOG_NAME_STEM=5_trunk && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_check.tcl RUN_LOG_NAME_STEM=5_trunk_check && \
	  test -f $(FLOW_RESULTS)/5_trunk.odb && \
	  $(STAMPS) record trunk; }

# Mend the routed database
# The ECO reads the trunk stage's database, and the final stage reads what
# the ECO writes. A clean database is passed on, and one with misses is
# repaired in a second session. A failed ECO leaves no database behind, so the
# final stage can't start from the router's.
eco: trunk
	$(STAMPS) prepare
	$(STAMPS) check eco || { \
	  rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  { test -f $(FLOW_RESULTS)/5_4_eco.odb || \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair; } && \
	  test -f $(FLOW_RESULTS)/5_4_eco.odb && \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	  $(STAMPS) record eco; }

final: eco
	$(STAMPS) prepare
	$(ORFS) finish
	$(STAMPS) record final

gds: final
	$(STAMPS) prepare
	$(ORFS) gds
	$(STAMPS) record final

# Sign off the routed layout
# The configuration reads the flow's netlist, database and GDS, so the whole
# flow runs first. The project's own scripts follow the command.
signoff: gds
	scripts/signoff_all.sh

# Write the hand-off views
# The views take the database and extraction that the sign-off command read,
# so they follow make signoff and rebuild nothing. The script stops when the
# database is not the one that sign-off read.
views:
	scripts/write_views.sh

# Write the hand-off reports
# The reports take the sign-off run's timing, extraction and IR results, so
# they follow make signoff in the same way.
reports:
	scripts/write_reports.sh

# Time the written views with the platform's and the kit's cell Liberty
# One OpenSTA session for each corner and mode, as a chip session loads them.
view-timing:
	scripts/view_timing.sh platform
	scripts/view_timing.sh kit

check-floorplan: place
	$(MAKE) --no-print-directory check-floorplan-only

check-floorplan-only:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

check-flow: place
	python3 scripts/check_flow.py $(FLOW_RESULTS)/3_place.odb --log build/check_flow.log

# Four-state start-up run in Icarus
fourstate:
	python3 scripts/fourstate.py

# Shift every scan chain of the placed netlist
scan-shift:
	python3 scripts/scan_shift.py

# Report the clock trunks' routing by layer and width
trunk-report: final
	REPORT_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl

# Hold the clock and data transitions after the tree to the grade
clock-transitions: final
	REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 scripts/clock_transitions.tcl

# Report the derates as read in each mode
derate-report: place
	REPORT_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 scripts/derate_report.tcl

cell-count: synth
	python3 scripts/cell_count.py $(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/base/synth_stat.txt

picture: place
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def" > build/write_def.tcl
	openroad -exit -no_splash build/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/3_place.def runs/layout_place.png 1200

cases:
	python3 model/gen_cases.py

check-cases:
	rm -rf build/cases
	python3 model/gen_cases.py --output build/cases > build/cases.log
	diff -r build/cases tests/cases && echo "check-cases: tests/cases equals a fresh generation"

ci:
	scripts/ci.sh
