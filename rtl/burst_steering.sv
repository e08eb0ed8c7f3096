// Burst steering

module burst_steering (
  input  logic        clk,
  input  logic        rst_n,

  // Sample port
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        smp_last,
  output logic        smp_ready,

  // Descriptor queue
  input  logic [3:0]  desc_count,
  input  logic [29:0] desc_head,
  output logic        desc_pop,

  // Intake control
  input  logic        intake_enable,
  input  logic        bist_busy,
  output logic        intake_open,
  output logic        idle,

  // Order queue
  input  logic        order_room,
  output logic        order_push,
  output logic [1:0]  order_channel,

  // Channels
  output logic [3:0]  ch_desc_valid,
  output logic [29:0] ch_desc_data,
  input  logic [3:0]  ch_desc_ready,
  output logic [3:0]  ch_smp_valid,
  output logic [47:0] ch_smp_data,
  output logic        ch_smp_last,
  input  logic [3:0]  ch_smp_ready
);

  logic        gate_q;
  logic        in_burst_q;
  logic        intake_open_q;
  logic [1:0]  last_channel_q;
  logic [3:0][2:0] holdoff_q;
  logic [3:0]  desc_valid_q;
  logic [29:0] desc_data_q;
  logic [3:0]  out_valid_q;
  logic [47:0] out_data_q;
  logic        out_last_q;

  // Channel choice, round robin after the last one used
  // A granted channel is skipped for seven cycles, until its desc_ready has fallen.
  logic [3:0] eligible;
  logic [1:0] next_channel;
  logic [3:0] next_onehot;
  logic       channel_found;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_eligible
    assign eligible[channel] = ch_desc_ready[channel] && (holdoff_q[channel] == 3'd0);
  end

  always_comb begin
    next_channel = last_channel_q;
    channel_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!channel_found && eligible[2'(last_channel_q + step)]) begin
        next_channel = 2'(last_channel_q + step);
        channel_found = 1'b1;
      end
    end
  end

  assign next_onehot = 4'b0001 << next_channel;

  // Sample pin stage
  // smp_ready closes in the cycle after a smp_last word, unless the next
  // burst can start at once, so the ready register sees smp_last directly.
  logic        skid_in_ready;
  logic        skid_out_valid;
  logic        skid_out_ready;
  logic [50:0] skid_out_data;
  logic [1:0]  word_channel;
  logic        accept;
  logic        first_word;
  logic        last_word;
  logic        in_burst_next;

  assign smp_ready = gate_q && skid_in_ready;
  assign accept = smp_valid && smp_ready;
  assign first_word = accept && !in_burst_q;
  assign last_word = accept && smp_last;
  assign in_burst_next = (in_burst_q || accept) && !last_word;
  assign word_channel = in_burst_q ? last_channel_q : next_channel;

  skid_buffer #(
    .WIDTH (51)
  ) u_sample_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (smp_valid && gate_q),
    .in_ready  (skid_in_ready),
    .in_data   ({word_channel, smp_last, smp_data}),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  // Burst start
  // desc_data_q follows the queue head while no descriptor is waiting for a
  // channel, which keeps smp_valid out of its enable. The gate therefore
  // stays shut until the last descriptor has been taken.
  logic [3:0] desc_after;
  logic [3:0] eligible_after;
  logic       desc_waiting;
  logic       can_start;

  assign desc_pop = first_word && (desc_count != 4'd0);
  assign order_push = first_word;
  assign order_channel = next_channel;
  assign desc_after = desc_count - {3'd0, desc_pop};
  assign eligible_after = first_word ? (eligible & ~next_onehot) : eligible;
  assign desc_waiting = first_word || ((desc_valid_q & ~ch_desc_ready) != 4'b0000);
  assign can_start = intake_open_q && !desc_waiting && (desc_after != 4'd0) && (eligible_after != 4'b0000) && order_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= 1'b0;
      in_burst_q <= 1'b0;
      intake_open_q <= 1'b0;
      last_channel_q <= 2'd3;
      holdoff_q <= '0;
      desc_valid_q <= '0;
      desc_data_q <= '0;
    end else begin
      gate_q <= in_burst_next || can_start;
      in_burst_q <= in_burst_next;
      intake_open_q <= intake_enable && !bist_busy;
      desc_valid_q <= desc_valid_q & ~ch_desc_ready;
      for (int channel = 0; channel < 4; channel++) begin
        if (holdoff_q[channel] != 3'd0) begin
          holdoff_q[channel] <= holdoff_q[channel] - 3'd1;
        end
      end
      if (desc_valid_q == 4'b0000) begin
        desc_data_q <= desc_head;
      end
      if (first_word) begin
        last_channel_q <= next_channel;
        holdoff_q[next_channel] <= 3'd7;
        desc_valid_q[next_channel] <= 1'b1;
      end
    end
  end

  // Word stage toward the channels
  logic out_accept;
  logic out_free;

  assign out_accept = (out_valid_q & ch_smp_ready) != 4'b0000;
  assign out_free = (out_valid_q == 4'b0000) || out_accept;
  assign skid_out_ready = out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      out_data_q <= '0;
      out_last_q <= 1'b0;
    end else if (skid_out_valid && out_free) begin
      out_valid_q <= 4'b0001 << skid_out_data[50:49];
      out_data_q <= skid_out_data[47:0];
      out_last_q <= skid_out_data[48];
    end else if (out_accept) begin
      out_valid_q <= '0;
    end
  end

  assign ch_desc_valid = desc_valid_q;
  assign ch_desc_data = desc_data_q;
  assign ch_smp_valid = out_valid_q;
  assign ch_smp_data = out_data_q;
  assign ch_smp_last = out_last_q;
  assign intake_open = intake_open_q;
  assign idle = !gate_q && !in_burst_q && !skid_out_valid && (out_valid_q == 4'b0000) && (desc_valid_q == 4'b0000);

endmodule
