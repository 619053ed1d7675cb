// Sample select

module sample_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        decode,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        cancel_valid,
  input  logic [15:0] cancel_i,
  input  logic [15:0] cancel_q,
  output logic        split_valid,
  output logic [15:0] split_i,
  output logic [15:0] split_q,
  output logic [15:0] delayed_i,
  output logic [15:0] delayed_q
);

  // Must equal the group delay of the canceller's frequency filter
  localparam int DELAY_SAMPLES = 10;

  logic [5:0]  count;
  logic        take;
  logic        decode_previous;
  logic        use_canceller;
  logic        line_clk;
  logic [15:0] line_i [DELAY_SAMPLES];
  logic [15:0] line_q [DELAY_SAMPLES];

  // Count to the output slot
  assign take = (count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      split_valid <= 1'b0;
    end else begin
      split_valid <= take;
      if (sample_valid) begin
        count <= 6'd1;
      end else if (count != 6'd0) begin
        count <= count + 6'd1;
      end
    end
  end

  // Switch to the canceller only when decode was seen at two samples in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_previous <= 1'b0;
      use_canceller <= 1'b0;
    end else if (sample_valid) begin
      decode_previous <= decode;
      use_canceller <= decode && decode_previous;
    end
  end

  // Clock the delay line and output once a sample
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY_SAMPLES; k++) begin
        line_i[k] <= 16'd0;
        line_q[k] <= 16'd0;
      end
      split_i <= 16'd0;
      split_q <= 16'd0;
    end else begin
      line_i[0] <= sample_i;
      line_q[0] <= sample_q;
      for (int k = 1; k < DELAY_SAMPLES; k++) begin
        line_i[k] <= line_i[k - 1];
        line_q[k] <= line_q[k - 1];
      end
      split_i <= use_canceller ? cancel_i : line_i[DELAY_SAMPLES - 1];
      split_q <= use_canceller ? cancel_q : line_q[DELAY_SAMPLES - 1];
    end
  end

  assign delayed_i = line_i[DELAY_SAMPLES - 1];
  assign delayed_q = line_q[DELAY_SAMPLES - 1];

  // Check that the canceller answers in the same cycle as the bypass
  always_ff @(posedge clk) begin
    if (rst_n && split_valid && use_canceller) begin
      assert (cancel_valid);
    end
  end

endmodule
