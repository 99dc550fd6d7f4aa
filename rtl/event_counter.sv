// Event counter

module event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic clk,
  input  logic clear,
  input  logic scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0] count
);

  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (clear || (step != '0)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (clear)
      count <= '0;
    else
      count <= count + WIDTH'(step);
  end

endmodule
