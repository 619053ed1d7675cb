// Two-stage signed multiplier

module canceller_multiplier (
  input  logic               clk,
  input  logic signed [16:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [32:0] product
);

  logic signed [8:0]  low_factor;
  logic signed [7:0]  high_factor;
  logic signed [25:0] low_part;
  logic signed [24:0] high_part;
  logic signed [32:0] low_extended;
  logic signed [32:0] high_extended;

  // Split the second operand into an unsigned low byte and a signed high byte
  assign low_factor = {1'b0, operand_b[7:0]};
  assign high_factor = operand_b[15:8];

  assign low_extended = {{7{low_part[25]}}, low_part};
  assign high_extended = {high_part, 8'd0};

  always_ff @(posedge clk) begin
    low_part <= operand_a * low_factor;
    high_part <= operand_a * high_factor;
    product <= high_extended + low_extended;
  end

endmodule
