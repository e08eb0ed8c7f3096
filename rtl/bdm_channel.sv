// Demodulator channel partition

module bdm_channel #(
  parameter int INTERP_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [29:0] desc_data,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_last,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,
  output logic        llr_last,
  output logic        llr_abort,

  output logic        sts_idle,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // Take the reset pin as it is. The top drives it from the last stage of
  // its reset synchronizer, with the raw reset selected in test mode, and
  // the channel's registers time its release as a synchronous input.
  logic rst_n;

  assign rst_n = rst_core_n;

  // Tie off the scan outputs, which layout stitches
  assign scan_out = 2'b00;

  // Register the BIST pins
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic [1:0] bist_tail;
  logic       bist_active;

  // Clear the BIST port's enables at once on a reset
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Leave the rest of the BIST pipeline without reset. The SRAMs' BIST
  // select must fall at least a cycle after their BIST enables, so it takes
  // the reset from a register of its own.
  logic reset_seen_q;

  always_ff @(posedge clk_core) begin
    bist_en_q <= bist_en;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_check;
    bist_expect_q <= bist_expect;
    bist_clear_q <= bist_clear;
    bist_tail <= {bist_tail[0], bist_active};
    reset_seen_q <= rst_n;
  end

  // Keep the collar clock running two cycles after bist_en or bist_clear
  // falls at the pin registers. The collar registers the controls again and
  // delays check and clear by two cycles.
  assign bist_active = bist_en_q | bist_clear_q;

  // Take descriptors
  logic        desc_ready_q;
  logic        desc_in_valid;
  logic        desc_buffer_valid;
  logic        desc_buffer_ready;
  logic [29:0] desc_buffer_data;

  // Close the registered pin ready in the cycle after a descriptor arrives.
  // It then stands for a free channel, and the second buffer entry is never
  // filled.
  assign desc_in_valid = desc_valid & desc_ready_q;
  assign desc_ready = desc_ready_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= desc_buffer_ready & ~desc_buffer_valid & ~desc_in_valid;
    end
  end

  skid_buffer #(
    .WIDTH       (30),
    .GATE_OUTPUT (1'b1)
  ) u_desc_buffer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (desc_in_valid),
    .in_ready  (),
    .in_data   (desc_data),
    .out_valid (desc_buffer_valid),
    .out_ready (desc_buffer_ready),
    .out_data  (desc_buffer_data)
  );

  // Take sample words
  logic        word_valid;
  logic        word_ready;
  logic [47:0] word_data;
  logic        word_last;

  skid_buffer #(
    .WIDTH       (49),
    .GATE_OUTPUT (1'b1)
  ) u_smp_buffer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (smp_valid),
    .in_ready  (smp_ready),
    .in_data   ({smp_last, smp_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_last, word_data})
  );

  // Gate the unit clocks
  logic datapath_clk;
  logic estimator_clk;
  logic drain_clk;
  logic bist_clk;
  logic datapath_enable;
  logic estimator_enable;
  logic drain_enable;
  logic bist_enable;

  clock_gate u_gate_datapath (
    .clk       (clk_core),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  clock_gate u_gate_preamble_estimator (
    .clk       (clk_core),
    .enable    (estimator_enable),
    .scan_en   (scan_en),
    .gated_clk (estimator_clk)
  );

  clock_gate u_gate_llr_drain (
    .clk       (clk_core),
    .enable    (drain_enable),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  clock_gate u_gate_bist_collar (
    .clk       (clk_core),
    .enable    (bist_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  // Load bursts
  logic        loader_busy;
  logic        sequencer_busy;
  logic        sample0_write;
  logic        sample1_write;
  logic [7:0]  write_addr;
  logic [47:0] write_data;
  logic        est_start;
  logic        est_word_valid;
  logic [9:0]  est_word_c;
  logic [47:0] est_word_data;
  logic        words_done;
  logic [9:0]  length;
  logic        modulation;
  logic [18:0] gains;
  logic        abort_pending;
  logic        abort_sent;

  burst_loader u_burst_loader (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .channel_busy   (sequencer_busy),
    .busy           (loader_busy),
    .desc_valid     (desc_buffer_valid),
    .desc_ready     (desc_buffer_ready),
    .desc_data      (desc_buffer_data),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last),
    .sample0_write  (sample0_write),
    .sample1_write  (sample1_write),
    .sample_addr    (write_addr),
    .sample_data    (write_data),
    .est_start      (est_start),
    .est_word_valid (est_word_valid),
    .est_word_c     (est_word_c),
    .est_word_data  (est_word_data),
    .words_done     (words_done),
    .length         (length),
    .modulation     (modulation),
    .gains          (gains),
    .abort_pending  (abort_pending),
    .abort_sent     (abort_sent)
  );

  // Estimate on the preamble
  logic        est_valid;
  logic [8:0]  tau0;
  logic [19:0] theta0;
  logic [19:0] f0;
  logic        waiting_estimate;

  assign estimator_enable = loader_busy | (waiting_estimate & ~est_valid);

  preamble_estimator u_preamble_estimator (
    .clk        (estimator_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (est_start),
    .word_valid (est_word_valid),
    .word_c     (est_word_c),
    .word_data  (est_word_data),
    .words_done (words_done),
    .est_valid  (est_valid),
    .tau0       (tau0),
    .theta0     (theta0),
    .f0         (f0)
  );

  // Sequence the passes
  logic        drain_busy;
  logic        drain_start;
  logic        sample0_read;
  logic        sample1_read;
  logic [7:0]  read_addr;
  logic [47:0] sample0_word;
  logic [47:0] sample1_word;
  logic        pass_start;
  logic        pass;
  logic        win_valid;
  logic        win_dir;
  logic [47:0] win_data;
  logic        sym_valid;
  logic        sym_dir;
  logic [9:0]  sym_c;
  logic        soft_rd_valid;
  logic        soft_rd_dir;
  logic [9:0]  soft_rd_c;
  logic [15:0] soft_rd_data;
  logic        res_valid;
  logic        res_dir;
  logic [9:0]  res_c;
  logic [15:0] res_data;
  logic        pass_soft0_write;
  logic        pass_soft0_read;
  logic [7:0]  pass_soft0_addr;
  logic        pass_soft1_write;
  logic        pass_soft1_read;
  logic [7:0]  pass_soft1_addr;
  logic [15:0] soft_din;
  logic [15:0] soft0_word;
  logic [15:0] soft1_word;

  pass_sequencer #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_pass_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .words_done       (words_done),
    .est_valid        (est_valid),
    .drain_busy       (drain_busy),
    .length           (length),
    .busy             (sequencer_busy),
    .waiting_estimate (waiting_estimate),
    .datapath_enable  (datapath_enable),
    .drain_start      (drain_start),
    .sample0_read     (sample0_read),
    .sample1_read     (sample1_read),
    .sample_addr      (read_addr),
    .sample0_word     (sample0_word),
    .sample1_word     (sample1_word),
    .pass_start       (pass_start),
    .pass             (pass),
    .win_valid        (win_valid),
    .win_dir          (win_dir),
    .win_data         (win_data),
    .sym_valid        (sym_valid),
    .sym_dir          (sym_dir),
    .sym_c            (sym_c),
    .soft_rd_valid    (soft_rd_valid),
    .soft_rd_dir      (soft_rd_dir),
    .soft_rd_c        (soft_rd_c),
    .soft_rd_data     (soft_rd_data),
    .res_valid        (res_valid),
    .res_dir          (res_dir),
    .res_c            (res_c),
    .res_data         (res_data),
    .soft0_write      (pass_soft0_write),
    .soft0_read       (pass_soft0_read),
    .soft0_addr       (pass_soft0_addr),
    .soft1_write      (pass_soft1_write),
    .soft1_read       (pass_soft1_read),
    .soft1_addr       (pass_soft1_addr),
    .soft_din         (soft_din),
    .soft0_word       (soft0_word),
    .soft1_word       (soft1_word)
  );

  // Demodulate
  demod_datapath #(
    .INTERP_TAPS (INTERP_TAPS)
  ) u_datapath (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass          (pass),
    .mod           (modulation),
    .ckp           (gains[3:0]),
    .cki           (gains[7:4]),
    .tkp           (gains[11:8]),
    .tki           (gains[15:12]),
    .llr_shift     (gains[18:16]),
    .theta0        (theta0),
    .f0            (f0),
    .tau0          (tau0),
    .win_valid     (win_valid),
    .win_dir       (win_dir),
    .win_data      (win_data),
    .sym_valid     (sym_valid),
    .sym_dir       (sym_dir),
    .sym_c         (sym_c),
    .soft_rd_valid (soft_rd_valid),
    .soft_rd_dir   (soft_rd_dir),
    .soft_rd_c     (soft_rd_c),
    .soft_rd_data  (soft_rd_data),
    .res_valid     (res_valid),
    .res_dir       (res_dir),
    .res_c         (res_c),
    .res_data      (res_data)
  );

  // Drain the LLRs
  logic        drain_soft0_read;
  logic        drain_soft1_read;
  logic [7:0]  drain_addr;
  logic        drain_out_valid;
  logic        drain_out_ready;
  logic [33:0] drain_out_data;

  assign drain_enable = drain_start | abort_pending | drain_busy;

  llr_drain u_llr_drain (
    .clk           (drain_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (drain_start),
    .length        (length),
    .abort_pending (abort_pending),
    .abort_sent    (abort_sent),
    .busy          (drain_busy),
    .soft0_read    (drain_soft0_read),
    .soft1_read    (drain_soft1_read),
    .soft_addr     (drain_addr),
    .soft0_word    (soft0_word),
    .soft1_word    (soft1_word),
    .out_valid     (drain_out_valid),
    .out_ready     (drain_out_ready),
    .out_data      (drain_out_data)
  );

  skid_buffer #(
    .WIDTH       (34),
    .GATE_OUTPUT (1'b1)
  ) u_llr_buffer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (drain_out_valid),
    .in_ready  (drain_out_ready),
    .in_data   (drain_out_data),
    .out_valid (llr_valid),
    .out_ready (llr_ready),
    .out_data  ({llr_abort, llr_last, llr_data})
  );

  // Share the SRAM ports
  logic [47:0] sample0_dout;
  logic [47:0] sample1_dout;
  logic [15:0] soft0_dout;
  logic [15:0] soft1_dout;
  logic        soft0_men;
  logic        soft0_ren;
  logic [7:0]  soft0_addr;
  logic        soft1_men;
  logic        soft1_ren;
  logic [7:0]  soft1_addr;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic        sram_bist_data;

  assign soft0_men = pass_soft0_write | pass_soft0_read | drain_soft0_read;
  assign soft0_ren = pass_soft0_read | drain_soft0_read;
  assign soft0_addr = drain_busy ? drain_addr : pass_soft0_addr;
  assign soft1_men = pass_soft1_write | pass_soft1_read | drain_soft1_read;
  assign soft1_ren = pass_soft1_read | drain_soft1_read;
  assign soft1_addr = drain_busy ? drain_addr : pass_soft1_addr;

  sram_256x48 u_sample0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (sample0_write | sample0_read),
    .wen       (sample0_write),
    .ren       (sample0_read),
    .addr      (loader_busy ? write_addr : read_addr),
    .din       (write_data),
    .dout      (sample0_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  ({48{sram_bist_data}})
  );

  sram_256x48 u_sample1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (sample1_write | sample1_read),
    .wen       (sample1_write),
    .ren       (sample1_read),
    .addr      (loader_busy ? write_addr : read_addr),
    .din       (write_data),
    .dout      (sample1_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  ({48{sram_bist_data}})
  );

  sram_256x16 u_soft0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (soft0_men),
    .wen       (pass_soft0_write),
    .ren       (soft0_ren),
    .addr      (soft0_addr),
    .din       (soft_din),
    .dout      (soft0_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  ({16{sram_bist_data}})
  );

  sram_256x16 u_soft1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (soft1_men),
    .wen       (pass_soft1_write),
    .ren       (soft1_ren),
    .addr      (soft1_addr),
    .din       (soft_din),
    .dout      (soft1_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  ({16{sram_bist_data}})
  );

  // Capture the read words. The sample words are only read during a pass,
  // so their registers run on the datapath clock.
  always_ff @(posedge datapath_clk) begin
    sample0_word <= sample0_dout;
    sample1_word <= sample1_dout;
  end

  always_ff @(posedge clk_core) begin
    soft0_word <= soft0_dout;
    soft1_word <= soft1_dout;
  end

  // Select the SRAMs' BIST port on the free-running clock
  // A reset clears the select two cycles after the BIST enables, and it
  // stays clear for the whole reset, whatever the collar's gated clock does.
  always_ff @(posedge clk_core) begin
    sram_bist_en <= bist_en_q & reset_seen_q;
  end

  // Test the SRAMs
  logic [3:0] collar_fail;

  assign bist_enable = bist_active | (|bist_tail);

  bist_collar u_bist_collar (
    .clk            (bist_clk),
    .rst_n          (rst_n),
    .bist_men       (bist_men_q),
    .bist_wen       (bist_wen_q),
    .bist_ren       (bist_ren_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_check     (bist_check_q),
    .bist_expect    (bist_expect_q),
    .bist_clear     (bist_clear_q),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_data (sram_bist_data),
    .sample0_dout   (sample0_dout),
    .sample1_dout   (sample1_dout),
    .soft0_dout     (soft0_dout),
    .soft1_dout     (soft1_dout),
    .fail           (collar_fail)
  );

  // Register the status outputs
  logic sts_idle_q;
  logic [3:0] bist_fail_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_idle_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      sts_idle_q <= ~desc_buffer_valid & ~loader_busy & ~sequencer_busy & ~drain_start & ~drain_busy & ~abort_pending & ~llr_valid;
      bist_fail_q <= collar_fail;
    end
  end

  assign sts_idle = sts_idle_q;
  assign bist_fail = bist_fail_q;

  // Check one access per SRAM and cycle
  sample0_single : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(sample0_write && sample0_read));
  sample1_single : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(sample1_write && sample1_read));
  soft0_single : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(pass_soft0_write && pass_soft0_read) && !(drain_soft0_read && (pass_soft0_write || pass_soft0_read)));
  soft1_single : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(pass_soft1_write && pass_soft1_read) && !(drain_soft1_read && (pass_soft1_write || pass_soft1_read)));

  // Check that the functional ports idle while BIST owns the SRAMs
  functional_idle_in_bist : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(bist_en_q || sram_bist_en) || !(sample0_write || sample0_read || sample1_write || sample1_read || soft0_men || soft1_men));

endmodule
