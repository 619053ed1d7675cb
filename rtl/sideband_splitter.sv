// Sideband splitter

module sideband_splitter #(
  parameter bit UPPER = 1'b0,
  // With one FFT engine the upper splitter keeps the window in its buffer for
  // the engine's second transform, and holds newer samples in a queue
  parameter bit HOLD  = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        split_valid,
  input  logic [15:0] split_i,
  input  logic [15:0] split_q,
  input  logic [10:0] shift,
  input  logic [23:0] fine_step,
  input  logic        window_first,
  output logic        narrow_valid,
  output logic [15:0] narrow_i,
  output logic [15:0] narrow_q,
  output logic [15:0] narrow_old_i,
  output logic [15:0] narrow_old_q,
  output logic [10:0] narrow_phase,
  input  logic        hold_start,
  input  logic        source_active,
  input  logic        source_done,
  input  logic        source_read,
  input  logic [8:0]  source_position,
  output logic [31:0] source_data,
  output logic        held
);

  localparam logic [4:0] STEP_TABLE_FIRST  = 5'd1;
  localparam logic [4:0] STEP_TABLE_SECOND = 5'd2;
  localparam logic [4:0] STEP_WEIGHTS      = 5'd3;
  localparam logic [4:0] STEP_SUM_I_START  = 5'd7;
  localparam logic [4:0] STEP_SUM_I_END    = 5'd8;
  localparam logic [4:0] STEP_SUM_Q_START  = 5'd9;
  localparam logic [4:0] STEP_SUM_Q_END    = 5'd10;
  localparam logic [4:0] STEP_ROUND_Q      = 5'd11;
  localparam logic [4:0] STEP_FIR_I_FIRST  = 5'd10;
  localparam logic [4:0] STEP_FIR_Q_FIRST  = 5'd14;
  localparam logic [4:0] STEP_ACC_I_FIRST  = 5'd13;
  localparam logic [4:0] STEP_ACC_Q_FIRST  = 5'd17;
  localparam logic [4:0] STEP_ACC_Q_LAST   = 5'd20;
  localparam logic [4:0] STEP_OUTPUT       = 5'd18;
  localparam logic [4:0] STEP_LAST         = 5'd20;

  logic        gated_clk;
  logic        source_returning;
  logic        sample_clk;
  logic        accumulator_clk;
  logic [4:0]  step;
  logic [3:0]  sample_count;
  logic [1:0]  position;
  logic [1:0]  group;

  logic [31:0] phase;
  logic [31:0] phase_step;
  logic [10:0] whole_phase;
  logic [10:0] whole_step;
  logic [10:0] whole_sample;
  logic [23:0] fine_held;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [9:0]  angle;
  logic [7:0]  table_index;
  logic [10:0] table_value;
  logic [10:0] table_first;
  logic [10:0] table_second;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic signed [16:0] operand_a;
  logic signed [14:0] operand_b;
  logic signed [31:0] product;
  logic signed [28:0] mix;
  logic signed [28:0] mix_rounded;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;

  logic [1:0]  issue_index;
  logic [1:0]  accumulate_index;
  logic [1:0]  slot;
  logic [3:0]  tap;
  logic [14:0] coefficient;
  logic        slot_load;
  logic signed [32:0] accumulator_i [4];
  logic signed [32:0] accumulator_q [4];
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  logic [8:0]  buffer_address;
  logic        buffer_full;
  logic        old_valid;
  logic        buffer_read;
  logic        buffer_write;
  logic [31:0] buffer_read_data;
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_write_data;
  logic [8:0]  source_address;

  // Clock the whole unit only for the burst after each sample
  clock_gate u_gate (
    .clk         (clk),
    .enable      (split_valid | (step != 5'd0) | window_first
                  | (HOLD & (source_active | source_read | source_returning))),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequence the burst
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= 5'd0;
      sample_count <= 4'd0;
    end else if (step == STEP_LAST) begin
      step         <= 5'd0;
      sample_count <= sample_count + 4'd1;
    end else if (step != 5'd0 || split_valid) begin
      step <= step + 5'd1;
    end
  end

  assign position = sample_count[1:0];
  assign group    = sample_count[3:2];

  // Clock the sample registers only when they load
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((split_valid && (step == 5'd0)) || window_first),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // Advance the mixer phase with the shift and fine step held now
  assign whole_step = UPPER ? shift : 11'd0 - shift;
  assign phase_step = {whole_step, 21'd0} + {{8{fine_held[23]}}, fine_held};

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 32'd0;
      whole_phase <= 11'd0;
    end else if (split_valid && step == 5'd0) begin
      phase       <= phase + phase_step;
      whole_phase <= whole_phase + whole_step;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (split_valid && step == 5'd0) begin
      sample_i     <= split_i;
      sample_q     <= split_q;
      angle        <= phase[31:22];
      whole_sample <= whole_phase;
    end
  end

  // Take a new frequency correction at the start of each window
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_held <= 24'd0;
    end else if (window_first) begin
      fine_held <= fine_step;
    end
  end

  // Look up both quarter-wave entries, then fold them into cosine and sine
  assign table_index = (step == STEP_TABLE_FIRST) ? angle[7:0] : ~angle[7:0];

  splitter_sine_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge gated_clk) begin
    if (step == STEP_TABLE_FIRST) begin
      table_first <= table_value;
    end
    if (step == STEP_TABLE_SECOND) begin
      table_second <= table_value;
    end
    if (step == STEP_WEIGHTS) begin
      case (angle[9:8])
        2'd0: begin
          cosine <= $signed({1'b0, table_second});
          sine   <= $signed({1'b0, table_first});
        end
        2'd1: begin
          cosine <= -$signed({1'b0, table_first});
          sine   <= $signed({1'b0, table_second});
        end
        2'd2: begin
          cosine <= -$signed({1'b0, table_second});
          sine   <= -$signed({1'b0, table_first});
        end
        default: begin
          cosine <= $signed({1'b0, table_first});
          sine   <= -$signed({1'b0, table_second});
        end
      endcase
    end
  end

  // Pick the filter tap for each issue: tap = 4 j + 3 - position
  assign issue_index = (step < STEP_FIR_Q_FIRST) ? 2'(step - STEP_FIR_I_FIRST) : 2'(step - STEP_FIR_Q_FIRST);
  assign tap         = {issue_index, 2'b11} - {2'b00, position};

  splitter_coefficients u_coefficients (
    .tap   (tap),
    .value (coefficient)
  );

  // Issue one product a cycle: four for the mixer, then four taps for each of I and Q
  always_ff @(posedge gated_clk) begin
    case (step)
      5'd4: begin
        operand_a <= 17'(sample_i);
        operand_b <= 15'(cosine);
      end
      5'd5: begin
        operand_a <= 17'(sample_q);
        operand_b <= 15'(sine);
      end
      5'd6: begin
        operand_a <= 17'(sample_q);
        operand_b <= 15'(cosine);
      end
      5'd7: begin
        operand_a <= 17'(sample_i);
        operand_b <= 15'(sine);
      end
      5'd10, 5'd11, 5'd12, 5'd13: begin
        operand_a <= mixed_i;
        operand_b <= coefficient;
      end
      5'd14, 5'd15, 5'd16, 5'd17: begin
        operand_a <= mixed_q;
        operand_b <= coefficient;
      end
      default: begin
      end
    endcase
  end

  splitter_multiplier u_multiplier (
    .clk          (gated_clk),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

  // Sum the mixer products and round them to 17 bits
  assign mix_rounded = mix + 29'sd1024;

  always_ff @(posedge gated_clk) begin
    case (step)
      STEP_SUM_I_START: mix <= product[28:0];
      STEP_SUM_I_END:   mix <= mix + product[28:0];
      STEP_SUM_Q_START: mix <= product[28:0];
      STEP_SUM_Q_END:   mix <= mix - product[28:0];
      default: begin
      end
    endcase
    if (step == STEP_SUM_Q_START) begin
      mixed_i <= mix_rounded[27:11];
    end
    if (step == STEP_ROUND_Q) begin
      mixed_q <= mix_rounded[27:11];
    end
  end

  // Add each product into the accumulator of its output; the oldest tap starts a fresh sum
  assign accumulate_index = (step < STEP_ACC_Q_FIRST) ? 2'(step - STEP_ACC_I_FIRST) : 2'(step - STEP_ACC_Q_FIRST);
  assign slot             = group + accumulate_index;
  assign slot_load        = (position == 2'd1) && (accumulate_index == 2'd3);

  // Clock the accumulators only for their eight steps
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((step >= STEP_ACC_I_FIRST) && (step <= STEP_ACC_Q_LAST)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        accumulator_i[index] <= 33'sd0;
        accumulator_q[index] <= 33'sd0;
      end
    end else if (step >= STEP_ACC_I_FIRST && step < STEP_ACC_Q_FIRST) begin
      accumulator_i[slot] <= (slot_load ? 33'sd0 : accumulator_i[slot]) + 33'(product);
    end else if (step >= STEP_ACC_Q_FIRST && step <= STEP_ACC_Q_LAST) begin
      accumulator_q[slot] <= (slot_load ? 33'sd0 : accumulator_q[slot]) + 33'(product);
    end
  end

  // Round and saturate the finished output
  splitter_round u_round_i (
    .sum    (accumulator_i[group]),
    .result (rounded_i)
  );

  splitter_round u_round_q (
    .sum    (accumulator_q[group]),
    .result (rounded_q)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_valid <= 1'b0;
      narrow_i     <= 16'd0;
      narrow_q     <= 16'd0;
      narrow_phase <= 11'd0;
      old_valid    <= 1'b0;
    end else if (step == STEP_OUTPUT && position == 2'd3) begin
      narrow_valid <= 1'b1;
      narrow_i     <= rounded_i;
      narrow_q     <= rounded_q;
      narrow_phase <= whole_sample;
      old_valid    <= buffer_full;
    end else begin
      narrow_valid <= 1'b0;
    end
  end

  // Read the sample 512 back early in the burst, and write the new one over it with narrow_valid
  // (with HOLD, through the queue while the window is held or samples wait)
  assign buffer_read  = (step == STEP_TABLE_FIRST) && (position == 2'd3);
  assign buffer_write = narrow_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_address <= 9'd0;
      buffer_full    <= 1'b0;
    end else if (buffer_write) begin
      buffer_address <= buffer_address + 9'd1;
      buffer_full    <= buffer_full | (buffer_address == 9'd511);
    end
  end

  // Write straight through, or with HOLD through the queue
  if (HOLD) begin : g_hold
    localparam logic [4:0] STEP_DRAIN = 5'd5;

    logic [8:0]  write_address;
    logic [31:0] queue [16];
    logic [3:0]  queue_head;
    logic [3:0]  queue_tail;
    logic [4:0]  queue_count;
    logic        hold;
    logic        enqueue;
    logic        drain;
    logic        queue_clk;

    // A sample joins the queue while the window is held or older samples wait;
    // the queue drains one sample a burst, in a cycle that the slot leaves free
    assign enqueue = narrow_valid && (hold || queue_count != 5'd0);
    assign drain   = !hold && (queue_count != 5'd0) && (step == STEP_DRAIN);

    assign port_write      = drain || (narrow_valid && !enqueue);
    assign port_address    = buffer_read ? buffer_address : write_address;
    assign port_write_data = drain ? queue[queue_head] : {narrow_i, narrow_q};
    assign held            = hold;

    // Clock the queue and its pointers only on the edges that change them
    // The gate takes the unit's input clock, beside u_gate rather than behind
    // it, so that no register sees two gates below the trunk.
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (port_write | enqueue | hold_start | source_done),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    // Keep the clock for the edge that returns the engine's last read
    // A forced exit clears source_active one edge before the last read
    // returns, so the read's own edge opens the gate for the next one.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        source_returning <= 1'b0;
      end else begin
        source_returning <= source_read;
      end
    end

    // Hold from the window's last sample until the engine has read the window.
    // If the engine has not started by the thirteenth queued sample, the window
    // is given up, so that the queue never overflows.
    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else if (hold_start) begin
        hold <= 1'b1;
      end else if (source_done || (enqueue && queue_count >= 5'd13 && !source_active)) begin
        hold <= 1'b0;
      end
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address <= 9'd0;
        queue_head    <= 4'd0;
        queue_tail    <= 4'd0;
        queue_count   <= 5'd0;
      end else begin
        if (port_write) begin
          write_address <= write_address + 9'd1;
        end
        if (enqueue) begin
          queue_tail <= queue_tail + 4'd1;
        end
        if (drain) begin
          queue_head <= queue_head + 4'd1;
        end
        queue_count <= queue_count + {4'd0, enqueue} - {4'd0, drain};
      end
    end

    always_ff @(posedge queue_clk) begin
      if (enqueue) begin
        queue[queue_tail] <= {narrow_i, narrow_q};
      end
    end

    // The engine reads window position p at the address after the window's last sample
    assign source_address = write_address + source_position;

`ifndef SYNTHESIS
    always_ff @(posedge gated_clk) begin
      if (rst_n) begin
        assert (!(enqueue && queue_count == 5'd16))
          else $error("hold queue overflow");
        assert (!(hold_start && queue_count != 5'd0))
          else $error("window ends with %0d samples queued", queue_count);
        assert (!(source_read && !hold))
          else $error("window read from the buffer after it was released");
      end
    end
`endif
  end else begin : g_direct
    assign source_returning = 1'b0;
    assign port_write      = buffer_write;
    assign port_address    = buffer_address;
    assign port_write_data = {narrow_i, narrow_q};
    assign source_address  = 9'd0;
    assign held            = 1'b0;
  end

  sram_512x32 #(
    .READ_PORT (HOLD)
  ) u_buffer (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .select        (buffer_read | port_write),
    .write         (port_write),
    .address       (port_address),
    .write_data    (port_write_data),
    .read_data     (buffer_read_data),
    .read1_select  (HOLD & source_read),
    .read1_address (source_address),
    .read1_data    (source_data)
  );

  assign narrow_old_i = old_valid ? buffer_read_data[31:16] : 16'd0;
  assign narrow_old_q = old_valid ? buffer_read_data[15:0] : 16'd0;

`ifndef SYNTHESIS
  logic [8:0] checked_address;
  logic       read_seen;
  int         cycles_since_sample;

  // Check that each slot reads its address before writing it
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      if (buffer_read) begin
        read_seen       <= 1'b1;
        checked_address <= buffer_address;
      end
      if (buffer_write && (!HOLD || port_write)) begin
        assert (read_seen && checked_address == buffer_address)
          else $error("buffer address %0d written before it was read", buffer_address);
        read_seen <= 1'b0;
      end
    end
  end

  // Check the spacing of input samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_sample <= 1000;
    end else if (split_valid) begin
      assert (cycles_since_sample >= 107)
        else $error("split_valid %0d cycles after the previous one", cycles_since_sample + 1);
      cycles_since_sample <= 0;
    end else if (cycles_since_sample < 1000) begin
      cycles_since_sample <= cycles_since_sample + 1;
    end
  end
`endif

endmodule
