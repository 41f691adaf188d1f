// ----------------------------------------------------------------------
// pwc_pkg.sv: shared sizes and unit interface types
// ----------------------------------------------------------------------

package pwc_pkg;

  // Sizes
  localparam int WALKERS_DEFAULT = 16;
  localparam int BANKS       = 4;
  localparam int WAYS        = 4;
  localparam int SETS        = 64;
  localparam int MSRS        = 4;
  localparam int WALKER_ID_W = 6;
  localparam int LA_W        = 46;
  localparam int PPN_W       = 40;
  localparam int VPN_W       = 36;
  localparam int DOMAIN_W    = 16;
  localparam int TAG_W       = 40;
  localparam int REQ_TAG_W   = 10;
  localparam int SEQ_W       = 8;
  localparam int SNOOP_ID_W  = 4;
  localparam int SNOOPS      = 16;
  localparam int LANE_DEPTH  = 8;
  localparam int KILL_DEPTH  = 4;
  localparam int INVQ_DEPTH  = 32;
  localparam int AXI_ID_W    = 4;

  // Lookup status returned to a walker
  localparam logic [2:0] ST_NEXT        = 3'd0;
  localparam logic [2:0] ST_LEAF        = 3'd1;
  localparam logic [2:0] ST_NOT_PRESENT = 3'd2;
  localparam logic [2:0] ST_PERMISSION  = 3'd3;
  localparam logic [2:0] ST_WAIT        = 3'd4;
  localparam logic [2:0] ST_RETRY       = 3'd5;
  localparam logic [2:0] ST_BUS_ERROR   = 3'd6;

  // Completion status at tlb_cpl_data[105:104]
  localparam logic [1:0] CPL_OK          = 2'd0;
  localparam logic [1:0] CPL_NOT_PRESENT = 2'd1;
  localparam logic [1:0] CPL_PERMISSION  = 2'd2;
  localparam logic [1:0] CPL_BUS_ERROR   = 2'd3;

  // Kill event kinds on the kill bus
  localparam logic [1:0] KILL_MARKER = 2'd0;
  localparam logic [1:0] KILL_LINE   = 2'd1;
  localparam logic [1:0] KILL_COPY   = 2'd2;
  localparam logic [1:0] KILL_ALL    = 2'd3;

  // Kill causes, also tlb_inv_data[3:2]
  localparam logic [1:0] CAUSE_SNOOP   = 2'd0;
  localparam logic [1:0] CAUSE_REPLACE = 2'd1;
  localparam logic [1:0] CAUSE_PARITY  = 2'd2;
  localparam logic [1:0] CAUSE_FLUSH   = 2'd3;

  // Invalidation kinds, tlb_inv_data[1:0]
  localparam logic [1:0] INV_DOMAIN = 2'd0;
  localparam logic [1:0] INV_ALL    = 2'd1;
  localparam logic [1:0] INV_RESET  = 2'd2;

  // Walk request as queued by the intake
  typedef struct packed {
    logic [PPN_W-1:0]     root;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0]           access;
    logic [VPN_W-1:0]     vpn;
    logic [DOMAIN_W-1:0]  domain;
  } walk_req_t;

  // Lookup from a walker to a bank
  typedef struct packed {
    logic                   bus_error;
    logic [WALKER_ID_W-1:0] walker;
    logic [1:0]             perm;
    logic [1:0]             access;
    logic [DOMAIN_W-1:0]    domain;
    logic [1:0]             level;
    logic [2:0]             entry;
    logic [LA_W-1:0]        la;
  } lookup_req_t;

  // Lookup response from a bank to a walker
  typedef struct packed {
    logic [WALKER_ID_W-1:0] walker;
    logic [2:0]             status;
    logic [PPN_W-1:0]       ppn;
    logic [1:0]             perm;
    logic [1:0]             msr;
  } lookup_rsp_t;

  // One cached copy named in a kill
  typedef struct packed {
    logic [DOMAIN_W-1:0] domain;
    logic [1:0]          level;
  } copy_t;

  // Entry of a bank's kill queue
  typedef struct packed {
    logic [1:0]            cause;
    logic                  marker;
    logic [SNOOP_ID_W-1:0] snoop_id;
    logic [3:0]            response;
    logic [LA_W-1:0]       la;
    logic                  msr_hit;
    logic [WAYS-1:0]       ways;
    copy_t [WAYS-1:0]      copies;
  } bank_kill_t;

  // Kill event broadcast to the walker pool and the banks
  typedef struct packed {
    logic                valid;
    logic [1:0]          kind;
    logic [LA_W-1:0]     la;
    logic [DOMAIN_W-1:0] domain;
    logic [1:0]          level;
  } kill_event_t;

  // Lines held by the protected (oldest) walk
  typedef struct packed {
    logic [3:0]            valid;
    logic [DOMAIN_W-1:0]   domain;
    logic [3:0][LA_W-1:0]  la;
  } protect_t;

  // Completion as it leaves a walker
  typedef struct packed {
    logic [1:0]           fault_level;
    logic [1:0]           status;
    logic [PPN_W-1:0]     ppn;
    logic [REQ_TAG_W-1:0] tag;
    logic [1:0]           perm;
    logic [VPN_W-1:0]     vpn;
    logic [DOMAIN_W-1:0]  domain;
  } completion_t;

endpackage
