`timescale 1ns/1ps

module clb_fabric_tb;
  import clb_fabric_model_pkg::*;

  // ports
  logic         fab_clk = 0;
  logic         fab_rst_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         cfg_irq;
  logic         rx_valid = 0;
  logic [255:0] rx_data = '0;
  logic         rx_ready;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic         tx_ready = 0;
  logic         scan_en = 0;
  // test_mode is high from power-up to the end of the first reset, as the integration notes
  // ask: a random power-up configuration can close a loop through a module's bypass, which
  // oscillates until the first clock edge in reset clears the bypass enable
  logic         test_mode = 1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  clb_fabric dut (.*);

  // run arguments
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real pclk_period_ns = 5.0;
  int max_errors = 1;
  bit verbose = 0;

  random_source random;
  random_source ready_random;
  frame_store store;
  fabric_config fabric;
  path_model paths;
  cluster_model clusters[2];

  longint cycle = 0;
  longint pclk_cycle = 0;
  int errors = 0;
  bit scrubbing = 1;

  always @(posedge fab_clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // reset and clear pass monitor
  bit reset_seen = 0;
  int fab_low_edges = 0;
  int edges_since_release = 1000;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low_edges <= fab_low_edges + 1;
      edges_since_release <= 0;
      if (fab_low_edges >= 2 && (rx_ready || tx_valid))
        tb.fail($sformatf("rx_ready %0b tx_valid %0b during fabric reset", rx_ready, tx_valid));
    end else begin
      fab_low_edges <= 0;
      if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
      if (reset_seen && edges_since_release < TOP_FRAMES && (rx_ready || tx_valid))
        tb.fail($sformatf("rx_ready %0b tx_valid %0b %0d edges after fabric reset, before the clear pass ends",
                       rx_ready, tx_valid, edges_since_release));
    end
  end

  // tx port protocol
  bit previous_tx_valid = 0;
  bit previous_tx_ready = 0;
  logic [255:0] previous_tx_data = '0;

  always @(posedge fab_clk) begin
    if (fab_rst_n && reset_seen && fab_low_edges == 0 && previous_tx_valid && !previous_tx_ready &&
        (!tx_valid || tx_data != previous_tx_data))
      tb.fail("tx_valid or tx_data changed while tx_ready was low");
    previous_tx_valid <= tx_valid;
    previous_tx_ready <= tx_ready;
    previous_tx_data <= tx_data;
  end

`ifdef FRAME_READ_PROBE
  // frame read latency
  // the monitor reads the engine's launch and result strobes inside the fabric, which the
  // sign-off bench may not do and a flat netlist does not have, so it is built only with
  // FRAME_READ_PROBE defined. +read_latency_limit=N lowers the limit for a failing run.
  localparam int READ_LATENCY_LIMIT = 5;
  localparam int READ_LOST_CYCLES = 16;
  localparam int PATH_APB = 0;
  localparam int PATH_STREAM = 1;
  localparam int PATH_SCRUB = 2;
  localparam string PATH_NAME[3] = '{"apb", "stream", "scrub"};

  typedef struct {
    int path;
    longint launched;
  } read_launch_t;

  // one queue serves all paths, because Verilator 5.046 loses entries when a function pops
  // a queue picked from an array of queues by its argument
  read_launch_t read_launches[$];
  int read_latency_limit = READ_LATENCY_LIMIT;
  int reads_timed[3] = '{0, 0, 0};
  int read_latency_max = -1;
  int read_latency_min = -1;

  initial void'($value$plusargs("read_latency_limit=%d", read_latency_limit));

  function automatic void read_returned(int path, longint edge_index);
    int found[$];
    int latency;
    found = read_launches.find_first_index(entry) with (entry.path == path);
    if (found.size() == 0) begin
      tb.fail($sformatf("%s read result on edge %0d with no read launched", PATH_NAME[path], edge_index));
      return;
    end
    latency = int'(edge_index - read_launches[found[0]].launched);
    read_launches.delete(found[0]);
    reads_timed[path]++;
    if (read_latency_max < 0 || latency > read_latency_max) read_latency_max = latency;
    if (read_latency_min < 0 || latency < read_latency_min) read_latency_min = latency;
    if (latency > read_latency_limit)
      tb.fail($sformatf("%s frame read latency %0d cycles, limit %0d", PATH_NAME[path], latency,
                        read_latency_limit));
  endfunction

  function automatic void report_read_latency();
    tb.note($sformatf("frame reads timed: %0d apb, %0d stream, %0d scrub", reads_timed[PATH_APB],
                      reads_timed[PATH_STREAM], reads_timed[PATH_SCRUB]));
    if (read_latency_max < 0) begin
      tb.fail("no frame read was timed");
      return;
    end
    $display("FIGURE frame_read_latency_cycles %0d", read_latency_max);
    $display("FIGURE frame_read_latency_min_cycles %0d", read_latency_min);
  endfunction

  // launch on the edge that the frame bus registers the address, result on the edge that
  // the engine or the scrubber registers the checked data. The strobes are sampled on the
  // falling edge, where the inputs of the next rising edge have settled, and cycle then
  // holds that edge's number.
  always @(negedge fab_clk) begin
    if (verbose && (dut.u_engine.launch_read || dut.u_engine.frame_result_valid ||
                    dut.u_engine.response_valid || dut.u_engine.scrub_result))
      tb.note($sformatf("edge %0d: launch %0b in phase %0d, apb %0b, results apb %0b stream %0b scrub %0b",
                        cycle, dut.u_engine.launch_read, dut.u_engine.slot_phase, dut.u_engine.frame_launched,
                        dut.u_engine.frame_result_valid, dut.u_engine.response_valid, dut.u_engine.scrub_result));
    if (!dut.fabric_rst_n) begin
      read_launches.delete();
    end else begin
      // a host result's valid is seen one edge after the result is registered
      if (dut.u_engine.frame_result_valid) read_returned(PATH_APB, cycle - 1);
      if (dut.u_engine.response_valid) read_returned(PATH_STREAM, cycle - 1);
      if (dut.u_engine.scrub_result) read_returned(PATH_SCRUB, cycle);
      if (read_launches.size() > 0 && cycle - read_launches[0].launched >= READ_LOST_CYCLES) begin
        tb.fail($sformatf("%s frame read launched on edge %0d has no checked data after %0d cycles",
                          PATH_NAME[read_launches[0].path], read_launches[0].launched, READ_LOST_CYCLES));
        read_launches.delete(0);
      end

      if (dut.u_engine.launch_read) begin
        if (dut.u_engine.slot_phase == 2'd2) read_launches.push_back('{PATH_SCRUB, cycle});
        else if (dut.u_engine.frame_launched) read_launches.push_back('{PATH_APB, cycle});
        else read_launches.push_back('{PATH_STREAM, cycle});
      end
    end
  end
`endif

  // apb master
  int apb_tickets = 0;
  int apb_serving = 0;
  int apb_last_cycles = 0;

  // rx stream driver
  typedef struct {
    bit [255:0] data;
    int gap;
    bit is_command;
  } rx_item_t;

  rx_item_t rx_queue[$];
  rx_item_t rx_current;
  bit rx_presenting = 0;
  bit rx_drop = 0;
  int rx_idle = 0;
  int rx_accepted_count = 0;
  longint rx_accept_cycles[$];
  bit stream_reset_pending = 0;

  // the beat on the port is taken off the queue when presented
  always @(posedge fab_clk) begin
    if (rx_presenting && rx_ready) begin
      rx_presenting = 0;
      rx_idle = 0;
      if (!stream_reset_pending) tb.rx_accepted(rx_current);
    end else if (!rx_presenting) begin
      rx_idle++;
    end
    if (rx_drop) begin
      rx_presenting = 0;
      rx_drop = 0;
    end
    if (!rx_presenting && rx_queue.size() > 0 && rx_idle >= rx_queue[0].gap) begin
      rx_current = rx_queue.pop_front();
      rx_presenting = 1;
    end
    rx_valid <= rx_presenting;
    rx_data <= rx_current.data;
  end

  bit [15:0] next_tag = 0;

  // tx expectations
  typedef struct {
    bit [9:0] address;
    bit [15:0] tag;
    bit [63:0] data;
    bit [7:0] check;
    bit sec;
    bit ded;
    bit address_error;
    bit corrected_allowed;
    bit [71:0] stored;
  } response_t;

  response_t tx_expect[$];
  longint tx_cycles[$];
  bit record_tx_cycles = 0;
  bit run_beats_allowed = 0;

  localparam int RUN_NONE = 0;
  localparam int RUN_SNAPSHOT = 1;
  localparam int RUN_PATH = 2;
  localparam int RUN_LOGIC = 3;
  int run_kind = RUN_NONE;

  // accumulator snapshots
  bit [255:0] snapshot_mask;
  bit [255:0] snapshot_states[$];
  int snapshot_index = 0;
  bit [255:0] last_snapshot;
  int sink_row[256];
  int sink_index[256];
  int seq_sink[8];
  int last_seq = -1;
  bit seq_check = 1;
  int snapshot_beats = 0;

  // pass-through paths
  localparam int PATH_GAP = 40;
  localparam int PATH_MARGIN = 4;
  bit [255:0] path_beats[$];
  int path_count = 0;
  int path_valid_delay = 0;
  int path_source[256];
  int path_delay[256];
  int path_checked_bits = 0;

  // layered random logic
  localparam int LOGIC_GAP = 30;
  localparam int LOGIC_SETTLE = 28;
  fabric_model logic_model;
  bit [255:0] logic_value[$];
  bit [255:0] logic_known[$];
  int logic_count = 0;
  int logic_checked_bits = 0;
  int logic_settle_max = 0;
  int logic_rank[8][2][N];
  int logic_role[8][2][N];

  always @(posedge fab_clk) begin
    if (tx_valid && tx_ready && fab_rst_n && !stream_reset_pending) begin
      if (record_tx_cycles) tx_cycles.push_back(cycle);
      if (verbose) tb.note($sformatf("tx %064h", tx_data));
      if (tx_expect.size() > 0) tb.response_received(tx_data);
      else if (!run_beats_allowed) tb.fail($sformatf("unexpected tx beat %064h", tx_data));
      else if (run_kind == RUN_SNAPSHOT) tb.snapshot_check(tx_data);
      else if (run_kind == RUN_PATH) tb.path_check(tx_data);
      else if (run_kind == RUN_LOGIC) tb.logic_check(tx_data);
    end
  end

  // tx ready patterns
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_hold = 0;

  always @(posedge fab_clk) begin
    case (ready_mode)
      READY_LOW: tx_ready <= 0;
      READY_HIGH: tx_ready <= 1;
      default: begin
        if (ready_hold > 0) ready_hold <= ready_hold - 1;
        else begin
          if (ready_random.chance(5)) ready_percent <= ready_random.range(0, 100);
          if (ready_random.chance(3)) begin
            ready_hold <= ready_random.range(5, 40);
            tx_ready <= ready_random.chance(50);
          end else begin
            tx_ready <= ready_random.chance(ready_percent);
          end
        end
      end
    endcase
  end

  // run configuration, in which the west clusters of rows 1 and 2 accumulate the rx stream
  localparam int CONTROL_SLOT = 10;
  localparam int COUNTER_SLOTS = 4;
  localparam int PERSONALITY_WORKLOAD = 0;
  localparam int PERSONALITY_STREAMS = 1;
  localparam int PERSONALITY_ECHO = 2;
  localparam int PERSONALITY_HOLD = 3;
  localparam int PERSONALITY_FLOOD = 4;

  int control_d_input;
  int control_e_input;

  // scrub pass lengths read over apb
  bit poll_active = 0;
  bit poll_done = 1;
  int pass_cycles_max = 0;
  int pass_samples = 0;

  bit frame_reads_active = 0;
  bit frame_reads_done = 1;

  // reset traffic
  bit stream_traffic = 0;
  bit apb_traffic = 0;
  bit apb_traffic_done = 1;
  bit [9:0] uncertain_address[$];
  bit [63:0] uncertain_old[$];
  bit [63:0] uncertain_new[$];

  localparam int RESET_FABRIC = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;

  // first rx command after a reset
  bit [9:0] first_frame;
  bit [63:0] first_data;

  // switch walks
  int walk_select[SWITCHES];
  bit walk_pending[SWITCHES];
  int walk_tap[8][2][N][4];
  bit walk_tap_pending[8][2][N][4];
  bit walk_reserved[8][2][N];
  int sample_switch[$];
  int sample_phase[$];
  bit covered[SWITCHES][8];
  int covered_count = 0;
  int walk_steps = 0;

  localparam int CONSTANT_TILE = 0;
  localparam int CONSTANT_SLOT = 4;
  localparam int VALID_TILE = 1;
  localparam int VALID_SLOT = 4;

  class bench;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
      if (errors >= max_errors) $finish;
    endfunction

    function void note(string message);
      $display("%0.3f ns: %s", $realtime, message);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge fab_clk);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted);
      int waited = 1;
      int ticket = apb_tickets++;
      while (apb_serving != ticket) @(posedge pclk);
      rdata = '0;
      error = 0;
      aborted = 0;
      @(posedge pclk);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= wdata;
      @(posedge pclk);
      apb_penable <= 1;
      forever begin
        @(posedge pclk);
        waited++;
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready) break;
        if (waited > 64) begin
          fail($sformatf("apb access to 0x%03h took more than 64 pclk cycles", address));
          aborted = 1;
          break;
        end
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_last_cycles = waited;
      apb_psel <= 0;
      apb_penable <= 0;
      apb_serving++;
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
      bit [31:0] ignored;
      bit aborted;
      apb_access(1, address, data, ignored, error, aborted);
      if (aborted) error = 1;
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] data, output bit error);
      bit aborted;
      apb_access(0, address, '0, data, error, aborted);
      if (aborted) error = 1;
    endtask

    task apb_expect_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error);
      bit error;
      apb_write(address, data, error);
      if (error != expect_error)
        fail($sformatf("apb write 0x%03h: PSLVERR %0b, expected %0b", address, error, expect_error));
    endtask

    task apb_expect_read(input bit [11:0] address, input bit [31:0] expected,
                                   input bit [31:0] mask, input bit expect_error);
      bit [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error != expect_error)
        fail($sformatf("apb read 0x%03h: PSLVERR %0b, expected %0b", address, error, expect_error));
      else if (!error && (data & mask) != (expected & mask))
        fail($sformatf("apb read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    endtask

    task apb_frame_command(input int operation, input bit [9:0] address, input bit [63:0] data,
                                     input bit [7:0] check, output bit error);
      bit e0, e1, e2, e3;
      apb_write(REG_FRAME_ADDRESS, 32'(address), e0);
      apb_write(REG_FRAME_DATA_LO, data[31:0], e1);
      apb_write(REG_FRAME_DATA_HI, data[63:32], e2);
      if (operation == OP_RAW) apb_write(REG_FRAME_CHECK, 32'(check), e3);
      else e3 = 0;
      if (e0 || e1 || e2 || e3) fail($sformatf("apb frame registers for 0x%03h gave PSLVERR", address));
      apb_write(REG_FRAME_COMMAND, 32'(operation), error);
    endtask

    // random frame b data sets no bypass, which could close a combinational loop. It also
    // takes a constant carry in, because a carry ripple through several tiles of random
    // modules needs more passes than the simulator's convergence limit.
    function bit [63:0] safe(bit [9:0] address, bit [63:0] data);
      if (address[9:6] < TOP_REGION && address[0]) begin
        data[55:52] = '0;
        data[63:62] = 2'd1;
      end
      return data;
    endfunction

    function int error_bit(bit [9:0] address);
      int position = random.below(64);
      while (address[9:6] < TOP_REGION && address[0] && (position / 4 == 13 || position == 62))
        position = random.below(64);
      return position;
    endfunction

    task apb_frame_write(input bit [9:0] address, input bit [63:0] data);
      bit error;
      data = safe(address, data);
      apb_frame_command(OP_WRITE, address, data, '0, error);
      if (error != !in_map(address)) fail($sformatf("apb frame write 0x%03h: PSLVERR %0b", address, error));
      store.write(address, data);
    endtask

    task apb_frame_raw(input bit [9:0] address, input bit [63:0] data, input bit [7:0] check);
      bit error;
      data = safe(address, data);
      apb_frame_command(OP_RAW, address, data, check, error);
      if (error != !in_map(address)) fail($sformatf("apb raw write 0x%03h: PSLVERR %0b", address, error));
      store.raw_write(address, data, check);
    endtask

    task apb_frame_read(input bit [9:0] address, output bit [63:0] data, output bit [7:0] check,
                                  output bit [2:0] result, output bit error);
      bit [31:0] low, high, check_word, result_word;
      bit e0, e1, e2, e3;
      apb_frame_command(OP_READ, address, '0, '0, error);
      apb_read(REG_FRAME_DATA_LO, low, e0);
      apb_read(REG_FRAME_DATA_HI, high, e1);
      apb_read(REG_FRAME_CHECK, check_word, e2);
      apb_read(REG_FRAME_RESULT, result_word, e3);
      if (e0 || e1 || e2 || e3) fail($sformatf("apb frame result registers for 0x%03h gave PSLVERR", address));
      data = {high, low};
      check = check_word[7:0];
      result = result_word[2:0];
    endtask

    task apb_frame_check(input bit [9:0] address);
      bit [63:0] data;
      bit [7:0] check;
      bit [2:0] result;
      bit error;
      apb_frame_read(address, data, check, result, error);
      if (error != !in_map(address))
        fail($sformatf("apb frame read 0x%03h: PSLVERR %0b", address, error));
      else if (!store.accept_read(address, data, check, result[0], result[1], result[2], scrubbing))
        fail($sformatf("apb frame read 0x%03h: data %016h check %02h result %03b, expected %016h %02h",
                       address, data, check, result, store.data(address), store.stored[address][71:64]));
    endtask

    function void rx_flush();
      rx_queue.delete();
      rx_drop = 1;
    endfunction

    function void send_command(int operation, bit [9:0] address, bit [63:0] data, bit [7:0] check,
                                         int gap = 0);
      rx_item_t item;
      item.data = command(operation, address, data, check, next_tag, random.beat());
      item.gap = gap;
      item.is_command = 1;
      next_tag++;
      rx_queue.push_back(item);
    endfunction

    function void send_data(bit [255:0] data, int gap = 0);
      rx_item_t item;
      item.data = data;
      item.gap = gap;
      item.is_command = 0;
      rx_queue.push_back(item);
    endfunction

    task wait_rx_empty(int timeout = 20000);
      int waited = 0;
      while ((rx_queue.size() > 0 || rx_presenting) && waited < timeout) begin
        @(posedge fab_clk);
        waited++;
      end
      if (rx_queue.size() > 0 || rx_presenting) fail($sformatf("%0d rx beats not taken", rx_queue.size() + 1));
    endtask

    function void command_accepted(bit [255:0] beat);
      int operation = int'(beat[97:96]);
      bit [9:0] address = beat[89:80];
      run_beats_allowed = 0;
      case (operation)
        OP_READ: begin
          response_t expected;
          expected.address = address;
          expected.tag = beat[127:112];
          store.expected(address, expected.data, expected.check, expected.sec, expected.ded,
                         expected.address_error);
          expected.corrected_allowed = scrubbing && expected.sec;
          expected.stored = store.stored[address];
          tx_expect.push_back(expected);
        end
        OP_WRITE: store.write(address, beat[63:0]);
        OP_RAW: store.raw_write(address, beat[63:0], beat[71:64]);
        default: ;
      endcase
    endfunction

    function void response_received(bit [255:0] beat);
      response_t expected = tx_expect.pop_front();
      bit [255:0] want = response(expected.address, expected.data, expected.check, expected.sec,
                                  expected.ded, expected.address_error, expected.tag);
      if (beat == want) return;
      if (expected.corrected_allowed &&
          beat == response(expected.address, expected.data, encode(expected.data), 0, 0, 0, expected.tag)) begin
        if (store.stored[expected.address] == expected.stored)
          store.stored[expected.address] = {encode(expected.data), expected.data};
        return;
      end
      fail($sformatf("tx response tag %04h: got addr %03h data %016h check %02h flags %03b tag %04h, expected addr %03h data %016h check %02h flags %03b",
                     expected.tag, beat[89:80], beat[63:0], beat[71:64], beat[100:98], beat[127:112],
                     expected.address, expected.data, expected.check,
                     {expected.address_error, expected.ded, expected.sec}));
    endfunction

    function bit [255:0] snapshot_value();
      bit [255:0] value = '0;
      for (int q = 0; q < 256; q++)
        if (snapshot_mask[q]) value[q] = clusters[sink_row[q] - 1].output_bit(sink_index[q]);
      return value;
    endfunction

    function void snapshot_step(bit [255:0] beat);
      for (int i = 0; i < 2; i++) begin
        string problem = clusters[i].step(beat);
        if (problem != "") fail({"model: ", problem});
      end
      snapshot_states.push_back(snapshot_value());
      if (verbose) note($sformatf("model state %0d", snapshot_states.size() - 1));
    endfunction

    function void snapshot_restart();
      snapshot_states.delete();
      snapshot_states.push_back(snapshot_value());
      snapshot_index = 0;
      last_snapshot = snapshot_states[0];
      last_seq = -1;
    endfunction

    function void snapshot_check(bit [255:0] beat);
      int found = -1;
      int seq = 0;
      for (int i = snapshot_index; i < snapshot_states.size(); i++)
        if ((beat & snapshot_mask) == snapshot_states[i]) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("tx snapshot matches no state from %0d to %0d of the model", snapshot_index,
                       snapshot_states.size() - 1));
        return;
      end
      snapshot_index = found;
      last_snapshot = beat & snapshot_mask;
      snapshot_beats++;
      if (verbose) note($sformatf("snapshot state %0d of %0d", found, snapshot_states.size() - 1));
      for (int i = 0; i < 8; i++) seq[i] = beat[seq_sink[i]];
      if (seq_check && last_seq >= 0 && seq != (last_seq + 1) % 256)
        fail($sformatf("tx sequence %0d after %0d", seq, last_seq));
      last_seq = seq;
    endfunction

    function void path_check(bit [255:0] beat);
      int k = path_count++;
      if (k >= path_beats.size()) begin
        fail($sformatf("tx beat %0d with only %0d rx beats", k, path_beats.size()));
        return;
      end
      for (int q = 0; q < 256; q++) begin
        int source = path_source[q];
        int skew = path_valid_delay - path_delay[q];
        bit expected;
        if (source == SOURCE_ZERO) expected = 0;
        else if (source == SOURCE_ONE) expected = 1;
        else if (source < 0 || source == SOURCE_TX_READY) continue;
        else if (skew > PATH_GAP - PATH_MARGIN || -skew > PATH_GAP - PATH_MARGIN) continue;
        else if (source == SOURCE_RX_VALID) expected = skew == 0;
        else if (skew >= 0) expected = path_beats[k][source];
        else if (k == 0) continue;
        else expected = path_beats[k - 1][source];
        path_checked_bits++;
        if (beat[q] != expected)
          fail($sformatf("tx beat %0d bit %0d is %0b, expected %0b from source %0d delay %0d (valid delay %0d)",
                         k, q, beat[q], expected, source, path_delay[q], path_valid_delay));
      end
    endfunction

    function void data_accepted(bit [255:0] beat);
      if (tx_expect.size() > 0) fail("rx data beat taken while read responses are outstanding");
      case (run_kind)
        RUN_SNAPSHOT: snapshot_step(beat);
        RUN_PATH: path_beats.push_back(beat);
        RUN_LOGIC: logic_step(beat);
        default: ;
      endcase
    endfunction

    function void rx_accepted(rx_item_t item);
      rx_accepted_count++;
      rx_accept_cycles.push_back(cycle);
      if (verbose) note($sformatf("rx %s %064h", item.is_command ? "command" : "data", item.data));
      if (item.is_command) command_accepted(item.data);
      else data_accepted(item.data);
    endfunction

    // common sequences
    task wait_tx_empty(int timeout = 20000);
      int waited = 0;
      while (tx_expect.size() > 0 && waited < timeout) begin
        @(posedge fab_clk);
        waited++;
      end
      if (tx_expect.size() > 0) fail($sformatf("%0d read responses missing", tx_expect.size()));
    endtask

    task wait_stream_idle();
      wait_rx_empty();
      wait_tx_empty();
      wait_cycles(24);
    endtask

    task wait_ready(int timeout_pclk = 400);
      bit [31:0] value;
      bit error;
      for (int i = 0; i < timeout_pclk; i += 4) begin
        apb_read(REG_IRQ_STATUS, value, error);
        if (!error && value[2]) return;
        wait_pclk(2);
      end
      fail("IRQ_STATUS.READY did not rise after fabric reset");
    endtask

    function void model_fabric_reset();
      store.clear();
      tx_expect.delete();
      run_beats_allowed = 0;
      foreach (clusters[i]) clusters[i].reset();
      snapshot_restart();
      scrubbing = 1;
    endfunction

    task reset_both();
      stream_reset_pending = 1;
      reset_seen = 1;
      fab_rst_n = 0;
      presetn = 0;
      apb_psel <= 0;
      apb_penable <= 0;
      #(65.0 + random.below(5000) / 1000.0);
      rx_flush();
      model_fabric_reset();
      fab_rst_n = 1;
      test_mode = 0;
      #(random.below(3000) / 1000.0);
      presetn = 1;
      stream_reset_pending = 0;
      wait_pclk(4);
      wait_ready();
    endtask

    task set_scrub(bit enable);
      apb_expect_write(REG_CONTROL, 32'(enable), 0);
      scrubbing = enable;
    endtask

    // beats not yet taken when the request lands are taken in the new mode
    task request_mode(bit run);
      if (run) begin
        run_beats_allowed = 1;
        last_seq = -1;
      end
      apb_expect_write(REG_MODE_REQUEST, 32'(run), 0);
      foreach (rx_queue[i]) rx_queue[i].is_command = !run;
      if (rx_presenting) rx_current.is_command = !run;
    endtask

    task wait_mode(bit run, int timeout_pclk = 2000);
      bit [31:0] value;
      bit error;
      for (int i = 0; i < timeout_pclk; i += 8) begin
        apb_read(REG_STATUS, value, error);
        if (!error && value[0] == run && !value[1]) return;
        wait_pclk(4);
      end
      fail($sformatf("mode did not switch to %s", run ? "RUN" : "LOAD"));
    endtask

    task set_mode(bit run);
      request_mode(run);
      wait_mode(run);
    endtask

    // stream frame access
    task stream_read(bit [9:0] address, int gap = 0);
      send_command(OP_READ, address, random.next(), random.next()[7:0], gap);
    endtask

    task stream_check(bit [9:0] addresses[$]);
      foreach (addresses[i]) stream_read(addresses[i]);
      wait_stream_idle();
    endtask

    // writes every frame whose stored value differs from the configuration, or all frames
    function void queue_config(bit every_frame);
      bit [9:0] order[$];
      for (int f = 0; f < TOP_FRAMES; f++) order.push_back(frame_address(TOP_REGION, f));
      for (int t = 0; t < 8; t++)
        for (int m = 0; m < 2 * N; m++) begin
          order.push_back(frame_address(t, 2 * m + 1));
          order.push_back(frame_address(t, 2 * m));
        end
      foreach (order[i]) begin
        bit [63:0] data = fabric.frame_data(order[i]);
        if (every_frame || store.stored[order[i]] != {encode(data), data})
          send_command(OP_WRITE, order[i], data, random.next()[7:0]);
      end
    endfunction

    task write_config();
      queue_config(0);
      wait_rx_empty();
      wait_cycles(16);
    endtask

    function int valid_input(int row);
      return row == 1 ? 16 : 34;
    endfunction

    function bit reserved_input(int row, int i);
      return i == valid_input(row) || i == valid_input(row) + 1;
    endfunction

    function int random_input(int row, int wanted_residue);
      int i = 4 * random.below(12) + wanted_residue;
      while (reserved_input(row, i)) i = 4 * random.below(12) + wanted_residue;
      return i;
    endfunction

    function bit [63:0] control_lut(int personality);
      bit [63:0] lut;
      for (int x = 0; x < 32; x++) begin
        bit d = x[0];
        bit e = x[1];
        bit v = x[2];
        bit ready = x[3];
        bit tx_valid_next, rx_ready_next;
        case (personality)
          PERSONALITY_WORKLOAD: begin
            tx_valid_next = ready;
            rx_ready_next = 1;
          end
          PERSONALITY_STREAMS: begin
            tx_valid_next = ready & (v | d);
            rx_ready_next = !(v & e);
          end
          PERSONALITY_ECHO: begin
            tx_valid_next = ready & v;
            rx_ready_next = 1;
          end
          PERSONALITY_HOLD: begin
            tx_valid_next = ready & v;
            rx_ready_next = 0;
          end
          default: begin
            tx_valid_next = 1;
            rx_ready_next = 1;
          end
        endcase
        lut[x] = tx_valid_next;
        lut[32 + x] = rx_ready_next;
      end
      return lut;
    endfunction

    // 2-bit accumulator slice on in[6] and in[7], own registers fed back on in[0] and in[1]
    function module_config_t accumulator(int slot, int enable_source, int data6, int data7,
                                                   int carry);
      module_config_t config_value = idle_module();
      config_value.select[0] = 12 + slot;
      config_value.select[1] = 12 + slot;
      config_value.select[6] = data6 < 0 ? 31 : tap_of(data6, 6, slot);
      config_value.select[7] = data7 < 0 ? 31 : tap_of(data7, 7, slot);
      config_value.source[slot % 4] = 3;
      config_value.source[(slot + 1) % 4] = 4;
      config_value.source[(slot + 2) % 4] = 6;
      config_value.source[(slot + 3) % 4] = 7;
      config_value.carry = carry;
      config_value.enable = 0;
      if (enable_source >= 0)
        for (int k = 2; k <= 5; k++)
          if (residue(k, slot) == enable_source % 4) begin
            config_value.select[k] = enable_source / 4;
            config_value.enable = k;
          end
      return config_value;
    endfunction

    function void build_stream_config(int personality, bit workload);
      int required_row[$];
      int required_index[$];
      bit sink_used[256];
      fabric = new();
      paths = new(fabric);
      clusters[0] = new(fabric, 1);
      clusters[1] = new(fabric, 2);

      // stream inputs of rows 1 and 2
      for (int row = 1; row <= 2; row++)
        for (int i = 0; i < 48; i++) begin
          int n = tile_switch(0, row, 0, i);
          if (reserved_input(row, i)) fabric.select[n] = 1;
          else begin
            int choices[$] = '{0, 6, 7};
            if (candidate(n, 1) < 256) choices.push_back(1);
            fabric.select[n] = choices[random.below(choices.size())];
          end
        end

      // row 1 counter, accumulators and control slot
      for (int s = 0; s < COUNTER_SLOTS; s++) begin
        fabric.modules[1][0][s] = accumulator(s, 48 + 4 * CONTROL_SLOT, -1, -1, s == 0 ? 2 : 0);
        fabric.lut[1][0][s] = LUT_PASS;
      end
      for (int s = COUNTER_SLOTS; s < N; s++)
        if (s != CONTROL_SLOT) begin
          int data6 = random_input(1, residue(6, s));
          int data7 = random_input(1, residue(7, s));
          fabric.modules[1][0][s] = accumulator(s, valid_input(1), data6, data7,
                                                s == COUNTER_SLOTS || s == CONTROL_SLOT + 1 ? 1 : 0);
          fabric.lut[1][0][s] = LUT_PASS;
          clusters[0].active[s] = 1;
        end
      for (int s = 0; s < N; s++) begin
        int data6 = random_input(2, residue(6, s));
        int data7 = random_input(2, residue(7, s));
        fabric.modules[2][0][s] = accumulator(s, valid_input(2), data6, data7, s == 0 ? 1 : 0);
        fabric.lut[2][0][s] = LUT_PASS;
        clusters[1].active[s] = 1;
      end
      begin
        module_config_t control = idle_module();
        control_d_input = random_input(1, residue(0, CONTROL_SLOT));
        control_e_input = random_input(1, residue(1, CONTROL_SLOT));
        control.select[0] = tap_of(control_d_input, 0, CONTROL_SLOT);
        control.select[1] = tap_of(control_e_input, 1, CONTROL_SLOT);
        control.select[2] = tap_of(valid_input(1), 2, CONTROL_SLOT);
        control.select[3] = tap_of(valid_input(1) + 1, 3, CONTROL_SLOT);
        control.source = '{1, 2, 6, 7};
        fabric.modules[1][0][CONTROL_SLOT] = control;
        fabric.lut[1][0][CONTROL_SLOT] = control_lut(personality);
      end

      // valid and ready sinks from the control slot, data sinks from the checked registers
      fabric.select[SINK_BASE + 256] = 5;
      fabric.select[SINK_BASE + 257] = 5;
      for (int s = 0; s < N; s++)
        for (int r = 0; r < 4; r++) begin
          if (s >= COUNTER_SLOTS && s != CONTROL_SLOT) begin
            required_row.push_back(1);
            required_index.push_back(4 * s + r);
          end
          required_row.push_back(2);
          required_index.push_back(4 * s + r);
        end
      for (int s = 0; s < COUNTER_SLOTS; s++) begin
        required_row.push_back(1);
        required_index.push_back(4 * s + s % 4);
        required_row.push_back(1);
        required_index.push_back(4 * s + (s + 1) % 4);
      end
      foreach (sink_used[q]) sink_used[q] = 0;
      foreach (required_row[i]) begin
        int options[$];
        for (int q = 0; q < 256; q++)
          if (!sink_used[q] && (q % 24) == (required_index[i] % 24)) options.push_back(q);
        if (options.size() == 0) $fatal(1, "no sink left for a required output");
        begin
          int q = options[random.below(options.size())];
          int half = (q % 48) == required_index[i] ? 0 : 1;
          sink_used[q] = 1;
          fabric.select[SINK_BASE + q] = required_row[i] + 4 * half;
        end
      end
      for (int q = 0; q < 256; q++)
        if (!sink_used[q]) begin
          int select = 2;
          int index = 0;
          for (int attempt = 0; attempt < 16; attempt++) begin
            select = (random.chance(50) ? 1 : 2) + 4 * random.below(2);
            index = (q + 24 * (select / 4)) % 48;
            if (select % 4 == 2 || (index / 4 >= COUNTER_SLOTS && index / 4 != CONTROL_SLOT)) break;
            select = 2;
          end
          fabric.select[SINK_BASE + q] = select;
        end

      if (workload) build_far_clusters();
      configure_snapshots();
    endfunction

    // every other cluster runs an ungated accumulator on its neighbours, for activity only
    function void build_far_clusters();
      for (int tile = 0; tile < 8; tile++)
        for (int side = 0; side < 2; side++) begin
          int column = tile / 4;
          int row = tile % 4;
          if (column == 0 && side == 0 && (row == 1 || row == 2)) continue;
          for (int j = 0; j < 48; j++) begin
            int n = tile_switch(column, row, side, j);
            if (column == 0 && side == 0) fabric.select[n] = random.chance(50) ? 0 : 1;
            else if (column == 0) fabric.select[n] = 3;
            else if (side == 0) fabric.select[n] = 0;
            else fabric.select[n] = 3;
          end
          for (int s = 0; s < N; s++) begin
            int data6 = 4 * random.below(12) + residue(6, s);
            int data7 = 4 * random.below(12) + residue(7, s);
            fabric.modules[tile][side][s] = accumulator(s, -1, data6, data7, s == 0 ? 1 : 0);
            fabric.lut[tile][side][s] = LUT_PASS;
          end
        end
    endfunction

    function void configure_snapshots();
      snapshot_mask = '0;
      for (int q = 0; q < 256; q++) begin
        int select = fabric.select[SINK_BASE + q];
        sink_row[q] = select % 4;
        sink_index[q] = (q + 24 * (select / 4)) % 48;
        if (sink_row[q] == 2) snapshot_mask[q] = 1;
        if (sink_row[q] == 1 && clusters[0].active[sink_index[q] / 4]) snapshot_mask[q] = 1;
      end
      for (int i = 0; i < 8; i++) begin
        int s = i / 2;
        int index = 4 * s + (s + i % 2) % 4;
        seq_sink[i] = -1;
        for (int q = 0; q < 256; q++)
          if (sink_row[q] == 1 && sink_index[q] == index && seq_sink[i] < 0) seq_sink[i] = q;
        if (seq_sink[i] < 0) $fatal(1, "counter bit %0d reaches no sink", i);
      end
      foreach (clusters[i]) begin
        string problem = clusters[i].check();
        if (problem != "") $fatal(1, "run configuration: %s", problem);
      end
      snapshot_restart();
    endfunction

    task set_personality(int personality);
      bit [9:0] address = module_frame(1, 0, CONTROL_SLOT, 0);
      fabric.lut[1][0][CONTROL_SLOT] = control_lut(personality);
      apb_frame_write(address, fabric.lut[1][0][CONTROL_SLOT]);
    endtask

    // loads the run configuration in LOAD mode while the tile registers are still zero, so
    // the snapshots start from zero state
    task load_stream_config(int personality, bit workload = 0);
      build_stream_config(personality, workload);
      write_config();
    endtask

    function bit [255:0] run_beat(bit sentinel_command, bit [9:0] sentinel);
      bit [255:0] beat = random.beat();
      if (sentinel_command) begin
        beat[63:0] = safe(sentinel, beat[63:0]);
        beat[97:96] = 2'(OP_WRITE);
        beat[89:80] = sentinel;
      end
      return beat;
    endfunction

    // states may repeat, so the last snapshot is compared by value
    task expect_final_snapshot(int timeout = 400);
      int waited = 0;
      while (last_snapshot != snapshot_states[snapshot_states.size() - 1] && waited < timeout) begin
        @(posedge fab_clk);
        waited++;
      end
      if (last_snapshot != snapshot_states[snapshot_states.size() - 1])
        fail($sformatf("last tx snapshot shows state %0d, not the state after all %0d rx beats", snapshot_index,
                       snapshot_states.size() - 1));
    endtask

    // with tx drained the fabric sees its tx ready, so the next beat is echoed
    task final_snapshot();
      ready_mode = READY_HIGH;
      wait_cycles(40);
      send_data(random.beat());
      wait_rx_empty();
      expect_final_snapshot();
    endtask

    task check_error_status(bit [31:0] expected, bit [31:0] mask);
      apb_expect_read(REG_ERR_STATUS, expected, mask, 0);
    endtask

    task poll_passes(int skip);
      bit [31:0] first, passes, length;
      bit error;
      poll_done = 0;
      apb_read(REG_SCRUB_PASSES, first, error);
      while (poll_active) begin
        wait_pclk(24);
        apb_read(REG_SCRUB_PASSES, passes, error);
        if (!error && 16'(passes - first) > skip) begin
          apb_read(REG_PASS_CYCLES, length, error);
          if (!error) begin
            pass_samples++;
            if (int'(length[15:0]) > pass_cycles_max) pass_cycles_max = int'(length[15:0]);
            if (length[15:0] != 16'(4 * PASS_READS))
              fail($sformatf("PASS_CYCLES %0d, a pass is %0d cycles", length[15:0], 4 * PASS_READS));
          end
        end
      end
      poll_done = 1;
    endtask

    function real burst_rate(longint stamps[$]);
      int first = 8;
      if (stamps.size() < first + 2) return 0.0;
      return real'(stamps[stamps.size() - 1] - stamps[first]) / real'(stamps.size() - 1 - first);
    endfunction

    // workload
    task frame_reads();
      frame_reads_done = 0;
      while (frame_reads_active) begin
        apb_frame_check(scrub_address(random.below(PASS_READS)));
        wait_pclk(4);
      end
      frame_reads_done = 1;
    endtask

    task run_workload();
      real write_rate, read_rate, frame_cycles;
      real run_start, run_end;
      int beats = 0;
      reset_both();
      ready_mode = READY_HIGH;
      build_stream_config(PERSONALITY_WORKLOAD, 1);

      // load and read back every frame with the scrubber on
      poll_active = 1;
      fork
        poll_passes(0);
      join_none
      rx_accept_cycles.delete();
      queue_config(1);
      wait_rx_empty();
      write_rate = burst_rate(rx_accept_cycles);
      wait_cycles(16);
      tx_cycles.delete();
      record_tx_cycles = 1;
      for (int i = 0; i < PASS_READS; i++) stream_read(scrub_address(i));
      wait_stream_idle();
      record_tx_cycles = 0;
      read_rate = burst_rate(tx_cycles);
      poll_active = 0;
      wait (poll_done);
      if (pass_samples == 0) fail("no scrub pass completed during the load bursts");
      frame_cycles = write_rate > read_rate ? write_rate : read_rate;
      note($sformatf("write burst %0.3f, read burst %0.3f cycles per frame", write_rate, read_rate));
      $display("FIGURE frame_cycles %0.2f", frame_cycles);

      // every module accumulates the rx stream
      run_kind = RUN_SNAPSHOT;
      set_mode(1);
      run_start = $realtime;
      $display("FIGURE run_start_ns %0.3f", run_start);
      start_dump();
      pass_samples = 0;
      poll_active = 1;
      frame_reads_active = 1;
      fork
        poll_passes(1);
        frame_reads();
      join_none
      while (beats < 2000 || pass_samples == 0) begin
        if (rx_queue.size() < 32) begin
          for (int i = 0; i < 32; i++) send_data(random.beat());
          beats += 32;
        end
        @(posedge fab_clk);
      end
      wait_rx_empty();
      wait_cycles(4);
      run_end = $realtime;
      $display("FIGURE run_end_ns %0.3f", run_end);
      poll_active = 0;
      frame_reads_active = 0;
      wait (poll_done && frame_reads_done);
      if (pass_samples == 0) fail("no scrub pass completed in RUN mode");
      note($sformatf("%0d rx beats in %0.0f ns, %0d tx snapshots", beats, run_end - run_start, snapshot_beats));
      expect_final_snapshot();
      check_error_status(0, 32'hF);
      $display("FIGURE scrub_cycles %0d", pass_cycles_max);
      set_mode(0);
    endtask

    // apb registers, frame commands and error handling
    task check_region(int region);
      bit [9:0] addresses[$];
      int frames = region == TOP_REGION ? TOP_FRAMES : TILE_FRAMES;
      for (int f = 0; f < frames; f++) addresses.push_back(frame_address(region, f));
      stream_check(addresses);
    endtask

    // every frame is read once in any 1,732 cycles, and a write-back follows within 7
    task wait_scrub_pass();
      wait_cycles(4 * PASS_READS + 16);
    endtask

    task expect_irq(bit level);
      wait_pclk(12);
      if (cfg_irq !== level) fail($sformatf("cfg_irq %0b, expected %0b", cfg_irq, level));
    endtask

    task run_apb();
      bit [11:0] read_only[$] = '{REG_ID, REG_IRQ_STATUS, REG_STATUS, REG_ERR_ADDRESS, REG_SCRUB_PASSES,
                                   REG_PASS_CYCLES, REG_FRAME_RESULT};
      bit [11:0] outside[$] = '{12'h00C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h400, 12'hFFC,
                                 12'h001, 12'h002, 12'h003, 12'h006, 12'h011, 12'h016, 12'h019, 12'h031,
                                 12'h035, 12'h041, 12'h042, 12'h043, 12'h049};
      bit [9:0] injected[$];
      bit [9:0] single_address, double_address, check_address;
      bit [63:0] data;
      reset_both();
      ready_mode = READY_HIGH;

      // reset values
      apb_expect_read(REG_ID, ID_VALUE, '1, 0);
      apb_expect_read(REG_IRQ_ENABLE, 0, 32'h3, 0);
      apb_expect_read(REG_IRQ_STATUS, 32'h4, 32'h7, 0);
      apb_expect_read(REG_STATUS, 32'h8, 32'hF, 0);
      apb_expect_read(REG_CONTROL, 1, 1, 0);
      apb_expect_read(REG_MODE_REQUEST, 0, '1, 0);
      apb_expect_read(REG_FRAME_COMMAND, 0, '1, 0);
      apb_expect_read(REG_ERR_STATUS, 0, 32'hF, 0);
      if (cfg_irq !== 0) fail("cfg_irq high after reset");

      // read-write registers
      note("registers");
      begin
        bit [31:0] value = random.word();
        apb_expect_write(REG_IRQ_ENABLE, value, 0);
        apb_expect_read(REG_IRQ_ENABLE, value, 32'h3, 0);
        value = random.word();
        apb_expect_write(REG_FRAME_ADDRESS, value, 0);
        apb_expect_read(REG_FRAME_ADDRESS, value, 32'h3FF, 0);
        value = random.word();
        apb_expect_write(REG_FRAME_DATA_LO, value, 0);
        apb_expect_read(REG_FRAME_DATA_LO, value, '1, 0);
        value = random.word();
        apb_expect_write(REG_FRAME_DATA_HI, value, 0);
        apb_expect_read(REG_FRAME_DATA_HI, value, '1, 0);
        value = random.word();
        apb_expect_write(REG_FRAME_CHECK, value, 0);
        apb_expect_read(REG_FRAME_CHECK, value, 32'hFF, 0);
      end
      apb_expect_write(REG_IRQ_ENABLE, 0, 0);
      set_scrub(0);
      apb_expect_read(REG_CONTROL, 0, 1, 0);
      apb_expect_read(REG_STATUS, 32'h0, 32'hF, 0);
      set_scrub(1);
      apb_expect_read(REG_STATUS, 32'h8, 32'hF, 0);

      // read-only registers, unlisted and unaligned addresses
      foreach (read_only[i]) apb_expect_write(read_only[i], random.word(), 1);
      apb_expect_read(REG_ID, ID_VALUE, '1, 0);
      apb_expect_write(REG_FRAME_DATA_LO, 32'h5A5A_1234, 0);
      foreach (outside[i]) begin
        apb_expect_read(outside[i], 0, 0, 1);
        apb_expect_write(outside[i], random.word() | 32'h1, 1);
      end
      apb_expect_read(REG_FRAME_DATA_LO, 32'h5A5A_1234, '1, 0);
      apb_expect_read(REG_STATUS, 32'h8, 32'hF, 0);
      apb_expect_read(REG_IRQ_ENABLE, 0, 32'h3, 0);

      // one frame through apb, and the zero command
      for (int i = 0; i < 4; i++) begin
        bit [9:0] address = scrub_address(random.below(PASS_READS));
        apb_frame_write(address, random.next());
        apb_frame_check(address);
      end
      apb_expect_write(REG_FRAME_COMMAND, 0, 0);

      // injected errors with the scrubber off
      note("injected errors");
      set_scrub(0);
      wait_cycles(16);
      for (int i = 0; i < 3; i++) begin
        bit [9:0] address = frame_address(3, 2 * i);
        bit [7:0] check;
        data = random.next();
        check = encode(data);
        case (i)
          0: apb_frame_raw(address, data ^ (64'd1 << random.below(64)), check);
          1: apb_frame_raw(address, data, check ^ (8'd1 << random.below(8)));
          default: apb_frame_raw(address, data ^ (64'd3 << random.below(63)), check);
        endcase
        apb_frame_check(address);
      end
      for (int i = 0; i < 88; i++) begin
        bit [9:0] address = frame_address(4 + i / 24, 2 * (i % 24));
        bit [7:0] check;
        data = random.next();
        check = encode(data);
        if (i < 64) send_command(OP_RAW, address, data ^ (64'd1 << i), check);
        else if (i < 72) send_command(OP_RAW, address, data, check ^ (8'd1 << (i - 64)));
        else if (i < 76) send_command(OP_RAW, address, data ^ (64'd1 << random.below(64)),
                                      check ^ (8'd1 << random.below(8)));
        else if (i < 80) send_command(OP_RAW, address, data, check ^ 8'(3 << random.below(7)));
        else begin
          int low = random.below(63);
          int high = random.range(low + 1, 63);
          send_command(OP_RAW, address, data ^ (64'd1 << low) ^ (64'd1 << high), check);
        end
        injected.push_back(address);
      end
      stream_check(injected);

      // the scrubber corrects single errors and logs double errors in one pass
      note("scrubber flags");
      single_address = injected[random.below(64)];
      check_address = injected[random.range(64, 71)];
      double_address = injected[random.range(72, 87)];
      foreach (injected[i])
        if (injected[i] != single_address && injected[i] != check_address && injected[i] != double_address)
          send_command(OP_WRITE, injected[i], random.next(), random.next()[7:0]);
      for (int i = 0; i < 3; i++) send_command(OP_WRITE, frame_address(3, 2 * i), random.next(), 0);
      wait_stream_idle();
      apb_expect_write(REG_ERR_STATUS, 32'hF, 0);
      check_error_status(0, 32'hF);
      set_scrub(1);
      wait_scrub_pass();
      store.scrub();
      check_error_status(32'h3, 32'hF);
      begin
        bit [9:0] last_single = check_address > single_address ? check_address : single_address;
        apb_expect_read(REG_ERR_ADDRESS, {6'd0, last_single, 6'd0, double_address}, 32'h03FF_03FF, 0);
      end
      apb_expect_read(REG_IRQ_STATUS, 32'h7, 32'h7, 0);
      expect_irq(0);
      apb_frame_check(single_address);
      apb_frame_check(double_address);
      stream_check('{check_address});
      apb_expect_write(REG_IRQ_ENABLE, 32'h2, 0);
      expect_irq(1);
      apb_expect_write(REG_ERR_STATUS, 32'h2, 0);
      check_error_status(32'h1, 32'h3);
      expect_irq(0);
      apb_expect_read(REG_IRQ_STATUS, 32'h5, 32'h7, 0);
      apb_expect_write(REG_IRQ_ENABLE, 32'h1, 0);
      expect_irq(1);
      apb_frame_write(double_address, random.next());
      wait_cycles(32);
      apb_expect_write(REG_ERR_STATUS, 32'h1, 0);
      check_error_status(32'h0, 32'h3);
      expect_irq(0);
      apb_expect_write(REG_ERR_STATUS, 32'hF, 0);
      apb_expect_write(REG_IRQ_ENABLE, 0, 0);

      // addresses outside the frame map
      note("outside the map");
      for (int i = 0; i < 3; i++) begin
        bit [9:0] address = random_outside(random);
        int region = int'(address[9:6]);
        case (i)
          0: send_command(OP_WRITE, address, random.next(), 0);
          1: send_command(OP_RAW, address, random.next(), random.next()[7:0]);
          default: stream_read(address);
        endcase
        wait_stream_idle();
        if (i != 2) begin
          check_error_status(32'h8, 32'h8);
          apb_expect_write(REG_ERR_STATUS, 32'h8, 0);
          check_error_status(32'h0, 32'h8);
          check_region(region & 7);
          if (region >= TOP_REGION) check_region(TOP_REGION);
        end
      end
      for (int operation = 1; operation <= 3; operation++) begin
        bit [9:0] address = random_outside(random);
        bit error;
        apb_frame_command(operation, address, random.next(), random.next()[7:0], error);
        if (!error) fail($sformatf("apb frame command %0d outside the map without PSLVERR", operation));
        apb_expect_read(REG_FRAME_RESULT, 32'h4, 32'h4, 0);
        if (operation != OP_READ) check_region(int'(address[9:6]) & 7);
      end

      note("scrub race");
      scrub_race();
      note("frame engine cases");
      engine_cases();
      apb_expect_read(REG_ID, ID_VALUE, '1, 0);
    endtask

    // host writes race the scrub reads of frames that hold single errors. The stream issues
    // one write every second slot and the scrubber reads one frame a slot, so the scrubber
    // overtakes the writes and each slot offset around a scrub read is visited
    task scrub_race();
      bit [9:0] frames[$];
      for (int i = 0; i < 2 * TILE_FRAMES; i++) frames.push_back(scrub_address(TILE_FRAMES + i));
      set_scrub(0);
      wait_cycles(16);
      foreach (frames[i]) begin
        bit [63:0] data = safe(frames[i], random.next());
        send_command(OP_RAW, frames[i], data ^ (64'd1 << error_bit(frames[i])), encode(data));
      end
      wait_stream_idle();
      set_scrub(1);
      foreach (frames[i]) begin
        bit [63:0] data = safe(frames[i], random.next());
        int first = error_bit(frames[i]);
        int second = error_bit(frames[i]);
        while (second == first) second = error_bit(frames[i]);
        case (i % 4)
          0, 2: send_command(OP_WRITE, frames[i], data, 0);
          1: send_command(OP_RAW, frames[i], data, encode(data) ^ (8'd1 << random.below(8)));
          default: send_command(OP_RAW, frames[i], data ^ (64'd1 << first) ^ (64'd1 << second), encode(data));
        endcase
        stream_read(frame_address(TOP_REGION, TOP_FRAMES - 1));
      end
      wait_stream_idle();
      stream_check(frames);
    endtask

    // counterexamples of the frame engine model
    task engine_cases();
      disable_with_write_back_due();
      two_sources();
    endtask

    // an apb write and an rx raw write reach a frame that holds a single error together,
    // so either may launch last, but the old data must not come back
    task two_sources();
      for (int trial = 0; trial < 6; trial++) begin
        bit [9:0] address = frame_address(4, 2 * random.below(24));
        bit [63:0] old_data = random.next();
        bit [63:0] apb_data = random.next();
        bit [63:0] rx_data_word = random.next();
        bit [63:0] data;
        bit [7:0] check;
        bit [2:0] result;
        bit error;
        int flipped = random.below(64);
        send_command(OP_RAW, address, old_data ^ (64'd1 << random.below(64)), encode(old_data));
        wait_stream_idle();
        wait_cycles(random.below(40));
        fork
          apb_frame_write(address, apb_data);
          begin
            wait_pclk(random.below(8));
            send_command(OP_RAW, address, rx_data_word ^ (64'd1 << flipped), encode(rx_data_word));
          end
        join
        wait_stream_idle();
        apb_frame_read(address, data, check, result, error);
        if (error || result[2] || result[1])
          fail($sformatf("frame %03h after two writes: PSLVERR %0b result %03b", address, error, result));
        else if (data == apb_data && check == encode(apb_data) && !result[0])
          store.write(address, apb_data);
        else if (data == rx_data_word && check == encode(rx_data_word))
          store.raw_write(address, rx_data_word ^ (64'd1 << flipped), check);
        else
          fail($sformatf("frame %03h holds %016h check %02h, neither write (%016h, %016h)", address, data,
                         check, apb_data, rx_data_word));
      end
    endtask

    // the scrubber is stopped while it reads region 3, every frame of which holds a
    // single error, and the last frame that it found must still be written back
    task disable_with_write_back_due();
      for (int trial = 0; trial < 2; trial++) begin
        bit [31:0] status, address;
        bit error;
        set_scrub(0);
        wait_cycles(16);
        for (int f = 0; f < TILE_FRAMES; f++) begin
          bit [63:0] data = safe(frame_address(3, f), random.next());
          send_command(OP_RAW, frame_address(3, f), data ^ (64'd1 << error_bit(frame_address(3, f))),
                       encode(data));
        end
        wait_stream_idle();
        apb_expect_write(REG_ERR_STATUS, 32'h2, 0);
        set_scrub(1);
        wait_cycles(4 * 3 * TILE_FRAMES + random.range(40, 4 * TILE_FRAMES - 40));
        set_scrub(0);
        wait_cycles(16);
        apb_read(REG_ERR_STATUS, status, error);
        apb_read(REG_ERR_ADDRESS, address, error);
        if (!status[1] || address[25:22] != 4'd3) begin
          fail($sformatf("scrubber stopped in region 3 with ERR_STATUS %0h ERR_ADDRESS %08h", status, address));
          continue;
        end
        begin
          bit [9:0] last = address[25:16];
          bit [63:0] data;
          bit [7:0] check;
          store.corrected_value(last, data, check);
          store.stored[last] = {check, data};
          stream_check('{last});
        end
        for (int f = 0; f < TILE_FRAMES; f++)
          send_command(OP_WRITE, frame_address(3, f), safe(frame_address(3, f), random.next()), 0);
        wait_stream_idle();
      end
      set_scrub(1);
    endtask

    function string kind_name(int kind);
      return kind == RESET_FABRIC ? "fab_rst_n" : kind == RESET_APB ? "presetn" : "both resets";
    endfunction

    task traffic_apb();
      apb_traffic_done = 0;
      while (apb_traffic) begin
        bit [9:0] address = frame_address(6, random.below(TILE_FRAMES));
        bit [63:0] old_data = store.data(address);
        bit [63:0] new_data = safe(address, random.next());
        bit error, aborted;
        bit [31:0] ignored;
        apb_access(1, REG_FRAME_ADDRESS, 32'(address), ignored, error, aborted);
        if (!error) apb_access(1, REG_FRAME_DATA_LO, new_data[31:0], ignored, error, aborted);
        if (!error) apb_access(1, REG_FRAME_DATA_HI, new_data[63:32], ignored, error, aborted);
        if (error) break;
        uncertain_address.push_back(address);
        uncertain_old.push_back(old_data);
        uncertain_new.push_back(new_data);
        apb_access(1, REG_FRAME_COMMAND, OP_WRITE, ignored, error, aborted);
        if (error || aborted) break;
        void'(uncertain_address.pop_back());
        void'(uncertain_old.pop_back());
        void'(uncertain_new.pop_back());
        store.write(address, new_data);
        wait_pclk(random.below(8));
      end
      apb_traffic_done = 1;
    endtask

    task traffic_stream(bit run);
      while (stream_traffic) begin
        if (rx_queue.size() < 4) begin
          if (run) send_data(random.beat(), random.below(3));
          else if (random.chance(50)) stream_read(frame_address(random.range(3, 5), random.below(TILE_FRAMES)),
                                                  random.below(3));
          else begin
            bit [9:0] address = frame_address(random.range(3, 5), random.below(TILE_FRAMES));
            send_command(OP_WRITE, address, safe(address, random.next()), 0, random.below(3));
          end
        end
        @(posedge fab_clk);
      end
    endtask

    task resolve_uncertain();
      while (uncertain_address.size() > 0) begin
        bit [9:0] address = uncertain_address.pop_front();
        bit [63:0] old_data = uncertain_old.pop_front();
        bit [63:0] new_data = uncertain_new.pop_front();
        bit [63:0] data;
        bit [7:0] check;
        bit [2:0] result;
        bit error;
        apb_frame_read(address, data, check, result, error);
        if (error || (data != old_data && data != new_data) || check != encode(data))
          fail($sformatf("frame %03h holds %016h after a reset, neither %016h nor %016h", address, data,
                         old_data, new_data));
        store.write(address, data);
      end
    endtask

    // asserts one or both resets for the minimum length, then makes the first apb access and
    // presents the first rx beat in the first cycle after the release
    task reset_pulse(int kind, bit run);
      bit fabric_reset = kind != RESET_APB;
      bit apb_reset = kind != RESET_FABRIC;
      real fabric_at = 0.0;
      real apb_at = 0.0;
      real fabric_hold = 65.0 + random.below(3000) / 1000.0;
      real apb_hold = 65.0 + random.below(3000) / 1000.0;
      if (kind == RESET_BOTH) begin
        if (random.chance(50)) fabric_at = random.below(10000) / 1000.0;
        else apb_at = random.below(10000) / 1000.0;
      end
      reset_seen = 1;
      first_frame = frame_address(5, random.below(TILE_FRAMES));
      first_data = safe(first_frame, random.next());
      fork
        if (fabric_reset) begin
          #(fabric_at);
          stream_reset_pending = 1;
          stream_traffic = 0;
          fab_rst_n = 0;
          if (verbose) note("fab_rst_n low");
          #(fabric_hold);
          rx_flush();
          model_fabric_reset();
          send_command(OP_WRITE, first_frame, first_data, 0);
          fab_rst_n = 1;
          stream_reset_pending = 0;
        end
        if (apb_reset) begin
          #(apb_at);
          presetn = 0;
          if (verbose) note("presetn low");
          #(apb_hold);
          presetn = 1;
          if (verbose) note("presetn high");
          if (!fabric_reset) begin
            if (run) send_data(random.beat());
            else send_command(OP_WRITE, first_frame, first_data, 0);
          end
        end
        if (kind == RESET_FABRIC) begin
          #(20.0);
          apb_expect_write(REG_CONTROL, 0, 1);
          apb_expect_read(REG_IRQ_STATUS, 0, 32'h4, 0);
        end
      join

      // first apb access after the release
      case (kind)
        RESET_FABRIC: apb_expect_read(REG_STATUS, 0, 0, 1);
        RESET_APB: apb_expect_read(REG_STATUS, 32'(run), 32'h3, 0);
        default: apb_expect_read(REG_ID, ID_VALUE, '1, 0);
      endcase
      if (fabric_reset) wait_ready();
    endtask

    task post_reset_checks(int kind, bit run, bit [9:0] sentinels[$], int irq_before,
                                     bit scrub_before);
      bit fabric_reset = kind != RESET_APB;
      apb_expect_read(REG_STATUS, fabric_reset ? 32'h0 : 32'(run), 32'h3, 0);
      apb_expect_read(REG_IRQ_ENABLE, fabric_reset && kind != RESET_BOTH ? 32'(irq_before) : 0, 32'h3, 0);
      apb_expect_read(REG_CONTROL, fabric_reset ? 1 : 32'(scrub_before), 1, 0);
      if (fabric_reset) begin
        scrubbing = 1;
        uncertain_address.delete();
        uncertain_old.delete();
        uncertain_new.delete();
      end else begin
        scrubbing = scrub_before;
      end
      resolve_uncertain();
      if (run && !fabric_reset) begin
        wait_rx_empty();
        final_snapshot();
        set_mode(0);
      end
      wait_stream_idle();
      sentinels.push_back(first_frame);
      stream_check(sentinels);
    endtask

    task prepare_sentinels(output bit [9:0] sentinels[$]);
      bit [9:0] replayed = frame_address(7, random.below(TILE_FRAMES));
      sentinels.delete();
      sentinels.push_back(frame_address(0, 0));
      sentinels.push_back(replayed);
      apb_frame_write(replayed, random.next());
      send_command(OP_WRITE, frame_address(0, 0), random.next() | 64'h1, 0);
      send_command(OP_WRITE, replayed, safe(replayed, random.next()), 0);
      wait_stream_idle();
    endtask

    task reset_in_traffic(int kind);
      bit run = random.chance(50);
      bit [9:0] sentinels[$];
      int irq_before = random.below(4);
      bit scrub_before = random.chance(70);
      string mode_name = "LOAD";
      if (run) mode_name = "RUN";
      note($sformatf("%s in %s traffic", kind_name(kind), mode_name));
      if (!clusters[0].active[COUNTER_SLOTS] || store.stored[module_frame(2, 0, 0, 1)] == '0)
        load_stream_config(PERSONALITY_ECHO);
      prepare_sentinels(sentinels);
      apb_expect_write(REG_IRQ_ENABLE, irq_before, 0);
      set_scrub(scrub_before);
      ready_mode = READY_RANDOM;
      if (run) begin
        run_kind = RUN_SNAPSHOT;
        set_mode(1);
      end
      stream_traffic = 1;
      apb_traffic = 1;
      fork
        traffic_stream(run);
        traffic_apb();
      join_none
      wait_cycles(random.range(100, 300));
      fork
        begin
          wait_cycles(random.below(40));
          apb_traffic = 0;
          if (kind == RESET_APB) begin
            wait_cycles(random.below(40));
            stream_traffic = 0;
          end
        end
        reset_pulse(kind, run);
      join
      stream_traffic = 0;
      apb_traffic = 0;
      wait (apb_traffic_done);
      post_reset_checks(kind, run, sentinels, irq_before, scrub_before);
    endtask

    // the reset starts in each pclk cycle of a frame write crossing to the fabric
    task reset_sweep(int kind);
      int duration;
      bit [31:0] ignored;
      bit error, aborted;
      bit [9:0] target = frame_address(6, random.below(TILE_FRAMES));
      ready_mode = READY_HIGH;
      apb_expect_write(REG_IRQ_ENABLE, 0, 0);
      set_scrub(1);
      apb_frame_write(target, random.next());
      duration = apb_last_cycles;
      note($sformatf("%s swept over a frame write of %0d pclk cycles", kind_name(kind), duration));
      for (int offset = 0; offset <= duration + 1; offset++) begin
        bit [9:0] sentinels[$];
        bit [63:0] old_data = safe(target, random.next());
        bit [63:0] new_data = safe(target, random.next());
        prepare_sentinels(sentinels);
        send_command(OP_WRITE, target, old_data, 0);
        wait_stream_idle();
        sentinels.push_back(target);
        apb_expect_write(REG_FRAME_ADDRESS, 32'(target), 0);
        apb_expect_write(REG_FRAME_DATA_LO, new_data[31:0], 0);
        apb_expect_write(REG_FRAME_DATA_HI, new_data[63:32], 0);
        uncertain_address.push_back(target);
        uncertain_old.push_back(old_data);
        uncertain_new.push_back(new_data);
        fork
          apb_access(1, REG_FRAME_COMMAND, OP_WRITE, ignored, error, aborted);
          begin
            @(posedge pclk);
            #(offset * pclk_period_ns + random.below(4900) / 1000.0);
            reset_pulse(kind, 0);
          end
        join
        if (kind != RESET_APB) begin
          uncertain_address.delete();
          uncertain_old.delete();
          uncertain_new.delete();
        end
        post_reset_checks(kind, 0, sentinels, 0, 1);
      end
    endtask

    // the last apb access is a raw write of a frame that the rx stream then overwrites. A
    // replay needs an odd count of crossing accesses, and three tries with one extra access
    // in the last give both parities whatever the checks in between add.
    task reset_after_frame_write(int kind);
      for (int parity = 0; parity < 3; parity++) begin
        bit [9:0] target = frame_address(7, random.below(TILE_FRAMES));
        bit [63:0] data = safe(target, random.next());
        bit [31:0] irq_before, control_before;
        bit error;
        note($sformatf("%s after an apb raw write", kind_name(kind)));
        ready_mode = READY_HIGH;
        apb_read(REG_IRQ_ENABLE, irq_before, error);
        apb_read(REG_CONTROL, control_before, error);
        if (parity == 2) apb_read(REG_STATUS, irq_before, error);
        apb_read(REG_IRQ_ENABLE, irq_before, error);
        apb_frame_raw(target, data ^ (64'd1 << error_bit(target)), encode(data));
        send_command(OP_WRITE, target, safe(target, random.next()), 0);
        wait_stream_idle();
        reset_pulse(kind, 0);
        post_reset_checks(kind, 0, '{target, frame_address(0, 0)}, int'(irq_before[1:0]), control_before[0]);
      end
    endtask

    task run_resets();
      int kinds[$] = '{RESET_FABRIC, RESET_APB, RESET_BOTH};
      reset_both();
      ready_mode = READY_HIGH;
      load_stream_config(PERSONALITY_ECHO);
      for (int i = 0; i < 3; i++) begin
        int j = random.below(3 - i) + i;
        int swap = kinds[i];
        kinds[i] = kinds[j];
        kinds[j] = swap;
      end
      foreach (kinds[i]) reset_in_traffic(kinds[i]);
      reset_after_frame_write(RESET_APB);
      reset_sweep((seed - 1) % 3 + 1);
      if (seed == 1) for (int region = 0; region <= TOP_REGION; region++) check_region(region);
    endtask

    // mode switches with beats held in every buffer
    task expect_status(bit [31:0] expected, bit [31:0] mask);
      apb_expect_read(REG_STATUS, expected, mask, 0);
    endtask

    task run_modes();
      bit [9:0] sentinel = frame_address(7, TILE_FRAMES - 1);
      reset_both();
      ready_mode = READY_HIGH;
      send_command(OP_WRITE, sentinel, safe(sentinel, random.next()), 0);
      load_stream_config(PERSONALITY_ECHO);
      run_kind = RUN_SNAPSHOT;

      // LOAD to RUN with read responses waiting and rx full
      ready_mode = READY_LOW;
      for (int i = 0; i < 14; i++) stream_read(scrub_address(random.below(PASS_READS)));
      wait_cycles(150);
      if (rx_ready) fail("rx_ready high with the tx buffer full");
      apb_frame_check(frame_address(0, 1));
      request_mode(1);
      expect_status(32'h6, 32'h7);
      apb_expect_write(REG_MODE_REQUEST, 1, 1);
      apb_expect_write(REG_MODE_REQUEST, 0, 1);
      for (int i = 0; i < 20; i++) send_data(run_beat(1, sentinel));
      wait_cycles(300);
      expect_status(32'h6, 32'h7);
      ready_mode = READY_RANDOM;
      wait_mode(1);
      wait_rx_empty();
      final_snapshot();

      // RUN to LOAD with the tx buffer full and rx held by the fabric
      ready_mode = READY_LOW;
      for (int i = 0; i < 12; i++) send_data(run_beat(1, sentinel));
      wait_rx_empty();
      set_personality(PERSONALITY_HOLD);
      for (int i = 0; i < 6; i++) send_data(run_beat(1, sentinel));
      wait_cycles(100);
      if (rx_ready) fail("rx_ready high with the fabric not ready");
      request_mode(0);
      run_beats_allowed = 1;
      expect_status(32'h3, 32'h7);
      apb_expect_write(REG_MODE_REQUEST, 0, 1);
      stream_read(sentinel);
      for (int i = 0; i < 6; i++) stream_read(scrub_address(random.below(PASS_READS)));
      wait_cycles(300);
      expect_status(32'h3, 32'h7);
      set_personality(PERSONALITY_ECHO);
      wait_cycles(200);
      expect_status(32'h3, 32'h7);
      ready_mode = READY_RANDOM;
      wait_mode(0);
      wait_stream_idle();

      // every held beat reached the fabric exactly once
      set_mode(1);
      for (int i = 0; i < 4; i++) send_data(run_beat(0, sentinel));
      wait_rx_empty();
      final_snapshot();

      // RUN to LOAD while the fabric offers a beat in every cycle
      set_personality(PERSONALITY_FLOOD);
      wait_cycles(200);
      request_mode(0);
      run_beats_allowed = 1;
      ready_mode = READY_RANDOM;
      wait_mode(0);
      check_error_status(0, 32'h4);
      stream_check('{sentinel});

      // a full tx buffer drops fabric beats
      seq_check = 0;
      ready_mode = READY_LOW;
      set_mode(1);
      wait_cycles(100);
      check_error_status(32'h4, 32'h4);
      set_personality(PERSONALITY_ECHO);
      ready_mode = READY_HIGH;
      wait_cycles(40);
      apb_expect_write(REG_ERR_STATUS, 32'h4, 0);
      wait_cycles(100);
      check_error_status(0, 32'h4);
      last_seq = -1;
      seq_check = 1;
      request_mode(0);
      run_beats_allowed = 1;
      wait_mode(0);

      // a request for the mode in force
      apb_expect_write(REG_MODE_REQUEST, 0, 0);
      expect_status(32'h0, 32'h7);
      stream_check('{sentinel, frame_address(0, 0)});
    endtask

    // random ready patterns on both sides of both streams
    task run_streams();
      int beats = 1000;
      reset_both();
      ready_mode = READY_RANDOM;
      load_stream_config(PERSONALITY_STREAMS);

      for (int i = 0; i < 300; i++) begin
        int choice = random.below(100);
        bit [9:0] address = frame_address(random.range(3, 7), random.below(TILE_FRAMES));
        bit [63:0] data = safe(address, random.next());
        int gap = random.chance(60) ? 0 : random.below(6);
        if (choice < 45) stream_read(address, gap);
        else if (choice < 80) send_command(OP_WRITE, address, data, random.next()[7:0], gap);
        else if (choice < 88) send_command(OP_RAW, address, data ^ (64'd1 << error_bit(address)), encode(data), gap);
        else if (choice < 93) send_command(OP_NONE, address, data, 0, gap);
        else if (choice < 97) stream_read(random_outside(random), gap);
        else send_command(OP_WRITE, random_outside(random), data, 0, gap);
      end
      wait_stream_idle();

      run_kind = RUN_SNAPSHOT;
      set_mode(1);
      for (int i = 0; i < beats; i++) send_data(random.beat(), random.chance(70) ? 0 : random.below(5));
      wait_cycles(beats / 2);
      test_mode = 1;
      wait_cycles(200);
      test_mode = 0;
      wait_rx_empty(4 * beats);
      final_snapshot();
      note($sformatf("%0d rx beats, %0d tx snapshots", rx_accepted_count, snapshot_beats));
      check_error_status(0, 32'h4);
      ready_mode = READY_RANDOM;
      set_mode(0);
      for (int i = 0; i < 40; i++) stream_read(frame_address(random.range(3, 7), random.below(TILE_FRAMES)));
      wait_stream_idle();
    endtask

    // a scrub write-back is cancelled only by a host write to its own frame, so region 1 is
    // corrected while the rx stream writes region 5 in every slot
    task writeback_beside_writes();
      bit [9:0] errored[$];
      note("write-backs beside host writes");
      set_scrub(0);
      wait_cycles(16);
      for (int f = 0; f < TILE_FRAMES; f++) begin
        bit [9:0] address = frame_address(1, f);
        bit [63:0] data = safe(address, random.next());
        send_command(OP_RAW, address, data ^ (64'd1 << error_bit(address)), encode(data));
        errored.push_back(address);
      end
      wait_stream_idle();
      for (int i = 0; i < 260; i++) begin
        bit [9:0] address = frame_address(5, random.below(TILE_FRAMES));
        send_command(OP_WRITE, address, safe(address, random.next()), 0);
      end
      set_scrub(1);
      wait_rx_empty();
      set_scrub(0);
      wait_cycles(16);
      foreach (errored[i]) begin
        bit [63:0] data;
        bit [7:0] check;
        store.corrected_value(errored[i], data, check);
        store.stored[errored[i]] = {check, data};
      end
      stream_check(errored);
      check_error_status(32'h2, 32'h3);
      apb_expect_write(REG_ERR_STATUS, 32'hF, 0);
    endtask

    // a stream write is launched while the tx buffer is full of read responses
    task write_with_tx_full();
      bit [9:0] target = frame_address(6, random.below(TILE_FRAMES));
      note("stream write with the tx buffer full");
      ready_mode = READY_LOW;
      for (int i = 0; i < 7; i++) stream_read(frame_address(2, random.below(TILE_FRAMES)));
      wait_rx_empty();
      wait_cycles(40);
      send_command(OP_WRITE, target, safe(target, random.next()), 0);
      wait_rx_empty();
      wait_cycles(40);
      apb_frame_check(target);
      ready_mode = READY_HIGH;
      wait_stream_idle();
    endtask

    // the model follows the fabric from the pop of each beat until every register holds
    function void logic_step(bit [255:0] beat);
      bit [255:0] value = '0;
      bit [255:0] known = '0;
      bit sampled = 0;
      bit settled = 0;
      for (int cycle = 0; cycle < LOGIC_SETTLE && !settled; cycle++) begin
        bit changed = logic_model.clock_edge(beat, 1, cycle == 0 ? HIGH : LOW);
        level_t valid = logic_model.sink(256);
        if (!valid[1]) $fatal(1, "logic configuration: tx valid sink unknown");
        if (valid[0]) begin
          if (sampled) $fatal(1, "logic configuration: two tx beats for one rx beat");
          for (int q = 0; q < 256; q++) begin
            level_t bit_level = logic_model.sink(q);
            value[q] = bit_level[0];
            known[q] = bit_level[1];
          end
          sampled = 1;
        end
        if (cycle > 0 && !changed) begin
          settled = 1;
          if (cycle > logic_settle_max) logic_settle_max = cycle;
        end
      end
      if (!sampled || !settled) $fatal(1, "logic configuration does not settle within %0d edges", LOGIC_SETTLE);
      logic_value.push_back(value);
      logic_known.push_back(known);
      if (verbose) note($sformatf("logic beat %0d: %0d sink bits known", logic_value.size() - 1, $countones(known)));
    endfunction

    function void logic_check(bit [255:0] beat);
      int k = logic_count++;
      bit [255:0] differ;
      if (k >= logic_value.size()) begin
        fail($sformatf("tx beat %0d with only %0d rx beats", k, logic_value.size()));
        return;
      end
      differ = (beat ^ logic_value[k]) & logic_known[k];
      logic_checked_bits += $countones(logic_known[k]);
      for (int q = 0; q < 256; q++)
        if (differ[q]) begin
          int select = fabric.select[SINK_BASE + q];
          fail($sformatf("tx beat %0d bit %0d is %0b, expected %0b (tile (0, %0d) west output %0d)", k, q,
                         beat[q], logic_value[k][q], select % 4, (q + 24 * (select / 4)) % 48));
          return;
        end
    endfunction

    // the clusters of a row in stream order: west 0, east 0, west 1, east 1. Each round one
    // position of each row is observed. The clusters before it split into modules under test,
    // which pass the stream forward, and relays, which copy the observed outputs back toward
    // the sinks. The observed cluster is all under test and those after it are idle.
    localparam int ROLE_IDLE = 0;
    localparam int ROLE_TEST = 1;
    localparam int ROLE_RELAY = 2;
    localparam int ROLE_FIXED = 3;

    function bit logic_reserved(int tile, int side, int slot);
      return side == 0 && slot == CONSTANT_SLOT && (tile == CONSTANT_TILE || tile == VALID_TILE);
    endfunction

    function int logic_position(int tile, int side);
      return 2 * (tile / 4) + side;
    endfunction

    // stream bits and constants rank lowest, and a module reads only lower ranks
    function int logic_source_rank(int source);
      int tile, side, index;
      if (source == SOURCE_ZERO || (source >= 0 && source <= SOURCE_RX_VALID)) return -2;
      if (source < SOURCE_OUT) return 1000000;
      out_location(source, tile, side, index);
      return logic_rank[tile][side][index / 4];
    endfunction

    // a source that a relay of the cluster at this position should copy
    function bit logic_observed_source(int source, int position, int row);
      int tile, side, index, role;
      if (source < SOURCE_OUT) return 0;
      out_location(source, tile, side, index);
      role = logic_role[tile][side][index / 4];
      return tile % 4 == row && logic_position(tile, side) == position + 1 &&
             (role == ROLE_RELAY || role == ROLE_TEST);
    endfunction

    function bit logic_relay_source(int source);
      int tile, side, index;
      if (source < SOURCE_OUT) return 0;
      out_location(source, tile, side, index);
      return logic_role[tile][side][index / 4] == ROLE_RELAY;
    endfunction

    // a source that feeds the modules under test of the cluster at this position
    function bit logic_stimulus_source(int source, int position, int row);
      int tile, side, index;
      if (source == SOURCE_ZERO) return 0;
      if (source < SOURCE_OUT) return source <= SOURCE_RX_VALID;
      out_location(source, tile, side, index);
      return tile % 4 == row && logic_position(tile, side) == position - 1 &&
             logic_role[tile][side][index / 4] == ROLE_TEST;
    endfunction

    function int weighted_pick(int weights[$]);
      int total = 0;
      int pick;
      foreach (weights[i]) total += weights[i];
      if (total == 0) return -1;
      pick = random.below(total);
      foreach (weights[i]) begin
        if (pick < weights[i]) return i;
        pick -= weights[i];
      end
      return -1;
    endfunction

    // combinational depth through bypassed feedback and the carry chain
    function int logic_depth(int t, int e, int s, int depth[N]);
      module_config_t config_value = fabric.modules[t][e][s];
      int result = 1;
      for (int k = 0; k < 8; k++) begin
        int source = fabric.crossbar(t, e, s, k);
        if (source >= 48 && fabric.modules[t][e][(source - 48) / 4].bypass[(source - 48) % 4] &&
            depth[(source - 48) / 4] + 1 > result)
          result = depth[(source - 48) / 4] + 1;
      end
      if (config_value.carry == 0 && s > 0 && depth[s - 1] + 1 > result) result = depth[s - 1] + 1;
      return result;
    endfunction

    function int logic_input_source(int t, int e, int i);
      int n = tile_switch(t / 4, t % 4, e, i);
      return candidate(n, fabric.select[n]);
    endfunction

    function void build_logic_round(int round);
      bit sink_used[256];
      int targets_row[$];
      int targets_index[$];

      // roles and ranks
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++) begin
          int position = logic_position(t, e);
          int observed = 1 + (round + t % 4) % 3;
          int slots[$];
          for (int s = 0; s < N; s++) if (!logic_reserved(t, e, s)) slots.push_back(s);
          shuffle(slots);
          for (int s = 0; s < N; s++) begin
            logic_role[t][e][s] = ROLE_FIXED;
            logic_rank[t][e][s] = -1;
          end
          foreach (slots[i]) begin
            int s = slots[i];
            if (position > observed) logic_role[t][e][s] = ROLE_IDLE;
            else if (position == observed || i >= slots.size() / 2) logic_role[t][e][s] = ROLE_TEST;
            else logic_role[t][e][s] = ROLE_RELAY;
            if (logic_role[t][e][s] == ROLE_TEST) logic_rank[t][e][s] = 100 * position + i;
            if (logic_role[t][e][s] == ROLE_RELAY) logic_rank[t][e][s] = 100 * (6 - position) + i;
          end
        end

      // switch selects: up to six observed sources of each residue for the relays, stimulus
      // for the rest
      for (int n = 0; n < SWITCHES; n++) fabric.select[n] = 0;
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++) begin
          int position = logic_position(t, e);
          int order[$];
          int per_residue[4] = '{0, 0, 0, 0};
          int deep[$];
          for (int i = 0; i < 48; i++) order.push_back(i);
          shuffle(order);

          // inputs that can reach a relay of the next cluster are served first
          foreach (order[o]) begin
            int n = tile_switch(t / 4, t % 4, e, order[o]);
            bit to_relay = 0;
            for (int c = 0; c < 8; c++)
              if (logic_observed_source(candidate(n, c), position, t % 4) && logic_relay_source(candidate(n, c)))
                to_relay = 1;
            if (to_relay) deep.push_back(order[o]);
          end
          foreach (order[o]) if (!(order[o] inside {deep})) deep.push_back(order[o]);
          foreach (deep[o]) begin
            int i = deep[o];
            int n = tile_switch(t / 4, t % 4, e, i);
            int observe[$];
            int stimulus[$];
            for (int c = 0; c < 8; c++) begin
              int source = candidate(n, c);
              if (logic_observed_source(source, position, t % 4)) begin
                if (logic_relay_source(source)) observe.push_front(c);
                else observe.push_back(c);
              end else if (logic_stimulus_source(source, position, t % 4)) begin
                stimulus.push_back(c);
              end
            end
            if (observe.size() > 0 && logic_relay_source(candidate(n, observe[0])))
              while (!logic_relay_source(candidate(n, observe[observe.size() - 1]))) void'(observe.pop_back());
            if (observe.size() > 0 && per_residue[i % 4] < 6) begin
              fabric.select[n] = observe[random.below(observe.size())];
              per_residue[i % 4]++;
            end else if (stimulus.size() > 0) begin
              fabric.select[n] = stimulus[random.below(stimulus.size())];
            end else begin
              fabric.select[n] = random.below(8);
            end
          end
        end
      fabric.select[tile_switch(0, VALID_TILE, 0, 16)] = 1;

      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++) begin
          int position = logic_position(t, e);
          bit relayed[48];
          int order[$];
          int depth[N];
          foreach (relayed[i]) relayed[i] = 0;
          for (int s = 0; s < N; s++) begin
            module_config_t config_value = idle_module();
            int rank = logic_rank[t][e][s];
            depth[s] = 0;
            fabric.modules[t][e][s] = config_value;
            fabric.lut[t][e][s] = '0;
            case (logic_role[t][e][s])
              ROLE_RELAY: begin
                for (int r = 0; r < 4; r++) begin
                  int k = pass_k(r);
                  int fresh[$];
                  int legal[$];
                  for (int tap = 0; tap < 12; tap++) begin
                    int i = tap_source(tap, k, s);
                    int source = logic_input_source(t, e, i);
                    if (logic_source_rank(source) >= rank || source == SOURCE_ZERO) continue;
                    legal.push_back(tap);
                    if (logic_observed_source(source, position, t % 4) && !relayed[i]) fresh.push_back(tap);
                  end
                  if (fresh.size() > 0) begin
                    config_value.select[k] = fresh[random.below(fresh.size())];
                    relayed[tap_source(config_value.select[k], k, s)] = 1;
                  end else if (legal.size() > 0) begin
                    config_value.select[k] = legal[random.below(legal.size())];
                  end
                end
                config_value.source = '{1, 2, 6, 7};
                fabric.modules[t][e][s] = config_value;
                fabric.lut[t][e][s] = LUT_PASS;
              end
              ROLE_TEST: begin
                for (int k = 0; k < 8; k++) begin
                  int weights[$];
                  int chosen;
                  for (int tap = 0; tap < TAPS; tap++) begin
                    int i = tap_source(tap, k, s);
                    int weight = 0;
                    if (i < 48) begin
                      int source = logic_input_source(t, e, i);
                      if (logic_source_rank(source) < rank && source != SOURCE_ZERO)
                        weight = logic_stimulus_source(source, position, t % 4) ? 3 : 1;
                    end else if (logic_rank[t][e][(i - 48) / 4] < rank) begin
                      weight = logic_role[t][e][(i - 48) / 4] == ROLE_TEST ? 3 : 1;
                    end
                    weights.push_back(weight);
                  end
                  chosen = weighted_pick(weights);
                  config_value.select[k] = chosen < 0 || random.chance(3) ? 31 : chosen;
                end
                for (int r = 0; r < 4; r++) config_value.source[r] = random.below(8);
                config_value.enable = random.chance(45) ? 0 : random.range(1, 7);
                config_value.clear = random.chance(50) ? 0 : random.range(1, 7);
                config_value.carry = random.range(1, 3);
                if (s > 0 && logic_role[t][e][s - 1] == ROLE_TEST && logic_rank[t][e][s - 1] < rank &&
                    random.chance(35))
                  config_value.carry = 0;
                config_value.bypass = random.chance(45) ? 4'(random.range(1, 15)) : 4'd0;
                fabric.modules[t][e][s] = config_value;
                fabric.lut[t][e][s] = random.next();
              end
              default: ;
            endcase
          end

          // bypasses kept shallow, checked in rank order
          for (int s = 0; s < N; s++) order.push_back(s);
          for (int i = 0; i < N; i++)
            for (int j = i + 1; j < N; j++)
              if (logic_rank[t][e][order[j]] < logic_rank[t][e][order[i]]) begin
                int swap = order[i];
                order[i] = order[j];
                order[j] = swap;
              end
          foreach (order[i]) begin
            int s = order[i];
            depth[s] = logic_depth(t, e, s, depth);
            if (depth[s] > 3 && fabric.modules[t][e][s].bypass != 0) begin
              fabric.modules[t][e][s].bypass = '0;
              depth[s] = logic_depth(t, e, s, depth);
            end
          end
        end

      // reserved modules: a constant for rx ready and a copy of the rx valid for tx valid
      begin
        module_config_t constant = idle_module();
        module_config_t valid = idle_module();
        constant.source = '{1, 1, 1, 1};
        fabric.modules[CONSTANT_TILE][0][CONSTANT_SLOT] = constant;
        fabric.lut[CONSTANT_TILE][0][CONSTANT_SLOT] = '1;
        valid.select[0] = 4;
        valid.source = '{1, 1, 1, 1};
        fabric.modules[VALID_TILE][0][VALID_SLOT] = valid;
        fabric.lut[VALID_TILE][0][VALID_SLOT] = LUT_PASS;
      end

      // sinks: every west output of column 0, relays first
      for (int pass = 0; pass < 2; pass++)
        for (int r = 0; r < 4; r++)
          for (int index = 0; index < 48; index++)
            if ((logic_role[r][0][index / 4] == ROLE_RELAY) == (pass == 0)) begin
              targets_row.push_back(r);
              targets_index.push_back(index);
            end
      foreach (sink_used[q]) sink_used[q] = 0;
      foreach (targets_row[i]) begin
        int options[$];
        for (int q = 0; q < 256; q++)
          if (!sink_used[q] && q % 24 == targets_index[i] % 24) options.push_back(q);
        if (options.size() > 0) begin
          int q = options[random.below(options.size())];
          int half = (q % 48) == targets_index[i] ? 0 : 1;
          sink_used[q] = 1;
          fabric.select[SINK_BASE + q] = targets_row[i] + 4 * half;
        end
      end
      for (int q = 0; q < 256; q++) if (!sink_used[q]) fabric.select[SINK_BASE + q] = random.below(8);
      fabric.select[SINK_BASE + 256] = 1;
      fabric.select[SINK_BASE + 257] = 0;
    endfunction
    // module outputs under test that a chain of relays copies to a sink, by position
    function void logic_coverage_note(int round);
      int seen[4] = '{0, 0, 0, 0};
      bit marked[8][2][48];
      foreach (marked[t, e, i]) marked[t][e][i] = 0;
      for (int q = 0; q < 256; q++) begin
        int source = candidate(SINK_BASE + q, fabric.select[SINK_BASE + q]);
        for (int hop = 0; hop < 8 && source >= SOURCE_OUT; hop++) begin
          int tile, side, index, slot;
          out_location(source, tile, side, index);
          slot = index / 4;
          if (logic_role[tile][side][slot] == ROLE_TEST) begin
            if (!marked[tile][side][index]) seen[logic_position(tile, side)]++;
            marked[tile][side][index] = 1;
            break;
          end
          if (logic_role[tile][side][slot] != ROLE_RELAY) break;
          source = fabric.crossbar(tile, side, slot, pass_k(index % 4));
          if (source < 0) break;
          if (source >= 48) source = out_source(tile / 4, tile % 4, side, source - 48);
          else source = logic_input_source(tile, side, source);
        end
      end
      note($sformatf("round %0d: outputs under test seen at the sinks %0d, %0d, %0d, %0d", round,
                     seen[0], seen[1], seen[2], seen[3]));
    endfunction

    // the old bypasses are cleared first and the new ones set last, so that no mix of two
    // rounds forms a combinational loop through a bypass and a carry chain
    task write_logic_config();
      module_config_t kept[8][2][N];
      foreach (kept[t, e, s]) begin
        bit [9:0] address = module_frame(t, e, s, 1);
        bit [63:0] data = store.data(address);
        if (data[55:52] != 0) begin
          data[55:52] = '0;
          send_command(OP_WRITE, address, data, 0);
        end
      end
      wait_rx_empty();
      foreach (kept[t, e, s]) begin
        kept[t][e][s] = fabric.modules[t][e][s];
        fabric.modules[t][e][s].bypass = '0;
      end
      write_config();
      foreach (kept[t, e, s]) fabric.modules[t][e][s] = kept[t][e][s];
      write_config();
    endtask

    task run_logic();
      int rounds = 6;
      int beats = 24;
      reset_both();
      ready_mode = READY_HIGH;
      fabric = new();
      paths = new(fabric);
      logic_model = new(fabric);
      for (int round = 0; round < rounds; round++) begin
        build_logic_round(round);
        if (verbose) logic_coverage_note(round);
        write_logic_config();
        logic_model.configure();
        logic_model.forget();
        for (int i = 0; i < LOGIC_SETTLE; i++)
          if (!logic_model.clock_edge('0, 0, LOW)) break;
        logic_value.delete();
        logic_known.delete();
        logic_count = 0;
        run_kind = RUN_LOGIC;
        set_mode(1);
        for (int i = 0; i < beats; i++) send_data(random.beat(), LOGIC_GAP);
        wait_rx_empty();
        for (int i = 0; i < 200 && logic_count < beats; i++) @(posedge fab_clk);
        if (logic_count != beats) fail($sformatf("round %0d: %0d tx beats for %0d rx beats", round, logic_count, beats));
        set_mode(0);
      end
      note($sformatf("%0d bits compared, the model settled within %0d edges", logic_checked_bits,
                     logic_settle_max));
    endtask

    task run_engine();
      reset_both();
      ready_mode = READY_HIGH;
      writeback_beside_writes();
      write_with_tx_full();
    endtask

    function int pass_k(int r);
      return r < 2 ? r : r + 4;
    endfunction

    function void shuffle(ref int items[$]);
      for (int i = 0; i < items.size(); i++) begin
        int j = random.below(items.size() - i) + i;
        int swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction

    // selects that lead back toward the rx stream come first
    function void home_order(int n, ref int order[$]);
      int column, row, side, j;
      int preferred[$];
      switch_location(n, column, row, side, j);
      order = '{0, 1, 2, 3, 4, 5, 6, 7};
      shuffle(order);
      if (random.chance(30) || column < 0) return;
      if (column == 0 && side == 0) preferred = '{0, 1};
      else if (side == 1) preferred = '{3};
      else preferred = '{0, 1};
      foreach (preferred[i]) begin
        int at = 0;
        foreach (order[k]) if (order[k] == preferred[i]) at = k;
        order.delete(at);
        order.push_front(preferred[i]);
      end
    endfunction

    function bit home(int node, int depth);
      walk_steps++;
      if (node < SOURCE_OUT) return 1;
      if (depth > 10 || walk_steps > 200000) return 0;
      if (node >= SOURCE_SWITCH) begin
        int n = node - SOURCE_SWITCH;
        int order[$];
        if (walk_select[n] >= 0) return !walk_pending[n];
        home_order(n, order);
        for (int i = 0; i < 3; i++) begin
          walk_select[n] = order[i];
          walk_pending[n] = 1;
          if (home(candidate(n, order[i]), depth + 1)) begin
            walk_pending[n] = 0;
            return 1;
          end
        end
        walk_select[n] = -1;
        walk_pending[n] = 0;
        return 0;
      end
      begin
        int tile, side, index, slot, r, k;
        int taps[$];
        out_location(node, tile, side, index);
        slot = index / 4;
        r = index % 4;
        if (tile == CONSTANT_TILE && side == 0 && slot == CONSTANT_SLOT) return 1;
        if (walk_tap[tile][side][slot][r] >= 0) return !walk_tap_pending[tile][side][slot][r];
        k = pass_k(r);
        for (int t = 0; t < TAPS; t++) taps.push_back(t);
        shuffle(taps);
        if (random.chance(75))
          foreach (taps[i])
            if (taps[i] < 12) begin
              int t = taps[i];
              taps.delete(i);
              taps.push_front(t);
              break;
            end
        for (int i = 0; i < 3; i++) begin
          int source = tap_source(taps[i], k, slot);
          int next = source < 48 ? SOURCE_SWITCH + tile_switch(tile / 4, tile % 4, side, source)
                                 : out_source(tile / 4, tile % 4, side, source - 48);
          walk_tap[tile][side][slot][r] = taps[i];
          walk_tap_pending[tile][side][slot][r] = 1;
          if (home(next, depth + 1)) begin
            walk_tap_pending[tile][side][slot][r] = 0;
            return 1;
          end
        end
        walk_tap[tile][side][slot][r] = -1;
        walk_tap_pending[tile][side][slot][r] = 0;
        return 0;
      end
    endfunction

    // from a switch that drives routing input j, through a module and on toward a sink
    function int forward_switch(int n, int depth);
      int column, row, side, j, tile;
      int slots[$];
      switch_location(n, column, row, side, j);
      tile = 4 * column + row;
      for (int s = 0; s < N; s++) slots.push_back(s);
      shuffle(slots);
      foreach (slots[i]) begin
        int s = slots[i];
        int r = (j % 4 - s % 4 + 4) % 4;
        int q;
        if (walk_reserved[tile][side][s] || walk_tap[tile][side][s][r] >= 0) continue;
        walk_tap[tile][side][s][r] = j / 4;
        q = forward_output(tile, side, 4 * s + r, depth);
        if (q >= 0) return q;
        walk_tap[tile][side][s][r] = -1;
      end
      return -1;
    endfunction

    function int forward_output(int tile, int side, int index, int depth);
      int column = tile / 4;
      int row = tile % 4;
      int next[$];
      int select[$];
      if (depth > 6) return -1;
      if (column == 0 && side == 0) begin
        for (int half = 0; half < 2; half++)
          for (int q = (index - 24 * half + 48) % 48; q < 256; q += 48)
            if (walk_select[SINK_BASE + q] < 0) begin
              walk_select[SINK_BASE + q] = row + 4 * half;
              return q;
            end
        return -1;
      end
      if (column == 0) begin
        next.push_back(tile_switch(0, row, 0, index));
        select.push_back(3);
      end else if (side == 0) begin
        next.push_back(tile_switch(0, row, 1, index));
        select.push_back(0);
        next.push_back(tile_switch(0, row, 1, (index + 24) % 48));
        select.push_back(1);
      end else begin
        next.push_back(tile_switch(1, row, 0, index));
        select.push_back(3);
      end
      foreach (next[i])
        if (walk_select[next[i]] < 0) begin
          int q;
          walk_select[next[i]] = select[i];
          q = forward_switch(next[i], depth + 1);
          if (q >= 0) return q;
          walk_select[next[i]] = -1;
        end
      return -1;
    endfunction

    function void walk_clear();
      foreach (walk_select[n]) begin
        walk_select[n] = -1;
        walk_pending[n] = 0;
      end
      foreach (walk_tap[t, e, s, r]) begin
        walk_tap[t][e][s][r] = -1;
        walk_tap_pending[t][e][s][r] = 0;
      end
      foreach (walk_reserved[t, e, s]) walk_reserved[t][e][s] = 0;
      walk_reserved[CONSTANT_TILE][0][CONSTANT_SLOT] = 1;
      walk_select[tile_switch(0, VALID_TILE, 0, 16)] = 1;
      walk_tap[VALID_TILE][0][VALID_SLOT][0] = 4;
      walk_select[SINK_BASE + 256] = 1;
      walk_select[SINK_BASE + 257] = 0;
      walk_steps = 0;
    endfunction

    function void build_switch_round(int round, ref int sample_sink[$]);
      int order[$];
      walk_clear();
      sample_sink.delete();
      foreach (sample_switch[i]) begin
        order.push_back(i);
        sample_sink.push_back(-1);
      end
      shuffle(order);
      foreach (order[o]) begin
        int i = order[o];
        int n = sample_switch[i];
        int select = (round + sample_phase[i]) % 8;
        if (walk_select[n] >= 0) continue;
        walk_select[n] = select;
        walk_pending[n] = 1;
        if (!home(candidate(n, select), 0)) begin
          walk_select[n] = -1;
          walk_pending[n] = 0;
          continue;
        end
        walk_pending[n] = 0;
        if (n >= SINK_BASE && n < 450) sample_sink[i] = n - SINK_BASE;
        else sample_sink[i] = forward_switch(n, 0);
      end
      for (int q = 0; q < 256; q++)
        if (walk_select[SINK_BASE + q] < 0) begin
          int sink = SINK_BASE + q;
          walk_select[sink] = random.below(8);
          walk_pending[sink] = 1;
          if (!home(candidate(sink, walk_select[sink]), 0)) walk_select[sink] = random.below(8);
          walk_pending[sink] = 0;
        end

      // unassigned selects keep the previous round's values
      foreach (walk_select[n]) if (walk_select[n] >= 0) fabric.select[n] = walk_select[n];
      foreach (walk_tap[t, e, s, r])
        if (!(t == CONSTANT_TILE && e == 0 && s == CONSTANT_SLOT) && walk_tap[t][e][s][r] >= 0)
          fabric.modules[t][e][s].select[pass_k(r)] = walk_tap[t][e][s][r];
    endfunction

    task run_switches();
      int rounds = 8;
      int sample_sink[$];
      reset_both();
      ready_mode = READY_HIGH;
      fabric = new();
      paths = new(fabric);
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 2; e++)
          for (int s = 0; s < N; s++) begin
            module_config_t config_value = idle_module();
            config_value.source = '{1, 2, 6, 7};
            for (int r = 0; r < 4; r++) config_value.select[pass_k(r)] = random.below(32);
            fabric.modules[t][e][s] = config_value;
            fabric.lut[t][e][s] = LUT_PASS;
          end
      fabric.lut[CONSTANT_TILE][0][CONSTANT_SLOT] = '1;
      fabric.modules[CONSTANT_TILE][0][CONSTANT_SLOT].source = '{1, 1, 1, 1};
      for (int n = 0; n < SWITCHES; n++) fabric.select[n] = random.below(8);

      // a sample of every kind of switch, each taken through all eight candidates
      for (int kind = 0; kind < 5; kind++)
        for (int i = 0; i < 9; i++) begin
          int n;
          case (kind)
            0: n = tile_switch(0, random.below(4), 0, random.below(48));
            1: n = tile_switch(0, random.below(4), 1, random.below(48));
            2: n = tile_switch(1, random.below(4), 0, random.below(48));
            3: n = tile_switch(1, random.below(4), 1, random.below(48));
            default: n = SINK_BASE + random.below(256);
          endcase
          if (n == tile_switch(0, VALID_TILE, 0, 16)) continue;
          sample_switch.push_back(n);
          sample_phase.push_back(random.below(8));
        end

      for (int round = 0; round < rounds; round++) begin
        build_switch_round(round, sample_sink);
        write_config();
        paths.reset();
        for (int q = 0; q < 256; q++) paths.sink(q, path_source[q], path_delay[q]);
        begin
          int source, delay;
          paths.sink(256, source, delay);
          if (source != SOURCE_RX_VALID) $fatal(1, "tx valid sink is not driven by the rx valid");
          path_valid_delay = delay;
          paths.sink(257, source, delay);
          if (source != SOURCE_ONE) $fatal(1, "rx ready sink is not constant");
        end
        foreach (sample_switch[i]) begin
          int q = sample_sink[i];
          int n = sample_switch[i];
          int select = fabric.select[n];
          if (q < 0 || walk_select[n] < 0) continue;
          if (path_source[q] == SOURCE_UNKNOWN || path_source[q] == SOURCE_TX_READY) continue;
          if (!covered[n][select]) covered_count++;
          covered[n][select] = 1;
        end
        path_beats.delete();
        path_count = 0;
        run_kind = RUN_PATH;
        set_mode(1);
        for (int i = 0; i < 6; i++) send_data(random.beat(), PATH_GAP - 1);
        wait_rx_empty();
        for (int i = 0; i < 200 && path_count < 6; i++) @(posedge fab_clk);
        if (path_count != 6) fail($sformatf("round %0d: %0d tx beats for 6 rx beats", round, path_count));
        set_mode(0);
      end
      note($sformatf("%0d of %0d sampled switch candidates checked end to end, %0d bits compared",
                     covered_count, 8 * sample_switch.size(), path_checked_bits));
      $display("FIGURE switch_candidates %0d", covered_count);
      if (covered_count < 6 * sample_switch.size()) fail("too few sampled switch candidates reached a sink");
    endtask
  endclass

  bench tb = new();

  // activity dump of the accumulate window
  // $dumpvars in Verilator 5.046 traces the whole model and $dumpoff does nothing, so the dump
  // runs on to the end of the test and is cut at run_end_ns after the run.
  string vcd_path = "";
  initial void'($value$plusargs("vcd=%s", vcd_path));

  task automatic start_dump();
    if (vcd_path == "") return;
`ifdef ACTIVITY_DUMP
    $dumpfile(vcd_path);
    $dumpvars(0, dut);
`else
    tb.fail("+vcd needs the bench built with TRACE=1");
`endif
  endtask

  // watchdog and dispatch
  initial begin
    real watchdog_ns = 60000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    ready_random = new(64'(seed) * 64'd7919 + 64'd17);
    store = new();
    store.clear();
    fabric = new();
    paths = new(fabric);
    clusters[0] = new(fabric, 1);
    clusters[1] = new(fabric, 2);
    fork
      forever #(period_ns / 2.0) fab_clk = !fab_clk;
      begin
        #(random.below(5000) / 1000.0);
        forever #(pclk_period_ns / 2.0) pclk = !pclk;
      end
      begin
        #(watchdog_ns * 1.0);
        tb.fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
        $finish;
      end
    join_none
    tb.note($sformatf("test %s seed %0d fab_clk %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": tb.run_workload();
      "apb": tb.run_apb();
      "resets": tb.run_resets();
      "modes": tb.run_modes();
      "streams": tb.run_streams();
      "switches": tb.run_switches();
      "engine": tb.run_engine();
      "logic": tb.run_logic();
      default: tb.fail({"unknown test ", test_name});
    endcase
`ifdef FRAME_READ_PROBE
    report_read_latency();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
