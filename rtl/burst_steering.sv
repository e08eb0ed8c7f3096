// Burst steering

module burst_steering (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Sample port
  input  logic             smp_valid,
  input  logic [47:0]      smp_data,
  input  logic             smp_last,
  output logic             smp_ready,

  // Descriptor queue
  input  logic             hresetn_core,
  input  logic [3:0]       desc_count,
  input  logic [29:0]      desc_head,
  output logic             desc_pop,
  output logic             desc_hresetn,

  // Intake control
  input  logic             intake_enable,
  input  logic             bist_busy,
  output logic             intake_open,
  output logic             idle,

  // Order queue
  input  logic             order_room,
  output logic             order_push,
  output logic [1:0]       order_channel,

  // Channels
  output logic [3:0]       ch_desc_valid,
  output logic [29:0]      ch_desc_data,
  input  logic [3:0]       ch_desc_ready,
  output logic [3:0]       ch_smp_valid,
  output logic [3:0][47:0] ch_smp_data,
  output logic [3:0]       ch_smp_last,
  input  logic [3:0]       ch_smp_ready
);

  // Register the inputs
  // admit_q gathers what the units in the east column allow, so that the
  // start decision at the sample pins sees a single register from there.
  // These registers follow their inputs in reset too and need no reset of
  // their own, which keeps the west column's reset tree out of the east.
  logic [3:0] desc_ready_q;
  logic       admit_q;
  logic       intake_open_q;

  always_ff @(posedge clk) begin
    desc_ready_q <= ch_desc_ready;
    admit_q <= intake_enable && !bist_busy && (desc_count != 4'd0) && order_room;
    intake_open_q <= intake_enable && !bist_busy;
  end

  // Register the AHB reset for the start decision
  // hresetn_core falls asynchronously. Bursts stop starting on this register,
  // and the queue's read pointer clears on it, so a burst whose gate opened
  // before the reset was seen still finds its own descriptor at the head when
  // its first word arrives. It stays low until admit_q holds a count taken
  // after the clear, however short hresetn was.
  logic hresetn_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hresetn_q <= 1'b0;
    end else begin
      hresetn_q <= hresetn_core;
    end
  end

  // Choose the next channel
  // A channel stays claimed from the cycle after its burst's first word until
  // its desc_ready is seen low, because desc_ready_q lags the handshake by a
  // cycle. The choice works on registers alone, so no sample pin reaches it.
  logic [3:0] claimed_q;
  logic [3:0] eligible;
  logic [1:0] last_channel_q;
  logic [1:0] burst_channel_q;
  logic [1:0] next_channel_q;
  logic [1:0] next_channel;

  assign eligible = desc_ready_q & ~claimed_q;

  always_comb begin
    next_channel = last_channel_q;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_channel_q + step)]) begin
        next_channel = 2'(last_channel_q + step);
      end
    end
  end

  // Take words at the sample pins
  logic        gate_q;
  logic        in_burst_q;
  logic        skid_in_ready;
  logic        skid_out_valid;
  logic        skid_out_ready;
  logic [50:0] skid_out_data;
  logic [1:0]  word_channel;
  logic        accept;
  logic        first_word;
  logic        in_burst_next;
  logic        can_start;

  assign smp_ready = gate_q && skid_in_ready;
  assign accept = smp_valid && smp_ready;
  assign first_word = accept && !in_burst_q;
  assign in_burst_next = (in_burst_q || accept) && !(accept && smp_last);
  assign word_channel = in_burst_q ? burst_channel_q : next_channel_q;

  skid_buffer #(
    .WIDTH       (51),
    .GATE_OUTPUT (1'b0)
  ) u_sample_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (smp_valid && gate_q),
    .in_ready  (skid_in_ready),
    .in_data   ({word_channel, smp_last, smp_data}),
    .out_valid (skid_out_valid),
    .out_ready (skid_out_ready),
    .out_data  (skid_out_data)
  );

  // Start bursts
  // The gate stays shut from a burst's first word until its descriptor has
  // reached the channel. That also covers the cycles until admit_q counts the
  // pop and the order queue entry, which leave through pop_q a cycle later,
  // and until the channel choice has seen the claim.
  logic        first_q;
  logic        pop_q;
  logic [1:0]  order_channel_q;
  logic [3:0]  desc_valid_q;
  logic [29:0] desc_data_q;

  assign can_start = admit_q && hresetn_q && (eligible != 4'b0000) && !first_word && !first_q && !pop_q && (desc_valid_q == 4'b0000);

  // The gate register clears at once on a core reset, so smp_ready falls with it
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      gate_q <= 1'b0;
      in_burst_q <= 1'b0;
    end else begin
      gate_q <= in_burst_next || can_start;
      in_burst_q <= in_burst_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      pop_q <= 1'b0;
      burst_channel_q <= 2'd0;
      last_channel_q <= 2'd3;
      next_channel_q <= 2'd0;
    end else begin
      first_q <= first_word;
      pop_q <= first_q;
      next_channel_q <= next_channel;
      if (first_word) begin
        burst_channel_q <= next_channel_q;
      end
      if (first_q) begin
        last_channel_q <= burst_channel_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    order_channel_q <= burst_channel_q;
  end

  // Take the descriptor from the queue head
  // The register follows the head while the gate waits for a first word, so
  // it holds the head of the first word's own cycle, before the pop and
  // before any clear of the queue.
  logic descriptor_clk;

  clock_gate u_gate_descriptor (
    .clk       (clk),
    .enable    (gate_q && !in_burst_q),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_data_q <= desc_head;
  end

  // Hand descriptors to the channels
  // desc_valid is held until the registered ready shows the transfer. The
  // channel closes desc_ready for a cycle after every descriptor it takes, so
  // the extra cycle of desc_valid never passes a second one.
  logic [3:0] desc_offered_q;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_descriptor
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_valid_q[channel] <= 1'b0;
        desc_offered_q[channel] <= 1'b0;
        claimed_q[channel] <= 1'b0;
      end else begin
        desc_offered_q[channel] <= desc_valid_q[channel];
        if (first_q && (burst_channel_q == channel)) begin
          desc_valid_q[channel] <= 1'b1;
        end else if (desc_offered_q[channel] && desc_ready_q[channel]) begin
          desc_valid_q[channel] <= 1'b0;
        end
        if (first_q && (burst_channel_q == channel)) begin
          claimed_q[channel] <= 1'b1;
        end else if (!first_q && !desc_valid_q[channel] && !desc_ready_q[channel]) begin
          claimed_q[channel] <= 1'b0;
        end
      end
    end

    desc_ready_closes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !($past(ch_desc_valid[channel] && ch_desc_ready[channel]) && ch_desc_ready[channel]));
  end

  // Stage each word
  logic        word_valid_q;
  logic [1:0]  word_channel_q;
  logic        word_last_q;
  logic [47:0] word_data_q;
  logic [3:0]  lane_ready;
  logic        word_free;

  assign word_free = !word_valid_q || lane_ready[word_channel_q];
  assign skid_out_ready = word_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (word_free) begin
      word_valid_q <= skid_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_free && skid_out_valid) begin
      word_channel_q <= skid_out_data[50:49];
      word_last_q <= skid_out_data[48];
      word_data_q <= skid_out_data[47:0];
    end
  end

  // Drive the channel lanes
  // Each lane's skid buffer drives its partition's pins and is the only logic
  // that sees that partition's smp_ready.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_lane
    skid_buffer #(
      .WIDTH       (49),
      .GATE_OUTPUT (1'b1)
    ) u_lane_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (word_valid_q && (word_channel_q == channel)),
      .in_ready  (lane_ready[channel]),
      .in_data   ({word_last_q, word_data_q}),
      .out_valid (ch_smp_valid[channel]),
      .out_ready (ch_smp_ready[channel]),
      .out_data  ({ch_smp_last[channel], ch_smp_data[channel]})
    );
  end

  // Report idle to the memory BIST
  logic idle_q;

  always_ff @(posedge clk) begin
    idle_q <= !admit_q && !gate_q && !in_burst_q && !skid_out_valid && !word_valid_q && !first_q && !pop_q &&
              (ch_smp_valid == 4'b0000) && (desc_valid_q == 4'b0000);
  end

  assign desc_pop = pop_q;
  assign desc_hresetn = hresetn_q;
  assign order_push = pop_q;
  assign order_channel = order_channel_q;
  assign ch_desc_valid = desc_valid_q;
  assign ch_desc_data = desc_data_q;
  assign intake_open = intake_open_q;
  assign idle = idle_q;

endmodule
