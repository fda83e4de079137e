# a placed database as a netlist, without the well taps
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_FILE)
