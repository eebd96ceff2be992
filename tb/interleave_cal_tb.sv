`timescale 1ns/1ps

module interleave_cal_tb;
  import cal_reference_pkg::*;
  import cal_bench_pkg::*;

  // CLOCKS
  // Both clocks toggle at times computed in whole picoseconds from their
  // edge counts, so the pin driver can place pin edges clear of them. No
  // time is read through the interface, whose time unit follows the order
  // in which a build reads the files.
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  wire [15:0] scan_out;

  real smp_period_ns = 0.888889;
  longint smp_period_fs;
  longint smp_toggles = 0;
  longint fab_offset_ps;
  longint fab_toggles = 0;
  longint fab_edge_ps = 0;

  localparam longint FAB_HALF_PS = 500;
  localparam longint EDGE_CLEARANCE_PS = 25;
  localparam longint POWER_ON_RELEASE_PS = 40000;

  function automatic longint smp_toggle_ps(longint index);
    return (index * smp_period_fs + 1000) / 2000;
  endfunction

  function automatic longint fab_toggle_ps(longint index);
    return fab_offset_ps + (index - 1) * FAB_HALF_PS;
  endfunction

  cal_bench_if bench (
    .clk_smp(clk_smp),
    .clk_fab(clk_fab)
  );

  localparam int EDGES_KEPT = 64;

  initial begin : clock_smp_generator
    if ($value$plusargs("period_ns=%f", smp_period_ns)) begin
      $display("clk_smp period %0.6f ns", smp_period_ns);
    end
    smp_period_fs = longint'(smp_period_ns * 1.0e6);
    forever begin
      #(real'(smp_toggle_ps(smp_toggles + 1) - smp_toggle_ps(smp_toggles)) / 1000.0);
      smp_toggles++;
      if (!clk_smp && bench.record_edges) begin
        bench.smp_rises_ps.push_back(smp_toggle_ps(smp_toggles));
        if (bench.smp_rises_ps.size() > EDGES_KEPT) begin
          void'(bench.smp_rises_ps.pop_front());
        end
      end
      clk_smp = ~clk_smp;
    end
  end

  // clk_fab starts at a phase set by the seed, so runs meet the crossings differently
  initial begin : clock_fab_generator
    longint unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    fab_offset_ps = 13 + longint'((phase_seed * 64'd7919) % 64'd977);
    forever begin
      #(real'(fab_toggle_ps(fab_toggles + 1) - fab_edge_ps) / 1000.0);
      fab_toggles++;
      fab_edge_ps = fab_toggle_ps(fab_toggles);
      if (!clk_fab && bench.record_edges) begin
        bench.fab_rises_ps.push_back(fab_edge_ps);
        if (bench.fab_rises_ps.size() > EDGES_KEPT) begin
          void'(bench.fab_rises_ps.pop_front());
        end
        bench.fab_rise_ps = fab_edge_ps;
      end
      clk_fab = ~clk_fab;
    end
  end

  // RESET PINS
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;
  longint pin_time_ps = 0;

  // A pin that moves with a clock edge is a race in zero-delay simulation,
  // so each pin edge moves to the first time at least 25 ps from every edge
  // of both clocks.
  function automatic bit clear_of_edges(longint time_ps);
    longint smp_index;
    longint fab_index;
    smp_index = time_ps * 2000 / smp_period_fs;
    for (longint index = smp_index - 1; index <= smp_index + 2; index++) begin
      if (index >= 1 && time_ps - smp_toggle_ps(index) < EDGE_CLEARANCE_PS
          && smp_toggle_ps(index) - time_ps < EDGE_CLEARANCE_PS) begin
        return 1'b0;
      end
    end
    fab_index = (time_ps - fab_offset_ps) / FAB_HALF_PS + 1;
    for (longint index = fab_index - 1; index <= fab_index + 1; index++) begin
      if (index >= 1 && time_ps - fab_toggle_ps(index) < EDGE_CLEARANCE_PS
          && fab_toggle_ps(index) - time_ps < EDGE_CLEARANCE_PS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint edge_free_time(longint time_ps);
    longint free_ps;
    free_ps = time_ps;
    while (!clear_of_edges(free_ps)) begin
      free_ps++;
    end
    return free_ps;
  endfunction

  // Waits until the first edge-free time from time_ps on.
  task automatic wait_edge_free(longint time_ps);
    longint free_ps;
    free_ps = edge_free_time(time_ps > pin_time_ps ? time_ps : pin_time_ps);
    if (free_ps > pin_time_ps) begin
      #(real'(free_ps - pin_time_ps) / 1000.0);
      pin_time_ps = free_ps;
    end
  endtask

  task automatic set_pins_at(longint time_ps, logic smp_level, logic fab_level);
    wait_edge_free(time_ps);
    rst_smp_n = smp_level;
    rst_fab_n = fab_level;
    bench.rst_smp_n = smp_level;
    bench.rst_fab_n = fab_level;
  endtask

  task automatic reset_pulse();
    longint start_ps;
    if (bench.pulse_accept_target >= 0) begin
      wait (bench.commands_accepted >= bench.pulse_accept_target);
      pin_time_ps = fab_edge_ps;
    end
    start_ps = pin_time_ps + bench.pulse_delay_ps;
    case (bench.pulse_which)
      0: begin
        set_pins_at(start_ps, 1'b0, 1'b1);
        set_pins_at(pin_time_ps + bench.pulse_length_ps, 1'b1, 1'b1);
      end
      1: begin
        set_pins_at(start_ps, 1'b1, 1'b0);
        set_pins_at(pin_time_ps + bench.pulse_length_ps, 1'b1, 1'b1);
      end
      default: begin
        // both pins, the clk_fab pin lagging by the stagger at each edge
        set_pins_at(start_ps, 1'b0, bench.pulse_stagger_ps == 0 ? 1'b0 : 1'b1);
        start_ps = pin_time_ps;
        set_pins_at(start_ps + bench.pulse_stagger_ps, 1'b0, 1'b0);
        set_pins_at(start_ps + bench.pulse_length_ps, 1'b1, bench.pulse_stagger_ps == 0 ? 1'b1 : 1'b0);
        set_pins_at(start_ps + bench.pulse_stagger_ps + bench.pulse_length_ps, 1'b1, 1'b1);
      end
    endcase
  endtask

  // TEST PINS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_domain = 1'b0;

  task automatic set_test_pins_at(longint time_ps, logic mode_level, logic enable_level);
    wait_edge_free(time_ps);
    test_mode = mode_level;
    scan_en = enable_level;
    bench.test_mode = mode_level;
  endtask

  // One capture with scan_clk held low, so shift moves nothing. Test mode
  // with scan_en low stops both domains until a falling scan_en lets the
  // selected domain's controller pass its launch and capture edges. The
  // capture window holds out_ready high and one valid tap beat.
  task automatic capture_pulses();
    wait_edge_free(pin_time_ps + 200);
    test_domain = bench.capture_domain[0];
    set_test_pins_at(pin_time_ps + 2000, 1'b1, 1'b0);    // both domains stop
    set_test_pins_at(pin_time_ps + 4000, 1'b1, 1'b1);    // shift
    wait_edge_free(pin_time_ps + 4000);
    bench.capture_window = 1'b1;
    set_test_pins_at(pin_time_ps + 4000, 1'b1, 1'b0);    // capture
    set_test_pins_at(pin_time_ps + 20000, 1'b1, 1'b1);   // shift
    wait_edge_free(pin_time_ps + 4000);
    bench.capture_window = 1'b0;
    // Both pins fall together: with test_mode still high a falling scan_en would
    // trigger another capture, and with scan_en still high the netlist's scan
    // flops would take their scan inputs on the functional clocks.
    set_test_pins_at(pin_time_ps + 4000, 1'b0, 1'b0);    // functional clocks
    wait_edge_free(pin_time_ps + 4000);
  endtask

  // Reset and test pin edges come only from this process: the
  // simulator does not carry a write made through a class's interface
  // handle into every part of the design's logic, so the test arms a
  // request in the interface instead.
  initial begin : pin_driver
    #(real'(POWER_ON_RELEASE_PS) / 1000.0);
    pin_time_ps = POWER_ON_RELEASE_PS;
    set_pins_at(POWER_ON_RELEASE_PS, 1'b1, 1'b1);
    forever begin
      @(posedge clk_fab);
      pin_time_ps = fab_edge_ps;
      if (bench.pulse_armed) begin
        bench.pulse_armed = 1'b0;
        reset_pulse();
        bench.pulses_done++;
      end else if (bench.capture_armed) begin
        bench.capture_armed = 1'b0;
        capture_pulses();
        bench.captures_done++;
      end
    end
  end

  // DESIGN
  interleave_cal dut (
    .clk_smp(clk_smp),
    .clk_fab(clk_fab),
    .scan_clk(1'b0),
    .rst_smp_n(rst_smp_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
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
    // runs of over 262,000 samples
    if (test_name == "saturation" || test_name == "saturation_word") begin
      watchdog_ns = 1000000.0;
    end
    random_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    test = new(bench);
    void'($value$plusargs("case=%s", test.case_name));
    test.run(test_name);
    finish_bench();
  end

endmodule
