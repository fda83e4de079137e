module passthrough (
    input  logic        clk_pt,
    input  logic        rst_pt_n,
    input  logic        test_mode,
    input  logic [71:0] pt_in_data,
    input  logic        pt_in_valid,
    output logic [71:0] pt_out_data,
    output logic        pt_out_valid
);

    logic        rst_n;
    logic [71:0] west_data;
    logic        west_valid;

    reset_sync reset_synchronizer (
        .clk        (clk_pt),
        .rst_n      (rst_pt_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_pt_n),
        .rst_n_out  (rst_n)
    );

    // west stage, at the input pins
    always_ff @(posedge clk_pt or negedge rst_n) begin
        if (!rst_n) begin
            west_data <= 72'd0;
            west_valid <= 1'b0;
        end else begin
            west_data <= pt_in_data;
            west_valid <= pt_in_valid;
        end
    end

    // east stage, at the output pins
    always_ff @(posedge clk_pt or negedge rst_n) begin
        if (!rst_n) begin
            pt_out_data <= 72'd0;
            pt_out_valid <= 1'b0;
        end else begin
            pt_out_data <= west_data;
            pt_out_valid <= west_valid;
        end
    end

endmodule
