// SRAM wrapper unit testbench

`timescale 1ps / 1ps

module sram_wrappers_tb;

  localparam int CORE_PERIOD = 12215;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        select = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [31:0] write_data = '0;
  logic        read1_select = 1'b0;
  logic [8:0]  read1_address = '0;
  logic [31:0] small_data;
  logic [31:0] large_data;
  logic [31:0] large_read1_data;
  int          failures = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  sram_256x32 u_small (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (select),
    .write      (write),
    .address    (address[7:0]),
    .write_data (write_data),
    .read_data  (small_data)
  );

  sram_512x32 #(.READ_PORT(1'b1)) u_large (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .select        (select),
    .write         (write),
    .address       (address),
    .write_data    (write_data),
    .read_data     (large_data),
    .read1_select  (read1_select),
    .read1_address (read1_address),
    .read1_data    (large_read1_data)
  );

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // Drive one port-0 request for one cycle
  task automatic request(input logic is_write, input logic [8:0] where, input logic [31:0] data);
    @(negedge clk);
    select = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    @(negedge clk);
    select = 1'b0;
    write = 1'b0;
  endtask

  // Read a word on both wrappers and check it two edges after the request
  task automatic expect_word(input logic [8:0] where, input logic [31:0] expected);
    request(1'b0, where, '0);
    @(negedge clk);
    if (small_data !== expected) fail($sformatf("256x32 read %0d: %h, expected %h", where, small_data, expected));
    if (large_data !== expected) fail($sformatf("512x32 read %0d: %h, expected %h", where, large_data, expected));
  endtask

  task automatic test_read_write();
    for (int word = 0; word < 8; word++) begin
      request(1'b1, 9'(word * 31), 32'hA5000000 + word);
    end
    for (int word = 7; word >= 0; word--) begin
      expect_word(9'(word * 31), 32'hA5000000 + word);
    end
  endtask

  // In test mode no request reaches the macros, and the read registers hold
  task automatic test_test_mode();
    request(1'b1, 9'd5, 32'h11111111);
    request(1'b1, 9'd6, 32'h22222222);
    expect_word(9'd5, 32'h11111111);
    test_mode = 1'b1;
    request(1'b0, 9'd6, '0);
    @(negedge clk);
    if (small_data !== 32'h11111111) fail($sformatf("256x32 read data %h changed in test mode", small_data));
    if (large_data !== 32'h11111111) fail($sformatf("512x32 read data %h changed in test mode", large_data));
    @(negedge clk);
    read1_select = 1'b1;
    read1_address = 9'd6;
    @(negedge clk);
    read1_select = 1'b0;
    @(negedge clk);
    if (large_read1_data === 32'h22222222) fail("512x32 port 1 read in test mode");
    request(1'b1, 9'd5, 32'hDEADBEEF);
    test_mode = 1'b0;
    expect_word(9'd5, 32'h11111111);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "read_write";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    case (test)
      "read_write": test_read_write();
      "test_mode":  test_test_mode();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (2) @(negedge clk);
    if (failures == 0) $display("TEST PASS %s", test);
    else $display("TEST FAIL %s (%0d failures)", test, failures);
    $finish;
  end

endmodule
