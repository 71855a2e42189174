// Runs the RTL from unknown registers and memories through both resets with idle ports.
`timescale 1ns/1ps
module xcheck_tb;

    localparam real CLK_PERIOD_NS = 9.009;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 1000;
    localparam int OUTPUTS = 23;
    localparam int READIES = 7;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_aresetn = 1'b0;

    wire chan0_ready;
    wire chan1_ready;
    wire sym0_valid;
    wire sym0_symbol;
    wire sym0_frame;
    wire sym0_null;
    wire sym1_valid;
    wire sym1_symbol;
    wire sym1_frame;
    wire sym1_null;
    wire fft_prs_ready;
    wire fft_strip_valid;
    wire fft_cir_ready;
    wire axi_awready;
    wire axi_wready;
    wire axi_bvalid;
    wire [1:0] axi_bresp;
    wire axi_arready;
    wire axi_rvalid;
    wire [1:0] axi_rresp;
    wire axi_irq;

    // DUT
    // Every input but the clocks and resets is idle: no valid, every ready high.
    outhaul_sync dut (
        .clk             (clk),
        .axi_clk         (axi_clk),
        .rst_n           (rst_n),
        .axi_aresetn     (axi_aresetn),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (16'h0000),
        .scan_out        (),
        .chan0_valid     (1'b0),
        .chan0_ready     (chan0_ready),
        .chan0_i         (16'h0000),
        .chan0_q         (16'h0000),
        .chan0_tag       (5'd0),
        .chan0_start     (1'b0),
        .chan1_valid     (1'b0),
        .chan1_ready     (chan1_ready),
        .chan1_i         (16'h0000),
        .chan1_q         (16'h0000),
        .chan1_tag       (5'd0),
        .chan1_start     (1'b0),
        .sym0_valid      (sym0_valid),
        .sym0_ready      (1'b1),
        .sym0_i          (),
        .sym0_q          (),
        .sym0_tag        (),
        .sym0_symbol     (sym0_symbol),
        .sym0_frame      (sym0_frame),
        .sym0_null       (sym0_null),
        .sym1_valid      (sym1_valid),
        .sym1_ready      (1'b1),
        .sym1_i          (),
        .sym1_q          (),
        .sym1_tag        (),
        .sym1_symbol     (sym1_symbol),
        .sym1_frame      (sym1_frame),
        .sym1_null       (sym1_null),
        .fft_prs_valid   (1'b0),
        .fft_prs_ready   (fft_prs_ready),
        .fft_prs_re      (16'h0000),
        .fft_prs_im      (16'h0000),
        .fft_prs_ens     (6'd0),
        .fft_prs_last    (1'b0),
        .fft_strip_valid (fft_strip_valid),
        .fft_strip_ready (1'b1),
        .fft_strip_re    (),
        .fft_strip_im    (),
        .fft_strip_ens   (),
        .fft_strip_last  (),
        .fft_cir_valid   (1'b0),
        .fft_cir_ready   (fft_cir_ready),
        .fft_cir_re      (16'h0000),
        .fft_cir_im      (16'h0000),
        .fft_cir_ens     (6'd0),
        .fft_cir_last    (1'b0),
        .axi_awvalid     (1'b0),
        .axi_awready     (axi_awready),
        .axi_awaddr      (16'h0000),
        .axi_wvalid      (1'b0),
        .axi_wready      (axi_wready),
        .axi_wdata       (32'h0000_0000),
        .axi_wstrb       (4'h0),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (1'b1),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (1'b0),
        .axi_arready     (axi_arready),
        .axi_araddr      (16'h0000),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (1'b1),
        .axi_rdata       (),
        .axi_rresp       (axi_rresp),
        .axi_irq         (axi_irq)
    );

    // CLOCKS
    // axi_clk rises with every other clk rising edge.
    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    // CONTROL OUTPUTS
    wire [OUTPUTS-1:0] outputs = {chan0_ready, chan1_ready, fft_prs_ready, fft_cir_ready, axi_awready,
                                  axi_wready, axi_arready, sym0_valid, sym0_symbol, sym0_frame, sym0_null,
                                  sym1_valid, sym1_symbol, sym1_frame, sym1_null, fft_strip_valid,
                                  axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_irq};
    wire [READIES-1:0] readies = outputs[OUTPUTS-1 -: READIES];
    string names [OUTPUTS] = '{"chan0_ready", "chan1_ready", "fft_prs_ready", "fft_cir_ready", "axi_awready",
                               "axi_wready", "axi_arready", "sym0_valid", "sym0_symbol", "sym0_frame",
                               "sym0_null", "sym1_valid", "sym1_symbol", "sym1_frame", "sym1_null",
                               "fft_strip_valid", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]",
                               "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]", "axi_irq"};

    // RESETS AND CHECK
    initial begin
        int ready_cycle;
        int unknown [OUTPUTS];
        int first_unknown [OUTPUTS];
        int failed;

        ready_cycle = -1;
        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            first_unknown[index] = -1;
        end

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;

        for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
            @(negedge clk);
            if (ready_cycle < 0 && readies === {READIES{1'b1}}) ready_cycle = cycle;
            if (ready_cycle >= 0) begin
                for (int index = 0; index < OUTPUTS; index++) begin
                    // Bit 0 of the vector is the last name of the list.
                    if ($isunknown(outputs[OUTPUTS-1-index])) begin
                        if (first_unknown[index] < 0) first_unknown[index] = cycle;
                        unknown[index]++;
                    end
                end
            end
        end

        if (ready_cycle < 0) begin
            $display("readies %b after %0d cycles: they never all rose", readies, RUN_CYCLES);
            failed++;
        end else begin
            $display("readies all high %0d cycles after the resets rose; %0d cycles checked",
                     ready_cycle, RUN_CYCLES - ready_cycle + 1);
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0) begin
                $display("%s unknown in %0d cycles, first in cycle %0d", names[index], unknown[index],
                         first_unknown[index]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d control outputs unknown, or readies never rose", failed);
            $display("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
