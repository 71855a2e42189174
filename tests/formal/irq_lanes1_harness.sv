// Checks that IRQ bit 4 of the register file stays 0 and reads as 0.
module irq_lanes1_harness (
    output wire bad
);

    // Each step of the model is one clk edge, so the value of clk itself is not read. The
    // core reset is low for the first 8 edges and free after.
    wire       clk          = $anyseq;
    reg  [3:0] edges        = 4'd0;
    reg        core_rst_n   = 1'b0;
    wire       reset_choice = $anyseq;

    always @($global_clock) begin
        edges <= edges + {3'd0, edges != 4'd8};
        core_rst_n <= (edges == 4'd8) & reset_choice;
    end

    // Every other input is free in every step.
    wire        core_axi_rst_n       = $anyseq;
    wire        bridge_request       = $anyseq;
    wire        bridge_write         = $anyseq;
    wire [13:0] bridge_address       = $anyseq;
    wire [31:0] bridge_data          = $anyseq;
    wire [3:0]  unit_offer_waiting   = $anyseq;
    wire        lane0_freq_done      = $anyseq;
    wire [31:0] lane0_freq_read_data = $anyseq;
    wire        lane1_freq_done      = $anyseq;
    wire [31:0] lane1_freq_read_data = $anyseq;
    wire        step_done            = $anyseq;
    wire [31:0] step_read_data       = $anyseq;
    wire [31:0] result_data          = $anyseq;
    wire [9:0]  pulses               = $anyseq;

    wire [4:0]  irq_status;
    wire [4:0]  irq_enable;
    wire [13:0] core_address;
    wire        core_write;
    wire        bridge_ack;
    wire [31:0] bridge_read_data;

    cut u_cut (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .core_axi_rst_n       (core_axi_rst_n),
        .bridge_request       (bridge_request),
        .bridge_write         (bridge_write),
        .bridge_address       (bridge_address),
        .bridge_data          (bridge_data),
        .bridge_ack           (bridge_ack),
        .bridge_read_data     (bridge_read_data),
        .unit_offer_waiting   (unit_offer_waiting),
        .lane0_freq_done      (lane0_freq_done),
        .lane0_freq_read_data (lane0_freq_read_data),
        .lane1_freq_done      (lane1_freq_done),
        .lane1_freq_read_data (lane1_freq_read_data),
        .step_done            (step_done),
        .step_read_data       (step_read_data),
        .result_data          (result_data),
        .lane0_drop_pulse     (pulses[0]),
        .lane1_drop_pulse     (pulses[1]),
        .lane0_nostart_pulse  (pulses[2]),
        .lane1_nostart_pulse  (pulses[3]),
        .lane0_null_pulse     (pulses[4]),
        .lane1_null_pulse     (pulses[5]),
        .prs_estimate_pulse   (pulses[6]),
        .prs_drop_pulse       (pulses[7]),
        .prs_skip_pulse       (pulses[8]),
        .cir_drop_pulse       (pulses[9]),
        .irq_status           (irq_status),
        .irq_enable           (irq_enable),
        .core_address         (core_address),
        .core_write           (core_write)
    );

    // The answer to a read of IRQ_STATUS (word 2) or IRQ_ENABLE (word 3) holds while the
    // acknowledge is high. It is judged once the first reset has cleared the handshake.
    wire irq_read  = bridge_ack & ~core_write & ((core_address == 14'd2) | (core_address == 14'd3));
    wire read_bad  = (edges == 4'd8) & irq_read & bridge_read_data[4];
    wire state_bad = (edges != 4'd0) & (irq_status[4] | irq_enable[4]);

    assign bad = read_bad | state_bad;

endmodule
