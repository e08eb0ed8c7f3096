// Reset and clock-domain crossings

module cdc (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       rst_core_n,
  input  logic       hresetn,
  input  logic       test_mode,
  input  logic       scan_en,

  // Resets
  output logic       west_port_rst_n,
  output logic       east_port_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       partition_rst_n,
  output logic       hresetn_core,
  output logic       rst_core_n_hclk,

  // Configuration, hclk to clk_core
  input  logic       intake_enable_hclk,
  input  logic       bist_start_hclk,
  output logic       intake_enable,
  output logic       bist_start,

  // Events, clk_core to hclk
  input  logic       burst_left,
  input  logic       burst_abort,
  input  logic       bist_done,
  output logic [2:0] burst_left_events,
  output logic [2:0] burst_abort_events,
  output logic       bist_done_event,

  // Status, clk_core to hclk
  input  logic [3:0] channel_idle,
  input  logic       intake_open,
  input  logic       bist_busy,
  output logic [3:0] channel_busy_hclk,
  output logic       intake_open_hclk,
  output logic       bist_busy_hclk
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // Synchronize the core reset in each column
  // Each column has its own, so that no recovery path crosses the partition
  // stack. Both clear at once when rst_core_n is asserted, and their releases
  // may differ by a cycle, which no logic between the columns can notice
  // while the channels are still in reset.
  logic west_rst_sync_n;
  logic east_rst_sync_n;

  sync_2ff u_west_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (west_rst_sync_n)
  );

  sync_2ff u_east_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (east_rst_sync_n)
  );


  // Register each column's reset
  // Every other register of a column takes the synchronized reset through one
  // more register, which keeps the large reset trees off the synchronizers.
  // The register is cleared by rst_core_n itself, so these units enter reset
  // with the synchronizers and leave it one cycle after them. Its release
  // is safe because its input is still low when rst_core_n rises.
  logic west_rst_q;
  logic east_rst_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      west_rst_q <= 1'b0;
      east_rst_q <= 1'b0;
    end else begin
      west_rst_q <= west_rst_sync_n;
      east_rst_q <= east_rst_sync_n;
    end
  end

  assign west_rst_n = test_mode ? rst_core_n : west_rst_q;
  assign east_rst_n = test_mode ? rst_core_n : east_rst_q;

  // Reset the port registers from the same column register
  // The register clears with rst_core_n itself, so smp_ready and llr_valid
  // still close as soon as the reset is asserted, and each synchronizer's
  // last stage feeds the column register alone, which makes the three a
  // reset synchronizer chain.
  assign west_port_rst_n = west_rst_n;
  assign east_port_rst_n = east_rst_n;

  // Synchronize the core reset for the partitions
  // The partitions have a chain of their own, four stages long, so that
  // they enter reset with the top and never leave it before either column.
  // Its last stage drives the partition pins and nothing else.
  logic       partition_rst_sync_n;
  logic [1:0] partition_rst_q;

  sync_2ff u_partition_rst_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (partition_rst_sync_n)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      partition_rst_q <= 2'b00;
    end else begin
      partition_rst_q <= {partition_rst_q[0], partition_rst_sync_n};
    end
  end

  assign partition_rst_n = test_mode ? rst_core_n : partition_rst_q[1];

  // Each reset seen in the other domain
  sync_2ff u_hresetn_sync (
    .clk   (clk_core),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (hresetn_core)
  );

  sync_2ff u_rst_core_hclk_sync (
    .clk   (hclk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (rst_core_n_hclk)
  );

  // Configuration request, hclk side
  logic config_request_q;
  logic config_intake_q;
  logic config_bist_q;
  logic sent_intake_q;
  logic bist_pending_q;
  logic acknowledge_sync;
  logic acknowledge_seen_q;
  logic config_send;

  assign config_send = (config_request_q == acknowledge_seen_q) && ((intake_enable_hclk != sent_intake_q) || bist_pending_q);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_request_q <= 1'b0;
      config_intake_q <= 1'b1;
      config_bist_q <= 1'b0;
      sent_intake_q <= 1'b1;
      bist_pending_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
    end else if (!rst_core_n_hclk) begin
      config_request_q <= 1'b0;
      config_intake_q <= 1'b1;
      config_bist_q <= 1'b0;
      sent_intake_q <= 1'b1;
      bist_pending_q <= 1'b0;
      acknowledge_seen_q <= 1'b0;
    end else begin
      acknowledge_seen_q <= acknowledge_sync;
      bist_pending_q <= (bist_pending_q && !config_send) || bist_start_hclk;
      if (config_send) begin
        config_request_q <= !config_request_q;
        config_intake_q <= intake_enable_hclk;
        config_bist_q <= bist_pending_q;
        sent_intake_q <= intake_enable_hclk;
      end
    end
  end

  // Configuration request, core side
  logic request_sync;
  logic request_seen_q;
  logic acknowledge_q;
  logic intake_enable_q;
  logic bist_start_q;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (east_rst_n),
    .d     (config_request_q),
    .q     (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // The held request data is stable for two clk_core cycles before request_seen_q changes
  always_ff @(posedge clk_core or negedge east_rst_n) begin
    if (!east_rst_n) begin
      request_seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
      intake_enable_q <= 1'b1;
      bist_start_q <= 1'b0;
    end else if (!hresetn_core) begin
      request_seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
      intake_enable_q <= 1'b1;
      bist_start_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      bist_start_q <= 1'b0;
      if (request_seen_q != acknowledge_q) begin
        acknowledge_q <= request_seen_q;
        intake_enable_q <= config_intake_q;
        bist_start_q <= config_bist_q;
      end
    end
  end

  assign intake_enable = intake_enable_q;
  assign bist_start = bist_start_q;

  // Event counters, core side
  // Gray counters rather than toggles, because aborts of queued bursts can
  // arrive on consecutive clk_core cycles, faster than hclk samples them.
  logic [2:0] left_count_q;
  logic [2:0] left_gray_q;
  logic [2:0] abort_count_q;
  logic [2:0] abort_gray_q;
  logic       done_toggle_q;
  logic       left_clk;
  logic       abort_clk;

  clock_gate u_gate_left (
    .clk       (clk_core),
    .enable    (!hresetn_core || burst_left),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      left_count_q <= '0;
      left_gray_q <= '0;
    end else if (!hresetn_core) begin
      left_count_q <= '0;
      left_gray_q <= '0;
    end else begin
      left_count_q <= left_count_q + 3'd1;
      left_gray_q <= to_gray(left_count_q + 3'd1);
    end
  end

  clock_gate u_gate_abort (
    .clk       (clk_core),
    .enable    (!hresetn_core || burst_abort),
    .scan_en   (scan_en),
    .gated_clk (abort_clk)
  );

  always_ff @(posedge abort_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      abort_count_q <= '0;
      abort_gray_q <= '0;
    end else if (!hresetn_core) begin
      abort_count_q <= '0;
      abort_gray_q <= '0;
    end else begin
      abort_count_q <= abort_count_q + 3'd1;
      abort_gray_q <= to_gray(abort_count_q + 3'd1);
    end
  end

  always_ff @(posedge clk_core or negedge east_rst_n) begin
    if (!east_rst_n) begin
      done_toggle_q <= 1'b0;
    end else if (!hresetn_core) begin
      done_toggle_q <= 1'b0;
    end else if (bist_done) begin
      done_toggle_q <= !done_toggle_q;
    end
  end

  // Event counters, hclk side
  logic [2:0] left_sync;
  logic [2:0] abort_sync;
  logic       done_sync;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : gen_event_sync
    sync_2ff u_left_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (left_gray_q[bit_index]),
      .q     (left_sync[bit_index])
    );

    sync_2ff u_abort_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (abort_gray_q[bit_index]),
      .q     (abort_sync[bit_index])
    );
  end

  sync_2ff u_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (done_toggle_q),
    .q     (done_sync)
  );

  logic [2:0] left_seen_q;
  logic [2:0] left_counted_q;
  logic [2:0] abort_seen_q;
  logic [2:0] abort_counted_q;
  logic       done_seen_q;
  logic       done_counted_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      left_seen_q <= '0;
      left_counted_q <= '0;
      abort_seen_q <= '0;
      abort_counted_q <= '0;
      done_seen_q <= 1'b0;
      done_counted_q <= 1'b0;
    end else if (!rst_core_n_hclk) begin
      left_seen_q <= '0;
      left_counted_q <= '0;
      abort_seen_q <= '0;
      abort_counted_q <= '0;
      done_seen_q <= 1'b0;
      done_counted_q <= 1'b0;
    end else begin
      left_seen_q <= left_sync;
      left_counted_q <= from_gray(left_seen_q);
      abort_seen_q <= abort_sync;
      abort_counted_q <= from_gray(abort_seen_q);
      done_seen_q <= done_sync;
      done_counted_q <= done_seen_q;
    end
  end

  assign burst_left_events = from_gray(left_seen_q) - left_counted_q;
  assign burst_abort_events = from_gray(abort_seen_q) - abort_counted_q;
  assign bist_done_event = done_seen_q ^ done_counted_q;

  // Status
  logic [3:0] channel_idle_sync;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_idle_sync
    sync_2ff #(
      .RESET_VALUE (1'b1)
    ) u_idle_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (channel_idle[channel]),
      .q     (channel_idle_sync[channel])
    );
  end

  assign channel_busy_hclk = ~channel_idle_sync;

  sync_2ff u_intake_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (intake_open),
    .q     (intake_open_hclk)
  );

  sync_2ff u_bist_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_busy),
    .q     (bist_busy_hclk)
  );

endmodule
