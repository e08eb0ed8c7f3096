// Bank testbench
`timescale 1ns/1ps

module bdm_bank_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GAINS = 12'h00C;
  localparam logic [11:0] ADDR_DESC_PUSH = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h024;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h028;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4244_4D31;
  localparam logic [31:0] GAINS_RESET = 32'h0006_5093;
  localparam logic [31:0] STATUS_USED = 32'h0000_1F7F;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;

  localparam logic [31:0] IRQ_BURST_DONE = 32'h1;
  localparam logic [31:0] IRQ_BURST_ABORT = 32'h2;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h4;
  localparam logic [31:0] IRQ_PUSH_ERROR = 32'h8;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam real HCLK_PERIOD_NS = 20.0;

  // March C- makes 10 accesses an address, one a cycle at best
  localparam int BIST_MIN_CYCLES = 10 * 256;

  // Clocks and resets
  real core_period_ns = 7.27;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;

  // Sample port
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_last = 1'b0;
  wire         smp_ready;

  // LLR port
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire         llr_last;
  logic        llr_ready = 1'b0;

  // AHB-Lite
  wire         hresetn;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [2:0]  ahb_hburst;
  wire  [3:0]  ahb_hprot;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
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

  ahb_lite_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .irq       (ahb_irq)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  int max_errors = 1;
  int error_count = 0;
  string stuck_sram = "";
  int stuck_index = -1;

  // Random streams
  localparam int STREAM_SOURCE = 0;
  localparam int STREAM_SINK = 1;
  localparam int STREAM_FEED = 2;
  int unsigned random_state [3];

  function automatic int unsigned random_next(input int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random_next(stream) % unsigned'(limit));
  endfunction

  // Reporting
  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void error(input string message);
    error_count++;
    $display("ERROR %0.3f us: %s", now_us(), message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "%s", message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  // SRAM of each BIST_FAIL bit
  localparam int SRAM_COUNT = 18;

  function automatic string sram_name(input int index);
    string kinds [4] = '{"u_sample0", "u_sample1", "u_soft0", "u_soft1"};
    if (index >= 16)
      return $sformatf("u_llr_queue.u_sram%0d", index - 16);
    return $sformatf("u_ch%0d.%s", index / 4, kinds[index % 4]);
  endfunction

  function automatic int sram_index(input string sram);
    for (int index = 0; index < SRAM_COUNT; index++)
      if (sram == sram_name(index) || sram == $sformatf("%0d", index))
        return index;
    return -1;
  endfunction

  // Case data
  localparam int MAX_BURSTS = 64;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_TRANSFERS = 4096;
  localparam logic [31:0] SENTINEL_32 = 32'hFFFF_FFFF;

  logic [31:0] desc_mem [MAX_BURSTS];
  logic [31:0] gains_mem [MAX_BURSTS];
  logic [51:0] smp_mem [MAX_WORDS];
  logic [35:0] llr_mem [MAX_TRANSFERS];
  int burst_total = 0;
  int burst_length [MAX_BURSTS];
  int word_offset [MAX_BURSTS];
  int transfer_offset [MAX_BURSTS];

  // Wider words carry a marker in their top bits, so a short file is seen.
  task automatic load_case(input string name);
    string base;
    int words;
    int transfers;
    int length;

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

    burst_total = 0;
    words = 0;
    transfers = 0;
    while (burst_total < MAX_BURSTS - 1 && desc_mem[burst_total] !== SENTINEL_32) begin
      length = int'(desc_mem[burst_total][9:0]);
      if ((desc_mem[burst_total] & ~32'h0001_03FF) != 0 || length < 64 || length > 512 || length % 2 != 0)
        error($sformatf("case %s: bad descriptor %08h for burst %0d", name, desc_mem[burst_total], burst_total));
      if (gains_mem[burst_total] === SENTINEL_32 || (gains_mem[burst_total] & ~32'h0007_FFFF) != 0)
        error($sformatf("case %s: bad gains for burst %0d", name, burst_total));
      burst_length[burst_total] = length;
      word_offset[burst_total] = words;
      transfer_offset[burst_total] = transfers;
      words += length;
      transfers += length / 2;
      burst_total++;
    end

    if (burst_total == 0)
      error($sformatf("case %s: no descriptors in %s.desc.hex", name, base));
    if (gains_mem[burst_total] !== SENTINEL_32)
      error($sformatf("case %s: gains file is longer than the descriptor file", name));
    if (words > MAX_WORDS - 1 || transfers > MAX_TRANSFERS - 1)
      error($sformatf("case %s: too large for the bench", name));
    if (smp_mem[words - 1][51:48] != 4'h0 || smp_mem[words][51:48] != 4'hF)
      error($sformatf("case %s: sample file does not hold exactly %0d words", name, words));
    if (llr_mem[transfers - 1][35:32] != 4'h0 || llr_mem[transfers][35:32] != 4'hF)
      error($sformatf("case %s: LLR file does not hold exactly %0d transfers", name, transfers));

    note($sformatf("case %s: %0d bursts, %0d words, %0d LLR transfers", name, burst_total, words, transfers));
  endtask

  function automatic string burst_name(input int burst);
    return $sformatf("%s %0d", desc_mem[burst][16] ? "8PSK" : "QPSK", burst_length[burst]);
  endfunction

  // Clocks
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start hclk 3.141 ns late, so that its edges never meet those of clk_core.
  initial begin
    #3.141;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Burst plan and scoreboard
  localparam int MAX_PLAN = 64;

  int plan_burst [MAX_PLAN];
  int plan_words [MAX_PLAN];
  bit plan_check [MAX_PLAN];
  int plan_count = 0;
  int plan_pos = 0;
  int word_pos = 0;
  bit in_burst = 1'b0;

  int expect_burst [MAX_PLAN];
  int expect_head = 0;
  int expect_tail = 0;
  int transfer_pos = 0;

  int push_base = 0;
  int starts_since_reset = 0;

  longint core_cycle = 0;
  longint start_cycle [MAX_PLAN];
  realtime start_time [MAX_PLAN];
  bit start_checked [MAX_PLAN];
  int start_length [MAX_PLAN];
  realtime load_end_time [MAX_PLAN];
  int start_count = 0;
  int live_first = 0;
  int core_resets = 0;
  realtime ahb_release_time = 0;
  realtime done_time [MAX_PLAN];
  int done_count = 0;
  int transfer_count = 0;
  realtime first_llr_time [MAX_PLAN];
  int transfers_before [MAX_PLAN];

  // Port behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_RUNS = 3;
  localparam int READY_TOGGLE = 4;
  localparam int READY_PERIODIC = 5;

  int gap_percent = 0;
  int llr_mode = READY_ALWAYS;
  int llr_duty = 100;
  int llr_period = 1;
  int llr_high_max = 1;
  int llr_low_max = 1;
  int llr_run_left = 0;
  int fullrate_left = 0;
  bit core_checks = 1'b0;
  bit core_in_reset = 1'b0;
  bit quiet = 1'b0;

  bit          smp_ready_seen = 1'b0;
  bit          llr_valid_seen = 1'b0;
  logic [31:0] llr_data_seen = '0;
  bit          llr_last_seen = 1'b0;

  function automatic void plan_add(input int burst, input int words = -1, input bit check = 1'b1);
    plan_burst[plan_count] = burst;
    plan_words[plan_count] = (words < 0) ? burst_length[burst] : words;
    plan_check[plan_count] = check;
    plan_count++;
  endfunction

  function automatic logic [47:0] source_word(input int burst, input int index);
    if (index < burst_length[burst])
      return smp_mem[word_offset[burst] + index][47:0];
    return smp_mem[word_offset[burst] + index - burst_length[burst]][47:0];
  endfunction

  function automatic void take_word();
    int burst;
    burst = plan_burst[plan_pos];
    if (word_pos == 0) begin
      if (core_checks && ahb.push_ok_count - push_base <= starts_since_reset)
        error($sformatf("burst %0d started with no descriptor queued", burst));
      starts_since_reset++;
      start_cycle[start_count] = core_cycle;
      start_time[start_count] = $realtime;
      start_checked[start_count] = plan_check[plan_pos];
      start_length[start_count] = burst_length[burst];
      load_end_time[start_count] = 0;
      transfers_before[start_count] = transfer_count;
      start_count++;
      in_burst = 1'b1;
      if (plan_check[plan_pos]) begin
        expect_burst[expect_tail] = burst;
        expect_tail++;
      end
      if (!quiet && plan_check[plan_pos])
        note($sformatf("burst %0d started (%s)", burst, burst_name(burst)));
      else if (!quiet)
        note($sformatf("burst %0d started, to be aborted at word %0d of %0d", burst, plan_words[plan_pos],
                       burst_length[burst]));
    end
    word_pos++;
    if (smp_last) begin
      load_end_time[start_count - 1] = $realtime;
      in_burst = 1'b0;
      word_pos = 0;
      plan_pos++;
    end
  endfunction

  function automatic void check_transfer();
    int burst;
    logic [31:0] expected;
    bit expected_last;
    if (expect_head == expect_tail) begin
      error($sformatf("LLR transfer %08h (last %0d) with no burst outstanding", llr_data_seen, llr_last_seen));
      return;
    end
    burst = expect_burst[expect_head];
    if (transfer_pos == 0)
      first_llr_time[done_count] = $realtime;
    expected = llr_mem[transfer_offset[burst] + transfer_pos][31:0];
    expected_last = (transfer_pos == burst_length[burst] / 2 - 1);
    if (llr_data_seen !== expected || llr_last_seen !== expected_last)
      error($sformatf("burst %0d transfer %0d: llr_data %08h llr_last %0d, expected %08h %0d",
                      burst, transfer_pos, llr_data_seen, llr_last_seen, expected, expected_last));
    transfer_pos++;
    transfer_count++;
    if (expected_last) begin
      done_time[done_count] = $realtime;
      done_count++;
      expect_head++;
      transfer_pos = 0;
      if (!quiet)
        note($sformatf("burst %0d LLRs complete (%0d bursts done)", burst, done_count));
    end
  endfunction

  function automatic void drive_source(input bit accepted);
    int burst;
    logic [63:0] noise;
    if (smp_valid && !accepted)
      return;
    if (plan_pos < plan_count && !(gap_percent > 0 && random_below(STREAM_SOURCE, 100) < gap_percent)) begin
      burst = plan_burst[plan_pos];
      smp_valid = 1'b1;
      smp_data = source_word(burst, word_pos);
      smp_last = (word_pos == plan_words[plan_pos] - 1);
    end else begin
      // Idle words carry noise and a random last flag, which the bank must ignore.
      noise = {random_next(STREAM_SOURCE), random_next(STREAM_SOURCE)};
      smp_valid = 1'b0;
      smp_data = noise[47:0];
      smp_last = noise[48];
    end
  endfunction

  function automatic void drive_sink();
    case (llr_mode)
      READY_ALWAYS: llr_ready = 1'b1;
      READY_STALL: llr_ready = 1'b0;
      READY_RANDOM: llr_ready = random_below(STREAM_SINK, 100) < llr_duty;
      READY_TOGGLE: llr_ready = ~llr_ready;
      READY_PERIODIC: llr_ready = (core_cycle % llr_period == 0);
      default: begin
        if (llr_run_left <= 0) begin
          llr_ready = ~llr_ready;
          llr_run_left = 1 + random_below(STREAM_SINK, llr_ready ? llr_high_max : llr_low_max);
        end
        llr_run_left--;
      end
    endcase
  endfunction

  // Drive inputs on the falling edge and sample the outputs 1 ns later.
  always @(negedge clk_core) begin
    bit accepted;
    bit transferred;
    bit ready_driven;

    core_cycle++;

    // Either reset empties the descriptor queue
    if (!rst_core_n || !hresetn) begin
      push_base = ahb.push_ok_count;
      starts_since_reset = 0;
    end

    if (!rst_core_n && !core_in_reset) begin
      // Discard the burst in progress and everything outstanding
      core_in_reset = 1'b1;
      core_resets++;
      live_first = start_count;
      plan_pos = plan_count;
      word_pos = 0;
      in_burst = 1'b0;
      expect_head = expect_tail;
      transfer_pos = 0;
      fullrate_left = 0;
      smp_valid = 1'b0;
      smp_last = 1'b0;
    end else if (rst_core_n) begin
      core_in_reset = 1'b0;
      ready_driven = llr_ready;
      accepted = smp_valid && smp_ready_seen;
      transferred = ready_driven && llr_valid_seen;

      // Settle the rising edge that just passed
      if (accepted)
        take_word();
      if (transferred)
        check_transfer();
      if (core_checks && fullrate_left > 0 && ready_driven) begin
        if (!llr_valid_seen)
          error($sformatf("LLR port idle with transfers queued (%0d of the full-rate run left)", fullrate_left));
        fullrate_left--;
      end

      // Drive the next cycle
      drive_source(accepted);
      drive_sink();
    end

    #1;

    if (!rst_core_n) begin
      if (core_checks && smp_ready)
        error("smp_ready is 1 during core reset");
      if (core_checks && llr_valid)
        error("llr_valid is 1 during core reset");
      smp_ready_seen = 1'b0;
      llr_valid_seen = 1'b0;
    end else begin
      if (core_checks && in_burst && !smp_ready)
        error("smp_ready fell inside a burst");
      if (core_checks && llr_valid_seen && !ready_driven &&
          (!llr_valid || llr_data !== llr_data_seen || llr_last !== llr_last_seen))
        error("LLR transfer withdrawn or changed before it was taken");
      smp_ready_seen = smp_ready;
      llr_valid_seen = llr_valid;
      llr_data_seen = llr_data;
      llr_last_seen = llr_last;
    end
  end

  always @(posedge hresetn)
    ahb_release_time = $realtime;

  // Waits
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sent();
    wait (plan_pos == plan_count);
    @(posedge clk_core);
  endtask

  function automatic bit all_done();
    return plan_pos == plan_count && expect_head == expect_tail;
  endfunction

  task automatic wait_transfers(input int target);
    while (transfer_count < target && !all_done())
      @(posedge clk_core);
  endtask

  // Register access
  logic [3:0] busy_seen = '0;
  bit all_busy_seen = 1'b0;

  // Batches run back to back, one transfer a cycle.
  localparam int MAX_BATCH = 64;
  int batch_op [MAX_BATCH];
  bit batch_write_op [MAX_BATCH];
  logic [11:0] batch_addr [MAX_BATCH];
  int batch_expect_error [MAX_BATCH];
  logic [31:0] batch_expect_data [MAX_BATCH];
  logic [31:0] batch_mask [MAX_BATCH];
  int batch_error_cycles [MAX_BATCH];
  int batch_size = 0;

  task automatic batch_start();
    ahb.begin_batch();
    batch_size = 0;
  endtask

  function automatic void batch_record(input int op, input bit write, input logic [11:0] addr, input int expect_error,
                                       input logic [31:0] expected, input logic [31:0] mask);
    batch_op[batch_size] = op;
    batch_write_op[batch_size] = write;
    batch_addr[batch_size] = addr;
    batch_expect_error[batch_size] = expect_error;
    batch_expect_data[batch_size] = expected;
    batch_mask[batch_size] = mask;
    batch_error_cycles[batch_size] = 2;
    batch_size++;
  endfunction

  // An expect_error of 2 accepts either response.
  // A push with a bad length is refused after its wait state, one cycle later than a full queue.
  function automatic void batch_write(input logic [11:0] addr, input logic [31:0] data, input int expect_error = 0,
                                      input logic [1:0] trans = HTRANS_NONSEQ, input bit sel = 1'b1);
    batch_record(ahb.add(1'b1, addr, data, trans, sel), 1'b1, addr, expect_error, '0, '0);
    if (addr == ADDR_DESC_PUSH && !length_valid(data))
      batch_error_cycles[batch_size - 1] = 3;
  endfunction

  function automatic bit length_valid(input logic [31:0] descriptor);
    return descriptor[9:0] >= 64 && descriptor[9:0] <= 512 && !descriptor[0];
  endfunction

  function automatic void batch_read(input logic [11:0] addr, input logic [31:0] expected = '0,
                                     input logic [31:0] mask = '1, input logic [1:0] trans = HTRANS_NONSEQ,
                                     input bit sel = 1'b1);
    batch_record(ahb.add(1'b0, addr, 32'h0, trans, sel), 1'b0, addr, 0, expected, mask);
  endfunction

  function automatic void batch_idle();
    void'(ahb.add_idle());
  endfunction

  task automatic batch_finish();
    int op;
    ahb.run_batch();
    for (int i = 0; i < batch_size; i++) begin
      op = batch_op[i];
      if (batch_expect_error[i] != 2 && ahb.op_error[op] !== batch_expect_error[i][0])
        error($sformatf("%s of %03h (batch item %0d): %s, expected %s", batch_write_op[i] ? "write" : "read",
                        batch_addr[i], i, ahb.op_error[op] ? "ERROR" : "OKAY",
                        batch_expect_error[i] != 0 ? "ERROR" : "OKAY"));
      if (ahb.op_sel[op] && ahb.op_trans[op][1] && ahb.op_error[op] === 1'b0 &&
          ahb.op_cycles[op] != (ahb.is_push(op) ? 2 : 1))
        error($sformatf("%s of %03h took %0d cycles with OKAY", batch_write_op[i] ? "write" : "read", batch_addr[i],
                        ahb.op_cycles[op]));
      if (ahb.is_push(op) && ahb.op_error[op] === 1'b1 && ahb.op_cycles[op] != batch_error_cycles[i])
        error($sformatf("push of %08h took %0d cycles with ERROR, expected %0d", ahb.op_wdata[op], ahb.op_cycles[op],
                        batch_error_cycles[i]));
      if (!batch_write_op[i] && (ahb.op_rdata[op] & batch_mask[i]) !== (batch_expect_data[i] & batch_mask[i]))
        error($sformatf("read of %03h (batch item %0d): %08h, expected %08h (mask %08h)", batch_addr[i], i,
                        ahb.op_rdata[op], batch_expect_data[i], batch_mask[i]));
    end
  endtask

  // Single transfers
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_error = 0);
    batch_start();
    batch_write(addr, data, expect_error);
    batch_finish();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    batch_start();
    batch_read(addr, 32'h0, 32'h0);
    batch_finish();
    data = ahb.op_rdata[batch_op[0]];
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    batch_start();
    batch_read(addr, expected, mask);
    batch_finish();
  endtask

  // A channel holds a burst from its first word until at least 2L cycles
  // after its last word, the two passes of L symbols. The margin covers the
  // steering and the status crossing.
  localparam real HOLD_MARGIN_NS = 300.0;

  function automatic bit burst_held(input realtime read_start, input realtime read_end);
    if (!core_checks || core_in_reset || read_start < ahb_release_time + HOLD_MARGIN_NS)
      return 1'b0;
    for (int i = live_first; i < start_count; i++)
      if (start_checked[i] && start_time[i] + HOLD_MARGIN_NS <= read_start &&
          (load_end_time[i] == 0 || load_end_time[i] + 2 * start_length[i] * core_period_ns >= read_end))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_status(output logic [31:0] status);
    realtime issued;
    int resets_before;
    issued = $realtime;
    resets_before = core_resets;
    reg_read(ADDR_STATUS, status);
    if (status[5:2] == 4'h0 && core_resets == resets_before && burst_held(issued, $realtime))
      error($sformatf("STATUS %08h shows no busy channel while a burst is held", status));
    if ((status & ~STATUS_USED) != 0)
      error($sformatf("STATUS %08h has reserved bits set", status));
    if (status[11:8] > 8)
      error($sformatf("STATUS QUEUE_COUNT is %0d", status[11:8]));
    if (status[12] != (status[11:8] == 8))
      error($sformatf("STATUS QUEUE_FULL %0d with QUEUE_COUNT %0d", status[12], status[11:8]));
    busy_seen |= status[5:2];
    if (status[5:2] == 4'hF)
      all_busy_seen = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (!status[0])
        return;
    end
    error("STATUS.CORE_RESET stays 1 after the core reset ended");
  endtask

  // Descriptors
  task automatic push(input int burst, input int expect_error = 0);
    batch_start();
    batch_write(ADDR_GAINS, gains_mem[burst]);
    batch_write(ADDR_DESC_PUSH, desc_mem[burst], expect_error);
    batch_finish();
  endtask

  task automatic push_when_room(input int burst);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[11:8] < 8)
        break;
      ahb.idle(8);
    end
    push(burst);
  endtask

  // Push the descriptors of plan entries first to last as room frees up, and
  // watch STATUS until every planned burst is done. A lazy feeder waits for an
  // empty queue, so that words wait on smp_ready at every queue pointer.
  task automatic feed_and_wait(input int first, input int last, input bit lazy = 1'b0);
    logic [31:0] status;
    int next;
    next = first;
    while (next <= last || !all_done()) begin
      read_status(status);
      if (next <= last && status[11:8] < (lazy ? 1 : 8)) begin
        if (lazy)
          ahb.idle(random_below(STREAM_FEED, 40));
        push(plan_burst[next]);
        next++;
      end else begin
        ahb.idle(8);
      end
    end
    @(posedge clk_core);
  endtask

  task automatic watch_until_done();
    logic [31:0] status;
    while (!all_done()) begin
      read_status(status);
      ahb.idle(8);
    end
    @(posedge clk_core);
  endtask

  // Interrupt line one cycle after a register change
  task automatic check_irq_step(input bit level_before, input bit level_after, input string what);
    if (ahb_irq !== level_before)
      error($sformatf("%s: ahb_irq %0d in the cycle of the register change, expected %0d", what, ahb_irq,
                      level_before));
    @(negedge hclk);
    if (ahb_irq !== level_after)
      error($sformatf("%s: ahb_irq %0d one cycle after the register change, expected %0d", what, ahb_irq,
                      level_after));
  endtask

  // Resets
  // Assert the core reset with an edge, so that asynchronous clears act
  // before the first clock edge from any start state. test_mode selects the
  // raw reset at the partition pins meanwhile, so that they fall with it
  // whatever the top's reset chain holds.
  task automatic startup();
    test_mode = 1'b1;
    rst_core_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    #1;
    test_mode = 1'b0;
    ahb.idle(6);
    ahb.release_reset();
    core_wait(4);
    #2;
    rst_core_n = 1'b1;
    wait_core_ready();
    core_checks = 1'b1;
    ahb.check_reset_outputs = 1'b1;
    note($sformatf("reset done, clk_core %0.3f ns, hclk %0.1f ns", core_period_ns, HCLK_PERIOD_NS));
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
  endtask

  task automatic final_counters(input int bursts, input int aborts);
    ahb.idle(40);
    batch_start();
    batch_read(ADDR_BURST_COUNT, 32'(bursts % 65536));
    batch_read(ADDR_ABORT_COUNT, 32'(aborts % 65536));
    batch_read(ADDR_STATUS, STATUS_IDLE);
    batch_finish();
  endtask

  task automatic finish_pass();
    if (error_count != 0) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "errors");
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Mean start interval over the steady state, in cycles
  function automatic real mean_interval(input int first, input int last);
    return real'(start_cycle[last] - start_cycle[first]) / real'(last - first);
  endfunction

  // Rising edge of the transfer or accept settled at a falling edge
  function automatic real edge_ns(input realtime settled);
    return settled - core_period_ns / 2.0;
  endfunction

  // Print the steady-state window for peak power.
  // A channel holds its burst from the first accepted word until its LLRs
  // have left, so burst i is surely held from its accept until its first LLR
  // transfer at the port. The channels take bursts in turn, so all four hold
  // bursts at the accept of burst k while burst k-3 has not begun its LLRs.
  // The window starts at the first accept at or after the first LLR transfer
  // and ends at the last accept, so it holds whole burst intervals. Both
  // bounds are rounded down to whole ns, so that the window holds the clock
  // edge of its first accept and not that of its last.
  task automatic report_peak_window();
    int first;
    int last;
    int transfers;
    int least;

    if (live_first != 0 || done_count != start_count)
      error($sformatf("peak window: %0d starts and %0d bursts done", start_count, done_count));
    first = 3;
    while (first < start_count && edge_ns(start_time[first]) < edge_ns(first_llr_time[0]))
      first++;
    last = start_count - 1;
    if (last - first < 4) begin
      error($sformatf("peak window: %0d whole burst intervals in the steady state, 4 needed", last - first));
      return;
    end

    // Check every interval for four held bursts and streaming LLRs
    // An interval carries about one burst's L/2 transfers. The 1/16 allows
    // for where the drains fall against the accepts.
    least = start_length[first] / 2 * 15 / 16;
    for (int i = first; i < last; i++) begin
      if (edge_ns(start_time[i]) >= edge_ns(first_llr_time[i - 3]))
        error($sformatf("peak window: burst %0d began its LLRs before burst %0d was accepted", i - 3, i));
      transfers = transfers_before[i + 1] - transfers_before[i];
      if (transfers < least)
        error($sformatf("peak window: %0d LLR transfers between the accepts of bursts %0d and %0d, at least %0d expected",
                        transfers, i, i + 1, least));
    end

    note($sformatf("peak window: bursts %0d to %0d accepted, %0d LLR transfers", first, last,
                   transfers_before[last] - transfers_before[first]));
    $display("FIGURE peak_from_ns %0d", longint'($floor(edge_ns(start_time[first]))));
    $display("FIGURE peak_to_ns %0d", longint'($floor(edge_ns(start_time[last]))));
    $display("FIGURE peak_intervals %0d", last - first);
  endtask

  // Runs

  task automatic test_workload();
    real mean;
    int steady_first;

    load_case("workload");
    startup();
    llr_mode = READY_ALWAYS;
    for (int burst = 0; burst < burst_total; burst++)
      plan_add(burst);
    feed_and_wait(0, burst_total - 1);

    // Check the mean start interval in steady state
    steady_first = 4;
    if (start_count < steady_first + 2)
      error("too few bursts for a steady-state interval");
    mean = mean_interval(steady_first, start_count - 1);
    note($sformatf("steady-state interval %0.2f cycles over bursts %0d to %0d", mean, steady_first, start_count - 1));
    if (start_cycle[start_count - 1] - start_cycle[steady_first] > longint'(520) * (start_count - 1 - steady_first))
      error($sformatf("mean burst interval %0.2f cycles exceeds 520", mean));
    $display("FIGURE burst_interval_cycles %0d", longint'($ceil(mean)));
    report_peak_window();

    if (!all_busy_seen)
      error("STATUS.CH_BUSY never showed all four channels busy");
    final_counters(burst_total, 0);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
  endtask

  task automatic test_mixed();
    load_case("mixed");
    startup();
    gap_percent = 25;
    llr_mode = READY_ALWAYS;
    for (int burst = 0; burst < burst_total; burst++)
      plan_add(burst);
    feed_and_wait(0, burst_total - 1, 1'b1);
    final_counters(burst_total, 0);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
  endtask

  task automatic test_short();
    real mean;
    int steady_first;
    int limit;

    load_case("short");
    startup();
    llr_mode = READY_ALWAYS;
    for (int burst = 0; burst < burst_total; burst++)
      plan_add(burst);
    feed_and_wait(0, burst_total - 1);

    // Check the mean interval against max(L + 8, (3L + 112) / 4) for L = 64
    limit = (3 * 64 + 112) / 4;
    steady_first = 4;
    mean = mean_interval(steady_first, start_count - 1);
    note($sformatf("mean interval of 64-symbol bursts %0.2f cycles (limit %0d)", mean, limit));
    if (start_cycle[start_count - 1] - start_cycle[steady_first] > longint'(limit) * (start_count - 1 - steady_first))
      error($sformatf("mean interval %0.2f cycles exceeds %0d", mean, limit));
    final_counters(burst_total, 0);
  endtask

  bit feeding = 1'b0;

  // A burst starting at s is drained by s + 3L + 112 + L; allow 128 cycles for merge and queue.
  function automatic realtime queued_by(input int first_start, input int last_start);
    realtime deadline;
    realtime candidate;
    deadline = 0;
    for (int i = first_start; i <= last_start; i++) begin
      candidate = start_time[i] + (4 * start_length[i] + 112 + 128) * core_period_ns;
      if (candidate > deadline)
        deadline = candidate;
    end
    return deadline;
  endfunction

  task automatic feed_in_background(input int first, input int last);
    feeding = 1'b1;
    fork
      begin
        feed_and_wait(first, last);
        feeding = 1'b0;
      end
    join_none
  endtask

  task automatic test_backpressure();
    int queued;
    int last_needed;
    realtime deadline;
    int target;
    int first_plan;
    int first_start;
    int fill_count;

    load_case("mixed");
    startup();
    quiet = 1'b1;

    // Stall until the first bursts must sit whole in the LLR queue
    llr_mode = READY_STALL;
    queued = 0;
    last_needed = burst_total - 1;
    for (int burst = 0; burst < burst_total; burst++) begin
      queued += burst_length[burst] / 2;
      if (queued >= 512) begin
        last_needed = burst;
        break;
      end
    end
    if (queued > 512)
      queued = 512;

    // Abort one burst while the channels are held up behind the full queue
    for (int burst = 0; burst < burst_total; burst++) begin
      plan_add(burst);
      if (burst == last_needed + 1)
        plan_add(0, burst_length[0] - 24, 1'b0);
    end
    feed_in_background(0, plan_count - 1);
    wait (start_count > last_needed);
    deadline = queued_by(0, last_needed);
    if (deadline > $realtime)
      #(deadline - $realtime);
    @(posedge clk_core);
    note($sformatf("LLR queue holds at least %0d transfers, releasing llr_ready", queued));
    fullrate_left = queued;
    llr_mode = READY_ALWAYS;
    wait (fullrate_left == 0);
    note($sformatf("%0d transfers taken back to back", queued));

    // Walk through duty cycles and stall patterns
    target = transfer_count + 150;
    llr_mode = READY_RANDOM;
    llr_duty = 75;
    wait_transfers(target);
    note("llr_ready random at 75%");
    target = transfer_count + 150;
    llr_duty = 30;
    wait_transfers(target);
    note("llr_ready random at 30%");
    target = transfer_count + 200;
    llr_mode = READY_RUNS;
    llr_high_max = 48;
    llr_low_max = 700;
    wait_transfers(target);
    note("llr_ready in runs, stalls up to 700 cycles");
    target = transfer_count + 150;
    llr_mode = READY_TOGGLE;
    wait_transfers(target);
    note("llr_ready toggling every cycle");
    llr_mode = READY_RUNS;
    llr_high_max = 300;
    llr_low_max = 40;
    while (!all_done())
      @(posedge clk_core);
    note($sformatf("all %0d transfers checked", transfer_count));
    llr_mode = READY_ALWAYS;
    wait (!feeding);

    // Queue bursts with an odd number of transfers behind a full LLR queue.
    // The middle transfer of such a burst pairs symbol c = -1 with c = 0, one
    // from each half of the burst. Taking a transfer every fifth cycle stops
    // a draining channel between the two symbols of some transfers, and
    // that stop must land on the middle one too.
    note("bursts with an odd number of transfers behind a full LLR queue");
    llr_mode = READY_STALL;
    first_plan = plan_count;
    first_start = start_count;
    queued = 0;
    for (int burst = 0; burst < burst_total && queued < 512; burst++) begin
      if (burst_length[burst] % 4 == 0) begin
        plan_add(burst);
        queued += burst_length[burst] / 2;
      end
    end
    fill_count = plan_count - first_plan;
    for (int burst = 0; burst < burst_total; burst++)
      if (burst_length[burst] % 4 == 2)
        plan_add(burst);
    feed_in_background(first_plan, plan_count - 1);
    wait (start_count >= first_start + fill_count);
    deadline = queued_by(first_start, first_start + fill_count - 1);
    if (deadline > $realtime)
      #(deadline - $realtime);
    @(posedge clk_core);
    note($sformatf("llr_ready every fifth cycle for %0d bursts", plan_count - first_plan - fill_count));
    llr_mode = READY_PERIODIC;
    llr_period = 5;
    while (!all_done())
      @(posedge clk_core);
    llr_mode = READY_ALWAYS;
    wait (!feeding);
    final_counters(burst_total + plan_count - first_plan, 1);
  endtask

  task automatic test_ahb();
    realtime open_time;
    logic [31:0] status;

    load_case("short");
    startup();
    llr_mode = READY_ALWAYS;

    // Read the reset values back to back
    note("register reset values");
    batch_start();
    batch_read(ADDR_ID, ID_VALUE);
    batch_read(ADDR_CTRL, 32'h1);
    batch_read(ADDR_STATUS, STATUS_IDLE);
    batch_read(ADDR_GAINS, GAINS_RESET);
    batch_read(ADDR_DESC_PUSH, 32'h0);
    batch_read(ADDR_IRQ_STATUS, 32'h0);
    batch_read(ADDR_IRQ_ENABLE, 32'h0);
    batch_read(ADDR_BURST_COUNT, 32'h0);
    batch_read(ADDR_ABORT_COUNT, 32'h0);
    batch_read(ADDR_BIST_CTRL, 32'h0);
    batch_read(ADDR_BIST_STATUS, 32'h0);
    batch_read(ADDR_BIST_FAIL, 32'h0);
    batch_read(12'h030, 32'h0);
    batch_read(12'h400, 32'h0);
    batch_read(12'hFFC, 32'h0);
    batch_finish();

    // Read in the data phase of each write, with the read masks
    note("read after write and read masks");
    batch_start();
    batch_write(ADDR_GAINS, 32'hFFFF_FFFF);
    batch_read(ADDR_GAINS, 32'h0007_FFFF);
    batch_write(ADDR_GAINS, 32'h1234_5678);
    batch_read(ADDR_GAINS, 32'h0004_5678);
    batch_idle();
    batch_read(ADDR_GAINS, 32'h0004_5678);
    batch_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5);
    batch_read(ADDR_IRQ_ENABLE, 32'h0000_0005);
    batch_write(ADDR_IRQ_ENABLE, 32'h0000_000A);
    batch_idle();
    batch_idle();
    batch_read(ADDR_IRQ_ENABLE, 32'h0000_000A);
    batch_write(ADDR_CTRL, 32'hFFFF_FFFE);
    batch_read(ADDR_CTRL, 32'h0);
    batch_write(ADDR_CTRL, 32'h0000_0001);
    batch_read(ADDR_CTRL, 32'h1);
    batch_write(ADDR_IRQ_ENABLE, 32'h0);
    batch_write(ADDR_GAINS, GAINS_RESET);
    batch_read(ADDR_IRQ_ENABLE, 32'h0);
    batch_read(ADDR_GAINS, GAINS_RESET);
    batch_finish();

    // Write read-only and unmapped addresses
    note("read-only and unmapped writes");
    batch_start();
    batch_write(ADDR_ID, 32'h0);
    batch_write(ADDR_STATUS, 32'hFFFF_FFFF);
    batch_write(ADDR_BURST_COUNT, 32'h0000_FFFF);
    batch_write(ADDR_ABORT_COUNT, 32'h0000_FFFF);
    batch_write(ADDR_BIST_STATUS, 32'h0000_0007);
    batch_write(ADDR_BIST_FAIL, 32'h0003_FFFF);
    batch_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    batch_write(12'h030, 32'hFFFF_FFFF);
    batch_write(12'hFFC, 32'hFFFF_FFFF);
    batch_read(ADDR_ID, ID_VALUE);
    batch_read(ADDR_STATUS, STATUS_IDLE);
    batch_read(ADDR_BURST_COUNT, 32'h0);
    batch_read(ADDR_ABORT_COUNT, 32'h0);
    batch_read(ADDR_BIST_STATUS, 32'h0);
    batch_read(ADDR_BIST_FAIL, 32'h0);
    batch_read(12'h030, 32'h0);
    batch_read(12'hFFC, 32'h0);
    batch_read(ADDR_CTRL, 32'h1);
    batch_finish();

    // Try SEQ, BUSY and unselected transfers
    note("SEQ, BUSY and unselected transfers");
    batch_start();
    batch_write(ADDR_IRQ_ENABLE, 32'h3, 0, HTRANS_SEQ);
    batch_read(ADDR_IRQ_ENABLE, 32'h3);
    batch_write(ADDR_IRQ_ENABLE, 32'hC, 0, HTRANS_BUSY);
    batch_read(ADDR_IRQ_ENABLE, 32'h3, '1, HTRANS_SEQ);
    batch_write(ADDR_IRQ_ENABLE, 32'hF, 0, HTRANS_NONSEQ, 1'b0);
    batch_read(ADDR_ID, 32'h0, '0, HTRANS_NONSEQ, 1'b0);
    batch_read(ADDR_IRQ_ENABLE, 32'h3);
    batch_write(ADDR_IRQ_ENABLE, 32'h0);
    batch_finish();

    // Push bad lengths, which must change nothing
    note("descriptor errors");
    batch_start();
    batch_write(ADDR_DESC_PUSH, 32'h0000_0041, 1);
    batch_read(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    batch_idle();
    batch_write(ADDR_DESC_PUSH, 32'h0001_003E, 1);
    batch_write(ADDR_DESC_PUSH, 32'h0000_0202, 1);
    batch_write(ADDR_DESC_PUSH, 32'h0000_0000, 1);
    batch_idle();
    batch_write(ADDR_DESC_PUSH, 32'h0001_03FF, 1);
    batch_write(ADDR_DESC_PUSH, 32'h0001_03FE, 1);
    batch_read(ADDR_STATUS, STATUS_IDLE);
    batch_read(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    batch_finish();

    // Step the interrupt line with enable and write-1-to-clear
    note("interrupt status and line");
    reg_write(ADDR_IRQ_ENABLE, IRQ_PUSH_ERROR);
    check_irq_step(1'b0, 1'b1, "enable PUSH_ERROR");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFF7);
    check_irq_step(1'b1, 1'b1, "clear other bits");
    reg_check(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    check_irq_step(1'b1, 1'b0, "disable PUSH_ERROR");
    reg_write(ADDR_IRQ_ENABLE, IRQ_PUSH_ERROR);
    check_irq_step(1'b0, 1'b1, "enable PUSH_ERROR again");
    reg_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    check_irq_step(1'b1, 1'b0, "clear PUSH_ERROR");
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    // Fill the queue to 7, then push twice back to back
    note("descriptor queue full");
    for (int burst = 0; burst < 7; burst++)
      push(burst);
    read_status(status);
    if (status[11:8] != 7 || status[12])
      error($sformatf("STATUS %08h after 7 pushes", status));
    batch_start();
    batch_write(ADDR_GAINS, gains_mem[7]);
    batch_write(ADDR_DESC_PUSH, desc_mem[7], 0);
    batch_write(ADDR_DESC_PUSH, desc_mem[8], 1);
    batch_read(ADDR_STATUS, 32'h0000_1802, STATUS_USED);
    batch_finish();
    batch_start();
    batch_write(ADDR_DESC_PUSH, desc_mem[8], 1);
    batch_read(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    batch_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    batch_read(ADDR_STATUS, 32'h0000_1802, STATUS_USED);
    batch_finish();
    check_irq_step(1'b0, 1'b0, "PUSH_ERROR cleared");

    // Close the intake
    note("intake closed");
    reg_write(ADDR_CTRL, 32'h0);
    ahb.idle(20);
    reg_check(ADDR_STATUS, 32'h0000_1800, STATUS_USED);

    // Write 1 and 0 back to back, so that the last value closes the intake
    // Words are offered only afterwards, because the first value may act for a short time.
    note("CTRL writes of 1 and 0 back to back");
    batch_start();
    batch_write(ADDR_CTRL, 32'h1);
    batch_write(ADDR_CTRL, 32'h0);
    batch_finish();
    ahb.idle(13);
    reg_check(ADDR_STATUS, 32'h0000_1800, STATUS_USED);

    // Offer words to the closed intake
    for (int burst = 0; burst < 9; burst++)
      plan_add(burst);
    core_wait(150);
    if (start_count != 0)
      error("a burst started while INTAKE_EN was 0");

    // Open the intake again
    note("intake opened");
    reg_write(ADDR_CTRL, 32'h1);
    open_time = $realtime;
    while (start_count == 0 && $realtime < open_time + 12 * HCLK_PERIOD_NS + 64 * core_period_ns)
      @(posedge clk_core);
    if (start_count == 0)
      error("no burst started within 12 hclk and 64 clk_core cycles of INTAKE_EN");

    // Offer the burst whose push was refused
    wait (plan_pos == 8);
    note("offering the burst whose push was rejected");
    core_wait(300);
    if (start_count != 8)
      error("a burst started without a queued descriptor");
    push(8);
    watch_until_done();
    if (!(|busy_seen))
      error("STATUS.CH_BUSY never showed a busy channel");

    // Check the counters and BURST_DONE
    note("counters and BURST_DONE");
    final_counters(9, 0);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST_DONE | IRQ_BIST_DONE);
    check_irq_step(1'b0, 1'b1, "enable BURST_DONE");
    reg_write(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
    check_irq_step(1'b1, 1'b0, "clear BURST_DONE");
    reg_check(ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    int attempts;
    int starts_before;
    int done_before;
    realtime accepted_time;

    load_case("single");
    startup();
    llr_mode = READY_ALWAYS;

    // Finish one burst before the reset
    plan_add(2);
    push(2);
    watch_until_done();
    ahb.idle(40);
    reg_check(ADDR_BURST_COUNT, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST_ABORT | IRQ_BIST_DONE);

    // Start two bursts and queue one more descriptor
    push(0);
    push(1);
    push(3);
    plan_add(0);
    plan_add(1);
    wait (start_count == 3);
    core_wait(100);
    read_status(status);
    if (status[11:8] != 1)
      error($sformatf("QUEUE_COUNT %0d before the core reset, expected 1", status[11:8]));

    note("rst_core_n asserted");
    done_before = done_count;
    assert_core_reset();
    ahb.idle(8);
    batch_start();
    batch_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_1F01);
    batch_write(ADDR_DESC_PUSH, desc_mem[3], 1);
    batch_write(ADDR_CTRL, 32'h1, 1);
    batch_write(ADDR_BIST_CTRL, 32'h1, 1);
    batch_read(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR, IRQ_PUSH_ERROR);
    batch_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    batch_read(ADDR_IRQ_ENABLE, IRQ_BURST_ABORT | IRQ_BIST_DONE);
    batch_read(ADDR_GAINS, gains_mem[3]);
    batch_read(ADDR_CTRL, 32'h1);
    batch_read(ADDR_BURST_COUNT, 32'h1);
    batch_read(ADDR_BIST_STATUS, 32'h0);
    batch_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_1F01);
    batch_finish();
    ahb.idle(20);

    // Offer a new burst from the first cycle after the release
    plan_add(3);
    plan_add(0);
    starts_before = start_count;
    release_core_reset();
    note("rst_core_n released");

    // Retry the push until the register side sees the release
    attempts = 0;
    forever begin
      batch_start();
      batch_write(ADDR_DESC_PUSH, desc_mem[3], 2);
      batch_finish();
      if (!ahb.op_error[batch_op[0]])
        break;
      attempts++;
      if (attempts > 40) begin
        error("descriptor pushes still get ERROR 40 transfers after the core reset");
        break;
      end
    end
    accepted_time = $realtime - HCLK_PERIOD_NS / 2.0;
    note($sformatf("first push accepted after %0d ERROR responses", attempts));
    push(0);
    watch_until_done();
    if (start_time[starts_before] < accepted_time)
      error("a burst started before its descriptor was pushed after the core reset");
    if (done_count != done_before + 2)
      error("LLRs of discarded bursts left the bank");

    final_counters(3, 0);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE | IRQ_PUSH_ERROR);
    reg_check(ADDR_IRQ_ENABLE, IRQ_BURST_ABORT | IRQ_BIST_DONE);

    // Abandon a running BIST with a core reset
    note("BIST started, then rst_core_n");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    core_wait(400);
    reg_check(ADDR_BIST_STATUS, 32'h1);
    assert_core_reset();
    ahb.idle(20);
    release_core_reset();
    wait_core_ready();
    attempts = 0;
    forever begin
      reg_read(ADDR_BIST_STATUS, status);
      if (!status[0])
        break;
      attempts++;
      if (attempts > 40) begin
        error("BIST_STATUS.BUSY stays 1 after the core reset");
        break;
      end
    end
    if (status != 0)
      error($sformatf("BIST_STATUS %08h after an abandoned run, expected 0", status));

    // Run a burst after the abandoned BIST
    push(2);
    plan_add(2);
    watch_until_done();
    final_counters(4, 0);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE | IRQ_PUSH_ERROR);
    if (ahb_irq !== 1'b0)
      error("ahb_irq is 1 with no enabled event");
  endtask

  task automatic test_reset_ahb();
    logic [31:0] status;
    realtime bist_request;
    realtime assert_time;
    realtime release_time;
    int sure;
    int unsure;
    int starts_before;
    realtime margin;

    load_case("single");
    startup();
    llr_mode = READY_ALWAYS;

    // Raise the interrupt line before the reset
    reg_write(ADDR_IRQ_ENABLE, IRQ_PUSH_ERROR);
    reg_write(ADDR_DESC_PUSH, 32'h0000_0041, 1);
    ahb.idle(2);
    if (ahb_irq !== 1'b1)
      error("ahb_irq is 0 after PUSH_ERROR with its enable set");

    // Start two bursts, queue two descriptors and close the intake
    for (int burst = 0; burst < 4; burst++)
      push(burst);
    plan_add(0);
    plan_add(1);
    wait (start_count == 2);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_GAINS, 32'h0001_2345);
    core_wait(100);
    read_status(status);
    if (status[11:8] != 2)
      error($sformatf("QUEUE_COUNT %0d before hresetn, expected 2", status[11:8]));

    note("hresetn asserted");
    assert_time = $realtime;
    ahb.assert_reset();
    ahb.idle(10);

    // Write and read in the first cycle after the release
    batch_start();
    batch_write(ADDR_IRQ_ENABLE, 32'h5);
    batch_read(ADDR_IRQ_ENABLE, 32'h5);
    ahb.release_reset();
    release_time = $realtime;
    batch_finish();
    note("hresetn released");

    // Read the reset values
    batch_start();
    batch_read(ADDR_CTRL, 32'h1);
    batch_read(ADDR_GAINS, GAINS_RESET);
    batch_read(ADDR_ID, ID_VALUE);
    batch_read(ADDR_IRQ_STATUS, 32'h0, ~IRQ_BURST_DONE);
    batch_read(ADDR_ABORT_COUNT, 32'h0);
    batch_read(ADDR_BIST_STATUS, 32'h0);
    batch_read(ADDR_BIST_FAIL, 32'h0);
    batch_read(ADDR_STATUS, 32'h0, 32'h0000_1F01);
    batch_finish();

    // Allow a count only for bursts that ended around the reset or since
    margin = 20 * HCLK_PERIOD_NS;
    reg_read(ADDR_BURST_COUNT, status);
    unsure = 0;
    for (int i = 0; i < done_count; i++)
      if (done_time[i] > assert_time - margin)
        unsure++;
    if (status > unsure)
      error($sformatf("BURST_COUNT %0d right after hresetn, at most %0d bursts ended since", status, unsure));
    reg_read(ADDR_IRQ_STATUS, status);
    if (unsure == 0 && status != 0)
      error($sformatf("IRQ_STATUS %08h right after hresetn, expected 0", status));

    // Offer the next burst, whose descriptor was discarded
    wait_sent();
    starts_before = start_count;
    plan_add(2);
    wait (expect_head == expect_tail);
    core_wait(300);
    if (start_count != starts_before)
      error("a burst started on a descriptor queued before hresetn");

    // Push again, with the intake open from the reset value of CTRL
    push(2);
    push(3);
    plan_add(3);
    watch_until_done();

    sure = 0;
    unsure = 0;
    for (int i = 0; i < done_count; i++) begin
      if (done_time[i] > release_time + margin)
        sure++;
      else if (done_time[i] > assert_time - margin)
        unsure++;
    end
    ahb.idle(40);
    reg_read(ADDR_BURST_COUNT, status);
    if (status < sure || status > sure + unsure)
      error($sformatf("BURST_COUNT %0d after hresetn, expected %0d to %0d", status, sure, sure + unsure));
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
    reg_check(ADDR_STATUS, STATUS_IDLE);

    // Reset the AHB side during a BIST run, which still finishes
    note("BIST started, then hresetn");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    bist_request = $realtime;
    ahb.idle(20);
    reg_check(ADDR_BIST_STATUS, 32'h1);
    ahb.assert_reset();
    ahb.idle(10);
    ahb.release_reset();
    reg_check(ADDR_BIST_STATUS, 32'h0);
    starts_before = start_count;
    push(2);
    plan_add(2);
    watch_until_done();
    if (start_time[starts_before] < bist_request + BIST_MIN_CYCLES * core_period_ns)
      error("a burst started before the BIST run could have finished");
    reg_check(ADDR_BIST_STATUS, 32'h0);
    reg_check(ADDR_IRQ_STATUS, 32'h0, IRQ_BIST_DONE);
    reg_check(ADDR_STATUS, STATUS_IDLE);
  endtask

  longint bist_write_cycle = 0;
  longint bist_done_cycle = 0;

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] fail_bits;
    logic [31:0] expected_status;
    logic [31:0] expected_fail;
    realtime start_request;
    realtime last_busy;
    int starts_before;
    int polls;

    load_case("single");
    startup();
    llr_mode = READY_ALWAYS;
    reg_write(ADDR_IRQ_ENABLE, IRQ_BIST_DONE);

    for (int burst = 0; burst < 3; burst++)
      push(burst);
    for (int burst = 0; burst < 3; burst++)
      plan_add(burst);
    wait (start_count == 2);
    core_wait(50);

    // Start the BIST in the middle of burst 1
    starts_before = start_count;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    start_request = $realtime;
    bist_write_cycle = core_cycle;
    note($sformatf("BIST started by an AHB-Lite write of %08h to %03h (BIST_CTRL.START)", 32'h1, ADDR_BIST_CTRL));

    // Time the run by BIST_DONE, the only interrupt enabled
    fork
      begin
        wait (ahb_irq === 1'b1);
        bist_done_cycle = core_cycle;
      end
    join_none
    ahb.idle(14);
    batch_start();
    batch_read(ADDR_BIST_STATUS, 32'h1);
    batch_read(ADDR_BIST_FAIL, 32'h0);
    batch_read(ADDR_STATUS, 32'h0000_0040, 32'h0000_0043);
    batch_write(ADDR_BIST_CTRL, 32'h1);
    batch_finish();

    // Push a descriptor during the run
    push(3);
    plan_add(3);

    polls = 0;
    last_busy = $realtime;
    forever begin
      reg_read(ADDR_BIST_STATUS, value);
      if (!value[0])
        break;
      last_busy = $realtime;
      polls++;
      if (polls > 2000) begin
        error("BIST_STATUS.BUSY never fell");
        break;
      end
      ahb.idle(16);
    end
    if (bist_done_cycle > 0)
      note($sformatf("BIST_DONE raised %0d clk_core cycles after the write (%0.3f us at %0.2f ns), the drain of burst 1 included",
                     bist_done_cycle - bist_write_cycle, (bist_done_cycle - bist_write_cycle) * core_period_ns / 1000.0,
                     core_period_ns));
    else
      error("ahb_irq did not rise for BIST_DONE");

    // Read the result back and name every failing SRAM
    reg_read(ADDR_BIST_FAIL, fail_bits);
    note($sformatf("BIST_STATUS read %08h (BUSY %0d, DONE %0d, FAIL %0d)", value, value[0], value[1], value[2]));
    note($sformatf("BIST_FAIL read %08h", fail_bits));
    for (int index = 0; index < SRAM_COUNT; index++)
      if (fail_bits[index])
        note($sformatf("BIST_FAIL bit %0d: SRAM %s failed", index, sram_name(index)));
    if (value == 32'h2 && fail_bits == 32'h0)
      note($sformatf("BIST PASS, all %0d SRAMs", SRAM_COUNT));
    else
      note($sformatf("BIST FAIL, %0d of %0d SRAMs", $countones(fail_bits), SRAM_COUNT));

    // Expect exactly the stuck SRAM to fail, if there is one
    expected_status = stuck_index < 0 ? 32'h2 : 32'h6;
    expected_fail = stuck_index < 0 ? 32'h0 : 32'h1 << stuck_index;
    if (value != expected_status)
      error($sformatf("BIST_STATUS %08h after the run, expected %08h", value, expected_status));
    if (fail_bits != expected_fail)
      error($sformatf("BIST_FAIL %08h after the run, expected %08h", fail_bits, expected_fail));
    if (stuck_index >= 0 && value == expected_status && fail_bits == expected_fail)
      note($sformatf("stuck bit found: BIST_FAIL names exactly SRAM %0d, %s", stuck_index, sram_name(stuck_index)));
    reg_check(ADDR_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE | IRQ_BURST_ABORT | IRQ_PUSH_ERROR);
    ahb.idle(2);
    if (ahb_irq !== 1'b1)
      error("ahb_irq is 0 after BIST_DONE with its enable set");

    // Check that no burst started while the intake was closed
    for (int i = starts_before; i < start_count; i++)
      if (start_time[i] > start_request + 12 * HCLK_PERIOD_NS && start_time[i] < last_busy - 5 * HCLK_PERIOD_NS)
        error($sformatf("burst start %0d at %0.3f us fell inside the BIST run", i, start_time[i] / 1000.0));

    watch_until_done();
    if (start_time[2] < done_time[1] + BIST_MIN_CYCLES * core_period_ns)
      error("burst 2 started before a BIST run could have finished");
    final_counters(4, 0);
    reg_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    check_irq_step(1'b1, 1'b0, "clear BIST_DONE");
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE);
  endtask

  task automatic test_stress();
    load_case("stress");
    startup();
    gap_percent = 10;
    llr_mode = READY_RANDOM;
    llr_duty = 85;
    for (int burst = 0; burst < burst_total; burst++)
      plan_add(burst);
    feed_and_wait(0, burst_total - 1);
    final_counters(burst_total, 0);
  endtask

  task automatic test_idle_abort();
    int first_plan;
    int first_start;
    int limit;
    real mean;

    load_case("short");
    startup();
    llr_mode = READY_ALWAYS;

    // Send one burst to each channel after a long idle time
    for (int burst = 0; burst < 4; burst++)
      push(burst);
    note("idle");
    core_wait(2000);
    for (int burst = 0; burst < 4; burst++)
      plan_add(burst);
    watch_until_done();
    if (!all_busy_seen)
      error("STATUS.CH_BUSY never showed all four channels busy");

    // Abort bursts while the channels still drain earlier ones, then send
    // enough bursts at the full rate to need every channel
    note("idle");
    core_wait(1500);
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST_ABORT);
    first_plan = plan_count;
    for (int burst = 4; burst < 8; burst++)
      plan_add(burst);

    // Cycle three kinds of abort over the four channels, so that every channel sees each kind
    for (int abort = 0; abort < 12; abort++) begin
      case (abort % 3)
        0: plan_add(abort, burst_length[abort] - 2, 1'b0);
        1: plan_add(abort, 1, 1'b0);
        default: plan_add(abort, burst_length[abort] + 6, 1'b0);
      endcase
    end
    first_start = start_count + 16;
    for (int burst = 8; burst < burst_total; burst++)
      plan_add(burst);
    for (int burst = 0; burst < 4; burst++)
      plan_add(burst);
    feed_and_wait(first_plan, plan_count - 1);

    // Check that the aborts left all four channels working
    limit = (3 * 64 + 112) / 4;
    mean = mean_interval(first_start + 4, start_count - 1);
    note($sformatf("mean interval after the aborts %0.2f cycles (limit %0d)", mean, limit));
    if (start_cycle[start_count - 1] - start_cycle[first_start + 4] > longint'(limit) * (start_count - 5 - first_start))
      error($sformatf("mean interval %0.2f cycles after the aborts exceeds %0d", mean, limit));

    final_counters(4 + plan_count - first_plan - 12, 12);
    reg_check(ADDR_IRQ_STATUS, IRQ_BURST_DONE | IRQ_BURST_ABORT);
    if (ahb_irq !== 1'b1)
      error("ahb_irq is 0 after BURST_ABORT with its enable set");
  endtask

  // Main

  initial begin
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int stream = 0; stream < 3; stream++)
      random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h1234_5677 * (stream + 1);
    if (max_errors < 1)
      max_errors = 1;

    // Expect a BIST failure where the SRAM probe holds a bit
    if ($value$plusargs("stuck_sram=%s", stuck_sram)) begin
      stuck_index = sram_index(stuck_sram);
      if (stuck_index < 0 || test_name != "bist") begin
        $display("BENCH FAIL: stuck_sram=%s names no SRAM, or the test is not bist", stuck_sram);
        $fatal(1, "bad stuck_sram");
      end
      note($sformatf("stuck bit expected in SRAM %0d, %s", stuck_index, sram_name(stuck_index)));
    end

    case (test_name)
      "workload": watchdog_us = 150.0;
      "mixed": watchdog_us = 150.0;
      "short": watchdog_us = 60.0;
      "backpressure": watchdog_us = 250.0;
      "ahb": watchdog_us = 100.0;
      "reset_core": watchdog_us = 120.0;
      "reset_ahb": watchdog_us = 120.0;
      "bist": watchdog_us = 150.0;
      "idle_abort": watchdog_us = 100.0;
      "stress": watchdog_us = 150.0;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    note($sformatf("test %s, seed %0d", test_name, seed));

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR %0.3f us: watchdog, test %s did not finish", now_us(), test_name);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "short": test_short();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "bist": test_bist();
      "idle_abort": test_idle_abort();
      "stress": test_stress();
      default: ;
    endcase

    finish_pass();
  end

endmodule
