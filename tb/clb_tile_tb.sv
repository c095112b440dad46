package clb_tile_tb_pkg;

  import clb_tile_model_pkg::*;

  localparam int INPUTS = 8 * MODULES;
  localparam int ROUND = 32;

  typedef frame_t frame_list_t [FRAMES];

  // Stimulus and coverage live in a class so that Verilator compiles them once instead of
  // inlining them at every call.
  class tile_stimulus;

    longint unsigned state;
    clb_tile_model scratch;
    logic [4:0] schedule [INPUTS][ROUND];
    int loops_redrawn;
    int open_taps;
    int open_bypasses;

    // coverage, taps indexed by module input 8m + k and select value
    bit tap_low [INPUTS * 32];
    bit tap_high [INPUTS * 32];
    bit carry_seen [4];
    bit registered_seen [8];
    bit [1:0] bypassed_seen [MODULES][4][8];
    bit enable_seen [8][2];
    bit clear_seen [8][2];
    bit priority_seen [2];
    bit bypass_enable_seen [2];
    bit test_mode_seen [2];
    logic test_mode_before;

    function new(longint unsigned seed);
      state = seed;
      scratch = new();
      loops_redrawn = 0;
      test_mode_before = 1'b0;
    endfunction

    // random numbers
    function logic [63:0] random64();
      logic [63:0] z;
      state += 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function frame_t random72();
      logic [63:0] high;
      high = random64();
      return {high[7:0], random64()};
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function void frame_order(output int order [$]);
      order = {};
      for (int i = 0; i < FRAMES; i++) order.insert(random_below(i + 1), i);
    endfunction

    // every select value once on every input in each round of configurations
    function void new_schedule();
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        int values [$];
        values = {};
        for (int i = 0; i < ROUND; i++) values.insert(random_below(i + 1), i);
        for (int i = 0; i < ROUND; i++) schedule[input_index][i] = 5'(values[i]);
      end
    endfunction

    function string draw_configuration(int index, output frame_list_t frames);
      int redraws;

      for (int m = 0; m < MODULES; m++) begin
        logic [7:0][4:0] select;
        logic [3:0][2:0] source;
        logic [3:0] bypass;
        logic [2:0] enable;
        logic [2:0] clear;
        logic [63:0] check;

        for (int k = 0; k < 8; k++) select[k] = schedule[8 * m + k][index];
        for (int r = 0; r < 4; r++) source[r] = 3'(random_below(8));
        for (int r = 0; r < 4; r++) bypass[r] = chance(20);
        enable = chance(30) ? 3'd0 : 3'(1 + random_below(7));
        clear = chance(50) ? 3'd0 : 3'(1 + random_below(7));

        // An enable or a register source from an input tied to 0 would hold the outputs still
        // for the whole configuration and leave the taps that read them unchecked.
        if (enable != 0 && select[enable] >= TAPS) enable = 3'd0;
        for (int r = 0; r < 4; r++) if (source[r] > 5 && select[source[r]] >= TAPS) source[r] = 3'(random_below(6));

        check = random64();
        frames[2 * m] = random72();
        frames[2 * m + 1] = {check[7:0], frame_b(select, source, bypass, enable, clear, 2'(random_below(4)))};
      end

      redraws = 0;
      scratch.frames = frames;
      while (scratch.loops_with_bypass()) begin
        int m;
        logic [3:0] bypass;
        do m = random_below(MODULES);
        while (bypass_bits(frames[2 * m + 1]) == 0);
        bypass = chance(50) ? 4'(random64() & random64()) : 4'b0000;
        frames[2 * m + 1][55:52] = bypass;
        scratch.frames[2 * m + 1][55:52] = bypass;
        loops_redrawn++;
        redraws++;
        if (redraws > 1000) return "no loop-free configuration found";
      end
      return "";
    endfunction

    // Registers always enabled and never cleared, fed from routing inputs, with the taps not yet
    // reached selected where there are any, and every output bypassing a register source not yet
    // seen with both values. The counts are left in open_taps and open_bypasses rather than
    // returned, because Verilator 5.046 compiled the int return of this function as a constant 0.
    function void closure_configuration(output frame_list_t frames);
      logic [INPUTS-1:0][4:0] select;

      open_taps = 0;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        int pick;
        pick = -1;
        for (int code = TAPS - 1; code >= 0; code--) begin
          if (!tap_low[32 * input_index + code] || !tap_high[32 * input_index + code]) pick = code;
        end
        if (pick >= 0) open_taps++;
        select[input_index] = pick >= 0 ? 5'(pick) : 5'(random_below(12));
      end

      open_bypasses = 0;
      for (int m = 0; m < MODULES; m++) begin
        logic [3:0][2:0] source;
        logic [3:0] bypass;
        logic [63:0] check;
        for (int r = 0; r < 4; r++) begin
          int pick;
          pick = -1;
          for (int code = 7; code >= 0; code--) if (bypassed_seen[m][r][code] != 2'b11) pick = code;
          if (pick >= 0) open_bypasses++;
          bypass[r] = pick >= 0;
          source[r] = pick >= 0 ? 3'(pick) : 3'(random_below(6));
        end
        check = random64();
        frames[2 * m] = random72();
        frames[2 * m + 1] = {check[7:0], frame_b(select[8 * m +: 8], source, bypass, 3'd0, 3'd0, 2'(random_below(4)))};
      end

      // bypasses that close a loop wait for a later configuration
      scratch.frames = frames;
      while (scratch.loops_with_bypass()) begin
        int m;
        do m = random_below(MODULES);
        while (bypass_bits(frames[2 * m + 1]) == 0);
        frames[2 * m + 1][55:52] = 4'b0000;
        scratch.frames[2 * m + 1][55:52] = 4'b0000;
      end
    endfunction

    // the model must find a loop that is there and none that is not
    function string check_loop_detection();
      logic [7:0][4:0] select;
      select = '0;
      select[0] = 5'(tap_code(0, 0, 48));
      foreach (scratch.frames[f]) scratch.frames[f] = '0;

      scratch.frames[1] = {8'h00, frame_b(select, {3'd0, 3'd0, 3'd0, 3'd1}, 4'b0001, 3'd0, 3'd0, 2'd0)};
      if (!scratch.loops_with_bypass()) return "model misses a loop through bypass and feedback";

      scratch.frames[1] = {8'h00, frame_b(select, {3'd0, 3'd0, 3'd0, 3'd6}, 4'b0001, 3'd0, 3'd0, 2'd0)};
      if (scratch.loops_with_bypass()) return "model reports a loop that is not there";

      // slot 1 takes its carry from in[5], which is slot 1 output 2 bypassing cout
      select = '0;
      select[5] = 5'(tap_code(1, 5, 48 + 4 + 2));
      scratch.frames[1] = '0;
      scratch.frames[3] = {8'h00, frame_b(select, {3'd0, 3'd5, 3'd0, 3'd0}, 4'b0100, 3'd0, 3'd0, 2'd3)};
      if (!scratch.loops_with_bypass()) return "model misses a loop through the carry input";
      return "";
    endfunction

    function void collect_coverage(clb_tile_model model, logic rst_n, logic test_mode);
      logic bypassing;
      bypassing = model.bypass_enable && !test_mode;

      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        int m;
        int k;
        int index;
        m = input_index / 8;
        k = input_index % 8;
        index = 32 * input_index + select_code(model.frames[2 * m + 1], k);
        if (model.in[m][k]) tap_high[index] = 1'b1;
        else tap_low[index] = 1'b1;
      end

      for (int m = 0; m < MODULES; m++) begin
        frame_t b;
        b = model.frames[2 * m + 1];
        carry_seen[carry_code(b)] = 1'b1;
        enable_seen[enable_code(b)][model.ce[m]] = 1'b1;
        clear_seen[clear_code(b)][model.clr[m]] = 1'b1;
        if (rst_n && model.clr[m]) priority_seen[model.ce[m]] = 1'b1;
        if (bypass_bits(b) != 0) bypass_enable_seen[model.bypass_enable] = 1'b1;

        // a held or released bypass shows only where D differs from Q
        if (model.bypass_enable && (bypass_bits(b) & (model.d[m] ^ model.q[m])) != 0) begin
          if (test_mode) test_mode_seen[0] = 1'b1;
          else if (test_mode_before) test_mode_seen[1] = 1'b1;
        end

        for (int r = 0; r < 4; r++) begin
          if (bypassing && b[52 + r]) bypassed_seen[m][r][source_code(b, r)][model.d[m][r]] = 1'b1;
          if (rst_n && !model.clr[m] && model.ce[m]) registered_seen[source_code(b, r)] = 1'b1;
        end
      end
      test_mode_before = test_mode;
    endfunction

    // empty when every tap and every configuration field was reached
    function string report_coverage();
      int taps;
      int reached;
      int zero_codes;
      int zero_used;
      int missed;
      int bypassed;
      string gaps;

      taps = 0;
      reached = 0;
      zero_codes = 0;
      zero_used = 0;
      missed = 0;
      for (int e = 0; e < INPUTS * 32; e++) begin
        bit hit;
        int code;
        code = e % 32;
        if (code < TAPS) begin
          hit = tap_low[e] && tap_high[e];
          taps++;
          reached += int'(hit);
        end else begin
          hit = tap_low[e];
          zero_codes++;
          zero_used += int'(hit);
        end
        if (!hit) begin
          if (missed < 8)
            $display("missed: cluster %0d slot %0d input %0d select %0d", e / 256 / N, e / 256 % N, e / 32 % 8, code);
          missed++;
        end
      end
      $display("taps reached with both values %0d of %0d, select values giving 0 used %0d of %0d",
               reached, taps, zero_used, zero_codes);
      $display("configurations with a loop redrawn %0d times", loops_redrawn);

      bypassed = 0;
      foreach (bypassed_seen[m, r, code]) bypassed += int'(bypassed_seen[m][r][code] == 2'b11);
      $display("register sources bypassed with both values %0d of %0d", bypassed, MODULES * 32);

      gaps = "";
      if (missed != 0) gaps = $sformatf(" %0d taps", missed);
      for (int i = 0; i < 4; i++) if (!carry_seen[i]) gaps = {gaps, $sformatf(" carry_source_%0d", i)};
      for (int i = 0; i < 8; i++) if (!registered_seen[i]) gaps = {gaps, $sformatf(" registered_source_%0d", i)};
      if (bypassed != MODULES * 32) gaps = {gaps, $sformatf(" %0d bypassed_sources", MODULES * 32 - bypassed)};
      for (int v = 1; v < 8; v++) begin
        if (!enable_seen[v][0] || !enable_seen[v][1]) gaps = {gaps, $sformatf(" enable_in%0d", v)};
        if (!clear_seen[v][0] || !clear_seen[v][1]) gaps = {gaps, $sformatf(" clear_in%0d", v)};
      end
      if (!enable_seen[0][1]) gaps = {gaps, " enable_always"};
      if (!clear_seen[0][0]) gaps = {gaps, " clear_none"};
      if (!priority_seen[0] || !priority_seen[1]) gaps = {gaps, " clear_over_enable"};
      if (!bypass_enable_seen[0] || !bypass_enable_seen[1]) gaps = {gaps, " byp_en"};
      if (!test_mode_seen[0]) gaps = {gaps, " test_mode_hold"};
      if (!test_mode_seen[1]) gaps = {gaps, " test_mode_release"};
      return gaps;
    endfunction

    // adder: slot s adds in[1:0] to in[7:6], with its carry from the slot below
    function int adder_input(int slot, int k);
      case (k)
        0: return 4 * (slot % 6) + slot % 4;
        1: return 4 * (slot % 6) + (slot + 1) % 4;
        6: return 24 + 4 * (slot % 6) + (slot + 2) % 4;
        7: return 24 + 4 * (slot % 6) + (slot + 3) % 4;
        default: return 44 + (slot + 1) % 4;
      endcase
    endfunction

    function void adder_frames(output frame_list_t frames);
      for (int m = 0; m < MODULES; m++) begin
        logic [7:0][4:0] select;
        logic [63:0] lut;
        logic [63:0] check;
        int s;
        s = m % N;
        for (int k = 0; k < 8; k++) select[k] = k < 2 || k > 4 ? 5'(tap_code(s, k, adder_input(s, k))) : 5'd31;
        for (int i = 0; i < 32; i++) begin
          lut[i] = i[0];
          lut[32 + i] = i[1];
        end
        check = random64();
        frames[2 * m] = {check[7:0], lut};
        frames[2 * m + 1] = {check[15:8], frame_b(select, {3'd0, 3'd5, 3'd4, 3'd3}, 4'b0111, 3'd0, 3'd0, 2'd0)};
      end
    endfunction

    // accumulator: slot s adds in[7:6] to its own registers 1 and 0
    function int accumulator_input(int slot, int k);
      case (k)
        6: return 4 * (slot % 12) + (slot + 2) % 4;
        7: return 4 * (slot % 12) + (slot + 3) % 4;
        default: return 4 * ((slot + k) % 12) + (slot + k) % 4;
      endcase
    endfunction

    function void accumulator_frames(output frame_list_t frames);
      for (int m = 0; m < MODULES; m++) begin
        logic [7:0][4:0] select;
        logic [63:0] lut;
        logic [63:0] check;
        int s;
        int low;
        int high;
        s = m % N;
        low = (4 - s % 4) % 4;
        high = (5 - s % 4) % 4;
        for (int k = 0; k < 8; k++) select[k] = 5'(tap_code(s, k, accumulator_input(s, k)));
        select[low] = 5'(tap_code(s, low, 48 + 4 * s));
        select[high] = 5'(tap_code(s, high, 48 + 4 * s + 1));
        for (int i = 0; i < 32; i++) begin
          lut[i] = i[low];
          lut[32 + i] = i[high];
        end
        check = random64();
        frames[2 * m] = {check[7:0], lut};
        frames[2 * m + 1] = {check[15:8], frame_b(select, {3'd0, 3'd5, 3'd4, 3'd3}, 4'b0000, 3'd0, 3'd0, 2'd0)};
      end
    endfunction

  endclass

endpackage

module clb_tile_tb;

  import clb_tile_model_pkg::*;
  import clb_tile_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLE_LIMIT = 100000;

  typedef enum {DIRECT_NONE, DIRECT_ADDER, DIRECT_ACCUMULATOR} direct_mode_t;

  logic fab_clk = 1'b0;
  logic rst_n;
  logic byp_en;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic frm_sel;
  logic frm_we;
  logic frm_re;
  logic [5:0] frm_addr;
  logic [71:0] frm_wdata;
  logic [71:0] frm_rdata;
  logic [1:0] carry_in;
  logic [1:0] carry_out;
  logic [47:0] rt_w_in;
  logic [OUTPUTS-1:0] rt_w_out;
  logic [47:0] rt_e_in;
  logic [OUTPUTS-1:0] rt_e_out;

  clb_tile dut (
    .fab_clk(fab_clk),
    .rst_n(rst_n),
    .byp_en(byp_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .frm_sel(frm_sel),
    .frm_we(frm_we),
    .frm_re(frm_re),
    .frm_addr(frm_addr),
    .frm_wdata(frm_wdata),
    .frm_rdata(frm_rdata),
    .carry_in(carry_in),
    .carry_out(carry_out),
    .rt_w_in(rt_w_in),
    .rt_w_out(rt_w_out),
    .rt_e_in(rt_e_in),
    .rt_e_out(rt_e_out)
  );

  tile_inputs_t drive;
  clb_tile_model model;
  tile_stimulus stimulus;

  assign rst_n = drive.rst_n;
  assign byp_en = drive.byp_en;
  // test_mode is high from power-up to the end of the first reset, as the integration notes
  // ask: a random power-up configuration can close a loop through a module's bypass, which
  // oscillates until the first clock edge in reset clears the bypass enable
  logic power_up = 1'b1;
  assign test_mode = drive.test_mode | power_up;
  assign frm_sel = drive.frm_sel;
  assign frm_we = drive.frm_we;
  assign frm_re = drive.frm_re;
  assign frm_addr = drive.frm_addr;
  assign frm_wdata = drive.frm_wdata;
  assign carry_in = drive.carry_in;
  assign rt_w_in = drive.rt_w_in;
  assign rt_e_in = drive.rt_e_in;
  assign scan_en = 1'b0;

  string test_name;
  int seed;
  real period_ns;
  int cycles;
  bit failed;

  // what the bench can judge so far
  bit port_known;
  bit [FRAMES-1:0] frames_known;
  bit registers_known;
  bit last_edge_reset;
  bit coverage_on;

  // frames as the requests issued so far leave them, and the read data due two cycles on
  frame_list_t shadow;
  frame_t read_value [3];
  bit read_valid [3];

  // adder and accumulator checks
  direct_mode_t direct_mode;
  int adder_carry_code;
  logic [1:0][31:0] accumulator;

  function automatic logic [63:0] random64();
    return stimulus.random64();
  endfunction

  function automatic frame_t random72();
    return stimulus.random72();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.random_below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  // verdict
  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycles, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // stimulus
  task automatic random_routing();
    logic [63:0] west;
    logic [63:0] east;
    west = random64();
    east = random64();
    drive.rt_w_in = west[47:0];
    drive.rt_e_in = east[47:0];
    drive.carry_in = west[49:48];
    scan_in = east[51:48];
  endtask

  task automatic frame_request(logic sel, logic we, logic re, int address, frame_t data);
    drive.frm_sel = sel;
    drive.frm_we = we;
    drive.frm_re = re;
    drive.frm_addr = 6'(address);
    drive.frm_wdata = data;
    read_valid[2] = 1'b1;
    read_value[2] = '0;
    if (drive.rst_n && sel) begin
      if (re && address < FRAMES) read_value[2] = shadow[address];
      if (we && address < FRAMES) shadow[address] = data;
    end
  endtask

  task automatic frame_idle();
    frame_request(1'b0, 1'(random_below(2)), 1'(random_below(2)), random_below(64), random72());
  endtask

  task automatic random_read();
    frame_request(1'b1, 1'b0, 1'b1, chance(85) ? random_below(FRAMES) : FRAMES + random_below(64 - FRAMES),
                  random72());
  endtask

  // checks at three quarters of the cycle
  function automatic void compare_bus(string name, logic [OUTPUTS-1:0] actual,
                                      logic [OUTPUTS-1:0] wanted, int cluster);
    if (actual != wanted) begin
      int first;
      first = 0;
      for (int i = OUTPUTS - 1; i >= 0; i--) if (actual[i] != wanted[i]) first = i;
      fail($sformatf("%s[%0d] (slot %0d register %0d) is %b, model %b, frame B %h, bus %h, model %h",
                     name, first, first / 4, first % 4, actual[first], wanted[first],
                     model.frames[2 * (cluster * N + first / 4) + 1], actual, wanted));
    end
  endfunction

  // with test_mode high every output is its register's Q
  function automatic void check_held(string name, logic [OUTPUTS-1:0] actual, int cluster);
    logic [OUTPUTS-1:0] held;
    for (int s = 0; s < N; s++) held[4 * s +: 4] = model.q[cluster * N + s];
    if (actual != held) begin
      int first;
      first = 0;
      for (int i = OUTPUTS - 1; i >= 0; i--) if (actual[i] != held[i]) first = i;
      fail($sformatf("%s[%0d] (slot %0d register %0d) is %b with test_mode high, register %b, bus %h, registers %h",
                     name, first, first / 4, first % 4, actual[first], held[first], actual, held));
    end
  endfunction

  function automatic void check_adder();
    for (int c = 0; c < 2; c++) begin
      logic [47:0] routing;
      logic [OUTPUTS-1:0] actual;
      longint unsigned a;
      longint unsigned b;
      longint unsigned carry;
      longint unsigned sum;
      routing = c == 0 ? drive.rt_w_in : drive.rt_e_in;
      actual = c == 0 ? rt_w_out : rt_e_out;
      case (adder_carry_code)
        0: carry = 64'(drive.carry_in[c]);
        1: carry = 0;
        2: carry = 1;
        default: carry = 64'(routing[stimulus.adder_input(0, 5)]);
      endcase
      a = 0;
      b = 0;
      for (int s = 0; s < N; s++) begin
        a |= 64'(routing[stimulus.adder_input(s, 0)]) << (2 * s);
        a |= 64'(routing[stimulus.adder_input(s, 1)]) << (2 * s + 1);
        b |= 64'(routing[stimulus.adder_input(s, 6)]) << (2 * s);
        b |= 64'(routing[stimulus.adder_input(s, 7)]) << (2 * s + 1);
      end
      sum = a + b + carry;
      if (carry_out[c] != sum[2 * N])
        fail($sformatf("cluster %0d carry_out is %b, %h + %h + %0d gives %b", c, carry_out[c], a, b, carry, sum[2 * N]));
      if (model.bypass_enable && !drive.test_mode) begin
        for (int s = 0; s < N; s++) begin
          longint unsigned mask;
          longint unsigned partial;
          mask = (64'd1 << (2 * s + 2)) - 1;
          partial = (a & mask) + (b & mask) + carry;
          if (actual[4 * s +: 3] != {partial[2 * s + 2], sum[2 * s +: 2]})
            fail($sformatf("cluster %0d slot %0d carry and sums are %b, %h + %h + %0d gives %b", c, s,
                           actual[4 * s +: 3], a, b, carry, {partial[2 * s + 2], sum[2 * s +: 2]}));
        end
      end
    end
  endfunction

  function automatic void check_accumulator();
    for (int c = 0; c < 2; c++) begin
      logic [OUTPUTS-1:0] actual;
      actual = c == 0 ? rt_w_out : rt_e_out;
      for (int s = 0; s < N; s++) begin
        if (actual[4 * s +: 2] != accumulator[c][2 * s +: 2])
          fail($sformatf("cluster %0d accumulator bits %0d and %0d are %b, expected %b", c, 2 * s + 1, 2 * s,
                         actual[4 * s +: 2], accumulator[c][2 * s +: 2]));
      end
    end
  endfunction

  function automatic void advance_accumulator();
    for (int c = 0; c < 2; c++) begin
      logic [47:0] routing;
      logic [31:0] data;
      routing = c == 0 ? drive.rt_w_in : drive.rt_e_in;
      data = '0;
      for (int s = 0; s < N; s++) begin
        data[2 * s] = routing[stimulus.accumulator_input(s, 6)];
        data[2 * s + 1] = routing[stimulus.accumulator_input(s, 7)];
      end
      if (!drive.rst_n) accumulator[c] = '0;
      else accumulator[c] = (accumulator[c] + data + 32'(drive.carry_in[c])) & ((32'd1 << (2 * N)) - 1);
    end
  endfunction

  function automatic void check_outputs();
    // scan_out is tied low in the rtl and carries the chains in the layout, so it has no
    // value to check outside shift
    if (port_known) begin
      if (frm_rdata != model.frm_rdata)
        fail($sformatf("frm_rdata is %h, model %h", frm_rdata, model.frm_rdata));
      if (read_valid[0] && frm_rdata != read_value[0])
        fail($sformatf("frm_rdata is %h, requests give %h", frm_rdata, read_value[0]));
    end

    if (last_edge_reset && (!model.bypass_enable || drive.test_mode) && (rt_w_out != '0 || rt_e_out != '0))
      fail($sformatf("registers not cleared by rst_n, west %h, east %h", rt_w_out, rt_e_out));

    if (registers_known && drive.test_mode) begin
      check_held("rt_w_out", rt_w_out, 0);
      check_held("rt_e_out", rt_e_out, 1);
    end

    if (registers_known && &frames_known && model.bypass_known) begin
      if (model.loop) fail("the configuration in use has a combinational loop");
      compare_bus("rt_w_out", rt_w_out, model.rt_w_out, 0);
      compare_bus("rt_e_out", rt_e_out, model.rt_e_out, 1);
      if (carry_out != model.carry_out)
        fail($sformatf("carry_out is %b, model %b", carry_out, model.carry_out));
      if (coverage_on) stimulus.collect_coverage(model, drive.rst_n, drive.test_mode);
    end

    case (direct_mode)
      DIRECT_ADDER: check_adder();
      DIRECT_ACCUMULATOR: check_accumulator();
      default: ;
    endcase
  endfunction

  // The checker alone calls the model and the output checks, so that they are compiled once.
  // A run drives its inputs for a cycle and then waits in cycle().
  event drive_point;

  task automatic cycle();
    @(drive_point);
  endtask

  task automatic run_checker();
    forever begin
      #(period_ns / 2.0 * 1ns);
      model.evaluate(drive);
      check_outputs();

      @(posedge fab_clk);
      if (!drive.rst_n && model.request_sel && (model.request_we || model.request_re))
        fail("bench error: frame request registered just before rst_n fell");
      if (model.request_sel && model.request_we && model.request_address < FRAMES)
        frames_known[model.request_address] = 1'b1;
      if (direct_mode == DIRECT_ACCUMULATOR) advance_accumulator();
      model.step(drive);
      if (!drive.rst_n) begin
        port_known = 1'b1;
        if (&frames_known) registers_known = 1'b1;
      end
      last_edge_reset = !drive.rst_n;
      read_value[0] = read_value[1];
      read_valid[0] = read_valid[1];
      read_value[1] = read_value[2];
      read_valid[1] = read_valid[2];
      read_valid[2] = 1'b0;
      cycles++;
      if (cycles > CYCLE_LIMIT) fail("watchdog, cycle limit reached");

      #(period_ns / 4.0 * 1ns);
      -> drive_point;
    end
  endtask

  // No request is registered on the edge before rst_n falls, because whether its write then
  // takes place is not defined.
  task automatic reset_cycles(int count, bit requests);
    if (model.request_sel || drive.frm_sel) begin
      frame_idle();
      cycle();
    end
    drive.rst_n = 1'b0;
    repeat (count) begin
      random_routing();
      if (requests) frame_request(1'b1, 1'(random_below(2)), 1'(random_below(2)), random_below(64), random72());
      else frame_idle();
      cycle();
    end
    drive.rst_n = 1'b1;
    power_up = 1'b0;
  endtask

  task automatic load_frames(frame_list_t frames);
    int order [$];
    stimulus.frame_order(order);
    drive.byp_en = 1'b0;
    foreach (order[i]) begin
      random_routing();
      frame_request(1'b1, 1'b1, 1'(frames_known[order[i]] && chance(30)), order[i], frames[order[i]]);
      cycle();
    end
    random_routing();
    frame_idle();
    cycle();
  endtask

  task automatic read_all_frames();
    int order [$];
    stimulus.frame_order(order);
    foreach (order[i]) begin
      random_routing();
      frame_request(1'b1, 1'b0, 1'b1, order[i], random72());
      cycle();
    end
    random_routing();
    frame_idle();
    cycle();
    foreach (shadow[f]) if (model.frames[f] != shadow[f]) fail("model frames differ from the requests issued");
  endtask

  task automatic start_tile(frame_list_t frames);
    drive = '0;
    reset_cycles(3, 1'b0);
    load_frames(frames);
    reset_cycles(2, 1'b0);
  endtask

  // runs
  task automatic test_frames();
    frame_list_t contents;
    bit used [frame_t];
    int requests;

    foreach (contents[f]) begin
      do contents[f] = random72();
      while (used.exists(contents[f]) || contents[f] == '0);
      used[contents[f]] = 1'b1;
    end
    start_tile(contents);
    read_all_frames();

    // write and read together, also twice in a row on one frame
    requests = FRAMES + 2;
    for (int i = 0; i < requests; i++) begin
      int address;
      address = i < FRAMES ? i : 5;
      random_routing();
      frame_request(1'b1, 1'b1, 1'b1, address, ~shadow[address]);
      cycle();
    end
    read_all_frames();

    // numbers with no frame
    requests = 3 * (64 - FRAMES);
    for (int i = 0; i < requests; i++) begin
      random_routing();
      frame_request(1'b1, 1'(i % 3 != 1), 1'(i % 3 != 0), FRAMES + i / 3, random72());
      cycle();
    end
    read_all_frames();

    // not selected
    requests = 4 * FRAMES;
    for (int i = 0; i < requests; i++) begin
      random_routing();
      frame_request(1'b0, 1'(random_below(2)), 1'(random_below(2)), i % 64, random72());
      cycle();
    end
    read_all_frames();

    // requests in reset, then in the first cycle after it
    reset_cycles(12, 1'b1);
    random_routing();
    frame_request(1'b1, 1'b1, 1'b1, 7, random72());
    cycle();
    random_routing();
    frame_request(1'b1, 1'b0, 1'b1, 7, random72());
    cycle();
    read_all_frames();

    // random traffic, often on the frame just used
    requests = 1500;
    for (int i = 0; i < requests; i++) begin
      int address;
      random_routing();
      address = chance(30) ? int'(drive.frm_addr) : chance(85) ? random_below(FRAMES) : random_below(64);
      frame_request(1'(chance(80)), 1'(random_below(2)), 1'(random_below(2)), address, random72());
      cycle();
    end
    read_all_frames();
  endtask

  task automatic test_random();
    frame_list_t frames;
    string message;
    int configurations;
    int attempts;

    message = stimulus.check_loop_detection();
    if (message != "") fail(message);
    coverage_on = 1'b1;
    drive = '0;
    reset_cycles(3, 1'b0);

    configurations = 2 * ROUND;
    for (int j = 0; j < configurations; j++) begin
      if (j % ROUND == 0) stimulus.new_schedule();
      message = stimulus.draw_configuration(j % ROUND, frames);
      if (message != "") fail(message);
      load_frames(frames);
      if (j == 0) reset_cycles(2, 1'b0);

      // test_mode raised for four cycles inside a stretch of byp_en high
      for (int i = 0; i < 40; i++) begin
        random_routing();
        drive.byp_en = i >= 16 && i < 26 ? 1'b1 : chance(85);
        drive.test_mode = i >= 18 && i < 22;
        if (chance(25)) random_read();
        else frame_idle();
        cycle();
      end
    end

    // taps and bypasses that the random configurations left
    attempts = 0;
    stimulus.closure_configuration(frames);
    while ((stimulus.open_taps > 0 || stimulus.open_bypasses > 0) && attempts < 12) begin
      $display("closing %0d taps and %0d bypassed outputs with a directed configuration",
               stimulus.open_taps, stimulus.open_bypasses);
      load_frames(frames);
      repeat (40) begin
        random_routing();
        drive.byp_en = chance(85);
        frame_idle();
        cycle();
      end
      attempts++;
      stimulus.closure_configuration(frames);
    end

    message = stimulus.report_coverage();
    if (message != "") fail({"not reached:", message});
  endtask

  task automatic test_carry();
    frame_list_t frames;
    stimulus.adder_frames(frames);
    start_tile(frames);
    direct_mode = DIRECT_ADDER;
    adder_carry_code = 0;

    // random operands
    repeat (200) begin
      random_routing();
      drive.byp_en = chance(90);
      frame_idle();
      cycle();
    end

    // every stage propagates
    for (int i = 0; i < 100; i++) begin
      random_routing();
      propagate_routing();
      drive.byp_en = 1'b1;
      drive.carry_in = 2'(i);
      frame_idle();
      cycle();
    end

    // carry into slot 0 from each source, ending with the chain input again
    for (int code = 1; code <= 4; code++) begin
      direct_mode = DIRECT_NONE;
      for (int c = 0; c < 2; c++) begin
        frame_t b;
        b = frames[2 * c * N + 1];
        b[63:62] = 2'(code % 4);
        random_routing();
        frame_request(1'b1, 1'b1, 1'b0, 2 * c * N + 1, b);
        cycle();
      end
      random_routing();
      frame_idle();
      cycle();
      direct_mode = DIRECT_ADDER;
      adder_carry_code = code % 4;
      for (int i = 0; i < 60; i++) begin
        random_routing();
        if (i % 2 == 0) propagate_routing();
        drive.byp_en = 1'b1;
        frame_idle();
        cycle();
      end
    end
  endtask

  function automatic void propagate_routing();
    for (int s = 0; s < N; s++) begin
      drive.rt_w_in[stimulus.adder_input(s, 6)] = !drive.rt_w_in[stimulus.adder_input(s, 0)];
      drive.rt_w_in[stimulus.adder_input(s, 7)] = !drive.rt_w_in[stimulus.adder_input(s, 1)];
      drive.rt_e_in[stimulus.adder_input(s, 6)] = !drive.rt_e_in[stimulus.adder_input(s, 0)];
      drive.rt_e_in[stimulus.adder_input(s, 7)] = !drive.rt_e_in[stimulus.adder_input(s, 1)];
    end
  endfunction

  task automatic test_reset();
    frame_list_t frames;
    string message;

    stimulus.new_schedule();
    message = stimulus.draw_configuration(random_below(ROUND), frames);
    if (message != "") fail(message);
    start_tile(frames);

    for (int iteration = 0; iteration < 8; iteration++) begin
      int address;

      repeat (20 + random_below(40)) begin
        random_routing();
        drive.byp_en = chance(80);
        if (chance(30)) random_read();
        else frame_idle();
        cycle();
      end

      drive.byp_en = 1'(iteration % 2 == 0);
      drive.test_mode = iteration % 4 == 2;
      reset_cycles(iteration < 2 ? 1 : 1 + random_below(6), 1'b1);
      drive.test_mode = 1'b0;

      // request in the first cycle after release, on a LUT frame so that no loop can form
      address = 2 * random_below(MODULES);
      random_routing();
      case (iteration % 4)
        0: frame_request(1'b1, 1'b1, 1'b0, address, random72());
        1: frame_request(1'b1, 1'b0, 1'b1, address, random72());
        2: frame_request(1'b1, 1'b1, 1'b1, address, random72());
        default: frame_request(1'b1, 1'b0, 1'b1, address + 1, random72());
      endcase
      cycle();
      random_routing();
      frame_request(1'b1, 1'b0, 1'b1, address, random72());
      cycle();
      read_all_frames();
    end
  endtask

  task automatic test_workload();
    frame_list_t frames;
    int window;

    stimulus.accumulator_frames(frames);
    start_tile(frames);
    accumulator = '0;
    direct_mode = DIRECT_ACCUMULATOR;
    drive.byp_en = 1'b1;
    repeat (16) begin
      random_routing();
      frame_idle();
      cycle();
    end

    // frames are read in turn every fourth cycle, as the scrubber does
    window = 4000;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    for (int i = 0; i < window; i++) begin
      random_routing();
      if (i % 4 == 0) frame_request(1'b1, 1'b0, 1'b1, (i / 4) % FRAMES, random72());
      else frame_idle();
      cycle();
    end
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("FIGURE cycles %0d", window);

    read_all_frames();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "frames";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(64'(seed) * 64'h2545F4914F6CDD1D + 64'(test_name.len()));
    model = new();
    drive = '0;
    direct_mode = DIRECT_NONE;
    scan_in = '0;

    fork
      forever #(period_ns / 2.0 * 1ns) fab_clk = ~fab_clk;
      begin
        #(CYCLE_LIMIT * period_ns * 1.5 * 1ns);
        fail("watchdog, time limit reached");
      end
    join_none

    @(posedge fab_clk);
    #(period_ns / 4.0 * 1ns);
    fork
      run_checker();
    join_none

    case (test_name)
      "frames": test_frames();
      "random": test_random();
      "carry": test_carry();
      "reset": test_reset();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d cycles", test_name, cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
