# Path classes of a stage at ss (setup, recovery) and ff (hold, removal): 4_cts and 5_1_grt with
# the stage's own parasitics, 6_final extracted. Another layout's database is named by
# CLASSES_ODB, with CLASSES_OUT for its reports.
CLASSES_STAGE ?= 5_1_grt
CLASSES_ODB ?= $(RESULTS)/$(CLASSES_STAGE).odb
CLASSES_OUT ?= $(REPORTS)/classes_$(CLASSES_STAGE)
CLASSES_GATE_CELLS ?= sky130_fd_sc_hd__sdlclkp_*
CLASSES_ENV = $(TIMING_ENV) TIMING_ODB=$(abspath $(CLASSES_ODB)) TIMING_STAGE=$(CLASSES_STAGE) \
	TIMING_SPEF=$(abspath $(CLASSES_OUT))/$(CLASSES_STAGE).spef CLASSES_THREADS=$(NUM_CORES) \
	CLASSES_RESETS="$(RESET_PORTS)" CLASSES_GATE_CELLS="$(CLASSES_GATE_CELLS)"
CLASSES_RUN = $(PNR_RUN) scripts/path_classes.tcl

.PHONY: path-classes path-classes-selftest stage-tree-check

path-classes: $(CLASSES_ODB) scripts/path_classes.tcl flow/stage_session.tcl
	@mkdir -p $(CLASSES_OUT)
	$(CLASSES_ENV) CLASSES_REPORT=$(CLASSES_OUT)/path_classes.txt CLASSES_PATHS=$(CLASSES_OUT)/worst_paths.txt \
		$(CLASSES_RUN) > $(CLASSES_OUT)/path_classes.log 2>&1 \
		|| { cat $(CLASSES_OUT)/path_classes.txt 2>/dev/null || tail -20 $(CLASSES_OUT)/path_classes.log; exit 1; }
	@cat $(CLASSES_OUT)/path_classes.txt

# two bad inputs that the class report must refuse: the plain clock gate, which the netlist does not
# use, and the reset pins without rst_core_n, whose bound then falls in no class
define classes_refused
	@if $(CLASSES_ENV) $(2) CLASSES_REPORT=$(CLASSES_OUT)/selftest/$(1).txt CLASSES_PATHS=$(CLASSES_OUT)/selftest/$(1)_paths.txt \
		$(CLASSES_RUN) > $(CLASSES_OUT)/selftest/$(1).log 2>&1; then \
		echo "path-classes passed with $(1)"; exit 1; fi
	@grep -q '^FAIL  $(3)' $(CLASSES_OUT)/selftest/$(1).txt \
		|| { echo "path-classes failed $(1) for another reason"; cat $(CLASSES_OUT)/selftest/$(1).txt; exit 1; }
	@grep '^FAIL' $(CLASSES_OUT)/selftest/$(1).txt
endef

path-classes-selftest: $(CLASSES_ODB) scripts/path_classes.tcl
	@mkdir -p $(CLASSES_OUT)/selftest
	$(call classes_refused,plain_gates,CLASSES_GATE_CELLS="sky130_fd_sc_hd__dlclkp_*",query clock gates)
	$(call classes_refused,no_core_reset,CLASSES_RESETS="rst_rx_n rst_tx_n hresetn rst_pt_n",setup at slow: [0-9]* endpoints in no class)
	@echo "path-classes refused both, as it must"

# The clock-tree check at ss on a stage: placement parasitics after the tree, the router's global
# routes at 5_1_grt, and once routed the SPEF that the stage's timing report extracted.
TREE_STAGE ?= 4_cts
TREE_STAGE_DEF ?= $(RESULTS)/$(TREE_STAGE).def
TREE_STAGE_OUT ?= $(REPORTS)/tree_$(TREE_STAGE)
TREE_STAGE_SPEF ?= $(REPORTS)/6_final.spef
TREE_PARASITICS_4_cts = TREE_PARASITICS=placement
TREE_PARASITICS_5_1_grt = TREE_PARASITICS=global_route TREE_ROUTE_LAYERS=$(abspath flow/route_setup.tcl)
TREE_PARASITICS_6_final = TREE_SPEF=$(abspath $(TREE_STAGE_SPEF))

stage-tree-check: $(TREE_STAGE_DEF) scripts/clock_tree_check.tcl
	@test -n "$(TREE_PARASITICS_$(TREE_STAGE))" || { echo "stage-tree-check: no parasitics for the stage $(TREE_STAGE)"; exit 1; }
	@mkdir -p $(TREE_STAGE_OUT)
	TREE_LEFS="$(PICTURE_LEFS)" TREE_LIBS="$(SLOW_LIB) $(filter %.lib,$(VIEW_FILES))" TREE_DEF=$(abspath $(TREE_STAGE_DEF)) \
		TREE_SDC=$(abspath flow/murnau_csw_func.sdc) TREE_RC=$(PLATFORM_DIR)/setRC.tcl TREE_CORNER=$(TREE_CORNER) \
		TREE_THREADS=$(NUM_CORES) $(TREE_PARASITICS_$(TREE_STAGE)) TREE_REPORT=$(TREE_STAGE_OUT)/clock_tree.txt \
		openroad -no_splash -exit scripts/clock_tree_check.tcl > $(TREE_STAGE_OUT)/clock_tree.log 2>&1 \
		|| { cat $(TREE_STAGE_OUT)/clock_tree.txt 2>/dev/null || tail -20 $(TREE_STAGE_OUT)/clock_tree.log; exit 1; }
	@cat $(TREE_STAGE_OUT)/clock_tree.txt
