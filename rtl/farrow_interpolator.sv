// Farrow interpolator

module farrow_interpolator #(
  parameter int TAPS = 6
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               win_valid,
  input  logic               win_dir,
  input  logic [47:0]        win_data,
  input  logic               issue_dir,
  input  logic signed [8:0]  tau_forward,
  input  logic signed [8:0]  tau_backward,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q
);

  localparam int HALF = (TAPS == 4) ? 1 : 2;
  localparam int WORDS = 2 * HALF + 1;
  localparam int SAMPLES = 2 * WORDS;
  localparam int FIRST = 2 * HALF - TAPS / 2 + 1;

  // Coefficients H_m[i], 10 fractional bits
  typedef int table_t [4][8];

  function automatic table_t coefficient_table();
    if (TAPS == 4) begin
      return '{'{0, 1024, 0, 0, 0, 0, 0, 0},
               '{-341, -512, 1024, -171, 0, 0, 0, 0},
               '{512, -1024, 512, 0, 0, 0, 0, 0},
               '{-171, 512, -512, 171, 0, 0, 0, 0}};
    end
    if (TAPS == 6) begin
      return '{'{1, 1, 1021, 3, -3, 2, 0, 0},
               '{105, -802, 82, 688, -63, -44, 0, 0},
               '{-253, 1531, -2532, 1762, -665, 191, 0, 0},
               '{148, -732, 1431, -1431, 732, -148, 0, 0}};
    end
    return '{'{-1, -1, 4, 1020, 1, 0, 0, -1},
             '{-42, 288, -961, 92, 835, -251, 37, 17},
             '{101, -534, 1662, -2407, 1480, -450, 210, -76},
             '{-59, 248, -704, 1296, -1296, 704, -248, 59}};
  endfunction

  localparam table_t COEFFICIENT = coefficient_table();

  function automatic logic signed [19:0] horner_step(
    input logic signed [19:0] value,
    input logic signed [19:0] previous,
    input logic [7:0]         mu
  );
    logic signed [28:0] product;
    product = previous * signed'({1'b0, mu});
    return value + 20'(product >>> 8);
  endfunction

  function automatic logic signed [12:0] saturate_13(input logic signed [19:0] value);
    if (value > 20'sd4095) begin
      return 13'sd4095;
    end
    if (value < -20'sd4096) begin
      return -13'sd4096;
    end
    return 13'(value);
  endfunction

  // Sample windows, newest word last, each shifted on its own pushes
  logic [1:0][WORDS-1:0][47:0] window;
  logic        window_clk [2];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    clock_gate u_gate_window (
      .clk       (clk),
      .enable    (win_valid && (win_dir == 1'(d))),
      .scan_en   (scan_en),
      .gated_clk (window_clk[d])
    );

    always_ff @(posedge window_clk[d]) begin
      for (int w = 0; w < WORDS - 1; w++) begin
        window[d][w] <= window[d][w + 1];
      end
      window[d][WORDS - 1] <= win_data;
    end
  end

  // Order the issuing window by sample index
  logic [47:0] word;
  logic [23:0] samples [SAMPLES];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word = issue_dir ? window[1][WORDS - 1 - w] : window[0][w];
      samples[2 * w] = word[23:0];
      samples[2 * w + 1] = word[47:24];
    end
  end

  // Select taps by the integer part of tau
  logic signed [8:0] tau;
  logic [23:0]       taps [TAPS];
  logic [7:0]        mu_stage [1:4];

  assign tau = issue_dir ? tau_backward : tau_forward;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      taps[i] <= tau[8] ? samples[FIRST - 1 + i] : samples[FIRST + i];
    end
    mu_stage[1] <= tau[7:0];
    mu_stage[2] <= mu_stage[1];
    mu_stage[3] <= mu_stage[2];
    mu_stage[4] <= mu_stage[3];
  end

  // Coefficient sums, I in part 0 and Q in part 1
  int                sum [2][4];
  logic signed [18:0] v [2][4];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int m = 0; m < 4; m++) begin
        // Add the final +8 of y here, as 512 ahead of the shift by 6.
        sum[part][m] = (m == 0) ? 512 : 0;
        for (int i = 0; i < TAPS; i++) begin
          sum[part][m] += COEFFICIENT[m][i] * int'(signed'(taps[i][12 * part +: 12]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int m = 0; m < 4; m++) begin
        v[part][m] <= 19'(sum[part][m] >>> 6);
      end
    end
  end

  // Horner steps in mu
  logic signed [19:0] t2 [2];
  logic signed [19:0] t1 [2];
  logic signed [19:0] t0 [2];
  logic signed [18:0] v1 [2];
  logic signed [18:0] v0 [2][3:4];
  logic signed [12:0] y [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      t0[part] = horner_step(20'(v0[part][4]), t1[part], mu_stage[4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      t2[part] <= horner_step(20'(v[part][2]), 20'(v[part][3]), mu_stage[2]);
      v1[part] <= v[part][1];
      v0[part][3] <= v[part][0];

      t1[part] <= horner_step(20'(v1[part]), t2[part], mu_stage[3]);
      v0[part][4] <= v0[part][3];

      y[part] <= saturate_13(t0[part] >>> 4);
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
