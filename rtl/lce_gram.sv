// Gram builder that loads G and c for the solver into the matrix store.
module lce_gram
  import lce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        capture_start,
  input  logic                        start,
  input  logic                        freeze,
  input  logic                        test_enable,
  input  logic [TAPS*LAG_BITS-1:0]    pick_lag,
  input  logic [TAPS*CORR_BITS-1:0]   pick_corr,
  input  logic [Q_BITS-1:0]           loading,
  output logic                        table_men,
  output logic                        table_ren,
  output logic [8:0]                  table_addr,
  input  logic [31:0]                 table_dout,
  output logic                        store_men,
  output logic                        store_wen,
  output logic [7:0]                  store_addr,
  output logic [63:0]                 store_din,
  output logic [63:0]                 store_bm,
  output logic                        done
);

  localparam int LANE_COUNT = 4;
  localparam int SCALED_BITS = Q_BITS + 5;
  localparam int RHS_BITS = CORR_BITS - 4;
  localparam logic [7:0] RHS_BASE = 8'hC0;

  typedef struct packed {
    logic       valid;
    logic       diagonal;
    logic       half;
    logic [1:0] group;
    logic [1:0] slot;
    logic [3:0] column;
  } entry_tag_t;

  logic                       busy;
  logic                       datapath_clk;

  logic                       issue_active;
  logic [3:0]                 column;
  logic [1:0]                 group;
  logic [1:0]                 slot;
  logic [3:0]                 row;
  logic [3:0]                 next_column;
  logic [2:0]                 rhs_left;
  logic [1:0]                 rhs_group;

  entry_tag_t                 tag_select;
  entry_tag_t                 tag_request;
  entry_tag_t                 tag_wait;
  entry_tag_t                 tag_data;

  logic signed [LAG_BITS-1:0] lag_row;
  logic signed [LAG_BITS-1:0] lag_column;
  logic signed [LAG_BITS:0]   lag_difference;
  logic [LAG_BITS-1:0]        distance;

  logic signed [Q_BITS-1:0]   estimate_loading;  // LOADING of the field being estimated
  logic signed [Q_BITS-1:0]   acorr_value;
  logic signed [SCALED_BITS-1:0] diagonal_loading;
  logic signed [SCALED_BITS-1:0] scaled;
  logic signed [Q_BITS-1:0]   entry_value;
  logic signed [Q_BITS-1:0]   stage [LANE_COUNT-1];
  logic [1:0]                 first_slot;
  logic [63:0]                entry_word;

  logic signed [CORR_BITS-1:0] corr [LANE_COUNT];
  logic signed [CORR_BITS:0]   corr_rounded [LANE_COUNT];
  logic signed [RHS_BITS-1:0]  corr_scaled [LANE_COUNT];
  logic [63:0]                rhs_word;

  logic                       write_entry;
  logic                       write_rhs;
  logic                       entry_store;
  logic                       rhs_store;
  logic                       din_load;
  logic [7:0]                 din_clk;           // one gate per eight bits of store_din

  // CLOCK GATE
  lce_clock_gate u_gram_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // LOADING OF THIS ESTIMATE
  // Taken the cycle after the field sync that starts the capture, once that sync
  // has copied staging to the active value. A field sync that misses during the
  // capture or the estimate still updates the active value, but only the next
  // estimate uses it.
  always_ff @(posedge clk) begin
    if (capture_start) begin
      estimate_loading <= loading;
    end
  end

  // ENTRY ORDER
  // Column by column, row groups from the diagonal down, skipping rows above the diagonal.
  assign row = {group, slot};
  assign next_column = column + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_active <= 1'b0;
      column <= '0;
      group <= '0;
      slot <= '0;
      rhs_left <= '0;
      rhs_group <= '0;
      done <= 1'b0;
    end else if (freeze) begin
      busy <= 1'b0;
      issue_active <= 1'b0;
      rhs_left <= '0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      issue_active <= 1'b1;
      column <= '0;
      group <= '0;
      slot <= '0;
      rhs_left <= 3'd4;
      rhs_group <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (issue_active) begin
        if (slot != 2'd3) begin
          slot <= slot + 2'd1;
        end else if (group != 2'd3) begin
          group <= group + 2'd1;
          slot <= '0;
        end else if (column != 4'd15) begin
          column <= next_column;
          group <= next_column[3:2];
          slot <= next_column[1:0];
        end else begin
          issue_active <= 1'b0;
        end
      end

      if (write_rhs) begin
        rhs_left <= rhs_left - 3'd1;
        rhs_group <= rhs_group + 2'd1;
      end

      if (busy && !issue_active && !tag_select.valid && !tag_request.valid && !tag_wait.valid
          && !tag_data.valid && (rhs_left == '0)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // LAG SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_select <= '0;
    end else if (freeze || start) begin
      tag_select <= '0;
    end else begin
      tag_select.valid <= issue_active;
      tag_select.diagonal <= (row == column);
      tag_select.half <= 1'b0;
      tag_select.group <= group;
      tag_select.slot <= slot;
      tag_select.column <= column;
    end
  end

  always_ff @(posedge datapath_clk) begin
    lag_row <= pick_lag[LAG_BITS*row +: LAG_BITS];
    lag_column <= pick_lag[LAG_BITS*column +: LAG_BITS];
  end

  // TABLE REQUEST
  assign lag_difference = (LAG_BITS+1)'(lag_row) - (LAG_BITS+1)'(lag_column);
  assign distance = lag_difference[LAG_BITS] ? LAG_BITS'(-lag_difference)
                                             : LAG_BITS'(lag_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_ren <= 1'b0;
      table_addr <= '0;
      tag_request <= '0;
    end else if (freeze || start) begin
      table_men <= 1'b0;
      table_ren <= 1'b0;
      table_addr <= '0;
      tag_request <= '0;
    end else begin
      table_men <= tag_select.valid;
      table_ren <= tag_select.valid;
      table_addr <= tag_select.valid ? distance[LAG_BITS-1:1] : '0;
      tag_request <= tag_select;
      tag_request.half <= distance[0];
    end
  end

  // TABLE DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wait <= '0;
      tag_data <= '0;
    end else if (freeze || start) begin
      tag_wait <= '0;
      tag_data <= '0;
    end else begin
      tag_wait <= tag_request;
      tag_data <= tag_wait;
    end
  end

  assign acorr_value = tag_data.half ? table_dout[31:16] : table_dout[15:0];
  assign diagonal_loading = tag_data.diagonal ? SCALED_BITS'(estimate_loading) : '0;
  assign scaled = (SCALED_BITS'(acorr_value) <<< 4) + diagonal_loading;
  assign entry_value = (scaled > SCALED_BITS'(32767)) ? 16'sd32767
                     : (scaled < -SCALED_BITS'(32768)) ? -16'sd32768
                     : scaled[Q_BITS-1:0];

  always_ff @(posedge datapath_clk) begin
    if (tag_data.valid && (tag_data.slot != 2'd3)) begin
      stage[tag_data.slot] <= entry_value;
    end
  end

  // Slots above the diagonal in a diagonal-block word are written as zero.
  assign first_slot = (tag_data.group == tag_data.column[3:2]) ? tag_data.column[1:0] : 2'd0;

  always_comb begin
    for (int q = 0; q < LANE_COUNT - 1; q++) begin
      entry_word[Q_BITS*q +: Q_BITS] = (2'(q) >= first_slot) ? stage[q] : '0;
    end
    entry_word[Q_BITS*3 +: Q_BITS] = entry_value;
  end

  // RIGHT-HAND SIDE
  generate
    for (genvar q = 0; q < LANE_COUNT; q++) begin : g_rhs
      assign corr[q] = pick_corr[CORR_BITS*(4*rhs_group + q) +: CORR_BITS];
      assign corr_rounded[q] = (CORR_BITS+1)'(corr[q]) + (CORR_BITS+1)'(16);
      assign corr_scaled[q] = corr_rounded[q][CORR_BITS:5];
      assign rhs_word[Q_BITS*q +: Q_BITS] = (corr_scaled[q] > RHS_BITS'(32767)) ? 16'sd32767
                                          : (corr_scaled[q] < -RHS_BITS'(32768)) ? -16'sd32768
                                          : corr_scaled[q][Q_BITS-1:0];
    end
  endgenerate

  // STORE WRITE
  assign write_entry = tag_data.valid && (tag_data.slot == 2'd3);
  assign write_rhs = !write_entry && (rhs_left != '0);
  assign entry_store = !freeze && !start && write_entry;
  assign rhs_store = !freeze && !start && busy && write_rhs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_men <= 1'b0;
      store_wen <= 1'b0;
      store_addr <= '0;
      store_bm <= '0;
    end else begin
      store_men <= 1'b0;
      store_wen <= 1'b0;
      store_addr <= '0;
      store_bm <= '0;
      if (entry_store) begin
        store_men <= 1'b1;
        store_wen <= 1'b1;
        store_addr <= {2'b00, tag_data.group, tag_data.column};
        store_bm <= '1;
      end else if (rhs_store) begin
        store_men <= 1'b1;
        store_wen <= 1'b1;
        store_addr <= RHS_BASE + 8'(rhs_group);
        store_bm <= '1;
      end
    end
  end

  // STORE DATA
  // The word must return to zero in the cycle after a write, because the
  // solver's data reaches the same macro input through an OR. Its gates
  // therefore also open while store_wen is high.
  assign din_load = entry_store || rhs_store || store_wen;

  for (genvar g = 0; g < 8; g++) begin : g_din
    logic [7:0] held;

    lce_clock_gate u_din_gate (
      .clk        (clk),
      .enable     (din_load),
      .test_enable(test_enable),
      .gated_clk  (din_clk[g])
    );

    always_ff @(posedge din_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else if (din_load) begin
        if (entry_store) begin
          held <= entry_word[8*g +: 8];
        end else if (rhs_store) begin
          held <= rhs_word[8*g +: 8];
        end else begin
          held <= '0;
        end
      end
    end

    assign store_din[8*g +: 8] = held;
  end

endmodule
