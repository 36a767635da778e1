// ----------------------------------------------------------------------------
// rpe_pkg.sv: shared sizes and types of the evaluator
// ----------------------------------------------------------------------------

package rpe_pkg;

  // Sizing parameter, 3 to 7
  localparam int LANES           = 6;

  // Lane structure
  localparam int COLUMNS         = 4;
  localparam int RUNS            = 5;
  localparam int RUN_W           = 48;
  localparam int BEAT_W          = RUNS * RUN_W;
  localparam int VALUE_W         = 32;
  localparam int ROW_W           = 32;
  localparam int LENGTH_W        = 16;
  localparam int ENTRY_W         = VALUE_W + ROW_W;
  localparam int IN_FIFO_DEPTH   = 5;
  localparam int MARK_DEPTH      = 4;
  localparam int SEQ_W           = 10;

  // Egress
  localparam int RECORD_W        = 64;
  localparam int RECORDS         = 4;
  localparam int EGRESS_W        = RECORDS * RECORD_W;
  localparam int STAGE_DEPTH     = 64;
  localparam int STAGE_BANKS     = 2;

  // Memories
  localparam int LANE_MACROS     = 6;
  localparam int MACROS          = LANES * LANE_MACROS + STAGE_BANKS;

  // Configuration ring
  localparam int LANE_CFG_BYTES  = 38;
  localparam int LANE_CFG_W      = LANE_CFG_BYTES * 8;
  localparam int STATUS_BYTES    = 10;
  localparam int STATUS_W        = STATUS_BYTES * 8;
  localparam int RING_BYTES      = STATUS_BYTES + LANES * LANE_CFG_BYTES;

  // Status snapshot bit positions, packed from bit 0 by LANES
  localparam int ST_STAGE_FAIL   = LANES * LANE_MACROS;
  localparam int ST_MBIST_DONE   = ST_STAGE_FAIL + STAGE_BANKS;
  localparam int ST_CONFIGURED   = ST_MBIST_DONE + 1;
  localparam int ST_IDLE         = ST_CONFIGURED + 1;
  localparam int ST_BAD_LANE     = ST_IDLE + LANES;
  localparam int ST_ORDER        = ST_BAD_LANE + 1;
  localparam int ST_MISMATCH     = ST_ORDER + LANES;
  localparam int ST_OVERFLOW     = ST_MISMATCH + LANES;

  // Ring operations
  localparam logic [1:0] RING_HOLD    = 2'd0;
  localparam logic [1:0] RING_SHIFT   = 2'd1;
  localparam logic [1:0] RING_UPDATE  = 2'd2;
  localparam logic [1:0] RING_CAPTURE = 2'd3;

  // Record kinds
  localparam logic KIND_RUN       = 1'b0;
  localparam logic KIND_SELECTION = 1'b1;

  // Collection bus slot
  typedef struct packed {
    logic                valid;
    logic                kind;
    logic [2:0]          lane;
    logic                last;
    logic [RECORDS-1:0]  keep;
    logic [EGRESS_W-1:0] data;
  } slot_t;

  // Ingress broadcast of one port
  typedef struct packed {
    logic              valid;
    logic [2:0]        lane;
    logic [1:0]        column;
    logic              last;
    logic [BEAT_W-1:0] data;
  } beat_t;

endpackage
