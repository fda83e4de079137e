module revision_tie #(
    parameter logic [7:0] VALUE = 8'h00
) (
    output logic [7:0] value
);

    // Each bit has a tie cell of its own and takes its HI or LO output, so that a metal-only change
    // sets any bit by moving that wire to the other output. Synthesis keeps the cells by name.
    for (genvar index = 0; index < 8; index++) begin : bits
        logic high;
        logic low;

        sky130_fd_sc_hd__conb_1 tie (
            .HI (high),
            .LO (low)
        );

        assign value[index] = VALUE[index] ? high : low;
    end

endmodule
