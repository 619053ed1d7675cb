// Prefix correlator unit testbench

`timescale 1ns / 1ps

module cp_correlator_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        decode = 1'b0;
  logic        restart = 1'b0;
  logic        narrow_valid = 1'b0;
  logic [15:0] lower_i = 16'd0;
  logic [15:0] lower_q = 16'd0;
  logic [15:0] lower_old_i = 16'd0;
  logic [15:0] lower_old_q = 16'd0;
  logic [10:0] lower_phase = 11'd0;
  logic [15:0] upper_i = 16'd0;
  logic [15:0] upper_q = 16'd0;
  logic [15:0] upper_old_i = 16'd0;
  logic [15:0] upper_old_q = 16'd0;
  logic [10:0] upper_phase = 11'd0;
  logic [2:0]  acq_average_log2 = 3'd1;
  logic [2:0]  track_average_log2 = 3'd3;
  logic [7:0]  acq_threshold = 8'h40;
  logic [3:0]  window_advance = 4'd4;

  logic        window_write;
  logic [8:0]  window_position;
  logic        window_first;
  logic        window_last;
  logic        symbol_end;
  logic        acquired;
  logic [10:0] window_phase_lower;
  logic [10:0] window_phase_upper;
  logic [8:0]  window_slip;
  logic [15:0] window_symbol;
  logic [9:0]  peak_position;
  logic [7:0]  drops;
  logic [7:0]  repeats;
  logic [15:0] symbol_number;

  int          stimulus_file;
  int          results_file;
  string       stimulus_path;
  string       results_path;
  int          fields;
  int          value [20];
  int          event_write, event_position, event_first, event_last, event_acquired;
  int          symbol_end_cycle;
  int          samples = 0;

  always #6.1075 clk = ~clk;

  cp_correlator u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .decode             (decode),
    .restart            (restart),
    .narrow_valid       (narrow_valid),
    .lower_i            (lower_i),
    .lower_q            (lower_q),
    .lower_old_i        (lower_old_i),
    .lower_old_q        (lower_old_q),
    .lower_phase        (lower_phase),
    .upper_i            (upper_i),
    .upper_q            (upper_q),
    .upper_old_i        (upper_old_i),
    .upper_old_q        (upper_old_q),
    .upper_phase        (upper_phase),
    .acq_average_log2   (acq_average_log2),
    .track_average_log2 (track_average_log2),
    .acq_threshold      (acq_threshold),
    .window_advance     (window_advance),
    .window_write       (window_write),
    .window_position    (window_position),
    .window_first       (window_first),
    .window_last        (window_last),
    .symbol_end         (symbol_end),
    .acquired           (acquired),
    .window_phase_lower (window_phase_lower),
    .window_phase_upper (window_phase_upper),
    .window_slip        (window_slip),
    .window_symbol      (window_symbol),
    .peak_position      (peak_position),
    .drops              (drops),
    .repeats            (repeats),
    .symbol_number      (symbol_number)
  );

  // Drive one narrow sample per stimulus line and record what the correlator does with it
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
      fields = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                       value[8], value[9], value[10], value[11], value[12], value[13], value[14],
                       value[15], value[16]);
      if (fields != 17) begin
        break;
      end

      // Present the sample and its settings
      lower_i            = 16'(value[0]);
      lower_q            = 16'(value[1]);
      lower_old_i        = 16'(value[2]);
      lower_old_q        = 16'(value[3]);
      lower_phase        = 11'(value[4]);
      upper_i            = 16'(value[5]);
      upper_q            = 16'(value[6]);
      upper_old_i        = 16'(value[7]);
      upper_old_q        = 16'(value[8]);
      upper_phase        = 11'(value[9]);
      decode             = value[10][0];
      acq_average_log2   = 3'(value[12]);
      track_average_log2 = 3'(value[13]);
      acq_threshold      = 8'(value[14]);
      window_advance     = 4'(value[15]);
      narrow_valid       = 1'b1;
      #1;
      event_write    = window_write;
      event_position = window_position;
      event_first    = window_first;
      event_last     = window_last;
      event_acquired = acquired;

      // Watch for symbol_end and pulse restart where the stimulus asks for it
      symbol_end_cycle = 0;
      for (int cycle = 1; cycle < value[16]; cycle++) begin
        @(negedge clk);
        narrow_valid = 1'b0;
        restart      = (cycle == value[11]);
        if (symbol_end === 1'b1) begin
          if (symbol_end_cycle != 0) begin
            $error("second symbol_end after sample %0d", samples);
          end
          symbol_end_cycle = cycle;
        end
      end
      @(negedge clk);
      restart = 1'b0;

      $fdisplay(results_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                event_write, event_position, event_first, event_last, symbol_end_cycle, event_acquired,
                window_phase_lower, window_phase_upper, window_slip, window_symbol, peak_position,
                drops, repeats, symbol_number, acquired);
      samples++;
      if (samples % 4000 == 0) begin
        $display("tb: %0d narrow samples", samples);
      end
    end

    $fclose(results_file);
    $display("tb: done, %0d narrow samples", samples);
    $finish;
  end

endmodule
