// APB register file and its crossings to and from the core clock.
module qce_regs (
  input  logic        pclk,
  input  logic        preset,               // synchronized presetn, active high
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,                // byte address, bits 1 and 0 ignored
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        core_rst,
  output logic        cfg_run,
  output logic [10:0] cfg_hash_seed,
  output logic [4:0]  cfg_impair_k,
  output logic [3:0]  cfg_ack_every,
  output logic [5:0]  cfg_range_limit,
  output logic [23:0] cfg_init_cwnd,
  output logic        cfg_apply,
  output logic        cfg_seed_written,
  output logic        cfg_k_written,
  output logic        cfg_loaded,
  output logic        xfer_pending,
  input  logic        core_drained,
  input  logic [1:0]  count_events,
  input  logic [1:0]  count_results,
  input  logic        count_mask_drops
);

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_HASH_SEED = 10'd3;
  localparam logic [9:0] WORD_IMPAIR_K = 10'd4;
  localparam logic [9:0] WORD_ACK_EVERY = 10'd5;
  localparam logic [9:0] WORD_ACK_RANGE_LIMIT = 10'd6;
  localparam logic [9:0] WORD_INIT_CWND = 10'd7;
  localparam logic [9:0] WORD_EVENTS_ACCEPTED = 10'd8;
  localparam logic [9:0] WORD_RESULTS_SENT = 10'd9;
  localparam logic [9:0] WORD_MASKS_DROPPED = 10'd10;

  localparam logic [31:0] BLOCK_ID = 32'h5143_4531;
  localparam logic [3:0] ACK_EVERY_RESET = 4'd2;
  localparam logic [5:0] RANGE_LIMIT_RESET = 6'd32;
  localparam logic [23:0] INIT_CWND_RESET = 24'd12000;

  // CROSSING LEVELS
  logic core_up;                            // clk: core out of reset
  logic core_stopped;                       // clk: run is 0 and the core is drained
  logic config_ack;                         // clk
  logic snapshot_ack;                       // clk
  logic config_request;                     // pclk
  logic snapshot_request;                   // pclk

  logic core_up_seen;
  logic core_stopped_seen;
  logic config_ack_seen;
  logic snapshot_ack_seen;
  logic config_request_seen;
  logic snapshot_request_seen;

  qce_sync u_core_up_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (core_up),
    .sync_out (core_up_seen)
  );

  qce_sync u_core_stopped_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (core_stopped),
    .sync_out (core_stopped_seen)
  );

  qce_sync u_config_ack_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (config_ack),
    .sync_out (config_ack_seen)
  );

  qce_sync u_snapshot_ack_sync (
    .clk      (pclk),
    .rst      (preset),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_seen)
  );

  qce_sync u_config_request_sync (
    .clk      (clk),
    .rst      (core_rst),
    .async_in (config_request),
    .sync_out (config_request_seen)
  );

  qce_sync u_snapshot_request_sync (
    .clk      (clk),
    .rst      (core_rst),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_seen)
  );

  // PCLK: REGISTER FILE
  logic reg_run;
  logic [10:0] reg_hash_seed;
  logic [4:0] reg_impair_k;
  logic [3:0] reg_ack_every;
  logic [5:0] reg_range_limit;
  logic [23:0] reg_init_cwnd;

  logic access;
  logic [9:0] word;
  logic known_address;
  logic read_only;
  logic range_checked;
  logic value_in_range;
  logic status_in_reset;
  logic busy;
  logic access_error;
  logic write_accept;
  logic [31:0] read_value;

  logic [31:0] events_copy;
  logic [31:0] results_copy;
  logic [31:0] drops_copy;

  assign access = psel & penable & ~preset;
  assign word = paddr[11:2];

  // Decode
  always_comb begin
    known_address = 1'b1;
    read_only = 1'b0;
    range_checked = 1'b0;
    value_in_range = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_only = 1'b1;
        read_value = BLOCK_ID;
      end
      WORD_CTRL: begin
        read_value[0] = reg_run;
      end
      WORD_STATUS: begin
        read_only = 1'b1;
        read_value[2:0] = {busy, core_stopped_seen, status_in_reset};
      end
      WORD_HASH_SEED: begin
        range_checked = 1'b1;
        read_value[10:0] = reg_hash_seed;
      end
      WORD_IMPAIR_K: begin
        range_checked = 1'b1;
        value_in_range = pwdata[4:0] <= 5'd16;
        read_value[4:0] = reg_impair_k;
      end
      WORD_ACK_EVERY: begin
        range_checked = 1'b1;
        value_in_range = pwdata[3:0] != 4'd0;
        read_value[3:0] = reg_ack_every;
      end
      WORD_ACK_RANGE_LIMIT: begin
        range_checked = 1'b1;
        value_in_range = (pwdata[5:0] != 6'd0) & (pwdata[5:0] <= 6'd32);
        read_value[5:0] = reg_range_limit;
      end
      WORD_INIT_CWND: begin
        range_checked = 1'b1;
        value_in_range = pwdata[23:0] != 24'd0;
        read_value[23:0] = reg_init_cwnd;
      end
      WORD_EVENTS_ACCEPTED: begin
        read_only = 1'b1;
        read_value = events_copy;
      end
      WORD_RESULTS_SENT: begin
        read_only = 1'b1;
        read_value = results_copy;
      end
      WORD_MASKS_DROPPED: begin
        read_only = 1'b1;
        read_value = drops_copy;
      end
      default: begin
        known_address = 1'b0;
      end
    endcase
  end

  // Error response
  always_comb begin
    access_error = 1'b0;
    if (!known_address) begin
      access_error = 1'b1;
    end
    if (status_in_reset && word != WORD_ID && word != WORD_STATUS) begin
      access_error = 1'b1;
    end
    if (pwrite && read_only) begin
      access_error = 1'b1;
    end
    if (pwrite && !read_only && busy) begin
      access_error = 1'b1;
    end
    if (pwrite && range_checked && !(core_stopped_seen && value_in_range)) begin
      access_error = 1'b1;
    end
  end

  assign write_accept = access & pwrite & ~access_error;

  assign pready = ~preset;
  assign pslverr = access & access_error;
  assign prdata = (access && !pwrite && !access_error) ? read_value : '0;

  always_ff @(posedge pclk) begin
    if (preset) begin
      reg_run <= 1'b1;
      reg_hash_seed <= '0;
      reg_impair_k <= '0;
      reg_ack_every <= ACK_EVERY_RESET;
      reg_range_limit <= RANGE_LIMIT_RESET;
      reg_init_cwnd <= INIT_CWND_RESET;
    end else if (write_accept) begin
      case (word)
        WORD_CTRL: reg_run <= pwdata[0];
        WORD_HASH_SEED: reg_hash_seed <= pwdata[10:0];
        WORD_IMPAIR_K: reg_impair_k <= pwdata[4:0];
        WORD_ACK_EVERY: reg_ack_every <= pwdata[3:0];
        WORD_ACK_RANGE_LIMIT: reg_range_limit <= pwdata[5:0];
        WORD_INIT_CWND: reg_init_cwnd <= pwdata[23:0];
        default: ;
      endcase
    end
  end

  // PCLK: TRANSFER REQUEST
  // A core reset seen here cancels any request and schedules a fresh transfer
  // with both effects, because the core has lost its copy.
  logic transfer_due;
  logic due_seed;
  logic due_k;
  logic load_hold;

  logic hold_run;
  logic [10:0] hold_hash_seed;
  logic [4:0] hold_impair_k;
  logic [3:0] hold_ack_every;
  logic [5:0] hold_range_limit;
  logic [23:0] hold_init_cwnd;
  logic hold_seed_written;
  logic hold_k_written;

  assign busy = transfer_due | config_request | config_ack_seen;
  assign load_hold = ~preset & core_up_seen & transfer_due & ~config_request & ~config_ack_seen;

  always_ff @(posedge pclk) begin
    if (preset || !core_up_seen) begin
      config_request <= 1'b0;
      transfer_due <= 1'b1;
      due_seed <= 1'b1;
      due_k <= 1'b1;
    end else if (config_request) begin
      config_request <= ~config_ack_seen;
    end else if (load_hold) begin
      config_request <= 1'b1;
      transfer_due <= 1'b0;
      due_seed <= 1'b0;
      due_k <= 1'b0;
    end else if (write_accept) begin
      transfer_due <= 1'b1;
      due_seed <= word == WORD_HASH_SEED;
      due_k <= word == WORD_IMPAIR_K;
    end
  end

  // The held values have no reset. They must stay put through presetn,
  // since the core can still be taking them when the request drops.
  always_ff @(posedge pclk) begin
    if (load_hold) begin
      hold_run <= reg_run;
      hold_hash_seed <= reg_hash_seed;
      hold_impair_k <= reg_impair_k;
      hold_ack_every <= reg_ack_every;
      hold_range_limit <= reg_range_limit;
      hold_init_cwnd <= reg_init_cwnd;
      hold_seed_written <= due_seed;
      hold_k_written <= due_k;
    end
  end

  // PCLK: COUNTER SNAPSHOTS
  // STATUS keeps showing the core in reset until a snapshot taken after the
  // reset has arrived, so a counter read never returns a stale copy.
  logic snapshot_capture;
  logic counts_fresh;

  logic [31:0] events_hold;
  logic [31:0] results_hold;
  logic [31:0] drops_hold;

  assign snapshot_capture = snapshot_request & snapshot_ack_seen;
  assign status_in_reset = ~core_up_seen | ~counts_fresh;

  always_ff @(posedge pclk) begin
    if (preset) begin
      snapshot_request <= 1'b0;
      counts_fresh <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_ack_seen;
      if (!core_up_seen) begin
        counts_fresh <= 1'b0;
      end else if (snapshot_capture) begin
        counts_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (snapshot_capture) begin
      events_copy <= events_hold;
      results_copy <= results_hold;
      drops_copy <= drops_hold;
    end
  end

  // CLK: CORE STATE
  // core_drained gathers idle flags from every engine and both end columns,
  // so it is registered here before it reaches the transfer logic and its
  // fanout. Once xfer_pending is high nothing new is accepted, so a drain
  // seen one cycle late is still a drain.
  logic drained_q;

  always_ff @(posedge clk) begin
    core_up <= ~core_rst;
    drained_q <= ~core_rst & core_drained;
    core_stopped <= ~core_rst & ~cfg_run & drained_q;
  end

  // CLK: CONFIGURATION TRANSFER
  // The drain is judged from the second cycle of xfer_pending, when drained_q
  // shows the first one. An event accepted in the cycle before xfer_pending
  // rose is then already counted as in flight.
  logic transfer_settled;
  logic transfer_apply;

  assign transfer_apply = xfer_pending & transfer_settled & config_request_seen & drained_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      xfer_pending <= 1'b0;
      transfer_settled <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      xfer_pending <= config_request_seen & ~config_ack & ~transfer_apply;
      transfer_settled <= xfer_pending & config_request_seen & ~transfer_apply;
      config_ack <= config_request_seen & (config_ack | transfer_apply);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_run <= 1'b1;
      cfg_hash_seed <= '0;
      cfg_impair_k <= '0;
      cfg_ack_every <= ACK_EVERY_RESET;
      cfg_range_limit <= RANGE_LIMIT_RESET;
      cfg_init_cwnd <= INIT_CWND_RESET;
    end else if (transfer_apply) begin
      cfg_run <= hold_run;
      cfg_hash_seed <= hold_hash_seed;
      cfg_impair_k <= hold_impair_k;
      cfg_ack_every <= hold_ack_every;
      cfg_range_limit <= hold_range_limit;
      cfg_init_cwnd <= hold_init_cwnd;
    end
  end

  // The first transfer after a core reset always carries both effects. It can
  // answer a request raised before the reset if rst_n was shorter than the
  // pclk side needs to see it (about four pclk cycles).
  logic applied_seed;
  logic applied_k;
  logic first_apply;

  always_ff @(posedge clk) begin
    if (transfer_apply) begin
      applied_seed <= hold_seed_written;
      applied_k <= hold_k_written;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_apply <= 1'b0;
      first_apply <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_apply <= transfer_apply;
      first_apply <= transfer_apply & ~cfg_loaded;
      cfg_loaded <= cfg_loaded | transfer_apply;
    end
  end

  assign cfg_seed_written = first_apply | (cfg_apply & applied_seed);
  assign cfg_k_written = first_apply | (cfg_apply & applied_k);

  // CLK: COUNTERS
  logic [31:0] events_accepted;
  logic [31:0] results_sent;
  logic [31:0] masks_dropped;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      events_accepted <= '0;
      results_sent <= '0;
      masks_dropped <= '0;
    end else begin
      events_accepted <= events_accepted + 32'(count_events);
      results_sent <= results_sent + 32'(count_results);
      masks_dropped <= masks_dropped + 32'(count_mask_drops);
    end
  end

  // CLK: SNAPSHOT ANSWER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_request_seen && !snapshot_ack) begin
      events_hold <= events_accepted;
      results_hold <= results_sent;
      drops_hold <= masks_dropped;
    end
  end

endmodule
