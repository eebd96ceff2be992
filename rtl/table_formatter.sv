// Status, reply and residual table words for the outbound FIFO.
module table_formatter
  import cal_pkg::*;
#(
  parameter int FREE_BITS = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cal_flush,
  input  logic                 run_done,
  input  logic [1:0]           status_state,
  input  logic [11:0]          sat_flags,
  input  logic [7:0]           drop_count,
  input  logic [15:0]          run_count,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_is_status,
  input  logic [7:0]           req_addr,
  input  logic [31:0]          req_data,
  input  logic                 fit_valid,
  output logic                 fit_ready,
  input  logic [3:0]           fit_slice,
  input  logic [15:0]          fit_offset,
  input  logic [23:0]          fit_gain,
  input  logic [7:0]           fit_flags,
  output logic                 fmt_rd_en,
  output logic [3:0]           fmt_rd_slice,
  output logic [5:0]           fmt_rd_addr,
  input  logic [11:0][63:0]    rd_data,
  output logic                 wr_en,
  output logic [63:0]          wr_data,
  input  logic [FREE_BITS-1:0] wr_free,
  output logic                 table_done
);

  // SYSTEM STATUS SLOT
  // A later cause replaces one still waiting, and the fields are read when the word is sent.
  logic       system_pending;
  logic [3:0] system_cause;
  logic       issue_system;

  always_ff @(posedge clk) begin
    if (rst) begin
      system_pending <= 1'b1;
      system_cause <= CAUSE_RESET;
    end else if (cal_flush) begin
      system_pending <= 1'b1;
      system_cause <= CAUSE_ABORTED;
    end else if (run_done) begin
      system_pending <= 1'b1;
      system_cause <= CAUSE_DONE;
    end else if (issue_system) begin
      system_pending <= 1'b0;
    end
  end

  // CREDITS
  // A word holds a credit from its issue until the cycle after its push, since the free count may lag a write by a cycle.
  logic [3:0] words_pending;
  logic       push_released;
  logic       credit;
  logic       issue_reply;
  logic       issue_header;
  logic       issue_read;
  logic       issue_any;

  assign credit = FREE_BITS'(words_pending) < wr_free;
  assign issue_any = issue_system || issue_reply || issue_header || issue_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_released <= 1'b0;
      words_pending <= '0;
    end else if (cal_flush) begin
      push_released <= wr_en;
      words_pending <= 4'(wr_en);
    end else begin
      push_released <= wr_en;
      words_pending <= words_pending + 4'(issue_any) - 4'(push_released);
    end
  end

  // PACKET BOUNDARY
  // Words leave in issue order because nothing but a table's reads is issued until the table has drained.
  logic       in_table;
  logic [5:0] read_next;
  logic       read_last;
  logic [2:0] read_flight;
  logic [2:0] read_flight_last;
  logic       residual_valid;
  logic       residual_last;
  logic       pipeline_empty;
  logic       boundary_open;

  assign pipeline_empty = !in_table && !fmt_rd_en && read_flight == 3'd0 && !residual_valid;
  assign boundary_open = pipeline_empty && credit && !cal_flush;
  assign issue_system = boundary_open && system_pending;
  assign req_ready = boundary_open && !system_pending;
  assign issue_reply = req_ready && req_valid;
  assign fit_ready = boundary_open && !system_pending && !req_valid;
  assign issue_header = fit_ready && fit_valid;
  assign issue_read = in_table && credit && !cal_flush;

  // TABLE READS
  logic [3:0]         table_slice;
  logic signed [23:0] table_gain;
  logic signed [33:0] gain_wide;
  logic signed [33:0] gain_triple;

  assign fmt_rd_slice = table_slice;
  assign gain_wide = 34'(table_gain);

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      in_table <= 1'b0;
      fmt_rd_en <= 1'b0;
      read_flight <= '0;
    end else begin
      fmt_rd_en <= issue_read;
      read_flight <= {read_flight[1:0], fmt_rd_en};
      if (issue_header) begin
        in_table <= 1'b1;
      end else if (issue_read && read_next == 6'd63) begin
        in_table <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      table_slice <= fit_slice;
      table_gain <= fit_gain;
      read_next <= 6'd0;
    end else if (issue_read) begin
      read_next <= read_next + 6'd1;
    end
    fmt_rd_addr <= read_next;
    read_last <= read_next == 6'd63;
    read_flight_last <= {read_flight_last[1:0], read_last};
    gain_triple <= gain_wide + (gain_wide <<< 1);
  end

  // LINE AND RESIDUALS
  // The line starts at code 0 as offset * 1024 - 128 * gain and steps by 4 * gain per word.
  logic signed [33:0] line;
  logic [63:0]        residual_errors;
  logic signed [23:0] residual_line [4];
  logic signed [14:0] residual [4];
  logic signed [24:0] difference [4];
  logic signed [15:0] error [4];
  logic [63:0]        slice_errors;

  always_comb begin
    slice_errors = '0;
    for (int s = 0; s < 12; s++) begin
      if (table_slice == 4'(s)) begin
        slice_errors = rd_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cal_flush) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= read_flight[2];
    end
    residual_last <= read_flight_last[2];

    if (issue_header) begin
      line <= (34'($signed(fit_offset)) <<< 10) - (34'($signed(fit_gain)) <<< 7);
    end else if (read_flight[2]) begin
      line <= line + (gain_wide <<< 2);
    end

    if (read_flight[2]) begin
      residual_errors <= slice_errors;
      residual_line[0] <= 24'(line >>> 10);
      residual_line[1] <= 24'((line + gain_wide) >>> 10);
      residual_line[2] <= 24'((line + (gain_wide <<< 1)) >>> 10);
      residual_line[3] <= 24'((line + gain_triple) >>> 10);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      error[j] = residual_errors[16*j +: 16];
      difference[j] = 25'(error[j]) - 25'(residual_line[j]);
      if (error[j] == ERROR_EMPTY) begin
        residual[j] = 15'sd0;
      end else if (difference[j] < -25'sd16384) begin
        residual[j] = -15'sd16384;
      end else if (difference[j] > 25'sd16383) begin
        residual[j] = 15'sd16383;
      end else begin
        residual[j] = 15'(difference[j]);
      end
    end
  end

  // OUTPUT WORD
  logic [63:0] status_word;
  logic [63:0] reply_word;
  logic [63:0] header_word;
  logic [7:0]  header_flags;
  logic [15:0] sat_wide;

  assign status_word = {TYPE_STATUS, 4'd0, 2'd0, status_state, sat_flags, drop_count, run_count, 16'd0};
  assign reply_word = {TYPE_REPLY, req_addr, 20'd0, req_data};
  assign sat_wide = {4'd0, sat_flags};
  assign header_flags = fit_flags | {7'd0, sat_wide[fit_slice]};
  assign header_word = {TYPE_HEADER, fit_slice, header_flags, fit_gain, fit_offset, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      table_done <= 1'b0;
    end else begin
      wr_en <= (residual_valid && !cal_flush) || issue_system || issue_reply || issue_header;
      table_done <= residual_valid && residual_last && !cal_flush;
    end

    if (residual_valid) begin
      wr_data <= {TYPE_RESIDUAL, residual[3], residual[2], residual[1], residual[0]};
    end else if (issue_system) begin
      wr_data <= status_word | {4'd0, system_cause, 56'd0};
    end else if (issue_reply && req_is_status) begin
      wr_data <= status_word | {4'd0, CAUSE_REQUESTED, 56'd0};
    end else if (issue_reply) begin
      wr_data <= reply_word;
    end else if (issue_header) begin
      wr_data <= header_word;
    end
  end

endmodule
