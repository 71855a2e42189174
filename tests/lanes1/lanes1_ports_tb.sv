// Runs the top built with LANES = 1 and checks that every lane-1 output stays low, as the
// interface note says (Channelizer input, lane N), while CTRL[1] reads 1 and both lanes'
// inputs carry bursts. Lane 0 must hand over outputs, so that the bursts are seen to reach
// a lane that is built.
`timescale 1ns/1ps
module lanes1_ports_tb;

    localparam real CLK_PERIOD_NS = 9.009;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 3000;
    localparam int TAGS = 19;
    // Samples per burst, so that burst starts on a lane are at least 18 cycles apart.
    localparam int BURST = 24;
    localparam int LANE1_OUTPUTS = 8;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_aresetn = 1'b0;

    // CHANNELIZER INPUTS
    // Each lane has a source of its own that moves on only when its lane takes a sample.
    reg        chan_valid [2];
    wire [15:0] chan_i [2];
    wire [15:0] chan_q [2];
    wire [4:0] chan_tag [2];
    wire       chan_start [2];
    wire       chan_ready [2];
    int        taken [2];

    // AXI4-LITE
    wire        axi_awvalid;
    wire        axi_awready;
    wire [15:0] axi_awaddr;
    wire        axi_wvalid;
    wire        axi_wready;
    wire [31:0] axi_wdata;
    wire [3:0]  axi_wstrb;
    wire        axi_bvalid;
    wire        axi_bready;
    wire [1:0]  axi_bresp;
    wire        axi_arvalid;
    wire        axi_arready;
    wire [15:0] axi_araddr;
    wire        axi_rvalid;
    wire        axi_rready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;

    // OUTPUTS
    wire        sym0_valid;
    wire        sym1_valid;
    wire [15:0] sym1_i;
    wire [15:0] sym1_q;
    wire [4:0]  sym1_tag;
    wire        sym1_symbol;
    wire        sym1_frame;
    wire        sym1_null;

    // DUT
    // The FFT link is idle with every ready high, and both symbol buffers take every output.
    outhaul_sync #(
        .LANES (1)
    ) dut (
        .clk             (clk),
        .axi_clk         (axi_clk),
        .rst_n           (rst_n),
        .axi_aresetn     (axi_aresetn),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (16'h0000),
        .scan_out        (),
        .chan0_valid     (chan_valid[0]),
        .chan0_ready     (chan_ready[0]),
        .chan0_i         (chan_i[0]),
        .chan0_q         (chan_q[0]),
        .chan0_tag       (chan_tag[0]),
        .chan0_start     (chan_start[0]),
        .chan1_valid     (chan_valid[1]),
        .chan1_ready     (chan_ready[1]),
        .chan1_i         (chan_i[1]),
        .chan1_q         (chan_q[1]),
        .chan1_tag       (chan_tag[1]),
        .chan1_start     (chan_start[1]),
        .sym0_valid      (sym0_valid),
        .sym0_ready      (1'b1),
        .sym0_i          (),
        .sym0_q          (),
        .sym0_tag        (),
        .sym0_symbol     (),
        .sym0_frame      (),
        .sym0_null       (),
        .sym1_valid      (sym1_valid),
        .sym1_ready      (1'b1),
        .sym1_i          (sym1_i),
        .sym1_q          (sym1_q),
        .sym1_tag        (sym1_tag),
        .sym1_symbol     (sym1_symbol),
        .sym1_frame      (sym1_frame),
        .sym1_null       (sym1_null),
        .fft_prs_valid   (1'b0),
        .fft_prs_ready   (),
        .fft_prs_re      (16'h0000),
        .fft_prs_im      (16'h0000),
        .fft_prs_ens     (6'd0),
        .fft_prs_last    (1'b0),
        .fft_strip_valid (),
        .fft_strip_ready (1'b1),
        .fft_strip_re    (),
        .fft_strip_im    (),
        .fft_strip_ens   (),
        .fft_strip_last  (),
        .fft_cir_valid   (1'b0),
        .fft_cir_ready   (),
        .fft_cir_re      (16'h0000),
        .fft_cir_im      (16'h0000),
        .fft_cir_ens     (6'd0),
        .fft_cir_last    (1'b0),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_irq         ()
    );

    // CLOCKS
    // axi_clk rises with every other clk rising edge.
    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    // SOURCES
    // A burst is BURST samples of one tag, the first with chanN_start high; the tags take
    // turns from 0 to 18. The sample values follow the sample count.
    function automatic [15:0] sample_value(input int count, input int salt);
        return 16'((count * 40503 + salt * 9973) >> 3);
    endfunction

    initial begin
        for (int lane = 0; lane < 2; lane++) begin
            taken[lane] = 0;
            chan_valid[lane] = 1'b0;
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_source
        assign chan_tag[lane]   = 5'((taken[lane] / BURST) % TAGS);
        assign chan_start[lane] = (taken[lane] % BURST) == 0;
        assign chan_i[lane]     = sample_value(taken[lane], 1);
        assign chan_q[lane]     = sample_value(taken[lane], 2);

        always @(posedge clk) begin
            if (rst_n && chan_valid[lane] && chan_ready[lane] === 1'b1) taken[lane] <= taken[lane] + 1;
        end
    end

    // RUN AND CHECK
    wire [LANE1_OUTPUTS-1:0] lane1_outputs = {chan_ready[1], sym1_valid, |sym1_i, |sym1_q, |sym1_tag,
                                              sym1_symbol, sym1_frame, sym1_null};
    string names [LANE1_OUTPUTS] = '{"chan1_ready", "sym1_valid", "sym1_i", "sym1_q", "sym1_tag",
                                     "sym1_symbol", "sym1_frame", "sym1_null"};
    int high [LANE1_OUTPUTS];
    int first_high [LANE1_OUTPUTS];
    int cycle = 0;
    int outputs0 = 0;
    bit checking = 1'b1;

    // AXI MASTER
    // The bench's master, which gives up on an access that is not answered.
    axi_master axi (
        .axi_clk(axi_clk), .axi_aresetn(axi_aresetn), .clk_cycle(longint'(cycle)),
        .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr),
        .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb),
        .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
        .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr),
        .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp)
    );

    // From the first cycle of the reset on, a lane-1 output that is not 0 is counted, an
    // unknown one included.
    always @(negedge clk) begin
        if (checking) begin
            cycle <= cycle + 1;
            for (int index = 0; index < LANE1_OUTPUTS; index++) begin
                // Bit 0 of the vector is the last name of the list.
                if (lane1_outputs[LANE1_OUTPUTS-1-index] !== 1'b0) begin
                    if (first_high[index] < 0) first_high[index] = cycle;
                    high[index]++;
                end
            end
            if (sym0_valid === 1'b1) outputs0 <= outputs0 + 1;
        end
    end

    initial begin
        bit [31:0] ctrl;
        int response;
        int failed;

        failed = 0;
        for (int index = 0; index < LANE1_OUTPUTS; index++) begin
            high[index] = 0;
            first_high[index] = -1;
        end

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        chan_valid[0] = 1'b1;
        chan_valid[1] = 1'b1;

        // CTRL keeps its reset value 0xF; it is written once more and read, so that the run
        // is seen to have lane 1 enabled.
        repeat (600) @(negedge clk);
        axi.write(16'h0004, 32'h0000_000F, 4'hF, response);
        if (response != bench_pkg::OKAY) begin
            $display("CTRL write answered %s, not OKAY", bench_pkg::response_name(response));
            failed++;
        end
        axi.read(16'h0004, ctrl, response);
        if (response != bench_pkg::OKAY || ctrl != 32'h0000_000F) begin
            $display("CTRL read 0x%08h with %s, not 0x0000000F with OKAY", ctrl,
                     bench_pkg::response_name(response));
            failed++;
        end else begin
            $display("CTRL reads 0x%08h: lane 1 is enabled", ctrl);
        end

        while (cycle < RUN_CYCLES) @(negedge clk);
        checking = 1'b0;

        $display("lane 0 took %0d samples and handed over %0d outputs; lane 1 took %0d samples",
                 taken[0], outputs0, taken[1]);
        if (axi.errors != 0) begin
            $display("the AXI master reported %0d errors", axi.errors);
            failed++;
        end
        if (outputs0 == 0) begin
            $display("lane 0 handed over no output: the bursts reached no lane");
            failed++;
        end
        for (int index = 0; index < LANE1_OUTPUTS; index++) begin
            if (high[index] != 0) begin
                $display("%s not 0 in %0d of %0d cycles, first in cycle %0d", names[index], high[index],
                         cycle, first_high[index]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d checks failed", failed);
            $display("LANES1 PORTS FAIL");
        end else begin
            $display("lane-1 outputs 0 in all %0d cycles", cycle);
            $display("LANES1 PORTS PASS");
        end
        $finish;
    end

endmodule
