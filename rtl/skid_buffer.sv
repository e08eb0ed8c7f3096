// Two-entry skid buffer

module skid_buffer #(
  parameter int WIDTH       = 8,
  parameter bit GATE_OUTPUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             spare_next;
  logic             out_load;
  logic             spare_load;

  assign in_fire = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;
  assign out_load = out_free && (spare_valid || in_fire);
  assign spare_load = in_fire && !out_free;

  // Fill the spare entry only while the output is stalled
  always_comb begin
    if (out_free) begin
      spare_next = 1'b0;
    end else begin
      spare_next = spare_valid | in_fire;
    end
  end

  // Update the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_next;
      in_ready <= ~spare_next;
    end
  end

  // Output data
  // The output register is reset, so that every pin it drives is known from
  // reset on. A buffer that passes a word in most cycles keeps its output on
  // the free-running clock (GATE_OUTPUT = 0).
  if (GATE_OUTPUT) begin : gen_output_gate
    logic output_clk;

    clock_gate u_gate_output (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end
  end else begin : gen_output_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (out_load) begin
        if (spare_valid) begin
          out_data <= spare_data;
        end else begin
          out_data <= in_data;
        end
      end
    end
  end

  // Spare data
  logic spare_clk;

  clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
