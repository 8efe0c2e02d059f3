// ============================================================================
// sce_ref_pkg.sv
// Reference encoder and stimulus for the testbench
// ============================================================================

package sce_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int          ROWS         = 256;
  localparam int          BEAT_BYTES   = 8;
  localparam int          LINE_BYTES   = 16;
  localparam int          MAX_SYMBOL   = 8;
  localparam int          SYMBOL_LIMIT = 255;
  localparam int          ESCAPE_CODE  = 255;
  localparam logic [31:0] LAST_FLAG    = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Table row fields
  // ---------------------------------------------------------------------------
  localparam int ROW1_CODE_LSB  = 0;
  localparam int ROW1_VALID     = 8;
  localparam int ROW2_BYTE_LSB  = 9;
  localparam int ROW2_CODE_LSB  = 17;
  localparam int ROW2_VALID     = 25;
  localparam int ROW4_BYTES_LSB = 26;
  localparam int ROW4_CODE_LSB  = 50;
  localparam int ROW4_LONG      = 58;
  localparam int ROW4_VALID     = 59;
  localparam int ROW8_BYTES_LSB = 60;
  localparam int ROW8_CODE_LSB  = 116;
  localparam int ROW8_LEN_LSB   = 124;
  localparam int ROW8_VALID     = 126;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef byte unsigned byte_queue_t[$];

  // Field order follows the case files: last, keep, data
  typedef struct packed {
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } line_t;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Own generator, so that every simulator gives a run the same stimulus
  class sce_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int count);
      if (count <= 1) begin
        return 0;
      end
      return int'(next() % count);
    endfunction

    function int range(int lowest, int highest);
      return lowest + below(highest - lowest + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Symbol table
  // ---------------------------------------------------------------------------
  class sce_table;
    logic [127:0] rows [ROWS];
    int           symbols;
    bit           code_used [256];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (rows[index]) begin
        rows[index] = '0;
      end
      foreach (code_used[index]) begin
        code_used[index] = 1'b0;
      end
      symbols = 0;
    endfunction

    function void copy_from(sce_table other);
      foreach (rows[index]) begin
        rows[index] = other.rows[index];
      end
      foreach (code_used[index]) begin
        code_used[index] = other.code_used[index];
      end
      symbols = other.symbols;
    endfunction

    function void clear_row(int leading);
      logic [127:0] row;
      row = rows[leading];
      if (row[ROW1_VALID]) begin
        code_used[row[ROW1_CODE_LSB +: 8]] = 1'b0;
        symbols--;
      end
      if (row[ROW2_VALID]) begin
        code_used[row[ROW2_CODE_LSB +: 8]] = 1'b0;
        symbols--;
      end
      if (row[ROW4_VALID]) begin
        code_used[row[ROW4_CODE_LSB +: 8]] = 1'b0;
        symbols--;
      end
      if (row[ROW8_VALID]) begin
        code_used[row[ROW8_CODE_LSB +: 8]] = 1'b0;
        symbols--;
      end
      rows[leading] = '0;
    endfunction

    function int free_code(int start);
      for (int step = 0; step < ESCAPE_CODE; step++) begin
        if (!code_used[(start + step) % ESCAPE_CODE]) begin
          return (start + step) % ESCAPE_CODE;
        end
      end
      return -1;
    endfunction

    // Rows from a file or the device, codes untracked
    function void set_row(int index, logic [127:0] row);
      rows[index] = row;
    endfunction

    static function int length_class(int length);
      if (length <= 1) begin
        return 0;
      end
      if (length == 2) begin
        return 1;
      end
      if (length <= 4) begin
        return 2;
      end
      return 3;
    endfunction

    function bit slot_valid(int leading, int class_index);
      case (class_index)
        0:       return rows[leading][ROW1_VALID];
        1:       return rows[leading][ROW2_VALID];
        2:       return rows[leading][ROW4_VALID];
        default: return rows[leading][ROW8_VALID];
      endcase
    endfunction

    function bit fits(byte_queue_t symbol);
      if (symbol.size() < 1 || symbol.size() > MAX_SYMBOL) begin
        return 1'b0;
      end
      if (symbols >= SYMBOL_LIMIT) begin
        return 1'b0;
      end
      return !slot_valid(symbol[0], length_class(symbol.size()));
    endfunction

    // Unused tail bytes take the junk
    function void add(byte_queue_t symbol, int code, logic [63:0] junk);
      int           leading;
      int           length;
      logic [55:0]  tail;
      leading = symbol[0];
      length  = symbol.size();
      tail    = junk[55:0];
      for (int index = 1; index < length; index++) begin
        tail[8 * (index - 1) +: 8] = symbol[index];
      end
      case (length_class(length))
        0: begin
          rows[leading][ROW1_CODE_LSB +: 8] = code[7:0];
          rows[leading][ROW1_VALID]         = 1'b1;
        end
        1: begin
          rows[leading][ROW2_BYTE_LSB +: 8] = tail[7:0];
          rows[leading][ROW2_CODE_LSB +: 8] = code[7:0];
          rows[leading][ROW2_VALID]         = 1'b1;
        end
        2: begin
          rows[leading][ROW4_BYTES_LSB +: 24] = tail[23:0];
          rows[leading][ROW4_CODE_LSB +: 8]   = code[7:0];
          rows[leading][ROW4_LONG]            = (length == 4);
          rows[leading][ROW4_VALID]           = 1'b1;
        end
        default: begin
          rows[leading][ROW8_BYTES_LSB +: 56] = tail;
          rows[leading][ROW8_CODE_LSB +: 8]   = code[7:0];
          rows[leading][ROW8_LEN_LSB +: 2]    = 2'(length - 5);
          rows[leading][ROW8_VALID]           = 1'b1;
        end
      endcase
      code_used[code] = 1'b1;
      symbols++;
    endfunction

    function void add_text(string text, int code);
      byte_queue_t symbol;
      for (int index = 0; index < text.len(); index++) begin
        symbol.push_back(text[index]);
      end
      add(symbol, code, 64'd0);
    endfunction

    // Random bits in the fields of absent symbols
    function void scramble_unused(sce_random random);
      for (int leading = 0; leading < ROWS; leading++) begin
        logic [127:0] junk;
        junk = {random.word64(), random.word64()};
        if (!rows[leading][ROW1_VALID]) begin
          rows[leading][7:0] = junk[7:0];
        end
        if (!rows[leading][ROW2_VALID]) begin
          rows[leading][24:9] = junk[24:9];
        end
        if (!rows[leading][ROW4_VALID]) begin
          rows[leading][58:26] = junk[58:26];
        end
        if (!rows[leading][ROW8_VALID]) begin
          rows[leading][125:60] = junk[125:60];
        end
      end
    endfunction

    // Longest match, length 0 for an escape
    function void match(const ref byte_queue_t data, input int position, input int stop,
                        output int length, output int code);
      logic [127:0] row;
      int           room;
      int           size;
      row    = rows[data[position]];
      room   = stop - position;
      length = 0;
      code   = 0;

      // one byte
      if (row[ROW1_VALID]) begin
        length = 1;
        code   = int'(row[ROW1_CODE_LSB +: 8]);
      end

      // two bytes
      if (row[ROW2_VALID] && room >= 2) begin
        if (data[position + 1] == row[ROW2_BYTE_LSB +: 8]) begin
          length = 2;
          code   = int'(row[ROW2_CODE_LSB +: 8]);
        end
      end

      // three or four bytes
      if (row[ROW4_VALID]) begin
        size = row[ROW4_LONG] ? 4 : 3;
        if (room >= size && tail_equal(data, position, {32'd0, row[ROW4_BYTES_LSB +: 24]}, size)) begin
          length = size;
          code   = int'(row[ROW4_CODE_LSB +: 8]);
        end
      end

      // five to eight bytes
      if (row[ROW8_VALID]) begin
        size = 5 + int'(row[ROW8_LEN_LSB +: 2]);
        if (room >= size && tail_equal(data, position, row[ROW8_BYTES_LSB +: 56], size)) begin
          length = size;
          code   = int'(row[ROW8_CODE_LSB +: 8]);
        end
      end
    endfunction

    static function bit tail_equal(const ref byte_queue_t data, input int position,
                                   input logic [55:0] tail, input int size);
      for (int index = 1; index < size; index++) begin
        if (data[position + index] != tail[8 * (index - 1) +: 8]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One column and its expected output
  // ---------------------------------------------------------------------------
  class sce_column;
    byte_queue_t payload;
    int          lengths [$];
    bit          unmarked;        // last length sent without its last flag
    byte_queue_t codes;
    int          code_window [$]; // window of each code byte's symbol
    int          compressed [$];

    function void add_string(byte_queue_t text);
      foreach (text[index]) begin
        payload.push_back(text[index]);
      end
      lengths.push_back(text.size());
    endfunction

    function void add_empty(int count);
      repeat (count) begin
        lengths.push_back(0);
      end
    endfunction

    function int beat_count();
      return (payload.size() == 0) ? 1 : (payload.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function int string_count();
      return lengths.size();
    endfunction

    // Encoding rule, string by string
    function void encode(sce_table code_table);
      int start;
      int position;
      int stop;
      int count;
      int length;
      int code;
      codes.delete();
      code_window.delete();
      compressed.delete();
      start = 0;
      foreach (lengths[index]) begin
        position = start;
        stop     = start + lengths[index];
        if (stop > payload.size()) begin
          stop = payload.size();
        end
        count = 0;
        while (position < stop) begin
          code_table.match(payload, position, stop, length, code);
          if (length == 0) begin
            codes.push_back(8'(ESCAPE_CODE));
            codes.push_back(payload[position]);
            code_window.push_back(position / BEAT_BYTES);
            code_window.push_back(position / BEAT_BYTES);
            count    += 2;
            position += 1;
          end else begin
            codes.push_back(8'(code));
            code_window.push_back(position / BEAT_BYTES);
            count    += 1;
            position += length;
          end
        end
        compressed.push_back(count);
        start += lengths[index];
      end
    endfunction

    // Lanes above tkeep carry random bytes
    function void make_beats(sce_random random, ref beat_t beats [$]);
      int    count;
      beat_t beat;
      count = beat_count();
      for (int index = 0; index < count; index++) begin
        beat.data = random.word64();
        beat.keep = '0;
        beat.last = (index == count - 1);
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          if (index * BEAT_BYTES + lane < payload.size()) begin
            beat.data[8 * lane +: 8] = payload[index * BEAT_BYTES + lane];
            beat.keep[lane]          = 1'b1;
          end
        end
        beats.push_back(beat);
      end
    endfunction

    function void make_lengths(ref logic [31:0] words [$]);
      foreach (lengths[index]) begin
        logic [31:0] word;
        word = 32'(lengths[index]);
        if (index == lengths.size() - 1 && !unmarked) begin
          word = word | LAST_FLAG;
        end
        words.push_back(word);
      end
    endfunction

    function void expected_lengths(ref logic [31:0] words [$]);
      foreach (compressed[index]) begin
        logic [31:0] word;
        word = 32'(compressed[index]);
        if (index == compressed.size() - 1) begin
          word = word | LAST_FLAG;
        end
        words.push_back(word);
      end
    endfunction

    // Lines and the windows that complete them
    function void expected_lines(ref line_t lines [$], ref int windows [$]);
      int    count;
      int    final_byte;
      line_t line;
      count = (codes.size() == 0) ? 1 : (codes.size() + LINE_BYTES - 1) / LINE_BYTES;
      for (int index = 0; index < count; index++) begin
        line.data = '0;
        line.keep = '0;
        line.last = (index == count - 1);
        for (int lane = 0; lane < LINE_BYTES; lane++) begin
          if (index * LINE_BYTES + lane < codes.size()) begin
            line.data[8 * lane +: 8] = codes[index * LINE_BYTES + lane];
            line.keep[lane]          = 1'b1;
          end
        end
        lines.push_back(line);
        if (codes.size() == 0) begin
          windows.push_back(beat_count() - 1);
        end else begin
          final_byte = index * LINE_BYTES + LINE_BYTES - 1;
          if (final_byte >= codes.size()) begin
            final_byte = codes.size() - 1;
          end
          windows.push_back(code_window[final_byte]);
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Text
  // ---------------------------------------------------------------------------
  function automatic byte_queue_t text_of(string text);
    byte_queue_t bytes;
    for (int index = 0; index < text.len(); index++) begin
      bytes.push_back(text[index]);
    end
    return bytes;
  endfunction

  // Column-like text from words, numbers and separators
  function automatic byte_queue_t word_text(sce_random random, int length);
    string       words [] = '{
      "select", "insert", "region", "country", "city", "postal", "phone", "email",
      "quantity", "amount", "price", "discount", "supplier", "nation", "market",
      "segment", "building", "machinery", "household", "automobile", "furniture",
      "urgent", "high", "low", "medium", "not specified", "returned", "shipped",
      "packed", "carefully", "quickly", "blithely", "deposits", "requests",
      "accounts", "instructions", "http://", "mailto:", ".net", ".edu", "paris",
      "tokyo", "lisbon", "vienna", "cairo", "lima", "true", "false", "null"};
    string       separators [] = '{" ", " ", " ", "-", "|", ":", "/", ", "};
    byte_queue_t bytes;
    string       part;
    while (bytes.size() < length) begin
      if (random.chance(15)) begin
        part = $sformatf("%0d", random.below(100000));
      end else begin
        part = words[random.below(words.size())];
        if (random.chance(15)) begin
          part = part.toupper();
        end
      end
      part = {part, separators[random.below(separators.size())]};
      for (int index = 0; index < part.len() && bytes.size() < length; index++) begin
        bytes.push_back(part[index]);
      end
    end

    // bytes that no symbol covers
    foreach (bytes[index]) begin
      if (random.chance(2)) begin
        bytes[index] = 8'(random.below(256));
      end
    end
    return bytes;
  endfunction

  function automatic byte_queue_t random_text(sce_random random, int length, string alphabet);
    byte_queue_t bytes;
    repeat (length) begin
      if (alphabet.len() == 0) begin
        bytes.push_back(8'(random.below(256)));
      end else begin
        bytes.push_back(alphabet[random.below(alphabet.len())]);
      end
    end
    return bytes;
  endfunction

  // Bytes outside the given set
  function automatic byte_queue_t escape_text(sce_random random, int length, sce_table code_table);
    byte_queue_t bytes;
    int          value;
    repeat (length) begin
      do begin
        value = random.below(256);
      end while (code_table.rows[value][ROW1_VALID] || code_table.rows[value][ROW2_VALID] ||
                 code_table.rows[value][ROW4_VALID] || code_table.rows[value][ROW8_VALID]);
      bytes.push_back(8'(value));
    end
    return bytes;
  endfunction

  // ---------------------------------------------------------------------------
  // Table builder
  // ---------------------------------------------------------------------------
  // Substrings of the sample, mostly long ones
  function automatic void build_table(sce_table code_table, sce_random random, byte_queue_t sample,
                                      int attempts);
    int          order [255];
    int          next_code;
    int          start;
    int          length;
    int          pick;
    byte_queue_t symbol;
    foreach (order[index]) begin
      order[index] = index;
    end
    for (int index = 254; index > 0; index--) begin
      int other;
      int value;
      other        = random.below(index + 1);
      value        = order[index];
      order[index] = order[other];
      order[other] = value;
    end
    code_table.clear();
    next_code = 0;
    repeat (attempts) begin
      if (next_code >= SYMBOL_LIMIT || sample.size() < MAX_SYMBOL) begin
        break;
      end
      pick = random.below(100);
      if (pick < 40) begin
        length = random.range(5, 8);
      end else if (pick < 65) begin
        length = random.range(3, 4);
      end else if (pick < 85) begin
        length = 2;
      end else begin
        length = 1;
      end
      start = random.below(sample.size() - length + 1);
      symbol.delete();
      for (int index = 0; index < length; index++) begin
        symbol.push_back(sample[start + index]);
      end
      if (code_table.fits(symbol)) begin
        code_table.add(symbol, order[next_code], random.word64());
        next_code++;
      end
    end
  endfunction

endpackage
