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

.PHONY: eco-source eco-synth eco-layout eco-gds eco13-source eco13-synth eco13-layout eco13-gds signoff-1.1 signoff-1.2 release-1.1-hashes release-1.2-hashes release-1.3-hashes picture-eco13 buffer-write-check release-window spare-map picture-route picture-eco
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

# Releases made by functional ECO
# A release's RTL and bench changes stand as patches in eco/, applied to a
# copy of release 1.1's sources. Its ECO starts from the final database of the
# release before it, copies the cones that the new netlist changes, and
# routes only the nets whose pins changed. Release 1.2 (spectral inversion)
# starts from release 1.1 and adds the spare cells; release 1.3 (link fixes)
# starts from release 1.2.
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_SCRIPTS = eco/functional_patch.py eco/patch.tcl eco/repair.tcl eco/route_scope.tcl eco/db_names.tcl \
	flow/eco.tcl flow/eco_load.tcl flow/fix_wire.tcl flow/trunk_log.tcl
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wrench_duc/r12
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/r12
ECO13_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wrench_duc/r13
ECO13_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/r13

# Targets of one ECO release
# 1 target prefix, 2 release, 3 flow variant, 4 source folder, 5 start
# results, 6 target that builds the start, 7 patch options, 8 ECO settings,
# 9 netlist whose names and functions the start database holds
define eco_release
$(1)-source:
	python3 scripts/eco_source.py --release $(2) --output $(4)

# Synthesize the changed RTL with the release's settings
$(1)-synth: $(1)-source
	$$($(1)_STAMP) check eco-synth flow/config.mk flow/grade.tcl constraints/wrench_duc_func.sdc \
	  $(4)/design.json $$$$(python3 -c 'import json; print(" ".join(json.load(open("$(4)/design.json"))["files"]))') || { \
	  rm -rf $$(FLOW_WORK)/results/ihp-sg13g2/wrench_duc/$(3) $$(FLOW_WORK)/logs/ihp-sg13g2/wrench_duc/$(3) \
	    $$(FLOW_WORK)/reports/ihp-sg13g2/wrench_duc/$(3) && \
	  $$(ORFS) FLOW_VARIANT=$(3) VERILOG_FILES="$$$$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(4)/design.json"))["files"]))')" synth && \
	  $$($(1)_STAMP) record eco-synth flow/config.mk flow/grade.tcl constraints/wrench_duc_func.sdc \
	    $(4)/design.json $$$$(python3 -c 'import json; print(" ".join(json.load(open("$(4)/design.json"))["files"]))'); }

# Patch, judge and repair the start layout
$(1)-layout: $(6) $(1)-synth
	$$($(1)_STAMP) check eco-layout $$($(1)_INPUTS) || { \
	  rm -f $$($(1)_DIR)/5_* $$($(1)_DIR)/6_* $$($(1)_DIR)/eco_* && \
	  yosys -q -p "read_liberty -lib $$(ECO_LIBS); read_verilog $(9); hierarchy -top wrench_duc; write_json $$($(1)_DIR)/eco_release.json" && \
	  yosys -q -p "read_liberty -lib $$(ECO_LIBS); read_verilog $$($(1)_DIR)/1_2_yosys.v; hierarchy -top wrench_duc; write_json $$($(1)_DIR)/eco_changed.json" && \
	  ECO_START_ODB=$(5)/6_final.odb ECO_NAMES=$$($(1)_DIR)/eco_start_nets.txt openroad -exit -no_splash eco/db_names.tcl && \
	  python3 eco/functional_patch.py $$($(1)_DIR)/eco_release.json $$($(1)_DIR)/eco_changed.json \
	    $$($(1)_DIR)/eco_start_nets.txt $$($(1)_DIR)/eco_patch.json \
	    --liberty $$(word 1,$$(ECO_LIBS)) --work $$($(1)_DIR) $(7) && \
	  $$(ORFS) FLOW_VARIANT=$(3) ECO_START_ODB=$(5)/6_final.odb ECO_PATCH=$$($(1)_DIR)/eco_patch.json \
	    ECO_CHAINS=$(5)/scan_chains.txt $(8) \
	    run RUN_SCRIPT=$$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=5_eco_patch && \
	  test -f $$($(1)_DIR)/5_trunk.odb && \
	  $$(ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  { test -f $$($(1)_DIR)/5_4_eco.odb || \
	    $$(ORFS) FLOW_VARIANT=$(3) $(8) run RUN_SCRIPT=$$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair; } && \
	  test -f $$($(1)_DIR)/5_4_eco.odb && \
	  cp $$($(1)_DIR)/5_4_eco.odb $$($(1)_DIR)/5_route.odb && \
	  cp $(5)/5_route.sdc $$($(1)_DIR)/5_route.sdc && \
	  $$(ORFS) FLOW_VARIANT=$(3) do-finish && \
	  $$($(1)_STAMP) record eco-layout $$($(1)_INPUTS); }

$(1)-gds: $(1)-layout
	$$($(1)_STAMP) check eco-gds $$($(1)_DIR)/6_final.odb || { \
	  $$(ORFS) FLOW_VARIANT=$(3) do-gds && \
	  $$($(1)_STAMP) record eco-gds $$($(1)_DIR)/6_final.odb; }
endef

# Release 1.2: spectral inversion on release 1.1's layout, with 35 spare groups
eco_STAMP = ECO_STAMPS=build/flow/stamps_r12 python3 eco/stamps.py
eco_DIR = $(ECO_RESULTS)
eco_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt \
	$(ECO_RESULTS)/1_2_yosys.v $(ECO_SCRIPTS)
$(eval $(call eco_release,eco,1.2,r12,build/eco/src,$(FLOW_RESULTS),gds,,ECO_SPARE_COLUMNS=7 ECO_SPARE_ROWS=5,$(FLOW_RESULTS)/1_2_yosys.v))

# Release 1.3: link fixes on release 1.2's layout
# Release 1.2's database holds release 1.1's names outside the cones that its
# ECO copied, so the patch is made against the final netlist of that database,
# hashed through buffers and delay cells. Registers that lose their reset keep
# their place and release names, and the spare groups of release 1.2 stay as
# they are.
eco13_STAMP = ECO_STAMPS=build/flow/stamps_r13 python3 eco/stamps.py
eco13_DIR = $(ECO13_RESULTS)
eco13_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt \
	$(ECO_RESULTS)/spare_cells.txt $(ECO13_RESULTS)/1_2_yosys.v $(ECO_SCRIPTS)
$(eval $(call eco_release,eco13,1.3,r13,build/eco13/src,$(ECO_RESULTS),eco-gds,--pair-by-name --transparent --spares $(ECO_RESULTS)/spare_cells.txt --inserted 'scan_out*',ECO_SPARE_COLUMNS=0 ECO_SPARE_ROWS=0 ECO_SPARES=$(ECO_RESULTS)/spare_cells.txt ECO_PREFIX=eco13,$(ECO_RESULTS)/6_final.v))

# Picture of release 1.3's final layout
picture-route: eco13-gds
	echo "read_db $(ECO13_RESULTS)/6_final.odb; write_def $(ECO13_RESULTS)/6_final.def" > build/write_def_r13.tcl
	openroad -exit -no_splash build/write_def_r13.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO13_RESULTS)/6_final.def runs/layout_route.png 1200

