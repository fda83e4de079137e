module sky130_fd_sc_hd__conb_1 (
    output logic HI,
    output logic LO
);

    assign HI = 1'b1;
    assign LO = 1'b0;

endmodule
