// Pennon-OFDM top-level testbench

`timescale 1ns / 1ps

// Count a check and format its message only when it fails
`define CHECK(condition, message) \
  begin \
    checks++; \
    if (!(condition)) begin \
      fail(message); \
    end \
  end

module pennon_ofdm_tb;

  // Sizes and rates
  localparam int MaxLines        = 65536;
  localparam int MaxWords        = 65536;
  localparam int MaxSymbols      = 1024;
  localparam int MaxPackets      = 4096;
  localparam int MaxRequests     = 32768;
  localparam int MaxPulses       = 8;
  localparam int PayloadWords    = 45;
  localparam int SymbolCycles    = 237600;
  localparam int SymbolLines     = 2160;
  localparam int ErrorPrintLimit = 40;
  localparam real FePeriod       = 83.96;
  localparam real FeHalf         = 41.98;
  localparam real DriveDelay     = 5.0;
  localparam real ScanHalf       = 20.0;
  localparam int  ScanEdges      = 2500;
  localparam logic [23:0] ChipId = 24'h504F01;

  // Longest decoder stalls without loss, in clk_dec cycles from the lower packet. The lower
  // packet survives about 4,700 with either engine count (Output port, Longest decoder stall).
  // With one engine the upper window survives only about 1,550, and after a longer stall that
  // symbol sends no upper packet (Latency, Longest decoder stall with one engine). The figures
  // are approximate, so a loss is required only from twice a limit on.
  localparam int LosslessStallEdges          = 4700;
  localparam int OneEngineLosslessStallEdges = 1550;

  // Output port hold: it ends at the fourth clk_dec edge after a release, and
  // after a core reset alone dec_valid may stay high for three clk_dec edges
  localparam int DecHoldCycles       = 16;

  localparam int CoreResetValidEdges = 3;

  // The default long stall is twice the lower packet's limit, so the next window surely starts
  // loading while the symbol's bins are still being read. +stall_edges overrides it.
  localparam int LongStallDefault = 10000;

`ifdef PENNON_FFT_ENGINES
  localparam int FftEngines = `PENNON_FFT_ENGINES;
