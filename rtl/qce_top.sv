// QUIC connection emulation block: event distribution, eight connection engines, result merge, cipher interface and registers.
module qce_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev0_valid,
  output logic         ev0_ready,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  output logic         ev1_ready,
  input  logic [127:0] ev1_data,

  output logic         res0_valid,
  input  logic         res0_ready,
  output logic [127:0] res0_data,
  output logic [2:0]   res0_kind,
  output logic         res0_last,
  output logic         res1_valid,
  input  logic         res1_ready,
  output logic [127:0] res1_data,
  output logic [2:0]   res1_kind,
  output logic         res1_last,

  output logic         cph_sample_valid,
  input  logic         cph_sample_ready,
  output logic [127:0] cph_sample_data,
  output logic [7:0]   cph_sample_tag,
  input  logic         cph_mask_valid,
  input  logic [39:0]  cph_mask_data,
  input  logic [7:0]   cph_mask_tag,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [59:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [59:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic preset;

  qce_rst_sync u_core_rst_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst       (core_rst)
  );

  // The synchronized core reset reaches about 2,000 of the top's registers and the eight engine pins, across the
  // whole die. Each unit, and each engine, takes its own registered copy, so that one copy covers one region in a
  // cycle. Every copy is one stage deep, so the units still leave reset together. The keep attribute stops synthesis
  // from merging the copies.
  logic       rst_dist;
  logic [1:0] rst_merge;
  logic       rst_cipher;
  logic       rst_regs;
  logic [7:0] engine_rst_n;
  logic [7:0] sample_tap_rst;
  logic [7:0] result_tap_rst;

  (* keep *)
  always_ff @(posedge clk) rst_dist <= core_rst;

  for (genvar row = 0; row < 2; row++) begin : g_rst_merge
    (* keep *)
    always_ff @(posedge clk) rst_merge[row] <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) rst_cipher <= core_rst;

  (* keep *)
  always_ff @(posedge clk) rst_regs <= core_rst;

  for (genvar e = 0; e < 8; e++) begin : g_rst_engine
    (* keep *)
    always_ff @(posedge clk) engine_rst_n[e] <= !core_rst;
  end

  // The sample and result tap grants of engine e stand beside its data pins, away from their units' copies, so
  // each takes a copy of its own, placed beside it. These are one stage deep too, so every tap grant leaves reset
  // on the same edge as its arbiter's grant register.
  for (genvar e = 0; e < 8; e++) begin : g_rst_tap
    (* keep *)
    always_ff @(posedge clk) sample_tap_rst[e] <= core_rst;

    (* keep *)
    always_ff @(posedge clk) result_tap_rst[e] <= core_rst;
  end

  qce_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst       (preset)
  );

  // REGISTERS
  logic        cfg_run;
  logic [10:0] cfg_hash_seed;
  logic [4:0]  cfg_impair_k;
  logic [3:0]  cfg_ack_every;
  logic [5:0]  cfg_range_limit;
  logic [23:0] cfg_init_cwnd;
  logic        cfg_apply;
  logic        cfg_seed_written;
  logic        cfg_k_written;
  logic        cfg_loaded;
  logic        xfer_pending;
  logic        core_drained;
  logic [1:0]  count_events;
  logic [1:0]  count_results;
  logic        count_mask_drops;

  qce_regs u_regs (
    .pclk             (pclk),
    .preset           (preset),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (clk),
    .core_rst         (rst_regs),
    .cfg_run          (cfg_run),
    .cfg_hash_seed    (cfg_hash_seed),
    .cfg_impair_k     (cfg_impair_k),
    .cfg_ack_every    (cfg_ack_every),
    .cfg_range_limit  (cfg_range_limit),
    .cfg_init_cwnd    (cfg_init_cwnd),
    .cfg_apply        (cfg_apply),
    .cfg_seed_written (cfg_seed_written),
    .cfg_k_written    (cfg_k_written),
    .cfg_loaded       (cfg_loaded),
    .xfer_pending     (xfer_pending),
    .core_drained     (core_drained),
    .count_events     (count_events),
    .count_results    (count_results),
    .count_mask_drops (count_mask_drops)
  );

  logic impair_restart;
  logic valid_clear;

  assign impair_restart = cfg_apply && cfg_k_written;
  assign valid_clear = cfg_apply && cfg_seed_written;

  // EVENT DISTRIBUTION
  logic [7:0]   bus0_valid;
  logic         bus0_age;
  logic [127:0] bus0_data;
  logic [7:0]   bus1_valid;
  logic         bus1_age;
  logic [127:0] bus1_data;
  logic [7:0]   engine_credit;
  logic [1:0]   events_accepted;
  logic         dist_idle;

  qce_ev_dist u_ev_dist (
    .clk           (clk),
    .rst           (rst_dist),
    .ev0_valid     (ev0_valid),
    .ev0_ready     (ev0_ready),
    .ev0_data      (ev0_data),
    .ev1_valid     (ev1_valid),
    .ev1_ready     (ev1_ready),
    .ev1_data      (ev1_data),
    .cfg_hash_seed (cfg_hash_seed),
    .cfg_loaded    (cfg_loaded),
    .cfg_run       (cfg_run),
    .xfer_pending  (xfer_pending),
    .bus0_valid    (bus0_valid),
    .bus0_age      (bus0_age),
    .bus0_data     (bus0_data),
    .bus1_valid    (bus1_valid),
    .bus1_age      (bus1_age),
    .bus1_data     (bus1_data),
    .engine_credit (engine_credit),
    .accepted      (events_accepted),
    .idle          (dist_idle)
  );

  // ENGINE SIGNALS
  logic [7:0]   res_request;
  logic [7:0]   res_request_last;
  logic [7:0]   res_grant;
  logic [7:0]   res_valid;
  logic [127:0] res_data [8];
  logic [2:0]   res_kind [8];
  logic [7:0]   res_last;
  logic [7:0]   smp_request;
  logic [7:0]   smp_grant;
  logic [7:0]   smp_valid;
  logic [127:0] smp_data [8];
  logic [4:0]   smp_tag [8];
  logic [7:0]   msk_valid;
  logic [39:0]  msk_data;
  logic [4:0]   msk_entry;
  logic [7:0]   engine_idle;
  logic [7:0]   engine_mask_drop;

  // ENGINES
  qce_engine u_engine0 (
    .clk                (clk),
    .rst_n              (engine_rst_n[0]),
    .ev0_valid          (bus0_valid[0]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[0]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[0]),
    .res_request        (res_request[0]),
    .res_request_last   (res_request_last[0]),
    .res_grant          (res_grant[0]),
    .res_valid          (res_valid[0]),
    .res_data           (res_data[0]),
    .res_kind           (res_kind[0]),
    .res_last           (res_last[0]),
    .smp_request        (smp_request[0]),
    .smp_grant          (smp_grant[0]),
    .smp_valid          (smp_valid[0]),
    .smp_data           (smp_data[0]),
    .smp_tag            (smp_tag[0]),
    .msk_valid          (msk_valid[0]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[0]),
    .sts_mask_drop      (engine_mask_drop[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[6:0]),
    .scan_out           (scan_out[6:0])
  );

  qce_engine u_engine1 (
    .clk                (clk),
    .rst_n              (engine_rst_n[1]),
    .ev0_valid          (bus0_valid[1]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[1]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[1]),
    .res_request        (res_request[1]),
    .res_request_last   (res_request_last[1]),
    .res_grant          (res_grant[1]),
    .res_valid          (res_valid[1]),
    .res_data           (res_data[1]),
    .res_kind           (res_kind[1]),
    .res_last           (res_last[1]),
    .smp_request        (smp_request[1]),
    .smp_grant          (smp_grant[1]),
    .smp_valid          (smp_valid[1]),
    .smp_data           (smp_data[1]),
    .smp_tag            (smp_tag[1]),
    .msk_valid          (msk_valid[1]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[1]),
    .sts_mask_drop      (engine_mask_drop[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:7]),
    .scan_out           (scan_out[13:7])
  );

  qce_engine u_engine2 (
    .clk                (clk),
    .rst_n              (engine_rst_n[2]),
    .ev0_valid          (bus0_valid[2]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[2]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[2]),
    .res_request        (res_request[2]),
    .res_request_last   (res_request_last[2]),
    .res_grant          (res_grant[2]),
    .res_valid          (res_valid[2]),
    .res_data           (res_data[2]),
    .res_kind           (res_kind[2]),
    .res_last           (res_last[2]),
    .smp_request        (smp_request[2]),
    .smp_grant          (smp_grant[2]),
    .smp_valid          (smp_valid[2]),
    .smp_data           (smp_data[2]),
    .smp_tag            (smp_tag[2]),
    .msk_valid          (msk_valid[2]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[2]),
    .sts_mask_drop      (engine_mask_drop[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[20:14]),
    .scan_out           (scan_out[20:14])
  );

  qce_engine u_engine3 (
    .clk                (clk),
    .rst_n              (engine_rst_n[3]),
    .ev0_valid          (bus0_valid[3]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[3]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[3]),
    .res_request        (res_request[3]),
    .res_request_last   (res_request_last[3]),
    .res_grant          (res_grant[3]),
    .res_valid          (res_valid[3]),
    .res_data           (res_data[3]),
    .res_kind           (res_kind[3]),
    .res_last           (res_last[3]),
    .smp_request        (smp_request[3]),
    .smp_grant          (smp_grant[3]),
    .smp_valid          (smp_valid[3]),
    .smp_data           (smp_data[3]),
    .smp_tag            (smp_tag[3]),
    .msk_valid          (msk_valid[3]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[3]),
    .sts_mask_drop      (engine_mask_drop[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:21]),
    .scan_out           (scan_out[27:21])
  );

  qce_engine u_engine4 (
    .clk                (clk),
    .rst_n              (engine_rst_n[4]),
    .ev0_valid          (bus0_valid[4]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[4]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[4]),
    .res_request        (res_request[4]),
    .res_request_last   (res_request_last[4]),
    .res_grant          (res_grant[4]),
    .res_valid          (res_valid[4]),
    .res_data           (res_data[4]),
    .res_kind           (res_kind[4]),
    .res_last           (res_last[4]),
    .smp_request        (smp_request[4]),
    .smp_grant          (smp_grant[4]),
    .smp_valid          (smp_valid[4]),
    .smp_data           (smp_data[4]),
    .smp_tag            (smp_tag[4]),
    .msk_valid          (msk_valid[4]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[4]),
    .sts_mask_drop      (engine_mask_drop[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[34:28]),
    .scan_out           (scan_out[34:28])
  );

  qce_engine u_engine5 (
    .clk                (clk),
    .rst_n              (engine_rst_n[5]),
    .ev0_valid          (bus0_valid[5]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[5]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[5]),
    .res_request        (res_request[5]),
    .res_request_last   (res_request_last[5]),
    .res_grant          (res_grant[5]),
    .res_valid          (res_valid[5]),
    .res_data           (res_data[5]),
    .res_kind           (res_kind[5]),
    .res_last           (res_last[5]),
    .smp_request        (smp_request[5]),
    .smp_grant          (smp_grant[5]),
    .smp_valid          (smp_valid[5]),
    .smp_data           (smp_data[5]),
    .smp_tag            (smp_tag[5]),
    .msk_valid          (msk_valid[5]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[5]),
    .sts_mask_drop      (engine_mask_drop[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:35]),
    .scan_out           (scan_out[41:35])
  );

  qce_engine u_engine6 (
    .clk                (clk),
    .rst_n              (engine_rst_n[6]),
    .ev0_valid          (bus0_valid[6]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[6]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[6]),
    .res_request        (res_request[6]),
    .res_request_last   (res_request_last[6]),
    .res_grant          (res_grant[6]),
    .res_valid          (res_valid[6]),
    .res_data           (res_data[6]),
    .res_kind           (res_kind[6]),
    .res_last           (res_last[6]),
    .smp_request        (smp_request[6]),
    .smp_grant          (smp_grant[6]),
    .smp_valid          (smp_valid[6]),
    .smp_data           (smp_data[6]),
    .smp_tag            (smp_tag[6]),
    .msk_valid          (msk_valid[6]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[6]),
    .sts_mask_drop      (engine_mask_drop[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[48:42]),
    .scan_out           (scan_out[48:42])
  );

  qce_engine u_engine7 (
    .clk                (clk),
    .rst_n              (engine_rst_n[7]),
    .ev0_valid          (bus0_valid[7]),
    .ev0_age            (bus0_age),
    .ev0_data           (bus0_data),
    .ev1_valid          (bus1_valid[7]),
    .ev1_age            (bus1_age),
    .ev1_data           (bus1_data),
    .ev_credit          (engine_credit[7]),
    .res_request        (res_request[7]),
    .res_request_last   (res_request_last[7]),
    .res_grant          (res_grant[7]),
    .res_valid          (res_valid[7]),
    .res_data           (res_data[7]),
    .res_kind           (res_kind[7]),
    .res_last           (res_last[7]),
    .smp_request        (smp_request[7]),
    .smp_grant          (smp_grant[7]),
    .smp_valid          (smp_valid[7]),
    .smp_data           (smp_data[7]),
    .smp_tag            (smp_tag[7]),
    .msk_valid          (msk_valid[7]),
    .msk_data           (msk_data),
    .msk_entry          (msk_entry),
    .cfg_impair_k       (cfg_impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (cfg_ack_every),
    .cfg_range_limit    (cfg_range_limit),
    .cfg_init_cwnd      (cfg_init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .sts_idle           (engine_idle[7]),
    .sts_mask_drop      (engine_mask_drop[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[55:49]),
    .scan_out           (scan_out[55:49])
  );

  // RESULT MERGE
  logic       mask_valid;
  logic [2:0] mask_engine;
  logic       mask_drop;
  logic [1:0] results_accepted;
  logic [1:0] merge_idle;
  logic       cipher_idle;

  qce_res_merge u_res_merge0 (
    .clk                 (clk),
    .rst                 (rst_merge[0]),
    .tap_rst             (result_tap_rst[3:0]),
    .engine_request      (res_request[3:0]),
    .engine_request_last (res_request_last[3:0]),
    .engine_grant        (res_grant[3:0]),
    .engine_valid        (res_valid[3:0]),
    .engine_data         (res_data[0:3]),
    .engine_kind         (res_kind[0:3]),
    .engine_last         (res_last[3:0]),
    .mask_valid          (mask_valid && !mask_engine[2]),
    .mask_engine         (mask_engine[1:0]),
    .res_valid           (res0_valid),
    .res_ready           (res0_ready),
    .res_data            (res0_data),
    .res_kind            (res0_kind),
    .res_last            (res0_last),
    .accepted            (results_accepted[0]),
    .idle                (merge_idle[0])
  );

  qce_res_merge u_res_merge1 (
    .clk                 (clk),
    .rst                 (rst_merge[1]),
    .tap_rst             (result_tap_rst[7:4]),
    .engine_request      (res_request[7:4]),
    .engine_request_last (res_request_last[7:4]),
    .engine_grant        (res_grant[7:4]),
    .engine_valid        (res_valid[7:4]),
    .engine_data         (res_data[4:7]),
    .engine_kind         (res_kind[4:7]),
    .engine_last         (res_last[7:4]),
    .mask_valid          (mask_valid && mask_engine[2]),
    .mask_engine         (mask_engine[1:0]),
    .res_valid           (res1_valid),
    .res_ready           (res1_ready),
    .res_data            (res1_data),
    .res_kind            (res1_kind),
    .res_last            (res1_last),
    .accepted            (results_accepted[1]),
    .idle                (merge_idle[1])
  );

  // CIPHER INTERFACE
  qce_cph_if u_cph_if (
    .clk              (clk),
    .rst              (rst_cipher),
    .tap_rst          (sample_tap_rst),
    .engine_request   (smp_request),
    .engine_grant     (smp_grant),
    .engine_valid     (smp_valid),
    .engine_data      (smp_data),
    .engine_tag       (smp_tag),
    .cph_sample_valid (cph_sample_valid),
    .cph_sample_ready (cph_sample_ready),
    .cph_sample_data  (cph_sample_data),
    .cph_sample_tag   (cph_sample_tag),
    .cph_mask_valid   (cph_mask_valid),
    .cph_mask_data    (cph_mask_data),
    .cph_mask_tag     (cph_mask_tag),
    .msk_valid        (msk_valid),
    .msk_data         (msk_data),
    .msk_entry        (msk_entry),
    .mask_valid       (mask_valid),
    .mask_engine      (mask_engine),
    .mask_drop        (mask_drop),
    .idle             (cipher_idle)
  );

  // DRAIN AND COUNTERS
  // The counts are registered once here, which the counters' allowed age easily covers.
  assign core_drained = (&engine_idle) && dist_idle && (&merge_idle) && cipher_idle;

  always_ff @(posedge clk) begin
    if (rst_regs) begin
      count_events <= '0;
      count_results <= '0;
      count_mask_drops <= 1'b0;
    end else begin
      count_events <= events_accepted;
      count_results <= 2'(results_accepted[0]) + 2'(results_accepted[1]);
      count_mask_drops <= mask_drop || (|engine_mask_drop);
    end
  end

  // SCAN
  // Chains 32 to 35 belong to the top's own registers and are stitched by the flow.
  assign scan_out[59:56] = '0;

endmodule
