// BIST port registers and their steering to the five macros.
module lce_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,
  output logic [4:0]  macro_bist_en,
  output logic [4:0]  macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [8:0]  macro_bist_addr,
  output logic [63:0] macro_bist_din,
  output logic [63:0] macro_bist_bm,
  output logic        func_hold,
  output logic        freeze,
  input  logic [31:0] corr_buf0_dout,
  input  logic [31:0] corr_buf1_dout,
  input  logic [31:0] acorr_table_dout,
  input  logic [63:0] matrix_store_dout,
  input  logic [31:0] history_dout,
  input  logic        test_enable
);

  localparam int MACROS = 5;

  logic [2:0]  enable_delay;   // bist_en one, two and three cycles late
  logic [2:0]  select;
  logic        men_port;
  logic        wen_port;
  logic        ren_port;
  logic [8:0]  addr_port;
  logic [63:0] din_port;
  logic [63:0] bm_port;
  logic        access_macro_side;  // an access at the macro pins, with or without a macro selected
  logic [2:0]  read_select;
  logic [1:0]  read_pending;   // a BIST read one and two cycles after it reached the macro pins
  logic [63:0] read_data;
  logic [7:0]  dout_clk;       // one gate per eight bits of bist_dout

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= '0;
      select <= '0;
      men_port <= 1'b0;
    end else begin
      enable_delay <= {enable_delay[1:0], bist_en};
      select <= bist_sel;
      men_port <= bist_men;
    end
  end

  // An access reaches a macro only if bist_en was high when it was sampled,
  // so the access registers load only then.
  lce_gated_register #(.WIDTH(11)) u_access_port (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (bist_en),
    .d          ({bist_wen, bist_ren, bist_addr}),
    .q          ({wen_port, ren_port, addr_port})
  );

  lce_gated_register #(.WIDTH(64)) u_din_port (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (bist_en),
    .d          (bist_din),
    .q          (din_port)
  );

  lce_gated_register #(.WIDTH(64)) u_bm_port (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (bist_en),
    .d          (bist_bm),
    .q          (bm_port)
  );

  // MACRO SIDE
  // A_BIST_EN trails the access registers by one cycle, so each access knows
  // the enable of the cycle before and after it and is dropped next to a change,
  // where the macros take no access of either kind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en <= '0;
      macro_bist_men <= '0;
      access_macro_side <= 1'b0;
      func_hold <= 1'b0;
      freeze <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        macro_bist_en[i] <= enable_delay[1] && (select == 3'(i));
        macro_bist_men[i] <= men_port && (&enable_delay) && (select == 3'(i));
      end
      access_macro_side <= men_port && (&enable_delay);
      func_hold <= |enable_delay;
      freeze <= |enable_delay;
    end
  end

  // The macro side follows the port registers one cycle later.
  lce_gated_register #(.WIDTH(11)) u_access_macro (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (enable_delay[0]),
    .d          ({wen_port, ren_port, addr_port}),
    .q          ({macro_bist_wen, macro_bist_ren, macro_bist_addr})
  );

  lce_gated_register #(.WIDTH(64)) u_din_macro (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (enable_delay[0]),
    .d          (din_port),
    .q          (macro_bist_din)
  );

  lce_gated_register #(.WIDTH(64)) u_bm_macro (
    .clk        (clk),
    .test_enable(test_enable),
    .load       (enable_delay[0]),
    .d          (bm_port),
    .q          (macro_bist_bm)
  );

  // READ DATA
  // bist_dout changes only with a BIST read, so it stays defined after reset
  // while the macros' outputs are not. A read with no macro selected loads it
  // with zero in the same cycle as a macro read would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      read_pending <= '0;
    end else begin
      read_select <= select;
      read_pending <= {read_pending[0], access_macro_side && macro_bist_ren};
    end
  end

  always_comb begin
    case (read_select)
      3'd0: read_data = {32'd0, corr_buf0_dout};
      3'd1: read_data = {32'd0, corr_buf1_dout};
      3'd2: read_data = {32'd0, acorr_table_dout};
      3'd3: read_data = matrix_store_dout;
      3'd4: read_data = {32'd0, history_dout};
      default: read_data = '0;
    endcase
  end

  for (genvar g = 0; g < 8; g++) begin : g_dout
    lce_clock_gate u_dout_gate (
      .clk        (clk),
      .enable     (read_pending[1]),
      .test_enable(test_enable),
      .gated_clk  (dout_clk[g])
    );

    logic [7:0] held;

    always_ff @(posedge dout_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else if (read_pending[1]) begin
        held <= read_data[8*g +: 8];
      end
    end

    assign bist_dout[8*g +: 8] = held;
  end

endmodule
