`timescale 1ns/1ps

module interleave_cal_tb;
  import cal_reference_pkg::*;
  import cal_bench_pkg::*;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  wire [15:0] scan_out;

  cal_bench_if bench (
    .clk_smp(clk_smp),
    .clk_fab(clk_fab)
  );

  initial begin : clock_smp_generator
    realtime edge_time;
    if ($value$plusargs("period_ns=%f", bench.smp_period)) begin
      $display("clk_smp period %0.6f ns", bench.smp_period);
    end
    edge_time = 0.0;
    forever begin
      edge_time += bench.smp_period / 2.0;
      #(edge_time - $realtime);
      clk_smp = ~clk_smp;
    end
  end

  // clk_fab starts at a phase set by the seed, so runs meet the crossings differently
  initial begin : clock_fab_generator
    longint unsigned phase_seed;
    realtime edge_time;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    edge_time = 0.013 + real'((phase_seed * 64'd7919) % 64'd977) / 1000.0;
    forever begin
      #(edge_time - $realtime);
      clk_fab = ~clk_fab;
      edge_time += bench.fab_period / 2.0;
    end
  end

  // The tester clock runs at its own rate; with test_mode low no register takes it.
  always #5.0 scan_clk = ~scan_clk;

  // RESET PINS
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;

  task automatic set_pins(logic smp_level, logic fab_level);
    rst_smp_n = smp_level;
    rst_fab_n = fab_level;
    bench.rst_smp_n = smp_level;
    bench.rst_fab_n = fab_level;
  endtask

  // Moves a pin edge at least 20 ps clear of every clock edge, since a pin
  // that moves with a clock edge is a race in zero-delay simulation.
  task automatic clear_of_edges();
    forever begin
      realtime now;
      now = $realtime;
      if (now - bench.smp_rise_time > 0.02 && bench.smp_rise_time + bench.smp_period - now > 0.02
          && now - bench.fab_rise_time > 0.02 && bench.fab_rise_time + bench.fab_period - now > 0.02) begin
        return;
      end
      #0.013;
    end
  endtask

  // Pin edges come only from this process: the simulator does not carry a
  // write made through a class's interface handle into every part of the
  // design's logic, so the test arms a pulse in the interface instead.
  initial begin : reset_pulse_driver
    #40;
    clear_of_edges();
    set_pins(1'b1, 1'b1);
    forever begin
      @(posedge clk_fab);
      if (bench.pulse_armed) begin
        bench.pulse_armed = 1'b0;
        if (bench.pulse_accept_target >= 0) begin
          wait (bench.commands_accepted >= bench.pulse_accept_target);
        end
        #(bench.pulse_delay);
        clear_of_edges();
        set_pins(bench.pulse_which == 1, bench.pulse_which == 0);
        if (bench.pulse_which == 2) begin
          #(bench.pulse_stagger);
          clear_of_edges();
          set_pins(1'b0, 1'b0);
          #(bench.pulse_length - bench.pulse_stagger);
          clear_of_edges();
          set_pins(1'b1, 1'b0);
          #(bench.pulse_stagger);
        end else begin
          #(bench.pulse_length);
        end
        clear_of_edges();
        set_pins(1'b1, 1'b1);
        bench.pulses_done++;
      end
    end
  end

  // DESIGN
  interleave_cal dut (
    .clk_smp(clk_smp),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_smp_n(rst_smp_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_domain(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .tap_data(bench.tap_data),
    .tap_valid(bench.tap_valid),
    .in_data(bench.in_data),
    .in_valid(bench.in_valid),
    .in_ready(bench.in_ready),
    .out_data(bench.out_data),
    .out_valid(bench.out_valid),
    .out_ready(bench.out_ready)
  );

  outbound_checker outbound (
    .bench(bench)
  );

  // WATCHDOG
  real watchdog_ns = 400000.0;

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // MAIN
  initial begin : main
    calibration_test test;
    string test_name;
    longint unsigned seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    test = new(bench);
    void'($value$plusargs("case=%s", test.case_name));
    test.run(test_name);
    finish_bench();
  end

endmodule
