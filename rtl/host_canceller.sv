// Host canceller

module host_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] delayed_i,
  input  logic [15:0] delayed_q,
  input  logic [3:0]  step_shift,
  output logic        cancel_valid,
  output logic [15:0] cancel_i,
  output logic [15:0] cancel_q
);

  localparam int TAPS = 21;

  // Schedule, in cycles after sample_valid
  localparam logic [6:0] VECTOR_FIRST = 7'd1;
  localparam logic [6:0] VECTOR_LAST = 7'd16;
  localparam logic [6:0] PHASE_DONE = 7'd17;
  localparam logic [6:0] PAIR_FIRST = 7'd18;
  localparam logic [6:0] TAP_FIRST = 7'd19;
  localparam logic [6:0] TAP_LAST = 7'd29;
  localparam logic [6:0] SUM_FIRST = 7'd22;
  localparam logic [6:0] SUM_LAST = 7'd32;
  localparam logic [6:0] INTEGRATE = 7'd33;
  localparam logic [6:0] ROTATE_LOAD = 7'd34;
  localparam logic [6:0] ROTATE_FIRST = 7'd35;
  localparam logic [6:0] ROTATE_LAST = 7'd50;
  localparam logic [6:0] UNIT_DONE = 7'd51;
  localparam logic [6:0] HOST_II = 7'd52;
  localparam logic [6:0] HOST_QQ = 7'd53;
  localparam logic [6:0] LOAD_I = 7'd54;
  localparam logic [6:0] HOST_IQ = 7'd55;
  localparam logic [6:0] HOST_QI = 7'd56;
  localparam logic [6:0] LOAD_Q = 7'd57;
  localparam logic [6:0] ERROR_II = 7'd58;
  localparam logic [6:0] HOST_Q_SUM = 7'd59;
  localparam logic [6:0] RESIDUAL_Q_DONE = 7'd60;
  localparam logic [6:0] ERROR_QQ = 7'd61;
  localparam logic [6:0] ERROR_IQ = 7'd62;
  localparam logic [6:0] ERROR_QI = 7'd63;
  localparam logic [6:0] ERROR_I_SUM = 7'd64;
  localparam logic [6:0] SHIFT_I = 7'd65;
  localparam logic [6:0] UPDATE_I = 7'd66;
  localparam logic [6:0] SHIFT_Q = 7'd67;
  localparam logic [6:0] UPDATE_Q = 7'd68;

  typedef enum logic [1:0] {
    HOLD,
    LOAD_PRODUCT,
    ADD,
    LOAD_SAMPLE
  } accumulate_t;

  logic [6:0]         step;
  logic [3:0]         shift_held;
  logic               cordic_load;
  logic               cordic_rotate;
  logic               cordic_step;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [17:0] cordic_angle;
  logic signed [15:0] phase;
  logic signed [15:0] phase_previous;
  logic signed [15:0] frequency;
  logic [3:0]         pair_index;
  logic signed [16:0] pair_next;
  logic signed [16:0] pair_sum;
  logic [3:0]         coefficient_index;
  logic signed [15:0] coefficient;
  logic signed [23:0] psi;
  logic signed [23:0] psi_step;
  logic signed [15:0] unit_i;
  logic signed [15:0] unit_q;
  logic signed [27:0] weight_i;
  logic signed [27:0] weight_q;
  logic signed [15:0] weight_i_top;
  logic signed [15:0] weight_q_top;
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [16:0] operand_a_next;
  logic signed [16:0] operand_a_selected;
  logic               operand_negate;
  logic signed [15:0] operand_b_next;
  logic               operand_load;
  logic signed [32:0] product;
  accumulate_t        accumulate;
  logic signed [32:0] accumulator;
  logic signed [32:0] accumulator_base;
  logic signed [32:0] accumulator_addend;
  logic signed [15:0] delayed_next;
  logic signed [29:0] delayed_scaled;
  logic signed [18:0] residual_wide;
  logic signed [15:0] residual_next;
  logic signed [29:0] delta;
  logic signed [30:0] weight_sum;
  logic signed [27:0] weight_next;

  // Count the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      shift_held <= 4'd0;
    end else if (clear) begin
      step <= 7'd0;
      shift_held <= 4'd0;
    end else if (sample_valid) begin
      step <= VECTOR_FIRST;
      shift_held <= step_shift;
    end else if (step == UPDATE_Q) begin
      step <= 7'd0;
    end else if (step != 7'd0) begin
      step <= step + 7'd1;
    end
  end

  // Share one CORDIC between phase and unit host
  assign cordic_load = sample_valid || (step == ROTATE_LOAD);
  assign cordic_rotate = !sample_valid;
  assign cordic_step = ((step >= VECTOR_FIRST) && (step <= VECTOR_LAST)) || ((step >= ROTATE_FIRST) && (step <= ROTATE_LAST));

  canceller_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .load     (cordic_load),
    .rotate   (cordic_rotate),
    .step     (cordic_step),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .angle_in (psi[23:6]),
    .x        (cordic_x),
    .y        (cordic_y),
    .angle    (cordic_angle)
  );

  // Take the phase step
  assign phase = 16'((cordic_angle + 18'sd2) >>> 2);
  assign frequency = phase - phase_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_previous <= 16'sd0;
    end else if (clear) begin
      phase_previous <= 16'sd0;
    end else if (step == PHASE_DONE) begin
      phase_previous <= phase;
    end
  end

  // Filter the frequency
  assign pair_index = 4'(step - PAIR_FIRST);
  assign coefficient_index = 4'(step - TAP_FIRST);

  canceller_frequency_line #(
    .TAPS (TAPS)
  ) u_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .shift      (step == PHASE_DONE),
    .frequency  (frequency),
    .pair_index (pair_index),
    .pair_sum   (pair_next)
  );

  canceller_coefficients u_coefficients (
    .index       (coefficient_index),
    .coefficient (coefficient)
  );

  always_ff @(posedge clk) begin
    pair_sum <= pair_next;
  end

  // Integrate the filtered frequency
  assign psi_step = 24'((accumulator + 33'sd64) >>> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psi <= 24'sd0;
    end else if (clear) begin
      psi <= 24'sd0;
    end else if (step == INTEGRATE) begin
      psi <= psi + psi_step;
    end
  end

  // Round the unit host
  always_ff @(posedge clk) begin
    if (step == UNIT_DONE) begin
      unit_i <= 16'((cordic_x + 20'sd2) >>> 2);
      unit_q <= 16'((cordic_y + 20'sd2) >>> 2);
    end
  end

  // Feed the multiplier
  assign weight_i_top = weight_i[27:12];
  assign weight_q_top = weight_q[27:12];

  always_comb begin
    operand_load = 1'b1;
    operand_negate = 1'b0;
    operand_a_selected = pair_sum;
    operand_b_next = coefficient;
    case (step)
      HOST_II: begin
        operand_negate = 1'b1;
        operand_a_selected = 17'(weight_i_top);
        operand_b_next = unit_i;
      end
      HOST_QQ: begin
        operand_a_selected = 17'(weight_q_top);
        operand_b_next = unit_q;
      end
      HOST_IQ: begin
        operand_negate = 1'b1;
        operand_a_selected = 17'(weight_i_top);
        operand_b_next = unit_q;
      end
      HOST_QI: begin
        operand_negate = 1'b1;
        operand_a_selected = 17'(weight_q_top);
        operand_b_next = unit_i;
      end
      ERROR_II: begin
        operand_a_selected = 17'(residual_i);
        operand_b_next = unit_i;
      end
      ERROR_QQ: begin
        operand_a_selected = 17'(residual_q);
        operand_b_next = unit_q;
      end
      ERROR_IQ: begin
        operand_negate = 1'b1;
        operand_a_selected = 17'(residual_i);
        operand_b_next = unit_q;
      end
      ERROR_QI: begin
        operand_a_selected = 17'(residual_q);
        operand_b_next = unit_i;
      end
      default: begin
        operand_load = (step >= TAP_FIRST) && (step <= TAP_LAST);
      end
    endcase
  end

  // Negate here so that the accumulator only adds
  assign operand_a_next = operand_negate ? -operand_a_selected : operand_a_selected;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
  end

  canceller_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  // Accumulate products
  always_comb begin
    accumulate = HOLD;
    case (step)
      SUM_FIRST, ERROR_QQ, SHIFT_I: accumulate = LOAD_PRODUCT;
      HOST_IQ, HOST_QI, ERROR_II, HOST_Q_SUM, ERROR_I_SUM, UPDATE_I: accumulate = ADD;
      LOAD_I, LOAD_Q: accumulate = LOAD_SAMPLE;
      default: begin
        if ((step > SUM_FIRST) && (step <= SUM_LAST)) begin
          accumulate = ADD;
        end
      end
    endcase
  end

  // Load the delayed sample with the rounding half of the residual
  assign delayed_next = (step == LOAD_Q) ? delayed_q : delayed_i;
  assign delayed_scaled = {delayed_next, 1'b1, 13'd0};

  always_comb begin
    accumulator_base = accumulator;
    accumulator_addend = 33'sd0;
    case (accumulate)
      LOAD_PRODUCT: begin
        accumulator_base = 33'sd0;
        accumulator_addend = product;
      end
      ADD: accumulator_addend = product;
      LOAD_SAMPLE: accumulator_base = 33'(delayed_scaled);
      default: accumulator_addend = 33'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    accumulator <= accumulator_base + accumulator_addend;
  end

  // Saturate the residual
  assign residual_wide = accumulator[32:14];

  always_comb begin
    if (residual_wide > 19'sd32767) begin
      residual_next = 16'sd32767;
    end else if (residual_wide < -19'sd32768) begin
      residual_next = -16'sd32768;
    end else begin
      residual_next = residual_wide[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= 16'sd0;
      residual_q <= 16'sd0;
    end else if (clear) begin
      residual_i <= 16'sd0;
      residual_q <= 16'sd0;
    end else if (step == LOAD_Q) begin
      residual_i <= residual_next;
    end else if (step == RESIDUAL_Q_DONE) begin
      residual_q <= residual_next;
    end
  end

  // Scale the weight error by the step size
  always_ff @(posedge clk) begin
    if ((step == SHIFT_I) || (step == SHIFT_Q)) begin
      delta <= 30'(accumulator >>> (5'(shift_held) + 5'd2));
    end
  end

  // Update the weight, saturating
  assign weight_sum = (step == UPDATE_Q) ? (31'(weight_q) + 31'(delta)) : (31'(weight_i) + 31'(delta));

  always_comb begin
    if (weight_sum > 31'sd134217727) begin
      weight_next = 28'sd134217727;
    end else if (weight_sum < -31'sd134217728) begin
      weight_next = -28'sd134217728;
    end else begin
      weight_next = weight_sum[27:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= 28'sd0;
      weight_q <= 28'sd0;
    end else if (clear) begin
      weight_i <= 28'sd0;
      weight_q <= 28'sd0;
    end else if (step == UPDATE_I) begin
      weight_i <= weight_next;
    end else if (step == UPDATE_Q) begin
      weight_q <= weight_next;
    end
  end

  // Flag the residual 64 cycles after the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else if (clear) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= (step == ERROR_QI);
    end
  end

  assign cancel_i = residual_i;
  assign cancel_q = residual_q;

endmodule
