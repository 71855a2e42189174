// PI loop state, STEP access and step updates to the lanes.
module impulse_loop #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sweep_active,
    input  wire [8:0]  sweep_count,
    input  wire        update_request,
    output wire        update_accept,
    input  wire [5:0]  update_ens,
    input  wire [7:0]  update_first,
    input  wire [15:0] update_peak,
    input  wire [8:0]  update_error,
    input  wire [15:0] pi_kp,
    input  wire [15:0] pi_ki,
    input  wire        step_request,
    input  wire        step_write,
    input  wire [5:0]  step_ens,
    input  wire [1:0]  step_word,          // word read: 1 step, 2 peak and first, 3 update count
    input  wire [31:0] step_write_data,
    output reg         step_done,
    output reg  [31:0] step_read_data,
    output reg         step0_valid,
    input  wire        step0_ready,
    output reg  [4:0]  step0_tag,
    output reg  [31:0] step0_value,
    output wire        step1_valid,
    input  wire        step1_ready,
    output wire [4:0]  step1_tag,
    output wire [31:0] step1_value
);

    localparam ENSEMBLES = 19 * LANES;

    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_UPDATE = 3'd1;
    localparam [2:0] OP_READ   = 3'd2;
    localparam [2:0] OP_WRITE  = 3'd3;
    localparam [2:0] OP_SEND   = 3'd4;

    localparam [1:0] WORD_INTEG = 2'd0;
    localparam [1:0] WORD_STEP  = 2'd1;
    localparam [1:0] WORD_PEAK  = 2'd2;
    localparam [1:0] WORD_COUNT = 2'd3;

    localparam [31:0] STEP_NOMINAL = 32'h8000_0000;
    localparam [31:0] STEP_LOW     = 32'h7F00_0000;
    localparam [31:0] STEP_HIGH    = 32'h8100_0000;

    // PENDING UPDATES
    reg  [ENSEMBLES-1:0] pending;
    wire [37:0]          pending_wide = {{(38-ENSEMBLES){1'b0}}, pending};

    function [4:0] lowest_tag;
        input [18:0] bits;
        integer index;
        begin
            lowest_tag = 5'd0;
            for (index = 18; index >= 0; index = index - 1)
                if (bits[index])
                    lowest_tag = index[4:0];
        end
    endfunction

    wire [4:0] lane0_tag     = lowest_tag(pending_wide[18:0]);
    wire [4:0] lane1_tag     = lowest_tag(pending_wide[37:19]);
    wire       lane0_waiting = (|pending_wide[18:0]) & ~step0_valid;
    wire       lane1_valid;
    wire       lane1_waiting = (LANES > 1) & (|pending_wide[37:19]) & ~lane1_valid;

    // SEQUENCER
    reg [2:0]  operation;
    reg [2:0]  operation_step;
    reg [5:0]  operation_ens;
    reg [1:0]  operation_word;
    reg        operation_lane;
    reg [7:0]  operation_first;
    reg [15:0] operation_peak;
    reg [8:0]  operation_error;

    // A STEP request is still high in the cycle of its done pulse, so it is
    // not taken again in that cycle.
    wire idle          = (operation == OP_NONE) & ~sweep_active;
    wire access_wait   = step_request & ~step_done;
    wire access_accept = idle & ~update_request & access_wait;
    wire send0_accept  = idle & ~update_request & ~access_wait & lane0_waiting;
    wire send1_accept  = idle & ~update_request & ~access_wait & ~lane0_waiting & lane1_waiting;

    assign update_accept = idle & update_request;

    wire last_step = (operation == OP_UPDATE) ? (operation_step == 3'd5) : (operation_step == 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation      <= OP_NONE;
            operation_step <= 3'd0;
            operation_ens  <= 6'd0;
            operation_word <= 2'd1;
            operation_lane <= 1'b0;
        end else if (operation == OP_NONE) begin
            operation_step <= 3'd0;
            if (update_accept) begin
                operation     <= OP_UPDATE;
                operation_ens <= update_ens;
            end else if (access_accept) begin
                operation      <= step_write ? OP_WRITE : OP_READ;
                operation_ens  <= step_ens;
                operation_word <= step_word;
            end else if (send0_accept) begin
                operation      <= OP_SEND;
                operation_ens  <= {1'b0, lane0_tag};
                operation_lane <= 1'b0;
            end else if (send1_accept) begin
                operation      <= OP_SEND;
                operation_ens  <= 6'd19 + {1'b0, lane1_tag};
                operation_lane <= 1'b1;
            end
        end else begin
            operation_step <= operation_step + 3'd1;
            if (last_step)
                operation <= OP_NONE;
        end
    end

    always @(posedge clk) begin
        if (update_accept) begin
            operation_first <= update_first;
            operation_peak  <= update_peak;
            operation_error <= update_error;
        end
    end

    // LOOP ARITHMETIC
    wire signed [25:0] kp_term;
    wire signed [25:0] ki_term;

    pipe_mult #(.A_WIDTH(17), .B_WIDTH(9)) u_mult_kp (
        .clk     (clk),
        .a       ({1'b0, pi_kp}),
        .b       (operation_error),
        .product (kp_term)
    );

    pipe_mult #(.A_WIDTH(17), .B_WIDTH(9)) u_mult_ki (
        .clk     (clk),
        .a       ({1'b0, pi_ki}),
        .b       (operation_error),
        .product (ki_term)
    );

    reg  [31:0] state_data;  // loop state read data, one cycle behind the macro
    reg  [31:0] integ_new;
    reg  [31:0] count_new;
    reg  [33:0] step_sum;
    reg  [31:0] step_value;
    reg  [31:0] write_value;

    wire [33:0] integ_sum = {{2{state_data[31]}}, state_data} + {{8{ki_term[25]}}, ki_term};

    reg [31:0] integ_saturated;

    always @* begin
        if (!integ_sum[33] && integ_sum[32:31] != 2'b00)
            integ_saturated = 32'h7FFF_FFFF;
        else if (integ_sum[33] && integ_sum[32:31] != 2'b11)
            integ_saturated = 32'h8000_0000;
        else
            integ_saturated = integ_sum[31:0];
    end

    wire signed [33:0] step_signed = step_sum;

    reg [31:0] step_clamped;

    always @* begin
        if (step_signed < $signed({2'b00, STEP_LOW}))
            step_clamped = STEP_LOW;
        else if (step_signed > $signed({2'b00, STEP_HIGH}))
            step_clamped = STEP_HIGH;
        else
            step_clamped = step_sum[31:0];
    end

    reg [31:0] write_clamped;

    always @* begin
        if (step_write_data < STEP_LOW)
            write_clamped = STEP_LOW;
        else if (step_write_data > STEP_HIGH)
            write_clamped = STEP_HIGH;
        else
            write_clamped = step_write_data;
    end

    always @(posedge clk) begin
        if (operation == OP_UPDATE && operation_step == 3'd2)
            integ_new <= integ_saturated;
        if (operation == OP_UPDATE && operation_step == 3'd3) begin
            count_new <= state_data + 32'd1;
            step_sum  <= {2'b00, ~integ_new[31], integ_new[30:0]} + {{8{kp_term[25]}}, kp_term};
        end
        if (operation == OP_UPDATE && operation_step == 3'd4)
            step_value <= step_clamped;
        if (operation == OP_WRITE && operation_step == 3'd0)
            write_value <= write_clamped;
    end

    // LOOP STATE MACRO
    reg        access_enable;
    reg        access_write;
    reg [7:0]  access_address;
    reg [31:0] access_data;

    always @* begin
        access_enable  = 1'b0;
        access_write   = 1'b0;
        access_address = {operation_ens, WORD_STEP};
        access_data    = 32'd0;
        if (sweep_active) begin
            access_enable  = ~sweep_count[8];
            access_write   = 1'b1;
            access_address = sweep_count[7:0];
            access_data    = (sweep_count[1:0] == WORD_STEP) ? STEP_NOMINAL : 32'd0;
        end else begin
            case (operation)
                OP_UPDATE: begin
                    access_enable = 1'b1;
                    case (operation_step)
                        3'd0: access_address = {operation_ens, WORD_INTEG};
                        3'd1: access_address = {operation_ens, WORD_COUNT};
                        3'd2: begin
                            access_write   = 1'b1;
                            access_address = {operation_ens, WORD_PEAK};
                            access_data    = {operation_peak, 8'd0, operation_first};
                        end
                        3'd3: begin
                            access_write   = 1'b1;
                            access_address = {operation_ens, WORD_INTEG};
                            access_data    = integ_new;
                        end
                        3'd4: begin
                            access_write   = 1'b1;
                            access_address = {operation_ens, WORD_COUNT};
                            access_data    = count_new;
                        end
                        default: begin
                            access_write   = 1'b1;
                            access_address = {operation_ens, WORD_STEP};
                            access_data    = step_value;
                        end
                    endcase
                end
                OP_READ: begin
                    access_enable  = (operation_step == 3'd0);
                    access_address = {operation_ens, operation_word};
                end
                OP_WRITE: begin
                    access_enable = (operation_step != 3'd0);
                    access_write  = 1'b1;
                    if (operation_step == 3'd2) begin
                        access_address = {operation_ens, WORD_INTEG};
                        access_data    = {~write_value[31], write_value[30:0]};
                    end else begin
                        access_data    = write_value;
                    end
                end
                OP_SEND:
                    access_enable = (operation_step == 3'd0);
                default: ;
            endcase
        end
    end

    wire [31:0] loop_read;

    sram_256x32 u_loop_state (
        .clk        (clk),
        .enable     (access_enable),
        .write      (access_write),
        .address    (access_address),
        .write_data (access_data),
        .write_mask (32'hFFFF_FFFF),
        .read_data  (loop_read)
    );

    always @(posedge clk) begin
        state_data <= loop_read;
    end

    // PENDING FLAGS
    wire [ENSEMBLES-1:0] operation_select = {{(ENSEMBLES-1){1'b0}}, 1'b1} << operation_ens;
    wire                 step_written     = ((operation == OP_UPDATE) & (operation_step == 3'd5))
                                          | ((operation == OP_WRITE) & (operation_step == 3'd1));
    wire                 step_sent        = (operation == OP_SEND) & (operation_step == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= {ENSEMBLES{1'b0}};
        else if (step_written)
            pending <= pending | operation_select;
        else if (step_sent)
            pending <= pending & ~operation_select;
    end

    // STEP ACCESS PORT
    wire access_finish = ((operation == OP_READ) | (operation == OP_WRITE)) & (operation_step == 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_done      <= 1'b0;
            step_read_data <= 32'd0;
        end else begin
            step_done <= access_finish;
            if (access_finish && operation == OP_READ)
                step_read_data <= state_data;
        end
    end

    // LANE PORTS
    wire send_finish = (operation == OP_SEND) & (operation_step == 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step0_valid <= 1'b0;
            step0_tag   <= 5'd0;
            step0_value <= 32'd0;
        end else if (send_finish && !operation_lane) begin
            step0_valid <= 1'b1;
            step0_tag   <= operation_ens[4:0];
            step0_value <= state_data;
        end else if (step0_ready) begin
            step0_valid <= 1'b0;
        end
    end

    generate
        if (LANES > 1) begin : lane1
            reg        valid;
            reg [4:0]  tag;
            reg [31:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    tag   <= 5'd0;
                    value <= 32'd0;
                end else if (send_finish && operation_lane) begin
                    valid <= 1'b1;
                    tag   <= operation_ens[4:0] - 5'd19;
                    value <= state_data;
                end else if (step1_ready) begin
                    valid <= 1'b0;
                end
            end

            assign lane1_valid = valid;
            assign step1_tag   = tag;
            assign step1_value = value;
        end else begin : lane1_absent
            assign lane1_valid = 1'b0;
            assign step1_tag   = 5'd0;
            assign step1_value = 32'd0;
        end
    endgenerate

    assign step1_valid = lane1_valid;

endmodule
