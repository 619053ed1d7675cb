// FFT butterfly adders

module fft_butterfly (
  input  logic               clk,
  input  logic               radix2,
  input  logic               load,
  input  logic signed [15:0] x0_i,
  input  logic signed [15:0] x0_q,
  input  logic signed [15:0] x1_i,
  input  logic signed [15:0] x1_q,
  input  logic signed [15:0] x2_i,
  input  logic signed [15:0] x2_q,
  input  logic signed [15:0] x3_i,
  input  logic signed [15:0] x3_q,
  output logic signed [17:0] y0_i,
  output logic signed [17:0] y0_q,
  output logic signed [17:0] y1_i,
  output logic signed [17:0] y1_q,
  output logic signed [17:0] y2_i,
  output logic signed [17:0] y2_q,
  output logic signed [17:0] y3_i,
  output logic signed [17:0] y3_q
);

  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic signed [15:0] third_i;
  logic signed [15:0] third_q;
  logic signed [15:0] fourth_i;
  logic signed [15:0] fourth_q;
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic signed [16:0] c_i;
  logic signed [16:0] c_q;
  logic signed [16:0] d_i;
  logic signed [16:0] d_q;
  logic               radix2_level;

  // Pair operands 0 with 2 and 1 with 3, or neighbours in the radix-2 stage
  assign first_i  = x0_i;
  assign first_q  = x0_q;
  assign second_i = radix2 ? x1_i : x2_i;
  assign second_q = radix2 ? x1_q : x2_q;
  assign third_i  = radix2 ? x2_i : x1_i;
  assign third_q  = radix2 ? x2_q : x1_q;
  assign fourth_i = x3_i;
  assign fourth_q = x3_q;

  // Sum and difference of each pair
  always_ff @(posedge clk) begin
    a_i          <= 17'(first_i) + 17'(second_i);
    a_q          <= 17'(first_q) + 17'(second_q);
    b_i          <= 17'(first_i) - 17'(second_i);
    b_q          <= 17'(first_q) - 17'(second_q);
    c_i          <= 17'(third_i) + 17'(fourth_i);
    c_q          <= 17'(third_q) + 17'(fourth_q);
    d_i          <= 17'(third_i) - 17'(fourth_i);
    d_q          <= 17'(third_q) - 17'(fourth_q);
    radix2_level <= radix2;
  end

  // Combine the pairs, or double them so that the radix-2 stage shares the rounding
  always_ff @(posedge clk) begin
    if (load) begin
      if (radix2_level) begin
        y0_i <= {a_i, 1'b0};
        y0_q <= {a_q, 1'b0};
        y1_i <= {b_i, 1'b0};
        y1_q <= {b_q, 1'b0};
        y2_i <= {c_i, 1'b0};
        y2_q <= {c_q, 1'b0};
        y3_i <= {d_i, 1'b0};
        y3_q <= {d_q, 1'b0};
      end else begin
        y0_i <= 18'(a_i) + 18'(c_i);
        y0_q <= 18'(a_q) + 18'(c_q);
        y1_i <= 18'(b_i) + 18'(d_q);
        y1_q <= 18'(b_q) - 18'(d_i);
        y2_i <= 18'(a_i) - 18'(c_i);
        y2_q <= 18'(a_q) - 18'(c_q);
        y3_i <= 18'(b_i) - 18'(d_q);
        y3_q <= 18'(b_q) + 18'(d_i);
      end
    end
  end

endmodule
