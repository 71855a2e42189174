// Checks that the read-back word is zero while the search is idle with a scratch word waiting.
module readback_harness (
    output wire bad
);

    // Each step of the model is one clk edge, so the value of clk itself is not read. The
    // reset is low at the start and free after.
    wire clk          = $anyseq;
    reg  rst_n        = 1'b0;
    wire reset_choice = $anyseq;

    always @($global_clock) begin
        rst_n <= reset_choice;
    end

    wire [1:0] search_state;
    wire       scratch_pending;
    wire [6:0] readback_word;

    cut u_cut (
        .clk             (clk),
        .rst_n           (rst_n),
        .search_state    (search_state),
        .scratch_pending (scratch_pending),
        .readback_word   (readback_word)
    );

    assign bad = (search_state == 2'd0) & scratch_pending & (readback_word != 7'd0);

endmodule
