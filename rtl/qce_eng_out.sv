// Engine result queue whose head is the partition's result port register.
module qce_eng_out (
  input  logic         clk,
  input  logic         rst,

  input  logic         ord_valid,
  input  logic [127:0] ord_data,
  input  logic [2:0]   ord_kind,
  input  logic         ord_last,
  output logic         ord_ready,
  input  logic         ord_promise,
  input  logic         ord_promise_last,

  input  logic         mask_seen,
  input  logic         direct_valid,
  output logic         direct_take,
  input  logic         wait_valid,
  output logic         wait_take,
  input  logic [127:0] masked_beat,

  output logic         res_request,
  output logic         res_request_last,
  input  logic         res_grant,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [2:0]   res_kind,
  output logic         res_last,

  output logic         idle
);

  localparam int DEPTH = 3;
  localparam logic [2:0] KIND_TX_PACKET = 3'd0;

  logic [127:0] data [DEPTH];
  logic [2:0]   kind [DEPTH];
  logic         last [DEPTH];
  logic [1:0]   count;
  logic         grant_q;
  logic         direct_held;                 // head is a masked beat that has not requested the bus
  logic         frame_open;                  // an ordered result has beats still to come
  logic         promised;                    // this cycle's ordered beat already asked for the bus
  logic         masked_turn;                 // a masked result waited through the last ordered result

  logic         pop;
  logic [1:0]   remaining;
  logic         declined;
  logic         ord_take;
  logic         push;
  logic         promise_taken;
  logic [127:0] push_data;
  logic [2:0]   push_kind;
  logic         push_last;

  // GRANT
  // The grant register holds the top's decision for this very cycle, so a granted head leaves now.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= res_grant;
    end
  end

  assign pop = grant_q && res_valid;
  assign remaining = count - 2'(pop);

  // A masked beat that went straight to the head had a reserved slot in the cycle after. If the top
  // could not reserve it, the beat asks for the bus like any other, and nothing else enters this cycle
  // so that one request leaves per cycle.
  assign declined = direct_held && !pop;

  // ENQUEUE
  // An ordered beat goes first, so its ready never waits for the mask logic. A mask takes the head
  // only when the queue is empty and no result is half written, so masked beats never split a frame.
  // A masked beat that loses its reserved slot to an ordered beat waits in its pending entry.
  // Once a masked result has waited through a whole ordered result, the next ordered result starts
  // only after the oldest masked result has entered, so a steady flow of ordered results cannot hold
  // masked results without bound. The turn is a register, so ord_ready stays early.
  assign ord_ready = promised || (remaining != 2'(DEPTH) && !declined && !(masked_turn && !frame_open));
  assign ord_take = ord_valid && ord_ready;
  assign direct_take = direct_valid && remaining == 2'd0 && !frame_open && !ord_take;
  assign wait_take = wait_valid && remaining != 2'(DEPTH) && !frame_open && !declined && !promise_taken
                     && !ord_take;
  assign push = direct_take || wait_take || ord_take;

  // A promised first beat asks for the bus now and enters the queue in the next cycle, ahead of any
  // mask. Its grant comes two cycles after the request at the earliest, so it always finds the beat
  // queued. The promise is refused in a cycle in which a masked beat takes the head, because that
  // beat may ask for the bus in the next cycle and requests must follow the queue's order.
  assign promise_taken = ord_promise && !declined && !direct_take && !masked_turn && remaining != 2'(DEPTH);

  always_comb begin
    if (ord_take) begin
      push_data = ord_data;
      push_kind = ord_kind;
      push_last = ord_last;
    end else begin
      push_data = masked_beat;
      push_kind = KIND_TX_PACKET;
      push_last = 1'b1;
    end
  end

  // QUEUE
  // The first free entry takes the pushed beat in every cycle, pushed or not. Without a push that
  // entry stays free, so the late push decision reaches only the count.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (remaining == 2'(i)) begin
        data[i] <= push_data;
        kind[i] <= push_kind;
        last[i] <= push_last;
      end else if (pop && i < DEPTH - 1) begin
        data[i] <= data[i + 1];
        kind[i] <= kind[i + 1];
        last[i] <= last[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      direct_held <= 1'b0;
      promised <= 1'b0;
      masked_turn <= 1'b0;
      frame_open <= 1'b0;
      res_valid <= 1'b0;
      res_request <= 1'b0;
      res_request_last <= 1'b0;
    end else begin
      count <= remaining + 2'(push);
      direct_held <= direct_take;
      promised <= promise_taken;
      masked_turn <= wait_valid && !wait_take && (masked_turn || (ord_take && ord_last));
      if (ord_take) begin
        frame_open <= !ord_last;
      end

      // The slot after a mask reaches this engine is reserved for that mask alone, so any other head
      // is hidden from the bus for that one cycle.
      res_valid <= (remaining != 2'd0 || push) && (!mask_seen || direct_take);

      res_request <= wait_take || (ord_take && !promised) || declined || promise_taken;
      res_request_last <= promise_taken ? ord_promise_last : ord_take ? ord_last : 1'b1;
    end
  end

  assign res_data = data[0];
  assign res_kind = kind[0];
  assign res_last = last[0];
  assign idle = count == '0;

endmodule
