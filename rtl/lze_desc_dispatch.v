// Descriptor dispatch. Descriptors wait in a four-entry queue and the head goes to one
// slice per cycle: an enabled, ready slice with a command credit, preferring idle slices,
// and for a decompression also a slice whose only job is a decompression. Among equal
// candidates the first at or after a rotating pointer wins. A job counts against its slice
// from dispatch until its completion is accepted on cmpl_.

module lze_desc_dispatch (
  input            clk,
  input            rst_n,
  input            port_enable,

  input  [127:0]   desc_data,
  input            desc_valid,
  output           desc_ready,

  input            dispatch_enable,
  input  [7:0]     slice_enable,

  input  [7:0]     cmd_credit,
  input  [7:0]     slice_idle,
  input  [7:0]     job_end,

  output [7:0]     cmd_valid,
  output           cmd_op,
  output [7:0]     cmd_tag,

  output           route_valid,
  output [2:0]     route_slice,
  output           route_op,
  input            route_ready,

  output [7:0]     slice_busy,
  output [7:0]     slice_ready,
  output           queue_empty
);

  // Input register at the west edge: an accepted descriptor waits there one cycle, so that
  // the desc_ pins drive only flops next to them

  reg       in_valid;
  reg [8:0] in_desc;

  // Reserved descriptor bits are ignored
  wire unused_desc = &{1'b0, desc_data[127:16], desc_data[7:1]};

  // Descriptor queue

  reg [8:0] queue [0:3];
  reg [1:0] queue_rd;
  reg [1:0] queue_wr;
  reg [2:0] queue_count;
  reg       ready_q;

  wire       accept = desc_valid && desc_ready;
  wire       push = in_valid;
  wire       pop;
  wire       head_valid = (queue_count != 3'd0);
  wire [7:0] head_tag = queue[queue_rd][7:0];
  reg        head_op;

  assign desc_ready = ready_q && port_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      in_desc <= {desc_data[0], desc_data[15:8]};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= in_desc;
    end
  end

  // The head's operation is kept in a register of its own, because it starts the slice
  // choice. The next head is the descriptor being pushed when the queue runs empty.
  wire [1:0] next_rd = queue_rd + {1'b0, pop};

  always @(posedge clk) begin
    if (queue_count == {2'd0, pop}) begin
      head_op <= in_desc[8];
    end else begin
      head_op <= queue[next_rd][8];
    end
  end

  wire [2:0] queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

  // A descriptor accepted now is in the queue two cycles later, so ready also counts the one
  // in the input register
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_rd    <= 2'd0;
      queue_wr    <= 2'd0;
      queue_count <= 3'd0;
      ready_q     <= 1'b0;
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count_next;
      ready_q     <= ({1'b0, queue_count_next} + {3'd0, accept}) < 4'd4;
    end
  end

  assign queue_empty = !head_valid && !in_valid;

  // Per-slice state

  reg [1:0] credits [0:7];
  reg [1:0] jobs [0:7];
  reg [1:0] job_ops [0:7];
  reg [7:0] ready_flag;

  wire [7:0] candidate_idle;
  wire [7:0] candidate_decompress;
  wire [7:0] pick;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      wire eligible = slice_enable[s] && ready_flag[s] && (credits[s] != 2'd0);
      wire issue = pick[s] && pop;

      assign candidate_idle[s] = eligible && (jobs[s] == 2'd0);
      assign candidate_decompress[s] = eligible && (jobs[s] == 2'd1) && job_ops[s][0] && head_op;

      always @(posedge clk) begin
        if (!rst_n) begin
          credits[s]    <= 2'd0;
          jobs[s]       <= 2'd0;
          ready_flag[s] <= 1'b0;
        end else begin
          credits[s] <= credits[s] + {1'b0, cmd_credit[s]} - {1'b0, issue};
          jobs[s]    <= jobs[s] + {1'b0, issue} - {1'b0, job_end[s]};
          if (slice_idle[s]) begin
            ready_flag[s] <= 1'b1;
          end
        end
      end

      // Operations of the held jobs, oldest in bit 0
      wire [1:0] ops_kept = job_end[s] ? {1'b0, job_ops[s][1]} : job_ops[s];
      wire       new_slot = jobs[s][0] ^ job_end[s];

      always @(posedge clk) begin
        if (issue && new_slot) begin
          job_ops[s] <= {head_op, ops_kept[0]};
        end else if (issue) begin
          job_ops[s] <= {ops_kept[1], head_op};
        end else begin
          job_ops[s] <= ops_kept;
        end
      end

      assign slice_busy[s] = (jobs[s] != 2'd0);
    end
  endgenerate

  assign slice_ready = ready_flag;

  // Slice choice

  reg [2:0] pointer;

  wire [7:0] candidates = (candidate_idle != 8'd0) ? candidate_idle : candidate_decompress;

  // Rotate so that the pointer's slice is bit 0, take the lowest, rotate back
  reg [7:0] rotated;
  reg [7:0] picked;

  wire [7:0] lowest = rotated & (~rotated + 8'd1);

  reg [2:0] rotate_in;
  reg [2:0] rotate_out;

  integer j;
  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      rotate_in = j[2:0] + pointer;
      rotated[j] = candidates[rotate_in];
    end
  end

  integer k;
  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      rotate_out = k[2:0] + pointer;
      picked[rotate_out] = lowest[k];
    end
  end

  assign pick = picked;

  reg [2:0] pick_index;

  integer i;
  always @(*) begin
    pick_index = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (pick[i]) begin
        pick_index = i[2:0];
      end
    end
  end

  assign pop = head_valid && dispatch_enable && (candidates != 8'd0) && route_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (pop) begin
      pointer <= pick_index + 3'd1;
    end
  end

  // Command and route registers

  reg [7:0] cmd_valid_q;
  reg       cmd_op_q;
  reg [7:0] cmd_tag_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 8'd0;
    end else begin
      cmd_valid_q <= pop ? pick : 8'd0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      cmd_op_q  <= head_op;
      cmd_tag_q <= head_tag;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_tag = cmd_tag_q;

  assign route_valid = pop;
  assign route_slice = pick_index;
  assign route_op = head_op;

endmodule
