// Wrapper for the 512 x 32 single-port macro with a registered read port.
module lce_sram_512x32 (
  input  logic         clk,
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [8:0]   addr,
  input  logic [31:0]  din,
  input  logic [31:0]  bm,
  output logic [31:0]  dout,
  input  logic         func_hold,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  input  logic         test_enable
);

  logic [31:0] macro_dout;
  logic        read_taken;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men && !func_hold),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (bm),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

  // OUTPUT REGISTER
  // The macro output moves only after a read or a write-through, in either
  // port, so the register is clocked only in the cycle after one. Only this
  // register may follow the macro output in its cycle.
  always_ff @(posedge clk) begin
    read_taken <= (men && ren) || (bist_men && bist_ren);
  end

  lce_gated_register #(.WIDTH(32)) u_dout (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (read_taken),
    .d          (macro_dout),
    .q          (dout)
  );

endmodule
