# ECO 1: per-beam clip flags in ERROR, on the routed database of release 1.3

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)
ECO1_STAMPS := $(ECO1)/stamps

# the patched copy of the sources, with its own design description
$(ECO1_STAMPS)/src: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_SOURCES) scripts/eco_copy.py,)

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/eco_copy.py $(ECO1_SRC)

ECO1_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

# synthesis of the patched copy, with the frozen design's script and settings
ECO1_SYNTH_DIR := $(abspath $(ECO1)/synth)
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN).v

$(ECO1_STAMPS)/synth: FORCE | $(ECO1_SRC)/design.json $(VIEW_FILES)
	$(call stamp,$(ECO1_RTL) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES),$(SYNTH_ENV) $(SYNTH_VERSION))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth
	@mkdir -p $(ECO1_SYNTH_DIR)
	rm -rf $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_DIR)/hints
	$(SYNTH_ENV) SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(abspath $(ECO1_RTL))" $(SYNTH_RUN) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO1_SYNTH_DIR)/results.txt

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_NETLIST)

# the new and changed logic, paired with the frozen layout's netlist; the frozen design's final
# results are named apart from FINAL_RESULTS, which the ECO's views take as its own
FROZEN_RESULTS := $(ECO_RESULTS)
FROZEN_NETLIST := $(abspath $(BUILD)/netlist/final.v)
ECO1_LOGIC := $(ECO1)/logic/eco1.tcl

ifneq ($(FINAL_NETLIST),$(FROZEN_NETLIST))
$(FROZEN_NETLIST): $(FROZEN_RESULTS)/6_final.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(FROZEN_RESULTS)/6_final.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/final_netlist.log 2>&1
endif

$(ECO1_LOGIC): $(ECO1_NETLIST) $(FROZEN_NETLIST) flow/eco_logic.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_logic.py $(ECO1_NETLIST) $(FROZEN_NETLIST) --lib $(SLOW_LIB) --hold scan_en=0 --hold test_mode=0 \
		--prefix eco1_ --out $(ECO1)/logic/eco1.json --tcl $@ | tee $(ECO1)/logic/eco_logic.txt

# the ECO stage on the frozen final database, then the flow's final reports and GDS of its result
ECO1_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/eco1
ECO1_REPORTS := $(abspath $(ECO1))/reports
ECO1_ENV = $(TIMING_ENV) NUM_CORES=$(ROUTE_CORES) ECO_ODB=$(FROZEN_RESULTS)/6_final.odb ECO_OUT=$(ECO1_RESULTS)/6_1_fill.odb \
	ECO_LOGIC=$(abspath $(ECO1_LOGIC)) ECO_PREFIX=eco1_ ECO_SDC=$(abspath flow/murnau_csw_layout.sdc) \
	ECO_SLOW_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" ECO_FAST_LIBS="$(FAST_LIB) $(filter %.lib,$(VIEW_FILES))" \
	ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_REPORTS=$(ECO1_REPORTS) SCAN_CHAINS_TCL=$(abspath flow/scan_chains.tcl) \
	SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	FILL_CELLS="$(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)"
HOLD_SLACK_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

$(ECO1_RESULTS)/6_final.def: $(ECO1_LOGIC) $(FROZEN_RESULTS)/6_final.def flow/eco_apply.tcl flow/route_setup.tcl \
		flow/scan_trace.tcl flow/scan_chains.tcl flow/config.mk
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(ECO1_ENV) $(PNR_RUN) flow/eco_apply.tcl > $(ECO1_REPORTS)/eco1.log 2>&1 || { tail -20 $(ECO1_REPORTS)/eco1.log; exit 1; }
	cp $(FROZEN_RESULTS)/5_route.sdc $(FROZEN_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/
	$(ROUTE_ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
	@grep -E '^(eco:|scan chain)' $(ECO1_REPORTS)/eco1.log

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.gds

# the final netlist of the ECO and its equivalence with the patched RTL, scan outputs taken off
# and scan_en held at 0, as the frozen design's is checked
ECO1_FINAL_NETLIST := $(abspath $(ECO1)/netlist/final.v)

ifneq ($(FINAL_NETLIST),$(ECO1_FINAL_NETLIST))
$(ECO1_FINAL_NETLIST): $(ECO1_RESULTS)/6_final.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(ECO1_RESULTS)/6_final.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/final_netlist.log 2>&1
endif

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_RESULTS)/6_final.def $(ECO1_NETLIST)
	@mkdir -p $(ECO1_REPORTS)
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final EQ_RESULTS=$(ECO1_RESULTS) EQ_NAME=equivalence_eco1 \
		EQ_HINTS=$(ECO1_SYNTH_DIR)/hints EQ_RTL="$(ECO1_RTL)" EQ_REPORT=$(ECO1_REPORTS)/equivalence.txt

# hand-off views of the ECO, built and checked as the frozen design's are; the Liberty and the
# abstract are committed in views/eco1/
ECO1_VIEWS_OUT := $(abspath $(ECO1)/views_out)
ECO1_VIEWS = $(MAKE) --no-print-directory FINAL_RESULTS=$(ECO1_RESULTS) FINAL_NETLIST=$(ECO1_FINAL_NETLIST) \
	VIEWS_OUT=$(ECO1_VIEWS_OUT) VIEWS_DIR=views/eco1 VIEWS_NOTE="written by make eco1-views from the ECO's routed design"

.PHONY: eco1-views eco1-views-check
eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_VIEWS) views

