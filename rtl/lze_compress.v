// Compression engine of the slice: hash search, match select and token packer

`include "lze_params.vh"

// The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
/* verilator lint_off SYMRSVDWORD */
module lze_compress #(
  parameter HASH_LANES = `LZE_HASH_LANES
) (
  input          clk,
  input          rst_n,

  input          start,
  input  [12:0]  loaded,
  input          abort,

  output [3:0]   pb_rd_en,
  output [27:0]  pb_rd_addr,
  input  [255:0] pb_rd_data,

  output [3:0]   dict_rd_en,
  output [27:0]  dict_rd_addr,
  input  [255:0] dict_rd_data,
  output [3:0]   dict_wr_en,
  output [27:0]  dict_wr_addr,
  output [255:0] dict_wr_data,
  output [31:0]  dict_wr_byte_en,

  output         stage_rd_en,
  output [5:0]   stage_rd_addr,
  input  [63:0]  stage_rd_data,
  output         stage_wr_en,
  output [5:0]   stage_wr_addr,
  output [63:0]  stage_wr_data,
  output [7:0]   stage_wr_byte_en,

  output         word_valid,
  input          word_ready,
  output [63:0]  word_data,
  output [2:0]   word_start,
  output [3:0]   word_count,
  output         word_last,

  output         done,
  output [12:0]  done_bytes,
  output         idle
);

  // Hash search to match select
  wire                       cand_valid;
  wire [4*HASH_LANES-1:0]    cand_code;
  wire [12*HASH_LANES-1:0]   cand_offset;
  wire [8*HASH_LANES-1:0]    cand_byte;
  wire [11:0]                issue_limit;
  wire [12:0]                covered;

  // Match select to token packer
  wire                       tok_valid;
  wire                       tok_ready;
  wire                       tok_end;
  wire                       tok_long;
  wire [HASH_LANES-1:0]      tok_lane;
  wire [HASH_LANES-1:0]      tok_match;
  wire [8*HASH_LANES-1:0]    tok_byte;
  wire [4*HASH_LANES-1:0]    tok_len;
  wire [12*HASH_LANES-1:0]   tok_offset;
  wire [11:0]                tok_long_len;
  wire [15:0]                tok_rest;

  // Page-buffer reads: the words that the extension of match select compares next have the first claim on
  // each bank, then the early extension of the hash search, then the extension's reads further ahead, then
  // the sequential reader
  wire [3:0]  early_claim;
  wire [3:0]  extend_need;
  wire [3:0]  search_rd_en;
  wire [27:0] search_rd_addr;
  wire [3:0]  extend_rd_en;
  wire [27:0] extend_rd_addr;

  assign pb_rd_en   = search_rd_en | extend_rd_en;
  assign pb_rd_addr = search_rd_addr | extend_rd_addr;

  lze_hash_search #(
    .HASH_LANES (HASH_LANES)
  ) u_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .abort           (abort),
    .loaded          (loaded),
    .issue_limit     (issue_limit),
    .covered         (covered),
    .pb_busy         (extend_rd_en),
    .pb_need         (extend_need),
    .pb_claim        (early_claim),
    .pb_rd_en        (search_rd_en),
    .pb_rd_addr      (search_rd_addr),
    .pb_rd_data      (pb_rd_data),
    .dict_rd_en      (dict_rd_en),
    .dict_rd_addr    (dict_rd_addr),
    .dict_rd_data    (dict_rd_data),
    .dict_wr_en      (dict_wr_en),
    .dict_wr_addr    (dict_wr_addr),
    .dict_wr_data    (dict_wr_data),
    .dict_wr_byte_en (dict_wr_byte_en),
    .cand_valid      (cand_valid),
    .cand_code       (cand_code),
    .cand_offset     (cand_offset),
    .cand_byte       (cand_byte)
  );

  lze_match_select #(
    .HASH_LANES (HASH_LANES)
  ) u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .abort        (abort),
    .loaded       (loaded),
    .cand_valid   (cand_valid),
    .cand_code    (cand_code),
    .cand_offset  (cand_offset),
    .cand_byte    (cand_byte),
    .issue_limit  (issue_limit),
    .covered      (covered),
    .pb_claim     (early_claim),
    .pb_need      (extend_need),
    .pb_rd_en     (extend_rd_en),
    .pb_rd_addr   (extend_rd_addr),
    .pb_rd_data   (pb_rd_data),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_end      (tok_end),
    .tok_long     (tok_long),
    .tok_lane     (tok_lane),
    .tok_match    (tok_match),
    .tok_byte     (tok_byte),
    .tok_len      (tok_len),
    .tok_offset   (tok_offset),
    .tok_long_len (tok_long_len),
    .tok_rest     (tok_rest)
  );

  lze_token_pack #(
    .HASH_LANES (HASH_LANES)
  ) u_pack (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .abort            (abort),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_end          (tok_end),
    .tok_long         (tok_long),
    .tok_lane         (tok_lane),
    .tok_match        (tok_match),
    .tok_byte         (tok_byte),
    .tok_len          (tok_len),
    .tok_offset       (tok_offset),
    .tok_long_len     (tok_long_len),
    .tok_rest         (tok_rest),
    .stage_rd_en      (stage_rd_en),
    .stage_rd_addr    (stage_rd_addr),
    .stage_rd_data    (stage_rd_data),
    .stage_wr_en      (stage_wr_en),
    .stage_wr_addr    (stage_wr_addr),
    .stage_wr_data    (stage_wr_data),
    .stage_wr_byte_en (stage_wr_byte_en),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_start       (word_start),
    .word_count       (word_count),
    .word_last        (word_last),
    .done             (done),
    .done_bytes       (done_bytes),
    .idle             (idle)
  );

endmodule
