// Checks that the request is low while the core is out of reset and its handshake reset is not.
module bridge_request_harness (
    output wire bad
);

    // CLOCKS
    // Four steps of the global clock make one axi_clk period, which rises with
    // every other clk edge.
    reg  [1:0] phase = 2'd0;
    wire       clk     = phase[0];
    wire       axi_clk = (phase == 2'd1) | (phase == 2'd2);

    // RESETS
    // Both resets are low from the start. Each changes only while clk is low,
    // and rises only after 8 clk edges low.
    reg        rst_n       = 1'b0;
    reg        axi_aresetn = 1'b0;
    reg  [3:0] core_edges  = 4'd0;
    reg  [3:0] axi_edges   = 4'd0;
    wire       core_choice = $anyseq;
    wire       axi_choice  = $anyseq;
    wire       test_mode   = $anyconst;

    always @($global_clock) begin
        phase <= phase + 2'd1;
        if (!phase[0]) begin
            core_edges <= rst_n ? 4'd0 : core_edges + {3'd0, core_edges != 4'd8};
            axi_edges  <= axi_aresetn ? 4'd0 : axi_edges + {3'd0, axi_edges != 4'd8};
        end else begin
            rst_n       <= rst_n ? core_choice : core_choice & (core_edges == 4'd8);
            axi_aresetn <= axi_aresetn ? axi_choice : axi_choice & (axi_edges == 4'd8);
        end
    end

    // The cut top, with the core reset, the core's handshake reset and the request as ports.
    wire core_rst_n;
    wire handshake_rst_n;
    wire bridge_request;

    cut u_cut (
        .clk                                     (clk),
        .axi_clk                                 (axi_clk),
        .rst_n                                   (rst_n),
        .axi_aresetn                             (axi_aresetn),
        .test_mode                               (test_mode),
        .core_rst_n                              (core_rst_n),
        .\u_control.u_control_regs.handshake_rst_n (handshake_rst_n),
        .\u_control.bridge_request                (bridge_request)
    );

    assign bad = core_rst_n & ~handshake_rst_n & bridge_request;

endmodule
