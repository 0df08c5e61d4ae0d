// Header promise of qce_eng_ack, with the pipeline's results and the output's ready left free.
module ack_promise (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_frame,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_beat,
  input  logic [255:0] in_window,
  input  logic [31:0]  in_rx_largest,
  input  logic [10:0]  in_handle,
  input  logic [5:0]   cfg_range_limit,
  input  logic         ready_free,
  input  logic         accept_free
);

  localparam int RANGES = 2;                // ACK_RANGES_PER_CYCLE of qce_engine
  localparam int EDGES = 2 * RANGES;
  localparam int STORE_DEPTH = (64 + EDGES - 1) / EDGES;
  localparam int STORE_BITS = $clog2(STORE_DEPTH);

  localparam logic [2:0] KIND_ACK_HEADER = 3'd2;
  localparam logic [2:0] KIND_ACK_RANGES = 3'd3;

  // UNIT
  logic         in_ready;
  logic         ord_valid;
  logic [127:0] ord_data;
  logic [2:0]   ord_kind;
  logic         ord_last;
  logic         ord_ready;
  logic         ord_promise;
  logic         ord_promise_last;
  logic [1:0]   occupancy;
  logic         idle;

  qce_eng_ack #(
    .ACK_RANGES_PER_CYCLE (RANGES)
  ) u_unit (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .in_valid (in_valid), .in_ready (in_ready), .in_frame (in_frame), .in_kind (in_kind), .in_beat (in_beat),
    .in_window (in_window), .in_rx_largest (in_rx_largest), .in_handle (in_handle),
    .cfg_range_limit (cfg_range_limit),
    .ord_valid (ord_valid), .ord_data (ord_data), .ord_kind (ord_kind), .ord_last (ord_last),
    .ord_ready (ord_ready), .ord_promise (ord_promise), .ord_promise_last (ord_promise_last),
    .occupancy (occupancy), .idle (idle)
  );

  // OUTPUT
  // The output may refuse any promise, and its ready is free but for the cycle after a promise it took.
  logic promise_taken;
  logic promised;
  logic promised_last;

  assign promise_taken = ord_promise && accept_free;
  assign ord_ready = promised || ready_free;

  always_ff @(posedge clk) begin
    if (rst) promised <= 1'b0;
    else promised <= promise_taken;
    promised_last <= ord_promise_last;
  end

  // ENVIRONMENT
  // The snapshot and scan registers sit behind clock gates, so the check runs with multiclock and clk as an
  // input that toggles in every step.
  clock_toggle u_toggle (.clk (clk));

  logic       started = 1'b0;
  logic [5:0] limit_past;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    limit_past <= cfg_range_limit;
  end

  // A transfer to the core waits until the encoder is drained, so the range limit holds while it is busy.
  always_comb begin
    if (!started) assume (rst);
    if (started && !idle) assume (cfg_range_limit == limit_past);
  end

  // The cut octet counts stay at or below 64, the most that eight octets of edges can hold.
`ifdef CUT
  always_comb begin
    for (int o = 0; o < 33; o += 8) assume (u_unit.partial[o] <= 7'd64);
  end
`endif

  // RESULT FRAMING
  logic open;                               // a result has beats still to come
  logic tail_ended;                         // the last range beat of a frame left in the cycle before

  always_ff @(posedge clk) begin
    if (rst) open <= 1'b0;
    else if (ord_valid && ord_ready) open <= !ord_last;
    tail_ended <= !rst && ord_valid && ord_ready && ord_last && ord_kind == KIND_ACK_RANGES;
  end

  // PROMISE
  // The output pushes no other beat in the promise cycle, because the promised beat takes the entry that was
  // free then. It asks for the bus once for the promised beat, with the promise's last flag, and takes the beat
  // in the next cycle whatever its kind.
  always_comb begin
    if (started && !rst) begin
      if (ord_promise) assert (!ord_valid);
      if (promised) begin
        assert (ord_valid);
        assert (!open);
        assert (ord_kind == KIND_ACK_HEADER);
        assert (ord_last == promised_last);
      end
    end
  end

  // REACHED
  always_comb begin
    if (started && !rst) begin
      cover (promised && ord_last);
      cover (promised && !ord_last && u_unit.size_group >= 5'd2);
      cover (promise_taken && tail_ended);
    end
  end

  // INVARIANTS
  // Groups leave the store in order. Those of the frame whose range beats are being sent come first and end in
  // its final group, and the groups that the frame in the scan stage has placed follow.
`ifdef INDUCTION
  logic       frame;                        // a frame is in the scan stage
  logic       frame_final;                  // and its final group is placed
  logic [5:0] frame_ranges;
  logic [5:0] placed;
  logic [5:0] queued;                       // groups in the range register and the store
  logic [5:0] finals;
  logic [5:0] behind;                       // queued groups behind the first final one
  logic       last_final;

  assign frame = u_unit.scan_valid && u_unit.scan_frame;
  assign frame_final = frame && u_unit.header_held && u_unit.ranges != 6'd1;
  assign frame_ranges = 6'(u_unit.prefix[33] >> 1) < u_unit.limit ? 6'(u_unit.prefix[33] >> 1) : u_unit.limit;
  assign placed = frame && u_unit.ranges != 6'd1 ? 6'(u_unit.size_group) + 6'(u_unit.header_held) : 6'd0;

  always_comb begin
    logic [STORE_BITS-1:0] index;
    logic                  seen;
    queued = 6'(u_unit.range_valid);
    finals = 6'(u_unit.range_valid && u_unit.range_final);
    seen = u_unit.range_valid && u_unit.range_final;
    behind = 6'd0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      index = u_unit.store_read + STORE_BITS'(i);
      if ((STORE_BITS+1)'(i) < u_unit.store_count) begin
        queued = queued + 6'd1;
        if (seen) behind = behind + 6'd1;
        if (u_unit.store_final[index]) begin
          finals = finals + 6'd1;
          seen = 1'b1;
        end
      end
    end
    if (!u_unit.tail_busy || u_unit.pack_final) behind = queued;
    last_final = u_unit.store_count != '0 ? u_unit.store_final[u_unit.store_write - 1'b1] : u_unit.range_final;
  end

  always_comb begin
    if (started) begin
      for (int o = 0; o < 33; o += 8) assert (u_unit.scan_partial[o] <= 7'd64);
      assert (open == u_unit.tail_busy);
      assert (u_unit.pack_count < 6'(16 + 4 * RANGES));

      assert (u_unit.store_count <= (STORE_BITS+1)'(STORE_DEPTH));
      assert (u_unit.store_write == u_unit.store_read + STORE_BITS'(u_unit.store_count));
      assert (finals + 6'(u_unit.pack_final) == 6'(u_unit.tail_busy) + 6'(frame_final));
      if (u_unit.tail_busy) assert (behind == placed);
      else assert (queued <= placed);
      if (!u_unit.tail_busy && u_unit.pack_final) assert (queued == 6'd0);
      if (frame_final && queued != 6'd0) assert (last_final);

      if (frame && !u_unit.select_ready) assert (u_unit.size_group == 5'd0 && !u_unit.header_held);
      if (frame && u_unit.select_ready) begin
        assert (u_unit.ranges == frame_ranges);
        assert (u_unit.size_group < 5'(STORE_DEPTH));
        assert (u_unit.size_group == 5'd0 || 8'(u_unit.size_group) * 8'(EDGES) < {1'b0, u_unit.edge_end});
        if (u_unit.header_held) assert (u_unit.group_final);
      end

      if (promised) assert (frame && u_unit.select_ready && !u_unit.tail_busy);
    end
  end
`endif

endmodule
