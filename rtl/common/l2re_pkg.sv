// Release engine constants
package l2re_pkg;

  // Address fields
  localparam int ADDR_W = 40;
  localparam int PAGE_W = 29;
  localparam int SEGMENT_W = 6;
  localparam int MAP_W = 64;
  localparam int SET_W = 8;
  localparam int TAG_W = 21;
  localparam int WB_SEG_W = 35;
  localparam int SETS = 256;

  // Release operations
  localparam logic [1:0] OP_SCOPE = 2'b00;
  localparam logic [1:0] OP_RANGE = 2'b01;
  localparam logic [1:0] OP_MIGRATE = 2'b10;
  localparam logic [1:0] OP_SCOPE_ALT = 2'b11;

  // Epochs and release tags
  localparam int EPOCH_W = 2;
  localparam int EPOCHS = 4;
  localparam int REL_TAG_W = 4;

  // Partition to top record link
  localparam int REC_CREDITS = 6;

  // Register ring
  localparam int RING_W = 48;
  localparam logic [2:0] TOP_NODE = 3'd4;

  // Scan chains
  localparam int SCAN_CHAINS = 9;

endpackage
