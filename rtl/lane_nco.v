// NCO derotator of a lane.
module lane_nco (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        slot_valid,
    input  wire        slot_boundary,
    input  wire [4:0]  slot_tag,
    input  wire [15:0] slot_i,
    input  wire [15:0] slot_q,

    input  wire [63:0] read_word,
    input  wire        freq_patch,
    input  wire [4:0]  freq_patch_tag,
    input  wire [31:0] freq_patch_value,
    output reg  [31:0] phase_save,

    // PHASE STAGE, FOR THE INTERPOLATOR
    output reg         phase_valid,
    output reg         phase_boundary,
    output reg  [4:0]  phase_tag,

    // DEROTATED SAMPLE
    output reg         rotate_valid,
    output reg         rotate_boundary,
    output reg  [4:0]  rotate_tag,
    output wire [15:0] rotated_i,
    output wire [15:0] rotated_q
);

    reg [31:0] phase;
    reg [31:0] freq;
    reg [4:0]  live_tag;

    // PHASE ADD
    wire [31:0] phase_now = slot_boundary ? read_word[31:0] : phase;
    wire [31:0] freq_now = slot_boundary ? read_word[63:32] : freq;

    reg [9:0]  phase_index;
    reg [15:0] phase_i;
    reg [15:0] phase_q;

    always @(posedge clk) begin
        if (slot_valid) begin
            phase <= phase_now + freq_now;
        end
        if (slot_valid & slot_boundary) begin
            freq <= read_word[63:32];
            live_tag <= slot_tag;
            phase_save <= phase;
        end else if (freq_patch & (freq_patch_tag == live_tag)) begin
            freq <= freq_patch_value;
        end
        phase_index <= phase_now[31:22];
        phase_tag <= slot_tag;
        phase_i <= slot_i;
        phase_q <= slot_q;
    end

    // SINE TABLE
    wire [1:0] quadrant = phase_index[9:8];
    wire [7:0] offset = phase_index[7:0];
    wire [15:0] sine_magnitude;
    wire [15:0] cosine_magnitude;

    nco_sine_table u_sine (
        .index (quadrant[0] ? ~offset : offset),
        .value (sine_magnitude)
    );

    nco_sine_table u_cosine (
        .index (quadrant[0] ? offset : ~offset),
        .value (cosine_magnitude)
    );

    reg               table_valid;
    reg               table_boundary;
    reg        [4:0]  table_tag;
    reg signed [15:0] table_i;
    reg signed [15:0] table_q;
    reg signed [15:0] sine;
    reg signed [15:0] cosine;

    always @(posedge clk) begin
        sine <= quadrant[1] ? -sine_magnitude : sine_magnitude;
        cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
        table_tag <= phase_tag;
        table_i <= phase_i;
        table_q <= phase_q;
    end

    // DEROTATOR MULTIPLIERS
    wire signed [31:0] product_ic;
    wire signed [31:0] product_qs;
    wire signed [31:0] product_qc;
    wire signed [31:0] product_is;

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_ic (
        .clk     (clk),
        .a       (table_i),
        .b       (cosine),
        .product (product_ic)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_qs (
        .clk     (clk),
        .a       (table_q),
        .b       (sine),
        .product (product_qs)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_qc (
        .clk     (clk),
        .a       (table_q),
        .b       (cosine),
        .product (product_qc)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_is (
        .clk     (clk),
        .a       (table_i),
        .b       (sine),
        .product (product_is)
    );

    reg       multiply_valid;
    reg       multiply_boundary;
    reg [4:0] multiply_tag;

    always @(posedge clk) begin
        multiply_tag <= table_tag;
        rotate_tag <= multiply_tag;
    end

    // STAGE VALIDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_boundary <= 1'b0;
            table_valid <= 1'b0;
            table_boundary <= 1'b0;
            multiply_valid <= 1'b0;
            multiply_boundary <= 1'b0;
            rotate_valid <= 1'b0;
            rotate_boundary <= 1'b0;
        end else begin
            phase_valid <= slot_valid;
            phase_boundary <= slot_valid & slot_boundary;
            table_valid <= phase_valid;
            table_boundary <= phase_boundary;
            multiply_valid <= table_valid;
            multiply_boundary <= table_boundary;
            rotate_valid <= multiply_valid;
            rotate_boundary <= multiply_boundary;
        end
    end

    // ROUNDING AND SATURATION
    wire signed [32:0] rotated_i_sum = product_ic + product_qs + 33'sd16384;
    wire signed [32:0] rotated_q_sum = product_qc - product_is + 33'sd16384;
    wire [17:0] rotated_i_wide = rotated_i_sum[32:15];
    wire [17:0] rotated_q_wide = rotated_q_sum[32:15];
    wire rotated_i_over = rotated_i_wide[17:15] != {3{rotated_i_wide[15]}};
    wire rotated_q_over = rotated_q_wide[17:15] != {3{rotated_q_wide[15]}};

    assign rotated_i = rotated_i_over ? {rotated_i_wide[17], {15{~rotated_i_wide[17]}}} : rotated_i_wide[15:0];
    assign rotated_q = rotated_q_over ? {rotated_q_wide[17], {15{~rotated_q_wide[17]}}} : rotated_q_wide[15:0];

endmodule
