// Two-port 64x64 histogram memory of one slice.
module hist_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Both ports share the lane clock, and every write covers the whole word.
  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
