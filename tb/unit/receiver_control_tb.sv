// Receiver control unit testbench

`timescale 1ps / 1ps

module receiver_control_tb;

  localparam int CORE_PERIOD = 12215;
  localparam int FORCED_DRAIN = 128;
  localparam int GRACEFUL_DRAIN = 8192;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       enable = 1'b1;
  logic       sample_valid = 1'b0;
  logic       symbol_end = 1'b0;
  logic       acquired = 1'b0;
  logic       fe_reset_seen = 1'b0;
  logic [1:0] state;
  logic       decode;
  logic       restart;
  logic       clear_gated;
  logic       gate_canceller;
  logic [1:0] gate_fft;
  logic       gate_channel;
  bit         samples_on = 1'b0;
  bit         extra_sample = 1'b0;
  int         failures = 0;
  int         restarts = 0;
  longint     cycle = 0;
  longint     decode_fall = -1;
  longint     clear_first = -1;
  longint     clear_last = -1;
  longint     gate_fall = -1;
  longint     frame_last = -1;
  longint     restart_delay = -1;
  string      test_name;

  always #(CORE_PERIOD / 2) clk = ~clk;

  receiver_control u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .sample_valid   (sample_valid),
    .symbol_end     (symbol_end),
    .acquired       (acquired),
    .fe_reset_seen  (fe_reset_seen),
    .state          (state),
    .decode         (decode),
    .restart        (restart),
    .clear_gated    (clear_gated),
    .gate_canceller (gate_canceller),
    .gate_fft       (gate_fft),
    .gate_channel   (gate_channel)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s at cycle %0d: %s", test_name, cycle, message);
  endtask

  // Frames every 110 cycles while enabled
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #1;
    sample_valid = extra_sample || (samples_on && (cycle % 110 == 0));
  end

  // Record the close-down edges
  logic decode_before = 1'b0;
  logic clear_before = 1'b0;
  logic gate_before = 1'b0;

  always @(posedge clk) begin
    decode_before <= decode;
    clear_before  <= clear_gated;
    gate_before   <= gate_canceller;
    if (!decode && decode_before) decode_fall <= cycle;
    if (clear_gated && !clear_before) clear_first <= cycle;
    if (!clear_gated && clear_before) clear_last <= cycle - 1;
    if (!gate_canceller && gate_before) gate_fall <= cycle;
    if (sample_valid) frame_last <= cycle;
    if (restart) begin
      restarts++;
      restart_delay <= cycle - frame_last;
    end
    if (rst_n && (gate_fft !== {2{gate_canceller}} || gate_channel !== gate_canceller)) begin
      fail("gate enables differ");
    end
    if (decode && !gate_canceller) fail("decode without the gates");
    if (clear_gated && !gate_canceller) fail("clear_gated with the gates closed");
  end

  task automatic pulse_symbol_end(input logic acquire);
    @(posedge clk);
    #1;
    acquired   = acquire;
    symbol_end = 1'b1;
    @(posedge clk);
    #1;
    symbol_end = 1'b0;
  endtask

  task automatic expect_state(input logic [1:0] want, input string where);
    if (state !== want) fail($sformatf("state %0d %s, expected %0d", state, where, want));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (state !== 2'd0 || decode !== 1'b0 || gate_canceller !== 1'b0 || clear_gated !== 1'b0 || restart !== 1'b0) begin
      fail("outputs not at reset values");
    end
    #1;
    rst_n = 1'b1;
    samples_on = 1'b1;
    repeat (3) @(posedge clk);
    expect_state(2'd1, "after reset");
  endtask

  task automatic enter_decode();
    pulse_symbol_end(1'b1);
    expect_state(2'd2, "after an acquired symbol end");
    if (!decode || !gate_canceller) fail("decode and gates not up in the cycle after the symbol end");
  endtask

  // Check the close-down timing after decode falls
  task automatic check_close_down(input int drain);
    repeat (4) @(posedge clk);
    while (gate_fall <= decode_fall && cycle < decode_fall + drain + 100) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (clear_first - decode_fall != drain) begin
      fail($sformatf("clear_gated rose %0d cycles after decode fell, expected %0d", clear_first - decode_fall, drain));
    end
    if (clear_last - clear_first != 3) fail($sformatf("clear_gated lasted %0d cycles", clear_last - clear_first + 1));
    if (gate_fall != clear_last + 1) fail($sformatf("gates fell %0d cycles after clear_gated ended", gate_fall - clear_last));
    $display("%s: decode fell at %0d, clear %0d to %0d, gates off at %0d, %0d restarts", test_name,
             decode_fall, clear_first, clear_last, gate_fall, restarts);
  endtask

  task automatic pulse_fe_reset(input int cycles);
    #1;
    fe_reset_seen = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    fe_reset_seen = 1'b0;
  endtask

  task automatic test_states();
    start_up();
    pulse_symbol_end(1'b0);
    expect_state(2'd1, "after a symbol end without acquisition");
    enter_decode();
    repeat (1000) @(posedge clk);
    pulse_symbol_end(1'b1);
    expect_state(2'd2, "after a symbol end in lock");
    pulse_symbol_end(1'b0);
    expect_state(2'd1, "after losing acquisition");
    if (decode) fail("decode still high");
    check_close_down(GRACEFUL_DRAIN);
    if (restarts != 0) fail("restart without a timeout or front-end reset");
  endtask

  task automatic test_timeout();
    longint stop;
    start_up();
    enter_decode();
    repeat (500) @(posedge clk);
    // Stop the frames, as the tuner does when it stops clk_fe
    wait (sample_valid);
    stop = cycle;
    @(posedge clk);
    samples_on = 1'b0;
    wait (state == 2'd1);
    if (cycle - stop < 440 || cycle - stop > 442) fail($sformatf("left decode %0d cycles after the last frame", cycle - stop));
    check_close_down(FORCED_DRAIN);
    if (restarts != 1) fail($sformatf("%0d restarts, 1 expected", restarts));
    // Frames 440 cycles apart, 439 empty cycles between, keep decode
    samples_on = 1'b1;
    enter_decode();
    wait (sample_valid);
    samples_on = 1'b0;
    for (int gap = 0; gap < 3; gap++) begin
      repeat (439) @(posedge clk);
      extra_sample = 1'b1;
      @(posedge clk);
      extra_sample = 1'b0;
      #1;
      if (!sample_valid) fail("bench frame missing");
    end
    repeat (20) @(posedge clk);
    expect_state(2'd2, "with frames 440 cycles apart");
  endtask

  task automatic test_fe_reset();
    start_up();
    enter_decode();
    repeat (300) @(posedge clk);
    #1;
    fe_reset_seen = 1'b1;
    repeat (3) @(posedge clk);
    expect_state(2'd1, "after the front-end reset");
    if (restarts != 1) fail($sformatf("%0d restarts, 1 expected", restarts));
    // No decode while the flag is up
    pulse_symbol_end(1'b1);
    expect_state(2'd1, "at a symbol end with the flag up");
    check_close_down(FORCED_DRAIN);
    #1;
    fe_reset_seen = 1'b0;
    enter_decode();
  endtask

  task automatic test_disable();
    start_up();
    enter_decode();
    #1;
    enable = 1'b0;
    repeat (50) @(posedge clk);
    expect_state(2'd2, "before the symbol end");
    pulse_symbol_end(1'b1);
    expect_state(2'd0, "after a symbol end with enable low");
    check_close_down(GRACEFUL_DRAIN);
    enable = 1'b1;
    repeat (2) @(posedge clk);
    expect_state(2'd1, "after enable returns");
  endtask

  task automatic test_finish();
    start_up();
    enter_decode();
    repeat (500) @(posedge clk);
    pulse_symbol_end(1'b0);
    expect_state(2'd1, "after losing acquisition");
    // Neither a front-end reset nor an acquired symbol end may cut the close-down short
    repeat (2000) @(posedge clk);
    pulse_fe_reset(20);
    repeat (2000) @(posedge clk);
    pulse_symbol_end(1'b1);
    expect_state(2'd1, "at an acquired symbol end during the close-down");
    if (clear_first >= 0) fail("clear_gated before the close-down ended");
    check_close_down(GRACEFUL_DRAIN);
    if (restarts != 1) fail($sformatf("%0d restarts, 1 expected from the front-end reset", restarts));
    enter_decode();
  endtask

  task automatic test_search_reset();
    // A front-end reset that ends before the first frame restarts nothing
    rst_n = 1'b0;
    fe_reset_seen = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    #1;
    fe_reset_seen = 1'b0;
    repeat (20) @(posedge clk);
    if (restarts != 0) fail($sformatf("%0d restarts before the first frame", restarts));
    samples_on = 1'b1;
    pulse_symbol_end(1'b0);
    repeat (200) @(posedge clk);
    // A long front-end reset in search restarts the correlator once
    pulse_fe_reset(300);
    repeat (50) @(posedge clk);
    expect_state(2'd1, "after a front-end reset in search");
    if (restarts != 1) fail($sformatf("%0d restarts in search, 1 expected", restarts));
    // A second reset before the next frame restarts nothing
    wait (sample_valid);
    repeat (2) @(posedge clk);
    pulse_fe_reset(20);
    repeat (5) @(posedge clk);
    pulse_fe_reset(20);
    repeat (20) @(posedge clk);
    if (restarts != 2) fail($sformatf("%0d restarts after two resets without a frame between, 2 expected", restarts));
    // And once in idle
    #1;
    enable = 1'b0;
    pulse_symbol_end(1'b0);
    expect_state(2'd0, "after a symbol end with enable low");
    repeat (200) @(posedge clk);
    pulse_fe_reset(20);
    repeat (20) @(posedge clk);
    if (restarts != 3) fail($sformatf("%0d restarts after a reset in idle, 3 expected", restarts));
    $display("%s: %0d restarts", test_name, restarts);
    #1;
    enable = 1'b1;
    repeat (2) @(posedge clk);
    enter_decode();
  endtask

  // Send one frame, sampled at the next edge
  task automatic one_frame();
    extra_sample = 1'b1;
    @(posedge clk);
    extra_sample = 1'b0;
  endtask

  // Send two frames with empty cycles between
  task automatic frames_apart(input int empty);
    one_frame();
    repeat (empty) @(posedge clk);
    one_frame();
  endtask

  // Start the frames again and decode for a while
  task automatic resume_decode();
    samples_on = 1'b1;
    repeat (300) @(posedge clk);
    enter_decode();
    repeat (300) @(posedge clk);
  endtask

  // Check the restarts since a section began
  task automatic expect_restarts(input int base, input int want, input string where);
    if (restarts - base != want) fail($sformatf("%0d restarts %s, %0d expected", restarts - base, where, want));
  endtask

  // Frame gaps outside decode, and in decode as a reference
  task automatic test_search_gap();
    int base;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2000) @(posedge clk);
    expect_restarts(0, 0, "before the first frame");

    // Frames 440 cycles apart keep the acquisition, 441 apart restart it
    base = restarts;
    frames_apart(439);
    repeat (10) @(posedge clk);
    expect_restarts(base, 0, "after 439 empty cycles");
    repeat (430) @(posedge clk);
    one_frame();
    repeat (10) @(posedge clk);
    expect_restarts(base, 1, "after 440 empty cycles");
    if (restart_delay != 441) fail($sformatf("restart %0d cycles after the last frame, 441 expected", restart_delay));
    expect_state(2'd1, "after a gap in search");

    // A long stop restarts once, also with a front-end reset inside it
    base = restarts;
    repeat (5000) @(posedge clk);
    one_frame();
    repeat (10) @(posedge clk);
    expect_restarts(base, 1, "after a stop of 5,000 cycles");
    base = restarts;
    repeat (3000) @(posedge clk);
    pulse_fe_reset(20);
    repeat (2000) @(posedge clk);
    one_frame();
    repeat (10) @(posedge clk);
    expect_restarts(base, 1, "after a stop of 5,000 cycles with a front-end reset");

    // After a front-end reset only its own pulse, until a frame is taken
    base = restarts;
    pulse_fe_reset(20);
    repeat (2000) @(posedge clk);
    expect_restarts(base, 1, "after a front-end reset and 2,000 cycles without a frame");

    // Decode keeps its timeout, and its gap restarts once
    resume_decode();
    base = restarts;
    samples_on = 1'b0;
    frames_apart(439);
    repeat (430) @(posedge clk);
    expect_state(2'd2, "after 439 empty cycles in decode");
    expect_restarts(base, 0, "after 439 empty cycles in decode");
    repeat (20) @(posedge clk);
    expect_state(2'd1, "after 440 empty cycles in decode");
    if (restart_delay != 441) fail($sformatf("timeout restart %0d cycles after the last frame", restart_delay));
    if (decode_fall - frame_last != 441) fail($sformatf("decode fell %0d cycles after the last frame", decode_fall - frame_last));
    check_close_down(FORCED_DRAIN);
    repeat (2000) @(posedge clk);
    expect_restarts(base, 1, "after the frame timeout and 2,000 more empty cycles");

    // A gap inside the close-down restarts and leaves its timing alone
    resume_decode();
    base = restarts;
    pulse_symbol_end(1'b0);
    expect_state(2'd1, "after losing acquisition");
    repeat (1000) @(posedge clk);
    samples_on = 1'b0;
    repeat (3000) @(posedge clk);
    samples_on = 1'b1;
    expect_restarts(base, 1, "after a gap in the close-down");
    if (clear_first > decode_fall) fail("close-down ended before the gap");
    check_close_down(GRACEFUL_DRAIN);

    // And in idle
    #1;
    enable = 1'b0;
    pulse_symbol_end(1'b0);
    expect_state(2'd0, "after a symbol end with enable low");
    repeat (200) @(posedge clk);
    base = restarts;
    samples_on = 1'b0;
    repeat (1000) @(posedge clk);
    samples_on = 1'b1;
    repeat (200) @(posedge clk);
    expect_restarts(base, 1, "after a gap in idle");
    expect_state(2'd0, "after a gap in idle");
    $display("%s: %0d restarts, the last %0d cycles after its gap began", test_name, restarts, restart_delay);
  endtask

  // Stop a run that hangs
  initial begin
    #(1_000_000_000);
    fail("watchdog");
    $display("TEST FAIL %s (watchdog)", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "states";
    end
    $display("running %s", test_name);
    case (test_name)
      "states":   test_states();
      "timeout":  test_timeout();
      "fe_reset": test_fe_reset();
      "disable":  test_disable();
      "finish":   test_finish();
      "search_reset": test_search_reset();
      "search_gap": test_search_gap();
      default:    fail("unknown test");
    endcase
    if (failures == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s (%0d failures)", test_name, failures);
    end
    $finish;
  end

endmodule
