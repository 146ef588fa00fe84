// Data distribution. Each input frame goes to the slice that dispatch chose for its
// descriptor, taken from a queue of slice numbers in dispatch order. A beat is accepted
// only while that slice has an input credit. It is registered at the west edge and then
// runs east along the channel through one tap per column of slices, and each slice takes
// its beats from the tap of its own column.

module lze_data_dist #(
  parameter COLUMNS = 5,
  // Column of each slice, three bits per slice, column 0 at the west edge
  parameter [23:0] SLICE_COLUMN = {3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    port_enable,

  input  [511:0]           din_tdata,
  input  [63:0]            din_tkeep,
  input                    din_tlast,
  input                    din_tvalid,
  output                   din_tready,

  input                    route_valid,
  input  [2:0]             route_slice,
  output                   route_ready,

  input  [7:0]             in_credit,

  output [7:0]             in_valid,
  output [512*COLUMNS-1:0] tap_data,
  output [7*COLUMNS-1:0]   tap_count,
  output [COLUMNS-1:0]     tap_last
);

  // Slice queue in dispatch order, one entry per job in flight

  reg [2:0] route [0:15];
  reg [3:0] route_rd;
  reg [3:0] route_wr;
  reg [4:0] route_count;
  reg       route_ready_q;

  wire       frame_end;
  wire [2:0] frame_slice = route[route_rd];
  wire       frame_known = (route_count != 5'd0);

  always @(posedge clk) begin
    if (route_valid) begin
      route[route_wr] <= route_slice;
    end
  end

  wire [4:0] route_count_next = route_count + {4'd0, route_valid} - {4'd0, frame_end};

  always @(posedge clk) begin
    if (!rst_n) begin
      route_rd      <= 4'd0;
      route_wr      <= 4'd0;
      route_count   <= 5'd0;
      route_ready_q <= 1'b0;
    end else begin
      if (route_valid) begin
        route_wr <= route_wr + 4'd1;
      end
      if (frame_end) begin
        route_rd <= route_rd + 4'd1;
      end
      route_count   <= route_count_next;
      // Counted without the frame ending in this cycle, which frees its entry a cycle late but
      // keeps the din_ port off this register
      route_ready_q <= ((route_count + {4'd0, route_valid}) < 5'd15);
    end
  end

  assign route_ready = route_ready_q;

  // Input credits

  reg [2:0] credits [0:7];
  wire [7:0] has_credit;
  wire [7:0] take;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_credit
      // A credit arriving this cycle may be spent at once
      assign has_credit[s] = (credits[s] != 3'd0) || in_credit[s];
      assign take[s] = din_tvalid && din_tready && (frame_slice == s);

      always @(posedge clk) begin
        if (!rst_n) begin
          credits[s] <= 3'd0;
        end else begin
          credits[s] <= credits[s] + {2'd0, in_credit[s]} - {2'd0, take[s]};
        end
      end
    end
  endgenerate

  assign din_tready = port_enable && frame_known && has_credit[frame_slice];

  wire accept = din_tvalid && din_tready;

  assign frame_end = accept && din_tlast;

  // Valid bytes are the lowest ones, so bit b of the count is set where the run of ones ends
  // in the upper half of a block of 2^(b+1) bytes. This keeps the port path to two gate levels
  // and an OR tree.
  reg [6:0] keep_count;

  integer b;
  integer m;
  always @(*) begin
    keep_count = 7'd0;
    keep_count[6] = din_tkeep[63];
    for (b = 0; b < 6; b = b + 1) begin
      for (m = 0; m < 64 / (2 << b); m = m + 1) begin
        keep_count[b] = keep_count[b] | (din_tkeep[m * (2 << b) + (1 << b) - 1] && !din_tkeep[(m + 1) * (2 << b) - 1]);
      end
    end
  end

  // Input register at the west edge

  reg [7:0]   input_valid;
  reg [511:0] input_data;
  reg [6:0]   input_count;
  reg         input_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 8'd0;
    end else begin
      input_valid <= take;
    end
  end

  always @(posedge clk) begin
    input_data  <= din_tdata;
    input_count <= keep_count;
    input_last  <= din_tlast;
  end

  // Taps along the channel

  // Slices at the given column or further east
  function [7:0] reach(input [2:0] column);
    integer n;
    for (n = 0; n < 8; n = n + 1) begin
      reach[n] = (SLICE_COLUMN[3*n +: 3] >= column);
    end
  endfunction

  wire [7:0]   tap_valid [0:COLUMNS-1];
  wire [519:0] tap [0:COLUMNS-1];

  genvar c;
  generate
    for (c = 0; c < COLUMNS; c = c + 1) begin : g_tap
      localparam [7:0] REACH = reach(c[2:0]);

      wire [7:0]   valid_in;
      wire [519:0] tap_in;

      if (c == 0) begin : g_first
        assign valid_in = input_valid;
        assign tap_in = {input_data, input_count, input_last};
      end else begin : g_next
        assign valid_in = tap_valid[c-1];
        assign tap_in = tap[c-1];
      end

      reg [7:0] valid_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 8'd0;
        end else begin
          valid_q <= valid_in & REACH;
        end
      end

      assign tap_valid[c] = valid_q;

      // A tap loads only for beats that go at least this far
      wire tap_clk;

      lze_clock_gate u_gate (
        .clk         (clk),
        .enable      ((valid_in & REACH) != 8'd0),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      // Each tap holds the complement of the one before, so every hop takes the flops'
      // inverted output directly
      reg [519:0] tap_q;

      always @(posedge tap_clk) begin
        tap_q <= ~tap_in;
      end

      assign tap[c] = tap_q;

      wire [519:0] tap_true = (c % 2 == 0) ? ~tap_q : tap_q;

      assign tap_data[512*c +: 512] = tap_true[519:8];
      assign tap_count[7*c +: 7] = tap_true[7:1];
      assign tap_last[c] = tap_true[0];
    end
  endgenerate

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_valid
      assign in_valid[s] = tap_valid[SLICE_COLUMN[3*s +: 3]][s];
    end
  endgenerate

endmodule
