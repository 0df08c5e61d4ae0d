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

  localparam int ENTRIES = 22;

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

  // FREE ENTRY SEARCH
  // A new TX takes the lowest free entry as a one-hot vector, from a prefix OR tree whose levels are
  // kept. Without the keep, synthesis folds such a tree and the wide muxes below into long ripple
  // chains, which its own delay target allows but placement does not.
  localparam int LEVELS = $clog2(ENTRIES);
  localparam int GROUP = 4;                // entries in each kept part of a mux
  localparam int PARTS = (ENTRIES + GROUP - 1) / GROUP;

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_wait;
  logic [ENTRIES-1:0] mask_select;
  logic [ENTRIES-1:0] alloc_select;

  (* keep *)
  logic [ENTRIES-1:0] below [LEVELS+1];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      is_free[i] = state[i] == FREE;
      is_wait[i] = state[i] == WAIT;
      mask_select[i] = mask_entry_q == 5'(i);
    end
  end

  assign below[0] = {is_free[ENTRIES-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign below[level+1] = below[level] | (below[level] << (1 << level));
  end

  assign alloc_select = is_free & ~below[LEVELS];

  // Entry index for the tag, two levels deep as well
  logic [4:0] alloc_index;

  (* keep *)
  logic [4:0] alloc_index_part [PARTS];

  always_comb begin
    alloc_index = '0;
    for (int part = 0; part < PARTS; part++) begin
      alloc_index_part[part] = '0;
      for (int j = 0; j < GROUP && GROUP*part + j < ENTRIES; j++) begin
        alloc_index_part[part] = alloc_index_part[part]
                                 | (alloc_select[GROUP*part + j] ? 5'(GROUP*part + j) : 5'd0);
      end
      alloc_index = alloc_index | alloc_index_part[part];
    end
  end

  // ENTRY ORDER
  // Entries waiting for the sample register, and masked entries waiting for the result queue, are
  // each served in the order in which they entered that state. Each order is a ring of entry indices
  // behind a head register, so the header muxes start from flops. The ring holds at most ENTRIES - 1
  // indices in ENTRIES slots, so it is empty exactly when its pointers are equal. The slot at the write pointer takes
  // the incoming index in every cycle, pushed or not, so that the late push decision reaches only the
  // write pointer and the head's valid bit.
  localparam int ORDERS = 2;               // sample, masked

  logic [ORDERS-1:0]  order_push;
  logic [ORDERS-1:0]  order_pop;
  logic [4:0]         order_entry [ORDERS];
  logic [ORDERS-1:0]  head_valid;
  logic [4:0]         head_index [ORDERS];
  logic [ENTRIES-1:0] head_select [ORDERS];

  for (genvar order = 0; order < ORDERS; order++) begin : g_order
    logic [4:0]         ring [ENTRIES];
    logic [4:0]         read_slot;
    logic [4:0]         write_slot;
    logic               ring_any;
    logic               to_ring;
    logic               head_load;
    logic               valid_q;
    logic [4:0]         index_q;
    logic [ENTRIES-1:0] select;

    assign ring_any = read_slot != write_slot;
    assign to_ring = order_push[order] && valid_q && (!order_pop[order] || ring_any);
    assign head_load = order_pop[order] || !valid_q;

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (write_slot == 5'(slot)) begin
          ring[slot] <= order_entry[order];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_slot <= '0;
        write_slot <= '0;
        valid_q <= 1'b0;
      end else begin
        if (order_pop[order] && ring_any) begin
          read_slot <= read_slot == 5'(ENTRIES - 1) ? 5'd0 : read_slot + 5'd1;
        end
        if (to_ring) begin
          write_slot <= write_slot == 5'(ENTRIES - 1) ? 5'd0 : write_slot + 5'd1;
        end
        if (head_load) begin
          valid_q <= ring_any || order_push[order];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        index_q <= ring_any ? ring[read_slot] : order_entry[order];
      end
    end

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        select[i] = index_q == 5'(i);
      end
    end

    assign head_valid[order] = valid_q;
    assign head_index[order] = index_q;
    assign head_select[order] = select;
  end

  // SAMPLE REGISTER
  // The grant comes back through a port register, so a sample is known to be taken one cycle after
  // its bus slot. The bus never grants an engine in two consecutive slots.
  logic sample_from_table;
  logic sample_from_txp;

  assign known_taken = grant_q && presented;
  assign sample_free = !smp_valid || known_taken;
  assign sample_from_table = sample_free && head_valid[0];
  assign sample_from_txp = sample_free && !head_valid[0] && txp_valid;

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

  // SAMPLE ORDER
  assign order_push[0] = txp_valid && !sample_from_txp;
  assign order_pop[0] = sample_from_table;
  assign order_entry[0] = alloc_index;

  // SAMPLE CANDIDATES
  // The header of the sample head is read a cycle ahead, and the beat of an entry that starts to wait
  // in that cycle is held beside it. The register never loads in two consecutive cycles, so when it
  // loads, the head is the entry read a cycle ago, or the entry just entered if the order was empty.
  // The wide header mux then ends in flops next to the entries instead of at the port register.
  logic [127:0]       sample_header;
  logic               candidate_valid;
  logic [127:0]       candidate_header;
  logic [127:0]       entered_header;
  logic               use_entered;

  (* keep *)
  logic [127:0] sample_part [PARTS];

  always_comb begin
    sample_header = '0;
    for (int part = 0; part < PARTS; part++) begin
      sample_part[part] = '0;
      for (int j = 0; j < GROUP && GROUP*part + j < ENTRIES; j++) begin
        sample_part[part] = sample_part[part]
                            | (head_select[0][GROUP*part + j] ? header[GROUP*part + j] : 128'd0);
      end
      sample_header = sample_header | sample_part[part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= head_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    candidate_header <= sample_header;
    entered_header <= txp_beat;
  end

  assign use_entered = !candidate_valid;

  always_ff @(posedge clk) begin
    if (sample_from_table) begin
      smp_data <= use_entered ? entered_header : candidate_header;
      smp_tag <= head_index[0];
    end else if (sample_from_txp) begin
      smp_data <= txp_beat;
      smp_tag <= alloc_index;
    end
  end

  // MASK CHECK
  // A tag of ENTRIES or more selects no entry, so it is never pending.
  logic in_sample_register;
  logic waiting;
  logic pending;
  logic mask_pending;

  (* keep *)
  logic [PARTS-1:0] waiting_part;

  always_comb begin
    waiting = 1'b0;
    for (int part = 0; part < PARTS; part++) begin
      waiting_part[part] = 1'b0;
      for (int j = 0; j < GROUP && GROUP*part + j < ENTRIES; j++) begin
        waiting_part[part] = waiting_part[part] || (mask_select[GROUP*part + j] && is_wait[GROUP*part + j]);
      end
      waiting = waiting || waiting_part[part];
    end
  end

  assign in_sample_register = smp_valid && !known_taken && smp_tag == mask_entry_q;
  assign pending = waiting && !in_sample_register;
  assign mask_pending = mask_valid_q && pending;

  // A mask goes straight to the result queue only when no older masked entry waits.
  assign direct_valid = mask_pending && !head_valid[1];
  assign wait_valid = head_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_mask_drop <= 1'b0;
    end else begin
      sts_mask_drop <= mask_valid_q && !pending;
    end
  end

  // ENTRY STATES
  logic store_mask;

  assign store_mask = mask_pending && !direct_take;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        state[i] <= FREE;
      end else begin
        if (txp_valid && alloc_select[i]) begin
          state[i] <= sample_from_txp ? WAIT : SAMPLE;
        end else if (sample_from_table && head_select[0][i]) begin
          state[i] <= WAIT;
        end else if (mask_pending && mask_select[i]) begin
          state[i] <= direct_take ? FREE : MASKED;
        end else if (wait_take && head_select[1][i]) begin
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

  // MASKED ORDER
  assign order_push[1] = store_mask;
  assign order_pop[1] = wait_take;
  assign order_entry[1] = mask_entry_q;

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

  // While a masked entry waits, the muxes read the masked head, and an arriving mask is stored behind it.
  assign plain_select = head_valid[1] ? head_select[1] : mask_select;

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
      for (int j = 0; j < GROUP && GROUP*part + j < ENTRIES; j++) begin
        plain_part[part] = plain_part[part]
                           | (plain_select[GROUP*part + j] ? header[GROUP*part + j] : 128'd0);
        wait_mask_part[part] = wait_mask_part[part]
                               | (head_select[1][GROUP*part + j] ? mask[GROUP*part + j] : 40'd0);
      end
      plain = plain | plain_part[part];
      wait_mask = wait_mask | wait_mask_part[part];
    end
  end

  assign read_mask = head_valid[1] ? wait_mask : mask_data_q;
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
