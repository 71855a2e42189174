// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire sync_reset_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan test drives every reset straight from its pin. The bypass is a kit
    // cell, so that synthesis cannot fold the raw pin into the reset logic
    // behind it, where the crossing check would read it as unsynchronized.
    sg13g2_mux2_1 u_bypass (
        .A0 (second_stage),
        .A1 (reset_n),
        .S  (test_mode),
        .X  (sync_reset_n)
    );

endmodule
