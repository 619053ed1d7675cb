// Frame capture

module frame_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [63:0] frame_data,
  input  logic        frame_toggle,
  input  logic        fe_rst_n,
  input  logic        fe_error_toggle,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        side_valid,
  output logic [31:0] side_word,
  output logic        fe_reset_seen,
  output logic        frame_error_pulse
);

  localparam int HOLD_CYCLES    = 4;
  localparam int STRETCH_CYCLES = 16;

  logic        toggle_sync;
  logic        toggle_delay1;
  logic        toggle_delay2;
  logic        toggle_previous;
  logic        error_sync;
  logic        error_delay1;
  logic        error_delay2;
  logic        error_previous;
  logic [2:0]  hold_count;
  logic        fe_rst_core_n;
  logic        fe_running;
  logic [4:0]  stretch_count;
  logic        blocked;
  logic        take_frame;
  logic        take_error;
  logic        capture_clk;
  logic [63:0] frame_core;

  // Synchronize the toggles
  // These stages have no reset and keep following the front end while the
  // core is held, so no flip made during a core reset is seen after it.
  sync_2ff u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (frame_toggle),
    .q     (toggle_sync)
  );

  sync_2ff u_error_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fe_error_toggle),
    .q     (error_sync)
  );

  // Delay the toggles two stages beyond the reset flag
  always_ff @(posedge clk) begin
    toggle_delay1   <= toggle_sync;
    toggle_delay2   <= toggle_delay1;
    toggle_previous <= toggle_delay2;
    error_delay1    <= error_sync;
    error_delay2    <= error_delay1;
    error_previous  <= error_delay2;
  end

  // Mask flips still in flight when the core reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'(HOLD_CYCLES);
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  // Catch a front-end reset of any length
  reset_sync u_fe_reset_catch (
    .clk       (clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_core_n)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fe_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fe_rst_core_n),
    .q     (fe_running)
  );

  // Stretch the flag past the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch_count <= 5'd0;
    end else if (!fe_running) begin
      stretch_count <= 5'(STRETCH_CYCLES);
    end else if (stretch_count != 5'd0) begin
      stretch_count <= stretch_count - 5'd1;
    end
  end

  assign fe_reset_seen = stretch_count != 5'd0;

  // Detect new frames and errors
  assign blocked    = (hold_count != 3'd0) | fe_reset_seen;
  assign take_frame = (toggle_delay2 ^ toggle_previous) & ~blocked;
  assign take_error = (error_delay2 ^ error_previous) & ~blocked;

  // Capture the holding register
  // The front end loads it at least a frame before the next flip, so it is
  // stable whenever the flip has passed the synchronizer.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take_frame),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    frame_core <= frame_data;
  end

  assign sample_i  = frame_core[63:48];
  assign sample_q  = frame_core[47:32];
  assign side_word = frame_core[31:0];

  // Pulse the valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid      <= 1'b0;
      frame_error_pulse <= 1'b0;
    end else begin
      sample_valid      <= take_frame;
      frame_error_pulse <= take_error;
    end
  end

  assign side_valid = sample_valid;

endmodule
