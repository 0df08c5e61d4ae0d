`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int CHAINS = 6,
  parameter int CYCLES = 3000
);

  localparam int PERIOD = 10000;  // shift clock, 100 MHz

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  gatesim_dut dut (
    .clk          (clk),
    .pclk         (clk),
    .rst_n        (1'b1),
    .presetn      (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .control      (),
    .qualified    (),
    .qualifier    (),
    .core_quiet   (),
    .apb_quiet    (),
    .event_valid  (1'b0),
    .event_data   ('0),
    .event_ready  (),
    .mask_valid   (1'b0),
    .mask_tag     ('0),
    .sample_valid (),
    .sample_tag   (),
    .beat_valid   (),
    .beat_last    (),
    .beat_content ()
  );

  // EXPECTED CHAINS
  int unsigned length [CHAINS];
  bit          invert [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot read %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inversion) != 3 || chain != index) begin
        $display("scan_shift: FAIL %s has no line for chain %0d", path, index);
        $finish;
      end
      length[index] = flops;
      invert[index] = inversion[0];
    end
    $fclose(file);
  end

  // PATTERNS
  // Each chain gets its own xorshift stream, so a chain that carries another
  // chain's bits or is shifted by a wrong length cannot match.
  logic [31:0] state [CHAINS];
  logic        sent     [CHAINS][CYCLES];
  logic        received [CHAINS][CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int mismatches(int chain, int source, int delay, bit inversion);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (received[chain][cycle] !== (sent[source][cycle - delay] ^ inversion)) count++;
    end
    return count;
  endfunction

  function automatic bit aligned(int chain, int source, int delay, bit inversion);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (received[chain][cycle] !== (sent[source][cycle - delay] ^ inversion)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // SHIFT
  // scan_in changes while the clock is low, and scan_out is sampled just
  // before the rising edge, so a chain of L flops returns bit c in cycle c + L.
  initial begin
    int failed;
    int count;
    int first;
    bit found;
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][7];
        scan_in[chain] = state[chain][7];
      end
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      #1;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (int'(length[chain]) + 64 > CYCLES) begin
        $display("scan_shift: chain %0d FAIL length %0d leaves fewer than 64 observed bits", chain, length[chain]);
        failed++;
        continue;
      end
      count = mismatches(chain, chain, int'(length[chain]), invert[chain]);
      if (count == 0) begin
        $display("scan_shift: chain %0d length %0d inversion %0d flushed, %0d bits compared", chain,
                 length[chain], invert[chain], CYCLES - int'(length[chain]));
        continue;
      end
      failed++;
      first = -1;
      for (int cycle = int'(length[chain]); cycle < CYCLES && first < 0; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - int'(length[chain])] ^ invert[chain])) first = cycle;
      end
      $display("scan_shift: chain %0d FAIL %0d of %0d bits differ from a chain of %0d flops, first in cycle %0d",
               chain, count, CYCLES - int'(length[chain]), length[chain], first);
      found = 1'b0;
      for (int source = 0; source < CHAINS && !found; source++) begin
        for (int delay = 0; delay + 64 <= CYCLES && !found; delay++) begin
          for (int inversion = 0; inversion < 2 && !found; inversion++) begin
            if (aligned(chain, source, delay, inversion[0])) begin
              $display("scan_shift: chain %0d output matches scan_in[%0d] through %0d flops, inversion %0d",
                       chain, source, delay, inversion);
              found = 1'b1;
            end
          end
        end
      end
      if (!found) $display("scan_shift: chain %0d output matches no scan input at any length", chain);
    end

    if (failed == 0) $display("scan_shift: PASS %0d chains in %0d shift cycles", CHAINS, CYCLES);
    else $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
