// LLR merge in burst order

module llr_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Order queue
  input  logic             order_push,
  input  logic [1:0]       order_channel,
  output logic             order_room,

  // Channels
  input  logic [3:0]       ch_llr_valid,
  input  logic [3:0][31:0] ch_llr_data,
  input  logic [3:0]       ch_llr_last,
  input  logic [3:0]       ch_llr_abort,
  output logic [3:0]       ch_llr_ready,

  // LLR queue
  output logic             write_valid,
  output logic [31:0]      write_data,
  input  logic             write_ready,
  input  logic             queue_room,

  output logic             burst_abort,
  output logic             idle
);

  // Order queue
  logic [1:0] order_q [8];
  logic [3:0] order_write_q;
  logic [3:0] order_read_q;
  logic [3:0] order_count;
  logic [1:0] head;
  logic       order_valid;

  assign order_count = order_write_q - order_read_q;
  assign order_valid = order_count != 4'd0;
  assign order_room = order_count < 4'd7;
  assign head = order_q[order_read_q[2:0]];

  // Register the channel outputs
  logic [3:0]       valid_q;
  logic [3:0][31:0] data_q;
  logic [3:0]       last_q;
  logic [3:0]       abort_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= ch_llr_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= ch_llr_data;
    last_q <= ch_llr_last;
    abort_q <= ch_llr_abort;
  end

  // Decode the last cycle's transfer
  // offered_q holds the ready that the pins saw in that cycle. At most one
  // bit is set, because only the head channel gets a ready.
  logic [3:0]  ready_q;
  logic [3:0]  offered_q;
  logic [3:0]  taken;
  logic        transfer;
  logic        transfer_last;
  logic        transfer_abort;
  logic [31:0] transfer_data;

  assign taken = valid_q & offered_q;
  assign transfer = taken != 4'b0000;
  assign transfer_last = (taken & last_q) != 4'b0000;
  assign transfer_abort = (taken & abort_q) != 4'b0000;

  always_comb begin
    transfer_data = '0;
    for (int channel = 0; channel < 4; channel++) begin
      transfer_data = transfer_data | (offered_q[channel] ? data_q[channel] : 32'd0);
    end
  end

  // Two-word buffer
  // Bit 31 of an LLR transfer is bit 15 of an LLR word, which is always 0,
  // so the queue carries llr_last there.
  logic [1:0][31:0] buffer_q;
  logic        buffer_write_q;
  logic        buffer_read_q;
  logic [1:0]  buffer_count_q;
  logic        buffer_push;
  logic        buffer_pop;
  logic [1:0]  buffer_count_next;

  assign buffer_push = transfer && !transfer_abort;
  assign buffer_pop = write_valid && write_ready;
  assign buffer_count_next = buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};
  assign write_valid = buffer_count_q != 2'd0;
  assign write_data = buffer_q[buffer_read_q];

  for (genvar entry = 0; entry < 2; entry++) begin : gen_buffer
    logic buffer_clk;

    clock_gate u_gate_buffer (
      .clk       (clk),
      .enable    (buffer_push && (buffer_write_q == entry)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q[entry] <= {transfer_last, transfer_data[30:0]};
    end
  end

  // Open the head channel's ready
  // A transfer is known one cycle after it happens, so the ready of a channel
  // is high every other cycle at most. That matches the channel's drain rate
  // and closes the ready before a transfer of the channel's next burst.
  logic [3:0] ready_next;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_ready
    assign ready_next[channel] = order_valid && (head == channel) && !ready_q[channel] && !transfer_last &&
                                 (buffer_count_next <= 2'd1) && queue_room;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      ready_q <= '0;
      offered_q <= '0;
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_count_q <= '0;
      burst_abort <= 1'b0;
    end else begin
      ready_q <= ready_next;
      offered_q <= ready_q;
      buffer_count_q <= buffer_count_next;
      burst_abort <= transfer_abort;
      if (order_push) begin
        order_write_q <= order_write_q + 4'd1;
      end
      if (transfer_last) begin
        order_read_q <= order_read_q + 4'd1;
      end
      if (buffer_push) begin
        buffer_write_q <= !buffer_write_q;
      end
      if (buffer_pop) begin
        buffer_read_q <= !buffer_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_write_q[2:0]] <= order_channel;
    end
  end

  single_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ready_q & (ready_q - 4'd1)) == 4'd0);

  assign ch_llr_ready = ready_q;
  assign idle = !order_valid && (buffer_count_q == 2'd0);

endmodule
