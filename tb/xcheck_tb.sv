// Unknown-output check after reset
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  always #3.635 clk_core = !clk_core;
  always #10 hclk = !hclk;

  // Port drivers, all idle
  wire         smp_ready;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire  [10:0] scan_out;

  bdm_bank dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (1'b0),
    .smp_data      (48'd0),
    .smp_last      (1'b0),
    .smp_ready     (smp_ready),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_ready     (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out)
  );

  // Control outputs
  wire [5:0] control = {smp_ready, llr_valid, llr_last, ahb_hreadyout, ahb_hresp, ahb_irq};
  int unknown_cycles = 0;

  // Check every core cycle from the tenth cycle of reset on
  task automatic check_cycles(input int cycles, input string phase);
    repeat (cycles) begin
      @(posedge clk_core);
      #1;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("XCHECK FAIL %0t ns %s: smp_ready %b llr_valid %b llr_last %b hreadyout %b hresp %b irq %b",
                   $time, phase, smp_ready, llr_valid, llr_last, ahb_hreadyout, ahb_hresp, ahb_irq);
      end
    end
  endtask

  initial begin
    $display("xcheck: both resets asserted");
    repeat (10) @(posedge hclk);
    check_cycles(20, "reset");
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xcheck: both resets released");
    check_cycles(400, "after reset");
    if (unknown_cycles == 0) begin
      $display("xcheck: no control output unknown in 420 cycles");
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1);
    end
    $finish;
  end

endmodule
