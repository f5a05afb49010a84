// ============================================================================
// iotlb_tb.sv : self-checking testbench of the bridge top
// ============================================================================

`timescale 1ns/1ps

module iotlb_tb;

  import iotlb_pkg::*;
  import iotlb_ref_pkg::*;

  localparam int LINK_DEPTH   = 15;
  localparam int CLEAR_CYCLES = 256;

  // ==========================================================================
  // Clock, control clock phase and resets
  // ==========================================================================
  real    period_ns     = 0.888;
  logic   clk           = 1'b0;
  logic   ctl_clk_en    = 1'b0;
  logic   rst_n         = 1'b0;
  logic   ctl_rst_n     = 1'b0;
  logic   scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  longint cycle         = 0;
  bit     edge_ctl      = 1'b0;
  bit     prev_edge_ctl = 1'b0;
  bit     core_sampled  = 1'b0;
  bit     ctl_sampled   = 1'b0;
  longint core_release  = -1;
  longint ctl_release   = -1;
  longint core_assert   = -1;
  longint ctl_assert    = -1;
  int     ctl_edges_in_reset = 0;
  bit     booted        = 1'b0;

  iotlb_ref model;
  string    test_name   = "workload";
  int       seed        = 1;
  int       start_phase = 0;
  longint   timeout     = 150000;

  // Revision under test: base, eco_slice (ECO slices in the base top) or
  // eco (both ECOs). Without +revision the runs are those of the base alone.
  string    revision    = "";
  bit       eco_slice   = 1'b0;
  bit       eco_top     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The coming rising edge is a control edge when the phase was high at the
  // previous edge, because the bridge registers ctl_clk_en once.
  always @(negedge clk) begin
    edge_ctl   = ctl_clk_en;
    ctl_clk_en = ~ctl_clk_en;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [3:0]   fab_req_valid = '0;
  flit_t        fab_req_flit [PORTS];
  logic [3:0]   fab_req_ready;
  logic [3:0]   fab_rsp_valid;
  flit_t        fab_rsp_flit [PORTS];
  logic [3:0]   fab_rsp_ready = '0;
  logic [3:0]   lnk_tx_valid;
  flit_t        lnk_tx_flit  [LINKS];
  logic [3:0]   lnk_tx_credit = '0;
  logic [3:0]   lnk_rx_valid  = '0;
  flit_t        lnk_rx_flit  [LINKS];
  logic [3:0]   lnk_rx_credit;

  logic         ptw_arvalid;
  logic         ptw_arready   = 1'b0;
  logic [39:0]  ptw_araddr;
  logic [3:0]   ptw_arid;
  logic [7:0]   ptw_arlen;
  logic [2:0]   ptw_arsize;
  logic [1:0]   ptw_arburst;
  logic         ptw_rvalid    = 1'b0;
  logic         ptw_rready;
  logic [255:0] ptw_rdata     = '0;
  logic [3:0]   ptw_rid       = '0;
  logic [1:0]   ptw_rresp     = '0;
  logic         ptw_rlast     = 1'b0;

  logic         csr_awvalid   = 1'b0;
  logic         csr_awready;
  logic [15:0]  csr_awaddr    = '0;
  logic         csr_wvalid    = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata     = '0;
  logic [3:0]   csr_wstrb     = 4'hf;
  logic         csr_bvalid;
  logic         csr_bready    = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid   = 1'b0;
  logic         csr_arready;
  logic [15:0]  csr_araddr    = '0;
  logic         csr_rvalid;
  logic         csr_rready    = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      fab_req_flit[p] = '0;
      lnk_rx_flit[p]  = '0;
    end
  end

  iotlb_top dut (
    .clk            (clk),
    .ctl_clk_en     (ctl_clk_en),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .fab0_req_valid (fab_req_valid[0]),
    .fab0_req_flit  (fab_req_flit[0]),
    .fab0_req_ready (fab_req_ready[0]),
    .fab0_rsp_valid (fab_rsp_valid[0]),
    .fab0_rsp_flit  (fab_rsp_flit[0]),
    .fab0_rsp_ready (fab_rsp_ready[0]),
    .fab1_req_valid (fab_req_valid[1]),
    .fab1_req_flit  (fab_req_flit[1]),
    .fab1_req_ready (fab_req_ready[1]),
    .fab1_rsp_valid (fab_rsp_valid[1]),
    .fab1_rsp_flit  (fab_rsp_flit[1]),
    .fab1_rsp_ready (fab_rsp_ready[1]),
    .fab2_req_valid (fab_req_valid[2]),
    .fab2_req_flit  (fab_req_flit[2]),
    .fab2_req_ready (fab_req_ready[2]),
    .fab2_rsp_valid (fab_rsp_valid[2]),
    .fab2_rsp_flit  (fab_rsp_flit[2]),
    .fab2_rsp_ready (fab_rsp_ready[2]),
    .fab3_req_valid (fab_req_valid[3]),
    .fab3_req_flit  (fab_req_flit[3]),
    .fab3_req_ready (fab_req_ready[3]),
    .fab3_rsp_valid (fab_rsp_valid[3]),
    .fab3_rsp_flit  (fab_rsp_flit[3]),
    .fab3_rsp_ready (fab_rsp_ready[3]),
    .lnk0_tx_valid  (lnk_tx_valid[0]),
    .lnk0_tx_flit   (lnk_tx_flit[0]),
    .lnk0_tx_credit (lnk_tx_credit[0]),
    .lnk0_rx_valid  (lnk_rx_valid[0]),
    .lnk0_rx_flit   (lnk_rx_flit[0]),
    .lnk0_rx_credit (lnk_rx_credit[0]),
    .lnk1_tx_valid  (lnk_tx_valid[1]),
    .lnk1_tx_flit   (lnk_tx_flit[1]),
    .lnk1_tx_credit (lnk_tx_credit[1]),
    .lnk1_rx_valid  (lnk_rx_valid[1]),
    .lnk1_rx_flit   (lnk_rx_flit[1]),
    .lnk1_rx_credit (lnk_rx_credit[1]),
    .lnk2_tx_valid  (lnk_tx_valid[2]),
    .lnk2_tx_flit   (lnk_tx_flit[2]),
    .lnk2_tx_credit (lnk_tx_credit[2]),
    .lnk2_rx_valid  (lnk_rx_valid[2]),
    .lnk2_rx_flit   (lnk_rx_flit[2]),
    .lnk2_rx_credit (lnk_rx_credit[2]),
    .lnk3_tx_valid  (lnk_tx_valid[3]),
    .lnk3_tx_flit   (lnk_tx_flit[3]),
    .lnk3_tx_credit (lnk_tx_credit[3]),
    .lnk3_rx_valid  (lnk_rx_valid[3]),
    .lnk3_rx_flit   (lnk_rx_flit[3]),
    .lnk3_rx_credit (lnk_rx_credit[3]),
    .ptw_arvalid    (ptw_arvalid),
    .ptw_arready    (ptw_arready),
    .ptw_araddr     (ptw_araddr),
    .ptw_arid       (ptw_arid),
    .ptw_arlen      (ptw_arlen),
    .ptw_arsize     (ptw_arsize),
    .ptw_arburst    (ptw_arburst),
    .ptw_rvalid     (ptw_rvalid),
    .ptw_rready     (ptw_rready),
    .ptw_rdata      (ptw_rdata),
    .ptw_rid        (ptw_rid),
    .ptw_rresp      (ptw_rresp),
    .ptw_rlast      (ptw_rlast),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  function automatic void fail(string text);
    model.fail(text);
    if (model.failures >= 20) begin
      $display("BENCH FAIL after %0d failures", model.failures);
      $finish;
    end
  endfunction

  function automatic int chance(int percent);
    return int'($urandom_range(99, 0) < percent);
  endfunction

  // ==========================================================================
  // Knobs the tests set
  // ==========================================================================
  // Fabric request generators
  int          gen_on       [PORTS];
  int          gen_rate     [PORTS];
  int          gen_write_pct[PORTS];
  int          gen_link     [PORTS];
  int          gen_pages_on [PORTS];
  int          pool_stream  [PORTS][$];
  logic [35:0] pool_vpn     [PORTS][$];
  logic [27:0] pool_ppn     [PORTS][$];
  flit_t       fab_queue    [PORTS][$];
  int          fab_rate     [PORTS];
  int          rsp_ready_pct[PORTS];

  // Link layer
  int          drain_pct    [LINKS];
  int          link_starve  [LINKS];
  int          link_extra   [LINKS];
  int          rsp_latency  [LINKS];
  int          rx_rate      [LINKS];

  // Page table memory
  int          ar_ready_pct    = 80;
  int          read_latency_lo = 4;
  int          read_latency_hi = 40;
  int          read_error_pct  = 0;
  bit          memory_frozen   = 1'b0;
  logic [39:0] memory_release  = '0;
  longint      read_release[longint];
  longint      walk_returns    = 0;
  longint      return_cycles[$];
  logic [39:0] return_beats[$];
  longint      bus_errors_made = 0;
  longint      bus_faults_seen = 0;

  // Software model of fault handling
  int          service_on      = 0;
  int          service_abort_pct = 0;

  // Counters of what was seen
  longint      last_progress   = 0;
  longint      link_flits     [LINKS];
  longint      link_port_flits[LINKS][PORTS];
  longint      port_accepts   [PORTS];
  longint      last_accept_cycle [PORTS];
  int          last_accept_serial[PORTS];
  longint      egress_cycle   [int];
  int          serial_next     = 1;
  int          response_next   = 1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p]             = 0;
      gen_rate[p]           = 100;
      gen_write_pct[p]      = 30;
      gen_link[p]           = -1;
      gen_pages_on[p]       = 0;
      fab_rate[p]           = 100;
      rsp_ready_pct[p]      = 100;
      drain_pct[p]          = 100;
      link_starve[p]        = 0;
      link_extra[p]         = 0;
      rsp_latency[p]        = 6;
      rx_rate[p]            = 100;
      link_flits[p]         = 0;
      for (int q = 0; q < PORTS; q++) link_port_flits[p][q] = 0;
      port_accepts[p]       = 0;
      last_accept_cycle[p]  = 0;
      last_accept_serial[p] = 0;
    end
  end

  // ==========================================================================
  // Flits
  // ==========================================================================
  function automatic flit_t make_flit(int stream, logic [35:0] vpn, logic [11:0] offset, bit write);
    flit_t f;
    for (int w = 0; w < FLIT_W / 32; w++) begin
      f[w*32+:32] = $urandom();
    end
    f[47:0]                  = {vpn, offset};
    f[F_STREAM_HI:F_STREAM_LO] = 4'(stream);
    f[F_WRITE]               = write;
    f[F_DATA_LO+31:F_DATA_LO] = {1'b0, 31'(serial_next)};
    serial_next++;
    return f;
  endfunction

  function automatic logic [11:0] pick_offset(logic [27:0] ppn, int link);
    logic [11:0] seed_offset;
    seed_offset = 12'($urandom());
    if (link < 0) return seed_offset;
    return offset_for_link(ppn, link, seed_offset);
  endfunction

  function automatic flit_t pool_flit(int port);
    int index;
    int stream;
    index  = $urandom_range(pool_vpn[port].size() - 1, 0);
    stream = pool_stream[port][index];
    return make_flit(stream, pool_vpn[port][index],
                     pick_offset(pool_ppn[port][index], gen_link[port]),
                     bit'(chance(gen_write_pct[port])));
  endfunction

  // ==========================================================================
  // Sampling at each rising edge
  // ==========================================================================
  logic [3:0]   fab_taken      = '0;
  int           link_occupancy[LINKS];
  int           link_credit_due[LINKS];
  int           rx_held       [LINKS];
  longint       rx_pulses     [LINKS];
  longint       rx_sent       [LINKS];
  longint       rx_first_pulse[LINKS];
  longint       rx_last_pulse [LINKS];
  flit_t        link_responses[LINKS][$];
  longint       link_response_due[LINKS][$];

  bit           read_busy  [WALK_SLOTS];
  longint       read_due   [WALK_SLOTS];
  logic [255:0] read_data  [WALK_SLOTS];
  logic [39:0]  read_address[WALK_SLOTS];
  bit           read_error [WALK_SLOTS];
  bit           r_taken    = 1'b0;
  longint       walk_reads = 0;

  logic [38:0]  csr_outputs_last = '0;

  initial begin
    for (int j = 0; j < LINKS; j++) begin
      link_occupancy[j]  = 0;
      link_credit_due[j] = 0;
      rx_held[j]         = 0;
      rx_pulses[j]       = 0;
      rx_sent[j]         = 0;
      rx_first_pulse[j]  = -1;
      rx_last_pulse[j]   = -1;
    end
    for (int i = 0; i < WALK_SLOTS; i++) begin
      read_busy[i]  = 1'b0;
      read_due[i]   = 0;
      read_address[i] = '0;
      read_data[i]  = '0;
      read_error[i] = 1'b0;
    end
  end

  function automatic bit core_running();
    return core_sampled && booted;
  endfunction

  // Partners leave with rst_n: links, fabric and the page table memory
  function automatic void partners_reset();
    model.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      fab_queue[p].delete();
      gen_on[p] = 0;
    end
    for (int j = 0; j < LINKS; j++) begin
      link_occupancy[j]  = 0;
      link_credit_due[j] = LINK_DEPTH;
      rx_held[j]         = 0;
      rx_pulses[j]       = 0;
      rx_sent[j]         = 0;
      rx_first_pulse[j]  = -1;
      rx_last_pulse[j]   = -1;
      link_responses[j].delete();
      link_response_due[j].delete();
    end
    for (int i = 0; i < WALK_SLOTS; i++) begin
      read_busy[i] = 1'b0;
    end
    fab_taken = '0;
    r_taken   = 1'b0;
    egress_cycle.delete();
  endfunction

  always @(posedge clk) begin
    logic [38:0] csr_outputs;
    bit          judge;

    cycle++;

    // Reset state as the bridge sees it at this edge
    if (!rst_n) begin
      if (core_sampled) core_assert = cycle;
      core_sampled = 1'b0;
    end else if (!core_sampled) begin
      core_sampled = 1'b1;
      core_release = cycle;
    end
    if (!ctl_rst_n) begin
      if (ctl_sampled) begin
        ctl_assert = cycle;
        ctl_edges_in_reset = 0;
      end
      ctl_sampled = 1'b0;
      if (edge_ctl) ctl_edges_in_reset++;
    end else if (!ctl_sampled && edge_ctl) begin
      ctl_sampled = 1'b1;
      ctl_release = cycle;
    end

    judge = booted;

    // Outputs held low through a core reset, allowing for the synchroniser
    // and the registered reset of the slices
    if (judge && !rst_n && cycle >= core_assert + 3) begin
      if (fab_rsp_valid != '0) fail($sformatf("cycle %0d: fabric response valid during core reset", cycle));
      if (lnk_tx_valid  != '0) fail($sformatf("cycle %0d: link transmit valid during core reset", cycle));
      if (lnk_rx_credit != '0) fail($sformatf("cycle %0d: link receive credit during core reset", cycle));
      if (ptw_arvalid)         fail($sformatf("cycle %0d: walker read during core reset", cycle));
      if (ptw_rready)          fail($sformatf("cycle %0d: walker rready during core reset", cycle));
    end
    if (judge && (!rst_n ? cycle >= core_assert + 3 : cycle < core_release + CLEAR_CYCLES)) begin
      if (fab_req_ready != '0) fail($sformatf("cycle %0d: fabric request ready %b within reset or TLB clearing", cycle, fab_req_ready));
    end
    if (judge && rst_n && cycle >= core_release + 6 && !ptw_rready) begin
      fail($sformatf("cycle %0d: ptw_rready low out of reset", cycle));
    end

    // Control outputs change only after control edges
    csr_outputs = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready,
                   csr_rvalid, csr_rdata, csr_irq};
    if (judge && csr_outputs !== csr_outputs_last && !prev_edge_ctl) begin
      fail($sformatf("cycle %0d: AXI4-Lite outputs changed after a core edge that is not a control edge", cycle));
    end
    csr_outputs_last = csr_outputs;
    prev_edge_ctl    = edge_ctl;

    if (judge) begin
      sample_fabric();
      sample_links();
      sample_memory();
      sample_csr();
    end
  end

  // --------------------------------------------------------------------------
  // Fabric ports
  // --------------------------------------------------------------------------
  task automatic sample_fabric();
    for (int p = 0; p < PORTS; p++) begin
      if (fab_req_valid[p] && fab_req_ready[p]) begin
        if (!rst_n) fail($sformatf("cycle %0d: port %0d accepted a request in reset", cycle, p));
        model.accept(p, fab_req_flit[p], cycle);
        fab_taken[p]          = 1'b1;
        port_accepts[p]++;
        last_accept_cycle[p]  = cycle;
        last_accept_serial[p] = flit_serial(fab_req_flit[p]);
        last_progress         = cycle;
      end
      if (fab_rsp_valid[p] && fab_rsp_ready[p] && rst_n) begin
        model.fabric_response(p, fab_rsp_flit[p], cycle);
        last_progress = cycle;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Link layer
  // --------------------------------------------------------------------------
  task automatic sample_links();
    for (int j = 0; j < LINKS; j++) begin
      if (lnk_tx_valid[j] && rst_n) begin
        int    port;
        flit_t response;
        link_occupancy[j]++;
        link_flits[j]++;
        if (link_occupancy[j] > LINK_DEPTH) begin
          fail($sformatf("cycle %0d: link %0d received a flit without a credit", cycle, j));
        end
        egress_cycle[flit_serial(lnk_tx_flit[j])] = cycle;
        port = model.link_egress(j, lnk_tx_flit[j], cycle);
        if (port >= 0) link_port_flits[j][port]++;
        last_progress = cycle;
        if (port >= 0) begin
          for (int w = 0; w < FLIT_W / 32; w++) begin
            response[w*32+:32] = $urandom();
          end
          response[47:0]                    = lnk_tx_flit[j][47:0];
          response[F_WRITE:F_STREAM_LO]     = lnk_tx_flit[j][F_WRITE:F_STREAM_LO];
          response[F_PORT_HI:F_PORT_LO]     = 2'(port);
          response[F_TAG_HI:F_TAG_LO]       = lnk_tx_flit[j][F_TAG_HI:F_TAG_LO];
          response[F_DATA_LO+31:F_DATA_LO]  = {1'b1, 31'(response_next)};
          model.expect_response(int'({1'b1, 31'(response_next)}), port, response);
          response_next++;
          link_responses[j].push_back(response);
          link_response_due[j].push_back(cycle + rsp_latency[j]);
        end
      end

      // Drain the receive buffer and owe a credit for each slot freed
      if (link_occupancy[j] > 0 && !link_starve[j] && chance(drain_pct[j])) begin
        link_occupancy[j]--;
        link_credit_due[j]++;
      end

      // Receive credits from the bridge
      if (lnk_rx_credit[j] && rst_n) begin
        rx_pulses[j]++;
        rx_held[j]++;
        if (rx_first_pulse[j] < 0) begin
          rx_first_pulse[j] = cycle;
          if (cycle < core_release + CREDIT_WAIT || cycle > core_release + CREDIT_WAIT + 5) begin
            fail($sformatf("cycle %0d: link %0d first receive credit %0d cycles after rst_n rose, outside %0d to %0d",
                           cycle, j, cycle - core_release, CREDIT_WAIT, CREDIT_WAIT + 5));
          end
        end
        if (rx_pulses[j] <= RX_DEPTH && rx_last_pulse[j] >= 0 && rx_last_pulse[j] != cycle - 1) begin
          fail($sformatf("cycle %0d: link %0d initial receive credits not on consecutive edges", cycle, j));
        end
        rx_last_pulse[j] = cycle;
        if (rx_pulses[j] > rx_sent[j] + RX_DEPTH) begin
          fail($sformatf("cycle %0d: link %0d receive credits exceed the buffer of %0d", cycle, j, RX_DEPTH));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Page table memory (AXI4 read slave)
  // --------------------------------------------------------------------------
  task automatic sample_memory();
    if (ptw_rvalid && ptw_rready && rst_n) begin
      r_taken = 1'b1;
      walk_returns++;
      return_cycles.push_back(cycle);
      return_beats.push_back(read_address[int'(ptw_rid)]);
      if (return_cycles.size() > 64) begin
        void'(return_cycles.pop_front());
        void'(return_beats.pop_front());
      end
      last_progress = cycle;
    end
    if (ptw_arvalid && ptw_arready && rst_n) begin
      int     id;
      longint beat;
      id = int'(ptw_arid);
      walk_reads++;
      last_progress = cycle;
      if (ptw_arlen != 8'd0 || ptw_arsize != 3'd5 || ptw_arburst != 2'd1 || ptw_araddr[4:0] != 5'd0) begin
        fail($sformatf("cycle %0d: walker read %h len %0d size %0d burst %0d not a 32-byte beat",
                       cycle, ptw_araddr, ptw_arlen, ptw_arsize, ptw_arburst));
      end
      if (read_busy[id]) begin
        fail($sformatf("cycle %0d: walker read with ID %0d, which already has one outstanding", cycle, id));
      end
      for (int w = 0; w < 4; w++) begin
        read_data[id][w*64+:64] = model.read_word({ptw_araddr[39:5], 5'd0} + 40'(w * 8));
      end
      read_address[id] = {ptw_araddr[39:5], 5'd0};
      read_error[id] = bit'(chance(read_error_pct));
      read_due[id]   = cycle + longint'($urandom_range(read_latency_hi, read_latency_lo));
      beat           = longint'(ptw_araddr[39:5]);
      if (read_release.exists(beat) && read_release[beat] > read_due[id]) read_due[id] = read_release[beat];
      read_busy[id]  = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite handshakes seen at control edges
  // --------------------------------------------------------------------------
  longint csr_aw_accepts = 0;
  longint csr_aw_cycle   = -1;
  longint csr_ar_accepts = 0;
  longint csr_b_seen     = 0;
  longint csr_r_seen     = 0;
  bit     csr_w_issued   = 1'b0;

  // A reset reaches the register file's flip-flops within three core edges
  // or two control edges of its assertion.
  function automatic bit port_held();
    return (!rst_n && cycle >= core_assert + 3) || (!ctl_sampled && ctl_edges_in_reset >= 2);
  endfunction

  task automatic sample_csr();
    if (!edge_ctl) return;
    if (csr_awvalid && csr_wvalid && csr_awready && csr_wready) begin
      csr_aw_accepts++;
      csr_aw_cycle = cycle;
      if (port_held()) begin
        fail($sformatf("cycle %0d: AXI4-Lite write accepted while a reset holds the bridge", cycle));
      end
    end
    if (csr_arvalid && csr_arready) begin
      csr_ar_accepts++;
      if (port_held()) begin
        fail($sformatf("cycle %0d: AXI4-Lite read accepted while a reset holds the bridge", cycle));
      end
    end
    if (csr_bvalid && csr_bready) begin
      csr_b_seen++;
      if (csr_bresp != 2'd0) fail($sformatf("cycle %0d: write response %0d not OKAY", cycle, csr_bresp));
    end
    if (csr_rvalid && csr_rready) begin
      csr_r_seen++;
      if (csr_rresp != 2'd0) fail($sformatf("cycle %0d: read response %0d not OKAY", cycle, csr_rresp));
    end
  endtask

  // ==========================================================================
  // Driving after each falling edge
  // ==========================================================================
  always @(negedge clk) begin
    drive_fabric();
    drive_links();
    drive_memory();
  end

  task automatic drive_fabric();
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        fab_req_valid[p] = 1'b0;
        fab_rsp_ready[p] = 1'b0;
        continue;
      end
      if (fab_taken[p] || !fab_req_valid[p]) begin
        fab_taken[p]     = 1'b0;
        fab_req_valid[p] = 1'b0;
        if (fab_queue[p].size() > 0 && chance(fab_rate[p])) begin
          fab_req_flit[p]  = fab_queue[p].pop_front();
          fab_req_valid[p] = 1'b1;
        end else if (gen_on[p] && pool_vpn[p].size() > 0 && chance(gen_rate[p])) begin
          fab_req_flit[p]  = pool_flit(p);
          fab_req_valid[p] = 1'b1;
        end
      end
      fab_rsp_ready[p] = bit'(chance(rsp_ready_pct[p]));
    end
  endtask

  task automatic drive_links();
    for (int j = 0; j < LINKS; j++) begin
      lnk_tx_credit[j] = 1'b0;
      lnk_rx_valid[j]  = 1'b0;
      if (!rst_n || !core_sampled) continue;

      // The link layer returns its first credit 16 cycles or more after
      // rst_n is sampled high, later still when released late.
      if (link_credit_due[j] > 0 && cycle >= core_release + CREDIT_WAIT + link_extra[j] - 1) begin
        lnk_tx_credit[j] = 1'b1;
        link_credit_due[j]--;
      end

      if (rx_held[j] > 0 && link_responses[j].size() > 0 &&
          link_response_due[j][0] <= cycle && chance(rx_rate[j])) begin
        lnk_rx_valid[j] = 1'b1;
        lnk_rx_flit[j]  = link_responses[j].pop_front();
        void'(link_response_due[j].pop_front());
        rx_held[j]--;
        rx_sent[j]++;
      end
    end
  endtask

  task automatic drive_memory();
    if (!rst_n) begin
      ptw_rvalid  = 1'b0;
      ptw_arready = 1'b0;
      return;
    end
    if (r_taken) begin
      read_busy[int'(ptw_rid)] = 1'b0;
      ptw_rvalid = 1'b0;
      r_taken    = 1'b0;
    end
    // A frozen memory answers only the read of the released address
    if (!ptw_rvalid) begin
      int ready_ids[$];
      ready_ids.delete();
      for (int i = 0; i < WALK_SLOTS; i++) begin
        if (read_busy[i] && read_due[i] <= cycle &&
            (!memory_frozen || read_address[i] == {memory_release[39:5], 5'd0})) ready_ids.push_back(i);
      end
      if (ready_ids.size() > 0) begin
        int id;
        id = ready_ids[$urandom_range(ready_ids.size() - 1, 0)];
        ptw_rvalid = 1'b1;
        ptw_rid    = 4'(id);
        ptw_rdata  = read_data[id];
        ptw_rresp  = read_error[id] ? 2'd2 : 2'd0;
        ptw_rlast  = 1'b1;
        if (read_error[id]) bus_errors_made++;
      end
    end
    ptw_arready = bit'(chance(ar_ready_pct));
  endtask

  // ==========================================================================
  // AXI4-Lite master on control edges
  // ==========================================================================
  bit csr_lock = 1'b0;
  bit csr_abandoned = 1'b0;

  task automatic ctl_edge();
    do @(posedge clk); while (!edge_ctl);
  endtask

  task automatic csr_take();
    while (csr_lock) @(posedge clk);
    csr_lock = 1'b1;
  endtask

  // Outputs change just after a control edge, as from a ctl_clk register
  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    csr_take();
    csr_abandoned = 1'b0;
    ctl_edge();
    @(negedge clk);
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    csr_awaddr  = address;
    csr_wdata   = data;
    waited = 0;
    do begin
      ctl_edge();
      waited++;
      if (!ctl_rst_n) break;
    end while (!(csr_awready && csr_wready) && waited < 4000);
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    if (waited >= 4000) fail($sformatf("cycle %0d: write to %h never accepted", cycle, address));
    if (ctl_rst_n && waited < 4000) begin
      csr_bready = 1'b1;
      waited = 0;
      do begin
        ctl_edge();
        waited++;
        if (!ctl_rst_n) break;
      end while (!csr_bvalid && waited < 4000);
      @(negedge clk);
      csr_bready = 1'b0;
      if (waited >= 4000) fail($sformatf("cycle %0d: write to %h never answered", cycle, address));
    end
    if (!ctl_rst_n) csr_abandoned = 1'b1;
    csr_lock = 1'b0;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    csr_take();
    csr_abandoned = 1'b0;
    data = 'x;
    ctl_edge();
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr  = address;
    waited = 0;
    do begin
      ctl_edge();
      waited++;
      if (!ctl_rst_n) break;
    end while (!csr_arready && waited < 4000);
    @(negedge clk);
    csr_arvalid = 1'b0;
    if (waited >= 4000) fail($sformatf("cycle %0d: read of %h never accepted", cycle, address));
    if (ctl_rst_n && waited < 4000) begin
      csr_rready = 1'b1;
      waited = 0;
      do begin
        ctl_edge();
        waited++;
        if (!ctl_rst_n) break;
      end while (!csr_rvalid && waited < 4000);
      data = csr_rdata;
      @(negedge clk);
      csr_rready = 1'b0;
      if (waited >= 4000) fail($sformatf("cycle %0d: read of %h never answered", cycle, address));
    end
    if (!ctl_rst_n) csr_abandoned = 1'b1;
    csr_lock = 1'b0;
  endtask

  // The master leaves with ctl_rst_n
  always @(negedge ctl_rst_n) begin
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_LINK_DISABLE = 16'h000C;
  localparam logic [15:0] REG_INV_CMD      = 16'h0010;
  localparam logic [15:0] REG_INV_VPN_LO   = 16'h0014;
  localparam logic [15:0] REG_INV_VPN_HI   = 16'h0018;
  localparam logic [15:0] REG_FAULT_INFO   = 16'h0020;
  localparam logic [15:0] REG_FAULT_VPN_LO = 16'h0024;
  localparam logic [15:0] REG_FAULT_VPN_HI = 16'h0028;
  localparam logic [15:0] REG_FAULT_POP    = 16'h002C;
  localparam logic [15:0] REG_ENTRY_CMD    = 16'h0030;
  localparam logic [15:0] REG_HIT_COUNT    = 16'h0040;
  localparam logic [15:0] REG_MISS_COUNT   = 16'h0050;
  localparam logic [15:0] REG_MERGE_COUNT  = 16'h0060;
  localparam logic [15:0] REG_SLICE_STATUS = 16'h0070;
  localparam logic [15:0] REG_STREAM_LO    = 16'h0100;
  localparam logic [15:0] REG_STREAM_HI    = 16'h0104;

  typedef struct {
    bit          valid;
    int          slice;
    int          entry;
    int          stream;
    int          cause;
    bit          write;
    logic [35:0] vpn;
  } fault_record_t;

  task automatic program_stream(int stream, bit enable);
    model.set_stream(stream, enable);
    csr_write(REG_STREAM_LO + 16'(8 * stream), {model.stream_base[stream][31:12], 11'd0, enable});
    csr_write(REG_STREAM_HI + 16'(8 * stream), {24'd0, model.stream_base[stream][39:32]});
  endtask

  task automatic read_fault(output fault_record_t record);
    logic [31:0] info;
    logic [31:0] vpn_lo;
    logic [31:0] vpn_hi;
    csr_read(REG_FAULT_INFO, info);
    csr_read(REG_FAULT_VPN_LO, vpn_lo);
    csr_read(REG_FAULT_VPN_HI, vpn_hi);
    record.valid  = info[0];
    record.slice  = int'(info[2:1]);
    record.entry  = int'(info[7:3]);
    record.stream = int'(info[11:8]);
    record.cause  = int'(info[13:12]);
    record.write  = info[14];
    record.vpn    = {vpn_hi[3:0], vpn_lo};
  endtask

  // Check a record's cause against the page tables as they stand
  function automatic void check_fault(fault_record_t record);
    int expected;
    expected = model.expected_cause(record.stream, record.vpn, record.write);
    if (record.cause == int'(CAUSE_BUS_ERROR)) begin
      if (bus_faults_seen >= bus_errors_made) begin
        fail($sformatf("cycle %0d: bus error fault of slice %0d stream %0d VPN %h without an error response",
                       cycle, record.slice, record.stream, record.vpn));
      end
      bus_faults_seen++;
    end else if (!model.cause_possible(record.stream, record.vpn, record.write, record.cause)) begin
      fail($sformatf("cycle %0d: fault of slice %0d stream %0d VPN %h write %0d has cause %0d, expected %0d",
                     cycle, record.slice, record.stream, record.vpn, record.write, record.cause, expected));
    end
  endfunction

  task automatic wait_command(logic [15:0] address);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      csr_read(address, value);
      polls++;
    end while (value[31] && polls < 2000 && !csr_abandoned);
    if (polls >= 2000) fail($sformatf("cycle %0d: command at %h stays busy", cycle, address));
  endtask

  task automatic entry_command(int slice, int entry, bit abort);
    csr_write(REG_ENTRY_CMD, {23'd0, abort, 1'b0, 5'(entry), 2'(slice)});
    wait_command(REG_ENTRY_CMD);
  endtask

  // Abort: requests of the page may now come back as error responses
  task automatic abort_fault(fault_record_t record);
    model.abort_started(record.slice, record.stream, record.vpn);
    entry_command(record.slice, record.entry, 1'b1);
    model.abort_done(record.slice, record.stream, record.vpn);
  endtask

  task automatic invalidate(int kind, int stream, logic [35:0] vpn);
    if (kind == 1) begin
      csr_write(REG_INV_VPN_LO, vpn[31:0]);
      csr_write(REG_INV_VPN_HI, {28'd0, vpn[35:32]});
    end
    model.invalidation_started(kind, stream, vpn, cycle);
    csr_write(REG_INV_CMD, {24'd0, 4'(stream), 2'd0, 2'(kind)});
    wait_command(REG_INV_CMD);
    model.invalidation_done(kind, stream, vpn, cycle);
  endtask

  // Map a fresh frame for a page
  function automatic logic [27:0] map_page(int stream, logic [35:0] vpn, bit read, bit write);
    logic [27:0] ppn;
    ppn = model.new_frame();
    model.map(stream, vpn, 1'b1, ppn, read, write, cycle);
    return ppn;
  endfunction

  // Make the faulted access legal, then resume
  task automatic repair_and_resume(fault_record_t record);
    logic [27:0] ppn;
    bit          read_ok;
    bit          write_ok;
    case (record.cause)
      int'(CAUSE_NOT_PRESENT): begin
        model.mapping_late = 1'b1;
        void'(map_page(record.stream, record.vpn, 1'b1, 1'b1));
        model.mapping_late = 1'b0;
      end
      int'(CAUSE_PERMISSION): begin
        void'(model.walk(record.stream, record.vpn, ppn, read_ok, write_ok));
        model.map(record.stream, record.vpn, 1'b1, ppn, 1'b1, 1'b1, cycle);
      end
      int'(CAUSE_DISABLED): program_stream(record.stream, 1'b1);
      default: ;
    endcase
    entry_command(record.slice, record.entry, 1'b0);
  endtask

  // Background fault handling for the mixed runs
  task automatic fault_service();
    fault_record_t record;
    forever begin
      ctl_edge();
      if (service_on && booted && rst_n && ctl_rst_n && csr_irq) begin
        read_fault(record);
        if (!record.valid) continue;
        check_fault(record);
        csr_write(REG_FAULT_POP, 32'd1);
        if (chance(service_abort_pct)) abort_fault(record);
        else repair_and_resume(record);
      end
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Answer the read of the beat that holds a table entry no earlier than
  // cycle 'at'
  function automatic void hold_read(logic [39:0] address, longint at);
    read_release[longint'(address[39:5])] = at;
  endfunction

  // Move the answer of a held read, issued or still to come, to cycle 'at'
  function automatic void answer_read(logic [39:0] address, longint at);
    hold_read(address, at);
    for (int i = 0; i < WALK_SLOTS; i++) begin
      if (read_busy[i] && read_address[i] == {address[39:5], 5'd0}) read_due[i] = at;
    end
  endfunction

  function automatic bit read_open(logic [39:0] address);
    for (int i = 0; i < WALK_SLOTS; i++) begin
      if (read_busy[i] && read_address[i] == {address[39:5], 5'd0}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Resets: asserted part way through a cycle and released a quarter cycle
  // after an edge, so that the fabric partners present a request and the
  // bridge samples the release on the same next edge.
  task automatic pulse_resets(bit core, bit control, int length);
    #(period_ns * 0.3);
    if (core) begin
      rst_n = 1'b0;
      partners_reset();
      for (int p = 0; p < PORTS; p++) begin
        if (pool_vpn[p].size() > 0) begin
          fab_queue[p].push_back(make_flit(pool_stream[p][0], pool_vpn[p][0], 12'(p * 'h100), 1'b0));
        end
      end
    end
    if (control) ctl_rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.25);
    if (core) rst_n = 1'b1;
    if (control) ctl_rst_n = 1'b1;
  endtask

  task automatic boot();
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    partners_reset();
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    @(posedge clk);
    booted = 1'b1;
  endtask

  task automatic wait_ready();
    while (cycle < core_release + CLEAR_CYCLES + 8) @(posedge clk);
  endtask

  // Wait until every request and response has left
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while ((model.outstanding() > 0 || fab_req_valid != '0 ||
            fab_queue[0].size() + fab_queue[1].size() + fab_queue[2].size() + fab_queue[3].size() > 0)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (model.outstanding() > 0) begin
      fail($sformatf("cycle %0d: %0d requests or responses still outstanding after %0d cycles",
                     cycle, model.outstanding(), limit));
      model.report_outstanding(12);
    end
  endtask

  function automatic void generators(bit on);
    for (int p = 0; p < PORTS; p++) gen_on[p] = on;
  endfunction

  // Every accepted request counted once as a hit, a miss or a merge
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    for (int s = 0; s < PORTS; s++) begin
      csr_read(REG_HIT_COUNT + 16'(4 * s), hits);
      csr_read(REG_MISS_COUNT + 16'(4 * s), misses);
      csr_read(REG_MERGE_COUNT + 16'(4 * s), merges);
      if (hits + misses + merges != 32'(model.accepted_count[s])) begin
        fail($sformatf("cycle %0d: slice %0d counts %0d hits, %0d misses and %0d merges for %0d requests",
                       cycle, s, hits, misses, merges, model.accepted_count[s]));
      end else begin
        $display("slice %0d: %0d requests, %0d hits, %0d misses, %0d merges", s,
                 model.accepted_count[s], hits, misses, merges);
      end
    end
  endtask

  task automatic check_idle();
    logic [31:0] status;
    wait_cycles(40);
    csr_read(REG_STATUS, status);
    if (!status[0] || status[11:8] != 4'hf) begin
      fail($sformatf("cycle %0d: STATUS %h, bridge or slices not idle with nothing in flight", cycle, status));
    end
    for (int j = 0; j < LINKS; j++) begin
      if (link_occupancy[j] != 0 || link_credit_due[j] != 0) begin
        fail($sformatf("cycle %0d: link %0d credits not all returned to the bridge", cycle, j));
      end
      if (rx_held[j] != RX_DEPTH) begin
        fail($sformatf("cycle %0d: link %0d holds %0d receive credits at rest, expected %0d",
                       cycle, j, rx_held[j], RX_DEPTH));
      end
    end
  endtask

  task automatic finish_run();
    generators(1'b0);
    drain(20000);
    check_idle();
    check_counters();
    $display("accepted %0d %0d %0d %0d, link flits %0d %0d %0d %0d, walker reads %0d, cycles %0d",
             port_accepts[0], port_accepts[1], port_accepts[2], port_accepts[3],
             link_flits[0], link_flits[1], link_flits[2], link_flits[3], walk_reads, cycle);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Pages for a port's generator
  task automatic add_pool(int port, int stream, logic [35:0] vpn_base, int count, bit read, bit write);
    for (int i = 0; i < count; i++) begin
      logic [35:0] vpn;
      vpn = vpn_base + 36'(i);
      pool_stream[port].push_back(stream);
      pool_vpn[port].push_back(vpn);
      pool_ppn[port].push_back(map_page(stream, vpn, read, write));
    end
  endtask

  task automatic clear_pools();
    for (int p = 0; p < PORTS; p++) begin
      pool_stream[p].delete();
      pool_vpn[p].delete();
      pool_ppn[p].delete();
    end
  endtask

  function automatic logic [27:0] frame_of(int stream, logic [35:0] vpn);
    logic [27:0] ppn;
    bit          read_ok;
    bit          write_ok;
    void'(model.walk(stream, vpn, ppn, read_ok, write_ok));
    return ppn;
  endfunction

  // One request to a page, aimed at a link when the page is mapped
  function automatic flit_t request(int stream, logic [35:0] vpn, bit write, int link = -1);
    return make_flit(stream, vpn, pick_offset(frame_of(stream, vpn), link), write);
  endfunction

  task automatic send(int port, int stream, logic [35:0] vpn, bit write, int count = 1);
    for (int i = 0; i < count; i++) fab_queue[port].push_back(request(stream, vpn, write));
  endtask

  task automatic wait_sent(int port);
    while (fab_queue[port].size() > 0 || fab_req_valid[port]) @(posedge clk);
  endtask

  task automatic wait_irq(int limit);
    int waited;
    waited = 0;
    while (!csr_irq && waited < limit) begin
      ctl_edge();
      waited++;
    end
    if (!csr_irq) fail($sformatf("cycle %0d: no fault interrupt after %0d control cycles", cycle, limit));
  endtask

  // csr_irq falls a little after a pop, so poll the head until it is valid
  task automatic wait_record(output fault_record_t record);
    int polls;
    polls = 0;
    do begin
      wait_irq(4000);
      read_fault(record);
      polls++;
    end while (!record.valid && polls < 200);
    if (!record.valid) fail($sformatf("cycle %0d: no valid fault record after %0d reads", cycle, polls));
  endtask

  task automatic expect_record(output fault_record_t record, input int slice, input int stream,
                               input logic [35:0] vpn, input int cause, input bit write);
    wait_irq(4000);
    read_fault(record);
    if (!record.valid || record.slice != slice || record.stream != stream || record.vpn != vpn ||
        record.cause != cause || record.write != write) begin
      fail($sformatf("cycle %0d: fault record valid %0d slice %0d stream %0d VPN %h cause %0d write %0d, expected slice %0d stream %0d VPN %h cause %0d write %0d",
                     cycle, record.valid, record.slice, record.stream, record.vpn, record.cause, record.write,
                     slice, stream, vpn, cause, write));
    end
    csr_write(REG_FAULT_POP, 32'd1);
  endtask

  `include "iotlb_tb_tests.svh"
  `include "iotlb_tb_eco_tests.svh"

  // Run selection: the block below sets run_test to the test's place in
  // TEST_NAMES, and each test runs in a process of its own. The repeated
  // condition after each wait keeps the simulator from splitting the
  // process at a fork, which it compiles wrongly.
  localparam string TEST_NAMES [11] = '{"workload", "misses", "faults", "invalidate", "credits", "replay", "resets", "crossing", "registers", "random", "cases"};
  int    run_test = -1;
  bit    test_over = 1'b0;
  bit    run_eco = 1'b0;
  bit    eco_over = 1'b0;

`define IOTLB_TEST_PROCESS(number, sequence) \
  initial begin \
    wait (run_test == number); \
    if (run_test == number) begin \
      void'($urandom(seed)); \
      sequence(); \
      test_over = 1'b1; \
    end \
  end

  `IOTLB_TEST_PROCESS(0, test_workload)
  `IOTLB_TEST_PROCESS(1, test_misses)
  `IOTLB_TEST_PROCESS(2, test_faults)
  `IOTLB_TEST_PROCESS(3, test_invalidate)
  `IOTLB_TEST_PROCESS(4, test_credits)
  `IOTLB_TEST_PROCESS(5, test_replay)
  `IOTLB_TEST_PROCESS(6, test_resets)
  `IOTLB_TEST_PROCESS(7, test_crossing)
  `IOTLB_TEST_PROCESS(8, test_registers)
  `IOTLB_TEST_PROCESS(9, test_random)
  `IOTLB_TEST_PROCESS(10, test_cases)
`undef IOTLB_TEST_PROCESS

  initial begin
    wait (run_eco);
    if (run_eco) begin
      eco_tests(test_name);
      eco_over = 1'b1;
    end
  end

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", start_phase));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("revision=%s", revision));
    eco_slice = revision == "eco" || revision == "eco_slice";
    eco_top   = revision == "eco";
    model.link_disable_kept = eco_top;
    void'($urandom(seed));
    if (start_phase != 0) ctl_clk_en = 1'b1;
    $display("test %s seed %0d phase %0d period %0.3f ns", test_name, seed, start_phase, period_ns);
    if (revision != "") $display("revision %s", revision);
    if (revision != "" && revision != "base" && revision != "eco_slice" && revision != "eco") begin
      $display("BENCH FAIL unknown revision %s", revision);
      $finish;
    end
    fork
      fault_service();
    join_none
    // Each test runs in a process of its own (below), which keeps each
    // compiled process small
    if (!(test_name inside {TEST_NAMES})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    foreach (TEST_NAMES[i]) if (TEST_NAMES[i] == test_name) run_test = i;
    wait (test_over);
    if (revision != "") begin
      run_eco = 1'b1;
      wait (eco_over);
    end
    finish_run();
  end

  initial begin
    longint limit;
    limit = 0;
    #1;
    limit = timeout;
    while (cycle < limit) begin
      @(posedge clk);
      if (booted && model.outstanding() > 0 && cycle - last_progress > 20000) begin
        $display("BENCH FAIL cycle %0d: no progress for 20000 cycles", cycle);
        model.report_outstanding(12);
        $finish;
      end
    end
    $display("BENCH FAIL watchdog: run still going at cycle %0d", cycle);
    model.report_outstanding(12);
    $finish;
  end

endmodule
