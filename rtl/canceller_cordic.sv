// Iterative CORDIC

module canceller_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load,
  input  logic               rotate,
  input  logic               step,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [17:0] angle_in,
  output logic signed [19:0] x,
  output logic signed [19:0] y,
  output logic signed [17:0] angle
);

  logic               rotating;
  logic [3:0]         iteration;
  logic signed [17:0] arctangent;
  logic signed [19:0] unit_start;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic               fold;
  logic signed [19:0] load_x;
  logic signed [19:0] load_y;
  logic signed [17:0] load_angle;
  logic               up;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [17:0] angle_next;

  canceller_cordic_table u_table (
    .iteration  (iteration),
    .arctangent (arctangent),
    .unit_start (unit_start)
  );

  // Select the start vector
  assign start_x = rotate ? unit_start : {{2{sample_i[15]}}, sample_i, 2'b00};
  assign start_y = rotate ? 20'sd0 : {{2{sample_q[15]}}, sample_q, 2'b00};

  // Fold into the right half plane
  assign fold = rotate ? (angle_in[17] ^ angle_in[16]) : sample_i[15];
  assign load_x = fold ? -start_x : start_x;
  assign load_y = fold ? -start_y : start_y;
  assign load_angle = rotate ? {angle_in[17] ^ fold, angle_in[16:0]} : {fold, 17'd0};

  // Rotate toward zero angle or toward the x axis
  assign up = rotating ? ~angle[17] : y[19];
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign x_next = up ? x - y_shifted : x + y_shifted;
  assign y_next = up ? y + x_shifted : y - x_shifted;
  assign angle_next = up ? angle - arctangent : angle + arctangent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      iteration <= 4'd0;
    end else if (clear) begin
      rotating <= 1'b0;
      iteration <= 4'd0;
    end else if (load) begin
      rotating <= rotate;
      iteration <= 4'd0;
    end else if (step) begin
      iteration <= iteration + 4'd1;
    end
  end

  // Datapath registers need no reset because every load precedes its use
  always_ff @(posedge clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      angle <= load_angle;
    end else if (step) begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

endmodule
