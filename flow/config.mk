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

# floorplan: outline, rows of macros, channels
export CORE_WIDTH = 2122
export CORE_HEIGHT = 1414
export CORE_SPACE = 10
export DIE_AREA = 0 0 $(shell echo $$(($(CORE_WIDTH) + 2 * $(CORE_SPACE)))) $(shell echo $$(($(CORE_HEIGHT) + 2 * $(CORE_SPACE))))
export CORE_AREA = $(CORE_SPACE) $(CORE_SPACE) $(shell echo $$(($(CORE_WIDTH) + $(CORE_SPACE)))) $(shell echo $$(($(CORE_HEIGHT) + $(CORE_SPACE))))
export MACROS_NORTH = dly0 sw0 acc0
export MACROS_SOUTH = dly1 sw1 acc1
export WEST_MARGIN = 110
export MACRO_GAP = 60
export NORTH_CHANNEL = 60
export SOUTH_CHANNEL = 60
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export WEST_MARGIN_UNITS = rx_port.* rx_fifo.* passthrough.west_*
export EAST_MARGIN_UNITS = tx_fifo.* tx_port.* passthrough.pt_out_*
export UNIT_REGION_DENSITY = 0.55
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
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
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/sram_drivers.tcl
export SCAN_CHAINS_TCL = $(DESIGN_DIR)/scan_chains.tcl

# routing, also read by the placement report's congestion estimate
export FASTROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl

# bounds that the placed-design check holds
export SRAM_SELECT_DRIVER_DISTANCE = 80
export SRAM_DATA_DRIVER_DISTANCE = 250
export SCAN_ENABLE_FANOUT = 60