# Picture of the cells that release 1.2's ECO added: copied cells and buffers
# red, new registers black, spare cells blue, memories grey
picture-eco: eco-gds
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_BOXES=build/eco_boxes.txt \
	  ECO_REGISTERS='lane_invert*,u_apb_regs/ctrl*6*,u_apb_regs/ctrl*7*,u_config_sync/held_ctrl*6*,u_config_sync/held_ctrl*7*,u_config_sync/ch_invert*' \
	  openroad -exit -no_splash scripts/eco_picture.tcl
	$(PYTHON_EXE) scripts/eco_picture.py build/eco_boxes.txt runs/025_eco_cells.png 1200

# Picture of the cells that release 1.3's ECO added or changed: copied cells
# and ties red, new registers and registers that lost their reset black
picture-eco13: eco13-gds
	ECO_ODB=$(ECO13_RESULTS)/6_final.odb ECO_BOXES=build/eco13_boxes.txt ECO_CELLS='eco13_*' \
	  ECO_REGISTERS='u_rx_release/ready_previous*,u_rx_lane*/buf_write_*,u_rx_lane*/frame_count*' \
	  openroad -exit -no_splash scripts/eco_picture.tcl
	$(PYTHON_EXE) scripts/eco_picture.py build/eco13_boxes.txt runs/028_eco_cells.png 1200

# Map of the spare cell groups for the integration notes
spare-map: eco13-gds
	SPARE_ODB=$(ECO13_RESULTS)/6_final.odb SPARE_MAP=doc/spare_map.rst \
	  SPARE_LABEL="release 1.3's final database (6_final.odb of flow variant r13)" \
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

# Compare release 1.3's netlists and databases with those of its release run
release-1.3-hashes:
	cd $(ECO13_RESULTS) && sha256sum -c $(CURDIR)/runs/release_1_3.sha256

# Sign off the routed layout
# The configuration reads the flow's netlist, database and GDS, so the whole
# flow runs first. The project's own scripts follow the command.
signoff: eco13-gds
	scripts/signoff_all.sh 1.3

signoff-1.2: eco-gds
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

# Hold the lane buffers' write port to registers without an asynchronous clear
buffer-write-check: eco13-synth
	REPORT_NETLIST=$(ECO13_RESULTS)/1_2_yosys.v openroad -exit -no_splash -threads 4 scripts/buffer_write_check.tcl

# Measure the release rule's window at every sign-off corner
release-window: eco13-gds
	REPORT_ODB=$(ECO13_RESULTS)/6_final.odb scripts/release_window.sh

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
