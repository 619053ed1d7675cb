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
  logic        frames_taken;
  logic        fe_reset_start;

  // Decide transitions
  assign timeout      = (state == STATE_DECODE) & (count == 14'(FRAME_TIMEOUT - 1)) & ~sample_valid;
  assign lose_lock    = (state == STATE_DECODE) & (timeout | fe_reset_seen);
  assign start_decode = (state == STATE_SEARCH) & symbol_end & enable & acquired & ~closing & ~fe_reset_seen;
  assign leave_decode = (state == STATE_DECODE) & (lose_lock | (symbol_end & ~(enable & acquired)));
  assign drain_end    = graceful ? 14'(FINISH_CYCLES - 1) : 14'(DRAIN_CYCLES - 1);
  assign close_done   = closing & (count == drain_end + 14'(CLEAR_CYCLES));
  assign fe_reset_start = fe_reset_seen & frames_taken;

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

  // Note a frame taken since the core reset or the last front-end reset
  // A front-end reset then restarts the correlator in any state, because the
  // samples that it loses would otherwise join an acquisition average. The
  // reset that precedes the first frame loses none and restarts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_taken <= 1'b0;
    end else if (fe_reset_seen) begin
      frames_taken <= 1'b0;
    end else if (sample_valid) begin
      frames_taken <= 1'b1;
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
      restart        <= lose_lock | fe_reset_start;
      clear_gated    <= closing & (count >= drain_end) & ~close_done;
      gate_canceller <= gates_on;
      gate_fft       <= {2{gates_on}};
      gate_channel   <= gates_on;
    end
  end

endmodule
