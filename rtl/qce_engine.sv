// Connection engine partition: input queue, context pipeline, transmit unit and result output.
module qce_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev0_valid,
  input  logic         ev0_age,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  input  logic         ev1_age,
  input  logic [127:0] ev1_data,
  output logic         ev_credit,

  output logic         res_request,
  output logic         res_request_last,
  input  logic         res_grant,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [2:0]   res_kind,
  output logic         res_last,

  output logic         smp_request,
  input  logic         smp_grant,
  output logic         smp_valid,
  output logic [127:0] smp_data,
  output logic [4:0]   smp_tag,

  input  logic         msk_valid,
  input  logic [39:0]  msk_data,
  input  logic [4:0]   msk_entry,

  input  logic [4:0]   cfg_impair_k,
  input  logic         cfg_impair_restart,
  input  logic [3:0]   cfg_ack_every,
  input  logic [5:0]   cfg_range_limit,
  input  logic [23:0]  cfg_init_cwnd,
  input  logic         cfg_valid_clear,

  output logic         sts_idle,
  output logic         sts_mask_drop,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]   scan_out
);

  localparam int ACK_RANGES_PER_CYCLE = 2;  // of 2 to 6, the nearest to 26,000 engine cells
  localparam int INQ_DEPTH = 6;              // equals the credits that qce_ev_dist starts with

  logic rst;

  // RESET AND CONFIGURATION PORTS
  logic [4:0]  impair_k;
  logic        impair_restart;
  logic [3:0]  ack_every;
  logic [5:0]  range_limit;
  logic [23:0] init_cwnd;
  logic        valid_clear;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    impair_k <= cfg_impair_k;
    ack_every <= cfg_ack_every;
    range_limit <= cfg_range_limit;
    init_cwnd <= cfg_init_cwnd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      impair_restart <= 1'b0;
      valid_clear <= 1'b0;
    end else begin
      impair_restart <= cfg_impair_restart;
      valid_clear <= cfg_valid_clear;
    end
  end

  // INPUT QUEUE
  logic         issue_valid;
  logic [127:0] issue_event;
  logic         issue_take;
  logic         inq_idle;

  qce_eng_inq #(
    .DEPTH (INQ_DEPTH)
  ) u_inq (
    .clk         (clk),
    .rst         (rst),
    .ev0_valid   (ev0_valid),
    .ev0_age     (ev0_age),
    .ev0_data    (ev0_data),
    .ev1_valid   (ev1_valid),
    .ev1_age     (ev1_age),
    .ev1_data    (ev1_data),
    .ev_credit   (ev_credit),
    .issue_valid (issue_valid),
    .issue_event (issue_event),
    .issue_take  (issue_take),
    .idle        (inq_idle)
  );

  // CONTEXT PIPELINE
  logic [4:0]   tx_free;
  logic         txp_valid;
  logic [127:0] txp_beat;
  logic         ord_valid;
  logic [127:0] ord_data;
  logic [2:0]   ord_kind;
  logic         ord_last;
  logic         ord_ready;
  logic         ord_promise;
  logic         ord_promise_last;
  logic         ctx_idle;

  qce_eng_ctx #(
    .ACK_RANGES_PER_CYCLE (ACK_RANGES_PER_CYCLE)
  ) u_ctx (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_event        (issue_event),
    .issue_take         (issue_take),
    .tx_free            (tx_free),
    .txp_valid          (txp_valid),
    .txp_beat           (txp_beat),
    .ord_valid          (ord_valid),
    .ord_data           (ord_data),
    .ord_kind           (ord_kind),
    .ord_last           (ord_last),
    .ord_ready          (ord_ready),
    .ord_promise        (ord_promise),
    .ord_promise_last   (ord_promise_last),
    .cfg_impair_k       (impair_k),
    .cfg_impair_restart (impair_restart),
    .cfg_ack_every      (ack_every),
    .cfg_range_limit    (range_limit),
    .cfg_init_cwnd      (init_cwnd),
    .cfg_valid_clear    (valid_clear),
    .ctx_idle           (ctx_idle)
  );

  // TRANSMIT UNIT
  logic         mask_seen;
  logic         direct_valid;
  logic         direct_take;
  logic         wait_valid;
  logic         wait_take;
  logic [127:0] masked_beat;
  logic         tx_idle;

  qce_eng_tx u_tx (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tx_taken      (issue_valid && issue_take && issue_event[127:126] == 2'd1),
    .txp_valid     (txp_valid),
    .txp_beat      (txp_beat),
    .tx_free       (tx_free),
    .smp_request   (smp_request),
    .smp_grant     (smp_grant),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .msk_valid     (msk_valid),
    .msk_data      (msk_data),
    .msk_entry     (msk_entry),
    .mask_seen     (mask_seen),
    .direct_valid  (direct_valid),
    .direct_take   (direct_take),
    .wait_valid    (wait_valid),
    .wait_take     (wait_take),
    .masked_beat   (masked_beat),
    .sts_mask_drop (sts_mask_drop),
    .idle          (tx_idle)
  );

  // RESULT OUTPUT
  logic out_idle;

  qce_eng_out u_out (
    .clk              (clk),
    .rst              (rst),
    .ord_valid        (ord_valid),
    .ord_data         (ord_data),
    .ord_kind         (ord_kind),
    .ord_last         (ord_last),
    .ord_ready        (ord_ready),
    .ord_promise      (ord_promise),
    .ord_promise_last (ord_promise_last),
    .mask_seen        (mask_seen),
    .direct_valid     (direct_valid),
    .direct_take      (direct_take),
    .wait_valid       (wait_valid),
    .wait_take        (wait_take),
    .masked_beat      (masked_beat),
    .res_request      (res_request),
    .res_request_last (res_request_last),
    .res_grant        (res_grant),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_kind         (res_kind),
    .res_last         (res_last),
    .idle             (out_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= inq_idle && ctx_idle && tx_idle && out_idle;
    end
  end

  // SCAN
  // The chains are stitched by the flow, so the RTL only declares the ports.
  assign scan_out = '0;

endmodule
