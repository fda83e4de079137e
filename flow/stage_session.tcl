read_db $::env(TIMING_ODB)
define_corners slow fast
foreach lib $::env(REPORT_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(REPORT_RC)

# parasitics as far as the stage has wires
switch -glob $::env(TIMING_STAGE) {
    4_* {
        set source "placement"
        estimate_parasitics -placement
    }
    5_1_* {
        set source "global routes"
        estimate_parasitics -global_routing
    }
    default {
        set source "extraction"
        # the timer sees the extracted wires only once they are read back
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(TIMING_SPEF)
        read_spef $::env(TIMING_SPEF)
    }
}
