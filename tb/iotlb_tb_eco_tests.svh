// ============================================================================
// iotlb_tb_eco_tests.svh : test sequences of the ECO revisions
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  localparam logic [35:0] ECO_REGION = 36'h0_0e00_0000;

  int eco_page = 0;

  function automatic logic [35:0] eco_vpn(int port);
    eco_page++;
    return ECO_REGION + 36'(port * 'h1000) + 36'(eco_page);
  endfunction

  function automatic bit gone(int serial);
    return !model.pending.exists(serial);
  endfunction

  task automatic eco_quiet();
    generators(1'b0);
    drain(20000);
    clear_pools();
    service_on = 0;
    read_latency_lo = 4;
    read_latency_hi = 40;
    read_error_pct  = 0;
    for (int j = 0; j < LINKS; j++) begin
      drain_pct[j]   = 100;
      link_starve[j] = 0;
    end
    wait_cycles(20);
  endtask

  // A hit page in the TLB and a faulted entry of the same stream: 'count'
  // requests of an unmapped page, whose record is read and popped
  task automatic faulted_stream(int port, int stream, int count, output logic [35:0] faulted,
                                output logic [35:0] hit, output int held[$], output fault_record_t record);
    int latency;
    hit     = eco_vpn(port);
    faulted = eco_vpn(port);
    void'(map_page(stream, hit, 1'b1, 1'b1));
    lone_latency(port, request(stream, hit, 1'b0), latency);
    held.delete();
    for (int i = 0; i < count; i++) begin
      fab_queue[port].push_back(request(stream, faulted, 1'b0));
      held.push_back(serial_next - 1);
    end
    expect_record(record, port, stream, faulted, int'(CAUSE_NOT_PRESENT), 1'b0);
  endtask

  // Hits of the faulted stream: in the ECO revision each must leave after
  // every held request
  task automatic send_hits(int port, int stream, logic [35:0] hit, int count, int held[$], output int hits[$]);
    hits.delete();
    for (int i = 0; i < count; i++) begin
      fab_queue[port].push_back(request(stream, hit, 1'b0, i % LINKS));
      hits.push_back(serial_next - 1);
      if (eco_slice) foreach (held[k]) model.hold_behind(serial_next - 1, held[k]);
    end
  endtask

  // The base lets the hits pass the fault; the ECO revision holds them
  task automatic expect_hits(int hits[$], bit must_wait, string label);
    int left_count;
    left_count = 0;
    foreach (hits[i]) if (gone(hits[i])) left_count++;
    if (must_wait && eco_slice && left_count != 0) begin
      fail($sformatf("cycle %0d: %s: %0d of %0d hits of the faulted stream left while it is faulted",
                     cycle, label, left_count, hits.size()));
    end
    if (!eco_slice && left_count != hits.size()) begin
      fail($sformatf("cycle %0d: %s: base revision, only %0d of %0d hits of the faulted stream left",
                     cycle, label, left_count, hits.size()));
    end
  endtask

  task automatic expect_faulted(int port, int stream, bit faulted, string label);
    logic [31:0] value;
    csr_read(REG_SLICE_STATUS + 16'(4 * port), value);
    if (value[stream] != faulted) begin
      fail($sformatf("cycle %0d: %s: SLICE_STATUS %0d reads %h, stream %0d faulted expected %0d",
                     cycle, label, port, value, stream, faulted));
    end
  endtask

  // The head record once valid, since csr_irq falls a little after a pop
  task automatic next_record(output fault_record_t record, input int slice, input int stream, input logic [35:0] vpn);
    wait_record(record);
    if (record.slice != slice || record.stream != stream || record.vpn != vpn || record.cause != int'(CAUSE_NOT_PRESENT)) begin
      fail($sformatf("cycle %0d: fault record slice %0d stream %0d VPN %h cause %0d, expected slice %0d stream %0d VPN %h not present",
                     cycle, record.slice, record.stream, record.vpn, record.cause, slice, stream, vpn));
    end
    csr_write(REG_FAULT_POP, 32'd1);
  endtask

  task automatic map_faulted(int stream, logic [35:0] vpn);
    model.mapping_late = 1'b1;
    void'(map_page(stream, vpn, 1'b1, 1'b1));
    model.mapping_late = 1'b0;
  endtask

  // ==========================================================================
  // Slice ECO: hits of a faulted stream wait for its held requests
  // ==========================================================================
  // Resume: the hits leave after the replayed requests
  task automatic eco_wait_resume();
    fault_record_t record;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    int            held[$];
    int            hits[$];
    logic [35:0]   elsewhere;
    int            other;

    eco_quiet();
    faulted_stream(3, 3, 3, faulted, hit, held, record);
    send_hits(3, 3, hit, 4, held, hits);

    // Another slice is not held
    elsewhere = eco_vpn(1);
    void'(map_page(1, elsewhere, 1'b1, 1'b1));
    fab_queue[1].push_back(request(1, elsewhere, 1'b0));
    other = serial_next - 1;
    wait_cycles(200);
    expect_hits(hits, 1'b1, "resume");
    expect_faulted(3, 3, 1'b1, "resume");
    if (!gone(other)) fail($sformatf("cycle %0d: resume: slice 1 held while slice 3 has a faulted stream", cycle));

    map_faulted(3, faulted);
    entry_command(record.slice, record.entry, 1'b0);
    drain(4000);
    expect_faulted(3, 3, 1'b0, "resume, drained");
  endtask

  // Abort: the hits leave after the error responses
  task automatic eco_wait_abort();
    fault_record_t record;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    int            held[$];
    int            hits[$];

    eco_quiet();
    faulted_stream(2, 6, 5, faulted, hit, held, record);
    send_hits(2, 6, hit, 3, held, hits);
    wait_cycles(150);
    expect_hits(hits, 1'b1, "abort");
    abort_fault(record);
    drain(4000);
    foreach (held[i]) begin
      if (egress_cycle.exists(held[i])) fail($sformatf("cycle %0d: abort: serial %0d of an aborted page left a link", cycle, held[i]));
    end
    expect_faulted(2, 6, 1'b0, "abort, drained");
  endtask

  // Second fault: a resume that faults again keeps the hits waiting, and so
  // does another faulted entry of the stream after the first has left
  task automatic eco_wait_second_fault();
    fault_record_t record;
    fault_record_t second;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    logic [35:0]   other;
    int            held[$];
    int            hits[$];
    int            miss;

    eco_quiet();
    faulted_stream(0, 4, 2, faulted, hit, held, record);

    // A miss of the faulted stream goes ahead to its own fault
    other = eco_vpn(0);
    fab_queue[0].push_back(request(4, other, 1'b0));
    miss = serial_next - 1;
    held.push_back(miss);
    next_record(second, 0, 4, other);
    send_hits(0, 4, hit, 3, held, hits);
    wait_cycles(100);
    expect_hits(hits, 1'b1, "second fault");

    // Resumed without a mapping, the first entry faults again
    entry_command(record.slice, record.entry, 1'b0);
    next_record(record, 0, 4, faulted);
    wait_cycles(50);
    expect_hits(hits, 1'b1, "second fault, faulted again");

    // The first entry's requests leave; the other entry still holds the hits
    map_faulted(4, faulted);
    entry_command(record.slice, record.entry, 1'b0);
    for (int waited = 0; waited < 2000 && !(gone(held[0]) && gone(held[1])); waited++) @(posedge clk);
    wait_cycles(60);
    expect_hits(hits, 1'b1, "second fault, first entry left");
    expect_faulted(0, 4, 1'b1, "second fault, first entry left");

    map_faulted(4, other);
    entry_command(second.slice, second.entry, 1'b0);
    drain(4000);
    expect_faulted(0, 4, 1'b0, "second fault, drained");
  endtask

  // Invalidation of the faulted page completes while the hits wait, and an
  // abort of the now stale entry releases them
  task automatic eco_wait_invalidate();
    fault_record_t record;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    int            held[$];
    int            hits[$];

    eco_quiet();
    faulted_stream(1, 9, 3, faulted, hit, held, record);
    send_hits(1, 9, hit, 3, held, hits);
    wait_cycles(40);
    invalidate(1, 9, faulted);
    invalidate(1, 9, eco_vpn(1));
    wait_cycles(60);
    expect_hits(hits, 1'b1, "invalidation");
    expect_faulted(1, 9, 1'b1, "invalidation");
    abort_fault(record);
    drain(4000);
    expect_faulted(1, 9, 1'b0, "invalidation, drained");

    // An invalidation of the hit page turns the waiting hits into misses,
    // which go on before the fault is answered
    faulted_stream(1, 9, 2, faulted, hit, held, record);
    hits.delete();
    for (int i = 0; i < 3; i++) begin
      fab_queue[1].push_back(request(9, hit, 1'b0, i));
      hits.push_back(serial_next - 1);
    end
    wait_cycles(40);
    expect_hits(hits, 1'b1, "invalidation of the hit page, before");
    invalidate(1, 9, hit);
    for (int waited = 0; waited < 2000 && !(gone(hits[0]) && gone(hits[1]) && gone(hits[2])); waited++) @(posedge clk);
    foreach (hits[i]) begin
      if (!gone(hits[i])) fail($sformatf("cycle %0d: invalidation of the hit page: serial %0d still waits for the fault", cycle, hits[i]));
    end
    map_faulted(9, faulted);
    entry_command(record.slice, record.entry, 1'b0);
    drain(4000);
  endtask

  // A control reset keeps the wait; a core reset clears the fault
  task automatic eco_wait_reset();
    fault_record_t record;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    int            held[$];
    int            hits[$];
    int            latency;

    eco_quiet();
    faulted_stream(3, 5, 2, faulted, hit, held, record);
    send_hits(3, 5, hit, 2, held, hits);
    wait_cycles(40);
    pulse_resets(1'b0, 1'b1, 8);
    wait_cycles(100);
    expect_hits(hits, 1'b1, "control reset");
    expect_faulted(3, 5, 1'b1, "control reset");
    map_faulted(5, faulted);
    entry_command(record.slice, record.entry, 1'b0);
    drain(4000);

    faulted_stream(3, 5, 2, faulted, hit, held, record);
    send_hits(3, 5, hit, 2, held, hits);
    wait_cycles(40);
    pulse_resets(1'b1, 1'b0, 8);
    for (int s = 0; s < 8; s++) program_stream(s, 1'b1);
    wait_ready();
    expect_faulted(3, 5, 1'b0, "core reset");
    void'(map_page(5, faulted, 1'b1, 1'b1));
    lone_latency(3, request(5, hit, 1'b0), latency);
    lone_latency(3, request(5, hit, 1'b0), latency);
    if (latency != 7) fail($sformatf("cycle %0d: core reset: hit of stream 5 took %0d cycles after the reset", cycle, latency));
    send(3, 5, faulted, 1'b0, 2);
    drain(4000);
  endtask

  // Second review, case 1: a hit that matches another live entry of the
  // faulted stream waits as well. The hit page is in the TLB read-only and
  // remapped writable, so a write to it misses and walks while reads of it
  // still hit and match the walking entry. The miss itself goes ahead.
  task automatic eco_merge_behind_walk();
    fault_record_t record;
    logic [35:0]   faulted;
    logic [35:0]   hit;
    logic [27:0]   ppn;
    int            held[$];
    int            hits[$];
    int            miss;
    int            latency;
    logic [31:0]   h0;
    logic [31:0]   m0;
    logic [31:0]   g0;

    eco_quiet();
    hit     = eco_vpn(2);
    faulted = eco_vpn(2);
    ppn = map_page(7, hit, 1'b1, 1'b0);
    lone_latency(2, request(7, hit, 1'b0), latency);
    held.delete();
    for (int i = 0; i < 2; i++) begin
      fab_queue[2].push_back(request(7, faulted, 1'b0));
      held.push_back(serial_next - 1);
    end
    expect_record(record, 2, 7, faulted, int'(CAUSE_NOT_PRESENT), 1'b0);

    model.map(7, hit, 1'b1, ppn, 1'b1, 1'b1, cycle);
    read_latency_lo = 300;
    read_latency_hi = 300;
    snapshot_counts(2, h0, m0, g0);
    fab_queue[2].push_back(request(7, hit, 1'b1));
    miss = serial_next - 1;
    wait_cycles(30);
    send_hits(2, 7, hit, 3, held, hits);
    for (int waited = 0; waited < 2000 && !gone(miss); waited++) @(posedge clk);
    if (!gone(miss)) fail($sformatf("cycle %0d: case 1: the write miss of the faulted stream did not go ahead", cycle));
    wait_cycles(60);
    expect_hits(hits, 1'b1, "case 1, hits matching the walking entry");
    read_latency_lo = 4;
    read_latency_hi = 40;

    map_faulted(7, faulted);
    entry_command(record.slice, record.entry, 1'b0);
    drain(4000);
    if (!eco_slice) expect_counts(2, h0, m0, g0, 0, 1, 3, "case 1");
  endtask

  // ==========================================================================
  // Top ECO: link disable
  // ==========================================================================
  // Software may write LINK_DISABLE while the bridge is idle and every link
  // holds all its credits
  function automatic bit links_settled(logic [31:0] status);
    return status[0] && status[5];
  endfunction

  task automatic wait_settled(string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      csr_read(REG_STATUS, status);
      polls++;
    end while (!links_settled(status) && polls < 400);
    if (!links_settled(status)) fail($sformatf("cycle %0d: %s: STATUS %h never allows a LINK_DISABLE write", cycle, label, status));
  endtask

  task automatic set_link_disable(logic [3:0] value, string label);
    logic [31:0] read_back;
    logic [31:0] status;
    bit          refused;
    refused = value[1:0] == 2'b11 || value[3:2] == 2'b11;
    wait_settled(label);
    csr_write(REG_LINK_DISABLE, 32'(value));
    if (!refused) model.link_disable = value;
    csr_read(REG_LINK_DISABLE, read_back);
    csr_read(REG_STATUS, status);
    if (read_back != {28'd0, model.link_disable} || status[4] != refused) begin
      fail($sformatf("cycle %0d: %s: LINK_DISABLE %b written, reads %h with STATUS[4] %0d, expected %b and %0d",
                     cycle, label, value, read_back, status[4], model.link_disable, refused));
    end
  endtask

  // Flits for every hash from every port; the model checks each link
  task automatic fold_traffic(int per_hash, string label);
    longint start_count[LINKS];
    for (int j = 0; j < LINKS; j++) start_count[j] = link_flits[j];
    for (int p = 0; p < PORTS; p++) begin
      logic [35:0] vpn;
      vpn = eco_vpn(p);
      void'(map_page(p, vpn, 1'b1, 1'b1));
      for (int j = 0; j < LINKS; j++) begin
        for (int n = 0; n < per_hash; n++) fab_queue[p].push_back(request(p, vpn, bit'(n % 2), j));
      end
    end
    drain(8000);
    for (int j = 0; j < LINKS; j++) begin
      int expected;
      expected = model.link_disable[j] ? 0 : (model.link_disable[j ^ 1] ? 2 : 1) * per_hash * PORTS;
      if (link_flits[j] - start_count[j] != longint'(expected)) begin
        fail($sformatf("cycle %0d: %s: link %0d carried %0d flits with LINK_DISABLE %b, expected %0d",
                       cycle, label, j, link_flits[j] - start_count[j], model.link_disable, expected));
      end
    end
  endtask

  // Each single link and each legal pair setting folds onto the pair link;
  // a value that disables both links of a pair is refused and flagged
  task automatic eco_link_fold();
    logic [3:0] legal[8] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'h6, 4'h9, 4'hA};
    logic [3:0] refused[7] = '{4'h3, 4'hC, 4'h7, 4'hB, 4'hD, 4'hE, 4'hF};
    eco_quiet();
    foreach (legal[i]) begin
      set_link_disable(legal[i], "fold");
      fold_traffic(3, "fold");
    end
    set_link_disable(4'h2, "refused");
    foreach (refused[i]) begin
      set_link_disable(refused[i], "refused");
      fold_traffic(1, "refused");
    end
    set_link_disable(4'h0, "cleared");
    fold_traffic(1, "cleared");
  endtask

  // Second review, case 2: a request left on a link that returns no credit
  // must keep software from disabling that link until the credit is back,
  // so that a later request to the same address cannot pass it
  task automatic eco_drain_before_disable();
    logic [31:0] status;
    logic [35:0] vpn;
    flit_t       first;
    flit_t       second;
    int          first_serial;

    eco_quiet();
    vpn = eco_vpn(0);
    void'(map_page(0, vpn, 1'b1, 1'b1));
    send(0, 0, vpn, 1'b0);
    drain(2000);

    link_starve[1] = 1;
    first = request(0, vpn, 1'b0, 1);
    first_serial = serial_next - 1;
    fab_queue[0].push_back(first);
    for (int waited = 0; waited < 2000 && !egress_cycle.exists(first_serial); waited++) @(posedge clk);
    wait_cycles(40);
    for (int poll = 0; poll < 30; poll++) begin
      csr_read(REG_STATUS, status);
      if (links_settled(status) && link_occupancy[1] > 0) begin
        fail($sformatf("cycle %0d: case 2: STATUS %h allows a LINK_DISABLE write while link 1 holds a request without returning its credit",
                       cycle, status));
        break;
      end
    end

    link_starve[1] = 0;
    set_link_disable(4'h2, "case 2");
    if (link_occupancy[1] != 0 || link_credit_due[1] != 0) begin
      fail($sformatf("cycle %0d: case 2: link 1 disabled before its credit returned", cycle));
    end
    second = first;
    second[F_DATA_LO+31:F_DATA_LO] = {1'b0, 31'(serial_next)};
    serial_next++;
    fab_queue[0].push_back(second);
    drain(2000);
    set_link_disable(4'h0, "case 2, cleared");
  endtask

  // Second review, case 3: link 1 is down and disabled when a core reset
  // comes. The register and its refused flag are kept through a core reset
  // alone, so link 1's traffic goes to link 0 from the first request, and
  // both resets together clear them.
  task automatic eco_reset_while_disabled();
    logic [31:0] value;
    logic [31:0] status;
    eco_quiet();
    set_link_disable(4'h2, "case 3");
    link_extra[1] = 1000000;
    pulse_resets(1'b1, 1'b0, 8);
    csr_read(REG_LINK_DISABLE, value);
    if (value[3:0] != 4'h2) fail($sformatf("cycle %0d: case 3: LINK_DISABLE reads %h after a core reset alone", cycle, value));
    for (int s = 0; s < 10; s++) program_stream(s, 1'b1);
    wait_ready();
    fold_traffic(2, "case 3, link 1 down");
    wait_settled("case 3, link 1 down");

    // Refused flag kept through a core reset alone
    set_link_disable(4'h3, "case 3, refused");
    pulse_resets(1'b1, 1'b0, 8);
    csr_read(REG_LINK_DISABLE, value);
    csr_read(REG_STATUS, status);
    if (value[3:0] != 4'h2 || !status[4]) begin
      fail($sformatf("cycle %0d: case 3: LINK_DISABLE %h and STATUS %h after a core reset, expected 2 and the refused flag",
                     cycle, value, status));
    end
    for (int s = 0; s < 10; s++) program_stream(s, 1'b1);
    wait_ready();

    // Both resets together clear both
    link_extra[1] = 0;
    pulse_resets(1'b1, 1'b1, 8);
    model.link_disable = 4'h0;
    csr_read(REG_LINK_DISABLE, value);
    csr_read(REG_STATUS, status);
    if (value[3:0] != 4'h0 || status[4]) begin
      fail($sformatf("cycle %0d: case 3: LINK_DISABLE %h and STATUS %h after both resets, expected both cleared",
                     cycle, value, status));
    end
    for (int s = 0; s < 10; s++) program_stream(s, 1'b1);
    wait_ready();
    fold_traffic(1, "case 3, both resets");
  endtask

  // One reset pin; the partners leave with rst_n
  task automatic reset_pin(bit core, bit level);
    if (core) begin
      rst_n = level;
      if (!level) partners_reset();
    end else begin
      ctl_rst_n = level;
    end
  endtask

  // The two resets in turn, each low for 8 cycles, the second asserted 'gap'
  // cycles after the first is released. Every change comes three quarters
  // of a cycle after an edge, so no edge samples both low unless 'gap' is
  // negative.
  task automatic resets_in_turn(bit core_first, int gap);
    @(posedge clk);
    #(period_ns * 0.75);
    for (int step = 0; step <= 16 + gap; step++) begin
      if (step == 0) reset_pin(core_first, 1'b0);
      if (step == 8 + gap) reset_pin(!core_first, 1'b0);
      if (step == 8) reset_pin(core_first, 1'b1);
      if (step == 16 + gap) reset_pin(!core_first, 1'b1);
      if (step < 16 + gap) begin
        @(posedge clk);
        #(period_ns * 0.75);
      end
    end
  endtask

  task automatic expect_link_disable(logic [3:0] applied, bit refused, string label);
    logic [31:0] value;
    logic [31:0] status;
    csr_read(REG_LINK_DISABLE, value);
    csr_read(REG_STATUS, status);
    if (value[3:0] != applied || status[4] != refused) begin
      fail($sformatf("cycle %0d: %s: LINK_DISABLE %h and STATUS[4] %0d, expected %h and %0d",
                     cycle, label, value[3:0], status[4], applied, refused));
    end
  endtask

  // A core reset and a control reset that never overlap on a clk edge keep
  // LINK_DISABLE and the refused flag, in either order and at any spacing;
  // one shared edge clears both
  task automatic eco_reset_order();
    string label;
    eco_quiet();
    for (int shift = 0; shift < 2; shift++) begin
      for (int order = 0; order < 2; order++) begin
        for (int gap = 0; gap <= (order == 0 ? 3 : 4); gap++) begin
          label = $sformatf("%s reset released, the other asserted %0d edges later, %s phase",
                            order == 0 ? "core" : "control", gap, shift == 0 ? "first" : "second");
          set_link_disable(4'h1, label);
          set_link_disable(4'h3, {label, ", refused"});
          while (csr_lock) @(posedge clk);
          ctl_edge();
          if (shift == 1) wait_cycles(1);
          resets_in_turn(order == 0, gap);
          expect_link_disable(4'h1, 1'b1, label);
          for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
          wait_ready();
        end
      end
    end

    for (int order = 0; order < 2; order++) begin
      set_link_disable(4'h1, "reset order, shared edge");
      set_link_disable(4'h3, "reset order, shared edge, refused");
      resets_in_turn(order == 0, -1);
      model.link_disable = 4'h0;
      expect_link_disable(4'h0, 1'b0, $sformatf("%s reset first, both low on one edge", order == 0 ? "core" : "control"));
      for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
      wait_ready();
    end
    fold_traffic(1, "reset order");
  endtask

  // A write against the rule, with requests in flight, is applied. Each
  // page gets one request in the window, because order across the change is
  // free.
  task automatic eco_write_under_traffic();
    logic [35:0] pages[PORTS][$];
    logic [31:0] value;
    eco_quiet();
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 48; n++) begin
        pages[p].push_back(eco_vpn(p));
        void'(map_page(p, pages[p][n], 1'b1, 1'b1));
        fab_queue[p].push_back(request(p, pages[p][n], 1'b0));
      end
    end
    drain(8000);
    for (int p = 0; p < PORTS; p++) begin
      foreach (pages[p][n]) fab_queue[p].push_back(request(p, pages[p][n], bit'(n % 2), n % LINKS));
    end
    wait_cycles(6);
    model.link_disable_before = model.link_disable;
    csr_write(REG_LINK_DISABLE, 32'h4);
    model.link_disable = 4'h4;
    model.link_change_serial = serial_next;
    csr_read(REG_LINK_DISABLE, value);
    if (value[3:0] != 4'h4) fail($sformatf("cycle %0d: LINK_DISABLE written under traffic reads %h", cycle, value));
    drain(8000);
    fold_traffic(1, "written under traffic");
    set_link_disable(4'h0, "written under traffic, cleared");
  endtask

  // Hits translated per 100 cycles with link 1 disabled, each port's pages
  // hashed to its own link, so ports 0 and 1 share link 0
  task automatic eco_disabled_rate();
    longint earlier[PORTS];
    longint counted[PORTS];
    eco_quiet();
    set_link_disable(4'h2, "rate");
    for (int p = 0; p < PORTS; p++) begin
      add_pool(p, p, eco_vpn(p) + 36'h100, 48, 1'b1, 1'b1);
      gen_link[p] = p;
    end
    generators(1'b1);
    wait_cycles(1500);
    for (int p = 0; p < PORTS; p++) earlier[p] = port_accepts[p];
    wait_cycles(1000);
    for (int p = 0; p < PORTS; p++) counted[p] = (port_accepts[p] - earlier[p]) * 100 / 1000;
    $display("link 1 disabled: hits per 100 cycles %0d %0d %0d %0d", counted[0], counted[1], counted[2], counted[3]);
    $display("FIGURE hit_rate_link_disabled_per_100 %0d", lowest(counted));
    for (int p = 0; p < PORTS; p++) gen_link[p] = -1;
    eco_quiet();
    set_link_disable(4'h0, "rate, cleared");
  endtask

  // ==========================================================================
  // Selection by run
  // ==========================================================================
  task automatic eco_tests(string run);
    if (run != "faults" && run != "cases" && run != "resets" && run != "registers") return;
    eco_quiet();
    for (int s = 0; s < 10; s++) program_stream(s, 1'b1);
    case (run)
      "faults": begin
        eco_wait_resume();
        eco_wait_abort();
        eco_wait_second_fault();
        eco_wait_invalidate();
      end
      "cases": eco_merge_behind_walk();
      "resets": begin
        eco_wait_reset();
        if (eco_top) begin
          eco_reset_while_disabled();
          eco_reset_order();
        end
      end
      "registers": begin
        if (eco_top) begin
          eco_link_fold();
          eco_drain_before_disable();
          eco_write_under_traffic();
          eco_disabled_rate();
        end
      end
      default: ;
    endcase
    eco_quiet();
  endtask
