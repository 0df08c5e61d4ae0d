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
  // The event stays two cycles: the SRAM address cycle and the update cycle.
  logic         a_valid;
  logic         a_update;
  logic [127:64] a_event;
  logic         a_forward;                 // previous event, same slot
  logic         a_live;                    // slot valid bit
  logic         a_withhold;
  logic [16:0]  a_settled;                 // acknowledged plus lost bytes
  logic         a_loss;
  logic [23:0]  a_open_cwnd;

  // UPDATE STAGE, ALSO THE FORWARDING REGISTER
  context_t     u_context;
  logic [255:0] u_window;
  logic         u_fresh;                   // first cycle after the update
  logic         u_write;                   // SRAM write cycle
  logic         u_pending;                 // ordered result not yet taken by the encoder
  logic         u_frame;
  logic [2:0]   u_kind;
  logic         u_transmit;                // admitted TX
  logic [7:0]   u_slot;
  logic [10:0]  u_handle;
  logic [1:0]   u_space;
  logic [15:0]  u_length;
  logic         u_fin;
  logic [13:0]  u_stream_id;
  logic         u_key_phase;
  logic [31:0]  u_pn;
  logic [31:0]  u_offset;

  logic [255:0] slot_live;

  // ISSUE
  logic [1:0]  issue_type;
  logic [7:0]  issue_slot;
  logic        port_free;
  logic [2:0]  ordered_load;
  logic        ordered_room;
  logic [1:0]  transmit_load;
  logic        transmit_room;
  logic [1:0]  encoder_occupancy;
  logic        encoder_idle;
  logic        imp_withhold;

  assign issue_type = issue_event[127:126];
  assign issue_slot = issue_event[125:118];

  // An event in its address cycle or a write in the next cycle holds the SRAM port.
  assign port_free = !(a_valid && !a_update) && !u_fresh;

  // Every event in flight is counted as if it made an ordered result. With at most three
  // such results the encoder's two registers and the update register hold them all, so an
  // update never finds the update register still waiting.
  assign ordered_load = 3'(a_valid) + 3'(u_pending) + 3'(encoder_occupancy);
  assign ordered_room = ordered_load <= 3'd2;

  assign transmit_load = 2'(a_valid && a_event[127:126] == TYPE_TX) + 2'(u_fresh && u_transmit);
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
      a_update <= 1'b0;
    end else if (issue_take) begin
      a_valid <= 1'b1;
      a_update <= 1'b0;
    end else if (a_valid && !a_update) begin
      a_update <= 1'b1;
    end else begin
      a_valid <= 1'b0;
      a_update <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      a_event <= issue_event[127:64];
      a_forward <= a_valid && a_update && a_event[125:118] == issue_slot;
      a_live <= slot_live[issue_slot];
      a_withhold <= imp_withhold;
      a_settled <= {1'b0, issue_event[79:64]} + {1'b0, issue_event[63:48]};
      a_loss <= issue_event[112] || issue_event[63:48] != '0;
      a_open_cwnd <= issue_event[111:88] == '0 ? cfg_init_cwnd : issue_event[111:88];
    end
  end

  // SRAMS
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_context;
  logic [255:0] sram_window;

  assign sram_write = u_write;
  assign sram_enable = u_write || (a_valid && !a_update);
  assign sram_address = u_write ? u_slot : a_event[125:118];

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
  context_t     old_context;
  logic [255:0] old_window;

  always_comb begin
    initial_context = '0;
    initial_context.cwnd = cfg_init_cwnd;
  end

  always_comb begin
    if (a_forward) begin
      old_context = u_context;
      old_window = u_window;
    end else if (a_live) begin
      old_context = sram_context;
      old_window = sram_window;
    end else begin
      old_context = initial_context;
      old_window = '0;
    end
  end

  // EVENT FIELDS
  logic [1:0]  a_type;
  logic [1:0]  a_space;
  logic        a_application;
  logic [31:0] a_pn;
  logic        a_ack_now;
  logic [15:0] a_length;
  logic [31:0] a_largest;
  logic [15:0] a_acknowledged;

  assign a_type = a_event[127:126];
  assign a_space = a_event[114:113];
  assign a_application = a_space[1];
  assign a_pn = a_event[111:80];
  assign a_ack_now = a_event[112];
  assign a_length = a_event[111:96];
  assign a_largest = a_event[111:80];
  assign a_acknowledged = a_event[79:64];

  // RECEIVED PACKET
  logic [255:0] rx_window;
  logic [31:0]  rx_largest;
  logic         rx_filled;
  logic [3:0]   rx_count;
  logic         rx_due;
  logic         rx_frame;
  context_t     rx_context;

  qce_eng_win u_win (
    .window_old     (old_window),
    .rx_valid_old   (old_context.rx_valid),
    .rx_largest_old (old_context.rx_largest),
    .pn             (a_pn),
    .withhold       (a_withhold),
    .window_new     (rx_window),
    .rx_largest_new (rx_largest),
    .window_filled  (rx_filled)
  );

  assign rx_count = old_context.ack_count == 4'd15 ? 4'd15 : old_context.ack_count + 4'd1;
  assign rx_due = a_ack_now || old_context.ack_pending || rx_count >= cfg_ack_every;
  assign rx_frame = rx_due && rx_filled;

  always_comb begin
    rx_context = old_context;
    rx_context.rx_valid = 1'b1;
    rx_context.rx_largest = rx_largest;
    rx_context.ack_count = rx_frame ? 4'd0 : rx_count;
    rx_context.ack_pending = rx_due && !rx_filled;
  end

  // TRANSMIT REQUEST
  logic [24:0] tx_demand;
  logic        tx_blocked;
  logic [31:0] tx_pn;
  logic [31:0] tx_offset;
  logic [23:0] tx_flight;
  context_t    tx_context;

  assign tx_demand = {1'b0, old_context.bytes_in_flight} + {9'd0, a_length};
  assign tx_blocked = tx_demand > {1'b0, old_context.cwnd};
  assign tx_flight = tx_demand[24] ? 24'hFFFFFF : tx_demand[23:0];

  always_comb begin
    if (a_application) begin
      tx_pn = old_context.next_pn2;
      tx_offset = old_context.stream_offset;
    end else if (a_space[0]) begin
      tx_pn = {24'd0, old_context.next_pn1};
      tx_offset = {16'd0, old_context.crypto_offset1};
    end else begin
      tx_pn = {24'd0, old_context.next_pn0};
      tx_offset = {16'd0, old_context.crypto_offset0};
    end
  end

  always_comb begin
    tx_context = old_context;
    tx_context.bytes_in_flight = tx_flight;
    if (a_application) begin
      tx_context.next_pn2 = old_context.next_pn2 + 32'd1;
      tx_context.stream_offset = old_context.stream_offset + {16'd0, a_length};
    end else if (a_space[0]) begin
      tx_context.next_pn1 = old_context.next_pn1 + 8'd1;
      tx_context.crypto_offset1 = old_context.crypto_offset1 + a_length;
    end else begin
      tx_context.next_pn0 = old_context.next_pn0 + 8'd1;
      tx_context.crypto_offset0 = old_context.crypto_offset0 + a_length;
    end
  end

  // RECEIVED ACK
  logic [23:0] ack_flight;
  logic [23:0] ack_half;
  logic [24:0] ack_grown;
  context_t    ack_context;

  assign ack_flight = {7'd0, a_settled} >= old_context.bytes_in_flight
                      ? 24'd0 : old_context.bytes_in_flight - {7'd0, a_settled};
  assign ack_half = old_context.cwnd >> 1;
  assign ack_grown = {1'b0, old_context.cwnd} + {9'd0, a_acknowledged};

  always_comb begin
    ack_context = old_context;
    ack_context.bytes_in_flight = ack_flight;
    if (a_loss) ack_context.cwnd = ack_half < 24'd2400 ? 24'd2400 : ack_half;
    else ack_context.cwnd = ack_grown[24] ? 24'hFFFFFF : ack_grown[23:0];
    if (a_application) begin
      ack_context.acked_valid[2] = 1'b1;
      if (!old_context.acked_valid[2] || a_largest > old_context.largest_acked2) begin
        ack_context.largest_acked2 = a_largest;
      end
    end else if (a_space[0]) begin
      ack_context.acked_valid[1] = 1'b1;
      if (!old_context.acked_valid[1] || a_largest[7:0] > old_context.largest_acked1) begin
        ack_context.largest_acked1 = a_largest[7:0];
      end
    end else begin
      ack_context.acked_valid[0] = 1'b1;
      if (!old_context.acked_valid[0] || a_largest[7:0] > old_context.largest_acked0) begin
        ack_context.largest_acked0 = a_largest[7:0];
      end
    end
  end

  // OPEN
  context_t open_context;

  always_comb begin
    open_context = '0;
    open_context.cwnd = a_open_cwnd;
  end

  // UPDATE REGISTER
  context_t     new_context;
  logic [255:0] new_window;
  logic         new_ordered;
  logic [2:0]   new_kind;

  always_comb begin
    new_window = old_window;
    new_ordered = 1'b0;
    new_kind = KIND_OPENED;
    case (a_type)
      TYPE_RX: begin
        new_context = rx_context;
        new_window = rx_window;
        new_ordered = rx_frame;
      end
      TYPE_TX: begin
        new_context = tx_blocked ? old_context : tx_context;
        new_ordered = tx_blocked;
        new_kind = KIND_TX_BLOCKED;
      end
      TYPE_ACKRX: begin
        new_context = ack_context;
        new_ordered = 1'b1;
        new_kind = KIND_ACK_RECEIVED;
      end
      TYPE_OPEN: begin
        new_context = open_context;
        new_window = '0;
        new_ordered = 1'b1;
      end
    endcase
  end

  logic a_done;
  logic encoder_ready;

  assign a_done = a_valid && a_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_fresh <= 1'b0;
      u_write <= 1'b0;
      u_pending <= 1'b0;
    end else begin
      u_fresh <= a_done;
      u_write <= u_fresh;
      if (a_done) u_pending <= new_ordered;
      else if (encoder_ready) u_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_done) begin
      u_context <= new_context;
      u_window <= new_window;
      u_frame <= a_type == TYPE_RX;
      u_kind <= new_kind;
      u_transmit <= a_type == TYPE_TX && !tx_blocked;
      u_slot <= a_event[125:118];
      u_handle <= a_event[125:115];
      u_space <= a_space;
      u_length <= a_length;
      u_fin <= a_event[112];
      u_stream_id <= a_event[95:82];
      u_key_phase <= a_event[81];
      u_pn <= tx_pn;
      u_offset <= tx_offset;
    end
  end

  // SLOT VALID BITS
  always_ff @(posedge clk) begin
    if (rst || cfg_valid_clear) slot_live <= '0;
    else if (a_done) slot_live[a_event[125:118]] <= 1'b1;
  end

  // TRANSMIT BEAT
  logic [31:0]  tx_largest_acked;
  logic         tx_acked_valid;
  logic [31:0]  tx_unacked;
  logic [1:0]   tx_pn_length;
  logic [31:0]  tx_pn_field;
  logic [7:0]   tx_first_byte;

  always_comb begin
    if (u_space[1]) begin
      tx_largest_acked = u_context.largest_acked2;
      tx_acked_valid = u_context.acked_valid[2];
    end else if (u_space[0]) begin
      tx_largest_acked = {24'd0, u_context.largest_acked1};
      tx_acked_valid = u_context.acked_valid[1];
    end else begin
      tx_largest_acked = {24'd0, u_context.largest_acked0};
      tx_acked_valid = u_context.acked_valid[0];
    end
  end

  assign tx_unacked = tx_acked_valid ? u_pn - tx_largest_acked : u_pn + 32'd1;

  always_comb begin
    if (tx_unacked <= 32'd128) tx_pn_length = 2'd0;
    else if (tx_unacked <= 32'd32768) tx_pn_length = 2'd1;
    else if (tx_unacked <= 32'd8388608) tx_pn_length = 2'd2;
    else tx_pn_length = 2'd3;
  end

  always_comb begin
    case (tx_pn_length)
      2'd0: tx_pn_field = {u_pn[7:0], 24'd0};
      2'd1: tx_pn_field = {u_pn[15:0], 16'd0};
      2'd2: tx_pn_field = {u_pn[23:0], 8'd0};
      default: tx_pn_field = u_pn;
    endcase
  end

  always_comb begin
    if (u_space[1]) tx_first_byte = {6'b010000, 2'b00} | {5'd0, u_key_phase, tx_pn_length};
    else if (u_space[0]) tx_first_byte = {6'b111000, tx_pn_length};
    else tx_first_byte = {6'b110000, tx_pn_length};
  end

  assign txp_valid = u_fresh && u_transmit;

  always_comb begin
    txp_beat = '0;
    txp_beat[127:117] = u_handle;
    txp_beat[116:115] = u_space[1] ? 2'd2 : u_space;
    txp_beat[114:113] = tx_pn_length;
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
    .in_rx_largest   (u_context.rx_largest),
    .in_handle       (u_handle),
    .cfg_range_limit (cfg_range_limit),
    .ord_valid       (ord_valid),
    .ord_data        (ord_data),
    .ord_kind        (ord_kind),
    .ord_last        (ord_last),
    .ord_ready       (ord_ready),
    .occupancy       (encoder_occupancy),
    .idle            (encoder_idle)
  );

  assign ctx_idle = !a_valid && !u_fresh && !u_write && !u_pending && encoder_idle;

endmodule
