// ============================================================================
// cmp_model_pkg.sv  Reference model of the record and read formats
// ============================================================================

package cmp_model_pkg;

  import cmp_pkg::*;

  typedef struct packed {
    logic          raw;
    logic [8:0]    length;
    logic [2:0]    beats;
    logic [3:0]    mask;
    logic [2047:0] bytes;
    logic [127:0]  bases;
    logic [255:0]  codes;
  } cmp_record_t;

  // ==========================================================================
  // Word classes
  // ==========================================================================

  function automatic logic [1:0] cmp_word_class(input logic [31:0] word, input logic [31:0] base);
    logic signed [31:0] delta;
    delta = signed'(word - base);
    if (delta == 0) begin
      return CLASS_ZERO;
    end
    if (delta >= -128 && delta <= 127) begin
      return CLASS_BYTE;
    end
    if (delta >= -32768 && delta <= 32767) begin
      return CLASS_HALF;
    end
    return CLASS_RAW;
  endfunction

  function automatic int cmp_class_width(input logic [1:0] word_class);
    case (word_class)
      CLASS_ZERO: return 0;
      CLASS_BYTE: return 1;
      CLASS_HALF: return 2;
      default:    return 4;
    endcase
  endfunction

  // ==========================================================================
  // Compression
  // ==========================================================================

  // The larger functions carry no_inline_task. Verilator otherwise inlines them at every call, and a
  // bench that calls them from many places grows to a C++ file that takes hours to compile.
  function automatic cmp_record_t cmp_raw_record(input logic [2047:0] sb_words, input logic [3:0] mask);
    /*verilator no_inline_task*/
    cmp_record_t record;
    int          beat;
    record        = '0;
    record.raw    = 1'b1;
    record.mask   = mask;
    record.codes  = {64{CODE_RAW}};
    beat          = 0;
    for (int line = 0; line < 4; line++) begin
      if (mask[line]) begin
        record.bytes[512*beat +: 512] = sb_words[512*line +: 512];
        beat++;
      end
    end
    record.beats  = 3'(beat);
    record.length = 9'(64 * beat);
    return record;
  endfunction

  function automatic cmp_record_t cmp_compress(input logic [2047:0] sb_words, input logic [3:0] mask,
                                               input logic force_raw);
    /*verilator no_inline_task*/
    cmp_record_t     record;
    logic [31:0]     words [64];
    logic [63:0]     covered;
    logic [31:0]     bases [4];
    int              base_count;
    logic [2431:0]   stream;
    int              position;
    record = '0;

    if (force_raw || mask != 4'hF) begin
      return cmp_raw_record(sb_words, mask);
    end

    for (int i = 0; i < 64; i++) begin
      words[i] = sb_words[32*i +: 32];
    end

    // Greedy base picks
    covered    = '0;
    base_count = 0;
    for (int pick = 0; pick < BASES; pick++) begin
      int best_coverage;
      int best_candidate;
      bases[pick]    = '0;
      best_coverage  = 0;
      best_candidate = 0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        int coverage;
        coverage = 0;
        for (int i = 0; i < 64; i++) begin
          if (!covered[i] && cmp_word_class(words[i], words[candidate]) != CLASS_RAW) begin
            coverage++;
          end
        end
        if (coverage > best_coverage) begin
          best_coverage  = coverage;
          best_candidate = candidate;
        end
      end
      if (best_coverage != 0) begin
        bases[pick] = words[best_candidate];
        base_count++;
        for (int i = 0; i < 64; i++) begin
          if (cmp_word_class(words[i], bases[pick]) != CLASS_RAW) begin
            covered[i] = 1'b1;
          end
        end
      end else begin
        break;
      end
    end
    for (int j = base_count; j < BASES; j++) begin
      bases[j] = '0;
    end

    // Header
    stream   = '0;
    for (int j = 0; j < BASES; j++) begin
      stream[32*j +: 32] = bases[j];
      record.bases[32*j +: 32] = bases[j];
    end
    position = HEADER_BYTES;

    // Codes and deltas
    for (int i = 0; i < 64; i++) begin
      logic [1:0]  best_class;
      logic [1:0]  best_base;
      logic [3:0]  code;
      logic [31:0] delta;
      best_class = CLASS_RAW;
      best_base  = 2'd0;
      for (int j = 0; j < base_count; j++) begin
        logic [1:0] word_class;
        word_class = cmp_word_class(words[i], bases[j]);
        if (word_class < best_class) begin
          best_class = word_class;
          best_base  = 2'(j);
        end
      end
      code  = (best_class == CLASS_RAW) ? CODE_RAW : {best_base, best_class};
      delta = (best_class == CLASS_RAW) ? words[i] : words[i] - bases[best_base];
      record.codes[4*i +: 4]    = code;
      stream[128 + 4*i +: 4]    = code;
      for (int k = 0; k < cmp_class_width(best_class); k++) begin
        stream[8*position +: 8] = delta[8*k +: 8];
        position++;
      end
    end

    // Raw when the record does not fit four beats
    if (position > MAX_RECORD_BYTES) begin
      return cmp_raw_record(sb_words, mask);
    end

    record.raw    = 1'b0;
    record.mask   = mask;
    record.length = 9'(position);
    record.beats  = 3'((position + 63) / 64);
    record.bytes  = stream[2047:0];
    return record;
  endfunction

  // ==========================================================================
  // Record beats
  // ==========================================================================

  function automatic logic [511:0] cmp_beat_data(input cmp_record_t record, input int beat);
    return record.bytes[512*beat +: 512];
  endfunction

  function automatic logic [6:0] cmp_beat_bytes(input cmp_record_t record, input int beat);
    int remaining;
    if (record.raw) begin
      return 7'd64;
    end
    remaining = int'(record.length) - 64 * beat;
    return (remaining >= 64) ? 7'd64 : 7'(remaining);
  endfunction

  function automatic logic [1:0] cmp_beat_index(input cmp_record_t record, input int beat);
    int count;
    if (!record.raw) begin
      return 2'(beat);
    end
    count = 0;
    for (int line = 0; line < 4; line++) begin
      if (record.mask[line]) begin
        if (count == beat) begin
          return 2'(line);
        end
        count++;
      end
    end
    return 2'd0;
  endfunction

  function automatic int cmp_size_class(input cmp_record_t record);
    if (!record.raw) begin
      return int'(record.beats) - 1;
    end
    return (record.mask == 4'hF) ? 4 : 5;
  endfunction

  // ==========================================================================
  // Read beats and decoding
  // ==========================================================================

  function automatic logic [703:0] cmp_read_beat(input cmp_record_t record, input int line);
    /*verilator no_inline_task*/
    logic [703:0] read_beat;
    int           source;
    int           target;
    read_beat = '0;

    // Raw line as 16 verbatim words
    if (record.raw) begin
      for (int beat = 0; beat < int'(record.beats); beat++) begin
        if (int'(cmp_beat_index(record, beat)) == line) begin
          read_beat[191:128] = {16{CODE_RAW}};
          read_beat[703:192] = record.bytes[512*beat +: 512];
        end
      end
      return read_beat;
    end

    // Skip the deltas of earlier lines
    read_beat[127:0]   = record.bases;
    read_beat[191:128] = record.codes[64*line +: 64];
    source = HEADER_BYTES;
    for (int i = 0; i < 16 * line; i++) begin
      source += cmp_class_width(record.codes[4*i +: 2]);
    end

    target = 24;
    for (int i = 16 * line; i < 16 * line + 16; i++) begin
      for (int k = 0; k < cmp_class_width(record.codes[4*i +: 2]); k++) begin
        read_beat[8*target +: 8] = record.bytes[8*source +: 8];
        source++;
        target++;
      end
    end
    return read_beat;
  endfunction

  function automatic logic [511:0] cmp_decode(input logic [703:0] read_beat);
    /*verilator no_inline_task*/
    logic [511:0] line_data;
    int           position;
    position = 24;
    for (int i = 0; i < 16; i++) begin
      logic [3:0]  code;
      logic [31:0] base;
      logic [31:0] delta;
      code  = read_beat[128 + 4*i +: 4];
      base  = read_beat[32*code[3:2] +: 32];
      delta = '0;
      for (int k = 0; k < cmp_class_width(code[1:0]); k++) begin
        delta[8*k +: 8] = read_beat[8*position +: 8];
        position++;
      end
      case (code[1:0])
        CLASS_ZERO: line_data[32*i +: 32] = base;
        CLASS_BYTE: line_data[32*i +: 32] = base + {{24{delta[7]}}, delta[7:0]};
        CLASS_HALF: line_data[32*i +: 32] = base + {{16{delta[15]}}, delta[15:0]};
        default:    line_data[32*i +: 32] = delta;
      endcase
    end
    return line_data;
  endfunction

endpackage
