// Cyclic prefix correlator

module cp_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        decode,
  input  logic        restart,
  input  logic        narrow_valid,
  input  logic [15:0] lower_i,
  input  logic [15:0] lower_q,
  input  logic [15:0] lower_old_i,
  input  logic [15:0] lower_old_q,
  input  logic [10:0] lower_phase,
  input  logic [15:0] upper_i,
  input  logic [15:0] upper_q,
  input  logic [15:0] upper_old_i,
  input  logic [15:0] upper_old_q,
  input  logic [10:0] upper_phase,
  input  logic [2:0]  acq_average_log2,
  input  logic [2:0]  track_average_log2,
  input  logic [7:0]  acq_threshold,
  input  logic [3:0]  window_advance,
  output logic        window_write,
  output logic [8:0]  window_position,
  output logic        window_first,
  output logic        window_last,
  output logic        symbol_end,
  output logic        acquired,
  output logic [10:0] window_phase_lower,
  output logic [10:0] window_phase_upper,
  output logic [8:0]  window_slip,
  output logic [15:0] window_symbol,
  output logic [9:0]  peak_position,
  output logic [7:0]  drops,
  output logic [7:0]  repeats,
  output logic [15:0] symbol_number
);

  localparam logic [9:0]  SYMBOL_LAST      = 10'd539;
  localparam logic [5:0]  STEP_ENERGY      = 6'd15;
  localparam logic [5:0]  STEP_PAIR        = 6'd19;
  localparam logic [5:0]  STEP_LINE        = 6'd20;
  localparam logic [5:0]  STEP_ABSOLUTE    = 6'd21;
  localparam logic [5:0]  STEP_ORDER       = 6'd22;
  localparam logic [5:0]  STEP_MAGNITUDE   = 6'd23;
  localparam logic [5:0]  STEP_METRIC      = 6'd24;
  localparam logic [5:0]  STEP_PEAK        = 6'd25;
  localparam logic [5:0]  STEP_SAMPLE_LAST = 6'd26;
  localparam logic [5:0]  STEP_FOLD        = 6'd27;
  localparam logic [5:0]  STEP_SCALE_FIRST = 6'd28;
  localparam logic [5:0]  STEP_SCALE_LAST  = 6'd35;
  localparam logic [5:0]  STEP_COMPARE     = 6'd36;
  localparam logic [5:0]  STEP_COUNT       = 6'd37;
  localparam logic [5:0]  STEP_AVERAGE     = 6'd38;
  localparam logic [5:0]  STEP_POSITION    = 6'd39;
  localparam logic [5:0]  STEP_DECIDE      = 6'd40;
  localparam logic signed [23:0] PEAK_FLOOR = 24'sh800000;
  localparam logic [3:0] LOSS_SYMBOLS     = 4'd8;
  localparam logic signed [10:0] OFFSET_LIMIT = 11'sd16;

  logic        gated_clk;
  logic [5:0]  step;
  logic        idle;
  logic        restart_pending;
  logic        restart_now;

  logic [9:0]  count;
  logic        hold;
  logic        skip;
  logic [3:0]  fail_count;
  logic [9:0]  sample_position;
  logic        symbol_done;
  logic [8:0]  slip_sum;
  logic [10:0] phase_first_lower;
  logic [10:0] phase_first_upper;
  logic [10:0] phase_step_lower;
  logic [10:0] phase_step_upper;
  logic [10:0] slip_phase_lower;
  logic [10:0] slip_phase_upper;

  logic [4:0]  window_start;
  logic [9:0]  window_end;
  logic        in_window;

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [31:0] product;
  logic signed [34:0] sum;
  logic signed [34:0] sum_rounded;
  logic [34:0] energy_rounded;
  logic signed [15:0] reduced;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic [15:0] pair_energy;
  logic [18:0] energy;
  logic [79:0] line_entry;
  logic [79:0] line_oldest;
  logic signed [20:0] lower_sum_re;
  logic signed [20:0] lower_sum_im;
  logic signed [20:0] upper_sum_re;
  logic signed [20:0] upper_sum_im;
  logic [20:0] prefix_energy;
  logic [19:0] lower_abs_re;
  logic [19:0] lower_abs_im;
  logic [19:0] upper_abs_re;
  logic [19:0] upper_abs_im;
  logic [21:0] energy_scaled;
  logic [19:0] lower_larger;
  logic [19:0] lower_smaller;
  logic [19:0] upper_larger;
  logic [19:0] upper_smaller;
  logic [20:0] lower_magnitude;
  logic [20:0] upper_magnitude;
  logic signed [23:0] metric;

  logic signed [23:0] peak_max;
  logic [9:0]  peak_at;
  logic [27:0] energy_symbol;
  logic [4:0]  period_count;
  logic [9:0]  period_ref;
  logic [9:0]  reference;
  logic signed [10:0] difference;
  logic signed [10:0] offset;
  logic        near;
  logic signed [13:0] offset_sum;
  logic [2:0]  average_log2;
  logic [2:0]  selected_log2;
  logic [7:0]  threshold;
  logic        period_done;
  logic [35:0] threshold_product;
  logic [2:0]  threshold_bit;
  logic signed [39:0] peak_scaled;
  logic signed [39:0] threshold_scaled;
  logic signed [13:0] average;
  logic signed [13:0] average_half;
  logic signed [14:0] offset_twice;
  logic signed [14:0] period_size;
  logic signed [14:0] position_sum;
  logic [9:0]  position;
  logic        passed;

  // Clock the unit for the burst after each narrow sample, and for a restart
  assign idle = (step == 6'd0) & ~narrow_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (narrow_valid | (step != 6'd0) | restart | restart_pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequence the burst; only a symbol's last sample runs the fold
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
    end else if (step == STEP_DECIDE || (step == STEP_SAMPLE_LAST && !symbol_done)) begin
      step <= 6'd0;
    end else if (step != 6'd0 || narrow_valid) begin
      step <= step + 6'd1;
    end
  end

  // Window and symbol events from the registered count
  assign window_start    = 5'd28 - {1'b0, window_advance};
  assign window_end      = SYMBOL_LAST - {6'd0, window_advance};
  assign in_window       = (count >= {5'd0, window_start}) && (count <= window_end);
  assign window_position = 9'(count - {5'd0, window_start});
  assign window_write    = narrow_valid & in_window & decode & acquired;
  assign window_first    = window_write & (window_position == 9'd0);
  assign window_last     = window_write & (window_position == 9'd511);

  // Hold the window's phases, slip and symbol number from its last sample on
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_first_lower  <= 11'd0;
      phase_first_upper  <= 11'd0;
      window_phase_lower <= 11'd0;
      window_phase_upper <= 11'd0;
      window_slip        <= 9'd0;
      window_symbol      <= 16'd0;
    end else begin
      if (window_first) begin
        phase_first_lower <= lower_phase;
        phase_first_upper <= upper_phase;
      end
      if (window_last) begin
        window_phase_lower <= phase_first_lower + slip_phase_lower;
        window_phase_upper <= phase_first_upper + slip_phase_upper;
        window_slip        <= slip_sum;
        window_symbol      <= symbol_number + 16'd1;
      end
    end
  end

  // Take the mixer's phase step over the symbol's last two samples
  // The register first holds the phase at count 538, then the difference at count 539.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step_lower <= 11'd0;
      phase_step_upper <= 11'd0;
    end else if (narrow_valid && step == 6'd0) begin
      if (count == SYMBOL_LAST - 10'd1) begin
        phase_step_lower <= lower_phase;
        phase_step_upper <= upper_phase;
      end else if (count == SYMBOL_LAST) begin
        phase_step_lower <= lower_phase - phase_step_lower;
        phase_step_upper <= upper_phase - phase_step_upper;
      end
    end
  end

  // Issue sixteen products: each sideband against its old sample, then the new and old energies
  always_ff @(posedge gated_clk) begin
    case (step)
      6'd0: begin
        operand_a <= lower_i;
        operand_b <= lower_old_i;
      end
      6'd1: begin
        operand_a <= lower_q;
        operand_b <= lower_old_q;
      end
      6'd2: begin
        operand_a <= lower_q;
        operand_b <= lower_old_i;
      end
      6'd3: begin
        operand_a <= lower_i;
        operand_b <= lower_old_q;
      end
      6'd4: begin
        operand_a <= upper_i;
        operand_b <= upper_old_i;
      end
      6'd5: begin
        operand_a <= upper_q;
        operand_b <= upper_old_q;
      end
      6'd6: begin
        operand_a <= upper_q;
        operand_b <= upper_old_i;
      end
      6'd7: begin
        operand_a <= upper_i;
        operand_b <= upper_old_q;
      end
      6'd8: begin
        operand_a <= lower_i;
        operand_b <= lower_i;
      end
      6'd9: begin
        operand_a <= lower_q;
        operand_b <= lower_q;
      end
      6'd10: begin
        operand_a <= upper_i;
        operand_b <= upper_i;
      end
      6'd11: begin
        operand_a <= upper_q;
        operand_b <= upper_q;
      end
      6'd12: begin
        operand_a <= lower_old_i;
        operand_b <= lower_old_i;
      end
      6'd13: begin
        operand_a <= lower_old_q;
        operand_b <= lower_old_q;
      end
      6'd14: begin
        operand_a <= upper_old_i;
        operand_b <= upper_old_i;
      end
      6'd15: begin
        operand_a <= upper_old_q;
        operand_b <= upper_old_q;
      end
      default: begin
      end
    endcase
  end

  correlator_multiplier u_multiplier (
    .clk          (gated_clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  // Accumulate the parts in pairs, then the eight squares; the second term of each imaginary part subtracts
  always_ff @(posedge gated_clk) begin
    case (step)
      6'd3, 6'd5, 6'd7, 6'd9, 6'd11:                       sum <= 35'(product);
      6'd6, 6'd10:                                         sum <= sum - 35'(product);
      6'd4, 6'd8, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18: sum <= sum + 35'(product);
      default: begin
      end
    endcase
    if (step == 6'd5) begin
      lower_re <= reduced;
    end
    if (step == 6'd7) begin
      lower_im <= reduced;
    end
    if (step == 6'd9) begin
      upper_re <= reduced;
    end
    if (step == 6'd11) begin
      upper_im <= reduced;
    end
    if (step == STEP_ENERGY) begin
      energy <= sum[32:14];
    end
    if (step == STEP_PAIR) begin
      pair_energy <= (energy_rounded[34:16] > 19'd65535) ? 16'hffff : energy_rounded[31:16];
    end
  end

  // Round off 14 bits and saturate to 16
  assign sum_rounded = sum + 35'sd8192;

  always_comb begin
    if ($signed(sum_rounded[34:14]) > 21'sd32767) begin
      reduced = 16'sh7fff;
    end else if ($signed(sum_rounded[34:14]) < -21'sd32768) begin
      reduced = 16'sh8000;
    end else begin
      reduced = sum_rounded[29:14];
    end
  end

  // Round the sum of squares up at 2^-16, so that the energy term of a weak signal never rounds away
  assign energy_rounded = sum + 35'd65535;

  // Keep the last 28 products and pair energies
  assign line_entry = {lower_re, lower_im, upper_re, upper_im, pair_energy};

  correlator_delay_line #(
    .WIDTH (80)
  ) u_line (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (step == STEP_LINE),
    .entry   (line_entry),
    .oldest  (line_oldest)
  );

  // Slide the sums over the prefix
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_sum_re  <= 21'sd0;
      lower_sum_im  <= 21'sd0;
      upper_sum_re  <= 21'sd0;
      upper_sum_im  <= 21'sd0;
      prefix_energy <= 21'd0;
    end else if (step == STEP_LINE) begin
      lower_sum_re  <= lower_sum_re + 21'(lower_re) - 21'($signed(line_oldest[79:64]));
      lower_sum_im  <= lower_sum_im + 21'(lower_im) - 21'($signed(line_oldest[63:48]));
      upper_sum_re  <= upper_sum_re + 21'(upper_re) - 21'($signed(line_oldest[47:32]));
      upper_sum_im  <= upper_sum_im + 21'(upper_im) - 21'($signed(line_oldest[31:16]));
      prefix_energy <= prefix_energy + 21'(pair_energy) - 21'(line_oldest[15:0]);
    end
  end

  // Form |C_lower| + |C_upper| - 3/8 of the prefix energy, which is kept at a quarter of the product scale
  always_ff @(posedge gated_clk) begin
    if (step == STEP_ABSOLUTE) begin
      lower_abs_re  <= 20'(lower_sum_re[20] ? -lower_sum_re : lower_sum_re);
      lower_abs_im  <= 20'(lower_sum_im[20] ? -lower_sum_im : lower_sum_im);
      upper_abs_re  <= 20'(upper_sum_re[20] ? -upper_sum_re : upper_sum_re);
      upper_abs_im  <= 20'(upper_sum_im[20] ? -upper_sum_im : upper_sum_im);
      energy_scaled <= 22'(prefix_energy) + 22'(prefix_energy[20:1]);
    end
    if (step == STEP_ORDER) begin
      lower_larger  <= (lower_abs_re > lower_abs_im) ? lower_abs_re : lower_abs_im;
      lower_smaller <= (lower_abs_re > lower_abs_im) ? lower_abs_im : lower_abs_re;
      upper_larger  <= (upper_abs_re > upper_abs_im) ? upper_abs_re : upper_abs_im;
      upper_smaller <= (upper_abs_re > upper_abs_im) ? upper_abs_im : upper_abs_re;
    end
    if (step == STEP_MAGNITUDE) begin
      lower_magnitude <= 21'(lower_larger) + 21'(lower_smaller[19:1]);
      upper_magnitude <= 21'(upper_larger) + 21'(upper_smaller[19:1]);
    end
    if (step == STEP_METRIC) begin
      metric <= 24'(lower_magnitude) + 24'(upper_magnitude) - 24'(energy_scaled);
    end
  end

  // Fold a finished symbol into the averaging period
  assign selected_log2 = acquired ? track_average_log2 : acq_average_log2;
  assign reference     = acquired ? SYMBOL_LAST : (period_count == 5'd0 ? peak_at : period_ref);
  assign difference    = $signed({1'b0, peak_at}) - $signed({1'b0, reference});

  always_comb begin
    if (difference > 11'sd270) begin
      offset = difference - 11'sd540;
    end else if (difference < -11'sd269) begin
      offset = difference + 11'sd540;
    end else begin
      offset = difference;
    end
  end

  // Compare the offset with the peak jitter and drift of a period
  assign near = (offset >= -OFFSET_LIMIT) && (offset <= OFFSET_LIMIT);

  // Scale the symbol's energy by the threshold, one bit a step, and test its peak
  assign threshold_bit    = 3'(STEP_SCALE_LAST - step);
  assign threshold_scaled = 40'(threshold_product);
  assign peak_scaled      = acquired ? {peak_max, 16'd0} : {peak_max[23], peak_max, 15'd0};

  always_ff @(posedge gated_clk) begin
    if (step == STEP_FOLD) begin
      average_log2      <= (selected_log2 > 3'd4) ? 3'd4 : selected_log2;
      threshold         <= acq_threshold;
      threshold_product <= 36'd0;
    end else if (step >= STEP_SCALE_FIRST && step <= STEP_SCALE_LAST) begin
      threshold_product <= {threshold_product[34:0], 1'b0} + (threshold[threshold_bit] ? {8'd0, energy_symbol} : 36'd0);
    end
    if (step == STEP_COMPARE) begin
      passed <= peak_scaled > threshold_scaled;
    end
  end

  // Average the offsets and place the peak on the grid
  assign average_half = 14'sd1 <<< average_log2 >>> 1;
  assign period_size  = 15'sd1 <<< average_log2;
  assign offset_twice = {offset_sum, 1'b0};
  assign position_sum = $signed({5'd0, period_ref}) + 15'(average);

  always_ff @(posedge gated_clk) begin
    if (step == STEP_AVERAGE) begin
      average <= (offset_sum + average_half) >>> average_log2;
    end
    if (step == STEP_POSITION) begin
      if (position_sum < 15'sd0) begin
        position <= 10'(position_sum + 15'sd540);
      end else if (position_sum >= 15'sd540) begin
        position <= 10'(position_sum - 15'sd540);
      end else begin
        position <= 10'(position_sum);
      end
    end
  end

  // Control: grid, acquisition, peak search, averaging and slips
  assign restart_now = (restart | restart_pending) & idle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count           <= 10'd0;
      hold            <= 1'b0;
      acquired        <= 1'b0;
      skip            <= 1'b0;
      fail_count      <= 4'd0;
      symbol_end      <= 1'b0;
      restart_pending <= 1'b0;
      sample_position <= 10'd0;
      symbol_done     <= 1'b0;
      symbol_number   <= 16'd0;
      slip_sum        <= 9'd0;
      slip_phase_lower <= 11'd0;
      slip_phase_upper <= 11'd0;
      drops           <= 8'd0;
      repeats         <= 8'd0;
      peak_position   <= 10'd0;
      peak_max        <= PEAK_FLOOR;
      peak_at         <= 10'd0;
      energy_symbol   <= 28'd0;
      period_count    <= 5'd0;
      period_ref      <= 10'd0;
      offset_sum      <= 14'sd0;
      period_done     <= 1'b0;
    end else begin
      symbol_end <= 1'b0;

      // Take a restart between bursts
      if (restart_now) begin
        acquired        <= 1'b0;
        skip            <= 1'b1;
        fail_count      <= 4'd0;
        restart_pending <= 1'b0;
        period_count    <= 5'd0;
        offset_sum      <= 14'sd0;
      end else if (restart) begin
        restart_pending <= 1'b1;
      end

      // Advance the grid; a pending repeat keeps count 0 for one more sample
      if (narrow_valid && step == 6'd0) begin
        sample_position <= count;
        symbol_done     <= (count == SYMBOL_LAST);
        if (count == SYMBOL_LAST) begin
          count         <= 10'd0;
          symbol_end    <= 1'b1;
          symbol_number <= symbol_number + 16'd1;
        end else if (hold) begin
          hold <= 1'b0;
        end else begin
          count <= count + 10'd1;
        end
      end

      // Track the symbol's peak and energy
      if (step == STEP_PEAK && metric > peak_max) begin
        peak_max <= metric;
        peak_at  <= sample_position;
      end
      if (step == STEP_SAMPLE_LAST) begin
        energy_symbol <= energy_symbol + 28'(energy);
      end

      // Count the symbol into the period if its peak passed
      if (step == STEP_COUNT) begin
        peak_max      <= PEAK_FLOOR;
        peak_at       <= 10'd0;
        energy_symbol <= 28'd0;
        period_done   <= 1'b0;
        if (skip) begin
          skip         <= 1'b0;
          period_count <= 5'd0;
          offset_sum   <= 14'sd0;
        end else if (!passed || (acquired && !near)) begin
          if (!acquired) begin
            period_count <= 5'd0;
            offset_sum   <= 14'sd0;
          end else if (fail_count == LOSS_SYMBOLS - 4'd1) begin
            acquired     <= 1'b0;
            fail_count   <= 4'd0;
            period_count <= 5'd0;
            offset_sum   <= 14'sd0;
          end else begin
            fail_count <= fail_count + 4'd1;
          end
        end else if (!near) begin
          // Begin a new period at a far peak while searching
          fail_count   <= 4'd0;
          offset_sum   <= 14'sd0;
          period_count <= 5'd1;
          period_ref   <= peak_at;
          period_done  <= (average_log2 == 3'd0);
        end else begin
          fail_count   <= 4'd0;
          offset_sum   <= offset_sum + 14'(offset);
          period_count <= period_count + 5'd1;
          period_ref   <= reference;
          period_done  <= ({1'b0, period_count} + 6'd1) >= (6'd1 << average_log2);
        end
      end

      // Act on a complete period
      if (step == STEP_DECIDE && period_done) begin
        peak_position <= position;
        period_count  <= 5'd0;
        offset_sum    <= 14'sd0;
        if (!acquired) begin
          count         <= SYMBOL_LAST - position;
          hold          <= 1'b0;
          acquired      <= 1'b1;
          skip          <= 1'b1;
          symbol_number <= 16'd0;
          slip_sum      <= 9'd0;
          slip_phase_lower <= 11'd0;
          slip_phase_upper <= 11'd0;
        end else if (offset_twice >= period_size) begin
          hold     <= 1'b1;
          repeats  <= repeats + 8'd1;
          slip_sum <= slip_sum - 9'd1;
          slip_phase_lower <= slip_phase_lower - phase_step_lower;
          slip_phase_upper <= slip_phase_upper - phase_step_upper;
        end else if (offset_twice <= -period_size) begin
          count    <= 10'd1;
          drops    <= drops + 8'd1;
          slip_sum <= slip_sum + 9'd1;
          slip_phase_lower <= slip_phase_lower + phase_step_lower;
          slip_phase_upper <= slip_phase_upper + phase_step_upper;
        end
      end
    end
  end

  // Check that no narrow sample arrives inside a burst
  always_ff @(posedge clk) begin
    if (rst_n && narrow_valid) begin
      assert (step == 6'd0);
    end
  end

  // Check that the prefix energy stays within 28 saturated entries
  always_ff @(posedge gated_clk) begin
    if (rst_n && step == STEP_ABSOLUTE) begin
      assert (prefix_energy <= 21'd1834980);
    end
  end

endmodule
