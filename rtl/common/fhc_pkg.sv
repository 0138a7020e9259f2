// ============================================================================
// fhc_pkg.sv
// Shared widths, codes and sizes of Nules-FHC
// ============================================================================

package fhc_pkg;

  // Sizing
  localparam int TRACKER_DEPTH         = 16;
  localparam int RESULT_QUEUE_DEPTH    = 7;
  localparam int MERGE_NODE_DEPTH      = 2;
  localparam int RESPONSE_QUEUE_DEPTH  = 8;
  localparam int SLICE_SCAN_CHAINS     = 28;
  localparam int CORE_SCAN_CHAINS      = 68;
  localparam int RING_SCAN_CHAINS      = 2;
  localparam int SCAN_CHAINS           = CORE_SCAN_CHAINS + RING_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS;

  // Lanes and slices
  localparam int LANES  = 4;
  localparam int SLICES = 4;
  localparam int WAYS   = 4;
  localparam int SETS   = 256;

  // Request context, packed as in beat 0
  localparam int CONTEXT_WIDTH = 103;
  localparam int DATA_WIDTH    = 120;
  localparam int TAG_WIDTH     = 54;

  localparam int CTX_REQUEST_ID_LSB = 0;
  localparam int CTX_CLIENT_ID_LSB  = 16;
  localparam int CTX_UID_LSB        = 32;
  localparam int CTX_GID_LSB        = 64;
  localparam int CTX_FLAVOR_LSB     = 96;
  localparam int CTX_OP_CLASS_LSB   = 100;
  localparam int BEAT0_LENGTH_LSB   = 103;
  localparam int MAX_HANDLE_BYTES   = 128;

  typedef struct packed {
    logic [2:0]  op_class;
    logic [3:0]  flavor;
    logic [31:0] gid;
    logic [31:0] uid;
    logic [15:0] client_id;
    logic [15:0] request_id;
  } request_context_t;

  // Handle data word, as carried by fill_data and kept in the data SRAM
  typedef struct packed {
    logic [7:0]  flags;
    logic [31:0] extent;
    logic [15:0] export_index;
    logic [63:0] inode;
  } handle_data_t;

  // Permission entry, as carried by fill_data of PERM_FILL
  localparam int PERM_KEY_WIDTH   = 32;
  localparam int PERM_ENTRY_WIDTH = 82;

  typedef struct packed {
    logic [31:0] anon_gid;
    logic [31:0] anon_uid;
    logic [7:0]  op_mask;
    logic        all_squash;
    logic        root_squash;
    logic [7:0]  flavor_mask;
  } perm_entry_t;

  // Fill and invalidate commands
  typedef enum logic [2:0] {
    CMD_HANDLE_FILL            = 3'd0,
    CMD_HANDLE_STALE           = 3'd1,
    CMD_HANDLE_INVALIDATE      = 3'd2,
    CMD_HANDLE_INVALIDATE_HOLD = 3'd3,
    CMD_HANDLE_FLUSH           = 3'd4,
    CMD_PERM_FILL              = 3'd5,
    CMD_PERM_INVALIDATE        = 3'd6,
    CMD_RESERVED               = 3'd7
  } fill_command_t;

  // Response status
  typedef enum logic [2:0] {
    STATUS_OK        = 3'd0,
    STATUS_STALE     = 3'd1,
    STATUS_WRONGSEC  = 3'd2,
    STATUS_ACCESS    = 3'd3,
    STATUS_PERM_MISS = 3'd4,
    STATUS_ECC       = 3'd5,
    STATUS_MALFORMED = 3'd6
  } status_t;

  // Miss notice kinds
  localparam logic MISS_KIND_HANDLE     = 1'b0;
  localparam logic MISS_KIND_PERMISSION = 1'b1;

  // Ring register map
  localparam logic [3:0] RING_KEY0        = 4'd0;
  localparam logic [3:0] RING_KEY1        = 4'd1;
  localparam logic [3:0] RING_KEY2        = 4'd2;
  localparam logic [3:0] RING_KEY3        = 4'd3;
  localparam logic [3:0] RING_KEY_COMMIT  = 4'd4;
  localparam logic [3:0] RING_STATUS      = 4'd5;
  localparam logic [3:0] RING_TAG_ECC     = 4'd6;
  localparam logic [3:0] RING_DATA_ECC    = 4'd7;
  localparam logic [3:0] RING_PERM_ECC    = 4'd8;
  localparam logic [3:0] RING_NOTICE_DROP = 4'd9;

  // SRAM word layout
  localparam int TAG_CHECK_WIDTH  = 7;
  localparam int DATA_CHECK_WIDTH = 8;

endpackage
