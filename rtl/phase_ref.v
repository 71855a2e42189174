// Phase-reference unit: carrier banks, integer offset search and pattern stripping.
module phase_ref #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        prs_valid,
    output reg         prs_ready,
    input  wire [15:0] prs_re,
    input  wire [15:0] prs_im,
    input  wire [5:0]  prs_ens,
    input  wire        prs_last,
    output wire        strip_valid,
    input  wire        strip_ready,
    output wire [15:0] strip_re,
    output wire [15:0] strip_im,
    output wire [5:0]  strip_ens,
    output wire        strip_last,
    input  wire [5:0]  result_index,
    output reg  [31:0] result_data,
    output reg         estimate_pulse,
    output reg         drop_pulse,
    output reg         skip_pulse
);

    localparam ENSEMBLES = 19 * LANES;

    localparam [5:0] ENSEMBLE_LIMIT = ENSEMBLES;

    localparam [1:0] BANK_FREE    = 2'd0;
    localparam [1:0] BANK_FILLING = 2'd1;
    localparam [1:0] BANK_STORED  = 2'd2;
    localparam [1:0] BANK_ACTIVE  = 2'd3;

    localparam [1:0] MODE_TAKE  = 2'd0;
    localparam [1:0] MODE_SKIP  = 2'd1;
    localparam [1:0] MODE_BUSY  = 2'd2;  // dropped, both banks busy
    localparam [1:0] MODE_RANGE = 2'd3;  // dropped, ens out of range

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_PASS1  = 2'd1;
    localparam [1:0] STATE_SEARCH = 2'd2;
    localparam [1:0] STATE_PASS2  = 2'd3;

    localparam [11:0] PREROLL      = 12'd19;    // pattern lookups ahead of the first read
    localparam [11:0] PASS1_END    = 12'd2073;  // the last product and its carry are in
    localparam [10:0] PATTERN_HEAD = 11'd2036;  // bin -12
    localparam [4:0]  SEARCH_END   = 5'd27;

    // READY AFTER RESET
    // The port opens only after the 512 cycles in which the other units sweep
    // their macros, because no FFT input may take a value before the sweep ends.
    reg [9:0] startup_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup_count <= 10'd0;
            prs_ready     <= 1'b0;
        end else begin
            if (!startup_count[9])
                startup_count <= startup_count + 10'd1;
            prs_ready <= startup_count[9];
        end
    end

    // INPUT REGISTER
    reg        in_valid;
    reg [15:0] in_re;
    reg [15:0] in_im;
    reg [5:0]  in_ens;
    reg        in_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= prs_valid & prs_ready;
    end

    always @(posedge clk) begin
        in_re   <= prs_re;
        in_im   <= prs_im;
        in_ens  <= prs_ens;
        in_last <= prs_last;
    end

    // FRAME TRACKING
    wire        expect_start;
    wire        value_used;
    wire        frame_start;
    wire        frame_end;
    wire        frame_good;
    wire [10:0] value_index;

    fft_frame_counter u_frame (
        .clk          (clk),
        .rst_n        (rst_n),
        .take         (in_valid),
        .last         (in_last),
        .expect_start (expect_start),
        .value_used   (value_used),
        .frame_start  (frame_start),
        .frame_end    (frame_end),
        .frame_good   (frame_good),
        .value_index  (value_index)
    );

    // BANK DECISION AT THE FIRST BIN
    reg  [1:0]           bank_a_state;
    reg  [1:0]           bank_b_state;
    reg  [5:0]           bank_a_ens;
    reg  [5:0]           bank_b_ens;
    reg  [ENSEMBLES-1:0] starved;
    reg  [ENSEMBLES-1:0] armed;
    wire [ENSEMBLES-1:0] has_result;

    wire [63:0] armed_wide  = {{(64-ENSEMBLES){1'b0}}, armed};
    wire        in_range    = (in_ens < ENSEMBLE_LIMIT);
    wire        bank_a_free = (bank_a_state == BANK_FREE);
    wire        bank_b_free = (bank_b_state == BANK_FREE);
    wire        start_bank  = ~bank_a_free;

    reg [1:0] start_mode;

    always @* begin
        if (!in_range)
            start_mode = MODE_RANGE;
        else if (!bank_a_free && !bank_b_free)
            start_mode = MODE_BUSY;
        else if (armed_wide[in_ens])
            start_mode = MODE_SKIP;
        else
            start_mode = MODE_TAKE;
    end

    reg [1:0] frame_mode;
    reg       frame_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_mode <= MODE_RANGE;
            frame_bank <= 1'b0;
        end else if (frame_start) begin
            frame_mode <= start_mode;
            frame_bank <= start_bank;
        end
    end

    wire [1:0] value_mode = frame_start ? start_mode : frame_mode;
    wire       value_bank = frame_start ? start_bank : frame_bank;

    // A frame of one value starts and ends in the same cycle and is never given a bank.
    wire single_value   = frame_start & frame_end;
    wire frame_allocate = frame_start & ~frame_end & (start_mode == MODE_TAKE);
    wire frame_keep     = frame_good & (frame_mode == MODE_TAKE);
    wire frame_abandon  = frame_end & ~frame_good & ~frame_start & (frame_mode == MODE_TAKE);

    // STORE STAGE
    reg        store_valid;
    reg        store_bank;
    reg [10:0] store_bin;
    reg [31:0] store_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_valid <= 1'b0;
        else
            store_valid <= value_used & (value_mode == MODE_TAKE) & ~single_value;
    end

    always @(posedge clk) begin
        store_bank <= value_bank;
        store_bin  <= value_index;
        store_data <= {in_re, in_im};
    end

    // DROP AND SKIP RULES
    // Every rule acts at the first bin. A frame that was given a bank and then
    // ends with a bad length is counted as dropped at its end.
    wire [ENSEMBLES-1:0] start_select = {{(ENSEMBLES-1){1'b0}}, 1'b1} << in_ens;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starved <= {ENSEMBLES{1'b0}};
            armed   <= {ENSEMBLES{1'b0}};
        end else if (frame_start) begin
            case (start_mode)
                MODE_BUSY: begin
                    starved <= starved | start_select;
                    armed   <= (armed | (has_result & ~starved)) & ~start_select;
                end
                MODE_SKIP:
                    armed <= armed & ~start_select;
                MODE_TAKE:
                    starved <= starved & ~start_select;
                default: ;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pulse <= 1'b0;
            skip_pulse <= 1'b0;
        end else begin
            drop_pulse <= (frame_start & start_mode[1]) | (frame_end & ~frame_good & (value_mode == MODE_TAKE));
            skip_pulse <= frame_start & (start_mode == MODE_SKIP);
        end
    end

    // BANK STATES
    reg  [1:0] state;
    reg        active_bank;
    reg  [5:0] active_ens;

    wire strip_done = strip_valid & strip_ready & strip_last;
    wire start_a    = (state == STATE_IDLE) & (bank_a_state == BANK_STORED);
    wire start_b    = (state == STATE_IDLE) & (bank_a_state != BANK_STORED) & (bank_b_state == BANK_STORED);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_a_state <= BANK_FREE;
            bank_b_state <= BANK_FREE;
        end else begin
            if (frame_allocate && !start_bank)
                bank_a_state <= BANK_FILLING;
            else if (frame_keep && !frame_bank)
                bank_a_state <= BANK_STORED;
            else if (frame_abandon && !frame_bank)
                bank_a_state <= BANK_FREE;
            else if (start_a)
                bank_a_state <= BANK_ACTIVE;
            else if (strip_done && !active_bank)
                bank_a_state <= BANK_FREE;

            if (frame_allocate && start_bank)
                bank_b_state <= BANK_FILLING;
            else if (frame_keep && frame_bank)
                bank_b_state <= BANK_STORED;
            else if (frame_abandon && frame_bank)
                bank_b_state <= BANK_FREE;
            else if (start_b)
                bank_b_state <= BANK_ACTIVE;
            else if (strip_done && active_bank)
                bank_b_state <= BANK_FREE;
        end
    end

    always @(posedge clk) begin
        if (frame_allocate && !start_bank)
            bank_a_ens <= in_ens;
        if (frame_allocate && start_bank)
            bank_b_ens <= in_ens;
    end

    // PASS CONTROL
    reg [11:0] pass_count;
    reg [4:0]  search_count;
    reg [10:0] read_bin;
    reg        read_done;
    reg [10:0] pattern_bin;
    reg [3:0]  credit;

    wire        fifo_pop;
    reg  [4:0]  best_index;
    wire        result_write = (state == STATE_SEARCH) & (search_count == SEARCH_END);
    wire        pass1_read   = (state == STATE_PASS1) & (pass_count >= PREROLL) & ~read_done;
    wire        pass2_read   = (state == STATE_PASS2) & ~read_done & (credit != 4'd0);
    wire        read_issue   = pass1_read | pass2_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            active_bank  <= 1'b0;
            active_ens   <= 6'd0;
            pass_count   <= 12'd0;
            search_count <= 5'd0;
            read_bin     <= 11'd0;
            read_done    <= 1'b0;
            pattern_bin  <= 11'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_a || start_b) begin
                        state       <= STATE_PASS1;
                        active_bank <= start_b;
                        active_ens  <= start_b ? bank_b_ens : bank_a_ens;
                        pass_count  <= 12'd0;
                        read_bin    <= 11'd0;
                        read_done   <= 1'b0;
                        pattern_bin <= PATTERN_HEAD;
                    end
                end

                STATE_PASS1: begin
                    pass_count  <= pass_count + 12'd1;
                    pattern_bin <= pattern_bin + 11'd1;
                    if (read_issue) begin
                        read_bin <= read_bin + 11'd1;
                        if (read_bin == 11'd2047)
                            read_done <= 1'b1;
                    end
                    if (pass_count == PASS1_END) begin
                        state        <= STATE_SEARCH;
                        search_count <= 5'd0;
                    end
                end

                STATE_SEARCH: begin
                    search_count <= search_count + 5'd1;
                    if (result_write) begin
                        state       <= STATE_PASS2;
                        read_bin    <= 11'd0;
                        read_done   <= 1'b0;
                        pattern_bin <= 11'd12 - {6'd0, best_index};
                    end
                end

                default: begin
                    if (read_issue) begin
                        read_bin    <= read_bin + 11'd1;
                        pattern_bin <= pattern_bin + 11'd1;
                        if (read_bin == 11'd2047)
                            read_done <= 1'b1;
                    end
                    if (strip_done)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= 4'd8;
        else
            credit <= credit - {3'd0, pass2_read} + {3'd0, fifo_pop};
    end

    // CARRIER BANKS
    wire        write_a = store_valid & ~store_bank;
    wire        write_b = store_valid & store_bank;
    wire        read_a  = read_issue & ~active_bank;
    wire        read_b  = read_issue & active_bank;
    wire [9:0]  address_a = write_a ? store_bin[10:1] : read_bin[10:1];
    wire [9:0]  address_b = write_b ? store_bin[10:1] : read_bin[10:1];
    wire [31:0] a_even_read;
    wire [31:0] a_odd_read;
    wire [31:0] b_even_read;
    wire [31:0] b_odd_read;

    sram_1024x32 u_bank_a_even (
        .clk        (clk),
        .enable     ((write_a & ~store_bin[0]) | (read_a & ~read_bin[0])),
        .write      (write_a & ~store_bin[0]),
        .address    (address_a),
        .write_data (store_data),
        .write_mask (32'hFFFFFFFF),
        .read_data  (a_even_read)
    );

    sram_1024x32 u_bank_a_odd (
        .clk        (clk),
        .enable     ((write_a & store_bin[0]) | (read_a & read_bin[0])),
        .write      (write_a & store_bin[0]),
        .address    (address_a),
        .write_data (store_data),
        .write_mask (32'hFFFFFFFF),
        .read_data  (a_odd_read)
    );

    sram_1024x32 u_bank_b_even (
        .clk        (clk),
        .enable     ((write_b & ~store_bin[0]) | (read_b & ~read_bin[0])),
        .write      (write_b & ~store_bin[0]),
        .address    (address_b),
        .write_data (store_data),
        .write_mask (32'hFFFFFFFF),
        .read_data  (b_even_read)
    );

    sram_1024x32 u_bank_b_odd (
        .clk        (clk),
        .enable     ((write_b & store_bin[0]) | (read_b & read_bin[0])),
        .write      (write_b & store_bin[0]),
        .address    (address_b),
        .write_data (store_data),
        .write_mask (32'hFFFFFFFF),
        .read_data  (b_odd_read)
    );

    // READ PIPELINE
    reg [31:0] a_even_data;
    reg [31:0] a_odd_data;
    reg [31:0] b_even_data;
    reg [31:0] b_odd_data;

    always @(posedge clk) begin
        a_even_data <= a_even_read;
        a_odd_data  <= a_odd_read;
        b_even_data <= b_even_read;
        b_odd_data  <= b_odd_read;
    end

    reg read1_valid;
    reg read1_odd;
    reg read1_skip;  // bins 0 and 1024 add no product
    reg read1_last;
    reg read1_pass2;
    reg read2_valid;
    reg read2_odd;
    reg read2_skip;
    reg read2_last;
    reg read2_pass2;
    reg read3_valid;
    reg read3_skip;
    reg read3_last;
    reg read3_pass2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            read3_valid <= 1'b0;
        end else begin
            read1_valid <= read_issue;
            read2_valid <= read1_valid;
            read3_valid <= read2_valid;
        end
    end

    always @(posedge clk) begin
        read1_odd   <= read_bin[0];
        read1_skip  <= (read_bin[9:0] == 10'd0);
        read1_last  <= (read_bin == 11'd2047);
        read1_pass2 <= (state == STATE_PASS2);
        read2_odd   <= read1_odd;
        read2_skip  <= read1_skip;
        read2_last  <= read1_last;
        read2_pass2 <= read1_pass2;
        read3_skip  <= read2_skip;
        read3_last  <= read2_last;
        read3_pass2 <= read2_pass2;
    end

    reg [31:0] z_selected;
    reg [31:0] z_current;
    reg [31:0] z_previous;

    always @* begin
        case ({active_bank, read2_odd})
            2'b00:   z_selected = a_even_data;
            2'b01:   z_selected = a_odd_data;
            2'b10:   z_selected = b_even_data;
            default: z_selected = b_odd_data;
        endcase
    end

    always @(posedge clk) begin
        z_current  <= z_selected;
        z_previous <= z_current;
    end

    // DIFFERENTIAL PRODUCT
    wire signed [31:0] product_rr;
    wire signed [31:0] product_ii;
    wire signed [31:0] product_ir;
    wire signed [31:0] product_ri;

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_rr (
        .clk     (clk),
        .a       (z_current[31:16]),
        .b       (z_previous[31:16]),
        .product (product_rr)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_ii (
        .clk     (clk),
        .a       (z_current[15:0]),
        .b       (z_previous[15:0]),
        .product (product_ii)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_ir (
        .clk     (clk),
        .a       (z_current[15:0]),
        .b       (z_previous[31:16]),
        .product (product_ir)
    );

    pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_ri (
        .clk     (clk),
        .a       (z_current[31:16]),
        .b       (z_previous[15:0]),
        .product (product_ri)
    );

    wire signed [32:0] differential_re = {product_rr[31], product_rr} + {product_ii[31], product_ii};
    wire signed [32:0] differential_im = {product_ir[31], product_ir} - {product_ri[31], product_ri};

    reg signed [17:0] product_re;
    reg signed [17:0] product_im;
    reg               product4_valid;
    reg               product5_valid;
    reg               accumulate;

    always @(posedge clk) begin
        product_re <= differential_re[32:15];
        product_im <= differential_im[32:15];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product4_valid <= 1'b0;
            product5_valid <= 1'b0;
            accumulate     <= 1'b0;
        end else begin
            product4_valid <= read3_valid & ~read3_pass2 & ~read3_skip;
            product5_valid <= product4_valid;
            accumulate     <= product5_valid;
        end
    end

    // PATTERN LOOKUP
    wire [1:0] table_phase;
    wire       table_carrier;
    wire [1:0] table_difference;
    wire       table_differential;

    prs_pattern_table u_pattern (
        .bin          (pattern_bin),
        .phase        (table_phase),
        .carrier      (table_carrier),
        .difference   (table_difference),
        .differential (table_differential)
    );

    // Position j of the chains holds the pattern of bin b + 12 - j while the
    // product of bin b is accumulated, which is offset j - 12.
    reg [49:0] difference_chain;
    reg [24:0] differential_chain;

    always @(posedge clk) begin
        if (state == STATE_PASS1) begin
            difference_chain   <= {difference_chain[47:0], table_difference};
            differential_chain <= {differential_chain[23:0], table_differential};
        end
    end

    reg [1:0] strip1_phase;
    reg       strip1_carrier;
    reg [1:0] strip2_phase;
    reg       strip2_carrier;
    reg [1:0] strip3_phase;
    reg       strip3_carrier;

    always @(posedge clk) begin
        strip1_phase   <= table_phase;
        strip1_carrier <= table_carrier;
        strip2_phase   <= strip1_phase;
        strip2_carrier <= strip1_carrier;
        strip3_phase   <= strip2_phase;
        strip3_carrier <= strip2_carrier;
    end

    // CORRELATORS
    wire         search_shift = (state == STATE_SEARCH) & (search_count < 5'd25);
    wire [831:0] chain_re;
    wire [831:0] chain_im;

    assign chain_re[831:800] = 32'd0;
    assign chain_im[831:800] = 32'd0;

    genvar offset;
    generate
        for (offset = 0; offset < 25; offset = offset + 1) begin : correlator
            prs_correlator u_correlator (
                .clk          (clk),
                .rst_n        (rst_n),
                .accumulate   (accumulate),
                .differential (differential_chain[offset]),
                .difference   (difference_chain[2*offset+1:2*offset]),
                .product_re   (product_re),
                .product_im   (product_im),
                .shift        (search_shift),
                .next_re      (chain_re[32*offset+63:32*offset+32]),
                .next_im      (chain_im[32*offset+63:32*offset+32]),
                .sum_re       (chain_re[32*offset+31:32*offset]),
                .sum_im       (chain_im[32*offset+31:32*offset])
            );
        end
    endgenerate

    // PEAK SEARCH
    // The sums leave the chain lowest offset first and zeros fill it behind
    // them, which also clears every correlator for the next frame.
    wire [31:0] head_re = chain_re[31:0];
    wire [31:0] head_im = chain_im[31:0];

    reg        search1_valid;
    reg [4:0]  search1_index;
    reg [31:0] absolute_re;
    reg [31:0] absolute_im;
    reg        search2_valid;
    reg [4:0]  search2_index;
    reg [32:0] magnitude;
    reg [32:0] best_magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search1_valid <= 1'b0;
            search2_valid <= 1'b0;
        end else begin
            search1_valid <= search_shift;
            search2_valid <= search1_valid;
        end
    end

    always @(posedge clk) begin
        search1_index <= search_count;
        absolute_re   <= head_re[31] ? 32'd0 - head_re : head_re;
        absolute_im   <= head_im[31] ? 32'd0 - head_im : head_im;
        search2_index <= search1_index;
        magnitude     <= {1'b0, absolute_re} + {1'b0, absolute_im};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= 33'd0;
            best_index     <= 5'd0;
        end else if (search2_valid && (search2_index == 5'd0 || magnitude > best_magnitude)) begin
            best_magnitude <= magnitude;
            best_index     <= search2_index;
        end
    end

    // RESULT FILE
    wire [4:0]  best_offset = best_index - 5'd12;
    wire [23:0] best_level  = (|best_magnitude[32:28]) ? 24'hFFFFFF : best_magnitude[27:4];

    wire [30*ENSEMBLES-1:0] results;

    genvar ensemble;
    generate
        for (ensemble = 0; ensemble < ENSEMBLES; ensemble = ensemble + 1) begin : result
            reg [29:0] word;  // {valid, offset, magnitude}

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    word <= 30'd0;
                else if (result_write && active_ens == ensemble)
                    word <= {1'b1, best_offset, best_level};
            end

            assign results[30*ensemble+29:30*ensemble] = word;
            assign has_result[ensemble] = word[29];
        end
    endgenerate

    wire [30*64-1:0] results_wide    = {{(30*(64-ENSEMBLES)){1'b0}}, results};
    wire [29:0]      result_selected = results_wide[30*result_index +: 30];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data    <= 32'd0;
            estimate_pulse <= 1'b0;
        end else begin
            result_data    <= (result_index < ENSEMBLE_LIMIT) ? {result_selected[29], 2'b00, result_selected[28:0]} : 32'd0;
            estimate_pulse <= result_write;
        end
    end

    // PATTERN STRIPPING
    wire [15:0] carrier_re = z_current[31:16];
    wire [15:0] carrier_im = z_current[15:0];
    wire [15:0] negated_re = (carrier_re == 16'h8000) ? 16'h7FFF : 16'd0 - carrier_re;
    wire [15:0] negated_im = (carrier_im == 16'h8000) ? 16'h7FFF : 16'd0 - carrier_im;

    reg [15:0] stripped_re;
    reg [15:0] stripped_im;

    always @* begin
        case (strip3_phase)
            2'd0: begin
                stripped_re = carrier_re;
                stripped_im = carrier_im;
            end
            2'd1: begin
                stripped_re = carrier_im;
                stripped_im = negated_re;
            end
            2'd2: begin
                stripped_re = negated_re;
                stripped_im = negated_im;
            end
            default: begin
                stripped_re = negated_im;
                stripped_im = carrier_re;
            end
        endcase
        if (!strip3_carrier) begin
            stripped_re = 16'd0;
            stripped_im = 16'd0;
        end
    end

    // STRIP OUTPUT
    wire [38:0] strip_word;

    output_fifo #(.WIDTH(39), .DEPTH_LOG2(3)) u_strip_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (read3_valid & read3_pass2),
        .push_data ({read3_last, active_ens, stripped_re, stripped_im}),
        .pop       (fifo_pop),
        .out_valid (strip_valid),
        .out_ready (strip_ready),
        .out_data  (strip_word)
    );

    assign strip_last = strip_word[38];
    assign strip_ens  = strip_word[37:32];
    assign strip_re   = strip_word[31:16];
    assign strip_im   = strip_word[15:0];

endmodule
