// 512x32 SRAM simulation model

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // Register requests on the rising edge, and write or read on the falling edge
  // The macro loses read data 1 ns after the next rising edge. The model loses
  // it at the next falling edge without a read, which no rising-edge register
  // can tell apart, because a delayed assignment would cost the simulator a
  // time step after every rising edge.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
    end else begin
      if (!csb0_reg && !web0_reg) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (wmask0_reg[lane]) begin
            memory[addr0_reg][lane*8 +: 8] <= din0_reg[lane*8 +: 8];
          end
        end
      end
      if (!csb0_reg && web0_reg) begin
        dout0 <= memory[addr0_reg];
      end else begin
        dout0 <= 'x;
      end
    end
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= memory[addr1_reg];
    end
  end

endmodule
