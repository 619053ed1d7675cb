// Decision stream tracker

module output_tracker (
  input  logic clk,
  input  logic rst_n,
  input  logic port_held,
  input  logic clear,
  input  logic lower_take,
  input  logic lower_last,
  input  logic lower_abort,
  input  logic upper_take,
  input  logic upper_last,
  input  logic upper_abort,
  output logic lower_turn,
  output logic upper_turn,
  output logic lower_discard,
  output logic upper_discard
);

  logic lower_open;
  logic upper_open;
  logic lower_end;
  logic upper_end;
  logic lower_done;
  logic upper_done;

  assign lower_end = lower_abort | (lower_take & lower_last);
  assign upper_end = upper_abort | (upper_take & upper_last);

  // Follow each channel unit through its packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_open    <= 1'b0;
      upper_open    <= 1'b0;
      lower_discard <= 1'b0;
      upper_discard <= 1'b0;
    end else if (clear) begin
      lower_open    <= 1'b0;
      upper_open    <= 1'b0;
      lower_discard <= 1'b0;
      upper_discard <= 1'b0;
    end else begin
      lower_open    <= ~lower_end & (lower_open | lower_take);
      upper_open    <= ~upper_end & (upper_open | upper_take);
      lower_discard <= ~lower_end & (lower_discard | (port_held & (lower_open | lower_take)));
      upper_discard <= ~upper_end & (upper_discard | (port_held & (upper_open | upper_take)));
    end
  end

  // Keep the lower packet of each symbol ahead of the upper one
  // A unit that gives up before its turn is marked done, so the order holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_done <= 1'b0;
      upper_done <= 1'b0;
    end else if (clear || ((lower_done | lower_end) && (upper_done | upper_end))) begin
      lower_done <= 1'b0;
      upper_done <= 1'b0;
    end else begin
      lower_done <= lower_done | lower_end;
      upper_done <= upper_done | upper_end;
    end
  end

  assign lower_turn = ~lower_done;
  assign upper_turn = lower_done & ~upper_done;

endmodule
