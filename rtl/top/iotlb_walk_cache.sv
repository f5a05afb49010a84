// ============================================================================
// iotlb_walk_cache.sv : two-way cache of level 2 frames
// ============================================================================

module iotlb_walk_cache
  import iotlb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lookup_valid,
  input  logic [3:0]          lookup_slot,
  input  logic [STREAM_W-1:0] lookup_stream,
  input  logic [VPN_W-1:9]    lookup_key,
  output logic                lookup_ready,

  output logic                result_valid,
  output logic [3:0]          result_slot,
  output logic [STREAM_W-1:0] compare_stream,
  output logic [8:0]          result_top_index,
  output logic                result_hit,
  output logic [PPN_W-1:0]    result_frame,
  output logic [1:0]          result_ways_valid,

  input  logic                fill_valid,
  input  logic [STREAM_W-1:0] fill_stream,
  input  logic [VPN_W-1:9]    fill_key,
  input  logic [PPN_W-1:0]    fill_frame,
  input  logic [1:0]          fill_ways_valid,

  // Macro write of this cycle
  output logic [1:0]          write_ways,
  output logic [7:0]          write_set,
  output logic                write_fill,

  input  logic                clear,
  output logic                sweeping
);

  // Line: [0] valid, [4:1] stream, [23:5] VA[47:29], [51:24] frame
  localparam int TAG_W = 19;

  logic [7:0]          sweep_set;

  logic [1:0]          macro_enable;
  logic                macro_write;
  logic [7:0]          macro_address;
  logic [63:0]         macro_write_data;
  logic [1:0][63:0]    macro_read_data;

  logic                fill_write;
  logic [7:0]          fill_set;
  logic                fill_way;
  logic [1:0]          fill_ways_now;
  logic                victim_toggle;

  logic                stage1_valid;
  logic [3:0]          stage1_slot;
  logic                stage1_forced_miss;
  logic [STREAM_W-1:0] stage1_stream;
  logic [TAG_W-1:0]    stage1_tag;
  logic                stage2_valid;
  logic [3:0]          stage2_slot;
  logic                stage2_forced_miss;
  logic [STREAM_W-1:0] stage2_stream;
  logic [TAG_W-1:0]    stage2_tag;
  logic [8:0]          stage1_top_index;
  logic [8:0]          stage2_top_index;
  logic [7:0]          stage1_set;
  logic [7:0]          stage2_set;
  logic [1:0]          stage2_ways;

  logic [1:0]          way_valid;
  logic [1:0]          way_hit;

  // ==========================================================================
  // Sweep after reset and on clear
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (clear) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro port: sweep, then fill, then lookup
  // ==========================================================================
  assign fill_set     = fill_key[16:9] ^ {fill_stream, 4'b0000};
  assign fill_write   = fill_valid & !sweeping & !clear;
  assign lookup_ready = !fill_write;

  // ==========================================================================
  // Set view for the fill
  // ==========================================================================
  // A walk carries its set's valid ways from its lookup, with every later
  // write to the set applied, so that the fill chooses its way from the set
  // as it is when it writes. The write in the macro registers lands at the
  // end of this cycle.
  assign write_ways = macro_write ? macro_enable : 2'b00;
  assign write_set  = macro_address;
  assign write_fill = macro_write_data[0];

  function automatic logic [1:0] ways_after(input logic [1:0] ways, input logic [7:0] set);
    if (set != write_set) begin
      ways_after = ways;
    end else if (write_fill) begin
      ways_after = ways | write_ways;
    end else begin
      ways_after = ways & ~write_ways;
    end
  endfunction

  assign fill_ways_now = ways_after(fill_ways_valid, fill_set);

  always_comb begin
    if (!fill_ways_now[0]) begin
      fill_way = 1'b0;
    end else if (!fill_ways_now[1]) begin
      fill_way = 1'b1;
    end else begin
      fill_way = victim_toggle;
    end
  end

  // A lookup during a sweep does not use the macros and reports a miss.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable  <= '0;
      macro_write   <= 1'b0;
      victim_toggle <= 1'b0;
    end else if (sweeping) begin
      macro_enable <= 2'b11;
      macro_write  <= 1'b1;
    end else if (fill_write) begin
      macro_enable  <= fill_way ? 2'b10 : 2'b01;
      macro_write   <= 1'b1;
      victim_toggle <= !victim_toggle;
    end else if (lookup_valid && !clear) begin
      macro_enable <= 2'b11;
      macro_write  <= 1'b0;
    end else begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
    end
  end

  // Address and data have no reset and do not see it, because the core
  // reset falls at any time in a cycle and the enables are off meanwhile.
  always_ff @(posedge clk) begin
    if (sweeping) begin
      macro_address    <= sweep_set;
      macro_write_data <= '0;
    end else if (fill_write) begin
      macro_address    <= fill_set;
      macro_write_data <= {12'd0, fill_frame, fill_key[35:17], fill_stream, 1'b1};
    end else if (lookup_valid && !clear) begin
      macro_address <= lookup_key[16:9] ^ {lookup_stream, 4'b0000};
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    iotlb_sram_256x64 u_way (
      .clk        (clk),
      .enable     (macro_enable[w]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[w])
    );
  end

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid & lookup_ready;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot        <= lookup_slot;
    stage1_forced_miss <= sweeping | clear;
    stage1_stream      <= lookup_stream;
    stage1_tag         <= lookup_key[35:17];
    stage1_top_index   <= lookup_key[35:27];
    stage1_set         <= lookup_key[16:9] ^ {lookup_stream, 4'b0000};
    stage2_set         <= stage1_set;
    stage2_top_index   <= stage1_top_index;
    stage2_slot        <= stage1_slot;
    stage2_forced_miss <= stage1_forced_miss;
    stage2_stream      <= stage1_stream;
    stage2_tag         <= stage1_tag;
  end

  // Read data is valid only in the cycle after the read, which is stage 2.
  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_valid[w] = !stage2_forced_miss & macro_read_data[w][0];
    assign way_hit[w]   = way_valid[w] & (macro_read_data[w][4:1] == stage2_stream) & (macro_read_data[w][23:5] == stage2_tag);
  end

  // A lookup held off by a sweep reads no macro and starts from an empty set.
  // The write of its compare cycle is applied as for any other lookup, since a
  // lookup in the sweep's last cycle meets the first fill after it there.
  assign stage2_ways = ways_after(way_valid, stage2_set);

  // The stream in the compare stage, for the stream registers' lookup beside it
  assign compare_stream = stage2_stream;

  // The compare is registered once more, because the macro output leaves too
  // little of the cycle for the slot updates behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot       <= stage2_slot;
    result_top_index  <= stage2_top_index;
    result_hit        <= (way_hit != '0);
    result_frame      <= way_hit[0] ? macro_read_data[0][51:24] : macro_read_data[1][51:24];
    result_ways_valid <= stage2_ways;
  end

endmodule
