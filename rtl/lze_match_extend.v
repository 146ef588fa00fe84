// Extension of six-byte matches, eight bytes per step from two page-buffer read streams.
// One stream follows the match source and one the current position. Each keeps four words, so the next words
// are fetched while the current pair is compared, and a stream that loses a bank to the other one stays a word
// behind it instead of colliding again on every step. Reads for the next compare go before every other reader,
// and reads further ahead yield to the early extension of the hash search. The step that finds the end is
// reported as it happens, so that match select resumes in the same cycle.

// The port name abort is fixed by the slice boundary and only clashes with a C++ name in the lint model.
/* verilator lint_off SYMRSVDWORD */
module lze_match_extend #(
  parameter SLOTS = 4
) (
  input              clk,
  input              rst_n,
  input              abort,
  input  [12:0]      loaded,
  input  [3:0]       pb_claim,

  input              req,
  input  [12:0]      req_next,
  input              req_known,
  input  [12:0]      req_source,

  output reg [3:0]   pb_need,
  output [3:0]       pb_rd_en,
  output [27:0]      pb_rd_addr,
  input  [255:0]     pb_rd_data,

  output             finish,
  output [2:0]       last_bytes,
  output [12:0]      position,
  output [11:0]      known_bytes,
  output [15:0]      rest_bytes
);

  integer i;
  integer k;
  integer b;

  // Stream state, index 0 for the current position and 1 for the source
  reg         active;
  reg         first;
  reg  [2:0]  source_phase;
  reg  [12:0] next_pos;
  reg  [11:0] matched;
  reg  [15:0] rest_held;
  reg  [9:0]  base [0:1];
  reg  [63:0] data [0:1][0:SLOTS-1];
  reg  [SLOTS-1:0] have [0:1];
  reg  [SLOTS-1:0] flight [0:1];


  reg  [9:0]  cur_base [0:1];
  reg  [SLOTS-1:0] cur_have [0:1];
  reg  [SLOTS-1:0] cur_flight [0:1];
  reg  [12:0] cur_pos;
  reg  [11:0] cur_matched;
  reg         running;

  always @(*) begin
    running = req || active;
    if (req) begin
      cur_base[0]   = req_next[12:3];
      cur_base[1]   = req_source[12:3];
      cur_have[0]   = {SLOTS{1'b0}};
      cur_have[1]   = {SLOTS{1'b0}};
      cur_flight[0] = {SLOTS{1'b0}};
      cur_flight[1] = {SLOTS{1'b0}};
      cur_pos       = req_next;
      cur_matched   = req_known ? 12'd14 : 12'd6;
    end else begin
      cur_base[0]   = base[0];
      cur_base[1]   = base[1];
      cur_have[0]   = have[0];
      cur_have[1]   = have[1];
      cur_flight[0] = flight[0];
      cur_flight[1] = flight[1];
      cur_pos       = next_pos;
      cur_matched   = matched;
    end
  end

  // Word reads, current position first; words past the page read as zero without a read. The two words of
  // the next compare take their banks first. The words further ahead take what the hash search leaves.
  // Fields are written by constant index or by shift, because Yosys writes a variable-index store as a
  // part-select with a negative base, which Verilator reads as zero.
  reg  [SLOTS-1:0] wanted [0:1];
  reg  [SLOTS-1:0] zero_fill [0:1];
  reg  [1:0]  slot_bank [0:1][0:SLOTS-1];
  reg  [6:0]  slot_addr [0:1][0:SLOTS-1];
  reg  [9:0]  word;

  always @(*) begin
    for (k = 0; k < SLOTS; k = k + 1) begin
      for (i = 0; i < 2; i = i + 1) begin
        word            = cur_base[i] + k[9:0];
        slot_bank[i][k] = word[1:0];
        slot_addr[i][k] = word[8:2];
        zero_fill[i][k] = running && !cur_have[i][k] && !cur_flight[i][k] && word[9];
        wanted[i][k]    = running && !cur_have[i][k] && !cur_flight[i][k] && !word[9] &&
                          {word, 3'b000} + 13'd8 <= loaded;
      end
    end
  end

  reg  [1:0]  issue_need [0:1];
  reg  [27:0] need_addr;

  always @(*) begin
    pb_need   = 4'd0;
    need_addr = 28'd0;
    for (k = 0; k < 2; k = k + 1) begin
      for (i = 0; i < 2; i = i + 1) begin
        issue_need[i][k] = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
          if (wanted[i][k] && slot_bank[i][k] == b[1:0] && !pb_need[b]) begin
            issue_need[i][k]    = 1'b1;
            pb_need[b]          = 1'b1;
            need_addr[7*b +: 7] = slot_addr[i][k];
          end
        end
      end
    end
  end

  reg  [SLOTS-3:0] issue_ahead [0:1];
  reg  [3:0]  ahead_used;
  reg  [27:0] ahead_addr;

  always @(*) begin
    ahead_used = 4'd0;
    ahead_addr = 28'd0;
    for (k = 2; k < SLOTS; k = k + 1) begin
      for (i = 0; i < 2; i = i + 1) begin
        issue_ahead[i][k-2] = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
          if (wanted[i][k] && slot_bank[i][k] == b[1:0] && !pb_need[b] && !pb_claim[b] && !ahead_used[b]) begin
            issue_ahead[i][k-2]  = 1'b1;
            ahead_used[b]        = 1'b1;
            ahead_addr[7*b +: 7] = slot_addr[i][k];
          end
        end
      end
    end
  end

  reg  [SLOTS-1:0] issue [0:1];

  always @(*) begin
    for (i = 0; i < 2; i = i + 1) begin
      issue[i] = {issue_ahead[i], issue_need[i]};
    end
  end

  assign pb_rd_en   = pb_need | ahead_used;
  assign pb_rd_addr = need_addr | ahead_addr;

  // Words of each stream as they stand after this cycle's arrivals. A request cycle never steps, so the
  // compare works from the registered state alone.
  reg  [63:0] view [0:1][0:SLOTS-1];
  reg  [1:0]  view_bank;
  reg  [1:0]  ready;

  always @(*) begin
    for (i = 0; i < 2; i = i + 1) begin
      ready[i] = 1'b1;
      for (k = 0; k < SLOTS; k = k + 1) begin
        view_bank  = base[i][1:0] + k[1:0];
        view[i][k] = flight[i][k] ? pb_rd_data[64*view_bank +: 64] : data[i][k];
        if (k < 2) begin
          ready[i] = ready[i] && (have[i][k] || flight[i][k]);
        end
      end
    end
  end

  // Compare step
  wire [127:0] current_pair = {view[0][1], view[0][0]};
  wire [127:0] source_pair  = {view[1][1], view[1][0]};
  wire [63:0]  current_bytes = current_pair[8*next_pos[2:0] +: 64];
  wire [63:0]  source_bytes  = source_pair[8*source_phase +: 64];
  wire         step = active && !req && ready[0] && ready[1];

  reg  [3:0]  lead;
  reg         equal;
  reg  [12:0] room;

  always @(*) begin
    room  = 13'd4096 - next_pos;
    lead  = 4'd0;
    equal = 1'b1;
    for (k = 0; k < 8; k = k + 1) begin
      equal = equal && current_bytes[8*k +: 8] == source_bytes[8*k +: 8] && room > k[12:0];
      if (equal) begin
        lead = k[3:0] + 4'd1;
      end
    end
  end

  // The match ends in this step after last_bytes more equal bytes, at position + last_bytes. Bytes 10 and
  // 11 of the match are kept for a released nibble. A match known to reach 14 bytes starts past them and
  // never needs them.
  assign finish      = step && !lead[3];
  assign last_bytes  = lead[2:0];
  assign position    = next_pos;
  assign known_bytes = matched;
  assign rest_bytes  = first ? current_bytes[47:32] : rest_held;

  // State update; a step moves both streams on by one word, and the last step leaves the position at its
  // start
  always @(posedge clk) begin
    if (!rst_n || abort) begin
      active <= 1'b0;
    end else begin
      active <= running && !finish;
    end

    if (req) begin
      first        <= 1'b1;
      source_phase <= req_source[2:0];
    end else if (step) begin
      first <= 1'b0;
    end

    if (step && first) begin
      rest_held <= current_bytes[47:32];
    end

    next_pos <= step && lead[3] ? cur_pos + 13'd8 : cur_pos;
    matched  <= step && lead[3] ? cur_matched + 12'd8 : cur_matched;

    for (i = 0; i < 2; i = i + 1) begin
      base[i] <= step ? cur_base[i] + 10'd1 : cur_base[i];
      for (k = 0; k < SLOTS; k = k + 1) begin
        if (step && k < SLOTS - 1) begin
          have[i][k]   <= cur_have[i][k+1] || cur_flight[i][k+1] || zero_fill[i][k+1];
          flight[i][k] <= issue[i][k+1];
          data[i][k]   <= zero_fill[i][k+1] ? 64'd0 : view[i][k+1];
        end else if (step) begin
          have[i][k]   <= 1'b0;
          flight[i][k] <= 1'b0;
        end else begin
          have[i][k]   <= cur_have[i][k] || cur_flight[i][k] || zero_fill[i][k];
          flight[i][k] <= issue[i][k];
          data[i][k]   <= zero_fill[i][k] ? 64'd0 : view[i][k];
        end
      end
    end
  end

endmodule
