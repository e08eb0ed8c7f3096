// Slicer, phase error and soft demapper

module soft_demapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass,
  input  logic               mod,
  input  logic [2:0]         llr_shift,
  input  logic               request_valid,
  input  logic               request_dir,
  input  logic [9:0]         request_c,
  output logic               soft_rd_valid,
  output logic               soft_rd_dir,
  output logic [9:0]         soft_rd_c,
  input  logic [15:0]        soft_rd_data,
  input  logic [9:0]         decide_c,
  input  logic               slice_valid,
  input  logic               slice_dir,
  input  logic               slice_parity,
  input  logic signed [13:0] z_i,
  input  logic signed [13:0] z_q,
  output logic [1:0][1:0][11:0] phase_error,
  output logic [2:0]         point,
  output logic signed [13:0] point_z_i,
  output logic signed [13:0] point_z_q,
  input  logic               result_valid,
  input  logic               result_dir,
  input  logic [9:0]         result_c,
  output logic               res_valid,
  output logic               res_dir,
  output logic [9:0]         res_c,
  output logic [15:0]        res_data
);

  localparam logic [31:0] PREAMBLE_I = 32'hF70EBE1F;
  localparam logic [31:0] PREAMBLE_Q = 32'hA12CD9CA;

  // Point k at k x 45 degrees; QPSK uses the odd points
  function automatic logic [2:0] slice_point(
    input logic signed [13:0] value_i,
    input logic signed [13:0] value_q,
    input logic               psk8
  );
    logic [13:0] magnitude_i;
    logic [13:0] magnitude_q;
    logic        negative_i;
    logic        negative_q;
    negative_i = value_i < 0;
    negative_q = value_q < 0;
    magnitude_i = negative_i ? 14'(-value_i) : 14'(value_i);
    magnitude_q = negative_q ? 14'(-value_q) : 14'(value_q);
    if (psk8 && (22'(magnitude_q) * 22'd256 < 22'(magnitude_i) * 22'd106)) begin
      return {negative_i, 2'b00};
    end
    if (psk8 && (22'(magnitude_i) * 22'd256 < 22'(magnitude_q) * 22'd106)) begin
      return {negative_q, 2'b10};
    end
    return {negative_q, negative_i ^ negative_q, 1'b1};
  endfunction

  function automatic logic signed [15:0] diagonal_projection(input logic signed [14:0] value);
    logic signed [23:0] product;
    product = 24'(value) * 24'sd181;
    return 16'(product >>> 8);
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic signed [7:0] saturate_8(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'sd127;
    end
    if (value < -14'sd128) begin
      return -8'sd128;
    end
    return 8'(value);
  endfunction

  function automatic logic [4:0] symmetric_5(input logic signed [16:0] value);
    if (value > 17'sd15) begin
      return 5'd15;
    end
    if (value < -17'sd15) begin
      return -5'd15;
    end
    return 5'(value);
  endfunction

  // Soft-decision read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rd_valid <= 1'b0;
      soft_rd_dir <= 1'b0;
    end else begin
      soft_rd_valid <= request_valid && pass;
      soft_rd_dir <= request_dir;
    end
  end

  always_ff @(posedge clk) begin
    soft_rd_c <= request_c;
  end

  // Known or pass-1 decision ahead of the slicer
  logic       in_preamble;
  logic [4:0] preamble_index;
  logic [2:0] preamble_point;
  logic [2:0] soft_point;
  logic [2:0] given_point;
  logic       use_given;

  assign in_preamble = (decide_c[9:4] == 6'b000000) || (decide_c[9:4] == 6'b111111);
  assign preamble_index = {~decide_c[4], decide_c[3:0]};
  assign preamble_point = {PREAMBLE_Q[preamble_index], PREAMBLE_I[preamble_index] ^ PREAMBLE_Q[preamble_index], 1'b1};
  assign soft_point = slice_point(14'(signed'(soft_rd_data[7:0])), 14'(signed'(soft_rd_data[15:8])), mod);

  always_ff @(posedge clk) begin
    given_point <= in_preamble ? preamble_point : soft_point;
    use_given <= in_preamble || pass;
  end

  // Slice z and form the phase error of each point
  logic [2:0]         chosen_point;
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;
  logic signed [15:0] error_raw;

  assign chosen_point = use_given ? given_point : slice_point(z_i, z_q, mod);
  assign wide_i = 15'(z_i);
  assign wide_q = 15'(z_q);

  always_comb begin
    case (chosen_point)
      3'd0: error_raw = 16'(wide_q);
      3'd1: error_raw = diagonal_projection(wide_q - wide_i);
      3'd2: error_raw = 16'(-wide_i);
      3'd3: error_raw = diagonal_projection(-wide_q - wide_i);
      3'd4: error_raw = 16'(-wide_q);
      3'd5: error_raw = diagonal_projection(wide_i - wide_q);
      3'd6: error_raw = 16'(wide_i);
      default: error_raw = diagonal_projection(wide_q + wide_i);
    endcase
  end

  // Phase errors by direction and symbol parity. Symbol j+2 reads e of symbol j,
  // so e of symbol j+1 must not overwrite it when the issue has a gap.
  logic signed [11:0] error_saturated;
  logic               error_clk [2][2];

  assign error_saturated = saturate_12(error_raw);

  for (genvar d = 0; d < 2; d++) begin : g_direction
    for (genvar p = 0; p < 2; p++) begin : g_parity
      clock_gate u_gate_phase_error (
        .clk       (clk),
        .enable    (pass_start || (slice_valid && (slice_dir == 1'(d)) && (slice_parity == 1'(p)))),
        .scan_en   (scan_en),
        .gated_clk (error_clk[d][p])
      );

      always_ff @(posedge error_clk[d][p]) begin
        phase_error[d][p] <= pass_start ? 12'sd0 : error_saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    point <= chosen_point;
    point_z_i <= z_i;
    point_z_q <= z_q;
  end

  // Correlations with points 1 and 3
  logic signed [14:0] corr_1;
  logic signed [14:0] corr_3;

  always_ff @(posedge clk) begin
    corr_1 <= 15'(diagonal_projection(wide_i + wide_q));
    corr_3 <= 15'(diagonal_projection(wide_q - wide_i));
  end

  // Largest correlations, pair extremes, QPSK metrics and the soft decision
  logic signed [14:0] abs_z_i;
  logic signed [14:0] abs_z_q;
  logic signed [14:0] abs_corr_1;
  logic signed [14:0] abs_corr_3;
  logic signed [14:0] bit0_zero;
  logic signed [14:0] bit0_one;
  logic signed [14:0] low_max;
  logic signed [14:0] low_min;
  logic signed [14:0] high_max;
  logic signed [14:0] high_min;
  logic signed [14:0] qpsk_lam [2];
  logic [15:0]        soft_word [2:3];

  assign abs_z_i = (point_z_i < 0) ? -15'(point_z_i) : 15'(point_z_i);
  assign abs_z_q = (point_z_q < 0) ? -15'(point_z_q) : 15'(point_z_q);
  assign abs_corr_1 = (corr_1 < 0) ? -corr_1 : corr_1;
  assign abs_corr_3 = (corr_3 < 0) ? -corr_3 : corr_3;

  always_ff @(posedge clk) begin
    bit0_zero <= (abs_z_i > abs_corr_3) ? abs_z_i : abs_corr_3;
    bit0_one <= (abs_z_q > abs_corr_1) ? abs_z_q : abs_corr_1;
    low_max <= (15'(point_z_i) > corr_1) ? 15'(point_z_i) : corr_1;
    low_min <= (15'(point_z_i) > corr_1) ? corr_1 : 15'(point_z_i);
    high_max <= (15'(point_z_q) > corr_3) ? 15'(point_z_q) : corr_3;
    high_min <= (15'(point_z_q) > corr_3) ? corr_3 : 15'(point_z_q);
    qpsk_lam[0] <= 15'((24'(point_z_i) * 24'sd362) >>> 8);
    qpsk_lam[1] <= 15'((24'(point_z_q) * 24'sd362) >>> 8);
    soft_word[2] <= {saturate_8(point_z_q >>> 4), saturate_8(point_z_i >>> 4)};
  end

  // Bit metrics: lam1 and lam2 are the largest plus the smallest of four correlations
  logic signed [15:0] neg_high_max;
  logic signed [15:0] neg_high_min;
  logic signed [15:0] bit1_largest;
  logic signed [15:0] bit1_smallest;
  logic signed [14:0] bit2_largest;
  logic signed [14:0] bit2_smallest;
  logic signed [16:0] lam [3];

  assign neg_high_max = -16'(high_max);
  assign neg_high_min = -16'(high_min);
  assign bit1_largest = (16'(low_max) > neg_high_min) ? 16'(low_max) : neg_high_min;
  assign bit1_smallest = (16'(low_min) < neg_high_max) ? 16'(low_min) : neg_high_max;
  assign bit2_largest = (low_max > high_max) ? low_max : high_max;
  assign bit2_smallest = (low_min < high_min) ? low_min : high_min;

  always_ff @(posedge clk) begin
    if (mod) begin
      lam[0] <= 17'(bit0_zero) - 17'(bit0_one);
      lam[1] <= 17'(bit1_largest) + 17'(bit1_smallest);
      lam[2] <= 17'(bit2_largest) + 17'(bit2_smallest);
    end else begin
      lam[0] <= 17'(qpsk_lam[0]);
      lam[1] <= 17'(qpsk_lam[1]);
      lam[2] <= '0;
    end
    soft_word[3] <= soft_word[2];
  end

  // Result word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_dir <= 1'b0;
    end else begin
      res_valid <= result_valid;
      res_dir <= result_dir;
    end
  end

  always_ff @(posedge clk) begin
    res_c <= result_c;
    if (pass) begin
      res_data <= {1'b0, symmetric_5(lam[2] >>> llr_shift), symmetric_5(lam[1] >>> llr_shift), symmetric_5(lam[0] >>> llr_shift)};
    end else begin
      res_data <= soft_word[3];
    end
  end

endmodule
