# a placed or routed database as a netlist, without well taps, fill and decoupling cells
read_db $::env(NETLIST_ODB)
set physical {sky130_fd_sc_hd__tapvpwrvgnd_1}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match sky130_fd_sc_hd__fill_* [$cell getName]] || [string match sky130_fd_sc_hd__decap_* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
