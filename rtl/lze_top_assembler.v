// Beat assembler of one slice, placed near it. Output words wait in a head register, or
// behind it in a word queue when the head is busy, and are written from the head at
// their byte lanes into one of two 64-byte buffers. A buffer closes on the job's last word,
// or once it holds 64 bytes and the next word is seen, and waits there for the merge to take
// it while the other buffer fills. A credit goes back for every word that leaves the head
// for a buffer; the first go out once the slice reports idle. The head and the queue hold
// the words of every credit, so the queue has one entry less than there are credits.
//
// The head register keeps the queue's read multiplexer and its state off the paths to the
// 1,024 buffer flops and their 128 clock gates: those start at the head and at the small
// buffer state only. A word takes one cycle more to reach its buffer than with a queue that
// is passed by when empty, and the credit loop one cycle more.

module lze_top_assembler #(
  // Words held, which is also the number of out_ credits (a power of two): the head and the
  // WORDS - 1 entries of the queue
  parameter WORDS = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          word_valid,
  input  [63:0]  word_data,
  input  [2:0]   word_start,
  input  [3:0]   word_count,
  input          word_last,
  output         out_credit,
  input          slice_idle,

  input          cmd_valid,
  input  [7:0]   cmd_tag,

  output         beat_ready,
  input          send,
  output         beat_select,
  output [511:0] beat_data0,
  output [511:0] beat_data1,
  output [6:0]   beat_count,
  output         beat_last,
  output [7:0]   beat_tag
);

  localparam POINTER = $clog2(WORDS);
  localparam ENTRIES = WORDS - 1;

  // Word queue

  wire [71:0]       queue [0:ENTRIES-1];
  reg [POINTER-1:0] queue_rd;
  reg [POINTER-1:0] queue_wr;
  reg [POINTER:0]   queue_count;

  wire        take;
  wire        queue_empty = (queue_count == {(POINTER+1){1'b0}});
  wire [71:0] incoming = {word_data, word_start, word_count, word_last};
  wire        queue_push;

  function [POINTER-1:0] queue_next(input [POINTER-1:0] pointer);
    queue_next = (pointer == ENTRIES - 1) ? {POINTER{1'b0}} : pointer + 1'b1;
  endfunction

  // Head register, loaded whenever it is empty or its word is taken: from the queue, or
  // straight from the channel when the queue is empty
  reg         head_valid;
  wire        head_load = !head_valid || take;
  wire        queue_pop = head_load && !queue_empty;
  wire        head_fill = queue_pop || (head_load && word_valid);

  assign queue_push = word_valid && !(head_load && queue_empty);
  wire [71:0] next_word;
  wire        next_valid = head_valid;

  // Entries and buffer bytes load through clock gates, which is cheaper than a hold mux per bit
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [POINTER-1:0] INDEX = e;

      wire entry_clk;

      lze_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push && (queue_wr == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Held as the complement, so the flops' inverted outputs give the word itself
      reg [71:0] entry_n;

      always @(posedge entry_clk) begin
        entry_n <= ~incoming;
      end

      assign queue[e] = ~entry_n;
    end
  endgenerate

  wire head_clk;

  lze_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Held as the word itself: the buffer bytes load its complement, which the flops' inverted
  // outputs give
  reg [71:0] head;

  always @(posedge head_clk) begin
    head <= queue_empty ? incoming : queue[queue_rd];
  end

  assign next_word = head;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !queue_empty || word_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_rd    <= {POINTER{1'b0}};
      queue_wr    <= {POINTER{1'b0}};
      queue_count <= {(POINTER+1){1'b0}};
    end else begin
      if (queue_push) begin
        queue_wr <= queue_next(queue_wr);
      end
      if (queue_pop) begin
        queue_rd <= queue_next(queue_rd);
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  wire [63:0] next_data = next_word[71:8];
  wire [2:0]  next_start = next_word[7:5];
  wire [3:0]  next_count = next_word[4:1];
  wire        next_last = next_word[0];

  // Buffer control

  // A buffer that reaches 64 bytes stays open until the next word arrives. An empty last
  // word then closes it as the job's last beat, so only a job with no bytes at all ends
  // with an empty beat. Any other word closes it and goes into the other buffer.
  reg [1:0] closed;
  reg       fill_select;
  reg       send_select;
  reg [2:0] fill_slot;
  reg       full;

  wire       empty_last = next_last && (next_count == 4'd0);
  wire       target = full ? !fill_select : fill_select;
  wire       sending_target = send && (send_select == target);
  wire       can_take = (full && empty_last) || !closed[target] || sending_target;
  wire [2:0] target_slot = full ? 3'd0 : fill_slot;

  assign take = next_valid && can_take;

  wire [3:0] end_lane = {1'b0, next_start} + next_count;
  wire [6:0] new_bytes = {1'b0, target_slot, 3'b000} + {3'b000, end_lane};

  // The open buffer closes on a last word or once a full one sees its next word; the other
  // buffer closes in the same cycle when that next word is already the job's last
  wire       close_fill = take && (full || next_last);
  wire       close_target = take && full && !empty_last && next_last;
  wire [6:0] fill_count = full ? 7'd64 : new_bytes;
  wire       fill_last = full ? empty_last : 1'b1;

  wire [1:0] fill_mask = fill_select ? 2'b10 : 2'b01;
  wire [1:0] close_mask = ({2{close_fill}} & fill_mask) | ({2{close_target}} & ~fill_mask);
  wire [1:0] send_mask = send ? (send_select ? 2'b10 : 2'b01) : 2'b00;

  always @(posedge clk) begin
    if (!rst_n) begin
      closed      <= 2'b00;
      fill_select <= 1'b0;
      send_select <= 1'b0;
      fill_slot   <= 3'd0;
      full        <= 1'b0;
    end else begin
      closed <= (closed & ~send_mask) | close_mask;
      if (send) begin
        send_select <= !send_select;
      end
      if (take) begin
        if (full) begin
          full <= 1'b0;
          fill_slot <= (empty_last || next_last) ? 3'd0 : new_bytes[5:3];
          if (empty_last || !next_last) begin
            fill_select <= !fill_select;
          end
        end else if (next_last) begin
          fill_select <= !fill_select;
          fill_slot   <= 3'd0;
        end else if (new_bytes[6]) begin
          full      <= 1'b1;
          fill_slot <= 3'd0;
        end else begin
          fill_slot <= new_bytes[5:3];
        end
      end
    end
  end

  // Tags of the slice's jobs in order

  reg [7:0] tag_head;
  reg [7:0] tag_next;
  reg [1:0] tags_held;

  wire tag_pop = take && next_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      tags_held <= 2'd0;
    end else begin
      tags_held <= tags_held + {1'b0, cmd_valid} - {1'b0, tag_pop};
    end
  end

  always @(posedge clk) begin
    if (cmd_valid && (tags_held == 2'd0 || (tags_held == 2'd1 && tag_pop))) begin
      tag_head <= cmd_tag;
    end else if (tag_pop) begin
      tag_head <= tag_next;
    end
    if (cmd_valid) begin
      tag_next <= cmd_tag;
    end
  end

  // Byte writes

  wire [511:0] buffer0;
  wire [511:0] buffer1;
  reg [7:0]   lane_write;

  integer lane;
  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_write[lane] = (lane[3:0] >= {1'b0, next_start}) && (lane[3:0] < end_lane);
    end
  end

  genvar q;
  generate
    for (q = 0; q < 64; q = q + 1) begin : g_byte
      localparam integer SLOT = q / 8;

      wire hit = take && (target_slot == SLOT[2:0]) && lane_write[q % 8];
      wire byte0_clk;
      wire byte1_clk;

      lze_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (hit && !target),
        .test_enable (scan_en),
        .gated_clk   (byte0_clk)
      );

      lze_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (hit && target),
        .test_enable (scan_en),
        .gated_clk   (byte1_clk)
      );

      // Held as the complement, like the word queue
      reg [7:0] byte0_n;
      reg [7:0] byte1_n;

      always @(posedge byte0_clk) begin
        byte0_n <= ~next_data[8*(q%8) +: 8];
      end

      always @(posedge byte1_clk) begin
        byte1_n <= ~next_data[8*(q%8) +: 8];
      end

      assign buffer0[8*q +: 8] = ~byte0_n;
      assign buffer1[8*q +: 8] = ~byte1_n;
    end
  endgenerate

  // Closed beat fields

  reg [6:0] count0;
  reg [6:0] count1;
  reg       last0;
  reg       last1;
  reg [7:0] tag0;
  reg [7:0] tag1;

  wire [1:0] field_fill = {close_fill && fill_select, close_fill && !fill_select};
  wire [1:0] field_target = {close_target && !fill_select, close_target && fill_select};

  always @(posedge clk) begin
    if (field_fill[0]) begin
      count0 <= fill_count;
      last0  <= fill_last;
      tag0   <= tag_head;
    end else if (field_target[0]) begin
      count0 <= new_bytes;
      last0  <= 1'b1;
      tag0   <= tag_head;
    end
    if (field_fill[1]) begin
      count1 <= fill_count;
      last1  <= fill_last;
      tag1   <= tag_head;
    end else if (field_target[1]) begin
      count1 <= new_bytes;
      last1  <= 1'b1;
      tag1   <= tag_head;
    end
  end

  assign beat_ready = closed[send_select];
  assign beat_select = send_select;
  assign beat_data0 = buffer0;
  assign beat_data1 = buffer1;
  assign beat_count = send_select ? count1 : count0;
  assign beat_last = send_select ? last1 : last0;
  assign beat_tag = send_select ? tag1 : tag0;

  // Credits

  // The credit leaves unregistered, since the first channel stage registers it next to here
  reg             started;
  reg [POINTER:0] owed;

  wire owed_any = (owed != {(POINTER+1){1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      owed    <= {(POINTER+1){1'b0}};
    end else if (!started && slice_idle) begin
      started <= 1'b1;
      owed    <= WORDS[POINTER:0];
    end else if (owed_any && !take) begin
      owed <= owed - 1'b1;
    end
  end

  assign out_credit = take || owed_any;

endmodule
