// Channel symbol datapath

module demod_datapath #(
  parameter int INTERP_TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass,
  input  logic               mod,
  input  logic [3:0]         ckp,
  input  logic [3:0]         cki,
  input  logic [3:0]         tkp,
  input  logic [3:0]         tki,
  input  logic [2:0]         llr_shift,
  input  logic [19:0]        theta0,
  input  logic signed [19:0] f0,
  input  logic signed [8:0]  tau0,
  input  logic               win_valid,
  input  logic               win_dir,
  input  logic [47:0]        win_data,
  input  logic               sym_valid,
  input  logic               sym_dir,
  input  logic [9:0]         sym_c,
  output logic               soft_rd_valid,
  output logic               soft_rd_dir,
  output logic [9:0]         soft_rd_c,
  input  logic [15:0]        soft_rd_data,
  output logic               res_valid,
  output logic               res_dir,
  output logic [9:0]         res_c,
  output logic [15:0]        res_data
);

  // Work by cycle after issue (stage 0):
  //   0     tap select, fetch of et for the timing update
  //   1     tap sums, timing loop update
  //   2..4  Horner steps, y ready in stage 5
  //   3..6  carrier loop C0 to C3
  //   7, 8  timing error, read back when the symbol five places on issues
  //   6..9  soft decision or LLR word, result in stage 10
  // The soft read leaves in stage 3 and its data is sliced in stage 5. The
  // result follows 7 cycles after the read. With the directions alternating,
  // an odd distance keeps a direction's read and write in different cycles.
  localparam int LAST = 9;

  logic       stage_valid [1:LAST];
  logic       stage_dir [1:LAST];
  logic [9:0] stage_c [1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_valid[k] <= 1'b0;
        stage_dir[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= sym_valid;
      stage_dir[1] <= sym_dir;
      for (int k = 2; k <= LAST; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
        stage_dir[k] <= stage_dir[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_c[1] <= sym_c;
    for (int k = 2; k <= LAST; k++) begin
      stage_c[k] <= stage_c[k - 1];
    end
  end

  // Interpolator
  logic signed [8:0]  tau_forward;
  logic signed [8:0]  tau_backward;
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;

  farrow_interpolator #(
    .TAPS (INTERP_TAPS)
  ) u_farrow_interpolator (
    .clk          (clk),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_dir      (win_dir),
    .win_data     (win_data),
    .issue_dir    (sym_dir),
    .tau_forward  (tau_forward),
    .tau_backward (tau_backward),
    .y_i          (y_i),
    .y_q          (y_q)
  );

  // Carrier loop
  logic [1:0][1:0][11:0] phase_error;
  logic [9:0]         phase_index;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;

  loop_filter u_loop_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .pass        (pass),
    .theta0      (theta0),
    .f0          (f0),
    .ckp         (ckp),
    .cki         (cki),
    .step_valid  (stage_valid[3]),
    .step_dir    (stage_dir[3]),
    .step_parity (stage_dir[3] ^ stage_c[3][0]),
    .phase_error (phase_error),
    .phase_index (phase_index)
  );

  nco_rotator u_nco_rotator (
    .clk         (clk),
    .phase_index (phase_index),
    .y_i         (y_i),
    .y_q         (y_q),
    .z_i         (z_i),
    .z_q         (z_q)
  );

  // Slicer and demapper
  logic [2:0]         point;
  logic signed [13:0] point_z_i;
  logic signed [13:0] point_z_q;

  soft_demapper u_soft_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass          (pass),
    .mod           (mod),
    .llr_shift     (llr_shift),
    .request_valid (stage_valid[2]),
    .request_dir   (stage_dir[2]),
    .request_c     (stage_c[2]),
    .soft_rd_valid (soft_rd_valid),
    .soft_rd_dir   (soft_rd_dir),
    .soft_rd_c     (soft_rd_c),
    .soft_rd_data  (soft_rd_data),
    .decide_c      (stage_c[5]),
    .slice_valid   (stage_valid[6]),
    .slice_dir     (stage_dir[6]),
    .slice_parity  (stage_dir[6] ^ stage_c[6][0]),
    .z_i           (z_i),
    .z_q           (z_q),
    .phase_error   (phase_error),
    .point         (point),
    .point_z_i     (point_z_i),
    .point_z_q     (point_z_q),
    .result_valid  (stage_valid[9]),
    .result_dir    (stage_dir[9]),
    .result_c      (stage_c[9]),
    .res_valid     (res_valid),
    .res_dir       (res_dir),
    .res_c         (res_c),
    .res_data      (res_data)
  );

  // Timing loop
  timing_detector u_timing_detector (
    .clk           (clk),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass          (pass),
    .tau0          (tau0),
    .tkp           (tkp),
    .tki           (tki),
    .issue_dir     (sym_dir),
    .issue_c       (sym_c[2:0]),
    .update_valid  (stage_valid[1]),
    .update_dir    (stage_dir[1]),
    .detect_valid  (stage_valid[7]),
    .detect_dir    (stage_dir[7]),
    .detect_c      (stage_c[7]),
    .detect_point  (point),
    .detect_z_i    (point_z_i),
    .detect_z_q    (point_z_q),
    .store_valid   (stage_valid[8]),
    .store_dir     (stage_dir[8]),
    .store_c       (stage_c[8][2:0]),
    .tau_forward   (tau_forward),
    .tau_backward  (tau_backward)
  );

  // Sequencer contract
  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    for (int k = 1; k <= LAST; k++) begin
      in_flight |= stage_valid[k];
    end
  end

  start_before_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_start && sym_valid));
  start_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_start && in_flight));
  read_apart_from_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(soft_rd_valid && res_valid && (soft_rd_dir == res_dir)));

endmodule