`else
  localparam int FftEngines = 2;
`endif

  // Decision latency limit in core cycles, from a symbol's last frame to its trailers
  localparam int LatencyLimit = (FftEngines == 1) ? 7000 : 4000;

  // Fade runs. The case generator starts the signal 24 samples into its first
  // symbol, so symbol s begins at line s x 2,160 - 24. Decode must be left by the
  // 11th symbol end of a fade: one partial symbol that may still pass, eight
  // failing ones, the symbol end that sees acquired low, and one of margin.
  // After the fade PEAK must lie within the correlator's offset limit of 539.
  localparam int CaseStartOffset = 24;
  localparam int LeaveSymbols    = 11;
  localparam int PeakNominal     = 539;
  localparam int PeakTolerance   = 16;

  // The rst_fe_n pulse of fe_reset_search falls between the two symbols of the
  // case's first acquisition average (grid symbols ending at lines 4,319 and
  // 6,479) and loses 62 frames, 992 clk_fe cycles.
  localparam int SearchResetLine   = 5400;
  localparam int SearchResetFrames = 62;

  // Strobed beats after the config_status frames, each a framing error, so that
  // FRAME_ERRORS reaches its saturation at 0xFFFF with some to spare
  localparam int SaturationBeats = 65600;

  // Latest first lower header after its symbol's last frame. With the grid on the
  // prefix the transform ends 923 core cycles after that frame and the lower channel
  // unit takes at most 137 more to its header (Latency). One narrow sample (440
  // cycles) is allowed for the rounding of the averaged peak, and a grid that
  // follows the timing from before a loss of 36 frames or more is 9 samples late.
  localparam int HeaderLimit = 923 + 137 + 440;

  // Outcomes of a decision packet after the long stall, as bits of a set
  localparam int OutcomeMissing   = 0;
  localparam int OutcomeWhole     = 1;
  localparam int OutcomeTruncated = 2;

  // A forced exit keeps the gates open for 128 core cycles before clear_gated
  localparam int ForcedDrainCycles = 128;

  // fe_reset_stall and fe_reset_stall_upper: dec_ready falls at the fourth word of the first
  // lower (upper) packet and stays low for 3,000 clk_dec cycles, below the lossless stall.
  // rst_fe_n falls 2,000 core cycles into the stall, when the port's FIFO and the channel
  // unit's queue are full, so clear_gated comes about 2,130 core cycles into the stall, with
  // words still waiting in the unit. The stall must end after that clear by the margin below,
  // which covers the reset's synchronizer and the register before clear_gated.
  localparam int ResetStallEdges  = 3000;
  localparam int ResetStallDelay  = 2000;
  localparam int ClearSeenMargin  = 16;

  // After the stalled packet's trailer, while the receiver searches, rst_dec_n is low for three
  // frames. It falls this many core cycles after the stall ends, one time for each run. The
  // output port's hold then takes whatever a channel unit still offers, out of turn. The new
  // acquisition must then give lower 2, upper 2, lower 3 and upper 3, each whole.
  localparam int DecResetDelayLower = 8000;
  localparam int DecResetDelayUpper = 40000;
  localparam int RestartPackets     = 4;

  // The second rst_fe_n pulse falls this long after the start of a frame whose line is a
  // multiple of 4. The restart then arrives during the correlator's burst after a narrow
  // sample, which the design must hold until the burst ends.
  localparam real BurstDelay     = 2600.0;

  // The second rst_core_n pulse of reset_transform is timed from a lower header, one symbol of
  // frames ahead. A lower header is taken about 2,644 core cycles after its transform starts, and
  // with one engine the second transform starts about 376 cycles after that header (both read on
  // the reset_core case). The pulse thus falls at step 1,208 of both transforms with two engines,
  // and at step 312 of the second transform with one, while it reads the held upper window.
  localparam int HeaderAfterTransform = 2644;
  localparam int SecondAfterHeader    = 376;
  localparam int TransformStep        = (FftEngines == 1) ? 312 : 1208;
  localparam int TransformOffset      = (FftEngines == 1) ? SecondAfterHeader + TransformStep
                                                          : TransformStep - HeaderAfterTransform;

  // Register map
  localparam logic [5:0] AddressControl   = 6'h00;
  localparam logic [5:0] AddressAveraging = 6'h03;
  localparam logic [5:0] AddressState     = 6'h10;
  localparam logic [5:0] AddressSymbol    = 6'h11;
  localparam logic [5:0] AddressErrors    = 6'h12;
  localparam logic [5:0] AddressReserved  = 6'h13;
  localparam logic [5:0] AddressSlips     = 6'h14;
  localparam logic [5:0] AddressFreqLower = 6'h15;
  localparam logic [5:0] AddressFreqUpper = 6'h16;
  localparam logic [5:0] AddressTruncated = 6'h17;
  localparam logic [5:0] AddressPeak      = 6'h18;
  localparam logic [5:0] AddressId        = 6'h1F;

  // Status check kinds
  localparam int CheckRw    = 0;
  localparam int CheckRange = 1;

  // Request classes
  localparam int Required  = 0;
  localparam int Optional  = 1;
  localparam int Forbidden = 2;

  // Reset kinds
  localparam int ResetFe   = 0;
  localparam int ResetCore = 1;
  localparam int ResetDec  = 2;

  // Ports
  logic        clk_core   = 1'b0;
  logic        clk_dec    = 1'b0;
  logic        clk_fe     = 1'b0;
  logic        clk_scan   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_dec_n  = 1'b1;
  logic        rst_fe_n   = 1'b1;
  logic [3:0]  fe_data    = 4'h0;
  logic        fe_strobe  = 1'b0;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_ready  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'h00;
  logic [7:0]  scan_out;

  // The design reads PENNON_FFT_ENGINES for its engine count, and the bench
  // reads the same define for its expectations (FftEngines)
  pennon_ofdm dut (
    .clk_core   (clk_core),
    .clk_dec    (clk_dec),
    .clk_fe     (clk_fe),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_dec_n  (rst_dec_n),
    .rst_fe_n   (rst_fe_n),
    .fe_data    (fe_data),
    .fe_strobe  (fe_strobe),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_last   (dec_last),
    .dec_ready  (dec_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string   test_name;
  real     core_period = 12.215;
  realtime symbol_time;
  bit      exact_mode = 1'b0;
  bit      property_mode = 1'b0;
  bit      short_gaps = 1'b0;
  int      gap_odds = 0;
  int      gap_longest = 0;
  int unsigned random_state = 32'h2545_F491;

  // Case data
  logic [71:0] frame_lines    [MaxLines];
  logic [35:0] expected_words [MaxWords];
  logic [63:0] symbol_lines   [MaxSymbols];
  logic [7:0]  bit_lines      [MaxWords];
  logic [31:0] params         [8];
  int line_count = 0;
  int word_count = 0;
  int symbol_count = 0;
  int bit_count = 0;
  int allowed_errors = 0;

  // Expected packets
  int expected_packets = 0;
  int expected_start        [MaxPackets];
  int expected_length       [MaxPackets];
  int expected_symbol       [MaxPackets];
  int expected_sideband     [MaxPackets];
  int expected_payload_base [MaxPackets];
  int expected_symbol_index [MaxPackets];

  // Results
  int checks = 0;
  int errors = 0;

  // Front-end driver state
  realtime line_done_time [MaxLines];
  int      current_line = -1;
  realtime first_frame_time = -1.0;
  event    frame_started;
  logic [31:0] forced_side [int];
  int      queued_line  [$];
  logic [31:0] queued_word [$];
  int      queued_low   [$];
  int      queued_high  [$];
  int      expect_low_by_line  [int];
  int      expect_high_by_line [int];
  bit      probes_on = 1'b0;
  int      probe_count = 0;
  bit      bench_words_used = 1'b0;

  // Receiver model
  int          model_state = 0;
  int          model_count = 0;
  logic [63:0] model_frame = '0;
  realtime     model_first_time = 0.0;
  int          model_line = 0;
  int          model_errors = 0;
  int          reserved_count = 0;
  bit          counts_exact = 1'b1;

  // Register shadow
  logic [23:0] shadow [64];
  bit          state_idle_allowed = 1'b0;
  realtime     idle_written_time = -1.0;

  // Status requests
  int          request_count = 0;
  int          next_request = 0;
  logic [5:0]  request_address [MaxRequests];
  realtime     request_time    [MaxRequests];
  realtime     request_first   [MaxRequests];
  int          request_line    [MaxRequests];
  int          request_check   [MaxRequests];
  logic [23:0] request_low     [MaxRequests];
  logic [23:0] request_high    [MaxRequests];
  bit          request_answered[MaxRequests];
  logic [23:0] request_value   [MaxRequests];

  // Reset pulses
  int      pulse_count = 0;
  int      pulse_kind     [MaxPulses];
  realtime pulse_assert   [MaxPulses];
  realtime pulse_release  [MaxPulses];
  realtime pulse_header   [MaxPulses];
  bit      pulse_observed [MaxPulses];
  logic [23:0] saved_shadow [8];

  // Windows where no decision header may be taken
  int      blackout_count = 0;
  realtime blackout_start [16];
  realtime blackout_end   [16];
  realtime truncation_allowed_until = -1.0;
  realtime disturbance_end = -1.0;

  // Packet monitor state
  int          parse_state = 0;
  logic [31:0] packet_words [64];
  int          packet_length = 0;
  realtime     packet_header_time = 0.0;
  logic [5:0]  status_address = '0;
  bit          previous_hold = 1'b0;
  logic [31:0] previous_data = '0;
  logic        previous_last = 1'b0;
  int          edges_since_reset = 0;
  int          ready_forced = 0;
  int          gap_remaining = 0;
  int          stall_remaining = 0;
  bit          stall_armed = 1'b0;
  int          long_stall_edges = LongStallDefault;
  bit          stall_upper = 1'b0;
  realtime     stall_start = -1.0;
  realtime     stall_end = -1.0;
  bit          trigger_armed = 1'b0;
  event        reset_trigger;
  bit          dec_release_pending = 1'b0;
  int          received_packets = 0;
  int          whole_packets = 0;
  int          whole_uppers = 0;
  int          truncated_seen = 0;
  int          truncated_total = 0;
  bit          have_previous = 1'b0;
  int          previous_symbol = 0;
  int          previous_sideband = 0;
  bit          gap_allowed = 1'b0;
  bit          restart_allowed = 1'b0;
  bit          match_allowed = 1'b0;
  int          symbol_pointer = 0;
  realtime     first_header_time = -1.0;
  realtime     last_trailer_time = -1.0;
  realtime     last_upper_time = -1.0;
  int          last_upper_symbol = -1;
  int          worst_latency = 0;
  int          latency_symbols = 0;
  real         interval_sum = 0.0;
  int          interval_count = 0;
  int          resumed_packets = 0;
  int          lower_bit_errors = 0;
  event        upper_done;
  event        lower_done;
  bit          trigger_any_sideband = 1'b0;
  bit          trigger_upper = 1'b0;
  int          hold_edges_in_reset = 0;
  int          core_reset_edges = 0;
  bit          whole_expected_next = 1'b0;
  bit          acquisition_due = 1'b0;
  realtime     acquisition_after = -1.0;
  realtime     forced_exit_time = -1.0;
  int          trigger_length = 11;

  // Judging each packet by the transmitted symbol that ended last
  bit          symbol_judged = 1'b0;
  int          symbol_end_phase = -1;
  int          worst_symbol_latency = 0;
  int          judged_packets = 0;
  bit          header_judged = 1'b0;
  int          fade_first_line = -1;
  int          fade_end_line = -1;
  int          return_symbols = 0;

  // The packet that was open when the stall began, and how it ended. It is found by time,
  // because after a reset the new acquisition numbers its symbols from 2 again, so the
  // stalled symbol's number does not name one packet.
  int          stalled_payload = -1;
  bit          stalled_truncated = 1'b0;

  // Decision packets whose headers came after the decoder reset of the stall runs, as
  // 2 * symbol + sideband, and whether each ended truncated
  realtime     dec_reset_release = -1.0;
  int          restart_count = 0;
  int          restart_code [RestartPackets];
  bit          restart_truncated [RestartPackets];

  // Packets of the stalled symbol and the next, by sideband
  int          stall_symbol = -1;
  bit          stall_acquisition_over = 1'b0;
  int          stall_outcome [2][2] = '{'{OutcomeMissing, OutcomeMissing}, '{OutcomeMissing, OutcomeMissing}};
  bit          stall_exact [2] = '{1'b1, 1'b1};

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorPrintLimit) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int core_cycles(realtime span);
    return int'($ceil(span / core_period));
  endfunction

  task automatic finish_run();
    $display("%0d errors in %0d checks", errors, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Register map facts
  function automatic bit is_rw(logic [5:0] address);
    return address <= 6'h07;
  endfunction

  function automatic logic [23:0] rw_mask(logic [5:0] address);
    case (address)
      6'h00:   return 24'h000001;
      6'h01:   return 24'h0007FF;
      6'h02:   return 24'h0007FF;
      6'h03:   return 24'h000077;
      6'h04:   return 24'h0000FF;
      6'h05:   return 24'h00000F;
      6'h06:   return 24'h00000F;
      default: return 24'h000FFF;
    endcase
  endfunction

  function automatic logic [23:0] reset_value(logic [5:0] address);
    case (address)
      6'h00:   return 24'h000001;
      6'h01:   return 24'd451;
      6'h02:   return 24'd451;
      6'h03:   return 24'h000031;
      6'h04:   return 24'h000040;
      6'h05:   return 24'd8;
      6'h06:   return 24'd4;
      6'h07:   return 24'h000222;
      default: return 24'h000000;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int address = 0; address < 64; address++) begin
      shadow[address] = reset_value(6'(address));
    end
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // The runs of a front-end reset in a stall drive the frames of reset_transform, which go on
  // long enough for two symbols of the new acquisition, with their own stall and resets
  function automatic string case_name();
    case (test_name)
      "fe_reset_stall", "fe_reset_stall_upper": return "reset_transform";
      default:                                  return test_name;
    endcase
  endfunction

  task automatic load_case();
    string folder;
    string names [5] = '{"params.hex", "frames.hex", "expected.hex", "symbols.hex", "bits.hex"};

    folder = {"tests/cases/", case_name(), "/"};
    foreach (names[index]) begin
      if (!file_exists({folder, names[index]})) begin
        fail($sformatf("case file %s%s is missing", folder, names[index]));
        finish_run();
      end
    end

    $readmemh({folder, "params.hex"}, params);
    line_count     = int'(params[0]);
    word_count     = int'(params[1]);
    symbol_count   = int'(params[2]);
    bit_count      = int'(params[3]);
    allowed_errors = int'(params[4]);
    exact_mode     = params[6][0];
    property_mode  = params[6][1];

    `CHECK(line_count > 0 && line_count <= MaxLines, $sformatf("frame count %0d out of range", line_count));
    `CHECK(word_count <= MaxWords, $sformatf("word count %0d out of range", word_count));
    `CHECK(symbol_count <= MaxSymbols, $sformatf("symbol count %0d out of range", symbol_count));
    `CHECK(bit_count <= MaxWords, $sformatf("bit line count %0d out of range", bit_count));
    `CHECK(params[7] == 0, "case asks the bench to leave out configuration writes");
    `CHECK(exact_mode != property_mode, $sformatf("case flags %0h name neither or both check modes", params[6]));
    if (errors != 0) begin
      finish_run();
    end

    $readmemh({folder, "frames.hex"}, frame_lines);
    if (word_count > 0) begin
      $readmemh({folder, "expected.hex"}, expected_words);
    end
    if (symbol_count > 0) begin
      $readmemh({folder, "symbols.hex"}, symbol_lines);
    end
    if (bit_count > 0) begin
      $readmemh({folder, "bits.hex"}, bit_lines);
    end
    $display("[%0t] case %s: %0d frames, %0d expected words, %0d symbols, %0d dB, %s",
             $realtime, test_name, line_count, word_count, symbol_count, params[5],
             exact_mode ? "exact compare" : "property checks");
  endtask

  // Split expected words into packets
  task automatic index_expected();
    int word;
    int payload;

    word = 0;
    payload = 0;
    expected_packets = 0;
    symbol_pointer = 0;
    while (word < word_count) begin
      int length;
      logic [31:0] header;

      header = expected_words[word][31:0];
      length = 1;
      while (word + length < word_count && !expected_words[word + length - 1][32] && length < 48) begin
        length++;
      end
      `CHECK(header[31:30] == 2'b01 && expected_words[word + length - 1][32],
            $sformatf("expected.hex word %0d does not start a whole decision packet", word));
      expected_start[expected_packets]        = word;
      expected_length[expected_packets]       = length;
      expected_symbol[expected_packets]       = int'(header[15:0]);
      expected_sideband[expected_packets]     = int'(header[29]);
      expected_payload_base[expected_packets] = payload;
      expected_symbol_index[expected_packets] = find_symbol(int'(header[15:0]));
      payload += length - 2;
      word += length;
      expected_packets++;
    end
    `CHECK(payload == bit_count, $sformatf("bits.hex has %0d lines for %0d payload words", bit_count, payload));
  endtask

  function automatic int find_symbol(int symbol);
    for (int index = symbol_pointer; index < symbol_count; index++) begin
      if (int'(symbol_lines[index][63:48]) == symbol) begin
        symbol_pointer = index;
        return index;
      end
    end
    return -1;
  endfunction

  // Side words that the bench adds
  function automatic void schedule_side(int line, logic [31:0] word, int low = -1, int high = -1);
    int place;

    place = queued_line.size();
    while (place > 0 && queued_line[place - 1] > line) begin
      place--;
    end
    queued_line.insert(place, line);
    queued_word.insert(place, word);
    queued_low.insert(place, low);
    queued_high.insert(place, high);
  endfunction

  function automatic logic [31:0] request_word(logic [5:0] address);
    return {2'b10, address, 24'h000000};
  endfunction

  function automatic logic [31:0] write_word(logic [5:0] address, logic [23:0] value);
    return {2'b01, address, value};
  endfunction

  function automatic logic [31:0] pick_side_word(int line, logic [7:0] command, logic [31:0] side);
    logic [31:0] word;

    if (forced_side.exists(line)) begin
      bench_words_used = 1'b1;
      return forced_side[line];
    end
    if (command != 8'h00 || side[31:30] != 2'b00) begin
      return side;
    end
    if (queued_line.size() > 0 && queued_line[0] <= line) begin
      void'(queued_line.pop_front());
      word = queued_word.pop_front();
      if (queued_low[0] >= 0) begin
        expect_low_by_line[line]  = queued_low[0];
        expect_high_by_line[line] = queued_high[0];
      end
      void'(queued_low.pop_front());
      void'(queued_high.pop_front());
      bench_words_used = 1'b1;
      return word;
    end
    if (probes_on) begin
      word = request_word(6'h20 + 6'(probe_count % 32));
      probe_count++;
      bench_words_used = 1'b1;
      return word;
    end
    return side;
  endfunction

  // Front-end driver
  task automatic send_beat(logic [3:0] nibble, logic strobe, int line);
    #(DriveDelay);
    fe_data   = nibble;
    fe_strobe = strobe;
    #(FeHalf - DriveDelay);
    clk_fe = 1'b0;
    #(FeHalf);
    clk_fe = 1'b1;
    observe_beat(nibble, strobe, line);
  endtask

  task automatic stop_clock(int line, int frames);
    realtime stop_begin;
    realtime stop_span;

    stop_begin = $realtime;
    stop_span  = frames * 16 * FePeriod;
    $display("[%0t] line %0d: clk_fe stopped for %0d frames", $realtime, line, frames);
    #(FeHalf);
    clk_fe = 1'b0;
    #(stop_span - FeHalf);
    line_done_time[line] = $realtime;

    // Long stops take the receiver out of decode, so the broken window must give no packet
    if (stop_span > 600 * core_period) begin
      add_blackout(stop_begin + 1000 * core_period, $realtime + symbol_time);
      truncation_allowed_until = stop_begin + 3000 * core_period;
      disturbance_end = $realtime + symbol_time;
      restart_allowed = 1'b1;
    end
  endtask

  task automatic drive_frames();
    // Run clk_fe without frames first, so that its reset synchronizer releases
    for (int beat = 0; beat < 32; beat++) begin
      send_beat(4'h0, 1'b0, -1);
    end

    for (int line = 0; line < line_count; line++) begin
      logic [7:0]  command;
      logic [63:0] frame;

      current_line = line;
      command = frame_lines[line][71:64];
      frame   = frame_lines[line][63:0];
      if (command == 8'h01) begin
        stop_clock(line, int'(frame[31:0]));
        continue;
      end
      if (!(command == 8'h00 || command == 8'h03 || (command >= 8'h21 && command <= 8'h2F))) begin
        fail($sformatf("frames.hex line %0d has unknown command %02h", line, command));
      end
      frame[31:0] = pick_side_word(line, command, frame[31:0]);
      if (first_frame_time < 0) begin
        first_frame_time = $realtime;
      end
      -> frame_started;

      for (int beat = 0; beat < 16; beat++) begin
        logic strobe;

        strobe = (command == 8'h00 && beat == 0) ||
                 (command[7:4] == 4'h2 && (beat == 0 || beat == int'(command[3:0])));
        send_beat(frame[63 - 4 * beat -: 4], strobe, line);
      end
      line_done_time[line] = $realtime;

      if (line % SymbolLines == SymbolLines - 1) begin
        $display("[%0t] %0d of %0d frames sent", $realtime, line + 1, line_count);
      end
    end
  endtask

  // Beat-level model of the receiver's framing rules
  localparam int ModelWait    = 0;
  localparam int ModelInFrame = 1;
  localparam int ModelDone    = 2;

  task automatic observe_beat(logic [3:0] nibble, logic strobe, int line);
    if (!rst_fe_n) begin
      model_state = ModelWait;
      return;
    end
    if (strobe) begin
      if (model_state == ModelInFrame) begin
        model_errors++;
      end
      model_state      = ModelInFrame;
      model_count      = 1;
      model_frame      = {60'h0, nibble};
      model_first_time = $realtime;
      model_line       = line;
      return;
    end
    case (model_state)
      ModelInFrame: begin
        model_frame = {model_frame[59:0], nibble};
        model_count++;
        if (model_count == 16) begin
          model_state = ModelDone;
          frame_complete(model_frame, model_line);
        end
      end
      ModelDone: begin
        model_errors++;
        model_state = ModelWait;
      end
      default: ;
    endcase
  endtask

  // Apply a completed frame's side word
  task automatic frame_complete(logic [63:0] frame, int line);
    logic [1:0]  kind;
    logic [5:0]  address;
    logic [23:0] value;
    bit          held;

    kind    = frame[31:30];
    address = frame[29:24];
    value   = frame[23:0];
    held    = !rst_core_n;

    if (!held && kind == 2'b01 && is_rw(address)) begin
      shadow[address] = value;
      if (address == AddressControl && value[0] == 1'b0) begin
        state_idle_allowed = 1'b1;
      end
    end
    if (!held && kind == 2'b11) begin
      reserved_count++;
    end
    if (kind == 2'b10) begin
      add_request(address, line);
    end
  endtask

  // Count as a 16-bit saturating status counter does
  function automatic logic [23:0] saturated(int count);
    return (count > 32'h0000FFFF) ? 24'h00FFFF : 24'(count);
  endfunction

  task automatic add_request(logic [5:0] address, int line);
    int          index;
    int          kind;
    logic [23:0] low;
    logic [23:0] high;

    if (request_count >= MaxRequests) begin
      fail("too many status requests for the bench's table");
      return;
    end
    index = request_count;
    kind  = CheckRange;
    low   = 24'h000000;
    high  = 24'h000000;
    if (is_rw(address)) begin
      kind = CheckRw;
      low  = shadow[address];
      high = rw_mask(address);
    end else begin
      case (address)
        AddressState: begin
          low  = state_idle_allowed ? 24'd0 : 24'd1;
          high = 24'd2;
        end
        AddressSymbol: high = 24'h00FFFF;
        AddressErrors: begin
          low  = counts_exact ? saturated(model_errors) : 24'd0;
          high = counts_exact ? saturated(model_errors) : 24'h00FFFF;
        end
        AddressReserved: begin
          low  = counts_exact ? saturated(reserved_count) : 24'd0;
          high = counts_exact ? saturated(reserved_count) : 24'h00FFFF;
        end
        AddressSlips:     high = 24'h00FFFF;
        AddressFreqLower: high = 24'hFFFFFF;
        AddressFreqUpper: high = 24'hFFFFFF;
        AddressTruncated: begin
          low  = 24'(truncated_seen);
          high = (stall_end >= 0) ? 24'(truncated_seen) : 24'(truncated_seen + 2);
        end
        AddressPeak: high = 24'h0003FF;
        AddressId: begin
          low  = ChipId;
          high = ChipId;
        end
        default: ;
      endcase
    end
    if (expect_low_by_line.exists(line)) begin
      kind = CheckRange;
      low  = 24'(expect_low_by_line[line]);
      high = 24'(expect_high_by_line[line]);
    end
    request_address[index]  = address;
    request_time[index]     = $realtime;
    request_first[index]    = model_first_time;
    request_line[index]     = line;
    request_check[index]    = kind;
    request_low[index]      = low;
    request_high[index]     = high;
    request_answered[index] = 1'b0;
    request_count++;
  endtask

  // Match a status packet to the oldest outstanding request for its address
  task automatic status_arrived(logic [5:0] address, logic [23:0] value);
    int match;

    match = -1;
    for (int index = next_request; index < request_count; index++) begin
      if (!request_answered[index] && request_address[index] == address) begin
        match = index;
        break;
      end
    end
    checks++;
    if (match < 0) begin
      fail($sformatf("status packet for address %02h answers no outstanding request (duplicate, stale or out of order)",
                     address));
      return;
    end
    request_answered[match] = 1'b1;
    request_value[match]    = value;
    next_request = match + 1;

    case (request_check[match])
      CheckRw: begin
        logic [23:0] mask;
        logic [23:0] upper_bits;

        mask = request_high[match];
        upper_bits = value & ~mask;
        `CHECK((value & mask) == (request_low[match] & mask) &&
              (upper_bits == 24'h0 || upper_bits == (request_low[match] & ~mask)),
              $sformatf("register %02h read %06h, written %06h (line %0d)",
                        address, value, request_low[match], request_line[match]));
      end
      default: begin
        `CHECK(value >= request_low[match] && value <= request_high[match],
              $sformatf("register %02h read %06h, expected %06h to %06h (line %0d)",
                        address, value, request_low[match], request_high[match], request_line[match]));
      end
    endcase
  endtask

  // Which requests must, may or must not give a packet
  function automatic int request_class(int index);
    realtime moment;
    int      result;

    moment = request_time[index];
    result = Required;

    // The port keeps only four requests while a stalled packet stays open
    if (stall_start >= 0 && moment >= stall_start - 1000 * core_period &&
        (stall_end < 0 || moment <= stall_end + 1000 * core_period)) begin
      result = Optional;
    end
    for (int pulse = 0; pulse < pulse_count; pulse++) begin
      realtime asserted;
      realtime released;
      realtime header;

      asserted = pulse_assert[pulse];
      released = pulse_release[pulse];
      header   = pulse_header[pulse];
      case (pulse_kind[pulse])
        ResetCore: begin
          if (moment >= asserted && moment < released - 6 * core_period) begin
            return Forbidden;
          end
          if (moment >= released - 6 * core_period && moment < released - 4.5 * core_period) begin
            result = Optional;
          end
          if (moment >= asserted - 1500 * core_period && moment < asserted) begin
            result = Optional;
          end
        end
        ResetFe: begin
          if (moment >= asserted - 5 * core_period && moment < asserted) begin
            result = Optional;
          end
          if (request_first[index] >= released && request_first[index] < released + 2.5 * FePeriod) begin
            result = Optional;
          end
        end
        // Requests queue through a decoder hold, four at most, with those already waiting
        default: begin
          if (moment >= asserted - 1500 * core_period && moment <= released + DecHoldCycles * core_period) begin
            result = Optional;
          end
        end
      endcase
    end
    return result;
  endfunction

  function automatic void judge_requests();
    int optional_answered;
    int optional_dropped;

    optional_answered = 0;
    optional_dropped  = 0;
    for (int index = 0; index < request_count; index++) begin
      int kind;

      kind = request_class(index);
      checks++;
      case (kind)
        Required: begin
          if (!request_answered[index]) begin
            fail($sformatf("status request for %02h in line %0d gave no packet",
                           request_address[index], request_line[index]));
          end
        end
        Forbidden: begin
          if (request_answered[index]) begin
            fail($sformatf("status request for %02h in line %0d, taken during a reset, gave a packet",
                           request_address[index], request_line[index]));
          end
        end
        default: begin
          if (request_answered[index]) begin
            optional_answered++;
          end else begin
            optional_dropped++;
          end
        end
      endcase
    end
    $display("[%0t] status: %0d requests, %0d at a reset edge answered, %0d dropped",
             $realtime, request_count, optional_answered, optional_dropped);
  endfunction

  function automatic void add_blackout(realtime start, realtime stop);
    if (blackout_count < 16) begin
      blackout_start[blackout_count] = start;
      blackout_end[blackout_count]   = stop;
      blackout_count++;
    end
  endfunction

  // Outcomes that the long stall allows for the stalled symbol's packets. The next
  // symbol's packets must be whole whatever the stall.
  function automatic logic [2:0] stall_outcomes(int sideband);
    logic [2:0] whole;
    logic [2:0] missing;
    logic [2:0] truncated;

    whole     = 3'(1 << OutcomeWhole);
    missing   = 3'(1 << OutcomeMissing);
    truncated = 3'(1 << OutcomeTruncated);
    if (sideband == 0) begin
      if (long_stall_edges <= LosslessStallEdges) begin
        return whole;
      end
      return (long_stall_edges < 2 * LosslessStallEdges) ? (whole | truncated) : truncated;
    end
    if (FftEngines == 1) begin
      if (long_stall_edges <= OneEngineLosslessStallEdges) begin
        return whole;
      end
      return (long_stall_edges < 2 * OneEngineLosslessStallEdges) ? (whole | missing) : missing;
    end
    return (long_stall_edges <= LosslessStallEdges) ? whole : (whole | missing | truncated);
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OutcomeWhole:     return "whole";
      OutcomeTruncated: return "truncated";
      default:          return "missing";
    endcase
  endfunction

  // Stalled symbol and the next against the allowed outcomes
  function automatic void judge_stall();
    for (int offset = 0; offset < 2; offset++) begin
      for (int sideband = 0; sideband < 2; sideband++) begin
        logic [2:0] allowed;
        int         outcome;

        allowed = (offset == 0) ? stall_outcomes(sideband) : 3'(1 << OutcomeWhole);
        outcome = stall_outcome[offset][sideband];
        `CHECK(allowed[outcome],
              $sformatf("symbol %0d sideband %0d is %s after a stall of %0d clk_dec cycles with FFT_ENGINES = %0d",
                        stall_symbol + offset, sideband, outcome_name(outcome), long_stall_edges, FftEngines));
      end
      `CHECK(find_expected(stall_symbol + 1, offset) >= 0,
            $sformatf("expected.hex has no packet of symbol %0d sideband %0d to follow the stall",
                      stall_symbol + 1, offset));
    end
    $display("[%0t] stall of %0d clk_dec cycles: symbol %0d %s and %s, symbol %0d %s and %s", $realtime,
             long_stall_edges, stall_symbol, outcome_name(stall_outcome[0][0]), outcome_name(stall_outcome[0][1]),
             stall_symbol + 1, outcome_name(stall_outcome[1][0]), outcome_name(stall_outcome[1][1]));
  endfunction

  // Decision packet checks
  function automatic int bit_errors(int packet_start_payload, int length);
    int count;

    count = 0;
    for (int word = 0; word < length; word++) begin
      for (int value = 0; value < 8; value++) begin
        logic hard;

        hard = packet_words[1 + word][4 * value + 3];
        if (hard != bit_lines[packet_start_payload + word][value]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void compare_packet(int expected, string origin, bit words = 1'b1);
    int mismatches;
    int first_bad;

    mismatches = 0;
    first_bad  = -1;
    checks++;
    if (packet_length != expected_length[expected]) begin
      fail($sformatf("%s packet %0d (symbol %0d, sideband %0d) has %0d words, expected %0d",
                     origin, expected, expected_symbol[expected], expected_sideband[expected],
                     packet_length, expected_length[expected]));
      return;
    end
    for (int word = 0; words && word < packet_length; word++) begin
      logic [35:0] want;
      logic [35:0] seen;

      want = expected_words[expected_start[expected] + word];
      seen = {3'b000, word == packet_length - 1, packet_words[word]};
      if (want != seen) begin
        mismatches++;
        if (first_bad < 0) begin
          first_bad = word;
        end
      end
    end
    if (words && mismatches != 0) begin
      fail($sformatf("%s packet %0d (symbol %0d, sideband %0d): %0d words differ, first word %0d is %08h, expected %08h",
                     origin, expected, expected_symbol[expected], expected_sideband[expected], mismatches, first_bad,
                     packet_words[first_bad], expected_words[expected_start[expected] + first_bad][31:0]));
    end

    // Hard decisions against the transmitted bits
    if (expected_symbol_index[expected] >= 0 && symbol_lines[expected_symbol_index[expected]][32]) begin
      int count;

      count = bit_errors(expected_payload_base[expected], PayloadWords);
      `CHECK(count <= allowed_errors,
            $sformatf("symbol %0d sideband %0d: %0d hard-decision errors, at most %0d allowed",
                      expected_symbol[expected], expected_sideband[expected], count, allowed_errors));
      if (expected_sideband[expected] == 0) begin
        lower_bit_errors = count;
      end else begin
        $display("[%0t] symbol %0d: hard-decision errors %0d lower, %0d upper", $realtime,
                 expected_symbol[expected], lower_bit_errors, count);
      end
    end
  endfunction

  function automatic int find_expected(int symbol, int sideband);
    for (int packet = 0; packet < expected_packets; packet++) begin
      if (expected_symbol[packet] == symbol && expected_sideband[packet] == sideband) begin
        return packet;
      end
    end
    return -1;
  endfunction

  task automatic finish_decision_packet(bit truncated, realtime taken);
    int      symbol;
    int      sideband;
    int      expected;
    realtime header_time;

    symbol      = int'(packet_words[0][15:0]);
    sideband    = int'(packet_words[0][29]);
    header_time = packet_header_time;
    received_packets++;
    last_trailer_time = taken;

    // The packet that the long stall caught open
    if (stall_start >= 0 && header_time <= stall_start && taken > stall_start) begin
      stalled_payload   = packet_length - 2;
      stalled_truncated = truncated;
    end

    // The first packets after the decoder reset of the stall runs
    if (dec_reset_release >= 0 && header_time > dec_reset_release) begin
      if (restart_count < RestartPackets) begin
        restart_code[restart_count]      = 2 * symbol + sideband;
        restart_truncated[restart_count] = truncated;
      end
      restart_count++;
    end

    // Packets around the long stall, in the acquisition in which it began
    if (stall_symbol >= 0 && !stall_acquisition_over && symbol >= stall_symbol && symbol <= stall_symbol + 1) begin
      stall_outcome[symbol - stall_symbol][sideband] = truncated ? OutcomeTruncated : OutcomeWhole;
    end

    // A sideband that lost a packet to the stall is no longer compared word by word, because its
    // channel unit then tracks from estimates that the model does not have
    if (stall_start >= 0 && have_previous) begin
      for (int skipped = 2 * previous_symbol + previous_sideband + 1; skipped < 2 * symbol + sideband; skipped++) begin
        stall_exact[skipped % 2] = 1'b0;
      end
    end

    // Truncation only where the run allows it
    if (truncated) begin
      truncated_seen++;
      truncated_total++;
      `CHECK(taken <= truncation_allowed_until,
            $sformatf("symbol %0d sideband %0d closed by a truncated trailer after %0d payload words",
                      symbol, sideband, packet_length - 2));
      `CHECK(!(forced_exit_time >= 0 && taken >= forced_exit_time &&
               taken < forced_exit_time + ForcedDrainCycles * core_period),
            $sformatf("symbol %0d sideband %0d truncated %0.0f core cycles after rst_fe_n fell, within the forced exit's drain",
                      symbol, sideband, (taken - forced_exit_time) / core_period));
      $display("[%0t] symbol %0d sideband %0d: truncated after %0d payload words", $realtime, symbol,
               sideband, packet_length - 2);
    end else begin
      whole_packets++;
      if (header_time > disturbance_end) begin
        resumed_packets++;
      end
    end

    // Stream resumes with a whole packet after rst_dec_n
    if (whole_expected_next) begin
      whole_expected_next = 1'b0;
      `CHECK(!truncated, $sformatf("first packet after rst_dec_n release (symbol %0d) is truncated", symbol));
    end

    // No header from a broken window
    for (int window = 0; window < blackout_count; window++) begin
      `CHECK(!(header_time >= blackout_start[window] && header_time < blackout_end[window]),
            $sformatf("decision packet for symbol %0d sideband %0d taken at %0t, inside a window that must give none",
                      symbol, sideband, header_time));
    end

    // Exact compare in order
    if (exact_mode) begin
      if (received_packets > expected_packets) begin
        fail($sformatf("decision packet for symbol %0d sideband %0d beyond the %0d expected packets",
                       symbol, sideband, expected_packets));
      end else begin
        expected = received_packets - 1;
        compare_packet(expected, "decision");
        if (sideband == 1 && !truncated) begin
          measure_latency(expected, taken);
        end
      end
    end else if (match_allowed && !truncated) begin
      expected = find_expected(symbol, sideband);
      if (expected >= 0) begin
        compare_packet(expected, "matched", stall_start < 0 || stall_exact[sideband]);
      end
    end
    if (stall_start >= 0 && truncated) begin
      stall_exact[sideband] = 1'b0;
    end
    if (symbol_judged && !truncated) begin
      judge_by_symbol(symbol, sideband, taken);
    end

    // Order of symbols and sidebands
    if (property_mode) begin
      if (have_previous) begin
        bit in_order;
        bit later;
        bit upper_lost;
        logic [2:0] upper_allowed;

        upper_allowed = stall_outcomes(1);
        in_order = (sideband == 1 - previous_sideband) &&
                   (symbol == (previous_sideband == 1 ? previous_symbol + 1 : previous_symbol));
        later = (symbol > previous_symbol) || (symbol == previous_symbol && sideband > previous_sideband);
        upper_lost = stall_symbol >= 0 && !stall_acquisition_over && previous_symbol == stall_symbol &&
                     previous_sideband == 0 && symbol == stall_symbol + 1 && sideband == 0 &&
                     upper_allowed[OutcomeMissing];
        `CHECK(in_order || restart_allowed || (gap_allowed && later) || upper_lost,
              $sformatf("decision packet for symbol %0d sideband %0d follows symbol %0d sideband %0d",
                        symbol, sideband, previous_symbol, previous_sideband));
      end
      have_previous     = 1'b1;
      previous_symbol   = symbol;
      previous_sideband = sideband;
      gap_allowed       = truncated;
      restart_allowed   = 1'b0;
    end

    if (sideband == 1 && !truncated) begin
      whole_uppers++;
      if (test_name == "workload" && last_upper_symbol >= 0 && symbol == last_upper_symbol + 1) begin
        real interval;

        interval = (taken - last_upper_time) / core_period;
        interval_sum += interval;
        interval_count++;
        `CHECK(interval > SymbolCycles - 2000 && interval < SymbolCycles + 2000,
              $sformatf("symbol %0d came %0.0f core cycles after the last", symbol, interval));
      end
      last_upper_time   = taken;
      last_upper_symbol = symbol;
      if (!exact_mode) begin
        $display("[%0t] symbol %0d: both packets received", $realtime, symbol);
      end
      -> upper_done;
    end else if (!truncated) begin
      -> lower_done;
    end
  endtask

  function automatic void measure_latency(int expected, realtime taken);
    int index;
    int line;
    int cycles;

    index = expected_symbol_index[expected];
    if (index < 0) begin
      fail($sformatf("symbol %0d is missing from symbols.hex", expected_symbol[expected]));
      return;
    end
    line = int'(symbol_lines[index][31:0]);
    if (line >= line_count) begin
      fail($sformatf("symbols.hex names line %0d beyond the frames", line));
      return;
    end
    if (line >= current_line) begin
      $display("[%0t] symbol %0d: both packets match, before the symbol's last frame", $realtime,
               expected_symbol[expected]);
      return;
    end
    cycles = core_cycles(taken - line_done_time[line]);
    latency_symbols++;
    if (cycles > worst_latency) begin
      worst_latency = cycles;
    end
    $display("[%0t] symbol %0d: both packets match, latency %0d core cycles", $realtime,
             expected_symbol[expected], cycles);
  endfunction

  // Last line of the latest transmitted symbol that ended before a time
  function automatic int symbol_end_line(realtime taken);
    int line;

    line = current_line - ((current_line - symbol_end_phase) % SymbolLines + SymbolLines) % SymbolLines;
    while (line >= 0 && !(line_done_time[line] > 0 && line_done_time[line] <= taken)) begin
      line -= SymbolLines;
    end
    return line;
  endfunction

  // Latency and hard decisions of a packet against the transmitted symbol before it.
  // This needs neither the model's packets nor its symbol numbers, so it also
  // holds after a disturbance that the model does not see.
  function automatic void judge_by_symbol(int symbol, int sideband, realtime taken);
    int line;
    int cycles;

    line = symbol_end_line(taken);
    if (line < 0) begin
      fail($sformatf("symbol %0d sideband %0d came before any transmitted symbol ended", symbol, sideband));
      return;
    end
    cycles = core_cycles(taken - line_done_time[line]);
    judged_packets++;
    if (cycles > worst_symbol_latency) begin
      worst_symbol_latency = cycles;
    end
    `CHECK(cycles <= LatencyLimit,
          $sformatf("symbol %0d sideband %0d: trailer %0d core cycles after the last frame (line %0d) of the symbol before it, limit %0d",
                    symbol, sideband, cycles, line, LatencyLimit));

    // Hard decisions, where the model decoded the same transmitted symbol
    if (!exact_mode) begin
      for (int index = 0; index < symbol_count; index++) begin
        if (int'(symbol_lines[index][31:0]) != line || !symbol_lines[index][32]) begin
          continue;
        end
        for (int packet = 0; packet < expected_packets; packet++) begin
          int count;

          if (expected_symbol_index[packet] != index || expected_sideband[packet] != sideband) begin
            continue;
          end
          count = bit_errors(expected_payload_base[packet], PayloadWords);
          `CHECK(count <= allowed_errors,
                $sformatf("symbol %0d sideband %0d (transmitted symbol ending in line %0d): %0d hard-decision errors, at most %0d allowed",
                          symbol, sideband, line, count, allowed_errors));
        end
        break;
      end
    end
  endfunction

  // First decision header against the last frame of the transmitted symbol before it
  function automatic void judge_first_header(logic [31:0] header, realtime taken);
    int line;
    int cycles;

    line = symbol_end_line(taken);
    if (line < 0) begin
      fail($sformatf("first decision header %08h came before any transmitted symbol ended", header));
      return;
    end
    cycles = core_cycles(taken - line_done_time[line]);
    $display("[%0t] first decision header %08h: %0d core cycles after the last frame (line %0d) of its symbol",
             $realtime, header, cycles, line);
    `CHECK(!header[29], $sformatf("first decision header %08h is not a lower one", header));
    `CHECK(cycles <= HeaderLimit,
          $sformatf("first lower header %0d core cycles after the last frame (line %0d) of its symbol, limit %0d",
                    cycles, line, HeaderLimit));
  endfunction

  // Parse one word taken at a rising edge of clk_dec
  localparam int ParseIdle     = 0;
  localparam int ParseDecision = 1;
  localparam int ParseStatus   = 2;

  task automatic take_word(logic [31:0] data, logic last, realtime taken);
    case (parse_state)
      ParseIdle: begin
        `CHECK(!last, $sformatf("dec_last with a packet's first word %08h", data));
        if (data[31:30] == 2'b01) begin
          `CHECK(data[28:16] == 13'h0, $sformatf("decision header %08h has bits set in [28:16]", data));
          if (dec_release_pending) begin
            dec_release_pending = 1'b0;
            whole_expected_next = 1'b1;
            pulse_header[pulse_count - 1] = taken;
          end
          if (first_header_time < 0) begin
            first_header_time = taken;
            if (header_judged) begin
              judge_first_header(data, taken);
            end
          end
          if (acquisition_due && taken > acquisition_after) begin
            acquisition_due = 1'b0;
            `CHECK(data[15:0] == 16'd2 && !data[29],
                  $sformatf("first decision header after the reset is %08h, not symbol 2 of a new acquisition", data));
          end
          packet_words[0]    = data;
          packet_length      = 1;
          packet_header_time = taken;
          parse_state        = ParseDecision;
        end else if (data[31:30] == 2'b10) begin
          `CHECK(data[23:0] == 24'h0, $sformatf("status header %08h has bits set in [23:0]", data));
          status_address = data[29:24];
          parse_state    = ParseStatus;
        end else begin
          fail($sformatf("word %08h outside a packet", data));
        end
      end

      ParseStatus: begin
        `CHECK(last, "status data word without dec_last");
        `CHECK(data[31:24] == 8'h0, $sformatf("status data word %08h has bits set in [31:24]", data));
        status_arrived(status_address, data[23:0]);
        parse_state = ParseIdle;
      end

      default: begin
        if (packet_length < 64) begin
          packet_words[packet_length] = data;
        end
        packet_length++;
        if (!last) begin
          `CHECK(packet_length <= PayloadWords + 1, "decision packet runs past 45 payload words");
          if (trigger_armed && packet_length == trigger_length &&
              (trigger_any_sideband || packet_words[0][29] == trigger_upper)) begin
            trigger_armed = 1'b0;
            -> reset_trigger;
          end
          if (stall_armed && packet_words[0][29] == stall_upper && packet_length == 4) begin
            stall_armed     = 1'b0;
            stall_remaining = long_stall_edges;
            stall_start     = taken;
            stall_symbol    = int'(packet_words[0][15:0]);
            if (((stall_outcomes(0) | stall_outcomes(1)) & 3'(1 << OutcomeTruncated)) != 0) begin
              truncation_allowed_until = taken + (long_stall_edges * 2 + 40000) * core_period;
            end
            $display("[%0t] holding dec_ready low for %0d clk_dec cycles", $realtime, long_stall_edges);
          end
        end else begin
          bit truncated;

          truncated = data[24];
          `CHECK(data[31:30] == 2'b11, $sformatf("decision packet ends with %08h, not a trailer", data));
          `CHECK(data[29] == packet_words[0][29] && data[15:0] == packet_words[0][15:0],
                $sformatf("trailer %08h does not match header %08h", data, packet_words[0]));
          `CHECK(data[28:25] == 4'h0 && data[23:16] == 8'h0, $sformatf("trailer %08h has reserved bits set", data));
          `CHECK(truncated == (packet_length < PayloadWords + 2),
                $sformatf("trailer %08h after %0d payload words", data, packet_length - 2));
          finish_decision_packet(truncated, taken);
          parse_state = ParseIdle;
        end
      end
    endcase
  endtask

  // Decoder port, checked half a clk_dec period before each rising edge
  always @(negedge clk_dec) begin
    realtime rising;
    bit      port_reset;

    rising = $realtime + core_period;
    port_reset = !rst_dec_n || !rst_core_n;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    // Skip idle edges quickly, since most edges carry no word
    if (!port_reset && dec_valid === 1'b0 && !previous_hold && hold_edges_in_reset == 0 &&
        ready_forced == 0 && stall_remaining == 0 && gap_remaining == 0) begin
      if (edges_since_reset < 1000000) begin
        edges_since_reset++;
      end
      checks++;
      previous_data = dec_data;
      previous_last = dec_last;
    end else begin
      port_edge(rising, port_reset);
    end
  end

  task automatic port_edge(realtime rising, bit port_reset);
    bit ready;

    if (port_reset) begin
      edges_since_reset = 0;
    end else if (edges_since_reset < 1000000) begin
      edges_since_reset++;
    end

    // Valid is low during a decoder reset, and from the third clk_dec edge of a core reset
    if (!rst_dec_n || core_reset_edges > CoreResetValidEdges) begin
      `CHECK(dec_valid !== 1'b1, "dec_valid high while the output port is held");
    end
    hold_edges_in_reset = port_reset ? hold_edges_in_reset + 1 : 0;

    // No unknown control outputs after reset
    if (edges_since_reset >= 4) begin
      `CHECK(!$isunknown(dec_valid), "dec_valid unknown");
      if (dec_valid === 1'b1) begin
        `CHECK(!$isunknown(dec_last), "dec_last unknown while dec_valid");
        `CHECK(!$isunknown(dec_data), "dec_data unknown while dec_valid");
      end
    end

    // Hold under back-pressure
    if (previous_hold && !port_reset) begin
      `CHECK(dec_valid === 1'b1 && dec_data === previous_data && dec_last === previous_last,
            "dec_data, dec_valid or dec_last changed while dec_ready was low");
    end

    // Ready for the coming edge
    if (ready_forced > 0) begin
      ready = 1'b1;
      ready_forced--;
    end else if (stall_remaining > 0) begin
      ready = 1'b0;
      stall_remaining--;
      if (stall_remaining == 0) begin
        stall_end = rising;
        disturbance_end = rising;
        $display("[%0t] long stall ends", $realtime);
      end
    end else if (gap_remaining > 0) begin
      ready = 1'b0;
      gap_remaining--;
    end else if (short_gaps && next_random() % gap_odds == 0) begin
      ready = 1'b0;
      gap_remaining = int'(next_random() % gap_longest);
    end else begin
      ready = 1'b1;
    end
    dec_ready = ready;

    // Take the word at the coming edge
    if (dec_valid === 1'b1 && ready && !port_reset) begin
      take_word(dec_data, dec_last, rising);
    end
    previous_hold = (dec_valid === 1'b1) && !ready && !port_reset;
    previous_data = dec_data;
    previous_last = dec_last;
  endtask

  // Clocks
  initial begin : core_clock
    realtime high;
    realtime low;

    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low  = core_period - high;
    forever begin
      #(low);
      clk_core = 1'b1;
      clk_dec  = ~clk_dec;
      #(high);
      clk_core = 1'b0;
    end
  end

  // The scan clock reaches only the root muxes while test_mode is low. It runs
  // through the resets and the first frames, long enough to show its period,
  // and then stays low, because each of its edges costs the simulator a time
  // step.
  initial begin : scan_clock
    repeat (ScanEdges) begin
      #(ScanHalf);
      clk_scan = ~clk_scan;
    end
  end

  // Reset pulses in mid-traffic
  task automatic reset_pulse(int kind, int frames_held, int early_cycles);
    int      release_line;
    realtime asserted;

    asserted = $realtime;
    release_line = current_line + frames_held;
    if (pulse_count >= MaxPulses) begin
      fail("too many reset pulses");
      return;
    end
    pulse_kind[pulse_count]   = kind;
    pulse_assert[pulse_count] = asserted;
    pulse_header[pulse_count] = -1.0;

    // Assert
    case (kind)
      ResetFe:   rst_fe_n = 1'b0;
      ResetCore: rst_core_n = 1'b0;
      default:   rst_dec_n = 1'b0;
    endcase
    counts_exact = 1'b0;
    if (kind == ResetFe) begin
      forced_exit_time = asserted;
    end

    // A new acquisition numbers its symbols from 2 again, so the upper packet that the long
    // stall may lose belongs to the acquisition before the reset only
    if (kind != ResetDec && stall_start >= 0) begin
      stall_acquisition_over = 1'b1;
    end
    if (kind != ResetDec) begin
      truncation_allowed_until = asserted + frames_held * 16 * FePeriod + 3000 * core_period;
    end
    if (kind == ResetCore) begin
      reset_shadow();
      state_idle_allowed = 1'b0;
      truncated_seen = 0;
    end
    forced_side[release_line] = request_word(AddressId);
    $display("[%0t] %s asserted in line %0d, held for %0d frames", $realtime,
             kind == ResetFe ? "rst_fe_n" : kind == ResetCore ? "rst_core_n" : "rst_dec_n",
             current_line, frames_held);

    // Release aligned to the frame that follows
    repeat (frames_held) @(frame_started);
    case (kind)
      ResetFe: begin
        #(DriveDelay + 10.0);
        rst_fe_n = 1'b1;
      end
      ResetCore: begin
        #(16 * FePeriod - early_cycles * core_period);
        rst_core_n = 1'b1;
        parse_state = ParseIdle;
      end
      default: begin
        #(DriveDelay + 17.0);
        rst_dec_n = 1'b1;
        dec_ready = 1'b1;
        ready_forced = 200;
        gap_remaining = 0;
        parse_state = ParseIdle;
        dec_release_pending = 1'b1;
      end
    endcase
    pulse_release[pulse_count] = $realtime;
    pulse_count++;
    $display("[%0t] reset released before line %0d", $realtime, release_line);

    // Effects on the decision stream
    case (kind)
      ResetDec: begin
        gap_allowed = 1'b1;
        observe_resumption(line_count - release_line >= SymbolLines, $realtime);
      end
      default: begin
        add_blackout(kind == ResetFe ? asserted + 1000 * core_period : asserted, $realtime + symbol_time);
        restart_allowed = 1'b1;
        acquisition_due = 1'b1;
        acquisition_after = $realtime;
        schedule_side(release_line + 2, request_word(AddressState), 1, 1);
        observe_resumption(line_count - release_line >= 3 * SymbolLines, $realtime + symbol_time);
      end
    endcase

    // Restore the case's configuration that the core reset cleared
    if (kind == ResetCore) begin
      for (int address = 0; address < 8; address++) begin
        if (saved_shadow[address] != reset_value(6'(address))) begin
          schedule_side(release_line + 3, write_word(6'(address), saved_shadow[address]));
        end
      end
    end
  endtask

  task automatic wait_decoding(int uppers);
    int target;

    target = whole_uppers + uppers;
    while (whole_uppers < target) begin
      @(upper_done);
    end
  endtask

  task automatic reset_run(int kind, bit in_transform = 1'b0);
    probes_on = 1'b1;

    // First pulse: rst_dec_n while packets flow, the others early in search
    if (kind == ResetDec) begin
      trigger_armed = 1'b1;
      @(reset_trigger);
      #(3.3);
      reset_pulse(kind, 3, 0);
      dec_resume_checks(0);
    end else begin
      while (current_line < 200) begin
        @(frame_started);
      end
      #(7 * FePeriod + 3.3);
      save_shadow();
      reset_pulse(kind, 4, 0);
    end

    // Second pulse while the next packets flow. For rst_core_n it comes on an upper packet so that
    // the lower one shows decoding after the first pulse, and for rst_fe_n it meets a correlator burst.
    // In reset_transform it falls inside the next symbol's transform instead.
    trigger_any_sideband = (kind == ResetDec);
    trigger_upper = (kind == ResetCore) && !in_transform;
    trigger_length = (kind == ResetFe || in_transform) ? 2 : 11;
    trigger_armed = 1'b1;
    @(reset_trigger);
    if (kind == ResetFe) begin
      do begin
        @(frame_started);
      end while (current_line % 4 != 0);
      #(BurstDelay);
    end else if (in_transform) begin
      wait_transform();
    end else begin
      #(3.3);
    end
    save_shadow();
    if (kind == ResetDec) begin
      reset_pulse(kind, 4, 0);
      dec_resume_checks(1);
    end else begin
      reset_pulse(kind, 3, 3);
    end
  endtask

  // Wait for the step of the next symbol's transform that TransformOffset names
  task automatic wait_transform();
    realtime target;
    string   transform;

    target = packet_header_time + SymbolLines * 16 * FePeriod + TransformOffset * core_period;
    if (target <= $realtime) begin
      fail("the transform for the core pulse has already begun");
      return;
    end
    transform = "transforms";
    if (FftEngines == 1) begin
      transform = "second transform";
    end
    $display("[%0t] symbol %0d: lower header taken, rst_core_n will fall at about step %0d of the next symbol's %s",
             $realtime, int'(packet_words[0][15:0]), TransformStep, transform);
    #(target - $realtime);
  endtask

  // Requests stay out of the dropped stretch, and resume after the first header
  task automatic dec_resume_checks(int pulse);
    int packets;
    int pulses;

    repeat (4) @(frame_started);
    probes_on = 1'b0;
    while (pulse_header[pulse] < 0) begin
      @(frame_started);
    end
    packets = whole_packets;
    pulses = pulse_count;
    fork
      begin
        repeat (10) @(frame_started);
        if (pulse_count == pulses) begin
          schedule_side(current_line + 1, request_word(AddressState), 2, 2);
          probes_on = 1'b1;
        end
      end
    join_none
    while (whole_packets == packets) begin
      @(upper_done or lower_done);
    end
  endtask

  // Decoding must resume after a reset only where the case has frames enough to show it
  function automatic void observe_resumption(bit enough, realtime after);
    pulse_observed[pulse_count - 1] = enough;
    if (enough) begin
      disturbance_end = after;
      resumed_packets = 0;
    end else begin
      $display("[%0t] NOTE the case ends %0d frames after this release, too soon to see decoding resume",
               $realtime, line_count - current_line);
    end
  endfunction

  function automatic void save_shadow();
    for (int address = 0; address < 8; address++) begin
      saved_shadow[address] = shadow[address];
    end
  endfunction

  // Configuration and status through the frames' side words
  task automatic config_status_run();
    int          line;
    logic [23:0] patterns [8];

    patterns = '{24'h000001, 24'h0005A5, 24'h0002DA, 24'h000042, 24'h0000A5, 24'h00000A, 24'h000005, 24'h0009C3};
    line = 40;

    // Identity and reset values
    schedule_side(line, request_word(AddressId));
    for (int address = 0; address < 8; address++) begin
      schedule_side(line, request_word(6'(address)));
    end
    schedule_side(line, request_word(AddressState), 1, 1);

    // Read-only registers
    for (int address = 16; address <= 24; address++) begin
      schedule_side(line, request_word(6'(address)));
    end

    // Unused addresses read 0
    for (int address = 8; address < 64; address++) begin
      if (address < 16 || (address > 24 && address != 31)) begin
        schedule_side(line, request_word(6'(address)));
      end
    end

    // Write each read-write register, read it back, restore and read again
    for (int address = 0; address < 8; address++) begin
      schedule_side(line, write_word(6'(address), patterns[address]));
      schedule_side(line, request_word(6'(address)));
      schedule_side(line, write_word(6'(address), 24'hFFFFFF));
      schedule_side(line, request_word(6'(address)));
    end

    // Writes to read-only and unused addresses are ignored
    schedule_side(line, write_word(AddressId, 24'h000000));
    schedule_side(line, write_word(AddressState, 24'h000003));
    schedule_side(line, write_word(AddressTruncated, 24'h00FFFF));
    schedule_side(line, write_word(6'h2A, 24'hABCDEF));
    schedule_side(line, write_word(6'h09, 24'h123456));
    schedule_side(line, request_word(AddressId));
    schedule_side(line, request_word(AddressState), 1, 1);
    schedule_side(line, request_word(AddressTruncated));
    schedule_side(line, request_word(6'h2A));
    schedule_side(line, request_word(6'h09));

    // Reserved side words are ignored but counted
    schedule_side(line, {2'b11, AddressAveraging, 24'h000077});
    schedule_side(line, {2'b11, AddressId, 24'h000000});
    schedule_side(line, 32'hC000_0000);
    schedule_side(line, request_word(AddressAveraging));
    schedule_side(line, request_word(AddressReserved));
    schedule_side(line, request_word(AddressErrors));

    // State through search and decode
    for (int periodic = 300; periodic < line_count - 200; periodic += 216) begin
      schedule_side(periodic, request_word(AddressState));
      schedule_side(periodic, request_word(AddressSymbol));
    end
  endtask

  // Saturate FRAME_ERRORS after the frames, then read it in one more frame
  task automatic frame_error_storm();
    logic [63:0] frame;

    $display("[%0t] config_status: %0d strobed beats to saturate FRAME_ERRORS", $realtime, SaturationBeats);
    for (int beat = 0; beat < SaturationBeats; beat++) begin
      send_beat(4'h0, 1'b1, -1);
    end
    for (int beat = 0; beat < 16; beat++) begin
      send_beat(4'h0, 1'b0, -1);
    end
    `CHECK(model_errors > 32'h0000FFFF, $sformatf("only %0d framing errors before the saturation read", model_errors));
    frame = {32'h0, request_word(AddressErrors)};
    for (int beat = 0; beat < 16; beat++) begin
      send_beat(frame[63 - 4 * beat -: 4], beat == 0, -1);
    end
  endtask

  // Restore values for the read-write pattern test are the values before it
  task automatic fix_restore_values();
    logic [23:0] values [8];

    for (int address = 0; address < 8; address++) begin
      values[address] = shadow[address];
    end
    foreach (queued_word[index]) begin
      if (queued_word[index][31:30] == 2'b01 && queued_word[index][23:0] == 24'hFFFFFF) begin
        queued_word[index][23:0] = values[queued_word[index][26:24]];
      end
    end
  endtask

  // Idle and back: CONTROL.enable cleared in decode
  task automatic idle_run();
    realtime written;
    int      line;

    wait_decoding(1);
    if (line_count - current_line < SymbolLines + 700) begin
      fail("case too short for the idle test");
      return;
    end
    schedule_side(current_line + 1, write_word(AddressControl, 24'h000000));
    schedule_side(current_line + 1, request_word(AddressControl));
    schedule_side(current_line + 1, request_word(AddressState), 0, 2);
    while (shadow[AddressControl] != 24'h0) begin
      @(frame_started);
    end
    written = $realtime;
    line = current_line;
    state_idle_allowed = 1'b1;
    idle_written_time = written;
    add_blackout(written + symbol_time + 5000 * core_period, written + 2 * symbol_time + 400 * 16 * FePeriod);
    truncation_allowed_until = written + symbol_time + 5000 * core_period;
    $display("[%0t] CONTROL.enable cleared", $realtime);

    // Read idle after the next symbol end, then enable again
    schedule_side(line + SymbolLines + 300, request_word(AddressState), 0, 0);
    schedule_side(line + SymbolLines + 310, write_word(AddressControl, 24'h000001));
    schedule_side(line + SymbolLines + 320, request_word(AddressControl));
    schedule_side(line + SymbolLines + 330, request_word(AddressState), 1, 1);

    // Numbering may start again once the receiver is enabled
    while (shadow[AddressControl] == 24'h0) begin
      @(frame_started);
    end
    restart_allowed = 1'b1;
  endtask

  // State read-outs against the decision stream
  function automatic void judge_state_sequence();
    bit seen_decode;
    int count;

    seen_decode = 1'b0;
    count = 0;
    for (int index = 0; index < request_count; index++) begin
      if (request_address[index] == AddressState && request_answered[index]) begin
        logic [23:0] value;
        realtime     moment;

        value  = request_value[index];
        moment = request_time[index];
        if (idle_written_time >= 0 && moment > idle_written_time) begin
          continue;
        end
        count++;
        `CHECK(!(seen_decode && value != 24'd2), $sformatf("STATE fell to %0d in line %0d without cause",
                                                          value, request_line[index]));
        if (value == 24'd2) begin
          seen_decode = 1'b1;
        end
        if (first_header_time >= 0 && moment > first_header_time) begin
          `CHECK(value == 24'd2, $sformatf("STATE %0d in line %0d after decisions began", value, request_line[index]));
        end
        if (first_header_time < 0 || moment < first_header_time - 1.2 * symbol_time) begin
          `CHECK(value == 24'd1, $sformatf("STATE %0d in line %0d before acquisition", value, request_line[index]));
        end
      end
    end
    `CHECK(count > 0, "no STATE read-out to judge");
    `CHECK(seen_decode, "STATE never read as decode");
  endfunction

  // STATE through a fade: decode until the sidebands have been gone eight symbols,
  // search before they return, decode again after reacquisition. With peaks set,
  // PEAK after reacquisition must also show the grid on the prefix.
  function automatic void judge_fade(bit peaks);
    int searching;
    int returned;
    int peak_reads;

    searching  = 0;
    returned   = 0;
    peak_reads = 0;
    for (int index = 0; index < request_count; index++) begin
      int          line;
      logic [23:0] value;
      bit          after;

      if (!request_answered[index]) begin
        continue;
      end
      line  = request_line[index];
      value = request_value[index];
      after = line >= fade_end_line + return_symbols * SymbolLines;

      // Peak position
      if (request_address[index] == AddressPeak && peaks && after) begin
        peak_reads++;
        `CHECK(int'(value) >= PeakNominal - PeakTolerance && int'(value) <= PeakNominal + PeakTolerance,
              $sformatf("PEAK %0d in line %0d after the sidebands returned, expected %0d to %0d", value, line,
                        PeakNominal - PeakTolerance, PeakNominal + PeakTolerance));
      end
      if (request_address[index] != AddressState) begin
        continue;
      end

      // Receiver state
      if (first_header_time >= 0 && request_time[index] > first_header_time && line < fade_first_line + 8 * SymbolLines) begin
        `CHECK(value == 24'd2, $sformatf("STATE %0d in line %0d, before eight symbols of the fade had ended", value, line));
      end
      if (line >= fade_first_line + LeaveSymbols * SymbolLines && line < fade_end_line) begin
        searching++;
        `CHECK(value == 24'd1, $sformatf("STATE %0d in line %0d, %0.1f symbols into the fade", value, line,
                                        real'(line - fade_first_line) / SymbolLines));
      end
      if (after) begin
        returned++;
        `CHECK(value == 24'd2, $sformatf("STATE %0d in line %0d, %0.1f symbols after the sidebands returned", value,
                                        line, real'(line - fade_end_line) / SymbolLines));
      end
    end
    `CHECK(searching > 0, "no STATE read-out late in the fade");
    `CHECK(returned > 0, "no STATE read-out after the sidebands returned");
    if (peaks) begin
      `CHECK(peak_reads > 0, "no PEAK read-out after the sidebands returned");
    end
    $display("[%0t] fade: %0d STATE read-outs late in the fade, %0d after the return, %0d PEAK read-outs judged",
             $realtime, searching, returned, peak_reads);
  endfunction

  // Fade span in lines, the symbols that reacquisition may take after it, and a
  // disturbance that decoding must resume after
  task automatic set_fade(real first_symbol, real symbols, int reacquire_symbols);
    fade_first_line = int'(first_symbol * SymbolLines) - CaseStartOffset;
    fade_end_line   = int'((first_symbol + symbols) * SymbolLines) - CaseStartOffset;
    return_symbols  = reacquire_symbols;
    $display("[%0t] sidebands off from line %0d to line %0d", $realtime, fade_first_line, fade_end_line);
    fork
      begin
        while (current_line < fade_end_line) begin
          @(frame_started);
        end
        disturbance_end = $realtime;
        resumed_packets = 0;
      end
    join_none
  endtask

  // Front-end reset in a long stall. dec_ready falls at the fourth word of a lower packet
  // (an upper one in fe_reset_stall_upper), and rst_fe_n falls while it is low, so that the
  // forced exit's clear_gated finds words waiting in that channel unit's queue. The packet must
  // then end with a truncated trailer after the words already in the port, with no word of it
  // after that trailer and no later packet of that symbol (Interface, Output packets; the
  // blackout of reset_pulse), and decoding must come back with a new acquisition.
  // While the receiver searches, rst_dec_n then pulses; the packets of the new acquisition
  // must come in order and whole (Interface, Output packets; Resets, rst_dec_n alone).
  task automatic stall_reset_run();
    int packets;

    stall_armed = 1'b1;
    while (stall_start < 0) begin
      @(frame_started);
    end
    #(stall_start + ResetStallDelay * core_period - $realtime);
    reset_pulse(ResetFe, 3, 0);
    `CHECK(stall_remaining > 0, "the long stall ended before rst_fe_n was released");
    truncation_allowed_until = stall_start + (2 * long_stall_edges + 3000) * core_period;

    // The stalled packet's trailer comes after the release, and the packets after it are
    // those of a new acquisition
    while (stalled_payload < 0) begin
      @(frame_started);
    end
    restart_allowed = 1'b1;

    // Decoder reset while the receiver searches: no decision header may come between the
    // stalled packet's trailer and the reset
    packets = received_packets;
    if (stall_end < 0) begin
      fail("the stalled packet's trailer came while the long stall was on");
      return;
    end
    #(stall_end + (stall_upper ? DecResetDelayUpper : DecResetDelayLower) * core_period - $realtime);
    `CHECK(received_packets == packets && parse_state == ParseIdle,
          "a decision packet came between the forced exit and rst_dec_n, while the receiver should search");
    reset_pulse(ResetDec, 3, 0);
    dec_reset_release = pulse_release[pulse_count - 1];
  endtask

  // A decision packet as 2 * symbol + sideband, named as "upper 3" or "lower 2 truncated"
  function automatic string packet_name(int code, bit truncated);
    return $sformatf("%s %0d%s", code % 2 ? "upper" : "lower", code / 2, truncated ? " truncated" : "");
  endfunction

  // The packets after the decoder reset of the stall runs: lower 2, upper 2, lower 3, upper 3
  function automatic void judge_restart();
    string seen;

    seen = "";
    for (int packet = 0; packet < restart_count && packet < RestartPackets; packet++) begin
      seen = {seen, packet == 0 ? "" : ", ", packet_name(restart_code[packet], restart_truncated[packet])};
    end
    $display("[%0t] first decision packets after rst_dec_n: %s", $realtime, seen);
    `CHECK(dec_reset_release >= 0, "rst_dec_n was not pulsed after the forced exit");
    `CHECK(restart_count >= RestartPackets,
          $sformatf("%0d decision packets after rst_dec_n, %0d expected", restart_count, RestartPackets));
    for (int packet = 0; packet < restart_count && packet < RestartPackets; packet++) begin
      `CHECK(restart_code[packet] == 4 + packet && !restart_truncated[packet],
            $sformatf("decision packet %0d after rst_dec_n is %s, expected %s whole", packet + 1,
                      packet_name(restart_code[packet], restart_truncated[packet]), packet_name(4 + packet, 1'b0)));
    end
  endfunction

  // rst_fe_n inside the acquisition average
  task automatic search_reset_run();
    while (current_line < SearchResetLine) begin
      @(frame_started);
    end
    #(7 * FePeriod + 3.3);
    save_shadow();
    reset_pulse(ResetFe, SearchResetFrames, 0);
  endtask

  // Main sequence
  initial begin : main
    realtime limit;
    realtime stop_total;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("[%0t] ERROR no +test given", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("stall_edges=%d", long_stall_edges));
    symbol_time = SymbolCycles * core_period;
    $timeformat(-6, 3, " us", 0);
    $display("[%0t] test %s, clk_core %0.3f ns", $realtime, test_name, core_period);
    reset_shadow();

    load_case();
    index_expected();

    // Per-run settings
    short_gaps  = 1'b1;
    gap_odds    = 16;
    gap_longest = 4;
    case (test_name)
      "workload": short_gaps = 1'b0;
      "backpressure": begin
        gap_odds    = 4;
        gap_longest = 12;
      end
      "offset", "drift_plus", "drift_minus", "framing", "fe_stop", "mode_change",
      "config_status", "reset_fe", "reset_core", "reset_dec", "reset_transform", "window_advance": ;
      "fe_reset_stall", "fe_reset_stall_upper": begin
        if (!$test$plusargs("stall_edges=")) begin
          long_stall_edges = ResetStallEdges;
        end
        stall_upper = (test_name == "fe_reset_stall_upper");
      end
      "noise_fade", "sideband_return", "fe_reset_search", "first_fade", "first_fade_noise",
      "middle_fade_noise": symbol_judged = 1'b1;
      "search_gap_decision", "search_gap_average", "search_gap_skipped", "search_gap_period",
      "search_gap_wrap": begin
        symbol_judged = 1'b1;
        header_judged = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (test_name == "config_status" || test_name == "backpressure" || test_name.substr(0, 5) == "reset_" ||
        test_name == "fe_reset_search" || test_name.substr(0, 13) == "fe_reset_stall") begin
      if (!property_mode) begin
        fail($sformatf("case %s must be a property-check case, so that the bench may add side words", test_name));
        finish_run();
      end
    end
    match_allowed = property_mode && (test_name == "reset_dec" || test_name == "backpressure");
    if (symbol_judged) begin
      `CHECK(symbol_count > 0, "symbols.hex holds no symbol to place the transmitted symbols");
      symbol_end_phase = int'(symbol_lines[0][31:0]) % SymbolLines;
    end

    // Watchdog
    stop_total = 0;
    for (int line = 0; line < line_count; line++) begin
      if (frame_lines[line][71:64] == 8'h01) begin
        stop_total += frame_lines[line][31:0] * 16 * FePeriod;
      end
    end
    limit = 2000.0 + line_count * 16 * FePeriod + stop_total + 40000 * core_period + 2 * long_stall_edges * core_period;
    if (test_name == "config_status") begin
      limit += (SaturationBeats + 32) * FePeriod;
    end
    fork
      begin
        #(limit);
        fail("watchdog: the run did not end in time");
        finish_run();
      end
    join_none

    // Pulse the resets twice. The first pulse sets the reset synchronizers, so that the
    // second gives a falling edge inside the design even from a start of zeros, which the
    // registers behind closed clock gates need to take their reset values.
    #(1.0);
    rst_core_n = 1'b0;
    rst_dec_n  = 1'b0;
    rst_fe_n   = 1'b0;
    #(59.0);
    rst_core_n = 1'b1;
    rst_dec_n  = 1'b1;
    #(90.0);
    rst_core_n = 1'b0;
    rst_dec_n  = 1'b0;

    // Release
    #(50.3);
    rst_core_n = 1'b1;
    #(31.1);
    rst_dec_n = 1'b1;
    #(47.7);
    rst_fe_n = 1'b1;
    #(700.0 + 17.3);

    // Scenarios beside the frames
    case (test_name)
      "config_status": begin
        config_status_run();
        fork
          idle_run();
          begin
            while (current_line < 39) begin
              @(frame_started);
            end
            fix_restore_values();
          end
        join_none
      end
      "backpressure": begin
        fork
          begin
            stall_armed = 1'b1;
            while (stall_end < 0) begin
              @(frame_started);
            end
            schedule_side(current_line + 400, request_word(AddressTruncated));
          end
        join_none
      end
      "reset_fe": fork reset_run(ResetFe); join_none
      "reset_core": fork reset_run(ResetCore); join_none
      "reset_dec": fork reset_run(ResetDec); join_none
      "reset_transform": fork reset_run(ResetCore, 1'b1); join_none
      "noise_fade": set_fade(4.0, 12.0, 3);
      "sideband_return": set_fade(4.0, 11.5, 4);
      "fe_reset_search": fork search_reset_run(); join_none
      "fe_reset_stall", "fe_reset_stall_upper": fork stall_reset_run(); join_none
      default: ;
    endcase

    // Frames, then drain
    drive_frames();
    if (test_name == "config_status") begin
      frame_error_storm();
    end

    // Keep clk_fe running through the drain, as the front end does, so the last frame crosses
    fork
      forever begin
        send_beat(4'h0, 1'b0, -1);
      end
    join_none
    #(20000 * core_period);
    final_checks();
    finish_run();
  end

  // End of run
  task automatic final_checks();
    $display("[%0t] frames done: %0d decision packets (%0d whole, %0d truncated), %0d status requests",
             $realtime, received_packets, whole_packets, truncated_total, request_count);
    `CHECK(parse_state == ParseIdle, "run ended inside a packet");
    `CHECK(queued_line.size() == 0, $sformatf("%0d bench side words were never sent", queued_line.size()));
    if (exact_mode) begin
      `CHECK(!bench_words_used, "bench changed side words in an exact-compare case");
      `CHECK(received_packets == expected_packets,
            $sformatf("%0d decision packets received, %0d expected", received_packets, expected_packets));
    end
    `CHECK(whole_packets > 0, "no whole decision packet received");
    judge_requests();
    if (symbol_judged) begin
      `CHECK(judged_packets > 0, "no packet judged against the transmitted symbols");
      $display("[%0t] %0d packets judged against the transmitted symbols, worst latency %0d core cycles",
               $realtime, judged_packets, worst_symbol_latency);
    end

    // Disturbed runs must decode again
    if (disturbance_end >= 0 || pulse_count > 0) begin
      `CHECK(resumed_packets >= 1, "decoding did not resume after the last disturbance");
    end

    case (test_name)
      "workload": begin
        $display("FIGURE decision_latency_cycles %0d", worst_latency);
        $display("FIGURE search_start_ns %0d", int'(first_frame_time));
        $display("FIGURE search_end_ns %0d", int'(search_end()));
        $display("FIGURE decode_start_ns %0d", int'(first_header_time));
        $display("FIGURE decode_end_ns %0d", int'(last_trailer_time));
        `CHECK(latency_symbols > 0, "no symbol's latency measured");
        `CHECK(interval_count > 0, "no symbol interval measured");
        if (interval_count > 0) begin
          $display("[%0t] throughput: %0d symbols decoded, %0.1f core cycles apart on average", $realtime,
                   latency_symbols, interval_sum / interval_count);
        end
      end
      "config_status": judge_state_sequence();
      "noise_fade": judge_fade(1'b0);
      "sideband_return": judge_fade(1'b1);
      "backpressure": begin
        `CHECK(stall_end >= 0, "the long stall never ran");
        if (stall_symbol >= 0) begin
          judge_stall();
        end
      end
      "fe_reset_search": begin
        `CHECK(pulse_count == 1, "the rst_fe_n pulse did not run")
      end
      "fe_reset_stall", "fe_reset_stall_upper": begin
        `CHECK(pulse_count == 2 && pulse_kind[0] == ResetFe && pulse_kind[1] == ResetDec,
              $sformatf("%0d of 2 reset pulses (rst_fe_n, then rst_dec_n) ran", pulse_count));
        `CHECK(stall_end >= 0, "the long stall never ended");
        `CHECK(pulse_count == 0 || stall_end > pulse_assert[0] + (ForcedDrainCycles + ClearSeenMargin) * core_period,
              "the stall ended before the forced exit's clear_gated");
        `CHECK(stalled_payload >= 0, "the packet open at the stall never ended");
        `CHECK(stalled_truncated,
              $sformatf("the packet open at the forced exit ended whole after %0d payload words", stalled_payload));
        $display("[%0t] packet open at the forced exit: truncated after %0d payload words", $realtime,
                 stalled_payload);
        judge_restart();
      end
      "reset_fe", "reset_core", "reset_dec", "reset_transform": begin
        `CHECK(pulse_count == 2, $sformatf("%0d of 2 reset pulses ran", pulse_count));
        for (int pulse = 0; pulse < pulse_count; pulse++) begin
          if (pulse_kind[pulse] == ResetDec && pulse_observed[pulse]) begin
            `CHECK(pulse_header[pulse] >= 0, "no decision header after rst_dec_n release");
          end
        end
      end
      default: ;
    endcase
  endtask

  function automatic realtime search_end();
    int line;

    if (symbol_count == 0) begin
      return first_frame_time;
    end
    line = int'(symbol_lines[0][31:0]) - SymbolLines - SymbolLines / 10;
    if (line < 1) begin
      return first_frame_time;
    end
    return line_done_time[line];
  endfunction

endmodule
