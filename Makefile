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

.PHONY: eco-source eco-synth eco-layout eco-gds signoff-1.1 release-1.1-hashes release-1.2-hashes spare-map picture-route picture-eco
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

# Release 1.2: spectral inversion as a functional ECO on release 1.1's layout
# The RTL and bench change of release 1.2 stands as patches in eco/, which are
# applied to a copy of release 1.1's sources. The ECO starts from release
# 1.1's final database, copies the cones that the new netlist changes, adds the
# spare cells and routes only the nets whose pins changed.
ECO_SOURCE = build/eco/src
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wrench_duc/r12
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/r12
ECO_ORFS = $(ORFS) FLOW_VARIANT=r12
ECO_STAMP = python3 eco/stamps.py
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_SPARE_GRID = ECO_SPARE_COLUMNS=7 ECO_SPARE_ROWS=5

eco-source:
	python3 scripts/eco_source.py --output $(ECO_SOURCE)

# Synthesize the changed RTL with the release's settings
eco-synth: eco-source
	$(ECO_STAMP) check eco-synth flow/config.mk flow/grade.tcl constraints/wrench_duc_func.sdc \
	  $(ECO_SOURCE)/design.json $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))') || { \
	  rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/wrench_duc/r12 $(ECO_REPORTS) && \
	  $(ECO_ORFS) VERILOG_FILES="$$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')" synth && \
	  $(ECO_STAMP) record eco-synth flow/config.mk flow/grade.tcl constraints/wrench_duc_func.sdc \
	    $(ECO_SOURCE)/design.json $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'); }

# Patch, judge and repair the release 1.1 layout
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt \
	$(ECO_RESULTS)/1_2_yosys.v eco/functional_patch.py eco/patch.tcl eco/repair.tcl eco/route_scope.tcl eco/db_names.tcl \
	flow/eco.tcl flow/eco_load.tcl flow/fix_wire.tcl flow/trunk_log.tcl
eco-layout: gds eco-synth
	$(ECO_STAMP) check eco-layout $(ECO_INPUTS) || { \
	  rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_* && \
	  yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $(FLOW_RESULTS)/1_2_yosys.v; hierarchy -top wrench_duc; write_json $(ECO_RESULTS)/eco_release.json" && \
	  yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $(ECO_RESULTS)/1_2_yosys.v; hierarchy -top wrench_duc; write_json $(ECO_RESULTS)/eco_changed.json" && \
	  ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_NAMES=$(ECO_RESULTS)/eco_start_nets.txt openroad -exit -no_splash eco/db_names.tcl && \
	  python3 eco/functional_patch.py $(ECO_RESULTS)/eco_release.json $(ECO_RESULTS)/eco_changed.json \
	    $(ECO_RESULTS)/eco_start_nets.txt $(ECO_RESULTS)/eco_patch.json \
	    --liberty $(word 1,$(ECO_LIBS)) --work $(ECO_RESULTS) && \
	  $(ECO_ORFS) ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.json \
	    ECO_CHAINS=$(FLOW_RESULTS)/scan_chains.txt $(ECO_SPARE_GRID) \
	    run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=5_eco_patch && \
	  test -f $(ECO_RESULTS)/5_trunk.odb && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  { test -f $(ECO_RESULTS)/5_4_eco.odb || \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair; } && \
	  test -f $(ECO_RESULTS)/5_4_eco.odb && \
	  cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ECO_ORFS) do-finish && \
	  $(ECO_STAMP) record eco-layout $(ECO_INPUTS); }

eco-gds: eco-layout
	$(ECO_STAMP) check eco-gds $(ECO_RESULTS)/6_final.odb || { \
	  $(ECO_ORFS) do-gds && \
	  $(ECO_STAMP) record eco-gds $(ECO_RESULTS)/6_final.odb; }

# Picture of release 1.2's final layout
picture-route: eco-gds
	echo "read_db $(ECO_RESULTS)/6_final.odb; write_def $(ECO_RESULTS)/6_final.def" > build/write_def_r12.tcl
	openroad -exit -no_splash build/write_def_r12.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_RESULTS)/6_final.def runs/layout_route.png 1200

# Picture of the cells that the ECO added: copied cells and buffers red,
# new registers black, spare cells blue, memories grey
picture-eco: eco-gds
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_BOXES=build/eco_boxes.txt \
	  ECO_REGISTERS='lane_invert*,u_apb_regs/ctrl*6*,u_apb_regs/ctrl*7*,u_config_sync/held_ctrl*6*,u_config_sync/held_ctrl*7*,u_config_sync/ch_invert*' \
	  openroad -exit -no_splash scripts/eco_picture.tcl
	$(PYTHON_EXE) scripts/eco_picture.py build/eco_boxes.txt runs/025_eco_cells.png 1200

# Map of the spare cell groups for the integration notes
spare-map: eco-gds
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_MAP=doc/spare_map.rst \
	  SPARE_LABEL="release 1.2's final database (6_final.odb of flow variant r12)" \
	  openroad -exit -no_splash -threads 2 scripts/spare_map.tcl

# Compare release 1.1's databases with those of its release run
# The GDS is left out: KLayout writes the time of writing into its library
# and structure headers, so no two streams of one database have the same
# hash. It is streamed from 6_final.odb, which is compared.
release-1.1-hashes:
	cd $(FLOW_RESULTS) && grep -v ' 6_final\.gds$$' $(CURDIR)/runs/release_1_1.sha256 | sha256sum -c -

# Compare release 1.2's netlists and databases with those of its release run
# The synthesized netlist carries its sources' paths, so a build/ that is a
# link to another folder gives 1_2_yosys.v another hash; the GDS is left out
# as for release 1.1.
release-1.2-hashes:
	cd $(ECO_RESULTS) && sha256sum -c $(CURDIR)/runs/release_1_2.sha256

# Sign off the routed layout
# The configuration reads the flow's netlist, database and GDS, so the whole
# flow runs first. The project's own scripts follow the command.
signoff: eco-gds
	scripts/signoff_all.sh 1.2

signoff-1.1: gds
	scripts/signoff_all.sh 1.1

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
