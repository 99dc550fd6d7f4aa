// Bit synchronizer

module bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  // Leave the stages without reset, so that the output always follows the input.
  always_ff @(posedge clk) begin
    stages <= {stages[0], data_in};
  end

  assign data_out = stages[1];

endmodule
