# ============================================================================
# iotlb_top.sdc : bridge top constraints, func and shift
# ============================================================================

# Times are in ps and capacitances in fF. MODE (func or shift) comes from the
# caller as a Tcl or environment variable and defaults to func.
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$MODE ni {func shift}} {
  error "iotlb_top.sdc: unknown mode $MODE"
}

# ============================================================================
# Clock clk
# ============================================================================
set clk_period [expr {$MODE eq "shift" ? 5000 : 888}]
create_clock -name clk -period $clk_period [get_ports clk]

# ============================================================================
# Clock ctl_clk
# ============================================================================
# ctl_clk is created on the output of the control clock gate, not on its
# enable register, so that the tree builder starts a tree there and the timer
# takes its latency through the gate. In func the gate passes the clk edge
# after each edge that samples ctl_clk_en high (edges 1, 2 and 5 of clk). In
# shift scan_en opens the gate and ctl_clk follows clk.
set ctl_gate_out [get_pins u_ctl_gate.u_cell/GCLK]
if {$MODE eq "shift"} {
  create_generated_clock -name ctl_clk -source [get_ports clk] -master_clock clk -divide_by 1 $ctl_gate_out
} else {
  create_generated_clock -name ctl_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} $ctl_gate_out
}

# Uncertainty of both clocks
set_clock_uncertainty -setup 27 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# ============================================================================
# Mode
# ============================================================================
# scan_en is held low in func and high in shift, so that each mode times
# exactly one side of the scan multiplexers and of the control clock gate.
set_case_analysis [expr {$MODE eq "shift" ? 1 : 0}] [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Walk cache macros with a typical view only
set typical_macros [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ============================================================================
# Port budgets on clk
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Fabric ports
set fabric_in  [get_ports {fab*_req_valid fab*_req_flit* fab*_rsp_ready}]
set fabric_out [get_ports {fab*_req_ready fab*_rsp_valid fab*_rsp_flit*}]
set_input_delay  {*}$core -max 320 $fabric_in
set_input_delay  {*}$core -min 0   $fabric_in
set_output_delay {*}$core -max 320 $fabric_out
set_output_delay {*}$core -min 0   $fabric_out

# Link ports
set link_in  [get_ports {lnk*_tx_credit lnk*_rx_valid lnk*_rx_flit*}]
set link_out [get_ports {lnk*_tx_valid lnk*_tx_flit* lnk*_rx_credit}]
set_input_delay  {*}$core -max 355 $link_in
set_input_delay  {*}$core -min 0   $link_in
set_output_delay {*}$core -max 355 $link_out
set_output_delay {*}$core -min 0   $link_out

# Walker AXI4 port
set walker_in  [get_ports {ptw_arready ptw_rvalid ptw_rdata* ptw_rid* ptw_rresp* ptw_rlast}]
set walker_out [get_ports {ptw_arvalid ptw_araddr* ptw_arid* ptw_arlen* ptw_arsize* ptw_arburst* ptw_rready}]
set_input_delay  {*}$core -max 480 $walker_in
set_input_delay  {*}$core -min 0   $walker_in
set_output_delay {*}$core -max 480 $walker_out
set_output_delay {*}$core -min 0   $walker_out

# Control clock phase
# ctl_clk_en comes from the clock controller beside the south-edge pins and
# goes straight into the enable register, so it takes the walker's budget.
set phase_in [get_ports ctl_clk_en]
set_input_delay {*}$core -max 480 $phase_in
set_input_delay {*}$core -min 0   $phase_in

# Scan chains
# In shift the tester takes 2,000 ps each way (40% of the shift period). In
# func the chains carry no data and take the fabric budget.
set scan_budget [expr {$MODE eq "shift" ? 2000 : 320}]
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0            $scan_out

# ============================================================================
# Port budgets on ctl_clk
# ============================================================================
set control [at_mean_arrival ctl_clk]

# AXI4-Lite port and interrupt
set csr_in  [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp* csr_irq}]
set_input_delay  {*}$control -max 890 $csr_in
set_input_delay  {*}$control -min 0   $csr_in
set_output_delay {*}$control -max 890 $csr_out
set_output_delay {*}$control -min 0   $csr_out

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and ctl_rst_n are asserted asynchronously into their synchronisers.
# The assertion is bounded at one core period so that the reset reaches every
# synchroniser within a cycle; hold has no meaning for an asynchronous edge.
set resets [get_ports {rst_n ctl_rst_n}]
set_max_delay 888 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $resets
