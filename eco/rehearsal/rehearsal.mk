# A metal-only change rehearsed on a copy of release 2.0: metal revision 1, in which ID reads
# 0x4353_5721 and CTRL bit 7 is a SCRATCH bit. The patches of eco/rehearsal/ give the copy's
# sources. The routed database of release 2.0 gets the change by moving one wire of the revision
# ties and joining five spare cells to the logic (flow/metal_change.tcl with eco/rehearsal/scratch.tcl),
# and its sign-off configuration keeps the base layers. The rehearsal is not a release.
REH := build/rehearsal
REH_SRC := $(REH)/src
REH_PATCHES := $(sort $(wildcard eco/rehearsal/*.patch))
REH_SOURCES := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)
REH_STAMPS := $(REH)/stamps
REH_REVISION := 0x21

# the patched copy of the sources, with its own design description
$(REH_STAMPS)/src: FORCE
	$(call stamp,$(REH_PATCHES) $(REH_SOURCES) scripts/eco_copy.py,)

$(REH_SRC)/design.json: $(REH_STAMPS)/src
	rm -rf $(REH_SRC)
	mkdir -p $(REH_SRC)
	cp -r rtl tb model tests design.json $(REH_SRC)/
	for patch in $(REH_PATCHES); do patch -p1 -s -d $(REH_SRC) < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/eco_copy.py $(REH_SRC)

REH_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(REH_SRC)/design.json"))["files"]))')

# synthesis of the copy with the release's script and settings, for sign-off's equivalence check
REH_SYNTH_DIR := $(abspath $(REH)/synth)
REH_NETLIST := $(REH_SYNTH_DIR)/$(DESIGN).v

$(REH_STAMPS)/synth: FORCE | $(REH_SRC)/design.json $(VIEW_FILES)
	$(call stamp,$(REH_RTL) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES),$(SYNTH_ENV) $(SYNTH_VERSION))

$(REH_NETLIST): $(REH_STAMPS)/synth
	@mkdir -p $(REH_SYNTH_DIR)
	rm -rf $(REH_SYNTH_DIR)/stages $(REH_SYNTH_DIR)/hints
	$(SYNTH_ENV) SYNTH_DIR=$(REH_SYNTH_DIR) RTL_FILES="$(abspath $(REH_RTL))" $(SYNTH_RUN) > $(REH_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(REH_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(REH_SYNTH_DIR)/results.txt

# the change on release 2.0's final database, then the flow's final reports and GDS of its result
REH_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/metal
REH_REPORTS := $(abspath $(REH))/reports

REH_EDITS := eco/rehearsal/scratch.tcl
# the spare cells that the edits join to the logic, which the own checks count apart
REH_SPARES_USED := spare_25_mux2_1 spare_25_sdfrtp_1 spare_25_nand2_1 spare_25_nor2_1 spare_25_a21o_1

$(REH_RESULTS)/6_final.def: $(FINAL_RESULTS)/6_final.def flow/metal_change.tcl flow/route_setup.tcl $(REH_EDITS)
	@mkdir -p $(REH_RESULTS) $(REH_REPORTS)
	NUM_CORES=$(ROUTE_CORES) METAL_ODB=$(FINAL_RESULTS)/6_final.odb METAL_OUT=$(REH_RESULTS)/6_1_fill.odb \
		METAL_REVISION=$(REH_REVISION) METAL_REPORTS=$(REH_REPORTS) METAL_EDITS=$(abspath $(REH_EDITS)) \
		METAL_CHAINS_LOG=$(ORDER_LOG) \
		$(PNR_RUN) flow/metal_change.tcl > $(REH_REPORTS)/metal.log 2>&1 || { tail -20 $(REH_REPORTS)/metal.log; exit 1; }
	cp $(FINAL_RESULTS)/5_route.sdc $(FINAL_RESULTS)/6_1_fill.sdc $(REH_RESULTS)/
	$(ROUTE_ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report do-gds
	@grep -E '^metal:|^scan chain|DRT-0199|ANT-000[12]' $(REH_REPORTS)/metal.log

$(REH_RESULTS)/6_final.gds: $(REH_RESULTS)/6_final.def

REH_FINAL_NETLIST := $(abspath $(REH)/netlist/final.v)

$(REH_FINAL_NETLIST): $(REH_RESULTS)/6_final.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(REH_RESULTS)/6_final.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/final_netlist.log 2>&1

.PHONY: rehearsal rehearsal-src rehearsal-synth rehearsal-units rehearsal-signoff rehearsal-clock-tree-check \
	rehearsal-scan-shift rehearsal-four-state rehearsal-check-floorplan rehearsal-equivalence
rehearsal-src: $(REH_SRC)/design.json
rehearsal-synth: $(REH_NETLIST)
rehearsal: $(REH_RESULTS)/6_final.gds $(REH_FINAL_NETLIST)

# the unit test of ahb_regs on the copy, which reads ID
rehearsal-units: $(REH_SRC)/design.json
	BUILD_DIR=$(abspath $(REH))/unit $(REH_SRC)/tests/unit/periphery/run.sh ahb_regs_tb

# Sign-off of the rehearsal and the project's own checks on its database: clock trees at ss with
# the run's parasitics, scan shift, the copy's four-state run, the placed-design check of the final
# layout and equivalence with the copy's RTL. Every one runs; the target fails if any failed.
REH_SIGNOFF_OUT := build/signoff-rehearsal

rehearsal-signoff: $(REH_RESULTS)/6_final.gds $(REH_FINAL_NETLIST) $(REH_NETLIST)
	@status=0; \
	signoff run signoff/$(DESIGN)_rehearsal.toml -j $(ROUTE_CORES) $(SIGNOFF_FLAGS) --out $(REH_SIGNOFF_OUT) || status=1; \
	for check in rehearsal-clock-tree-check rehearsal-scan-shift rehearsal-four-state rehearsal-check-floorplan rehearsal-equivalence; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

rehearsal-clock-tree-check rehearsal-scan-shift rehearsal-check-floorplan: export SPARES_USED = $(REH_SPARES_USED)

rehearsal-clock-tree-check: $(REH_RESULTS)/6_final.def
	$(call clock_tree_check,$<,$(REH_SIGNOFF_OUT),$(REH_REPORTS))

rehearsal-scan-shift: $(REH_FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(REH_FINAL_NETLIST) --report $(REH_REPORTS)/metal.log \
		--build $(REH)/scan_final

rehearsal-four-state: $(REH_FINAL_NETLIST) $(REH_SRC)/design.json
	SIM_RUN='$(SIM_RUN)' $(REH_SRC)/tests/four_state/run.sh --netlist $(REH_FINAL_NETLIST) --build $(REH)/four_state_final

rehearsal-check-floorplan: $(REH_RESULTS)/6_final.def
	$(call check_floorplan_final,$<,$(REH_REPORTS))

rehearsal-equivalence: $(REH_RESULTS)/6_final.def $(REH_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final EQ_RESULTS=$(REH_RESULTS) EQ_NAME=equivalence_rehearsal \
		EQ_HINTS=$(REH_SYNTH_DIR)/hints EQ_RTL="$(REH_RTL)" EQ_REPORT=$(REH_REPORTS)/equivalence.txt

# Setup slack at ss of the AHB read-data registers' inputs, on release 2.0 with its sign-off run's
# parasitics and on the rehearsal with its own: what a spare-cell change in the read path spends
READ_PINS = $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,ahb_regs.ahb_rdata\[$(bit)\]$$_DFFE_PP0P_/D)
READ_SLACK = VIEWS_THREADS=$(NUM_CORES) VIEWS_LEFS="$(PICTURE_LEFS)" VIEWS_SDC=$(abspath flow/murnau_csw.sdc) \
	VIEWS_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" PATHS_KIND=slack PATHS_PORT_DRIVERS=1 PATHS_PINS='$(READ_PINS)' \
	$(PNR_RUN) scripts/timing_paths.tcl

.PHONY: rehearsal-read-slack
rehearsal-read-slack: $(REH_RESULTS)/6_final.def scripts/timing_paths.tcl
	@mkdir -p $(REH_REPORTS)
	VIEWS_DEF=$(FINAL_RESULTS)/6_final.def VIEWS_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef \
		PATHS_REPORT=$(REH_REPORTS)/read_slack_release.txt $(READ_SLACK) > $(REH_REPORTS)/read_slack_release.log 2>&1 \
		|| { tail -20 $(REH_REPORTS)/read_slack_release.log; exit 1; }
	VIEWS_DEF=$(REH_RESULTS)/6_final.def VIEWS_SPEF=$(abspath $(REH_SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef \
		PATHS_REPORT=$(REH_REPORTS)/read_slack_rehearsal.txt $(READ_SLACK) > $(REH_REPORTS)/read_slack_rehearsal.log 2>&1 \
		|| { tail -20 $(REH_REPORTS)/read_slack_rehearsal.log; exit 1; }
	@paste $(REH_REPORTS)/read_slack_release.txt $(REH_REPORTS)/read_slack_rehearsal.txt | awk '{printf "%-40s %8s %8s\n", $$1, $$2, $$4}'
