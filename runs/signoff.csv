name,figure,value
murnau_csw,bench_hold_queue_high,0
murnau_csw,bench_rx_fifo_high,1
murnau_csw,bench_sustained_msps,20
murnau_csw,bench_tx_fifo_high,12
murnau_csw,bench_tx_fifo_low,4
murnau_csw,cell_area_um2,808569
murnau_csw,core_area_um2,3.52763e+06
murnau_csw,die_area_um2,3.60903e+06
murnau_csw,excepted_endpoints,7318
murnau_csw,exceptions,16
murnau_csw,hold_slack_ns,0.092478
murnau_csw,max_delays_ns,10
murnau_csw,period_ns,11.111
murnau_csw,power_mw,134.315
murnau_csw,setup_slack_ns,0.795186
murnau_csw,synth_cells,52377
murnau_csw,timed_endpoints,64843
murnau_csw,wire_length_um,4.04563e+06
