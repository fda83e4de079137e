`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    localparam int DEPTH = 512;

    logic [31:0] memory [DEPTH];
    logic        csb0_held;
    logic        web0_held;
    logic [3:0]  wmask0_held;
    logic [8:0]  addr0_held;
    logic [31:0] din0_held;
    logic        csb1_held;
    logic [8:0]  addr1_held;

    // inputs are registered on the rising edge
    always @(posedge clk0) begin
        csb0_held <= csb0;
        web0_held <= web0;
        wmask0_held <= wmask0;
        addr0_held <= addr0;
        din0_held <= din0;
        if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
            $error("%m: write and read of address %0d in one cycle", addr0);
        end
    end

    always @(posedge clk1) begin
        csb1_held <= csb1;
        addr1_held <= addr1;
    end

    // write in the second half of the cycle
    always @(negedge clk0) begin
        if (!csb0_held && !web0_held) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_held[lane]) begin
                    memory[addr0_held][lane*8 +: 8] <= din0_held[lane*8 +: 8];
                end
            end
        end
    end

    // read data is unknown from shortly after the rising edge until 3 ns after the falling edge
    always @(posedge clk0) begin
        #1 dout0 <= 'x;
    end

    always @(negedge clk0) begin
        if (!csb0_held && web0_held) begin
            #3 dout0 <= memory[addr0_held];
        end
    end

    always @(posedge clk1) begin
        #1 dout1 <= 'x;
    end

    always @(negedge clk1) begin
        if (!csb1_held) begin
            #3 dout1 <= memory[addr1_held];
        end
    end

endmodule
