# MODE
# The flow reads these constraints without a mode, and then times the functional clocks with the scan
# controls free, so that shift paths get hold repair too.
set flow_constraints [expr {![info exists SIGNOFF_MODE]}]
if {$flow_constraints} {
  set SIGNOFF_MODE func
}
set clk_periods {func 8.695 shift 40.0}
set clk_period [dict get $clk_periods $SIGNOFF_MODE]
set apb_period [dict get {func 20.0 shift 40.0} $SIGNOFF_MODE]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT GROUPS
set symbol_inputs [get_ports {sym_data[*] sym_valid sym_field_sync sym_field_odd sym_segment_sync}]
set tap_inputs [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_index[*] tap_delay[*] tap_amp[*] tap_last}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_outputs [get_ports {bist_dout[*]}]
set scan_controls [get_ports {scan_en scan_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_inputs [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]
set resets [get_ports {rst_n apb_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $resets
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $symbol_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tap_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $bist_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_controls
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_scan_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_scan_inputs

set_load -pin_load 0.030 $tap_outputs
set_load -pin_load 0.020 $apb_outputs
set_load -pin_load 0.020 $bist_outputs
set_load -pin_load 0.020 $core_scan_outputs
set_load -pin_load 0.020 $apb_scan_outputs

set_max_fanout 8 [current_design]
# A data edge takes at most an eighth of the core period (1.09 ns), rounded down to 1.0 ns, so that no
# net spends a large part of the cycle between levels (Lambro-CE specification, Timing budgets).
set_max_transition 1.0 [current_design]

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set_input_delay {*}$core_reference -max 3.5 $symbol_inputs
set_input_delay {*}$core_reference -min 0.0 $symbol_inputs

set_input_delay {*}$core_reference -max 4.8 $tap_inputs
set_input_delay {*}$core_reference -min 0.0 $tap_inputs
set_output_delay {*}$core_reference -max 4.8 $tap_outputs
set_output_delay {*}$core_reference -min 0.0 $tap_outputs

set_input_delay {*}$core_reference -max 3.5 $bist_inputs
set_input_delay {*}$core_reference -min 0.0 $bist_inputs
set_output_delay {*}$core_reference -max 3.5 $bist_outputs
set_output_delay {*}$core_reference -min 0.0 $bist_outputs

set core_scan_delay [expr {0.25 * $clk_period}]
set_input_delay {*}$core_reference -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
# The scan controls are referenced to clk alone, so their paths into the APB domain fall under the crossing bound.
set_input_delay {*}$core_reference -max $core_scan_delay $scan_controls
set_input_delay {*}$core_reference -min 0.0 $scan_controls
if {$flow_constraints} {
  # scan_en and scan_mode are held at 0 in functional use and change only in scan test, where both
  # clocks run at the shift period and the tester drives them a quarter period after a clk edge
  # (Lambro-CE specification, Scan test). They must settle by the next edge of the shift clock, not
  # within a functional period. The modes that sign-off judges hold both by case analysis, so this
  # applies to the flow alone.
  set shift_period [dict get $clk_periods shift]
  set_input_delay {*}$core_reference -max [expr {0.25 * $shift_period}] $scan_controls
  set_max_delay $shift_period -ignore_clock_latency -from $scan_controls
}

# APB CLOCK INTERFACES
set apb_reference [at_mean_arrival apb_clk]

set_input_delay {*}$apb_reference -max 8.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

set apb_scan_delay [expr {0.25 * $apb_period}]
set_input_delay {*}$apb_reference -max $apb_scan_delay $apb_scan_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_reference -max $apb_scan_delay $apb_scan_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_scan_outputs

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers, so only their arrival is bounded.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# The release is timed by the synchronizers, so the raw reset has no hold requirement.
set_false_path -hold -from $resets

# CROSSINGS BETWEEN CLK AND APB_CLK
# The clocks are asynchronous and every crossing ends on a synchronizer or on data held by a handshake, so the delay is bounded below a core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound applies from the APB side into the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
