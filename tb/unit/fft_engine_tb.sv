// FFT engine unit testbench

`timescale 1ns / 1ps

module fft_engine_tb;

  localparam int Points      = 512;
  localparam int ReadyCycles = 2573;
  localparam int BinLatency  = 3;
  localparam int Timeout     = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        load_valid = 1'b0;
  logic [8:0]  load_position = '0;
  logic [15:0] load_i = '0;
  logic [15:0] load_q = '0;
  logic        load_first = 1'b0;
  logic        load_last = 1'b0;
  logic        bins_ready;
  logic        bin_read = 1'b0;
  logic [8:0]  bin_index = '0;
  logic        bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  logic [31:0] window [Points];
  logic [31:0] expected [Points];
  string       vector_folder;
  string       names [$];
  int          cycle = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          request_index [$];
  int          request_cycle [$];
  int          last_cycle = 0;
  int          ready_cycle = 0;
  int          bins_checked = 0;
  logic        ready_before = 1'b0;

  logic        clk_engine;
  logic        clock_request;
  logic        reader_done = 1'b0;

  always #5 clk = ~clk;

  // Clock the engine only while it asks
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (1'b0),
    .gated_clk   (clk_engine)
  );

  fft_engine dut (
    .clk           (clk_engine),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clear         (clear),
    .load_valid    (load_valid),
    .load_position (load_position),
    .load_i        (load_i),
    .load_q        (load_q),
    .load_first    (load_first),
    .load_last     (load_last),
    .bins_ready    (bins_ready),
    .bin_read      (bin_read),
    .bin_index     (bin_index),
    .bin_valid     (bin_valid),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .lower_done      (1'b0),
    .reader_done     (reader_done),
    .source_held     (1'b0),
    .source_active   (),
    .source_done     (),
    .source_read     (),
    .source_position (),
    .source_data     (32'd0),
    .second          (),
    .bin_upper       (),
    .bins_lost       (),
    .clock_request   (clock_request)
  );

  // Check every returned bin against its request
  always @(posedge clk) begin
    int index;
    int requested;
    cycle = cycle + 1;
    if (bin_valid) begin
      if (request_index.size() == 0) begin
        errors++;
        $display("  error: bin_valid without a request in cycle %0d", cycle);
      end else begin
        index     = request_index.pop_front();
        requested = request_cycle.pop_front();
        bins_checked++;
        if (cycle - requested != BinLatency) begin
          errors++;
          $display("  error: bin %0d returned after %0d cycles", index, cycle - requested);
        end
        if ({bin_i, bin_q} !== expected[index]) begin
          errors++;
          if (errors <= 5) begin
            $display("  error: bin %0d is (%0d, %0d), expected (%0d, %0d)", index,
                     $signed(bin_i), $signed(bin_q),
                     $signed(expected[index][31:16]), $signed(expected[index][15:0]));
          end
        end
      end
    end
    if (bin_read && bins_ready && !load_valid) begin
      request_index.push_back(int'(bin_index));
      request_cycle.push_back(cycle);
    end
    if (load_valid && load_last) begin
      last_cycle = cycle;
    end
    if (bins_ready && !ready_before) begin
      ready_cycle = cycle;
    end
    ready_before = bins_ready;
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Load a window, optionally with a bin request in the load_first cycle
  task automatic load_window(input int gap_limit, input bit collide);
    int gap;
    for (int n = 0; n < Points; n++) begin
      load_valid    = 1'b1;
      load_position = 9'(n);
      load_i        = window[n][31:16];
      load_q        = window[n][15:0];
      load_first    = (n == 0);
      load_last     = (n == Points - 1);
      bin_read      = collide && (n == 0);
      bin_index     = 9'(n);
      tick();
      load_valid = 1'b0;
      load_first = 1'b0;
      load_last  = 1'b0;
      bin_read   = 1'b0;
      reader_done = 1'b0;
      if (n == 0 && bins_ready) begin
        errors++;
        $display("  error: bins_ready still high after load_first");
      end
      gap = $urandom_range(gap_limit);
      for (int step = 0; step < gap; step++) begin
        tick();

        // Check that a load keeps the clock for its own edge and the next only
        if (step == 0 && n > 0 && n < Points - 1 && clock_request) begin
          errors++;
          $display("  error: clock still asked for two edges after load %0d", n);
        end
      end
    end
  endtask

  // Wait for the transform, asking for bins all along to show they are ignored
  task automatic wait_ready(input bit probe);
    int waited = 0;
    while (!bins_ready && waited < Timeout) begin
      bin_read  = probe;
      bin_index = 9'($urandom_range(Points - 1));
      tick();
      waited++;
    end
    bin_read = 1'b0;
    tick();
    if (!bins_ready) begin
      errors++;
      $display("  error: no bins_ready within %0d cycles", Timeout);
    end else if (ready_cycle - last_cycle != ReadyCycles) begin
      errors++;
      $display("  error: bins_ready %0d cycles after load_last", ready_cycle - last_cycle);
    end
  endtask

  // Read bins in a random order
  task automatic read_bins(input int count, input int gap_limit);
    int order [Points];
    for (int k = 0; k < Points; k++) begin
      order[k] = k;
    end
    order.shuffle();
    for (int k = 0; k < count; k++) begin
      bin_read  = 1'b1;
      bin_index = 9'(order[k]);
      tick();
      bin_read = 1'b0;
      repeat ($urandom_range(gap_limit)) tick();
    end

    // Tell the engine that every bin is asked for, before the last returns
    reader_done = (count == Points);
    repeat (BinLatency + 2) tick();
    check_idle(reader_done);
  endtask

  // Check that an idle engine lets its clock stop
  task automatic check_idle(input bit idle);
    if (idle && clock_request) begin
      errors++;
      $display("  error: clock still asked for %0d cycles after the reader is done", BinLatency + 2);
    end
  endtask

  task automatic read_vectors(input string name);
    $readmemh({vector_folder, "/", name, ".in"}, window);
    $readmemh({vector_folder, "/", name, ".out"}, expected);
  endtask

  task automatic report(input string name);
    if (errors == 0 && request_index.size() == 0) begin
      passed++;
      if (bins_checked > 0) begin
        $display("%s: passed (%0d bins, ready %0d cycles after load_last)", name, bins_checked,
                 ready_cycle - last_cycle);
      end else begin
        $display("%s: passed", name);
      end
    end else begin
      failed++;
      $display("%s: FAILED (%0d errors)", name, errors);
    end
    errors       = 0;
    bins_checked = 0;
    request_index.delete();
    request_cycle.delete();
  endtask

  initial begin
    int    file;
    string name;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "give the vector folder with +vectors=");
    end
    file = $fopen({vector_folder, "/cases.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/cases.txt", vector_folder);
    end
    while ($fscanf(file, "%s", name) == 1) begin
      names.push_back(name);
    end
    $fclose(file);
    $display("%0d cases from %s", names.size(), vector_folder);

    // Release reset
    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // Stop a transform with clear and check that no bins come
    read_vectors(names[0]);
    load_window(0, 1'b0);
    repeat (1000) tick();
    clear = 1'b1;
    tick();
    clear = 1'b0;
    repeat (3000) tick();
    if (bins_ready) begin
      errors++;
      $display("  error: bins_ready after clear");
    end
    check_idle(1'b1);
    report("clear during transform");

    foreach (names[c]) begin
      read_vectors(names[c]);

      // Load case 3 over the partly read bins of case 2, with a request in the first cycle
      load_window(c % 2 == 0 ? 0 : 3, c == 3);
      wait_ready(c == 1);

      // Leave case 2 half read so that case 3 loads over it
      read_bins(c == 2 ? Points / 2 : Points, c % 2 == 0 ? 0 : 2);
      report(names[c]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
