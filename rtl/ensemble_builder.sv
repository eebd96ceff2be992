// Ensemble pass: sums the unmasked slices bin by bin and writes ensemble and cumulative counts.
module ensemble_builder (
  input  logic              clk,
  input  logic              rst,
  input  logic              ens_start,
  input  logic              cal_flush,
  input  logic [11:0]       slice_mask,
  output logic              ens_rd_en,
  output logic [5:0]        ens_rd_addr,
  input  logic [11:0][63:0] rd_data,
  output logic              ens_done,
  output logic              bin_strobe,
  output logic [5:0]        bin_word,
  output logic [3:0]        bin_nonempty,
  input  logic              bc_rd_en,
  input  logic [5:0]        bc_rd_addr,
  output logic [255:0]      bc_data
);

  // READ SEQUENCE
  // One word of all twelve lanes per cycle, words 0 to 63.
  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      ens_rd_en <= 1'b0;
    end else if (ens_start) begin
      ens_rd_en <= 1'b1;
    end else if (ens_rd_en && ens_rd_addr == 6'd63) begin
      ens_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ens_start) begin
      ens_rd_addr <= '0;
    end else if (ens_rd_en) begin
      ens_rd_addr <= ens_rd_addr + 6'd1;
    end
  end

  // LANE DATA ALIGNMENT
  // The lanes' read data arrives three cycles after the request.
  logic [2:0]      pending_valid;
  logic [2:0][5:0] pending_word;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], ens_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= {pending_word[1:0], ens_rd_addr};
  end

  // SLICE PAIRS
  // Neighbouring slices are added beside their macros, a masked slice as zero.
  logic                  pair_valid;
  logic [5:0]            pair_word;
  logic [5:0][3:0][16:0] pair_sum;
  logic [11:0][63:0]     masked_data;

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      masked_data[s] = slice_mask[s] ? 64'd0 : rd_data[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pending_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid[2]) begin
      pair_word <= pending_word[2];
      for (int p = 0; p < 6; p++) begin
        for (int j = 0; j < 4; j++) begin
          pair_sum[p][j] <= 17'(masked_data[2*p][16*j +: 16]) + 17'(masked_data[2*p+1][16*j +: 16]);
        end
      end
    end
  end

  // SLICE QUADS
  logic                  quad_valid;
  logic [5:0]            quad_word;
  logic [2:0][3:0][17:0] quad_sum;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      quad_word <= pair_word;
      for (int q = 0; q < 3; q++) begin
        for (int j = 0; j < 4; j++) begin
          quad_sum[q][j] <= 18'(pair_sum[2*q][j]) + 18'(pair_sum[2*q+1][j]);
        end
      end
    end
  end

  // ENSEMBLE COUNTS
  logic             count_valid;
  logic [5:0]       count_word;
  logic [3:0][19:0] count;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      count_word <= quad_word;
      for (int j = 0; j < 4; j++) begin
        count[j] <= 20'(quad_sum[0][j]) + 20'(quad_sum[1][j]) + 20'(quad_sum[2][j]);
      end
    end
  end

  // PREFIX WITHIN THE WORD
  // Word totals come first, so the running total needs one add per word.
  logic             prefix_valid;
  logic [5:0]       prefix_word;
  logic [3:0][19:0] prefix_count;
  logic [20:0]      sum_first_two;
  logic [21:0]      sum_first_three;
  logic [21:0]      word_total;
  logic [3:0]       prefix_nonempty;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      prefix_word <= count_word;
      prefix_count <= count;
      sum_first_two <= 21'(count[0]) + 21'(count[1]);
      sum_first_three <= 22'(count[0]) + 22'(count[1]) + 22'(count[2]);
      word_total <= 22'(count[0]) + 22'(count[1]) + 22'(count[2]) + 22'(count[3]);
      for (int j = 0; j < 4; j++) begin
        prefix_nonempty[j] <= count[j] != 20'd0;
      end
    end
  end

  // CUMULATIVE COUNTS
  // The running total before this word plus each prefix gives the inclusive
  // cumulative count, and the last of them is the next running total.
  logic             write_valid;
  logic [5:0]       write_word;
  logic [3:0][19:0] write_count;
  logic [3:0][27:0] write_cumulative;
  logic [3:0]       write_nonempty;
  logic [27:0]      running;
  logic [3:0][27:0] cumulative;

  assign cumulative[0] = running + 28'(prefix_count[0]);
  assign cumulative[1] = running + 28'(sum_first_two);
  assign cumulative[2] = running + 28'(sum_first_three);
  assign cumulative[3] = running + 28'(word_total);

  always_ff @(posedge clk) begin
    if (ens_start) begin
      running <= '0;
    end else if (prefix_valid) begin
      running <= cumulative[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= prefix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_valid) begin
      write_word <= prefix_word;
      write_count <= prefix_count;
      write_cumulative <= cumulative;
      write_nonempty <= prefix_nonempty;
    end
  end

  // BIN STREAM
  assign bin_strobe = write_valid;
  assign bin_word = write_word;
  assign bin_nonempty = write_nonempty;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      ens_done <= 1'b0;
    end else begin
      ens_done <= write_valid && write_word == 6'd63;
    end
  end

  // BROADCAST READ
  // Request register, macro and data register, as in the histogram lanes.
  logic       bc_request;
  logic [5:0] bc_request_addr;
  logic       bc_pending;

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      bc_request <= 1'b0;
      bc_pending <= 1'b0;
    end else begin
      bc_request <= bc_rd_en;
      bc_pending <= bc_request;
    end
  end

  always_ff @(posedge clk) begin
    bc_request_addr <= bc_rd_addr;
  end

  // MEMORY
  // Bin j of a word holds its ensemble count in bits 64j+19 to 64j and its
  // cumulative count in bits 64j+47 to 64j+20.
  logic [255:0] ram_wr_data;
  logic [255:0] ram_rd_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ram_wr_data[64*j +: 64] = {16'd0, write_cumulative[j], write_count[j]};
    end
  end

  ensemble_ram u_ram (
    .clk     (clk),
    .enable  (write_valid || bc_request),
    .write   (write_valid),
    .addr    (write_valid ? write_word : bc_request_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  always_ff @(posedge clk) begin
    if (bc_pending) begin
      bc_data <= ram_rd_data;
    end
  end

  // ASSERTIONS
  // The sequencer keeps broadcast reads out of the ensemble pass.
  a_port_exclusive: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_valid && bc_request));

endmodule
