// Synchronous reset of one clock domain, taken from both reset pins.
module reset_sync #(
  parameter int CHAIN_STAGES = 5,   // flops after the pin synchronizers
  parameter int RESET_TAP = 5       // chain flop whose low output resets the domain
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_smp_n,
  input  logic rst_fab_n,
  output logic rst,                 // core reset, active high
  output logic released             // pins and every chain flop high
);

  logic [1:0]              pins_sync;
  logic                    both_high;
  logic [CHAIN_STAGES:1]   chain;
  logic                    pins_high;

  // PIN SYNCHRONIZERS
  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync_pins (
    .clk      (clk),
    .data_in  ({rst_fab_n, rst_smp_n}),
    .data_out (pins_sync)
  );

  assign both_high = pins_sync[0] & pins_sync[1];

  // RELEASE CHAIN
  always_ff @(posedge clk) begin
    chain[1] <= both_high;
    for (int k = 2; k <= CHAIN_STAGES; k++) begin
      chain[k] <= chain[k-1];
    end
  end

  // TEST MODE BYPASS
  // The tester drives reset straight from the pins.
  assign pins_high = rst_smp_n & rst_fab_n;

  assign rst = test_mode ? ~pins_high : ~chain[RESET_TAP];

  assign released = test_mode ? pins_high : (both_high & (&chain));

endmodule
