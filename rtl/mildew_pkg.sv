// Shared field widths and codes
package mildew_pkg;

  // link words
  localparam logic [47:0] START_WORD   = 48'h1ACF_FC1D_2B5E;
  localparam logic [47:0] TRAIN_MARKER = 48'hCCCC_CCCC_CCCC;
  localparam logic [47:0] TRAIN_FILL   = 48'hAAAA_AAAA_AAAA;
  localparam logic [15:0] IDLE_XOR     = 16'hA55A;
  localparam int WRITE_BODY_WORDS   = 683;
  localparam int RELEASE_BODY_WORDS = 6;

  // header frame types
  localparam logic [1:0] TYPE_WRITE   = 2'd0;
  localparam logic [1:0] TYPE_RELEASE = 2'd1;

  // descriptor kinds
  localparam logic [1:0] DESC_WRITE   = 2'd0;
  localparam logic [1:0] DESC_RELEASE = 2'd1;
  localparam logic [1:0] DESC_DROP    = 2'd2;
  localparam logic [1:0] DESC_MARK    = 2'd3;

  // engine request kinds
  localparam logic [1:0] REQ_WRITE     = 2'd0;
  localparam logic [1:0] REQ_RELEASE   = 2'd1;
  localparam logic [1:0] REQ_IMMEDIATE = 2'd2;
  localparam logic [1:0] REQ_GAP       = 2'd3;

  // verdicts
  localparam logic [3:0] VERDICT_NEW        = 4'd0;
  localparam logic [3:0] VERDICT_DUPLICATE  = 4'd1;
  localparam logic [3:0] VERDICT_UNRESOLVED = 4'd2;
  localparam logic [3:0] VERDICT_RELEASED   = 4'd3;
  localparam logic [3:0] VERDICT_ABSENT     = 4'd4;

  // unresolved reasons
  localparam logic [3:0] REASON_NONE    = 4'd0;
  localparam logic [3:0] REASON_CRC     = 4'd1;
  localparam logic [3:0] REASON_OVERRUN = 4'd2;
  localparam logic [3:0] REASON_LOST    = 4'd3;
  localparam logic [3:0] REASON_LINK    = 4'd4;
  localparam logic [3:0] REASON_SDRAM   = 4'd5;
  localparam logic [3:0] REASON_DIGEST  = 4'd7;

  // result flag bits
  localparam int FLAG_FP_VALID       = 0;
  localparam int FLAG_REPLACED       = 1;
  localparam int FLAG_SATURATED      = 2;
  localparam int FLAG_COUNT_REPAIRED = 3;
  localparam int FLAG_ECC_CORRECTED  = 4;
  localparam int FLAG_ECC_DROPPED    = 5;
  localparam int FLAG_RESYNC         = 6;

  // sequence gaps
  localparam int GAP_LIMIT = 1024;

  // staging
  localparam int LANES = 8;
  localparam int HOLD_OFF_FREE = 4;

  // entry layout
  localparam int ENTRY_BITS     = 360;
  localparam int ENTRY_DATA     = 350;
  localparam int ENTRY_BLOCK_LO = 256;
  localparam int ENTRY_VALID    = 304;
  localparam int ENTRY_TENANT   = 305;
  localparam int ENTRY_CHECK_LO = 350;

  // bucket layout
  localparam int WAYS          = 8;
  localparam int BUCKET_WORDS  = 96;
  localparam int COUNT_LO      = 2880;
  localparam int RECENCY_LO    = 3024;
  localparam int BUCKET_BITS   = 18;
  localparam int SET_BITS      = 9;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // SDRAM command interface
  localparam logic [1:0] SDRAM_FILL      = 2'd0;
  localparam logic [1:0] SDRAM_WRITEBACK = 2'd1;
  localparam logic [1:0] SDRAM_CLEAR     = 2'd2;
  localparam logic [1:0] RSP_FILL_DONE   = 2'd0;
  localparam logic [1:0] RSP_FILL_FAILED = 2'd1;
  localparam logic [1:0] RSP_WB_DONE     = 2'd2;
  localparam logic [1:0] RSP_CLEAR_DONE  = 2'd3;

  // return link
  localparam logic [7:0] SYNC_BYTE    = 8'hB5;
  localparam logic [7:0] TYPE_STATUS  = 8'h3C;
  localparam logic [7:0] TYPE_RESULT  = 8'h4A;

endpackage
