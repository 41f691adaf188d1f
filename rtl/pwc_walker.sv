// ----------------------------------------------------------------------
// pwc_walker.sv: one page-table walker with line slots
// ----------------------------------------------------------------------

module pwc_walker
  import pwc_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   scan_en,

  // Next request from the intake
  input  logic                   next_load,
  input  walk_req_t              next_in,
  output logic                   next_full,

  // Lookup towards the crossbar
  output logic                   lookup_valid,
  output lookup_req_t            lookup_req,
  output logic [1:0]             lookup_bank,
  input  logic [3:0][1:0]        bank_map,
  input  logic                   lookup_grant,

  // Responses, already matched to this walker by the pool
  input  logic [3:0]             rsp_hit,
  input  lookup_rsp_t [3:0]      rsp,
  input  logic [3:0]             fill_done_valid,
  input  logic [3:0][1:0]        fill_done_msr,
  input  logic [3:0]             fill_done_error,
  input  kill_event_t            kill,

  // State seen by the pool
  output logic                   walking,
  output logic                   start,
  output logic                   cancel,
  output walk_req_t              request,
  output logic [1:0]             level,
  output logic [1:0]             perm,
  output logic [3:0]             slot_valid,
  output logic [3:0][LA_W-1:0]   slot_la
);

  // Table index of one level, VA[20+9L:12+9L]
  function automatic logic [8:0] table_index(input logic [VPN_W-1:0] vpn, input logic [1:0] at_level);
    logic [8:0] index;
    case (at_level)
      2'd0:    index = vpn[8:0];
      2'd1:    index = vpn[17:9];
      2'd2:    index = vpn[26:18];
      default: index = vpn[35:27];
    endcase
    return index;
  endfunction

  // Walk state
  logic                 walking_q;
  logic                 present_q;
  logic                 in_flight_q;
  logic                 waiting_q;
  logic                 failed_q;
  logic                 discard_q;
  logic [1:0]           wait_bank_q;
  logic [1:0]           wait_msr_q;
  logic [1:0]           level_q;
  logic [1:0]           perm_q;
  logic [3:0]           slot_valid_q;
  logic                 next_full_q;

  // Walk data
  walk_req_t            request_q;
  walk_req_t            next_q;
  logic [LA_W-1:0]      la_q;
  logic [2:0]           entry_q;
  logic [1:0]           bank_q;
  logic [3:0][LA_W-1:0] slot_la_q;

  // ----------------------------------------------------------------------
  // Response of this walker
  // ----------------------------------------------------------------------

  logic             response;
  logic [2:0]       rsp_status;
  logic [PPN_W-1:0] rsp_ppn;
  logic [1:0]       rsp_perm;
  logic [1:0]       rsp_msr;
  logic [1:0]       rsp_bank;

  always_comb begin
    rsp_status = '0;
    rsp_ppn    = '0;
    rsp_perm   = '0;
    rsp_msr    = '0;
    for (int bank = 0; bank < 4; bank++) begin
      rsp_status = rsp_status | (rsp[bank].status & {3{rsp_hit[bank]}});
      rsp_ppn    = rsp_ppn | (rsp[bank].ppn & {PPN_W{rsp_hit[bank]}});
      rsp_perm   = rsp_perm | (rsp[bank].perm & {2{rsp_hit[bank]}});
      rsp_msr    = rsp_msr | (rsp[bank].msr & {2{rsp_hit[bank]}});
    end
  end

  assign response    = |rsp_hit;
  assign rsp_bank[0] = rsp_hit[1] | rsp_hit[3];
  assign rsp_bank[1] = rsp_hit[2] | rsp_hit[3];

  // ----------------------------------------------------------------------
  // Kill compare
  // ----------------------------------------------------------------------

  logic [3:0] slot_match;
  logic       line_hit;
  logic       copy_hit;
  logic       kill_match;

  for (genvar slot = 0; slot < 4; slot++) begin : g_compare
    assign slot_match[slot] = slot_valid_q[slot] & (slot_la_q[slot] == kill.la);
  end

  assign line_hit = |slot_match;
  assign copy_hit = slot_match[kill.level] & (request_q.domain == kill.domain);

  always_comb begin
    case (kill.kind)
      KILL_LINE: kill_match = line_hit;
      KILL_COPY: kill_match = copy_hit;
      KILL_ALL:  kill_match = 1'b1;
      default:   kill_match = 1'b0;
    endcase
    kill_match = kill_match & kill.valid & walking_q;
  end

  // A response in the cycle of a kill, or after a restart, is dropped
  assign cancel = discard_q | kill_match;

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  logic granted;
  logic accepted;
  logic step_next;
  logic finish;
  logic wait_fill;
  logic retry;
  logic fill_seen;
  logic restart_now;
  logic restart_later;
  logic start_walk;
  logic load_lookup;
  logic terminal;
  logic quiet_accepted;
  logic quiet_reload;
  logic quiet_start;
  logic quiet_step;

  assign granted   = present_q & lookup_grant;
  assign accepted  = response & ~cancel;
  assign step_next = accepted & (rsp_status == ST_NEXT);
  assign wait_fill = accepted & (rsp_status == ST_WAIT);
  assign retry     = accepted & (rsp_status == ST_RETRY);
  assign terminal  = (rsp_status == ST_LEAF) | (rsp_status == ST_NOT_PRESENT)
                   | (rsp_status == ST_PERMISSION) | (rsp_status == ST_BUS_ERROR);
  assign finish    = accepted & terminal;

  assign fill_seen = waiting_q & fill_done_valid[wait_bank_q] & (fill_done_msr[wait_bank_q] == wait_msr_q);

  // A walker restarting with a lookup in flight waits for its response
  assign restart_now   = (response & cancel) | (kill_match & ~in_flight_q & ~granted);
  assign restart_later = kill_match & ((in_flight_q & ~response) | granted);

  assign start_walk  = next_full_q & (~walking_q | finish);

  // The root line is loaded on every kill match, granted or not, so that
  // the grant stays off the clock gate enable. A lookup granted in this
  // cycle has already taken the old line. The lookup register takes the
  // events as they would be without a kill, since the kill match comes
  // late and only overrides them with the root line.
  assign quiet_accepted = response & ~discard_q;
  assign quiet_reload   = response & discard_q;
  assign quiet_step     = quiet_accepted & (rsp_status == ST_NEXT);
  assign quiet_start    = next_full_q & (~walking_q | (quiet_accepted & terminal));
  assign load_lookup    = kill_match | quiet_reload | quiet_start | quiet_step;

  // ----------------------------------------------------------------------
  // Next lookup address
  // ----------------------------------------------------------------------

  logic [8:0]      root_index;
  logic [8:0]      start_index;
  logic [8:0]      lower_index;
  logic [LA_W-1:0] la_next;
  logic [2:0]      entry_next;
  logic [1:0]      bank_next;

  assign root_index  = table_index(request_q.vpn, 2'd3);
  assign start_index = table_index(next_q.vpn, 2'd3);
  assign lower_index = table_index(request_q.vpn, level_q - 2'd1);

  // The bank is remapped as the lookup loads, which keeps bank_map off the
  // arbiter path. bank_map changes only under hold, and ahead of the
  // flush's KILL_ALL, which loads every walking walker's lookup again.
  always_comb begin
    if (kill_match || quiet_reload) begin
      la_next    = {request_q.root, root_index[8:3]};
      entry_next = root_index[2:0];
      bank_next  = bank_map[root_index[4:3]];
    end else if (quiet_start) begin
      la_next    = {next_q.root, start_index[8:3]};
      entry_next = start_index[2:0];
      bank_next  = bank_map[start_index[4:3]];
    end else begin
      la_next    = {rsp_ppn, lower_index[8:3]};
      entry_next = lower_index[2:0];
      bank_next  = bank_map[lower_index[4:3]];
    end
  end

  // ----------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_core) begin
      walking_q    <= 1'b0;
      present_q    <= 1'b0;
      in_flight_q  <= 1'b0;
      waiting_q    <= 1'b0;
      failed_q     <= 1'b0;
      discard_q    <= 1'b0;
      slot_valid_q <= '0;
      next_full_q  <= 1'b0;
      level_q      <= 2'd3;
      perm_q       <= 2'b11;
      wait_bank_q  <= '0;
      wait_msr_q   <= '0;
    end else begin
      walking_q   <= (walking_q & ~finish) | start_walk;
      present_q   <= (present_q & ~lookup_grant) | restart_now | start_walk | step_next | retry | fill_seen;
      in_flight_q <= granted | (in_flight_q & ~response);
      waiting_q   <= (waiting_q & ~fill_seen & ~kill_match) | wait_fill;
      failed_q    <= (failed_q | (fill_seen & fill_done_error[wait_bank_q])) & ~load_lookup;
      discard_q   <= (discard_q & ~response) | restart_later;
      next_full_q <= (next_full_q & ~start_walk) | next_load;

      if (restart_now || start_walk || restart_later) begin
        level_q <= 2'd3;
        perm_q  <= 2'b11;
      end else if (step_next) begin
        level_q <= level_q - 2'd1;
        perm_q  <= perm_q & rsp_perm;
      end

      if (restart_later) begin
        slot_valid_q <= '0;
      end else if (restart_now || start_walk) begin
        slot_valid_q <= 4'b1000;
      end else if (step_next) begin
        slot_valid_q <= slot_valid_q | (4'b0001 << (level_q - 2'd1));
      end else if (finish) begin
        slot_valid_q <= '0;
      end

      if (wait_fill) begin
        wait_bank_q <= rsp_bank;
        wait_msr_q  <= rsp_msr;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Gated data registers
  // ----------------------------------------------------------------------

  logic       lookup_clock;
  logic       request_clock;
  logic       next_clock;
  logic [2:0] slot_clock;
  logic [2:0] slot_load;

  pwc_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (load_lookup),
    .test_en (scan_en),
    .gclk    (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    la_q    <= la_next;
    entry_q <= entry_next;
    bank_q  <= bank_next;
  end

  pwc_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (start_walk),
    .test_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_q <= next_q;
  end

  pwc_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .test_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_q <= next_in;
  end

  // A slot holds only the table page of its line. The index part comes
  // from the walk's own VA, and the root line from its root, so slot 3
  // needs no register.
  assign slot_load[2] = step_next & (level_q == 2'd3);
  assign slot_load[1] = step_next & (level_q == 2'd2);
  assign slot_load[0] = step_next & (level_q == 2'd1);

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic [PPN_W-1:0] table_q;

    pwc_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (slot_load[slot]),
      .test_en (scan_en),
      .gclk    (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      table_q <= rsp_ppn;
    end

    assign slot_la_q[slot] = {table_q, request_q.vpn[9 * slot + 3 +: 6]};
  end

  assign slot_la_q[3] = {request_q.root, root_index[8:3]};

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign lookup_valid      = present_q;
  assign lookup_bank       = bank_q;
  assign lookup_req.walker = WALKER_ID_W'(ID);
  assign lookup_req.perm   = perm_q;
  assign lookup_req.access = request_q.access;
  assign lookup_req.domain = request_q.domain;
  assign lookup_req.level  = level_q;
  assign lookup_req.entry  = entry_q;
  assign lookup_req.la     = la_q;

  // A read that failed while the walker waited for it is looked up once
  // more, marked, and the bank answers that lookup with ST_BUS_ERROR
  assign lookup_req.bus_error = failed_q;

  assign next_full  = next_full_q;
  assign walking    = walking_q;
  assign start      = start_walk;
  assign request    = request_q;
  assign level      = level_q;
  assign perm       = perm_q;
  assign slot_valid = slot_valid_q;
  assign slot_la    = slot_la_q;

endmodule
