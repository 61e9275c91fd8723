# ppmd implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := build/ppmd
LOG_DIR     := $(BUILD_DIR)/logs
# The placer, router and repair give the same result only at the same thread count, so it is fixed.
override NUM_CORES := 12
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad
PYTHON      ?= python3
export NUM_CORES FLOW_HOME

# RTL from design.json, else every file in rtl/
RTL_FILES        ?= $(shell $(PYTHON) flow/design_files.py files)
RTL_INCLUDE_DIRS ?= $(shell $(PYTHON) flow/design_files.py inc)

# DFFHQx4 has no scan twin, so it is kept out of synthesis here: the platform overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/ppmd/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(PROJECT_DIR)/$(BUILD_DIR)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	RTL_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE_DIRS))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# A stage runs again only when the hash of its inputs changes. Each key holds that hash and is
# rewritten only when it differs, so file dates in a fresh checkout start nothing.
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE) $(RTL_FILES)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: all synth floorplan pdn place cts groute route eco finish gds FORCE
all: gds

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_2_route.odb
eco: $(BUILD_DIR)/6_3_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Synthesis is keyed on the RTL list and contents, not on design.json as a whole, so that a new
# bench run does not start the flow again.
$(BUILD_DIR)/synth.key: $(RTL_FILES) flow/config.mk FORCE
	$(stage_key)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	rm -rf $(BUILD_DIR)/orfs
	$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	git describe --always --dirty > $(BUILD_DIR)/synth.commit

# floorplan, power grid and placement
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.key flow/common.tcl flow/floorplan.tcl constraints/ppmd_func.sdc FORCE
	$(stage_key)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key $(BUILD_DIR)/synth.v
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/floorplan.tcl | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/pdn.key: $(BUILD_DIR)/floorplan.key flow/pdn.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.key $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/pdn.tcl | tee $(LOG_DIR)/3_pdn.log

$(BUILD_DIR)/place.key: $(BUILD_DIR)/pdn.key flow/place.tcl flow/macro_row.tcl flow/lane_inputs.tcl flow/scan.tcl flow/netlist_edits.tcl flow/corners.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.key $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/place.tcl | tee $(LOG_DIR)/4_place.log

# clock trees, routing and the final database
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/place.key flow/corners.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_skew.tcl \
    flow/scan_order.tcl flow/netlist_edits.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.key $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/cts.tcl | tee $(LOG_DIR)/5_cts.log

$(BUILD_DIR)/groute.key: $(BUILD_DIR)/cts.key flow/groute.tcl flow/scan_ports.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/groute.key $(BUILD_DIR)/5_cts.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/groute.tcl | tee $(LOG_DIR)/6_1_grt.log

$(BUILD_DIR)/route.key: $(BUILD_DIR)/groute.key flow/droute.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/route.key $(BUILD_DIR)/6_1_grt.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/droute.tcl | tee $(LOG_DIR)/6_2_route.log

# timing ECO on the routed design, with extracted parasitics
$(BUILD_DIR)/eco.key: $(BUILD_DIR)/route.key flow/corners.tcl flow/extract.tcl flow/eco_extract.tcl flow/eco.tcl \
    flow/clock_skew.tcl flow/eco_hold.tcl flow/scan_enable.tcl flow/scan_ports.tcl flow/eco_route.py FORCE
	$(stage_key)

