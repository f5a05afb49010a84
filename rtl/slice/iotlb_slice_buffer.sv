// ============================================================================
// iotlb_slice_buffer.sv : held-flit buffer, free list and slot links
// ============================================================================

module iotlb_slice_buffer
  import iotlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Slot for the next L3 decision
  input  logic                  gave_way,
  input  logic                  gave_way_macro,
  output logic [6:0]            alloc_slot,
  input  logic                  alloc,
  output logic                  slots_low,

  // L4 write of a held flit
  input  logic                  write_valid,
  input  logic [6:0]            write_slot,
  input  logic [FLIT_W-1:0]     write_data,
  input  logic                  write_link,
  input  logic [6:0]            write_prev,
  input  logic                  write_translated,
  input  logic                  write_is_write,

  // Sequencer read and release
  input  logic                  read_valid,
  input  logic [6:0]            read_slot,
  output logic [FLIT_W-1:0]     read_data,
  input  logic                  release_valid,
  input  logic [6:0]            release_slot,

  // Per-slot state
  output logic [127:0][6:0]     slot_next,
  output logic [127:0]          slot_translated,
  output logic [127:0]          slot_write,
  output logic                  empty
);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic [127:0]       free;
  logic [1:0][6:0]    free_count;
  logic [1:0][5:0]    first_free;
  logic [1:0][7:0]    group_any;
  logic [1:0][7:0][2:0] group_first;
  logic [1:0][2:0]    first_group;
  logic               chosen;
  logic               avoid;
  logic [1:0]         macro_enable;
  logic [1:0]         macro_write;
  logic [1:0][5:0]    macro_address;
  logic [FLIT_W-1:0]  macro_data [2];
  logic               read_macro;
  logic [7:0]         free_total;

  // ==========================================================================
  // Free slots
  // ==========================================================================
  // Lowest free slot of each macro, found by groups of eight
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest = 3'(b);
      end
    end
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int g = 0; g < 8; g++) begin
        group_any[m][g]   = |free[m*64+g*8 +: 8];
        group_first[m][g] = lowest(free[m*64+g*8 +: 8]);
      end
      first_group[m] = lowest(group_any[m]);
      first_free[m]  = {first_group[m], group_first[m][first_group[m]]};
    end
  end

  // The write lands a cycle after the choice, so the sequencer's read then is
  // not known. The macro it read last is avoided; after the sequencer has
  // given way to a write, the macro it waits for is avoided instead, which
  // bounds its wait to two cycles while the other macro has room.
  always_comb begin
    if (gave_way) begin
      avoid = gave_way_macro;
    end else begin
      avoid = read_macro;
    end
    if (free_count[~avoid] == 7'd0) begin
      chosen = avoid;
    end else begin
      chosen = ~avoid;
    end
  end

  assign alloc_slot = {chosen, first_free[chosen]};
  assign free_total = {1'b0, free_count[0]} + {1'b0, free_count[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      free       <= '1;
      free_count <= {7'd64, 7'd64};
      slots_low  <= 1'b0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (alloc & (alloc_slot == 7'(s))) begin
          free[s] <= 1'b0;
        end else if (release_valid & (release_slot == 7'(s))) begin
          free[s] <= 1'b1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        free_count[m] <= free_count[m] - 7'(alloc & (alloc_slot[6] == 1'(m))) + 7'(release_valid & (release_slot[6] == 1'(m)));
      end
      slots_low <= free_total <= 8'd1;
    end
  end

  assign empty = &free;

  // ==========================================================================
  // Slot links and flags
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (write_valid & write_link) begin
      slot_next[write_prev] <= write_slot;
    end
    if (write_valid) begin
      slot_translated[write_slot] <= write_translated;
      slot_write[write_slot]      <= write_is_write;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // The sequencer never reads the macro written on the same edge.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m]   = write_valid & (write_slot[6] == 1'(m));
      macro_enable[m]  = macro_write[m] | (read_valid & (read_slot[6] == 1'(m)));
      macro_address[m] = macro_write[m] ? write_slot[5:0] : read_slot[5:0];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    iotlb_sram_64x256 u_macro (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (write_data),
      .read_data  (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_macro <= 1'b0;
    end else if (read_valid) begin
      read_macro <= read_slot[6];
    end
  end

  assign read_data = read_macro ? macro_data[1] : macro_data[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start once reset has acted, so that a random power-up state is
  // not judged. The flag feeds only the assertions.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_access: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    ~(read_valid & write_valid & (read_slot[6] == write_slot[6])));

  a_alloc_free: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    alloc |-> free[alloc_slot]);

  a_release_held: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    release_valid |-> ~free[release_slot]);

  a_write_held: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    write_valid |-> ~free[write_slot]);

endmodule
