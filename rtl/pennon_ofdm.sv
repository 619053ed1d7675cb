// Pennon-OFDM top level

module pennon_ofdm #(
  // The one-engine derivative sets the default through PENNON_FFT_ENGINES,
  // so that synthesis, the netlists and the bench all see the same count.
`ifdef PENNON_FFT_ENGINES
  parameter int FFT_ENGINES = `PENNON_FFT_ENGINES
`else
  parameter int FFT_ENGINES = 2
`endif
) (
  input  logic        clk_core,
  input  logic        clk_dec,
  input  logic        clk_fe,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_dec_n,
  input  logic        rst_fe_n,
  input  logic [3:0]  fe_data,
  input  logic        fe_strobe,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  input  logic        dec_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        clk_core_free;
  logic        clk_canceller;
  logic        clk_fft0;
  logic        clk_fft1;
  logic        clk_channel;
  logic        clk_dec_root;
  logic        clk_fe_root;
  logic        rst_core_sync_n;
  logic        rst_fe_sync_n;

  // Control
  logic [1:0]  state;
  logic        decode;
  logic        restart;
  logic        clear_gated;
  logic        gate_canceller;
  logic [1:0]  gate_fft;
  logic        gate_channel;
  logic [1:0]  request_fft;

  // Front end and frames
  logic [63:0] frame_data;
  logic        frame_toggle;
  logic        frame_error;
  logic        fe_error_toggle;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        side_valid;
  logic [31:0] side_word;
  logic        fe_reset_seen;
  logic        frame_error_pulse;

  // Configuration and status
  logic        enable;
  logic [10:0] shift_lower;
  logic [10:0] shift_upper;
  logic [2:0]  acq_average_log2;
  logic [2:0]  track_average_log2;
  logic [7:0]  acq_threshold;
  logic [3:0]  window_advance;
  logic [3:0]  canceller_step;
  logic [3:0]  track_shift;
  logic [3:0]  freq_shift;
  logic [3:0]  soft_scale;
  logic        status_request;
  logic [5:0]  status_address;
  logic [23:0] status_value;
  logic        truncated_pulse;

  // Sample path
  logic        cancel_valid;
  logic [15:0] cancel_i;
  logic [15:0] cancel_q;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;
  logic        split_valid;
  logic [15:0] split_i;
  logic [15:0] split_q;
  logic        narrow_valid_lower;
  logic        narrow_valid_upper;
  logic [15:0] narrow_i [2];
  logic [15:0] narrow_q [2];
  logic [15:0] narrow_old_i [2];
  logic [15:0] narrow_old_q [2];
  logic [10:0] narrow_phase [2];

  // Symbol timing
  logic        window_write;
  logic [8:0]  window_position;
  logic        window_first;
  logic        window_last;
  logic        symbol_end;
  logic        acquired;
  logic [10:0] window_phase_lower;
  logic [10:0] window_phase_upper;
  logic [8:0]  window_slip;
  logic [8:0]  channel_slip;
  logic [15:0] window_symbol;
  logic [9:0]  peak_position;
  logic [7:0]  drops;
  logic [7:0]  repeats;
  logic [15:0] symbol_number;

  // FFT and channel
  logic        bins_ready [2];
  logic        bin_read [2];
  logic [8:0]  bin_index [2];
  logic        bin_valid [2];
  logic [15:0] bin_i [2];
  logic [15:0] bin_q [2];
  logic [23:0] fine_step_lower;
  logic [23:0] fine_step_upper;
  logic        engine_ready [FFT_ENGINES];
  logic        engine_read [FFT_ENGINES];
  logic [8:0]  engine_index [FFT_ENGINES];
  logic        engine_valid [FFT_ENGINES];
  logic [15:0] engine_i [FFT_ENGINES];
  logic [15:0] engine_q [FFT_ENGINES];
  logic        engine_second [FFT_ENGINES];
  logic        engine_upper [FFT_ENGINES];
  logic        engine_active [FFT_ENGINES];
  logic        engine_done [FFT_ENGINES];
  logic        engine_source_read [FFT_ENGINES];
  logic [8:0]  engine_position [FFT_ENGINES];
  logic        engine_lost [FFT_ENGINES];
  logic        engine_request [FFT_ENGINES];
  logic        upper_lost;
  logic        lower_done;
  logic        upper_done;

  // One engine: the upper window waits in the upper splitter's buffer
  logic        source_active;
  logic        source_done;
  logic        source_read;
  logic [8:0]  source_position;
  logic [31:0] source_data;
  logic        source_held;
  logic [31:0] lower_source_data;
  logic        lower_held;

  // Decisions
  logic        lower_valid;
  logic [31:0] lower_data;
  logic        lower_last;
  logic        lower_abort;
  logic        lower_ready;
  logic        upper_valid;
  logic [31:0] upper_data;
  logic        upper_last;
  logic        upper_abort;
  logic        upper_ready;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  clock_reset u_clk_rst (
    .clk_core        (clk_core),
    .clk_dec         (clk_dec),
    .clk_fe          (clk_fe),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_fe_n        (rst_fe_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .gate_canceller  (gate_canceller),
    .gate_fft        (gate_fft),
    .gate_channel    (gate_channel),
    .request_fft     (request_fft),
    .clk_core_free   (clk_core_free),
    .clk_canceller   (clk_canceller),
    .clk_fft0        (clk_fft0),
    .clk_fft1        (clk_fft1),
    .clk_channel     (clk_channel),
    .clk_dec_root    (clk_dec_root),
    .clk_fe_root     (clk_fe_root),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_fe_sync_n   (rst_fe_sync_n)
  );

  fe_receiver u_fe_rx (
    .clk          (clk_fe_root),
    .rst_n        (rst_fe_sync_n),
    .fe_data      (fe_data),
    .fe_strobe    (fe_strobe),
    .frame_data   (frame_data),
    .frame_toggle (frame_toggle),
    .frame_error  (frame_error),
    .error_toggle (fe_error_toggle)
  );

  frame_capture u_frame (
    .clk               (clk_core_free),
    .rst_n             (rst_core_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .frame_data        (frame_data),
    .frame_toggle      (frame_toggle),
    .fe_rst_n          (rst_fe_n),
    .fe_error_toggle   (fe_error_toggle),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .side_valid        (side_valid),
    .side_word         (side_word),
    .fe_reset_seen     (fe_reset_seen),
    .frame_error_pulse (frame_error_pulse)
  );

  config_regs u_config (
    .clk                (clk_core_free),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .side_valid         (side_valid),
    .side_word          (side_word),
    .state              (state),
    .symbol_number      (symbol_number),
    .frame_error_pulse  (frame_error_pulse),
    .drops              (drops),
    .repeats            (repeats),
    .fine_step_lower    (fine_step_lower),
    .fine_step_upper    (fine_step_upper),
    .truncated_pulse    (truncated_pulse),
    .peak_position      (peak_position),
    .enable             (enable),
    .shift_lower        (shift_lower),
    .shift_upper        (shift_upper),
    .acq_average_log2   (acq_average_log2),
    .track_average_log2 (track_average_log2),
    .acq_threshold      (acq_threshold),
    .window_advance     (window_advance),
    .canceller_step     (canceller_step),
    .track_shift        (track_shift),
    .freq_shift         (freq_shift),
    .soft_scale         (soft_scale),
    .status_request     (status_request),
    .status_address     (status_address),
    .status_value       (status_value)
  );

  host_canceller u_canceller (
    .clk          (clk_canceller),
    .rst_n        (rst_core_sync_n),
    .clear        (clear_gated),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .delayed_i    (delayed_i),
    .delayed_q    (delayed_q),
    .step_shift   (canceller_step),
    .cancel_valid (cancel_valid),
    .cancel_i     (cancel_i),
    .cancel_q     (cancel_q)
  );

  sample_select u_select (
    .clk          (clk_core_free),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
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

  sideband_splitter #(
    .UPPER (0)
  ) u_split_lower (
    .clk          (clk_core_free),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .split_valid  (split_valid),
    .split_i      (split_i),
    .split_q      (split_q),
    .shift        (shift_lower),
    .fine_step    (fine_step_lower),
    .window_first (window_first),
    .narrow_valid (narrow_valid_lower),
    .narrow_i     (narrow_i[0]),
    .narrow_q     (narrow_q[0]),
    .narrow_old_i (narrow_old_i[0]),
    .narrow_old_q (narrow_old_q[0]),
    .narrow_phase (narrow_phase[0]),
    .hold_start      (1'b0),
    .source_active   (1'b0),
    .source_done     (1'b0),
    .source_read     (1'b0),
    .source_position (9'd0),
    .source_data     (lower_source_data),
    .held            (lower_held)
  );

  sideband_splitter #(
    .UPPER (1),
    .HOLD  (FFT_ENGINES == 1)
  ) u_split_upper (
    .clk          (clk_core_free),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .split_valid  (split_valid),
    .split_i      (split_i),
    .split_q      (split_q),
    .shift        (shift_upper),
    .fine_step    (fine_step_upper),
    .window_first (window_first),
    .narrow_valid (narrow_valid_upper),
    .narrow_i     (narrow_i[1]),
    .narrow_q     (narrow_q[1]),
    .narrow_old_i (narrow_old_i[1]),
    .narrow_old_q (narrow_old_q[1]),
    .narrow_phase (narrow_phase[1]),
    .hold_start      (FFT_ENGINES == 1 && window_last),
    .source_active   (source_active),
    .source_done     (source_done),
    .source_read     (source_read),
    .source_position (source_position),
    .source_data     (source_data),
    .held            (source_held)
  );

  cp_correlator u_correlator (
    .clk                (clk_core_free),
    .rst_n              (rst_core_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .decode             (decode),
    .restart            (restart),
    .narrow_valid       (narrow_valid_lower),
    .lower_i            (narrow_i[0]),
    .lower_q            (narrow_q[0]),
    .lower_old_i        (narrow_old_i[0]),
    .lower_old_q        (narrow_old_q[0]),
    .lower_phase        (narrow_phase[0]),
    .upper_i            (narrow_i[1]),
    .upper_q            (narrow_q[1]),
    .upper_old_i        (narrow_old_i[1]),
    .upper_old_q        (narrow_old_q[1]),
    .upper_phase        (narrow_phase[1]),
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

  // One FFT engine per sideband, lower first; or one engine for both in turn
  for (genvar e = 0; e < FFT_ENGINES; e++) begin : u_fft
    fft_engine #(
      .SHARED (FFT_ENGINES == 1)
    ) u_engine (
      .clk             (e == 0 ? clk_fft0 : clk_fft1),
      .rst_n           (rst_core_sync_n),
      .test_mode       (test_mode),
      .clear           (clear_gated),
      .load_valid      (window_write),
      .load_position   (window_position),
      .load_i          (narrow_i[e]),
      .load_q          (narrow_q[e]),
      .load_first      (window_first),
      .load_last       (window_last),
      .bins_ready      (engine_ready[e]),
      .bin_read        (engine_read[e]),
      .bin_index       (engine_index[e]),
      .bin_valid       (engine_valid[e]),
      .bin_i           (engine_i[e]),
      .bin_q           (engine_q[e]),
      .lower_done      (lower_done),
      .reader_done     (FFT_ENGINES == 1 ? (engine_second[e] ? upper_done : lower_done) : (e == 0 ? lower_done : upper_done)),
      .source_held     (source_held),
      .source_active   (engine_active[e]),
      .source_done     (engine_done[e]),
      .source_read     (engine_source_read[e]),
      .source_position (engine_position[e]),
      .source_data     (source_data),
      .second          (engine_second[e]),
      .bin_upper       (engine_upper[e]),
      .bins_lost       (engine_lost[e]),
      .clock_request   (engine_request[e])
    );
  end

  // The second root gate has nothing behind it with one engine
  if (FFT_ENGINES == 1) begin : g_one_request
    assign request_fft = {1'b0, engine_request[0]};
  end else begin : g_two_requests
    assign request_fft = {engine_request[1], engine_request[0]};
  end

  if (FFT_ENGINES == 1) begin : g_shared
    // The channel units take turns at the engine's bins
    assign source_active   = engine_active[0];
    assign source_done     = engine_done[0];
    assign source_read     = engine_source_read[0];
    assign source_position = engine_position[0];
    assign upper_lost      = engine_lost[0];
    assign bins_ready[0]   = engine_ready[0] && !engine_second[0];
    assign bins_ready[1]   = engine_ready[0] && engine_second[0];
    assign engine_read[0]  = engine_second[0] ? bin_read[1] : bin_read[0];
    assign engine_index[0] = engine_second[0] ? bin_index[1] : bin_index[0];
    assign bin_valid[0]    = engine_valid[0] && !engine_upper[0];
    assign bin_valid[1]    = engine_valid[0] && engine_upper[0];
    for (genvar c = 0; c < 2; c++) begin : g_bins
      assign bin_i[c] = engine_i[0];
      assign bin_q[c] = engine_q[0];
    end

`ifndef SYNTHESIS
    // The lower channel unit has asked for every bin while the upper transform runs
    always_ff @(posedge clk_fft0) begin
      if (rst_core_sync_n) begin
        assert (!(engine_second[0] && !lower_done))
          else $error("upper transform runs while the lower channel unit still needs its bins");
      end
    end
`endif
  end else begin : g_dual
    assign source_active   = 1'b0;
    assign source_done     = 1'b0;
    assign source_read     = 1'b0;
    assign source_position = 9'd0;
    assign upper_lost      = 1'b0;
    for (genvar c = 0; c < 2; c++) begin : g_bins
      assign bins_ready[c]   = engine_ready[c];
      assign engine_read[c]  = bin_read[c];
      assign engine_index[c] = bin_index[c];
      assign bin_valid[c]    = engine_valid[c];
      assign bin_i[c]        = engine_i[c];
      assign bin_q[c]        = engine_q[c];
    end
  end

  // Add the window advance to the slip sum
  // A window that starts A samples before the prefix end turns bin k by
  // k x A / 512 turn, the same ramp as A slips, so the channel units remove both.
  assign channel_slip = window_slip + 9'(window_advance);

  channel_unit #(
    .UPPER (0)
  ) u_chan_lower (
    .clk          (clk_channel),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .clear        (clear_gated),
    .bins_ready   (bins_ready[0]),
    .bin_valid    (bin_valid[0]),
    .bin_i        (bin_i[0]),
    .bin_q        (bin_q[0]),
    .window_first (window_first),
    .window_last  (window_last),
    .window_phase (window_phase_lower),
    .window_slip  (channel_slip),
    .window_symbol(window_symbol),
    .track_shift  (track_shift),
    .freq_shift   (freq_shift),
    .soft_scale   (soft_scale),
    .word_ready   (lower_ready),
    .bin_read     (bin_read[0]),
    .bins_done    (lower_done),
    .bins_lost    (1'b0),
    .bin_index    (bin_index[0]),
    .fine_step    (fine_step_lower),
    .word_valid   (lower_valid),
    .word_data    (lower_data),
    .word_last    (lower_last),
    .word_abort   (lower_abort)
  );

  channel_unit #(
    .UPPER (1)
  ) u_chan_upper (
    .clk          (clk_channel),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .clear        (clear_gated),
    .bins_ready   (bins_ready[1]),
    .bin_valid    (bin_valid[1]),
    .bin_i        (bin_i[1]),
    .bin_q        (bin_q[1]),
    .window_first (window_first),
    .window_last  (window_last),
    .window_phase (window_phase_upper),
    .window_slip  (channel_slip),
    .window_symbol(window_symbol),
    .track_shift  (track_shift),
    .freq_shift   (freq_shift),
    .soft_scale   (soft_scale),
    .word_ready   (upper_ready),
    .bin_read     (bin_read[1]),
    .bins_done    (upper_done),
    .bins_lost    (upper_lost),
    .bin_index    (bin_index[1]),
    .fine_step    (fine_step_upper),
    .word_valid   (upper_valid),
    .word_data    (upper_data),
    .word_last    (upper_last),
    .word_abort   (upper_abort)
  );

  output_port u_output (
    .clk_core        (clk_core_free),
    .clk_dec         (clk_dec_root),
    .rst_core_n      (rst_core_n),
    .rst_dec_n       (rst_dec_n),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clear           (clear_gated),
    .lower_valid     (lower_valid),
    .lower_data      (lower_data),
    .lower_last      (lower_last),
    .lower_abort     (lower_abort),
    .upper_valid     (upper_valid),
    .upper_data      (upper_data),
    .upper_last      (upper_last),
    .upper_abort     (upper_abort),
    .status_request  (status_request),
    .status_address  (status_address),
    .status_value    (status_value),
    .lower_ready     (lower_ready),
    .upper_ready     (upper_ready),
    .port_held       (),
    .truncated_pulse (truncated_pulse),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_ready       (dec_ready)
  );

  receiver_control u_control (
    .clk            (clk_core_free),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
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

endmodule
