// Port equivalence of qce_res_merge against its revision before the room check was registered.
module res_merge_room_miter (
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

  // UNITS
  // Both units have the tap reset copies, so these are inputs here, and a copy may leave reset on another edge
  // than rst (see the environment below).
  logic [3:0]   previous_grant, new_grant;
  logic         previous_valid, new_valid;
  logic [127:0] previous_data, new_data;
  logic [2:0]   previous_kind, new_kind;
  logic         previous_last, new_last;
  logic         previous_accepted, new_accepted;
  logic         previous_idle, new_idle;

  qce_res_merge_previous u_previous (
    .clk (clk), .rst (rst), .tap_rst (tap_rst),
    .engine_request (engine_request), .engine_request_last (engine_request_last), .engine_grant (previous_grant),
    .engine_valid (engine_valid), .engine_data (engine_data), .engine_kind (engine_kind), .engine_last (engine_last),
    .mask_valid (mask_valid), .mask_engine (mask_engine),
    .res_valid (previous_valid), .res_ready (res_ready), .res_data (previous_data), .res_kind (previous_kind),
    .res_last (previous_last), .accepted (previous_accepted), .idle (previous_idle)
  );

  qce_res_merge u_new (
    .clk (clk), .rst (rst), .tap_rst (tap_rst),
    .engine_request (engine_request), .engine_request_last (engine_request_last), .engine_grant (new_grant),
    .engine_valid (engine_valid), .engine_data (engine_data), .engine_kind (engine_kind), .engine_last (engine_last),
    .mask_valid (mask_valid), .mask_engine (mask_engine),
    .res_valid (new_valid), .res_ready (res_ready), .res_data (new_data), .res_kind (new_kind), .res_last (new_last),
    .accepted (new_accepted), .idle (new_idle)
  );

  // ENVIRONMENT
  // The first cycle resets every copy, since the units' registers start unrelated.
  logic started = 1'b0;
  logic rst_past;

  always_ff @(posedge clk) started <= 1'b1;
  always_ff @(posedge clk) rst_past <= rst;

  always_comb begin
    if (!started) assume (rst && tap_rst == 4'hf);
  end

  // The new unit counts every granted slot as a stored beat, so the units are equal only while each granted slot
  // carries one. An engine drives valid in every slot of its tap grant, and a tap reset copy is asserted only
  // with rst or on the edge after it, where the decisions are already clear. A copy may still leave reset early.
  // EMPTY_SLOTS drops the rule on valid, which the proof must reject.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (started && !rst && !rst_past) assume (!tap_rst[e]);
`ifndef EMPTY_SLOTS
      if (u_new.tap_grant[e]) assume (engine_valid[e]);
`endif
    end
  end

  // PORTS
  always_comb begin
    if (started) begin
      assert (new_grant == previous_grant);
      assert (new_valid == previous_valid && new_accepted == previous_accepted && new_idle == previous_idle);
      if (previous_valid) assert (new_data == previous_data && new_kind == previous_kind && new_last == previous_last);
    end
  end

  // STATE IN STEP
  // The room registers hold the previous unit's compare without its decided term. Its 3-bit sum would wrap at 8
  // beats, and the bound keeps every reachable state at STORE beats or fewer. A tap grant without its arbiter copy
  // (a tap reset copy still low while rst was high) brings a beat that the count did not expect.
`ifdef INDUCTION
  logic [2:0] count;
  logic       unexpected;

  assign count = u_previous.stored + 3'(u_previous.granted);
  assign unexpected = u_previous.tap_grant != 4'd0 && !u_previous.granted;

  always_comb begin
    if (started) begin
      assert (u_new.room_undecided == (count < 3'd4));
      assert (u_new.room_decided == (count < 3'd3));
      assert (32'(u_previous.stored) + 32'(u_previous.decided) + 32'(u_previous.granted) + 32'(unexpected) <= 32'd4);
      assert (!unexpected || u_previous.stored + 3'(u_previous.decided) == 3'd0);
      if (rst_past) assert (u_previous.decision == 4'd0 && !u_previous.decided && !u_previous.granted);
      assert (u_previous.decided == (u_previous.decision != 4'd0));
      assert ((u_previous.decision & (u_previous.decision - 4'd1)) == 4'd0);
      assert ((u_previous.tap_grant & (u_previous.tap_grant - 4'd1)) == 4'd0);
      for (int j = 0; j < 4; j++) assert (u_previous.store_valid[j] == (3'(j) < u_previous.stored));

      assert (u_new.decision == u_previous.decision && u_new.tap_grant == u_previous.tap_grant);
      assert (u_new.decided == u_previous.decided && u_new.granted == u_previous.granted);
      assert (u_new.locked == u_previous.locked && u_new.lock_engine == u_previous.lock_engine);
      assert (u_new.pointer == u_previous.pointer && u_new.stored == u_previous.stored);
      for (int e = 0; e < 4; e++) begin
        assert (u_new.pending[e] == u_previous.pending[e] && u_new.pending_last[e] == u_previous.pending_last[e]);
      end
      for (int j = 0; j < 4; j++) begin
        assert (u_new.store_valid[j] == u_previous.store_valid[j]);
        if (u_previous.store_valid[j]) begin
          assert (u_new.store_data[j] == u_previous.store_data[j]);
          assert (u_new.store_kind[j] == u_previous.store_kind[j] && u_new.store_last[j] == u_previous.store_last[j]);
        end
      end
    end
  end
`endif

endmodule
