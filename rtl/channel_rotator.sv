// Channel known-rotation removal

module channel_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,
  input  logic [10:0]        angle,
  output logic signed [13:0] z_i,
  output logic signed [13:0] z_q
);

  logic [6:1]         step;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] y_i_held;
  logic signed [15:0] y_q_held;
  logic [10:0]        angle_held;
  logic [9:0]         rom_index;
  logic [10:0]        rom_value;
  logic [10:0]        cosine_base;
  logic [10:0]        sine_base;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               second;
  logic signed [15:0] dot_a1;
  logic signed [11:0] dot_b1;
  logic signed [15:0] dot_a2;
  logic signed [11:0] dot_b2;
  logic signed [28:0] dot_result;
  logic signed [17:0] rounded;
  logic signed [13:0] saturated;
  logic signed [13:0] z_i_early;

  // Track the step of the current bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[5:1], start};
    end
  end

  // Hold the bin and its angle
  always_ff @(posedge clk) begin
    if (start) begin
      y_i <= bin_i;
      y_q <= bin_q;
      angle_held <= angle;
    end
  end

  // Look up cosine then sine of the angle within its quadrant
  assign rom_index = step[1] ? 10'(10'd512 - {1'b0, angle_held[8:0]}) : {1'b0, angle_held[8:0]};

  channel_phase_rom u_rom (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge clk) begin
    if (step[1]) begin
      cosine_base <= rom_value;
    end
  end

  // Turn the pair into the angle's quadrant
  assign sine_base = rom_value;

  always_ff @(posedge clk) begin
    if (step[2]) begin
      y_i_held <= y_i;
      y_q_held <= y_q;
      case (angle_held[10:9])
        2'd0: begin
          cosine <= $signed({1'b0, cosine_base});
          sine <= $signed({1'b0, sine_base});
        end
        2'd1: begin
          cosine <= -$signed({1'b0, sine_base});
          sine <= $signed({1'b0, cosine_base});
        end
        2'd2: begin
          cosine <= -$signed({1'b0, cosine_base});
          sine <= -$signed({1'b0, sine_base});
        end
        default: begin
          cosine <= $signed({1'b0, sine_base});
          sine <= -$signed({1'b0, cosine_base});
        end
      endcase
    end
  end

  // Multiply, real part first, then imaginary part
  assign second = step[4];
  assign dot_a1 = y_i_held;
  assign dot_b1 = second ? sine : cosine;
  assign dot_a2 = y_q_held;
  assign dot_b2 = second ? cosine : sine;

  channel_dot #(
    .A_WIDTH   (16),
    .B_WIDTH   (12),
    .LOW_WIDTH (6)
  ) u_dot (
    .clk      (clk),
    .a1       (dot_a1),
    .b1       (dot_b1),
    .a2       (dot_a2),
    .b2       (dot_b2),
    .subtract (~second),
    .result   (dot_result)
  );

  // Round, scale by 2^-11 and saturate to 14 bits
  assign rounded = 18'((dot_result + 29'sd1024) >>> 11);
  assign saturated = (rounded > 18'sd8191) ? 14'sd8191 : (rounded < -18'sd8192) ? -14'sd8192 : rounded[13:0];

  always_ff @(posedge clk) begin
    if (step[5]) begin
      z_i_early <= saturated;
    end
    if (step[6]) begin
      z_i <= z_i_early;
      z_q <= saturated;
    end
  end

endmodule
