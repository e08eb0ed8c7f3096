// Two-entry skid buffer

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  assign in_fire = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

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

  // Reset the output data too, so that every pin it drives is known from
  // reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_free && spare_valid) begin
      out_data <= spare_data;
    end else if (out_free && in_fire) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      spare_data <= in_data;
    end
  end

endmodule
