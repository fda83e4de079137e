# SCRATCH, CTRL bit 7, from spare group 25 on release 2.0's final database, 157 um from
# ahb_rdata[7]. The nets of the logic were found by simulating the layout netlist's read and write
# cones, and the strongest nearby copy of each was taken; sign-off's equivalence checks prove the
# result against the patched RTL.

# scratch_next = ctrl_write ? ahb_wdata[7] : scratch
metal_connect spare_25_mux2_1 A0 metal_scratch
metal_connect spare_25_mux2_1 A1 net13614
metal_connect spare_25_mux2_1 S _02918_
metal_connect spare_25_mux2_1 X metal_scratch_next

# The register takes the nearest ungated hclk leaf (make spare-leaves) and the reset of the swap
# registers on that leaf. It joins chain 4 between swap_request and swap_pending, which share it.
metal_connect spare_25_sdfrtp_1 D metal_scratch_next
metal_connect spare_25_sdfrtp_1 CLK clknet_leaf_37_hclk
metal_connect spare_25_sdfrtp_1 RESET_B net2695
metal_connect spare_25_sdfrtp_1 SCD ahb_regs.swap_request
metal_connect spare_25_sdfrtp_1 SCE net16437
metal_connect spare_25_sdfrtp_1 Q metal_scratch
metal_connect {ahb_regs.swap_pending$_DFF_PP0_} SCD metal_scratch
metal_chain_grows 4 1

# A CTRL read loads ahb_rdata[7] with scratch_next: the load enable (net16750) and the two halves
# of the CTRL address decode (_02912_, and net17773 low), then the old data input or the new term.
metal_connect spare_25_nand2_1 A net16750
metal_connect spare_25_nand2_1 B _02912_
metal_connect spare_25_nand2_1 Y metal_ctrl_read_n
metal_connect spare_25_nor2_1 A metal_ctrl_read_n
metal_connect spare_25_nor2_1 B net17773
metal_connect spare_25_nor2_1 Y metal_ctrl_read
metal_connect spare_25_a21o_1 A1 metal_ctrl_read
metal_connect spare_25_a21o_1 A2 metal_scratch_next
metal_connect spare_25_a21o_1 B1 _05139_
metal_connect spare_25_a21o_1 X metal_rdata7_next
metal_connect {ahb_regs.ahb_rdata\[7\]$_DFFE_PP0P_} D metal_rdata7_next
