# Dedza-SRP build

# Runs repeat exactly only at a fixed thread count.
NUM_CORES ?= 8
BUILD_DIR ?= $(CURDIR)/build/flow
RTL_DIR ?= $(CURDIR)/rtl
export BUILD_DIR NUM_CORES RTL_DIR

ORFS_RESULTS := $(BUILD_DIR)/orfs/results/sky130hd/srp/base
SYNTH_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
COMMON := flow/setup.tcl constraints/srp_func.sdc

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs KIT_COPIES=$(BUILD_DIR)/kit NUM_CORES=$(NUM_CORES)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# A stage runs again only when the content of its inputs changed, never for their dates.
# An upstream stage counts as an input through its stamp.
stage = flow/run_stage.sh $(1) "$(2)"
after = $(BUILD_DIR)/$(1).inputs

STAGES := kit synth floorplan pdn scan global place cts groute droute elec final extract gds
.PHONY: $(STAGES) report views image layout-image ci-flow check-floorplan clean-flow flow

kit:
	$(call stage,kit,flow/kit_copies.sh) flow/kit_copies.sh $(BUILD_DIR)/kit

synth: kit
	$(call stage,synth,$(RTL) flow/config.mk constraints/srp_func.sdc $(call after,kit)) \
	  bash -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(SYNTH_NETLIST) $(BUILD_DIR)/1_synth.v'

floorplan: synth
	$(call stage,floorplan,$(call after,synth) flow/floorplan.tcl $(COMMON)) $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(call stage,pdn,$(call after,floorplan) flow/pdn.tcl $(COMMON)) $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(call stage,scan,$(call after,pdn) flow/scan.tcl $(COMMON)) $(OPENROAD) flow/scan.tcl

global: scan
	$(call stage,global,$(call after,scan) flow/global.tcl flow/stitch.tcl $(COMMON)) $(OPENROAD) flow/global.tcl

place: global
	$(call stage,place,$(call after,global) flow/place.tcl $(COMMON)) $(OPENROAD) flow/place.tcl

cts: place
	$(call stage,cts,$(call after,place) flow/cts.tcl flow/clock_sides.tcl $(COMMON)) $(OPENROAD) flow/cts.tcl

groute: cts
	$(call stage,groute,$(call after,cts) flow/groute.tcl $(COMMON)) $(OPENROAD) flow/groute.tcl

droute: groute
	$(call stage,droute,$(call after,groute) flow/droute.tcl flow/route_procs.tcl flow/clock_skew.tcl $(COMMON)) $(OPENROAD) flow/droute.tcl

# electrical repair rounds on extracted routes
elec: droute
	$(call stage,elec,$(call after,droute) flow/elec.sh flow/elec.tcl flow/extract.tcl flow/route_procs.tcl flow/clock_skew.tcl flow/clock_trim.tcl flow/clock_sides.tcl $(COMMON)) \
	  flow/elec.sh clock

final: elec
	$(call stage,final,$(call after,elec) flow/final.tcl $(COMMON)) $(OPENROAD) flow/final.tcl

# parasitics at the three extraction corners, for the final timing and the hand-off views
extract: final
	for corner in min nom max; do \
	  EXTRACT_CORNER=$$corner $(call stage,extract_$$corner,$(call after,final) flow/extract.tcl) \
	    $(OPENROAD) flow/extract.tcl || exit 1; \
	done

gds: final
	$(call stage,gds,$(call after,final) flow/gds.sh $(call after,kit)) flow/gds.sh $(BUILD_DIR)

# final timing, one corner and mode a session
report: extract
	for mode in func shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD_DIR)/logs/report_$${mode}_$$corner.log || exit 1; \
	done; done

flow: gds report clock-estimates

# The own clock check on estimated wires before any detailed route: placement estimates at
# the clock-tree stage and global-route estimates at the global-route stage, at both corners.
# A record of the tree's making; the final check on extracted wires is the one that counts.
.PHONY: clock-estimates
clock-estimates: groute
	status=0; \
	for stage in cts groute; do for corner in slow fast; do \
	  spef=""; [ $$stage = groute ] && spef=$(BUILD_DIR)/groute_$$corner.spef; \
	  log=$(BUILD_DIR)/logs/check_clocks_$${stage}_$$corner.log; \
	  CHECK_DB=$(BUILD_DIR)/$$stage.odb CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; \
	  echo "clock check on $$stage estimates, $$corner corner: $$(grep '^check_clocks:' $$log || echo 'did not finish')"; \
	  grep -q '^check_clocks: ' $$log || status=1; \
	  [ -z "$$spef" ] || [ -f "$$spef" ] || status=1; \
	done; done; \
	exit $$status

# hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC
views: gds extract
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$$corner.log || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final_*.spef constraints/srp_func.sdc constraints/srp_shift.sdc $(BUILD_DIR)/views/
	ls -l $(BUILD_DIR)/views

