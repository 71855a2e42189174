package bench_pkg;
  import outhaul_model_pkg::*;

  // AXI RESPONSES
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int NO_RESPONSE = -1;  // timed out
  localparam int ABORTED = -2;      // AXI reset while outstanding

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam bit [15:0] ADDR_NULL_CFG = 16'h0010;
  localparam bit [15:0] ADDR_CIR_CFG = 16'h0014;
  localparam bit [15:0] ADDR_PI_KP = 16'h0018;
  localparam bit [15:0] ADDR_PI_KI = 16'h001C;
  localparam bit [15:0] ADDR_LANE0_DROP = 16'h0020;
  localparam bit [15:0] ADDR_LANE1_DROP = 16'h0024;
  localparam bit [15:0] ADDR_LANE0_NOSTART = 16'h0028;
  localparam bit [15:0] ADDR_LANE1_NOSTART = 16'h002C;
  localparam bit [15:0] ADDR_PRS_DROP = 16'h0030;
  localparam bit [15:0] ADDR_PRS_SKIP = 16'h0034;
  localparam bit [15:0] ADDR_CIR_DROP = 16'h0038;

  localparam bit [31:0] ID_VALUE = BLOCK_ID;
  localparam bit [31:0] CTRL_RESET = 32'h0000000F;
  localparam bit [31:0] NULL_CFG_RESET = 32'h00402043;
  localparam bit [31:0] CIR_CFG_RESET = 32'h00032040;
  localparam bit [31:0] PI_KP_RESET = 32'h00000100;
  localparam bit [31:0] PI_KI_RESET = 32'h00000010;
  localparam bit [31:0] STEP_RESET = 32'h80000000;

  localparam int LANES = 2;
  localparam int ENSEMBLES = TAGS * LANES;

  function automatic bit [15:0] prs_result_address(int ens);
    return 16'h0100 + 16'(4 * ens);
  endfunction

  function automatic bit [15:0] step_address(int ens);
    return 16'h0200 + 16'(4 * ens);
  endfunction

  function automatic bit [15:0] cir_result_address(int ens);
    return 16'h0300 + 16'(4 * ens);
  endfunction

  function automatic bit [15:0] cir_count_address(int ens);
    return 16'h0400 + 16'(4 * ens);
  endfunction

  function automatic bit [15:0] freq_address(int lane, int tag);
    return 16'h1000 + 16'(256 * lane) + 16'(4 * tag);
  endfunction

  function automatic bit is_freq_address(bit [15:0] address);
    bit [15:0] word;
    word = address & 16'hFFFC;
    return word >= 16'h1000 && word < 16'h1000 + 16'h0100 * LANES && (word & 16'h00FF) < 4 * TAGS;
  endfunction

  function automatic string response_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      NO_RESPONSE: return "no response";
      ABORTED: return "aborted by reset";
      default: return $sformatf("code %0d", resp);
    endcase
  endfunction

  // FFT FRAMES
  class fft_frame;
    int ens;
    int values;            // values sent, last on the final one
    int re[BINS];
    int im[BINS];
    int offset;            // planted PRS offset
    longint first_cycle;   // acceptance of the first and last value
    longint last_cycle;
    bit cut;               // in flight at a core reset
    int estimate;          // expected PRS estimate, strip output and result word
    bit [31:0] result_word;
    int strip_re[BINS];
    int strip_im[BINS];

    function new(int ens_value);
      ens = ens_value;
      values = BINS;
      offset = 0;
      first_cycle = -1;
      last_cycle = -1;
      cut = 0;
    endfunction

    function bit good();
      return ens < ENSEMBLES && values == BINS;
    endfunction
  endclass

  // Carrier k of bin b carries the pattern of carrier k - offset, turned by a
  // slow phase ramp. A few components sit at -32768 so that the rotation's
  // negation limit is exercised.
  function automatic fft_frame prs_frame(int ens, int offset, int amplitude, int seed);
    fft_frame frame;
    real ramp;
    real turn;
    int source;
    frame = new(ens);
    frame.offset = offset;
    ramp = 0.002 * (seed % 7 + 1);
    for (int b = 0; b < BINS; b++) begin
      int carrier;
      int noise_re;
      int noise_im;
      carrier = b < 1024 ? b : b - 2048;
      source = (carrier - offset + 2048) % 2048;
      noise_re = $urandom_range(0, 400) - 200;
      noise_im = $urandom_range(0, 400) - 200;
      if (PRS_PHASE[source] >= 0 && carrier - offset >= -768 && carrier - offset <= 768) begin
        turn = 1.5707963267948966 * PRS_PHASE[source] + ramp * carrier + 0.3 * seed;
        frame.re[b] = sat16($rtoi(amplitude * $cos(turn)) + noise_re);
        frame.im[b] = sat16($rtoi(amplitude * $sin(turn)) + noise_im);
      end else begin
        frame.re[b] = noise_re;
        frame.im[b] = noise_im;
      end
    end
    for (int n = 0; n < 6; n++) begin
      int b;
      b = $urandom_range(1, 700);
      frame.re[b] = -32768;
      frame.im[2047 - b] = -32768;
    end
    return frame;
  endfunction

  // Impulse response with its main path at main_tap and an earlier echo at
  // echo_tap (echo_percent of the main amplitude). Taps past 255 carry large
  // values that the impulse unit must discard. With saturate set the main
  // tap is (-32768, -32768), whose power reaches the 65535 limit.
  function automatic fft_frame cir_frame(int ens, int main_tap, int echo_tap, int echo_percent,
                                         int amplitude, bit saturate);
    fft_frame frame;
    frame = new(ens);
    for (int t = 0; t < BINS; t++) begin
      if (t < 256) begin
        frame.re[t] = $urandom_range(0, 600) - 300;
        frame.im[t] = $urandom_range(0, 600) - 300;
      end else begin
        frame.re[t] = $urandom_range(0, 60000) - 30000;
        frame.im[t] = $urandom_range(0, 60000) - 30000;
      end
    end
    frame.re[main_tap] = sat16(amplitude);
    frame.im[main_tap] = sat16(-amplitude / 2);
    if (saturate) begin
      frame.re[main_tap] = -32768;
      frame.im[main_tap] = -32768;
    end
    if (main_tap + 1 < 256) frame.re[main_tap + 1] = amplitude / 2;
    if (echo_tap >= 0) begin
      frame.re[echo_tap] = amplitude * echo_percent / 100;
      frame.im[echo_tap] = amplitude * echo_percent / 200;
    end
    return frame;
  endfunction
endpackage
