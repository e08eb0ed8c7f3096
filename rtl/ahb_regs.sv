// AHB-Lite registers

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hsel,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Descriptor queue
  output logic        push,
  output logic [29:0] push_data,
  input  logic [3:0]  queue_count,

  // Core domain, through the crossings
  input  logic        rst_core_n_hclk,
  input  logic [3:0]  channel_busy,
  input  logic        intake_open,
  input  logic        bist_busy,
  output logic        intake_enable,
  output logic        bist_start,
  input  logic [2:0]  burst_left_events,
  input  logic [2:0]  burst_abort_events,
  input  logic        bist_done_event,
  input  logic [17:0] bist_result
);

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL        = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_GAINS       = 10'h003;
  localparam logic [9:0] ADDRESS_DESC_PUSH   = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_STATUS  = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE  = 10'h006;
  localparam logic [9:0] ADDRESS_BURST_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_ABORT_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_CTRL   = 10'h009;
  localparam logic [9:0] ADDRESS_BIST_STATUS = 10'h00A;
  localparam logic [9:0] ADDRESS_BIST_FAIL   = 10'h00B;

  localparam logic [31:0] ID_VALUE    = 32'h42444D31;
  localparam logic [18:0] GAINS_RESET = 19'h65093;

  // Response and data-phase state
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic        push_wait_q;
  logic        error_first_q;
  logic        write_ctrl_q;
  logic        write_gains_q;
  logic        write_irq_status_q;
  logic        write_irq_enable_q;
  logic        write_bist_ctrl_q;

  // Registers
  logic        ctrl_q;
  logic [18:0] gains_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [15:0] burst_count_q;
  logic [15:0] abort_count_q;
  logic        bist_busy_q;
  logic        bist_done_q;
  logic [17:0] bist_fail_q;

  // Address phase
  logic       core_in_reset;
  logic       queue_full;
  logic [9:0] address;
  logic       address_phase;
  logic       read_access;
  logic       write_access;
  logic       word_write;
  logic       error_now;

  assign core_in_reset = !rst_core_n_hclk;
  assign queue_full = queue_count[3];
  assign address = ahb_haddr[11:2];
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && !push_wait_q && !error_first_q;
  assign read_access = address_phase && !ahb_hwrite;
  assign write_access = address_phase && ahb_hwrite;

  // Refuse narrow and unaligned writes, because their unused byte lanes carry no defined data
  assign word_write = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  always_comb begin
    error_now = 1'b0;
    if (write_access) begin
      if (!word_write) begin
        error_now = 1'b1;
      end else if (address == ADDRESS_DESC_PUSH) begin
        error_now = core_in_reset || queue_full;
      end else if ((address == ADDRESS_CTRL) || (address == ADDRESS_BIST_CTRL)) begin
        error_now = core_in_reset;
      end
    end
  end

  // Push decision in the wait cycle, where LENGTH is on ahb_hwdata
  logic [9:0] length;
  logic       length_ok;
  logic       push_error;

  assign length = ahb_hwdata[9:0];
  assign length_ok = !length[0] && (length >= 10'd64) && (length <= 10'd512);
  assign push = push_wait_q && length_ok && !core_in_reset && !queue_full;
  assign push_data = {gains_q, ahb_hwdata[16], length};
  assign push_error = (push_wait_q && !push) || (error_now && (address == ADDRESS_DESC_PUSH));

  // Register values after this edge
  logic        ctrl_next;
  logic [18:0] gains_next;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;
  logic [15:0] burst_count_next;
  logic [15:0] abort_count_next;
  logic        start;
  logic        done_accept;
  logic        bist_busy_next;
  logic        bist_done_next;
  logic [17:0] bist_fail_next;

  assign start = write_bist_ctrl_q && ahb_hwdata[0] && !bist_busy_q;
  assign done_accept = bist_done_event && bist_busy_q && !core_in_reset;

  assign ctrl_next = write_ctrl_q ? ahb_hwdata[0] : ctrl_q;
  assign gains_next = write_gains_q ? ahb_hwdata[18:0] : gains_q;
  assign irq_enable_next = write_irq_enable_q ? ahb_hwdata[3:0] : irq_enable_q;
  assign irq_events = {push_error, done_accept, burst_abort_events != 3'd0, burst_left_events != 3'd0};
  assign irq_clear = write_irq_status_q ? ahb_hwdata[3:0] : 4'b0000;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_events;
  assign burst_count_next = burst_count_q + {13'd0, burst_left_events};
  assign abort_count_next = abort_count_q + {13'd0, burst_abort_events};

  // An abandoned BIST run never reports, so BUSY falls with the core reset
  // A done event is not taken once the core reset is seen, even where it
  // crossed before the reset.
  always_comb begin
    bist_busy_next = bist_busy_q;
    bist_done_next = bist_done_q;
    bist_fail_next = bist_fail_q;
    if (start) begin
      bist_busy_next = 1'b1;
      bist_done_next = 1'b0;
      bist_fail_next = '0;
    end else if (done_accept) begin
      bist_busy_next = 1'b0;
      bist_done_next = 1'b1;
      bist_fail_next = bist_result;
    end
    if (core_in_reset) begin
      bist_busy_next = 1'b0;
    end
  end

  // Read data, from the values after this edge
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {19'd0, queue_full, queue_count, 1'b0, bist_busy, channel_busy, intake_open, core_in_reset};

  always_comb begin
    case (address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_CTRL:        read_value = {31'd0, ctrl_next};
      ADDRESS_STATUS:      read_value = status_value;
      ADDRESS_GAINS:       read_value = {13'd0, gains_next};
      ADDRESS_IRQ_STATUS:  read_value = {28'd0, irq_status_next};
      ADDRESS_IRQ_ENABLE:  read_value = {28'd0, irq_enable_next};
      ADDRESS_BURST_COUNT: read_value = {16'd0, burst_count_q};
      ADDRESS_ABORT_COUNT: read_value = {16'd0, abort_count_q};
      ADDRESS_BIST_STATUS: read_value = {29'd0, bist_fail_next != 18'd0, bist_done_next, bist_busy_next};
      ADDRESS_BIST_FAIL:   read_value = {14'd0, bist_fail_next};
      default:             read_value = 32'd0;
    endcase
  end

  // Response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      push_wait_q <= 1'b0;
      error_first_q <= 1'b0;
      write_ctrl_q <= 1'b0;
      write_gains_q <= 1'b0;
      write_irq_status_q <= 1'b0;
      write_irq_enable_q <= 1'b0;
      write_bist_ctrl_q <= 1'b0;
    end else begin
      write_ctrl_q <= write_access && !error_now && (address == ADDRESS_CTRL);
      write_gains_q <= write_access && !error_now && (address == ADDRESS_GAINS);
      write_irq_status_q <= write_access && !error_now && (address == ADDRESS_IRQ_STATUS);
      write_irq_enable_q <= write_access && !error_now && (address == ADDRESS_IRQ_ENABLE);
      write_bist_ctrl_q <= write_access && !error_now && (address == ADDRESS_BIST_CTRL);
      push_wait_q <= write_access && !error_now && (address == ADDRESS_DESC_PUSH);
      if (push_wait_q) begin
        hreadyout_q <= push;
        hresp_q <= !push;
        error_first_q <= !push;
      end else if (error_first_q) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b1;
        error_first_q <= 1'b0;
      end else if (error_now) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
        error_first_q <= 1'b1;
      end else if (write_access && (address == ADDRESS_DESC_PUSH)) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b0;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end
  end

  // Read data register
  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk       (hclk),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_q <= 1'b1;
      gains_q <= GAINS_RESET;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      burst_count_q <= '0;
      abort_count_q <= '0;
      bist_busy_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
      irq_q <= 1'b0;
    end else begin
      ctrl_q <= ctrl_next;
      gains_q <= gains_next;
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
      burst_count_q <= burst_count_next;
      abort_count_q <= abort_count_next;
      bist_busy_q <= bist_busy_next;
      bist_done_q <= bist_done_next;
      bist_fail_q <= bist_fail_next;
      irq_q <= (irq_status_q & irq_enable_q) != 4'b0000;
    end
  end

  assign ahb_irq = irq_q;
  assign intake_enable = ctrl_q;
  assign bist_start = start;

endmodule