# OpenROAD's offscreen GUI writes no image here, so the placed picture is drawn from the
# database, and the routed one from the GDS by klayout's Python module.
image: place
	openroad -python flow/image.py $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png 1000 2>&1 | tee $(BUILD_DIR)/logs/image.log

layout-image: gds
	$${PYTHON_EXE:-python3} flow/gds_image.py $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/layout.png 1000

# CI: through global placement, then the constraint, macro, supply and floorplan checks
ci-flow: global
	CHECK_DB=$(BUILD_DIR)/global.odb CHECK_MODE=func $(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD_DIR)/logs/checks_func.log
	CHECK_DB=$(BUILD_DIR)/global.odb CHECK_MODE=shift $(OPENROAD) flow/checks.tcl 2>&1 | tee $(BUILD_DIR)/logs/checks_shift.log
	CHECK_DB=$(BUILD_DIR)/global.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

# DB may name another database or a DEF, STAGE global or placed
check-floorplan:
	CHECK_DB=$(or $(DB),$(BUILD_DIR)/placed.odb) CHECK_STAGE=$(or $(STAGE),placed) $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/orfs $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.inputs $(BUILD_DIR)/*.png $(BUILD_DIR)/logs $(BUILD_DIR)/reports

# Checks of the RTL and the bench, the flow through global placement, and the early sign-off
SIGNOFF_CORES ?= 8
CI_SIGNOFF_CORES ?= 6
.PHONY: ci cases lanes lockstep xcheck scan-shift check-clocks own-checks signoff power-estimate

cases:
	python3 model/srp_model.py --selftest
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases

# four-state reset simulation in Icarus
xcheck:
	scripts/reset_xcheck.sh

# shift through every chain of a gate-level netlist (SCAN_NETLIST, default the final one)
scan-shift:
	scripts/scan_shift.sh $(or $(SCAN_NETLIST),$(BUILD_DIR)/6_final.v) build/scan_shift

# clock tree targets at both corners, with the extracted parasitics
check-clocks:
	status=0; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_CORNER=slow CHECK_SPEF=$(BUILD_DIR)/6_final_max.spef \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_clocks_slow.log || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_CORNER=fast CHECK_SPEF=$(BUILD_DIR)/6_final_min.spef \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_clocks_fast.log || status=1; \
	exit $$status

# The project's own checks on the final layout. Each runs, and any failure fails the target.
own-checks:
	status=0; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-floorplan DB=$(BUILD_DIR)/6_final.odb STAGE=final || status=1; \
	exit $$status

# Every stage from the checkout to GDS, the hand-off views, the sign-off command and the own
# checks, for the base revision and then revision B, with the wall time of each part in
# build/signoff_time.txt. The base revision's sign-off and own checks run beside revision B's
# ECO stage, which reads only the base revision's final database.
signoff:
	mkdir -p build
	start=$$(date +%s); status=0; \
	$(MAKE) flow views || status=1; \
	flow_done=$$(date +%s); \
	( signoff run signoff/srp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); base=$$?; \
	  echo "signoff $$(( $$(date +%s) - flow_done )) s" > build/signoff_base_time.txt; \
	  $(MAKE) own-checks || base=1; \
	  echo "own checks $$(( $$(date +%s) - flow_done )) s" >> build/signoff_base_time.txt; \
	  exit $$base ) > build/signoff_base.log 2>&1 & base_job=$$!; \
	$(MAKE) eco-layout eco-views || status=1; \
	eco_layout_done=$$(date +%s); \
	wait $$base_job || status=1; \
	cat build/signoff_base.log; \
	base_done=$$(date +%s); \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	end=$$(date +%s); \
	{ printf 'flow %d s\n' $$((flow_done - start)); cat build/signoff_base_time.txt; \
	  printf 'revision B layout %d s\nrevision B sign-off and own checks %d s\ntotal %d s\nstatus %d\n' \
	  $$((eco_layout_done - flow_done)) $$((end - base_done)) $$((end - start)) $$status; } \
	  | tee build/signoff_time.txt; \
	exit $$status

# power on the workload run of a stage database (DB, default global route), with the activity
# of its own netlist and estimated parasitics, or SPEF's
power-estimate:
	scripts/power/estimate.sh $(or $(DB),$(BUILD_DIR)/groute.odb) $(or $(POWER_OUT),build/power) $(SPEF)

lanes:
	scripts/lanes_check.sh 3 5 6

# REF names the reference commit, by default the first passing RTL
lockstep:
	scripts/lockstep.sh $(or $(REF),ef742d0) $(or $(ROUND),current)

# The RTL checks and the layout run side by side, each with its own sign-off folder.
.PHONY: ci-rtl ci-layout
ci:
	$(MAKE) -j2 --output-sync=line ci-rtl ci-layout

ci-rtl: cases xcheck
	signoff run signoff/srp.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) lanes
	$(MAKE) eco-cases eco-rtl

ci-layout: ci-flow
	signoff run signoff/srp.toml --early $(BUILD_DIR)/global.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# revision B
include eco/eco.mk
