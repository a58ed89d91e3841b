package rmc_pkg;

  // sizes
  localparam int ADDR_W = 32;
  localparam int LINE_W = 640;
  localparam int SLICE_W = 64;
  localparam int CODE_W = 704;
  localparam int BEAT_W = 96;
  localparam int READ_TAG_W = 7;
  localparam int READS = 128;
  localparam int EAST_TAG_W = 9;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 18;
  localparam int POINTER_W = 10;
  localparam int CACHE_LINES = 32;
  localparam int CACHE_LINE_W = 5;
  localparam int CACHE_TAG_W = 13;
  localparam int CACHE_WORD_W = 256;
  localparam int SPARE_W = 512;
  localparam int LINE_MACROS = 10;
  localparam int RF_ADDR_W = 6;

  // address fields
  localparam int SET_LSB = 6;
  localparam int TAG_LSB = 14;

  // request beat
  localparam int KIND_LSB = 94;
  localparam int OP_LSB = 90;
  localparam int RD_ADDR_LSB = 0;
  localparam int RD_TAG_LSB = 32;
  localparam int RD_VALID_BIT = 39;
  localparam int WR_ADDR_LSB = 40;
  localparam int WR_VALID_BIT = 72;
  localparam logic [1:0] KIND_TRAFFIC = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [3:0] OP_TABLE = 4'd0;
  localparam logic [3:0] OP_BASE = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd2;

  // table entry packet
  localparam int CFG_SET_LSB = 0;
  localparam int CFG_WAY_LSB = 8;
  localparam int CFG_TAG_LSB = 10;
  localparam int CFG_POINTER_LSB = 28;
  localparam int CFG_VALID_BIT = 38;
  localparam int CFG_FLIP_A_BIT = 39;
  localparam int CFG_FLIP_A_LSB = 40;
  localparam int CFG_FLIP_B_BIT = 46;
  localparam int CFG_FLIP_B_LSB = 47;

  // region base packet
  localparam int CFG_REGION_LSB = 0;
  localparam int CFG_BASE_LSB = 2;

  // command beat
  localparam int CMD_RD_ADDR_LSB = 0;
  localparam int CMD_RD_TAG_LSB = 32;
  localparam int CMD_RD_KIND_BIT = 41;
  localparam int CMD_RD_VALID_BIT = 42;
  localparam int CMD_WR_ADDR_LSB = 43;
  localparam int CMD_WR_KIND_BIT = 75;
  localparam int CMD_WR_VALID_BIT = 76;

  // east tag
  localparam int ETAG_RESERVED_BIT = 8;
  localparam int ETAG_SPARE_BIT = 7;

  // status
  localparam int STATUS_SLICE_BIT = 0;
  localparam int STATUS_UNCORRECTABLE_BIT = 1;

  // remap entry data
  localparam int ENTRY_DATA_W = 57;
  localparam int ENTRY_USED_W = 29;
  localparam int ENTRY_POINTER_LSB = 18;
  localparam int ENTRY_VALID_BIT = 28;

  function automatic logic [1:0] tag_hash(input logic [TAG_W-1:0] tag);
    logic [1:0] hash;
    hash = 2'b00;
    for (int i = 0; i < TAG_W / 2; i++) begin
      hash = hash ^ tag[2*i +: 2];
    end
    return hash;
  endfunction

  // spare line of a cache tag {pointer, line in page [5:3]}
  function automatic logic [ADDR_W-1:0] spare_addr(input logic [3:0][ADDR_W-1:0] base, input logic [CACHE_TAG_W-1:0] tag);
    return base[tag[12:11]] + ADDR_W'(tag[10:0]);
  endfunction

  // codeword position of each data bit of a remap entry
  function automatic int data_position(input int bit_index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == bit_index) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

endpackage
