// Narrow and unaligned AHB writes
`timescale 1ns/1ps

module ahb_narrow_tb;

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

  localparam int REGISTER_COUNT = 12;
  localparam int UNMAPPED_COUNT = 3;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{12'h030, 12'h400, 12'hFFC};

  localparam logic [31:0] ID_VALUE = 32'h4244_4D31;
  localparam logic [31:0] GAINS_RESET = 32'h0006_5093;
  localparam logic [31:0] GAINS_USED = 32'h0007_FFFF;
  localparam logic [31:0] IRQ_USED = 32'h0000_000F;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h4;
  localparam logic [31:0] IRQ_PUSH_ERROR = 32'h8;
  localparam logic [31:0] BIST_DONE = 32'h2;

  // STATUS bits that a core reset leaves defined: CORE_RESET, QUEUE_COUNT, QUEUE_FULL
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_1F01;

  // Descriptors: 64 symbols QPSK, 512 symbols 8PSK, and an odd length
  localparam logic [31:0] PUSH_SHORT = 32'h0000_0040;
  localparam logic [31:0] PUSH_LONG = 32'h0001_0200;
  localparam logic [31:0] PUSH_ODD = 32'h0000_0041;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Responses, one letter a data-phase cycle: o OKAY, w wait, e first ERROR
  // cycle, E second ERROR cycle. A transfer that never reached its data phase
  // is "-", and one withdrawn by the master in an ERROR cycle is "g".
  localparam string RESP_OKAY = "o";
  localparam string RESP_PUSH = "wo";
  localparam string RESP_ERROR = "eE";
  localparam string RESP_PUSH_ERROR = "weE";
  localparam string RESP_NONE = "-";
  localparam string RESP_WITHDRAWN = "g";

  localparam real CORE_PERIOD_NS = 7.27;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_US = 150.0;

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

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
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

  // Errors, of which +max_errors=N are printed
  int error_count = 0;
  int max_errors = 40;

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

  // Names for messages
  function automatic string register_name(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_GAINS: return "GAINS";
      ADDR_DESC_PUSH: return "DESC_PUSH";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_BURST_COUNT: return "BURST_COUNT";
      ADDR_ABORT_COUNT: return "ABORT_COUNT";
      ADDR_BIST_CTRL: return "BIST_CTRL";
      ADDR_BIST_STATUS: return "BIST_STATUS";
      ADDR_BIST_FAIL: return "BIST_FAIL";
      default: return $sformatf("unmapped %03h", {addr[11:2], 2'b00});
    endcase
  endfunction

  function automatic string size_name(input logic [2:0] size);
    case (size)
      3'd0: return "byte";
      3'd1: return "halfword";
      3'd2: return "word";
      default: return $sformatf("hsize %0d", size);
    endcase
  endfunction

  function automatic string response_name(input string pattern);
    string text = "";
    for (int i = 0; i < pattern.len(); i++) begin
      if (i > 0)
        text = {text, ", "};
      case (pattern[i])
        "o": text = {text, "OKAY"};
        "w": text = {text, "wait"};
        "e": text = {text, "ERROR 1"};
        "E": text = {text, "ERROR 2"};
        "-": text = {text, "no data phase"};
        "g": text = {text, "withdrawn"};
        default: text = {text, "unknown"};
      endcase
    end
    return text;
  endfunction

  // Register model
  logic [31:0] model_ctrl;
  logic [31:0] model_gains;
  logic [31:0] model_irq_status;
  logic [31:0] model_irq_enable;
  logic [31:0] model_bist_status;
  int          model_queue;
  bit          model_core_reset;

  function automatic void model_reset();
    model_ctrl = 32'h1;
    model_gains = GAINS_RESET;
    model_irq_status = '0;
    model_irq_enable = '0;
    model_bist_status = '0;
    model_queue = 0;
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] value = '0;
    value[0] = model_core_reset;
    value[1] = model_ctrl[0] && !model_core_reset && !model_bist_status[0];
    value[6] = model_bist_status[0];
    value[11:8] = 4'(model_queue);
    value[12] = (model_queue == 8);
    return value;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return model_ctrl & 32'h1;
      ADDR_STATUS: return model_status();
      ADDR_GAINS: return model_gains & GAINS_USED;
      ADDR_IRQ_STATUS: return model_irq_status & IRQ_USED;
      ADDR_IRQ_ENABLE: return model_irq_enable & IRQ_USED;
      ADDR_BIST_STATUS: return model_bist_status;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] read_mask(input logic [11:0] addr);
    if ({addr[11:2], 2'b00} == ADDR_STATUS && model_core_reset)
      return STATUS_IN_RESET;
    return '1;
  endfunction

  // A value that changes the register wherever a write is taken as a word
  function automatic logic [31:0] hostile_data(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL: return ~model_ctrl;
      ADDR_GAINS: return ~model_gains;
      ADDR_IRQ_ENABLE: return ~model_irq_enable;
      ADDR_DESC_PUSH: return PUSH_LONG;
      default: return '1;
    endcase
  endfunction

  // Transfer list of the current batch
  localparam int MAX_OPS = 256;
  logic        op_sel [MAX_OPS];
  logic [1:0]  op_trans [MAX_OPS];
  logic        op_write [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [2:0]  op_burst [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  bit          op_withdraw [MAX_OPS];
  int          op_foreign [MAX_OPS];
  string       op_expect [MAX_OPS];
  bit          op_check [MAX_OPS];
  logic [31:0] op_read_expect [MAX_OPS];
  logic [31:0] op_read_mask [MAX_OPS];
  string       op_seen [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  string       op_label [MAX_OPS];
  int op_count = 0;
  int op_next = 0;
  int op_done = 0;

  // Bus state seen at the last falling edge
  int  address_slot = -1;
  int  data_slot = -1;
  bit  ready_seen = 1'b1;
  bit  first_error_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  int  foreign_left = 0;
  bit  reset_request = 1'b1;
  longint cycle = 0;

  function automatic int next_op();
    if (op_next < op_count)
      return op_next++;
    return -1;
  endfunction

  // Drive on the falling edge of hclk and sample 1 ns later. An idle bus
  // carries a byte write to an unaligned GAINS address, which the registers
  // must ignore because HTRANS is IDLE.
  always @(negedge hclk) begin
    cycle++;
    hresetn = !reset_request;

    if (!hresetn) begin
      address_slot = -1;
      data_slot = -1;
      ready_seen = 1'b1;
      first_error_seen = 1'b0;
      foreign_left = 0;
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hready = 1'b1;
    end else begin

      // Retire the edge that just passed
      if (ready_seen) begin
        if (data_slot >= 0) begin
          op_rdata[data_slot] = rdata_seen;
          op_done++;
        end
        data_slot = -1;
        if (address_slot >= 0) begin
          if (op_sel[address_slot] && op_trans[address_slot][1]) begin
            data_slot = address_slot;
          end else begin
            if (op_trans[address_slot][1])
              foreign_left = op_foreign[address_slot];
            op_seen[address_slot] = RESP_NONE;
            op_done++;
          end
        end
        address_slot = next_op();
      end else if (first_error_seen && address_slot >= 0 && op_withdraw[address_slot]) begin
        op_seen[address_slot] = RESP_WITHDRAWN;
        op_done++;
        address_slot = next_op();
      end

      // Address phase
      if (address_slot >= 0) begin
        ahb_hsel = op_sel[address_slot];
        ahb_haddr = op_addr[address_slot];
        ahb_htrans = op_trans[address_slot];
        ahb_hwrite = op_write[address_slot];
        ahb_hsize = op_size[address_slot];
        ahb_hburst = op_burst[address_slot];
      end else begin
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_GAINS + 12'd1;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b1;
        ahb_hsize = SIZE_BYTE;
        ahb_hburst = 3'b000;
      end

      // Data phase
      if (data_slot >= 0 && op_write[data_slot])
        ahb_hwdata = op_wdata[data_slot];
      else
        ahb_hwdata = 32'hA5C3_0000 | 32'(cycle[15:0]);
    end

    #1;

    if (hresetn) begin
      if (data_slot >= 0) begin
        case ({ahb_hreadyout, ahb_hresp})
          2'b10: op_seen[data_slot] = {op_seen[data_slot], "o"};
          2'b00: op_seen[data_slot] = {op_seen[data_slot], "w"};
          2'b01: op_seen[data_slot] = {op_seen[data_slot], "e"};
          2'b11: op_seen[data_slot] = {op_seen[data_slot], "E"};
          default: op_seen[data_slot] = {op_seen[data_slot], "x"};
        endcase
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("no transfer in its data phase, but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      first_error_seen = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
      ready_seen = (ahb_hreadyout !== 1'b0) && foreign_left == 0;
      if (foreign_left > 0)
        foreign_left--;
      rdata_seen = ahb_hrdata;
      ahb_hready = ready_seen;
    end
  end

  // Batches
  task automatic run_batch();
    wait (op_done == op_count);
    for (int i = 0; i < op_count; i++) begin
      if (op_seen[i] != op_expect[i])
        error($sformatf("%s: response %s, expected %s", op_label[i], response_name(op_seen[i]),
                        response_name(op_expect[i])));
      else if (op_check[i] && (op_rdata[i] & op_read_mask[i]) !== (op_read_expect[i] & op_read_mask[i]))
        error($sformatf("%s: read %08h, expected %08h (mask %08h)", op_label[i], op_rdata[i],
                        op_read_expect[i], op_read_mask[i]));
    end
  endtask

  task automatic begin_batch();
    wait (op_done == op_count);
    op_count = 0;
    op_next = 0;
    op_done = 0;
  endtask

  function automatic int add(input bit sel, input logic [1:0] trans, input bit write, input logic [2:0] size,
                             input logic [11:0] addr, input logic [31:0] data, input string expected,
                             input string label, input logic [2:0] burst = 3'b000);
    if (op_count >= MAX_OPS) begin
      $display("BENCH FAIL");
      $fatal(1, "batch too long");
    end
    op_sel[op_count] = sel;
    op_trans[op_count] = trans;
    op_write[op_count] = write;
    op_size[op_count] = size;
    op_burst[op_count] = burst;
    op_addr[op_count] = addr;
    op_wdata[op_count] = data;
    op_withdraw[op_count] = 1'b0;
    op_foreign[op_count] = 0;
    op_expect[op_count] = expected;
    op_check[op_count] = 1'b0;
    op_read_expect[op_count] = '0;
    op_read_mask[op_count] = '1;
    op_seen[op_count] = "";
    op_rdata[op_count] = '0;
    op_label[op_count] = label;
    op_count++;
    return op_count - 1;
  endfunction

  function automatic string access_name(input string kind, input logic [2:0] size, input logic [11:0] addr);
    return $sformatf("%s %s %s at %03h", size_name(size), kind, register_name(addr), addr);
  endfunction

  // Word write with the response and effect of release 1.1
  function automatic void word_write(input logic [11:0] addr, input logic [31:0] data,
                                     input logic [2:0] burst = 3'b000);
    string expected = RESP_OKAY;
    case (addr)
      ADDR_CTRL: begin
        if (model_core_reset)
          expected = RESP_ERROR;
        else
          model_ctrl = data & 32'h1;
      end
      ADDR_GAINS: model_gains = data & GAINS_USED;
      ADDR_IRQ_STATUS: model_irq_status = model_irq_status & ~data;
      ADDR_IRQ_ENABLE: model_irq_enable = data & IRQ_USED;
      ADDR_BIST_CTRL: begin
        if (model_core_reset)
          expected = RESP_ERROR;
        else if (data[0])
          $fatal(1, "word_write cannot start the BIST");
      end
      ADDR_DESC_PUSH: begin
        if (model_core_reset || model_queue == 8) begin
          expected = RESP_ERROR;
          model_irq_status |= IRQ_PUSH_ERROR;
        end else if (data[9:0] < 64 || data[9:0] > 512 || data[0]) begin
          expected = RESP_PUSH_ERROR;
          model_irq_status |= IRQ_PUSH_ERROR;
        end else begin
          expected = RESP_PUSH;
          model_queue++;
        end
      end
      default: ;
    endcase
    void'(add(1'b1, HTRANS_NONSEQ, 1'b1, SIZE_WORD, addr, data, expected,
              $sformatf("word write %08h to %s", data, register_name(addr)), burst));
  endfunction

  // Write that must be refused: anything but a word at a word address
  function automatic void narrow_write(input logic [2:0] size, input logic [11:0] addr, input logic [31:0] data,
                                       input logic [1:0] trans = HTRANS_NONSEQ, input logic [2:0] burst = 3'b000);
    if (size == SIZE_WORD && addr[1:0] == 2'b00)
      $fatal(1, "narrow_write given a word write");
    if ({addr[11:2], 2'b00} == ADDR_DESC_PUSH)
      model_irq_status |= IRQ_PUSH_ERROR;
    void'(add(1'b1, trans, 1'b1, size, addr, data, RESP_ERROR,
              $sformatf("%s of %08h", access_name("write", size, addr), data), burst));
  endfunction

  // Transfer that the master withdraws in the first ERROR cycle of the one before
  function automatic void withdrawn(input logic [1:0] trans, input logic [2:0] size, input logic [11:0] addr,
                                    input logic [31:0] data);
    int op = add(1'b1, trans, 1'b1, size, addr, data, RESP_WITHDRAWN,
                 $sformatf("withdrawn %s", access_name("write", size, addr)));
    op_withdraw[op] = 1'b1;
  endfunction

  function automatic void read(input logic [11:0] addr, input logic [2:0] size = SIZE_WORD);
    int op = add(1'b1, HTRANS_NONSEQ, 1'b0, size, addr, 32'h0, RESP_OKAY, access_name("read", size, addr));
    op_check[op] = 1'b1;
    op_read_expect[op] = model_read(addr);
    op_read_mask[op] = read_mask(addr);
  endfunction

  function automatic void idle_transfer(input logic [1:0] trans = HTRANS_IDLE, input bit sel = 1'b1,
                                        input logic [2:0] size = SIZE_BYTE, input logic [11:0] addr = ADDR_GAINS);
    void'(add(sel, trans, 1'b1, size, addr, '1, RESP_NONE,
              $sformatf("%s %s write to %s", sel ? "selected" : "unselected",
                        trans == HTRANS_BUSY ? "BUSY" : trans == HTRANS_IDLE ? "IDLE" : "NONSEQ",
                        register_name(addr))));
  endfunction

  // Transfer to another slave, which holds HREADY low for some cycles of its data phase
  function automatic void foreign_transfer(input int cycles);
    int op = add(1'b0, HTRANS_NONSEQ, 1'b1, SIZE_BYTE, ADDR_DESC_PUSH, PUSH_SHORT, RESP_NONE,
                 $sformatf("transfer to another slave with %0d wait states", cycles));
    op_foreign[op] = cycles;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Every register with word reads, and the interrupt line
  task automatic check_registers(input string where);
    int errors_before = error_count;
    idle(4);
    begin_batch();
    for (int i = 0; i < REGISTER_COUNT; i++)
      read(12'(4 * i));
    for (int i = 0; i < UNMAPPED_COUNT; i++)
      read(UNMAPPED[i]);
    run_batch();
    if (ahb_irq !== |(model_irq_status & model_irq_enable & IRQ_USED))
      error($sformatf("ahb_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", ahb_irq, model_irq_status,
                      model_irq_enable));
    if (error_count == errors_before)
      return;
    error($sformatf("registers differ from the model after %s", where));

    // Take the registers as read, so that later groups are judged on their own
    model_ctrl = op_rdata[1] & 32'h1;
    model_gains = op_rdata[3];
    model_irq_status = op_rdata[5];
    model_irq_enable = op_rdata[6];
    model_bist_status = op_rdata[10];
    if (!model_core_reset)
      model_queue = int'(op_rdata[2][11:8]);
  endtask

  // Read one word without a model value
  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    begin_batch();
    void'(add(1'b1, HTRANS_NONSEQ, 1'b0, SIZE_WORD, addr, 32'h0, RESP_OKAY, access_name("read", SIZE_WORD, addr)));
    run_batch();
    value = op_rdata[0];
  endtask

  // Sizes and offsets of the refused writes
  localparam int SHAPE_COUNT = 21;
  logic [2:0] shape_size [SHAPE_COUNT];
  logic [1:0] shape_offset [SHAPE_COUNT];

  function automatic void make_shapes();
    int n = 0;
    for (int offset = 0; offset < 4; offset++) begin
      shape_size[n] = SIZE_BYTE;
      shape_offset[n++] = 2'(offset);
    end
    for (int offset = 0; offset < 4; offset++) begin
      shape_size[n] = SIZE_HALF;
      shape_offset[n++] = 2'(offset);
    end
    for (int offset = 1; offset < 4; offset++) begin
      shape_size[n] = SIZE_WORD;
      shape_offset[n++] = 2'(offset);
    end
    for (int size = 3; size < 8; size++) begin
      shape_size[n] = 3'(size);
      shape_offset[n++] = 2'd0;
      shape_size[n] = 3'(size);
      shape_offset[n++] = 2'd2;
    end
  endfunction

  // SEQ and every burst type ride along, since neither may change the outcome.
  function automatic logic [1:0] shape_trans(input int shape);
    return (shape % 3 == 2) ? HTRANS_SEQ : HTRANS_NONSEQ;
  endfunction

  // Resets
  // The core reset moves beside a running batch through fork and join_none with
  // this flag, because Verilator's line coverage fails to build a fork with join.
  bit reset_moved = 1'b0;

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

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_value(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    error($sformatf("STATUS %08h, still not %s", status, what));
  endtask

  // Groups

  // Drop both resets with an edge at 1 ns, so that every asynchronous clear
  // acts from any start state. test_mode is 1 for that moment only, because it
  // selects the raw core reset at the partition pins, which otherwise see no
  // edge when the top's reset registers start at 0.
  task automatic test_reset();
    int errors_before = error_count;
    test_mode = 1'b1;
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #1;
    test_mode = 1'b0;
    model_core_reset = 1'b0;
    model_reset();
    idle(6);
    release_core_reset();
    idle(12);

    // Release hresetn with a refused write in its first cycle
    begin_batch();
    narrow_write(SIZE_HALF, ADDR_GAINS, ~GAINS_RESET);
    read(ADDR_GAINS);
    narrow_write(SIZE_BYTE, ADDR_CTRL, 32'h0);
    read(ADDR_CTRL);
    @(posedge hclk);
    reset_request = 1'b0;
    run_batch();
    wait_status(32'h3, 32'h2, "open after reset");
    check_registers("reset");
    note($sformatf("reset: refused writes in the first cycles after hresetn, %0d errors", error_count - errors_before));
  endtask

  task automatic test_word_writes();
    int errors_before = error_count;
    logic [31:0] status;
    begin_batch();
    word_write(ADDR_GAINS, 32'h0003_1A2B);
    read(ADDR_GAINS);
    word_write(ADDR_IRQ_ENABLE, 32'hF);
    read(ADDR_IRQ_ENABLE);
    word_write(ADDR_CTRL, 32'h1);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    read(ADDR_IRQ_ENABLE);
    word_write(ADDR_DESC_PUSH, PUSH_ODD);
    run_batch();
    check_registers("word writes");

    // Run the BIST once, so that IRQ_STATUS holds two bits and BIST_STATUS its DONE
    begin_batch();
    void'(add(1'b1, HTRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_BIST_CTRL, 32'h1, RESP_OKAY, "word write 1 to BIST_CTRL"));
    run_batch();
    for (int poll = 0; poll < 400; poll++) begin
      idle(8);
      read_value(ADDR_BIST_STATUS, status);
      if (status[1:0] == 2'b10)
        break;
    end
    if (status != BIST_DONE)
      error($sformatf("BIST_STATUS %08h after the BIST, expected %08h", status, BIST_DONE));
    model_bist_status = BIST_DONE;
    model_irq_status |= IRQ_BIST_DONE;
    wait_status(32'h7F, 32'h2, "open after the BIST");
    check_registers("the BIST run");
    note($sformatf("word writes: GAINS, IRQ_ENABLE, a push, PUSH_ERROR and a BIST run, %0d errors",
                   error_count - errors_before));
  endtask

  // Refused writes of every shape to one address, back to back
  task automatic refuse_all_shapes(input logic [11:0] base);
    begin_batch();
    if (base == ADDR_DESC_PUSH) begin

      // Clear PUSH_ERROR before each refused push, so that each one must set it
      for (int shape = 0; shape < SHAPE_COUNT; shape++) begin
        word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
        read(ADDR_IRQ_STATUS);
        narrow_write(shape_size[shape], base | 12'(shape_offset[shape]), hostile_data(base),
                     shape_trans(shape), 3'(shape));
        idle_transfer();
        idle_transfer();
        read(ADDR_IRQ_STATUS);
      end
    end else begin
      for (int shape = 0; shape < SHAPE_COUNT; shape++)
        narrow_write(shape_size[shape], base | 12'(shape_offset[shape]), hostile_data(base),
                     shape_trans(shape), 3'(shape));
      read(base);
    end
    run_batch();
    check_registers($sformatf("refused writes to %s", register_name(base)));
  endtask

  task automatic test_every_register();
    int errors_before = error_count;
    for (int i = 0; i < REGISTER_COUNT; i++)
      refuse_all_shapes(12'(4 * i));
    for (int i = 0; i < UNMAPPED_COUNT; i++)
      refuse_all_shapes(UNMAPPED[i]);

    // Word writes to read-only and unmapped addresses stay ignored with OKAY
    begin_batch();
    word_write(ADDR_ID, '1);
    word_write(ADDR_STATUS, '1);
    word_write(ADDR_BIST_STATUS, '1);
    word_write(UNMAPPED[1], '1);
    run_batch();
    check_registers("word writes to read-only registers");
    note($sformatf("every register: %0d refused writes to %0d addresses, %0d errors", SHAPE_COUNT,
                   REGISTER_COUNT + UNMAPPED_COUNT, error_count - errors_before));
  endtask

  task automatic test_back_to_back();
    int errors_before = error_count;

    // Zero-wait word transfers around refused writes
    begin_batch();
    read(ADDR_ID);
    word_write(ADDR_GAINS, 32'h0001_2345);
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd1, hostile_data(ADDR_GAINS));
    read(ADDR_GAINS);
    narrow_write(SIZE_HALF, ADDR_IRQ_ENABLE + 12'd2, hostile_data(ADDR_IRQ_ENABLE));
    narrow_write(SIZE_BYTE, ADDR_CTRL, hostile_data(ADDR_CTRL));
    word_write(ADDR_IRQ_ENABLE, 32'h5);
    read(ADDR_IRQ_ENABLE);
    read(ADDR_GAINS);
    narrow_write(SIZE_HALF, ADDR_GAINS, hostile_data(ADDR_GAINS));
    read(ADDR_GAINS + 12'd3, SIZE_BYTE);
    word_write(ADDR_GAINS, 32'h0004_6789);
    read(ADDR_GAINS);
    narrow_write(SIZE_WORD, ADDR_IRQ_STATUS + 12'd2, hostile_data(ADDR_IRQ_STATUS));
    read(ADDR_IRQ_STATUS);
    word_write(ADDR_IRQ_ENABLE, 32'hF);
    read(ADDR_CTRL);
    run_batch();
    check_registers("refused writes between word transfers");

    // Pushes and their wait states
    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    read(ADDR_IRQ_STATUS);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd2, hostile_data(ADDR_GAINS));
    word_write(ADDR_GAINS, 32'h0002_4680);
    read(ADDR_GAINS);
    read(ADDR_IRQ_STATUS);
    word_write(ADDR_DESC_PUSH, PUSH_LONG);
    narrow_write(SIZE_HALF, ADDR_DESC_PUSH, PUSH_SHORT);
    read(ADDR_CTRL);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    read(ADDR_IRQ_ENABLE);
    word_write(ADDR_DESC_PUSH, PUSH_ODD);
    narrow_write(SIZE_BYTE, ADDR_IRQ_ENABLE + 12'd1, hostile_data(ADDR_IRQ_ENABLE));
    read(ADDR_IRQ_ENABLE);
    run_batch();
    check_registers("refused writes after pushes");

    // The master withdraws the next transfer in the first ERROR cycle
    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    read(ADDR_IRQ_STATUS);
    narrow_write(SIZE_BYTE, ADDR_GAINS, hostile_data(ADDR_GAINS));
    withdrawn(HTRANS_NONSEQ, SIZE_WORD, ADDR_GAINS, 32'h0007_0000);
    read(ADDR_GAINS);
    narrow_write(SIZE_HALF, ADDR_IRQ_ENABLE + 12'd2, hostile_data(ADDR_IRQ_ENABLE));
    withdrawn(HTRANS_NONSEQ, SIZE_HALF, ADDR_DESC_PUSH, PUSH_SHORT);
    idle_transfer();
    narrow_write(SIZE_BYTE, ADDR_CTRL + 12'd3, hostile_data(ADDR_CTRL));
    withdrawn(HTRANS_IDLE, SIZE_BYTE, ADDR_GAINS, hostile_data(ADDR_GAINS));
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd1, hostile_data(ADDR_GAINS));
    read(ADDR_GAINS);
    narrow_write(SIZE_WORD, ADDR_IRQ_STATUS + 12'd1, hostile_data(ADDR_IRQ_STATUS));
    withdrawn(HTRANS_NONSEQ, SIZE_WORD, ADDR_DESC_PUSH, PUSH_SHORT);
    idle_transfer();
    idle_transfer();
    read(ADDR_IRQ_STATUS);
    run_batch();
    check_registers("withdrawn transfers");

    // Transfers that are not taken, then SEQ and a burst type on a refused write
    begin_batch();
    idle_transfer(HTRANS_IDLE, 1'b1, SIZE_BYTE, ADDR_GAINS + 12'd1);
    idle_transfer(HTRANS_BUSY, 1'b1, SIZE_HALF, ADDR_IRQ_STATUS + 12'd2);
    idle_transfer(HTRANS_NONSEQ, 1'b0, SIZE_BYTE, ADDR_DESC_PUSH);
    idle_transfer(HTRANS_BUSY, 1'b1, SIZE_BYTE, ADDR_DESC_PUSH + 12'd1);
    read(ADDR_GAINS);
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd3, hostile_data(ADDR_GAINS), HTRANS_SEQ, 3'b011);
    word_write(ADDR_GAINS, 32'h0005_5555, 3'b001);
    read(ADDR_GAINS);

    // Refused writes held on the bus while another slave inserts wait states
    foreign_transfer(2);
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd2, hostile_data(ADDR_GAINS));
    foreign_transfer(1);
    read(ADDR_GAINS);
    foreign_transfer(3);
    narrow_write(SIZE_HALF, ADDR_DESC_PUSH, PUSH_SHORT);
    foreign_transfer(1);
    word_write(ADDR_IRQ_ENABLE, 32'hB);
    read(ADDR_IRQ_ENABLE);
    read(ADDR_GAINS);
    read(ADDR_CTRL);
    read(ADDR_IRQ_STATUS);
    run_batch();
    check_registers("IDLE, BUSY, unselected transfers and wait states of another slave");
    note($sformatf("back to back: word transfers, push wait states and withdrawn transfers, %0d errors",
                   error_count - errors_before));
  endtask

  // Narrow and unaligned reads return the whole word
  task automatic test_narrow_reads();
    int errors_before = error_count;
    for (int i = 0; i < REGISTER_COUNT + UNMAPPED_COUNT; i++) begin
      logic [11:0] base = (i < REGISTER_COUNT) ? 12'(4 * i) : UNMAPPED[i - REGISTER_COUNT];
      begin_batch();
      for (int shape = 0; shape < SHAPE_COUNT; shape++)
        read(base | 12'(shape_offset[shape]), shape_size[shape]);
      run_batch();
    end
    check_registers("narrow reads");
    note($sformatf("narrow reads: %0d shapes at %0d addresses, %0d errors", SHAPE_COUNT,
                   REGISTER_COUNT + UNMAPPED_COUNT, error_count - errors_before));
  endtask

  // A descriptor queue of 8, counting a push in its data phase as queued
  task automatic test_full_queue();
    int errors_before = error_count;

    // Empty the queue with a core reset, then fill it to 7 with word pushes
    assert_core_reset();
    model_core_reset = 1'b1;
    model_queue = 0;
    wait_status(32'h1, 32'h1, "in core reset");
    release_core_reset();
    model_core_reset = 1'b0;
    wait_status(32'h0000_1F7F, 32'h2, "open and empty after the core reset");
    while (model_queue < 7) begin
      begin_batch();
      word_write(ADDR_DESC_PUSH, PUSH_SHORT);
      run_batch();
      idle(2);
    end
    check_registers("a queue of 7");

    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    narrow_write(SIZE_BYTE, ADDR_DESC_PUSH, PUSH_SHORT);
    idle_transfer();
    idle_transfer();
    read(ADDR_IRQ_STATUS);
    read(ADDR_STATUS);
    run_batch();
    check_registers("a refused push into a queue of 7");

    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    read(ADDR_IRQ_STATUS);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    narrow_write(SIZE_HALF, ADDR_DESC_PUSH + 12'd2, PUSH_SHORT);
    read(ADDR_STATUS);
    run_batch();
    check_registers("a push and a refused push into a queue of 7");

    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    read(ADDR_IRQ_STATUS);
    narrow_write(SIZE_BYTE, ADDR_DESC_PUSH + 12'd1, PUSH_SHORT);
    narrow_write(SIZE_HALF, ADDR_DESC_PUSH, PUSH_SHORT);
    idle_transfer();
    idle_transfer();
    read(ADDR_IRQ_STATUS);
    read(ADDR_STATUS);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    run_batch();
    check_registers("refused pushes into a full queue");
    note($sformatf("full queue: narrow pushes refused at 7 and 8, PUSH_ERROR set, %0d errors",
                   error_count - errors_before));
  endtask

  task automatic test_core_reset();
    int errors_before = error_count;

    // Assert rst_core_n in the middle of refused writes
    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    for (int i = 0; i < 8; i++) begin
      narrow_write(SIZE_BYTE, ADDR_GAINS + 12'(i % 4), hostile_data(ADDR_GAINS));
      narrow_write(SIZE_HALF, ADDR_DESC_PUSH + 12'(2 * (i % 2)), PUSH_SHORT);
    end
    reset_moved = 1'b0;
    fork
      begin
        idle(9);
        assert_core_reset();
        reset_moved = 1'b1;
      end
    join_none
    run_batch();
    wait (reset_moved);
    model_core_reset = 1'b1;
    model_queue = 0;
    wait_status(32'h1, 32'h1, "in core reset");
    check_registers("rst_core_n asserted");

    begin_batch();
    word_write(ADDR_IRQ_STATUS, IRQ_PUSH_ERROR);
    read(ADDR_IRQ_STATUS);
    narrow_write(SIZE_BYTE, ADDR_GAINS + 12'd1, hostile_data(ADDR_GAINS));
    narrow_write(SIZE_HALF, ADDR_IRQ_ENABLE + 12'd2, hostile_data(ADDR_IRQ_ENABLE));
    narrow_write(SIZE_WORD, ADDR_IRQ_STATUS + 12'd3, hostile_data(ADDR_IRQ_STATUS));
    narrow_write(SIZE_BYTE, ADDR_CTRL, hostile_data(ADDR_CTRL));
    narrow_write(SIZE_HALF, ADDR_BIST_CTRL, hostile_data(ADDR_BIST_CTRL));
    narrow_write(3'd3, ADDR_ID, hostile_data(ADDR_ID));
    narrow_write(SIZE_BYTE, UNMAPPED[0] + 12'd2, '1);
    idle_transfer();
    idle_transfer();
    read(ADDR_IRQ_STATUS);
    narrow_write(SIZE_BYTE, ADDR_DESC_PUSH, PUSH_SHORT);
    idle_transfer();
    idle_transfer();
    read(ADDR_IRQ_STATUS);
    word_write(ADDR_GAINS, 32'h0006_1234);
    read(ADDR_GAINS);
    run_batch();
    check_registers("refused writes in core reset");

    // Release rst_core_n in the middle of refused writes
    begin_batch();
    for (int i = 0; i < 8; i++) begin
      narrow_write(SIZE_BYTE, ADDR_CTRL + 12'(i % 4), hostile_data(ADDR_CTRL));
      narrow_write(SIZE_BYTE, ADDR_DESC_PUSH + 12'(i % 4), PUSH_SHORT);
    end
    reset_moved = 1'b0;
    fork
      begin
        idle(5);
        release_core_reset();
        reset_moved = 1'b1;
      end
    join_none
    run_batch();
    wait (reset_moved);
    model_core_reset = 1'b0;
    wait_status(32'h0000_1F7F, 32'h2, "open after the core reset");
    begin_batch();
    narrow_write(SIZE_HALF, ADDR_DESC_PUSH + 12'd2, PUSH_SHORT);
    word_write(ADDR_DESC_PUSH, PUSH_SHORT);
    narrow_write(SIZE_BYTE, ADDR_GAINS, hostile_data(ADDR_GAINS));
    read(ADDR_GAINS);
    run_batch();
    check_registers("the core reset");
    note($sformatf("core reset: refused writes, a refused push sets PUSH_ERROR, %0d errors",
                   error_count - errors_before));
  endtask

  // Main
  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    fork
      begin
        #(WATCHDOG_US * 1000.0);
        $display("ERROR %0.3f us: watchdog", now_us());
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    make_shapes();
    test_reset();
    test_word_writes();
    test_every_register();
    test_back_to_back();
    test_narrow_reads();
    test_core_reset();
    test_full_queue();

    if (error_count != 0) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d mismatches", error_count);
      $finish;
    end
    note($sformatf("done after %0d hclk cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
