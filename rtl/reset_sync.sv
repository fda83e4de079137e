module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n_out
);

    logic stage;
    logic released;

    // these flops are on a scan chain, so in test_mode the caller must give rst_n from the pin alone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 1'b0;
            released <= 1'b0;
        end else begin
            stage <= 1'b1;
            released <= stage;
        end
    end

    // scan takes the reset from its pin alone
    assign rst_n_out = test_mode ? test_rst_n : released;

endmodule
