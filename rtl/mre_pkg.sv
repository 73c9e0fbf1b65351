// Mosbach-MRE sizes and field positions
package mre_pkg;

  // Copy lanes per slice, shared by both levels
  localparam int LANES = 2;
  localparam int SLICES = 8;
  localparam int COPY_PORTS = SLICES * LANES;

  // Widths
  localparam int DESC_BITS = 96;
  localparam int COPY_BITS = 52;
  localparam int QUEUE_DEPTH = 8;

  // Descriptor fields
  localparam int GROUP_LSB = 0;
  localparam int SOURCE_LSB = 16;
  localparam int HASH_LSB = 24;
  localparam int HANDLE_LSB = 56;

  // Table numbers of a token
  localparam logic [1:0] TABLE_GROUP = 2'd0;
  localparam logic [1:0] TABLE_LIST = 2'd1;
  localparam logic [1:0] TABLE_MEMBER = 2'd2;
  localparam logic [1:0] TABLE_DF = 2'd3;

  // List entry kinds
  localparam logic [1:0] ENTRY_EMPTY = 2'd0;
  localparam logic [1:0] ENTRY_PORT = 2'd1;
  localparam logic [1:0] ENTRY_LAG = 2'd2;

endpackage
