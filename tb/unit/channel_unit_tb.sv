// Channel unit testbench

`timescale 1ns / 1ps

module channel_unit_tb;

  localparam int RECORD = 517;
  localparam int MAX_SYMBOLS = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        bins_ready = 1'b0;
  logic        bin_read;
  logic [8:0]  bin_index;
  logic        bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        window_first = 1'b0;
  logic        window_last = 1'b0;
  logic [10:0] window_phase = '0;
  logic [8:0]  window_slip = '0;
  logic [15:0] window_symbol = '0;
  logic [3:0]  track_shift = 4'd2;
  logic [3:0]  freq_shift = 4'd2;
  logic [3:0]  soft_scale = 4'd2;
  logic [23:0] fine_step;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_abort;
  logic        word_ready = 1'b0;

  logic [31:0] stimulus [0:4+MAX_SYMBOLS*RECORD];
  int          symbols;
  int          latency;
  int          ready_mode;
  int          seed;
  int          base;
  int          output_file;
  int          check_errors = 0;
  int          read_errors = 0;
  int          flow_errors = 0;
  int          cycle = 0;
  int          ready_cycle;
  int          fine_cycle = 0;
  int          last_cycle;
  logic [23:0] fine_before = '0;
  logic        expect_abort = 1'b0;
  int          packets = 0;
  int          aborts = 0;
  int          packets_wanted = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  int          abort_after;
  string       case_path;
  string       output_path;

  logic [31:0] bin_queue [$];
  logic        request_line [0:15];
  logic [31:0] data_line [0:15];

  channel_unit #(.UPPER(1'b1)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clear         (clear),
    .bins_ready    (bins_ready),
    .bin_read      (bin_read),
    .bins_done     (),
    .bins_lost     (1'b0),
    .bin_index     (bin_index),
    .bin_valid     (bin_valid),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_phase  (window_phase),
    .window_slip   (window_slip),
    .window_symbol (window_symbol),
    .track_shift   (track_shift),
    .freq_shift    (freq_shift),
    .soft_scale    (soft_scale),
    .fine_step     (fine_step),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_abort    (word_abort),
    .word_ready    (word_ready)
  );

  always #6.1075 clk = ~clk;

  // Serve bins a fixed number of cycles after each request
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    request_line[0] <= bin_read;
    data_line[0] <= stimulus[base + 5 + int'(bin_index)];
    for (int stage = 1; stage < 16; stage++) begin
      request_line[stage] <= request_line[stage-1];
      data_line[stage] <= data_line[stage-1];
    end
    if (bin_read && !bins_ready) begin
      $display("ERROR cycle %0d: bin read while bins are not ready", cycle);
      read_errors <= read_errors + 1;
    end
  end

  assign bin_valid = request_line[latency-1];
  assign bin_i = data_line[latency-1][31:16];
  assign bin_q = data_line[latency-1][15:0];

  // Check the stream and record every word taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !word_abort && !(word_valid && word_data == held_data)) begin
        $display("ERROR cycle %0d: word changed while held", cycle);
        check_errors <= check_errors + 1;
      end
      held_valid <= word_valid && !word_ready;
      held_data <= word_data;
      if (word_valid && word_ready) begin
        $fdisplay(output_file, "W %08x", word_data);
        if (word_last) begin
          $fdisplay(output_file, "E");
          packets <= packets + 1;
          last_cycle <= cycle;
        end
      end
      if (word_abort) begin
        $fdisplay(output_file, "A");
        aborts <= aborts + 1;
        if (!expect_abort) begin
          $display("ERROR cycle %0d: unexpected abort", cycle);
          check_errors <= check_errors + 1;
        end
      end
      if (fine_step != fine_before) begin
        fine_cycle <= cycle;
      end
      fine_before <= fine_step;
    end
  end

  // Back-pressure from the port
  logic last_issued;
  logic last_issued_before = 1'b0;
  int   stall = 0;

  assign last_issued = dut.second_pass && (dut.issue_count == 8'd191);

  always_ff @(posedge clk) begin
    last_issued_before <= last_issued;
    if (last_issued && !last_issued_before) begin
      stall <= 300;
    end else if (stall > 0) begin
      stall <= stall - 1;
    end
    case (ready_mode)
      0: word_ready <= 1'b1;
      1: word_ready <= ($urandom % 3) != 0;
      2: word_ready <= ($urandom % 16) == 0;
      default: word_ready <= (stall == 0);
    endcase
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    base = 0;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("out=%s", output_path)) begin
      $display("ERROR usage: +case=FILE +out=FILE");
      $finish;
    end
    $readmemh(case_path, stimulus);
    symbols = int'(stimulus[0]);
    latency = int'(stimulus[1]);
    ready_mode = int'(stimulus[2]);
    seed = int'(stimulus[3]);
    void'($urandom(seed));
    output_file = $fopen(output_path, "w");
    $display("case %s: %0d symbols, bin latency %0d, ready mode %0d", case_path, symbols, latency, ready_mode);

    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);

    for (int symbol = 0; symbol < symbols; symbol++) begin
      logic [31:0] flags;
      int timeout;
      int settle;
      int aborts_before;
      base = 4 + symbol * RECORD;
      flags = stimulus[base];
      abort_after = int'(flags[31:16]);

      // Clear the unit when the case asks for a fresh start
      if (flags[0]) begin
        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
      end

      // Load a window, then offer its bins
      @(negedge clk);
      window_first = 1'b1;
      bins_ready = 1'b0;
      @(negedge clk);
      window_first = 1'b0;
      wait_cycles(8);
      @(negedge clk);
      window_last = 1'b1;
      window_phase = stimulus[base + 1][10:0];
      window_slip = stimulus[base + 2][8:0];
      window_symbol = stimulus[base + 3][15:0];
      track_shift = stimulus[base + 4][3:0];
      freq_shift = stimulus[base + 4][7:4];
      soft_scale = stimulus[base + 4][11:8];
      @(negedge clk);
      window_last = 1'b0;
      wait_cycles(20);
      @(negedge clk);
      bins_ready = 1'b1;
      aborts_before = aborts;
      ready_cycle = cycle;

      // Wait for the packet, or cut the symbol short
      expect_abort = flags[1];
      if (!flags[1]) begin
        packets_wanted++;
      end
      timeout = 0;
      while ((flags[1] || packets < packets_wanted) && timeout < 200000) begin
        @(negedge clk);
        timeout++;
        if (flags[2] && timeout == 700) begin
          break;
        end
        if (flags[1] && timeout == abort_after) begin
          window_first = 1'b1;
          bins_ready = 1'b0;
          @(negedge clk);
          window_first = 1'b0;
          wait_cycles(4);
          break;
        end
      end
      if (flags[1] && aborts == aborts_before) begin
        $display("ERROR symbol %0d: no abort", symbol);
        flow_errors++;
      end
      if (!flags[1] && !flags[2] && packets < packets_wanted) begin
        $display("ERROR symbol %0d: packet did not finish", symbol);
        flow_errors++;
      end
      $fdisplay(output_file, "F %06x", fine_step);
      settle = (fine_cycle > ready_cycle) ? fine_cycle - ready_cycle : 0;
      $fdisplay(output_file, "T %0d %0d", last_cycle - ready_cycle, settle);
      $display("symbol %0d done: %0d cycles, fine_step %06x settled after %0d cycles", symbol,
               packets >= packets_wanted ? last_cycle - ready_cycle : -1, fine_step, settle);
      expect_abort = 1'b0;
    end

    $fclose(output_file);
    if (check_errors + read_errors + flow_errors == 0) begin
      $display("TESTBENCH DONE");
    end else begin
      $display("TESTBENCH FAILED with %0d errors", check_errors + read_errors + flow_errors);
    end
    $finish;
  end

endmodule
