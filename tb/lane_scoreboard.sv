// Scoreboard of one lane against the reference model, with owner-write windows and a latency check.
module automatic lane_scoreboard #(
  parameter int LANE = 0,
  parameter int LATENCY = 14,              // 0 checks only that the latency is constant
  parameter int BURST_SPACING = 18,
  parameter int SPACING_GUARD = 40,        // cycles after an early burst start left unmeasured
  parameter int FREQ_WINDOW = 64,          // FREQ window end when no response cycle is given
  parameter int STEP_WINDOW = 8,
  parameter int OUTPUT_TIMEOUT = 64,       // sym_ready-high cycles an output may be overdue
  parameter int MAX_CANDIDATES = 2048,
  parameter int RECOVERY_CANDIDATES = 32,  // histories kept after a mismatch
  parameter int LAG = 4,
  parameter int REPORT_LIMIT = 20
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic chan_valid,
  input logic chan_ready,
  input logic [15:0] chan_i,
  input logic [15:0] chan_q,
  input logic [4:0] chan_tag,
  input logic chan_start,
  input logic sym_valid,
  input logic sym_ready,
  input logic [15:0] sym_i,
  input logic [15:0] sym_q,
  input logic [4:0] sym_tag,
  input logic sym_symbol,
  input logic sym_frame,
  input logic sym_null,
  output int errors,
  output int outputs_checked,
  output int max_latency,
  output bit latency_constant,
  output int samples_accepted,
  output int cycles
);
  import outhaul_model_pkg::*;

  // TYPES
  typedef struct {
    lane_out_t out;
    longint seq;                           // input that completes the output
    int accept;
    int empty_point;                       // last cycle with no output pending, at acceptance
    longint ready_mark;
    bit excused;
    bit order_reported;
  } expected_t;

  typedef struct {
    bit is_step;
    int tag;
    bit [31:0] value;
    int start;
    int finish;                            // first sample at or after this cycle sees the value
    int id;
  } owner_write_t;

  typedef struct {
    int cycle;
    bit [31:0] value;
  } config_change_t;

  typedef struct {
    int cycle;
    bit reset;
    bit enabled;
    bit input_valid;
    int input_tag;
    int input_i;
    int input_q;
    bit input_start;
    bit output_valid;
    lane_out_t output_value;
    bit ready;
  } edge_t;

  // One history of one ensemble that the port view still allows.
  class candidate;
    lane_model model;
    expected_t expected [$];
    owner_write_t writes [$];

    function candidate copy();
      candidate other = new();
      other.model = model.clone();
      other.expected = expected;
      other.writes = writes;
      return other;
    endfunction
  endclass

  // Candidates are reached through a local handle of their track, because Verilator 5.046
  // dereferences null on method calls such as tracks[tag].list[c].writes.push_back().
  class track;
    candidate list [$];
  endclass

  // STATE
  track tracks [TAGS];
  edge_t edges [$];
  owner_write_t announced [$];
  config_change_t changes [$];
  int samples_dropped;
  int bursts;
  int nostart_bursts;
  int dropped_since_reset;                 // as LANEn_DROP and LANEn_NOSTART count them
  int nostart_since_reset;
  int nulls_since_reset;                   // nulls found by the model
  int last_null_accept;                    // input that closed the block of the latest one
  int hold;                                // extra cycles of lag, set by the bench
  int spacing_violations;
  int latency_checks;
  int latency_value;
  int candidates_peak;
  int outputs_lost_in_reset;
  longint input_seq;
  longint ready_high;
  int processed;
  int last_tag;
  int last_start;
  int excuse_until;
  int last_empty;
  int last_ready_low;
  int write_ids;
  bit in_reset;
  bit summarized;
  bit [31:0] null_config;

  initial begin
    errors = 0;
    outputs_checked = 0;
    max_latency = 0;
    latency_constant = 1;
    samples_accepted = 0;
    cycles = 0;
    samples_dropped = 0;
    bursts = 0;
    nostart_bursts = 0;
    spacing_violations = 0;
    latency_checks = 0;
    latency_value = -1;
    candidates_peak = 1;
    outputs_lost_in_reset = 0;
    input_seq = 0;
    ready_high = 0;
    processed = -1;
    write_ids = 0;
    in_reset = 0;
    summarized = 0;
    hold = 0;
    restart(-1);
  end

  // REPORTING
  function void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("lane %0d: %s", LANE, text);
  endfunction

  function void summary();
    $display("lane %0d scoreboard: %0d outputs checked, %0d errors, %0d samples (%0d dropped), %0d bursts (%0d without start, %0d too close), latency %0d over %0d checks (max %0d, %s), %0d cycles",
             LANE, outputs_checked, errors, samples_accepted, samples_dropped, bursts,
             nostart_bursts, spacing_violations, latency_value, latency_checks, max_latency,
             latency_constant ? "constant" : "varying", cycles);
  endfunction

  // SAMPLING
  always @(posedge clk) begin
    edge_t sample;
    sample.cycle = cycles;
    sample.reset = rst_n !== 1'b1;
    sample.enabled = enable === 1'b1;
    sample.input_valid = (chan_valid === 1'b1) && (chan_ready === 1'b1);
    sample.input_tag = int'(chan_tag);
    sample.input_i = int'($signed(chan_i));
    sample.input_q = int'($signed(chan_q));
    sample.input_start = chan_start === 1'b1;
    sample.output_valid = (sym_valid === 1'b1) && (sym_ready === 1'b1);
    sample.output_value = '{i: int'($signed(sym_i)), q: int'($signed(sym_q)), tag: int'(sym_tag),
                            symbol: sym_symbol, frame: sym_frame, null_flag: sym_null};
    sample.ready = sym_ready === 1'b1;
    if (!sample.reset && sample.enabled) begin
      if ($isunknown(sym_valid) || $isunknown(chan_ready))
        fail($sformatf("unknown handshake at cycle %0d (sym_valid %b, chan_ready %b)", cycles,
                       sym_valid, chan_ready));
      else if (sample.output_valid && $isunknown({sym_i, sym_q, sym_tag, sym_symbol, sym_frame, sym_null}))
        fail($sformatf("unknown output value at cycle %0d", cycles));
    end
    // Check edges LAG cycles late, so that a write the bench reports at the edge that accepts it
    // still lands ahead of the samples of that edge.
    edges.push_back(sample);
    cycles <= cycles + 1;
    process_until(cycles - LAG - hold);
  end

  final begin
    process_until(cycles);
    if (!summarized)
      summary();
  end

  // BENCH CALLS
  function void set_freq(int tag, bit [31:0] value, int cycle, int response_cycle = -1);
    owner_write_t write;
    if (tag < 0 || tag >= TAGS)
      return;
    write.is_step = 0;
    write.tag = tag;
    write.value = value;
    write.start = cycle;
    write.finish = (response_cycle >= 0) ? response_cycle + 8 : cycle + FREQ_WINDOW;
    announce(write);
  endfunction

  // Narrows the window of the oldest open FREQ write of the tag once axi_bvalid has risen.
  function void freq_response(int tag, int response_cycle);
    track current;
    int id = -1;
    if (tag < 0 || tag >= TAGS)
      return;
    current = tracks[tag];
    foreach (announced[n])
      if (id < 0 && !announced[n].is_step && announced[n].tag == tag)
        id = announced[n].id;
    foreach (current.list[c])
      foreach (current.list[c].writes[n])
        if (!current.list[c].writes[n].is_step && (id < 0 || current.list[c].writes[n].id < id))
          id = current.list[c].writes[n].id;
    if (id < 0)
      return;
    if (response_cycle + 8 <= processed)
      fail($sformatf("freq_response for tag %0d arrived after cycle %0d was checked", tag, response_cycle + 8));
    foreach (announced[n])
      if (announced[n].id == id)
        announced[n].finish = response_cycle + 8;
    foreach (current.list[c])
      foreach (current.list[c].writes[n])
        if (current.list[c].writes[n].id == id)
          current.list[c].writes[n].finish = response_cycle + 8;
  endfunction

  function void set_step(int tag, bit [31:0] value, int cycle = -1, int window = STEP_WINDOW);
    owner_write_t write;
    if (tag < 0 || tag >= TAGS)
      return;
    write.is_step = 1;
    write.tag = tag;
    write.value = value;
    write.start = (cycle < 0) ? cycles : cycle;
    write.finish = write.start + window;
    announce(write);
  endfunction

  function void set_null_config(bit [31:0] cfg);
    set_null_config_at(cfg, cycles);
  endfunction

  // A change for the samples accepted from the given cycle on, which must not have been checked yet.
  function void set_null_config_at(bit [31:0] cfg, int cycle);
    int position;
    if (cycle <= processed)
      fail($sformatf("NULL_CFG change for cycle %0d reported after that cycle was checked", cycle));
    position = changes.size();
    while (position > 0 && changes[position - 1].cycle > cycle)
      position--;
    changes.insert(position, '{cycle: cycle, value: cfg});
  endfunction

  // Returns the model to its state after a core reset, as rst_n low does.
  function void clear();
    process_until(cycles);
    restart(cycles);
  endfunction

  function int final_check();
    process_until(cycles);
    for (int tag = 0; tag < TAGS; tag++) begin
      track current = tracks[tag];
      int waiting = -1;
      foreach (current.list[c])
        if (waiting < 0 || current.list[c].expected.size() < waiting)
          waiting = current.list[c].expected.size();
      if (waiting > 0)
        fail($sformatf("tag %0d: %0d outputs never left, the first %s from input at cycle %0d", tag,
                       waiting, output_text(current.list[0].expected[0].out),
                       current.list[0].expected[0].accept));
    end
    summary();
    summarized = 1;
    return errors;
  endfunction

  function void announce(owner_write_t write);
    int position;
    write.id = ++write_ids;
    if (write.start <= processed) begin
      fail($sformatf("%s write for tag %0d at cycle %0d reported after that cycle was checked",
                     write.is_step ? "step" : "freq", write.tag, write.start));
      write.start = processed + 1;
    end
    position = announced.size();
    while (position > 0 && announced[position - 1].start > write.start)
      position--;
    announced.insert(position, write);
  endfunction

  // PROCESSING
  function void restart(int cycle);
    if (cycle >= 0)
      for (int tag = 0; tag < TAGS; tag++) begin
        track current = tracks[tag];
        outputs_lost_in_reset += current.list[0].expected.size();
      end
    for (int tag = 0; tag < TAGS; tag++) begin
      candidate fresh;
      track current;
      fresh = new();
      fresh.model = new();
      current = new();
      current.list.push_back(fresh);
      tracks[tag] = current;
    end
    announced.delete();
    dropped_since_reset = 0;
    nostart_since_reset = 0;
    nulls_since_reset = 0;
    last_null_accept = -1;
    null_config = NULL_CFG_DEFAULT;
    last_tag = -1;
    last_start = -1;
    excuse_until = -1;
    last_empty = cycle;
    last_ready_low = cycle;
  endfunction

  function void process_until(int limit);
    while (edges.size() > 0 && edges[0].cycle <= limit)
      process_edge(edges.pop_front());
  endfunction

  function void process_edge(edge_t sample);
    processed = sample.cycle;
    while (changes.size() > 0 && changes[0].cycle <= sample.cycle) begin
      null_config = changes.pop_front().value;
      for (int tag = 0; tag < TAGS; tag++) begin
        track current = tracks[tag];
        foreach (current.list[c])
          current.list[c].model.set_null_config(null_config);
      end
    end

    if (sample.reset) begin
      if (!in_reset)
        restart(sample.cycle);
      in_reset = 1;
      return;
    end
    in_reset = 0;

    while (announced.size() > 0 && announced[0].start <= sample.cycle) begin
      owner_write_t write;
      track current;
      write = announced.pop_front();
      current = tracks[write.tag];
      foreach (current.list[c])
        current.list[c].writes.push_back(write);
    end

    if (!sample.enabled) begin
      last_ready_low = sample.cycle;
      return;
    end

    if (sample.output_valid)
      check_output(sample);
    if (!anything_pending())
      last_empty = sample.cycle;
    if (sample.input_valid)
      take_input(sample);
    if (sample.ready)
      ready_high++;
    else
      last_ready_low = sample.cycle;
    check_timeouts();
  endfunction

  function bit anything_pending();
    for (int tag = 0; tag < TAGS; tag++) begin
      track current = tracks[tag];
      foreach (current.list[c])
        if (current.list[c].expected.size() > 0)
          return 1;
    end
    return 0;
  endfunction

  // INPUTS
  function void take_input(edge_t sample);
    int tag = sample.input_tag;
    track current;
    candidate next [$];
    lane_out_t out;

    samples_accepted++;
    if (tag >= TAGS) begin
      samples_dropped++;
      dropped_since_reset++;
      return;
    end

    // Burst starts and spacing
    if (tag != last_tag) begin
      bursts++;
      if (!sample.input_start) begin
        nostart_bursts++;
        nostart_since_reset++;
      end
      if (last_start >= 0 && sample.cycle - last_start < BURST_SPACING) begin
        spacing_violations++;
        excuse_until = sample.cycle + SPACING_GUARD;
      end
      last_start = sample.cycle;
      last_tag = tag;
    end

    // Boundary before this sample, then the sample
    input_seq++;
    current = tracks[tag];
    foreach (current.list[c])
      expand(current.list[c], tag, sample.cycle, next);
    foreach (next[c])
      if (next[c].model.push(tag, sample.input_i, sample.input_q, out))
        next[c].expected.push_back('{out: out, seq: input_seq, accept: sample.cycle,
                                     empty_point: last_empty, ready_mark: ready_high,
                                     excused: sample.cycle < excuse_until, order_reported: 0});
    if (next[0].model.null_found) begin
      nulls_since_reset++;
      last_null_accept = sample.cycle;
    end
    unique_list(next, tag, current.list);
    if (current.list.size() > candidates_peak)
      candidates_peak = current.list.size();
    if (current.list.size() > MAX_CANDIDATES) begin
      fail($sformatf("tag %0d: %0d candidate histories, keeping %0d", tag, current.list.size(),
                     MAX_CANDIDATES));
      while (current.list.size() > MAX_CANDIDATES)
        void'(current.list.pop_back());
    end
  endfunction

  // Every way the pending writes can land on this boundary, each field taking a prefix of its writes.
  function automatic void expand(candidate base, int tag, int cycle, ref candidate next [$]);
    int freq_count = 0;
    int step_count = 0;
    int freq_forced = 0;
    int step_forced = 0;
    if (base.writes.size() == 0) begin
      next.push_back(base);
      return;
    end
    foreach (base.writes[n]) begin
      if (base.writes[n].is_step) begin
        step_count++;
        if (base.writes[n].finish <= cycle)
          step_forced = step_count;
      end else begin
        freq_count++;
        if (base.writes[n].finish <= cycle)
          freq_forced = freq_count;
      end
    end
    for (int freq_taken = freq_forced; freq_taken <= freq_count; freq_taken++)
      for (int step_taken = step_forced; step_taken <= step_count; step_taken++) begin
        candidate variant = base.copy();
        owner_write_t kept [$];
        int freq_seen = 0;
        int step_seen = 0;
        foreach (variant.writes[n]) begin
          if (variant.writes[n].is_step) begin
            step_seen++;
            if (step_seen <= step_taken)
              variant.model.set_step(tag, variant.writes[n].value);
            else
              kept.push_back(variant.writes[n]);
          end else begin
            freq_seen++;
            if (freq_seen <= freq_taken)
              variant.model.set_freq(tag, variant.writes[n].value);
            else
              kept.push_back(variant.writes[n]);
          end
        end
        variant.writes = kept;
        next.push_back(variant);
      end
  endfunction

  function bit same_candidate(candidate a, candidate b, int tag);
    if (a.writes.size() != b.writes.size() || a.expected.size() != b.expected.size())
      return 0;
    foreach (a.writes[n])
      if (a.writes[n].id != b.writes[n].id)
        return 0;
    foreach (a.expected[n])
      if (a.expected[n].seq != b.expected[n].seq || !same_output(a.expected[n].out, b.expected[n].out))
        return 0;
    return a.model.same_ensemble(b.model, tag);
  endfunction

  function automatic void unique_list(ref candidate list [$], input int tag, output candidate kept [$]);
    kept.delete();
    foreach (list[c]) begin
      bit duplicate = 0;
      foreach (kept[k])
        if (!duplicate && same_candidate(kept[k], list[c], tag))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(list[c]);
    end
  endfunction

  // OUTPUTS
  function void check_output(edge_t sample);
    lane_out_t value = sample.output_value;
    int tag = value.tag;
    track current;
    candidate matched [$];
    expected_t head;
    longint first_seq;
    bit same_accept = 1;

    if (tag >= TAGS) begin
      fail($sformatf("output at cycle %0d with tag %0d", sample.cycle, tag));
      return;
    end
    current = tracks[tag];

    foreach (current.list[c])
      if (current.list[c].expected.size() > 0 && same_output(current.list[c].expected[0].out, value))
        matched.push_back(current.list[c]);

    // A lost output shows as a match with the entry behind the head
    if (matched.size() == 0) begin
      foreach (current.list[c])
        if (current.list[c].expected.size() > 1 && same_output(current.list[c].expected[1].out, value))
          matched.push_back(current.list[c]);
      if (matched.size() > 0) begin
        fail($sformatf("output %s from input at cycle %0d is missing at cycle %0d",
                       output_text(matched[0].expected[0].out), matched[0].expected[0].accept, sample.cycle));
        foreach (matched[c])
          void'(matched[c].expected.pop_front());
      end
    end

    if (matched.size() == 0) begin
      candidate first = current.list[0];
      fail($sformatf("output at cycle %0d: got %s, expected %s (%0d candidates)", sample.cycle,
                     output_text(value),
                     first.expected.size() > 0 ? $sformatf("%s from input at cycle %0d",
                         output_text(first.expected[0].out), first.expected[0].accept) : "no output",
                     current.list.size()));
      // Skip the output in every history, and keep only a few so that a fault cannot multiply them.
      foreach (current.list[c])
        if (current.list[c].expected.size() > 0)
          void'(current.list[c].expected.pop_front());
      while (current.list.size() > RECOVERY_CANDIDATES)
        void'(current.list.pop_back());
      return;
    end

    head = matched[0].expected[0];
    first_seq = head.seq;
    foreach (matched[c]) begin
      if (matched[c].expected[0].seq < first_seq)
        first_seq = matched[c].expected[0].seq;
      if (matched[c].expected[0].accept != head.accept)
        same_accept = 0;
      void'(matched[c].expected.pop_front());
    end
    current.list = matched;
    outputs_checked++;

    // Order against the other ensembles
    for (int other = 0; other < TAGS; other++) begin
      track rival = tracks[other];
      candidate kept [$];
      int late = 0;
      if (other == tag)
        continue;
      foreach (rival.list[c])
        if (rival.list[c].expected.size() > 0 && rival.list[c].expected[0].seq < first_seq)
          late++;
        else
          kept.push_back(rival.list[c]);
      if (late == 0)
        continue;
      if (kept.size() > 0) begin
        rival.list = kept;
      end else if (!rival.list[0].expected[0].order_reported) begin
        fail($sformatf("output of tag %0d from input at cycle %0d overtaken by tag %0d at cycle %0d",
                       other, rival.list[0].expected[0].accept, tag, sample.cycle));
        foreach (rival.list[c])
          rival.list[c].expected[0].order_reported = 1;
      end
    end

    // The FIFO is empty when sym_ready has stayed high since the last cycle with nothing pending
    if (same_accept && !head.excused && last_ready_low < head.empty_point)
      measure(sample.cycle - head.accept, sample.cycle);
  endfunction

  function void measure(int latency, int cycle);
    latency_checks++;
    if (latency > max_latency)
      max_latency = latency;
    if (latency_checks == 1) begin
      latency_value = latency;
    end else if (latency != latency_value) begin
      latency_constant = 0;
      fail($sformatf("latency %0d at cycle %0d, earlier %0d", latency, cycle, latency_value));
    end
    if (LATENCY > 0 && latency != LATENCY)
      fail($sformatf("latency %0d at cycle %0d, specified %0d", latency, cycle, LATENCY));
  endfunction

  function void check_timeouts();
    for (int tag = 0; tag < TAGS; tag++) begin
      track current = tracks[tag];
      candidate kept [$];
      int overdue = 0;
      foreach (current.list[c])
        if (current.list[c].expected.size() > 0
            && ready_high - current.list[c].expected[0].ready_mark > OUTPUT_TIMEOUT)
          overdue++;
        else
          kept.push_back(current.list[c]);
      if (overdue == 0)
        continue;
      if (kept.size() > 0) begin
        current.list = kept;
      end else begin
        fail($sformatf("tag %0d: output %s from input at cycle %0d never left", tag,
                       output_text(current.list[0].expected[0].out), current.list[0].expected[0].accept));
        foreach (current.list[c])
          void'(current.list[c].expected.pop_front());
        while (current.list.size() > RECOVERY_CANDIDATES)
          void'(current.list.pop_back());
      end
    end
  endfunction

endmodule
