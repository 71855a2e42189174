diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index ff96420..6af56c4 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -25,7 +25,7 @@ package bench_pkg;
   localparam bit [15:0] ADDR_PRS_SKIP = 16'h0034;
   localparam bit [15:0] ADDR_CIR_DROP = 16'h0038;
 
-  localparam bit [31:0] ID_VALUE = 32'h4F530001;
+  localparam bit [31:0] ID_VALUE = BLOCK_ID;
   localparam bit [31:0] CTRL_RESET = 32'h0000000F;
   localparam bit [31:0] NULL_CFG_RESET = 32'h00402043;
   localparam bit [31:0] CIR_CFG_RESET = 32'h00032040;
diff --git a/tb/chan_driver.sv b/tb/chan_driver.sv
index a88e1b5..f9b52d5 100644
--- a/tb/chan_driver.sv
+++ b/tb/chan_driver.sv
@@ -31,6 +31,7 @@ module chan_driver #(parameter LANE = 0) (
   real start_phase[32];
   longint dip_first[32];             // dip over these sample indices
   longint dip_last[32];
+  longint dip_period[32];            // repeats the dip when above 0
   real dip_scale[32];
   bit full_scale[32];
 
@@ -47,6 +48,7 @@ module chan_driver #(parameter LANE = 0) (
       start_phase[t] = 0.7 * t;
       dip_first[t] = -1;
       dip_last[t] = -1;
+      dip_period[t] = 0;
       dip_scale[t] = 1.0;
       full_scale[t] = 0;
     end
@@ -102,7 +104,12 @@ module chan_driver #(parameter LANE = 0) (
       return;
     end
     level = amplitude[sample_tag];
-    if (n >= dip_first[sample_tag] && n <= dip_last[sample_tag]) level = level * dip_scale[sample_tag];
+    if (dip_period[sample_tag] > 0) begin
+      if (n % dip_period[sample_tag] >= dip_first[sample_tag] && n % dip_period[sample_tag] <= dip_last[sample_tag])
+        level = level * dip_scale[sample_tag];
+    end else if (n >= dip_first[sample_tag] && n <= dip_last[sample_tag]) begin
+      level = level * dip_scale[sample_tag];
+    end
     angle = 6.283185307179586 * tone[sample_tag] * n + start_phase[sample_tag];
     i_value = limit16(level * $cos(angle) + $urandom_range(0, 2 * noise) - noise);
     q_value = limit16(level * $sin(angle) + $urandom_range(0, 2 * noise) - noise);
diff --git a/tb/lane_scoreboard.sv b/tb/lane_scoreboard.sv
index ce6fe47..3ee6d33 100644
--- a/tb/lane_scoreboard.sv
+++ b/tb/lane_scoreboard.sv
@@ -108,6 +108,9 @@ module automatic lane_scoreboard #(
   int nostart_bursts;
   int dropped_since_reset;                 // as LANEn_DROP and LANEn_NOSTART count them
   int nostart_since_reset;
+  int nulls_since_reset;                   // nulls found by the model
+  int last_null_accept;                    // input that closed the block of the latest one
+  int hold;                                // extra cycles of lag, set by the bench
   int spacing_violations;
   int latency_checks;
   int latency_value;
@@ -147,6 +150,7 @@ module automatic lane_scoreboard #(
     write_ids = 0;
     in_reset = 0;
     summarized = 0;
+    hold = 0;
     restart(-1);
   end
 
@@ -190,7 +194,7 @@ module automatic lane_scoreboard #(
     // still lands ahead of the samples of that edge.
     edges.push_back(sample);
     cycles <= cycles + 1;
-    process_until(cycles - LAG);
+    process_until(cycles - LAG - hold);
   end
 
   final begin
@@ -252,7 +256,18 @@ module automatic lane_scoreboard #(
   endfunction
 
   function void set_null_config(bit [31:0] cfg);
