// Receiver control

module receiver_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       sample_valid,
  input  logic       symbol_end,
  input  logic       acquired,
  input  logic       fe_reset_seen,
  output logic [1:0] state,
  output logic       decode,
  output logic       restart,
  output logic       clear_gated,
  output logic       gate_canceller,
  output logic [1:0] gate_fft,
  output logic       gate_channel
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_DECODE = 2'd2;

  localparam int FRAME_TIMEOUT  = 440;
  localparam int DRAIN_CYCLES   = 128;
  localparam int FINISH_CYCLES  = 8192;
  localparam int CLEAR_CYCLES   = 4;
  localparam int GAP_QUARTERS   = FRAME_TIMEOUT / 4;

  logic        closing;
  logic        graceful;
  logic [13:0] count;
  logic [13:0] drain_end;
  logic        count_clk;
  logic        timeout;
  logic        lose_lock;
  logic        start_decode;
  logic        leave_decode;
  logic        close_done;
  logic        gates_on;
  logic        fe_reset_start;
  logic [1:0]  gap_phase;
  logic [6:0]  gap_quarters;
  logic        gap_clk;
  logic        gap_stopped;
  logic        gap_expire;
  logic        gap_start;

  // Decide transitions
  assign timeout      = (state == STATE_DECODE) & (count == 14'(FRAME_TIMEOUT - 1)) & ~sample_valid;
  assign lose_lock    = (state == STATE_DECODE) & (timeout | fe_reset_seen);
  assign start_decode = (state == STATE_SEARCH) & symbol_end & enable & acquired & ~closing & ~fe_reset_seen;
  assign leave_decode = (state == STATE_DECODE) & (lose_lock | (symbol_end & ~(enable & acquired)));
  assign drain_end    = graceful ? 14'(FINISH_CYCLES - 1) : 14'(DRAIN_CYCLES - 1);
  assign close_done   = closing & (count == drain_end + 14'(CLEAR_CYCLES));
  assign fe_reset_start = fe_reset_seen & ~gap_stopped;
  assign gap_stopped  = gap_quarters == 7'd0;
  assign gap_expire   = (gap_quarters == 7'd1) & (gap_phase == 2'd3) & ~sample_valid & ~fe_reset_seen;
  assign gap_start    = gap_expire & (state != STATE_DECODE);

  // Step the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (enable) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (symbol_end && !enable) begin
            state <= STATE_IDLE;
          end else if (start_decode) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (symbol_end && !enable) begin
            state <= STATE_IDLE;
          end else if (leave_decode) begin
            state <= STATE_SEARCH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Count frame gaps in decode and the close-down after it
  // One counter serves both, because the close-down starts only when decode ends.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((state == STATE_DECODE) | closing),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 14'd0;
    end else if (leave_decode || close_done || (sample_valid && !closing)) begin
      count <= 14'd0;
    end else begin
      count <= count + 14'd1;
    end
  end

  // Hold the gates after a graceful exit until the last window's packets have left
  // A forced exit breaks the window anyway, so it clears after the canceller's last sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing  <= 1'b0;
      graceful <= 1'b0;
    end else if (leave_decode) begin
      closing  <= 1'b1;
      graceful <= ~lose_lock;
    end else if (close_done) begin
      closing  <= 1'b0;
      graceful <= 1'b0;
    end
  end

  // Time the gap since the last taken frame
  // A frame loads the timer. It stops at 0 after 440 empty cycles or at a
  // front-end reset, and either event restarts the correlator, so that samples
  // lost while searching never join an acquisition average. A stopped timer
  // gives no second restart for the same loss, and none before the first
  // frame. In decode the frame timeout gives the restart. Only the two phase
  // bits see every edge; the quarters see one in four behind their own gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_phase <= 2'd0;
    end else if (sample_valid || fe_reset_seen || gap_stopped) begin
      gap_phase <= 2'd0;
    end else begin
      gap_phase <= gap_phase + 2'd1;
    end
  end

  clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (sample_valid | (~gap_stopped & ((gap_phase == 2'd3) | fe_reset_seen))),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_quarters <= 7'd0;
    end else if (fe_reset_seen) begin
      gap_quarters <= 7'd0;
    end else if (sample_valid) begin
      gap_quarters <= 7'(GAP_QUARTERS);
    end else begin
      gap_quarters <= gap_quarters - 7'd1;
    end
  end

  // Drive decode, clear, restart and the root gates
  assign gates_on = start_decode | (state == STATE_DECODE) | (closing & ~close_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode         <= 1'b0;
      restart        <= 1'b0;
      clear_gated    <= 1'b0;
      gate_canceller <= 1'b0;
      gate_fft       <= 2'b00;
      gate_channel   <= 1'b0;
    end else begin
      decode         <= start_decode | ((state == STATE_DECODE) & ~leave_decode);
      restart        <= lose_lock | fe_reset_start | gap_start;
      clear_gated    <= closing & (count >= drain_end) & ~close_done;
      gate_canceller <= gates_on;
      gate_fft       <= {2{gates_on}};
      gate_channel   <= gates_on;
    end
  end

endmodule
