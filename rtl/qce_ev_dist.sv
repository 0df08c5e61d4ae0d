// Event distribution: west input buffers, connection hash, engine credits and the two event buses.
module qce_ev_dist (
  input  logic         clk,
  input  logic         rst,

  input  logic         ev0_valid,
  output logic         ev0_ready,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  output logic         ev1_ready,
  input  logic [127:0] ev1_data,

  input  logic [10:0]  cfg_hash_seed,
  input  logic         cfg_loaded,
  input  logic         cfg_run,
  input  logic         xfer_pending,

  output logic [7:0]   bus0_valid,
  output logic         bus0_age,
  output logic [127:0] bus0_data,
  output logic [7:0]   bus1_valid,
  output logic         bus1_age,
  output logic [127:0] bus1_data,
  input  logic [7:0]   engine_credit,

  output logic [1:0]   accepted,
  output logic         idle
);

  localparam int SKID = 2;
  localparam logic [2:0] CREDITS = 3'd6;     // equals the engine's input queue depth

  // Index 0 of each buffer is the head. An entry counts the other channel's entries that are older.
  logic         entry_valid [2][SKID];
  logic [127:0] entry_data [2][SKID];
  logic [2:0]   entry_engine [2][SKID];
  logic [1:0]   entry_older [2][SKID];
  logic [2:0]   credit [8];
  logic [1:0]   ready_q;

  logic [1:0]   in_valid;
  logic [127:0] in_data [2];
  logic [2:0]   in_engine [2];
  logic [1:0]   accept;

  assign in_valid = {ev1_valid, ev0_valid};
  assign in_data[0] = ev0_data;
  assign in_data[1] = ev1_data;
  assign accept = in_valid & ready_q;
  assign ev0_ready = ready_q[0];
  assign ev1_ready = ready_q[1];

  // HASH
  // Computed on the way into the buffer, so the issue cycle starts from a registered engine index.
  for (genvar c = 0; c < 2; c++) begin : g_hash
    logic [7:0] mixed;
    logic [2:0] scrambled;

    assign mixed = in_data[c][125:118] ^ cfg_hash_seed[7:0];
    assign scrambled = 3'(8'(mixed * 8'd157) >> 5);
    assign in_engine[c] = in_data[c][117:115] ^ scrambled ^ cfg_hash_seed[10:8];
  end

  // ISSUE ORDER
  // The head with no older entry on the other channel goes first. The other head may follow it in the
  // same cycle, but never ahead of an older event for its engine, and it needs a second credit when
  // both go to one engine.
  logic [1:0] first;
  logic [1:0] first_issue;
  logic [1:0] blocked;
  logic [1:0] credit_ok;
  logic [1:0] issue;
  logic [2:0] head_engine [2];

  assign head_engine[0] = entry_engine[0][0];
  assign head_engine[1] = entry_engine[1][0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      first[c] = entry_valid[c][0] && entry_older[c][0] == 2'd0;
      first_issue[c] = first[c] && credit[head_engine[c]] != 3'd0;
    end

    for (int c = 0; c < 2; c++) begin
      blocked[c] = (entry_older[c][0] >= 2'd1 && entry_engine[1-c][0] == head_engine[c] && !first_issue[1-c])
                || (entry_older[c][0] >= 2'd2 && entry_engine[1-c][1] == head_engine[c]);
      if (first_issue[1-c] && head_engine[1-c] == head_engine[c]) begin
        credit_ok[c] = credit[head_engine[c]] >= 3'd2;
      end else begin
        credit_ok[c] = credit[head_engine[c]] != 3'd0;
      end
      issue[c] = first_issue[c] || (entry_valid[c][0] && !first[c] && !blocked[c] && credit_ok[c]);
    end
  end

  // EVENT BUSES
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      bus0_valid[e] = issue[0] && head_engine[0] == 3'(e);
      bus1_valid[e] = issue[1] && head_engine[1] == 3'(e);
    end
  end

  assign bus0_data = entry_data[0][0];
  assign bus1_data = entry_data[1][0];
  assign bus0_age = first[0];
  assign bus1_age = first[1];

  // CREDITS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (rst) begin
        credit[e] <= CREDITS;
      end else begin
        credit[e] <= credit[e] + 3'(engine_credit[e]) - 3'(bus0_valid[e]) - 3'(bus1_valid[e]);
      end
    end
  end

  // INPUT BUFFERS
  logic [1:0] count [2];
  logic [1:0] remaining [2];
  logic [1:0] arrival_older [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      count[c] = 2'(entry_valid[c][0]) + 2'(entry_valid[c][1]);
      remaining[c] = count[c] - 2'(issue[c]);
    end

    // Channel 0 goes before channel 1 within a cycle.
    arrival_older[0] = remaining[1];
    arrival_older[1] = remaining[0] + 2'(accept[0]);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < SKID; j++) begin
        if (rst) begin
          entry_valid[c][j] <= 1'b0;
          entry_older[c][j] <= '0;
        end else if (accept[c] && remaining[c] == 2'(j)) begin
          entry_valid[c][j] <= 1'b1;
          entry_data[c][j] <= in_data[c];
          entry_engine[c][j] <= in_engine[c];
          entry_older[c][j] <= arrival_older[c];
        end else if (issue[c] && j < SKID - 1) begin
          entry_valid[c][j] <= entry_valid[c][j + 1];
          entry_data[c][j] <= entry_data[c][j + 1];
          entry_engine[c][j] <= entry_engine[c][j + 1];
          entry_older[c][j] <= entry_older[c][j + 1] - 2'(issue[1-c] && entry_older[c][j + 1] != 2'd0);
        end else begin
          if (issue[c]) begin
            entry_valid[c][j] <= 1'b0;
          end
          entry_older[c][j] <= entry_older[c][j] - 2'(issue[1-c] && entry_older[c][j] != 2'd0);
        end
      end
    end
  end

  // READY
  // Ready is registered, so it also accounts for the event that may be accepted in this cycle.
  logic accepting;

  assign accepting = cfg_loaded && cfg_run && !xfer_pending;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        ready_q[c] <= 1'b0;
      end else begin
        ready_q[c] <= accepting && (remaining[c] + 2'(accept[c])) < 2'(SKID);
      end
    end
  end

  // STATUS
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (credit[e] != CREDITS) credits_home = 1'b0;
    end
  end

  assign accepted = 2'(accept[0]) + 2'(accept[1]);
  assign idle = !entry_valid[0][0] && !entry_valid[1][0] && credits_home;

endmodule
