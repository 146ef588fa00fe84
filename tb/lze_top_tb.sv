// Top testbench: host streams, completions and the register port
`timescale 1ns / 1ps

`include "lze_params.vh"

module lze_top_tb;
  import lze_bench_pkg::*;

  localparam int Slices = 8;
  localparam int JobsMax = 2048;
  localparam int EngResetCycles = 8;
  localparam int RegResetCycles = 4;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrJobsDone = 12'h010;
  localparam logic [11:0] AddrJobsFailed = 12'h014;
  localparam logic [31:0] IdValue = {16'h4C5A, 8'h01, 4'h0, 4'(`LZE_HASH_LANES)};
  localparam logic [31:0] CtrlReset = 32'h0000_FF01;

  // Run settings
  real period_ns;
  real reg_period_ns;
  string test_name;
  string case_folder;
  int unsigned seed;
  longint cycle_limit;

  // Clocks
  logic eng_clk;
  logic reg_clk;
  longint cycle;
  longint reg_cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    eng_clk = 1'b0;
    forever #(period_ns / 2.0) eng_clk = ~eng_clk;
  end

  // The register clock starts off the engine clock's edges
  initial begin
    reg_period_ns = 10.0;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    reg_clk = 1'b0;
    #(0.37);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge eng_clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // Top ports
  logic eng_rst_n;
  logic reg_rst_n;
  logic [35:0] scan_out;
  logic [511:0] din_tdata;
  logic [63:0] din_tkeep;
  logic din_tlast;
  logic din_tvalid;
  logic din_tready;
  logic [511:0] dout_tdata;
  logic [63:0] dout_tkeep;
  logic dout_tlast;
  logic dout_tvalid;
  logic [7:0] dout_tid;
  logic dout_tready;
  logic [127:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] cmpl_data;
  logic cmpl_valid;
  logic cmpl_ready;
  logic csr_req;
  logic csr_we;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  lze_top dut (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(36'b0),
    .scan_out(scan_out),
    .din_tdata(din_tdata),
    .din_tkeep(din_tkeep),
    .din_tlast(din_tlast),
    .din_tvalid(din_tvalid),
    .din_tready(din_tready),
    .dout_tdata(dout_tdata),
    .dout_tkeep(dout_tkeep),
    .dout_tlast(dout_tlast),
    .dout_tvalid(dout_tvalid),
    .dout_tid(dout_tid),
    .dout_tready(dout_tready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .cmpl_data(cmpl_data),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Bench random numbers, the same in every simulator
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // Jobs in descriptor order
  typedef struct {
    int case_index;
    int op;
    int tag;
    int beats;
    bit accepted;
    bit lost;
    bit finished;
    int out_bytes;
    int slice;
    longint desc_edge;
    longint last_beat_edge;
    longint tlast_edge;
    longint cmpl_edge;
  } job_t;

  job_t jobs [JobsMax];
  int job_count;
  int desc_next;
  int frame_job;
  int frame_beat;
  int next_tag;
  int tag_job [256];
  int tag_position [256];
  int tlast_order [$];
  int open_jobs;

  // Traffic settings
  int desc_gap_pct;
  int din_gap_pct;
  int empty_last_pct;
  int dout_ready_pct;
  int dout_stall_pct;
  int dout_stall_max;
  int cmpl_ready_pct;
  int cmpl_stall_pct;
  int cmpl_stall_max;
  longint dout_stall_until;
  longint cmpl_stall_until;

  // Counts since the last engine reset
  int jobs_done;
  int jobs_failed;
  int slice_jobs [Slices];
  longint last_activity;
  int bytes_by_cycle [int];

  // Reset state as the bench drives it
  bit eng_reset_active;
  bit reg_reset_active;
  longint eng_reset_edge;

  function automatic int frame_beats(int c, bit empty_last);
    int length;
    length = cases[c].in_length;
    if (length == 0)
      return 1;
    return (length + 63) / 64 + ((empty_last && length % 64 == 0) ? 1 : 0);
  endfunction

  function automatic void submit(int c);
    bit empty_last;
    int tag;
    if (job_count == JobsMax) begin
      fail("job table full");
      return;
    end

    // Tags rotate through all 256, so a tag lost in a reset comes back only much later
    tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    if (tag_job[tag] >= 0)
      fail($sformatf("tag %0d still in flight", tag));
    empty_last = random_below(100) < empty_last_pct;
    jobs[job_count].case_index = c;
    jobs[job_count].op = cases[c].kind;
    jobs[job_count].tag = tag;
    jobs[job_count].beats = frame_beats(c, empty_last);
    jobs[job_count].accepted = 1'b0;
    jobs[job_count].lost = 1'b0;
    jobs[job_count].finished = 1'b0;
    jobs[job_count].out_bytes = 0;
    jobs[job_count].slice = -1;
    jobs[job_count].desc_edge = -1;
    jobs[job_count].last_beat_edge = -1;
    jobs[job_count].tlast_edge = -1;
    jobs[job_count].cmpl_edge = -1;
    tag_job[tag] = job_count;
    tag_position[tag] = 0;
    job_count++;
    open_jobs++;
  endfunction

  // Descriptors
  bit cancel_offer;

  always @(posedge eng_clk) begin
    if (desc_valid && desc_ready) begin
      if (eng_reset_active)
        fail("descriptor accepted in reset");
      jobs[desc_next].accepted = 1'b1;
      jobs[desc_next].desc_edge = cycle;
      desc_next++;
      last_activity = cycle;
      desc_valid <= 1'b0;
    end
    if (cancel_offer) begin
      desc_valid <= 1'b0;
      cancel_offer = 1'b0;
    end else if (!(desc_valid && !desc_ready) && desc_next < job_count && random_below(100) >= desc_gap_pct) begin
      desc_valid <= 1'b1;
      desc_data <= {random_word(), random_word(), random_word(), random_word()};
      desc_data[0] <= jobs[desc_next].op[0];
      desc_data[15:8] <= jobs[desc_next].tag[7:0];
    end else if (!(desc_valid && !desc_ready))
      desc_valid <= 1'b0;
  end

  // Input frames, each after its descriptor
  always @(posedge eng_clk) begin
    int c;
    int first;
    int count;
    if (din_tvalid && din_tready) begin
      if (eng_reset_active)
        fail("input beat accepted in reset");
      last_activity = cycle;
      if (frame_beat == jobs[frame_job].beats - 1) begin
        jobs[frame_job].last_beat_edge = cycle;
        frame_job++;
        frame_beat = 0;
      end else
        frame_beat++;
      din_tvalid <= 1'b0;
    end

    // A frame cut by an engine reset is dropped with its job
    if (eng_reset_active && frame_job < desc_next) begin
      frame_job = desc_next;
      frame_beat = 0;
      din_tvalid <= 1'b0;
    end else if (!(din_tvalid && !din_tready) && frame_job < desc_next && !eng_reset_active
                 && random_below(100) >= din_gap_pct) begin
      c = jobs[frame_job].case_index;
      first = 64 * frame_beat;
      count = cases[c].in_length - first;
      if (count > 64)
        count = 64;
      if (count < 0)
        count = 0;
      for (int i = 0; i < 64; i++)
        din_tdata[8 * i +: 8] <= (i < count) ? case_bytes[cases[c].in_offset + first + i] : 8'(random_word());
      din_tkeep <= (count == 64) ? {64{1'b1}} : ((64'd1 << count) - 64'd1);
      din_tlast <= frame_beat == jobs[frame_job].beats - 1;
      din_tvalid <= 1'b1;
    end else if (!(din_tvalid && !din_tready))
      din_tvalid <= 1'b0;
  end

  // Output beats
  logic [511:0] held_tdata;
  logic [63:0] held_tkeep;
  logic held_tlast;
  logic [7:0] held_tid;
  logic dout_waiting;
  int beats_taken;

  always @(posedge eng_clk) begin
    int j;
    int count;
    int tag;

    // A beat once offered stays unchanged until taken
    if (dout_waiting && !eng_reset_active
        && (!dout_tvalid || dout_tdata !== held_tdata || dout_tkeep !== held_tkeep
            || dout_tlast !== held_tlast || dout_tid !== held_tid))
      fail("output beat changed or withdrawn before it was taken");
    dout_waiting = dout_tvalid && !dout_tready;
    held_tdata = dout_tdata;
    held_tkeep = dout_tkeep;
    held_tlast = dout_tlast;
    held_tid = dout_tid;

    if (dout_tvalid && dout_tready) begin
      last_activity = cycle;
      beats_taken++;
      tag = int'(dout_tid);
      j = tag_job[tag];
      count = $countones(dout_tkeep);
      if (eng_reset_active)
        fail("output beat taken in reset");
      else if (j < 0 || !jobs[j].accepted)
        fail($sformatf("output beat with tag %0d, which has no job", tag));
      else if (jobs[j].tlast_edge >= 0)
        fail($sformatf("output beat with tag %0d after its last beat", tag));
      else if (count < 64 && dout_tkeep !== (64'd1 << count) - 64'd1)
        fail($sformatf("output beat of tag %0d keeps bytes %h, not the lowest ones", tag, dout_tkeep));
      else if (count < 64 && !dout_tlast)
        fail($sformatf("output beat of tag %0d holds %0d bytes and is not the last", tag, count));
      else begin
        for (int i = 0; i < count; i++)
          if (tag_position[tag] + i < FrameBytesMax)
            result[tag][tag_position[tag] + i] = dout_tdata[8 * i +: 8];
        tag_position[tag] += count;
        if (bytes_by_cycle.exists(int'(cycle)))
          bytes_by_cycle[int'(cycle)] += count;
        else
          bytes_by_cycle[int'(cycle)] = count;
        if (dout_tlast) begin
          if (count == 0 && cases[jobs[j].case_index].status == StatusOk)
            fail($sformatf("empty last beat of tag %0d, a job that should succeed (case %0d, %0d bytes before it)", tag,
                           cases[jobs[j].case_index].number, tag_position[tag]));
          jobs[j].out_bytes = tag_position[tag];
          jobs[j].tlast_edge = cycle;
          tlast_order.push_back(tag);
        end
        fair_account(tag);
      end
    end
  end

  always @(posedge eng_clk) begin
    if (dout_stall_pct > 0 && cycle >= dout_stall_until && random_below(1000) < dout_stall_pct)
      dout_stall_until = cycle + 1 + random_below(dout_stall_max);
    dout_tready <= cycle >= dout_stall_until && random_below(100) < dout_ready_pct;
    if (cmpl_stall_pct > 0 && cycle >= cmpl_stall_until && random_below(1000) < cmpl_stall_pct)
      cmpl_stall_until = cycle + 1 + random_below(cmpl_stall_max);
    cmpl_ready <= cycle >= cmpl_stall_until && random_below(100) < cmpl_ready_pct;
  end

  // Completions, in the order of the last beats and only after them
  logic [63:0] held_cmpl;
  logic cmpl_waiting;

  always @(posedge eng_clk) begin
    int tag;
    int j;
    int status;
    int bytes;
    if (cmpl_waiting && !eng_reset_active && (!cmpl_valid || cmpl_data !== held_cmpl))
      fail("completion changed or withdrawn before it was taken");
    cmpl_waiting = cmpl_valid && !cmpl_ready;
    held_cmpl = cmpl_data;

    if (cmpl_valid && cmpl_ready) begin
      last_activity = cycle;
      tag = int'(cmpl_data[7:0]);
      j = tag_job[tag];
      status = int'(cmpl_data[11:9]);
      bytes = int'(cmpl_data[28:16]);
      if (eng_reset_active)
        fail("completion taken in reset");
      else if (j < 0 || !jobs[j].accepted)
        fail($sformatf("completion with tag %0d, which has no job", tag));
      else if (jobs[j].tlast_edge < 0 || jobs[j].tlast_edge >= cycle)
        fail($sformatf("completion of tag %0d before its last output beat", tag));
      else if (tlast_order.size() == 0 || tlast_order[0] != tag)
        fail($sformatf("completion of tag %0d out of the order of last beats (next is tag %0d)", tag,
                       tlast_order.size() > 0 ? tlast_order[0] : -1));
      else begin
        void'(tlast_order.pop_front());
        if (cmpl_data[63:29] != 0 || cmpl_data[15] != 1'b0)
          fail($sformatf("completion of tag %0d has reserved bits set: %h", tag, cmpl_data));
        if (int'(cmpl_data[8]) != jobs[j].op)
          fail($sformatf("completion of tag %0d gives op %0d", tag, cmpl_data[8]));
        if (bytes != jobs[j].out_bytes)
          fail($sformatf("completion of tag %0d gives %0d bytes, %0d were sent", tag, bytes, jobs[j].out_bytes));
        jobs[j].slice = int'(cmpl_data[14:12]);
        jobs[j].cmpl_edge = cycle;
        jobs[j].finished = 1'b1;
        slice_jobs[jobs[j].slice]++;
        check_result(tag, jobs[j].case_index, jobs[j].out_bytes, status, $sformatf("tag %0d", tag));
        tag_job[tag] = -1;
        open_jobs--;
        jobs_done++;
        if (status != StatusOk)
          jobs_failed++;
      end
    end
  end

  // Fair merge: while the output is saturated, an active job waits at most a bounded number of other beats
  bit fair_check;
  int fair_limit;
  int fair_wait [256];
  int fair_worst;

  function automatic void fair_account(int tag);
    if (!fair_check)
      return;
    if (fair_wait[tag] > fair_limit)
      fail($sformatf("tag %0d waited %0d beats of other jobs with the output saturated", tag, fair_wait[tag]));
    if (fair_wait[tag] > fair_worst)
      fair_worst = fair_wait[tag];
    for (int t = 0; t < 256; t++)
      if (t != tag && tag_job[t] >= 0 && tag_position[t] > 0 && jobs[tag_job[t]].tlast_edge < 0)
        fair_wait[t]++;
    fair_wait[tag] = 0;
  endfunction

  // No port takes a transfer while its domain is in reset
  always @(posedge eng_clk) begin
    if (eng_reset_active && !eng_rst_n && (desc_ready || din_tready || dout_tvalid || cmpl_valid))
      fail($sformatf("engine reset: ready %b %b, valid %b %b", desc_ready, din_tready, dout_tvalid, cmpl_valid));
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && csr_ack)
      fail("register acknowledge in reset");
  end

  // Register port host
  int csr_acks;
  logic csr_ack_seen;
  longint csr_ack_time;

  // The host reacts within the cycle, so a new acknowledge answers the request of the previous edge. Each
  // rise of the request earns one acknowledge, and a request held through a register reset one more.
  logic csr_req_seen;
  bit csr_req_open;

  always @(posedge reg_clk) begin
    if (csr_ack && !csr_ack_seen) begin
      if (!csr_req_seen)
        fail("register acknowledge without a request");
      else if (!csr_req_open)
        fail("second register acknowledge for one request");
      csr_req_open = 1'b0;
      csr_acks++;
      csr_ack_time = reg_cycle;
    end
    if (!reg_rst_n || (csr_req && !csr_req_seen))
      csr_req_open = csr_req;
    csr_ack_seen = csr_ack;
    csr_req_seen = csr_req;
  end

  // The host moves a fifth of a cycle after the register clock's edge, clear of the design's own sampling
  task automatic reg_step();
    @(posedge reg_clk);
    #(0.2 * reg_period_ns);
  endtask

  task automatic csr_start(bit write, logic [11:0] address, logic [31:0] data);
    reg_step();
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  task automatic csr_finish(int hold_cycles, output logic [31:0] read_data, output bit acknowledged);
    int waited;
    waited = 0;
    acknowledged = 1'b0;
    while (!(csr_ack && reg_rst_n) && waited < 200) begin
      reg_step();
      waited++;
    end
    if (!csr_ack) begin
      fail($sformatf("no register acknowledge for address %h", csr_addr));
      read_data = '0;
      csr_req = 1'b0;
      return;
    end
    acknowledged = 1'b1;
    read_data = csr_rdata;
    repeat (hold_cycles)
      reg_step();
    csr_req = 1'b0;
    waited = 0;
    reg_step();
    while (csr_ack && waited < 200) begin
      reg_step();
      waited++;
    end
    if (csr_ack)
      fail("register acknowledge stays high after the request fell");
  endtask

  task automatic csr_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int acks_before;
    bit acknowledged;
    acks_before = csr_acks;
    csr_start(write, address, data);
    csr_finish(0, read_data, acknowledged);
    if (acknowledged && csr_acks != acks_before + 1)
      fail($sformatf("%0d acknowledges for one access to %h", csr_acks - acks_before, address));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    csr_access(1'b1, address, data, value);
  endtask

  // Watchdog
  always @(posedge eng_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (!eng_reset_active && open_jobs > 0 && dout_stall_until <= cycle && cmpl_stall_until <= cycle
        && cycle > last_activity + 30000) begin
      fail($sformatf("watchdog: no transfer for 30000 cycles with %0d jobs open", open_jobs));
      finish_run();
    end
  end

  // Sequencing tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic wait_done(int limit);
    longint start;
    start = cycle;
    while (open_jobs > 0 && cycle < start + limit && error_count < ErrorLimit)
      @(posedge eng_clk);
    if (open_jobs > 0)
      fail($sformatf("%0d jobs not complete after %0d cycles", open_jobs, limit));
  endtask

  task automatic set_traffic(int desc_gap, int din_gap, int empty_last, int dout_ready, int cmpl_ready_share);
    desc_gap_pct = desc_gap;
    din_gap_pct = din_gap;
    empty_last_pct = empty_last;
    dout_ready_pct = dout_ready;
    cmpl_ready_pct = cmpl_ready_share;
    dout_stall_pct = 0;
    cmpl_stall_pct = 0;
    dout_stall_until = 0;
    cmpl_stall_until = 0;
  endtask

  task automatic submit_group(int group_mask, int kind_mask, bit shuffle, int limit);
    int list [$];
    int pick;
    int c;
    void'(select_cases(group_mask, kind_mask, list));
    if (list.size() == 0)
      fail($sformatf("no case in groups %0h", group_mask));
    if (shuffle)
      for (int i = list.size() - 1; i > 0; i--) begin
        pick = random_below(i + 1);
        c = list[i];
        list[i] = list[pick];
        list[pick] = c;
      end
    foreach (list[i])
      if (i < limit)
        submit(list[i]);
  endtask

  // Rounds of one page per slice. Back-to-back compression pages go to the slices in turn, and each round
  // moves on by one more than a round, so every slice gets pages of several kinds.
  task automatic submit_spread(int group_mask, int kind_mask, int rounds);
    int list [$];
    void'(select_cases(group_mask, kind_mask, list));
    if (list.size() == 0) begin
      fail($sformatf("no case in groups %0h", group_mask));
      return;
    end
    for (int r = 0; r < rounds; r++)
      for (int k = 0; k < Slices; k++)
        submit(list[(k + r * (Slices + 1)) % list.size()]);
  endtask

  task automatic submit_repeated(int group_mask, int kind_mask, int count);
    int list [$];
    void'(select_cases(group_mask, kind_mask, list));
    if (list.size() == 0) begin
      fail($sformatf("no case in groups %0h", group_mask));
      return;
    end
    for (int i = 0; i < count; i++)
      submit(list[i % list.size()]);
  endtask

  // Engine reset, asserted and released at a point within the cycle
  task automatic eng_reset(int length, real phase, bit from_edge = 1'b1);
    if (from_edge)
      @(posedge eng_clk);
    #(phase * period_ns);
    eng_rst_n = 1'b0;
    eng_reset_active = 1'b1;
    eng_reset_edge = cycle;
    #(0.01);
    if (desc_ready || din_tready || dout_tvalid || cmpl_valid)
      fail($sformatf("engine reset at phase %0.2f: ready %b %b, valid %b %b still high", phase, desc_ready,
                     din_tready, dout_tvalid, cmpl_valid));
    lose_open_jobs();

    // Released at the same point of the cycle, so exactly LENGTH rising edges see the reset
    repeat (length) @(posedge eng_clk);
    #(phase * period_ns);
    eng_rst_n = 1'b1;
    @(posedge eng_clk);
    eng_reset_active = 1'b0;
    last_activity = cycle;
  endtask

  task automatic reg_reset(int length, real phase);
    @(posedge reg_clk);
    #(phase * reg_period_ns);
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    #(0.01);
    if (csr_ack)
      fail($sformatf("register reset at phase %0.2f: acknowledge still high", phase));
    repeat (length) @(posedge reg_clk);
    #(phase * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
  endtask

  // Returns early in a cycle whose closing edge will move a transfer on desc_, din_, dout_ or cmpl_
  task automatic wait_transfer(int interface_index);
    bit busy;
    longint stop;
    stop = cycle + 2000;
    busy = 1'b0;
    while (!busy && cycle < stop) begin
      @(posedge eng_clk);
      #(0.05);
      case (interface_index)
        0: busy = desc_valid && desc_ready;
        1: busy = din_tvalid && din_tready;
        2: busy = dout_tvalid && dout_tready;
        default: busy = cmpl_valid && cmpl_ready;
      endcase
    end
    if (!busy)
      fail($sformatf("no transfer on interface %0d to reset in", interface_index));
  endtask

  // Both resets asserted at the same instant, each released after its own minimum length
  task automatic both_resets(real phase);
    @(posedge reg_clk);
    #(phase * reg_period_ns);
    eng_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    eng_reset_active = 1'b1;
    reg_reset_active = 1'b1;
    eng_reset_edge = cycle;
    #(0.01);
    if (desc_ready || din_tready || dout_tvalid || cmpl_valid || csr_ack)
      fail("both resets: a ready, valid or acknowledge output is still high");
    lose_open_jobs();
    fork
      begin
        repeat (EngResetCycles) @(posedge eng_clk);
        #(0.5 * period_ns);
        eng_rst_n = 1'b1;
        @(posedge eng_clk);
        eng_reset_active = 1'b0;
      end
      begin
        repeat (RegResetCycles) @(posedge reg_clk);
        #(phase * reg_period_ns);
        reg_rst_n = 1'b1;
        reg_reset_active = 1'b0;
      end
    join
    last_activity = cycle;
  endtask

  // Jobs in flight at an engine reset are lost
  function automatic void lose_open_jobs();
    for (int j = 0; j < desc_next; j++)
      if (jobs[j].accepted && !jobs[j].finished && !jobs[j].lost) begin
        jobs[j].lost = 1'b1;
        tag_job[jobs[j].tag] = -1;
        open_jobs--;
      end

    // The host drops its descriptors not yet taken, so the ones it offers next are new
    for (int j = desc_next; j < job_count; j++) begin
      tag_job[jobs[j].tag] = -1;
      open_jobs--;
    end
    job_count = desc_next;
    cancel_offer = 1'b1;
    tlast_order.delete();
    jobs_done = 0;
    jobs_failed = 0;
    for (int s = 0; s < Slices; s++)
      slice_jobs[s] = 0;
  endfunction

  // Rates over a run of jobs: per slice from its completions or last beats, summed over the slices
  function automatic real slice_rate_sum(int first, int last, bit by_output);
    longint first_edge [Slices];
    longint last_edge [Slices];
    int count [Slices];
    real total;
    longint edge_value;
    int s;
    for (int k = 0; k < Slices; k++) begin
      count[k] = 0;
      first_edge[k] = 0;
      last_edge[k] = 0;
    end
    for (int j = first; j <= last; j++) begin
      s = jobs[j].slice;
      if (s < 0 || !jobs[j].finished)
        continue;
      edge_value = by_output ? jobs[j].tlast_edge : jobs[j].cmpl_edge;
      if (count[s] == 0 || edge_value < first_edge[s])
        first_edge[s] = edge_value;
      if (count[s] == 0 || edge_value > last_edge[s])
        last_edge[s] = edge_value;
      count[s]++;
    end
    total = 0.0;
    for (int k = 0; k < Slices; k++)
      if (count[k] >= 2 && last_edge[k] > first_edge[k])
        total += real'(PageBytes) * real'(count[k] - 1) / real'(last_edge[k] - first_edge[k]);
    return total;
  endfunction

  function automatic real peak_rate(longint from_edge, longint to_edge);
    int window;
    int best;
    window = 0;
    best = 0;
    for (longint e = from_edge; e <= to_edge; e++) begin
      if (bytes_by_cycle.exists(int'(e)))
        window += bytes_by_cycle[int'(e)];
      if (e - 64 >= from_edge && bytes_by_cycle.exists(int'(e - 64)))
        window -= bytes_by_cycle[int'(e - 64)];
      if (window > best)
        best = window;
    end
    return real'(best) / 64.0;
  endfunction

  // Long-match pages whose literal prefix is short, so every slice writes eight bytes a cycle from the start
  task automatic submit_fast_long_matches(int count);
    int list [$];
    void'(select_cases(1 << GroupWorkDecompress, 2'b10, list));
    list = list.find(c) with (cases[c].in_length <= 40);
    if (list.size() == 0) begin
      fail("no long-match case with a short literal prefix");
      return;
    end
    for (int i = 0; i < count; i++)
      submit(list[i % list.size()]);
  endtask

  task automatic decompress_burst(int count, output real rate);
    int first;
    first = job_count;
    submit_fast_long_matches(count);
    wait_done(100000);
    rate = slice_rate_sum(first, job_count - 1, 1'b1);
  endtask

  // Output backlog of one slice: with the output held, the slice fills the top's buffers up to its
  // credits, so the beats that then leave back to back show how many credits it holds.
  task automatic measure_backlog(int slice, output int beats);
    longint stop;
    int first;
    csr_write(AddrCtrl, 32'h0000_0001 | (32'h1 << (8 + slice)));
    dout_ready_pct = 0;
    first = job_count;
    submit(backlog_case());
    wait_cycles(300);
    beats = 0;
    dout_ready_pct = 100;
    stop = cycle + 2000;
    while (cycle < stop && !(dout_tvalid && dout_tready))
      @(posedge eng_clk);
    while (dout_tvalid && dout_tready) begin
      beats++;
      @(posedge eng_clk);
    end
    wait_done(20000);
    if (jobs[first].slice != slice)
      fail($sformatf("backlog job ran on slice %0d, not %0d", jobs[first].slice, slice));
  endtask

  // A short decompression job with more output than the top can hold: a failed frame that stops after
  // 12 to 32 beats
  function automatic int backlog_case();
    for (int c = 0; c < case_count; c++)
      if (cases[c].kind == 1 && cases[c].out_length != Unchecked && cases[c].out_length >= 768
          && cases[c].out_length <= 2048)
        return c;
    fail("no decompression case with 768 to 2048 output bytes");
    return 0;
  endfunction

  function automatic int largest_output(int group_mask, int kind_mask);
    int list [$];
    int best;
    best = 0;
    void'(select_cases(group_mask, kind_mask, list));
    foreach (list[i])
      if (cases[list[i]].out_length != Unchecked && cases[list[i]].out_length > cases[best].out_length)
        best = list[i];
    return best;
  endfunction

  function automatic int slices_used(int first, int last);
    bit [Slices-1:0] used;
    used = '0;
    for (int j = first; j <= last; j++)
      if (jobs[j].finished)
        used[jobs[j].slice] = 1'b1;
    return $countones(used);
  endfunction

  task automatic check_counters(string where);
    csr_expect(AddrJobsDone, 32'(jobs_done), {where, ", jobs done"});
    csr_expect(AddrJobsFailed, 32'(jobs_failed), {where, ", jobs failed"});
  endtask

  // Every case of a group on every slice. Each case goes out eight times in a row, the longest first.
  // Dispatch hands jobs to the slices in turn while they take about equally long, and always when all
  // slices start idle, so short cases wait for the slices to empty. Where a change of case breaks the
  // turn, the missing pairs run again with one slice enabled.
  task automatic run_on_every_slice(int group_mask, int kind_mask, bit short_only = 1'b0);
    int list [$];
    int first;
    bit [Slices-1:0] seen [int];
    bit missing;
    void'(select_cases(group_mask, kind_mask, list));
    if (short_only)
      list = list.find(c) with (cases[c].status != StatusOk || cases[c].in_length < 256);
    if (list.size() == 0) begin
      fail($sformatf("no case in groups %0h", group_mask));
      return;
    end
    list.rsort(c) with (cases[c].tokens);
    foreach (list[i])
      seen[list[i]] = '0;
    first = job_count;
    foreach (list[i]) begin
      for (int r = 0; r < Slices; r++)
        submit(list[i]);
      if (short_only)
        wait_done(20000);
    end
    wait_done(200000);
    mark_slices(first, seen);

    for (int s = 0; s < Slices; s++) begin
      missing = 1'b0;
      foreach (seen[c])
        missing |= !seen[c][s];
      if (!missing)
        continue;
      csr_write(AddrCtrl, 32'h0000_0001 | (32'h1 << (8 + s)));
      first = job_count;
      foreach (seen[c])
        if (!seen[c][s])
          submit(c);
      $display("slice %0d alone for %0d cases it did not get in turn", s, job_count - first);
      wait_done(100000);
      mark_slices(first, seen);
    end
    csr_write(AddrCtrl, CtrlReset);

    foreach (seen[c])
      if (seen[c] != '1)
        fail($sformatf("case %0d ran only on slices %b", cases[c].number, seen[c]));
  endtask

  function automatic void mark_slices(int first, ref bit [Slices-1:0] seen [int]);
    for (int j = first; j < job_count; j++)
      if (jobs[j].finished && seen.exists(jobs[j].case_index))
        seen[jobs[j].case_index][jobs[j].slice] = 1'b1;
  endfunction

  // Runs
  task automatic run_basic();
    // Output stalls hold tokens back while long matches are extended
    set_traffic(10, 10, 30, 90, 90);
    dout_stall_pct = 3;
    dout_stall_max = 200;
    run_on_every_slice(1 << GroupLengths, 2'b01);

    // A page of short copies, which must compress to the same bytes on every slice
    void'(draw_copy_page(seed * 7 + 2));
    run_on_every_slice(1 << GroupDrawn, 2'b01);

    set_traffic(10, 10, 30, 90, 90);
    run_on_every_slice(1 << GroupOffsets, 2'b10);
    check_counters("basic");
  endtask

  task automatic run_lengths();
    set_traffic(10, 10, 30, 90, 90);
    run_on_every_slice(1 << GroupLengths, 2'b10);
    check_counters("lengths");
  endtask

  task automatic run_errors();
    int list [$];
    int first;
    int compress_pairs;

    // Every failed frame and every short one on every slice
    set_traffic(10, 30, 50, 90, 90);
    run_on_every_slice(1 << GroupErrors, 2'b11, 1'b1);

    // One slice enabled, so each failed frame that spans many beats, and the first compression frame of
    // the wrong length, is followed by a good job on the same slice
    csr_write(AddrCtrl, 32'h0000_4001);
    set_traffic(0, 0, 50, 100, 100);
    first = job_count;
    void'(select_cases(1 << GroupErrors, 2'b11, list));
    compress_pairs = 0;
    for (int i = 0; i + 1 < list.size(); i++)
      if (cases[list[i]].status != StatusOk && cases[list[i + 1]].status == StatusOk
          && (cases[list[i]].kind == 0 ? compress_pairs == 0 : cases[list[i]].in_length >= 512)) begin
        submit(list[i]);
        submit(list[i + 1]);
        if (cases[list[i]].kind == 0)
          compress_pairs++;
      end
    if (job_count == first)
      fail("no failed frame of many beats among the error cases");
    wait_done(200000);
    for (int j = first; j < job_count; j++)
      if (jobs[j].slice != 6)
        fail($sformatf("job of tag %0d ran on slice %0d with only slice 6 enabled", jobs[j].tag, jobs[j].slice));
    csr_write(AddrCtrl, CtrlReset);
    check_counters("errors");
  endtask

  // Long stalls on both outputs: completions must keep to the last beats
  task automatic run_stalls();
    set_traffic(10, 10, 30, 90, 90);
    dout_stall_pct = 4;
    dout_stall_max = 1500;
    cmpl_stall_pct = 3;
    cmpl_stall_max = 1000;
    submit_group(1 << GroupBasic | 1 << GroupOffsets | 1 << GroupTopMixed, 2'b11, 1'b1, 10);
    wait_done(400000);
    check_counters("stalls");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int first;
    int beats;

    set_traffic(0, 0, 0, 100, 100);
    csr_expect(AddrId, IdValue, "identity");
    csr_expect(AddrCtrl, CtrlReset, "control at reset");
    csr_expect(AddrStatus, 32'h0003_FF00, "status at rest");
    csr_expect(AddrJobsDone, 32'h0, "jobs done at reset");
    csr_expect(AddrJobsFailed, 32'h0, "jobs failed at reset");
    csr_expect(12'h00C, 32'h0, "unused offset");
    csr_expect(12'h018, 32'h0, "unused offset");
    csr_expect(12'hFFC, 32'h0, "unused offset");

    // Read-only registers and other offsets ignore writes
    csr_write(AddrId, 32'h1234_5678);
    csr_write(AddrStatus, 32'hFFFF_FFFF);
    csr_write(AddrJobsDone, 32'h0000_00AA);
    csr_write(12'h020, 32'hFFFF_FFFF);
    csr_expect(AddrId, IdValue, "identity after a write");
    csr_expect(AddrJobsDone, 32'h0, "jobs done after a write");
    csr_expect(12'h020, 32'h0, "unused offset after a write");

    // Only the defined control bits hold
    csr_write(AddrCtrl, 32'hFFFF_FFFF);
    csr_expect(AddrCtrl, CtrlReset, "control, all ones written");
    csr_write(AddrCtrl, 32'h0000_5A00);
    csr_expect(AddrCtrl, 32'h0000_5A00, "control written");

    // Dispatch off: descriptors queue up and nothing runs
    first = job_count;
    beats = beats_taken;
    submit_repeated(1 << GroupBasic, 2'b01, 3);
    wait_cycles(1000);
    if (jobs_done != 0 || beats_taken != beats)
      fail("jobs ran with dispatch disabled");
    csr_access(1'b0, AddrStatus, '0, value);
    if (value[16] !== 1'b0 || value[7:0] !== 8'h00)
      fail($sformatf("status %h with queued descriptors and dispatch disabled", value));

    // One enabled slice takes every job
    csr_write(AddrCtrl, 32'h0000_2001);
    wait_done(40000);
    for (int j = first; j < job_count; j++)
      if (jobs[j].slice != 5)
        fail($sformatf("job of tag %0d ran on slice %0d with only slice 5 enabled", jobs[j].tag, jobs[j].slice));

    // A held output keeps the slice busy, on a page of more output than the top can hold
    dout_ready_pct = 0;
    csr_write(AddrCtrl, 32'h0000_0801);
    first = job_count;
    submit(largest_output(1 << GroupBasic, 2'b01));
    wait_cycles(1800);
    csr_access(1'b0, AddrStatus, '0, value);
    if (value[7:0] !== 8'h08 || value[16] !== 1'b1)
      fail($sformatf("status %h with one job held on slice 3", value));
    dout_ready_pct = 100;
    wait_done(40000);
    if (jobs[first].slice != 3)
      fail($sformatf("job ran on slice %0d with only slice 3 enabled", jobs[first].slice));

    // Two slices share the jobs
    csr_write(AddrCtrl, 32'h0000_8101);
    first = job_count;
    submit_repeated(1 << GroupWorkDecompress, 2'b10, 8);
    wait_done(40000);
    for (int j = first; j < job_count; j++)
      if (jobs[j].slice != 0 && jobs[j].slice != 7)
        fail($sformatf("job ran on slice %0d with slices 0 and 7 enabled", jobs[j].slice));
    if (slices_used(first, job_count - 1) != 2)
      fail("jobs did not use both enabled slices");

    csr_write(AddrCtrl, CtrlReset);
    submit_group(1 << GroupErrors, 2'b11, 1'b0, 8);
    wait_done(100000);
    wait_cycles(20);
    check_counters("registers");
    csr_expect(AddrStatus, 32'h0003_FF00, "status at rest after traffic");
  endtask

  // Resets in mid traffic, at several points of the cycle, alone and together
  task automatic run_resets();
    int backlog_before [Slices];
    int backlog;
    real rate_before;
    real rate;
    real phases [4];
    real extra_phases [8];
    string ports [4];
    int first;
    logic [31:0] value;

    phases = '{0.1, 0.35, 0.6, 0.85};
    extra_phases = '{0.5, 0.8, 0.1, 0.35, 0.95, 0.05, 0.3, 0.6};
    ports = '{"desc", "din", "dout", "cmpl"};
    set_traffic(0, 0, 0, 100, 100);
    decompress_burst(16, rate_before);
    // Every slice has the same buffers, so slice 0 gives the backlog that all must show after the resets
    measure_backlog(0, backlog_before[0]);
    if (backlog_before[0] < 2)
      fail($sformatf("slice 0: output backlog %0d beats", backlog_before[0]));
    for (int s = 1; s < Slices; s++)
      backlog_before[s] = backlog_before[0];
    csr_write(AddrCtrl, CtrlReset);

    // Each interface in turn is caught in a transfer, at a different point of the cycle. Sixteen
    // descriptors wait at the release: the first eight must reach all eight slices, and all sixteen
    // show whether every slice has its output credits back.
    for (int p = 0; p < 4; p++) begin
      csr_write(AddrCtrl, 32'h0000_7F01);
      set_traffic(10, 10, 30, 70, 70);
      submit_group(1 << GroupBasic | 1 << GroupTopMixed, 2'b11, 1'b1, 4);
      if (p != 0)
        submit_fast_long_matches(8);
      wait_cycles(200 + 50 * p);

      // Fresh descriptors and a fresh page keep desc_ and din_ busy at the chosen moment
      if (p == 0)
        submit_fast_long_matches(3);
      if (p == 1)
        submit(largest_output(1 << GroupBasic, 2'b01));
      wait_transfer(p);
      $display("engine reset at phase %0.2f with valid and ready high on %s", phases[p], ports[p]);

      fork
        eng_reset(EngResetCycles, phases[p], 1'b0);
        begin
          wait (eng_reset_active);
          wait_cycles(2);
          first = job_count;
          set_traffic(0, 0, 0, 100, 100);
          submit_fast_long_matches(2 * Slices);
          wait (eng_rst_n);
          csr_expect(AddrCtrl, CtrlReset, "control read as the engine reset ends");
        end
      join
      wait_done(60000);
      for (int j = first; j < first + 2 * Slices; j++)
        if (!jobs[j].finished)
          fail($sformatf("descriptor waiting at the reset release did not complete (tag %0d)", jobs[j].tag));
      if (slices_used(first, first + Slices - 1) != Slices)
        fail($sformatf("descriptors waiting at the reset release used %0d slices, not all %0d",
                       slices_used(first, first + Slices - 1), Slices));
      rate = slice_rate_sum(first, job_count - 1, 1'b1);
      $display("engine reset at phase %0.2f: decompression %0.2f bytes per cycle, %0.2f before", phases[p],
               rate, rate_before);
      if (rate < 0.97 * rate_before)
        fail($sformatf("decompression rate %0.2f after the reset, %0.2f before", rate, rate_before));
      check_counters("after engine reset");
    end

    // More points of the cycle on each port, with the transfer checks alone
    for (int p = 0; p < 8; p++) begin
      set_traffic(0, 0, 0, 80, 80);
      submit_fast_long_matches(6);
      wait_cycles(150);
      if (p % 4 == 0)
        submit_fast_long_matches(3);
      if (p % 4 == 1)
        submit(largest_output(1 << GroupBasic, 2'b01));
      wait_transfer(p % 4);
      eng_reset(EngResetCycles, extra_phases[p], 1'b0);
    end
    set_traffic(0, 0, 0, 100, 100);
    submit_fast_long_matches(Slices);
    wait_done(60000);
    check_counters("after the engine resets");

    // Register reset alone in mid traffic: jobs and registers go on
    csr_write(AddrCtrl, 32'h0000_7F01);
    set_traffic(10, 10, 30, 70, 70);
    submit_group(1 << GroupBasic, 2'b10, 1'b1, 6);
    wait_cycles(300);
    reg_reset(RegResetCycles, 0.4);
    csr_expect(AddrCtrl, 32'h0000_7F01, "control read as the register reset ends");
    wait_done(100000);
    check_counters("after register reset");
    csr_write(AddrCtrl, CtrlReset);

    // Both at their minimum length, asserted at the same instant, with traffic
    submit_group(1 << GroupBasic | 1 << GroupTopMixed, 2'b11, 1'b1, 6);
    wait_cycles(400);
    both_resets(0.45);
    fork
      csr_expect(AddrCtrl, CtrlReset, "control read as both resets end");
      begin
        set_traffic(0, 0, 0, 100, 100);
        submit_group(1 << GroupBasic, 2'b10, 1'b0, 4);
        wait_done(60000);
      end
    join

    // Both at their minimum length, apart and overlapped, with traffic
    submit_group(1 << GroupBasic | 1 << GroupTopMixed, 2'b11, 1'b1, 6);
    wait_cycles(500);
    fork
      eng_reset(EngResetCycles, 0.2);
      reg_reset(RegResetCycles, 0.6);
    join
    fork
      csr_expect(AddrCtrl, CtrlReset, "control read as both resets end");
      begin
        set_traffic(0, 0, 0, 100, 100);
        submit_group(1 << GroupBasic, 2'b10, 1'b0, 4);
        wait_done(60000);
      end
    join

    submit_group(1 << GroupBasic | 1 << GroupTopMixed, 2'b11, 1'b1, 6);
    wait_cycles(300);
    fork
      reg_reset(RegResetCycles + 2, 0.8);
      begin
        wait_cycles(3);
        eng_reset(EngResetCycles, 0.6);
      end
    join
    set_traffic(0, 0, 0, 100, 100);
    submit_group(1 << GroupBasic, 2'b10, 1'b0, 4);
    wait_done(60000);
    csr_expect(AddrId, IdValue, "identity after both resets");

    // Output credits are not lost to a slice still in reset
    for (int s = 0; s < Slices; s++) begin
      measure_backlog(s, backlog);
      $display("slice %0d: output backlog %0d beats before the resets, %0d after", s, backlog_before[s], backlog);
      if (backlog < backlog_before[s] || backlog == 0)
        fail($sformatf("slice %0d: output backlog %0d beats after the resets, %0d before", s, backlog,
                       backlog_before[s]));
    end
    csr_write(AddrCtrl, CtrlReset);
    decompress_burst(16, rate);
    if (rate < 0.97 * rate_before)
      fail($sformatf("decompression rate %0.2f after both resets, %0.2f before", rate, rate_before));
    check_counters("after both resets");
  endtask

  // Resets in every cycle of a register write between the clocks
  task automatic run_csr_resets();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] ctrl_value;
    bit acknowledged;
    int acks_before;
    longint ack_at;
    longint reset_at;
    int access_cycles;
    int hold;
    bit must_land;
    string outcome;

    set_traffic(0, 0, 0, 100, 100);

    // Length of an undisturbed access, in engine cycles
    reset_at = cycle;
    csr_write(AddrCtrl, CtrlReset);
    access_cycles = int'(cycle - reset_at);
    $display("register write takes %0d engine cycles", access_cycles);
    outcome = "";

    // Engine reset alone, from the request to past the acknowledge. An acknowledged write is never repeated.
    // Every cycle up to some way past the acknowledge, then every fourth
    for (int k = 0; k <= access_cycles + 8; k += (k < access_cycles / 2 + 8) ? 1 : 4) begin
      pattern = {16'h0, 8'(k * 37 + 1) & 8'hFE, 8'h01};
      if (pattern == CtrlReset)
        pattern = 32'h0000_3C01;
      hold = k % 4;
      acks_before = csr_acks;
      csr_start(1'b1, AddrCtrl, pattern);
      fork
        csr_finish(hold, value, acknowledged);
        begin
          wait (csr_req);
          wait_cycles(k);
          reset_at = reg_cycle;
          eng_reset(EngResetCycles, 0.1 + 0.8 * real'(k % 5) / 4.0);
        end
      join
      ack_at = csr_ack_time;
      if (acknowledged && csr_acks != acks_before + 1)
        fail($sformatf("engine reset %0d cycles into a write: %0d acknowledges", k, csr_acks - acks_before));
      csr_access(1'b0, AddrCtrl, '0, ctrl_value);
      if (ack_at < reset_at && ctrl_value !== CtrlReset)
        fail($sformatf("engine reset %0d cycles into a write: acknowledged before the reset, control %h after it",
                       k, ctrl_value));
      must_land = ack_at > reset_at + 6 || real'(k + 1) * period_ns < reg_period_ns;
      if (must_land && ctrl_value !== pattern)
        fail($sformatf("engine reset %0d cycles into a write: not done after the reset, control %h, written %h",
                       k, ctrl_value, pattern));
      outcome = {outcome, ctrl_value === pattern ? "W" : "r"};
      if (ctrl_value !== pattern && ctrl_value !== CtrlReset)
        fail($sformatf("engine reset %0d cycles into a write: control %h, written %h", k, ctrl_value, pattern));
    end

    $display("engine reset k cycles into a write, k from 0: %s (W written value, r reset value)", outcome);

    // Reads across an engine reset return whole values
    for (int k = 0; k <= access_cycles + 4; k += 6) begin
      csr_start(1'b0, AddrId, '0);
      fork
        csr_finish(0, value, acknowledged);
        begin
          wait (csr_req);
          wait_cycles(k);
          eng_reset(EngResetCycles, 0.5);
        end
      join
      if (acknowledged && value !== IdValue)
        fail($sformatf("engine reset %0d cycles into a read: identity reads %h", k, value));
    end

    // Register reset alone, with the host keeping its request through it or dropping it
    for (int k = 0; k <= 10; k++)
      for (int keep = 0; keep < 2; keep++) begin
        csr_write(AddrCtrl, CtrlReset);
        pattern = {16'h0, 8'(k * 29 + 3) & 8'hFE, 8'h01};
        if (pattern == CtrlReset)
          pattern = 32'h0000_3C01;
        acks_before = csr_acks;
        csr_start(1'b1, AddrCtrl, pattern);
        fork
          begin
            while (!csr_ack && !reg_reset_active)
              reg_step();
            if (csr_ack) begin
              value = csr_rdata;
              reg_step();
              csr_req = 1'b0;
              while (csr_ack)
                reg_step();
            end else if (keep == 0) begin
              csr_req = 1'b0;
            end else begin
              while (!reg_rst_n)
                reg_step();
              csr_finish(0, value, acknowledged);
            end
          end
          begin
            repeat (k) @(posedge reg_clk);
            reg_reset(RegResetCycles, 0.25 + 0.5 * real'(keep));
          end
        join
        wait (reg_rst_n);
        if (csr_acks > acks_before + 1)
          fail($sformatf("register reset %0d cycles into a write: %0d acknowledges", k, csr_acks - acks_before));

        // The first access after the release reads another register, so an acknowledge left over from the
        // write cannot pass for its own
        csr_expect(AddrId, IdValue, $sformatf("first read after a register reset %0d cycles into a write", k));
        csr_access(1'b0, AddrCtrl, '0, ctrl_value);
        if (ctrl_value !== pattern && !(keep == 0 && ctrl_value === CtrlReset))
          fail($sformatf("register reset %0d cycles into a write (request %s): control %h, written %h", k,
                         keep ? "held" : "dropped", ctrl_value, pattern));
      end

    // Register reset during a write that the engine, held in a long reset of its own, has not yet seen.
    // The write may land or not, but the read after the register reset must get its own answer.
    for (int k = 0; k < 3; k++) begin
      csr_write(AddrCtrl, CtrlReset);
      fork
        eng_reset(200, 0.3);
        begin
          wait (eng_reset_active);
          csr_start(1'b1, AddrCtrl, 32'h0000_A501);
          repeat (k) reg_step();
          fork
            reg_reset(RegResetCycles, 0.5);
            begin
              wait (reg_reset_active);
              reg_step();
              csr_req = 1'b0;
            end
          join
          csr_expect(AddrId, IdValue, $sformatf("read after a register reset %0d cycles into a write, engine in reset", k));
        end
      join
      csr_access(1'b0, AddrCtrl, '0, ctrl_value);
      if (ctrl_value !== 32'h0000_A501 && ctrl_value !== CtrlReset)
        fail($sformatf("register reset in a write, engine in reset: control %h", ctrl_value));
    end

    csr_write(AddrCtrl, CtrlReset);
    set_traffic(0, 0, 0, 100, 100);
    submit_group(1 << GroupBasic, 2'b11, 1'b0, 4);
    wait_done(60000);
    check_counters("after the register resets");
  endtask

  // Saturated output: the merge serves every slice in turn. Every slice writes eight bytes a cycle and the
  // output takes half of that in all, so each has complete beats waiting.
  task automatic run_fair();
    set_traffic(0, 0, 0, 50, 100);
    fair_check = 1'b1;
    fair_limit = 2 * Slices;
    fair_worst = 0;
    for (int t = 0; t < 256; t++)
      fair_wait[t] = 0;
    submit_fast_long_matches(3 * Slices);
    wait_done(100000);
    fair_check = 1'b0;
    $display("fair merge: longest wait %0d beats of other jobs", fair_worst);
  endtask

  task automatic run_mixed();
    set_traffic(random_below(30), random_below(30), 40, 50 + random_below(50), 50 + random_below(50));
    dout_stall_pct = random_below(3);
    dout_stall_max = 800;
    submit_group(1 << GroupBasic | 1 << GroupLengths | 1 << GroupOffsets | 1 << GroupErrors | 1 << GroupTopMixed,
                 2'b11, 1'b1, 24);
    while (open_jobs > 0 && error_count < ErrorLimit) begin
      csr_expect(AddrId, IdValue, "identity in traffic");
      wait_cycles(200);
    end
    wait_done(100000);
    check_counters("mixed");
  endtask

  task automatic run_workload();
    int first;
    int last;
    int list [$];
    int case_of [$];
    longint cycles_of [$];
    longint last_done [Slices];
    int s;
    real mean_rate;
    real lowest_rate;
    real decompress_rate;
    real peak;

    // Workload pages spread over the slices, then every class as eight pages in a row, as one stream
    check_classes();
    set_traffic(0, 0, 0, 100, 100);
    first = job_count;
    submit_spread(1 << GroupWorkCompress, 2'b01, 4);
    last = job_count - 1;
    for (int k = 0; k < ClassCount; k++)
      if (class_pages(k, list) > 0)
        for (int i = 0; i < Slices; i++)
          submit(list[i % list.size()]);
    wait_done(400000);
    mean_rate = slice_rate_sum(first, last, 1'b0);

    // A class page takes the cycles from the completion before it on its own slice
    for (int k = 0; k < Slices; k++)
      last_done[k] = -1;
    for (int j = first; j < job_count; j++) begin
      if (!jobs[j].finished)
        continue;
      s = jobs[j].slice;
      if (j > last && last_done[s] >= 0) begin
        case_of.push_back(jobs[j].case_index);
        cycles_of.push_back(jobs[j].cmpl_edge - last_done[s]);
      end
      last_done[s] = jobs[j].cmpl_edge;
    end
    lowest_rate = class_rates(case_of, cycles_of, Slices);

    first = job_count;
    submit_repeated(1 << GroupWorkDecompress, 2'b10, 6 * Slices);
    wait_done(200000);
    last = job_count - 1;
    decompress_rate = slice_rate_sum(first, last, 1'b1);
    peak = peak_rate(jobs[first].desc_edge, jobs[last].tlast_edge);

    submit_group(1 << GroupTopMixed, 2'b11, 1'b1, 1000);
    wait_done(200000);
    check_counters("workload");

    $display("FIGURE hash_lanes %0d", `LZE_HASH_LANES);
    $display("FIGURE compress_bytes_per_cycle %0.3f", lowest_rate);
    $display("FIGURE compress_mean_bytes_per_cycle %0.3f", mean_rate);
    $display("FIGURE decompress_bytes_per_cycle %0.3f", decompress_rate);
    $display("FIGURE decompress_peak_bytes_per_cycle %0.3f", peak);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "lze_top_tb test %s failed", test_name);
    end
    $finish(0);
  endtask

  initial begin
    eng_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    eng_reset_active = 1'b1;
    reg_reset_active = 1'b1;
    eng_reset_edge = 0;
    cycle = 0;
    reg_cycle = 0;
    desc_valid = 1'b0;
    desc_data = '0;
    din_tvalid = 1'b0;
    din_tdata = '0;
    din_tkeep = '0;
    din_tlast = 1'b0;
    dout_tready = 1'b0;
    cmpl_ready = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_acks = 0;
    csr_ack_seen = 1'b0;
    csr_req_seen = 1'b0;
    csr_req_open = 1'b0;
    csr_ack_time = 0;
    dout_waiting = 1'b0;
    beats_taken = 0;
    cmpl_waiting = 1'b0;
    cancel_offer = 1'b0;
    error_count = 0;
    job_count = 0;
    desc_next = 0;
    frame_job = 0;
    frame_beat = 0;
    next_tag = 0;
    open_jobs = 0;
    jobs_done = 0;
    jobs_failed = 0;
    last_activity = 0;
    fair_check = 1'b0;
    fair_limit = 0;
    fair_worst = 0;
    for (int t = 0; t < 256; t++) begin
      tag_job[t] = -1;
      tag_position[t] = 0;
      fair_wait[t] = 0;
    end
    for (int s = 0; s < Slices; s++)
      slice_jobs[s] = 0;
    set_traffic(0, 0, 0, 100, 100);

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = 800000;
    $display("lze_top_tb: test %s, seed %0d, eng_clk %0.3f ns, reg_clk %0.3f ns, %0d hash lanes", test_name, seed,
             period_ns, reg_period_ns, `LZE_HASH_LANES);

    if (load_cases(case_folder) == 0)
      finish_run();

    // Both resets fall just after time zero, so the asynchronous resets see an edge from any start state,
    // and are released apart
    #(0.1);
    eng_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (EngResetCycles + 4) @(posedge eng_clk);
    #(0.4 * period_ns);
    eng_rst_n = 1'b1;
    repeat (RegResetCycles) @(posedge reg_clk);
    #(0.2 * reg_period_ns);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
    @(posedge eng_clk);
    eng_reset_active = 1'b0;
    last_activity = cycle;

    case (test_name)
      "basic":
        run_basic();
      "lengths":
        run_lengths();
      "errors":
        run_errors();
      "stalls":
        run_stalls();
      "registers":
        run_registers();
      "resets":
        run_resets();
      "csr_resets":
        run_csr_resets();
      "fair":
        run_fair();
      "mixed":
        run_mixed();
      "workload":
        run_workload();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_done(100000);
    finish_run();
  end

endmodule
