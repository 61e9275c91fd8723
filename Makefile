# ppmd implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := build/ppmd
LOG_DIR     := $(BUILD_DIR)/logs
NUM_CORES   ?= 8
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

.PHONY: all synth floorplan pdn place FORCE
all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# synthesis
$(BUILD_DIR)/synth.key: $(RTL_FILES) $(wildcard design.json) flow/config.mk FORCE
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

$(BUILD_DIR)/place.key: $(BUILD_DIR)/pdn.key flow/place.tcl flow/scan.tcl FORCE
	$(stage_key)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.key $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/place.tcl | tee $(LOG_DIR)/4_place.log

# floorplan and scan targets on the placed design
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $<

# The check must fail on a placed design with one macro turned and one lane pin moved east.
check-floorplan-test: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/tests
	$(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl
	if $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $(BUILD_DIR)/tests/bad_floorplan.odb \
	    > $(BUILD_DIR)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q "FAIL macro orientation" $(BUILD_DIR)/tests/bad_floorplan.log
	grep -q "FAIL pin side" $(BUILD_DIR)/tests/bad_floorplan.log
	@echo "check_floorplan failed the bad floorplan as it should"

# clock trees and Gray pointers
CLOCK_REPORT_DB ?= $(BUILD_DIR)/6_final.odb
CLOCK_REPORT = CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF="$(CLOCK_REPORT_SPEF)" \
	$(OPENROAD) -exit -no_init scripts/clock_report.tcl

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

# layout picture of the placed design
.PHONY: image
image: $(BUILD_DIR)/4_place.odb
	klayout -zz -rd def_file=$(BUILD_DIR)/4_place.def -rd out_file=$(BUILD_DIR)/reports/4_place.png -r scripts/layout_image.py

# continuous integration
CI_CHECKS ?= lock,design,bench,mutants
.PHONY: ci
ci:
	signoff run signoff/ppmd.toml --only $(CI_CHECKS)
	$(PYTHON) -m pytest -q model
	$(MAKE) place
	signoff run signoff/ppmd.toml --early $(BUILD_DIR)/4_place.odb
	$(MAKE) check-floorplan check-floorplan-test

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
