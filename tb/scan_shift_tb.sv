// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime SHIFT_PERIOD = 40.0;

  // Clocks, both at the shift period
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2);
    clk_core = !clk_core;
    hclk = !hclk;
  end

  // Test pins and inactive resets
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs of either level, held at 0
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_last = 1'b0;
  logic        llr_ready = 1'b0;
  logic        desc_valid = 1'b0;
  logic [29:0] desc_data = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  // Outputs of either level
  wire        smp_ready;
  wire        llr_valid;
  wire [31:0] llr_data;
  wire        llr_last;
  wire        llr_abort;
  wire        desc_ready;
  wire        sts_idle;
  wire [3:0]  bist_fail;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        ahb_irq;

  `SCAN_TOP dut (.*);

  int flops;
  int limit;
  int lengths [CHAINS];
  int errors = 0;

  // Shift one cycle
  // The bit is driven at the falling edge and scan_out is sampled a quarter period after the
  // rising edge, so a bit that enters at cycle n leaves at cycle n + length - 1.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk_core);
    scan_in = bits;
    @(posedge clk_core);
    #(SHIFT_PERIOD / 4);
    seen = scan_out;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pattern [];
    int longest;
    int total;
    int mismatches [CHAINS];

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("SCAN FAIL no flop count given (+flops=N)");
      $fatal(1, "no flop count");
    end
    limit = flops + 8;
    $display("scan: %0d chains, %0d scan flops in the netlist", CHAINS, flops);

    // Flush every chain with zeros
    for (int cycle = 0; cycle < limit; cycle++)
      shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $display("SCAN FAIL chain %0d gives %b after %0d cycles of zeros", chain, seen[chain], limit);
        errors++;
      end
    end
    $display("scan: flushed after %0d cycles", limit);

    // Measure each chain with a single one
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 0;
    shift('1, seen);
    for (int cycle = 1; cycle <= limit; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] == 0 && seen[chain] === 1'b1)
          lengths[chain] = cycle;
        if (lengths[chain] == 0 && seen[chain] !== 1'b0) begin
          $display("SCAN FAIL chain %0d gives %b at cycle %0d of the marker", chain, seen[chain], cycle);
          errors++;
        end
      end
      shift('0, seen);
    end
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("SCAN FAIL chain %0d never gave the marker back", chain);
        errors++;
      end
      $display("scan: chain %0d holds %0d flops", chain, lengths[chain]);
      total += lengths[chain];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    if (total != flops) begin
      $display("SCAN FAIL the chains hold %0d flops, the netlist has %0d", total, flops);
      errors++;
    end

    // Shift a random pattern through all chains at once
    pattern = new[2 * longest];
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = 1'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      mismatches[chain] = 0;
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > 0 && cycle >= lengths[chain] - 1 && cycle < 2 * lengths[chain] - 1
            && seen[chain] !== pattern[cycle - lengths[chain] + 1][chain])
          mismatches[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d pattern bits wrong", chain, mismatches[chain], lengths[chain]);
        errors++;
      end
    end
    $display("scan: random pattern of %0d cycles shifted", 2 * longest);

    if (errors > 0) begin
      $display("SCAN FAIL %0d errors", errors);
      $fatal(1, "scan shift");
    end
    $display("SCAN PASS %0d chains, %0d flops, longest %0d", CHAINS, total, longest);
    $finish;
  end

endmodule
