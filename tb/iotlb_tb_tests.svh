// ============================================================================
// iotlb_tb_tests.svh : test sequences of the bridge testbench
// ============================================================================

  // ==========================================================================
  // Shared set-up
  // ==========================================================================
  task automatic start(int streams);
    boot();
    for (int s = 0; s < streams; s++) program_stream(s, 1'b1);
    wait_ready();
  endtask

  function automatic int lowest(longint values[PORTS]);
    longint low;
    low = values[0];
    for (int p = 1; p < PORTS; p++) if (values[p] < low) low = values[p];
    return int'(low);
  endfunction

  // Latency of one request alone in the bridge, accept edge to link edge
  task automatic lone_latency(int port, flit_t flit, output int latency);
    int serial;
    serial = flit_serial(flit);
    fab_queue[port].push_back(flit);
    wait_sent(port);
    while (!egress_cycle.exists(serial) && model.pending.exists(serial)) @(posedge clk);
    latency = egress_cycle.exists(serial) ? int'(egress_cycle[serial] - last_accept_cycle[port]) : -1;
    drain(2000);
    wait_cycles(20);
  endtask

  task automatic read_counter(logic [15:0] base, int slice, output logic [31:0] value);
    csr_read(base + 16'(4 * slice), value);
  endtask

  task automatic expect_counts(int slice, logic [31:0] hits0, logic [31:0] misses0, logic [31:0] merges0,
                               int hits, int misses, int merges, string label);
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    read_counter(REG_HIT_COUNT, slice, h);
    read_counter(REG_MISS_COUNT, slice, m);
    read_counter(REG_MERGE_COUNT, slice, g);
    if (h - hits0 != 32'(hits) || m - misses0 != 32'(misses) || g - merges0 != 32'(merges)) begin
      fail($sformatf("cycle %0d: %s: slice %0d counted %0d hits, %0d misses, %0d merges, expected %0d, %0d, %0d",
                     cycle, label, slice, h - hits0, m - misses0, g - merges0, hits, misses, merges));
    end
  endtask

  task automatic snapshot_counts(int slice, output logic [31:0] h, output logic [31:0] m, output logic [31:0] g);
    read_counter(REG_HIT_COUNT, slice, h);
    read_counter(REG_MISS_COUNT, slice, m);
    read_counter(REG_MERGE_COUNT, slice, g);
  endtask

  // ==========================================================================
  // Workload: throughput, latency and the activity for power
  // ==========================================================================
  task automatic test_workload();
    longint earlier[PORTS];
    longint counted[PORTS];
    int     latency;
    int     worst;
    logic [31:0] misses_before[PORTS];
    logic [31:0] misses_after;

    start(4);
    for (int p = 0; p < PORTS; p++) begin
      add_pool(p, p, 36'h0_0010_0000 + 36'(p * 'h1000), 48, 1'b1, 1'b1);
      gen_link[p]      = p;
      gen_write_pct[p] = 40;
    end

    // Warm every slice's TLB, then wait for the walks to end
    generators(1'b1);
    wait_cycles(1500);
    for (int p = 0; p < PORTS; p++) read_counter(REG_MISS_COUNT, p, misses_before[p]);

    // All hits, each slice on its own link
    for (int p = 0; p < PORTS; p++) earlier[p] = link_flits[p];
    wait_cycles(1000);
    for (int p = 0; p < PORTS; p++) counted[p] = (link_flits[p] - earlier[p]) * 100 / 1000;
    $display("FIGURE hit_rate_per_100 %0d", lowest(counted));
    $display("all-hit phase: flits in 1000 cycles per slice %0d %0d %0d %0d", link_flits[0] - earlier[0],
             link_flits[1] - earlier[1], link_flits[2] - earlier[2], link_flits[3] - earlier[3]);
    for (int p = 0; p < PORTS; p++) begin
      if (counted[p] < 99) fail($sformatf("cycle %0d: slice %0d translated %0d hits per 100 cycles, not one a cycle", cycle, p, counted[p]));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_counter(REG_MISS_COUNT, p, misses_after);
      if (misses_after != misses_before[p]) begin
        fail($sformatf("cycle %0d: slice %0d missed %0d times in the all-hit phase",
                       cycle, p, misses_after - misses_before[p]));
      end
    end

    // Hit latency, one request alone
    generators(1'b0);
    drain(4000);
    wait_cycles(20);
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      lone_latency(p, request(p, pool_vpn[p][3], 1'b0, p), latency);
      $display("port %0d: hit latency %0d cycles", p, latency);
      if (latency > worst || latency < 0) worst = latency < 0 ? 999 : latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // All hits under the uniform hash
    for (int p = 0; p < PORTS; p++) gen_link[p] = -1;
    generators(1'b1);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) earlier[p] = port_accepts[p];
    wait_cycles(1000);
    for (int p = 0; p < PORTS; p++) counted[p] = (port_accepts[p] - earlier[p]) * 100 / 1000;
    $display("FIGURE hit_rate_uniform_per_100 %0d", lowest(counted));

    // Mixed traffic: new pages, shared pages, back-pressure and faults
    service_on = 1;
    service_abort_pct = 20;
    for (int p = 0; p < PORTS; p++) begin
      rsp_ready_pct[p] = 85;
      gen_rate[p]      = 90;
    end
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        add_pool(p, (p + round) % 4, 36'h0_0020_0000 + 36'(round * 'h40 + p * 'h400), 8, 1'b1, 1'b1);
        pool_stream[p].push_back(p);
        pool_vpn[p].push_back(36'h0_0030_0000 + 36'(round * 16 + p));
        pool_ppn[p].push_back('0);
      end
      wait_cycles(400);
    end
  endtask

  // ==========================================================================
  // Misses, merges, latency and the fill race
  // ==========================================================================
  task automatic test_misses();
    logic [31:0] misses_before[PORTS];
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    int          latency;
    logic [35:0] vpn;

    start(4);
    service_on = 1;

    // Latency of a hit is 7 edges (interface, fabric ports)
    for (int p = 0; p < PORTS; p++) begin
      vpn = 36'h0_0100_0000 + 36'(p);
      void'(map_page(p, vpn, 1'b1, 1'b1));
      lone_latency(p, request(p, vpn, 1'b0, p), latency);
      lone_latency(p, request(p, vpn, 1'b1, (p + 1) % 4), latency);
      if (latency != 7) fail($sformatf("cycle %0d: port %0d hit latency %0d, expected 7", cycle, p, latency));
    end

    // One miss and seven merges behind a slow walk
    read_latency_lo = 60;
    read_latency_hi = 80;
    for (int p = 0; p < PORTS; p++) begin
      vpn = 36'h0_0110_0000 + 36'(p * 'h200);
      void'(map_page(p, vpn, 1'b1, 1'b1));
      snapshot_counts(p, h, m, g);
      for (int i = 0; i < 8; i++) fab_queue[p].push_back(request(p, vpn, bit'(i % 3 == 1)));
      wait_sent(p);
      drain(4000);
      expect_counts(p, h, m, g, 0, 1, 7, "merge behind a miss");
    end

    // Same page from four slices: one walk each, in any order
    vpn = 36'h0_0120_0000;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    for (int p = 0; p < PORTS; p++) begin
      snapshot_counts(p, h, m, g);
      fab_queue[p].push_back(request(0, vpn, 1'b0));
      fab_queue[p].push_back(request(0, vpn, 1'b1));
      drain(4000);
      expect_counts(p, h, m, g, 0, 1, 1, "shared page");
    end

    // Fills racing lookups of their page: no page walked twice (R5)
    read_latency_lo = 3;
    read_latency_hi = 30;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(REG_MISS_COUNT, p, misses_before[p]);
      for (int page = 0; page < 40; page++) begin
        vpn = 36'h0_0140_0000 + 36'(p * 'h1000 + page);
        void'(map_page(p, vpn, 1'b1, 1'b1));
        for (int i = 0; i < 2 + page % 7; i++) fab_queue[p].push_back(request(p, vpn, 1'b0));
      end
    end
    drain(20000);
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] m2;
      read_counter(REG_MISS_COUNT, p, m2);
      if (m2 - misses_before[p] != 40) begin
        fail($sformatf("cycle %0d: slice %0d walked %0d times for 40 pages", cycle, p, m2 - misses_before[p]));
      end
    end

    // Tracker capacity: 8 misses in flight (interface, fabric ports)
    // L3 stalls with 7 entries live, and only a miss already past the stall's
    // register takes the eighth, so either count is legal.
    memory_frozen = 1'b1;
    for (int page = 0; page < 20; page++) begin
      vpn = 36'h0_0170_0000 + 36'(page * 'h200);
      void'(map_page(0, vpn, 1'b1, 1'b1));
      send(0, 0, vpn, 1'b0, 1);
    end
    wait_cycles(200);
    csr_read(REG_SLICE_STATUS, h);
    $display("tracker capacity: slice 0 holds %0d misses", h[28:24]);
    if (h[28:24] != 5'd7 && h[28:24] != 5'd8) fail($sformatf("cycle %0d: slice 0 holds %0d misses in flight, expected 7 or 8", cycle, h[28:24]));
    memory_frozen = 1'b0;
    drain(8000);

    // Sixteen walks at once: five misses on each port, each page in its own
    // 2 MB region, so every walk reads four levels
    begin
      longint reads;
      int     open_reads;
      reads = walk_reads;
      memory_release = '0;
      memory_frozen  = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        for (int page = 0; page < 5; page++) begin
          vpn = 36'h0_0190_0000 + 36'(p * 'h10000 + page * 'h201);
          void'(map_page(p, vpn, 1'b1, 1'b1));
          send(p, p, vpn, 1'b0, 1);
        end
      end
      wait_cycles(300);
      open_reads = 0;
      for (int i = 0; i < WALK_SLOTS; i++) open_reads += int'(read_busy[i]);
      if (open_reads != WALK_SLOTS) fail($sformatf("cycle %0d: %0d walks open with 20 misses waiting", cycle, open_reads));
      memory_frozen = 1'b0;
      drain(8000);
      if (walk_reads - reads != 80) fail($sformatf("cycle %0d: %0d walker reads for 20 walks of four levels", cycle, walk_reads - reads));

      // Every one of the sixteen slots filled the walk cache, so a next
      // page of each region reads its leaf alone
      reads = walk_reads;
      for (int p = 0; p < PORTS; p++) begin
        for (int page = 0; page < 5; page++) begin
          vpn = 36'h0_0190_0001 + 36'(p * 'h10000 + page * 'h201);
          void'(map_page(p, vpn, 1'b1, 1'b1));
          send(p, p, vpn, 1'b0, 1);
        end
      end
      drain(8000);
      if (walk_reads - reads != 20) fail($sformatf("cycle %0d: %0d walker reads for 20 pages of walked regions", cycle, walk_reads - reads));
      for (int p = 0; p < PORTS; p++) begin
        snapshot_counts(p, h, m, g);
        for (int page = 0; page < 5; page++) send(p, p, 36'h0_0190_0000 + 36'(p * 'h10000 + page * 'h201), 1'b1, 1);
        drain(4000);
        expect_counts(p, h, m, g, 5, 0, 0, "pages of sixteen walks at once");
      end
    end

    // Full tracker: more pages than entries, all four ports at once
    read_latency_lo = 20;
    read_latency_hi = 120;
    for (int p = 0; p < PORTS; p++) begin
      for (int page = 0; page < 30; page++) begin
        vpn = 36'h0_0180_0000 + 36'(p * 'h1000 + page * 'h200);
        void'(map_page(p, vpn, 1'b1, 1'b1));
        fab_queue[p].push_back(request(p, vpn, bit'(page % 2)));
        fab_queue[p].push_back(request(p, vpn, 1'b0));
      end
    end
    drain(20000);
    read_latency_lo = 4;
    read_latency_hi = 40;
    set_fills();
    walk_cache_pairs();
    walk_cache_clear_end();
  endtask

  // ==========================================================================
  // Fills of one TLB set and one walk cache set in flight together
  // ==========================================================================
  localparam logic [35:0] SET_REGIONS   = 36'h0_0c00_0000;
  localparam logic [35:0] PAIR_REGIONS  = 36'h0_0d00_0000;
  localparam logic [35:0] BLOCK_REGIONS = 36'h0_0f00_0000;

  int set_trial = 0;

  // Pages of one TLB set, each in its own 2 MB region, whose upper levels a
  // walk of another page there has put in the walk cache. Every trial takes
  // a set that is empty since the last full invalidation.
  task automatic set_pages(int port, int count, output logic [35:0] pages[$]);
    logic [7:0] set;
    set = 8'h20 + 8'(set_trial);
    pages.delete();
    for (int i = 0; i < count; i++) begin
      logic [35:0] region;
      region = SET_REGIONS + 36'((set_trial * 8 + i) * 'h200);
      pages.push_back(region + 36'(set));
      void'(map_page(port, region + 36'(set), 1'b1, 1'b1));
      void'(map_page(port, region + 36'(set ^ 8'h80), 1'b1, 1'b1));
      send(port, port, region + 36'(set ^ 8'h80), 1'b0, 1);
    end
    drain(4000);
    set_trial++;
  endtask

  // One request to each page, accepted on consecutive cycles, every walk
  // reading its leaf alone, the results 'spacing' cycles apart in page order
  task automatic set_burst(int port, logic [35:0] pages[$], int spacing, string label);
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    longint      reads;
    snapshot_counts(port, h, m, g);
    reads = walk_reads;
    foreach (pages[i]) hold_read(model.leaf_address(port, pages[i]), cycle + 60 + i * spacing);
    return_cycles.delete();
    return_beats.delete();
    foreach (pages[i]) fab_queue[port].push_back(request(port, pages[i], 1'b0));
    drain(4000);
    read_release.delete();
    if (walk_reads - reads != longint'(pages.size())) begin
      fail($sformatf("cycle %0d: %s: %0d walker reads for %0d walks of cached regions",
                     cycle, label, walk_reads - reads, pages.size()));
    end
    for (int i = 1; i < return_cycles.size(); i++) begin
      if (return_cycles[i] - return_cycles[i - 1] != longint'(spacing)) begin
        fail($sformatf("cycle %0d: set-up: %s: walk results %0d cycles apart", cycle, label,
                       return_cycles[i] - return_cycles[i - 1]));
      end
    end
    expect_counts(port, h, m, g, 0, pages.size(), 0, {label, ", the burst"});
  endtask

  // Every page of the list hits
  task automatic set_hits(int port, logic [35:0] pages[$], string label);
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    snapshot_counts(port, h, m, g);
    foreach (pages[i]) fab_queue[port].push_back(request(port, pages[i], 1'b0));
    drain(4000);
    expect_counts(port, h, m, g, pages.size(), 0, 0, {label, ", read again"});
  endtask

  // Fill the set one page at a time, so the pages take ways 0 upwards
  task automatic set_fill_each(int port, logic [35:0] pages[$]);
    foreach (pages[i]) begin
      send(port, port, pages[i], 1'b0, 1);
      drain(4000);
    end
  endtask

  task automatic set_fills();
    int          spacings[8] = '{1, 2, 3, 4, 6, 8, 11, 16};
    logic [35:0] pages[$];
    logic [35:0] filled[$];
    logic [35:0] burst[$];
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    longint      reads;
    longint      returns;
    logic [27:0] frame;
    string       label;
    int          port;

    invalidate(3, 0, '0);
    ar_ready_pct    = 100;
    read_latency_lo = 30;
    read_latency_hi = 30;

    // Two, three and four misses of an empty set in flight together
    for (int count = 2; count <= 4; count++) begin
      foreach (spacings[k]) begin
        // two and three pages at every other spacing
        if (count < 4 && k % 2 != count % 2) continue;
        port = set_trial % PORTS;
        set_pages(port, count, pages);
        label = $sformatf("%0d pages of one set, walk results %0d cycles apart", count, spacings[k]);
        set_burst(port, pages, spacings[k], label);
        set_hits(port, pages, label);
      end
    end

    // Twenty bursts of four pages of one set, idle between them
    read_latency_lo = 10;
    read_latency_hi = 40;
    port = set_trial % PORTS;
    set_pages(port, 4, pages);
    snapshot_counts(port, h, m, g);
    reads = walk_reads;
    for (int round = 0; round < 20; round++) begin
      foreach (pages[i]) fab_queue[port].push_back(request(port, pages[i], 1'b0));
      drain(4000);
    end
    expect_counts(port, h, m, g, 76, 4, 0, "twenty bursts of four pages of one set");
    if (walk_reads - reads != 4) begin
      fail($sformatf("cycle %0d: twenty bursts of four pages of one set: %0d walker reads, expected 4", cycle, walk_reads - reads));
    end
    read_latency_lo = 30;
    read_latency_hi = 30;

    // Two misses in flight in a set with two valid ways
    port = set_trial % PORTS;
    set_pages(port, 4, pages);
    filled = pages[0:1];
    burst  = pages[2:3];
    set_fill_each(port, filled);
    set_burst(port, burst, 3, "two pages into a set with two valid ways");
    set_hits(port, pages, "two pages into a set with two valid ways");

    // Four misses in flight in a full set: the victim counter moves on with
    // each fill, so the four take four different ways
    port = set_trial % PORTS;
    set_pages(port, 8, pages);
    filled = pages[0:3];
    burst  = pages[4:7];
    set_fill_each(port, filled);
    set_burst(port, burst, 2, "four pages into a full set");
    set_hits(port, burst, "four pages into a full set");

    // A miss in flight in a full set while another page of the set is
    // invalidated: the fill takes the way freed
    for (int freed = 0; freed < 4; freed++) begin
      port = set_trial % PORTS;
      set_pages(port, 5, pages);
      filled = pages[0:3];
      set_fill_each(port, filled);
      hold_read(model.leaf_address(port, pages[4]), cycle + 300);
      returns = walk_returns;
      send(port, port, pages[4], 1'b0, 1);
      wait_sent(port);
      wait_cycles(20);
      invalidate(1, port, pages[freed]);
      if (walk_returns != returns) fail($sformatf("cycle %0d: set-up: the walk returned before the invalidation completed", cycle));
      drain(4000);
      read_release.delete();
      pages.delete(freed);
      set_hits(port, pages, $sformatf("a miss in a full set while way %0d is invalidated", freed));
    end

    // The same with way 0 freed and the miss in the last tracker entry,
    // which only the eighth of eight misses accepted on consecutive cycles
    // takes. Each round makes exactly 17 fills in slice 3, so the four
    // rounds meet every value of its victim counter.
    port = 3;
    for (int round = 0; round < 4; round++) begin
      logic [35:0] blockers[$];
      logic [31:0] status;
      longint      released;
      set_pages(port, 5, pages);
      filled = pages[0:3];
      set_fill_each(port, filled);
      for (int i = 0; i < 7; i++) begin
        blockers.push_back(BLOCK_REGIONS + 36'((round * 8 + i) * 'h200 + 'h60 + i));
        void'(map_page(port, blockers[i], 1'b1, 1'b1));
        hold_read(model.leaf_address(port, blockers[i]), cycle + 150);
      end
      released = cycle + 400;
      hold_read(model.leaf_address(port, pages[4]), released);
      foreach (blockers[i]) send(port, port, blockers[i], 1'b0, 1);
      send(port, port, pages[4], 1'b0, 1);
      wait_sent(port);
      wait_cycles(10);
      csr_read(REG_SLICE_STATUS + 16'(4 * port), status);
      if (status[28:24] != 5'd8) begin
        fail($sformatf("cycle %0d: set-up: round %0d: slice %0d holds %0d misses, expected 8", cycle, round, port, status[28:24]));
      end
      invalidate(1, port, pages[0]);
      if (cycle >= released) fail($sformatf("cycle %0d: set-up: round %0d: the walk returned before the invalidation completed", cycle, round));
      drain(4000);
      read_release.delete();
      pages.delete(0);
      set_hits(port, pages, $sformatf("round %0d: a miss in the last tracker entry in a full set while way 0 is invalidated", round));
    end

    // A write to a read-only page of a full set misses and is walked after
    // the page is made writable: the fill rewrites the page's own way
    port = set_trial % PORTS;
    set_pages(port, 4, pages);
    frame = frame_of(port, pages[0]);
    model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b0, cycle);
    set_fill_each(port, pages);
    model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b1, cycle);
    snapshot_counts(port, h, m, g);
    send(port, port, pages[0], 1'b1, 1);
    drain(4000);
    expect_counts(port, h, m, g, 0, 1, 0, "write to a read-only page of a full set");
    snapshot_counts(port, h, m, g);
    send(port, port, pages[0], 1'b1, 1);
    for (int i = 1; i < 4; i++) send(port, port, pages[i], 1'b0, 1);
    drain(4000);
    expect_counts(port, h, m, g, 4, 0, 0, "full set after a write to its read-only page was walked");

    // The same write in flight with a miss of a new page, in a set with one
    // free way, each walk returning first in turn
    for (int order = 0; order < 2; order++) begin
      port = set_trial % PORTS;
      set_pages(port, 4, pages);
      frame = frame_of(port, pages[0]);
      model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b0, cycle);
      filled = pages[0:2];
      set_fill_each(port, filled);
      model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b1, cycle);
      hold_read(model.leaf_address(port, pages[0]), cycle + (order == 0 ? 60 : 66));
      hold_read(model.leaf_address(port, pages[3]), cycle + (order == 0 ? 66 : 60));
      snapshot_counts(port, h, m, g);
      send(port, port, pages[0], 1'b1, 1);
      send(port, port, pages[3], 1'b0, 1);
      drain(4000);
      read_release.delete();
      expect_counts(port, h, m, g, 0, 2, 0, "write to a read-only page and a new page of one set");
      snapshot_counts(port, h, m, g);
      send(port, port, pages[0], 1'b1, 1);
      for (int i = 1; i < 4; i++) send(port, port, pages[i], 1'b0, 1);
      drain(4000);
      expect_counts(port, h, m, g, 4, 0, 0,
                    $sformatf("set after a rewrite and a new page filled %s", order == 0 ? "in that order" : "the other way round"));
    end

    // A second page of the set looked up in each cycle around the fill of
    // the first, so that the fill writes while the lookup is in L1 to L3
    for (int offset = -3; offset <= 8; offset++) begin
      longint released;
      port = set_trial % PORTS;
      set_pages(port, 2, pages);
      released = cycle + 60;
      hold_read(model.leaf_address(port, pages[0]), released);
      send(port, port, pages[0], 1'b0, 1);
      while (cycle < released + offset - 1) @(posedge clk);
      send(port, port, pages[1], 1'b0, 1);
      drain(4000);
      read_release.delete();
      set_hits(port, pages, $sformatf("a second page of one set accepted %0d cycles from the first one's walk result", offset));
    end

    // A write to a read-only page of a full set in flight with a miss of a
    // new page that fills first. Whichever way the new page takes, both
    // pages hit after. Each round makes 11 fills in slice 2, so the four
    // rounds meet every value of its victim counter.
    port = 2;
    for (int round = 0; round < 4; round++) begin
      set_pages(port, 5, pages);
      frame = frame_of(port, pages[0]);
      model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b0, cycle);
      filled = pages[0:3];
      set_fill_each(port, filled);
      model.map(port, pages[0], 1'b1, frame, 1'b1, 1'b1, cycle);
      hold_read(model.leaf_address(port, pages[4]), cycle + 60);
      hold_read(model.leaf_address(port, pages[0]), cycle + 70);
      send(port, port, pages[0], 1'b1, 1);
      send(port, port, pages[4], 1'b0, 1);
      drain(4000);
      read_release.delete();
      snapshot_counts(port, h, m, g);
      send(port, port, pages[0], 1'b1, 1);
      send(port, port, pages[4], 1'b0, 1);
      drain(4000);
      expect_counts(port, h, m, g, 2, 0, 0, $sformatf("round %0d: a new page filled ahead of a rewrite in a full set", round));
    end

    // A read and a merged write of a read-only page in a set with two valid
    // ways. The write faults at replay, the fault service makes the page
    // writable and resumes, and the second walk rewrites the way of the
    // first fill, so a new page then takes the last free way. Each round
    // makes 9 fills in slice 1, so the victim counter differs in each.
    port = 1;
    for (int round = 0; round < 4; round++) begin
      set_pages(port, 4, pages);
      frame = frame_of(port, pages[2]);
      model.map(port, pages[2], 1'b1, frame, 1'b1, 1'b0, cycle);
      filled = pages[0:1];
      set_fill_each(port, filled);
      send(port, port, pages[2], 1'b0, 1);
      send(port, port, pages[2], 1'b1, 1);
      drain(4000);
      send(port, port, pages[3], 1'b0, 1);
      drain(4000);
      set_hits(port, pages, $sformatf("round %0d: a page walked again after a permission fault, then a new page", round));
    end

    ar_ready_pct    = 80;
    read_latency_lo = 4;
    read_latency_hi = 40;
  endtask

  // One walk cache fill in a set of its own, which moves the victim bit on
  task automatic extra_cache_fill(int stream, int index);
    logic [35:0] vpn;
    vpn = PAIR_REGIONS + 36'(('h80 + index) * 'h200);
    void'(map_page(stream, vpn, 1'b1, 1'b1));
    send(2, stream, vpn, 1'b0, 1);
    drain(4000);
  endtask

  // Walks of one stream in two 2 MB regions with equal VA[28:21] and
  // different VA[47:29], so that both fill one walk cache set
  task automatic walk_cache_pairs();
    int          spacings[11] = '{0, 1, 2, 3, 5, 8, 13, 21, 30, 38, -6};
    logic [35:0] first;
    logic [35:0] second;
    longint      reads;
    int          stream;

    stream = 1;
    invalidate(3, 0, '0);
    wait_cycles(300);
    ar_ready_pct    = 100;
    read_latency_lo = 12;
    read_latency_hi = 12;
    first  = '0;
    second = '0;
    foreach (spacings[k]) begin
      if (k % 2 == 1) extra_cache_fill(stream, k);
      first  = PAIR_REGIONS + 36'(k * 'h200);
      second = first + 36'h2_0000;
      void'(map_page(stream, first, 1'b1, 1'b1));
      void'(map_page(stream, second, 1'b1, 1'b1));
      void'(map_page(stream, first + 36'd1, 1'b1, 1'b1));
      void'(map_page(stream, second + 36'd1, 1'b1, 1'b1));
      hold_read(model.entry_address(stream, first, 2), cycle + 100 + (spacings[k] < 0 ? -spacings[k] : 0));
      hold_read(model.entry_address(stream, second, 2), cycle + 100 + (spacings[k] > 0 ? spacings[k] : 0));
      reads = walk_reads;
      return_cycles.delete();
      return_beats.delete();
      fab_queue[0].push_back(request(stream, first, 1'b0));
      fab_queue[1].push_back(request(stream, second, 1'b0));
      drain(4000);
      read_release.delete();
      if (walk_reads - reads != 8) begin
        fail($sformatf("cycle %0d: set-up: %0d walker reads for two walks of new regions", cycle, walk_reads - reads));
      end
      begin
        longint level2[2];
        level2 = '{-1, -1};
        foreach (return_beats[i]) begin
          if (return_beats[i][39:5] == model.entry_address(stream, first, 2) >> 5) level2[0] = return_cycles[i];
          if (return_beats[i][39:5] == model.entry_address(stream, second, 2) >> 5) level2[1] = return_cycles[i];
        end
        if (level2[0] < 0 || level2[1] < 0 || level2[1] - level2[0] > longint'(spacings[k] + 1) ||
            level2[1] - level2[0] < longint'(spacings[k] - 1)) begin
          fail($sformatf("cycle %0d: set-up: level 2 reads returned on cycles %0d and %0d, %0d cycles apart intended",
                         cycle, level2[0], level2[1], spacings[k]));
        end
      end
      for (int region = 0; region < 2; region++) begin
        reads = walk_reads;
        send(region, stream, (region == 0 ? first : second) + 36'd1, 1'b0, 1);
        drain(4000);
        if (walk_reads - reads != 1) begin
          fail($sformatf("cycle %0d: walk cache: level 2 reads of two walks %0d cycles apart into one empty set, then %0d walker reads for a next page of the %s region, expected 1",
                         cycle, spacings[k], walk_reads - reads, region == 0 ? "first" : "second"));
        end
      end
    end

    // The second walk looked up in each cycle around the first one's fill,
    // so that the fill writes while the lookup is in the walk cache's stages
    for (int offset = -14; offset <= 4; offset++) begin
      longint released;
      if (offset % 2 != 0) extra_cache_fill(stream, 40 + offset);
      first  = PAIR_REGIONS + 36'((offset + 'h50) * 'h200);
      second = first + 36'h2_0000;
      void'(map_page(stream, first, 1'b1, 1'b1));
      void'(map_page(stream, second, 1'b1, 1'b1));
      void'(map_page(stream, first + 36'd1, 1'b1, 1'b1));
      void'(map_page(stream, second + 36'd1, 1'b1, 1'b1));
      released = cycle + 80;
      hold_read(model.entry_address(stream, first, 2), released);
      send(0, stream, first, 1'b0, 1);
      while (cycle < released + offset - 1) @(posedge clk);
      send(1, stream, second, 1'b0, 1);
      drain(4000);
      read_release.delete();
      for (int region = 0; region < 2; region++) begin
        reads = walk_reads;
        send(region, stream, (region == 0 ? first : second) + 36'd1, 1'b0, 1);
        drain(4000);
        if (walk_reads - reads != 1) begin
          fail($sformatf("cycle %0d: walk cache: a walk accepted %0d cycles from another's level 2 result, same set, then %0d walker reads for a next page of the %s region, expected 1",
                         cycle, offset, walk_reads - reads, region == 0 ? "first" : "second"));
        end
      end
    end
    first = PAIR_REGIONS + 36'(($size(spacings) - 1) * 'h200);

    // Two more regions of the last set, walked one after the other: the
    // victim bit toggles between their fills, so they take both ways and the
    // first region is left out
    begin
      logic [35:0] probes[5];
      int          expected[5] = '{4, 4, 1, 1, 4};
      probes = '{first + 36'h4_0000, first + 36'h6_0000, first + 36'h4_0001, first + 36'h6_0001, first + 36'd2};
      foreach (probes[i]) begin
        void'(map_page(stream, probes[i], 1'b1, 1'b1));
        reads = walk_reads;
        send(0, stream, probes[i], 1'b0, 1);
        drain(4000);
        if (walk_reads - reads != longint'(expected[i])) begin
          fail($sformatf("cycle %0d: walk cache: %0d walker reads for page %h after two fills of a full set, expected %0d",
                         cycle, walk_reads - reads, probes[i], expected[i]));
        end
      end
    end

    ar_ready_pct    = 80;
    read_latency_lo = 4;
    read_latency_hi = 40;
  endtask

  // ==========================================================================
  // Walk cache fill in the first cycle after a clear
  // ==========================================================================
  localparam logic [35:0] CLEAR_REGIONS = 36'h0_1000_0000;

  int clear_trial = 0;

  task automatic wait_left(flit_t flit, int limit);
    longint start;
    start = cycle;
    while (!egress_cycle.exists(flit_serial(flit)) && cycle - start < limit) @(posedge clk);
  endtask

  // One trial in a walk cache set of its own: regions R1 and R2 share the
  // set and R3 lies in another. Page A of R1 holds its level 2 read while a
  // stream invalidation of stream 2 clears the walk cache, and the read is
  // answered from 'answer' cycles after the edge that took the INV_CMD
  // write. Kinds 1 and 2 queue a page for port 2 and page C of R3 for port 1
  // 'queued' cycles after that edge, to be accepted together. The outcome:
  //   kind 0, A alone: walker reads for a next page of R1 (1 or 4)
  //   kind 1, another page of R1: reads of A's level 2 entry (2 when that
  //     page missed)
  //   kind 2, page B of R2: walker reads for a next page of R1
  task automatic clear_end_trial(int kind, int answer, int queued, output int outcome,
                                 output longint returned, output longint accepted);
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] third;
    logic [39:0] level2_first;
    logic [39:0] level2_second;
    flit_t       page_a;
    flit_t       page_c;
    flit_t       page_late;
    flit_t       probe;
    longint      written;
    longint      start;
    longint      reads;
    int          stream;

    stream = 1;
    first  = CLEAR_REGIONS + 36'(clear_trial * 'h200);
    second = first + 36'h2_0000;
    third  = first + 36'h1_0000;
    clear_trial++;
    for (int page = 0; page < 4; page++) void'(map_page(stream, first + 36'(page), 1'b1, 1'b1));
    void'(map_page(stream, second, 1'b1, 1'b1));
    void'(map_page(stream, second + 36'd1, 1'b1, 1'b1));
    void'(map_page(stream, third, 1'b1, 1'b1));
    level2_first  = model.entry_address(stream, first, 2);
    level2_second = model.entry_address(stream, second, 2);
    hold_read(level2_first, cycle + 100000);
    hold_read(level2_second, cycle + 100000);
    return_cycles.delete();
    return_beats.delete();
    outcome  = -1;
    returned = -1;
    accepted = -1;

    // A walked up to its level 2 read
    page_a = request(stream, first, 1'b0);
    fab_queue[0].push_back(page_a);
    start = cycle;
    while (!read_open(level2_first) && cycle - start < 400) @(posedge clk);
    if (!read_open(level2_first)) fail($sformatf("cycle %0d: set-up: no level 2 read for page %h", cycle, first));

    // Clear of the walk cache
    model.invalidation_started(2, 2, '0, cycle);
    csr_write(REG_INV_CMD, {24'd0, 4'd2, 2'd0, 2'd2});
    written = csr_aw_cycle;
    answer_read(level2_first, written + answer);

    // Port 2 and C on port 1 in one cycle
    if (kind != 0) begin
      while (cycle < written + queued - 1) @(posedge clk);
      page_c    = request(stream, third, 1'b0);
      page_late = request(stream, kind == 1 ? first + 36'd3 : second, 1'b0);
      fab_queue[1].push_back(page_c);
      fab_queue[2].push_back(page_late);
      wait_sent(1);
      wait_sent(2);
      accepted = last_accept_cycle[2] - written;
      if (last_accept_cycle[1] != last_accept_cycle[2]) begin
        fail($sformatf("cycle %0d: set-up: ports 1 and 2 accepted on cycles %0d and %0d, not together",
                       cycle, last_accept_cycle[1], last_accept_cycle[2]));
      end
    end
    wait_command(REG_INV_CMD);
    model.invalidation_done(2, 2, '0, cycle);

    // A's fill seen in the walk cache before B's level 2 read is answered
    if (kind == 2) begin
      wait_left(page_a, 2000);
      wait_left(page_c, 2000);
      probe = request(stream, first + 36'd2, 1'b0);
      reads = walk_reads;
      fab_queue[0].push_back(probe);
      wait_left(probe, 2000);
      if (!egress_cycle.exists(flit_serial(probe)) || walk_reads - reads != 1) begin
        fail($sformatf("cycle %0d: set-up: level 2 read held to %0d cycles after the INV_CMD write, then %0d walker reads for a next page of its region before the second walk's fill, expected 1",
                       cycle, answer, walk_reads - reads));
      end
    end
    answer_read(level2_second, cycle);
    drain(4000);
    read_release.delete();
    foreach (return_beats[i]) begin
      if (return_beats[i][39:5] == level2_first[39:5]) begin
        if (returned < 0) returned = return_cycles[i] - written;
        if (kind == 1) outcome = outcome < 0 ? 1 : outcome + 1;
      end
    end

    // Next pages of R1 and R2
    if (kind != 1) begin
      reads = walk_reads;
      send(0, stream, first + 36'd1, 1'b0, 1);
      drain(4000);
      outcome = int'(walk_reads - reads);
    end
    if (kind == 2) begin
      reads = walk_reads;
      send(2, stream, second + 36'd1, 1'b0, 1);
      drain(4000);
      if (walk_reads - reads != 1) begin
        fail($sformatf("cycle %0d: walk cache: two fills of one set after a clear, then %0d walker reads for a next page of the second region, expected 1",
                       cycle, walk_reads - reads));
      end
    end
  endtask

  // A fill in the first cycle after a clear, while a walk of its set looked
  // up in the clear's last cycle is in the compare stage. The walk must
  // take the other way, so that both regions then read one level.
  task automatic walk_cache_clear_end();
    int     outcome;
    longint returned;
    longint accepted;
    longint level2_return;
    int     answer;
    int     last_miss;
    bit     seen_hit;
    string  lookup;

    ar_ready_pct    = 100;
    read_latency_lo = 12;
    read_latency_hi = 12;

    // A's answer one cycle later each trial until its fill is kept, which
    // puts the fill in the first cycle after the clear
    answer        = -1;
    level2_return = -1;
    for (int offset = 256; offset < 266 && answer < 0; offset++) begin
      clear_end_trial(0, offset, 0, outcome, returned, accepted);
      if (outcome == 1) begin
        answer        = offset;
        level2_return = returned;
      end else if (outcome != 4) begin
        fail($sformatf("cycle %0d: set-up: level 2 read held to %0d cycles after the INV_CMD write, then %0d walker reads for a next page of its region, expected 1 or 4",
                       cycle, offset, outcome));
      end
    end
    if (answer <= 256) begin
      fail($sformatf("cycle %0d: set-up: with the level 2 read held to 256 to 265 cycles after the INV_CMD write, no fill dropped by the clear was followed by one kept",
                     cycle));
    end

    // Another page of A's region one cycle later each trial until its
    // lookup finds A's fill. The last one that misses was looked up in the
    // clear's last cycle.
    last_miss = -1;
    seen_hit  = 1'b0;
    if (answer > 256) begin
      for (int offset = 247; offset < 257 && !seen_hit; offset++) begin
        clear_end_trial(1, answer, offset, outcome, returned, accepted);
        if (returned != level2_return) begin
          fail($sformatf("cycle %0d: set-up: level 2 read returned %0d cycles after the INV_CMD write, %0d when the fill was placed",
                         cycle, returned, level2_return));
        end
        if (outcome == 2) begin
          last_miss = offset;
        end else if (outcome == 1) begin
          seen_hit = 1'b1;
        end else begin
          fail($sformatf("cycle %0d: set-up: %0d reads of one level 2 entry for two walks", cycle, outcome));
        end
      end
      if (last_miss < 0 || !seen_hit) begin
        fail($sformatf("cycle %0d: set-up: with pages queued 247 to 256 cycles after the INV_CMD write, no lookup in the clear was followed by one that found the fill",
                       cycle));
      end
    end

    // B accepted in that cycle and one cycle either side
    if (last_miss >= 0 && seen_hit) begin
      for (int offset = last_miss - 1; offset <= last_miss + 1; offset++) begin
        clear_end_trial(2, answer, offset, outcome, returned, accepted);
        if (returned != level2_return) begin
          fail($sformatf("cycle %0d: set-up: level 2 read returned %0d cycles after the INV_CMD write, %0d when the fill was placed",
                         cycle, returned, level2_return));
        end
        lookup = offset == last_miss ? "in the clear's last cycle" : offset < last_miss ? "in the clear" : "after the fill";
        if (outcome != 1) begin
          fail($sformatf("cycle %0d: walk cache: a fill in the first cycle after a clear and a walk of its set looked up %s (level 2 read returned and second walk accepted %0d and %0d cycles after the INV_CMD write), then %0d walker reads for a next page of the first region, expected 1",
                         cycle, lookup, returned, accepted, outcome));
        end
      end
    end

    ar_ready_pct    = 80;
    read_latency_lo = 4;
    read_latency_hi = 40;
  endtask

  // ==========================================================================
  // Faults, resume, abort and the fault queue
  // ==========================================================================
  task automatic test_faults();
    fault_record_t record;
    fault_record_t records[$];
    logic [31:0]   value;
    logic [35:0]   vpn;
    bit            eco;
    int            serial_faulted;
    int            serial_hit;
    int            latency;
    longint        errors_before;

    eco = eco_slice;
    start(4);
    program_stream(5, 1'b0);
    read_latency_lo = 40;
    read_latency_hi = 60;

    // Not present, then resumed after mapping; faulted-stream vector
    vpn = 36'h0_0200_0001;
    send(0, 0, vpn, 1'b0, 3);
    expect_record(record, 0, 0, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
    csr_read(REG_SLICE_STATUS, value);
    if (!value[0]) fail($sformatf("cycle %0d: SLICE_STATUS %h does not show stream 0 faulted", cycle, value));
    csr_read(REG_STATUS, value);
    if (value[1]) fail($sformatf("cycle %0d: STATUS %h shows a record after the only one was removed", cycle, value));
    void'(map_page(0, vpn, 1'b1, 1'b1));
    entry_command(record.slice, record.entry, 1'b0);
    drain(4000);
    csr_read(REG_SLICE_STATUS, value);
    if (value[15:0] != 16'd0) fail($sformatf("cycle %0d: SLICE_STATUS %h still shows a faulted stream", cycle, value));

    // Aborted with its error responses held at the port, and merged behind
    // by new requests: once the aborted requests have left, the stream is
    // no longer faulted while the entry walks again
    vpn = 36'h0_0200_0003;
    rsp_ready_pct[0] = 0;
    send(0, 0, vpn, 1'b0, 6);
    expect_record(record, 0, 0, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
    void'(map_page(0, vpn, 1'b1, 1'b1));
    read_latency_lo = 400;
    read_latency_hi = 400;
    errors_before = model.error_count[0];
    abort_fault(record);
    send(0, 0, vpn, 1'b0, 3);
    wait_sent(0);
    wait_cycles(20);
    rsp_ready_pct[0] = 100;
    wait_cycles(100);
    csr_read(REG_SLICE_STATUS, value);
    if (value[0]) fail($sformatf("cycle %0d: SLICE_STATUS %h shows stream 0 faulted after its aborted requests left", cycle, value));
    drain(4000);
    if (model.error_count[0] - errors_before != 6) begin
      fail($sformatf("cycle %0d: %0d error responses for 6 requests held at an abort", cycle, model.error_count[0] - errors_before));
    end
    read_latency_lo = 40;
    read_latency_hi = 60;

    // Not present, then aborted: every held request comes back as an error
    vpn = 36'h0_0200_0002;
    send(1, 1, vpn, 1'b0, 2);
    send(1, 1, vpn, 1'b1, 2);
    expect_record(record, 1, 1, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
    abort_fault(record);
    drain(4000);
    if (model.error_count[1] != 4) fail($sformatf("cycle %0d: %0d error responses for 4 aborted requests", cycle, model.error_count[1]));

    // Not present in the last tracker entry, then aborted. Only the eighth
    // of eight misses accepted on consecutive cycles takes that entry, so
    // seven walks are held open around it.
    begin
      logic [35:0] blockers[$];
      int          serial;
      for (int i = 0; i < 7; i++) begin
        blockers.push_back(36'h0_02a0_0000 + 36'(i * 'h200));
        void'(map_page(0, blockers[i], 1'b1, 1'b1));
        hold_read(model.leaf_address(0, blockers[i]), cycle + 300);
      end
      vpn = 36'h0_02b0_0000;
      foreach (blockers[i]) send(0, 0, blockers[i], 1'b0, 1);
      send(0, 0, vpn, 1'b0, 1);
      serial = serial_next - 1;
      expect_record(record, 0, 0, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
      if (record.entry != 7) fail($sformatf("cycle %0d: set-up: the fault took entry %0d, expected 7", cycle, record.entry));
      errors_before = model.error_count[0];
      abort_fault(record);
      wait_cycles(40);
      if (model.error_count[0] - errors_before != 1 || !errored(serial)) begin
        fail($sformatf("cycle %0d: the request held in entry 7 of slice 0 gave %0d error responses 40 cycles after its abort",
                       cycle, model.error_count[0] - errors_before));
      end
      drain(4000);
      read_release.delete();
    end

    // Error responses of an abort and responses of hits, both waiting at a
    // port that takes one response every fourth cycle: the two sources
    // alternate, so at most the 2 responses already in the skid buffer and
    // one for each error response leave before the last error response
    begin
      logic [35:0] hit_page;
      longint      responses_before;
      longint      normal;
      longint      error;
      hit_page = 36'h0_02c0_0000;
      vpn      = 36'h0_02d0_0000;
      void'(map_page(2, hit_page, 1'b1, 1'b1));
      send(3, 2, hit_page, 1'b0, 1);
      drain(4000);
      send(3, 3, vpn, 1'b0, 8);
      expect_record(record, 3, 3, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
      rsp_ready_pct[3] = 0;
      send(3, 2, hit_page, 1'b0, 24);
      wait_sent(3);
      wait_cycles(40);
      responses_before = model.response_count[3];
      errors_before    = model.error_count[3];
      abort_fault(record);
      wait_cycles(20);
      normal = 0;
      error  = 0;
      for (int n = 0; n < 400 && error < 8; n++) begin
        rsp_ready_pct[3] = (n % 4 == 0) ? 100 : 0;
        @(posedge clk);
        normal = model.response_count[3] - responses_before;
        error  = model.error_count[3] - errors_before;
      end
      rsp_ready_pct[3] = 100;
      $display("abort at a slow port: %0d responses before the last of 8 error responses", normal);
      if (error != 8 || normal > 10) begin
        fail($sformatf("cycle %0d: %0d responses left port 3 before the last of %0d of 8 error responses at a slow port",
                       cycle, normal, error));
      end
      drain(4000);
    end

    // A write merged behind a read miss on a read-only page faults at replay
    for (int variant = 0; variant < 2; variant++) begin
      int port;
      port = 2 + variant;
      vpn = 36'h0_0200_0010 + 36'(variant);
      void'(map_page(port, vpn, 1'b1, 1'b0));
      read_latency_lo = 150;
      read_latency_hi = 150;
      fab_queue[port].push_back(request(port, vpn, 1'b0));
      fab_queue[port].push_back(request(port, vpn, 1'b1));
      fab_queue[port].push_back(request(port, vpn, 1'b0));
      expect_record(record, port, port, vpn, int'(CAUSE_PERMISSION), 1'b1);
      read_latency_lo = 40;
      read_latency_hi = 60;
      if (variant == 0) begin
        abort_fault(record);
      end else begin
        repair_and_resume(record);
      end
      drain(4000);
    end
    if (model.error_count[2] < 1) fail($sformatf("cycle %0d: the write on a read-only page was not failed", cycle));

    // Resume then abort of one entry: the abort finds it no longer faulted
    // and is ignored, so no request fails
    vpn = 36'h0_0200_0030;
    send(2, 2, vpn, 1'b0, 3);
    expect_record(record, 2, 2, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
    void'(map_page(2, vpn, 1'b1, 1'b1));
    errors_before = model.error_count[2];
    entry_command(record.slice, record.entry, 1'b0);
    entry_command(record.slice, record.entry, 1'b1);
    drain(4000);
    if (model.error_count[2] != errors_before) fail($sformatf("cycle %0d: an abort after a resume failed requests", cycle));

    // Disabled stream, enabled and resumed
    vpn = 36'h0_0200_0020;
    void'(map_page(5, vpn, 1'b1, 1'b1));
    send(0, 5, vpn, 1'b1, 2);
    expect_record(record, 0, 5, vpn, int'(CAUSE_DISABLED), 1'b1);
    repair_and_resume(record);
    drain(4000);

    // Bus error on a walk read, resumed
    vpn = 36'h0_0210_0000;
    void'(map_page(1, vpn, 1'b1, 1'b1));
    read_error_pct = 100;
    send(1, 1, vpn, 1'b0, 2);
    wait_irq(4000);
    read_error_pct = 0;
    read_fault(record);
    check_fault(record);
    if (record.cause != int'(CAUSE_BUS_ERROR)) fail($sformatf("cycle %0d: bus error reported as cause %0d", cycle, record.cause));
    csr_write(REG_FAULT_POP, 32'd1);
    repair_and_resume(record);
    drain(4000);

    // Bus errors in all sixteen walk slots at once, each record with its
    // cause
    records.delete();
    memory_release = '0;
    memory_frozen  = 1'b1;
    read_error_pct = 100;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) begin
        vpn = 36'h0_0260_0000 + 36'(p * 'h1000 + i * 'h201);
        void'(map_page(p, vpn, 1'b1, 1'b1));
        send(p, p, vpn, 1'b0, 1);
      end
    end
    wait_cycles(300);
    memory_frozen = 1'b0;
    for (int n = 0; n < 20; n++) begin
      wait_record(record);
      if (!record.valid) break;
      check_fault(record);
      if (record.cause != int'(CAUSE_BUS_ERROR)) begin
        fail($sformatf("cycle %0d: bus error of slice %0d VPN %h reported as cause %0d", cycle, record.slice, record.vpn, record.cause));
      end
      records.push_back(record);
      csr_write(REG_FAULT_POP, 32'd1);
    end
    read_error_pct = 0;
    foreach (records[i]) repair_and_resume(records[i]);
    records.delete();
    drain(8000);

    // Thirteen walks held open, then walks of a disabled stream in the
    // slots left, each recorded as disabled
    memory_frozen = 1'b1;
    for (int p = 1; p < PORTS; p++) begin
      for (int i = 0; i < (p == 1 ? 5 : 4); i++) begin
        vpn = 36'h0_0270_0000 + 36'(p * 'h1000 + i * 'h201);
        void'(map_page(p, vpn, 1'b1, 1'b1));
        send(p, p, vpn, 1'b0, 1);
      end
    end
    wait_cycles(200);
    for (int i = 0; i < 6; i++) send(0, 6, 36'h0_0280_0000 + 36'(i * 'h10), 1'b0, 1);
    for (int n = 0; n < 6; n++) begin
      wait_record(record);
      if (!record.valid) break;
      check_fault(record);
      if (record.cause != int'(CAUSE_DISABLED)) begin
        fail($sformatf("cycle %0d: walk of disabled stream 6 VPN %h reported as cause %0d", cycle, record.vpn, record.cause));
      end
      records.push_back(record);
      csr_write(REG_FAULT_POP, 32'd1);
    end
    memory_frozen = 1'b0;
    foreach (records[i]) abort_fault(records[i]);
    records.delete();
    drain(8000);

    // More faults than the queue holds, popped record by record
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) send(p, p, 36'h0_0220_0000 + 36'(p * 'h100 + i * 'h10), bit'(i % 2), 1);
    end
    wait_cycles(2000);
    for (int n = 0; n < 20; n++) begin
      wait_irq(4000);
      read_fault(record);
      if (!record.valid) begin
        fail($sformatf("cycle %0d: record %0d of 20 missing", cycle, n));
        break;
      end
      check_fault(record);
      foreach (records[i]) begin
        if (records[i].slice == record.slice && records[i].entry == record.entry) begin
          fail($sformatf("cycle %0d: fault of slice %0d entry %0d reported twice", cycle, record.slice, record.entry));
        end
      end
      records.push_back(record);
      csr_write(REG_FAULT_POP, 32'd1);
    end
    wait_cycles(40);
    csr_read(REG_FAULT_INFO, value);
    if (value[0] || csr_irq) fail($sformatf("cycle %0d: fault queue not empty after 20 removals", cycle));
    foreach (records[i]) begin
      if (i % 3 == 0) abort_fault(records[i]);
      else repair_and_resume(records[i]);
    end
    drain(8000);

    // The queue filled by slices 1 to 3, then seven faults of slice 0 that
    // must wait in their entries until records are popped
    records.delete();
    for (int p = 1; p < PORTS; p++) begin
      for (int i = 0; i < (p == 1 ? 6 : 5); i++) send(p, p, 36'h0_0240_0000 + 36'(p * 'h100 + i * 'h10), 1'b0, 1);
    end
    wait_cycles(1500);
    for (int i = 0; i < 7; i++) send(0, 0, 36'h0_0250_0000 + 36'(i * 'h10), bit'(i % 2), 1);
    wait_cycles(1500);
    for (int n = 0; n < 23; n++) begin
      wait_record(record);
      if (!record.valid) break;
      check_fault(record);
      foreach (records[i]) begin
        if (records[i].slice == record.slice && records[i].entry == record.entry) begin
          fail($sformatf("cycle %0d: fault of slice %0d entry %0d reported twice", cycle, record.slice, record.entry));
        end
      end
      records.push_back(record);
      csr_write(REG_FAULT_POP, 32'd1);
    end
    wait_cycles(40);
    csr_read(REG_FAULT_INFO, value);
    if (value[0] || csr_irq) fail($sformatf("cycle %0d: fault queue not empty after 23 removals", cycle));
    foreach (records[i]) begin
      if (i % 2 == 0) abort_fault(records[i]);
      else repair_and_resume(records[i]);
    end
    drain(8000);

    // Hits of a faulted stream to another page (ECO revision waits)
    vpn = 36'h0_0230_0000;
    void'(map_page(3, vpn + 36'd1, 1'b1, 1'b1));
    lone_latency(3, request(3, vpn + 36'd1, 1'b0), latency);
    fab_queue[3].push_back(request(3, vpn, 1'b0));
    serial_faulted = serial_next - 1;
    wait_irq(4000);
    fab_queue[3].push_back(request(3, vpn + 36'd1, 1'b0, 2));
    serial_hit = serial_next - 1;
    wait_cycles(60);
    read_fault(record);
    csr_read(REG_SLICE_STATUS + 16'd12, value);
    if (!value[3]) fail($sformatf("cycle %0d: SLICE_STATUS of slice 3 %h does not show stream 3 faulted", cycle, value));
    csr_write(REG_FAULT_POP, 32'd1);
    repair_and_resume(record);
    drain(4000);
    if (eco && egress_cycle.exists(serial_hit) && egress_cycle.exists(serial_faulted) &&
        egress_cycle[serial_hit] < egress_cycle[serial_faulted]) begin
      fail($sformatf("cycle %0d: a hit of faulted stream 3 passed the faulted request", cycle));
    end
  endtask

  // ==========================================================================
  // Invalidation during walks and of held translations
  // ==========================================================================
  task automatic test_invalidate();
    logic [35:0] vpn;
    longint      reads;
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    logic [31:0] status;
    int          entries;

    start(4);
    service_on = 1;

    // Remap and invalidate while a walk holds the old leaf (R7)
    read_latency_lo = 120;
    read_latency_hi = 160;
    vpn = 36'h0_0300_0000;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    reads = walk_reads;
    send(0, 0, vpn, 1'b0, 2);
    while (walk_reads < reads + 4) @(posedge clk);
    wait_cycles(5);
    void'(map_page(0, vpn, 1'b1, 1'b1));
    invalidate(1, 0, vpn);
    send(0, 0, vpn, 1'b1, 3);
    drain(8000);
    send(0, 0, vpn, 1'b0, 2);
    drain(4000);

    // Hits merged behind a replaying entry keep no old frame (case 1)
    read_latency_lo = 4;
    read_latency_hi = 10;
    vpn = 36'h0_0310_0000;
    void'(map_page(1, vpn, 1'b1, 1'b0));
    send(1, 1, vpn, 1'b0, 1);
    drain(4000);
    read_latency_lo = 300;
    read_latency_hi = 300;
    snapshot_counts(1, h, m, g);
    send(1, 1, vpn, 1'b1, 1);
    send(1, 1, vpn, 1'b0, 6);
    wait_sent(1);
    wait_cycles(20);
    void'(map_page(1, vpn, 1'b1, 1'b1));
    invalidate(1, 1, vpn);
    send(1, 1, vpn, 1'b0, 2);
    drain(8000);
    expect_counts(1, h, m, g, 0, 1, 8, "reads merged behind a write miss");

    // A hit stalled behind a full tracker (case 1): measure how many
    // entries the slice fills, then stop the hits in L1 to L3 right behind
    // the miss that fills it
    read_latency_lo = 4;
    read_latency_hi = 10;
    vpn = 36'h0_0320_0000;
    void'(map_page(2, vpn, 1'b1, 1'b1));
    memory_frozen = 1'b1;
    for (int page = 1; page <= 24; page++) begin
      void'(map_page(2, vpn + 36'(page * 'h200), 1'b1, 1'b1));
      send(2, 2, vpn + 36'(page * 'h200), 1'b0, 1);
    end
    wait_cycles(200);
    csr_read(REG_SLICE_STATUS + 16'd8, status);
    entries = int'(status[28:24]);
    $display("full tracker: slice 2 holds %0d entries", entries);
    memory_frozen = 1'b0;
    drain(8000);
    for (int extra = -1; extra <= 1; extra++) begin
      vpn = 36'h0_0321_0000 + 36'((extra + 1) * 'h10000);
      void'(map_page(2, vpn, 1'b1, 1'b1));
      send(2, 2, vpn, 1'b0, 1);
      drain(4000);
      memory_frozen = 1'b1;
      for (int page = 1; page <= entries + extra; page++) begin
        void'(map_page(2, vpn + 36'(page * 'h200), 1'b1, 1'b1));
        send(2, 2, vpn + 36'(page * 'h200), 1'b0, 1);
      end
      send(2, 2, vpn, 1'b0, 4);
      wait_cycles(100);
      void'(map_page(2, vpn, 1'b1, 1'b1));
      invalidate(1, 2, vpn);
      memory_frozen = 1'b0;
      drain(8000);
    end

    // Stream and full invalidations with walks in flight
    read_latency_lo = 20;
    read_latency_hi = 80;
    for (int p = 0; p < PORTS; p++) add_pool(p, p, 36'h0_0330_0000 + 36'(p * 'h100), 12, 1'b1, 1'b1);
    generators(1'b1);
    for (int round = 0; round < 6; round++) begin
      int p;
      int index;
      p = round % 4;
      wait_cycles(150);
      index = $urandom_range(11, 0);
      model.map(p, pool_vpn[p][index], 1'b1, model.new_frame(), 1'b1, 1'b1, cycle);
      invalidate(round % 2 == 0 ? 2 : 3, p, pool_vpn[p][index]);
    end
    generators(1'b0);
    drain(8000);

    // Stream 3 moved to a new table under its own traffic, then the stream
    // invalidated; walks after that use the new table
    clear_pools();
    add_pool(3, 3, 36'h0_0340_0000, 12, 1'b1, 1'b1);
    gen_on[3] = 1;
    wait_cycles(300);
    model.switch_table(3, cycle);
    csr_write(REG_STREAM_LO + 16'd24, {model.stream_base[3][31:12], 11'd0, 1'b1});
    csr_write(REG_STREAM_HI + 16'd24, {24'd0, model.stream_base[3][39:32]});
    invalidate(2, 3, '0);
    wait_cycles(300);
    generators(1'b0);
    drain(8000);
    invalidate_scopes();
    invalidate_marked();
    read_latency_lo = 4;
    read_latency_hi = 40;
  endtask

  // Scope of each kind of invalidation, seen in the TLB and the walk cache
  task automatic invalidate_scopes();
    logic [35:0] vpn;
    logic [35:0] other;
    longint      reads;
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;

    read_latency_lo = 4;
    read_latency_hi = 10;

    // Invalidate all, whatever stream the command names
    vpn   = 36'h0_0350_0000;
    other = 36'h0_0350_0040;
    void'(map_page(1, vpn, 1'b1, 1'b1));
    void'(map_page(2, other, 1'b1, 1'b1));
    send(0, 1, vpn, 1'b0, 1);
    send(0, 2, other, 1'b0, 1);
    drain(4000);
    void'(map_page(1, vpn, 1'b1, 1'b1));
    invalidate(3, 2, '0);
    send(0, 1, vpn, 1'b1, 2);
    drain(4000);

    // A stream invalidation leaves other streams' entries
    snapshot_counts(0, h, m, g);
    invalidate(2, 2, '0);
    send(0, 1, vpn, 1'b0, 1);
    drain(4000);
    send(0, 2, other, 1'b0, 1);
    drain(4000);
    expect_counts(0, h, m, g, 1, 1, 0, "stream 1 and 2 after invalidating stream 2");

    // A page invalidation keeps the walk cache, so the next page of a
    // walked region reads its leaf alone
    wait_cycles(300);
    vpn = 36'h0_0360_0000;
    for (int i = 0; i < 3; i++) void'(map_page(1, vpn + 36'(i), 1'b1, 1'b1));
    send(0, 1, vpn, 1'b0, 1);
    drain(4000);
    void'(map_page(1, vpn, 1'b1, 1'b1));
    invalidate(1, 1, vpn);
    reads = walk_reads;
    send(0, 1, vpn + 36'd1, 1'b0, 1);
    drain(4000);
    if (walk_reads - reads != 1) begin
      fail($sformatf("cycle %0d: %0d walker reads for a page of a cached region after a page invalidation", cycle, walk_reads - reads));
    end
    send(0, 1, vpn, 1'b1, 1);
    drain(4000);

    // Upper-level entry changed, then the stream invalidated: the region
    // is walked afresh
    vpn = 36'h0_0370_0000;
    void'(map_page(2, vpn, 1'b1, 1'b1));
    void'(map_page(2, vpn + 36'd1, 1'b1, 1'b1));
    send(0, 2, vpn, 1'b0, 1);
    drain(4000);
    model.move_region(2, vpn, cycle);
    invalidate(2, 2, '0);
    reads = walk_reads;
    send(0, 2, vpn + 36'd1, 1'b0, 1);
    drain(4000);
    if (walk_reads - reads != 4) begin
      fail($sformatf("cycle %0d: %0d walker reads for a region whose level 2 entry changed", cycle, walk_reads - reads));
    end
    send(0, 2, vpn, 1'b1, 1);
    drain(4000);
  endtask

  // A flit held in either entry of slice 1's crossbar queue keeps an
  // invalidation busy while its link gets no credits
  task automatic invalidate_marked();
    logic [35:0] vpn;
    logic [35:0] target;
    logic [31:0] value;

    vpn    = 36'h0_0380_0000;
    target = 36'h0_0380_0100;
    void'(map_page(1, vpn, 1'b1, 1'b1));
    send(1, 1, vpn, 1'b0, 1);
    drain(4000);
    for (int round = 0; round < 2; round++) begin
      while (link_occupancy[1] > 0 || link_credit_due[1] > 0) @(posedge clk);
      link_starve[1] = 1;
      for (int i = 0; i <= LINK_DEPTH; i++) fab_queue[1].push_back(request(1, vpn, 1'b0, 1));
      wait_cycles(100);
      csr_write(REG_INV_VPN_LO, target[31:0]);
      csr_write(REG_INV_VPN_HI, {28'd0, target[35:32]});
      model.invalidation_started(1, 1, target, cycle);
      csr_write(REG_INV_CMD, 32'h0000_0011);
      for (int poll = 0; poll < 6; poll++) begin
        csr_read(REG_INV_CMD, value);
        if (!value[31]) begin
          fail($sformatf("cycle %0d: invalidation done while link 1 without credits holds a flit from before it (round %0d)", cycle, round));
          break;
        end
        wait_cycles(20);
      end
      link_starve[1] = 0;
      wait_command(REG_INV_CMD);
      model.invalidation_done(1, 1, target, cycle);
      drain(4000);

      // One more flit moves the next held flit to the queue's other entry
      send(1, 1, vpn, 1'b0, 1);
      drain(4000);
    end
  endtask

  // ==========================================================================
  // Link credits
  // ==========================================================================
  // Fill one link while it drains nothing: it must take exactly its 15,
  // twice, so that a credit lost on the way back is seen too
  task automatic credit_fill(int link);
    longint earlier;
    for (int round = 0; round < 2; round++) begin
      while (link_occupancy[link] > 0 || link_credit_due[link] > 0) @(posedge clk);
      link_starve[link] = 1;
      earlier = link_flits[link];
      for (int i = 0; i < 20; i++) fab_queue[link].push_back(request(link, 36'h0_0400_0000 + 36'(link), 1'b0, link));
      wait_cycles(300);
      if (link_flits[link] - earlier != LINK_DEPTH) begin
        fail($sformatf("cycle %0d: link %0d took %0d flits on %0d credits", cycle, link, link_flits[link] - earlier, LINK_DEPTH));
      end
      link_starve[link] = 0;
      drain(4000);
    end
  endtask

  task automatic test_credits();
    longint earlier[LINKS];
    longint shares[PORTS];
    longint earlier_link;

    for (int j = 0; j < LINKS; j++) link_extra[j] = 2 * j + (j == 3 ? 2 : 0);
    start(4);
    for (int j = 0; j < LINKS; j++) void'(map_page(j, 36'h0_0400_0000 + 36'(j), 1'b1, 1'b1));
    for (int j = 0; j < LINKS; j++) credit_fill(j);

    // Core reset in traffic, then the credit count again with other skews
    for (int p = 0; p < PORTS; p++) add_pool(p, p, 36'h0_0410_0000 + 36'(p * 'h100), 16, 1'b1, 1'b1);
    service_on = 1;
    generators(1'b1);
    wait_cycles(600);
    for (int j = 0; j < LINKS; j++) link_extra[j] = 8 - 2 * j;
    pulse_resets(1'b1, 1'b0, 8);
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
    for (int j = 0; j < LINKS; j++) credit_fill(j);

    // One link starved under the uniform hash (R1)
    for (int p = 0; p < PORTS; p++) gen_link[p] = -1;
    generators(1'b1);
    wait_cycles(300);
    link_starve[2] = 1;
    for (int j = 0; j < LINKS; j++) earlier[j] = link_flits[j];
    wait_cycles(600);
    $display("starved link 2: flits in 600 cycles per link %0d %0d %0d %0d",
             link_flits[0] - earlier[0], link_flits[1] - earlier[1],
             link_flits[2] - earlier[2], link_flits[3] - earlier[3]);
    link_starve[2] = 0;
    wait_cycles(300);

    // Four slices on one link: round-robin, one flit a cycle
    generators(1'b0);
    drain(8000);
    for (int p = 0; p < PORTS; p++) gen_link[p] = 0;
    generators(1'b1);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) shares[p] = link_port_flits[0][p];
    earlier_link = link_flits[0];
    wait_cycles(400);
    $display("one link for four slices: %0d flits in 400 cycles, shares %0d %0d %0d %0d", link_flits[0] - earlier_link,
             link_port_flits[0][0] - shares[0], link_port_flits[0][1] - shares[1],
             link_port_flits[0][2] - shares[2], link_port_flits[0][3] - shares[3]);
    if (link_flits[0] - earlier_link < 396) fail($sformatf("cycle %0d: link 0 carried %0d flits in 400 cycles from four slices", cycle, link_flits[0] - earlier_link));
    for (int p = 0; p < PORTS; p++) begin
      longint share;
      share = link_port_flits[0][p] - shares[p];
      if (share < 98 || share > 102) fail($sformatf("cycle %0d: slice %0d got %0d of 400 turns on link 0", cycle, p, share));
    end
    for (int p = 0; p < PORTS; p++) gen_link[p] = -1;

    // Responses held by a stopped fabric port stop that link's receive credits
    rsp_ready_pct[1] = 0;
    wait_cycles(600);
    rsp_ready_pct[1] = 100;
    generators(1'b0);
    drain(8000);

    // A stopped port holds 4 responses in its response register, east
    // register and skid buffer, and the link's receive buffer 4 more. The
    // responses come 12 cycles apart, so each finds the ones before it
    // settled.
    begin
      logic [35:0] vpn;
      longint      sent_before;
      vpn = 36'h0_0420_0000;
      void'(map_page(2, vpn, 1'b1, 1'b1));
      send(2, 2, vpn, 1'b0, 1);
      drain(4000);
      rsp_ready_pct[2] = 0;
      sent_before = rx_sent[1];
      for (int i = 0; i < 10; i++) begin
        fab_queue[2].push_back(request(2, vpn, 1'b0, 1));
        wait_sent(2);
        wait_cycles(12);
      end
      wait_cycles(100);
      if (rx_sent[1] - sent_before != 8 || link_responses[1].size() != 2) begin
        fail($sformatf("cycle %0d: link 1 sent %0d of 10 responses to a stopped port, expected 8",
                       cycle, rx_sent[1] - sent_before));
      end
      rsp_ready_pct[2] = 100;
      drain(4000);
    end
  endtask

  // ==========================================================================
  // Long replay against hits of other pages, and a full buffer macro
  // ==========================================================================
  // Egress span of 'count' flits from serial 'first': the first and last
  // link cycle, and the longest gap between consecutive flits
  task automatic egress_span(int first, int count, output longint start, output longint stop, output int gap);
    longint cycles[$];
    start = 0;
    stop  = 0;
    gap   = 0;
    for (int i = 0; i < count; i++) begin
      if (egress_cycle.exists(first + i)) cycles.push_back(egress_cycle[first + i]);
    end
    if (cycles.size() != count) begin
      fail($sformatf("cycle %0d: %0d of %0d flits from serial %0d left on a link", cycle, cycles.size(), count, first));
      return;
    end
    cycles.sort();
    start = cycles[0];
    stop  = cycles[count - 1];
    for (int i = 1; i < count; i++) begin
      if (int'(cycles[i] - cycles[i - 1]) > gap) gap = int'(cycles[i] - cycles[i - 1]);
    end
  endtask

  // Replay rate of a batch held on one walk, in flits per 100 cycles from
  // its first flit on a link to its last. The flits are spread over the
  // four links so that no link limits the rate. With 'follow' set the port
  // keeps sending the page during the replay.
  task automatic replay_rate(logic [35:0] vpn, int count, bit follow, output int rate);
    int     first;
    longint start;
    longint stop;
    int     gap;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    read_latency_lo = 200;
    read_latency_hi = 200;
    first = serial_next;
    for (int i = 0; i < count; i++) fab_queue[0].push_back(request(0, vpn, 1'b0, i % LINKS));
    wait_sent(0);
    if (follow) begin
      wait_walk_return();
      for (int i = 0; i < count; i++) fab_queue[0].push_back(request(0, vpn, 1'b0, i % LINKS));
    end
    drain(8000);
    read_latency_lo = 4;
    read_latency_hi = 40;
    egress_span(first, count, start, stop, gap);
    rate = stop > start ? int'((100 * (count - 1)) / (stop - start)) : 0;
  endtask

  task automatic test_replay();
    logic [35:0]   vpn;
    logic [35:0]   other;
    int            serials[$];
    int            latency;
    int            worst;
    longint        replay_first;
    longint        replay_last;
    int            between;
    fault_record_t record;

    start(4);

    // 75 flits of one page behind a 150-cycle walk, hits of other pages
    // arriving during the replay (R2)
    vpn   = 36'h0_0500_0000;
    other = 36'h0_0500_0100;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    for (int i = 0; i < 4; i++) begin
      void'(map_page(0, other + 36'(i), 1'b1, 1'b1));
      lone_latency(0, request(0, other + 36'(i), 1'b0, 2), latency);
    end
    read_latency_lo = 150;
    read_latency_hi = 150;
    for (int i = 0; i < 75; i++) fab_queue[0].push_back(request(0, vpn, bit'(i % 4 == 0), 1));
    replay_first = serial_next - 75;
    wait_sent(0);
    for (int i = 0; i < 60; i++) begin
      fab_queue[0].push_back(request(0, other + 36'(i % 4), 1'b0, 2));
      serials.push_back(serial_next - 1);
      wait_sent(0);
      wait_cycles(2);
    end
    drain(8000);
    read_latency_lo = 4;
    read_latency_hi = 40;
    worst = 0;
    between = 0;
    replay_last = 0;
    for (int i = 0; i < 75; i++) begin
      if (egress_cycle.exists(int'(replay_first) + i) && egress_cycle[int'(replay_first) + i] > replay_last) begin
        replay_last = egress_cycle[int'(replay_first) + i];
      end
    end
    foreach (serials[i]) begin
      if (egress_cycle.exists(serials[i]) && egress_cycle.exists(int'(replay_first))) begin
        if (egress_cycle[serials[i]] > egress_cycle[int'(replay_first)] && egress_cycle[serials[i]] < replay_last) between++;
      end
    end
    $display("long replay: %0d hits of other pages left during the replay", between);
    if (between < 5) fail($sformatf("cycle %0d: only %0d hits of other pages left during a 75-flit replay", cycle, between));

    // Wait of each hit during a replay, sent one at a time
    read_latency_lo = 150;
    read_latency_hi = 150;
    vpn = 36'h0_0500_0200;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    for (int i = 0; i < 75; i++) fab_queue[0].push_back(request(0, vpn, 1'b0, 1));
    wait_sent(0);
    for (int waited = 0; waited < 1000 && !(ptw_rvalid && ptw_rready); waited++) @(posedge clk);
    for (int i = 0; i < 30; i++) begin
      flit_t flit;
      int    serial;
      flit = request(0, other + 36'(i % 4), 1'b0, 2);
      serial = flit_serial(flit);
      fab_queue[0].push_back(flit);
      wait_sent(0);
      while (!egress_cycle.exists(serial) && model.pending.exists(serial)) @(posedge clk);
      if (egress_cycle.exists(serial)) begin
        latency = int'(egress_cycle[serial] - last_accept_cycle[0]);
        if (latency > worst) worst = latency;
      end
    end
    $display("long replay: worst hit latency %0d cycles", worst);
    if (worst > 8) fail($sformatf("cycle %0d: a hit waited %0d cycles behind a replay, more than one", cycle, worst - 7));
    drain(8000);
    read_latency_lo = 4;
    read_latency_hi = 40;

    // A faulted page holding 64 flits, another page replaying, new misses
    // arriving (case 5)
    vpn = 36'h0_0510_0000;
    for (int i = 0; i < 64; i++) fab_queue[1].push_back(request(1, vpn, bit'(i % 5 == 0)));
    wait_irq(4000);
    read_fault(record);
    check_fault(record);
    csr_write(REG_FAULT_POP, 32'd1);
    read_latency_lo = 100;
    read_latency_hi = 100;
    other = 36'h0_0510_0100;
    void'(map_page(1, other, 1'b1, 1'b1));
    for (int i = 0; i < 30; i++) fab_queue[1].push_back(request(1, other, 1'b0));
    wait_sent(1);
    read_latency_lo = 20;
    read_latency_hi = 40;
    for (int page = 1; page <= 6; page++) begin
      void'(map_page(1, other + 36'(page), 1'b1, 1'b1));
      for (int i = 0; i < 5; i++) fab_queue[1].push_back(request(1, other + 36'(page), 1'b1));
    end
    wait_cycles(400);
    repair_and_resume(record);
    drain(8000);

    // Three faulted pages of slice 0 offer more flits than the 128 slots,
    // so the port stalls until software resumes them
    begin
      fault_record_t held[$];
      longint        accepted_before;
      accepted_before = port_accepts[0];
      for (int page = 0; page < 3; page++) begin
        for (int i = 0; i < 50; i++) fab_queue[0].push_back(request(0, 36'h0_0520_0000 + 36'(page * 'h10), bit'(i % 3 == 0)));
      end
      for (int n = 0; n < 3; n++) begin
        wait_record(record);
        check_fault(record);
        csr_write(REG_FAULT_POP, 32'd1);
        held.push_back(record);
      end
      wait_cycles(400);
      $display("full buffer: port 0 took %0d of 150 flits", port_accepts[0] - accepted_before);
      if (port_accepts[0] - accepted_before >= 150) begin
        fail($sformatf("cycle %0d: slice 0 took 150 flits of three faulted pages into 128 slots", cycle));
      end
      foreach (held[i]) repair_and_resume(held[i]);
      drain(8000);
    end

    // L4 rate of a replay: one slot read a cycle, and no write data bypass
    // to the sequencer, against one flit a cycle with the bypass
    begin
      int rate_alone;
      int rate_follow;
      replay_rate(36'h0_0530_0000, 60, 1'b0, rate_alone);
      replay_rate(36'h0_0530_0001, 60, 1'b1, rate_follow);
      $display("FIGURE replay_flits_per_100 %0d", rate_alone);
      $display("FIGURE replay_flits_per_100_followed %0d", rate_follow);
      if (rate_alone < 50) fail($sformatf("cycle %0d: a held batch replayed at %0d flits per 100 cycles", cycle, rate_alone));
    end

    // Two entries of different streams replaying, the lower one faulting on
    // a write: the other entry's flits keep leaving at least every second
    // cycle
    begin
      logic [35:0] page_faulting;
      logic [35:0] page_other;
      int          first;
      longint      start;
      longint      stop;
      int          gap;
      page_faulting = 36'h0_0540_0000;
      page_other    = 36'h0_0540_0100;
      void'(map_page(0, page_faulting, 1'b1, 1'b0));
      void'(map_page(2, page_other, 1'b1, 1'b1));
      read_latency_lo = 200;
      read_latency_hi = 200;
      fab_queue[0].push_back(request(0, page_faulting, 1'b0, 0));
      first = serial_next;
      for (int i = 0; i < 40; i++) fab_queue[0].push_back(request(2, page_other, 1'b0, 1 + i % 3));
      for (int i = 0; i < 6; i++) fab_queue[0].push_back(request(0, page_faulting, i == 3, 0));
      wait_sent(0);
      wait_record(record);
      check_fault(record);
      csr_write(REG_FAULT_POP, 32'd1);
      read_latency_lo = 4;
      read_latency_hi = 40;
      wait_cycles(200);
      egress_span(first, 40, start, stop, gap);
      $display("two replays: the other page's 40 flits left over %0d cycles, longest gap %0d", stop - start, gap);
      if (gap > 2) fail($sformatf("cycle %0d: a replaying entry waited %0d cycles while another faulted", cycle, gap));
      repair_and_resume(record);
      drain(8000);
    end

    // Three pages of slice 0 interleaved at the port, their walks answered
    // together: the entries take turns a flit at a time, so each page
    // starts at once and the batch leaves at one flit a cycle
    begin
      logic [35:0] region;
      int          first;
      int          rate;
      int          late;
      longint      start;
      longint      stop;
      int          gap;
      longint      page_start[3];
      region = 36'h0_0570_0000;
      warm_region(0, region);
      for (int page = 0; page < 3; page++) begin
        void'(map_page(0, near(region, page + 1), 1'b1, 1'b1));
        hold_read(model.leaf_address(0, near(region, page + 1)), cycle + 200);
      end
      first = serial_next;
      for (int i = 0; i < 60; i++) fab_queue[0].push_back(request(0, near(region, i % 3 + 1), 1'b0, i % LINKS));
      drain(8000);
      read_release.delete();
      egress_span(first, 60, start, stop, gap);
      rate = stop > start ? int'((100 * 59) / (stop - start)) : 0;
      late = 0;
      for (int page = 0; page < 3; page++) begin
        page_start[page] = stop;
        for (int i = page; i < 60; i += 3) begin
          if (egress_cycle.exists(first + i) && egress_cycle[first + i] < page_start[page]) page_start[page] = egress_cycle[first + i];
        end
        if (int'(page_start[page] - start) > late) late = int'(page_start[page] - start);
      end
      $display("three replays: 60 flits left over %0d cycles, %0d per 100, last page started after %0d cycles",
               stop - start, rate, late);
      if (rate < 90) fail($sformatf("cycle %0d: three entries replayed together at %0d flits per 100 cycles", cycle, rate));
      if (late > 8) fail($sformatf("cycle %0d: a replaying entry waited %0d cycles for its first turn", cycle, late));
    end

    // 64 flits of a faulted page held, another page replaying while hits
    // arrive on every cycle: the replay keeps every second turn at L4
    begin
      logic [35:0] page_faulted;
      logic [35:0] page_replay;
      logic [35:0] page_hit;
      int          first;
      longint      start;
      longint      stop;
      int          gap;
      page_faulted = 36'h0_0550_0000;
      page_replay  = 36'h0_0550_0201;
      page_hit     = 36'h0_0550_0200;
      void'(map_page(0, page_replay, 1'b1, 1'b1));
      void'(map_page(0, page_hit, 1'b1, 1'b1));
      lone_latency(0, request(0, page_hit, 1'b0, 0), latency);
      for (int i = 0; i < 64; i++) fab_queue[0].push_back(request(1, page_faulted, 1'b0, i % LINKS));
      wait_record(record);
      check_fault(record);
      csr_write(REG_FAULT_POP, 32'd1);
      read_latency_lo = 200;
      read_latency_hi = 200;
      first = serial_next;
      for (int i = 0; i < 30; i++) fab_queue[0].push_back(request(0, page_replay, 1'b0, 1 + i % 3));
      wait_sent(0);
      wait_walk_return();
      for (int i = 0; i < 60; i++) fab_queue[0].push_back(request(0, page_hit, 1'b0, 0));
      for (int waited = 0; waited < 2000 && !egress_cycle.exists(first + 29); waited++) @(posedge clk);
      read_latency_lo = 4;
      read_latency_hi = 40;
      egress_span(first, 30, start, stop, gap);
      $display("replay against hits: 30 flits left over %0d cycles, longest gap %0d", stop - start, gap);
      if (gap > 2) fail($sformatf("cycle %0d: a replay against hits waited %0d cycles for L4", cycle, gap));
      repair_and_resume(record);
      drain(8000);
    end

    // 64 flits of a faulted page fill one buffer macro, so the slot offered
    // to each lookup lies in the macro that the replay reads. A hit every
    // fourth cycle must cost the replay its L4 turn alone, never a read.
    begin
      logic [35:0] page_faulted;
      logic [35:0] page_replay;
      logic [35:0] page_hit;
      int          first;
      int          hit_serials[$];
      int          hits_between;
      int          rate;
      longint      start;
      longint      stop;
      int          gap;
      page_faulted = 36'h0_0560_0000;
      page_replay  = 36'h0_0560_0201;
      page_hit     = 36'h0_0560_0200;
      void'(map_page(0, page_replay, 1'b1, 1'b1));
      void'(map_page(0, page_hit, 1'b1, 1'b1));
      lone_latency(0, request(0, page_hit, 1'b0, 0), latency);
      for (int i = 0; i < 64; i++) fab_queue[0].push_back(request(1, page_faulted, 1'b0, i % LINKS));
      wait_record(record);
      check_fault(record);
      csr_write(REG_FAULT_POP, 32'd1);
      read_latency_lo = 200;
      read_latency_hi = 200;
      first = serial_next;
      for (int i = 0; i < 30; i++) fab_queue[0].push_back(request(0, page_replay, 1'b0, 1 + i % 3));
      wait_sent(0);
      wait_walk_return();
      while (!egress_cycle.exists(first + 29) && hit_serials.size() < 40) begin
        fab_queue[0].push_back(request(0, page_hit, 1'b0, 0));
        hit_serials.push_back(serial_next - 1);
        wait_cycles(4);
      end
      drain_to(64, 2000);
      read_latency_lo = 4;
      read_latency_hi = 40;
      egress_span(first, 30, start, stop, gap);
      hits_between = 0;
      foreach (hit_serials[i]) begin
        if (egress_cycle.exists(hit_serials[i]) && egress_cycle[hit_serials[i]] > start && egress_cycle[hit_serials[i]] < stop) begin
          hits_between++;
        end
      end
      rate = stop > start ? int'((100 * 29) / (stop - start)) : 0;
      $display("replay beside a full macro: 30 flits and %0d hits left over %0d cycles, longest gap %0d",
               hits_between, stop - start, gap);
      $display("FIGURE replay_flits_per_100_full_macro %0d", rate);
      if (rate < 74) begin
        fail($sformatf("cycle %0d: a replay beside a full buffer macro left at %0d flits per 100 cycles against hits every fourth cycle, expected 74",
                       cycle, rate));
      end
      repair_and_resume(record);
      drain(8000);
    end
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================
  task automatic traffic_on();
    service_on = 1;
    generators(1'b1);
  endtask

  task automatic test_resets();
    logic [31:0]   value;
    logic [31:0]   hits_before;
    fault_record_t record;

    start(4);
    for (int p = 0; p < PORTS; p++) begin
      add_pool(p, p, 36'h0_0600_0000 + 36'(p * 'h100), 24, 1'b1, 1'b1);
      pool_stream[p].push_back(p);
      pool_vpn[p].push_back(36'h0_0610_0000 + 36'(p));
      pool_ppn[p].push_back('0);
    end
    service_abort_pct = 30;
    traffic_on();
    wait_cycles(800);

    // Core reset alone at its minimum length, with a fabric request and a
    // register access waiting at its end
    service_on = 0;
    while (csr_lock) @(posedge clk);
    pulse_resets(1'b1, 1'b0, 8);
    fab_queue[0].push_back(make_flit(0, 36'h0_0600_0000, 12'h040, 1'b0));
    fork
      csr_read(REG_ID, value);
    join_none
    wait_cycles(1);
    while (csr_lock) @(posedge clk);
    if (value != 32'h10B7_0001) fail($sformatf("cycle %0d: ID reads %h after a core reset", cycle, value));
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
    traffic_on();
    wait_cycles(600);

    // Control reset alone: translation goes on, core-domain state is kept
    service_on = 0;
    while (csr_lock) @(posedge clk);
    csr_read(REG_HIT_COUNT, hits_before);
    csr_write(REG_INV_VPN_LO, 32'h1234_5678);
    fab_queue[2].push_back(make_flit(2, 36'h0_0620_0000, 12'h0, 1'b0));
    wait_irq(4000);
    fork
      begin
        wait_cycles(3);
        pulse_resets(1'b0, 1'b1, 8);
      end
      csr_read(REG_STATUS, value);
    join
    while (csr_lock) @(posedge clk);
    csr_read(REG_ID, value);
    if (value != 32'h10B7_0001) fail($sformatf("cycle %0d: ID reads %h after a control reset", cycle, value));
    if (!csr_irq) fail($sformatf("cycle %0d: csr_irq low after a control reset with records queued", cycle));
    csr_read(REG_INV_VPN_LO, value);
    if (value != 32'd0) fail($sformatf("cycle %0d: INV_VPN_LO %h kept through a control reset", cycle, value));
    csr_read(REG_STREAM_LO + 16'd8, value);
    if (value[31:12] != model.stream_base[1][31:12] || !value[0]) begin
      fail($sformatf("cycle %0d: STREAM_LO of stream 1 reads %h after a control reset", cycle, value));
    end
    csr_read(REG_HIT_COUNT, value);
    if (value < hits_before) fail($sformatf("cycle %0d: hit counter fell from %0d to %0d over a control reset", cycle, hits_before, value));
    read_fault(record);
    if (!record.valid) fail($sformatf("cycle %0d: fault queue lost its records in a control reset", cycle));
    service_on = 1;
    wait_cycles(800);

    // Both resets together at the minimum length
    service_on = 0;
    while (csr_lock) @(posedge clk);
    pulse_resets(1'b1, 1'b1, 8);
    fab_queue[3].push_back(make_flit(3, 36'h0_0600_0300, 12'h080, 1'b1));
    csr_read(REG_ID, value);
    if (value != 32'h10B7_0001) fail($sformatf("cycle %0d: ID reads %h after both resets", cycle, value));
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
    traffic_on();
    wait_cycles(600);

    // An invalidation held open by a starved link is dropped by a core
    // reset, and its busy bit then reads 0
    service_on = 0;
    generators(1'b0);
    drain(8000);
    while (link_occupancy[1] > 0 || link_credit_due[1] > 0) @(posedge clk);
    link_starve[1] = 1;
    for (int i = 0; i < 20; i++) fab_queue[1].push_back(request(1, pool_vpn[1][0], 1'b0, 1));
    wait_cycles(100);
    model.invalidation_started(3, 0, '0, cycle);
    csr_write(REG_INV_CMD, 32'h0000_0003);
    wait_cycles(100);
    csr_read(REG_INV_CMD, value);
    if (!value[31]) fail($sformatf("cycle %0d: invalidation not busy while a link without credits holds a flit", cycle));
    csr_read(REG_STATUS, value);
    if (!value[2]) fail($sformatf("cycle %0d: STATUS %h does not show the invalidation busy", cycle, value));
    pulse_resets(1'b1, 1'b0, 8);
    link_starve[1] = 0;
    csr_read(REG_INV_CMD, value);
    if (value[31]) fail($sformatf("cycle %0d: INV_CMD busy after a core reset", cycle));
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
    traffic_on();
    wait_cycles(400);

    // Core reset with a register read held open across it
    service_on = 0;
    while (csr_lock) @(posedge clk);
    fork
      pulse_resets(1'b1, 1'b0, 12);
      begin
        wait_cycles(2);
        csr_read(REG_MISS_COUNT, value);
      end
    join
    while (csr_lock) @(posedge clk);
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
    traffic_on();
    wait_cycles(500);
    clear_with_command();
    service_on = 1;
  endtask

  localparam logic [35:0] CLEAR_PAGE = 36'h0_0630_0000;

  // A core reset alone, with an invalidation of 'kind' (0 none) written as
  // soon as the AXI4-Lite port accepts after it. Returns, for each port, the
  // cycles from the edge that samples rst_n high to the first ready edge.
  task automatic reset_with_command(int kind, output int delay[PORTS]);
    bit seen[PORTS];
    foreach (delay[p]) begin
      delay[p] = -1;
      seen[p]  = 1'b0;
    end
    if (kind != 0) begin
      fork
        begin
          wait_cycles(4);
          model.invalidation_started(kind, 1, CLEAR_PAGE, cycle);
          csr_write(REG_INV_CMD, {24'd0, 4'd1, 2'd0, 2'(kind)});
        end
      join_none
    end
    pulse_resets(1'b1, 1'b0, 8);
    for (int waited = 0; waited < 2000 && !(seen[0] && seen[1] && seen[2] && seen[3]); waited++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (fab_req_ready[p] && !seen[p]) begin
          seen[p]  = 1'b1;
          delay[p] = int'(cycle - core_release);
        end
      end
    end
    while (csr_lock) @(posedge clk);
    if (kind != 0) begin
      wait_command(REG_INV_CMD);
      model.invalidation_done(kind, 1, CLEAR_PAGE, cycle);
    end
    for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
    wait_ready();
  endtask

  // An invalidation written during the clear after a core reset is covered
  // by the clear, so ready rises on the same edge as without it
  task automatic clear_with_command();
    int    alone[PORTS];
    int    delay[PORTS];
    string kinds[4] = '{"no", "page", "stream", "full"};

    service_on = 0;
    generators(1'b0);
    drain(8000);
    clear_pools();
    while (csr_lock) @(posedge clk);
    csr_write(REG_INV_VPN_LO, CLEAR_PAGE[31:0]);
    csr_write(REG_INV_VPN_HI, {28'd0, CLEAR_PAGE[35:32]});
    for (int shift = 0; shift < 2; shift++) begin
      ctl_edge();
      if (shift == 1) wait_cycles(1);
      reset_with_command(0, alone);
      $display("core reset: fabric ready %0d cycles after the release", alone[0]);
      for (int kind = 1; kind <= 3; kind++) begin
        ctl_edge();
        if (shift == 1) wait_cycles(1);
        reset_with_command(kind, delay);
        if (delay != alone || alone[0] < 0) begin
          fail($sformatf("cycle %0d: ports 0 to 3 ready %0d %0d %0d %0d cycles after the core reset's release with a %s invalidation written during the clear, %0d %0d %0d %0d without",
                         cycle, delay[0], delay[1], delay[2], delay[3], kinds[kind], alone[0], alone[1], alone[2], alone[3]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Transfers between the clocks, a reset in each cycle
  // ==========================================================================
  // Make a fault in each of 'count' pages of slice 0, left unanswered
  task automatic make_faults(int count, logic [35:0] base);
    for (int i = 0; i < count; i++) send(0, 0, base + 36'(i * 'h20), 1'b0, 1);
    wait_cycles(600);
  endtask

  task automatic count_records(output int count);
    logic [31:0]   value;
    fault_record_t record;
    count = 0;
    forever begin
      read_fault(record);
      if (!record.valid) break;
      abort_fault(record);
      csr_write(REG_FAULT_POP, 32'd1);
      count++;
      if (count > 20) break;
    end
  endtask

  task automatic test_crossing();
    fault_record_t head;
    logic [31:0] value;
    int          count;
    logic [35:0] base;

    start(4);

    // Records popped one at a time, five pops for five records (R10)
    base = 36'h0_0700_0000;
    make_faults(5, base);
    count_records(count);
    if (count != 5) fail($sformatf("cycle %0d: %0d records read back for 5 faults", cycle, count));
    drain(4000);

    // A control reset, then a core reset, in each cycle of a pop
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        base = 36'h0_0710_0000 + 36'((kind * 16 + offset) * 'h100);
        make_faults(3, base);
        read_fault(head);
        fork
          csr_write(REG_FAULT_POP, 32'd1);
          begin
            wait_cycles(offset);
            pulse_resets(kind == 1, kind == 0, 8);
          end
        join
        while (csr_lock) @(posedge clk);
        if (kind == 1) begin
          for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
          wait_ready();
        end else begin
          count_records(count);
          if (count != 2 && count != 3) begin
            fail($sformatf("cycle %0d: control reset %0d cycles into a pop left %0d of 3 records", cycle, offset, count));
          end
          if (count == 2) abort_fault(head);
        end
        csr_read(REG_ID, value);
        if (value != 32'h10B7_0001) fail($sformatf("cycle %0d: ID reads %h after a reset %0d cycles into a pop", cycle, value, offset));
        drain(4000);
      end
    end

    // Resets in each cycle of a core-domain read and of a stream write
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        logic [31:0] written;
        written = {20'(offset + 1), 11'd0, 1'b1};
        fork
          csr_write(REG_STREAM_LO + 16'(8 * 9), written);
          begin
            wait_cycles(offset);
            pulse_resets(kind == 1, kind == 0, 8);
          end
        join
        while (csr_lock) @(posedge clk);
        if (kind == 1) begin
          for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
          wait_ready();
        end
        csr_read(REG_STREAM_LO + 16'(8 * 9), value);
        if (kind == 1 ? value != 32'd0 && value != written : value != written && value != {20'(offset), 11'd0, offset != 0}) begin
          fail($sformatf("cycle %0d: stream 9 reads %h after a reset %0d cycles into writing %h", cycle, value, offset, written));
        end
        csr_write(REG_STREAM_LO + 16'(8 * 9), written);
        csr_read(REG_STREAM_LO + 16'(8 * 9), value);
        if (value != written) fail($sformatf("cycle %0d: stream 9 reads %h after writing %h", cycle, value, written));
        fork
          csr_read(REG_HIT_COUNT, value);
          begin
            wait_cycles(offset);
            pulse_resets(kind == 1, kind == 0, 8);
          end
        join
        while (csr_lock) @(posedge clk);
        if (kind == 1) begin
          for (int s = 0; s < 4; s++) program_stream(s, 1'b1);
          wait_ready();
        end
      end
    end
    send(0, 0, 36'h0_0720_0000, 1'b0, 1);
    void'(map_page(0, 36'h0_0720_0001, 1'b1, 1'b1));
    send(1, 0, 36'h0_0720_0001, 1'b0, 4);
    service_on = 1;
    drain(4000);
  endtask

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] h;
    logic [31:0] m;
    logic [31:0] g;
    logic [35:0] vpn;
    int          latency;

    boot();
    csr_read(REG_ID, value);
    if (value != 32'h10B7_0001) fail($sformatf("cycle %0d: ID reads %h", cycle, value));

    // Unused addresses read 0 and ignore writes
    for (int i = 0; i < 6; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h0008 : i == 1 ? 16'h001C : i == 2 ? 16'h0034 :
                i == 3 ? 16'h0080 : i == 4 ? 16'h0200 : 16'hFFFC;
      csr_write(address, 32'hFFFF_FFFF);
      csr_read(address, value);
      if (value != 32'd0) fail($sformatf("cycle %0d: unused address %h reads %h", cycle, address, value));
    end

    // The link-disable register reads 0 in the base revision
    if (!eco_top) begin
      csr_write(REG_LINK_DISABLE, 32'h0000_0005);
      csr_read(REG_LINK_DISABLE, value);
      if (value != 32'd0) fail($sformatf("cycle %0d: LINK_DISABLE reads %h in the base revision", cycle, value));
    end

    // Stream registers hold what was written
    for (int s = 0; s < STREAMS; s++) program_stream(s, 1'b1);
    for (int s = 0; s < STREAMS; s++) begin
      csr_read(REG_STREAM_LO + 16'(8 * s), value);
      if (value != {model.stream_base[s][31:12], 11'd0, 1'b1}) fail($sformatf("cycle %0d: STREAM_LO %0d reads %h", cycle, s, value));
      csr_read(REG_STREAM_HI + 16'(8 * s), value);
      if (value != {24'd0, model.stream_base[s][39:32]}) fail($sformatf("cycle %0d: STREAM_HI %0d reads %h", cycle, s, value));
    end
    csr_write(REG_INV_VPN_LO, 32'hA5A5_0F0F);
    csr_write(REG_INV_VPN_HI, 32'hFFFF_FFF9);
    csr_read(REG_INV_VPN_LO, value);
    if (value != 32'hA5A5_0F0F) fail($sformatf("cycle %0d: INV_VPN_LO reads %h", cycle, value));
    csr_read(REG_INV_VPN_HI, value);
    if (value != 32'h0000_0009) fail($sformatf("cycle %0d: INV_VPN_HI reads %h", cycle, value));

    // Rest state
    wait_ready();
    csr_read(REG_STATUS, value);
    if ((value & ~(eco_top ? 32'h20 : 32'h0)) != 32'h0000_0F01) fail($sformatf("cycle %0d: STATUS reads %h at rest", cycle, value));
    csr_read(REG_INV_CMD, value);
    if (value[31]) fail($sformatf("cycle %0d: INV_CMD busy at rest", cycle));
    csr_read(REG_ENTRY_CMD, value);
    if (value[31]) fail($sformatf("cycle %0d: ENTRY_CMD busy at rest", cycle));
    csr_read(REG_FAULT_INFO, value);
    if (value[0] || csr_irq) fail($sformatf("cycle %0d: fault queue not empty at rest", cycle));
    csr_write(REG_FAULT_POP, 32'd0);
    for (int s = 0; s < PORTS; s++) begin
      csr_read(REG_SLICE_STATUS + 16'(4 * s), value);
      if (value != 32'h0001_0000) fail($sformatf("cycle %0d: SLICE_STATUS %0d reads %h at rest", cycle, s, value));
      csr_read(REG_HIT_COUNT + 16'(4 * s), value);
      if (value != 0) fail($sformatf("cycle %0d: HIT_COUNT %0d reads %0d after reset", cycle, s, value));
    end

    // An entry command to an entry that is not faulted does nothing
    entry_command(1, 3, 1'b1);
    entry_command(2, 0, 1'b0);

    // Exact counts: one miss, three merges, then four hits
    read_latency_lo = 80;
    read_latency_hi = 80;
    for (int p = 0; p < PORTS; p++) begin
      vpn = 36'h0_0800_0000 + 36'(p * 'h10);
      void'(map_page(p, vpn, 1'b1, 1'b1));
      snapshot_counts(p, h, m, g);
      send(p, p, vpn, 1'b0, 4);
      drain(4000);
      send(p, p, vpn, 1'b1, 4);
      drain(4000);
      expect_counts(p, h, m, g, 4, 1, 3, "counted sequence");
    end

    // Four pages of one set fill its four ways, and all hit twice more
    read_latency_lo = 4;
    read_latency_hi = 40;
    for (int p = 0; p < PORTS; p++) begin
      vpn = 36'h0_0830_0040 + 36'(p * 'h1000);
      snapshot_counts(p, h, m, g);
      for (int way = 0; way < 4; way++) begin
        void'(map_page(p, vpn + 36'(way * 'h100), 1'b1, 1'b1));
        send(p, p, vpn + 36'(way * 'h100), 1'b0, 1);
        drain(4000);
      end
      for (int round = 0; round < 2; round++) begin
        for (int way = 0; way < 4; way++) begin
          send(p, p, vpn + 36'((round == 0 ? way : 3 - way) * 'h100), bit'(way % 2), 1);
          drain(4000);
        end
      end
      expect_counts(p, h, m, g, 8, 4, 0, "four ways of one set");
    end

    // Responses held in the egress of slice 0 keep it from idle
    rsp_ready_pct[0] = 0;
    send(0, 0, 36'h0_0800_0000, 1'b0, 4);
    wait_cycles(150);
    csr_read(REG_STATUS, value);
    if (value[0] || value[8]) fail($sformatf("cycle %0d: STATUS reads %h with responses held for port 0", cycle, value));
    csr_read(REG_SLICE_STATUS, value);
    if (value[16]) fail($sformatf("cycle %0d: SLICE_STATUS 0 reads %h with responses held for port 0", cycle, value));
    rsp_ready_pct[0] = 100;
    drain(4000);

    // Entries in use and the busy slice seen in the status registers
    read_latency_lo = 400;
    read_latency_hi = 400;
    for (int i = 0; i < 3; i++) begin
      vpn = 36'h0_0810_0000 + 36'(i * 'h200);
      void'(map_page(1, vpn, 1'b1, 1'b1));
      send(1, 1, vpn, 1'b0, 1);
    end
    wait_cycles(60);
    csr_read(REG_SLICE_STATUS + 16'd4, value);
    if (value[28:24] != 5'd3 || value[16]) fail($sformatf("cycle %0d: SLICE_STATUS 1 reads %h with three walks open", cycle, value));
    csr_read(REG_STATUS, value);
    if (value[0] || value[9]) fail($sformatf("cycle %0d: STATUS reads %h with slice 1 busy", cycle, value));
    drain(4000);
    read_latency_lo = 4;
    read_latency_hi = 40;

    // ECO revision of the top: every disable value, refused pairs, resets
    if (eco_top) link_disable_run();

    // Link choice by the hash for every link from every port
    for (int p = 0; p < PORTS; p++) begin
      lone_latency(p, request(p, 36'h0_0800_0000 + 36'(p * 'h10), 1'b0), latency);
      for (int j = 0; j < LINKS; j++) begin
        lone_latency(p, request(p, 36'h0_0800_0000 + 36'(p * 'h10), bit'(j % 2), j), latency);
        if (latency != 7) fail($sformatf("cycle %0d: port %0d to link %0d took %0d cycles alone", cycle, p, j, latency));
      end
    end
  endtask

  task automatic link_disable_run();
    logic [31:0] value;
    logic [31:0] status;
    logic [3:0]  applied;
    logic [35:0] vpn;
    applied = 4'd0;
    vpn = 36'h0_0820_0000;
    void'(map_page(0, vpn, 1'b1, 1'b1));
    for (int setting = 0; setting < 16; setting++) begin
      bit refused;
      refused = setting[1:0] == 2'b11 || setting[3:2] == 2'b11;
      csr_write(REG_LINK_DISABLE, 32'(setting));
      if (!refused) applied = 4'(setting);
      model.link_disable = applied;
      csr_read(REG_LINK_DISABLE, value);
      csr_read(REG_STATUS, status);
      if (value[3:0] != applied || status[4] != refused) begin
        fail($sformatf("cycle %0d: LINK_DISABLE %b written, reads %b with STATUS[4] %0d, expected %b and %0d",
                       cycle, 4'(setting), value[3:0], status[4], applied, refused));
      end
      for (int j = 0; j < LINKS; j++) fab_queue[0].push_back(request(0, vpn, bit'(j % 2), j));
      drain(4000);
    end

    // Kept through a control reset, cleared by both resets
    csr_write(REG_LINK_DISABLE, 32'h5);
    model.link_disable = 4'h5;
    pulse_resets(1'b0, 1'b1, 8);
    csr_read(REG_LINK_DISABLE, value);
    if (value[3:0] != 4'h5) fail($sformatf("cycle %0d: LINK_DISABLE reads %h after a control reset", cycle, value));
    pulse_resets(1'b1, 1'b1, 8);
    model.link_disable = 4'h0;
    csr_read(REG_LINK_DISABLE, value);
    if (value[3:0] != 4'h0) fail($sformatf("cycle %0d: LINK_DISABLE reads %h after both resets", cycle, value));
    for (int s = 0; s < STREAMS; s++) program_stream(s, 1'b1);
    wait_ready();
  endtask

  // ==========================================================================
  // Random mix with background remapping
  // ==========================================================================
  task automatic test_random();
    logic [27:0] frame;
    bit          frame_read;
    bit          frame_write;

    start(8);
    read_latency_lo = $urandom_range(10, 2);
    read_latency_hi = $urandom_range(150, 20);
    read_error_pct  = 2;
    ar_ready_pct    = $urandom_range(100, 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int page = 0; page < 40; page++) begin
        int          stream;
        logic [35:0] vpn;
        int          kind;
        stream = $urandom_range(7, 0);
        // Pages spread over a few regions, or crowded into one TLB set
        // (256 pages apart) or one walk cache set (2^17 pages apart)
        case ($urandom_range(3, 0))
          0:       vpn = 36'h0_0900_0000 + 36'($urandom_range(7, 0) * 'h100);
          1:       vpn = 36'h0_0900_0000 + 36'($urandom_range(5, 0) * 'h20000 + 'h5);
          default: vpn = 36'h0_0900_0000 + 36'($urandom_range(63, 0) * 3 + $urandom_range(1, 0) * 'h40000);
        endcase
        kind   = $urandom_range(9, 0);
        pool_stream[p].push_back(stream);
        pool_vpn[p].push_back(vpn);
        if (kind == 0) begin
          pool_ppn[p].push_back('0);
        end else begin
          pool_ppn[p].push_back(map_page(stream, vpn, 1'b1, kind != 1));
        end
      end
      gen_rate[p]      = $urandom_range(100, 30);
      gen_write_pct[p] = $urandom_range(60, 10);
      rsp_ready_pct[p] = $urandom_range(100, 50);
      drain_pct[p]     = $urandom_range(100, 40);
      rx_rate[p]       = $urandom_range(100, 50);
      rsp_latency[p]   = $urandom_range(30, 1);
    end
    service_on = 1;
    service_abort_pct = 25;
    generators(1'b1);
    for (int round = 0; round < 12; round++) begin
      int p;
      int index;
      wait_cycles(400);
      p = $urandom_range(3, 0);
      index = $urandom_range(pool_vpn[p].size() - 1, 0);
      if (round % 3 == 1) begin
        fork
          begin
            int link;
            link = $urandom_range(3, 0);
            link_starve[link] = 1;
            wait_cycles(250);
            link_starve[link] = 0;
          end
        join_none
      end
      if (model.walk(pool_stream[p][index], pool_vpn[p][index], frame, frame_read, frame_write)) begin
        model.map(pool_stream[p][index], pool_vpn[p][index], 1'b1, model.new_frame(), 1'b1, 1'b1, cycle);
        invalidate(round % 4 == 3 ? 3 : round % 4 == 2 ? 2 : 1, pool_stream[p][index], pool_vpn[p][index]);
      end
    end
    for (int j = 0; j < LINKS; j++) link_starve[j] = 0;
    read_error_pct = 0;
  endtask

  // ==========================================================================
  // Directed cases from the design review and the protocol models
  // ==========================================================================
  // Wait for the next walker read answer, which is the leaf read when the
  // walk cache holds the upper levels
  task automatic wait_walk_return();
    longint seen;
    seen = walk_returns;
    for (int waited = 0; waited < 2000 && walk_returns == seen; waited++) @(posedge clk);
  endtask

  // A page next to 'base', in the same 2 MB region, so the walk reads one level
  function automatic logic [35:0] near(logic [35:0] base, int index);
    return base + 36'(index);
  endfunction

  task automatic warm_region(int port, logic [35:0] base);
    void'(map_page(port, base, 1'b1, 1'b1));
    send(port, port, base, 1'b0, 1);
    drain(4000);
  endtask

  function automatic bit errored(int serial);
    return !egress_cycle.exists(serial) && !model.pending.exists(serial);
  endfunction

  // Slice 0 with 'count' entries faulted on unmapped pages of stream 1 and
  // left waiting, so that the next miss takes entry 'count'
  task automatic hold_entries(int count, logic [35:0] base, ref fault_record_t held[$]);
    fault_record_t record;
    for (int i = 0; i < count; i++) send(0, 1, base + 36'(i * 'h20), 1'b0, 1);
    for (int i = 0; i < count; i++) begin
      wait_record(record);
      check_fault(record);
      held.push_back(record);
      csr_write(REG_FAULT_POP, 32'd1);
    end
  endtask

  // Wait until only the requests of the held entries are left
  task automatic drain_to(int left, int limit);
    longint start;
    start = cycle;
    while ((model.outstanding() > left || fab_req_valid[0] || fab_queue[0].size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (model.outstanding() > left) begin
      fail($sformatf("cycle %0d: %0d requests or responses outstanding after %0d cycles, %0d held expected",
                     cycle, model.outstanding(), limit, left));
      model.report_outstanding(12);
    end
  endtask

  task automatic release_entries(ref fault_record_t held[$]);
    foreach (held[i]) abort_fault(held[i]);
    held.delete();
    drain(4000);
  endtask

  // Slice 0: a write to a read-only page in each cycle around the fill of
  // the page's read miss
  task automatic write_around_fill();
    logic [35:0]   region;
    logic [35:0]   vpn;
    fault_record_t record;
    int            serial;

    region = 36'h0_0a80_0000;
    warm_region(0, region);
    for (int offset = 0; offset < 10; offset++) begin
      vpn = near(region, offset + 1);
      void'(map_page(0, vpn, 1'b1, 1'b0));
      send(0, 0, vpn, 1'b0, 1);
      wait_walk_return();
      wait_cycles(offset);
      fab_queue[0].push_back(request(0, vpn, 1'b1));
      serial = serial_next - 1;
      expect_record(record, 0, 0, vpn, int'(CAUSE_PERMISSION), 1'b1);
      abort_fault(record);
      drain(4000);
      if (!errored(serial)) begin
        fail($sformatf("cycle %0d: write to a read-only page %0d cycles after the fill was not failed", cycle, offset));
      end
    end
  endtask

  // Slice 0, each of entries 0 to 5: a walk made stale by a page
  // invalidation, then an abort with later merges
  task automatic entry_sweep();
    logic [35:0]   region;
    logic [35:0]   vpn;
    logic [31:0]   value;
    fault_record_t held[$];
    fault_record_t record;
    longint        reads_before;
    longint        errors_before;

    region = 36'h0_0a90_0000;
    warm_region(0, region);
    for (int entry = 0; entry < 6; entry++) begin

      // Leaf read answered as not present, page mapped and invalidated
      // before the answer arrives: the entry walks again
      hold_entries(entry, 36'h0_0b00_0000 + 36'(entry * 'h1000), held);
      vpn = near(region, 2 * entry + 1);
      read_latency_lo = 300;
      read_latency_hi = 300;
      reads_before = walk_reads;
      send(0, 0, vpn, 1'b0, 2);
      for (int waited = 0; waited < 2000 && walk_reads == reads_before; waited++) @(posedge clk);
      void'(map_page(0, vpn, 1'b1, 1'b1));
      invalidate(1, 0, vpn);
      read_latency_lo = 30;
      read_latency_hi = 30;
      wait_cycles(400);
      csr_read(REG_FAULT_INFO, value);
      if (value[0]) begin
        fail($sformatf("cycle %0d: entry %0d: a walk made stale by an invalidation gave a fault record", cycle, entry));
        read_fault(record);
        csr_write(REG_FAULT_POP, 32'd1);
        repair_and_resume(record);
      end
      drain_to(held.size(), 4000);

      // Six requests aborted with their error responses held at the port,
      // three merged after the abort
      vpn = near(region, 2 * entry + 2);
      rsp_ready_pct[0] = 0;
      send(0, 0, vpn, 1'b0, 6);
      expect_record(record, 0, 0, vpn, int'(CAUSE_NOT_PRESENT), 1'b0);
      if (record.entry != entry) begin
        fail($sformatf("cycle %0d: set-up: the fault took entry %0d, expected %0d", cycle, record.entry, entry));
      end
      void'(map_page(0, vpn, 1'b1, 1'b1));
      read_latency_lo = 400;
      read_latency_hi = 400;
      errors_before = model.error_count[0];
      abort_fault(record);
      send(0, 0, vpn, 1'b0, 3);
      wait_sent(0);
      wait_cycles(20);
      rsp_ready_pct[0] = 100;
      drain_to(held.size(), 4000);
      if (model.error_count[0] - errors_before != 6) begin
        fail($sformatf("cycle %0d: entry %0d: %0d error responses for 6 requests held at an abort", cycle, entry,
                       model.error_count[0] - errors_before));
      end
      read_latency_lo = 30;
      read_latency_hi = 30;
      release_entries(held);
    end
  endtask

  // Slice 0: a miss held in L2 while the tracker is full keeps the way that
  // its own set gives, so it never evicts the other page of the set
  task automatic held_miss_way();
    logic [35:0]   first;
    logic [35:0]   second;
    logic [31:0]   hits0;
    logic [31:0]   misses0;
    logic [31:0]   merges0;
    fault_record_t held[$];

    invalidate(3, 0, '0);
    first  = 36'h0_0ac0_00e7;
    second = 36'h0_0ac0_01e7;
    void'(map_page(0, first, 1'b1, 1'b1));
    void'(map_page(0, second, 1'b1, 1'b1));
    send(0, 0, first, 1'b0, 1);
    drain(4000);
    hold_entries(7, 36'h0_0b10_0000, held);
    send(0, 0, second, 1'b0, 1);
    wait_cycles(100);
    abort_fault(held[0]);
    void'(held.pop_front());
    drain_to(held.size(), 4000);
    snapshot_counts(0, hits0, misses0, merges0);
    send(0, 0, first, 1'b0, 1);
    drain_to(held.size(), 4000);
    send(0, 0, second, 1'b0, 1);
    drain_to(held.size(), 4000);
    expect_counts(0, hits0, misses0, merges0, 2, 0, 0, "two pages of one set after a miss held at a full tracker");
    release_entries(held);
  endtask

  // Slice 0, each of entries 0 to 6: a write merged behind a read miss to
  // a read-only page fails its check at replay, so the entry faults
  task automatic permission_sweep();
    logic [35:0]   region;
    logic [35:0]   vpn;
    fault_record_t held[$];
    fault_record_t record;
    int            serial;

    region = 36'h0_0ad0_0000;
    warm_region(0, region);
    for (int entry = 0; entry < 7; entry++) begin
      hold_entries(entry, 36'h0_0b20_0000 + 36'(entry * 'h1000), held);
      vpn = near(region, entry + 1);
      void'(map_page(0, vpn, 1'b1, 1'b0));
      send(0, 0, vpn, 1'b0, 1);
      fab_queue[0].push_back(request(0, vpn, 1'b1));
      serial = serial_next - 1;
      wait_record(record);
      csr_write(REG_FAULT_POP, 32'd1);
      if (record.stream != 0 || record.vpn != vpn || record.cause != int'(CAUSE_PERMISSION) || !record.write) begin
        fail($sformatf("cycle %0d: entry %0d: fault record stream %0d VPN %h cause %0d write %0d, expected a write permission fault of VPN %h",
                       cycle, entry, record.stream, record.vpn, record.cause, record.write, vpn));
      end
      if (record.entry != entry) begin
        fail($sformatf("cycle %0d: set-up: the permission fault took entry %0d, expected %0d", cycle, record.entry, entry));
      end
      abort_fault(record);
      drain_to(held.size(), 4000);
      if (!errored(serial)) begin
        fail($sformatf("cycle %0d: entry %0d: a write merged behind a read of a read-only page was not failed", cycle, entry));
      end
      release_entries(held);
    end
  endtask

  task automatic test_cases();
    logic [35:0]   region;
    logic [35:0]   vpn;
    logic [35:0]   other;
    logic [31:0]   misses0;
    logic [31:0]   misses1;
    logic [31:0]   status;
    fault_record_t record;
    int            serial;
    bit            eco;
    int            page;

    eco = eco_slice;
    start(4);
    service_on = 0;
    read_latency_lo = 30;
    read_latency_hi = 30;
    page = 1;
    for (int p = 0; p < PORTS; p++) warm_region(p, 36'h0_0a00_0000 + 36'(p * 'h1000));

    // R3, P4, P5: requests of a page arriving in each cycle around the
    // walk's return, its first replay read and its last
    for (int gap = -4; gap < 12; gap++) begin
      for (int p = 0; p < PORTS; p++) begin
        vpn = near(36'h0_0a00_0000 + 36'(p * 'h1000), page);
        void'(map_page(p, vpn, 1'b1, 1'b1));
        for (int i = 0; i < 1 + p; i++) fab_queue[p].push_back(request(p, vpn, bit'(i % 2)));
      end
      wait_walk_return();
      if (gap > 0) wait_cycles(gap + 1);
      for (int p = 0; p < PORTS; p++) begin
        vpn = near(36'h0_0a00_0000 + 36'(p * 'h1000), page);
        fab_queue[p].push_back(request(p, vpn, 1'b1));
        fab_queue[p].push_back(request(p, vpn, 1'b0));
      end
      drain(4000);
      page++;
    end

    // P1: a second lookup of a page accepted around its fill, behind a
    // long replay of another page; one walk of the page
    region = 36'h0_0a10_0000;
    warm_region(0, region);
    for (int offset = 0; offset < 8; offset++) begin
      other = near(region, 2 * offset + 1);
      vpn   = near(region, 2 * offset + 2);
      void'(map_page(0, other, 1'b1, 1'b1));
      void'(map_page(0, vpn, 1'b1, 1'b1));
      read_counter(REG_MISS_COUNT, 0, misses0);
      for (int i = 0; i < 24; i++) fab_queue[0].push_back(request(0, other, 1'b0));
      wait_sent(0);
      fab_queue[0].push_back(request(0, vpn, 1'b0));
      wait_walk_return();
      wait_walk_return();
      wait_cycles(offset);
      fab_queue[0].push_back(request(0, vpn, 1'b0));
      drain(4000);
      read_counter(REG_MISS_COUNT, 0, misses1);
      if (misses1 - misses0 != 2) begin
        fail($sformatf("cycle %0d: P1 offset %0d: %0d walks for two pages", cycle, offset, misses1 - misses0));
      end
    end

    // P2: the tracker filled to its reserve, a lookup of Q stalled in L3
    // while only Q's walk returns; one walk of Q
    region = 36'h0_0a20_0000;
    warm_region(1, region);
    for (int extra = 0; extra < 3; extra++) begin
      int count;
      csr_read(REG_SLICE_STATUS + 16'd4, status);
      count = 6 + extra;
      read_counter(REG_MISS_COUNT, 1, misses0);
      memory_frozen = 1'b1;
      for (int i = 0; i < count; i++) begin
        vpn = near(region, 16 * extra + i + 1);
        void'(map_page(1, vpn, 1'b1, 1'b1));
        send(1, 1, vpn, 1'b0, 1);
      end
      other = near(region, 16 * extra + 1);
      send(1, 1, other, 1'b0, 3);
      wait_cycles(60);
      memory_release = model.leaf_address(1, other);
      wait_cycles(100);
      memory_frozen = 1'b0;
      drain(4000);
      read_counter(REG_MISS_COUNT, 1, misses1);
      if (misses1 - misses0 != 32'(count)) begin
        fail($sformatf("cycle %0d: P2: %0d walks for %0d pages", cycle, misses1 - misses0, count));
      end
    end

    // P3: hits of a page in flight while it is remapped and invalidated
    region = 36'h0_0a30_0000;
    warm_region(2, region);
    for (int round = 0; round < 4; round++) begin
      vpn = near(region, round + 1);
      void'(map_page(2, vpn, 1'b1, 1'b1));
      send(2, 2, vpn, 1'b0, 1);
      drain(4000);
      send(2, 2, vpn, 1'b0, 40);
      wait_cycles(4 + round);
      void'(map_page(2, vpn, 1'b1, 1'b1));
      invalidate(1, 2, vpn);
      send(2, 2, vpn, 1'b1, 4);
      drain(4000);
    end

    // P6: two flits of P replaying, a miss of Q and a merge of Q in each
    // cycle around Q's fill
    region = 36'h0_0a40_0000;
    warm_region(3, region);
    for (int offset = 0; offset < 8; offset++) begin
      vpn   = near(region, 2 * offset + 1);
      other = near(region, 2 * offset + 2);
      void'(map_page(3, vpn, 1'b1, 1'b1));
      void'(map_page(3, other, 1'b1, 1'b1));
      read_latency_lo = 30;
      read_latency_hi = 30;
      send(3, 3, vpn, 1'b0, 2);
      wait_cycles(10);
      read_latency_lo = 20;
      read_latency_hi = 20;
      send(3, 3, other, 1'b1, 1);
      wait_walk_return();
      wait_walk_return();
      wait_cycles(offset);
      send(3, 3, other, 1'b0, 2);
      drain(4000);
    end

    // M1: the page remapped and invalidated as its replay starts
    region = 36'h0_0a50_0000;
    warm_region(0, region);
    for (int offset = 0; offset < 10; offset++) begin
      vpn = near(region, offset + 1);
      void'(map_page(0, vpn, 1'b1, 1'b0));
      read_latency_lo = 40;
      read_latency_hi = 40;
      send(0, 0, vpn, 1'b0, 10);
      wait_sent(0);
      void'(map_page(0, vpn, 1'b1, 1'b1));
      wait_walk_return();
      wait_cycles(offset);
      invalidate(1, 0, vpn);
      send(0, 0, vpn, 1'b1, 3);
      drain(4000);
    end

    // M2: a read merged with its translation behind a write that faults,
    // the page remapped and invalidated, then aborted
    region = 36'h0_0a60_0000;
    warm_region(1, region);
    for (int offset = 0; offset < 6; offset++) begin
      vpn = near(region, offset + 1);
      void'(map_page(1, vpn, 1'b1, 1'b0));
      send(1, 1, vpn, 1'b1, 1);
      wait_walk_return();
      wait_cycles(offset);
      fab_queue[1].push_back(request(1, vpn, 1'b0));
      serial = serial_next - 1;
      expect_record(record, 1, 1, vpn, int'(CAUSE_PERMISSION), 1'b1);
      void'(map_page(1, vpn, 1'b1, 1'b0));
      invalidate(1, 1, vpn);
      abort_fault(record);
      drain(4000);
      if (!errored(serial)) begin
        fail($sformatf("cycle %0d: M2 offset %0d: read held in an aborted stale entry was not failed", cycle, offset));
      end
    end

    // M3: a hit of a faulted stream to a filled page, resumed and aborted
    region = 36'h0_0a70_0000;
    warm_region(2, region);
    for (int variant = 0; variant < 2; variant++) begin
      int serial_faulted;
      vpn   = near(region, 2 * variant + 1);
      other = near(region, 2 * variant + 2);
      void'(map_page(2, other, 1'b1, 1'b1));
      send(2, 2, other, 1'b0, 1);
      drain(4000);
      fab_queue[2].push_back(request(2, vpn, 1'b0));
      serial_faulted = serial_next - 1;
      wait_irq(4000);
      fab_queue[2].push_back(request(2, other, 1'b0));
      serial = serial_next - 1;
      wait_cycles(40);
      csr_read(REG_SLICE_STATUS + 16'd8, status);
      if (!status[2]) fail($sformatf("cycle %0d: M3: SLICE_STATUS of slice 2 %h does not show stream 2 faulted", cycle, status));
      read_fault(record);
      csr_write(REG_FAULT_POP, 32'd1);
      if (variant == 0) repair_and_resume(record);
      else abort_fault(record);
      drain(4000);
      if (eco && egress_cycle.exists(serial) &&
          (egress_cycle.exists(serial_faulted) ? egress_cycle[serial] < egress_cycle[serial_faulted] : 1'b0)) begin
        fail($sformatf("cycle %0d: M3: a hit of faulted stream 2 left before the faulted request", cycle));
      end
    end
    // Slice 0 cases for the entry-indexed and fill-race logic
    write_around_fill();
    entry_sweep();
    held_miss_way();
    permission_sweep();

    read_latency_lo = 4;
    read_latency_hi = 40;
  endtask
