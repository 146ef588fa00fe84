// Unit test of lze_compress: pages against the reference model's frames, then a back-to-back throughput run

`timescale 1ns/1ps

module lze_compress_tb;

  parameter HASH_LANES = 4;
  parameter MAX_PAGES  = 80;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Engine
  logic         start = 1'b0;
  logic         abort = 1'b0;
  logic [12:0]  loaded = 13'd0;
  logic [3:0]   pb_rd_en;
  logic [27:0]  pb_rd_addr;
  logic [255:0] pb_rd_data;
  logic [3:0]   pb_wr_en = 4'd0;
  logic [27:0]  pb_wr_addr = 28'd0;
  logic [255:0] pb_wr_data = 256'd0;
  logic [3:0]   dict_rd_en;
  logic [27:0]  dict_rd_addr;
  logic [255:0] dict_rd_data;
  logic [3:0]   dict_wr_en;
  logic [27:0]  dict_wr_addr;
  logic [255:0] dict_wr_data;
  logic [31:0]  dict_wr_byte_en;
  logic         stage_rd_en;
  logic [5:0]   stage_rd_addr;
  logic [63:0]  stage_rd_data;
  logic         stage_wr_en;
  logic [5:0]   stage_wr_addr;
  logic [63:0]  stage_wr_data;
  logic [7:0]   stage_wr_byte_en;
  logic         word_valid;
  logic         word_ready = 1'b1;
  logic [63:0]  word_data;
  logic [2:0]   word_start;
  logic [3:0]   word_count;
  logic         word_last;
  logic         done;
  logic [12:0]  done_bytes;
  logic         idle;

  lze_compress #(.HASH_LANES(HASH_LANES)) dut (
    .clk (clk), .rst_n (rst_n), .start (start), .loaded (loaded), .abort (abort),
    .pb_rd_en (pb_rd_en), .pb_rd_addr (pb_rd_addr), .pb_rd_data (pb_rd_data),
    .dict_rd_en (dict_rd_en), .dict_rd_addr (dict_rd_addr), .dict_rd_data (dict_rd_data),
    .dict_wr_en (dict_wr_en), .dict_wr_addr (dict_wr_addr), .dict_wr_data (dict_wr_data),
    .dict_wr_byte_en (dict_wr_byte_en),
    .stage_rd_en (stage_rd_en), .stage_rd_addr (stage_rd_addr), .stage_rd_data (stage_rd_data),
    .stage_wr_en (stage_wr_en), .stage_wr_addr (stage_wr_addr), .stage_wr_data (stage_wr_data),
    .stage_wr_byte_en (stage_wr_byte_en),
    .word_valid (word_valid), .word_ready (word_ready), .word_data (word_data), .word_start (word_start),
    .word_count (word_count), .word_last (word_last),
    .done (done), .done_bytes (done_bytes), .idle (idle)
  );

  // Memories as the slice connects them in compression mode
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      lze_ram_128x64 u_page (
        .clk (clk), .rd_en (pb_rd_en[b]), .rd_addr (pb_rd_addr[7*b +: 7]), .rd_data (pb_rd_data[64*b +: 64]),
        .wr_en (pb_wr_en[b]), .wr_addr (pb_wr_addr[7*b +: 7]), .wr_data (pb_wr_data[64*b +: 64]),
        .wr_byte_en (8'hFF)
      );
      lze_ram_128x64 u_dict (
        .clk (clk), .rd_en (dict_rd_en[b]), .rd_addr (dict_rd_addr[7*b +: 7]),
        .rd_data (dict_rd_data[64*b +: 64]), .wr_en (dict_wr_en[b]), .wr_addr (dict_wr_addr[7*b +: 7]),
        .wr_data (dict_wr_data[64*b +: 64]), .wr_byte_en (dict_wr_byte_en[8*b +: 8])
      );
    end
  endgenerate

  lze_ram_64x64 u_stage (
    .clk (clk), .rd_en (stage_rd_en), .rd_addr (stage_rd_addr), .rd_data (stage_rd_data),
    .wr_en (stage_wr_en), .wr_addr (stage_wr_addr), .wr_data (stage_wr_data), .wr_byte_en (stage_wr_byte_en)
  );

  // Cases from the reference model
  logic [7:0]  pages  [0:MAX_PAGES*4096-1];
  logic [7:0]  frames [0:MAX_PAGES*4700-1];
  logic [15:0] lengths [0:MAX_PAGES-1];
  logic [15:0] counts [0:1];
  int          frame_base [0:MAX_PAGES-1];
  int          page_count;
  int          workload_first;
  string       case_dir;

  int errors = 0;
  int checked_bytes = 0;

  // Loader: 32 bytes per cycle, a byte counts from the cycle after its write
  int  load_page;
  bit  loading = 1'b0;
  bit  load_gaps = 1'b0;
  bit  load_slow = 1'b0;
  int  load_hold = 0;
  int  held = 0;
  int  load_limit = 4096;
  int  load_word;

  // The write registers below reach the memory one edge later, so loaded follows them by one edge
  logic [12:0] loaded_written = 13'd0;

  always @(posedge clk) begin
    loaded   <= loaded_written;
    pb_wr_en <= 4'd0;
    if (loading && load_word == 4 && held < load_hold) begin
      held <= held + 1;
    end else if (loading && load_word * 8 < load_limit && !(load_gaps && $urandom_range(3) == 0) &&
                 !(load_slow && $urandom_range(15) != 0)) begin
      for (int k = 0; k < 4; k++) begin
        int w;
        w = load_word + k;
        pb_wr_en[k] <= 1'b1;
        pb_wr_addr[7*k +: 7] <= 7'(w >> 2);
        for (int m = 0; m < 8; m++) begin
          pb_wr_data[64*k + 8*m +: 8] <= pages[load_page * 4096 + 8 * w + m];
        end
      end
      load_word <= load_word + 4;
      loaded_written <= 13'((load_word + 4) * 8 > load_limit ? load_limit : (load_word + 4) * 8);
    end
  end

  // Output checker
  int  out_page;
  int  out_pos;
  int  lasts;
  int  last_word_count;
  bit  ready_gaps = 1'b0;
  bit  ready_long = 1'b0;
  bit  ready_sparse = 1'b0;
  bit  expect_abort = 1'b0;

  always @(posedge clk) begin
    if (ready_sparse) begin
      word_ready <= (cycles % 16) == 0;
    end else if (ready_long) begin
      word_ready <= (cycles % 900) < 300;
    end else if (ready_gaps) begin
      word_ready <= $urandom_range(2) != 0;
    end else begin
      word_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && word_valid && word_ready) begin
      if (word_start != 3'(out_pos % 8)) begin
        $display("ERROR: page %0d word at %0d starts at lane %0d", out_page, out_pos, word_start);
        errors++;
      end
      if (word_count == 0 && !word_last) begin
        $display("ERROR: page %0d empty word without last", out_page);
        errors++;
      end
      if (!expect_abort) begin
        for (int m = 0; m < word_count; m++) begin
          logic [7:0] got;
          got = word_data[8 * (word_start + m) +: 8];
          if (out_pos + m >= lengths[out_page]) begin
            $display("ERROR: page %0d byte %0d past the frame end", out_page, out_pos + m);
            errors++;
          end else if (got !== frames[frame_base[out_page] + out_pos + m]) begin
            if (errors < 20) begin
              $display("ERROR: page %0d byte %0d is %02x, expected %02x", out_page, out_pos + m, got,
                       frames[frame_base[out_page] + out_pos + m]);
            end
            errors++;
          end else begin
            checked_bytes++;
          end
        end
      end
      out_pos = out_pos + word_count;
      if (word_last) begin
        lasts++;
        last_word_count = word_count;
      end
    end
    if (rst_n && done) begin
      if (lasts != 1) begin
        $display("ERROR: page %0d ended with %0d last words", out_page, lasts);
        errors++;
      end
      if (!expect_abort && (out_pos != lengths[out_page] || done_bytes != 13'(lengths[out_page]))) begin
        $display("ERROR: page %0d gave %0d bytes (done %0d), expected %0d", out_page, out_pos, done_bytes,
                 lengths[out_page]);
        errors++;
      end
      if (expect_abort && done_bytes != 13'(out_pos)) begin
        $display("ERROR: aborted page reports %0d bytes, sent %0d", done_bytes, out_pos);
        errors++;
      end
    end
  end

  task automatic run_page(input int index);
    @(posedge clk);
    while (!idle) @(posedge clk);
    load_page  = index;
    out_page   = index;
    out_pos    = 0;
    lasts      = 0;
    load_word  = 0;
    held       = 0;
    loaded         = 13'd0;
    loaded_written = 13'd0;
    start          = 1'b1;
    loading    = 1'b1;
    @(posedge clk);
    start = 1'b0;
    while (!done) @(posedge clk);
    loading = 1'b0;
  endtask

  int cycles;
  int first_cycle;
  int abort_at [4]    = '{2, 30, 400, 700};
  int abort_limit [4] = '{0, 100, 2000, 3900};
  int sweep_page;
  int sweep_last;
  int sweep_runs = 0;
  int sweep_hits = 0;
  bit abort_caught = 1'b0;
  int timeout_cycles = 0;
  real rate;
  real min_rate = 0.0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // Abort taken before the last word
  always @(posedge clk) begin
    if (rst_n && abort && !idle && !(word_valid && word_last)) begin
      abort_caught = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      $fatal(1, "no +cases=<folder>");
    end
    if (!$value$plusargs("min_rate=%f", min_rate)) begin
      min_rate = 0.0;
    end
    $readmemh({case_dir, "/pages.hex"}, pages);
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/lengths.hex"}, lengths);
    $readmemh({case_dir, "/count.hex"}, counts);
    page_count = counts[0];
    workload_first = counts[1];
    if (page_count == 0 || page_count > MAX_PAGES) begin
      $fatal(1, "bad case count %0d", page_count);
    end
    frame_base[0] = 0;
    for (int p = 1; p < page_count; p++) begin
      frame_base[p] = frame_base[p - 1] + lengths[p - 1];
    end

    cycles = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // No control output may be unknown once reset has ended (meaningful in a four-state simulator)
    repeat (8) begin
      @(posedge clk);
      #0.1;
      if ($isunknown({word_valid, word_last, done, idle, pb_rd_en, dict_rd_en, dict_wr_en, stage_rd_en, stage_wr_en})) begin
        $display("ERROR: control output unknown after reset: %b %b %b %b %b %b %b %b %b", word_valid, word_last, done, idle, pb_rd_en, dict_rd_en, dict_wr_en, stage_rd_en, stage_wr_en);
        errors++;
      end
    end

    // Every page with loader gaps and output backpressure
    load_gaps  = 1'b1;
    ready_gaps = 1'b1;
    for (int p = 0; p < page_count; p++) begin
      run_page(p);
    end
    $display("stalled run: %0d pages checked", page_count);

    // A loader sixteen times slower than the engine and output held off for 600 of every 900 cycles
    load_gaps  = 1'b0;
    ready_gaps = 1'b0;
    load_slow  = 1'b1;
    ready_long = 1'b1;
    for (int p = 0; p < workload_first; p++) begin
      run_page(p);
    end
    load_slow  = 1'b0;
    ready_long = 1'b0;
    $display("slow run: %0d pages checked", workload_first);

    // Output taken one cycle in sixteen, so that the packer stays full. An extension that ends while its
    // token bundle waits there resumes the parse late, from the registers of the finished match.
    ready_sparse = 1'b1;
    for (int p = 0; p < workload_first; p++) begin
      run_page(p);
    end
    ready_sparse = 1'b0;
    $display("sparse run: %0d pages checked", workload_first);

    // Page 1 loaded over page 0, with the loader stopped for 40 cycles after its first 32 bytes. With the
    // case script's pages (the zero page, then 32 zero bytes and no other zero), the page buffer holds
    // zeros past the write pointer, and a compare that read them would lengthen the page's first match.
    run_page(0);
    load_hold = 40;
    run_page(1);
    load_hold = 0;
    @(posedge clk);
    $display("held run: 2 pages checked");

    // Aborts at several points of a short frame, each followed by a good page on the same engine
    load_gaps  = 1'b0;
    ready_gaps = 1'b0;
    foreach (abort_at[n]) begin
      expect_abort = 1'b1;
      load_limit   = abort_limit[n];
      fork
        run_page(3);
        begin
          repeat (abort_at[n]) @(posedge clk);
          abort = 1'b1;
          @(posedge clk);
          abort = 1'b0;
        end
      join
      @(posedge clk);
      expect_abort = 1'b0;
      load_limit   = 4096;
      run_page(4);
    end
    $display("abort runs: %0d", $size(abort_at));

    // Aborts from four cycles before the last word shows to two after, on a page whose last word is partial.
    // One lands in the cycle that issues that word, which still goes out whole. We time the sweep from a clean
    // run, so the loader and the output run without gaps here, and drive the abort on the falling edge so that
    // the cycle it lands in does not depend on how the simulator orders bench and engine at the rising edge.
    sweep_page = 3;
    while (sweep_page < page_count && lengths[sweep_page] % 8 == 0) begin
      sweep_page++;
    end
    if (sweep_page == page_count) begin
      $display("ERROR: no page from 3 on ends in a partial word, so the abort sweep has nothing to run");
      errors++;
    end else begin
      sweep_last = 0;
      fork
        run_page(sweep_page);
        begin
          wait (start);
          do begin
            @(negedge clk);
            sweep_last++;
          end while (!(word_valid && word_last));
        end
      join

      for (int offset = sweep_last - 4; offset <= sweep_last + 2; offset++) begin
        expect_abort = 1'b1;
        abort_caught = 1'b0;
        fork
          run_page(sweep_page);
          begin
            wait (start);
            repeat (offset) @(negedge clk);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
          end
        join
        @(posedge clk);
        expect_abort = 1'b0;
        sweep_runs++;
        if (abort_caught && last_word_count != 0 && last_word_count != 8) begin
          sweep_hits++;
        end
        run_page(4);
      end

      if (sweep_hits == 0) begin
        $display("ERROR: no swept abort on page %0d reached the job before its partial last word", sweep_page);
        errors++;
      end
    end
    $display("abort sweep: %0d runs on page %0d, %0d aborted as its partial last word left", sweep_runs,
             sweep_page, sweep_hits);

    // Back-to-back pages at full rate
    first_cycle = cycles;
    for (int p = workload_first; p < page_count; p++) begin
      run_page(p);
    end
    rate = 4096.0 * (page_count - workload_first) / (cycles - first_cycle);
    $display("FIGURE compress_bytes_per_cycle %0.3f", rate);
    $display("back-to-back: %0d pages in %0d cycles, %0d cycles a page", page_count - workload_first,
             cycles - first_cycle, (cycles - first_cycle) / (page_count - workload_first));

    // The floor is held to the rate as printed, in thousandths
    if ($rtoi(rate * 1000.0 + 0.5) < $rtoi(min_rate * 1000.0 + 0.5)) begin
      $display("ERROR: back-to-back rate %0.3f below the floor of %0.3f", rate, min_rate);
      errors++;
    end

    if (errors != 0 || checked_bytes == 0) begin
      $display("FAIL: %0d errors, %0d bytes checked", errors, checked_bytes);
      $fatal(1);
    end
    $display("PASS lze_compress: %0d bytes checked, %0d lanes", checked_bytes, HASH_LANES);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
