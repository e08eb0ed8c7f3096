// LLR queue over two SRAMs

module llr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // From the merge
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_ready,
  output logic        room,
  output logic        idle,

  // LLR port
  output logic        llr_valid,
  output logic [31:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic        burst_left,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_capture,
  output logic [31:0] bist_word0,
  output logic [31:0] bist_word1
);

  // Word w is held in SRAM w[0] at address w[8:1]
  logic [9:0]  write_pointer_q;
  logic [9:0]  read_pointer_q;
  logic [9:0]  stored;
  logic        hold_valid_q;
  logic [31:0] hold_data_q;

  assign stored = write_pointer_q - read_pointer_q;

  // Read issue, limited by the output buffer
  logic       read_valid_q;
  logic       read_bank_q;
  logic       data_valid_q;
  logic       data_bank_q;
  logic [2:0] buffer_count_q;
  logic       buffer_pop;
  logic [2:0] reserved;
  logic       read_issue;
  logic       read_bank;

  assign reserved = {2'd0, read_valid_q} + {2'd0, data_valid_q} + buffer_count_q - {2'd0, buffer_pop};
  assign read_issue = (stored != 10'd0) && (reserved < 3'd4);
  assign read_bank = read_pointer_q[0];

  // Writes wait in the holding register while a read uses their SRAM
  logic hold_write;

  assign hold_write = hold_valid_q && !(read_issue && (read_bank == write_pointer_q[0]));
  assign write_ready = !hold_valid_q || hold_write;
  assign room = stored < 10'd500;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= (write_valid && write_ready) || (hold_valid_q && !hold_write);
      if (hold_write) begin
        write_pointer_q <= write_pointer_q + 10'd1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_ready) begin
      hold_data_q <= write_data;
    end
  end

  // SRAMs
  logic        read0;
  logic        read1;
  logic        write0;
  logic        write1;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign read0 = read_issue && !read_bank;
  assign read1 = read_issue && read_bank;
  assign write0 = hold_write && !write_pointer_q[0];
  assign write1 = hold_write && write_pointer_q[0];

  sram_256x32 u_sram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (read0 || write0),
    .wen       (write0),
    .ren       (read0),
    .addr      (read0 ? read_pointer_q[8:1] : write_pointer_q[8:1]),
    .din       (hold_data_q),
    .dout      (dout0),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_256x32 u_sram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (read1 || write1),
    .wen       (write1),
    .ren       (read1),
    .addr      (read1 ? read_pointer_q[8:1] : write_pointer_q[8:1]),
    .din       (hold_data_q),
    .dout      (dout1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  // Capture the read words, functional or BIST
  logic        capture_clk;
  logic [31:0] capture0_q;
  logic [31:0] capture1_q;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_valid_q || bist_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture0_q <= dout0;
    capture1_q <= dout1;
  end

  assign bist_word0 = capture0_q;
  assign bist_word1 = capture1_q;

  // Output buffer
  logic [3:0][31:0] buffer_q;
  logic [1:0]  buffer_write_q;
  logic [1:0]  buffer_read_q;
  logic        skid_in_ready;
  logic        skid_out_valid;
  logic [31:0] skid_out_data;

  assign buffer_pop = (buffer_count_q != 3'd0) && skid_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_bank_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_bank_q <= 1'b0;
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      read_valid_q <= read_issue;
      read_bank_q <= read_bank;
      data_valid_q <= read_valid_q;
      data_bank_q <= read_bank_q;
      buffer_count_q <= buffer_count_q + {2'd0, data_valid_q} - {2'd0, buffer_pop};
      if (data_valid_q) begin
        buffer_write_q <= buffer_write_q + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_q + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_buffer
    logic buffer_clk;

    clock_gate u_gate_buffer (
      .clk       (clk),
      .enable    (data_valid_q && (buffer_write_q == entry)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q[entry] <= data_bank_q ? capture1_q : capture0_q;
    end
  end

  // The port skid buffer clears at once on a core reset, so llr_valid falls with it
  skid_buffer #(
    .WIDTH       (32),
    .GATE_OUTPUT (1'b0)
  ) u_llr_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (buffer_count_q != 3'd0),
    .in_ready  (skid_in_ready),
    .in_data   (buffer_q[buffer_read_q]),
    .out_valid (skid_out_valid),
    .out_ready (llr_ready),
    .out_data  (skid_out_data)
  );

  assign llr_valid = skid_out_valid;
  assign llr_data = {1'b0, skid_out_data[30:0]};
  // Qualify with valid, because the skid buffer's data register has no reset
  assign llr_last = skid_out_valid && skid_out_data[31];

  // Burst done, one cycle after its last transfer
  logic last_offered_q;
  logic ready_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_offered_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      last_offered_q <= skid_out_valid && skid_out_data[31];
      ready_seen_q <= llr_ready;
    end
  end

  assign burst_left = last_offered_q && ready_seen_q;
  assign idle = (stored == 10'd0) && !hold_valid_q && !read_valid_q && !data_valid_q && (buffer_count_q == 3'd0) && !skid_out_valid;

endmodule
