`timescale 1ns/1ps

// Every coefficient and table bit written as 1 and as 0 and read back over AHB with the core in
// reset. The bench's tables leave some bits at one value, so this reaches the storage bits that
// their runs cannot.
module storage_tb;

  localparam logic [11:0] COEF = 12'h000;
  localparam logic [11:0] TABLE = 12'h200;
  localparam logic [11:0] STATUS = 12'h408;
  localparam real HCLK_PERIOD = 20.0;

  logic        clk_core = 0;
  logic        clk_rx = 0;
  logic        clk_tx = 0;
  logic        hclk = 0;
  logic        clk_pt = 0;
  logic        rst_core_n = 0;
  logic        rst_rx_n = 0;
  logic        rst_tx_n = 0;
  logic        hresetn = 0;
  logic        rst_pt_n = 0;

  logic        ahb_sel = 0;
  logic [11:0] ahb_addr = 0;
  logic [1:0]  ahb_trans = 0;
  logic        ahb_write = 0;
  logic [31:0] ahb_wdata = 0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic [23:0] tx_data;
  logic [1:0]  tx_beam;
  logic        tx_valid;
  logic        tx_frame;
  logic [71:0] pt_out_data;
  logic        pt_out_valid;
  logic [7:0]  scan_out;

  int errors = 0;
  int checked = 0;

  murnau_csw dut (
    .clk_core     (clk_core),
    .clk_rx       (clk_rx),
    .clk_tx       (clk_tx),
    .hclk         (hclk),
    .clk_pt       (clk_pt),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_tx_n     (rst_tx_n),
    .hresetn      (hresetn),
    .rst_pt_n     (rst_pt_n),
    .rx_data      (24'd0),
    .rx_beam      (2'd0),
    .rx_valid     (1'b0),
    .rx_frame     (1'b0),
    .tx_data      (tx_data),
    .tx_beam      (tx_beam),
    .tx_valid     (tx_valid),
    .tx_frame     (tx_frame),
    .pt_in_data   (72'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd3),
    .ahb_mastlock (1'b0),
    .ahb_ready    (ahb_readyout),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #5.5555 clk_core = !clk_core;
  always #25.0 clk_rx = !clk_rx;
  always #25.0 clk_tx = !clk_tx;
  always #(HCLK_PERIOD / 2.0) hclk = !hclk;
  always #12.5 clk_pt = !clk_pt;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // one transfer, address phase then data phase, with no other transfer in flight
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge hclk);
    #1;
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    @(posedge hclk);
    #1;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_wdata = write ? data : 32'd0;
    @(posedge hclk);
    while (!ahb_readyout)
      @(posedge hclk);
    if (ahb_resp)
      fail($sformatf("%s of %h refused", write ? "write" : "read", address));
    read_data = ahb_rdata;
  endtask

  task automatic fill_and_check(input logic [15:0] coef_pattern, input logic [7:0] table_pattern);
    logic [31:0] data;
    for (int index = 0; index < 128; index++) begin
      transfer(1, COEF + 12'(4 * index), {16'd0, coef_pattern}, data);
      transfer(1, TABLE + 12'(4 * index), {24'd0, table_pattern}, data);
    end
    for (int index = 0; index < 128; index++) begin
      transfer(0, COEF + 12'(4 * index), 32'd0, data);
      if (data !== {16'd0, coef_pattern})
        fail($sformatf("h[%0d] reads %h after %h was written", index, data, coef_pattern));
      transfer(0, TABLE + 12'(4 * index), 32'd0, data);
      if (data !== {24'd0, table_pattern})
        fail($sformatf("table entry %0d reads %h after %h was written", index, data, table_pattern));
      checked += 2;
    end
  endtask

  initial begin
    logic [31:0] data;
    #300;
    rst_rx_n = 1;
    rst_tx_n = 1;
    rst_pt_n = 1;
    hresetn = 1;
    repeat (4) @(posedge hclk);

    // the core stays in reset, where every coefficient and table write is accepted
    transfer(0, STATUS, 32'd0, data);
    if (!data[1])
      fail("CORE_RESET reads 0 with rst_core_n low");
    fill_and_check(16'hffff, 8'hff);
    fill_and_check(16'h0000, 8'h00);
    fill_and_check(16'ha5c3, 8'h5a);

    $display("SUMMARY storage: %0d words read back, %0d errors", checked, errors);
    if (errors == 0 && checked == 768)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200us;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
