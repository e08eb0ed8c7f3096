// Memory BIST controller

module mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Start and drain
  input  logic            start,
  input  logic            steering_idle,
  input  logic            merge_idle,
  input  logic            queue_idle,
  input  logic [3:0]      ch_sts_idle,
  output logic [3:0]      channel_idle,
  output logic            busy,

  // BIST port, to the LLR queue SRAMs and the channels
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_check,
  output logic            bist_expect,
  output logic            bist_clear,

  // Results
  input  logic [3:0][3:0] ch_bist_fail,
  input  logic [31:0]     queue_word0,
  input  logic [31:0]     queue_word1,
  output logic            done,
  output logic [17:0]     result
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_LEAVE
  } state_t;

  state_t      state_q;
  logic        busy_q;
  logic        done_q;

  // Register the channel outputs
  // bist_fail leaves the channels on their west edge, so its registers have no
  // reset from the east column. They are read only at the end of a run.
  logic [3:0]      channel_idle_q;
  logic [3:0][3:0] bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_idle_q <= 4'b1111;
    end else begin
      channel_idle_q <= ch_sts_idle;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_q <= ch_bist_fail;
  end

  // March position, on a clock that runs only during a run
  logic        march_clk;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;
  logic [3:0]  wait_q;
  logic [1:0]  queue_fail_q;
  logic [17:0] result_q;
  logic        compare_q;
  logic        compare_expect_q;

  clock_gate u_march_gate (
    .clk       (clk),
    .enable    (busy_q),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  // Operation of this cycle
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic op_write;
  logic write_value;
  logic read_value;
  logic descending;
  logic two_operations;
  logic element_end;
  logic march_end;

  assign two_operations = (element_q != 3'd0) && (element_q != 3'd5);
  assign op_write = (element_q == 3'd0) || second_q;
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_end = (two_operations ? second_q : 1'b1) && (address_q == (descending ? 8'd0 : 8'd255));
  assign march_end = element_end && (element_q == 3'd5);

  logic drained;

  assign drained = steering_idle && merge_idle && queue_idle && (channel_idle_q == 4'b1111);

  // Sequence
  state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_ENTER;
        end
      end
      STATE_ENTER: begin
        if (wait_q == 4'd7) begin
          state_next = STATE_MARCH;
        end
      end
      STATE_MARCH: begin
        if (march_end) begin
          state_next = STATE_LEAVE;
        end
      end
      STATE_LEAVE: begin
        if (wait_q == 4'd15) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      state_q <= state_next;
      busy_q <= state_next != STATE_IDLE;
      done_q <= (state_q == STATE_LEAVE) && (state_next == STATE_IDLE);
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      wait_q <= '0;
      queue_fail_q <= '0;
    end else begin
      if (state_q != state_next) begin
        wait_q <= '0;
      end else begin
        wait_q <= wait_q + 4'd1;
      end
      if (state_q == STATE_DRAIN) begin
        element_q <= '0;
        address_q <= '0;
        second_q <= 1'b0;
        queue_fail_q <= '0;
      end else if (state_q == STATE_MARCH) begin
        if (two_operations && !second_q) begin
          second_q <= 1'b1;
        end else if (element_end) begin
          second_q <= 1'b0;
          element_q <= element_q + 3'd1;
          address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          second_q <= 1'b0;
          address_q <= descending ? (address_q - 8'd1) : (address_q + 8'd1);
        end
      end
      if (compare_q && (queue_word0 != {32{compare_expect_q}})) begin
        queue_fail_q[0] <= 1'b1;
      end
      if (compare_q && (queue_word1 != {32{compare_expect_q}})) begin
        queue_fail_q[1] <= 1'b1;
      end
    end
  end

  // Result, taken as the run ends
  // The gate runs on clk, because busy_q is 1 in STATE_LEAVE and the march
  // clock is then open anyway. The result has no reset, because hclk may
  // still take it with the done event in the cycle in which a core reset is
  // asserted.
  logic result_clk;

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    ((state_q == STATE_LEAVE) && (state_next == STATE_IDLE)),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= {queue_fail_q, bist_fail_q};
  end

  // BIST port registers
  // bist_en has no asynchronous reset, so that a core reset clears bist_men
  // one cycle before bist_en falls, as the SRAM guard needs.
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       read_expect_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       marching;
  logic       enable_next;

  assign marching = state_q == STATE_MARCH;

  always_comb begin
    enable_next = bist_en_q;
    if ((state_q == STATE_ENTER) && (wait_q == 4'd3)) begin
      enable_next = 1'b1;
    end
    if ((state_q == STATE_LEAVE) && (wait_q == 4'd3)) begin
      enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bist_en_q <= rst_n && enable_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      read_expect_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
      compare_q <= 1'b0;
      compare_expect_q <= 1'b0;
    end else begin
      bist_men_q <= marching;
      bist_wen_q <= marching && op_write;
      bist_ren_q <= marching && !op_write;
      bist_addr_q <= address_q;
      bist_data_q <= write_value;
      read_expect_q <= read_value;
      bist_check_q <= bist_ren_q;
      bist_expect_q <= read_expect_q;
      bist_clear_q <= (state_q == STATE_DRAIN) && drained;
      compare_q <= bist_check_q;
      compare_expect_q <= bist_expect_q;
    end
  end

  assign bist_en = bist_en_q;
  assign bist_men = bist_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_data = bist_data_q;
  assign bist_check = bist_check_q;
  assign bist_expect = bist_expect_q;
  assign bist_clear = bist_clear_q;
  assign channel_idle = channel_idle_q;
  assign busy = busy_q;
  assign done = done_q;
  assign result = result_q;

endmodule
