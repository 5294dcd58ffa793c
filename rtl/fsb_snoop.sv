// Snoop unit. A granted coherent request is queued on every port it snoops,
// so that each port's CR and CD beats are matched to table entries in AC
// order. Once every CR of an entry is in, the entry is combined: the data
// source, the R response bits and the next step (owner data, DRAM read,
// write-back merge or an immediate response) are decided and registered. A
// write-back that joins a waiting request holds its combine until the
// write-back's data is in the dirty-line slot.
module fsb_snoop
  import fsb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // registered grant
  input  logic                                  grant_valid,
  input  logic [NUM_REQ-1:0]                    grant_port,
  input  logic [3:0]                            grant_kind,
  input  logic [ADDR_W-1:0]                     grant_addr,
  input  logic                                  grant_has_entry,
  input  logic [2:0]                            grant_entry,
  input  logic                                  grant_redirect,

  // table
  input  logic [NUM_ENTRIES-1:0][3:0]           entry_kind,
  input  logic [NUM_ENTRIES-1:0][2:0]           entry_port,
  output logic [NUM_ENTRIES-1:0]                entry_hold,
  output logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_merge_wait,
  output logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_line_wait,
  input  logic [NUM_ENTRIES-1:0]                merge_open,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] joined,
  input  logic [NUM_ENTRIES-1:0]                write_done,
  output logic [NUM_ENTRIES-1:0]                write_retire,

  // snoops to the ports
  output logic [NUM_CLUSTERS-1:0]               snoop_valid,
  output logic [ADDR_W-1:0]                     snoop_addr,
  output logic [3:0]                            snoop_kind,

  // CR and CD from the ports
  input  logic [NUM_CLUSTERS-1:0]               resp_valid,
  input  logic [NUM_CLUSTERS-1:0][4:0]          resp_bits,
  input  logic [NUM_CLUSTERS-1:0]               data_valid,
  input  logic [NUM_CLUSTERS-1:0]               data_last,
  output logic [NUM_CLUSTERS-1:0]               data_ready,
  output logic [NUM_CLUSTERS-1:0][2:0]          data_entry,
  output logic [NUM_CLUSTERS-1:0][1:0]          data_route,
  output logic [NUM_CLUSTERS-1:0]               data_dual,
  output logic [NUM_CLUSTERS-1:0][2:0]          data_channel,

  // combine results, per entry
  output logic [NUM_ENTRIES-1:0]                entry_shared,
  output logic [NUM_ENTRIES-1:0]                entry_dirty,
  output logic [NUM_ENTRIES-1:0][1:0]           entry_route,

  // combine events, registered
  output logic [NUM_ENTRIES-1:0]                dram_push,
  output logic [NUM_ENTRIES-1:0]                respond,
  output logic [NUM_ENTRIES-1:0]                complete_line,
  output logic [NUM_ENTRIES-1:0]                complete_line_empty,
  output logic                                  snoop_error,
  output logic [NUM_ENTRIES-1:0]                line_coming
);

  localparam logic [1:0] ROUTE_DISCARD = 2'd0;
  localparam logic [1:0] ROUTE_OWNER = 2'd1;
  localparam logic [1:0] ROUTE_CAPTURE = 2'd2;
  localparam logic [1:0] ROUTE_MERGE = 2'd3;

  // snoops go out with the grant
  logic                    grant_coherent;
  logic [NUM_CLUSTERS-1:0] grant_targets;

  assign grant_coherent = grant_valid && req_coherent(grant_kind);

  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      grant_targets[p] = grant_coherent && !grant_port[p];
    end
  end

  assign snoop_valid = grant_targets;
  assign snoop_addr = grant_addr;
  assign snoop_kind = req_ac_snoop(grant_kind);

  // per-port queues of entries: CR order is AC order, CD order is CR order
  logic [NUM_CLUSTERS-1:0][7:0][2:0] cr_fifo_q;
  logic [NUM_CLUSTERS-1:0][2:0]      cr_head_q;
  logic [NUM_CLUSTERS-1:0][2:0]      cr_tail_q;
  logic [NUM_CLUSTERS-1:0][7:0][2:0] cd_fifo_q;
  logic [NUM_CLUSTERS-1:0][2:0]      cd_head_q;
  logic [NUM_CLUSTERS-1:0][2:0]      cd_tail_q;
  logic [NUM_CLUSTERS-1:0][3:0]      cd_count_q;
  logic [NUM_CLUSTERS-1:0][2:0]      cr_entry;
  logic [NUM_CLUSTERS-1:0]           cd_push;
  logic [NUM_CLUSTERS-1:0]           cd_done;
  logic [NUM_CLUSTERS-1:0][3:0]      cd_count_next;
  logic [NUM_CLUSTERS-1:0][2:0]      head_next;

  // the entry at the head of each CD order in the next cycle
  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      cr_entry[p] = cr_fifo_q[p][cr_head_q[p]];
      cd_push[p] = resp_valid[p] && resp_bits[p][CR_DATA_TRANSFER];
      cd_done[p] = data_valid[p] && data_last[p];
      cd_count_next[p] = cd_count_q[p] + 4'(cd_push[p]) - 4'(cd_done[p]);
      head_next[p] = cd_count_q[p] == 4'(cd_done[p]) ? cr_entry[p] : cd_fifo_q[p][cd_head_q[p] + 3'(cd_done[p])];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_fifo_q <= '0;
      cr_head_q <= '0;
      cr_tail_q <= '0;
      cd_fifo_q <= '0;
      cd_head_q <= '0;
      cd_tail_q <= '0;
      cd_count_q <= '0;
    end else begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        if (grant_targets[p]) begin
          cr_fifo_q[p][cr_tail_q[p]] <= grant_entry;
          cr_tail_q[p] <= cr_tail_q[p] + 3'd1;
        end
        if (resp_valid[p]) begin
          cr_head_q[p] <= cr_head_q[p] + 3'd1;
        end
        if (cd_push[p]) begin
          cd_fifo_q[p][cd_tail_q[p]] <= cr_entry[p];
          cd_tail_q[p] <= cd_tail_q[p] + 3'd1;
        end
        if (cd_done[p]) begin
          cd_head_q[p] <= cd_head_q[p] + 3'd1;
        end
        cd_count_q[p] <= cd_count_next[p];
      end
    end
  end

  // CR collection
  logic [NUM_ENTRIES-1:0]                   snooping_q;
  logic [NUM_ENTRIES-1:0]                   entry_writeback;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] entry_owner;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] waiting_q;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] transfer_q;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] dirty_q;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] owed_q;
  logic [NUM_ENTRIES-1:0]                   shared_q;
  logic [NUM_ENTRIES-1:0]                   error_q;
  logic [NUM_ENTRIES-1:0]                   combined_q;
  logic [NUM_ENTRIES-1:0]                   write_open;
  logic [NUM_ENTRIES-1:0]                   ended_q;
  logic [NUM_ENTRIES-1:0]                   acked_q;
  logic [NUM_ENTRIES-1:0][1:0]              join_count_q;
  logic [NUM_ENTRIES-1:0]                   filled_q;
  logic [NUM_ENTRIES-1:0]                   join_grant;
  logic [NUM_ENTRIES-1:0][2:0]              join_done;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      join_grant[e] = grant_valid && grant_redirect && grant_entry == 3'(e);
      join_done[e] = '0;
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        join_done[e] += 3'(joined[p][e]);
      end
    end
  end

  // Every entry whose CRs are all in combines in the same cycle, so that the
  // first CD beat is always due four cycles after the last CR.
  logic [NUM_ENTRIES-1:0]                   needs_dram;
  logic [NUM_ENTRIES-1:0]                   ready;
  logic [NUM_ENTRIES-1:0]                   source_dirty;
  logic [NUM_ENTRIES-1:0]                   io_requester;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] source;
  logic [NUM_ENTRIES-1:0][1:0]              route;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      logic [NUM_CLUSTERS-1:0] dirty;

      needs_dram[e] = transfer_q[e] == '0
                   && entry_kind[e] inside {REQ_READ_ONCE, REQ_READ_SHARED, REQ_READ_UNIQUE};
      ready[e] = snooping_q[e] && !combined_q[e] && waiting_q[e] == '0
              && join_count_q[e] == '0 && !join_grant[e];

      // data source: the lowest dirty one, else the lowest with data
      dirty = dirty_q[e] & transfer_q[e];
      source_dirty[e] = dirty != '0;
      source[e] = source_dirty[e] ? dirty & (~dirty + NUM_CLUSTERS'(1))
                                  : transfer_q[e] & (~transfer_q[e] + NUM_CLUSTERS'(1));
      io_requester[e] = entry_port[e] == 3'(REQ_IO);

      route[e] = ROUTE_DISCARD;
      case (entry_kind[e])
        REQ_READ_ONCE, REQ_READ_SHARED, REQ_READ_UNIQUE: begin
          if (transfer_q[e] != '0) begin
            route[e] = io_requester[e] ? ROUTE_CAPTURE : ROUTE_OWNER;
          end
        end
        REQ_CLEAN_UNIQUE, REQ_WRITE_UNIQUE: begin
          if (source_dirty[e]) begin
            route[e] = ROUTE_MERGE;
          end
        end
        default: route[e] = ROUTE_DISCARD;
      endcase
    end
  end

  // A cluster read whose line will come from an owner, from the cycle its last
  // CR reaches the centre until the combine, so that the crossbar starts no
  // other line on the requester's channel meanwhile.
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      logic data_arriving;

      data_arriving = transfer_q[e] != '0;
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        if (resp_valid[p] && cr_entry[p] == 3'(e) && resp_bits[p][CR_DATA_TRANSFER]) begin
          data_arriving = 1'b1;
        end
      end
      line_coming[e] = snooping_q[e] && !combined_q[e] && data_arriving && !io_requester[e]
                    && entry_kind[e] inside {REQ_READ_ONCE, REQ_READ_SHARED, REQ_READ_UNIQUE};
    end
  end

  // combine results of the next cycle, which the CD heads below also take
  logic [NUM_ENTRIES-1:0]                   entry_grant;
  logic [NUM_ENTRIES-1:0]                   combined_next;
  logic [NUM_ENTRIES-1:0][1:0]              route_next;
  logic [NUM_ENTRIES-1:0][NUM_CLUSTERS-1:0] owner_next;
  logic [NUM_ENTRIES-1:0]                   writeback_next;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entry_grant[e] = grant_valid && grant_has_entry && grant_entry == 3'(e);
      combined_next[e] = combined_q[e];
      route_next[e] = entry_route[e];
      owner_next[e] = entry_owner[e];
      writeback_next[e] = entry_writeback[e];
      if (entry_grant[e]) begin
        combined_next[e] = 1'b0;
        route_next[e] = ROUTE_DISCARD;
        owner_next[e] = '0;
        writeback_next[e] = 1'b0;
      end else if (ready[e]) begin
        combined_next[e] = 1'b1;
        route_next[e] = route[e];
        owner_next[e] = route[e] == ROUTE_DISCARD ? '0 : source[e];
        writeback_next[e] = entry_kind[e] == REQ_READ_ONCE && source_dirty[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snooping_q <= '0;
      waiting_q <= '0;
      transfer_q <= '0;
      dirty_q <= '0;
      owed_q <= '0;
      shared_q <= '0;
      error_q <= '0;
      combined_q <= '0;
      join_count_q <= '0;
      filled_q <= '0;
      ended_q <= '0;
      acked_q <= '0;
      entry_writeback <= '0;
      entry_shared <= '0;
      entry_dirty <= '0;
      entry_route <= '0;
      entry_owner <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        join_count_q[e] <= join_count_q[e] + 2'(join_grant[e]) - 2'(join_done[e]);
        if (join_grant[e]) begin
          filled_q[e] <= 1'b1;
        end
        if (merge_open[e] || write_open[e]) begin
          ended_q[e] <= 1'b1;
        end
        if (write_done[e]) begin
          acked_q[e] <= 1'b1;
        end
        if (write_retire[e]) begin
          ended_q[e] <= 1'b0;
          acked_q[e] <= 1'b0;
        end
        combined_q[e] <= combined_next[e];
        entry_route[e] <= route_next[e];
        entry_owner[e] <= owner_next[e];
        entry_writeback[e] <= writeback_next[e];
        if (entry_grant[e]) begin
          snooping_q[e] <= grant_coherent;
          filled_q[e] <= 1'b0;
          ended_q[e] <= 1'b0;
          acked_q[e] <= 1'b0;
          waiting_q[e] <= grant_targets;
          transfer_q[e] <= '0;
          dirty_q[e] <= '0;
          shared_q[e] <= 1'b0;
          error_q[e] <= 1'b0;
          entry_shared[e] <= 1'b0;
          entry_dirty[e] <= 1'b0;
        end else if (ready[e]) begin
          entry_shared[e] <= entry_kind[e] == REQ_READ_SHARED && shared_q[e];
          entry_dirty[e] <= (entry_kind[e] == REQ_READ_SHARED || entry_kind[e] == REQ_READ_UNIQUE) && source_dirty[e];
        end
        for (int p = 0; p < NUM_CLUSTERS; p++) begin
          if (resp_valid[p] && cr_entry[p] == 3'(e)) begin
            waiting_q[e][p] <= 1'b0;
            transfer_q[e][p] <= resp_bits[p][CR_DATA_TRANSFER];
            dirty_q[e][p] <= resp_bits[p][CR_PASS_DIRTY];
            owed_q[e][p] <= resp_bits[p][CR_DATA_TRANSFER];
          end else if (cd_done[p] && data_entry[p] == 3'(e)) begin
            owed_q[e][p] <= 1'b0;
          end
        end
        for (int p = 0; p < NUM_CLUSTERS; p++) begin
          if (resp_valid[p] && cr_entry[p] == 3'(e)) begin
            if (resp_bits[p][CR_IS_SHARED]) begin
              shared_q[e] <= 1'b1;
            end
            if (resp_bits[p][CR_ERROR]) begin
              error_q[e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // An entry is not reused while a port still owes it CD beats. A write-back
  // joins an entry while the entry still waits for the CR of the write-back's
  // own port, which the combine sees in the same registers.
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entry_hold[e] = owed_q[e] != '0;
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        entry_merge_wait[p][e] = snooping_q[e] && waiting_q[e][p]
                              && !(entry_kind[e] == REQ_MAKE_UNIQUE || entry_kind[e] == REQ_WRITE_LINE_UNIQUE);
        entry_line_wait[p][e] = snooping_q[e] && waiting_q[e][p]
                             && (entry_kind[e] == REQ_MAKE_UNIQUE || entry_kind[e] == REQ_WRITE_LINE_UNIQUE);
      end
    end
  end

  // a WriteUnique or WriteLineUnique retires once both its acknowledge and
  // its snoop with any dirty line have ended
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      write_retire[e] = (entry_kind[e] == REQ_WRITE_UNIQUE || entry_kind[e] == REQ_WRITE_LINE_UNIQUE)
                     && (ended_q[e] || merge_open[e] || write_open[e]) && (acked_q[e] || write_done[e]);
    end
  end

  // Head of each port's CD order, registered with the route of its beats
  // from the next-state of the combine, so that the crossbar steers them from
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= '0;
      data_entry <= '0;
      data_route <= '0;
      data_dual <= '0;
      data_channel <= '0;
    end else begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        data_ready[p] <= cd_count_next[p] != '0 && combined_next[head_next[p]];
        data_entry[p] <= head_next[p];
        data_route[p] <= owner_next[head_next[p]][p] ? route_next[head_next[p]] : ROUTE_DISCARD;
        data_dual[p] <= writeback_next[head_next[p]];
        data_channel[p] <= entry_port[head_next[p]];
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dram_push <= '0;
      respond <= '0;
      write_open <= '0;
      complete_line <= '0;
      complete_line_empty <= '0;
      snoop_error <= 1'b0;
    end else begin
      snoop_error <= |(ready & error_q);
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        dram_push[e] <= ready[e] && needs_dram[e];
        respond[e] <= ready[e] && route[e] == ROUTE_DISCARD
                   && (entry_kind[e] == REQ_CLEAN_UNIQUE || entry_kind[e] == REQ_MAKE_UNIQUE);
        write_open[e] <= ready[e] && route[e] == ROUTE_DISCARD
                      && (entry_kind[e] == REQ_WRITE_UNIQUE || entry_kind[e] == REQ_WRITE_LINE_UNIQUE);
        // the slot of a WriteLineUnique holds its own W beats, so for it this
        // marks only the end of the snoop
        complete_line[e] <= ready[e] && route[e] != ROUTE_MERGE
                         && !(entry_kind[e] == REQ_READ_ONCE && source_dirty[e]);
        complete_line_empty[e] <= !filled_q[e];
      end
    end
  end

endmodule
