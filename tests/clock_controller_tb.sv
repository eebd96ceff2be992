`timescale 1ns/1ps

module clock_controller_tb;
  real smp_period;                       // ns, from +smp_period_ns
  real fab_period;                       // ns, from +fab_period_ns
  localparam real SCAN_PERIOD = 10.0;
  localparam int SHIFT_PULSES = 3;
  localparam int TRIGGERS = 2;
  localparam real CAPTURE_NS = 30.0;

  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_domain = 1'b0;

  // CLOCKS
  // Edges are kept apart from each other and from the test pins, since
  // zero-delay simulation orders coincident edges arbitrarily.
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
    .scan_clk    (scan_clk),
    .rst_smp_n   (1'b1),
    .rst_fab_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .scan_in     ('0),
    .scan_out    (),
    .tap_data    ('0),
    .tap_valid   (1'b0),
    .in_data     ('0),
    .in_valid    (1'b0),
    .in_ready    (),
    .out_data    (),
    .out_valid   (),
    .out_ready   (1'b0)
  );

  // PROBES
  // The include names the nets of each domain's root and of one register
  // clock pin in the netlist under test.
  `include "clock_probes.svh"

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(smp_root) $display("EDGE smp_root %b %0d", smp_root, picoseconds());
  always @(smp_leaf) $display("EDGE smp_leaf %b %0d", smp_leaf, picoseconds());
  always @(fab_root) $display("EDGE fab_root %b %0d", fab_root, picoseconds());
  always @(fab_leaf) $display("EDGE fab_leaf %b %0d", fab_leaf, picoseconds());

  // PATTERN
  task automatic shift_pulses();
    $display("PHASE shift %0d", picoseconds());
    repeat (SHIFT_PULSES) begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2);
  endtask

  task automatic capture();
    #0.2;
    scan_en = 1'b0;
    $display("PHASE capture %0d %0d", test_domain, picoseconds());
    #(CAPTURE_NS);
    scan_en = 1'b1;
  endtask

  // The controllers' counters start unknown and clear while scan_en is
  // high, so the clocks run a while in shift before the first pattern.
  initial begin
    #20.3;
    shift_pulses();
    for (int domain = 0; domain < 2; domain++) begin
      test_domain = domain[0];
      shift_pulses();
      repeat (TRIGGERS) begin
        capture();
        shift_pulses();
      end
    end
    $display("PHASE end %0d", picoseconds());
    $finish;
  end

endmodule
