// Checks that the request gate of mutant 93's proof never changes the request while the core is
// out of reset: the request is low whenever core_rst_n is high and the gate holds it.
`include "tests/cases/mutant_request_gate.v"

module request_gate_harness (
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

    wire request_gated;

    mutant_request_gate u_request_gate (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .request    (bridge_request),
        .gated      (request_gated)
    );

    assign bad = core_rst_n & (request_gated != bridge_request);

endmodule
