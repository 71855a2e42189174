`timescale 1ns/1ps

module fft_engine (
  input  logic        clk,
  input  longint      clk_cycle,
  output logic        prs_valid,
  input  logic        prs_ready,
  output logic [15:0] prs_re,
  output logic [15:0] prs_im,
  output logic [5:0]  prs_ens,
  output logic        prs_last,
  input  logic        strip_valid,
  output logic        strip_ready,
  input  logic [15:0] strip_re,
  input  logic [15:0] strip_im,
  input  logic [5:0]  strip_ens,
  input  logic        strip_last,
  output logic        cir_valid,
  input  logic        cir_ready,
  output logic [15:0] cir_re,
  output logic [15:0] cir_im,
  output logic [5:0]  cir_ens,
  output logic        cir_last
);
  import outhaul_model_pkg::*;
  import bench_pkg::*;

  localparam int STRIP_HIGH = 0;
  localparam int STRIP_TOGGLE = 1;
  localparam int STRIP_PULSES = 2;   // random one-cycle low pulses
  localparam int STRIP_LOW = 3;
  localparam int STRIP_HELD = 4;     // low but for strip_grant cycles

  fft_frame prs_queue[$];
  fft_frame cir_queue[$];
  fft_frame prs_started[$];          // first value taken
  fft_frame cir_sent[$];
  fft_frame strip_received[$];

  bit serialize = 0;                 // one transform at a time
  int strip_mode = STRIP_HIGH;
  int strip_grant = 0;
  int prs_gap = 0;                   // idle cycles after each PRS frame
  int errors = 0;
  int cir_frames = 0;
  int strip_frames = 0;
  int cir_last_ens = -1;             // ens of the last CIR frame sent
  longint prs_refused = 0;           // cycles with prs_valid high and prs_ready low
  longint cir_refused = 0;           // cycles with fft_cir_ready low and a value offered
  longint cir_refused_rested = 0;    // the same in frames that came 4096 cycles or more after the last
  longint cir_previous_last = -100000;
  bit cir_rested = 0;
  int cir_low_run = 0;
  int cir_longest_low = 0;
  bit watch_ready = 0;               // count refusals only once the block is up
  bit listen = 0;                    // take strip values only once reset has acted

  fft_frame prs_frame_now;
  fft_frame cir_frame_now;
  bit prs_busy = 0;
  bit cir_busy = 0;
  int prs_index = 0;
  int cir_index = 0;
  int prs_wait = 0;
  int strip_count = 0;
  fft_frame strip_frame_now;
  logic strip_held = 0;
  logic [15:0] held_re;
  logic [15:0] held_im;
  logic [5:0] held_ens;
  logic held_last;

  bit trace = $test$plusargs("fft_trace");

  function void report(string message);
    errors++;
    $display("ERROR cycle %0d: fft: %s", clk_cycle, message);
  endfunction

  initial begin
    prs_valid = 0;
    prs_re = 0;
    prs_im = 0;
    prs_ens = 0;
    prs_last = 0;
    cir_valid = 0;
    cir_re = 0;
    cir_im = 0;
    cir_ens = 0;
    cir_last = 0;
    strip_ready = 1;
  end

  task automatic wait_sent();
    while (prs_queue.size() > 0 || cir_queue.size() > 0 || prs_busy || cir_busy) @(posedge clk);
  endtask

  // Drop a strip frame that a core reset cut short.
  task automatic restart_strip();
    strip_count = 0;
  endtask

  function automatic void value_of(fft_frame frame, int index, output logic [15:0] re,
                                   output logic [15:0] im);
    if (index < BINS) begin
      re = 16'(frame.re[index]);
      im = 16'(frame.im[index]);
    end else begin
      re = 16'(index);
      im = 16'(-index);
    end
  endfunction

  // SENDERS AND STRIP RECEIVER
  always @(posedge clk) begin
    bit strip_active;
    bit prs_allowed;
    bit cir_allowed;

    // PRS values
    if (prs_valid && prs_ready) begin
      if (prs_index == 0) begin
        prs_frame_now.first_cycle = clk_cycle;
        prs_started.push_back(prs_frame_now);
      end
      prs_index++;
      if (prs_index == prs_frame_now.values) begin
        prs_frame_now.last_cycle = clk_cycle;
        if (trace) $display("cycle %0d: fft prs frame ens %0d, %0d values from cycle %0d", clk_cycle,
                            prs_frame_now.ens, prs_frame_now.values, prs_frame_now.first_cycle);
        prs_busy = 0;
        prs_wait = prs_gap;
      end
    end
    if (watch_ready && prs_valid && !prs_ready) prs_refused++;

    // CIR values
    if (cir_valid && cir_ready) begin
      if (cir_index == 0) cir_frame_now.first_cycle = clk_cycle;
      cir_index++;
      if (cir_index == cir_frame_now.values) begin
        cir_frame_now.last_cycle = clk_cycle;
        cir_previous_last = clk_cycle;
        if (trace) $display("cycle %0d: fft cir frame ens %0d, %0d values from cycle %0d", clk_cycle,
                            cir_frame_now.ens, cir_frame_now.values, cir_frame_now.first_cycle);
        cir_sent.push_back(cir_frame_now);
        cir_last_ens = cir_frame_now.ens;
        cir_frames++;
        cir_busy = 0;
      end
    end
    if (watch_ready && cir_valid && !cir_ready) begin
      cir_refused++;
      if (cir_rested) cir_refused_rested++;
      if (trace && cir_low_run == 0)
        $display("cycle %0d: fft_cir_ready low at value %0d of a frame of ens %0d", clk_cycle, cir_index,
                 cir_frame_now.ens);
      cir_low_run++;
      if (cir_low_run > cir_longest_low) cir_longest_low = cir_low_run;
    end else begin
      cir_low_run = 0;
    end

    // strip values
    if (listen && strip_held && !(strip_valid && strip_re == held_re && strip_im == held_im &&
                                  strip_ens == held_ens && strip_last == held_last))
      report("strip output changed while fft_strip_ready was low");
    if (listen && strip_valid && strip_ready) begin
      if (strip_count == 0) begin
        strip_frame_now = new(strip_ens);
        strip_frame_now.first_cycle = clk_cycle;
      end
      if (strip_ens != strip_frame_now.ens)
        report($sformatf("strip ens changed from %0d to %0d at bin %0d", strip_frame_now.ens, strip_ens,
                         strip_count));
      if (strip_count < BINS) begin
        strip_frame_now.re[strip_count] = $signed(strip_re);
        strip_frame_now.im[strip_count] = $signed(strip_im);
      end
      if (strip_last != (strip_count == BINS - 1))
        report($sformatf("fft_strip_last is %0d at bin %0d", strip_last, strip_count));
      strip_count++;
      if (strip_last || strip_count == BINS) begin
        strip_frame_now.last_cycle = clk_cycle;
        strip_frame_now.values = strip_count;
        if (trace) $display("cycle %0d: fft strip frame ens %0d, %0d values from cycle %0d", clk_cycle,
                            strip_frame_now.ens, strip_count, strip_frame_now.first_cycle);
        strip_received.push_back(strip_frame_now);
        strip_frames++;
        strip_count = 0;
      end
    end
    strip_held <= strip_valid && !strip_ready;
    held_re <= strip_re;
    held_im <= strip_im;
    held_ens <= strip_ens;
    held_last <= strip_last;

    // next values
    strip_active = strip_count > 0 || strip_valid;
    prs_allowed = !serialize || (!strip_active && !cir_busy);
    if (prs_wait > 0) prs_wait--;

    if (!prs_busy && prs_wait == 0 && prs_queue.size() > 0 && prs_allowed) begin
      prs_frame_now = prs_queue.pop_front();
      prs_busy = 1;
      prs_index = 0;
    end
    if (prs_busy) begin
      logic [15:0] re;
      logic [15:0] im;
      value_of(prs_frame_now, prs_index, re, im);
      prs_valid <= 1;
      prs_re <= re;
      prs_im <= im;
      prs_ens <= 6'(prs_frame_now.ens);
      prs_last <= prs_index == prs_frame_now.values - 1;
    end else begin
      prs_valid <= 0;
      prs_last <= 0;
    end

    cir_allowed = !serialize || (!strip_active && !prs_busy);
    if (!cir_busy && cir_queue.size() > 0 && cir_allowed) begin
      cir_frame_now = cir_queue.pop_front();
      cir_rested = clk_cycle - cir_previous_last >= 4096;
      cir_busy = 1;
      cir_index = 0;
    end
    if (cir_busy) begin
      logic [15:0] re;
      logic [15:0] im;
      value_of(cir_frame_now, cir_index, re, im);
      cir_valid <= 1;
      cir_re <= re;
      cir_im <= im;
      cir_ens <= 6'(cir_frame_now.ens);
      cir_last <= cir_index == cir_frame_now.values - 1;
    end else begin
      cir_valid <= 0;
      cir_last <= 0;
    end

    // strip ready
    case (strip_mode)
      STRIP_TOGGLE: strip_ready <= !strip_ready;
      STRIP_PULSES: strip_ready <= !strip_ready || $urandom_range(0, 3) != 0;
      STRIP_LOW: strip_ready <= 0;
      STRIP_HELD: begin
        strip_ready <= strip_grant > 0;
        if (strip_grant > 0) strip_grant--;
      end
      default: strip_ready <= 1;
    endcase
    if (serialize && (prs_busy || cir_busy) && strip_count == 0) strip_ready <= 0;
  end
endmodule
