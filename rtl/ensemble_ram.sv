// Single-port 64x256 memory of the ensemble and cumulative counts.
module ensemble_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
