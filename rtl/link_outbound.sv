// Outbound link output register, on the fabric clock.
module link_outbound (
  input  logic        clk,
  input  logic        port_open,

  // FIFO READ SIDE
  input  logic [63:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  output logic        fifo_rd_en,

  // PINS
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic load;

  // out_ready is not registered: it loads the output register and reads the
  // FIFO in the same cycle, so the link can take a word every cycle.
  assign load = ~out_valid | out_ready;
  assign fifo_rd_en = load & port_open & ~fifo_rd_empty;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!port_open) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~fifo_rd_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_en) begin
      out_data <= fifo_rd_data;
    end
  end

endmodule
