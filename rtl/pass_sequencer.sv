// Pass sequencer

module pass_sequencer #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        words_done,
  input  logic        est_valid,
  input  logic        drain_busy,
  input  logic [9:0]  length,
  output logic        busy,
  output logic        waiting_estimate,
  output logic        datapath_enable,
  output logic        drain_start,

  output logic        sample0_read,
  output logic        sample1_read,
  output logic [7:0]  sample_addr,
  input  logic [47:0] sample0_word,
  input  logic [47:0] sample1_word,

  output logic        pass_start,
  output logic        pass,
  output logic        win_valid,
  output logic        win_dir,
  output logic [47:0] win_data,
  output logic        sym_valid,
  output logic        sym_dir,
  output logic [9:0]  sym_c,
  input  logic        soft_rd_valid,
  input  logic        soft_rd_dir,
  input  logic [9:0]  soft_rd_c,
  output logic [15:0] soft_rd_data,
  input  logic        res_valid,
  input  logic        res_dir,
  input  logic [9:0]  res_c,
  input  logic [15:0] res_data,

  output logic        soft0_write,
  output logic        soft0_read,
  output logic [7:0]  soft0_addr,
  output logic        soft1_write,
  output logic        soft1_read,
  output logic [7:0]  soft1_addr,
  output logic [15:0] soft_din,
  input  logic [15:0] soft0_word,
  input  logic [15:0] soft1_word
);

  localparam int HALF_WINDOW = (INTERP_TAPS == 4) ? 1 : 2;
  localparam logic [9:0] WINDOW_TOP = 10'(HALF_WINDOW);
  localparam logic [9:0] WINDOW_BOTTOM = -10'(HALF_WINDOW);
  localparam logic FORWARD = 1'b0;
  localparam logic BACKWARD = 1'b1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ESTIMATE,
    START,
    FILL_FORWARD,
    FILL_BACKWARD,
    RUN,
    RESULTS
  } state_t;

  state_t      state;
  logic [9:0]  half;
  logic [9:0]  forward_push_c;
  logic [9:0]  backward_push_c;
  logic [9:0]  forward_sym_c;
  logic [9:0]  backward_sym_c;
  logic        turn;
  logic [9:0]  results_left;
  logic        last_result;

  // read-stage slot
  logic        slot_start;
  logic        slot_push;
  logic        slot_push_dir;
  logic [9:0]  slot_push_c;
  logic        slot_in_burst;
  logic        slot_fill;
  logic [7:0]  fill_addr;
  logic        slot_sym;
  logic        slot_sym_dir;
  logic [9:0]  slot_sym_c;

  // Slot pipeline. Stage 0 drives the SRAM read, and two more stages cover
  // the access and the capture.
  logic        start_0;
  logic        push_0;
  logic        push_dir_0;
  logic        push_zero_0;
  logic        push_fill_0;
  logic        push_high_0;
  logic        sym_0;
  logic        sym_dir_0;
  logic [9:0]  sym_c_0;
  logic        start_1;
  logic        push_1;
  logic        push_dir_1;
  logic        push_zero_1;
  logic        push_fill_1;
  logic        push_high_1;
  logic        sym_1;
  logic        sym_dir_1;
  logic [9:0]  sym_c_1;
  logic        push_2;
  logic        push_dir_2;
  logic        push_zero_2;
  logic        push_fill_2;
  logic        push_high_2;
  logic        soft_rd_dir_1;
  logic        soft_rd_dir_2;

  assign half = {1'b0, length[9:1]};
  assign busy = (state != IDLE);
  assign waiting_estimate = (state == WAIT_ESTIMATE);
  assign datapath_enable = (state != IDLE) & (state != WAIT_ESTIMATE);
  assign last_result = res_valid & (results_left == 10'd1);

  // Decode the slot of the current state
  always_comb begin
    slot_start = 1'b0;
    slot_push = 1'b0;
    slot_push_dir = FORWARD;
    slot_push_c = forward_push_c;
    slot_sym = 1'b0;
    slot_sym_dir = FORWARD;
    slot_sym_c = forward_sym_c;
    case (state)
      START: begin
        slot_start = 1'b1;
      end

      FILL_FORWARD: begin
        slot_push = 1'b1;
      end

      FILL_BACKWARD: begin
        slot_push = 1'b1;
        slot_push_dir = BACKWARD;
        slot_push_c = backward_push_c;
      end

      // The last backward fill word goes with the first forward symbol. One
      // backward word past the burst follows the last backward symbol.
      RUN: begin
        slot_push = 1'b1;
        if (turn == FORWARD) begin
          slot_push_dir = BACKWARD;
          slot_push_c = backward_push_c;
          slot_sym = (forward_sym_c != half);
        end else begin
          slot_sym = 1'b1;
          slot_sym_dir = BACKWARD;
          slot_sym_c = backward_sym_c;
        end
      end

      default: begin
      end
    endcase
  end

  assign slot_in_burst = ($signed(slot_push_c) >= -$signed(half)) && ($signed(slot_push_c) < $signed(half));

  // The 4-tap window of the first symbol can reach the word ahead of the
  // burst (c = -half - 1). That word is pushed with x[-1] predicted from the
  // first word, which is read again for it, and x[-2] zero.
  assign slot_fill = (INTERP_TAPS == 4) && (slot_push_c == ~half);
  assign fill_addr = 8'(-half);

  // Drive the SRAM pins from registers. The SRAM clock runs ahead of the
  // surrounding registers, which takes that much from these paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample0_read <= 1'b0;
      sample1_read <= 1'b0;
      sample_addr <= '0;
    end else begin
      sample0_read <= slot_push & (slot_in_burst | slot_fill) & slot_push_c[9];
      sample1_read <= slot_push & slot_in_burst & ~slot_push_c[9];
      sample_addr <= slot_fill ? fill_addr : slot_push_c[7:0];
    end
  end

  // Step through the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 1'b0;
      turn <= FORWARD;
      results_left <= '0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= pass & last_result;

      if (res_valid) begin
        results_left <= results_left - 10'd1;
      end

      unique case (state)
        IDLE: begin
          if (words_done) begin
            state <= WAIT_ESTIMATE;
          end
        end

        WAIT_ESTIMATE: begin
          if (est_valid && !drain_busy) begin
            pass <= 1'b0;
            state <= START;
          end
        end

        START: begin
          turn <= FORWARD;
          results_left <= length;
          state <= FILL_FORWARD;
        end

        FILL_FORWARD: begin
          if (forward_push_c == WINDOW_TOP) begin
            state <= FILL_BACKWARD;
          end
        end

        FILL_BACKWARD: begin
          if (backward_push_c == WINDOW_BOTTOM) begin
            state <= RUN;
          end
        end

        RUN: begin
          turn <= ~turn;
          if (turn == FORWARD && forward_sym_c == half) begin
            state <= RESULTS;
          end
        end

        RESULTS: begin
          if (last_result) begin
            if (pass) begin
              state <= IDLE;
            end else begin
              pass <= 1'b1;
              state <= START;
            end
          end
        end

      endcase
    end
  end

  // Count each direction's pushes and symbols in its own slots
  logic forward_turn;
  logic backward_turn;
  logic forward_push_clk;
  logic backward_push_clk;
  logic forward_sym_clk;
  logic backward_sym_clk;

  assign forward_turn = (state == RUN) && (turn == FORWARD);
  assign backward_turn = (state == RUN) && (turn == BACKWARD);

  clock_gate u_gate_forward_push_c (
    .clk       (clk),
    .enable    ((state == START) || (state == FILL_FORWARD) || backward_turn),
    .scan_en   (scan_en),
    .gated_clk (forward_push_clk)
  );

  clock_gate u_gate_backward_push_c (
    .clk       (clk),
    .enable    ((state == START) || (state == FILL_BACKWARD) || forward_turn),
    .scan_en   (scan_en),
    .gated_clk (backward_push_clk)
  );

  clock_gate u_gate_forward_sym_c (
    .clk       (clk),
    .enable    ((state == START) || forward_turn),
    .scan_en   (scan_en),
    .gated_clk (forward_sym_clk)
  );

  clock_gate u_gate_backward_sym_c (
    .clk       (clk),
    .enable    ((state == START) || backward_turn),
    .scan_en   (scan_en),
    .gated_clk (backward_sym_clk)
  );

  always_ff @(posedge forward_push_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_push_c <= '0;
    end else if (state == START) begin
      forward_push_c <= WINDOW_BOTTOM;
    end else begin
      forward_push_c <= forward_push_c + 10'd1;
    end
  end

  always_ff @(posedge backward_push_clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_push_c <= '0;
    end else if (state == START) begin
      backward_push_c <= WINDOW_TOP - 10'd1;
    end else begin
      backward_push_c <= backward_push_c - 10'd1;
    end
  end

  always_ff @(posedge forward_sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_sym_c <= '0;
    end else if (state == START) begin
      forward_sym_c <= '0;
    end else begin
      forward_sym_c <= forward_sym_c + 10'd1;
    end
  end

  always_ff @(posedge backward_sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_sym_c <= '0;
    end else if (state == START) begin
      backward_sym_c <= -10'd1;
    end else begin
      backward_sym_c <= backward_sym_c - 10'd1;
    end
  end

  // Delay the slot to the push stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_0 <= 1'b0;
      push_0 <= 1'b0;
      push_dir_0 <= FORWARD;
      sym_0 <= 1'b0;
      sym_dir_0 <= FORWARD;
      start_1 <= 1'b0;
      push_1 <= 1'b0;
      push_dir_1 <= FORWARD;
      sym_1 <= 1'b0;
      sym_dir_1 <= FORWARD;
      pass_start <= 1'b0;
      push_2 <= 1'b0;
      push_dir_2 <= FORWARD;
      sym_valid <= 1'b0;
      sym_dir <= FORWARD;
      soft_rd_dir_1 <= 1'b0;
      soft_rd_dir_2 <= 1'b0;
    end else begin
      start_0 <= slot_start;
      push_0 <= slot_push;
      push_dir_0 <= slot_push_dir;
      sym_0 <= slot_sym;
      sym_dir_0 <= slot_sym_dir;
      start_1 <= start_0;
      push_1 <= push_0;
      push_dir_1 <= push_dir_0;
      sym_1 <= sym_0;
      sym_dir_1 <= sym_dir_0;
      pass_start <= start_1;
      push_2 <= push_1;
      push_dir_2 <= push_dir_1;
      sym_valid <= sym_1;
      sym_dir <= sym_dir_1;
      soft_rd_dir_1 <= soft_rd_dir;
      soft_rd_dir_2 <= soft_rd_dir_1;
    end
  end

  always_ff @(posedge clk) begin
    push_zero_0 <= ~slot_in_burst;
    push_fill_0 <= slot_fill;
    push_high_0 <= ~slot_push_c[9];
    sym_c_0 <= slot_sym_c;
    push_zero_1 <= push_zero_0;
    push_fill_1 <= push_fill_0;
    push_high_1 <= push_high_0;
    sym_c_1 <= sym_c_0;
    push_zero_2 <= push_zero_1;
    push_fill_2 <= push_fill_1;
    push_high_2 <= push_high_1;
    sym_c <= sym_c_1;
  end

  // Predict x[-1] as (9 x[0] - 4 x[1]) >>> 3, saturated to 12 bits
  function automatic logic [11:0] start_fill(input logic [11:0] first, input logic [11:0] second);
    logic signed [15:0] sum;
    sum = (16'(signed'(first)) <<< 3) + 16'(signed'(first)) - (16'(signed'(second)) <<< 2);
    sum = sum >>> 3;
    if (sum > 16'sd2047) begin
      return 12'h7ff;
    end
    if (sum < -16'sd2048) begin
      return 12'h800;
    end
    return sum[11:0];
  endfunction

  // Select the window word
  always_comb begin
    if (push_fill_2) begin
      win_data = {start_fill(sample0_word[23:12], sample0_word[47:36]),
                  start_fill(sample0_word[11:0], sample0_word[35:24]),
                  24'd0};
    end else if (push_zero_2) begin
      win_data = '0;
    end else if (push_high_2) begin
      win_data = sample1_word;
    end else begin
      win_data = sample0_word;
    end
  end

  assign win_valid = push_2;
  assign win_dir = push_dir_2;

  // Map forward symbols to soft SRAM 1 and backward symbols to SRAM 0
  assign soft1_write = res_valid & (res_dir == FORWARD);
  assign soft0_write = res_valid & (res_dir == BACKWARD);
  assign soft1_read = soft_rd_valid & (soft_rd_dir == FORWARD);
  assign soft0_read = soft_rd_valid & (soft_rd_dir == BACKWARD);
  assign soft1_addr = soft1_write ? res_c[7:0] : soft_rd_c[7:0];
  assign soft0_addr = soft0_write ? res_c[7:0] : soft_rd_c[7:0];
  assign soft_din = res_data;
  assign soft_rd_data = (soft_rd_dir_2 == BACKWARD) ? soft0_word : soft1_word;

endmodule
