// Splitter output rounding

module splitter_round (
  input  logic signed [32:0] sum,
  output logic signed [15:0] result
);

  logic signed [32:0] biased;
  logic signed [17:0] scaled;

  // Round half up, drop 15 bits, then saturate to 16 bits
  assign biased = sum + 33'sd16384;
  assign scaled = biased[32:15];

  always_comb begin
    if (scaled > 18'sd32767) begin
      result = 16'sh7fff;
    end else if (scaled < -18'sd32768) begin
      result = 16'sh8000;
    end else begin
      result = scaled[15:0];
    end
  end

endmodule
