// Hash search of the compression engine.
// We read the page sequentially from the page buffer (never above the loaded count), hash HASH_LANES positions per
// cycle and give each bank to its lowest requesting lane, which looks up and inserts in the same cycle. A same-cycle
// read returns the old word, so a group never sees its own inserts and always sees those of earlier groups. The
// lookup result is checked against the six stored bytes. For the first lane of a group with a six-byte candidate we
// also compare the next eight bytes, and for the later lanes that continue its source run as well, so that match
// select can code most six-byte matches without waiting.

`include "lze_params.vh"

// The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
/* verilator lint_off SYMRSVDWORD */
module lze_hash_search #(
  parameter HASH_LANES = `LZE_HASH_LANES
) (
  input                          clk,
  input                          rst_n,
  input                          start,
  input                          abort,
  input  [12:0]                  loaded,
  input  [11:0]                  issue_limit,
  input  [12:0]                  covered,

  input  [3:0]                   pb_busy,
  input  [3:0]                   pb_need,
  output [3:0]                   pb_claim,
  output [3:0]                   pb_rd_en,
  output [27:0]                  pb_rd_addr,
  input  [255:0]                 pb_rd_data,

  output [3:0]                   dict_rd_en,
  output [27:0]                  dict_rd_addr,
  input  [255:0]                 dict_rd_data,
  output [3:0]                   dict_wr_en,
  output [27:0]                  dict_wr_addr,
  output [255:0]                 dict_wr_data,
  output [31:0]                  dict_wr_byte_en,

  output reg                     cand_valid,
  output reg [4*HASH_LANES-1:0]  cand_code,
  output reg [12*HASH_LANES-1:0] cand_offset,
  output reg [8*HASH_LANES-1:0]  cand_byte
);

  localparam N      = HASH_LANES;
  localparam GROUPS = (4096 + N - 1) / N;
  localparam SPAN   = N + 13;
  localparam RUN_BYTES = N + 7;
  localparam DEPTH  = 6;
  localparam [3:0] LANES = N[3:0];

  integer i;
  integer k;
  integer b;

  // Job state
  reg        run;
  reg [10:0] group;
  wire       issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (abort || (issue && {2'b00, group} == GROUPS[12:0] - 13'd1)) begin
      run <= 1'b0;
    end
  end

  // Sequential page reader. It takes a bank that no other reader wants, and once its words run low it goes
  // before the early extension, so hashing never waits for page words.
  reg [9:0]  next_word;
  reg        read_pending;
  reg [1:0]  read_bank;
  reg [63:0] fifo [0:DEPTH-1];
  reg [2:0]  fifo_count;
  reg [2:0]  window_offset;

  wire        pop = issue && {1'b0, window_offset} + LANES >= 4'd8;
  wire [2:0]  kept = fifo_count - {2'b00, pop};
  wire [2:0]  held = kept + {2'b00, read_pending};
  wire        beyond_page = next_word[9];
  wire        word_loaded = {next_word, 3'b000} + 13'd8 <= loaded;
  wire [1:0]  next_bank = next_word[1:0];
  wire [3:0]  early_taken;
  wire [3:0]  taken = pb_busy | early_taken;
  wire        want_read = run && !beyond_page && held < DEPTH[2:0] && word_loaded;
  wire        running_low = {1'b0, fifo_count} + {3'd0, read_pending} <= 4'd4;
  wire [3:0]  reader_first = want_read && running_low && !pb_need[next_bank] ? 4'd1 << next_bank : 4'd0;
  wire        do_read = want_read && !taken[next_bank];
  wire        push_zero = run && beyond_page && !read_pending && kept < DEPTH[2:0];
  wire [63:0] arrived = pb_rd_data[64*read_bank +: 64];

  always @(posedge clk) begin
    if (!rst_n || start) begin
      next_word    <= 10'd0;
      read_pending <= 1'b0;
      fifo_count   <= 3'd0;
    end else begin
      read_pending <= do_read;
      read_bank    <= next_bank;
      if (do_read || push_zero) begin
        next_word <= next_word + 10'd1;
      end
      fifo_count <= kept + {2'b00, read_pending || push_zero};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (pop && i < DEPTH - 1) begin
        fifo[i] <= fifo[i + 1];
      end
      if ((read_pending || push_zero) && {29'd0, kept} == i) begin
        fifo[i] <= read_pending ? arrived : 64'd0;
      end
    end
  end

  // Group window of three words
  wire [191:0]      window = {fifo[2], fifo[1], fifo[0]};
  wire [8*SPAN-1:0] span = window[8*window_offset +: 8*SPAN];
  wire [12:0]       base = {2'b00, group} * {9'd0, LANES};

  assign issue = run && fifo_count >= 3'd3 && {1'b0, group} < issue_limit;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      group         <= 11'd0;
      window_offset <= 3'd0;
    end else if (issue) begin
      group         <= group + 11'd1;
      window_offset <= window_offset + N[2:0];
    end
  end

  // Hash and bank choice
  reg  [8:0]     hash [0:N-1];
  reg  [N-1:0]   active;
  reg  [N-1:0]   winner;
  reg  [23:0]    triple;
  reg  [3:0]     wanted;
  reg  [3:0]     bank_en;
  reg  [27:0]    bank_word;
  reg  [255:0]   bank_data;
  reg  [2*N-1:0] lane_bank;

  // Fields are written by constant index or by shift, because Yosys writes a variable-index store as a
  // part-select with a negative base, which Verilator reads as zero.
  always @(*) begin
    wanted    = 4'd0;
    bank_en   = 4'd0;
    bank_word = 28'd0;
    bank_data = 256'd0;
    lane_bank = {2*N{1'b0}};
    winner    = {N{1'b0}};
    for (i = 0; i < N; i = i + 1) begin
      triple  = span[8*i +: 24];
      hash[i] = triple[8:0] ^ triple[17:9] ^ {3'b000, triple[23:18]};
      active[i] = base + i[12:0] < 13'd4096;
      lane_bank[2*i +: 2] = hash[i][1:0];
      for (b = 0; b < 4; b = b + 1) begin
        if (active[i] && hash[i][1:0] == b[1:0] && !wanted[b]) begin
          winner[i]             = 1'b1;
          wanted[b]             = 1'b1;
          bank_en[b]            = 1'b1;
          bank_word[7*b +: 7]   = hash[i][8:2];
          bank_data[64*b +: 64] = {4'd0, base[11:0] + i[11:0], span[8*i +: 48]};
        end
      end
    end
  end

  // Lookup and insert stage
  reg               look_valid;
  reg  [12:0]       look_base;
  reg  [8*SPAN-1:0] look_span;
  reg  [N-1:0]      look_winner;
  reg  [2*N-1:0]    look_bank;
  reg  [3:0]        look_en;
  reg  [27:0]       look_word;
  reg  [255:0]      look_data;
  reg  [127:0]      valid_bits [0:3];

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      look_valid <= 1'b0;
      look_en    <= 4'd0;
    end else begin
      look_valid <= issue;
      look_en    <= issue ? bank_en : 4'd0;
    end
    look_base   <= base;
    look_span   <= span;
    look_winner <= winner;
    look_bank   <= lane_bank;
    look_word   <= bank_word;
    look_data   <= bank_data;
  end

  assign dict_rd_en      = look_en;
  assign dict_rd_addr    = look_word;
  assign dict_wr_en      = look_en;
  assign dict_wr_addr    = look_word;
  assign dict_wr_data    = look_data;
  assign dict_wr_byte_en = {32{1'b1}};

  // Valid bits live in flops so that a page never sees words of an earlier page
  reg               check_valid;
  reg  [12:0]       check_base;
  reg  [8*SPAN-1:0] check_span;
  reg  [N-1:0]      check_winner;
  reg  [2*N-1:0]    check_bank;
  reg  [3:0]        check_word_valid;

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (!rst_n || start) begin
        valid_bits[k] <= 128'd0;
      end else if (look_en[k]) begin
        valid_bits[k][look_word[7*k +: 7]] <= 1'b1;
      end
      check_word_valid[k] <= valid_bits[k][look_word[7*k +: 7]];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= look_valid;
    end
    check_base   <= look_base;
    check_span   <= look_span;
    check_winner <= look_winner;
    check_bank   <= look_bank;
  end

  // Candidate check against the six stored bytes
  reg [63:0]     stored;
  reg [12:0]     position;
  reg [12:0]     room;
  reg            equal;
  reg [3*N-1:0]  check_len;
  reg [12*N-1:0] check_offset;
  reg            found;
  reg [1:0]      found_lane;
  reg [11:0]     found_source;

  always @(*) begin
    check_len    = {3*N{1'b0}};
    check_offset = {12*N{1'b0}};
    found        = 1'b0;
    found_lane   = 2'd0;
    found_source = 12'd0;
    for (i = 0; i < N; i = i + 1) begin
      stored   = dict_rd_data[64*check_bank[2*i +: 2] +: 64];
      position = check_base + i[12:0];
      room     = 13'd4096 - position;
      equal    = check_winner[i] && check_word_valid[check_bank[2*i +: 2]];
      for (k = 0; k < 6; k = k + 1) begin
        equal = equal && stored[8*k +: 8] == check_span[8*(i+k) +: 8] && room > k[12:0];
        if (equal) begin
          check_len[3*i +: 3] = k[2:0] + 3'd1;
        end
      end
      check_offset[12*i +: 12] = position[11:0] - stored[59:48];
      if (equal && !found) begin
        found        = 1'b1;
        found_lane   = i[1:0];
        found_source = stored[59:48] + 12'd6;
      end
    end
  end

  // Early extension of the group's first six-byte candidate: read the eight bytes after it. A group that lies
  // inside a match being extended is left out, because its bank reads would only slow that extension down.
  reg               early_valid;
  reg  [3*N-1:0]    early_len;
  reg  [12*N-1:0]   early_offset;
  reg               early_found;
  reg  [1:0]        early_lane;
  reg  [11:0]       early_source;
  reg  [8*SPAN-1:0] early_span;
  reg  [12:0]       early_room;

  // Later lanes with a six-byte candidate at the same offset read their source bytes from the same two words
  reg  [11:0]       chosen_offset;
  reg  [N-1:0]      run_lanes;

  always @(*) begin
    chosen_offset = 12'd0;
    for (i = 0; i < N; i = i + 1) begin
      if (early_lane == i[1:0]) begin
        chosen_offset = early_offset[12*i +: 12];
      end
    end
    for (i = 0; i < N; i = i + 1) begin
      run_lanes[i] = i[1:0] >= early_lane && early_len[3*i +: 3] == 3'd6 &&
                     early_offset[12*i +: 12] == chosen_offset;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      early_valid <= 1'b0;
      early_found <= 1'b0;
    end else begin
      early_valid <= check_valid;
      early_found <= check_valid && found && check_base + N[12:0] > covered;
    end
    early_len    <= check_len;
    early_offset <= check_offset;
    early_lane   <= found_lane;
    early_source <= found_source;
    early_span   <= check_span;
    early_room   <= 13'd4090 - check_base;
  end

  // The word after the last one wraps to word 0; its bytes lie past the page and are never compared.
  // The early extension takes its two banks only when the next compare of match select and a low reader
  // leave them free. Without them the candidate stays at code 15 and match select extends it itself, to the
  // same length, so the grant changes only when a token is coded.
  wire [8:0] first_word  = early_source[11:3];
  wire [8:0] second_word = first_word + 9'd1;
  wire [3:0] early_banks = (4'd1 << first_word[1:0]) | (4'd1 << second_word[1:0]);
  wire       early_grant = early_found && (early_banks & (pb_need | reader_first)) == 4'd0;

  assign early_taken = early_grant ? early_banks : 4'd0;
  assign pb_claim    = early_taken | reader_first;
  assign pb_rd_en    = early_taken | ({3'b000, do_read} << next_bank);
  assign pb_rd_addr = (early_grant ? ({21'd0, first_word[8:2]} << (7 * first_word[1:0])) |
                                     ({21'd0, second_word[8:2]} << (7 * second_word[1:0])) : 28'd0) |
                      ({21'd0, do_read ? next_word[8:2] : 7'd0} << (7 * next_bank));

  reg               compare_valid;
  reg  [3*N-1:0]    compare_len;
  reg  [12*N-1:0]   compare_offset;
  reg  [8*N-1:0]    compare_byte;
  reg               compare_found;
  reg  [1:0]        compare_lane;
  reg  [2:0]        compare_phase;
  reg  [1:0]        compare_bank;
  reg  [N-1:0]      compare_run;
  reg  [8*RUN_BYTES-1:0] compare_bytes;
  reg  [12:0]       compare_room;

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      compare_valid <= 1'b0;
      compare_found <= 1'b0;
    end else begin
      compare_valid <= early_valid;
      compare_found <= early_grant;
    end
    compare_len    <= early_len;
    compare_offset <= early_offset;
    compare_byte   <= early_span[8*N-1:0];
    compare_lane   <= early_lane;
    compare_phase  <= early_source[2:0];
    compare_bank   <= first_word[1:0];
    compare_run    <= run_lanes;
    compare_bytes  <= early_span[8*6 +: 8*RUN_BYTES];
    compare_room   <= early_room;
  end

  // Candidate code: 0 no match, 3 to 5 a short match, 6 to 10 or 13 a six-byte match that ends there, 14 a
  // match of 14 bytes or more, 15 a six-byte match of unknown length. Match select extends 14 and 15 itself,
  // from the 15th byte on for 14. Lengths 11 and 12 stay at 15 because a released nibble would code their
  // last one or two bytes as literals, which match select then reads from the page.
  // The source words are lined up with the lanes, so byte i of source_run is the source byte after lane i's
  // first six. A later lane whose eight bytes pass the end of the two words stays at code 15.
  wire [1:0]        compare_next = compare_bank + 2'd1;
  wire [127:0]      source_pair  = {pb_rd_data[64*compare_next +: 64], pb_rd_data[64*compare_bank +: 64]};
  wire [4:0]        source_at    = {2'd0, compare_phase} + 5'd3 - {3'd0, compare_lane};
  wire [151:0]      source_shift = {source_pair, 24'd0} >> (8 * source_at);
  wire [8*RUN_BYTES-1:0] source_run = source_shift[8*RUN_BYTES-1:0];

  reg  [3:0]     lead;
  reg            same;
  reg  [4*N-1:0] code;

  always @(*) begin
    code = {4*N{1'b0}};
    for (i = 0; i < N; i = i + 1) begin
      lead = 4'd0;
      same = 1'b1;
      for (k = 0; k < 8; k = k + 1) begin
        same = same && source_run[8*(i+k) +: 8] == compare_bytes[8*(i+k) +: 8] &&
               compare_room > i[12:0] + k[12:0];
        if (same) begin
          lead = k[3:0] + 4'd1;
        end
      end

      if (compare_len[3*i +: 3] >= 3'd3) begin
        code[4*i +: 4] = {1'b0, compare_len[3*i +: 3]};
      end
      if (compare_len[3*i +: 3] == 3'd6) begin
        code[4*i +: 4] = 4'd15;
      end
      if (compare_found && compare_run[i] && source_at + i[4:0] <= 5'd11) begin
        if (lead[3]) begin
          code[4*i +: 4] = 4'd14;
        end else if (lead != 4'd5 && lead != 4'd6) begin
          code[4*i +: 4] = 4'd6 + lead;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start || abort) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= compare_valid;
    end
    cand_code   <= code;
    cand_offset <= compare_offset;
    cand_byte   <= compare_byte;
  end

endmodule
