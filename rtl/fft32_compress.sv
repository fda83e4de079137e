module fft32_compress #(
    parameter int ROWS = 3,
    parameter int WIDTH = 32,
    localparam int OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
    input  logic [ROWS-1:0][WIDTH-1:0]     in_rows,
    output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

    // one level of full adders, modulo 2^WIDTH
    always_comb begin
        for (int group = 0; group < ROWS / 3; group++) begin
            out_rows[2 * group] = in_rows[3 * group] ^ in_rows[3 * group + 1] ^ in_rows[3 * group + 2];
            out_rows[2 * group + 1] = ((in_rows[3 * group] & in_rows[3 * group + 1])
                                     | (in_rows[3 * group] & in_rows[3 * group + 2])
                                     | (in_rows[3 * group + 1] & in_rows[3 * group + 2])) << 1;
        end
        for (int rest = 0; rest < ROWS % 3; rest++) begin
            out_rows[2 * (ROWS / 3) + rest] = in_rows[3 * (ROWS / 3) + rest];
        end
    end

endmodule
