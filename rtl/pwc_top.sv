// ----------------------------------------------------------------------
// pwc_top.sv: coherent page-table walk cache, top level
// ----------------------------------------------------------------------

module pwc_top
  import pwc_pkg::*;
#(
  parameter int WALKERS = pwc_pkg::WALKERS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tlb_req_valid,
  output logic         tlb_req_ready,
  input  logic [127:0] tlb_req_data,
  output logic         tlb_cpl_valid,
  input  logic         tlb_cpl_ready,
  output logic [127:0] tlb_cpl_data,
  output logic         tlb_inv_valid,
  input  logic         tlb_inv_ready,
  output logic [91:0]  tlb_inv_data,
  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic [55:0]  snp_req_data,
  output logic         snp_rsp_valid,
  input  logic         snp_rsp_ready,
  output logic [3:0]   snp_rsp_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [51:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [15:0]  ring_data_in,
  output logic [15:0]  ring_data_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic rst_ports;
  logic rst_core;
  logic ring_rst;
  logic fill_arvalid;

  // Ring and sequencer
  logic            cfg_enable;
  logic [3:0][1:0] bank_map;
  logic            all_disabled;
  logic            hold;
  logic            lookup_hold;
  logic            accept_requests;
  logic            accept_snoops;
  logic            issue_fills;
  logic            flush_req;
  logic            flush_done;
  logic            reset_inv_req;
  logic            reset_inv_done;
  logic            inject_pending;

  // Intake to walker pool
  logic      pop_valid;
  walk_req_t pop_req;
  logic      pop_ready;

  // Walker pool and crossbar
  logic [WALKERS-1:0]        lookup_valid;
  logic [WALKERS-1:0][1:0]   lookup_bank;
  lookup_req_t [WALKERS-1:0] lookup_req;
  logic [WALKERS-1:0]        lookup_grant;
  logic [3:0]                bank_grant;
  logic [3:0]                lane_credit_ok;
  logic [3:0]                rsp_valid;
  lookup_rsp_t [3:0]         rsp;
  logic [3:0]                fill_done_valid;
  logic [3:0][1:0]           fill_done_msr;
  logic [3:0]                fill_done_error;
  protect_t                  protect;
  logic [SEQ_W-1:0]          cpl_created;
  logic [SEQ_W-1:0]          cpl_accepted;

  // Crossbar and banks
  logic [3:0]        bank_req_valid;
  lookup_req_t [3:0] bank_req;
  logic [3:0]        bank_block;
  logic [3:0]        bank_rsp_valid;
  lookup_rsp_t [3:0] bank_rsp;
  logic [3:0]        bank_fill_done_valid;
  logic [3:0][1:0]   bank_fill_done_msr;
  logic [3:0]        bank_fill_done_error;

  // Snoops
  logic [3:0]                  bank_snoop_valid;
  logic [LA_W-1:0]             snoop_la;
  logic [SNOOP_ID_W-1:0]       snoop_id;
  logic [3:0]                  bank_snoop_ready;
  logic [SNOOPS-1:0]           pending_valid;
  logic [SNOOPS-1:0][LA_W-1:0] pending_la;
  logic                        snoop_take;

  // Fills
  logic [3:0]           rd_req_valid;
  logic [3:0][LA_W-1:0] rd_req_la;
  logic [3:0][1:0]      rd_req_msr;
  logic [3:0]           rd_req_ready;
  logic [3:0]           fill_valid;
  logic [1:0]           fill_msr;
  logic                 fill_error;
  logic [511:0]         fill_data;
  logic [1:0]           west_fill_msr;
  logic                 west_fill_error;
  logic [511:0]         west_fill_data;
  logic [3:0]           fill_ready;

  // Kills and invalidations
  logic [3:0]       kill_valid;
  bank_kill_t [3:0] kill_entry;
  logic [3:0]       kill_ready;
  kill_event_t      kill;
  logic             flush;
  logic             marker_valid;
  logic [3:0]       marker_id;
  logic [3:0]       marker_response;
  logic [SEQ_W-1:0] marker_count;
  logic [SEQ_W-1:0] inv_created;
  logic [SEQ_W-1:0] inv_accepted;

  // Parity
  logic [3:0]      inject_taken;
  logic [3:0]      perr_valid;
  logic [3:0][5:0] perr_set;
  logic [3:0][1:0] perr_way;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // No lookup is granted while every bank is disabled
  assign lookup_hold = hold | all_disabled;

  // Snoop accepted at the port, which blocks reads of its line at once
  assign snoop_take = snp_req_valid & snp_req_ready;

  // ====================================================================
  // Resets
  // ====================================================================

  pwc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_ports (rst_ports),
    .rst_core  (rst_core)
  );

  // The ring node resets with the earlier output, as a port register
  pwc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_ports (ring_rst),
    .rst_core  ()
  );

  // The AXI slave takes rst_n as its own reset, so the read address valid
  // is gated with the raw pin and is low from the moment rst_n falls. The
  // register behind it clears only after the synchronizer.
  assign axi_arvalid = fill_arvalid & rst_n;

  // ====================================================================
  // Register ring
  // ====================================================================

  pwc_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_data_in    (ring_data_in),
    .ring_data_out   (ring_data_out),
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .bank_map        (bank_map),
    .all_disabled    (all_disabled),
    .hold            (hold),
    .accept_requests (accept_requests),
    .accept_snoops   (accept_snoops),
    .issue_fills     (issue_fills),
    .flush_req       (flush_req),
    .flush_done      (flush_done),
    .reset_inv_req   (reset_inv_req),
    .reset_inv_done  (reset_inv_done),
    .inject_pending  (inject_pending),
    .inject_taken    (inject_taken),
    .perr_valid      (perr_valid),
    .perr_set        (perr_set),
    .perr_way        (perr_way)
  );

  // ====================================================================
  // Requests and walkers
  // ====================================================================

  pwc_intake u_intake (
    .clk           (clk),
    .rst_ports     (rst_ports),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .tlb_req_valid (tlb_req_valid),
    .tlb_req_ready (tlb_req_ready),
    .tlb_req_data  (tlb_req_data),
    .accept        (accept_requests),
    .pop_valid     (pop_valid),
    .pop_req       (pop_req),
    .pop_ready     (pop_ready)
  );

  pwc_walker_pool #(
    .WALKERS (WALKERS)
  ) u_pool (
    .clk             (clk),
    .rst_ports       (rst_ports),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .pop_valid       (pop_valid),
    .pop_req         (pop_req),
    .pop_ready       (pop_ready),
    .lookup_valid    (lookup_valid),
    .lookup_bank     (lookup_bank),
    .lookup_req      (lookup_req),
    .lookup_grant    (lookup_grant),
    .bank_grant      (bank_grant),
    .lane_credit_ok  (lane_credit_ok),
    .rsp_valid       (rsp_valid),
    .rsp             (rsp),
    .fill_done_valid (fill_done_valid),
    .fill_done_msr   (fill_done_msr),
    .fill_done_error (fill_done_error),
    .kill            (kill),
    .bank_map        (bank_map),
    .protect         (protect),
    .tlb_cpl_valid   (tlb_cpl_valid),
    .tlb_cpl_ready   (tlb_cpl_ready),
    .tlb_cpl_data    (tlb_cpl_data),
    .cpl_created     (cpl_created),
    .cpl_accepted    (cpl_accepted)
  );

  pwc_xbar #(
    .WALKERS (WALKERS)
  ) u_xbar (
    .clk                  (clk),
    .rst_core             (rst_core),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_bank          (lookup_bank),
    .lookup_req           (lookup_req),
    .lookup_grant         (lookup_grant),
    .bank_grant           (bank_grant),
    .lane_credit_ok       (lane_credit_ok),
    .bank_block           (bank_block),
    .hold                 (lookup_hold),
    .bank_req_valid       (bank_req_valid),
    .bank_req             (bank_req),
    .bank_rsp_valid       (bank_rsp_valid),
    .bank_rsp             (bank_rsp),
    .bank_fill_done_valid (bank_fill_done_valid),
    .bank_fill_done_msr   (bank_fill_done_msr),
    .bank_fill_done_error (bank_fill_done_error),
    .rsp_valid            (rsp_valid),
    .rsp                  (rsp),
    .fill_done_valid      (fill_done_valid),
    .fill_done_msr        (fill_done_msr),
    .fill_done_error      (fill_done_error)
  );

  // ====================================================================
  // Banks
  // ====================================================================

  pwc_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .req_valid       (bank_req_valid[0]),
    .req             (bank_req[0]),
    .block           (bank_block[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp             (bank_rsp[0]),
    .fill_done_valid (bank_fill_done_valid[0]),
    .fill_done_msr   (bank_fill_done_msr[0]),
    .fill_done_error (bank_fill_done_error[0]),
    .snoop_valid     (bank_snoop_valid[0]),
    .snoop_la        (snoop_la),
    .snoop_id        (snoop_id),
    .snoop_ready     (bank_snoop_ready[0]),
    .rd_req_valid    (rd_req_valid[0]),
    .rd_req_la       (rd_req_la[0]),
    .rd_req_msr      (rd_req_msr[0]),
    .rd_req_ready    (rd_req_ready[0]),
    .fill_valid      (fill_valid[0]),
    .fill_msr        (west_fill_msr),
    .fill_error      (west_fill_error),
    .fill_data       (west_fill_data),
    .fill_ready      (fill_ready[0]),
    .kill_valid      (kill_valid[0]),
    .kill_entry      (kill_entry[0]),
    .kill_ready      (kill_ready[0]),
    .flush           (flush),
    .protect         (protect),
    .hold            (hold),
    .issue_fills     (issue_fills),
    .inject_pending  (inject_pending),
    .inject_taken    (inject_taken[0]),
    .perr_valid      (perr_valid[0]),
    .perr_set        (perr_set[0]),
    .perr_way        (perr_way[0])
  );

  pwc_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .req_valid       (bank_req_valid[1]),
    .req             (bank_req[1]),
    .block           (bank_block[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp             (bank_rsp[1]),
    .fill_done_valid (bank_fill_done_valid[1]),
    .fill_done_msr   (bank_fill_done_msr[1]),
    .fill_done_error (bank_fill_done_error[1]),
    .snoop_valid     (bank_snoop_valid[1]),
    .snoop_la        (snoop_la),
    .snoop_id        (snoop_id),
    .snoop_ready     (bank_snoop_ready[1]),
    .rd_req_valid    (rd_req_valid[1]),
    .rd_req_la       (rd_req_la[1]),
    .rd_req_msr      (rd_req_msr[1]),
    .rd_req_ready    (rd_req_ready[1]),
    .fill_valid      (fill_valid[1]),
    .fill_msr        (fill_msr),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[1]),
    .kill_valid      (kill_valid[1]),
    .kill_entry      (kill_entry[1]),
    .kill_ready      (kill_ready[1]),
    .flush           (flush),
    .protect         (protect),
    .hold            (hold),
    .issue_fills     (issue_fills),
    .inject_pending  (inject_pending),
    .inject_taken    (inject_taken[1]),
    .perr_valid      (perr_valid[1]),
    .perr_set        (perr_set[1]),
    .perr_way        (perr_way[1])
  );

  pwc_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .req_valid       (bank_req_valid[2]),
    .req             (bank_req[2]),
    .block           (bank_block[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp             (bank_rsp[2]),
    .fill_done_valid (bank_fill_done_valid[2]),
    .fill_done_msr   (bank_fill_done_msr[2]),
    .fill_done_error (bank_fill_done_error[2]),
    .snoop_valid     (bank_snoop_valid[2]),
    .snoop_la        (snoop_la),
    .snoop_id        (snoop_id),
    .snoop_ready     (bank_snoop_ready[2]),
    .rd_req_valid    (rd_req_valid[2]),
    .rd_req_la       (rd_req_la[2]),
    .rd_req_msr      (rd_req_msr[2]),
    .rd_req_ready    (rd_req_ready[2]),
    .fill_valid      (fill_valid[2]),
    .fill_msr        (west_fill_msr),
    .fill_error      (west_fill_error),
    .fill_data       (west_fill_data),
    .fill_ready      (fill_ready[2]),
    .kill_valid      (kill_valid[2]),
    .kill_entry      (kill_entry[2]),
    .kill_ready      (kill_ready[2]),
    .flush           (flush),
    .protect         (protect),
    .hold            (hold),
    .issue_fills     (issue_fills),
    .inject_pending  (inject_pending),
    .inject_taken    (inject_taken[2]),
    .perr_valid      (perr_valid[2]),
    .perr_set        (perr_set[2]),
    .perr_way        (perr_way[2])
  );

  pwc_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .req_valid       (bank_req_valid[3]),
    .req             (bank_req[3]),
    .block           (bank_block[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp             (bank_rsp[3]),
    .fill_done_valid (bank_fill_done_valid[3]),
    .fill_done_msr   (bank_fill_done_msr[3]),
    .fill_done_error (bank_fill_done_error[3]),
    .snoop_valid     (bank_snoop_valid[3]),
    .snoop_la        (snoop_la),
    .snoop_id        (snoop_id),
    .snoop_ready     (bank_snoop_ready[3]),
    .rd_req_valid    (rd_req_valid[3]),
    .rd_req_la       (rd_req_la[3]),
    .rd_req_msr      (rd_req_msr[3]),
    .rd_req_ready    (rd_req_ready[3]),
    .fill_valid      (fill_valid[3]),
    .fill_msr        (fill_msr),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready[3]),
    .kill_valid      (kill_valid[3]),
    .kill_entry      (kill_entry[3]),
    .kill_ready      (kill_ready[3]),
    .flush           (flush),
    .protect         (protect),
    .hold            (hold),
    .issue_fills     (issue_fills),
    .inject_pending  (inject_pending),
    .inject_taken    (inject_taken[3]),
    .perr_valid      (perr_valid[3]),
    .perr_set        (perr_set[3]),
    .perr_way        (perr_way[3])
  );

  // ====================================================================
  // Snoops, fills and invalidations
  // ====================================================================

  pwc_snoop u_snoop (
    .clk              (clk),
    .rst_ports        (rst_ports),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_data     (snp_req_data),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_data     (snp_rsp_data),
    .accept           (accept_snoops),
    .bank_map         (bank_map),
    .all_disabled     (all_disabled),
    .bank_snoop_valid (bank_snoop_valid),
    .snoop_la         (snoop_la),
    .snoop_id         (snoop_id),
    .bank_snoop_ready (bank_snoop_ready),
    .marker_valid     (marker_valid),
    .marker_id        (marker_id),
    .marker_response  (marker_response),
    .marker_count     (marker_count),
    .inv_created      (inv_created),
    .inv_accepted     (inv_accepted),
    .pending_valid    (pending_valid),
    .pending_la       (pending_la)
  );

  pwc_fill u_fill (
    .clk             (clk),
    .rst_ports       (rst_ports),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .issue_fills     (issue_fills),
    .rd_req_valid    (rd_req_valid),
    .rd_req_la       (rd_req_la),
    .rd_req_msr      (rd_req_msr),
    .rd_req_ready    (rd_req_ready),
    .pending_valid   (pending_valid),
    .pending_la      (pending_la),
    .snoop_take      (snoop_take),
    .snoop_take_la   (snp_req_data[LA_W-1:0]),
    .axi_arvalid     (fill_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .fill_valid      (fill_valid),
    .fill_msr        (fill_msr),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .west_fill_msr   (west_fill_msr),
    .west_fill_error (west_fill_error),
    .west_fill_data  (west_fill_data),
    .fill_ready      (fill_ready)
  );

  pwc_invq u_invq (
    .clk             (clk),
    .rst_ports       (rst_ports),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .kill_valid      (kill_valid),
    .kill_entry      (kill_entry),
    .kill_ready      (kill_ready),
    .kill            (kill),
    .flush           (flush),
    .flush_req       (flush_req),
    .flush_done      (flush_done),
    .reset_inv_req   (reset_inv_req),
    .reset_inv_done  (reset_inv_done),
    .cpl_created     (cpl_created),
    .cpl_accepted    (cpl_accepted),
    .tlb_inv_valid   (tlb_inv_valid),
    .tlb_inv_ready   (tlb_inv_ready),
    .tlb_inv_data    (tlb_inv_data),
    .marker_valid    (marker_valid),
    .marker_id       (marker_id),
    .marker_response (marker_response),
    .marker_count    (marker_count),
    .inv_created     (inv_created),
    .inv_accepted    (inv_accepted)
  );

endmodule
