// Result bus of one engine row, its slot arbiter and the west output registers of its channel.
module qce_res_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   tap_rst,

  input  logic [3:0]   engine_request,
  input  logic [3:0]   engine_request_last,
  output logic [3:0]   engine_grant,
  input  logic [3:0]   engine_valid,
  input  logic [127:0] engine_data [4],
  input  logic [2:0]   engine_kind [4],
  input  logic [3:0]   engine_last,

  input  logic         mask_valid,
  input  logic [1:0]   mask_engine,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [2:0]   res_kind,
  output logic         res_last,

  output logic         accepted,
  output logic         idle
);

  localparam int STORE = 4;
  localparam int REQUESTS = 3;               // result queue depth of an engine

  // Slots are decided two cycles ahead. The decision register drives the engine's grant port, and
  // its copy beside each tap puts the engine's result register on the bus two cycles later.
  logic [3:0] decision;
  logic [3:0] tap_grant;

  // REQUESTS
  // Each request is one beat. Its last flag tells whether granting it opens a multi-beat result.
  logic [1:0] pending [4];
  logic [2:0] pending_last [4];
  logic [3:0] has_request;
  logic [3:0] head_last;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      has_request[e] = pending[e] != 2'd0 || engine_request[e];
      head_last[e] = pending[e] != 2'd0 ? pending_last[e][0] : engine_request_last[e];
    end
  end

  // STORAGE CHECK
  // A slot is given only when a west register is certain to be free for its beat, counting the beats
  // already on their way and ignoring any that may leave meanwhile. The check itself is registered at
  // the arbiter (see below), so that neither the count's adder nor the west store's count is on the
  // arbiter's own path.
  logic [2:0] stored;
  logic       room;
  logic       room_undecided;               // room if no slot was decided in the last cycle
  logic       room_decided;                 // room if one was
  logic       decided;                      // any decision bit, kept beside the arbiter
  logic       granted;                      // any tap_grant bit, kept beside the arbiter

  assign room = decided ? room_decided : room_undecided;

  // ARBITER
  // A mask that has just arrived owns the slot of its engine's masked result, unless a frame holds the
  // channel, storage is short, or the engine still has beats queued ahead of it. No other beat of that
  // engine may use the slot either way.
  logic       locked;
  logic [1:0] lock_engine;
  logic [1:0] pointer;
  logic       reserve;
  logic [3:0] eligible;
  logic [3:0] winner;
  logic [1:0] winner_index;
  logic       any_winner;

  assign reserve = mask_valid && !locked && room && !has_request[mask_engine];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      eligible[e] = has_request[e] && room && !reserve
                 && (!locked || lock_engine == 2'(e))
                 && !(mask_valid && mask_engine == 2'(e));
    end
  end

  always_comb begin
    winner = '0;
    winner_index = '0;
    any_winner = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(pointer + 2'(k))]) begin
        winner = '0;
        winner[2'(pointer + 2'(k))] = 1'b1;
        winner_index = 2'(pointer + 2'(k));
        any_winner = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision <= '0;
      decided <= 1'b0;
      granted <= 1'b0;
      locked <= 1'b0;
      lock_engine <= '0;
      pointer <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        decision[e] <= winner[e] || (reserve && mask_engine == 2'(e));
      end
      decided <= any_winner || reserve;
      granted <= decided;
      if (any_winner) begin
        pointer <= winner_index + 2'd1;
        locked <= !head_last[winner_index];
        lock_engine <= winner_index;
      end
    end
  end

  // Each tap grant takes the reset copy that stands beside it, which leaves reset on the same edge as rst.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (tap_rst[e]) begin
        tap_grant[e] <= 1'b0;
      end else begin
        tap_grant[e] <= decision[e];
      end
    end
  end

  assign engine_grant = decision;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        pending[e] <= '0;
        pending_last[e] <= '0;
      end else begin
        pending[e] <= pending[e] + 2'(engine_request[e]) - 2'(winner[e]);
        if (winner[e] && pending[e] != 2'd0) begin
          pending_last[e] <= pending_last[e] >> 1;
          if (engine_request[e]) begin
            pending_last[e][pending[e] - 2'd1] <= engine_request_last[e];
          end
        end else if (!winner[e] && engine_request[e] && pending[e] != 2'(REQUESTS)) begin
          pending_last[e][pending[e]] <= engine_request_last[e];
        end
      end
    end
  end

  // BUS
  // The bus is ORed from the east engine to the west one, so that the chain that synthesis builds ends beside
  // the west registers. Taken west to east, the west engine's beat ran east to the last gate and back.
  logic         bus_valid;
  logic [127:0] bus_data;
  logic [2:0]   bus_kind;
  logic         bus_last;

  always_comb begin
    bus_valid = 1'b0;
    bus_data = '0;
    bus_kind = '0;
    bus_last = 1'b0;
    for (int e = 3; e >= 0; e--) begin
      if (tap_grant[e]) begin
        bus_valid = bus_valid | engine_valid[e];
        bus_data = bus_data | engine_data[e];
        bus_kind = bus_kind | engine_kind[e];
        bus_last = bus_last | engine_last[e];
      end
    end
  end

  // WEST OUTPUT REGISTERS
  // Entry 0 drives the port.
  logic         store_valid [STORE];
  logic [127:0] store_data [STORE];
  logic [2:0]   store_kind [STORE];
  logic         store_last [STORE];
  logic         pop;
  logic [2:0]   after_pop;

  assign pop = res_valid && res_ready;
  assign after_pop = stored - 3'(pop);

  always_ff @(posedge clk) begin
    for (int j = 0; j < STORE; j++) begin
      if (rst) begin
        store_valid[j] <= 1'b0;
      end else if (bus_valid && after_pop == 3'(j)) begin
        store_valid[j] <= 1'b1;
      end else if (pop && j < STORE - 1) begin
        store_valid[j] <= store_valid[j + 1];
      end else if (pop) begin
        store_valid[j] <= 1'b0;
      end
    end
  end

  // The data registers have no reset, and the first free entry takes the bus in every cycle, valid or not, so
  // neither the reset nor the far engines' valid reaches their 528 enables. An entry's data counts only while its
  // valid bit is set.
  always_ff @(posedge clk) begin
    for (int j = 0; j < STORE; j++) begin
      if (after_pop == 3'(j)) begin
        store_data[j] <= bus_data;
        store_kind[j] <= bus_kind;
        store_last[j] <= bus_last;
      end else if (pop && j < STORE - 1) begin
        store_data[j] <= store_data[j + 1];
        store_kind[j] <= store_kind[j + 1];
        store_last[j] <= store_last[j + 1];
      end
    end
  end

  // Room is stored + decided + granted below STORE. Next cycle's granted is this cycle's decided, and
  // next cycle's decided is selected at the arbiter by its own register. The beat of this cycle's
  // granted slot is counted as stored even when its engine drives no valid (a reserved slot whose mask
  // the engine dropped), because the bus valid arrives at the west end of the row late in the cycle and
  // cannot cross back to the arbiter. Such a count is high for one cycle only, so a slot may be refused
  // but none is ever given without room.
  logic [2:0] stored_next;
  logic [2:0] committed_next;

  assign stored_next = after_pop + 3'(bus_valid);
  assign committed_next = after_pop + 3'(granted) + 3'(decided);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else begin
      stored <= stored_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_undecided <= 1'b1;
      room_decided <= 1'b1;
    end else begin
      room_undecided <= committed_next < 3'(STORE);
      room_decided <= committed_next < 3'(STORE - 1);
    end
  end

  assign res_valid = store_valid[0];
  assign res_data = store_data[0];
  assign res_kind = store_kind[0];
  assign res_last = store_last[0];

  // STATUS
  logic no_requests;

  always_comb begin
    no_requests = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (pending[e] != 2'd0) no_requests = 1'b0;
    end
  end

  assign accepted = pop;
  assign idle = stored == '0 && no_requests && !decided && !granted && !locked;

endmodule
