// Sideband splitter unit testbench

`timescale 1ns / 1ps

module sideband_splitter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        split_valid = 1'b0;
  logic [15:0] split_i = 16'd0;
  logic [15:0] split_q = 16'd0;
  logic [10:0] shift_lower = 11'd451;
  logic [10:0] shift_upper = 11'd451;
  logic [23:0] fine_lower = 24'd0;
  logic [23:0] fine_upper = 24'd0;
  logic        first_flag = 1'b0;

  logic        lower_valid;
  logic        upper_valid;
  logic [15:0] lower_i, lower_q, lower_old_i, lower_old_q;
  logic [15:0] upper_i, upper_q, upper_old_i, upper_old_q;
  logic [10:0] lower_phase, upper_phase;
  logic        window_first;

  int          stimulus_file;
  int          results_file;
  string       stimulus_path;
  string       results_path;
  int          fields;
  int          line_i, line_q, line_shift_lower, line_shift_upper, line_gap, line_first, line_fine_lower, line_fine_upper;
  longint      cycle = 0;
  longint      sample_cycle = 0;
  int          narrow_count = 0;
  int          errors = 0;

  always #6.1075 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign window_first = lower_valid & first_flag;

  sideband_splitter #(.UPPER(1'b0)) u_lower (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .split_valid  (split_valid),
    .split_i      (split_i),
    .split_q      (split_q),
    .shift        (shift_lower),
    .fine_step    (fine_lower),
    .window_first (window_first),
    .narrow_valid (lower_valid),
    .narrow_i     (lower_i),
    .narrow_q     (lower_q),
    .narrow_old_i (lower_old_i),
    .narrow_old_q (lower_old_q),
    .narrow_phase (lower_phase),
    .hold_start      (1'b0),
    .source_active   (1'b0),
    .source_done     (1'b0),
    .source_read     (1'b0),
    .source_position (9'd0),
    .source_data     (),
    .held            ()
  );

  sideband_splitter #(.UPPER(1'b1)) u_upper (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .split_valid  (split_valid),
    .split_i      (split_i),
    .split_q      (split_q),
    .shift        (shift_upper),
    .fine_step    (fine_upper),
    .window_first (window_first),
    .narrow_valid (upper_valid),
    .narrow_i     (upper_i),
    .narrow_q     (upper_q),
    .narrow_old_i (upper_old_i),
    .narrow_old_q (upper_old_q),
    .narrow_phase (upper_phase),
    .hold_start      (1'b0),
    .source_active   (1'b0),
    .source_done     (1'b0),
    .source_read     (1'b0),
    .source_position (9'd0),
    .source_data     (),
    .held            ()
  );

  // Record every narrow sample with its delay from the newest input sample
  always @(posedge clk) begin
    if (lower_valid !== upper_valid) begin
      $error("splitters pulse narrow_valid in different cycles at cycle %0d", cycle);
      errors++;
    end
    if (lower_valid === 1'b1) begin
      $fdisplay(results_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                cycle - sample_cycle,
                $signed(lower_i), $signed(lower_q), $signed(lower_old_i), $signed(lower_old_q), lower_phase,
                $signed(upper_i), $signed(upper_q), $signed(upper_old_i), $signed(upper_old_q), upper_phase);
      narrow_count++;
      if (narrow_count % 2000 == 0) begin
        $display("tb: %0d narrow samples", narrow_count);
      end
    end
  end

  // Drive the input samples from the stimulus file
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("results=%s", results_path)) begin
      $fatal(1, "give +stimulus=FILE and +results=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    results_file  = $fopen(results_path, "w");
    if (stimulus_file == 0 || results_file == 0) begin
      $fatal(1, "cannot open the stimulus or results file");
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    forever begin
      fields = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d\n", line_i, line_q, line_shift_lower,
                       line_shift_upper, line_gap, line_first, line_fine_lower, line_fine_upper);
      if (fields != 8) begin
        break;
      end
      split_valid  = 1'b1;
      split_i      = 16'(line_i);
      split_q      = 16'(line_q);
      shift_lower  = 11'(line_shift_lower);
      shift_upper  = 11'(line_shift_upper);
      first_flag   = line_first[0];
      fine_lower   = 24'(line_fine_lower);
      fine_upper   = 24'(line_fine_upper);
      sample_cycle = cycle;
      @(negedge clk);
      split_valid = 1'b0;
      repeat (line_gap - 1) @(negedge clk);
    end

    repeat (60) @(negedge clk);
    $fclose(results_file);
    $display("tb: done, %0d narrow samples, %0d errors", narrow_count, errors);
    $finish;
  end

endmodule
