// 256x32 single-port SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_read_data;
  logic        read_pending;

  // Chip select stays off in test mode so that scan shifting never writes.
  // Port 1 is never selected, but its clock pin follows port 0 because a
  // tied clock pin leaves the macro's port-1 registers unclocked in timing.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~select | test_mode),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= select & ~write & ~test_mode;
    end
  end

  // Capture read data on the first rising edge after the read, before the macro lets it go
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
