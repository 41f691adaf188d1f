// ----------------------------------------------------------------------
// pwc_invq.sv: kill bus and ordered invalidation queue
// ----------------------------------------------------------------------

module pwc_invq
  import pwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_ports,
  input  logic                    rst_core,
  input  logic                    scan_en,
  input  logic [3:0]              kill_valid,
  input  bank_kill_t [3:0]        kill_entry,
  output logic [3:0]              kill_ready,
  output kill_event_t             kill,
  output logic                    flush,
  input  logic                    flush_req,
  output logic                    flush_done,
  input  logic                    reset_inv_req,
  output logic                    reset_inv_done,
  input  logic [SEQ_W-1:0]        cpl_created,
  input  logic [SEQ_W-1:0]        cpl_accepted,
  output logic                    tlb_inv_valid,
  input  logic                    tlb_inv_ready,
  output logic [91:0]             tlb_inv_data,
  output logic                    marker_valid,
  output logic [3:0]              marker_id,
  output logic [3:0]              marker_response,
  output logic [SEQ_W-1:0]        marker_count,
  output logic [SEQ_W-1:0]        inv_created,
  output logic [SEQ_W-1:0]        inv_accepted
);

  localparam int ADDR_W = 5;
  localparam int PTR_W  = ADDR_W + 1;

  // Take sources
  localparam logic [1:0] SRC_BANK  = 2'd0;
  localparam logic [1:0] SRC_FLUSH = 2'd1;
  localparam logic [1:0] SRC_RESET = 2'd2;

  // Queue pointers and occupancy
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] release_ptr;
  logic             release_step;
  logic [PTR_W-1:0] used;
  logic [PTR_W:0]   committed;
  logic             room;

  // Stage that writes the invalidations of the taken entry
  logic             stage_valid;
  logic [1:0]       stage_source;
  bank_kill_t       stage_entry;
  logic [WAYS-1:0]  stage_todo;
  logic             stage_first;
  logic [SEQ_W-1:0] stage_cpl;
  logic [2:0]       stage_left;
  logic [WAYS-1:0]  stage_pick;
  logic [1:0]       stage_way;
  logic [WAYS-1:0]  stage_rest;
  logic             stage_write;
  logic             stage_done;
  logic             stage_open;

  // Take
  logic             flush_taken;
  logic             reset_taken;
  logic             take_reset;
  logic             take_flush;
  logic [3:0]       bank_eligible;
  logic [3:0]       bank_grant;
  logic [1:0]       grant_bank;
  logic             take_bank;
  logic             take;
  logic [1:0]       last_bank;
  bank_kill_t       taken_entry;
  kill_event_t      taken_event;

  // Writes still owed by the stage, counted against the queue room
  always_comb begin
    stage_left = '0;
    for (int w = 0; w < WAYS; w++) begin
      stage_left = stage_left + 3'(stage_todo[w]);
    end
  end

  assign used      = write_ptr - read_ptr;
  assign committed = {1'b0, used} + {{(PTR_W - 2){1'b0}}, stage_left};

  // Room is judged one cycle ahead, which keeps the queue pointers off the
  // kill bus path. A take raises the committed count by at most WAYS in a
  // cycle, so a count of INVQ_DEPTH - 2 * WAYS now leaves WAYS entries free
  // for a take in the next cycle.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      room <= 1'b0;
    end else begin
      room <= (committed <= (PTR_W + 1)'(INVQ_DEPTH - 2 * WAYS));
    end
  end

  // Lowest way still to write
  always_comb begin
    stage_pick = '0;
    stage_way  = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (stage_todo[w]) begin
        stage_pick = '0;
        stage_pick[w] = 1'b1;
        stage_way  = 2'(w);
      end
    end
  end

  assign stage_rest  = stage_todo & ~stage_pick;
  assign stage_write = stage_valid && (stage_todo != '0);
  assign stage_done  = stage_valid && (stage_rest == '0);
  assign stage_open  = !stage_valid || stage_done;

  // Reset invalidation first, then the banks in turn. A flush waits for
  // every kill queue to empty, so that no kill made under the old bank map
  // is answered after the flush.
  assign take_reset    = stage_open && room && reset_inv_req && !reset_taken;
  assign take_flush    = stage_open && room && flush_req && !flush_taken && !take_reset && !(|kill_valid);
  assign bank_eligible = kill_valid & {BANKS{stage_open && room && !take_reset && !take_flush}};

  always_comb begin
    bank_grant = '0;
    grant_bank = '0;
    for (int step = BANKS; step >= 1; step--) begin
      if (bank_eligible[2'(last_bank + 2'(step))]) begin
        bank_grant                           = '0;
        bank_grant[2'(last_bank + 2'(step))] = 1'b1;
        grant_bank                           = 2'(last_bank + 2'(step));
      end
    end
  end

  assign take_bank   = |bank_grant;
  assign take        = take_reset || take_flush || take_bank;
  assign kill_ready  = bank_grant;
  assign taken_entry = kill_entry[grant_bank];

  always_ff @(posedge clk) begin
    if (rst_core) begin
      last_bank <= 2'd3;
    end else if (take_bank) begin
      last_bank <= grant_bank;
    end
  end

  // Kill event of the taken entry
  always_comb begin
    taken_event       = '0;
    taken_event.valid = take_flush || take_bank;
    taken_event.kind  = KILL_ALL;
    if (take_bank) begin
      taken_event.la = taken_entry.la;
      if (taken_entry.cause == CAUSE_SNOOP) begin
        taken_event.kind = (taken_entry.ways != '0 || taken_entry.msr_hit) ? KILL_LINE : KILL_MARKER;
      end else if (taken_entry.cause == CAUSE_REPLACE) begin
        taken_event.kind = KILL_COPY;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (taken_entry.ways[w]) begin
            taken_event.domain = taken_entry.copies[w].domain;
            taken_event.level  = taken_entry.copies[w].level;
          end
        end
      end else begin
        taken_event.la = '0;
      end
    end
  end

  // Kill bus and flush pulse
  always_ff @(posedge clk) begin
    if (rst_core) begin
      kill  <= '0;
      flush <= 1'b0;
    end else begin
      kill  <= taken_event;
      flush <= take_flush;
    end
  end

  // Stage entry
  logic stage_gclk;

  pwc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_entry  <= taken_entry;
    stage_source <= take_reset ? SRC_RESET : (take_flush ? SRC_FLUSH : SRC_BANK);
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      stage_valid <= 1'b0;
      stage_todo  <= '0;
      stage_first <= 1'b0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_first <= 1'b1;
      if (take_reset || take_flush || (taken_entry.cause != CAUSE_SNOOP && taken_entry.cause != CAUSE_REPLACE)) begin
        stage_todo <= 4'b0001;
      end else begin
        stage_todo <= taken_entry.ways;
      end
    end else begin
      stage_first <= 1'b0;
      stage_todo  <= stage_rest;
      if (stage_done) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // Completion count sampled in the kill bus cycle
  logic [SEQ_W-1:0] write_cpl;

  assign write_cpl = stage_first ? cpl_created : stage_cpl;

  always_ff @(posedge clk) begin
    if (stage_first) begin
      stage_cpl <= cpl_created;
    end
  end

  // Invalidation word
  logic        stage_global;
  logic [91:0] write_word;

  assign stage_global = (stage_source != SRC_BANK) || (stage_entry.cause != CAUSE_SNOOP && stage_entry.cause != CAUSE_REPLACE);

  always_comb begin
    write_word = '0;
    if (stage_source == SRC_RESET) begin
      write_word[1:0] = INV_RESET;
      write_word[3:2] = CAUSE_FLUSH;
    end else if (stage_source == SRC_FLUSH) begin
      write_word[1:0] = INV_ALL;
      write_word[3:2] = CAUSE_FLUSH;
    end else if (stage_global) begin
      write_word[1:0] = INV_ALL;
      write_word[3:2] = CAUSE_PARITY;
    end else begin
      write_word[1:0]   = INV_DOMAIN;
      write_word[3:2]   = stage_entry.cause;
      write_word[19:4]  = stage_entry.copies[stage_way].domain;
      write_word[21:20] = stage_entry.copies[stage_way].level;
      write_word[67:22] = stage_entry.la;
    end
  end

  // Queue macros and the completion count of every entry
  logic [ADDR_W-1:0]             write_addr;
  logic [ADDR_W-1:0]             read_addr;
  logic                          read_issue;
  logic [91:0]                   read_word;
  logic [INVQ_DEPTH-1:0][SEQ_W-1:0] entry_cpl;

  assign write_addr = write_ptr[ADDR_W-1:0];
  assign read_addr  = read_ptr[ADDR_W-1:0];

  pwc_sram_rf32x46 u_queue_lo (
    .clk     (clk),
    .test_en (scan_en),
    .we      (stage_write),
    .waddr   (write_addr),
    .wdata   (write_word[45:0]),
    .re      (read_issue),
    .raddr   (read_addr),
    .rdata   (read_word[45:0])
  );

  pwc_sram_rf32x46 u_queue_hi (
    .clk     (clk),
    .test_en (scan_en),
    .we      (stage_write),
    .waddr   (write_addr),
    .wdata   (write_word[91:46]),
    .re      (read_issue),
    .raddr   (read_addr),
    .rdata   (read_word[91:46])
  );

  always_ff @(posedge clk) begin
    if (stage_write) begin
      entry_cpl[write_addr] <= write_cpl;
    end
  end

  // Counts
  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      release_ptr  <= '0;
      inv_created  <= '0;
      inv_accepted <= '0;
    end else begin
      if (stage_write) begin
        write_ptr   <= write_ptr + 1'b1;
        inv_created <= inv_created + 1'b1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (release_step) begin
        release_ptr <= release_ptr + 1'b1;
      end
      if (tlb_inv_valid && tlb_inv_ready) begin
        inv_accepted <= inv_accepted + 1'b1;
      end
    end
  end

  // Marker report once the snoop's invalidations are written
  always_ff @(posedge clk) begin
    if (rst_core) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= stage_done && (stage_source == SRC_BANK) && stage_entry.marker;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_done) begin
      marker_id       <= stage_entry.snoop_id;
      marker_response <= stage_entry.response;
      marker_count    <= inv_created + SEQ_W'(stage_write);
    end
  end

  // Flush and reset invalidation requests
  always_ff @(posedge clk) begin
    if (rst_core) begin
      flush_taken    <= 1'b0;
      flush_done     <= 1'b0;
      reset_taken    <= 1'b0;
      reset_inv_done <= 1'b0;
    end else begin
      if (!flush_req) begin
        flush_taken <= 1'b0;
        flush_done  <= 1'b0;
      end else begin
        if (take_flush) begin
          flush_taken <= 1'b1;
        end
        if (stage_done && stage_source == SRC_FLUSH) begin
          flush_done <= 1'b1;
        end
      end
      if (!reset_inv_req) begin
        reset_taken    <= 1'b0;
        reset_inv_done <= 1'b0;
      end else begin
        if (take_reset) begin
          reset_taken <= 1'b1;
        end
        if (stage_done && stage_source == SRC_RESET) begin
          reset_inv_done <= 1'b1;
        end
      end
    end
  end

  // Head read, once the completions created before it are accepted
  logic        out_valid_1;
  logic        out_valid_2;
  logic        read_back;
  logic [1:0]  out_count;

  // Release pointer: the entries from the read pointer up to it have seen
  // cpl_accepted reach their recorded count, and stay released however
  // many completions are accepted afterwards. It examines one entry at a
  // time, in queue order, and steps when the entry's count is reached.
  // Counts along the queue never fall and cpl_accepted steps by at most
  // one a cycle, so the examined entry is reached at a difference of zero,
  // and the entries behind it lie at most one step past their own counts
  // when their turn comes: the eight-bit difference is read only while
  // fewer than 128 completions separate it from the entry's count (at most
  // the 33 that the completion lanes and the port hold).
  // The examined entry's count is kept in a register of its own, so that
  // the release decision starts from a flop. An entry written in this
  // cycle at the next examined address passes straight in.
  logic [ADDR_W-1:0] release_addr;
  logic [ADDR_W-1:0] release_addr_next;
  logic [SEQ_W-1:0]  release_cpl;
  logic [SEQ_W-1:0]  release_wait;

  assign release_addr      = release_ptr[ADDR_W-1:0];
  assign release_addr_next = release_step ? release_addr + ADDR_W'(1) : release_addr;

  always_ff @(posedge clk) begin
    if (stage_write && write_addr == release_addr_next) begin
      release_cpl <= write_cpl;
    end else begin
      release_cpl <= entry_cpl[release_addr_next];
    end
  end

  assign release_wait = cpl_accepted - release_cpl;
  assign release_step = (release_ptr != write_ptr) && !release_wait[SEQ_W-1];
  assign out_count    = 2'(tlb_inv_valid) + 2'(out_valid_1) + 2'(out_valid_2) + 2'(read_back);
  assign read_issue   = ((read_ptr != release_ptr) || release_step) && (out_count < 2'd3);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_back <= 1'b0;
    end else begin
      read_back <= read_issue;
    end
  end

  // Output queue of three words, the first being the port register
  logic [91:0] out_word_1;
  logic [91:0] out_word_2;
  logic        next_valid_0;
  logic        next_valid_1;
  logic        next_valid_2;
  logic [91:0] next_word_0;
  logic [91:0] next_word_1;
  logic [91:0] next_word_2;
  logic        load_0;
  logic        load_1;
  logic        load_2;
  logic        out_taken;

  assign out_taken = tlb_inv_valid && tlb_inv_ready;

  always_comb begin
    next_valid_0 = tlb_inv_valid;
    next_valid_1 = out_valid_1;
    next_valid_2 = out_valid_2;
    next_word_0  = out_word_1;
    next_word_1  = out_word_2;
    next_word_2  = read_word;
    load_0       = 1'b0;
    load_1       = 1'b0;
    load_2       = 1'b0;
    if (out_taken) begin
      next_valid_0 = out_valid_1;
      next_valid_1 = out_valid_2;
      next_valid_2 = 1'b0;
      load_0       = out_valid_1;
      load_1       = out_valid_2;
    end
    if (read_back) begin
      if (!next_valid_0) begin
        next_valid_0 = 1'b1;
        next_word_0  = read_word;
        load_0       = 1'b1;
      end else if (!next_valid_1) begin
        next_valid_1 = 1'b1;
        next_word_1  = read_word;
        load_1       = 1'b1;
      end else begin
        next_valid_2 = 1'b1;
        load_2       = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      tlb_inv_valid <= 1'b0;
    end else begin
      tlb_inv_valid <= next_valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_valid_1 <= 1'b0;
      out_valid_2 <= 1'b0;
    end else begin
      out_valid_1 <= next_valid_1;
      out_valid_2 <= next_valid_2;
    end
  end

  logic out_gclk_0;
  logic out_gclk_1;
  logic out_gclk_2;

  pwc_clock_gate u_out_gate_0 (
    .clk     (clk),
    .enable  (load_0),
    .test_en (scan_en),
    .gclk    (out_gclk_0)
  );

  pwc_clock_gate u_out_gate_1 (
    .clk     (clk),
    .enable  (load_1),
    .test_en (scan_en),
    .gclk    (out_gclk_1)
  );

  pwc_clock_gate u_out_gate_2 (
    .clk     (clk),
    .enable  (load_2),
    .test_en (scan_en),
    .gclk    (out_gclk_2)
  );

  always_ff @(posedge out_gclk_0) begin
    tlb_inv_data <= next_word_0;
  end

  always_ff @(posedge out_gclk_1) begin
    out_word_1 <= next_word_1;
  end

  always_ff @(posedge out_gclk_2) begin
    out_word_2 <= next_word_2;
  end

endmodule
