// ============================================================================
// iotlb_slice.sv : slice partition, one fabric port
// ============================================================================

module iotlb_slice
  import iotlb_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  input  logic                     fab_req_valid,
  input  logic [FLIT_W-1:0]        fab_req_flit,
  output logic                     fab_req_ready,
  output logic                     fab_rsp_valid,
  output logic [FLIT_W-1:0]        fab_rsp_flit,
  input  logic                     fab_rsp_ready,

  output logic                     xb_req_valid,
  output logic [FLIT_W-1:0]        xb_req_flit,
  input  logic                     xb_req_ready,
  input  logic                     xb_rsp_valid,
  input  logic [FLIT_W-1:0]        xb_rsp_flit,
  output logic                     xb_rsp_ready,

  output logic                     walk_req_valid,
  input  logic                     walk_req_ready,
  output logic [ENTRY_W-1:0]       walk_req_entry,
  output logic [STREAM_W-1:0]      walk_req_stream,
  output logic [VPN_W-1:0]         walk_req_vpn,
  input  logic                     walk_rsp_valid,
  input  logic [ENTRY_W-1:0]       walk_rsp_entry,
  input  logic                     walk_rsp_fault,
  input  logic [1:0]               walk_rsp_cause,
  input  logic [PPN_W-1:0]         walk_rsp_ppn,
  input  logic                     walk_rsp_read,
  input  logic                     walk_rsp_write,

  output logic                     fault_valid,
  input  logic                     fault_ready,
  output logic [ENTRY_W-1:0]       fault_entry,
  output logic [STREAM_W-1:0]      fault_stream,
  output logic [VPN_W-1:0]         fault_vpn,
  output logic [1:0]               fault_cause,
  output logic                     fault_write,

  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic [ENTRY_W-1:0]       cmd_entry,
  input  logic [STREAM_W-1:0]      cmd_stream,
  input  logic [VPN_W-1:0]         cmd_vpn,
  output logic                     cmd_done,

  output logic                     stat_idle,
  output logic [STREAMS-1:0]       stat_faulted,
  output logic [ENTRY_W-1:0]       stat_entries,
  output logic                     ev_hit,
  output logic                     ev_miss,
  output logic                     ev_merge
);

  localparam int N = MISS_ENTRIES;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                        rst_q;
  logic                        reset;

  logic                        i0_valid;
  logic [FLIT_W-1:0]           i0_flit;
  logic                        i0_take;
  logic [1:0]                  i0_count;
  logic                        tlb_ready;
  logic                        tlb_idle;

  logic                        l3_stall;
  logic                        l3_go;
  logic                        l2_valid;
  logic [FLIT_W-1:0]           l2_flit;
  logic                        l2_hit;
  logic [PPN_W-1:0]            l2_ppn;
  logic [3:0]                  l2_ways;
  logic                        l2_held;
  logic [1:0]                  l2_way;
  logic [3:0]                  port_ways;
  logic [7:0]                  port_set;
  logic                        port_fill;

  logic                        fill_slot;
  logic                        fill_write;
  logic [1:0]                  fill_way;
  logic [STREAM_W-1:0]         fill_stream;
  logic [VPN_W-1:0]            fill_vpn;
  logic [PPN_W-1:0]            fill_ppn;
  logic                        fill_read;
  logic                        fill_write_perm;

  logic                        inv_start;
  logic [2:0]                  inv_op;
  logic [STREAM_W-1:0]         inv_stream;
  logic [VPN_W-1:0]            inv_vpn;
  logic                        inv_done;
  logic                        draining;

  logic                        r3_issue;
  logic                        r3_hold;
  logic [FLIT_W-1:0]           r3_flit;
  logic [6:0]                  r3_slot;
  logic [6:0]                  r3_prev;
  logic                        r3_link;
  logic                        r3_translated;
  logic                        r3_go;
  logic [FLIT_W-1:0]           r3_clean;

  logic [6:0]                  alloc_slot;
  logic                        alloc;
  logic                        slots_low;
  logic                        buffer_empty;

  logic [127:0][6:0]           slot_next;
  logic [127:0]                slot_translated;
  logic [127:0]                slot_write;
  logic [FLIT_W-1:0]           read_data;

  logic [N-1:0]                entry_replay;
  logic [N-1:0]                entry_abort;
  logic [N-1:0]                entry_nonempty;
  logic [N-1:0]                entry_stale;
  logic [N-1:0][6:0]           entry_head;
  logic [N-1:0][6:0]           entry_tail;
  logic [N-1:0][6:0]           entry_boundary;
  logic [N-1:0][PPN_W-1:0]     entry_ppn;
  logic [N-1:0][VPN_W-1:0]     entry_vpn;
  logic [N-1:0]                entry_perm_read;
  logic [N-1:0]                entry_perm_write;

  logic                        read_valid;
  logic                        gave_way;
  logic                        gave_way_macro;
  logic [6:0]                  read_slot;
  logic                        pop_valid;
  logic [ENTRY_W-1:0]          pop_entry;
  logic [6:0]                  pop_slot;
  logic [6:0]                  pop_next;
  logic                        perm_fault_valid;
  logic [ENTRY_W-1:0]          perm_fault_entry;

  logic                        replay_valid;
  logic [FLIT_W-1:0]           replay_flit;
  logic                        replay_go;
  logic                        error_valid;
  logic [FLIT_W-1:0]           error_flit;
  logic                        error_go;
  logic                        aborting;

  logic                        output_idle;
  logic                        response_idle;
  logic                        tracker_idle;
  logic                        sequencer_idle;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The top hands over an already synchronised reset; it is registered once
  // here so that the partition input goes to a flip-flop.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // I0 ingress
  // ==========================================================================
  iotlb_skid #(
    .WIDTH (FLIT_W)
  ) u_ingress (
    .clk       (clk),
    .reset     (reset),
    .enable    (tlb_ready),
    .in_valid  (fab_req_valid),
    .in_data   (fab_req_flit),
    .in_ready  (fab_req_ready),
    .out_valid (i0_valid),
    .out_data  (i0_flit),
    .out_ready (i0_take),
    .count     (i0_count)
  );

  // ==========================================================================
  // L1 and L2: TLB
  // ==========================================================================
  iotlb_slice_tlb u_tlb (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (i0_valid),
    .in_flit         (i0_flit),
    .in_take         (i0_take),
    .ready           (tlb_ready),
    .l3_stall        (l3_stall),
    .l3_take         (l3_go),
    .l2_valid        (l2_valid),
    .l2_flit         (l2_flit),
    .l2_hit          (l2_hit),
    .l2_ppn          (l2_ppn),
    .l2_ways         (l2_ways),
    .l2_held         (l2_held),
    .l2_way          (l2_way),
    .port_ways       (port_ways),
    .port_set        (port_set),
    .port_fill       (port_fill),
    .fill_slot       (fill_slot),
    .fill_write      (fill_write),
    .fill_way        (fill_way),
    .fill_stream     (fill_stream),
    .fill_vpn        (fill_vpn),
    .fill_ppn        (fill_ppn),
    .fill_read       (fill_read),
    .fill_write_perm (fill_write_perm),
    .inv_start       (inv_start),
    .inv_op          (inv_op),
    .inv_stream      (inv_stream),
    .inv_vpn         (inv_vpn),
    .inv_done        (inv_done),
    .idle            (tlb_idle)
  );

  // ==========================================================================
  // L3: miss tracker
  // ==========================================================================
  iotlb_slice_tracker #(
    .MISS_ENTRIES (N)
  ) u_tracker (
    .clk              (clk),
    .reset            (reset),
    .l2_valid         (l2_valid),
    .l2_flit          (l2_flit),
    .l2_hit           (l2_hit),
    .l2_ppn           (l2_ppn),
    .l2_ways          (l2_ways),
    .l2_held          (l2_held),
    .l2_way           (l2_way),
    .l3_stall         (l3_stall),
    .l3_go            (l3_go),
    .r3_issue         (r3_issue),
    .r3_hold          (r3_hold),
    .r3_flit          (r3_flit),
    .r3_slot          (r3_slot),
    .r3_prev          (r3_prev),
    .r3_link          (r3_link),
    .r3_translated    (r3_translated),
    .r3_go            (r3_go),
    .alloc_slot       (alloc_slot),
    .slots_low        (slots_low),
    .alloc            (alloc),
    .slot_write       (slot_write),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry),
    .pop_next         (pop_next),
    .perm_fault_valid (perm_fault_valid),
    .perm_fault_entry (perm_fault_entry),
    .entry_replay     (entry_replay),
    .entry_abort      (entry_abort),
    .entry_nonempty   (entry_nonempty),
    .entry_stale      (entry_stale),
    .entry_head       (entry_head),
    .entry_tail       (entry_tail),
    .entry_boundary   (entry_boundary),
    .entry_ppn        (entry_ppn),
    .entry_vpn        (entry_vpn),
    .entry_perm_read  (entry_perm_read),
    .entry_perm_write (entry_perm_write),
    .fill_slot        (fill_slot),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .port_ways        (port_ways),
    .port_set         (port_set),
    .port_fill        (port_fill),
    .fill_stream      (fill_stream),
    .fill_vpn         (fill_vpn),
    .fill_ppn         (fill_ppn),
    .fill_read        (fill_read),
    .fill_write_perm  (fill_write_perm),
    .inv_start        (inv_start),
    .inv_op           (inv_op),
    .inv_stream       (inv_stream),
    .inv_vpn          (inv_vpn),
    .inv_done         (inv_done),
    .draining         (draining),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_entry   (walk_req_entry),
    .walk_req_stream  (walk_req_stream),
    .walk_req_vpn     (walk_req_vpn),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_entry   (walk_rsp_entry),
    .walk_rsp_fault   (walk_rsp_fault),
    .walk_rsp_cause   (walk_rsp_cause),
    .walk_rsp_ppn     (walk_rsp_ppn),
    .walk_rsp_read    (walk_rsp_read),
    .walk_rsp_write   (walk_rsp_write),
    .fault_valid      (fault_valid),
    .fault_ready      (fault_ready),
    .fault_entry      (fault_entry),
    .fault_stream     (fault_stream),
    .fault_vpn        (fault_vpn),
    .fault_cause      (fault_cause),
    .fault_write      (fault_write),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_entry        (cmd_entry),
    .cmd_stream       (cmd_stream),
    .cmd_vpn          (cmd_vpn),
    .cmd_done         (cmd_done),
    .stat_faulted     (stat_faulted),
    .stat_entries     (stat_entries),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_merge         (ev_merge),
    .aborting         (aborting),
    .idle             (tracker_idle)
  );

  // ==========================================================================
  // Held-flit buffer
  // ==========================================================================
  iotlb_slice_buffer u_buffer (
    .clk              (clk),
    .reset            (reset),
    .gave_way         (gave_way),
    .gave_way_macro   (gave_way_macro),
    .alloc_slot       (alloc_slot),
    .alloc            (alloc),
    .slots_low        (slots_low),
    .write_valid      (r3_hold),
    .write_slot       (r3_slot),
    .write_data       (r3_flit),
    .write_link       (r3_link),
    .write_prev       (r3_prev),
    .write_translated (r3_translated),
    .write_is_write   (r3_flit[F_WRITE]),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_data        (read_data),
    .release_valid    (pop_valid),
    .release_slot     (pop_slot),
    .slot_next        (slot_next),
    .slot_translated  (slot_translated),
    .slot_write       (slot_write),
    .empty            (buffer_empty)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  iotlb_slice_sequencer #(
    .MISS_ENTRIES (N)
  ) u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .entry_replay     (entry_replay),
    .entry_abort      (entry_abort),
    .entry_nonempty   (entry_nonempty),
    .entry_stale      (entry_stale),
    .entry_head       (entry_head),
    .entry_tail       (entry_tail),
    .entry_boundary   (entry_boundary),
    .entry_ppn        (entry_ppn),
    .entry_vpn        (entry_vpn),
    .entry_perm_read  (entry_perm_read),
    .entry_perm_write (entry_perm_write),
    .slot_next        (slot_next),
    .slot_translated  (slot_translated),
    .slot_write       (slot_write),
    .read_data        (read_data),
    .pause            (inv_start),
    .write_valid      (r3_hold),
    .write_slot       (r3_slot),
    .write_link       (r3_link),
    .write_prev       (r3_prev),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .gave_way         (gave_way),
    .gave_way_macro   (gave_way_macro),
    .pop_valid        (pop_valid),
    .pop_entry        (pop_entry),
    .pop_slot         (pop_slot),
    .pop_next         (pop_next),
    .perm_fault_valid (perm_fault_valid),
    .perm_fault_entry (perm_fault_entry),
    .replay_valid     (replay_valid),
    .replay_flit      (replay_flit),
    .replay_go        (replay_go),
    .error_valid      (error_valid),
    .error_flit       (error_flit),
    .error_go         (error_go),
    .idle             (sequencer_idle)
  );

  // ==========================================================================
  // L4 output
  // ==========================================================================
  assign r3_clean = {r3_flit[FLIT_W-1:F_TAG_LO], 1'b0, 2'b00, r3_flit[F_WRITE:0]};

  iotlb_slice_output u_output (
    .clk          (clk),
    .reset        (reset),
    .lookup_valid (r3_issue),
    .lookup_flit  (r3_clean),
    .lookup_go    (r3_go),
    .replay_valid (replay_valid),
    .replay_flit  (replay_flit),
    .replay_go    (replay_go),
    .xb_req_valid (xb_req_valid),
    .xb_req_flit  (xb_req_flit),
    .xb_req_ready (xb_req_ready),
    .drain_start  (inv_start),
    .draining     (draining),
    .idle         (output_idle)
  );

  // ==========================================================================
  // Response egress
  // ==========================================================================
  iotlb_slice_response u_response (
    .clk           (clk),
    .reset         (reset),
    .xb_rsp_valid  (xb_rsp_valid),
    .xb_rsp_flit   (xb_rsp_flit),
    .xb_rsp_ready  (xb_rsp_ready),
    .error_valid   (error_valid),
    .error_flit    (error_flit),
    .error_go      (error_go),
    .aborting      (aborting),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_flit  (fab_rsp_flit),
    .fab_rsp_ready (fab_rsp_ready),
    .idle          (response_idle)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= (i0_count == 2'd0) & tlb_idle & tracker_idle & sequencer_idle & buffer_empty & output_idle & response_idle;
    end
  end

endmodule
