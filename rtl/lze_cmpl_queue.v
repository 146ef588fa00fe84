// Completion queue. done_ records wait per slice until their job's dout_tlast beat has been
// accepted, and completions leave in the order of those beats, which a queue of slice
// numbers keeps. Each slice holds at most two jobs, so two records per slice are enough.

module lze_cmpl_queue (
  input         clk,
  input         rst_n,
  input         port_enable,

  input  [7:0]  done_valid,
  input  [63:0] done_tag,
  input  [23:0] done_status,
  input  [103:0] done_bytes,

  input         issue_valid,
  input  [2:0]  issue_slice,
  input         issue_op,

  input         tlast_valid,
  input  [2:0]  tlast_slice,

  output [63:0] cmpl_data,
  output        cmpl_valid,
  input         cmpl_ready,

  output [7:0]  job_end,
  output        count_done,
  output        count_failed,
  output        queue_empty
);

  // Per-slice operations and records, oldest first

  reg [1:0]  ops [0:7];
  reg [1:0]  ops_held [0:7];
  reg [24:0] record0 [0:7];
  reg [24:0] record1 [0:7];
  reg [1:0]  records_held [0:7];

  wire [7:0] release_slice;
  wire [7:0] record_present;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      wire issue = issue_valid && (issue_slice == s);
      wire done = done_valid[s];
      wire release_now = release_slice[s];
      wire op_now = ops[s][0];
      wire [24:0] record_new = {done_tag[8*s +: 8], op_now, done_status[3*s +: 3], done_bytes[13*s +: 13]};

      always @(posedge clk) begin
        if (!rst_n) begin
          ops_held[s]     <= 2'd0;
          records_held[s] <= 2'd0;
        end else begin
          ops_held[s]     <= ops_held[s] + {1'b0, issue} - {1'b0, done};
          records_held[s] <= records_held[s] + {1'b0, done} - {1'b0, release_now};
        end
      end

      wire [1:0] ops_kept = done ? {1'b0, ops[s][1]} : ops[s];
      wire       op_slot = ops_held[s][0] ^ done;

      always @(posedge clk) begin
        if (issue && op_slot) begin
          ops[s] <= {issue_op, ops_kept[0]};
        end else if (issue) begin
          ops[s] <= {ops_kept[1], issue_op};
        end else begin
          ops[s] <= ops_kept;
        end
      end

      wire record_slot = records_held[s][0] ^ release_now;

      always @(posedge clk) begin
        if (release_now) begin
          record0[s] <= record1[s];
        end
        if (done && !record_slot) begin
          record0[s] <= record_new;
        end
        if (done && record_slot) begin
          record1[s] <= record_new;
        end
      end

      assign record_present[s] = (records_held[s] != 2'd0);
    end
  endgenerate

  // Order of accepted dout_tlast beats

  reg [2:0] order [0:15];
  reg [3:0] order_rd;
  reg [3:0] order_wr;
  reg [4:0] order_count;

  wire       order_pop;
  wire [2:0] order_head = order[order_rd];
  wire       order_valid = (order_count != 5'd0);

  always @(posedge clk) begin
    if (tlast_valid) begin
      order[order_wr] <= tlast_slice;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      order_rd    <= 4'd0;
      order_wr    <= 4'd0;
      order_count <= 5'd0;
    end else begin
      if (tlast_valid) begin
        order_wr <= order_wr + 4'd1;
      end
      if (order_pop) begin
        order_rd <= order_rd + 4'd1;
      end
      order_count <= order_count + {4'd0, tlast_valid} - {4'd0, order_pop};
    end
  end

  // Output registers: a record waits in a staging register, placed among the slices' records,
  // and then in the port register next to the cmpl_ pins, which drives them

  reg        out_valid_q;
  reg [24:0] out_record;
  reg [2:0]  out_slice;
  reg        port_valid_q;
  reg [24:0] port_record;
  reg [2:0]  port_slice;

  // A record only moves into an empty staging register, which keeps cmpl_ready off the queues
  wire out_take = cmpl_valid && cmpl_ready;
  wire out_free = !out_valid_q;
  wire port_load = out_valid_q && (!port_valid_q || out_take);

  assign order_pop = order_valid && record_present[order_head] && out_free;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_release
      assign release_slice[r] = order_pop && (order_head == r);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= order_pop;
      end else if (port_load) begin
        out_valid_q <= 1'b0;
      end
      if (port_load) begin
        port_valid_q <= 1'b1;
      end else if (out_take) begin
        port_valid_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (order_pop) begin
      out_record <= record0[order_head];
      out_slice  <= order_head;
    end
    if (port_load) begin
      port_record <= out_record;
      port_slice  <= out_slice;
    end
  end

  wire [7:0]  out_tag = port_record[24:17];
  wire        out_op = port_record[16];
  wire [2:0]  out_status = port_record[15:13];
  wire [12:0] out_bytes = port_record[12:0];

  assign cmpl_valid = port_valid_q && port_enable;
  assign cmpl_data = {35'd0, out_bytes, 1'b0, port_slice, out_status, out_op, out_tag};

  // Accepted completions, one cycle later

  reg [7:0] job_end_q;
  reg       count_done_q;
  reg       count_failed_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_end_q      <= 8'd0;
      count_done_q   <= 1'b0;
      count_failed_q <= 1'b0;
    end else begin
      job_end_q      <= out_take ? (8'd1 << port_slice) : 8'd0;
      count_done_q   <= out_take;
      count_failed_q <= out_take && (out_status != 3'd0);
    end
  end

  assign job_end = job_end_q;
  assign count_done = count_done_q;
  assign count_failed = count_failed_q;

  reg any_record;

  integer i;
  always @(*) begin
    any_record = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      any_record = any_record | record_present[i];
    end
  end

  assign queue_empty = !any_record && !out_valid_q && !port_valid_q;

endmodule
