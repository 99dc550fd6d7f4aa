// Synchronous clear

module clear_sync (
  input  logic clk,
  input  logic rst_n,
  output logic clear
);

  logic [1:0] stages;

  // Sample the reset pin without an asynchronous clear, so that both edges
  // of the clear are timed and every register it feeds clears at one edge.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  assign clear = !stages[1];

endmodule
