DESIGN := murnau_csw
NUM_CORES ?= 4
# the outline (flow/outline_*.mk); any but the default builds in a folder of its own
DEFAULT_OUTLINE := 2120x1381
OUTLINE ?= $(DEFAULT_OUTLINE)
OUTLINE_SUFFIX := $(if $(filter-out $(DEFAULT_OUTLINE),$(OUTLINE)),-$(OUTLINE))
# The core clock's grade: 90 (11.111 ns, the specification's) or 100 (10.0 ns, which the constraints
# take from CORE_PERIOD_NS). Any but 90 builds in a folder of its own.
GRADE ?= 90
CORE_PERIOD_NS_100 := 10.0
ifneq ($(GRADE),90)
export CORE_PERIOD_NS := $(CORE_PERIOD_NS_$(GRADE))
GRADE_SUFFIX := -$(GRADE)mhz
endif
BUILD := build/flow$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)
# the sign-off configuration of the outline, whose feed points and die goal follow its floorplan
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_LAYOUT = -D flow=$(BUILD) -D layout=$(BUILD)/orfs/results/sky130hd/$(DESIGN)/eco/6_final
STAMPS := $(BUILD)/stamps
VIEWS := $(abspath $(BUILD)/views)
SYNTH_DIR := $(abspath $(BUILD)/synth)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
ORFS_HOME := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/base
# the final layout is the ECO stage's result
ECO_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/eco
FINAL_RESULTS := $(ECO_RESULTS)
REPORTS := $(abspath $(BUILD)/reports)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
comma := ,
space := $(subst ,, )

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEW_FILES := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef $(VIEWS)/$(sram).lib)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard flow/*.sdc) flow/scan_chains.tcl
FLOORPLAN_FILES := flow/config.mk flow/outline_$(OUTLINE).mk flow/revision_ties.tcl flow/macros.tcl flow/regions.tcl flow/groups.tcl flow/pins.tcl flow/taps.tcl \
	flow/power.tcl flow/power_macros.tcl flow/scan_swap.tcl flow/scan_chains.tcl flow/route_layers.tcl
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/scan_trace.tcl flow/scan_chains.tcl flow/scan_enable.tcl flow/sram_drivers.tcl \
	flow/tie_padding.tcl flow/spares.tcl flow/spares_fix.tcl flow/pins_release.tcl flow/pins_release_1_4.txt

include tools/tools.mk
include release-1.4.mk
include release-2.1.mk
-include grade.mk

.PHONY: all synth synth-units floorplan place cts grt route eco signoff ci-flow early check-floorplan check-floorplan-final check-floorplan-selftest clean FORCE \
	test-model test-units vectors-check signoff-function four-state four-state-selftest four-state-netlist \
	scan-shift scan-shift-selftest ci clock-tree-check clock-tree-selftest scan-shift-final four-state-final
.PHONY: views views-check views-selftest handoff-report tree-trial crossing-endpoints survivor-check survivor-selftest
.DEFAULT_GOAL := all
all: place

# a stamp holds the content hash of a stage's inputs and changes only with them
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); printf '%s\n' $(2); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

# run-time copies of the SRAM views
$(VIEWS)/%.lef: flow/macro_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/macro_views.py --lef $(SRAM_DIR)/lef/$*.lef $@ --gds $(SRAM_DIR)/gds/$*.gds

$(VIEWS)/%.lib: flow/macro_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/macro_views.py --lib $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib $@

# synthesis
SYNTH_ENV = DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(filter %.lib,$(VIEW_FILES))" MACRO_LEFS="$(filter %.lef,$(VIEW_FILES))" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	LAYER_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SIGNOFF_SDC_DIR=/opt/signoff SYNTH_SDC=$(abspath flow/murnau_csw.sdc) \
	RTL_FILES="$(abspath $(RTL_FILES))" CLOCK_GATE_CELL=sky130_fd_sc_hd__sdlclkp_1 \
	DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1"

$(STAMPS)/synth: FORCE | $(VIEW_FILES)
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(VIEW_FILES),$(SYNTH_ENV) $(SYNTH_VERSION) $(CORE_PERIOD_NS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(REPORTS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH_ENV) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(SYNTH_DIR)/results.txt | tee $(REPORTS)/synth_cells.txt

synth: $(NETLIST)

# cells and registers of each unit, from a synthesis that keeps the units apart (not for layout)
UNITS_DIR := $(abspath $(BUILD)/synth_units)

synth-units: $(STAMPS)/synth
	@mkdir -p $(UNITS_DIR) $(REPORTS)
	$(SYNTH_ENV) SYNTH_DIR=$(UNITS_DIR) SYNTH_KEEP_UNITS=1 $(SYNTH_RUN) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	$(UNIT_COUNTS) $(UNITS_DIR)/cells.txt | tee $(REPORTS)/unit_cells.txt

# layout stages in the stock flow, each restarting from the last one's database
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) OUTLINE=$(OUTLINE) \
	MURNAU_NETLIST=$(NETLIST) MURNAU_VIEWS=$(VIEWS) PDK_ROOT=$(PDK_ROOT)
DEF_OF = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > /dev/null

$(STAMPS)/floorplan: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOORPLAN_FILES) $(SDC_FILES) $(VIEW_FILES),$(NUM_CORES))

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath flow/murnau_csw_layout.sdc)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-2_1_floorplan
	echo "source $(abspath flow/murnau_csw_layout.sdc)" > $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call DEF_OF,2_floorplan)

floorplan: $(RESULTS)/2_floorplan.def

$(STAMPS)/place: FORCE | $(RESULTS)/2_floorplan.def
	$(call stamp,$(RESULTS)/2_floorplan.def $(STAMPS)/floorplan $(PLACE_FILES),$(NUM_CORES))

$(RESULTS)/3_place.def: $(STAMPS)/place
	$(ORFS) do-place
	$(call DEF_OF,3_place)

REPORT_ENV = REPORT_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEW_FILES))" \
	REPORT_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	REPORT_SDC=$(abspath flow/murnau_csw_func.sdc) REPORT_ROUTE_LAYERS=$(abspath flow/route_setup.tcl)
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(VIEW_FILES))

$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.def flow/report_placed.tcl flow/route_setup.tcl flow/route_adjust.tcl
	@mkdir -p $(REPORTS)
	$(REPORT_ENV) REPORT_DEF=$< REPORT_FILE=$@.part REPORT_PATHS=$(REPORTS)/place_paths.txt \
		REPORT_ELECTRICAL=$(REPORTS)/place_electrical.txt REPORT_SETUP=$(REPORTS)/place_check_setup.txt \
		REPORT_LEGALITY=$(REPORTS)/place_legality.txt \
		REPORT_CONGESTION=$(REPORTS)/place_congestion.rpt $(PNR_RUN) flow/report_placed.tcl > $(REPORTS)/place_report.log 2>&1
	grep -E '$(PNR_CONGESTION_LINES)' $(REPORTS)/place_report.log | tail -12 > $(REPORTS)/place_overflow.txt || true
	mv $@.part $@
	@head -8 $@
	@cat $(REPORTS)/place_overflow.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/place.png \
		openroad -no_splash -gui -exit flow/picture.tcl > $(REPORTS)/picture.log 2>&1 || echo "picture not drawn, see $(REPORTS)/picture.log"

place: $(RESULTS)/3_place.def $(REPORTS)/place_timing.txt

# Clock trees, routing and the final layout, each stage restarting from the last one's database.
# Routing takes its own thread count, so that a change of it leaves the placement as it is.
ROUTE_CORES ?= 8
ROUTE_ORFS = $(ORFS) NUM_CORES=$(ROUTE_CORES)
LAYOUT_STUB = printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath flow/murnau_csw_layout.sdc) >
CTS_FILES := flow/config.mk flow/clock_tree.tcl flow/core_tree.tcl flow/core_balance.tcl flow/clock_repair.tcl flow/tie_padding.tcl \
	flow/scan_order.tcl flow/scan_trace.tcl flow/scan_chains.tcl \
	tools/tools.mk $(SDC_FILES)
GRT_FILES := flow/config.mk flow/route_setup.tcl flow/route_layers.tcl flow/route_adjust.tcl flow/tie_padding.tcl flow/antennas.tcl
TIMING_ENV = $(REPORT_ENV) FAST_LIBS="$(FAST_LIB) $(filter %.lib,$(VIEW_FILES))" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

$(STAMPS)/cts: FORCE | $(RESULTS)/3_place.def
	$(call stamp,$(RESULTS)/3_place.def $(CTS_FILES),$(ROUTE_CORES) CORE_TREE=$(CORE_TREE))

$(RESULTS)/4_cts.def: $(STAMPS)/cts
	$(ROUTE_ORFS) do-cts
	$(LAYOUT_STUB) $(RESULTS)/4_cts.sdc
	$(call DEF_OF,4_cts)

$(STAMPS)/grt: FORCE | $(RESULTS)/4_cts.def
	$(call stamp,$(RESULTS)/4_cts.def $(GRT_FILES),$(ROUTE_CORES))

$(RESULTS)/5_1_grt.def: $(STAMPS)/grt
	$(ROUTE_ORFS) do-5_1_grt
	$(LAYOUT_STUB) $(RESULTS)/5_1_grt.sdc
	$(call DEF_OF,5_1_grt)

$(STAMPS)/detail: FORCE | $(RESULTS)/5_1_grt.def
	$(call stamp,$(RESULTS)/5_1_grt.def flow/config.mk,$(ROUTE_CORES))

$(RESULTS)/5_2_route.def: $(STAMPS)/detail
	$(ROUTE_ORFS) do-5_2_route
	$(call DEF_OF,5_2_route)

$(RESULTS)/6_final.def: $(RESULTS)/5_2_route.def
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ROUTE_ORFS) do-gds

# timing of a stage at both corners, with the tree's clocks
$(REPORTS)/%_timing.txt: $(RESULTS)/%.def flow/report_timing.tcl flow/stage_session.tcl
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/$*_paths.txt
	$(TIMING_ENV) TIMING_ODB=$(RESULTS)/$*.odb TIMING_STAGE=$* TIMING_FILE=$@.part TIMING_SPEF=$(REPORTS)/$*.spef TIMING_PATHS=$(REPORTS)/$*_paths.txt \
		$(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/$*_timing.log 2>&1 || { tail -20 $(REPORTS)/$*_timing.log; exit 1; }
	mv $@.part $@
	@cat $@

# the layout of the present sources; runs/routed-layout.png stays the picture of release 2.1's base layers
ROUTED_PICTURE := runs/baseline-layout.png

$(ROUTED_PICTURE): $(FINAL_RESULTS)/6_final.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/routed.png PICTURE_WIDTH=640 \
		openroad -no_splash -gui -exit flow/picture.tcl > $(REPORTS)/routed_picture.log 2>&1
	$(PYTHON_EXE) flow/shrink_picture.py $(REPORTS)/routed.png $@ \
		--comment "generated by make route (flow/picture.tcl, flow/shrink_picture.py) from the routed DEF"

# map of the tracks over capacity at global route, by tile
$(REPORTS)/5_1_grt_congestion.txt: $(RESULTS)/5_1_grt.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py $(ORFS_HOME)/reports/sky130hd/$(DESIGN)/base/congestion.rpt $< \
		--lef $(filter %.lef,$(VIEW_FILES)) --png $(REPORTS)/5_1_grt_congestion.png --table $@
	@head -8 $@

# A trial of the project's own clk_core tree (flow/core_tree.tcl, CORE_TREE=own) on the placed
# design, in a flow variant of its own: the tree stage and global routing (its overflow line), the
# clock-tree check at ss and the clock-pin slews at tt, both with placement parasitics of the tree. The adopted flow leaves the tree to the tree builder.
# Settings of the trial come from the environment (CORE_LEVELS, CORE_UPPER_CELL and others, see
# flow/core_tree.tcl); the record is runs/clock-trees.rst.
# TRIAL names the trial's flow variant, so that trials can run side by side
TRIAL ?= trial
TRIAL_RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/$(TRIAL)
TRIAL_REPORTS := $(REPORTS)/tree_$(TRIAL)
TT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

tree-trial: $(RESULTS)/3_place.def
	rm -rf $(TRIAL_RESULTS) $(TRIAL_REPORTS)
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(TRIAL_RESULTS)/
	CORE_TREE=own $(ROUTE_ORFS) FLOW_VARIANT=$(TRIAL) do-cts > $(TRIAL_REPORTS)/cts.log 2>&1 || { tail -20 $(TRIAL_REPORTS)/cts.log; exit 1; }
	@grep -h 'clk_core tree of our own' $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/$(TRIAL)/4_1_cts.log
	$(LAYOUT_STUB) $(TRIAL_RESULTS)/4_cts.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=$(TRIAL) do-5_1_grt > $(TRIAL_REPORTS)/grt.log 2>&1 || { tail -20 $(TRIAL_REPORTS)/grt.log; exit 1; }
	@grep -hE '$(PNR_CONGESTION_LINES)' $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/$(TRIAL)/5_1_grt.log | tail -1 | tee $(TRIAL_REPORTS)/grt_overflow.txt
	ODB_FILE=$(TRIAL_RESULTS)/4_cts.odb DEF_FILE=$(TRIAL_RESULTS)/4_cts.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	SLEW_LEFS="$(PICTURE_LEFS)" SLEW_LIBS="$(TT_LIB) $(filter %.lib,$(VIEW_FILES))" SLEW_DEF=$(TRIAL_RESULTS)/4_cts.def \
		SLEW_SDC=$(abspath flow/murnau_csw_func.sdc) SLEW_RC=$(PLATFORM_DIR)/setRC.tcl SLEW_LIMIT_NS=0.150 \
		SLEW_REPORT=$(TRIAL_REPORTS)/clock_pin_slew.txt openroad -no_splash -exit scripts/clock_pin_slew.tcl \
		> $(TRIAL_REPORTS)/clock_pin_slew.log 2>&1 || { tail -20 $(TRIAL_REPORTS)/clock_pin_slew.log; exit 1; }
	@cat $(TRIAL_REPORTS)/clock_pin_slew.txt
	POWER_LEFS="$(PICTURE_LEFS)" POWER_LIBS="$(TT_LIB) $(filter %.lib,$(VIEW_FILES))" POWER_DEF=$(TRIAL_RESULTS)/4_cts.def \
		POWER_SDC=$(abspath flow/murnau_csw_func.sdc) POWER_RC=$(PLATFORM_DIR)/setRC.tcl POWER_REPORT=$(TRIAL_REPORTS)/tree_power.txt \
		openroad -no_splash -exit scripts/tree_power.tcl > $(TRIAL_REPORTS)/tree_power.log 2>&1 || { tail -20 $(TRIAL_REPORTS)/tree_power.log; exit 1; }
	@cat $(TRIAL_REPORTS)/tree_power.txt
	TREE_LEFS="$(PICTURE_LEFS)" TREE_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" TREE_DEF=$(TRIAL_RESULTS)/4_cts.def \
		TREE_SDC=$(abspath flow/murnau_csw_func.sdc) TREE_RC=$(PLATFORM_DIR)/setRC.tcl TREE_CORNER=$(TREE_CORNER) \
		TREE_REPORT=$(TRIAL_REPORTS)/clock_tree.txt openroad -no_splash -exit scripts/clock_tree_check.tcl \
		> $(TRIAL_REPORTS)/clock_tree.log 2>&1 || { cat $(TRIAL_REPORTS)/clock_tree.txt 2>/dev/null || tail -20 $(TRIAL_REPORTS)/clock_tree.log; exit 1; }
	@cat $(TRIAL_REPORTS)/clock_tree.txt

cts: $(RESULTS)/4_cts.def $(REPORTS)/4_cts_timing.txt
grt: cts $(RESULTS)/5_1_grt.def $(REPORTS)/5_1_grt_timing.txt $(REPORTS)/5_1_grt_congestion.txt
route: grt $(RESULTS)/6_final.gds $(REPORTS)/6_final_timing.txt eco $(ROUTED_PICTURE)

# ECO stage on the routed database: repair of what the routed timing and electrical checks left,
# on sign-off's parasitics where ECO_SIGNOFF names a sign-off run's folder, with new and resized
# cells alone placed and their nets routed again, then the final reports and the GDS of the result
# The ECO reads sign-off's parasitics of the routed design, from a sign-off run of its slack and
# electrical checks alone; that run fails on what the ECO is there to mend, so only its
# parasitics are required.
ECO_SIGNOFF ?= build/signoff-pre-eco$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)

$(ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_CORES) --only slack,electrical \
		-D flow=$(BUILD) -D layout=$(BUILD)/orfs/results/sky130hd/$(DESIGN)/base/6_final --out $(ECO_SIGNOFF) || true
	@test -s $(ECO_SIGNOFF)/parasitics/ff_n40C_1v95.spef && test -s $@

ECO_ENV = $(TIMING_ENV) NUM_CORES=$(ROUTE_CORES) ECO_ODB=$(RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	ECO_SDC=$(abspath flow/murnau_csw_layout.sdc) ECO_SLOW_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" \
	ECO_FAST_LIBS="$(FAST_LIB) $(filter %.lib,$(VIEW_FILES))" ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
	ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_REPORTS=$(REPORTS)/eco \
	ECO_RCX_MAX=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	ECO_SPEF_SLOW=$(if $(ECO_SIGNOFF),$(abspath $(ECO_SIGNOFF))/parasitics/ss_100C_1v60.spef) \
	ECO_SPEF_FAST=$(if $(ECO_SIGNOFF),$(abspath $(ECO_SIGNOFF))/parasitics/ff_n40C_1v95.spef) \
	SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) \
	FILL_CELLS="$(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)"
SETUP_SLACK_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/config.mk)
ECO_HOLD_SLACK_MARGIN = $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN = //p' flow/config.mk)

# Clock pins above this slew at typical before the ECO get a stronger driver (sign-off's limit is 150 ps)
ECO_CLOCK_SLEW_NS = 0.140
$(ECO_RESULTS)/6_final.def: $(RESULTS)/6_final.def $(ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef flow/eco.tcl flow/route_setup.tcl flow/config.mk \
		flow/core_balance.tcl scripts/clock_pin_slew.tcl
	@mkdir -p $(ECO_RESULTS) $(REPORTS)/eco
	$(if $(ECO_SIGNOFF),SLEW_LEFS="$(PICTURE_LEFS)" SLEW_LIBS="$(TT_LIB) $(filter %.lib,$(VIEW_FILES))" SLEW_DEF=$(RESULTS)/6_final.def \
		SLEW_SDC=$(abspath flow/murnau_csw_func.sdc) SLEW_RC=$(PLATFORM_DIR)/setRC.tcl SLEW_LIMIT_NS=$(ECO_CLOCK_SLEW_NS) \
		SLEW_SPEF=$(abspath $(ECO_SIGNOFF))/parasitics/tt_025C_1v80.spef SLEW_DRIVERS=$(REPORTS)/eco/clock_slew_drivers.txt \
		SLEW_REPORT=$(REPORTS)/eco/clock_pin_slew_before.txt openroad -no_splash -exit scripts/clock_pin_slew.tcl \
		> $(REPORTS)/eco/clock_pin_slew_before.log 2>&1 || { tail -20 $(REPORTS)/eco/clock_pin_slew_before.log; exit 1; })
	$(ECO_ENV) $(if $(ECO_SIGNOFF),ECO_CLOCK_SLEW_DRIVERS=$(REPORTS)/eco/clock_slew_drivers.txt) $(PNR_RUN) flow/eco.tcl > $(REPORTS)/eco/eco.log 2>&1 || { tail -20 $(REPORTS)/eco/eco.log; exit 1; }
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@grep -E '$(PNR_ECO_LINES)' $(REPORTS)/eco/eco.log | tail -4

$(REPORTS)/eco_timing.txt: $(ECO_RESULTS)/6_final.def flow/report_timing.tcl flow/stage_session.tcl
	$(TIMING_ENV) TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_STAGE=6_final TIMING_FILE=$@.part TIMING_SPEF=$(REPORTS)/eco.spef \
		TIMING_PATHS=$(REPORTS)/eco_paths.txt $(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/eco_timing.log 2>&1 \
		|| { tail -20 $(REPORTS)/eco_timing.log; exit 1; }
	mv $@.part $@
	@cat $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def

eco: $(ECO_RESULTS)/6_final.gds $(REPORTS)/eco_timing.txt

# The sign-off run on the routed design, both modes and every corner, and then the project's own
# checks of the routed design: clock trees at ss with the sign-off run's parasitics, scan shift,
# four-state run and equivalence with the RTL on the final netlist, and the placed-design check of
# the final layout. The 100 MHz grade's function checks follow (the bench and both netlists with the
# core clock at 10.0 ns), then releases 2.1 and 1.4 rebuilt from their commits with their views
# compared. Release 2.1's final layout is built first, since the frozen table starts there. Every
# one runs; the target fails if any failed.
SIGNOFF_OUT := build/signoff-routed$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)
# SIGNOFF_FLAGS passes options to the sign-off run, such as --record after a change that moves its figures
SIGNOFF_FLAGS ?=
FINAL_NETLIST := $(abspath $(BUILD)/netlist/final.v)
TREE_CORNER := ss_100C_1v60

$(FINAL_NETLIST): $(FINAL_RESULTS)/6_final.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(FINAL_RESULTS)/6_final.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/final_netlist.log 2>&1

signoff: $(FINAL_RESULTS)/6_final.gds $(FINAL_NETLIST) views $(R21_FINAL).def
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_CORES) $(SIGNOFF_LAYOUT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in clock-tree-check scan-shift-final four-state-final check-floorplan check-floorplan-final release-compare equivalence-final \
		grade-100-netlists release-2.1-views release-1.4-views; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The 100 MHz grade's function checks: sign-off's bench on the RTL with the core clock at 10.0 ns,
# and with the netlists of the 90 MHz layout (gatesim) after make signoff
GRADE_100_DESIGN := build/grade-100mhz/design.json

$(GRADE_100_DESIGN): design.json scripts/design_grade.py
	$(PYTHON) scripts/design_grade.py design.json $@ --clock clk_core --period $(CORE_PERIOD_NS_100)

.PHONY: grade-100-function grade-100-netlists
grade-100-function: $(GRADE_100_DESIGN)
	signoff run signoff/$(DESIGN)_100mhz.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff-100mhz-function

# every run of the bench, sign-off's and the long ones, on the RTL at both core periods
.PHONY: bench-grades
bench-grades:
	BENCH_PERIOD_NS=11.111 BENCH_BUILD=build/bench-90mhz tests/run_bench.sh all
	BENCH_PERIOD_NS=$(CORE_PERIOD_NS_100) BENCH_BUILD=build/bench-100mhz tests/run_bench.sh all

grade-100-netlists: $(GRADE_100_DESIGN) $(FINAL_RESULTS)/6_final.gds
	signoff run signoff/$(DESIGN)_100mhz.toml -j $(ROUTE_CORES) $(SIGNOFF_LAYOUT) --only lock,design,bench,gatesim \
		--out build/signoff-100mhz-netlists

# the clock-tree check of a final layout ($(1)) with a sign-off run's parasitics ($(2)), reported in $(3)
define clock_tree_check
	@mkdir -p $(3)
	TREE_LEFS="$(PICTURE_LEFS)" TREE_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" TREE_DEF=$(1) \
		TREE_SDC=$(abspath flow/murnau_csw_func.sdc) TREE_RC=$(PLATFORM_DIR)/setRC.tcl TREE_CORNER=$(TREE_CORNER) \
		TREE_SPEF=$(abspath $(2))/parasitics/$(TREE_CORNER).spef TREE_REPORT=$(3)/clock_tree.txt \
		openroad -no_splash -exit scripts/clock_tree_check.tcl > $(3)/clock_tree.log 2>&1 \
		|| { cat $(3)/clock_tree.txt 2>/dev/null || tail -20 $(3)/clock_tree.log; exit 1; }
	@cat $(3)/clock_tree.txt
endef

clock-tree-check: $(FINAL_RESULTS)/6_final.def
	$(call clock_tree_check,$<,$(SIGNOFF_OUT),$(REPORTS))

# the clock-tree check refusing bad inputs: late sinks, a missing design, a clock net without parasitics
clock-tree-selftest: $(FINAL_RESULTS)/6_final.def
	@mkdir -p $(REPORTS)/clock_tree_selftest
	TREE_LEFS="$(PICTURE_LEFS)" TREE_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" TREE_DEF=$< \
		TREE_SDC=$(abspath flow/murnau_csw_func.sdc) TREE_RC=$(PLATFORM_DIR)/setRC.tcl TREE_CORNER=$(TREE_CORNER) \
		TREE_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(TREE_CORNER).spef \
		scripts/clock_tree_selftest.sh $(abspath $(REPORTS))/clock_tree_selftest

# the chains as the tree step ordered them again
ORDER_LOG := $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/base/4_1_cts.log

scan-shift-final: $(FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(FINAL_NETLIST) --report $(ORDER_LOG) --build $(BUILD)/scan_final

four-state-final: $(FINAL_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/four_state/run.sh --netlist $(FINAL_NETLIST) --build $(BUILD)/four_state_final

# the endpoints that each crossing bound of the SDC covers in the final layout, by mode, against the
# specification's crossing table (runs/constraints.rst)
crossing-endpoints: $(FINAL_RESULTS)/6_final.def
	@mkdir -p $(REPORTS)
	for mode in func shift; do \
		CROSSING_LEFS="$(PICTURE_LEFS)" CROSSING_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" CROSSING_DEF=$< \
			CROSSING_SDC=$(abspath flow/murnau_csw_$$mode.sdc) CROSSING_REPORT=$(REPORTS)/crossing_endpoints_$$mode.txt \
			CROSSING_THREADS=$(NUM_CORES) openroad -no_splash -exit scripts/crossing_endpoints.tcl \
			> $(REPORTS)/crossing_endpoints_$$mode.log 2>&1 || { tail -20 $(REPORTS)/crossing_endpoints_$$mode.log; exit 1; }; \
		tail -1 $(REPORTS)/crossing_endpoints_$$mode.txt; \
	done

# Hand-off views of the routed design in $(VIEWS_OUT): GDS, netlist, SPEF, Liberty and SDC of
# each mode, and the abstract. Each timing view is written in a session of its own with one corner loaded, from its
# own extraction and without the port drivers. Shift views are written at the corners that time
# the chip's scan paths, ss for setup and ff for hold.
VIEWS_OUT := $(abspath $(BUILD)/views_out)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
RC_RULES_ss_100C_1v60 := max
RC_RULES_tt_025C_1v80 := nom
RC_RULES_ff_n40C_1v95 := min
CORNER_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN)_func_$(corner).lib) \
	$(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN)_shift_$(corner).lib)
VIEW_SDCS := $(VIEWS_OUT)/$(DESIGN)_func.sdc $(VIEWS_OUT)/$(DESIGN)_shift.sdc
SPARE_MAP := $(VIEWS_OUT)/$(DESIGN)_spares.csv
HANDOFF_FILES := $(VIEWS_OUT)/$(DESIGN).gds $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN).lef $(SPARE_MAP) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN).$(corner).spef) $(TIMING_VIEWS) $(VIEW_SDCS)
VIEWS_NOTE = written by make views from the routed design
RESET_PORTS := rst_core_n rst_rx_n rst_tx_n hresetn rst_pt_n
VIEWS_ENV = VIEWS_THREADS=$(NUM_CORES) VIEWS_LEFS="$(PICTURE_LEFS)" VIEWS_DEF=$(FINAL_RESULTS)/6_final.def \
	VIEWS_SDC=$(abspath flow/murnau_csw.sdc) VIEWS_RESETS="$(RESET_PORTS)"
TIMING_VIEW_INPUTS := $(FINAL_RESULTS)/6_final.def flow/views_timing.tcl flow/murnau_csw.sdc flow/scan_chains.tcl flow/views_post.py

# extraction as sign-off extracts, with the kit's rules of the corner
$(VIEWS_OUT)/$(DESIGN).%.spef: $(FINAL_RESULTS)/6_final.def flow/views_extract.tcl | $(VIEW_FILES)
	@mkdir -p $(@D)/raw
	$(VIEWS_ENV) VIEWS_SPEF=$@ VIEWS_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_RULES_$*).calibre \
		openroad -no_splash -exit flow/views_extract.tcl > $(VIEWS_OUT)/extract_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/extract_$*.log; exit 1; }

define timing_view
$(VIEWS_OUT)/$(DESIGN)_$(1)_%.lib: $(VIEWS_OUT)/$(DESIGN).%.spef $(TIMING_VIEW_INPUTS) | $(VIEW_FILES)
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$$* VIEWS_LIBS="$$(call CORNER_LIB,$$*) $(filter %.lib,$(VIEW_FILES))" \
		VIEWS_SPEF=$$< VIEWS_FIGURES=$(VIEWS_OUT)/$(1)_$$*.txt VIEWS_LIB=$(VIEWS_OUT)/raw/$(1)_$$*.lib \
		$(PNR_RUN) flow/views_timing.tcl > $(VIEWS_OUT)/$(1)_$$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/$(1)_$$*.log; exit 1; }
	$(PYTHON_EXE) flow/views_post.py lib $(VIEWS_OUT)/raw/$(1)_$$*.lib $$@ --note "$(VIEWS_NOTE) (flow/views_timing.tcl): $(1) mode, $$*"
endef
$(eval $(call timing_view,func))
$(eval $(call timing_view,shift))

$(VIEWS_OUT)/$(DESIGN)_%.sdc: flow/views_sdc.tcl flow/murnau_csw.sdc flow/scan_chains.tcl $(TIMING_VIEWS)
	tclsh flow/views_sdc.tcl $(abspath flow/murnau_csw.sdc) $* $@ \
		"generated by make views (flow/views_sdc.tcl) from the project's constraints, $* mode" \
		$(foreach corner,$(if $(filter shift,$*),$(SHIFT_VIEW_CORNERS),$(VIEW_CORNERS)),$(VIEWS_OUT)/$*_$(corner).txt)

$(VIEWS_OUT)/$(DESIGN).lef: $(FINAL_RESULTS)/6_final.def flow/views_abstract.tcl flow/views_post.py | $(VIEW_FILES)
	@mkdir -p $(@D)/raw
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_OUT)/raw/$(DESIGN).lef \
		$(PNR_RUN) flow/views_abstract.tcl > $(VIEWS_OUT)/abstract.log 2>&1 || { tail -20 $(VIEWS_OUT)/abstract.log; exit 1; }
	$(PYTHON_EXE) flow/views_post.py lef $(VIEWS_OUT)/raw/$(DESIGN).lef $@ --note "$(VIEWS_NOTE) (flow/views_abstract.tcl)"

$(VIEWS_OUT)/$(DESIGN).gds: $(FINAL_RESULTS)/6_final.gds flow/views_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/views_gds.py $< $@ --top $(DESIGN) $(foreach sram,$(SRAMS),--macro $(sram)) | tee $(VIEWS_OUT)/gds.txt

# the spare cells of the final layout, for later metal-only changes
$(SPARE_MAP): $(FINAL_RESULTS)/6_final.def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_map.py $< --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef -o $@ $(SPARE_MAP_FLAGS) | tail -3

# For each spare group, the nearest leaf of each clock that no clock gate but the core clock's
# root gate stops, where a spare flop's clock is taken from, and the net that feeds that leaf
SPARE_LEAVES := $(REPORTS)/spare_leaves.csv

.PHONY: spare-leaves
spare-leaves: $(FINAL_RESULTS)/6_final.def scripts/spare_leaves.tcl
	@mkdir -p $(REPORTS)
	LEAVES_LEFS="$(PICTURE_LEFS)" LEAVES_DEF=$< LEAVES_CSV=$(SPARE_LEAVES) openroad -no_splash -exit scripts/spare_leaves.tcl \
		> $(REPORTS)/spare_leaves.log 2>&1 || { tail -20 $(REPORTS)/spare_leaves.log; exit 1; }
	@grep -E 'ungated leaves|groups, nearest' $(REPORTS)/spare_leaves.log

$(VIEWS_OUT)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# The abstract is read back with the interface's pins, and a top of each timing view is timed with
# the standalone SDC, which must give the block's own port slack again.
VIEWS_CHECK = $(PYTHON_EXE) scripts/views_check.py --interface doc/interface.rst --lef $(VIEWS_OUT)/$(DESIGN).lef \
	--tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --sdc-dir $(VIEWS_OUT) --corners $(VIEW_CORNERS) \
	--shift-corners $(SHIFT_VIEW_CORNERS) --resets $(RESET_PORTS)

# The layout of the present sources is no release, so its views stay in the build. views/ holds
# release 2.1's, which is handed off, and views/release-2.0 and views/release-1.4 the earlier ones;
# make release-2.1-views and release-1.4-views hold them to their rebuilds. VIEWS_DIR names a
# folder where the Liberty, the abstract and the spare map are copied.
VIEWS_DIR ?=
SPARE_MAP_FLAGS ?=

views: $(HANDOFF_FILES)
	$(VIEWS_CHECK) --libs $(VIEWS_OUT) --work $(VIEWS_OUT)/check --report $(VIEWS_OUT)/check.txt
	$(if $(VIEWS_DIR),mkdir -p $(VIEWS_DIR) && cp $(VIEWS_OUT)/$(DESIGN).lef $(TIMING_VIEWS) $(SPARE_MAP) $(VIEWS_DIR)/)

views-check: $(HANDOFF_FILES)
	$(VIEWS_CHECK) --libs $(VIEWS_OUT) --work $(VIEWS_OUT)/check --report $(VIEWS_OUT)/check.txt

views-selftest: $(HANDOFF_FILES)
	$(VIEWS_CHECK) --libs $(VIEWS_OUT) --work $(VIEWS_OUT)/selftest --selftest

# The worst path from each reset pin to its bound in func mode at ss, timed as the views are, for
# the present layout and for release 1.4 as make release-1.4 rebuilds it, then each pin's removal
# checks at ff in func and in shift, without the port drivers as the views time them
RESET_CORNER := ss_100C_1v60
R14_VIEWS_OUT = $(abspath $(R14_SRC))/build/eco1/views_out
RESET_PATHS_ENV = $(VIEWS_ENV) VIEWS_LIBS="$(call CORNER_LIB,$(RESET_CORNER)) $(filter %.lib,$(VIEW_FILES))"

$(REPORTS)/reset_paths.txt: $(VIEWS_OUT)/$(DESIGN).$(RESET_CORNER).spef scripts/timing_paths.tcl flow/murnau_csw.sdc
	@mkdir -p $(@D)
	$(RESET_PATHS_ENV) VIEWS_SPEF=$< PATHS_KIND=resets PATHS_REPORT=$@ \
		$(PNR_RUN) scripts/timing_paths.tcl > $(REPORTS)/reset_paths.log 2>&1 || { tail -20 $(REPORTS)/reset_paths.log; exit 1; }

$(REPORTS)/reset_paths_1.4.txt: $(R14_FINAL).def scripts/timing_paths.tcl
	@mkdir -p $(@D)
	$(RESET_PATHS_ENV) VIEWS_DEF=$(abspath $(R14_FINAL)).def VIEWS_SDC=$(abspath $(R14_SRC))/flow/murnau_csw.sdc \
		VIEWS_SPEF=$(R14_VIEWS_OUT)/$(DESIGN).$(RESET_CORNER).spef PATHS_KIND=resets PATHS_REPORT=$@ \
		$(PNR_RUN) scripts/timing_paths.tcl > $(REPORTS)/reset_paths_1.4.log 2>&1 || { tail -20 $(REPORTS)/reset_paths_1.4.log; exit 1; }

$(REPORTS)/reset_removal_%.txt: $(VIEWS_OUT)/$(DESIGN).ff_n40C_1v95.spef scripts/timing_paths.tcl flow/murnau_csw.sdc
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_LIBS="$(call CORNER_LIB,ff_n40C_1v95) $(filter %.lib,$(VIEW_FILES))" PATHS_MODE=$* \
		VIEWS_SPEF=$< PATHS_KIND=removal PATHS_REPORT=$@ \
		$(PNR_RUN) scripts/timing_paths.tcl > $(REPORTS)/reset_removal_$*.log 2>&1 || { tail -20 $(REPORTS)/reset_removal_$*.log; exit 1; }

.PHONY: reset-paths
reset-paths: $(REPORTS)/reset_paths.txt $(REPORTS)/reset_paths_1.4.txt $(REPORTS)/reset_removal_func.txt $(REPORTS)/reset_removal_shift.txt
	@grep -H -E '^(Startpoint|Endpoint)|slack|endpoints|no removal' $^

# excerpts of the views' sessions and of the sign-off run for the records, named by their runs:
# make handoff-report LAYOUT_RUN=d4 SIGNOFF_RUN=so2
handoff-report: $(TIMING_VIEWS)
	@test -n "$(LAYOUT_RUN)" -a -n "$(SIGNOFF_RUN)" || { echo "handoff-report: name LAYOUT_RUN and SIGNOFF_RUN"; exit 1; }
	$(PYTHON_EXE) scripts/handoff_report.py --views $(VIEWS_OUT) --signoff $(SIGNOFF_OUT) \
		--clock-tree $(REPORTS)/clock_tree.txt --layout-run $(LAYOUT_RUN) --signoff-run $(SIGNOFF_RUN) \
		--shift-corners $(SHIFT_VIEW_CORNERS) --out runs/handoff.rst

# constraints and taps of the placed design against the specification's limits
early: $(RESULTS)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) -D flow=$(BUILD) --early $(RESULTS)/3_place.def --out build/signoff-early

# CI: the flow to detailed placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-flow: place
	@! grep -h 'FAIL' $(REPORTS)/place_legality.txt
	@! grep -i 'unconstrained endpoint' $(REPORTS)/place_check_setup.txt
	@! grep -hE 'STA-0(3[0-9][0-9])\]|matches nothing|not found' $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/base/*.log $(REPORTS)/place_report.log
	@echo "ci-flow: placed, constrained, macros legal, supplies connected"

# the placed-design check, and a flipped macro, a spare input and a revision bit off their ties that it must refuse
CHECK_ENV = CHECK_CONFIG="flow/config.mk flow/outline_$(OUTLINE).mk" CHECK_SCAN_CHAINS=flow/scan_chains.tcl CHECK_LEFS="$(PICTURE_LEFS)"
CHECK_RUN = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.def
	@mkdir -p $(REPORTS)
	$(CHECK_ENV) CHECK_DEF=$< CHECK_REPORT=$(REPORTS)/check_floorplan.txt $(CHECK_RUN) > $(REPORTS)/check_floorplan.log 2>&1 \
		|| { cat $(REPORTS)/check_floorplan.txt 2>/dev/null || tail -20 $(REPORTS)/check_floorplan.log; exit 1; }
	@cat $(REPORTS)/check_floorplan.txt

# The same check on the final layout: the spare groups, the chains as the tree's scan order left
# them, pins and macros. Utilization and the SRAM drivers' distances are bounds of the placement
# and are only reported here, since the trees and repair add cells after it.
define check_floorplan_final
	@mkdir -p $(2)
	$(CHECK_ENV) CHECK_STAGE=final CHECK_DEF=$(1) CHECK_REPORT=$(2)/check_floorplan_final.txt $(CHECK_RUN) \
		> $(2)/check_floorplan_final.log 2>&1 \
		|| { cat $(2)/check_floorplan_final.txt 2>/dev/null || tail -20 $(2)/check_floorplan_final.log; exit 1; }
	@cat $(2)/check_floorplan_final.txt
endef

check-floorplan-final: $(FINAL_RESULTS)/6_final.def
	$(call check_floorplan_final,$<,$(REPORTS))

check-floorplan-selftest: $(RESULTS)/3_place.def
	@mkdir -p $(REPORTS)/selftest
	$(PYTHON_EXE) flow/flip_macro.py $< $(REPORTS)/selftest/flipped.def dly0.ram
	@if $(CHECK_ENV) CHECK_DEF=$(REPORTS)/selftest/flipped.def CHECK_REPORT=$(REPORTS)/selftest/flipped.txt \
		$(CHECK_RUN) > $(REPORTS)/selftest/flipped.log 2>&1; then \
		echo "check-floorplan passed a layout with dly0.ram flipped"; exit 1; fi
	@grep -q '^MISS  dly0.ram read-data edge faces the band' $(REPORTS)/selftest/flipped.txt \
		|| { echo "check-floorplan failed the flipped layout for another reason"; cat $(REPORTS)/selftest/flipped.txt; exit 1; }
	@grep '^MISS' $(REPORTS)/selftest/flipped.txt
	@echo "check-floorplan refused the flipped macro, as it must"
	$(PYTHON_EXE) flow/cut_spares.py $< $(REPORTS)/selftest/cut.def --cut-input spare_00_nand2_1/A
	@if $(CHECK_ENV) CHECK_DEF=$(REPORTS)/selftest/cut.def CHECK_REPORT=$(REPORTS)/selftest/cut.txt \
		$(CHECK_RUN) > $(REPORTS)/selftest/cut.log 2>&1; then \
		echo "check-floorplan passed a layout with a spare input off its tie"; exit 1; fi
	@grep -q "^MISS  every spare input on its group's tie net" $(REPORTS)/selftest/cut.txt \
		|| { echo "check-floorplan failed the cut spare for another reason"; cat $(REPORTS)/selftest/cut.txt; exit 1; }
	@grep '^MISS' $(REPORTS)/selftest/cut.txt
	@echo "check-floorplan refused the spare input off its tie, as it must"
	$(PYTHON_EXE) flow/cut_spares.py $< $(REPORTS)/selftest/revision.def --cut-input "ahb_regs.revision.bits\[5\].tie/HI"
	@if $(CHECK_ENV) CHECK_DEF=$(REPORTS)/selftest/revision.def CHECK_REPORT=$(REPORTS)/selftest/revision.txt \
		$(CHECK_RUN) > $(REPORTS)/selftest/revision.log 2>&1; then \
		echo "check-floorplan passed a layout with a revision bit off its tie"; exit 1; fi
	@grep -q "^MISS  eight revision tie cells" $(REPORTS)/selftest/revision.txt \
		|| { echo "check-floorplan failed the cut revision bit for another reason"; cat $(REPORTS)/selftest/revision.txt; exit 1; }
	@echo "check-floorplan refused the revision bit off its tie, as it must"

# model, unit tests and vectors
PYTHON ?= python3

test-model:
	$(PYTHON) -B -m pytest tests/model -q -p no:cacheprovider

test-units:
	tests/unit/fft32/run.sh
	tests/unit/core/run.sh $(abspath build/unit/core)
	BUILD_DIR=$(abspath build/unit/periphery) tests/unit/periphery/run.sh

vectors-check:
	$(PYTHON) -B model/vectors.py --check

# sign-off's function checks on the RTL and the testbench
signoff-function:
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-function

# four-state run after reset, on the RTL and on the placed netlist
PLACED_NETLIST := $(abspath $(BUILD)/netlist/placed.v)
STITCH_LOG := $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/base/3_1_place_gp_skip_io.log

$(PLACED_NETLIST): $(RESULTS)/3_place.def
	@mkdir -p $(@D)
	NETLIST_ODB=$(RESULTS)/3_place.odb NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/netlist.log 2>&1

four-state:
	SIM_RUN='$(SIM_RUN)' tests/four_state/run.sh --build $(BUILD)/four_state

four-state-selftest:
	SIM_RUN='$(SIM_RUN)' tests/four_state/run.sh --build $(BUILD)/four_state --selftest

four-state-netlist: $(PLACED_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/four_state/run.sh --netlist $(PLACED_NETLIST) --build $(BUILD)/four_state_netlist

# scan shift through every stitched chain, and a broken chain that it must refuse
scan-shift: $(PLACED_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(PLACED_NETLIST) --report $(STITCH_LOG) --build $(BUILD)/scan

scan-shift-selftest: $(PLACED_NETLIST)
	SIM_RUN='$(SIM_RUN)' tests/scan/run.sh $(PLACED_NETLIST) --report $(STITCH_LOG) --build $(BUILD)/scan --selftest

# the bench on the RTL and on a copy with the root gate's enable register lacking its reset, compared
# at every output port run by run; the selftest plants a difference at scan_out[0] that no check reads
survivor-check:
	SURVIVOR_BUILD=$(abspath build/survivor) tests/survivor/run.sh

survivor-selftest:
	SURVIVOR_BUILD=$(abspath build/survivor) tests/survivor/run.sh --selftest

# the README's test command
ci: test-model vectors-check test-units signoff-function grade-100-function ci-flow equivalence early check-floorplan \
	check-floorplan-selftest four-state four-state-selftest four-state-netlist scan-shift scan-shift-selftest
	@echo "ci: every check passed"

FORCE:

clean:
	rm -rf $(BUILD)


# Planted faults of the clip logic (tests/faults/clip/*.patch), none of which sign-off's draw of
# mutants reached when the flags were added: each must make the clip run of the bench fail.
CLIP_FAULTS := $(sort $(wildcard tests/faults/clip/*.patch))
CLIP_FAULTS_BUILD := build/faults/clip

.PHONY: clip-faults
clip-faults:
	@mkdir -p $(CLIP_FAULTS_BUILD)
	@printf '%s\n' $(CLIP_FAULTS) | xargs -P 4 -I{} sh -c 'name=$$(basename {} .patch); \
		BENCH_RTL_PATCH=$(abspath .)/{} BENCH_BUILD=$(CLIP_FAULTS_BUILD)/$$name tests/run_bench.sh "+test=gap,full,clip" \
		> $(CLIP_FAULTS_BUILD)/$$name.txt 2>&1; echo "$$name exit $$?" >> $(CLIP_FAULTS_BUILD)/$$name.txt'
	@status=0; for patch in $(CLIP_FAULTS); do \
		name=$$(basename $$patch .patch); \
		if grep -q "^$$name exit 0" $(CLIP_FAULTS_BUILD)/$$name.txt; then echo "survived  $$name"; status=1; \
		elif grep -q "^FAIL  test=gap,full,clip" $(CLIP_FAULTS_BUILD)/$$name.txt; then \
			echo "caught    $$name: $$(grep -m 1 '^      ERROR' $(CLIP_FAULTS_BUILD)/$$name.txt | sed 's/^ *//')"; \
		else echo "no verdict $$name (build or run failed, see $(CLIP_FAULTS_BUILD)/$$name.txt)"; status=1; fi; \
	done; exit $$status

# Planted faults of the restart count (tests/faults/restarts/*.patch). Every fault goes on a fresh
# copy of the sources, and the copy's unit test of ahb_regs and the bench's restart run both run on
# it. A run that ends without its own failure report, such as a build failure, a crash or a
# time-out, leaves the fault without a verdict.
RESTART_FAULTS := $(sort $(wildcard tests/faults/restarts/*.patch))
RESTART_FAULTS_BUILD := build/faults-restarts
RESTART_FAULTS_JOBS ?= 1

.PHONY: restart-faults
restart-faults:
	@mkdir -p $(RESTART_FAULTS_BUILD)
	@printf '%s\n' $(RESTART_FAULTS) | xargs -P $(RESTART_FAULTS_JOBS) -I{} sh -c 'name=$$(basename {} .patch); \
		folder=$(RESTART_FAULTS_BUILD)/$$name; rm -rf $$folder; mkdir -p $$folder/src; \
		cp -r rtl tb model tests design.json $$folder/src/; \
		patch -p1 -s -d $$folder/src < {} > $$folder/copy.txt 2>&1 || exit 1; \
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
