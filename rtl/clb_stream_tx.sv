module clb_stream_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  input  logic         tx_ready,

  input  logic         mode_run,
  input  logic         stopping,
  input  logic         accepting,
  output logic         empty,
  output logic [2:0]   count,
  output logic         overflow,

  input  logic         response_valid,
  input  logic [127:0] response,

  input  logic [7:0]   valid_candidates,
  input  logic [2:0]   valid_select,
  input  logic [255:0] sink_data,
  output logic         source_ready
);

  localparam int DEPTH = 6;

  // fabric valid sink register
  logic [7:0] valid_one_hot;
  logic       sink_valid_next;
  logic       sink_valid;

  assign valid_one_hot = 8'b1 << valid_select;
  assign sink_valid_next = |(valid_candidates & valid_one_hot);

  always_ff @(posedge clk) begin
    sink_valid <= sink_valid_next;
  end

  // buffer control
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count_next;
  logic       full;
  logic       run_arrival;
  logic       push;
  logic       pop;
  logic       load;

  assign full = count == 3'(DEPTH);
  assign run_arrival = accepting & sink_valid;
  assign push = response_valid | (run_arrival & ~full);
  assign overflow = run_arrival & full;

  // tx_ready goes straight to the output register enable, never through a register
  assign load = ~tx_valid | tx_ready;
  assign pop = load & (count != 3'd0);
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      count <= count_next;
      if (push) write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      if (pop) read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  // buffer entries
  logic [255:0] entry_data [DEPTH];
  logic [255:0] write_data;

  assign write_data = mode_run ? sink_data : {128'b0, response};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clb_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_data[entry] = data;
  end

  // output register
  // pop follows tx_ready in the same cycle, and a clock gate's clock arrives a quarter period
  // ahead of the registers, so the enable goes to the D inputs instead.
  // The selected entry is a kept net of its own, so that synthesis cannot fold pop into the
  // entry multiplexers: tx_ready then reaches only the output registers' own enable
  // multiplexers, which the floorplan keeps beside the tx pins, while the entries and their
  // multiplexers stay with the data that they take.
  (* keep *) logic [255:0] read_data;

  assign read_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (pop) begin
      tx_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      tx_valid <= count != 3'd0;
    end
  end

  assign empty = (count == 3'd0) & ~tx_valid;

  // ready source, counting a beat entering the sink register as one more entry
  logic [3:0] occupied_next;

  assign occupied_next = {1'b0, count_next} + {3'b0, sink_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ready <= 1'b0;
    end else begin
      source_ready <= mode_run & ~stopping & (occupied_next <= 4'(DEPTH - 4));
    end
  end

endmodule
