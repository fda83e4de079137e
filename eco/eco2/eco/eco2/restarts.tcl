# RESTARTS, STATUS bits 7:4, from spare groups 51 and 44 (the count) and 25 (the read data) on
# release 2.0's final database. The nets of the logic come from scripts/metal_nets.py (metal_nets),
# which proved each against its function in the layout netlist.
source $::env(METAL_NETS)
proc metal_signal {name} {
    global metal_nets
    return [dict get $metal_nets $name]
}

# group 51: CORE_RESET of the cycle before, and the count's bits 1 and 3 (inverted)
metal_connect spare_51_sdfxtp_1 D [metal_signal core_reset]
metal_connect spare_51_sdfxtp_1 Q metal_core_reset_seen
metal_connect spare_51_sdfrtp_1 D metal_count1
metal_connect spare_51_sdfrtp_1 Q metal_restarts1
metal_connect spare_51_sdfstp_1 D metal_count3_n
metal_connect spare_51_sdfstp_1 Q metal_restarts3_n

# group 44: the count's bits 0 and 2 (inverted)
metal_connect spare_44_sdfrtp_1 D metal_count0
metal_connect spare_44_sdfrtp_1 Q metal_restarts0
metal_connect spare_44_sdfstp_1 D metal_count2_n
metal_connect spare_44_sdfstp_1 Q metal_restarts2_n

# Clocks, resets and scan. The flops take the nearest ungated hclk leaf of both groups (make
# spare-leaves) and the internal reset, and join chain 4 between flops of that leaf.
foreach flop {spare_51_sdfxtp_1 spare_51_sdfrtp_1 spare_51_sdfstp_1 spare_44_sdfrtp_1 spare_44_sdfstp_1} {
    metal_connect $flop CLK clknet_leaf_43_hclk
    metal_connect $flop SCE net18893
}
metal_connect spare_51_sdfrtp_1 RESET_B [metal_signal hrst_n_51]
metal_connect spare_51_sdfstp_1 SET_B [metal_signal hrst_n_51]
metal_connect spare_44_sdfrtp_1 RESET_B [metal_signal hrst_n_44]
metal_connect spare_44_sdfstp_1 SET_B [metal_signal hrst_n_44]
metal_connect spare_51_sdfxtp_1 SCD clip3_event.level_before
metal_connect spare_51_sdfrtp_1 SCD metal_core_reset_seen
metal_connect spare_51_sdfstp_1 SCD metal_restarts1
metal_connect {clip0_event.level_before$_DFF_PP1_} SCD metal_restarts3_n
metal_connect spare_44_sdfrtp_1 SCD {ahb_regs.error_flags\[8\]}
metal_connect spare_44_sdfstp_1 SCD metal_restarts0
metal_connect {ahb_regs.error_flags\[6\]$_DFF_PP0_} SCD metal_restarts2_n
metal_chain_grows 4 5

# restart: CORE_RESET was 1 and is 0
metal_connect spare_51_nand2_1 A metal_core_reset_seen
metal_connect spare_51_nand2_1 B [metal_signal core_reset_n]
metal_connect spare_51_nand2_1 Y metal_restart_n

# full: the count is 15
metal_connect spare_44_nand2_1 A metal_restarts0
metal_connect spare_44_nand2_1 B metal_restarts1
metal_connect spare_44_nand2_1 Y metal_low_full_n
metal_connect spare_44_or2_1 A metal_restarts2_n
metal_connect spare_44_or2_1 B metal_restarts3_n
metal_connect spare_44_or2_1 X metal_high_full_n
metal_connect spare_44_nor2_1 A metal_low_full_n
metal_connect spare_44_nor2_1 B metal_high_full_n
metal_connect spare_44_nor2_1 Y metal_full

# count enable, bits 0 and 1, beside bit 0 in group 44, so that the NOR gate drives a short wire
metal_connect spare_44_nor2_2 A metal_restart_n
metal_connect spare_44_nor2_2 B metal_full
metal_connect spare_44_nor2_2 Y metal_count_enable
metal_connect spare_44_xor2_1 A metal_restarts0
metal_connect spare_44_xor2_1 B metal_count_enable
metal_connect spare_44_xor2_1 X metal_count0
metal_connect spare_44_and2_1 A metal_count_enable
metal_connect spare_44_and2_1 B metal_restarts0
metal_connect spare_44_and2_1 X metal_carry1
metal_connect spare_51_xor2_1 A metal_restarts1
metal_connect spare_51_xor2_1 B metal_carry1
metal_connect spare_51_xor2_1 X metal_count1

