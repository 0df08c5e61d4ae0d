// Cipher interface: sample bus from the engines, east output registers, mask input register and mask broadcast.
module qce_cph_if (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   tap_rst,

  input  logic [7:0]   engine_request,
  output logic [7:0]   engine_grant,
  input  logic [7:0]   engine_valid,
  input  logic [127:0] engine_data [8],
  input  logic [4:0]   engine_tag [8],

  output logic         cph_sample_valid,
  input  logic         cph_sample_ready,
  output logic [127:0] cph_sample_data,
  output logic [7:0]   cph_sample_tag,

  input  logic         cph_mask_valid,
  input  logic [39:0]  cph_mask_data,
  input  logic [7:0]   cph_mask_tag,

  output logic [7:0]   msk_valid,
  output logic [39:0]  msk_data,
  output logic [4:0]   msk_entry,
  output logic         mask_valid,
  output logic [2:0]   mask_engine,
  output logic         mask_drop,

  output logic         idle
);

  localparam int STORE = 3;
  localparam int ENTRIES = 22;

  // REQUESTS
  // One request per sample. Engines learn of a grant a cycle after their slot, so an engine never
  // gets two slots in a row.
  logic [4:0] pending [8];
  logic [7:0] has_request;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      has_request[e] = pending[e] != 5'd0 || engine_request[e];
    end
  end

  // ARBITER
  logic [1:0] stored;
  logic       taken;                       // a sample was handed over at the last edge
  logic [1:0] waiting;                     // samples not yet handed over
  logic       room;
  logic [7:0] eligible;
  logic [7:0] winner;
  logic [2:0] winner_index;
  logic       any_winner;
  logic [2:0] pointer;
  logic [7:0] grant;                       // beside the arbiter
  logic [7:0] tap_grant;                   // beside each engine's tap

  // Storage is counted as if nothing leaves before the granted beat arrives. The store also keeps the sample
  // handed over at the last edge until taken shifts it out. A beat arrives only while at most two samples wait,
  // so three entries are still enough.
  assign room = 3'(waiting) + 3'(|grant) < 3'(STORE);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      eligible[e] = has_request[e] && !grant[e] && room;
    end
  end

  always_comb begin
    winner = '0;
    winner_index = '0;
    any_winner = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (eligible[3'(pointer + 3'(k))]) begin
        winner = '0;
        winner[3'(pointer + 3'(k))] = 1'b1;
        winner_index = 3'(pointer + 3'(k));
        any_winner = 1'b1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      pointer <= '0;
    end else begin
      grant <= winner;
      if (any_winner) begin
        pointer <= winner_index + 3'd1;
      end
    end
  end

  // A copy of each grant bit stands beside the engine's tap, where it gates the bus and drives the engine's
  // grant pin. Both copies take the same winner and leave reset on the same edge, so they agree in every cycle.
  // With one register the gate path ran from the east end column to the tap and back. The keep attribute stops
  // synthesis from merging them.
  for (genvar e = 0; e < 8; e++) begin : g_tap_grant
    (* keep *)
    always_ff @(posedge clk) begin
      if (tap_rst[e]) begin
        tap_grant[e] <= 1'b0;
      end else begin
        tap_grant[e] <= winner[e];
      end
    end
  end

  assign engine_grant = tap_grant;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (rst) begin
        pending[e] <= '0;
      end else begin
        pending[e] <= pending[e] + 5'(engine_request[e]) - 5'(winner[e]);
      end
    end
  end

  // BUS
  logic         bus_valid;
  logic [127:0] bus_data;
  logic [7:0]   bus_tag;

  always_comb begin
    bus_valid = 1'b0;
    bus_data = '0;
    bus_tag = '0;
    for (int e = 0; e < 8; e++) begin
      if (tap_grant[e]) begin
        bus_valid = bus_valid | engine_valid[e];
        bus_data = bus_data | engine_data[e];
        bus_tag = bus_tag | {3'(e), engine_tag[e]};
      end
    end
  end

  // EAST OUTPUT REGISTERS
  // Only the port register and taken see cph_sample_ready in its own cycle. The store shifts a handed-over sample
  // out an edge late, by taken, so the waiting samples are entries taken to stored - 1, and the port register holds
  // a copy of entry taken. Entry 0's data is never read, and synthesis removes it.
  logic         port_valid;
  logic [127:0] port_data;
  logic [7:0]   port_tag;
  logic [127:0] store_data [STORE];
  logic [7:0]   store_tag [STORE];
  logic         pop;
  logic         next_valid;
  logic [127:0] next_data;
  logic [7:0]   next_tag;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [7:0]   hold_tag;

  assign waiting = stored - 2'(taken);

  always_ff @(posedge clk) begin
    for (int j = 0; j < STORE; j++) begin
      if (bus_valid && waiting == 2'(j)) begin
        store_data[j] <= bus_data;
        store_tag[j] <= bus_tag;
      end else if (taken && j < STORE - 1) begin
        store_data[j] <= store_data[j + 1];
        store_tag[j] <= store_tag[j + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      stored <= waiting + 2'(bus_valid);
    end
  end

  // cph_sample_ready comes 720 ps into the cycle, so the port register's next value is formed for a pop and
  // for a hold from registers and the bus, and pop selects between them last.
  always_comb begin
    if (waiting >= 2'd2) begin
      next_valid = 1'b1;
      next_data = store_data[2'(taken) + 2'd1];
      next_tag = store_tag[2'(taken) + 2'd1];
    end else begin
      next_valid = bus_valid;
      next_data = bus_data;
      next_tag = bus_tag;
    end
  end

  always_comb begin
    if (port_valid) begin
      hold_valid = 1'b1;
      hold_data = port_data;
      hold_tag = port_tag;
    end else begin
      hold_valid = bus_valid;
      hold_data = bus_data;
      hold_tag = bus_tag;
    end
  end

  assign pop = port_valid && cph_sample_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      port_valid <= pop ? next_valid : hold_valid;
      taken <= pop;
    end
    port_data <= pop ? next_data : hold_data;
    port_tag <= pop ? next_tag : hold_tag;
  end

  assign cph_sample_valid = port_valid;
  assign cph_sample_data = port_data;
  assign cph_sample_tag = port_tag;

  // MASK INPUT REGISTER
  // Held in reset, so a mask for a sample sent before the reset never reaches an engine.
  logic        mask_in_valid;
  logic [39:0] mask_in_data;
  logic [7:0]  mask_in_tag;
  logic        entry_ok;
  logic        drop_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_in_valid <= 1'b0;
    end else begin
      mask_in_valid <= cph_mask_valid;
    end
    mask_in_data <= cph_mask_data;
    mask_in_tag <= cph_mask_tag;
  end

  // HANDED-OVER TAGS
  // A tag is live from its sample's handshake at the port until its mask passes. A mask for any other
  // tag was never handed over or is already answered, so it is dropped here. The bit is set an edge late,
  // from taken. The cipher block forms a mask from its sample, so the mask reaches the port in the cycle
  // after the handshake at the earliest. The mask input register takes it at the edge that sets the bit,
  // so the check finds the bit set.
  logic [255:0] handed_over;
  logic         mask_live;

  assign mask_live = handed_over[mask_in_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      handed_over <= '0;
    end else begin
      if (mask_in_valid && mask_live) handed_over[mask_in_tag] <= 1'b0;
      if (taken) handed_over[store_tag[0]] <= 1'b1;
    end
  end

  assign entry_ok = mask_in_tag[4:0] < 5'(ENTRIES) && mask_live;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      msk_valid[e] = mask_in_valid && entry_ok && mask_in_tag[7:5] == 3'(e);
    end
  end

  assign msk_data = mask_in_data;
  assign msk_entry = mask_in_tag[4:0];
  assign mask_valid = mask_in_valid && entry_ok;
  assign mask_engine = mask_in_tag[7:5];

  // A mask dropped here is counted two cycles later, when an engine would have dropped it, so two
  // drops never fall in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_delay <= 1'b0;
      mask_drop <= 1'b0;
    end else begin
      drop_delay <= mask_in_valid && !entry_ok;
      mask_drop <= drop_delay;
    end
  end

  // STATUS
  logic no_requests;

  always_comb begin
    no_requests = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (pending[e] != 5'd0) no_requests = 1'b0;
    end
  end

  assign idle = stored == '0 && no_requests && grant == '0 && !mask_in_valid;

endmodule
