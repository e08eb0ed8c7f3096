// hresetn as a burst starts
`timescale 1ns/1ps

module reset_race_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GAINS = 12'h00C;
  localparam logic [11:0] ADDR_DESC_PUSH = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h020;

  localparam logic [31:0] IRQ_BURST_DONE = 32'h1;
  localparam logic [31:0] STATUS_USED = 32'h0000_1F7F;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam logic [31:0] STATUS_QUEUE = 32'h0000_1F00;
  localparam logic [31:0] STATUS_CORE_INTAKE = 32'h0000_0003;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_US = 20000.0;

  // Bursts of the mixed case in each setting: D0, A, and the two queued behind A.
  // D0 and A differ in length in the first setting and in modulation alone in the second.
  localparam int SETTING_COUNT = 2;
  localparam int SETTING_D0 [SETTING_COUNT] = '{0, 0};
  localparam int SETTING_A [SETTING_COUNT] = '{2, 10};
  localparam int SETTING_B [SETTING_COUNT] = '{10, 2};
  localparam int SETTING_C [SETTING_COUNT] = '{7, 7};

  // hclk restarts this long after a clk_core rising edge in each phase setting. The
  // delays end in 3 ps, so that no hclk edge ever meets a clk_core edge.
  localparam int PHASE_COUNT = 4;
  localparam real PHASE_DELAY_NS [PHASE_COUNT] = '{0.503, 2.323, 4.143, 5.963};

  // hresetn falls at (2 step + 1) twelfths of a clk_core cycle after the rising edge on
  // which smp_ready rose in the reference trial, so always between two edges.
  localparam int STEP_FIRST = -18;
  localparam int STEP_LAST = 17;

  // The reference trial asserts hresetn this long after the CTRL write, in the middle of A
  localparam real REFERENCE_DELAY_NS = 25 * HCLK_PERIOD_NS + 0.004;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  // Sample and LLR ports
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

  // hclk, whose phase to clk_core each trial sets anew
  // A request stretches one low phase until the chosen delay after a clk_core rising
  // edge, or by a set time after a set number of cycles. hclk is asynchronous to
  // clk_core, and a longer cycle is safe for its logic.
  real     hclk_delay_ns = PHASE_DELAY_NS[0];
  bit      hclk_realign = 1'b0;
  realtime hclk_aligned_at = 0;
  real     hclk_stretch_ns = 0.0;
  int      hclk_stretch_wait = 0;

  initial begin
    #3.141;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk_realign) begin
        @(posedge clk_core);
        #(hclk_delay_ns);
        hclk_aligned_at = $realtime;
        hclk_realign = 1'b0;
      end else if (hclk_stretch_ns > 0.0 && hclk_stretch_wait > 0) begin
        hclk_stretch_wait--;
      end else if (hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  realtime core_edge_time = 0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  realtime hclk_edge_time = 0;

  always @(posedge hclk)
    hclk_edge_time = $realtime;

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

  // Case data
  localparam int MAX_BURSTS = 16;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_TRANSFERS = 2048;
  localparam logic [31:0] SENTINEL_32 = 32'hFFFF_FFFF;

  string case_dir = "tests/cases";
  logic [31:0] desc_mem [MAX_BURSTS];
  logic [31:0] gains_mem [MAX_BURSTS];
  logic [51:0] smp_mem [MAX_WORDS];
  logic [35:0] llr_mem [MAX_TRANSFERS];
  int burst_total = 0;
  int burst_length [MAX_BURSTS];
  int word_offset [MAX_BURSTS];
  int transfer_offset [MAX_BURSTS];

  // Wider words carry a marker in their top bits, so that a short file is seen
  task automatic load_case(input string name);
    string base;
    int words = 0;
    int transfers = 0;

    base = {case_dir, "/", name};
    for (int i = 0; i < MAX_BURSTS; i++) begin
      desc_mem[i] = SENTINEL_32;
      gains_mem[i] = SENTINEL_32;
    end
    for (int i = 0; i < MAX_WORDS; i++)
      smp_mem[i] = {4'hF, 48'h0};
    for (int i = 0; i < MAX_TRANSFERS; i++)
      llr_mem[i] = {4'hF, 32'h0};
    $readmemh({base, ".desc.hex"}, desc_mem);
    $readmemh({base, ".gains.hex"}, gains_mem);
    $readmemh({base, ".smp.hex"}, smp_mem);
    $readmemh({base, ".llr.hex"}, llr_mem);

    while (burst_total < MAX_BURSTS - 1 && desc_mem[burst_total] !== SENTINEL_32) begin
      burst_length[burst_total] = int'(desc_mem[burst_total][9:0]);
      word_offset[burst_total] = words;
      transfer_offset[burst_total] = transfers;
      words += burst_length[burst_total];
      transfers += burst_length[burst_total] / 2;
      burst_total++;
    end
    if (burst_total < 11 || words > MAX_WORDS - 1 || transfers > MAX_TRANSFERS - 1 ||
        smp_mem[words - 1][51:48] != 4'h0 || smp_mem[words][51:48] != 4'hF ||
        llr_mem[transfers - 1][35:32] != 4'h0 || llr_mem[transfers][35:32] != 4'hF) begin
      $display("ERROR: case %s does not hold the bursts this bench takes", base);
      $display("BENCH FAIL");
      $fatal(1, "bad case");
    end
    note($sformatf("case %s: %0d bursts, %0d words, %0d LLR transfers", name, burst_total, words, transfers));
  endtask

  function automatic string burst_name(input int burst);
    return $sformatf("burst %0d (%s %0d, GAINS %05h)", burst, desc_mem[burst][16] ? "8PSK" : "QPSK",
                     burst_length[burst], gains_mem[burst][19:0]);
  endfunction

  // Sample source
  // Inputs change on the falling edge and outputs are sampled 1 ns later, which is what
  // the next rising edge sees.
  int      source_burst = -1;
  bit      source_on = 1'b0;
  int      word_pos = 0;
  bit      ready_seen = 1'b0;
  bit      watch_rise = 1'b0;
  realtime rise_edge = 0;

  localparam int MAX_STARTS = 4096;
  int      start_count = 0;
  int      start_burst [MAX_STARTS];
  realtime start_edge [MAX_STARTS];

  // LLR sink
  bit          llr_valid_seen = 1'b0;
  logic [31:0] llr_data_seen = '0;
  bit          llr_last_seen = 1'b0;
  int          expect_burst [MAX_STARTS];
  int          expect_head = 0;
  int          expect_tail = 0;
  int          transfer_pos = 0;
  int          transfer_bad = 0;
  string       first_bad = "";
  int          done_count = 0;
  int          done_clean = 0;

  function automatic void take_word();
    if (word_pos == 0) begin
      start_burst[start_count % MAX_STARTS] = source_burst;
      start_edge[start_count % MAX_STARTS] = core_edge_time;
      start_count++;
      expect_burst[expect_tail % MAX_STARTS] = source_burst;
      expect_tail++;
    end
    word_pos++;
    if (smp_last) begin
      source_on = 1'b0;
      word_pos = 0;
    end
  endfunction

  function automatic void check_transfer();
    int burst;
    int transfers;
    logic [31:0] expected;
    bit expected_last;

    if (expect_head == expect_tail) begin
      error($sformatf("LLR transfer %08h (last %0d) with no burst outstanding", llr_data_seen, llr_last_seen));
      return;
    end
    burst = expect_burst[expect_head % MAX_STARTS];
    transfers = burst_length[burst] / 2;
    expected = llr_mem[transfer_offset[burst] + transfer_pos][31:0];
    expected_last = (transfer_pos == transfers - 1);
    if (llr_data_seen !== expected || llr_last_seen !== expected_last) begin
      if (transfer_bad == 0)
        first_bad = $sformatf("transfer %0d is %08h last %0d, expected %08h last %0d", transfer_pos, llr_data_seen,
                              llr_last_seen, expected, expected_last);
      transfer_bad++;
    end
    transfer_pos++;
    if (llr_last_seen || expected_last) begin
      if (transfer_bad > 0)
        error($sformatf("%s: %0d of %0d LLR transfers differ, %0d received, first: %s", burst_name(burst),
                        transfer_bad, transfers, transfer_pos, first_bad));
      else
        done_clean++;
      done_count++;
      expect_head++;
      transfer_pos = 0;
      transfer_bad = 0;
    end
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n) begin

      // A core reset discards the burst in progress and every outstanding LLR
      source_on = 1'b0;
      word_pos = 0;
      expect_head = expect_tail;
      transfer_pos = 0;
      transfer_bad = 0;
    end else begin
      if (smp_valid && ready_seen)
        take_word();
      if (llr_valid_seen)
        check_transfer();
    end

    if (source_on && rst_core_n) begin
      smp_valid = 1'b1;
      smp_data = smp_mem[word_offset[source_burst] + word_pos][47:0];
      smp_last = (word_pos == burst_length[source_burst] - 1);
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
      smp_last = 1'b0;
    end

    #1;
    if (!rst_core_n) begin
      ready_seen = 1'b0;
      llr_valid_seen = 1'b0;
    end else begin
      if (watch_rise && smp_ready === 1'b1 && !ready_seen) begin
        rise_edge = core_edge_time;
        watch_rise = 1'b0;
      end
      ready_seen = (smp_ready === 1'b1);
      llr_valid_seen = (llr_valid === 1'b1);
      llr_data_seen = llr_data;
      llr_last_seen = llr_last;
    end
  end

  // Look again 0.3 ns before the rising edge, because hresetn may fall in between
  always @(negedge clk_core) begin
    #(CORE_PERIOD_NS / 2.0 - 0.3);
    if (rst_core_n && smp_ready !== ready_seen)
      error($sformatf("smp_ready changed to %b between clk_core edges", smp_ready));
  end

  function automatic void offer(input int burst);
    source_burst = burst;
    word_pos = 0;
    source_on = 1'b1;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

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
    end
  end

  // Responses, one letter a data-phase cycle: o OKAY, w wait, e first ERROR cycle, E second
  function automatic string response_letter();
    case ({ahb_hreadyout, ahb_hresp})
      2'b10: return "o";
      2'b00: return "w";
      2'b01: return "e";
      2'b11: return "E";
      default: return "x";
    endcase
  endfunction

  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output string response, input bit at_once = 1'b0);
    if (!at_once)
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
      response = {response, response_letter()};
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
      ADDR_GAINS: return "GAINS";
      ADDR_DESC_PUSH: return "DESC_PUSH";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_BURST_COUNT: return "BURST_COUNT";
      ADDR_ABORT_COUNT: return "ABORT_COUNT";
      default: return $sformatf("%03h", addr);
    endcase
  endfunction

  // A push has one wait state, every other transfer none
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    string response;
    string expected;
    expected = (addr == ADDR_DESC_PUSH) ? "wo" : "o";
    bus_transfer(1'b1, addr, data, unused, response);
    if (response != expected)
      error($sformatf("write %08h to %s: response %s, expected %s", data, register_name(addr), response, expected));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value, input bit at_once = 1'b0);
    string response;
    bus_transfer(1'b0, addr, 32'h0, value, response, at_once);
    if (response != "o")
      error($sformatf("read of %s: response %s, expected o", register_name(addr), response));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what, input bit at_once = 1'b0);
    logic [31:0] value;
    read_reg(addr, value, at_once);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", what, register_name(addr), value, expected,
                      mask));
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic push(input int burst);
    write_reg(ADDR_GAINS, gains_mem[burst]);
    write_reg(ADDR_DESC_PUSH, desc_mem[burst]);
  endtask

  // Wait for the LLRs of a burst, at most 4L + 240 cycles after its first word
  task automatic wait_done(input int burst, input int target, input realtime started);
    realtime deadline;
    deadline = started + (4 * burst_length[burst] + 240) * CORE_PERIOD_NS;
    while (done_count < target && $realtime < deadline)
      @(posedge clk_core);
    if (done_count < target)
      error($sformatf("%s: %0d of %0d LLR transfers by %0d cycles after its first word", burst_name(burst),
                      transfer_pos, burst_length[burst] / 2, 4 * burst_length[burst] + 240));
  endtask

  // Wait for a first word, at most 2 us
  task automatic wait_start(input int target);
    realtime deadline;
    deadline = $realtime + 2000.0;
    while (start_count < target && $realtime < deadline)
      @(posedge clk_core);
  endtask

  // Resets
  // Both domains are reset before each trial, so that the queue is empty with D0's entry
  // next, and the trial runs from the same state at its own clock phase.
  task automatic reset_both(input real delay_ns);
    @(negedge hclk);
    hresetn = 1'b0;
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;

    // Restart hclk at this trial's phase
    hclk_delay_ns = delay_ns;
    hclk_realign = 1'b1;
    wait (!hclk_realign);
    hclk_wait(2);
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_core_ready();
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

  // Reference of each setting and phase
  real rise_offset_ns [SETTING_COUNT][PHASE_COUNT];
  real ctrl_offset_ns [SETTING_COUNT][PHASE_COUNT];
  bit  rise_known [SETTING_COUNT][PHASE_COUNT];

  // Outcomes: first word before hresetn fell, after it fell, or A waited for a new push
  int taken_before [SETTING_COUNT] = '{default: 0};
  int taken_after [SETTING_COUNT] = '{default: 0};
  int waited [SETTING_COUNT] = '{default: 0};
  int failed [SETTING_COUNT] = '{default: 0};
  int trial_total = 0;

  // Offset of hresetn from the rise edge, to 10 ps, and 2 ps more to stay off every edge
  function automatic real step_delay_ns(input int step);
    return $floor((2 * step + 1) * CORE_PERIOD_NS * 100.0 / 12.0 + 0.5) / 100.0 + 0.002;
  endfunction

  function automatic string setting_name(input int setting);
    return setting == 0 ? "length" : "modulation";
  endfunction

  // Run D0 from entry 0, queue A, B and C behind it with A's first word held, and open the
  // intake, which ends at ctrl_end
  task automatic queue_a(input int setting, input real delay_ns, output int starts_before, output int done_before,
                         output realtime ctrl_end);
    int d0;
    int a;
    int b;
    int c;

    d0 = SETTING_D0[setting];
    a = SETTING_A[setting];
    b = SETTING_B[setting];
    c = SETTING_C[setting];
    reset_both(delay_ns);

    // Run D0 from an empty queue, so from entry 0
    done_before = done_count;
    starts_before = start_count;
    push(d0);
    offer(d0);
    wait_start(starts_before + 1);
    if (start_count == starts_before)
      error($sformatf("D0, %s, did not start", burst_name(d0)));
    else
      wait_done(d0, done_before + 1, start_edge[starts_before % MAX_STARTS]);

    // Queue A and two more behind it with the intake closed
    write_reg(ADDR_CTRL, 32'h0);
    hclk_wait(14);
    push(a);
    push(b);
    push(c);
    check_reg(ADDR_STATUS, 32'h0000_0300, STATUS_QUEUE | STATUS_CORE_INTAKE, "three queued, intake closed");
    starts_before = start_count;
    done_before = done_count;
    watch_rise = 1'b1;
    offer(a);
    core_wait(20);
    if (start_count != starts_before)
      error("A started with the intake closed");

    // Open the intake
    write_reg(ADDR_CTRL, 32'h1);
    ctrl_end = transfer_end;
  endtask

  task automatic run_trial(input int setting, input int phase, input int step, input bit reference);
    int a;
    int b;
    int errors_before;
    int starts_before;
    int done_before;
    realtime ctrl_end;
    realtime assert_time;
    realtime release_time;
    realtime a_edge;
    string outcome;
    string label;

    a = SETTING_A[setting];
    b = SETTING_B[setting];
    errors_before = error_count;
    trial_total++;
    queue_a(setting, PHASE_DELAY_NS[phase], starts_before, done_before, ctrl_end);

    // Assert hresetn around A's first word
    if (reference) begin
      ctrl_offset_ns[setting][phase] = ctrl_end - hclk_aligned_at;
      assert_time = ctrl_end + REFERENCE_DELAY_NS;
    end else begin
      if (ctrl_end - hclk_aligned_at > ctrl_offset_ns[setting][phase] + 0.0005 ||
          ctrl_end - hclk_aligned_at < ctrl_offset_ns[setting][phase] - 0.0005)
        error($sformatf("CTRL write ended %0.3f ns after hclk restarted, %0.3f ns in the reference trial",
                        ctrl_end - hclk_aligned_at, ctrl_offset_ns[setting][phase]));
      assert_time = ctrl_end + rise_offset_ns[setting][phase] + step_delay_ns(step);
    end
    if (assert_time < $realtime)
      error("the chosen hresetn time has passed");
    else
      #(assert_time - $realtime);
    hresetn = 1'b0;
    hclk_wait(3);
    @(negedge hclk);
    hresetn = 1'b1;
    release_time = $realtime;

    // Read the queue in the first cycle after the release
    check_reg(ADDR_STATUS, 32'h0, STATUS_QUEUE, "first transfer after hresetn", 1'b1);
    if (reference) begin
      rise_known[setting][phase] = !watch_rise && rise_edge < assert_time;
      rise_offset_ns[setting][phase] = rise_edge - ctrl_end;
      if (!rise_known[setting][phase])
        error("smp_ready did not rise for A before hresetn in the reference trial");
    end
    watch_rise = 1'b0;

    // Either A started with its own descriptor, or it waits for a new push
    hclk_wait(20);
    if (start_count > starts_before) begin
      a_edge = start_edge[starts_before % MAX_STARTS];
      if (a_edge > release_time)
        error($sformatf("A's first word was taken %0.3f ns after hresetn was released, with nothing pushed since",
                        a_edge - release_time));
      outcome = $sformatf("A taken %0.3f ns %s hresetn fell", a_edge > assert_time ? a_edge - assert_time :
                          assert_time - a_edge, a_edge > assert_time ? "after" : "before");
    end else begin
      outcome = "A waited for a new push";
      push(a);
      wait_start(starts_before + 1);
      if (start_count == starts_before)
        error("A did not start after its descriptor was pushed again");
    end
    if (start_count > starts_before) begin
      a_edge = start_edge[starts_before % MAX_STARTS];
      wait_done(a, done_before + 1, a_edge);
    end
    if (start_count > starts_before + 1)
      error($sformatf("%0d more bursts started after A", start_count - starts_before - 1));

    // Offer B's first word, which must wait with nothing queued
    starts_before = start_count;
    offer(b);
    core_wait(150);
    if (start_count != starts_before)
      error($sformatf("B, %s, started with no descriptor pushed since hresetn", burst_name(b)));
    check_reg(ADDR_ABORT_COUNT, 32'h0, 32'hFFFF, "after A");
    check_reg(ADDR_BURST_COUNT, 32'h1, 32'hFFFF, "after A");
    check_reg(ADDR_IRQ_STATUS, IRQ_BURST_DONE, 32'hF, "after A");
    check_reg(ADDR_STATUS, STATUS_IDLE, STATUS_USED, "after A");

    if (reference)
      label = $sformatf("%s phase %0d reference: hresetn %0.3f ns after CTRL, smp_ready rose %0.3f ns after CTRL",
                        setting_name(setting), phase, assert_time - ctrl_end, rise_offset_ns[setting][phase]);
    else
      label = $sformatf("%s phase %0d step %3d: hresetn %0.3f ns after CTRL, %2d/12 cycle from the rise, %s",
                        setting_name(setting), phase, step, assert_time - ctrl_end, 2 * step + 1, outcome);
    if (error_count != errors_before) begin
      failed[setting]++;
      note($sformatf("%s, FAIL with %0d errors", label, error_count - errors_before));
    end else begin
      note($sformatf("%s, ok", label));
    end
    if (!reference) begin
      if (outcome == "A waited for a new push")
        waited[setting]++;
      else if (a_edge > assert_time)
        taken_after[setting]++;
      else
        taken_before[setting]++;
    end
  endtask

  // Short hresetn pulses
  // Each pulse crosses one rising edge of hclk and no rising edge of clk_core. The phase
  // settings are those above and one between each pair.
  localparam int SHORT_PHASE_COUNT = 8;
  localparam real SHORT_PHASE_DELAY_NS [SHORT_PHASE_COUNT] = '{0.503, 1.413, 2.323, 3.233, 4.143, 5.053, 5.963,
                                                                6.873};
  localparam int CORE_PERIOD_PS = 7270;
  localparam int HCLK_PERIOD_PS = 20000;

  // hresetn falls a lead before the hclk edge and rises 203 ps after it. The short lead is
  // 103 ps and the long one reaches back to 50 ps after the last clk_core edge.
  localparam int LEAD_SHORT_PS = 103;
  localparam int LEAD_STEP_PS = 100;
  localparam int RELEASE_PS = 203;
  localparam int EDGE_MARGIN_PS = 50;

  // Pulses cross every hclk edge after the CTRL write up to 3 clk_core cycles after A's
  // smp_ready rise. The references pulse 25 hclk cycles after the write, in the middle of A.
  localparam int WINDOW_AFTER = 3;
  localparam int SHORT_REFERENCE_EDGE = 25;

  // The rise follows the CTRL write by a time that the phase moves by less than a clk_core
  // cycle, so the second hclk cycle after the write is also stretched, by a sixth of a
  // cycle at a time. The hclk edges from the second on then fall about every 0.9 ns of
  // the window. Stretching the first cycle would move the rise with them.
  localparam int STRETCH_COUNT = 6;
  localparam real STRETCH_NS [STRETCH_COUNT] = '{0.0, 3.3, 6.7, 10.0, 13.3, 16.7};

  // With nothing queued, pulses cross the first 4 hclk edges after a STATUS read, and the
  // reference the first edge after those where a short lead fits
  localparam int EMPTY_EDGES = 4;

  // Back-to-back transfers after the release
  localparam int MAX_SEQUENCE = 24;
  localparam int STATUS_READS = 13;

  int          sequence_length = 0;
  bit          sequence_write [MAX_SEQUENCE];
  logic [11:0] sequence_addr [MAX_SEQUENCE];
  logic [31:0] sequence_data [MAX_SEQUENCE];
  logic [31:0] sequence_rdata [MAX_SEQUENCE];
  string       sequence_response [MAX_SEQUENCE];
  realtime     sequence_end [MAX_SEQUENCE];

  function automatic void sequence_add(input bit write, input logic [11:0] addr, input logic [31:0] data);
    sequence_write[sequence_length] = write;
    sequence_addr[sequence_length] = addr;
    sequence_data[sequence_length] = data;
    sequence_length++;
  endfunction

  // Name of a kind of transfers
  // An if chooses the name, because a ?: between two quoted names of unequal length pads
  // the shorter one with a blank in some simulators.
  function automatic string kind_name(input bit with_push);
    if (with_push)
      return "push";
    return "reads";
  endfunction

  // List the transfers after a pulse
  // Both kinds start in the first hclk cycle after the release. The push kind closes the
  // intake first and pushes 14 cycles after that write, when the intake has closed, so that
  // the pushed descriptor stays queued while its STATUS reads run.
  task automatic list_transfers(input bit with_push, input int burst, output int push_index);
    sequence_length = 0;
    push_index = -1;
    if (with_push)
      sequence_add(1'b1, ADDR_CTRL, 32'h0);
    for (int i = 0; i < STATUS_READS; i++)
      sequence_add(1'b0, ADDR_STATUS, 32'h0);
    if (with_push) begin
      sequence_add(1'b1, ADDR_GAINS, gains_mem[burst]);
      push_index = sequence_length;
      sequence_add(1'b1, ADDR_DESC_PUSH, desc_mem[burst]);
      for (int i = 0; i < 3; i++)
        sequence_add(1'b0, ADDR_STATUS, 32'h0);
    end
  endtask

  // Run the listed transfers back to back from the next falling edge of hclk
  // Each address phase lies in the data phase of the transfer before it and is held
  // through a wait state.
  task automatic bus_sequence();
    int  next;
    int  on_bus;
    int  current;
    bit  ready;
    int  cycles;

    next = 0;
    on_bus = -1;
    current = -1;
    ready = 1'b1;
    cycles = 0;
    data_phase = 1'b1;
    for (int i = 0; i < sequence_length; i++)
      sequence_response[i] = "";
    while (next < sequence_length || on_bus >= 0 || current >= 0) begin
      @(negedge hclk);

      // Move on where the last rising edge took the address phase
      if (ready) begin
        current = on_bus;
        if (next < sequence_length) begin
          ahb_hsel = 1'b1;
          ahb_haddr = sequence_addr[next];
          ahb_htrans = HTRANS_NONSEQ;
          ahb_hwrite = sequence_write[next];
          on_bus = next;
          next++;
        end else begin
          bus_idle();
          on_bus = -1;
        end
        if (current >= 0 && sequence_write[current])
          ahb_hwdata = sequence_data[current];
        else
          ahb_hwdata = 32'h5A5A_0000 | 32'(hclk_cycle[15:0]);
      end

      // Sample the response for the coming rising edge
      #1;
      ready = (ahb_hreadyout !== 1'b0);
      ahb_hready = ready;
      if (current >= 0) begin
        sequence_response[current] = {sequence_response[current], response_letter()};
        if (ready) begin
          sequence_rdata[current] = ahb_hrdata;
          sequence_end[current] = $realtime + HCLK_PERIOD_NS / 2.0 - 1.0;
          current = -1;
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("no transfer in its data phase, but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      cycles++;
      if (cycles > 4 * sequence_length + 4) begin
        error("the back-to-back transfers did not end");
        bus_idle();
        break;
      end
    end
    @(posedge hclk);
    transfer_end = $realtime;
    data_phase = 1'b0;
    ahb_hready = 1'b1;
  endtask

  // Check the transfers after a pulse
  // STATUS reads before the push must show an empty queue and those after it one
  // descriptor. The first read after the push may show 0 or 1, because its address
  // phase ends with the push.
  function automatic void check_transfers(input int push_index);
    string expected;
    string access;
    int count;

    for (int i = 0; i < sequence_length; i++) begin
      expected = "o";
      access = "read";
      if (sequence_write[i])
        access = "write";
      if (sequence_write[i] && sequence_addr[i] == ADDR_DESC_PUSH)
        expected = "wo";
      if (sequence_response[i] != expected)
        error($sformatf("transfer %0d after hresetn, %s of %s: response %s, expected %s", i + 1, access,
                        register_name(sequence_addr[i]), sequence_response[i], expected));
      if (!sequence_write[i] && sequence_addr[i] == ADDR_STATUS) begin
        count = int'(sequence_rdata[i][11:8]);
        if (sequence_rdata[i][12] !== 1'b0 || $isunknown(sequence_rdata[i][11:8]))
          error($sformatf("transfer %0d after hresetn: STATUS reads %08h, QUEUE_FULL or QUEUE_COUNT not clean", i + 1,
                          sequence_rdata[i]));
        else if (push_index < 0 || i < push_index) begin
          if (count != 0)
            error($sformatf("transfer %0d after hresetn, nothing pushed: QUEUE_COUNT %0d, expected 0", i + 1, count));
        end else if (i == push_index + 1) begin
          if (count > 1)
            error($sformatf("transfer %0d after hresetn, right after the push: QUEUE_COUNT %0d, expected 0 or 1",
                            i + 1, count));
        end else if (count != 1) begin
          error($sformatf("transfer %0d after hresetn, after the push: QUEUE_COUNT %0d, expected 1", i + 1, count));
        end
      end
    end
  endfunction

  // Time from the last clk_core rising edge to a later time, in ps modulo the cycle
  function automatic int core_phase_ps(input realtime at);
    int offset;
    offset = $rtoi((at - core_edge_time) * 1000.0 + 0.5);
    return offset % CORE_PERIOD_PS;
  endfunction

  // Lead of a pulse across an hclk edge at phase_ps, short or long, or -1 where it does not fit
  function automatic int pulse_lead_ps(input int phase_ps, input bit long_lead);
    if (phase_ps + RELEASE_PS + EDGE_MARGIN_PS > CORE_PERIOD_PS || phase_ps - EDGE_MARGIN_PS < LEAD_SHORT_PS)
      return -1;
    if (!long_lead)
      return LEAD_SHORT_PS;
    if (phase_ps - EDGE_MARGIN_PS < LEAD_SHORT_PS + LEAD_STEP_PS)
      return -1;
    return phase_ps - EDGE_MARGIN_PS;
  endfunction

  // Time from the end of the CTRL write to a later hclk rising edge, in ps
  function automatic int short_edge_ps(input int edge_index, input int stretch);
    return edge_index * HCLK_PERIOD_PS + ((edge_index >= 2) ? $rtoi(STRETCH_NS[stretch] * 1000.0 + 0.5) : 0);
  endfunction

  // Pulse hresetn across the hclk rising edge at edge_time
  task automatic short_pulse(input realtime edge_time, input int lead_ps, output realtime assert_time,
                             output realtime release_time);
    assert_time = edge_time - lead_ps / 1000.0;
    release_time = edge_time + RELEASE_PS / 1000.0;
    if (assert_time < $realtime) begin
      error("the chosen hresetn time has passed");
      return;
    end
    #(assert_time - $realtime);
    hresetn = 1'b0;
    #(release_time - $realtime);
    hresetn = 1'b1;
    if (core_edge_time > assert_time)
      error("a clk_core rising edge fell inside the short hresetn pulse");
    if (hclk_edge_time < edge_time - 0.001 || hclk_edge_time > edge_time + 0.001)
      error($sformatf("the short hresetn pulse holds no hclk rising edge at %0.3f us", edge_time / 1000.0));
  endtask

  // References of the short pulses
  real short_rise_ns [SETTING_COUNT][SHORT_PHASE_COUNT][STRETCH_COUNT];
  real short_ctrl_ns [SETTING_COUNT][SHORT_PHASE_COUNT];
  int  short_ctrl_phase_ps [SETTING_COUNT][SHORT_PHASE_COUNT];
  bit  short_rise_known [SETTING_COUNT][SHORT_PHASE_COUNT][STRETCH_COUNT];
  real empty_mark_ns [SETTING_COUNT][SHORT_PHASE_COUNT];
  int  empty_mark_phase_ps [SETTING_COUNT][SHORT_PHASE_COUNT];

  // Short-pulse outcomes: A taken before hresetn fell, on the first clk_core edge after it
  // on a gate opened before, on the second edge on a gate opened at the first, waited, or
  // taken later on a gate opened after the release
  int short_before [SETTING_COUNT] = '{default: 0};
  int short_first [SETTING_COUNT] = '{default: 0};
  int short_second [SETTING_COUNT] = '{default: 0};
  int short_waited [SETTING_COUNT] = '{default: 0};
  int short_late [SETTING_COUNT] = '{default: 0};
  int short_failed [SETTING_COUNT] = '{default: 0};
  int short_trials [SETTING_COUNT] = '{default: 0};
  int short_skipped [SETTING_COUNT] = '{default: 0};
  int short_one_lead [SETTING_COUNT] = '{default: 0};
  int empty_waited [SETTING_COUNT] = '{default: 0};
  int empty_taken [SETTING_COUNT] = '{default: 0};
  int empty_failed [SETTING_COUNT] = '{default: 0};
  int empty_trials [SETTING_COUNT] = '{default: 0};
  int empty_skipped [SETTING_COUNT] = '{default: 0};
  int empty_one_lead [SETTING_COUNT] = '{default: 0};

  // Pulse hresetn across one hclk edge as A's first word comes up
  // A trial without a push in its transfers takes the push time as never.
  localparam real NO_PUSH = 1.0e15;

  task automatic run_short_trial(input int setting, input int phase, input int stretch, input int edge_chosen,
                                 input int lead_ps, input bit with_push, input bit reference);
    int hclk_edge;
    int a;
    int b;
    int errors_before;
    int starts_before;
    int done_before;
    int push_index;
    int edge_phase_ps;
    int result;
    bit queued;
    realtime ctrl_end;
    realtime edge_time;
    realtime rise_time;
    realtime assert_time;
    realtime release_time;
    realtime first_core_edge;
    realtime pushed_at;
    realtime a_edge;
    string outcome;
    string label;

    a = SETTING_A[setting];
    b = SETTING_B[setting];
    errors_before = error_count;
    trial_total++;
    short_trials[setting]++;
    queue_a(setting, SHORT_PHASE_DELAY_NS[phase], starts_before, done_before, ctrl_end);

    // Stretch the second hclk cycle after the write
    hclk_stretch_wait = 1;
    hclk_stretch_ns = STRETCH_NS[stretch];

    // Find the hclk edge, which the reference picks for itself
    hclk_edge = edge_chosen;
    if (reference && stretch == 0) begin
      short_ctrl_ns[setting][phase] = ctrl_end - hclk_aligned_at;
      short_ctrl_phase_ps[setting][phase] = core_phase_ps(ctrl_end);
    end else if (ctrl_end - hclk_aligned_at > short_ctrl_ns[setting][phase] + 0.0005 ||
                 ctrl_end - hclk_aligned_at < short_ctrl_ns[setting][phase] - 0.0005) begin
      error($sformatf("CTRL write ended %0.3f ns after hclk restarted, %0.3f ns in the reference trial",
                      ctrl_end - hclk_aligned_at, short_ctrl_ns[setting][phase]));
    end
    if (reference) begin
      hclk_edge = SHORT_REFERENCE_EDGE;
      while (pulse_lead_ps(core_phase_ps(ctrl_end + short_edge_ps(hclk_edge, stretch) / 1000.0), 1'b0) < 0)
        hclk_edge++;
    end
    edge_time = ctrl_end + short_edge_ps(hclk_edge, stretch) / 1000.0;
    edge_phase_ps = core_phase_ps(edge_time);
    first_core_edge = edge_time - edge_phase_ps / 1000.0 + CORE_PERIOD_NS;

    // Pulse hresetn and run the transfers from the first cycle after the release
    short_pulse(edge_time, lead_ps, assert_time, release_time);
    list_transfers(with_push, a, push_index);
    bus_sequence();
    check_transfers(push_index);
    pushed_at = (push_index >= 0) ? sequence_end[push_index] : NO_PUSH;
    hclk_wait(8);

    // Check the rise against the reference where the pulse came after it
    if (reference) begin
      short_rise_known[setting][phase][stretch] = !watch_rise && rise_edge < assert_time;
      short_rise_ns[setting][phase][stretch] = rise_edge - ctrl_end;
      if (!short_rise_known[setting][phase][stretch])
        error("smp_ready did not rise for A before hresetn in the reference trial");
    end else if (assert_time > ctrl_end + short_rise_ns[setting][phase][stretch] + 0.001 &&
                 (watch_rise || rise_edge > ctrl_end + short_rise_ns[setting][phase][stretch] + 0.001 ||
                  rise_edge < ctrl_end + short_rise_ns[setting][phase][stretch] - 0.001)) begin
      error($sformatf("smp_ready rose for A %0.3f ns after CTRL, %0.3f ns in the reference trial",
                      watch_rise ? -1.0 : rise_edge - ctrl_end, short_rise_ns[setting][phase][stretch]));
    end
    rise_time = ctrl_end + short_rise_ns[setting][phase][stretch];

    // Sort A's first word by the gate that took it
    // A gate that opens on the first clk_core edge after hresetn falls was decided before
    // the core domain saw the reset, so its first word still counts as arriving with it.
    if (start_count > starts_before) begin
      a_edge = start_edge[starts_before % MAX_STARTS];
      if (a_edge < assert_time) begin
        result = 0;
        outcome = $sformatf("A taken %0.3f ns before hresetn fell", assert_time - a_edge);
      end else if (a_edge < first_core_edge + 0.001 && !watch_rise && rise_edge < assert_time) begin
        result = 1;
        outcome = "A taken on the first clk_core edge after hresetn fell";
      end else if (a_edge < first_core_edge + CORE_PERIOD_NS + 0.001 && !watch_rise &&
                   rise_edge > first_core_edge - 0.001 && rise_edge < first_core_edge + 0.001) begin
        result = 2;
        outcome = "A taken on the second clk_core edge after hresetn fell, on a gate opened at the first";
      end else begin
        result = 4;
        outcome = $sformatf("A taken %0.3f ns after hresetn rose", a_edge - release_time);
        if (a_edge < pushed_at)
          error($sformatf("A's first word was taken %0.3f ns after hresetn was released, with nothing pushed since",
                          a_edge - release_time));
        else
          error($sformatf("A's first word was taken %0.3f ns after a push with the intake closed",
                          a_edge - pushed_at));
      end
    end else begin
      result = 3;
      outcome = "A waited for a new push";
    end

    // Reopen the intake, and let a waiting A start on a descriptor pushed after the release
    if (with_push)
      write_reg(ADDR_CTRL, 32'h1);
    if (result == 3) begin
      if (!with_push)
        push(a);
      wait_start(starts_before + 1);
      if (start_count == starts_before)
        error("A did not start after its descriptor was pushed again");
    end
    watch_rise = 1'b0;
    if (start_count > starts_before)
      wait_done(a, done_before + 1, start_edge[starts_before % MAX_STARTS]);
    if (start_count > starts_before + 1)
      error($sformatf("%0d more bursts started after A", start_count - starts_before - 1));

    // Offer B's first word where nothing is queued, and read the registers
    // A push made before A started stays queued, so B is left out then.
    queued = with_push && result != 3;
    starts_before = start_count;
    if (!queued)
      offer(b);
    core_wait(150);
    if (start_count != starts_before)
      error($sformatf("B, %s, started with no descriptor pushed since hresetn", burst_name(b)));
    check_reg(ADDR_ABORT_COUNT, 32'h0, 32'hFFFF, "after A");
    check_reg(ADDR_BURST_COUNT, 32'h1, 32'hFFFF, "after A");
    check_reg(ADDR_IRQ_STATUS, IRQ_BURST_DONE, 32'hF, "after A");
    check_reg(ADDR_STATUS, queued ? STATUS_IDLE | 32'h100 : STATUS_IDLE, STATUS_USED, "after A");

    label = $sformatf("short %s phase %0d stretch %0d %s: hclk edge %0.3f ns from the rise, %0.3f ns after clk_core",
                      setting_name(setting), phase, stretch, reference ? "reference" : $sformatf("edge %0d", hclk_edge),
                      edge_time - rise_time, edge_phase_ps / 1000.0);
    label = $sformatf("%s, lead %0.3f ns, %s, %s", label, lead_ps / 1000.0, kind_name(with_push), outcome);
    if (error_count != errors_before) begin
      short_failed[setting]++;
      note($sformatf("%s, FAIL with %0d errors", label, error_count - errors_before));
    end else begin
      note($sformatf("%s, ok", label));
    end
    case (result)
      0: short_before[setting]++;
      1: short_first[setting]++;
      2: short_second[setting]++;
      3: short_waited[setting]++;
      default: short_late[setting]++;
    endcase
  endtask

  // Run one burst from the queue
  task automatic run_burst(input int burst);
    int starts_before;
    int done_before;

    starts_before = start_count;
    done_before = done_count;
    push(burst);
    offer(burst);
    wait_start(starts_before + 1);
    if (start_count == starts_before)
      error($sformatf("%s did not start", burst_name(burst)));
    else
      wait_done(burst, done_before + 1, start_edge[starts_before % MAX_STARTS]);
  endtask

  // Pulse hresetn with nothing queued, the read position at entry 2 and A's first word held
  task automatic run_empty_trial(input int setting, input int phase, input int edge_chosen, input int lead_ps,
                                 input bit with_push, input bit reference);
    int hclk_edge;
    int a;
    int b;
    int errors_before;
    int starts_before;
    int done_before;
    int push_index;
    int edge_phase_ps;
    realtime mark;
    realtime edge_time;
    realtime assert_time;
    realtime release_time;
    realtime a_edge;
    string outcome;
    string label;

    a = SETTING_A[setting];
    b = SETTING_B[setting];
    errors_before = error_count;
    trial_total++;
    empty_trials[setting]++;
    reset_both(SHORT_PHASE_DELAY_NS[phase]);

    // Run D0 and C, which leaves the queue empty at entry 2
    run_burst(SETTING_D0[setting]);
    run_burst(SETTING_C[setting]);

    // Hold A's first word with nothing queued
    starts_before = start_count;
    done_before = done_count;
    watch_rise = 1'b1;
    offer(a);
    core_wait(20);
    check_reg(ADDR_STATUS, STATUS_IDLE, STATUS_QUEUE | STATUS_CORE_INTAKE, "nothing queued");
    mark = transfer_end;

    // Find the hclk edge, which the reference picks for itself
    hclk_edge = edge_chosen;
    if (reference) begin
      empty_mark_ns[setting][phase] = mark - hclk_aligned_at;
      empty_mark_phase_ps[setting][phase] = core_phase_ps(mark);
      hclk_edge = EMPTY_EDGES + 1;
      while (pulse_lead_ps(core_phase_ps(mark + hclk_edge * HCLK_PERIOD_NS), 1'b0) < 0)
        hclk_edge++;
    end else if (mark - hclk_aligned_at > empty_mark_ns[setting][phase] + 0.0005 ||
                 mark - hclk_aligned_at < empty_mark_ns[setting][phase] - 0.0005) begin
      error($sformatf("STATUS read ended %0.3f ns after hclk restarted, %0.3f ns in the reference trial",
                      mark - hclk_aligned_at, empty_mark_ns[setting][phase]));
    end
    edge_time = mark + hclk_edge * HCLK_PERIOD_NS;
    edge_phase_ps = core_phase_ps(edge_time);

    // Pulse hresetn and run the transfers from the first cycle after the release
    short_pulse(edge_time, lead_ps, assert_time, release_time);
    list_transfers(with_push, a, push_index);
    bus_sequence();
    check_transfers(push_index);
    hclk_wait(8);

    // No word may be taken before the push
    if (start_count > starts_before) begin
      a_edge = start_edge[starts_before % MAX_STARTS];
      if (a_edge < assert_time)
        outcome = $sformatf("A taken %0.3f ns before hresetn fell with nothing queued", assert_time - a_edge);
      else
        outcome = $sformatf("A taken %0.3f ns after hresetn rose with nothing queued", a_edge - release_time);
      error($sformatf("A's first word was taken %0.3f us, before any push", a_edge / 1000.0));
    end else begin
      outcome = "A waited for a new push";
    end

    // Push A, or reopen the intake on A's pushed descriptor, and A must run with it
    if (start_count == starts_before) begin
      if (with_push)
        write_reg(ADDR_CTRL, 32'h1);
      else
        push(a);
      wait_start(starts_before + 1);
      if (start_count == starts_before)
        error("A did not start after its descriptor was pushed");
    end
    watch_rise = 1'b0;
    if (start_count > starts_before)
      wait_done(a, done_before + 1, start_edge[starts_before % MAX_STARTS]);
    if (start_count > starts_before + 1)
      error($sformatf("%0d more bursts started after A", start_count - starts_before - 1));

    // Offer B's first word, which must wait, and read the registers
    starts_before = start_count;
    offer(b);
    core_wait(150);
    if (start_count != starts_before)
      error($sformatf("B, %s, started with no descriptor pushed since hresetn", burst_name(b)));
    check_reg(ADDR_ABORT_COUNT, 32'h0, 32'hFFFF, "after A");
    check_reg(ADDR_BURST_COUNT, 32'h1, 32'hFFFF, "after A");
    check_reg(ADDR_IRQ_STATUS, IRQ_BURST_DONE, 32'hF, "after A");
    check_reg(ADDR_STATUS, STATUS_IDLE, STATUS_USED, "after A");

    label = $sformatf("empty %s phase %0d %s: hclk edge %0.3f ns after the read, %0.3f ns after clk_core",
                      setting_name(setting), phase, reference ? "reference" : $sformatf("edge %0d", hclk_edge),
                      edge_time - mark, edge_phase_ps / 1000.0);
    label = $sformatf("%s, lead %0.3f ns, %s, %s", label, lead_ps / 1000.0, kind_name(with_push), outcome);
    if (error_count != errors_before) begin
      empty_failed[setting]++;
      note($sformatf("%s, FAIL with %0d errors", label, error_count - errors_before));
    end else begin
      note($sformatf("%s, ok", label));
    end
    if (outcome == "A waited for a new push")
      empty_waited[setting]++;
    else
      empty_taken[setting]++;
  endtask

  // Sweep the hclk edges of the window around A's smp_ready rise
  // The first edge after the CTRL write comes before the stretch, so only the first
  // stretch setting takes it.
  task automatic sweep_short(input int setting, input int phase, input int stretch);
    int rise_ps;
    int offset_ps;
    int phase_ps;
    int lead_ps;

    run_short_trial(setting, phase, stretch, 0, LEAD_SHORT_PS, 1'b0, 1'b1);
    if (!short_rise_known[setting][phase][stretch])
      return;
    rise_ps = $rtoi(short_rise_ns[setting][phase][stretch] * 1000.0 + 0.5);
    for (int edge_index = (stretch == 0) ? 1 : 2; edge_index < SHORT_REFERENCE_EDGE; edge_index++) begin
      offset_ps = short_edge_ps(edge_index, stretch);
      if (offset_ps > rise_ps + WINDOW_AFTER * CORE_PERIOD_PS)
        break;
      phase_ps = (short_ctrl_phase_ps[setting][phase] + offset_ps) % CORE_PERIOD_PS;
      if (pulse_lead_ps(phase_ps, 1'b0) < 0)
        short_skipped[setting]++;
      else if (pulse_lead_ps(phase_ps, 1'b1) < 0)
        short_one_lead[setting]++;

      // Alternate the transfers with the setting, so that each kind meets every edge and lead
      for (int lead = 0; lead < 2; lead++) begin
        lead_ps = pulse_lead_ps(phase_ps, lead[0]);
        if (lead_ps >= 0)
          run_short_trial(setting, phase, stretch, edge_index, lead_ps, ((setting + lead) % 2) == 1, 1'b0);
      end
    end
  endtask

  // Sweep the first hclk edges after the STATUS read with nothing queued
  task automatic sweep_empty(input int setting, input int phase);
    int phase_ps;
    int lead_ps;

    run_empty_trial(setting, phase, 0, LEAD_SHORT_PS, 1'b0, 1'b1);
    for (int edge_index = 1; edge_index <= EMPTY_EDGES; edge_index++) begin
      phase_ps = (empty_mark_phase_ps[setting][phase] + edge_index * HCLK_PERIOD_PS) % CORE_PERIOD_PS;
      if (pulse_lead_ps(phase_ps, 1'b0) < 0)
        empty_skipped[setting]++;
      else if (pulse_lead_ps(phase_ps, 1'b1) < 0)
        empty_one_lead[setting]++;
      for (int lead = 0; lead < 2; lead++) begin
        lead_ps = pulse_lead_ps(phase_ps, lead[0]);
        if (lead_ps >= 0)
          run_empty_trial(setting, phase, edge_index, lead_ps, ((setting + lead) % 2) == 1, 1'b0);
      end
    end
  endtask

  // Main
  int stride = 1;

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("stride=%d", stride));
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        $display("ERROR %0.3f us: watchdog", now_us());
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    load_case("mixed");
    startup();
    for (int setting = 0; setting < SETTING_COUNT; setting++) begin
      note($sformatf("setting %s: D0 %s, A %s", setting_name(setting), burst_name(SETTING_D0[setting]),
                     burst_name(SETTING_A[setting])));
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        run_trial(setting, phase, 0, 1'b1);
        if (!rise_known[setting][phase])
          continue;
        for (int step = STEP_FIRST; step <= STEP_LAST; step++)
          run_trial(setting, phase, step, 1'b0);
      end
    end

    // Short hresetn pulses, around A's first word and with nothing queued
    // +stride=N takes every Nth phase and stretch, so that the runs that sign-off
    // repeats for each mutant stay short. The full sweep is the default.
    for (int setting = 0; setting < SETTING_COUNT; setting++)
      for (int phase = 0; phase < SHORT_PHASE_COUNT; phase += stride)
        for (int stretch = 0; stretch < STRETCH_COUNT; stretch += stride)
          sweep_short(setting, phase, stretch);
    for (int setting = 0; setting < SETTING_COUNT; setting++)
      for (int phase = 0; phase < SHORT_PHASE_COUNT; phase += stride)
        sweep_empty(setting, phase);

    for (int setting = 0; setting < SETTING_COUNT; setting++)
      note($sformatf("setting %s: %0d taken before hresetn fell, %0d taken after, %0d waited, %0d trials failed",
                     setting_name(setting), taken_before[setting], taken_after[setting], waited[setting],
                     failed[setting]));
    for (int setting = 0; setting < SETTING_COUNT; setting++) begin
      note($sformatf("short pulses, setting %s: %0d trials, A taken %0d before hresetn fell, %0d on the first %s",
                     setting_name(setting), short_trials[setting], short_before[setting], short_first[setting],
                     $sformatf("clk_core edge after it, %0d on the second, %0d later, %0d waited, %0d trials failed",
                               short_second[setting], short_late[setting], short_waited[setting],
                               short_failed[setting])));
      note($sformatf("short pulses, setting %s: %0d edges without room for a pulse, %0d with room for the %s",
                     setting_name(setting), short_skipped[setting], short_one_lead[setting], "short lead only"));
    end
    for (int setting = 0; setting < SETTING_COUNT; setting++) begin
      note($sformatf("nothing queued, setting %s: %0d trials, %0d waited, %0d taken, %0d trials failed",
                     setting_name(setting), empty_trials[setting], empty_waited[setting], empty_taken[setting],
                     empty_failed[setting]));
      note($sformatf("nothing queued, setting %s: %0d edges without room for a pulse, %0d with room for the %s",
                     setting_name(setting), empty_skipped[setting], empty_one_lead[setting], "short lead only"));
    end
    note($sformatf("%0d trials, %0d errors", trial_total, error_count));
    if (error_count != 0) begin
      $error("%0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
