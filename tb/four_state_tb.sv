`timescale 1ps/1ps

module four_state_tb #(
  parameter int CHAINS = 6,
  parameter int CONTROLS = 9,
  parameter int QUALIFIED = 1,
  parameter int CORE_QUIET = 1,
  parameter int APB_QUIET = 1,
  parameter bit CHECK_QUIET = 1'b0,
  parameter int CORE_RESET_CYCLES = 48,
  parameter int APB_RESET_CYCLES = 4,
  parameter int IDLE_PCLK_CYCLES = 64,
  parameter bit TRAFFIC = 1'b0
);

  localparam int CLK_HIGH = 555;  // 900 MHz, 1111 ps
  localparam int CLK_LOW = 556;
  localparam int PCLK_HALF = 5000;  // 100 MHz

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CHAINS-1:0] scan_out;
  logic [CONTROLS-1:0] control;
  logic [QUALIFIED-1:0] qualified;
  logic [QUALIFIED-1:0] qualifier;
  logic [CORE_QUIET-1:0] core_quiet;
  logic [APB_QUIET-1:0] apb_quiet;
  logic         event_valid = 1'b0;
  logic [127:0] event_data = 'x;
  logic         event_ready;
  logic         mask_valid = 1'b0;
  logic [7:0]   mask_tag = 'x;
  logic         sample_valid;
  logic [7:0]   sample_tag;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_last;
  logic [261:0] beat_content;

  // Nothing is initialised, so every flop and SRAM word starts at X. Scan
  // inputs stay X with scan_en low.
  gatesim_dut dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      ({CHAINS{1'bx}}),
    .scan_out     (scan_out),
    .control      (control),
    .qualified    (qualified),
    .qualifier    (qualifier),
    .core_quiet   (core_quiet),
    .apb_quiet    (apb_quiet),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_ready  (event_ready),
    .mask_valid   (mask_valid),
    .mask_tag     (mask_tag),
    .sample_valid (sample_valid),
    .sample_tag   (sample_tag),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_content (beat_content)
  );

  // CLOCKS
  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(PCLK_HALF) pclk = ~pclk;

  // RESETS
  // Both resets are asserted from time 0 and each is released at a falling
  // edge of its clock after exactly its minimum number of rising edges.
  int clk_edges = 0;
  int pclk_edges = 0;
  int core_release_edge = -1;
  int apb_release_edge = -1;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // A length of 0 leaves a reset released from the start.
  initial begin
    if (CORE_RESET_CYCLES == 0) rst_n = 1'b1;
    if (APB_RESET_CYCLES == 0) presetn = 1'b1;
  end

  always @(negedge clk) begin
    if (!rst_n && clk_edges >= CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      core_release_edge <= clk_edges;
    end
  end

  always @(negedge pclk) begin
    if (!presetn && pclk_edges >= APB_RESET_CYCLES) begin
      presetn <= 1'b1;
      apb_release_edge <= pclk_edges;
    end
  end

  // QUIET PORTS IN RESET
  int quiet_errors = 0;

  always @(negedge clk) begin
    if (CHECK_QUIET && !rst_n && clk_edges >= 4 && core_quiet !== '0) begin
      if (quiet_errors < 10) begin
        $display("four_state: FAIL core_quiet %b after clk edge %0d of the core reset", core_quiet, clk_edges);
      end
      quiet_errors++;
    end
  end

  always @(negedge pclk) begin
    if (CHECK_QUIET && !presetn && pclk_edges >= 2 && apb_quiet !== '0) begin
      if (quiet_errors < 10) begin
        $display("four_state: FAIL apb_quiet %b after pclk edge %0d of the APB reset", apb_quiet, pclk_edges);
      end
      quiet_errors++;
    end
  end

  // CONTROL OUTPUTS AFTER RESET
  // Controls are sampled at every falling edge of either clock from the
  // release of the later reset. A qualified output counts only in samples
  // where its qualifier is high.
  bit idle = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  time first_unknown [CONTROLS];
  int qualified_samples [QUALIFIED];
  int qualified_unknown [QUALIFIED];

  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $time;
        unknown[index]++;
      end
    end
    for (int index = 0; index < QUALIFIED; index++) begin
      if (qualifier[index] === 1'b1) begin
        qualified_samples[index]++;
        if ($isunknown(qualified[index])) qualified_unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) if (idle) sample();
  always @(negedge pclk) if (idle) sample();

  // TRAFFIC
  // Four events on channel 0 to slots that were never written, so their
  // SRAM words are still X: OPEN, RX with an ACK due, TX and ACKRX. Each
  // gives exactly one single-beat result. The cipher model returns each
  // mask eight cycles after its sample. Beats are not compared with the
  // model here, only held to be known.
  localparam int EVENTS = 4;

  function automatic logic [127:0] stimulus(int index);
    case (index)
      0: return {2'd3, 11'h005, 2'd0, 1'b0, 24'd0, 88'd0};
      1: return {2'd0, 11'h009, 2'd0, 1'b1, 32'd3, 80'd0};
      2: return {2'd1, 11'h005, 2'd2, 1'b0, 16'd100, 14'd4, 1'b0, 81'd0};
      default: return {2'd2, 11'h005, 2'd2, 1'b0, 32'd0, 16'd100, 16'd0, 48'd0};
    endcase
  endfunction

  bit traffic_on = 1'b0;
  int beats = 0;
  int results = 0;
  int beat_errors = 0;
  int events_sent = 0;
  logic [7:0] mask_queue [64];
  int mask_due [64];
  int mask_head = 0;
  int mask_tail = 0;

  // Icarus gives wrong answers for $isunknown of a variable part-select of
  // a port net, so each channel's beat is copied whole before the test.
  logic [131:0] beat_bits [2];

  assign beat_bits[0] = {beat_last[0], beat_content[130:0]};
  assign beat_bits[1] = {beat_last[1], beat_content[261:131]};

  always @(posedge clk) begin
    if (traffic_on) begin
      for (int channel = 0; channel < 2; channel++) begin
        logic [131:0] beat;
        beat = beat_bits[channel];
        if (beat_valid[channel] === 1'b1) begin
          beats++;
          if ((^beat) === 1'bx) begin
            if (beat_errors < 10) begin
              $display("four_state: FAIL result beat on channel %0d at %0t ps has unknown bits: last %b kind %b data %h",
                       channel, $time, beat_last[channel], beat_content[131*channel+128 +: 3],
                       beat_content[131*channel +: 128]);
            end
            beat_errors++;
          end
          if (beat_last[channel] === 1'b1) results++;
        end
      end
      if (sample_valid === 1'b1) begin
        if ($isunknown(sample_tag)) begin
          $display("four_state: FAIL sample tag unknown at %0t ps", $time);
          beat_errors++;
        end
        mask_queue[mask_tail % 64] = sample_tag;
        mask_due[mask_tail % 64] = clk_edges + 8;
        mask_tail++;
      end
    end
  end

  always @(negedge clk) begin
    mask_valid <= 1'b0;
    mask_tag <= 'x;
    if (mask_head != mask_tail && clk_edges >= mask_due[mask_head % 64]) begin
      mask_valid <= 1'b1;
      mask_tag <= mask_queue[mask_head % 64];
      mask_head++;
    end
  end

  task automatic send_events();
    for (int index = 0; index < EVENTS; index++) begin
      @(negedge clk);
      event_valid = 1'b1;
      event_data = stimulus(index);
      @(posedge clk);
      while (event_ready !== 1'b1) @(posedge clk);
      events_sent++;
      @(negedge clk);
      event_valid = 1'b0;
      event_data = 'x;
      repeat (4) @(negedge clk);
    end
  endtask

  initial begin
    int failed;
    for (int index = 0; index < CONTROLS; index++) unknown[index] = 0;
    for (int index = 0; index < QUALIFIED; index++) begin
      qualified_samples[index] = 0;
      qualified_unknown[index] = 0;
    end
    wait (rst_n && presetn);
    idle = 1'b1;
    $display("four_state: core reset released after %0d clk edges, APB reset after %0d pclk edges at %0t ps",
             core_release_edge, apb_release_edge, $time);
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    if (TRAFFIC) begin
      traffic_on = 1'b1;
      fork
        send_events();
        repeat (400) @(posedge clk);
      join_any
      disable fork;
      repeat (100) @(posedge clk);
      traffic_on = 1'b0;
    end
    idle = 1'b0;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("four_state: control %0d unknown in %0d of %0d samples, first at %0t ps, last value %b", index,
                 unknown[index], samples, first_unknown[index], control[index]);
        failed++;
      end else begin
        $display("four_state: control %0d known in %0d samples, last value %b", index, samples, control[index]);
      end
    end
    for (int index = 0; index < QUALIFIED; index++) begin
      $display("four_state: qualified %0d unknown in %0d of %0d samples with its qualifier high, last value %b",
               index, qualified_unknown[index], qualified_samples[index], qualified[index]);
      if (qualified_unknown[index] != 0) failed++;
    end
    if (TRAFFIC) begin
      $display("four_state: traffic %0d of %0d events accepted, %0d beats, %0d results, %0d beats with unknown bits",
               events_sent, EVENTS, beats, results, beat_errors);
      if (events_sent != EVENTS || results != EVENTS || beat_errors != 0) failed++;
    end
    if (failed == 0 && quiet_errors == 0) begin
      $display("four_state: PASS %0d controls known for %0d pclk cycles after reset", CONTROLS, IDLE_PCLK_CYCLES);
    end else begin
      $display("four_state: FAIL %0d checks after reset, %0d quiet errors in reset", failed, quiet_errors);
    end
    $finish;
  end

endmodule
