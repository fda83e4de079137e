# ECO 2, release 2.1: metal revision 1 of base-layer release 2.0. STATUS bits 7:4 become RESTARTS,
# the number of core restarts since hresetn, and ID reads 0x4353_5721. The patches of eco/eco2/
# give the patched copy of the sources, and the layout change is made on release 2.0's routed
# database in the metal and via layers alone (flow/metal_change.tcl with eco/eco2/restarts.tcl).
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)
ECO2_STAMPS := $(ECO2)/stamps
ECO2_REVISION := 0x21

# the patched copy of the sources, with its own design description
$(ECO2_STAMPS)/src: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_SOURCES) scripts/eco_copy.py,)

$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/eco_copy.py $(ECO2_SRC)

ECO2_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')

# synthesis of the copy with the release's script and settings, for sign-off's equivalence check
ECO2_SYNTH_DIR := $(abspath $(ECO2)/synth)
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v

$(ECO2_STAMPS)/synth: FORCE | $(ECO2_SRC)/design.json $(VIEW_FILES)
	$(call stamp,$(ECO2_RTL) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES),$(SYNTH_ENV) $(SYNTH_VERSION))

$(ECO2_NETLIST): $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH_DIR)
	rm -rf $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/hints
	$(SYNTH_ENV) SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(abspath $(ECO2_RTL))" $(SYNTH_RUN) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO2_SYNTH_DIR)/results.txt

.PHONY: eco2-src eco2-synth eco2-units
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_NETLIST)

# The nets that the edits join, found in release 2.0's final netlist by simulation and proved
ECO2_REPORTS := $(abspath $(ECO2))/reports
ECO2_NETS := $(abspath $(ECO2))/metal_nets.tcl
ECO2_BASE_NETLIST := $(abspath $(BUILD)/netlist/final.v)
ECO2_NETS_INPUTS := $(ECO2_BASE_NETLIST) $(FINAL_RESULTS)/6_final.def scripts/metal_nets.py eco/eco2/signals.py

$(ECO2_STAMPS)/nets: FORCE | $(ECO2_BASE_NETLIST) $(FINAL_RESULTS)/6_final.def
	$(call stamp,$(ECO2_NETS_INPUTS),--hold scan_en=0)

$(ECO2_NETS): $(ECO2_STAMPS)/nets
	@mkdir -p $(ECO2_REPORTS)
	$(PYTHON_EXE) scripts/metal_nets.py $(ECO2_BASE_NETLIST) --def $(FINAL_RESULTS)/6_final.def --lib $(SLOW_LIB) \
		--signals eco/eco2/signals.py --hold scan_en=0 \
		--report $(ECO2_REPORTS)/metal_nets.txt --tcl $@ || { rm -f $@; exit 1; }

# the change on release 2.0's final database, then the flow's final reports and GDS of its result
ECO2_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/eco2
ECO2_EDITS := eco/eco2/restarts.tcl
# the spare cells that the edits join to the logic, which the own checks count apart
ECO2_SPARES_USED := $(foreach cell,sdfxtp_1 sdfrtp_1 sdfstp_1 nand2_1 nand2_2 xor2_1 o21a_1 inv_1 a21o_1 \
	buf_1,spare_51_$(cell)) $(foreach cell,sdfrtp_1 sdfstp_1 nand2_1 nand2_2 nor2_1 nor2_2 and2_1 or2_1 xor2_1 o21a_1 inv_1 \
	buf_1 clkbuf_1,spare_44_$(cell)) $(foreach cell,inv_1 and2_1 nand2_1 buf_1 a21o_1 o21a_1 mux2_1 or2_1,spare_25_$(cell))

$(ECO2_STAMPS)/metal: FORCE | $(FINAL_RESULTS)/6_final.def $(ECO2_NETS)
	$(call stamp,$(FINAL_RESULTS)/6_final.def flow/metal_change.tcl flow/route_setup.tcl $(ECO2_EDITS) $(ECO2_NETS),$(ROUTE_CORES) $(ECO2_REVISION))