eco1-views-check: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_VIEWS) views-check

# Sign-off of ECO 1 and the project's own checks on its database: clock trees at ss with the
# sign-off run's parasitics, scan shift through the chains as the ECO stage stitched them, the
# four-state run, the placed-design check and equivalence with the patched RTL.
ECO1_SIGNOFF_OUT := build/signoff-eco1

.PHONY: eco1-signoff eco1-clock-tree-check eco1-scan-shift eco1-four-state eco1-check-floorplan eco1-check-floorplan-selftest eco1-function eco1-model eco1-clip-mutants
eco1-signoff: $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL_NETLIST) eco1-views
	@status=0; \
	signoff run signoff/murnau_csw_eco1.toml -j $(ROUTE_CORES) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	for check in eco1-clock-tree-check eco1-scan-shift eco1-four-state eco1-check-floorplan eco1-equivalence; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco1-clock-tree-check: $(ECO1_RESULTS)/6_final.def
	@mkdir -p $(ECO1_REPORTS)
	TREE_LEFS="$(PICTURE_LEFS)" TREE_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" TREE_DEF=$< \
		TREE_SDC=$(abspath flow/murnau_csw_func.sdc) TREE_RC=$(PLATFORM_DIR)/setRC.tcl TREE_CORNER=$(TREE_CORNER) \
		TREE_SPEF=$(abspath $(ECO1_SIGNOFF_OUT))/parasitics/$(TREE_CORNER).spef TREE_REPORT=$(ECO1_REPORTS)/clock_tree.txt \
		openroad -no_splash -exit scripts/clock_tree_check.tcl > $(ECO1_REPORTS)/clock_tree.log 2>&1 \
		|| { cat $(ECO1_REPORTS)/clock_tree.txt 2>/dev/null || tail -20 $(ECO1_REPORTS)/clock_tree.log; exit 1; }
	@cat $(ECO1_REPORTS)/clock_tree.txt

