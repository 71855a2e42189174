// One offset of the PRS correlator, a complex accumulator of rotated products.
module prs_correlator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               accumulate,
    input  wire               differential,  // pattern defined at this offset
    input  wire [1:0]         difference,    // pattern code in quarter turns
    input  wire signed [17:0] product_re,
    input  wire signed [17:0] product_im,
    input  wire               shift,         // move the sums along the chain
    input  wire [31:0]        next_re,
    input  wire [31:0]        next_im,
    output reg  [31:0]        sum_re,
    output reg  [31:0]        sum_im
);

    // ROTATION BY THE PATTERN CODE
    wire [31:0] extended_re = {{14{product_re[17]}}, product_re};
    wire [31:0] extended_im = {{14{product_im[17]}}, product_im};

    wire [31:0] term_re     = difference[0] ? extended_im : extended_re;
    wire [31:0] term_im     = difference[0] ? extended_re : extended_im;
    wire        subtract_re = difference[1];
    wire        subtract_im = difference[1] ^ difference[0];

    // ACCUMULATORS
    // Each sum is kept as two 16-bit halves with the carry between them held
    // for one cycle, which halves the adder behind the pattern select. The sum
    // is exact once a cycle without a product has passed.
    wire        add        = accumulate & differential;
    wire [31:0] operand_re = add ? (subtract_re ? ~term_re : term_re) : 32'd0;
    wire [31:0] operand_im = add ? (subtract_im ? ~term_im : term_im) : 32'd0;

    reg         carry_re;
    reg         carry_im;

    wire [16:0] low_re  = {1'b0, sum_re[15:0]} + {1'b0, operand_re[15:0]} + {16'd0, add & subtract_re};
    wire [16:0] low_im  = {1'b0, sum_im[15:0]} + {1'b0, operand_im[15:0]} + {16'd0, add & subtract_im};
    wire [15:0] high_re = sum_re[31:16] + operand_re[31:16] + {15'd0, carry_re};
    wire [15:0] high_im = sum_im[31:16] + operand_im[31:16] + {15'd0, carry_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re   <= 32'd0;
            sum_im   <= 32'd0;
            carry_re <= 1'b0;
            carry_im <= 1'b0;
        end else if (shift) begin
            sum_re   <= next_re;
            sum_im   <= next_im;
            carry_re <= 1'b0;
            carry_im <= 1'b0;
        end else begin
            sum_re   <= {high_re, low_re[15:0]};
            sum_im   <= {high_im, low_im[15:0]};
            carry_re <= low_re[16];
            carry_im <= low_im[16];
        end
    end

endmodule
