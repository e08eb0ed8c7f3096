// AHB-Lite bus master
`timescale 1ns/1ps

module ahb_lite_master (
    input  logic        hclk,
    output logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic [31:0] hrdata,
    input  logic        hresp,
    input  logic        irq
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int MAX_OPS = 64;

  // Transfer list of the current batch
  logic        op_sel [MAX_OPS];
  logic [1:0]  op_trans [MAX_OPS];
  logic        op_write [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic        op_error [MAX_OPS];
  int          op_cycles [MAX_OPS];
  int op_count = 0;
  int op_next = 0;
  int op_done = 0;
  int push_ok_count = 0;

  // Bus state seen at the last falling edge
  int  address_slot = -1;
  int  data_slot = -1;
  bit  ready_seen = 1'b1;
  bit  error_seen = 1'b0;
  bit  first_error_seen = 1'b0;
  int  data_cycles = 0;
  logic [31:0] rdata_seen = '0;

  bit  reset_request = 1'b1;
  bit  check_reset_outputs = 1'b0;
  int  reset_cycles = 0;
  longint cycle = 0;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    hready = 1'b1;
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f us: ahb: %s", $realtime / 1000.0, message);
    $display("BENCH FAIL");
    $fatal(1, "ahb: %s", message);
  endtask

  // Drive on the falling edge and sample 1 ns later, which leaves room for a
  // response that depends on the data phase's hwdata.
  always @(negedge hclk) begin
    cycle++;
    hresetn = !reset_request;

    if (!hresetn) begin
      reset_cycles++;
      address_slot = -1;
      data_slot = -1;
      ready_seen = 1'b1;
      first_error_seen = 1'b0;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hready = 1'b1;
    end else begin
      reset_cycles = 0;

      // Retire the edge that just passed
      if (ready_seen) begin
        if (data_slot >= 0) begin
          op_error[data_slot] = error_seen;
          op_rdata[data_slot] = rdata_seen;
          op_cycles[data_slot] = data_cycles;
          if (is_push(data_slot) && !error_seen)
            push_ok_count++;
          op_done++;
        end
        data_slot = -1;
        data_cycles = 0;
        if (address_slot >= 0) begin
          if (op_sel[address_slot] && op_trans[address_slot][1]) begin
            data_slot = address_slot;
          end else begin
            op_error[address_slot] = 1'b0;
            op_rdata[address_slot] = '0;
            op_cycles[address_slot] = 0;
            op_done++;
          end
        end
        address_slot = -1;
        if (op_next < op_count) begin
          address_slot = op_next;
          op_next++;
        end
      end

      // Address phase
      if (address_slot >= 0) begin
        hsel = op_sel[address_slot];
        haddr = op_addr[address_slot];
        htrans = op_trans[address_slot];
        hwrite = op_write[address_slot];
      end else begin
        // An idle bus still carries a write address to CTRL, which the slave must ignore.
        hsel = 1'b1;
        haddr = 12'h004;
        htrans = IDLE;
        hwrite = 1'b1;
      end

      // Data phase
      if (data_slot >= 0 && op_write[data_slot])
        hwdata = op_wdata[data_slot];
      else
        hwdata = 32'h5A5A_0000 | 32'(cycle[15:0]);
    end

    #1;

    if (!hresetn) begin
      // Judge the outputs from the second cycle, after the reset has reached them.
      if (check_reset_outputs && reset_cycles > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("during hresetn hreadyout=%b hresp=%b irq=%b, expected 1 0 0", hreadyout, hresp, irq));
    end else begin
      // Check the slave response. Only a push to DESC_PUSH may take a wait
      // state, and only in its first data-phase cycle.
      if (data_slot < 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("no transfer in data phase but hreadyout=%b hresp=%b", hreadyout, hresp));
      end else begin
        data_cycles++;
        if (first_error_seen) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1)
            fail($sformatf("second ERROR cycle has hreadyout=%b hresp=%b", hreadyout, hresp));
        end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
          fail("ERROR response without its first cycle");
        end else if (hreadyout === 1'b0 && hresp === 1'b0) begin
          if (!(is_push(data_slot) && data_cycles == 1))
            fail($sformatf("wait state in cycle %0d of a transfer to %03h", data_cycles, op_addr[data_slot]));
        end else if (hreadyout === 1'b1 && is_push(data_slot) && data_cycles == 1) begin
          fail("push to DESC_PUSH without its wait state");
        end else if (hreadyout !== 1'b1 && hresp !== 1'b1) begin
          fail($sformatf("hreadyout=%b hresp=%b", hreadyout, hresp));
        end
      end
      first_error_seen = (hreadyout === 1'b0 && hresp === 1'b1);

      ready_seen = (hreadyout === 1'b1);
      error_seen = (hresp === 1'b1);
      rdata_seen = hrdata;
      hready = ready_seen;
    end
  end

  function automatic bit is_push(input int op);
    return op_write[op] && op_addr[op] == 12'h010;
  endfunction

  // Batch interface
  task automatic run_batch();
    wait (op_done == op_count);
  endtask

  task automatic begin_batch();
    run_batch();
    op_count = 0;
    op_next = 0;
    op_done = 0;
  endtask

  function automatic int add(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [1:0] trans = NONSEQ, input bit sel = 1'b1);
    if (op_count >= MAX_OPS) begin
      $display("BENCH FAIL");
      $fatal(1, "ahb: batch too long");
    end
    op_sel[op_count] = sel;
    op_trans[op_count] = trans;
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_wdata[op_count] = data;
    op_rdata[op_count] = '0;
    op_error[op_count] = 1'b0;
    op_count++;
    return op_count - 1;
  endfunction

  function automatic int add_idle();
    return add(1'b0, 12'h000, 32'h0, IDLE);
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Reset control
  task automatic assert_reset();
    @(posedge hclk);
    reset_request = 1'b1;
    @(posedge hclk);
  endtask

  // Transfers added before the release start in the first cycle after it.
  task automatic release_reset();
    @(posedge hclk);
    reset_request = 1'b0;
  endtask

endmodule
