// Pin registers of the sample tap, one code per slice.
module tap_ingress (
  input  logic            clk,
  input  logic            rst,
  input  logic [95:0]     tap_data,
  input  logic            tap_valid,
  output logic [11:0][7:0] code,
  output logic            code_valid
);

  // PIN REGISTERS
  // Slice s takes tap_data[8s+7:8s]. Only the valid bit is reset, because a
  // code is never used without it.
  always_ff @(posedge clk) begin
    code <= tap_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= tap_valid;
    end
  end

endmodule
