// AXI4-Lite slave and the AXI side of the register bridge.
module axi_slave (
    input  wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire        axi_core_rst_n,

    // AXI4-LITE
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output reg  [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [15:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,
    output reg         axi_irq,

    // BRIDGE
    output reg         bridge_request,
    output reg         bridge_write,      // no reset, like the rest of the payload
    output wire [13:0] bridge_address,    // word address
    output wire [31:0] bridge_data,
    input  wire        bridge_ack,
    input  wire [1:0]  bridge_response,
    input  wire [31:0] bridge_read_data,
    input  wire        core_irq,
    input  wire        core_live
);

    localparam RESP_SLVERR = 2'b10;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_REQUEST = 2'd1;
    localparam STATE_RESPOND = 2'd2;
    localparam STATE_STAGE   = 2'd3;

    reg  [1:0]  state;
    reg         channels_open;     // no reset seen, core sweep done
    reg         write_address_held;
    reg         write_data_held;
    reg         read_address_held;
    reg         write_strobe_full;
    reg  [13:0] write_address;
    reg  [13:0] read_address;
    reg  [31:0] write_data;
    reg         handshake_rst_n;   // axi_rst_n one edge later, no asynchronous clear
    reg         ack_seen;          // bridge_ack sampled on axi_clk

    wire [3:0] unused_address_bits = {axi_awaddr[1:0], axi_araddr[1:0]};

    // The core reset closes the channels two edges after rst_n falls, once its
    // level synchronizer has passed it. An access taken in between ends with
    // SLVERR like any other that the core reset overtakes.
    wire idle = (state == STATE_IDLE) & channels_open & axi_core_rst_n;

    assign axi_awready = idle & ~write_address_held;
    assign axi_wready  = idle & ~write_data_held;
    assign axi_arready = idle & ~read_address_held;

    wire write_address_taken = axi_awvalid & axi_awready;
    wire write_data_taken    = axi_wvalid & axi_wready;
    wire read_address_taken  = axi_arvalid & axi_arready;

    wire write_waiting = write_address_held & write_data_held;
    wire read_waiting  = read_address_held & ~write_waiting;

    // An access is staged one edge before its request rises, so that the
    // direction and address are settled while the request or the core's copy
    // of it is high.
    wire stage = (state == STATE_IDLE) & channels_open & axi_core_rst_n & ~ack_seen
               & (write_waiting ? write_strobe_full : read_waiting);
    wire launch = (state == STATE_STAGE) & axi_core_rst_n;
    wire answered = (state == STATE_REQUEST) & (ack_seen | ~axi_core_rst_n);

    assign bridge_address = bridge_write ? write_address : read_address;
    assign bridge_data    = write_data;

    // HANDSHAKE RESET AND ACKNOWLEDGE
    // The acknowledge enters through this one flop alone, so that a value
    // that changed late at a core reset settles here before any logic uses it.
    always @(posedge axi_clk) begin
        handshake_rst_n <= axi_rst_n;
    end

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= bridge_ack;
        end
    end

    // CHANNEL GATE
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            channels_open <= 1'b0;
        end else begin
            channels_open <= axi_core_rst_n & core_live;
        end
    end

    // PAYLOAD
    always @(posedge axi_clk) begin
        if (write_address_taken) begin
            write_address <= axi_awaddr[15:2];
        end
        if (write_data_taken) begin
            write_data        <= axi_wdata;
            write_strobe_full <= (axi_wstrb == 4'b1111);
        end
        if (read_address_taken) begin
            read_address <= axi_araddr[15:2];
        end
        if (stage) begin
            bridge_write <= write_waiting;
        end
    end

    // ACCESS SEQUENCE
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state              <= STATE_IDLE;
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            read_address_held  <= 1'b0;
            axi_bvalid         <= 1'b0;
            axi_bresp          <= 2'b00;
            axi_rvalid         <= 1'b0;
            axi_rresp          <= 2'b00;
            axi_rdata          <= 32'd0;
        end else begin
            if (write_address_taken) begin
                write_address_held <= 1'b1;
            end
            if (write_data_taken) begin
                write_data_held <= 1'b1;
            end
            if (read_address_taken) begin
                read_address_held <= 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (stage) begin
                        state <= STATE_STAGE;
                    end else if (write_waiting && (!write_strobe_full || !axi_core_rst_n)) begin
                        axi_bvalid <= 1'b1;
                        axi_bresp  <= RESP_SLVERR;
                        state      <= STATE_RESPOND;
                    end else if (read_waiting && !axi_core_rst_n) begin
                        axi_rvalid <= 1'b1;
                        axi_rresp  <= RESP_SLVERR;
                        axi_rdata  <= 32'd0;
                        state      <= STATE_RESPOND;
                    end
                end

                STATE_STAGE: begin
                    state <= launch ? STATE_REQUEST : STATE_IDLE;
                end

                STATE_REQUEST: begin
                    if (answered) begin
                        if (bridge_write) begin
                            axi_bvalid <= 1'b1;
                            axi_bresp  <= axi_core_rst_n ? bridge_response : RESP_SLVERR;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rresp  <= axi_core_rst_n ? bridge_response : RESP_SLVERR;
                            axi_rdata  <= axi_core_rst_n ? bridge_read_data : 32'd0;
                        end
                        state <= STATE_RESPOND;
                    end
                end

                default: begin
                    if (axi_bvalid && axi_bready) begin
                        axi_bvalid         <= 1'b0;
                        write_address_held <= 1'b0;
                        write_data_held    <= 1'b0;
                        state              <= STATE_IDLE;
                    end
                    if (axi_rvalid && axi_rready) begin
                        axi_rvalid        <= 1'b0;
                        read_address_held <= 1'b0;
                        state             <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // REQUEST AND INTERRUPT
    // The request is cleared by the handshake reset on a clock edge, not
    // asynchronously, because the core samples it on every clk edge. The same
    // holds for the acknowledge on the core side.
    always @(posedge axi_clk) begin
        if (!handshake_rst_n) begin
            bridge_request <= 1'b0;
        end else begin
            bridge_request <= launch | ((state == STATE_REQUEST) & ~answered);
        end
    end

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_irq <= 1'b0;
        end else begin
            axi_irq <= core_irq;
        end
    end

endmodule
