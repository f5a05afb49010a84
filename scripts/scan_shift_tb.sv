// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_bench #(
  parameter int CHAINS = 10,
  parameter int EXTRA  = 96
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 200 MHz shift clock
  initial clk = 1'b0;
  always #2.5 clk = ~clk;

  int    length    [CHAINS];
  bit    inverting [CHAINS];
  bit    listed    [CHAINS];
  bit    pattern   [CHAINS][$];
  int    mismatches[CHAINS];
  int    unknown   [CHAINS];
  string table_path;

  // Chain table: index, flip-flops, inversion parity
  task automatic read_table();
    int handle;
    int chain;
    int flops;
    int parity;
    int fields;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    handle = $fopen(table_path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open %s", table_path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, flops, parity);
      if (fields == -1) break;
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan_shift: unreadable line in %s", table_path);
      end
      length[chain]    = flops;
      inverting[chain] = parity[0];
      listed[chain]    = 1'b1;
    end
    $fclose(handle);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "scan_shift: chain %0d missing from %s", chain, table_path);
      end
    end
  endtask

  // Shift and compare
  // Input bit n is applied before rising edge n, so it reaches the chain's
  // last flip-flop on edge n + length - 1 and scan_out just after it.
  initial begin
    int    cycles;
    int    longest;
    bit    [31:0] lfsr [CHAINS];
    logic  observed;
    bit    expected;
    bit    failed;

    read_table();
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37);
    end
    cycles = longest + EXTRA;

    scan_en = 1'b1;
    scan_in = '0;
    repeat (2) @(negedge clk);

    for (int n = 0; n < cycles; n++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
      @(negedge clk);
      foreach (length[chain]) begin
        if (n >= length[chain] - 1) begin
          observed = scan_out[chain];
          expected = pattern[chain][n - length[chain] + 1] ^ inverting[chain];
          if ($isunknown(observed)) begin
            unknown[chain]++;
          end else if (observed !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 1'b0;
    foreach (length[chain]) begin
      $display("chain %2d  %4d flip-flops  %s  %0d bits compared  %0d wrong  %0d unknown",
               chain, length[chain], inverting[chain] ? "inverting" : "true     ",
               cycles - length[chain] + 1, mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0) failed = 1'b1;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan_shift: a chain does not shift its pattern");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

// ============================================================================
// Slice and top benches
// ============================================================================
// Only the scan ports and the clock are driven. In shift mode every scan
// flip-flop takes SI, so the open functional inputs do not reach the chains.
module scan_shift_slice;
  logic       clk;
  logic       scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_shift_bench #(.CHAINS(10)) bench (.*);

  iotlb_slice dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule

module scan_shift_top;
  logic        clk;
  logic        scan_en;
  logic [63:0] scan_in;
  logic [63:0] scan_out;

  scan_shift_bench #(.CHAINS(64)) bench (.*);

  iotlb_top dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ctl_rst_n  (1'b0),
    .ctl_clk_en (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
endmodule
