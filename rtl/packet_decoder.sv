// Inbound command decoder and configuration registers.
module packet_decoder
  import cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // INBOUND FIFO
  input  logic        fifo_valid,
  input  logic [43:0] fifo_data,      // opcode, address, data
  output logic        fifo_pop,

  // SEQUENCER
  input  logic [1:0]  state,
  input  logic [15:0] run_count,
  output logic        run_start,
  output logic        run_abort,

  // STATUS INPUTS
  input  logic [11:0] sat_flags,

  // REGISTERS
  output logic [11:0] slice_mask,
  output logic [31:0] sample_count,
  output logic [7:0]  window_lo,
  output logic [7:0]  window_hi,
  output logic [7:0]  drop_count,

  // REPLY SLOT
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_is_status,
  output logic [7:0]  req_addr,
  output logic [31:0] req_data
);

  logic        command_valid;
  logic [3:0]  command_opcode;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  logic        is_idle;
  logic        wants_slot;
  logic        slot_free;
  logic        execute;
  logic        write_hit;
  logic        dropped;
  logic [31:0] read_value;

  // COMMAND REGISTER
  // The FIFO head is registered before decoding, so the crossing's read mux
  // and the decode sit in separate cycles.
  assign slot_free = ~req_valid | req_ready;
  assign wants_slot = (command_opcode == OP_READ) | (command_opcode == OP_STATUS);
  assign execute = command_valid & (slot_free | ~wants_slot);
  assign fifo_pop = fifo_valid & (~command_valid | execute);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (~command_valid | execute) begin
      command_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      command_opcode <= fifo_data[43:40];
      command_address <= fifo_data[39:32];
      command_data <= fifo_data[31:0];
    end
  end

  // OUTCOMES
  assign is_idle = (state == STATE_IDLE);
  assign write_hit = is_idle & (command_address <= ADDR_FIT_WINDOW);

  // Run and abort act in the cycle they execute, so the sequencer's state
  // has changed before the next command is decoded.
  assign run_start = execute & (command_opcode == OP_RUN) & is_idle;
  assign run_abort = execute & (command_opcode == OP_ABORT) & ~is_idle;

  always_comb begin
    case (command_opcode)
      OP_WRITE: dropped = ~write_hit;
      OP_READ: dropped = 1'b0;
      OP_RUN: dropped = ~is_idle;
      OP_ABORT: dropped = is_idle;
      OP_STATUS: dropped = 1'b0;
      default: dropped = 1'b1;
    endcase
  end

  // DROP COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (execute & dropped & (drop_count != 8'hFF)) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_mask <= 12'd0;
      sample_count <= SAMPLE_COUNT_RESET;
      window_lo <= FIT_WINDOW_RESET[7:0];
      window_hi <= FIT_WINDOW_RESET[15:8];
    end else if (execute & (command_opcode == OP_WRITE) & write_hit) begin
      case (command_address)
        ADDR_SLICE_MASK: slice_mask <= command_data[11:0];
        ADDR_SAMPLE_COUNT: sample_count <= command_data;
        // FIT_WINDOW, the last writable address
        default: begin
          window_lo <= command_data[7:0];
          window_hi <= command_data[15:8];
        end
      endcase
    end
  end

  // READ VALUE
  always_comb begin
    case (command_address)
      ADDR_SLICE_MASK: read_value = {20'd0, slice_mask};
      ADDR_SAMPLE_COUNT: read_value = sample_count;
      ADDR_FIT_WINDOW: read_value = {16'd0, window_hi, window_lo};
      ADDR_STATUS: read_value = {8'd0, drop_count, sat_flags, 2'd0, state};
      ADDR_RUN_COUNT: read_value = {16'd0, run_count};
      default: read_value = 32'd0;
    endcase
  end

  // REPLY SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (execute & wants_slot) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & wants_slot) begin
      req_is_status <= (command_opcode == OP_STATUS);
      req_addr <= command_address;
      req_data <= read_value;
    end
  end

endmodule
