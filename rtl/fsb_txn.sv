// Transaction table and DRAM read issue. The table keeps what later stages
// need of each granted entry, the free list of the I/O read slots 8 to 31 and
// the reads bound for DRAM. Each read is matched against the write buffer and
// pushed into the command crossing once the matching slots have drained. Fills
// come back in command order and mark their read-buffer slot ready, or failed
// while the DRAM domain is down.
module fsb_txn
  import fsb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // registered grant
  input  logic                               grant_valid,
  input  logic [NUM_REQ-1:0]                 grant_port,
  input  logic [3:0]                         grant_kind,
  input  logic [25:3]                        grant_addr,
  input  logic [ID_W-1:0]                    grant_id,
  input  logic                               grant_has_entry,
  input  logic [2:0]                         grant_entry,
  input  logic [4:0]                         grant_wb_slot,
  input  logic [4:0]                         grant_io_slot,

  // table
  input  logic [NUM_ENTRIES-1:0]             entry_busy,
  output logic [NUM_ENTRIES-1:0][3:0]        entry_kind,
  output logic [NUM_ENTRIES-1:0][2:0]        entry_port,
  output logic [NUM_ENTRIES-1:0][ID_W-1:0]   entry_id,
  output logic [NUM_ENTRIES-1:0][2:0]        entry_start,
  output logic [NUM_ENTRIES-1:0][4:0]        entry_slot,
  output logic [NUM_ENTRIES-1:0][4:0]        entry_wb_slot,
  output logic [NUM_ENTRIES-1:0]             entry_lost,
  output logic [NUM_ENTRIES-1:0]             fill_retire,
  output logic [3:0]                         entries_used,

  // I/O read slots
  output logic                               io_slot_free,
  output logic [4:0]                         io_slot,
  output logic [IO_SLOTS-1:0][ID_W-1:0]      slot_id,
  output logic [IO_SLOTS-1:0][2:0]           slot_start,
  input  logic                               slot_release,
  input  logic [4:0]                         slot_release_index,

  // reads bound for DRAM
  input  logic [NUM_ENTRIES-1:0][19:0]       entry_line,
  input  logic [NUM_ENTRIES-1:0]             combine_push,
  output logic                               dram_queue_full,

  // write-buffer match of the registered lookup
  output logic                               lookup_valid,
  output logic [19:0]                        lookup_line,
  input  logic                               match_wait,

  // command crossing
  input  logic                               cfg_busy,
  input  logic                               dram_down,
  input  logic                               link_down,
  output logic                               cmd_valid,
  input  logic                               cmd_ready,
  output logic [19:0]                        cmd_line,
  output logic [4:0]                         cmd_slot,
  input  logic                               rd_done,

  // read-buffer slots filled
  output logic [RB_SLOTS-1:0]                slot_filled,
  output logic [RB_SLOTS-1:0]                slot_failed,
  input  logic [RB_SLOTS-1:0]                slot_taken,
  output logic                               read_error
);

  // DRAM reset seen from the crossing, registered at the table
  logic dram_down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_down_q <= 1'b0;
    end else begin
      dram_down_q <= dram_down;
    end
  end

  // entry attributes
  logic grant_io;

  assign grant_io = grant_port[REQ_IO];

  logic [2:0] grant_index;
  logic [4:0] grant_read_slot;

  always_comb begin
    grant_index = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (grant_port[r]) begin
        grant_index = 3'(r);
      end
    end
  end

  assign grant_read_slot = grant_io ? grant_io_slot : 5'(grant_entry);

  // entry fields, each entry on its own gated clock
  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    fsb_clock_gate entry_gate (
      .clk(clk),
      .enable(grant_valid && grant_has_entry && grant_entry == 3'(e)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    logic [3:0]      kind_q;
    logic [2:0]      port_q;
    logic [ID_W-1:0] id_q;
    logic [2:0]      start_q;
    logic [4:0]      slot_q;
    logic [4:0]      wb_slot_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        kind_q <= '0;
        port_q <= '0;
        id_q <= '0;
        start_q <= '0;
        slot_q <= '0;
        wb_slot_q <= '0;
      end else begin
        kind_q <= grant_kind;
        port_q <= grant_index;
        id_q <= grant_id;
        start_q <= grant_addr[5:3];
        slot_q <= grant_read_slot;
        wb_slot_q <= grant_wb_slot;
      end
    end

    assign entry_kind[e] = kind_q;
    assign entry_port[e] = port_q;
    assign entry_id[e] = id_q;
    assign entry_start[e] = start_q;
    assign entry_slot[e] = slot_q;
    assign entry_wb_slot[e] = wb_slot_q;
  end

  // An entry whose dirty-line slot was allocated while the write buffer's
  // pointers were held in reset, or that saw them reset since, has no slot
  // any more: nothing of it is written into the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_lost <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (grant_valid && grant_has_entry && grant_entry == 3'(e)) begin
          entry_lost[e] <= link_down;
        end else if (link_down) begin
          entry_lost[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    entries_used = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entries_used += 4'(entry_busy[e]);
    end
  end

  // I/O slot free list
  logic              io_read;
  logic [RB_SLOTS-1:0] slot_free_q;
  logic [RB_SLOTS-1:0] free_first;

  assign io_read = grant_valid && grant_io && (grant_kind == REQ_READ_NO_SNOOP || grant_kind == REQ_READ_ONCE);
  assign free_first = slot_free_q & (~slot_free_q + RB_SLOTS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free_q <= {{(RB_SLOTS-IO_SLOT_BASE){1'b1}}, {IO_SLOT_BASE{1'b0}}};
      io_slot_free <= 1'b0;
      io_slot <= '0;
      slot_id <= '0;
      slot_start <= '0;
    end else begin
      if (io_read) begin
        slot_free_q[grant_io_slot] <= 1'b0;
        slot_id[grant_io_slot - 5'(IO_SLOT_BASE)] <= grant_id;
        slot_start[grant_io_slot - 5'(IO_SLOT_BASE)] <= grant_addr[5:3];
      end
      if (slot_release) begin
        slot_free_q[slot_release_index] <= 1'b1;
      end
      io_slot_free <= slot_free_q != '0 && !io_read;
      io_slot <= '0;
      for (int s = IO_SLOT_BASE; s < RB_SLOTS; s++) begin
        if (free_first[s]) begin
          io_slot <= 5'(s);
        end
      end
    end
  end

  // DRAM reads wait as one flag per table entry, besides the I/O ReadNoSnoop
  // grants, which take no entry and wait in a short queue. The combine never
  // waits for room: a combine that waited here could hold a dirty-line slot
  // that a waiting read must see drained.
  localparam int IQ = 4;

  logic [NUM_ENTRIES-1:0]   read_wait_q;
  logic [IQ-1:0][4:0]       iq_slot_q;
  logic [IQ-1:0][19:0]      iq_line_q;
  logic [1:0]               iq_head_q;
  logic [1:0]               iq_tail_q;
  logic [2:0]               iq_count_q;
  logic [2:0]               read_turn_q;
  logic                     prefer_io_q;
  logic                     grant_read;
  logic                     io_push;
  logic                     entry_push;

  assign grant_read = grant_valid && grant_kind == REQ_READ_NO_SNOOP;
  assign io_push = grant_read && grant_io;
  assign entry_push = grant_read && !grant_io;

  // the I/O port waits two cycles after a grant, so one push at most is in flight
  assign dram_queue_full = iq_count_q >= 3'(IQ - 1);

  // next read: entries in rotating order, alternating with the I/O queue
  logic [NUM_ENTRIES-1:0] entry_above;
  logic [NUM_ENTRIES-1:0] entry_pick;
  logic [2:0]             entry_index;
  logic                   take_io;
  logic                   take_entry;
  logic                   lookup_q;
  logic                   cmd_valid_q;

  assign entry_above = read_wait_q & ~((NUM_ENTRIES'(1) << read_turn_q) - NUM_ENTRIES'(1));
  assign entry_pick = entry_above != '0 ? entry_above & (~entry_above + NUM_ENTRIES'(1))
                                        : read_wait_q & (~read_wait_q + NUM_ENTRIES'(1));

  always_comb begin
    entry_index = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (entry_pick[e]) begin
        entry_index = 3'(e);
      end
    end
  end

  logic        lookup_start;
  logic [19:0] lookup_next;

  assign lookup_start = (read_wait_q != '0 || iq_count_q != '0) && !lookup_q && !cmd_valid_q && !dram_down_q;
  assign take_io = lookup_start && iq_count_q != '0 && (read_wait_q == '0 || prefer_io_q);
  assign take_entry = lookup_start && !take_io;
  assign lookup_next = take_io ? iq_line_q[iq_head_q] : entry_line[entry_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= '0;
      iq_slot_q <= '0;
      iq_line_q <= '0;
      iq_head_q <= '0;
      iq_tail_q <= '0;
      iq_count_q <= '0;
      read_turn_q <= '0;
      prefer_io_q <= 1'b0;
    end else begin
      // while the DRAM domain is down, waiting reads fail a cycle after they arrive
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (combine_push[e] || (entry_push && grant_entry == 3'(e))) begin
          read_wait_q[e] <= 1'b1;
        end else if ((take_entry && entry_pick[e]) || dram_down_q) begin
          read_wait_q[e] <= 1'b0;
        end
      end
      if (io_push) begin
        iq_slot_q[iq_tail_q] <= grant_io_slot;
        iq_line_q[iq_tail_q] <= grant_addr[25:6];
        iq_tail_q <= iq_tail_q + 2'd1;
      end
      if (dram_down_q) begin
        iq_head_q <= iq_tail_q;
        iq_count_q <= 3'(io_push);
      end else begin
        if (take_io) begin
          iq_head_q <= iq_head_q + 2'd1;
        end
        iq_count_q <= iq_count_q + 3'(io_push) - 3'(take_io);
      end
      if (take_entry) begin
        read_turn_q <= entry_index + 3'd1;
      end
      if (lookup_start) begin
        prefer_io_q <= !take_io;
      end
    end
  end

  // write-buffer match, then the command, which waits on this side until
  // every matching slot has drained
  logic              cmd_wait;
  logic [4:0]        lookup_slot_q;
  logic [19:0]       lookup_line_q;
  logic [4:0]        cmd_slot_q;
  logic [19:0]       cmd_line_q;
  logic              cmd_handshake;
  logic              lookup_fails;
  logic              cmd_fails;

  assign cmd_wait = match_wait;
  assign cmd_handshake = cmd_valid_q && cmd_ready && !cfg_busy && !dram_down_q && !cmd_wait;
  assign lookup_fails = lookup_q && dram_down_q;
  assign cmd_fails = cmd_valid_q && dram_down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      lookup_slot_q <= '0;
      lookup_line_q <= '0;
      cmd_valid_q <= 1'b0;
      cmd_slot_q <= '0;
      cmd_line_q <= '0;
    end else begin
      lookup_q <= lookup_start;
      if (lookup_start) begin
        lookup_slot_q <= take_io ? iq_slot_q[iq_head_q] : entry_slot[entry_index];
        lookup_line_q <= lookup_next;
      end
      if (lookup_q && !dram_down_q) begin
        cmd_valid_q <= 1'b1;
        cmd_slot_q <= lookup_slot_q;
        cmd_line_q <= lookup_line_q;
      end else if (cmd_handshake || cmd_fails) begin
        cmd_valid_q <= 1'b0;
      end
    end
  end

  assign lookup_valid = lookup_q;
  assign lookup_line = lookup_line_q;
  assign cmd_valid = cmd_valid_q && !cfg_busy && !dram_down_q && !cmd_wait;
  assign cmd_line = cmd_line_q;
  assign cmd_slot = cmd_slot_q;

  // slots in command order, filled by rd_done
  localparam int OQ = 16;

  logic [OQ-1:0][4:0] order_slot_q;
  logic [OQ-1:0]      order_valid_q;
  logic [3:0]         order_head_q;
  logic [3:0]         order_tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_slot_q <= '0;
      order_valid_q <= '0;
      order_head_q <= '0;
      order_tail_q <= '0;
    end else if (dram_down_q) begin
      order_valid_q <= '0;
      order_head_q <= '0;
      order_tail_q <= '0;
    end else begin
      if (cmd_handshake) begin
        order_slot_q[order_tail_q] <= cmd_slot_q;
        order_valid_q[order_tail_q] <= 1'b1;
        order_tail_q <= order_tail_q + 4'd1;
      end
      if (rd_done) begin
        order_valid_q[order_head_q] <= 1'b0;
        order_head_q <= order_head_q + 4'd1;
      end
    end
  end

  // slot state
  logic [RB_SLOTS-1:0] fill;
  logic [RB_SLOTS-1:0] fail;
  logic [1:0]          iq_offset;

  always_comb begin
    fill = '0;
    fail = '0;
    iq_offset = '0;
    if (rd_done && !dram_down_q) begin
      fill[order_slot_q[order_head_q]] = 1'b1;
    end
    if (dram_down_q) begin
      for (int i = 0; i < OQ; i++) begin
        if (order_valid_q[i]) begin
          fail[order_slot_q[i]] = 1'b1;
        end
      end
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (read_wait_q[e]) begin
          fail[entry_slot[e]] = 1'b1;
        end
      end
      // The offset from the head is kept in two bits so that it wraps with
      // the queue. In three bits, queued reads past the wrap were never failed
      // and hung after a DRAM reset.
      for (int i = 0; i < IQ; i++) begin
        iq_offset = 2'(i) - iq_head_q;
        if (3'(iq_offset) < iq_count_q) begin
          fail[iq_slot_q[i]] = 1'b1;
        end
      end
      if (lookup_fails) begin
        fail[lookup_slot_q] = 1'b1;
      end
      if (cmd_fails) begin
        fail[cmd_slot_q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filled <= '0;
      slot_failed <= '0;
      read_error <= 1'b0;
    end else begin
      slot_filled <= (slot_filled | fill | fail) & ~slot_taken;
      slot_failed <= (slot_failed | fail) & ~slot_taken;
      read_error <= fail != '0;
    end
  end

  // An I/O ReadOnce served from DRAM retires once its line is in the read
  // buffer. In its grant cycle an entry still shows the attributes of its
  // previous use, so it cannot retire then.
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      fill_retire[e] = entry_busy[e] && entry_port[e] == 3'(REQ_IO) && entry_kind[e] == REQ_READ_ONCE
                    && slot_filled[entry_slot[e]] && !(grant_valid && grant_has_entry && grant_entry == 3'(e));
    end
  end

endmodule
