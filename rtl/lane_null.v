// Null detector and symbol and frame markers of a lane.
module lane_null (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        round_valid,
    input  wire        round_boundary,
    input  wire        round_output,
    input  wire [4:0]  round_tag,
    input  wire [15:0] round_i,
    input  wire [15:0] round_q,
    input  wire [15:0] rounding_i,
    input  wire [15:0] rounding_q,

    input  wire [63:0] read_word,
    input  wire        load_word5,
    input  wire        load_word6,
    input  wire        load_word7,
    output reg  [31:0] block_sum_save,
    output wire [63:0] word6_save,
    output wire [63:0] word7_save,

    input  wire [31:0] null_config,

    output wire        push_valid,
    output wire [39:0] push_data,
    output wire        null_found
);

    localparam [17:0] NULL_LENGTH = 18'd2656;
    localparam [17:0] FRAME_LAST = 18'd196607;
    localparam [11:0] NULL_SYMBOL_LAST = 12'd2655;
    localparam [11:0] SYMBOL_LAST = 12'd2551;

    wire [3:0]  dip_shift = null_config[3:0];
    wire [3:0]  average_shift = null_config[7:4];
    wire [7:0]  dip_blocks = null_config[15:8];
    wire [11:0] align = null_config[27:16];

    // SQUARERS
    wire signed [31:0] square_i;
    wire signed [31:0] square_q;

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_square_i (
        .clk     (clk),
        .a       (rounding_i),
        .b       (rounding_i),
        .product (square_i)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_square_q (
        .clk     (clk),
        .a       (rounding_q),
        .b       (rounding_q),
        .product (square_q)
    );

    reg power_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= round_valid & round_output;
        end
    end

    // LIVE STATE
    reg [31:0] block_sum;
    reg [5:0]  block_count;
    reg [7:0]  dip_run;
    reg [23:0] average;
    reg [17:0] fpos;
    reg [11:0] spos;

    // BLOCK POWER
    // Only -32768 squares to 2^30, and two of them give a power of 2^24,
    // which the 24-bit power drops, so bit 30 is cleared in that case.
    wire        both_full = square_i[30] & square_q[30];
    wire [30:0] square_i_used = {square_i[30] & ~both_full, square_i[29:0]};
    wire [30:0] square_q_used = {square_q[30] & ~both_full, square_q[29:0]};

    // The squares are added to the block sum times 128, so the power needs no
    // adder of its own. The level is this sum over 8192, so the dip compare
    // and the average difference work on it directly.
    wire [38:0] scaled_sum = {block_sum, 7'd0} + {8'd0, square_i_used} + {8'd0, square_q_used};
    wire [31:0] block_sum_added = scaled_sum[38:7];
    wire [23:0] threshold = average >> dip_shift;
    wire        dip = scaled_sum < {2'd0, threshold, 13'd0};
    wire        block_end = block_count == 6'd63;
    wire        block_closed = power_valid & block_end;
    wire        reload = block_closed & ~dip & (dip_run >= dip_blocks);

    wire [39:0] level_offset = {1'b0, scaled_sum} - {3'd0, average, 13'd0};
    wire signed [24:0] level_difference = level_offset[37:13];
    wire signed [24:0] level_step = level_difference >>> average_shift;

    reg [31:0] block_sum_next;
    reg [5:0]  block_count_next;
    reg [7:0]  dip_run_next;
    reg [23:0] average_next;

    always @* begin
        block_sum_next = block_sum;
        block_count_next = block_count;
        dip_run_next = dip_run;
        average_next = average;
        if (block_closed) begin
            block_sum_next = 32'd0;
            block_count_next = 6'd0;
            if (dip) begin
                if (dip_run != 8'd255) begin
                    dip_run_next = dip_run + 8'd1;
                end
            end else begin
                dip_run_next = 8'd0;
                average_next = average + level_step[23:0];
            end
        end else if (power_valid) begin
            block_sum_next = block_sum_added;
            block_count_next = block_count + 6'd1;
        end
    end

    // LOADING
    reg [31:0] load_block_sum;
    reg [5:0]  load_block_count;
    reg [7:0]  load_dip_run;
    reg [23:0] load_average;
    reg [17:0] load_fpos;
    reg [11:0] load_spos;

    always @(posedge clk) begin
        if (load_word5) begin
            load_block_sum <= read_word[63:32];
        end
        if (load_word6) begin
            load_dip_run <= read_word[63:56];
            load_block_count <= read_word[55:50];
            load_average <= read_word[23:0];
        end
        if (load_word7) begin
            load_spos <= read_word[29:18];
            load_fpos <= read_word[17:0];
        end
    end

    // MARKERS
    // A null that ends on the previous output reloads the counters in the
    // same cycle as this output is marked, so the reload selects last.
    wire        boundary = round_valid & round_boundary;
    wire        marking = round_valid & round_output;
    wire        reload_here = reload & ~boundary;
    wire [17:0] fpos_plain = boundary ? load_fpos : fpos;
    wire [11:0] spos_plain = boundary ? load_spos : spos;
    wire [17:0] fpos_reload = NULL_LENGTH + {6'd0, align};

    wire frame_mark = ~reload_here & (fpos_plain == 18'd0);
    wire symbol_mark = reload_here ? (align == 12'd0) : (spos_plain == 12'd0);
    wire null_mark = ~reload_here & (fpos_plain < NULL_LENGTH);

    assign push_valid = marking;
    assign push_data = {round_i, round_q, round_tag, symbol_mark, frame_mark, null_mark};

    // A null found: the block end that sets the frame position, live or in the
    // shadow, for whichever ensemble the lane is on.
    assign null_found = reload;

    // COUNTERS
    function [17:0] next_fpos;
        input [17:0] position;
        begin
            next_fpos = (position == FRAME_LAST) ? 18'd0 : position + 18'd1;
        end
    endfunction

    function [11:0] next_spos;
        input [17:0] position;
        input [11:0] symbol_position;
        reg   [11:0] last;
        begin
            last = (position < NULL_LENGTH) ? NULL_SYMBOL_LAST : SYMBOL_LAST;
            next_spos = (symbol_position == last) ? 12'd0 : symbol_position + 12'd1;
        end
    endfunction

    // A reloaded position lies in the first data symbol, so its advance
    // never wraps the frame and uses the data symbol length.
    wire [17:0] fpos_plain_next = marking ? next_fpos(fpos_plain) : fpos_plain;
    wire [11:0] spos_plain_next = marking ? next_spos(fpos_plain, spos_plain) : spos_plain;
    wire [17:0] fpos_reload_next = fpos_reload + {17'd0, marking};
    wire [11:0] spos_reload_next = (marking & (align == SYMBOL_LAST)) ? 12'd0 : align + {11'd0, marking};

    always @(posedge clk) begin
        fpos <= reload_here ? fpos_reload_next : fpos_plain_next;
        spos <= reload_here ? spos_reload_next : spos_plain_next;
    end

    // SWAP AND SHADOW
    reg [5:0]  shadow_block_count;
    reg [7:0]  shadow_dip_run;
    reg [23:0] shadow_average;
    reg [17:0] shadow_fpos;
    reg [11:0] shadow_spos;

    always @(posedge clk) begin
        if (boundary) begin
            block_sum <= load_block_sum;
            block_count <= load_block_count;
            dip_run <= load_dip_run;
            average <= load_average;
            block_sum_save <= block_sum_next;
            shadow_block_count <= block_count_next;
            shadow_dip_run <= dip_run_next;
            shadow_average <= average_next;
            shadow_fpos <= reload ? fpos_reload : fpos;
            shadow_spos <= reload ? align : spos;
        end else begin
            block_sum <= block_sum_next;
            block_count <= block_count_next;
            dip_run <= dip_run_next;
            average <= average_next;
        end
    end

    assign word6_save = {shadow_dip_run, shadow_block_count, 18'd0, 8'd0, shadow_average};
    assign word7_save = {32'd0, 2'd0, shadow_spos, shadow_fpos};

endmodule
