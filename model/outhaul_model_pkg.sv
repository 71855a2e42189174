// Bit-exact untimed model of the lanes, the phase-reference unit and the impulse unit.
package outhaul_model_pkg;

`include "outhaul_tables.svh"

  // CONSTANTS
  localparam int TAGS = 19;
  localparam int NULL_LENGTH = 2656;
  localparam int SYMBOL_LENGTH = 2552;
  localparam int FRAME_LENGTH = 196608;
  localparam int BINS = 2048;
  localparam int TAPS = 256;
  localparam int OFFSETS = 25;             // -12 .. 12
  localparam bit [31:0] NULL_CFG_DEFAULT = 32'h00402043;
  localparam bit [31:0] CIR_CFG_DEFAULT = 32'h00032040;
  localparam bit [15:0] PI_KP_DEFAULT = 16'h0100;
  localparam bit [15:0] PI_KI_DEFAULT = 16'h0010;
  localparam bit [31:0] STEP_NOMINAL = 32'h80000000;
  localparam bit [31:0] STEP_MIN = 32'h7F000000;
  localparam bit [31:0] STEP_MAX = 32'h81000000;
  localparam bit [31:0] BLOCK_ID = 32'h4F530002;   // revision 2

  typedef struct { int i; int q; int tag; bit symbol; bit frame; bit null_flag; } lane_out_t;

  // ARITHMETIC
  function automatic int sign16(int value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic longint round15(longint value);
    return (value + 64'sd16384) >>> 15;
  endfunction

  // A negated -32768 saturates to 32767.
  function automatic int negate16(int value);
    return (value == -32768) ? 32767 : -value;
  endfunction

  function automatic bit [31:0] clamp_step(bit [31:0] value);
    if (value < STEP_MIN)
      return STEP_MIN;
    if (value > STEP_MAX)
      return STEP_MAX;
    return value;
  endfunction

  function automatic bit same_output(lane_out_t a, lane_out_t b);
    return a.i == b.i && a.q == b.q && a.tag == b.tag && a.symbol == b.symbol
        && a.frame == b.frame && a.null_flag == b.null_flag;
  endfunction

  function automatic string output_text(lane_out_t value);
    return $sformatf("tag %0d i %0d q %0d symbol %0b frame %0b null %0b", value.tag, value.i,
                     value.q, value.symbol, value.frame, value.null_flag);
  endfunction

  // NCO
  function automatic int nco_sine(bit [9:0] p);
    int k = int'(p[7:0]);
    case (p[9:8])
      2'd0: return NCO_SINE[k];
      2'd1: return NCO_SINE[255 - k];
      2'd2: return -NCO_SINE[k];
      default: return -NCO_SINE[255 - k];
    endcase
  endfunction

  function automatic void derotate(bit [31:0] phase, int xi, int xq, output int yi, output int yq);
    bit [9:0] p = phase[31:22];
    longint s = longint'(nco_sine(p));
    longint c = longint'(nco_sine(p + 10'd256));
    yi = sat16(round15(longint'(xi) * c + longint'(xq) * s));
    yq = sat16(round15(longint'(xq) * c - longint'(xi) * s));
  endfunction

  // LANE
  typedef struct {
    bit [31:0] freq;
    bit [31:0] phase;
    bit [31:0] step;
    bit [31:0] mu_phase;
    int history_i [7];                     // x1 .. x7, x1 the newest
    int history_q [7];
    bit [31:0] block_sum;
    bit [5:0] block_count;
    bit [7:0] dip_run;
    bit [23:0] average;
    bit [11:0] spos;
    bit [17:0] fpos;
  } ensemble_state_t;

  class lane_model;
    ensemble_state_t state [TAGS];
    bit [31:0] null_config;
    int filter_phase;                      // m of the last output, for tests
    bit [31:0] residual;                   // r of the last output, for tests
    bit null_found;                        // the last output closed a block that ended a null
    int nulls_found;

    function new();
      reset();
    endfunction

    function void clear_ensemble(int tag);
      state[tag].freq = 0;
      state[tag].phase = 0;
      state[tag].step = STEP_NOMINAL;
      state[tag].mu_phase = 0;
      for (int k = 0; k < 7; k++) begin
        state[tag].history_i[k] = 0;
        state[tag].history_q[k] = 0;
      end
      state[tag].block_sum = 0;
      state[tag].block_count = 0;
      state[tag].dip_run = 0;
      state[tag].average = 0;
      state[tag].spos = 0;
      state[tag].fpos = 0;
    endfunction

    function void reset();
      for (int tag = 0; tag < TAGS; tag++)
        clear_ensemble(tag);
      null_config = NULL_CFG_DEFAULT;
      filter_phase = -1;
      residual = 0;
      null_found = 0;
      nulls_found = 0;
    endfunction

    function lane_model clone();
      lane_model copy = new();
      copy.state = state;
      copy.null_config = null_config;
      copy.filter_phase = filter_phase;
      copy.residual = residual;
      copy.null_found = null_found;
      copy.nulls_found = nulls_found;
      return copy;
    endfunction

    function bit same_ensemble(lane_model other, int tag);
      ensemble_state_t a = state[tag];
      ensemble_state_t b = other.state[tag];
      if (a.freq != b.freq || a.phase != b.phase || a.step != b.step || a.mu_phase != b.mu_phase)
        return 0;
      for (int k = 0; k < 7; k++)
        if (a.history_i[k] != b.history_i[k] || a.history_q[k] != b.history_q[k])
          return 0;
      return a.block_sum == b.block_sum && a.block_count == b.block_count
          && a.dip_run == b.dip_run && a.average == b.average && a.spos == b.spos
          && a.fpos == b.fpos;
    endfunction

    function void set_null_config(bit [31:0] cfg);
      null_config = cfg;
    endfunction

    // A write between two samples changes the phase add of the later one, whose own derotation
    // still uses the phase built with the old value.
    function void set_freq(int tag, bit [31:0] freq);
      if (tag >= 0 && tag < TAGS)
        state[tag].freq = freq;
    endfunction

    function void set_step(int tag, bit [31:0] step);
      if (tag >= 0 && tag < TAGS)
        state[tag].step = step;
    endfunction

    function bit [31:0] get_freq(int tag);
      return state[tag].freq;
    endfunction

    function bit [31:0] get_step(int tag);
      return state[tag].step;
    endfunction

    function bit [31:0] get_phase(int tag);
      return state[tag].phase;
    endfunction

    function bit [31:0] get_mu_phase(int tag);
      return state[tag].mu_phase;
    endfunction

    function void set_phase(int tag, bit [31:0] phase);
      state[tag].phase = phase;
    endfunction

    function void set_mu_phase(int tag, bit [31:0] mu_phase);
      state[tag].mu_phase = mu_phase;
    endfunction

    function bit push(int tag, int i, int q, output lane_out_t out);
      int yi;
      int yq;
      bit [32:0] sum;
      int xi [8];
      int xq [8];
      longint acc_i;
      longint acc_q;
      int m;

      out = '{i: 0, q: 0, tag: tag, symbol: 0, frame: 0, null_flag: 0};
      null_found = 0;
      if (tag < 0 || tag >= TAGS)
        return 0;

      // NCO derotator
      derotate(state[tag].phase, sign16(i), sign16(q), yi, yq);
      state[tag].phase = state[tag].phase + state[tag].freq;

      // Interpolator phase and delay line
      sum = {1'b0, state[tag].mu_phase} + {1'b0, state[tag].step};
      state[tag].mu_phase = sum[31:0];
      xi[0] = yi;
      xq[0] = yq;
      for (int k = 1; k < 8; k++) begin
        xi[k] = state[tag].history_i[k - 1];
        xq[k] = state[tag].history_q[k - 1];
      end
      for (int k = 0; k < 7; k++) begin
        state[tag].history_i[k] = xi[k];
        state[tag].history_q[k] = xq[k];
      end
      if (!sum[32])
        return 0;

      // Filter
      residual = sum[31:0];
      m = residual[31] ? 63 : int'(residual[30:25]);
      filter_phase = m;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < 8; k++) begin
        acc_i += longint'(xi[k]) * INTERP_COEF[k][m];
        acc_q += longint'(xq[k]) * INTERP_COEF[k][m];
      end
      out.i = sat16(round15(acc_i));
      out.q = sat16(round15(acc_q));

      mark(tag, out);
      return 1;
    endfunction

    // NULL DETECTOR AND MARKERS
    function void mark(int tag, inout lane_out_t out);
      int length;
      bit [23:0] power;
      int count;
      bit [23:0] level;
      int difference;
      bit [3:0] threshold_shift = null_config[3:0];
      bit [3:0] average_shift = null_config[7:4];
      bit [7:0] min_dips = null_config[15:8];
      bit [11:0] align = null_config[27:16];

      out.frame = state[tag].fpos == 0;
      out.symbol = state[tag].spos == 0;
      out.null_flag = state[tag].fpos < NULL_LENGTH;

      length = (state[tag].fpos < NULL_LENGTH) ? NULL_LENGTH : SYMBOL_LENGTH;
      state[tag].spos = (int'(state[tag].spos) == length - 1) ? 12'd0 : state[tag].spos + 12'd1;
      state[tag].fpos = (int'(state[tag].fpos) == FRAME_LENGTH - 1) ? 18'd0 : state[tag].fpos + 18'd1;

      // Only oi = oq = -32768 reaches 2^24, which the 24-bit field keeps as 0.
      power = 24'((longint'(out.i) * out.i + longint'(out.q) * out.q) >> 7);
      state[tag].block_sum = state[tag].block_sum + 32'(power);
      count = int'(state[tag].block_count) + 1;
      if (count < 64) begin
        state[tag].block_count = 6'(count);
        return;
      end

      level = 24'(state[tag].block_sum >> 6);
      if (level < (state[tag].average >> threshold_shift)) begin
        if (state[tag].dip_run != 8'd255)
          state[tag].dip_run = state[tag].dip_run + 8'd1;
      end else begin
        if (state[tag].dip_run >= min_dips) begin
          state[tag].fpos = 18'(NULL_LENGTH + int'(align));
          state[tag].spos = align;
          null_found = 1;
          nulls_found++;
        end
        difference = int'(level) - int'(state[tag].average);
        state[tag].average = 24'(int'(state[tag].average) + (difference >>> average_shift));
        state[tag].dip_run = 0;
      end
      state[tag].block_sum = 0;
      state[tag].block_count = 0;
    endfunction
  endclass

  // INTERRUPTS
  // IRQ_STATUS and IRQ_ENABLE. Bits 3 and 4 are the null found of lanes 0 and 1, and
  // bit 4 is absent with one lane.
  localparam int IRQ_PRS_DONE = 0;
  localparam int IRQ_PRS_DROP = 1;
  localparam int IRQ_CIR_DROP = 2;
  localparam int IRQ_LANE0_NULL = 3;
  localparam int IRQ_LANE1_NULL = 4;

  class irq_model;
    bit [4:0] built;
    bit [4:0] status;
    bit [4:0] enable;

    function new(int lanes);
      built = (lanes > 1) ? 5'b11111 : 5'b01111;
      reset();
    endfunction

    function void reset();
      status = 0;
      enable = 0;
    endfunction

    // Events and a clearing write on the same edge leave the bits set.
    function void update(bit [4:0] events, bit [31:0] clear = 0);
      status = ((status & ~clear[4:0]) | events) & built;
    endfunction

    function void null_found(int lane);
      update(5'(1 << (IRQ_LANE0_NULL + lane)));
    endfunction

    function void write_status(bit [31:0] value);
      update(5'd0, value);
    endfunction

    function void write_enable(bit [31:0] value);
      enable = value[4:0] & built;
    endfunction

    function bit [31:0] read_status();
      return {27'd0, status};
    endfunction

    function bit [31:0] read_enable();
      return {27'd0, enable};
    endfunction

    function bit irq();
      return (status & enable) != 0;
    endfunction
  endclass

  // PHASE REFERENCE
  class phase_ref_model;
    int difference_table [BINS];           // Pd(k) at bin k mod 2048, or -1
    int corr_re [OFFSETS];                 // C(o) of the last estimate at o + 12
    int corr_im [OFFSETS];
    longint magnitude [OFFSETS];

    function new();
      for (int b = 0; b < BINS; b++) begin
        int now = pattern(carrier_of(b));
        int previous = pattern(carrier_of(b) - 1);
        difference_table[b] = (now < 0 || previous < 0) ? -1 : ((now - previous) & 3);
      end
    endfunction

    static function int carrier_of(int bin);
      return (bin < 1024) ? bin : bin - BINS;
    endfunction

    // P(k), or -1 where k is not a carrier
    static function int pattern(int k);
      if (k == 0 || k < -768 || k > 768)
        return -1;
      return PRS_PHASE[(k + BINS) % BINS];
    endfunction

    function int difference(int k);
      if (k < -768 || k > 768)
        return -1;
      return difference_table[(k + BINS) % BINS];
    endfunction

    static function void rotate(int code, int re, int im, output int out_re, output int out_im);
      case (code & 3)
        0: begin out_re = re; out_im = im; end
        1: begin out_re = im; out_im = -re; end
        2: begin out_re = -re; out_im = -im; end
        default: begin out_re = -im; out_im = re; end
      endcase
    endfunction

    static function void rotate16(int code, int re, int im, output int out_re, output int out_im);
      case (code & 3)
        0: begin out_re = re; out_im = im; end
        1: begin out_re = im; out_im = negate16(re); end
        2: begin out_re = negate16(re); out_im = negate16(im); end
        default: begin out_re = negate16(im); out_im = re; end
      endcase
    endfunction

    function void estimate(input int re [2048], input int im [2048], output int offset,
                           output bit [31:0] result_word);
      longint best;
      longint scaled;

      for (int o = 0; o < OFFSETS; o++) begin
        corr_re[o] = 0;
        corr_im[o] = 0;
      end

      // Correlation, bin 0 left out
      for (int b = 1; b < BINS; b++) begin
        longint zr = longint'(sign16(re[b]));
        longint zi = longint'(sign16(im[b]));
        longint pr = longint'(sign16(re[b - 1]));
        longint pi = longint'(sign16(im[b - 1]));
        int dre;
        int dim;
        int k = carrier_of(b);
        if (b == 1024)
          continue;
        dre = int'((zr * pr + zi * pi) >>> 15);
        dim = int'((zi * pr - zr * pi) >>> 15);
        for (int o = -12; o <= 12; o++) begin
          int code = difference(k - o);
          int ar;
          int ai;
          if (code < 0)
            continue;
          rotate(code, dre, dim, ar, ai);
          corr_re[o + 12] += ar;
          corr_im[o + 12] += ai;
        end
      end

      // Peak, lowest offset on a tie
      offset = -12;
      best = -1;
      for (int o = -12; o <= 12; o++) begin
        longint a = longint'(corr_re[o + 12]);
        longint b = longint'(corr_im[o + 12]);
        magnitude[o + 12] = ((a < 0) ? -a : a) + ((b < 0) ? -b : b);
        if (magnitude[o + 12] > best) begin
          best = magnitude[o + 12];
          offset = o;
        end
      end
      scaled = best >> 4;
      if (scaled > 64'sh00FFFFFF)
        scaled = 64'sh00FFFFFF;
      result_word = {1'b1, 2'b00, 5'(offset), 24'(scaled)};
    endfunction

    function void strip(input int re [2048], input int im [2048], input int offset,
                        output int out_re [2048], output int out_im [2048]);
      for (int b = 0; b < BINS; b++) begin
        int code = pattern(carrier_of(b) - offset);
        if (code < 0) begin
          out_re[b] = 0;
          out_im[b] = 0;
        end else begin
          rotate16(code, sign16(re[b]), sign16(im[b]), out_re[b], out_im[b]);
        end
      end
    endfunction
  endclass

  // IMPULSE UNIT
  class impulse_model;
    int ensembles;
    bit [15:0] average [];                 // tap t of ensemble e at e * 256 + t
    int integ [];
    bit [31:0] steps [];
    bit [15:0] peak [];
    bit [7:0] first [];
    int updates [];
    bit [31:0] cir_cfg;
    bit [15:0] pi_kp;
    bit [15:0] pi_ki;

    function new(int lanes);
      ensembles = TAGS * lanes;
      average = new[ensembles * TAPS];
      integ = new[ensembles];
      steps = new[ensembles];
      peak = new[ensembles];
      first = new[ensembles];
      updates = new[ensembles];
      reset();
    endfunction

    function void reset();
      foreach (average[n])
        average[n] = 0;
      for (int e = 0; e < ensembles; e++) begin
        integ[e] = 0;
        steps[e] = STEP_NOMINAL;
        peak[e] = 0;
        first[e] = 0;
        updates[e] = 0;
      end
      cir_cfg = CIR_CFG_DEFAULT;
      pi_kp = PI_KP_DEFAULT;
      pi_ki = PI_KI_DEFAULT;
    endfunction

    function void set_config(bit [31:0] cir_config, bit [15:0] kp, bit [15:0] ki);
      cir_cfg = cir_config;
      pi_kp = kp;
      pi_ki = ki;
    endfunction

    function bit frame(int ens, input int re [2048], input int im [2048], output bit [31:0] step);
      bit [3:0] alpha = cir_cfg[19:16];
      bit [7:0] frac = cir_cfg[7:0];
      bit [7:0] target = cir_cfg[15:8];
      int largest;
      int threshold;
      int arrival;
      int error;
      longint sum;

      step = 0;
      if (ens < 0 || ens >= ensembles)
        return 0;

      // Power average
      largest = 0;
      for (int t = 0; t < TAPS; t++) begin
        longint r = longint'(sign16(re[t]));
        longint i = longint'(sign16(im[t]));
        longint power = (r * r + i * i) >> 15;
        int difference;
        if (power > 65535)
          power = 65535;
        difference = int'(power) - int'(average[ens * TAPS + t]);
        average[ens * TAPS + t] = 16'(int'(average[ens * TAPS + t]) + (difference >>> alpha));
        if (int'(average[ens * TAPS + t]) > largest)
          largest = int'(average[ens * TAPS + t]);
      end
      if (largest == 0)
        return 0;

      // First arrival
      threshold = (largest * int'(frac)) >> 8;
      arrival = 0;
      for (int t = TAPS - 1; t >= 0; t--)
        if (int'(average[ens * TAPS + t]) > threshold)
          arrival = t;
      peak[ens] = 16'(largest);
      first[ens] = 8'(arrival);

      // PI loop on the updated integrator
      error = int'($signed(9'(int'(target) - arrival)));
      sum = longint'(integ[ens]) + longint'(pi_ki) * error;
      if (sum > 64'sd2147483647)
        sum = 64'sd2147483647;
      if (sum < -64'sd2147483648)
        sum = -64'sd2147483648;
      integ[ens] = int'(sum);
      sum = 64'sd2147483648 + longint'(integ[ens]) + longint'(pi_kp) * error;
      if (sum < longint'(STEP_MIN))
        sum = longint'(STEP_MIN);
      if (sum > longint'(STEP_MAX))
        sum = longint'(STEP_MAX);
      steps[ens] = 32'(sum);
      updates[ens] += 1;
      step = steps[ens];
      return 1;
    endfunction

    function void set_step(int ens, bit [31:0] value);
      if (ens < 0 || ens >= ensembles)
        return;
      steps[ens] = clamp_step(value);
      integ[ens] = int'(longint'(steps[ens]) - 64'sd2147483648);
    endfunction

    function bit [31:0] get_step(int ens);
      return steps[ens];
    endfunction

    function int get_integ(int ens);
      return integ[ens];
    endfunction

    function int get_first(int ens);
      return int'(first[ens]);
    endfunction

    function int get_peak(int ens);
      return int'(peak[ens]);
    endfunction

    function int get_updates(int ens);
      return updates[ens];
    endfunction

    function bit [31:0] get_result(int ens);
      return {peak[ens], 8'd0, first[ens]};
    endfunction

    function int get_average(int ens, int tap);
      return int'(average[ens * TAPS + tap]);
    endfunction
  endclass

endpackage
