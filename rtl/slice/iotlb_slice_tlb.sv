// ============================================================================
// iotlb_slice_tlb.sv : four-way TLB, lookup stages L1 and L2
// ============================================================================

module iotlb_slice_tlb
  import iotlb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Lookups from the ingress skid
  input  logic                in_valid,
  input  logic [FLIT_W-1:0]   in_flit,
  output logic                in_take,
  output logic                ready,

  // L2 register towards the L3 decision
  input  logic                l3_stall,
  input  logic                l3_take,
  output logic                l2_valid,
  output logic [FLIT_W-1:0]   l2_flit,
  output logic                l2_hit,
  output logic [PPN_W-1:0]    l2_ppn,
  output logic [3:0]          l2_ways,
  output logic                l2_held,
  output logic [1:0]          l2_way,

  // Macro write of this cycle
  output logic [3:0]          port_ways,
  output logic [7:0]          port_set,
  output logic                port_fill,

  // Fill from a walk result
  input  logic                fill_slot,
  input  logic                fill_write,
  input  logic [1:0]          fill_way,
  input  logic [STREAM_W-1:0] fill_stream,
  input  logic [VPN_W-1:0]    fill_vpn,
  input  logic [PPN_W-1:0]    fill_ppn,
  input  logic                fill_read,
  input  logic                fill_write_perm,

  // Invalidation
  input  logic                inv_start,
  input  logic [2:0]          inv_op,
  input  logic [STREAM_W-1:0] inv_stream,
  input  logic [VPN_W-1:0]    inv_vpn,
  output logic                inv_done,
  output logic                idle
);

  // ==========================================================================
  // Entry layout
  // ==========================================================================
  localparam int E_VALID     = 0;
  localparam int E_READ      = 1;
  localparam int E_WRITE     = 2;
  localparam int E_STREAM_LO = 3;
  localparam int E_TAG_LO    = 7;
  localparam int E_PAGE_LO   = 35;
  localparam int TAG_W       = VPN_W - 8;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_READ,
    SWEEP_COMPARE,
    SWEEP_WRITE,
    SWEEP_CLEAR,
    SWEEP_DONE
  } sweep_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                r1_valid;
  logic                r1_fresh;
  logic                r1_force;
  logic [FLIT_W-1:0]   r1_flit;
  logic                r1_move;
  logic                r2_move;
  logic                r2_force;
  logic                r2_hit;
  logic                port_free;
  logic                new_read;
  logic                reread;
  logic                lookup_read;
  logic [7:0]          lookup_set;

  sweep_state_t        sweep_state;
  logic [7:0]          sweep_set;
  logic                sweep_single;
  logic                sweep_by_stream;
  logic                sweep_for_command;
  logic                sweep_active;
  logic                sweep_port;
  logic                clear_turn;
  logic [2:0]          sweep_op;
  logic [VPN_W-1:0]    sweep_vpn;
  logic [STREAM_W-1:0] sweep_stream_key;
  logic                in_sweep_match;
  logic                r1_sweep_match;
  logic [3:0]          sweep_match;
  logic                sweep_read_go;
  logic                sweep_write_go;
  logic                sweep_clear_go;
  logic                sweep_last;

  logic [3:0]          way_enable;
  logic                way_write;
  logic [7:0]          way_address;
  logic [63:0]         way_write_data;
  logic [63:0]         way_data [4];

  logic [STREAM_W-1:0] key_stream;
  logic [TAG_W-1:0]    key_tag;
  logic [3:0]          way_valid;
  logic [3:0]          stream_equal;
  logic [3:0]          tag_equal;
  logic [3:0]          tag_match;
  logic [3:0]          permit;
  logic [3:0]          sweep_hit;
  logic                lookup_hit;
  logic [PPN_W-1:0]    lookup_ppn;
  logic [1:0]          match_way;
  logic [3:0]          r2_ways;
  logic                r2_held;
  logic [1:0]          r2_way;
  logic [3:0]          enter_ways;
  logic                enter_held;
  logic [1:0]          enter_way;

  logic                r1_inv_match;
  logic                r2_inv_match;
  logic                r1_fill_match;
  logic                r2_fill_match;
  logic                r1_fill_permit;
  logic                r2_fill_permit;

  // ==========================================================================
  // Port use: fill, then sweep, then lookups
  // ==========================================================================
  // An invalidation's sweep leaves every other slot to lookups. A clear
  // takes every slot while ready is low, since no lookup is accepted before
  // the clear after reset ends, even with a command landing during it.
  assign sweep_read_go  = ~fill_slot & (sweep_state == SWEEP_READ);
  assign sweep_write_go = ~fill_slot & (sweep_state == SWEEP_WRITE) & (|sweep_match);
  assign sweep_clear_go = ~fill_slot & (sweep_state == SWEEP_CLEAR) & (clear_turn | ~sweep_for_command | ~ready);
  assign sweep_port     = (sweep_state == SWEEP_READ) | ((sweep_state == SWEEP_WRITE) & (|sweep_match)) | ((sweep_state == SWEEP_CLEAR) & (clear_turn | ~sweep_for_command | ~ready));
  assign sweep_active   = sweep_for_command & (sweep_state != SWEEP_IDLE) & (sweep_state != SWEEP_DONE);
  assign port_free      = ~fill_slot & ~sweep_port & ~inv_start & ready;

  // L1 follows the registered stall alone. L3's own take may come later in
  // the cycle; if L3 takes its lookup while the stall holds L1, L2 is left
  // empty for a cycle.
  assign r2_move     = l3_take;
  assign r1_move     = r1_valid & r1_fresh & (~l2_valid | ~l3_stall);
  assign new_read    = in_valid & (~r1_valid | r1_move) & port_free;
  assign reread      = r1_valid & ~r1_move & port_free;
  assign lookup_read = new_read | reread;
  assign in_take     = new_read;
  assign lookup_set  = (r1_valid & ~r1_move) ? r1_flit[19:12] : in_flit[19:12];

  always_comb begin
    way_enable     = 4'b0000;
    way_write      = 1'b0;
    way_address    = lookup_set;
    way_write_data = '0;
    if (fill_slot) begin
      way_enable     = {4{fill_write}} & (4'b0001 << fill_way);
      way_write      = 1'b1;
      way_address    = fill_vpn[7:0];
      way_write_data = {1'b0, fill_ppn, fill_vpn[VPN_W-1:8], fill_stream, fill_write_perm, fill_read, 1'b1};
    end else if (sweep_clear_go) begin
      way_enable  = 4'b1111;
      way_write   = 1'b1;
      way_address = sweep_set;
    end else if (sweep_write_go) begin
      way_enable  = sweep_match;
      way_write   = 1'b1;
      way_address = sweep_set;
    end else if (sweep_read_go) begin
      way_enable  = 4'b1111;
      way_address = sweep_set;
    end else if (lookup_read) begin
      way_enable = 4'b1111;
    end
  end

  // ==========================================================================
  // Way macros
  // ==========================================================================
  for (genvar w = 0; w < 4; w++) begin : g_way
    iotlb_sram_256x64 u_way (
      .clk        (clk),
      .enable     (way_enable[w]),
      .write      (way_write),
      .address    (way_address),
      .write_data (way_write_data),
      .read_data  (way_data[w])
    );
  end

  // ==========================================================================
  // Four-way compare (L2)
  // ==========================================================================
  // The sweep shares the comparators; it runs only while lookups are held off.
  assign key_stream = (sweep_state == SWEEP_COMPARE) ? sweep_stream_key : r1_flit[F_STREAM_HI:F_STREAM_LO];
  assign key_tag    = (sweep_state == SWEEP_COMPARE) ? sweep_vpn[VPN_W-1:8] : r1_flit[F_ADDR_HI:20];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w]    = way_data[w][E_VALID];
      stream_equal[w] = way_data[w][E_STREAM_LO +: STREAM_W] == key_stream;
      tag_equal[w]    = way_data[w][E_TAG_LO +: TAG_W] == key_tag;
      tag_match[w]    = way_valid[w] & stream_equal[w] & tag_equal[w];
      permit[w]       = r1_flit[F_WRITE] ? way_data[w][E_WRITE] : way_data[w][E_READ];
      sweep_hit[w]    = way_valid[w] & stream_equal[w] & (tag_equal[w] | sweep_by_stream);
    end
  end

  always_comb begin
    lookup_hit = |(tag_match & permit);
    lookup_ppn = '0;
    for (int w = 0; w < 4; w++) begin
      lookup_ppn = lookup_ppn | ({PPN_W{tag_match[w]}} & way_data[w][E_PAGE_LO +: PPN_W]);
    end
  end

  assign match_way = {tag_match[3] | tag_match[2], tag_match[3] | tag_match[1]};

  // ==========================================================================
  // Set view for the fill
  // ==========================================================================
  // A miss carries its set's valid ways and the way holding its page, as the
  // lookup read them, and every later write to the set is applied to them,
  // so that the fill chooses its way from the set as it is when it writes.
  assign port_ways = way_write ? way_enable : 4'b0000;
  assign port_set  = way_address;
  assign port_fill = fill_slot;

  always_comb begin
    enter_ways = way_valid;
    enter_held = |tag_match;
    enter_way  = match_way;
    if (port_set == r1_flit[19:12]) begin
      enter_ways = port_fill ? (enter_ways | port_ways) : (enter_ways & ~port_ways);
      if (r1_fill_match) begin
        enter_held = 1'b1;
        enter_way  = fill_way;
      end else if (port_ways[enter_way]) begin
        enter_held = 1'b0;
      end
    end
  end

  always_comb begin
    l2_ways = r2_ways;
    l2_held = r2_held;
    l2_way  = r2_way;
    if (port_set == l2_flit[19:12]) begin
      l2_ways = port_fill ? (l2_ways | port_ways) : (l2_ways & ~port_ways);
      if (r2_fill_match) begin
        l2_held = 1'b1;
        l2_way  = fill_way;
      end else if (port_ways[l2_way]) begin
        l2_held = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Invalidation scope
  // ==========================================================================
  function automatic logic covers(input logic [2:0] op, input logic [STREAM_W-1:0] scope_stream, input logic [VPN_W-1:0] scope_vpn,
                                  input logic [STREAM_W-1:0] stream, input logic [VPN_W-1:0] vpn);
    case (op)
      CMD_INV_PAGE:   covers = (stream == scope_stream) & (vpn == scope_vpn);
      CMD_INV_STREAM: covers = stream == scope_stream;
      default:        covers = 1'b1;
    endcase
  endfunction

  // A lookup in the scope of a running invalidation misses from the command's
  // arrival until the sweep's last TLB write, whichever set it reads.
  assign in_sweep_match = sweep_active & covers(sweep_op, sweep_stream_key, sweep_vpn, in_flit[F_STREAM_HI:F_STREAM_LO], in_flit[F_ADDR_HI:12]);
  assign r1_sweep_match = sweep_active & covers(sweep_op, sweep_stream_key, sweep_vpn, r1_flit[F_STREAM_HI:F_STREAM_LO], r1_flit[F_ADDR_HI:12]);

  // ==========================================================================
  // Fill and invalidation matches on lookups in flight
  // ==========================================================================
  assign r1_inv_match   = inv_start & covers(inv_op, inv_stream, inv_vpn, r1_flit[F_STREAM_HI:F_STREAM_LO], r1_flit[F_ADDR_HI:12]);
  assign r2_inv_match   = inv_start & covers(inv_op, inv_stream, inv_vpn, l2_flit[F_STREAM_HI:F_STREAM_LO], l2_flit[F_ADDR_HI:12]);
  assign r1_fill_match  = fill_write & (r1_flit[F_STREAM_HI:F_STREAM_LO] == fill_stream) & (r1_flit[F_ADDR_HI:12] == fill_vpn);
  assign r2_fill_match  = fill_write & (l2_flit[F_STREAM_HI:F_STREAM_LO] == fill_stream) & (l2_flit[F_ADDR_HI:12] == fill_vpn);
  assign r1_fill_permit = r1_flit[F_WRITE] ? fill_write_perm : fill_read;
  assign r2_fill_permit = l2_flit[F_WRITE] ? fill_write_perm : fill_read;

  // ==========================================================================
  // L1 register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_fresh <= 1'b0;
      r1_force <= 1'b0;
    end else begin
      if (new_read) begin
        r1_valid <= 1'b1;
        r1_force <= in_sweep_match;
      end else if (r1_move) begin
        r1_valid <= 1'b0;
      end else if (r1_inv_match | (reread & r1_sweep_match)) begin
        r1_force <= 1'b1;
      end
      r1_fresh <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (new_read) begin
      r1_flit <= in_flit;
    end
  end

  // ==========================================================================
  // L2 register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
      r2_force <= 1'b0;
    end else begin
      if (r1_move) begin
        l2_valid <= 1'b1;
        r2_force <= r1_force | r1_inv_match;
      end else if (r2_move) begin
        l2_valid <= 1'b0;
      end else if (r2_inv_match) begin
        r2_force <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_move) begin
      l2_flit <= r1_flit;
      if (r1_fill_match) begin
        r2_hit <= r1_fill_permit;
        l2_ppn <= fill_ppn;
      end else begin
        r2_hit <= lookup_hit;
        l2_ppn <= lookup_ppn;
      end
    end else if (~r2_move & r2_fill_match) begin
      r2_hit <= r2_fill_permit;
      l2_ppn <= fill_ppn;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_move) begin
      r2_ways <= enter_ways;
      r2_held <= enter_held;
      r2_way  <= enter_way;
    end else begin
      r2_ways <= l2_ways;
      r2_held <= l2_held;
      r2_way  <= l2_way;
    end
  end

  assign l2_hit = r2_hit & ~r2_force;

  // ==========================================================================
  // Clear after reset and invalidation sweeps
  // ==========================================================================
  assign sweep_last = sweep_single | (sweep_set == 8'hFF);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_state       <= SWEEP_CLEAR;
      sweep_set         <= 8'd0;
      sweep_single      <= 1'b0;
      sweep_by_stream   <= 1'b0;
      sweep_for_command <= 1'b0;
      sweep_match       <= 4'b0000;
      clear_turn        <= 1'b0;
      ready             <= 1'b0;
      inv_done          <= 1'b0;
    end else begin
      inv_done   <= 1'b0;
      clear_turn <= ~clear_turn;
      // A command that lands during the clear after reset is covered by it
      if (inv_start & (sweep_state != SWEEP_IDLE)) begin
        sweep_for_command <= 1'b1;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (inv_start) begin
            sweep_for_command <= 1'b1;
            sweep_by_stream   <= inv_op == CMD_INV_STREAM;
            sweep_single      <= inv_op == CMD_INV_PAGE;
            if (inv_op == CMD_INV_PAGE) begin
              sweep_set   <= inv_vpn[7:0];
              sweep_state <= SWEEP_READ;
            end else if (inv_op == CMD_INV_STREAM) begin
              sweep_set   <= 8'd0;
              sweep_state <= SWEEP_READ;
            end else begin
              sweep_set   <= 8'd0;
              sweep_state <= SWEEP_CLEAR;
            end
          end
        end
        SWEEP_READ: begin
          if (sweep_read_go) begin
            sweep_state <= SWEEP_COMPARE;
          end
        end
        SWEEP_COMPARE: begin
          sweep_match <= sweep_hit;
          sweep_state <= SWEEP_WRITE;
        end
        SWEEP_WRITE: begin
          if (~(|sweep_match) | sweep_write_go) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_last) begin
              sweep_state <= SWEEP_DONE;
            end else begin
              sweep_state <= SWEEP_READ;
            end
          end
        end
        SWEEP_CLEAR: begin
          if (sweep_clear_go) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_set == 8'hFF) begin
              sweep_state <= SWEEP_DONE;
            end
          end
        end
        default: begin
          ready             <= 1'b1;
          inv_done          <= sweep_for_command | inv_start;
          sweep_for_command <= 1'b0;
          sweep_state       <= SWEEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inv_start) begin
      sweep_op         <= inv_op;
      sweep_stream_key <= inv_stream;
      sweep_vpn        <= inv_vpn;
    end
  end

  assign idle = ~r1_valid & ~l2_valid & (sweep_state == SWEEP_IDLE) & ready;

endmodule
