// Two-stage synchronizer that brings another domain's reset in as a level.
module reset_level_sync (
    input  wire clk,
    input  wire reset_n,          // this domain's synchronized reset
    input  wire other_reset_n,    // the other domain's reset pin
    output wire other_ready_n
);

    reg first_stage;
    reg second_stage;

    // The other reset is sampled, never used as a clear, so this domain sees
    // it change only on its own clock edges. Its own reset reads as the other
    // domain in reset.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= other_reset_n;
            second_stage <= first_stage;
        end
    end

    assign other_ready_n = second_stage;

endmodule
