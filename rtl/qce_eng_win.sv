// Received window update for one event, compared in the select cycle and applied in the update cycle.
module qce_eng_win (
  input  logic         clk,

  input  logic         load,              // the event moves to the update cycle
  input  logic         rx,                // the event is a received packet
  input  logic         rx_valid_old,
  input  logic [31:0]  rx_largest_old,
  input  logic [31:0]  pn,
  input  logic [24:0]  pn_high_below,     // {1'b0, pn[31:8]} - 1
  input  logic [24:0]  pn_high_above,     // {1'b0, pn[31:8]} + 1
  input  logic         withhold,

  input  logic [255:0] window_old,        // ring, bit pn[7:0], loaded with the event
  output logic [255:0] window_new,
  output logic [31:0]  rx_largest_new,
  output logic         window_filled      // the new window holds a set bit
);

  localparam int BANKS = 4;

  // BYTE COMPARE
  // The select cycle compares pn with rx_largest byte by byte and checks the high 24 bits for a
  // difference of one either way. The update cycle joins these flags, so no carry chain crosses
  // the SRAM output or the register between the two cycles.
  logic [3:0] byte_greater;
  logic [3:0] byte_equal;
  logic       high_next;                  // pn[31:8] = rx_largest[31:8] + 1
  logic       high_previous;              // pn[31:8] = rx_largest[31:8] - 1

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_greater[b] = pn[8*b +: 8] > rx_largest_old[8*b +: 8];
      byte_equal[b] = pn[8*b +: 8] == rx_largest_old[8*b +: 8];
    end
  end

  assign high_next = pn_high_below == {1'b0, rx_largest_old[31:8]};
  assign high_previous = pn_high_above == {1'b0, rx_largest_old[31:8]};

  // RING POSITION DECODE
  // Positions are split into a high and a low nibble, so each decoded line drives 16 bits.
  logic [15:0] largest_high_greater;      // nibble above rx_largest[7:4]
  logic [15:0] largest_high_equal;
  logic [15:0] largest_low_greater;
  logic [15:0] pn_high_less;              // nibble below pn[7:4]
  logic [15:0] pn_high_equal;
  logic [15:0] pn_low_at_most;
  logic [15:0] pn_low_equal;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      largest_high_greater[n] = 4'(n) > rx_largest_old[7:4];
      largest_high_equal[n] = 4'(n) == rx_largest_old[7:4];
      largest_low_greater[n] = 4'(n) > rx_largest_old[3:0];
      pn_high_less[n] = 4'(n) < pn[7:4];
      pn_high_equal[n] = 4'(n) == pn[7:4];
      pn_low_at_most[n] = 4'(n) <= pn[3:0];
      pn_low_equal[n] = 4'(n) == pn[3:0];
    end
  end

  // SELECT CYCLE REGISTERS
  // High nibble lines serve one bank each. Low nibble lines serve every bank, so each bank has
  // its own copy, kept apart from the others.
  logic [15:0]            above_high;
  logic [15:0]            at_high;
  logic [15:0]            below_pn_high;
  logic [15:0]            at_pn_high;
  logic [BANKS-1:0][15:0] above_low;
  logic [BANKS-1:0][15:0] up_to_pn_low;
  logic [BANKS-1:0][15:0] at_pn_low;
  logic [31:0]            largest_held;
  logic [31:0]            pn_held;

  always_ff @(posedge clk) begin
    if (load) begin
      above_high <= largest_high_greater;
      at_high <= largest_high_equal;
      below_pn_high <= pn_high_less;
      at_pn_high <= pn_high_equal;
      largest_held <= rx_largest_old;
      pn_held <= pn;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_low
    (* keep *)
    always_ff @(posedge clk) begin
      if (load) begin
        above_low[bank] <= largest_low_greater;
        up_to_pn_low[bank] <= pn_low_at_most;
        at_pn_low[bank] <= pn_low_equal;
      end
    end
  end

  // Each bank, and the occupancy logic, has its own copy of the compare flags, so no control
  // net spans the whole window. The keep attribute stops synthesis from merging the copies.
  logic [BANKS:0]      copy_rx;
  logic [BANKS:0]      copy_valid;
  logic [BANKS:0]      copy_withhold;
  logic [BANKS:0][3:0] copy_greater;
  logic [BANKS:0][3:0] copy_equal;
  logic [BANKS:0]      copy_next;
  logic [BANKS:0]      copy_previous;
  logic [BANKS:0]      copy_wrap;         // pn[7:0] below rx_largest[7:0]

  for (genvar copy = 0; copy <= BANKS; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (load) begin
        copy_rx[copy] <= rx;
        copy_valid[copy] <= rx_valid_old;
        copy_withhold[copy] <= withhold;
        copy_greater[copy] <= byte_greater;
        copy_equal[copy] <= byte_equal;
        copy_next[copy] <= high_next;
        copy_previous[copy] <= high_previous;
        copy_wrap[copy] <= !byte_greater[0] && !byte_equal[0];
      end
    end
  end

  // UPDATE CONTROLS
  logic [BANKS:0] newer;
  logic [BANKS:0] keep_old;               // old bits stay, apart from the slide
  logic [BANKS:0] slide;                  // ring positions above the old largest up to pn clear
  logic [BANKS:0] set_pn;
  logic [BANKS:0] wrap;

  for (genvar copy = 0; copy <= BANKS; copy++) begin : g_control
    logic high_equal;
    logic high_greater;
    logic far;
    logic too_old;

    assign high_equal = &copy_equal[copy][3:1];
    assign high_greater = copy_greater[copy][3]
                          || (copy_equal[copy][3] && copy_greater[copy][2])
                          || (copy_equal[copy][3] && copy_equal[copy][2] && copy_greater[copy][1]);
    assign newer[copy] = copy_valid[copy] && (high_greater || (high_equal && copy_greater[copy][0]));
    assign far = high_greater && (!copy_next[copy] || copy_greater[copy][0] || copy_equal[copy][0]);
    assign too_old = copy_valid[copy] && !high_greater && !high_equal
                     && (!copy_previous[copy] || !copy_greater[copy][0]);
    assign wrap[copy] = copy_wrap[copy];

    assign keep_old[copy] = !copy_rx[copy] || (copy_valid[copy] && !newer[copy]);
    assign slide[copy] = copy_rx[copy] && newer[copy] && !far;
    assign set_pn[copy] = copy_rx[copy] && !copy_withhold[copy] && !too_old;
  end

  assign rx_largest_new = (!copy_valid[BANKS] || newer[BANKS]) ? pn_held : largest_held;

  // SLIDE AND SET
  logic [255:0] slide_kept;               // old bits outside the slide range

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
      localparam int POSITION = 64 * bank + bit_index;
      localparam int HIGH = POSITION / 16;
      localparam int LOW = POSITION % 16;
      logic above_largest;
      logic up_to_pn;
      logic in_range;

      assign above_largest = above_high[HIGH] || (at_high[HIGH] && above_low[bank][LOW]);
      assign up_to_pn = below_pn_high[HIGH] || (at_pn_high[HIGH] && up_to_pn_low[bank][LOW]);
      assign in_range = wrap[bank] ? (above_largest || up_to_pn) : (above_largest && up_to_pn);
      assign slide_kept[POSITION] = window_old[POSITION] && !in_range;
      assign window_new[POSITION] = (keep_old[bank] && window_old[POSITION])
                                    || (slide[bank] && slide_kept[POSITION])
                                    || (set_pn[bank] && at_pn_high[HIGH] && at_pn_low[bank][LOW]);
    end
  end

  // OCCUPANCY
  // Both wide ORs run beside the slide, and the controls only pick one of them.
  assign window_filled = set_pn[BANKS] || (keep_old[BANKS] && (|window_old))
                         || (slide[BANKS] && (|slide_kept));

endmodule
