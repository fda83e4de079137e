export DESIGN_NAME = murnau_csw
export DESIGN_NICKNAME = murnau_csw
export PLATFORM = sky130hd

# inputs from the project's make: synthesized netlist, macro views
export SYNTH_NETLIST_FILES = $(MURNAU_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/murnau_csw_layout.sdc
export SRAM_256 = sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_512 = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(MURNAU_VIEWS)/$(SRAM_256).lef $(MURNAU_VIEWS)/$(SRAM_512).lef
export SRAM_LIBS = $(MURNAU_VIEWS)/$(SRAM_256).lib $(MURNAU_VIEWS)/$(SRAM_512).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan: the outline and its spaces (flow/outline_*.mk, OUTLINE names the die), rows of
# macros, channels
export OUTLINE ?= 2120x1381
include $(dir $(DESIGN_CONFIG))outline_$(OUTLINE).mk
export DIE_AREA = 0 0 $(shell awk 'BEGIN {print $(CORE_WIDTH) + 2 * $(CORE_SPACE), $(CORE_HEIGHT) + 2 * $(CORE_SPACE)}')
export CORE_AREA = $(CORE_SPACE) $(CORE_SPACE) $(shell awk 'BEGIN {print $(CORE_WIDTH) + $(CORE_SPACE), $(CORE_HEIGHT) + $(CORE_SPACE)}')
export MACROS_NORTH = dly0 sw0 acc0
export MACROS_SOUTH = dly1 sw1 acc1
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export WEST_MARGIN_UNITS = rx_port.* rx_fifo.* passthrough.west_* passthrough.reset_synchronizer.*
export EAST_MARGIN_UNITS = tx_port.* passthrough.pt_out_*
# FIFO storage, the beam as the first group: each beam is placed with its own reader
export TX_FIFO_STORAGE = ^tx_fifo\.fifo\[([0-9]+)\]\.storage\[
export RX_FIFO_STORAGE = ^rx_fifo\.storage\[
export UNIT_REGION_DENSITY = 0.55
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/taps.tcl
export PDN_TCL = $(DESIGN_DIR)/power.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/power_macros.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# The routability mode swells cells where routes crowd, aiming at 85% of the tracks; the band's
# register files and their multiplexers need it.
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# release 1.4's pins, in place of the pin placer's (flow/pins_release.tcl)
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/pins_release.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/sram_drivers.tcl
# spare groups for metal-only changes, placed among the logic and then fixed (specification,
# section "Spare cells")
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/spares_fix.tcl
export SPARE_MIX = sdfxtp_1 2 sdfrtp_1 1 sdfstp_1 1 nand2_1 2 nor2_1 2 and2_1 1 or2_1 1 inv_1 2 mux2_1 1 a21o_1 1 o21a_1 1 xor2_1 1 buf_2 1 clkbuf_4 1
export SPARE_DENSE_UNITS = ahb_regs.* core_clock_ctrl.* rx_fifo.* tx_fifo.* *_event.* *reset_synchronizer.*
export SCAN_CHAINS_TCL = $(DESIGN_DIR)/scan_chains.tcl

# clock trees, then setup repair at the slow corner and hold repair at both, with the port budgets
# read again from the tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(DESIGN_DIR)/murnau_csw_layout.sdc
# The tree builder's clocks (clk_rx, clk_tx, hclk, and clk_core ahead of its root gate): leaves of
# up to 60 registers within 150 um and a skew bound of 0.4 ns, so that it pads fewer branches to
# the latest one (runs/clock-trees.rst)
export CTS_ARGS = -sink_clustering_size 60 -sink_clustering_max_diameter 150 -max_skew 0.4 -apply_ndr none
# clk_core below its root gate: the project's own tree and its balancing (flow/core_tree.tcl,
# flow/core_balance.tcl; runs/clock-trees.rst); "builder" leaves it to the tree builder
export CORE_TREE ?= own
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# The ECO stage times with sign-off's own parasitics and reads its budgets as sign-off does, so its
# hold margin covers only what its session differs from sign-off's (run record "Hold repair").
export ECO_HOLD_SLACK_MARGIN = 0.03

# routing layers from the floorplan on, the layer adjustments at global routing alone
export FASTROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# final layout: filler cells, the SRAMs' own layouts in the GDS
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_256).gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_512).gds

# bounds that the placed-design check holds
export SRAM_SELECT_DRIVER_DISTANCE = 80
export SRAM_DATA_DRIVER_DISTANCE = 250
export SCAN_ENABLE_FANOUT = 60
export SPARE_DISTANCE = 200
