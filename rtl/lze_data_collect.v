// Data collection. Each slice's words are assembled into 64-byte beats near the slice, and
// the beats travel west on a conveyor with one register stage per column of slices, which
// carries one slot per cycle. Slots belong to the slices in turn, so every slice gets one
// slot in eight and a beat is only ever placed into an empty slot of its own slice. The
// conveyor stops as a whole when the output queue at the west edge could overflow; the stop
// takes effect three cycles after it is decided, and the queue keeps room for the beats
// already on their way.

module lze_data_collect #(
  parameter WORDS = 8,
  parameter STAGES = 5,
  // Conveyor stage of each slice, three bits per slice, stage 0 at the west edge
  parameter [23:0] SLICE_STAGE = {3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0},
  parameter OUT_DEPTH = 4
) (
  input           clk,
  input           rst_n,
  input           scan_en,
  input           port_enable,

  input  [7:0]    word_valid,
  input  [511:0]  word_data,
  input  [23:0]   word_start,
  input  [31:0]   word_count,
  input  [7:0]    word_last,
  output [7:0]    out_credit,
  input  [7:0]    slice_idle,
  input  [7:0]    cmd_valid,
  input  [63:0]   cmd_tag,

  output [511:0]  dout_tdata,
  output [63:0]   dout_tkeep,
  output          dout_tlast,
  output [7:0]    dout_tid,
  output          dout_tvalid,
  input           dout_tready,

  output          tlast_valid,
  output [2:0]    tlast_slice
);

  localparam ENTRY = 531;
  localparam OUT_POINTER = $clog2(OUT_DEPTH);

  // Conveyor advance, decided at the west edge and applied at every stage three cycles later.
  // The middle register and the copy at each stage split the run along the channel into two
  // plain wires, so the advance reaches each stage's logic from a register next to it.

  reg adv_command;
  reg adv_middle;
  reg [STAGES-1:0] adv;

  wire decide;

  always @(posedge clk) begin
    if (!rst_n) begin
      adv_command <= 1'b0;
      adv_middle  <= 1'b0;
      adv         <= {STAGES{1'b0}};
    end else begin
      adv_command <= decide;
      adv_middle  <= adv_command;
      adv         <= {STAGES{adv_middle}};
    end
  end

  // Assemblers

  wire [7:0]   beat_ready;
  wire [7:0]   send;
  wire [7:0]   beat_select;
  wire [511:0] beat_data0 [0:7];
  wire [511:0] beat_data1 [0:7];
  wire [18:0]  beat_fields [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      wire [6:0]   count;
      wire         last;
      wire [7:0]   tag;

      lze_top_assembler #(.WORDS(WORDS)) u_assembler (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .word_valid (word_valid[s]),
        .word_data  (word_data[64*s +: 64]),
        .word_start (word_start[3*s +: 3]),
        .word_count (word_count[4*s +: 4]),
        .word_last  (word_last[s]),
        .out_credit (out_credit[s]),
        .slice_idle (slice_idle[s]),
        .cmd_valid  (cmd_valid[s]),
        .cmd_tag    (cmd_tag[8*s +: 8]),
        .beat_ready (beat_ready[s]),
        .send       (send[s]),
        .beat_select(beat_select[s]),
        .beat_data0 (beat_data0[s]),
        .beat_data1 (beat_data1[s]),
        .beat_count (count),
        .beat_last  (last),
        .beat_tag   (tag)
      );

      localparam [2:0] SLICE = s;

      assign beat_fields[s] = {count, last, tag, SLICE};
    end
  endgenerate

  // Conveyor stages

  wire [STAGES-1:0] stage_valid;
  wire [ENTRY-1:0]  stage_entry [0:STAGES-1];
  wire [7:0]        insert [0:STAGES-1];

  genvar k;
  generate
    for (k = 0; k < STAGES; k = k + 1) begin : g_stage
      // The slot entering stage k is one owner behind the one entering stage k + 1
      localparam integer FIRST_OWNER = (8 - (STAGES - 1 - k) % 8) % 8;
      localparam [7:0] OWNER_RESET = 8'd1 << FIRST_OWNER;

      wire             upstream_valid;
      wire [ENTRY-1:0] upstream_entry;

      if (k == STAGES - 1) begin : g_east
        assign upstream_valid = 1'b0;
        assign upstream_entry = {ENTRY{1'b0}};
      end else begin : g_inner
        assign upstream_valid = stage_valid[k+1];
        assign upstream_entry = stage_entry[k+1];
      end

      reg [7:0] owner;

      genvar n;
      for (n = 0; n < 8; n = n + 1) begin : g_member
        if (SLICE_STAGE[3*n +: 3] == k) begin : g_here
          assign insert[k][n] = owner[n] && beat_ready[n];
        end else begin : g_away
          assign insert[k][n] = 1'b0;
        end
      end

      // One-hot selects, so the stage input is a plain AND-OR of the waiting buffers and upstream
      reg [ENTRY-1:0] inserted;

      integer m;
      always @(*) begin
        inserted = {ENTRY{1'b0}};
        for (m = 0; m < 8; m = m + 1) begin
          inserted = inserted |
                     ({ENTRY{insert[k][m] && !beat_select[m]}} & {beat_data0[m], beat_fields[m]}) |
                     ({ENTRY{insert[k][m] && beat_select[m]}} & {beat_data1[m], beat_fields[m]});
        end
      end

      wire any_insert = (insert[k] != 8'd0);

      reg valid_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          owner   <= OWNER_RESET;
        end else if (adv[k]) begin
          valid_q <= any_insert || upstream_valid;
          owner   <= {owner[6:0], owner[7]};
        end
      end

      assign stage_valid[k] = valid_q;

      wire stage_clk;

      lze_clock_gate u_gate (
        .clk         (clk),
        .enable      (adv[k]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      reg [ENTRY-1:0] entry;

      always @(posedge stage_clk) begin
        entry <= inserted | ({ENTRY{!any_insert}} & upstream_entry);
      end

      assign stage_entry[k] = entry;
    end
  endgenerate

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_send
      assign send[s] = adv[SLICE_STAGE[3*s +: 3]] && insert[SLICE_STAGE[3*s +: 3]][s];
    end
  endgenerate

  // Output queue: an output register that drives the dout_ ports, and behind it a FIFO of
  // OUT_DEPTH - 1 entries. A beat from the conveyor goes straight into the output register
  // when that is free and the FIFO empty, else into the FIFO, so a beat is on dout_ one cycle
  // after it leaves the conveyor either way. The output register and the FIFO together hold
  // OUT_DEPTH beats, which the advance decision counts.

  localparam FIFO_DEPTH = OUT_DEPTH - 1;
  localparam FIFO_POINTER = (FIFO_DEPTH > 1) ? $clog2(FIFO_DEPTH) : 1;

  wire [ENTRY-1:0]       fifo_entry [0:FIFO_DEPTH-1];
  reg [FIFO_POINTER-1:0] fifo_rd;
  reg [FIFO_POINTER-1:0] fifo_wr;
  reg [OUT_POINTER:0]    fifo_count;
  reg                    head_valid;
  reg [1:0]              in_flight;

  wire out_push = adv[0] && stage_valid[0];
  wire out_pop = dout_tvalid && dout_tready;
  wire fifo_empty = (fifo_count == {(OUT_POINTER+1){1'b0}});
  wire head_free = !head_valid || out_pop;
  wire head_load = head_free && (!fifo_empty || out_push);
  wire fifo_pop = head_free && !fifo_empty;
  wire fifo_push = out_push && !(head_free && fifo_empty);

  genvar e;
  generate
    for (e = 0; e < FIFO_DEPTH; e = e + 1) begin : g_out_entry
      localparam [FIFO_POINTER-1:0] INDEX = e;

      wire entry_clk;

      lze_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_push && (fifo_wr == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [ENTRY-1:0] entry;

      always @(posedge entry_clk) begin
        entry <= stage_entry[0];
      end

      assign fifo_entry[e] = entry;
    end
  endgenerate

  // Output register
  wire head_clk;

  lze_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  reg [ENTRY-1:0] head;

  always @(posedge head_clk) begin
    head <= fifo_empty ? stage_entry[0] : fifo_entry[fifo_rd];
  end

  // Every advance already decided may still bring a beat. A beat leaving in this cycle frees
  // its place for the decision, which lets four places keep up with three advances in flight.
  wire [OUT_POINTER+1:0] held = {1'b0, fifo_count} + {{(OUT_POINTER+1){1'b0}}, head_valid} +
                                {{(OUT_POINTER){1'b0}}, in_flight};

  assign decide = (held < OUT_DEPTH) || ((held == OUT_DEPTH) && out_pop);

  function [FIFO_POINTER-1:0] fifo_next(input [FIFO_POINTER-1:0] pointer);
    fifo_next = (pointer == FIFO_DEPTH - 1) ? {FIFO_POINTER{1'b0}} : pointer + 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_rd    <= {FIFO_POINTER{1'b0}};
      fifo_wr    <= {FIFO_POINTER{1'b0}};
      fifo_count <= {(OUT_POINTER+1){1'b0}};
      head_valid <= 1'b0;
      in_flight  <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_next(fifo_wr);
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_next(fifo_rd);
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 1'b1;
      end
      if (head_free) begin
        head_valid <= !fifo_empty || out_push;
      end
      in_flight <= in_flight + {1'b0, decide} - {1'b0, adv[0]};
    end
  end

  wire [6:0] head_count = head[18:12];

  assign dout_tdata = head[530:19];
  // tlast and tkeep stay defined while the register is empty, since it has no reset
  assign dout_tlast = head[11] && head_valid;
  assign dout_tid = head[10:3];
  assign dout_tvalid = port_enable && head_valid;

  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : g_keep
      assign dout_tkeep[t] = (head_count > t) && head_valid;
    end
  endgenerate

  reg       tlast_valid_q;
  reg [2:0] tlast_slice_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      tlast_valid_q <= 1'b0;
    end else begin
      tlast_valid_q <= out_pop && dout_tlast;
    end
  end

  always @(posedge clk) begin
    tlast_slice_q <= head[2:0];
  end

  assign tlast_valid = tlast_valid_q;
  assign tlast_slice = tlast_slice_q;

endmodule