eco1-scan-shift: $(ECO1_FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(ECO1_FINAL_NETLIST) --report $(ECO1_REPORTS)/eco1.log --build $(ECO1)/scan_final

eco1-four-state: $(ECO1_FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/four_state/run.sh --netlist $(ECO1_FINAL_NETLIST) --build $(ECO1)/four_state_final

# The placed-design check holds its utilization and driver-distance limits at placement, which
# the frozen design's final layout already misses; the ECO's final layout passes when it misses
# nothing that the frozen final layout meets (scripts/floorplan_carried.py).
eco1-check-floorplan: $(ECO1_RESULTS)/6_final.def $(FROZEN_RESULTS)/6_final.def
	@mkdir -p $(ECO1_REPORTS)
	$(CHECK_ENV) CHECK_DEF=$(ECO1_RESULTS)/6_final.def CHECK_REPORT=$(ECO1_REPORTS)/check_floorplan.txt $(CHECK_RUN) \
		> $(ECO1_REPORTS)/check_floorplan.log 2>&1 || true
	$(CHECK_ENV) CHECK_DEF=$(FROZEN_RESULTS)/6_final.def CHECK_REPORT=$(ECO1_REPORTS)/check_floorplan_frozen.txt $(CHECK_RUN) \
		> $(ECO1_REPORTS)/check_floorplan_frozen.log 2>&1 || true
	$(PYTHON_EXE) scripts/floorplan_carried.py $(ECO1_REPORTS)/check_floorplan.txt $(ECO1_REPORTS)/check_floorplan_frozen.txt

# the same judgement refusing the ECO's layout with a macro flipped
eco1-check-floorplan-selftest: $(ECO1_RESULTS)/6_final.def $(FROZEN_RESULTS)/6_final.def
	@mkdir -p $(ECO1_REPORTS)/selftest
	$(PYTHON_EXE) flow/flip_macro.py $(ECO1_RESULTS)/6_final.def $(ECO1_REPORTS)/selftest/flipped.def dly0.ram
	$(CHECK_ENV) CHECK_DEF=$(ECO1_REPORTS)/selftest/flipped.def CHECK_REPORT=$(ECO1_REPORTS)/selftest/flipped.txt $(CHECK_RUN) \
		> $(ECO1_REPORTS)/selftest/flipped.log 2>&1 || true
	$(CHECK_ENV) CHECK_DEF=$(FROZEN_RESULTS)/6_final.def CHECK_REPORT=$(ECO1_REPORTS)/selftest/frozen.txt $(CHECK_RUN) \
		> $(ECO1_REPORTS)/selftest/frozen.log 2>&1 || true
	@if $(PYTHON_EXE) scripts/floorplan_carried.py $(ECO1_REPORTS)/selftest/flipped.txt $(ECO1_REPORTS)/selftest/frozen.txt \
		> $(ECO1_REPORTS)/selftest/carried.txt; then echo "the ECO's placed-design check passed a flipped macro"; exit 1; fi
	@grep -q '^MISS  dly0.ram read-data edge faces the band' $(ECO1_REPORTS)/selftest/carried.txt \
		|| { echo "the ECO's placed-design check failed the flipped layout for another reason"; cat $(ECO1_REPORTS)/selftest/carried.txt; exit 1; }
	@grep '^MISS' $(ECO1_REPORTS)/selftest/carried.txt
	@echo "eco1-check-floorplan refused the flipped macro, as it must"

# the patched model's tests and its vectors, in the copy
eco1-model: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(PYTHON) -B -m pytest tests/model -q -p no:cacheprovider
	cd $(ECO1_SRC) && $(PYTHON) -B model/vectors.py --check

# CI: sign-off's function checks on the patched copy
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/murnau_csw_eco1.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff-eco1-function

# Planted faults of the clip logic (eco/mutants/*.patch on the patched RTL), none of which sign-off's
# draw of mutants reached at its first run: each must make the clip run of the patched bench fail.
ECO1_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))

.PHONY: eco1-clip-mutants
eco1-clip-mutants: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1)/mutants
	@printf '%s\n' $(ECO1_MUTANTS) | xargs -P 4 -I{} sh -c 'name=$$(basename {} .patch); \
		BENCH_RTL_PATCH=$(abspath .)/{} BENCH_BUILD=$(ECO1)/mutants/$$name $(ECO1_SRC)/tests/run_bench.sh "+test=gap,full,clip" \
		> $(ECO1)/mutants/$$name.txt 2>&1; echo "$$name exit $$?" >> $(ECO1)/mutants/$$name.txt'
	@status=0; for patch in $(ECO1_MUTANTS); do \
		name=$$(basename $$patch .patch); \
		if grep -q "^$$name exit 0" $(ECO1)/mutants/$$name.txt; then echo "survived  $$name"; status=1; \
		elif grep -q "^FAIL  test=gap,full,clip" $(ECO1)/mutants/$$name.txt; then \
			echo "caught    $$name: $$(grep -m 1 '^      ERROR' $(ECO1)/mutants/$$name.txt | sed 's/^ *//')"; \
		else echo "no verdict $$name (build or run failed, see $(ECO1)/mutants/$$name.txt)"; status=1; fi; \
	done; exit $$status

# the picture of the ECO's routed design, which the README shows
ECO1_PICTURE := runs/eco1-layout.png

$(ECO1_PICTURE): $(ECO1_RESULTS)/6_final.def flow/picture.tcl flow/shrink_picture.py
	@mkdir -p $(ECO1_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ECO1_REPORTS)/routed.png PICTURE_WIDTH=640 \
		openroad -no_splash -gui -exit flow/picture.tcl > $(ECO1_REPORTS)/routed_picture.log 2>&1
	$(PYTHON_EXE) flow/shrink_picture.py $(ECO1_REPORTS)/routed.png $@ \
		--comment "generated by make eco1 (flow/picture.tcl, flow/shrink_picture.py) from ECO 1's routed DEF"

eco1: $(ECO1_PICTURE)
