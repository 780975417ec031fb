// Reference model of the composition, tile signatures, tile-state table and streams
package cde_model;

  // register map
  localparam logic [10:0] PLL_CTRL = 11'h001;
  localparam logic [10:0] PLL_STATUS = 11'h002;
  localparam logic [10:0] EPOCH_COMMIT = 11'h010;
  localparam logic [10:0] EPOCH_STATUS = 11'h011;
  localparam logic [10:0] TABLE_CMD = 11'h012;
  localparam logic [10:0] TABLE_SIGNATURE = 11'h013;
  localparam logic [10:0] TABLE_STATE = 11'h014;
  localparam logic [10:0] READ_ERROR = 11'h015;

  // reset values
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_04b5;
  localparam logic [31:0] HEAD_SIZE_RESET = 32'h0000_3250;
  localparam logic [31:0] BACKGROUND_RESET = 32'hff00_0000;

  // geometry
  localparam int HEADS = 4;
  localparam int WINDOWS = 16;
  localparam int TILE_SIZE = 32;
  localparam int TILE_PIXELS = 1024;
  localparam int TILE_BEATS = 128;
  localparam int TILES_X_MAX = 80;
  localparam int TILES_Y_MAX = 50;
  localparam int TABLE_ENTRIES = 4096;

  // table commands
  localparam int TABLE_READ = 0;
  localparam int TABLE_INVALIDATE = 1;
  localparam int TABLE_CLEAR = 2;

  function automatic logic [10:0] head_size_address(int head);
    return 11'(12'h400 + 12'h100 * head);
  endfunction

  function automatic logic [10:0] background_address(int head);
    return 11'(12'h401 + 12'h100 * head);
  endfunction

  function automatic logic [10:0] descriptor_address(int head, int window, int word, int half);
    return 11'(12'h480 + 12'h100 * head + 8 * window + 2 * word + half);
  endfunction

  function automatic logic [31:0] head_size_value(int tiles_x, int tiles_y);
    return {18'b0, 6'(tiles_y), 1'b0, 7'(tiles_x)};
  endfunction

  function automatic logic [31:0] table_command(int head, int tile, int operation);
    return {14'b0, 2'(operation), 2'b0, 2'(head), 12'(tile)};
  endfunction

  // window descriptor as software writes it
  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
    longint base;
    int stride;
    bit visible;
    bit rgb565;
  } window_t;

  function automatic window_t hidden_window();
    window_t window;
    window.x0 = 0;
    window.y0 = 0;
    window.x1 = 0;
    window.y1 = 0;
    window.base = 0;
    window.stride = 0;
    window.visible = 1'b0;
    window.rgb565 = 1'b0;
    return window;
  endfunction

  function automatic window_t make_window(int x0, int y0, int x1, int y1, longint base, int stride, bit rgb565);
    window_t window;
    window.x0 = x0;
    window.y0 = y0;
    window.x1 = x1;
    window.y1 = y1;
    window.base = base;
    window.stride = stride;
    window.visible = 1'b1;
    window.rgb565 = rgb565;
    return window;
  endfunction

  function automatic logic [63:0] window_word(window_t window, int word);
    case (word)
      0: return {4'b0, 12'(window.y1), 4'b0, 12'(window.x1), 4'b0, 12'(window.y0), 4'b0, 12'(window.x0)};
      1: return {24'b0, 40'(window.base)};
      2: return {48'b0, 16'(window.stride)};
      default: return {62'b0, window.rgb565, window.visible};
    endcase
  endfunction

  function automatic int pixel_bytes(window_t window);
    return window.rgb565 ? 2 : 4;
  endfunction

  // Memory content. Every byte is a fixed hash of its address, so no image is stored.
  function automatic logic [63:0] memory_word(logic [39:0] address);
    logic [63:0] mixed;
    mixed = {27'b0, address[39:3]} ^ 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [63:0] word;
    word = memory_word(address);
    return word[8 * address[2:0] +: 8];
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] beat;
    for (int k = 0; k < 4; k++) begin
      beat[64 * k +: 64] = memory_word({address[39:5], 5'b0} + 40'(8 * k));
    end
    return beat;
  endfunction

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'b0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 32'hedb8_8320 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_text(string text);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int k = 0; k < text.len(); k++) begin
      crc = crc32_byte(crc, text[k]);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_fill(logic [31:0] pixel, int pixels);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int k = 0; k < 4 * pixels; k++) begin
      crc = crc32_byte(crc, pixel[8 * (k % 4) +: 8]);
    end
    return ~crc;
  endfunction

  // RGB565 widened to ARGB8888
  function automatic logic [31:0] widen_rgb565(logic [15:0] value);
    logic [4:0] red;
    logic [5:0] green;
    logic [4:0] blue;
    red = value[15:11];
    green = value[10:5];
    blue = value[4:0];
    return {8'hff, red, red[4:2], green, green[5:4], blue, blue[4:2]};
  endfunction

  // one beat of a stream transfer
  typedef struct packed {
    logic [255:0] data;
    logic last;
    logic [21:0] user;
  } beat_t;

  // one beat that a read burst must cover, tagged with its tile row
  typedef struct {
    longint address;
    int row;
  } read_t;

  class head_model;
    int index;

    // descriptor banks, as words
    logic [63:0] words[2][WINDOWS][4];
    bit known[2][WINDOWS][4];
    int live;
    bit shadow_written;

    // core-side registers
    int tiles_x;
    int tiles_y;
    logic [31:0] background;

    // tile-state table image
    bit valid[TABLE_ENTRIES];
    logic [31:0] signature[TABLE_ENTRIES];
    logic [5:0] changed_epoch[TABLE_ENTRIES];

    // what the head must send and read
    beat_t stream[$];
    read_t reads[$];
    int row_tag;

    // scan state
    window_t windows[WINDOWS];
    logic [31:0] pixels[TILE_PIXELS];

    function new(int head);
      index = head;
      row_tag = 0;
      reset();
    endfunction

    // A core reset clears the registers and the table. The descriptor SRAM keeps
    // its content, but which bank is live is not known to software.
    function void reset();
      for (int bank = 0; bank < 2; bank++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          for (int word = 0; word < 4; word++) begin
            known[bank][window][word] = 1'b0;
            words[bank][window][word] = 64'b0;
          end
        end
      end
      live = 0;
      shadow_written = 1'b0;
      tiles_x = TILES_X_MAX;
      tiles_y = TILES_Y_MAX;
      background = BACKGROUND_RESET;
      for (int tile = 0; tile < TABLE_ENTRIES; tile++) begin
        valid[tile] = 1'b0;
        signature[tile] = 32'b0;
        changed_epoch[tile] = 6'b0;
      end
      stream.delete();
      reads.delete();
    endfunction

    function void write_word(int window, int word, logic [63:0] value);
      words[1 - live][window][word] = value;
      known[1 - live][window][word] = 1'b1;
      shadow_written = 1'b1;
    endfunction

    function bit set_size(int columns, int rows);
      bit changed;
      changed = (columns != tiles_x) || (rows != tiles_y);
      tiles_x = columns;
      tiles_y = rows;
      if (changed) begin
        clear_table();
      end
      return changed;
    endfunction

    function void invalidate(int tile);
      valid[tile] = 1'b0;
    endfunction

    function void clear_table();
      for (int tile = 0; tile < TABLE_ENTRIES; tile++) begin
        valid[tile] = 1'b0;
      end
    endfunction

    // Decode the live bank. A visible window must have every word written.
    function string load_windows();
      for (int window = 0; window < WINDOWS; window++) begin
        logic [63:0] rectangle;
        logic [63:0] format;
        if (!known[live][window][3]) begin
          return $sformatf("head %0d window %0d has no format word", index, window);
        end
        format = words[live][window][3];
        rectangle = words[live][window][0];
        windows[window].visible = format[0];
        windows[window].rgb565 = format[1];
        windows[window].x0 = int'(rectangle[11:0]);
        windows[window].y0 = int'(rectangle[27:16]);
        windows[window].x1 = int'(rectangle[43:32]);
        windows[window].y1 = int'(rectangle[59:48]);
        windows[window].base = longint'(words[live][window][1][39:0]);
        windows[window].stride = int'(words[live][window][2][15:0]);
        if (format[0] && !(known[live][window][0] && known[live][window][1] && known[live][window][2])) begin
          return $sformatf("head %0d window %0d is visible but not fully written", index, window);
        end
      end
      return "";
    endfunction

    // top-most visible window at a monitor position, -1 for background
    function int owner(int x, int y);
      for (int window = WINDOWS - 1; window >= 0; window--) begin
        if (windows[window].visible && x >= windows[window].x0 && x < windows[window].x1
            && y >= windows[window].y0 && y < windows[window].y1) begin
          return window;
        end
      end
      return -1;
    endfunction

    function logic [39:0] pixel_address(int window, int x, int y);
      longint offset;
      offset = longint'(y - windows[window].y0) * windows[window].stride
             + longint'(x - windows[window].x0) * pixel_bytes(windows[window]);
      return 40'(windows[window].base + offset);
    endfunction

    function logic [31:0] source_pixel(int window, int x, int y);
      logic [39:0] address;
      logic [63:0] word;
      address = pixel_address(window, x, y);
      word = memory_word(address);
      if (windows[window].rgb565) begin
        return widen_rgb565(word[8 * address[2:0] +: 16]);
      end
      return word[8 * address[2:0] +: 32];
    endfunction

    // beats that the reads of one run must cover
    function void add_run(int window, int x, int count, int y);
      logic [39:0] first;
      logic [39:0] last;
      first = pixel_address(window, x, y);
      last = first + 40'(count * pixel_bytes(windows[window]) - 1);
      for (logic [39:0] beat = {first[39:5], 5'b0}; beat <= {last[39:5], 5'b0}; beat += 40'd32) begin
        read_t entry;
        entry.address = longint'(beat);
        entry.row = row_tag;
        reads.push_back(entry);
      end
    endfunction

    function void compose_tile(int tile);
      int column;
      int row;
      int owners[TILE_SIZE];
      column = tile % tiles_x;
      row = tile / tiles_x;
      for (int r = 0; r < TILE_SIZE; r++) begin
        int y;
        int c;
        y = TILE_SIZE * row + r;
        for (int k = 0; k < TILE_SIZE; k++) begin
          int x;
          x = TILE_SIZE * column + k;
          owners[k] = owner(x, y);
          pixels[TILE_SIZE * r + k] = owners[k] < 0 ? background : source_pixel(owners[k], x, y);
        end
        c = 0;
        while (c < TILE_SIZE) begin
          if (owners[c] < 0) begin
            c++;
          end else begin
            int start;
            start = c;
            while (c < TILE_SIZE && owners[c] == owners[start]) begin
              c++;
            end
            add_run(owners[start], TILE_SIZE * column + start, c - start, y);
          end
        end
        row_tag++;
      end
    endfunction

    function logic [31:0] tile_signature();
      logic [31:0] crc;
      crc = 32'hffff_ffff;
      for (int k = 0; k < TILE_PIXELS; k++) begin
        for (int b = 0; b < 4; b++) begin
          crc = crc32_byte(crc, pixels[k][8 * b +: 8]);
        end
      end
      return ~crc;
    endfunction

    function logic [21:0] tile_user(int tile, logic [7:0] epoch);
      return {epoch, 1'b0, 6'(tile / tiles_x), 7'(tile % tiles_x)};
    endfunction

    function void send_tile(int tile, logic [7:0] epoch);
      for (int b = 0; b < TILE_BEATS; b++) begin
        beat_t beat;
        for (int i = 0; i < 8; i++) begin
          beat.data[32 * i +: 32] = pixels[TILE_SIZE * (b / 4) + 8 * (b % 4) + i];
        end
        beat.last = (b == TILE_BEATS - 1);
        beat.user = tile_user(tile, epoch);
        stream.push_back(beat);
      end
    endfunction

    // One scan: swap if the shadow bank was written, compose every tile, and
    // keep what the head must read and send.
    function string scan(logic [7:0] epoch);
      string problem;
      beat_t mark;
      if (shadow_written) begin
        live = 1 - live;
        shadow_written = 1'b0;
      end
      problem = load_windows();
      if (problem != "") begin
        return problem;
      end
      for (int tile = 0; tile < tiles_x * tiles_y; tile++) begin
        logic [31:0] crc;
        compose_tile(tile);
        crc = tile_signature();
        if (!valid[tile] || signature[tile] != crc) begin
          valid[tile] = 1'b1;
          signature[tile] = crc;
          changed_epoch[tile] = epoch[5:0];
          send_tile(tile, epoch);
        end
      end
      mark.data = 256'b0;
      mark.last = 1'b1;
      mark.user = {epoch, 1'b1, 13'b0};
      stream.push_back(mark);
      return "";
    endfunction

    // Remove the beats of one burst from the oldest row that still waits.
    function string take_read(longint address, int beats);
      for (int b = 0; b < beats; b++) begin
        longint wanted;
        int found;
        wanted = address + 32 * b;
        found = -1;
        if (reads.size() == 0) begin
          return $sformatf("head %0d reads %h, but no read is due", index, wanted);
        end
        for (int k = 0; k < reads.size() && reads[k].row == reads[0].row; k++) begin
          if (reads[k].address == wanted) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          return $sformatf("head %0d reads %h, which is not among the %0d beats still due for its current tile row (first %h)",
                           index, wanted, row_beats(), reads[0].address);
        end
        reads.delete(found);
      end
      return "";
    endfunction

    function int row_beats();
      int count;
      count = 0;
      while (count < reads.size() && reads[count].row == reads[0].row) begin
        count++;
      end
      return count;
    endfunction

    function logic [6:0] entry_state(int tile);
      return {changed_epoch[tile], valid[tile]};
    endfunction
  endclass

  class design_model;
    head_model heads[HEADS];
    int last_epoch;
    logic [31:0] held_half;
    logic [3:0] read_error;

    function new();
      for (int head = 0; head < HEADS; head++) begin
        heads[head] = new(head);
      end
      reset();
    endfunction

    function void reset();
      for (int head = 0; head < HEADS; head++) begin
        heads[head].reset();
      end
      last_epoch = 0;
      held_half = 32'b0;
      read_error = 4'b0;
    endfunction

    function void write_descriptor(int head, int window, int word, int half, logic [31:0] value);
      if (half == 0) begin
        held_half = value;
      end else begin
        heads[head].write_word(window, word, {value, held_half});
      end
    endfunction

    // An accepted commit: every head of the mask scans with the next epoch number.
    function string commit(logic [3:0] mask);
      string problem;
      last_epoch = (last_epoch + 1) % 256;
      for (int head = 0; head < HEADS; head++) begin
        if (mask[head]) begin
          problem = heads[head].scan(8'(last_epoch));
          if (problem != "") begin
            return problem;
          end
        end
      end
      return "";
    endfunction

    function bit idle();
      for (int head = 0; head < HEADS; head++) begin
        if (heads[head].stream.size() != 0 || heads[head].reads.size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
