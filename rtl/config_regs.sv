// Configuration and status registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        side_valid,
  input  logic [31:0] side_word,
  input  logic [1:0]  state,
  input  logic [15:0] symbol_number,
  input  logic        frame_error_pulse,
  input  logic [7:0]  drops,
  input  logic [7:0]  repeats,
  input  logic [23:0] fine_step_lower,
  input  logic [23:0] fine_step_upper,
  input  logic        truncated_pulse,
  input  logic [9:0]  peak_position,
  output logic        enable,
  output logic [10:0] shift_lower,
  output logic [10:0] shift_upper,
  output logic [2:0]  acq_average_log2,
  output logic [2:0]  track_average_log2,
  output logic [7:0]  acq_threshold,
  output logic [3:0]  window_advance,
  output logic [3:0]  canceller_step,
  output logic [3:0]  track_shift,
  output logic [3:0]  freq_shift,
  output logic [3:0]  soft_scale,
  output logic        status_request,
  output logic [5:0]  status_address,
  output logic [23:0] status_value
);

  localparam logic [1:0] TYPE_WRITE    = 2'b01;
  localparam logic [1:0] TYPE_REQUEST  = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  localparam logic [5:0] ADDR_CONTROL        = 6'h00;
  localparam logic [5:0] ADDR_SHIFT_LOWER    = 6'h01;
  localparam logic [5:0] ADDR_SHIFT_UPPER    = 6'h02;
  localparam logic [5:0] ADDR_AVERAGING      = 6'h03;
  localparam logic [5:0] ADDR_ACQ_THRESHOLD  = 6'h04;
  localparam logic [5:0] ADDR_WINDOW_ADVANCE = 6'h05;
  localparam logic [5:0] ADDR_CANCELLER_STEP = 6'h06;
  localparam logic [5:0] ADDR_CHANNEL        = 6'h07;
  localparam logic [5:0] ADDR_STATE          = 6'h10;
  localparam logic [5:0] ADDR_SYMBOL_NUMBER  = 6'h11;
  localparam logic [5:0] ADDR_FRAME_ERRORS   = 6'h12;
  localparam logic [5:0] ADDR_RESERVED       = 6'h13;
  localparam logic [5:0] ADDR_SLIPS          = 6'h14;
  localparam logic [5:0] ADDR_FREQ_LOWER     = 6'h15;
  localparam logic [5:0] ADDR_FREQ_UPPER     = 6'h16;
  localparam logic [5:0] ADDR_TRUNCATED      = 6'h17;
  localparam logic [5:0] ADDR_PEAK           = 6'h18;
  localparam logic [5:0] ADDR_ID             = 6'h1F;

  localparam logic [23:0] BLOCK_ID = 24'h504F01;

  logic [1:0]  side_type;
  logic [5:0]  side_address;
  logic [23:0] side_data;
  logic        write;
  logic        request;
  logic        reserved_pulse;
  logic        count_event;
  logic        config_clk;
  logic        count_clk;
  logic        status_clk;
  logic [15:0] frame_errors;
  logic [15:0] reserved_frames;
  logic [15:0] truncated_packets;
  logic [23:0] read_value;

  // Decode the side word
  assign side_type      = side_word[31:30];
  assign side_address   = side_word[29:24];
  assign side_data      = side_word[23:0];
  assign write          = side_valid & (side_type == TYPE_WRITE);
  assign request        = side_valid & (side_type == TYPE_REQUEST);
  assign reserved_pulse = side_valid & (side_type == TYPE_RESERVED);

  // Configuration registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable             <= 1'b1;
      shift_lower        <= 11'd451;
      shift_upper        <= 11'd451;
      acq_average_log2   <= 3'd1;
      track_average_log2 <= 3'd3;
      acq_threshold      <= 8'h40;
      window_advance     <= 4'd8;
      canceller_step     <= 4'd4;
      track_shift        <= 4'd2;
      freq_shift         <= 4'd2;
      soft_scale         <= 4'd2;
    end else if (write) begin
      case (side_address)
        ADDR_CONTROL: begin
          enable <= side_data[0];
        end
        ADDR_SHIFT_LOWER: begin
          shift_lower <= side_data[10:0];
        end
        ADDR_SHIFT_UPPER: begin
          shift_upper <= side_data[10:0];
        end
        ADDR_AVERAGING: begin
          acq_average_log2   <= side_data[2:0];
          track_average_log2 <= side_data[6:4];
        end
        ADDR_ACQ_THRESHOLD: begin
          acq_threshold <= side_data[7:0];
        end
        ADDR_WINDOW_ADVANCE: begin
          window_advance <= side_data[3:0];
        end
        ADDR_CANCELLER_STEP: begin
          canceller_step <= side_data[3:0];
        end
        ADDR_CHANNEL: begin
          track_shift <= side_data[3:0];
          freq_shift  <= side_data[7:4];
          soft_scale  <= side_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Saturating event counters
  assign count_event = frame_error_pulse | reserved_pulse | truncated_pulse;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_event),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors      <= 16'd0;
      reserved_frames   <= 16'd0;
      truncated_packets <= 16'd0;
    end else begin
      if (frame_error_pulse && frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (reserved_pulse && reserved_frames != 16'hFFFF) begin
        reserved_frames <= reserved_frames + 16'd1;
      end
      if (truncated_pulse && truncated_packets != 16'hFFFF) begin
        truncated_packets <= truncated_packets + 16'd1;
      end
    end
  end

  // Select the requested register
  always_comb begin
    case (side_address)
      ADDR_CONTROL:        read_value = {23'd0, enable};
      ADDR_SHIFT_LOWER:    read_value = {13'd0, shift_lower};
      ADDR_SHIFT_UPPER:    read_value = {13'd0, shift_upper};
      ADDR_AVERAGING:      read_value = {17'd0, track_average_log2, 1'b0, acq_average_log2};
      ADDR_ACQ_THRESHOLD:  read_value = {16'd0, acq_threshold};
      ADDR_WINDOW_ADVANCE: read_value = {20'd0, window_advance};
      ADDR_CANCELLER_STEP: read_value = {20'd0, canceller_step};
      ADDR_CHANNEL:        read_value = {12'd0, soft_scale, freq_shift, track_shift};
      ADDR_STATE:          read_value = {22'd0, state};
      ADDR_SYMBOL_NUMBER:  read_value = {8'd0, symbol_number};
      ADDR_FRAME_ERRORS:   read_value = {8'd0, frame_errors};
      ADDR_RESERVED:       read_value = {8'd0, reserved_frames};
      ADDR_SLIPS:          read_value = {8'd0, repeats, drops};
      ADDR_FREQ_LOWER:     read_value = fine_step_lower;
      ADDR_FREQ_UPPER:     read_value = fine_step_upper;
      ADDR_TRUNCATED:      read_value = {8'd0, truncated_packets};
      ADDR_PEAK:           read_value = {14'd0, peak_position};
      ADDR_ID:             read_value = BLOCK_ID;
      default:             read_value = 24'd0;
    endcase
  end

  // Send the status request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= request;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_address <= side_address;
    status_value   <= read_value;
  end

endmodule
