// Round-robin grant of one request per cycle over the four clusters and the
// I/O port. Each port's AR and AW are copied into registers together with
// their request classes and their address compares against the table lines
// and the grant, so the grant cycle holds only the eligibility terms, a flat
// priority over the requests and one select of values prepared for every
// request and channel. The table takes a granted line from the grant
// register a cycle later. A port alternates between its channels when both
// can be granted, and a coherent request that waits for a busy line reserves
// it until the port is granted the line and the entry is handed over to it.
// Writes, whose W data may wait for a read, never take the last table entry
// or write-buffer slot that a read needs.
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
  input  logic [31:0]                         wb_slot_freed,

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

  // request classes, decoded from the kind as it is copied
  typedef struct packed {
    logic coherent;
    logic needs_wb;
    logic needs_dram;
    logic needs_slot;
    logic needs_two;
    logic write_back;
    logic write;
    logic unique_write;
    logic writes_data;
  } request_class_t;

  function automatic request_class_t classify(input int port, input logic [3:0] kind);
    request_class_t decoded;
    decoded.coherent = req_coherent(kind);
    decoded.needs_wb = req_needs_wb(kind);
    decoded.needs_dram = kind == REQ_READ_NO_SNOOP;
    decoded.needs_slot = port == REQ_IO && (kind == REQ_READ_NO_SNOOP || kind == REQ_READ_ONCE);
    decoded.needs_two = kind == REQ_WRITE_UNIQUE;
    decoded.write_back = kind == REQ_WRITE_BACK;
    decoded.write = kind[3];
    decoded.unique_write = kind == REQ_WRITE_UNIQUE || kind == REQ_WRITE_LINE_UNIQUE;
    decoded.writes_data = kind inside {REQ_WRITE_NO_SNOOP, REQ_WRITE_BACK, REQ_WRITE_LINE_UNIQUE};
    return decoded;
  endfunction

  // request copies
  logic [NUM_REQ-1:0][1:0]             channel_q;
  logic [NUM_REQ-1:0][1:0][3:0]        kind_q;
  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] addr_q;
  logic [NUM_REQ-1:0][1:0][ID_W-1:0]   id_q;
  request_class_t [NUM_REQ-1:0][1:0]   class_q;

  // match matrix, pointer and table
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] match;
  logic [NUM_REQ-1:0]                 prefer_aw_q;
  logic [NUM_REQ-1:0]                 pointer_q;
  logic [NUM_REQ-1:0]                 recent1_q;
  logic [NUM_REQ-1:0]                 recent2_q;
  logic [NUM_REQ-1:0][1:0]            granted1_q;
  logic [NUM_REQ-1:0][1:0]            granted2_q;
  logic                               recent_coherent_q;
  logic [NUM_CLUSTERS-1:0]            ac_busy_q;
  logic [NUM_ENTRIES-1:0]             busy_q;
  logic [NUM_ENTRIES-1:0]             coherent_q;
  logic [NUM_ENTRIES-1:0]             retire_q;
  logic [NUM_ENTRIES-1:0][LINE_W-1:0] line_q;
  logic [NUM_ENTRIES-1:0][LINE_W-1:0] table_line;
  logic [NUM_ENTRIES-1:0]             reserved_q;
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] reserved_port_q;

  // Table terms that the eligibility reads are kept as registers beside the
  // entries they are made of, because the grant cycle has no time to form
  // them. Each always equals its expression in the entry registers:
  //   live_q      busy & coherent & ~retire
  //   occupied_q  (busy & ~retire) | reserved
  //   vacated_q   reserved & ~(busy & ~retire)
  logic [NUM_ENTRIES-1:0]             live_q;
  logic [NUM_ENTRIES-1:0]             occupied_q;
  logic [NUM_ENTRIES-1:0]             vacated_q;

  // Address compares of the copies, made a cycle ahead: each presented
  // request against every line as this cycle's grant leaves it, and against
  // the grant itself.
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] line_equal_q;
  logic [NUM_REQ-1:0][1:0]                  grant_equal_q;

  // Table reserve. WriteUnique and WriteLineUnique hold their entry until
  // their W data is in, which may wait for a read of their own master, so
  // they may hold at most seven entries and the last one is left to reads.
  // The entries that stay from one cycle to the next are counted into two
  // registered compares, and the grant register adds the entry just taken.
  // Each entry's kind and dirty-line slot are marked from the grant register
  // as well, so that the grant's table write enable drives nothing more.
  logic [NUM_ENTRIES-1:0] entry_granted;
  logic                   grant_unique;
  logic [NUM_ENTRIES-1:0] unique_q;
  logic [NUM_ENTRIES-1:0] unique_entry;
  logic [NUM_ENTRIES-1:0] unique_keep;
  logic [3:0]             unique_count;
  logic                   unique_five_q;
  logic                   unique_six_q;
  logic                   unique_room;

  assign grant_unique = grant_valid && grant_has_entry
                     && (grant_kind == REQ_WRITE_UNIQUE || grant_kind == REQ_WRITE_LINE_UNIQUE);
  assign unique_room = unique_five_q || (unique_six_q && !grant_unique);

  always_comb begin
    unique_count = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entry_granted[e] = grant_valid && grant_has_entry && grant_entry == 3'(e);
      unique_entry[e] = entry_granted[e] ? grant_unique : unique_q[e];
      unique_keep[e] = busy_q[e] && !retire_q[e] && !retire[e] && unique_entry[e];
      unique_count += 4'(unique_keep[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unique_q <= '0;
      unique_five_q <= 1'b1;
      unique_six_q <= 1'b1;
    end else begin
      unique_q <= unique_entry;
      unique_five_q <= unique_count <= 4'd5;
      unique_six_q <= unique_count <= 4'd6;
    end
  end

  // Dirty-line slots still held. A slot number that the write buffer has
  // freed may already belong to an unrelated write, so a write with a slot
  // of its own follows an entry's slot only until it is freed.
  logic [NUM_ENTRIES-1:0] slot_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_held_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (entry_granted[e]) begin
          slot_held_q[e] <= recent_coherent_q;
        end else if (wb_slot_freed[entry_wb_slot[e]]) begin
          slot_held_q[e] <= 1'b0;
        end
      end
    end
  end

  // request classes of each channel
  logic [NUM_REQ-1:0][1:0] coherent;
  logic [NUM_REQ-1:0][1:0] needs_entry;
  logic [NUM_REQ-1:0][1:0] needs_wb;
  logic [NUM_REQ-1:0][1:0] needs_slot;
  logic [NUM_REQ-1:0][1:0] needs_dram;
  logic [NUM_REQ-1:0][1:0] needs_two;
  logic [NUM_REQ-1:0][1:0] write_back;
  logic [NUM_REQ-1:0][1:0] write;
  logic [NUM_REQ-1:0][1:0] unique_write;
  logic [NUM_REQ-1:0][1:0] unique_wait;
  logic [NUM_REQ-1:0][1:0] follows;
  logic [NUM_REQ-1:0][1:0] redirect;
  logic [NUM_REQ-1:0][1:0] drop;
  logic [NUM_REQ-1:0][1:0] merged;
  logic                    recent_line;

  // The entry granted last cycle is not yet in the match matrix, and its snoop
  // of the write-back's port has just gone out. A write-back joins it only if
  // its write-buffer slot, allocated in this cycle, is taken.
  assign recent_line = grant_kind == REQ_MAKE_UNIQUE || grant_kind == REQ_WRITE_LINE_UNIQUE;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          match[r][ch][e] = live_q[e] && line_equal_q[r][ch][e];
        end
        coherent[r][ch] = class_q[r][ch].coherent;
        needs_wb[r][ch] = class_q[r][ch].needs_wb;
        needs_dram[r][ch] = class_q[r][ch].needs_dram;
        needs_entry[r][ch] = coherent[r][ch] || (needs_dram[r][ch] && r != REQ_IO);
        needs_slot[r][ch] = class_q[r][ch].needs_slot;
        needs_two[r][ch] = class_q[r][ch].needs_two;
        write_back[r][ch] = class_q[r][ch].write_back;
        write[r][ch] = class_q[r][ch].write;
        unique_write[r][ch] = class_q[r][ch].unique_write;
        unique_wait[r][ch] = unique_write[r][ch] && !unique_room;
        follows[r][ch] = recent_coherent_q && grant_valid && grant_equal_q[r][ch];
        redirect[r][ch] = write_back[r][ch] && r < NUM_CLUSTERS
                       && (|(match[r][ch] & entry_merge_wait[r % NUM_CLUSTERS] & ~entry_lost)
                           || (follows[r][ch] && !recent_line && !wb_link_down));
        drop[r][ch] = write_back[r][ch] && r < NUM_CLUSTERS
                   && (|(match[r][ch] & entry_line_wait[r % NUM_CLUSTERS] & ~entry_lost)
                       || (follows[r][ch] && recent_line && !wb_link_down));

        // redirect or drop, without the recent line to tell them apart
        merged[r][ch] = write_back[r][ch] && r < NUM_CLUSTERS
                     && (|(match[r][ch] & (entry_merge_wait[r % NUM_CLUSTERS] | entry_line_wait[r % NUM_CLUSTERS])
                           & ~entry_lost)
                         || (follows[r][ch] && !wb_link_down));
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
  logic                    wb_short;

  logic [NUM_ENTRIES-1:0] taken;

  assign taken = occupied_q | entry_hold;
  assign table_full = &taken;

  // A write that takes slots of its own leaves at least one free, so that a
  // coherent read always finds its dirty-line slot. A WriteUnique may take
  // the last one as its own dirty-line slot, which its snoop frees or fills
  // without W data.
  assign wb_short = wb_full || wb_one_free;

  // Reserved lines. A retired entry whose reservation still holds is handed
  // over to the reserving port's request for its line, which therefore never
  // waits for a free entry.
  logic [NUM_ENTRIES-1:0]                   handover_ready;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] reserved_other;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] reserved_own;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] handover_match;
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] handover;
  logic [NUM_REQ-1:0][1:0]                  handover_any;
  logic [NUM_REQ-1:0][1:0][2:0]             handover_index;

  assign handover_ready = vacated_q & ~entry_hold;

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
        handover_index[r][ch] = '0;
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (handover[r][ch][e]) begin
            handover_index[r][ch] = 3'(e);
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      snoop_busy[r] = 1'b0;
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        if (p != r) begin
          snoop_busy[r] |= ac_busy_q[p];
        end
      end
      for (int ch = 0; ch < 2; ch++) begin
        same_line[r][ch] = |(match[r][ch] | reserved_other[r][ch]);
        channel_eligible[r][ch] = channel_q[r][ch]
                                && !(coherent[r][ch] && (same_line[r][ch] || snoop_busy[r]))
                                && !(needs_entry[r][ch] && table_full && !handover_any[r][ch])
                                && !unique_wait[r][ch]
                                && !(needs_wb[r][ch] && !merged[r][ch] && (write[r][ch] ? wb_short : wb_full))
                                && !(needs_slot[r][ch] && !io_slot_free)
                                && !(needs_dram[r][ch] && dram_queue_full);
      end
      eligible[r] = |channel_eligible[r] && !recent1_q[r] && !recent2_q[r];
      pick_aw[r] = channel_eligible[r][1] && (!channel_eligible[r][0] || prefer_aw_q[r]);
    end
  end

  // Round robin from the last grantee as a flat priority: ahead[s][r] is set
  // when request s comes before request r. A corrupt pointer counts as its
  // lowest set bit and a zero pointer as requester 0.
  logic [NUM_REQ-1:0]              last;
  logic [NUM_REQ-1:0][NUM_REQ-1:0] ahead;
  logic [NUM_REQ-1:0]              grant;
  logic                            grant_any;
  logic [NUM_REQ-1:0][1:0]         select;

  assign last = pointer_q == '0 ? NUM_REQ'(1) : pointer_q & (~pointer_q + NUM_REQ'(1));

  always_comb begin
    for (int s = 0; s < NUM_REQ; s++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        ahead[s][r] = 1'b0;
        for (int l = 0; l < NUM_REQ; l++) begin
          if ((s + NUM_REQ - 1 - l) % NUM_REQ < (r + NUM_REQ - 1 - l) % NUM_REQ) begin
            ahead[s][r] |= last[l];
          end
        end
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      grant[r] = eligible[r];
      for (int s = 0; s < NUM_REQ; s++) begin
        if (s != r) begin
          grant[r] &= !(eligible[s] && ahead[s][r]);
        end
      end
      select[r][0] = grant[r] && !pick_aw[r];
      select[r][1] = grant[r] && pick_aw[r];
    end
  end

  // The priority is a total order, so a request is granted whenever one is
  // eligible, and the pointer and grant_valid need not wait for the grant.
  assign grant_any = eligible != '0;

  // Dirty-line slot of the coherent request that holds each request's line.
  // A write-back joins it, and a write with a slot of its own drains after
  // it while it is held. An entry granted in the last cycle shows the
  // grant's slot, because the table has not taken it yet.
  logic [NUM_ENTRIES-1:0]       slot_source;
  logic [NUM_REQ-1:0][1:0][2:0] join_entry;
  logic [NUM_REQ-1:0][1:0][4:0] join_slot;
  logic [NUM_REQ-1:0][1:0]      line_held;

  assign slot_source = live_q & slot_held_q & ~entry_lost;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        join_entry[r][ch] = '0;
        join_slot[r][ch] = '0;
        line_held[r][ch] = follows[r][ch] || |(line_equal_q[r][ch] & slot_source);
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
  end

  // free entry
  logic [NUM_ENTRIES-1:0] free_onehot;
  logic [2:0]             free_index;

  assign free_onehot = ~taken & (taken + NUM_ENTRIES'(1));

  always_comb begin
    free_index = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (free_onehot[e]) begin
        free_index = 3'(e);
      end
    end
  end

  // what each request and channel would write if granted
  logic [NUM_REQ-1:0][1:0][NUM_ENTRIES-1:0] table_write;
  logic [NUM_REQ-1:0][1:0][2:0]             entry_index;
  logic [NUM_REQ-1:0][1:0][4:0]             w_slot;
  logic [NUM_REQ-1:0][1:0]                  alloc_valid;
  logic [NUM_REQ-1:0][1:0]                  pred_valid;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        table_write[r][ch] = !needs_entry[r][ch] ? '0 : handover_any[r][ch] ? handover[r][ch] : free_onehot;
        entry_index[r][ch] = redirect[r][ch] ? join_entry[r][ch]
                           : handover_any[r][ch] ? handover_index[r][ch] : free_index;
        w_slot[r][ch] = redirect[r][ch] ? join_slot[r][ch] : needs_two[r][ch] ? wb_free_next_slot : wb_free_slot;
        alloc_valid[r][ch] = needs_wb[r][ch] && !merged[r][ch];
        pred_valid[r][ch] = line_held[r][ch] && !coherent[r][ch];
      end
    end
  end

  // granted request, one AND-OR level after the select
  logic [3:0]              granted_kind;
  logic [ADDR_W-1:0]       granted_addr;
  logic [ID_W-1:0]         granted_id;
  logic                    granted_entry;
  logic                    granted_coherent;
  logic                    granted_redirect;
  logic                    granted_drop;
  logic                    granted_two;
  logic                    granted_data;
  logic                    granted_alloc;
  logic                    granted_pred;
  logic [2:0]              granted_index;
  logic [4:0]              granted_w_slot;
  logic [4:0]              joined_slot;
  logic [NUM_ENTRIES-1:0]  granted_reserved;
  logic [NUM_ENTRIES-1:0]  entry_write;
  logic [NUM_CLUSTERS-1:0] granted_snoop;

  always_comb begin
    granted_kind = '0;
    granted_addr = '0;
    granted_id = '0;
    granted_entry = 1'b0;
    granted_coherent = 1'b0;
    granted_redirect = 1'b0;
    granted_drop = 1'b0;
    granted_two = 1'b0;
    granted_data = 1'b0;
    granted_alloc = 1'b0;
    granted_pred = 1'b0;
    granted_index = '0;
    granted_w_slot = '0;
    joined_slot = '0;
    granted_reserved = '0;
    entry_write = '0;
    granted_snoop = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        granted_kind |= {4{select[r][ch]}} & kind_q[r][ch];
        granted_addr |= {ADDR_W{select[r][ch]}} & addr_q[r][ch];
        granted_id |= {ID_W{select[r][ch]}} & id_q[r][ch];
        granted_entry |= select[r][ch] && needs_entry[r][ch];
        granted_coherent |= select[r][ch] && coherent[r][ch];
        granted_redirect |= select[r][ch] && redirect[r][ch];
        granted_drop |= select[r][ch] && drop[r][ch];
        granted_two |= select[r][ch] && needs_two[r][ch];
        granted_data |= select[r][ch] && class_q[r][ch].writes_data;
        granted_alloc |= select[r][ch] && alloc_valid[r][ch];
        granted_pred |= select[r][ch] && pred_valid[r][ch];
        granted_index |= {3{select[r][ch]}} & entry_index[r][ch];
        granted_w_slot |= {5{select[r][ch]}} & w_slot[r][ch];
        joined_slot |= {5{select[r][ch]}} & join_slot[r][ch];
        granted_reserved |= {NUM_ENTRIES{select[r][ch]}} & reserved_own[r][ch];
        entry_write |= {NUM_ENTRIES{select[r][ch]}} & table_write[r][ch];
        for (int p = 0; p < NUM_CLUSTERS; p++) begin
          if (p != r) begin
            granted_snoop[p] |= select[r][ch] && coherent[r][ch];
          end
        end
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
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int ch = 0; ch < 2; ch++) begin
          class_q[r][ch] <= classify(r, '0);
        end
      end
    end else begin
      channel_q <= present_valid;
      kind_q <= present_kind;
      addr_q <= present_addr;
      id_q <= present_id;
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int ch = 0; ch < 2; ch++) begin
          class_q[r][ch] <= classify(r, present_kind[r][ch]);
        end
      end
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
            granted_equal[r][ch] |= select[g][gch] && copy_equal[r][ch][g][gch];
          end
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
            if (entry_write[e]) begin
              line_equal_q[r][ch][e] <= granted_equal[r][ch];
            end else begin
              line_equal_q[r][ch][e] <= table_line[e] == present_addr[r][ch][ADDR_W-1:6];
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
      granted1_q <= '0;
      granted2_q <= '0;
      recent_coherent_q <= 1'b0;
      ac_busy_q <= '0;
    end else begin
      if (grant_any) begin
        pointer_q <= grant;
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        if (grant[r]) begin
          prefer_aw_q[r] <= !pick_aw[r];
        end
      end
      recent1_q <= grant;
      recent2_q <= recent1_q;
      granted1_q <= select;
      granted2_q <= granted1_q;
      recent_coherent_q <= granted_coherent;
      ac_busy_q <= ac_busy | granted_snoop;
    end
  end

  // Reservations. Of the ports whose coherent request waits for a busy entry
  // without a reservation, the first after the last grantee takes it. It
  // ends when that port is granted a request for the line, or no longer
  // presents one. In the two cycles after a grant the granted channel's copy
  // is still the request just granted, which would reserve its own line, so
  // that copy takes no reservation then. A WriteUnique or WriteLineUnique
  // that waits for the table reserve neither takes nor keeps one, because a
  // retired entry kept for it would hold the entry left to reads.
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waiter;
  logic [NUM_ENTRIES-1:0][NUM_REQ-1:0] waiter_first;
  logic [NUM_ENTRIES-1:0]              reserved_present;
  logic [NUM_ENTRIES-1:0]              reserved_next;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      reserved_present[e] = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        waiter[e][r] = 1'b0;
        for (int ch = 0; ch < 2; ch++) begin
          waiter[e][r] |= channel_q[r][ch] && coherent[r][ch] && match[r][ch][e] && !unique_wait[r][ch]
                       && !granted1_q[r][ch] && !granted2_q[r][ch];
          reserved_present[e] |= reserved_port_q[e][r] && channel_q[r][ch] && coherent[r][ch] && line_equal_q[r][ch][e]
                               && !unique_wait[r][ch];
        end
      end
      for (int r = 0; r < NUM_REQ; r++) begin
        waiter_first[e][r] = waiter[e][r];
        for (int s = 0; s < NUM_REQ; s++) begin
          if (s != r) begin
            waiter_first[e][r] &= !(waiter[e][s] && ahead[s][r]);
          end
        end
      end
      if (reserved_q[e]) begin
        reserved_next[e] = !granted_reserved[e] && reserved_present[e];
      end else begin
        reserved_next[e] = waiter[e] != '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      reserved_port_q <= '0;
    end else begin
      reserved_q <= reserved_next;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (!reserved_q[e] && waiter[e] != '0) begin
          reserved_port_q[e] <= waiter_first[e];
        end
      end
    end
  end

  // Table entries. A retire arrives registered and frees its entry for the
  // grant of that cycle; a repeat of it in that cycle is ignored. An entry's
  // line register is written from the grant register in the cycle after its
  // grant, and the grant register stands in for it in that cycle.
  logic [NUM_ENTRIES-1:0] busy_next;
  logic [NUM_ENTRIES-1:0] coherent_next;
  logic [NUM_ENTRIES-1:0] retire_next;

  always_comb begin
    retire_next = retire & busy_q & ~retire_q;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      busy_next[e] = entry_write[e] || (busy_q[e] && !retire_q[e]);
      coherent_next[e] = entry_write[e] ? granted_coherent : coherent_q[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      coherent_q <= '0;
      retire_q <= '0;
      line_q <= '0;
      live_q <= '0;
      occupied_q <= '0;
      vacated_q <= '0;
    end else begin
      busy_q <= busy_next;
      coherent_q <= coherent_next;
      retire_q <= retire_next;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (entry_granted[e]) begin
          line_q[e] <= grant_addr[ADDR_W-1:6];
        end
      end
      live_q <= busy_next & coherent_next & ~retire_next;
      occupied_q <= (busy_next & ~retire_next) | reserved_next;
      vacated_q <= reserved_next & ~(busy_next & ~retire_next);
    end
  end

  // lines as the table holds them
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      table_line[e] = entry_granted[e] ? grant_addr[ADDR_W-1:6] : line_q[e];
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
      grant_valid <= grant_any;
      grant_port <= grant;
      grant_kind <= granted_kind;
      grant_addr <= granted_addr;
      grant_id <= granted_id;
      grant_has_entry <= granted_entry;
      grant_entry <= grant_any ? granted_index : free_index;
      grant_redirect <= granted_redirect;
      grant_drop <= granted_drop;
      grant_wb_slot <= wb_free_slot;
      grant_w_slot <= grant_any ? granted_w_slot : wb_free_slot;
      grant_io_slot <= io_slot;
      wb_alloc_valid <= granted_alloc;
      wb_alloc_two <= granted_two;
      wb_alloc_snoop <= granted_coherent;
      wb_alloc_data <= granted_data;
      wb_alloc_pred_valid <= granted_pred;
      wb_alloc_pred <= joined_slot;
    end
  end

  assign wb_alloc_line = grant_addr[25:6];
  assign entry_busy = busy_q & ~retire_q;
  assign entry_line = table_line;

endmodule
