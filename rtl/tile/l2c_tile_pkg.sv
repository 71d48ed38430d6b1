// Bank tile types

package l2c_tile_pkg;

  // stream queue entry kinds
  localparam logic [2:0] ENTRY_DATA = 3'd0;
  localparam logic [2:0] ENTRY_MIGRATE = 3'd1;
  localparam logic [2:0] ENTRY_WB = 3'd2;
  localparam logic [2:0] ENTRY_FREQ = 3'd3;
  localparam logic [2:0] ENTRY_FORWARD = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [5:0] set;
    logic [2:0] way;
    logic [4:0] core;
    logic [9:0] rtag;
    logic [2:0] bank;
    logic [2:0] index;
    logic epoch;
    logic flag;
    logic dirty;
    logic [31:0] sharers;
    logic [24:0] tag;
    logic buffer;
  } entry_t;

  // write-back header fields beside those of l2c_pkg
  localparam int HDR_DIRTY = 41;
  localparam int HDR_SHARERS_LSB = 42;

  // row modifications of the tag and directory arrays
  localparam logic [2:0] MOD_ZERO = 3'd0;
  localparam logic [2:0] MOD_UPDATE = 3'd1;
  localparam logic [2:0] MOD_INVAL = 3'd2;
  localparam logic [2:0] MOD_MARK = 3'd3;
  localparam logic [2:0] MOD_SCRUB = 3'd4;
  localparam logic [2:0] MOD_INSTALL = 3'd5;

  // injection kinds
  localparam logic [1:0] INJECT_ONE = 2'd1;
  localparam logic [1:0] INJECT_TWO = 2'd2;
  localparam logic [1:0] INJECT_PARITY = 2'd3;

  // Place data bit j of a (72,64) word at the j-th Hamming position that is
  // not a power of two, so check bit i covers the positions with bit i set.
  function automatic logic [63:0] secded_mask(input int check_bit);
    logic [63:0] mask;
    int data_bit;
    mask = '0;
    data_bit = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_bit] = ((position >> check_bit) & 1) != 0;
        data_bit++;
      end
    end
    return mask;
  endfunction

  function automatic logic [6:0] secded_position(input int wanted_bit);
    logic [6:0] result;
    int data_bit;
    result = '0;
    data_bit = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_bit == wanted_bit) begin
          result = 7'(position);
        end
        data_bit++;
      end
    end
    return result;
  endfunction

endpackage
