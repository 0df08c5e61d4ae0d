// Port equivalence of qce_res_merge against its reference revision, for engines that fill every slot granted to them.
module res_merge_miter (
  input  logic         clk,
  input  logic         rst,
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
  logic [3:0]   ref_grant, new_grant;
  logic         ref_valid, new_valid;
  logic [127:0] ref_data, new_data;
  logic [2:0]   ref_kind, new_kind;
  logic         ref_last, new_last;
  logic         ref_accepted, new_accepted;
  logic         ref_idle, new_idle;

  qce_res_merge_ref u_ref (
    .clk (clk), .rst (rst),
    .engine_request (engine_request), .engine_request_last (engine_request_last), .engine_grant (ref_grant),
    .engine_valid (engine_valid), .engine_data (engine_data), .engine_kind (engine_kind), .engine_last (engine_last),
    .mask_valid (mask_valid), .mask_engine (mask_engine),
    .res_valid (ref_valid), .res_ready (res_ready), .res_data (ref_data), .res_kind (ref_kind), .res_last (ref_last),
    .accepted (ref_accepted), .idle (ref_idle)
  );

  // The top registers the tap reset copies from core_rst on the same edge as the unit's own copy. With
  // LATE_TAP_RESET the copies are one stage deeper, which the proof must reject.
  logic tap_rst;

`ifdef LATE_TAP_RESET
  always_ff @(posedge clk) tap_rst <= rst;
`else
  assign tap_rst = rst;
`endif

  qce_res_merge u_new (
    .clk (clk), .rst (rst), .tap_rst ({4{tap_rst}}),
    .engine_request (engine_request), .engine_request_last (engine_request_last), .engine_grant (new_grant),
    .engine_valid (engine_valid), .engine_data (engine_data), .engine_kind (engine_kind), .engine_last (engine_last),
    .mask_valid (mask_valid), .mask_engine (mask_engine),
    .res_valid (new_valid), .res_ready (res_ready), .res_data (new_data), .res_kind (new_kind), .res_last (new_last),
    .accepted (new_accepted), .idle (new_idle)
  );

  // ENVIRONMENT
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // The new unit counts every granted slot as a stored beat, so the units are equal only while an engine drives
  // valid in every slot of its tap grant.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (u_new.tap_grant[e]) assume (engine_valid[e]);
    end
  end

  // PORTS
  always_comb begin
    if (started) begin
      assert (new_grant == ref_grant);
      assert (new_valid == ref_valid && new_accepted == ref_accepted && new_idle == ref_idle);
      if (ref_valid) assert (new_data == ref_data && new_kind == ref_kind && new_last == ref_last);
    end
  end

  // STATE IN STEP
  // Data registers take the bus whether it is valid or not, so only valid entries are compared. The new unit's
  // room registers hold the reference's count of stored and granted beats against STORE and STORE - 1, and the
  // bound keeps that 3-bit count from wrapping.
`ifdef INDUCTION
  logic [2:0] count;

  assign count = u_ref.stored + 3'(u_ref.granted);

  always_comb begin
    if (started) begin
      assert (u_new.room_undecided == (count < 3'd4) && u_new.room_decided == (count < 3'd3));
      assert (32'(u_ref.stored) + 32'(u_ref.decided) + 32'(u_ref.granted) <= 32'd4);
      assert (u_ref.decided == (u_ref.decision != 4'd0) && u_ref.granted == (u_ref.tap_grant != 4'd0));
      for (int j = 0; j < 4; j++) assert (u_ref.store_valid[j] == (3'(j) < u_ref.stored));

      assert (u_new.decision == u_ref.decision && u_new.tap_grant == u_ref.tap_grant);
      assert (u_new.decided == u_ref.decided && u_new.granted == u_ref.granted);
      assert (u_new.locked == u_ref.locked && u_new.lock_engine == u_ref.lock_engine);
      assert (u_new.pointer == u_ref.pointer && u_new.stored == u_ref.stored);
      for (int e = 0; e < 4; e++) begin
        assert (u_new.pending[e] == u_ref.pending[e] && u_new.pending_last[e] == u_ref.pending_last[e]);
      end
      for (int j = 0; j < 4; j++) begin
        assert (u_new.store_valid[j] == u_ref.store_valid[j]);
        if (u_ref.store_valid[j]) begin
          assert (u_new.store_data[j] == u_ref.store_data[j] && u_new.store_kind[j] == u_ref.store_kind[j]);
          assert (u_new.store_last[j] == u_ref.store_last[j]);
        end
      end
    end
  end
`endif

endmodule
