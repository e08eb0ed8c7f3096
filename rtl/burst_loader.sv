// Burst loader

module burst_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        channel_busy,
  output logic        busy,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [29:0] desc_data,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [47:0] word_data,
  input  logic        word_last,

  output logic        sample0_write,
  output logic        sample1_write,
  output logic [7:0]  sample_addr,
  output logic [47:0] sample_data,

  output logic        est_start,
  output logic        est_word_valid,
  output logic [9:0]  est_word_c,
  output logic [47:0] est_word_data,
  output logic        words_done,

  output logic [9:0]  length,
  output logic        modulation,
  output logic [18:0] gains,

  output logic        abort_pending,
  input  logic        abort_sent
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DISCARD
  } state_t;

  state_t      state;
  logic [9:0]  word_c;
  logic [9:0]  final_c;
  logic        desc_fire;
  logic        word_fire;
  logic        load_fire;
  logic        at_final;

  assign busy = (state != IDLE) | words_done;
  assign desc_ready = (state == IDLE) & ~words_done & ~channel_busy & ~abort_pending;
  assign desc_fire = desc_valid & desc_ready;

  assign word_ready = (state == LOAD) | (state == DISCARD);
  assign word_fire = word_valid & word_ready;
  assign load_fire = word_fire & (state == LOAD);
  assign at_final = (word_c == final_c);

  // Write the samples either side of the centre
  assign sample0_write = load_fire & word_c[9];
  assign sample1_write = load_fire & ~word_c[9];
  assign sample_addr = word_c[7:0];
  assign sample_data = word_data;

  assign est_word_valid = load_fire;
  assign est_word_c = word_c;
  assign est_word_data = word_data;

  // Hold the descriptor
  logic descriptor_clk;

  clock_gate u_gate_descriptor (
    .clk       (clk),
    .enable    (desc_fire),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
      modulation <= 1'b0;
      gains <= '0;
      final_c <= '0;
    end else begin
      length <= desc_data[9:0];
      modulation <= desc_data[10];
      gains <= desc_data[29:11];
      final_c <= {1'b0, desc_data[9:1]} - 10'd1;
    end
  end

  // Count the words of the burst
  logic word_c_clk;

  clock_gate u_gate_word_c (
    .clk       (clk),
    .enable    (desc_fire | load_fire),
    .scan_en   (scan_en),
    .gated_clk (word_c_clk)
  );

  always_ff @(posedge word_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_c <= '0;
    end else if (desc_fire) begin
      word_c <= -{1'b0, desc_data[9:1]};
    end else begin
      word_c <= word_c + 10'd1;
    end
  end

  // Check the burst end. A burst whose smp_last comes early or late is
  // aborted, and a late one drops its words up to smp_last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      est_start <= 1'b0;
      words_done <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      est_start <= desc_fire;
      words_done <= load_fire & word_last & at_final;

      if (abort_sent) begin
        abort_pending <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (desc_fire) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (word_fire) begin
            if (word_last) begin
              abort_pending <= ~at_final;
              state <= IDLE;
            end else if (at_final) begin
              state <= DISCARD;
            end
          end
        end

        DISCARD: begin
          if (word_fire && word_last) begin
            abort_pending <= 1'b1;
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
