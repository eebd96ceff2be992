// Dual-clock FIFO with Gray-coded pointers, for the link crossings.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  // WRITE SIDE
  input  logic                     wr_clk,
  input  logic                     wr_rst,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_free,   // never more than the true free count

  // READ SIDE
  input  logic                     rd_clk,
  input  logic                     rd_rst,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,   // head word, valid while rd_empty is low
  output logic                     rd_empty
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;

  logic [WIDTH-1:0]     words [DEPTH];

  logic [PTR_WIDTH-1:0] wr_bin;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] rd_gray_sync;
  logic [PTR_WIDTH-1:0] rd_bin_sync;
  logic                 wr_full;
  logic                 wr_accept;

  logic [PTR_WIDTH-1:0] rd_bin;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic                 rd_accept;

  // GRAY CODE HELPERS
  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] from_gray(input logic [PTR_WIDTH-1:0] value);
    logic [PTR_WIDTH-1:0] result;
    result[PTR_WIDTH-1] = value[PTR_WIDTH-1];
    for (int k = PTR_WIDTH - 2; k >= 0; k--) begin
      result[k] = result[k+1] ^ value[k];
    end
    return result;
  endfunction

  // WRITE POINTER
  assign wr_accept = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + PTR_WIDTH'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // STORAGE
  // Words need no reset: the pointers qualify every read.
  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      words[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // READ POINTER INTO THE WRITE DOMAIN
  synchronizer #(
    .WIDTH  (PTR_WIDTH),
    .STAGES (2)
  ) u_sync_rd_gray (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_sync)
  );

  assign rd_bin_sync = from_gray(rd_gray_sync);

  // Full when the pointers differ in the wrap bit only.
  assign wr_full = (wr_bin[ADDR_WIDTH-1:0] == rd_bin_sync[ADDR_WIDTH-1:0]) & (wr_bin[ADDR_WIDTH] != rd_bin_sync[ADDR_WIDTH]);
  assign wr_free = PTR_WIDTH'(DEPTH) - (wr_bin - rd_bin_sync);

  // READ POINTER
  assign rd_accept = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + PTR_WIDTH'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // WRITE POINTER INTO THE READ DOMAIN
  synchronizer #(
    .WIDTH  (PTR_WIDTH),
    .STAGES (2)
  ) u_sync_wr_gray (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_sync)
  );

  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_data = words[rd_bin[ADDR_WIDTH-1:0]];

endmodule
