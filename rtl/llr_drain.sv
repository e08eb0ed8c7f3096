// LLR drain

module llr_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [9:0]  length,
  input  logic        abort_pending,
  output logic        abort_sent,
  output logic        busy,

  output logic        soft0_read,
  output logic        soft1_read,
  output logic [7:0]  soft_addr,
  input  logic [15:0] soft0_word,
  input  logic [15:0] soft1_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [33:0] out_data
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    ABORT
  } state_t;

  state_t      state;
  logic [9:0]  issue_c;
  logic [9:0]  commit_c;
  logic [9:0]  end_c;
  logic [9:0]  last_c;
  logic        odd_start;
  logic        read_issue;
  logic        read_valid_1;
  logic        read_odd_1;
  logic        read_high_1;
  logic        read_valid_2;
  logic        read_odd_2;
  logic        read_high_2;
  logic [15:0] read_word;
  logic [15:0] even_word;
  logic        pair_ready;
  logic        pair_sent;
  logic        pair_refused;
  logic        pair_last;

  assign busy = (state != IDLE);

  // Stop reading while the output buffer is full. A pair that lands on a
  // full buffer is dropped and read again from its even symbol.
  assign read_issue = (state == DRAIN) & out_ready & (issue_c != end_c);
  assign soft0_read = read_issue & issue_c[9];
  assign soft1_read = read_issue & ~issue_c[9];
  assign soft_addr = issue_c[7:0];

  // Assemble the pair
  assign read_word = read_high_2 ? soft1_word : soft0_word;
  assign pair_ready = read_valid_2 & read_odd_2;
  assign pair_sent = pair_ready & out_ready;
  assign pair_refused = pair_ready & ~out_ready;
  assign pair_last = (commit_c == last_c);

  // Send {abort, last, odd symbol, even symbol}
  always_comb begin
    if (state == ABORT) begin
      out_valid = 1'b1;
      out_data = {1'b1, 1'b1, 32'd0};
    end else begin
      out_valid = pair_ready;
      out_data = {1'b0, pair_last, read_word, even_word};
    end
  end

  assign abort_sent = (state == ABORT) & out_ready;

  // Tag each read up to its captured word. When L/2 is odd the first
  // symbol has an odd c, so the pair phase counts from the first symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_odd_1 <= 1'b0;
      read_high_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_odd_2 <= 1'b0;
      read_high_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_issue;
      read_odd_1 <= issue_c[0] ^ odd_start;
      read_high_1 <= ~issue_c[9];
      read_valid_2 <= read_valid_1 & ~pair_refused;
      read_odd_2 <= read_odd_1;
      read_high_2 <= read_high_1;
    end
  end

  // Keep the even symbol of a pair
  logic even_clk;

  clock_gate u_gate_even_word (
    .clk       (clk),
    .enable    (read_valid_2 & ~read_odd_2),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= read_word;
  end

  // Take the burst's bounds at the start
  logic start_taken;
  logic bounds_clk;
  logic commit_clk;

  assign start_taken = (state == IDLE) & start;

  clock_gate u_gate_bounds (
    .clk       (clk),
    .enable    (start_taken),
    .scan_en   (scan_en),
    .gated_clk (bounds_clk)
  );

  always_ff @(posedge bounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_c <= '0;
      last_c <= '0;
      odd_start <= 1'b0;
    end else begin
      end_c <= {1'b0, length[9:1]};
      last_c <= {1'b0, length[9:1]} - 10'd2;
      odd_start <= length[1];
    end
  end

  // Count the pairs sent
  clock_gate u_gate_commit_c (
    .clk       (clk),
    .enable    (start_taken | ((state == DRAIN) & pair_sent)),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_c <= '0;
    end else if (start_taken) begin
      commit_c <= -{1'b0, length[9:1]};
    end else begin
      commit_c <= commit_c + 10'd2;
    end
  end

  // Walk the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_c <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            issue_c <= -{1'b0, length[9:1]};
            state <= DRAIN;
          end else if (abort_pending) begin
            state <= ABORT;
          end
        end

        DRAIN: begin
          if (pair_refused) begin
            issue_c <= commit_c;
          end else if (read_issue) begin
            issue_c <= issue_c + 10'd1;
          end
          if (pair_sent && pair_last) begin
            state <= IDLE;
          end
        end

        ABORT: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
