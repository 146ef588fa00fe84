// Register port crossing. The reg_clk half holds the access fields, raises a crossing
// request and drops it as soon as the acknowledge comes back, then holds csr_ack itself
// until the host drops csr_req. The eng_clk half does the access once per request and
// answers until the request falls. The holding registers have no reset and load only
// when a handshake starts, so a reset on either side never tears an access in flight.
// An engine reset neither does an access nor forgets one that was done: it keeps the
// answer of a request that is still up, so the access is not repeated after the reset
// and the read data stays as it was while csr_ack is high.

module lze_csr_cdc (
  input         reg_clk,
  input         reg_rst_n,
  input         csr_req,
  input         csr_we,
  input  [11:0] csr_addr,
  input  [31:0] csr_wdata,
  output        csr_ack,
  output [31:0] csr_rdata,

  input         eng_clk,
  input         eng_rst_n,
  output        access,
  output        access_write,
  output [11:0] access_addr,
  output [31:0] access_wdata,
  input  [31:0] access_rdata
);

  // reg_clk half

  reg        cross_req;
  reg        ack_held;
  reg        hold_write;
  reg [11:0] hold_addr;
  reg [31:0] hold_wdata;

  wire ack_sync;

  wire start = csr_req && !ack_held && !cross_req;
  wire answered = cross_req && ack_sync;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cross_req <= 1'b0;
      ack_held  <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (answered) begin
        cross_req <= 1'b0;
      end
      if (answered) begin
        ack_held <= 1'b1;
      end else if (!csr_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (start) begin
      hold_write <= csr_we;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  assign csr_ack = ack_held && reg_rst_n;

  // eng_clk half

  reg        cross_ack;
  reg [31:0] hold_rdata;

  wire req_sync;
  wire fire = req_sync && !cross_ack && eng_rst_n;

  lze_sync u_req_sync (
    .clk (eng_clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  always @(posedge eng_clk) begin
    if (!eng_rst_n) begin
      cross_ack <= cross_ack && req_sync;
    end else if (fire) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  always @(posedge eng_clk) begin
    if (fire) begin
      hold_rdata <= access_rdata;
    end
  end

  assign access = fire;
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

  lze_sync u_ack_sync (
    .clk (reg_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  assign csr_rdata = hold_rdata;

endmodule
