// ============================================================================
// iotlb_ref_pkg.sv : reference model of translation, ordering and faults
// ============================================================================

`timescale 1ns/1ps

package iotlb_ref_pkg;

  import iotlb_pkg::*;

  // ==========================================================================
  // Flit fields
  // ==========================================================================
  typedef logic [FLIT_W-1:0] flit_t;

  function automatic logic [47:0] flit_addr(flit_t f);
    return f[F_ADDR_HI:F_ADDR_LO];
  endfunction

  function automatic int flit_stream(flit_t f);
    return int'(f[F_STREAM_HI:F_STREAM_LO]);
  endfunction

  function automatic bit flit_write(flit_t f);
    return f[F_WRITE];
  endfunction

  function automatic int flit_port(flit_t f);
    return int'(f[F_PORT_HI:F_PORT_LO]);
  endfunction

  // The bench keeps a serial number in the first data word of every flit it
  // makes, so that a flit can be found again wherever it leaves.
  function automatic int flit_serial(flit_t f);
    return int'(f[F_DATA_LO+31:F_DATA_LO]);
  endfunction

  function automatic logic [35:0] flit_vpn(flit_t f);
    return f[47:12];
  endfunction

  // ==========================================================================
  // Link hash
  // ==========================================================================
  function automatic int link_of(logic [39:0] pa);
    logic [1:0] h;
    h = 2'b00;
    for (int g = 8; g < 40; g += 2) begin
      h ^= pa[g+:2];
    end
    return int'(h);
  endfunction

  // Offset bits 11:8 of a page frame's block that hashes to the given link
  function automatic logic [11:0] offset_for_link(logic [27:0] ppn, int link, logic [11:0] seed);
    logic [11:0] offset;
    logic [39:0] pa;
    offset = seed;
    offset[9:8] = 2'b00;
    pa = {ppn, offset};
    offset[9:8] = 2'(link) ^ 2'(link_of(pa));
    return offset;
  endfunction

  // ==========================================================================
  // One translation of a page and its lifetime
  // ==========================================================================
  // Cycle stamps: installed is when the leaf was written, replaced when
  // software overwrote it, invalidated_from when the invalidation covering
  // it was written and removed when its completion was read back.
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  class translation;
    bit          present;
    logic [27:0] ppn;
    bit          read;
    bit          write;
    longint      installed;
    longint      replaced;
    longint      invalidated_from;
    longint      removed;
    bit          late;

    function new(bit present, logic [27:0] ppn, bit read, bit write, longint now);
      this.present          = present;
      this.ppn              = ppn;
      this.read             = read;
      this.write            = write;
      this.installed        = now;
      this.replaced         = NEVER;
      this.invalidated_from = NEVER;
      this.removed          = NEVER;
      this.late             = 1'b0;
    endfunction
  endclass

  class page_history;
    translation list[$];
  endclass

  // ==========================================================================
  // Request record
  // ==========================================================================
  class request;
    int          serial;
    int          port;
    flit_t       flit;
    longint      accepted;
    int          stream;
    logic [35:0] vpn;
    bit          write;
    int          order;
    int          aborts_seen;
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class iotlb_ref;

    // Page table memory, one 64-bit entry a word address (PA bits 39:3)
    logic [63:0]  memory[longint];
    logic [27:0]  next_frame;

    // Stream registers as software last wrote them
    bit           stream_enable[STREAMS];
    bit           stream_was_disabled[STREAMS];
    bit           mapping_late;
    logic [39:0]  stream_base[STREAMS];

    page_history  history[longint];

    // Scoreboard
    request       pending[int];
    int           order_next[longint];
    int           order_last[longint];
    int           aborts[longint];
    int           aborts_open[longint];
    flit_t        responses[int];
    int           response_port[int];

    // Applied LINK_DISABLE value (ECO revision of the top), which a core
    // reset alone keeps there. Requests made before serial link_change_serial
    // may also take the value before the last change.
    logic [3:0]   link_disable;
    logic [3:0]   link_disable_before;
    int           link_change_serial;
    bit           link_disable_kept;

    // Requests that must leave after others, by serial (ECO revision of
    // the slice)
    int           behind[int][$];

    longint       accepted_count[PORTS];
    longint       egress_count[PORTS];
    longint       error_count[PORTS];
    longint       response_count[PORTS];
    int           failures;

    function new();
      next_frame   = 28'h0010_000;
      failures     = 0;
      mapping_late = 1'b0;
      link_disable = 4'd0;
      link_disable_before = 4'd0;
      link_change_serial  = 0;
      link_disable_kept   = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_enable[s]       = 1'b0;
        stream_was_disabled[s] = 1'b0;
        stream_base[s]         = '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        accepted_count[p] = 0;
        egress_count[p]   = 0;
        error_count[p]    = 0;
        response_count[p] = 0;
      end
    endfunction

    function void fail(string text);
      failures++;
      $display("BENCH FAIL %s", text);
    endfunction

    static function longint page_key(int stream, logic [35:0] vpn);
      return {24'd0, 4'(stream), vpn};
    endfunction

    static function longint order_key(int port, int stream, logic [35:0] vpn);
      return {22'd0, 2'(port), 4'(stream), vpn};
    endfunction

    // ------------------------------------------------------------------------
    // Page tables
    // ------------------------------------------------------------------------
    function logic [63:0] read_word(logic [39:0] pa);
      longint index;
      index = longint'(pa[39:3]);
      if (memory.exists(index)) return memory[index];
      return 64'd0;
    endfunction

    function void write_word(logic [39:0] pa, logic [63:0] value);
      memory[longint'(pa[39:3])] = value;
    endfunction

    function logic [27:0] new_frame();
      next_frame++;
      return next_frame;
    endfunction

    function void set_stream(int stream, bit enable);
      if (stream_base[stream] == 40'd0) begin
        stream_base[stream] = {new_frame(), 12'd0};
      end
      if (!enable) stream_was_disabled[stream] = 1'b1;
      stream_enable[stream] = enable;
    endfunction

    // Address of the leaf entry, making the upper levels on the way
    function logic [39:0] leaf_address(int stream, logic [35:0] vpn);
      logic [39:0] table_base;
      logic [39:0] entry;
      logic [63:0] word;
      table_base = stream_base[stream];
      for (int level = 4; level >= 2; level--) begin
        entry = table_base + 40'(vpn[(level-1)*9+:9]) * 8;
        word  = read_word(entry);
        if (!word[PTE_PRESENT]) begin
          word = '0;
          word[PTE_FRAME_HI:PTE_FRAME_LO] = new_frame();
          word[PTE_PRESENT] = 1'b1;
          write_word(entry, word);
        end
        table_base = {word[PTE_FRAME_HI:PTE_FRAME_LO], 12'd0};
      end
      return table_base + 40'(vpn[8:0]) * 8;
    endfunction

    // Address of the entry read at one level of a mapped page's walk
    function logic [39:0] entry_address(int stream, logic [35:0] vpn, int level);
      logic [39:0] table_base;
      logic [63:0] word;
      table_base = stream_base[stream];
      for (int upper = 4; upper > level; upper--) begin
        word = read_word(table_base + 40'(vpn[(upper-1)*9+:9]) * 8);
        table_base = {word[PTE_FRAME_HI:PTE_FRAME_LO], 12'd0};
      end
      return table_base + 40'(vpn[(level-1)*9+:9]) * 8;
    endfunction

    function page_history history_of(int stream, logic [35:0] vpn);
      longint key;
      key = page_key(stream, vpn);
      if (!history.exists(key)) begin
        history[key] = new();
      end
      return history[key];
    endfunction

    // Write a leaf; the previous translation stays usable until invalidated
    function void map(int stream, logic [35:0] vpn, bit present, logic [27:0] ppn,
                      bit read, bit write, longint now);
      logic [63:0] word;
      page_history h;
      translation  t;
      word = '0;
      word[PTE_PRESENT] = present;
      word[PTE_READ]    = read;
      word[PTE_WRITE]   = write;
      word[PTE_FRAME_HI:PTE_FRAME_LO] = ppn;
      write_word(leaf_address(stream, vpn), word);
      h = history_of(stream, vpn);
      foreach (h.list[i]) begin
        if (h.list[i].replaced == NEVER) h.list[i].replaced = now;
      end
      t = new(present, ppn, read, write, now);
      t.late = mapping_late;
      h.list.push_back(t);
    endfunction

    // Point a stream at a new table that maps each of its known pages to a
    // new frame with the page's last permissions
    function void switch_table(int stream, longint now);
      logic [35:0] pages[$];
      bit          reads[$];
      bit          writes[$];
      foreach (history[key]) begin
        if (int'(key[39:36]) == stream && history[key].list.size() > 0) begin
          pages.push_back(key[35:0]);
          reads.push_back(history[key].list[$].read);
          writes.push_back(history[key].list[$].write);
        end
      end
      stream_base[stream] = {new_frame(), 12'd0};
      foreach (pages[i]) map(stream, pages[i], 1'b1, new_frame(), reads[i], writes[i], now);
    endfunction

    // Point the level 2 entry of a page's 2 MB region at a new table, and map
    // the region's known pages there to new frames with their last
    // permissions
    function void move_region(int stream, logic [35:0] vpn, longint now);
      logic [39:0] table_base;
      logic [39:0] entry;
      logic [63:0] word;
      logic [35:0] pages[$];
      bit          reads[$];
      bit          writes[$];
      table_base = stream_base[stream];
      for (int level = 4; level >= 3; level--) begin
        word = read_word(table_base + 40'(vpn[(level-1)*9+:9]) * 8);
        table_base = {word[PTE_FRAME_HI:PTE_FRAME_LO], 12'd0};
      end
      entry = table_base + 40'(vpn[17:9]) * 8;
      word  = '0;
      word[PTE_FRAME_HI:PTE_FRAME_LO] = new_frame();
      word[PTE_PRESENT] = 1'b1;
      write_word(entry, word);
      foreach (history[key]) begin
        if (int'(key[39:36]) == stream && key[35:9] == vpn[35:9] && history[key].list.size() > 0) begin
          pages.push_back(key[35:0]);
          reads.push_back(history[key].list[$].read);
          writes.push_back(history[key].list[$].write);
        end
      end
      foreach (pages[i]) map(stream, pages[i], 1'b1, new_frame(), reads[i], writes[i], now);
    endfunction

    // Walk as the hardware does; 0 not present, 1 done
    function bit walk(int stream, logic [35:0] vpn, output logic [27:0] ppn,
                      output bit read, output bit write);
      logic [39:0] table_base;
      logic [63:0] word;
      ppn   = '0;
      read  = 1'b0;
      write = 1'b0;
      table_base = stream_base[stream];
      for (int level = 4; level >= 1; level--) begin
        word = read_word(table_base + 40'(vpn[(level-1)*9+:9]) * 8);
        if (!word[PTE_PRESENT]) return 1'b0;
        table_base = {word[PTE_FRAME_HI:PTE_FRAME_LO], 12'd0};
      end
      ppn   = word[PTE_FRAME_HI:PTE_FRAME_LO];
      read  = word[PTE_READ];
      write = word[PTE_WRITE];
      return 1'b1;
    endfunction

    // Cause that a fault of this page and access should carry now; -1 none
    function int expected_cause(int stream, logic [35:0] vpn, bit write);
      logic [27:0] ppn;
      bit          read_ok;
      bit          write_ok;
      if (!stream_enable[stream]) return int'(CAUSE_DISABLED);
      if (!walk(stream, vpn, ppn, read_ok, write_ok)) return int'(CAUSE_NOT_PRESENT);
      if (write ? !write_ok : !read_ok) return int'(CAUSE_PERMISSION);
      return -1;
    endfunction

    // A fault record read after software has already repaired the page for
    // another slice carries the cause of the tables as that slice's walk saw
    // them.
    function bit cause_possible(int stream, logic [35:0] vpn, bit write, int cause);
      page_history h;
      if (expected_cause(stream, vpn, write) == cause) return 1'b1;
      if (cause == int'(CAUSE_DISABLED)) return stream_was_disabled[stream];
      if (!history.exists(page_key(stream, vpn))) return 1'b0;
      h = history[page_key(stream, vpn)];
      foreach (h.list[i]) begin
        if (cause == int'(CAUSE_NOT_PRESENT) && (h.list[i].late || !h.list[i].present)) return 1'b1;
        if (cause == int'(CAUSE_PERMISSION) && h.list[i].present &&
            (write ? !h.list[i].write : !h.list[i].read)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Invalidation
    // ------------------------------------------------------------------------
    // kind: 1 page, 2 stream, 3 all
    function bit covers(int kind, int stream, logic [35:0] vpn, longint key);
      if (kind == 3) return 1'b1;
      if (int'(key[39:36]) != stream) return 1'b0;
      if (kind == 2) return 1'b1;
      return key[35:0] == vpn;
    endfunction

    function void invalidation_started(int kind, int stream, logic [35:0] vpn, longint now);
      translation t;
      foreach (history[key]) begin
        if (covers(kind, stream, vpn, key)) begin
          foreach (history[key].list[i]) begin
            t = history[key].list[i];
            if (t.replaced != NEVER && t.invalidated_from == NEVER) t.invalidated_from = now;
          end
        end
      end
    endfunction

    function void invalidation_done(int kind, int stream, logic [35:0] vpn, longint now);
      translation t;
      foreach (history[key]) begin
        if (covers(kind, stream, vpn, key)) begin
          foreach (history[key].list[i]) begin
            t = history[key].list[i];
            if (t.invalidated_from != NEVER && t.removed == NEVER) t.removed = now;
          end
        end
      end
    endfunction

    // A request accepted on cycle 'accepted' and leaving on cycle 'now' may
    // use a translation that was in the tables at some time between, and
    // that no completed invalidation had removed when it was accepted. One
    // accepted before the invalidation was written must not leave with the
    // removed translation after the completion was read.
    function string translation_fault(request r, logic [27:0] ppn, longint now);
      page_history h;
      translation  t;
      string       seen;
      seen = "";
      if (!history.exists(page_key(r.stream, r.vpn))) return "page never mapped";
      h = history[page_key(r.stream, r.vpn)];
      foreach (h.list[i]) begin
        t = h.list[i];
        if (!t.present || t.ppn != ppn) continue;
        if (t.installed > now) continue;
        if (t.replaced != NEVER && t.replaced < r.accepted && t.removed <= r.accepted) begin
          seen = "translation removed by an invalidation before the request";
          continue;
        end
        if (t.removed != NEVER && r.accepted < t.invalidated_from && now > t.removed) begin
          seen = "old translation left after the invalidation completed";
          continue;
        end
        if (r.write ? !t.write : !t.read) begin
          seen = "translation without the permission";
          continue;
        end
        return "";
      end
      if (seen == "") seen = "frame matches no translation of the page";
      return seen;
    endfunction

    // 'later' may leave its link or return as an error only after 'earlier'
    // has done either
    function void hold_behind(int later, int earlier);
      behind[later].push_back(earlier);
    endfunction

    function void check_behind(int serial, string where, longint now);
      int earlier[$];
      if (!behind.exists(serial)) return;
      earlier = behind[serial];
      behind.delete(serial);
      foreach (earlier[i]) begin
        if (pending.exists(earlier[i])) begin
          fail($sformatf("%s cycle %0d: serial %0d left before serial %0d, which it must wait for",
                         where, now, serial, earlier[i]));
        end
      end
    endfunction

    // A disabled link's share goes to its pair (0 with 1, 2 with 3)
    function int link_for(logic [39:0] pa, logic [3:0] setting);
      int link;
      link = link_of(pa);
      if (setting[link]) link = link ^ 1;
      return link;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    function void accept(int port, flit_t flit, longint now);
      request r;
      longint key;
      r = new();
      r.serial   = flit_serial(flit);
      r.port     = port;
      r.flit     = flit;
      r.accepted = now;
      r.stream   = flit_stream(flit);
      r.vpn      = flit_vpn(flit);
      r.write    = flit_write(flit);
      key = order_key(port, r.stream, r.vpn);
      if (!order_next.exists(key)) order_next[key] = 0;
      r.order = order_next[key];
      order_next[key]++;
      r.aborts_seen = aborts.exists(key) ? aborts[key] : 0;
      if (pending.exists(r.serial)) fail($sformatf("port %0d serial %0d accepted twice", port, r.serial));
      pending[r.serial] = r;
      accepted_count[port]++;
    endfunction

    // A flit leaving link port 'link'; returns the request's port, or -1
    function int link_egress(int link, flit_t flit, longint now);
      request      r;
      int          serial;
      flit_t       expected;
      logic [39:0] pa;
      string       why;
      longint      key;
      serial = flit_serial(flit);
      if (!pending.exists(serial)) begin
        fail($sformatf("link %0d cycle %0d: flit serial %0d unknown or sent twice", link, now, serial));
        return -1;
      end
      r = pending[serial];
      pending.delete(serial);
      check_behind(serial, $sformatf("link %0d", link), now);
      pa = flit[39:0];
      expected = r.flit;
      expected[47:0] = {8'd0, pa[39:12], r.flit[11:0]};
      expected[F_PORT_HI:F_PORT_LO] = 2'(r.port);
      expected[F_ERROR] = 1'b0;
      if (flit !== expected) begin
        fail($sformatf("link %0d cycle %0d: serial %0d fields changed, got %h expected %h",
                       link, now, serial, flit[63:0], expected[63:0]));
      end
      if (link_for(pa, link_disable) != link &&
          !(serial < link_change_serial && link_for(pa, link_disable_before) == link)) begin
        fail($sformatf("link %0d cycle %0d: serial %0d PA %h belongs on link %0d",
                       link, now, serial, pa, link_for(pa, link_disable)));
      end
      why = translation_fault(r, pa[39:12], now);
      if (why != "") begin
        fail($sformatf("link %0d cycle %0d: serial %0d port %0d stream %0d VPN %h PPN %h: %s",
                       link, now, serial, r.port, r.stream, r.vpn, pa[39:12], why));
      end
      key = order_key(r.port, r.stream, r.vpn);
      if (order_last.exists(key) && order_last[key] >= r.order) begin
        fail($sformatf("link %0d cycle %0d: serial %0d of port %0d stream %0d VPN %h passed an earlier request of its page",
                       link, now, serial, r.port, r.stream, r.vpn));
      end
      order_last[key] = r.order;
      egress_count[r.port]++;
      return r.port;
    endfunction

    // An abort counts for the requests accepted before software saw the
    // command taken; requests that arrive while it is open may join it.
    function void abort_started(int port, int stream, logic [35:0] vpn);
      longint key;
      key = order_key(port, stream, vpn);
      aborts_open[key] = aborts_open.exists(key) ? aborts_open[key] + 1 : 1;
    endfunction

    function void abort_done(int port, int stream, logic [35:0] vpn);
      longint key;
      key = order_key(port, stream, vpn);
      aborts_open[key]--;
      aborts[key] = aborts.exists(key) ? aborts[key] + 1 : 1;
    endfunction

    function void expect_response(int serial, int port, flit_t flit);
      if (responses.exists(serial)) fail($sformatf("response serial %0d made twice", serial));
      responses[serial]     = flit;
      response_port[serial] = port;
    endfunction

    // A flit leaving fabric response port 'port'
    function void fabric_response(int port, flit_t flit, longint now);
      int     serial;
      request r;
      flit_t  expected;
      longint key;
      serial = flit_serial(flit);
      if (flit[F_DATA_LO+31]) begin
        if (!responses.exists(serial)) begin
          fail($sformatf("port %0d cycle %0d: response serial %h unknown or delivered twice", port, now, serial));
          return;
        end
        if (response_port[serial] != port || responses[serial] !== flit) begin
          fail($sformatf("port %0d cycle %0d: response serial %h for port %0d arrived changed or misrouted",
                         port, now, serial, response_port[serial]));
        end
        responses.delete(serial);
        response_count[port]++;
        return;
      end
      if (!pending.exists(serial)) begin
        fail($sformatf("port %0d cycle %0d: error response for serial %0d, which is not outstanding", port, now, serial));
        return;
      end
      r = pending[serial];
      expected = r.flit;
      expected[F_ERROR] = 1'b1;
      key = order_key(r.port, r.stream, r.vpn);
      if (r.port != port || flit !== expected) begin
        fail($sformatf("port %0d cycle %0d: error response for serial %0d differs from its request", port, now, serial));
      end
      if ((!aborts.exists(key) || aborts[key] <= r.aborts_seen) &&
          (!aborts_open.exists(key) || aborts_open[key] == 0)) begin
        fail($sformatf("port %0d cycle %0d: error response for serial %0d, whose page was not aborted", port, now, serial));
      end
      pending.delete(serial);
      check_behind(serial, $sformatf("port %0d error response", port), now);
      error_count[port]++;
    endfunction

    // Everything in flight is dropped by a core reset
    function void core_reset();
      pending.delete();
      responses.delete();
      response_port.delete();
      order_next.delete();
      order_last.delete();
      aborts.delete();
      aborts_open.delete();
      behind.delete();
      for (int p = 0; p < PORTS; p++) begin
        accepted_count[p] = 0;
        egress_count[p]   = 0;
        error_count[p]    = 0;
        response_count[p] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        stream_enable[s] = 1'b0;
      end
      if (!link_disable_kept) link_disable = 4'd0;
      link_change_serial = 0;
    endfunction

    function int outstanding();
      return pending.num() + responses.num();
    endfunction

    function void report_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (pending[serial]) begin
        if (shown < limit) begin
          $display("  request serial %0d port %0d stream %0d VPN %h write %0d accepted on cycle %0d still outstanding",
                   serial, pending[serial].port, pending[serial].stream, pending[serial].vpn,
                   pending[serial].write, pending[serial].accepted);
        end
        shown++;
      end
      foreach (responses[serial]) begin
        if (shown < limit) begin
          $display("  response serial %h for port %0d still outstanding", serial, response_port[serial]);
        end
        shown++;
      end
    endfunction

  endclass

endpackage
