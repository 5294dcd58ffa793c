// Write buffer. Slots are allocated a cycle after their grant and drain in
// that order, so the ready pointer walks completed slots in allocation order
// and crosses to the DRAM side, and the drain pointer comes back to free them.
// The address table is matched against every DRAM read and returns the
// pointer just past the youngest matching slot. Data, strobes and byte parity
// sit in three macros.
module fsb_wb #(
  parameter int WB_LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        link_down,
  input  logic        scan_en,

  // slot allocation, registered after the grant, two slots for a WriteUnique
  input  logic        alloc_valid,
  input  logic        alloc_two,
  input  logic [19:0] alloc_line,
  output logic [4:0]  free_slot,
  output logic [4:0]  free_next_slot,
  output logic        full,
  output logic        one_free,
  output logic [5:0]  slots_used,

  // beat writes from W (bytes under strobe) and from CD merges (whole beat)
  input  logic        wr_valid,
  input  logic        wr_merge,
  input  logic [4:0]  wr_slot,
  input  logic [2:0]  wr_beat,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_strb,

  // slot completion, after which the slot may drain: by its last data beat,
  // or by the combine for a dirty-line slot that gets no owner data
  input  logic        complete_valid,
  input  logic [4:0]  complete_slot,
  input  logic [7:0]  line_valid,
  input  logic [7:0][4:0] line_slot,
  input  logic [7:0]  line_empty,
  input  logic [7:0]  line_lost,

  // read match of a registered line, in the same cycle
  input  logic        lookup_valid,
  input  logic [19:0] lookup_line,
  output logic        match_hit,
  output logic [5:0]  match_ptr,

  // lines lost to a DRAM reset
  output logic [5:0]  lost_lines,

  // crossings
  output logic [5:0]  ready_ptr,
  input  logic [5:0]  drain_ptr,

  // DRAM side drain, data two cycles after drain_en
  input  logic        dram_clk,
  input  logic        dram_rst_n,
  input  logic        drain_en,
  input  logic [7:0]  drain_addr,
  output logic [63:0] drain_data,
  output logic [7:0]  drain_strb,
  output logic [7:0]  drain_parity,
  input  logic [4:0]  drain_slot,
  output logic [19:0] drain_line,
  output logic        drain_empty
);

  localparam int SLOT_W = $clog2(WB_LINES);
  localparam int PTR_W = SLOT_W + 1;

  logic [PTR_W-1:0]  alloc_ptr;
  logic [PTR_W-1:0]  ready_bin;
  logic [PTR_W-1:0]  drain_bin;
  logic [SLOT_W-1:0] alloc_index;
  logic [SLOT_W-1:0] ready_index;
  logic [SLOT_W-1:0] drain_index;
  logic [WB_LINES-1:0] completed;
  logic [WB_LINES-1:0] empty_flag;
  logic [SLOT_W-1:0] next_index;
  logic [PTR_W-1:0]  alloc_count;
  logic [PTR_W-1:0]  used;
  logic [PTR_W-1:0]  used_next;
  logic [PTR_W-1:0]  used_q;
  logic [19:0] line_table [WB_LINES];

  assign drain_bin = drain_ptr[PTR_W-1:0];

  // pointer and slot bits above the tracked lines, with 16 of them
  if (PTR_W < 6) begin : g_narrow
    logic [5-PTR_W:0] unused_drain_ptr;
    logic [4-SLOT_W:0] unused_slots;

    assign unused_drain_ptr = drain_ptr[5:PTR_W];
    assign unused_slots = complete_slot[4:SLOT_W] ^ drain_slot[4:SLOT_W];
  end
  assign alloc_index = alloc_ptr[SLOT_W-1:0];
  assign ready_index = ready_bin[SLOT_W-1:0];
  assign drain_index = drain_bin[SLOT_W-1:0];
  assign next_index = alloc_index + 1'b1;
  assign alloc_count = alloc_valid ? (alloc_two ? PTR_W'(2) : PTR_W'(1)) : '0;

  // Occupancy. The slots for a grant of this cycle follow the allocation in
  // flight, unless the link reset drops that allocation, and full and one_free count that allocation against a use
  // registered a cycle earlier, so that the drain pointer from the crossing
  // never reaches the grant in one cycle.
  logic [SLOT_W-1:0] free_index;
  logic [SLOT_W-1:0] free_next_index;
  logic              in_flight_one;
  logic              in_flight_two;

  assign free_index = link_down ? alloc_index : alloc_index + SLOT_W'(alloc_count);
  assign free_next_index = free_index + 1'b1;
  assign free_slot = 5'(free_index);
  assign free_next_slot = 5'(free_next_index);
  assign used = alloc_ptr - drain_bin;
  assign slots_used = 6'(used);
  assign in_flight_one = alloc_valid & ~alloc_two;
  assign in_flight_two = alloc_valid & alloc_two;
  assign full = (used_q == PTR_W'(WB_LINES))
              | (used_q == PTR_W'(WB_LINES - 1) & alloc_valid)
              | (used_q == PTR_W'(WB_LINES - 2) & in_flight_two);
  assign one_free = (used_q == PTR_W'(WB_LINES - 1) & ~alloc_valid)
                  | (used_q == PTR_W'(WB_LINES - 2) & in_flight_one)
                  | (used_q == PTR_W'(WB_LINES - 3) & in_flight_two);
  assign ready_ptr = 6'(ready_bin);

  // pointers and slot flags
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      alloc_ptr <= '0;
      ready_bin <= '0;
      completed <= '0;
      empty_flag <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + alloc_count;
      if (alloc_valid) begin
        completed[alloc_index] <= 1'b0;
      end
      if (alloc_valid & alloc_two) begin
        completed[next_index] <= 1'b0;
      end
      if (complete_valid) begin
        completed[complete_slot[SLOT_W-1:0]] <= 1'b1;
        empty_flag[complete_slot[SLOT_W-1:0]] <= 1'b0;
      end
      for (int e = 0; e < 8; e++) begin
        if (line_valid[e] & ~line_lost[e]) begin
          completed[line_slot[e][SLOT_W-1:0]] <= 1'b1;
          empty_flag[line_slot[e][SLOT_W-1:0]] <= line_empty[e];
        end
      end
      if ((ready_bin != alloc_ptr) & completed[ready_index]) begin
        ready_bin <= ready_bin + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  // address table, DRAM line bits only because DRAM repeats every 64 MB
  for (genvar slot = 0; slot < WB_LINES; slot++) begin : g_table
    logic entry_clk;
    logic [19:0] entry_line;

    fsb_clock_gate entry_gate (
      .clk(clk),
      .enable(alloc_valid & ((alloc_index == slot) | (alloc_two & (next_index == slot)))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_line <= '0;
      end else begin
        entry_line <= alloc_line;
      end
    end

    assign line_table[slot] = entry_line;
  end

  // read match
  logic [WB_LINES-1:0] below_alloc;
  logic [WB_LINES-1:0] from_drain;
  logic [WB_LINES-1:0] occupied;
  logic [WB_LINES-1:0] hit;
  logic [WB_LINES-1:0] hit_young;
  logic [WB_LINES-1:0] hit_old;
  logic [SLOT_W-1:0]   young_index;
  logic [SLOT_W-1:0]   old_index;
  logic [PTR_W-1:0]    youngest_ptr;

  function automatic logic [SLOT_W-1:0] highest(input logic [WB_LINES-1:0] bits);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < WB_LINES; i++) begin
      if (bits[i]) begin
        index = SLOT_W'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int i = 0; i < WB_LINES; i++) begin
      below_alloc[i] = SLOT_W'(i) < alloc_index;
      from_drain[i] = SLOT_W'(i) >= drain_index;
    end
  end

  // slots between the drain and allocation pointers; when both wrap bits
  // differ the window wraps around, which also covers a full buffer
  assign occupied = (alloc_ptr[SLOT_W] == drain_bin[SLOT_W]) ? (from_drain & below_alloc)
                                                             : (from_drain | below_alloc);

  always_comb begin
    for (int i = 0; i < WB_LINES; i++) begin
      hit[i] = occupied[i] & (line_table[i] == lookup_line);
    end
  end

  // slots below the allocation pointer are the younger ones
  assign hit_young = hit & below_alloc;
  assign hit_old = hit & ~below_alloc;
  assign young_index = highest(hit_young);
  assign old_index = highest(hit_old);
  assign youngest_ptr = (|hit_young) ? {alloc_ptr[SLOT_W], young_index}
                                     : {~alloc_ptr[SLOT_W], old_index};

  assign match_hit = lookup_valid & (|hit);
  assign match_ptr = 6'(youngest_ptr + 1'b1);

  // lines lost to a DRAM reset
  logic       down_seen;
  logic [5:0] used_before;
  logic [5:0] lost_count;

  assign used_next = alloc_ptr + alloc_count - drain_bin;
  assign lost_count = ((link_down & ~down_seen) ? used_before : 6'd0) + (link_down ? 6'(alloc_count) : 6'd0);

  // the pointers are cleared at once by the link reset, so the count of
  // allocated lines is kept from the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_seen <= 1'b0;
      used_before <= '0;
      lost_lines <= '0;
    end else begin
      down_seen <= link_down;
      used_before <= link_down ? 6'd0 : 6'(used_next);
      lost_lines <= lost_count;
    end
  end

  // beat writes
  logic [7:0]  byte_enable;
  logic [7:0]  byte_parity;
  logic [63:0] data_mask;
  logic [7:0]  write_addr;

  assign byte_enable = wr_merge ? 8'hFF : wr_strb;
  assign write_addr = {wr_slot, wr_beat};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_parity[i] = ^wr_data[8*i +: 8];
      data_mask[8*i +: 8] = {8{byte_enable[i]}};
    end
  end

  // drain reads; the bus-side ports only write
  logic [63:0] drain_macro_data;
  logic [15:0] drain_macro_flags;
  logic [63:0] unused_data;
  logic [15:0] unused_flags;

  fsb_sram_2p_256x32 wb0 (
    .a_clk(dram_clk),
    .a_men(drain_en),
    .a_wen(1'b0),
    .a_ren(drain_en),
    .a_addr(drain_addr),
    .a_din(32'd0),
    .a_bm(32'd0),
    .a_dout(drain_macro_data[31:0]),
    .b_clk(clk),
    .b_men(wr_valid),
    .b_wen(wr_valid),
    .b_ren(1'b0),
    .b_addr(write_addr),
    .b_din(wr_data[31:0]),
    .b_bm(data_mask[31:0]),
    .b_dout(unused_data[31:0])
  );

  fsb_sram_2p_256x32 wb1 (
    .a_clk(dram_clk),
    .a_men(drain_en),
    .a_wen(1'b0),
    .a_ren(drain_en),
    .a_addr(drain_addr),
    .a_din(32'd0),
    .a_bm(32'd0),
    .a_dout(drain_macro_data[63:32]),
    .b_clk(clk),
    .b_men(wr_valid),
    .b_wen(wr_valid),
    .b_ren(1'b0),
    .b_addr(write_addr),
    .b_din(wr_data[63:32]),
    .b_bm(data_mask[63:32]),
    .b_dout(unused_data[63:32])
  );

  // strobes are rewritten whole on every beat so that a reused slot keeps none
  fsb_sram_2p_256x16 wb2 (
    .a_clk(dram_clk),
    .a_men(drain_en),
    .a_wen(1'b0),
    .a_ren(drain_en),
    .a_addr(drain_addr),
    .a_din(16'd0),
    .a_bm(16'd0),
    .a_dout(drain_macro_flags),
    .b_clk(clk),
    .b_men(wr_valid),
    .b_wen(wr_valid),
    .b_ren(1'b0),
    .b_addr(write_addr),
    .b_din({byte_parity, byte_enable}),
    .b_bm({byte_enable, 8'hFF}),
    .b_dout(unused_flags)
  );

  always_ff @(posedge dram_clk or negedge dram_rst_n) begin
    if (!dram_rst_n) begin
      drain_data <= '0;
      drain_strb <= '0;
      drain_parity <= '0;
    end else begin
      drain_data <= drain_macro_data;
      drain_strb <= drain_macro_flags[7:0];
      drain_parity <= drain_macro_flags[15:8];
    end
  end

  // slot details for the sequencer, held between the ready and drain pointers
  assign drain_line = line_table[drain_slot[SLOT_W-1:0]];
  assign drain_empty = empty_flag[drain_slot[SLOT_W-1:0]];

endmodule
