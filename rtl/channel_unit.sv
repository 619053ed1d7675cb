// Channel unit

module channel_unit #(
  parameter logic UPPER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        bins_ready,
  output logic        bin_read,
  output logic        bins_done,
  input  logic        bins_lost,
  output logic [8:0]  bin_index,
  input  logic        bin_valid,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic        window_first,
  input  logic        window_last,
  input  logic [10:0] window_phase,
  input  logic [8:0]  window_slip,
  input  logic [15:0] window_symbol,
  input  logic [3:0]  track_shift,
  input  logic [3:0]  freq_shift,
  input  logic [3:0]  soft_scale,
  output logic [23:0] fine_step,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_abort,
  input  logic        word_ready
);

  localparam logic [8:0] FIRST_INDEX = 9'd417;

  typedef enum logic [2:0] {
    IDLE,
    FIRST_PASS,
    FIRST_WAIT,
    MEASURE_FREQUENCY,
    MEASURE_PHASE,
    SECOND_READY,
    SECOND_PASS,
    SECOND_WAIT
  } state_t;

  state_t             state;
  logic [1:0]         tick;
  logic               handled;
  logic               start;
  logic               give_up;
  logic               reading;
  logic               abort;
  logic               own_packet;
  logic               open_packet;
  logic               pipeline_empty;
  logic               second_pass;
  logic               start_pass;

  logic [3:0]         track_held;
  logic [3:0]         freq_held;
  logic [3:0]         soft_held;
  logic               fresh;
  logic               reseed;
  logic               steep_angle;
  logic               rise;
  logic               interpolate;
  logic               history_valid;
  logic               level_valid;
  logic [13:0]        level_size;
  logic [15:0]        level;
  logic [15:0]        seed_level;
  logic               sidebands_present;
  logic [1:0]         slot;
  logic [10:0]        correction;

  logic [8:0]         issue_index;
  logic [7:0]         issue_count;
  logic [4:0]         issue_position;
  logic [7:0]         data_issued;
  logic               credit;
  logic               issue;
  logic [7:0]         outstanding;
  logic               arrive;

  logic               store_select;
  logic               store_write;
  logic [7:0]         store_address;
  logic [31:0]        store_write_data;
  logic [31:0]        store_read_data;

  logic               value_valid;
  logic [3:0]         value;
  logic               accumulate;
  logic [1:0]         accumulate_select;
  logic signed [26:0] accumulate_value;
  logic               busy;

  logic               clear_sums;
  logic               angle_start;
  logic               angle_frequency;
  logic               angle_done;
  logic signed [21:0] angle;
  logic signed [24:0] frequency_step;
  logic signed [24:0] frequency_sum;
  logic [10:0]        phase_rounded;

  logic [31:0]        queue [3];
  logic [1:0]         queue_count;
  logic               take;
  logic [31:0]        packer;
  logic [2:0]         pack_count;
  logic               pack_full;
  logic               move;
  logic [5:0]         words_taken;
  logic               packet_open;

  // Start on new bins, and open the packet once the last one has gone
  // The reference pass and fine_step do not wait for the port, so a long stall there
  // cannot delay the frequency loop.
  assign start = (state == IDLE) && bins_ready && !handled && !window_first;
  // With one FFT engine the upper bins may never come (the engine says so):
  // the unit then gives up its packet before its turn, so the order holds
  assign give_up = (state == IDLE) && bins_lost && !handled;
  assign open_packet = (state == SECOND_READY) && !packet_open && !window_first;
  assign reading = (state == FIRST_PASS) || (state == FIRST_WAIT) || (state == MEASURE_FREQUENCY) ||
                   (state == MEASURE_PHASE) || (state == SECOND_READY) || (state == SECOND_PASS);
  assign abort = reading && window_first;
  assign own_packet = (state == SECOND_PASS);
  assign pipeline_empty = (outstanding == 8'd0) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
      handled <= 1'b0;
    end else if (clear) begin
      tick <= '0;
      handled <= 1'b0;
    end else begin
      tick <= tick + 2'd1;
      if (window_first) begin
        handled <= 1'b0;
      end else if (start || give_up) begin
        handled <= 1'b1;
      end
    end
  end

  // Issue the reference bins, then every bin of the sideband
  // Bins go out on even cycles only, which keeps store reads and writes on opposite cycles.
  // A payload word's bins wait until at most four words of the packet are untaken, so the
  // packer never finds the queue full.
  assign credit = {1'b0, data_issued[7:2]} <= {1'b0, words_taken} + 7'd2;
  assign issue = bins_ready && !window_first &&
                 (((state == FIRST_PASS) && (tick == 2'd0)) ||
                  ((state == SECOND_PASS) && !tick[0] && credit));
  assign bin_read = issue;
  // Every bin of this window has been asked for: with one FFT engine, the
  // engine may then overwrite them
  assign bins_done = handled && ((state == SECOND_WAIT) || (state == IDLE));
  assign bin_index = issue_index;
  assign arrive = bin_valid && (state != IDLE) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (clear || start) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'd0, issue} - {7'd0, bin_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= FIRST_INDEX;
      issue_count <= '0;
      issue_position <= '0;
      data_issued <= '0;
    end else if (clear || start_pass) begin
      issue_index <= FIRST_INDEX;
      issue_count <= '0;
      issue_position <= '0;
      data_issued <= '0;
    end else if (issue) begin
      issue_count <= issue_count + 8'd1;
      if (state == FIRST_PASS) begin
        issue_index <= issue_index + 9'd19;
      end else begin
        issue_index <= issue_index + 9'd1;
        if (issue_position == 5'd18) begin
          issue_position <= '0;
        end else begin
          issue_position <= issue_position + 5'd1;
        end
        if (issue_position != 5'd0) begin
          data_issued <= data_issued + 8'd1;
        end
      end
    end
  end

  // Sequence the two passes and the two angle measurements
  assign start_pass = start || open_packet;
  assign clear_sums = start;
  assign angle_start = ((state == FIRST_WAIT) && pipeline_empty && sidebands_present && !rise &&
                        (history_valid || !fresh)) ||
                       ((state == MEASURE_FREQUENCY) && angle_done && !fresh && !steep_angle);
  assign angle_frequency = (state == FIRST_WAIT) && history_valid;

  assign frequency_step = 25'((25'(angle) + 25'((25'sd1 <<< freq_held) >>> 1)) >>> freq_held);
  assign frequency_sum = 25'($signed(fine_step)) + frequency_step;
  assign phase_rounded = 11'((angle + 22'sd16) >>> 5);

  // Take a symbol fresh from its references while the frequency step is 2^18 or more
  // Estimates decided that far off frequency sit in the wrong quadrant, and decision
  // feedback would keep them there.
  assign steep_angle = (angle[21:18] != {4{angle[18]}});
  assign interpolate = fresh || reseed;

  // Sum |E_i| + |E_q| over the references: the level L, at most 11 x 4094
  // A symbol with L of 64 or more carries sidebands.
  assign sidebands_present = (level[15:6] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (clear || start) begin
      level <= '0;
    end else if (level_valid) begin
      level <= level + 16'(level_size);
    end
  end

  // Seed the store again when the level reaches twice the seed's
  // The store was seeded from one symbol's references. If that symbol carried only
  // noise, its estimates tie the data subcarriers to no channel, and decision feedback
  // would keep them there; a symbol 6 dB stronger shows it, and its references are
  // taken in place of the seed's. The seed's references are then no history for the
  // frequency loop either.
  assign rise = !fresh && sidebands_present && ({1'b0, level} >= {seed_level, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_level <= '0;
    end else if (clear) begin
      seed_level <= '0;
    end else if ((state == SECOND_WAIT) && pipeline_empty && sidebands_present && interpolate) begin
      seed_level <= level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      track_held <= '0;
      freq_held <= '0;
      soft_held <= '0;
      fresh <= 1'b1;
      reseed <= 1'b0;
      history_valid <= 1'b0;
      slot <= '0;
      correction <= '0;
      fine_step <= '0;
      second_pass <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      track_held <= '0;
      freq_held <= '0;
      soft_held <= '0;
      fresh <= 1'b1;
      reseed <= 1'b0;
      history_valid <= 1'b0;
      slot <= '0;
      correction <= '0;
      fine_step <= '0;
      second_pass <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      second_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            track_held <= track_shift;
            freq_held <= freq_shift;
            soft_held <= soft_scale;
            correction <= '0;
            reseed <= 1'b0;
            state <= FIRST_PASS;
          end
        end
        FIRST_PASS: begin
          if (issue && issue_count == 8'd10) begin
            state <= FIRST_WAIT;
          end
        end
        FIRST_WAIT: begin
          if (pipeline_empty) begin
            slot <= slot + 2'd1;
            history_valid <= sidebands_present;
            if (!sidebands_present) begin
              state <= SECOND_READY;
            end else if (rise) begin
              reseed <= 1'b1;
              state <= SECOND_READY;
            end else if (history_valid) begin
              state <= MEASURE_FREQUENCY;
            end else if (!fresh) begin
              state <= MEASURE_PHASE;
            end else begin
              state <= SECOND_READY;
            end
          end
        end
        MEASURE_FREQUENCY: begin
          if (angle_done) begin
            if (frequency_sum > 25'sd8388607) begin
              fine_step <= 24'h7FFFFF;
            end else if (frequency_sum < -25'sd8388608) begin
              fine_step <= 24'h800000;
            end else begin
              fine_step <= frequency_sum[23:0];
            end
            reseed <= steep_angle;
            state <= (fresh || steep_angle) ? SECOND_READY : MEASURE_PHASE;
          end
        end
        MEASURE_PHASE: begin
          if (angle_done) begin
            correction <= phase_rounded;
            state <= SECOND_READY;
          end
        end
        SECOND_READY: begin
          if (open_packet) begin
            state <= SECOND_PASS;
            second_pass <= 1'b1;
          end
        end
        SECOND_PASS: begin
          if (issue && issue_count == 8'd190) begin
            state <= SECOND_WAIT;
          end
        end
        default: begin
          if (pipeline_empty) begin
            if (sidebands_present) begin
              fresh <= 1'b0;
            end
            state <= IDLE;
            second_pass <= 1'b0;
          end
        end
      endcase
    end
  end

  // Keep the estimates in the store
  sram_256x32 u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (store_select),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  channel_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (abort || clear),
    .start_pass        (start_pass),
    .second_pass       (second_pass),
    .fresh             (interpolate),
    .sidebands_present (sidebands_present),
    .slot_write        (slot),
    .slot_previous     (slot - 2'd1),
    .slot_latest       (slot - 2'd1),
    .correction        (correction),
    .window_phase      (window_phase),
    .window_slip       (window_slip),
    .track_shift       (track_held),
    .soft_scale        (soft_held),
    .arrive            (arrive),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .store_select      (store_select),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_write_data  (store_write_data),
    .store_read_data   (store_read_data),
    .value_valid       (value_valid),
    .value             (value),
    .accumulate        (accumulate),
    .accumulate_select (accumulate_select),
    .accumulate_value  (accumulate_value),
    .level_valid       (level_valid),
    .level_size        (level_size),
    .busy              (busy)
  );

  channel_angle u_angle (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (abort || clear),
    .clear_sums        (clear_sums),
    .accumulate        (accumulate),
    .accumulate_select (accumulate_select),
    .accumulate_value  (accumulate_value),
    .start             (angle_start),
    .frequency         (angle_frequency),
    .done              (angle_done),
    .angle             (angle)
  );

  // Pack eight soft values a word and queue the words for the port
  assign take = (queue_count != 2'd0) && word_ready;
  assign move = pack_full && ((queue_count != 2'd3) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      pack_count <= '0;
      pack_full <= 1'b0;
      words_taken <= '0;
      packet_open <= 1'b0;
      word_abort <= 1'b0;
    end else if (clear) begin
      queue_count <= '0;
      pack_count <= '0;
      pack_full <= 1'b0;
      words_taken <= '0;
      packet_open <= 1'b0;
      word_abort <= 1'b0;
    end else if (abort && own_packet) begin
      queue_count <= '0;
      pack_count <= '0;
      pack_full <= 1'b0;
      packet_open <= 1'b0;
      word_abort <= 1'b1;
    end else begin
      word_abort <= (abort || give_up) && !packet_open;
      if (open_packet) begin
        queue_count <= 2'd1;
        words_taken <= '0;
        packet_open <= 1'b1;
      end else begin
        queue_count <= queue_count + {1'b0, move} - {1'b0, take};
        if (take) begin
          words_taken <= words_taken + 6'd1;
          if (word_last) begin
            packet_open <= 1'b0;
          end
        end
      end
      if (value_valid) begin
        pack_count <= pack_count + 3'd1;
      end
      if (value_valid && pack_count == 3'd7) begin
        pack_full <= 1'b1;
      end else if (move) begin
        pack_full <= 1'b0;
      end
    end
  end

  // Shift the queue on each word taken and fill the first free entry
  always_ff @(posedge clk) begin
    if (open_packet) begin
      queue[0] <= {2'b01, UPPER, 13'd0, window_symbol};
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        if (move && (2'(entry) == queue_count - {1'b0, take})) begin
          queue[entry] <= packer;
        end else if (take && entry < 2) begin
          queue[entry] <= queue[entry+1];
        end
      end
    end
    if (value_valid) begin
      packer <= {value, packer[31:4]};
    end
  end

  assign word_valid = (queue_count != 2'd0);
  assign word_data = queue[0];
  assign word_last = (words_taken == 6'd45);

endmodule
