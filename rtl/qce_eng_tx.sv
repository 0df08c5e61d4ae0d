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
  // Each search picks the lowest entry in its state as a one-hot vector, from a prefix OR tree whose
  // levels are kept. Without the keep, synthesis folds such trees and the wide muxes below into
  // 20-stage ripple chains, which its own delay target allows but placement does not.
  localparam int LEVELS = $clog2(ENTRIES);
  localparam int GROUP = 4;                // entries in each kept part of a mux
  localparam int PARTS = ENTRIES / GROUP;

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_sample;
  logic [ENTRIES-1:0] is_masked;
  logic [ENTRIES-1:0] is_wait;
  logic [ENTRIES-1:0] sample_waiting;      // copy of state == SAMPLE for the sample search
  logic [ENTRIES-1:0] mask_select;
  logic [ENTRIES-1:0] search_set [3];      // free, sample, masked
  logic [ENTRIES-1:0] search_first [3];
  logic [2:0]         search_any;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] sample_select;
  logic [ENTRIES-1:0] wait_select;
  logic               any_sample;
  logic               any_masked;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = state[i] == FREE;
      is_sample[i] = sample_waiting[i];
      is_masked[i] = state[i] == MASKED;
      is_wait[i] = state[i] == WAIT;
      mask_select[i] = mask_entry_q == 5'(i);
    end
  end

  assign search_set[0] = is_free;
  assign search_set[1] = is_sample;
  assign search_set[2] = is_masked;

  for (genvar search = 0; search < 3; search++) begin : g_search
    (* keep *)
    logic [ENTRIES-1:0] below [LEVELS+1];

    assign below[0] = {search_set[search][ENTRIES-2:0], 1'b0};

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      assign below[level+1] = below[level] | (below[level] << (1 << level));
    end

    assign search_first[search] = search_set[search] & ~below[LEVELS];
    assign search_any[search] = search_set[search][ENTRIES-1] || below[LEVELS][ENTRIES-1];
  end

  assign alloc_select = search_first[0];
  assign sample_select = search_first[1];
  assign wait_select = search_first[2];
  assign any_sample = search_any[1];
  assign any_masked = search_any[2];

  // Entry indices for the tag, two levels deep as well
  logic [4:0] alloc_index;
  logic [4:0] sample_index;

  (* keep *)
  logic [4:0] alloc_index_part [PARTS];
  (* keep *)
  logic [4:0] sample_index_part [PARTS];

  always_comb begin
    alloc_index = '0;
    sample_index = '0;
    for (int part = 0; part < PARTS; part++) begin
      alloc_index_part[part] = '0;
      sample_index_part[part] = '0;
      for (int j = 0; j < GROUP; j++) begin
        alloc_index_part[part] = alloc_index_part[part]
                                 | (alloc_select[GROUP*part + j] ? 5'(GROUP*part + j) : 5'd0);
        sample_index_part[part] = sample_index_part[part]
                                  | (sample_select[GROUP*part + j] ? 5'(GROUP*part + j) : 5'd0);
      end
      alloc_index = alloc_index | alloc_index_part[part];
      sample_index = sample_index | sample_index_part[part];
    end
  end

  // SAMPLE REGISTER
  // The grant comes back through a port register, so a sample is known to be taken one cycle after
  // its bus slot. The bus never grants an engine in two consecutive slots.
  logic sample_from_table;
  logic sample_from_txp;
  logic table_waiting;

  assign known_taken = grant_q && presented;
  assign sample_free = !smp_valid || known_taken;
  assign sample_from_table = sample_free && table_waiting;
  assign sample_from_txp = sample_free && !table_waiting && txp_valid;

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

  // SAMPLE CANDIDATES
  // The lowest entry waiting for the sample register is looked up a cycle ahead from the state, and
  // an entry that starts to wait in that cycle is held beside it. The register never loads in two
  // consecutive cycles, so when it loads, the lower of the two is exactly the lowest waiting entry.
  // The 20-way header mux then ends in flops next to the entries instead of at the port register.
  logic [127:0]       sample_header;
  logic               candidate_valid;
  logic [ENTRIES-1:0] candidate_select;
  logic [4:0]         candidate_index;
  logic [127:0]       candidate_header;
  logic               entered_valid;
  logic [ENTRIES-1:0] entered_select;
  logic [4:0]         entered_index;
  logic [127:0]       entered_header;
  logic               use_entered;
  logic [ENTRIES-1:0] sample_pick;

  (* keep *)
  logic [127:0] sample_part [PARTS];

  always_comb begin
    sample_header = '0;
    for (int part = 0; part < PARTS; part++) begin
      sample_part[part] = '0;
      for (int j = 0; j < GROUP; j++) begin
        sample_part[part] = sample_part[part]
                            | (sample_select[GROUP*part + j] ? header[GROUP*part + j] : 128'd0);
      end
      sample_header = sample_header | sample_part[part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      entered_valid <= 1'b0;
    end else begin
      candidate_valid <= any_sample;
      entered_valid <= txp_valid && !sample_from_txp;
    end
  end

  always_ff @(posedge clk) begin
    candidate_select <= sample_select;
    candidate_index <= sample_index;
    candidate_header <= sample_header;
    entered_select <= alloc_select;
    entered_index <= alloc_index;
    entered_header <= txp_beat;
  end

  assign table_waiting = candidate_valid || entered_valid;
  assign use_entered = entered_valid && (!candidate_valid || entered_index < candidate_index);
  assign sample_pick = use_entered ? entered_select : candidate_select;

  always_ff @(posedge clk) begin
    if (sample_from_table) begin
      smp_data <= use_entered ? entered_header : candidate_header;
      smp_tag <= use_entered ? entered_index : candidate_index;
    end else if (sample_from_txp) begin
      smp_data <= txp_beat;
      smp_tag <= alloc_index;
    end
  end

  // MASK CHECK
  // A tag of 20 or more selects no entry, so it is never pending.
  logic in_sample_register;
  logic waiting;
  logic pending;

  (* keep *)
  logic [PARTS-1:0] waiting_part;

  always_comb begin
    waiting = 1'b0;
    for (int part = 0; part < PARTS; part++) begin
      waiting_part[part] = |(mask_select[GROUP*part +: GROUP] & is_wait[GROUP*part +: GROUP]);
      waiting = waiting || waiting_part[part];
    end
  end

  assign in_sample_register = smp_valid && !known_taken && smp_tag == mask_entry_q;
  assign pending = waiting && !in_sample_register;
  assign direct_valid = mask_valid_q && pending;
  assign wait_valid = !mask_valid_q && any_masked;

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
        if (txp_valid && alloc_select[i]) begin
          state[i] <= sample_from_txp ? WAIT : SAMPLE;
        end else if (sample_from_table && sample_pick[i]) begin
          state[i] <= WAIT;
        end else if (direct_valid && mask_select[i]) begin
          state[i] <= direct_take ? FREE : MASKED;
        end else if (wait_take && wait_select[i]) begin
          state[i] <= FREE;
        end
      end
    end
  end

  // An entry leaves SAMPLE only by a load from the table, so the copy follows these two cases.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        sample_waiting[i] <= 1'b0;
      end else if (txp_valid && alloc_select[i]) begin
        sample_waiting[i] <= !sample_from_txp;
      end else if (sample_from_table && sample_pick[i]) begin
        sample_waiting[i] <= 1'b0;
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
      .enable    (rst || (txp_valid && alloc_select[i])),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    qce_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (rst || (store_mask && mask_select[i])),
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

  logic [ENTRIES-1:0] plain_select;
  logic [39:0]        wait_mask;

  assign plain_select = mask_valid_q ? mask_select : wait_select;

  (* keep *)
  logic [127:0] plain_part [PARTS];
  (* keep *)
  logic [39:0]  wait_mask_part [PARTS];

  always_comb begin
    plain = '0;
    wait_mask = '0;
    for (int part = 0; part < PARTS; part++) begin
      plain_part[part] = '0;
      wait_mask_part[part] = '0;
      for (int j = 0; j < GROUP; j++) begin
        plain_part[part] = plain_part[part]
                           | (plain_select[GROUP*part + j] ? header[GROUP*part + j] : 128'd0);
        wait_mask_part[part] = wait_mask_part[part]
                               | (wait_select[GROUP*part + j] ? mask[GROUP*part + j] : 40'd0);
      end
      plain = plain | plain_part[part];
      wait_mask = wait_mask | wait_mask_part[part];
    end
  end

  assign read_mask = mask_valid_q ? mask_data_q : wait_mask;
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
