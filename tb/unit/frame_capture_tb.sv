// Input path unit testbench

`timescale 1ps / 1ps

module frame_capture_tb;

  localparam int CORE_PERIOD = 12215;
  localparam int MAX_FRAMES  = 4096;

  int fe_period = 83960;
  int fe_skew   = 5000;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic [3:0]  fe_data = 4'h0;
  logic        fe_strobe = 1'b0;
  logic        rst_core_sync_n;
  logic        rst_fe_sync_n;
  logic [63:0] frame_data;
  logic        frame_toggle;
  logic        frame_error;
  logic        error_toggle;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        side_valid;
  logic [31:0] side_word;
  logic        fe_reset_seen;
  logic        frame_error_pulse;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(fe_skew);
    forever begin
      #(fe_period / 2) clk_fe = ~clk_fe;
    end
  end

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fe_sync_n)
  );

  fe_receiver u_fe_rx (
    .clk          (clk_fe),
    .rst_n        (rst_fe_sync_n),
    .fe_data      (fe_data),
    .fe_strobe    (fe_strobe),
    .frame_data   (frame_data),
    .frame_toggle (frame_toggle),
    .frame_error  (frame_error),
    .error_toggle (error_toggle)
  );

  frame_capture u_frame (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .frame_data        (frame_data),
    .frame_toggle      (frame_toggle),
    .fe_rst_n          (rst_fe_n),
    .fe_error_toggle   (error_toggle),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .side_valid        (side_valid),
    .side_word         (side_word),
    .fe_reset_seen     (fe_reset_seen),
    .frame_error_pulse (frame_error_pulse)
  );

  // Scoreboard
  logic [63:0] sent_data [MAX_FRAMES];
  longint      sent_time [MAX_FRAMES];
  bit          sent_excused [MAX_FRAMES];
  bit          sent_taken [MAX_FRAMES];
  int          sent_count = 0;
  int          taken_count = 0;
  int          error_pulses = 0;
  int          failures = 0;
  int          last_taken_index = -1;
  longint      last_sample_cycle = -1000;
  longint      core_cycle = 0;
  longint      core_reset_start = -1;
  longint      core_reset_end = -1;
  longint      fe_reset_start = -1;
  longint      seen_fall_cycle = -1;
  longint      fe_release_cycle = -1;
  string       test_name;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s at %0t ps: %s", test_name, $time, message);
  endtask

  // Record each frame that the receiver completes
  always @(posedge clk_fe) begin
    if (rst_fe_sync_n && u_fe_rx.frame_done) begin
      #1;
      sent_data[sent_count] = frame_data;
      sent_time[sent_count] = $time;
      sent_excused[sent_count] = 1'b0;
      sent_taken[sent_count] = 1'b0;
      sent_count++;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Note when the flag is released and when it falls
  logic running_before = 1'b1;
  logic seen_before = 1'b0;
  int   seen_falls = 0;

  always @(posedge clk_core) begin
    running_before <= u_frame.fe_running;
    seen_before    <= fe_reset_seen;
    if (u_frame.fe_running && !running_before) begin
      fe_release_cycle <= core_cycle;
    end
    if (!fe_reset_seen && seen_before) begin
      seen_fall_cycle <= core_cycle;
      seen_falls      <= seen_falls + 1;
    end
  end

  // Time the flag from each front-end reset
  // It must be high by the third core edge after rst_fe_n falls. A toggle flip
  // made by the reset can be taken from the fourth, so the edge between lets
  // either synchronizer resolve a cycle late.
  int flag_edges = -1;
  int flag_rise = -1;

  always @(negedge rst_fe_n) begin
    if (rst_core_sync_n && !fe_reset_seen) begin
      flag_edges = 0;
    end
  end

  always @(posedge clk_core) begin
    if (flag_edges >= 0) begin
      flag_edges++;
      #1;
      if (fe_reset_seen) begin
        flag_rise = flag_edges;
        flag_edges = -1;
      end else if (flag_edges == 3) begin
        fail("fe_reset_seen still low on the third core edge after rst_fe_n fell");
      end else if (flag_edges == 40) begin
        flag_edges = -1;
      end
    end
  end

  // Check every sample against the frames sent
  always @(posedge clk_core) begin
    if (sample_valid) begin
      logic [63:0] seen;
      int          match;
      seen = {sample_i, sample_q, side_word};
      match = -1;
      for (int index = 0; index < sent_count; index++) begin
        if (sent_data[index] == seen) begin
          match = index;
        end
      end
      if (!side_valid) begin
        fail("side_valid missing with sample_valid");
      end
      if (match < 0) begin
        fail($sformatf("sample %016h matches no frame", seen));
      end else if (sent_taken[match]) begin
        fail($sformatf("frame %0d taken twice", match));
      end else if (match <= last_taken_index) begin
        fail($sformatf("frame %0d taken after frame %0d", match, last_taken_index));
      end else begin
        sent_taken[match] = 1'b1;
        last_taken_index = match;
        if (core_reset_start >= 0 && sent_time[match] >= core_reset_start && sent_time[match] < core_reset_end) begin
          fail($sformatf("frame %0d completed during the core reset and was taken", match));
        end
        if ($time - sent_time[match] > 8 * CORE_PERIOD) begin
          fail($sformatf("frame %0d taken %0d ps after it completed", match, $time - sent_time[match]));
        end
      end
      if (core_cycle - last_sample_cycle < 108) begin
        fail($sformatf("samples %0d cycles apart", core_cycle - last_sample_cycle));
      end
      last_sample_cycle = core_cycle;
      if (fe_reset_seen) begin
        fail("frame taken while the front-end reset is seen");
      end
      taken_count++;
    end
    if (frame_error_pulse) begin
      error_pulses++;
    end
  end

  // Drive one beat per clk_fe edge, inside the input window
  task automatic beat(input logic [3:0] nibble, input logic strobe);
    @(posedge clk_fe);
    #(fe_skew);
    fe_data   = nibble;
    fe_strobe = strobe;
  endtask

  task automatic send_frame(input logic [63:0] word, input int beats = 16);
    for (int index = 0; index < beats; index++) begin
      beat(word[63 - 4 * index -: 4], index == 0);
    end
  endtask

  task automatic send_frames(input int count);
    for (int index = 0; index < count; index++) begin
      send_frame({$urandom, $urandom});
    end
  endtask

  task automatic idle_beats(input int count);
    for (int index = 0; index < count; index++) begin
      beat(4'($urandom), 1'b0);
    end
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    repeat (4) @(posedge clk_fe);
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    repeat (3) @(posedge clk_fe);
  endtask

  // Check that every frame outside the excused windows was taken
  task automatic check_all_taken();
    repeat (30) @(posedge clk_core);
    for (int index = 0; index < sent_count; index++) begin
      if (!sent_taken[index] && !sent_excused[index]) begin
        fail($sformatf("frame %0d completed at %0d ps was never taken", index, sent_time[index]));
      end
    end
  endtask

  // Tests
  task automatic test_framing();
    start_up();
    send_frames(40);
    idle_beats(2);
    check_all_taken();
    if (taken_count != 40) fail($sformatf("%0d of 40 frames taken", taken_count));
    // The idle beats after the last frame count once
    if (error_pulses != 1) fail($sformatf("%0d framing errors counted, 1 expected", error_pulses));
  endtask

  task automatic test_errors();
    start_up();
    send_frames(3);
    // Strobe again on beat 5: one error, the partial frame dropped
    send_frame({$urandom, $urandom}, 5);
    send_frames(3);
    // No strobe after beat 15: one error, beats ignored until the next strobe
    idle_beats(23);
    send_frames(3);
    // Strobe on the beat that should be beat 15
    send_frame({$urandom, $urandom}, 15);
    send_frames(2);
    // Strobe again on beat 8, where only the count's top bit is set
    send_frame({$urandom, $urandom}, 8);
    send_frames(2);
    // The idle beats at the end count once more
    idle_beats(3);
    check_all_taken();
    if (taken_count != 13) fail($sformatf("%0d of 13 frames taken", taken_count));
    if (error_pulses != 5) fail($sformatf("%0d framing errors counted, 5 expected", error_pulses));
  endtask

  task automatic test_crossing();
    start_up();
    for (int round = 0; round < 12; round++) begin
      fe_skew = 500 + (round * 2473) % 29000;
      send_frames(6);
    end
    idle_beats(2);
    check_all_taken();
    if (taken_count != 72) fail($sformatf("%0d of 72 frames taken", taken_count));
  endtask

  task automatic test_core_reset();
    int first_count;
    start_up();
    for (int round = 0; round < 8; round++) begin
      int lead;
      int count;
      lead  = round % 4;
      count = 5 + round;
      fork
        send_frames(count + 3);
        begin
          // Release so that frame count ends lead core cycles after the release
          longint release_time;
          wait (sent_count >= 1);
          first_count = sent_count;
          wait (sent_count == first_count + count - 3);
          release_time = sent_time[sent_count - 1] + 3 * 16 * fe_period - lead * CORE_PERIOD - CORE_PERIOD / 3;
          #(release_time - $time - (round % 2 ? 250 : 20) * CORE_PERIOD);
          rst_core_n = 1'b0;
          core_reset_start = $time;
          #(release_time - $time);
          rst_core_n = 1'b1;
          core_reset_end = $time;
          // Frames completing in the next two core cycles may go either way
          #(2 * CORE_PERIOD);
          wait (sent_count == first_count + count + 1);
          #(8 * CORE_PERIOD);
          for (int index = first_count; index < sent_count; index++) begin
            $display("round %0d: frame %0d completed %0d ps from the release, %s", round, index,
                     sent_time[index] - core_reset_end, sent_taken[index] ? "taken" : "not taken");
          end
          for (int index = 0; index < sent_count; index++) begin
            if (!sent_taken[index] && sent_time[index] >= core_reset_start - 8 * CORE_PERIOD) begin
              sent_excused[index] = 1'b1;
            end
          end
        end
      join
    end
    idle_beats(2);
    check_all_taken();
  endtask

  task automatic test_fe_reset();
    start_up();
    for (int round = 0; round < 6; round++) begin
      int lead;
      int falls;
      lead  = round;
      falls = seen_falls;
      flag_rise = -1;
      send_frames(2 + round % 2);
      // Reset in mid-frame or just after a frame completes
      fork
        send_frame({$urandom, $urandom}, 16);
        begin
          repeat (round < 3 ? 7 : 16) @(posedge clk_fe);
          #(fe_skew + lead * 1000);
          for (int index = 0; index < sent_count; index++) begin
            if (!sent_taken[index] && sent_time[index] >= $time - 8 * CORE_PERIOD) begin
              sent_excused[index] = 1'b1;
            end
          end
          rst_fe_n = 1'b0;
          fe_reset_start = $time;
          if (round == 5) begin
            #(3000);
          end else begin
            #(3 * fe_period);
          end
          rst_fe_n = 1'b1;
        end
      join
      // Check the flag and its stretch
      wait (seen_falls == falls + 1);
      @(posedge clk_core);
      if (seen_fall_cycle - fe_release_cycle < 16) begin
        fail($sformatf("fe_reset_seen fell %0d cycles after the release was seen", seen_fall_cycle - fe_release_cycle));
      end
      $display("round %0d: fe_reset_seen rose on core edge %0d after the reset, fell %0d cycles after the release was seen",
               round, flag_rise, seen_fall_cycle - fe_release_cycle);
      if (flag_rise < 0) begin
        fail("no rise of fe_reset_seen timed");
      end
      idle_beats(1);
    end
    send_frames(3);
    idle_beats(2);
    check_all_taken();
  endtask

  task automatic test_reset_values();
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    repeat (3) @(posedge clk_core);
    #1;
    if (sample_valid !== 1'b0 || side_valid !== 1'b0 || frame_error_pulse !== 1'b0) begin
      fail("valid outputs not low in reset");
    end
    if (fe_reset_seen !== 1'b0) begin
      fail("fe_reset_seen not low in the core reset");
    end
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    if (fe_reset_seen !== 1'b1) begin
      fail("front-end reset not seen after the core reset ends");
    end
    rst_fe_n = 1'b1;
    repeat (3) @(posedge clk_fe);
    send_frames(4);
    idle_beats(2);
    check_all_taken();
    if (taken_count != 4) fail($sformatf("%0d of 4 frames taken", taken_count));
  endtask

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("TEST FAIL %s (watchdog)", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "framing";
    end
    $display("running %s", test_name);
    case (test_name)
      "framing":      test_framing();
      "errors":       test_errors();
      "crossing":     test_crossing();
      "core_reset":   test_core_reset();
      "fe_reset":     test_fe_reset();
      "reset_values": test_reset_values();
      default:        fail("unknown test");
    endcase
    $display("%s: %0d frames sent, %0d taken, %0d framing errors", test_name, sent_count, taken_count, error_pulses);
    if (failures == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s (%0d failures)", test_name, failures);
    end
    $finish;
  end

endmodule
