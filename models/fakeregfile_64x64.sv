// Behavioral model of the 64x64 two-port register file macro.
`timescale 1ps/1ps
module fakeregfile_64x64 (
`ifdef USE_POWER_PINS
  inout  wire         VDD,
  inout  wire         VSS,
`endif
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];
  logic [63:0] read_word;

  // LAST ACCESS OF EACH PORT
  // A stamp is the time of the edge plus one, so zero means no access yet.
  realtime    read_stamp;
  logic [5:0] read_address;
  realtime    write_stamp;
  logic [5:0] write_address;
  logic       collision;

  initial begin
    read_stamp = 0;
    write_stamp = 0;
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_stamp <= $realtime + 1;
      read_address <= raddr_in;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_stamp <= $realtime + 1;
      write_address <= waddr_in;
    end
  end

  // SAME WORD AT ONE EDGE
  // The macro does not define a read of the word that the same edge writes.
  // The check runs once both ports have taken the edge, and the read data
  // stays unknown until the next read.
  assign collision = read_stamp != 0 && read_stamp == write_stamp && read_address == write_address;

  always @(read_stamp or write_stamp) begin
    if (read_stamp != 0 && read_stamp == write_stamp && read_address == write_address) begin
      $error("fakeregfile_64x64: read and write of word %0d at one edge", read_address);
    end
  end

  assign rdata_out = collision ? 'x : read_word;

endmodule
