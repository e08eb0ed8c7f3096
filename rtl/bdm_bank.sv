// Burst demodulator bank

module bdm_bank (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Samples, west
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        smp_last,
  output logic        smp_ready,

  // LLRs, east
  output logic        llr_valid,
  output logic [31:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,

  // AHB-Lite, south
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hsel,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Resets and crossings
  logic       west_port_rst_n;
  logic       east_port_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       partition_rst_n;
  logic       hresetn_core;
  logic       rst_core_n_hclk;
  logic       intake_enable_hclk;
  logic       bist_start_hclk;
  logic       intake_enable;
  logic       bist_start;
  logic       burst_left;
  logic       burst_abort;
  logic       bist_done;
  logic [2:0] burst_left_events;
  logic [2:0] burst_abort_events;
  logic       bist_done_event;
  logic [3:0] channel_idle;
  logic       intake_open;
  logic       bist_busy;
  logic [3:0] channel_busy_hclk;
  logic       intake_open_hclk;
  logic       bist_busy_hclk;

  cdc u_cdc (
    .clk_core           (clk_core),
    .hclk               (hclk),
    .rst_core_n         (rst_core_n),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .west_port_rst_n    (west_port_rst_n),
    .east_port_rst_n    (east_port_rst_n),
    .west_rst_n         (west_rst_n),
    .east_rst_n         (east_rst_n),
    .partition_rst_n    (partition_rst_n),
    .hresetn_core       (hresetn_core),
    .rst_core_n_hclk    (rst_core_n_hclk),
    .intake_enable_hclk (intake_enable_hclk),
    .bist_start_hclk    (bist_start_hclk),
    .intake_enable      (intake_enable),
    .bist_start         (bist_start),
    .burst_left         (burst_left),
    .burst_abort        (burst_abort),
    .bist_done          (bist_done),
    .burst_left_events  (burst_left_events),
    .burst_abort_events (burst_abort_events),
    .bist_done_event    (bist_done_event),
    .channel_idle       (channel_idle),
    .intake_open        (intake_open),
    .bist_busy          (bist_busy),
    .channel_busy_hclk  (channel_busy_hclk),
    .intake_open_hclk   (intake_open_hclk),
    .bist_busy_hclk     (bist_busy_hclk)
  );

  // Registers
  logic        push;
  logic [29:0] push_data;
  logic [3:0]  push_count;
  logic [17:0] bist_result;

  ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hsel           (ahb_hsel),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .push               (push),
    .push_data          (push_data),
    .queue_count        (push_count),
    .rst_core_n_hclk    (rst_core_n_hclk),
    .channel_busy       (channel_busy_hclk),
    .intake_open        (intake_open_hclk),
    .bist_busy          (bist_busy_hclk),
    .intake_enable      (intake_enable_hclk),
    .bist_start         (bist_start_hclk),
    .burst_left_events  (burst_left_events),
    .burst_abort_events (burst_abort_events),
    .bist_done_event    (bist_done_event),
    .bist_result        (bist_result)
  );

  // Descriptor queue
  logic        desc_pop;
  logic        desc_hresetn;
  logic [29:0] desc_head;
  logic [3:0]  desc_count;

  descriptor_queue u_descriptor_queue (
    .scan_en         (scan_en),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_core_n_hclk (rst_core_n_hclk),
    .push            (push),
    .push_data       (push_data),
    .push_count      (push_count),
    .clk_core        (clk_core),
    .core_rst_n      (east_rst_n),
    .hresetn_core    (hresetn_core),
    .pop_hresetn     (desc_hresetn),
    .pop             (desc_pop),
    .head            (desc_head),
    .pop_count       (desc_count)
  );

  // Steering
  logic             steering_idle;
  logic             order_room;
  logic             order_push;
  logic [1:0]       order_channel;
  logic [3:0]       ch_desc_valid;
  logic [29:0]      ch_desc_data;
  logic [3:0]       ch_desc_ready;
  logic [3:0]       ch_smp_valid;
  logic [3:0][47:0] ch_smp_data;
  logic [3:0]       ch_smp_last;
  logic [3:0]       ch_smp_ready;

  burst_steering u_burst_steering (
    .clk           (clk_core),
    .rst_n         (west_rst_n),
    .port_rst_n    (west_port_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .smp_ready     (smp_ready),
    .hresetn_core  (hresetn_core),
    .desc_count    (desc_count),
    .desc_head     (desc_head),
    .desc_pop      (desc_pop),
    .desc_hresetn  (desc_hresetn),
    .intake_enable (intake_enable),
    .bist_busy     (bist_busy),
    .intake_open   (intake_open),
    .idle          (steering_idle),
    .order_room    (order_room),
    .order_push    (order_push),
    .order_channel (order_channel),
    .ch_desc_valid (ch_desc_valid),
    .ch_desc_data  (ch_desc_data),
    .ch_desc_ready (ch_desc_ready),
    .ch_smp_valid  (ch_smp_valid),
    .ch_smp_data   (ch_smp_data),
    .ch_smp_last   (ch_smp_last),
    .ch_smp_ready  (ch_smp_ready)
  );

  // Merge
  logic [3:0]       ch_llr_valid;
  logic [3:0][31:0] ch_llr_data;
  logic [3:0]       ch_llr_last;
  logic [3:0]       ch_llr_abort;
  logic [3:0]       ch_llr_ready;
  logic             merge_idle;
  logic             write_valid;
  logic [31:0]      write_data;
  logic             write_ready;
  logic             queue_room;

  llr_merge u_llr_merge (
    .clk           (clk_core),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .order_push    (order_push),
    .order_channel (order_channel),
    .order_room    (order_room),
    .ch_llr_valid  (ch_llr_valid),
    .ch_llr_data   (ch_llr_data),
    .ch_llr_last   (ch_llr_last),
    .ch_llr_abort  (ch_llr_abort),
    .ch_llr_ready  (ch_llr_ready),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .queue_room    (queue_room),
    .burst_abort   (burst_abort),
    .idle          (merge_idle)
  );

  // LLR queue
  logic        queue_idle;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [31:0] queue_word0;
  logic [31:0] queue_word1;

  llr_queue u_llr_queue (
    .clk          (clk_core),
    .rst_n        (east_rst_n),
    .port_rst_n   (east_port_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .room         (queue_room),
    .idle         (queue_idle),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .burst_left   (burst_left),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_capture (bist_check),
    .bist_word0   (queue_word0),
    .bist_word1   (queue_word1)
  );

  // Memory BIST
  logic [3:0]      ch_sts_idle;
  logic [3:0][3:0] ch_bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk           (clk_core),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .steering_idle (steering_idle),
    .merge_idle    (merge_idle),
    .queue_idle    (queue_idle),
    .ch_sts_idle   (ch_sts_idle),
    .channel_idle  (channel_idle),
    .busy          (bist_busy),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .ch_bist_fail  (ch_bist_fail),
    .queue_word0   (queue_word0),
    .queue_word1   (queue_word1),
    .done          (bist_done),
    .result        (bist_result)
  );

  // Channels
  bdm_channel u_ch0 (
    .clk_core    (clk_core),
    .rst_core_n  (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .desc_valid  (ch_desc_valid[0]),
    .desc_ready  (ch_desc_ready[0]),
    .desc_data   (ch_desc_data),
    .smp_valid   (ch_smp_valid[0]),
    .smp_ready   (ch_smp_ready[0]),
    .smp_data    (ch_smp_data[0]),
    .smp_last    (ch_smp_last[0]),
    .llr_valid   (ch_llr_valid[0]),
    .llr_ready   (ch_llr_ready[0]),
    .llr_data    (ch_llr_data[0]),
    .llr_last    (ch_llr_last[0]),
    .llr_abort   (ch_llr_abort[0]),
    .sts_idle    (ch_sts_idle[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (ch_bist_fail[0])
  );

  bdm_channel u_ch1 (
    .clk_core    (clk_core),
    .rst_core_n  (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .desc_valid  (ch_desc_valid[1]),
    .desc_ready  (ch_desc_ready[1]),
    .desc_data   (ch_desc_data),
    .smp_valid   (ch_smp_valid[1]),
    .smp_ready   (ch_smp_ready[1]),
    .smp_data    (ch_smp_data[1]),
    .smp_last    (ch_smp_last[1]),
    .llr_valid   (ch_llr_valid[1]),
    .llr_ready   (ch_llr_ready[1]),
    .llr_data    (ch_llr_data[1]),
    .llr_last    (ch_llr_last[1]),
    .llr_abort   (ch_llr_abort[1]),
    .sts_idle    (ch_sts_idle[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (ch_bist_fail[1])
  );

  bdm_channel u_ch2 (
    .clk_core    (clk_core),
    .rst_core_n  (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .desc_valid  (ch_desc_valid[2]),
    .desc_ready  (ch_desc_ready[2]),
    .desc_data   (ch_desc_data),
    .smp_valid   (ch_smp_valid[2]),
    .smp_ready   (ch_smp_ready[2]),
    .smp_data    (ch_smp_data[2]),
    .smp_last    (ch_smp_last[2]),
    .llr_valid   (ch_llr_valid[2]),
    .llr_ready   (ch_llr_ready[2]),
    .llr_data    (ch_llr_data[2]),
    .llr_last    (ch_llr_last[2]),
    .llr_abort   (ch_llr_abort[2]),
    .sts_idle    (ch_sts_idle[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (ch_bist_fail[2])
  );

  bdm_channel u_ch3 (
    .clk_core    (clk_core),
    .rst_core_n  (partition_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .desc_valid  (ch_desc_valid[3]),
    .desc_ready  (ch_desc_ready[3]),
    .desc_data   (ch_desc_data),
    .smp_valid   (ch_smp_valid[3]),
    .smp_ready   (ch_smp_ready[3]),
    .smp_data    (ch_smp_data[3]),
    .smp_last    (ch_smp_last[3]),
    .llr_valid   (ch_llr_valid[3]),
    .llr_ready   (ch_llr_ready[3]),
    .llr_data    (ch_llr_data[3]),
    .llr_last    (ch_llr_last[3]),
    .llr_abort   (ch_llr_abort[3]),
    .sts_idle    (ch_sts_idle[3]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (ch_bist_fail[3])
  );

  // The top's own chains are stitched in layout
  assign scan_out[10:8] = 3'b000;

endmodule
