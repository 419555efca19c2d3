// Shared constants of the digest merger: record fields, register map and sizes.
package dgm_pkg;

  // DIGEST RECORD
  localparam int DIGEST_W   = 128;
  localparam int KEY_LSB    = 64;
  localparam int TS_LSB     = 32;
  localparam int SIG_LSB    = 13;
  localparam int SIG_W      = 19;
  localparam int INDEX_LSB  = 6;
  localparam int INDEX_W    = 7;
  localparam int PIPE_LSB   = 3;
  localparam int TYPE_LSB   = 1;
  localparam int LAST_BIT   = 0;

  // INPUT RECORD
  localparam int RECORD_W   = 256;
  localparam int RECORD_BYTES = 32;

  // HASH
  localparam logic [31:0] HASH_POLY = 32'h1EDC6F41;   // x^32 term implied

  // EPOCHS
  localparam int EPOCH_W    = 12;
  localparam int WINDOW_W   = 10;

  // FILTER
  localparam int FILTER_SETS = 128;
  localparam int FILTER_WAYS = 8;

  // HOST LINK
  localparam int RING_CREDITS = 16;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_TYPE_OFFSETS0  = 12'h010;
  localparam logic [11:0] REG_TYPE_OFFSETS1  = 12'h014;
  localparam logic [11:0] REG_TYPE_OFFSETS2  = 12'h018;
  localparam logic [11:0] REG_TYPE_OFFSETS3  = 12'h01C;
  localparam logic [11:0] REG_WINDOW         = 12'h020;
  localparam logic [11:0] REG_EPOCH_CYCLES   = 12'h024;
  localparam logic [11:0] REG_BATCH_TIMEOUT  = 12'h028;
  localparam logic [11:0] REG_FILTER_LOOKUPS = 12'h030;
  localparam logic [11:0] REG_FILTER_HITS    = 12'h034;
  localparam logic [11:0] REG_DIGESTS_SENT   = 12'h038;

  localparam logic [31:0] ID_VALUE               = 32'h44474D01;
  localparam logic [4:0]  KEY_OFFSET_DEFAULT     = 5'd8;
  localparam logic [4:0]  TS_OFFSET_DEFAULT      = 5'd4;
  localparam logic [9:0]  WINDOW_DEFAULT         = 10'd100;
  localparam logic [15:0] EPOCH_CYCLES_DEFAULT   = 16'd1023;
  localparam logic [15:0] BATCH_TIMEOUT_DEFAULT  = 16'd256;

endpackage
