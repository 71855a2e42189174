// Sample lane: derotator, interpolator, null detector and output FIFO.
module sync_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    // WEST PORT
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire [4:0]  in_tag,
    input  wire        in_start,

    // EAST PORT
    output wire        out_valid,
    input  wire        out_ready,
    output wire [15:0] out_i,
    output wire [15:0] out_q,
    output wire [4:0]  out_tag,
    output wire        out_symbol,
    output wire        out_frame,
    output wire        out_null,

    // STEP UPDATES
    input  wire        step_valid,
    output wire        step_ready,
    input  wire [4:0]  step_tag,
    input  wire [31:0] step_value,

    // FREQ ACCESS
    input  wire        freq_request,
    input  wire        freq_write,
    input  wire [4:0]  freq_tag,
    input  wire [31:0] freq_write_data,
    output wire        freq_done,
    output wire [31:0] freq_read_data,

    input  wire [31:0] null_config,

    output wire        drop_pulse,
    output wire        nostart_pulse,
    output wire        null_found,

    // WORK UNDER WAY
    // A swap or owner access runs, or a burst start or skid sample waits for
    // the state macro. The lane's clock must run while this is high.
    output wire        busy
);

    // HEAD
    wire        sweep_done;
    wire        owner_hold;
    wire        macro_busy;
    wire        swap_allowed;
    wire        swap_start;
    wire        head_held;
    wire        head_waiting;
    wire        skid_valid;
    wire [4:0]  skid_tag;
    wire [4:0]  live_tag;
    wire        live_valid;
    wire        head_valid;
    wire        head_boundary;
    wire [4:0]  head_tag;
    wire [15:0] head_i;
    wire [15:0] head_q;
    wire        release_nocarry;
    wire        release_taken;

    lane_input u_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_i            (in_i),
        .in_q            (in_q),
        .in_tag          (in_tag),
        .in_start        (in_start),
        .sweep_done      (sweep_done),
        .owner_hold      (owner_hold),
        .swap_allowed    (swap_allowed),
        .swap_start      (swap_start),
        .head_held       (head_held),
        .head_waiting    (head_waiting),
        .skid_valid      (skid_valid),
        .skid_tag        (skid_tag),
        .live_tag        (live_tag),
        .live_valid      (live_valid),
        .head_valid      (head_valid),
        .head_boundary   (head_boundary),
        .head_tag        (head_tag),
        .head_i          (head_i),
        .head_q          (head_q),
        .release_nocarry (release_nocarry),
        .release_taken   (release_taken),
        .drop_pulse      (drop_pulse),
        .nostart_pulse   (nostart_pulse)
    );

    // CONTEXT
    wire        slot_valid;
    wire        slot_boundary;
    wire [4:0]  slot_tag;
    wire [15:0] slot_i;
    wire [15:0] slot_q;
    wire [63:0] read_word;
    wire        load_word2;
    wire        load_word3;
    wire        load_word5;
    wire        load_word6;
    wire        load_word7;
    wire [31:0] phase_save;
    wire [31:0] mu_phase_save;
    wire [63:0] word2_save;
    wire [63:0] word3_save;
    wire [63:0] word4_save;
    wire [31:0] x7_save;
    wire [31:0] block_sum_save;
    wire [63:0] word6_save;
    wire [63:0] word7_save;
    wire        freq_patch;
    wire [4:0]  freq_patch_tag;
    wire [31:0] freq_patch_value;
    wire        step_patch;
    wire [4:0]  step_patch_tag;
    wire [31:0] step_patch_value;

    lane_context u_context (
        .clk              (clk),
        .rst_n            (rst_n),
        .swap_start       (swap_start),
        .head_held        (head_held),
        .head_waiting     (head_waiting),
        .skid_valid       (skid_valid),
        .skid_tag         (skid_tag),
        .live_tag         (live_tag),
        .live_valid       (live_valid),
        .swap_allowed     (swap_allowed),
        .sweep_done       (sweep_done),
        .owner_hold       (owner_hold),
        .macro_busy       (macro_busy),
        .head_valid       (head_valid),
        .head_boundary    (head_boundary),
        .head_tag         (head_tag),
        .head_i           (head_i),
        .head_q           (head_q),
        .slot_valid       (slot_valid),
        .slot_boundary    (slot_boundary),
        .slot_tag         (slot_tag),
        .slot_i           (slot_i),
        .slot_q           (slot_q),
        .read_word        (read_word),
        .load_word2       (load_word2),
        .load_word3       (load_word3),
        .load_word5       (load_word5),
        .load_word6       (load_word6),
        .load_word7       (load_word7),
        .phase_save       (phase_save),
        .mu_phase_save    (mu_phase_save),
        .word2_save       (word2_save),
        .word3_save       (word3_save),
        .word4_save       (word4_save),
        .x7_save          (x7_save),
        .block_sum_save   (block_sum_save),
        .word6_save       (word6_save),
        .word7_save       (word7_save),
        .step_valid       (step_valid),
        .step_ready       (step_ready),
        .step_tag         (step_tag),
        .step_value       (step_value),
        .freq_request     (freq_request),
        .freq_write       (freq_write),
        .freq_tag         (freq_tag),
        .freq_write_data  (freq_write_data),
        .freq_done        (freq_done),
        .freq_read_data   (freq_read_data),
        .freq_patch       (freq_patch),
        .freq_patch_tag   (freq_patch_tag),
        .freq_patch_value (freq_patch_value),
        .step_patch       (step_patch),
        .step_patch_tag   (step_patch_tag),
        .step_patch_value (step_patch_value)
    );

    assign busy = macro_busy | head_waiting | skid_valid;

    // DEROTATOR
    wire        phase_valid;
    wire        phase_boundary;
    wire [4:0]  phase_tag;
    wire        rotate_valid;
    wire        rotate_boundary;
    wire [4:0]  rotate_tag;
    wire [15:0] rotated_i;
    wire [15:0] rotated_q;

    lane_nco u_nco (
        .clk              (clk),
        .rst_n            (rst_n),
        .slot_valid       (slot_valid),
        .slot_boundary    (slot_boundary),
        .slot_tag         (slot_tag),
        .slot_i           (slot_i),
        .slot_q           (slot_q),
        .read_word        (read_word),
        .freq_patch       (freq_patch),
        .freq_patch_tag   (freq_patch_tag),
        .freq_patch_value (freq_patch_value),
        .phase_save       (phase_save),
        .phase_valid      (phase_valid),
        .phase_boundary   (phase_boundary),
        .phase_tag        (phase_tag),
        .rotate_valid     (rotate_valid),
        .rotate_boundary  (rotate_boundary),
        .rotate_tag       (rotate_tag),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q)
    );

    // INTERPOLATOR
    wire        round_valid;
    wire        round_boundary;
    wire        round_output;
    wire [4:0]  round_tag;
    wire [15:0] round_i;
    wire [15:0] round_q;
    wire [15:0] rounding_i;
    wire [15:0] rounding_q;

    lane_interp u_interp (
        .clk              (clk),
        .rst_n            (rst_n),
        .phase_valid      (phase_valid),
        .phase_boundary   (phase_boundary),
        .phase_tag        (phase_tag),
        .read_word        (read_word),
        .step_patch       (step_patch),
        .step_patch_tag   (step_patch_tag),
        .step_patch_value (step_patch_value),
        .release_nocarry  (release_nocarry),
        .mu_phase_save    (mu_phase_save),
        .rotate_valid     (rotate_valid),
        .rotate_boundary  (rotate_boundary),
        .rotate_tag       (rotate_tag),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q),
        .load_word2       (load_word2),
        .load_word3       (load_word3),
        .word2_save       (word2_save),
        .word3_save       (word3_save),
        .word4_save       (word4_save),
        .x7_save          (x7_save),
        .round_valid      (round_valid),
        .round_boundary   (round_boundary),
        .round_output     (round_output),
        .round_tag        (round_tag),
        .round_i          (round_i),
        .round_q          (round_q),
        .rounding_i       (rounding_i),
        .rounding_q       (rounding_q)
    );

    // NULL DETECTOR
    wire        push_valid;
    wire [39:0] push_data;

    lane_null u_null (
        .clk            (clk),
        .rst_n          (rst_n),
        .round_valid    (round_valid),
        .round_boundary (round_boundary),
        .round_output   (round_output),
        .round_tag      (round_tag),
        .round_i        (round_i),
        .round_q        (round_q),
        .rounding_i     (rounding_i),
        .rounding_q     (rounding_q),
        .read_word      (read_word),
        .load_word5     (load_word5),
        .load_word6     (load_word6),
        .load_word7     (load_word7),
        .block_sum_save (block_sum_save),
        .word6_save     (word6_save),
        .word7_save     (word7_save),
        .null_config    (null_config),
        .push_valid     (push_valid),
        .push_data      (push_data),
        .null_found     (null_found)
    );

    // OUTPUT
    lane_fifo u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (push_valid),
        .push_data  (push_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_i      (out_i),
        .out_q      (out_q),
        .out_tag    (out_tag),
        .out_symbol (out_symbol),
        .out_frame  (out_frame),
        .out_null   (out_null),
        .taken      (release_taken)
    );

endmodule
