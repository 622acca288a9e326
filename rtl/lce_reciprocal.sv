// Truncated pivot reciprocal 2^30 / D by restoring division, two quotient bits a cycle.
module lce_reciprocal
  import lce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     start,
  input  logic signed [Q_BITS-1:0] pivot,
  output logic                     done,
  output logic [RCP_BITS-1:0]      quotient,
  output logic                     clipped
);

  // Below this pivot 2^30 / D no longer fits 18 bits.
  localparam logic signed [Q_BITS-1:0] PIVOT_MIN = 16'sd4097;
  localparam int STEPS = RCP_BITS / 2;
  localparam int DIVISOR_BITS = Q_BITS - 1;
  localparam int TRIAL_BITS = DIVISOR_BITS + 3;

  logic [3:0]              steps_left;
  logic [DIVISOR_BITS-1:0] divisor;
  logic [DIVISOR_BITS+1:0] divisor_triple;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [RCP_BITS-1:0]     quotient_bits;
  logic [TRIAL_BITS-1:0]   shifted;
  logic [TRIAL_BITS-1:0]   trial_one;
  logic [TRIAL_BITS-1:0]   trial_two;
  logic [TRIAL_BITS-1:0]   trial_three;
  logic [1:0]              digit;
  logic [DIVISOR_BITS-1:0] remainder_next;
  logic                    datapath_enable;
  logic                    datapath_clk;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
      clipped <= 1'b0;
    end else begin
      done <= (steps_left == 4'd1);
      if (start) begin
        steps_left <= 4'(STEPS);
        clipped <= (pivot < PIVOT_MIN);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // RADIX-4 STEP
  // Three trial subtractions run in parallel to keep a step to one subtract delay.
  assign shifted = {1'b0, remainder, 2'b00};
  assign trial_one = shifted - TRIAL_BITS'(divisor);
  assign trial_two = shifted - TRIAL_BITS'({divisor, 1'b0});
  assign trial_three = shifted - TRIAL_BITS'(divisor_triple);

  always_comb begin
    if (!trial_three[TRIAL_BITS-1]) begin
      digit = 2'd3;
      remainder_next = trial_three[DIVISOR_BITS-1:0];
    end else if (!trial_two[TRIAL_BITS-1]) begin
      digit = 2'd2;
      remainder_next = trial_two[DIVISOR_BITS-1:0];
    end else if (!trial_one[TRIAL_BITS-1]) begin
      digit = 2'd1;
      remainder_next = trial_one[DIVISOR_BITS-1:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[DIVISOR_BITS-1:0];
    end
  end

  // DATAPATH
  assign datapath_enable = start || (steps_left != '0);

  lce_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // The upper 13 dividend bits leave a partial remainder of 2^12. It is below
  // every divisor that is not clipped, and the division starts from it.
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      divisor <= pivot[DIVISOR_BITS-1:0];
      divisor_triple <= (DIVISOR_BITS+2)'(pivot[DIVISOR_BITS-1:0])
                        + (DIVISOR_BITS+2)'({pivot[DIVISOR_BITS-1:0], 1'b0});
      remainder <= DIVISOR_BITS'(1 << 12);
      quotient_bits <= '0;
    end else if (steps_left != '0) begin
      remainder <= remainder_next;
      quotient_bits <= {quotient_bits[RCP_BITS-3:0], digit};
    end
  end

  assign quotient = clipped ? '1 : quotient_bits;

endmodule
