// Outhaul-SYNC with its AXI clock made from clk and its reset pins held to the minimum reset length.
module mutant_reset_env #(
    parameter LANES = 2,
    parameter RESET_EDGES = 8
) (
    // CLOCKS, RESETS AND TEST
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_aresetn,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    // CHANNELIZER, LANE 0
    input  wire        chan0_valid,
    output wire        chan0_ready,
    input  wire [15:0] chan0_i,
    input  wire [15:0] chan0_q,
    input  wire [4:0]  chan0_tag,
    input  wire        chan0_start,

    // CHANNELIZER, LANE 1
    input  wire        chan1_valid,
    output wire        chan1_ready,
    input  wire [15:0] chan1_i,
    input  wire [15:0] chan1_q,
    input  wire [4:0]  chan1_tag,
    input  wire        chan1_start,

    // SYMBOL BUFFER, LANE 0
    output wire        sym0_valid,
    input  wire        sym0_ready,
    output wire [15:0] sym0_i,
    output wire [15:0] sym0_q,
    output wire [4:0]  sym0_tag,
    output wire        sym0_symbol,
    output wire        sym0_frame,
    output wire        sym0_null,

    // SYMBOL BUFFER, LANE 1
    output wire        sym1_valid,
    input  wire        sym1_ready,
    output wire [15:0] sym1_i,
    output wire [15:0] sym1_q,
    output wire [4:0]  sym1_tag,
    output wire        sym1_symbol,
    output wire        sym1_frame,
    output wire        sym1_null,

    // FFT LINK
    input  wire        fft_prs_valid,
    output wire        fft_prs_ready,
    input  wire [15:0] fft_prs_re,
    input  wire [15:0] fft_prs_im,
    input  wire [5:0]  fft_prs_ens,
    input  wire        fft_prs_last,
    output wire        fft_strip_valid,
    input  wire        fft_strip_ready,
    output wire [15:0] fft_strip_re,
    output wire [15:0] fft_strip_im,
    output wire [5:0]  fft_strip_ens,
    output wire        fft_strip_last,
    input  wire        fft_cir_valid,
    output wire        fft_cir_ready,
    input  wire [15:0] fft_cir_re,
    input  wire [15:0] fft_cir_im,
    input  wire [5:0]  fft_cir_ens,
    input  wire        fft_cir_last,

    // AXI4-LITE
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [15:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_irq
);

    // AXI CLOCK
    // The kit's clock gate passes every other rising edge of clk, so the block keeps one clock.
    // The enable flop has no reset, so both alignments of the two clocks are covered.
    reg  axi_next;
    wire axi_clk;

    always @(posedge clk) begin
        axi_next <= ~axi_next;
    end

    sg13g2_slgcp_1 u_axi_gate (
        .CLK  (clk),
        .GATE (axi_next),
        .SCE  (1'b0),
        .GCLK (axi_clk)
    );

    // RESET RULE
    wire core_reset_n;
    wire axi_reset_n;

    reset_length_rule #(
        .EDGES (RESET_EDGES)
    ) u_core_rule (
        .clk     (clk),
        .axi_clk (axi_clk),
        .pin_n   (rst_n),
        .reset_n (core_reset_n)
    );

    reset_length_rule #(
        .EDGES (RESET_EDGES)
    ) u_axi_rule (
        .clk     (clk),
        .axi_clk (axi_clk),
        .pin_n   (axi_aresetn),
        .reset_n (axi_reset_n)
    );

    // BLOCK
    outhaul_sync #(
        .LANES (LANES)
    ) u_block (
        .clk             (clk),
        .axi_clk         (axi_clk),
        .rst_n           (core_reset_n),
        .axi_aresetn     (axi_reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .chan0_valid     (chan0_valid),
        .chan0_ready     (chan0_ready),
        .chan0_i         (chan0_i),
        .chan0_q         (chan0_q),
        .chan0_tag       (chan0_tag),
        .chan0_start     (chan0_start),
        .chan1_valid     (chan1_valid),
        .chan1_ready     (chan1_ready),
        .chan1_i         (chan1_i),
        .chan1_q         (chan1_q),
        .chan1_tag       (chan1_tag),
        .chan1_start     (chan1_start),
        .sym0_valid      (sym0_valid),
        .sym0_ready      (sym0_ready),
        .sym0_i          (sym0_i),
        .sym0_q          (sym0_q),
        .sym0_tag        (sym0_tag),
        .sym0_symbol     (sym0_symbol),
        .sym0_frame      (sym0_frame),
        .sym0_null       (sym0_null),
        .sym1_valid      (sym1_valid),
        .sym1_ready      (sym1_ready),
        .sym1_i          (sym1_i),
        .sym1_q          (sym1_q),
        .sym1_tag        (sym1_tag),
        .sym1_symbol     (sym1_symbol),
        .sym1_frame      (sym1_frame),
        .sym1_null       (sym1_null),
        .fft_prs_valid   (fft_prs_valid),
        .fft_prs_ready   (fft_prs_ready),
        .fft_prs_re      (fft_prs_re),
        .fft_prs_im      (fft_prs_im),
        .fft_prs_ens     (fft_prs_ens),
        .fft_prs_last    (fft_prs_last),
        .fft_strip_valid (fft_strip_valid),
        .fft_strip_ready (fft_strip_ready),
        .fft_strip_re    (fft_strip_re),
        .fft_strip_im    (fft_strip_im),
        .fft_strip_ens   (fft_strip_ens),
        .fft_strip_last  (fft_strip_last),
        .fft_cir_valid   (fft_cir_valid),
        .fft_cir_ready   (fft_cir_ready),
        .fft_cir_re      (fft_cir_re),
        .fft_cir_im      (fft_cir_im),
        .fft_cir_ens     (fft_cir_ens),
        .fft_cir_last    (fft_cir_last),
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
        .axi_irq         (axi_irq)
    );

endmodule

// The block's view of one reset pin: it falls with the pin and rises on the first clk edge with the
// pin high once the pin has been low before EDGES - 1 edges of clk and EDGES / 2 - 1 of axi_clk.
module reset_length_rule #(
    parameter EDGES = 8
) (
    input  wire clk,
    input  wire axi_clk,
    input  wire pin_n,
    output reg  reset_n
);

    localparam CLK_EDGES = (EDGES > 1) ? EDGES - 1 : 0;
    localparam AXI_EDGES = (EDGES > 1) ? EDGES / 2 - 1 : 0;

    reg [3:0] clk_low;    // clk edges with the pin low, held at 15
    reg [3:0] axi_low;    // axi_clk edges with the pin low, held at 15

    always @(posedge clk) begin
        if (pin_n) begin
            clk_low <= 4'd0;
        end else if (clk_low != 4'd15) begin
            clk_low <= clk_low + 4'd1;
        end
    end

    always @(posedge axi_clk) begin
        if (pin_n) begin
            axi_low <= 4'd0;
        end else if (axi_low != 4'd15) begin
            axi_low <= axi_low + 4'd1;
        end
    end

    always @(posedge clk or negedge pin_n) begin
        if (!pin_n) begin
            reset_n <= 1'b0;
        end else if ((clk_low >= CLK_EDGES) && (axi_low >= AXI_EDGES)) begin
            reset_n <= 1'b1;
        end
    end

endmodule