-    changes.push_back('{cycle: cycles, value: cfg});
+    set_null_config_at(cfg, cycles);
+  endfunction
+
+  // A change for the samples accepted from the given cycle on, which must not have been checked yet.
+  function void set_null_config_at(bit [31:0] cfg, int cycle);
+    int position;
+    if (cycle <= processed)
+      fail($sformatf("NULL_CFG change for cycle %0d reported after that cycle was checked", cycle));
+    position = changes.size();
+    while (position > 0 && changes[position - 1].cycle > cycle)
+      position--;
+    changes.insert(position, '{cycle: cycle, value: cfg});
   endfunction
 
   // Returns the model to its state after a core reset, as rst_n low does.
@@ -312,6 +327,8 @@ module automatic lane_scoreboard #(
     announced.delete();
     dropped_since_reset = 0;
     nostart_since_reset = 0;
+    nulls_since_reset = 0;
+    last_null_accept = -1;
     null_config = NULL_CFG_DEFAULT;
     last_tag = -1;
     last_start = -1;
@@ -420,6 +437,10 @@ module automatic lane_scoreboard #(
         next[c].expected.push_back('{out: out, seq: input_seq, accept: sample.cycle,
                                      empty_point: last_empty, ready_mark: ready_high,
                                      excused: sample.cycle < excuse_until, order_reported: 0});
+    if (next[0].model.null_found) begin
+      nulls_since_reset++;
+      last_null_accept = sample.cycle;
+    end
     unique_list(next, tag, current.list);
     if (current.list.size() > candidates_peak)
       candidates_peak = current.list.size();
diff --git a/tb/outhaul_tb.sv b/tb/outhaul_tb.sv
index 1e38925..a625ca9 100644
--- a/tb/outhaul_tb.sv
+++ b/tb/outhaul_tb.sv
@@ -171,9 +171,10 @@ module outhaul_tb;
   // axi_clk cycles, so its window stays open that long until the response
   // narrows it.
   int paused = -1;                   // unit stopped in CTRL, for certain
+  bit lanes_paused = 0;              // both lanes stopped, for certain
 
   lane_scoreboard #(.LANE(0), .STEP_WINDOW(48), .FREQ_WINDOW(288)) lane0_score (
-    .clk(clk), .rst_n(rst_n), .enable(paused != 0),
+    .clk(clk), .rst_n(rst_n), .enable(paused != 0 && !lanes_paused),
     .chan_valid(chan0_valid), .chan_ready(chan0_ready), .chan_i(chan0_i), .chan_q(chan0_q),
     .chan_tag(chan0_tag), .chan_start(chan0_start),
     .sym_valid(sym0_valid), .sym_ready(sym0_ready), .sym_i(sym0_i), .sym_q(sym0_q),
@@ -181,7 +182,7 @@ module outhaul_tb;
   );
 
   lane_scoreboard #(.LANE(1), .STEP_WINDOW(48), .FREQ_WINDOW(288)) lane1_score (
-    .clk(clk), .rst_n(rst_n), .enable(paused != 1),
+    .clk(clk), .rst_n(rst_n), .enable(paused != 1 && !lanes_paused),
     .chan_valid(chan1_valid), .chan_ready(chan1_ready), .chan_i(chan1_i), .chan_q(chan1_q),
     .chan_tag(chan1_tag), .chan_start(chan1_start),
     .sym_valid(sym1_valid), .sym_ready(sym1_ready), .sym_i(sym1_i), .sym_q(sym1_q),
@@ -275,6 +276,7 @@ module outhaul_tb;
   bit [31:0] phase_step [2][TAGS];   // step seen by the phase coverage tracker
 
   impulse_model cir_model = new(LANES);
+  irq_model irq_expected = new(LANES);
   phase_ref_model prs_model = new();
 
   task automatic reset_expectations();
@@ -291,6 +293,7 @@ module outhaul_tb;
       end
     for (int e = 0; e < ENSEMBLES; e++) step_value[e] = STEP_RESET;
     cir_model.reset();
+    irq_expected.reset();
   endtask
 
   task automatic set_ctrl(bit [31:0] value);
@@ -451,6 +454,7 @@ module outhaul_tb;
   // Symbol markers off the free-running grid show that a null was found.
   longint output_count [2][TAGS];
   bit null_found [2][TAGS];
+  int frame_marks [2];
 
   function automatic bit free_running_symbol(longint n);
     longint position;
@@ -460,9 +464,10 @@ module outhaul_tb;
     return (position - NULL_LENGTH) % SYMBOL_LENGTH == 0;
   endfunction
 
-  task automatic track_markers(int lane, logic valid, logic ready, logic [4:0] tag, logic symbol);
+  task automatic track_markers(int lane, logic valid, logic ready, logic [4:0] tag, logic symbol, logic frame);
     if (!(valid && ready) || tag >= TAGS) return;
     if (symbol && !free_running_symbol(output_count[lane][tag])) null_found[lane][tag] = 1;
