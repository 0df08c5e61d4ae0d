// ACK frame encoder and ordered result queue of one engine.
module qce_eng_ack #(
  parameter int ACK_RANGES_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_frame,          // ACK snapshot, else a status beat
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_beat,
  input  logic [255:0] in_window,         // ring, bit pn[7:0]
  input  logic [31:0]  in_rx_largest,
  input  logic [10:0]  in_handle,

  input  logic [5:0]   cfg_range_limit,

  output logic         ord_valid,
  output logic [127:0] ord_data,
  output logic [2:0]   ord_kind,
  output logic         ord_last,
  input  logic         ord_ready,
  output logic         ord_promise,       // a first beat will be offered in the next cycle
  output logic         ord_promise_last,

  output logic [1:0]   occupancy,
  output logic         idle
);

  localparam int EDGES = 2 * ACK_RANGES_PER_CYCLE;          // transitions found a cycle
  localparam int GROUP_BYTES = 4 * ACK_RANGES_PER_CYCLE;
  localparam int BUFFER_BYTES = 16 + GROUP_BYTES;
  localparam int OCTETS = 33;                              // octet 32 holds position 256 alone

  localparam logic [2:0] KIND_ACK_HEADER = 3'd2;
  localparam logic [2:0] KIND_ACK_RANGES = 3'd3;

  // Scan order: position d holds packet rx_largest - d. Edge d is set where the bit at d
  // differs from the bit at d - 1, with zeros above position 0 and below position 255.
  // Edges 0, 2, 4 ... open ranges and edges 1, 3, 5 ... close them.

  // SNAPSHOT REGISTERS
  // The second register holds a result behind the first, which feeds the scan stage.
  logic         snap_valid;
  logic         snap_frame;
  logic [2:0]   snap_kind;
  logic [256:0] snap_edges;                // status beat in bits 127:0
  logic [31:0]  snap_rx_largest;
  logic [10:0]  snap_handle;
  logic         second_valid;
  logic         second_frame;
  logic [2:0]   second_kind;
  logic [256:0] second_edges;
  logic [31:0]  second_rx_largest;
  logic [10:0]  second_handle;

  // SCAN REGISTER
  logic         scan_valid;
  logic         scan_frame;
  logic [2:0]   scan_kind;
  logic [256:0] scan_edges;
  logic [OCTETS-1:0][6:0] scan_partial;   // edges in each octet and the seven below it
  logic [31:0]  scan_rx_largest;
  logic [10:0]  scan_handle;

  logic         scan_done;
  logic         scan_accept;
  logic         snap_move;
  logic         in_take;
  logic         snap_load;
  logic         second_load;

  assign scan_accept = !scan_valid || scan_done;
  assign snap_move = snap_valid && scan_accept;
  assign in_ready = !second_valid || snap_move;
  assign in_take = in_valid && in_ready;
  assign snap_load = second_valid ? snap_move : in_take && (!snap_valid || snap_move);
  assign second_load = in_take && snap_valid && (second_valid || !snap_move);

  // ROTATION
  logic [255:0] reversed;
  logic [255:0] scan_bits;
  logic [256:0] edges;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      reversed[i] = in_window[255-i];
    end
  end

  // Rotate right by ~rx_largest[7:0], so that scan_bits[d] = in_window[rx_largest - d]. Four
  // levels of 4:1 selects keep the path after the update register short.
  always_comb begin
    logic [1:0]   amount;
    logic [255:0] level_in;
    scan_bits = reversed;
    for (int level = 0; level < 4; level++) begin
      amount = ~in_rx_largest[2*level +: 2];
      level_in = scan_bits;
      for (int i = 0; i < 256; i++) begin
        scan_bits[i] = (amount == 2'd0 && level_in[i])
                    || (amount == 2'd1 && level_in[(i + (1 << (2*level))) % 256])
                    || (amount == 2'd2 && level_in[(i + (2 << (2*level))) % 256])
                    || (amount == 2'd3 && level_in[(i + (3 << (2*level))) % 256]);
      end
    end
  end

  always_comb begin
    edges[0] = scan_bits[0];
    for (int d = 1; d < 256; d++) begin
      edges[d] = scan_bits[d] ^ scan_bits[d-1];
    end
    edges[256] = scan_bits[255];
  end

  logic [256:0] in_edges;

  assign in_edges = in_frame ? edges : {129'd0, in_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      snap_valid <= snap_load || (snap_valid && !snap_move);
      second_valid <= second_load || (second_valid && !snap_move);
    end
  end

  // The wide snapshot and scan registers load once a result, so they sit behind clock gates.
  logic snap_clk;
  logic second_clk;

  qce_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snap_load || rst),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  qce_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load || rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (second_valid) begin
      snap_frame <= second_frame;
      snap_kind <= second_kind;
      snap_edges <= second_edges;
      snap_rx_largest <= second_rx_largest;
      snap_handle <= second_handle;
    end else begin
      snap_frame <= in_frame;
      snap_kind <= in_kind;
      snap_edges <= in_edges;
      snap_rx_largest <= in_rx_largest;
      snap_handle <= in_handle;
    end
  end

  always_ff @(posedge second_clk) begin
    second_frame <= in_frame;
    second_kind <= in_kind;
    second_edges <= in_edges;
    second_rx_largest <= in_rx_largest;
    second_handle <= in_handle;
  end

  // OCTET PREFIX COUNTS
  // Inclusive sums by doubling distance. Three doublings run ahead of the scan register, so that
  // partial[o] counts the edges of octet o and the seven below it, and the rest after it.
  logic [6:0] partial [OCTETS];

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      partial[o] = 7'($countones(snap_edges[8*o +: 8]));
    end
    partial[32] = 7'(snap_edges[256]);
    for (int level = 0; level < 3; level++) begin
      for (int o = OCTETS - 1; o >= 0; o--) begin
        if (o >= (1 << level)) partial[o] = partial[o] + partial[o-(1 << level)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) scan_valid <= 1'b0;
    else if (snap_move) scan_valid <= 1'b1;
    else if (scan_done) scan_valid <= 1'b0;
  end

  logic scan_clk;

  qce_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (snap_move || rst),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_frame <= snap_frame;
    scan_kind <= snap_kind;
    scan_edges <= snap_edges;
    for (int o = 0; o < OCTETS; o++) begin
      scan_partial[o] <= partial[o];
    end
    scan_rx_largest <= snap_rx_largest;
    scan_handle <= snap_handle;
  end

  // PREFIX COMPLETION
  // prefix[o] counts the edges below octet o, saturated at 64. It is complete only in the scan
  // stage's first cycle, so the search uses its registered copy from the second cycle on, and the
  // first cycle makes do with counts saturated at 4 (group 0) and a total saturated at 8.
  logic [OCTETS:0][6:0] prefix;
  logic [OCTETS:0][6:0] prefix_q;
  logic [OCTETS:0][2:0] first_prefix;
  logic [3:0]           first_total;

  always_comb begin
    logic [8:0] total;
    prefix[0] = '0;
    for (int o = 0; o < OCTETS; o++) begin
      total = '0;
      for (int span = o; span >= 0; span -= 8) begin
        total = total + 9'(scan_partial[span]);
      end
      prefix[o+1] = total > 9'd64 ? 7'd64 : total[6:0];
    end
  end

  always_comb begin
    logic [3:0] sum;
    logic [4:0] whole;
    first_prefix[0] = '0;
    for (int o = 0; o < OCTETS; o++) begin
      sum = '0;
      for (int span = o; span >= 0; span -= 8) begin
        sum = sum + (scan_partial[span][6:2] != '0 ? 4'd4 : {2'b00, scan_partial[span][1:0]});
        if (sum > 4'd4) sum = 4'd4;
      end
      first_prefix[o+1] = sum[2:0];
    end
    whole = '0;
    for (int span = 32; span >= 0; span -= 8) begin
      whole = whole + (scan_partial[span][6:3] != '0 ? 5'd8 : {2'b00, scan_partial[span][2:0]});
      if (whole > 5'd8) whole = 5'd8;
    end
    first_total = whole[3:0];
  end

  always_ff @(posedge clk) begin
    prefix_q <= prefix;
  end

  // FRAME SIZE
  logic [5:0] limit;
  logic [5:0] ranges;                      // ranges in the frame, first included, from the second cycle
  logic [6:0] edge_end;                    // 2 x ranges
  logic [2:0] first_ranges;                // ranges, saturated at 4, in the first cycle

  always_comb begin
    if (cfg_range_limit == '0) limit = 6'd1;
    else if (cfg_range_limit > 6'd32) limit = 6'd32;
    else limit = cfg_range_limit;
    // The limit is taken only where it is below first_total / 2, so at most 4.
    first_ranges = 6'(first_total >> 1) < limit ? 3'(first_total >> 1) : 3'(limit);
  end

  always_ff @(posedge clk) begin
    ranges <= 6'(prefix[OCTETS] >> 1) < limit ? 6'(prefix[OCTETS] >> 1) : limit;
  end

  assign edge_end = {ranges, 1'b0};

  // FRAME STATE
  // The scan stage works one group of edges a cycle. The octet that holds each edge of a group is
  // chosen a cycle ahead into the select register, so a frame is worked on from the scan stage's
  // second cycle on. A status beat needs no search and leaves in the first. Each group is searched
  // once: its values go to the emission side as it is sized, and the frame leaves the scan stage
  // with its header.
  logic       select_ready;
  logic       active;
  logic       header_held;                 // the last group is sized and the header waits for the output
  logic [4:0] size_group;
  logic [7:0] size_bytes;
  logic [7:0] size_last;                   // low bits of the previous group's last edge
  logic [8:0] head_position;
  logic [7:0] head_first;
  logic [8:0] held_position;
  logic [7:0] held_first;
  logic [7:0] held_bytes;
  logic       group_room;
  logic       group_place;
  logic       size_advance;
  logic       tail_busy;                   // a frame whose header is sent still has range beats

  assign active = scan_valid && (select_ready || !scan_frame);

  always_ff @(posedge clk) begin
    if (rst || snap_move) select_ready <= 1'b0;
    else select_ready <= scan_valid;
  end

  // OCTET SELECT
  // Edge number j lies in the octet whose prefix count is at most j and whose successor's is
  // above j.
  logic [4:0] next_group;
  logic [EDGES-1:0][7:0] select_bits;
  logic [EDGES-1:0][2:0] select_base;
  logic [EDGES-1:0][5:0] select_octet;

  logic [EDGES-1:0][7:0] chosen_bits;
  logic [EDGES-1:0][2:0] chosen_base;
  logic [EDGES-1:0][5:0] chosen_octet;

  always_comb begin
    logic       above [OCTETS+1];
    logic [7:0] next_rank;
    for (int k = 0; k < EDGES; k++) begin
      next_rank = 8'(next_group) * 8'(EDGES) + 8'(k);
      for (int o = 0; o <= OCTETS; o++) begin
        if (select_ready) above[o] = next_rank >= {1'b0, prefix_q[o]};
        else above[o] = 3'(k) >= first_prefix[o];
      end
      chosen_bits[k] = '0;
      chosen_base[k] = '0;
      chosen_octet[k] = '0;
      for (int o = 0; o < OCTETS; o++) begin
        if (above[o] && !above[o+1]) begin
          chosen_bits[k] = chosen_bits[k] | (o < 32 ? scan_edges[8*o +: 8] : {7'd0, scan_edges[256]});
          chosen_base[k] = chosen_base[k] | (select_ready ? 3'(prefix_q[o]) : first_prefix[o]);
          chosen_octet[k] = chosen_octet[k] | 6'(o);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    select_bits <= chosen_bits;
    select_base <= chosen_base;
    select_octet <= chosen_octet;
  end

  // EDGE SEARCH
  // Inside its octet, edge j is the (j - prefix)th set bit.
  logic [8:0] position [EDGES];
  logic [7:0] rank [EDGES];

  always_comb begin
    logic [2:0] wanted;
    logic [2:0] count;
    logic [2:0] offset;
    for (int k = 0; k < EDGES; k++) begin
      rank[k] = 8'(size_group) * 8'(EDGES) + 8'(k);
      wanted = rank[k][2:0] - select_base[k];
      offset = '0;
      for (int i = 0; i < 8; i++) begin
        count = 3'($countones(select_bits[k] & 8'((1 << i) - 1)));
        if (select_bits[k][i] && count == wanted) offset = offset | 3'(i);
      end
      position[k] = {select_octet[k], offset};
    end
  end

  // RANGE VALUES
  logic [EDGES-1:0][7:0] value;
  logic [EDGES-1:0] wide;                  // two-byte integer
  logic [EDGES-1:0] counted;               // a gap or range length of this frame
  logic [7:0] group_bytes;
  logic       group_final;

  always_comb begin
    logic [7:0] distance;
    group_bytes = '0;
    for (int k = 0; k < EDGES; k++) begin
      // Gaps and lengths are below 256, so eight bits of the difference are enough.
      distance = position[k][7:0] - (k == 0 ? size_last : position[k-1][7:0]) - 8'd1;
      value[k] = distance;
      wide[k] = distance[7:6] != 2'b00;
      counted[k] = rank[k] >= 8'd2 && rank[k] < {1'b0, edge_end};
      if (counted[k]) group_bytes = group_bytes + (wide[k] ? 8'd2 : 8'd1);
    end
  end

  assign group_final = 8'(size_group) * 8'(EDGES) + 8'(EDGES) >= {1'b0, edge_end};

  // A frame of one range has no values to send. The final group is placed once, when the header is
  // complete.
  assign size_advance = active && scan_frame && !group_final && group_room;
  assign group_place = active && scan_frame && !header_held && group_room && ranges != 6'd1;

  // HEADER
  logic [8:0]   header_position;
  logic [7:0]   header_first;
  logic [7:0]   header_bytes;
  logic [127:0] header_beat;
  logic         header_valid;

  assign header_position = header_held ? held_position : size_group == '0 ? position[0] : head_position;
  assign header_first = header_held ? held_first : size_group == '0 ? value[1] : head_first;
  assign header_bytes = header_held ? held_bytes : size_bytes + group_bytes;
  assign header_valid = active && scan_frame && !tail_busy && (header_held || (group_final && group_room));

  always_comb begin
    header_beat = '0;
    header_beat[127:117] = scan_handle;
    header_beat[116:115] = 2'd2;
    header_beat[114:83] = scan_rx_largest - {23'd0, header_position};
    header_beat[82:75] = header_first;
    header_beat[74:69] = ranges - 6'd1;
    header_beat[68:61] = header_bytes;
    header_beat[60:29] = scan_rx_largest;
  end

  // HEADER PROMISE
  // The output learns a cycle ahead that the header follows, in the first scan cycle when the ranges
  // fit the first group and otherwise in the cycle that sizes the group before the last. It can then
  // ask for the result bus a cycle before the header reaches its queue. With no earlier frame still
  // sending, the store holds only this frame's groups and always has room, so the header is sure to
  // follow.
  logic header_next;

  assign header_next = 8'(size_group) * 8'(EDGES) + 8'(2 * EDGES) >= {1'b0, edge_end};
  assign ord_promise = scan_valid && scan_frame && !tail_busy
                       && (select_ready ? size_advance && header_next : 4'(2 * first_ranges) <= 4'(EDGES));
  assign ord_promise_last = first_ranges == 3'd1;

  // GROUP STORE
  // Groups wait here in order while the byte packer is busy with an earlier group or frame. It holds
  // every group of a frame of 32 ranges, so a frame never waits for its own groups to leave.
  localparam int STORE_DEPTH = (64 + EDGES - 1) / EDGES;
  localparam int STORE_BITS = $clog2(STORE_DEPTH);

  logic [STORE_DEPTH-1:0][EDGES-1:0][7:0]                store_value;
  logic [STORE_DEPTH-1:0][ACK_RANGES_PER_CYCLE-1:0]      store_counted;
  logic [STORE_DEPTH-1:0]                                store_final;
  logic [STORE_BITS-1:0]                                 store_write;
  logic [STORE_BITS-1:0]                                 store_read;
  logic [STORE_BITS:0]                                   store_count;
  logic                                                  store_empty;
  logic                                                  store_push;
  logic                                                  store_pop;

  logic [ACK_RANGES_PER_CYCLE-1:0] pair_counted;

  always_comb begin
    for (int p = 0; p < ACK_RANGES_PER_CYCLE; p++) begin
      pair_counted[p] = counted[2*p];
    end
  end

  assign store_empty = store_count == '0;
  assign group_room = store_count != (STORE_BITS+1)'(STORE_DEPTH);

  always_ff @(posedge clk) begin
    if (store_push) begin
      store_value[store_write] <= value;
      store_counted[store_write] <= pair_counted;
      store_final[store_write] <= group_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
    end else begin
      if (store_push) store_write <= store_write == STORE_BITS'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      if (store_pop) store_read <= store_read == STORE_BITS'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      store_count <= store_count + (STORE_BITS+1)'(store_push) - (STORE_BITS+1)'(store_pop);
    end
  end

  // RANGE REGISTER
  // A group goes straight from the search into the range register when the store is empty.
  logic       range_valid;
  logic [EDGES-1:0][7:0] range_value;
  logic [EDGES-1:0] range_wide;
  logic [ACK_RANGES_PER_CYCLE-1:0] range_counted;
  logic       range_final;
  logic       range_free;
  logic       range_direct;
  logic       range_load;
  logic       range_absorb;

  logic [EDGES-1:0][7:0] load_value;
  logic [ACK_RANGES_PER_CYCLE-1:0] load_counted;
  logic       load_final;

  assign range_free = !range_valid || range_absorb;
  assign range_direct = group_place && store_empty && range_free;
  assign store_push = group_place && !range_direct;
  assign store_pop = !store_empty && range_free;
  assign range_load = range_direct || store_pop;

  always_comb begin
    if (store_empty) begin
      load_value = value;
      load_counted = pair_counted;
      load_final = group_final;
    end else begin
      load_value = store_value[store_read];
      load_counted = store_counted[store_read];
      load_final = store_final[store_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) range_valid <= 1'b0;
    else if (range_load) range_valid <= 1'b1;
    else if (range_absorb) range_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (range_load) begin
      range_value <= load_value;
      for (int k = 0; k < EDGES; k++) begin
        range_wide[k] <= load_value[k][7:6] != 2'b00;
      end
      range_counted <= load_counted;
      range_final <= load_final;
    end
  end

  // BYTE PACKER
  // Range integers collect in a buffer, first byte at byte 0. The buffer takes a group while
  // it holds less than a beat, so it never overflows and an offered beat never changes. It holds
  // one frame at a time, so after a final group it takes nothing until that frame's last beat leaves.
  logic [8*BUFFER_BYTES-1:0] pack_buffer;
  logic [5:0]                pack_count;
  logic                      pack_final;

  logic [8*GROUP_BYTES-1:0]  incoming;
  logic [5:0]                incoming_count;
  logic [8*BUFFER_BYTES-1:0] combined;
  logic [5:0]                combined_count;
  logic                      combined_final;
  logic                      beat_valid;
  logic                      beat_last;
  logic                      beat_taken;
  logic [127:0]              range_beat;

  assign range_absorb = range_valid && !pack_final && pack_count < 6'd16;

  // Byte offsets are carried by incoming_count itself: a loop-local offset with indexed writes
  // is read differently by the synthesis front end than by the simulator.
  always_comb begin
    incoming = '0;
    incoming_count = '0;
    for (int k = 0; k < EDGES; k++) begin
      if (range_counted[k/2]) begin
        if (range_wide[k]) begin
          incoming = incoming | ((8*GROUP_BYTES)'({range_value[k], 8'h40}) << (8 * incoming_count));
          incoming_count = incoming_count + 6'd2;
        end else begin
          incoming = incoming | ((8*GROUP_BYTES)'(range_value[k]) << (8 * incoming_count));
          incoming_count = incoming_count + 6'd1;
        end
      end
    end
  end

  always_comb begin
    combined = pack_buffer;
    combined_count = pack_count;
    combined_final = pack_final;
    if (range_absorb) begin
      combined = pack_buffer | ({{(8*16){1'b0}}, incoming} << (8 * pack_count));
      combined_count = pack_count + incoming_count;
      combined_final = pack_final || range_final;
    end
  end

  // Range beats go out only once their frame's header is sent.
  assign beat_valid = tail_busy && (combined_count >= 6'd16 || (combined_final && combined_count != '0));
  assign beat_last = combined_final && combined_count <= 6'd16;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      range_beat[127 - 8*b -: 8] = combined[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      pack_final <= 1'b0;
      pack_buffer <= '0;
    end else if (beat_taken) begin
      pack_buffer <= combined >> 128;
      pack_count <= combined_count > 6'd16 ? combined_count - 6'd16 : 6'd0;
      pack_final <= combined_final && !beat_last;
    end else begin
      pack_buffer <= combined;
      pack_count <= combined_count;
      pack_final <= combined_final;
    end
  end

  // ORDERED OUTPUT
  // The range beats of a frame whose header is sent go first. A status beat or header in the scan
  // stage waits behind them.
  logic header_taken;

  always_comb begin
    ord_valid = header_valid;
    ord_data = header_beat;
    ord_kind = KIND_ACK_HEADER;
    ord_last = ranges == 6'd1;
    if (tail_busy) begin
      ord_valid = beat_valid;
      ord_data = range_beat;
      ord_kind = KIND_ACK_RANGES;
      ord_last = beat_last;
    end else if (active && !scan_frame) begin
      ord_valid = 1'b1;
      ord_data = scan_edges[127:0];
      ord_kind = scan_kind;
      ord_last = 1'b1;
    end
  end

  assign header_taken = header_valid && ord_ready;
  assign beat_taken = beat_valid && ord_ready;

  always_comb begin
    if (!active || tail_busy) scan_done = 1'b0;
    else if (!scan_frame) scan_done = ord_ready;
    else scan_done = header_taken;
  end

  always_ff @(posedge clk) begin
    if (rst) tail_busy <= 1'b0;
    else if (header_taken && ranges != 6'd1) tail_busy <= 1'b1;
    else if (beat_taken && beat_last) tail_busy <= 1'b0;
  end

  // NEXT GROUP
  // The select register follows the group that the scan stage works on in the next cycle. A new
  // snapshot's first cycle chooses group 0 from its own counts, so the select register loaded in a
  // cycle with snap_move is never used, and next_group leaves snap_move out.
  assign next_group = size_advance ? size_group + 5'd1 : size_group;

  always_ff @(posedge clk) begin
    if (rst || snap_move) begin
      size_group <= '0;
      header_held <= 1'b0;
      size_bytes <= '0;
      size_last <= '0;
    end else begin
      size_group <= next_group;
      if (active && scan_frame && group_final && group_room) header_held <= 1'b1;
      if (size_advance) begin
        size_bytes <= header_bytes;
        size_last <= position[EDGES-1][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && scan_frame && size_group == '0) begin
      head_position <= position[0];
      head_first <= value[1];
    end
    if (active && scan_frame && !header_held && group_final && group_room) begin
      held_position <= header_position;
      held_first <= header_first;
      held_bytes <= header_bytes;
    end
  end

  assign occupancy = 2'(snap_valid) + 2'(second_valid) + 2'(scan_valid);
  assign idle = !snap_valid && !second_valid && !scan_valid && !tail_busy;

endmodule
