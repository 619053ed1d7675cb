// Configuration registers unit testbench

`timescale 1ps / 1ps

module config_regs_tb;

  localparam int CORE_PERIOD = 12215;

  localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h12;
  localparam logic [5:0] ADDR_RESERVED     = 6'h13;
  localparam logic [5:0] ADDR_TRUNCATED    = 6'h17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        side_valid = 1'b0;
  logic [31:0] side_word = '0;
  logic        frame_error_pulse = 1'b0;
  logic        truncated_pulse = 1'b0;
  logic        status_request;
  logic [5:0]  status_address;
  logic [23:0] status_value;

  always #(CORE_PERIOD / 2) clk = ~clk;

  config_regs u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .side_valid         (side_valid),
    .side_word          (side_word),
    .state              (2'd2),
    .symbol_number      (16'h1234),
    .frame_error_pulse  (frame_error_pulse),
    .drops              (8'd5),
    .repeats            (8'd3),
    .fine_step_lower    (24'h000100),
    .fine_step_upper    (24'hFFFF00),
    .truncated_pulse    (truncated_pulse),
    .peak_position      (10'd77),
    .enable             (),
    .shift_lower        (),
    .shift_upper        (),
    .acq_average_log2   (),
    .track_average_log2 (),
    .acq_threshold      (),
    .window_advance     (),
    .canceller_step     (),
    .track_shift        (),
    .freq_shift         (),
    .soft_scale         (),
    .status_request     (status_request),
    .status_address     (status_address),
    .status_value       (status_value)
  );

  int          errors = 0;
  int          reserved = 0;
  int          truncated = 0;
  logic [29:0] expected [$];
  int          failures = 0;
  int          reads = 0;
  string       test_name;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s at %0t ps: %s", test_name, $time, message);
    end
  endtask

  function automatic int saturated(input int count);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  function automatic logic [23:0] counter(input logic [5:0] address);
    case (address)
      ADDR_FRAME_ERRORS: return 24'(saturated(errors));
      ADDR_RESERVED:     return 24'(saturated(reserved));
      default:           return 24'(saturated(truncated));
    endcase
  endfunction

  function automatic string counter_name(input logic [5:0] address);
    case (address)
      ADDR_FRAME_ERRORS: return "FRAME_ERRORS";
      ADDR_RESERVED:     return "RESERVED_FRAMES";
      default:           return "TRUNCATED";
    endcase
  endfunction

  // Check each status answer against the counts when it was requested
  always @(posedge clk) begin
    if (rst_n && status_request) begin
      if (expected.size() == 0) begin
        fail($sformatf("status for %02h that nobody requested", status_address));
      end else begin
        logic [29:0] want;
        want = expected.pop_front();
        reads++;
        if (status_address !== want[29:24] || status_value !== want[23:0]) begin
          fail($sformatf("%s reads %06h at address %02h, expected %06h", counter_name(want[29:24]),
                         status_value, status_address, want[23:0]));
        end
      end
    end
  end

  // One core cycle of events, with a status request in place of a reserved frame
  task automatic step(input bit error, input bit reserved_frame, input bit truncation, input int read = -1);
    frame_error_pulse = error;
    truncated_pulse = truncation;
    side_valid = reserved_frame || read >= 0;
    if (read >= 0) begin
      side_word = {2'b10, 6'(read), 24'($urandom)};
      expected.push_back({6'(read), counter(6'(read))});
    end else begin
      side_word = {2'b11, 6'($urandom), 24'($urandom)};
    end
    @(posedge clk);
    #1;
    errors += error;
    reserved += (reserved_frame && read < 0);
    truncated += truncation;
    frame_error_pulse = 1'b0;
    truncated_pulse = 1'b0;
    side_valid = 1'b0;
  endtask

  task automatic read_all();
    step(1'b0, 1'b0, 1'b0, ADDR_FRAME_ERRORS);
    step(1'b0, 1'b0, 1'b0, ADDR_RESERVED);
    step(1'b0, 1'b0, 1'b0, ADDR_TRUNCATED);
  endtask

  task automatic start_up();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
  endtask

  task automatic finish_reads();
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d requests never answered", expected.size()));
    end
  endtask

  // Tests
  task automatic test_counters();
    start_up();
    read_all();
    for (int cycle = 0; cycle < 3000; cycle++) begin
      int pick;
      pick = $urandom % 24;
      step(($urandom % 3) == 0, pick < 8, ($urandom % 4) == 0,
           pick == 8 ? ADDR_FRAME_ERRORS : pick == 9 ? ADDR_RESERVED : pick == 10 ? ADDR_TRUNCATED : -1);
    end
    read_all();
    finish_reads();
    $display("%s: %0d framing errors, %0d reserved frames, %0d truncated packets, %0d reads", test_name,
             errors, reserved, truncated, reads);
  endtask

  // Count every event in every cycle past 0xFFFF and read the counters on the way
  task automatic test_saturation();
    start_up();
    while (errors < 16'hFFFF + 8) begin
      step(1'b1, 1'b1, 1'b1);
      if (errors % 16'h800 == 0 || errors >= 16'hFFFD) begin
        read_all();
      end
    end
    finish_reads();
    $display("%s: %0d framing errors, %0d reserved frames, %0d truncated packets, %0d reads", test_name,
             errors, reserved, truncated, reads);
  endtask

  // Run the test named by +test, within a time limit
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("running %s", test_name);
    fork
      case (test_name)
        "counters":   test_counters();
        "saturation": test_saturation();
        default:      fail("unknown test");
      endcase
      begin
        #(64'd2_000_000_000);
        fail("watchdog");
      end
    join_any
    $display("%s: %0d failures", test_name, failures);
    $display("TEST %s %s", failures == 0 ? "PASS" : "FAIL", test_name);
    $finish;
  end

endmodule
