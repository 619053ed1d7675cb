// Front-end frame receiver

module fe_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  fe_data,
  input  logic        fe_strobe,
  output logic [63:0] frame_data,
  output logic        frame_toggle,
  output logic        frame_error,
  output logic        error_toggle
);

  logic [3:0]  beat_data;
  logic        beat_strobe;
  logic        locked;
  logic [3:0]  beat_count;
  logic [59:0] shift_data;
  logic        frame_done;
  logic        misplaced_strobe;
  logic        missing_strobe;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_strobe <= 1'b0;
    end else begin
      beat_strobe <= fe_strobe;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fe_data;
  end

  // Classify the beat
  assign misplaced_strobe = beat_strobe & locked & (beat_count != 4'd0);
  assign missing_strobe   = ~beat_strobe & locked & (beat_count == 4'd0);
  assign frame_done       = ~beat_strobe & locked & (beat_count == 4'd15);

  // Count beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      beat_count <= 4'd0;
    end else if (beat_strobe) begin
      locked     <= 1'b1;
      beat_count <= 4'd1;
    end else if (missing_strobe) begin
      locked     <= 1'b0;
    end else if (locked) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // Shift in beats
  always_ff @(posedge clk) begin
    shift_data <= {shift_data[55:0], beat_data};
  end

  // Hold the finished frame for the core
  always_ff @(posedge clk) begin
    if (frame_done) begin
      frame_data <= {shift_data, beat_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_done) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // Report framing errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error  <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      frame_error  <= misplaced_strobe | missing_strobe;
      error_toggle <= error_toggle ^ frame_error;
    end
  end

endmodule
