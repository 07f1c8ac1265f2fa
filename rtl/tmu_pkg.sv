// ============================================================================
// tmu_pkg.sv
// Field layouts, codes and the key hash
// ============================================================================

package tmu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WAYS          = 4;
  localparam int SLICES        = 4;
  localparam int BUCKETS       = 256;
  localparam int DESCRIPTORS   = 256;
  localparam int TRACKER_DEPTH = 2048;
  localparam int EVENT_DEPTH   = 256;
  localparam int LOOKUP_QUEUE  = 6;
  localparam int SERVICE_QUEUE = 4;
  localparam int OUTPUT_FIFO   = 8;
  localparam int MARKER_QUEUE  = 4;
  localparam int SCAN_CHAINS   = 20;
  localparam int SLICE_CHAINS  = 4;

  // --------------------------------------------------------------------------
  // Header, bit 191 down
  // --------------------------------------------------------------------------
  localparam int HDR_W         = 192;
  localparam int HDR_TAG_LSB   = 160;  // 32
  localparam int HDR_KIND_LSB  = 156;  // 4
  localparam int HDR_KEY_LSB   = 120;  // 36: job 16, virtual network 4, endpoint 16
  localparam int HDR_PKEY_LSB  = 96;   // 24
  localparam int HDR_OFF_LSB   = 32;   // 64
  localparam int HDR_LEN_LSB   = 0;    // 32

  localparam logic [3:0] KIND_GET = 4'h1;
  localparam logic [3:0] KIND_PUT = 4'h2;

  // --------------------------------------------------------------------------
  // Matching table entry (one way)
  // --------------------------------------------------------------------------
  localparam int ENT_VALID_BIT = 63;
  localparam int ENT_DESC_LSB  = 36;   // 8
  localparam int ENT_KEY_LSB   = 0;    // 36

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  localparam int DESC_BASE_LSB  = 64;  // 64
  localparam int DESC_LEN_LSB   = 32;  // 32
  localparam int DESC_PKEY_LSB  = 8;   // 24
  localparam int DESC_ATTR_LSB  = 4;   // 4
  localparam int DESC_GET_BIT   = 3;
  localparam int DESC_PUT_BIT   = 2;
  localparam int DESC_VALID_BIT = 1;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  localparam int RES_W          = 128;
  localparam int RES_TAG_LSB    = 96;  // 32
  localparam int RES_STATUS_LSB = 92;  // 4
  localparam int RES_ATTR_LSB   = 88;  // 4
  localparam int RES_HANDLE_LSB = 64;  // 24
  localparam int RES_ADDR_LSB   = 0;   // 64

  localparam logic [3:0] ST_OK      = 4'd0;
  localparam logic [3:0] ST_MISS    = 4'd1;
  localparam logic [3:0] ST_INVALID = 4'd2;
  localparam logic [3:0] ST_RIGHTS  = 4'd3;
  localparam logic [3:0] ST_KEY     = 4'd4;
  localparam logic [3:0] ST_BOUNDS  = 4'd5;
  localparam logic [3:0] ST_KIND    = 4'd6;

  // --------------------------------------------------------------------------
  // Completion handle
  // --------------------------------------------------------------------------
  localparam int HANDLE_W        = 24;
  localparam int HND_GEN_BIT     = 23;
  localparam int HND_INDEX_LSB   = 12; // 11
  localparam int HND_POS_LSB     = 12; // 12: generation and index
  localparam int HND_SLICE_LSB   = 10; // 2
  localparam int HND_DESC_LSB    = 2;  // 8
  localparam int HND_KIND_BIT    = 1;  // 1 for a put
  localparam int HND_PARITY_BIT  = 0;  // even parity over all 24 bits

  // --------------------------------------------------------------------------
  // Tracker record
  // --------------------------------------------------------------------------
  localparam int TRK_W         = 39;
  localparam int TRK_TAG_LSB   = 11;   // request tag bits 27:0
  localparam int TRK_KIND_BIT  = 10;
  localparam int TRK_SLICE_LSB = 8;    // 2
  localparam int TRK_DESC_LSB  = 0;    // 8

  // --------------------------------------------------------------------------
  // Event
  // --------------------------------------------------------------------------
  localparam int EVT_W          = 64;
  localparam int EVT_CODE_LSB   = 60;  // 4
  localparam int EVT_SLICE_LSB  = 58;  // 2
  localparam int EVT_DESC_LSB   = 50;  // 8
  localparam int EVT_POS_LSB    = 38;  // 12
  localparam int EVT_SEQ_LSB    = 0;   // 32

  localparam logic [3:0] EV_RETIRED   = 4'd1;
  localparam logic [3:0] EV_BUSY      = 4'd2;
  localparam logic [3:0] EV_UNDERFLOW = 4'd3;

  // --------------------------------------------------------------------------
  // Register map (byte addresses)
  // --------------------------------------------------------------------------
  localparam int AHB_ADDR_W = 6;

  localparam logic [5:0] REG_ID        = 6'h00;
  localparam logic [5:0] REG_STATUS    = 6'h04;
  localparam logic [5:0] REG_CONTROL   = 6'h08;
  localparam logic [5:0] REG_COMMAND   = 6'h0C;
  localparam logic [5:0] REG_DATA0     = 6'h10;
  localparam logic [5:0] REG_DATA1     = 6'h14;
  localparam logic [5:0] REG_DATA2     = 6'h18;
  localparam logic [5:0] REG_DATA3     = 6'h1C;
  localparam logic [5:0] REG_REJECTED  = 6'h20;
  localparam logic [5:0] REG_DROPPED   = 6'h24;
  localparam logic [5:0] REG_POSITION  = 6'h28;
  localparam logic [5:0] REG_OCCUPANCY = 6'h2C;
  localparam logic [5:0] REG_EVENTS    = 6'h30;
  localparam logic [5:0] REG_UNDERFLOW = 6'h34;

  localparam logic [31:0] ID_VALUE = 32'h544D_5501;

  // COMMAND fields
  localparam int CMD_OP_LSB    = 0;    // 4
  localparam int CMD_WAY_LSB   = 4;    // 3
  localparam int CMD_SLICE_LSB = 8;    // 2
  localparam int CMD_INDEX_LSB = 12;   // 12

  localparam logic [3:0] OP_WAY_WRITE      = 4'h1;
  localparam logic [3:0] OP_WAY_READ       = 4'h2;
  localparam logic [3:0] OP_DESC_WRITE     = 4'h3;
  localparam logic [3:0] OP_DESC_READ      = 4'h4;
  localparam logic [3:0] OP_COUNT_READ     = 4'h5;
  localparam logic [3:0] OP_RETIRE         = 4'h6;
  localparam logic [3:0] OP_FORCE_COMPLETE = 4'h7;
  localparam logic [3:0] OP_TRACKER_READ   = 4'h8;

  // --------------------------------------------------------------------------
  // Slice boundary
  // --------------------------------------------------------------------------
  // Lookup bus: a header without its slice bits, or a retire request
  localparam int LK_W          = 201;
  localparam int LK_RETIRE_BIT = 200;
  localparam int LK_TAG_LSB    = 168;  // 32
  localparam int LK_KIND_LSB   = 164;  // 4
  localparam int LK_KEY_LSB    = 128;  // 36
  localparam int LK_BUCKET_LSB = 120;  // 8; descriptor index of a retire request
  localparam int LK_PKEY_LSB   = 96;   // 24
  localparam int LK_OFF_LSB    = 32;   // 64
  localparam int LK_LEN_LSB    = 0;    // 32

  // Service bus: one operation, 64 data bits
  localparam int SVC_W         = 79;
  localparam int SVC_OP_LSB    = 75;   // 4
  localparam int SVC_WAY_LSB   = 72;   // 3
  localparam int SVC_INDEX_LSB = 64;   // 8: bucket or descriptor
  localparam int SVC_DATA_LSB  = 0;    // 64

  localparam logic [3:0] SV_DECREMENT  = 4'h1;
  localparam logic [3:0] SV_PROBE      = 4'h2;
  localparam logic [3:0] SV_WAY_WRITE  = 4'h3;
  localparam logic [3:0] SV_WAY_READ   = 4'h4;
  localparam logic [3:0] SV_DESC_WR_LO = 4'h5;
  localparam logic [3:0] SV_DESC_WR_HI = 4'h6;
  localparam logic [3:0] SV_DESC_RD_LO = 4'h7;
  localparam logic [3:0] SV_DESC_RD_HI = 4'h8;
  localparam logic [3:0] SV_COUNT_READ = 4'h9;

  // Slice output: a lookup result without its handle, or a marker
  localparam int OUT_W          = 114;
  localparam int OUT_MARKER_BIT = 113;
  localparam int OUT_TAG_LSB    = 81;  // 32
  localparam int OUT_STATUS_LSB = 77;  // 4
  localparam int OUT_ATTR_LSB   = 73;  // 4
  localparam int OUT_DESC_LSB   = 65;  // 8
  localparam int OUT_KIND_BIT   = 64;
  localparam int OUT_ADDR_LSB   = 0;   // 64

  // Side bus reply: register data, or a probe's count
  localparam int RSP_W          = 65;
  localparam int RSP_PROBE_BIT  = 64;
  localparam int RSP_DATA_LSB   = 0;   // 64; a probe returns the count in 15:0

  // --------------------------------------------------------------------------
  // Key hash
  // --------------------------------------------------------------------------
  function automatic logic [9:0] key_hash(input logic [35:0] key);
    key_hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ {4'b0000, key[35:30]};
  endfunction

endpackage
