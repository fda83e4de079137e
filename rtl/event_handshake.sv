module event_handshake (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic source_event,
    input  logic hclk,
    input  logic hrst_n,
    output logic event_seen
);

    logic level;
    logic waiting;
    logic raise;
    logic acknowledge;
    logic level_seen;
    logic level_before;

    // source side
    sync_cell acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (level_seen),
        .q     (acknowledge)
    );

    // an event during a handshake waits for the next one, so a flag cleared meanwhile is set again
    assign raise = !level && !acknowledge && (source_event || waiting);

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            level <= 1'b0;
            waiting <= 1'b0;
        end else begin
            level <= raise || (level && !acknowledge);
            waiting <= (waiting || source_event) && !raise;
        end
    end

    // hclk side
    // the synchronizer and its edge register reset to one, as if the level had been seen,
    // so that a level still held across hresetn sets no flag
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) level_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (level),
        .q     (level_seen)
    );

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            level_before <= 1'b1;
        end else begin
            level_before <= level_seen;
        end
    end

    assign event_seen = level_seen && !level_before;

endmodule
