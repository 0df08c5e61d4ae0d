// Port equivalence of qce_eng_tx and a copy whose mask registers load the mask input register in reset.
module eng_tx_mask_reset_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         tx_taken,
  input  logic         txp_valid,
  input  logic [127:0] txp_beat,
  input  logic         smp_grant,
  input  logic         msk_valid,
  input  logic [39:0]  msk_data,
  input  logic [4:0]   msk_entry,
  input  logic         direct_take,
  input  logic         wait_take
);

  // UNITS
  logic [4:0]   real_tx_free, kept_tx_free;
  logic         real_smp_request, kept_smp_request;
  logic         real_smp_valid, kept_smp_valid;
  logic [127:0] real_smp_data, kept_smp_data;
  logic [4:0]   real_smp_tag, kept_smp_tag;
  logic         real_mask_seen, kept_mask_seen;
  logic         real_direct_valid, kept_direct_valid;
  logic         real_wait_valid, kept_wait_valid;
  logic [127:0] real_masked_beat, kept_masked_beat;
  logic         real_mask_drop, kept_mask_drop;
  logic         real_idle, kept_idle;

  qce_eng_tx u_real (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .tx_taken (tx_taken), .txp_valid (txp_valid), .txp_beat (txp_beat), .tx_free (real_tx_free),
    .smp_request (real_smp_request), .smp_grant (smp_grant), .smp_valid (real_smp_valid),
    .smp_data (real_smp_data), .smp_tag (real_smp_tag),
    .msk_valid (msk_valid), .msk_data (msk_data), .msk_entry (msk_entry),
    .mask_seen (real_mask_seen), .direct_valid (real_direct_valid), .direct_take (direct_take),
    .wait_valid (real_wait_valid), .wait_take (wait_take), .masked_beat (real_masked_beat),
    .sts_mask_drop (real_mask_drop), .idle (real_idle)
  );

  qce_eng_tx_mask_kept u_kept (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .tx_taken (tx_taken), .txp_valid (txp_valid), .txp_beat (txp_beat), .tx_free (kept_tx_free),
    .smp_request (kept_smp_request), .smp_grant (smp_grant), .smp_valid (kept_smp_valid),
    .smp_data (kept_smp_data), .smp_tag (kept_smp_tag),
    .msk_valid (msk_valid), .msk_data (msk_data), .msk_entry (msk_entry),
    .mask_seen (kept_mask_seen), .direct_valid (kept_direct_valid), .direct_take (direct_take),
    .wait_valid (kept_wait_valid), .wait_take (wait_take), .masked_beat (kept_masked_beat),
    .sts_mask_drop (kept_mask_drop), .idle (kept_idle)
  );

  // ENVIRONMENT
  // The mask and header registers sit behind clock gates, so the check runs with multiclock and clk as
  // an input that toggles in every step. Reset is held for the first two cycles and may come and go in
  // any cycle after that. The other inputs are free, which is more than the engine can give.
  clock_toggle u_toggle (.clk (clk));

  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) cycles <= cycles + 2'd1;
  end

  always_comb begin
    if (cycles < 2'd2) assume (rst);
  end

  // Both units start from the same state, but for the mask registers, which start free in each. Reset
  // leaves the sample register and the order rings alone, and the sample register is an output.
  always_comb begin
    if (cycles == 2'd0) begin
      assume (u_real.free_count == u_kept.free_count);
      assume (u_real.mask_valid_q == u_kept.mask_valid_q);
      assume (u_real.mask_data_q == u_kept.mask_data_q);
      assume (u_real.mask_entry_q == u_kept.mask_entry_q);
      assume (u_real.grant_q == u_kept.grant_q);
      assume (u_real.presented == u_kept.presented);
      assume (u_real.smp_valid == u_kept.smp_valid);
      assume (u_real.smp_data == u_kept.smp_data);
      assume (u_real.smp_tag == u_kept.smp_tag);
      assume (u_real.smp_request == u_kept.smp_request);
      assume (u_real.ahead_1 == u_kept.ahead_1);
      assume (u_real.ahead_2 == u_kept.ahead_2);
      assume (u_real.ahead_3 == u_kept.ahead_3);
      assume (u_real.open_requests == u_kept.open_requests);
      assume (u_real.untaken == u_kept.untaken);
      assume (u_real.candidate_valid == u_kept.candidate_valid);
      assume (u_real.candidate_header == u_kept.candidate_header);
      assume (u_real.entered_header == u_kept.entered_header);
      assume (u_real.sts_mask_drop == u_kept.sts_mask_drop);
      for (int i = 0; i < 20; i++) begin
        assume (u_real.state[i] == u_kept.state[i]);
        assume (u_real.g_order[0].ring[i] == u_kept.g_order[0].ring[i]);
        assume (u_real.g_order[1].ring[i] == u_kept.g_order[1].ring[i]);
      end
      assume (u_real.g_order[0].read_slot == u_kept.g_order[0].read_slot);
      assume (u_real.g_order[0].write_slot == u_kept.g_order[0].write_slot);
      assume (u_real.g_order[0].valid_q == u_kept.g_order[0].valid_q);
      assume (u_real.g_order[0].index_q == u_kept.g_order[0].index_q);
      assume (u_real.g_order[1].read_slot == u_kept.g_order[1].read_slot);
      assume (u_real.g_order[1].write_slot == u_kept.g_order[1].write_slot);
      assume (u_real.g_order[1].valid_q == u_kept.g_order[1].valid_q);
      assume (u_real.g_order[1].index_q == u_kept.g_order[1].index_q);
    end
  end

  for (genvar i = 0; i < 20; i++) begin : g_start
    always_comb begin
      if (cycles == 2'd0) begin
        assume (u_real.g_entry[i].header_q == u_kept.g_entry[i].header_q);
        assume (u_real.g_entry[i].u_header_gate.u_icg.enable_latched
                == u_kept.g_entry[i].u_header_gate.u_icg.enable_latched);
        assume (u_real.g_entry[i].u_mask_gate.u_icg.enable_latched
                == u_kept.g_entry[i].u_mask_gate.u_icg.enable_latched);
      end
    end
  end

  // PORTS
  always_comb begin
    if (cycles == 2'd3) begin
      assert (real_tx_free == kept_tx_free);
      assert (real_smp_request == kept_smp_request);
      assert (real_smp_valid == kept_smp_valid);
      assert (real_smp_data == kept_smp_data);
      assert (real_smp_tag == kept_smp_tag);
      assert (real_mask_seen == kept_mask_seen);
      assert (real_direct_valid == kept_direct_valid);
      assert (real_wait_valid == kept_wait_valid);
      assert (real_masked_beat == kept_masked_beat);
      assert (real_mask_drop == kept_mask_drop);
      assert (real_idle == kept_idle);
    end
  end

endmodule
