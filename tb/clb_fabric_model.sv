package clb_fabric_model_pkg;

  localparam int N = 12;
  localparam int TILE_FRAMES = 4 * N;
  localparam int TOP_REGION = 8;
  localparam int TOP_FRAMES = 49;
  localparam int TAPS = 12 + N;
  localparam int SWITCHES = 1026;
  localparam int SINK_BASE = 192;
  localparam int SELECTS_PER_FRAME = 21;
  localparam int PASS_READS = 8 * TILE_FRAMES + TOP_FRAMES;

  // stream operations
  localparam int OP_NONE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_RAW = 3;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_CONTROL = 12'h014;
  localparam bit [11:0] REG_MODE_REQUEST = 12'h018;
  localparam bit [11:0] REG_ERR_STATUS = 12'h01C;
  localparam bit [11:0] REG_ERR_ADDRESS = 12'h020;
  localparam bit [11:0] REG_SCRUB_PASSES = 12'h024;
  localparam bit [11:0] REG_PASS_CYCLES = 12'h028;
  localparam bit [11:0] REG_FRAME_ADDRESS = 12'h030;
  localparam bit [11:0] REG_FRAME_COMMAND = 12'h034;
  localparam bit [11:0] REG_FRAME_RESULT = 12'h038;
  localparam bit [11:0] REG_FRAME_DATA_LO = 12'h040;
  localparam bit [11:0] REG_FRAME_DATA_HI = 12'h044;
  localparam bit [11:0] REG_FRAME_CHECK = 12'h048;
  localparam bit [31:0] ID_VALUE = 32'h434C_4231;

  // source codes of the switch candidate tables
  localparam int SOURCE_ZERO = -1;
  localparam int SOURCE_ONE = -2;
  localparam int SOURCE_UNKNOWN = -3;
  localparam int SOURCE_RX_VALID = 256;
  localparam int SOURCE_TX_READY = 257;
  localparam int SOURCE_OUT = 1000;
  localparam int SOURCE_SWITCH = 3000;

  // random numbers

  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      return next()[47:16];
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // sec-ded code

  bit [7:0] column_table[64];
  bit [63:0] check_mask[8];
  bit code_ready = 0;

  function automatic void build_code();
    int bit_index = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(v) == 3) begin
        column_table[bit_index] = 8'(v);
        bit_index++;
      end
    for (int v = 0; v < 256 && bit_index < 64; v++)
      if ($countones(v) == 5) begin
        column_table[bit_index] = 8'(v);
        bit_index++;
      end
    for (int j = 0; j < 8; j++) begin
      check_mask[j] = '0;
      for (int i = 0; i < 64; i++) check_mask[j][i] = column_table[i][j];
    end
    code_ready = 1;
  endfunction

  function automatic bit [7:0] column(int i);
    if (!code_ready) build_code();
    return column_table[i];
  endfunction

  function automatic bit [7:0] encode(bit [63:0] data);
    bit [7:0] check;
    if (!code_ready) build_code();
    for (int j = 0; j < 8; j++) check[j] = ^(data & check_mask[j]);
    return check;
  endfunction

  function automatic void decode(input bit [63:0] data, input bit [7:0] check,
                                 output bit [63:0] corrected, output bit sec, output bit ded);
    bit [7:0] syndrome;
    syndrome = check ^ encode(data);
    corrected = data;
    sec = 0;
    ded = 0;
    if (syndrome == 0) return;
    if ($countones(syndrome) == 1) begin
      sec = 1;
      return;
    end
    for (int i = 0; i < 64; i++)
      if (column_table[i] == syndrome) begin
        corrected[i] = !data[i];
        sec = 1;
        return;
      end
    ded = 1;
  endfunction

  // frame address map

  function automatic bit [9:0] frame_address(int region, int frame);
    return {4'(region), 6'(frame)};
  endfunction

  function automatic bit in_map(bit [9:0] address);
    int region = int'(address[9:6]);
    int frame = int'(address[5:0]);
    if (region < TOP_REGION) return frame < TILE_FRAMES;
    if (region == TOP_REGION) return frame < TOP_FRAMES;
    return 0;
  endfunction

  function automatic int map_index(bit [9:0] address);
    int region = int'(address[9:6]);
    int frame = int'(address[5:0]);
    if (region < TOP_REGION) return region * TILE_FRAMES + frame;
    return 8 * TILE_FRAMES + frame;
  endfunction

  function automatic bit [9:0] scrub_address(int index);
    if (index < 8 * TILE_FRAMES) return frame_address(index / TILE_FRAMES, index % TILE_FRAMES);
    return frame_address(TOP_REGION, index - 8 * TILE_FRAMES);
  endfunction

  function automatic bit [9:0] random_outside(random_source random);
    case (random.below(3))
      0: return frame_address(random.range(0, 7), random.range(TILE_FRAMES, 63));
      1: return frame_address(TOP_REGION, random.range(TOP_FRAMES, 63));
      default: return frame_address(random.range(9, 15), random.below(64));
    endcase
  endfunction

  // stream formats

  function automatic bit [255:0] command(int operation, bit [9:0] address, bit [63:0] data,
                                         bit [7:0] check, bit [15:0] tag, bit [255:0] filler);
    bit [255:0] beat = filler;
    beat[63:0] = data;
    beat[71:64] = check;
    beat[89:80] = address;
    beat[97:96] = 2'(operation);
    beat[127:112] = tag;
    return beat;
  endfunction

  function automatic bit [255:0] response(bit [9:0] address, bit [63:0] data, bit [7:0] check,
                                          bit sec, bit ded, bit address_error, bit [15:0] tag);
    bit [255:0] beat = '0;
    beat[63:0] = data;
    beat[71:64] = check;
    beat[89:80] = address;
    beat[97:96] = 2'(OP_READ);
    beat[98] = sec;
    beat[99] = ded;
    beat[100] = address_error;
    beat[127:112] = tag;
    return beat;
  endfunction

  // frame store

  class frame_store;
    bit [71:0] stored[1024];

    function void clear();
      foreach (stored[i]) stored[i] = '0;
    endfunction

    function void write(bit [9:0] address, bit [63:0] data);
      if (in_map(address)) stored[address] = {encode(data), data};
    endfunction

    function void raw_write(bit [9:0] address, bit [63:0] data, bit [7:0] check);
      if (in_map(address)) stored[address] = {check, data};
    endfunction

    function bit [63:0] data(bit [9:0] address);
      return stored[address][63:0];
    endfunction

    // a frame holding a single error may have been corrected by the scrubber
    function bit single_error(bit [9:0] address);
      bit [63:0] corrected;
      bit sec, ded;
      if (!in_map(address)) return 0;
      decode(stored[address][63:0], stored[address][71:64], corrected, sec, ded);
      return sec;
    endfunction

    function void corrected_value(bit [9:0] address, output bit [63:0] data, output bit [7:0] check);
      bit sec, ded;
      decode(stored[address][63:0], stored[address][71:64], data, sec, ded);
      check = encode(data);
    endfunction

    function void scrub();
      bit [63:0] data;
      bit [7:0] check;
      for (int i = 0; i < 1024; i++)
        if (single_error(10'(i))) begin
          corrected_value(10'(i), data, check);
          stored[i] = {check, data};
        end
    endfunction

    function void expected(bit [9:0] address, output bit [63:0] data, output bit [7:0] check,
                           output bit sec, output bit ded, output bit address_error);
      address_error = !in_map(address);
      data = '0;
      check = '0;
      sec = 0;
      ded = 0;
      if (address_error) return;
      decode(stored[address][63:0], stored[address][71:64], data, sec, ded);
      check = stored[address][71:64];
    endfunction

    // with scrubbing on, a single error may already have been written back
    function bit accept_read(bit [9:0] address, bit [63:0] data, bit [7:0] check, bit sec, bit ded,
                             bit address_error, bit scrubbing);
      bit [63:0] expected_data;
      bit [7:0] expected_check;
      bit expected_sec, expected_ded, expected_error;
      expected(address, expected_data, expected_check, expected_sec, expected_ded, expected_error);
      if (data == expected_data && check == expected_check && sec == expected_sec &&
          ded == expected_ded && address_error == expected_error)
        return 1;
      if (scrubbing && expected_sec && data == expected_data && check == encode(expected_data) &&
          !sec && !ded && !address_error) begin
        stored[address] = {check, data};
        return 1;
      end
      return 0;
    endfunction
  endclass

  // module configuration

  typedef struct {
    int select[8];
    int source[4];
    bit [3:0] bypass;
    int enable;
    int clear;
    int carry;
  } module_config_t;

  // lut of a pass-through or accumulator module, o5a = in[0] and o5b = in[1]
  localparam bit [63:0] LUT_PASS = {32'hCCCC_CCCC, 32'hAAAA_AAAA};

  function automatic bit [63:0] pack_b(module_config_t config_value);
    bit [63:0] b = '0;
    for (int k = 0; k < 8; k++) b[5 * k +: 5] = 5'(config_value.select[k]);
    for (int r = 0; r < 4; r++) b[40 + 3 * r +: 3] = 3'(config_value.source[r]);
    b[55:52] = config_value.bypass;
    b[58:56] = 3'(config_value.enable);
    b[61:59] = 3'(config_value.clear);
    b[63:62] = 2'(config_value.carry);
    return b;
  endfunction

  function automatic module_config_t unpack_b(bit [63:0] b);
    module_config_t config_value;
    for (int k = 0; k < 8; k++) config_value.select[k] = int'(b[5 * k +: 5]);
    for (int r = 0; r < 4; r++) config_value.source[r] = int'(b[40 + 3 * r +: 3]);
    config_value.bypass = b[55:52];
    config_value.enable = int'(b[58:56]);
    config_value.clear = int'(b[61:59]);
    config_value.carry = int'(b[63:62]);
    return config_value;
  endfunction

  function automatic module_config_t idle_module();
    module_config_t config_value;
    for (int k = 0; k < 8; k++) config_value.select[k] = 31;
    for (int r = 0; r < 4; r++) config_value.source[r] = 0;
    config_value.bypass = '0;
    config_value.enable = 0;
    config_value.clear = 0;
    config_value.carry = 1;
    return config_value;
  endfunction

  // crossbar residue of input k of slot s, and the tap that reaches source i
  function automatic int residue(int k, int slot);
    return (k + slot) % 4;
  endfunction

  function automatic int tap_of(int source_index, int k, int slot);
    if (source_index % 4 != residue(k, slot)) return -1;
    return source_index / 4;
  endfunction

  function automatic int tap_source(int tap, int k, int slot);
    if (tap >= TAPS) return -1;
    return 4 * tap + residue(k, slot);
  endfunction

  // one module for one edge
  function automatic void module_eval(input bit [63:0] a, input bit [63:0] b, input bit [7:0] in,
                                      input bit chain, output bit [3:0] d, output bit enable,
                                      output bit clear, output bit carry_out);
    module_config_t config_value = unpack_b(b);
    bit o5a, o5b, o6, carry_in, sum0, c0, sum1;
    bit [7:0] choice;
    o5a = a[in[4:0]];
    o5b = a[32 + int'(in[4:0])];
    o6 = in[5] ? o5b : o5a;
    case (config_value.carry)
      0: carry_in = chain;
      1: carry_in = 0;
      2: carry_in = 1;
      default: carry_in = in[5];
    endcase
    sum0 = o5a ^ in[6] ^ carry_in;
    c0 = (o5a & in[6]) | (o5a & carry_in) | (in[6] & carry_in);
    sum1 = o5b ^ in[7] ^ c0;
    carry_out = (o5b & in[7]) | (o5b & c0) | (in[7] & c0);
    choice = {in[7], in[6], carry_out, sum1, sum0, o5b, o5a, o6};
    for (int r = 0; r < 4; r++) d[r] = choice[config_value.source[r]];
    enable = config_value.enable == 0 ? 1'b1 : in[config_value.enable];
    clear = config_value.clear == 0 ? 1'b0 : in[config_value.clear];
  endfunction

  // switch ids follow the select list of the top frames

  function automatic int tile_switch(int column, int row, int side, int j);
    if (column == 0 && side == 0) return 48 * row + j;
    if (column == 0) return 450 + 96 * row + j;
    if (side == 0) return 498 + 96 * row + j;
    return 834 + 48 * row + j;
  endfunction

  // column -1 for a sink
  function automatic void switch_location(input int n, output int column, output int row,
                                          output int side, output int j);
    column = -1;
    row = 0;
    side = 0;
    j = 0;
    if (n < 192) begin
      column = 0;
      row = n / 48;
      j = n % 48;
    end else if (n < 450) begin
      j = n - SINK_BASE;
    end else if (n < 834) begin
      row = (n - 450) / 96;
      j = (n - 450) % 96;
      column = j < 48 ? 0 : 1;
      side = j < 48 ? 1 : 0;
      j = j % 48;
    end else begin
      column = 1;
      side = 1;
      row = (n - 834) / 48;
      j = (n - 834) % 48;
    end
  endfunction

  function automatic int out_source(int column, int row, int side, int index);
    if (row < 0 || row > 3) return SOURCE_ZERO;
    return SOURCE_OUT + ((4 * column + row) * 2 + side) * 48 + (index % 48);
  endfunction

  function automatic int face_source(int column, int row, int side, int index);
    if (row < 0 || row > 3) return SOURCE_ZERO;
    if (column == 0) return out_source(1, row, 0, index);
    if (side == 0) return out_source(0, row, 1, index);
    return out_source(1, row, 0, index);
  endfunction

  function automatic int candidate(int n, int select);
    int column, row, side, j;
    switch_location(n, column, row, side, j);
    if (column < 0) return out_source(0, select % 4, 0, j + 24 * (select / 4));
    if (column == 0 && side == 0)
      case (select)
        0: return 48 * row + j;
        1: return 192 + (48 * row + j) % 66;
        6: return row > 0 ? 48 * (row - 1) + j : SOURCE_ZERO;
        7: return row < 3 ? 48 * (row + 1) + j : SOURCE_ZERO;
        default: ;
      endcase
    case (select)
      0: return face_source(column, row, side, j);
      1: return face_source(column, row, side, j + 24);
      2: return out_source(column, row, side, j);
      3: return out_source(column, row, 1 - side, j);
      4: return out_source(column, row - 1, side, j);
      5: return out_source(column, row + 1, side, j);
      6: return face_source(column, row - 1, side, j);
      default: return face_source(column, row + 1, side, j);
    endcase
  endfunction

  function automatic void out_location(input int source, output int tile, output int side,
                                       output int index);
    int offset = source - SOURCE_OUT;
    tile = offset / 96;
    side = (offset / 48) % 2;
    index = offset % 48;
  endfunction

  // top frame packing
  function automatic bit [9:0] select_frame(int n);
    return frame_address(TOP_REGION, n / SELECTS_PER_FRAME);
  endfunction

  function automatic int select_shift(int n);
    return 3 * (n % SELECTS_PER_FRAME);
  endfunction

  function automatic bit [9:0] module_frame(int tile, int side, int slot, bit frame_b);
    return frame_address(tile, 2 * (side * N + slot) + int'(frame_b));
  endfunction

  // configuration held by the bench as selects, luts and frame b fields
  class fabric_config;
    int select[SWITCHES];
    bit [63:0] lut[8][2][N];
    module_config_t modules[8][2][N];
    bit [63:0] spare[TOP_FRAMES];

    function new();
      foreach (select[n]) select[n] = 0;
      foreach (lut[t, e, s]) begin
        lut[t][e][s] = '0;
        modules[t][e][s] = unpack_b('0);
      end
      foreach (spare[f]) spare[f] = '0;
    endfunction

    function bit [63:0] top_frame(int frame);
      bit [63:0] data = spare[frame];
      for (int u = 0; u < SELECTS_PER_FRAME; u++) begin
        int n = frame * SELECTS_PER_FRAME + u;
        if (n < SWITCHES) data[3 * u +: 3] = 3'(select[n]);
      end
      return data;
    endfunction

    function bit [63:0] frame_data(bit [9:0] address);
      int region = int'(address[9:6]);
      int frame = int'(address[5:0]);
      int module_index = frame / 2;
      if (region == TOP_REGION) return top_frame(frame);
      if (frame % 2 == 0) return lut[region][module_index / N][module_index % N];
      return pack_b(modules[region][module_index / N][module_index % N]);
    endfunction

    function void load(frame_store store);
      for (int n = 0; n < SWITCHES; n++)
        select[n] = int'(store.stored[select_frame(n)][select_shift(n) +: 3]);
      for (int f = 0; f < TOP_FRAMES; f++) spare[f] = store.stored[frame_address(TOP_REGION, f)][63:0];
      foreach (lut[t, e, s]) begin
        lut[t][e][s] = store.stored[module_frame(t, e, s, 0)][63:0];
        modules[t][e][s] = unpack_b(store.stored[module_frame(t, e, s, 1)][63:0]);
      end
    endfunction

    // routing input i of a cluster and the switch that drives it
    function int input_switch(int tile, int side, int i);
      return tile_switch(tile / 4, tile % 4, side, i);
    endfunction

    function int input_source(int tile, int side, int i);
      int n = input_switch(tile, side, i);
      return candidate(n, select[n]);
    endfunction

    // crossbar source of input k, a routing input below 48, a feedback above, or -1
    function int crossbar(int tile, int side, int slot, int k);
      return tap_source(modules[tile][side][slot].select[k], k, slot);
    endfunction
  endclass

  // a sink of a pass-through configuration traced to a stream source bit and the number of
  // registers on the way, or to a constant, or unknown for a loop
  class path_model;
    fabric_config fabric;
    int memo_source[int];
    int memo_delay[int];
    bit visiting[int];

    function new(fabric_config fabric);
      this.fabric = fabric;
    endfunction

    function void reset();
      memo_source.delete();
      memo_delay.delete();
      visiting.delete();
    endfunction

    // input of a module that a pass-through register copies, or a constant
    function int pass_input(bit [63:0] lut, int source, output int constant);
      bit [31:0] half;
      constant = -1;
      if (source == 6) return 6;
      if (source == 7) return 7;
      if (source != 1 && source != 2) return -1;
      half = source == 1 ? lut[31:0] : lut[63:32];
      if (half == '0) begin
        constant = 0;
        return -1;
      end
      if (half == '1) begin
        constant = 1;
        return -1;
      end
      for (int k = 0; k < 5; k++) begin
        bit [31:0] pattern;
        for (int x = 0; x < 32; x++) pattern[x] = x[k];
        if (half == pattern) return k;
      end
      return -1;
    endfunction

    function void trace_out(input int node, output int source, output int delay);
      int tile, side, index, slot, r, k, constant, routed, extra;
      module_config_t config_value;
      out_location(node, tile, side, index);
      slot = index / 4;
      r = index % 4;
      config_value = fabric.modules[tile][side][slot];
      source = SOURCE_UNKNOWN;
      delay = 0;
      if (config_value.enable != 0 || config_value.clear != 0) return;
      k = pass_input(fabric.lut[tile][side][slot], config_value.source[r], constant);
      extra = config_value.bypass[r] ? 0 : 1;
      if (constant >= 0) begin
        source = constant == 1 ? SOURCE_ONE : SOURCE_ZERO;
        return;
      end
      if (k < 0) return;
      routed = fabric.crossbar(tile, side, slot, k);
      if (routed < 0) begin
        source = SOURCE_ZERO;
        return;
      end
      if (routed < 48) trace(SOURCE_SWITCH + fabric.input_switch(tile, side, routed), source, delay);
      else trace(out_source(tile / 4, tile % 4, side, routed - 48), source, delay);
      if (source >= 0) delay += extra;
    endfunction

    function void trace(input int node, output int source, output int delay);
      source = SOURCE_UNKNOWN;
      delay = 0;
      if (node < SOURCE_OUT) begin
        source = node;
        return;
      end
      if (memo_source.exists(node)) begin
        source = memo_source[node];
        delay = memo_delay[node];
        return;
      end
      if (visiting.exists(node)) return;
      visiting[node] = 1;
      if (node >= SOURCE_SWITCH) begin
        int n = node - SOURCE_SWITCH;
        trace(candidate(n, fabric.select[n]), source, delay);
        if (source >= 0) delay += 1;
      end else begin
        trace_out(node, source, delay);
      end
      visiting.delete(node);
      memo_source[node] = source;
      memo_delay[node] = delay;
    endfunction

    function void sink(input int q, output int source, output int delay);
      trace(SOURCE_SWITCH + SINK_BASE + q, source, delay);
    endfunction
  endclass

  // three-valued signals, bit 1 known and bit 0 the value
  typedef bit [1:0] level_t;
  localparam level_t LOW = 2'b10;
  localparam level_t HIGH = 2'b11;
  localparam level_t UNKNOWN = 2'b00;

  function automatic level_t level(bit value);
    return {1'b1, value};
  endfunction

  function automatic level_t level_xor(level_t a, level_t b);
    if (a[1] && b[1]) return {1'b1, a[0] ^ b[0]};
    return UNKNOWN;
  endfunction

  function automatic level_t level_mux(level_t select, level_t one, level_t zero);
    if (select[1]) return select[0] ? one : zero;
    if (one == zero) return one;
    return UNKNOWN;
  endfunction

  function automatic level_t level_majority(level_t a, level_t b, level_t c);
    if (a[1] && b[1] && a[0] == b[0]) return a;
    if (a[1] && c[1] && a[0] == c[0]) return a;
    if (b[1] && c[1] && b[0] == c[0]) return b;
    return UNKNOWN;
  endfunction

  // lut half addressed by inputs that may be unknown
  function automatic level_t level_lut(bit [31:0] half, bit [4:0] value, bit [4:0] known);
    bit first;
    bit found = 0;
    if (known == 5'h1F) return level(half[value]);
    for (int x = 0; x < 32; x++)
      if (((5'(x) ^ value) & known) == 0) begin
        if (!found) begin
          first = half[x];
          found = 1;
        end else if (half[x] != first) return UNKNOWN;
      end
    return level(first);
  endfunction

  // one module for one edge, in three values
  function automatic void module_levels(input bit [63:0] a, input module_config_t config_value,
                                        input level_t in[8], input level_t chain,
                                        output level_t d[4], output level_t enable,
                                        output level_t clear, output level_t carry_out);
    bit [4:0] value, known;
    level_t o5a, o5b, o6, carry_in, sum0, c0, sum1;
    level_t choice[8];
    for (int k = 0; k < 5; k++) begin
      value[k] = in[k][0];
      known[k] = in[k][1];
    end
    o5a = level_lut(a[31:0], value, known);
    o5b = level_lut(a[63:32], value, known);
    o6 = level_mux(in[5], o5b, o5a);
    case (config_value.carry)
      0: carry_in = chain;
      1: carry_in = LOW;
      2: carry_in = HIGH;
      default: carry_in = in[5];
    endcase
    sum0 = level_xor(level_xor(o5a, in[6]), carry_in);
    c0 = level_majority(o5a, in[6], carry_in);
    sum1 = level_xor(level_xor(o5b, in[7]), c0);
    carry_out = level_majority(o5b, in[7], c0);
    choice = '{o6, o5a, o5b, sum0, sum1, carry_out, in[6], in[7]};
    for (int r = 0; r < 4; r++) d[r] = choice[config_value.source[r]];
    enable = config_value.enable == 0 ? HIGH : in[config_value.enable];
    clear = config_value.clear == 0 ? LOW : in[config_value.clear];
  endfunction

  function automatic level_t register_next(level_t q, level_t d, level_t enable, level_t clear);
    level_t kept = level_mux(enable, d, q);
    if (clear == HIGH) return LOW;
    if (clear == LOW) return kept;
    return kept == LOW ? LOW : UNKNOWN;
  endfunction

  // every module register and switch register of the fabric, edge by edge, with the stream
  // sources as inputs. Unknown covers state that the bench cannot know, such as the registers
  // at the start of a run configuration.
  class fabric_model;
    fabric_config fabric;
    level_t q[8][2][N][4];
    level_t switch_q[SWITCHES];
    level_t outputs[8][2][48];
    int source_of[SWITCHES];
    int tap[8][2][N][8];
    int input_switch[8][2][48];

    function new(fabric_config fabric);
      this.fabric = fabric;
      foreach (input_switch[t, e, i]) input_switch[t][e][i] = fabric.input_switch(t, e, i);
      forget();
    endfunction

    function void forget();
      foreach (q[t, e, s, r]) q[t][e][s][r] = UNKNOWN;
      foreach (switch_q[n]) switch_q[n] = UNKNOWN;
    endfunction

    // the configuration is read once for each round
    function void configure();
      foreach (source_of[n]) source_of[n] = candidate(n, fabric.select[n]);
      foreach (tap[t, e, s, k]) tap[t][e][s][k] = fabric.crossbar(t, e, s, k);
    endfunction

    function level_t source_level(int source, bit [255:0] data, bit data_known, level_t valid);
      int tile, side, index;
      if (source == SOURCE_ZERO) return LOW;
      if (source == SOURCE_RX_VALID) return valid;
      if (source >= 0 && source < 256) return data_known ? level(data[source]) : UNKNOWN;
      if (source < SOURCE_OUT) return UNKNOWN;
      out_location(source, tile, side, index);
      return outputs[tile][side][index];
    endfunction

    // bypassed outputs settle in a few passes, because the configuration has no loop
    function void cluster_edge(int t, int e, output level_t next[N][4]);
      level_t d_all[N][4];
      level_t enable_all[N], clear_all[N];
      for (int s = 0; s < N; s++)
        for (int r = 0; r < 4; r++)
          outputs[t][e][4 * s + r] = fabric.modules[t][e][s].bypass[r] ? UNKNOWN : q[t][e][s][r];
      for (int pass = 0; pass < N + 2; pass++) begin
        bit changed = 0;
        level_t chain = UNKNOWN;
        for (int s = 0; s < N; s++) begin
          level_t in[8];
          level_t d[4];
          level_t enable, clear, carry_out;
          module_config_t config_value = fabric.modules[t][e][s];
          for (int k = 0; k < 8; k++) begin
            int source = tap[t][e][s][k];
            if (source < 0) in[k] = LOW;
            else if (source < 48) in[k] = switch_q[input_switch[t][e][source]];
            else in[k] = outputs[t][e][source - 48];
          end
          module_levels(fabric.lut[t][e][s], config_value, in, chain, d, enable, clear, carry_out);
          chain = carry_out;
          for (int r = 0; r < 4; r++) begin
            d_all[s][r] = d[r];
            if (config_value.bypass[r] && outputs[t][e][4 * s + r] != d[r]) begin
              outputs[t][e][4 * s + r] = d[r];
              changed = 1;
            end
          end
          enable_all[s] = enable;
          clear_all[s] = clear;
        end
        if (!changed) break;
      end
      for (int s = 0; s < N; s++)
        for (int r = 0; r < 4; r++)
          next[s][r] = register_next(q[t][e][s][r], d_all[s][r], enable_all[s], clear_all[s]);
    endfunction

    // one fabric edge, and whether any register changed
    function bit clock_edge(bit [255:0] data, bit data_known, level_t valid);
      level_t next_q[8][2][N][4];
      level_t next_switch[SWITCHES];
      bit changed = 0;
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++) begin
          level_t next[N][4];
          cluster_edge(t, e, next);
          for (int s = 0; s < N; s++)
            for (int r = 0; r < 4; r++) next_q[t][e][s][r] = next[s][r];
        end
      foreach (next_switch[n]) next_switch[n] = source_level(source_of[n], data, data_known, valid);
      foreach (q[t, e, s, r])
        if (q[t][e][s][r] != next_q[t][e][s][r]) begin
          q[t][e][s][r] = next_q[t][e][s][r];
          changed = 1;
        end
      foreach (switch_q[n])
        if (switch_q[n] != next_switch[n]) begin
          switch_q[n] = next_switch[n];
          changed = 1;
        end
      return changed;
    endfunction

    function level_t sink(int q_index);
      return switch_q[SINK_BASE + q_index];
    endfunction
  endclass

  // west cluster of a column 0 tile whose active modules load only on an rx beat, so each
  // step is the edge on which the popped beat reaches them
  class cluster_model;
    fabric_config fabric;
    int tile;
    bit [3:0] q[N];
    bit active[N];

    function new(fabric_config fabric, int tile);
      this.fabric = fabric;
      this.tile = tile;
      foreach (q[s]) begin
        q[s] = '0;
        active[s] = 0;
      end
    endfunction

    function void reset();
      foreach (q[s]) q[s] = '0;
    endfunction

    // value of routing input i while the beat is on the stream sources
    function bit routing(int i, bit [255:0] beat, output bit known);
      int source = fabric.input_source(tile, 0, i);
      known = 1;
      if (source >= 0 && source < 256) return beat[source];
      if (source == SOURCE_RX_VALID) return 1;
      if (source == SOURCE_ZERO) return 0;
      known = 0;
      return 0;
    endfunction

    // an active module must be enabled by the rx valid and read nothing unknown
    function string check();
      for (int s = 0; s < N; s++)
        if (active[s]) begin
          module_config_t config_value = fabric.modules[tile][0][s];
          int enable_source;
          if (config_value.enable == 0) return $sformatf("slot %0d is not gated", s);
          enable_source = fabric.crossbar(tile, 0, s, config_value.enable);
          if (enable_source < 0 || enable_source >= 48 ||
              fabric.input_source(tile, 0, enable_source) != SOURCE_RX_VALID)
            return $sformatf("slot %0d is not gated by the rx valid", s);
          if (config_value.bypass != 0) return $sformatf("slot %0d has a bypass", s);
          if (config_value.carry == 0 && (s == 0 || !active[s - 1]))
            return $sformatf("slot %0d chains from an idle slot", s);
        end
      return "";
    endfunction

    function string step(bit [255:0] beat);
      bit [3:0] next[N];
      bit chain = 0;
      for (int s = 0; s < N; s++) begin
        bit [7:0] in;
        bit [3:0] d;
        bit enable, clear, carry_out;
        next[s] = q[s];
        if (!active[s]) begin
          chain = 0;
          continue;
        end
        for (int k = 0; k < 8; k++) begin
          int source = fabric.crossbar(tile, 0, s, k);
          bit known = 1;
          if (source < 0) in[k] = 0;
          else if (source < 48) in[k] = routing(source, beat, known);
          else begin
            int index = source - 48;
            in[k] = q[index / 4][index % 4];
            known = active[index / 4];
          end
          if (!known) return $sformatf("tile %0d slot %0d input %0d is unknown", tile, s, k);
        end
        module_eval(fabric.lut[tile][0][s], pack_b(fabric.modules[tile][0][s]), in, chain, d,
                    enable, clear, carry_out);
        if (clear) next[s] = '0;
        else if (enable) next[s] = d;
        chain = carry_out;
      end
      foreach (q[s]) q[s] = next[s];
      return "";
    endfunction

    function bit output_bit(int index);
      return q[index / 4][index % 4];
    endfunction
  endclass

endpackage
