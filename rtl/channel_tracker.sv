// Channel estimate tracking and soft decisions

module channel_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               start_pass,
  input  logic               second_pass,
  input  logic               fresh,
  input  logic               sidebands_present,
  input  logic [1:0]         slot_write,
  input  logic [1:0]         slot_previous,
  input  logic [1:0]         slot_latest,
  input  logic [10:0]        correction,
  input  logic [10:0]        window_phase,
  input  logic [8:0]         window_slip,
  input  logic [3:0]         track_shift,
  input  logic [3:0]         soft_scale,
  input  logic               arrive,
  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,
  output logic               store_select,
  output logic               store_write,
  output logic [7:0]         store_address,
  output logic [31:0]        store_write_data,
  input  logic [31:0]        store_read_data,
  output logic               value_valid,
  output logic [3:0]         value,
  output logic               accumulate,
  output logic [1:0]         accumulate_select,
  output logic signed [26:0] accumulate_value,
  output logic               level_valid,
  output logic [13:0]        level_size,
  output logic               busy
);

  localparam logic [15:0] REFERENCE_NEGATIVE = 16'b0000_0100_1101_0010;
  localparam logic [8:0]  FIRST_INDEX = 9'd417;
  localparam logic [7:0]  HISTORY_BASE = 8'd191;

  logic [16:1]        valid;
  logic [10:1]        reference_line;
  logic [14:11]       data_line;

  logic [8:0]         arrival_index;
  logic [4:0]         arrival_position;
  logic [3:0]         arrival_reference;
  logic               arrival_is_reference;
  logic [8:0]         slip_turn;
  logic [10:0]        angle;

  logic [4:1]         fresh_read_line;
  logic [7:0]         fresh_read_address;
  logic [4:0]         interpolation_position;
  logic [7:0]         read_index;
  logic [3:0]         late_index;
  logic [7:0]         write_index;
  logic [3:0]         estimate_reference;

  logic signed [13:0] z_i;
  logic signed [13:0] z_q;

  logic signed [11:0] left_i;
  logic signed [11:0] left_q;
  logic signed [11:0] right_i;
  logic signed [11:0] right_q;
  logic [7:0]         weight;
  logic signed [12:0] difference;
  logic signed [21:0] interpolation_product;
  logic signed [11:0] interpolated;
  logic signed [11:0] interpolated_i;
  logic signed [11:0] interpolated_h_i;
  logic signed [11:0] interpolated_h_q;

  logic signed [11:0] select_h_i;
  logic signed [11:0] select_h_q;
  logic [7:0]         select_reliability;

  logic               dot_first;
  logic signed [11:0] operand_x_i;
  logic signed [11:0] operand_x_q;
  logic signed [13:0] dot_x_i;
  logic signed [13:0] dot_x_q;
  logic signed [11:0] dot_b_i;
  logic signed [11:0] dot_b_q;
  logic signed [26:0] dot_result;

  logic signed [13:0] held_z_i;
  logic signed [13:0] held_z_q;
  logic signed [11:0] held_h_i;
  logic signed [11:0] held_h_q;
  logic [7:0]         held_reliability;

  logic signed [26:0] scaled;
  logic signed [13:0] scaled_saturated;
  logic               negative_i;
  logic signed [13:0] soft_i;
  logic signed [13:0] soft_q;

  logic               sign_negative_i;
  logic               sign_negative_q;
  logic signed [15:0] estimate_sum_i;
  logic signed [15:0] estimate_sum_q;
  logic signed [11:0] estimate_i;
  logic signed [11:0] estimate_q;

  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic signed [11:0] old_h_i;
  logic signed [11:0] old_h_q;
  logic [7:0]         old_reliability;

  logic signed [17:0] rounding;
  logic signed [17:0] step_i;
  logic signed [17:0] step_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [11:0] new_h_i;
  logic signed [11:0] new_h_q;
  logic [13:0]        error_size;
  logic [12:0]        estimate_size;
  logic               hit;
  logic signed [9:0]  reliability_step;
  logic [7:0]         new_reliability;

  logic signed [13:0] soft_operand;
  logic signed [22:0] soft_product;
  logic signed [10:0] soft_rounded;

  // Follow each bin down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      reference_line <= '0;
      data_line <= '0;
    end else if (flush) begin
      valid <= '0;
      reference_line <= '0;
      data_line <= '0;
    end else begin
      valid <= {valid[15:1], arrive};
      reference_line <= {reference_line[9:1], arrive & arrival_is_reference};
      data_line <= {data_line[13:11], valid[10] & second_pass & ~reference_line[10]};
    end
  end

  assign busy = arrive | (|valid);

  // Count arrivals and form each bin's angle
  assign arrival_is_reference = ~second_pass | (arrival_position == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_index <= FIRST_INDEX;
      arrival_position <= '0;
      arrival_reference <= '0;
    end else if (start_pass) begin
      arrival_index <= FIRST_INDEX;
      arrival_position <= '0;
      arrival_reference <= '0;
    end else if (arrive) begin
      if (second_pass) begin
        arrival_index <= arrival_index + 9'd1;
        if (arrival_position == 5'd18) begin
          arrival_position <= '0;
          arrival_reference <= arrival_reference + 4'd1;
        end else begin
          arrival_position <= arrival_position + 5'd1;
        end
      end else begin
        arrival_index <= arrival_index + 9'd19;
        arrival_reference <= arrival_reference + 4'd1;
      end
    end
  end

  assign slip_turn = 9'(arrival_index * window_slip);
  assign angle = window_phase + {slip_turn, 2'b00} - (second_pass ? correction : 11'd0);

  channel_rotator u_rotator (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (arrive),
    .bin_i  (bin_i),
    .bin_q  (bin_q),
    .angle  (angle),
    .z_i    (z_i),
    .z_q    (z_q)
  );

  // Fetch the next reference of the first symbol for interpolation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_read_line <= '0;
    end else if (flush) begin
      fresh_read_line <= '0;
    end else begin
      fresh_read_line <= {fresh_read_line[3:1], arrive & second_pass & fresh & arrival_is_reference & (arrival_reference != 4'd10)};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      fresh_read_address <= HISTORY_BASE + {2'b00, arrival_reference + 4'd1, 2'b00} + {6'd0, slot_latest};
    end
  end

  // Count positions at the later pipeline steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolation_position <= '0;
      read_index <= '0;
      late_index <= '0;
      write_index <= '0;
      estimate_reference <= '0;
    end else if (start_pass) begin
      interpolation_position <= '0;
      read_index <= '0;
      late_index <= '0;
      write_index <= '0;
      estimate_reference <= '0;
    end else begin
      if (valid[4]) begin
        interpolation_position <= (interpolation_position == 5'd18) ? 5'd0 : interpolation_position + 5'd1;
      end
      if (valid[5]) begin
        read_index <= read_index + 8'd1;
      end
      if (valid[11]) begin
        late_index <= late_index + 4'd1;
      end
      if (valid[12]) begin
        write_index <= write_index + 8'd1;
      end
      if (valid[10] && reference_line[10]) begin
        estimate_reference <= estimate_reference + 4'd1;
      end
    end
  end

  // Interpolate between references in the first symbol
  always_comb begin
    case (interpolation_position)
      5'd1: weight = 8'd13;
      5'd2: weight = 8'd27;
      5'd3: weight = 8'd40;
      5'd4: weight = 8'd54;
      5'd5: weight = 8'd67;
      5'd6: weight = 8'd81;
      5'd7: weight = 8'd94;
      5'd8: weight = 8'd108;
      5'd9: weight = 8'd121;
      5'd10: weight = 8'd135;
      5'd11: weight = 8'd148;
      5'd12: weight = 8'd162;
      5'd13: weight = 8'd175;
      5'd14: weight = 8'd189;
      5'd15: weight = 8'd202;
      5'd16: weight = 8'd216;
      5'd17: weight = 8'd229;
      5'd18: weight = 8'd243;
      default: weight = 8'd0;
    endcase
  end

  assign difference = valid[4] ? (13'(right_q) - 13'(left_q)) : (13'(right_i) - 13'(left_i));

  channel_multiplier #(
    .A_WIDTH   (13),
    .B_WIDTH   (9),
    .LOW_WIDTH (4)
  ) u_interpolation (
    .clk     (clk),
    .a       (difference),
    .b       ($signed({1'b0, weight})),
    .product (interpolation_product)
  );

  assign interpolated = 12'((interpolation_product + 22'sd128) >>> 8);

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      interpolated_i <= left_i + interpolated;
    end
    if (valid[6]) begin
      interpolated_h_i <= interpolated_i;
      interpolated_h_q <= left_q + interpolated;
    end
  end

  // Move along the reference pair as each reference passes
  // The pair moves exactly four cycles after the reference arrives. The bin before it has
  // then finished with the old pair, and the bin after it has not yet started.
  always_ff @(posedge clk) begin
    if (valid[4] && second_pass && fresh && reference_line[4]) begin
      left_i <= right_i;
      left_q <= right_q;
    end
    if (fresh_read_line[4]) begin
      right_i <= store_read_data[31:20];
      right_q <= store_read_data[19:8];
    end else if (valid[11] && !second_pass && late_index == 4'd0) begin
      right_i <= error_i[11:0];
      right_q <= error_q[11:0];
    end
  end

  // Choose the estimate that each bin is equalized with
  // A symbol under the reference floor is weighted by 0, so every soft value is 0.
  always_comb begin
    if (!second_pass) begin
      select_h_i = '0;
      select_h_q = '0;
      select_reliability = '0;
    end else if (fresh) begin
      select_h_i = reference_line[8] ? left_i : interpolated_h_i;
      select_h_q = reference_line[8] ? left_q : interpolated_h_q;
      select_reliability = sidebands_present ? 8'd255 : 8'd0;
    end else begin
      select_h_i = store_read_data[31:20];
      select_h_q = store_read_data[19:8];
      select_reliability = sidebands_present ? store_read_data[7:0] : 8'd0;
    end
  end

  // Multiply by the conjugate estimate, or correlate the references
  assign dot_first = second_pass ? valid[7] : (valid[11] | valid[13]);
  assign operand_x_i = valid[11] ? error_i[11:0] : store_write_data[31:20];
  assign operand_x_q = valid[11] ? error_q[11:0] : store_write_data[19:8];
  assign dot_x_i = second_pass ? z_i : 14'(operand_x_i);
  assign dot_x_q = second_pass ? z_q : 14'(operand_x_q);
  assign dot_b_i = second_pass ? select_h_i : store_read_data[31:20];
  assign dot_b_q = second_pass ? select_h_q : store_read_data[19:8];

  channel_dot #(
    .A_WIDTH   (14),
    .B_WIDTH   (12),
    .LOW_WIDTH (6)
  ) u_dot (
    .clk      (clk),
    .a1       (dot_first ? dot_x_i : dot_x_q),
    .b1       (dot_b_i),
    .a2       (dot_first ? dot_x_q : dot_x_i),
    .b2       (dot_b_q),
    .subtract (~dot_first),
    .result   (dot_result)
  );

  assign accumulate = ~second_pass & (valid[13] | valid[14] | valid[15] | valid[16]);
  assign accumulate_select = {valid[15] | valid[16], valid[14] | valid[16]};
  assign accumulate_value = dot_result;

  // Hold the bin and its estimate for the decision
  always_ff @(posedge clk) begin
    if (valid[8]) begin
      held_z_i <= z_i;
      held_z_q <= z_q;
      held_h_i <= select_h_i;
      held_h_q <= select_h_q;
      held_reliability <= select_reliability;
    end
  end

  // Scale the equalized values for the soft decisions
  assign scaled = dot_result >>> (soft_scale + 5'd4);
  assign scaled_saturated = (scaled > 27'sd8191) ? 14'sd8191 : (scaled < -27'sd8192) ? -14'sd8192 : scaled[13:0];

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      negative_i <= dot_result[26];
      soft_i <= scaled_saturated;
    end
    if (valid[10]) begin
      soft_q <= scaled_saturated;
    end
  end

  // Decide, and form the raw estimate Z * conj(s) / 2
  always_comb begin
    if (!second_pass || reference_line[10]) begin
      sign_negative_i = REFERENCE_NEGATIVE[estimate_reference];
      sign_negative_q = REFERENCE_NEGATIVE[estimate_reference];
    end else begin
      sign_negative_i = negative_i;
      sign_negative_q = dot_result[26];
    end
  end

  assign estimate_sum_i = (sign_negative_i ? -16'(held_z_i) : 16'(held_z_i)) + (sign_negative_q ? -16'(held_z_q) : 16'(held_z_q));
  assign estimate_sum_q = (sign_negative_i ? -16'(held_z_q) : 16'(held_z_q)) - (sign_negative_q ? -16'(held_z_i) : 16'(held_z_i));
  assign estimate_i = saturate_estimate(estimate_sum_i >>> 1);
  assign estimate_q = saturate_estimate(estimate_sum_q >>> 1);

  function automatic logic signed [11:0] saturate_estimate(input logic signed [15:0] sum);
    if (sum > 16'sd2047) begin
      return 12'sd2047;
    end else if (sum < -16'sd2048) begin
      return -12'sd2048;
    end
    return sum[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      error_i <= 13'(estimate_i) - 13'(held_h_i);
      error_q <= 13'(estimate_q) - 13'(held_h_q);
      old_h_i <= held_h_i;
      old_h_q <= held_h_q;
      old_reliability <= held_reliability;
    end
  end

  // Track the estimate and its reliability
  assign rounding = 18'((18'sd1 <<< track_shift) >>> 1);
  assign step_i = (18'(error_i) + rounding) >>> track_shift;
  assign step_q = (18'(error_q) + rounding) >>> track_shift;
  assign sum_i = 18'(old_h_i) + step_i;
  assign sum_q = 18'(old_h_q) + step_q;
  assign new_h_i = (sum_i > 18'sd2047) ? 12'sd2047 : (sum_i < -18'sd2048) ? -12'sd2048 : sum_i[11:0];
  assign new_h_q = (sum_q > 18'sd2047) ? 12'sd2047 : (sum_q < -18'sd2048) ? -12'sd2048 : sum_q[11:0];

  assign error_size = 14'(absolute(error_i)) + 14'(absolute(error_q));
  assign estimate_size = 13'(absolute(13'(old_h_i))) + 13'(absolute(13'(old_h_q)));
  assign hit = {error_size, 1'b0} < 15'(estimate_size);
  assign reliability_step = ((hit ? 10'sd255 : 10'sd0) - $signed({2'b00, old_reliability})) >>> 3;
  assign new_reliability = 8'($signed({2'b00, old_reliability}) + reliability_step);

  function automatic logic [12:0] absolute(input logic signed [12:0] number);
    return number[12] ? 13'(-number) : 13'(number);
  endfunction

  // Report the size of each reference estimate in the first pass
  assign level_valid = valid[11] & ~second_pass;
  assign level_size = error_size;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      if (second_pass) begin
        store_write_data <= {new_h_i, new_h_q, new_reliability};
      end else begin
        store_write_data <= {error_i[11:0], error_q[11:0], 8'd0};
      end
    end
  end

  // Weight the soft values by the reliability
  assign soft_operand = valid[12] ? soft_q : soft_i;

  channel_multiplier #(
    .A_WIDTH   (14),
    .B_WIDTH   (9),
    .LOW_WIDTH (4)
  ) u_soft (
    .clk     (clk),
    .a       (soft_operand),
    .b       ($signed({1'b0, old_reliability})),
    .product (soft_product)
  );

  assign soft_rounded = 11'((soft_product + 23'sd2048) >>> 12);
  assign value_valid = (valid[13] & data_line[13]) | (valid[14] & data_line[14]);
  assign value = (soft_rounded > 11'sd7) ? 4'sd7 : (soft_rounded < -11'sd7) ? -4'sd7 : soft_rounded[3:0];

  // Share the store port between the pipeline steps
  // Reads fall on odd and writes on even cycles after each bin, so they never meet.
  // A symbol under the reference floor leaves the estimates as they are.
  always_comb begin
    store_select = 1'b0;
    store_write = 1'b0;
    store_address = '0;
    if (valid[12] && (sidebands_present || !second_pass)) begin
      store_select = 1'b1;
      store_write = 1'b1;
      store_address = second_pass ? write_index : HISTORY_BASE + {2'b00, write_index[3:0], 2'b00} + {6'd0, slot_write};
    end else if (second_pass && fresh && fresh_read_line[1]) begin
      store_select = 1'b1;
      store_address = fresh_read_address;
    end else if (second_pass && !fresh && valid[5]) begin
      store_select = 1'b1;
      store_address = read_index;
    end else if (!second_pass && valid[9]) begin
      store_select = 1'b1;
      store_address = {late_index, 4'd0} + {3'd0, late_index, 1'b0} + {4'd0, late_index};
    end else if (!second_pass && valid[11]) begin
      store_select = 1'b1;
      store_address = HISTORY_BASE + {2'b00, late_index, 2'b00} + {6'd0, slot_previous};
    end
  end

endmodule
