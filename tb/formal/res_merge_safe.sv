// Storage safety of qce_res_merge alone, with the engines, the channel and the tap reset copies left free.
module res_merge_safe (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   tap_rst,
  input  logic [3:0]   engine_request,
  input  logic [3:0]   engine_request_last,
  input  logic [3:0]   engine_valid,
  input  logic [3:0]   engine_bits [4],
  input  logic [2:0]   engine_kind [4],
  input  logic [3:0]   engine_last,
  input  logic         mask_valid,
  input  logic [1:0]   mask_engine,
  input  logic         res_ready
);

  // DATA
  logic [127:0] engine_data [4];

  always_comb begin
    for (int e = 0; e < 4; e++) engine_data[e] = {engine_bits[e], 120'd0, engine_bits[e]};
  end

  // UNIT
  // TOP_RESET ties the tap reset copies to rst, as the top registers all of them from one reset on one edge.
  logic [3:0]   unit_tap_rst;
  logic [3:0]   grant;
  logic         valid;
  logic [127:0] data;
  logic [2:0]   kind;
  logic         last;
  logic         accepted;
  logic         idle;

`ifdef TOP_RESET
  assign unit_tap_rst = {4{rst}};
`else
  assign unit_tap_rst = tap_rst;
`endif

  qce_res_merge u_unit (
    .clk (clk), .rst (rst), .tap_rst (unit_tap_rst),
    .engine_request (engine_request), .engine_request_last (engine_request_last), .engine_grant (grant),
    .engine_valid (engine_valid), .engine_data (engine_data), .engine_kind (engine_kind), .engine_last (engine_last),
    .mask_valid (mask_valid), .mask_engine (mask_engine),
    .res_valid (valid), .res_ready (res_ready), .res_data (data), .res_kind (kind), .res_last (last),
    .accepted (accepted), .idle (idle)
  );

  // ENVIRONMENT
  logic       started = 1'b0;
  logic       rst_past;
  logic [3:0] tap_rst_past;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_past <= rst;
    tap_rst_past <= unit_tap_rst;
  end

  always_comb begin
    if (!started) assume (rst && tap_rst == 4'hf);
  end

  // OCCUPANCY
  // A tap grant without its arbiter copy comes only on the edge after a reset that its tap reset copy missed.
  logic [2:0] occupied;
  logic       uncounted;

  assign uncounted = u_unit.tap_grant != 4'd0 && !u_unit.granted;
  assign occupied = u_unit.stored + 3'(u_unit.granted) + 3'(u_unit.decided) + 3'(uncounted);

  // STORAGE
  always_comb begin
    if (started) begin
      assert (u_unit.stored <= 3'd4);
      assert (u_unit.committed_next <= 3'd4);
      if (u_unit.bus_valid) assert (u_unit.after_pop < 3'd4);
      if (!rst && (u_unit.any_winner || u_unit.reserve)) assert (occupied < 3'd4);
      for (int j = 0; j < 4; j++) assert (u_unit.store_valid[j] == (3'(j) < u_unit.stored));
      assert ((u_unit.tap_grant & (u_unit.tap_grant - 4'd1)) == 4'd0);
      if (u_unit.bus_valid && !u_unit.granted) assert (rst_past && tap_rst_past != 4'hf);
`ifdef TOP_RESET
      if (u_unit.bus_valid) assert (u_unit.granted);
`endif
    end
  end

  // CHANNEL READY
  // While res_ready has stayed high since reset, every stored beat leaves in the cycle after it lands, so the count
  // is at most 2 and no slot is refused.
  logic ready_since_reset;

  always_ff @(posedge clk) ready_since_reset <= rst || (ready_since_reset && res_ready);

  always_comb begin
    if (started && ready_since_reset) assert (u_unit.room);
  end

  // REACHED
  // Each of these must be reached: a beat into the last free entry, a beat that the count did not expect, and a
  // slot that the previous unit's count of stored, granted and decided beats would have given.
  logic previous_room;

  assign previous_room = u_unit.stored + 3'(u_unit.granted) + 3'(u_unit.decided) < 3'd4;

  always_comb begin
    if (started && !rst) begin
      cover (u_unit.bus_valid && u_unit.after_pop == 3'd3);
      cover (u_unit.bus_valid && !u_unit.granted);
      cover (engine_request != 4'd0 && !u_unit.locked && previous_room && !u_unit.room);
    end
  end

  // INVARIANTS
  // The room registers were taken from after_pop + granted + decided. A granted slot that came empty left that sum
  // one above the stored beats, and a beat that the count did not expect left it one below.
`ifdef INDUCTION
  logic empty_slot;
  logic extra_beat;
  int   committed;

  always_ff @(posedge clk) begin
    empty_slot <= !rst && u_unit.granted && !u_unit.bus_valid;
    extra_beat <= !rst && u_unit.bus_valid && !u_unit.granted;
  end

  assign committed = int'(u_unit.stored) + int'(u_unit.granted) + int'(empty_slot) - int'(extra_beat);

  always_comb begin
    if (started) begin
      assert (u_unit.room_undecided == (committed < 4) && u_unit.room_decided == (committed < 3));
      assert (int'(occupied) + int'(empty_slot) <= 4);
      assert (!uncounted || u_unit.stored + 3'(u_unit.decided) == 3'd0);
      assert (!extra_beat || (u_unit.stored == 3'd1 && !u_unit.granted && !empty_slot));
      assert (u_unit.decided == (u_unit.decision != 4'd0));
      assert ((u_unit.decision & (u_unit.decision - 4'd1)) == 4'd0);
      if (rst_past) assert (u_unit.decision == 4'd0 && !u_unit.decided && !u_unit.granted && u_unit.stored == 3'd0);
      if (rst_past) assert (!empty_slot && !extra_beat);
      if (ready_since_reset) assert (u_unit.stored <= 3'd1);
    end
  end
`endif

endmodule
