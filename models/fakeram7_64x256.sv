// Behavioral model of the 64x256 single-port memory macro.
`timescale 1ps/1ps
module fakeram7_64x256 (
`ifdef USE_POWER_PINS
  inout  wire         VDD,
  inout  wire         VSS,
`endif
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [64];

  // A write leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
