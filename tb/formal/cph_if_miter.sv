// Port equivalence of qce_cph_if against its reference revision, with the cipher and engines left free.
module cph_if_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   engine_request,
  input  logic [7:0]   engine_valid,
  input  logic [3:0]   engine_bits [8],
  input  logic [4:0]   engine_tag [8],
  input  logic         cph_sample_ready,
  input  logic         cph_mask_valid,
  input  logic [1:0]   cph_mask_bits,
  input  logic [7:0]   cph_mask_tag
);

  // DATA
  // Data moves with its tag through every register, so a few free bits at each end of a word are enough to
  // show a swap, and they keep the solver's work small.
  logic [127:0] engine_data [8];
  logic [39:0]  cph_mask_data;

  always_comb begin
    for (int e = 0; e < 8; e++) engine_data[e] = {engine_bits[e], 120'd0, engine_bits[e]};
    cph_mask_data = {cph_mask_bits, 36'd0, cph_mask_bits};
  end

  // UNITS
  logic [7:0]   ref_grant, new_grant;
  logic         ref_valid, new_valid;
  logic [127:0] ref_data, new_data;
  logic [7:0]   ref_tag, new_tag;
  logic [7:0]   ref_msk_valid, new_msk_valid;
  logic [39:0]  ref_msk_data, new_msk_data;
  logic [4:0]   ref_msk_entry, new_msk_entry;
  logic         ref_mask_valid, new_mask_valid;
  logic [2:0]   ref_mask_engine, new_mask_engine;
  logic         ref_mask_drop, new_mask_drop;
  logic         ref_idle, new_idle;

  qce_cph_if_ref u_ref (
    .clk (clk), .rst (rst),
    .engine_request (engine_request), .engine_grant (ref_grant), .engine_valid (engine_valid),
    .engine_data (engine_data), .engine_tag (engine_tag),
    .cph_sample_valid (ref_valid), .cph_sample_ready (cph_sample_ready),
    .cph_sample_data (ref_data), .cph_sample_tag (ref_tag),
    .cph_mask_valid (cph_mask_valid), .cph_mask_data (cph_mask_data), .cph_mask_tag (cph_mask_tag),
    .msk_valid (ref_msk_valid), .msk_data (ref_msk_data), .msk_entry (ref_msk_entry),
    .mask_valid (ref_mask_valid), .mask_engine (ref_mask_engine), .mask_drop (ref_mask_drop),
    .idle (ref_idle)
  );

  // The top registers the tap reset copies from core_rst on the same edge as the unit's own copy.
  qce_cph_if u_new (
    .clk (clk), .rst (rst), .tap_rst ({8{rst}}),
    .engine_request (engine_request), .engine_grant (new_grant), .engine_valid (engine_valid),
    .engine_data (engine_data), .engine_tag (engine_tag),
    .cph_sample_valid (new_valid), .cph_sample_ready (cph_sample_ready),
    .cph_sample_data (new_data), .cph_sample_tag (new_tag),
    .cph_mask_valid (cph_mask_valid), .cph_mask_data (cph_mask_data), .cph_mask_tag (cph_mask_tag),
    .msk_valid (new_msk_valid), .msk_data (new_msk_data), .msk_entry (new_msk_entry),
    .mask_valid (new_mask_valid), .mask_engine (new_mask_engine), .mask_drop (new_mask_drop),
    .idle (new_idle)
  );

  // ENVIRONMENT
  // Reset may come and go in any cycle after the first. The cipher block returns no mask in its sample's
  // handshake cycle, because it forms the mask from the sample it has registered.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
`ifndef ZERO_TURNAROUND
    assume (!(cph_mask_valid && ref_valid && cph_sample_ready && cph_mask_tag == ref_tag));
`endif
  end

  // PORTS
  // The new unit sets idle one cycle late after a handshake, while the handed-over sample still sits in
  // entry 0, so idle is compared one way only.
  always_comb begin
    if (started) begin
      assert (new_grant == ref_grant);
      assert (new_valid == ref_valid);
      if (ref_valid) assert (new_data == ref_data && new_tag == ref_tag);
      assert (new_msk_valid == ref_msk_valid);
      assert (new_msk_data == ref_msk_data && new_msk_entry == ref_msk_entry);
      assert (new_mask_valid == ref_mask_valid && new_mask_engine == ref_mask_engine);
      assert (new_mask_drop == ref_mask_drop);
`ifdef IDLE_EXACT
      assert (new_idle == ref_idle);
`else
      if (new_idle) assert (ref_idle);
      if (ref_idle && !new_idle) assert (u_new.taken);
`endif
    end
  end

  // PORT RULES
  // Checked on the new unit alone, so that they do not rest on the reference.
  logic         last_rst;
  logic         last_stall;
  logic [127:0] last_data;
  logic [7:0]   last_tag;

  always_ff @(posedge clk) begin
    last_rst <= rst;
    last_stall <= new_valid && !cph_sample_ready;
    last_data <= new_data;
    last_tag <= new_tag;
  end

  always_comb begin
    if (started && last_rst) assert (!new_valid && new_msk_valid == 8'd0 && !new_mask_valid);
    if (started && !last_rst && last_stall) assert (new_valid && new_data == last_data && new_tag == last_tag);
  end

  // STATE IN STEP
  // These close the induction. Entry taken + j of the new store holds entry j of the reference store.
`ifdef INDUCTION
  always_comb begin
    if (started) begin
      assert (u_new.grant == u_ref.grant && u_new.tap_grant == u_ref.grant && u_ref.tap_grant == u_ref.grant);
      assert (u_new.pointer == u_ref.pointer);
      for (int e = 0; e < 8; e++) assert (u_new.pending[e] == u_ref.pending[e]);
      assert ((u_ref.grant & (u_ref.grant - 8'd1)) == 8'd0);
      if (|u_ref.grant) assert (u_ref.stored <= 2'd2);
      if (u_new.taken) assert (u_new.stored != 2'd0);
      assert (u_new.waiting == u_ref.stored);
      for (int j = 0; j < 3; j++) assert (u_ref.store_valid[j] == (2'(j) < u_ref.stored));
      assert (u_new.port_valid == u_ref.store_valid[0]);
      if (u_new.port_valid) assert (u_new.port_data == u_ref.store_data[0] && u_new.port_tag == u_ref.store_tag[0]);
      for (int j = 0; j < 3; j++) begin
        if (2'(j) < u_ref.stored) begin
          assert (u_new.store_data[2'(u_new.taken) + 2'(j)] == u_ref.store_data[j]);
          assert (u_new.store_tag[2'(u_new.taken) + 2'(j)] == u_ref.store_tag[j]);
        end
      end
      assert (u_new.mask_in_valid == u_ref.mask_in_valid && u_new.mask_in_tag == u_ref.mask_in_tag);
      assert (u_new.mask_in_data == u_ref.mask_in_data);
      assert (u_new.drop_delay == u_ref.drop_delay);
      if (u_new.taken) begin
        assert (u_ref.handed_over == (u_new.handed_over | (256'd1 << u_new.store_tag[0])));
        if (u_new.mask_in_valid) assert (u_new.mask_in_tag != u_new.store_tag[0]);
      end else begin
        assert (u_ref.handed_over == u_new.handed_over);
      end
    end
  end
`endif

endmodule
