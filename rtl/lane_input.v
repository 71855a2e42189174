// Input register, skid buffer and burst detection of a lane.
module lane_input (
    input  wire        clk,
    input  wire        rst_n,

    // WEST PORT
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire [4:0]  in_tag,
    input  wire        in_start,

    // CONTEXT CONTROL
    input  wire        sweep_done,
    input  wire        owner_hold,
    input  wire        swap_allowed,
    output wire        swap_start,
    output reg         head_held,         // head sample waited for the port last cycle
    output wire        head_waiting,      // head sample starts a burst and has not left
    output reg         skid_valid,
    output reg  [4:0]  skid_tag,
    output reg  [4:0]  live_tag,
    output reg         live_valid,

    // TO THE CONTEXT SLOT
    output wire        head_valid,
    output wire        head_boundary,
    output wire [4:0]  head_tag,
    output wire [15:0] head_i,
    output wire [15:0] head_q,

    // OUTPUT CREDITS
    input  wire        release_nocarry,
    input  wire        release_taken,

    output reg         drop_pulse,
    output reg         nostart_pulse
);

    localparam CAPACITY = 5'd17;          // output register and 16 FIFO entries

    reg        register_valid;
    reg [4:0]  register_tag;
    reg [15:0] register_i;
    reg [15:0] register_q;
    reg        register_start;

    reg [15:0] skid_i;
    reg [15:0] skid_q;
    reg        skid_start;

    reg [4:0]  reserved;                  // samples accepted and not yet released

    // BURST DETECTION
    wire dropped = register_tag >= 5'd19;
    wire burst_start = ~dropped & (~live_valid | (register_tag != live_tag));
    wire stall = register_valid & burst_start & ~swap_allowed;
    wire register_free = ~register_valid | ~stall;
    wire accept = in_valid & in_ready;

    assign swap_start = register_valid & burst_start & swap_allowed;
    assign head_waiting = register_valid & burst_start;
    assign head_valid = register_valid & ~dropped & ~stall;
    assign head_boundary = burst_start;
    assign head_tag = register_tag;
    assign head_i = register_i;
    assign head_q = register_q;

    // INPUT REGISTER AND SKID BUFFER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (register_free) begin
            register_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (register_free & skid_valid) begin
            register_tag <= skid_tag;
            register_i <= skid_i;
            register_q <= skid_q;
            register_start <= skid_start;
        end else if (register_free & accept) begin
            register_tag <= in_tag;
            register_i <= in_i;
            register_q <= in_q;
            register_start <= in_start;
        end
        if (~register_free & accept) begin
            skid_tag <= in_tag;
            skid_i <= in_i;
            skid_q <= in_q;
            skid_start <= in_start;
        end
    end

    // LIVE TAG AND PULSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_valid <= 1'b0;
            live_tag <= 5'd0;
            head_held <= 1'b0;
            drop_pulse <= 1'b0;
            nostart_pulse <= 1'b0;
        end else begin
            if (swap_start) begin
                live_valid <= 1'b1;
                live_tag <= register_tag;
            end
            head_held <= stall;
            drop_pulse <= register_valid & dropped;
            nostart_pulse <= swap_start & ~register_start;
        end
    end

    // READY FROM CREDITS
    // The credit check assumes that the sample on offer is taken and that no
    // output leaves this cycle, which keeps both pins out of the compare.
    wire       drop_release = register_valid & dropped;
    wire [4:0] released = {4'd0, drop_release} + {4'd0, release_nocarry};
    wire [4:0] reserved_next = reserved + {4'd0, accept} - released - {4'd0, release_taken};
    wire [4:0] reserved_worst = reserved + {4'd0, in_ready} - released;
    wire       skid_next = ~register_free & (skid_valid | accept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 5'd0;
            in_ready <= 1'b0;
        end else begin
            reserved <= reserved_next;
            in_ready <= sweep_done & ~owner_hold & ~skid_next & (reserved_worst < CAPACITY);
        end
    end

endmodule
