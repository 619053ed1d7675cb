// Correlator prefix delay line

module correlator_delay_line #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] entry,
  output logic [WIDTH-1:0] oldest
);

  localparam int LENGTH = 28;

  logic             gated_clk;
  logic [WIDTH-1:0] line [LENGTH];

  // Clock the line once for each narrow sample
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Start from zero so that the sliding sums stay exact
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LENGTH; index++) begin
        line[index] <= '0;
      end
    end else begin
      line[0] <= entry;
      for (int index = 1; index < LENGTH; index++) begin
        line[index] <= line[index - 1];
      end
    end
  end

  assign oldest = line[LENGTH - 1];

endmodule
