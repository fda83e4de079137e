set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# slow corner first, since it sets the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
flow_source $::env(LAYER_RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers keep their RTL names, so that the equivalence and sign-off checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred gates get their test enable from scan_en after the floorplan
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# A counting run keeps every module apart but optimises across them, so that each unit's cells can
# be counted; the netlist for layout is flat.
set revision_ties ahb_regs.revision.bits*.tie
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy -all -across
    set revision_ties ahb_regs/revision/bits*.tie
}

read_rtl -top $top {*}$::env(RTL_FILES)

# The eight tie cells of the ID revision stay as the RTL places them, one on each bit, so that a
# metal-only change can move a bit's wire to the cell's other output.
set ties [get_cells $revision_ties]
if {[llength $ties] != 8} {
    error "[llength $ties] revision tie cells found, not 8"
}
set_dont_touch $ties

# The SDC is read in its synthesis mode, which stops before the crossing bounds, and the five
# clocks are taken as unrelated. gatesyn gates no register that a path exception covers, so under
# the bounds the coefficient and table words would lose their clock gates. Layout and sign-off
# read every bound.
set sdc_mode synthesis
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
set_clock_groups -asynchronous -group clk_core -group clk_rx -group clk_tx -group hclk -group clk_pt

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