+    if (frame) frame_marks[lane]++;
     output_count[lane][tag]++;
   endtask
 
@@ -471,8 +476,8 @@ module outhaul_tb;
       for (int lane = 0; lane < 2; lane++)
         for (int tag = 0; tag < TAGS; tag++) output_count[lane][tag] = 0;
     end else begin
-      track_markers(0, sym0_valid, sym0_ready, sym0_tag, sym0_symbol);
-      track_markers(1, sym1_valid, sym1_ready, sym1_tag, sym1_symbol);
+      track_markers(0, sym0_valid, sym0_ready, sym0_tag, sym0_symbol, sym0_frame);
+      track_markers(1, sym1_valid, sym1_ready, sym1_tag, sym1_symbol, sym1_frame);
     end
   end
 
@@ -954,6 +959,8 @@ module outhaul_tb;
         while (polling) begin
           bit [31:0] data;
           reg_read(n % 2 ? ADDR_IRQ_STATUS : prs_result_address(n % ENSEMBLES), data);
+          if (n % 2 && data[IRQ_LANE1_NULL:IRQ_LANE0_NULL] != 0)
+            report($sformatf("IRQ_STATUS 0x%08h shows a null found in the workload, which has no dips", data));
           reg_read(step_address((n * 7) % ENSEMBLES), data);
           reg_read(ADDR_LANE0_DROP + 16'(4 * (n % 7)), data);
           wait_cycles(40);
@@ -988,6 +995,16 @@ module outhaul_tb;
     check_prs_accounts(0);
     check_cir_accounts();
     report_latency();
+
+    // The markers run freely from frame position 0, so each tag's first output is a frame start.
+    reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "after the workload");
+    if (lane0_score.nulls_since_reset != 0 || lane1_score.nulls_since_reset != 0)
+      report($sformatf("the model found %0d and %0d nulls in the workload", lane0_score.nulls_since_reset,
+                       lane1_score.nulls_since_reset));
+    if (frame_marks[0] < TAGS || frame_marks[1] < TAGS)
+      report($sformatf("sym0_frame came %0d times and sym1_frame %0d times, expected at least %0d each",
+                       frame_marks[0], frame_marks[1], TAGS));
+    $display("cycle %0d: frame markers %0d and %0d with no null found", cycle, frame_marks[0], frame_marks[1]);
   endtask
 
   // LANES
@@ -1370,6 +1387,381 @@ module outhaul_tb;
              null_index[0][5], null_index[1][12]);
     check_lane_counters("after the null test");
     report_latency();
