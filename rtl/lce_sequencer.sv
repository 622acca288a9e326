// Runs one estimate at a time through correlation, Gram build, solve and set-up.
module lce_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,
  input  logic        field_sync,
  input  logic        capture_start,
  input  logic        capture_done,
  output logic        ring_release,
  output logic        correlate_start,
  input  logic        correlate_done,
  output logic        gram_start,
  input  logic        gram_done,
  output logic        solve_start,
  input  logic        solve_done,
  output logic        estimate_valid,
  output logic [2:0]  estimate_slot,
  input  logic        setup_done,
  output logic        estimate_done,
  output logic        slot_clear,
  output logic [2:0]  slot_index,
  output logic        busy,
  output logic        abandoned,
  output logic        slots_invalid,
  output logic [15:0] estimate_cycles,
  input  logic        segment_strobe,
  output logic        segment_strobe_middle,
  output logic        field_sync_middle
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    GRAM,
    SOLVE,
    SETUP
  } state_t;

  state_t      state;
  logic [2:0]  field_count;
  logic [2:0]  capture_slot;
  logic [15:0] cycle_count;
  logic        capturing;
  logic        freeze_seen;

  // STROBE PIPE, MIDDLE OF THE LOWER ARM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_strobe_middle <= 1'b0;
      field_sync_middle <= 1'b0;
    end else begin
      segment_strobe_middle <= segment_strobe;
      field_sync_middle <= field_sync;
    end
  end

  // BIST OVERWRITES THE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_seen <= 1'b0;
      slots_invalid <= 1'b0;
    end else begin
      freeze_seen <= freeze;
      slots_invalid <= freeze && !freeze_seen;
    end
  end

  // FIELD SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 3'd7;
      slot_clear <= 1'b0;
    end else begin
      slot_clear <= field_sync;
      if (field_sync) begin
        field_count <= field_count + 3'd1;
      end
    end
  end

  assign slot_index = field_count;

  // capture_start follows its field sync by one cycle, so the count has
  // already moved to the captured field. A field sync in that same cycle
  // belongs to the next field, which is missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_slot <= 3'd0;
    end else if (capture_start) begin
      capture_slot <= field_count;
    end
  end

  // CAPTURE IN PROGRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
    end else if (freeze || capture_done) begin
      capturing <= 1'b0;
    end else if (capture_start) begin
      capturing <= 1'b1;
    end
  end

  // ESTIMATE STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      correlate_start <= 1'b0;
      gram_start <= 1'b0;
      solve_start <= 1'b0;
      estimate_valid <= 1'b0;
      estimate_slot <= 3'd0;
      estimate_done <= 1'b0;
      ring_release <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      correlate_start <= 1'b0;
      gram_start <= 1'b0;
      solve_start <= 1'b0;
      estimate_valid <= 1'b0;
      estimate_done <= 1'b0;
      ring_release <= 1'b0;
      abandoned <= 1'b0;
      if (freeze) begin
        if (state != IDLE || capturing) begin
          abandoned <= 1'b1;
        end
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (capture_done) begin
              correlate_start <= 1'b1;
              estimate_slot <= capture_slot;
              state <= CORRELATE;
            end
          end
          CORRELATE: begin
            if (correlate_done) begin
              gram_start <= 1'b1;
              state <= GRAM;
            end
          end
          GRAM: begin
            if (gram_done) begin
              solve_start <= 1'b1;
              state <= SOLVE;
            end
          end
          SOLVE: begin
            if (solve_done) begin
              estimate_valid <= 1'b1;
              state <= SETUP;
            end
          end
          SETUP: begin
            if (setup_done) begin
              estimate_done <= 1'b1;
              ring_release <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // ESTIMATE TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      estimate_cycles <= 16'd0;
    end else begin
      if (state == IDLE) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (state == SETUP && setup_done) begin
        estimate_cycles <= cycle_count;
      end
    end
  end

endmodule
