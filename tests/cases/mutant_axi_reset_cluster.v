// The part of Outhaul-SYNC that mutant 93 changes, for the equivalence check of that mutant: the
// core's reset synchronizer, the level synchronizer of the AXI reset on clk (u_axi_reset_core)
// and the register file, the only reader of its level. Its ports are those of the three that
// the rest of the top reads or drives.
//
// The bridge request reaches the register file through mutant_request_gate
// (tests/cases/mutant_request_gate.v), which holds it low until the second clk edge after a core
// reset ends. The register file reads the request only through request_seen, which core_rst_n
// clears, so in the top the gate could change only an edge taken while core_rst_n is high.
// Property directed reachability proves on the top, under the interface note's clocks and
// resets, that the request is low whenever core_rst_n is high and the gate holds it
// (tests/formal/request_gate_harness.sv), so there the gate never acts.
module mutant_axi_reset_cluster #(
    parameter LANES = 2
) (
    // CLOCK, RESETS AND TEST
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axi_aresetn,
    input  wire        test_mode,
    output wire        core_rst_n,

    // BRIDGE
    input  wire        bridge_request,
    input  wire        bridge_write,
    input  wire [13:0] bridge_address,
    input  wire [31:0] bridge_data,
    output wire        bridge_ack,
    output wire [1:0]  bridge_response,
    output wire [31:0] bridge_read_data,
    output wire        core_irq,
    output wire        core_live,

    // CONFIGURATION
    input  wire [3:0]  unit_offer_waiting,
    output wire [3:0]  unit_run,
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

    // RESETS
    wire core_axi_rst_n;

    reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_rst_n)
    );

    reset_level_sync u_axi_reset_core (
        .clk           (clk),
        .reset_n       (core_rst_n),
        .other_reset_n (axi_aresetn),
        .other_ready_n (core_axi_rst_n)
    );

    // REQUEST GATE
    wire request_gated;

    mutant_request_gate u_request_gate (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .request    (bridge_request),
        .gated      (request_gated)
    );

    // REGISTER FILE
    control_regs #(
        .LANES (LANES)
    ) u_control_regs (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .core_axi_rst_n        (core_axi_rst_n),
        .bridge_request        (request_gated),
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
