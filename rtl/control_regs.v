// Register file and the core side of the register bridge.
module control_regs #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_axi_rst_n,

    // BRIDGE
    input  wire        bridge_request,
    input  wire        bridge_write,
    input  wire [13:0] bridge_address,        // word address
    input  wire [31:0] bridge_data,
    output reg         bridge_ack,
    output reg  [1:0]  bridge_response,
    output reg  [31:0] bridge_read_data,
    output reg         core_irq,
    output reg         core_live,

    // CONFIGURATION
    input  wire [3:0]  unit_offer_waiting,    // offer made and not taken
    output reg  [3:0]  unit_run,
    output wire [31:0] null_config,
    output wire [31:0] cir_config,
    output wire [15:0] pi_kp,
    output wire [15:0] pi_ki,

    // FREQ ACCESS
    output reg         lane0_freq_request,
    output wire        lane0_freq_write,
    output wire [4:0]  lane0_freq_tag,
    output wire [31:0] lane0_freq_write_data,
    input  wire        lane0_freq_done,
    input  wire [31:0] lane0_freq_read_data,
    output reg         lane1_freq_request,
    output wire        lane1_freq_write,
    output wire [4:0]  lane1_freq_tag,
    output wire [31:0] lane1_freq_write_data,
    input  wire        lane1_freq_done,
    input  wire [31:0] lane1_freq_read_data,

    // STEP ACCESS
    output reg         step_request,
    output wire        step_write,
    output wire [5:0]  step_ens,
    output wire [1:0]  step_word,
    output wire [31:0] step_write_data,
    input  wire        step_done,
    input  wire [31:0] step_read_data,

    // PRS RESULTS
    output wire [5:0]  result_index,
    input  wire [31:0] result_data,

    // EVENTS
    input  wire        lane0_drop_pulse,
    input  wire        lane1_drop_pulse,
    input  wire        lane0_nostart_pulse,
    input  wire        lane1_nostart_pulse,
    input  wire        lane0_null_pulse,
    input  wire        lane1_null_pulse,
    input  wire        prs_estimate_pulse,
    input  wire        prs_drop_pulse,
    input  wire        prs_skip_pulse,
    input  wire        cir_drop_pulse
);

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;
    localparam RESP_DECERR = 2'b11;

    localparam ENSEMBLES = 19 * LANES;

    // IRQ bit 4 is lane 1's null found, built only with lane 1.
    localparam [4:0] IRQ_BUILT = (LANES > 1) ? 5'b11111 : 5'b01111;

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_RESULT = 3'd2;
    localparam STATE_UNIT   = 3'd3;
    localparam STATE_ACK    = 3'd4;

    // PAYLOAD COPY
    reg        core_write;
    reg [13:0] core_address;
    reg [31:0] core_data;

    reg        handshake_rst_n;       // core_rst_n one edge later, no asynchronous clear
    reg        request_seen;          // bridge_request sampled on clk
    reg  [2:0] state;
    reg  [2:0] next_state;
    wire       take_request = (state == STATE_IDLE) & request_seen & core_axi_rst_n;

    // HANDSHAKE RESET AND REQUEST
    // The request enters through this one flop alone, so that a value that
    // changed late at an AXI reset settles here before any logic uses it.
    always @(posedge clk) begin
        handshake_rst_n <= core_rst_n;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= bridge_request;
        end
    end

    always @(posedge clk) begin
        if (take_request) begin
            core_write   <= bridge_write;
            core_address <= bridge_address;
            core_data    <= bridge_data;
        end
    end

    // ADDRESS DECODE
    wire [5:0] word_index   = core_address[5:0];
    wire [3:0] lane_number  = core_address[9:6];
    wire       low_block    = (core_address[13:6] == 8'h00);
    wire       result_block = (core_address[13:6] == 8'h01);
    wire       step_block   = (core_address[13:6] == 8'h02);
    wire       loop_block   = (core_address[13:6] == 8'h03) | (core_address[13:6] == 8'h04);
    wire       freq_block   = (core_address[13:10] == 4'h1);

    wire ensemble_built = (word_index < ENSEMBLES);
    wire freq_mapped    = freq_block & (lane_number < LANES) & (word_index < 19);
    wire lane1_counter  = (word_index == 6'd9) | (word_index == 6'd11);

    // REGISTERS
    reg  [3:0]  ctrl;
    reg  [4:0]  irq_status;
    reg  [4:0]  irq_enable;
    reg  [27:0] null_fields;
    reg  [19:0] cir_fields;
    reg  [15:0] kp;
    reg  [15:0] ki;
    reg  [31:0] lane0_drops;
    reg  [31:0] lane1_drops;
    reg  [31:0] lane0_nostarts;
    reg  [31:0] lane1_nostarts;
    reg  [31:0] prs_drops;
    reg  [31:0] prs_skips;
    reg  [31:0] cir_drops;

    assign null_config = {4'd0, null_fields};
    assign cir_config  = {12'd0, cir_fields};
    assign pi_kp       = kp;
    assign pi_ki       = ki;

    reg        low_mapped;
    reg [31:0] low_value;

    always @* begin
        low_mapped = 1'b1;
        case (word_index)
            6'd0:    low_value = 32'h4F530002;
            6'd1:    low_value = {28'd0, ctrl};
            6'd2:    low_value = {27'd0, irq_status};
            6'd3:    low_value = {27'd0, irq_enable};
            6'd4:    low_value = {4'd0, null_fields};
            6'd5:    low_value = {12'd0, cir_fields};
            6'd6:    low_value = {16'd0, kp};
            6'd7:    low_value = {16'd0, ki};
            6'd8:    low_value = lane0_drops;
            6'd9:    low_value = lane1_drops;
            6'd10:   low_value = lane0_nostarts;
            6'd11:   low_value = lane1_nostarts;
            6'd12:   low_value = prs_drops;
            6'd13:   low_value = prs_skips;
            6'd14:   low_value = cir_drops;
            default: begin
                low_value  = 32'd0;
                low_mapped = 1'b0;
            end
        endcase
    end

    // Lane 1 counters exist only when lane 1 is built.
    wire low_present = low_mapped & ((LANES > 1) | ~lane1_counter);

    // ACCESS RESPONSE
    reg [1:0] decode_response;

    always @* begin
        if (low_block) begin
            decode_response = low_present ? RESP_OKAY : RESP_DECERR;
        end else if (result_block) begin
            decode_response = !ensemble_built ? RESP_DECERR : ((ctrl[2] | core_write) ? RESP_OKAY : RESP_SLVERR);
        end else if (step_block) begin
            decode_response = !ensemble_built ? RESP_DECERR : (ctrl[3] ? RESP_OKAY : RESP_SLVERR);
        end else if (loop_block) begin
            decode_response = !ensemble_built ? RESP_DECERR : ((ctrl[3] | core_write) ? RESP_OKAY : RESP_SLVERR);
        end else if (freq_mapped) begin
            decode_response = (lane_number[0] ? ctrl[1] : ctrl[0]) ? RESP_OKAY : RESP_SLVERR;
        end else begin
            decode_response = RESP_DECERR;
        end
    end

    wire decode_okay    = (state == STATE_DECODE) & (decode_response == RESP_OKAY);
    wire register_write = decode_okay & low_block & core_write;
    wire start_step     = decode_okay & (step_block | (loop_block & ~core_write));
    wire start_freq     = decode_okay & freq_mapped;
    wire start_result   = decode_okay & result_block & ~core_write;

    wire unit_done = (lane0_freq_request & lane0_freq_done)
                   | (lane1_freq_request & lane1_freq_done)
                   | (step_request & step_done);

    reg [31:0] unit_read_data;

    always @* begin
        if (step_request) begin
            unit_read_data = step_read_data;
        end else if (lane1_freq_request) begin
            unit_read_data = lane1_freq_read_data;
        end else begin
            unit_read_data = lane0_freq_read_data;
        end
    end

    // ACCESS SEQUENCE
    reg orphan;  // the AXI side was reset during this access

    wire answer_due = (state == STATE_DECODE && !(start_step || start_freq || start_result))
                    || (state == STATE_RESULT)
                    || (state == STATE_UNIT && unit_done);
    wire answer_dropped = orphan | ~core_axi_rst_n;

    always @* begin
        next_state = state;
        case (state)
            STATE_IDLE: begin
                if (take_request) begin
                    next_state = STATE_DECODE;
                end
            end
            STATE_DECODE: begin
                if (start_result) begin
                    next_state = STATE_RESULT;
                end else if (start_step || start_freq) begin
                    next_state = STATE_UNIT;
                end
            end
            STATE_ACK: begin
                if (!request_seen || !core_axi_rst_n) begin
                    next_state = STATE_IDLE;
                end
            end
            default: begin
            end
        endcase
        if (answer_due) begin
            next_state = answer_dropped ? STATE_IDLE : STATE_ACK;
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state  <= STATE_IDLE;
            orphan <= 1'b0;
        end else begin
            state  <= next_state;
            orphan <= (state != STATE_IDLE) & (state != STATE_ACK) & answer_dropped & ~answer_due;
        end
    end

    // The answer is loaded on the edge that enters ACK, a cycle before the
    // acknowledge rises, and holds until the next access is taken.
    always @(posedge clk) begin
        if (answer_due && !answer_dropped) begin
            if (state == STATE_UNIT) begin
                bridge_response  <= RESP_OKAY;
                bridge_read_data <= core_write ? 32'd0 : unit_read_data;
            end else if (state == STATE_RESULT) begin
                bridge_response  <= RESP_OKAY;
                bridge_read_data <= result_data;
            end else begin
                bridge_response  <= decode_response;
                bridge_read_data <= (core_write || !low_block) ? 32'd0 : low_value;
            end
        end
    end

    // UNIT REQUESTS
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane0_freq_request <= 1'b0;
            lane1_freq_request <= 1'b0;
            step_request       <= 1'b0;
        end else begin
            lane0_freq_request <= (lane0_freq_request & ~lane0_freq_done) | (start_freq & ~lane_number[0]);
            lane1_freq_request <= (lane1_freq_request & ~lane1_freq_done) | (start_freq & lane_number[0]);
            step_request       <= (step_request & ~step_done) | start_step;
        end
    end

    assign lane0_freq_write      = core_write;
    assign lane0_freq_tag        = core_address[4:0];
    assign lane0_freq_write_data = core_data;
    assign lane1_freq_write      = core_write;
    assign lane1_freq_tag        = core_address[4:0];
    assign lane1_freq_write_data = core_data;
    assign step_write            = core_write;
    assign step_ens              = core_address[5:0];
    assign step_word             = core_address[13:6] == 8'h02 ? 2'd1 : {1'b1, core_address[8]};
    assign step_write_data       = core_data;
    assign result_index          = core_address[5:0];

    // CONFIGURATION REGISTERS
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl        <= 4'hF;
            irq_enable  <= 5'd0;
            null_fields <= 28'h0402043;
            cir_fields  <= 20'h32040;
            kp          <= 16'h0100;
            ki          <= 16'h0010;
        end else if (register_write) begin
            case (word_index)
                6'd1:    ctrl        <= core_data[3:0];
                6'd3:    irq_enable  <= core_data[4:0] & IRQ_BUILT;
                6'd4:    null_fields <= core_data[27:0];
                6'd5:    cir_fields  <= core_data[19:0];
                6'd6:    kp          <= core_data[15:0];
                6'd7:    ki          <= core_data[15:0];
                default: begin
                end
            endcase
        end
    end

    // RUN FLAGS
    // A run flag rises with its CTRL bit but falls only once the unit has no
    // offer waiting, so that clearing the bit never withdraws an offer.
    wire [3:0] ctrl_next = (register_write && word_index == 6'd1) ? core_data[3:0] : ctrl;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            unit_run <= 4'hF;
        end else begin
            unit_run <= ctrl_next | (unit_run & unit_offer_waiting);
        end
    end

    // EVENTS
    // A stopped unit may hold a pulse output high, so every event counts only
    // on an edge of its unit's clock. A lane's clock can run on after its run
    // flag falls, so the top gates a lane's events with that clock's enable.
    wire lane0_drop    = lane0_drop_pulse;
    wire lane1_drop    = lane1_drop_pulse;
    wire lane0_nostart = lane0_nostart_pulse;
    wire lane1_nostart = lane1_nostart_pulse;
    wire prs_estimate  = prs_estimate_pulse & unit_run[2];
    wire prs_drop      = prs_drop_pulse & unit_run[2];
    wire prs_skip      = prs_skip_pulse & unit_run[2];
    wire cir_drop      = cir_drop_pulse & unit_run[3];

    // A lane's null found enters through a flop of its own, on the free clock, gated
    // by the lane's clock enable at the top like the other lane events.
    reg lane0_null_seen;
    reg lane1_null_seen;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane0_null_seen <= 1'b0;
            lane1_null_seen <= 1'b0;
        end else begin
            lane0_null_seen <= lane0_null_pulse;
            lane1_null_seen <= lane1_null_pulse & (LANES > 1);
        end
    end

    wire [4:0] irq_clear = (register_write && word_index == 6'd2) ? core_data[4:0] : 5'd0;
    wire [4:0] irq_set   = {lane1_null_seen, lane0_null_seen, cir_drop, prs_drop, prs_estimate};

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_status     <= 5'd0;
            lane0_drops    <= 32'd0;
            lane1_drops    <= 32'd0;
            lane0_nostarts <= 32'd0;
            lane1_nostarts <= 32'd0;
            prs_drops      <= 32'd0;
            prs_skips      <= 32'd0;
            cir_drops      <= 32'd0;
        end else begin
            irq_status     <= ((irq_status & ~irq_clear) | irq_set) & IRQ_BUILT;
            lane0_drops    <= lane0_drops + {31'd0, lane0_drop};
            lane1_drops    <= lane1_drops + {31'd0, lane1_drop};
            lane0_nostarts <= lane0_nostarts + {31'd0, lane0_nostart};
            lane1_nostarts <= lane1_nostarts + {31'd0, lane1_nostart};
            prs_drops      <= prs_drops + {31'd0, prs_drop};
            prs_skips      <= prs_skips + {31'd0, prs_skip};
            cir_drops      <= cir_drops + {31'd0, cir_drop};
        end
    end

    // SWEEP WAIT
    // The units sweep their state macros for 512 cycles after a core reset,
    // and the AXI side opens its channels only once this count has run out.
    reg  [8:0] sweep_count;
    wire       sweep_done = (sweep_count == 9'd511);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sweep_count <= 9'd0;
        end else if (!sweep_done) begin
            sweep_count <= sweep_count + 9'd1;
        end
    end

    // BRIDGE OUTPUTS
    // These are sampled on axi_clk, so the handshake reset clears them on a
    // clock edge rather than asynchronously. The acknowledge follows the
    // registered state, so it cannot rise once a reset has cleared the state.
    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            bridge_ack <= 1'b0;
            core_irq   <= 1'b0;
            core_live  <= 1'b0;
        end else begin
            bridge_ack <= (state == STATE_ACK);
            core_irq   <= |(irq_status & irq_enable);
            core_live  <= core_live | sweep_done;
        end
    end

endmodule
