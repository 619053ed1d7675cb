// FFT twiddle multiplier

module fft_multiplier (
  input  logic               clk,
  input  logic signed [17:0] value_i,
  input  logic signed [17:0] value_q,
  input  logic [8:0]         exponent,
  output logic signed [15:0] product_i,
  output logic signed [15:0] product_q
);

  localparam logic signed [33:0] Half = 34'sd32768;

  logic [1:0]         turns;
  logic signed [18:0] wide_i;
  logic signed [18:0] wide_q;
  logic signed [14:0] rom_i;
  logic signed [14:0] rom_q;
  logic signed [18:0] rotated_i;
  logic signed [18:0] rotated_q;
  logic signed [14:0] twiddle_i;
  logic signed [14:0] twiddle_q;
  logic signed [19:0] sum_ab;
  logic signed [18:0] a;
  logic signed [18:0] b;
  logic signed [14:0] c;
  logic signed [15:0] difference_dc;
  logic signed [15:0] sum_cd;
  logic signed [28:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [27:0] k2_low;
  logic signed [26:0] k2_high;
  logic signed [27:0] k3_low;
  logic signed [26:0] k3_high;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Look up the first-quadrant twiddle
  fft_twiddle_rom u_rom (
    .index     (exponent[6:0]),
    .twiddle_i (rom_i),
    .twiddle_q (rom_q)
  );

  // Rotate the operand by the quadrant. The ROM holds the negated twiddle so
  // that every entry fits 15 bits, and the extra half turn is added here.
  assign turns  = exponent[8:7] ^ 2'b10;
  assign wide_i = 19'(value_i);
  assign wide_q = 19'(value_q);

  always_ff @(posedge clk) begin
    case (turns)
      2'd1: begin
        rotated_i <= wide_q;
        rotated_q <= -wide_i;
      end
      2'd2: begin
        rotated_i <= -wide_i;
        rotated_q <= -wide_q;
      end
      2'd3: begin
        rotated_i <= -wide_q;
        rotated_q <= wide_i;
      end
      default: begin
        rotated_i <= wide_i;
        rotated_q <= wide_q;
      end
    endcase
    twiddle_i <= rom_i;
    twiddle_q <= rom_q;
  end

  // Form the three Gauss operand pairs
  always_ff @(posedge clk) begin
    sum_ab        <= 20'(rotated_i) + 20'(rotated_q);
    a             <= rotated_i;
    b             <= rotated_q;
    c             <= twiddle_i;
    difference_dc <= 16'(twiddle_q) - 16'(twiddle_i);
    sum_cd        <= 16'(twiddle_i) + 16'(twiddle_q);
  end

  // Split each twiddle-side operand into an unsigned low byte and a signed
  // high part, so that no multiplier spans a whole cycle
  always_ff @(posedge clk) begin
    k1_low  <= 29'(sum_ab) * 29'($signed({1'b0, c[7:0]}));
    k1_high <= 27'(sum_ab) * 27'($signed(c[14:8]));
    k2_low  <= 28'(a) * 28'($signed({1'b0, difference_dc[7:0]}));
    k2_high <= 27'(a) * 27'($signed(difference_dc[15:8]));
    k3_low  <= 28'(b) * 28'($signed({1'b0, sum_cd[7:0]}));
    k3_high <= 27'(b) * 27'($signed(sum_cd[15:8]));
  end

  // Join the parts into ac - bd = k1 - k3 and ad + bc = k1 + k2, add half an
  // output LSB and keep the bits above 2^16
  always_ff @(posedge clk) begin
    sum_i <= 18'(((34'(k1_high) <<< 8) + 34'(k1_low) - (34'(k3_high) <<< 8) - 34'(k3_low) + Half) >>> 16);
    sum_q <= 18'(((34'(k1_high) <<< 8) + 34'(k1_low) + (34'(k2_high) <<< 8) + 34'(k2_low) + Half) >>> 16);
  end

  // Saturate to 16 bits
  always_comb begin
    if (sum_i[17:15] == 3'b000 || sum_i[17:15] == 3'b111) begin
      product_i = sum_i[15:0];
    end else begin
      product_i = sum_i[17] ? 16'sh8000 : 16'sh7fff;
    end
    if (sum_q[17:15] == 3'b000 || sum_q[17:15] == 3'b111) begin
      product_q = sum_q[15:0];
    end else begin
      product_q = sum_q[17] ? 16'sh8000 : 16'sh7fff;
    end
  end

endmodule
