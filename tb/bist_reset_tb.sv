// Core reset at the end of a BIST run
`timescale 1ns/1ps

module bist_reset_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h024;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h028;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h02C;

  localparam logic [31:0] IRQ_BIST_DONE = 32'h4;
  localparam logic [31:0] BIST_BUSY = 32'h1;
  localparam logic [31:0] BIST_DONE_FAIL = 32'h6;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_US = 2500.0;

  // hclk restarts 0.503 ns after a clk_core rising edge before every run, so that each
  // run ends at the same time after its START write. The delay ends in 3 ps, so that no
  // hclk edge meets a clk_core edge.
  localparam real HCLK_DELAY_NS = 0.503;

  // rst_core_n falls at these offsets from the hclk edge on which BIST_DONE is set in
  // the reference run, 1 ps early to stay off every clock edge
  localparam real WINDOW_FIRST_NS = -100.0;
  localparam real WINDOW_LAST_NS = 40.0;
  localparam real WINDOW_STEP_NS = 2.5;
  localparam int  RESET_CYCLES = 10;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  // Sample and LLR ports, idle
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_last = 1'b0;
  wire         smp_ready;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  logic        llr_ready = 1'b1;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;

  // Test pins
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  wire  [10:0] scan_out;

  bdm_bank dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .smp_ready     (smp_ready),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core clock
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // hclk, restarted at a fixed phase to clk_core on request
  // A request stretches one low phase until HCLK_DELAY_NS after a clk_core rising edge.
  // hclk is asynchronous to clk_core, and a longer cycle is safe for its logic.
  bit      hclk_realign = 1'b0;
  realtime hclk_aligned_at = 0;
  realtime hclk_edge_time = 0;

  initial begin
    #3.141;
    forever begin
      hclk = 1'b1;
      hclk_edge_time = $realtime;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk_realign) begin
        @(posedge clk_core);
        #(HCLK_DELAY_NS);
        hclk_aligned_at = $realtime;
        hclk_realign = 1'b0;
      end
    end
  end

  // Errors, of which +max_errors=N are printed
  int error_count = 0;
  int max_errors = 200;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void error(input string message);
    error_count++;
    if (error_count <= max_errors)
      $display("ERROR %0.3f us: %s", now_us(), message);
    else if (error_count == max_errors + 1)
      $display("ERROR %0.3f us: more errors follow, not printed", now_us());
  endfunction

  function automatic void note(input string message);
    $display("%0.3f us: %s", now_us(), message);
  endfunction

  // SRAM of each BIST_FAIL bit
  function automatic string failing_srams(input logic [31:0] fail_bits);
    string kinds [4] = '{"u_sample0", "u_sample1", "u_soft0", "u_soft1"};
    string text = "";
    for (int index = 0; index < 18; index++) begin
      if (!fail_bits[index])
        continue;
      if (text != "")
        text = {text, ", "};
      if (index >= 16)
        text = {text, $sformatf("u_llr_queue.u_sram%0d", index - 16)};
      else
        text = {text, $sformatf("u_ch%0d.%s", index / 4, kinds[index % 4])};
    end
    return text == "" ? "none" : text;
  endfunction

  // No burst is offered, so no LLR may leave
  always @(negedge clk_core) begin
    #1;
    if (rst_core_n && llr_valid === 1'b1)
      error($sformatf("LLR transfer %08h with no burst sent", llr_data));
  end

  // hclk edge after which ahb_irq was first seen at 1
  bit      irq_seen = 1'b0;
  bit      irq_watch = 1'b0;
  realtime irq_edge = 0;

  // AHB-Lite master, one transfer at a time
  // Drive on the falling edge of hclk and sample 1 ns later. An idle bus carries an
  // IDLE write to CTRL, which the registers must ignore.
  longint  hclk_cycle = 0;
  bit      data_phase = 1'b0;
  int      reset_cycles = 0;
  realtime transfer_end = 0;

  function automatic void bus_idle();
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b1;
  endfunction

  always @(negedge hclk) begin
    hclk_cycle++;
    if (!data_phase)
      ahb_hwdata = 32'h5A5A_0000 | 32'(hclk_cycle[15:0]);
    #1;
    if (!hresetn) begin
      reset_cycles++;
      if (reset_cycles > 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0))
        error($sformatf("during hresetn hreadyout %b hresp %b irq %b, expected 1 0 0", ahb_hreadyout, ahb_hresp,
                        ahb_irq));
    end else begin
      reset_cycles = 0;
      if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        error($sformatf("no transfer in its data phase, but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (irq_watch && !irq_seen && ahb_irq === 1'b1) begin
        irq_seen = 1'b1;
        irq_edge = hclk_edge_time;
      end
    end
  end

  // Responses, one letter a data-phase cycle: o OKAY, w wait, e first ERROR cycle, E second
  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output string response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    @(negedge hclk);
    bus_idle();
    data_phase = 1'b1;
    if (write)
      ahb_hwdata = data;
    response = "";
    forever begin
      #1;
      case ({ahb_hreadyout, ahb_hresp})
        2'b10: response = {response, "o"};
        2'b00: response = {response, "w"};
        2'b01: response = {response, "e"};
        2'b11: response = {response, "E"};
        default: response = {response, "x"};
      endcase
      ahb_hready = (ahb_hreadyout !== 1'b0);
      if (ahb_hready || response.len() >= 4)
        break;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    @(posedge hclk);
    transfer_end = $realtime;
    data_phase = 1'b0;
    ahb_hready = 1'b1;
  endtask

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_BIST_CTRL: return "BIST_CTRL";
      ADDR_BIST_STATUS: return "BIST_STATUS";
      ADDR_BIST_FAIL: return "BIST_FAIL";
      default: return $sformatf("%03h", addr);
    endcase
  endfunction

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    string response;
    bus_transfer(1'b1, addr, data, unused, response);
    if (response != "o")
      error($sformatf("write %08h to %s: response %s, expected o", data, register_name(addr), response));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    string response;
    bus_transfer(1'b0, addr, 32'h0, value, response);
    if (response != "o")
      error($sformatf("read of %s: response %s, expected o", register_name(addr), response));
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_reg(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    error("STATUS.CORE_RESET stays 1 after the core reset");
  endtask

  // Drop both resets with an edge at 1 ns, so that every asynchronous clear acts from any
  // start state. test_mode is 1 for that moment only, because it selects the raw core
  // reset at the partition pins.
  task automatic startup();
    test_mode = 1'b1;
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #1;
    test_mode = 1'b0;
    hclk_wait(4);
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_core_ready();
  endtask

  // Reset both domains, restart hclk at its phase and start a run
  // Every run then starts from the same state, and its done event reaches hclk at the
  // same time after the START write.
  realtime start_end = 0;

  task automatic start_run();
    @(negedge hclk);
    hresetn = 1'b0;
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    hclk_realign = 1'b1;
    wait (!hclk_realign);
    hclk_wait(2);
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_core_ready();
    write_reg(ADDR_IRQ_ENABLE, IRQ_BIST_DONE);
    irq_seen = 1'b0;
    irq_watch = 1'b1;
    write_reg(ADDR_BIST_CTRL, 32'h1);
    start_end = transfer_end;
  endtask

  // Poll BIST_STATUS until BUSY falls, then read the result
  task automatic read_result(output logic [31:0] status, output logic [31:0] fail_bits,
                             output logic [31:0] irq_status);
    for (int poll = 0; poll < 40; poll++) begin
      read_reg(ADDR_BIST_STATUS, status);
      if (!status[0])
        break;
    end
    if (status[0])
      error("BIST_STATUS.BUSY stays 1 after the core reset");
    read_reg(ADDR_BIST_STATUS, status);
    read_reg(ADDR_BIST_FAIL, fail_bits);
    read_reg(ADDR_IRQ_STATUS, irq_status);
  endtask

  // Reference run, without a reset
  realtime done_offset_ns = 0;
  realtime start_offset_ns = 0;
  logic [31:0] reference_fail = '0;

  task automatic reference_run(input bit again);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] irq_status;
    realtime deadline;

    start_run();
    start_offset_ns = start_end - hclk_aligned_at;
    deadline = $realtime + 60000.0;
    while (!irq_seen && $realtime < deadline)
      @(posedge hclk);
    irq_watch = 1'b0;
    if (!irq_seen) begin
      error("ahb_irq did not rise for BIST_DONE within 60 us");
      return;
    end

    // ahb_irq follows IRQ_STATUS by one hclk cycle
    if (again && (irq_edge - HCLK_PERIOD_NS - start_end > done_offset_ns + 0.0005 ||
                  irq_edge - HCLK_PERIOD_NS - start_end < done_offset_ns - 0.0005))
      error($sformatf("BIST_DONE set %0.3f ns after the START write, %0.3f ns in the first run",
                      irq_edge - HCLK_PERIOD_NS - start_end, done_offset_ns));
    done_offset_ns = irq_edge - HCLK_PERIOD_NS - start_end;
    read_result(status, fail_bits, irq_status);
    if (again && fail_bits != reference_fail)
      error($sformatf("BIST_FAIL %08h, %08h in the first run", fail_bits, reference_fail));
    reference_fail = fail_bits;
    note($sformatf("reference run: BIST_DONE set %0.3f ns (%0.1f clk_core cycles) after the START write",
                   done_offset_ns, done_offset_ns / CORE_PERIOD_NS));
    note($sformatf("reference run: BIST_STATUS %08h, BIST_FAIL %08h (%s), IRQ_STATUS %08h", status, fail_bits,
                   failing_srams(fail_bits), irq_status));
    if (status != BIST_DONE_FAIL)
      error($sformatf("BIST_STATUS %08h after the reference run, expected %08h", status, BIST_DONE_FAIL));
    if (fail_bits == 0)
      error("BIST_FAIL is 0 after the reference run, so no SRAM fault is planted");
    if (irq_status[2] !== 1'b1)
      error($sformatf("IRQ_STATUS %08h after the reference run, BIST_DONE not set", irq_status));
  endtask

  // Placements
  int abandoned = 0;
  int finished = 0;
  int failed = 0;

  task automatic placement(input int step);
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] irq_status;
    realtime offset;
    realtime assert_time;
    string outcome;
    string label;
    int errors_before;

    errors_before = error_count;
    offset = WINDOW_FIRST_NS + step * WINDOW_STEP_NS;
    start_run();
    if (start_end - hclk_aligned_at > start_offset_ns + 0.0005 || start_end - hclk_aligned_at < start_offset_ns - 0.0005)
      error($sformatf("START write ended %0.3f ns after hclk restarted, %0.3f ns in the reference run",
                      start_end - hclk_aligned_at, start_offset_ns));

    // Assert rst_core_n for 10 clk_core cycles
    assert_time = start_end + done_offset_ns + offset - 0.001;
    #(assert_time - $realtime);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    irq_watch = 1'b0;
    if (irq_seen && irq_edge < assert_time && (irq_edge - HCLK_PERIOD_NS - start_end > done_offset_ns + 0.0005 ||
                                               irq_edge - HCLK_PERIOD_NS - start_end < done_offset_ns - 0.0005))
      error($sformatf("BIST_DONE set %0.3f ns after the START write, %0.3f ns in the reference run",
                      irq_edge - HCLK_PERIOD_NS - start_end, done_offset_ns));
    wait_core_ready();
    read_result(status, fail_bits, irq_status);

    // Either the run was abandoned, or DONE holds its real result
    if (status[1]) begin
      outcome = "done";
      finished++;
      if (status != BIST_DONE_FAIL || fail_bits != reference_fail)
        error($sformatf("DONE with BIST_STATUS %08h and BIST_FAIL %08h, expected %08h and %08h as in the reference run",
                        status, fail_bits, BIST_DONE_FAIL, reference_fail));
      if (irq_status[2] !== 1'b1)
        error($sformatf("DONE but IRQ_STATUS %08h has no BIST_DONE", irq_status));
    end else begin
      outcome = "abandoned";
      abandoned++;
      if (status != 0 || fail_bits != 0)
        error($sformatf("BUSY fell without DONE, but BIST_STATUS %08h and BIST_FAIL %08h, expected 0 and 0", status,
                        fail_bits));
      if (irq_status[2] !== 1'b0)
        error($sformatf("run abandoned but IRQ_STATUS %08h has BIST_DONE", irq_status));
      if (irq_seen && irq_edge < assert_time)
        error("ahb_irq rose for BIST_DONE before the core reset, and DONE was lost");
    end

    label = $sformatf("rst_core_n at %7.3f ns from BIST_DONE (%0.3f ns after START): %s, BIST_STATUS %08h BIST_FAIL %08h IRQ_STATUS %08h",
                      offset, assert_time - start_end, outcome, status, fail_bits, irq_status);
    if (error_count != errors_before) begin
      failed++;
      note($sformatf("%s, FAIL with %0d errors", label, error_count - errors_before));
    end else begin
      note($sformatf("%s, ok", label));
    end
  endtask

  // Main
  initial begin
    int steps;

    void'($value$plusargs("max_errors=%d", max_errors));
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        $display("ERROR %0.3f us: watchdog", now_us());
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    startup();
    reference_run(1'b0);
    steps = int'((WINDOW_LAST_NS - WINDOW_FIRST_NS) / WINDOW_STEP_NS) + 1;
    if (reference_fail != 0) begin
      for (int step = 0; step < steps; step++)
        placement(step);
    end

    // The bank must still run a whole BIST after the sweep
    reference_run(1'b1);

    note($sformatf("%0d placements: %0d abandoned, %0d done with the result, %0d failed", steps, abandoned, finished,
                   failed));
    if (error_count != 0) begin
      $error("%0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
