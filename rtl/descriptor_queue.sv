// Descriptor queue, hclk to clk_core

module descriptor_queue (
  input  logic        scan_en,

  // Write side, hclk
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n_hclk,
  input  logic        push,
  input  logic [29:0] push_data,
  output logic [3:0]  push_count,

  // Read side, clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hresetn_core,
  input  logic        pop_hresetn,
  input  logic        pop,
  output logic [29:0] head,
  output logic [3:0]  pop_count
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return {value[3], value[3] ^ value[2], value[3] ^ value[2] ^ value[1], value[3] ^ value[2] ^ value[1] ^ value[0]};
  endfunction

  // Storage, written on hclk and read on clk_core
  // Each entry has its own gate, opened by a push to that entry.
  logic [7:0][29:0] storage_q;

  logic [3:0] write_pointer_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_pointer_q;
  logic [3:0] read_gray_q;

  for (genvar entry = 0; entry < 8; entry++) begin : gen_storage
    logic storage_clk;

    clock_gate u_gate_storage (
      .clk       (hclk),
      .enable    (push && (write_pointer_q[2:0] == entry)),
      .scan_en   (scan_en),
      .gated_clk (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
      storage_q[entry] <= push_data;
    end
  end

  // Write pointer
  logic write_pointer_clk;

  clock_gate u_gate_write_pointer (
    .clk       (hclk),
    .enable    (!rst_core_n_hclk || push),
    .scan_en   (scan_en),
    .gated_clk (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge hresetn) begin
    if (!hresetn) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (!rst_core_n_hclk) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'd1;
      write_gray_q <= to_gray(write_pointer_q + 4'd1);
    end
  end

  // Read pointer into hclk
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_seen_q;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_read_sync
    sync_2ff u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (read_gray_q[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_gray_seen_q <= '0;
    end else if (!rst_core_n_hclk) begin
      read_gray_seen_q <= '0;
    end else begin
      read_gray_seen_q <= read_gray_sync;
    end
  end

  assign push_count = write_pointer_q - from_gray(read_gray_seen_q);

  // Write pointer into clk_core
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen_q;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_write_sync
    sync_2ff u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray_q[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen_q <= '0;
    end else if (!hresetn_core) begin
      write_gray_seen_q <= '0;
    end else begin
      write_gray_seen_q <= write_gray_sync;
    end
  end

  // Read pointer
  // The clear follows steering's register of hresetn_core, one edge behind it.
  // A first word on a gate that opened before steering saw the reset still
  // takes the old head, and the count is whole again within the two edges
  // that even an hresetn shorter than a clk_core cycle holds hresetn_core
  // low, before steering can decide another start and before hclk samples
  // the read pointer. A pop into an empty queue is dropped. It can only come
  // from a burst that started as hresetn emptied the queue, and it would
  // otherwise wrap the count.
  logic [3:0] stored;
  logic       pop_taken;

  assign stored = from_gray(write_gray_seen_q) - read_pointer_q;
  assign pop_taken = pop && (stored != 4'd0);

  logic read_pointer_clk;

  clock_gate u_gate_read_pointer (
    .clk       (clk_core),
    .enable    (!pop_hresetn || pop_taken),
    .scan_en   (scan_en),
    .gated_clk (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (!pop_hresetn) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_pointer_q <= read_pointer_q + 4'd1;
      read_gray_q <= to_gray(read_pointer_q + 4'd1);
    end
  end

  assign pop_count = stored;
  assign head = storage_q[read_pointer_q[2:0]];

endmodule
