// ----------------------------------------------------------------------
// pwc_bank.sv: cache bank with lookup, snoop and install pipelines
// ----------------------------------------------------------------------

module pwc_bank
  import pwc_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int BANK = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         scan_en,
  input  logic         req_valid,
  input  lookup_req_t  req,
  output logic         block,
  output logic         rsp_valid,
  output lookup_rsp_t  rsp,
  output logic         fill_done_valid,
  output logic [1:0]   fill_done_msr,
  output logic         fill_done_error,
  input  logic         snoop_valid,
  input  logic [45:0]  snoop_la,
  input  logic [3:0]   snoop_id,
  output logic         snoop_ready,
  output logic         rd_req_valid,
  output logic [45:0]  rd_req_la,
  output logic [1:0]   rd_req_msr,
  input  logic         rd_req_ready,
  input  logic         fill_valid,
  input  logic [1:0]   fill_msr,
  input  logic         fill_error,
  input  logic [511:0] fill_data,
  output logic         fill_ready,
  output logic         kill_valid,
  output bank_kill_t   kill_entry,
  input  logic         kill_ready,
  input  logic         flush,
  input  protect_t     protect,
  input  logic         hold,
  input  logic         issue_fills,
  input  logic         inject_pending,
  output logic         inject_taken,
  output logic         perr_valid,
  output logic [5:0]   perr_set,
  output logic [1:0]   perr_way
);

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------

  localparam int ENTRY_W = TAG_W + DOMAIN_W + 4;
  localparam int COPY_W  = DOMAIN_W + 2;

  function automatic int index_width(input int count);
    int width;
    width = 1;
    for (int shift = 1; shift < 16; shift++) begin
      if ((1 << shift) < count) begin
        width = shift + 1;
      end
    end
    return width;
  endfunction

  localparam int KILL_INDEX_W = index_width(KILL_DEPTH);
  localparam int KILL_COUNT_W = index_width(KILL_DEPTH + 1);

  // Miss-status register states
  localparam logic [2:0] MSR_FREE      = 3'd0;
  localparam logic [2:0] MSR_PENDING   = 3'd1;
  localparam logic [2:0] MSR_INSTALL   = 3'd2;
  localparam logic [2:0] MSR_INSTALLED = 3'd3;

  // Install sequence, R = row read cycle, W = write cycle (R + 4):
  //   BLOCK   R-2  crossbar blocked, no lookup reads the tag macro at R
  //   CLOSE   R-1  snoop intake closed, no snoop reads the snoop macros R to W
  //   READ    R    tag and snoop rows of the set read, crossbar blocked
  //   LATCH   R+1  rows registered
  //   PROTECT R+2  protected ways found, crossbar blocked (no tag read at W)
  //   CHOOSE  R+3  way chosen, victim valid cleared and its kill queued
  //   WRITE   W    data, tag and snoop rows written, valid set
  //   RETIRE  W+1  miss-status register still visible, then freed
  // The crossbar grant of cycle W-4 (READ) would read data at W, so READ
  // blocks it too. A lookup that hit the victim before CHOOSE has read its
  // data by CHOOSE. A lookup that read the old tag row makes its
  // miss-status compare by RETIRE, where it gets ST_RETRY.
  localparam logic [3:0] INSTALL_IDLE    = 4'd0;
  localparam logic [3:0] INSTALL_BLOCK   = 4'd1;
  localparam logic [3:0] INSTALL_CLOSE   = 4'd2;
  localparam logic [3:0] INSTALL_READ    = 4'd3;
  localparam logic [3:0] INSTALL_LATCH   = 4'd4;
  localparam logic [3:0] INSTALL_PROTECT = 4'd5;
  localparam logic [3:0] INSTALL_CHOOSE  = 4'd6;
  localparam logic [3:0] INSTALL_WRITE   = 4'd7;
  localparam logic [3:0] INSTALL_RETIRE  = 4'd8;

  function automatic logic [1:0] first_one(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // ----------------------------------------------------------------------
  // Declarations shared by the pipelines
  // ----------------------------------------------------------------------

  logic [SETS-1:0][WAYS-1:0] line_valid;

  logic [MSRS-1:0][2:0]          msr_state;
  logic [MSRS-1:0]               msr_stale;
  logic [MSRS-1:0]               msr_need_read;
  logic [MSRS-1:0][LA_W-1:0]     msr_la;
  logic [MSRS-1:0][DOMAIN_W-1:0] msr_domain;
  logic [MSRS-1:0][1:0]          msr_level;

  logic [3:0] install_state;
  logic [3:0] install_state_next;
  logic [1:0] install_msr;
  logic [5:0] install_set;
  logic [1:0] install_way;
  logic       install_read;
  logic       install_write;
  logic       install_blocked;
  logic       install_abort;
  logic       install_commit;
  logic       install_retire;

  logic       done_valid;
  logic [1:0] done_msr;
  logic       done_error;

  logic [MSRS-1:0] msr_cancel;
  logic            rd_req_valid_q;

  // Macro ports
  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [255:0] tag_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] tag_rdata;
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]         data_ce;
  logic [3:0][7:0]    data_addr;
  logic [3:0][127:0]  data_rdata;
  logic               data_we;

  logic         snoop_ce;
  logic         snoop_we;
  logic [5:0]   snoop_addr;
  logic [255:0] dup_wdata;
  logic [255:0] map_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] dup_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [255:0] map_rdata;

  // ----------------------------------------------------------------------
  // Lookup input register, cycle 2
  // ----------------------------------------------------------------------

  logic        input_valid;
  lookup_req_t input_req;
  logic        input_clock;

  always_ff @(posedge clk) begin
    input_valid <= req_valid && !rst_core;
  end

  pwc_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (req_valid),
    .test_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_req <= req;
  end

  // ----------------------------------------------------------------------
  // Tag compare, cycle 3
  // ----------------------------------------------------------------------

  logic        compare_valid;
  lookup_req_t compare_req;
  logic        compare_clock;

  always_ff @(posedge clk) begin
    compare_valid <= input_valid && !rst_core;
  end

  pwc_clock_gate u_gate_compare (
    .clk     (clk),
    .enable  (input_valid),
    .test_en (scan_en),
    .gclk    (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_req <= input_req;
  end

  logic       read_valid;
  logic [5:0] read_set;
  logic [3:0] read_parity_error;

  logic [5:0]       compare_set;
  logic [TAG_W-1:0] compare_tag;
  logic [WAYS-1:0]  compare_hit;
  logic [WAYS-1:0]  compare_parity_error;

  assign compare_set = compare_req.la[7:2];
  assign compare_tag = {compare_req.la[45:8], compare_req.la[1:0]};

  // A parity error found one cycle earlier has not yet cleared its valid
  // flop, so it is masked here to avoid logging the same way twice.
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic [ENTRY_W-1:0] entry;
    logic               match;
    logic               parity_bad;
    logic               clearing;
    logic               present;

    assign entry      = tag_rdata[ENTRY_W*way +: ENTRY_W];
    assign match      = (entry[TAG_W-1:0] == compare_tag)
                     && (entry[TAG_W+2:TAG_W+1] == compare_req.level)
                     && (entry[TAG_W+DOMAIN_W+2:TAG_W+3] == compare_req.domain);
    assign parity_bad = ^entry;
    assign clearing   = read_valid && read_parity_error[way] && (read_set == compare_set);
    assign present    = line_valid[compare_set][way] && !clearing;

    assign compare_hit[way]          = present && match && !parity_bad;
    assign compare_parity_error[way] = present && parity_bad;
  end

  // Lookup of the oldest walk's present line
  logic compare_oldest;

  assign compare_oldest = (compare_req.domain == protect.domain)
                       && protect.valid[compare_req.level]
                       && (protect.la[compare_req.level] == compare_req.la);

  // ----------------------------------------------------------------------
  // Data read and miss handling, cycle 4
  // ----------------------------------------------------------------------

  lookup_req_t read_req;
  logic [3:0]  read_hit;
  logic        read_oldest;
  logic        read_clock;

  always_ff @(posedge clk) begin
    read_valid <= compare_valid && !rst_core;
  end

  pwc_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (compare_valid),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_req          <= compare_req;
    read_hit          <= compare_hit;
    read_oldest       <= compare_oldest;
    read_parity_error <= compare_parity_error;
  end

  logic       read_hit_any;
  logic [1:0] read_hit_way;
  logic       read_miss;

  assign read_set     = read_req.la[7:2];
  assign read_hit_any = |read_hit;
  assign read_hit_way = first_one(read_hit);
  assign read_miss    = read_valid && !read_hit_any;

  // Miss-status match on (line, domain, level)
  logic [MSRS-1:0] lookup_match;
  logic [MSRS-1:0] msr_is_free;
  logic            lookup_match_any;
  logic [1:0]      lookup_match_msr;
  logic            free_several;
  logic            keep_last;
  logic            allocate_open;
  logic [1:0]      allocate_msr;

  always_comb begin
    for (int m = 0; m < MSRS; m++) begin
      msr_is_free[m]  = msr_state[m] == MSR_FREE;
      lookup_match[m] = !msr_is_free[m]
                     && (msr_la[m] == read_req.la)
                     && (msr_domain[m] == read_req.domain)
                     && (msr_level[m] == read_req.level);
    end
  end

  assign lookup_match_any = |lookup_match;
  assign lookup_match_msr = first_one(lookup_match);

  // Once a lookup of the oldest walk has found no free register, the last
  // free register is kept for that walk. Younger misses could otherwise
  // take every register that frees, and the oldest walk would be answered
  // ST_RETRY for ever.
  assign free_several  = |(msr_is_free & (msr_is_free - MSRS'(1)));
  assign allocate_open = issue_fills && (free_several || (|msr_is_free && (read_oldest || !keep_last)));
  assign allocate_msr  = first_one(msr_is_free);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      keep_last <= 1'b0;
    end else if (read_valid && read_oldest) begin
      keep_last <= read_miss && !read_req.bus_error && !lookup_match_any && !(|msr_is_free);
    end else if (&msr_is_free) begin
      keep_last <= 1'b0;
    end
  end

  logic [2:0]      read_status;
  logic [1:0]      read_msr;
  logic            lookup_allocate;
  logic [MSRS-1:0] msr_allocate;

  // A lookup that carries bus_error repeats a read that failed while the
  // walk waited for it, and ends the walk whatever the cache now holds
  always_comb begin
    read_status     = ST_RETRY;
    read_msr        = lookup_match_msr;
    lookup_allocate = 1'b0;
    if (read_req.bus_error) begin
      read_status = ST_BUS_ERROR;
    end else if (lookup_match_any) begin
      if (msr_state[lookup_match_msr] == MSR_PENDING) begin
        read_status = ST_WAIT;
      end
    end else if (allocate_open) begin
      read_status     = ST_WAIT;
      read_msr        = allocate_msr;
      lookup_allocate = read_miss;
    end
  end

  always_comb begin
    for (int m = 0; m < MSRS; m++) begin
      msr_allocate[m] = lookup_allocate && (allocate_msr == 2'(m));
    end
  end

  // Data macro of quarter entry[2:1], address {set, way}
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      data_ce[q]   = install_write
                  || (read_valid && read_hit_any && (read_req.entry[2:1] == 2'(q)));
      data_addr[q] = install_write ? {install_set, install_way} : {read_set, read_hit_way};
    end
  end

  assign data_we = install_write && !install_blocked;

  // Parity error log and kill
  logic perr_valid_q;
  logic parity_detect;

  assign parity_detect = read_valid && |read_parity_error;

  always_ff @(posedge clk) begin
    perr_valid_q <= parity_detect && !rst_core;
    perr_set     <= read_set;
    perr_way     <= first_one(read_parity_error);
  end

  assign perr_valid = perr_valid_q;

  // ----------------------------------------------------------------------
  // Entry select and response, cycle 5
  // ----------------------------------------------------------------------

  logic                   select_valid;
  logic                   select_clock;
  logic [WALKER_ID_W-1:0] select_walker;
  logic [1:0]             select_perm;
  logic [1:0]             select_access;
  logic                   select_leaf;
  logic [1:0]             select_quarter;
  logic                   select_half;
  logic                   select_hit;
  logic [2:0]             select_status;
  logic [1:0]             select_msr;
  logic                   select_done_seen;
  logic                   select_error_seen;

  always_ff @(posedge clk) begin
    select_valid <= read_valid && !rst_core;
  end

  pwc_clock_gate u_gate_select (
    .clk     (clk),
    .enable  (read_valid),
    .test_en (scan_en),
    .gclk    (select_clock)
  );

  // ST_WAIT turns into ST_RETRY when the register's fill_done is raised
  // between the compare and the response, because the walker would miss it.
  // A failed read turns it into ST_BUS_ERROR instead, as for a walk that
  // waited.
  always_ff @(posedge select_clock) begin
    select_walker    <= read_req.walker;
    select_perm      <= read_req.perm;
    select_access    <= read_req.access;
    select_leaf      <= read_req.level == 2'd0;
    select_quarter   <= read_req.entry[2:1];
    select_half      <= read_req.entry[0];
    select_hit        <= read_hit_any && !read_req.bus_error;
    select_status     <= read_status;
    select_msr        <= read_msr;
    select_done_seen  <= done_valid && (done_msr == read_msr);
    select_error_seen <= done_valid && done_error && (done_msr == read_msr);
  end

  logic [127:0]     select_quarter_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]      select_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]       select_perm_new;
  logic             select_present;
  logic             select_fault;
  logic             select_done_now;
  logic             select_wait_lost;
  logic             select_wait_error;
  logic [2:0]       response_status;
  logic [PPN_W-1:0] response_ppn;
  logic [1:0]       response_perm;

  assign select_quarter_data = data_rdata[select_quarter];
  assign select_entry        = select_half ? select_quarter_data[127:64] : select_quarter_data[63:0];
  assign select_perm_new     = select_perm & select_entry[1:0];
  assign select_present      = |select_entry[1:0];
  assign select_fault        = |(select_access & ~select_perm_new);
  assign select_done_now     = done_valid && (done_msr == select_msr);
  assign select_wait_lost    = select_done_seen || select_done_now;
  assign select_wait_error   = select_error_seen || (select_done_now && done_error);

  always_comb begin
    response_status = select_status;
    response_ppn    = '0;
    response_perm   = '0;
    if (select_hit) begin
      response_ppn  = select_entry[51:12];
      response_perm = select_perm_new;
      if (!select_present) begin
        response_status = ST_NOT_PRESENT;
      end else if (select_fault) begin
        response_status = ST_PERMISSION;
      end else if (select_leaf) begin
        response_status = ST_LEAF;
      end else begin
        response_status = ST_NEXT;
      end
    end else if ((select_status == ST_WAIT) && select_wait_lost) begin
      response_status = select_wait_error ? ST_BUS_ERROR : ST_RETRY;
    end
  end

  logic response_clock;

  always_ff @(posedge clk) begin
    rsp_valid <= select_valid && !rst_core;
  end

  pwc_clock_gate u_gate_response (
    .clk     (clk),
    .enable  (select_valid),
    .test_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp.walker <= select_walker;
    rsp.status <= response_status;
    rsp.ppn    <= response_ppn;
    rsp.perm   <= response_perm;
    rsp.msr    <= select_msr;
  end

  // ----------------------------------------------------------------------
  // Snoop pipeline
  // ----------------------------------------------------------------------

  logic snoop_ready_q;
  logic snoop_accept;

  assign snoop_ready  = snoop_ready_q;
  assign snoop_accept = snoop_valid && snoop_ready_q;

  // Snoop-tag read
  logic        snoop_read_valid;
  logic [45:0] snoop_read_la;
  logic [3:0]  snoop_read_id;
  logic        snoop_read_clock;

  always_ff @(posedge clk) begin
    snoop_read_valid <= snoop_accept && !rst_core;
  end

  pwc_clock_gate u_gate_snoop_read (
    .clk     (clk),
    .enable  (snoop_accept),
    .test_en (scan_en),
    .gclk    (snoop_read_clock)
  );

  always_ff @(posedge snoop_read_clock) begin
    snoop_read_la <= snoop_la;
    snoop_read_id <= snoop_id;
  end

  // Snoop compare
  logic        snoop_compare_valid;
  logic [45:0] snoop_compare_la;
  logic [3:0]  snoop_compare_id;
  logic        snoop_compare_clock;

  always_ff @(posedge clk) begin
    snoop_compare_valid <= snoop_read_valid && !rst_core;
  end

  pwc_clock_gate u_gate_snoop_compare (
    .clk     (clk),
    .enable  (snoop_read_valid),
    .test_en (scan_en),
    .gclk    (snoop_compare_clock)
  );

  always_ff @(posedge snoop_compare_clock) begin
    snoop_compare_la <= snoop_read_la;
    snoop_compare_id <= snoop_read_id;
  end

  logic [5:0]       snoop_set;
  logic [TAG_W-1:0] snoop_tag;
  logic [WAYS-1:0]  snoop_way_hit;

  assign snoop_set = snoop_compare_la[7:2];
  assign snoop_tag = {snoop_compare_la[45:8], snoop_compare_la[1:0]};

  for (genvar way = 0; way < WAYS; way++) begin : g_snoop_compare
    assign snoop_way_hit[way] = snoop_compare_valid
                             && line_valid[snoop_set][way]
                             && (dup_rdata[TAG_W*way +: TAG_W] == snoop_tag);
  end

  // Miss-status match on the line alone. A pending or installing register
  // is cancelled. One that has written its line but is still visible had
  // its rows written after this snoop read them, so its way is killed here.
  logic [MSRS-1:0] snoop_msr_match;
  logic            snoop_installed_hit;

  always_comb begin
    for (int m = 0; m < MSRS; m++) begin
      snoop_msr_match[m] = snoop_compare_valid
                        && (msr_state[m] != MSR_FREE)
                        && (msr_la[m] == snoop_compare_la);
      msr_cancel[m]      = snoop_msr_match[m]
                        && ((msr_state[m] == MSR_PENDING) || (msr_state[m] == MSR_INSTALL));
    end
  end

  assign snoop_installed_hit = snoop_msr_match[install_msr]
                            && (msr_state[install_msr] == MSR_INSTALLED)
                            && line_valid[install_set][install_way];

  logic [WAYS-1:0] snoop_kill_ways;
  bank_kill_t      snoop_entry;

  always_comb begin
    snoop_kill_ways = snoop_way_hit;
    if (snoop_installed_hit) begin
      snoop_kill_ways[install_way] = 1'b1;
    end
  end

  always_comb begin
    snoop_entry          = '0;
    snoop_entry.cause    = CAUSE_SNOOP;
    snoop_entry.marker   = 1'b1;
    snoop_entry.snoop_id = snoop_compare_id;
    snoop_entry.response = {2'b00, |msr_cancel, |snoop_kill_ways};
    snoop_entry.la       = snoop_compare_la;
    snoop_entry.msr_hit  = |msr_cancel || snoop_installed_hit;
    snoop_entry.ways     = snoop_kill_ways;
    for (int way = 0; way < WAYS; way++) begin
      if (snoop_way_hit[way]) begin
        snoop_entry.copies[way] = map_rdata[COPY_W*way +: COPY_W];
      end
    end
    if (snoop_installed_hit) begin
      snoop_entry.copies[install_way].domain = msr_domain[install_msr];
      snoop_entry.copies[install_way].level  = msr_level[install_msr];
    end
  end

  // ----------------------------------------------------------------------
  // Fill intake
  // ----------------------------------------------------------------------

  logic       fill_ready_q;
  logic       fill_take;
  logic [2:0] fill_msr_state;
  logic       fill_pending;
  logic       fill_stale;
  logic       fill_drop;
  logic       fill_fail;
  logic       install_candidate;
  logic       install_start;
  logic       kill_room;

  assign fill_ready = fill_ready_q;

  // fill_valid is ignored in the cycle of fill_ready, because the fill bus
  // is released only at the end of that cycle.
  assign fill_take         = (install_state == INSTALL_IDLE) && fill_valid && !fill_ready_q;
  assign fill_msr_state    = msr_state[fill_msr];
  assign fill_pending      = fill_msr_state == MSR_PENDING;
  assign fill_stale        = msr_stale[fill_msr] || msr_cancel[fill_msr] || flush;
  assign fill_drop         = fill_take && (!fill_pending || fill_stale);
  assign fill_fail         = fill_take && fill_pending && !fill_stale && fill_error;
  assign install_candidate = fill_take && fill_pending && !msr_stale[fill_msr] && !fill_error;
  assign install_start     = install_candidate && !fill_stale && !hold && !snoop_ready_q && kill_room;

  // ----------------------------------------------------------------------
  // Install sequence
  // ----------------------------------------------------------------------

  always_comb begin
    install_state_next = install_state;
    case (install_state)
      INSTALL_IDLE: begin
        if (install_start) begin
          install_state_next = INSTALL_BLOCK;
        end
      end
      INSTALL_BLOCK:   install_state_next = INSTALL_CLOSE;
      INSTALL_CLOSE:   install_state_next = INSTALL_READ;
      INSTALL_READ:    install_state_next = INSTALL_LATCH;
      INSTALL_LATCH:   install_state_next = INSTALL_PROTECT;
      INSTALL_PROTECT: install_state_next = INSTALL_CHOOSE;
      INSTALL_CHOOSE:  install_state_next = INSTALL_WRITE;
      INSTALL_WRITE:   install_state_next = INSTALL_RETIRE;
      default:         install_state_next = INSTALL_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      install_state <= INSTALL_IDLE;
    end else begin
      install_state <= install_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (install_start) begin
      install_msr <= fill_msr;
      install_set <= msr_la[fill_msr][7:2];
    end
  end

  // Macro port controls from flops of their own, because they fan out to
  // every address and enable pin of the seven macros
  always_ff @(posedge clk) begin
    install_read  <= (install_state_next == INSTALL_READ) && !rst_core;
    install_write <= (install_state_next == INSTALL_WRITE) && !rst_core;
  end

  // Row registers
  logic [WAYS-1:0][ENTRY_W-1:0] row_tag;
  logic [WAYS-1:0][TAG_W-1:0]   row_dup;
  logic [WAYS-1:0][COPY_W-1:0]  row_map;
  logic                         row_clock;

  pwc_clock_gate u_gate_row (
    .clk     (clk),
    .enable  (install_state == INSTALL_LATCH),
    .test_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_tag <= tag_rdata[WAYS*ENTRY_W-1:0];
    row_dup <= dup_rdata[WAYS*TAG_W-1:0];
    row_map <= map_rdata[WAYS*COPY_W-1:0];
  end

  // Ways that the oldest walk holds
  logic [WAYS-1:0] protect_mask;
  logic [WAYS-1:0] protect_now;

  for (genvar way = 0; way < WAYS; way++) begin : g_protect
    logic [LA_W-1:0]     way_la;
    logic [DOMAIN_W-1:0] way_domain;
    logic [1:0]          way_level;

    assign way_la     = {row_dup[way][TAG_W-1:2], install_set, row_dup[way][1:0]};
    assign way_domain = row_map[way][COPY_W-1:2];
    assign way_level  = row_map[way][1:0];

    assign protect_now[way] = (way_domain == protect.domain)
                           && protect.valid[way_level]
                           && (protect.la[way_level] == way_la);
  end

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_PROTECT) begin
      protect_mask <= protect_now;
    end
  end

  // Way choice: first invalid way, else round robin over unprotected ways
  logic [1:0]      replace_pointer;
  logic [WAYS-1:0] choose_invalid;
  logic [WAYS-1:0] choose_open;
  logic [1:0]      choose_way;
  logic            choose_victim;
  logic            victim_push;

  assign choose_invalid = ~line_valid[install_set];
  assign choose_open    = ~protect_mask;

  always_comb begin
    choose_way    = replace_pointer;
    choose_victim = 1'b0;
    if (|choose_invalid) begin
      choose_way = first_one(choose_invalid);
    end else begin
      choose_victim = 1'b1;
      for (int step = 3; step >= 0; step--) begin
        if (choose_open[2'(replace_pointer + 2'(step))]) begin
          choose_way = 2'(replace_pointer + 2'(step));
        end
      end
    end
  end

  assign victim_push = (install_state == INSTALL_CHOOSE) && choose_victim && (|choose_open);

  // With every way valid and protected the fill is dropped as if cancelled,
  // so the oldest walk keeps its lines and the fill bus never waits
  always_ff @(posedge clk) begin
    if (install_state == INSTALL_CHOOSE) begin
      install_blocked <= choose_victim && !(|choose_open);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      replace_pointer <= 2'd0;
    end else if (victim_push) begin
      replace_pointer <= choose_way + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (install_state == INSTALL_CHOOSE) begin
      install_way <= choose_way;
    end
  end

  bank_kill_t victim_entry;

  always_comb begin
    victim_entry                    = '0;
    victim_entry.cause              = CAUSE_REPLACE;
    victim_entry.la                 = {row_dup[choose_way][TAG_W-1:2], install_set, row_dup[choose_way][1:0]};
    victim_entry.ways[choose_way]   = 1'b1;
    victim_entry.copies[choose_way] = row_map[choose_way];
  end

  // Merged rows. A flush or a cancel in the write cycle still writes the
  // rows, but leaves the valid flop clear, so the new way is never seen.
  logic [TAG_W-1:0]    new_tag;
  logic [ENTRY_W-1:0]  new_entry;

  assign new_tag   = {msr_la[install_msr][45:8], msr_la[install_msr][1:0]};
  assign new_entry = {inject_pending ^ (^{msr_domain[install_msr], msr_level[install_msr], 1'b1, new_tag}),
                      msr_domain[install_msr], msr_level[install_msr], 1'b1, new_tag};

  always_comb begin
    tag_wdata = '0;
    dup_wdata = '0;
    map_wdata = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (install_way == 2'(way)) begin
        tag_wdata[ENTRY_W*way +: ENTRY_W] = new_entry;
        dup_wdata[TAG_W*way +: TAG_W]     = new_tag;
        map_wdata[COPY_W*way +: COPY_W]   = {msr_domain[install_msr], msr_level[install_msr]};
      end else begin
        tag_wdata[ENTRY_W*way +: ENTRY_W] = row_tag[way];
        dup_wdata[TAG_W*way +: TAG_W]     = row_dup[way];
        map_wdata[COPY_W*way +: COPY_W]   = row_map[way];
      end
    end
  end

  assign install_abort  = install_write && (msr_stale[install_msr] || msr_cancel[install_msr] || flush || install_blocked);
  assign install_commit = install_write && !install_abort;
  assign install_retire = (install_state == INSTALL_RETIRE) && (msr_state[install_msr] == MSR_INSTALLED);

  always_ff @(posedge clk) begin
    inject_taken <= install_commit && inject_pending && !rst_core;
  end

  // fill_done, one source per cycle: the fill intake acts only while idle,
  // and a register whose read was cancelled before its issue is freed only
  // in a cycle that neither the fill intake nor the install can use
  logic [MSRS-1:0] abandon_candidates;
  logic            abandon_blocked;
  logic            abandon;
  logic [1:0]      abandon_msr;

  assign abandon_blocked = (fill_take && fill_pending) || install_write || (install_state == INSTALL_RETIRE);
  assign abandon         = |abandon_candidates && !abandon_blocked;
  assign abandon_msr     = first_one(abandon_candidates);

  assign done_valid = (fill_drop && fill_pending) || fill_fail || install_abort || install_retire || abandon;
  assign done_error = fill_fail;

  always_comb begin
    if (abandon) begin
      done_msr = abandon_msr;
    end else if (install_state == INSTALL_IDLE) begin
      done_msr = fill_msr;
    end else begin
      done_msr = install_msr;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_valid <= done_valid && !rst_core;
    fill_done_msr   <= done_msr;
    fill_done_error <= done_error;
  end

  // ----------------------------------------------------------------------
  // Macro ports
  // ----------------------------------------------------------------------

  assign tag_ce   = input_valid || install_read || install_write;
  assign tag_we   = install_write && !install_blocked;
  assign tag_addr = (install_read || install_write) ? install_set : input_req.la[7:2];

  assign snoop_ce   = snoop_read_valid || install_read || install_write;
  assign snoop_we   = install_write && !install_blocked;
  assign snoop_addr = (install_read || install_write) ? install_set : snoop_read_la[7:2];

  pwc_sram_64x256 u_lookup_tag (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (tag_ce),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  pwc_sram_64x256 u_snoop_dup (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (snoop_ce),
    .we      (snoop_we),
    .addr    (snoop_addr),
    .wdata   (dup_wdata),
    .rdata   (dup_rdata)
  );

  pwc_sram_64x256 u_snoop_map (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (snoop_ce),
    .we      (snoop_we),
    .addr    (snoop_addr),
    .wdata   (map_wdata),
    .rdata   (map_rdata)
  );

  pwc_sram_256x128 u_data0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (data_ce[0]),
    .we      (data_we),
    .addr    (data_addr[0]),
    .wdata   (fill_data[127:0]),
    .rdata   (data_rdata[0])
  );

  pwc_sram_256x128 u_data1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (data_ce[1]),
    .we      (data_we),
    .addr    (data_addr[1]),
    .wdata   (fill_data[255:128]),
    .rdata   (data_rdata[1])
  );

  pwc_sram_256x128 u_data2 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (data_ce[2]),
    .we      (data_we),
    .addr    (data_addr[2]),
    .wdata   (fill_data[383:256]),
    .rdata   (data_rdata[2])
  );

  pwc_sram_256x128 u_data3 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (data_ce[3]),
    .we      (data_we),
    .addr    (data_addr[3]),
    .wdata   (fill_data[511:384]),
    .rdata   (data_rdata[3])
  );

  // ----------------------------------------------------------------------
  // Valid flops
  // ----------------------------------------------------------------------

  logic [SETS-1:0][WAYS-1:0] line_valid_next;

  // Clears follow the install's set, so a clear of the same way wins
  always_comb begin
    line_valid_next = line_valid;
    if (install_commit) begin
      line_valid_next[install_set][install_way] = 1'b1;
    end
    if (read_valid) begin
      line_valid_next[read_set] = line_valid_next[read_set] & ~read_parity_error;
    end
    if (snoop_compare_valid) begin
      line_valid_next[snoop_set] = line_valid_next[snoop_set] & ~snoop_kill_ways;
    end
    if (victim_push) begin
      line_valid_next[install_set][choose_way] = 1'b0;
    end
    if (flush) begin
      line_valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      line_valid <= '0;
    end else begin
      line_valid <= line_valid_next;
    end
  end

  // ----------------------------------------------------------------------
  // Miss-status registers
  // ----------------------------------------------------------------------

  logic [MSRS-1:0] read_taken;

  for (genvar m = 0; m < MSRS; m++) begin : g_msr
    logic [2:0] state_next;
    logic       stale_next;
    logic       need_read_next;
    logic       active;
    logic       payload_clock;

    assign active = (msr_state[m] == MSR_PENDING) || (msr_state[m] == MSR_INSTALL);

    // A cancelled register whose read has not left the read request
    // register is freed without a read
    assign abandon_candidates[m] = (msr_state[m] == MSR_PENDING)
                                && msr_stale[m]
                                && msr_need_read[m]
                                && !(rd_req_valid_q && (rd_req_msr == 2'(m)));

    always_comb begin
      state_next     = msr_state[m];
      stale_next     = msr_stale[m] || msr_cancel[m] || (flush && active);
      need_read_next = msr_need_read[m] && !read_taken[m];
      if (abandon && (abandon_msr == 2'(m))) begin
        state_next = MSR_FREE;
      end
      if (fill_msr == 2'(m)) begin
        if ((fill_drop && fill_pending) || fill_fail) begin
          state_next = MSR_FREE;
        end
        if (install_start) begin
          state_next = MSR_INSTALL;
        end
      end
      if (install_msr == 2'(m)) begin
        if (install_abort || install_retire) begin
          state_next = MSR_FREE;
        end
        if (install_commit) begin
          state_next = MSR_INSTALLED;
        end
      end
      if (msr_allocate[m]) begin
        state_next     = MSR_PENDING;
        stale_next     = flush;
        need_read_next = 1'b1;
      end
      if (state_next == MSR_FREE) begin
        stale_next     = 1'b0;
        need_read_next = 1'b0;
      end
    end

    logic [2:0]          state;
    logic                stale;
    logic                need_read;
    logic [LA_W-1:0]     la;
    logic [DOMAIN_W-1:0] domain;
    logic [1:0]          level;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        state     <= MSR_FREE;
        stale     <= 1'b0;
        need_read <= 1'b0;
      end else begin
        state     <= state_next;
        stale     <= stale_next;
        need_read <= need_read_next;
      end
    end

    pwc_clock_gate u_gate_msr (
      .clk     (clk),
      .enable  (msr_allocate[m]),
      .test_en (scan_en),
      .gclk    (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      la     <= read_req.la;
      domain <= read_req.domain;
      level  <= read_req.level;
    end

    assign msr_state[m]     = state;
    assign msr_stale[m]     = stale;
    assign msr_need_read[m] = need_read;
    assign msr_la[m]        = la;
    assign msr_domain[m]    = domain;
    assign msr_level[m]     = level;
  end

  // ----------------------------------------------------------------------
  // Read requests, one at a time
  // ----------------------------------------------------------------------

  logic [MSRS-1:0] read_candidates;
  logic            read_drop;
  logic            read_load;
  logic [1:0]      read_next_msr;
  logic            read_request_clock;

  assign rd_req_valid = rd_req_valid_q;

  always_comb begin
    for (int m = 0; m < MSRS; m++) begin
      read_taken[m]      = rd_req_valid_q && rd_req_ready && (rd_req_msr == 2'(m));
      read_candidates[m] = msr_need_read[m] && !msr_stale[m] && !(rd_req_valid_q && (rd_req_msr == 2'(m)));
    end
  end

  // A cancelled read is withdrawn unless the fill unit takes it in this
  // cycle. Either way the request stays invalid for a cycle, so that the
  // fill unit compares the next one with the waiting snoops before it can
  // grant it.
  assign read_drop     = rd_req_valid_q && msr_stale[rd_req_msr];
  assign read_next_msr = first_one(read_candidates);
  assign read_load     = (!rd_req_valid_q || rd_req_ready) && |read_candidates;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      rd_req_valid_q <= 1'b0;
    end else if (read_drop) begin
      rd_req_valid_q <= 1'b0;
    end else if (!rd_req_valid_q || rd_req_ready) begin
      rd_req_valid_q <= |read_candidates;
    end
  end

  pwc_clock_gate u_gate_read_request (
    .clk     (clk),
    .enable  (read_load),
    .test_en (scan_en),
    .gclk    (read_request_clock)
  );

  always_ff @(posedge read_request_clock) begin
    rd_req_msr <= read_next_msr;
    rd_req_la  <= msr_la[read_next_msr];
  end

  // ----------------------------------------------------------------------
  // Kill queue
  // ----------------------------------------------------------------------

  bank_kill_t [KILL_DEPTH-1:0] kill_slots;
  logic [KILL_INDEX_W-1:0]     kill_write_index;
  logic [KILL_INDEX_W-1:0]     kill_read_index;
  logic [KILL_COUNT_W-1:0]     kill_count;
  logic [KILL_COUNT_W-1:0]     kill_count_next;
  logic                        kill_push;
  bank_kill_t                  kill_push_entry;
  logic                        kill_pop;

  // Snoop markers and victims never meet: snoops stop comparing two cycles
  // before CHOOSE and restart after WRITE.
  assign kill_push       = snoop_compare_valid || victim_push;
  assign kill_push_entry = snoop_compare_valid ? snoop_entry : victim_entry;

  for (genvar slot = 0; slot < KILL_DEPTH; slot++) begin : g_kill_slot
    logic slot_clock;

    pwc_clock_gate u_gate_kill (
      .clk     (clk),
      .enable  (kill_push && (kill_write_index == KILL_INDEX_W'(slot))),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    bank_kill_t stored;

    always_ff @(posedge slot_clock) begin
      stored <= kill_push_entry;
    end

    assign kill_slots[slot] = stored;
  end

  // Parity kills wait in a register of their own ahead of the queue, so a
  // lookup needs no queue entry. They go out as KILL_ALL, so one pending
  // parity kill covers any error found before it is taken.
  logic            parity_pending;
  logic [WAYS-1:0] parity_ways;
  logic [LA_W-1:0] parity_la;
  logic            parity_load;
  bank_kill_t      parity_entry;

  assign parity_load = parity_detect && !parity_pending;

  always_comb begin
    parity_entry       = '0;
    parity_entry.cause = CAUSE_PARITY;
    parity_entry.la    = parity_la;
    parity_entry.ways  = parity_ways;
  end

  // The head stays on the entry it showed until kill_ready
  logic kill_shown;
  logic kill_shown_parity;
  logic head_parity;
  logic parity_pop;

  assign head_parity = kill_shown ? kill_shown_parity : parity_pending;
  assign kill_valid  = parity_pending || (kill_count != '0);
  assign kill_entry  = head_parity ? parity_entry : kill_slots[kill_read_index];
  assign kill_pop    = kill_valid && kill_ready && !head_parity;
  assign parity_pop  = kill_valid && kill_ready && head_parity;

  assign kill_count_next = kill_count + KILL_COUNT_W'(kill_push) - KILL_COUNT_W'(kill_pop);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      kill_write_index  <= '0;
      kill_read_index   <= '0;
      kill_count        <= '0;
      parity_pending    <= 1'b0;
      kill_shown        <= 1'b0;
      kill_shown_parity <= 1'b0;
    end else begin
      if (kill_push) begin
        kill_write_index <= (kill_write_index == KILL_INDEX_W'(KILL_DEPTH - 1)) ? '0 : kill_write_index + 1'b1;
      end
      if (kill_pop) begin
        kill_read_index <= (kill_read_index == KILL_INDEX_W'(KILL_DEPTH - 1)) ? '0 : kill_read_index + 1'b1;
      end
      kill_count        <= kill_count_next;
      parity_pending    <= (parity_pending && !parity_pop) || parity_load;
      kill_shown        <= kill_valid && !kill_ready;
      kill_shown_parity <= head_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (parity_load) begin
      parity_ways <= read_parity_error;
      parity_la   <= read_req.la;
    end
  end

  // Room for one more kill beside those that snoops in flight and an
  // accepted install will write
  assign kill_room = (kill_count + KILL_COUNT_W'(snoop_read_valid) + KILL_COUNT_W'(snoop_compare_valid))
                  < KILL_COUNT_W'(KILL_DEPTH);

  // ----------------------------------------------------------------------
  // Registered block and snoop_ready
  // ----------------------------------------------------------------------

  logic                    reserve_next;
  logic                    snoop_closed_next;
  logic [KILL_COUNT_W:0]   kill_used_next;
  logic                    block_q;

  assign block = block_q;

  assign reserve_next = (install_state_next == INSTALL_BLOCK)
                     || (install_state_next == INSTALL_CLOSE)
                     || (install_state_next == INSTALL_READ)
                     || (install_state_next == INSTALL_LATCH)
                     || (install_state_next == INSTALL_PROTECT)
                     || (install_state_next == INSTALL_CHOOSE);

  assign snoop_closed_next = (install_state_next == INSTALL_CLOSE)
                          || (install_state_next == INSTALL_READ)
                          || (install_state_next == INSTALL_LATCH)
                          || (install_state_next == INSTALL_PROTECT)
                          || (install_state_next == INSTALL_CHOOSE);

  assign kill_used_next = (KILL_COUNT_W + 1)'(kill_count_next)
                        + (KILL_COUNT_W + 1)'(snoop_accept)
                        + (KILL_COUNT_W + 1)'(snoop_read_valid)
                        + (KILL_COUNT_W + 1)'(reserve_next);

  // A fill that waits to install closes the snoop intake, so that a stream
  // of snoops cannot hold the kill queue full and starve the install.
  always_ff @(posedge clk) begin
    snoop_ready_q <= !rst_core
                  && !snoop_closed_next
                  && !((install_state_next == INSTALL_IDLE) && install_candidate)
                  && (kill_used_next < (KILL_COUNT_W + 1)'(KILL_DEPTH));
    block_q       <= !rst_core
                  && ((install_state_next == INSTALL_BLOCK)
                   || (install_state_next == INSTALL_READ)
                   || (install_state_next == INSTALL_PROTECT));
    fill_ready_q  <= !rst_core
                  && (fill_drop || fill_fail || (install_state_next == INSTALL_WRITE));
  end

endmodule
