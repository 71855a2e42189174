// State macro, context swaps and owner accesses of a lane.
module lane_context (
    input  wire        clk,
    input  wire        rst_n,

    // HEAD OF THE LANE
    input  wire        swap_start,
    input  wire        head_held,
    input  wire        head_waiting,
    input  wire        skid_valid,
    input  wire [4:0]  skid_tag,
    input  wire [4:0]  live_tag,
    input  wire        live_valid,
    output wire        swap_allowed,
    output reg         sweep_done,
    output reg         owner_hold,        // from the 63rd cycle of an owner wait
    output wire        macro_busy,        // a swap or an owner access is under way

    input  wire        head_valid,
    input  wire        head_boundary,
    input  wire [4:0]  head_tag,
    input  wire [15:0] head_i,
    input  wire [15:0] head_q,

    // CONTEXT SLOT OUTPUT
    output reg         slot_valid,
    output reg         slot_boundary,
    output reg  [4:0]  slot_tag,
    output reg  [15:0] slot_i,
    output reg  [15:0] slot_q,

    // LOADING
    output reg  [63:0] read_word,         // macro output register
    output wire        load_word2,
    output wire        load_word3,
    output wire        load_word5,
    output wire        load_word6,
    output wire        load_word7,

    // WRITE-BACK
    input  wire [31:0] phase_save,
    input  wire [31:0] mu_phase_save,
    input  wire [63:0] word2_save,
    input  wire [63:0] word3_save,
    input  wire [63:0] word4_save,
    input  wire [31:0] x7_save,
    input  wire [31:0] block_sum_save,
    input  wire [63:0] word6_save,
    input  wire [63:0] word7_save,

    // OWNER ACCESSES
    input  wire        step_valid,
    output wire        step_ready,
    input  wire [4:0]  step_tag,
    input  wire [31:0] step_value,
    input  wire        freq_request,
    input  wire        freq_write,
    input  wire [4:0]  freq_tag,
    input  wire [31:0] freq_write_data,
    output reg         freq_done,
    output wire [31:0] freq_read_data,

    // LIVE REGISTER PATCHES
    output wire        freq_patch,
    output reg  [4:0]  freq_patch_tag,
    output reg  [31:0] freq_patch_value,
    output wire        step_patch,
    output reg  [4:0]  step_patch_tag,
    output reg  [31:0] step_patch_value
);

    localparam [31:0] NOMINAL_STEP = 32'h8000_0000;
    localparam [63:0] OWNER_MASK = {{32{1'b1}}, {32{1'b0}}};
    localparam [63:0] DATAPATH_MASK = {{32{1'b0}}, {32{1'b1}}};

    reg  [8:0]  sweep_address;            // words 0 to 255, then idle to cycle 511
    reg  [3:0]  swap_count;               // 1 to 7 reads, 8 to 15 write-back
    reg  [4:0]  swap_new_tag;
    reg  [4:0]  swap_old_tag;
    reg         swap_old_valid;
    reg         freq_busy;
    reg         freq_read_wait;
    reg         freq_turn;
    reg         owner_waiting;
    reg         yielded;
    reg  [5:0]  freq_wait;
    reg  [5:0]  step_wait;
    reg  [1:0]  freq_patch_delay;
    reg  [2:0]  step_patch_delay;

    reg         memory_enable;
    reg         memory_write;
    reg  [7:0]  memory_address;
    reg  [63:0] memory_write_data;
    reg  [63:0] memory_write_mask;
    wire [63:0] memory_read_data;

    // PORT SCHEDULE
    // A head sample that waits for the port after a swap has ended lets one
    // pending owner access go first, so that bursts that break the spacing
    // rule cannot starve the FREQ and step accesses. An access for the tag of
    // a waiting sample is held back, because that sample was accepted before it.
    wire swap_running = swap_count != 4'd0;
    wire swap_reading = swap_running & ~swap_count[3];
    wire swap_writing = swap_count[3] & swap_old_valid;
    wire port_free = sweep_done & ~swap_start & ~swap_reading & ~swap_writing;
    wire freq_held = head_waiting & ((freq_tag == head_tag) | (skid_valid & (freq_tag == skid_tag)));
    wire step_held = head_waiting & ((step_tag == head_tag) | (skid_valid & (step_tag == skid_tag)));
    wire freq_want = freq_request & ~freq_busy & ~freq_held & (freq_patch_delay == 2'd0);
    wire step_want = step_valid & ~step_held & (step_patch_delay == 3'd0);
    wire freq_access = port_free & freq_want & (freq_turn | ~step_want);
    wire step_access = step_valid & step_ready;
    wire owner_yield = head_held & owner_waiting & ~yielded & ~swap_running;

    assign swap_allowed = sweep_done & ~swap_running & ~owner_yield;

    // A swap or an owner access that has started runs to its end, patches
    // included, so the lane keeps its clock until they are done.
    assign macro_busy = swap_running | freq_busy | (freq_patch_delay != 2'd0) | (step_patch_delay != 3'd0);
    assign step_ready = port_free & ~step_held & (step_patch_delay == 3'd0) & ~(freq_want & freq_turn);
    assign freq_read_data = read_word[63:32];

    // The live copy is patched when the first sample accepted on the write
    // edge reaches its stage, so a write applies to exactly the samples
    // accepted from that edge on.
    assign freq_patch = freq_patch_delay[1];
    assign step_patch = step_patch_delay[2];

    // The read of word k is in the read register while the count is k + 2.
    assign load_word2 = swap_count == 4'd4;
    assign load_word3 = swap_count == 4'd5;
    assign load_word5 = swap_count == 4'd7;
    assign load_word6 = swap_count == 4'd8;
    assign load_word7 = swap_count == 4'd9;

    reg [63:0] save_word;

    always @* begin
        case (swap_count[2:0])
            3'd0:    save_word = {32'd0, phase_save};
            3'd1:    save_word = {32'd0, mu_phase_save};
            3'd2:    save_word = word2_save;
            3'd3:    save_word = word3_save;
            3'd4:    save_word = word4_save;
            3'd5:    save_word = {block_sum_save, x7_save};
            3'd6:    save_word = word6_save;
            default: save_word = word7_save;
        endcase
    end

    always @* begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = {swap_new_tag, swap_count[2:0]};
        memory_write_data = save_word;
        memory_write_mask = {64{1'b1}};
        if (~sweep_done) begin
            memory_enable = ~sweep_address[8];
            memory_write = ~sweep_address[8];
            memory_address = sweep_address[7:0];
            memory_write_data = (sweep_address[2:0] == 3'd1) ? {NOMINAL_STEP, 32'd0} : 64'd0;
        end else if (swap_start) begin
            memory_enable = 1'b1;
            memory_address = {head_tag, 3'd0};
        end else if (swap_reading) begin
            memory_enable = 1'b1;
        end else if (swap_writing) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = {swap_old_tag, swap_count[2:0]};
            if (swap_count[2:1] == 2'b00) begin
                memory_write_mask = DATAPATH_MASK;
            end
        end else if (freq_access) begin
            memory_enable = 1'b1;
            memory_write = freq_write;
            memory_address = {freq_tag, 3'd0};
            memory_write_data = {freq_write_data, 32'd0};
            memory_write_mask = OWNER_MASK;
        end else if (step_access) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = {step_tag, 3'd1};
            memory_write_data = {step_value, 32'd0};
            memory_write_mask = OWNER_MASK;
        end
    end

    // STATE MACRO
    sram_256x64 u_state (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .write_mask (memory_write_mask),
        .read_data  (memory_read_data)
    );

    // The macro data arrives late in the cycle, so it goes into this register
    // with no logic and no enable in front of it.
    always @(posedge clk) begin
        read_word <= memory_read_data;
    end

    // SWEEP AND SWAP SEQUENCE
    // The lane waits out the whole 512-cycle sweep of the block's larger
    // macros, so that every port of the block opens in the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= 9'd0;
            sweep_done <= 1'b0;
            swap_count <= 4'd0;
            swap_new_tag <= 5'd0;
            swap_old_tag <= 5'd0;
            swap_old_valid <= 1'b0;
        end else begin
            if (~sweep_done) begin
                sweep_address <= sweep_address + 9'd1;
                sweep_done <= sweep_address == 9'd511;
            end
            if (swap_start) begin
                swap_count <= 4'd1;
                swap_new_tag <= head_tag;
                swap_old_tag <= live_tag;
                swap_old_valid <= live_valid;
            end else if (swap_running) begin
                swap_count <= swap_count + 4'd1;
            end
        end
    end

    // OWNER WAIT
    // Every cycle that an access is pending counts, held for its tag or not.
    // The hold is set in the 63rd such cycle, so the ready is low from the
    // 64th and only the samples already accepted still go ahead of the access.
    wire freq_pending = sweep_done & freq_request & ~freq_busy & ~freq_access;
    wire step_pending = sweep_done & step_valid & ~step_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_wait <= 6'd0;
            step_wait <= 6'd0;
            owner_hold <= 1'b0;
        end else begin
            freq_wait <= freq_pending ? freq_wait + {5'd0, freq_wait != 6'd63} : 6'd0;
            step_wait <= step_pending ? step_wait + {5'd0, step_wait != 6'd63} : 6'd0;
            owner_hold <= (freq_pending & (freq_wait >= 6'd61)) | (step_pending & (step_wait >= 6'd61));
        end
    end

    // OWNER ACCESS STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_done <= 1'b0;
            freq_busy <= 1'b0;
            freq_read_wait <= 1'b0;
            freq_turn <= 1'b0;
            owner_waiting <= 1'b0;
            yielded <= 1'b0;
            freq_patch_delay <= 2'd0;
            step_patch_delay <= 3'd0;
        end else begin
            freq_done <= (freq_access & freq_write) | freq_read_wait;
            freq_read_wait <= freq_access & ~freq_write;
            freq_busy <= freq_access | (freq_busy & ~freq_done);
            if (freq_access) begin
                freq_turn <= 1'b0;
            end else if (step_access) begin
                freq_turn <= 1'b1;
            end
            owner_waiting <= sweep_done & ((step_want & ~step_ready) | (freq_want & ~freq_access));
            freq_patch_delay <= {freq_patch_delay[0], freq_access & freq_write};
            step_patch_delay <= {step_patch_delay[1:0], step_access};
            if (swap_start) begin
                yielded <= 1'b0;
            end else if (owner_yield) begin
                yielded <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (freq_access) begin
            freq_patch_tag <= freq_tag;
            freq_patch_value <= freq_write_data;
        end
        if (step_access) begin
            step_patch_tag <= step_tag;
            step_patch_value <= step_value;
        end
    end

    // CONTEXT SLOT
    reg        slot_first_valid;
    reg        slot_first_boundary;
    reg [4:0]  slot_first_tag;
    reg [15:0] slot_first_i;
    reg [15:0] slot_first_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_first_valid <= 1'b0;
            slot_first_boundary <= 1'b0;
            slot_valid <= 1'b0;
            slot_boundary <= 1'b0;
        end else begin
            slot_first_valid <= head_valid;
            slot_first_boundary <= head_valid & head_boundary;
            slot_valid <= slot_first_valid;
            slot_boundary <= slot_first_boundary;
        end
    end

    always @(posedge clk) begin
        slot_first_tag <= head_tag;
        slot_first_i <= head_i;
        slot_first_q <= head_q;
        slot_tag <= slot_first_tag;
        slot_i <= slot_first_i;
        slot_q <= slot_first_q;
    end

endmodule
