// Received window update for one packet: slide, bit set and occupancy.
module qce_eng_win (
  input  logic [255:0] window_old,       // ring, bit pn[7:0]
  input  logic         rx_valid_old,
  input  logic [31:0]  rx_largest_old,
  input  logic [31:0]  pn,
  input  logic         withhold,
  output logic [255:0] window_new,
  output logic [31:0]  rx_largest_new,
  output logic         window_filled      // the new window holds a set bit
);

  logic [32:0]  difference;
  logic         newer;
  logic         far;
  logic         too_old;
  logic         wrap;
  logic [255:0] above_largest;
  logic [255:0] up_to_pn;
  logic [255:0] pn_bit;
  logic [255:0] slide_range;
  logic [255:0] kept;
  logic         set_bit;

  // POSITION AGAINST RX_LARGEST
  assign difference = {1'b0, pn} - {1'b0, rx_largest_old};
  assign newer = rx_valid_old && !difference[32] && (difference[31:0] != '0);
  assign far = difference[31:8] != '0;
  assign too_old = rx_valid_old && difference[32]
                   && !(difference[31:8] == 24'hFFFFFF && difference[7:0] != '0);
  assign wrap = pn[7:0] < rx_largest_old[7:0];

  // RING RANGE ABOVE THE OLD LARGEST
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      above_largest[i] = 8'(i) > rx_largest_old[7:0];
      up_to_pn[i] = 8'(i) <= pn[7:0];
      pn_bit[i] = 8'(i) == pn[7:0];
    end
  end

  assign slide_range = wrap ? (above_largest | up_to_pn) : (above_largest & up_to_pn);

  // SLIDE AND SET
  always_comb begin
    if (!rx_valid_old || (newer && far)) kept = '0;
    else if (newer) kept = window_old & ~slide_range;
    else kept = window_old;
  end

  assign set_bit = !withhold && !too_old;
  assign window_new = kept | (set_bit ? pn_bit : '0);
  assign window_filled = set_bit || (|kept);
  assign rx_largest_new = (!rx_valid_old || newer) ? pn : rx_largest_old;

endmodule
