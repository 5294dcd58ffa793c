// Scan shift bench for the gate-level netlist of lichen_fsb

`timescale 1ns / 1ps

// The clock gate is a latch, and yosys's read_liberty leaves it out of the
// cell models. This follows the kit's own Verilog model of the cell.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 32;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic dram_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, because no flip-flop reads them while
  // scan_en is high.
  lichen_fsb dut (
    .clk        (clk),
    .dram_clk   (dram_clk),
    .rst_n      (1'b1),
    .dram_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int failures = 0;

  // Each chain gets its own marker, so that a chain that comes out on
  // another chain's port cannot pass.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {16'hB5C3, 8'(chain), 8'h3C};
  endfunction

  // Alternating bits fill the chain, then the marker follows.
  function automatic logic pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] word = marker(chain);
    if (cycle >= length[chain] && cycle < length[chain] + MARKER_BITS)
      return word[MARKER_BITS - 1 - (cycle - length[chain])];
    return cycle[0];
  endfunction

  // Shifts chains first..last on one clock while the other clock stands
  // still, so a flip-flop on the wrong clock breaks its chain. The value at
  // scan_out just before edge k must be the one driven before edge k - length.
  task automatic shift(input int first, input int last, input bit on_dram_clk);
    int cycles = 0;
    int mismatches [CHAINS];
    int first_bad [CHAINS];
    int arrival [CHAINS];
    logic [MARKER_BITS-1:0] window [CHAINS];

    for (int chain = first; chain <= last; chain++) begin
      cycles = (2 * length[chain] + MARKER_BITS > cycles) ? 2 * length[chain] + MARKER_BITS : cycles;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      arrival[chain] = -1;
      window[chain] = '0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = first; chain <= last; chain++) begin
        int sent = cycle - length[chain];
        window[chain] = {window[chain][MARKER_BITS-2:0], scan_out[chain]};
        if (arrival[chain] < 0 && window[chain] == marker(chain))
          arrival[chain] = cycle - MARKER_BITS + 1;
        if (sent >= 0 && sent < length[chain] + MARKER_BITS && scan_out[chain] !== pattern(chain, sent)) begin
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 4);
      if (on_dram_clk) dram_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2);
      if (on_dram_clk) dram_clk = 1'b0;
      else clk = 1'b0;
    end

    // The marker goes in at cycle length, so it arrives after arrival - length cycles.
    for (int chain = first; chain <= last; chain++) begin
      string clock_name = "clk";
      string back = "never";
      string first_note = "";
      if (on_dram_clk) clock_name = "dram_clk";
      if (arrival[chain] >= 0) back = $sformatf("after %0d cycles", arrival[chain] - length[chain]);
      if (first_bad[chain] >= 0) first_note = $sformatf(" (first at cycle %0d)", first_bad[chain]);
      $display("chain %0d on %s: %0d flip-flops, marker back %s, %0d of %0d bits wrong%s",
               chain, clock_name, length[chain], back,
               mismatches[chain], length[chain] + MARKER_BITS, first_note);
      if (mismatches[chain] > 0 || arrival[chain] != 2 * length[chain]) failures++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
    end

    shift(0, 5, 1'b0);
    shift(6, 7, 1'b1);

    if (failures) $display("FAIL scan shift: %0d of %0d chains do not return their pattern", failures, CHAINS);
    else $display("PASS scan shift: all %0d chains return their pattern", CHAINS);
    $finish;
  end
endmodule
