// Round-robin and line reservation properties of fsb_arb, from an arbitrary register state
module fsb_arb_formal
  import fsb_pkg::*;
(
  input  logic                                clk,
  input  logic [NUM_REQ-1:0][1:0]             present_valid,
  input  logic [NUM_REQ-1:0][1:0][3:0]        present_kind,
  input  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] present_addr,
  input  logic [NUM_REQ-1:0][1:0][ID_W-1:0]   present_id,
  input  logic [NUM_CLUSTERS-1:0]             ac_busy,
  input  logic                                wb_full,
  input  logic                                wb_one_free,
  input  logic [4:0]                          wb_free_slot,
  input  logic [4:0]                          wb_free_next_slot,
  input  logic                                wb_link_down,
  input  logic                                io_slot_free,
  input  logic [4:0]                          io_slot,
  input  logic                                dram_queue_full,
  input  logic [NUM_ENTRIES-1:0]              retire,
  input  logic [NUM_ENTRIES-1:0]              entry_hold,
  input  logic [NUM_ENTRIES-1:0]              entry_lost,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_merge_wait,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_line_wait,
  input  logic [NUM_ENTRIES-1:0][4:0]         entry_wb_slot,
  input  logic [31:0]                         wb_slot_freed
);

  logic                               wb_alloc_valid;
  logic                               wb_alloc_two;
  logic [19:0]                        wb_alloc_line;
  logic                               wb_alloc_snoop;
  logic                               wb_alloc_data;
  logic                               wb_alloc_pred_valid;
  logic [4:0]                         wb_alloc_pred;
  logic                               grant_valid;
  logic [NUM_REQ-1:0]                 grant_port;
  logic [3:0]                         grant_kind;
  logic [ADDR_W-1:0]                  grant_addr;
  logic [ID_W-1:0]                    grant_id;
  logic                               grant_has_entry;
  logic [2:0]                         grant_entry;
  logic                               grant_redirect;
  logic                               grant_drop;
  logic [4:0]                         grant_wb_slot;
  logic [4:0]                         grant_w_slot;
  logic [4:0]                         grant_io_slot;
  logic [NUM_ENTRIES-1:0]             entry_busy;
  logic [NUM_ENTRIES-1:0][LINE_W-1:0] entry_line;

  // reset stays released, so every register starts from any value
  fsb_arb arb (
    .clk             (clk),
    .rst_n           (1'b1),
    .present_valid   (present_valid),
    .present_kind    (present_kind),
    .present_addr    (present_addr),
    .present_id      (present_id),
    .ac_busy         (ac_busy),
    .wb_full         (wb_full),
    .wb_one_free     (wb_one_free),
    .wb_free_slot    (wb_free_slot),
    .wb_free_next_slot (wb_free_next_slot),
    .wb_link_down    (wb_link_down),
    .wb_alloc_valid  (wb_alloc_valid),
    .wb_alloc_two    (wb_alloc_two),
    .wb_alloc_line   (wb_alloc_line),
    .wb_alloc_snoop  (wb_alloc_snoop),
    .wb_alloc_data   (wb_alloc_data),
    .wb_alloc_pred_valid (wb_alloc_pred_valid),
    .wb_alloc_pred   (wb_alloc_pred),
    .io_slot_free    (io_slot_free),
    .io_slot         (io_slot),
    .dram_queue_full (dram_queue_full),
    .retire          (retire),
    .entry_hold      (entry_hold),
    .entry_lost      (entry_lost),
    .entry_merge_wait(entry_merge_wait),
    .entry_line_wait (entry_line_wait),
    .entry_wb_slot   (entry_wb_slot),
    .wb_slot_freed   (wb_slot_freed),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_kind      (grant_kind),
    .grant_addr      (grant_addr),
    .grant_id        (grant_id),
    .grant_has_entry (grant_has_entry),
    .grant_entry     (grant_entry),
    .grant_redirect  (grant_redirect),
    .grant_drop      (grant_drop),
    .grant_wb_slot   (grant_wb_slot),
    .grant_w_slot    (grant_w_slot),
    .grant_io_slot   (grant_io_slot),
    .entry_busy      (entry_busy),
    .entry_line      (entry_line)
  );

  logic [NUM_REQ-1:0]      pointer;
  logic [NUM_REQ-1:0]      request;
  logic [NUM_REQ-1:0]      eligible;
  logic [NUM_REQ-1:0]      grant;
  logic [NUM_REQ-1:0][1:0] channel_request;
  logic [NUM_REQ-1:0][1:0] channel_eligible;
  logic [NUM_REQ-1:0]      pick_aw;
  logic [NUM_REQ-1:0]      prefer_aw;

  assign pointer = arb.pointer_q;
  assign eligible = arb.eligible;
  assign grant = arb.grant;
  assign channel_request = arb.channel_q;
  assign channel_eligible = arb.channel_eligible;
  assign pick_aw = arb.pick_aw;
  assign prefer_aw = arb.prefer_aw_q;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      request[r] = |channel_request[r];
    end
  end

  // last grantee as the rule defines it: the lowest set bit, requester 0 when none
  logic [2:0] last_index;

  always_comb begin
    last_index = '0;
    for (int r = NUM_REQ - 1; r >= 0; r--) begin
      if (pointer[r]) begin
        last_index = 3'(r);
      end
    end
  end

  // position after the last grantee, 0 next in turn and 4 for the last grantee itself
  function automatic logic [2:0] turn(input int r, input logic [2:0] last);
    return 3'((r + NUM_REQ - 1 - int'(last)) % NUM_REQ);
  endfunction

  logic [2:0] grant_turn;

  always_comb begin
    grant_turn = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (grant[r]) begin
        grant_turn = turn(r, last_index);
      end
    end
  end

  // grants to others while a requester keeps requesting unmasked
  logic [NUM_REQ-1:0][2:0] passed;
  logic                    checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (!checking || !eligible[r] || grant[r]) begin
        passed[r] <= '0;
      end else if (grant != '0) begin
        passed[r] <= passed[r] + 3'd1;
      end
    end
  end

  always_comb begin
    // one grant at most
    assert ((grant & (grant - 1'b1)) == '0);

    // only a requesting, unmasked requester is granted
    for (int r = 0; r < NUM_REQ; r++) begin
      if (grant[r]) begin
        assert (request[r] && eligible[r]);
      end
    end

    // a port takes its turn when either channel can be granted, the granted
    // channel can be, and of two that can, the one not granted last
    for (int r = 0; r < NUM_REQ; r++) begin
      if (channel_eligible[r] != '0 && !arb.recent1_q[r] && !arb.recent2_q[r]) begin
        assert (eligible[r]);
      end
      if (grant[r]) begin
        assert (channel_eligible[r][pick_aw[r]]);
        assert (channel_request[r][pick_aw[r]]);
        if (channel_eligible[r] == 2'b11) begin
          assert (pick_aw[r] == prefer_aw[r]);
        end
        assert (arb.granted_kind == arb.kind_q[r][pick_aw[r]]);
      end
    end

    // nobody eligible is skipped, so the last grantee comes last
    for (int r = 0; r < NUM_REQ; r++) begin
      if (eligible[r] && !grant[r]) begin
        assert (grant != '0);
        assert (turn(r, last_index) > grant_turn);
      end
    end

    // granted within five grants
    if (checking) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        assert (passed[r] < 3'd5);
      end
    end
  end

  // Reserved lines: another port's coherent request for the line is never
  // granted, and the reserving port's request that finds the entry retired
  // and free of owed beats takes exactly that entry.
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (grant[r] && arb.reserved_q[e] && !arb.reserved_port_q[e][r] && arb.coherent[r][pick_aw[r]]) begin
          assert (!arb.line_equal_q[r][pick_aw[r]][e]);
        end
        if (grant[r] && arb.handover[r][pick_aw[r]][e]) begin
          assert (arb.entry_write == NUM_ENTRIES'(1) << e);
        end
      end
    end
  end

  // a reservation names one port, one that waited for the entry, and ends
  // with the grant of that port's request for the line
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (arb.reserved_q[e] && !$past(arb.reserved_q[e])) begin
          assert ((arb.reserved_port_q[e] & (arb.reserved_port_q[e] - 1'b1)) == '0);
          assert ((arb.reserved_port_q[e] & $past(arb.waiter[e])) == arb.reserved_port_q[e]);
          assert (arb.reserved_port_q[e] != '0);
        end
        if ($past(arb.reserved_q[e] && arb.granted_reserved[e])) begin
          assert (!arb.reserved_q[e]);
        end
      end
    end
  end

  // the pointer takes each grant, which is one-hot, and holds without one;
  // a granted port prefers its other channel next
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if ($past(grant[r])) begin
          assert (prefer_aw[r] == !$past(pick_aw[r]));
        end else begin
          assert (prefer_aw[r] == $past(prefer_aw[r]));
        end
      end
      assert (grant_port == $past(grant));
      if ($past(grant) != '0) begin
        assert (pointer == $past(grant));
        assert (pointer != '0 && (pointer & (pointer - 1'b1)) == '0);
      end else begin
        assert (pointer == $past(pointer));
      end
      if ($past(request) == '0) begin
        assert (pointer == $past(pointer));
      end
    end
  end

  // Checks on registers kept beside the table start once every such
  // register has been written from the others, two cycles in.
  logic [NUM_REQ-1:0][1:0] selected1;
  logic [NUM_REQ-1:0][1:0] selected2;
  logic [1:0]              history = 2'd0;

  always_ff @(posedge clk) begin
    selected1 <= arb.select;
    selected2 <= selected1;
    if (history != 2'd2) begin
      history <= history + 2'd1;
    end
  end

  // Table and write-buffer reserve: a WriteUnique or WriteLineUnique is
  // granted only while at most six entries hold such writes, and a write
  // with slots of its own only while at least two slots are free.
  logic [3:0] unique_held;

  always_comb begin
    unique_held = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      unique_held += 4'(arb.busy_q[e] && !arb.retire_q[e] && arb.unique_entry[e]);
    end
  end

  always_comb begin
    if (history == 2'd2) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (grant[r] && arb.unique_write[r][pick_aw[r]]) begin
          assert (unique_held <= 4'd6);
        end
        if (grant[r] && arb.needs_wb[r][pick_aw[r]] && arb.write[r][pick_aw[r]] && !arb.merged[r][pick_aw[r]]) begin
          assert (!wb_full && !wb_one_free);
        end
      end
    end
  end

  // recent grants per channel
  always_comb begin
    if (history == 2'd2) begin
      assert (arb.granted1_q == selected1 && arb.granted2_q == selected2);
    end
  end

  // Every coherent request that waits for a busy entry's line is a waiter,
  // except the granted channel's copy in the two cycles after its grant and
  // a write that the table reserve holds back. A reservation is kept only
  // while its port presents a coherent request for the line that the table
  // reserve does not hold back.
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waits_for;
  logic [NUM_ENTRIES-1:0]              keeps;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      keeps[e] = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        waits_for[e][r] = 1'b0;
        for (int ch = 0; ch < 2; ch++) begin
          waits_for[e][r] |= channel_request[r][ch] && arb.coherent[r][ch] && arb.match[r][ch][e]
                          && !selected1[r][ch] && !selected2[r][ch] && !arb.unique_wait[r][ch];
          keeps[e] |= arb.reserved_port_q[e][r] && channel_request[r][ch] && arb.coherent[r][ch]
                   && arb.line_equal_q[r][ch][e] && !arb.unique_wait[r][ch];
        end
      end
    end
    if (history == 2'd2) begin
      assert (arb.waiter == waits_for);
    end
  end

  logic [NUM_ENTRIES-1:0] kept;

  always_ff @(posedge clk) begin
    kept <= arb.reserved_q & keeps;
    if (history == 2'd2) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if ($past(arb.reserved_q[e]) && arb.reserved_q[e]) begin
          assert (kept[e]);
        end
      end
    end
  end

  // A write that follows a dirty-line slot never names a slot that the write
  // buffer has freed since the entry holding it was granted.
  logic [NUM_ENTRIES-1:0] freed_since = '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (grant_valid && grant_has_entry && grant_entry == 3'(e)) begin
        freed_since[e] <= 1'b0;
      end else if (wb_slot_freed[entry_wb_slot[e]]) begin
        freed_since[e] <= 1'b1;
      end
    end
  end

  always_comb begin
    if (history == 2'd2) begin
      assert ((arb.slot_held_q & freed_since) == '0);
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int ch = 0; ch < 2; ch++) begin
          if (arb.select[r][ch] && arb.pred_valid[r][ch] && !arb.follows[r][ch]) begin
            assert (|(arb.match[r][ch] & ~entry_lost & ~freed_since));
          end
        end
      end
    end
  end

endmodule
