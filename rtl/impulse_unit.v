// Impulse unit: tap power averages, first-arrival search and the PI loop.
module impulse_unit #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cir_valid,
    output wire        cir_ready,
    input  wire [15:0] cir_re,
    input  wire [15:0] cir_im,
    input  wire [5:0]  cir_ens,
    input  wire        cir_last,
    output wire        step0_valid,
    input  wire        step0_ready,
    output wire [4:0]  step0_tag,
    output wire [31:0] step0_value,
    output wire        step1_valid,
    input  wire        step1_ready,
    output wire [4:0]  step1_tag,
    output wire [31:0] step1_value,
    input  wire [31:0] cir_config,
    input  wire [15:0] pi_kp,
    input  wire [15:0] pi_ki,
    input  wire        step_request,
    input  wire        step_write,
    input  wire [5:0]  step_ens,
    input  wire [1:0]  step_word,
    input  wire [31:0] step_write_data,
    output wire        step_done,
    output wire [31:0] step_read_data,
    output reg         drop_pulse
);

    localparam ENSEMBLES  = 19 * LANES;
    localparam MACROS     = (ENSEMBLES + 7) / 8;
    localparam LAST_MACRO = MACROS - 1;

    localparam [5:0] ENSEMBLE_LIMIT = ENSEMBLES;
    localparam [2:0] LAST_INDEX     = LAST_MACRO[2:0];
    localparam [2:0] SCRATCH_SLOT   = ENSEMBLES[2:0];  // first unused slot of the last macro

    localparam [1:0] SEARCH_IDLE      = 2'd0;
    localparam [1:0] SEARCH_THRESHOLD = 2'd1;
    localparam [1:0] SEARCH_READ      = 2'd2;
    localparam [1:0] SEARCH_DONE      = 2'd3;

    wire [7:0] frac   = cir_config[7:0];
    wire [7:0] target = cir_config[15:8];
    wire [3:0] alpha  = cir_config[19:16];

    // SWEEP AFTER RESET
    reg [8:0] sweep_count;
    reg       sweep_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_count  <= 9'd0;
            sweep_active <= 1'b1;
        end else if (sweep_active) begin
            sweep_count <= sweep_count + 9'd1;
            if (sweep_count == 9'd511)
                sweep_active <= 1'b0;
        end
    end

    // INPUT BUFFER
    wire        head_valid;
    wire        head_take;
    wire [38:0] head_data;

    port_buffer #(.WIDTH(39)) u_input (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (~sweep_active),
        .in_valid  (cir_valid),
        .in_ready  (cir_ready),
        .in_data   ({cir_last, cir_ens, cir_re, cir_im}),
        .out_valid (head_valid),
        .out_take  (head_take),
        .out_data  (head_data)
    );

    wire        head_last = head_data[38];
    wire [5:0]  head_ens  = head_data[37:32];
    wire [15:0] head_re   = head_data[31:16];
    wire [15:0] head_im   = head_data[15:0];

    // FRAME TRACKING
    wire        expect_start;
    wire        value_used;
    wire        frame_start;
    wire        frame_end;
    wire        frame_good;
    wire [10:0] value_index;
    wire        commit_busy;

    // A new frame waits while the previous one is still being committed,
    // because both use the scratch slot and the same ensemble's averages.
    assign head_take = head_valid & ~(expect_start & commit_busy);

    fft_frame_counter u_frame (
        .clk          (clk),
        .rst_n        (rst_n),
        .take         (head_take),
        .last         (head_last),
        .expect_start (expect_start),
        .value_used   (value_used),
        .frame_start  (frame_start),
        .frame_end    (frame_end),
        .frame_good   (frame_good),
        .value_index  (value_index)
    );

    reg [5:0] frame_ens;
    reg       frame_range;
    reg       frame_alive;

    wire head_in_range = (head_ens < ENSEMBLE_LIMIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ens   <= 6'd0;
            frame_range <= 1'b0;
            frame_alive <= 1'b0;
        end else if (frame_start) begin
            frame_ens   <= head_ens;
            frame_range <= head_in_range;
            frame_alive <= head_in_range & ~frame_end;
        end else if (frame_end) begin
            frame_alive <= 1'b0;
        end
    end

    wire [2:0] ensemble_macro = frame_ens[5:3];
    wire [2:0] ensemble_slot  = frame_ens[2:0];
    wire       tap_use        = value_used & (value_index[10:8] == 3'd0)
                              & (frame_start ? head_in_range : frame_alive);

    // TAP POWER
    // Every frame end flushes the taps in flight, so the taps of a frame that
    // is dropped never reach the averages or start a search.
    reg        tap_valid;
    reg        square_valid;
    reg        sum_valid;
    reg        update_valid;
    reg        average_valid;
    reg [7:0]  tap_index;
    reg [7:0]  square_index;
    reg [7:0]  sum_index;
    reg [7:0]  update_index;
    reg [7:0]  average_index;
    reg [15:0] tap_re;
    reg [15:0] tap_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid     <= 1'b0;
            square_valid  <= 1'b0;
            sum_valid     <= 1'b0;
            update_valid  <= 1'b0;
            average_valid <= 1'b0;
        end else begin
            tap_valid     <= tap_use & ~frame_end;
            square_valid  <= tap_valid & ~frame_end;
            sum_valid     <= square_valid & ~frame_end;
            update_valid  <= sum_valid & ~frame_end;
            average_valid <= update_valid & ~frame_end;
        end
    end

    always @(posedge clk) begin
        tap_index     <= value_index[7:0];
        tap_re        <= head_re;
        tap_im        <= head_im;
        square_index  <= tap_index;
        sum_index     <= square_index;
        update_index  <= sum_index;
        average_index <= update_index;
    end

    wire signed [31:0] square_re;
    wire signed [31:0] square_im;

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_square_re (
        .clk     (clk),
        .a       (tap_re),
        .b       (tap_re),
        .product (square_re)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_square_im (
        .clk     (clk),
        .a       (tap_im),
        .b       (tap_im),
        .product (square_im)
    );

    wire [31:0] power_sum = square_re + square_im;

    reg [15:0] update_power;

    always @(posedge clk) begin
        update_power <= power_sum[31] ? 16'hFFFF : power_sum[30:15];
    end

    // RUNNING AVERAGE
    // The old word is read when its first tap is in the square stage, so that it
    // sits in the read register from the update stage of that tap to that of the fourth.
    wire         stream_read = square_valid & (square_index[1:0] == 2'd0);
    wire [511:0] read_words;
    wire [63:0]  old_word     = read_words[64*ensemble_macro +: 64];
    wire [63:0]  scratch_read = read_words[64*LAST_MACRO +: 64];

    reg [15:0] old_average;

    always @* begin
        case (update_index[1:0])
            2'd0:    old_average = old_word[15:0];
            2'd1:    old_average = old_word[31:16];
            2'd2:    old_average = old_word[47:32];
            default: old_average = old_word[63:48];
        endcase
    end

    wire signed [16:0] average_step    = $signed({1'b0, update_power}) - $signed({1'b0, old_average});
    wire signed [16:0] average_shifted = average_step >>> alpha;
    wire        [16:0] average_sum     = {1'b0, old_average} + average_shifted;

    reg [15:0] average_value;

    always @(posedge clk) begin
        average_value <= average_sum[15:0];
    end

    // PEAK AND WORD ASSEMBLY
    reg [15:0] peak;
    reg [47:0] word_buffer;
    reg        scratch_pending;
    reg [5:0]  scratch_word;
    reg [63:0] scratch_data;

    wire scratch_conflict = stream_read & (ensemble_macro == LAST_INDEX);
    wire scratch_issue    = scratch_pending & ~scratch_conflict;
    wire word_complete    = average_valid & (average_index[1:0] == 2'd3);

    always @(posedge clk) begin
        if (average_valid) begin
            if (average_index == 8'd0 || average_value > peak)
                peak <= average_value;
            case (average_index[1:0])
                2'd0:    word_buffer[15:0]  <= average_value;
                2'd1:    word_buffer[31:16] <= average_value;
                2'd2:    word_buffer[47:32] <= average_value;
                default: ;
            endcase
        end
        if (word_complete) begin
            scratch_word <= average_index[7:2];
            scratch_data <= {average_value, word_buffer};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scratch_pending <= 1'b0;
        else if (frame_end)
            scratch_pending <= 1'b0;
        else if (word_complete)
            scratch_pending <= 1'b1;
        else if (scratch_issue)
            scratch_pending <= 1'b0;
    end

    // FIRST ARRIVAL
    reg [1:0]  search_state;
    reg [1:0]  threshold_wait;
    reg [15:0] threshold;
    reg [6:0]  readback_word;
    reg        readback1_valid;
    reg        readback2_valid;
    reg [5:0]  readback1_word;
    reg [5:0]  readback2_word;
    reg [7:0]  first;
    reg        peak_zero;

    wire search_start   = scratch_issue & (scratch_word == 6'd63) & ~frame_end;
    wire readback_issue = (search_state == SEARCH_READ) & ~readback_word[6];

    wire signed [25:0] threshold_product;

    pipe_mult #(.A_WIDTH(17), .B_WIDTH(9)) u_threshold (
        .clk     (clk),
        .a       ({1'b0, peak}),
        .b       ({1'b0, frac}),
        .product (threshold_product)
    );

    wire [3:0]  above = {scratch_read[63:48] > threshold,
                         scratch_read[47:32] > threshold,
                         scratch_read[31:16] > threshold,
                         scratch_read[15:0]  > threshold};

    reg [1:0] above_lowest;

    always @* begin
        if (above[0])
            above_lowest = 2'd0;
        else if (above[1])
            above_lowest = 2'd1;
        else if (above[2])
            above_lowest = 2'd2;
        else
            above_lowest = 2'd3;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_state    <= SEARCH_IDLE;
            threshold_wait  <= 2'd0;
            readback_word   <= 7'd0;
            readback1_valid <= 1'b0;
            readback2_valid <= 1'b0;
            peak_zero       <= 1'b0;
        end else if (frame_end) begin
            search_state    <= SEARCH_IDLE;
            readback1_valid <= 1'b0;
            readback2_valid <= 1'b0;
        end else begin
            readback1_valid <= readback_issue;
            readback2_valid <= readback1_valid;
            case (search_state)
                SEARCH_IDLE: begin
                    if (search_start) begin
                        peak_zero      <= (peak == 16'd0);
                        search_state   <= (peak == 16'd0) ? SEARCH_DONE : SEARCH_THRESHOLD;
                        threshold_wait <= 2'd0;
                        readback_word  <= 7'd0;
                    end
                end
                SEARCH_THRESHOLD: begin
                    threshold_wait <= threshold_wait + 2'd1;
                    if (threshold_wait == 2'd2)
                        search_state <= SEARCH_READ;
                end
                SEARCH_READ: begin
                    if (readback_issue)
                        readback_word <= readback_word + 7'd1;
                    if (readback2_valid && (above != 4'd0 || readback2_word == 6'd63))
                        search_state <= SEARCH_DONE;
                end
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (search_state == SEARCH_THRESHOLD && threshold_wait == 2'd2)
            threshold <= threshold_product[23:8];
        readback1_word <= readback_word[5:0];
        readback2_word <= readback1_word;
        if (search_state == SEARCH_READ && readback2_valid)
            first <= {readback2_word, above_lowest};
    end

    // COMMIT
    // Averages of a frame go to the scratch slot first and are copied into the
    // ensemble's words only once the frame has proved to be 2048 values long.
    reg        copy_active;
    reg [6:0]  copy_word;
    reg        copy1_valid;
    reg        copy2_valid;
    reg [5:0]  copy1_word;
    reg [5:0]  copy2_word;
    reg        update_request;
    reg [5:0]  update_ens;
    reg [7:0]  update_first;
    reg [15:0] update_peak;
    reg [8:0]  update_error;
    wire       update_accept;

    wire same_macro = (ensemble_macro == LAST_INDEX);
    wire copy_read  = copy_active & ~copy_word[6] & ~(same_macro & copy2_valid);
    wire commit     = frame_good & frame_range;

    assign commit_busy = copy_active | update_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_word   <= 7'd0;
            copy1_valid <= 1'b0;
            copy2_valid <= 1'b0;
        end else begin
            copy1_valid <= copy_read;
            copy2_valid <= copy1_valid;
            if (commit) begin
                copy_active <= 1'b1;
                copy_word   <= 7'd0;
            end else begin
                if (copy_read)
                    copy_word <= copy_word + 7'd1;
                if (copy2_valid && copy2_word == 6'd63)
                    copy_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        copy1_word <= copy_word[5:0];
        copy2_word <= copy1_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_request <= 1'b0;
        else if (commit && search_state == SEARCH_DONE && !peak_zero)
            update_request <= 1'b1;
        else if (update_accept)
            update_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (commit) begin
            update_ens   <= frame_ens;
            update_first <= first;
            update_peak  <= peak;
            update_error <= {1'b0, target} - {1'b0, first};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drop_pulse <= 1'b0;
        else
            drop_pulse <= frame_end & ~(frame_good & frame_range);
    end

    // AVERAGE MACRO PORTS
    wire [MACROS-1:0] macro_enable;
    wire [MACROS-1:0] macro_write;
    wire [9*MACROS-1:0]  macro_address;
    wire [64*MACROS-1:0] macro_write_data;
    wire [64*MACROS-1:0] macro_read_data;

    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : port
            wire ensemble_here = (ensemble_macro == macro);
            wire last_here     = (macro == LAST_MACRO);
            wire stream        = stream_read & ensemble_here;
            wire scratch       = scratch_issue & last_here;
            wire readback      = readback_issue & last_here;
            wire copy_from     = copy_read & last_here;
            wire copy_to       = copy2_valid & ensemble_here;

            reg [8:0] address;

            always @* begin
                if (sweep_active)
                    address = sweep_count;
                else if (stream)
                    address = {ensemble_slot, square_index[7:2]};
                else if (copy_to)
                    address = {ensemble_slot, copy2_word};
                else if (scratch)
                    address = {SCRATCH_SLOT, scratch_word};
                else if (readback)
                    address = {SCRATCH_SLOT, readback_word[5:0]};
                else
                    address = {SCRATCH_SLOT, copy_word[5:0]};
            end

            assign macro_enable[macro]  = sweep_active | stream | scratch | readback | copy_from | copy_to;
            assign macro_write[macro]   = sweep_active | scratch | copy_to;
            assign macro_address[9*macro+8:9*macro] = address;
            assign macro_write_data[64*macro+63:64*macro] =
                sweep_active ? 64'd0 : (copy_to ? scratch_read : scratch_data);

            reg [63:0] read_word;  // macro output, registered in the pin channel

            always @(posedge clk) begin
                read_word <= macro_read_data[64*macro+63:64*macro];
            end

            assign read_words[64*macro+63:64*macro] = read_word;
        end
        if (MACROS < 8) begin : unused_words
            assign read_words[511:64*MACROS] = {(64*(8-MACROS)){1'b0}};
        end
    endgenerate

    // AVERAGE MACROS
    sram_512x64 u_average0 (
        .clk        (clk),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (macro_address[8:0]),
        .write_data (macro_write_data[63:0]),
        .write_mask ({64{1'b1}}),
        .read_data  (macro_read_data[63:0])
    );

    sram_512x64 u_average1 (
        .clk        (clk),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (macro_address[17:9]),
        .write_data (macro_write_data[127:64]),
        .write_mask ({64{1'b1}}),
        .read_data  (macro_read_data[127:64])
    );

    sram_512x64 u_average2 (
        .clk        (clk),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .address    (macro_address[26:18]),
        .write_data (macro_write_data[191:128]),
        .write_mask ({64{1'b1}}),
        .read_data  (macro_read_data[191:128])
    );

    generate
        if (MACROS > 3) begin : upper
            sram_512x64 u_average3 (
                .clk        (clk),
                .enable     (macro_enable[3]),
                .write      (macro_write[3]),
                .address    (macro_address[35:27]),
                .write_data (macro_write_data[255:192]),
                .write_mask ({64{1'b1}}),
                .read_data  (macro_read_data[255:192])
            );

            sram_512x64 u_average4 (
                .clk        (clk),
                .enable     (macro_enable[4]),
                .write      (macro_write[4]),
                .address    (macro_address[44:36]),
                .write_data (macro_write_data[319:256]),
                .write_mask ({64{1'b1}}),
                .read_data  (macro_read_data[319:256])
            );
        end
    endgenerate

    // PI LOOP
    impulse_loop #(.LANES(LANES)) u_loop (
        .clk             (clk),
        .rst_n           (rst_n),
        .sweep_active    (sweep_active),
        .sweep_count     (sweep_count),
        .update_request  (update_request),
        .update_accept   (update_accept),
        .update_ens      (update_ens),
        .update_first    (update_first),
        .update_peak     (update_peak),
        .update_error    (update_error),
        .pi_kp           (pi_kp),
        .pi_ki           (pi_ki),
        .step_request    (step_request),
        .step_write      (step_write),
        .step_ens        (step_ens),
        .step_word       (step_word),
        .step_write_data (step_write_data),
        .step_done       (step_done),
        .step_read_data  (step_read_data),
        .step0_valid     (step0_valid),
        .step0_ready     (step0_ready),
        .step0_tag       (step0_tag),
        .step0_value     (step0_value),
        .step1_valid     (step1_valid),
        .step1_ready     (step1_ready),
        .step1_tag       (step1_tag),
        .step1_value     (step1_value)
    );

endmodule
