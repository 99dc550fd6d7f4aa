// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // Bypass in scan mode so that the test controls the reset
  assign rst_n_out = scan_mode ? rst_n : stages[1];

endmodule