# Extraction, repair, the route of the changed nets and the splice of their wires into the edited
# design each run in a session of their own. The router's checker then reads the spliced design
# with every net a regular one, and the nets of its markers are routed again, for at most
# ECO_ROUNDS checks (rt-05, at four: one marker was left, found by the fourth check with no round
# after it). With ECO_PASSES=2 a second pass extracts the result and repairs what the
# first pass's route left, skipped when setup and hold are met. It is off: in its trial on rt-04
# it stopped with FLW-50, 35 unchanged nets having lost their wires (runs/dr-03.rst).
ECO_ROUNDS ?= 8
ECO_PASSES ?= 1
# The database comes first among the prerequisites, so that the key is taken when the stage starts
# and names the stage files that it ran with.
$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/eco.key
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  ECO_PASS=$$pass $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/eco_extract.tcl \
	    | tee $(LOG_DIR)/6_3_eco_extract_$$pass.log; \
	  ECO_PASS=$$pass $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/eco.tcl | tee $(LOG_DIR)/6_3_eco_$$pass.log; \
	  [ ! -e $(BUILD_DIR)/6_3_eco_met.txt ] || break; \
	  rm -f $(BUILD_DIR)/6_3_eco_routed_nets_*.txt $(BUILD_DIR)/6_3_eco_marker_nets_*.txt; \
	  ECO_ROUND=1 $(OPENROAD) -python -exit -no_init -threads $(NUM_CORES) flow/eco_route.py \
	    | tee $(LOG_DIR)/6_3_eco_route_$$pass.1.log; \
	  ECO_STEP=splice ECO_ROUND=1 $(OPENROAD) -python -exit -no_init flow/eco_route.py \
	    | tee $(LOG_DIR)/6_3_eco_splice_$$pass.1.log; \
	  for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    ECO_STEP=check ECO_ROUND=$$round $(OPENROAD) -python -exit -no_init -threads $(NUM_CORES) flow/eco_route.py \
	      | tee $(LOG_DIR)/6_3_eco_check_$$pass.$$round.log; \
	    [ -s $(BUILD_DIR)/6_3_eco_marker_nets_$$round.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || break; \
	    next=$$((round + 1)); \
	    ECO_ROUND=$$next $(OPENROAD) -python -exit -no_init -threads $(NUM_CORES) flow/eco_route.py \
	      | tee $(LOG_DIR)/6_3_eco_route_$$pass.$$next.log; \
	    ECO_STEP=splice ECO_ROUND=$$next $(OPENROAD) -python -exit -no_init flow/eco_route.py \
	      | tee $(LOG_DIR)/6_3_eco_splice_$$pass.$$next.log; \
	  done; \
	  ECO_STEP=assemble $(OPENROAD) -python -exit -no_init -threads $(NUM_CORES) flow/eco_route.py \
	    | tee $(LOG_DIR)/6_3_eco_assemble_$$pass.log; \
	done

$(BUILD_DIR)/finish.key: $(BUILD_DIR)/eco.key flow/extract.tcl flow/finish.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_3_eco.odb $(BUILD_DIR)/finish.key
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/finish.tcl | tee $(LOG_DIR)/6_final.log

# Stream the GDS with the platform's layer map through the flow's own merge step. The SRAM
# macros have no layout in the kit, so their cells are allowed to stay empty.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# hand-off views: GDS, LEF, the netlist for simulation and the one for LVS, SPEF, the SDC of each
# mode, and a Liberty model for each mode and corner, each model written by an OpenROAD run of its own
VIEWS        := $(BUILD_DIR)/views
VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppmd_$(mode)_$(corner).lib))
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppmd_$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/ppmd_$(mode).sdc)
VIEW_FILES   := $(VIEWS)/ppmd.gds $(VIEWS)/ppmd.lef $(VIEWS)/ppmd.v $(VIEWS)/ppmd_lvs.v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

# Views and reports come out the same at any thread count, so they may run on fewer threads than the flow.
VIEW_THREADS ?= $(NUM_CORES)
VIEW_OPENROAD = NUM_CORES=$(VIEW_THREADS) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS)

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS)/ppmd.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ppmd.lef $(VIEWS)/ppmd.v $(VIEWS)/ppmd_lvs.v &: $(BUILD_DIR)/6_final.odb flow/abstract.tcl flow/run_key.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	$(VIEW_OPENROAD) flow/abstract.tcl | tee $(LOG_DIR)/views_abstract.log

# The kit's extraction rules hold a single corner, so every corner's SPEF is a copy of the one that
# the finishing stage extracted.
$(VIEWS)/ppmd_%.spef: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.spef $@

$(VIEWS)/ppmd_%.sdc: constraints/ppmd_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ppmd_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl flow/run_key.tcl constraints/ppmd_func.sdc \
    constraints/ppmd_shift.sdc
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEW_OPENROAD) flow/views.tcl | tee $(LOG_DIR)/views_$*.log

# pin sides, obstructions, supply pins and port arcs of the views
.PHONY: check-views check-views-test
check-views: $(VIEWS)/ppmd.lef $(VIEW_LIBS)
	$(PYTHON) scripts/check_views.py $(VIEWS)

