// ----------------------------------------------------------------------
// pwc_walker_pool.sv: walkers, allocation, completion lanes and age
// ----------------------------------------------------------------------

module pwc_walker_pool
  import pwc_pkg::*;
#(
  parameter int WALKERS = WALKERS_DEFAULT
) (
  input  logic                      clk,
  input  logic                      rst_ports,
  input  logic                      rst_core,
  input  logic                      scan_en,
  input  logic                      pop_valid,
  input  walk_req_t                 pop_req,
  output logic                      pop_ready,
  output logic [WALKERS-1:0]        lookup_valid,
  output logic [WALKERS-1:0][1:0]   lookup_bank,
  output lookup_req_t [WALKERS-1:0] lookup_req,
  input  logic [WALKERS-1:0]        lookup_grant,
  input  logic [3:0]                bank_grant,
  output logic [3:0]                lane_credit_ok,
  input  logic [3:0]                rsp_valid,
  input  lookup_rsp_t [3:0]         rsp,
  input  logic [3:0]                fill_done_valid,
  input  logic [3:0][1:0]           fill_done_msr,
  input  logic [3:0]                fill_done_error,
  input  kill_event_t               kill,
  input  logic [3:0][1:0]           bank_map,
  output protect_t                  protect,
  output logic                      tlb_cpl_valid,
  input  logic                      tlb_cpl_ready,
  output logic [127:0]              tlb_cpl_data,
  output logic [SEQ_W-1:0]          cpl_created,
  output logic [SEQ_W-1:0]          cpl_accepted
);

  // Each lane entry keeps the count of completions created before its
  // cycle. Lane heads lie within 4 * LANE_DEPTH + 4 numbers of the next
  // one to send, so two heads differ by less than 64 and the sign of their
  // seven-bit difference orders them.
  localparam int NUMBER_W  = 7;
  localparam int POINTER_W = $clog2(LANE_DEPTH);
  localparam int COUNT_W   = $clog2(LANE_DEPTH) + 1;
  localparam int CPL_BITS  = $bits(completion_t);

  // Head of number first goes ahead of head of number second; among heads
  // of one cycle the lower lane goes first
  function automatic logic goes_first(input logic [NUMBER_W-1:0] first, input logic [NUMBER_W-1:0] second,
                                      input logic lower_lane);
    logic [NUMBER_W-1:0] difference;
    difference = first - second;
    return difference[NUMBER_W-1] | (lower_lane & (difference == '0));
  endfunction

  function automatic logic [WALKERS-1:0] prefix_or_below(input logic [WALKERS-1:0] value);
    logic [WALKERS-1:0] span;
    span = value;
    for (int step = 1; step < WALKERS; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  // ----------------------------------------------------------------------
  // Response decode
  // ----------------------------------------------------------------------

  logic [WALKERS-1:0][3:0] rsp_hit;
  logic [3:0][WALKERS-1:0] lane_hit;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_decode
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign rsp_hit[walker][bank]  = rsp_valid[bank] & (rsp[bank].walker == WALKER_ID_W'(walker));
      assign lane_hit[bank][walker] = rsp_hit[walker][bank];
    end
  end

  // ----------------------------------------------------------------------
  // Walkers
  // ----------------------------------------------------------------------

  logic [WALKERS-1:0]                 next_load;
  logic [WALKERS-1:0]                 next_full;
  logic [WALKERS-1:0]                 walking;
  logic [WALKERS-1:0]                 start;
  logic [WALKERS-1:0]                 cancel;
  walk_req_t [WALKERS-1:0]            request;
  logic [WALKERS-1:0][1:0]            level;
  logic [WALKERS-1:0][1:0]            perm;
  logic [WALKERS-1:0][3:0]            slot_valid;
  logic [WALKERS-1:0][3:0][LA_W-1:0]  slot_la;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    pwc_walker #(
      .ID (walker)
    ) u_walker (
      .clk             (clk),
      .rst_core        (rst_core),
      .scan_en         (scan_en),
      .next_load       (next_load[walker]),
      .next_in         (pop_req),
      .next_full       (next_full[walker]),
      .lookup_valid    (lookup_valid[walker]),
      .lookup_req      (lookup_req[walker]),
      .lookup_bank     (lookup_bank[walker]),
      .bank_map        (bank_map),
      .lookup_grant    (lookup_grant[walker]),
      .rsp_hit         (rsp_hit[walker]),
      .rsp             (rsp),
      .fill_done_valid (fill_done_valid),
      .fill_done_msr   (fill_done_msr),
      .fill_done_error (fill_done_error),
      .kill            (kill),
      .walking         (walking[walker]),
      .start           (start[walker]),
      .cancel          (cancel[walker]),
      .request         (request[walker]),
      .level           (level[walker]),
      .perm            (perm[walker]),
      .slot_valid      (slot_valid[walker]),
      .slot_la         (slot_la[walker])
    );
  end

  // ----------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------

  // An idle walker is preferred, so that the request starts next cycle
  logic [WALKERS-1:0] empty;
  logic [WALKERS-1:0] idle_empty;
  logic [WALKERS-1:0] first_empty;
  logic [WALKERS-1:0] first_idle;

  assign empty       = ~next_full;
  assign idle_empty  = empty & ~walking;
  assign first_empty = empty & ~prefix_or_below(empty);
  assign first_idle  = idle_empty & ~prefix_or_below(idle_empty);
  assign pop_ready   = |empty;

  assign next_load = {WALKERS{pop_valid}} & ((|idle_empty) ? first_idle : first_empty);

  // ----------------------------------------------------------------------
  // Completion creation
  // ----------------------------------------------------------------------

  logic [3:0]                terminal;
  logic [3:0]                lane_cancel;
  logic [3:0]                commit;
  completion_t [3:0]         created;
  logic [SEQ_W-1:0]          created_count;

  for (genvar bank = 0; bank < 4; bank++) begin : g_create

    logic [DOMAIN_W-1:0]  domain;
    logic [VPN_W-1:0]     vpn;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0]           walk_perm;
    logic [1:0]           walk_level;
    logic                 leaf;

    assign terminal[bank] = rsp_valid[bank] & ((rsp[bank].status == ST_LEAF)
                                             | (rsp[bank].status == ST_NOT_PRESENT)
                                             | (rsp[bank].status == ST_PERMISSION)
                                             | (rsp[bank].status == ST_BUS_ERROR));

    assign lane_cancel[bank] = |(lane_hit[bank] & cancel);
    assign commit[bank]      = terminal[bank] & ~lane_cancel[bank];

    // One-hot walker select by response ID
    always_comb begin
      domain     = '0;
      vpn        = '0;
      tag        = '0;
      walk_perm  = '0;
      walk_level = '0;
      for (int walker = 0; walker < WALKERS; walker++) begin
        domain     = domain | (request[walker].domain & {DOMAIN_W{lane_hit[bank][walker]}});
        vpn        = vpn | (request[walker].vpn & {VPN_W{lane_hit[bank][walker]}});
        tag        = tag | (request[walker].tag & {REQ_TAG_W{lane_hit[bank][walker]}});
        walk_perm  = walk_perm | (perm[walker] & {2{lane_hit[bank][walker]}});
        walk_level = walk_level | (level[walker] & {2{lane_hit[bank][walker]}});
      end
    end

    assign leaf = rsp[bank].status == ST_LEAF;

    always_comb begin
      created[bank].domain = domain;
      created[bank].vpn    = vpn;
      created[bank].tag    = tag;
      if (leaf) begin
        created[bank].fault_level = 2'd0;
        created[bank].status      = CPL_OK;
        created[bank].ppn         = rsp[bank].ppn;
        created[bank].perm        = walk_perm & rsp[bank].perm;
      end else begin
        created[bank].fault_level = walk_level;
        created[bank].ppn         = '0;
        created[bank].perm        = 2'b00;
        case (rsp[bank].status)
          ST_NOT_PRESENT: created[bank].status = CPL_NOT_PRESENT;
          ST_PERMISSION:  created[bank].status = CPL_PERMISSION;
          default:        created[bank].status = CPL_BUS_ERROR;
        endcase
      end
    end

  end

  // Each lane counts its own completions, so that the late kill compare
  // only steps a counter. The count of the block is their sum.
  logic [3:0][SEQ_W-1:0] lane_created;

  for (genvar bank = 0; bank < 4; bank++) begin : g_count
    logic [SEQ_W-1:0] count;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        count <= '0;
      end else if (commit[bank]) begin
        count <= count + SEQ_W'(1);
      end
    end

    assign lane_created[bank] = count;
  end

  assign created_count = lane_created[0] + lane_created[1] + lane_created[2] + lane_created[3];
  assign cpl_created   = created_count;

  // ----------------------------------------------------------------------
  // Completion lanes
  // ----------------------------------------------------------------------

  logic                     output_load;
  logic [3:0]               candidate;
  logic [3:0]               candidate_next;
  logic [3:0]               order_valid;
  logic [3:0][NUMBER_W-1:0] stay_number;
  logic [3:0][NUMBER_W-1:0] leave_number;
  logic [3:0][NUMBER_W-1:0] moved_number;
  logic [3:0]               leave;
  logic [3:0][CPL_BITS-1:0] head;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane

    completion_t [LANE_DEPTH-1:0]         entry;
    logic [LANE_DEPTH-1:0][NUMBER_W-1:0]  entry_number;
    logic [LANE_DEPTH-1:0]                entry_clock;
    logic [LANE_DEPTH-1:0]                write_onehot;
    logic [LANE_DEPTH-1:0]                read_onehot;
    logic [POINTER_W-1:0]                 write_pointer;
    logic [POINTER_W-1:0]                 read_pointer;
    logic [POINTER_W-1:0]                 second_pointer;
    logic [COUNT_W-1:0]                   occupancy;
    logic [COUNT_W-1:0]                   occupancy_next;
    logic [COUNT_W-1:0]                   outstanding;
    logic [NUMBER_W-1:0]                  head_number;
    logic [NUMBER_W-1:0]                  head_number_next;
    logic [NUMBER_W-1:0]                  second_number;
    logic [CPL_BITS-1:0]                  head_entry;

    // The entry at the write pointer is written on every terminal
    // response, and the pointer moves only if the completion commits, so
    // the late kill compare drives no clock gate.
    for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_entry
      completion_t         completion_q;
      logic [NUMBER_W-1:0] number_q;

      assign write_onehot[slot] = write_pointer == POINTER_W'(slot);
      assign read_onehot[slot]  = read_pointer == POINTER_W'(slot);

      pwc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (terminal[bank] & write_onehot[slot]),
        .test_en (scan_en),
        .gclk    (entry_clock[slot])
      );

      always_ff @(posedge entry_clock[slot]) begin
        completion_q <= created[bank];
        number_q     <= created_count[NUMBER_W-1:0];
      end

      assign entry[slot]        = completion_q;
      assign entry_number[slot] = number_q;
    end

    // Commit and leave come late and only select
    always_comb begin
      case ({commit[bank], leave[bank]})
        2'b10:   occupancy_next = occupancy + COUNT_W'(1);
        2'b01:   occupancy_next = occupancy - COUNT_W'(1);
        default: occupancy_next = occupancy;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst_core) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        occupancy     <= '0;
        outstanding   <= '0;
      end else begin
        write_pointer <= commit[bank] ? write_pointer + POINTER_W'(1) : write_pointer;
        read_pointer  <= leave[bank] ? second_pointer : read_pointer;
        occupancy     <= occupancy_next;
        outstanding   <= outstanding + COUNT_W'(bank_grant[bank]) - COUNT_W'(rsp_valid[bank]);
      end
    end

    // Room for every lookup granted to this bank and one more
    assign lane_credit_ok[bank] = (COUNT_W + 1)'(occupancy) + (COUNT_W + 1)'(outstanding)
                                < (COUNT_W + 1)'(LANE_DEPTH);

    // Head read by one-hot pointer
    always_comb begin
      head_entry = '0;
      for (int slot = 0; slot < LANE_DEPTH; slot++) begin
        head_entry = head_entry | (entry[slot] & {CPL_BITS{read_onehot[slot]}});
      end
    end

    assign second_pointer = read_pointer + POINTER_W'(1);
    assign second_number  = entry_number[second_pointer];

    // The head's number is kept in a register of its own. A completion
    // written into an empty lane, or behind a head that leaves, takes the
    // present count.
    assign stay_number[bank]  = (occupancy == '0) ? created_count[NUMBER_W-1:0] : head_number;
    assign leave_number[bank] = (occupancy > COUNT_W'(1)) ? second_number : created_count[NUMBER_W-1:0];
    assign head_number_next   = leave[bank] ? leave_number[bank] : stay_number[bank];

    always_ff @(posedge clk) begin
      if (rst_core) begin
        head_number <= '0;
      end else begin
        head_number <= head_number_next;
      end
    end

    assign head[bank]         = head_entry;
    assign order_valid[bank]  = occupancy_next != '0;
    assign moved_number[bank] = candidate[bank] ? leave_number[bank] : stay_number[bank];
    assign leave[bank]        = candidate[bank] & output_load;

  end

  // ----------------------------------------------------------------------
  // Ordered completion port
  // ----------------------------------------------------------------------

  logic                 output_valid;
  logic [CPL_BITS-1:0]  output_data;
  logic [CPL_BITS-1:0]  selected;
  logic [SEQ_W-1:0]     accepted_count;

  // The next completion in number order is the head created in the
  // earliest cycle, and among heads of one cycle the one of the lowest lane.
  // The order is judged on the lanes' next state and registered, so that
  // the wide output select starts from a flop. It is formed both with and
  // without the present candidate leaving, and output_load, which follows
  // tlb_cpl_ready, only selects.
  for (genvar bank = 0; bank < 4; bank++) begin : g_order
    logic [3:0] ahead;

    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other != bank) begin : g_pair
        logic first_staying;
        logic first_moved;

        assign first_staying = goes_first(stay_number[bank], stay_number[other], 1'(bank < other));
        assign first_moved   = goes_first(moved_number[bank], moved_number[other], 1'(bank < other));
        assign ahead[other]  = ~order_valid[other] | (output_load ? first_moved : first_staying);
      end else begin : g_self
        assign ahead[other] = 1'b1;
      end
    end

    assign candidate_next[bank] = order_valid[bank] & (&ahead);
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      candidate <= '0;
    end else begin
      candidate <= candidate_next;
    end
  end

  assign output_load = (|candidate) & (~output_valid | tlb_cpl_ready);

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (head[bank] & {CPL_BITS{candidate[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ports || rst_core) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= output_load | (output_valid & ~tlb_cpl_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      accepted_count <= '0;
    end else begin
      accepted_count <= accepted_count + SEQ_W'(output_valid & tlb_cpl_ready);
    end
  end

  assign tlb_cpl_valid = output_valid;
  assign tlb_cpl_data  = {{(128 - CPL_BITS){1'b0}}, output_data};
  assign cpl_accepted  = accepted_count;

  // ----------------------------------------------------------------------
  // Walk age
  // ----------------------------------------------------------------------

  // One stored bit for each pair i < j: walker i started its walk before
  // walker j. Walkers that start in one cycle are ordered by index.
  localparam int PAIRS = WALKERS * (WALKERS - 1) / 2;

  function automatic int pair_index(input int i, input int j);
    return i * WALKERS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0]                age;
  logic [WALKERS-1:0][WALKERS-1:0] older;
  logic [WALKERS-1:0]              oldest;

  for (genvar i = 0; i < WALKERS; i++) begin : g_age_row
    for (genvar j = 0; j < WALKERS; j++) begin : g_age_column
      if (i < j) begin : g_stored
        always_ff @(posedge clk) begin
          if (rst_core) begin
            age[pair_index(i, j)] <= 1'b0;
          end else begin
            age[pair_index(i, j)] <= start[j] | (age[pair_index(i, j)] & ~start[i]);
          end
        end
        assign older[i][j] = age[pair_index(i, j)];
      end else if (i > j) begin : g_mirror
        assign older[i][j] = ~age[pair_index(j, i)];
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end

    assign oldest[i] = walking[i] & (&(older[i] | ~walking));
  end

  // ----------------------------------------------------------------------
  // Protect of the oldest walk
  // ----------------------------------------------------------------------

  protect_t protect_next;

  always_comb begin
    protect_next = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      protect_next.valid  = protect_next.valid | (slot_valid[walker] & {4{oldest[walker]}});
      protect_next.domain = protect_next.domain | (request[walker].domain & {DOMAIN_W{oldest[walker]}});
      for (int slot = 0; slot < 4; slot++) begin
        protect_next.la[slot] = protect_next.la[slot] | (slot_la[walker][slot] & {LA_W{oldest[walker]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      protect <= '0;
    end else begin
      protect <= protect_next;
    end
  end

endmodule
