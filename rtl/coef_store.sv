module coef_store (
    input  logic        hclk,
    input  logic        storage_pending,
    input  logic [9:0]  storage_word,
    input  logic [15:0] storage_data,
    input  logic [6:0]  ahb_read_word,
    output logic [15:0] ahb_read_data,

    input  logic        clk,
    // the reset only disables the assertions
    input  logic        rst_n,
    input  logic        analysis_read_enable,
    input  logic [5:0]  analysis_read_index,
    output logic [31:0] analysis_read_pair,
    input  logic        synthesis_read_enable,
    input  logic [5:0]  synthesis_read_index,
    output logic [31:0] synthesis_read_pair
);

    logic [127:0][15:0] storage;

    // h[0] to h[127], without reset
    always_ff @(posedge hclk) begin
        for (int index = 0; index < 128; index++) begin
            if (storage_pending && storage_word == 10'(index)) begin
                storage[index] <= storage_data;
            end
        end
    end

    assign ahb_read_data = storage[ahb_read_word];

    // index {r, i} reads the pair {h[32r + 2i + 1], h[32r + 2i]}
    always_ff @(posedge clk) begin
        if (analysis_read_enable) begin
            analysis_read_pair <= {storage[{analysis_read_index, 1'b1}], storage[{analysis_read_index, 1'b0}]};
        end
        if (synthesis_read_enable) begin
            synthesis_read_pair <= {storage[{synthesis_read_index, 1'b1}], storage[{synthesis_read_index, 1'b0}]};
        end
    end

    // The words cross from hclk without a synchronizer, which holds only while the core reads
    // none of them within a core cycle of a write.
    assert property (@(posedge clk) disable iff (!rst_n) analysis_read_enable |-> $stable(storage));
    assert property (@(posedge clk) disable iff (!rst_n) synthesis_read_enable |-> $stable(storage));
    assert property (@(posedge clk) disable iff (!rst_n)
        analysis_read_enable |=> analysis_read_pair == {storage[{$past(analysis_read_index), 1'b1}], storage[{$past(analysis_read_index), 1'b0}]});
    assert property (@(posedge clk) disable iff (!rst_n)
        synthesis_read_enable |=> synthesis_read_pair == {storage[{$past(synthesis_read_index), 1'b1}], storage[{$past(synthesis_read_index), 1'b0}]});

endmodule
