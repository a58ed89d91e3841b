module rmc_cfg
  import rmc_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic hold,

  input logic take,
  input logic [1:0] kind,
  input logic [3:0] op,
  input logic [52:0] packet,
  output logic done,

  input logic config_idle,
  output logic table_write_request,
  output logic [SET_W-1:0] table_write_set,
  output logic [1:0] table_write_way,
  output logic [63:0] table_write_word,
  output logic table_write_valid,
  output logic [1:0] table_write_hash,
  output logic table_clear_request,

  output logic [3:0][ADDR_W-1:0] region_base
);

  logic advance;
  assign advance = ~hold;

  logic is_config;
  logic is_table;
  logic is_base;
  logic is_clear;

  assign is_config = kind == KIND_CONFIG;
  assign is_table = is_config & (op == OP_TABLE);
  assign is_base = is_config & (op == OP_BASE);
  assign is_clear = is_config & (op == OP_CLEAR);

  // packet held until the lookups of earlier writes are done
  logic table_pending_q;
  logic base_pending_q;
  logic [52:0] packet_q;

  // A table clear waits for the same lookups, then runs the remap unit's clear
  // sequencer. It has taken effect once the sequencer has written its last set.
  logic clear_pending_q;
  logic clear_running_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending_q <= 1'b0;
      clear_running_q <= 1'b0;
    end
    else if (advance) begin
      if (take && is_clear) begin
        clear_pending_q <= 1'b1;
      end
      else if (config_idle) begin
        clear_pending_q <= 1'b0;
      end
      clear_running_q <= clear_pending_q ? config_idle : (clear_running_q & ~config_idle);
    end
  end

  assign table_clear_request = clear_pending_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending_q <= 1'b0;
      base_pending_q <= 1'b0;
    end
    else if (advance) begin
      if (take && is_table) begin
        table_pending_q <= 1'b1;
      end
      else if (config_idle) begin
        table_pending_q <= 1'b0;
      end
      if (take && is_base) begin
        base_pending_q <= 1'b1;
      end
      else if (config_idle) begin
        base_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && take && is_config) begin
      packet_q <= packet;
    end
  end

  assign done = (table_pending_q | base_pending_q | clear_running_q) & config_idle;

  // the port takes no beat behind a packet until it has taken effect
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && (table_pending_q || base_pending_q || clear_pending_q || clear_running_q)));

  // table entry, encoded and then flipped
  logic [TAG_W-1:0] entry_tag;
  logic [ENTRY_DATA_W-1:0] entry_data;
  logic [63:0] encoded;
  logic [63:0] flips;

  assign entry_tag = packet_q[CFG_TAG_LSB +: TAG_W];
  assign entry_data = {(ENTRY_DATA_W - ENTRY_USED_W)'(0), packet_q[CFG_VALID_BIT], packet_q[CFG_POINTER_LSB +: POINTER_W], entry_tag};

  rmc_secded_enc encoder (
    .data(entry_data),
    .word(encoded)
  );

  assign flips = (packet_q[CFG_FLIP_A_BIT] ? (64'd1 << packet_q[CFG_FLIP_A_LSB +: 6]) : 64'd0) ^ (packet_q[CFG_FLIP_B_BIT] ? (64'd1 << packet_q[CFG_FLIP_B_LSB +: 6]) : 64'd0);

  assign table_write_request = table_pending_q;
  assign table_write_set = packet_q[CFG_SET_LSB +: SET_W];
  assign table_write_way = packet_q[CFG_WAY_LSB +: 2];
  assign table_write_word = encoded ^ flips;
  assign table_write_valid = packet_q[CFG_VALID_BIT];
  assign table_write_hash = tag_hash(entry_tag);

  // region bases
  logic [3:0][ADDR_W-1:0] region_base_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      region_base_q <= '0;
    end
    else if (advance && base_pending_q && config_idle) begin
      region_base_q[packet_q[CFG_REGION_LSB +: 2]] <= packet_q[CFG_BASE_LSB +: ADDR_W];
    end
  end

  assign region_base = region_base_q;

endmodule
