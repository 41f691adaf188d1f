// ----------------------------------------------------------------------
// pwc_snoop.sv: snoop intake, dispatch and ordered responses
// ----------------------------------------------------------------------

module pwc_snoop
  import pwc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_ports,
  input  logic                         rst_core,
  input  logic                         scan_en,
  input  logic                         snp_req_valid,
  output logic                         snp_req_ready,
  input  logic [55:0]                  snp_req_data,
  output logic                         snp_rsp_valid,
  input  logic                         snp_rsp_ready,
  output logic [3:0]                   snp_rsp_data,
  input  logic                         accept,
  input  logic [3:0][1:0]              bank_map,
  input  logic                         all_disabled,
  output logic [3:0]                   bank_snoop_valid,
  output logic [45:0]                  snoop_la,
  output logic [3:0]                   snoop_id,
  input  logic [3:0]                   bank_snoop_ready,
  input  logic                         marker_valid,
  input  logic [3:0]                   marker_id,
  input  logic [3:0]                   marker_response,
  input  logic [SEQ_W-1:0]             marker_count,
  input  logic [SEQ_W-1:0]             inv_created,
  input  logic [SEQ_W-1:0]             inv_accepted,
  output logic [SNOOPS-1:0]            pending_valid,
  output logic [SNOOPS-1:0][LA_W-1:0]  pending_la
);

  localparam int PTR_W = SNOOP_ID_W + 1;

  // Slot table, one slot for each snoop ID, used in ID order
  logic [SNOOPS-1:0]             slot_valid;
  logic [SNOOPS-1:0][LA_W-1:0]   slot_la;
  logic [SNOOPS-1:0]             slot_marked;
  logic [SNOOPS-1:0][1:0]        slot_response;
  logic [SNOOPS-1:0][SEQ_W-1:0]  slot_count;
  logic [SNOOPS-1:0]             slot_reached;

  // Pointers: accepted, dispatched, presented, freed
  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] dispatch_ptr;
  logic [PTR_W-1:0] present_ptr;
  logic [PTR_W-1:0] free_ptr;

  logic [PTR_W-1:0] used;
  logic [PTR_W:0]   reserved;
  logic             take;
  logic             rsp_taken;

  // Dispatch register
  logic                  dispatch_valid;
  logic [LA_W-1:0]       dispatch_la;
  logic [SNOOP_ID_W-1:0] dispatch_id;
  logic [1:0]            dispatch_bank;
  logic                  dispatch_sent;
  logic                  dispatch_answered;
  logic                  dispatch_load;

  // Response candidate
  logic [SNOOP_ID_W-1:0] present_id;
  logic [SEQ_W-1:0]      present_wait;
  logic                  present_ok;
  logic                  present_load;

  // Acceptance
  assign take = snp_req_valid & snp_req_ready;
  assign used     = alloc_ptr - free_ptr;
  assign reserved = {1'b0, used} + {{PTR_W{1'b0}}, snp_req_ready};

  // Ready assumes a snoop arrives whenever ready is 1, so that no port
  // input reaches the ready register.
  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      snp_req_ready <= 1'b0;
    end else begin
      snp_req_ready <= accept && (reserved < (PTR_W + 1)'(SNOOPS));
    end
  end

  // Slot line addresses, written straight from the port
  for (genvar s = 0; s < SNOOPS; s++) begin : g_slot
    logic slot_gclk;
    logic slot_write;

    assign slot_write = snp_req_ready && (alloc_ptr[SNOOP_ID_W-1:0] == SNOOP_ID_W'(s));

    pwc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_write),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    logic [LA_W-1:0] la;

    always_ff @(posedge slot_gclk) begin
      la <= snp_req_data[LA_W-1:0];
    end

    assign slot_la[s] = la;
  end

  // Dispatch in snoop order
  assign dispatch_bank     = bank_map[dispatch_la[1:0]];
  assign dispatch_sent     = dispatch_valid && accept && !all_disabled && bank_snoop_ready[dispatch_bank];
  assign dispatch_answered = dispatch_valid && accept && all_disabled;
  assign dispatch_load     = (!dispatch_valid || dispatch_sent || dispatch_answered) && accept && (dispatch_ptr != alloc_ptr);

  always_comb begin
    bank_snoop_valid = '0;
    if (dispatch_valid && accept && !all_disabled) begin
      bank_snoop_valid[dispatch_bank] = 1'b1;
    end
  end

  assign snoop_la = dispatch_la;
  assign snoop_id = dispatch_id;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      dispatch_valid <= 1'b0;
    end else if (dispatch_load) begin
      dispatch_valid <= 1'b1;
    end else if (dispatch_sent || dispatch_answered) begin
      dispatch_valid <= 1'b0;
    end
  end

  logic dispatch_gclk;

  pwc_clock_gate u_dispatch_gate (
    .clk     (clk),
    .enable  (dispatch_load),
    .test_en (scan_en),
    .gclk    (dispatch_gclk)
  );

  always_ff @(posedge dispatch_gclk) begin
    dispatch_la <= slot_la[dispatch_ptr[SNOOP_ID_W-1:0]];
    dispatch_id <= dispatch_ptr[SNOOP_ID_W-1:0];
  end

  // Responses in snoop order, each once its invalidations are accepted:
  // in the cycle in which the count of accepted invalidations reaches the
  // slot's count, or later by the slot's reached flag
  assign present_id   = present_ptr[SNOOP_ID_W-1:0];
  assign present_wait = inv_accepted - slot_count[present_id];
  assign present_ok   = (present_ptr != alloc_ptr) && slot_valid[present_id] && slot_marked[present_id]
                      && (slot_reached[present_id] || !present_wait[SEQ_W-1]);
  assign rsp_taken    = snp_rsp_valid && snp_rsp_ready;
  assign present_load = present_ok && (!snp_rsp_valid || snp_rsp_ready);

  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      snp_rsp_valid <= 1'b0;
    end else if (present_load) begin
      snp_rsp_valid <= 1'b1;
    end else if (rsp_taken) begin
      snp_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (present_load) begin
      snp_rsp_data <= {2'b00, slot_response[present_id]};
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst_core) begin
      alloc_ptr    <= '0;
      dispatch_ptr <= '0;
      present_ptr  <= '0;
      free_ptr     <= '0;
    end else begin
      if (take) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (dispatch_load) begin
        dispatch_ptr <= dispatch_ptr + 1'b1;
      end
      if (present_load) begin
        present_ptr <= present_ptr + 1'b1;
      end
      if (rsp_taken) begin
        free_ptr <= free_ptr + 1'b1;
      end
    end
  end

  // Slot state
  for (genvar s = 0; s < SNOOPS; s++) begin : g_state
    logic is_alloc;
    logic is_free;
    logic is_marker;
    logic is_answer;

    assign is_alloc  = take && (alloc_ptr[SNOOP_ID_W-1:0] == SNOOP_ID_W'(s));
    assign is_free   = rsp_taken && (free_ptr[SNOOP_ID_W-1:0] == SNOOP_ID_W'(s));
    assign is_marker = marker_valid && (marker_id == SNOOP_ID_W'(s));
    assign is_answer = dispatch_answered && (dispatch_id == SNOOP_ID_W'(s));

    always_ff @(posedge clk) begin
      if (rst_core) begin
        slot_valid[s]  <= 1'b0;
        slot_marked[s] <= 1'b0;
      end else if (is_alloc) begin
        slot_valid[s]  <= 1'b1;
        slot_marked[s] <= 1'b0;
      end else if (is_free) begin
        slot_valid[s]  <= 1'b0;
        slot_marked[s] <= 1'b0;
      end else if (is_marker || is_answer) begin
        slot_marked[s] <= 1'b1;
      end
    end

    // All banks disabled: answered 0 at the present invalidation count
    always_ff @(posedge clk) begin
      if (is_marker) begin
        slot_response[s] <= marker_response[1:0];
        slot_count[s]    <= marker_count;
      end else if (is_answer) begin
        slot_response[s] <= 2'b00;
        slot_count[s]    <= inv_created;
      end
    end

    // Reached flag: set once the count of accepted invalidations has
    // reached the slot's count, and kept until the slot is used again, so
    // that a response held at the port, or behind one that is held, is not
    // lost when 128 or more invalidations are accepted meanwhile. A slot's
    // count is taken at most 35 invalidations (the queue, its stage and
    // the output words) ahead of the accepted count, which steps by at most
    // one a cycle, so the eight-bit difference turns from negative to zero.
    logic [SEQ_W-1:0] wait_count;

    assign wait_count = inv_accepted - slot_count[s];

    always_ff @(posedge clk) begin
      if (rst_core) begin
        slot_reached[s] <= 1'b0;
      end else if (is_alloc || is_free || is_marker || is_answer) begin
        slot_reached[s] <= 1'b0;
      end else if (slot_valid[s] && slot_marked[s] && !wait_count[SEQ_W-1]) begin
        slot_reached[s] <= 1'b1;
      end
    end
  end

  // Lines of snoops awaiting an accepted response
  assign pending_valid = slot_valid;
  assign pending_la    = slot_la;

endmodule
