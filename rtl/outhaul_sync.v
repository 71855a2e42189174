// Outhaul-SYNC top level: lanes, FFT-link units, control, clocks and resets.
module outhaul_sync #(
    parameter LANES = 2
) (
    // CLOCKS, RESETS AND TEST
    input  wire        clk,
    input  wire        axi_clk,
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

    // Chains are stitched after placement and drive these pins then.
    assign scan_out = 16'd0;

    wire [15:0] unused_scan_in = scan_in;

    // RESETS
    wire core_rst_n;
    wire axi_rst_n;
    wire axi_core_rst_n;
    wire core_axi_rst_n;

    reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk          (axi_clk),
        .reset_n      (axi_aresetn),
        .test_mode    (test_mode),
        .sync_reset_n (axi_rst_n)
    );

    // Each side of the bridge sees the other domain's reset only through these
    // level synchronizers, so that a reset of one domain never changes a
    // signal asynchronously that the running domain samples.
    reset_level_sync u_core_reset_axi (
        .clk           (axi_clk),
        .reset_n       (axi_rst_n),
        .other_reset_n (rst_n),
        .other_ready_n (axi_core_rst_n)
    );

    reset_level_sync u_axi_reset_core (
        .clk           (clk),
        .reset_n       (core_rst_n),
        .other_reset_n (axi_aresetn),
        .other_ready_n (core_axi_rst_n)
    );

    // CONTROL
    wire [3:0]  unit_offer_waiting;
    wire [3:0]  unit_run;
    wire [31:0] null_config;
    wire [31:0] cir_config;
    wire [15:0] pi_kp;
    wire [15:0] pi_ki;

    wire        lane0_freq_request;
    wire        lane0_freq_write;
    wire [4:0]  lane0_freq_tag;
    wire [31:0] lane0_freq_write_data;
    wire        lane0_freq_done;
    wire [31:0] lane0_freq_read_data;
    wire        lane1_freq_request;
    wire        lane1_freq_write;
    wire [4:0]  lane1_freq_tag;
    wire [31:0] lane1_freq_write_data;
    wire        lane1_freq_done;
    wire [31:0] lane1_freq_read_data;

    wire        step_request;
    wire        step_write;
    wire [5:0]  step_ens;
    wire [1:0]  step_word;
    wire [31:0] step_write_data;
    wire        step_done;
    wire [31:0] step_read_data;

    wire [5:0]  result_index;
    wire [31:0] result_data;

    wire        lane0_drop_pulse;
    wire        lane1_drop_pulse;
    wire        lane0_nostart_pulse;
    wire        lane1_nostart_pulse;
    wire        lane0_null_pulse;
    wire        lane1_null_pulse;
    wire        prs_estimate_pulse;
    wire        prs_drop_pulse;
    wire        prs_skip_pulse;
    wire        cir_drop_pulse;

    axi_control #(
        .LANES (LANES)
    ) u_control (
        .axi_clk               (axi_clk),
        .axi_rst_n             (axi_rst_n),
        .axi_core_rst_n        (axi_core_rst_n),
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .core_axi_rst_n        (core_axi_rst_n),
        .axi_awvalid           (axi_awvalid),
        .axi_awready           (axi_awready),
        .axi_awaddr            (axi_awaddr),
        .axi_wvalid            (axi_wvalid),
        .axi_wready            (axi_wready),
        .axi_wdata             (axi_wdata),
        .axi_wstrb             (axi_wstrb),
        .axi_bvalid            (axi_bvalid),
        .axi_bready            (axi_bready),
        .axi_bresp             (axi_bresp),
        .axi_arvalid           (axi_arvalid),
        .axi_arready           (axi_arready),
        .axi_araddr            (axi_araddr),
        .axi_rvalid            (axi_rvalid),
        .axi_rready            (axi_rready),
        .axi_rdata             (axi_rdata),
        .axi_rresp             (axi_rresp),
        .axi_irq               (axi_irq),
        .unit_offer_waiting    (unit_offer_waiting),
        .unit_run              (unit_run),
        .null_config           (null_config),
        .cir_config            (cir_config),
        .pi_kp                 (pi_kp),
        .pi_ki                 (pi_ki),
        .lane0_freq_request    (lane0_freq_request),
        .lane0_freq_write      (lane0_freq_write),
        .lane0_freq_tag        (lane0_freq_tag),
        .lane0_freq_write_data (lane0_freq_write_data),
        .lane0_freq_done       (lane0_freq_done),
        .lane0_freq_read_data  (lane0_freq_read_data),
        .lane1_freq_request    (lane1_freq_request),
        .lane1_freq_write      (lane1_freq_write),
        .lane1_freq_tag        (lane1_freq_tag),
        .lane1_freq_write_data (lane1_freq_write_data),
        .lane1_freq_done       (lane1_freq_done),
        .lane1_freq_read_data  (lane1_freq_read_data),
        .step_request          (step_request),
        .step_write            (step_write),
        .step_ens              (step_ens),
        .step_word             (step_word),
        .step_write_data       (step_write_data),
        .step_done             (step_done),
        .step_read_data        (step_read_data),
        .result_index          (result_index),
        .result_data           (result_data),
        .lane0_drop_pulse      (lane0_drop_pulse),
        .lane1_drop_pulse      (lane1_drop_pulse),
        .lane0_nostart_pulse   (lane0_nostart_pulse),
        .lane1_nostart_pulse   (lane1_nostart_pulse),
        .lane0_null_pulse      (lane0_null_pulse),
        .lane1_null_pulse      (lane1_null_pulse),
        .prs_estimate_pulse    (prs_estimate_pulse),
        .prs_drop_pulse        (prs_drop_pulse),
        .prs_skip_pulse        (prs_skip_pulse),
        .cir_drop_pulse        (cir_drop_pulse)
    );

    // STEP UPDATES
    // Every handshake output of a gated unit is masked with its run flag, so
    // that a stopped unit never shows a stale valid or ready.
    wire        step0_valid;
    wire        step0_ready;
    wire [4:0]  step0_tag;
    wire [31:0] step0_value;
    wire        step1_valid;
    wire        step1_ready;
    wire [4:0]  step1_tag;
    wire [31:0] step1_value;
    wire        lane0_step_ready;
    wire        lane1_step_ready;

    assign step0_ready = lane0_step_ready & unit_run[0];
    assign step1_ready = lane1_step_ready & unit_run[1];

    // OFFERS WAITING
    wire lane0_offer_waiting;
    wire lane1_offer_waiting;
    wire strip_offer_waiting;
    wire step_offer_waiting = (step0_valid & ~step0_ready) | (step1_valid & ~step1_ready);

    assign unit_offer_waiting = {step_offer_waiting, strip_offer_waiting, lane1_offer_waiting, lane0_offer_waiting};

    // LANES
    // A lane's clock runs while its run flag is high and, after the flag has
    // fallen, until the work that it has under way is done, so that a stop
    // never freezes a swap, a waiting burst start or an owner access. The
    // lane sees its input valid, its output ready and step offers only while
    // the flag is high, and its events count on every edge of its clock.
    wire lane0_drop_raw;
    wire lane0_nostart_raw;
    wire lane0_null_raw;

    // LANE 0
    wire lane0_clk;
    wire lane0_busy;
    wire lane0_clock_on = unit_run[0] | lane0_busy;
    wire lane0_in_ready;
    wire lane0_out_valid;

    clock_gate u_gate_lane0 (
        .clk         (clk),
        .enable      (lane0_clock_on),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    sync_lane #(
        .LANE (0)
    ) u_lane0 (
        .clk             (lane0_clk),
        .rst_n           (core_rst_n),
        .in_valid        (chan0_valid & unit_run[0]),
        .in_ready        (lane0_in_ready),
        .in_i            (chan0_i),
        .in_q            (chan0_q),
        .in_tag          (chan0_tag),
        .in_start        (chan0_start),
        .out_valid       (lane0_out_valid),
        .out_ready       (sym0_ready & unit_run[0]),
        .out_i           (sym0_i),
        .out_q           (sym0_q),
        .out_tag         (sym0_tag),
        .out_symbol      (sym0_symbol),
        .out_frame       (sym0_frame),
        .out_null        (sym0_null),
        .step_valid      (step0_valid & unit_run[3] & unit_run[0]),
        .step_ready      (lane0_step_ready),
        .step_tag        (step0_tag),
        .step_value      (step0_value),
        .freq_request    (lane0_freq_request),
        .freq_write      (lane0_freq_write),
        .freq_tag        (lane0_freq_tag),
        .freq_write_data (lane0_freq_write_data),
        .freq_done       (lane0_freq_done),
        .freq_read_data  (lane0_freq_read_data),
        .null_config     (null_config),
        .drop_pulse      (lane0_drop_raw),
        .nostart_pulse   (lane0_nostart_raw),
        .null_found      (lane0_null_raw),
        .busy            (lane0_busy)
    );

    assign chan0_ready = lane0_in_ready & unit_run[0];
    assign sym0_valid  = lane0_out_valid & unit_run[0];

    assign lane0_drop_pulse    = lane0_drop_raw & lane0_clock_on;
    assign lane0_nostart_pulse = lane0_nostart_raw & lane0_clock_on;
    assign lane0_null_pulse    = lane0_null_raw & lane0_clock_on;

    assign lane0_offer_waiting = lane0_out_valid & ~sym0_ready;

    // LANE 1
    generate
        if (LANES > 1) begin : g_lane1
            wire lane1_clk;
            wire lane1_busy;
            wire lane1_clock_on = unit_run[1] | lane1_busy;
            wire lane1_in_ready;
            wire lane1_out_valid;
            wire lane1_drop_raw;
            wire lane1_nostart_raw;
            wire lane1_null_raw;

            clock_gate u_gate_lane1 (
                .clk         (clk),
                .enable      (lane1_clock_on),
                .test_enable (scan_en),
                .gated_clk   (lane1_clk)
            );

            sync_lane #(
                .LANE (1)
            ) u_lane1 (
                .clk             (lane1_clk),
                .rst_n           (core_rst_n),
                .in_valid        (chan1_valid & unit_run[1]),
                .in_ready        (lane1_in_ready),
                .in_i            (chan1_i),
                .in_q            (chan1_q),
                .in_tag          (chan1_tag),
                .in_start        (chan1_start),
                .out_valid       (lane1_out_valid),
                .out_ready       (sym1_ready & unit_run[1]),
                .out_i           (sym1_i),
                .out_q           (sym1_q),
                .out_tag         (sym1_tag),
                .out_symbol      (sym1_symbol),
                .out_frame       (sym1_frame),
                .out_null        (sym1_null),
                .step_valid      (step1_valid & unit_run[3] & unit_run[1]),
                .step_ready      (lane1_step_ready),
                .step_tag        (step1_tag),
                .step_value      (step1_value),
                .freq_request    (lane1_freq_request),
                .freq_write      (lane1_freq_write),
                .freq_tag        (lane1_freq_tag),
                .freq_write_data (lane1_freq_write_data),
                .freq_done       (lane1_freq_done),
                .freq_read_data  (lane1_freq_read_data),
                .null_config     (null_config),
                .drop_pulse      (lane1_drop_raw),
                .nostart_pulse   (lane1_nostart_raw),
                .null_found      (lane1_null_raw),
                .busy            (lane1_busy)
            );

            assign chan1_ready = lane1_in_ready & unit_run[1];
            assign sym1_valid  = lane1_out_valid & unit_run[1];

            assign lane1_drop_pulse    = lane1_drop_raw & lane1_clock_on;
            assign lane1_nostart_pulse = lane1_nostart_raw & lane1_clock_on;
            assign lane1_null_pulse    = lane1_null_raw & lane1_clock_on;

            assign lane1_offer_waiting = lane1_out_valid & ~sym1_ready;
        end else begin : g_no_lane1
            // The lane 1 pins stay, idle, so that both builds share one pinout.
            assign chan1_ready          = 1'b0;
            assign sym1_valid           = 1'b0;
            assign sym1_i               = 16'd0;
            assign sym1_q               = 16'd0;
            assign sym1_tag             = 5'd0;
            assign sym1_symbol          = 1'b0;
            assign sym1_frame           = 1'b0;
            assign sym1_null            = 1'b0;
            assign lane1_step_ready     = 1'b0;
            assign lane1_freq_done      = 1'b0;
            assign lane1_freq_read_data = 32'd0;
            assign lane1_drop_pulse     = 1'b0;
            assign lane1_nostart_pulse  = 1'b0;
            assign lane1_null_pulse     = 1'b0;
            assign lane1_offer_waiting  = 1'b0;

            wire [40:0] unused_lane1_inputs = {chan1_valid, chan1_i, chan1_q, chan1_tag, chan1_start,
                                               sym1_ready, lane1_freq_request};
            wire [75:0] unused_lane1_control = {lane1_freq_write, lane1_freq_tag, lane1_freq_write_data,
                                                step1_valid, step1_tag, step1_value};
        end
    endgenerate

    // PHASE REFERENCE
    wire phase_ref_clk;
    wire prs_ready;
    wire strip_valid;

    clock_gate u_gate_phase_ref (
        .clk         (clk),
        .enable      (unit_run[2]),
        .test_enable (scan_en),
        .gated_clk   (phase_ref_clk)
    );

    phase_ref #(
        .LANES (LANES)
    ) u_phase_ref (
        .clk            (phase_ref_clk),
        .rst_n          (core_rst_n),
        .prs_valid      (fft_prs_valid),
        .prs_ready      (prs_ready),
        .prs_re         (fft_prs_re),
        .prs_im         (fft_prs_im),
        .prs_ens        (fft_prs_ens),
        .prs_last       (fft_prs_last),
        .strip_valid    (strip_valid),
        .strip_ready    (fft_strip_ready),
        .strip_re       (fft_strip_re),
        .strip_im       (fft_strip_im),
        .strip_ens      (fft_strip_ens),
        .strip_last     (fft_strip_last),
        .result_index   (result_index),
        .result_data    (result_data),
        .estimate_pulse (prs_estimate_pulse),
        .drop_pulse     (prs_drop_pulse),
        .skip_pulse     (prs_skip_pulse)
    );

    assign fft_prs_ready   = prs_ready & unit_run[2];
    assign fft_strip_valid = strip_valid & unit_run[2];

    assign strip_offer_waiting = strip_valid & ~fft_strip_ready;

    // IMPULSE UNIT
    wire impulse_clk;
    wire cir_ready;

    clock_gate u_gate_impulse (
        .clk         (clk),
        .enable      (unit_run[3]),
        .test_enable (scan_en),
        .gated_clk   (impulse_clk)
    );

    impulse_unit #(
        .LANES (LANES)
    ) u_impulse (
        .clk             (impulse_clk),
        .rst_n           (core_rst_n),
        .cir_valid       (fft_cir_valid),
        .cir_ready       (cir_ready),
        .cir_re          (fft_cir_re),
        .cir_im          (fft_cir_im),
        .cir_ens         (fft_cir_ens),
        .cir_last        (fft_cir_last),
        .step0_valid     (step0_valid),
        .step0_ready     (step0_ready),
        .step0_tag       (step0_tag),
        .step0_value     (step0_value),
        .step1_valid     (step1_valid),
        .step1_ready     (step1_ready),
        .step1_tag       (step1_tag),
        .step1_value     (step1_value),
        .cir_config      (cir_config),
        .pi_kp           (pi_kp),
        .pi_ki           (pi_ki),
        .step_request    (step_request),
        .step_write      (step_write),
        .step_ens        (step_ens),
        .step_word       (step_word),
        .step_write_data (step_write_data),
        .step_done       (step_done),
        .step_read_data  (step_read_data),
        .drop_pulse      (cir_drop_pulse)
    );

    assign fft_cir_ready = cir_ready & unit_run[3];

endmodule
