// Carrier loop filter

module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass,
  input  logic [19:0]        theta0,
  input  logic signed [19:0] f0,
  input  logic [3:0]         ckp,
  input  logic [3:0]         cki,
  input  logic               step_valid,
  input  logic               step_dir,
  input  logic               step_parity,
  input  logic [1:0][1:0][11:0] phase_error,
  output logic [9:0]         phase_index
);

  // Phase and integrator of each direction
  typedef logic signed [19:0] integ_t;

  logic [1:0][19:0] phase;
  integ_t [1:0]     integ;

  // Scale e of symbol j-2 by the gains
  logic signed [11:0] error;
  logic signed [19:0] proportional;
  logic signed [19:0] integral;
  logic [19:0]        phase_next;
  logic signed [19:0] integ_next;

  assign error = phase_error[step_dir][step_parity];
  assign proportional = (20'(error) <<< 7) >>> ckp;
  assign integral = (20'(error) <<< 7) >>> cki;
  assign phase_next = phase[step_dir] + integ[step_dir] + proportional;
  assign integ_next = integ[step_dir] + integral;

  // Start values, integ first and the phase a cycle later
  logic               phase_start;
  logic signed [19:0] half_f0;
  logic signed [19:0] f1;
  logic signed [19:0] f1_negated;

  assign half_f0 = f0 >>> 1;
  assign f1 = 20'((21'(integ[0]) - 21'(integ[1])) >>> 1);

  // Form -f1 as (integB - integF + 1) >>> 1, which equals -((integF - integB) >>> 1) in one sum.
  assign f1_negated = 20'((21'(integ[1]) - 21'(integ[0]) + 21'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_start <= 1'b0;
    end else begin
      phase_start <= pass_start;
    end
  end

  // Clock each direction's state on its own steps. integ_0 is taken back out
  // of the phase, so that the first symbol takes the ordinary update with e at 0.
  logic signed [19:0] integ_initial [2];
  logic [19:0]        phase_initial [2];
  logic               phase_clk [2];
  logic               integ_clk [2];

  assign integ_initial[0] = pass ? f1 : f0;
  assign integ_initial[1] = pass ? f1_negated : -f0;
  assign phase_initial[0] = theta0 + half_f0 - integ[0];
  assign phase_initial[1] = theta0 - half_f0 - integ[1];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic step;

    assign step = step_valid && (step_dir == 1'(d));

    clock_gate u_gate_phase (
      .clk       (clk),
      .enable    (!pass_start && (phase_start || step)),
      .scan_en   (scan_en),
      .gated_clk (phase_clk[d])
    );

    clock_gate u_gate_integ (
      .clk       (clk),
      .enable    (pass_start || (!phase_start && step)),
      .scan_en   (scan_en),
      .gated_clk (integ_clk[d])
    );

    always_ff @(posedge phase_clk[d]) begin
      phase[d] <= phase_start ? phase_initial[d] : phase_next;
    end

    always_ff @(posedge integ_clk[d]) begin
      integ[d] <= pass_start ? integ_initial[d] : integ_next;
    end
  end

  always_ff @(posedge clk) begin
    phase_index <= phase_next[19:10];
  end

endmodule
