// Output word FIFO

module output_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_dec,
  input  logic        write_flush,
  input  logic        read_flush,
  input  logic        rst_dec_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [32:0] write_word,
  output logic        full,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  input  logic        dec_ready
);

  localparam int AW = $clog2(DEPTH);

  logic [32:0] storage [DEPTH];
  logic [AW:0] write_pointer;
  logic [AW:0] read_pointer;
  logic [AW:0] read_pointer_core;
  logic [AW:0] write_pointer_dec;
  logic        write_clk;
  logic        read_clk;
  logic        empty;
  logic        load;

  // Write on the core clock
  // The gate stays open while the write side is flushed, so that the pointer
  // is cleared on a core edge. Neither pointer has an asynchronous reset,
  // because the other half samples it.
  clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write | write_flush),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_pointer[AW-1:0] == AW'(entry)) begin
        storage[entry] <= write_word;
      end
    end
  end

  // Pass each pointer to the other clock through one register
  // The clocks are synchronous, so these are timed paths and need no
  // synchronizer. The register keeps full and empty free of changes made by
  // the other clock's edge in the same instant.
  always_ff @(posedge clk_core) begin
    read_pointer_core <= read_pointer;
  end

  always_ff @(posedge clk_dec) begin
    write_pointer_dec <= write_pointer;
  end

  assign full = (write_pointer[AW] != read_pointer_core[AW]) & (write_pointer[AW-1:0] == read_pointer_core[AW-1:0]);

  // Read on the decoder clock
  assign empty = read_pointer == write_pointer_dec;
  assign load  = ~read_flush & ~empty & (~dec_valid | dec_ready);

  clock_gate u_read_gate (
    .clk         (clk_dec),
    .enable      (load | read_flush),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Clear the outputs at once in a decoder reset, and on an edge otherwise
  always_ff @(posedge read_clk or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      dec_data <= 32'd0;
      dec_last <= 1'b0;
    end else if (read_flush) begin
      dec_data <= 32'd0;
      dec_last <= 1'b0;
    end else begin
      {dec_last, dec_data} <= storage[read_pointer[AW-1:0]];
    end
  end

  always_ff @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= ~read_flush & (~empty | (dec_valid & ~dec_ready));
    end
  end

endmodule
