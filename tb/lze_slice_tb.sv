// Slice testbench: the bench stands in for the top on the credit channels
`timescale 1ns / 1ps

`include "lze_params.vh"

module lze_slice_tb;
  import lze_bench_pkg::*;

  localparam int CommandSlots = 2;
  localparam int BeatSlots = 4;
  localparam int WordCredits = 16;
  localparam int JobsMax = 1024;
  localparam int LatencyLimit = 9;

  // The reset reaches the slice's flops through its input register, so its outputs may still move for a few
  // edges after the bench lowers eng_rst_n
  localparam int ResetGrace = 4;

  // Run settings
  real period_ns;
  string test_name;
  string case_folder;
  int unsigned seed;
  longint cycle_limit;

  // Clock and reset
  logic eng_clk;
  logic eng_rst_n;
  longint cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    eng_clk = 1'b0;
    forever #(period_ns / 2.0) eng_clk = ~eng_clk;
  end

  always @(posedge eng_clk)
    cycle <= cycle + 1;

  // Slice ports
  logic cmd_valid;
  logic cmd_op;
  logic [7:0] cmd_tag;
  logic cmd_credit;
  logic in_valid;
  logic [511:0] in_data;
  logic [6:0] in_count;
  logic in_last;
  logic in_credit;
  logic out_valid;
  logic [63:0] out_data;
  logic [2:0] out_start;
  logic [3:0] out_count;
  logic out_last;
  logic out_credit;
  logic done_valid;
  logic [7:0] done_tag;
  logic [2:0] done_status;
  logic [12:0] done_bytes;
  logic done_idle;
  logic [3:0] scan_out;

  lze_slice dut (
    .eng_clk(eng_clk),
    .eng_rst_n(eng_rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_tag(cmd_tag),
    .cmd_credit(cmd_credit),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_count(in_count),
    .in_last(in_last),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_start(out_start),
    .out_count(out_count),
    .out_last(out_last),
    .out_credit(out_credit),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_status(done_status),
    .done_bytes(done_bytes),
    .done_idle(done_idle)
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

  // Jobs in the order the slice gets them
  typedef struct {
    int case_index;
    int op;
    int tag;
    int beats;
    int out_bytes;
    longint command_edge;
    longint first_beat_edge;
    longint last_beat_edge;
    longint first_byte_edge;
    longint last_word_edge;
    longint done_edge;
    int beats_before_end;
    int short_beat;
    int short_count;
  } job_t;

  job_t jobs [JobsMax];
  int job_count;
  int command_next;
  int beat_job;
  int beat_index;
  int beat_first;
  int output_job;
  int output_position;
  int done_job;
  int next_tag;

  // Traffic settings
  int command_gap_pct;
  int beat_gap_pct;
  int empty_last_pct;
  int credit_delay_max;
  int stall_pct;
  int stall_cycles_max;
  bit hold_credits;
  int credit_spacing;
  int command_lead;

  // Credit accounting
  int command_credits;
  int beat_credits;
  int beat_credits_returned;
  int beats_sent;
  longint words_credited;
  longint words_received;
  int initial_word_credits;
  bit idle_seen;
  longint credit_due [$];
  longint stall_until;
  longint credit_next;

  // Reset tracking
  bit in_reset;
  longint reset_edge;

  // Rates
  longint last_activity;
  int bytes_by_cycle [int];

  function automatic int job_beats(int c, bit empty_last);
    int length;
    length = cases[c].in_length;
    if (length == 0)
      return 1;
    return (length + 63) / 64 + ((empty_last && length % 64 == 0) ? 1 : 0);
  endfunction

  function automatic void submit(int c);
    bit empty_last;
    if (job_count == JobsMax) begin
      fail("job table full");
      return;
    end
    empty_last = random_below(100) < empty_last_pct;
    jobs[job_count].case_index = c;
    jobs[job_count].op = cases[c].kind;
    jobs[job_count].tag = next_tag;
    jobs[job_count].beats = job_beats(c, empty_last);
    jobs[job_count].out_bytes = 0;
    jobs[job_count].command_edge = -1;
    jobs[job_count].first_beat_edge = -1;
    jobs[job_count].last_beat_edge = -1;
    jobs[job_count].first_byte_edge = -1;
    jobs[job_count].last_word_edge = -1;
    jobs[job_count].done_edge = -1;
    jobs[job_count].short_beat = -1;
    jobs[job_count].short_count = 0;
    next_tag = (next_tag + 37) & 255;
    job_count++;
  endfunction

  // Commands
  always @(posedge eng_clk) begin
    cmd_valid <= 1'b0;
    if (!in_reset && cmd_credit) begin
      command_credits++;
      if (command_credits > CommandSlots)
        fail($sformatf("command credits at %0d, above the %0d slots", command_credits, CommandSlots));
    end
    if (!in_reset && command_next < job_count && command_credits > 0
        && random_below(100) >= command_gap_pct) begin
      cmd_valid <= 1'b1;
      cmd_op <= jobs[command_next].op[0];
      cmd_tag <= jobs[command_next].tag[7:0];
      jobs[command_next].command_edge = cycle;
      command_credits--;
      command_next++;
    end
  end

  // Input beats, each after its command
  always @(posedge eng_clk) begin
    int c;
    int first;
    int count;
    in_valid <= 1'b0;
    if (!in_reset && in_credit) begin
      beat_credits++;
      beat_credits_returned++;
      if (beat_credits > BeatSlots)
        fail($sformatf("beat credits at %0d, above the %0d slots", beat_credits, BeatSlots));
    end
    if (!in_reset && beat_job < command_next && beat_credits > 0
        && cycle >= jobs[beat_job].command_edge + command_lead
        && random_below(100) >= beat_gap_pct) begin
      c = jobs[beat_job].case_index;
      first = beat_first;
      count = cases[c].in_length - first;
      if (count > 64)
        count = 64;
      if (count < 0)
        count = 0;
      if (beat_index == jobs[beat_job].short_beat)
        count = jobs[beat_job].short_count;
      beat_first += count;
      for (int i = 0; i < 64; i++)
        in_data[8 * i +: 8] <= (i < count) ? case_bytes[cases[c].in_offset + first + i] : 8'(random_word());
      in_count <= 7'(count);
      in_last <= beat_index == jobs[beat_job].beats - 1;
      in_valid <= 1'b1;
      beat_credits--;
      beats_sent++;
      if (beat_index == 0)
        jobs[beat_job].first_beat_edge = cycle;
      if (beat_index == jobs[beat_job].beats - 1) begin
        jobs[beat_job].last_beat_edge = cycle;
        jobs[beat_job].beats_before_end = beats_sent;
        beat_job++;
        beat_index = 0;
    beat_first = 0;
        beat_first = 0;
      end else
        beat_index++;
    end
  end

  // Output words and their credits
  always @(posedge eng_clk) begin
    int j;
    int count;
    int start;
    if (out_valid && !reset_grace()) begin
      words_received++;
      last_activity = cycle;
      if (in_reset)
        fail("output word while the slice is in reset");
      else if (words_received > words_credited)
        fail($sformatf("output word %0d beyond the %0d credits given", words_received, words_credited));
      else if (output_job >= command_next)
        fail("output word with no job");
      else begin
        j = output_job;
        count = int'(out_count);
        start = int'(out_start);
        if (count > 8 || start + count > 8)
          fail($sformatf("output word with start %0d and count %0d", start, count));
        else if (start != output_position % 8)
          fail($sformatf("output word starts at lane %0d, the job is at byte %0d", start, output_position));
        else if (count == 0 && !out_last)
          fail("empty output word without last");
        else begin
          for (int k = 0; k < count; k++)
            if (output_position + k < FrameBytesMax)
              result[jobs[j].tag][output_position + k] = out_data[8 * (start + k) +: 8];
          output_position += count;
          if (bytes_by_cycle.exists(int'(cycle)))
            bytes_by_cycle[int'(cycle)] += count;
          else
            bytes_by_cycle[int'(cycle)] = count;
          if (count > 0 && jobs[j].first_byte_edge < 0)
            jobs[j].first_byte_edge = cycle;
        end
        if (out_last) begin
          jobs[j].out_bytes = output_position;
          jobs[j].last_word_edge = cycle;
          output_job++;
          output_position = 0;
        end
      end
      credit_due.push_back(cycle + 1 + random_below(credit_delay_max + 1));
    end

    // One credit pulse a cycle: the initial ones first, then returns
    out_credit <= 1'b0;
    if (!in_reset && stall_pct > 0 && cycle >= stall_until && random_below(1000) < stall_pct)
      stall_until = cycle + 1 + random_below(stall_cycles_max);
    if (!in_reset && idle_seen && initial_word_credits > 0) begin
      out_credit <= 1'b1;
      initial_word_credits--;
      words_credited++;
    end else if (!in_reset && !hold_credits && cycle >= stall_until && cycle >= credit_next
                 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      out_credit <= 1'b1;
      void'(credit_due.pop_front());
      words_credited++;
      credit_next = cycle + credit_spacing;
    end
  end

  // Completions
  always @(posedge eng_clk) begin
    int j;
    int c;
    int beat_slots_freed;
    if (done_valid && !reset_grace()) begin
      last_activity = cycle;
      if (in_reset)
        fail("completion while the slice is in reset");
      else if (done_job >= command_next)
        fail($sformatf("completion of tag %0d with no job", done_tag));
      else begin
        j = done_job;
        c = jobs[j].case_index;
        jobs[j].done_edge = cycle;
        if (jobs[j].last_word_edge < 0 || jobs[j].last_word_edge > cycle)
          fail($sformatf("job %0d completes before its last output word", j));
        if (jobs[j].last_beat_edge < 0 || cycle < jobs[j].last_beat_edge + 3)
          fail($sformatf("job %0d completes before the slice has taken its last beat", j));
        if (int'(done_tag) != jobs[j].tag)
          fail($sformatf("completion tag %0d, expected %0d", done_tag, jobs[j].tag));
        if (int'(done_bytes) != jobs[j].out_bytes)
          fail($sformatf("completion of job %0d gives %0d bytes, %0d were sent", j, done_bytes, jobs[j].out_bytes));

        // A failed job hands back every beat of its frame before it completes
        beat_slots_freed = beat_credits_returned - BeatSlots;
        if (cases[c].status != StatusOk && beat_slots_freed < jobs[j].beats_before_end)
          fail($sformatf("failed job %0d completes with %0d beats not credited back", j,
                         jobs[j].beats_before_end - beat_slots_freed));
        check_result(jobs[j].tag, c, jobs[j].out_bytes, int'(done_status), $sformatf("job %0d", j));
        done_job++;
      end
    end
  end

  // Idle flag and the initial output credits
  always @(posedge eng_clk) begin
    if (!in_reset && done_idle && !idle_seen) begin
      idle_seen = 1'b1;
      initial_word_credits = WordCredits;
    end
    if (done_idle && in_reset && cycle > reset_edge + ResetGrace)
      fail("idle flag high in reset");
    if (done_idle && !done_valid && !in_reset && done_job < command_next && jobs[done_job].command_edge >= 0
        && cycle > jobs[done_job].command_edge + 4)
      fail($sformatf("idle flag high while job %0d is held", done_job));
  end

  // Credit pulses in reset
  always @(posedge eng_clk) begin
    if (in_reset && cycle > reset_edge + ResetGrace && (cmd_credit || in_credit))
      fail("credit returned in reset");
  end

  function automatic bit reset_grace();
    return in_reset && cycle <= reset_edge + ResetGrace;
  endfunction

  // Watchdog
  always @(posedge eng_clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
    if (!in_reset && done_job < job_count && cycle > last_activity + 30000) begin
      fail($sformatf("watchdog: no output for 30000 cycles with job %0d of %0d open", done_job, job_count));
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
    while (done_job < job_count && cycle < start + limit && error_count < ErrorLimit)
      @(posedge eng_clk);
    if (done_job < job_count)
      fail($sformatf("jobs %0d to %0d not complete after %0d cycles", done_job, job_count - 1, limit));
  endtask

  // With no job left every slot must be back with the bench
  task automatic check_credits_home();
    wait_cycles(40);
    if (command_credits != CommandSlots)
      fail($sformatf("%0d command credits back at rest, expected %0d", command_credits, CommandSlots));
    if (beat_credits != BeatSlots)
      fail($sformatf("%0d beat credits back at rest, expected %0d", beat_credits, BeatSlots));
    if (credit_due.size() == 0 && initial_word_credits == 0 && words_credited - words_received != WordCredits)
      fail($sformatf("%0d word credits with the slice at rest, expected %0d",
                     words_credited - words_received, WordCredits));
  endtask

  task automatic reset_slice(int length);
    @(posedge eng_clk);
    eng_rst_n <= 1'b0;
    in_reset = 1'b1;
    reset_edge = cycle;

    // Every job in flight is lost
    job_count = done_job;
    command_next = job_count;
    beat_job = job_count;
    beat_index = 0;
    beat_first = 0;
    output_job = job_count;
    output_position = 0;
    command_credits = 0;
    beat_credits = 0;
    beat_credits_returned = 0;
    beats_sent = 0;
    words_credited = 0;
    words_received = 0;
    initial_word_credits = 0;
    idle_seen = 1'b0;
    credit_due.delete();
    stall_until = 0;
    credit_next = 0;

    wait_cycles(length);
    eng_rst_n <= 1'b1;
    in_reset = 1'b0;
    last_activity = cycle;
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (!(idle_seen && done_idle && initial_word_credits == 0 && done_job == job_count) && cycle < start + limit)
      @(posedge eng_clk);
    if (!(idle_seen && done_idle))
      fail($sformatf("slice not idle %0d cycles after reset or its last job", limit));
  endtask

  task automatic set_traffic(int command_gap, int beat_gap, int empty_last, int delay_max, int stall, int stall_max);
    command_gap_pct = command_gap;
    beat_gap_pct = beat_gap;
    empty_last_pct = empty_last;
    credit_delay_max = delay_max;
    stall_pct = stall;
    stall_cycles_max = stall_max;
    hold_credits = 1'b0;
    credit_spacing = 0;
    command_lead = 1;
  endtask

  task automatic run_group(int group_mask, int kind_mask, bit shuffle);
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
      submit(list[i]);
    wait_done(200000);
  endtask

  // Bench decoder against every decompression case
  task automatic check_bench_decoder();
    for (int c = 0; c < case_count; c++)
      if (cases[c].kind == 1)
        check_decoder(c);
  endtask

  // Decode latency on an idle slice: command first, the first beat two cycles later
  task automatic measure_latency(int group_mask, int limit, output int worst);
    int list [$];
    int j;
    int latency;
    worst = -1;
    void'(select_cases(group_mask, 2'b10, list));
    foreach (list[i]) begin
      if (i >= limit)
        break;
      if (cases[list[i]].status != StatusOk)
        continue;
      wait_idle(20000);
      wait_cycles(8);
      command_lead = 2;
      j = job_count;
      submit(list[i]);
      wait_done(20000);
      command_lead = 1;
      if (jobs[j].first_byte_edge < 0 || jobs[j].first_beat_edge < 0) begin
        fail($sformatf("no output byte to time on case %0d", cases[list[i]].number));
        continue;
      end

      // A beat driven at edge E enters the input register at E+1, and a byte seen at edge S left the output
      // register at S-1
      latency = int'(jobs[j].first_byte_edge - jobs[j].first_beat_edge) - 2;
      $display("decode latency %0d cycles on case %0d", latency, cases[list[i]].number);
      if (latency > LatencyLimit)
        fail($sformatf("decode latency %0d cycles on case %0d, above %0d", latency, cases[list[i]].number,
                       LatencyLimit));
      if (latency > worst)
        worst = latency;
    end
  endtask

  // Steady-state rate over jobs first..last, from the completion or last-word edges
  function automatic real job_rate(int first, int last, bit by_output);
    longint span;
    if (last <= first)
      return 0.0;
    span = by_output ? jobs[last].last_word_edge - jobs[first].last_word_edge
                     : jobs[last].done_edge - jobs[first].done_edge;
    if (span <= 0)
      return 0.0;
    return real'(PageBytes) * real'(last - first) / real'(span);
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

  task automatic back_to_back(int group_mask, int kind_mask, int count, output int first, output int last);
    int list [$];
    void'(select_cases(group_mask, kind_mask, list));
    first = job_count;
    if (list.size() == 0) begin
      fail($sformatf("no case in groups %0h", group_mask));
      last = first;
      return;
    end
    for (int i = 0; i < count; i++)
      submit(list[i % list.size()]);
    last = job_count - 1;
    wait_done(400000);
  endtask

  // Runs
  task automatic run_workload();
    int latency;
    int first;
    int last;
    int list [$];
    int case_of [$];
    longint cycles_of [$];
    real mean_rate;
    real lowest_rate;
    real decompress_rate;
    real peak;

    set_traffic(0, 0, 0, 0, 0, 0);
    measure_latency(1 << GroupBasic | 1 << GroupLengths | 1 << GroupWorkDecompress, 6, latency);

    // Eight workload pages, then every page of every class, as one stream
    check_classes();
    if (select_cases(1 << GroupWorkCompress, 2'b01, list) == 0)
      fail("no workload compression page");
    first = job_count;
    for (int i = 0; i < 8 && list.size() > 0; i++)
      submit(list[i % list.size()]);
    for (int k = 0; k < ClassCount; k++) begin
      void'(class_pages(k, list));
      foreach (list[i])
        submit(list[i]);
    end
    last = job_count - 1;
    wait_done(400000);
    mean_rate = job_rate(first, first + 7, 1'b0);

    // A class page takes the cycles from the completion before it to its own
    for (int j = first + 8; j <= last; j++) begin
      case_of.push_back(jobs[j].case_index);
      cycles_of.push_back(jobs[j].done_edge - jobs[j - 1].done_edge);
    end
    lowest_rate = class_rates(case_of, cycles_of, 1);

    wait_idle(20000);
    back_to_back(1 << GroupWorkDecompress, 2'b10, 10, first, last);
    decompress_rate = job_rate(first, last, 1'b1);
    peak = peak_rate(jobs[first].first_beat_edge, jobs[last].last_word_edge);
    check_credits_home();

    $display("FIGURE hash_lanes %0d", `LZE_HASH_LANES);
    $display("FIGURE compress_bytes_per_cycle %0.3f", lowest_rate);
    $display("FIGURE compress_mean_bytes_per_cycle %0.3f", mean_rate);
    $display("FIGURE decompress_bytes_per_cycle %0.3f", decompress_rate);
    $display("FIGURE decompress_peak_bytes_per_cycle %0.3f", peak);
    $display("FIGURE decode_latency_cycles %0d", latency);

    // The specification's rates hold on every page class
    if (lowest_rate < 0.95 * `LZE_HASH_LANES)
      fail($sformatf("compression at %0.3f bytes a cycle on its slowest class, below 0.95 x %0d lanes",
                     lowest_rate, `LZE_HASH_LANES));
    if (decompress_rate < 7.6)
      fail($sformatf("decompression at %0.3f bytes a cycle, below 7.6", decompress_rate));
  endtask

  // Output rate and exact credit count after a reset
  task automatic check_after_reset(real rate_before, string where);
    int first;
    int last;
    int words;
    real rate;

    wait_idle(2000);
    wait_cycles(4);
    hold_credits = 1'b1;
    submit_first(1 << GroupWorkDecompress, 2'b10);
    wait_cycles(300);
    words = int'(words_received);
    if (words != WordCredits)
      fail($sformatf("%s: slice sent %0d words on the %0d credits after reset", where, words, WordCredits));
    hold_credits = 1'b0;
    wait_done(20000);

    back_to_back(1 << GroupWorkDecompress, 2'b10, 4, first, last);
    rate = job_rate(first, last, 1'b1);
    $display("%s: decompression rate %0.3f after reset, %0.3f before", where, rate, rate_before);
    if (rate < 0.97 * rate_before)
      fail($sformatf("%s: decompression rate %0.3f after reset, %0.3f before", where, rate, rate_before));
    check_credits_home();
  endtask

  task automatic submit_first(int group_mask, int kind_mask);
    int list [$];
    void'(select_cases(group_mask, kind_mask, list));
    if (list.size() == 0)
      fail($sformatf("no case in groups %0h", group_mask));
    else
      submit(list[0]);
  endtask

  task automatic reset_after(int cycles, int length);
    wait_cycles(cycles);
    reset_slice(length);
  endtask

  task automatic run_resets();
    int first;
    int last;
    real rate_before;
    int list [$];

    set_traffic(0, 0, 0, 0, 0, 0);
    back_to_back(1 << GroupWorkDecompress, 2'b10, 4, first, last);
    rate_before = job_rate(first, last, 1'b1);
    check_credits_home();

    // Reset while a compression page loads
    submit_first(1 << GroupWorkCompress, 2'b01);
    reset_after(40, 8);
    check_after_reset(rate_before, "reset in page load");

    // Reset while compression output drains, with credits held
    submit_first(1 << GroupWorkCompress, 2'b01);
    submit_first(1 << GroupBasic, 2'b01);
    wait_cycles(700);
    hold_credits = 1'b1;
    reset_after(150, 8);
    hold_credits = 1'b0;
    check_after_reset(rate_before, "reset in compression");

    // Reset while a decompressed page drains and the next frame waits
    back_to_back_no_wait(1 << GroupWorkDecompress, 2'b10, 3);
    reset_after(500, 8);
    check_after_reset(rate_before, "reset in decompression");

    // Reset while a failed frame is discarded
    void'(select_cases(1 << GroupErrors, 2'b10, list));
    foreach (list[i])
      if (cases[list[i]].status != StatusOk && cases[list[i]].in_length > 256) begin
        submit(list[i]);
        break;
      end
    beat_gap_pct = 80;
    reset_after(30, 8);
    beat_gap_pct = 0;
    check_after_reset(rate_before, "reset in a failed frame");

    // Jobs queued during a reset go out on the first credits after it
    back_to_back_no_wait(1 << GroupBasic, 2'b11, 4);
    fork
      reset_after(2000, 50);
      begin
        wait (in_reset);
        wait_cycles(10);
        back_to_back_no_wait(1 << GroupWorkDecompress, 2'b10, 2);
        back_to_back_no_wait(1 << GroupWorkCompress, 2'b01, 1);
      end
    join
    wait_done(20000);
    check_credits_home();

    // Every basic case after the resets
    set_traffic(20, 20, 50, 4, 0, 0);
    run_group(1 << GroupBasic, 2'b11, 1'b1);
    check_credits_home();
  endtask

  // A compression page whose frame has one short beat before its last: the frame status, and the slice
  // still takes every beat
  function automatic void submit_short_beat(int c, int beat, int count);
    int bad;
    int rest;
    bad = add_case(0, cases[c].in_offset, cases[c].in_length, 0, Unchecked);
    cases[bad].status = StatusFrame;
    submit(bad);
    rest = cases[c].in_length - 64 * beat - count;
    jobs[job_count - 1].short_beat = beat;
    jobs[job_count - 1].short_count = count;
    jobs[job_count - 1].beats = beat + 1 + (rest + 63) / 64;
  endfunction

  // Drawn pages both ways under short, frequent credit stalls: near offsets at every lane, far offsets,
  // long matches with their nibbles, and literal runs. The length-form pages too, so extensions and
  // released nibbles finish while tokens wait for the output.
  task automatic run_drawn();
    void'(draw_page(seed * 7 + 1, 50, 8, 64, 20, 5, 256));
    void'(draw_page(seed * 7 + 2, 70, 16, 400, 40, 20, 16));
    void'(draw_page(seed * 7 + 3, 40, 8, 40, 50, 30, 4));
    void'(draw_page(seed * 7 + 4, 85, 8, 4000, 30, 10, 64));
    set_traffic(10, 10, 50, 6, 150, 24);
    run_group(1 << GroupDrawn, 2'b11, 1'b1);
    run_group(1 << GroupLengths, 2'b01, 1'b0);
    set_traffic(0, 0, 0, 0, 0, 0);
    run_group(1 << GroupDrawn, 2'b11, 1'b0);
  endtask

  // Output credits return one at a time a few cycles apart, so the packer stays held up to the end of every
  // compressed page
  task automatic run_backpressure();
    int spacings [3] = '{3, 5, 8};
    foreach (spacings[i]) begin
      set_traffic(0, 0, 30, 0, 0, 0);
      credit_spacing = spacings[i];
      run_group(1 << GroupBasic | 1 << GroupLengths, 2'b01, 1'b0);
    end

    // The same page of short copies with free and with held output, to the same bytes
    void'(draw_copy_page(seed * 7 + 5));
    set_traffic(0, 0, 0, 0, 0, 0);
    run_group(1 << GroupDrawn, 2'b01, 1'b0);
    credit_spacing = 8;
    run_group(1 << GroupDrawn, 2'b01, 1'b0);
    set_traffic(0, 0, 0, 0, 0, 0);
  endtask

  task automatic back_to_back_no_wait(int group_mask, int kind_mask, int count);
    int list [$];
    void'(select_cases(group_mask, kind_mask, list));
    if (list.size() == 0) begin
      fail($sformatf("no case in groups %0h", group_mask));
      return;
    end
    for (int i = 0; i < count; i++)
      submit(list[i % list.size()]);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "lze_slice_tb test %s failed", test_name);
    end
    $finish(0);
  endtask

  initial begin
    eng_rst_n = 1'b0;
    cycle = 0;
    cmd_valid = 1'b0;
    cmd_op = 1'b0;
    cmd_tag = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_count = '0;
    in_last = 1'b0;
    out_credit = 1'b0;
    error_count = 0;
    job_count = 0;
    command_next = 0;
    beat_job = 0;
    beat_index = 0;
    beat_first = 0;
    output_job = 0;
    output_position = 0;
    done_job = 0;
    next_tag = 1;
    command_credits = 0;
    beat_credits = 0;
    beat_credits_returned = 0;
    beats_sent = 0;
    words_credited = 0;
    words_received = 0;
    initial_word_credits = 0;
    idle_seen = 1'b0;
    stall_until = 0;
    credit_next = 0;
    in_reset = 1'b1;
    reset_edge = 0;
    last_activity = 0;
    set_traffic(0, 0, 0, 0, 0, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = 600000;
    $timeformat(-9, 3, " ns", 0);
    $display("lze_slice_tb: test %s, seed %0d, eng_clk %0.3f ns, %0d hash lanes", test_name, seed, period_ns,
             `LZE_HASH_LANES);

    if (load_cases(case_folder) == 0)
      finish_run();
    check_bench_decoder();

    reset_slice(8);
    wait_idle(200);

    case (test_name)
      "basic": begin
        set_traffic(30, 30, 30, 6, 0, 0);
        run_group(1 << GroupBasic, 2'b11, 1'b0);
      end
      "lengths": begin
        set_traffic(10, 10, 30, 3, 0, 0);
        run_group(1 << GroupLengths, 2'b11, 1'b0);
      end
      "offsets": begin
        set_traffic(10, 10, 50, 3, 0, 0);
        run_group(1 << GroupOffsets, 2'b11, 1'b0);
      end
      "errors": begin
        set_traffic(20, 40, 0, 4, 0, 0);
        submit_short_beat(0, 0, 1);
        submit(0);
        submit_short_beat(0, 9, 40);
        submit(0);
        submit_short_beat(0, 62, 63);
        submit(0);
        wait_done(40000);
        set_traffic(20, 40, 50, 4, 0, 0);
        run_group(1 << GroupErrors, 2'b11, 1'b0);
        set_traffic(0, 0, 0, 0, 0, 0);
        run_group(1 << GroupErrors, 2'b11, 1'b0);
      end
      "stalls": begin
        set_traffic(20, 30, 50, 20, 8, 400);
        run_group(1 << GroupBasic | 1 << GroupLengths | 1 << GroupOffsets, 2'b11, 1'b1);
      end
      "mixed": begin
        set_traffic(random_below(40), random_below(40), 50, random_below(12), random_below(5), 300);
        run_group(1 << GroupBasic | 1 << GroupLengths | 1 << GroupOffsets | 1 << GroupErrors, 2'b11, 1'b1);
      end
      "drawn":
        run_drawn();
      "backpressure":
        run_backpressure();
      "resets":
        run_resets();
      "workload":
        run_workload();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    check_credits_home();
    finish_run();
  end

endmodule
