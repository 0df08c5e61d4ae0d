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

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [127:0] entry [DEPTH];
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] second_pointer;
  logic [CW-1:0] count;

  logic          swap;
  logic          write_first;
  logic          write_second;
  logic [127:0]  first_data;
  logic [127:0]  second_data;
  logic          pop;

  // WRITE ORDER
  // The buses carry no order between cycles, so only a pair in one cycle needs the age bits.
  assign swap = ev0_valid && ev1_valid && ev1_age && !ev0_age;
  assign write_first = ev0_valid || ev1_valid;
  assign write_second = ev0_valid && ev1_valid;
  assign first_data = (ev0_valid && !swap) ? ev0_data : ev1_data;
  assign second_data = swap ? ev0_data : ev1_data;
  assign second_pointer = (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  // ENTRIES
  // The credit scheme guarantees room, so writes never check the count.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_first && write_pointer == PW'(i)) begin
        entry[i] <= first_data;
      end else if (write_second && second_pointer == PW'(i)) begin
        entry[i] <= second_data;
      end
    end
  end

  // POINTERS
  assign pop = issue_valid && issue_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_second) begin
        write_pointer <= (second_pointer == PW'(DEPTH - 1)) ? '0 : second_pointer + 1'b1;
      end else if (write_first) begin
        write_pointer <= second_pointer;
      end
      count <= count + CW'(ev0_valid) + CW'(ev1_valid) - CW'(pop);
    end
  end

  // HEAD AND CREDIT
  assign issue_valid = count != '0;
  assign issue_event = entry[read_pointer];
  assign idle = count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit <= 1'b0;
    end else begin
      ev_credit <= pop;
    end
  end

endmodule
