// Channel pipelined sum of two products

module channel_dot #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12,
  parameter int LOW_WIDTH = 6
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a1,
  input  logic signed [B_WIDTH-1:0]           b1,
  input  logic signed [A_WIDTH-1:0]           a2,
  input  logic signed [B_WIDTH-1:0]           b2,
  input  logic                                subtract,
  output logic signed [A_WIDTH+B_WIDTH:0]     result
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high1;
  logic signed [A_WIDTH+LOW_WIDTH:0]    low1;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high2;
  logic signed [A_WIDTH+LOW_WIDTH:0]    low2;
  logic                                 subtract_delayed;
  logic signed [WIDTH-1:0]              product1;
  logic signed [WIDTH-1:0]              product2;

  // Form the partial products of both pairs
  always_ff @(posedge clk) begin
    high1 <= a1 * $signed(b1[B_WIDTH-1:LOW_WIDTH]);
    low1 <= a1 * $signed({1'b0, b1[LOW_WIDTH-1:0]});
    high2 <= a2 * $signed(b2[B_WIDTH-1:LOW_WIDTH]);
    low2 <= a2 * $signed({1'b0, b2[LOW_WIDTH-1:0]});
    subtract_delayed <= subtract;
  end

  // Add or subtract the second product
  assign product1 = (WIDTH'(high1) <<< LOW_WIDTH) + WIDTH'(low1);
  assign product2 = (WIDTH'(high2) <<< LOW_WIDTH) + WIDTH'(low2);

  always_ff @(posedge clk) begin
    if (subtract_delayed) begin
      result <= product1 - product2;
    end else begin
      result <= product1 + product2;
    end
  end

endmodule
