`timescale 1ns/1ps

module unknown_outputs_tb;
  real smp_period;                       // ns, from +smp_period_ns
  real fab_period;                       // ns, from +fab_period_ns
  localparam int SETTLE_EDGES = 4;      // ports are closed from this clk_fab edge after a pin falls
  localparam int SAMPLES = 64;
  localparam real RESET_NS = 20.0;       // above the specification's minimum of 16 ns
  localparam real WATCHDOG_NS = 20000.0;

  logic        clk_smp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        out_ready = 1'b1;
  wire         in_ready;
  wire  [63:0] out_data;
  wire         out_valid;
  wire  [15:0] scan_out;

  // CLOCKS
  initial begin
    realtime edge_time;
    if (!$value$plusargs("smp_period_ns=%f", smp_period))
      $fatal(1, "no +smp_period_ns");
    $display("PERIOD smp %0.3f", smp_period * 1000.0);
    edge_time = 0.071;
    forever begin
      #(edge_time - $realtime);
      clk_smp = ~clk_smp;
      edge_time += smp_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    if (!$value$plusargs("fab_period_ns=%f", fab_period))
      $fatal(1, "no +fab_period_ns");
    $display("PERIOD fab %0.3f", fab_period * 1000.0);
    edge_time = 0.137;
    forever begin
      #(edge_time - $realtime);
      clk_fab = ~clk_fab;
      edge_time += fab_period / 2.0;
    end
  end

  interleave_cal dut (
    .clk_smp     (clk_smp),
    .clk_fab     (clk_fab),
    .scan_clk    (1'b0),
    .rst_smp_n   (rst_n),
    .rst_fab_n   (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .test_domain (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .tap_data    (tap_data),
    .tap_valid   (tap_valid),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

  // UNKNOWN OUTPUTS
  // Every output is sampled just before each rising clk_fab edge, from the
  // edge after the ports must have closed.
  int    edges = 0;
  int    words = 0;
  int    unknown_count [string];
  longint unknown_first [string];

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic note_unknown(string name, logic [63:0] value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = picoseconds();
      $display("UNKNOWN %s first at %0d ps, value %h, out_valid %b", name, picoseconds(), value, out_valid);
    end
    unknown_count[name]++;
  endtask

  always @(posedge clk_fab) begin
    edges++;
    #0.95;
    if (edges >= SETTLE_EDGES) begin
      if ($isunknown(in_ready)) note_unknown("in_ready", 64'(in_ready));
      if ($isunknown(out_valid)) note_unknown("out_valid", 64'(out_valid));
      if ($isunknown(scan_out)) note_unknown("scan_out", 64'(scan_out));
      if (out_valid === 1'b1 && $isunknown(out_data)) note_unknown("out_data", out_data);
    end
  end

  // A word moves at a rising edge with out_valid and out_ready high.
  int done_count = 0;

  always @(posedge clk_fab) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_data[63:56] === 8'h31) begin
        done_count++;
      end
    end
  end

  // INBOUND
  task automatic send(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    @(posedge clk_fab);
    #0.2;
    in_data = {opcode, address, 20'd0, data};
    in_valid = 1'b1;
    forever begin
      @(posedge clk_fab);
      if (in_ready === 1'b1) begin
        break;
      end
    end
    #0.2;
    in_valid = 1'b0;
  endtask

  task automatic run_samples();
    send(4'h3, 8'h00, 32'd0);
    @(posedge clk_smp);
    #0.2;
    for (int cycle = 0; cycle < 4 * SAMPLES + 200; cycle++) begin
      tap_valid = 1'b1;
      for (int slice = 0; slice < 12; slice++) begin
        tap_data[8 * slice +: 8] = 8'($urandom_range(40, 215));
      end
      @(posedge clk_smp);
      #0.2;
    end
    tap_valid = 1'b0;
  endtask

  // PATTERN
  // Reset, a status request and a register read, then a short run cut by a
  // reset of both pins in mid-table, and a whole run after it.
  initial begin
    #40.3;
    rst_n = 1'b1;
    wait (in_ready === 1'b1);
    send(4'h5, 8'h00, 32'd0);
    send(4'h2, 8'h03, 32'd0);
    send(4'h1, 8'h01, 32'(SAMPLES));
    run_samples();

    wait (words >= 300);
    #0.3;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait (in_ready === 1'b1);
    send(4'h5, 8'h00, 32'd0);
    send(4'h1, 8'h01, 32'(SAMPLES));
    run_samples();

    wait (done_count == 1);
    repeat (50) @(posedge clk_fab);
    finish_bench("done status seen");
  end

  initial begin
    #(WATCHDOG_NS);
    finish_bench("watchdog");
  end

  task automatic finish_bench(string reason);
    $display("END %s at %0d ps, %0d clk_fab edges, %0d words out", reason, picoseconds(), edges, words);
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s %0d samples, first at %0d ps", name, unknown_count[name], unknown_first[name]);
    end
    $finish;
  endtask

endmodule
