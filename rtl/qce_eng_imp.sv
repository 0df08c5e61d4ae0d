// Impairment generator that withholds exactly k of every 16 received packets.
module qce_eng_imp (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] cfg_impair_k,
  input  logic       cfg_impair_restart,
  input  logic       take,                // a received packet uses the current bit
  output logic       withhold
);

  logic [15:0] lfsr;
  logic [15:0] control;
  logic [15:0] word;
  logic [3:0]  position;
  logic        restarted;                 // no packet taken since the restart

  logic [15:0] word_start;
  logic [15:0] lfsr_next;
  logic [15:0] control_next;
  logic [15:0] word_next;

  // WORD OF WEIGHT K
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_start[i] = 5'(i) < cfg_impair_k;
    end
  end

  // PRIMARY LFSR AND CONTROL REGISTER
  always_comb begin
    lfsr_next = {lfsr[14:0], 1'b1 ^ lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    control_next = {control[14:0], lfsr[15] | ~|lfsr[15:11]};
  end

  // FORMER
  // Every active cell takes the previous active cell, and the lowest takes the highest.
  // Each cell is a select over the cells below it, so the ring closes without a loop.
  always_comb begin
    logic top_bit;
    logic below_bit;
    logic below_found;
    top_bit = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (control[j]) top_bit = word[j];
    end
    for (int i = 0; i < 16; i++) begin
      below_bit = 1'b0;
      below_found = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j < i && control[j]) begin
          below_bit = word[j];
          below_found = 1'b1;
        end
      end
      if (!control[i]) word_next[i] = word[i];
      else if (below_found) word_next[i] = below_bit;
      else word_next[i] = top_bit;
    end
  end

  // STATE
  // Until the first packet after a restart the word keeps following cfg_impair_k, so a new k
  // that settles a cycle after the restart pulse still takes effect.
  always_ff @(posedge clk) begin
    if (rst || cfg_impair_restart) begin
      lfsr <= 16'h0001;
      control <= 16'h0001;
      word <= word_start;
      position <= '0;
      restarted <= 1'b1;
    end else if (take) begin
      position <= position + 4'd1;
      restarted <= 1'b0;
      if (position == 4'd15) begin
        lfsr <= lfsr_next;
        control <= control_next;
        word <= word_next;
      end
    end else if (restarted) begin
      word <= word_start;
    end
  end

  assign withhold = word[position];

endmodule
