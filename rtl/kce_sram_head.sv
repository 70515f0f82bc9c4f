module kce_sram_head (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_dout
);

  logic a_enable;
  logic b_enable;

  assign a_enable = a_men && !scan_en;
  assign b_enable = b_men && !scan_en;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // the macro leaves the read data undefined when the other port writes the same entry
  read_a_write_b: assert property (@(posedge clk) disable iff (scan_en)
    !(a_men && a_ren && b_men && b_wen && a_addr == b_addr));

  read_b_write_a: assert property (@(posedge clk) disable iff (scan_en)
    !(b_men && b_ren && a_men && a_wen && a_addr == b_addr));

endmodule
