# The mode is func, shift, layout or synthesis. Layout has the func clocks with test_mode and
# scan_en left free, so that the flow also repairs the shift paths, and synthesis stops before
# the crossing bounds.
if {![info exists sdc_mode]} {
    set sdc_mode func
}
source [file join [file dirname [info script]] scan_chains.tcl]

proc matching {objects pattern} {
    if {![llength $objects]} {
        error "constraint pattern $pattern matches nothing"
    }
    return $objects
}

proc crossing_to {endpoints} {
    set_max_delay 10.0 -ignore_clock_latency -to $endpoints
    set_false_path -hold -to $endpoints
}

proc crossing {startpoints endpoints {bound 10.0}} {
    set_max_delay $bound -ignore_clock_latency -from $startpoints -to $endpoints
    set_false_path -hold -from $startpoints -to $endpoints
}

# clocks
if {$sdc_mode eq "shift"} {
    set periods {clk_core 40.0 clk_rx 40.0 clk_tx 40.0 hclk 40.0 clk_pt 40.0}
    set setup_uncertainty {clk_core 1.2 clk_rx 1.2 clk_tx 1.2 hclk 1.2 clk_pt 1.2}
} else {
    # The core clock of the 100 MHz grade comes from CORE_PERIOD_NS. Its setup uncertainty stays
    # 3% of the period, rounded up to the picosecond.
    set core_period 11.111
    if {[info exists ::env(CORE_PERIOD_NS)]} {
        set core_period $::env(CORE_PERIOD_NS)
    }
    set core_uncertainty [expr {ceil(30.0 * $core_period - 1e-6) / 1000.0}]
    set periods [list clk_core $core_period clk_rx 50.0 clk_tx 50.0 hclk 20.0 clk_pt 25.0]
    set setup_uncertainty [list clk_core $core_uncertainty clk_rx 1.5 clk_tx 1.5 hclk 0.6 clk_pt 0.75]
}
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# test control
if {$sdc_mode in {func synthesis}} {
    # functional mode: resets from their synchronizers, scan muxes on the data
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: no shift, the scan flops capture their data inputs
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # shift: resets from their pins alone, every clock gate open
    set_case_analysis 1 [get_ports test_mode]
    # shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The block's timing views are written with sdc_port_drivers at 0: their arcs are indexed by the
# input slew, and a driver named here would be counted into every arc.
if {![info exists sdc_port_drivers] || $sdc_port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# derates, 10% on the SRAM macros, which have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. They are held to this
# design limit instead, and their registers are placed beside them.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# The sample ports are timed at their clock pins in func. In shift, whose budgets are the
# project's own, they count from the mean arrival like the other ports.
if {$sdc_mode eq "shift"} {
    set rx_clock [at_mean_arrival clk_rx]
    set tx_clock [at_mean_arrival clk_tx]
} else {
    set rx_clock [list -clock clk_rx]
    set tx_clock [list -clock clk_tx]
}

# west: samples
set rx_inputs [matching [get_ports rx_*] rx_*]
set_input_delay {*}$rx_clock -max 22.5 $rx_inputs
set_input_delay {*}$rx_clock -min 1.0 $rx_inputs

# west and east: pass-through at the mean arrival
set pt_clock [at_mean_arrival clk_pt]
set_input_delay {*}$pt_clock -max 10.0 [matching [get_ports pt_in_*] pt_in_*]
set_input_delay {*}$pt_clock -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$pt_clock -max 10.0 [matching [get_ports pt_out_*] pt_out_*]
set_output_delay {*}$pt_clock -min 0.0 [get_ports pt_out_*]

# east: samples
set tx_outputs [matching [get_ports tx_*] tx_*]
set_output_delay {*}$tx_clock -max 20.0 $tx_outputs
set_output_delay {*}$tx_clock -min 0.0 $tx_outputs

# north: AHB-Lite at the mean arrival
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [matching [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_ready ahb_wdata*}] ahb_inputs]
set ahb_outputs [matching [get_ports {ahb_rdata* ahb_readyout ahb_resp}] ahb_outputs]
set_input_delay {*}$ahb_clock -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# scan ports on their chains' clocks at the mean arrival, where only scan_out has paths in func
if {$sdc_mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 2.0
}
set scan_index 0
foreach clock $scan_chain_clocks {
    set scan_clock [at_mean_arrival $clock]
    set_input_delay {*}$scan_clock -max $scan_budget [get_ports "scan_in[$scan_index]"]
    set_input_delay {*}$scan_clock -min 0.0 [get_ports "scan_in[$scan_index]"]
    set_output_delay {*}$scan_clock -max $scan_budget [get_ports "scan_out[$scan_index]"]
    set_output_delay {*}$scan_clock -min 0.0 [get_ports "scan_out[$scan_index]"]
    incr scan_index
}

# Resets are asynchronous. Each pin is given to its own domain, released no earlier than the mean
# clock arrival, like the domain's other inputs, and bounded to 10 ns on the data path. Recovery
# and removal are timed wherever a pin reaches a register without a synchronizer: at the two
# registers of the AHB slave that take hresetn itself, and in shift at every register, whose reset
# then comes from its pin. Only the flops of the reset synchronizers, whose release the second
# stage takes from the first, lose the removal check.
foreach {reset clock} {rst_core_n clk_core rst_rx_n clk_rx rst_tx_n clk_tx hresetn hclk rst_pt_n clk_pt} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $reset]
}
set reset_inputs [get_ports {rst_core_n rst_rx_n rst_tx_n hresetn rst_pt_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs

if {$sdc_mode eq "synthesis"} {
    return
}

set reset_synchronizers [matching [get_pins {*_synchronizer.stage*/RESET_B *_synchronizer.released*/RESET_B}] "reset synchronizer flops"]
# no removal check at the reset synchronizers
set_false_path -hold -from $reset_inputs -to $reset_synchronizers

# Every crossing is bounded on its data path alone and loses its hold check.
# synchronizers, at the data input of every first stage (a reset synchronizer's first stage reads
# a constant, so only the data synchronizers carry paths here)
set first_stages [matching [get_pins {*.stage$*/D *.stage[*/D}] "synchronizer first stages"]
crossing_to $first_stages

# The Gray pointers and levels that clk_core launches can step in every core cycle, so the spread
# of their bits at the far synchronizers must stay under the core period of the 100 MHz grade. The
# bound leaves out the launch and capture skew (0.6 and 0.8 ns), so it is 8.0 ns: 8.0 ns less the
# fastest clock to Q (0.3 ns) plus both skews is 9.1 ns.
crossing [get_clocks clk_core] $first_stages 8.0

# core reset synchronizers, which the receive reset and the software reset clear
crossing [get_clocks {clk_rx hclk}] [matching [get_pins {core_clock_ctrl.restart_reset_synchronizer.*/RESET_B core_clock_ctrl.core_reset_synchronizer.*/RESET_B}] "core reset synchronizer clears"]

# FIFO words, read on the far clock from storage written on the near one
crossing [matching [get_cells {rx_fifo.storage[*}] rx_fifo.storage] [get_clocks clk_core]
crossing [matching [get_cells {tx_fifo.fifo[*].storage[*}] tx_fifo.storage] [get_clocks clk_tx]

# coefficients, written only while the core is held, and the shadow table, copied once a swap
# request has crossed, both on hclk and read by the stores' core registers
crossing [matching [get_cells {coef_store.storage[* table_store.shadow[*}] "coefficients and shadow table"] [get_clocks clk_core]
