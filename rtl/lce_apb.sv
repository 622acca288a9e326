// APB3 register file with the crossing to its core-domain half.
module lce_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        clk,
  input  logic        rst_n,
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

  localparam logic [31:0] ID_VALUE = 32'h4C43_0001;
  localparam logic [5:0] K_RESET = 6'd5;
  localparam logic [15:0] LOADING_RESET = 16'h0080;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    CONFIG_WAIT
  } state_t;

  logic        apb_reset_n;
  state_t      state;

  // Address decode
  logic [9:0]  word;
  logic        aligned;
  logic        hit_id;
  logic        hit_config;
  logic        hit_loading;
  logic        hit_irq_enable;
  logic        hit_irq_status;
  logic        hit_status;
  logic        hit_cycles;
  logic        hit_tap;
  logic        hit_history;
  logic        hit_local;
  logic        hit_core;
  logic        access_error;
  logic        setup;
  logic [31:0] local_data;

  // Registers
  logic [5:0]  config_k;
  logic [15:0] config_loading;
  logic        irq_enable;
  logic        irq_status;
  logic        irq_set;
  logic        irq_clear;
  logic        write_config;

  // Crossing
  logic        request;
  logic        apb_up;
  logic        core_down_seen;
  logic        done_seen;
  logic [1:0]  request_kind;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        core_up;
  logic        apb_down_seen;
  logic        done_pending;
  logic [31:0] response_data;
  logic        response_error;
  logic        acknowledge_sync;
  logic        core_up_sync;
  logic [1:0]  settle;            // synchronizers refilled after the APB reset
  logic        core_down;
  logic        apb_down_seen_sync;
  logic        done_pending_sync;
  logic        channel_idle;
  logic        config_pending;
  logic        config_in_flight;
  logic        launched;
  logic        launch_config;
  logic        launch_access;
  logic        access_answered;

  // RESET
  lce_reset_sync u_reset_sync (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_reset_n)
  );

  // SYNCHRONIZERS
  lce_sync u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(apb_reset_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  lce_sync u_core_up_sync (
    .clk  (apb_clk),
    .rst_n(apb_reset_n),
    .d    (core_up),
    .q    (core_up_sync)
  );

  lce_sync u_apb_down_seen_sync (
    .clk  (apb_clk),
    .rst_n(apb_reset_n),
    .d    (apb_down_seen),
    .q    (apb_down_seen_sync)
  );

  lce_sync u_done_pending_sync (
    .clk  (apb_clk),
    .rst_n(apb_reset_n),
    .d    (done_pending),
    .q    (done_pending_sync)
  );

  // ADDRESS DECODE
  assign word = apb_paddr[11:2];
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign hit_id = (word == 10'h000);
  assign hit_config = (word == 10'h001);
  assign hit_loading = (word == 10'h002);
  assign hit_irq_enable = (word == 10'h003);
  assign hit_irq_status = (word == 10'h004);
  assign hit_status = (word == 10'h005);
  assign hit_cycles = (word == 10'h006);
  assign hit_tap = (word[9:4] == 6'h04);
  assign hit_history = (word[9:8] == 2'b01);
  assign hit_local = hit_id || hit_config || hit_loading || hit_irq_enable || hit_irq_status;
  assign hit_core = hit_status || hit_cycles || hit_tap || hit_history;
  assign access_error = !aligned || !(hit_local || hit_core)
                     || (apb_pwrite && (hit_id || hit_cycles || hit_tap || hit_history));
  // A transfer is taken in its setup phase, or in its access phase when the
  // setup phase fell in the reset release. Nothing is taken until the
  // synchronizers have refilled after an APB reset, because their reset
  // value would read as a core in reset.
  assign setup = apb_psel && (state == IDLE) && !apb_pready && settle[1];
  assign core_down = settle[1] && !core_up_sync;

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end
    if (hit_config) begin
      local_data = {26'd0, config_k};
    end
    if (hit_loading) begin
      local_data = {16'd0, config_loading};
    end
    if (hit_irq_enable) begin
      local_data = {31'd0, irq_enable};
    end
    if (hit_irq_status) begin
      local_data = {31'd0, irq_status};
    end
  end

  // ACCESS CONTROL
  // The master holds address, direction and data until apb_pready, so a
  // waiting write takes them from the bus when it completes.
  assign channel_idle = !request && !acknowledge_sync;
  assign launch_config = config_pending && channel_idle && apb_up && core_up_sync;
  assign launch_access = (state == CORE) && !launched && channel_idle && apb_up && core_up_sync
                      && !config_pending;
  assign access_answered = (state == CORE) && launched && acknowledge_sync && request;
  assign write_config = apb_pwrite && (hit_config || hit_loading)
                     && ((setup && !access_error && !config_in_flight)
                      || (state == CONFIG_WAIT && !config_in_flight));

  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      launched <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (setup) begin
            if (access_error) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (hit_core) begin
              if (core_down) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= '0;
              end else begin
                state <= CORE;
                launched <= 1'b0;
              end
            end else if (apb_pwrite && (hit_config || hit_loading) && config_in_flight) begin
              state <= CONFIG_WAIT;
            end else begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'd0 : local_data;
            end
          end
        end
        CORE: begin
          if (core_down) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= IDLE;
          end else if (launch_access) begin
            launched <= 1'b1;
          end else if (access_answered) begin
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= (apb_pwrite || response_error) ? 32'd0 : response_data;
            state <= IDLE;
          end
        end
        default: begin
          if (!config_in_flight) begin
            apb_pready <= 1'b1;
            apb_prdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST AND HELD DATA
  // A core reset ends any transfer at once. The configuration goes again
  // once the core half is back up.
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      config_pending <= 1'b1;
      config_in_flight <= 1'b0;
    end else begin
      if (core_down) begin
        request <= 1'b0;
        config_in_flight <= 1'b0;
      end else if (launch_config || launch_access) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        config_in_flight <= 1'b0;
      end
      if (launch_config) begin
        config_in_flight <= 1'b1;
      end

      if (core_down || write_config) begin
        config_pending <= 1'b1;
      end else if (launch_config) begin
        config_pending <= 1'b0;
      end
    end
  end

  // Loaded only while the channel is idle, so that no reset changes it under the core's sample.
  always_ff @(posedge apb_clk) begin
    if (launch_config) begin
      request_kind <= KIND_CONFIG;
      request_address <= '0;
      request_data <= {10'd0, config_k, config_loading};
    end else if (launch_access) begin
      request_kind <= apb_pwrite ? KIND_STATUS : KIND_READ;
      request_address <= word;
      request_data <= apb_pwdata;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // LINK STATE
  // Each side stays down after its own reset until the other side has seen it
  // down, and the APB half waits for the acknowledge to fall before it sends.
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_up <= 1'b0;
      core_down_seen <= 1'b0;
    end else begin
      if (apb_down_seen_sync && !acknowledge_sync) begin
        apb_up <= 1'b1;
      end
      core_down_seen <= core_down && !request;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      config_k <= K_RESET;
      config_loading <= LOADING_RESET;
    end else if (write_config) begin
      if (hit_config) begin
        config_k <= apb_pwdata[5:0];
      end
      if (hit_loading) begin
        config_loading <= apb_pwdata[15:0];
      end
    end
  end

  // INTERRUPT
  assign irq_set = done_pending_sync && !done_seen && apb_up;
  assign irq_clear = setup && !access_error && apb_pwrite && hit_irq_status && apb_pwdata[0];

  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      irq_enable <= 1'b1;
      irq_status <= 1'b0;
      done_seen <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      if (setup && !access_error && apb_pwrite && hit_irq_enable) begin
        irq_enable <= apb_pwdata[0];
      end
      if (irq_set) begin
        irq_status <= 1'b1;
      end else if (irq_clear) begin
        irq_status <= 1'b0;
      end
      done_seen <= done_pending_sync && apb_up;
      apb_irq <= irq_status && irq_enable;
    end
  end

  // CORE HALF
  lce_apb_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .apb_up         (apb_up),
    .core_down_seen (core_down_seen),
    .done_seen      (done_seen),
    .request_kind   (request_kind),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .core_up        (core_up),
    .apb_down_seen  (apb_down_seen),
    .done_pending   (done_pending),
    .response_data  (response_data),
    .response_error (response_error),
    .field_sync     (field_sync),
    .k              (k),
    .loading        (loading),
    .config_ready   (config_ready),
    .estimate_done  (estimate_done),
    .estimate_slot  (estimate_slot),
    .busy           (busy),
    .late           (late),
    .overrun        (overrun),
    .missed         (missed),
    .abandoned      (abandoned),
    .pivot          (pivot),
    .slot_valid     (slot_valid),
    .estimate_cycles(estimate_cycles),
    .window_request (window_request),
    .window_history (window_history),
    .window_address (window_address),
    .window_valid   (window_valid),
    .window_error   (window_error),
    .window_data    (window_data)
  );

endmodule