+    null_interrupts();
+  endtask
+
+  // NULL FOUND INTERRUPTS
+  // Tag 16 of each lane takes chunks of 256 samples under NULL_CFG 0x00640101: align 100, a
+  // single dip block makes a null, the average is the level of the last block, and a block
+  // below half of it is a dip. A chunk holds a loud block and then a dip block of 64 outputs
+  // each. The dip covers inputs 126 to 253 of a chunk, which feed the dip block through the
+  // filter's delay of about three samples. Every chunk after a lane's first ends a null with
+  // its input 127, the last input of its loud block.
+  localparam int NULL_TAG = 16;
+  localparam int CHUNK = 256;
+  localparam int CLOSING = 127;
+  localparam bit [31:0] CHUNK_NULL_CFG = 32'h00640101;
+  localparam bit [31:0] ALIGN_ZERO_CFG = 32'h00000101;
+  localparam int SWEEP_HOLD = 40;          // scoreboard lag while NULL_CFG moves under a null
+
+  int chunk_samples [2];
+  int chunk_outputs [2];
+  longint chunk_first [2];                 // acceptance of the latest chunk's first sample
+  longint chunk_closing [2];               // and of its input 127
+  int chunk_nulls [2];                     // the model's count at the start of the chunk
+  bit align_watch = 0;
+  bit align_seen [2];
+  bit align_used [2];                      // the null took align 0
+  int axi_parity;                          // of the clk cycles that hold an axi_clk edge
+  int start_parity;                        // of a chunk's first sample against that, with no gap
+  int align_last [2];                      // latest offset of a NULL_CFG write that a null takes
+
+  typedef struct {
+    int x;                                 // write accepted x cycles after input 127
+    bit kept;
+  } offset_result_t;
+
+  offset_result_t sweep_results [2][$];
+
+  function automatic int parity(longint value);
+    return int'(((value % 2) + 2) % 2);
+  endfunction
+
+  function automatic int model_nulls(int lane);
+    return lane == 0 ? lane0_score.nulls_since_reset : lane1_score.nulls_since_reset;
+  endfunction
+
+  function automatic int model_null_accept(int lane);
+    return lane == 0 ? lane0_score.last_null_accept : lane1_score.last_null_accept;
+  endfunction
+
+  // The first output after input 127 carries the reloaded positions, and its symbol marker
+  // shows which align the null took. The lane checker learns it here, before it reaches that
+  // input, since the block end at which a NULL_CFG change lands is left free.
+  task automatic watch_chunk(int lane, logic in_valid, logic in_ready, logic [4:0] in_tag, logic out_valid,
+                             logic out_ready, logic [4:0] out_tag, logic out_symbol);
+    if (in_valid && in_ready && in_tag == NULL_TAG) begin
+      if (chunk_samples[lane] % CHUNK == 0) chunk_first[lane] = cycle;
+      if (chunk_samples[lane] % CHUNK == CLOSING) chunk_closing[lane] = cycle;
+      chunk_samples[lane]++;
+    end
+    if (out_valid && out_ready && out_tag == NULL_TAG) begin
+      if (align_watch && chunk_outputs[lane] % (CHUNK / 2) == CLOSING / 2 + 1) begin
+        int from;
+        from = int'(chunk_closing[lane]) + (out_symbol ? 0 : 1);
+        if (lane == 0) lane0_score.set_null_config_at(ALIGN_ZERO_CFG, from);
+        else lane1_score.set_null_config_at(ALIGN_ZERO_CFG, from);
+        align_used[lane] = out_symbol;
+        align_seen[lane] = 1;
+      end
+      chunk_outputs[lane]++;
+    end
+  endtask
+
+  always @(posedge clk) begin
+    watch_chunk(0, chan0_valid, chan0_ready, chan0_tag, sym0_valid, sym0_ready, sym0_tag, sym0_symbol);
+    watch_chunk(1, chan1_valid, chan1_ready, chan1_tag, sym1_valid, sym1_ready, sym1_tag, sym1_symbol);
+  end
+
+  // Queues a chunk on each lane of the mask, gap clk cycles after an axi_clk edge, and returns
+  // once the lanes have taken its first sample.
+  task automatic start_chunk(bit [1:0] lanes, int gap = 0);
+    int taken [2];
+    taken = chunk_samples;
+    @(posedge axi_clk);
+    wait_cycles(gap);
+    #(DRIVE_DELAY);
+    for (int lane = 0; lane < 2; lane++)
+      if (lanes[lane]) begin
+        chunk_nulls[lane] = model_nulls(lane);
+        add_burst(lane, NULL_TAG, CHUNK);
+      end
+    for (int lane = 0; lane < 2; lane++)
+      while (lanes[lane] && chunk_samples[lane] == taken[lane]) @(posedge clk);
+    if (lanes[0]) begin
+      if (start_parity >= 0 && parity(chunk_first[0] - gap - axi_parity) != start_parity)
+        report("stimulus: a chunk started on the other clk edge against axi_clk");
+      start_parity = parity(chunk_first[0] - gap - axi_parity);
+    end
+  endtask
+
+  // The gap that puts an axi_clk edge x cycles after input 127
+  function automatic int gap_for(int x);
+    return parity(start_parity + CLOSING + x);
+  endfunction
+
+  // Waits until the chunk has left and the lane checkers have seen it. Every chunk after a
+  // lane's first ends one null, which the model must place on input 127.
+  task automatic finish_chunk(bit [1:0] lanes, bit continuous = 1);
+    for (int lane = 0; lane < 2; lane++) begin
+      if (!lanes[lane]) continue;
+      while (chunk_samples[lane] % CHUNK != 0 || chunk_outputs[lane] < chunk_samples[lane] / 2) @(posedge clk);
+    end
+    wait_cycles(8 + lane0_score.hold);
+    for (int lane = 0; lane < 2; lane++) begin
+      int found;
+      if (!lanes[lane]) continue;
+      if (continuous && chunk_closing[lane] != chunk_first[lane] + CLOSING)
+        report($sformatf("stimulus: lane %0d took input 127 of a chunk at cycle %0d, %0d cycles after its first",
+                         lane, chunk_closing[lane], chunk_closing[lane] - chunk_first[lane]));
+      found = model_nulls(lane) - chunk_nulls[lane];
+      if (chunk_samples[lane] == CHUNK) begin
+        if (found != 0) report($sformatf("stimulus: the model found a null in the first chunk of lane %0d", lane));
+      end else if (found != 1 || model_null_accept(lane) != chunk_closing[lane]) begin
+        report($sformatf("stimulus: the model found %0d nulls in a chunk of lane %0d, the latest after input %0d, not %0d",
+                         found, lane, model_null_accept(lane), chunk_closing[lane]));
+      end else begin
+        irq_expected.null_found(lane);
+      end
+    end
+  endtask
+
+  // Starts a write so that it is accepted at clk cycle `at`, an axi_clk edge.
+  task automatic write_at(longint at, bit [15:0] address, bit [31:0] data, output longint accepted);
+    int resp;
+    if (cycle >= at) report($sformatf("stimulus: write to 0x%04h for cycle %0d started late", address, at));
+    while (cycle < at - 1) @(posedge clk);
+    axi_acquire();
+    axi.write(address, data, 4'hF, resp);
+    axi_release();
+    accepted = axi.accept_cycle;
+    if (resp != OKAY) report($sformatf("write 0x%04h = 0x%08h: %s", address, data, response_name(resp)));
+  endtask
+
+  task automatic irq_write_status(bit [31:0] value);
+    reg_write(ADDR_IRQ_STATUS, value);
+    irq_expected.write_status(value);
+  endtask
+
+  task automatic irq_write_enable(bit [31:0] value);
+    reg_write(ADDR_IRQ_ENABLE, value);
+    irq_expected.write_enable(value);
+    irq_enable_value = value;
+  endtask
+
+  task automatic expect_irq(string note);
+    reg_expect(ADDR_IRQ_STATUS, irq_expected.read_status(), 32'hFFFFFFFF, note);
+    reg_expect(ADDR_IRQ_ENABLE, irq_expected.read_enable(), 32'hFFFFFFFF, note);
+    wait_cycles(8);
+    if (axi_irq !== irq_expected.irq())
+      report($sformatf("axi_irq %b %s, with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", axi_irq, note,
+                       irq_expected.status, irq_expected.enable));
+  endtask
+
+  // Each bit set by its own lane's null, in both orders, cleared one at a time, and passed
+  // to axi_irq by its enable alone.
+  task automatic null_interrupt_bits();
+    irq_expected.reset();
+    for (int lane = 0; lane < 2; lane++)
+      if (model_nulls(lane) > 0) irq_expected.null_found(lane);
+    expect_irq("after the nulls of tags 5 and 12");
+    irq_write_status(32'h0);
+    expect_irq("after a write of zeros");
+    irq_write_status(32'h8);
+    expect_irq("after bit 3 was cleared");
+    irq_write_status(32'h10);
+    expect_irq("after bit 4 was cleared");
+
+    start_chunk(2'b11);
+    finish_chunk(2'b11);
+    expect_irq("after a chunk with no null");
+
+    // Lane 0 first, with bit 3 enabled alone
+    irq_write_enable(32'h8);
+    expect_irq("with IRQ_ENABLE[3] alone");
+    start_chunk(2'b01);
+    finish_chunk(2'b01);
+    expect_irq("after a null in lane 0");
+    start_chunk(2'b10);
+    finish_chunk(2'b10);
+    expect_irq("after a null in lane 1");
+    irq_write_enable(32'h10);
+    expect_irq("with IRQ_ENABLE[4] alone and both bits set");
+    irq_write_status(32'h10);
+    expect_irq("with IRQ_ENABLE[4] alone and bit 3 set");
+    irq_write_enable(32'h0);
+    expect_irq("with no enable and bit 3 set");
+    irq_write_enable(32'h8);
+    expect_irq("with IRQ_ENABLE[3] alone and bit 3 set");
+    irq_write_status(32'h0);
+    expect_irq("after a write of zeros");
+    irq_write_status(32'h8);
+    expect_irq("after bit 3 was cleared");
+
+    // Lane 1 first
+    start_chunk(2'b10);
+    finish_chunk(2'b10);
+    expect_irq("with IRQ_ENABLE[3] alone and bit 4 set");
+    irq_write_enable(32'h10);
+    expect_irq("with IRQ_ENABLE[4] alone and bit 4 set");
+    start_chunk(2'b01);
+    finish_chunk(2'b01);
+    expect_irq("after a null in lane 0");
+    irq_write_enable(32'h0);
+    expect_irq("with no enable and both bits set");
+    irq_write_enable(32'h8);
+    expect_irq("with IRQ_ENABLE[3] alone and both bits set");
+    irq_write_status(32'h8);
+    expect_irq("with IRQ_ENABLE[3] alone and bit 4 set");
+    irq_write_status(32'h0);
+    expect_irq("after a write of zeros");
+    irq_write_status(32'h10);
+    irq_write_enable(32'h18);
+    expect_irq("with both enables and no bit set");
+  endtask
+
+  // One chunk on both lanes per offset, with a write accepted x cycles after input 127. The
+  // gap before a chunk sets its parity against the axi_clk edges, so x steps by one cycle.
+  task automatic sweep_offsets(bit clearing, int low, int high);
+    for (int lane = 0; lane < 2; lane++) sweep_results[lane].delete();
+    for (int x = low; x <= high; x++) begin
+      longint accepted;
+      align_seen = '{0, 0};
+      start_chunk(2'b11, gap_for(x));
+      if (clearing) begin
+        write_at(chunk_first[0] + CLOSING + x, ADDR_IRQ_STATUS, 32'h18, accepted);
+      end else begin
+        write_at(chunk_first[0] + CLOSING + x, ADDR_NULL_CFG, ALIGN_ZERO_CFG, accepted);
+        while (!(align_seen[0] && align_seen[1])) @(posedge clk);
+        set_null_cfg(CHUNK_NULL_CFG);
+      end
+      finish_chunk(2'b11);
+      if (clearing) begin
+        bit [31:0] status;
+        reg_read(ADDR_IRQ_STATUS, status);
+        for (int lane = 0; lane < 2; lane++)
+          sweep_results[lane].push_back('{x: int'(accepted - chunk_closing[lane]), kept: status[IRQ_LANE0_NULL + lane]});
+      end else begin
+        for (int lane = 0; lane < 2; lane++)
+          sweep_results[lane].push_back('{x: int'(accepted - chunk_closing[lane]), kept: align_used[lane]});
+      end
+    end
+  endtask
+
+  // The outcome must hold up to one offset and fail above it, with both seen next to each other.
+  function automatic int last_kept(offset_result_t results [$], string what);
+    int last;
+    int first_lost;
+    last = -1000;
+    first_lost = 1000;
+    foreach (results[n]) begin
+      if (results[n].kept && results[n].x > last) last = results[n].x;
+      if (!results[n].kept && results[n].x < first_lost) first_lost = results[n].x;
+    end
+    if (last == -1000 || first_lost == 1000 || first_lost != last + 1) begin
+      string seen;
+      seen = "";
+      foreach (results[n]) seen = {seen, $sformatf(" %0d:%0b", results[n].x, results[n].kept)};
+      report($sformatf("%s: no single step from kept to lost over the offsets (offset:kept)%s", what, seen));
+      return -1000;
+    end
+    return last;
+  endfunction
+
+  // A clearing write that meets a null on one edge leaves the bit set. The ports do not show
+  // the edge on which the detector closes a block, so it is found through NULL_CFG: a write
+  // that lands in the closing cycle or before gives the null its align, and the bit is set two
+  // edges after that cycle. A clearing write accepted two cycles later than the last NULL_CFG
+  // write the null takes therefore lands on the setting edge, and must lose to it.
+  task automatic null_meets_clear();
+    int clear_last [2];
+    lane0_score.hold = SWEEP_HOLD;
+    lane1_score.hold = SWEEP_HOLD;
+    align_watch = 1;
+    sweep_offsets(0, -6, 20);
+    align_watch = 0;
+    lane0_score.hold = 0;
+    lane1_score.hold = 0;
+    for (int lane = 0; lane < 2; lane++)
+      align_last[lane] = last_kept(sweep_results[lane], $sformatf("lane %0d, align taken by a null", lane));
+    if (align_last[0] < -100) return;
+    sweep_offsets(1, align_last[0] - 2, align_last[0] + 6);
+    for (int lane = 0; lane < 2; lane++) begin
+      clear_last[lane] = last_kept(sweep_results[lane], $sformatf("lane %0d, IRQ_STATUS[%0d] kept against a clear",
+                                                                  lane, IRQ_LANE0_NULL + lane));
+      $display("cycle %0d: lane %0d: the null takes NULL_CFG written up to %0d cycles and keeps its bit against a clear written up to %0d cycles after input 127",
+               cycle, lane, align_last[lane], clear_last[lane]);
+      if (clear_last[lane] < align_last[lane] + 2)
+        report($sformatf("lane %0d: a clear accepted %0d cycles after input 127 meets the null's setting edge, but cleared the bit",
+                         lane, align_last[lane] + 2));
+      else if (clear_last[lane] > align_last[lane] + 2)
+        report($sformatf("lane %0d: the null's bit was set after a clear accepted %0d cycles after input 127, later than its setting edge",
+                         lane, clear_last[lane]));
+    end
+    irq_write_status(32'h18);
+    irq_expected.reset();
+    irq_expected.write_enable(irq_enable_value);
+    expect_irq("after the clear sweep");
+  endtask
+
+  // Both lanes stopped in CTRL around the closing cycle of a null. Each null counts once,
+  // before the stop or after the restart, and a stopped lane sets nothing, so a bit cleared
+  // during the stop stays clear.
+  task automatic null_while_stopped(int center);
+    string seen;
+    seen = "";
+    for (int x = center - 2; x <= center + 2; x++) begin
+      longint accepted;
+      bit [31:0] stopped;
+      bit [31:0] restarted;
+      start_chunk(2'b11, gap_for(x));
+      write_at(chunk_first[0] + CLOSING + x, ADDR_CTRL, ctrl_value & ~32'h3, accepted);
+      ctrl_value = ctrl_value & ~32'h3;
+      lanes_paused = 1;
+      wait_cycles(4);
+      if (chan0_ready !== 0 || chan1_ready !== 0) report("a lane ready is high with both lanes stopped");
+      reg_read(ADDR_IRQ_STATUS, stopped);
+      reg_write(ADDR_IRQ_STATUS, 32'h18);
+      reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "cleared with both lanes stopped");
+      wait_cycles(24);
+      reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "24 cycles later, with both lanes stopped");
+      lanes_paused = 0;
+      set_ctrl(ctrl_value | 32'h3);
+      finish_chunk(2'b11, 0);
+      reg_read(ADDR_IRQ_STATUS, restarted);
+      seen = {seen, $sformatf(" %0d:%0b%0b", accepted - chunk_closing[0], stopped[IRQ_LANE0_NULL], restarted[IRQ_LANE0_NULL])};
+      for (int lane = 0; lane < 2; lane++)
+        if (stopped[IRQ_LANE0_NULL + lane] + restarted[IRQ_LANE0_NULL + lane] != 1)
+          report($sformatf("lane %0d stopped %0d cycles after input 127: IRQ_STATUS[%0d] read %0b in the stop and %0b after it",
+                           lane, accepted - chunk_closing[lane], IRQ_LANE0_NULL + lane, stopped[IRQ_LANE0_NULL + lane],
+                           restarted[IRQ_LANE0_NULL + lane]));
+      irq_write_status(32'h18);
+    end
+    $display("cycle %0d: lane 0 stopped at offsets from input 127, with IRQ_STATUS[3] in the stop and after it:%s", cycle, seen);
+    irq_expected.reset();
+    irq_expected.write_enable(irq_enable_value);
+    expect_irq("after the stops");
+  endtask
+
+  task automatic null_interrupts();
+    chunk_samples = '{0, 0};
+    chunk_outputs = '{0, 0};
+    lane0_driver.amplitude[NULL_TAG] = 12000.0;
+    lane0_driver.dip_period[NULL_TAG] = CHUNK;
+    lane0_driver.dip_first[NULL_TAG] = CHUNK / 2 - 2;
+    lane0_driver.dip_last[NULL_TAG] = CHUNK - 3;
+    lane0_driver.dip_scale[NULL_TAG] = 0.0;
+    lane1_driver.amplitude[NULL_TAG] = 12000.0;
+    lane1_driver.dip_period[NULL_TAG] = CHUNK;
+    lane1_driver.dip_first[NULL_TAG] = CHUNK / 2 - 2;
+    lane1_driver.dip_last[NULL_TAG] = CHUNK - 3;
+    lane1_driver.dip_scale[NULL_TAG] = 0.0;
+    set_null_cfg(CHUNK_NULL_CFG);
+    axi_parity = parity(axi.accept_cycle);
+    start_parity = -1;
+
+    align_last = '{-1000, -1000};
+    null_interrupt_bits();
+    null_meets_clear();
+    if (align_last[0] > -100) null_while_stopped(align_last[0]);
+
+    // A core reset clears both bits.
+    start_chunk(2'b11);
+    finish_chunk(2'b11);
+    expect_irq("with both bits set");
+    core_reset(8);
+    wait_ready();
+    expect_irq("after a core reset");
   endtask
 
   // PHASE REFERENCE
@@ -1821,7 +2213,7 @@ module outhaul_tb;
 
   task automatic check_configuration(string note);
     reg_expect(ADDR_CTRL, ctrl_value, 32'hFFFFFFFF, note);
-    reg_expect(ADDR_IRQ_ENABLE, irq_enable_value, 32'h7, note);
+    reg_expect(ADDR_IRQ_ENABLE, irq_enable_value, 32'h1F, note);
     reg_expect(ADDR_NULL_CFG, null_cfg_value, 32'h0FFFFFFF, note);
     reg_expect(ADDR_CIR_CFG, cir_cfg_value, 32'h000FFFFF, note);
     reg_expect(ADDR_PI_KP, pi_kp_value, 32'h0000FFFF, note);
@@ -2217,7 +2609,7 @@ module outhaul_tb;
   task automatic test_registers();
     bit [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
     bit [15:0] rw_address [6] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NULL_CFG, ADDR_CIR_CFG, ADDR_PI_KP, ADDR_PI_KI};
-    bit [31:0] rw_mask [6] = '{32'hF, 32'h7, 32'h0FFFFFFF, 32'h000FFFFF, 32'hFFFF, 32'hFFFF};
+    bit [31:0] rw_mask [6] = '{32'hF, 32'h1F, 32'h0FFFFFFF, 32'h000FFFFF, 32'hFFFF, 32'hFFFF};
     bit [31:0] rw_reset [6];
     bit [31:0] steps [8] = '{32'h00000000, 32'hFFFFFFFF, 32'h7F000000, 32'h81000000, 32'h7EFFFFFF, 32'h81000001,
                              32'h80ABCDEF, 32'h7F123456};
@@ -2268,6 +2660,9 @@ module outhaul_tb;
       end
       reg_write(rw_address[n], rw_reset[n]);
     end
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0000001F, 32'hFFFFFFFF, "after a write of ones");
+    reg_write(ADDR_IRQ_ENABLE, 0);
 
     // STEP clamping, and a value of its own in every STEP and FREQ
     foreach (steps[n]) begin
@@ -2365,6 +2760,12 @@ module outhaul_tb;
     wait_cycles(8);
     if (axi_irq !== 0) report("axi_irq high after every IRQ_STATUS bit was cleared");
     reg_expect(ADDR_IRQ_STATUS, 0, 32'hFFFFFFFF, "after clearing");
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFFF);
+    reg_expect(ADDR_IRQ_STATUS, 0, 32'hFFFFFFFF, "after a write of ones");
+    reg_write(ADDR_IRQ_ENABLE, 32'h18);
+    wait_cycles(8);
+    if (axi_irq !== 0) report("axi_irq high with IRQ_ENABLE[4:3] set and no null found");
+    reg_write(ADDR_IRQ_ENABLE, 32'h6);
     reg_expect(ADDR_PRS_DROP, 1, 32'hFFFFFFFF, "PRS_DROP");
     reg_expect(ADDR_CIR_DROP, 1, 32'hFFFFFFFF, "CIR_DROP");
 
@@ -2715,6 +3116,7 @@ module outhaul_tb;
         output_count[lane][tag] = 0;
         null_found[lane][tag] = 0;
         null_index[lane][tag] = -1;
+        frame_marks[lane] = 0;
         deferred[lane][tag] = 0;
         deferred_step[lane][tag] = 0;
         quiet_until[lane][tag] = 0;
@@ -2737,6 +3139,12 @@ module outhaul_tb;
     end
     axi_ready_delay = -1;
     axi_ready_seen = 0;
+    lanes_paused = 0;
+    align_watch = 0;
+    chunk_samples = '{0, 0};
+    chunk_outputs = '{0, 0};
+    start_parity = -1;
+    align_last = '{-1000, -1000};
     reset_expectations();
   endtask
 
