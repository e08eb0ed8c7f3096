// Timing error detector and loop

module timing_detector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass,
  input  logic signed [8:0]  tau0,
  input  logic [3:0]         tkp,
  input  logic [3:0]         tki,
  input  logic               issue_dir,
  input  logic [2:0]         issue_c,
  input  logic               update_valid,
  input  logic               update_dir,
  input  logic               detect_valid,
  input  logic               detect_dir,
  input  logic [9:0]         detect_c,
  input  logic [2:0]         detect_point,
  input  logic signed [13:0] detect_z_i,
  input  logic signed [13:0] detect_z_q,
  input  logic               store_valid,
  input  logic               store_dir,
  input  logic [2:0]         store_c,
  output logic signed [8:0]  tau_forward,
  output logic signed [8:0]  tau_backward
);

  // Components of point k: 1 for 181, 2 for 256, with sign
  function automatic logic signed [2:0] weight_i(input logic [2:0] point);
    case (point)
      3'd0: return 3'sd2;
      3'd1, 3'd7: return 3'sd1;
      3'd3, 3'd5: return -3'sd1;
      3'd4: return -3'sd2;
      default: return 3'sd0;
    endcase
  endfunction

  function automatic logic signed [2:0] weight_q(input logic [2:0] point);
    case (point)
      3'd2: return 3'sd2;
      3'd1, 3'd3: return 3'sd1;
      3'd5, 3'd7: return -3'sd1;
      3'd6: return -3'sd2;
      default: return 3'sd0;
    endcase
  endfunction

  function automatic logic [9:0] symbol_index(input logic dir, input logic [9:0] c);
    return dir ? ~c : c;
  endfunction

  function automatic logic [2:0] symbol_slot(input logic dir, input logic [2:0] c);
    return dir ? ~c : c;
  endfunction

  // Timing errors by direction and symbol index modulo 8. Up to five can wait
  // for their symbol when the issue has gaps, so a single register would not do.
  typedef logic signed [11:0] error_t;

  error_t [1:0][7:0]  timing_error;
  logic signed [11:0] late_error;
  logic [2:0]         issue_slot;

  assign issue_slot = symbol_slot(issue_dir, issue_c) + 3'd3;

  // Fetch et of symbol j-5 for the update after issue
  always_ff @(posedge clk) begin
    late_error <= timing_error[issue_dir][issue_slot];
  end

  // Loop state by direction
  typedef logic signed [16:0] tacc_t;
  typedef logic signed [20:0] tint_t;

  tacc_t [1:0]        tacc;
  tint_t [1:0]        tint;
  tint_t [1:0]        last_tint;
  logic signed [21:0] tacc_sum;
  logic signed [16:0] tacc_next;
  logic signed [20:0] tint_next;
  logic signed [20:0] t1;
  logic signed [20:0] t1_negated;

  always_comb begin
    tacc_sum = 22'(tacc[update_dir]) + 22'(tint[update_dir]) + 22'(late_error >>> tkp);
    if (tacc_sum < -22'sd65536) begin
      tacc_next = -17'sd65536;
    end else if (tacc_sum > 22'sd65535) begin
      tacc_next = 17'sd65535;
    end else begin
      tacc_next = 17'(tacc_sum);
    end
    tint_next = tint[update_dir] + 21'(late_error >>> tki);
  end

  assign t1 = 21'((22'(last_tint[0]) - 22'(last_tint[1])) >>> 1);

  // Form -t1 in one sum, as in the carrier loop.
  assign t1_negated = 21'((22'(last_tint[1]) - 22'(last_tint[0]) + 22'sd1) >>> 1);

  // Hold tacc of the next symbol, and tint of the last one for t1, each
  // direction on its own updates
  logic signed [20:0] tint_initial [2];
  logic               loop_clk [2];
  logic               last_tint_clk [2];

  assign tint_initial[0] = pass ? t1 : '0;
  assign tint_initial[1] = pass ? t1_negated : '0;

  for (genvar d = 0; d < 2; d++) begin : g_loop
    logic update;

    assign update = update_valid && (update_dir == 1'(d));

    clock_gate u_gate_timing_loop (
      .clk       (clk),
      .enable    (pass_start || update),
      .scan_en   (scan_en),
      .gated_clk (loop_clk[d])
    );

    clock_gate u_gate_last_tint (
      .clk       (clk),
      .enable    (!pass_start && update),
      .scan_en   (scan_en),
      .gated_clk (last_tint_clk[d])
    );

    always_ff @(posedge loop_clk[d]) begin
      if (pass_start) begin
        tacc[d] <= 17'(tau0) <<< 8;
        tint[d] <= tint_initial[d];
      end else begin
        tacc[d] <= tacc_next;
        tint[d] <= tint_next;
      end
    end

    always_ff @(posedge last_tint_clk[d]) begin
      last_tint[d] <= tint[d];
    end
  end

  assign tau_forward = tacc[0][16:8];
  assign tau_backward = tacc[1][16:8];

  // Mueller and Muller sum against the previous symbol
  typedef logic signed [13:0] z_t;

  z_t [1:0][1:0]      previous_z;
  logic [1:0][2:0]    previous_point;
  logic signed [2:0]  weight [4];
  logic signed [13:0] value [4];
  logic signed [16:0] diagonal_total;
  logic signed [16:0] axis_total;
  logic signed [16:0] diagonal_sum;
  logic signed [16:0] axis_sum;
  logic [9:0]         detect_j;

  assign detect_j = symbol_index(detect_dir, detect_c);

  // Gather the terms by weight, so that one product by 181 serves all four.
  // The backward sum is negated here, ahead of the shift, so that et stays in 12 bits.
  always_comb begin
    weight[0] = weight_i(previous_point[detect_dir]);
    weight[1] = weight_q(previous_point[detect_dir]);
    weight[2] = -weight_i(detect_point);
    weight[3] = -weight_q(detect_point);
    value[0] = detect_z_i;
    value[1] = detect_z_q;
    value[2] = previous_z[detect_dir][0];
    value[3] = previous_z[detect_dir][1];
    diagonal_total = '0;
    axis_total = '0;
    for (int n = 0; n < 4; n++) begin
      case (detect_dir ? -weight[n] : weight[n])
        3'sd1: diagonal_total += 17'(value[n]);
        -3'sd1: diagonal_total -= 17'(value[n]);
        3'sd2: axis_total += 17'(value[n]);
        -3'sd2: axis_total -= 17'(value[n]);
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (detect_j == '0) begin
      diagonal_sum <= '0;
      axis_sum <= '0;
    end else begin
      diagonal_sum <= diagonal_total;
      axis_sum <= axis_total;
    end
  end

  // Keep each direction's previous symbol
  logic previous_clk [2];

  for (genvar d = 0; d < 2; d++) begin : g_previous
    clock_gate u_gate_previous (
      .clk       (clk),
      .enable    (detect_valid && (detect_dir == 1'(d))),
      .scan_en   (scan_en),
      .gated_clk (previous_clk[d])
    );

    always_ff @(posedge previous_clk[d]) begin
      previous_z[d][0] <= detect_z_i;
      previous_z[d][1] <= detect_z_q;
      previous_point[d] <= detect_point;
    end
  end

  // Weigh, saturate and store et
  logic signed [24:0] error_total;
  logic signed [16:0] error_shifted;
  logic signed [11:0] error_saturated;
  logic [2:0]         store_slot;

  assign error_total = 25'(diagonal_sum) * 25'sd181 + (25'(axis_sum) <<< 8);
  assign error_shifted = 17'(error_total >>> 8);
  assign error_saturated = (error_shifted > 17'sd2047) ? 12'sd2047 : (error_shifted < -17'sd2048) ? -12'sd2048 : 12'(error_shifted);
  assign store_slot = symbol_slot(store_dir, store_c);

  logic error_clk [2][8];

  for (genvar d = 0; d < 2; d++) begin : g_error_direction
    for (genvar n = 0; n < 8; n++) begin : g_error_slot
      clock_gate u_gate_timing_error (
        .clk       (clk),
        .enable    (pass_start || (store_valid && (store_dir == 1'(d)) && (store_slot == 3'(n)))),
        .scan_en   (scan_en),
        .gated_clk (error_clk[d][n])
      );

      always_ff @(posedge error_clk[d][n]) begin
        timing_error[d][n] <= pass_start ? 12'sd0 : error_saturated;
      end
    end
  end

endmodule
