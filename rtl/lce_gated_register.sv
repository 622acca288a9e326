// Register bank that is clocked only in the cycles that load it.
module lce_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP = 8;   // clock fanout limit of the kit
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // LEAF GATES
  // Each gate drives its eight flops directly, so its clock pin sits at the
  // leaf level of the tree, close to the registers' own latency.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int BITS = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic            group_clk;
    logic [BITS-1:0] held;

    lce_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    // The load stays in the register too, so the function never rests on the gate.
    always_ff @(posedge group_clk) begin
      if (load) begin
        held <= d[LOW +: BITS];
      end
    end

    assign q[LOW +: BITS] = held;
  end

endmodule
