// Transmit unit: pending headers, header samples toward the cipher and header protection with the returned masks.
module qce_eng_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tx_taken,
  input  logic         txp_valid,
  input  logic [127:0] txp_beat,
  output logic [4:0]   tx_free,

  output logic         smp_request,
  input  logic         smp_grant,
  output logic         smp_valid,
  output logic [127:0] smp_data,
  output logic [4:0]   smp_tag,

  input  logic         msk_valid,
  input  logic [39:0]  msk_data,
  input  logic [4:0]   msk_entry,

  output logic         mask_seen,
  output logic         direct_valid,
  input  logic         direct_take,
  output logic         wait_valid,
  input  logic         wait_take,
  output logic [127:0] masked_beat,

  output logic         sts_mask_drop,
  output logic         idle
);

  localparam int ENTRIES = 20;

  typedef enum logic [1:0] {
    FREE   = 2'd0,
    SAMPLE = 2'd1,                         // waiting for the sample register
    WAIT   = 2'd2,                         // sample out, mask not yet back
    MASKED = 2'd3                          // masked, waiting for the result queue
  } entry_state_t;

  entry_state_t state [ENTRIES];
  logic [127:0] header [ENTRIES];
  logic [39:0]  mask [ENTRIES];
  logic [4:0]   free_count;

  logic         mask_valid_q;
  logic [39:0]  mask_data_q;
  logic [4:0]   mask_entry_q;

  logic         grant_q;
  logic         presented;
  logic         known_taken;
  logic         sample_free;

  // MASK REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= msk_valid;
    end
    mask_data_q <= msk_data;
    mask_entry_q <= msk_entry;
  end

  assign mask_seen = mask_valid_q;

  // ENTRY SEARCH
  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_sample;
  logic [ENTRIES-1:0] is_masked;
  logic [4:0]         alloc_index;
  logic [4:0]         sample_index;
  logic [4:0]         wait_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = state[i] == FREE;
      is_sample[i] = state[i] == SAMPLE;
      is_masked[i] = state[i] == MASKED;
    end
  end

  always_comb begin
    alloc_index = '0;
    sample_index = '0;
    wait_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (is_free[i]) alloc_index = 5'(i);
      if (is_sample[i]) sample_index = 5'(i);
      if (is_masked[i]) wait_index = 5'(i);
    end
  end

  // SAMPLE REGISTER
  // The grant comes back through a port register, so a sample is known to be taken one cycle after
  // its bus slot. The bus never grants an engine in two consecutive slots.
  logic sample_from_table;
  logic sample_from_txp;

  assign known_taken = grant_q && presented;
  assign sample_free = !smp_valid || known_taken;
  assign sample_from_table = sample_free && (|is_sample);
  assign sample_from_txp = sample_free && !(|is_sample) && txp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      presented <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      if (sample_free) begin
        smp_valid <= sample_from_table || sample_from_txp;
      end
      presented <= smp_valid;
      grant_q <= smp_grant;
    end
  end

  // SAMPLE REQUESTS
  // A request is sent ahead for every TX the pipeline takes, timed so that its slot meets the sample
  // of an idle pipeline. A slot that finds no sample (a blocked TX, or a pipeline stall) is made good
  // by comparing the requests still open with the samples not yet taken.
  logic       ahead_1;
  logic       ahead_2;
  logic       ahead_3;
  logic [4:0] open_requests;
  logic [4:0] untaken;
  logic [4:0] open_next;
  logic [4:0] untaken_next;

  assign open_next = open_requests + 5'(smp_request) - 5'(grant_q);
  assign untaken_next = untaken + 5'(txp_valid) - 5'(known_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_1 <= 1'b0;
      ahead_2 <= 1'b0;
      ahead_3 <= 1'b0;
      smp_request <= 1'b0;
      open_requests <= '0;
      untaken <= '0;
    end else begin
      ahead_1 <= tx_taken;
      ahead_2 <= ahead_1;
      ahead_3 <= ahead_2;
      smp_request <= ahead_3 || untaken_next > open_next;
      open_requests <= open_next;
      untaken <= untaken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_from_table) begin
      smp_data <= header[sample_index];
      smp_tag <= sample_index;
    end else if (sample_from_txp) begin
      smp_data <= txp_beat;
      smp_tag <= alloc_index;
    end
  end

  // MASK CHECK
  logic in_range;
  logic in_sample_register;
  logic pending;

  assign in_range = mask_entry_q < 5'(ENTRIES);
  assign in_sample_register = smp_valid && !known_taken && smp_tag == mask_entry_q;
  assign pending = in_range && state[mask_entry_q] == WAIT && !in_sample_register;
  assign direct_valid = mask_valid_q && pending;
  assign wait_valid = !mask_valid_q && (|is_masked);

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_mask_drop <= 1'b0;
    end else begin
      sts_mask_drop <= mask_valid_q && !pending;
    end
  end

  // ENTRY STATES
  logic store_mask;

  assign store_mask = direct_valid && !direct_take;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        state[i] <= FREE;
      end else begin
        if (txp_valid && alloc_index == 5'(i)) begin
          state[i] <= sample_from_txp ? WAIT : SAMPLE;
        end else if (sample_from_table && sample_index == 5'(i)) begin
          state[i] <= WAIT;
        end else if (direct_valid && mask_entry_q == 5'(i)) begin
          state[i] <= direct_take ? FREE : MASKED;
        end else if (wait_take && wait_index == 5'(i)) begin
          state[i] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 5'(ENTRIES);
    end else begin
      free_count <= free_count - 5'(txp_valid) + 5'(direct_take) + 5'(wait_take);
    end
  end

  // An entry freed in this cycle can already be promised, since its next sample is at least three
  // cycles away.
  assign tx_free = free_count + 5'(direct_take) + 5'(wait_take);

  // HEADER AND MASK STORAGE
  // Every entry is cleared in reset, so the reset is ORed into each gate enable.
  logic [127:0] header_in;
  logic [39:0]  mask_in;

  assign header_in = rst ? '0 : txp_beat;
  assign mask_in = rst ? '0 : mask_data_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         header_clk;
    logic         mask_clk;
    logic [127:0] header_q;
    logic [39:0]  mask_q;

    qce_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (rst || (txp_valid && alloc_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    qce_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (rst || (store_mask && mask_entry_q == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= header_in;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= mask_in;
    end

    assign header[i] = header_q;
    assign mask[i] = mask_q;
  end

  // HEADER PROTECTION
  // The first byte keeps its form bits, and only the packet number's own bytes take mask bytes.
  logic [127:0] plain;
  logic [39:0]  read_mask;
  logic         short_header;
  logic [1:0]   pn_length;

  assign plain = header[mask_valid_q ? mask_entry_q : wait_index];
  assign read_mask = mask_valid_q ? mask_data_q : mask[wait_index];
  assign short_header = plain[116:115] == 2'd2;
  assign pn_length = plain[114:113];

  always_comb begin
    masked_beat = plain;
    masked_beat[112:105] = plain[112:105] ^ (read_mask[39:32] & (short_header ? 8'h1F : 8'h0F));
    masked_beat[104:97] = plain[104:97] ^ read_mask[31:24];
    if (pn_length >= 2'd1) masked_beat[96:89] = plain[96:89] ^ read_mask[23:16];
    if (pn_length >= 2'd2) masked_beat[88:81] = plain[88:81] ^ read_mask[15:8];
    if (pn_length == 2'd3) masked_beat[80:73] = plain[80:73] ^ read_mask[7:0];
  end

  assign idle = free_count == 5'(ENTRIES) && !mask_valid_q;

endmodule
