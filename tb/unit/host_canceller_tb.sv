// Host canceller and sample select testbench

`timescale 1ns / 1ps

module host_canceller_tb;

  localparam real PERIOD_NS = 12.215;
  localparam int CLEAR_WAIT = 128;
  localparam int CLEAR_CYCLES = 4;

  logic        clk;
  logic        rst_n;
  logic        decode;
  logic        gate_canceller;
  logic        clear;
  logic        clk_canceller;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [3:0]  step_shift;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;
  logic        cancel_valid;
  logic [15:0] cancel_i;
  logic [15:0] cancel_q;
  logic        split_valid;
  logic [15:0] split_i;
  logic [15:0] split_q;

  longint      cycle;
  longint      last_sample_cycle;
  longint      last_split_cycle;
  longint      fall_cycle;
  int          errors;
  int          samples;
  int          splits;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_canceller),
    .test_enable (1'b0),
    .gated_clk   (clk_canceller)
  );

  host_canceller u_canceller (
    .clk          (clk_canceller),
    .rst_n        (rst_n),
    .clear        (clear),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .delayed_i    (delayed_i),
    .delayed_q    (delayed_q),
    .step_shift   (step_shift),
    .cancel_valid (cancel_valid),
    .cancel_i     (cancel_i),
    .cancel_q     (cancel_q)
  );

  sample_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .decode       (decode),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .cancel_valid (cancel_valid),
    .cancel_i     (cancel_i),
    .cancel_q     (cancel_q),
    .split_valid  (split_valid),
    .split_i      (split_i),
    .split_q      (split_q),
    .delayed_i    (delayed_i),
    .delayed_q    (delayed_q)
  );

  // Report outputs and check their timing
  always @(posedge clk) begin
    if (rst_n && split_valid) begin
      $display("SPLIT %0d %0d %0d %0d", cycle - last_sample_cycle, $signed(split_i), $signed(split_q), u_select.use_canceller);
      if (cycle - last_sample_cycle != 64) begin
        $display("ERROR split %0d cycles after sample_valid", cycle - last_sample_cycle);
        errors++;
      end
      if (splits > 0 && cycle - last_split_cycle < 108) begin
        $display("ERROR splits %0d cycles apart", cycle - last_split_cycle);
        errors++;
      end
      last_split_cycle <= cycle;
      splits++;
    end
    if (rst_n && cancel_valid && gate_canceller) begin
      $display("CANCEL %0d %0d %0d", cycle - last_sample_cycle, $signed(cancel_i), $signed(cancel_q));
      if (cycle - last_sample_cycle != 64) begin
        $display("ERROR cancel %0d cycles after sample_valid", cycle - last_sample_cycle);
        errors++;
      end
    end
  end

  // Close the root gate as the control does after decode falls
  task automatic leave_decode();
    fall_cycle = cycle;
    decode = 1'b0;
    fork
      begin
        repeat (CLEAR_WAIT) @(negedge clk);
        clear = 1'b1;
        repeat (CLEAR_CYCLES) @(negedge clk);
        clear = 1'b0;
        gate_canceller = 1'b0;
      end
    join_none
  endtask

  // Play the vector file
  initial begin
    string path;
    int    file;
    int    fields;
    int    spacing;
    int    change;
    int    offset;
    int    shift;
    int    value_i;
    int    value_q;

    cycle = 0;
    errors = 0;
    samples = 0;
    splits = 0;
    last_sample_cycle = 0;
    last_split_cycle = 0;
    rst_n = 1'b0;
    decode = 1'b0;
    gate_canceller = 1'b0;
    clear = 1'b0;
    sample_valid = 1'b0;
    sample_i = 16'd0;
    sample_q = 16'd0;
    step_shift = 4'd4;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", spacing, change, offset, shift, value_i, value_q);
      if (fields != 6) begin
        break;
      end

      // Wait to the decode change, then to the sample
      repeat (offset) @(negedge clk);
      if (change == 1) begin
        decode = 1'b1;
        gate_canceller = 1'b1;
      end else if (change == 2) begin
        leave_decode();
      end
      repeat (spacing - offset - 1) @(negedge clk);

      sample_valid = 1'b1;
      sample_i = 16'(value_i);
      sample_q = 16'(value_q);
      step_shift = 4'(shift);
      last_sample_cycle = cycle;
      samples++;
      @(negedge clk);
      sample_valid = 1'b0;
      if (samples % 2000 == 0) begin
        $display("PROGRESS %0d samples", samples);
      end
    end
    repeat (200) @(negedge clk);

    $display("DONE samples %0d splits %0d errors %0d", samples, splits, errors);
    if (errors == 0 && splits == samples) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 5.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
