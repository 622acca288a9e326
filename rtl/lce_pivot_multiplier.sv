// Shared 16x18 multiplier that applies a pivot reciprocal with one rounding point.
module lce_pivot_multiplier
  import lce_pkg::*;
#(
  parameter int TAG_BITS = 4
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     in_valid,
  input  logic signed [Q_BITS-1:0] value,
  input  logic [RCP_BITS-1:0]      scale,
  input  logic [TAG_BITS-1:0]      in_tag,
  output logic                     busy,
  output logic                     out_valid,
  output logic [TAG_BITS-1:0]      out_tag,
  output logic signed [Q_BITS-1:0] result
);

  localparam int LOW_BITS = RCP_BITS / 2;
  localparam int PARTIAL_BITS = Q_BITS + LOW_BITS + 1;
  localparam int PRODUCT_BITS = Q_BITS + RCP_BITS;
  localparam int FRACTION_BITS = 16;
  localparam int SHIFTED_BITS = PRODUCT_BITS - FRACTION_BITS;

  logic                           valid_in;
  logic                           valid_partial;
  logic                           valid_product;
  logic signed [Q_BITS-1:0]       value_in;
  logic [RCP_BITS-1:0]            scale_in;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;
  logic signed [PRODUCT_BITS-1:0] product_sum;
  logic signed [SHIFTED_BITS-1:0] shifted;
  logic                           overflow;
  logic [TAG_BITS-1:0]            tag_in;
  logic [TAG_BITS-1:0]            tag_partial;
  logic [TAG_BITS-1:0]            tag_product;
  logic                           pipeline_enable;
  logic                           operand_clk;
  logic                           partial_clk;
  logic                           result_clk;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_in <= in_valid;
      valid_partial <= valid_in;
      valid_product <= valid_partial;
      out_valid <= valid_product;
    end
  end

  assign busy = valid_in | valid_partial | valid_product | out_valid;

  // CLOCK GATES
  // The data and tags matter only beside a valid, so the pipeline is clocked
  // while a value enters or any stage holds one. Three gates on that enable
  // keep each below 64 flops.
  assign pipeline_enable = in_valid || busy;

  lce_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(test_enable),
    .gated_clk  (operand_clk)
  );

  lce_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  lce_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  // TAG PIPELINE AND OPERANDS
  always_ff @(posedge operand_clk) begin
    if (pipeline_enable) begin
      tag_in <= in_tag;
      tag_partial <= tag_in;
      tag_product <= tag_partial;
      out_tag <= tag_product;
      value_in <= value;
      scale_in <= scale;
    end
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge partial_clk) begin
    if (pipeline_enable) begin
      partial_low <= value_in * signed'({1'b0, scale_in[LOW_BITS-1:0]});
      partial_high <= value_in * signed'({1'b0, scale_in[RCP_BITS-1:LOW_BITS]});
    end
  end

  // SUM WITH ROUNDING CONSTANT
  assign product_sum = (PRODUCT_BITS'(partial_high) <<< LOW_BITS)
                     + PRODUCT_BITS'(partial_low)
                     + PRODUCT_BITS'(1 << (FRACTION_BITS - 1));

  // SATURATE
  assign overflow = (shifted[SHIFTED_BITS-1:Q_BITS-1] != '0)
                  & (shifted[SHIFTED_BITS-1:Q_BITS-1] != '1);

  always_ff @(posedge result_clk) begin
    if (pipeline_enable) begin
      shifted <= SHIFTED_BITS'(product_sum >>> FRACTION_BITS);
      if (overflow) begin
        result <= {shifted[SHIFTED_BITS-1], {(Q_BITS-1){~shifted[SHIFTED_BITS-1]}}};
      end else begin
        result <= shifted[Q_BITS-1:0];
      end
    end
  end

endmodule
