`timescale 1ns/1ps

module chan_driver #(parameter LANE = 0) (
  input  logic        clk,
  input  longint      clk_cycle,
  input  logic        ready,
  output logic        valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic [4:0]  tag,
  output logic        start
);
  import outhaul_model_pkg::TAGS;

  typedef struct {
    int tag;
    int length;
    bit start_flag;
    int spacing;       // least cycles since the previous burst start
  } burst_t;

  burst_t bursts[$];
  int idle_percent = 0;              // chance of a gap inside a burst
  int noise = 64;
  longint accepted = 0;

  // SIGNAL PER TAG
  longint sample_count[32];
  real amplitude[32];
  real tone[32];                     // cycles per sample
  real start_phase[32];
  longint dip_first[32];             // dip over these sample indices
  longint dip_last[32];
  longint dip_period[32];            // repeats the dip when above 0
  real dip_scale[32];
  bit full_scale[32];

  initial begin
    valid = 0;
    sample_i = 0;
    sample_q = 0;
    tag = 0;
    start = 0;
    for (int t = 0; t < 32; t++) begin
      sample_count[t] = 0;
      amplitude[t] = 6000.0 + 500.0 * t;
      tone[t] = 0.013 * (t + 1) - 0.11 + 0.05 * LANE;
      start_phase[t] = 0.7 * t;
      dip_first[t] = -1;
      dip_last[t] = -1;
      dip_period[t] = 0;
      dip_scale[t] = 1.0;
      full_scale[t] = 0;
    end
  end

  int position = 0;                  // index inside the front burst
  int live_tag = -1;                 // tag of the last accepted sample that is not dropped
  longint last_start = -1000;

  task automatic add_burst(input int burst_tag, input int length, input bit start_flag = 1,
                           input int spacing = 18);
    burst_t burst;
    burst.tag = burst_tag;
    burst.length = length;
    burst.start_flag = start_flag;
    burst.spacing = spacing;
    bursts.push_back(burst);
  endtask

  // After a core reset the next sample starts a burst whatever its tag.
  task automatic lane_reset();
    live_tag = -1;
  endtask

  task automatic wait_idle();
    while (bursts.size() > 0 || valid) @(posedge clk);
  endtask

  function automatic int limit16(real value);
    int whole;
    whole = $rtoi(value);
    if (whole > 32767) return 32767;
    if (whole < -32768) return -32768;
    return whole;
  endfunction

  function automatic void make_sample(int sample_tag, output int i_value, output int q_value);
    longint n;
    real level;
    real angle;
    n = sample_count[sample_tag];
    if (sample_tag >= TAGS || full_scale[sample_tag]) begin
      case ($urandom_range(0, 3))
        0: i_value = -32768;
        1: i_value = 32767;
        default: i_value = $urandom_range(0, 65535) - 32768;
      endcase
      case ($urandom_range(0, 3))
        0: q_value = 32767;
        1: q_value = -32768;
        default: q_value = $urandom_range(0, 65535) - 32768;
      endcase
      return;
    end
    level = amplitude[sample_tag];
    if (dip_period[sample_tag] > 0) begin
      if (n % dip_period[sample_tag] >= dip_first[sample_tag] && n % dip_period[sample_tag] <= dip_last[sample_tag])
        level = level * dip_scale[sample_tag];
    end else if (n >= dip_first[sample_tag] && n <= dip_last[sample_tag]) begin
      level = level * dip_scale[sample_tag];
    end
    angle = 6.283185307179586 * tone[sample_tag] * n + start_phase[sample_tag];
    i_value = limit16(level * $cos(angle) + $urandom_range(0, 2 * noise) - noise);
    q_value = limit16(level * $sin(angle) + $urandom_range(0, 2 * noise) - noise);
  endfunction

  // BURST SEQUENCER
  always @(posedge clk) begin
    int i_value;
    int q_value;
    bit hold;
    hold = 0;

    if (valid && ready) begin
      accepted++;
      sample_count[tag]++;
      if (tag < TAGS) begin
        if (tag != live_tag) last_start = clk_cycle;
        live_tag = tag;
      end
      position++;
      if (position == bursts[0].length) begin
        void'(bursts.pop_front());
        position = 0;
      end
    end else if (valid) begin
      hold = 1;
    end

    if (!hold) begin
      valid <= 0;
      start <= 0;
      if (bursts.size() > 0) begin
        burst_t burst;
        bit allowed;
        burst = bursts[0];
        allowed = 1;
        if (position == 0 && burst.tag < TAGS && burst.tag != live_tag)
          allowed = clk_cycle + 1 - last_start >= burst.spacing;
        if (position > 0 && idle_percent > 0 && $urandom_range(0, 99) < idle_percent)
          allowed = 0;
        if (allowed) begin
          make_sample(burst.tag, i_value, q_value);
          valid <= 1;
          tag <= 5'(burst.tag);
          start <= position == 0 && burst.start_flag;
          sample_i <= 16'(i_value);
          sample_q <= 16'(q_value);
        end
      end
    end
  end
endmodule
