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

  // Two string literals under ?: are taken as bit vectors and the shorter is padded with spaces
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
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
    int position;
    int slice;
    longint desc_edge;
    longint first_beat_edge;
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
  int tlast_order [$];
  int open_jobs;

  // Jobs by tag. The beats of a tag belong to its oldest job whose last beat has not left. A tag may be
  // given to several jobs at once, and a shared tag then has only its bytes counted.
  int tag_job [256];
  int tag_later [256][$];
  int tag_open [256];
  bit tag_shared [256];
  int shared_bytes [256];
  int shared_cmpl_bytes [256];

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
  realtime eng_assert_time;
  realtime eng_release_time;

  function automatic int frame_beats(int c, bit empty_last);
    int length;
    length = cases[c].in_length;
    if (length == 0)
      return 1;
    return (length + 63) / 64 + ((empty_last && length % 64 == 0) ? 1 : 0);
  endfunction

  // Output bytes are kept by job, in the slot of its index modulo 256
  function automatic void submit(int c, int tag_given = -1);
    bit empty_last;
    int tag;
    if (job_count == JobsMax) begin
      fail("job table full");
      return;
    end
    if (job_count >= 256 && !jobs[job_count - 256].finished && !jobs[job_count - 256].lost)
      fail($sformatf("result slot of job %0d still in use", job_count - 256));

    // Tags rotate through all 256, so a tag lost in a reset comes back only much later
    if (tag_given < 0) begin
      tag = next_tag;
      next_tag = (next_tag + 1) & 255;
      if (tag_open[tag] > 0)
        fail($sformatf("tag %0d still in flight", tag));
    end else
      tag = tag_given;
    empty_last = random_below(100) < empty_last_pct;
    jobs[job_count].case_index = c;
    jobs[job_count].op = cases[c].kind;
    jobs[job_count].tag = tag;
    jobs[job_count].beats = frame_beats(c, empty_last);
    jobs[job_count].accepted = 1'b0;
    jobs[job_count].lost = 1'b0;
    jobs[job_count].finished = 1'b0;
    jobs[job_count].out_bytes = 0;
    jobs[job_count].position = 0;
    jobs[job_count].slice = -1;
    jobs[job_count].desc_edge = -1;
    jobs[job_count].first_beat_edge = -1;
    jobs[job_count].last_beat_edge = -1;
    jobs[job_count].tlast_edge = -1;
    jobs[job_count].cmpl_edge = -1;
    if (tag_job[tag] < 0)
      tag_job[tag] = job_count;
    else
      tag_later[tag].push_back(job_count);
    tag_open[tag]++;
    job_count++;
    open_jobs++;
  endfunction

  // Descriptors. A run can hold them back, and let the frames go ahead of them.
  bit cancel_offer;
  longint desc_hold_until;
  longint din_hold_until;
  bit frames_early;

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
    end else if (!(desc_valid && !desc_ready) && desc_next < job_count && cycle >= desc_hold_until
                 && random_below(100) >= desc_gap_pct) begin
      desc_valid <= 1'b1;
      desc_data <= {random_word(), random_word(), random_word(), random_word()};
      desc_data[0] <= jobs[desc_next].op[0];
      desc_data[15:8] <= jobs[desc_next].tag[7:0];
    end else if (!(desc_valid && !desc_ready))
      desc_valid <= 1'b0;
  end

  // Input frames, each after its descriptor unless the run sends them early
  always @(posedge eng_clk) begin
    int c;
    int first;
    int count;

    // No frame is taken before its descriptor has gone to a slice, and the dispatch follows the handshake
    if (din_tready && !eng_reset_active
        && (frame_job >= job_count || !jobs[frame_job].accepted || jobs[frame_job].desc_edge >= cycle))
      fail($sformatf("din_tready high while the next frame's descriptor is not yet taken (job %0d)", frame_job));

    if (din_tvalid && din_tready) begin
      if (eng_reset_active)
        fail("input beat accepted in reset");
      last_activity = cycle;
      if (frame_beat == 0)
        jobs[frame_job].first_beat_edge = cycle;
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
    end else if (!(din_tvalid && !din_tready) && !eng_reset_active && cycle >= din_hold_until
                 && (frame_job < desc_next || (frames_early && frame_job < job_count))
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
        fail($sformatf("output beat with tag %0d, which has no job in flight without its last beat", tag));
      else if (count < 64 && dout_tkeep !== (64'd1 << count) - 64'd1)
        fail($sformatf("output beat of tag %0d keeps bytes %h, not the lowest ones", tag, dout_tkeep));
      else if (count < 64 && !dout_tlast)
        fail($sformatf("output beat of tag %0d holds %0d bytes and is not the last", tag, count));
      else begin
        if (tag_shared[tag])
          shared_bytes[tag] += count;
        else
          for (int i = 0; i < count; i++)
            if (jobs[j].position + i < FrameBytesMax)
              result[j % 256][jobs[j].position + i] = dout_tdata[8 * i +: 8];
        jobs[j].position += count;
        if (bytes_by_cycle.exists(int'(cycle)))
          bytes_by_cycle[int'(cycle)] += count;
        else
          bytes_by_cycle[int'(cycle)] = count;
        if (dout_tlast) begin
          if (count == 0 && cases[jobs[j].case_index].status == StatusOk && !tag_shared[tag])
            fail($sformatf("empty last beat of tag %0d, a job that should succeed (case %0d, %0d bytes before it)", tag,
                           cases[jobs[j].case_index].number, jobs[j].position));
          jobs[j].out_bytes = jobs[j].position;
          jobs[j].tlast_edge = cycle;
          tlast_order.push_back(j);
          tag_job[tag] = tag_later[tag].size() > 0 ? tag_later[tag].pop_front() : -1;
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
      status = int'(cmpl_data[11:9]);
      bytes = int'(cmpl_data[28:16]);

      // The next completion is that of the oldest last beat, and a last beat taken at this edge is too late
      j = -1;
      foreach (tlast_order[k])
        if (j < 0 && jobs[tlast_order[k]].tag == tag && jobs[tlast_order[k]].tlast_edge < cycle)
          j = tlast_order[k];
      if (eng_reset_active)
        fail("completion taken in reset");
      else if (tag_open[tag] == 0)
        fail($sformatf("completion with tag %0d, which has no job", tag));
      else if (j < 0)
        fail($sformatf("completion of tag %0d before its last output beat", tag));
      else if (tlast_order[0] != j)
        fail($sformatf("completion of tag %0d out of the order of last beats (next is tag %0d)", tag,
                       jobs[tlast_order[0]].tag));
      else begin
        void'(tlast_order.pop_front());
        if (cmpl_data[63:29] != 0 || cmpl_data[15] != 1'b0)
          fail($sformatf("completion of tag %0d has reserved bits set: %h", tag, cmpl_data));
        if (int'(cmpl_data[8]) != jobs[j].op)
          fail($sformatf("completion of tag %0d gives op %0d", tag, cmpl_data[8]));
        if (!tag_shared[tag] && bytes != jobs[j].out_bytes)
          fail($sformatf("completion of tag %0d gives %0d bytes, %0d were sent", tag, bytes, jobs[j].out_bytes));
        jobs[j].slice = int'(cmpl_data[14:12]);
        jobs[j].cmpl_edge = cycle;
        jobs[j].finished = 1'b1;
        slice_jobs[jobs[j].slice]++;

        // Jobs that share a tag at once run one case, so each completion must give that case's status and count
        if (tag_shared[tag]) begin
          shared_cmpl_bytes[tag] += bytes;
          if (status != cases[jobs[j].case_index].status || bytes != cases[jobs[j].case_index].out_length)
            fail($sformatf("completion of shared tag %0d: status %s, %0d bytes, expected %s, %0d bytes", tag,
                           status_name(status), bytes, status_name(cases[jobs[j].case_index].status),
                           cases[jobs[j].case_index].out_length));
        end else
          check_result(j % 256, jobs[j].case_index, jobs[j].out_bytes, status, $sformatf("tag %0d", tag));
        tag_open[tag]--;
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
      if (t != tag && tag_job[t] >= 0 && jobs[tag_job[t]].position > 0)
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

  // Times and counts at the rise of the request and of the acknowledge. Completions are counted at engine
  // edges, so the count at the acknowledge is taken just after it, where an edge at the same instant is in.
  realtime req_time;
  realtime req_edge_time;
  realtime ack_rise_time;
  longint req_cycle;
  longint ack_cycle;
  int done_at_req;
  int failed_at_req;
  int done_at_ack;
  int failed_at_ack;

  // csr_rdata holds from the rise of the acknowledge until the next request, whatever the engine reset does.
  // Its value is taken just after the rise, since a change within the cycle would escape the edges.
  logic [31:0] rdata_held;
  logic [31:0] rdata_at_rise;
  bit rdata_holding;

  always @(posedge reg_clk) begin
    if (rdata_holding && reg_rst_n && csr_rdata !== rdata_held)
      fail($sformatf("csr_rdata changed from %h to %h %s csr_ack rose (address %h)", rdata_held, csr_rdata,
                     choose(csr_ack, "while csr_ack is high, after", "before the next request, after"), csr_addr));
    if (csr_ack && !csr_ack_seen) begin
      if (!csr_req_seen)
        fail("register acknowledge without a request");
      else if (!csr_req_open)
        fail("second register acknowledge for one request");
      csr_req_open = 1'b0;
      csr_acks++;
      csr_ack_time = reg_cycle;
      rdata_held = rdata_at_rise;
      rdata_holding = 1'b1;
      if (reg_rst_n && csr_rdata !== rdata_held)
        fail($sformatf("csr_rdata changed from %h to %h within the cycle in which csr_ack rose (address %h)",
                       rdata_held, csr_rdata, csr_addr));
    end
    if (!reg_rst_n || (csr_req && !csr_req_seen))
      rdata_holding = 1'b0;
    if (csr_req && !csr_req_seen)
      req_edge_time = $realtime;
    if (!reg_rst_n || (csr_req && !csr_req_seen))
      csr_req_open = csr_req;
    csr_ack_seen = csr_ack;
    csr_req_seen = csr_req;
  end

  always @(posedge csr_ack) begin
    ack_rise_time = $realtime;
    #(0.001);
    rdata_at_rise = csr_rdata;
    ack_cycle = cycle;
    done_at_ack = jobs_done;
    failed_at_ack = jobs_failed;
  end

  // The host moves a fifth of a cycle after the register clock's edge, clear of the design's own sampling
  task automatic reg_step();
    @(posedge reg_clk);
    #(0.2 * reg_period_ns);
  endtask

  // A request may rise again at the step that saw the last acknowledge fall
  realtime csr_idle_time;

  task automatic csr_start(bit write, logic [11:0] address, logic [31:0] data);
    if ($realtime != csr_idle_time || csr_ack || !reg_rst_n)
      reg_step();
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    req_time = $realtime;
    req_cycle = cycle;
    done_at_req = jobs_done;
    failed_at_req = jobs_failed;
    csr_req = 1'b1;
  endtask

  task automatic csr_wait_ack(output logic [31:0] read_data, output bit acknowledged);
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
  endtask

  task automatic csr_drop();
    int waited;
    csr_req = 1'b0;
    waited = 0;
    reg_step();
    while (csr_ack && waited < 200) begin
      reg_step();
      waited++;
    end
    if (csr_ack)
      fail("register acknowledge stays high after the request fell");
    csr_idle_time = $realtime;
  endtask

  task automatic csr_finish(int hold_cycles, output logic [31:0] read_data, output bit acknowledged);
    csr_wait_ack(read_data, acknowledged);
    if (!acknowledged)
      return;
    repeat (hold_cycles)
      reg_step();
    csr_drop();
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
    eng_assert_time = $realtime;
    #(0.01);
    if (desc_ready || din_tready || dout_tvalid || cmpl_valid)
      fail($sformatf("engine reset at phase %0.2f: ready %b %b, valid %b %b still high", phase, desc_ready,
                     din_tready, dout_tvalid, cmpl_valid));
    lose_open_jobs();

    // Released at the same point of the cycle, so exactly LENGTH rising edges see the reset
    repeat (length) @(posedge eng_clk);
    #(phase * period_ns);
    eng_rst_n = 1'b1;
    eng_release_time = $realtime;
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
        open_jobs--;
      end

    // The host drops its descriptors not yet taken, so the ones it offers next are new
    open_jobs -= job_count - desc_next;
    job_count = desc_next;
    for (int t = 0; t < 256; t++) begin
      tag_job[t] = -1;
      tag_later[t].delete();
      tag_open[t] = 0;
    end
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

  // Short jobs for the runs where requests meet: the first case of a kind and outcome whose frame and
  // output are no longer than given
  function automatic int pick_case(int kind, bit good, int in_max, int out_max);
    for (int c = 0; c < case_count; c++)
      if (cases[c].kind == kind && (cases[c].status == StatusOk) == good && cases[c].in_length <= in_max
          && cases[c].out_length != Unchecked && cases[c].out_length <= out_max)
        return c;
    fail($sformatf("no %s %s case with at most %0d input and %0d output bytes", choose(good, "good", "failed"),
                   choose(kind == 1, "decompression", "compression"), in_max, out_max));
    return 0;
  endfunction

  function automatic int pick_short_compression_frame();
    for (int c = 0; c < case_count; c++)
      if (cases[c].kind == 0 && cases[c].status == StatusFrame && cases[c].in_length < PageBytes)
        return c;
    fail("no compression frame shorter than a page");
    return 0;
  endfunction

  // Events of a job: 0 first beat taken, 1 last beat out, 2 completion taken
  function automatic bit jobs_reached(int first, int last, int event_index);
    for (int j = first; j <= last; j++)
      case (event_index)
        0: if (jobs[j].first_beat_edge < 0) return 1'b0;
        1: if (jobs[j].tlast_edge < 0) return 1'b0;
        default: if (!jobs[j].finished) return 1'b0;
      endcase
    return 1'b1;
  endfunction

  task automatic wait_jobs(int first, int last, int event_index, int limit);
    longint stop;
    stop = cycle + limit;
    while (cycle < stop && !jobs_reached(first, last, event_index) && error_count < ErrorLimit)
      @(posedge eng_clk);
    if (!jobs_reached(first, last, event_index))
      fail($sformatf("jobs %0d to %0d: no %s after %0d cycles", first, last,
                     choose(event_index == 0, "first beat", choose(event_index == 1, "last beat", "completion")),
                     limit));
  endtask

  // STATUS against the jobs around its access. A job whose frame had begun before the request and whose
  // completion came after the acknowledge kept its slice busy at every edge between, a busy slice holds a
  // job accepted before the acknowledge, and at most two jobs share a slice.
  function automatic void check_status(logic [31:0] value, logic [7:0] enabled, string where);
    int held;
    int open;
    int busy;
    held = 0;
    open = 0;
    for (int j = 0; j < job_count; j++) begin
      if (!jobs[j].accepted || jobs[j].lost || jobs[j].desc_edge >= ack_cycle
          || (jobs[j].finished && jobs[j].cmpl_edge < req_cycle))
        continue;
      open++;
      if (jobs[j].first_beat_edge >= 0 && jobs[j].first_beat_edge < req_cycle
          && !(jobs[j].finished && jobs[j].cmpl_edge < ack_cycle))
        held++;
    end
    busy = $countones(value[7:0]);
    if (value[31:18] != 0 || value[15:8] != 8'hFF)
      fail($sformatf("%s: status %h, reserved bits set or a slice not ready", where, value));
    if ((value[7:0] & ~enabled) != 0)
      fail($sformatf("%s: status %h, busy slices outside the enabled %b", where, value, enabled));
    if (2 * busy < held)
      fail($sformatf("%s: status %h shows %0d busy slices, %0d jobs were held throughout", where, value, busy, held));
    if (busy > open)
      fail($sformatf("%s: status %h shows %0d busy slices, only %0d jobs were open", where, value, busy, open));
    if (open == 0 && value[17:16] != 2'b11)
      fail($sformatf("%s: status %h with no job open, queues not empty", where, value));
    if (open > 2 * Slices && value[16])
      fail($sformatf("%s: status %h shows an empty descriptor queue with %0d jobs open", where, value, open));
  endfunction

  // A CTRL write that disables the slice of a running job. The job ends there, and no job whose descriptor
  // came after the acknowledge goes to that slice, even once every enabled slice holds two jobs and the
  // disabled one could take a second decompression.
  task automatic meet_ctrl_write();
    logic [31:0] value;
    int first;
    int later;
    int slice;

    set_traffic(0, 0, 0, 100, 0);
    csr_write(AddrCtrl, CtrlReset);
    first = job_count;
    submit(pick_case(1, 1'b1, 64, PageBytes));
    wait_jobs(first, first, 0, 2000);
    csr_access(1'b0, AddrStatus, '0, value);
    slice = -1;
    for (int s = 0; s < Slices; s++)
      if (value[s])
        slice = s;
    if ($countones(value[7:0]) != 1) begin
      fail($sformatf("status %h with one job running", value));
      return;
    end
    csr_write(AddrCtrl, CtrlReset & ~(32'h100 << slice));
    $display("slice %0d disabled %0d cycles after its job's frame began, the job's last beat %s", slice,
             ack_cycle - jobs[first].first_beat_edge,
             choose(jobs[first].tlast_edge < 0, "still to come", "already out"));

    later = job_count;
    repeat (2 * (Slices - 1) + 1) submit(pick_case(1, 1'b0, 64, 64));
    wait_jobs(later, later + 2 * (Slices - 1) - 1, 1, 3000);
    wait_cycles(100);
    if (jobs[first].finished || jobs[later + 2 * (Slices - 1)].first_beat_edge >= 0)
      fail("with completions held, a job ended or a frame went to the disabled slice");
    cmpl_ready_pct = 100;
    wait_done(20000);
    if (jobs[first].slice != slice)
      fail($sformatf("job running at the write ended on slice %0d, not %0d", jobs[first].slice, slice));
    for (int j = later; j < job_count; j++)
      if (jobs[j].slice == slice)
        fail($sformatf("job of tag %0d, accepted after the write, ran on disabled slice %0d", jobs[j].tag, slice));
    csr_write(AddrCtrl, CtrlReset);
  endtask

  // Dispatch stopped while frames still arrive. Frames of dispatched jobs come in whole, four descriptors
  // wait, the next frame waits with din_tready low, and nothing moves while no enabled slice exists either.
  task automatic meet_dispatch_off();
    logic [31:0] value;
    int first;
    int queued;
    int polls;

    set_traffic(0, 80, 0, 100, 100);
    csr_write(AddrCtrl, CtrlReset);
    first = job_count;
    repeat (3) submit(pick_case(1, 1'b0, PageBytes, 0));
    wait (desc_next == first + 3);
    polls = 0;
    do begin
      csr_access(1'b0, AddrStatus, '0, value);
      polls++;
    end while (!($countones(value[7:0]) == 3 && value[16]) && polls < 4);
    if (!($countones(value[7:0]) == 3 && value[16]))
      fail($sformatf("status %h with three jobs dispatched", value));
    csr_write(AddrCtrl, CtrlReset & ~32'h1);
    if (jobs[first + 2].last_beat_edge >= 0)
      fail("every frame was in before dispatch stopped");

    queued = job_count;
    repeat (10) submit(pick_case(1, 1'b0, 64, 64));
    wait_jobs(first, first + 2, 2, 5000);
    for (int round = 0; round < 2; round++) begin
      wait_cycles(100);
      if (desc_next - queued != 4 || desc_ready)
        fail($sformatf("dispatch stopped (control %s): %0d descriptors taken, desc_ready %b",
                       choose(round == 1, "0x1", "0xff00"), desc_next - queued, desc_ready));
      if (frame_job != queued || frame_beat != 0 || !din_tvalid)
        fail($sformatf("dispatch stopped (control %s): beats of an undispatched frame taken, or none offered",
                       choose(round == 1, "0x1", "0xff00")));
      csr_access(1'b0, AddrStatus, '0, value);
      if (value[7:0] != 0 || value[16])
        fail($sformatf("dispatch stopped: status %h", value));
      if (round == 0)
        csr_write(AddrCtrl, 32'h0000_0001);
    end
    csr_write(AddrCtrl, CtrlReset);
    wait_done(20000);
    check_counters("dispatch stopped and started again");
  endtask

  // Frames offered before their descriptors, and in the same cycle as them
  task automatic meet_early_frames();
    int first;

    set_traffic(0, 0, 0, 100, 100);
    frames_early = 1'b1;
    first = job_count;
    desc_hold_until = cycle + 60;
    submit(pick_case(1, 1'b0, PageBytes, 0));
    submit(pick_case(1, 1'b0, 64, 64));
    wait_cycles(50);
    if (!din_tvalid || frame_job != first || frame_beat != 0)
      fail("an early frame was not offered, or was taken before its descriptor");
    wait_done(5000);

    first = job_count;
    desc_hold_until = cycle + 20;
    din_hold_until = desc_hold_until;
    submit(pick_case(1, 1'b0, 64, 64));
    submit(pick_case(1, 1'b0, PageBytes, 0));
    wait_done(5000);
    for (int j = first; j < job_count; j++)
      $display("frame and descriptor offered together: tag %0d descriptor at edge %0d, first beat %0d edges later",
               jobs[j].tag, jobs[j].desc_edge, jobs[j].first_beat_edge - jobs[j].desc_edge);
    frames_early = 1'b0;
  endtask

  // Descriptors for slices that hold jobs, with completions held so that every job keeps its slice
  task automatic meet_busy_slice();
    int first;
    int decompress;
    int compress;
    int count [Slices];

    decompress = pick_case(1, 1'b0, 64, 64);
    compress = pick_short_compression_frame();
    set_traffic(0, 0, 0, 100, 0);

    // One slice: two decompressions, and the third waits for the first completion
    csr_write(AddrCtrl, 32'h0000_0801);
    first = job_count;
    repeat (3) submit(decompress);
    wait_jobs(first, first + 1, 1, 3000);
    wait_cycles(100);
    if (jobs[first + 2].first_beat_edge >= 0)
      fail("a slice holding two jobs took the frame of a third");
    cmpl_ready_pct = 100;
    wait_done(5000);
    if (jobs[first + 2].first_beat_edge <= jobs[first].cmpl_edge)
      fail("third job's frame taken before the first job's completion");

    // A compression neither joins a decompression nor is joined by one
    cmpl_ready_pct = 0;
    first = job_count;
    submit(decompress);
    submit(compress);
    submit(decompress);
    wait_jobs(first, first, 1, 3000);
    wait_cycles(100);
    if (jobs[first + 1].first_beat_edge >= 0)
      fail("a compression frame taken on a slice that holds a decompression");
    cmpl_ready_pct = 100;
    wait_done(10000);
    if (jobs[first + 1].first_beat_edge <= jobs[first].cmpl_edge
        || jobs[first + 2].first_beat_edge <= jobs[first + 1].cmpl_edge)
      fail("a compression shared its slice");

    // Three slices. The pointer moves past each slice it picks, so an idle slice comes after a busy one only
    // once a job has ended out of turn: the short second job ends while the first runs, and after the third
    // job the pointer reaches the first job's slice before the idle one.
    csr_write(AddrCtrl, 32'h0000_1C01);
    first = job_count;
    submit(pick_case(1, 1'b1, 64, PageBytes));
    submit(decompress);
    wait_jobs(first + 1, first + 1, 1, 3000);
    cmpl_ready_pct = 100;
    wait_jobs(first + 1, first + 1, 2, 3000);
    cmpl_ready_pct = 0;
    if (jobs[first].tlast_edge >= 0)
      fail("the long job ended before the short one's completion");
    submit(pick_case(1, 1'b1, 64, PageBytes));
    wait_jobs(first + 2, first + 2, 0, 3000);
    submit(decompress);
    wait_jobs(first + 3, first + 3, 1, 3000);

    // Every slice now holds one decompression, so each takes a second, and the one after them waits
    repeat (4) submit(decompress);
    wait_jobs(first + 4, first + 6, 1, 3000);
    wait_cycles(100);
    if (jobs[first + 7].first_beat_edge >= 0)
      fail("three slices holding two jobs each took another frame");
    cmpl_ready_pct = 100;
    wait_done(5000);
    for (int s = 0; s < Slices; s++)
      count[s] = 0;
    for (int j = first + 2; j < first + 7; j++)
      count[jobs[j].slice]++;
    if (jobs[first + 3].slice != jobs[first + 1].slice)
      fail($sformatf("a job went to slice %0d, which held one, while slice %0d was idle", jobs[first + 3].slice,
                     jobs[first + 1].slice));
    if (count[2] + count[3] + count[4] != 5 || count[2] > 2 || count[3] > 2 || count[4] > 2
        || jobs[first + 2].slice == jobs[first].slice || jobs[first + 2].slice == jobs[first + 1].slice)
      fail($sformatf("jobs on slices %0d %0d %0d %0d with slices 2 to 4 enabled", jobs[first].slice,
                     jobs[first + 1].slice, jobs[first + 2].slice, jobs[first + 3].slice));
    csr_write(AddrCtrl, CtrlReset);
  endtask

  // Jobs on several slices that end together, after an output stall: two slices of one column with 15 beats
  // each, then slices in columns 1 and 4 and then all eight slices with one beat each, whose whole output
  // waits in the top
  task automatic meet_ending_together();
    int first;
    int count;
    logic [31:0] groups [3];
    int outputs [3];
    longint earliest;
    longint latest;
    bit [Slices-1:0] used;

    groups = '{32'h0000_2101, 32'h0000_1201, 32'h0000_FF01};
    outputs = '{1024, 64, 64};
    foreach (groups[g]) begin
      set_traffic(0, 0, 0, 0, 0);
      csr_write(AddrCtrl, groups[g]);
      count = $countones(groups[g][15:8]);
      first = job_count;
      repeat (count) submit(pick_case(1, 1'b0, 1024, outputs[g]));
      wait_jobs(first, first + count - 1, 0, 3000);
      wait_cycles(150);
      dout_ready_pct = 100;
      wait_jobs(first, first + count - 1, 1, 3000);
      earliest = jobs[first].tlast_edge;
      latest = earliest;
      for (int j = first; j < job_count; j++) begin
        earliest = jobs[j].tlast_edge < earliest ? jobs[j].tlast_edge : earliest;
        latest = jobs[j].tlast_edge > latest ? jobs[j].tlast_edge : latest;
      end
      $display("slices %b: last beats within %0d edges", groups[g][15:8], latest - earliest);
      if (latest - earliest > Slices + count)
        fail($sformatf("slices %b: jobs did not end together (last beats %0d edges apart)", groups[g][15:8],
                       latest - earliest));
      cmpl_ready_pct = 100;
      wait_done(5000);
      used = '0;
      for (int j = first; j < job_count; j++)
        used[jobs[j].slice] = 1'b1;
      if (used != groups[g][15:8])
        fail($sformatf("jobs ending together ran on slices %b, not on each of %b", used, groups[g][15:8]));
    end
    csr_write(AddrCtrl, CtrlReset);
    check_counters("jobs ending together");
  endtask

  // Counters and STATUS read while jobs complete
  task automatic meet_counter_reads();
    logic [31:0] value;
    logic [31:0] last_done;
    logic [31:0] last_failed;
    int reads;

    csr_write(AddrCtrl, 32'h0000_5A01);
    set_traffic(10, 10, 30, 80, 60);
    cmpl_stall_pct = 20;
    cmpl_stall_max = 150;
    for (int i = 0; i < 8; i++)
      submit(i % 2 == 0 ? pick_case(1, 1'b1, 64, PageBytes) : pick_case(1, 1'b0, 64, 64));
    last_done = 32'(jobs_done);
    last_failed = 32'(jobs_failed);
    reads = 0;
    while (open_jobs > 0 && error_count < ErrorLimit) begin
      csr_access(1'b0, AddrJobsDone, '0, value);
      if (value < 32'(done_at_req) || value > 32'(done_at_ack) || value < last_done)
        fail($sformatf("jobs done reads %0d, %0d to %0d completions around the access, %0d read before", value,
                       done_at_req, done_at_ack, last_done));
      last_done = value;
      csr_access(1'b0, AddrJobsFailed, '0, value);
      if (value < 32'(failed_at_req) || value > 32'(failed_at_ack) || value < last_failed)
        fail($sformatf("jobs failed reads %0d, %0d to %0d failures around the access, %0d read before", value,
                       failed_at_req, failed_at_ack, last_failed));
      last_failed = value;
      csr_access(1'b0, AddrStatus, '0, value);
      check_status(value, 8'h5A, "status in traffic");
      reads++;
    end
    wait_done(20000);
    $display("counters and status read %0d times in traffic", reads);
    check_counters("counters read in traffic");
    csr_write(AddrCtrl, CtrlReset);
  endtask

  // Completions held until dispatch stops: every slice takes two decompressions and four descriptors wait
  task automatic meet_completions_held();
    logic [31:0] value;
    int first;

    set_traffic(0, 0, 0, 100, 0);
    first = job_count;
    repeat (2 * Slices + 6) submit(pick_case(1, 1'b0, 64, 64));
    wait_jobs(first, first + 2 * Slices - 1, 1, 5000);
    wait_cycles(200);
    if (desc_next - first != 2 * Slices + 4 || desc_ready)
      fail($sformatf("completions held: %0d descriptors taken, desc_ready %b", desc_next - first, desc_ready));
    if (frame_job != first + 2 * Slices || frame_beat != 0)
      fail($sformatf("completions held: %0d frames taken", frame_job - first));
    csr_access(1'b0, AddrStatus, '0, value);
    check_status(value, 8'hFF, "status with completions held");
    if (value[7:0] != 8'hFF || value[16])
      fail($sformatf("status %h with completions held", value));

    // A completion offered but not taken is not counted
    check_counters("completions held");
    cmpl_ready_pct = 100;
    wait_done(10000);
    check_counters("completions held");
  endtask

  // One tag on two jobs at once. On one slice the jobs end in dispatch order, so each gets its own bytes.
  // On two slices their beats cannot be told apart, and only the bytes of the tag are counted.
  task automatic meet_same_tag();
    int first;
    int tag;
    int multi_beat;

    multi_beat = pick_case(1, 1'b0, 1024, 1024);
    set_traffic(0, 0, 0, 100, 100);
    csr_write(AddrCtrl, 32'h0000_0401);
    first = job_count;
    submit(multi_beat);
    tag = jobs[first].tag;
    submit(pick_case(1, 1'b0, 64, 64), tag);
    wait_done(10000);

    csr_write(AddrCtrl, 32'h0000_4201);
    first = job_count;
    submit(multi_beat);
    tag = jobs[first].tag;
    tag_shared[tag] = 1'b1;
    shared_bytes[tag] = 0;
    shared_cmpl_bytes[tag] = 0;
    submit(multi_beat, tag);
    wait_done(10000);
    if (jobs[first].slice == jobs[first + 1].slice)
      fail("jobs sharing a tag ran on one slice");
    if (shared_bytes[tag] != shared_cmpl_bytes[tag] || shared_bytes[tag] != 2 * cases[multi_beat].out_length)
      fail($sformatf("tag %0d on two jobs: %0d bytes sent, completions give %0d", tag, shared_bytes[tag],
                     shared_cmpl_bytes[tag]));
    tag_shared[tag] = 1'b0;
    csr_write(AddrCtrl, CtrlReset);
  endtask

  // Engine reset while an output beat and a completion wait. Both fall with the reset, and nothing of the
  // lost jobs appears after it, because their tags then have no job.
  task automatic meet_reset_stalled();
    int first;

    set_traffic(0, 0, 0, 100, 0);
    first = job_count;
    submit(pick_case(1, 1'b0, 64, 64));
    wait_jobs(first, first, 1, 3000);
    dout_ready_pct = 0;
    repeat (2) submit(pick_case(1, 1'b0, 64, 64));
    wait_jobs(first + 1, first + 2, 0, 3000);
    wait_cycles(50);
    if (!dout_tvalid || !cmpl_valid)
      fail($sformatf("no beat and completion waiting for the reset: valid %b %b", dout_tvalid, cmpl_valid));
    eng_reset(EngResetCycles, 0.5);
    set_traffic(0, 0, 0, 100, 100);
    wait_cycles(100);
    repeat (2) submit(pick_case(1, 1'b0, 64, 64));
    wait_done(10000);
    check_counters("after a reset with the output held");
  endtask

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

    meet_ending_together();
    meet_early_frames();
    meet_same_tag();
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
    submit_fast_long_matches(3);
    wait_cycles(400);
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
    submit(pick_case(1, 1'b1, 64, PageBytes));
    wait_cycles(300);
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
    submit_fast_long_matches(4);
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

    // Requests that meet on the registers and the dispatch
    meet_ctrl_write();
    meet_dispatch_off();
    meet_busy_slice();
    meet_completions_held();
    meet_counter_reads();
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

    meet_reset_stalled();
  endtask

  // One access to CTRL with an engine reset asserted DELAY engine edges after the request rises, or with
  // the request for 0. The host holds the request until the reset has ended, so csr_ack stays high across
  // the release whenever it rose in the reset. EARLIER is CTRL ahead of the access, and AFTER is what a read
  // returned or what CTRL reads after a write.
  task automatic ctrl_across_reset(bit write, logic [31:0] data, logic [31:0] earlier, int length, int delay,
                                   real phase, output logic [31:0] after, output bit done_after);
    logic [31:0] value;
    logic [31:0] if_before;
    logic [31:0] if_after;
    realtime seen_at;
    realtime ack_at;
    bit acknowledged;
    bit reset_over;
    int acks_before;
    string what;

    what = $sformatf("%s of control with an engine reset of %0d cycles %0d edges after the request",
                     choose(write, "write", "read"), length, delay);
    acks_before = csr_acks;
    reset_over = 1'b0;
    csr_start(write, AddrCtrl, data);
    fork
      begin
        csr_wait_ack(value, acknowledged);
        while (!reset_over)
          reg_step();
        if (delay % 2 == 1)
          reg_step();
        if (acknowledged)
          csr_drop();
      end
      begin
        if (delay == 0)
          eng_reset(length, 0.05, 1'b0);
        else begin
          repeat (delay - 1) @(posedge eng_clk);
          eng_reset(length, phase);
        end
        reset_over = 1'b1;
      end
    join
    done_after = 1'b0;
    after = value;
    if (!acknowledged)
      return;
    if (csr_acks != acks_before + 1)
      fail($sformatf("%s: %0d acknowledges", what, csr_acks - acks_before));
    seen_at = req_edge_time;
    ack_at = ack_rise_time;
    if (write)
      csr_access(1'b0, AddrCtrl, '0, after);

    // Done before the reset, a write is cleared by it and a read returns the old value. Done after it, a
    // write holds and a read returns the reset value. No access is done while the reset is asserted.
    if_before = write ? CtrlReset : earlier;
    if_after = write ? data : CtrlReset;
    if (after !== if_before && after !== if_after)
      fail($sformatf("%s: control %h, %h if done before the reset, %h if after it", what, after, if_before,
                     if_after));
    else if (ack_at < eng_release_time && after !== if_before)
      fail($sformatf("%s: csr_ack rose at %0t, before the reset ended at %0t, but control is %h, not %h", what,
                     ack_at, eng_release_time, after, if_before));
    else if (eng_assert_time < seen_at && (after !== if_after || ack_at < eng_release_time))
      fail($sformatf("%s: reset before any register edge saw the request, but control %h and csr_ack at %0t",
                     what, after, ack_at));
    done_after = after === if_after;
  endtask

  // An access whose request rises DELAY engine edges into an engine reset is done and acknowledged after it
  task automatic ctrl_in_reset(bit write, logic [31:0] data, int length, int delay);
    logic [31:0] value;
    bit acknowledged;
    string what;

    what = $sformatf("%s of control started %0d edges into an engine reset of %0d cycles",
                     choose(write, "write", "read"), delay, length);
    fork
      eng_reset(length, 0.3);
      begin
        wait (eng_reset_active);
        wait_cycles(delay);
        csr_start(write, AddrCtrl, data);
        csr_finish(0, value, acknowledged);
      end
    join
    if (!acknowledged)
      return;
    if (req_time < eng_assert_time || req_time > eng_release_time)
      fail($sformatf("%s: the request rose at %0t, outside the reset", what, req_time));
    if (ack_rise_time < eng_release_time)
      fail($sformatf("%s: csr_ack rose at %0t, before the reset ended at %0t", what, ack_rise_time,
                     eng_release_time));
    if (write)
      csr_access(1'b0, AddrCtrl, '0, value);
    if (value !== (write ? data : CtrlReset))
      fail($sformatf("%s: control %h, expected %h", what, value, write ? data : CtrlReset));
  endtask

  // Engine resets asserted in every cycle of register reads and writes, accesses that start in a reset,
  // and register resets in every register cycle of a write
  task automatic run_csr_resets();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] ctrl_value;
    logic [31:0] previous;
    bit acknowledged;
    bit done_after;
    int acks_before;
    int access_edges;
    int lengths [3];
    string read_outcome;
    string write_outcome;

    // The first access after the register reset waits for the reset's synchronizer, so the second is timed
    set_traffic(0, 0, 0, 100, 100);
    csr_write(AddrCtrl, CtrlReset);
    csr_write(AddrCtrl, CtrlReset);
    access_edges = int'(ack_cycle - req_cycle);
    $display("csr_ack rises %0d engine edges after csr_req, %0.1f register cycles after the first edge that saw it",
             access_edges, (ack_rise_time - req_edge_time) / reg_period_ns);

    // Each read finds a value written before it, so a read done in the reset would show. A write that held
    // serves as that value for the next read. At 8 cycles every edge gets a read and a write. At 40 and 200
    // cycles reads and writes take turns, the other way round at each length, so every edge still gets both.
    lengths = '{8, 40, 200};
    ctrl_value = CtrlReset;
    foreach (lengths[l]) begin
      read_outcome = "";
      write_outcome = "";
      for (int k = 0; k <= access_edges + 1; k++) begin
        if (l == 0 || (k + l) % 2 == 1) begin
          if (ctrl_value === CtrlReset) begin
            ctrl_value = {16'h0, 8'(k * 37 + l * 91 + 5) & 8'h7F, 8'h01};
            csr_write(AddrCtrl, ctrl_value);
          end
          ctrl_across_reset(1'b0, '0, ctrl_value, lengths[l], k, 0.1 + 0.2 * real'((k + l) % 5), value,
                            done_after);
          ctrl_value = CtrlReset;
          read_outcome = {read_outcome, done_after ? "a" : "b"};
        end else
          read_outcome = {read_outcome, "."};
        if (l == 0 || (k + l) % 2 == 0) begin
          pattern = {16'h0, 8'(k * 53 + l * 29 + 3) | 8'h80, 8'(k % 2)};
          if (pattern == CtrlReset)
            pattern = 32'h0000_A500;
          ctrl_across_reset(1'b1, pattern, CtrlReset, lengths[l], k, 0.2 + 0.2 * real'((k + 2 * l) % 4),
                            ctrl_value, done_after);
          write_outcome = {write_outcome, done_after ? "a" : "b"};
        end else
          write_outcome = {write_outcome, "."};
      end
      $display("engine reset of %0d cycles k edges into a read of control, k from 0:  %s", lengths[l], read_outcome);
      $display("engine reset of %0d cycles k edges into a write of control, k from 0: %s", lengths[l],
               write_outcome);
    end
    $display("(a done after the reset, b done before it, . not tried)");

    // Requests that rise while the engine is in reset
    ctrl_in_reset(1'b1, 32'h0000_3C01, 40, 1);
    csr_write(AddrCtrl, 32'h0000_5A00);
    ctrl_in_reset(1'b0, '0, 40, 28);
    ctrl_in_reset(1'b1, 32'h0000_C300, 200, 1);
    csr_write(AddrCtrl, 32'h0000_6600);
    ctrl_in_reset(1'b0, '0, 200, 100);
    ctrl_in_reset(1'b1, 32'h0000_9901, 200, 188);

    // Register reset alone, with the host keeping its request through it or dropping it. A dropped write
    // is done once or not at all, so control holds the new value or the one before.
    csr_write(AddrCtrl, CtrlReset);
    previous = CtrlReset;
    for (int k = 0; k <= 6; k++)
      for (int keep = 0; keep < 2; keep++) begin
        pattern = {16'h0, 8'(k * 29 + keep * 101 + 3) & 8'hFE, 8'h01};
        if (pattern == CtrlReset || pattern == previous)
          pattern ^= 32'h0000_1000;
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
        if (ctrl_value !== pattern && !(keep == 0 && ctrl_value === previous))
          fail($sformatf("register reset %0d cycles into a write (request %s): control %h, written %h", k,
                         choose(keep == 1, "held", "dropped"), ctrl_value, pattern));
        previous = ctrl_value;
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
    submit_fast_long_matches(4);
    wait_done(60000);
    check_counters("after the resets");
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

    // The specification's rates hold on every page class
    if (lowest_rate < 0.9 * Slices * `LZE_HASH_LANES)
      fail($sformatf("compression at %0.3f bytes a cycle on its slowest class, below 0.9 x %0d slices x %0d lanes",
                     lowest_rate, Slices, `LZE_HASH_LANES));
    if (decompress_rate < 60.8)
      fail($sformatf("decompression at %0.3f bytes a cycle, below 60.8", decompress_rate));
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
    rdata_holding = 1'b0;
    rdata_held = '0;
    csr_idle_time = -1.0;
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
      tag_open[t] = 0;
      tag_shared[t] = 1'b0;
      shared_bytes[t] = 0;
      shared_cmpl_bytes[t] = 0;
      fair_wait[t] = 0;
    end
    desc_hold_until = 0;
    din_hold_until = 0;
    frames_early = 1'b0;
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
