// SRAM probe for BIST runs
`timescale 1ns/1ps

module sram_probe #(
  parameter int WIDTH = 48
) (
  input  wire             bist_en,
  input  wire             bist_men,
  input  wire             bist_wen,
  input  wire             bist_ren,
  input  wire [WIDTH-1:0] read_data,
  inout  wire [WIDTH-1:0] dout
);

  string name;
  int index = -1;
  real period_ns = 7.27;

  // March counts, in clk_core cycles
  int enable_cycles = 0;
  int accesses = 0;
  int writes = 0;
  int reads = 0;
  longint cycle = 0;
  longint first_access = -1;
  longint last_access = -1;

  // Stuck bit
  string stuck_sram = "";
  int stuck_bit = 0;
  int stuck_value = 1;
  bit stuck = 1'b0;
  bit held = 1'b0;
  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_set = '0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // Name the SRAM as BIST_FAIL does, from this instance's path
  // The netlists keep the RTL path in escaped names, so backslashes and spaces are dropped first.
  function automatic string sram_name(input string path);
    string plain;
    int first;
    int last;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    first = 0;
    for (int i = 0; i + 4 <= plain.len(); i++)
      if (plain.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    last = plain.len();
    for (int i = plain.len() - 7; i >= first; i--)
      if (plain.substr(i, i + 6) == ".u_sram") begin
        last = i;
        break;
      end
    return plain.substr(first, last - 1);
  endfunction

  function automatic int sram_index(input string sram);
    for (int channel = 0; channel < 4; channel++) begin
      if (sram == $sformatf("u_ch%0d.u_sample0", channel))
        return 4 * channel;
      if (sram == $sformatf("u_ch%0d.u_sample1", channel))
        return 4 * channel + 1;
      if (sram == $sformatf("u_ch%0d.u_soft0", channel))
        return 4 * channel + 2;
      if (sram == $sformatf("u_ch%0d.u_soft1", channel))
        return 4 * channel + 3;
    end
    if (sram == "u_llr_queue.u_sram0")
      return 16;
    if (sram == "u_llr_queue.u_sram1")
      return 17;
    return -1;
  endfunction

  function automatic void stop(input string message);
    $display("ERROR %0.3f us: probe %s: %s", now_us(), name, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endfunction

  initial begin
    name = sram_name($sformatf("%m"));
    index = sram_index(name);
    void'($value$plusargs("period_ns=%f", period_ns));
    if (index < 0)
      stop("no BIST_FAIL bit has this SRAM's name");

    // Pick the SRAM by name or by its BIST_FAIL bit
    if ($value$plusargs("stuck_sram=%s", stuck_sram) && (stuck_sram == name || stuck_sram == $sformatf("%0d", index))) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (stuck_bit < 0 || stuck_bit >= WIDTH)
        stop($sformatf("stuck_bit %0d is outside A_DOUT[%0d:0]", stuck_bit, WIDTH - 1));
      if (stuck_value != 0 && stuck_value != 1)
        stop($sformatf("stuck_value %0d is neither 0 nor 1", stuck_value));
      stuck = 1'b1;
      stuck_mask[stuck_bit] = 1'b1;
      stuck_set = stuck_value ? stuck_mask : '0;
      $display("[%9.3f us] probe %s (BIST_FAIL bit %0d): A_DOUT[%0d] will be held at %0d while A_BIST_EN is 1",
               now_us(), name, index, stuck_bit, stuck_value);
    end
  end

  // Hold the read data bit during the BIST run only
  // Functional reads then stay intact, so the bursts around the run still check clean.
  // Verilator refuses a force through an inout port, so the probe runs in the four-state
  // simulator alone.
  always @(posedge bist_en)
    if (stuck) begin
      force dout = (read_data & ~stuck_mask) | stuck_set;
      held = 1'b1;
      $display("[%9.3f us] probe %s: A_DOUT[%0d] held at %0d", now_us(), name, stuck_bit, stuck_value);
    end

  // Count mid-cycle, clear of the clock edge
  always @(negedge bdm_bank_tb.clk_core) begin
    cycle++;
    if (bist_en === 1'b1) begin
      enable_cycles++;
      if (bist_men === 1'b1) begin
        accesses++;
        if (first_access < 0)
          first_access = cycle;
        last_access = cycle;
        if (bist_wen === 1'b1)
          writes++;
        else if (bist_ren === 1'b1)
          reads++;
      end
    end
  end

  // Report at the end of each run
  always @(negedge bist_en)
    if (enable_cycles > 0) begin
      if (held) begin
        release dout;
        held = 1'b0;
        $display("[%9.3f us] probe %s: A_DOUT[%0d] released", now_us(), name, stuck_bit);
      end
      $display("[%9.3f us] probe %s (BIST_FAIL bit %0d): March C- %0d clk_core cycles (%0.3f us at %0.2f ns), %0d writes, %0d reads, A_BIST_EN %0d cycles",
               now_us(), name, index, last_access - first_access + 1, (last_access - first_access + 1) * period_ns / 1000.0,
               period_ns, writes, reads, enable_cycles);
      enable_cycles = 0;
      accesses = 0;
      writes = 0;
      reads = 0;
      first_access = -1;
      last_access = -1;
    end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_probe #(.WIDTH(48)) u_probe (
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .read_data (i_SRAM_1P_behavioral_bm_bist.dr_r),
  .dout      (A_DOUT)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_probe #(.WIDTH(16)) u_probe (
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .read_data (i_SRAM_1P_behavioral_bm_bist.dr_r),
  .dout      (A_DOUT)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_probe #(.WIDTH(32)) u_probe (
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .read_data (i_SRAM_1P_behavioral_bm_bist.dr_r),
  .dout      (A_DOUT)
);
