// Match select of the compression engine.
// Candidate groups from the hash search wait in a ring of sixteen groups. Every cycle the greedy parse takes the
// HASH_LANES positions from the next token start on, so a cycle with matches moves further than one group. A
// six-byte candidate of unknown length at a token start stops the parse until the extension unit finds the end
// of the match, and the parse resumes in the cycle of that last compare. Meanwhile the ring is drained up to the
// extension's position, so the hash search keeps running.

`include "lze_params.vh"

// The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
/* verilator lint_off SYMRSVDWORD */
module lze_match_select #(
  parameter HASH_LANES = `LZE_HASH_LANES
) (
  input                          clk,
  input                          rst_n,
  input                          start,
  input                          abort,
  input  [12:0]                  loaded,

  input                          cand_valid,
  input  [4*HASH_LANES-1:0]      cand_code,
  input  [12*HASH_LANES-1:0]     cand_offset,
  input  [8*HASH_LANES-1:0]      cand_byte,
  output [11:0]                  issue_limit,
  output [12:0]                  covered,

  input  [3:0]                   pb_claim,
  output [3:0]                   pb_need,
  output [3:0]                   pb_rd_en,
  output [27:0]                  pb_rd_addr,
  input  [255:0]                 pb_rd_data,

  output reg                     tok_valid,
  input                          tok_ready,
  output reg                     tok_end,
  output reg                     tok_long,
  output reg [HASH_LANES-1:0]    tok_lane,
  output reg [HASH_LANES-1:0]    tok_match,
  output reg [8*HASH_LANES-1:0]  tok_byte,
  output reg [4*HASH_LANES-1:0]  tok_len,
  output reg [12*HASH_LANES-1:0] tok_offset,
  output reg [11:0]              tok_long_len,
  output reg [15:0]              tok_rest
);

  localparam N      = HASH_LANES;
  localparam GROUPS = (4096 + N - 1) / N;
  localparam RING_BITS = 4;
  localparam RING      = 1 << RING_BITS;
  localparam ENTRY  = 24;
  localparam [12:0] GROUP = N[12:0];
  localparam SLOT   = ENTRY * N;

  localparam IDLE = 2'd0;
  localparam RUN  = 2'd1;
  localparam WAIT = 2'd2;

  integer j;

  // Candidate ring, one slot per group
  reg  [SLOT-1:0]    ring [0:RING-1];
  reg  [10:0]        tail;
  reg  [10:0]        head;
  reg  [12:0]        head_pos;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      tail <= 11'd0;
    end else if (cand_valid) begin
      tail <= tail + 11'd1;
    end
    if (cand_valid) begin
      ring[tail[RING_BITS-1:0]] <= pack_entries(cand_code, cand_offset, cand_byte);
    end
  end

  function [ENTRY*N-1:0] pack_entries;
    input [4*N-1:0]  codes;
    input [12*N-1:0] offsets;
    input [8*N-1:0]  bytes;
    integer lane;
    begin
      for (lane = 0; lane < N; lane = lane + 1) begin
        pack_entries[ENTRY*lane +: ENTRY] = {codes[4*lane +: 4], offsets[12*lane +: 12], bytes[8*lane +: 8]};
      end
    end
  endfunction

  assign issue_limit = {1'b0, head} + RING[11:0];

  // Parse state
  reg  [1:0]  mode;
  reg  [12:0] next_start;
  reg  [12:0] offset_in_head;
  reg  [12:0] remain;
  reg  [3:0]  force_left;
  reg  [11:0] match_offset;
  reg         have_length;
  reg  [11:0] long_length;
  reg  [12:0] long_end;
  reg  [15:0] long_rest;

  reg         ext_req;
  reg  [12:0] ext_next;
  reg         ext_known;
  reg  [12:0] ext_source;
  wire        ext_finish;
  wire [2:0]  ext_last;
  wire [12:0] ext_position;
  wire [11:0] ext_known_bytes;
  wire [15:0] ext_rest;

  // Window of two groups from the head
  wire [10:0]          second = head + 11'd1;
  wire [SLOT-1:0]      head_slot = ring[head[RING_BITS-1:0]];
  wire [SLOT-1:0]      second_slot = ring[second[RING_BITS-1:0]];
  wire [2*SLOT-1:0]    window = {second_slot, head_slot};
  wire                 head_landed   = head < tail;
  wire                 second_landed = second < tail || {2'd0, second} >= GROUPS[12:0];
  wire                 out_free = !tok_valid || tok_ready;
  wire                 skipping = offset_in_head >= GROUP;

  // Greedy parse over the window
  reg  [ENTRY-1:0]  entry;
  reg  [3:0]        code;
  reg  [4:0]        reach;
  reg               has_short;
  reg  [3:0]        short_len;
  reg               stop;
  reg               has_long;
  reg  [2:0]        long_lane;
  reg  [11:0]       long_offset;
  reg               long_known;
  reg  [N-1:0]      lane_token;
  reg  [N-1:0]      lane_match;
  reg  [8*N-1:0]    lane_byte;
  reg  [4*N-1:0]    lane_len;
  reg  [12*N-1:0]   lane_offset;
  reg               forced;
  reg  [2:0]        slot;

  always @(*) begin
    reach       = 5'd0;
    stop        = 1'b0;
    has_short   = 1'b0;
    short_len   = 4'd0;
    has_long    = 1'b0;
    long_lane   = 3'd0;
    long_offset = 12'd0;
    long_known  = 1'b0;
    lane_token  = {N{1'b0}};
    lane_match  = {N{1'b0}};
    lane_byte   = {8*N{1'b0}};
    lane_len    = {4*N{1'b0}};
    lane_offset = {12*N{1'b0}};
    // Outside a skip the offset is below GROUP, so two bits keep every slot inside the window
    for (j = 0; j < N; j = j + 1) begin
      slot   = {1'b0, offset_in_head[1:0]} + j[2:0];
      entry  = window[ENTRY*slot +: ENTRY];
      code   = entry[23:20];
      forced = j[3:0] < force_left;
      lane_byte[8*j +: 8]     = entry[7:0];
      lane_len[4*j +: 4]      = code;
      lane_offset[12*j +: 12] = entry[19:8];
      if (!stop && reach == j[4:0]) begin
        if ({8'd0, j[4:0]} >= remain) begin
          stop = 1'b1;
        end else if (!forced && code >= 4'd6 && code <= 4'd13) begin
          lane_token[j] = 1'b1;
          lane_match[j] = 1'b1;
          has_short     = 1'b1;
          short_len     = code;
          reach         = reach + {1'b0, code};
        end else if (!forced && code >= 4'd14) begin
          stop        = 1'b1;
          has_long    = 1'b1;
          long_lane   = j[2:0];
          long_offset = entry[19:8];
          long_known  = !code[0];
        end else begin
          lane_token[j] = 1'b1;
          if (!forced && code >= 4'd3) begin
            lane_match[j] = 1'b1;
            reach = reach + {1'b0, code};
          end else begin
            reach = reach + 5'd1;
          end
        end
      end
    end
  end

  // Source position of each lane's extension, computed beside the parse and picked by the lane that stops it.
  // A match known to reach 14 bytes is extended from its 15th byte.
  reg  [12:0] lane_source;
  reg  [12:0] long_source;
  wire [12:0] long_skip = long_known ? 13'd14 : 13'd6;

  always @(*) begin
    long_source = 13'd0;
    for (j = 0; j < N; j = j + 1) begin
      lane_source = next_start + j[12:0] + (lane_len[4*j] ? 13'd6 : 13'd14) - {1'b0, lane_offset[12*j +: 12]};
      if (long_lane == j[2:0]) begin
        long_source = lane_source;
      end
    end
  end

  wire [4:0]  consumed = has_long ? {2'b00, long_lane} : reach;
  wire [4:0]  moved    = offset_in_head[4:0] + consumed;

  reg  [2:0]  run_pops;
  reg  [4:0]  run_left;

  always @(*) begin
    run_pops = 3'd0;
    run_left = moved;
    for (j = 1; j < 8; j = j + 1) begin
      if ({27'd0, moved} >= j * N) begin
        run_pops = j[2:0];
        run_left = moved - j[4:0] * N[4:0];
      end
    end
  end

  // Whole groups below an offset from the head, up to four
  function [2:0] group_pops;
    input [12:0] offset;
    begin
      group_pops = offset >= 13'd4 * GROUP ? 3'd4 :
                   offset >= 13'd3 * GROUP ? 3'd3 :
                   offset >= 13'd2 * GROUP ? 3'd2 :
                   offset >= GROUP ? 3'd1 : 3'd0;
    end
  endfunction

  wire [2:0]  skip_pops = group_pops(offset_in_head);

  wire at_end   = mode == RUN && !skipping && remain == 13'd0;
  wire parse_go = mode == RUN && !skipping && remain != 13'd0 && head_landed && second_landed && out_free;
  wire skip_go  = mode == RUN && skipping;

  // While the extension runs, the head follows its position, since no token starts inside a match
  wire [12:0] wait_target = ext_req ? ext_next : ext_position;
  wire [12:0] wait_offset = wait_target - head_pos;

  assign covered = mode == WAIT ? wait_target : 13'd0;

  // The extension's last step resumes the parse in its own cycle. Its pops and offset for each count of
  // equal bytes in that step are worked out from registers beside the compare, and the count picks one.
  // A gap of 16 or more, or a match that ended while the output was held, resumes without pops and skips.
  wire [11:0] step_length = ext_known_bytes + {9'd0, ext_last};
  wire [12:0] step_end    = ext_position + {10'd0, ext_last};
  wire [12:0] gap_base    = ext_position - head_pos;
  wire        gap_small   = gap_base < 13'd16;
  reg  [4:0]  gap;
  reg  [2:0]  step_pops [0:7];
  reg  [4:0]  step_left [0:7];

  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      gap          = gap_base[4:0] + j[4:0];
      step_pops[j] = gap_small ? group_pops({8'd0, gap}) : 3'd0;
      step_left[j] = gap - step_pops[j] * GROUP[4:0];
    end
  end

  wire resume_now  = mode == WAIT && ext_finish && out_free;
  wire resume_late = mode == WAIT && have_length && out_free;
  wire resume      = resume_now || resume_late;

  wire [11:0] found_length  = have_length ? long_length : step_length;
  wire [15:0] found_rest    = have_length ? long_rest : ext_rest;
  wire [12:0] resume_start  = have_length ? long_end : step_end;
  wire [12:0] resume_remain = have_length ? 13'd4096 - long_end : 13'd4096 - ext_position - {10'd0, ext_last};
  wire [2:0]  resume_pops   = have_length ? 3'd0 : step_pops[ext_last];
  wire [12:0] resume_offset = have_length ? long_end - head_pos :
                              gap_small ? {8'd0, step_left[ext_last]} : gap_base + {10'd0, ext_last};
  wire [3:0]  resume_force  = found_length < 12'd14 ? 4'd14 - found_length[3:0] : 4'd0;
  wire [2:0]  wait_pops     = mode != WAIT || resume ? 3'd0 : group_pops(wait_offset);

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      mode <= IDLE;
    end else if (start) begin
      mode <= RUN;
    end else if (at_end && out_free) begin
      mode <= IDLE;
    end else if (parse_go && has_long) begin
      mode <= WAIT;
    end else if (resume) begin
      mode <= RUN;
    end

    if (!rst_n || start) begin
      head           <= 11'd0;
      head_pos       <= 13'd0;
      next_start     <= 13'd0;
      offset_in_head <= 13'd0;
      remain         <= 13'd4096;
      force_left     <= 4'd0;
    end else if (parse_go) begin
      head           <= head + {8'd0, run_pops};
      head_pos       <= head_pos + {10'd0, run_pops} * GROUP;
      next_start     <= next_start + {8'd0, consumed};
      offset_in_head <= {8'd0, run_left};
      remain         <= remain - {8'd0, consumed};
      force_left     <= has_short ? 4'd14 - short_len :
                        {1'b0, force_left} > consumed ? force_left - consumed[3:0] : 4'd0;
    end else if (skip_go) begin
      head           <= head + {8'd0, skip_pops};
      head_pos       <= head_pos + {10'd0, skip_pops} * GROUP;
      offset_in_head <= offset_in_head - {10'd0, skip_pops} * GROUP;
    end else if (resume) begin
      head           <= head + {8'd0, resume_pops};
      head_pos       <= head_pos + {10'd0, resume_pops} * GROUP;
      next_start     <= resume_start;
      offset_in_head <= resume_offset;
      remain         <= resume_remain;
      force_left     <= resume_force;
    end else if (wait_pops != 3'd0) begin
      head     <= head + {8'd0, wait_pops};
      head_pos <= head_pos + {10'd0, wait_pops} * GROUP;
    end

    if (parse_go && has_long) begin
      match_offset <= long_offset;
    end

    if (!rst_n || start || resume) begin
      have_length <= 1'b0;
    end else if (mode == WAIT && ext_finish) begin
      have_length <= 1'b1;
    end
    if (ext_finish) begin
      long_length <= step_length;
      long_end    <= step_end;
      long_rest   <= ext_rest;
    end
  end

  // Extension requests
  always @(posedge clk) begin
    if (!rst_n || abort) begin
      ext_req <= 1'b0;
    end else begin
      ext_req <= parse_go && has_long;
    end
    ext_next   <= next_start + {10'd0, long_lane} + long_skip;
    ext_known  <= long_known;
    ext_source <= long_source;
  end

  lze_match_extend u_extend (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort       (abort),
    .loaded      (loaded),
    .pb_claim    (pb_claim),
    .pb_need     (pb_need),
    .req         (ext_req),
    .req_next    (ext_next),
    .req_known   (ext_known),
    .req_source  (ext_source),
    .pb_rd_en    (pb_rd_en),
    .pb_rd_addr  (pb_rd_addr),
    .pb_rd_data  (pb_rd_data),
    .finish      (ext_finish),
    .last_bytes  (ext_last),
    .position    (ext_position),
    .known_bytes (ext_known_bytes),
    .rest_bytes  (ext_rest)
  );

  // Token bundles to the packer
  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      tok_valid <= 1'b0;
    end else if (out_free) begin
      tok_valid <= (parse_go && lane_token != {N{1'b0}}) || resume || at_end;
    end
    if (out_free) begin
      tok_end      <= at_end;
      tok_long     <= resume;
      tok_lane     <= parse_go ? lane_token : {{N-1{1'b0}}, resume};
      tok_match    <= parse_go ? lane_match : {{N-1{1'b0}}, resume};
      tok_byte     <= lane_byte;
      tok_len      <= lane_len;
      tok_offset   <= resume ? {{12*(N-1){1'b0}}, match_offset} : lane_offset;
      tok_long_len <= found_length;
      tok_rest     <= found_rest;
    end
  end

endmodule
