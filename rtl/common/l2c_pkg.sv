// Cluster-wide constants

package l2c_pkg;

  // line address
  localparam int LINE_BITS = 31;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 25;
  localparam int SETS = 64;
  localparam int WAYS = 8;

  // request
  localparam int REQ_BITS = 48;
  localparam int CORE_BITS = 5;
  localparam int RTAG_BITS = 10;
  localparam int SHARER_BITS = 32;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_READ_OWN = 2'd1;
  localparam logic [1:0] OP_INVAL = 2'd2;

  // request fields
  localparam int REQ_OP_LSB = 46;
  localparam int REQ_CORE_LSB = 41;
  localparam int REQ_TAG_LSB = 31;

  // transit table
  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = 3;

  // bank commands
  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_STREAM = 3'd1;
  localparam logic [2:0] CMD_MIGRATE = 3'd2;
  localparam logic [2:0] CMD_INSTALL = 3'd3;
  localparam logic [2:0] CMD_FILL = 3'd4;
  localparam logic [2:0] CMD_INVAL = 3'd5;
  localparam logic [2:0] CMD_MARK = 3'd6;
  localparam logic [2:0] CMD_SCRUB = 3'd7;

  // flit fields
  localparam int FLIT_BITS = 144;
  localparam int PAYLOAD_BITS = 128;
  localparam int FLIT_POISON = 143;
  localparam int FLIT_KIND_LSB = 140;
  localparam int FLIT_HEAD = 139;
  localparam int FLIT_TAIL = 138;
  localparam int FLIT_NODE_LSB = 132;
  localparam int FLIT_AUX_LSB = 128;
  localparam int FLIT_FIELD_LSB = 128;

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_FILL = 3'd1;
  localparam logic [2:0] KIND_MIGRATE = 3'd2;
  localparam logic [2:0] KIND_WB = 3'd3;
  localparam logic [2:0] KIND_FREQ = 3'd4;
  localparam logic [2:0] KIND_WBACK = 3'd5;
  localparam logic [2:0] KIND_SYNC = 3'd6;

  localparam logic [5:0] NODE_HOME = 6'd63;

  // header payload of FREQ and WB
  localparam int HDR_BANK_LSB = 32;
  localparam int HDR_INDEX_LSB = 36;
  localparam int HDR_EPOCH = 39;
  localparam int HDR_FLAG = 40;

  // virtual channels
  localparam logic VC_REQUEST = 1'b0;
  localparam logic VC_RESPONSE = 1'b1;

  // slot and reset walk
  localparam int SLOT_CYCLES = 6;
  localparam int WALK_CYCLES = 64;

  // buffer depths
  localparam int LINK_RX_DEPTH = 5;
  localparam int TILE_TX_CREDITS = 8;
  localparam int TILE_RX_DEPTH = 4;
  localparam int QUEUE_DEPTH = 4;

endpackage
