// Round-robin grant of one request per cycle over the four clusters and the
// I/O port. Each port presents its AR and its AW, which are copied into
// registers here together with their address compares against the eight
// table lines and the grant, so that the grant cycle holds only the
// eligibility terms, the priority and the pointer and entry updates. A port
// takes its turn when either channel can be granted, and alternates between
// them when both can. A coherent request that waits for a busy line reserves
// that line in the entry, which keeps the line after it retires until the
// reserving port is granted it and hands the entry over to that grant. The
// grant and the write-buffer allocation are registered and then fanned out.
module fsb_arb
  import fsb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // requests presented by the ports, AR as channel 0 and AW as channel 1
  input  logic [NUM_REQ-1:0][1:0]             present_valid,
  input  logic [NUM_REQ-1:0][1:0][3:0]        present_kind,
  input  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] present_addr,
  input  logic [NUM_REQ-1:0][1:0][ID_W-1:0]   present_id,

  // resources
  input  logic [NUM_CLUSTERS-1:0]             ac_busy,
  input  logic                                wb_full,
  input  logic                                wb_one_free,
  input  logic [4:0]                          wb_free_slot,
  input  logic [4:0]                          wb_free_next_slot,
  input  logic                                wb_link_down,
  output logic                                wb_alloc_valid,
  output logic                                wb_alloc_two,
  output logic [19:0]                         wb_alloc_line,
  output logic                                wb_alloc_snoop,
  output logic                                wb_alloc_data,
  output logic                                wb_alloc_pred_valid,
  output logic [4:0]                          wb_alloc_pred,
  input  logic                                io_slot_free,
  input  logic [4:0]                          io_slot,
  input  logic                                dram_queue_full,
  input  logic [NUM_ENTRIES-1:0]              retire,
  input  logic [NUM_ENTRIES-1:0]              entry_hold,
  input  logic [NUM_ENTRIES-1:0]              entry_lost,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_merge_wait,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_line_wait,
  input  logic [NUM_ENTRIES-1:0][4:0]         entry_wb_slot,

  // registered grant
  output logic                                grant_valid,
  output logic [NUM_REQ-1:0]                  grant_port,
  output logic [3:0]                          grant_kind,
  output logic [ADDR_W-1:0]                   grant_addr,
  output logic [ID_W-1:0]                     grant_id,
  output logic                                grant_has_entry,
  output logic [2:0]                          grant_entry,
  output logic                                grant_redirect,
  output logic                                grant_drop,
  output logic [4:0]                          grant_wb_slot,
  output logic [4:0]                          grant_w_slot,
  output logic [4:0]                          grant_io_slot,

  // table state
  output logic [NUM_ENTRIES-1:0]              entry_busy,
  output logic [NUM_ENTRIES-1:0][LINE_W-1:0]  entry_line
);

  // request copies
  logic [NUM_REQ-1:0][1:0]             channel_q;
  logic [NUM_REQ-1:0][1:0][3:0]        kind_q;
  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] addr_q;
  logic [NUM_REQ-1:0][1:0][ID_W-1:0]   id_q;

  // match matrix, pointer and table
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] match;
  logic [NUM_REQ-1:0]                 prefer_aw_q;
  logic [NUM_REQ-1:0]                 pointer_q;
  logic [NUM_REQ-1:0]                 recent1_q;
  logic [NUM_REQ-1:0]                 recent2_q;
  logic                               recent_coherent_q;
  logic [NUM_CLUSTERS-1:0]            ac_busy_q;
  logic [NUM_ENTRIES-1:0]             busy_q;
  logic [NUM_ENTRIES-1:0]             coherent_q;
  logic [NUM_ENTRIES-1:0]             retire_q;
  logic [NUM_ENTRIES-1:0][LINE_W-1:0] line_q;
  logic [NUM_ENTRIES-1:0]             reserved_q;
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] reserved_port_q;

  // Address compares of the copies, made a cycle ahead: each presented
  // request against every line as this cycle's grant leaves it, and against
  // the grant itself.
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] line_equal_q;
  logic [NUM_REQ-1:0][1:0]                  grant_equal_q;

  // request classes of each channel
  logic [NUM_REQ-1:0][1:0] coherent;
  logic [NUM_REQ-1:0][1:0] needs_entry;
  logic [NUM_REQ-1:0][1:0] needs_wb;
  logic [NUM_REQ-1:0][1:0] needs_slot;
  logic [NUM_REQ-1:0][1:0] needs_dram;
  logic [NUM_REQ-1:0][1:0] needs_two;
  logic [NUM_REQ-1:0][1:0] write_back;
  logic [NUM_REQ-1:0][1:0] follows;
  logic [NUM_REQ-1:0][1:0] redirect;
  logic [NUM_REQ-1:0][1:0] drop;
  logic                    recent_line;
  logic [NUM_REQ-1:0][NUM_CLUSTERS-1:0] targets;

  // The entry granted last cycle is not yet in the match matrix, and its snoop
  // of the write-back's port has just gone out. A write-back joins it only if
  // its write-buffer slot, allocated in this cycle, is taken.
  assign recent_line = grant_kind == REQ_MAKE_UNIQUE || grant_kind == REQ_WRITE_LINE_UNIQUE;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          match[r][ch][e] = busy_q[e] && coherent_q[e] && !retire_q[e] && line_equal_q[r][ch][e];
        end
        coherent[r][ch] = req_coherent(kind_q[r][ch]);
        needs_wb[r][ch] = req_needs_wb(kind_q[r][ch]);
        needs_dram[r][ch] = kind_q[r][ch] == REQ_READ_NO_SNOOP;
        needs_entry[r][ch] = coherent[r][ch] || (needs_dram[r][ch] && r != REQ_IO);
        needs_slot[r][ch] = r == REQ_IO && (needs_dram[r][ch] || kind_q[r][ch] == REQ_READ_ONCE);
        needs_two[r][ch] = kind_q[r][ch] == REQ_WRITE_UNIQUE;
        write_back[r][ch] = kind_q[r][ch] == REQ_WRITE_BACK;
        follows[r][ch] = recent_coherent_q && grant_valid && grant_equal_q[r][ch];
        redirect[r][ch] = write_back[r][ch] && r < NUM_CLUSTERS
                       && (|(match[r][ch] & entry_merge_wait[r % NUM_CLUSTERS] & ~entry_lost)
                           || (follows[r][ch] && !recent_line && !wb_link_down));
        drop[r][ch] = write_back[r][ch] && r < NUM_CLUSTERS
                   && (|(match[r][ch] & entry_line_wait[r % NUM_CLUSTERS] & ~entry_lost)
                       || (follows[r][ch] && recent_line && !wb_link_down));
      end
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        targets[r][p] = p != r;
      end
    end
  end

  // masks
  logic [NUM_REQ-1:0][1:0] same_line;
  logic [NUM_REQ-1:0]      snoop_busy;
  logic [NUM_REQ-1:0][1:0] channel_eligible;
  logic [NUM_REQ-1:0]      eligible;
  logic [NUM_REQ-1:0]      pick_aw;
  logic                    table_full;

  logic [NUM_ENTRIES-1:0] taken;

  assign taken = (busy_q & ~retire_q) | entry_hold | reserved_q;
  assign table_full = &taken;

  // Reserved lines. A retired entry whose reservation still holds is handed
  // over to the reserving port's request for its line, which therefore never
  // waits for a free entry.
  logic [NUM_ENTRIES-1:0]                   handover_ready;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] reserved_other;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] reserved_own;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] handover_match;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] handover;
  logic [NUM_REQ-1:0][1:0]                  handover_any;

  assign handover_ready = reserved_q & ~(busy_q & ~retire_q) & ~entry_hold;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          reserved_other[r][ch][e] = reserved_q[e] && !reserved_port_q[e][r] && line_equal_q[r][ch][e];
          reserved_own[r][ch][e] = reserved_q[e] && reserved_port_q[e][r] && line_equal_q[r][ch][e] && coherent[r][ch];
          handover_match[r][ch][e] = reserved_own[r][ch][e] && handover_ready[e];
        end
        handover[r][ch] = handover_match[r][ch] & (~handover_match[r][ch] + NUM_ENTRIES'(1));
        handover_any[r][ch] = |handover_match[r][ch];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      snoop_busy[r] = |(ac_busy_q & targets[r]);
      for (int ch = 0; ch < 2; ch++) begin
        same_line[r][ch] = |(match[r][ch] | reserved_other[r][ch]);
        channel_eligible[r][ch] = channel_q[r][ch]
                                && !(coherent[r][ch] && (same_line[r][ch] || snoop_busy[r]))
                                && !(needs_entry[r][ch] && table_full && !handover_any[r][ch])
                                && !(needs_wb[r][ch] && wb_full && !redirect[r][ch] && !drop[r][ch])
                                && !(needs_two[r][ch] && wb_one_free)
                                && !(needs_slot[r][ch] && !io_slot_free)
                                && !(needs_dram[r][ch] && dram_queue_full);
      end
      eligible[r] = |channel_eligible[r] && !recent1_q[r] && !recent2_q[r];
      pick_aw[r] = channel_eligible[r][1] && (!channel_eligible[r][0] || prefer_aw_q[r]);
    end
  end

  // round robin from the last grantee; a corrupt pointer counts as its lowest set bit
  logic [NUM_REQ-1:0] last;
  logic [NUM_REQ-1:0] above;
  logic [NUM_REQ-1:0] upper;
  logic [NUM_REQ-1:0] grant;

  assign last = pointer_q == '0 ? NUM_REQ'(1) : pointer_q & (~pointer_q + NUM_REQ'(1));
  assign above = ~((last << 1) - NUM_REQ'(1));
  assign upper = eligible & above;
  assign grant = upper != '0 ? upper & (~upper + NUM_REQ'(1)) : eligible & (~eligible + NUM_REQ'(1));

  // granted request
  logic [3:0]        granted_kind;
  logic [ADDR_W-1:0] granted_addr;
  logic [ID_W-1:0]   granted_id;
  logic              granted_entry;
  logic              granted_coherent;
  logic              granted_redirect;
  logic              granted_drop;
  logic              granted_handover;
  logic [NUM_ENTRIES-1:0] granted_handover_entry;
  logic [NUM_ENTRIES-1:0] granted_reserved;
  logic [NUM_CLUSTERS-1:0] granted_targets;

  always_comb begin
    granted_kind = '0;
    granted_addr = '0;
    granted_id = '0;
    granted_entry = 1'b0;
    granted_coherent = 1'b0;
    granted_redirect = 1'b0;
    granted_drop = 1'b0;
    granted_handover = 1'b0;
    granted_handover_entry = '0;
    granted_reserved = '0;
    granted_targets = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (grant[r]) begin
        granted_handover |= handover_any[r][pick_aw[r]];
        granted_handover_entry |= handover[r][pick_aw[r]];
        granted_reserved |= reserved_own[r][pick_aw[r]];
        granted_kind |= kind_q[r][pick_aw[r]];
        granted_addr |= addr_q[r][pick_aw[r]];
        granted_id |= id_q[r][pick_aw[r]];
        granted_entry |= needs_entry[r][pick_aw[r]];
        granted_coherent |= coherent[r][pick_aw[r]];
        granted_redirect |= redirect[r][pick_aw[r]];
        granted_drop |= drop[r][pick_aw[r]];
        granted_targets |= targets[r];
      end
    end
  end

  // Dirty-line slot of the coherent request that holds each request's line.
  // A write-back joins it, and a write with a slot of its own drains after
  // it. An entry granted in the last cycle shows the grant's slot, because
  // the table has not taken it yet.
  logic [NUM_REQ-1:0][1:0][2:0] join_entry;
  logic [NUM_REQ-1:0][1:0][4:0] join_slot;
  logic [NUM_REQ-1:0][1:0]      line_held;
  logic [2:0]                   joined_entry;
  logic [4:0]                   joined_slot;
  logic                         granted_line_held;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        join_entry[r][ch] = '0;
        join_slot[r][ch] = '0;
        line_held[r][ch] = follows[r][ch] || |(match[r][ch] & ~entry_lost);
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (match[r][ch][e] && !entry_lost[e]) begin
            join_entry[r][ch] = 3'(e);
            join_slot[r][ch] = entry_wb_slot[e];
          end
        end
        if (follows[r][ch]) begin
          join_entry[r][ch] = grant_entry;
          join_slot[r][ch] = grant_wb_slot;
        end
      end
    end
    joined_entry = '0;
    joined_slot = '0;
    granted_line_held = 1'b0;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (grant[r]) begin
        joined_entry |= join_entry[r][pick_aw[r]];
        joined_slot |= join_slot[r][pick_aw[r]];
        granted_line_held |= line_held[r][pick_aw[r]];
      end
    end
  end

  // free entry, or the reserved entry of a handover
  logic [NUM_ENTRIES-1:0] free_onehot;
  logic [NUM_ENTRIES-1:0] alloc_onehot;
  logic [2:0]             free_index;
  logic [2:0]             handover_index;

  assign free_onehot = ~taken & (taken + NUM_ENTRIES'(1));
  assign alloc_onehot = granted_handover ? granted_handover_entry : free_onehot;

  always_comb begin
    free_index = '0;
    handover_index = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (free_onehot[e]) begin
        free_index = 3'(e);
      end
      if (granted_handover_entry[e]) begin
        handover_index = 3'(e);
      end
    end
  end

  // request copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      kind_q <= '0;
      addr_q <= '0;
      id_q <= '0;
    end else begin
      channel_q <= present_valid;
      kind_q <= present_kind;
      addr_q <= present_addr;
      id_q <= present_id;
    end
  end

  // the presented requests against every copy, for whichever is granted
  logic [NUM_REQ-1:0][1:0][NUM_REQ-1:0][1:0] copy_equal;
  logic [NUM_REQ-1:0][1:0]                  granted_equal;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        granted_equal[r][ch] = 1'b0;
        for (int g = 0; g < NUM_REQ; g++) begin
          for (int gch = 0; gch < 2; gch++) begin
            copy_equal[r][ch][g][gch] = present_addr[r][ch][ADDR_W-1:6] == addr_q[g][gch][ADDR_W-1:6];
          end
          granted_equal[r][ch] |= grant[g] && pick_aw[g] && copy_equal[r][ch][g][1];
          granted_equal[r][ch] |= grant[g] && !pick_aw[g] && copy_equal[r][ch][g][0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_equal_q <= '1;
      grant_equal_q <= '1;
    end else begin
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int ch = 0; ch < 2; ch++) begin
          grant_equal_q[r][ch] <= granted_equal[r][ch];
          for (int e = 0; e < NUM_ENTRIES; e++) begin
            if (granted_entry && alloc_onehot[e]) begin
              line_equal_q[r][ch][e] <= granted_equal[r][ch];
            end else begin
              line_equal_q[r][ch][e] <= line_q[e] == present_addr[r][ch][ADDR_W-1:6];
            end
          end
        end
      end
    end
  end

  // pointer, recent grants and snoop channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= NUM_REQ'(1);
      prefer_aw_q <= '0;
      recent1_q <= '0;
      recent2_q <= '0;
      recent_coherent_q <= 1'b0;
      ac_busy_q <= '0;
    end else begin
      if (grant != '0) begin
        pointer_q <= grant;
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        if (grant[r]) begin
          prefer_aw_q[r] <= !pick_aw[r];
        end
      end
      recent1_q <= grant;
      recent2_q <= recent1_q;
      recent_coherent_q <= granted_coherent;
      ac_busy_q <= ac_busy | (granted_coherent ? granted_targets : '0);
    end
  end

  // Table entries. A retire arrives registered and frees its entry for the
  // grant of that cycle; a repeat of it in that cycle is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      coherent_q <= '0;
      retire_q <= '0;
      line_q <= '0;
    end else begin
      retire_q <= retire & busy_q & ~retire_q;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (granted_entry && alloc_onehot[e]) begin
          busy_q[e] <= 1'b1;
          coherent_q[e] <= granted_coherent;
          line_q[e] <= granted_addr[ADDR_W-1:6];
        end else if (retire_q[e]) begin
          busy_q[e] <= 1'b0;
        end
      end
    end
  end

  // Reservations. Of the ports whose coherent request waits for a busy entry
  // without a reservation, the first after the last grantee takes it. It
  // ends when that port is granted a request for the line, or no longer
  // presents one. A port in its two cycles after a grant may still present
  // the copy of the request just granted, which would reserve its own line,
  // so it takes no reservation then.
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waiter;
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waiter_upper;
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waiter_first;
  logic [NUM_ENTRIES-1:0]              reserved_present;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      reserved_present[e] = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        waiter[e][r] = 1'b0;
        for (int ch = 0; ch < 2; ch++) begin
          waiter[e][r] |= channel_q[r][ch] && coherent[r][ch] && match[r][ch][e] && !recent1_q[r] && !recent2_q[r];
          reserved_present[e] |= reserved_port_q[e][r] && channel_q[r][ch] && coherent[r][ch] && line_equal_q[r][ch][e];
        end
      end
      waiter_upper[e] = waiter[e] & above;
      waiter_first[e] = waiter_upper[e] != '0 ? waiter_upper[e] & (~waiter_upper[e] + NUM_REQ'(1))
                                              : waiter[e] & (~waiter[e] + NUM_REQ'(1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      reserved_port_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (reserved_q[e]) begin
          if (granted_reserved[e] || !reserved_present[e]) begin
            reserved_q[e] <= 1'b0;
          end
        end else if (waiter[e] != '0) begin
          reserved_q[e] <= 1'b1;
          reserved_port_q[e] <= waiter_first[e];
        end
      end
    end
  end

  // grant register and the write-buffer allocation, a cycle after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_kind <= '0;
      grant_addr <= '0;
      grant_id <= '0;
      grant_has_entry <= 1'b0;
      grant_entry <= '0;
      grant_redirect <= 1'b0;
      grant_drop <= 1'b0;
      grant_wb_slot <= '0;
      grant_w_slot <= '0;
      grant_io_slot <= '0;
      wb_alloc_valid <= 1'b0;
      wb_alloc_two <= 1'b0;
      wb_alloc_snoop <= 1'b0;
      wb_alloc_data <= 1'b0;
      wb_alloc_pred_valid <= 1'b0;
      wb_alloc_pred <= '0;
    end else begin
      grant_valid <= grant != '0;
      grant_port <= grant;
      grant_kind <= granted_kind;
      grant_addr <= granted_addr;
      grant_id <= granted_id;
      grant_has_entry <= granted_entry;
      grant_entry <= granted_redirect ? joined_entry : granted_handover ? handover_index : free_index;
      grant_redirect <= granted_redirect;
      grant_drop <= granted_drop;
      grant_wb_slot <= wb_free_slot;
      grant_w_slot <= granted_redirect ? joined_slot : granted_kind == REQ_WRITE_UNIQUE ? wb_free_next_slot : wb_free_slot;
      grant_io_slot <= io_slot;
      wb_alloc_valid <= grant != '0 && req_needs_wb(granted_kind) && !granted_redirect && !granted_drop;
      wb_alloc_two <= granted_kind == REQ_WRITE_UNIQUE;
      wb_alloc_snoop <= granted_coherent;
      wb_alloc_data <= granted_kind inside {REQ_WRITE_NO_SNOOP, REQ_WRITE_BACK, REQ_WRITE_LINE_UNIQUE};
      wb_alloc_pred_valid <= granted_line_held && !granted_coherent;
      wb_alloc_pred <= joined_slot;
    end
  end

  assign wb_alloc_line = grant_addr[25:6];
  assign entry_busy = busy_q & ~retire_q;
  assign entry_line = line_q;

endmodule
