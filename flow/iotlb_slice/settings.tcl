# ============================================================================
# settings.tcl : slice floorplan, grid, scan and placement settings
# ============================================================================

# ============================================================================
# Core and die
# ============================================================================
# The core is sized from the netlist: cell and macro area over core area.
# The outline is then held at the one that the top's floorplan and the
# outline goal (20,420 um2) were set on, and the netlist must take the
# starting utilization of that core within half a point.
set site_name           asap7sc7p5t
set core_utilization    0.46
set core_aspect         [expr {110.0 / 190.0}]
set core_margin         1.08
set die_outline         {187.056 109.080}

# ============================================================================
# Macros
# ============================================================================
set tlb_master          fakeram_256x64
set tlb_count           4
set tlb_west_strip      20.0
set tlb_channel         20.0
set tlb_row_gap         10.0

set buffer_master       fakeram7_64x256
set buffer_count        2
set buffer_east_strip   15.0
set buffer_row_gap      10.0

# Rows are kept this far from every macro edge.
set macro_halo          2.0

# ============================================================================
# Taps
# ============================================================================
# A cell must lie within 30 um of a tap on both wells; rows alternate, so
# a step of 24 um leaves every cell within 12 um.
set tap_distance        24.0
set tap_limit           30.0

# ============================================================================
# Pins, south to north on each edge
# ============================================================================
set pin_layer           M4
set pin_corner_space    2.0
set pins_west {
  fab_req_valid fab_req_flit fab_req_ready
  fab_rsp_ready fab_rsp_flit fab_rsp_valid
}
set pins_east {
  xb_rsp_valid xb_rsp_flit xb_rsp_ready
  walk_rsp_valid walk_rsp_entry walk_rsp_fault walk_rsp_cause walk_rsp_ppn
  walk_rsp_read walk_rsp_write
  walk_req_valid walk_req_ready walk_req_entry walk_req_stream walk_req_vpn
  clk rst_n scan_en scan_in scan_out
  cmd_valid cmd_op cmd_entry cmd_stream cmd_vpn cmd_done
  fault_valid fault_ready fault_entry fault_stream fault_vpn fault_cause fault_write
  stat_idle stat_faulted stat_entries ev_hit ev_miss ev_merge
  xb_req_ready xb_req_flit xb_req_valid
}

# ============================================================================
# Power grid
# ============================================================================
set supply_layer        M6
set rail_width          0.018
set strap_m5_width      0.120
# The thin M1 and M2 rails carry most of the drop, so the M5 straps that
# pick them up stand at half the M6 pitch.
set strap_m5_pitch      5.4
set strap_m6_width      0.288
set strap_m6_pitch      10.8
set macro_strap_pitch   5.4
# Under the row halo, so that the rails next to a macro still meet a strap.
set macro_grid_halo     1.0

# ============================================================================
# Routing layers
# ============================================================================
set signal_layers       M2-M6
set clock_layers        M4-M6
set layer_min           M1
set layer_max           M6

# ============================================================================
# Scan
# ============================================================================
set scan_chains         10
set scan_chain_limit    600
set scan_enable_port    scan_en
set scan_enable_fanout  32
set scan_enable_buffer  BUFx4_ASAP7_75t_L
# Flops that are never the last of a chain: the first stage of a
# synchroniser must see only its asynchronous input in shift mode.
set scan_no_end         {*sync*stage*}

# ============================================================================
# Placement
# ============================================================================
set place_density       0.60
# Worst setup slack at placement, in ps (SS, ideal clocks, derates in)
set setup_slack_target  -44

# ============================================================================
# Clock tree and hold
# ============================================================================
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# ps, kept at both corners for the wires that routing adds
set hold_margin         10
set clocked_stages      {6_cts 7_route}
set routed_stage        7_route

# ============================================================================
# Routing
# ============================================================================
set route_adjustment    0.25
set fill_masters        {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
