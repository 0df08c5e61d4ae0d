package qce_ref_pkg;

  // RESULT KINDS
  localparam bit [2:0] KIND_TX_PACKET    = 3'd0;
  localparam bit [2:0] KIND_TX_BLOCKED   = 3'd1;
  localparam bit [2:0] KIND_ACK_HEADER   = 3'd2;
  localparam bit [2:0] KIND_ACK_RANGES   = 3'd3;
  localparam bit [2:0] KIND_ACK_RECEIVED = 3'd4;
  localparam bit [2:0] KIND_OPENED       = 3'd5;

  // EVENT TYPES
  localparam bit [1:0] EV_RX    = 2'd0;
  localparam bit [1:0] EV_TX    = 2'd1;
  localparam bit [1:0] EV_ACKRX = 2'd2;
  localparam bit [1:0] EV_OPEN  = 2'd3;

  // REGISTER RESET VALUES
  localparam bit [10:0] RESET_HASH_SEED   = 11'd0;
  localparam bit [4:0]  RESET_IMPAIR_K    = 5'd0;
  localparam bit [3:0]  RESET_ACK_EVERY   = 4'd2;
  localparam bit [5:0]  RESET_RANGE_LIMIT = 6'd32;
  localparam bit [23:0] RESET_INIT_CWND   = 24'd12000;

  localparam bit [23:0] CWND_MAX = 24'hFFFFFF;
  localparam bit [23:0] CWND_MIN = 24'd2400;

  typedef struct packed {
    bit [2:0]   kind;
    bit         last;
    bit [127:0] data;
  } beat_t;

  // Events are built with these so the bench and the model agree on field positions.
  function automatic bit [127:0] make_rx(bit [10:0] handle, bit [31:0] pn, bit ack_now);
    bit [127:0] ev = '0;
    ev[127:126] = EV_RX;
    ev[125:115] = handle;
    ev[112] = ack_now;
    ev[111:80] = pn;
    return ev;
  endfunction

  function automatic bit [127:0] make_tx(bit [10:0] handle, bit [1:0] space, bit [15:0] length, bit fin,
                                         bit [13:0] stream_id, bit key_phase);
    bit [127:0] ev = '0;
    ev[127:126] = EV_TX;
    ev[125:115] = handle;
    ev[114:113] = space;
    ev[112] = fin;
    ev[111:96] = length;
    ev[95:82] = stream_id;
    ev[81] = key_phase;
    return ev;
  endfunction

  function automatic bit [127:0] make_ackrx(bit [10:0] handle, bit [1:0] space, bit [31:0] largest, bit [15:0] acked,
                                            bit [15:0] lost, bit ce);
    bit [127:0] ev = '0;
    ev[127:126] = EV_ACKRX;
    ev[125:115] = handle;
    ev[114:113] = space;
    ev[112] = ce;
    ev[111:80] = largest;
    ev[79:64] = acked;
    ev[63:48] = lost;
    return ev;
  endfunction

  function automatic bit [127:0] make_open(bit [10:0] handle, bit [23:0] cwnd);
    bit [127:0] ev = '0;
    ev[127:126] = EV_OPEN;
    ev[125:115] = handle;
    ev[111:88] = cwnd;
    return ev;
  endfunction

  // HEADER PROTECTION
  function automatic bit [127:0] protect(bit [127:0] sample, bit [39:0] mask);
    bit [127:0] beat = sample;
    int unsigned length = int'(sample[114:113]) + 1;
    bit short_header = (sample[116:115] == 2'd2);
    beat[112:105] = sample[112:105] ^ (mask[39:32] & (short_header ? 8'h1F : 8'h0F));
    for (int i = 0; i < 4; i++) begin
      if (i < length) beat[104 - 8 * i -: 8] = sample[104 - 8 * i -: 8] ^ mask[31 - 8 * i -: 8];
    end
    return beat;
  endfunction

  function automatic int unsigned varint_size(int unsigned value);
    return (value < 64) ? 1 : 2;
  endfunction

  class qce_model;

    // CONFIGURATION IN THE CORE
    bit [10:0] hash_seed;
    bit [4:0]  impair_k;
    bit [3:0]  ack_every;
    bit [5:0]  range_limit;
    bit [23:0] init_cwnd;

    // IMPAIRMENT GENERATORS
    bit [15:0] imp_word [8];
    bit [15:0] imp_lfsr [8];
    bit [15:0] imp_ctrl [8];
    bit [3:0]  imp_pos [8];

    // CONTEXTS
    bit        slot_valid [8][256];
    bit [31:0] next_pn [8][256][3];
    bit [31:0] largest_acked [8][256][3];
    bit [2:0]  acked_valid [8][256];
    bit [23:0] cwnd [8][256];
    bit [23:0] bytes_in_flight [8][256];
    bit [31:0] stream_offset [8][256];
    bit [15:0] crypto_offset [8][256][2];
    bit [31:0] rx_largest [8][256];
    bit        rx_valid [8][256];
    bit [3:0]  ack_count [8][256];
    bit        ack_pending [8][256];
    bit [255:0] window [8][256];

    // Statistics for the bench's coverage summary
    int unsigned frames;
    int unsigned max_ranges;
    int unsigned withheld_count;
    int unsigned empty_due_count;
    int unsigned blocked_count;
    int unsigned frames_below_largest;

    function new();
      frames = 0;
      max_ranges = 0;
      withheld_count = 0;
      empty_due_count = 0;
      blocked_count = 0;
      frames_below_largest = 0;
      core_reset(RESET_HASH_SEED, RESET_IMPAIR_K, RESET_ACK_EVERY, RESET_RANGE_LIMIT, RESET_INIT_CWND);
    endfunction

    // REGISTER EFFECTS

    // A reset of either domain ends with a transfer of the register file, which clears and restarts.
    function void core_reset(bit [10:0] seed, bit [4:0] k, bit [3:0] every, bit [5:0] limit, bit [23:0] cwnd_init);
      apply_transfer(seed, k, every, limit, cwnd_init, 1'b1, 1'b1);
    endfunction

    function void apply_transfer(bit [10:0] seed, bit [4:0] k, bit [3:0] every, bit [5:0] limit, bit [23:0] cwnd_init,
                                 bit seed_written, bit k_written);
      hash_seed = seed;
      impair_k = k;
      ack_every = every;
      range_limit = limit;
      init_cwnd = cwnd_init;
      if (seed_written) clear_contexts();
      if (k_written) restart_impairment();
    endfunction

    function void clear_contexts();
      for (int e = 0; e < 8; e++)
        for (int s = 0; s < 256; s++)
          slot_valid[e][s] = 1'b0;
    endfunction

    function void restart_impairment();
      for (int e = 0; e < 8; e++) begin
        imp_lfsr[e] = 16'h0001;
        imp_ctrl[e] = 16'h0001;
        imp_word[e] = (impair_k >= 16) ? 16'hFFFF : 16'((32'd1 << impair_k) - 1);
        imp_pos[e] = 4'd0;
      end
    endfunction

    // HASH
    function int unsigned engine_of(bit [10:0] handle);
      bit [7:0] x = handle[10:3] ^ hash_seed[7:0];
      bit [15:0] product = 16'(x) * 16'd157;
      return int'(handle[2:0] ^ product[7:5] ^ hash_seed[10:8]);
    endfunction

    function int unsigned slot_of(bit [10:0] handle);
      return int'(handle[10:3]);
    endfunction

    function bit [10:0] handle_of(int unsigned engine, int unsigned slot);
      bit [7:0] x = 8'(slot) ^ hash_seed[7:0];
      bit [15:0] product = 16'(x) * 16'd157;
      bit [2:0] low = 3'(engine) ^ product[7:5] ^ hash_seed[10:8];
      return {8'(slot), low};
    endfunction

    // IMPAIRMENT
    function bit impair_next(int unsigned e);
      bit withheld = imp_word[e][imp_pos[e]];
      if (imp_pos[e] == 4'd15) begin
        impair_step(e);
        imp_pos[e] = 4'd0;
      end else begin
        imp_pos[e] = imp_pos[e] + 4'd1;
      end
      return withheld;
    endfunction

    function void impair_step(int unsigned e);
      bit [15:0] lfsr = imp_lfsr[e];
      bit [15:0] ctrl = imp_ctrl[e];
      bit [15:0] word = imp_word[e];
      bit [15:0] rotated = word;
      int first_active = -1;
      int previous_active = -1;
      bit feedback = 1'b1 ^ lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10];
      bit insert = lfsr[15] | ~|lfsr[15:11];

      for (int i = 0; i < 16; i++) begin
        if (ctrl[i]) begin
          if (first_active < 0) first_active = i;
          else rotated[i] = word[previous_active];
          previous_active = i;
        end
      end
      if (first_active >= 0) rotated[first_active] = word[previous_active];

      imp_lfsr[e] = {lfsr[14:0], feedback};
      imp_ctrl[e] = {ctrl[14:0], insert};
      imp_word[e] = rotated;
    endfunction

    // CONTEXT ACCESS
    function void load(int unsigned e, int unsigned s);
      if (slot_valid[e][s]) return;
      init_context(e, s, init_cwnd);
    endfunction

    function void init_context(int unsigned e, int unsigned s, bit [23:0] cwnd_init);
      for (int p = 0; p < 3; p++) begin
        next_pn[e][s][p] = '0;
        largest_acked[e][s][p] = '0;
      end
      acked_valid[e][s] = '0;
      cwnd[e][s] = cwnd_init;
      bytes_in_flight[e][s] = '0;
      stream_offset[e][s] = '0;
      crypto_offset[e][s][0] = '0;
      crypto_offset[e][s][1] = '0;
      rx_largest[e][s] = '0;
      rx_valid[e][s] = 1'b0;
      ack_count[e][s] = '0;
      ack_pending[e][s] = 1'b0;
      window[e][s] = '0;
    endfunction

    // EVENT PROCESSING

    // Takes one accepted event and gives its engine, its ordered result beats and, for an admitted TX, its sample.
    function void process(input bit [127:0] ev, output int unsigned engine, output beat_t beats[$],
                          output bit has_sample, output bit [127:0] sample);
      bit [10:0] handle = ev[125:115];
      int unsigned e = engine_of(handle);
      int unsigned s = slot_of(handle);
      beats.delete();
      has_sample = 1'b0;
      sample = '0;
      engine = e;
      load(e, s);
      case (ev[127:126])
        EV_RX:    process_rx(ev, e, s, beats);
        EV_TX:    process_tx(ev, e, s, beats, has_sample, sample);
        EV_ACKRX: process_ackrx(ev, e, s, beats);
        default:  process_open(ev, e, s, beats);
      endcase
    endfunction

    function void process_rx(bit [127:0] ev, int unsigned e, int unsigned s, ref beat_t beats[$]);
      bit [31:0] pn = ev[111:80];
      bit ack_now = ev[112];
      bit withheld = impair_next(e);
      bit too_old = 1'b0;
      bit due;

      if (withheld) withheld_count++;
      if (!rx_valid[e][s]) begin
        window[e][s] = '0;
        rx_largest[e][s] = pn;
        rx_valid[e][s] = 1'b1;
      end else if (pn > rx_largest[e][s]) begin
        if (pn - rx_largest[e][s] >= 256) begin
          window[e][s] = '0;
        end else begin
          for (bit [31:0] q = rx_largest[e][s] + 1; q != pn + 1; q++) window[e][s][q[7:0]] = 1'b0;
        end
        rx_largest[e][s] = pn;
      end else if (rx_largest[e][s] - pn >= 256) begin
        too_old = 1'b1;
      end
      if (!withheld && !too_old) window[e][s][pn[7:0]] = 1'b1;

      if (ack_count[e][s] != 4'd15) ack_count[e][s] = ack_count[e][s] + 4'd1;
      due = ack_now || ack_pending[e][s] || (ack_count[e][s] >= ack_every);
      if (due) begin
        if (window_empty(e, s)) begin
          ack_pending[e][s] = 1'b1;
          empty_due_count++;
        end else begin
          build_frame(e, s, ev[125:115], beats);
          ack_count[e][s] = '0;
          ack_pending[e][s] = 1'b0;
        end
      end
      slot_valid[e][s] = 1'b1;
    endfunction

    // Bit i tells whether rx_largest - i was received, with numbers below 0 counted as not received.
    function bit received_below(int unsigned e, int unsigned s, int unsigned i);
      bit [31:0] q = rx_largest[e][s] - 32'(i);
      if (32'(i) > rx_largest[e][s]) return 1'b0;
      return window[e][s][q[7:0]];
    endfunction

    function bit window_empty(int unsigned e, int unsigned s);
      for (int unsigned i = 0; i < 256; i++)
        if (received_below(e, s, i)) return 1'b0;
      return 1'b1;
    endfunction

    function void build_frame(int unsigned e, int unsigned s, bit [10:0] handle, ref beat_t beats[$]);
      bit received [256];
      int unsigned i = 0;
      int unsigned top;
      int unsigned first_run = 0;
      int unsigned range_count = 0;
      bit [7:0] bytes [$];
      bit [127:0] header = '0;
      beat_t beat;

      for (int unsigned j = 0; j < 256; j++) received[j] = received_below(e, s, j);
      while (!received[i]) i++;
      top = i;
      while (i < 256 && received[i]) begin
        first_run++;
        i++;
      end

      // Each further range: a gap of clear bits, then a run of set bits, oldest ranges dropped at the limit.
      while (i < 256 && range_count + 1 < int'(range_limit)) begin
        int unsigned gap = 0;
        int unsigned run = 0;
        while (i < 256 && !received[i]) begin
          gap++;
          i++;
        end
        if (i >= 256) break;
        while (i < 256 && received[i]) begin
          run++;
          i++;
        end
        push_varint(bytes, gap - 1);
        push_varint(bytes, run - 1);
        range_count++;
      end

      frames++;
      if (top != 0) frames_below_largest++;
      if (range_count + 1 > max_ranges) max_ranges = range_count + 1;

      header[127:117] = handle;
      header[116:115] = 2'd2;
      header[114:83] = rx_largest[e][s] - 32'(top);
      header[82:75] = 8'(first_run - 1);
      header[74:69] = 6'(range_count);
      header[68:61] = 8'(bytes.size());
      header[60:29] = rx_largest[e][s];
      beat.kind = KIND_ACK_HEADER;
      beat.last = (bytes.size() == 0);
      beat.data = header;
      beats.push_back(beat);

      for (int unsigned b = 0; b < bytes.size(); b += 16) begin
        bit [127:0] data = '0;
        for (int unsigned k = 0; k < 16; k++)
          if (b + k < bytes.size()) data[127 - 8 * k -: 8] = bytes[b + k];
        beat.kind = KIND_ACK_RANGES;
        beat.last = (b + 16 >= bytes.size());
        beat.data = data;
        beats.push_back(beat);
      end
    endfunction

    function void push_varint(ref bit [7:0] bytes[$], input int unsigned value);
      if (value < 64) begin
        bytes.push_back(8'(value));
      end else begin
        bit [15:0] coded = 16'h4000 | 16'(value);
        bytes.push_back(coded[15:8]);
        bytes.push_back(coded[7:0]);
      end
    endfunction

    function void process_tx(bit [127:0] ev, int unsigned e, int unsigned s, ref beat_t beats[$],
                             ref bit has_sample, ref bit [127:0] sample);
      bit [1:0] space = ev[114:113];
      int unsigned p = (space == 2'd3) ? 2 : int'(space);
      bit [15:0] length = ev[111:96];
      bit [24:0] total = 25'(bytes_in_flight[e][s]) + 25'(length);
      bit [31:0] pn;
      bit [31:0] unacked;
      int unsigned pn_bytes;
      bit [31:0] offset;
      bit [7:0] first_byte;
      bit [31:0] truncated = '0;
      beat_t beat;

      if (total > 25'(cwnd[e][s])) begin
        beat.kind = KIND_TX_BLOCKED;
        beat.last = 1'b1;
        beat.data = '0;
        beat.data[127:117] = ev[125:115];
        beat.data[116:115] = space;
        beat.data[114:91] = cwnd[e][s];
        beat.data[90:67] = bytes_in_flight[e][s];
        beat.data[66:51] = length;
        beats.push_back(beat);
        blocked_count++;
        slot_valid[e][s] = 1'b1;
        return;
      end

      pn = next_pn[e][s][p];
      unacked = acked_valid[e][s][p] ? pn - largest_acked[e][s][p] : pn + 1;
      if (unacked <= 32'd128) pn_bytes = 1;
      else if (unacked <= 32'd32768) pn_bytes = 2;
      else if (unacked <= 32'd8388608) pn_bytes = 3;
      else pn_bytes = 4;

      if (p == 2) begin
        offset = stream_offset[e][s];
        stream_offset[e][s] = stream_offset[e][s] + 32'(length);
        next_pn[e][s][2] = pn + 1;
        first_byte = 8'h40 | (8'(ev[81]) << 2) | 8'(pn_bytes - 1);
      end else begin
        offset = 32'(crypto_offset[e][s][p]);
        crypto_offset[e][s][p] = crypto_offset[e][s][p] + length;
        next_pn[e][s][p] = 32'(8'(pn + 1));
        first_byte = ((p == 0) ? 8'hC0 : 8'hE0) | 8'(pn_bytes - 1);
      end
      bytes_in_flight[e][s] = (total > 25'(CWND_MAX)) ? CWND_MAX : total[23:0];
      slot_valid[e][s] = 1'b1;

      for (int i = 0; i < 4; i++)
        if (i < pn_bytes) truncated[31 - 8 * i -: 8] = pn[8 * (pn_bytes - 1 - i) +: 8];

      sample = '0;
      sample[127:117] = ev[125:115];
      sample[116:115] = 2'(p);
      sample[114:113] = 2'(pn_bytes - 1);
      sample[112:105] = first_byte;
      sample[104:73] = truncated;
      sample[72:65] = (p == 2) ? (8'h0E | 8'(ev[112])) : 8'h06;
      sample[64:33] = offset;
      sample[32:17] = length;
      sample[16:3] = (p == 2) ? ev[95:82] : 14'd0;
      has_sample = 1'b1;
    endfunction

    function void process_ackrx(bit [127:0] ev, int unsigned e, int unsigned s, ref beat_t beats[$]);
      bit [1:0] space = ev[114:113];
      int unsigned p = (space == 2'd3) ? 2 : int'(space);
      bit [31:0] largest = (p == 2) ? ev[111:80] : 32'(ev[87:80]);
      bit [16:0] released = 17'(ev[79:64]) + 17'(ev[63:48]);
      bit [24:0] grown;
      beat_t beat;

      if (!acked_valid[e][s][p] || largest > largest_acked[e][s][p]) largest_acked[e][s][p] = largest;
      acked_valid[e][s][p] = 1'b1;
      if (25'(released) >= 25'(bytes_in_flight[e][s])) bytes_in_flight[e][s] = '0;
      else bytes_in_flight[e][s] = bytes_in_flight[e][s] - 24'(released);
      if (ev[112] || ev[63:48] != 16'd0) begin
        cwnd[e][s] = ((cwnd[e][s] >> 1) > CWND_MIN) ? (cwnd[e][s] >> 1) : CWND_MIN;
      end else begin
        grown = 25'(cwnd[e][s]) + 25'(ev[79:64]);
        cwnd[e][s] = (grown > 25'(CWND_MAX)) ? CWND_MAX : grown[23:0];
      end
      slot_valid[e][s] = 1'b1;

      beat.kind = KIND_ACK_RECEIVED;
      beat.last = 1'b1;
      beat.data = '0;
      beat.data[127:117] = ev[125:115];
      beat.data[116:115] = space;
      beat.data[114:91] = cwnd[e][s];
      beat.data[90:67] = bytes_in_flight[e][s];
      beat.data[66:35] = largest_acked[e][s][p];
      beats.push_back(beat);
    endfunction

    function void process_open(bit [127:0] ev, int unsigned e, int unsigned s, ref beat_t beats[$]);
      bit [23:0] requested = ev[111:88];
      beat_t beat;
      init_context(e, s, (requested == 24'd0) ? init_cwnd : requested);
      slot_valid[e][s] = 1'b1;

      beat.kind = KIND_OPENED;
      beat.last = 1'b1;
      beat.data = '0;
      beat.data[127:117] = ev[125:115];
      beat.data[114:91] = cwnd[e][s];
      beats.push_back(beat);
    endfunction

  endclass

endpackage
