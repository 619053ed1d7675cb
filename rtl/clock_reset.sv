// Clock roots, root gates and reset synchronizers

module clock_reset (
  input  logic       clk_core,
  input  logic       clk_dec,
  input  logic       clk_fe,
  input  logic       clk_scan,
  input  logic       rst_core_n,
  input  logic       rst_fe_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       gate_canceller,
  input  logic [1:0] gate_fft,
  input  logic       gate_channel,
  input  logic [1:0] request_fft,
  output logic       clk_core_free,
  output logic       clk_canceller,
  output logic       clk_fft0,
  output logic       clk_fft1,
  output logic       clk_channel,
  output logic       clk_dec_root,
  output logic       clk_fe_root,
  output logic       rst_core_sync_n,
  output logic       rst_fe_sync_n
);

  // Select the scan clock at every root
  clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core_free)
  );

  clock_mux u_dec_mux (
    .clk0    (clk_dec),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_dec_root)
  );

  clock_mux u_fe_mux (
    .clk0    (clk_fe),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_fe_root)
  );

  // Gate the core branches
  // In decode the FFT branches run only while their engines ask for the clock.
  clock_gate u_gate_canceller (
    .clk         (clk_core_free),
    .enable      (gate_canceller),
    .test_enable (scan_en),
    .gated_clk   (clk_canceller)
  );

  clock_gate u_gate_fft0 (
    .clk         (clk_core_free),
    .enable      (gate_fft[0] & request_fft[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_fft0)
  );

  clock_gate u_gate_fft1 (
    .clk         (clk_core_free),
    .enable      (gate_fft[1] & request_fft[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_fft1)
  );

  clock_gate u_gate_channel (
    .clk         (clk_core_free),
    .enable      (gate_channel),
    .test_enable (scan_en),
    .gated_clk   (clk_channel)
  );

  // Synchronize each reset release
  reset_sync u_core_reset (
    .clk       (clk_core_free),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_fe_reset (
    .clk       (clk_fe_root),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

endmodule
