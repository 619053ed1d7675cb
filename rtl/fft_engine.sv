// 512-point FFT engine

module fft_engine #(
  // One engine for both sidebands: after the lower transform and the lower
  // channel unit's reads, a second transform takes its first stage's operands
  // from the upper splitter's buffer
  parameter bit SHARED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        load_valid,
  input  logic [8:0]  load_position,
  input  logic [15:0] load_i,
  input  logic [15:0] load_q,
  input  logic        load_first,
  input  logic        load_last,
  output logic        bins_ready,
  input  logic        bin_read,
  input  logic [8:0]  bin_index,
  output logic        bin_valid,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  input  logic        lower_done,
  input  logic        reader_done,
  input  logic        source_held,
  output logic        source_active,
  output logic        source_done,
  output logic        source_read,
  output logic [8:0]  source_position,
  input  logic [31:0] source_data,
  output logic        second,
  output logic        bin_upper,
  output logic        bins_lost,
  output logic        clock_request
);

  // Five stages of 128 frames, each frame two reads and then two writes
  localparam logic [11:0] TransformSteps = 12'd2560;
  localparam logic [11:0] TwiddleOffset  = 12'd6;
  localparam logic [11:0] WriteOffset    = 12'd12;
  localparam logic [11:0] LastStep       = 12'd2571;
  localparam logic [11:0] StageSteps     = 12'd512;
  localparam logic [11:0] SourceLastStep = 12'd520;
  localparam logic [2:0]  HoldCycles     = 3'd4;
  localparam logic [2:0]  ResetHoldCycles = 3'd7;

  function automatic logic [7:0] operand_word(
    input logic [2:0] stage,
    input logic [6:0] butterfly,
    input logic [1:0] operand
  );
    case (stage)
      3'd0:    operand_word = {operand, butterfly[6:1]};
      3'd1:    operand_word = {butterfly[6:5], operand, butterfly[4:1]};
      3'd2:    operand_word = {butterfly[6:3], operand, butterfly[2:1]};
      3'd3:    operand_word = {butterfly[6:1], operand};
      default: operand_word = {butterfly, operand[1]};
    endcase
  endfunction

  function automatic logic [15:0] quarter(input logic signed [17:0] value);
    quarter = 16'((value + 18'sd2) >>> 2);
  endfunction

  function automatic logic [8:0] twiddle_exponent(
    input logic [2:0] stage,
    input logic [6:0] butterfly,
    input logic [1:0] operand
  );
    logic [8:0] base;
    case (stage)
      3'd0:    base = {2'b00, butterfly};
      3'd1:    base = {2'b00, butterfly[4:0], 2'b00};
      3'd2:    base = {2'b00, butterfly[2:0], 4'b0000};
      3'd3:    base = {2'b00, butterfly[0], 6'b000000};
      default: base = '0;
    endcase
    case (operand)
      2'd1:    twiddle_exponent = base;
      2'd2:    twiddle_exponent = base << 1;
      2'd3:    twiddle_exponent = base + (base << 1);
      default: twiddle_exponent = '0;
    endcase
  endfunction

  logic               running;
  logic [11:0]        step;
  logic               load_parity;
  logic [2:0]         read_stage;
  logic [6:0]         read_butterfly;
  logic [7:0]         read_word_a;
  logic [7:0]         read_word_b;
  logic               read_swap;
  logic               read_active;
  logic [11:0]        write_step;
  logic [2:0]         write_stage;
  logic [6:0]         write_butterfly;
  logic [7:0]         write_word_a;
  logic [7:0]         write_word_b;
  logic [31:0]        write_data_a;
  logic [31:0]        write_data_b;
  logic               write_swap;
  logic               write_active;
  logic               bin_accept;
  logic [7:0]         bin_word;
  logic               bin_parity;
  logic [2:0]         bin_pending;
  logic [2:0]         bin_bank;
  logic               bank0_select;
  logic               bank0_write;
  logic [7:0]         bank0_address;
  logic [31:0]        bank0_write_data;
  logic [31:0]        bank0_read_data;
  logic               bank1_select;
  logic               bank1_write;
  logic [7:0]         bank1_address;
  logic [31:0]        bank1_write_data;
  logic [31:0]        bank1_read_data;
  logic               data_parity;
  logic               data_radix2;
  logic [31:0]        operand0;
  logic [31:0]        operand1;
  logic [31:0]        operand2;
  logic [31:0]        operand3;
  logic signed [17:0] y0_i;
  logic signed [17:0] y0_q;
  logic signed [17:0] y1_i;
  logic signed [17:0] y1_q;
  logic signed [17:0] y2_i;
  logic signed [17:0] y2_q;
  logic signed [17:0] y3_i;
  logic signed [17:0] y3_q;
  logic [11:0]        twiddle_step;
  logic [8:0]         exponent;
  logic [1:0]         multiply_select;
  logic signed [17:0] multiply_i;
  logic signed [17:0] multiply_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic [31:0]        result0;
  logic [31:0]        result1;
  logic [31:0]        result2;
  logic [31:0]        result3;
  logic               waiting;
  logic               start_second;
  logic               lose_second;
  logic               source_stage;
  logic               data_source;
  logic [31:0]        source0;
  logic [31:0]        source1;
  logic [31:0]        source2;
  logic [31:0]        butterfly0;
  logic [31:0]        butterfly1;
  logic [31:0]        butterfly2;
  logic [31:0]        butterfly3;
  logic               busy;
  logic [2:0]         hold_count;

  // Start the second transform once the lower channel unit has read its bins,
  // or give it up if the splitter no longer holds the upper window
  if (SHARED) begin : g_second
    logic lost;

    assign start_second = waiting && lower_done && source_held;
    assign lose_second  = waiting && lower_done && !source_held;

    // The upper bins never come if the splitter gave the window up, or if the
    // next window starts first: the upper channel unit then gives up its packet
    assign bins_lost = lost || (load_valid && load_first && (waiting || (second && !bins_ready)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lost <= 1'b0;
      end else if (clear || load_valid) begin
        lost <= 1'b0;
      end else if (lose_second) begin
        lost <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second  <= 1'b0;
        waiting <= 1'b0;
      end else if (clear || load_valid) begin
        second  <= 1'b0;
        waiting <= 1'b0;
      end else if (start_second) begin
        second  <= 1'b1;
        waiting <= 1'b0;
      end else if (lose_second) begin
        waiting <= 1'b0;
      end else if (running && step == LastStep && !second) begin
        waiting <= 1'b1;
      end
    end

`ifndef SYNTHESIS
    // No active bin of the lower sideband is overwritten before it is read:
    // when the second transform first writes the banks, the lower channel unit
    // has asked for all 191 of its bins and every bin read has returned
    localparam int ActiveBins = 191;
    logic [511:0] asked;
    logic         written;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        asked   <= '0;
        written <= 1'b0;
      end else if (clear || (load_valid && load_first)) begin
        asked   <= '0;
        written <= 1'b0;
      end else begin
        if (bin_accept && !second) begin
          asked[bin_index] <= 1'b1;
        end
        if (second && write_active && !written) begin
          written <= 1'b1;
          assert ($countones(asked) == ActiveBins && bin_pending == 3'd0)
            else $error("second transform writes the banks with %0d of %0d lower bins asked for, %0d reads in flight",
                        $countones(asked), ActiveBins, $countones(bin_pending));
        end
      end
    end
`endif
  end else begin : g_single
    logic unused;

    assign start_second = 1'b0;
    assign lose_second  = 1'b0;
    assign second       = 1'b0;
    assign waiting      = 1'b0;
    assign bins_lost    = 1'b0;
    assign unused       = &{1'b0, lower_done, source_held, waiting};
  end

  // Run the transform from the last window sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      step       <= '0;
      bins_ready <= 1'b0;
    end else if (clear || (load_valid && load_first)) begin
      running    <= 1'b0;
      step       <= '0;
      bins_ready <= 1'b0;
    end else if (load_valid && load_last) begin
      running <= 1'b1;
      step    <= '0;
    end else if (start_second) begin
      running    <= 1'b1;
      step       <= '0;
      bins_ready <= 1'b0;
    end else if (lose_second) begin
      bins_ready <= 1'b0;
    end else if (running) begin
      step <= step + 12'd1;
      if (step == LastStep) begin
        running    <= 1'b0;
        bins_ready <= 1'b1;
      end
    end
  end

  // The second transform's first stage reads the splitter's buffer, one
  // operand a step, in the order of the frame's four operands. The butterfly
  // takes its operands a cycle before it loads, so each read goes out a step
  // ahead: operand k of frame f at step 4f + k - 1, the first with the start.
  assign source_stage  = second && running && (step < StageSteps);
  assign source_active = SHARED && ((second && running && (step <= SourceLastStep)) || start_second);
  assign source_done   = SHARED && second && running && (step == SourceLastStep);

  if (SHARED) begin : g_source
    logic [11:0] source_step;

    assign source_step = start_second ? 12'd0 : step + 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_read <= 1'b0;
      end else begin
        source_read <= start_second || (source_stage && (source_step < StageSteps));
      end
    end

    always_ff @(posedge clk) begin
      source_position <= {source_step[1:0], source_step[8:2]};
      source0         <= source_data;
      source1         <= source0;
      source2         <= source1;
    end
  end else begin : g_no_source
    assign source_read     = 1'b0;
    assign source_position = 9'd0;
    assign source0         = 32'd0;
    assign source1         = 32'd0;
    assign source2         = 32'd0;
  end

  // Decode the read pair of this step
  assign read_stage     = step[11:9];
  assign read_butterfly = step[8:2];
  assign read_word_a    = operand_word(read_stage, read_butterfly, {step[0], 1'b0});
  assign read_word_b    = operand_word(read_stage, read_butterfly, {step[0], 1'b1});
  assign read_swap      = ^{read_butterfly, step[0]};
  assign read_active    = running && (step < TransformSteps) && !step[1] && !source_stage;

  // Decode the write pair of the frame read three frames earlier
  assign write_step      = step - WriteOffset;
  assign write_stage     = write_step[11:9];
  assign write_butterfly = write_step[8:2];
  assign write_word_a    = operand_word(write_stage, write_butterfly, {write_step[0], 1'b0});
  assign write_word_b    = operand_word(write_stage, write_butterfly, {write_step[0], 1'b1});
  assign write_swap      = ^{write_butterfly, write_step[0]};
  assign write_active    = running && (write_step < TransformSteps) && write_step[1];
  assign write_data_a    = write_step[0] ? result2 : result0;
  assign write_data_b    = write_step[0] ? result3 : result1;

  // Map a natural bin index to its digit-reversed address
  assign bin_accept  = bin_read && bins_ready && !load_valid;
  assign bin_word    = {bin_index[1:0], bin_index[3:2], bin_index[5:4], bin_index[7:6]};
  assign bin_parity  = ^bin_index;
  assign load_parity = ^load_position;

  // Give loads priority over bin reads, so that a new window always wins
  // over a slow reader. The transform never overlaps either of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_select <= 1'b0;
      bank0_write  <= 1'b0;
      bank1_select <= 1'b0;
      bank1_write  <= 1'b0;
    end else if (clear) begin
      bank0_select <= 1'b0;
      bank0_write  <= 1'b0;
      bank1_select <= 1'b0;
      bank1_write  <= 1'b0;
    end else if (load_valid) begin
      bank0_select <= !load_parity;
      bank0_write  <= 1'b1;
      bank1_select <= load_parity;
      bank1_write  <= 1'b1;
    end else begin
      bank0_select <= read_active || write_active || (bin_accept && !bin_parity);
      bank0_write  <= write_active;
      bank1_select <= read_active || write_active || (bin_accept && bin_parity);
      bank1_write  <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      bank0_address    <= load_position[8:1];
      bank0_write_data <= {load_i, load_q};
      bank1_address    <= load_position[8:1];
      bank1_write_data <= {load_i, load_q};
    end else if (read_active) begin
      bank0_address <= read_swap ? read_word_b : read_word_a;
      bank1_address <= read_swap ? read_word_a : read_word_b;
    end else if (write_active) begin
      bank0_address    <= write_swap ? write_word_b : write_word_a;
      bank0_write_data <= write_swap ? write_data_b : write_data_a;
      bank1_address    <= write_swap ? write_word_a : write_word_b;
      bank1_write_data <= write_swap ? write_data_a : write_data_b;
    end else begin
      bank0_address <= bin_word;
      bank1_address <= bin_word;
    end
  end

  sram_256x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (bank0_select),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data),
    .read_data  (bank0_read_data)
  );

  sram_256x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (bank1_select),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data),
    .read_data  (bank1_read_data)
  );

  // Return bins three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pending <= '0;
    end else if (clear) begin
      bin_pending <= '0;
    end else begin
      bin_pending <= {bin_pending[1:0], bin_accept};
    end
  end

  always_ff @(posedge clk) begin
    bin_bank <= {bin_bank[1:0], bin_parity};
  end

  // Tag each returned bin with its sideband
  // The tags shift only with reads in flight, so that they never need an
  // edge after the clock request has ended.
  if (SHARED) begin : g_owner
    logic [2:0] bin_owner;

    always_ff @(posedge clk) begin
      if (bin_accept || bin_pending != 3'd0) begin
        bin_owner <= {bin_owner[1:0], second};
      end
    end

    assign bin_upper = bin_owner[2];
  end else begin : g_no_owner
    assign bin_upper = 1'b0;
  end

  assign bin_valid = bin_pending[2];
  assign bin_i     = bin_bank[2] ? bank1_read_data[31:16] : bank0_read_data[31:16];
  assign bin_q     = bin_bank[2] ? bank1_read_data[15:0] : bank0_read_data[15:0];

  // Hold the bank order and stage type of the frame whose data returns
  always_ff @(posedge clk) begin
    if (step[1:0] == 2'd2) begin
      data_parity <= ^read_butterfly;
      data_radix2 <= step[11];
    end
  end

  if (SHARED) begin : g_data_source
    always_ff @(posedge clk) begin
      if (step[1:0] == 2'd2) begin
        data_source <= source_stage;
      end
    end
  end else begin : g_no_data_source
    assign data_source = 1'b0;
  end

  // Capture operands 0 and 1 before the second read replaces them
  always_ff @(posedge clk) begin
    if (step[1:0] == 2'd3) begin
      operand0 <= data_parity ? bank1_read_data : bank0_read_data;
      operand1 <= data_parity ? bank0_read_data : bank1_read_data;
    end
  end

  assign operand2 = data_parity ? bank0_read_data : bank1_read_data;
  assign operand3 = data_parity ? bank1_read_data : bank0_read_data;

  // Operands read from the buffer arrive one a step: in the cycle before the
  // butterfly loads, the frame's fourth is on the port and the first three are
  // in the shift registers
  assign butterfly0 = data_source ? source2 : operand0;
  assign butterfly1 = data_source ? source1 : operand1;
  assign butterfly2 = data_source ? source0 : operand2;
  assign butterfly3 = data_source ? source_data : operand3;

  fft_butterfly u_butterfly (
    .clk    (clk),
    .radix2 (data_radix2),
    .load   (step[1:0] == 2'd2),
    .x0_i   (butterfly0[31:16]),
    .x0_q   (butterfly0[15:0]),
    .x1_i   (butterfly1[31:16]),
    .x1_q   (butterfly1[15:0]),
    .x2_i   (butterfly2[31:16]),
    .x2_q   (butterfly2[15:0]),
    .x3_i   (butterfly3[31:16]),
    .x3_q   (butterfly3[15:0]),
    .y0_i   (y0_i),
    .y0_q   (y0_q),
    .y1_i   (y1_i),
    .y1_q   (y1_q),
    .y2_i   (y2_i),
    .y2_q   (y2_q),
    .y3_i   (y3_i),
    .y3_q   (y3_q)
  );

  // Feed outputs 1, 2 and 3 through the multiplier on successive cycles
  assign twiddle_step = step - TwiddleOffset;

  always_ff @(posedge clk) begin
    exponent        <= twiddle_exponent(twiddle_step[11:9], twiddle_step[8:2], twiddle_step[1:0] + 2'd1);
    multiply_select <= twiddle_step[1:0];
  end

  always_comb begin
    case (multiply_select)
      2'd0:    multiply_i = y1_i;
      2'd1:    multiply_i = y2_i;
      default: multiply_i = y3_i;
    endcase
    case (multiply_select)
      2'd0:    multiply_q = y1_q;
      2'd1:    multiply_q = y2_q;
      default: multiply_q = y3_q;
    endcase
  end

  fft_multiplier u_multiplier (
    .clk       (clk),
    .value_i   (multiply_i),
    .value_q   (multiply_q),
    .exponent  (exponent),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Collect the four results of a butterfly for its two write cycles
  always_ff @(posedge clk) begin
    case (step[1:0])
      2'd2: begin
        result0 <= {quarter(y0_i), quarter(y0_q)};
      end
      2'd3: begin
        result1 <= {product_i, product_q};
      end
      2'd0: begin
        result2 <= {product_i, product_q};
      end
      default: begin
        result3 <= {product_i, product_q};
      end
    endcase
  end

  // Ask for the clock while the engine works
  // A load needs its own edge and the next, which writes the bank and drops
  // the select. After the transform and the bin reads, the clock runs four
  // more edges, so that the last read's data returns and the pipelines settle.
  // After a reset the count starts at seven, one more than the six registers
  // from the twiddle exponent to result2, so that a transform cut short by
  // the reset drains its registers without reset before the gate closes.
  assign busy = clear || running || waiting || (bins_ready && !reader_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= ResetHoldCycles;
    end else if (busy) begin
      hold_count <= HoldCycles;
    end else if (load_valid && hold_count < 3'd2) begin
      hold_count <= 3'd1;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign clock_request = busy || load_valid || (hold_count != 3'd0);

endmodule