# bit 2, held inverted: count2_n = restarts2 xor carry2_n
metal_connect spare_51_nand2_2 A metal_carry1
metal_connect spare_51_nand2_2 B metal_restarts1
metal_connect spare_51_nand2_2 Y metal_carry2_n
metal_connect spare_44_inv_1 A metal_restarts2_n
metal_connect spare_44_inv_1 Y metal_restarts2
metal_connect spare_44_nand2_2 A metal_restarts2
metal_connect spare_44_nand2_2 B metal_carry2_n
metal_connect spare_44_nand2_2 Y metal_bit2_both_n
metal_connect spare_44_o21a_1 A1 metal_restarts2
metal_connect spare_44_o21a_1 A2 metal_carry2_n
metal_connect spare_44_o21a_1 B1 metal_bit2_both_n
metal_connect spare_44_o21a_1 X metal_count2_n

# bit 3, held inverted: it sets once the carry reaches it and stays set
metal_connect spare_51_o21a_1 A1 metal_carry2_n
metal_connect spare_51_o21a_1 A2 metal_restarts2_n
metal_connect spare_51_o21a_1 B1 metal_restarts3_n
metal_connect spare_51_o21a_1 X metal_count3_n
metal_connect spare_51_inv_1 A metal_count3_n
metal_connect spare_51_inv_1 Y metal_count3

# The next count reaches group 25, 190 to 270 um away, through the groups' buffers, since their
# single-stage gates would drive those wires past the slew limit. Group 44 has one buf_2, so its
# clkbuf_4 drives the second wire.
metal_connect spare_44_buf_1 A metal_count0
metal_connect spare_44_buf_1 X metal_count0_far
metal_connect spare_44_clkbuf_1 A metal_count2_n
metal_connect spare_44_clkbuf_1 X metal_count2_n_far
metal_connect spare_51_buf_1 A metal_count3
metal_connect spare_51_buf_1 X metal_count3_far

# STATUS read in the cycle that loads ahb_rdata, both polarities, and its copy for group 51
metal_connect spare_25_inv_1 A [metal_signal read_load_n]
metal_connect spare_25_inv_1 Y metal_read_load
metal_connect spare_25_and2_1 A [metal_signal status_word]
metal_connect spare_25_and2_1 B metal_read_load
metal_connect spare_25_and2_1 X metal_status_read
metal_connect spare_25_nand2_1 A [metal_signal status_word]
metal_connect spare_25_nand2_1 B metal_read_load
metal_connect spare_25_nand2_1 Y metal_status_read_n
metal_connect spare_25_buf_1 A metal_status_read
metal_connect spare_25_buf_1 X metal_status_read_far

# Joining points: each gate input below, forced to its value, sets its read data bit, so it takes
# its old value or, during a STATUS read, the forcing value where the count's next bit is 1.
# bit 4: old or (read and count0), as count0 ? old | read : old
metal_connect spare_25_or2_1 A [metal_signal rdata4_old]
metal_connect spare_25_or2_1 B metal_status_read
metal_connect spare_25_or2_1 X metal_rdata4_set
metal_connect spare_25_mux2_1 A0 [metal_signal rdata4_old]
metal_connect spare_25_mux2_1 A1 metal_rdata4_set
metal_connect spare_25_mux2_1 S metal_count0_far
metal_connect spare_25_mux2_1 X metal_rdata4_join
metal_connect [metal_signal rdata4_gate] [metal_signal rdata4_pin] metal_rdata4_join

# bit 5: old or (read and count1)
metal_connect spare_51_a21o_1 A1 metal_status_read_far
metal_connect spare_51_a21o_1 A2 metal_count1
metal_connect spare_51_a21o_1 B1 [metal_signal rdata5_old]
metal_connect spare_51_a21o_1 X metal_rdata5_join
metal_connect [metal_signal rdata5_gate] [metal_signal rdata5_pin] metal_rdata5_join

# bit 6: old and (not read or not count2)
metal_connect spare_25_o21a_1 A1 metal_status_read_n
metal_connect spare_25_o21a_1 A2 metal_count2_n_far
metal_connect spare_25_o21a_1 B1 [metal_signal rdata6_old]
metal_connect spare_25_o21a_1 X metal_rdata6_join
metal_connect [metal_signal rdata6_gate] [metal_signal rdata6_pin] metal_rdata6_join

# bit 7: old or (read and count3)
metal_connect spare_25_a21o_1 A1 metal_status_read
metal_connect spare_25_a21o_1 A2 metal_count3_far
metal_connect spare_25_a21o_1 B1 [metal_signal rdata7_old]
metal_connect spare_25_a21o_1 X metal_rdata7_join
metal_connect [metal_signal rdata7_gate] [metal_signal rdata7_pin] metal_rdata7_join
