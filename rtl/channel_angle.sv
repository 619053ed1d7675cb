// Channel reference correlation and angle

module channel_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               clear_sums,
  input  logic               accumulate,
  input  logic [1:0]         accumulate_select,
  input  logic signed [26:0] accumulate_value,
  input  logic               start,
  input  logic               frequency,
  output logic               done,
  output logic signed [21:0] angle
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ITERATE
  } state_t;

  state_t             state;
  logic signed [27:0] sums [4];
  logic               use_frequency;
  logic signed [27:0] pair_x;
  logic signed [27:0] pair_y;
  logic               fits;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [21:0] z;
  logic [3:0]         iteration;
  logic signed [21:0] step_angle;
  logic signed [21:0] quarter;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  // Select the sums of the requested angle
  assign pair_x = use_frequency ? sums[2] : sums[0];
  assign pair_y = use_frequency ? sums[3] : sums[1];
  assign fits = (pair_x[27:14] == {14{pair_x[14]}}) && (pair_y[27:14] == {14{pair_y[14]}});

  // Accumulate the correlations, and halve them until they fit the iteration registers
  always_ff @(posedge clk) begin
    if (clear_sums) begin
      for (int index = 0; index < 4; index++) begin
        sums[index] <= '0;
      end
    end else if (accumulate) begin
      sums[accumulate_select] <= sums[accumulate_select] + 28'(accumulate_value);
    end else if (state == NORMALIZE && !fits) begin
      if (use_frequency) begin
        sums[2] <= sums[2] >>> 1;
        sums[3] <= sums[3] >>> 1;
      end else begin
        sums[0] <= sums[0] >>> 1;
        sums[1] <= sums[1] >>> 1;
      end
    end
  end

  // Look up the step angle, in units of fine_step or of 2^-16 turn
  always_comb begin
    if (use_frequency) begin
      quarter = 22'sd497103;
      case (iteration)
        4'd0: step_angle = 22'sd248551;
        4'd1: step_angle = 22'sd146728;
        4'd2: step_angle = 22'sd77527;
        4'd3: step_angle = 22'sd39354;
        4'd4: step_angle = 22'sd19753;
        4'd5: step_angle = 22'sd9886;
        4'd6: step_angle = 22'sd4944;
        4'd7: step_angle = 22'sd2472;
        4'd8: step_angle = 22'sd1236;
        4'd9: step_angle = 22'sd618;
        4'd10: step_angle = 22'sd309;
        default: step_angle = 22'sd155;
      endcase
    end else begin
      quarter = 22'sd16384;
      case (iteration)
        4'd0: step_angle = 22'sd8192;
        4'd1: step_angle = 22'sd4836;
        4'd2: step_angle = 22'sd2555;
        4'd3: step_angle = 22'sd1297;
        4'd4: step_angle = 22'sd651;
        4'd5: step_angle = 22'sd326;
        4'd6: step_angle = 22'sd163;
        4'd7: step_angle = 22'sd81;
        4'd8: step_angle = 22'sd41;
        4'd9: step_angle = 22'sd20;
        4'd10: step_angle = 22'sd10;
        default: step_angle = 22'sd5;
      endcase
    end
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Rotate the vector onto the positive real axis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      use_frequency <= 1'b0;
      iteration <= '0;
    end else if (clear) begin
      state <= IDLE;
      done <= 1'b0;
      use_frequency <= 1'b0;
      iteration <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            use_frequency <= frequency;
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (fits) begin
            iteration <= '0;
            state <= ITERATE;
          end
        end
        default: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd11) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE && fits) begin
      if (pair_x[14] && !pair_y[14]) begin
        x <= pair_y[17:0];
        y <= -pair_x[17:0];
        z <= quarter;
      end else if (pair_x[14]) begin
        x <= -pair_y[17:0];
        y <= pair_x[17:0];
        z <= -quarter;
      end else begin
        x <= pair_x[17:0];
        y <= pair_y[17:0];
        z <= '0;
      end
    end else if (state == ITERATE) begin
      if (!y[17]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign angle = z;

endmodule
