// Output port

module output_port (
  input  logic        clk_core,
  input  logic        clk_dec,
  input  logic        rst_core_n,
  input  logic        rst_dec_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        lower_valid,
  input  logic [31:0] lower_data,
  input  logic        lower_last,
  input  logic        lower_abort,
  input  logic        upper_valid,
  input  logic [31:0] upper_data,
  input  logic        upper_last,
  input  logic        upper_abort,
  input  logic        status_request,
  input  logic [5:0]  status_address,
  input  logic [23:0] status_value,
  output logic        lower_ready,
  output logic        upper_ready,
  output logic        port_held,
  output logic        truncated_pulse,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  input  logic        dec_ready
);

  localparam int FIFO_DEPTH   = 16;
  localparam int STATUS_DEPTH = 4;

  logic        port_reset_n;
  logic        port_running;
  logic        dec_held;
  logic        dec_rst_n;
  logic        lower_take;
  logic        upper_take;
  logic        lower_turn;
  logic        upper_turn;
  logic        lower_discard;
  logic        upper_discard;
  logic        full;
  logic        word_slot;
  logic        lower_write;
  logic        upper_write;
  logic        word_write;
  logic [31:0] word_data;
  logic        word_last;
  logic        packet_open;
  logic        packet_upper;
  logic [15:0] packet_symbol;
  logic        trailer_pending;
  logic        trailer_truncated;
  logic        close_packet;
  logic        write_trailer;
  logic        write_status_header;
  logic        write_status_data;
  logic        fifo_write;
  logic [32:0] fifo_word;
  logic        status_data_pending;
  logic        status_push;
  logic        status_clk;
  logic        symbol_clk;
  logic [29:0] status_queue [STATUS_DEPTH];
  logic [1:0]  status_head;
  logic [1:0]  status_tail;
  logic [2:0]  status_count;
  logic [29:0] status_entry;

  // Hold the whole port from either reset
  // Both resets are caught on clk_dec and synchronized again, so that the
  // hold starts and ends on clk_dec edges. Each half takes it on its own
  // clock's edges, and every path between the halves stays a timed path.
  reset_sync u_port_reset (
    .clk       (clk_dec),
    .rst_in_n  (rst_core_n & rst_dec_n),
    .test_mode (test_mode),
    .rst_out_n (port_reset_n)
  );

  // The stages have no reset, so that the hold never changes between edges.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_port_sync (
    .clk   (clk_dec),
    .rst_n (1'b1),
    .d     (port_reset_n),
    .q     (port_running)
  );

  assign dec_held = ~port_running;

  // Hold the core half one core edge later
  // Its registers have no asynchronous reset and are cleared while the hold
  // lasts, so that a decoder reset reaches the core only on a clk_core edge.
  always_ff @(posedge clk_core) begin
    port_held <= dec_held;
  end

  // Clear the decoder outputs at once in a decoder reset
  // The decoder is in reset itself then. A core reset clears them only
  // through the hold, on a clk_dec edge.
  reset_sync u_dec_reset (
    .clk       (clk_dec),
    .rst_in_n  (rst_dec_n),
    .test_mode (test_mode),
    .rst_out_n (dec_rst_n)
  );

  // Track the channel units through resets
  assign lower_take = lower_valid & lower_ready;
  assign upper_take = upper_valid & upper_ready;

  output_tracker u_tracker (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .port_held     (port_held),
    .clear         (clear),
    .lower_take    (lower_take),
    .lower_last    (lower_last),
    .lower_abort   (lower_abort),
    .upper_take    (upper_take),
    .upper_last    (upper_last),
    .upper_abort   (upper_abort),
    .lower_turn    (lower_turn),
    .upper_turn    (upper_turn),
    .lower_discard (lower_discard),
    .upper_discard (upper_discard)
  );

  // Offer a slot to the unit whose turn it is
  assign word_slot   = ~full & ~trailer_pending & ~status_data_pending & ~clear & ~(~packet_open & (status_count != 3'd0));
  assign lower_ready = port_held | lower_discard | (lower_turn & word_slot);
  assign upper_ready = port_held | upper_discard | (upper_turn & word_slot);
  assign lower_write = lower_take & ~port_held & ~lower_discard & ~lower_abort;
  assign upper_write = upper_take & ~port_held & ~upper_discard & ~upper_abort;
  assign word_write  = lower_write | upper_write;
  assign word_data   = upper_write ? upper_data : lower_data;
  assign word_last   = upper_write ? upper_last : lower_last;

  // Close a packet that is given up
  assign close_packet = packet_open & (clear | (packet_upper ? upper_abort : lower_abort));

  // Choose the word to write
  assign write_trailer       = ~port_held & trailer_pending & ~full;
  assign write_status_data   = ~port_held & ~trailer_pending & status_data_pending & ~full;
  assign write_status_header = ~port_held & ~trailer_pending & ~status_data_pending & ~packet_open & (status_count != 3'd0) & ~full;
  assign fifo_write          = write_trailer | write_status_data | write_status_header | word_write;
  assign status_entry        = status_queue[status_head];

  always_comb begin
    if (write_trailer) begin
      fifo_word = {1'b1, 2'b11, packet_upper, 4'd0, trailer_truncated, 8'd0, packet_symbol};
    end else if (write_status_header) begin
      fifo_word = {1'b0, 2'b10, status_entry[29:24], 24'd0};
    end else if (write_status_data) begin
      fifo_word = {1'b1, 8'd0, status_entry[23:0]};
    end else begin
      fifo_word = {1'b0, word_data};
    end
  end

  output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk_core    (clk_core),
    .clk_dec     (clk_dec),
    .write_flush (port_held),
    .read_flush  (dec_held),
    .rst_dec_n   (dec_rst_n),
    .scan_en     (scan_en),
    .write       (fifo_write),
    .write_word  (fifo_word),
    .full        (full),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_last    (dec_last),
    .dec_ready   (dec_ready)
  );

  // Follow the open packet
  always_ff @(posedge clk_core) begin
    if (port_held) begin
      packet_open       <= 1'b0;
      packet_upper      <= 1'b0;
      trailer_pending   <= 1'b0;
      trailer_truncated <= 1'b0;
    end else if (close_packet) begin
      packet_open       <= 1'b0;
      trailer_pending   <= 1'b1;
      trailer_truncated <= 1'b1;
    end else if (word_write) begin
      packet_open <= ~word_last;
      if (!packet_open) begin
        packet_upper <= upper_write;
      end
      if (word_last) begin
        trailer_pending   <= 1'b1;
        trailer_truncated <= 1'b0;
      end
    end else if (write_trailer) begin
      trailer_pending <= 1'b0;
    end
  end

  clock_gate u_symbol_gate (
    .clk         (clk_core),
    .enable      (word_write & ~packet_open),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    packet_symbol <= word_data[15:0];
  end

  always_ff @(posedge clk_core) begin
    truncated_pulse <= write_trailer & trailer_truncated;
  end

  // Queue status requests until a packet boundary
  // Requests queue through a hold as well, so that one taken just after a
  // reset is answered once the hold ends. Only a core reset empties the queue.
  assign status_push = status_request & (status_count != 3'(STATUS_DEPTH));

  clock_gate u_status_gate (
    .clk         (clk_core),
    .enable      (status_push),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_queue[status_tail] <= {status_address, status_value};
  end

  // A hold empties the FIFO, so an entry whose header was written before it
  // is sent again whole after it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_head         <= 2'd0;
      status_tail         <= 2'd0;
      status_count        <= 3'd0;
      status_data_pending <= 1'b0;
    end else begin
      if (status_push) begin
        status_tail <= status_tail + 2'd1;
      end
      if (write_status_data) begin
        status_head <= status_head + 2'd1;
      end
      status_count <= status_count + 3'(status_push) - 3'(write_status_data);
      if (port_held) begin
        status_data_pending <= 1'b0;
      end else if (write_status_header) begin
        status_data_pending <= 1'b1;
      end else if (write_status_data) begin
        status_data_pending <= 1'b0;
      end
    end
  end

endmodule