# The check must fail on views in which a lane pin sits on the east edge, VDD lacks its M8 straps,
# M3 is open, a lane input is timed to core_clk and hk_clk has lost its late insertion delay.
check-views-test: $(VIEWS)/ppmd.lef $(VIEW_LIBS)
	@mkdir -p $(BUILD_DIR)/tests
	$(PYTHON) tests/cases/bad_views.py $(VIEWS) $(BUILD_DIR)/tests/bad_views
	if $(PYTHON) scripts/check_views.py $(BUILD_DIR)/tests/bad_views > $(BUILD_DIR)/tests/bad_views.log 2>&1; then \
	  echo "check_views passed broken views"; exit 1; fi
	grep -q "^FAIL pin side lane0_data\[0\] " $(BUILD_DIR)/tests/bad_views.log
	grep -q "^FAIL supply VDD has 0 M8 shapes" $(BUILD_DIR)/tests/bad_views.log
	grep -q "^FAIL obstruction M3 " $(BUILD_DIR)/tests/bad_views.log
	grep -q "^FAIL arcs lane1_data\[5\] " $(BUILD_DIR)/tests/bad_views.log
	grep -q "^FAIL clock hk_clk " $(BUILD_DIR)/tests/bad_views.log
	@echo "check_views failed the broken views as it should"

# Copy the abstract and the models into release/, where signoff/ppmd.toml holds them equal to the
# views just built. Release them again after each routed run that is to be signed off.
.PHONY: release-views
release-views: check-views
	@mkdir -p release
	cp $(VIEWS)/ppmd.lef $(VIEW_LIBS) release/
	@echo "released the views of the run with flow key $$(cut -c1-12 $(BUILD_DIR)/finish.key)"

# floorplan and scan targets on the placed design, the flow's unless FLOORPLAN_DB names another
FLOORPLAN_DB ?= $(BUILD_DIR)/4_place.odb
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(FLOORPLAN_DB)
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $<

# The check must fail on a placed design with one macro turned, one pulse-store stack closed, one
# lane pin moved east, one scan_out taken around its scan_mode gate, and the core's north edge raised
# half an M4 pitch with the macros flush with it.
check-floorplan-test: $(FLOORPLAN_DB)
	@mkdir -p $(BUILD_DIR)/tests
	FLOORPLAN_DB=$< BAD_FLOORPLAN_DB=$(BUILD_DIR)/tests/bad_floorplan.odb \
	  $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl
	if $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $(BUILD_DIR)/tests/bad_floorplan.odb \
	    > $(BUILD_DIR)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q "FAIL macro orientation" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL stack gap" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL chain 5 gate" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL core north edge" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL macro pins on tracks" $(BUILD_DIR)/tests/bad_floorplan.log
	@echo "check_floorplan failed the bad floorplan as it should"

# scan shift, four-state and SLVT checks, on the final database unless DATABASE names another
DATABASE ?= $(BUILD_DIR)/6_final.odb
.PHONY: scan-shift scan-shift-test four-state four-state-netlist four-state-test four-state-rtl-test slvt slvt-test
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(DATABASE) --work $(BUILD_DIR)/scan_shift

# The shift must fail on a database with one chain cut and one scan enable left open.
scan-shift-test:
	@mkdir -p $(BUILD_DIR)/tests
	DATABASE=$(DATABASE) $(OPENROAD) -exit -no_init tests/cases/bad_scan.tcl
	if $(PYTHON) scripts/scan_shift.py $(BUILD_DIR)/tests/bad_scan.odb --work $(BUILD_DIR)/tests/bad_scan \
	    > $(BUILD_DIR)/tests/bad_scan.log 2>&1; then \
	  echo "scan_shift passed broken chains"; exit 1; fi
	grep -q "FAIL chain 3 path" $(BUILD_DIR)/tests/bad_scan.log
	grep -q "FAIL chain 3 flush" $(BUILD_DIR)/tests/bad_scan.log
	grep -q "FAIL chain 9 flush" $(BUILD_DIR)/tests/bad_scan.log
	@echo "scan_shift failed the broken chains as it should"

four-state:
	$(PYTHON) scripts/four_state.py --work $(BUILD_DIR)/four_state

four-state-netlist:
	$(PYTHON) scripts/four_state.py --database $(DATABASE) --work $(BUILD_DIR)/four_state_netlist

# The netlist run must fail when the core reset is never applied.
four-state-test:
	@mkdir -p $(BUILD_DIR)/tests
	if $(PYTHON) scripts/four_state.py --database $(DATABASE) --define NO_CORE_RESET \
	    --work $(BUILD_DIR)/tests/four_state > $(BUILD_DIR)/tests/four_state.log 2>&1; then \
	  echo "four_state passed a run without core reset"; exit 1; fi
	grep -q "ns: sm_valid is x" $(BUILD_DIR)/tests/four_state.log
	@echo "four_state failed the run without core reset as it should"

