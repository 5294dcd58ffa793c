// Write buffer. Slots are taken from a free list at grant and join the drain
// queue once their data is complete, after any older slot of their line that
// they must follow and oldest first within a cycle. The queue of slot numbers
// crosses to the DRAM side as held data behind its join pointer, and the
// drain pointer comes back to free the slots. Every DRAM read is matched
// against the address table and waits until the matching slots that hold
// data have drained.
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
  input  logic [4:0]  alloc_slot,
  input  logic [4:0]  alloc_next_slot,
  input  logic        alloc_snoop,
  input  logic        alloc_data,
  input  logic        alloc_pred_valid,
  input  logic [4:0]  alloc_pred,
  output logic [4:0]  free_slot,
  output logic [4:0]  free_next_slot,
  output logic        full,
  output logic        one_free,
  output logic [5:0]  slots_used,
  output logic [31:0] slot_freed,

  // beat writes from W (bytes under strobe) and from CD merges (whole beat)
  input  logic        wr_valid,
  input  logic        wr_merge,
  input  logic [4:0]  wr_slot,
  input  logic [2:0]  wr_beat,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_strb,

  // slot completion: by its last data beat, or by the combine of its entry
  input  logic        complete_valid,
  input  logic [4:0]  complete_slot,
  input  logic [7:0]  line_valid,
  input  logic [7:0][4:0] line_slot,
  input  logic [7:0]  line_empty,
  input  logic [7:0]  line_lost,

  // read match of a registered line, and the wait that follows it
  input  logic        lookup_valid,
  input  logic [19:0] lookup_line,
  output logic        match_wait,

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
  input  logic [4:0]  drain_position,
  output logic [4:0]  drain_slot,
  output logic [19:0] drain_line
);

  localparam int SLOT_W = $clog2(WB_LINES);
  localparam int PTR_W = SLOT_W + 1;

  // slot state
  logic [WB_LINES-1:0]               valid;
  logic [WB_LINES-1:0]               joined;
  logic [WB_LINES-1:0]               has_data;
  logic [WB_LINES-1:0]               wait_data;
  logic [WB_LINES-1:0]               wait_snoop;
  logic [WB_LINES-1:0]               pred_valid;
  logic [WB_LINES-1:0][SLOT_W-1:0]   pred;
  logic [WB_LINES-1:0][WB_LINES-1:0] older;

  // drain queue
  logic [PTR_W-1:0]  join_ptr;
  logic [PTR_W-1:0]  free_ptr;
  logic [PTR_W-1:0]  drain_bin;
  logic [SLOT_W-1:0] queue [WB_LINES];
  logic [19:0]       line_table [WB_LINES];

  assign drain_bin = drain_ptr[PTR_W-1:0];
  assign ready_ptr = 6'(join_ptr);

  // pointer and slot bits above the tracked lines, with 16 of them
  if (PTR_W < 6) begin : g_narrow
    logic [5-PTR_W:0] unused_drain_ptr;
    logic [4-SLOT_W:0] unused_slots;

    assign unused_drain_ptr = drain_ptr[5:PTR_W];
    assign unused_slots = complete_slot[4:SLOT_W] ^ alloc_slot[4:SLOT_W] ^ alloc_next_slot[4:SLOT_W]
                        ^ alloc_pred[4:SLOT_W] ^ drain_position[4:SLOT_W];
  end

  // allocated slots
  logic [SLOT_W-1:0]   first_index;
  logic [SLOT_W-1:0]   second_index;
  logic [WB_LINES-1:0] first_onehot;
  logic [WB_LINES-1:0] second_onehot;
  logic [WB_LINES-1:0] in_flight;
  logic [PTR_W-1:0]    alloc_count;

  assign first_index = alloc_slot[SLOT_W-1:0];
  assign second_index = alloc_next_slot[SLOT_W-1:0];
  assign first_onehot = alloc_valid ? WB_LINES'(1) << first_index : '0;
  assign second_onehot = alloc_valid & alloc_two ? WB_LINES'(1) << second_index : '0;
  assign in_flight = first_onehot | second_onehot;
  assign alloc_count = alloc_valid ? (alloc_two ? PTR_W'(2) : PTR_W'(1)) : '0;

  // Free slots for a grant of this cycle leave out the allocation in flight,
  // unless the link reset drops it. Full and one_free count that allocation
  // against a use registered a cycle earlier, so that the drain pointer from
  // the crossing never reaches the grant in one cycle.
  logic [WB_LINES-1:0] free_vector;
  logic [WB_LINES-1:0] free_first;
  logic [WB_LINES-1:0] free_rest;
  logic [PTR_W-1:0]    used;
  logic [PTR_W-1:0]    used_next;
  logic [PTR_W-1:0]    used_q;
  logic                in_flight_one;
  logic                in_flight_two;

  assign free_vector = ~valid & (link_down ? '1 : ~in_flight);
  assign free_first = free_vector & (~free_vector + WB_LINES'(1));
  assign free_rest = free_vector & ~free_first;

  always_comb begin
    free_slot = '0;
    free_next_slot = '0;
    used = '0;
    for (int i = WB_LINES - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_slot = 5'(i);
      end
      if (free_rest[i]) begin
        free_next_slot = 5'(i);
      end
    end
    for (int i = 0; i < WB_LINES; i++) begin
      used += PTR_W'(valid[i]);
    end
  end

  assign used_next = used + alloc_count;
  assign slots_used = 6'(used);
  assign in_flight_one = alloc_valid & ~alloc_two;
  assign in_flight_two = alloc_valid & alloc_two;
  assign full = (used_q == PTR_W'(WB_LINES))
              | (used_q == PTR_W'(WB_LINES - 1) & alloc_valid)
              | (used_q == PTR_W'(WB_LINES - 2) & in_flight_two);
  assign one_free = (used_q == PTR_W'(WB_LINES - 1) & ~alloc_valid)
                  | (used_q == PTR_W'(WB_LINES - 2) & in_flight_one)
                  | (used_q == PTR_W'(WB_LINES - 3) & in_flight_two);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  // completions
  logic [WB_LINES-1:0] done_data;
  logic [WB_LINES-1:0] done_snoop;
  logic [WB_LINES-1:0] done_empty;

  always_comb begin
    done_data = '0;
    done_snoop = '0;
    done_empty = '0;
    if (complete_valid) begin
      if (has_data[complete_slot[SLOT_W-1:0]]) begin
        done_data[complete_slot[SLOT_W-1:0]] = 1'b1;
      end else begin
        done_snoop[complete_slot[SLOT_W-1:0]] = 1'b1;
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (line_valid[e] & ~line_lost[e]) begin
        done_snoop[line_slot[e][SLOT_W-1:0]] = 1'b1;
        if (line_empty[e] & ~has_data[line_slot[e][SLOT_W-1:0]]) begin
          done_empty[line_slot[e][SLOT_W-1:0]] = 1'b1;
        end
      end
    end
  end

  // A slot waits for its predecessor until that slot has joined or been
  // freed. A WriteLineUnique's slot whose snoop has ended but whose W beats
  // are missing holds no one back, because a write behind it was outstanding
  // together with it.
  logic [WB_LINES-1:0] released;
  logic [WB_LINES-1:0] pred_wait;
  logic [WB_LINES-1:0] ready;
  logic [WB_LINES-1:0] ready_older;
  logic [WB_LINES-1:0] join_pick;
  logic                join_valid;
  logic [SLOT_W-1:0]   join_index;

  assign released = ~valid | joined | (~wait_snoop & wait_data);

  always_comb begin
    join_index = '0;
    for (int i = 0; i < WB_LINES; i++) begin
      pred_wait[i] = pred_valid[i] & ~released[pred[i]];
      ready[i] = valid[i] & ~joined[i] & ~wait_data[i] & ~wait_snoop[i] & ~pred_wait[i];
      ready_older[i] = |(ready & older[i]);
      join_pick[i] = ready[i] & ~ready_older[i];
      if (join_pick[i]) begin
        join_index = SLOT_W'(i);
      end
    end
  end

  assign join_valid = |join_pick;

  // slots freed as the drain pointer comes back, one step a cycle
  logic                free_step;
  logic [WB_LINES-1:0] drained;

  assign free_step = free_ptr != drain_bin;
  assign drained = free_step ? WB_LINES'(1) << queue[free_ptr[SLOT_W-1:0]] : '0;
  assign slot_freed = 32'(drained | done_empty);

  // slot flags and queue pointers
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      valid <= '0;
      joined <= '0;
      has_data <= '0;
      wait_data <= '0;
      wait_snoop <= '0;
      pred_valid <= '0;
      pred <= '0;
      older <= '0;
      join_ptr <= '0;
      free_ptr <= '0;
    end else begin
      valid <= (valid | in_flight) & ~drained & ~done_empty;
      wait_data <= wait_data & ~done_data;
      wait_snoop <= wait_snoop & ~done_snoop;
      pred_valid <= pred_wait;
      if (join_valid) begin
        joined[join_index] <= 1'b1;
        join_ptr <= join_ptr + 1'b1;
      end
      if (free_step) begin
        free_ptr <= free_ptr + 1'b1;
      end

      // a new slot is younger than every slot in use, the second one of a
      // WriteUnique younger than the first, which it follows into the queue
      for (int i = 0; i < WB_LINES; i++) begin
        older[i] <= older[i] & ~in_flight;
      end
      if (alloc_valid) begin
        joined[first_index] <= 1'b0;
        has_data[first_index] <= alloc_data;
        wait_data[first_index] <= alloc_data;
        wait_snoop[first_index] <= alloc_snoop;
        pred_valid[first_index] <= alloc_pred_valid;
        pred[first_index] <= alloc_pred[SLOT_W-1:0];
        older[first_index] <= valid;
      end
      if (alloc_valid & alloc_two) begin
        joined[second_index] <= 1'b0;
        has_data[second_index] <= 1'b1;
        wait_data[second_index] <= 1'b1;
        wait_snoop[second_index] <= 1'b0;
        pred_valid[second_index] <= 1'b1;
        pred[second_index] <= first_index;
        older[second_index] <= valid | first_onehot;
      end
    end
  end

  // Address table and queue. Both are held data for the DRAM side and take
  // no reset, so that a bus reset cannot change an entry while the DRAM
  // side, which has not seen that reset yet, reads it. Only slots in use and
  // queue positions behind the join pointer are ever read.
  for (genvar slot = 0; slot < WB_LINES; slot++) begin : g_table
    logic entry_clk;
    logic [19:0] entry_line;

    fsb_clock_gate entry_gate (
      .clk(clk),
      .enable(in_flight[slot]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= alloc_line;
    end

    assign line_table[slot] = entry_line;
  end

  for (genvar position = 0; position < WB_LINES; position++) begin : g_queue
    logic position_clk;
    logic [SLOT_W-1:0] position_slot;

    fsb_clock_gate position_gate (
      .clk(clk),
      .enable(join_valid & (join_ptr[SLOT_W-1:0] == position)),
      .scan_en(scan_en),
      .gclk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_slot <= join_index;
    end

    assign queue[position] = position_slot;
  end

  // Read match. Slots of W beats count once their beats are complete, and
  // dirty-line slots from their grant, because a write-back may already
  // have answered B into one. The read then waits until every matching slot
  // has been freed.
  logic [WB_LINES-1:0] holds_data;
  logic [WB_LINES-1:0] hit;
  logic [WB_LINES-1:0] wait_q;

  always_comb begin
    for (int i = 0; i < WB_LINES; i++) begin
      holds_data[i] = valid[i] & ~(has_data[i] & wait_data[i]);
      hit[i] = holds_data[i] & (line_table[i] == lookup_line);
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      wait_q <= '0;
    end else if (lookup_valid) begin
      wait_q <= hit & ~drained & ~done_empty;
    end else begin
      wait_q <= wait_q & ~drained & ~done_empty;
    end
  end

  assign match_wait = |wait_q;

  // lines lost to a DRAM reset
  logic       down_seen;
  logic [5:0] used_before;
  logic [5:0] lost_count;

  assign lost_count = ((link_down & ~down_seen) ? used_before : 6'd0) + (link_down ? 6'(alloc_count) : 6'd0);

  // the slot flags are cleared at once by the link reset, so the count of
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
  logic [15:0] flag_mask;

  assign byte_enable = wr_merge ? 8'hFF : wr_strb;
  assign write_addr = {wr_slot, wr_beat};

  // A beat's first write after its slot is taken rewrites its strobes whole,
  // so that a reused slot keeps none. Later writes add their strobes to the
  // earlier ones, so that a second write-back joined into a dirty-line slot
  // lands over the first. The marks take no reset because they drive the
  // strobe macro's mask, and every slot clears its own at allocation.
  logic [WB_LINES-1:0][7:0] beat_written;
  logic                     first_write;

  assign first_write = !beat_written[wr_slot[SLOT_W-1:0]][wr_beat];
  assign flag_mask = {byte_enable, first_write ? 8'hFF : byte_enable};

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      beat_written[wr_slot[SLOT_W-1:0]][wr_beat] <= 1'b1;
    end
    for (int i = 0; i < WB_LINES; i++) begin
      if (in_flight[i]) begin
        beat_written[i] <= '0;
      end
    end
  end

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

  // strobes and byte parity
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
    .b_bm(flag_mask),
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

  // queue entry and line for the sequencer, held until the drain pointer passes
  logic [SLOT_W-1:0] drain_index;

  assign drain_index = queue[drain_position[SLOT_W-1:0]];
  assign drain_slot = 5'(drain_index);
  assign drain_line = line_table[drain_index];

endmodule
