# Revision B: the frozen sources with the patches of eco/ applied to a copy

ECO_DIR := $(CURDIR)/build/eco
ECO_SRC := $(ECO_DIR)/src
# RTL first, then the bench that checks it
ECO_PATCHES := eco/low_cut.patch eco/low_cut_bench.patch
ECO_COPY := Makefile design.json eco rtl tb tests model scripts signoff doc flow constraints views runs

.PHONY: eco-rtl eco-synth eco-cases eco-case-run eco-lockstep eco-bench eco-mutants

# A patch must apply exactly, without offset or fuzz, because the frozen tree never moves.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(wildcard $(ECO_COPY)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  output=$$(patch -d $(ECO_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch \
	    --reject-file=- -i $(CURDIR)/$$patch) || { echo "$$output"; echo "$$patch does not apply"; exit 1; }; \
	  echo "$$output"; \
	  if grep -q -e offset -e fuzz <<< "$$output"; then echo "$$patch applies only with offset or fuzz"; exit 1; fi; \
	done

eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl BUILD_DIR=$(ECO_DIR)/flow

eco-cases:
	python3 model/make_cases.py --revision B
	git diff --exit-code -- tests/cases/low_cut
	test -z "$$(git status --porcelain -- tests/cases/low_cut)"

# the model's low-cut case and one base case through the case harness, on the patched RTL
eco-case-run: eco-rtl
	mkdir -p $(ECO_DIR)/cases/models
	for model in $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v; do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $$model > $(ECO_DIR)/cases/models/$$(basename $$model); \
	done
	cd $(ECO_SRC) && verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module srp_case_tb -Mdir $(ECO_DIR)/cases/obj \
	  tests/models/sky130_fd_sc_hd__sdlclkp_1.v $(ECO_DIR)/cases/models/*.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tests/harness/srp_case_tb.sv > $(ECO_DIR)/cases/build.log 2>&1
	status=0; \
	for case in low_cut talkers2; do \
	  (cd $(ECO_SRC) && $(ECO_DIR)/cases/obj/Vsrp_case_tb +case=tests/cases/$$case) > $(ECO_DIR)/cases/$$case.log 2>&1; \
	  grep -H "^LANES" $(ECO_DIR)/cases/$$case.log | head -5; \
	  grep -q "^LANES PASS" $(ECO_DIR)/cases/$$case.log || status=1; \
	done; \
	exit $$status

# every output in every cycle of the workload, patched RTL with LOW_CUT clear against the
# frozen RTL of REF
eco-lockstep: eco-rtl
	cd $(ECO_SRC) && GIT_DIR=$$(git -C $(CURDIR) rev-parse --absolute-git-dir) \
	  scripts/lockstep.sh $(or $(REF),HEAD) low_cut_clear

# the sign-off bench of revision B, and its mutants, run inside the patched copy
eco-bench: eco-rtl
	cd $(ECO_SRC) && signoff run signoff/srp.toml --only design,bench -j $(SIGNOFF_CORES) --out $(ECO_DIR)/signoff/bench

eco-mutants: eco-rtl
	cd $(ECO_SRC) && signoff run signoff/srp.toml --only design,bench,mutants -j $(SIGNOFF_CORES) --out $(ECO_DIR)/signoff/mutants

# revision B layout: the ECO stage on the base revision's final database, then the base
# revision's final, extraction, GDS and report stages in the ECO's own build folder. The
# electrical repair stage is left out, since it routes the whole block anew and would
# rewrite the frozen base's wires everywhere.
# The later targets read what eco-layout built, and make signoff runs them in order.
ECO_BUILD := $(ECO_DIR)/flow
.PHONY: eco-layout eco-report eco-views eco-signoff eco-macros eco-own-checks

eco-layout: final eco-synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log
	cp $(ECO_BUILD)/route.odb $(ECO_BUILD)/elec.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/final.log
	for corner in min nom max; do \
	  EXTRACT_CORNER=$$corner BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/extract.tcl > $(ECO_BUILD)/logs/extract_$$corner.log 2>&1 || exit 1; \
	done
	flow/gds.sh $(ECO_BUILD) > $(ECO_BUILD)/logs/gds.log 2>&1

eco-report:
	for mode in func shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/report.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/report_$${mode}_$$corner.log || exit 1; \
	done; done

eco-views:
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/views.tcl > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final_*.spef constraints/srp_func.sdc constraints/srp_shift.sdc $(ECO_BUILD)/views/

# The patched copy is a project tree of its own, whose build folder is the ECO's.
eco-signoff:
	ln -sfn $(ECO_DIR) $(ECO_SRC)/build
	cd $(ECO_SRC) && signoff run signoff/srp.toml -D variant=eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the own checks on revision B, run in the patched copy, and the macro comparison
eco-own-checks:
	ln -sfn $(ECO_DIR) $(ECO_SRC)/build
	status=0; \
	(cd $(ECO_SRC) && $(MAKE) own-checks BUILD_DIR=$(ECO_BUILD)) || status=1; \
	$(MAKE) eco-macros || status=1; \
	exit $$status

# Every macro of revision B keeps the base revision's master, place, orientation and status.
eco-macros:
	mkdir -p $(ECO_BUILD)/logs
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/macro_places.tcl | grep '^macro ' > $(ECO_BUILD)/logs/macros_base.txt
	CHECK_DB=$(ECO_BUILD)/6_final.odb $(OPENROAD) scripts/macro_places.tcl | grep '^macro ' > $(ECO_BUILD)/logs/macros_eco.txt
	test $$(wc -l < $(ECO_BUILD)/logs/macros_base.txt) -eq 8
	diff $(ECO_BUILD)/logs/macros_base.txt $(ECO_BUILD)/logs/macros_eco.txt
	@echo "ECO MACROS PASS: 8 macros unchanged"
