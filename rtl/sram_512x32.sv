// 512x32 SRAM wrapper: read-write port 0, and with READ_PORT a read-only port 1

module sram_512x32 #(
  parameter bit READ_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        read1_select,
  input  logic [8:0]  read1_address,
  output logic [31:0] read1_data
);

  logic [31:0] macro_read_data;
  logic [31:0] port1_read_data;
  logic        read_pending;

  // Chip select stays off in test mode so that scan shifting never writes.
  // Without READ_PORT, port 1 is never selected, but its clock pin follows
  // port 0 because a tied clock pin leaves the macro's port-1 registers
  // unclocked in timing.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select | test_mode),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (clk),
    .csb1   (READ_PORT ? (~read1_select | test_mode) : 1'b1),
    .addr1  (READ_PORT ? read1_address : 9'h000),
    .dout1  (port1_read_data)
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

  // Port 1 returns its data the same way
  if (READ_PORT) begin : g_read1
    logic read1_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read1_pending <= 1'b0;
      end else begin
        read1_pending <= read1_select & ~test_mode;
      end
    end

    always_ff @(posedge clk) begin
      if (read1_pending) begin
        read1_data <= port1_read_data;
      end
    end
  end else begin : g_no_read1
    assign read1_data = 32'h0;
  end

endmodule
