// Polyphase interpolator of a lane.
module lane_interp (
    input  wire        clk,
    input  wire        rst_n,

    // PHASE LOOP
    input  wire        phase_valid,
    input  wire        phase_boundary,
    input  wire [4:0]  phase_tag,
    input  wire [63:0] read_word,
    input  wire        step_patch,
    input  wire [4:0]  step_patch_tag,
    input  wire [31:0] step_patch_value,
    output reg         release_nocarry,
    output reg  [31:0] mu_phase_save,

    // DELAY LINE
    input  wire        rotate_valid,
    input  wire        rotate_boundary,
    input  wire [4:0]  rotate_tag,
    input  wire [15:0] rotated_i,
    input  wire [15:0] rotated_q,
    input  wire        load_word2,
    input  wire        load_word3,
    output wire [63:0] word2_save,
    output wire [63:0] word3_save,
    output wire [63:0] word4_save,
    output wire [31:0] x7_save,

    // FILTER OUTPUT
    output reg         round_valid,
    output reg         round_boundary,
    output reg         round_output,
    output reg  [4:0]  round_tag,
    output reg  [15:0] round_i,
    output reg  [15:0] round_q,
    output wire [15:0] rounding_i,        // value entering round_i
    output wire [15:0] rounding_q
);

    genvar tap;

    // PHASE LOOP
    // The phase loop runs beside the sine table, three cycles ahead of the
    // delay line, so that the coefficient lookup gets a cycle of its own.
    reg [31:0] mu_phase;
    reg [31:0] step;
    reg [4:0]  live_tag;

    wire [31:0] mu_phase_now = phase_boundary ? read_word[31:0] : mu_phase;
    wire [31:0] step_now = phase_boundary ? read_word[63:32] : step;
    wire [32:0] mu_phase_sum = {1'b0, mu_phase_now} + {1'b0, step_now};

    reg [5:0] filter_phase;
    reg [5:0] filter_phase_delayed;
    reg [5:0] filter_phase_late;

    always @(posedge clk) begin
        if (phase_valid) begin
            mu_phase <= mu_phase_sum[31:0];
        end
        if (phase_valid & phase_boundary) begin
            step <= read_word[63:32];
            live_tag <= phase_tag;
            mu_phase_save <= mu_phase;
        end else if (step_patch & (step_patch_tag == live_tag)) begin
            step <= step_patch_value;
        end
        filter_phase <= mu_phase_sum[31] ? 6'd63 : mu_phase_sum[30:25];
        filter_phase_delayed <= filter_phase;
        filter_phase_late <= filter_phase_delayed;
    end

    reg carry;
    reg carry_delayed;
    reg carry_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry <= 1'b0;
            carry_delayed <= 1'b0;
            carry_late <= 1'b0;
            release_nocarry <= 1'b0;
        end else begin
            carry <= phase_valid & mu_phase_sum[32];
            carry_delayed <= carry;
            carry_late <= carry_delayed;
            release_nocarry <= phase_valid & ~mu_phase_sum[32];
        end
    end

    // DELAY LINE
    // On a burst boundary x7 is still in the macro read register, so the last
    // tap takes it from there for the first sample of the burst.
    reg [31:0] window [0:7];
    reg [31:0] history [0:6];
    reg [63:0] word2;
    reg [63:0] word3;

    always @(posedge clk) begin
        if (load_word2) begin
            word2 <= read_word;
        end
        if (load_word3) begin
            word3 <= read_word;
        end
    end

    integer index;

    always @(posedge clk) begin
        if (rotate_valid) begin
            window[0] <= {rotated_i, rotated_q};
            if (rotate_boundary) begin
                window[1] <= word2[31:0];
                window[2] <= word2[63:32];
                window[3] <= word3[31:0];
                window[4] <= word3[63:32];
                window[5] <= read_word[31:0];
                window[6] <= read_word[63:32];
                for (index = 0; index < 7; index = index + 1) begin
                    history[index] <= window[index];
                end
            end else begin
                for (index = 1; index < 8; index = index + 1) begin
                    window[index] <= window[index - 1];
                end
            end
        end
    end

    assign word2_save = {history[1], history[0]};
    assign word3_save = {history[3], history[2]};
    assign word4_save = {history[5], history[4]};
    assign x7_save = history[6];

    // COEFFICIENTS
    wire [127:0] coefficients_now;
    reg  [127:0] coefficients;

    interp_coef_table u_coefficients (
        .phase        (filter_phase_late),
        .coefficients (coefficients_now)
    );

    always @(posedge clk) begin
        coefficients <= coefficients_now;
    end

    reg       delay_valid;
    reg       delay_boundary;
    reg       delay_output;
    reg [4:0] delay_tag;

    always @(posedge clk) begin
        delay_tag <= rotate_tag;
    end

    // FILTER MULTIPLIERS
    wire [31:0]        last_tap = delay_boundary ? read_word[31:0] : window[7];
    wire signed [33:0] term_i [0:7];
    wire signed [33:0] term_q [0:7];

    generate
        for (tap = 0; tap < 8; tap = tap + 1) begin : filter_tap
            wire [31:0] sample = (tap == 7) ? last_tap : window[tap];
            wire signed [31:0] product_i;
            wire signed [31:0] product_q;

            pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_i (
                .clk     (clk),
                .a       (sample[31:16]),
                .b       (coefficients[16 * tap + 15 : 16 * tap]),
                .product (product_i)
            );

            pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply_q (
                .clk     (clk),
                .a       (sample[15:0]),
                .b       (coefficients[16 * tap + 15 : 16 * tap]),
                .product (product_q)
            );

            assign term_i[tap] = {{2{product_i[31]}}, product_i};
            assign term_q[tap] = {{2{product_q[31]}}, product_q};
        end
    endgenerate

    reg       multiply_valid;
    reg       multiply_boundary;
    reg       multiply_output;
    reg [4:0] multiply_tag;
    reg       product_valid;
    reg       product_boundary;
    reg       product_output;
    reg [4:0] product_tag;

    always @(posedge clk) begin
        multiply_tag <= delay_tag;
        product_tag <= multiply_tag;
    end

    // ADDER TREE
    reg signed [33:0] half_i_low;
    reg signed [33:0] half_i_high;
    reg signed [33:0] half_q_low;
    reg signed [33:0] half_q_high;
    reg signed [19:0] total_i;            // rounded sum before saturation
    reg signed [19:0] total_q;

    wire signed [34:0] total_i_sum = half_i_low + half_i_high + 35'sd16384;
    wire signed [34:0] total_q_sum = half_q_low + half_q_high + 35'sd16384;

    always @(posedge clk) begin
        half_i_low <= term_i[0] + term_i[1] + term_i[2] + term_i[3];
        half_i_high <= term_i[4] + term_i[5] + term_i[6] + term_i[7];
        half_q_low <= term_q[0] + term_q[1] + term_q[2] + term_q[3];
        half_q_high <= term_q[4] + term_q[5] + term_q[6] + term_q[7];
        total_i <= total_i_sum[34:15];
        total_q <= total_q_sum[34:15];
    end

    reg       sum_valid;
    reg       sum_boundary;
    reg       sum_output;
    reg [4:0] sum_tag;
    reg       total_valid;
    reg       total_boundary;
    reg       total_output;
    reg [4:0] total_tag;

    always @(posedge clk) begin
        sum_tag <= product_tag;
        total_tag <= sum_tag;
        round_tag <= total_tag;
    end

    // ROUNDING
    wire total_i_over = total_i[19:15] != {5{total_i[15]}};
    wire total_q_over = total_q[19:15] != {5{total_q[15]}};

    assign rounding_i = total_i_over ? {total_i[19], {15{~total_i[19]}}} : total_i[15:0];
    assign rounding_q = total_q_over ? {total_q[19], {15{~total_q[19]}}} : total_q[15:0];

    always @(posedge clk) begin
        round_i <= rounding_i;
        round_q <= rounding_q;
    end

    // STAGE VALIDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 1'b0;
            delay_boundary <= 1'b0;
            delay_output <= 1'b0;
            multiply_valid <= 1'b0;
            multiply_boundary <= 1'b0;
            multiply_output <= 1'b0;
            product_valid <= 1'b0;
            product_boundary <= 1'b0;
            product_output <= 1'b0;
            sum_valid <= 1'b0;
            sum_boundary <= 1'b0;
            sum_output <= 1'b0;
            total_valid <= 1'b0;
            total_boundary <= 1'b0;
            total_output <= 1'b0;
            round_valid <= 1'b0;
            round_boundary <= 1'b0;
            round_output <= 1'b0;
        end else begin
            delay_valid <= rotate_valid;
            delay_boundary <= rotate_valid & rotate_boundary;
            delay_output <= carry_late;
            multiply_valid <= delay_valid;
            multiply_boundary <= delay_boundary;
            multiply_output <= delay_output;
            product_valid <= multiply_valid;
            product_boundary <= multiply_boundary;
            product_output <= multiply_output;
            sum_valid <= product_valid;
            sum_boundary <= product_boundary;
            sum_output <= product_output;
            total_valid <= sum_valid;
            total_boundary <= sum_boundary;
            total_output <= sum_output;
            round_valid <= total_valid;
            round_boundary <= total_boundary;
            round_output <= total_output;
        end
    end

endmodule
