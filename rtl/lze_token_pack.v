// Token packer of the compression engine.
// A bundle of tokens per cycle passes four stages: decode, a narrow decide loop that fixes the byte count, the
// flag slot after every 32nd token and the shared nibble (including the release rule), byte composition, and a
// 32-byte assembly buffer that writes whole words to the staging memory. Flag words and nibbles are patched
// there later with byte enables, and a staging word goes out once nothing pending can still change it.

`include "lze_params.vh"

// The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
/* verilator lint_off SYMRSVDWORD */
module lze_token_pack #(
  parameter HASH_LANES = `LZE_HASH_LANES
) (
  input                         clk,
  input                         rst_n,
  input                         start,
  input                         abort,

  input                         tok_valid,
  output                        tok_ready,
  input                         tok_end,
  input                         tok_long,
  input  [HASH_LANES-1:0]       tok_lane,
  input  [HASH_LANES-1:0]       tok_match,
  input  [8*HASH_LANES-1:0]     tok_byte,
  input  [4*HASH_LANES-1:0]     tok_len,
  input  [12*HASH_LANES-1:0]    tok_offset,
  input  [11:0]                 tok_long_len,
  input  [15:0]                 tok_rest,

  output reg                    stage_rd_en,
  output reg [5:0]              stage_rd_addr,
  input  [63:0]                 stage_rd_data,
  output reg                    stage_wr_en,
  output reg [5:0]              stage_wr_addr,
  output reg [63:0]             stage_wr_data,
  output reg [7:0]              stage_wr_byte_en,

  output reg                    word_valid,
  input                         word_ready,
  output [63:0]                 word_data,
  output [2:0]                  word_start,
  output reg [3:0]              word_count,
  output reg                    word_last,

  output reg                    done,
  output reg [12:0]             done_bytes,
  output                        idle
);

  localparam N = HASH_LANES;

  integer j;
  integer t;

  // Job state
  reg job;
  reg aborting;
  reg last_issued;

  // Extra length bytes after the nibble: one byte up to 279, else 255 and 16 bits
  function [1:0] extra_bytes;
    input [11:0] length;
    begin
      extra_bytes = length < 12'd25 ? 2'd0 : length < 12'd280 ? 2'd1 : 2'd3;
    end
  endfunction

  // Bundle stage: short tokens in lane order, then at most one long match (10 bytes or more), which always
  // ends the bundle. Everything here depends on the bundle alone.
  reg  [11:0]    lane_length;
  reg  [N-1:0]   long_lane;
  reg  [N-1:0]   short_lane;
  reg  [11:0]    long_length;
  reg  [11:0]    long_offset;
  reg  [2:0]     short_count;
  reg  [4:0]     short_bytes;
  reg  [5*N-1:0] short_at;
  reg  [5*N+4:0] short_end;
  reg  [N-1:0]   short_bits;

  // Fields are written by constant index or by shift, because Yosys writes a variable-index store as a
  // part-select with a negative base, which Verilator reads as zero.
  always @(*) begin
    long_lane   = {N{1'b0}};
    short_lane  = {N{1'b0}};
    long_length = 12'd0;
    long_offset = 12'd0;
    short_count = 3'd0;
    short_bytes = 5'd0;
    short_at    = {5*N{1'b0}};
    short_end   = {5*N+5{1'b0}};
    short_bits  = {N{1'b0}};
    for (j = 0; j < N; j = j + 1) begin
      lane_length = tok_long && j == 0 ? tok_long_len : {8'd0, tok_len[4*j +: 4]};
      if (tok_lane[j] && tok_match[j] && lane_length >= 12'd10) begin
        long_lane[j] = 1'b1;
        long_length  = lane_length;
        long_offset  = tok_offset[12*j +: 12];
      end else if (tok_lane[j]) begin
        short_lane[j]      = 1'b1;
        short_at[5*j +: 5] = short_bytes;
        short_bits         = {short_bits[N-2:0], tok_match[j]};
        short_bytes        = short_bytes + (tok_match[j] ? 5'd2 : 5'd1);
        short_count        = short_count + 3'd1;
        for (t = 1; t <= N; t = t + 1) begin
          if (short_count == t[2:0]) begin
            short_end[5*t +: 5] = short_bytes;
          end
        end
      end
    end
  end

  wire [11:0] rest       = long_length - 12'd10;
  wire        rest_match = rest >= 12'd3;
  wire        rest_long  = rest >= 12'd10;
  wire [11:0] rest_extra = rest - 12'd10;

  reg          in_valid;
  reg          in_end;
  reg  [N-1:0] in_short;
  reg  [N-1:0] in_match;
  reg  [8*N-1:0]  in_byte;
  reg  [4*N-1:0]  in_len;
  reg  [12*N-1:0] in_offset;
  reg  [5*N-1:0]  in_at;
  reg  [5*N+4:0]  in_end_at;
  reg  [2:0]   in_short_count;
  reg  [4:0]   in_short_bytes;
  reg  [N-1:0] in_short_bits;
  reg          in_long;
  reg  [11:0]  in_long_length;
  reg  [11:0]  in_long_offset;
  reg  [15:0]  in_rest;
  reg  [4:0]   in_size_new;
  reg  [4:0]   in_size_fill;
  reg  [4:0]   in_size_rest;
  reg  [2:0]   in_tokens_released;
  reg  [2:0]   in_bits_released;
  reg          in_rest_match;
  reg          in_rest_long;
  reg  [3:0]   in_nibble_long;
  reg  [3:0]   in_nibble_rest;

  // Decide stage state; its update is the one-cycle loop of the packer
  reg  [12:0] out_pos;
  reg  [4:0]  flag_count;
  reg         pending;
  reg  [8:0]  gap;
  reg         ended;

  wire [5:0]  count_short = {1'b0, flag_count} + {3'd0, in_short_count};
  wire        slot_first  = in_long && count_short >= 6'd32;
  wire [4:0]  long_at     = in_short_bytes + (slot_first ? 5'd4 : 5'd0);
  wire [9:0]  reach       = {1'b0, gap} + {5'd0, long_at};
  wire        released    = in_long && pending && reach >= 10'd256;
  wire [4:0]  size_released = 5'd2 + in_size_rest;
  wire [4:0]  long_size   = !in_long ? 5'd0 : released ? size_released : pending ? in_size_fill : in_size_new;
  wire [2:0]  long_tokens = !in_long ? 3'd0 : released ? in_tokens_released : 3'd1;
  wire [3:0]  tokens      = {1'b0, in_short_count} + {1'b0, long_tokens};
  wire [5:0]  count_all   = {1'b0, flag_count} + {2'd0, tokens};
  wire        crossing    = count_all >= 6'd32;
  wire [4:0]  total       = in_short_bytes + long_size + (crossing ? 5'd4 : 5'd0);
  wire [4:0]  slot_token  = 5'd31 - flag_count;
  wire [9:0]  gap_sum     = {1'b0, gap} + {5'd0, total};

  // Byte offset of the flag slot within the bundle, at the end of token slot_token
  reg  [4:0] slot_at;

  always @(*) begin
    if (slot_token < {2'd0, in_short_count}) begin
      slot_at = in_end_at[5*(slot_token + 5'd1) +: 5];
    end else if (slot_token == {2'd0, in_short_count}) begin
      slot_at = in_short_bytes + (released ? 5'd2 : long_size);
    end else if (slot_token == {2'd0, in_short_count} + 5'd1) begin
      slot_at = in_short_bytes + 5'd2 + (in_rest_match ? in_size_rest : 5'd1);
    end else begin
      slot_at = in_short_bytes + 5'd4;
    end
  end

  // A new nibble byte follows the match word of the long match, or of its rest after a release
  wire       nibble_new  = in_long && (released ? in_rest_long : !pending);
  wire       slot_at_cut = crossing && slot_token == {2'd0, in_short_count};
  wire [4:0] nibble_at   = released ? long_at + (slot_at_cut ? 5'd8 : 5'd4) : long_at + 5'd2;
  wire       nibble_fill = in_long && pending && !released;

  // Compose stage registers
  reg          comp_valid;
  reg          comp_end;
  reg  [N-1:0] comp_short;
  reg  [N-1:0] comp_match;
  reg  [8*N-1:0]  comp_byte;
  reg  [4*N-1:0]  comp_len;
  reg  [12*N-1:0] comp_offset;
  reg  [5*N-1:0]  comp_at;
  reg  [4:0]   comp_short_bytes;
  reg  [N-1:0] comp_short_bits;
  reg          comp_long;
  reg  [11:0]  comp_long_length;
  reg  [11:0]  comp_long_offset;
  reg  [15:0]  comp_rest;
  reg          comp_released;
  reg          comp_pending;
  reg  [2:0]   comp_long_tokens;
  reg  [2:0]   comp_bits_released;
  reg  [3:0]   comp_tokens;
  reg  [4:0]   comp_flag_count;
  reg  [4:0]   comp_excess;
  reg          comp_crossing;
  reg  [4:0]   comp_slot_at;
  reg  [4:0]   comp_total;
  reg  [12:0]  comp_base;
  reg          comp_nibble_new;
  reg  [4:0]   comp_nibble_at;
  reg  [3:0]   comp_nibble_value;
  reg          comp_nibble_fill;

  // Assembly stage registers
  reg          asm_valid;
  reg          asm_end;
  reg  [127:0] asm_packet;
  reg  [4:0]   asm_size;
  reg          asm_flag_patch;
  reg  [12:0]  asm_flag_pos;
  reg  [31:0]  asm_flag_value;
  reg          asm_nibble_patch;
  reg  [12:0]  asm_nibble_pos;
  reg  [7:0]   asm_nibble_value;

  // Assembly buffer, staging patch registers
  reg  [255:0] buffer;
  reg  [5:0]   fill;
  reg  [9:0]   written;
  reg          flushing;
  reg  [1:0]   flag_reg;
  reg  [12:0]  flag_reg_pos;
  reg  [31:0]  flag_reg_value;
  reg          nibble_reg;
  reg  [12:0]  nibble_reg_pos;
  reg  [7:0]   nibble_reg_value;
  reg  [9:0]   release_word;

  wire [12:0] written_pos = {written, 3'b000};
  wire        nibble_in_buffer = asm_nibble_pos >= written_pos;
  wire        asm_go = asm_valid && fill <= 6'd16 && !(asm_flag_patch && flag_reg != 2'b00) &&
                       !(asm_nibble_patch && !nibble_in_buffer && nibble_reg);
  wire        comp_go = comp_valid && (!asm_valid || asm_go);
  wire        decide_go = in_valid && !ended && (!comp_valid || comp_go);
  wire        bundle_go = job && !aborting && tok_valid && !(in_valid && in_end) && (!in_valid || decide_go);

  assign tok_ready = bundle_go;

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      in_valid <= 1'b0;
    end else if (bundle_go) begin
      in_valid <= 1'b1;
    end else if (decide_go) begin
      in_valid <= 1'b0;
    end
    if (bundle_go) begin
      in_end             <= tok_end;
      in_short           <= tok_end ? {N{1'b0}} : short_lane;
      in_match           <= tok_match;
      in_byte            <= tok_byte;
      in_len             <= tok_long ? {tok_len[4*N-1:4], tok_long_len[3:0]} : tok_len;
      in_offset          <= tok_offset;
      in_at              <= short_at;
      in_end_at          <= short_end;
      in_short_count     <= tok_end ? 3'd0 : short_count;
      in_short_bytes     <= tok_end ? 5'd0 : short_bytes;
      in_short_bits      <= short_bits;
      in_long            <= |long_lane && !tok_end;
      in_long_length     <= long_length;
      in_long_offset     <= long_offset;
      in_rest            <= tok_rest;
      in_size_new        <= 5'd3 + {3'd0, extra_bytes(long_length)};
      in_size_fill       <= 5'd2 + {3'd0, extra_bytes(long_length)};
      in_size_rest       <= rest_match ? (rest_long ? 5'd3 + {3'd0, extra_bytes(rest)} : 5'd2) : {3'd0, rest[1:0]};
      in_tokens_released <= rest_match ? 3'd2 : 3'd1 + {1'b0, rest[1:0]};
      in_bits_released   <= rest_match ? 3'b011 : rest[1:0] == 2'd0 ? 3'b001 : rest[1:0] == 2'd1 ? 3'b010 : 3'b100;
      in_rest_match      <= rest_match;
      in_rest_long       <= rest_long;
      in_nibble_long     <= rest >= 12'd15 ? 4'd15 : rest[3:0];
      in_nibble_rest     <= rest_extra >= 12'd15 ? 4'd15 : rest_extra[3:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      out_pos    <= 13'd4;
      flag_count <= 5'd0;
      pending    <= 1'b0;
      gap        <= 9'd0;
      ended      <= 1'b0;
    end else if (decide_go && in_end) begin
      ended <= 1'b1;
    end else if (decide_go) begin
      out_pos    <= out_pos + {8'd0, total};
      flag_count <= count_all[4:0];
      if (in_long) begin
        pending <= nibble_new;
      end
      if (nibble_new) begin
        gap <= {4'd0, total - nibble_at};
      end else begin
        gap <= gap_sum[9] ? 9'h1FF : gap_sum[8:0];
      end
    end

    if (!rst_n || start || abort) begin
      comp_valid <= 1'b0;
    end else if (decide_go) begin
      comp_valid <= 1'b1;
    end else if (comp_go) begin
      comp_valid <= 1'b0;
    end
    if (decide_go) begin
      comp_end           <= in_end;
      comp_short         <= in_short;
      comp_match         <= in_match;
      comp_byte          <= in_byte;
      comp_len           <= in_len;
      comp_offset        <= in_offset;
      comp_at            <= in_at;
      comp_short_bytes   <= in_short_bytes;
      comp_short_bits    <= in_short_bits;
      comp_long          <= in_long;
      comp_long_length   <= in_long_length;
      comp_long_offset   <= in_long_offset;
      comp_rest          <= in_rest;
      comp_released      <= released;
      comp_pending       <= pending;
      comp_long_tokens   <= long_tokens;
      comp_bits_released <= in_bits_released;
      comp_tokens        <= tokens;
      comp_flag_count    <= flag_count;
      comp_excess        <= count_all[4:0];
      comp_crossing      <= crossing && !in_end;
      comp_slot_at       <= slot_at;
      comp_total         <= in_end ? 5'd0 : total;
      comp_base          <= out_pos;
      comp_nibble_new    <= nibble_new && !in_end;
      comp_nibble_at     <= nibble_at;
      comp_nibble_value  <= released ? in_nibble_rest : in_nibble_long;
      comp_nibble_fill   <= nibble_fill && !in_end;
    end
  end

  // Compose stage state: the flag word being collected, its slot and the pending nibble byte
  reg  [31:0] flags;
  reg  [12:0] flag_pos;
  reg  [12:0] nibble_pos;
  reg  [3:0]  nibble_low;

  wire [2:0]  long_bits   = comp_released ? comp_bits_released : {2'b00, comp_long};
  wire [6:0]  token_bits  = ({{7-N{1'b0}}, comp_short_bits} << comp_long_tokens) | {4'd0, long_bits};
  wire [63:0] flag_chain  = ({32'd0, flags} << comp_tokens) | {57'd0, token_bits};
  wire [31:0] flag_done   = flag_chain[{27'd0, comp_excess} +: 32];
  wire [31:0] flag_left   = flag_chain[31:0] & ~(32'hFFFFFFFF << comp_excess);
  wire [31:0] flag_final  = (flags << (6'd32 - {1'b0, comp_flag_count})) | (32'hFFFFFFFF >> comp_flag_count);

  always @(posedge clk) begin
    if (!rst_n || start) begin
      flags    <= 32'd0;
      flag_pos <= 13'd0;
    end else if (comp_go && !comp_end) begin
      flags <= comp_crossing ? flag_left : flag_chain[31:0];
      if (comp_crossing) begin
        flag_pos <= comp_base + {8'd0, comp_slot_at};
      end
      if (comp_nibble_new) begin
        nibble_pos <= comp_base + {8'd0, comp_nibble_at};
        nibble_low <= comp_nibble_value;
      end
    end
  end

  // Compose stage: short tokens, then the long match, with the flag slot opened where it belongs
  reg  [63:0]  long_part;
  reg  [2:0]   long_fill;
  reg  [15:0]  code;
  reg  [11:0]  piece;
  reg  [11:0]  piece_extra;
  reg  [127:0] raw;
  reg  [127:0] packet;

  task put_long;
    input [7:0] value;
    begin
      long_part = long_part | ({56'd0, value} << {long_fill, 3'b000});
      long_fill = long_fill + 3'd1;
    end
  endtask

  // Match word, nibble byte when this match opens one, and the extra length bytes
  task put_long_match;
    input [11:0] length;
    input        opens;
    input [11:0] offset;
    begin
      code = {1'b0, offset - 12'd1, length < 12'd10 ? length[2:0] - 3'd3 : 3'd7};
      put_long(code[7:0]);
      put_long(code[15:8]);
      if (length >= 12'd10) begin
        piece_extra = length - 12'd10;
        if (opens) begin
          put_long({4'd0, piece_extra >= 12'd15 ? 4'd15 : piece_extra[3:0]});
        end
        if (piece_extra >= 12'd15) begin
          piece_extra = piece_extra - 12'd15;
          if (piece_extra < 12'd255) begin
            put_long(piece_extra[7:0]);
          end else begin
            piece_extra = length - 12'd3;
            put_long(8'd255);
            put_long(piece_extra[7:0]);
            put_long({4'd0, piece_extra[11:8]});
          end
        end
      end
    end
  endtask

  always @(*) begin
    long_part   = 64'd0;
    long_fill   = 3'd0;
    code        = 16'd0;
    piece       = comp_long_length - 12'd10;
    piece_extra = 12'd0;
    if (comp_long && comp_released) begin
      code = {1'b0, comp_long_offset - 12'd1, 3'b111};
      put_long(code[7:0]);
      put_long(code[15:8]);
      if (piece >= 12'd3) begin
        put_long_match(piece, 1'b1, comp_long_offset);
      end else if (piece != 12'd0) begin
        put_long(comp_rest[7:0]);
        if (piece == 12'd2) begin
          put_long(comp_rest[15:8]);
        end
      end
    end else if (comp_long) begin
      put_long_match(comp_long_length, !comp_pending, comp_long_offset);
    end

    // Short tokens land on bytes that are still zero below the long part
    raw = {64'd0, long_part} << (8 * comp_short_bytes);
    for (j = 0; j < N; j = j + 1) begin
      code = {1'b0, comp_offset[12*j +: 12] - 12'd1, comp_len[4*j +: 3] - 3'd3};
      if (comp_short[j] && comp_match[j]) begin
        raw = raw | ({112'd0, code} << {comp_at[5*j +: 5], 3'b000});
      end else if (comp_short[j]) begin
        raw = raw | ({120'd0, comp_byte[8*j +: 8]} << {comp_at[5*j +: 5], 3'b000});
      end
    end

    // The slot bytes stay zero until the flag word is patched in
    packet = raw;
    if (comp_crossing) begin
      packet = (raw & ~(128'hFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF << (8 * comp_slot_at))) |
               ((raw << 32) & (128'hFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF << (8 * (comp_slot_at + 5'd4))));
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      asm_valid <= 1'b0;
    end else if (comp_go) begin
      asm_valid <= 1'b1;
    end else if (asm_go) begin
      asm_valid <= 1'b0;
    end
    if (comp_go) begin
      asm_end          <= comp_end;
      asm_packet       <= packet;
      asm_size         <= comp_total;
      asm_flag_patch   <= comp_crossing || comp_end;
      asm_flag_pos     <= flag_pos;
      asm_flag_value   <= comp_end ? flag_final : flag_done;
      asm_nibble_patch <= comp_nibble_fill;
      asm_nibble_pos   <= nibble_pos;
      asm_nibble_value <= {comp_nibble_value, nibble_low};
    end
  end

  // Staging writes: patches first, then the oldest buffer word
  reg  [255:0] patched;
  reg  [4:0]   patch_index;
  reg  [127:0] flag_wide;
  reg  [15:0]  flag_enables;
  reg          write_nibble;
  reg          write_flag_low;
  reg          write_flag_high;
  reg          write_word;
  reg  [5:0]   word_fill;
  reg  [5:0]   kept_fill;
  reg  [255:0] shifted;
  reg  [255:0] appended;

  wire [9:0] flag_word = flag_reg_pos[12:3];
  wire [9:0] flag_next_word = flag_word + 10'd1;
  wire       room = written < release_word + 10'd64;

  always @(*) begin
    patched     = buffer;
    patch_index = asm_nibble_pos[4:0] - written_pos[4:0];
    if (asm_go && asm_nibble_patch && nibble_in_buffer) begin
      patched = (buffer & ~({248'd0, 8'hFF} << {patch_index, 3'b000})) |
                ({248'd0, asm_nibble_value} << {patch_index, 3'b000});
    end

    flag_wide    = {96'd0, flag_reg_value} << (8 * flag_reg_pos[2:0]);
    flag_enables = 16'h000F << flag_reg_pos[2:0];

    write_nibble    = nibble_reg;
    write_flag_low  = !write_nibble && flag_reg[0] && flag_word < written;
    write_flag_high = !write_nibble && !write_flag_low && flag_reg[1] && flag_next_word < written;
    write_word      = !write_nibble && !write_flag_low && !write_flag_high && room &&
                      (fill >= 6'd8 || (flushing && fill != 6'd0));

    stage_wr_en      = job && (write_nibble || write_flag_low || write_flag_high || write_word);
    stage_wr_addr    = written[5:0];
    stage_wr_data    = patched[63:0];
    stage_wr_byte_en = fill >= 6'd8 ? 8'hFF : ~(8'hFF << fill[2:0]);
    if (write_nibble) begin
      stage_wr_addr    = nibble_reg_pos[8:3];
      stage_wr_data    = {56'd0, nibble_reg_value} << (8 * nibble_reg_pos[2:0]);
      stage_wr_byte_en = 8'h01 << nibble_reg_pos[2:0];
    end else if (write_flag_low) begin
      stage_wr_addr    = flag_word[5:0];
      stage_wr_data    = flag_wide[63:0];
      stage_wr_byte_en = flag_enables[7:0];
    end else if (write_flag_high) begin
      stage_wr_addr    = flag_next_word[5:0];
      stage_wr_data    = flag_wide[127:64];
      stage_wr_byte_en = flag_enables[15:8];
    end

    word_fill = write_word ? (fill >= 6'd8 ? 6'd8 : fill) : 6'd0;
    kept_fill = fill - word_fill;
    shifted   = write_word ? {64'd0, patched[255:64]} : patched;
    appended  = shifted | ({128'd0, asm_packet} << (8 * kept_fill));
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      buffer     <= 256'd0;
      fill       <= 6'd4;
      written    <= 10'd0;
      flushing   <= 1'b0;
      flag_reg   <= 2'b00;
      nibble_reg <= 1'b0;
    end else if (!aborting) begin
      if (asm_go) begin
        buffer <= appended;
        fill   <= kept_fill + {1'b0, asm_size};
      end else begin
        buffer <= shifted;
        fill   <= kept_fill;
      end
      if (write_word) begin
        written <= written + 10'd1;
      end
      if (asm_go && asm_end) begin
        flushing <= 1'b1;
      end

      if (asm_go && asm_flag_patch) begin
        flag_reg       <= {asm_flag_pos[2:0] > 3'd4, 1'b1};
        flag_reg_pos   <= asm_flag_pos;
        flag_reg_value <= asm_flag_value;
      end else if (write_flag_low) begin
        flag_reg[0] <= 1'b0;
      end else if (write_flag_high) begin
        flag_reg[1] <= 1'b0;
      end

      if (asm_go && asm_nibble_patch && !nibble_in_buffer) begin
        nibble_reg       <= 1'b1;
        nibble_reg_pos   <= asm_nibble_pos;
        nibble_reg_value <= asm_nibble_value;
      end else if (write_nibble) begin
        nibble_reg <= 1'b0;
      end
    end
  end

  // Release: a word leaves once no pending flag slot or nibble byte lies in it
  wire [9:0] release_next = release_word + 10'd1;
  wire [9:0] hold_words [0:5];
  wire [5:0] hold_on;

  assign hold_words[0] = flag_pos[12:3];
  assign hold_words[1] = nibble_pos[12:3];
  assign hold_words[2] = asm_flag_pos[12:3];
  assign hold_words[3] = asm_nibble_pos[12:3];
  assign hold_words[4] = nibble_reg_pos[12:3];
  assign hold_words[5] = flag_reg_pos[12:3];

  // While compose still has to place a newly opened nibble byte, nibble_pos names the previous one, which may
  // already be out. The new byte lies past every written word, so the pending hold is dropped until compose.
  wire nibble_placing = comp_valid && comp_nibble_new;

  assign hold_on[0] = !(ended && !comp_valid && !in_valid);
  assign hold_on[1] = (pending && !ended && !gap[8] && !nibble_placing) || (comp_valid && comp_nibble_fill);
  assign hold_on[2] = asm_valid && asm_flag_patch;
  assign hold_on[3] = asm_valid && asm_nibble_patch;
  assign hold_on[4] = nibble_reg;
  assign hold_on[5] = flag_reg != 2'b00;

  reg clear_of_hold;

  always @(*) begin
    clear_of_hold = 1'b1;
    for (j = 0; j < 6; j = j + 1) begin
      clear_of_hold = clear_of_hold && (!hold_on[j] || release_word < hold_words[j]);
    end
  end

  wire all_final = ended && !comp_valid && !asm_valid && flushing && fill == 6'd0 && flag_reg == 2'b00 && !nibble_reg;
  wire is_last = all_final && release_next == written;
  wire may_release = job && !aborting && !last_issued && (release_next < written || is_last) && clear_of_hold;
  wire out_free = !word_valid || word_ready;
  wire [3:0] last_count = out_pos[3:0] - {release_word[0], 3'b000};
  wire read_word = may_release && out_free;
  wire close_abort = aborting && !last_issued && out_free;

  assign word_data  = stage_rd_data;
  assign word_start = 3'd0;
  assign idle       = !job;

  always @(*) begin
    stage_rd_en   = read_word;
    stage_rd_addr = release_word[5:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      job          <= 1'b0;
      aborting     <= 1'b0;
      last_issued  <= 1'b0;
      word_valid   <= 1'b0;
      word_count   <= 4'd0;
      word_last    <= 1'b0;
      done         <= 1'b0;
      release_word <= 10'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        job          <= 1'b1;
        aborting     <= 1'b0;
        last_issued  <= 1'b0;
        word_valid   <= 1'b0;
        release_word <= 10'd0;
      end else begin
        // An abort in the cycle that issues the last word comes too late to stop it. The word goes out with its
        // own byte count, so the job ends as a whole one and its count is out_pos.
        if (abort && job && !last_issued && !(read_word && is_last)) begin
          aborting <= 1'b1;
        end
        if (read_word) begin
          release_word <= release_next;
          word_valid   <= 1'b1;
          word_count   <= is_last ? last_count : 4'd8;
          word_last    <= is_last;
          last_issued  <= is_last;
        end else if (close_abort) begin
          word_valid  <= 1'b1;
          word_count  <= 4'd0;
          word_last   <= 1'b1;
          last_issued <= 1'b1;
        end else if (word_ready) begin
          word_valid <= 1'b0;
        end
        if (word_valid && word_ready && word_last) begin
          job        <= 1'b0;
          done       <= 1'b1;
          done_bytes <= aborting ? {release_word, 3'b000} : out_pos;
        end
      end
    end
  end

endmodule
