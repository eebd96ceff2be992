// On-chip clock controller of one fast domain, for shift and at-speed capture.
module clock_controller (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic domain_sel,   // this domain takes the capture pulses
  output logic clk_out
);

  logic       scan_en_sync;
  logic       scan_en_last;
  logic       trigger;
  logic [1:0] pulses_left;
  logic       gate_enable;
  logic       clk_gated;
  logic       shift_select;

  // SCAN ENABLE FALLING EDGE
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_scan_en (
    .clk      (clk_func),
    .data_in  (scan_en),
    .data_out (scan_en_sync)
  );

  always_ff @(posedge clk_func) begin
    scan_en_last <= scan_en_sync;
  end

  assign trigger = test_mode & domain_sel & scan_en_last & ~scan_en_sync;

  // CAPTURE WINDOW
  // The counter runs on the functional clock in every mode and stays off the scan chains.
  always_ff @(posedge clk_func) begin
    if (!test_mode || scan_en_sync) begin
      pulses_left <= 2'd0;
    end else if (trigger) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // Launch and capture: the gate latch takes the enable while the clock is low,
  // so a window set at edge k passes the edges k+1 and k+2.
  assign gate_enable = ~test_mode | (pulses_left != 2'd0);

  // CLOCK PATH
  clock_gate u_gate (
    .clk         (clk_func),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_gated)
  );

  assign shift_select = test_mode & scan_en;

  clock_mux u_mux (
    .clk_0   (clk_gated),
    .clk_1   (scan_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
