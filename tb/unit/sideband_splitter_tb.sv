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

  // Upper splitter of the one-engine derivative, which holds each window for
  // the engine in its buffer and queues newer samples meanwhile
  localparam int HoldCount  = 4;
  localparam int Points     = 512;
  localparam int ReadCycles = 522;

  // The window is given up when a fourteenth sample joins the queue (Latency,
  // Longest decoder stall with one engine)
  localparam int GiveUpSample = 14;
  localparam int HoldAt [HoldCount]    = '{600, 1100, 1600, 2000};
  localparam int ReadAfter [HoldCount] = '{6, -1, 11, 4};

  // The last window's read stops early, as after a clear of the engine:
  // source_active falls while the last read is still issued, between bursts
  localparam int ExitAfter [HoldCount] = '{-1, -1, -1, 300};
  localparam int ExitFrom  = 30;
  localparam int ExitUntil = 80;

  logic        hold_valid;
  logic [15:0] hold_i, hold_q, hold_old_i, hold_old_q;
  logic [10:0] hold_phase;
  logic        hold_start;
  logic        source_active = 1'b0;
  logic        source_done = 1'b0;
  logic        source_read = 1'b0;
  logic [8:0]  source_position = '0;
  logic [31:0] source_data;
  logic        held;
  logic [31:0] upper_history [8192];
  int          hold_index = 0;
  int          hold_base = 0;
  int          holds_read = 0;
  int          holds_given_up = 0;
  int          source_checked = 0;
  int          source_issued = 0;
  bit          leave = 1'b0;
  logic        stage1_valid = 1'b0;
  logic        stage2_valid = 1'b0;
  logic [8:0]  stage1_position;
  logic [8:0]  stage2_position;

  assign hold_start = upper_valid && hold_index < HoldCount && narrow_count == HoldAt[hold_index];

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

  sideband_splitter #(.UPPER(1'b1), .HOLD(1'b1)) u_hold (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .split_valid     (split_valid),
    .split_i         (split_i),
    .split_q         (split_q),
    .shift           (shift_upper),
    .fine_step       (fine_upper),
    .window_first    (window_first),
    .narrow_valid    (hold_valid),
    .narrow_i        (hold_i),
    .narrow_q        (hold_q),
    .narrow_old_i    (hold_old_i),
    .narrow_old_q    (hold_old_q),
    .narrow_phase    (hold_phase),
    .hold_start      (hold_start),
    .source_active   (source_active),
    .source_done     (source_done),
    .source_read     (source_read),
    .source_position (source_position),
    .source_data     (source_data),
    .held            (held)
  );

  // The holding splitter must give the plain one's outputs, older samples included
  always @(posedge clk) begin
    if ({hold_valid, hold_i, hold_q, hold_old_i, hold_old_q, hold_phase} !==
        {upper_valid, upper_i, upper_q, upper_old_i, upper_old_q, upper_phase}) begin
      errors++;
      if (errors <= 10) begin
        $error("holding splitter differs from the upper splitter at cycle %0d, narrow sample %0d", cycle,
               narrow_count);
      end
    end
    if (upper_valid === 1'b1) begin
      upper_history[narrow_count % 8192] <= {upper_i, upper_q};
    end
  end

  // Check each window read against the narrow samples up to the hold, two edges after the read
  always @(posedge clk) begin
    if (stage2_valid) begin
      source_checked++;
      if (source_data !== upper_history[(hold_base + int'(stage2_position)) % 8192]) begin
        errors++;
        if (errors <= 10) begin
          $error("window position %0d reads %h, narrow sample %0d was %h", stage2_position, source_data,
                 hold_base + int'(stage2_position), upper_history[(hold_base + int'(stage2_position)) % 8192]);
        end
      end
    end
    stage2_valid    <= stage1_valid;
    stage2_position <= stage1_position;
    stage1_valid    <= source_read;
    stage1_position <= source_position;
  end

  // Wait for the splitter to give the window up
  task automatic wait_give_up();
    while (held === 1'b1) begin
      @(negedge clk);
    end
    $display("tb: hold %0d given up at narrow sample %0d, %0d after the hold", hold_index, narrow_count,
             narrow_count - HoldAt[hold_index]);
    if (narrow_count - HoldAt[hold_index] != GiveUpSample) begin
      errors++;
      $error("window given up %0d narrow samples after the hold, expected %0d",
             narrow_count - HoldAt[hold_index], GiveUpSample);
    end
    holds_given_up++;
  endtask

  // Read each held window as the engine does, or let the splitter give it up
  initial begin
    forever begin
      @(posedge clk);
      if (hold_start) begin
        hold_base = narrow_count - Points + 1;
        @(negedge clk);
        if (held !== 1'b1) begin
          errors++;
          $error("held not raised after hold_start at narrow sample %0d", narrow_count);
        end
        if (ReadAfter[hold_index] < 0) begin
          wait_give_up();
        end else begin
          while (narrow_count < HoldAt[hold_index] + ReadAfter[hold_index]) begin
            @(negedge clk);
          end
          source_checked = 0;
          source_issued  = 0;
          for (int step = 0; step < ReadCycles; step++) begin
            leave = ExitAfter[hold_index] >= 0 && step >= ExitAfter[hold_index] &&
                    cycle - sample_cycle >= ExitFrom && cycle - sample_cycle < ExitUntil;
            source_active   = !leave;
            source_read     = step < Points;
            source_position = 9'((step * 7) % Points);
            source_done     = step == ReadCycles - 1;
            source_issued  += int'(source_read);
            @(negedge clk);
            if (leave) begin
              break;
            end
            if (held !== (step < ReadCycles - 1)) begin
              errors++;
              $error("held is %b after read cycle %0d of the window", held, step);
            end
          end
          source_active = 1'b0;
          source_read   = 1'b0;
          source_done   = 1'b0;
          repeat (3) @(negedge clk);
          if (source_checked != source_issued) begin
            errors++;
            $error("%0d of %0d window reads returned", source_checked, source_issued);
          end

          // No source_done follows an early exit, so the splitter gives the window up
          if (leave) begin
            $display("tb: hold %0d left after %0d reads", hold_index, source_issued);
            wait_give_up();
          end else begin
            $display("tb: hold %0d read at narrow sample %0d, %0d samples queued", hold_index, narrow_count,
                     narrow_count - HoldAt[hold_index]);
            holds_read++;
          end
        end
        hold_index++;
      end
    end
  end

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
    $display("tb: holds read %0d, given up %0d", holds_read, holds_given_up);
    $display("tb: done, %0d narrow samples, %0d errors", narrow_count, errors);
    $finish;
  end

endmodule
