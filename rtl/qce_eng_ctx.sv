// Context pipeline of one engine, from issue to the transmit and ordered result outputs.
module qce_eng_ctx #(
  parameter int ACK_RANGES_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [127:0] issue_event,
  output logic         issue_take,

  input  logic [4:0]   tx_free,
  output logic         txp_valid,
  output logic [127:0] txp_beat,

  output logic         ord_valid,
  output logic [127:0] ord_data,
  output logic [2:0]   ord_kind,
  output logic         ord_last,
  input  logic         ord_ready,
  output logic         ord_promise,
  output logic         ord_promise_last,

  input  logic [4:0]   cfg_impair_k,
  input  logic         cfg_impair_restart,
  input  logic [3:0]   cfg_ack_every,
  input  logic [5:0]   cfg_range_limit,
  input  logic [23:0]  cfg_init_cwnd,
  input  logic         cfg_valid_clear,
  output logic         ctx_idle
);

  // CONTEXT LAYOUT
  // Context SRAM 0 holds bits 127:0 and context SRAM 1 holds bits 255:128.
  //
  //   bits      field
  //   255:249   unused, written as 0
  //   248       rx_valid
  //   247       ack_pending
  //   246:243   ack_count
  //   242:240   acked_valid[2:0]
  //   239:208   rx_largest
  //   207:184   cwnd
  //   183:160   bytes_in_flight
  //   159:128   next_pn[2]
  //   127:120   next_pn[1]
  //   119:112   next_pn[0]
  //   111:80    largest_acked[2]
  //   79:72     largest_acked[1]
  //   71:64     largest_acked[0]
  //   63:32     stream_offset
  //   31:16     crypto_offset[1]
  //   15:0      crypto_offset[0]
  typedef struct packed {
    logic [6:0]  unused;
    logic        rx_valid;
    logic        ack_pending;
    logic [3:0]  ack_count;
    logic [2:0]  acked_valid;
    logic [31:0] rx_largest;
    logic [23:0] cwnd;
    logic [23:0] bytes_in_flight;
    logic [31:0] next_pn2;
    logic [7:0]  next_pn1;
    logic [7:0]  next_pn0;
    logic [31:0] largest_acked2;
    logic [7:0]  largest_acked1;
    logic [7:0]  largest_acked0;
    logic [31:0] stream_offset;
    logic [15:0] crypto_offset1;
    logic [15:0] crypto_offset0;
  } context_t;

  localparam logic [1:0] TYPE_RX = 2'd0;
  localparam logic [1:0] TYPE_TX = 2'd1;
  localparam logic [1:0] TYPE_ACKRX = 2'd2;
  localparam logic [1:0] TYPE_OPEN = 2'd3;

  localparam logic [2:0] KIND_TX_BLOCKED = 3'd1;
  localparam logic [2:0] KIND_ACK_RECEIVED = 3'd4;
  localparam logic [2:0] KIND_OPENED = 3'd5;

  // ADDRESS STAGE
  // The event stays two cycles: the SRAM address cycle and the select cycle.
  logic          a_valid;
  logic          a_select;
  logic [127:48] a_event;
  logic [7:0]    a_forward;               // forwarding hit, one copy for each 64-bit word
  logic [7:0]    a_memory;                // SRAM word live and no hit
  logic [24:0]   a_pn_below;              // {1'b0, pn[31:8]} - 1
  logic [24:0]   a_pn_above;              // {1'b0, pn[31:8]} + 1
  logic          a_withhold;
  logic [16:0]   a_settled;               // acknowledged plus lost bytes
  logic          a_loss;
  logic [23:0]   a_open_cwnd;

  // SELECT REGISTER
  logic          s_valid;
  logic [125:64] s_event;
  context_t      s_context;
  logic [255:0]  s_window;
  logic          s_rx;
  logic          s_tx;
  logic          s_ackrx;
  logic          s_open;
  logic [2:0]    s_admission_carry;       // byte carries of the admission sum
  logic [2:0]    s_admission_carry_in;    // the same with a carry in
  logic [1:0]    s_admission_top;         // sum bit 25 without and with a carry in
  logic [31:0]   s_tx_pn;
  logic [12:0]   s_tx_pn_low;             // low 12 bits plus one
  logic [31:0]   s_tx_offset;
  logic [8:0]    s_tx_offset_low;         // low byte plus the length's
  logic [8:0]    s_tx_flight_low;
  logic [7:0]    s_unacked_borrow;        // nibble borrows of pn - largest acknowledged
  logic [7:0]    s_unacked_borrow_in;     // the same with a borrow in
  logic [31:0]   s_unacked;
  logic [31:0]   s_unacked_in;
  logic [8:0]    s_settled_high;
  logic [8:0]    s_remaining_low;
  logic [8:0]    s_grown_low;
  logic          s_loss;
  logic [7:0]    s_acked_greater;         // nibble compares of the event's largest with the space's
  logic [7:0]    s_acked_equal;
  logic [23:0]   s_open_cwnd;
  logic [3:0]    s_rx_count;
  logic          s_rx_due;

  // UPDATE REGISTER, ALSO THE FORWARDING REGISTER
  context_t      u_context;
  logic [255:0]  u_window;
  logic          u_live;                  // forwarding register holds a context
  logic          u_fresh;                 // first cycle after the update, SRAM write
  logic          u_pending;               // ordered result not yet taken by the encoder
  logic          u_frame;
  logic [2:0]    u_kind;
  logic          u_transmit;              // admitted TX
  logic [7:0]    u_slot;
  logic [10:0]   u_handle;
  logic [1:0]    u_space;
  logic [15:0]   u_length;
  logic          u_fin;
  logic [13:0]   u_stream_id;
  logic          u_key_phase;
  logic [31:0]   u_pn;
  logic [1:0]    u_pn_length;
  logic [31:0]   u_offset;
  logic [31:0]   u_encoder_largest;       // copy of rx_largest for the encoder's rotation

  logic [255:0]  slot_live;

  // ISSUE
  logic [1:0]  issue_type;
  logic        port_free;
  logic [2:0]  ordered_load;
  logic        ordered_room;
  logic [1:0]  transmit_load;
  logic        transmit_room;
  logic [1:0]  encoder_occupancy;
  logic        encoder_idle;
  logic        imp_withhold;
  logic        tx_blocked;

  assign issue_type = issue_event[127:126];

  // An event in its address cycle or its update cycle holds the SRAM port for the next cycle.
  assign port_free = !(a_valid && !a_select) && !s_valid;

  // Every event in flight is counted as if it made an ordered result. With at most four
  // such results the encoder's three registers and the update register hold them all, so an
  // update never finds the update register still waiting.
  assign ordered_load = 3'(a_valid) + 3'(s_valid) + 3'(u_pending) + 3'(encoder_occupancy);
  assign ordered_room = ordered_load <= 3'd3;

  assign transmit_load = 2'(a_valid && a_event[127:126] == TYPE_TX)
                         + 2'(s_valid && s_tx && !tx_blocked)
                         + 2'(u_fresh && u_transmit);
  assign transmit_room = issue_type != TYPE_TX || tx_free > 5'(transmit_load);

  assign issue_take = issue_valid && port_free && ordered_room && transmit_room;

  qce_eng_imp u_imp (
    .clk                (clk),
    .rst                (rst),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (cfg_impair_restart),
    .take               (issue_take && issue_type == TYPE_RX),
    .withhold           (imp_withhold)
  );

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_select <= 1'b0;
    end else if (issue_take) begin
      a_valid <= 1'b1;
      a_select <= 1'b0;
    end else if (a_valid && !a_select) begin
      a_select <= 1'b1;
    end else begin
      a_valid <= 1'b0;
      a_select <= 1'b0;
    end
  end

  // The event is loaded whenever the port is free, taken or not, because issue_take comes too late
  // for an enable that fans out to 80 flops. An event that is not taken leaves a_valid low, and
  // nothing reads a_event or a_withhold while a_valid is low.
  always_ff @(posedge clk) begin
    if (port_free) begin
      a_event <= issue_event[127:48];
      a_withhold <= imp_withhold;
    end
  end

  // SOURCE CHOICE
  // The choice is made in the address cycle. The event selects in the next cycle, when the
  // forwarding register holds the event now in its update cycle, or else what it holds now.
  logic       a_address;
  logic [7:0] a_slot;
  logic       a_hit;
  logic       a_open;

  assign a_address = a_valid && !a_select;
  assign a_slot = a_event[125:118];
  assign a_hit = s_valid ? s_event[125:118] == a_slot : u_live && u_slot == a_slot;
  assign a_open = a_event[127:126] == TYPE_OPEN;

  // The source select has one copy for each 64-bit word, so no select net drives all 512 bits.
  // The keep attribute stops synthesis from merging the copies. OPEN takes the initial values.
  for (genvar word = 0; word < 8; word++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (a_address) begin
        a_forward[word] <= a_hit && !a_open;
        a_memory[word] <= !a_hit && slot_live[a_slot] && !a_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_address) begin
      a_pn_below <= {1'b0, a_event[111:88]} - 25'd1;
      a_pn_above <= {1'b0, a_event[111:88]} + 25'd1;
      a_settled <= {1'b0, a_event[79:64]} + {1'b0, a_event[63:48]};
      a_loss <= a_event[112] || a_event[63:48] != '0;
      a_open_cwnd <= a_event[111:88] == '0 ? cfg_init_cwnd : a_event[111:88];
    end
  end

  // SRAMS
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_context;
  logic [255:0] sram_window;

  assign sram_write = u_fresh;
  assign sram_enable = u_fresh || (a_valid && !a_select);
  assign sram_address = u_fresh ? u_slot : a_event[125:118];

  qce_sram_256x128 u_context_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (u_context[127:0]),
    .read_data  (sram_context[127:0])
  );

  qce_sram_256x128 u_context_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (u_context[255:128]),
    .read_data  (sram_context[255:128])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_window_bank
    qce_sram_256x64 u_window_bank (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (u_window[64*bank +: 64]),
      .read_data  (sram_window[64*bank +: 64])
    );
  end

  // SOURCE SELECT
  context_t     initial_context;
  logic [511:0] forward_word;
  logic [511:0] memory_word;
  logic [511:0] initial_word;
  logic [511:0] old_word;
  context_t     old_context;
  logic [255:0] old_window;

  always_comb begin
    initial_context = '0;
    initial_context.cwnd = cfg_init_cwnd;
  end

  assign forward_word = {u_window, u_context};
  assign memory_word = {sram_window, sram_context};
  assign initial_word = {256'd0, initial_context};

  for (genvar word = 0; word < 8; word++) begin : g_source
    assign old_word[64*word +: 64] = a_forward[word] ? forward_word[64*word +: 64]
                                   : a_memory[word] ? memory_word[64*word +: 64]
                                   : initial_word[64*word +: 64];
  end

  assign old_context = old_word[255:0];
  assign old_window = old_word[511:256];

  // SELECT CYCLE TERMS
  // Wide sums and compares are split between the two cycles. The select cycle forms low bits,
  // byte carries or nibble flags from the SRAM data, and the update cycle joins them. No carry
  // chain then runs from the SRAM output through a whole field.
  logic [1:0]  a_type;
  logic [1:0]  a_space;
  logic [15:0] a_length;
  logic [31:0] a_largest;
  logic [3:0]  a_rx_count;
  logic        a_done;

  assign a_type = a_event[127:126];
  assign a_space = a_event[114:113];
  assign a_length = a_event[111:96];
  assign a_largest = a_event[111:80];
  assign a_rx_count = old_context.ack_count == 4'd15 ? 4'd15 : old_context.ack_count + 4'd1;
  assign a_done = a_valid && a_select;

  // Admission is bit 25 of bytes in flight + length + ~cwnd. A carry-save row turns the three
  // terms into two, and each byte of their sum gives its carry out with and without a carry in.
  logic [25:0]   admission_sum;
  logic [25:0]   admission_carry;
  logic [2:0]    admission_carry_out;
  logic [2:0]    admission_carry_out_in;
  logic [1:0][1:0] admission_top;

  always_comb begin
    logic [25:0] flight;
    logic [25:0] length;
    logic [25:0] room;
    flight = {2'd0, old_context.bytes_in_flight};
    length = {10'd0, a_length};
    room = {2'b01, ~old_context.cwnd};
    admission_sum = flight ^ length ^ room;
    admission_carry = {(flight[24:0] & length[24:0]) | (flight[24:0] & room[24:0])
                       | (length[24:0] & room[24:0]), 1'b0};
  end

  // The byte carries are formed as generate and propagate over a three-level tree. Written as
  // sums they mapped to an eight-stage ripple chain behind the source select.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [7:0] generate_bits;
      logic [7:0] propagate_bits;
      generate_bits = admission_sum[8*b +: 8] & admission_carry[8*b +: 8];
      propagate_bits = admission_sum[8*b +: 8] | admission_carry[8*b +: 8];
      for (int level = 0; level < 3; level++) begin
        for (int i = 7; i > 0; i--) begin
          if (i >= (1 << level)) begin
            generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-(1<<level)]);
            propagate_bits[i] = propagate_bits[i] & propagate_bits[i-(1<<level)];
          end
        end
      end
      admission_carry_out[b] = generate_bits[7];
      admission_carry_out_in[b] = generate_bits[7] | propagate_bits[7];
    end
    admission_top[0] = admission_sum[25:24] + admission_carry[25:24];
    admission_top[1] = admission_sum[25:24] + admission_carry[25:24] + 2'd1;
  end

  // Fields of the event's packet-number space
  logic [31:0] space_pn;
  logic [31:0] space_offset;
  logic [31:0] space_acked;               // all ones before the first ACK, so pn - it is pn + 1
  logic [31:0] space_largest;

  always_comb begin
    if (a_space[1]) begin
      space_pn = old_context.next_pn2;
      space_offset = old_context.stream_offset;
      space_acked = old_context.acked_valid[2] ? old_context.largest_acked2 : '1;
      space_largest = old_context.largest_acked2;
    end else if (a_space[0]) begin
      space_pn = {24'd0, old_context.next_pn1};
      space_offset = {16'd0, old_context.crypto_offset1};
      space_acked = old_context.acked_valid[1] ? {24'd0, old_context.largest_acked1} : '1;
      space_largest = {24'd0, old_context.largest_acked1};
    end else begin
      space_pn = {24'd0, old_context.next_pn0};
      space_offset = {16'd0, old_context.crypto_offset0};
      space_acked = old_context.acked_valid[0] ? {24'd0, old_context.largest_acked0} : '1;
      space_largest = {24'd0, old_context.largest_acked0};
    end
  end

  // Unacknowledged count by nibbles, with and without a borrow in
  logic [7:0][4:0] unacked_nibble;
  logic [7:0][4:0] unacked_nibble_in;
  logic [31:0]     event_largest;           // the event's largest, cut to the space's width
  logic [7:0]      acked_greater;
  logic [7:0]      acked_equal;

  assign event_largest = a_space[1] ? a_largest : {24'd0, a_largest[7:0]};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      unacked_nibble[n] = {1'b0, space_pn[4*n +: 4]} - {1'b0, space_acked[4*n +: 4]};
      unacked_nibble_in[n] = {1'b0, space_pn[4*n +: 4]} - {1'b0, space_acked[4*n +: 4]} - 5'd1;
      acked_greater[n] = event_largest[4*n +: 4] > space_largest[4*n +: 4];
      acked_equal[n] = event_largest[4*n +: 4] == space_largest[4*n +: 4];
    end
  end

  // SELECT REGISTER LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= a_done;
    end
  end

  always_ff @(posedge clk) begin
    if (a_done) begin
      s_event <= a_event[125:64];
      s_context <= old_context;
      s_window <= old_window;
      s_rx <= a_type == TYPE_RX;
      s_tx <= a_type == TYPE_TX;
      s_ackrx <= a_type == TYPE_ACKRX;
      s_open <= a_type == TYPE_OPEN;
      for (int b = 0; b < 3; b++) begin
        s_admission_carry[b] <= admission_carry_out[b];
        s_admission_carry_in[b] <= admission_carry_out_in[b];
      end
      s_admission_top <= {admission_top[1][1], admission_top[0][1]};
      s_tx_pn <= space_pn;
      s_tx_pn_low <= {1'b0, space_pn[11:0]} + 13'd1;
      s_tx_offset <= space_offset;
      s_tx_offset_low <= {1'b0, space_offset[7:0]} + {1'b0, a_length[7:0]};
      s_tx_flight_low <= {1'b0, old_context.bytes_in_flight[7:0]} + {1'b0, a_length[7:0]};
      for (int n = 0; n < 8; n++) begin
        s_unacked_borrow[n] <= unacked_nibble[n][4];
        s_unacked_borrow_in[n] <= unacked_nibble_in[n][4];
        s_unacked[4*n +: 4] <= unacked_nibble[n][3:0];
        s_unacked_in[4*n +: 4] <= unacked_nibble_in[n][3:0];
      end
      s_settled_high <= a_settled[16:8];
      s_remaining_low <= {1'b0, old_context.bytes_in_flight[7:0]} - {1'b0, a_settled[7:0]};
      s_grown_low <= {1'b0, old_context.cwnd[7:0]} + {1'b0, a_event[71:64]};
      s_loss <= a_loss;
      s_acked_greater <= acked_greater;
      s_acked_equal <= acked_equal;
      s_open_cwnd <= a_open_cwnd;
      s_rx_count <= a_rx_count;
      s_rx_due <= a_event[112] || old_context.ack_pending || a_rx_count >= cfg_ack_every;
    end
  end

  // EVENT FIELDS
  logic [1:0]  s_space;
  logic        s_application;
  logic [15:0] s_length;
  logic [31:0] s_largest;
  logic [15:0] s_acknowledged;

  assign s_space = s_event[114:113];
  assign s_application = s_space[1];
  assign s_length = s_event[111:96];
  assign s_largest = s_event[111:80];
  assign s_acknowledged = s_event[79:64];

  // RECEIVED PACKET
  logic [255:0] new_window;
  logic [31:0]  rx_largest;
  logic         rx_filled;
  logic         rx_frame;
  context_t     rx_context;

  qce_eng_win u_win (
    .clk            (clk),
    .load           (a_done),
    .rx             (a_type == TYPE_RX),
    .rx_valid_old   (old_context.rx_valid),
    .rx_largest_old (old_context.rx_largest),
    .pn             (a_event[111:80]),
    .pn_high_below  (a_pn_below),
    .pn_high_above  (a_pn_above),
    .withhold       (a_withhold),
    .window_old     (s_window),
    .window_new     (new_window),
    .rx_largest_new (rx_largest),
    .window_filled  (rx_filled)
  );

  assign rx_frame = s_rx_due && rx_filled;

  always_comb begin
    rx_context = s_context;
    rx_context.rx_valid = 1'b1;
    rx_context.rx_largest = rx_largest;
    rx_context.ack_count = rx_frame ? 4'd0 : s_rx_count;
    rx_context.ack_pending = s_rx_due && !rx_filled;
  end

  // TRANSMIT REQUEST
  logic [31:0] tx_pn_next;
  logic [31:0] tx_offset_next;
  logic [23:0] tx_flight;
  logic [8:0]  unacked_borrow;            // borrow into each nibble
  logic [31:0] tx_unacked;
  logic [1:0]  tx_pn_length;
  context_t    tx_context;

  logic [3:0] admission_carry_into;        // carry into each byte of the admission sum

  assign admission_carry_into[0] = 1'b0;

  for (genvar b = 0; b < 3; b++) begin : g_admission
    assign admission_carry_into[b+1] = admission_carry_into[b] ? s_admission_carry_in[b]
                                                               : s_admission_carry[b];
  end

  assign tx_blocked = admission_carry_into[3] ? s_admission_top[1] : s_admission_top[0];

  assign tx_pn_next = {s_tx_pn[31:12] + 20'(s_tx_pn_low[12]), s_tx_pn_low[11:0]};
  // The offset's top half is chosen between itself and its increment, both kept apart from the
  // middle byte's carry chain, which synthesis otherwise runs on through all 24 bits.
  logic [8:0]  tx_offset_middle;
  (* keep *)
  logic [15:0] tx_offset_up;

  assign tx_offset_middle = {1'b0, s_tx_offset[15:8]} + {1'b0, s_length[15:8]} + 9'(s_tx_offset_low[8]);
  assign tx_offset_up = s_tx_offset[31:16] + 16'd1;
  assign tx_offset_next = {tx_offset_middle[8] ? tx_offset_up : s_tx_offset[31:16], tx_offset_middle[7:0],
                           s_tx_offset_low[7:0]};

  // An admitted TX has bytes in flight + length <= cwnd < 2^24, so the sum never saturates.
  assign tx_flight = {s_context.bytes_in_flight[23:8] + {8'd0, s_length[15:8]} + 16'(s_tx_flight_low[8]),
                      s_tx_flight_low[7:0]};

  assign unacked_borrow[0] = 1'b0;

  for (genvar n = 0; n < 8; n++) begin : g_unacked
    assign unacked_borrow[n+1] = unacked_borrow[n] ? s_unacked_borrow_in[n] : s_unacked_borrow[n];
    assign tx_unacked[4*n +: 4] = unacked_borrow[n] ? s_unacked_in[4*n +: 4] : s_unacked[4*n +: 4];
  end

  always_comb begin
    if (tx_unacked <= 32'd128) tx_pn_length = 2'd0;
    else if (tx_unacked <= 32'd32768) tx_pn_length = 2'd1;
    else if (tx_unacked <= 32'd8388608) tx_pn_length = 2'd2;
    else tx_pn_length = 2'd3;
  end

  always_comb begin
    tx_context = s_context;
    tx_context.bytes_in_flight = tx_flight;
    if (s_application) begin
      tx_context.next_pn2 = tx_pn_next;
      tx_context.stream_offset = tx_offset_next;
    end else if (s_space[0]) begin
      tx_context.next_pn1 = tx_pn_next[7:0];
      tx_context.crypto_offset1 = tx_offset_next[15:0];
    end else begin
      tx_context.next_pn0 = tx_pn_next[7:0];
      tx_context.crypto_offset0 = tx_offset_next[15:0];
    end
  end

  // RECEIVED ACK
  logic [16:0] ack_remaining_high;
  logic [23:0] ack_flight;
  logic [23:0] ack_half;
  logic [16:0] ack_grown_high;
  logic [23:0] ack_grown;
  logic        ack_larger;
  context_t    ack_context;

  assign ack_remaining_high = {1'b0, s_context.bytes_in_flight[23:8]} - {8'd0, s_settled_high}
                              - 17'(s_remaining_low[8]);
  assign ack_flight = ack_remaining_high[16] ? 24'd0
                      : {ack_remaining_high[15:0], s_remaining_low[7:0]};
  assign ack_half = s_context.cwnd >> 1;
  assign ack_grown_high = {1'b0, s_context.cwnd[23:8]} + {9'd0, s_acknowledged[15:8]}
                          + 17'(s_grown_low[8]);
  assign ack_grown = ack_grown_high[16] ? 24'hFFFFFF : {ack_grown_high[15:0], s_grown_low[7:0]};

  always_comb begin
    ack_larger = 1'b0;
    for (int n = 0; n < 8; n++) begin
      if (s_acked_greater[n]) ack_larger = 1'b1;
      else if (!s_acked_equal[n]) ack_larger = 1'b0;
    end
  end

  always_comb begin
    ack_context = s_context;
    ack_context.bytes_in_flight = ack_flight;
    if (s_loss) ack_context.cwnd = ack_half < 24'd2400 ? 24'd2400 : ack_half;
    else ack_context.cwnd = ack_grown;
    if (s_application) begin
      ack_context.acked_valid[2] = 1'b1;
      if (!s_context.acked_valid[2] || ack_larger) ack_context.largest_acked2 = s_largest;
    end else if (s_space[0]) begin
      ack_context.acked_valid[1] = 1'b1;
      if (!s_context.acked_valid[1] || ack_larger) ack_context.largest_acked1 = s_largest[7:0];
    end else begin
      ack_context.acked_valid[0] = 1'b1;
      if (!s_context.acked_valid[0] || ack_larger) ack_context.largest_acked0 = s_largest[7:0];
    end
  end

  // OPEN
  context_t open_context;

  always_comb begin
    open_context = '0;
    open_context.cwnd = s_open_cwnd;
  end

  // UPDATE REGISTER
  context_t new_context;
  logic     new_ordered;
  logic [2:0] new_kind;

  always_comb begin
    new_context = s_context;
    new_ordered = 1'b0;
    new_kind = KIND_OPENED;
    if (s_rx) begin
      new_context = rx_context;
      new_ordered = rx_frame;
    end
    if (s_tx) begin
      if (!tx_blocked) new_context = tx_context;
      new_ordered = tx_blocked;
      new_kind = KIND_TX_BLOCKED;
    end
    if (s_ackrx) begin
      new_context = ack_context;
      new_ordered = 1'b1;
      new_kind = KIND_ACK_RECEIVED;
    end
    if (s_open) begin
      new_context = open_context;
      new_ordered = 1'b1;
    end
  end

  logic encoder_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_fresh <= 1'b0;
      u_pending <= 1'b0;
    end else begin
      u_fresh <= s_valid;
      if (s_valid) u_pending <= new_ordered;
      else if (encoder_ready) u_pending <= 1'b0;
    end
  end

  // The encoder's rotation loads every bit of rx_largest 256 times over, so it takes its own copy
  // and the forwarding path keeps a light load. The keep attribute stops the copies merging.
  (* keep *)
  always_ff @(posedge clk) begin
    if (s_valid) u_encoder_largest <= new_context.rx_largest;
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_valid_clear) u_live <= 1'b0;
    else if (s_valid) u_live <= 1'b1;
  end

  // Kept as well, so that synthesis does not fold this register into the encoder's copy.
  (* keep *)
  always_ff @(posedge clk) begin
    if (s_valid) begin
      u_context <= new_context;
      u_window <= new_window;
      u_frame <= s_rx;
      u_kind <= new_kind;
      u_transmit <= s_tx && !tx_blocked;
      u_slot <= s_event[125:118];
      u_handle <= s_event[125:115];
      u_space <= s_space;
      u_length <= s_length;
      u_fin <= s_event[112];
      u_stream_id <= s_event[95:82];
      u_key_phase <= s_event[81];
      u_pn <= s_tx_pn;
      u_pn_length <= tx_pn_length;
      u_offset <= s_tx_offset;
    end
  end

  // SLOT VALID BITS
  always_ff @(posedge clk) begin
    if (rst || cfg_valid_clear) slot_live <= '0;
    else if (a_done) slot_live[a_event[125:118]] <= 1'b1;
  end

  // TRANSMIT BEAT
  logic [31:0]  tx_pn_field;
  logic [7:0]   tx_first_byte;

  always_comb begin
    case (u_pn_length)
      2'd0: tx_pn_field = {u_pn[7:0], 24'd0};
      2'd1: tx_pn_field = {u_pn[15:0], 16'd0};
      2'd2: tx_pn_field = {u_pn[23:0], 8'd0};
      default: tx_pn_field = u_pn;
    endcase
  end

  always_comb begin
    if (u_space[1]) tx_first_byte = {6'b010000, 2'b00} | {5'd0, u_key_phase, u_pn_length};
    else if (u_space[0]) tx_first_byte = {6'b111000, u_pn_length};
    else tx_first_byte = {6'b110000, u_pn_length};
  end

  assign txp_valid = u_fresh && u_transmit;

  always_comb begin
    txp_beat = '0;
    txp_beat[127:117] = u_handle;
    txp_beat[116:115] = u_space[1] ? 2'd2 : u_space;
    txp_beat[114:113] = u_pn_length;
    txp_beat[112:105] = tx_first_byte;
    txp_beat[104:73] = tx_pn_field;
    txp_beat[72:65] = u_space[1] ? {7'b0000111, u_fin} : 8'h06;
    txp_beat[64:33] = u_offset;
    txp_beat[32:17] = u_length;
    txp_beat[16:3] = u_space[1] ? u_stream_id : 14'd0;
  end

  // STATUS BEAT
  logic [127:0] status_beat;
  logic [31:0]  status_largest_acked;

  always_comb begin
    if (u_space[1]) status_largest_acked = u_context.largest_acked2;
    else if (u_space[0]) status_largest_acked = {24'd0, u_context.largest_acked1};
    else status_largest_acked = {24'd0, u_context.largest_acked0};
  end

  always_comb begin
    status_beat = '0;
    status_beat[127:117] = u_handle;
    status_beat[114:91] = u_context.cwnd;
    status_beat[90:67] = u_context.bytes_in_flight;
    case (u_kind)
      KIND_TX_BLOCKED: begin
        status_beat[116:115] = u_space;
        status_beat[66:51] = u_length;
      end
      KIND_ACK_RECEIVED: begin
        status_beat[116:115] = u_space;
        status_beat[66:35] = status_largest_acked;
      end
      default: begin
      end
    endcase
  end

  // ACK ENCODER AND ORDERED RESULTS
  qce_eng_ack #(
    .ACK_RANGES_PER_CYCLE (ACK_RANGES_PER_CYCLE)
  ) u_ack (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (u_pending),
    .in_ready        (encoder_ready),
    .in_frame        (u_frame),
    .in_kind         (u_kind),
    .in_beat         (status_beat),
    .in_window       (u_window),
    .in_rx_largest   (u_encoder_largest),
    .in_handle       (u_handle),
    .cfg_range_limit (cfg_range_limit),
    .ord_valid       (ord_valid),
    .ord_data        (ord_data),
    .ord_kind        (ord_kind),
    .ord_last        (ord_last),
    .ord_ready       (ord_ready),
    .ord_promise     (ord_promise),
    .ord_promise_last (ord_promise_last),
    .occupancy       (encoder_occupancy),
    .idle            (encoder_idle)
  );

  assign ctx_idle = !a_valid && !s_valid && !u_fresh && !u_pending && encoder_idle;

endmodule
