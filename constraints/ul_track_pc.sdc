# Timing constraints of ul_track_pc

# The mode comes from sdc_mode (func.sdc, shift.sdc) or from SIGNOFF_MODE.
# Without either, as in the layout flow, scan_en and test_mode stay free so
# that shift and capture paths are repaired along with the functional ones.
# That merged mode times each path at its tightest sign-off requirement:
# functional paths at the functional periods, and the scan data pins and
# scan_en at the shift period.
if {[info exists sdc_mode]} {
  set timing_mode $sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode flow
}

set shift_period 40.0
if {$timing_mode eq "shift"} {
  set clk_period $shift_period
  set pclk_period $shift_period
} else {
  set clk_period 9.645
  set pclk_period 20.0
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$timing_mode eq "func"} {
  # Functional mode: the clock gates and reset synchronizers work normally
  # and every flop takes its functional input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  # Scan mode: the clock gates pass the clock and the reset synchronizers
  # follow their pins, while scan_en selects shift or capture.
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# rake interface
set rake_inputs [get_ports {rake_rep_valid rake_rep_data[*] rake_cmd_ready}]
set rake_outputs [get_ports {rake_rep_ready rake_cmd_valid rake_cmd_data[*]}]
set_input_delay {*}$core_clock -max 3.9 $rake_inputs
set_input_delay {*}$core_clock -min 0.0 $rake_inputs
set_output_delay {*}$core_clock -max 3.9 $rake_outputs
set_output_delay {*}$core_clock -min 0.0 $rake_outputs

# searcher interface
set search_inputs [get_ports {srch_valid srch_user[*] srch_bin[*] srch_power[*]}]
set_input_delay {*}$core_clock -max 4.3 $search_inputs
set_input_delay {*}$core_clock -min 0.0 $search_inputs
set_output_delay {*}$core_clock -max 4.3 [get_ports srch_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports srch_ready]

# decoder results, strobes and TPC
set decoder_inputs [get_ports {crc_valid crc_user[*] crc_ok slot_strobe frame_strobe}]
set_input_delay {*}$core_clock -max 5.0 $decoder_inputs
set_input_delay {*}$core_clock -min 0.0 $decoder_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports {tpc_valid tpc_user[*] tpc_up}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tpc_valid tpc_user[*] tpc_up}]

# memory test
set mbist_inputs [get_ports {mbist_en mbist_sel[*] mbist_addr[*] mbist_wdata[*] mbist_write mbist_read}]
set_input_delay {*}$core_clock -max 5.0 $mbist_inputs
set_input_delay {*}$core_clock -min 0.0 $mbist_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports {mbist_rdata[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {mbist_rdata[*]}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan, a quarter of the clock period at each end
# The scan inputs feed only scan data pins, which shift alone uses, so the
# merged mode gives them the shift mode's budget. The scan outputs are
# driven by functional registers and keep the functional budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.25 * $clk_period}]
set apb_scan_budget [expr {0.25 * $pclk_period}]
set shift_budget [expr {0.25 * $shift_period}]
set scan_in_budget $scan_budget
set apb_scan_in_budget $apb_scan_budget
if {$timing_mode eq "flow"} {
  set scan_in_budget $shift_budget
  set apb_scan_in_budget $shift_budget
}
set_input_delay {*}$core_clock -max $scan_in_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_scan_in_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# scan_en counts from clk, and its paths to pclk flops are crossings. The
# functional mode holds it at 0, and it toggles only in shift, so the
# merged mode bounds it by the shift period and keeps its hold check.
if {$timing_mode ne "func"} {
  set_input_delay {*}$core_clock -max $shift_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}
if {$timing_mode eq "flow"} {
  set_max_delay $shift_period -from [get_ports scan_en]
}

# scan data pins
# Only shift moves data through a scan flop's SCD pin, so the merged mode
# bounds those paths by the shift period and keeps their hold checks. The
# pins exist once the flops are swapped for their scan twins, after which
# the flow reads this file again.
if {$timing_mode eq "flow"} {
  set scan_data_pins [get_pins -quiet */SCD]
  if {[llength $scan_data_pins]} {
    set_max_delay $shift_period -to $scan_data_pins
  }
}

# test mode in the merged mode
# test_mode is 0 in the functional mode and 1 in shift, and it changes only
# with the block idle, so no sign-off mode times a path from it. The merged
# mode leaves it untimed as well, and the flow repairs its net only for
# slew, capacitance and fanout.
if {$timing_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# clock crossings
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# Configuration, status and indirect accesses cross through synchronized
# four-phase handshakes on held registers. Bound each crossing by the faster
# period, so that every held bit settles before the request that it travels
# with can be seen on the other side, and leave hold to the handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets

# The resets assert asynchronously and release through a synchronizer in
# their own domain, so bound the pin to its first stage by that domain's
# period and leave hold to the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
