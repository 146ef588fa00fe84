// Shared testbench code: case vectors, result checks and a Plain LZ77 decoder
`timescale 1ns / 1ps

package lze_bench_pkg;

  localparam int PageBytes = 4096;
  localparam int FrameBytesMax = 16384;
  localparam int CaseBytesMax = 2 ** 21;
  localparam int CasesMax = 1024;
  localparam int ErrorLimit = 20;

  localparam int StatusOk = 0;
  localparam int StatusOffset = 1;
  localparam int StatusOverrun = 2;
  localparam int StatusTruncated = 3;
  localparam int StatusLength = 4;
  localparam int StatusFrame = 5;

  // Group bits of the case index
  localparam int GroupBasic = 0;
  localparam int GroupLengths = 1;
  localparam int GroupOffsets = 2;
  localparam int GroupErrors = 3;
  localparam int GroupWorkCompress = 4;
  localparam int GroupWorkDecompress = 5;
  localparam int GroupTopMixed = 6;
  localparam int GroupDrawn = 7;

  // Page classes of the workload run, one group bit each from GroupClassFirst up, with the names of the
  // case README
  localparam int GroupClassFirst = 8;
  localparam int ClassCount = 11;

  localparam int Unchecked = 32'hFFFF_FFFF;

  typedef struct {
    int number;
    int status;
    int kind;
    int in_offset;
    int in_length;
    int out_offset;
    int out_length;
    int groups;
    int tokens;
  } case_t;

  logic [7:0] case_bytes [CaseBytesMax];
  logic [31:0] case_words [CasesMax * 8 + 8];
  case_t cases [CasesMax];
  int case_count;

  // Job outputs by tag, and the decoder's buffers
  logic [7:0] result [256][FrameBytesMax];
  logic [7:0] decode_in [FrameBytesMax];
  logic [7:0] decode_out [PageBytes];

  int error_count;

  // First free byte of case_bytes, for frames the benches draw themselves
  int drawn_offset;

  // First compressed output of each case that has no reference bytes
  typedef logic [7:0] byte_queue_t [$];
  byte_queue_t first_output [int];

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic string status_name(int status);
    case (status)
      StatusOk: return "ok";
      StatusOffset: return "offset";
      StatusOverrun: return "overrun";
      StatusTruncated: return "truncated";
      StatusLength: return "length";
      StatusFrame: return "frame";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // Case vectors
  function automatic int load_cases(string folder);
    for (int i = 0; i < CasesMax * 8 + 8; i++)
      case_words[i] = '0;
    $readmemh({folder, "/bytes.hex"}, case_bytes);
    $readmemh({folder, "/index.hex"}, case_words);
    case_count = 0;
    for (int c = 0; c < CasesMax; c++) begin
      if (case_words[8 * c] == 32'hFFFF_FFFF && case_words[8 * c + 1] == 32'hFFFF_FFFF)
        break;
      cases[c].number = int'(case_words[8 * c][31:16]);
      cases[c].status = int'(case_words[8 * c][15:8]);
      cases[c].kind = int'(case_words[8 * c][7:0]);
      cases[c].in_offset = case_words[8 * c + 1];
      cases[c].in_length = case_words[8 * c + 2];
      cases[c].out_offset = case_words[8 * c + 3];
      cases[c].out_length = case_words[8 * c + 4];
      cases[c].groups = case_words[8 * c + 5];
      cases[c].tokens = case_words[8 * c + 6];
      case_count = c + 1;
    end

    drawn_offset = 0;
    for (int c = 0; c < case_count; c++) begin
      if (cases[c].in_offset + cases[c].in_length > drawn_offset)
        drawn_offset = cases[c].in_offset + cases[c].in_length;
      if (cases[c].out_length != Unchecked && cases[c].out_offset + cases[c].out_length > drawn_offset)
        drawn_offset = cases[c].out_offset + cases[c].out_length;
    end

    // An unreadable or unterminated index leaves no usable case
    if (case_words[8 * case_count] != 32'hFFFF_FFFF || case_words[8 * case_count + 7] != 32'hFFFF_FFFF) begin
      fail($sformatf("case index in %s has no end marker", folder));
      return 0;
    end
    for (int c = 0; c < case_count; c++) begin
      if (cases[c].kind > 1 || cases[c].in_length > FrameBytesMax
          || cases[c].in_offset + cases[c].in_length > CaseBytesMax
          || (cases[c].out_length != Unchecked
              && (cases[c].out_length > FrameBytesMax
                  || cases[c].out_offset + cases[c].out_length > CaseBytesMax))) begin
        fail($sformatf("case %0d has fields out of range", cases[c].number));
        return 0;
      end
    end
    return case_count;
  endfunction

  function automatic int select_cases(int group_mask, int kind_mask, ref int list [$]);
    list.delete();
    for (int c = 0; c < case_count; c++)
      if ((cases[c].groups & group_mask) != 0 && kind_mask[cases[c].kind])
        list.push_back(c);
    return list.size();
  endfunction

  function automatic string class_name(int index);
    case (index)
      0: return "random";
      1: return "text";
      2: return "dense_14_20";
      3: return "dense_long";
      4: return "exact_6";
      5: return "dense_7_13";
      6: return "exact_14";
      7: return "long_near_far";
      8: return "end_before_candidate";
      9: return "lane_aligned";
      10: return "repeated_byte";
      default: return $sformatf("class_%0d", index);
    endcase
  endfunction

  // Class of a case: -1 for none, -2 for more than one class or a class bit that has no name
  function automatic int page_class(int c);
    int found;
    found = -1;
    for (int bit_index = GroupClassFirst; bit_index < 32; bit_index++)
      if (cases[c].groups[bit_index]) begin
        if (bit_index >= GroupClassFirst + ClassCount || found != -1)
          return -2;
        found = bit_index - GroupClassFirst;
      end
    return found;
  endfunction

  function automatic void check_classes();
    for (int c = 0; c < case_count; c++)
      if (page_class(c) == -2)
        fail($sformatf("case %0d has class bits %h: two classes, or one the bench has no name for",
                       cases[c].number, cases[c].groups >> GroupClassFirst));
  endfunction

  // Good compression pages of one class
  function automatic int class_pages(int index, ref int list [$]);
    list.delete();
    for (int c = 0; c < case_count; c++)
      if (page_class(c) == index && cases[c].kind == 0 && cases[c].status == StatusOk)
        list.push_back(c);
    if (list.size() == 0)
      fail($sformatf("no compression page in class %s", class_name(index)));
    return list.size();
  endfunction

  // Rate of every class from the cycles that each of its pages took, one RATE line a class. The scale is
  // the number of slices at work side by side. Returns the lowest class rate.
  function automatic real class_rates(int case_of [$], longint cycles_of [$], int scale);
    longint cycles [ClassCount];
    int pages [ClassCount];
    int index;
    real rate;
    real lowest;

    for (int k = 0; k < ClassCount; k++) begin
      cycles[k] = 0;
      pages[k] = 0;
    end
    foreach (case_of[i]) begin
      index = page_class(case_of[i]);
      if (index < 0)
        continue;
      cycles[index] += cycles_of[i];
      pages[index]++;
    end

    lowest = -1.0;
    for (int k = 0; k < ClassCount; k++) begin
      if (pages[k] == 0 || cycles[k] <= 0) begin
        fail($sformatf("no page of class %s was timed", class_name(k)));
        continue;
      end
      rate = real'(scale) * real'(PageBytes) * real'(pages[k]) / real'(cycles[k]);
      $display("RATE class=%s bytes_per_cycle=%0.3f pages=%0d", class_name(k), rate, pages[k]);
      if (lowest < 0.0 || rate < lowest)
        lowest = rate;
    end
    return lowest < 0.0 ? 0.0 : lowest;
  endfunction

  // Plain LZ77 decoding of [MS-XCA] section 2.4, bounded to one page. A frame ends where a flag word or a
  // token would start and no byte is left. The first fault sets the status, and within a token a missing
  // byte or a bad length form comes before the offset, which comes before the overrun. The output then
  // holds the bytes of every token before the failing one.
  function automatic int decode(int frame_length, output int page_length);
    int in_position;
    int out_position;
    logic [31:0] flags;
    int flags_left;
    int nibble_position;
    int offset;
    int length;
    logic [15:0] word;

    in_position = 0;
    out_position = 0;
    flags = '0;
    flags_left = 0;
    nibble_position = -1;
    page_length = 0;

    forever begin
      if (flags_left == 0) begin
        if (in_position == frame_length)
          break;
        if (frame_length - in_position < 4)
          return StatusTruncated;
        flags = {decode_in[in_position + 3], decode_in[in_position + 2],
                 decode_in[in_position + 1], decode_in[in_position]};
        in_position += 4;
        flags_left = 32;
      end
      if (in_position == frame_length)
        break;
      flags_left--;

      // Literal
      if (!flags[flags_left]) begin
        if (out_position == PageBytes)
          return StatusOverrun;
        decode_out[out_position] = decode_in[in_position];
        in_position++;
        out_position++;
        page_length = out_position;
        continue;
      end

      // Match word: offset in the upper 13 bits, length in the lower 3
      if (frame_length - in_position < 2)
        return StatusTruncated;
      word = {decode_in[in_position + 1], decode_in[in_position]};
      in_position += 2;
      offset = int'(word[15:3]) + 1;
      length = int'(word[2:0]);

      if (length == 7) begin
        if (nibble_position < 0) begin
          if (in_position == frame_length)
            return StatusTruncated;
          length = int'(decode_in[in_position][3:0]);
          nibble_position = in_position;
          in_position++;
        end else begin
          length = int'(decode_in[nibble_position][7:4]);
          nibble_position = -1;
        end
        if (length == 15) begin
          if (in_position == frame_length)
            return StatusTruncated;
          length = int'(decode_in[in_position]);
          in_position++;
          if (length == 255) begin
            if (frame_length - in_position < 2)
              return StatusTruncated;
            length = int'({decode_in[in_position + 1], decode_in[in_position]});
            in_position += 2;

            // Zero selects the 32-bit form, which no page needs
            if (length < 22)
              return StatusLength;
            length -= 22;
          end
          length += 15;
        end
        length += 7;
      end
      length += 3;

      if (offset > out_position)
        return StatusOffset;
      if (out_position + length > PageBytes)
        return StatusOverrun;
      for (int k = 0; k < length; k++) begin
        decode_out[out_position] = decode_out[out_position - offset];
        out_position++;
      end
      page_length = out_position;
    end

    if (out_position != PageBytes)
      return StatusTruncated;
    return StatusOk;
  endfunction

  // Drawn pages. A page is drawn as tokens, coded as [MS-XCA] section 2.3.4 codes them and added as a
  // decompression case whose expected output the bench decoder gives. The page itself is then added as a
  // compression case, checked by decoding the compressed output (the exact bytes are the model's).
  int unsigned draw_state;

  function automatic int draw_below(int limit);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    if (limit <= 1)
      return 0;
    return int'(draw_state % limit);
  endfunction

  // Offsets come from 1 to near_max, or from 24 to far_max in far_pct of the matches. Lengths are 3 to 14,
  // or up to 300 in long_pct of them. Literals come from an alphabet of alphabet symbols.
  function automatic int draw_page(int unsigned seed, int match_pct, int near_max, int far_max, int far_pct,
                                   int long_pct, int alphabet);
    int frame_start;
    int flag_at;
    int flag_count;
    logic [31:0] flags;
    int nibble_at;
    int position;
    int out_length;
    int status;
    int length;
    int offset;
    int code;
    int d;
    int c;
    int tokens;

    draw_state = seed | 1;
    tokens = 0;
    frame_start = drawn_offset;
    position = frame_start + 4;
    flag_at = frame_start;
    flag_count = 0;
    flags = '0;
    nibble_at = -1;
    out_length = 0;

    while (out_length < PageBytes) begin
      length = 0;
      if (out_length > 0 && PageBytes - out_length >= 3 && draw_below(100) < match_pct) begin
        if (draw_below(100) < far_pct && out_length >= 24)
          offset = 24 + draw_below((out_length < far_max ? out_length : far_max) - 23);
        else
          offset = 1 + draw_below(out_length < near_max ? out_length : near_max);
        length = (draw_below(100) < long_pct) ? 10 + draw_below(291) : 3 + draw_below(12);
        if (length > PageBytes - out_length)
          length = PageBytes - out_length;
      end

      if (length == 0) begin
        case_bytes[position] = 8'(draw_below(alphabet));
        position++;
        out_length++;
      end else begin
        code = length - 3;
        case_bytes[position] = 8'(((offset - 1) << 3) | (code < 7 ? code : 7));
        case_bytes[position + 1] = 8'((offset - 1) >> 5);
        position += 2;
        if (code >= 7) begin
          code -= 7;
          if (nibble_at < 0) begin
            nibble_at = position;
            case_bytes[position] = 8'(code < 15 ? code : 15);
            position++;
          end else begin
            case_bytes[nibble_at] = case_bytes[nibble_at] | 8'((code < 15 ? code : 15) << 4);
            nibble_at = -1;
          end
          if (code >= 15) begin
            code -= 15;
            case_bytes[position] = 8'(code < 255 ? code : 255);
            position++;
            if (code >= 255) begin
              case_bytes[position] = 8'(length - 3);
              case_bytes[position + 1] = 8'((length - 3) >> 8);
              position += 2;
            end
          end
        end
        out_length += length;
      end

      flags = {flags[30:0], length != 0};
      flag_count++;
      tokens++;
      if (flag_count == 32) begin
        {case_bytes[flag_at + 3], case_bytes[flag_at + 2], case_bytes[flag_at + 1], case_bytes[flag_at]} = flags;
        flag_at = position;
        position += 4;
        flag_count = 0;
      end
    end
    flags = (flags << (32 - flag_count)) | ((32'd1 << (32 - flag_count)) - 1);
    {case_bytes[flag_at + 3], case_bytes[flag_at + 2], case_bytes[flag_at + 1], case_bytes[flag_at]} = flags;

    // Expected page from the bench decoder, written behind the frame
    for (int i = frame_start; i < position; i++)
      decode_in[i - frame_start] = case_bytes[i];
    status = decode(position - frame_start, length);
    if (status != StatusOk || length != PageBytes) begin
      fail($sformatf("drawn page %0d does not decode (%s)", seed, status_name(status)));
      return -1;
    end
    for (int i = 0; i < PageBytes; i++)
      case_bytes[position + i] = decode_out[i];
    drawn_offset = position + PageBytes;

    d = add_case(1, frame_start, position - frame_start, position, PageBytes);
    cases[d].tokens = tokens;
    c = add_case(0, position, PageBytes, 0, Unchecked);
    cases[c].tokens = tokens;
    return d;
  endfunction

  // A page of random bytes where every 64-byte block repeats 20 of its bytes 33 bytes later. The source
  // starts at byte 7 of the block and its byte 13 has bit 5 set, so every match starts its early extension
  // in the middle of a page-buffer word and compares across two banks.
  function automatic int draw_copy_page(int unsigned seed);
    int page;
    page = drawn_offset;
    draw_state = seed | 1;
    for (int i = 0; i < PageBytes; i++)
      case_bytes[page + i] = 8'(draw_below(256));
    for (int block = 0; block < PageBytes; block += 64) begin
      case_bytes[page + block + 20] = case_bytes[page + block + 20] | 8'h20;
      for (int i = 0; i < 20; i++)
        case_bytes[page + block + 40 + i] = case_bytes[page + block + 7 + i];
    end
    drawn_offset = page + PageBytes;
    return add_case(0, page, PageBytes, 0, Unchecked);
  endfunction

  function automatic int add_case(int kind, int in_offset, int in_length, int out_offset, int out_length);
    int c;
    c = case_count;
    cases[c].number = 1000 + c;
    cases[c].status = StatusOk;
    cases[c].kind = kind;
    cases[c].in_offset = in_offset;
    cases[c].in_length = in_length;
    cases[c].out_offset = out_offset;
    cases[c].out_length = out_length;
    cases[c].groups = 1 << GroupDrawn;
    cases[c].tokens = 0;
    case_count++;
    return c;
  endfunction

  // Bench decoder against a decompression case's expected bytes and status
  function automatic void check_decoder(int c);
    int status;
    int length;
    int mismatch;

    for (int i = 0; i < cases[c].in_length; i++)
      decode_in[i] = case_bytes[cases[c].in_offset + i];
    status = decode(cases[c].in_length, length);
    if (status != cases[c].status) begin
      fail($sformatf("bench decoder gives %s on case %0d, the case expects %s",
                     status_name(status), cases[c].number, status_name(cases[c].status)));
      return;
    end
    if (cases[c].out_length == Unchecked)
      return;
    if (length != cases[c].out_length) begin
      fail($sformatf("bench decoder gives %0d bytes on case %0d, the case expects %0d",
                     length, cases[c].number, cases[c].out_length));
      return;
    end
    mismatch = -1;
    for (int i = 0; i < length && mismatch < 0; i++)
      if (decode_out[i] !== case_bytes[cases[c].out_offset + i])
        mismatch = i;
    if (mismatch >= 0)
      fail($sformatf("bench decoder differs from case %0d at byte %0d", cases[c].number, mismatch));
  endfunction

  // Output of a job against its case. A compressed page must equal the reference
  // bytes and must also decode, with our own decoder, back to the input page. A page
  // without reference bytes must compress to the same bytes every time it runs.
  function automatic void check_result(int tag, int c, int length, int status, string job);
    int mismatch;
    int decoded_status;
    int decoded_length;
    byte_queue_t output_bytes;

    if (status != cases[c].status)
      fail($sformatf("%s case %0d: status %s, expected %s", job, cases[c].number,
                     status_name(status), status_name(cases[c].status)));
    if (cases[c].out_length != Unchecked) begin
      if (length != cases[c].out_length)
        fail($sformatf("%s case %0d: %0d output bytes, expected %0d", job, cases[c].number,
                       length, cases[c].out_length));
      mismatch = -1;
      for (int i = 0; i < length && i < cases[c].out_length && mismatch < 0; i++)
        if (result[tag][i] !== case_bytes[cases[c].out_offset + i])
          mismatch = i;
      if (mismatch >= 0)
        fail($sformatf("%s case %0d: output byte %0d is %02x, expected %02x", job, cases[c].number,
                       mismatch, result[tag][mismatch], case_bytes[cases[c].out_offset + mismatch]));
    end

    if (cases[c].kind == 0 && cases[c].status == StatusOk) begin
      for (int i = 0; i < length && i < FrameBytesMax; i++)
        decode_in[i] = result[tag][i];
      decoded_status = decode(length, decoded_length);
      if (decoded_status != StatusOk)
        fail($sformatf("%s case %0d: compressed output does not decode (%s after %0d bytes)", job,
                       cases[c].number, status_name(decoded_status), decoded_length));
      else begin
        mismatch = -1;
        for (int i = 0; i < PageBytes && mismatch < 0; i++)
          if (decode_out[i] !== case_bytes[cases[c].in_offset + i])
            mismatch = i;
        if (mismatch >= 0)
          fail($sformatf("%s case %0d: compressed output decodes to a different page at byte %0d", job,
                         cases[c].number, mismatch));
      end

      if (cases[c].out_length == Unchecked && first_output.exists(c)) begin
        mismatch = -1;
        for (int i = 0; i < length && i < first_output[c].size() && mismatch < 0; i++)
          if (result[tag][i] !== first_output[c][i])
            mismatch = i;
        if (length != first_output[c].size())
          fail($sformatf("%s case %0d: %0d compressed bytes, %0d the first time", job, cases[c].number,
                         length, first_output[c].size()));
        else if (mismatch >= 0)
          fail($sformatf("%s case %0d: compressed byte %0d differs from the first time", job,
                         cases[c].number, mismatch));
      end else if (cases[c].out_length == Unchecked) begin
        output_bytes = {};
        for (int i = 0; i < length && i < FrameBytesMax; i++)
          output_bytes.push_back(result[tag][i]);
        first_output[c] = output_bytes;
      end
    end
  endfunction

endpackage
