module table_store (
    input  logic        hclk,
    input  logic        storage_pending,
    input  logic [9:0]  storage_word,
    input  logic [7:0]  storage_data,
    input  logic [6:0]  ahb_read_word,
    output logic [7:0]  ahb_read_data,

    input  logic        clk,
    // the reset only disables the assertions
    input  logic        rst_n,
    input  logic        copy,
    input  logic        read_enable,
    input  logic [6:0]  read_index,
    output logic [7:0]  entry
);

    logic [127:0][7:0] shadow;
    logic [127:0][7:0] active;

    // shadow entries, without reset
    always_ff @(posedge hclk) begin
        for (int index = 0; index < 128; index++) begin
            if (storage_pending && storage_word == 10'(128 + index)) begin
                shadow[index] <= storage_data;
            end
        end
    end

    assign ahb_read_data = shadow[ahb_read_word];

    // active table, loaded from the shadow table in one cycle
    always_ff @(posedge clk) begin
        if (copy) begin
            active <= shadow;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            entry <= active[read_index];
        end
    end

    // The shadow table crosses from hclk without a synchronizer, which holds only while no shadow
    // write falls within a core cycle of the copy.
    assert property (@(posedge clk) disable iff (!rst_n) copy |-> $stable(shadow));
    assert property (@(posedge clk) disable iff (!rst_n) copy |=> active == shadow);
    assert property (@(posedge clk) disable iff (!rst_n) !(copy && read_enable));
    assert property (@(posedge clk) disable iff (!rst_n) read_enable |=> entry == active[$past(read_index)]);

endmodule
