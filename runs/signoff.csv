name,figure,value
murnau_csw,bench_ahb_missed,0
murnau_csw,bench_core_restarts,5
murnau_csw,bench_hold_queue_high,0
murnau_csw,bench_pt_errors,0
murnau_csw,bench_restart_us,18.415
murnau_csw,bench_rx_fifo_high,1
murnau_csw,bench_sustained_msps,20
murnau_csw,bench_tx_fifo_high,12
murnau_csw,bench_tx_fifo_low,4
murnau_csw,cell_area_um2,767093
murnau_csw,core_area_um2,2.85524e+06
murnau_csw,die_area_um2,2.92772e+06
murnau_csw,excepted_endpoints,6790
murnau_csw,exceptions,18
murnau_csw,hold_slack_ns,0.097714
murnau_csw,max_delays_ns,18
murnau_csw,period_ns,11.111
murnau_csw,power_mw,108.461
murnau_csw,setup_slack_ns,0.587205
murnau_csw,synth_cells,43266
murnau_csw,timed_endpoints,67949
murnau_csw,wire_length_um,3.71603e+06
murnau_csw_2_1,bench_ahb_missed,0
murnau_csw_2_1,bench_core_restarts,5
murnau_csw_2_1,bench_hold_queue_high,0
murnau_csw_2_1,bench_pt_errors,0
murnau_csw_2_1,bench_restart_us,18.415
murnau_csw_2_1,bench_rx_fifo_high,1
murnau_csw_2_1,bench_sustained_msps,20
murnau_csw_2_1,bench_tx_fifo_high,12
murnau_csw_2_1,bench_tx_fifo_low,4
murnau_csw_2_1,cell_area_um2,759900
murnau_csw_2_1,core_area_um2,2.85524e+06
murnau_csw_2_1,die_area_um2,2.92772e+06
murnau_csw_2_1,excepted_endpoints,7440
murnau_csw_2_1,exceptions,16
murnau_csw_2_1,hold_slack_ns,0.103808
murnau_csw_2_1,max_delays_ns,10
murnau_csw_2_1,period_ns,11.111
murnau_csw_2_1,power_mw,107.976
murnau_csw_2_1,setup_slack_ns,0.835599
murnau_csw_2_1,synth_cells,43430
murnau_csw_2_1,timed_endpoints,67879
murnau_csw_2_1,wire_length_um,3.70751e+06
murnau_csw_eco1,bench_ahb_missed,0
murnau_csw_eco1,bench_core_restarts,5
murnau_csw_eco1,bench_hold_queue_high,0
murnau_csw_eco1,bench_pt_errors,0
murnau_csw_eco1,bench_restart_us,18.415
murnau_csw_eco1,bench_rx_fifo_high,1
murnau_csw_eco1,bench_sustained_msps,20
murnau_csw_eco1,bench_tx_fifo_high,12
murnau_csw_eco1,bench_tx_fifo_low,4
murnau_csw_eco1,cell_area_um2,764341
murnau_csw_eco1,core_area_um2,2.85524e+06
murnau_csw_eco1,die_area_um2,2.92772e+06
murnau_csw_eco1,excepted_endpoints,7442
murnau_csw_eco1,exceptions,16
murnau_csw_eco1,hold_slack_ns,0.091157
murnau_csw_eco1,max_delays_ns,10
murnau_csw_eco1,period_ns,11.111
murnau_csw_eco1,power_mw,109.208
murnau_csw_eco1,setup_slack_ns,0.056151
murnau_csw_eco1,synth_cells,43330
murnau_csw_eco1,timed_endpoints,67804
murnau_csw_eco1,wire_length_um,3.71856e+06
murnau_csw_rehearsal,bench_ahb_missed,0
murnau_csw_rehearsal,bench_core_restarts,5
murnau_csw_rehearsal,bench_hold_queue_high,0
murnau_csw_rehearsal,bench_pt_errors,0
murnau_csw_rehearsal,bench_restart_us,18.415
murnau_csw_rehearsal,bench_rx_fifo_high,1
murnau_csw_rehearsal,bench_sustained_msps,20
murnau_csw_rehearsal,bench_tx_fifo_high,12
murnau_csw_rehearsal,bench_tx_fifo_low,4
murnau_csw_rehearsal,cell_area_um2,759900
murnau_csw_rehearsal,core_area_um2,2.85524e+06
murnau_csw_rehearsal,die_area_um2,2.92772e+06
murnau_csw_rehearsal,excepted_endpoints,7434
murnau_csw_rehearsal,exceptions,16
murnau_csw_rehearsal,hold_slack_ns,0.103808
murnau_csw_rehearsal,max_delays_ns,10
murnau_csw_rehearsal,period_ns,11.111
murnau_csw_rehearsal,power_mw,107.958
murnau_csw_rehearsal,setup_slack_ns,0.235891
murnau_csw_rehearsal,synth_cells,43218
murnau_csw_rehearsal,timed_endpoints,67857
murnau_csw_rehearsal,wire_length_um,3.70539e+06