$(ECO2_RESULTS)/6_final.def: $(ECO2_STAMPS)/metal
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	NUM_CORES=$(ROUTE_CORES) METAL_ODB=$(FINAL_RESULTS)/6_final.odb METAL_OUT=$(ECO2_RESULTS)/6_1_fill.odb \
		METAL_REVISION=$(ECO2_REVISION) METAL_REPORTS=$(ECO2_REPORTS) METAL_EDITS=$(abspath $(ECO2_EDITS)) \
		METAL_NETS=$(ECO2_NETS) METAL_CHAINS_LOG=$(ORDER_LOG) \
		$(PNR_RUN) flow/metal_change.tcl > $(ECO2_REPORTS)/metal.log 2>&1 || { tail -20 $(ECO2_REPORTS)/metal.log; exit 1; }
	cp $(FINAL_RESULTS)/5_route.sdc $(FINAL_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/
	$(ROUTE_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds
	@grep -E '^metal:|^scan chain|DRT-0199|ANT-000[12]' $(ECO2_REPORTS)/metal.log | grep -v '^metal: spare_' || true

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def

ECO2_FINAL_NETLIST := $(abspath $(ECO2)/netlist/final.v)

$(ECO2_FINAL_NETLIST): $(ECO2_RESULTS)/6_final.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(ECO2_RESULTS)/6_final.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/final_netlist.log 2>&1

.PHONY: eco2 eco2-nets
eco2-nets: $(ECO2_NETS)
eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_NETLIST)

# Hand-off views of release 2.1, written by the Makefile's views rules from the changed layout into
# views/, with the used spares marked in the spare-cell map. The changed layout is made by the rules
# above, so the inner make takes it as it is.
ECO2_VIEWS_OUT := $(abspath $(ECO2)/views_out)
ECO2_VIEWS_INPUTS := $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_NETLIST) \
	$(wildcard flow/views_*.tcl flow/views_*.py) flow/murnau_csw.sdc flow/scan_chains.tcl scripts/spare_map.py \
	scripts/views_check.py doc/interface.rst

$(ECO2_STAMPS)/views-inputs: FORCE
	$(call stamp,$(ECO2_VIEWS_INPUTS),$(ECO2_SPARES_USED))

$(ECO2_STAMPS)/views: $(ECO2_STAMPS)/views-inputs
	rm -rf $(ECO2_VIEWS_OUT)
	$(MAKE) --no-print-directory -o $(ECO2_RESULTS)/6_final.def -o $(ECO2_RESULTS)/6_final.gds -o $(ECO2_FINAL_NETLIST) views \
		FINAL_RESULTS=$(ECO2_RESULTS) FINAL_NETLIST=$(ECO2_FINAL_NETLIST) VIEWS_OUT=$(ECO2_VIEWS_OUT) VIEWS_DIR=views \
		VIEWS_NOTE="written by make eco2-views from the routed design of release 2.1" \
		SPARE_MAP_FLAGS="--used '$(ECO2_SPARES_USED)' --change 'release 2.1' --target 'make eco2-views'"
	touch $@

# Sign-off of release 2.1 and the project's own checks on its database: clock trees at ss with the
# run's parasitics, scan shift, the copy's four-state run, the placed-design check of the final
# layout with the used spares and equivalence with the copy's RTL. Every one runs; the target fails
# if any failed.
ECO2_SIGNOFF_OUT := build/signoff-2.1

.PHONY: eco2-views eco2-signoff eco2-clock-tree-check eco2-scan-shift eco2-four-state eco2-check-floorplan \
	eco2-equivalence
eco2-views: $(ECO2_STAMPS)/views

