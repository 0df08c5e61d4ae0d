// Engine input queue, written from both event buses and read by the context pipeline.
module qce_eng_inq #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ev0_valid,
  input  logic         ev0_age,
  input  logic [127:0] ev0_data,
  input  logic         ev1_valid,
  input  logic         ev1_age,
  input  logic [127:0] ev1_data,
  output logic         ev_credit,

  output logic         issue_valid,
  output logic [127:0] issue_event,
  input  logic         issue_take,

  output logic         idle
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [127:0]     land_data [2];       // port registers, one for each bus
  logic [1:0]       land_valid;
  logic             land_first_zero;     // bus 0 holds the older or only event

  logic [127:0]     entry [DEPTH];
  logic [DEPTH-1:0] write_at;            // one-hot write pointer
  logic [DEPTH-1:0] read_at;             // one-hot read pointer
  logic [CW-1:0]    held;                // events in the entries, not counting the port registers
  logic             held_any;

  logic [DEPTH-1:0] head_entry;          // one-hot head select
  logic [1:0]       head_land;

  logic             swap;
  logic             pop;

  // PORT REGISTERS
  // The buses are captured with no logic ahead of the flops, because the partition keeps only 30% of
  // the period from pin to flop. Ordering and pointer work move to the next cycle, and an event can be
  // issued straight from its port register, so the queue adds no cycle.
  assign swap = ev0_valid && ev1_valid && ev1_age && !ev0_age;

  always_ff @(posedge clk) begin
    land_data[0] <= ev0_data;
    land_data[1] <= ev1_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= '0;
      land_first_zero <= 1'b0;
    end else begin
      land_valid <= {ev1_valid, ev0_valid};
      land_first_zero <= ev0_valid && !swap;
    end
  end

  // ENTRIES
  // The credit scheme guarantees room, so writes never check the count. Both landing events move into
  // the entries in the next cycle, also one that is popped straight from its port register.
  logic             write_first;
  logic             write_second;
  logic [127:0]     first_data;
  logic [127:0]     second_data;
  logic [DEPTH-1:0] second_at;

  assign write_first = |land_valid;
  assign write_second = &land_valid;
  assign first_data = land_first_zero ? land_data[0] : land_data[1];
  assign second_data = land_first_zero ? land_data[1] : land_data[0];
  assign second_at = {write_at[DEPTH-2:0], write_at[DEPTH-1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_first && write_at[i]) begin
        entry[i] <= first_data;
      end else if (write_second && second_at[i]) begin
        entry[i] <= second_data;
      end
    end
  end

  // POINTERS AND COUNT
  // The count leaves out the port registers, so no input pin reaches it. Everything that depends on
  // a pop is formed for both cases first, so the late issue_take only drives the final selects.
  logic [CW-1:0]    held_total;
  logic [CW-1:0]    held_popped;
  logic             stored_kept;           // entries hold an event next cycle without a pop
  logic             stored_popped;         // the same after a pop
  logic [DEPTH-1:0] read_next;
  logic             stored_next;

  assign pop = issue_valid && issue_take;
  assign held_total = held + CW'(land_valid[0]) + CW'(land_valid[1]);
  assign held_popped = held_total - CW'(1);
  assign stored_kept = held_total != '0;
  assign stored_popped = held_total > CW'(1);
  assign read_next = pop ? {read_at[DEPTH-2:0], read_at[DEPTH-1]} : read_at;
  assign stored_next = pop ? stored_popped : stored_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at <= DEPTH'(1);
      write_at <= DEPTH'(1);
      held <= '0;
      held_any <= 1'b0;
    end else begin
      read_at <= read_next;
      if (write_second) begin
        write_at <= {write_at[DEPTH-3:0], write_at[DEPTH-1:DEPTH-2]};
      end else if (write_first) begin
        write_at <= second_at;
      end
      held <= pop ? held_popped : held_total;
      held_any <= stored_next;
    end
  end

  // HEAD SELECT
  // The head is chosen a cycle ahead, so the 128-bit read mux runs from one-hot flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_entry <= '0;
      head_land <= '0;
    end else begin
      head_entry <= pop ? (stored_popped ? {read_at[DEPTH-2:0], read_at[DEPTH-1]} : '0)
                        : (stored_kept ? read_at : '0);
      head_land[0] <= !stored_next && ev0_valid && !swap;
      head_land[1] <= !stored_next && ev1_valid && (!ev0_valid || swap);
    end
  end

  always_comb begin
    issue_event = head_land[0] ? land_data[0] : 128'd0;
    issue_event = issue_event | (head_land[1] ? land_data[1] : 128'd0);
    for (int i = 0; i < DEPTH; i++) begin
      issue_event = issue_event | (head_entry[i] ? entry[i] : 128'd0);
    end
  end

  // CREDIT
  assign issue_valid = held_any || (|land_valid);
  assign idle = !issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit <= 1'b0;
    end else begin
      ev_credit <= pop;
    end
  end

endmodule
