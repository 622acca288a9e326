// Four-lane LDL-transpose solver working in the matrix store.
module lce_solver
  import lce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic                         freeze,
  input  logic                         test_enable,
  output logic                         store_men,
  output logic                         store_wen,
  output logic                         store_ren,
  output logic [7:0]                   store_addr,
  output logic [63:0]                  store_din,
  output logic [63:0]                  store_bm,
  input  logic [63:0]                  store_dout,
  output logic                         done,
  output logic [TAPS*Q_BITS-1:0]       amp,
  output logic                         pivot_small
);

  localparam int LANE_COUNT = 4;
  localparam int CAPTURE_DELAY = 5;  // lane operands to rounded result

  // STORE LAYOUT
  localparam logic [1:0] MATRIX_AREA = 2'b00;
  localparam logic [1:0] COLUMN_AREA = 2'b01;
  localparam logic [1:0] ROW_AREA = 2'b10;
  localparam logic [7:0] RHS_BASE = 8'hC0;
  localparam logic [7:0] SCALED_BASE = 8'hC4;
  localparam logic [7:0] RECIPROCAL_BASE = 8'hD0;

  // The accumulator load multiplies the initial term by -2^14 and subtracts it.
  localparam logic signed [Q_BITS-1:0] LOAD_FACTOR = -16'sd16384;

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    PIVOT,
    FORWARD,
    DIAGONAL,
    BACK
  } phase_t;

  typedef struct packed {
    logic       lane;
    logic       clear;
    logic       last;
    logic       vector_load;
    logic       pivot;
    logic [3:0] index;
    logic [1:0] slot;
    logic [1:0] group;
  } read_tag_t;

  phase_t                   phase;
  logic [3:0]               column;
  logic [1:0]               group;
  logic [3:0]               step;
  logic [1:0]               chain;
  logic                     in_chain;
  logic [2:0]               hold;
  logic                     stream_done;
  logic                     reciprocal_wait;
  logic                     reciprocal_ready;
  logic                     pivot_entry;
  logic [4:0]               feed_row;
  logic                     feed_gap;
  logic [3:0]               next_column;

  logic                     read_valid;
  logic [7:0]               read_addr;
  read_tag_t                read_tag;
  logic                     read_issue;
  read_tag_t                tag_request;
  read_tag_t                tag_wait;
  read_tag_t                tag_data;
  logic                     tags_busy;

  logic [CAPTURE_DELAY-1:0] capture_valid;
  logic [1:0]               capture_group [CAPTURE_DELAY];
  logic                     capture;
  logic [1:0]               capture_row_group;
  logic [3:0]               capture_mask;

  logic                     write_capture;
  logic                     write_reciprocal;
  logic                     write_row;
  logic                     write_stage;
  logic                     write_valid;
  logic [7:0]               write_addr;
  logic [63:0]              write_data;
  logic [3:0]               write_mask;
  logic                     write_store;
  logic                     read_store;
  logic                     din_load;
  logic [7:0]               din_clk;          // one gate per eight bits of store_din

  logic signed [Q_BITS-1:0] vector [TAPS];
  logic [3:0]               vector_index;
  logic signed [Q_BITS-1:0] vector_value;
  logic signed [Q_BITS-1:0] lane_a [LANE_COUNT];
  logic signed [Q_BITS-1:0] lane_b;
  logic signed [Q_BITS-1:0] lane_result [LANE_COUNT];
  logic [63:0]              lane_word;

  logic                     reciprocal_start;
  logic                     reciprocal_done;
  logic [RCP_BITS-1:0]      reciprocal;
  logic                     reciprocal_clipped;

  logic                     feed;
  logic                     pivot_in_valid;
  logic [RCP_BITS-1:0]      pivot_scale;
  logic                     pivot_busy;
  logic                     pivot_out_valid;
  logic [3:0]               pivot_out_row;
  logic signed [Q_BITS-1:0] pivot_result;
  logic                     row_fill;

  logic signed [Q_BITS-1:0] stage [LANE_COUNT];
  logic                     stage_pending;
  logic [7:0]               stage_addr;
  logic [3:0]               stage_keep;
  logic [63:0]              stage_word;

  logic                     busy;
  logic                     datapath_clk;

  // CLOCK GATE
  assign busy = (phase != IDLE);

  lce_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_enable),
    .gated_clk  (datapath_clk)
  );

  // READ STREAM
  assign next_column = column + 4'd1;

  always_comb begin
    read_valid = 1'b0;
    read_addr = '0;
    read_tag = '0;
    case (phase)
      FACTOR: begin
        read_valid = !stream_done;
        read_tag.lane = 1'b1;
        read_tag.group = group;
        read_tag.last = (step == column);
        if (step == '0) begin
          read_addr = {MATRIX_AREA, group, column};
          read_tag.clear = 1'b1;
        end else begin
          read_addr = {COLUMN_AREA, group, step - 4'd1};
          read_tag.index = step - 4'd1;
        end
      end
      PIVOT: begin
        read_valid = !stream_done;
        read_addr = {MATRIX_AREA, next_column[3:2], step};
        read_tag.vector_load = 1'b1;
        read_tag.index = step;
        read_tag.slot = next_column[1:0];
      end
      FORWARD: begin
        read_valid = !stream_done && (hold == '0);
        read_tag.lane = 1'b1;
        read_tag.group = group;
        if (in_chain) begin
          read_addr = {COLUMN_AREA, group, group, chain};
          read_tag.index = {group, chain};
          read_tag.last = 1'b1;
        end else if (step == '0) begin
          read_addr = RHS_BASE + 8'(group);
          read_tag.clear = 1'b1;
          read_tag.last = (group == 2'd0);
        end else begin
          read_addr = {COLUMN_AREA, group, step - 4'd1};
          read_tag.index = step - 4'd1;
          read_tag.last = (step == {group, 2'b00});
        end
      end
      DIAGONAL: begin
        read_valid = !stream_done;
        read_addr = RECIPROCAL_BASE + 8'(step);
        read_tag.pivot = 1'b1;
        read_tag.index = step;
      end
      BACK: begin
        read_valid = !stream_done && (hold == '0);
        read_tag.lane = 1'b1;
        read_tag.group = group;
        if (in_chain) begin
          read_addr = {ROW_AREA, group, group, 2'd3 - chain};
          read_tag.index = {group, 2'd3 - chain};
          read_tag.last = 1'b1;
        end else if (step == '0) begin
          read_addr = SCALED_BASE + 8'(group);
          read_tag.clear = 1'b1;
          read_tag.last = (group == 2'd3);
        end else begin
          read_addr = {ROW_AREA, group, 4'd0 - step};
          read_tag.index = 4'd0 - step;
          read_tag.last = (step == 4'd12 - {group, 2'b00});
        end
      end
      default: begin
        read_valid = 1'b0;
      end
    endcase
  end

  // Writes carry results that are ready now and cannot wait. They take the
  // port, and the read stream holds for that cycle.
  assign read_issue = read_valid && !write_valid;

  // WRITE SOURCES
  assign write_capture = (phase == FACTOR) && capture;
  assign write_reciprocal = (phase == PIVOT) && pivot_entry;
  assign write_row = (phase == PIVOT) && pivot_out_valid;
  assign write_stage = stage_pending;
  assign write_valid = write_capture | write_reciprocal | write_row | write_stage;

  assign row_fill = (column[1:0] == 2'd0) && (pivot_out_row[3:2] == column[3:2]);

  always_comb begin
    write_addr = '0;
    write_data = '0;
    write_mask = '0;
    if (write_capture) begin
      write_addr = {MATRIX_AREA, capture_row_group, column};
      write_data = lane_word;
      write_mask = capture_mask;
    end else if (write_reciprocal) begin
      write_addr = RECIPROCAL_BASE + 8'(column);
      write_data = 64'(reciprocal);
      write_mask = 4'b1111;
    end else if (write_row) begin
      // The first write of a diagonal-block word clears its other slots,
      // because back substitution must read zero above the diagonal.
      write_addr = {ROW_AREA, column[3:2], pivot_out_row};
      case (column[1:0])
        2'd0: write_data = {48'd0, pivot_result};
        2'd1: write_data = {32'd0, pivot_result, 16'd0};
        2'd2: write_data = {16'd0, pivot_result, 32'd0};
        default: write_data = {pivot_result, 48'd0};
      endcase
      write_mask = row_fill ? 4'b1111 : (4'b0001 << column[1:0]);
    end else if (write_stage) begin
      write_addr = stage_addr;
      write_data = stage_word;
      write_mask = 4'b1111;
    end
  end

  // STORE REQUEST
  assign write_store = !freeze && !start && write_valid;
  assign read_store = !freeze && !start && read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_men <= 1'b0;
      store_wen <= 1'b0;
      store_ren <= 1'b0;
      store_addr <= '0;
      store_bm <= '0;
    end else begin
      store_men <= 1'b0;
      store_wen <= 1'b0;
      store_ren <= 1'b0;
      store_addr <= '0;
      store_bm <= '0;
      if (write_store) begin
        store_men <= 1'b1;
        store_wen <= 1'b1;
        store_addr <= write_addr;
        for (int q = 0; q < LANE_COUNT; q++) begin
          store_bm[Q_BITS*q +: Q_BITS] <= {Q_BITS{write_mask[q]}};
        end
      end else if (read_store) begin
        store_men <= 1'b1;
        store_ren <= 1'b1;
        store_addr <= read_addr;
      end
    end
  end

  // STORE DATA
  // The word must return to zero in the cycle after a write, because the
  // Gram builder's data reaches the same macro input through an OR. Its gates
  // therefore also open while store_wen is high.
  assign din_load = write_store || store_wen;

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
        if (write_store) begin
          held <= write_data[8*g +: 8];
        end else begin
          held <= '0;
        end
      end
    end

    assign store_din[8*g +: 8] = held;
  end

  // READ TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_request <= '0;
      tag_wait <= '0;
      tag_data <= '0;
    end else if (freeze || start) begin
      tag_request <= '0;
      tag_wait <= '0;
      tag_data <= '0;
    end else begin
      tag_request <= read_issue ? read_tag : '0;
      tag_wait <= tag_request;
      tag_data <= tag_wait;
    end
  end

  assign tags_busy = (tag_request.lane | tag_request.vector_load | tag_request.pivot)
                   | (tag_wait.lane | tag_wait.vector_load | tag_wait.pivot)
                   | (tag_data.lane | tag_data.vector_load | tag_data.pivot);

  // CAPTURE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else if (freeze || start) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[CAPTURE_DELAY-2:0], tag_data.lane & tag_data.last};
    end
  end

  always_ff @(posedge clk) begin
    capture_group[0] <= tag_data.group;
    for (int s = 1; s < CAPTURE_DELAY; s++) begin
      capture_group[s] <= capture_group[s-1];
    end
  end

  assign capture = capture_valid[CAPTURE_DELAY-1];
  assign capture_row_group = capture_group[CAPTURE_DELAY-1];

  always_comb begin
    for (int q = 0; q < LANE_COUNT; q++) begin
      if (phase == FACTOR) begin
        capture_mask[q] = ({capture_row_group, 2'(q)} >= column);
      end else begin
        capture_mask[q] = 1'b1;
      end
    end
  end

  // LANES
  assign vector_index = (phase == PIVOT) ? feed_row[3:0] : tag_data.index;
  assign vector_value = vector[vector_index];
  assign lane_b = tag_data.clear ? LOAD_FACTOR : vector_value;

  generate
    for (genvar q = 0; q < LANE_COUNT; q++) begin : g_lane
      assign lane_a[q] = store_dout[Q_BITS*q +: Q_BITS];
      assign lane_word[Q_BITS*q +: Q_BITS] = lane_result[q];

      lce_solver_lane u_lane (
        .clk      (datapath_clk),
        .rst_n    (rst_n),
        .op_valid (tag_data.lane),
        .op_clear (tag_data.clear),
        .operand_a(lane_a[q]),
        .operand_b(lane_b),
        .result   (lane_result[q])
      );
    end
  endgenerate

  // WORK VECTOR
  always_ff @(posedge datapath_clk) begin
    if (capture) begin
      for (int q = 0; q < LANE_COUNT; q++) begin
        if (capture_mask[q]) begin
          vector[{capture_row_group, 2'(q)}] <= lane_result[q];
        end
      end
    end else if (tag_data.vector_load) begin
      vector[tag_data.index] <= store_dout[Q_BITS*tag_data.slot +: Q_BITS];
    end
  end

  generate
    for (genvar i = 0; i < TAPS; i++) begin : g_amp
      assign amp[Q_BITS*i +: Q_BITS] = vector[i];
    end
  endgenerate

  // RECIPROCAL
  assign reciprocal_start = write_capture && (capture_row_group == column[3:2]);

  lce_reciprocal u_reciprocal (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_enable(test_enable),
    .start   (reciprocal_start),
    .pivot   (lane_result[column[1:0]]),
    .done    (reciprocal_done),
    .quotient(reciprocal),
    .clipped (reciprocal_clipped)
  );

  // PIVOT MULTIPLIER
  assign feed = (phase == PIVOT) && !feed_row[4] && !feed_gap;
  assign pivot_in_valid = feed | tag_data.pivot;
  assign pivot_scale = (phase == PIVOT) ? reciprocal : store_dout[RCP_BITS-1:0];

  lce_pivot_multiplier #(
    .TAG_BITS(4)
  ) u_pivot_multiplier (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(test_enable),
    .in_valid (pivot_in_valid),
    .value    (vector_value),
    .scale    (pivot_scale),
    .in_tag   (vector_index),
    .busy     (pivot_busy),
    .out_valid(pivot_out_valid),
    .out_tag  (pivot_out_row),
    .result   (pivot_result)
  );

  // RESULT STAGE
  // L by column after each row group, and u after every four rows.
  always_ff @(posedge datapath_clk) begin
    if (pivot_out_valid) begin
      stage[pivot_out_row[1:0]] <= pivot_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pending <= 1'b0;
      stage_addr <= '0;
      stage_keep <= '0;
    end else if (freeze || start) begin
      stage_pending <= 1'b0;
    end else begin
      stage_pending <= 1'b0;
      if (pivot_out_valid && (pivot_out_row[1:0] == 2'd3)) begin
        if (phase == PIVOT) begin
          stage_pending <= 1'b1;
          stage_addr <= {COLUMN_AREA, pivot_out_row[3:2], column};
          for (int q = 0; q < LANE_COUNT; q++) begin
            stage_keep[q] <= ({pivot_out_row[3:2], 2'(q)} > column);
          end
        end else if (phase == DIAGONAL) begin
          stage_pending <= 1'b1;
          stage_addr <= SCALED_BASE + 8'(pivot_out_row[3:2]);
          stage_keep <= 4'b1111;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < LANE_COUNT; q++) begin
      stage_word[Q_BITS*q +: Q_BITS] = stage_keep[q] ? stage[q] : '0;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      column <= '0;
      group <= '0;
      step <= '0;
      chain <= '0;
      in_chain <= 1'b0;
      hold <= '0;
      stream_done <= 1'b0;
      reciprocal_wait <= 1'b0;
      reciprocal_ready <= 1'b0;
      pivot_entry <= 1'b0;
      feed_row <= '0;
      feed_gap <= 1'b0;
      pivot_small <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      pivot_entry <= 1'b0;
      if (hold != '0) begin
        hold <= hold - 3'd1;
      end

      if (freeze) begin
        phase <= IDLE;
        stream_done <= 1'b0;
        reciprocal_wait <= 1'b0;
        reciprocal_ready <= 1'b0;
        feed_row <= 5'd16;
        feed_gap <= 1'b0;
        hold <= '0;
      end else if (start) begin
        phase <= FACTOR;
        column <= '0;
        group <= '0;
        step <= '0;
        stream_done <= 1'b0;
        reciprocal_wait <= 1'b0;
        reciprocal_ready <= 1'b0;
        feed_row <= 5'd16;
        feed_gap <= 1'b0;
        hold <= '0;
        pivot_small <= 1'b0;
      end else begin
        // RECIPROCAL HANDSHAKE
        if (reciprocal_start) begin
          reciprocal_wait <= 1'b1;
        end else if (reciprocal_wait && reciprocal_done) begin
          reciprocal_wait <= 1'b0;
          reciprocal_ready <= 1'b1;
          pivot_small <= pivot_small | reciprocal_clipped;
        end

        // FEED
        if (feed) begin
          feed_row <= feed_row + 5'd1;
          feed_gap <= (feed_row[1:0] == 2'd3);
        end else begin
          feed_gap <= 1'b0;
        end

        case (phase)
          FACTOR: begin
            if (read_issue) begin
              if (step != column) begin
                step <= step + 4'd1;
              end else if (group != 2'd3) begin
                group <= group + 2'd1;
                step <= '0;
              end else begin
                stream_done <= 1'b1;
              end
            end
            if (stream_done && !tags_busy && (capture_valid == '0) && reciprocal_ready) begin
              phase <= PIVOT;
              pivot_entry <= 1'b1;
              feed_row <= {1'b0, column} + 5'd1;
              step <= '0;
              stream_done <= (column == 4'd15);
            end
          end

          PIVOT: begin
            if (read_issue) begin
              if (step != column) begin
                step <= step + 4'd1;
              end else begin
                stream_done <= 1'b1;
              end
            end
            if (stream_done && !tags_busy && feed_row[4] && !feed_gap && !pivot_busy
                && !stage_pending && !pivot_entry) begin
              step <= '0;
              stream_done <= 1'b0;
              reciprocal_ready <= 1'b0;
              if (column == 4'd15) begin
                phase <= FORWARD;
                group <= '0;
                in_chain <= 1'b0;
              end else begin
                phase <= FACTOR;
                column <= next_column;
                group <= next_column[3:2];
              end
            end
          end

          // Five idle cycles after a row finishes let its result reach the work
          // vector before the next read broadcasts it.
          FORWARD: begin
            if (read_issue) begin
              if (in_chain) begin
                hold <= 3'd5;
                if (chain != 2'd2) begin
                  chain <= chain + 2'd1;
                end else if (group != 2'd3) begin
                  group <= group + 2'd1;
                  step <= '0;
                  in_chain <= 1'b0;
                end else begin
                  stream_done <= 1'b1;
                end
              end else if (read_tag.last) begin
                hold <= 3'd5;
                in_chain <= 1'b1;
                chain <= '0;
              end else begin
                step <= step + 4'd1;
              end
            end
            if (stream_done && !tags_busy && (capture_valid == '0)) begin
              phase <= DIAGONAL;
              step <= '0;
              stream_done <= 1'b0;
              in_chain <= 1'b0;
            end
          end

          DIAGONAL: begin
            if (read_issue) begin
              if (step != 4'd15) begin
                step <= step + 4'd1;
              end else begin
                stream_done <= 1'b1;
              end
            end
            if (stream_done && !tags_busy && !pivot_busy && !stage_pending) begin
              phase <= BACK;
              group <= 2'd3;
              step <= '0;
              in_chain <= 1'b0;
              stream_done <= 1'b0;
            end
          end

          BACK: begin
            if (read_issue) begin
              if (in_chain) begin
                hold <= 3'd5;
                if (chain != 2'd2) begin
                  chain <= chain + 2'd1;
                end else if (group != 2'd0) begin
                  group <= group - 2'd1;
                  step <= '0;
                  in_chain <= 1'b0;
                end else begin
                  stream_done <= 1'b1;
                end
              end else if (read_tag.last) begin
                hold <= 3'd5;
                in_chain <= 1'b1;
                chain <= '0;
              end else begin
                step <= step + 4'd1;
              end
            end
            if (stream_done && !tags_busy && (capture_valid == '0)) begin
              phase <= IDLE;
              stream_done <= 1'b0;
              in_chain <= 1'b0;
              done <= 1'b1;
            end
          end

          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
