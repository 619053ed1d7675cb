// FFT engine unit testbench

`timescale 1ns / 1ps

module fft_engine_tb #(
  parameter bit SHARED = 1'b0
);

  localparam int Points      = 512;
  localparam int ReadyCycles = 2573;
  localparam int BinLatency  = 3;
  localparam int Timeout     = 4000;
  localparam int LowerBins   = 191;
  localparam int SecondCycles = 2573;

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
  bit          request_upper [$];
  int          request_cycle [$];
  int          last_cycle = 0;
  int          ready_cycle = 0;
  int          bins_checked = 0;
  logic        ready_before = 1'b0;

  logic        clk_engine;
  logic        clock_request;
  logic        reader_done = 1'b0;

  // Shared engine: the upper window waits in a buffer as in the upper splitter
  logic [31:0] upper_window [Points];
  logic [31:0] upper_expected [Points];
  logic        lower_done = 1'b0;
  logic        upper_done = 1'b0;
  logic        source_held = 1'b0;
  logic        source_active;
  logic        source_done;
  logic        source_read;
  logic [8:0]  source_position;
  logic [31:0] source_data;
  logic        second;
  logic        bin_upper;
  logic        bins_lost;
  logic        reading_upper = 1'b0;
  logic        buffer_select = 1'b0;
  logic [8:0]  buffer_address = '0;
  logic [31:0] buffer_data = '0;
  int          done_cycle = 0;
  int          source_reads = 0;
  int          active_cycles = 0;
  int          done_pulses = 0;

  always #5 clk = ~clk;

  // Clock the engine only while it asks
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_request),
    .test_enable (1'b0),
    .gated_clk   (clk_engine)
  );

  fft_engine #(
    .SHARED (SHARED)
  ) dut (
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
    .lower_done      (lower_done),
    .reader_done     (SHARED ? (second ? upper_done : lower_done) : reader_done),
    .source_held     (source_held),
    .source_active   (source_active),
    .source_done     (source_done),
    .source_read     (source_read),
    .source_position (source_position),
    .source_data     (source_data),
    .second          (second),
    .bin_upper       (bin_upper),
    .bins_lost       (bins_lost),
    .clock_request   (clock_request)
  );

  // Hold the upper window in a buffer that the engine reads through port 1
  sram_512x32 #(
    .READ_PORT (1'b1)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .select        (buffer_select),
    .write         (buffer_select),
    .address       (buffer_address),
    .write_data    (buffer_data),
    .read_data     (),
    .read1_select  (source_read),
    .read1_address (source_position),
    .read1_data    (source_data)
  );

  // Check every returned bin against its request
  always @(posedge clk) begin
    int index;
    int requested;
    bit upper;
    cycle = cycle + 1;
    if (bin_valid) begin
      if (request_index.size() == 0) begin
        errors++;
        $display("  error: bin_valid without a request in cycle %0d", cycle);
      end else begin
        index     = request_index.pop_front();
        requested = request_cycle.pop_front();
        upper     = request_upper.pop_front();
        bins_checked++;
        if (cycle - requested != BinLatency) begin
          errors++;
          $display("  error: bin %0d returned after %0d cycles", index, cycle - requested);
        end
        if ({bin_i, bin_q} !== (upper ? upper_expected[index] : expected[index])) begin
          errors++;
          if (errors <= 5) begin
            $display("  error: %s bin %0d is (%0d, %0d), expected (%0d, %0d)", upper ? "upper" : "lower",
                     index, $signed(bin_i), $signed(bin_q),
                     $signed(upper ? upper_expected[index][31:16] : expected[index][31:16]),
                     $signed(upper ? upper_expected[index][15:0] : expected[index][15:0]));
          end
        end
        if (SHARED && bin_upper !== upper) begin
          errors++;
          $display("  error: bin %0d returned with bin_upper %b, asked for as a %s bin", index, bin_upper,
                   upper ? "upper" : "lower");
        end
      end
    end
    if (bin_read && bins_ready && !load_valid) begin
      request_index.push_back(int'(bin_index));
      request_upper.push_back(reading_upper);
      request_cycle.push_back(cycle);
    end
    if (load_valid && load_last) begin
      last_cycle = cycle;
    end
    if (bins_ready && !ready_before) begin
      ready_cycle = cycle;
    end
    ready_before = bins_ready;

    // Count the source reads of the second transform
    if (source_read) begin
      source_reads++;
    end
    if (source_active) begin
      active_cycles++;
    end
    if (source_done) begin
      done_pulses++;
    end
    if (source_read && !source_active) begin
      errors++;
      $display("  error: source read in cycle %0d outside source_active", cycle);
    end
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

      // The channel units keep their done flags until a new window starts
      if (n == 0) begin
        lower_done = 1'b0;
        upper_done = 1'b0;
      end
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
    // The shared engine hears it through lower_done or upper_done, which the
    // channel units raise with their last reads still in flight.
    reader_done = (count == Points);
    if (SHARED) begin
      lower_done = lower_done || !reading_upper;
      upper_done = upper_done || reading_upper;
    end
    done_cycle = cycle;
    repeat (BinLatency + 2) tick();
    check_idle(SHARED ? reading_upper : reader_done);
  endtask

  // Check that an idle engine lets its clock stop
  task automatic check_idle(input bit idle);
    if (idle && clock_request) begin
      errors++;
      $display("  error: clock still asked for %0d cycles after the reader is done", BinLatency + 2);
    end
  endtask

  // Write the upper window into the buffer while the engine is idle
  task automatic fill_buffer();
    for (int n = 0; n < Points; n++) begin
      buffer_select  = 1'b1;
      buffer_address = 9'(n);
      buffer_data    = upper_window[n];
      tick();
    end
    buffer_select = 1'b0;
    tick();
  endtask

  // Lower transform, its bins, then the upper transform from the buffer and its bins
  task automatic shared_case(input string name, input int gap_limit);
    int waited;

    fill_buffer();
    load_window(gap_limit, 1'b0);
    source_held = 1'b1;
    wait_ready(1'b0);
    if (second || source_active) begin
      errors++;
      $display("  error: second transform marked before the lower bins are read");
    end

    // The lower channel unit reads its active bins only, which the engine's
    // assertion counts, and its done flag starts the upper transform
    source_reads  = 0;
    active_cycles = 0;
    done_pulses   = 0;
    read_bins(LowerBins, gap_limit);
    reading_upper = 1'b1;
    while (!(bins_ready && second) && cycle - done_cycle < Timeout) begin
      tick();
    end
    waited = cycle - done_cycle;
    if (!(bins_ready && second)) begin
      errors++;
      $display("  error: no upper bins within %0d cycles of lower_done", Timeout);
    end else if (waited != SecondCycles) begin
      errors++;
      $display("  error: upper bins ready %0d cycles after lower_done", waited);
    end
    $display("  upper bins ready %0d cycles after lower_done, %0d source reads in %0d source_active cycles",
             waited, source_reads, active_cycles);
    if (source_reads != Points || done_pulses != 1) begin
      errors++;
      $display("  error: %0d source reads and %0d source_done pulses, expected %0d and 1", source_reads,
               done_pulses, Points);
    end
    source_held = 1'b0;
    read_bins(Points, gap_limit);
    reading_upper = 1'b0;
    report(name);
  endtask

  // The buffer gives the window up before the lower bins are read: the upper bins are lost
  task automatic lost_case(input string name);
    fill_buffer();
    load_window(0, 1'b0);
    source_held = 1'b1;
    wait_ready(1'b0);
    source_held = 1'b0;
    read_bins(LowerBins, 0);
    lower_done = 1'b1;
    repeat (20) tick();
    if (!bins_lost || bins_ready || second || source_reads != 0) begin
      errors++;
      $display("  error: bins_lost %b, bins_ready %b, second %b, %0d source reads after the window was given up",
               bins_lost, bins_ready, second, source_reads);
    end
    check_idle(1'b1);
    lower_done = 1'b0;

    // The next load clears the loss
    load_window(0, 1'b0);
    if (bins_lost) begin
      errors++;
      $display("  error: bins_lost still high after the next load");
    end
    report(name);
  endtask

  task automatic read_vectors(input string name);
    $readmemh({vector_folder, "/", name, ".in"}, window);
    $readmemh({vector_folder, "/", name, ".out"}, expected);
  endtask

  task automatic report(input string name);
    if (errors == 0 && request_index.size() == 0) begin
      passed++;
      if (bins_checked > 0 && ready_cycle > last_cycle) begin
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
    request_upper.delete();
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

    // With one engine for both sidebands, pair each case with the next as the upper window
    if (SHARED) begin
      foreach (names[c]) begin
        $readmemh({vector_folder, "/", names[(c + 1) % names.size()], ".in"}, upper_window);
        $readmemh({vector_folder, "/", names[(c + 1) % names.size()], ".out"}, upper_expected);
        read_vectors(names[c]);
        shared_case({names[c], " then ", names[(c + 1) % names.size()]}, c % 2 == 0 ? 0 : 3);
      end
      read_vectors(names[0]);
      source_reads = 0;
      lost_case("upper window given up");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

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
