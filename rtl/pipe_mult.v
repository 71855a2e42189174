// Signed multiplier pipelined in two stages.
module pipe_mult #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input  wire                                clk,
    input  wire signed [A_WIDTH-1:0]           a,
    input  wire signed [B_WIDTH-1:0]           b,
    output reg  signed [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam LOW_WIDTH  = B_WIDTH / 2;
    localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    // PARTIAL PRODUCTS
    wire        [LOW_WIDTH-1:0]  b_low  = b[LOW_WIDTH-1:0];
    wire signed [HIGH_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];

    reg signed [A_WIDTH+LOW_WIDTH:0]     partial_low;
    reg signed [A_WIDTH+HIGH_WIDTH-1:0]  partial_high;

    always @(posedge clk) begin
        partial_low  <= a * $signed({1'b0, b_low});
        partial_high <= a * b_high;
    end

    // SUM
    always @(posedge clk) begin
        product <= (partial_high <<< LOW_WIDTH) + partial_low;
    end

endmodule
