// ----------------------------------------------------------------------
// pwc_ring.sv: ring node, registers, crossing and change sequencer
// ----------------------------------------------------------------------

module pwc_ring
  import pwc_pkg::*;
(
  input  logic            ring_clk,
  input  logic            ring_rst,
  input  logic [15:0]     ring_data_in,
  output logic [15:0]     ring_data_out,
  input  logic            clk,
  input  logic            rst_core,
  input  logic            scan_en,
  output logic            cfg_enable,
  output logic [3:0][1:0] bank_map,
  output logic            all_disabled,
  output logic            hold,
  output logic            accept_requests,
  output logic            accept_snoops,
  output logic            issue_fills,
  output logic            flush_req,
  input  logic            flush_done,
  output logic            reset_inv_req,
  input  logic            reset_inv_done,
  output logic            inject_pending,
  input  logic [3:0]      inject_taken,
  input  logic [3:0]      perr_valid,
  input  logic [3:0][5:0] perr_set,
  input  logic [3:0][1:0] perr_way
);

  // Register addresses
  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_BANKDIS = 8'h01;
  localparam logic [7:0] ADDR_PERR    = 8'h02;
  localparam logic [7:0] ADDR_ID      = 8'h03;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [15:0] ID_VALUE    = 16'h5001;

  // Ring operations
  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  // Hold before the flush of a change, in clk cycles
  localparam int HOLD_CYCLES = 24;

  // The request stays low this many clk cycles after a core reset, so that
  // the ring side sees it fall and drops an acknowledge left from before the
  // reset. That takes 3 ring_clk edges of synchronizer and 1 to drop, then 3
  // clk edges back, which is under 30 clk cycles at 200 MHz.
  localparam int QUIET_CYCLES = 64;

  // ====================================================================
  // Ring side
  // ====================================================================

  // Crossing: request data from the clk side, stable while request is 1
  logic        request;
  logic        request_seen;
  logic [15:0] request_perr;
  logic        request_enable;
  logic [3:0]  request_bankdis;
  logic        request_flush;
  logic        request_settled;

  // Crossing: answer data to the clk side, stable while acknowledge is 1
  logic        acknowledge;
  logic        answer_enable;
  logic [3:0]  answer_bankdis;
  logic        answer_flush;
  logic        answer_inject;
  logic        answer_fresh;

  // Registers and their state on the ring side
  logic        ctrl_enable;
  logic [3:0]  bankdis;
  logic [15:0] perr_log;
  logic        flush_toggle;
  logic        flush_carried;
  logic        inject_toggle;
  logic        inject_carried;
  logic        fresh;
  logic        have_copy;
  logic        copy_enable;
  logic [3:0]  copy_bankdis;
  logic        copy_flush;
  logic        copy_settled;
  logic        status;

  // Node pipeline
  logic [15:0] flit;
  logic        flit_is_data;
  logic        flit_is_header;
  logic [1:0]  flit_op;
  logic [3:0]  flit_hop;
  logic        flit_taken;
  logic        data_read;
  logic        data_write;
  logic [7:0]  data_addr;
  logic [15:0] read_value;
  logic [15:0] flit_out;
  logic        write_now;
  logic [15:0] write_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit <= '0;
    end else begin
      flit <= ring_data_in;
    end
  end

  // Header decode
  assign flit_is_header = flit[15] && !flit_is_data;
  assign flit_op        = flit[14:13];
  assign flit_hop       = flit[12:9];
  assign flit_taken     = flit_is_header && !flit_op[1] && (flit_hop == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit_is_data <= 1'b0;
      data_read    <= 1'b0;
      data_write   <= 1'b0;
      data_addr    <= '0;
    end else begin
      flit_is_data <= flit_is_header;
      data_read    <= flit_taken && (flit_op == OP_READ);
      data_write   <= flit_taken && (flit_op == OP_WRITE);
      data_addr    <= flit[7:0];
    end
  end

  // Register read
  always_comb begin
    read_value = '0;
    case (data_addr)
      ADDR_CTRL:    read_value[0]   = ctrl_enable;
      ADDR_BANKDIS: read_value[3:0] = bankdis;
      ADDR_PERR:    read_value      = perr_log;
      ADDR_ID:      read_value      = ID_VALUE;
      ADDR_STATUS:  read_value[0]   = status;
      default:      read_value      = '0;
    endcase
  end

  // Forward, decrement the hop, or answer
  always_comb begin
    flit_out = flit;
    if (flit_is_header && !flit_op[1]) begin
      if (flit_hop != 4'd0) begin
        flit_out[12:9] = flit_hop - 4'd1;
      end else begin
        flit_out[14:13] = {1'b1, flit_op[0]};
      end
    end else if (flit_is_data && data_read) begin
      flit_out = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_data_out <= '0;
    end else begin
      ring_data_out <= flit_out;
    end
  end

  assign write_now  = flit_is_data && data_write;
  assign write_data = flit;

  // Request from the clk side
  pwc_sync u_request_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request),
    .q   (request_seen)
  );

  // Answer snapshot and acknowledge. The answer registers have no reset, so
  // that a ring reset never changes them while the clk side may sample them.
  logic snapshot;

  assign snapshot = request_seen && !acknowledge;

  always_ff @(posedge ring_clk) begin
    if (snapshot) begin
      answer_enable  <= ctrl_enable;
      answer_bankdis <= bankdis;
      answer_flush   <= flush_toggle;
      answer_inject  <= inject_toggle;
      answer_fresh   <= fresh;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
      fresh       <= 1'b1;
    end else if (snapshot) begin
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
      fresh       <= 1'b0;
    end
  end

  // Registers, with write-1 actions carried as toggles. A second action
  // before the first is carried merges with it rather than undoing it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_enable    <= 1'b0;
      bankdis        <= '0;
      flush_toggle   <= 1'b0;
      flush_carried  <= 1'b0;
      inject_toggle  <= 1'b0;
      inject_carried <= 1'b0;
    end else begin
      if (snapshot) begin
        flush_carried  <= flush_toggle;
        inject_carried <= inject_toggle;
      end
      if (write_now && data_addr == ADDR_CTRL) begin
        ctrl_enable <= write_data[0];
        if (write_data[1] && flush_toggle == flush_carried) begin
          flush_toggle <= !flush_toggle;
        end
        if (write_data[2] && inject_toggle == inject_carried) begin
          inject_toggle <= !inject_toggle;
        end
      end
      if (write_now && data_addr == ADDR_BANKDIS) begin
        bankdis <= write_data[3:0];
      end
    end
  end

  // Copy of the clk side state for STATUS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      have_copy    <= 1'b0;
      copy_enable  <= 1'b0;
      copy_bankdis <= '0;
      copy_flush   <= 1'b0;
      copy_settled <= 1'b0;
    end else if (snapshot) begin
      have_copy    <= 1'b1;
      copy_enable  <= request_enable;
      copy_bankdis <= request_bankdis;
      copy_flush   <= request_flush;
      copy_settled <= request_settled;
    end
  end

  // Parity error log. The first report after a ring reset may hold errors
  // from before it and is dropped, and a report that meets a clear
  // survives it, since the clearing read cannot have seen it.
  logic        perr_clear;
  logic        perr_report;
  logic [15:0] perr_base;
  logic [15:0] perr_merged;

  assign perr_clear  = write_now && data_addr == ADDR_PERR && write_data[15];
  assign perr_report = snapshot && !fresh;
  assign perr_base   = perr_clear ? '0 : perr_log;
  assign perr_merged = perr_base[15] ? (perr_base | {1'b0, request_perr[15], 14'b0}) : request_perr;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      perr_log <= '0;
    end else if (perr_report) begin
      perr_log <= perr_merged;
    end else begin
      perr_log <= perr_base;
    end
  end

  assign status = have_copy && copy_settled && (copy_enable == ctrl_enable) && (copy_bankdis == bankdis) && (copy_flush == flush_toggle);

  // ====================================================================
  // Core side
  // ====================================================================

  typedef enum logic [2:0] {
    S_QUIET,
    S_FETCH,
    S_RESET_INV,
    S_RUN,
    S_HOLD,
    S_FLUSH,
    S_RELEASE
  } sequence_t;

  sequence_t       state;
  logic [6:0]      quiet_count;
  logic [4:0]      hold_count;
  logic            acknowledge_seen;
  logic            answer;
  logic            raise;

  // Last answer
  logic            got_enable;
  logic [3:0]      got_bankdis;
  logic            seen_flush;
  logic            seen_inject;
  logic            flush_wanted;

  // Applied and target values
  logic [3:0]      bankdis_applied;
  logic            target_enable;
  logic [3:0]      target_bankdis;
  logic [15:0]     perr_pending;
  logic            running;
  logic            settled;
  logic            change;

  // Events of one answer, against toggles of 0 after a ring reset
  logic            flush_event;
  logic            inject_event;

  pwc_sync u_acknowledge_sync (
    .clk (clk),
    .rst (rst_core),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign answer = request && acknowledge_seen;
  assign raise  = !request && !acknowledge_seen && (state != S_QUIET);

  assign flush_event  = answer && (answer_flush  != (answer_fresh ? 1'b0 : seen_flush));
  assign inject_event = answer && (answer_inject != (answer_fresh ? 1'b0 : seen_inject));

  assign running = (state == S_RUN) || (state == S_HOLD) || (state == S_FLUSH) || (state == S_RELEASE);
  assign settled = (state == S_RUN) && !flush_wanted && (got_enable == cfg_enable) && (got_bankdis == bankdis_applied);
  assign change  = flush_wanted || (got_enable != cfg_enable) || (got_bankdis != bankdis_applied);

  // Four-phase handshake, repeated continuously
  always_ff @(posedge clk) begin
    if (rst_core) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  // Request data has no reset, so that a core reset never changes it while
  // the ring side may sample it.
  always_ff @(posedge clk) begin
    if (raise) begin
      request_perr    <= perr_pending;
      request_enable  <= cfg_enable;
      request_bankdis <= bankdis_applied;
      request_flush   <= seen_flush;
      request_settled <= settled;
    end
  end

  // Answer capture
  always_ff @(posedge clk) begin
    if (rst_core) begin
      got_enable  <= 1'b0;
      got_bankdis <= '0;
      seen_flush  <= 1'b0;
      seen_inject <= 1'b0;
    end else if (answer) begin
      got_enable  <= answer_enable;
      got_bankdis <= answer_bankdis;
      seen_flush  <= answer_flush;
      seen_inject <= answer_inject;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst_core) begin
      state           <= S_QUIET;
      quiet_count     <= '0;
      hold_count      <= '0;
      hold            <= 1'b1;
      issue_fills     <= 1'b0;
      reset_inv_req   <= 1'b0;
      flush_req       <= 1'b0;
      flush_wanted    <= 1'b0;
      cfg_enable      <= 1'b0;
      bankdis_applied <= '0;
      target_enable   <= 1'b0;
      target_bankdis  <= '0;
    end else begin
      if (state != S_FETCH && flush_event) begin
        flush_wanted <= 1'b1;
      end

      case (state)
        S_QUIET: begin
          quiet_count <= quiet_count + 1'b1;
          if (quiet_count == 7'(QUIET_CYCLES - 1)) begin
            state <= S_FETCH;
          end
        end

        // The first answer is applied as it is, since the core was reset
        S_FETCH: begin
          if (answer) begin
            cfg_enable      <= answer_enable;
            bankdis_applied <= answer_bankdis;
            issue_fills     <= 1'b1;
            reset_inv_req   <= 1'b1;
            state           <= S_RESET_INV;
          end
        end

        S_RESET_INV: begin
          if (reset_inv_done) begin
            reset_inv_req <= 1'b0;
            hold          <= 1'b0;
            state         <= S_RUN;
          end
        end

        S_RUN: begin
          if (change) begin
            target_enable  <= got_enable;
            target_bankdis <= got_bankdis;
            flush_wanted   <= flush_event;
            hold           <= 1'b1;
            hold_count     <= '0;
            state          <= S_HOLD;
          end
        end

        // The new disables are applied with the flush request, so that the
        // bank map changes no later than the flush's KILL_ALL and every
        // walker loads its restarted lookup under the new map.
        S_HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == 5'(HOLD_CYCLES - 1)) begin
            flush_req       <= 1'b1;
            bankdis_applied <= target_bankdis;
            state           <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          if (flush_done) begin
            flush_req  <= 1'b0;
            cfg_enable <= target_enable;
            state      <= S_RELEASE;
          end
        end

        // Hold falls a cycle after the new values are in place
        S_RELEASE: begin
          hold  <= 1'b0;
          state <= S_RUN;
        end

        default: begin
          state <= S_QUIET;
        end
      endcase
    end
  end

  // Port acceptance and the bank remap
  always_ff @(posedge clk) begin
    if (rst_core) begin
      accept_requests <= 1'b0;
      accept_snoops   <= 1'b0;
      all_disabled    <= 1'b0;
      bank_map        <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      accept_requests <= running && cfg_enable;
      accept_snoops   <= running && !hold;
      all_disabled    <= &bankdis_applied;
      for (int unsigned b = 0; b < BANKS; b++) begin
        bank_map[b] <= 2'(b);
        for (int unsigned step = BANKS; step >= 1; step--) begin
          if (!bankdis_applied[2'(b + step - 1)]) begin
            bank_map[b] <= 2'(b + step - 1);
          end
        end
      end
    end
  end

  // Parity inject, taken by the first bank that installs
  always_ff @(posedge clk) begin
    if (rst_core) begin
      inject_pending <= 1'b0;
    end else if (state == S_FETCH && answer) begin
      inject_pending <= answer_fresh && answer_inject;
    end else if (inject_event) begin
      inject_pending <= 1'b1;
    end else if (inject_taken != '0) begin
      inject_pending <= 1'b0;
    end
  end

  // Parity errors not yet reported, moved into the request at each raise.
  // The first answer after a ring reset drops them, since they may predate
  // that reset.
  logic [15:0] perr_kept;
  logic [1:0]  perr_bank;
  logic [2:0]  perr_count;

  always_comb begin
    perr_bank  = '0;
    perr_count = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (perr_valid[b]) begin
        perr_bank = 2'(b);
      end
      perr_count = perr_count + 3'(perr_valid[b]);
    end
  end

  assign perr_kept = (raise || (answer && answer_fresh)) ? '0 : perr_pending;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      perr_pending <= '0;
    end else if (perr_valid != '0) begin
      if (!perr_kept[15]) begin
        perr_pending <= {1'b1, perr_count > 3'd1, perr_bank, perr_set[perr_bank], perr_way[perr_bank], 4'b0000};
      end else begin
        perr_pending <= perr_kept | 16'h4000;
      end
    end else begin
      perr_pending <= perr_kept;
    end
  end

endmodule
