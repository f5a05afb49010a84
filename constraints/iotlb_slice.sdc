# ============================================================================
# iotlb_slice.sdc : slice partition constraints, func and shift
# ============================================================================

# Times are in ps and capacitances in fF. MODE (func or shift) comes from the
# caller as a Tcl or environment variable and defaults to func.
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$MODE ni {func shift}} {
  error "iotlb_slice.sdc: unknown mode $MODE"
}

# ============================================================================
# Clock clk
# ============================================================================
set clk_period [expr {$MODE eq "shift" ? 5000 : 888}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================
# scan_en is held low in func and high in shift, so that each mode times
# exactly one side of the scan multiplexers.
set_case_analysis [expr {$MODE eq "shift" ? 1 : 0}] [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
# The timing views of the slice are written without driving cells, because
# the tool counts the clock port's driver into every arc (see
# iotlb_slice_views.sdc).
if {![info exists sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Macros with a typical view only
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ============================================================================
# Port budgets on clk
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Fabric port
set fabric_in  [get_ports {fab_req_valid fab_req_flit* fab_rsp_ready}]
set fabric_out [get_ports {fab_req_ready fab_rsp_valid fab_rsp_flit*}]
set_input_delay  {*}$core -max 320 $fabric_in
set_input_delay  {*}$core -min 0   $fabric_in
set_output_delay {*}$core -max 320 $fabric_out
set_output_delay {*}$core -min 0   $fabric_out

# Ports facing the top
# Every east-edge port meets a top register one hop away. The slice-to-crossbar
# hop takes about 600 ps of top clock-to-output, wire and repeaters, so the
# outside budget is 600 ps and the slice keeps 888 - 27 - 600 = 261 ps between
# its pin and its own register. The synchronised reset arrives the same way.
set top_in [get_ports {
  rst_n
  xb_req_ready xb_rsp_valid xb_rsp_flit*
  walk_req_ready walk_rsp_*
  fault_ready
  cmd_valid cmd_op* cmd_entry* cmd_stream* cmd_vpn*
}]
set top_out [get_ports {
  xb_req_valid xb_req_flit* xb_rsp_ready
  walk_req_valid walk_req_entry* walk_req_stream* walk_req_vpn*
  fault_valid fault_entry* fault_stream* fault_vpn* fault_cause* fault_write
  cmd_done stat_* ev_*
}]
set_input_delay  {*}$core -max 600 $top_in
set_input_delay  {*}$core -min 0   $top_in
set_output_delay {*}$core -max 600 $top_out
set_output_delay {*}$core -min 0   $top_out

# Scan chains
# The chains pass through the top from its own scan pins, so in shift the
# top's 2,000 ps tester budget grows by the same 600 ps hop. In func the
# chains carry no data and take the hop alone.
set scan_budget [expr {$MODE eq "shift" ? 2600 : 600}]
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0            $scan_out
