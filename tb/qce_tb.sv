module qce_tb;

  import qce_ref_pkg::*;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_HASH_SEED    = 12'h00C;
  localparam bit [11:0] ADDR_IMPAIR_K     = 12'h010;
  localparam bit [11:0] ADDR_ACK_EVERY    = 12'h014;
  localparam bit [11:0] ADDR_RANGE_LIMIT  = 12'h018;
  localparam bit [11:0] ADDR_INIT_CWND    = 12'h01C;
  localparam bit [11:0] ADDR_EVENTS       = 12'h020;
  localparam bit [11:0] ADDR_RESULTS      = 12'h024;
  localparam bit [11:0] ADDR_MASKS_DROPPED = 12'h028;
  localparam bit [31:0] BLOCK_ID          = 32'h51434531;

  localparam int RESET_GRACE = 4;        // edges for a raw reset to reach the logic through its synchronizer
  localparam int SWITCH_GAP = 8;         // acceptance gap that marks a transfer after presetn
  localparam int MAX_ERRORS = 20;

  // RULES OF THE INTERFACE
  localparam int LATENCY_LIMIT = 12;     // cycles, also bounds each half of a transmit's path
  localparam int PENDING_ENTRIES = 22;
  localparam int ACK_RANGES_PER_CYCLE = 2;
  localparam int ENGINE_RATE = 500;      // events per 1,000 cycles, one every two cycles

  // Cycles that a sustained ACK frame takes beyond its groups of ACK_RANGES_PER_CYCLE ranges
  localparam int ACK_FRAME_OVERHEAD = 1;

  // PLUSARGS
  string test_name;
  int unsigned seed;
  real period_ns;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         presetn;
  logic         ev_valid [2];
  logic [127:0] ev_data [2];
  wire          ev_ready [2];
  wire          res_valid [2];
  logic         res_ready_policy [2];
  wire          res_ready [2];
  wire  [127:0] res_data [2];
  wire  [2:0]   res_kind [2];
  wire          res_last [2];
  wire          cph_sample_valid;
  logic         cph_sample_ready;
  wire  [127:0] cph_sample_data;
  wire  [7:0]   cph_sample_tag;
  logic         cph_mask_valid;
  logic [39:0]  cph_mask_data;
  logic [7:0]   cph_mask_tag;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en;
  logic [59:0]  scan_in;
  wire  [59:0]  scan_out;

  // The result channels are never ready while the core reset is asserted.
  assign res_ready[0] = res_ready_policy[0] & rst_n;
  assign res_ready[1] = res_ready_policy[1] & rst_n;

  qce_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev0_valid        (ev_valid[0]),
    .ev0_ready        (ev_ready[0]),
    .ev0_data         (ev_data[0]),
    .ev1_valid        (ev_valid[1]),
    .ev1_ready        (ev_ready[1]),
    .ev1_data         (ev_data[1]),
    .res0_valid       (res_valid[0]),
    .res0_ready       (res_ready[0]),
    .res0_data        (res_data[0]),
    .res0_kind        (res_kind[0]),
    .res0_last        (res_last[0]),
    .res1_valid       (res_valid[1]),
    .res1_ready       (res_ready[1]),
    .res1_data        (res_data[1]),
    .res1_kind        (res_kind[1]),
    .res1_last        (res_last[1]),
    .cph_sample_valid (cph_sample_valid),
    .cph_sample_ready (cph_sample_ready),
    .cph_sample_data  (cph_sample_data),
    .cph_sample_tag   (cph_sample_tag),
    .cph_mask_valid   (cph_mask_valid),
    .cph_mask_data    (cph_mask_data),
    .cph_mask_tag     (cph_mask_tag),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RANDOM NUMBERS
  bit [63:0] rng_state;

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int unsigned below(int unsigned n);
    return (n == 0) ? 0 : rnd() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0t] %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // MODEL AND SCOREBOARD STATE
  qce_model model;

  typedef struct packed {
    beat_t      beat;
    bit [31:0]  accept_cycle;
  } expected_beat_t;

  typedef struct packed {
    bit [127:0] data;
    bit [31:0]  accept_cycle;
    bit [31:0]  ahead;                   // older samples of the engine still awaited at acceptance
  } expected_sample_t;

  typedef struct packed {
    bit [127:0] data;
    bit [31:0]  accept_cycle;
    bit [31:0]  excluded;
    bit [31:0]  mask_cycle;
    bit [31:0]  ahead;                   // older masked results of the engine still awaited at the mask
    bit [31:0]  ready_mark;              // ready cycles of the channel before the mask
    bit [31:0]  ordered_mark;            // ordered results of the engine started at the port up to its wait
  } expected_packet_t;

  expected_beat_t   exp_ord [8][$];
  expected_sample_t exp_smp [8][$];
  expected_packet_t exp_tx [8][$];

  int unsigned cyc;
  int unsigned outstanding_now;         // outstanding() as of the last clk edge
  int unsigned busy_tags_now;
  int unsigned rst_low;                 // edges with rst_n low so far, 0 when high
  bit          start_state_free;        // no core reset has reached the logic since power-up or random inputs
  int unsigned events_since_reset;
  int unsigned beats_since_reset;
  int unsigned events_total;
  int unsigned stall_run;               // cycles with an offer and no acceptance
  realtime     last_accept_time;

  // presetn switch to the register file's reset values
  bit          switch_armed;
  int unsigned switch_count;

  // per channel frame state
  bit          in_frame [2];
  int unsigned frame_engine [2];
  bit          prev_res_stall [2];
  bit [127:0]  prev_res_data [2];
  bit [2:0]    prev_res_kind [2];
  bit          prev_res_last [2];

  // latency bookkeeping
  bit          measure_latency;
  int unsigned latency_worst;
  int unsigned latency_last;
  int unsigned latency_seen;
  int unsigned latency_log [$];

  // per result kind counts for the summary
  int unsigned kind_count [8];

  // ranges of the ACK frames seen at the ports, counting the first
  int unsigned header_ranges_last;
  int unsigned header_ranges_least;

  // EVENT SOURCES
  bit [127:0]  ev_q [2][$];
  int unsigned ev_not_before [2][$];
  bit          traffic_on;
  int unsigned traffic_rate;
  int unsigned mix_rx;
  int unsigned mix_tx;
  int unsigned mix_ackrx;
  int unsigned ack_now_pct;
  int unsigned pn_style;
  int unsigned tx_len_min;
  int unsigned tx_len_max;
  bit [10:0]   pool [$];
  bit [31:0]   rx_next [2048];
  bit          random_inputs;
  int unsigned accepted_on [2];          // events accepted on each channel
  int unsigned accept_cycle_on [2];      // cycle of each channel's last acceptance
  int unsigned accepted_by [8];          // events accepted for each engine
  bit [1:0]    tx_space_force;           // 0 random, else force space - 1
  bit          pool_in_turn;             // take the pool's handles in order instead of at random
  int unsigned pool_next;

  // RESULT CHANNEL POLICY
  int unsigned res_ready_pct [2];
  int unsigned res_stall_left [2];
  int unsigned res_ready_period [2];      // ready one cycle in this many, 0 for res_ready_pct
  bit          res_bursts [2];            // ready in random bursts on and off
  bit          res_burst_on [2];
  int unsigned res_burst_left [2];
  int unsigned res_ready_count [2];       // cycles with res_ready high so far
  int unsigned beats_on [2];              // beats accepted on each channel so far

  // CIPHER MODEL
  bit          tag_busy [256];
  bit          tag_stale [256];
  bit [127:0]  tag_sample [256];
  int unsigned tag_accept_cycle [256];
  int unsigned tag_sample_cycle [256];
  bit          sched_valid [64];
  bit [7:0]    sched_tag [64];
  int unsigned mask_mode;                // 0 fixed delay, 1 random delay, 2 held for late delivery,
                                         // 3 fixed delay and one cycle less in turn
  int unsigned mask_delay;
  int unsigned mask_min;
  int unsigned sample_ready_pct;
  int unsigned sample_ready_period;      // ready one cycle in this many, 0 for sample_ready_pct
  int unsigned sample_ready_count;       // cycles with cph_sample_ready high so far
  bit [7:0]    inject_q [$];
  bit [7:0]    late_q [$];
  int unsigned masks_injected;
  int unsigned masks_sent;
  int unsigned samples_seen;
  bit          prev_smp_stall;
  bit [127:0]  prev_smp_data;
  bit [7:0]    prev_smp_tag;
  int unsigned max_tags_busy [8];
  int unsigned max_mask_delay;
  int unsigned ready_pulse_cycle;        // cph_sample_ready forced high in this one cycle
  int unsigned stored_peak [8];          // most TX_PACKET results awaited at once after their masks
  int unsigned pn_length_seen [4];       // samples by packet-number length
  int unsigned last_sample_cycle [8];    // cycle of each engine's last sample handshake

  // ORDER AND WAIT OF SAMPLES AND MASKED RESULTS
  bit          turns_checked;            // each engine's samples and masked results must leave oldest first
  bit          sample_bounded;
  int unsigned sample_turn;              // cycles between two samples of the engine at the port
  bit          masked_bounded;
  bit          masked_in_ready_cycles;   // masked waits counted in ready cycles of the channel, not cycles
  int unsigned masked_turn;              // per older masked result, 0 for the fixed bound masked_slack
  int unsigned masked_slack;
  int unsigned sample_order_misses;
  int unsigned masked_order_misses;
  int unsigned sample_wait_misses;
  int unsigned masked_wait_misses;
  int unsigned samples_timed;
  int unsigned masked_timed;
  int unsigned sample_wait_worst;
  int unsigned masked_wait_worst;
  int unsigned sample_ahead_worst;
  int unsigned masked_ahead_worst;
  int unsigned sample_excess_worst;
  int unsigned masked_excess_worst;
  string       sample_order_first;
  string       masked_order_first;
  string       sample_wait_example;
  string       masked_wait_example;

  // ORDERED RESULTS PASSING A MASKED RESULT
  // An engine decides on a mask two cycles after the mask's cycle at the port, once it has passed the
  // east input register and the engine's mask register. A masked result that does not go straight to
  // the result queue then waits from the next cycle on.
  localparam int MASK_DECISION = 2;
  int unsigned ordered_started [8];      // first beats of the engine's ordered results at the port
  bit          passing_bounded;
  int unsigned passing_slack;
  int unsigned passing_misses;
  int unsigned passing_worst;
  int unsigned passing_beyond_worst;     // most ordered results past one per older masked result and one
  int unsigned passing_excess_worst;
  string       passing_example;

  // An ordered result that must wait behind a stalled transmit
  bit          marker_armed;
  bit [10:0]   marker_handle;
  int unsigned marker_cycle;

  // SHADOW REGISTER FILE
  bit [31:0] reg_ctrl;
  bit [10:0] reg_seed;
  bit [4:0]  reg_k;
  bit [3:0]  reg_every;
  bit [5:0]  reg_limit;
  bit [23:0] reg_cwnd;

  function automatic void shadow_reset();
    reg_ctrl = 32'h1;
    reg_seed = RESET_HASH_SEED;
    reg_k = RESET_IMPAIR_K;
    reg_every = RESET_ACK_EVERY;
    reg_limit = RESET_RANGE_LIMIT;
    reg_cwnd = RESET_INIT_CWND;
  endfunction

  function automatic void model_from_shadow_reset();
    model.core_reset(reg_seed, reg_k, reg_every, reg_limit, reg_cwnd);
  endfunction

  // Every sample bit must reach the mask, so that a mask applied to the wrong entry or a stale mask
  // register gives a wrong header. The multiply and shift rounds are those of splitmix64.
  function automatic bit [39:0] mask_of(bit [127:0] sample);
    bit [63:0] x = sample[127:64] ^ {sample[30:0], sample[63:31]} ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[63:24];
  endfunction

  function automatic int unsigned tags_busy_count();
    int unsigned n = 0;
    for (int t = 0; t < 256; t++) n += tag_busy[t];
    return n;
  endfunction

  function automatic int unsigned outstanding();
    int unsigned n = 0;
    for (int e = 0; e < 8; e++) n += exp_ord[e].size() + exp_smp[e].size() + exp_tx[e].size();
    n += tags_busy_count() + in_frame[0] + in_frame[1] + ev_q[0].size() + ev_q[1].size();
    return n;
  endfunction

  // The transfer after presetn waits for the block to drain, so nothing is expected at its switch point.
  function automatic bit expectations_empty();
    for (int e = 0; e < 8; e++)
      if (exp_ord[e].size() + exp_smp[e].size() + exp_tx[e].size() != 0) return 1'b0;
    return tags_busy_count() == 0 && !in_frame[0] && !in_frame[1];
  endfunction

  // CORE RESET: drop every expectation, the outstanding masks become stale
  function automatic void scoreboard_flush();
    for (int e = 0; e < 8; e++) begin
      exp_ord[e].delete();
      exp_smp[e].delete();
      exp_tx[e].delete();
    end
    for (int t = 0; t < 256; t++)
      if (tag_busy[t]) tag_stale[t] = 1'b1;
    in_frame[0] = 1'b0;
    in_frame[1] = 1'b0;
    model_from_shadow_reset();
  endfunction

  // EVENT GENERATION
  function automatic bit [31:0] next_rx_pn(bit [10:0] handle);
    bit [31:0] base = rx_next[handle];
    bit [31:0] pn;
    int unsigned r = below(100);
    case (pn_style)
      0: begin
        if (r < 70) pn = base;
        else if (r < 90) pn = base + 1 + below(2);
        else pn = base - 1 - below(6);
      end
      1: begin
        if (r < 50) pn = base + 1;
        else if (r < 80) pn = base + 2 + below(3);
        else if (r < 90) pn = base - 1 - below(30);
        else pn = base - 1;
      end
      2: begin
        if (r < 35) pn = base;
        else if (r < 55) pn = base + 1 + below(5);
        else if (r < 70) pn = base - 2 - below(20);
        else if (r < 78) pn = base - 1;
        else if (r < 84) pn = base + 64 + below(200);
        else if (r < 88) pn = base + 250 + below(300);
        else if (r < 93) pn = base - 200 - below(100);
        else pn = base - 256 - below(2000);
      end
      3: begin
        if (r < 93) pn = base;
        else if (r < 97) pn = base + 64 + below(40);
        else pn = base + 1 + below(3);
      end
      default: pn = base;
    endcase
    if (pn >= base) rx_next[handle] = pn + 1;
    return pn;
  endfunction

  function automatic bit [127:0] gen_event();
    bit [127:0] ev;
    bit [10:0] handle;
    int unsigned r;
    bit [1:0] space;
    if (pool_in_turn && pool.size() != 0) begin
      handle = pool[pool_next % pool.size()];
      pool_next++;
    end else begin
      handle = (pool.size() != 0) ? pool[below(pool.size())] : 11'(rnd());
    end
    r = below(100);
    if (tx_space_force != 0) space = tx_space_force - 1;
    else space = chance(70) ? 2'(2 + below(2)) : 2'(below(2));
    if (r < mix_rx) begin
      ev = make_rx(handle, next_rx_pn(handle), chance(ack_now_pct));
    end else if (r < mix_rx + mix_tx) begin
      ev = make_tx(handle, space, 16'(tx_len_min + below(tx_len_max + 1 - tx_len_min)), rnd() % 2 == 0, 14'(rnd()),
                   rnd() % 2 == 0);
    end else if (r < mix_rx + mix_tx + mix_ackrx) begin
      ev = make_ackrx(handle, space, chance(50) ? 32'(below(300)) : rnd(), 16'(below(3000)),
                      chance(15) ? 16'(below(2000)) : 16'd0, chance(5));
    end else begin
      ev = make_open(handle, chance(50) ? 24'd0 : 24'(2400 + below(200000)));
    end
    return ev | (unused_bits(ev[127:126]) & unused_fill(ev));
  endfunction

  // The fill is a hash of the event rather than drawn from rnd(), so each seed keeps its traffic.
  function automatic bit [127:0] unused_fill(bit [127:0] ev);
    bit [63:0] x = ev[127:64] ^ 64'h9E37_79B9_7F4A_7C15;
    bit [63:0] y;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    y = (x ^ ev[63:0]) * 64'hBF58_476D_1CE4_E5B9;
    y = (y ^ (y >> 27)) * 64'h94D0_49BB_1331_11EB;
    y = y ^ (y >> 31);
    return {x, y};
  endfunction

  // Bits that no field of the type uses, which the block must ignore
  function automatic bit [127:0] unused_bits(bit [1:0] kind);
    bit [127:0] unused = '0;
    case (kind)
      EV_RX: begin
        unused[114:113] = '1;
        unused[79:0] = '1;
      end
      EV_TX: unused[80:0] = '1;
      EV_ACKRX: unused[47:0] = '1;
      default: begin
        unused[114:112] = '1;
        unused[87:0] = '1;
      end
    endcase
    return unused;
  endfunction

  function automatic void set_pool_engines(int unsigned engine_mask, int unsigned per_engine);
    pool.delete();
    for (int e = 0; e < 8; e++)
      if (engine_mask[e])
        for (int i = 0; i < per_engine; i++) pool.push_back(model.handle_of(e, below(256)));
  endfunction

  function automatic void push_event(int unsigned channel, bit [127:0] ev, int unsigned not_before);
    ev_q[channel].push_back(ev);
    ev_not_before[channel].push_back(not_before);
  endfunction

  // MONITORS AND DRIVERS ON clk
  always @(posedge clk) begin
    bit [127:0] ev;
    int unsigned engine;
    beat_t beats [$];
    bit has_sample;
    bit [127:0] sample;
    bit accepted [2];
    expected_beat_t rec;

    // RESET TRACKING
    if (!rst_n) begin
      if (rst_low == 0) scoreboard_flush();
      rst_low = rst_low + 1;
    end else if (rst_low != 0) begin
      rst_low = 0;
      events_since_reset = 0;
      beats_since_reset = 0;
    end
    if (random_inputs) start_state_free = 1'b1;
    else if (rst_low > RESET_GRACE) start_state_free = 1'b0;

    for (int ch = 0; ch < 2; ch++) res_ready_count[ch] += res_ready[ch];
    sample_ready_count += cph_sample_ready;

    if (rst_low > RESET_GRACE && !random_inputs) begin
      if (ev_ready[0] || ev_ready[1]) fail("ev_ready high while the core is in reset");
      if (res_valid[0] || res_valid[1]) fail("res_valid high while the core is in reset");
      if (cph_sample_valid) fail("cph_sample_valid high while the core is in reset");
    end

    // EVENTS IN ACCEPTANCE ORDER
    for (int ch = 0; ch < 2; ch++) begin
      accepted[ch] = ev_valid[ch] && ev_ready[ch] && !random_inputs;
      if (!accepted[ch]) continue;
      ev = ev_data[ch];
      if (ev_q[ch].size() != 0) begin
        void'(ev_q[ch].pop_front());
        void'(ev_not_before[ch].pop_front());
      end
      events_total++;
      accepted_on[ch]++;
      accept_cycle_on[ch] = cyc;
      if (!rst_n) begin
        if (rst_low > RESET_GRACE) fail($sformatf("event accepted on channel %0d during core reset", ch));
        continue;
      end
      events_since_reset++;
      if (switch_armed && stall_run >= SWITCH_GAP && expectations_empty()) begin
        shadow_reset();
        model_from_shadow_reset();
        switch_armed = 1'b0;
        switch_count++;
      end
      model.process(ev, engine, beats, has_sample, sample);
      accepted_by[engine]++;
      foreach (beats[i]) begin
        rec.beat = beats[i];
        rec.accept_cycle = cyc;
        exp_ord[engine].push_back(rec);
      end
      if (has_sample) exp_smp[engine].push_back({sample, 32'(cyc), 32'(exp_smp[engine].size())});
      last_accept_time = $realtime;
    end
    if ((ev_valid[0] || ev_valid[1]) && !accepted[0] && !accepted[1]) stall_run++;
    else if (accepted[0] || accepted[1]) stall_run = 0;

    // RESULTS
    for (int ch = 0; ch < 2; ch++) begin
      if (random_inputs || !rst_n) begin
        prev_res_stall[ch] = 1'b0;
        continue;
      end
      if (prev_res_stall[ch]) begin
        if (!res_valid[ch]) fail($sformatf("res%0d_valid dropped before the beat was accepted", ch));
        else if (res_data[ch] !== prev_res_data[ch] || res_kind[ch] !== prev_res_kind[ch] || res_last[ch] !== prev_res_last[ch])
          fail($sformatf("res%0d beat changed while stalled", ch));
      end
      prev_res_stall[ch] = res_valid[ch] && !res_ready[ch];
      prev_res_data[ch] = res_data[ch];
      prev_res_kind[ch] = res_kind[ch];
      prev_res_last[ch] = res_last[ch];
      if (res_valid[ch] && res_ready[ch]) begin
        beats_on[ch]++;
        check_beat(ch, res_data[ch], res_kind[ch], res_last[ch]);
      end
    end

    // SAMPLES TO THE CIPHER
    if (!random_inputs) begin
      if (prev_smp_stall && rst_low <= RESET_GRACE && rst_n) begin
        if (!cph_sample_valid) fail("cph_sample_valid dropped before the sample was accepted");
        else if (cph_sample_data !== prev_smp_data || cph_sample_tag !== prev_smp_tag) fail("sample changed while stalled");
      end
      prev_smp_stall = cph_sample_valid && !cph_sample_ready;
      prev_smp_data = cph_sample_data;
      prev_smp_tag = cph_sample_tag;
      if (cph_sample_valid && cph_sample_ready) take_sample(cph_sample_data, cph_sample_tag);
    end

    // NEXT CYCLE: EVENTS
    for (int ch = 0; ch < 2; ch++) begin
      if (random_inputs) begin
        ev_valid[ch] <= rnd() % 2 == 0;
        ev_data[ch] <= {rnd(), rnd(), rnd(), rnd()};
        continue;
      end
      if (traffic_on && ev_q[ch].size() == 0 && chance(traffic_rate)) push_event(ch, gen_event(), 0);
      if (ev_q[ch].size() != 0 && ev_not_before[ch][0] <= cyc + 1) begin
        ev_valid[ch] <= 1'b1;
        ev_data[ch] <= ev_q[ch][0];
      end else begin
        ev_valid[ch] <= 1'b0;
        ev_data[ch] <= {rnd(), rnd(), rnd(), rnd()};
      end
    end

    // NEXT CYCLE: RESULT READY
    for (int ch = 0; ch < 2; ch++) begin
      if (random_inputs) begin
        res_ready_policy[ch] <= rnd() % 2 == 0;
      end else if (res_stall_left[ch] != 0) begin
        res_stall_left[ch]--;
        res_ready_policy[ch] <= 1'b0;
      end else if (res_ready_period[ch] != 0) begin
        res_ready_policy[ch] <= (cyc + 1) % res_ready_period[ch] == 0;
      end else if (res_bursts[ch]) begin
        if (res_burst_left[ch] == 0) begin
          res_burst_on[ch] = !res_burst_on[ch];
          res_burst_left[ch] = res_burst_on[ch] ? 1 + below(16) : 1 + below(48);
        end
        res_burst_left[ch]--;
        res_ready_policy[ch] <= res_burst_on[ch];
      end else begin
        res_ready_policy[ch] <= chance(res_ready_pct[ch]);
      end
    end

    // NEXT CYCLE: CIPHER
    drive_cipher();

    outstanding_now = outstanding();
    busy_tags_now = tags_busy_count();
    for (int e = 0; e < 8; e++)
      if (exp_tx[e].size() > stored_peak[e]) stored_peak[e] = exp_tx[e].size();
    cyc = cyc + 1;
  end

  function automatic void check_beat(int unsigned ch, bit [127:0] data, bit [2:0] kind, bit last);
    int unsigned engine;
    expected_beat_t rec;
    bit found;

    beats_since_reset++;
    kind_count[kind]++;

    if (in_frame[ch]) begin
      engine = frame_engine[ch];
      if (exp_ord[engine].size() == 0 || exp_ord[engine][0].beat.kind != KIND_ACK_RANGES) begin
        fail($sformatf("res%0d: frame of engine %0d cut by a beat of kind %0d (%h)", ch, engine, kind, data));
        in_frame[ch] = 1'b0;
        return;
      end
      rec = exp_ord[engine].pop_front();
      if (kind != rec.beat.kind || last != rec.beat.last || data != rec.beat.data)
        fail($sformatf("res%0d engine %0d: ACK_RANGES beat\n  got  kind %0d last %0d %h\n  want kind %0d last %0d %h",
                       ch, engine, kind, last, data, rec.beat.kind, rec.beat.last, rec.beat.data));
      if (last) in_frame[ch] = 1'b0;
      return;
    end

    if (kind == KIND_ACK_RANGES || kind > KIND_OPENED) begin
      fail($sformatf("res%0d: beat of kind %0d outside a frame (%h)", ch, kind, data));
      return;
    end
    engine = model.engine_of(data[127:117]);
    if (engine / 4 != ch) fail($sformatf("res%0d: result of engine %0d on the wrong channel (%h)", ch, engine, data));

    if (kind == KIND_TX_PACKET) begin
      found = 1'b0;
      foreach (exp_tx[engine][i]) begin
        if (exp_tx[engine][i].data == data) begin
          note_latency(exp_tx[engine][i].accept_cycle, exp_tx[engine][i].excluded);
          if (turns_checked) masked_turn_check(ch, engine, i, exp_tx[engine][i]);
          exp_tx[engine].delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("res%0d: TX_PACKET matches no returned mask of engine %0d: %h", ch, engine, data));
        foreach (exp_tx[engine][i]) $display("  awaited %h", exp_tx[engine][i].data);
      end
      if (!last) fail($sformatf("res%0d: TX_PACKET without last", ch));
      return;
    end

    if (exp_ord[engine].size() == 0) begin
      fail($sformatf("res%0d: extra result of engine %0d kind %0d last %0d %h", ch, engine, kind, last, data));
      return;
    end
    rec = exp_ord[engine].pop_front();
    ordered_started[engine]++;
    foreach (exp_tx[engine][i])
      if (cyc <= exp_tx[engine][i].mask_cycle + MASK_DECISION) exp_tx[engine][i].ordered_mark++;
    if (marker_armed && kind == KIND_ACK_RECEIVED && data[127:117] == marker_handle) marker_cycle = cyc;
    if (kind != rec.beat.kind || last != rec.beat.last || data != rec.beat.data) begin
      fail($sformatf("res%0d engine %0d: result mismatch\n  got  kind %0d last %0d %h\n  want kind %0d last %0d %h",
                     ch, engine, kind, last, data, rec.beat.kind, rec.beat.last, rec.beat.data));
    end
    note_latency(rec.accept_cycle, 0);
    if (kind == KIND_ACK_HEADER) begin
      header_ranges_last = int'(data[74:69]) + 1;
      if (header_ranges_last < header_ranges_least) header_ranges_least = header_ranges_last;
    end
    if (!last) begin
      in_frame[ch] = 1'b1;
      frame_engine[ch] = engine;
    end
  endfunction

  function automatic void note_latency(int unsigned accept_cycle, int unsigned excluded);
    int unsigned latency = cyc - accept_cycle - excluded;
    if (!measure_latency) return;
    latency_last = latency;
    latency_seen++;
    latency_log.push_back(latency);
    if (latency > latency_worst) latency_worst = latency;
  endfunction

  function automatic void take_sample(bit [127:0] data, bit [7:0] tag);
    int unsigned engine = tag[7:5];
    bit found = 1'b0;
    bit stale = !rst_n || rst_low != 0;
    samples_seen++;
    pn_length_seen[data[114:113]]++;
    if (!start_state_free && tag[4:0] >= PENDING_ENTRIES) fail($sformatf("sample tag %h names entry %0d", tag, tag[4:0]));
    if (!start_state_free && tag_busy[tag]) fail($sformatf("sample tag %h reused while its mask is outstanding", tag));
    if (!stale) begin
      foreach (exp_smp[engine][i]) begin
        if (exp_smp[engine][i].data == data) begin
          tag_accept_cycle[tag] = exp_smp[engine][i].accept_cycle;
          if (turns_checked) sample_turn_check(engine, i, exp_smp[engine][i]);
          exp_smp[engine].delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) fail($sformatf("sample with tag %h matches no admitted TX of engine %0d: %h", tag, engine, data));
    end
    tag_busy[tag] = 1'b1;
    tag_stale[tag] = stale || !found;
    tag_sample[tag] = data;
    tag_sample_cycle[tag] = cyc;
    last_sample_cycle[engine] = cyc;
    if (tags_in_engine(engine) > max_tags_busy[engine]) max_tags_busy[engine] = tags_in_engine(engine);
    schedule_mask(tag);
  endfunction

  // A sample must be the oldest that its engine still owes, and leave within its bound.
  function automatic void sample_turn_check(int unsigned engine, int unsigned index, expected_sample_t rec);
    int unsigned waited = cyc - rec.accept_cycle;
    int unsigned bound = sample_turn * (rec.ahead + 1) + LATENCY_LIMIT;
    samples_timed++;
    if (index != 0) begin
      if (sample_order_misses == 0)
        sample_order_first = $sformatf("engine %0d, transmit accepted in cycle %0d before one accepted in cycle %0d",
                                       engine, rec.accept_cycle, exp_smp[engine][0].accept_cycle);
      sample_order_misses++;
    end
    if (waited > sample_wait_worst) sample_wait_worst = waited;
    if (rec.ahead > sample_ahead_worst) sample_ahead_worst = rec.ahead;
    if (sample_bounded && waited > bound) begin
      if (waited - bound > sample_excess_worst) begin
        sample_excess_worst = waited - bound;
        sample_wait_example = $sformatf("engine %0d, accepted in cycle %0d with %0d older samples owed, sent after %0d cycles, bound %0d",
                                        engine, rec.accept_cycle, rec.ahead, waited, bound);
      end
      sample_wait_misses++;
    end
  endfunction

  // A masked result must follow every masked result of its engine whose mask came earlier, and leave
  // within its bound.
  function automatic void masked_turn_check(int unsigned ch, int unsigned engine, int unsigned index, expected_packet_t rec);
    int unsigned waited = masked_in_ready_cycles ? res_ready_count[ch] - rec.ready_mark : cyc - rec.mask_cycle;
    int unsigned bound = masked_turn * (rec.ahead + 1) + masked_slack;
    int unsigned passed = ordered_started[engine] - rec.ordered_mark;
    int unsigned passing_bound = rec.ahead + 1 + passing_slack;
    masked_timed++;
    if (passed > passing_worst) passing_worst = passed;
    if (passed > rec.ahead + 1 && passed - rec.ahead - 1 > passing_beyond_worst)
      passing_beyond_worst = passed - rec.ahead - 1;
    if (passing_bounded && passed > passing_bound) begin
      if (passed - passing_bound > passing_excess_worst) begin
        passing_excess_worst = passed - passing_bound;
        passing_example = $sformatf("engine %0d, mask in cycle %0d with %0d older masked results owed, %0d ordered results passed, bound %0d",
                                    engine, rec.mask_cycle, rec.ahead, passed, passing_bound);
      end
      passing_misses++;
    end
    if (index != 0) begin
      if (masked_order_misses == 0)
        masked_order_first = $sformatf("engine %0d, mask in cycle %0d before one in cycle %0d",
                                       engine, rec.mask_cycle, exp_tx[engine][0].mask_cycle);
      masked_order_misses++;
    end
    if (waited > masked_wait_worst) masked_wait_worst = waited;
    if (rec.ahead > masked_ahead_worst) masked_ahead_worst = rec.ahead;
    if (masked_bounded && waited > bound) begin
      if (waited - bound > masked_excess_worst) begin
        masked_excess_worst = waited - bound;
        masked_wait_example = $sformatf("engine %0d, mask in cycle %0d with %0d older masked results owed, sent after %0d, bound %0d",
                                        engine, rec.mask_cycle, rec.ahead, waited, bound);
      end
      masked_wait_misses++;
    end
  endfunction

  function automatic void turns_clear();
    sample_order_misses = 0;
    masked_order_misses = 0;
    sample_wait_misses = 0;
    masked_wait_misses = 0;
    samples_timed = 0;
    masked_timed = 0;
    sample_wait_worst = 0;
    masked_wait_worst = 0;
    sample_ahead_worst = 0;
    masked_ahead_worst = 0;
    sample_excess_worst = 0;
    masked_excess_worst = 0;
    sample_order_first = "";
    masked_order_first = "";
    sample_wait_example = "";
    masked_wait_example = "";
    passing_misses = 0;
    passing_worst = 0;
    passing_beyond_worst = 0;
    passing_excess_worst = 0;
    passing_example = "";
  endfunction

  function automatic int unsigned tags_in_engine(int unsigned engine);
    int unsigned n = 0;
    for (int i = 0; i < 32; i++) n += tag_busy[engine * 32 + i];
    return n;
  endfunction

  // A slot in cycles cyc+1 to cyc+32 is always free, since at most one sample is taken a cycle.
  function automatic void schedule_mask(bit [7:0] tag);
    int unsigned delay;
    if (mask_mode == 2) begin
      late_q.push_back(tag);
      return;
    end
    if (mask_mode == 0) delay = mask_delay;
    else if (mask_mode == 3) delay = mask_delay - samples_seen % 2;
    else delay = mask_min + below(33 - mask_min);
    for (int d = delay; d <= 32; d++) begin
      if (!sched_valid[(cyc + d) % 64]) begin
        sched_valid[(cyc + d) % 64] = 1'b1;
        sched_tag[(cyc + d) % 64] = tag;
        return;
      end
    end
    for (int d = delay - 1; d >= 1; d--) begin
      if (!sched_valid[(cyc + d) % 64]) begin
        sched_valid[(cyc + d) % 64] = 1'b1;
        sched_tag[(cyc + d) % 64] = tag;
        return;
      end
    end
    fail("cipher model found no free mask slot");
  endfunction

  function automatic void drive_cipher();
    int unsigned slot = (cyc + 1) % 64;
    bit [7:0] tag;
    bit [39:0] mask;
    int unsigned engine;

    if (random_inputs) begin
      cph_sample_ready <= rnd() % 2 == 0;
      cph_mask_valid <= rnd() % 4 == 0;
      cph_mask_data <= 40'({rnd(), rnd()});
      cph_mask_tag <= 8'(rnd());
      return;
    end

    if (sample_ready_period != 0) cph_sample_ready <= (cyc + 1) % sample_ready_period == 0;
    else cph_sample_ready <= chance(sample_ready_pct) || cyc + 1 == ready_pulse_cycle;
    if (sched_valid[slot]) begin
      sched_valid[slot] = 1'b0;
      tag = sched_tag[slot];
      mask = mask_of(tag_sample[tag]);
      cph_mask_valid <= 1'b1;
      cph_mask_tag <= tag;
      cph_mask_data <= mask;
      masks_sent++;
      if (cyc + 1 - tag_sample_cycle[tag] > max_mask_delay) max_mask_delay = cyc + 1 - tag_sample_cycle[tag];
      tag_busy[tag] = 1'b0;
      if (!tag_stale[tag]) begin
        engine = tag[7:5];
        exp_tx[engine].push_back({protect(tag_sample[tag], mask), 32'(tag_accept_cycle[tag]),
                                  32'(cyc + 1 - tag_sample_cycle[tag]), 32'(cyc + 1), 32'(exp_tx[engine].size()),
                                  32'(res_ready_count[engine / 4]), 32'(ordered_started[engine])});
      end
    end else if (inject_q.size() != 0) begin
      tag = inject_q.pop_front();
      cph_mask_valid <= 1'b1;
      cph_mask_tag <= tag;
      cph_mask_data <= 40'({rnd(), rnd()});
      masks_injected++;
    end else begin
      cph_mask_valid <= 1'b0;
      cph_mask_tag <= 8'(rnd());
      cph_mask_data <= 40'({rnd(), rnd()});
    end
  endfunction

  // pready must be low while presetn is asserted, after its synchronizer
  int unsigned prst_low;
  bit          arm_on_release;
  realtime     presetn_release_time;

  always @(negedge pclk) begin
    if (!presetn) begin
      prst_low = prst_low + 1;
    end else if (prst_low != 0) begin
      prst_low = 0;
      presetn_release_time = $realtime;
      if (arm_on_release) switch_armed = 1'b1;
      arm_on_release = 1'b0;
    end
    if (prst_low > RESET_GRACE && pready && !random_inputs) fail("pready high while presetn is asserted");
  end

  // WAITING
  task automatic clk_cycles(int unsigned n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pclk_cycles(int unsigned n);
    repeat (n) @(negedge pclk);
  endtask

  function automatic void drain_failed();
    fail($sformatf("drain timed out, %0d items outstanding", outstanding()));
    for (int e = 0; e < 8; e++) begin
      if (exp_ord[e].size() != 0)
        $display("  engine %0d awaits %0d ordered beats, first kind %0d %h", e, exp_ord[e].size(),
                 exp_ord[e][0].beat.kind, exp_ord[e][0].beat.data);
      if (exp_smp[e].size() != 0) $display("  engine %0d awaits %0d samples", e, exp_smp[e].size());
      if (exp_tx[e].size() != 0) $display("  engine %0d awaits %0d TX_PACKET results", e, exp_tx[e].size());
    end
    $display("  masks outstanding %0d, events queued %0d %0d", tags_busy_count(), ev_q[0].size(), ev_q[1].size());
    finish_run();
  endfunction

  task automatic drain(int unsigned timeout = 30000);
    int unsigned waited = 0;
    traffic_on = 1'b0;

    // Events pushed from the pclk side can fall between a clk edge and the next falling edge, so a
    // rising edge refreshes the count first.
    @(posedge clk);
    @(negedge clk);
    while (outstanding_now != 0 || ev_valid[0] || ev_valid[1]) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) drain_failed();
    end
    clk_cycles(4);
  endtask

  task automatic run_traffic(int unsigned cycles);
    traffic_on = 1'b1;
    clk_cycles(cycles);
    traffic_on = 1'b0;
  endtask

  // APB SEQUENCER
  // Tests queue commands here, so each call site stays small when Verilator inlines tasks into processes.
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_DONE = 3;
  localparam int APB_RESET = 4;

  typedef struct packed {
    bit [1:0]  op;                       // 0 read, 1 write, 2 presetn pulse
    bit        now;                      // start in the cycle the previous command ends
    bit [11:0] addr;
    bit [31:0] data;
    bit [15:0] cycles;
  } apb_command_t;

  apb_command_t apb_queue [$];
  apb_command_t apb_current;
  int          apb_state;
  int unsigned apb_wait;
  int unsigned apb_issued;
  int unsigned apb_completed;
  bit [31:0]   apb_data;
  bit          apb_err;

  function automatic void apb_start();
    apb_current = apb_queue.pop_front();
    apb_wait = 0;
    if (apb_current.op == 2'd2) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      apb_state = APB_RESET;
    end else begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_current.op == 2'd1;
      paddr = apb_current.addr;
      pwdata = apb_current.data;
      apb_state = APB_SETUP;
    end
  endfunction

  always @(negedge pclk) begin
    case (apb_state)
      APB_SETUP: begin
        penable = 1'b1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        apb_wait++;
        if (apb_wait > 200) begin
          fail($sformatf("APB access to %h never completed", apb_current.addr));
          apb_err = 1'b1;
          apb_state = APB_DONE;
        end
      end
      APB_DONE: begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'(rnd());
        pwdata = rnd();
        apb_completed++;
        apb_state = APB_IDLE;
      end
      APB_RESET: begin
        apb_wait++;
        if (apb_wait >= apb_current.cycles) begin
          presetn = 1'b1;
          apb_completed++;
          apb_state = APB_IDLE;
          if (apb_queue.size() != 0 && apb_queue[0].now) apb_start();
        end
      end
      default: if (apb_queue.size() != 0) apb_start();
    endcase
  end

  always @(posedge pclk) begin
    if (apb_state == APB_ACCESS && pready === 1'b1) begin
      apb_data = prdata;
      apb_err = pslverr;
      apb_state = APB_DONE;
    end
  end

  task automatic apb_command(bit [1:0] op, bit now, bit [11:0] addr, bit [31:0] data, bit [15:0] cycles);
    int unsigned id = apb_issued;
    apb_issued++;
    apb_queue.push_back({op, now, addr, data, cycles});
    while (apb_completed <= id) @(posedge pclk);
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit now,
                            output bit [31:0] rdata, output bit err);
    apb_command(write ? 2'd1 : 2'd0, now, addr, wdata, 16'd0);
    rdata = apb_data;
    err = apb_err;
  endtask

  task automatic exec_apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    apb_access(1'b0, addr, 32'd0, 1'b0, data, err);
  endtask

  task automatic exec_apb_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
    bit [31:0] unused;
    apb_access(1'b1, addr, data, 1'b0, unused, err);
  endtask

  function automatic bit [31:0] shadow_value(bit [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID:          return BLOCK_ID;
      ADDR_CTRL:        return reg_ctrl & 32'h1;
      ADDR_HASH_SEED:   return 32'(reg_seed);
      ADDR_IMPAIR_K:    return 32'(reg_k);
      ADDR_ACK_EVERY:   return 32'(reg_every);
      ADDR_RANGE_LIMIT: return 32'(reg_limit);
      ADDR_INIT_CWND:   return 32'(reg_cwnd);
      default:          return 32'd0;
    endcase
  endfunction

  task automatic exec_read_expect(bit [11:0] addr, bit [31:0] expected, bit expect_err, string what);
    bit [31:0] data;
    bit err;
    exec_apb_read(addr, data, err);
    if (err !== expect_err) fail($sformatf("%s: read of %h answered pslverr %0d, expected %0d", what, addr, err, expect_err));
    else if (!err && data !== expected) fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  // A write that is answered without error updates the shadow and, for the configuration, the model.
  task automatic exec_write_expect(bit [11:0] addr, bit [31:0] data, bit expect_err, string what);
    bit err;
    exec_apb_write(addr, data, err);
    if (err !== expect_err) fail($sformatf("%s: write of %h to %h answered pslverr %0d, expected %0d", what, data, addr, err, expect_err));
    if (err) return;
    case ({addr[11:2], 2'b00})
      ADDR_CTRL:        reg_ctrl = data & 32'h1;
      ADDR_HASH_SEED:   reg_seed = data[10:0];
      ADDR_IMPAIR_K:    reg_k = data[4:0];
      ADDR_ACK_EVERY:   reg_every = data[3:0];
      ADDR_RANGE_LIMIT: reg_limit = data[5:0];
      ADDR_INIT_CWND:   reg_cwnd = data[23:0];
      default: ;
    endcase
    model.apply_transfer(reg_seed, reg_k, reg_every, reg_limit, reg_cwnd,
                         {addr[11:2], 2'b00} == ADDR_HASH_SEED, {addr[11:2], 2'b00} == ADDR_IMPAIR_K);
  endtask

  task automatic exec_read_status(output bit [31:0] status);
    bit err;
    exec_apb_read(ADDR_STATUS, status, err);
    if (err) fail("STATUS answered pslverr");
  endtask

  // Waits for the core out of reset and no transfer under way.
  task automatic exec_wait_settled(int unsigned timeout = 400);
    bit [31:0] status;
    for (int i = 0; i < timeout; i++) begin
      exec_read_status(status);
      if (status[2:0] == 3'b000 || status[2:0] == 3'b010) return;
    end
    fail($sformatf("STATUS stays at %h", status));
  endtask

  task automatic exec_stop_block();
    bit [31:0] status;
    exec_wait_settled();
    exec_write_expect(ADDR_CTRL, 32'h0, 1'b0, "stop");
    for (int i = 0; i < 2000; i++) begin
      exec_read_status(status);
      if (status[2:0] == 3'b010) return;
    end
    fail($sformatf("block never stopped, STATUS %h", status));
  endtask

  task automatic exec_start_block();
    exec_wait_settled();
    exec_write_expect(ADDR_CTRL, 32'h1, 1'b0, "start");
    exec_wait_settled();
  endtask

  // Writes a configuration register with the block stopped, as the specification requires.
  task automatic exec_configure(bit [11:0] addr, bit [31:0] data);
    exec_write_expect(addr, data, 1'b0, "configure");
    exec_wait_settled();
  endtask

  task automatic exec_configure_all(bit [10:0] seed_value, bit [4:0] k, bit [3:0] every, bit [5:0] limit, bit [23:0] cwnd_init);
    exec_stop_block();
    exec_configure(ADDR_HASH_SEED, 32'(seed_value));
    exec_configure(ADDR_IMPAIR_K, 32'(k));
    exec_configure(ADDR_ACK_EVERY, 32'(every));
    exec_configure(ADDR_RANGE_LIMIT, 32'(limit));
    exec_configure(ADDR_INIT_CWND, 32'(cwnd_init));
    exec_start_block();
  endtask

  task automatic exec_read_all_registers(string what);
    exec_read_expect(ADDR_ID, BLOCK_ID, 1'b0, what);
    exec_read_expect(ADDR_CTRL, shadow_value(ADDR_CTRL), 1'b0, what);
    exec_read_expect(ADDR_HASH_SEED, shadow_value(ADDR_HASH_SEED), 1'b0, what);
    exec_read_expect(ADDR_IMPAIR_K, shadow_value(ADDR_IMPAIR_K), 1'b0, what);
    exec_read_expect(ADDR_ACK_EVERY, shadow_value(ADDR_ACK_EVERY), 1'b0, what);
    exec_read_expect(ADDR_RANGE_LIMIT, shadow_value(ADDR_RANGE_LIMIT), 1'b0, what);
    exec_read_expect(ADDR_INIT_CWND, shadow_value(ADDR_INIT_CWND), 1'b0, what);
  endtask

  // Counters are copied to pclk continuously, so they are read after a quiet spell.
  task automatic exec_check_counters(string what, int unsigned dropped);
    clk_cycles(100);
    pclk_cycles(10);
    exec_read_expect(ADDR_EVENTS, events_since_reset, 1'b0, {what, " EVENTS_ACCEPTED"});
    exec_read_expect(ADDR_RESULTS, beats_since_reset, 1'b0, {what, " RESULTS_SENT"});
    exec_read_expect(ADDR_MASKS_DROPPED, dropped, 1'b0, {what, " MASKS_DROPPED"});
  endtask

  // RESETS
  task automatic core_reset_pulse(int unsigned cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic exec_apb_reset_pulse(int unsigned cycles);
    apb_command(2'd2, 1'b0, 12'd0, 32'd0, 16'(cycles));
  endtask

  // presetn pulse, then a read that starts in the first cycle after it
  task automatic exec_apb_reset_then_read(int unsigned cycles, bit [11:0] addr, output bit [31:0] data, output bit err);
    int unsigned id = apb_issued;
    apb_issued += 2;
    apb_queue.push_back({2'd2, 1'b0, 12'd0, 32'd0, 16'(cycles)});
    apb_queue.push_back({2'd0, 1'b1, addr, 32'd0, 16'd0});
    while (apb_completed <= id + 1) @(posedge pclk);
    data = apb_data;
    err = apb_err;
  endtask

  // REGISTER OPERATIONS
  // Each operation runs in one process, so that its APB sequence is inlined once.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_EXPECT = 2;
  localparam int OP_WRITE_EXPECT = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_SETTLE = 5;
  localparam int OP_STOP = 6;
  localparam int OP_START = 7;
  localparam int OP_CONFIGURE = 8;
  localparam int OP_CONFIGURE_ALL = 9;
  localparam int OP_READ_ALL = 10;
  localparam int OP_COUNTERS = 11;
  localparam int OP_PRESETN = 12;
  localparam int OP_PRESETN_READ = 13;

  typedef struct packed {
    bit [3:0]  op;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] extra;
    bit        expect_err;
  } register_op_t;

  register_op_t register_ops [$];
  string       register_whats [$];
  int unsigned register_issued;
  int unsigned register_done;
  bit [31:0]   register_data;
  bit          register_err;

  initial begin
    register_op_t command;
    string what;
    register_issued = 0;
    register_done = 0;
    forever begin
      @(posedge pclk);
      while (register_ops.size() != 0) begin
        command = register_ops.pop_front();
        what = register_whats.pop_front();
        case (int'(command.op))
          OP_READ:          exec_apb_read(command.addr, register_data, register_err);
          OP_WRITE:         exec_apb_write(command.addr, command.data, register_err);
          OP_READ_EXPECT:   exec_read_expect(command.addr, command.data, command.expect_err, what);
          OP_WRITE_EXPECT:  exec_write_expect(command.addr, command.data, command.expect_err, what);
          OP_STATUS:        exec_read_status(register_data);
          OP_SETTLE:        exec_wait_settled();
          OP_STOP:          exec_stop_block();
          OP_START:         exec_start_block();
          OP_CONFIGURE:     exec_configure(command.addr, command.data);
          OP_CONFIGURE_ALL: exec_configure_all(command.data[10:0], command.data[15:11], command.data[19:16],
                                               command.data[25:20], command.extra[23:0]);
          OP_READ_ALL:      exec_read_all_registers(what);
          OP_COUNTERS:      exec_check_counters(what, command.data);
          OP_PRESETN:       exec_apb_reset_pulse(command.data);
          default:          exec_apb_reset_then_read(command.data, command.addr, register_data, register_err);
        endcase
        register_done++;
      end
    end
  end

  task automatic register_op(int op, bit [11:0] addr, bit [31:0] data, bit [31:0] extra, bit expect_err, string what);
    int unsigned id = register_issued;
    register_issued++;
    register_ops.push_back({4'(op), addr, data, extra, expect_err});
    register_whats.push_back(what);
    while (register_done <= id) @(negedge pclk);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    register_op(OP_READ, addr, 32'd0, 32'd0, 1'b0, "");
    data = register_data;
    err = register_err;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
    register_op(OP_WRITE, addr, data, 32'd0, 1'b0, "");
    err = register_err;
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, bit expect_err, string what);
    register_op(OP_READ_EXPECT, addr, expected, 32'd0, expect_err, what);
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit expect_err, string what);
    register_op(OP_WRITE_EXPECT, addr, data, 32'd0, expect_err, what);
  endtask

  task automatic read_status(output bit [31:0] status);
    register_op(OP_STATUS, 12'd0, 32'd0, 32'd0, 1'b0, "");
    status = register_data;
  endtask

  task automatic wait_settled();
    register_op(OP_SETTLE, 12'd0, 32'd0, 32'd0, 1'b0, "");
  endtask

  task automatic stop_block();
    register_op(OP_STOP, 12'd0, 32'd0, 32'd0, 1'b0, "");
  endtask

  task automatic start_block();
    register_op(OP_START, 12'd0, 32'd0, 32'd0, 1'b0, "");
  endtask

  task automatic configure(bit [11:0] addr, bit [31:0] data);
    register_op(OP_CONFIGURE, addr, data, 32'd0, 1'b0, "");
  endtask

  task automatic configure_all(bit [10:0] seed_value, bit [4:0] k, bit [3:0] every, bit [5:0] limit, bit [23:0] cwnd_init);
    register_op(OP_CONFIGURE_ALL, 12'd0, {6'd0, limit, every, k, seed_value}, 32'(cwnd_init), 1'b0, "");
  endtask

  task automatic read_all_registers(string what);
    register_op(OP_READ_ALL, 12'd0, 32'd0, 32'd0, 1'b0, what);
  endtask

  task automatic check_counters(string what, int unsigned dropped);
    register_op(OP_COUNTERS, 12'd0, dropped, 32'd0, 1'b0, what);
  endtask

  task automatic apb_reset_pulse(int unsigned cycles);
    register_op(OP_PRESETN, 12'd0, cycles, 32'd0, 1'b0, "");
  endtask

  task automatic apb_reset_then_read(int unsigned cycles, bit [11:0] addr, output bit [31:0] data, output bit err);
    register_op(OP_PRESETN_READ, addr, cycles, 32'd0, 1'b0, "");
    data = register_data;
    err = register_err;
  endtask

  // Both resets at their minimum lengths from one instant, then the transfer that follows.
  task automatic reset_both();
    fork
      core_reset_pulse(48);
      apb_reset_pulse(4);
    join
    shadow_reset();
    model_from_shadow_reset();
    wait_settled();
  endtask

  task automatic random_start(int unsigned cycles);
    random_inputs = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      psel = rnd() % 2 == 0;
      penable = rnd() % 2 == 0;
      pwrite = rnd() % 2 == 0;
      paddr = 12'(rnd() % 64);
      pwdata = rnd();
      if (rnd() % 64 == 0) rst_n = ~rst_n;
      if (rnd() % 64 == 0) presetn = ~presetn;
    end
    @(negedge clk);
    psel = 1'b0;
    penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    random_inputs = 1'b0;
    ev_q[0].delete();
    ev_q[1].delete();
    ev_not_before[0].delete();
    ev_not_before[1].delete();
  endtask

  // RUN END
  function automatic void finish_run();
    $display("summary: events %0d, beats by kind TX_PACKET %0d TX_BLOCKED %0d ACK_HEADER %0d ACK_RANGES %0d ACK_RECEIVED %0d OPENED %0d",
             events_total, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5]);
    $display("summary: frames %0d, most ranges %0d, withheld %0d, due with empty window %0d, blocked %0d",
             model.frames, model.max_ranges, model.withheld_count, model.empty_due_count, model.blocked_count);
    $display("summary: samples %0d, masks %0d, injected masks %0d, longest mask turnaround %0d",
             samples_seen, masks_sent, masks_injected, max_mask_delay);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // TRAFFIC PRESETS
  task automatic traffic_defaults();
    traffic_rate = 100;
    mix_rx = 40;
    mix_tx = 30;
    mix_ackrx = 28;
    ack_now_pct = 10;
    pn_style = 0;
    tx_len_min = 1;
    tx_len_max = 1200;
    tx_space_force = 0;
    pool.delete();
    pool_in_turn = 1'b0;
    pool_next = 0;
    for (int ch = 0; ch < 2; ch++) begin
      res_ready_pct[ch] = 100;
      res_ready_period[ch] = 0;
      res_bursts[ch] = 1'b0;
      res_burst_on[ch] = 1'b0;
      res_burst_left[ch] = 0;
    end
    mask_mode = 0;
    mask_delay = 20;
    mask_min = 1;
    sample_ready_pct = 100;
    sample_ready_period = 0;
    turns_checked = 1'b0;
    sample_bounded = 1'b0;
    masked_bounded = 1'b0;
    passing_bounded = 1'b0;
  endtask

  // DIRECTED CASES
  task automatic wait_accepted(int unsigned ch, int unsigned target, string what);
    int unsigned waited = 0;
    while (accepted_on[ch] < target) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: channel %0d stopped accepting", what, ch));
        return;
      end
    end
  endtask

  // Events that an engine takes in while its result channel is stalled, seen at the ports: once the
  // engine is full, the channel's input buffer keeps two more and then stops accepting.
  task automatic measure_engine_depth(int unsigned engine, output int unsigned depth);
    int unsigned start = accepted_on[0];
    int unsigned quiet = 0;
    int unsigned seen;
    res_stall_left[engine / 4] = 1000000;
    for (int i = 0; i < 40; i++)
      push_event(0, make_ackrx(model.handle_of(engine, 60 + i), 2'd2, 32'(i), 16'd0, 16'd0, 1'b0), 0);
    while (quiet < 60) begin
      seen = accepted_on[0];
      @(negedge clk);
      quiet = (accepted_on[0] == seen) ? quiet + 1 : 0;
    end
    depth = accepted_on[0] - start - 2;
    ev_q[0].delete();
    ev_not_before[0].delete();
    res_stall_left[engine / 4] = 0;
    drain();
    $display("order: engine %0d takes %0d events while its results are held", engine, depth);
  endtask

  // Engine e holds one sample in its register and takes a second transmit while three samples of
  // another engine fill the east side. From the rise of cph_sample_ready the arbiter serves engine e
  // alone, so the second handshake must fall in the same cycle for every engine at every offset.
  task automatic case_sample_release(int unsigned max_offset);
    int unsigned handshake [8];
    int unsigned start;
    int unsigned saved_mode = mask_mode;
    int unsigned saved_delay = mask_delay;
    mask_mode = 0;
    mask_delay = 2;
    for (int offset = 0; offset <= int'(max_offset); offset++) begin
      for (int e = 0; e < 8; e++) begin
        sample_ready_pct = 0;
        for (int i = 0; i < 3; i++)
          push_event(0, make_tx(model.handle_of((e + 1) % 8, 180 + i), 2'd2, 16'(50 + i), 1'b0, 14'(i), 1'b0), 0);
        clk_cycles(12);
        start = accepted_on[1];
        push_event(1, make_tx(model.handle_of(e, 184), 2'd2, 16'd60, 1'b0, 14'd5, 1'b0), 0);
        push_event(1, make_tx(model.handle_of(e, 185), 2'd3, 16'd61, 1'b1, 14'd6, 1'b0), 0);
        wait_accepted(1, start + 2, "sample release");
        clk_cycles(offset);
        sample_ready_pct = 100;
        drain(2000);
        handshake[e] = last_sample_cycle[e] - accept_cycle_on[1];
        if (handshake[e] != handshake[0])
          fail($sformatf("cipher: ready raised %0d cycles after the second transmit, engine %0d sent its sample %0d cycles after it, engine 0 %0d",
                         offset, e, handshake[e], handshake[0]));
      end
      $display("cipher: ready raised %0d cycles after the second transmit, its sample %0d cycles after it", offset, handshake[0]);
    end
    mask_mode = saved_mode;
    mask_delay = saved_delay;
  endtask

  // Engine 0 starved on one channel with its head waiting, the rest of the case follows.
  task automatic starve_engine0(int unsigned ch, int unsigned depth, int unsigned slot_base);
    int unsigned start = accepted_on[ch];
    res_stall_left[0] = 1000000;
    for (int i = 0; i < depth; i++)
      push_event(ch, make_ackrx(model.handle_of(0, slot_base + i), 2'd1, 32'(i), 16'd0, 16'd0, 1'b0), 0);
    wait_accepted(ch, start + depth, "starve");
    clk_cycles(30);
    push_event(ch, make_ackrx(model.handle_of(0, slot_base + depth), 2'd2, 32'd5, 16'd0, 16'd0, 1'b0), 0);
    wait_accepted(ch, start + depth + 1, "starve");
    clk_cycles(5);
  endtask

  // Engine 0 starved, channel 0 holds A for it, then B (channel 0) and C (channel 1) arrive in one
  // cycle for one connection of engine 4. B must take packet number n and C n + 1.
  task automatic case_channel_order(int unsigned depth);
    bit [10:0] target = model.handle_of(4, 91);
    int unsigned start0;
    int unsigned start1;
    int unsigned when;
    starve_engine0(0, depth, 100);
    start0 = accepted_on[0];
    start1 = accepted_on[1];
    when = cyc + 3;
    push_event(0, make_tx(target, 2'd2, 16'd100, 1'b0, 14'd1, 1'b0), when);
    push_event(1, make_tx(target, 2'd2, 16'd200, 1'b1, 14'd2, 1'b0), when);
    wait_accepted(0, start0 + 1, "channel order");
    wait_accepted(1, start1 + 1, "channel order");
    if (accept_cycle_on[0] != accept_cycle_on[1]) fail("order: B and C were not accepted in one cycle");
    clk_cycles(30);
    res_stall_left[0] = 0;
    drain();
  endtask

  // Channel 1 holds X for starved engine 0 and Y for engine 4 behind it, channel 0 takes Z for the
  // same connection one cycle after Y. Both reach engine 4 in one cycle once the credit returns.
  task automatic case_queue_write_order(int unsigned depth);
    bit [10:0] target = model.handle_of(4, 92);
    int unsigned start0;
    int unsigned start1;
    int unsigned when;
    starve_engine0(1, depth, 130);
    start0 = accepted_on[0];
    start1 = accepted_on[1];
    when = cyc + 3;
    push_event(1, make_tx(target, 2'd3, 16'd300, 1'b0, 14'd3, 1'b1), when);
    push_event(0, make_tx(target, 2'd3, 16'd400, 1'b1, 14'd4, 1'b0), when + 1);
    wait_accepted(1, start1 + 1, "queue order");
    wait_accepted(0, start0 + 1, "queue order");
    if (accept_cycle_on[0] != accept_cycle_on[1] + 1) fail("order: Z was not accepted one cycle after Y");
    clk_cycles(30);
    res_stall_left[0] = 0;
    drain();
  endtask

  // Two events on one connection that no event has written yet, in consecutive cycles on one channel
  // and in one cycle on both channels.
  task automatic case_new_connection_pairs(int unsigned slot_base);
    bit [10:0] handle;
    bit [127:0] first;
    bit [127:0] second;
    int unsigned when;
    for (int pair = 0; pair < 12; pair++) begin
      handle = model.handle_of(pair % 8, slot_base + pair);
      case (pair % 6)
        0: begin
          first = make_tx(handle, 2'd2, 16'd500, 1'b0, 14'd7, 1'b0);
          second = make_rx(handle, 32'd10, 1'b1);
        end
        1: begin
          first = make_rx(handle, 32'd20, 1'b0);
          second = make_rx(handle, 32'd21, 1'b1);
        end
        2: begin
          first = make_rx(handle, 32'd30, 1'b0);
          second = make_rx(handle, (pair < 6) ? 32'd200 : 32'd300, 1'b1);
        end
        3: begin
          first = make_ackrx(handle, 2'd2, 32'd7, 16'd100, 16'd0, 1'b0);
          second = make_tx(handle, 2'd2, 16'd300, 1'b1, 14'd9, 1'b1);
        end
        4: begin
          first = make_open(handle, 24'd50000);
          second = make_tx(handle, 2'd0, 16'd100, 1'b0, 14'd0, 1'b0);
        end
        default: begin
          first = make_tx(handle, 2'd1, 16'd100, 1'b0, 14'd0, 1'b0);
          second = make_tx(handle, 2'd1, 16'd200, 1'b0, 14'd0, 1'b0);
        end
      endcase
      when = cyc + 3;
      push_event(0, first, when);
      if (pair < 6) push_event(0, second, when + 1);
      else push_event(1, second, when);
      clk_cycles(8);
    end
    drain();
  endtask

  // Two events for one idle engine a few cycles apart. The second may meet the first's write-back,
  // which costs it at most one cycle.
  task automatic case_spaced_pairs();
    bit [10:0] handle;
    int unsigned when;
    measure_latency = 1'b1;
    for (int gap = 1; gap <= 5; gap++) begin
      handle = model.handle_of(6, 120 + gap);
      drain();
      clk_cycles(6);
      latency_log.delete();
      when = cyc + 2;
      push_event(0, make_ackrx(handle, 2'd2, 32'd3, 16'd50, 16'd0, 1'b0), when);
      push_event(gap % 2, make_ackrx(handle, 2'd2, 32'd4, 16'd60, 16'd0, 1'b0), when + gap);
      drain();
      if (latency_log.size() != 2) begin
        fail($sformatf("order: %0d results for two events %0d cycles apart", latency_log.size(), gap));
        continue;
      end
      $display("order: events %0d cycles apart, latencies %0d and %0d", gap, latency_log[0], latency_log[1]);
      if (latency_log[0] > 12) fail($sformatf("order: latency %0d of an event on an idle engine", latency_log[0]));
      if (latency_log[1] > latency_log[0] + 1)
        fail($sformatf("order: second event %0d cycles behind took %0d cycles against %0d", gap, latency_log[1],
                       latency_log[0]));
    end
    measure_latency = 1'b0;
  endtask

  // The last event before a seed change sits in the forwarding register. A TX that lands on the
  // same engine and slot under the new seed must start from the initial context (packet number 0).
  task automatic case_seed_after_forward(bit [10:0] new_seed);
    bit [10:0] handle = model.handle_of(5, 33);
    for (int i = 0; i < 3; i++) push_event(0, make_tx(handle, 2'd2, 16'd40, 1'b0, 14'd5, 1'b0), 0);
    drain();
    stop_block();
    configure(ADDR_HASH_SEED, 32'(new_seed));
    start_block();
    handle = model.handle_of(5, 33);
    push_event(1, make_tx(handle, 2'd2, 16'd40, 1'b0, 14'd6, 1'b0), 0);
    drain();
  endtask

  // Engine 0 starved with an event for it at the head of one channel. Events for engine 4 or 5 on the
  // other channel are younger than that head but must not wait for it, so the engine still takes one
  // every two cycles and its results leave while engine 0 is held.
  task automatic case_other_channel_starved(int unsigned ch, int unsigned depth, int unsigned slot_base);
    int unsigned other = 1 - ch;
    int unsigned engine = 4 + other;
    int unsigned count = 24;
    int unsigned start = accepted_on[other];
    int unsigned start_cycle;
    int unsigned taken_cycles;
    starve_engine0(ch, depth, slot_base);
    start_cycle = cyc;
    for (int i = 0; i < count; i++)
      push_event(other, make_ackrx(model.handle_of(engine, slot_base + i), 2'd2, 32'(i), 16'd10, 16'd0, 1'b0), 0);
    wait_accepted(other, start + count, "other channel");
    taken_cycles = cyc - start_cycle;
    clk_cycles(60);
    $display("order: channel %0d took %0d events for engine %0d in %0d cycles while engine 0 was held", other,
             accepted_on[other] - start, engine, taken_cycles);
    if (taken_cycles > 2 * count + 8)
      fail($sformatf("order: engine %0d took %0d events in %0d cycles behind a starved head on channel %0d",
                     engine, count, taken_cycles, ch));
    if (exp_ord[engine].size() != 0)
      fail($sformatf("order: %0d results of engine %0d wait behind engine 0", exp_ord[engine].size(), engine));
    res_stall_left[0] = 0;
    drain();
  endtask

  // Every ring position r in turn: A sets r, B wraps below r, C slides past r without wrapping and
  // asks for a frame. The bit at r then stands for A + 256, which was never received.
  task automatic window_ring_sweep();
    bit [10:0] handle [8];
    bit [31:0] largest [8];
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    int unsigned back;
    int unsigned ahead;
    for (int e = 0; e < 8; e++) begin
      handle[e] = model.handle_of(e, 180 + e);
      largest[e] = 32'h0001_0000 * (e + 1) + 32'(below(256));
      push_event(e % 2, make_rx(handle[e], largest[e], 1'b0), 0);
    end
    for (int r = 1; r < 256; r++) begin
      for (int e = 0; e < 8; e++) begin
        back = 1 + below(r);
        ahead = below(256 - r);
        a = largest[e] + 32'(8'(r - int'(largest[e][7:0])));
        if (a == largest[e]) a = a + 256;
        b = a + 256 - back;
        c = a + 256 + ahead;
        push_event(e % 2, make_rx(handle[e], a, 1'b0), 0);
        push_event(e % 2, make_rx(handle[e], b, 1'b0), 0);
        push_event(e % 2, make_rx(handle[e], c, 1'b1), 0);
        largest[e] = c;
      end
    end
    drain();
  endtask

  // A received ACK with Largest Acknowledged 1 - b leaves b - 1, b and b + 1 packets unacknowledged
  // for the first three transmits, at each packet-number length boundary b. A run of Initial
  // transmits without an ACK crosses 128 and wraps next_pn[0] at 256.
  task automatic case_pn_length_boundaries();
    int unsigned boundaries [3] = '{128, 32768, 8388608};
    bit [10:0] handle;
    for (int i = 0; i < 4; i++) pn_length_seen[i] = 0;
    foreach (boundaries[b]) begin
      for (int space = 2; space < 4; space++) begin
        handle = model.handle_of(3 + b, 100 + space);
        push_event(space % 2, make_open(handle, 24'd0), 0);
        push_event(space % 2, make_ackrx(handle, 2'(space), 32'd1 - 32'(boundaries[b]), 16'd0, 16'd0, 1'b0), 0);
        for (int n = 0; n < 3; n++)
          push_event(space % 2, make_tx(handle, 2'(space), 16'(1 + n), n == 2, 14'(b), 1'(n)), 0);
      end
    end
    handle = model.handle_of(2, 111);
    push_event(0, make_open(handle, 24'd0), 0);
    for (int n = 0; n < 260; n++) push_event(n % 2, make_tx(handle, 2'd0, 16'd1, 1'b0, 14'd0, 1'b0), 0);
    drain();
    for (int i = 0; i < 4; i++)
      if (pn_length_seen[i] == 0) fail($sformatf("cipher: no sample with a %0d-byte packet number", i + 1));
    if (model.next_pn[2][111][0] != 32'd4) fail("cipher: Initial packet numbers did not wrap at 256");
  endtask

  // One connection on each engine, one frame for every packet, from the generator's restart. A frame
  // of one range shows whether its packet was withheld.
  task automatic impairment_exact(bit [4:0] k, int unsigned packets);
    bit [10:0] handle [8];
    int unsigned count_before = model.withheld_count;
    configure_all(11'h011, k, 4'd1, 6'd1, RESET_INIT_CWND);
    for (int e = 0; e < 8; e++) handle[e] = model.handle_of(e, 40 + e);
    for (int i = 0; i < packets; i++)
      for (int e = 0; e < 8; e++) push_event(e % 2, make_rx(handle[e], 32'(5000 + i), 1'b0), 0);
    drain();
    $display("impairment: k %0d, %0d packets on each engine, %0d withheld", k, packets,
             model.withheld_count - count_before);
  endtask

  // Frames of about 30 ranges with up to three two-byte integers at random places, so that wide
  // integers fall on every byte offset of the packer and across beats.
  task automatic window_wide_integers(int unsigned frames);
    int unsigned values [$];
    bit [31:0] received [$];
    bit [31:0] top;
    bit [31:0] pn;
    int unsigned total;
    int unsigned wide [3];
    int unsigned first_run;
    bit [10:0] handle;
    for (int f = 0; f < frames; f++) begin
      handle = model.handle_of(f % 8, 170 + f % 8);
      top = 32'(100000 + 1000 * f);
      values.delete();
      received.delete();
      for (int i = 0; i < 3; i++) wide[i] = below(60);
      first_run = 1 + below(4);
      total = first_run;
      for (int i = 0; i < 60; i++) begin
        int unsigned value = (i == wide[0] || i == wide[1] || i == wide[2]) ? 64 + below(3) : (below(4) == 0);
        if (total + value + 1 > 256) break;
        values.push_back(value);
        total += value + 1;
      end
      if (values.size() % 2 == 1) void'(values.pop_back());

      // Packet numbers from the top down, sent oldest first with a frame asked for by the last
      pn = top;
      for (int i = 0; i < first_run; i++) begin
        received.push_front(pn);
        pn--;
      end
      for (int i = 0; i < values.size(); i += 2) begin
        pn -= values[i] + 1;
        for (int j = 0; j <= int'(values[i + 1]); j++) begin
          received.push_front(pn);
          pn--;
        end
      end
      foreach (received[i]) push_event(f % 2, make_rx(handle, received[i], i == received.size() - 1), 0);
    end
    drain();
  endtask

  // TESTS
  task automatic run_one(string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "order":        test_order();
      "window":       test_window();
      "impairment":   test_impairment();
      "cipher":       test_cipher();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "reset_sweep":  test_reset_sweep();
      "random_start": test_random_start();
      "fairness":     test_fairness();
      "engine_rate":  test_engine_rate();
      "ack_rate":     test_ack_rate();
      "ack_latency":  test_ack_latency();
      default:        fail({"unknown test ", name});
    endcase
    drain();
  endtask

  // A run may name several tests, separated by commas, which run in turn from the bench's defaults.
  task automatic run_test();
    int unsigned start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        if (start != 0) traffic_defaults();
        run_one(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    clk_cycles(300);
    if (outstanding_now != 0) fail("results outstanding at the end");
  endtask

  // Waits for the first acceptance after release_time and checks the bound of 16 pclk cycles.
  task automatic check_first_accept(realtime release_time, string what);
    int unsigned seen = events_total;
    int unsigned waited = 0;
    while (events_total == seen || last_accept_time < release_time) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail({what, ": no event accepted after the reset"});
        return;
      end
    end
    $display("%s: first event accepted %0.1f ns after the reset ended", what, last_accept_time - release_time);
    if (last_accept_time - release_time > 160.0 + 2.0 * period_ns)
      fail($sformatf("%s: first event accepted %0.1f ns after the reset, over 16 pclk cycles", what, last_accept_time - release_time));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned rate;
    reset_both();
    configure_all(11'h2A5, 5'd1, 4'd4, 6'd8, RESET_INIT_CWND);
    mix_rx = 40;
    mix_tx = 30;
    mix_ackrx = 30;
    ack_now_pct = 0;
    traffic_on = 1'b1;
    clk_cycles(2000);
    start_events = events_since_reset;
    start_cycle = cyc;
    clk_cycles(16000);
    rate = (events_since_reset - start_events) * 10000 / (cyc - start_cycle);
    $display("FIGURE events_per_kcycle %0d.%0d", rate / 10, rate % 10);
    if (rate < 19800) fail("workload: fewer than 1,980 events per 1,000 cycles");
    drain();
    check_counters("workload", 0);
  endtask

  // LATENCY
  task automatic test_latency();
    string names [8] = '{"OPEN", "RX ack_now", "TX Initial", "TX Handshake", "TX Application", "TX space 3",
                         "TX blocked", "ACKRX"};
    int unsigned worst [8];
    bit [10:0] handle;
    bit [127:0] ev;
    int unsigned expected = 0;
    reset_both();
    mask_mode = 0;
    mask_delay = 20;
    measure_latency = 1'b1;
    for (int kind = 0; kind < 8; kind++) worst[kind] = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int engine = 0; engine < 8; engine++) begin
        for (int kind = 0; kind < 8; kind++) begin
          handle = model.handle_of(engine, 16 * parity + kind);
          case (kind)
            0: ev = make_open(handle, 24'd0);
            1: ev = make_rx(handle, 32'(100 + engine), 1'b1);
            2: ev = make_tx(handle, 2'd0, 16'd100, 1'b0, 14'd0, 1'b0);
            3: ev = make_tx(handle, 2'd1, 16'd200, 1'b0, 14'd0, 1'b0);
            4: ev = make_tx(handle, 2'd2, 16'd300, 1'b1, 14'd5, 1'b1);
            5: ev = make_tx(handle, 2'd3, 16'd400, 1'b0, 14'd9, 1'b0);
            6: ev = make_tx(handle, 2'd2, 16'd60000, 1'b0, 14'd1, 1'b0);
            default: ev = make_ackrx(handle, 2'(kind % 3), 32'd7, 16'd10, 16'd0, 1'b0);
          endcase
          drain();
          clk_cycles(6);
          if ((cyc + 1) % 2 != parity) @(negedge clk);
          latency_seen = 0;
          push_event((engine + kind) % 2, ev, cyc + 1);
          drain();
          if (latency_seen != 1) fail($sformatf("latency: %s on engine %0d gave %0d results", names[kind], engine, latency_seen));
          else if (latency_last > worst[kind]) worst[kind] = latency_last;
          expected++;
        end
      end
    end
    for (int kind = 0; kind < 8; kind++) $display("latency: %-15s worst %0d cycles", names[kind], worst[kind]);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 12) fail($sformatf("latency %0d cycles is over 12", latency_worst));
    measure_latency = 1'b0;
  endtask

  // ISSUE ORDER AND SAME-CONNECTION HAZARDS
  task automatic test_order();
    int unsigned depth;
    reset_both();

    // New connections right after the reset and right after a seed change
    case_new_connection_pairs(140);
    configure_all(11'h155, 5'd3, 4'd2, 6'd32, 24'd20000);
    case_new_connection_pairs(140);

    // Starved engine, same-cycle arrivals, spaced pairs and the forwarding register
    measure_engine_depth(0, depth);
    case_channel_order(depth);
    case_queue_write_order(depth);
    case_spaced_pairs();
    case_seed_after_forward(11'h2AA);
    case_other_channel_starved(1, depth, 40);
    case_other_channel_starved(0, depth, 70);

    mix_rx = 40;
    mix_tx = 30;
    mix_ackrx = 25;
    ack_now_pct = 20;
    pn_style = 2;
    mask_mode = 1;
    mask_min = 1;
    sample_ready_pct = 80;

    // Both channels on the same few connections while engines 0 to 3 run out of credits
    pool.delete();
    for (int i = 0; i < 2; i++) begin
      pool.push_back(model.handle_of(0, 10 + i));
      pool.push_back(model.handle_of(4, 20 + i));
    end
    pool.push_back(model.handle_of(1, 30));
    pool.push_back(model.handle_of(5, 40));
    traffic_on = 1'b1;
    for (int round = 0; round < 10; round++) begin
      res_stall_left[0] = 120 + below(100);
      clk_cycles(300);
    end
    drain();

    // One connection on both channels in every cycle
    pool.delete();
    pool.push_back(model.handle_of(2, 99));
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      res_stall_left[0] = below(60);
      clk_cycles(250);
    end
    drain();

    // One slot number in every engine, back to back
    pool.delete();
    for (int e = 0; e < 8; e++) pool.push_back(model.handle_of(e, 77));
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      res_stall_left[1] = 100 + below(60);
      clk_cycles(250);
    end
    drain();

    // One connection at full rate on both channels through a CTRL write and a stop
    pool.delete();
    pool.push_back(model.handle_of(2, 44));
    traffic_on = 1'b1;
    clk_cycles(100);
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL under traffic");
    clk_cycles(100);
    stop_block();
    configure(ADDR_HASH_SEED, 32'h155);
    start_block();
    clk_cycles(150);
    drain();
    check_counters("order", 0);
  endtask

  // WINDOW SLIDES AND ACK FRAMES
  task automatic test_window();
    int unsigned limits [5] = '{1, 4, 5, 9, 32};
    reset_both();
    configure_all(11'h3C1, 5'd5, 4'd1, 6'd32, RESET_INIT_CWND);
    mix_rx = 100;
    mix_tx = 0;
    mix_ackrx = 0;

    // Back-to-back packets on one connection with slides, old packets and withheld bits
    pool.delete();
    pool.push_back(model.handle_of(3, 200));
    pn_style = 2;
    ack_now_pct = 30;
    run_traffic(1500);
    drain();

    // Sparse windows that need many ranges, a few connections
    configure_all(11'h3C1, 5'd0, 4'd3, 6'd32, RESET_INIT_CWND);
    set_pool_engines(8'h21, 6);
    pn_style = 1;
    mix_rx = 90;
    mix_tx = 5;
    mix_ackrx = 5;
    ack_now_pct = 20;
    run_traffic(2500);
    drain();

    // Long runs and gaps for two-byte integers
    configure_all(11'h3C1, 5'd2, 4'd4, 6'd32, RESET_INIT_CWND);
    set_pool_engines(8'h0C, 3);
    pn_style = 3;
    run_traffic(2000);
    drain();

    // A slide past every ring position
    configure_all(11'h3C1, 5'd0, 4'd15, 6'd32, RESET_INIT_CWND);
    window_ring_sweep();

    // Two-byte integers across beats
    window_wide_integers(48);

    // Range limits
    foreach (limits[i]) begin
      configure_all(11'h3C1, 5'd6, 4'd2, 6'(limits[i]), RESET_INIT_CWND);
      set_pool_engines(8'hFF, 2);
      pn_style = 1;
      run_traffic(600);
      drain();
    end
    if (model.max_ranges < 32) fail($sformatf("window: frames reached only %0d ranges", model.max_ranges));
    if (model.frames_below_largest == 0) fail("window: no frame with the newest packet withheld");
    check_counters("window", 0);
  endtask

  // IMPAIRMENT PATTERNS
  task automatic test_impairment();
    int unsigned ks [4] = '{0, 1, 8, 16};
    qce_model probe;
    bit [10:0] handle;
    int unsigned count_before;
    string pattern;

    // The generator keeps weight k and never locks up
    probe = new();
    for (int k = 0; k <= 16; k++) begin
      probe.apply_transfer(11'd0, 5'(k), 4'd2, 6'd32, 24'd12000, 1'b0, 1'b1);
      for (int step = 0; step < 2000; step++) begin
        probe.impair_step(0);
        if ($countones(probe.imp_word[0]) != k || probe.imp_lfsr[0] == 16'hFFFF) begin
          fail($sformatf("model generator broke at k %0d step %0d", k, step));
          break;
        end
      end
    end
    probe.apply_transfer(11'd0, 5'd8, 4'd2, 6'd32, 24'd12000, 1'b0, 1'b1);
    pattern = "";
    for (int i = 0; i < 48; i++) pattern = {pattern, probe.impair_next(0) ? "1" : "0"};
    $display("impairment: k 8 withholds %s", pattern);

    reset_both();
    mix_rx = 100;
    mix_tx = 0;
    mix_ackrx = 0;
    ack_now_pct = 100;
    pn_style = 4;
    foreach (ks[i]) begin
      configure_all(11'h011, 5'(ks[i]), 4'd15, 6'd32, RESET_INIT_CWND);
      set_pool_engines(8'hFF, 2);
      count_before = model.withheld_count;
      run_traffic(16 * 8 * 6);
      drain();
      $display("impairment: k %0d withheld %0d packets", ks[i], model.withheld_count - count_before);
    end

    // Long runs, so that the LFSR's upper bits reach the control word
    impairment_exact(5'd3, 400);
    impairment_exact(5'd8, 1000);
    configure_all(11'h011, 5'd8, 4'd4, 6'd32, RESET_INIT_CWND);
    set_pool_engines(8'hFF, 4);
    ack_now_pct = 10;
    pn_style = 0;
    run_traffic(3000);
    drain();
    configure_all(11'h011, 5'd16, 4'd15, 6'd32, RESET_INIT_CWND);
    set_pool_engines(8'hFF, 2);
    ack_now_pct = 100;
    pn_style = 4;
    run_traffic(300);
    drain();

    // k = 16 leaves every window empty and the ACK due; k = 0 then sends it without ack_now
    if (model.empty_due_count == 0) fail("impairment: no ACK was left due with an empty window");
    stop_block();
    configure(ADDR_IMPAIR_K, 32'd0);
    start_block();
    ack_now_pct = 0;
    count_before = model.frames;
    run_traffic(200);
    drain();
    if (model.frames == count_before) fail("impairment: no frame followed the due ACKs");

    // A write of k after 5 packets of a word starts a new word
    configure_all(11'h011, 5'd8, 4'd1, 6'd32, RESET_INIT_CWND);
    handle = model.handle_of(6, 3);
    for (int i = 0; i < 5; i++) push_event(0, make_rx(handle, 32'(1000 + i), 1'b1), 0);
    drain();
    stop_block();
    configure(ADDR_IMPAIR_K, 32'd8);
    start_block();
    for (int i = 5; i < 40; i++) push_event(i % 2, make_rx(handle, 32'(1000 + i), 1'b1), 0);
    drain();
    stop_block();
    configure(ADDR_IMPAIR_K, 32'd3);
    start_block();
    for (int i = 40; i < 80; i++) push_event(i % 2, make_rx(handle, 32'(1000 + i), 1'b0), 0);
    drain();
    check_counters("impairment", 0);
  endtask

  // CIPHER INTERFACE
  task automatic test_cipher();
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned start_samples;
    int unsigned dropped = 0;
    reset_both();
    configure_all(11'h0F0, 5'd2, 4'd2, 6'd8, 24'hFFFFFF);
    mix_rx = 25;
    mix_tx = 60;
    mix_ackrx = 15;

    // Masks in random order, cipher back-pressure, tags that were never pending
    mask_mode = 1;
    mask_min = 1;
    sample_ready_pct = 70;
    traffic_on = 1'b1;
    for (int i = 0; i < 10; i++) begin
      clk_cycles(250);
      inject_q.push_back({3'(below(8)), 5'(PENDING_ENTRIES + below(32 - PENDING_ENTRIES))});
      dropped++;
    end
    drain();

    // Every mask at the longest turnaround
    mask_mode = 0;
    mask_delay = 32;
    sample_ready_pct = 100;
    run_traffic(2000);
    drain();

    // Masks for entries that are not pending on an idle block
    for (int i = 0; i < 10; i++) begin
      inject_q.push_back({3'(below(8)), 5'(below(PENDING_ENTRIES))});
      dropped++;
    end
    clk_cycles(40);

    // Masks back one to three cycles after their samples
    for (int delay = 1; delay <= 3; delay++) begin
      mask_delay = delay;
      run_traffic(250);
    end
    drain();

    case_pn_length_boundaries();

    // Samples held back: three of another engine fill the east side, and three of engine e wait inside
    // it, one in its sample register and two in their pending entries. No sample of engine e has been
    // sent, so masks for all its tags are dropped.
    for (int e = 0; e < 8; e++) begin
      sample_ready_pct = 0;
      for (int i = 0; i < 3; i++)
        push_event(0, make_tx(model.handle_of((e + 1) % 8, 190 + i), 2'd2, 16'(20 + i), 1'b0, 14'(i), 1'b0), 0);
      clk_cycles(30);
      for (int i = 0; i < 3; i++)
        push_event(1, make_tx(model.handle_of(e, 197 + i), 2'd2, 16'(25 + i), 1'b1, 14'(3 + i), 1'b0), 0);
      clk_cycles(30);
      for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
        inject_q.push_back({3'(e), 5'(entry)});
        dropped++;
      end
      while (inject_q.size() != 0) @(negedge clk);
      clk_cycles(10);
      sample_ready_pct = 100;
      drain();
    end

    case_sample_release(5);

    // Samples held back for a long stretch. The pending tables fill, transmit issue stops and the
    // marker ACKRX behind 26 transmits on engine 2 waits.
    sample_ready_pct = 0;
    mask_delay = 20;
    for (int i = 0; i < 26; i++)
      push_event(0, make_tx(model.handle_of(2, 200 + i), 2'd2, 16'(30 + i), 1'b0, 14'(i), 1'b0), 0);
    marker_handle = model.handle_of(2, 250);
    marker_cycle = 0;
    marker_armed = 1'b1;
    push_event(0, make_ackrx(marker_handle, 2'd2, 32'd9, 16'd20, 16'd0, 1'b0), 0);
    set_pool_engines(8'hFB, 6);
    traffic_on = 1'b1;
    clk_cycles(500);
    if (marker_cycle != 0) fail("cipher: an event behind a waiting transmit finished while samples were held back");
    start_cycle = cyc;
    sample_ready_pct = 100;
    clk_cycles(300);
    traffic_on = 1'b0;
    drain();
    if (marker_cycle < start_cycle) fail("cipher: the marker ACKRX did not wait for the held samples");
    marker_armed = 1'b0;
    mask_delay = 32;

    // One engine at full rate with transmit only and masks at 32 cycles
    set_pool_engines(8'h20, 64);
    mix_rx = 0;
    mix_tx = 100;
    mix_ackrx = 0;
    tx_len_max = 64;
    traffic_on = 1'b1;
    clk_cycles(300);
    start_events = events_since_reset;
    start_cycle = cyc;
    clk_cycles(2000);
    $display("cipher: one engine took %0d transmit events in %0d cycles, at most %0d masks outstanding",
             events_since_reset - start_events, cyc - start_cycle, max_tags_busy[5]);
    if ((events_since_reset - start_events) * 100 < (cyc - start_cycle) * 49)
      fail("cipher: an engine with masks at 32 cycles took fewer than one transmit every two cycles");
    drain();

    // Engines 0 to 3 are kept full of transmits from channel 0, while engines 4 to 7 each take a
    // lone transmit in turn from channel 1. The sample bus carries one sample a cycle and the first
    // four engines always hold samples, so every cycle must see a handshake at the cipher port.
    // Fresh contexts with the largest window block no transmit.
    for (int e = 0; e < 8; e++)
      for (int slot = 64; slot < 96; slot++) push_event(e % 2, make_open(model.handle_of(e, slot), 24'hFFFFFF), 0);
    drain();
    for (int i = 0; i < 2000; i++) begin
      push_event(0, make_tx(model.handle_of(i % 4, 64 + (i / 4) % 32), 2'd2, 16'd40, 1'b0, 14'(i), 1'b0), 0);
      if (i % 8 == 0)
        push_event(1, make_tx(model.handle_of(4 + (i / 8) % 4, 64 + (i / 32) % 32), 2'd2, 16'd40, 1'b0, 14'(i), 1'b0), cyc + i);
    end
    clk_cycles(300);
    start_samples = samples_seen;
    start_cycle = cyc;
    clk_cycles(1500);
    $display("cipher: %0d samples in %0d cycles with four engines full of transmits", samples_seen - start_samples,
             cyc - start_cycle);
    if (samples_seen - start_samples != cyc - start_cycle)
      fail($sformatf("cipher: %0d samples in %0d cycles, the sample bus left cycles unused while four engines held samples",
                     samples_seen - start_samples, cyc - start_cycle));
    drain();

    // Samples queued on the east side behind the one on offer at the port have not been sent either,
    // so masks for every tag of their engine but the offered one are dropped
    sample_ready_pct = 0;
    for (int i = 0; i < 3; i++)
      push_event(1, make_tx(model.handle_of(1, 194 + i), 2'd2, 16'(40 + i), 1'b0, 14'(i), 1'b1), 0);
    clk_cycles(30);
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      if (!(cph_sample_valid && cph_sample_tag == {3'd1, 5'(entry)})) begin
        inject_q.push_back({3'd1, 5'(entry)});
        dropped++;
      end
    end
    while (inject_q.size() != 0) @(negedge clk);
    clk_cycles(10);
    sample_ready_pct = 100;
    drain(3000);
    check_counters("cipher", dropped);
  endtask

  // RESULT BACK-PRESSURE
  task automatic test_backpressure();
    int unsigned stalled_masks = 0;
    int unsigned answered = 0;
    reset_both();
    configure_all(11'h1E7, 5'd3, 4'd1, 6'd32, RESET_INIT_CWND);
    set_pool_engines(8'hFF, 8);
    mix_rx = 50;
    mix_tx = 40;
    mix_ackrx = 10;
    pn_style = 1;
    mask_mode = 1;
    mask_min = 1;
    res_ready_pct[0] = 60;
    res_ready_pct[1] = 80;
    traffic_on = 1'b1;
    for (int round = 0; round < 12; round++) begin
      int unsigned which = below(3);
      if (which != 1) res_stall_left[0] = 100 + below(150);
      if (which != 0) res_stall_left[1] = 100 + below(150);
      for (int i = 0; i < 350; i++) begin
        @(negedge clk);
        if (cph_mask_valid && res_stall_left[cph_mask_tag[7:5] / 4] != 0) stalled_masks++;
      end
    end
    drain();
    $display("backpressure: %0d masks returned while their result channel was stalled", stalled_masks);
    if (stalled_masks == 0) fail("backpressure: no mask returned during a stall");
    if (kind_count[KIND_ACK_RANGES] == 0) fail("backpressure: no multi-beat frame");

    // Both result channels stalled until every pending entry of every engine holds a masked result,
    // then released under more transmits with short turnarounds
    configure_all(11'h1E7, 5'd3, 4'd1, 6'd32, 24'hFFFFFF);
    res_stall_left[0] = 1000000;
    res_stall_left[1] = 1000000;
    for (int e = 0; e < 8; e++) stored_peak[e] = 0;
    for (int i = 0; i < 24; i++)
      for (int e = 0; e < 8; e++)
        push_event(e % 2, make_tx(model.handle_of(e, 230 - i), 2'(i % 4), 16'(10 + i), 1'b0, 14'(e), 1'b1), 0);
    clk_cycles(400);
    for (int e = 0; e < 8; e++)
      if (stored_peak[e] < 20) fail($sformatf("backpressure: engine %0d held only %0d masked results", e, stored_peak[e]));
    for (int tag = 0; tag < 256; tag++) begin
      if (tag[4:0] < 20 && !tag_busy[tag] && !cph_sample_valid) begin
        inject_q.push_back(8'(tag));
        answered++;
      end
    end
    while (inject_q.size() != 0) @(negedge clk);
    clk_cycles(10);
    res_stall_left[0] = 0;
    res_stall_left[1] = 0;
    res_ready_pct[0] = 100;
    res_ready_pct[1] = 100;
    mix_rx = 20;
    mix_tx = 70;
    mix_ackrx = 10;
    mask_min = 1;
    run_traffic(300);
    drain();

    // Engine 4 alone with its results held. Each transmit finds the sample register idle, so every
    // entry up to the last takes its tag straight from the free search.
    res_stall_left[1] = 1000000;
    mask_mode = 0;
    mask_delay = 2;
    stored_peak[4] = 0;
    for (int i = 0; i < 28; i++)
      push_event(0, make_tx(model.handle_of(4, 160 + i), 2'(i % 4), 16'(20 + i), 1'b0, 14'(i), 1'b0), cyc + 8 * i);
    clk_cycles(8 * 28 + 40);
    if (stored_peak[4] < 20) fail($sformatf("backpressure: engine 4 held only %0d masked results", stored_peak[4]));
    res_stall_left[1] = 0;
    drain(3000);
    check_counters("backpressure", answered);
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [11:0] unlisted [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] status;
    int unsigned count_before;
    reset_both();
    read_all_registers("after reset");
    read_expect(ADDR_STATUS, 32'h0, 1'b0, "after reset");
    check_counters("after reset", 0);

    // Unlisted addresses, read-only registers, ignored address bits
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 32'h0, 1'b1, "unlisted");
      write_expect(unlisted[i], 32'hFFFF_FFFF, 1'b1, "unlisted");
    end
    write_expect(ADDR_ID, 32'h0, 1'b1, "RO");
    write_expect(ADDR_STATUS, 32'h7, 1'b1, "RO");
    write_expect(ADDR_EVENTS, 32'h55, 1'b1, "RO");
    write_expect(ADDR_RESULTS, 32'h55, 1'b1, "RO");
    write_expect(ADDR_MASKS_DROPPED, 32'h55, 1'b1, "RO");
    read_expect(ADDR_ID + 12'h3, BLOCK_ID, 1'b0, "address bits 1:0");
    read_expect(ADDR_ACK_EVERY + 12'h1, 32'd2, 1'b0, "address bits 1:0");
    read_expect(ADDR_RANGE_LIMIT + 12'h2, 32'd32, 1'b0, "address bits 1:0");
    check_counters("RO writes", 0);

    // Writes while running answer with an error and change nothing
    set_pool_engines(8'hFF, 4);
    traffic_on = 1'b1;
    clk_cycles(200);
    write_expect(ADDR_HASH_SEED, 32'h123, 1'b1, "running");
    write_expect(ADDR_IMPAIR_K, 32'd4, 1'b1, "running");
    write_expect(ADDR_ACK_EVERY, 32'd7, 1'b1, "running");
    write_expect(ADDR_RANGE_LIMIT, 32'd3, 1'b1, "running");
    write_expect(ADDR_INIT_CWND, 32'd5000, 1'b1, "running");
    clk_cycles(200);
    read_all_registers("after refused writes");
    drain();

    // A stalled result channel holds a transfer
    traffic_on = 1'b1;
    clk_cycles(100);
    res_stall_left[0] = 600;
    clk_cycles(60);
    traffic_on = 1'b0;
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL while running");
    pclk_cycles(5);
    read_status(status);
    if (!status[2]) fail($sformatf("registers: STATUS %h is not busy while a result channel is stalled", status));
    count_before = events_total;
    push_event(0, make_open(pool[0], 24'd0), 0);
    push_event(1, make_open(pool[1], 24'd0), 0);
    clk_cycles(100);
    if (events_total != count_before) fail("registers: an event was accepted during a transfer");
    drain();
    wait_settled();

    // Stop, then values out of range, then boundary values
    stop_block();
    count_before = events_total;
    push_event(0, make_open(pool[0], 24'd0), 0);
    clk_cycles(200);
    if (events_total != count_before) fail("registers: an event was accepted while stopped");
    write_expect(ADDR_IMPAIR_K, 32'd17, 1'b1, "range");
    wait_settled();
    write_expect(ADDR_IMPAIR_K, 32'd31, 1'b1, "range");
    wait_settled();
    write_expect(ADDR_ACK_EVERY, 32'd0, 1'b1, "range");
    wait_settled();
    write_expect(ADDR_RANGE_LIMIT, 32'd0, 1'b1, "range");
    wait_settled();
    write_expect(ADDR_RANGE_LIMIT, 32'd33, 1'b1, "range");
    wait_settled();
    write_expect(ADDR_INIT_CWND, 32'd0, 1'b1, "range");
    wait_settled();
    read_all_registers("after refused values");

    // A second write during the transfer of the first
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "first write");
    write_expect(ADDR_ACK_EVERY, 32'd9, 1'b1, "write while busy");
    wait_settled();
    read_all_registers("after busy write");

    configure(ADDR_IMPAIR_K, 32'd16);
    configure(ADDR_ACK_EVERY, 32'd15);
    configure(ADDR_RANGE_LIMIT, 32'd1);
    configure(ADDR_INIT_CWND, 32'hFFFFFF);
    configure(ADDR_HASH_SEED, 32'h7FF);
    read_all_registers("boundary values");
    start_block();
    set_pool_engines(8'hFF, 4);
    mix_rx = 40;
    mix_tx = 30;
    mix_ackrx = 25;
    run_traffic(500);
    drain();

    // Each setting changed alone, with traffic on the same handles before and after
    stop_block();
    configure(ADDR_IMPAIR_K, 32'd2);
    configure(ADDR_ACK_EVERY, 32'd1);
    configure(ADDR_RANGE_LIMIT, 32'd6);
    start_block();
    run_traffic(500);
    drain();
    stop_block();
    configure(ADDR_HASH_SEED, 32'h2D3);
    start_block();
    run_traffic(500);
    drain();
    stop_block();
    configure(ADDR_INIT_CWND, 32'd3000);
    start_block();
    run_traffic(500);
    drain();
    stop_block();
    configure(ADDR_ACK_EVERY, 32'd4);
    start_block();
    run_traffic(500);
    drain();
    stop_block();
    configure(ADDR_HASH_SEED, 32'h2D3);
    start_block();
    run_traffic(500);
    drain();

    // A blocked TX on a new slot marks it valid, so the slot keeps the INIT_CWND of that first event
    stop_block();
    configure(ADDR_INIT_CWND, 32'd5000);
    configure(ADDR_HASH_SEED, 32'h1A6);
    start_block();
    push_event(0, make_tx(model.handle_of(3, 17), 2'd2, 16'd6000, 1'b0, 14'd1, 1'b0), 0);
    drain();
    stop_block();
    configure(ADDR_INIT_CWND, 32'd9000);
    start_block();
    push_event(0, make_tx(model.handle_of(3, 17), 2'd2, 16'd6000, 1'b0, 14'd1, 1'b0), 0);
    push_event(0, make_ackrx(model.handle_of(3, 17), 2'd2, 32'd0, 16'd0, 16'd0, 1'b0), 0);
    push_event(1, make_tx(model.handle_of(3, 18), 2'd2, 16'd6000, 1'b0, 14'd2, 1'b0), 0);
    drain();
    if (model.cwnd[3][17] != 24'd5000)
      fail("registers: the model lost the INIT_CWND of a blocked first event");
    read_all_registers("end");
    check_counters("registers", 0);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [31:0] data;
    bit err;
    int unsigned late;
    int unsigned tries;
    realtime release_time;
    reset_both();
    configure_all(11'h5A3, 5'd5, 4'd3, 6'd6, 24'd30000);
    mix_rx = 35;
    mix_tx = 45;
    mix_ackrx = 15;
    pn_style = 2;
    ack_now_pct = 15;
    set_pool_engines(8'hFF, 12);

    // Mid-traffic reset at its minimum length with masks outstanding at 32 cycles
    mask_mode = 0;
    mask_delay = 32;
    traffic_on = 1'b1;
    clk_cycles(800);
    if (busy_tags_now == 0) fail("core_reset: no mask outstanding when the reset began");
    core_reset_pulse(48);
    release_time = $realtime;
    check_first_accept(release_time, "core_reset");
    clk_cycles(800);
    drain();
    read_all_registers("after core reset");
    check_counters("after core reset", 0);

    // A long reset: STATUS, refused accesses, then an access in the first cycle after it
    traffic_on = 1'b1;
    clk_cycles(300);
    fork
      core_reset_pulse(400);
      begin
        pclk_cycles(15);
        read_status(data);
        if (!data[0]) fail($sformatf("core_reset: STATUS %h does not show the core in reset", data));
        read_expect(ADDR_IMPAIR_K, 32'd0, 1'b1, "during core reset");
        read_expect(ADDR_EVENTS, 32'd0, 1'b1, "during core reset");
        write_expect(ADDR_CTRL, 32'h1, 1'b1, "during core reset");
        read_expect(ADDR_ID, BLOCK_ID, 1'b0, "during core reset");
      end
    join
    release_time = $realtime;
    apb_read(ADDR_IMPAIR_K, data, err);
    if (!err && data != 32'(reg_k)) fail($sformatf("core_reset: first read after the reset gave %h", data));
    tries = 0;
    while (err && tries < 40) begin
      apb_read(ADDR_IMPAIR_K, data, err);
      tries++;
    end
    if (err || data != 32'(reg_k)) fail("core_reset: IMPAIR_K unreadable or changed after the core reset");
    check_first_accept(release_time, "core_reset long");
    clk_cycles(500);
    drain();
    check_counters("after long core reset", 0);

    // Masks held past the reset are dropped and counted, and never reach new headers
    mask_mode = 2;
    traffic_on = 1'b1;
    clk_cycles(60);
    traffic_on = 1'b0;
    clk_cycles(2);
    core_reset_pulse(48);
    clk_cycles(12);
    late = late_q.size();
    if (late == 0) fail("core_reset: no sample was outstanding at the reset");
    while (late_q.size() != 0) begin
      bit [7:0] tag = late_q.pop_front();
      tag_busy[tag] = 1'b0;
      inject_q.push_back(tag);
    end
    clk_cycles(late + 5);
    mask_mode = 0;
    mask_delay = 32;
    run_traffic(800);
    drain();
    check_counters("after late masks", late);

    // A sample handshaken in the last cycles before the core reset, its mask 32 cycles later and the
    // reset at its minimum length. The mask meets the core in reset and is ignored.
    traffic_on = 1'b0;
    for (int lead = 0; lead <= 5; lead++) begin
      bit [10:0] handle = model.handle_of(3, 60 + lead);
      int unsigned handshake;
      sample_ready_pct = 0;
      push_event(lead % 2, make_tx(handle, 2'd2, 16'd80, 1'b0, 14'(lead), 1'b0), 0);
      while (!cph_sample_valid) @(negedge clk);
      handshake = cyc + 6;
      ready_pulse_cycle = handshake;
      while (cyc < handshake - lead) @(negedge clk);
      rst_n = 1'b0;
      clk_cycles(48);
      rst_n = 1'b1;
      sample_ready_pct = 100;
      wait_settled();
      for (int i = 0; i < 4; i++) push_event(i % 2, make_tx(handle, 2'd2, 16'd90, 1'b1, 14'(i), 1'b1), 0);
      drain();
    end
    check_counters("after resets next to a handshake", 0);
  endtask

  // APB RESET
  task automatic test_apb_reset();
    bit [31:0] data;
    bit err;
    int unsigned refused;
    realtime release_time;
    reset_both();
    configure_all(11'h2B7, 5'd7, 4'd5, 6'd3, 24'd9000);
    mix_rx = 40;
    mix_tx = 35;
    mix_ackrx = 25;
    pn_style = 2;
    ack_now_pct = 10;
    traffic_rate = 70;
    mask_mode = 1;
    mask_min = 1;
    set_pool_engines(8'hFF, 16);
    for (int h = 0; h < 2048; h += 8) pool.push_back(11'(h));

    // Mid-traffic presetn at 4 pclk cycles with results held back around it
    traffic_on = 1'b1;
    clk_cycles(600);
    res_stall_left[0] = 50;
    res_stall_left[1] = 30;
    arm_on_release = 1'b1;
    apb_reset_then_read(4, ADDR_ID, data, err);
    release_time = presetn_release_time;
    if (err || data != BLOCK_ID) fail($sformatf("apb_reset: ID read in the first cycle gave %h, pslverr %0d", data, err));
    refused = 0;
    forever begin
      apb_read(ADDR_HASH_SEED, data, err);
      if (!err) break;
      refused++;
      if ($realtime - release_time > 8 * 10.0 + 40.0) begin
        fail("apb_reset: registers still answer pslverr 8 pclk cycles after presetn");
        break;
      end
    end
    $display("apb_reset: %0d refused reads, first good one ends %0.1f ns after presetn", refused, $realtime - release_time);
    if (data != 32'(RESET_HASH_SEED)) fail($sformatf("apb_reset: HASH_SEED reads %h after presetn", data));
    clk_cycles(1500);
    drain();
    if (switch_count != 1) fail("apb_reset: the transfer after presetn was not seen");
    shadow_reset();
    read_all_registers("after presetn");
    check_counters("after presetn", 0);

    // presetn while the block is stopped and idle, then traffic with the reset values
    configure_all(11'h6C1, 5'd9, 4'd6, 6'd4, 24'd7000);
    stop_block();
    apb_reset_pulse(4);
    shadow_reset();
    model_from_shadow_reset();
    wait_settled();
    read_all_registers("after idle presetn");
    traffic_rate = 100;
    run_traffic(600);
    drain();
    check_counters("after idle presetn", 0);
  endtask

  // RESETS DURING TRANSFERS
  task automatic reset_during_transfer(bit core, int unsigned offset, bit [4:0] k);
    stop_block();
    write_expect(ADDR_IMPAIR_K, 32'(k), 1'b0, "sweep");
    if (core) clk_cycles(offset);
    else pclk_cycles(offset);
    if (core) begin
      core_reset_pulse(48);
    end else begin
      apb_reset_pulse(4);
      shadow_reset();
    end
    model_from_shadow_reset();
    wait_settled();
    read_all_registers($sformatf("sweep %s offset %0d", core ? "rst_n" : "presetn", offset));
    if (reg_ctrl[0] == 1'b0) start_block();
    run_traffic(150);
    drain();
  endtask

  task automatic reset_pair(int unsigned core_cycles, int unsigned apb_cycles, int unsigned apb_delay);
    realtime release_time;
    fork
      core_reset_pulse(core_cycles);
      begin
        pclk_cycles(apb_delay);
        apb_reset_pulse(apb_cycles);
      end
    join
    release_time = $realtime;
    shadow_reset();
    model_from_shadow_reset();
    check_first_accept(release_time, $sformatf("resets %0d clk and %0d pclk after %0d", core_cycles, apb_cycles, apb_delay));
    wait_settled();
    read_all_registers("after both resets");
  endtask

  task automatic test_reset_sweep();
    reset_both();
    mix_rx = 60;
    mix_tx = 20;
    mix_ackrx = 20;
    ack_now_pct = 50;
    set_pool_engines(8'hFF, 2);
    for (int offset = 0; offset <= 120; offset += 4) reset_during_transfer(1'b1, offset, 5'(1 + offset % 16));
    for (int offset = 0; offset <= 14; offset++) reset_during_transfer(1'b0, offset, 5'(2 + offset));

    // Both resets, from one instant and overlapping both ways, with events offered throughout
    configure_all(11'h4E2, 5'd4, 4'd3, 6'd5, 24'd8000);
    traffic_on = 1'b1;
    reset_pair(48, 4, 0);
    clk_cycles(300);
    configure_all(11'h4E2, 5'd4, 4'd3, 6'd5, 24'd8000);
    traffic_on = 1'b1;
    reset_pair(48, 12, 3);
    clk_cycles(300);
    configure_all(11'h4E2, 5'd4, 4'd3, 6'd5, 24'd8000);
    traffic_on = 1'b1;
    reset_pair(200, 4, 1);
    clk_cycles(300);
    drain();
    check_counters("reset sweep", 0);
  endtask

  // RANDOM START
  task automatic test_random_start();
    for (int round = 0; round < 3; round++) begin
      random_start(200 + 100 * round);
      traffic_on = 1'b1;
      case (round)
        0: reset_pair(48, 4, 0);
        1: reset_pair(48, 9, 2);
        default: reset_pair(120, 4, 0);
      endcase
      read_expect(ADDR_STATUS, 32'h0, 1'b0, "random start");
      run_traffic(600);
      drain();
      check_counters("random start", 0);
    end
  endtask

  // ORDER AND WAIT OF SAMPLES AND MASKED RESULTS
  // An engine offers its waiting samples oldest first, in the order in which their transmits were
  // accepted, and its masked results enter its result queue oldest first, in the order in which their
  // masks arrived. A sample or masked result with n older ones of its engine still owed therefore
  // leaves within n + 1 turns of the slow port. Its own path through an idle engine comes on top, and
  // the latency limit bounds it on either side of the cipher block's turnaround.
  // The port and channel use are those of the traffic after its first 300 cycles, in percent of their
  // ready cycles. A bound is only tested where its port is the limit.
  function automatic void turns_report(string phase, int unsigned port_use, int unsigned channel_use,
                                       int unsigned ahead_floor);
    string unit = masked_in_ready_cycles ? "ready cycles" : "cycles";
    $display("fairness: %s: %0d samples, longest wait %0d cycles, at most %0d older ones owed, port use %0d%%", phase,
             samples_timed, sample_wait_worst, sample_ahead_worst, port_use);
    $display("fairness: %s: %0d masked results, longest wait %0d %s, at most %0d older ones owed, channel 0 use %0d%%",
             phase, masked_timed, masked_wait_worst, unit, masked_ahead_worst, channel_use);
    if (passing_bounded)
      $display("fairness: %s: at most %0d ordered results left while a masked result of their engine waited, %0d over its turns, allowance %0d",
               phase, passing_worst, passing_beyond_worst, passing_slack);
    if (samples_timed == 0 || masked_timed == 0) fail($sformatf("fairness: %s: no transmit was completed", phase));
    if (sample_bounded && port_use < 90)
      fail($sformatf("fairness: %s: the cipher port carried a sample in %0d%% of its ready cycles, so it was not the limit",
                     phase, port_use));
    if ((masked_bounded || passing_bounded) && !masked_in_ready_cycles && channel_use < 90)
      fail($sformatf("fairness: %s: channel 0 carried a beat in %0d%% of its ready cycles, so it was not the limit", phase,
                     channel_use));
    if (masked_bounded && masked_ahead_worst < ahead_floor)
      fail($sformatf("fairness: %s: at most %0d masked results were owed at once, the channel was never the limit",
                     phase, masked_ahead_worst));
    if (sample_order_misses != 0)
      fail($sformatf("fairness: %s: %0d samples overtook an older sample of their engine, first %s", phase,
                     sample_order_misses, sample_order_first));
    if (masked_order_misses != 0)
      fail($sformatf("fairness: %s: %0d masked results overtook one whose mask came earlier, first %s", phase,
                     masked_order_misses, masked_order_first));
    if (sample_wait_misses != 0)
      fail($sformatf("fairness: %s: %0d samples over their bound, worst %s", phase, sample_wait_misses,
                     sample_wait_example));
    if (masked_wait_misses != 0)
      fail($sformatf("fairness: %s: %0d masked results over their bound, worst %s", phase, masked_wait_misses,
                     masked_wait_example));
    if (passing_bounded && passing_worst == 0)
      fail($sformatf("fairness: %s: no ordered result left while a masked result waited", phase));
    if (passing_misses != 0)
      fail($sformatf("fairness: %s: %0d masked results passed by more ordered results than their bound, worst %s",
                     phase, passing_misses, passing_example));
  endfunction

  task automatic fairness_phase(string phase, int unsigned cycles, int unsigned ahead_floor);
    int unsigned samples_before;
    int unsigned sample_ready_before;
    int unsigned beats_before;
    int unsigned channel_ready_before;
    int unsigned port_use;
    int unsigned channel_use;
    drain();
    turns_clear();
    turns_checked = 1'b1;
    traffic_on = 1'b1;
    clk_cycles(300);
    samples_before = samples_seen;
    sample_ready_before = sample_ready_count;
    beats_before = beats_on[0];
    channel_ready_before = res_ready_count[0];
    clk_cycles(cycles - 300);
    port_use = (samples_seen - samples_before) * 100 / (sample_ready_count - sample_ready_before);
    channel_use = (beats_on[0] - beats_before) * 100 / (res_ready_count[0] - channel_ready_before);
    traffic_on = 1'b0;
    drain();
    turns_checked = 1'b0;
    turns_report(phase, port_use, channel_use, ahead_floor);
  endtask

  task automatic test_fairness();
    bit [10:0] handle;
    reset_both();

    // One connection with transmits on both channels in every cycle, the cipher port ready one cycle
    // in four and every mask at 32 cycles. The port serves the engine in each of its ready cycles while
    // samples wait, because at most 9 entries can wait for masks.
    configure_all(11'h000, 5'd0, 4'd1, RESET_RANGE_LIMIT, RESET_INIT_CWND);
    handle = model.handle_of(2, 37);
    push_event(0, make_open(handle, 24'hFFFFFF), 0);
    drain();
    pool.delete();
    pool.push_back(handle);
    mix_rx = 0;
    mix_tx = 100;
    mix_ackrx = 0;
    tx_space_force = 2'd3;
    tx_len_max = 1;
    sample_ready_period = 4;
    mask_mode = 0;
    mask_delay = 32;
    sample_bounded = 1'b1;
    sample_turn = 4;
    fairness_phase("slow cipher port", 2500, 0);
    sample_bounded = 1'b0;

    // The same stream with the cipher port always ready, every mask one cycle after its sample and
    // the engine's result channel ready one cycle in four
    sample_ready_period = 0;
    mask_delay = 1;
    res_ready_period[0] = 4;
    masked_bounded = 1'b1;
    masked_turn = 4;
    masked_slack = LATENCY_LIMIT;
    fairness_phase("slow result channel", 2500, 0);
    res_ready_period[0] = 0;

    // Random events on 400 connections of every engine, half of them transmits, with channel 0 ready
    // in random bursts and channel 1 ready in 70% of cycles. Four engines share a channel in turn.
    // Oldest first leaves at most 19 older masked results of its engine ahead of a masked result. The
    // engine's ordered results can pass it only until its pending entries are taken and transmit issue
    // stops, which we allow as two events an entry of up to two beats each. That is 4 x (20 + 80) ready
    // cycles of the channel, plus the latency limit.
    configure_all(11'h3D2, 5'd0, 4'd2, 6'd2, 24'hFFFFFF);
    set_pool_engines(8'hFF, 50);
    mix_rx = 30;
    mix_tx = 50;
    mix_ackrx = 20;
    tx_space_force = 2'd0;
    tx_len_max = 64;
    sample_ready_pct = 70;
    mask_mode = 1;
    mask_min = 1;
    res_bursts[0] = 1'b1;
    res_ready_pct[1] = 70;
    masked_in_ready_cycles = 1'b1;
    masked_turn = 0;
    masked_slack = 4 * (PENDING_ENTRIES + 4 * PENDING_ENTRIES) + LATENCY_LIMIT;
    fairness_phase("random bursts", 4000, PENDING_ENTRIES / 2);
    masked_bounded = 1'b0;
    masked_in_ready_cycles = 1'b0;

    // Eight connections of engine 1 on both channels in every cycle, mostly received packets with a frame
    // for each, received ACKs and opens, so that the engine's ordered results alone fill channel 0 at one
    // ready cycle in four. One event in seven is a transmit, its mask back one cycle after its sample.
    // While masked results wait, the result queue takes at most one other result before the oldest, so
    // a masked result with n older ones owed at its mask sees at most n + 1 ordered results enter the
    // queue while it waits. The bench counts the engine's ordered results whose first beat leaves the
    // port after the engine's decision on the mask, which also takes in those queued by then. They are
    // at most 3 beats in the engine's result queue and 4 in the row's west output registers, and each
    // result has at least one beat, so the allowance is 7 results.
    configure_all(11'h000, 5'd0, 4'd1, 6'd4, 24'hFFFFFF);
    set_pool_engines(8'h02, 8);
    mix_rx = 50;
    mix_tx = 14;
    mix_ackrx = 26;
    tx_space_force = 2'd0;
    tx_len_max = 64;
    sample_ready_pct = 100;
    mask_mode = 0;
    mask_delay = 1;
    res_bursts[0] = 1'b0;
    res_ready_pct[1] = 100;
    res_ready_period[0] = 4;
    passing_bounded = 1'b1;
    passing_slack = 7;
    fairness_phase("ordered flow", 3000, 0);
    passing_bounded = 1'b0;
    res_ready_period[0] = 0;
    check_counters("fairness", 0);
  endtask

  // SUSTAINED RATES
  // Both channels carry events for one engine in every cycle, its 256 slots in turn so that no event
  // meets a recent one on its connection. The 2,000-cycle window can cut an event at either end, so
  // we allow 1% below one event every two cycles.
  task automatic engine_rate_check(string what, int unsigned engine, int unsigned rx, int unsigned tx, int unsigned ackrx);
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned taken;
    int unsigned cycles;
    pool.delete();
    for (int slot = 0; slot < 256; slot++) pool.push_back(model.handle_of(engine, slot));
    pool_in_turn = 1'b1;
    pool_next = 0;
    mix_rx = rx;
    mix_tx = tx;
    mix_ackrx = ackrx;
    traffic_on = 1'b1;
    clk_cycles(300);
    start_events = events_since_reset;
    start_cycle = cyc;
    clk_cycles(2000);
    taken = events_since_reset - start_events;
    cycles = cyc - start_cycle;
    traffic_on = 1'b0;
    drain();
    pool_in_turn = 1'b0;
    $display("engine_rate: %s on engine %0d, %0d events in %0d cycles, %0d per 1,000", what, engine, taken, cycles,
             taken * 1000 / cycles);
    if (taken * 1000 < cycles * (ENGINE_RATE - ENGINE_RATE / 100))
      fail($sformatf("engine_rate: %s on engine %0d, %0d events in %0d cycles, under one every two cycles", what,
                     engine, taken, cycles));
  endtask

  // Transmits with a few ACKRX on one engine, the masks back 31 and 30 cycles after their samples in
  // turn. Masks then come in pairs of cycles and meet ACK_RECEIVED results in the result queue, so masked
  // results wait, and most of the engine's pending entries are taken at any time. An entry is free once
  // the result queue has taken its masked result, and the result channel is always ready, so the engine
  // must still take one event every two cycles. The window may cut one event at each end.
  task automatic transmit_rate_check(int unsigned engine);
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned taken;
    int unsigned cycles;
    configure_all(11'h0B4, 5'd0, 4'd1, 6'd1, 24'hFFFFFF);
    pool.delete();
    for (int slot = 0; slot < 256; slot++) pool.push_back(model.handle_of(engine, slot));
    pool_in_turn = 1'b1;
    pool_next = 0;
    mix_rx = 0;
    mix_tx = 95;
    mix_ackrx = 5;
    tx_len_max = 1;
    mask_mode = 3;
    mask_delay = 31;
    traffic_on = 1'b1;
    clk_cycles(300);
    start_events = events_since_reset;
    start_cycle = cyc;
    clk_cycles(4000);
    taken = events_since_reset - start_events;
    cycles = cyc - start_cycle;
    traffic_on = 1'b0;
    drain();
    pool_in_turn = 1'b0;
    mask_mode = 0;
    $display("engine_rate: transmits with waiting masked results on engine %0d, %0d events in %0d cycles", engine,
             taken, cycles);
    if (2 * taken + 4 < cycles)
      fail($sformatf("engine_rate: transmits with waiting masked results on engine %0d, %0d events in %0d cycles, under one every two cycles",
                     engine, taken, cycles));
  endtask

  // Transmits of length 0 or 1 with a few ACKRX on open connections of one engine, each event on a
  // slot drawn at random, so that events for one connection sometimes meet in the pipeline. Each mask
  // is back 31 or 32 cycles after its sample at random, late in its window, so most pending entries
  // stay taken and masked results reach the result queue unevenly. The result channel is always ready,
  // so the engine must still take one event every two cycles. The window may cut one event at each end.
  task automatic random_transmit_rate_check(int unsigned engine);
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned taken;
    int unsigned cycles;
    configure_all(11'h0B4, 5'd0, 4'd15, 6'd32, 24'hFFFFFF);

    // Open every slot
    pool.delete();
    for (int slot = 0; slot < 256; slot++) begin
      pool.push_back(model.handle_of(engine, slot));
      push_event(slot % 2, make_open(pool[slot], 24'hFFFFFF), 0);
    end
    drain();

    // Both channels offer in every cycle
    pool_in_turn = 1'b0;
    mix_rx = 0;
    mix_tx = 96;
    mix_ackrx = 4;
    tx_len_min = 0;
    tx_len_max = 1;
    mask_mode = 1;
    mask_min = 31;
    traffic_on = 1'b1;
    clk_cycles(500);
    start_events = accepted_by[engine];
    start_cycle = cyc;
    clk_cycles(20000);
    taken = accepted_by[engine] - start_events;
    cycles = cyc - start_cycle;
    traffic_on = 1'b0;
    drain();
    mask_mode = 0;
    mask_min = 1;
    tx_len_min = 1;

    $display("engine_rate: transmits on random slots with masks after 31 or 32 cycles on engine %0d, %0d events in %0d cycles",
             engine, taken, cycles);
    if (2 * taken + 4 < cycles)
      fail($sformatf("engine_rate: transmits on random slots with masks after 31 or 32 cycles on engine %0d, %0d events in %0d cycles, under one every two cycles",
                     engine, taken, cycles));
  endtask

  task automatic test_engine_rate();
    reset_both();
    configure_all(11'h0B4, 5'd0, 4'd1, 6'd1, RESET_INIT_CWND);
    engine_rate_check("OPEN", 1, 0, 0, 0);
    engine_rate_check("ACKRX", 6, 0, 0, 100);
    engine_rate_check("40% RX, 30% TX, 30% ACKRX", 3, 40, 30, 30);
    transmit_rate_check(0);
    random_transmit_rate_check(5);
    check_counters("engine_rate", 0);
  endtask

  // Eight connections of one engine take every other packet number, more of them than the range limit,
  // so that each later RX two above its connection's top adds a range and asks for a full frame.
  // Channel 0 carries connections 0, 2, 4 and 6 in turn, channel 1 the others.
  task automatic ack_rate_check(int unsigned ranges, int unsigned engine);
    bit [10:0] handle [8];
    bit [31:0] top [8];
    int unsigned turn [2];
    int unsigned frames_before;
    int unsigned events_before;
    int unsigned start_events;
    int unsigned start_cycle;
    int unsigned frames;
    int unsigned cycles;
    int unsigned limit = (ranges + ACK_RANGES_PER_CYCLE - 1) / ACK_RANGES_PER_CYCLE + ACK_FRAME_OVERHEAD;

    configure_all(11'h0B4, 5'd0, 4'd15, 6'(ranges), RESET_INIT_CWND);
    for (int c = 0; c < 8; c++) begin
      handle[c] = model.handle_of(engine, 20 + c);
      top[c] = 32'd1000;
      for (int i = 0; i < int'(ranges) + 8; i++) begin
        push_event(c % 2, make_rx(handle[c], top[c], 1'b0), 0);
        top[c] += 2;
      end
    end
    drain();
    stop_block();
    configure(ADDR_ACK_EVERY, 32'd1);
    start_block();

    turn[0] = 0;
    turn[1] = 1;
    frames_before = model.frames;
    events_before = events_since_reset;
    header_ranges_least = 32;
    for (int n = 0; n < 3300; n++) begin
      if (n == 300) begin
        start_events = events_since_reset;
        start_cycle = cyc;
      end
      for (int ch = 0; ch < 2; ch++) begin
        while (ev_q[ch].size() < 2) begin
          push_event(ch, make_rx(handle[turn[ch]], top[turn[ch]], 1'b0), 0);
          top[turn[ch]] += 2;
          turn[ch] = (turn[ch] + 2) % 8;
        end
      end
      @(negedge clk);
    end
    frames = events_since_reset - start_events;
    cycles = cyc - start_cycle;
    drain();

    $display("ack_rate: %0d ranges on engine %0d, %0d frames in %0d cycles, %0d.%0d cycles a frame, limit %0d", ranges,
             engine, frames, cycles, cycles / frames, (cycles * 10 / frames) % 10, limit);
    if (model.frames - frames_before != events_since_reset - events_before || header_ranges_least != ranges)
      fail($sformatf("ack_rate: not every RX gave a frame of %0d ranges (%0d frames for %0d RX, fewest ranges %0d)",
                     ranges, model.frames - frames_before, events_since_reset - events_before, header_ranges_least));
    if (cycles > (frames + 1) * limit)
      fail($sformatf("ack_rate: frames of %0d ranges took %0d cycles for %0d frames, over %0d cycles a frame", ranges,
                     cycles, frames, limit));
  endtask

  task automatic test_ack_rate();
    reset_both();
    ack_rate_check(16, 4);
    ack_rate_check(32, 2);
    check_counters("ack_rate", 0);
  endtask

  // One RX at a time on a fresh connection, each two above the last, so the r-th frame holds r ranges.
  // Each further group of ACK_RANGES_PER_CYCLE ranges after the first may delay the header by a cycle.
  task automatic test_ack_latency();
    int unsigned engines [4] = '{1, 2, 5, 6};
    int unsigned worst [33];
    int unsigned limit;
    bit [10:0] handle;
    string late;
    reset_both();
    configure_all(11'h0B4, 5'd0, 4'd1, 6'd32, RESET_INIT_CWND);
    for (int r = 0; r <= 32; r++) worst[r] = 0;
    measure_latency = 1'b1;
    foreach (engines[sweep]) begin
      handle = model.handle_of(engines[sweep], 90 + sweep);
      for (int r = 1; r <= 32; r++) begin
        drain();
        clk_cycles(20);
        if ((cyc + 1) % 2 != sweep % 2) @(negedge clk);
        latency_seen = 0;
        push_event(r % 2, make_rx(handle, 32'(100 + 2 * r), 1'b0), cyc + 1);
        drain();
        if (latency_seen != 1 || header_ranges_last != r)
          fail($sformatf("ack_latency: RX %0d on engine %0d gave %0d results, the last frame of %0d ranges", r,
                         engines[sweep], latency_seen, header_ranges_last));
        else if (latency_last > worst[r]) worst[r] = latency_last;
      end
    end
    measure_latency = 1'b0;

    late = "";
    for (int r = 1; r <= 32; r++) begin
      limit = LATENCY_LIMIT + (r + ACK_RANGES_PER_CYCLE - 1) / ACK_RANGES_PER_CYCLE - 1;
      $display("ack_latency: %2d ranges  %2d cycles  limit %2d", r, worst[r], limit);
      if (worst[r] > limit) late = {late, $sformatf(" %0d (%0d)", r, worst[r])};
    end
    if (late != "") fail({"ack_latency: frames later than the limit, ranges (cycles):", late});
    check_counters("ack_latency", 0);
  endtask

  // START
  initial begin
    rng_state = 64'h2545_F491_4F6C_DD1D;
    errors = 0;
    cyc = 0;
    outstanding_now = 0;
    busy_tags_now = 0;
    rst_low = 0;
    start_state_free = 1'b1;
    events_since_reset = 0;
    beats_since_reset = 0;
    events_total = 0;
    stall_run = 0;
    last_accept_time = 0;
    switch_armed = 1'b0;
    switch_count = 0;
    measure_latency = 1'b0;
    latency_worst = 0;
    latency_last = 0;
    latency_seen = 0;
    samples_seen = 0;
    masks_sent = 0;
    masks_injected = 0;
    max_mask_delay = 0;
    prst_low = 0;
    arm_on_release = 1'b0;
    presetn_release_time = 0;
    apb_state = APB_IDLE;
    apb_wait = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_data = '0;
    apb_err = 1'b0;
    prev_smp_stall = 1'b0;
    traffic_on = 1'b0;
    random_inputs = 1'b0;
    for (int i = 0; i < 8; i++) begin
      kind_count[i] = 0;
      accepted_by[i] = 0;
      ordered_started[i] = 0;
      max_tags_busy[i] = 0;
      stored_peak[i] = 0;
    end
    for (int i = 0; i < 4; i++) pn_length_seen[i] = 0;
    ready_pulse_cycle = 0;
    marker_armed = 1'b0;
    marker_handle = '0;
    marker_cycle = 0;
    turns_clear();
    sample_ready_count = 0;
    header_ranges_last = 0;
    header_ranges_least = 0;
    for (int ch = 0; ch < 2; ch++) begin
      res_ready_count[ch] = 0;
      beats_on[ch] = 0;
      in_frame[ch] = 1'b0;
      frame_engine[ch] = 0;
      accepted_on[ch] = 0;
      accept_cycle_on[ch] = 0;
      prev_res_stall[ch] = 1'b0;
      res_stall_left[ch] = 0;
      ev_valid[ch] = 1'b0;
      ev_data[ch] = '0;
      res_ready_policy[ch] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_stale[t] = 1'b0;
      tag_sample[t] = '0;
      tag_accept_cycle[t] = 0;
      tag_sample_cycle[t] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      sched_valid[i] = 1'b0;
      sched_tag[i] = '0;
    end
    for (int h = 0; h < 2048; h++) rx_next[h] = 32'(h * 7);
    cph_sample_ready = 1'b0;
    cph_mask_valid = 1'b0;
    cph_mask_data = '0;
    cph_mask_tag = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    shadow_reset();
    model = new();
    traffic_defaults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rnd());
    $display("qce_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    run_test();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
