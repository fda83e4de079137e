GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# the stock flow runs on the router, which takes OpenROAD's command line
PNR_EXE := $(shell command -v $(LAYPNR))
ifeq ($(PNR_EXE),)
  $(error $(LAYPNR) is not on PATH)
endif

# synthesis reads its settings from the environment
SYNTH_RUN = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(shell $(GATESYN) --version)

# per-unit counts from the report of a synthesis that keeps the units apart
UNIT_COUNTS = $(PYTHON_EXE) tools/unit_counts.py

# a layout script in a fresh session
PNR_RUN = $(PNR_EXE) -no_splash -exit

# The balancing step of the project's own clk_core tree (flow/core_balance.tcl) times with the
# router's estimate in the form that OpenROAD's estimate_parasitics gives (wires to gcell centers,
# clock wires by set_wire_rc -clock), which the clock-tree check reads too; the router's own
# estimate is restored after it.
export CORE_BALANCE_ESTIMATE = set_global_route_estimate centers
export CORE_BALANCE_RESTORE = set_global_route_estimate taut

# equivalence of a layout's netlist with the RTL, scan outputs taken off and scan_en held at 0:
# the placed one (equivalence) or the routed one (equivalence-final)
EQCHECK_RUN = $(EQCHECK) --config
EQ_STAGE ?= 3_place
EQ_RESULTS ?= $(RESULTS)

# The checker refuses a path through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below.
EQ_NAME ?= eqcheck$(if $(filter-out 3_place,$(EQ_STAGE)),_$(EQ_STAGE))
EQCHECK_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/$(EQ_NAME)
# the synthesis hints and RTL of the design compared, and where its verdict is kept
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_RTL ?= $(RTL_FILES)
EQ_REPORT ?= $(REPORTS)/$(EQ_NAME).txt
EQCHECK_CLOCKS = clk_core, clk_rx, clk_tx, hclk, clk_pt
EQCHECK_WALL_S = 1800

.PHONY: equivalence equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final EQ_RESULTS=$(FINAL_RESULTS)

equivalence: $(EQ_RESULTS)/$(EQ_STAGE).def
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(EQ_HINTS) $(EQCHECK_DIR)/in/hints
	NETLIST_ODB=$(EQ_RESULTS)/$(EQ_STAGE).odb NETLIST_FILE=$(EQCHECK_DIR)/in/placed_scan.v $(PNR_RUN) flow/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	$(PYTHON_EXE) flow/drop_ports.py $(EQCHECK_DIR)/in/placed_scan.v $(EQCHECK_DIR)/in/placed.v scan_out
	$(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) $(foreach lib,$(filter %.lib,$(VIEW_FILES)),--lib $(lib)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(abspath $(EQ_RTL)) \
		> $(EQCHECK_DIR)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(SLOW_LIB), $(subst $(space),$(comma) ,$(filter %.lib,$(VIEW_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/hints]"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_RUN) job.yaml > run.txt 2>&1; status=$$?; \
		grep -E 'Verdict' run.txt; mkdir -p $(dir $(EQ_REPORT)); cp run.txt $(EQ_REPORT); exit $$status

# the router's summary of global-route congestion, for the placement report
PNR_CONGESTION_LINES = GRT-901[02]|[Oo]verflow

# the ECO stage's own lines and the router's violation and antenna counts, for its summary
PNR_ECO_LINES = eco:|DRT-0199|ANT-000[12]

# simulation for the project's own checks: a template with {files}, {top} and {seed}
SIM_RUN = $(POPPY) sim --threads 4 --build-threads 4 -f {files} --top {top} --seed {seed}
