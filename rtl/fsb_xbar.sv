// Data crossbar. Each R channel has a sender that moves one line at a time
// from the read buffer, the stall buffer or an owner's CD channel to the
// port's R queue, against credits for that queue. Buffer beats go from the
// macro output registers straight to the port, and owner beats pass one
// centre register. Owner beats whose requester cannot take them go to the
// stall buffer. Owner merges are written into the write buffer as they
// arrive, in turns given out before their cdready, and W beats take the
// other cycles of that registered write port.
module fsb_xbar
  import fsb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // table and combine results
  input  logic [NUM_ENTRIES-1:0]                   entry_busy,
  input  logic [NUM_ENTRIES-1:0][3:0]              entry_kind,
  input  logic [NUM_ENTRIES-1:0][2:0]              entry_port,
  input  logic [NUM_ENTRIES-1:0][ID_W-1:0]         entry_id,
  input  logic [NUM_ENTRIES-1:0][2:0]              entry_start,
  input  logic [NUM_ENTRIES-1:0][4:0]              entry_slot,
  input  logic [NUM_ENTRIES-1:0][4:0]              entry_wb_slot,
  input  logic [NUM_ENTRIES-1:0]                   entry_shared,
  input  logic [NUM_ENTRIES-1:0]                   entry_dirty,
  input  logic [NUM_ENTRIES-1:0][1:0]              entry_route,
  input  logic [NUM_ENTRIES-1:0]                   entry_lost,
  input  logic                                     link_down,
  input  logic [IO_SLOTS-1:0][ID_W-1:0]            slot_id,
  input  logic [IO_SLOTS-1:0][2:0]                 slot_start,

  // combine events
  input  logic [NUM_ENTRIES-1:0]                   respond,
  input  logic [NUM_ENTRIES-1:0]                   line_coming,
  output logic [NUM_ENTRIES-1:0]                   merge_open,
  output logic [NUM_ENTRIES-1:0]                   capture_retire,

  // CD beats from the cluster ports
  input  logic [NUM_CLUSTERS-1:0]                  data_valid,
  input  logic [NUM_CLUSTERS-1:0][DATA_W-1:0]      data_beat,
  input  logic [NUM_CLUSTERS-1:0][2:0]             data_entry,
  input  logic [NUM_CLUSTERS-1:0][1:0]             data_route,
  input  logic [NUM_CLUSTERS-1:0]                  data_dual,
  input  logic [NUM_CLUSTERS-1:0][2:0]             data_channel,
  input  logic [NUM_CLUSTERS-1:0]                  data_ready,
  output logic [NUM_CLUSTERS-1:0]                  data_enable,

  // read buffer
  input  logic [RB_SLOTS-1:0]                      slot_filled,
  input  logic [RB_SLOTS-1:0]                      slot_failed,
  output logic [RB_SLOTS-1:0]                      slot_taken,
  output logic                                     slot_release,
  output logic [4:0]                               slot_release_index,
  output logic                                     rb_rd_en,
  output logic [7:0]                               rb_rd_addr,
  input  logic [DATA_W-1:0]                        rb_rd_data,

  // stall buffer
  output logic                                     sb_write,
  output logic [7:0]                               sb_write_addr,
  output logic [DATA_W-1:0]                        sb_write_data,
  output logic                                     sb_read,
  output logic [7:0]                               sb_read_addr,
  input  logic [DATA_W-1:0]                        sb_read_data,

  // R channels
  output logic [NUM_REQ-1:0]                       rbeat_valid,
  output logic [NUM_REQ-1:0][DATA_W-1:0]           rbeat_data,
  output logic [NUM_REQ-1:0][3:0]                  rbeat_resp,
  output logic [NUM_REQ-1:0]                       rbeat_last,
  output logic [NUM_REQ-1:0][ID_W-1:0]             rbeat_id,
  output logic [NUM_CLUSTERS-1:0][2:0]             rbeat_entry,
  input  logic [NUM_REQ-1:0]                       rbeat_credit,
  input  logic [NUM_REQ-1:0]                       rline_hold,
  output logic [NUM_REQ-1:0]                       rline_idle,

  // W beats from the ports
  input  logic [NUM_REQ-1:0]                       wbeat_valid,
  input  logic [NUM_REQ-1:0][DATA_W-1:0]           wbeat_data,
  input  logic [NUM_REQ-1:0][STRB_W-1:0]           wbeat_strb,
  input  logic [NUM_REQ-1:0][4:0]                  wbeat_slot,
  input  logic [NUM_REQ-1:0][2:0]                  wbeat_index,
  input  logic [NUM_REQ-1:0]                       wbeat_last,
  input  logic [NUM_REQ-1:0]                       wbeat_lost,
  output logic [NUM_REQ-1:0]                       wbeat_take,

  // write buffer
  output logic                                     wr_valid,
  output logic                                     wr_merge,
  output logic [4:0]                               wr_slot,
  output logic [2:0]                               wr_beat,
  output logic [DATA_W-1:0]                        wr_data,
  output logic [STRB_W-1:0]                        wr_strb,
  output logic                                     complete_valid,
  output logic [4:0]                               complete_slot
);

  localparam logic [1:0] ROUTE_OWNER = 2'd1;
  localparam logic [1:0] ROUTE_CAPTURE = 2'd2;
  localparam logic [1:0] ROUTE_MERGE = 2'd3;

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_DIRECT = 3'd1;
  localparam logic [2:0] MODE_WAIT = 3'd2;
  localparam logic [2:0] MODE_BUFFER = 3'd3;
  localparam logic [2:0] MODE_READ = 3'd4;
  localparam logic [2:0] MODE_ONE = 3'd5;

  // Four queued beats, so that cdready can be decided from registers alone
  // and a beat held for one cycle still costs the owner no stall.
  localparam int CQ = 4;

  // R queue and output register of each port
  localparam int CREDITS = 4;

  // Each CD beat carries its destination, taken from the registered head of
  // its port's CD order as it arrives.
  typedef struct packed {
    logic [2:0]              seq;
    logic [2:0]              entry;
    logic                    owner;
    logic                    capture;
    logic                    merge;
    logic                    dual;
    logic [NUM_CLUSTERS-1:0] requester;
  } cd_beat_t;

  // per-port CD queues behind the edge registers, head at 0
  cd_beat_t [NUM_CLUSTERS-1:0][CQ-1:0] cq_q;
  logic [NUM_CLUSTERS-1:0][CQ-1:0]     cq_valid_q;
  logic [NUM_CLUSTERS-1:0][2:0]        seq_q;
  logic [NUM_CLUSTERS-1:0]             data_space;

  // The beat data waits in a ring beside each queue. Every arriving beat is
  // written at the one-hot tail, which moves on only if the beat is queued,
  // and the one-hot head selects the queued beat, so that the data registers
  // neither shift nor wait for the beat's destination.
  logic [NUM_CLUSTERS-1:0][CQ-1:0][DATA_W-1:0] ring_q;
  logic [NUM_CLUSTERS-1:0][CQ-1:0]             ring_head_q;
  logic [NUM_CLUSTERS-1:0][CQ-1:0]             ring_tail_q;
  logic [NUM_CLUSTERS-1:0][DATA_W-1:0]         queued_data;

  // line attributes of each port's CD head
  logic [NUM_CLUSTERS-1:0][ID_W-1:0]   head_id_q;
  logic [NUM_CLUSTERS-1:0][1:0]        head_resp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_id_q <= '0;
      head_resp_q <= '0;
    end else begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        head_id_q[p] <= entry_id[data_entry[p]];
        head_resp_q[p] <= {entry_shared[data_entry[p]], entry_dirty[data_entry[p]]};
      end
    end
  end

  // current beat of each port: queue head, else the edge register
  cd_beat_t [NUM_CLUSTERS-1:0]         arriving;
  cd_beat_t [NUM_CLUSTERS-1:0]         beat;
  logic [NUM_CLUSTERS-1:0]             beat_valid;
  logic [NUM_CLUSTERS-1:0]             beat_queued;
  logic [NUM_CLUSTERS-1:0]             beat_sent;
  logic [NUM_CLUSTERS-1:0]             beat_done;

  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      arriving[p].seq = seq_q[p];
      arriving[p].entry = data_entry[p];
      arriving[p].owner = data_route[p] == ROUTE_OWNER;
      arriving[p].capture = data_route[p] == ROUTE_CAPTURE;
      arriving[p].merge = data_route[p] == ROUTE_MERGE;
      arriving[p].dual = data_dual[p] && (data_route[p] == ROUTE_OWNER || data_route[p] == ROUTE_CAPTURE);
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        arriving[p].requester[c] = data_channel[p] == 3'(c);
      end
      // only beats bound for R or the stall buffer are queued; merges and
      // discarded beats are done as they arrive, past any queued beat
      beat_queued[p] = cq_valid_q[p][0];
      beat_sent[p] = data_valid[p] && (arriving[p].owner || arriving[p].capture);
      beat_valid[p] = beat_queued[p] || beat_sent[p];
      beat[p] = beat_queued[p] ? cq_q[p][0] : arriving[p];
    end
  end

  // data at the ring head
  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      queued_data[p] = '0;
      for (int i = 0; i < CQ; i++) begin
        queued_data[p] |= ring_head_q[p][i] ? ring_q[p][i] : '0;
      end
    end
  end

  // data of the beats that a one-hot port choice moves this cycle
  function automatic logic [DATA_W-1:0] beat_data(input logic [NUM_CLUSTERS-1:0] choice,
                                                  input logic [NUM_CLUSTERS-1:0] queued,
                                                  input logic [NUM_CLUSTERS-1:0][DATA_W-1:0] ring_data,
                                                  input logic [NUM_CLUSTERS-1:0][DATA_W-1:0] edge_data);
    logic [DATA_W-1:0] data;
    data = '0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      data |= choice[p] && queued[p] ? ring_data[p] : '0;
      data |= choice[p] && !queued[p] ? edge_data[p] : '0;
    end
    return data;
  endfunction

  // sender state
  logic [NUM_REQ-1:0][2:0]        mode_q;
  logic [NUM_REQ-1:0][4:0]        line_slot_q;
  logic [NUM_REQ-1:0][2:0]        line_entry_q;
  logic [NUM_REQ-1:0][2:0]        line_seq_q;
  logic [NUM_REQ-1:0][2:0]        line_start_q;
  logic [NUM_REQ-1:0][ID_W-1:0]   line_id_q;
  logic [NUM_REQ-1:0][3:0]        line_resp_q;
  logic [NUM_REQ-1:0]             line_failed_q;
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] line_owner_q;
  logic [NUM_REQ-1:0][2:0]        credit_q;
  logic [NUM_REQ-1:0]             credit_free;
  logic [NUM_CLUSTERS-1:0]        direct_q;
  logic [RB_SLOTS-1:0]            captured_q;
  logic [NUM_ENTRIES-1:0]         respond_q;
  logic [NUM_REQ-1:0]             turn_q;
  logic [NUM_CLUSTERS-1:0]        buffer_lock_q;

  // owner beats: direct to R, to the stall buffer, merged or dropped
  logic [NUM_CLUSTERS-1:0]        to_direct;
  logic [NUM_CLUSTERS-1:0]        want_buffer;
  logic [NUM_CLUSTERS-1:0]        want_merge;
  logic [NUM_CLUSTERS-1:0]        win_buffer;
  logic [NUM_CLUSTERS-1:0]        win_merge;
  logic [NUM_REQ-1:0]             direct_credit;
  logic [NUM_CLUSTERS-1:0]        channel_idle;
  logic [NUM_REQ-1:0]             pipe1_valid_q;
  logic [NUM_REQ-1:0][1:0]        pipe1_source_q;
  logic [NUM_REQ-1:0]             pipe1_last_q;
  logic [NUM_REQ-1:0]             pipe2_valid_q;
  logic [NUM_REQ-1:0][1:0]        pipe2_source_q;
  logic [NUM_REQ-1:0]             pipe2_last_q;
  logic [NUM_CLUSTERS-1:0]        claim_want;
  logic [NUM_CLUSTERS-1:0]        claim;
  logic [NUM_REQ-1:0]             owner_start;
  logic [NUM_REQ-1:0][2:0]        owner_entry;
  logic [NUM_REQ-1:0][ID_W-1:0]   owner_id;
  logic [NUM_REQ-1:0][1:0]        owner_resp;
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] owner_port;

  // Merges, and the dirty-line copy of a ReadOnce line passed dirty, are
  // written as they arrive. A port gets cdready for such a beat only in a
  // cycle whose write turn it was given, so two never arrive together.
  logic [NUM_CLUSTERS-1:0] merge_route;
  logic [NUM_CLUSTERS-1:0] merge_want;
  logic [NUM_CLUSTERS-1:0] merge_above;
  logic [NUM_CLUSTERS-1:0] merge_turn;
  logic [NUM_CLUSTERS-1:0] merge_last_q;

  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      want_merge[p] = data_valid[p] && (arriving[p].merge || arriving[p].dual);
      merge_route[p] = data_route[p] == ROUTE_MERGE
                    || (data_dual[p] && (data_route[p] == ROUTE_OWNER || data_route[p] == ROUTE_CAPTURE));
    end
  end

  assign win_merge = want_merge & (~want_merge + NUM_CLUSTERS'(1));

  // write turns in rotating order, one port a cycle
  assign merge_want = data_ready & data_space & merge_route;
  assign merge_above = merge_want & ~((merge_last_q << 1) - NUM_CLUSTERS'(1));
  assign merge_turn = merge_above != '0 ? merge_above & (~merge_above + NUM_CLUSTERS'(1))
                                        : merge_want & (~merge_want + NUM_CLUSTERS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_last_q <= '0;
    end else if (merge_turn != '0) begin
      merge_last_q <= merge_turn;
    end
  end

  // A straight-through line is started at the owner's CD only when the
  // requester's channel will be free as its first beat arrives, two cycles
  // later, and the channel is then reserved for it. It waits for a channel that
  // is sending another owner's line, and goes to the stall buffer instead when
  // the channel is stalled by rready or busy with a line from DRAM.
  logic [NUM_CLUSTERS-1:0]      head_direct;
  logic [NUM_CLUSTERS-1:0][1:0] head_channel;
  logic [NUM_CLUSTERS-1:0]      line_open;
  logic [NUM_CLUSTERS-1:0]      channel_soon;
  logic [NUM_CLUSTERS-1:0]      channel_wait;
  logic [NUM_CLUSTERS-1:0]      held;
  logic [NUM_CLUSTERS-1:0]      reserved;
  logic [NUM_CLUSTERS-1:0]      start_q;
  logic [NUM_CLUSTERS-1:0]      start_keep;
  logic [NUM_CLUSTERS-1:0]      start_want;
  logic [NUM_CLUSTERS-1:0]      start_grant;
  logic [NUM_CLUSTERS-1:0]      first_beat_wait;

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      credit_free[c] = credit_q[c] != '0 || rbeat_credit[c];
      direct_credit[c] = credit_free[c];
    end
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      channel_soon[c] = credit_free[c] && !rline_idle[c]
                     && (mode_q[c] == MODE_IDLE || mode_q[c] == MODE_ONE
                         || (mode_q[c] == MODE_DIRECT && line_seq_q[c][2:1] == 2'b11)
                         || ((mode_q[c] == MODE_READ || mode_q[c] == MODE_BUFFER) && line_seq_q[c] == 3'd7));
      channel_wait[c] = credit_free[c] && !rline_idle[c] && (mode_q[c] == MODE_DIRECT || mode_q[c] == MODE_BUFFER);
    end
    held = '0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      head_direct[p] = data_ready[p] && data_route[p] == ROUTE_OWNER;
      head_channel[p] = data_channel[p][1:0];
      line_open[p] = seq_q[p] != '0 || data_valid[p];
      start_keep[p] = start_q[p] && (seq_q[p] == '0 || (beat_queued[p] && cq_q[p][0].seq == '0));
      start_want[p] = head_direct[p] && !line_open[p] && !start_q[p] && channel_soon[head_channel[p]];
      if (start_q[p]) begin
        held[head_channel[p]] = 1'b1;
      end
    end
  end

  // A channel that an owner's line is due to starts no other line until that
  // line has begun, so that the line never waits behind a later one.
  logic [NUM_ENTRIES-1:0]  started_q;
  logic [NUM_CLUSTERS-1:0] owed;

  always_comb begin
    owed = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (line_coming[e] || (entry_route[e] == ROUTE_OWNER && !started_q[e])) begin
        owed[entry_port[e][1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (entry_route[e] != ROUTE_OWNER) begin
          started_q[e] <= 1'b0;
        end
        for (int p = 0; p < NUM_CLUSTERS; p++) begin
          if (beat_done[p] && beat[p].owner && beat[p].seq == '0 && beat[p].entry == 3'(e)) begin
            started_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // one new reservation per channel, in rotating order
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] channel_want;
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] channel_above;
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] channel_pick;

  always_comb begin
    start_grant = start_keep;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        channel_want[c][p] = start_want[p] && head_channel[p] == 2'(c);
      end
      channel_above[c] = channel_want[c] & ~((turn_q[NUM_CLUSTERS-1:0] << 1) - NUM_CLUSTERS'(1));
      channel_pick[c] = channel_above[c] != '0 ? channel_above[c] & (~channel_above[c] + NUM_CLUSTERS'(1))
                                                : channel_want[c] & (~channel_want[c] + NUM_CLUSTERS'(1));
      if (held[c]) begin
        channel_pick[c] = '0;
      end
      start_grant |= channel_pick[c];
      reserved[c] = held[c] || channel_want[c] != '0;
    end
    // A line for R starts only when its port's queue will be empty as the
    // first beat arrives, so that none of its beats waits behind an earlier
    // line's beat for the stall buffer. A last queued beat whose port holds
    // the stall buffer leaves within two cycles, so it does not hold the start.
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      data_enable[p] = data_ready[p] && data_space[p]
                    && (!head_direct[p] || line_open[p] || start_grant[p]
                        || !(channel_soon[head_channel[p]] || channel_wait[head_channel[p]]))
                    && !(head_direct[p] && !line_open[p] && beat_queued[p]
                         && (cq_valid_q[p][1] || !buffer_lock_q[p]))
                    && (!merge_route[p] || merge_turn[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= start_grant;
    end
  end

  // A line goes straight to R when its first beat finds the channel idle. A
  // reserved first beat waits for its channel, but no longer than the owner's
  // next beat, and not while rready stalls the channel; its line then goes to
  // the stall buffer, so that the owner never waits.
  always_comb begin
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      channel_idle[c] = mode_q[c] == MODE_IDLE && !rline_idle[c] && direct_credit[c] && !pipe1_valid_q[c];
    end
    owner_start = '0;
    owner_entry = '0;
    owner_id = '0;
    owner_resp = '0;
    owner_port = '0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      claim_want[p] = beat_valid[p] && beat[p].owner && beat[p].seq == '0
                   && (beat[p].requester & channel_idle) != '0
                   && (start_q[p] || (beat[p].requester & held) == '0);
    end

    // the lowest port takes a channel that several first beats want
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      claim[p] = claim_want[p];
      for (int q = 0; q < p; q++) begin
        if (claim_want[q] && (beat[q].requester & beat[p].requester) != '0) begin
          claim[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (claim[p] && beat[p].requester[c]) begin
          owner_start[c] = 1'b1;
          owner_entry[c] = beat[p].entry;
          owner_id[c] = head_id_q[p];
          owner_resp[c] = head_resp_q[p];
          owner_port[c][p] = 1'b1;
        end
      end
      first_beat_wait[p] = beat_valid[p] && beat[p].owner && beat[p].seq == '0 && !claim[p]
                        && start_q[p] && (beat[p].requester & credit_free[NUM_CLUSTERS-1:0]) != '0
                        && !(beat_queued[p] && beat_sent[p]);
    end
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      to_direct[p] = beat_valid[p] && beat[p].owner
                  && (beat[p].requester & direct_credit[NUM_CLUSTERS-1:0]) != '0
                  && (claim[p] || (beat[p].seq != '0 && direct_q[p]));
      want_buffer[p] = beat_valid[p] && !to_direct[p] && !first_beat_wait[p]
                    && (beat[p].owner || beat[p].capture);
    end
  end

  // Stall-buffer port: the owner whose line is being written keeps the port
  // until its last beat, then writers in rotating order, so that a second
  // owner waits only while the first one sends. While several owners write at
  // once, a waiting reader gets every other cycle so that buffered lines keep
  // draining; a lone writer is never held.
  logic [NUM_CLUSTERS-1:0] buffer_above;
  logic [NUM_CLUSTERS-1:0] buffer_pick;
  logic [NUM_CLUSTERS-1:0] buffer_locked;
  logic                    read_turn_q;
  logic                    reader_waiting;
  logic                    several_writers;

  assign buffer_above = want_buffer & ~((turn_q[NUM_CLUSTERS-1:0] << 1) - NUM_CLUSTERS'(1));
  assign buffer_locked = want_buffer & buffer_lock_q;
  assign buffer_pick = buffer_locked != '0 ? buffer_locked
                     : buffer_above != '0 ? buffer_above & (~buffer_above + NUM_CLUSTERS'(1))
                     : want_buffer & (~want_buffer + NUM_CLUSTERS'(1));
  assign several_writers = (want_buffer & (want_buffer - NUM_CLUSTERS'(1))) != '0;
  assign win_buffer = reader_waiting && several_writers && read_turn_q ? '0 : buffer_pick;

  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      beat_done[p] = beat_valid[p] && (to_direct[p] || win_buffer[p]);
    end
  end

  // queue shift and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_q <= '0;
      cq_valid_q <= '0;
      seq_q <= '0;
      ring_head_q <= {NUM_CLUSTERS{CQ'(1)}};
      ring_tail_q <= {NUM_CLUSTERS{CQ'(1)}};
    end else begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        logic                pop;
        logic                push;
        cd_beat_t [CQ-1:0]   shifted;
        logic [CQ-1:0]       kept;

        pop = beat_queued[p] && beat_done[p];
        push = beat_sent[p] && (beat_queued[p] || !beat_done[p]);
        shifted = pop ? {cd_beat_t'('0), cq_q[p][CQ-1:1]} : cq_q[p];
        kept = pop ? {1'b0, cq_valid_q[p][CQ-1:1]} : cq_valid_q[p];
        for (int i = 0; i < CQ; i++) begin
          if (push && !kept[i] && (i == 0 || kept[i == 0 ? 0 : i - 1])) begin
            cq_q[p][i] <= arriving[p];
            cq_valid_q[p][i] <= 1'b1;
          end else begin
            cq_q[p][i] <= shifted[i];
            cq_valid_q[p][i] <= kept[i];
          end
        end
        if (pop) begin
          ring_head_q[p] <= {ring_head_q[p][CQ-2:0], ring_head_q[p][CQ-1]};
        end
        if (push) begin
          ring_tail_q[p] <= {ring_tail_q[p][CQ-2:0], ring_tail_q[p][CQ-1]};
        end
        if (data_valid[p]) begin
          seq_q[p] <= seq_q[p] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else begin
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        for (int i = 0; i < CQ; i++) begin
          if (data_valid[p] && ring_tail_q[p][i]) begin
            ring_q[p][i] <= data_beat[p];
          end
        end
      end
    end
  end

  // room for every beat that an enable of this cycle can still bring
  always_comb begin
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      data_space[p] = !cq_valid_q[p][CQ-2] && !(cq_valid_q[p][CQ-3] && data_valid[p]);
    end
  end

  // stall-buffer write, registered at the macro pins, ahead of reads
  logic [NUM_CLUSTERS-1:0][4:0] beat_slot;
  logic [NUM_ENTRIES-1:0]       buffer_last;
  logic [RB_SLOTS-1:0]          buffer_captured;
  logic [4:0]                   buffer_slot;
  logic [2:0]                   buffer_seq;
  logic [DATA_W-1:0]            buffer_data;
  logic                         buffer_write;

  // each port's slot is looked up ahead of the write-port choice
  always_comb begin
    buffer_slot = '0;
    buffer_seq = '0;
    buffer_last = '0;
    buffer_captured = '0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      beat_slot[p] = entry_slot[beat[p].entry];
      if (win_buffer[p]) begin
        buffer_slot |= beat_slot[p];
        buffer_seq |= beat[p].seq;
      end
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        buffer_last[e] |= win_buffer[p] && beat[p].seq == 3'd7 && beat[p].entry == 3'(e);
      end
      for (int i = 0; i < RB_SLOTS; i++) begin
        buffer_captured[i] |= win_buffer[p] && beat[p].seq == 3'd7 && beat_slot[p] == 5'(i);
      end
    end
    buffer_data = beat_data(win_buffer, beat_queued, queued_data, data_beat);
  end

  assign buffer_write = win_buffer != '0;

  // stall-buffer pins change only at a clock edge, a reset's included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_write <= 1'b0;
      sb_write_addr <= '0;
      sb_write_data <= '0;
    end else begin
      sb_write <= buffer_write;
      if (buffer_write) begin
        sb_write_addr <= {buffer_slot, buffer_seq};
        sb_write_data <= buffer_data;
      end
    end
  end


  // merges and W beats into the write buffer, W beats in rotating order
  logic [NUM_REQ-1:0] w_taken_q;
  logic [NUM_REQ-1:0] w_ready;
  logic [NUM_REQ-1:0] w_above;
  logic [NUM_REQ-1:0] w_pick;
  logic               merge_write;
  logic [2:0]         merge_entry;
  logic [DATA_W-1:0]  merge_data;
  logic [2:0]         merge_seq;
  logic               stage_complete_q;
  logic [4:0]         stage_slot_q;

  assign merge_write = win_merge != '0;
  assign w_ready = wbeat_valid & ~w_taken_q;
  assign w_above = w_ready & ~((turn_q << 1) - NUM_REQ'(1));
  assign w_pick = merge_write ? '0
                : w_above != '0 ? w_above & (~w_above + NUM_REQ'(1)) : w_ready & (~w_ready + NUM_REQ'(1));

  always_comb begin
    merge_entry = '0;
    merge_seq = '0;
    merge_data = beat_data(win_merge, '0, queued_data, data_beat);
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      if (win_merge[p]) begin
        merge_entry = arriving[p].entry;
        merge_seq = arriving[p].seq;
      end
    end
  end

  // Beats of writes and dirty lines whose slot a DRAM reset took are taken
  // but not written, and nothing in the write stages survives the reset, so
  // that no old beat lands in a slot allocated after it.
  logic write_keep;

  assign write_keep = !link_down && (merge_write ? !entry_lost[merge_entry] : (w_pick & wbeat_lost) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_complete_q <= 1'b0;
      stage_slot_q <= '0;
      w_taken_q <= '0;
      complete_valid <= 1'b0;
      complete_slot <= '0;
      merge_open <= '0;
    end else begin
      w_taken_q <= w_pick;
      stage_complete_q <= 1'b0;
      merge_open <= '0;
      if (merge_write) begin
        stage_complete_q <= merge_seq == 3'd7 && write_keep;
        stage_slot_q <= entry_wb_slot[merge_entry];
        if (merge_seq == 3'd7) begin
          merge_open[merge_entry] <= 1'b1;
        end
      end else begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (w_pick[r]) begin
            stage_complete_q <= wbeat_last[r] && write_keep;
            stage_slot_q <= wbeat_slot[r];
          end
        end
      end
      complete_valid <= stage_complete_q && !link_down;
      complete_slot <= stage_slot_q;
    end
  end

  // The write port's pins are cleared at a clock edge, so that a reset
  // between edges cannot change a write to a queued line while the DRAM side
  // still drains it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_merge <= 1'b0;
      wr_slot <= '0;
      wr_beat <= '0;
      wr_data <= '0;
      wr_strb <= '0;
    end else begin
      wr_valid <= (merge_write || w_pick != '0) && write_keep;
      wr_merge <= merge_write;
      if (merge_write) begin
        wr_slot <= entry_wb_slot[merge_entry];
        wr_beat <= entry_start[merge_entry] + merge_seq;
        wr_data <= merge_data;
        wr_strb <= '1;
      end else begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (w_pick[r]) begin
            wr_slot <= wbeat_slot[r];
            wr_beat <= wbeat_index[r];
            wr_data <= wbeat_data[r];
            wr_strb <= wbeat_strb[r];
          end
        end
      end
    end
  end

  assign wbeat_take = w_taken_q;

  // lines ready for each channel
  logic [NUM_REQ-1:0][RB_SLOTS-1:0] ready_read;
  logic [NUM_REQ-1:0][RB_SLOTS-1:0] ready_buffer;
  logic [NUM_REQ-1:0][NUM_ENTRIES-1:0] ready_one;

  always_comb begin
    ready_read = '0;
    ready_buffer = '0;
    ready_one = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (entry_busy[e] && entry_port[e] == 3'(c)) begin
          ready_read[c][e] = slot_filled[e];
          ready_buffer[c][e] = captured_q[e];
          ready_one[c][e] = respond_q[e];
        end
      end
    end
    for (int s = IO_SLOT_BASE; s < RB_SLOTS; s++) begin
      ready_read[REQ_IO][s] = slot_filled[s];
      ready_buffer[REQ_IO][s] = captured_q[s];
    end
  end

  // line start choice, and read-port arbitration
  logic [NUM_REQ-1:0]      start_read;
  logic [NUM_REQ-1:0]      start_buffer;
  logic [NUM_REQ-1:0]      start_one;
  logic [NUM_REQ-1:0][4:0] start_slot;
  logic [NUM_REQ-1:0]      want_rb;
  logic [NUM_REQ-1:0]      want_sb;
  logic [NUM_REQ-1:0]      want_zero;
  logic [NUM_REQ-1:0]      win_rb;
  logic [NUM_REQ-1:0]      win_sb;
  logic [NUM_REQ-1:0]      issue;

  // The slot choice is made from registers alone and only the start itself
  // waits for the owner lines, so that the slot marks decode a one-hot word.
  logic [NUM_REQ-1:0][RB_SLOTS-1:0] start_pick;

  function automatic logic [RB_SLOTS-1:0] first_one(input logic [RB_SLOTS-1:0] bits);
    return bits & (~bits + RB_SLOTS'(1));
  endfunction

  function automatic logic [4:0] one_index(input logic [RB_SLOTS-1:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < RB_SLOTS; i++) begin
      index |= bits[i] ? 5'(i) : 5'd0;
    end
    return index;
  endfunction

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      start_one[c] = 1'b0;
      start_buffer[c] = 1'b0;
      start_read[c] = 1'b0;
      start_pick[c] = '0;
      if (ready_one[c] != '0) begin
        start_pick[c] = first_one(RB_SLOTS'(ready_one[c]));
      end else if (ready_buffer[c] != '0) begin
        start_pick[c] = first_one(ready_buffer[c]);
      end else begin
        start_pick[c] = first_one(ready_read[c]);
      end
      start_slot[c] = one_index(start_pick[c]);
      if (mode_q[c] == MODE_IDLE && !rline_hold[c] && !owner_start[c]
          && !(c < NUM_CLUSTERS && (reserved[c % NUM_CLUSTERS] || owed[c % NUM_CLUSTERS]))) begin
        if (ready_one[c] != '0) begin
          start_one[c] = 1'b1;
        end else if (ready_buffer[c] != '0) begin
          start_buffer[c] = 1'b1;
        end else if (ready_read[c] != '0) begin
          start_read[c] = 1'b1;
        end
      end
      want_rb[c] = mode_q[c] == MODE_READ && credit_free[c] && !line_failed_q[c];
      want_zero[c] = credit_free[c]
                  && (mode_q[c] == MODE_ONE || (mode_q[c] == MODE_READ && line_failed_q[c]));
      want_sb[c] = mode_q[c] == MODE_BUFFER && credit_free[c] && !sb_write;
    end
    reader_waiting = 1'b0;
    for (int c = 0; c < NUM_REQ; c++) begin
      reader_waiting |= mode_q[c] == MODE_BUFFER && credit_free[c];
    end
  end

  // Rotating priority for the two buffer read ports, first beats ahead, so
  // that a line reaches R a fixed time after its start.
  logic [NUM_REQ-1:0] first_read;
  logic [NUM_REQ-1:0] rb_want;
  logic [NUM_REQ-1:0] sb_want;
  logic [NUM_REQ-1:0] rb_above;
  logic [NUM_REQ-1:0] sb_above;

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      first_read[c] = line_seq_q[c] == '0;
    end
  end

  assign rb_want = (want_rb & first_read) != '0 ? want_rb & first_read : want_rb;
  assign sb_want = (want_sb & first_read) != '0 ? want_sb & first_read : want_sb;
  assign rb_above = rb_want & ~((turn_q << 1) - NUM_REQ'(1));
  assign sb_above = sb_want & ~((turn_q << 1) - NUM_REQ'(1));
  assign win_rb = rb_above != '0 ? rb_above & (~rb_above + NUM_REQ'(1)) : rb_want & (~rb_want + NUM_REQ'(1));
  assign win_sb = sb_above != '0 ? sb_above & (~sb_above + NUM_REQ'(1)) : sb_want & (~sb_want + NUM_REQ'(1));

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      issue[c] = win_rb[c] || win_sb[c] || want_zero[c];
    end
  end

  // the turn also picks the buffer reads, so it is cleared at a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= NUM_REQ'(1);
    end else begin
      turn_q <= {turn_q[NUM_REQ-2:0], turn_q[NUM_REQ-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn_q <= 1'b0;
      buffer_lock_q <= '0;
    end else begin
      read_turn_q <= reader_waiting && several_writers && !read_turn_q;
      if (buffer_write) begin
        buffer_lock_q <= buffer_seq == 3'd7 ? '0 : win_buffer;
      end
    end
  end

  logic [4:0] rb_slot;
  logic [2:0] rb_beat;
  logic [4:0] sb_slot;
  logic [2:0] sb_beat;

  always_comb begin
    rb_slot = '0;
    rb_beat = '0;
    sb_slot = '0;
    sb_beat = '0;
    for (int c = 0; c < NUM_REQ; c++) begin
      if (win_rb[c]) begin
        rb_slot = line_slot_q[c];
        rb_beat = line_start_q[c] + line_seq_q[c];
      end
      if (win_sb[c]) begin
        sb_slot = line_slot_q[c];
        sb_beat = line_seq_q[c];
      end
    end
  end

  assign rb_rd_en = win_rb != '0;
  assign rb_rd_addr = {rb_slot, rb_beat};
  assign sb_read = win_sb != '0;
  assign sb_read_addr = {sb_slot, sb_beat};

  // direct beat of each channel
  logic [NUM_REQ-1:0]             direct_beat;
  logic [NUM_CLUSTERS-1:0][DATA_W-1:0] direct_data;
  logic [NUM_REQ-1:0]             direct_stop;
  logic [NUM_CLUSTERS-1:0][NUM_CLUSTERS-1:0] direct_from;

  always_comb begin
    direct_beat = '0;
    direct_stop = '0;
    direct_from = '0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (beat[p].requester[c] && (claim[p] || (mode_q[c] == MODE_DIRECT && line_owner_q[c][p]))) begin
          if (to_direct[p]) begin
            direct_beat[c] = 1'b1;
            direct_from[c][p] = 1'b1;
          end else if (want_buffer[p]) begin
            direct_stop[c] = 1'b1;
          end
        end
      end
    end
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      direct_data[c] = beat_data(direct_from[c], beat_queued, queued_data, data_beat);
    end
  end

  // sender state machines
  logic [NUM_REQ-1:0] line_end;

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      line_end[c] = (issue[c] && (line_seq_q[c] == 3'd7 || mode_q[c] == MODE_ONE))
                 || (direct_beat[c] && !owner_start[c] && line_seq_q[c] == 3'd7);
    end
  end

  // slot marks to the table, registered
  logic [RB_SLOTS-1:0] read_taken;

  always_comb begin
    read_taken = '0;
    for (int c = 0; c < NUM_REQ; c++) begin
      read_taken |= start_read[c] ? start_pick[c] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_taken <= '0;
      slot_release <= 1'b0;
      slot_release_index <= '0;
    end else begin
      slot_taken <= read_taken;
      slot_release <= line_end[REQ_IO];
      slot_release_index <= line_slot_q[REQ_IO];
    end
  end

  // The sender registers that choose the buffer reads are cleared at a clock
  // edge, so that the read pins of both buffers change only there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= '0;
      line_slot_q <= '0;
      line_seq_q <= '0;
      line_start_q <= '0;
      line_failed_q <= '0;
      credit_q <= {NUM_REQ{3'(CREDITS)}};
    end else begin
      for (int c = 0; c < NUM_REQ; c++) begin
        credit_q[c] <= credit_q[c] + 3'(rbeat_credit[c]) - 3'(issue[c] || direct_beat[c]);
        if (issue[c] || direct_beat[c]) begin
          line_seq_q[c] <= line_seq_q[c] + 3'd1;
        end
        if (line_end[c]) begin
          mode_q[c] <= MODE_IDLE;
        end
        if (direct_stop[c]) begin
          mode_q[c] <= MODE_WAIT;
        end
        if (mode_q[c] == MODE_WAIT && captured_q[line_slot_q[c]]) begin
          mode_q[c] <= MODE_BUFFER;
        end
        if (owner_start[c]) begin
          mode_q[c] <= MODE_DIRECT;
          line_slot_q[c] <= 5'(owner_entry[c]);
          line_seq_q[c] <= 3'd1;
        end
        if (start_one[c] || start_buffer[c] || start_read[c]) begin
          mode_q[c] <= start_one[c] ? MODE_ONE : start_buffer[c] ? MODE_BUFFER : MODE_READ;
          line_slot_q[c] <= start_slot[c];
          line_seq_q[c] <= '0;
          // the slot's failed mark is cleared as the line starts
          line_failed_q[c] <= start_read[c] && (slot_failed & start_pick[c]) != '0;
          if (c == REQ_IO) begin
            line_start_q[c] <= slot_start[start_slot[c] - 5'(IO_SLOT_BASE)];
          end else begin
            line_start_q[c] <= entry_start[start_slot[c][2:0]];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_entry_q <= '0;
      line_id_q <= '0;
      line_resp_q <= '0;
      line_owner_q <= '0;
      direct_q <= '0;
      captured_q <= '0;
      respond_q <= '0;
    end else begin
      for (int c = 0; c < NUM_REQ; c++) begin
        if (owner_start[c]) begin
          line_entry_q[c] <= owner_entry[c];
          line_id_q[c] <= owner_id[c];
          line_resp_q[c] <= {owner_resp[c], RESP_OKAY};
          if (c < NUM_CLUSTERS) begin
            line_owner_q[c % NUM_CLUSTERS] <= owner_port[c % NUM_CLUSTERS];
          end
        end
        if (start_one[c] || start_buffer[c] || start_read[c]) begin
          line_entry_q[c] <= start_slot[c][2:0];
          if (c == REQ_IO) begin
            line_id_q[c] <= slot_id[start_slot[c] - 5'(IO_SLOT_BASE)];
            line_resp_q[c] <= {2'b00, (slot_failed & start_pick[c]) != '0 && start_read[c] ? RESP_SLVERR : RESP_OKAY};
          end else begin
            line_id_q[c] <= entry_id[start_slot[c][2:0]];
            line_resp_q[c] <= (slot_failed & start_pick[c]) != '0 && start_read[c]
                            ? {2'b00, RESP_SLVERR}
                            : {entry_shared[start_slot[c][2:0]], entry_dirty[start_slot[c][2:0]], RESP_OKAY};
          end
        end
      end
      for (int p = 0; p < NUM_CLUSTERS; p++) begin
        if (want_buffer[p]) begin
          direct_q[p] <= 1'b0;
        end
        if (claim[p]) begin
          direct_q[p] <= 1'b1;
        end
      end
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (respond[e] || (merge_open[e] && entry_kind[e] == REQ_CLEAN_UNIQUE)) begin
          respond_q[e] <= 1'b1;
        end
        for (int c = 0; c < NUM_CLUSTERS; c++) begin
          if (start_one[c] && start_pick[c][e]) begin
            respond_q[e] <= 1'b0;
          end
        end
      end
      for (int s = 0; s < RB_SLOTS; s++) begin
        if (buffer_captured[s]) begin
          captured_q[s] <= 1'b1;
        end
        for (int c = 0; c < NUM_REQ; c++) begin
          if ((start_buffer[c] && start_pick[c][s])
              || (mode_q[c] == MODE_WAIT && captured_q[s] && line_slot_q[c] == 5'(s))) begin
            captured_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  // an I/O ReadOnce served by an owner retires once the line is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_retire <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        capture_retire[e] <= buffer_last[e] && entry_route[e] == ROUTE_CAPTURE;
      end
    end
  end

  // two-cycle read pipeline into the output registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid_q <= '0;
      pipe1_source_q <= '0;
      pipe1_last_q <= '0;
      pipe2_valid_q <= '0;
      pipe2_source_q <= '0;
      pipe2_last_q <= '0;
    end else begin
      for (int c = 0; c < NUM_REQ; c++) begin
        pipe1_valid_q[c] <= issue[c];
        pipe1_source_q[c] <= win_rb[c] ? 2'd1 : win_sb[c] ? 2'd2 : 2'd0;
        pipe1_last_q[c] <= line_seq_q[c] == 3'd7 || mode_q[c] == MODE_ONE;
      end
      pipe2_valid_q <= pipe1_valid_q;
      pipe2_source_q <= pipe1_source_q;
      pipe2_last_q <= pipe1_last_q;
    end
  end

  // id and response of buffer beats, held until the beat leaves the pipeline
  logic [NUM_REQ-1:0][ID_W-1:0] out_id_q;
  logic [NUM_REQ-1:0][3:0]      out_resp_q;
  logic [NUM_REQ-1:0][2:0]      out_entry_q;
  logic [NUM_REQ-1:0][ID_W-1:0] pipe_id_q;
  logic [NUM_REQ-1:0][3:0]      pipe_resp_q;
  logic [NUM_REQ-1:0][2:0]      pipe_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_id_q <= '0;
      out_resp_q <= '0;
      out_entry_q <= '0;
      pipe_id_q <= '0;
      pipe_resp_q <= '0;
      pipe_entry_q <= '0;
    end else begin
      for (int c = 0; c < NUM_REQ; c++) begin
        if (issue[c]) begin
          out_id_q[c] <= line_id_q[c];
          out_resp_q[c] <= line_resp_q[c];
          out_entry_q[c] <= line_entry_q[c];
        end
      end
      pipe_id_q <= out_id_q;
      pipe_resp_q <= out_resp_q;
      pipe_entry_q <= out_entry_q;
    end
  end

  // centre register of owner beats sent straight to a cluster
  logic [NUM_CLUSTERS-1:0]              direct_valid_q;
  logic [NUM_CLUSTERS-1:0][DATA_W-1:0]  direct_data_q;
  logic [NUM_CLUSTERS-1:0][3:0]         direct_resp_q;
  logic [NUM_CLUSTERS-1:0]              direct_last_q;
  logic [NUM_CLUSTERS-1:0][ID_W-1:0]    direct_id_q;
  logic [NUM_CLUSTERS-1:0][2:0]         direct_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_valid_q <= '0;
    end else begin
      direct_valid_q <= direct_beat[NUM_CLUSTERS-1:0];
    end
  end

  // the beat registers load on their own gated clocks
  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_direct
    logic direct_clk;

    fsb_clock_gate direct_gate (
      .clk(clk),
      .enable(direct_beat[c]),
      .scan_en(scan_en),
      .gclk(direct_clk)
    );

    logic [DATA_W-1:0] data_q;
    logic [3:0]        resp_q;
    logic              last_q;
    logic [ID_W-1:0]   id_q;
    logic [2:0]        entry_q;

    always_ff @(posedge direct_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        resp_q <= '0;
        last_q <= 1'b0;
        id_q <= '0;
        entry_q <= '0;
      end else if (owner_start[c]) begin
        data_q <= direct_data[c];
        resp_q <= {owner_resp[c], RESP_OKAY};
        last_q <= 1'b0;
        id_q <= owner_id[c];
        entry_q <= owner_entry[c];
      end else begin
        data_q <= direct_data[c];
        resp_q <= line_resp_q[c];
        last_q <= line_seq_q[c] == 3'd7;
        id_q <= line_id_q[c];
        entry_q <= line_entry_q[c];
      end
    end

    assign direct_data_q[c] = data_q;
    assign direct_resp_q[c] = resp_q;
    assign direct_last_q[c] = last_q;
    assign direct_id_q[c] = id_q;
    assign direct_entry_q[c] = entry_q;
  end

  // beats to the ports; a channel never has a direct and a buffer beat together
  logic [NUM_REQ-1:0][DATA_W-1:0] buffer_beat;

  always_comb begin
    for (int c = 0; c < NUM_REQ; c++) begin
      case (pipe2_source_q[c])
        2'd1: buffer_beat[c] = rb_rd_data;
        2'd2: buffer_beat[c] = sb_read_data;
        default: buffer_beat[c] = '0;
      endcase
      rbeat_valid[c] = pipe2_valid_q[c];
      rbeat_data[c] = buffer_beat[c];
      rbeat_resp[c] = pipe_resp_q[c];
      rbeat_last[c] = pipe2_last_q[c];
      rbeat_id[c] = pipe_id_q[c];
      if (c < NUM_CLUSTERS) begin
        rbeat_entry[c % NUM_CLUSTERS] = pipe_entry_q[c];
      end
      if (c < NUM_CLUSTERS && direct_valid_q[c % NUM_CLUSTERS]) begin
        rbeat_valid[c] = 1'b1;
        rbeat_data[c] = direct_data_q[c % NUM_CLUSTERS];
        rbeat_resp[c] = direct_resp_q[c % NUM_CLUSTERS];
        rbeat_last[c] = direct_last_q[c % NUM_CLUSTERS];
        rbeat_id[c] = direct_id_q[c % NUM_CLUSTERS];
        rbeat_entry[c % NUM_CLUSTERS] = direct_entry_q[c % NUM_CLUSTERS];
      end
    end
  end

  // The channel is handed to the port's own lines only with no owner line due
  // to it, and then stays with the port until it drops its hold; until then a
  // held channel still takes owner lines.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rline_idle <= '0;
    end else begin
      for (int c = 0; c < NUM_REQ; c++) begin
        rline_idle[c] <= rline_hold[c]
                      && (rline_idle[c]
                          || (mode_q[c] == MODE_IDLE && !pipe1_valid_q[c] && !pipe2_valid_q[c]
                              && !rbeat_valid[c] && !owner_start[c]
                              && !(c < NUM_CLUSTERS && (reserved[c % NUM_CLUSTERS] || owed[c % NUM_CLUSTERS]))));
      end
    end
  end

endmodule
