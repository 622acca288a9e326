// Core-domain half of the register file: staging, active configuration, status and windows.
module lce_apb_core (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the APB half
  input  logic        request,
  input  logic        apb_up,
  input  logic        core_down_seen,
  input  logic        done_seen,
  input  logic [1:0]  request_kind,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        core_up,
  output logic        apb_down_seen,
  output logic        done_pending,
  output logic [31:0] response_data,
  output logic        response_error,

  // Core side
  input  logic        field_sync,
  output logic [5:0]  k,
  output logic [15:0] loading,
  output logic        config_ready,
  input  logic        estimate_done,
  input  logic [2:0]  estimate_slot,
  input  logic        busy,
  input  logic        late,
  input  logic        overrun,
  input  logic        missed,
  input  logic        abandoned,
  input  logic        pivot,
  input  logic [7:0]  slot_valid,
  input  logic [15:0] estimate_cycles,
  output logic        window_request,
  output logic        window_history,
  output logic [7:0]  window_address,
  input  logic        window_valid,
  input  logic        window_error,
  input  logic [31:0] window_data
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_CYCLES = 10'h006;

  localparam logic [5:0] K_RESET = 6'd5;
  localparam logic [15:0] LOADING_RESET = 16'h0080;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WINDOW,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        apb_up_sync;
  logic        core_down_seen_sync;
  logic        done_seen_sync;
  logic        take_request;
  logic [1:0]  kind;              // request as taken in this domain
  logic [9:0]  address;
  logic [31:0] data;
  logic [5:0]  staging_k;
  logic [15:0] staging_loading;
  logic [4:0]  sticky;            // LATE, OVERRUN, MISSED, ABANDONED, PIVOT
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [2:0]  last_slot;
  logic [31:0] status_word;

  // SYNCHRONIZERS
  lce_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  lce_sync u_apb_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_up),
    .q    (apb_up_sync)
  );

  lce_sync u_core_down_seen_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_down_seen),
    .q    (core_down_seen_sync)
  );

  lce_sync u_done_seen_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (done_seen),
    .q    (done_seen_sync)
  );

  // LINK STATE
  // After a core reset the core half stays down until the APB half has seen
  // it down and dropped its request, so a short reset is never missed there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      apb_down_seen <= 1'b0;
    end else begin
      if (core_down_seen_sync && !request_sync) begin
        core_up <= 1'b1;
      end
      apb_down_seen <= !apb_up_sync && (state == IDLE) && !acknowledge;
    end
  end

  // REQUEST HANDSHAKE
  assign take_request = (state == IDLE) && request_sync && !acknowledge && core_up && apb_up_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      window_request <= 1'b0;
    end else begin
      window_request <= 1'b0;
      if (!apb_up_sync) begin
        state <= IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (take_request) begin
              state <= EXECUTE;
            end
          end
          EXECUTE: begin
            if ((kind == KIND_READ) && (address[9:8] != 2'b00 || address[7:4] == 4'h4)) begin
              window_request <= 1'b1;
              state <= WINDOW;
            end else begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
          end
          WINDOW: begin
            if (window_valid) begin
              acknowledge <= 1'b1;
              state <= ANSWER;
            end
          end
          default: begin
            if (!request_sync) begin
              acknowledge <= 1'b0;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // The request fields are stable while the request is up, so they are taken once.
  always_ff @(posedge clk) begin
    if (take_request) begin
      kind <= request_kind;
      address <= request_address;
      data <= request_data;
    end
  end

  assign window_history = address[8];
  assign window_address = address[8] ? address[7:0] : {4'd0, address[3:0]};

  // RESPONSE
  // Loaded only before the acknowledge rises and held until the next request.
  assign status_word = {13'd0, last_slot, slot_valid, 2'd0, sticky, busy};

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= 1'b0;
      if (address == WORD_CYCLES) begin
        response_data <= {16'd0, estimate_cycles};
      end else begin
        response_data <= status_word;
      end
    end else if (state == WINDOW && window_valid) begin
      response_error <= window_error;
      response_data <= window_data;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_k <= K_RESET;
      staging_loading <= LOADING_RESET;
      config_ready <= 1'b0;
      k <= K_RESET;
      loading <= LOADING_RESET;
    end else begin
      if (state == EXECUTE && kind == KIND_CONFIG) begin
        staging_k <= data[21:16];
        staging_loading <= data[15:0];
        config_ready <= 1'b1;
      end
      if (field_sync && config_ready) begin
        k <= staging_k;
        loading <= staging_loading;
      end
    end
  end

  // STATUS
  assign sticky_set = {pivot, abandoned, missed, overrun, late};
  assign sticky_clear = (state == EXECUTE && kind == KIND_STATUS) ? data[5:1] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      last_slot <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (estimate_done) begin
        last_slot <= estimate_slot;
      end
    end
  end

  // ESTIMATE EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else if (!apb_up_sync) begin
      done_pending <= 1'b0;
    end else if (estimate_done) begin
      done_pending <= 1'b1;
    end else if (done_seen_sync) begin
      done_pending <= 1'b0;
    end
  end

endmodule
