// Serial divider for the slope magnitudes, two quotient bits a cycle.
module lce_slope_divider #(
  parameter int DIVIDEND_BITS = 23,
  parameter int DIVISOR_BITS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int STEPS = (DIVIDEND_BITS + 1) / 2;
  localparam int WORK_BITS = 2 * STEPS;
  localparam int COUNT_BITS = $clog2(STEPS + 1);

  logic [WORK_BITS-1:0]    work;             // dividend bits out at the top, quotient bits in at the bottom
  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS+1:0] multiple [1:3];   // one, two and three times the divisor
  logic [DIVISOR_BITS+1:0] shifted;
  logic [DIVISOR_BITS+2:0] difference [1:3];
  logic [1:0]              digit;
  logic [DIVISOR_BITS-1:0] remainder_next;
  logic [COUNT_BITS-1:0]   count;
  logic                    running;
  logic                    datapath_enable;
  logic                    divisor_clk;
  logic                    work_clk;

  // Radix 4: the shifted remainder is compared with all three multiples at
  // once, so no subtraction waits for another.
  assign shifted = {remainder, work[WORK_BITS-1 -: 2]};

  always_comb begin
    for (int m = 1; m <= 3; m++) begin
      difference[m] = {1'b0, shifted} - {1'b0, multiple[m]};
    end
    if (!difference[3][DIVISOR_BITS+2]) begin
      digit = 2'd3;
      remainder_next = difference[3][DIVISOR_BITS-1:0];
    end else if (!difference[2][DIVISOR_BITS+2]) begin
      digit = 2'd2;
      remainder_next = difference[2][DIVISOR_BITS-1:0];
    end else if (!difference[1][DIVISOR_BITS+2]) begin
      digit = 2'd1;
      remainder_next = difference[1][DIVISOR_BITS-1:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[DIVISOR_BITS-1:0];
    end
  end

  assign quotient = work[DIVIDEND_BITS-1:0];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= COUNT_BITS'(STEPS);
      end else if (running) begin
        count <= count - 1'b1;
        if (count == COUNT_BITS'(1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  // The divider runs for twelve cycles per tap, so its registers are clocked
  // only from start to done, in two banks.
  assign datapath_enable = start || running;

  lce_clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(test_enable),
    .gated_clk  (divisor_clk)
  );

  lce_clock_gate u_work_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(test_enable),
    .gated_clk  (work_clk)
  );

  always_ff @(posedge divisor_clk) begin
    if (start) begin
      multiple[1] <= (DIVISOR_BITS + 2)'(divisor);
      multiple[2] <= (DIVISOR_BITS + 2)'({divisor, 1'b0});
      multiple[3] <= (DIVISOR_BITS + 2)'(divisor) + (DIVISOR_BITS + 2)'({divisor, 1'b0});
    end
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      remainder <= '0;
      work <= WORK_BITS'(dividend);
    end else if (running) begin
      remainder <= remainder_next;
      work <= {work[WORK_BITS-3:0], digit};
    end
  end

endmodule
