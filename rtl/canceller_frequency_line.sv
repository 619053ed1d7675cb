// Frequency delay line

module canceller_frequency_line #(
  parameter int TAPS = 21
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               shift,
  input  logic signed [15:0] frequency,
  input  logic [3:0]         pair_index,
  output logic signed [16:0] pair_sum
);

  localparam int CENTRE = (TAPS - 1) / 2;

  logic signed [15:0] line [TAPS];
  logic signed [15:0] near_tap;
  logic signed [15:0] far_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line[k] <= 16'sd0;
      end
    end else if (clear) begin
      for (int k = 0; k < TAPS; k++) begin
        line[k] <= 16'sd0;
      end
    end else if (shift) begin
      line[0] <= frequency;
      for (int k = 1; k < TAPS; k++) begin
        line[k] <= line[k - 1];
      end
    end
  end

  // Pick the two taps that share a coefficient
  always_comb begin
    near_tap = 16'sd0;
    far_tap = 16'sd0;
    for (int k = 0; k <= CENTRE; k++) begin
      if (pair_index == 4'(k)) begin
        near_tap = line[k];
        if (k < CENTRE) begin
          far_tap = line[TAPS - 1 - k];
        end
      end
    end
  end

  assign pair_sum = 17'(near_tap) + 17'(far_tap);

endmodule
