// Output port unit testbench

`timescale 1ps / 1ps

module output_port_tb;

  localparam int CORE_PERIOD = 12215;
  localparam int PAYLOAD     = 45;

  logic        clk_core = 1'b0;
  logic        clk_dec = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic        rst_n;
  logic        clear = 1'b0;
  logic        valid [2];
  logic [31:0] data [2];
  logic        last [2];
  logic        abort [2];
  logic        ready [2];
  logic        status_request = 1'b0;
  logic [5:0]  status_address = 6'd0;
  logic [23:0] status_value = 24'd0;
  logic        port_held;
  logic        truncated_pulse;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        dec_ready = 1'b1;

  // Clocks with aligned rising edges
  // clk_dec toggles in the same step as every rising edge of clk_core, as the
  // two clocks do at the block's pins.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      clk_dec  = ~clk_dec;
      #(CORE_PERIOD - CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  output_port u_dut (
    .clk_core        (clk_core),
    .clk_dec         (clk_dec),
    .rst_core_n      (rst_core_n),
    .rst_dec_n       (rst_dec_n),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .clear           (clear),
    .lower_valid     (valid[0]),
    .lower_data      (data[0]),
    .lower_last      (last[0]),
    .lower_abort     (abort[0]),
    .upper_valid     (valid[1]),
    .upper_data      (data[1]),
    .upper_last      (last[1]),
    .upper_abort     (abort[1]),
    .status_request  (status_request),
    .status_address  (status_address),
    .status_value    (status_value),
    .lower_ready     (ready[0]),
    .upper_ready     (ready[1]),
    .port_held       (port_held),
    .truncated_pulse (truncated_pulse),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_ready       (dec_ready)
  );

  // Expected stream
  typedef struct {
    bit          status;
    bit          upper;
    logic [15:0] symbol;
    bit          truncated;
    int          words;
    logic [5:0]  address;
    logic [23:0] value;
  } packet_t;

  bit          kill [2] = '{1'b0, 1'b0};
  bit          give_up [2] = '{1'b0, 1'b0};
  int          accepted [2] = '{0, 0};
  packet_t     expected [$];
  logic [31:0] payload [2][int][PAYLOAD];
  int          failures = 0;
  int          packets_seen = 0;
  int          truncated_seen = 0;
  int          truncated_pulses = 0;
  string       test_name;
  string       ready_mode = "always";

  // The channel-side inputs change this long after each rising edge of clk_core
  int          drive_delay = 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s at %0t ps: %s", test_name, $time, message);
  endtask

  function automatic packet_t decision(input bit upper, input int symbol, input bit truncated, input int words);
    packet_t packet;
    packet = '{status: 1'b0, upper: upper, symbol: 16'(symbol), truncated: truncated, words: words,
               address: 6'd0, value: 24'd0};
    return packet;
  endfunction

  function automatic packet_t status(input logic [5:0] address, input logic [23:0] value);
    packet_t packet;
    packet = '{status: 1'b1, upper: 1'b0, symbol: 16'd0, truncated: 1'b0, words: 0,
               address: address, value: value};
    return packet;
  endfunction

  // Decoder: ready pattern and the hold check
  logic [31:0] held_data;
  logic        held_last;
  logic        was_stalled = 1'b0;

  always @(posedge clk_dec) begin
    if (was_stalled && rst_dec_n && (dec_valid !== 1'b1 || dec_data !== held_data || dec_last !== held_last)) begin
      fail("output changed while the decoder held ready low");
    end
    was_stalled <= dec_valid & ~dec_ready & rst_dec_n & rst_core_n & ~port_held;
    held_data   <= dec_data;
    held_last   <= dec_last;
    #1;
    case (ready_mode)
      "always": dec_ready = 1'b1;
      "random": dec_ready = ($urandom % 3) != 0;
      "stall":  dec_ready = 1'b0;
      default:  dec_ready = 1'b1;
    endcase
  end

  // Parse the decoder stream
  logic [31:0] current [$];

  // The decoder half is held one core cycle before port_held rises, and
  // dec_valid falls at the clk_dec edge after that. A word taken at an edge
  // where port_held is already high belongs to the packet that the hold cuts.
  bit held_before = 1'b0;

  always @(posedge clk_dec) begin
    if (dec_valid === 1'bx || dec_last === 1'bx) begin
      fail("unknown dec_valid or dec_last");
    end
    if (held_before && port_held && dec_valid) begin
      fail("dec_valid high while the port is held");
    end
    held_before <= port_held;
    if (port_held) begin
      check_cut_packet();
      current.delete();
    end else if (dec_valid && dec_ready) begin
      current.push_back(dec_data);
      if (dec_last) begin
        check_packet();
        current.delete();
      end
    end
  end

  // Decoder outputs are low while rst_dec_n is
  // The check waits a few steps, because the bench drives rst_dec_n 1 ps
  // after an edge as well.
  always @(negedge clk_dec or posedge clk_dec or negedge rst_dec_n) begin
    #5;
    if (!rst_dec_n && (dec_valid !== 1'b0 || dec_last !== 1'b0)) begin
      fail("dec_valid or dec_last high while rst_dec_n is low");
    end
  end

  // Outputs change only in the step of their own clock's rising edge
  // A decoder reset clears the decoder outputs at once, and a core reset
  // clears the stream tracker at once. Nothing else may change them between
  // edges.
  bit  check_edges = 1'b0;
  time core_edge_time = 0;
  time dec_edge_time = 0;
  time dec_reset_time = -1;
  int  core_edge_errors = 0;
  int  dec_edge_errors = 0;

  always @(posedge clk_core) core_edge_time = $time;
  always @(posedge clk_dec) dec_edge_time = $time;
  always @(negedge rst_dec_n) dec_reset_time = $time;

  always @(ready[0] or ready[1] or port_held or truncated_pulse) begin
    if (check_edges && rst_n && $time != core_edge_time) begin
      core_edge_errors++;
      fail($sformatf("core-side output changed %0d ps after a clk_core edge (ready %b%b, port_held %b)",
                     $time - core_edge_time, ready[1], ready[0], port_held));
    end
  end

  always @(dec_valid or dec_last or dec_data) begin
    if (check_edges && $time != dec_edge_time && $time != dec_reset_time) begin
      dec_edge_errors++;
      fail($sformatf("decoder output changed %0d ps after a clk_dec edge (dec_valid %b)",
                     $time - dec_edge_time, dec_valid));
    end
  end

  int upper_written = 0;

  always @(posedge clk_core) begin
    if (u_dut.upper_write) begin
      upper_written++;
    end
    if (truncated_pulse) begin
      truncated_pulses++;
    end
  end

  // A packet cut by a hold must be a true prefix of its packet
  task automatic check_cut_packet();
    logic [31:0] header;
    int          symbol;
    bit          upper;
    if (current.size() == 0) begin
      return;
    end
    header = current[0];
    if (header[31:30] == 2'b10 && current.size() == 1) begin
      return;
    end
    symbol = int'(header[15:0]);
    upper  = header[29];
    if (header[31:30] != 2'b01 || !payload[upper].exists(symbol)) begin
      fail($sformatf("cut packet begins with %08h, not a decision header", header));
      return;
    end
    for (int index = 1; index < current.size(); index++) begin
      if (index > PAYLOAD || current[index] !== payload[upper][symbol][index - 1]) begin
        fail($sformatf("word %0d of the cut packet %08h is %08h", index, header, current[index]));
        return;
      end
    end
    $display("%s: packet %08h cut after %0d words", test_name, header, current.size());
  endtask

  task automatic check_packet();
    packet_t     want;
    logic [31:0] header;
    logic [31:0] trailer;
    bit          upper;
    int          words;
    packets_seen++;
    header = current[0];
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet with header %08h", header));
      return;
    end
    want = expected.pop_front();
    if (want.status) begin
      if (current.size() != 2 || header !== {2'b10, want.address, 24'd0} || current[1] !== {8'd0, want.value}) begin
        fail($sformatf("status packet %08h %08h (%0d words), expected address %02h value %06h",
                       header, current[current.size() - 1], current.size(), want.address, want.value));
      end
      return;
    end
    upper   = header[29];
    words   = current.size() - 2;
    trailer = current[current.size() - 1];
    if (header !== {2'b01, want.upper, 13'd0, want.symbol}) begin
      fail($sformatf("header %08h, expected sideband %0d symbol %0d", header, want.upper, want.symbol));
      return;
    end
    if (trailer !== {2'b11, want.upper, 4'd0, want.truncated, 8'd0, want.symbol}) begin
      fail($sformatf("trailer %08h, expected sideband %0d symbol %0d truncated %0d",
                     trailer, want.upper, want.symbol, want.truncated));
    end
    if (want.truncated) begin
      truncated_seen++;
    end
    if (words != want.words) begin
      fail($sformatf("%0d payload words, expected %0d", words, want.words));
    end
    for (int index = 0; index < words && index < PAYLOAD; index++) begin
      if (current[index + 1] !== payload[upper][int'(want.symbol)][index]) begin
        fail($sformatf("payload word %0d is %08h, expected %08h", index, current[index + 1],
                       payload[upper][int'(want.symbol)][index]));
      end
    end
  endtask

  // Channel unit models
  task automatic next_cycle();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  // Sample ready at the falling edge, or at once when the inputs already changed after it
  task automatic ready_point();
    if (drive_delay < CORE_PERIOD / 2) begin
      @(negedge clk_core);
    end
  endtask

  task automatic send_packet(input int side, input int symbol, input int abort_after = -1, input int gap = 3);
    for (int index = 0; index < PAYLOAD; index++) begin
      payload[side][symbol][index] = $urandom;
    end
    next_cycle();
    accepted[side] = 0;
    for (int index = 0; index <= PAYLOAD; index++) begin
      if ((abort_after >= 0 && index == abort_after + 1) || give_up[side]) begin
        valid[side] = 1'b0;
        last[side]  = 1'b0;
        abort[side] = 1'b1;
        next_cycle();
        abort[side] = 1'b0;
        return;
      end
      if (kill[side]) begin
        return;
      end
      valid[side] = 1'b1;
      data[side]  = index == 0 ? {2'b01, 1'(side), 13'd0, 16'(symbol)} : payload[side][symbol][index - 1];
      last[side]  = index == PAYLOAD;
      ready_point();
      while (!ready[side] && !kill[side] && !give_up[side]) begin
        next_cycle();
        ready_point();
      end
      if (give_up[side] && !ready[side]) begin
        index--;
        continue;
      end
      next_cycle();
      valid[side] = 1'b0;
      last[side]  = 1'b0;
      if (kill[side]) begin
        return;
      end
      accepted[side]++;
      repeat ($urandom % (gap + 1)) next_cycle();
    end
  endtask

  task automatic send_symbol(input int symbol, input int lower_abort = -1, input int upper_abort = -1);
    fork
      send_packet(0, symbol, lower_abort);
      send_packet(1, symbol, upper_abort);
    join
  endtask

  task automatic request(input logic [5:0] address, input logic [23:0] value);
    next_cycle();
    status_request = 1'b1;
    status_address = address;
    status_value   = value;
    next_cycle();
    status_request = 1'b0;
  endtask

  task automatic start_up();
    for (int side = 0; side < 2; side++) begin
      valid[side] = 1'b0;
      data[side]  = 32'd0;
      last[side]  = 1'b0;
      abort[side] = 1'b0;
    end
    rst_core_n = 1'b0;
    rst_dec_n  = 1'b0;
    repeat (4) @(posedge clk_dec);
    #1;
    rst_core_n = 1'b1;
    rst_dec_n  = 1'b1;
    wait (!port_held);
    @(posedge clk_core);
    #1;
  endtask

  task automatic drain();
    ready_mode = "always";
    repeat (400) @(posedge clk_dec);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected packets never arrived", expected.size()));
    end
  endtask

  // Tests
  task automatic test_packets();
    start_up();
    for (int symbol = 1; symbol <= 4; symbol++) begin
      expected.push_back(decision(0, symbol, 0, PAYLOAD));
      expected.push_back(decision(1, symbol, 0, PAYLOAD));
      send_symbol(symbol);
      repeat (20) @(posedge clk_core);
    end
    expected.push_back(status(6'h1F, 24'h504F01));
    request(6'h1F, 24'h504F01);
    drain();
  endtask

  task automatic test_backpressure();
    start_up();
    ready_mode = "random";
    for (int symbol = 10; symbol < 13; symbol++) begin
      expected.push_back(decision(0, symbol, 0, PAYLOAD));
      expected.push_back(status(6'h10, 24'h2));
      expected.push_back(status(6'h11, 24'(symbol)));
      expected.push_back(decision(1, symbol, 0, PAYLOAD));
      fork
        send_symbol(symbol);
        begin
          // Requests wait for the lower packet to end
          repeat (20) @(posedge clk_core);
          request(6'h10, 24'h2);
          repeat (7) @(posedge clk_core);
          request(6'h11, 24'(symbol));
        end
      join
    end
    // A long stall fills the FIFO and holds the units
    ready_mode = "stall";
    expected.push_back(decision(0, 20, 0, PAYLOAD));
    expected.push_back(decision(1, 20, 0, PAYLOAD));
    fork
      send_symbol(20);
      begin
        repeat (2000) @(posedge clk_core);
        ready_mode = "random";
      end
    join
    drain();
  endtask

  task automatic test_truncation();
    start_up();
    // Lower gives up after 20 payload words
    expected.push_back(decision(0, 1, 1, 20));
    expected.push_back(decision(1, 1, 0, PAYLOAD));
    send_symbol(1, 20, -1);
    // Upper is cleared after 10 payload words
    expected.push_back(decision(0, 2, 0, PAYLOAD));
    expected.push_back(decision(1, 2, 1, 10));
    fork
      send_packet(0, 2);
      send_packet(1, 2);
      begin
        int first;
        first = upper_written;
        wait (upper_written == first + 11);
        @(negedge clk_core);
        kill[1] = 1'b1;
        @(posedge clk_core);
        #1;
        clear = 1'b1;
        repeat (4) @(posedge clk_core);
        #1;
        clear = 1'b0;
        kill[1] = 1'b0;
      end
    join
    // Both give up while the decoder stalls, upper before its header was taken
    ready_mode = "stall";
    fork
      send_packet(0, 3);
      send_packet(1, 3);
      begin
        repeat (200) @(posedge clk_core);
        give_up[1] = 1'b1;
        repeat (10) @(posedge clk_core);
        give_up[0] = 1'b1;
        repeat (10) @(posedge clk_core);
      end
    join
    give_up[0] = 1'b0;
    give_up[1] = 1'b0;
    if (accepted[1] != 0) begin
      fail($sformatf("upper header taken before the lower packet ended (%0d words)", accepted[1]));
    end
    expected.push_back(decision(0, 3, 1, accepted[0] - 1));
    ready_mode = "always";
    expected.push_back(decision(0, 4, 0, PAYLOAD));
    expected.push_back(decision(1, 4, 0, PAYLOAD));
    send_symbol(4);
    drain();
    if (truncated_pulses != 3 || truncated_seen != 3) begin
      fail($sformatf("%0d truncated pulses and %0d truncated trailers, 3 expected", truncated_pulses, truncated_seen));
    end

    // A decoder reset after a clear, before the next header, drops nothing
    clear = 1'b1;
    repeat (4) @(posedge clk_core);
    #1;
    clear = 1'b0;
    rst_dec_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #1;
    rst_dec_n = 1'b1;
    wait (!port_held);
    expected.push_back(decision(0, 5, 0, PAYLOAD));
    expected.push_back(decision(1, 5, 0, PAYLOAD));
    send_symbol(5);
    drain();
  endtask

  task automatic test_decoder_reset();
    start_up();
    ready_mode = "random";
    expected.push_back(decision(0, 1, 0, PAYLOAD));
    expected.push_back(decision(1, 1, 0, PAYLOAD));
    send_symbol(1);
    wait (expected.size() == 0);
    // Hold the port through both packets of a symbol
    fork
      send_symbol(2);
      begin
        repeat (60) @(posedge clk_core);
        #3000;
        rst_dec_n = 1'b0;
        request(6'h12, 24'h111);
        wait (accepted[1] == PAYLOAD + 1);
        #1;
        rst_dec_n = 1'b1;
      end
    join
    // The request inside the hold first, then one served at once after the release
    wait (!port_held);
    expected.push_back(status(6'h12, 24'h111));
    expected.push_back(status(6'h13, 24'h222));
    request(6'h13, 24'h222);
    expected.push_back(decision(0, 3, 0, PAYLOAD));
    expected.push_back(status(6'h14, 24'h333));
    expected.push_back(decision(1, 3, 0, PAYLOAD));
    fork
      send_symbol(3);
      begin
        repeat (30) @(posedge clk_core);
        request(6'h14, 24'h333);
      end
    join
    // Release in the middle of the lower packet
    // The upper unit offers its header during the hold, so its packet is
    // dropped whole as well. The request after the release leaves while the
    // rest of the lower packet is being dropped.
    wait (expected.size() == 0);
    expected.push_back(status(6'h15, 24'h444));
    fork
      send_symbol(4);
      begin
        wait (accepted[0] == 10);
        rst_dec_n = 1'b0;
        repeat (10) @(posedge clk_core);
        #1;
        rst_dec_n = 1'b1;
        wait (!port_held);
        request(6'h15, 24'h444);
      end
    join
    expected.push_back(decision(0, 5, 0, PAYLOAD));
    expected.push_back(status(6'h16, 24'h555));
    expected.push_back(decision(1, 5, 0, PAYLOAD));
    fork
      send_symbol(5);
      begin
        repeat (30) @(posedge clk_core);
        request(6'h16, 24'h555);
      end
    join
    drain();
  endtask

  task automatic test_core_reset();
    start_up();
    expected.push_back(decision(0, 1, 0, PAYLOAD));
    fork
      send_symbol(1);
      begin
        wait (u_dut.upper_write);
        repeat (60) @(posedge clk_core);
        #5000;
        rst_core_n = 1'b0;
        kill[0] = 1'b1;
        kill[1] = 1'b1;
      end
    join
    kill[0] = 1'b0;
    kill[1] = 1'b0;
    repeat (20) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    // An access in the first cycle after the port is released
    wait (!port_held);
    expected.push_back(status(6'h1F, 24'h504F01));
    #1;
    status_request = 1'b1;
    status_address = 6'h1F;
    status_value   = 24'h504F01;
    @(posedge clk_core);
    #1;
    status_request = 1'b0;
    expected.push_back(decision(0, 2, 0, PAYLOAD));
    expected.push_back(decision(1, 2, 0, PAYLOAD));
    send_symbol(2);
    drain();
  endtask

  task automatic test_status_queue();
    start_up();
    ready_mode = "stall";
    expected.push_back(decision(0, 5, 0, PAYLOAD));
    for (int index = 0; index < 4; index++) begin
      expected.push_back(status(6'(index), 24'(index * 3)));
    end
    expected.push_back(decision(1, 5, 0, PAYLOAD));
    fork
      send_symbol(5);
      begin
        repeat (5) @(posedge clk_core);
        // The fifth request finds the queue full and is dropped
        for (int index = 0; index < 5; index++) begin
          request(6'(index), 24'(index * 3));
        end
        repeat (50) @(posedge clk_core);
        ready_mode = "random";
      end
    join
    drain();
  endtask

  // Inputs that settle late in the cycle, as the channel units' words do
  // after the clock tree. Every register of the port must take them on the
  // rising edge. One clocked on the falling edge sees the previous values.
  task automatic test_late_inputs();
    drive_delay = CORE_PERIOD * 3 / 4;
    ready_mode = "random";
    test_packets();
    expected.push_back(decision(0, 5, 1, 20));
    expected.push_back(decision(1, 5, 0, PAYLOAD));
    send_symbol(5, 20, -1);
    drain();
    if (truncated_pulses != 1) begin
      fail($sformatf("%0d truncated pulses, 1 expected", truncated_pulses));
    end
  endtask

  // Helpers of the reset cases
  task automatic core_reset_fall();
    rst_core_n = 1'b0;
    for (int side = 0; side < 2; side++) begin
      kill[side]  = 1'b1;
      valid[side] = 1'b0;
      last[side]  = 1'b0;
    end
  endtask

  // Request in the first core cycle after port_held falls
  task automatic first_cycle_request(input logic [5:0] address, input logic [23:0] value);
    wait (!port_held);
    expected.push_back(status(address, value));
    #1;
    status_request = 1'b1;
    status_address = address;
    status_value   = value;
    @(posedge clk_core);
    #1;
    status_request = 1'b0;
  endtask

  task automatic expect_held(input string moment);
    if (port_held !== 1'b1 || dec_valid !== 1'b0) begin
      fail($sformatf("port_held %b and dec_valid %b %s", port_held, dec_valid, moment));
    end
  endtask

  task automatic whole_symbol(input int symbol);
    expected.push_back(decision(0, symbol, 0, PAYLOAD));
    expected.push_back(decision(1, symbol, 0, PAYLOAD));
    send_symbol(symbol);
    wait (expected.size() == 0);
  endtask

  // A decoder reset alone with no decision packet after it
  task automatic test_decoder_reset_status();
    start_up();
    whole_symbol(1);

    // Hold for 48 front-end cycles, about 330 core cycles
    @(posedge clk_core);
    #(CORE_PERIOD / 3);
    rst_dec_n = 1'b0;
    repeat (330) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    rst_dec_n = 1'b1;
    wait (!port_held);

    // Requests long after the release, with no decision header since
    repeat (300) @(posedge clk_core);
    expected.push_back(status(6'h1F, 24'h504F01));
    request(6'h1F, 24'h504F01);
    repeat (500) @(posedge clk_core);
    expected.push_back(status(6'h10, 24'h000001));
    request(6'h10, 24'h000001);
    drain();
  endtask

  // Request in the next core cycle, which must still find the port held
  task automatic held_request(input string after, input logic [5:0] address, input logic [23:0] value);
    @(posedge clk_core);
    if (!port_held) begin
      fail($sformatf("port_held fell with %s", after));
    end
    expected.push_back(status(address, value));
    request(address, value);
    wait (!port_held);
  endtask

  // Requests while the port is held after each reset
  task automatic test_held_requests();
    start_up();
    whole_symbol(1);

    // First core cycle after the core reset's release, the port still held
    core_reset_fall();
    repeat (20) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    for (int side = 0; side < 2; side++) begin
      kill[side] = 1'b0;
    end
    wait (rst_n);
    held_request("the core reset's release", 6'h1F, 24'h504F01);
    whole_symbol(2);

    // Two requests inside a decoder hold
    @(posedge clk_core);
    #(CORE_PERIOD / 3);
    rst_dec_n = 1'b0;
    wait (port_held);
    repeat (40) @(posedge clk_core);
    expected.push_back(status(6'h10, 24'h000002));
    request(6'h10, 24'h000002);
    #(CORE_PERIOD / 2);
    rst_dec_n = 1'b1;
    held_request("the decoder reset's release", 6'h11, 24'h000003);
    whole_symbol(3);
    drain();
  endtask

  // Decoder resets between clk_core edges while a unit waits for a slot
  task automatic test_decoder_reset_edge();
    int offsets [5] = '{1, CORE_PERIOD / 4, CORE_PERIOD / 2 + 1, CORE_PERIOD * 3 / 4, CORE_PERIOD - 1};
    int symbol;

    start_up();
    check_edges = 1'b1;
    symbol = 1;
    for (int trial = 0; trial < 10; trial++) begin
      int assert_offset;
      int release_offset;

      assert_offset  = offsets[trial % 5];
      release_offset = offsets[(trial + 2) % 5];
      ready_mode = "stall";
      fork
        send_symbol(symbol);
        begin
          // Fill the FIFO so that the lower unit holds a word with no slot
          wait (u_dut.full);
          repeat (5) @(posedge clk_core);
          if (!valid[0] || ready[0]) begin
            fail("the lower unit does not wait for a slot");
          end
          @(posedge clk_core);
          #(assert_offset);
          rst_dec_n = 1'b0;
          if (trial < 5) begin
            repeat (10) @(posedge clk_core);
          end else begin
            wait (accepted[1] == PAYLOAD + 1);
          end
          @(posedge clk_core);
          #(release_offset);
          rst_dec_n = 1'b1;
          ready_mode = "random";
          first_cycle_request(6'h11, 24'(symbol));
        end
      join
      $display("%s: decoder reset %0d ps and release %0d ps after a clk_core edge, symbol %0d dropped",
               test_name, assert_offset, release_offset, symbol);

      // The next symbol leaves whole and in order
      whole_symbol(symbol + 1);
      symbol += 2;
    end
    drain();
    $display("%s: %0d core-side and %0d decoder-side changes between edges", test_name, core_edge_errors,
             dec_edge_errors);
  endtask

  // Core resets between clk_dec edges while words leave
  task automatic test_core_reset_edge();
    int offsets [5] = '{1, CORE_PERIOD / 2, CORE_PERIOD, CORE_PERIOD * 3 / 2, 2 * CORE_PERIOD - 1};
    int symbol;

    start_up();
    check_edges = 1'b1;
    ready_mode = "random";
    symbol = 1;
    for (int trial = 0; trial < 5; trial++) begin
      fork
        send_symbol(symbol);
        begin
          // Fall while the decoder is offered a word
          wait (accepted[0] == 25);
          do begin
            @(posedge clk_dec);
            #1;
          end while (dec_valid !== 1'b1);
          // Skip a zero delay, because the simulator then acts on the reset
          // only at the next time step.
          if (offsets[trial] > 1) begin
            #(offsets[trial] - 1);
          end
          if (dec_valid !== 1'b1) begin
            fail("dec_valid is low when the core reset falls");
          end
          core_reset_fall();

          // dec_valid falls at a clk_dec edge once the reset is seen
          repeat (3) @(posedge clk_dec);
          #1;
          if (dec_valid !== 1'b0) begin
            fail("dec_valid still high after the third clk_dec edge of the core reset");
          end
        end
      join
      kill[0] = 1'b0;
      kill[1] = 1'b0;
      repeat (20) @(posedge clk_core);
      #(CORE_PERIOD / 3);
      rst_core_n = 1'b1;
      first_cycle_request(6'h1F, 24'h504F01);
      $display("%s: core reset %0d ps after a clk_dec edge, lower packet of symbol %0d cut", test_name,
               offsets[trial], symbol);
      whole_symbol(symbol + 1);
      symbol += 2;
    end
    drain();
    $display("%s: %0d decoder-side changes between edges", test_name, dec_edge_errors);
  endtask

  // Both resets overlapping, in each order
  task automatic test_overlapping_resets();
    start_up();
    check_edges = 1'b1;
    ready_mode = "random";
    for (int order = 0; order < 3; order++) begin
      int symbol;

      symbol = 10 * (order + 1);
      fork
        send_symbol(symbol);
        begin
          wait (accepted[0] == 10);
          @(posedge clk_core);
          #(CORE_PERIOD / 3);
          case (order)
            // A core reset inside a decoder hold
            0: begin
              rst_dec_n = 1'b0;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD * 2 / 3);
              expect_held("before the core reset");
              core_reset_fall();
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 5);
              expect_held("before the core release");
              rst_core_n = 1'b1;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 2);
              expect_held("before the decoder release");
              rst_dec_n = 1'b1;
            end
            // A decoder release after a core reset inside its hold
            1: begin
              rst_dec_n = 1'b0;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD * 2 / 3);
              core_reset_fall();
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 5);
              expect_held("before the decoder release");
              rst_dec_n = 1'b1;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 2);
              expect_held("before the core release");
              rst_core_n = 1'b1;
            end
            // A decoder reset inside a core reset
            default: begin
              core_reset_fall();
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD * 2 / 3);
              expect_held("before the decoder reset");
              rst_dec_n = 1'b0;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 5);
              rst_dec_n = 1'b1;
              repeat (30) @(posedge clk_core);
              #(CORE_PERIOD / 2);
              expect_held("before the core release");
              rst_core_n = 1'b1;
            end
          endcase
        end
      join
      kill[0] = 1'b0;
      kill[1] = 1'b0;
      first_cycle_request(6'h12, 24'(order));
      $display("%s: overlap %0d released, symbol %0d dropped", test_name, order, symbol);
      whole_symbol(symbol + 1);
    end
    drain();
  endtask

  // Stop a run that hangs
  initial begin
    #(200_000_000);
    fail("watchdog");
    $display("TEST FAIL %s (watchdog)", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "packets";
    end
    $display("running %s", test_name);
    for (int side = 0; side < 2; side++) begin
      valid[side] = 1'b0;
      data[side]  = 32'd0;
      last[side]  = 1'b0;
      abort[side] = 1'b0;
    end
    case (test_name)
      "packets":       test_packets();
      "backpressure":  test_backpressure();
      "truncation":    test_truncation();
      "decoder_reset": test_decoder_reset();
      "core_reset":    test_core_reset();
      "status_queue":  test_status_queue();
      "late_inputs":   test_late_inputs();
      "decoder_reset_status": test_decoder_reset_status();
      "decoder_reset_edge":   test_decoder_reset_edge();
      "core_reset_edge":      test_core_reset_edge();
      "overlapping_resets":   test_overlapping_resets();
      "held_requests":        test_held_requests();
      default:         fail("unknown test");
    endcase
    $display("%s: %0d packets checked, %0d truncated", test_name, packets_seen, truncated_seen);
    if (failures == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s (%0d failures)", test_name, failures);
    end
    $finish;
  end

endmodule
