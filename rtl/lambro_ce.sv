// Training-field least-squares channel estimator of the 8-VSB demodulator.
module lambro_ce
  import lce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] sym_data,
  input  logic        sym_valid,
  input  logic        sym_field_sync,
  input  logic        sym_field_odd,
  input  logic        sym_segment_sync,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [3:0]  tap_index,
  output logic [9:0]  tap_delay,
  output logic [15:0] tap_amp,
  output logic        tap_last,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET
  logic core_rst_n;

  lce_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // SCAN PORTS, STITCHED IN LAYOUT
  assign scan_out = 16'd0;

  // BIST ACCESS
  logic [4:0]  macro_bist_en;
  logic [4:0]  macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [8:0]  macro_bist_addr;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_bist_bm;
  logic        func_hold;
  logic        freeze;
  logic [31:0] buf0_dout;
  logic [31:0] buf1_dout;
  logic [31:0] table_dout;
  logic [63:0] store_dout;
  logic [31:0] history_dout;

  lce_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .bist_dout        (bist_dout),
    .macro_bist_en    (macro_bist_en),
    .macro_bist_men   (macro_bist_men),
    .macro_bist_wen   (macro_bist_wen),
    .macro_bist_ren   (macro_bist_ren),
    .macro_bist_addr  (macro_bist_addr),
    .macro_bist_din   (macro_bist_din),
    .macro_bist_bm    (macro_bist_bm),
    .func_hold        (func_hold),
    .freeze           (freeze),
    .corr_buf0_dout   (buf0_dout),
    .corr_buf1_dout   (buf1_dout),
    .acorr_table_dout (table_dout),
    .matrix_store_dout(store_dout),
    .history_dout     (history_dout),
    .test_enable      (scan_en)
  );

  // CAPTURE
  logic                   segment_strobe;
  logic                   field_sync;
  logic                   config_ready;
  logic                   capture_start;
  logic                   capture_missed;
  logic                   capture_done;
  logic                   field_odd;
  logic                   ring_release;
  logic                   read_enable;
  logic [10:0]            read_offset;
  logic [SYMBOL_BITS-1:0] read_sample;
  logic                   buf0_men;
  logic                   buf0_wen;
  logic                   buf0_ren;
  logic [8:0]             buf0_addr;
  logic [31:0]            buf0_din;
  logic [31:0]            buf0_bm;
  logic                   buf1_men;
  logic                   buf1_wen;
  logic                   buf1_ren;
  logic [8:0]             buf1_addr;
  logic [31:0]            buf1_din;
  logic [31:0]            buf1_bm;

  lce_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .freeze          (freeze),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_field_sync  (sym_field_sync),
    .sym_field_odd   (sym_field_odd),
    .sym_segment_sync(sym_segment_sync),
    .segment_strobe  (segment_strobe),
    .field_sync      (field_sync),
    .field_enable    (config_ready),
    .capture_start   (capture_start),
    .capture_missed  (capture_missed),
    .capture_done    (capture_done),
    .field_odd       (field_odd),
    .buffer_release  (ring_release),
    .read_enable     (read_enable),
    .read_offset     (read_offset),
    .read_sample     (read_sample),
    .buf0_men        (buf0_men),
    .buf0_wen        (buf0_wen),
    .buf0_ren        (buf0_ren),
    .buf0_addr       (buf0_addr),
    .buf0_din        (buf0_din),
    .buf0_bm         (buf0_bm),
    .buf0_dout       (buf0_dout),
    .buf1_men        (buf1_men),
    .buf1_wen        (buf1_wen),
    .buf1_ren        (buf1_ren),
    .buf1_addr       (buf1_addr),
    .buf1_din        (buf1_din),
    .buf1_bm         (buf1_bm),
    .buf1_dout       (buf1_dout)
  );

  lce_sram_512x32 u_corr_buf0 (
    .clk      (clk),
    .men      (buf0_men),
    .wen      (buf0_wen),
    .ren      (buf0_ren),
    .addr     (buf0_addr),
    .din      (buf0_din),
    .bm       (buf0_bm),
    .dout     (buf0_dout),
    .func_hold(func_hold),
    .bist_en  (macro_bist_en[0]),
    .bist_men (macro_bist_men[0]),
    .bist_wen (macro_bist_wen),
    .bist_ren (macro_bist_ren),
    .bist_addr(macro_bist_addr),
    .bist_din (macro_bist_din[31:0]),
    .bist_bm  (macro_bist_bm[31:0]),
    .test_enable(scan_en)
  );

  lce_sram_512x32 u_corr_buf1 (
    .clk      (clk),
    .men      (buf1_men),
    .wen      (buf1_wen),
    .ren      (buf1_ren),
    .addr     (buf1_addr),
    .din      (buf1_din),
    .bm       (buf1_bm),
    .dout     (buf1_dout),
    .func_hold(func_hold),
    .bist_en  (macro_bist_en[1]),
    .bist_men (macro_bist_men[1]),
    .bist_wen (macro_bist_wen),
    .bist_ren (macro_bist_ren),
    .bist_addr(macro_bist_addr),
    .bist_din (macro_bist_din[31:0]),
    .bist_bm  (macro_bist_bm[31:0]),
    .test_enable(scan_en)
  );

  // SEQUENCER
  logic        correlate_start;
  logic        correlate_done;
  logic        gram_start;
  logic        gram_done;
  logic        solve_start;
  logic        solve_done;
  logic        estimate_valid;
  logic [2:0]  estimate_slot;
  logic        setup_done;
  logic        estimate_done;
  logic        slot_clear;
  logic [2:0]  slot_index;
  logic        estimate_busy;
  logic        abandoned;
  logic        slots_invalid;
  logic [15:0] estimate_cycles;
  logic        segment_strobe_middle;
  logic        field_sync_middle;

  lce_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .freeze               (freeze),
    .field_sync           (field_sync),
    .capture_start        (capture_start),
    .capture_done         (capture_done),
    .ring_release         (ring_release),
    .correlate_start      (correlate_start),
    .correlate_done       (correlate_done),
    .gram_start           (gram_start),
    .gram_done            (gram_done),
    .solve_start          (solve_start),
    .solve_done           (solve_done),
    .estimate_valid       (estimate_valid),
    .estimate_slot        (estimate_slot),
    .setup_done           (setup_done),
    .estimate_done        (estimate_done),
    .slot_clear           (slot_clear),
    .slot_index           (slot_index),
    .busy                 (estimate_busy),
    .abandoned            (abandoned),
    .slots_invalid        (slots_invalid),
    .estimate_cycles      (estimate_cycles),
    .segment_strobe       (segment_strobe),
    .segment_strobe_middle(segment_strobe_middle),
    .field_sync_middle    (field_sync_middle)
  );

  // CORRELATOR AND PICKER
  logic                     correlator_busy;
  logic                     correlator_release;
  logic                     corr_table_men;
  logic                     corr_table_wen;
  logic [8:0]               corr_table_addr;
  logic [31:0]              corr_table_din;
  logic [31:0]              corr_table_bm;
  logic                     result_valid;
  logic [LAG_BITS-1:0]      result_lag;
  logic [CORR_BITS-1:0]     result_corr;
  logic [TAPS*LAG_BITS-1:0] pick_lag;
  logic [TAPS*CORR_BITS-1:0] pick_corr;

  lce_correlator u_correlator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .freeze        (freeze),
    .test_enable   (scan_en),
    .start         (correlate_start),
    .field_odd     (field_odd),
    .busy          (correlator_busy),
    .buffer_release(correlator_release),
    .done          (correlate_done),
    .read_enable   (read_enable),
    .read_offset   (read_offset),
    .read_sample   (read_sample),
    .acorr_men     (corr_table_men),
    .acorr_wen     (corr_table_wen),
    .acorr_addr    (corr_table_addr),
    .acorr_din     (corr_table_din),
    .acorr_bm      (corr_table_bm),
    .result_valid  (result_valid),
    .result_lag    (result_lag),
    .result_corr   (result_corr)
  );

  lce_picker u_picker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .freeze      (freeze),
    .test_enable (scan_en),
    .clear       (correlate_start),
    .result_valid(result_valid),
    .result_lag  (result_lag),
    .result_corr (result_corr),
    .pick_lag    (pick_lag),
    .pick_corr   (pick_corr)
  );

  // AUTOCORRELATION TABLE
  logic        gram_table_men;
  logic        gram_table_ren;
  logic [8:0]  gram_table_addr;

  // The correlator writes and the Gram builder reads in different steps of one estimate.
  lce_sram_512x32 u_acorr_table (
    .clk      (clk),
    .men      (corr_table_men | gram_table_men),
    .wen      (corr_table_wen),
    .ren      (gram_table_ren),
    .addr     (corr_table_addr | gram_table_addr),
    .din      (corr_table_din),
    .bm       (corr_table_bm),
    .dout     (table_dout),
    .func_hold(func_hold),
    .bist_en  (macro_bist_en[2]),
    .bist_men (macro_bist_men[2]),
    .bist_wen (macro_bist_wen),
    .bist_ren (macro_bist_ren),
    .bist_addr(macro_bist_addr),
    .bist_din (macro_bist_din[31:0]),
    .bist_bm  (macro_bist_bm[31:0]),
    .test_enable(scan_en)
  );

  // GRAM BUILDER AND SOLVER
  logic [15:0]          loading;
  logic [K_BITS-1:0]    k;
  logic                 gram_store_men;
  logic                 gram_store_wen;
  logic [7:0]           gram_store_addr;
  logic [63:0]          gram_store_din;
  logic [63:0]          gram_store_bm;
  logic                 solver_store_men;
  logic                 solver_store_wen;
  logic                 solver_store_ren;
  logic [7:0]           solver_store_addr;
  logic [63:0]          solver_store_din;
  logic [63:0]          solver_store_bm;
  logic [TAPS*Q_BITS-1:0] amp;
  logic                 pivot_small;

  lce_gram u_gram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .capture_start(capture_start),
    .start      (gram_start),
    .freeze     (freeze),
    .test_enable(scan_en),
    .pick_lag   (pick_lag),
    .pick_corr  (pick_corr),
    .loading    (loading),
    .table_men  (gram_table_men),
    .table_ren  (gram_table_ren),
    .table_addr (gram_table_addr),
    .table_dout (table_dout),
    .store_men  (gram_store_men),
    .store_wen  (gram_store_wen),
    .store_addr (gram_store_addr),
    .store_din  (gram_store_din),
    .store_bm   (gram_store_bm),
    .done       (gram_done)
  );

  lce_solver u_solver (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (solve_start),
    .freeze     (freeze),
    .test_enable(scan_en),
    .store_men  (solver_store_men),
    .store_wen  (solver_store_wen),
    .store_ren  (solver_store_ren),
    .store_addr (solver_store_addr),
    .store_din  (solver_store_din),
    .store_bm   (solver_store_bm),
    .store_dout (store_dout),
    .done       (solve_done),
    .amp        (amp),
    .pivot_small(pivot_small)
  );

  // The Gram builder finishes before the solver starts.
  lce_sram_256x64 u_matrix_store (
    .clk      (clk),
    .men      (gram_store_men | solver_store_men),
    .wen      (gram_store_wen | solver_store_wen),
    .ren      (solver_store_ren),
    .addr     (gram_store_addr | solver_store_addr),
    .din      (gram_store_din | solver_store_din),
    .bm       (gram_store_bm | solver_store_bm),
    .dout     (store_dout),
    .func_hold(func_hold),
    .bist_en  (macro_bist_en[3]),
    .bist_men (macro_bist_men[3]),
    .bist_wen (macro_bist_wen),
    .bist_ren (macro_bist_ren),
    .bist_addr(macro_bist_addr[7:0]),
    .bist_din (macro_bist_din),
    .bist_bm  (macro_bist_bm),
    .test_enable(scan_en)
  );

  // INTERPOLATOR AND TAP LINK
  logic [7:0]  slot_valid;
  logic        late;
  logic        overrun;
  logic        history_men;
  logic        history_wen;
  logic        history_ren;
  logic [7:0]  history_addr;
  logic [31:0] history_din;
  logic [31:0] history_bm;
  logic        window_request;
  logic        window_history;
  logic [7:0]  window_address;
  logic        window_valid;
  logic        window_error;
  logic [31:0] window_data;

  lce_interp u_interp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .freeze        (freeze),
    .test_enable   (scan_en),
    .estimate_valid(estimate_valid),
    .estimate_lag  (pick_lag),
    .estimate_amp  (amp),
    .estimate_slot (estimate_slot),
    .setup_done    (setup_done),
    .segment_strobe(segment_strobe_middle),
    .field_sync    (field_sync_middle),
    .capture_start (capture_start),
    .k             (k),
    .slot_clear    (slot_clear),
    .slot_index    (slot_index),
    .clear_all     (slots_invalid),
    .slot_valid    (slot_valid),
    .late          (late),
    .overrun       (overrun),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_index     (tap_index),
    .tap_delay     (tap_delay),
    .tap_amp       (tap_amp),
    .tap_last      (tap_last),
    .history_men   (history_men),
    .history_wen   (history_wen),
    .history_ren   (history_ren),
    .history_addr  (history_addr),
    .history_din   (history_din),
    .history_bm    (history_bm),
    .history_dout  (history_dout),
    .window_request(window_request),
    .window_history(window_history),
    .window_address(window_address),
    .window_valid  (window_valid),
    .window_error  (window_error),
    .window_data   (window_data)
  );

  lce_sram_256x32 u_history (
    .clk      (clk),
    .men      (history_men),
    .wen      (history_wen),
    .ren      (history_ren),
    .addr     (history_addr),
    .din      (history_din),
    .bm       (history_bm),
    .dout     (history_dout),
    .func_hold(func_hold),
    .bist_en  (macro_bist_en[4]),
    .bist_men (macro_bist_men[4]),
    .bist_wen (macro_bist_wen),
    .bist_ren (macro_bist_ren),
    .bist_addr(macro_bist_addr[7:0]),
    .bist_din (macro_bist_din[31:0]),
    .bist_bm  (macro_bist_bm[31:0]),
    .test_enable(scan_en)
  );

  // REGISTER FILE
  lce_apb u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_mode      (scan_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .field_sync     (field_sync),
    .k              (k),
    .loading        (loading),
    .config_ready   (config_ready),
    .estimate_done  (estimate_done),
    .estimate_slot  (estimate_slot),
    .busy           (estimate_busy),
    .late           (late),
    .overrun        (overrun),
    .missed         (capture_missed),
    .abandoned      (abandoned),
    .pivot          (pivot_small & solve_done),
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