eco2-signoff: $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL_NETLIST) $(ECO2_NETLIST) eco2-views
	@status=0; \
	signoff run signoff/$(DESIGN)_2_1.toml -j $(ROUTE_CORES) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	for check in eco2-clock-tree-check eco2-scan-shift eco2-four-state eco2-check-floorplan eco2-equivalence; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco2-clock-tree-check eco2-scan-shift eco2-check-floorplan: export SPARES_USED = $(ECO2_SPARES_USED)

eco2-clock-tree-check: $(ECO2_RESULTS)/6_final.def
	$(call clock_tree_check,$<,$(ECO2_SIGNOFF_OUT),$(ECO2_REPORTS))

eco2-scan-shift: $(ECO2_FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(ECO2_FINAL_NETLIST) --report $(ECO2_REPORTS)/metal.log \
		--build $(ECO2)/scan_final

eco2-four-state: $(ECO2_FINAL_NETLIST) $(ECO2_SRC)/design.json
	SIM_RUN='$(SIM_RUN)' $(ECO2_SRC)/tests/four_state/run.sh --netlist $(ECO2_FINAL_NETLIST) --build $(ECO2)/four_state_final

eco2-check-floorplan: $(ECO2_RESULTS)/6_final.def
	$(call check_floorplan_final,$<,$(ECO2_REPORTS))

eco2-equivalence: $(ECO2_RESULTS)/6_final.def $(ECO2_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final EQ_RESULTS=$(ECO2_RESULTS) EQ_NAME=equivalence_2_1 \
		EQ_HINTS=$(ECO2_SYNTH_DIR)/hints EQ_RTL="$(ECO2_RTL)" EQ_REPORT=$(ECO2_REPORTS)/equivalence.txt

# Setup slack at ss and hold slack at ff of every register input and output port in both modes, on
# release 2.0 with its sign-off run's parasitics and on release 2.1 with its own, and the endpoints
# that the change moved by more than 5 ps
ECO2_PATHS = VIEWS_THREADS=$(NUM_CORES) VIEWS_LEFS="$(PICTURE_LEFS)" VIEWS_SDC=$(abspath flow/murnau_csw.sdc) \
	PATHS_PORT_DRIVERS=1 PATHS_KIND=endpoints $(PNR_RUN) scripts/timing_paths.tcl
# the gate inputs at which the STATUS read joins the read data (eco/eco2/signals.py)
ECO2_JOIN_PINS := _32708_/B1 _32717_/B2 _32985_/A1 _32993_/B1
ECO2_PATHS_CASES := func:max:ss_100C_1v60 func:min:ff_n40C_1v95 shift:max:ss_100C_1v60 shift:min:ff_n40C_1v95

.PHONY: eco2-paths
eco2-paths: $(ECO2_RESULTS)/6_final.def scripts/timing_paths.tcl scripts/slack_compare.py
	@mkdir -p $(ECO2_REPORTS)/paths
	@for case in $(ECO2_PATHS_CASES); do \
		mode=$${case%%:*}; rest=$${case#*:}; delay=$${rest%%:*}; corner=$${rest#*:}; \
		libs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(filter %.lib,$(VIEW_FILES))"; \
		for release in 2.0 2.1; do \
			if [ $$release = 2.0 ]; then def=$(FINAL_RESULTS)/6_final.def; out=$(SIGNOFF_OUT); \
			else def=$(ECO2_RESULTS)/6_final.def; out=$(ECO2_SIGNOFF_OUT); fi; \
			name=$(ECO2_REPORTS)/paths/$${release}_$${mode}_$${delay}_$$corner; \
			VIEWS_DEF=$$def VIEWS_SPEF=$(abspath .)/$$out/parasitics/$$corner.spef VIEWS_LIBS="$$libs" PATHS_MODE=$$mode \
				PATHS_DELAY=$$delay PATHS_REPORT=$$name.txt $(ECO2_PATHS) > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
		done; \
		$(PYTHON_EXE) scripts/slack_compare.py $(ECO2_REPORTS)/paths/2.0_$${mode}_$${delay}_$$corner.txt \
			$(ECO2_REPORTS)/paths/2.1_$${mode}_$${delay}_$$corner.txt --title "$$mode $$delay $$corner" \
			| tee $(ECO2_REPORTS)/paths/moved_$${mode}_$${delay}_$$corner.txt || exit 1; \
	done
	@for release in 2.0 2.1; do \
		if [ $$release = 2.0 ]; then def=$(FINAL_RESULTS)/6_final.def; out=$(SIGNOFF_OUT); \
		else def=$(ECO2_RESULTS)/6_final.def; out=$(ECO2_SIGNOFF_OUT); fi; \
		VIEWS_DEF=$$def VIEWS_SPEF=$(abspath .)/$$out/parasitics/ss_100C_1v60.spef \
			VIEWS_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" PATHS_PINS="$(ECO2_JOIN_PINS)" \
			PATHS_REPORT=$(ECO2_REPORTS)/paths/$${release}_joins.txt $(subst endpoints,slack,$(ECO2_PATHS)) \
			> $(ECO2_REPORTS)/paths/$${release}_joins.log 2>&1 || { tail -20 $(ECO2_REPORTS)/paths/$${release}_joins.log; exit 1; }; \
	done
	@echo "joining points, setup slack at ss, release 2.0 and 2.1:"
	@paste $(ECO2_REPORTS)/paths/2.0_joins.txt $(ECO2_REPORTS)/paths/2.1_joins.txt | awk '{printf "%-14s %8s %8s\n", $$1, $$2, $$4}'

# the picture of the change's routed design: the used spares and the change's nets, with the other
# spares of the window, over groups 25, 44 and 51 and the read data logic
ECO2_PICTURE := runs/eco2-layout.png

$(ECO2_PICTURE): $(ECO2_RESULTS)/6_final.def flow/picture_change.tcl flow/shrink_picture.py
	@mkdir -p $(ECO2_REPORTS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(ECO2_REPORTS)/routed.png \
		PICTURE_WIDTH=400 PICTURE_AREA="440 730 720 1070" PICTURE_CELLS="$(ECO2_SPARES_USED)" PICTURE_NETS='metal_*' \
		openroad -no_splash -gui -exit flow/picture_change.tcl > $(ECO2_REPORTS)/routed_picture.log 2>&1 \
		|| { tail -20 $(ECO2_REPORTS)/routed_picture.log; exit 1; }
	$(PYTHON_EXE) flow/shrink_picture.py $(ECO2_REPORTS)/routed.png $@ \
		--comment "generated by make eco2-picture (flow/picture_change.tcl, flow/shrink_picture.py) from release 2.1's routed DEF"

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

# the net finder refusing a signal and a joining point that are wrong (tests/metal_nets)
.PHONY: eco2-nets-selftest
eco2-nets-selftest: $(ECO2_NETS_INPUTS) tests/metal_nets/wrong_signals.py
	@mkdir -p $(ECO2_REPORTS)
	@if $(PYTHON_EXE) scripts/metal_nets.py $(ECO2_BASE_NETLIST) --def $(FINAL_RESULTS)/6_final.def --lib $(SLOW_LIB) \
		--signals tests/metal_nets/wrong_signals.py --hold scan_en=0 \
		--report $(ECO2_REPORTS)/metal_nets_selftest.txt --tcl $(ECO2_REPORTS)/metal_nets_selftest.tcl; then \
		echo "selftest FAIL: the wrong signals were proved"; exit 1; fi
	@grep -q '^FAIL: not proved: status_word rdata6$$' $(ECO2_REPORTS)/metal_nets_selftest.txt \
		|| { echo "selftest FAIL: not the two planted errors"; tail -3 $(ECO2_REPORTS)/metal_nets_selftest.txt; exit 1; }
	@echo "selftest passed: status_word and rdata6 refused"

# the unit test of ahb_regs on the patched copy, and sign-off's bench on it, for CI
.PHONY: eco2-function
eco2-units: $(ECO2_SRC)/design.json
	BUILD_DIR=$(abspath $(ECO2))/unit $(ECO2_SRC)/tests/unit/periphery/run.sh ahb_regs_tb

eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/$(DESIGN)_2_1.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff-2.1-function

# planted faults of the restart count
# Every fault goes on a fresh patched copy of the sources, and the copy's unit test of ahb_regs and
# the bench's restart run both run on it. A run that ends without its own failure report, such as
# a build failure, a crash or a time-out, leaves the fault without a verdict.
RESTART_FAULTS := $(sort $(wildcard tests/faults/restarts/*.patch))
RESTART_FAULTS_BUILD := build/faults-restarts
RESTART_FAULTS_JOBS ?= 1

.PHONY: restart-faults
restart-faults:
	@mkdir -p $(RESTART_FAULTS_BUILD)
	@printf '%s\n' $(RESTART_FAULTS) | xargs -P $(RESTART_FAULTS_JOBS) -I{} sh -c 'name=$$(basename {} .patch); \
		folder=$(RESTART_FAULTS_BUILD)/$$name; rm -rf $$folder; mkdir -p $$folder/src; \
		cp -r rtl tb model tests design.json $$folder/src/; \
		for patch in $(ECO2_PATCHES) {}; do patch -p1 -s -d $$folder/src < $$patch || exit 1; done > $$folder/copy.txt 2>&1; \
		$(PYTHON_EXE) scripts/eco_copy.py $$folder/src >> $$folder/copy.txt 2>&1 || exit 1; \
		BUILD_DIR=$(abspath $(RESTART_FAULTS_BUILD))/$$name/unit $$folder/src/tests/unit/periphery/run.sh ahb_regs_tb > $$folder/unit.txt 2>&1; \
		BENCH_BUILD=$$folder/bench $$folder/src/tests/run_bench.sh "+test=restart" > $$folder/bench.txt 2>&1; \
		exit 0' || true
	@status=0; caught=0; for patch in $(RESTART_FAULTS); do \
		name=$$(basename $$patch .patch); folder=$(RESTART_FAULTS_BUILD)/$$name; \
		if grep -q '^FAIL  ahb_regs_tb seed' $$folder/unit.txt 2>/dev/null && grep -q '^ERROR at' $$folder/unit.txt; then unit=caught; \
		elif grep -q '^pass  ahb_regs_tb seed' $$folder/unit.txt 2>/dev/null && ! grep -q '^FAIL  ahb_regs_tb' $$folder/unit.txt; then unit=passed; \
		else unit=none; fi; \
		if grep -q '^FAIL  test=restart' $$folder/bench.txt 2>/dev/null && grep -q '^BENCH FAIL' "$$folder/bench/logs/test=restart.log" 2>/dev/null; then bench=caught; \
		elif grep -q '^pass  test=restart' $$folder/bench.txt 2>/dev/null; then bench=passed; \
		else bench=none; fi; \
		if [ $$unit = none ] || [ $$bench = none ]; then \
			echo "no verdict $$name (unit test $$unit, restart run $$bench, see $$folder)"; status=1; \
		elif [ $$unit = passed ] && [ $$bench = passed ]; then \
			echo "survived  $$name"; status=1; \
		else \
			caught=$$((caught + 1)); echo "caught    $$name: unit test $$unit, restart run $$bench"; \
			if [ $$unit = caught ]; then echo "          unit test: $$(grep -m 1 '^ERROR at' $$folder/unit.txt)"; fi; \
			if [ $$bench = caught ]; then echo "          restart run: $$(grep -m 1 '^      ERROR' $$folder/bench.txt | sed 's/^ *//')"; fi; \
		fi; \
	done; echo "$$caught of $(words $(RESTART_FAULTS)) faults caught"; exit $$status
