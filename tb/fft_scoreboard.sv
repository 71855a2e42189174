// Scoreboard of the FFT link and the step updates against the phase-reference and impulse models.
module automatic fft_scoreboard #(
  parameter int LANES = 2,
  parameter int READ_SLACK = 1024,         // cycles in which a STEP read may still return the previous step
  parameter int UPDATE_SLACK = 1024,       // cycles with the lane's step_ready high before an update is overdue
  parameter int REPORT_LIMIT = 20
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic prs_valid,
  input logic prs_ready,
  input logic [15:0] prs_re,
  input logic [15:0] prs_im,
  input logic [5:0] prs_ens,
  input logic prs_last,
  input logic strip_valid,
  input logic strip_ready,
  input logic [15:0] strip_re,
  input logic [15:0] strip_im,
  input logic [5:0] strip_ens,
  input logic strip_last,
  input logic cir_valid,
  input logic cir_ready,
  input logic [15:0] cir_re,
  input logic [15:0] cir_im,
  input logic [5:0] cir_ens,
  input logic cir_last,
  input logic step0_valid,
  input logic step0_ready,
  input logic [4:0] step0_tag,
  input logic [31:0] step0_value,
  input logic step1_valid,
  input logic step1_ready,
  input logic [4:0] step1_tag,
  input logic [31:0] step1_value,
  output int errors,
  output int strip_frames_checked,
  output int step_updates_checked,
  output int cycles
);
  import outhaul_model_pkg::*;

  localparam int ENSEMBLES = TAGS * LANES;

  // FRAMING
  // After a reset every input discards values up to and including the next last.
  class frame_collector;
    bit discarding;
    int count;
    int ens;
    int re [BINS];
    int im [BINS];

    function new();
      restart();
    endfunction

    function void restart();
      discarding = 1;
      count = 0;
    endfunction

    // 1 when a good frame is complete, 2 when a frame is dropped, else 0
    function int take(int value_re, int value_im, int value_ens, bit last);
      if (discarding) begin
        if (last)
          discarding = 0;
        return 0;
      end
      if (count == 0)
        ens = value_ens;
      if (count < BINS) begin
        re[count] = value_re;
        im[count] = value_im;
      end
      count++;
      if (!last)
        return 0;
      take = (count == BINS && ens < ENSEMBLES) ? 1 : 2;
      count = 0;
    endfunction
  endclass

  class prs_expectation;
    int ens;
    int arrival;
    int offset;
    bit [31:0] result;
    int expected_re [BINS];
    int expected_im [BINS];
    int first_bad;                         // first strip bin that differs, -1 while none
  endclass

  class step_queue;
    bit [31:0] values [$];
    longint marks [$];                     // lane's ready count when the value was expected
    bit [31:0] current;
    bit [31:0] previous;
    int changed;
  endclass

  // STATE
  phase_ref_model phase_ref;
  impulse_model impulse;
  frame_collector prs_frames_in;
  frame_collector cir_frames_in;
  prs_expectation pending [$];
  prs_expectation strip_candidates [$];
  step_queue steps [ENSEMBLES];
  bit [31:0] result_of [ENSEMBLES];
  int strip_count;
  int strip_frame_ens;
  bit strip_ens_reported;
  int prs_frames;
  int prs_frames_dropped;
  int prs_not_taken;
  int cir_frames;
  int cir_frames_dropped;
  int step_updates_replaced;
  longint ready_count [2];
  bit in_reset;
  bit summarized;

  initial begin
    errors = 0;
    strip_frames_checked = 0;
    step_updates_checked = 0;
    cycles = 0;
    prs_frames = 0;
    prs_frames_dropped = 0;
    prs_not_taken = 0;
    cir_frames = 0;
    cir_frames_dropped = 0;
    step_updates_replaced = 0;
    ready_count[0] = 0;
    ready_count[1] = 0;
    phase_ref = new();
    impulse = new(LANES);
    prs_frames_in = new();
    cir_frames_in = new();
    in_reset = 0;
    summarized = 0;
    restart();
  end

  final
    if (!summarized)
      summary();

  // REPORTING
  function void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("fft link: %s", text);
  endfunction

  function void summary();
    $display("fft scoreboard: %0d strip frames checked, %0d step updates checked (%0d replaced), %0d errors, PRS frames %0d good, %0d dropped at input, %0d not taken, CIR frames %0d good, %0d dropped, %0d cycles",
             strip_frames_checked, step_updates_checked, step_updates_replaced, errors, prs_frames,
             prs_frames_dropped, prs_not_taken, cir_frames, cir_frames_dropped, cycles);
  endfunction

  function void restart();
    impulse.reset();
    prs_frames_in.restart();
    cir_frames_in.restart();
    pending.delete();
    strip_candidates.delete();
    strip_count = 0;
    for (int e = 0; e < ENSEMBLES; e++) begin
      step_queue fresh = new();
      fresh.current = STEP_NOMINAL;
      fresh.previous = STEP_NOMINAL;
      fresh.changed = cycles;
      steps[e] = fresh;
      result_of[e] = 0;
    end
  endfunction

  // SAMPLING
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        restart();
      in_reset = 1;
    end else begin
      in_reset = 0;
      if (enable === 1'b1) begin
        if ($isunknown({prs_ready, strip_valid, cir_ready, step0_valid, step0_ready, step1_valid, step1_ready}))
          fail($sformatf("unknown handshake at cycle %0d", cycles));
        if (prs_valid === 1'b1 && prs_ready === 1'b1)
          take_prs(int'($signed(prs_re)), int'($signed(prs_im)), int'(prs_ens), prs_last);
        if (strip_valid === 1'b1 && strip_ready === 1'b1)
          take_strip(int'($signed(strip_re)), int'($signed(strip_im)), int'(strip_ens), strip_last);
        if (cir_valid === 1'b1 && cir_ready === 1'b1)
          take_cir(int'($signed(cir_re)), int'($signed(cir_im)), int'(cir_ens), cir_last);
        if (step0_valid === 1'b1 && step0_ready === 1'b1)
          check_update(0, int'(step0_tag), step0_value);
        if (step1_valid === 1'b1 && step1_ready === 1'b1)
          check_update(1, int'(step1_tag), step1_value);
        if (step0_ready === 1'b1)
          ready_count[0]++;
        if (step1_ready === 1'b1)
          ready_count[1]++;
        check_overdue();
      end
    end
    cycles <= cycles + 1;
  end

  // PHASE REFERENCE
  function void take_prs(int value_re, int value_im, int value_ens, bit last);
    prs_expectation frame;
    int status = prs_frames_in.take(value_re, value_im, value_ens, last);
    if (status == 2)
      prs_frames_dropped++;
    if (status != 1)
      return;
    prs_frames++;
    frame = new();
    frame.ens = prs_frames_in.ens;
    frame.arrival = cycles;
    frame.first_bad = -1;
    phase_ref.estimate(prs_frames_in.re, prs_frames_in.im, frame.offset, frame.result);
    phase_ref.strip(prs_frames_in.re, prs_frames_in.im, frame.offset, frame.expected_re, frame.expected_im);
    pending.push_back(frame);
  endfunction

  // Stored frames are processed in arrival order, so a strip frame belongs to a pending frame of its
  // ensemble and every frame that arrived before that one was dropped or skipped.
  function void take_strip(int value_re, int value_im, int value_ens, bit last);
    if (strip_count == 0) begin
      strip_frame_ens = value_ens;
      strip_ens_reported = 0;
      strip_candidates.delete();
      foreach (pending[n]) begin
        prs_expectation frame = pending[n];
        if (frame.ens == value_ens) begin
          frame.first_bad = -1;
          strip_candidates.push_back(frame);
        end
      end
      if (strip_candidates.size() == 0)
        fail($sformatf("strip frame of ens %0d at cycle %0d with no PRS frame of that ensemble pending",
                       value_ens, cycles));
    end else if (value_ens != strip_frame_ens && !strip_ens_reported) begin
      fail($sformatf("strip ens changes from %0d to %0d at bin %0d", strip_frame_ens, value_ens, strip_count));
      strip_ens_reported = 1;
    end

    foreach (strip_candidates[c]) begin
      prs_expectation frame = strip_candidates[c];
      if (frame.first_bad < 0 && strip_count < BINS
          && (frame.expected_re[strip_count] != value_re || frame.expected_im[strip_count] != value_im))
        frame.first_bad = strip_count;
    end
    if (last != (strip_count == BINS - 1))
      fail($sformatf("strip last %0b at bin %0d of ens %0d", last, strip_count, strip_frame_ens));
    strip_count++;
    if (last || strip_count == BINS) begin
      finish_strip();
      strip_count = 0;
    end
  endfunction

  function void finish_strip();
    prs_expectation chosen;
    prs_expectation frame;
    foreach (strip_candidates[c])
      if (chosen == null && strip_candidates[c].first_bad < 0 && strip_count == BINS)
        chosen = strip_candidates[c];
    if (chosen == null && strip_candidates.size() > 0) begin
      frame = strip_candidates[0];
      fail($sformatf("strip frame of ens %0d ending at cycle %0d: bin %0d differs, expected (%0d, %0d) for offset %0d of the frame from cycle %0d",
                     strip_frame_ens, cycles, frame.first_bad,
                     frame.first_bad >= 0 ? frame.expected_re[frame.first_bad] : 0,
                     frame.first_bad >= 0 ? frame.expected_im[frame.first_bad] : 0, frame.offset,
                     frame.arrival));
      chosen = frame;
    end else if (chosen != null) begin
      strip_frames_checked++;
    end
    if (chosen == null)
      return;
    while (pending.size() > 0) begin
      frame = pending.pop_front();
      if (frame == chosen)
        break;
      prs_not_taken++;
    end
    result_of[chosen.ens] = chosen.result;
  endfunction

  // IMPULSE UNIT
  function void take_cir(int value_re, int value_im, int value_ens, bit last);
    bit [31:0] value;
    int status = cir_frames_in.take(value_re, value_im, value_ens, last);
    if (status == 2)
      cir_frames_dropped++;
    if (status != 1)
      return;
    cir_frames++;
    if (impulse.frame(cir_frames_in.ens, cir_frames_in.re, cir_frames_in.im, value))
      expect_step(cir_frames_in.ens, value);
  endfunction

  function void expect_step(int ens, bit [31:0] value);
    step_queue queue = steps[ens];
    queue.values.push_back(value);
    queue.marks.push_back(ready_count[ens / TAGS]);
    if (value != queue.current) begin
      queue.previous = queue.current;
      queue.current = value;
      queue.changed = cycles;
    end
  endfunction

  // A newer update replaces a pending one, so earlier expected values may be skipped.
  function void check_update(int lane, int tag, bit [31:0] value);
    step_queue queue;
    int found = -1;
    if (lane >= LANES || tag >= TAGS) begin
      fail($sformatf("step update to lane %0d tag %0d", lane, tag));
      return;
    end
    queue = steps[lane * TAGS + tag];
    foreach (queue.values[n])
      if (found < 0 && queue.values[n] == value)
        found = n;
    if (found < 0) begin
      fail($sformatf("step update lane %0d tag %0d value %h at cycle %0d, expected %s", lane, tag, value,
                     cycles, queue.values.size() > 0 ? $sformatf("%h", queue.values[$]) : "none"));
      return;
    end
    for (int n = 0; n <= found; n++) begin
      void'(queue.values.pop_front());
      void'(queue.marks.pop_front());
    end
    step_updates_replaced += found;
    step_updates_checked++;
  endfunction

  function void check_overdue();
    for (int e = 0; e < ENSEMBLES; e++) begin
      step_queue queue = steps[e];
      if (queue.values.size() > 0 && ready_count[e / TAGS] - queue.marks[0] > UPDATE_SLACK) begin
        fail($sformatf("step update %h for ens %0d not sent after %0d cycles of step_ready", queue.values[0],
                       e, UPDATE_SLACK));
        void'(queue.values.pop_front());
        void'(queue.marks.pop_front());
      end
    end
  endfunction

  // BENCH CALLS
  function void set_config(bit [31:0] cir_config, bit [15:0] kp, bit [15:0] ki);
    impulse.set_config(cir_config, kp, ki);
  endfunction

  // A STEP write clamps the value, sets the step and the integrator, and is sent like a loop update.
  function void step_write(int ens, bit [31:0] value);
    if (ens < 0 || ens >= ENSEMBLES)
      return;
    impulse.set_step(ens, value);
    expect_step(ens, impulse.get_step(ens));
  endfunction

  function bit check_result(int ens, bit [31:0] word);
    if (ens < 0 || ens >= ENSEMBLES)
      return 1;
    if (word == result_of[ens])
      return 1;
    foreach (pending[n])
      if (pending[n].ens == ens && pending[n].result == word)
        return 1;
    fail($sformatf("PRS_RESULT[%0d] read %h at cycle %0d, expected %h", ens, word, cycles, result_of[ens]));
    return 0;
  endfunction

  function bit check_step_read(int ens, bit [31:0] word);
    step_queue queue;
    if (ens < 0 || ens >= ENSEMBLES)
      return 1;
    queue = steps[ens];
    if (word == queue.current || (word == queue.previous && cycles - queue.changed <= READ_SLACK))
      return 1;
    fail($sformatf("STEP[%0d] read %h at cycle %0d, expected %h", ens, word, cycles, queue.current));
    return 0;
  endfunction

  function bit [31:0] expected_result(int ens);
    return result_of[ens];
  endfunction

  function int final_check();
    for (int e = 0; e < ENSEMBLES; e++) begin
      step_queue queue = steps[e];
      if (queue.values.size() > 0)
        fail($sformatf("step update %h for ens %0d never sent", queue.values[$], e));
    end
    summary();
    summarized = 1;
    return errors;
  endfunction

endmodule
