// Histogram lane of one slice, counting one code per cycle into 256 saturating bins.
module hist_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  code,
  input  logic        code_valid,
  input  logic        clr_en,
  input  logic [5:0]  clr_addr,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        sat_clear,
  output logic        sat
);

  logic [5:0] code_word;
  logic [1:0] code_bin;

  assign code_word = code[7:2];
  assign code_bin = code[1:0];

  // PIPELINE REGISTERS
  logic             select_valid;   // edge 2, drives the read address
  logic [5:0]       select_word;
  logic [1:0]       select_bin;
  logic             read_valid;     // edge 3, macro read
  logic [5:0]       read_word;
  logic [3:0][1:0]  read_hits;
  logic             data_valid;     // edge 4, read data registered
  logic [5:0]       data_word;
  logic [3:0][1:0]  data_hits;
  logic [63:0]      read_data;
  logic             write_en;       // edge 5, updated word registered
  logic [5:0]       write_addr;
  logic [63:0]      write_data;

  // MERGE
  // A code merges into the youngest older entry whose update is still
  // unregistered at the edge the code enters the select stage. Those are the
  // entries in the select and read stages, since the data stage registers its
  // update at that same edge. The code then leaves a bubble.
  logic match_select;
  logic match_read;
  logic merge_select;
  logic merge_read;

  assign match_select = select_valid && select_word == code_word;
  assign match_read = read_valid && read_word == code_word;
  assign merge_select = code_valid && match_select;
  assign merge_read = code_valid && match_read && !match_select;

  // SELECT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= code_valid && !match_select && !match_read;
    end
  end

  always_ff @(posedge clk) begin
    select_word <= code_word;
    select_bin <= code_bin;
  end

  // READ PORT
  // The external read shares the port, three cycles from request to data.
  logic       request_en;
  logic [5:0] request_addr;
  logic       ram_rd_request;
  logic [5:0] ram_rd_addr;
  logic       collision;
  logic       ram_rd_en;
  logic [63:0] ram_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_en <= 1'b0;
    end else begin
      request_en <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= rd_addr;
  end

  assign ram_rd_request = select_valid || request_en;
  assign ram_rd_addr = select_valid ? select_word : request_addr;

  // A read of the word that the same edge writes is suppressed, because the
  // macro does not define it. The read data register takes the written word.
  logic collision_select;
  logic collision_request;

  assign collision_select = write_addr == select_word;
  assign collision_request = write_addr == request_addr;
  assign collision = write_en && (select_valid ? collision_select : collision_request);
  assign ram_rd_en = ram_rd_request && !collision;

  // READ STAGE
  logic        read_pending;
  logic        read_forward;
  logic [63:0] forward_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_pending <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_valid <= select_valid;
      read_pending <= ram_rd_request;
      read_forward <= ram_rd_request && collision;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= select_word;
    for (int j = 0; j < 4; j++) begin
      read_hits[j] <= 2'(select_bin == 2'(j)) + 2'(merge_select && code_bin == 2'(j));
    end
  end

  // Holds the last write, which is the forwarded word whenever a read was
  // suppressed.
  always_ff @(posedge clk) begin
    if (write_en) begin
      forward_data <= write_data;
    end
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_word <= read_word;
    for (int j = 0; j < 4; j++) begin
      data_hits[j] <= read_hits[j] + 2'(merge_read && code_bin == 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_forward ? forward_data : ram_rd_data;
    end
  end

  assign rd_data = read_data;

  // UPDATE
  // Both operands of the add are registers, so the update is the add and the
  // saturation alone.
  logic [3:0][16:0] sum;
  logic [3:0][15:0] updated;
  logic [3:0]       reached;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum[j] = {1'b0, read_data[16*j +: 16]} + 17'(data_hits[j]);
      updated[j] = sum[j][16] ? 16'hFFFF : sum[j][15:0];
      reached[j] = data_hits[j] != 2'd0 && sum[j] >= 17'h0FFFF;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= data_valid || wr_en || clr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      write_addr <= data_word;
      write_data <= updated;
    end else if (wr_en) begin
      write_addr <= wr_addr;
      write_data <= wr_data;
    end else if (clr_en) begin
      write_addr <= clr_addr;
      write_data <= '0;
    end
  end

  // SATURATION FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      sat <= 1'b0;
    end else if (data_valid && reached != 4'd0) begin
      sat <= 1'b1;
    end else if (sat_clear) begin
      sat <= 1'b0;
    end
  end

  // MEMORY
  hist_ram u_ram (
    .clk     (clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  // ASSERTIONS
  // The core reset is unknown in a four-state simulation until its chain has
  // filled, so every check waits for it to be known low.
  // The word of every counted code is written by the sixth edge after the tap
  // register captured it, the limit of the specification.
  a_write_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(code_valid, 5) |->
      (write_en && write_addr == $past(code_word, 5))
      || ($past(write_en, 1) && $past(write_addr, 1) == $past(code_word, 5))
      || ($past(write_en, 2) && $past(write_addr, 2) == $past(code_word, 5))
      || ($past(write_en, 3) && $past(write_addr, 3) == $past(code_word, 5))
      || ($past(write_en, 4) && $past(write_addr, 4) == $past(code_word, 5)));

  // An entry's read misses only the write at its own read edge, which is
  // forwarded. The two later writes come from entries it would have merged with.
  a_no_unseen_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    data_valid |-> !(write_en && write_addr == data_word)
      && !($past(write_en) && $past(write_addr) == data_word));

  // The other users of the macro never meet accumulation or each other.
  a_write_exclusive: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((wr_en || clr_en) && (select_valid || read_valid || data_valid)) && !(wr_en && clr_en));

  a_read_exclusive: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(select_valid && request_en));

endmodule
