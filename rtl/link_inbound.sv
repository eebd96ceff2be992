// Inbound link pin registers and ready, on the fabric clock.
module link_inbound #(
  parameter int FREE_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  port_open,

  // PINS
  input  logic [63:0]           in_data,
  input  logic                  in_valid,
  output logic                  in_ready,

  // FIFO WRITE SIDE
  output logic                  fifo_wr_en,
  output logic [43:0]           fifo_wr_data,   // opcode, address, data
  input  logic [FREE_WIDTH-1:0] fifo_wr_free
);

  logic        beat_valid;
  logic [43:0] beat_data;

  // PIN REGISTERS
  // Bits [51:32] of a packet are ignored and are not carried.
  always_ff @(posedge clk) begin
    beat_valid <= in_valid & in_ready;
    beat_data <= {in_data[63:52], in_data[31:0]};
  end

  // READY
  // Two words stay free for the beats that are still in the pin registers
  // when ready falls.
  always_ff @(posedge clk) begin
    in_ready <= port_open & (fifo_wr_free > FREE_WIDTH'(2));
  end

  // FIFO WRITE
  assign fifo_wr_en = beat_valid;
  assign fifo_wr_data = beat_data;

endmodule
