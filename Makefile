# Dedza-SRP build

NUM_CORES ?= 6
BUILD_DIR ?= $(CURDIR)/build/flow
RTL_DIR ?= $(CURDIR)/rtl
export BUILD_DIR NUM_CORES RTL_DIR

ORFS_RESULTS := $(BUILD_DIR)/orfs/results/sky130hd/srp/base
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
KIT_STAMP := $(BUILD_DIR)/kit/.done
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC := constraints/srp_func.sdc constraints/srp_shift.sdc
COMMON := flow/setup.tcl

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs KIT_COPIES=$(BUILD_DIR)/kit NUM_CORES=$(NUM_CORES)

# A stage log keeps the tool's own output, and pipefail keeps its exit code.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
run_stage = mkdir -p $(LOGS) $(REPORTS) && $(3) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: kit synth floorplan pdn scan global place groute image ci-flow check-floorplan clean-flow
.DELETE_ON_ERROR:

kit: $(KIT_STAMP)
synth: $(NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
global: $(BUILD_DIR)/global.odb
place: $(BUILD_DIR)/placed.odb
groute: $(BUILD_DIR)/groute.odb
image: $(BUILD_DIR)/placed.png

$(KIT_STAMP): flow/kit_copies.sh
	flow/kit_copies.sh $(BUILD_DIR)/kit
	touch $@

$(NETLIST): $(RTL) flow/config.mk constraints/srp_func.sdc $(KIT_STAMP)
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl $(COMMON) constraints/srp_func.sdc
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(COMMON)
	$(call run_stage,flow/pdn.tcl,pdn)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/pdn.odb flow/scan.tcl $(COMMON)
	$(call run_stage,flow/scan.tcl,scan)

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/scan.odb flow/global.tcl flow/stitch.tcl $(COMMON) constraints/srp_func.sdc
	$(call run_stage,flow/global.tcl,global)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/global.odb flow/place.tcl $(COMMON) constraints/srp_func.sdc
	$(call run_stage,flow/place.tcl,place)

# OpenROAD's offscreen GUI writes no image here, so the picture is drawn from the database.
$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/placed.odb flow/groute.tcl $(COMMON)
	$(call run_stage,flow/groute.tcl,groute)

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/image.py
	mkdir -p $(LOGS)
	openroad -python flow/image.py $< $@ 1000 2>&1 | tee $(LOGS)/image.log

# CI: through global placement, then the constraint, macro, supply and floorplan checks
ci-flow: $(BUILD_DIR)/global.odb
	$(call run_stage,flow/checks.tcl,checks_func,CHECK_DB=$(BUILD_DIR)/global.odb CHECK_MODE=func)
	$(call run_stage,flow/checks.tcl,checks_shift,CHECK_DB=$(BUILD_DIR)/global.odb CHECK_MODE=shift)
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(BUILD_DIR)/global.odb CHECK_STAGE=global)

# DB may name another database or a DEF, STAGE global or placed
check-floorplan:
	$(call run_stage,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(or $(DB),$(BUILD_DIR)/placed.odb) CHECK_STAGE=$(or $(STAGE),placed))

clean-flow:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.png $(LOGS) $(REPORTS)

# Checks of the RTL and the bench, the flow through global placement, and the early sign-off
SIGNOFF_CORES ?= 8
.PHONY: ci cases lanes lockstep

cases:
	python3 model/srp_model.py --selftest
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases

lanes:
	scripts/lanes_check.sh 3 5 6

# REF names the reference commit of the phasor loop
lockstep:
	scripts/lockstep.sh $(or $(REF),c8d0b30) $(or $(ROUND),current)

ci: cases
	signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) lanes
	$(MAKE) ci-flow
	signoff run signoff/srp.toml --early $(BUILD_DIR)/global.odb -j $(SIGNOFF_CORES) --out build/signoff/early