# The RTL run must fail in the same way, and needs no database.
four-state-rtl-test:
	@mkdir -p $(BUILD_DIR)/tests
	if $(PYTHON) scripts/four_state.py --define NO_CORE_RESET \
	    --work $(BUILD_DIR)/tests/four_state_rtl > $(BUILD_DIR)/tests/four_state_rtl.log 2>&1; then \
	  echo "four_state passed an RTL run without core reset"; exit 1; fi
	grep -q "ns: sm_valid is x" $(BUILD_DIR)/tests/four_state_rtl.log
	@echo "four_state failed the RTL run without core reset as it should"

# A zero-delay run cannot show a register that takes the core reset at one edge while another
# misses it, so the register port is run as a netlist with one branch of core_reset late at a time.
.PHONY: reset-race
reset-race:
	$(PYTHON) tests/reset_race.py --work $(BUILD_DIR)/reset_race

slvt:
	$(OPENROAD) -python -exit -no_init scripts/slvt_share.py $(DATABASE)

# The share must fail against a bar of 5%.
slvt-test:
	@mkdir -p $(BUILD_DIR)/tests
	if $(OPENROAD) -python -exit -no_init scripts/slvt_share.py $(DATABASE) --limit 5 \
	    > $(BUILD_DIR)/tests/slvt.log 2>&1; then \
	  echo "slvt_share passed a 5% bar"; exit 1; fi
	grep -q "FAIL SLVT share" $(BUILD_DIR)/tests/slvt.log
	@echo "slvt_share failed the 5% bar as it should"
# clock trees and Gray pointers
CLOCK_REPORT_DB ?= $(DATABASE)
CLOCK_REPORT = CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF="$(CLOCK_REPORT_SPEF)" \
	$(VIEW_OPENROAD) scripts/clock_report.tcl

.PHONY: clock-report clock-report-test
clock-report: $(CLOCK_REPORT_DB)
	$(CLOCK_REPORT)

# The report must fail with both skew limits at 1 ps, and on a database that does not exist.
clock-report-test: $(CLOCK_REPORT_DB)
	@mkdir -p $(BUILD_DIR)/tests
	if CLOCK_SKEW_LIMIT_PS=1 GRAY_SKEW_LIMIT_PS=1 CLOCK_REPORT_FILE=$(BUILD_DIR)/tests/tight_skew.rpt \
	    $(CLOCK_REPORT) > $(BUILD_DIR)/tests/tight_skew.log 2>&1; then \
	  echo "clock_report passed skew limits of 1 ps"; exit 1; fi
	grep -Eq "^core_clk +SS .* 1 FAIL$$" $(BUILD_DIR)/tests/tight_skew.rpt
	grep -Eq "^hk_clk +FF .* 1 FAIL$$" $(BUILD_DIR)/tests/tight_skew.rpt
	grep -Eq "^u_lane_rx3 read +FF .* 1 FAIL$$" $(BUILD_DIR)/tests/tight_skew.rpt
	if CLOCK_REPORT_DB=$(BUILD_DIR)/tests/missing.odb CLOCK_REPORT_FILE=$(BUILD_DIR)/tests/missing.rpt \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(BUILD_DIR)/tests/missing.log 2>&1; then \
	  echo "clock_report passed a missing database"; exit 1; fi
	grep -q "^FAIL database .* cannot be read" $(BUILD_DIR)/tests/missing.rpt
	@echo "clock_report failed the tight limits and the missing database as it should"

# the clock tree report and the Gray pointer report of the final database, with the SPEF of its run
FINAL_REPORT = CLOCK_REPORT_DB=$(BUILD_DIR)/6_final.odb CLOCK_REPORT_SPEF=$(BUILD_DIR)/6_final.spef \
	$(VIEW_OPENROAD) scripts/clock_report.tcl
.PHONY: clock-tree-report gray-report
clock-tree-report: $(BUILD_DIR)/6_final.odb
	CLOCK_REPORT_PART=trees $(FINAL_REPORT)

gray-report: $(BUILD_DIR)/6_final.odb
	CLOCK_REPORT_PART=gray $(FINAL_REPORT)

# layout picture, of the placed design unless IMAGE names another stage
IMAGE ?= 4_place
.PHONY: image
image: $(BUILD_DIR)/$(IMAGE).odb
	klayout -zz -rd def_file=$(BUILD_DIR)/$(IMAGE).def -rd out_file=$(BUILD_DIR)/reports/$(IMAGE).png -r scripts/layout_image.py

