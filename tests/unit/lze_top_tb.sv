// Unit bench of lze_top around the behavioural slice stand-in: random jobs with stalls,
// dout_ and completion rules, register port, slice and dispatch enables, each reset alone
// in mid-traffic, and the merge rate with every slice decompressing.

`timescale 1ns/1ps

`include "lze_params.vh"

module lze_top_tb;

  localparam logic [31:0] IdValue = {16'h4C5A, 8'h01, 4'h0, 4'(`LZE_HASH_LANES)};

  logic         eng_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         eng_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [511:0] din_tdata = '0;
  logic [63:0]  din_tkeep = '0;
  logic         din_tlast = 1'b0;
  logic         din_tvalid = 1'b0;
  wire          din_tready;
  wire  [511:0] dout_tdata;
  wire  [63:0]  dout_tkeep;
  wire          dout_tlast;
  wire          dout_tvalid;
  wire  [7:0]   dout_tid;
  logic         dout_tready = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  wire  [63:0]  cmpl_data;
  wire          cmpl_valid;
  logic         cmpl_ready = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [35:0]  scan_out;

  lze_top dut (
    .eng_clk (eng_clk), .eng_rst_n (eng_rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .scan_en (1'b0), .scan_in (36'd0), .scan_out (scan_out),
    .din_tdata (din_tdata), .din_tkeep (din_tkeep), .din_tlast (din_tlast),
    .din_tvalid (din_tvalid), .din_tready (din_tready),
    .dout_tdata (dout_tdata), .dout_tkeep (dout_tkeep), .dout_tlast (dout_tlast),
    .dout_tvalid (dout_tvalid), .dout_tid (dout_tid), .dout_tready (dout_tready),
    .desc_data (desc_data), .desc_valid (desc_valid), .desc_ready (desc_ready),
    .cmpl_data (cmpl_data), .cmpl_valid (cmpl_valid), .cmpl_ready (cmpl_ready),
    .csr_req (csr_req), .csr_we (csr_we), .csr_addr (csr_addr), .csr_wdata (csr_wdata),
    .csr_ack (csr_ack), .csr_rdata (csr_rdata)
  );

  always #0.5555 eng_clk = ~eng_clk;
  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge eng_clk) cycle++;

  task automatic fail(string msg);
    $display("ERROR %0d: %s", cycle, msg);
    errors++;
  endtask

  // Jobs

  typedef struct {
    bit   op;
    byte  frame[$];
    bit   empty_tail;
    int   slice;
    byte  received[$];
    bit   tlast_seen;
  } job_t;

  job_t jobs[int];
  int   tag_job[256];
  int   next_job = 0;
  int   desc_queue[$];
  int   frame_queue[$];
  int   tlast_order[$];
  int   completions = 0;
  int   failures = 0;
  int   dout_bytes = 0;
  int   tready_pct = 100;
  int   cmpl_ready_pct = 100;
  int   din_gap_pct = 0;
  int   desc_gap_pct = 0;

  function automatic int expected_length(int j);
    return jobs[j].op ? 8 * jobs[j].frame.size() : jobs[j].frame.size();
  endfunction

  function automatic byte expected_byte(int j, int i);
    return jobs[j].op ? jobs[j].frame[i / 8] : jobs[j].frame[i];
  endfunction

  task automatic add_job(bit op, int length);
    job_t j;
    j.op = op;
    for (int i = 0; i < length; i++) j.frame.push_back($urandom);
    j.empty_tail = (length == 0) || (length % 64 == 0 && $urandom_range(1) == 0);
    j.slice = -1;
    j.tlast_seen = 0;
    jobs[next_job] = j;
    desc_queue.push_back(next_job);
    frame_queue.push_back(next_job);
    next_job++;
  endtask

  function automatic bit all_done();
    return jobs.num() == 0;
  endfunction

  // Descriptor driver

  always @(posedge eng_clk) begin
    if (desc_valid && desc_ready) begin
      void'(desc_queue.pop_front());
      desc_valid <= 1'b0;
    end
    if ((!desc_valid || desc_ready) && desc_queue.size() > (desc_valid && desc_ready ? 0 : 0)) begin
      if (desc_queue.size() > 0 && $urandom_range(99) >= desc_gap_pct) begin
        automatic int j = desc_queue[0];
        desc_data <= {$urandom, $urandom, $urandom, 8'(j % 256), 7'($urandom), jobs[j].op};
        desc_valid <= 1'b1;
        tag_job[j % 256] = j;
      end
    end
  end

  // Frame driver

  int beat_index = 0;

  always @(posedge eng_clk) begin
    if (din_tvalid && din_tready) begin
      beat_index++;
      if (din_tlast) begin
        void'(frame_queue.pop_front());
        beat_index = 0;
      end
      din_tvalid <= 1'b0;
    end
    if ((!din_tvalid || din_tready) && frame_queue.size() > 0 && $urandom_range(99) >= din_gap_pct) begin
      automatic int j = frame_queue[0];
      automatic int length = jobs[j].frame.size();
      automatic int beats = (length + 63) / 64 + (jobs[j].empty_tail ? 1 : 0);
      automatic int first = 64 * beat_index;
      automatic int count = length - first;
      if (count > 64) count = 64;
      if (count < 0) count = 0;
      for (int i = 0; i < 64; i++) din_tdata[8*i +: 8] <= (i < count) ? jobs[j].frame[first + i] : 8'($urandom);
      din_tkeep  <= (count == 64) ? {64{1'b1}} : ((64'd1 << count) - 64'd1);
      din_tlast  <= (beat_index == beats - 1);
      din_tvalid <= 1'b1;
    end
  end

  // Slice of every command, seen at the slice pins. A compression only goes to a slice with no
  // job, a decompression also to one whose only job is a decompression.
  task automatic check_dispatch(int s, int j);
    int held = 0;
    bit held_compress = 0;
    foreach (jobs[i]) begin
      if (i != j && jobs[i].slice == s) begin
        held++;
        if (!jobs[i].op) held_compress = 1;
      end
    end
    if (!jobs[j].op && held != 0) fail($sformatf("compression sent to slice %0d holding %0d jobs", s, held));
    if (jobs[j].op && (held > 1 || held_compress)) fail($sformatf("decompression sent to busy slice %0d", s));
  endtask

  always @(posedge eng_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.cmd_valid_near[s]) begin
        automatic int j = tag_job[dut.cmd_tag_near[8*s +: 8]];
        if (!jobs.exists(j)) fail("command for an unknown tag");
        else if (jobs[j].slice != -1) fail("second command for a job");
        else begin
          check_dispatch(s, j);
          jobs[j].slice = s;
        end
      end
    end
  end

  // Input pace: cycles a beat of each whole frame, from its first to its last accepted beat,
  // worst by slice
  bit     pace_on = 0;
  int     pace_beats = 0;
  longint pace_first = 0;
  real    pace_worst [8];
  int     pace_frames [8];

  always @(posedge eng_clk) begin
    if (pace_on && din_tvalid && din_tready) begin
      if (pace_beats == 0) pace_first = cycle;
      pace_beats++;
      if (din_tlast) begin
        automatic int s = dut.u_data_dist.frame_slice;
        if (pace_beats >= 64) begin
          automatic real pace = real'(cycle - pace_first) / real'(pace_beats - 1);
          pace_frames[s]++;
          if (pace > pace_worst[s]) pace_worst[s] = pace;
        end
        pace_beats = 0;
      end
    end
  end

  // Queue bounds inside the top: every out_ credit is backed by a word queue entry
  int word_queue_peak = 0;

  always @(posedge eng_clk) begin
    if (dut.u_data_collect.g_slice[0].u_assembler.queue_count > word_queue_peak)
      word_queue_peak = dut.u_data_collect.g_slice[0].u_assembler.queue_count;
    if (dut.u_data_collect.fifo_count > 3) fail("output queue overflow");
    if (dut.u_data_collect.g_slice[0].u_assembler.queue_count > 7) fail("word queue overflow");
    if (dut.u_data_collect.g_slice[7].u_assembler.queue_count > 7) fail("word queue overflow");
  end

  // Output checks

  always @(posedge eng_clk) begin
    dout_tready <= ($urandom_range(99) < tready_pct);
    if (dout_tvalid && dout_tready) begin
      automatic int j = tag_job[dout_tid];
      automatic int n = 0;
      while (n < 64 && dout_tkeep[n]) n++;
      for (int i = n; i < 64; i++) if (dout_tkeep[i]) fail("tkeep not contiguous");
      if (!jobs.exists(j) || jobs[j].tlast_seen) begin
        fail($sformatf("beat for tag %0d with no job in flight", dout_tid));
      end else begin
        if (!dout_tlast && n != 64) fail($sformatf("tag %0d: short beat without tlast", dout_tid));
        if (dout_tlast && n == 0 && jobs[j].received.size() != 0) fail($sformatf("tag %0d: empty last beat after bytes", dout_tid));
        for (int i = 0; i < n; i++) jobs[j].received.push_back(dout_tdata[8*i +: 8]);
        dout_bytes += n;
        if (dout_tlast) begin
          automatic int length = expected_length(j);
          jobs[j].tlast_seen = 1;
          tlast_order.push_back(j);
          if (jobs[j].received.size() != length) begin
            fail($sformatf("tag %0d: %0d bytes out, %0d expected", dout_tid, jobs[j].received.size(), length));
          end else begin
            for (int i = 0; i < length; i++) begin
              if (jobs[j].received[i] != expected_byte(j, i)) begin
                fail($sformatf("tag %0d: byte %0d wrong", dout_tid, i));
                break;
              end
            end
          end
        end
      end
    end
  end

  // Completion checks

  always @(posedge eng_clk) begin
    cmpl_ready <= ($urandom_range(99) < cmpl_ready_pct);
    if (cmpl_valid && cmpl_ready) begin
      automatic int tag = cmpl_data[7:0];
      automatic int j = tag_job[tag];
      completions++;
      if (cmpl_data[11:9] != 0) failures++;
      if (tlast_order.size() == 0 || tlast_order[0] != j) begin
        fail($sformatf("completion of tag %0d out of dout_tlast order", tag));
      end else begin
        void'(tlast_order.pop_front());
        if (cmpl_data[8] != jobs[j].op) fail("completion op");
        if (cmpl_data[11:9] != tag % 6) fail("completion status");
        if (cmpl_data[14:12] != jobs[j].slice) fail($sformatf("completion slice %0d, job went to %0d", cmpl_data[14:12], jobs[j].slice));
        if (cmpl_data[28:16] != expected_length(j)) fail("completion bytes");
        if (cmpl_data[15] != 0 || cmpl_data[63:29] != 0) fail("completion reserved bits");
        jobs.delete(j);
      end
    end
  end

  // Register port

  int acks = 0;

  realtime ack_time;

  always @(posedge csr_ack) begin
    acks++;
    ack_time = $realtime;
  end

  task automatic csr_access(input bit write, input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
    automatic int start_acks = acks;
    automatic int wait_cycles = 0;
    @(posedge reg_clk);
    csr_we    <= write;
    csr_addr  <= addr;
    csr_wdata <= wdata;
    csr_req   <= 1'b1;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!csr_ack && wait_cycles < 200);
    if (!csr_ack) fail("no csr_ack");
    rdata = csr_rdata;
    csr_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (csr_ack && wait_cycles < 200);
    if (acks != start_acks + 1) fail("not exactly one csr_ack");
  endtask

  task automatic csr_write(input [11:0] addr, input [31:0] value);
    logic [31:0] unused;
    csr_access(1'b1, addr, value, unused);
  endtask

  task automatic csr_expect(input [11:0] addr, input [31:0] value, input [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] got;
    csr_access(1'b0, addr, 32'd0, got);
    if ((got & mask) != (value & mask)) fail($sformatf("register %03x read %08x, expected %08x", addr, got, value));
  endtask

  // Helpers

  task automatic run_until_done(int limit);
    automatic int waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge eng_clk);
      waited++;
    end
    if (!all_done()) fail($sformatf("%0d jobs still in flight", jobs.num()));
  endtask

  task automatic set_stalls(int out_pct, int in_pct, bit split = 1, int delay = 40);
    dut.g_slice[0].u_slice.stall_out = out_pct; dut.g_slice[0].u_slice.stall_in = in_pct;
    dut.g_slice[0].u_slice.split_words = split; dut.g_slice[0].u_slice.done_delay = delay;
    dut.g_slice[1].u_slice.stall_out = out_pct; dut.g_slice[1].u_slice.stall_in = in_pct;
    dut.g_slice[1].u_slice.split_words = split; dut.g_slice[1].u_slice.done_delay = delay;
    dut.g_slice[2].u_slice.stall_out = out_pct; dut.g_slice[2].u_slice.stall_in = in_pct;
    dut.g_slice[2].u_slice.split_words = split; dut.g_slice[2].u_slice.done_delay = delay;
    dut.g_slice[3].u_slice.stall_out = out_pct; dut.g_slice[3].u_slice.stall_in = in_pct;
    dut.g_slice[3].u_slice.split_words = split; dut.g_slice[3].u_slice.done_delay = delay;
    dut.g_slice[4].u_slice.stall_out = out_pct; dut.g_slice[4].u_slice.stall_in = in_pct;
    dut.g_slice[4].u_slice.split_words = split; dut.g_slice[4].u_slice.done_delay = delay;
    dut.g_slice[5].u_slice.stall_out = out_pct; dut.g_slice[5].u_slice.stall_in = in_pct;
    dut.g_slice[5].u_slice.split_words = split; dut.g_slice[5].u_slice.done_delay = delay;
    dut.g_slice[6].u_slice.stall_out = out_pct; dut.g_slice[6].u_slice.stall_in = in_pct;
    dut.g_slice[6].u_slice.split_words = split; dut.g_slice[6].u_slice.done_delay = delay;
    dut.g_slice[7].u_slice.stall_out = out_pct; dut.g_slice[7].u_slice.stall_in = in_pct;
    dut.g_slice[7].u_slice.split_words = split; dut.g_slice[7].u_slice.done_delay = delay;
  endtask

  function automatic int slice_errors();
    return dut.g_slice[0].u_slice.errors + dut.g_slice[1].u_slice.errors +
           dut.g_slice[2].u_slice.errors + dut.g_slice[3].u_slice.errors +
           dut.g_slice[4].u_slice.errors + dut.g_slice[5].u_slice.errors +
           dut.g_slice[6].u_slice.errors + dut.g_slice[7].u_slice.errors;
  endfunction

  // Gated outputs must fall as soon as the engine reset asserts, before any clock edge
  task automatic engine_reset(int cycles);
    @(posedge eng_clk);
    #0.2;
    eng_rst_n = 1'b0;
    #0.01;
    if (desc_ready || din_tready || dout_tvalid || cmpl_valid) fail("port live right after eng_rst_n");
    repeat (cycles) begin
      @(posedge eng_clk);
      #0.01;
      if (desc_ready || din_tready || dout_tvalid || cmpl_valid) fail("port live in engine reset");
    end
    eng_rst_n = 1'b1;
  endtask

  task automatic flush_host();
    jobs.delete();
    desc_queue.delete();
    frame_queue.delete();
    tlast_order.delete();
    beat_index = 0;
    desc_valid <= 1'b0;
    din_tvalid <= 1'b0;
  endtask

  // Sequence

  initial begin
    logic [31:0] value;
    int done_before;
    int failed_before;
    bit acked_early;
    static int redone = 0;
    int acks_before;
    static int answered_before = 0;
    longint reset_cycle;

    repeat (8) @(posedge reg_clk);
    eng_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge eng_clk);

    // Reset values
    csr_expect(12'h000, IdValue);
    csr_expect(12'h004, 32'h0000FF01);
    csr_expect(12'h008, 32'h0003FF00);
    csr_expect(12'h010, 32'd0);
    csr_expect(12'h00C, 32'd0);
    csr_write(12'h000, 32'h12345678);
    csr_expect(12'h000, IdValue);

    // Random jobs with stalls everywhere
    set_stalls(20, 30);
    tready_pct = 70;
    cmpl_ready_pct = 60;
    din_gap_pct = 20;
    desc_gap_pct = 30;
    for (int i = 0; i < 150; i++) begin
      automatic int kind = $urandom_range(9);
      automatic int length = (kind == 0) ? 0 : (kind < 3) ? 64 * $urandom_range(4) : $urandom_range(600, 1);
      automatic bit op = $urandom_range(1);
      if (op && length > 512) length = length / 2;
      add_job(op, length);
    end
    run_until_done(30000);
    $display("random jobs: %0d completions, %0d errors so far, word queue peak %0d of 7", completions, errors, word_queue_peak);

    // Long dout_ stalls with every slice producing at full rate
    set_stalls(0, 0, 1, 40);
    cmpl_ready_pct = 100;
    word_queue_peak = 0;
    for (int i = 0; i < 48; i++) add_job($urandom_range(1), $urandom_range(400, 64));
    while (!all_done()) begin
      tready_pct = 0;
      repeat ($urandom_range(300, 50)) @(posedge eng_clk);
      tready_pct = 100;
      repeat ($urandom_range(100, 10)) @(posedge eng_clk);
    end
    $display("long output stalls: word queue peak %0d of 7", word_queue_peak);
    if (word_queue_peak != 7) fail("long output stalls never filled the word queue");
    set_stalls(20, 30);
    tready_pct = 70;
    cmpl_ready_pct = 60;

    // One job at a time goes to the next slice each time
    begin
      int order[8];
      for (int i = 0; i < 8; i++) begin
        add_job(1'b0, 64);
        while (jobs[next_job - 1].slice == -1) @(posedge eng_clk);
        order[i] = jobs[next_job - 1].slice;
        run_until_done(20000);
      end
      for (int i = 1; i < 8; i++) begin
        if (order[i] != (order[i-1] + 1) % 8) fail($sformatf("single jobs went to slices %p", order));
      end
    end

    // Slice enables: only slices 0 to 3
    csr_write(12'h004, 32'h00000F01);
    csr_expect(12'h004, 32'h00000F01);
    for (int i = 0; i < 40; i++) add_job($urandom_range(1), $urandom_range(300));
    begin
      automatic int first = next_job - 40;
      automatic int used[8] = '{default: 0};
      for (int i = first; i < next_job; i++) begin
        while (jobs.exists(i) && jobs[i].slice == -1) @(posedge eng_clk);
        if (jobs.exists(i)) used[jobs[i].slice]++;
      end
      run_until_done(20000);
      for (int s = 4; s < 8; s++) if (used[s] != 0) fail($sformatf("disabled slice %0d got a job", s));
    end

    // Dispatch enable off: descriptors queue up, no command goes out
    csr_write(12'h004, 32'h0000FF00);
    for (int i = 0; i < 6; i++) add_job(1'b0, 100);
    repeat (300) @(posedge eng_clk);
    for (int i = next_job - 6; i < next_job; i++) if (jobs[i].slice != -1) fail("command with dispatch disabled");
    if (desc_queue.size() != 2) fail($sformatf("%0d descriptors left with dispatch disabled, 2 expected", desc_queue.size()));
    csr_expect(12'h008, 32'h0002FF00);
    csr_write(12'h004, 32'h0000FF01);
    run_until_done(20000);
    csr_expect(12'h008, 32'h0003FF00);

    // Merge rate: every slice decompressing, no stalls
    set_stalls(0, 0, 0, 0);
    tready_pct = 100;
    cmpl_ready_pct = 100;
    din_gap_pct = 0;
    desc_gap_pct = 0;
    for (int i = 0; i < 160; i++) add_job(1'b1, 512);
    repeat (1000) @(posedge eng_clk);
    begin
      automatic int bytes_start = dout_bytes;
      repeat (4000) @(posedge eng_clk);
      $display("merge rate %0.2f bytes per cycle", (dout_bytes - bytes_start) / 4000.0);
      if ((dout_bytes - bytes_start) < 60.8 * 4000) fail("merge below 60.8 bytes per cycle");
    end
    run_until_done(20000);

    // Input pace at four lanes: the slices load pages one after another at a beat every two
    // cycles, and eight of them take as long as a page's compression, so a far slice must not
    // be slower
    if (`LZE_HASH_LANES == 4) begin
      set_stalls(0, 0, 0, 0);
      pace_on = 1;
      for (int i = 0; i < 24; i++) add_job(1'b0, 4096);
      run_until_done(40000);
      pace_on = 0;
      for (int s = 0; s < 8; s++) begin
        $display("input pace slice %0d: %0.2f cycles a beat, worst of %0d frames", s, pace_worst[s], pace_frames[s]);
        if (pace_frames[s] == 0) fail($sformatf("no whole frame went to slice %0d", s));
        else if (pace_worst[s] > 2.25) fail($sformatf("slice %0d took a frame at %0.2f cycles a beat", s, pace_worst[s]));
      end
    end

    // Counters
    csr_expect(12'h010, completions);
    csr_expect(12'h014, failures);

    // Register reset alone in mid-traffic; jobs go on
    set_stalls(10, 10);
    tready_pct = 80;
    for (int i = 0; i < 30; i++) add_job($urandom_range(1), $urandom_range(400));
    repeat (200) @(posedge eng_clk);
    fork
      begin
        @(posedge reg_clk);
        csr_we <= 1'b1; csr_addr <= 12'h004; csr_wdata <= 32'h0000FF01; csr_req <= 1'b1;
        repeat ($urandom_range(3)) @(posedge reg_clk);
      end
    join
    #1.7;
    reg_rst_n = 1'b0;
    #0.01;
    if (csr_ack) fail("csr_ack live right after reg_rst_n");
    repeat (4) @(posedge reg_clk);
    if (csr_ack) fail("csr_ack in register reset");
    csr_req <= 1'b0;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    csr_expect(12'h004, 32'h0000FF01);
    run_until_done(20000);
    csr_expect(12'h010, completions);

    // Engine reset alone in mid-traffic, with a register write in flight
    for (int i = 0; i < 30; i++) add_job($urandom_range(1), $urandom_range(400));
    repeat (300) @(posedge eng_clk);
    acked_early = 0;
    acks_before = acks;
    fork
      begin
        csr_write(12'h004, 32'h00005501);
      end
      begin
        repeat ($urandom_range(60, 20)) @(posedge eng_clk);
        acked_early = (acks > acks_before);
        reset_cycle = cycle;
        engine_reset(8);
        flush_host();
      end
    join
    repeat (40) @(posedge eng_clk);
    csr_access(1'b0, 12'h004, 32'd0, value);
    if (value != 32'h00005501 && value != 32'h0000FF01) fail($sformatf("CTRL %08x after engine reset", value));
    if (acked_early && value != 32'h0000FF01) fail("write acknowledged before the reset was done again");
    $display("write across engine reset: CTRL %08x, acknowledged before reset %0d", value, acked_early);
    csr_write(12'h004, 32'h0000FF01);
    csr_expect(12'h008, 32'h0003FF00);
    done_before = completions;
    csr_expect(12'h010, 32'd0);
    for (int i = 0; i < 40; i++) add_job($urandom_range(1), $urandom_range(500));
    run_until_done(20000);
    csr_expect(12'h010, completions - done_before);

    // Engine reset while each port is live
    for (int port = 0; port < 4; port++) begin
      automatic int waited = 0;
      set_stalls(10, 10);
      tready_pct = 50;
      cmpl_ready_pct = 50;
      for (int i = 0; i < 30; i++) add_job($urandom_range(1), $urandom_range(400));
      repeat (100) @(posedge eng_clk);
      do begin
        @(negedge eng_clk);
        waited++;
      end while (waited < 5000 && !((port == 0 && desc_ready && desc_valid) || (port == 1 && din_tready && din_tvalid) ||
                                    (port == 2 && dout_tvalid) || (port == 3 && cmpl_valid)));
      if (waited >= 5000) fail($sformatf("port %0d never live", port));
      #0.3;
      eng_rst_n = 1'b0;
      #0.01;
      if (desc_ready || din_tready || dout_tvalid || cmpl_valid) fail($sformatf("port live right after eng_rst_n (case %0d)", port));
      repeat (8) @(posedge eng_clk);
      eng_rst_n = 1'b1;
      flush_host();
      repeat (40) @(posedge eng_clk);
      for (int i = 0; i < 20; i++) add_job($urandom_range(1), $urandom_range(400));
      run_until_done(20000);
    end
    tready_pct = 100;
    cmpl_ready_pct = 100;

    // Engine reset at every point of a register write, then of a register read
    for (int offset = 0; offset < 120; offset += 3) begin
      realtime reset_time;
      realtime write_ack;
      logic [31:0] written;
      written = {16'd0, 8'(offset), 7'd0, 1'b1};
      ack_time = 0;
      fork
        csr_write(12'h004, written);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge eng_clk);
          reset_time = $realtime + 0.2;
          engine_reset(8);
        end
      join
      write_ack = ack_time;
      // An access acknowledged before the reset is not done again. An open one is done once, before the reset
      // (then cleared by it) or after it, and a late acknowledge may answer an access done before the reset.
      csr_access(1'b0, 12'h004, 32'd0, value);
      if (write_ack < reset_time && value != 32'h0000FF01) fail($sformatf("offset %0d: write acknowledged before the reset was done again", offset));
      if (value != written && value != 32'h0000FF01) fail($sformatf("offset %0d: CTRL %08x", offset, value));
      if (value == written) redone++;
      if (write_ack < reset_time) answered_before++;
    end
    $display("engine reset across a write: %0d of 40 done after the reset, %0d answered before it", redone, answered_before);
    csr_write(12'h004, 32'h0000AA01);
    for (int offset = 0; offset < 120; offset += 3) begin
      realtime reset_time;
      logic [31:0] got;
      csr_write(12'h004, 32'h0000AA01);
      ack_time = 0;
      fork
        csr_access(1'b0, 12'h004, 32'd0, got);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge eng_clk);
          reset_time = $realtime + 0.2;
          engine_reset(8);
        end
      join
      if (ack_time < reset_time && got != 32'h0000AA01) fail($sformatf("offset %0d: read acknowledged before the reset returned %08x", offset, got));
      if (got != 32'h0000AA01 && got != 32'h0000FF01) fail($sformatf("offset %0d: read across the reset returned %08x", offset, got));
    end

    // Register reset at every point of a write; the held request starts again afterwards
    for (int offset = 0; offset < 14; offset++) begin
      int start_acks;
      int waited;
      logic [31:0] written;
      written = {16'd0, 8'(offset + 8'h40), 7'd0, 1'b1};
      start_acks = acks;
      @(posedge reg_clk);
      csr_we <= 1'b1; csr_addr <= 12'h004; csr_wdata <= written; csr_req <= 1'b1;
      repeat (offset) @(posedge reg_clk);
      #1.7;
      if (csr_ack) begin
        // already answered, drop the request first
        csr_req <= 1'b0;
        @(negedge csr_ack);
        start_acks = acks;
        @(posedge reg_clk);
        csr_req <= 1'b1;
        #1.7;
      end
      reg_rst_n = 1'b0;
      #0.01;
      if (csr_ack) fail("csr_ack live right after reg_rst_n");
      repeat (4) begin
        @(posedge reg_clk);
        #0.01;
        if (csr_ack) fail("csr_ack in register reset");
      end
      start_acks = acks;
      reg_rst_n = 1'b1;
      waited = 0;
      while (!csr_ack && waited < 100) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!csr_ack) fail($sformatf("offset %0d: held request not started again", offset));
      csr_req <= 1'b0;
      while (csr_ack) @(posedge reg_clk);
      if (acks != start_acks + 1) fail($sformatf("offset %0d: %0d acknowledges after the register reset", offset, acks - start_acks));
      csr_expect(12'h004, written);
    end
    // Engine reset while csr_ack is held: the answered write is not done again
    begin
      automatic int start_acks = acks;
      @(posedge reg_clk);
      csr_we <= 1'b1; csr_addr <= 12'h004; csr_wdata <= 32'h00003301; csr_req <= 1'b1;
      while (!csr_ack) @(posedge reg_clk);
      engine_reset(8);
      repeat (40) @(posedge eng_clk);
      csr_req <= 1'b0;
      while (csr_ack) @(posedge reg_clk);
      if (acks != start_acks + 1) fail($sformatf("held acknowledge repeated across the engine reset (%0d)", acks - start_acks));
      csr_expect(12'h004, 32'h0000FF01);
    end

    // Register reset while csr_ack is held: the acknowledge falls at once and the held request starts again
    begin
      automatic int start_acks = acks;
      @(posedge reg_clk);
      csr_we <= 1'b1; csr_addr <= 12'h004; csr_wdata <= 32'h00007701; csr_req <= 1'b1;
      while (!csr_ack) @(posedge reg_clk);
      #2.1;
      reg_rst_n = 1'b0;
      #0.01;
      if (csr_ack) fail("held csr_ack live right after reg_rst_n");
      repeat (4) @(posedge reg_clk);
      reg_rst_n = 1'b1;
      while (!csr_ack) @(posedge reg_clk);
      csr_req <= 1'b0;
      while (csr_ack) @(posedge reg_clk);
      if (acks != start_acks + 2) fail($sformatf("held request not answered again after the register reset (%0d)", acks - start_acks));
      csr_expect(12'h004, 32'h00007701);
    end

    csr_write(12'h004, 32'h0000FF01);
    csr_expect(12'h000, IdValue);

    errors += slice_errors();
    if (errors == 0) $display("PASS lze_top: %0d completions", completions);
    else $display("FAIL lze_top: %0d errors", errors);
    $finish;
  end

  initial begin
    #150000;
    $display("FAIL lze_top: time-out");
    $finish;
  end

endmodule
