`timescale 1ns/1ps

module outhaul_tb;
  import outhaul_model_pkg::*;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.009;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Tasks change the block's inputs one nanosecond after the clock edge, as
  // the AXI master does, to stay clear of the edge itself.
  localparam real DRIVE_DELAY = 1.0;

  // DEVICE UNDER TEST
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
  logic        chan0_valid;
  logic        chan0_ready;
  logic [15:0] chan0_i;
  logic [15:0] chan0_q;
  logic [4:0]  chan0_tag;
  logic        chan0_start;
  logic        chan1_valid;
  logic        chan1_ready;
  logic [15:0] chan1_i;
  logic [15:0] chan1_q;
  logic [4:0]  chan1_tag;
  logic        chan1_start;
  logic        sym0_valid;
  logic        sym0_ready = 1;
  logic [15:0] sym0_i;
  logic [15:0] sym0_q;
  logic [4:0]  sym0_tag;
  logic        sym0_symbol;
  logic        sym0_frame;
  logic        sym0_null;
  logic        sym1_valid;
  logic        sym1_ready = 1;
  logic [15:0] sym1_i;
  logic [15:0] sym1_q;
  logic [4:0]  sym1_tag;
  logic        sym1_symbol;
  logic        sym1_frame;
  logic        sym1_null;
  logic        fft_prs_valid;
  logic        fft_prs_ready;
  logic [15:0] fft_prs_re;
  logic [15:0] fft_prs_im;
  logic [5:0]  fft_prs_ens;
  logic        fft_prs_last;
  logic        fft_strip_valid;
  logic        fft_strip_ready;
  logic [15:0] fft_strip_re;
  logic [15:0] fft_strip_im;
  logic [5:0]  fft_strip_ens;
  logic        fft_strip_last;
  logic        fft_cir_valid;
  logic        fft_cir_ready;
  logic [15:0] fft_cir_re;
  logic [15:0] fft_cir_im;
  logic [5:0]  fft_cir_ens;
  logic        fft_cir_last;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;

  outhaul_sync dut (.*);

  // STIMULUS
  chan_driver #(.LANE(0)) lane0_driver (
    .clk(clk), .clk_cycle(cycle), .ready(chan0_ready), .valid(chan0_valid), .sample_i(chan0_i),
    .sample_q(chan0_q), .tag(chan0_tag), .start(chan0_start)
  );

  chan_driver #(.LANE(1)) lane1_driver (
    .clk(clk), .clk_cycle(cycle), .ready(chan1_ready), .valid(chan1_valid), .sample_i(chan1_i),
    .sample_q(chan1_q), .tag(chan1_tag), .start(chan1_start)
  );

  fft_engine engine (
    .clk(clk), .clk_cycle(cycle),
    .prs_valid(fft_prs_valid), .prs_ready(fft_prs_ready), .prs_re(fft_prs_re), .prs_im(fft_prs_im),
    .prs_ens(fft_prs_ens), .prs_last(fft_prs_last),
    .strip_valid(fft_strip_valid), .strip_ready(fft_strip_ready), .strip_re(fft_strip_re),
    .strip_im(fft_strip_im), .strip_ens(fft_strip_ens), .strip_last(fft_strip_last),
    .cir_valid(fft_cir_valid), .cir_ready(fft_cir_ready), .cir_re(fft_cir_re), .cir_im(fft_cir_im),
    .cir_ens(fft_cir_ens), .cir_last(fft_cir_last)
  );

  axi_master axi (
    .axi_clk(axi_clk), .axi_aresetn(axi_aresetn), .clk_cycle(cycle),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb),
    .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp)
  );

  // Symbol buffer readies
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_DIPS = 2;     // random one-cycle low pulses
  localparam int READY_PULSES = 3;   // random one-cycle high pulses
  localparam int READY_HELD = 4;     // low but for sym_grant cycles

  int sym_mode [2] = '{READY_HIGH, READY_HIGH};
  int sym_grant [2] = '{0, 0};

  function automatic logic next_ready(int mode, logic now);
    case (mode)
      READY_TOGGLE: return !now;
      READY_DIPS: return !now ? 1'b1 : $urandom_range(0, 5) != 0;
      READY_PULSES: return now ? 1'b0 : $urandom_range(0, 3) == 0;
      READY_HELD: return 0;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    sym0_ready <= next_ready(sym_mode[0], sym0_ready);
    sym1_ready <= next_ready(sym_mode[1], sym1_ready);
    if (sym_mode[0] == READY_HELD) begin
      sym0_ready <= sym_grant[0] > 0;
      if (sym_grant[0] > 0) sym_grant[0]--;
    end
    if (sym_mode[1] == READY_HELD) begin
      sym1_ready <= sym_grant[1] > 0;
      if (sym_grant[1] > 0) sym_grant[1]--;
    end
  end

  // CHECKERS
  // A STEP write reaches the lane some cycles after the AXI write is taken,
  // and that delay is not visible at the ports, so the step window is widened
  // from 8 to 48 cycles. A FREQ write may wait up to its answer limit of 64
  // axi_clk cycles, so its window stays open that long until the response
  // narrows it.
  int paused = -1;                   // unit stopped in CTRL, for certain
  bit lanes_paused = 0;              // both lanes stopped, for certain

  lane_scoreboard #(.LANE(0), .STEP_WINDOW(48), .FREQ_WINDOW(288)) lane0_score (
    .clk(clk), .rst_n(rst_n), .enable(paused != 0 && !lanes_paused),
    .chan_valid(chan0_valid), .chan_ready(chan0_ready), .chan_i(chan0_i), .chan_q(chan0_q),
    .chan_tag(chan0_tag), .chan_start(chan0_start),
    .sym_valid(sym0_valid), .sym_ready(sym0_ready), .sym_i(sym0_i), .sym_q(sym0_q),
    .sym_tag(sym0_tag), .sym_symbol(sym0_symbol), .sym_frame(sym0_frame), .sym_null(sym0_null)
  );

  lane_scoreboard #(.LANE(1), .STEP_WINDOW(48), .FREQ_WINDOW(288)) lane1_score (
    .clk(clk), .rst_n(rst_n), .enable(paused != 1 && !lanes_paused),
    .chan_valid(chan1_valid), .chan_ready(chan1_ready), .chan_i(chan1_i), .chan_q(chan1_q),
    .chan_tag(chan1_tag), .chan_start(chan1_start),
    .sym_valid(sym1_valid), .sym_ready(sym1_ready), .sym_i(sym1_i), .sym_q(sym1_q),
    .sym_tag(sym1_tag), .sym_symbol(sym1_symbol), .sym_frame(sym1_frame), .sym_null(sym1_null)
  );

  // The step handshake between the impulse unit and the lanes is inside the
  // block, so those inputs are tied off and only the link itself is checked.
  fft_scoreboard fft_score (
    .clk(clk), .rst_n(rst_n), .enable(engine.listen),
    .prs_valid(fft_prs_valid), .prs_ready(fft_prs_ready), .prs_re(fft_prs_re), .prs_im(fft_prs_im),
    .prs_ens(fft_prs_ens), .prs_last(fft_prs_last),
    .strip_valid(fft_strip_valid), .strip_ready(fft_strip_ready), .strip_re(fft_strip_re),
    .strip_im(fft_strip_im), .strip_ens(fft_strip_ens), .strip_last(fft_strip_last),
    .cir_valid(fft_cir_valid), .cir_ready(fft_cir_ready), .cir_re(fft_cir_re), .cir_im(fft_cir_im),
    .cir_ens(fft_cir_ens), .cir_last(fft_cir_last),
    .step0_valid(1'b0), .step0_ready(1'b0), .step0_tag(5'd0), .step0_value(32'd0),
    .step1_valid(1'b0), .step1_ready(1'b0), .step1_tag(5'd0), .step1_value(32'd0)
  );

  int errors = 0;
  string test_name;
  longint watchdog = 400000;         // cycles, set by each test

  function void report(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER ACCESS
  // The master carries one access at a time, so every caller takes the lock.
  bit axi_lock = 0;

  task automatic axi_acquire();
    while (axi_lock) @(posedge axi_clk);
    axi_lock = 1;
  endtask

  task automatic axi_release();
    axi_lock = 0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input int expected = OKAY,
                           input bit [3:0] strobe = 4'hF);
    int resp;
    axi_acquire();
    axi.write(address, data, strobe, resp);
    axi_release();
    if (resp != expected)
      report($sformatf("write 0x%04h = 0x%08h strobe %b: %s, expected %s", address, data, strobe,
                       response_name(resp), response_name(expected)));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input int expected = OKAY);
    int resp;
    axi_acquire();
    axi.read(address, data, resp);
    axi_release();
    if (resp != expected)
      report($sformatf("read 0x%04h: %s, expected %s", address, response_name(resp),
                       response_name(expected)));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFFFFFF, input string note = "");
    bit [31:0] data;
    int resp;
    axi_acquire();
    axi.read(address, data, resp);
    axi_release();
    if (resp != OKAY)
      report($sformatf("read 0x%04h %s: %s, expected OKAY", address, note, response_name(resp)));
    else if ((data & mask) != (expected & mask))
      report($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", address, note, data,
                       expected, mask));
  endtask

  // Configuration as the bench expects it in the core
  bit [31:0] ctrl_value;
  bit [31:0] null_cfg_value;
  bit [31:0] cir_cfg_value;
  bit [31:0] pi_kp_value;
  bit [31:0] pi_ki_value;
  bit [31:0] irq_enable_value;
  bit [31:0] freq_value [2][TAGS];
  bit [31:0] step_value [ENSEMBLES];
  bit [31:0] phase_step [2][TAGS];   // step seen by the phase coverage tracker

  impulse_model cir_model = new(LANES);
  irq_model irq_expected = new(LANES);
  phase_ref_model prs_model = new();

  task automatic reset_expectations();
    ctrl_value = CTRL_RESET;
    null_cfg_value = NULL_CFG_RESET;
    cir_cfg_value = CIR_CFG_RESET;
    pi_kp_value = PI_KP_RESET;
    pi_ki_value = PI_KI_RESET;
    irq_enable_value = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int tag = 0; tag < TAGS; tag++) begin
        freq_value[lane][tag] = 0;
        phase_step[lane][tag] = STEP_RESET;
      end
    for (int e = 0; e < ENSEMBLES; e++) step_value[e] = STEP_RESET;
    cir_model.reset();
    irq_expected.reset();
  endtask

  task automatic set_ctrl(bit [31:0] value);
    reg_write(ADDR_CTRL, value);
    ctrl_value = value;
  endtask

  task automatic set_null_cfg(bit [31:0] value);
    reg_write(ADDR_NULL_CFG, value);
    null_cfg_value = value;
    lane0_score.set_null_config(value);
    lane1_score.set_null_config(value);
  endtask

  task automatic set_loop(bit [31:0] cir_cfg, bit [31:0] kp, bit [31:0] ki);
    reg_write(ADDR_CIR_CFG, cir_cfg);
    reg_write(ADDR_PI_KP, kp);
    reg_write(ADDR_PI_KI, ki);
    cir_cfg_value = cir_cfg;
    pi_kp_value = kp;
    pi_ki_value = ki;
    cir_model.set_config(cir_cfg, kp[15:0], ki[15:0]);
    fft_score.set_config(cir_cfg, kp[15:0], ki[15:0]);
  endtask

  // FREQ and STEP writes tell the lane checker when the AXI write was taken,
  // since the value may land on any sample boundary of a window after that.
  task automatic write_freq(int lane, int tag, bit [31:0] value);
    int resp;
    axi_acquire();
    axi.write_start(freq_address(lane, tag), value, 4'hF, resp);
    if (resp == OKAY) begin
      if (lane == 0) lane0_score.set_freq(tag, value, int'(axi.accept_cycle));
      else lane1_score.set_freq(tag, value, int'(axi.accept_cycle));
      axi.write_finish(resp);
      // bvalid rose at the axi_clk edge ahead of the one that saw it
      if (lane == 0) lane0_score.freq_response(tag, int'(axi.response_valid_cycle) - 2);
      else lane1_score.freq_response(tag, int'(axi.response_valid_cycle) - 2);
    end
    axi_release();
    freq_value[lane][tag] = value;
    if (resp != OKAY)
      report($sformatf("FREQ[%0d][%0d] write: %s", lane, tag, response_name(resp)));
  endtask

  task automatic write_step(int ens, bit [31:0] value, int window = 48);
    int resp;
    bit [31:0] clamped;
    clamped = clamp_step(value);
    axi_acquire();
    axi.write_start(step_address(ens), value, 4'hF, resp);
    if (resp == OKAY) begin
      cir_model.set_step(ens, value);
      fft_score.step_write(ens, value);
      step_value[ens] = clamped;
      phase_step[ens / TAGS][ens % TAGS] = clamped;
      if (ens < TAGS) lane0_score.set_step(ens, clamped, int'(axi.accept_cycle), window);
      else lane1_score.set_step(ens - TAGS, clamped, int'(axi.accept_cycle), window);
      axi.write_finish(resp);
    end
    axi_release();
    if (resp != OKAY)
      report($sformatf("STEP[%0d] write: %s", ens, response_name(resp)));
  endtask

  // Register checks run in the background, in order, none ahead of its cycle.
  typedef struct {
    bit [15:0] address;
    bit [31:0] expected;
    bit [31:0] mask;
    longint not_before;
    string note;
  } check_t;

  check_t checks [$];
  bit check_busy = 0;
  bit checks_held = 0;               // a unit is being stopped

  function automatic void queue_check(bit [15:0] address, bit [31:0] expected, longint not_before,
                                      string note);
    check_t item;
    item.address = address;
    item.expected = expected;
    item.mask = 32'hFFFFFFFF;
    item.not_before = not_before;
    item.note = note;
    checks.push_back(item);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (checks.size() > 0 && cycle >= checks[0].not_before && rst_n && axi_aresetn && !checks_held) begin
        check_t item;
        item = checks.pop_front();
        check_busy = 1;
        reg_expect(item.address, item.expected, item.mask, item.note);
        check_busy = 0;
      end
    end
  end

  task automatic drain_checks();
    while (checks.size() > 0 || check_busy) @(posedge clk);
  endtask

  // LANE STIMULUS
  task automatic add_burst(int lane, int tag, int length, bit start_flag = 1, int spacing = 18);
    if (lane == 0) lane0_driver.add_burst(tag, length, start_flag, spacing);
    else lane1_driver.add_burst(tag, length, start_flag, spacing);
  endtask

  task automatic wait_lanes_idle();
    lane0_driver.wait_idle();
    lane1_driver.wait_idle();
  endtask

  // Wait until every predicted output has left.
  task automatic drain_lanes(int limit = 4000);
    int waited;
    wait_lanes_idle();
    waited = 0;
    wait_cycles(20);
    while ((lane0_score.anything_pending() || lane1_score.anything_pending()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) report($sformatf("lanes still owe outputs %0d cycles after their last input", limit));
  endtask

  // Filter phases reached per ensemble
  bit [63:0] phase_seen [2][TAGS];
  bit high_residual [2][TAGS];
  bit [31:0] phase_mu [2][TAGS];

  // Inputs completing an output
  typedef struct {
    int tag;
    longint accepted;
    bit after_restart;
  } completion_t;

  bit completion_watch [2] = '{0, 0};
  longint restart_edge [2] = '{-1, -1};    // enabling CTRL write accepted
  completion_t completions [2][$];

  task automatic track_phase(int lane, logic valid, logic ready, logic [4:0] tag);
    bit [32:0] sum;
    int m;
    if (!(valid && ready) || tag >= TAGS) return;
    sum = {1'b0, phase_mu[lane][tag]} + {1'b0, phase_step[lane][tag]};
    phase_mu[lane][tag] = sum[31:0];
    if (!sum[32]) return;
    if (completion_watch[lane])
      completions[lane].push_back('{tag: int'(tag), accepted: cycle,
                                    after_restart: restart_edge[lane] >= 0 && cycle > restart_edge[lane]});
    m = sum[31] ? 63 : int'(sum[30:25]);
    phase_seen[lane][tag][m] = 1;
    if (sum[31]) high_residual[lane][tag] = 1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++)
        for (int tag = 0; tag < TAGS; tag++) phase_mu[lane][tag] = 0;
    end else begin
      track_phase(0, chan0_valid, chan0_ready, chan0_tag);
      track_phase(1, chan1_valid, chan1_ready, chan1_tag);
    end
  end

  // Symbol markers off the free-running grid show that a null was found.
  longint output_count [2][TAGS];
  bit null_found [2][TAGS];
  int frame_marks [2];

  function automatic bit free_running_symbol(longint n);
    longint position;
    position = n % FRAME_LENGTH;
    if (position == 0) return 1;
    if (position < NULL_LENGTH) return 0;
    return (position - NULL_LENGTH) % SYMBOL_LENGTH == 0;
  endfunction

  task automatic track_markers(int lane, logic valid, logic ready, logic [4:0] tag, logic symbol, logic frame);
    if (!(valid && ready) || tag >= TAGS) return;
    if (symbol && !free_running_symbol(output_count[lane][tag])) null_found[lane][tag] = 1;
    if (frame) frame_marks[lane]++;
    output_count[lane][tag]++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++)
        for (int tag = 0; tag < TAGS; tag++) output_count[lane][tag] = 0;
    end else begin
      track_markers(0, sym0_valid, sym0_ready, sym0_tag, sym0_symbol, sym0_frame);
      track_markers(1, sym1_valid, sym1_ready, sym1_tag, sym1_symbol, sym1_frame);
    end
  end

  // FFT BOOKKEEPING
  bit outcome_watch = 0;
  fft_frame outcome_queue [$];
  fft_frame prs_pending [$];         // started PRS frames, neither stripped nor known lost
  int prs_good = 0;                  // counts since the last core reset
  int prs_bad = 0;
  int prs_taken = 0;
  int prs_lost = 0;
  int cir_good = 0;
  int cir_bad = 0;
  bit estimated [ENSEMBLES];
  bit lane_open [2] = '{1, 1};       // lane scoreboards get step updates
  bit deferred [2][TAGS];
  bit [31:0] deferred_step [2][TAGS];
  int cir_check_delay = 2048;

  task automatic queue_prs(fft_frame frame);
    if (frame.good()) begin
      prs_model.estimate(frame.re, frame.im, frame.estimate, frame.result_word);
      prs_model.strip(frame.re, frame.im, frame.estimate, frame.strip_re, frame.strip_im);
      if (frame.estimate != frame.offset)
        report($sformatf("stimulus: model estimate %0d for ens %0d differs from the planted offset %0d",
                         frame.estimate, frame.ens, frame.offset));
    end
    engine.prs_queue.push_back(frame);
  endtask

  task automatic queue_cir(fft_frame frame);
    engine.cir_queue.push_back(frame);
  endtask

  function automatic int first_difference(fft_frame expected, fft_frame seen);
    for (int b = 0; b < BINS; b++)
      if (expected.strip_re[b] != seen.re[b] || expected.strip_im[b] != seen.im[b]) return b;
    return -1;
  endfunction

  task automatic match_strip(fft_frame strip);
    int found;
    int candidate;
    found = -1;
    candidate = -1;
    if (strip.values != BINS) return;
    for (int n = 0; n < prs_pending.size(); n++) begin
      if (prs_pending[n].ens != strip.ens) continue;
      if (candidate < 0) candidate = n;
      if (first_difference(prs_pending[n], strip) < 0) begin
        found = n;
        break;
      end
    end
    if (found < 0) begin
      if (candidate < 0) begin
        report($sformatf("strip frame of ens %0d with no PRS frame of that ens outstanding", strip.ens));
      end else begin
        int b;
        b = first_difference(prs_pending[candidate], strip);
        report($sformatf("strip frame of ens %0d: bin %0d is (%0d, %0d), expected (%0d, %0d) for estimate %0d",
                         strip.ens, b, strip.re[b], strip.im[b], prs_pending[candidate].strip_re[b],
                         prs_pending[candidate].strip_im[b], prs_pending[candidate].estimate));
      end
      return;
    end
    for (int n = 0; n < found; n++) prs_lost++;
    begin
      fft_frame frame;
      frame = prs_pending[found];
      prs_taken++;
      estimated[frame.ens] = 1;
      queue_check(prs_result_address(frame.ens), frame.result_word, 0,
                  $sformatf("PRS_RESULT[%0d]", frame.ens));
    end
    for (int n = 0; n <= found; n++) void'(prs_pending.pop_front());
  endtask

  // Loop results before the latest frame of each ensemble, readable until prior_until
  bit [31:0] prior_step [ENSEMBLES];
  bit [31:0] prior_result [ENSEMBLES];
  bit [31:0] prior_count [ENSEMBLES];
  longint prior_until [ENSEMBLES];

  task automatic take_cir(fft_frame frame);
    bit [31:0] step;
    int lane;
    int tag;
    if (!frame.good()) begin
      cir_bad++;
      return;
    end
    cir_good++;
    lane = frame.ens / TAGS;
    tag = frame.ens % TAGS;
    prior_step[frame.ens] = cir_model.get_step(frame.ens);
    prior_result[frame.ens] = cir_model.get_result(frame.ens);
    prior_count[frame.ens] = 32'(cir_model.get_updates(frame.ens));
    prior_until[frame.ens] = cycle + cir_check_delay;
    if (cir_model.frame(frame.ens, frame.re, frame.im, step)) begin
      step_value[frame.ens] = step;
      if (!lane_open[lane]) begin
        deferred[lane][tag] = 1;
        deferred_step[lane][tag] = step;
      end else if (lane == 0) begin
        lane0_score.set_step(tag, step);
      end else begin
        lane1_score.set_step(tag, step);
      end
    end
    queue_check(step_address(frame.ens), cir_model.get_step(frame.ens), cycle + cir_check_delay,
                $sformatf("STEP[%0d] after CIR frame", frame.ens));
    queue_check(cir_result_address(frame.ens), cir_model.get_result(frame.ens), cycle + cir_check_delay,
                $sformatf("CIR_RESULT[%0d] after CIR frame", frame.ens));
    queue_check(cir_count_address(frame.ens), 32'(cir_model.get_updates(frame.ens)), cycle + cir_check_delay,
                $sformatf("CIR_COUNT[%0d] after CIR frame", frame.ens));
  endtask

  // Loop results of every ensemble against the model
  task automatic check_loop_results(string note, int skip_step [$] = '{});
    for (int e = 0; e < ENSEMBLES; e++) begin
      bit skip;
      skip = 0;
      foreach (skip_step[n]) if (skip_step[n] == e) skip = 1;
      if (!skip) reg_expect(step_address(e), cir_model.get_step(e), 32'hFFFFFFFF, $sformatf("STEP[%0d] %s", e, note));
      reg_expect(cir_result_address(e), cir_model.get_result(e), 32'hFFFFFFFF, $sformatf("CIR_RESULT[%0d] %s", e, note));
      reg_expect(cir_count_address(e), 32'(cir_model.get_updates(e)), 32'hFFFFFFFF, $sformatf("CIR_COUNT[%0d] %s", e, note));
    end
  endtask

  // Only the latest update that waited while a lane was closed is passed on.
  task automatic open_lane(int lane);
    lane_open[lane] = 1;
    for (int tag = 0; tag < TAGS; tag++)
      if (deferred[lane][tag]) begin
        deferred[lane][tag] = 0;
        if (lane == 0) lane0_score.set_step(tag, deferred_step[lane][tag]);
        else lane1_score.set_step(tag, deferred_step[lane][tag]);
      end
  endtask

  always @(posedge clk) begin
    while (engine.prs_started.size() > 0) begin
      fft_frame frame;
      frame = engine.prs_started.pop_front();
      if (frame.cut) continue;
      if (frame.good()) begin
        prs_pending.push_back(frame);
        prs_good++;
        if (outcome_watch) outcome_queue.push_back(frame);
      end else begin
        prs_bad++;
      end
    end
    while (engine.strip_received.size() > 0) begin
      fft_frame frame;
      frame = engine.strip_received.pop_front();
      match_strip(frame);
    end
    while (engine.cir_sent.size() > 0) begin
      fft_frame frame;
      frame = engine.cir_sent.pop_front();
      if (!frame.cut) take_cir(frame);
    end
  end

  // A frame held in a bank shows on the strip port within two frame times of
  // its last bin, so a quiet spell that long means that none is left.
  longint fft_activity = 0;

  always @(posedge clk)
    if (fft_strip_valid || (fft_prs_valid && fft_prs_ready)) fft_activity <= cycle;

  task automatic wait_fft_idle(int quiet = 6200);
    engine.wait_sent();
    while (prs_pending.size() > 0 && cycle - fft_activity < quiet) @(posedge clk);
  endtask

  // Every good frame since the reset was stripped, or counted as dropped or skipped.
  task automatic check_prs_accounts(int bad_expected);
    bit [31:0] drops;
    bit [31:0] skips;
    reg_read(ADDR_PRS_DROP, drops);
    reg_read(ADDR_PRS_SKIP, skips);
    prs_lost += prs_pending.size();
    prs_pending.delete();
    if (prs_bad != bad_expected)
      report($sformatf("bench sent %0d bad PRS frames, planned %0d", prs_bad, bad_expected));
    if (int'(drops) + int'(skips) != prs_lost + prs_bad)
      report($sformatf("PRS_DROP %0d + PRS_SKIP %0d, expected %0d lost and %0d bad of %0d frames (%0d stripped)",
                       drops, skips, prs_lost, prs_bad, prs_good + prs_bad, prs_taken));
    $display("cycle %0d: PRS frames %0d good, %0d bad, %0d stripped, PRS_DROP %0d, PRS_SKIP %0d", cycle,
             prs_good, prs_bad, prs_taken, drops, skips);
  endtask

  task automatic check_cir_accounts();
    reg_expect(ADDR_CIR_DROP, 32'(cir_bad), 32'hFFFFFFFF, "CIR_DROP");
    $display("cycle %0d: CIR frames %0d good, %0d bad", cycle, cir_good, cir_bad);
  endtask

  // Drop and no-start counts since the last core reset, as the lane checkers saw them
  task automatic check_lane_counters(string note);
    reg_expect(ADDR_LANE0_DROP, 32'(lane0_score.dropped_since_reset), 32'hFFFFFFFF, {"LANE0_DROP ", note});
    reg_expect(ADDR_LANE1_DROP, 32'(lane1_score.dropped_since_reset), 32'hFFFFFFFF, {"LANE1_DROP ", note});
    reg_expect(ADDR_LANE0_NOSTART, 32'(lane0_score.nostart_since_reset), 32'hFFFFFFFF, {"LANE0_NOSTART ", note});
    reg_expect(ADDR_LANE1_NOSTART, 32'(lane1_score.nostart_since_reset), 32'hFFFFFFFF, {"LANE1_NOSTART ", note});
  endtask

  task automatic clear_fft_bookkeeping();
    prs_pending.delete();
    prs_good = 0;
    prs_bad = 0;
    prs_taken = 0;
    prs_lost = 0;
    cir_good = 0;
    cir_bad = 0;
    for (int e = 0; e < ENSEMBLES; e++) estimated[e] = 0;
  endtask

  // PORT CHECKS
  bit x_check = 0;

  always @(posedge clk) begin
    if (x_check) begin
      if ($isunknown({chan0_ready, chan1_ready, sym0_valid, sym1_valid, fft_prs_ready, fft_strip_valid,
                      fft_cir_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                      axi_irq, scan_out}))
        report("a control output is unknown");
      if (sym0_valid && $isunknown({sym0_i, sym0_q, sym0_tag, sym0_symbol, sym0_frame, sym0_null}))
        report("sym0 output unknown while valid");
      if (sym1_valid && $isunknown({sym1_i, sym1_q, sym1_tag, sym1_symbol, sym1_frame, sym1_null}))
        report("sym1 output unknown while valid");
      if (fft_strip_valid && $isunknown({fft_strip_re, fft_strip_im, fft_strip_ens, fft_strip_last}))
        report("strip output unknown while valid");
      if (axi_bvalid && $isunknown(axi_bresp)) report("bresp unknown while bvalid");
      if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) report("rdata unknown while rvalid");
    end
  end

  // Readies stay low in reset, and the core ones rise 512 to 520 cycles after rst_n.
  longint core_release = -1;
  int ready_delay [4];               // chan0, chan1, prs, cir
  int axi_ready_delay;
  bit ready_seen [4];
  bit axi_ready_seen;
  int reset_checks = 0;
  int core_reset_cycles = 0;         // clk edges with rst_n low so far

  always @(posedge clk) begin
    logic [3:0] readies;
    readies = {fft_cir_ready, fft_prs_ready, chan1_ready, chan0_ready};
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    if (!rst_n) begin
      if (cycle > 2 && readies != 0) report($sformatf("core readies %b while rst_n is low", readies));
      core_release <= -2;
      for (int n = 0; n < 4; n++) ready_seen[n] = 0;
      axi_ready_seen = 0;
    end else if (core_release == -2) begin
      core_release <= cycle;
      if (readies != 0) report($sformatf("core readies %b in the first cycle after rst_n", readies));
    end else if (core_release >= 0) begin
      for (int n = 0; n < 4; n++)
        if (!ready_seen[n] && readies[n] && ctrl_value[n]) begin
          ready_seen[n] = 1;
          ready_delay[n] = int'(cycle - core_release);
          reset_checks++;
          if (ready_delay[n] < 512 || ready_delay[n] > 520)
            report($sformatf("ready %0d rose %0d cycles after rst_n, expected 512 to 520", n,
                             ready_delay[n]));
        end
      if (!axi_ready_seen && (axi_awready || axi_wready || axi_arready)) begin
        axi_ready_seen = 1;
        axi_ready_delay = int'(cycle - core_release);
      end
    end
    // The core reset reaches the AXI side through a two-stage level synchronizer,
    // so the AXI readies must be low from the second axi_clk edge after rst_n falls.
    if (cycle > 2 && (!axi_aresetn || (!rst_n && core_reset_cycles >= 4))
        && (axi_awready || axi_wready || axi_arready))
      report($sformatf("AXI readies %b%b%b while a reset is low", axi_awready, axi_wready, axi_arready));
  end

  // Outputs hold while their ready is low.
  logic [40:0] sym_held [2];
  logic sym_waiting [2] = '{0, 0};

  always @(posedge clk) begin
    logic [40:0] now0;
    logic [40:0] now1;
    now0 = {sym0_i, sym0_q, sym0_tag, sym0_symbol, sym0_frame, sym0_null, 1'b1};
    now1 = {sym1_i, sym1_q, sym1_tag, sym1_symbol, sym1_frame, sym1_null, 1'b1};
    if (rst_n) begin
      if (sym_waiting[0] && !(sym0_valid && now0 == sym_held[0]))
        report("sym0 output changed while sym0_ready was low");
      if (sym_waiting[1] && !(sym1_valid && now1 == sym_held[1]))
        report("sym1 output changed while sym1_ready was low");
    end
    sym_waiting[0] <= rst_n && sym0_valid && !sym0_ready;
    sym_waiting[1] <= rst_n && sym1_valid && !sym1_ready;
    sym_held[0] <= now0;
    sym_held[1] <= now1;
  end

  // RESETS
  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!((chan0_ready || !ctrl_value[0]) && (chan1_ready || !ctrl_value[1]) &&
             (fft_prs_ready || !ctrl_value[2]) && (fft_cir_ready || !ctrl_value[3])) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) report($sformatf("block not ready %0d cycles after reset", limit));
    engine.watch_ready = 1;
  endtask

  // After a core reset each FFT input discards up to its next last. Where no
  // frame was cut by the reset, a one-value frame is sent to be discarded.
  function automatic fft_frame flush_frame();
    fft_frame frame;
    frame = new(0);
    frame.values = 1;
    frame.cut = 1;
    return frame;
  endfunction

  task automatic flush_fft_inputs();
    if (engine.prs_busy) engine.prs_frame_now.cut = 1;
    else engine.prs_queue.push_front(flush_frame());
    if (engine.cir_busy) engine.cir_frame_now.cut = 1;
    else engine.cir_queue.push_front(flush_frame());
  endtask

  // With a length given, both resets are released after exactly that many
  // clk edges from the start.
  task automatic start_up(int length = 0);
    reset_expectations();
    if (length > 0) begin
      wait_cycles(length);
    end else begin
      wait_cycles(16);
      @(posedge axi_clk);
    end
    x_check = 1;
    #(DRIVE_DELAY);
    rst_n = 1;
    axi_aresetn = 1;
    engine.listen = 1;
    wait_ready();
    flush_fft_inputs();
    wait_cycles(4);
  endtask

  // Core reset for length cycles, asserted at the current edge.
  task automatic core_reset(int length = 8, bit with_axi = 0);
    #(DRIVE_DELAY);
    rst_n = 0;
    if (with_axi) axi_aresetn = 0;
    engine.watch_ready = 0;
    @(posedge clk);
    reset_expectations();
    checks.delete();
    clear_fft_bookkeeping();
    flush_fft_inputs();
    engine.restart_strip();
    lane0_driver.lane_reset();
    lane1_driver.lane_reset();
    wait_cycles(length - 1);
    #(DRIVE_DELAY);
    rst_n = 1;
    axi_aresetn = 1;
  endtask

  // LATENCY
  task automatic report_latency(bit required = 1);
    int latency;
    latency = -1;
    if (lane0_score.latency_checks > 0 && lane0_score.max_latency > latency) latency = lane0_score.max_latency;
    if (lane1_score.latency_checks > 0 && lane1_score.max_latency > latency) latency = lane1_score.max_latency;
    if (latency < 0) begin
      if (required) report("no output latency was measured");
      return;
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (!lane0_score.latency_constant || !lane1_score.latency_constant)
      report("lane latency was not constant with the output FIFO empty");
    if (latency != 14) report($sformatf("highest lane latency %0d, expected 14", latency));
  endtask

  // TRAFFIC
  // Keeps each lane's burst queue topped up from a list of tags and lengths.
  bit traffic_on [2] = '{0, 0};
  int traffic_tags [2][$];
  int traffic_lengths [2][$];
  int traffic_spacing [2] = '{18, 18};
  int traffic_index [2] = '{0, 0};

  task automatic traffic(int lane, int tags [$], int lengths [$], int spacing = 18);
    traffic_tags[lane] = tags;
    traffic_lengths[lane] = lengths;
    traffic_spacing[lane] = spacing;
    traffic_index[lane] = 0;
    traffic_on[lane] = 1;
  endtask

  // While quiet_cir is set, a tag gets no samples from the start of a CIR
  // frame of its ensemble until 1600 cycles after its end. The loop update
  // then lands where no sample can tell when the lane took it.
  bit quiet_cir = 0;
  longint quiet_until [2][TAGS];

  always @(posedge clk) begin
    if (quiet_cir && engine.cir_busy) begin
      int ens;
      ens = engine.cir_frame_now.ens;
      if (ens < ENSEMBLES) quiet_until[ens / TAGS][ens % TAGS] = cycle + 1600;
    end
    for (int lane = 0; lane < 2; lane++) begin
      int queued;
      queued = lane == 0 ? lane0_driver.bursts.size() : lane1_driver.bursts.size();
      if (traffic_on[lane] && queued < 3 && traffic_tags[lane].size() > 0) begin
        int n;
        int tag;
        n = traffic_index[lane];
        tag = traffic_tags[lane][n % traffic_tags[lane].size()];
        if (!quiet_cir || quiet_until[lane][tag] < cycle)
          add_burst(lane, tag, traffic_lengths[lane][n % traffic_lengths[lane].size()], 1, traffic_spacing[lane]);
        traffic_index[lane] = n + 1;
      end
    end
  end

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    wait_lanes_idle();
  endtask

  function automatic int offset_of(int ens, int round);
    return (ens * 7 + round * 3) % 25 - 12;
  endfunction

  task automatic write_all_freqs(int lane, int seed);
    for (int tag = 0; tag < TAGS; tag++)
      write_freq(lane, tag, 32'h9E3779B9 * (tag + 1 + seed) + 32'h00010000 * lane);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint first [2];
    longint count [2];
    longint window_start;
    real rate [2];
    real slower;
    int tags [$];
    bit polling;
    watchdog = 150000;
    start_up();

    write_all_freqs(0, 3);
    write_all_freqs(1, 7);
    for (int e = 0; e < ENSEMBLES; e += 3) write_step(e, 32'h80000000 + 32'h00050000 * (e - 19));
    set_loop(32'h00032040, 32'h00000400, 32'h00000040);

    for (int n = 0; n < 10; n++) queue_prs(prs_frame((n * 11) % ENSEMBLES, offset_of(n * 11, n), 5000, n));
    engine.prs_gap = 1400;
    // First arrival on the target tap, so the loop leaves every step as it is.
    for (int n = 0; n < 16; n++) queue_cir(cir_frame((n * 5) % ENSEMBLES, 32, -1, 0, 18000 - 500 * n, n == 9));

    for (int tag = 0; tag < TAGS; tag++) tags.push_back(tag);
    traffic(0, tags, '{64});
    traffic(1, tags, '{64});

    polling = 1;
    fork
      begin
        int n;
        n = 0;
        while (polling) begin
          bit [31:0] data;
          reg_read(n % 2 ? ADDR_IRQ_STATUS : prs_result_address(n % ENSEMBLES), data);
          if (n % 2 && data[IRQ_LANE1_NULL:IRQ_LANE0_NULL] != 0)
            report($sformatf("IRQ_STATUS 0x%08h shows a null found in the workload, which has no dips", data));
          reg_read(step_address((n * 7) % ENSEMBLES), data);
          reg_read(ADDR_LANE0_DROP + 16'(4 * (n % 7)), data);
          wait_cycles(40);
          n++;
        end
      end
    join_none

    wait_cycles(1500);
    window_start = cycle;
    first[0] = lane0_driver.accepted;
    first[1] = lane1_driver.accepted;
    wait_cycles(30000);
    count[0] = lane0_driver.accepted - first[0];
    count[1] = lane1_driver.accepted - first[1];
    for (int lane = 0; lane < 2; lane++)
      rate[lane] = count[lane] * 1000.0 / (period_ns * (cycle - window_start));
    slower = rate[0] < rate[1] ? rate[0] : rate[1];
    $display("cycle %0d: lane 0 took %0d samples, lane 1 %0d, in %0d cycles", cycle, count[0], count[1],
             cycle - window_start);
    $display("FIGURE lane_msps %0.3f", slower);
    $display("FIGURE window_start_ns %0.1f", window_start * period_ns);
    $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
    if (slower < 77.824) report($sformatf("lane input rate %0.3f Msps below 77.824", slower));

    stop_traffic();
    polling = 0;
    drain_lanes();
    wait_fft_idle();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    check_prs_accounts(0);
    check_cir_accounts();
    report_latency();

    // The markers run freely from frame position 0, so each tag's first output is a frame start.
    reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "after the workload");
    if (lane0_score.nulls_since_reset != 0 || lane1_score.nulls_since_reset != 0)
      report($sformatf("the model found %0d and %0d nulls in the workload", lane0_score.nulls_since_reset,
                       lane1_score.nulls_since_reset));
    if (frame_marks[0] < TAGS || frame_marks[1] < TAGS)
      report($sformatf("sym0_frame came %0d times and sym1_frame %0d times, expected at least %0d each",
                       frame_marks[0], frame_marks[1], TAGS));
    $display("cycle %0d: frame markers %0d and %0d with no null found", cycle, frame_marks[0], frame_marks[1]);
  endtask

  // LANES
  task automatic test_lanes();
    int others [$];
    int lengths [5] = '{1, 2, 15, 16, 64};
    int drops [2];
    int n;
    watchdog = 120000;
    start_up();

    write_all_freqs(0, 11);
    write_all_freqs(1, 29);
    write_step(0, 32'h80100000);
    write_step(1, 32'h81000000);
    write_step(2, 32'h7F000000);
    write_step(3, 32'h80FFFFFF);
    write_step(4, 32'h7F000001);
    write_step(6, 32'h80400000);
    write_step(7, 32'h7FC00000);
    write_step(TAGS + 0, 32'h80100000);
    write_step(TAGS + 1, 32'h7FF00000);
    write_step(TAGS + 2, 32'h81000000);
    write_step(TAGS + 5, 32'h80A00000);
    write_step(TAGS + 9, 32'h7F600000);
    for (int tag = 10; tag < TAGS; tag++) begin
      write_step(tag, 32'h80000000 + 32'h00230000 * (tag - 14));
      write_step(TAGS + tag, 32'h80000000 - 32'h00170000 * (tag - 13));
    end
    lane0_driver.full_scale[7] = 1;
    lane1_driver.full_scale[12] = 1;
    wait_cycles(100);

    // Tags 0 to 2 take 64-sample bursts between short bursts of the others.
    for (int tag = 3; tag < TAGS; tag++) others.push_back(tag);
    drops = '{0, 0};
    n = 0;
    for (int round = 0; round < 36; round++) begin
      for (int main = 0; main < 3; main++) begin
        for (int lane = 0; lane < 2; lane++) begin
          int other;
          int length;
          other = others[(n * 7 + lane * 5) % others.size()];
          length = lengths[(n + lane) % 5];
          add_burst(lane, main, 64);
          if (n % 7 == 3) begin
            add_burst(lane, main, 9, 1);
          end
          if (n % 11 == 5 && length >= 15) begin
            add_burst(lane, other, 8);
            add_burst(lane, TAGS + n % 13, 1, 0);
            add_burst(lane, other, length - 8, 0);
            drops[lane]++;
          end else begin
            add_burst(lane, other, length);
          end
        end
        n++;
      end
      while (lane0_driver.bursts.size() > 12 || lane1_driver.bursts.size() > 12) @(posedge clk);
    end
    drain_lanes();

    for (int lane = 0; lane < 2; lane++) begin
      for (int tag = 0; tag < 3; tag++)
        if (phase_seen[lane][tag] != '1)
          report($sformatf("lane %0d tag %0d with step 0x%08h reached filter phases %b", lane, tag,
                           phase_step[lane][tag], phase_seen[lane][tag]));
      if (!high_residual[lane][0])
        report($sformatf("lane %0d tag 0 never had a residual of 2^31 or more", lane));
    end
    reg_expect(ADDR_LANE0_DROP, 32'(drops[0]), 32'hFFFFFFFF, "LANE0_DROP");
    reg_expect(ADDR_LANE1_DROP, 32'(drops[1]), 32'hFFFFFFFF, "LANE1_DROP");
    reg_expect(ADDR_LANE0_NOSTART, 0, 32'hFFFFFFFF, "LANE0_NOSTART");
    reg_expect(ADDR_LANE1_NOSTART, 0, 32'hFFFFFFFF, "LANE1_NOSTART");
    if (lane0_score.spacing_violations != 0 || lane1_score.spacing_violations != 0)
      report("bench broke the burst spacing rule");
    report_latency();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int tags [$];
    watchdog = 160000;
    start_up();
    write_all_freqs(0, 5);
    write_all_freqs(1, 13);
    for (int tag = 0; tag < TAGS; tag++) tags.push_back(tag);

    // Readies toggled every cycle, with gaps inside the bursts
    lane0_driver.idle_percent = 20;
    lane1_driver.idle_percent = 20;
    sym_mode = '{READY_TOGGLE, READY_TOGGLE};
    engine.strip_mode = engine.STRIP_TOGGLE;
    queue_prs(prs_frame(3, offset_of(3, 0), 6000, 1));
    queue_prs(prs_frame(22, offset_of(22, 0), 6000, 2));
    traffic(0, tags, '{64, 16});
    traffic(1, tags, '{16, 64, 1});
    wait_cycles(7000);

    // Random one-cycle low pulses
    sym_mode = '{READY_DIPS, READY_DIPS};
    engine.strip_mode = engine.STRIP_PULSES;
    queue_prs(prs_frame(30, offset_of(30, 1), 6000, 3));
    wait_cycles(7000);

    // Random one-cycle high pulses, so the FIFO fills and chanN_ready falls
    sym_mode = '{READY_PULSES, READY_PULSES};
    wait_cycles(5000);
    stop_traffic();

    // Bursts closer than the spacing rule while the readies toggle
    if (lane0_score.spacing_violations != 0 || lane1_score.spacing_violations != 0)
      report("bench broke the burst spacing rule");
    sym_mode = '{READY_TOGGLE, READY_TOGGLE};
    traffic(0, tags, '{4, 3}, 4);
    traffic(1, tags, '{2, 5}, 6);
    wait_cycles(2500);
    stop_traffic();
    drain_lanes();
    if (lane0_score.spacing_violations == 0 || lane1_score.spacing_violations == 0)
      report("the spacing violations were not seen by the lane checkers");

    // Back to full speed. The latency must be 14 again once the FIFO is empty.
    lane0_driver.idle_percent = 0;
    lane1_driver.idle_percent = 0;
    sym_mode = '{READY_HIGH, READY_HIGH};
    engine.strip_mode = engine.STRIP_HIGH;
    wait_cycles(50);
    traffic(0, tags, '{64});
    traffic(1, tags, '{16});
    wait_cycles(3000);
    stop_traffic();
    drain_lanes();
    wait_fft_idle();
    drain_checks();
    check_prs_accounts(0);
    report_latency();
  endtask

  // OWNER WRITES
  // FREQ writes go to tag 7 and STEP writes to tag 11 of each lane while the
  // lanes rotate tags 2, 7 and 11 with starts 18 cycles apart. The writes come
  // 109 cycles apart, one more than two rotations, so they sweep every phase
  // of the swap: loading, live and shadow.
  task automatic test_owner_writes();
    int lengths [3] = '{1, 2, 15};
    bit [31:0] last_freq [2];
    bit [31:0] last_step [2];
    watchdog = 120000;
    start_up();
    for (int lane = 0; lane < 2; lane++) begin
      write_freq(lane, 2, 32'h01000000);
      write_freq(lane, 7, 32'h02000000);
      write_freq(lane, 11, 32'h03000000);
    end

    foreach (lengths[n]) begin
      longint base;
      traffic(0, '{2, 7, 11}, '{lengths[n]});
      traffic(1, '{2, 7, 11}, '{lengths[n]});
      wait_cycles(100);
      base = cycle;
      for (int k = 0; k < 54; k++) begin
        for (int slot = 0; slot < 4; slot++) begin
          bit [31:0] value;
          int lane;
          lane = slot / 2;
          while (cycle < base + 109 * k + 27 * slot) @(posedge clk);
          value = $urandom();
          if (slot % 2 == 0) begin
            write_freq(lane, 7, value);
            last_freq[lane] = value;
          end else begin
            // Steps alternate between the clamp limits, so that the outputs
            // tell within one output on which boundary each write landed.
            if (k % 9 == 4) value = k % 2 ? 32'hFFFFFFFF : 32'h00000000;
            else value = k % 2 ? 32'h81000000 : 32'h7F000000;
            write_step(lane * TAGS + 11, value);
            last_step[lane] = clamp_step(value);
          end
        end
      end
      stop_traffic();
      drain_lanes();
    end

    for (int lane = 0; lane < 2; lane++) begin
      reg_expect(freq_address(lane, 7), last_freq[lane], 32'hFFFFFFFF, "last FREQ write");
      reg_expect(step_address(lane * TAGS + 11), last_step[lane], 32'hFFFFFFFF, "last STEP write");
    end
    report_latency();
    starved_owner_accesses();
    held_owner_accesses();
  endtask

  // OWNER ACCESSES WITH THE SPACING RULE BROKEN
  // Both lanes start a new burst every two or three cycles on every round,
  // among them the tags that AXI reads and writes, while STEP writes to the
  // same tags keep step updates coming. Every FREQ access must still be
  // answered within the limit. The master gives up on an access well after
  // that limit, so that a lane that holds an access back for good ends the
  // phase with an error instead of a hang.
  task automatic starved_owner_accesses();
    int tags [4] = '{2, 7, 11, 5};
    int failures;
    traffic(0, '{2, 7, 11, 5}, '{1, 2, 1, 3}, 2);
    traffic(1, '{5, 11, 2, 7, 9}, '{2, 1}, 3);
    wait_cycles(200);
    axi.timeout = 2 * axi.freq_limit;
    failures = 0;
    for (int n = 0; n < 48 && failures == 0; n++) begin
      int lane;
      int tag;
      int errors_before;
      lane = n % 2;
      tag = tags[(n / 2) % 4];
      errors_before = errors + axi.errors;
      case (n % 3)
        0: write_freq(lane, tag, 32'h13579BDF * (n + 1));
        1: reg_expect(freq_address(lane, tag), freq_value[lane][tag], 32'hFFFFFFFF, "with the spacing rule broken");
        default: begin
          write_step(lane * TAGS + tags[(n / 2 + 1) % 4], n % 4 < 2 ? 32'h80800000 : 32'h7F800000, 48 + 112);
          reg_expect(freq_address(lane, tags[(n / 2 + 3) % 4]), freq_value[lane][tags[(n / 2 + 3) % 4]],
                     32'hFFFFFFFF, "with the spacing rule broken");
        end
      endcase
      if (errors + axi.errors != errors_before) failures++;
    end
    axi.timeout = 4000;
    stop_traffic();
    drain_lanes();
    $display("cycle %0d: %0d FREQ accesses in the run, longest answer %0d axi_clk cycles, limit %0d", cycle,
             axi.freq_accesses, axi.freq_longest, axi.freq_limit);
    if (lane0_score.spacing_violations == 0 || lane1_score.spacing_violations == 0)
      report("the lanes kept the spacing rule in the starvation phase");
    if (failures != 0) report("owner accesses were held back with the spacing rule broken");
  endtask

  // OWNER ACCESSES HELD FOR THEIR TAG
  // Each lane starts a one-sample burst in every cycle it can, and every other
  // burst has the tag under access. The input register or its skid buffer then
  // holds a waiting burst start of that tag at every free macro cycle, so the
  // access is held back until the lane's owner hold drains them. chanN_ready
  // must stay low from the 64th cycle of waiting until the access is made. The
  // bridge takes up to 14 clk cycles to the lane and back and the response up
  // to 3 more to be seen, so an answer later than HOLD_SPAN cycles after the
  // request must come with a run of chanN_ready low at least as long as the
  // excess, inside the answer time.
  localparam int HOLD_SPAN = 14 + 3 + 63 + 2;

  bit ready_log [2][1024];

  always @(posedge clk) begin
    ready_log[0][cycle % 1024] = chan0_ready;
    ready_log[1][cycle % 1024] = chan1_ready;
  end

  // Longest run of chanN_ready low in a span of cycles
  function automatic int longest_low(int lane, longint from, longint to);
    int run = 0;
    int longest = 0;
    for (longint c = from; c <= to; c++) begin
      run = ready_log[lane][c % 1024] ? 0 : run + 1;
      if (run > longest) longest = run;
    end
    return longest;
  endfunction

  task automatic held_owner_accesses();
    int held_tag [2] = '{7, 5};
    int held [2] = '{0, 0};
    int failures = 0;
    int slowest = 0;
    int step_low = 0;
    traffic(0, '{7, 2, 7, 11}, '{1}, 1);
    traffic(1, '{5, 9, 5, 2}, '{1}, 1);
    wait_cycles(200);
    axi.timeout = 2 * axi.freq_limit;
    for (int n = 0; n < 24 && failures == 0; n++) begin
      int lane;
      int tag;
      int errors_before;
      longint accepted;
      longint answered;
      int low;
      lane = n % 2;
      tag = held_tag[lane];
      errors_before = errors + axi.errors;
      if (n % 6 == 1 || n % 6 == 4) begin
        // The step update reaches the lane at a time the ports do not show, so
        // its hold is taken as a run of chanN_ready low of 24 cycles or more.
        // The hold drains two waiting samples at 16 cycles a swap, while the
        // ready rises once in every swap without it.
        write_step(lane * TAGS + tag, n % 4 < 2 ? 32'h80C00000 : 32'h7F400000, 48 + 112);
        wait_cycles(48 + 112);
        low = longest_low(lane, cycle - 48 - 112, cycle);
        if (low > step_low) step_low = low;
        if (low < 24)
          report($sformatf("lane %0d: no owner hold seen after a STEP write to held tag %0d", lane, tag));
        continue;
      end
      if (n % 3 == 0) write_freq(lane, tag, 32'h2468ACE1 * (n + 3));
      else reg_expect(freq_address(lane, tag), freq_value[lane][tag], 32'hFFFFFFFF, "held for its tag");
      if (errors + axi.errors != errors_before) begin
        failures++;
        continue;
      end
      accepted = axi.accept_cycle;
      answered = axi.response_valid_cycle;
      if (answered - accepted > slowest) slowest = int'(answered - accepted);
      if (answered - accepted > HOLD_SPAN) begin
        held[lane]++;
        low = longest_low(lane, accepted + 64, answered);
        if (low < answered - accepted - HOLD_SPAN)
          report($sformatf("lane %0d: FREQ access held for tag %0d answered after %0d cycles with chan%0d_ready low for at most %0d",
                           lane, tag, answered - accepted, lane, low));
      end
    end
    axi.timeout = 4000;
    stop_traffic();
    drain_lanes();
    $display("cycle %0d: FREQ accesses held for their tag, %0d and %0d reached the owner hold, slowest %0d clk cycles",
             cycle, held[0], held[1], slowest);
    $display("cycle %0d: longest chanN_ready low after a STEP write to a held tag %0d cycles", cycle, step_low);
    if (failures != 0) report("a FREQ access held for its tag was not answered within the limit");
    else if (held[0] == 0 || held[1] == 0) report("no FREQ access held for its tag reached the owner hold");
  endtask

  // NULL SYMBOL
  longint null_index [2][TAGS];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++)
      for (int tag = 0; tag < TAGS; tag++)
        if (null_found[lane][tag] && null_index[lane][tag] < 0) null_index[lane][tag] = output_count[lane][tag];
  end

  task automatic test_null();
    watchdog = 120000;
    start_up();
    set_null_cfg(32'h00C81843);
    write_freq(0, 5, 32'h00400000);
    write_freq(0, 6, 32'hFFC00000);
    write_freq(1, 12, 32'h01234567);

    // A short dip of 20 blocks on lane 0 tag 5, later a null of 48 blocks
    lane0_driver.amplitude[5] = 8000.0;
    lane0_driver.dip_first[5] = 8000;
    lane0_driver.dip_last[5] = 10559;
    lane0_driver.dip_scale[5] = 0.02;
    // A null of exactly the 24 blocks that NULL_CFG asks for on lane 1 tag 12.
    // Its 256-sample bursts close two blocks each, and the dip starts with
    // the burst at sample 12032, so a block sum saved wrongly at the end of
    // the burst before would cost the null its first block. The dip begins 8
    // samples early so that the filter carries nothing into that block.
    lane1_driver.amplitude[12] = 9000.0;
    lane1_driver.dip_first[12] = 12024;
    lane1_driver.dip_last[12] = 12032 + 24 * 128 - 1;
    lane1_driver.dip_scale[12] = 0.0;
    lane1_driver.amplitude[13] = 30000.0;
    lane1_driver.amplitude[14] = 26000.0;

    traffic(0, '{5, 6, 7}, '{256, 16, 16});
    traffic(1, '{12, 13, 14}, '{256, 16, 20});
    while (lane0_driver.sample_count[5] < 12000) @(posedge clk);
    lane0_driver.dip_first[5] = 16000;
    lane0_driver.dip_last[5] = 22143;
    while (lane0_driver.sample_count[5] < 28000 || lane1_driver.sample_count[12] < 22000) @(posedge clk);
    stop_traffic();
    drain_lanes();

    if (!null_found[0][5]) report("lane 0 tag 5 shows no null symbol");
    else if (null_index[0][5] < 8000)
      report($sformatf("lane 0 tag 5 took the short dip as a null (output %0d)", null_index[0][5]));
    if (!null_found[1][12]) report("lane 1 tag 12 shows no null symbol");
    if (null_found[0][6] || null_found[0][7] || null_found[1][13] || null_found[1][14])
      report("a null symbol was found in an ensemble without a dip");
    $display("cycle %0d: nulls found at outputs %0d (lane 0 tag 5) and %0d (lane 1 tag 12)", cycle,
             null_index[0][5], null_index[1][12]);
    check_lane_counters("after the null test");
    report_latency();
    null_interrupts();
  endtask

  // NULL FOUND INTERRUPTS
  // Tag 16 of each lane takes chunks of 256 samples under NULL_CFG 0x00640101: align 100, a
  // single dip block makes a null, the average is the level of the last block, and a block
  // below half of it is a dip. A chunk holds a loud block and then a dip block of 64 outputs
  // each. The dip covers inputs 126 to 253 of a chunk, which feed the dip block through the
  // filter's delay of about three samples. Every chunk after a lane's first ends a null with
  // its input 127, the last input of its loud block.
  localparam int NULL_TAG = 16;
  localparam int CHUNK = 256;
  localparam int CLOSING = 127;
  localparam bit [31:0] CHUNK_NULL_CFG = 32'h00640101;
  localparam bit [31:0] ALIGN_ZERO_CFG = 32'h00000101;
  localparam int SWEEP_HOLD = 40;          // scoreboard lag while NULL_CFG moves under a null

  int chunk_samples [2];
  int chunk_outputs [2];
  longint chunk_first [2];                 // acceptance of the latest chunk's first sample
  longint chunk_closing [2];               // and of its input 127
  int chunk_nulls [2];                     // the model's count at the start of the chunk
  bit align_watch = 0;
  bit align_seen [2];
  bit align_used [2];                      // the null took align 0
  int axi_parity;                          // of the clk cycles that hold an axi_clk edge
  int start_parity;                        // of a chunk's first sample against that, with no gap
  int align_last [2];                      // latest offset of a NULL_CFG write that a null takes

  typedef struct {
    int x;                                 // write accepted x cycles after input 127
    bit kept;
  } offset_result_t;

  offset_result_t sweep_results [2][$];

  function automatic int parity(longint value);
    return int'(((value % 2) + 2) % 2);
  endfunction

  function automatic int model_nulls(int lane);
    return lane == 0 ? lane0_score.nulls_since_reset : lane1_score.nulls_since_reset;
  endfunction

  function automatic int model_null_accept(int lane);
    return lane == 0 ? lane0_score.last_null_accept : lane1_score.last_null_accept;
  endfunction

  // The first output after input 127 carries the reloaded positions, and its symbol marker
  // shows which align the null took. The lane checker learns it here, before it reaches that
  // input, since the block end at which a NULL_CFG change lands is left free.
  task automatic watch_chunk(int lane, logic in_valid, logic in_ready, logic [4:0] in_tag, logic out_valid,
                             logic out_ready, logic [4:0] out_tag, logic out_symbol);
    if (in_valid && in_ready && in_tag == NULL_TAG) begin
      if (chunk_samples[lane] % CHUNK == 0) chunk_first[lane] = cycle;
      if (chunk_samples[lane] % CHUNK == CLOSING) chunk_closing[lane] = cycle;
      chunk_samples[lane]++;
    end
    if (out_valid && out_ready && out_tag == NULL_TAG) begin
      if (align_watch && chunk_outputs[lane] % (CHUNK / 2) == CLOSING / 2 + 1) begin
        int from;
        from = int'(chunk_closing[lane]) + (out_symbol ? 0 : 1);
        if (lane == 0) lane0_score.set_null_config_at(ALIGN_ZERO_CFG, from);
        else lane1_score.set_null_config_at(ALIGN_ZERO_CFG, from);
        align_used[lane] = out_symbol;
        align_seen[lane] = 1;
      end
      chunk_outputs[lane]++;
    end
  endtask

  always @(posedge clk) begin
    watch_chunk(0, chan0_valid, chan0_ready, chan0_tag, sym0_valid, sym0_ready, sym0_tag, sym0_symbol);
    watch_chunk(1, chan1_valid, chan1_ready, chan1_tag, sym1_valid, sym1_ready, sym1_tag, sym1_symbol);
  end

  // Queues a chunk on each lane of the mask, gap clk cycles after an axi_clk edge, and returns
  // once the lanes have taken its first sample.
  task automatic start_chunk(bit [1:0] lanes, int gap = 0);
    int taken [2];
    taken = chunk_samples;
    @(posedge axi_clk);
    wait_cycles(gap);
    #(DRIVE_DELAY);
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) begin
        chunk_nulls[lane] = model_nulls(lane);
        add_burst(lane, NULL_TAG, CHUNK);
      end
    for (int lane = 0; lane < 2; lane++)
      while (lanes[lane] && chunk_samples[lane] == taken[lane]) @(posedge clk);
    if (lanes[0]) begin
      if (start_parity >= 0 && parity(chunk_first[0] - gap - axi_parity) != start_parity)
        report("stimulus: a chunk started on the other clk edge against axi_clk");
      start_parity = parity(chunk_first[0] - gap - axi_parity);
    end
  endtask

  // The gap that puts an axi_clk edge x cycles after input 127
  function automatic int gap_for(int x);
    return parity(start_parity + CLOSING + x);
  endfunction

  // Waits until the chunk has left and the lane checkers have seen it. Every chunk after a
  // lane's first ends one null, which the model must place on input 127.
  task automatic finish_chunk(bit [1:0] lanes, bit continuous = 1);
    for (int lane = 0; lane < 2; lane++) begin
      if (!lanes[lane]) continue;
      while (chunk_samples[lane] % CHUNK != 0 || chunk_outputs[lane] < chunk_samples[lane] / 2) @(posedge clk);
    end
    wait_cycles(8 + lane0_score.hold);
    for (int lane = 0; lane < 2; lane++) begin
      int found;
      if (!lanes[lane]) continue;
      if (continuous && chunk_closing[lane] != chunk_first[lane] + CLOSING)
        report($sformatf("stimulus: lane %0d took input 127 of a chunk at cycle %0d, %0d cycles after its first",
                         lane, chunk_closing[lane], chunk_closing[lane] - chunk_first[lane]));
      found = model_nulls(lane) - chunk_nulls[lane];
      if (chunk_samples[lane] == CHUNK) begin
        if (found != 0) report($sformatf("stimulus: the model found a null in the first chunk of lane %0d", lane));
      end else if (found != 1 || model_null_accept(lane) != chunk_closing[lane]) begin
        report($sformatf("stimulus: the model found %0d nulls in a chunk of lane %0d, the latest after input %0d, not %0d",
                         found, lane, model_null_accept(lane), chunk_closing[lane]));
      end else begin
        irq_expected.null_found(lane);
      end
    end
  endtask

  // Starts a write so that it is accepted at clk cycle `at`, an axi_clk edge.
  task automatic write_at(longint at, bit [15:0] address, bit [31:0] data, output longint accepted);
    int resp;
    if (cycle >= at) report($sformatf("stimulus: write to 0x%04h for cycle %0d started late", address, at));
    while (cycle < at - 1) @(posedge clk);
    axi_acquire();
    axi.write(address, data, 4'hF, resp);
    axi_release();
    accepted = axi.accept_cycle;
    if (resp != OKAY) report($sformatf("write 0x%04h = 0x%08h: %s", address, data, response_name(resp)));
  endtask

  task automatic irq_write_status(bit [31:0] value);
    reg_write(ADDR_IRQ_STATUS, value);
    irq_expected.write_status(value);
  endtask

  task automatic irq_write_enable(bit [31:0] value);
    reg_write(ADDR_IRQ_ENABLE, value);
    irq_expected.write_enable(value);
    irq_enable_value = value;
  endtask

  task automatic expect_irq(string note);
    reg_expect(ADDR_IRQ_STATUS, irq_expected.read_status(), 32'hFFFFFFFF, note);
    reg_expect(ADDR_IRQ_ENABLE, irq_expected.read_enable(), 32'hFFFFFFFF, note);
    wait_cycles(8);
    if (axi_irq !== irq_expected.irq())
      report($sformatf("axi_irq %b %s, with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", axi_irq, note,
                       irq_expected.status, irq_expected.enable));
  endtask

  // Each bit set by its own lane's null, in both orders, cleared one at a time, and passed
  // to axi_irq by its enable alone.
  task automatic null_interrupt_bits();
    irq_expected.reset();
    for (int lane = 0; lane < 2; lane++)
      if (model_nulls(lane) > 0) irq_expected.null_found(lane);
    expect_irq("after the nulls of tags 5 and 12");
    irq_write_status(32'h0);
    expect_irq("after a write of zeros");
    irq_write_status(32'h8);
    expect_irq("after bit 3 was cleared");
    irq_write_status(32'h10);
    expect_irq("after bit 4 was cleared");

    start_chunk(2'b11);
    finish_chunk(2'b11);
    expect_irq("after a chunk with no null");

    // Lane 0 first, with bit 3 enabled alone
    irq_write_enable(32'h8);
    expect_irq("with IRQ_ENABLE[3] alone");
    start_chunk(2'b01);
    finish_chunk(2'b01);
    expect_irq("after a null in lane 0");
    start_chunk(2'b10);
    finish_chunk(2'b10);
    expect_irq("after a null in lane 1");
    irq_write_enable(32'h10);
    expect_irq("with IRQ_ENABLE[4] alone and both bits set");
    irq_write_status(32'h10);
    expect_irq("with IRQ_ENABLE[4] alone and bit 3 set");
    irq_write_enable(32'h0);
    expect_irq("with no enable and bit 3 set");
    irq_write_enable(32'h8);
    expect_irq("with IRQ_ENABLE[3] alone and bit 3 set");
    irq_write_status(32'h0);
    expect_irq("after a write of zeros");
    irq_write_status(32'h8);
    expect_irq("after bit 3 was cleared");

    // Lane 1 first
    start_chunk(2'b10);
    finish_chunk(2'b10);
    expect_irq("with IRQ_ENABLE[3] alone and bit 4 set");
    irq_write_enable(32'h10);
    expect_irq("with IRQ_ENABLE[4] alone and bit 4 set");
    start_chunk(2'b01);
    finish_chunk(2'b01);
    expect_irq("after a null in lane 0");
    irq_write_enable(32'h0);
    expect_irq("with no enable and both bits set");
    irq_write_enable(32'h8);
    expect_irq("with IRQ_ENABLE[3] alone and both bits set");
    irq_write_status(32'h8);
    expect_irq("with IRQ_ENABLE[3] alone and bit 4 set");
    irq_write_status(32'h0);
    expect_irq("after a write of zeros");
    irq_write_status(32'h10);
    irq_write_enable(32'h18);
    expect_irq("with both enables and no bit set");
  endtask

  // One chunk on both lanes per offset, with a write accepted x cycles after input 127. The
  // gap before a chunk sets its parity against the axi_clk edges, so x steps by one cycle.
  task automatic sweep_offsets(bit clearing, int low, int high);
    for (int lane = 0; lane < 2; lane++) sweep_results[lane].delete();
    for (int x = low; x <= high; x++) begin
      longint accepted;
      align_seen = '{0, 0};
      start_chunk(2'b11, gap_for(x));
      if (clearing) begin
        write_at(chunk_first[0] + CLOSING + x, ADDR_IRQ_STATUS, 32'h18, accepted);
      end else begin
        write_at(chunk_first[0] + CLOSING + x, ADDR_NULL_CFG, ALIGN_ZERO_CFG, accepted);
        while (!(align_seen[0] && align_seen[1])) @(posedge clk);
        set_null_cfg(CHUNK_NULL_CFG);
      end
      finish_chunk(2'b11);
      if (clearing) begin
        bit [31:0] status;
        reg_read(ADDR_IRQ_STATUS, status);
        for (int lane = 0; lane < 2; lane++)
          sweep_results[lane].push_back('{x: int'(accepted - chunk_closing[lane]), kept: status[IRQ_LANE0_NULL + lane]});
      end else begin
        for (int lane = 0; lane < 2; lane++)
          sweep_results[lane].push_back('{x: int'(accepted - chunk_closing[lane]), kept: align_used[lane]});
      end
    end
  endtask

  // The outcome must hold up to one offset and fail above it, with both seen next to each other.
  function automatic int last_kept(offset_result_t results [$], string what);
    int last;
    int first_lost;
    last = -1000;
    first_lost = 1000;
    foreach (results[n]) begin
      if (results[n].kept && results[n].x > last) last = results[n].x;
      if (!results[n].kept && results[n].x < first_lost) first_lost = results[n].x;
    end
    if (last == -1000 || first_lost == 1000 || first_lost != last + 1) begin
      string seen;
      seen = "";
      foreach (results[n]) seen = {seen, $sformatf(" %0d:%0b", results[n].x, results[n].kept)};
      report($sformatf("%s: no single step from kept to lost over the offsets (offset:kept)%s", what, seen));
      return -1000;
    end
    return last;
  endfunction

  // A clearing write that meets a null on one edge leaves the bit set. The ports do not show
  // the edge on which the detector closes a block, so it is found through NULL_CFG: a write
  // that lands in the closing cycle or before gives the null its align, and the bit is set two
  // edges after that cycle. A clearing write accepted two cycles later than the last NULL_CFG
  // write the null takes therefore lands on the setting edge, and must lose to it.
  task automatic null_meets_clear();
    int clear_last [2];
    lane0_score.hold = SWEEP_HOLD;
    lane1_score.hold = SWEEP_HOLD;
    align_watch = 1;
    sweep_offsets(0, -6, 20);
    align_watch = 0;
    lane0_score.hold = 0;
    lane1_score.hold = 0;
    for (int lane = 0; lane < 2; lane++)
      align_last[lane] = last_kept(sweep_results[lane], $sformatf("lane %0d, align taken by a null", lane));
    if (align_last[0] < -100) return;
    sweep_offsets(1, align_last[0] - 2, align_last[0] + 6);
    for (int lane = 0; lane < 2; lane++) begin
      clear_last[lane] = last_kept(sweep_results[lane], $sformatf("lane %0d, IRQ_STATUS[%0d] kept against a clear",
                                                                  lane, IRQ_LANE0_NULL + lane));
      $display("cycle %0d: lane %0d: the null takes NULL_CFG written up to %0d cycles and keeps its bit against a clear written up to %0d cycles after input 127",
               cycle, lane, align_last[lane], clear_last[lane]);
      if (clear_last[lane] < align_last[lane] + 2)
        report($sformatf("lane %0d: a clear accepted %0d cycles after input 127 meets the null's setting edge, but cleared the bit",
                         lane, align_last[lane] + 2));
      else if (clear_last[lane] > align_last[lane] + 2)
        report($sformatf("lane %0d: the null's bit was set after a clear accepted %0d cycles after input 127, later than its setting edge",
                         lane, clear_last[lane]));
    end
    irq_write_status(32'h18);
    irq_expected.reset();
    irq_expected.write_enable(irq_enable_value);
    expect_irq("after the clear sweep");
  endtask

  // Both lanes stopped in CTRL around the closing cycle of a null. Each null counts once,
  // before the stop or after the restart, and a stopped lane sets nothing, so a bit cleared
  // during the stop stays clear.
  task automatic null_while_stopped(int center);
    string seen;
    seen = "";
    for (int x = center - 2; x <= center + 2; x++) begin
      longint accepted;
      bit [31:0] stopped;
      bit [31:0] restarted;
      start_chunk(2'b11, gap_for(x));
      write_at(chunk_first[0] + CLOSING + x, ADDR_CTRL, ctrl_value & ~32'h3, accepted);
      ctrl_value = ctrl_value & ~32'h3;
      lanes_paused = 1;
      wait_cycles(4);
      if (chan0_ready !== 0 || chan1_ready !== 0) report("a lane ready is high with both lanes stopped");
      reg_read(ADDR_IRQ_STATUS, stopped);
      reg_write(ADDR_IRQ_STATUS, 32'h18);
      reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "cleared with both lanes stopped");
      wait_cycles(24);
      reg_expect(ADDR_IRQ_STATUS, 0, 32'h18, "24 cycles later, with both lanes stopped");
      lanes_paused = 0;
      set_ctrl(ctrl_value | 32'h3);
      finish_chunk(2'b11, 0);
      reg_read(ADDR_IRQ_STATUS, restarted);
      seen = {seen, $sformatf(" %0d:%0b%0b", accepted - chunk_closing[0], stopped[IRQ_LANE0_NULL], restarted[IRQ_LANE0_NULL])};
      for (int lane = 0; lane < 2; lane++)
        if (stopped[IRQ_LANE0_NULL + lane] + restarted[IRQ_LANE0_NULL + lane] != 1)
          report($sformatf("lane %0d stopped %0d cycles after input 127: IRQ_STATUS[%0d] read %0b in the stop and %0b after it",
                           lane, accepted - chunk_closing[lane], IRQ_LANE0_NULL + lane, stopped[IRQ_LANE0_NULL + lane],
                           restarted[IRQ_LANE0_NULL + lane]));
      irq_write_status(32'h18);
    end
    $display("cycle %0d: lane 0 stopped at offsets from input 127, with IRQ_STATUS[3] in the stop and after it:%s", cycle, seen);
    irq_expected.reset();
    irq_expected.write_enable(irq_enable_value);
    expect_irq("after the stops");
  endtask

  task automatic null_interrupts();
    chunk_samples = '{0, 0};
    chunk_outputs = '{0, 0};
    lane0_driver.amplitude[NULL_TAG] = 12000.0;
    lane0_driver.dip_period[NULL_TAG] = CHUNK;
    lane0_driver.dip_first[NULL_TAG] = CHUNK / 2 - 2;
    lane0_driver.dip_last[NULL_TAG] = CHUNK - 3;
    lane0_driver.dip_scale[NULL_TAG] = 0.0;
    lane1_driver.amplitude[NULL_TAG] = 12000.0;
    lane1_driver.dip_period[NULL_TAG] = CHUNK;
    lane1_driver.dip_first[NULL_TAG] = CHUNK / 2 - 2;
    lane1_driver.dip_last[NULL_TAG] = CHUNK - 3;
    lane1_driver.dip_scale[NULL_TAG] = 0.0;
    set_null_cfg(CHUNK_NULL_CFG);
    axi_parity = parity(axi.accept_cycle);
    start_parity = -1;

    align_last = '{-1000, -1000};
    null_interrupt_bits();
    null_meets_clear();
    if (align_last[0] > -100) null_while_stopped(align_last[0]);

    // A core reset clears both bits.
    start_chunk(2'b11);
    finish_chunk(2'b11);
    expect_irq("with both bits set");
    core_reset(8);
    wait_ready();
    expect_irq("after a core reset");
  endtask

  // PHASE REFERENCE
  // Each frame's fate (taken, dropped, skipped) is read from the counters
  // after its first bin and held against the bank and skip rules. Bank
  // occupancy follows from the frames taken and the strip frames finished.
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  longint strip_done [$];            // cycles of fft_strip_last handshakes
  longint strip_start [ENSEMBLES];   // first strip bin of the latest frame per ensemble
  int starved [ENSEMBLES];
  int armed [ENSEMBLES];
  int holds_result [ENSEMBLES];      // a result from an earlier frame
  longint taken_last [ENSEMBLES];    // last bin of the latest frame taken
  int outcome_checked = 0;
  int outcome_ambiguous = 0;
  int outcome_taken = 0;

  always @(posedge clk) begin
    if (engine.listen && fft_strip_valid && fft_strip_ready) begin
      if (engine.strip_count == 0 && fft_strip_ens < ENSEMBLES) strip_start[fft_strip_ens] = cycle;
      if (fft_strip_last) strip_done.push_back(cycle);
    end
  end

  function automatic int result_state(int ens, longint now);
    if (holds_result[ens] == YES) return YES;
    if (taken_last[ens] < 0) return NO;
    if (strip_start[ens] > taken_last[ens] && strip_start[ens] <= now) return YES;
    if (now < taken_last[ens] + 2000) return NO;
    return MAYBE;
  endfunction

  task automatic watch_outcomes();
    bit [31:0] drops;
    bit [31:0] skips;
    bit [31:0] last_drops;
    bit [31:0] last_skips;
    longint taken_first [$];
    reg_read(ADDR_PRS_DROP, last_drops);
    reg_read(ADDR_PRS_SKIP, last_skips);
    strip_done.delete();
    for (int e = 0; e < ENSEMBLES; e++) begin
      starved[e] = 0;
      armed[e] = NO;
      holds_result[e] = NO;
      taken_last[e] = -1;
      strip_start[e] = -1;
    end
    while (outcome_watch || outcome_queue.size() > 0) begin
      fft_frame frame;
      int low;
      int high;
      int freed_early;
      int freed_late;
      bit may_drop;
      bit may_skip;
      bit may_take;
      string seen;
      @(posedge clk);
      if (outcome_queue.size() == 0 || cycle < outcome_queue[0].first_cycle + 48) continue;
      frame = outcome_queue.pop_front();
      reg_read(ADDR_PRS_DROP, drops);
      reg_read(ADDR_PRS_SKIP, skips);

      // banks in use at the first bin, allowing two cycles around a release
      freed_early = 0;
      freed_late = 0;
      foreach (strip_done[n]) begin
        if (strip_done[n] < frame.first_cycle - 2) freed_early++;
        if (strip_done[n] <= frame.first_cycle + 1) freed_late++;
      end
      high = taken_first.size() - freed_early;
      low = taken_first.size() - freed_late;
      may_drop = high >= 2;
      may_skip = low < 2 && armed[frame.ens] != NO;
      may_take = low < 2 && armed[frame.ens] != YES;

      if (drops == last_drops + 1 && skips == last_skips) seen = "dropped";
      else if (drops == last_drops && skips == last_skips + 1) seen = "skipped";
      else if (drops == last_drops && skips == last_skips) seen = "taken";
      else seen = "unclear";
      last_drops = drops;
      last_skips = skips;
      outcome_checked++;
      if ((may_drop + may_skip + may_take) > 1) outcome_ambiguous++;

      if (seen == "unclear" || (seen == "dropped" && !may_drop) || (seen == "skipped" && !may_skip) ||
          (seen == "taken" && !may_take))
        report($sformatf("PRS frame of ens %0d at cycle %0d was %s (PRS_DROP %0d, PRS_SKIP %0d) with %0d to %0d banks busy and armed %0d",
                         frame.ens, frame.first_cycle, seen, drops, skips, low, high, armed[frame.ens]));

      // skip rule state
      for (int e = 0; e < ENSEMBLES; e++)
        if (taken_last[e] >= 0 && strip_start[e] > taken_last[e] && strip_start[e] <= frame.first_cycle)
          holds_result[e] = YES;
      if (seen == "dropped") begin
        for (int e = 0; e < ENSEMBLES; e++) begin
          int state;
          if (e == frame.ens || starved[e]) continue;
          state = result_state(e, frame.first_cycle);
          if (state == YES) armed[e] = YES;
          else if (state == MAYBE && armed[e] != YES) armed[e] = MAYBE;
        end
        // Whether a dropped ensemble keeps or gets an arming is left open.
        if (armed[frame.ens] != NO || result_state(frame.ens, frame.first_cycle) != NO)
          armed[frame.ens] = MAYBE;
        starved[frame.ens] = 1;
      end else if (seen == "skipped") begin
        armed[frame.ens] = NO;
      end else if (seen == "taken") begin
        armed[frame.ens] = NO;
        starved[frame.ens] = 0;
        taken_first.push_back(frame.first_cycle);
        taken_last[frame.ens] = frame.first_cycle + BINS - 1;
        outcome_taken++;
      end
    end
  endtask

  task automatic test_prs();
    fft_frame frame;
    int round;
    bit all_done;
    watchdog = 700000;
    start_up();
    set_ctrl(32'h0000000C);
    reg_write(ADDR_IRQ_ENABLE, 32'h00000002);

    // Out-of-range ens and bad lengths
    engine.prs_gap = 300;
    queue_prs(prs_frame(38, 0, 5000, 1));
    queue_prs(prs_frame(63, 0, 5000, 2));
    queue_prs(prs_frame(45, 0, 5000, 3));
    frame = prs_frame(3, 0, 5000, 4);
    frame.values = 1000;
    queue_prs(frame);
    frame = prs_frame(4, 0, 5000, 5);
    frame.values = 2100;
    queue_prs(frame);
    engine.wait_sent();
    wait_cycles(50);
    reg_expect(ADDR_PRS_DROP, 5, 32'hFFFFFFFF, "after five bad frames");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "PRS drop interrupt");
    if (axi_irq !== 1) report("axi_irq low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    wait_cycles(8);
    if (axi_irq !== 0) report("axi_irq high after IRQ_STATUS was cleared");
    if (engine.strip_frames != 0) report("a bad PRS frame came back on the strip port");

    // A good frame after them is taken as usual.
    queue_prs(prs_frame(10, offset_of(10, 9), 5000, 6));
    wait_fft_idle();
    if (!estimated[10]) report("the good frame after the bad ones was not stripped");
    drain_checks();

    // Frame-aligned rounds of all ensembles
    engine.prs_gap = 0;
    outcome_watch = 1;
    fork
      watch_outcomes();
    join_none
    round = 0;
    all_done = 0;
    while (!all_done && round < 4) begin
      case (round)
        0: begin
          engine.strip_mode = engine.STRIP_HIGH;
          engine.serialize = 0;
        end
        1: begin
          engine.serialize = 1;
        end
        default: begin
          engine.serialize = 0;
        end
      endcase
      for (int e = 0; e < ENSEMBLES; e++) queue_prs(prs_frame(e, offset_of(e, round), 4000 + 100 * e, e + round));
      if (round == 0) begin
        // fft_strip_ready held low for a long stretch in the middle of the round
        while (engine.prs_queue.size() > 28) @(posedge clk);
        engine.strip_mode = engine.STRIP_LOW;
        wait_cycles(12000);
        engine.strip_mode = engine.STRIP_HIGH;
      end
      engine.wait_sent();
      while (outcome_queue.size() > 0) @(posedge clk);
      wait_cycles(100);
      round++;
      all_done = 1;
      for (int e = 0; e < ENSEMBLES; e++) if (!estimated[e] && taken_last[e] < 0) all_done = 0;
    end
    wait_fft_idle();
    outcome_watch = 0;
    wait_cycles(200);
    drain_checks();

    for (int e = 0; e < ENSEMBLES; e++)
      if (!estimated[e]) report($sformatf("ens %0d never estimated in %0d rounds", e, round));
    if (outcome_taken != prs_taken - 1)
      report($sformatf("%0d frames taken by the counters, %0d stripped", outcome_taken, prs_taken - 1));
    $display("cycle %0d: %0d rounds, %0d outcomes checked, %0d of them with two allowed outcomes", cycle,
             round, outcome_checked, outcome_ambiguous);
    check_prs_accounts(5);
  endtask

  // IMPULSE UNIT
  int cir_ens [6] = '{0, 5, 18, 19, 25, 37};

  // Reads of the loop results run back to back through the frames, with gaps
  // that step through both phases of axi_clk, so that some read meets every
  // cycle of a frame's search and loop update. A read of the ensemble in work
  // may give the value before or after its latest frame.
  bit result_polling = 0;
  int result_polls = 0;

  task automatic poll_loop_results();
    int n;
    n = 0;
    while (result_polling) begin
      int e;
      int kind;
      int resp;
      bit [31:0] data;
      bit [31:0] now;
      bit [31:0] earlier;
      bit [15:0] address;
      while (check_busy || (checks.size() > 0 && cycle >= checks[0].not_before)) @(posedge clk);
      e = n % 7 == 6 ? (n * 5) % ENSEMBLES : cir_ens[n % 6];
      kind = (n / 7) % 3;
      address = kind == 0 ? cir_result_address(e) : kind == 1 ? cir_count_address(e) : step_address(e);
      axi_acquire();
      axi.read(address, data, resp);
      axi_release();
      now = kind == 0 ? cir_model.get_result(e) : kind == 1 ? 32'(cir_model.get_updates(e)) : cir_model.get_step(e);
      earlier = kind == 0 ? prior_result[e] : kind == 1 ? prior_count[e] : prior_step[e];
      if (resp != OKAY)
        report($sformatf("loop result read 0x%04h during the frames: %s", address, response_name(resp)));
      else if (data != now && !(data == earlier && cycle <= prior_until[e]))
        report($sformatf("loop result read 0x%04h during the frames: 0x%08h, expected 0x%08h%s", address, data, now,
                         cycle <= prior_until[e] ? $sformatf(" or 0x%08h", earlier) : ""));
      result_polls++;
      wait_cycles(n % 3);
      n++;
    end
  endtask

  task automatic test_cir();
    fft_frame frame;
    watchdog = 200000;
    start_up();
    set_loop(32'h00022850, 32'h00002000, 32'h00000200);
    quiet_cir = 1;
    for (int n = 0; n < 6; n++) write_freq(cir_ens[n] / TAGS, cir_ens[n] % TAGS, 32'h10000000 * (n + 1));
    queue_prs(prs_frame(5, offset_of(5, 2), 5000, 1));
    queue_prs(prs_frame(25, offset_of(25, 2), 5000, 2));
    traffic(0, '{0, 5, 18}, '{16}, 64);
    traffic(1, '{0, 6, 18}, '{16}, 64);

    for (int k = 0; k < 7; k++) begin
      for (int n = 0; n < 6; n++) begin
        int e;
        int main_tap;
        e = cir_ens[n];
        main_tap = 28 + (e % 7) + 2 * k;
        if (e == 37 && k == 0) begin
          frame = new(e);
          for (int t = 0; t < BINS; t++) begin
            frame.re[t] = t < 256 ? 0 : 1000;
            frame.im[t] = 0;
          end
        end else begin
          frame = cir_frame(e, main_tap, main_tap - 4 - k % 3, k % 2 ? 70 : 40, 16000 + 1000 * n,
                            e == 18 && k == 3);
        end
        queue_cir(frame);
      end
    end

    result_polling = 1;
    fork
      poll_loop_results();
    join_none
    while (engine.cir_frames < 14) @(posedge clk);
    result_polling = 0;
    $display("cycle %0d: %0d loop results read during the frames", cycle, result_polls);

    // Lane 1 closed while frames for it keep coming, and fft_strip_ready low
    traffic_on[1] = 0;
    lane1_driver.wait_idle();
    wait_cycles(40);
    lane_open[1] = 0;
    set_ctrl(32'h0000000D);
    queue_prs(prs_frame(12, offset_of(12, 4), 5000, 3));
    engine.strip_mode = engine.STRIP_LOW;
    engine.cir_longest_low = 0;
    while (engine.cir_frames < 28) @(posedge clk);
    if (engine.cir_longest_low >= BINS)
      report($sformatf("fft_cir_ready low for %0d cycles while lane 1 was off", engine.cir_longest_low));
    engine.strip_mode = engine.STRIP_HIGH;
    set_ctrl(32'h0000000F);
    open_lane(1);
    traffic(1, '{0, 6, 18}, '{16}, 64);

    // STEP write for ensemble 5 once its latest loop update has been read back
    while (engine.cir_frames < 30) @(posedge clk);
    while (engine.cir_last_ens != 5) @(posedge clk);
    wait_cycles(cir_check_delay + 100);
    drain_checks();
    write_step(5, 32'h80654321);
    engine.wait_sent();

    // After a rest no search is left to finish, so fft_cir_ready must stay high.
    wait_cycles(4200);
    queue_cir(cir_frame(0, 45, 41, 70, 15000, 0));
    queue_cir(cir_frame(19, 45, -1, 0, 15000, 0));
    engine.wait_sent();
    $display("cycle %0d: fft_cir_ready low for %0d cycles with a value offered, longest %0d", cycle,
             engine.cir_refused, engine.cir_longest_low);

    // Out-of-range ens and bad lengths
    queue_cir(cir_frame(38, 40, -1, 0, 9000, 0));
    queue_cir(cir_frame(50, 40, -1, 0, 9000, 0));
    queue_cir(cir_frame(63, 40, -1, 0, 9000, 0));
    frame = cir_frame(35, 40, -1, 0, 9000, 0);
    frame.values = 200;
    queue_cir(frame);
    frame = cir_frame(36, 40, -1, 0, 9000, 0);
    frame.values = 2100;
    queue_cir(frame);
    // Short frames carry CIR_DROP past 8 and 16
    for (int n = 0; n < 14; n++) begin
      frame = cir_frame(n % 3 == 0 ? 40 + n : 35 + n % 2, 40, -1, 0, 9000, 0);
      frame.values = 2 + 3 * n;
      queue_cir(frame);
    end
    engine.wait_sent();
    stop_traffic();
    drain_lanes();
    wait_fft_idle();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    check_cir_accounts();
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "CIR drop interrupt");
    check_loop_results("at the end", '{35, 36});
    if (engine.cir_longest_low >= BINS)
      report($sformatf("fft_cir_ready low for %0d cycles", engine.cir_longest_low));
    check_prs_accounts(0);
    report_latency();
  endtask

  // LOOP SIGN
  // Lane 0 tag 0 runs at the nominal rate under a symbol grid of 5,104
  // inputs, and the symbol buffer cuts a window at every 2,552nd output from
  // the first. Symbol 0 begins start_tap outputs into the first window. Each
  // window's CIR frame carries the impulse at the outputs from the window
  // start to the symbol start, as the lane's outputs show them, so the loop
  // must pull the first arrival onto the target tap.
  localparam bit [31:0] LOOP_CIR_CFG = 32'h00002080;
  localparam bit [31:0] LOOP_KP = 32'h0000FFFF;
  localparam bit [31:0] LOOP_KI = 32'h00001000;
  localparam int LOOP_TARGET = 32;
  localparam int LOOP_UPDATES = 28;
  localparam int LOOP_AMPLITUDE = 30000;
  localparam int SYMBOL_INPUTS = 2 * SYMBOL_LENGTH;
  localparam int LANE_LATENCY = 14;

  // One window moves the impulse by 2,552 / 2^31 taps per unit of step, so
  // kp and ki act as gains of 0.078 and 0.0049 taps per tap of error. From
  // ten taps off, the first arrival crosses the target near update 16 and
  // overshoots by at most 3 taps, reached near update 27. One tap more covers
  // the rounding to whole outputs and the point in the window at which each
  // update lands.
  localparam int LOOP_TOLERANCE = 4;

  bit loop_watch = 0;
  int loop_start_tap;
  longint loop_inputs;
  longint loop_input_at [64];        // input index taken in each cycle, -1 for none
  longint loop_outputs;
  int loop_unmatched;                // outputs with no input LANE_LATENCY cycles before them
  longint symbol_first_input;
  longint window_output [LOOP_UPDATES];
  longint symbol_output [LOOP_UPDATES];
  int windows_seen;
  int symbols_seen;
  int frames_sent;
  int loop_tap [LOOP_UPDATES];       // impulse tap of each window's frame
  int loop_left;                     // window in which the impulse left the taps, -1 while none

  task automatic send_loop_frames();
    while (frames_sent < windows_seen && frames_sent < LOOP_UPDATES && loop_left < 0) begin
      int k;
      int tap;
      fft_frame frame;
      k = frames_sent;
      if (k < symbols_seen) begin
        tap = int'(symbol_output[k] - window_output[k]);
      end else if (loop_outputs - window_output[k] >= TAPS) begin
        tap = TAPS;
      end else begin
        break;
      end
      loop_tap[k] = tap;
      if (tap < 0 || tap >= TAPS) begin
        loop_left = k;
        break;
      end
      frame = new(0);
      for (int t = 0; t < BINS; t++) begin
        frame.re[t] = 0;
        frame.im[t] = 0;
      end
      frame.re[tap] = LOOP_AMPLITUDE;
      queue_cir(frame);
      frames_sent++;
    end
  endtask

  always @(posedge clk) begin
    if (loop_watch) begin
      loop_input_at[cycle % 64] = -1;
      if (chan0_valid && chan0_ready && chan0_tag == 0) begin
        loop_input_at[cycle % 64] = loop_inputs;
        loop_inputs++;
      end
      if (sym0_valid && sym0_ready && sym0_tag == 0) begin
        longint input_index;
        input_index = loop_input_at[(cycle - LANE_LATENCY) % 64];
        if (input_index < 0) loop_unmatched++;
        if (loop_outputs % SYMBOL_LENGTH == 0 && windows_seen < LOOP_UPDATES) begin
          window_output[windows_seen] = loop_outputs;
          if (windows_seen == 0) symbol_first_input = input_index + 2 * loop_start_tap;
          windows_seen++;
        end
        while (windows_seen > 0 && symbols_seen < LOOP_UPDATES &&
               input_index >= symbol_first_input + longint'(SYMBOL_INPUTS) * symbols_seen) begin
          symbol_output[symbols_seen] = loop_outputs;
          symbols_seen++;
        end
        loop_outputs++;
        send_loop_frames();
      end
    end
  end

  // Tag 0 pauses from the end of each CIR frame until the lane checker's
  // step window has passed, so that the update lands where no sample can
  // tell when the lane took it. Symbols are counted in inputs, so the pause
  // moves nothing.
  bit loop_feed = 0;

  always @(posedge clk)
    if (loop_feed && lane0_driver.bursts.size() < 3 && !(engine.cir_busy && engine.cir_index >= BINS - 16) &&
        cycle > engine.cir_previous_last + 64)
      add_burst(0, 0, 1);

  function void loop_fail(string message);
    errors++;
    $error("loop: %s", message);
  endfunction

  task automatic loop_phase(int start_tap);
    int firsts [$];
    string arrivals;
    int low;
    int high;
    set_loop(LOOP_CIR_CFG, LOOP_KP, LOOP_KI);
    loop_start_tap = start_tap;
    loop_inputs = 0;
    loop_outputs = 0;
    loop_unmatched = 0;
    foreach (loop_input_at[n]) loop_input_at[n] = -1;
    windows_seen = 0;
    symbols_seen = 0;
    frames_sent = 0;
    loop_left = -1;
    loop_watch = 1;
    loop_feed = 1;

    // First arrival after each update
    for (int k = 0; k < LOOP_UPDATES && loop_left < 0; k++) begin
      bit [31:0] count;
      bit [31:0] result;
      int waited;
      count = 0;
      waited = 0;
      while (loop_left < 0 && frames_sent <= k) @(posedge clk);
      engine.wait_sent();
      while (loop_left < 0 && count != k + 1 && waited < BINS) begin
        wait_cycles(16);
        waited += 16;
        reg_read(cir_count_address(0), count);
      end
      if (loop_left >= 0) break;
      if (count != k + 1) begin
        report($sformatf("CIR_COUNT[0] is %0d %0d cycles after frame %0d was sent", count, waited, k));
        break;
      end
      reg_read(cir_result_address(0), result);
      firsts.push_back(int'(result[7:0]));
      if (result[7:0] != loop_tap[k])
        report($sformatf("CIR_RESULT[0] first arrival %0d after frame %0d, its impulse was at tap %0d", result[7:0],
                         k, loop_tap[k]));
    end
    loop_watch = 0;

    arrivals = "";
    foreach (firsts[n]) arrivals = {arrivals, $sformatf(" %0d", firsts[n])};
    $display("cycle %0d: loop from tap %0d, first arrivals%s", cycle, start_tap, arrivals);
    if (loop_unmatched != 0)
      report($sformatf("%0d outputs of tag 0 had no input %0d cycles before them", loop_unmatched, LANE_LATENCY));

    // Never further out than the start, nor past the target by more than the tolerance
    low = start_tap < LOOP_TARGET ? start_tap : LOOP_TARGET - LOOP_TOLERANCE;
    high = start_tap > LOOP_TARGET ? start_tap : LOOP_TARGET + LOOP_TOLERANCE;
    if (loop_left >= 0)
      loop_fail($sformatf("from tap %0d the impulse left the taps in window %0d (tap %0d)", start_tap, loop_left,
                          loop_tap[loop_left]));
    foreach (firsts[n])
      if (firsts[n] < low || firsts[n] > high) begin
        loop_fail($sformatf("from tap %0d the first arrival after update %0d is %0d, outside %0d to %0d", start_tap,
                            n + 1, firsts[n], low, high));
        break;
      end
    if (firsts.size() == LOOP_UPDATES && (firsts[$] < LOOP_TARGET - LOOP_TOLERANCE ||
                                          firsts[$] > LOOP_TARGET + LOOP_TOLERANCE))
      loop_fail($sformatf("from tap %0d the first arrival after %0d updates is %0d, target %0d within %0d", start_tap,
                          LOOP_UPDATES, firsts[$], LOOP_TARGET, LOOP_TOLERANCE));
    if (firsts.size() != LOOP_UPDATES && loop_left < 0)
      loop_fail($sformatf("from tap %0d only %0d of %0d loop updates were read", start_tap, firsts.size(),
                          LOOP_UPDATES));

    loop_feed = 0;
    drain_lanes();
    engine.cir_queue.delete();
    engine.wait_sent();
    drain_checks();
  endtask

  // The loop phases follow the cir test in its run, since the bench holds twelve runs at most.
  task automatic test_loop();
    watchdog = cycle + 340000;
    core_reset(8);
    wait_ready();
    wait_cycles(4);
    loop_phase(42);

    // Second phase from a core reset, ten taps early
    core_reset(8);
    wait_ready();
    wait_cycles(4);
    loop_phase(22);
    check_cir_accounts();
    report_latency();
  endtask

  // CORE RESET
  // Reset placed with both lanes mid-burst, the PRS and CIR inputs mid-frame
  // and a strip frame half sent, on a rising edge of axi_clk so that it ends
  // on one as well.
  task automatic place_reset(bit need_strip);
    int waited;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (lane0_driver.position > 4 && lane0_driver.bursts.size() > 0 && lane0_driver.bursts[0].length - lane0_driver.position > 8 &&
          lane1_driver.position > 4 && lane1_driver.bursts.size() > 0 && lane1_driver.bursts[0].length - lane1_driver.position > 8 &&
          engine.prs_busy && engine.prs_index > 100 && engine.prs_index < 1900 &&
          engine.cir_busy && engine.cir_index > 100 && engine.cir_index < 1900 &&
          (!need_strip || (engine.strip_count > 500 && engine.strip_count < 1500)))
        break;
      waited++;
      if (waited > 40000) begin
        report("no cycle found to place the core reset");
        break;
      end
    end
  endtask

  task automatic first_access_after_reset(bit write);
    int resp;
    bit [31:0] data;
    axi_acquire();
    if (write) axi.write(ADDR_IRQ_ENABLE, 32'h00000005, 4'hF, resp);
    else axi.read(ADDR_ID, data, resp);
    axi_release();
    if (resp != OKAY) report($sformatf("first access after the core reset: %s", response_name(resp)));
    if (!write && data != ID_VALUE) report($sformatf("ID read 0x%08h after the core reset", data));
    if (write) irq_enable_value = 32'h5;
    $display("cycle %0d: core readies rose %0d %0d %0d %0d cycles after rst_n, AXI readies %0d", cycle,
             ready_delay[0], ready_delay[1], ready_delay[2], ready_delay[3], axi_ready_delay);
    if (!axi_ready_seen || axi_ready_delay > 524 || axi_ready_delay < 512)
      report($sformatf("AXI readies rose %0d cycles after rst_n, expected 512 to 524", axi_ready_delay));
  endtask

  task automatic test_core_reset();
    int tags [$];
    watchdog = 150000;
    start_up();
    write_all_freqs(0, 2);
    write_all_freqs(1, 4);
    write_step(3, 32'h80200000);
    write_step(25, 32'h7FE00000);
    reg_write(ADDR_NULL_CFG, 32'h00302043);
    for (int tag = 0; tag < TAGS; tag++) tags.push_back(tag);
    traffic(0, tags, '{64, 40});
    traffic(1, tags, '{40, 64});
    for (int n = 0; n < 4; n++) queue_prs(prs_frame(2 + 7 * n, offset_of(2 + 7 * n, n), 5000, n));
    for (int n = 0; n < 14; n++) queue_cir(cir_frame((n * 3) % ENSEMBLES, 32, -1, 0, 15000, 0));

    // First reset with a write waiting at its end
    place_reset(1);
    core_reset(8);
    first_access_after_reset(1);
    wait_ready();
    reg_expect(ADDR_LANE0_NOSTART, 1, 32'hFFFFFFFF, "after a reset mid-burst");
    reg_expect(ADDR_LANE1_NOSTART, 1, 32'hFFFFFFFF, "after a reset mid-burst");
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFFFFFF, "after a core reset");
    reg_expect(ADDR_NULL_CFG, NULL_CFG_RESET, 32'hFFFFFFFF, "after a core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFFFFFF, "written in the first cycle");
    reg_expect(step_address(3), STEP_RESET, 32'hFFFFFFFF, "after a core reset");
    reg_expect(freq_address(1, 4), 0, 32'hFFFFFFFF, "after a core reset");
    reg_expect(ADDR_PRS_DROP, 0, 32'hFFFFFFFF, "after a core reset");
    for (int n = 0; n < 3; n++) queue_prs(prs_frame(5 + 9 * n, offset_of(5 + 9 * n, n), 5000, 10 + n));
    wait_cycles(9000);

    // Second reset with a read waiting at its end
    place_reset(0);
    core_reset(8);
    first_access_after_reset(0);
    wait_ready();
    for (int n = 0; n < 2; n++) queue_prs(prs_frame(8 + 9 * n, offset_of(8 + 9 * n, n), 5000, 20 + n));
    wait_cycles(6000);
    stop_traffic();
    drain_lanes();
    engine.cir_queue.delete();
    wait_fft_idle();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    if (prs_taken == 0) report("no PRS frame was stripped after the resets");
    check_prs_accounts(0);
    if (reset_checks < 12) report($sformatf("only %0d ready rises measured after three resets", reset_checks));
    report_latency();
  endtask

  // AXI RESET
  int core_ready_low = 0;
  bit watch_core_ready = 0;

  always @(posedge clk)
    if (watch_core_ready && (!chan0_ready || !chan1_ready || !fft_prs_ready)) core_ready_low++;

  task automatic check_configuration(string note);
    reg_expect(ADDR_CTRL, ctrl_value, 32'hFFFFFFFF, note);
    reg_expect(ADDR_IRQ_ENABLE, irq_enable_value, 32'h1F, note);
    reg_expect(ADDR_NULL_CFG, null_cfg_value, 32'h0FFFFFFF, note);
    reg_expect(ADDR_CIR_CFG, cir_cfg_value, 32'h000FFFFF, note);
    reg_expect(ADDR_PI_KP, pi_kp_value, 32'h0000FFFF, note);
    reg_expect(ADDR_PI_KI, pi_ki_value, 32'h0000FFFF, note);
  endtask

  task automatic axi_reset(int length = 8);
    #(DRIVE_DELAY);
    axi_aresetn = 0;
    wait_cycles(length);
    #(DRIVE_DELAY);
    axi_aresetn = 1;
  endtask

  task automatic test_axi_reset();
    longint asserted;
    int resp;
    bit [31:0] data;
    int tags [$];
    watchdog = 100000;
    start_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    irq_enable_value = 32'h5;
    set_null_cfg(32'h00502053);
    set_loop(32'h00022850, 32'h00001800, 32'h00000180);
    write_all_freqs(0, 17);
    write_all_freqs(1, 19);
    write_step(4, 32'h80300000);
    write_step(30, 32'h7FD00000);
    for (int tag = 0; tag < TAGS; tag += 2) tags.push_back(tag);
    traffic(0, tags, '{64, 20});
    traffic(1, tags, '{32});
    // Frames for the odd tags, which carry no samples, so that the loop can move their steps.
    for (int n = 0; n < 10; n++) queue_cir(cir_frame(2 * (n % 9) + 1 + (n % 2) * TAGS, 40 + n % 5, 29, 65, 17000, 0));
    queue_prs(prs_frame(12, offset_of(12, 1), 5000, 1));
    wait_cycles(3000);

    // Read outstanding at the reset, read in the first cycle after it
    watch_core_ready = 1;
    axi_acquire();
    fork
      axi.read(ADDR_NULL_CFG, data, resp);
      begin
        @(axi.accepted);
        @(posedge clk);
        asserted = cycle;
        #(DRIVE_DELAY);
        axi_aresetn = 0;
      end
    join
    if (resp != ABORTED) report($sformatf("read outstanding at the AXI reset ended with %s", response_name(resp)));
    while (cycle < asserted + 8) @(posedge clk);
    #(DRIVE_DELAY);
    axi_aresetn = 1;
    axi.read(ADDR_CTRL, data, resp);
    axi_release();
    if (resp != OKAY || data != ctrl_value)
      report($sformatf("CTRL read in the first cycle after the AXI reset: %s, 0x%08h", response_name(resp), data));
    wait_cycles(20);
    watch_core_ready = 0;
    if (core_ready_low != 0) report($sformatf("core readies fell for %0d cycles around the AXI reset", core_ready_low));
    check_configuration("after the AXI reset");
    for (int tag = 0; tag < TAGS; tag += 3)
      reg_expect(freq_address(tag % 2, tag), freq_value[tag % 2][tag], 32'hFFFFFFFF, "after the AXI reset");
    reg_expect(step_address(4), 32'h80300000, 32'hFFFFFFFF, "after the AXI reset");

    // A write outstanding at the reset lands whole or not at all
    axi_acquire();
    fork
      axi.write(ADDR_NULL_CFG, 32'h00642053, 4'hF, resp);
      begin
        @(axi.accepted);
        repeat (3) @(posedge clk);
        axi_reset(8);
      end
    join
    axi_release();
    if (resp != ABORTED) report($sformatf("write outstanding at the AXI reset ended with %s", response_name(resp)));
    reg_read(ADDR_NULL_CFG, data);
    if (data != 32'h00642053 && data != null_cfg_value)
      report($sformatf("NULL_CFG 0x%08h after a write cut by the AXI reset", data));
    null_cfg_value = data;
    wait_cycles(6000);
    stop_traffic();
    drain_lanes();
    wait_fft_idle();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    check_configuration("at the end");
    if (axi.unexpected_responses != 0) report("responses came for accesses cut by the AXI reset");
    check_prs_accounts(0);
    report_latency();
  endtask

  // BRIDGE RESETS
  // One access to NULL_CFG with a reset asserted k cycles after the access was
  // taken, rst_n for which = 0, axi_aresetn for 1 and both for 2. The next
  // access starts in the first cycle after the reset ends.
  int cases_done = 0;
  bit [31:0] snapshot [6] = '{32'h0000000F, 32'h00000006, 32'h00000000, 32'h00012345, 32'h00001234, 32'h00000042};
  bit [15:0] snapshot_address [6] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NULL_CFG, ADDR_CIR_CFG, ADDR_PI_KP, ADDR_PI_KI};

  task automatic restore_snapshot(bit [31:0] null_cfg);
    snapshot[2] = null_cfg;
    for (int n = 0; n < 6; n++) reg_write(snapshot_address[n], snapshot[n]);
    ctrl_value = snapshot[0];
    null_cfg_value = null_cfg;
  endtask

  // The access after the reset differs from the cut one, so that a stale
  // response shows: a write of PI_KI after a cut write, a read of ID after a
  // cut read.
  task automatic next_access(bit write, bit [31:0] value, output bit [31:0] data, output int resp);
    data = 0;
    if (write) axi.write(ADDR_PI_KI, value, 4'hF, resp);
    else axi.read(ADDR_ID, data, resp);
  endtask

  task automatic bridge_case(bit write, int which, int k, bit [31:0] value);
    int resp;
    int next_resp;
    int after_resp;
    bit [31:0] next_value;
    bit [31:0] next_data;
    bit [31:0] data;
    bit [31:0] after;
    bit [31:0] previous;
    longint asserted;
    longint done_cycle;
    longint offered_cycle;
    bit first_done;
    bit second_done;
    bit outstanding;
    int expected;
    string access;
    string reset_name;
    string name;
    access = write ? "write" : "read";
    reset_name = which == 0 ? "rst_n" : which == 1 ? "axi_aresetn" : "both resets";
    name = $sformatf("%s with %s asserted %0d cycles after it was taken", access, reset_name, k);
    previous = null_cfg_value;
    next_value = 32'h00000100 | 32'(k) | (32'(which) << 8) | (32'(cases_done) << 4);
    first_done = 0;
    second_done = 0;
    done_cycle = -1;
    asserted = -1;
    axi_acquire();
    fork
      begin
        if (write) axi.write(ADDR_NULL_CFG, value, 4'hF, resp);
        else axi.read(ADDR_NULL_CFG, data, resp);
        if (resp >= 0) begin
          done_cycle = axi.response_cycle;
          offered_cycle = axi.response_valid_cycle;
        end
        first_done = 1;
      end
      begin
        @(axi.accepted);
        repeat (k) @(posedge clk);
        asserted = cycle;
        #(DRIVE_DELAY);
        if (which != 1) rst_n = 0;
        if (which != 0) axi_aresetn = 0;
        @(posedge clk);
        if (which != 1) begin
          engine.watch_ready = 0;
          reset_expectations();
          checks.delete();
          clear_fft_bookkeeping();
          flush_fft_inputs();
        end
        while (cycle < asserted + 8) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1;
        axi_aresetn = 1;
        if (first_done) begin
          next_access(write, next_value, next_data, next_resp);
          second_done = 1;
        end
      end
    join
    if (!second_done) next_access(write, next_value, next_data, next_resp);
    axi.read(ADDR_NULL_CFG, after, after_resp);
    axi_release();

    // A response seen at an axi_clk edge rose at the one before, two clk cycles
    // earlier. One that was up before the reset fell has been given already.
    // The AXI side sees a core reset through its level synchronizer, at the second
    // axi_clk edge after rst_n falls (at most 4 clk cycles later). A response that
    // rises on the first or second of those edges may still be the core's own; one
    // that rises later must be SLVERR.
    outstanding = done_cycle < 0 || offered_cycle - 2 > asserted;
    if (!outstanding) expected = OKAY;
    else if (which == 0) expected = SLVERR;
    else expected = ABORTED;
    if (which == 0 && outstanding && done_cycle >= 0 && offered_cycle - 2 - 4 <= asserted && resp == OKAY)
      expected = OKAY;
    if (resp != expected)
      report($sformatf("%s: %s, expected %s", name, response_name(resp), response_name(expected)));
    if (next_resp != OKAY)
      report($sformatf("%s: the next access got %s", name, response_name(next_resp)));
    if (!write && next_data != ID_VALUE)
      report($sformatf("%s: the ID read after the reset gave 0x%08h", name, next_data));
    if (after_resp != OKAY)
      report($sformatf("%s: the NULL_CFG read after the reset got %s", name, response_name(after_resp)));
    if (which == 1) begin
      if (!(after == previous || (write && after == value)) || (write && !outstanding && after != value))
        report($sformatf("%s: NULL_CFG 0x%08h, was 0x%08h, written 0x%08h", name, after, previous, value));
    end else begin
      if (!(after == NULL_CFG_RESET || (write && after == value)))
        report($sformatf("%s: NULL_CFG 0x%08h after the core reset, written 0x%08h", name, after, value));
    end
    null_cfg_value = after;

    // Nothing else may have changed
    if (write) snapshot[5] = next_value;
    for (int n = 0; n < 6; n++) begin
      bit [31:0] expect_value;
      if (n == 2) continue;
      expect_value = snapshot[n];
      if (which != 1 && !(write && n == 5)) begin
        case (n)
          0: expect_value = CTRL_RESET;
          1: expect_value = 0;
          3: expect_value = CIR_CFG_RESET;
          4: expect_value = PI_KP_RESET;
          default: expect_value = PI_KI_RESET;
        endcase
      end
      reg_expect(snapshot_address[n], expect_value, 32'hFFFFFFFF, name);
    end
    if (which != 1) begin
      wait_ready();
      restore_snapshot(after);
    end
    cases_done++;
  endtask

  // A FREQ access waits for the lane's state macro. An AXI reset cuts it
  // k cycles after it was taken, and a read of NULL_CFG follows at once. That
  // read must get its own response, also when the lane finishes the cut
  // access late. The write stores the value already held, so that the lane
  // checker need not know whether it landed.
  task automatic unit_cut_case(bit write, int tag, int k, ref int cut);
    int resp;
    int next_resp;
    bit [31:0] data;
    bit [31:0] after;
    bit first_done;
    bit second_done;
    string name;
    name = $sformatf("FREQ[0][%0d] %s with axi_aresetn asserted %0d cycles after it was taken", tag,
                     write ? "write" : "read", k);
    first_done = 0;
    second_done = 0;
    after = 0;
    axi_acquire();
    fork
      begin
        if (write) axi.write(freq_address(0, tag), freq_value[0][tag], 4'hF, resp);
        else axi.read(freq_address(0, tag), data, resp);
        first_done = 1;
      end
      begin
        @(axi.accepted);
        repeat (k) @(posedge clk);
        #(DRIVE_DELAY);
        axi_aresetn = 0;
        wait_cycles(8);
        #(DRIVE_DELAY);
        axi_aresetn = 1;
        if (first_done) begin
          axi.read(ADDR_NULL_CFG, after, next_resp);
          second_done = 1;
        end
      end
    join
    if (!second_done) axi.read(ADDR_NULL_CFG, after, next_resp);
    axi_release();
    if (resp == ABORTED) cut++;
    else if (resp != OKAY) report($sformatf("%s: %s", name, response_name(resp)));
    else if (!write && data != freq_value[0][tag]) report($sformatf("%s: read 0x%08h", name, data));
    if (next_resp != OKAY || after != null_cfg_value)
      report($sformatf("%s: the next read of NULL_CFG got %s, 0x%08h, expected 0x%08h", name,
                       response_name(next_resp), after, null_cfg_value));
  endtask

  bit close_pairs = 0;

  task automatic test_bridge_resets();
    int resp;
    bit [31:0] data;
    int write_span;
    int read_span;
    int cases;
    watchdog = 200000;
    start_up(8);
    restore_snapshot(32'h00402043);

    axi_acquire();
    axi.write(ADDR_NULL_CFG, 32'h00401043, 4'hF, resp);
    write_span = int'(axi.response_valid_cycle - axi.accept_cycle);
    axi.read(ADDR_NULL_CFG, data, resp);
    read_span = int'(axi.response_valid_cycle - axi.accept_cycle);
    axi_release();
    null_cfg_value = 32'h00401043;
    $display("cycle %0d: bridge write takes %0d cycles to its response, read %0d", cycle, write_span, read_span);

    // Every offset of the assertion from the acceptance edge through the
    // response, for each reset alone and both together
    cases = 0;
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k <= write_span + 12; k++) begin
        bridge_case(1, which, k, 32'h00000053 | (32'(cases) << 8) | (32'(cases + 7) << 16));
        cases++;
      end
      for (int k = 0; k <= read_span + 12; k++) begin
        bridge_case(0, which, k, 0);
        cases++;
      end
    end
    $display("cycle %0d: %0d bridge reset cases", cycle, cases);

    // FREQ accesses while lane 0 swaps. Tags 9 and 2 start 5 cycles after
    // the burst before them, so that their first sample waits for the port
    // and holds back the FREQ access of its own tag. Each such pair is
    // followed by a pause of 40 cycles, because a lane that breaks the
    // spacing rule on every burst was seen to hold those accesses back for
    // good.
    write_all_freqs(0, 37);
    close_pairs = 1;
    fork
      while (close_pairs) begin
        if (lane0_driver.bursts.size() < 4) begin
          add_burst(0, 4, 2, 1, 40);
          add_burst(0, 9, 1, 1, 5);
          add_burst(0, 13, 1, 1, 40);
          add_burst(0, 2, 2, 1, 5);
        end
        @(posedge clk);
      end
    join_none
    wait_cycles(100);
    begin
      int shortest;
      int longest;
      shortest = 1000;
      longest = 0;
      for (int n = 0; n < 24; n++) begin
        int span;
        reg_read(freq_address(0, n % 2 ? 9 : 2), data);
        span = int'(axi.response_valid_cycle - axi.accept_cycle);
        if (span < shortest) shortest = span;
        if (span > longest) longest = span;
        wait_cycles(n % 7);
      end
      $display("cycle %0d: FREQ reads take %0d to %0d cycles to their response while lane 0 swaps", cycle, shortest,
               longest);
    end
    cases = 0;
    begin
      int cut;
      cut = 0;
      for (int n = 0; n < 96; n++) begin
        unit_cut_case(n % 2, n % 3 == 0 ? 4 : n % 3 == 1 ? 9 : 2, n < 24 ? n / 4 : 2 + n % 5, cut);
        cases++;
        wait_cycles(n % 5);
      end
      $display("cycle %0d: %0d FREQ accesses cut by an AXI reset in %0d cases", cycle, cut, cases);
    end
    close_pairs = 0;
    stop_traffic();
    drain_lanes();
    for (int tag = 0; tag < TAGS; tag++)
      reg_expect(freq_address(0, tag), freq_value[0][tag], 32'hFFFFFFFF, "after the cut FREQ accesses");
    if (axi.unexpected_responses != 0) report("responses came for accesses cut by a reset");
  endtask

  // REGISTERS
  function automatic int map_response(bit [15:0] address);
    bit [15:0] word;
    word = address & 16'hFFFC;
    if (word <= ADDR_CIR_DROP) return OKAY;
    if (word >= 16'h0100 && word < 16'h0100 + 4 * ENSEMBLES) return OKAY;
    if (word >= 16'h0200 && word < 16'h0200 + 4 * ENSEMBLES) return OKAY;
    if (word >= 16'h0300 && word < 16'h0300 + 4 * ENSEMBLES) return OKAY;
    if (word >= 16'h0400 && word < 16'h0400 + 4 * ENSEMBLES) return OKAY;
    if (word >= 16'h1000 && word < 16'h1000 + 16'h0100 * LANES && (word & 16'h00FF) < 4 * TAGS) return OKAY;
    return DECERR;
  endfunction

  task automatic test_registers();
    bit [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    bit [15:0] rw_address [6] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NULL_CFG, ADDR_CIR_CFG, ADDR_PI_KP, ADDR_PI_KI};
    bit [31:0] rw_mask [6] = '{32'hF, 32'h1F, 32'h0FFFFFFF, 32'h000FFFFF, 32'hFFFF, 32'hFFFF};
    bit [31:0] rw_reset [6];
    bit [31:0] steps [8] = '{32'h00000000, 32'hFFFFFFFF, 32'h7F000000, 32'h81000000, 32'h7EFFFFFF, 32'h81000001,
                             32'h80ABCDEF, 32'h7F123456};
    bit [3:0] strobes [8] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0111, 4'b1110};
    bit [15:0] unmapped [26] = '{16'h003C, 16'h0040, 16'h0080, 16'h00FC, 16'h0198, 16'h01FC, 16'h0298, 16'h02FC,
                                 16'h0398, 16'h03FC, 16'h0498, 16'h04FC, 16'h0500, 16'h0FFC, 16'h104C, 16'h10FC,
                                 16'h114C, 16'h11FC, 16'h1200, 16'h1300, 16'h13FC, 16'h1400, 16'h2000, 16'h4000,
                                 16'h8000, 16'hFFFC};
    bit [15:0] read_only [6] = '{ADDR_ID, ADDR_LANE0_DROP, ADDR_LANE1_NOSTART, ADDR_PRS_DROP, ADDR_PRS_SKIP,
                                 ADDR_CIR_DROP};
    bit [31:0] data;
    int resp;
    int drops [2];
    int nostarts [2];
    fft_frame frame;
    fft_frame estimate_frame;
    watchdog = 200000;
    rw_reset = '{CTRL_RESET, 0, NULL_CFG_RESET, CIR_CFG_RESET, PI_KP_RESET, PI_KI_RESET};
    start_up();
    axi.response_wait = 3;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    foreach (rw_address[n]) reg_expect(rw_address[n], rw_reset[n], 32'hFFFFFFFF, "reset value");
    for (bit [15:0] a = ADDR_IRQ_STATUS; a <= ADDR_CIR_DROP; a += 4)
      if (a != ADDR_IRQ_ENABLE && (a < ADDR_NULL_CFG || a > ADDR_PI_KI)) reg_expect(a, 0, 32'hFFFFFFFF, "reset value");
    for (int e = 0; e < ENSEMBLES; e++) begin
      reg_expect(prs_result_address(e), 0, 32'hFFFFFFFF, "reset value");
      reg_expect(step_address(e), STEP_RESET, 32'hFFFFFFFF, "reset value");
      reg_expect(cir_result_address(e), 0, 32'hFFFFFFFF, "reset value");
      reg_expect(cir_count_address(e), 0, 32'hFFFFFFFF, "reset value");
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < TAGS; tag++) reg_expect(freq_address(lane, tag), 0, 32'hFFFFFFFF, "reset value");

    // Address bits [1:0] are ignored
    reg_expect(16'h0001, ID_VALUE, 32'hFFFFFFFF, "at 0x0001");
    reg_expect(16'h0003, ID_VALUE, 32'hFFFFFFFF, "at 0x0003");
    reg_write(16'h0006, 32'h0000000B);
    reg_expect(ADDR_CTRL, 32'h0000000B, 32'hFFFFFFFF, "written at 0x0006");
    reg_write(16'h0005, CTRL_RESET);

    // Read-write fields
    foreach (rw_address[n]) begin
      foreach (patterns[p]) begin
        reg_write(rw_address[n], patterns[p]);
        reg_expect(rw_address[n], patterns[p], rw_mask[n], "read back");
      end
      reg_write(rw_address[n], rw_reset[n]);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000001F, 32'hFFFFFFFF, "after a write of ones");
    reg_write(ADDR_IRQ_ENABLE, 0);

    // STEP clamping, and a value of its own in every STEP and FREQ
    foreach (steps[n]) begin
      write_step((n * 5) % ENSEMBLES, steps[n]);
      reg_expect(step_address((n * 5) % ENSEMBLES), clamp_step(steps[n]), 32'hFFFFFFFF, "clamped");
    end
    for (int e = 0; e < ENSEMBLES; e++) write_step(e, 32'h7F000000 + 32'h000D0000 * e + 32'h1234);
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < TAGS; tag++) write_freq(lane, tag, 32'h9E3779B9 * (lane * TAGS + tag + 1));
    for (int e = 0; e < ENSEMBLES; e++) reg_expect(step_address(e), step_value[e], 32'hFFFFFFFF, "read back");
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < TAGS; tag++)
        reg_expect(freq_address(lane, tag), freq_value[lane][tag], 32'hFFFFFFFF, "read back");

    // Read-only registers ignore writes
    foreach (read_only[n]) begin
      reg_read(read_only[n], data);
      reg_write(read_only[n], ~data);
      reg_expect(read_only[n], data, 32'hFFFFFFFF, "after a write to a read-only register");
    end
    reg_write(prs_result_address(0), 32'hFFFFFFFF);
    reg_expect(prs_result_address(0), 0, 32'hFFFFFFFF, "after a write to a read-only register");
    reg_write(prs_result_address(37), 32'hFFFFFFFF);
    reg_expect(prs_result_address(37), 0, 32'hFFFFFFFF, "after a write to a read-only register");
    reg_write(cir_result_address(0), 32'hFFFFFFFF);
    reg_expect(cir_result_address(0), 0, 32'hFFFFFFFF, "after a write to a read-only register");
    reg_write(cir_count_address(37), 32'hFFFFFFFF);
    reg_expect(cir_count_address(37), 0, 32'hFFFFFFFF, "after a write to a read-only register");

    // Partial writes change nothing
    foreach (strobes[n]) begin
      reg_write(ADDR_NULL_CFG, 32'hFFFFFFFF, SLVERR, strobes[n]);
      reg_write(ADDR_PI_KP, 32'h0000FFFF, SLVERR, strobes[n]);
      reg_write(ADDR_CTRL, 32'h00000000, SLVERR, strobes[n]);
      reg_write(step_address(7), 32'h81000000, SLVERR, strobes[n]);
      reg_write(freq_address(1, 4), 32'h00000000, SLVERR, strobes[n]);
    end
    reg_expect(ADDR_NULL_CFG, NULL_CFG_RESET, 32'hFFFFFFFF, "after partial writes");
    reg_expect(ADDR_PI_KP, PI_KP_RESET, 32'hFFFFFFFF, "after partial writes");
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFFFFFF, "after partial writes");
    reg_expect(step_address(7), step_value[7], 32'hFFFFFFFF, "after partial writes");
    reg_expect(freq_address(1, 4), freq_value[1][4], 32'hFFFFFFFF, "after partial writes");

    // Unmapped addresses and absent ensembles
    foreach (unmapped[n]) begin
      reg_read(unmapped[n], data, DECERR);
      reg_write(unmapped[n], 32'h12345678, DECERR);
    end
    for (int a = 0; a < 16'h0500; a += 4) reg_read(16'(a), data, map_response(16'(a)));
    for (int a = 16'h1000; a < 16'h1300; a += 4) reg_read(16'(a), data, map_response(16'(a)));
    reg_expect(ADDR_NULL_CFG, NULL_CFG_RESET, 32'hFFFFFFFF, "after writes to unmapped addresses");

    // A write and a read offered together, the write first
    axi_acquire();
    fork
      axi.write(ADDR_NULL_CFG, 32'h00503043, 4'hF, resp);
      axi.read(ADDR_NULL_CFG, data, resp);
    join
    axi_release();
    if (data != 32'h00503043) report($sformatf("read offered with a write returned 0x%08h, not the written value", data));
    set_null_cfg(NULL_CFG_RESET);

    // Interrupts
    frame = prs_frame(40, 0, 5000, 1);
    queue_prs(frame);
    engine.wait_sent();
    wait_cycles(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'hFFFFFFFF, "after a PRS drop");
    if (axi_irq !== 0) report("axi_irq high with IRQ_ENABLE clear");
    queue_cir(cir_frame(50, 40, -1, 0, 9000, 0));
    engine.wait_sent();
    wait_cycles(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h6, 32'hFFFFFFFF, "after a CIR drop");
    estimate_frame = prs_frame(7, offset_of(7, 3), 5000, 2);
    queue_prs(estimate_frame);
    wait_fft_idle();
    wait_cycles(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h7, 32'hFFFFFFFF, "after a PRS estimate");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h7, 32'hFFFFFFFF, "after writing zeros");
    if (axi_irq !== 0) report("axi_irq high with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (axi_irq !== 1) report("axi_irq low with IRQ_STATUS[0] enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (axi_irq !== 0) report("axi_irq high after IRQ_STATUS[0] was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    wait_cycles(8);
    if (axi_irq !== 1) report("axi_irq low with IRQ_STATUS[2:1] enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    wait_cycles(8);
    if (axi_irq !== 1) report("axi_irq low with IRQ_STATUS[2] still set");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    wait_cycles(8);
    if (axi_irq !== 0) report("axi_irq high after every IRQ_STATUS bit was cleared");
    reg_expect(ADDR_IRQ_STATUS, 0, 32'hFFFFFFFF, "after clearing");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_IRQ_STATUS, 0, 32'hFFFFFFFF, "after a write of ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h18);
    wait_cycles(8);
    if (axi_irq !== 0) report("axi_irq high with IRQ_ENABLE[4:3] set and no null found");
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    reg_expect(ADDR_PRS_DROP, 1, 32'hFFFFFFFF, "PRS_DROP");
    reg_expect(ADDR_CIR_DROP, 1, 32'hFFFFFFFF, "CIR_DROP");

    // Dropped tags and bursts started without chanN_start
    drops = '{0, 0};
    nostarts = '{0, 0};
    for (int n = 0; n < 13; n++) begin
      add_burst(0, 2 + n % 3, 6);
      add_burst(0, TAGS + n, 1, 0);
      add_burst(0, 2 + n % 3, 5, 0);
      drops[0]++;
      add_burst(1, 8, 4);
      add_burst(1, TAGS + n, n == 12 ? 5 : 1, 0);
      drops[1] += n == 12 ? 5 : 1;
      add_burst(1, 9 + n % 2, 3, n % 3 != 0);
      if (n % 3 == 0) nostarts[1]++;
    end
    add_burst(0, 6, 10, 0);
    add_burst(0, 6, 10, 1);
    add_burst(0, 7, 4, 0);
    add_burst(0, 8, 4, 0);
    nostarts[0] += 3;
    add_burst(1, TAGS, 1, 1);
    drops[1]++;
    drain_lanes();
    reg_expect(ADDR_LANE0_DROP, 32'(drops[0]), 32'hFFFFFFFF, "LANE0_DROP");
    reg_expect(ADDR_LANE1_DROP, 32'(drops[1]), 32'hFFFFFFFF, "LANE1_DROP");
    reg_expect(ADDR_LANE0_NOSTART, 32'(nostarts[0]), 32'hFFFFFFFF, "LANE0_NOSTART");
    reg_expect(ADDR_LANE1_NOSTART, 32'(nostarts[1]), 32'hFFFFFFFF, "LANE1_NOSTART");
    if (lane0_score.nostart_since_reset != nostarts[0] || lane1_score.nostart_since_reset != nostarts[1] ||
        lane0_score.dropped_since_reset != drops[0] || lane1_score.dropped_since_reset != drops[1])
      report("the lane checkers count drops and bursts without start otherwise than planned");

    // Single-sample bursts back to back, so that burst starts wait in the
    // input register and the skid buffer while the swaps run late
    for (int n = 0; n < 60; n++) begin
      add_burst(0, (n * 7) % TAGS, 1 + (n % 5 == 4), n % 3 != 1, 1);
      add_burst(1, (n * 5 + 2) % TAGS, 1 + (n % 4 == 3), n % 3 != 2, 1);
      if (n % 9 == 4) begin
        add_burst(0, TAGS + n % 13, 1, 0, 1);
        add_burst(1, TAGS + 1 + n % 11, 2, 1, 1);
      end
    end
    drain_lanes();
    check_lane_counters("after bursts through the skid buffer");

    // Disabled units refuse macro accesses
    set_ctrl(32'h0000000E);
    wait_cycles(4);
    if (chan0_ready !== 0) report("chan0_ready high with lane 0 disabled");
    reg_write(freq_address(0, 2), 32'h55555555, SLVERR);
    reg_read(freq_address(0, 2), data, SLVERR);
    write_freq(1, 2, 32'h66666666);
    set_ctrl(32'h0000000F);
    reg_expect(freq_address(0, 2), freq_value[0][2], 32'hFFFFFFFF, "after a write to a disabled lane");
    set_ctrl(32'h00000007);
    reg_write(step_address(3), 32'h80777777, SLVERR);
    reg_read(step_address(3), data, SLVERR);
    reg_read(cir_result_address(3), data, SLVERR);
    reg_read(cir_count_address(36), data, SLVERR);
    reg_write(cir_result_address(3), 32'h12345678);
    reg_write(cir_count_address(36), 32'h12345678);
    reg_read(cir_result_address(38), data, DECERR);
    reg_read(cir_count_address(38), data, DECERR);
    set_ctrl(32'h0000000F);
    reg_expect(step_address(3), step_value[3], 32'hFFFFFFFF, "after a write with the impulse unit disabled");
    reg_expect(cir_result_address(3), 0, 32'hFFFFFFFF, "after a write with the impulse unit disabled");
    reg_expect(cir_count_address(36), 0, 32'hFFFFFFFF, "after a write with the impulse unit disabled");
    set_ctrl(32'h0000000B);
    reg_read(prs_result_address(7), data, SLVERR);
    reg_write(prs_result_address(7), 32'h12345678);
    set_ctrl(32'h0000000F);
    reg_expect(prs_result_address(7), estimate_frame.result_word, 32'hFFFFFFFF, "after a write with the phase reference disabled");
    axi.response_wait = 0;
    report_latency(0);
  endtask

  // UNIT ENABLES AND TEST MODE
  // While a unit is stopped its input keeps offering a value, which must not
  // be taken. A lane checker skips the cycles in which its lane is stopped,
  // so that the delay of the outputs in flight is not taken for latency.
  int paused_offers = 0;
  int paused_takes = 0;

  always @(posedge clk) begin
    case (paused)
      0: begin
        paused_offers += chan0_valid;
        paused_takes += chan0_valid && chan0_ready;
      end
      1: begin
        paused_offers += chan1_valid;
        paused_takes += chan1_valid && chan1_ready;
      end
      2: begin
        paused_offers += fft_prs_valid;
        paused_takes += fft_prs_valid && fft_prs_ready;
      end
      3: begin
        paused_offers += fft_cir_valid;
        paused_takes += fft_cir_valid && fft_cir_ready;
      end
      default: ;
    endcase
  end

  task automatic pause_unit(int unit, int length);
    checks_held = 1;
    while (check_busy) @(posedge clk);
    if (unit >= 2) engine.watch_ready = 0;
    set_ctrl(ctrl_value & ~(32'h1 << unit));
    paused_offers = 0;
    paused_takes = 0;
    paused = unit;
    wait_cycles(length);
    paused = -1;
    if (paused_offers < length / 2)
      report($sformatf("unit %0d stopped with a value offered in only %0d of %0d cycles", unit, paused_offers,
                       length));
    if (paused_takes != 0) report($sformatf("unit %0d took %0d values while stopped in CTRL", unit, paused_takes));
    set_ctrl(ctrl_value | (32'h1 << unit));
    if (unit >= 2) engine.watch_ready = 1;
    checks_held = 0;
  endtask

  // UNIT STOPPED WITH AN OFFER HELD
  // The receiver holds its ready low with an output offered, the unit's CTRL
  // bit is cleared, and the ready is raised for one cycle at an offset from
  // the acceptance of that write, so that the clear meets every cycle of the
  // transfer. The offer must stay, unchanged, until it is taken, and the unit
  // must stop on that edge and show nothing more until it is enabled again.
  int hidden_offers = 0;
  bit watch_hidden = 0;
  int stop_cases = 0;

  function automatic logic unit_offer(int unit);
    return unit == 0 ? sym0_valid : unit == 1 ? sym1_valid : fft_strip_valid;
  endfunction

  function automatic logic unit_ready(int unit);
    return unit == 0 ? sym0_ready : unit == 1 ? sym1_ready : fft_strip_ready;
  endfunction

  always @(posedge clk)
    if (watch_hidden && paused >= 0 && paused <= 2 && unit_offer(paused)) hidden_offers++;

  task automatic hold_receiver(int unit, bit held);
    if (unit < 2) begin
      sym_grant[unit] = 0;
      sym_mode[unit] = held ? READY_HELD : READY_HIGH;
    end else begin
      engine.strip_grant = 0;
      engine.strip_mode = held ? engine.STRIP_HELD : engine.STRIP_HIGH;
    end
  endtask

  task automatic grant_receiver(int unit);
    if (unit < 2) sym_grant[unit] = 1;
    else engine.strip_grant = 1;
  endtask

  task automatic stop_with_offer(int unit, int offset);
    int waited;
    int resp;
    bit [31:0] value;
    checks_held = 1;
    while (check_busy) @(posedge clk);
    if (unit == 2) engine.watch_ready = 0;
    #(DRIVE_DELAY);
    hold_receiver(unit, 1);
    waited = 0;
    while (!unit_offer(unit) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) report($sformatf("unit %0d made no offer to hold", unit));
    wait_cycles(3);

    // CTRL cleared with the ready raised once at the offset
    value = ctrl_value & ~(32'h1 << unit);
    axi_acquire();
    fork
      axi.write(ADDR_CTRL, value, 4'hF, resp);
      begin
        @(axi.accepted);
        wait_cycles(offset);
        #(DRIVE_DELAY);
        grant_receiver(unit);
      end
    join
    axi_release();
    if (resp != OKAY) report($sformatf("CTRL write stopping unit %0d: %s", unit, response_name(resp)));
    ctrl_value = value;
    wait_cycles(3);

    // A unit that still offers runs until the offer is taken.
    if (unit_offer(unit)) begin
      #(DRIVE_DELAY);
      grant_receiver(unit);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!(unit_offer(unit) && unit_ready(unit)) && waited < 8);
      if (waited >= 8) report($sformatf("unit %0d withdrew its offer when the ready rose (offset %0d)", unit, offset));
    end
    #(DRIVE_DELAY);
    paused_offers = 0;
    paused_takes = 0;
    hidden_offers = 0;
    paused = unit;
    hold_receiver(unit, 0);
    watch_hidden = 1;
    wait_cycles(40);
    watch_hidden = 0;
    if (hidden_offers != 0)
      report($sformatf("unit %0d showed an offer for %0d cycles after it stopped (offset %0d)", unit, hidden_offers,
                       offset));
    if (paused_takes != 0)
      report($sformatf("unit %0d took %0d values after it stopped (offset %0d)", unit, paused_takes, offset));
    paused = -1;
    set_ctrl(ctrl_value | (32'h1 << unit));
    if (unit == 2) engine.watch_ready = 1;
    checks_held = 0;
    stop_cases++;
    wait_cycles(20 + offset % 4);
  endtask

  // LANE STOPPED AT EVERY OFFSET FROM A BURST START
  // A one-sample burst start is taken and the lane stopped a chosen number of
  // cycles later, with the next burst start held at the input until a second
  // CTRL write enables the lane. Every output of the restart must leave exactly
  // LANE_LATENCY cycles after its input. The sample before the stop is of a
  // tag whose next sample completes no output, so that nothing waits across the
  // stop and the lane checker measures the outputs of the restart as well.
  localparam int LAST_STOP_OFFSET = 24;
  localparam int BURST_SPACING = 18;
  localparam int STOP_WAIT = 64;

  // No loop update reaches these tags in this test, so the phase tracker knows their step.
  localparam int STOP_TAGS [5] = '{6, 9, 13, 16, 18};

  longint burst_edge [2] = '{-1, -1};      // latest burst start taken
  int burst_live [2] = '{-1, -1};
  bit stop_armed [2] = '{0, 0};            // next chanN_ready low is the stop
  bit stopped [2] = '{0, 0};
  longint stop_edge [2];                   // last edge with chanN_ready high
  longint stop_burst [2];                  // burst start that the stop met
  int stop_delay [2] = '{7, 7};            // from stopping write to stop_edge
  int stop_hits [2][2][LAST_STOP_OFFSET + 1];
  int stop_beyond [2] = '{0, 0};
  int stop_rounds [2] = '{0, 0};
  int stop_primes [2] = '{0, 0};
  int restart_outputs [2] = '{0, 0};
  int restart_late [2] = '{0, 0};

  task automatic watch_stop(int lane, logic in_valid, logic in_ready, logic [4:0] in_tag, logic out_valid,
                            logic out_ready, logic [4:0] out_tag);
    // Burst starts
    if (in_valid && in_ready && in_tag < TAGS && int'(in_tag) != burst_live[lane]) begin
      burst_edge[lane] = cycle;
      burst_live[lane] = int'(in_tag);
    end

    // Stop until the enabling write
    if (stop_armed[lane] && !in_ready) begin
      stop_armed[lane] = 0;
      stopped[lane] = 1;
      stop_edge[lane] = cycle - 1;
      stop_burst[lane] = burst_edge[lane];
    end
    if (stopped[lane]) begin
      if (in_ready) report($sformatf("chan%0d_ready high with lane %0d stopped", lane, lane));
      if (out_valid) report($sformatf("sym%0d_valid high with lane %0d stopped", lane, lane));
      if (restart_edge[lane] >= 0 && cycle >= restart_edge[lane]) stopped[lane] = 0;
    end

    // Outputs of the restart
    if (out_valid && out_ready && completion_watch[lane]) begin
      completion_t head;
      if (completions[lane].size() == 0) begin
        report($sformatf("lane %0d: output of tag %0d with no input recorded that completes it", lane, out_tag));
      end else begin
        head = completions[lane].pop_front();
        if (head.tag != int'(out_tag)) begin
          report($sformatf("lane %0d: output of tag %0d where the input at cycle %0d completes one of tag %0d", lane,
                           out_tag, head.accepted, head.tag));
        end else if (head.after_restart) begin
          restart_outputs[lane]++;
          if (cycle - head.accepted != LANE_LATENCY) begin
            restart_late[lane]++;
            report($sformatf("lane %0d: output of tag %0d left %0d cycles after its input at cycle %0d, taken after the restart, expected %0d",
                             lane, out_tag, cycle - head.accepted, head.accepted, LANE_LATENCY));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_live = '{-1, -1};
    end else begin
      watch_stop(0, chan0_valid, chan0_ready, chan0_tag, sym0_valid, sym0_ready, sym0_tag);
      watch_stop(1, chan1_valid, chan1_ready, chan1_tag, sym1_valid, sym1_ready, sym1_tag);
    end
  end

  // Next sample completes no output
  function automatic bit quiet_next(int lane, int tag);
    bit [32:0] sum;
    sum = {1'b0, phase_mu[lane][tag]} + {1'b0, phase_step[lane][tag]};
    return !sum[32];
  endfunction

  // Burst with an output, ending quiet
  function automatic int quiet_length(int lane, int tag, int shortest);
    for (int length = shortest; length < shortest + 4; length++) begin
      bit [31:0] mu;
      bit [32:0] sum;
      int outputs;
      mu = phase_mu[lane][tag];
      outputs = 0;
      for (int n = 0; n <= length; n++) begin
        sum = {1'b0, mu} + {1'b0, phase_step[lane][tag]};
        mu = sum[31:0];
        if (n < length) outputs += sum[32];
      end
      if (outputs > 0 && !sum[32]) return length;
    end
    return -1;
  endfunction

  function automatic logic offers_start(int lane, int tag);
    if (lane == 0) return chan0_valid && chan0_tag == tag && chan0_start;
    return chan1_valid && chan1_tag == tag && chan1_start;
  endfunction

  function automatic int latency_checks_of(int lane);
    return lane == 0 ? lane0_score.latency_checks : lane1_score.latency_checks;
  endfunction

  // Outputs left and checked
  task automatic settle_lane(int lane);
    int waited;
    if (lane == 0) lane0_driver.wait_idle();
    else lane1_driver.wait_idle();
    waited = 0;
    while (completions[lane].size() > 0 && waited < STOP_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (completions[lane].size() > 0)
      report($sformatf("lane %0d: %0d outputs still owed %0d cycles after the last input", lane,
                       completions[lane].size(), STOP_WAIT));
    completions[lane].delete();
    wait_cycles(8);
  endtask

  // One more quiet tag
  task automatic prime_stop_tag(int lane);
    for (int n = 0; n < $size(STOP_TAGS); n++) begin
      int tag;
      tag = STOP_TAGS[n];
      if (!quiet_next(lane, tag) && tag != burst_live[lane]) begin
        add_burst(lane, tag, quiet_length(lane, tag, 1));
        settle_lane(lane);
        stop_primes[lane]++;
        return;
      end
    end
    report($sformatf("stimulus: no tag of lane %0d left to make quiet", lane));
  endtask

  // Quiet tag for a stop
  task automatic quiet_tag(input int lane, input int round, input int excluded, output int chosen);
    chosen = -1;
    for (int attempt = 0; attempt < 3 && chosen < 0; attempt++) begin
      for (int n = 0; n < $size(STOP_TAGS); n++) begin
        int tag;
        tag = STOP_TAGS[(n + round) % $size(STOP_TAGS)];
        if (chosen < 0 && quiet_next(lane, tag) && tag != burst_live[lane] && tag != excluded) chosen = tag;
      end
      if (chosen < 0) prime_stop_tag(lane);
    end
    if (chosen < 0) report($sformatf("stimulus: lane %0d has no quiet tag for a stop", lane));
  endtask

  // Lead samples of NULL_TAG, a one-sample burst start of stop_tag and, with drops set,
  // offset dropped samples, with the lane stopped offset cycles after that burst start.
  // seen is the offset found at the ports, or -1.
  task automatic stop_and_restart(input int lane, input int lead, input int stop_tag, input bit start_flag,
                                  input bit drops, input int offset, input int next_tag, input int next_length,
                                  input int hold, output int seen);
    longint axi_edge;
    longint write_edge;
    longint start_edge;
    longint enable_edge;
    longint accepted;
    int waited;
    restart_edge[lane] = -1;

    // Burst start, then the stopping write
    @(posedge axi_clk);
    axi_edge = cycle;
    write_edge = axi_edge + 4;
    while (write_edge + stop_delay[lane] - offset - lead < axi_edge + 4) write_edge += 2;
    start_edge = write_edge + stop_delay[lane] - offset;
    stop_armed[lane] = 1;
    fork
      begin
        do @(posedge clk); while (cycle < start_edge - lead - 2);
        #(DRIVE_DELAY);
        if (lead > 0) add_burst(lane, NULL_TAG, lead);
        add_burst(lane, stop_tag, 1, start_flag);
        if (drops && offset > 0) add_burst(lane, TAGS + offset % 13, offset, 0);
        add_burst(lane, next_tag, next_length, 1, offset + 3 > BURST_SPACING ? offset + 3 : BURST_SPACING);
      end
      write_at(write_edge, ADDR_CTRL, ctrl_value & ~(32'h1 << lane), accepted);
    join
    ctrl_value = ctrl_value & ~(32'h1 << lane);

    // Stop seen at the ports
    waited = 0;
    while (stop_armed[lane] && waited < STOP_WAIT) begin
      @(posedge clk);
      waited++;
    end
    seen = -1;
    if (stop_armed[lane]) begin
      stop_armed[lane] = 0;
      stop_edge[lane] = cycle;
      report($sformatf("lane %0d: chan%0d_ready still high %0d cycles after the CTRL write that stops it", lane, lane,
                       STOP_WAIT));
    end else if (stop_edge[lane] < accepted) begin
      report($sformatf("lane %0d: chan%0d_ready fell after cycle %0d, before the CTRL write accepted at %0d", lane,
                       lane, stop_edge[lane], accepted));
    end else begin
      stop_delay[lane] = int'(stop_edge[lane] - accepted);
      seen = int'(stop_edge[lane] - stop_burst[lane]);
    end

    // The lane checker skips the stop, as outputs of inputs before it may wait through it.
    #(DRIVE_DELAY);
    paused = lane;

    // Enabling write, burst start held
    enable_edge = accepted + 2 * ((stop_edge[lane] + hold - accepted + 1) / 2);
    restart_edge[lane] = enable_edge;
    while (cycle < enable_edge - 2) @(posedge clk);
    if (!offers_start(lane, next_tag))
      report($sformatf("stimulus: lane %0d stopped at offset %0d with no burst start of tag %0d offered", lane, seen,
                       next_tag));
    paused = -1;
    write_at(enable_edge, ADDR_CTRL, ctrl_value | (32'h1 << lane), accepted);
    ctrl_value = ctrl_value | (32'h1 << lane);
    stopped[lane] = 0;
    settle_lane(lane);
    restart_edge[lane] = -1;
  endtask

  // Nothing waits across these stops, so the lane checker must measure every output of the restart.
  task automatic stop_round(int lane, int pass, int offset, int round);
    int stop_tag;
    int next_tag;
    int measured;
    int outputs;
    int seen;
    quiet_tag(lane, round, -1, stop_tag);
    if (stop_tag < 0) return;
    next_tag = STOP_TAGS[(2 * round + 1) % $size(STOP_TAGS)];
    if (next_tag == stop_tag) next_tag = STOP_TAGS[(2 * round + 2) % $size(STOP_TAGS)];
    measured = latency_checks_of(lane);
    outputs = restart_outputs[lane];

    stop_and_restart(lane, 0, stop_tag, pass == 0, (offset + pass) % 2 == 0, offset, next_tag,
                     quiet_length(lane, next_tag, 1 + round % 3), 24 + 9 * ((offset + pass) % 5), seen);

    outputs = restart_outputs[lane] - outputs;
    measured = latency_checks_of(lane) - measured;
    if (outputs == 0)
      report($sformatf("stimulus: no output on lane %0d after the restart at offset %0d", lane, seen));
    if (measured != outputs)
      report($sformatf("lane %0d: the lane checker measured %0d of the %0d outputs after the restart at offset %0d",
                       lane, measured, outputs, seen));
    if (seen > LAST_STOP_OFFSET) stop_beyond[lane]++;
    else if (seen >= 0) stop_hits[lane][pass][seen]++;
    stop_rounds[lane]++;
  endtask

  // Pass 0 takes the burst starts with chanN_start high, pass 1 with it low.
  task automatic stop_sweep(int lane);
    checks_held = 1;
    while (check_busy) @(posedge clk);
    completions[lane].delete();
    completion_watch[lane] = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset <= LAST_STOP_OFFSET; offset++)
        stop_round(lane, pass, offset, pass * (LAST_STOP_OFFSET + 1) + offset);
    completion_watch[lane] = 0;
    checks_held = 0;

    // Offsets covered
    for (int pass = 0; pass < 2; pass++) begin
      string missed;
      missed = "";
      for (int offset = 0; offset <= LAST_STOP_OFFSET; offset++)
        if (stop_hits[lane][pass][offset] == 0) missed = {missed, $sformatf(" %0d", offset)};
      if (missed != "")
        report($sformatf("lane %0d: no stop at offsets%s from a burst start with chan%0d_start %s", lane, missed, lane,
                         pass == 0 ? "high" : "low"));
    end
    drain_lanes();
    check_lane_counters($sformatf("after the stops of lane %0d", lane));
    $display("cycle %0d: lane %0d stopped in %0d rounds, offsets 0 to %0d from a burst start each hit with chan%0d_start high and low (%0d beyond), %0d cycles after the CTRL write; %0d outputs after the restarts, %0d late; %0d tags made quiet",
             cycle, lane, stop_rounds[lane], LAST_STOP_OFFSET, lane, stop_beyond[lane], stop_delay[lane],
             restart_outputs[lane], restart_late[lane], stop_primes[lane]);
  endtask

  // NULL FOUND WHILE A STOPPED LANE RUNS ON
  // A null closes about 14 cycles after input 127 of a chunk. A one-sample burst
  // start right after that input keeps the lane's clock running through its swap,
  // so a stop up to 12 cycles later meets the null while the lane runs on, and
  // the null must still set the lane's IRQ_STATUS bit.
  localparam int LAST_NULL_OFFSET = 14;

  // Burst closing a 64-output block
  function automatic int block_length(int lane, int tag);
    bit [31:0] mu;
    bit [32:0] sum;
    longint outputs;
    mu = phase_mu[lane][tag];
    outputs = output_count[lane][tag];
    for (int length = 0; length <= 4 * 64; length++) begin
      sum = {1'b0, mu} + {1'b0, phase_step[lane][tag]};
      if (outputs % 64 == 0 && !sum[32]) return length;
      mu = sum[31:0];
      outputs += sum[32];
    end
    return -1;
  endfunction

  // Dip of the next chunk
  task automatic place_chunk_dip(int lane);
    if (lane == 0) begin
      lane0_driver.dip_first[NULL_TAG] = lane0_driver.sample_count[NULL_TAG] + CHUNK / 2 - 2;
      lane0_driver.dip_last[NULL_TAG] = lane0_driver.sample_count[NULL_TAG] + CHUNK - 3;
    end else begin
      lane1_driver.dip_first[NULL_TAG] = lane1_driver.sample_count[NULL_TAG] + CHUNK / 2 - 2;
      lane1_driver.dip_last[NULL_TAG] = lane1_driver.sample_count[NULL_TAG] + CHUNK - 3;
    end
    chunk_samples[lane] = 0;
  endtask

  task automatic null_stop_rounds(int lane);
    int bit_index;
    int length;
    int nulls;
    int stop_tag;
    int seen;
    int found;
    int set_count;
    int rounds;
    int outputs;
    int late;
    real amplitude;
    bit [31:0] status;
    bit_index = IRQ_LANE0_NULL + lane;
    set_count = 0;
    rounds = 0;
    checks_held = 1;
    while (check_busy) @(posedge clk);
    set_null_cfg(CHUNK_NULL_CFG);
    amplitude = lane == 0 ? lane0_driver.amplitude[NULL_TAG] : lane1_driver.amplitude[NULL_TAG];
    if (lane == 0) begin
      lane0_driver.amplitude[NULL_TAG] = 12000.0;
      lane0_driver.dip_scale[NULL_TAG] = 0.0;
    end else begin
      lane1_driver.amplitude[NULL_TAG] = 12000.0;
      lane1_driver.dip_scale[NULL_TAG] = 0.0;
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);

    // Block alignment and first chunk
    length = block_length(lane, NULL_TAG);
    if (length < 0) report($sformatf("stimulus: no burst of tag %0d on lane %0d closes a block", NULL_TAG, lane));
    if (length > 0) begin
      add_burst(lane, NULL_TAG, length);
      settle_lane(lane);
    end
    place_chunk_dip(lane);
    nulls = model_nulls(lane);
    add_burst(lane, NULL_TAG, CHUNK);
    settle_lane(lane);
    if (model_nulls(lane) != nulls)
      report($sformatf("stimulus: the model found a null in the first chunk of lane %0d", lane));
    reg_expect(ADDR_IRQ_STATUS, 0, 32'h1 << bit_index, "after a chunk with no null");

    // Stops around each null
    outputs = restart_outputs[lane];
    late = restart_late[lane];
    completions[lane].delete();
    completion_watch[lane] = 1;
    for (int offset = 0; offset <= LAST_NULL_OFFSET; offset += 2) begin
      quiet_tag(lane, offset, NULL_TAG, stop_tag);
      if (stop_tag < 0) break;
      place_chunk_dip(lane);
      nulls = model_nulls(lane);
      stop_and_restart(lane, CHUNK / 2, stop_tag, 1, 0, offset, NULL_TAG, CHUNK / 2, 30, seen);
      found = model_nulls(lane) - nulls;
      reg_read(ADDR_IRQ_STATUS, status);
      if (found != 1 || model_null_accept(lane) != chunk_closing[lane]) begin
        report($sformatf("stimulus: the model found %0d nulls in a chunk of lane %0d, the latest after input %0d, not %0d",
                         found, lane, model_null_accept(lane), chunk_closing[lane]));
      end else if (!status[bit_index]) begin
        report($sformatf("lane %0d: the null closed by input 127 at cycle %0d, with a stop at offset %0d from the burst start after it, left IRQ_STATUS[%0d] clear",
                         lane, chunk_closing[lane], seen, bit_index));
      end else begin
        set_count++;
      end
      rounds++;
      reg_write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
    end
    completion_watch[lane] = 0;

    // Lane settings restored
    if (lane == 0) begin
      lane0_driver.amplitude[NULL_TAG] = amplitude;
      lane0_driver.dip_first[NULL_TAG] = -1;
      lane0_driver.dip_last[NULL_TAG] = -1;
      lane0_driver.dip_scale[NULL_TAG] = 1.0;
    end else begin
      lane1_driver.amplitude[NULL_TAG] = amplitude;
      lane1_driver.dip_first[NULL_TAG] = -1;
      lane1_driver.dip_last[NULL_TAG] = -1;
      lane1_driver.dip_scale[NULL_TAG] = 1.0;
    end
    set_null_cfg(NULL_CFG_RESET);
    checks_held = 0;
    check_lane_counters($sformatf("after the null stops of lane %0d", lane));
    $display("cycle %0d: lane %0d stopped at offsets 0 to %0d from a burst start right after the input that closes a null: %0d of %0d nulls set IRQ_STATUS[%0d]; %0d outputs after the restarts, %0d late",
             cycle, lane, LAST_NULL_OFFSET, set_count, rounds, bit_index, restart_outputs[lane] - outputs,
             restart_late[lane] - late);
  endtask

  task automatic test_units();
    int tags [$];
    int functional [4];
    int functional_axi;
    bit [31:0] data;
    watchdog = 120000;
    start_up();
    for (int n = 0; n < 4; n++) functional[n] = ready_delay[n];
    functional_axi = axi_ready_delay;
    write_all_freqs(0, 21);
    write_all_freqs(1, 23);
    set_loop(32'h00032838, 32'h00001000, 32'h00000100);
    quiet_cir = 1;
    for (int tag = 0; tag < TAGS; tag++) tags.push_back(tag);

    // Every unit stopped with a value offered, then started again
    traffic(0, tags, '{64, 24});
    traffic(1, tags, '{40, 64});
    queue_prs(prs_frame(9, offset_of(9, 5), 5000, 4));
    queue_cir(cir_frame(4, 36, 30, 60, 16000, 0));
    queue_cir(cir_frame(23, 29, -1, 0, 15000, 0));
    queue_cir(cir_frame(30, 40, 33, 50, 17000, 0));
    wait_cycles(300);
    pause_unit(0, 150);
    pause_unit(1, 150);
    while (!(engine.prs_busy && engine.prs_index > 700)) @(posedge clk);
    pause_unit(2, 300);
    while (!(engine.cir_busy && engine.cir_frame_now.ens == 23 && engine.cir_index > 120)) @(posedge clk);
    pause_unit(3, 300);
    while (!(engine.cir_busy && engine.cir_frame_now.ens == 30 && engine.cir_index > 1500)) @(posedge clk);
    pause_unit(3, 200);
    engine.wait_sent();
    stop_traffic();
    drain_lanes();
    wait_fft_idle();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    if (prs_taken != 1) report($sformatf("%0d PRS frames stripped after a pause, expected 1", prs_taken));
    check_loop_results("after the pauses");
    check_prs_accounts(0);
    check_cir_accounts();
    check_lane_counters("after the pauses");

    // Lanes and the strip port stopped with an offer held
    traffic(0, tags, '{24, 64});
    traffic(1, tags, '{64, 40});
    queue_prs(prs_frame(14, offset_of(14, 2), 5000, 6));
    wait_cycles(200);
    for (int offset = 0; offset < 16; offset++) begin
      stop_with_offer(0, offset);
      stop_with_offer(1, offset);
    end
    while (!fft_strip_valid) @(posedge clk);
    wait_cycles(100);
    for (int offset = 0; offset < 16; offset++) stop_with_offer(2, offset);
    stop_traffic();
    drain_lanes();
    wait_fft_idle();
    drain_checks();
    if (prs_taken != 2) report($sformatf("%0d PRS frames stripped after the stops, expected 2", prs_taken));
    check_prs_accounts(0);
    $display("cycle %0d: %0d stops with an offer held", cycle, stop_cases);

    // Stops at every swap offset
    for (int lane = 0; lane < 2; lane++) stop_sweep(lane);
    for (int lane = 0; lane < 2; lane++) null_stop_rounds(lane);
    if (lane0_score.spacing_violations != 0 || lane1_score.spacing_violations != 0)
      report("bench broke the burst spacing rule");

    // Test mode bypasses the reset synchronizers, so every reset acts at
    // once and the core readies rise two cycles sooner.
    #(DRIVE_DELAY);
    test_mode = 1;
    @(posedge axi_clk);
    core_reset(8, 1);
    wait_ready();
    wait_cycles(2);
    for (int n = 0; n < 4; n++)
      if (ready_delay[n] != functional[n] - 2)
        report($sformatf("ready %0d rose %0d cycles after rst_n in test mode, %0d in functional mode", n,
                         ready_delay[n], functional[n]));
    wait_cycles(20);
    if (!axi_ready_seen || axi_ready_delay > 524)
      report($sformatf("AXI readies rose %0d cycles after rst_n in test mode", axi_ready_delay));
    $display("cycle %0d: readies rose %0d %0d %0d %0d cycles after rst_n in test mode, AXI %0d; functional %0d %0d %0d %0d, AXI %0d",
             cycle, ready_delay[0], ready_delay[1], ready_delay[2], ready_delay[3], axi_ready_delay, functional[0],
             functional[1], functional[2], functional[3], functional_axi);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "in test mode");
    set_null_cfg(32'h00301843);
    reg_expect(ADDR_NULL_CFG, 32'h00301843, 32'hFFFFFFFF, "in test mode");
    write_all_freqs(0, 31);
    write_freq(1, 3, 32'h01234567);
    write_step(3, 32'h80300000);
    write_step(TAGS + 3, 32'h7FD00000);
    reg_expect(freq_address(0, 5), freq_value[0][5], 32'hFFFFFFFF, "in test mode");
    reg_expect(step_address(TAGS + 3), 32'h7FD00000, 32'hFFFFFFFF, "in test mode");
    traffic(0, '{3, 5, 8}, '{32});
    traffic(1, '{3, 4}, '{48});
    queue_cir(cir_frame(3, 40, -1, 0, 15000, 0));
    wait_cycles(1000);

    // An AXI reset in test mode, and an access at once after it
    axi_reset(8);
    reg_expect(ADDR_NULL_CFG, 32'h00301843, 32'hFFFFFFFF, "after an AXI reset in test mode");
    engine.wait_sent();
    stop_traffic();
    drain_lanes();
    wait_cycles(cir_check_delay + 200);
    drain_checks();
    check_loop_results("in test mode");
    check_cir_accounts();
    check_lane_counters("in test mode");
    report_latency();
  endtask

  // MAIN

  // Every bench variable is set before the test, since gate-level runs start
  // them from random values.
  task automatic clear_bench_state();
    for (int lane = 0; lane < 2; lane++)
      for (int tag = 0; tag < TAGS; tag++) begin
        phase_seen[lane][tag] = 0;
        high_residual[lane][tag] = 0;
        phase_mu[lane][tag] = 0;
        output_count[lane][tag] = 0;
        null_found[lane][tag] = 0;
        null_index[lane][tag] = -1;
        frame_marks[lane] = 0;
        deferred[lane][tag] = 0;
        deferred_step[lane][tag] = 0;
        quiet_until[lane][tag] = 0;
      end
    for (int e = 0; e < ENSEMBLES; e++) begin
      prior_step[e] = STEP_RESET;
      prior_result[e] = 0;
      prior_count[e] = 0;
      prior_until[e] = -1;
      estimated[e] = 0;
      strip_start[e] = -1;
      taken_last[e] = -1;
      starved[e] = 0;
      armed[e] = NO;
      holds_result[e] = NO;
    end
    for (int n = 0; n < 4; n++) begin
      ready_delay[n] = -1;
      ready_seen[n] = 0;
    end
    axi_ready_delay = -1;
    axi_ready_seen = 0;
    lanes_paused = 0;
    align_watch = 0;
    chunk_samples = '{0, 0};
    chunk_outputs = '{0, 0};
    start_parity = -1;
    align_last = '{-1000, -1000};
    completion_watch = '{0, 0};
    restart_edge = '{-1, -1};
    completions[0].delete();
    completions[1].delete();
    burst_edge = '{-1, -1};
    burst_live = '{-1, -1};
    stop_armed = '{0, 0};
    stopped = '{0, 0};
    stop_delay = '{7, 7};
    stop_beyond = '{0, 0};
    stop_rounds = '{0, 0};
    stop_primes = '{0, 0};
    restart_outputs = '{0, 0};
    restart_late = '{0, 0};
    for (int lane = 0; lane < 2; lane++)
      for (int pass = 0; pass < 2; pass++)
        for (int offset = 0; offset <= LAST_STOP_OFFSET; offset++) stop_hits[lane][pass][offset] = 0;
    reset_expectations();
  endtask

  initial begin
    clear_bench_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "lanes": test_lanes();
      "backpressure": test_backpressure();
      "owner_writes": test_owner_writes();
      "null": test_null();
      "prs": test_prs();
      "cir": begin
        test_cir();
        test_loop();
      end
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "bridge_resets": test_bridge_resets();
      "registers": test_registers();
      "units": test_units();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      finish_run();
    end
  end

  task automatic finish_run();
    int total;
    void'(lane0_score.final_check());
    void'(lane1_score.final_check());
    fft_score.summary();
    fft_score.summarized = 1;
    if (engine.prs_refused != 0)
      report($sformatf("fft_prs_ready was low for %0d cycles with a value offered", engine.prs_refused));
    if (engine.cir_refused_rested != 0)
      report($sformatf("fft_cir_ready was low for %0d cycles in frames sent after 4096 idle cycles",
                       engine.cir_refused_rested));
    if (axi.freq_accesses > 0)
      $display("cycle %0d: %0d FREQ accesses answered, the slowest in %0d axi_clk cycles (limit %0d)", cycle,
               axi.freq_accesses, axi.freq_longest, axi.freq_limit);
    total = errors + axi.errors + engine.errors + lane0_score.errors + lane1_score.errors + fft_score.errors;
    $display("cycle %0d: bench %0d errors, axi %0d, fft engine %0d, lanes %0d and %0d, fft link %0d", cycle,
             errors, axi.errors, engine.errors, lane0_score.errors, lane1_score.errors, fft_score.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask
endmodule
