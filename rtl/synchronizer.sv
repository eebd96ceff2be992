// Flop chain that brings each bit of a signal into the domain of clk.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Stages stay off the scan chains and carry no reset.
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int k = 1; k < STAGES; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