# placement by unit and the core_clk tree, of the final database unless DATABASE names another
PICTURE_NAME ?= $(basename $(notdir $(DATABASE)))
.PHONY: pictures
pictures:
	@mkdir -p $(BUILD_DIR)/reports
	$(OPENROAD) -python -exit -no_init scripts/unit_picture.py $(DATABASE) --scale 3 \
	  --placement $(BUILD_DIR)/reports/$(PICTURE_NAME)_units.png --tree $(BUILD_DIR)/reports/$(PICTURE_NAME)_tree.png \
	  --lane-tree $(BUILD_DIR)/reports/$(PICTURE_NAME)_lane_trees.png

# instances by class
.PHONY: instance-count
instance-count:
	$(OPENROAD) -python -exit -no_init scripts/instance_count.py $(DATABASE)

# The runs of [[extra_bench]] in the sign-off configuration, which its bench check does not run.
# The clock gate model is the one that the four-state check writes.
EXTRA_BENCH_DIR  := $(BUILD_DIR)/extra_bench
EXTRA_BENCH_RUNS ?= $(shell $(PYTHON) -c "import tomllib; print(' '.join(run for bench in \
    tomllib.load(open('signoff/ppmd.toml', 'rb')).get('extra_bench', []) for run in bench['plusargs']))")
.PHONY: extra-bench
extra-bench:
	@mkdir -p $(EXTRA_BENCH_DIR)
	$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import gate_models; \
	    print(gate_models.clock_gate_model('ICGx1_ASAP7_75t_R'), end='')" > $(EXTRA_BENCH_DIR)/cells.v
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ppmd_tb -Mdir $(EXTRA_BENCH_DIR)/obj -o ppmd_tb \
	    $(RTL_FILES) tb/fakeram_256x128.sv tb/fakeram_256x64.sv $(EXTRA_BENCH_DIR)/cells.v \
	    tb/ppmd_tb_clock.sv tb/ppmd_tb_lane.sv tb/ppmd_tb.sv > $(EXTRA_BENCH_DIR)/build.log 2>&1
	status=0; \
	for run in $(EXTRA_BENCH_RUNS); do \
	  log=$(EXTRA_BENCH_DIR)/$${run#+test=}.log; \
	  echo "== $$run"; \
	  timeout 300 $(EXTRA_BENCH_DIR)/obj/ppmd_tb $$run +period_ns=1.0 > $$log 2>&1 || true; \
	  grep -v "^- " $$log | tail -n 1; \
	  grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" || status=1; \
	done; \
	exit $$status

# placement for CI, without the two rounds of setup repair, which CI does not judge
CI_DIR := $(BUILD_DIR)/ci
.PHONY: ci-place
ci-place: $(CI_DIR)/4_place.odb

$(CI_DIR)/4_place.odb: $(BUILD_DIR)/place.key $(BUILD_DIR)/3_pdn.odb
	CI_PLACE=1 $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/place.tcl | tee $(LOG_DIR)/4_place_ci.log

# Continuous integration. The RTL checks run beside synthesis and placement, which leave cores free
# for most of their time.
CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci ci-rtl
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-rtl ci-place
	signoff run signoff/ppmd.toml --early $(CI_DIR)/4_place.odb
	$(MAKE) check-floorplan check-floorplan-test FLOORPLAN_DB=$(CI_DIR)/4_place.odb

ci-rtl:
	signoff run signoff/ppmd.toml --only $(CI_CHECKS)
	$(MAKE) --no-print-directory extra-bench
	$(PYTHON) -m pytest -q model
	$(MAKE) --no-print-directory reset-race

# Full sign-off: rebuild to GDS and the views, run the sign-off command, then the project's own
# checks. Every check runs even when an earlier one misses. A miss of an own check is open, not
# failed, when signoff/pending lists it under the check's name.
OWN_CHECKS   ?= scan-shift four-state four-state-netlist clock-report check-floorplan slvt
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds views
	@mkdir -p $(LOG_DIR)
	status=0; \
	signoff run signoff/ppmd.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(LOG_DIR)/$$check.log 2>&1; then \
	    echo "$$check passed"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "$$check missed, open in signoff/pending (log $(LOG_DIR)/$$check.log)"; \
	  else \
	    echo "$$check missed (log $(LOG_DIR)/$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
