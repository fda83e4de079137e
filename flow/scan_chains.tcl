# clock of each scan chain, by scan_in/scan_out index
set scan_chain_clocks {clk_core clk_core clk_core clk_core hclk clk_rx clk_tx clk_pt}
