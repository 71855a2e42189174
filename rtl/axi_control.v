// AXI4-Lite control unit with its bridge to the core clock domain.
module axi_control #(
    parameter LANES = 2
) (
    input  wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire        axi_core_rst_n,    // rst_n released on axi_clk
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_axi_rst_n,    // axi_aresetn released on clk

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
    output wire        axi_irq,

    // CONFIGURATION
    input  wire [3:0]  unit_offer_waiting,
    output wire [3:0]  unit_run,          // lane 0, lane 1, phase reference, impulse
    output wire [31:0] null_config,
    output wire [31:0] cir_config,
    output wire [15:0] pi_kp,
    output wire [15:0] pi_ki,

    // FREQ ACCESS
    output wire        lane0_freq_request,
    output wire        lane0_freq_write,
    output wire [4:0]  lane0_freq_tag,
    output wire [31:0] lane0_freq_write_data,
    input  wire        lane0_freq_done,
    input  wire [31:0] lane0_freq_read_data,
    output wire        lane1_freq_request,
    output wire        lane1_freq_write,
    output wire [4:0]  lane1_freq_tag,
    output wire [31:0] lane1_freq_write_data,
    input  wire        lane1_freq_done,
    input  wire [31:0] lane1_freq_read_data,

    // STEP ACCESS
    output wire        step_request,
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

    wire        bridge_request;
    wire        bridge_write;
    wire [13:0] bridge_address;
    wire [31:0] bridge_data;
    wire        bridge_ack;
    wire [1:0]  bridge_response;
    wire [31:0] bridge_read_data;
    wire        core_irq;
    wire        core_live;

    // AXI DOMAIN
    axi_slave u_axi_slave (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .axi_core_rst_n   (axi_core_rst_n),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_irq          (axi_irq),
        .bridge_request   (bridge_request),
        .bridge_write     (bridge_write),
        .bridge_address   (bridge_address),
        .bridge_data      (bridge_data),
        .bridge_ack       (bridge_ack),
        .bridge_response  (bridge_response),
        .bridge_read_data (bridge_read_data),
        .core_irq         (core_irq),
        .core_live        (core_live)
    );

    // CORE DOMAIN
    control_regs #(
        .LANES (LANES)
    ) u_control_regs (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .core_axi_rst_n        (core_axi_rst_n),
        .bridge_request        (bridge_request),
        .bridge_write          (bridge_write),
        .bridge_address        (bridge_address),
        .bridge_data           (bridge_data),
        .bridge_ack            (bridge_ack),
        .bridge_response       (bridge_response),
        .bridge_read_data      (bridge_read_data),
        .core_irq              (core_irq),
        .core_live             (core_live),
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

endmodule
