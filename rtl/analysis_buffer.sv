module analysis_buffer (
    input  logic        clk,

    input  logic        write_valid,
    input  logic [3:0]  write_pair,
    input  logic [31:0] write_even,
    input  logic [31:0] write_odd,

    input  logic        read_enable,
    input  logic [4:0]  read_index,
    output logic [31:0] read_data
);

    logic [31:0] entry [16];
    logic        unused_top_bits;

    // sums q and q + 16 share an entry, with no cycle to spare: q = 1 is read in the cycle that
    // ends with the write of q = 17, and q = 30 in the cycle after its own write
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 8; pair++) begin
            if (write_valid && write_pair[2:0] == 3'(pair)) begin
                entry[2*pair] <= write_even;
                entry[2*pair+1] <= write_odd;
            end
        end
    end

    assign unused_top_bits = write_pair[3] ^ read_index[4];

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_data <= entry[read_index[3:0]];
        end
    end

endmodule
