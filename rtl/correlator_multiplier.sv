// Correlator multiplier

module correlator_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;

  // Split the multiplier into a low unsigned byte and a high signed byte
  always_ff @(posedge clk) begin
    low_partial  <= multiplicand * $signed({1'b0, multiplier[7:0]});
    high_partial <= multiplicand * $signed(multiplier[15:8]);
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    product <= (32'(high_partial) <<< 8) + 32'(low_partial);
  end

endmodule
