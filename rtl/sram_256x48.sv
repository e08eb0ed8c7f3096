// Sample SRAM wrapper, 256 x 48

module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Check the guard cycles around a BIST switch
  // The reset input serves the checks alone. Until the reset has acted, the
  // BIST registers can hold any value, and case equality lets unknown ones pass.
  bist_guard : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (bist_en === $past(bist_en)) || (men !== 1'b1 && bist_men !== 1'b1 && $past(men) !== 1'b1 && $past(bist_men) !== 1'b1));
  bist_guard_after : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(bist_en) === $past(bist_en, 2)) || (men !== 1'b1 && bist_men !== 1'b1));

endmodule
