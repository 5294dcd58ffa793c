// Edge logic of one cluster ACE port. Every channel is registered at the pins.
// AR and AW are presented to the arbiter before their handshake and ready is
// raised from the registered grant; unsupported requests are accepted here
// and answered with SLVERR. W beats are taken once their write is granted and
// go to the write buffer through a two-beat queue, and R beats from the
// crossbar are sent through a three-beat queue that the crossbar fills
// against credits.
module fsb_ace_port
  import fsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_down,

  // AR
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [ID_W-1:0]         arid,
  input  logic [ADDR_W-1:0]       araddr,
  input  logic [3:0]              arsnoop,
  input  logic [1:0]              ardomain,

  // AW
  input  logic                    awvalid,
  output logic                    awready,
  input  logic [ID_W-1:0]         awid,
  input  logic [ADDR_W-1:0]       awaddr,
  input  logic [2:0]              awsnoop,
  input  logic [1:0]              awdomain,

  // W
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [DATA_W-1:0]       wdata,
  input  logic [STRB_W-1:0]       wstrb,
  input  logic                    wlast,

  // R
  output logic                    rvalid,
  input  logic                    rready,
  output logic [ID_W-1:0]         rid,
  output logic [DATA_W-1:0]       rdata,
  output logic [3:0]              rresp,
  output logic                    rlast,

  // B
  output logic                    bvalid,
  input  logic                    bready,
  output logic [ID_W-1:0]         bid,
  output logic [1:0]              bresp,

  // AC
  output logic                    acvalid,
  input  logic                    acready,
  output logic [ADDR_W-1:0]       acaddr,
  output logic [3:0]              acsnoop,

  // CR
  input  logic                    crvalid,
  output logic                    crready,
  input  logic [4:0]              crresp,

  // CD
  input  logic                    cdvalid,
  output logic                    cdready,
  input  logic [DATA_W-1:0]       cddata,
  input  logic                    cdlast,

  // acknowledges
  input  logic                    rack,
  input  logic                    wack,

  // request to the arbiter
  output logic [1:0]              present_valid,
  output logic [1:0][3:0]         present_kind,
  output logic [1:0][ADDR_W-1:0]  present_addr,
  output logic [1:0][ID_W-1:0]    present_id,

  // registered grant from the arbiter
  input  logic                    grant,
  input  logic [3:0]              grant_kind,
  input  logic [2:0]              grant_entry,
  input  logic                    grant_redirect,
  input  logic                    grant_drop,
  input  logic [4:0]              grant_w_slot,

  // snoop to this port
  input  logic                    snoop_valid,
  input  logic [ADDR_W-1:0]       snoop_addr,
  input  logic [3:0]              snoop_kind,
  output logic                    snoop_busy,

  // CR and CD beats to the centre
  output logic                    resp_valid,
  output logic [4:0]              resp_bits,
  input  logic                    data_enable,
  output logic                    data_valid,
  output logic [DATA_W-1:0]       data_beat,
  output logic                    data_last,

  // W beats to the write buffer
  output logic                    wbeat_valid,
  output logic [DATA_W-1:0]       wbeat_data,
  output logic [STRB_W-1:0]       wbeat_strb,
  output logic [4:0]              wbeat_slot,
  output logic [2:0]              wbeat_index,
  output logic                    wbeat_last,
  output logic                    wbeat_lost,
  input  logic                    wbeat_take,

  // R beats from the crossbar
  input  logic                    rbeat_valid,
  input  logic [DATA_W-1:0]       rbeat_data,
  input  logic [3:0]              rbeat_resp,
  input  logic                    rbeat_last,
  input  logic [ID_W-1:0]         rbeat_id,
  input  logic [2:0]              rbeat_entry,
  output logic                    rbeat_credit,
  output logic                    rline_hold,
  input  logic                    rline_idle,

  // completions
  output logic [NUM_ENTRIES-1:0]  retire,
  output logic [NUM_ENTRIES-1:0]  joined,
  output logic                    unsupported
);

  // AR and AW edge registers
  logic                ar_valid_q;
  logic [ID_W-1:0]     ar_id_q;
  logic [ADDR_W-1:0]   ar_addr_q;
  logic [3:0]          ar_snoop_q;
  logic [1:0]          ar_domain_q;
  logic                aw_valid_q;
  logic [ID_W-1:0]     aw_id_q;
  logic [ADDR_W-1:0]   aw_addr_q;
  logic [2:0]          aw_snoop_q;
  logic [1:0]          aw_domain_q;
  logic                arready_q;
  logic                awready_q;
  logic                arready_d;
  logic                awready_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_id_q <= '0;
      ar_addr_q <= '0;
      ar_snoop_q <= '0;
      ar_domain_q <= '0;
      aw_valid_q <= 1'b0;
      aw_id_q <= '0;
      aw_addr_q <= '0;
      aw_snoop_q <= '0;
      aw_domain_q <= '0;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
    end else begin
      ar_valid_q <= arvalid && !arready_q && !arready_d;
      ar_id_q <= arid;
      ar_addr_q <= araddr;
      ar_snoop_q <= arsnoop;
      ar_domain_q <= ardomain;
      aw_valid_q <= awvalid && !awready_q && !awready_d;
      aw_id_q <= awid;
      aw_addr_q <= awaddr;
      aw_snoop_q <= awsnoop;
      aw_domain_q <= awdomain;
      arready_q <= arready_d;
      awready_q <= awready_d;
    end
  end

  assign arready = arready_q;
  assign awready = awready_q;

  // request decode
  logic       ar_shareable;
  logic       aw_shareable;
  logic [3:0] ar_kind;
  logic [3:0] aw_kind;
  logic       ar_supported;
  logic       aw_supported;

  assign ar_shareable = ar_domain_q == DOMAIN_INNER || ar_domain_q == DOMAIN_OUTER;
  assign aw_shareable = aw_domain_q == DOMAIN_INNER || aw_domain_q == DOMAIN_OUTER;

  always_comb begin
    ar_supported = 1'b1;
    ar_kind = REQ_READ_NO_SNOOP;
    if (!ar_shareable) begin
      ar_supported = ar_snoop_q == 4'b0000;
    end else begin
      case (ar_snoop_q)
        AR_READ_ONCE: ar_kind = REQ_READ_ONCE;
        AR_READ_SHARED: ar_kind = REQ_READ_SHARED;
        AR_READ_UNIQUE: ar_kind = REQ_READ_UNIQUE;
        AR_CLEAN_UNIQUE: ar_kind = REQ_CLEAN_UNIQUE;
        AR_MAKE_UNIQUE: ar_kind = REQ_MAKE_UNIQUE;
        default: ar_supported = 1'b0;
      endcase
    end
  end

  always_comb begin
    aw_supported = 1'b1;
    aw_kind = REQ_WRITE_NO_SNOOP;
    case (aw_snoop_q)
      AW_WRITE_UNIQUE: aw_kind = aw_shareable ? REQ_WRITE_UNIQUE : REQ_WRITE_NO_SNOOP;
      AW_WRITE_LINE_UNIQUE: begin
        aw_kind = REQ_WRITE_LINE_UNIQUE;
        aw_supported = aw_shareable;
      end
      AW_WRITE_CLEAN, AW_WRITE_BACK, AW_WRITE_EVICT: begin
        aw_kind = REQ_WRITE_BACK;
        aw_supported = aw_domain_q != DOMAIN_SYSTEM;
      end
      AW_EVICT: begin
        aw_kind = REQ_EVICT;
        aw_supported = aw_domain_q != DOMAIN_SYSTEM;
      end
      default: aw_supported = 1'b0;
    endcase
  end

  // outstanding IDs
  logic [15:0] read_busy_q;
  logic [15:0] write_busy_q;
  logic [3:0]  reads_open_q;

  // write queue, in AW order
  localparam int WQ = 4;

  logic [WQ-1:0]           wq_valid_q;
  logic [WQ-1:0][3:0]      wq_kind_q;
  logic [WQ-1:0]           wq_discard_q;
  logic [WQ-1:0]           wq_drop_q;
  logic [WQ-1:0]           wq_join_q;
  logic [WQ-1:0][4:0]      wq_slot_q;
  logic [WQ-1:0][2:0]      wq_start_q;
  logic [WQ-1:0][ID_W-1:0] wq_id_q;
  logic [WQ-1:0][2:0]      wq_entry_q;
  logic [WQ-1:0]           wq_data_done_q;
  logic [WQ-1:0]           wq_error_q;
  logic [1:0]              wq_head_q;
  logic [1:0]              wq_tail_q;
  logic [1:0]              wq_write_q;
  logic [2:0]              wq_count_q;
  logic [2:0]              w_owed_q;
  logic                    wq_full;
  logic                    w_none;
  logic                    w_keep;

  assign wq_full = wq_count_q == 3'(WQ);

  // both channels to the arbiter, which alternates between them
  logic ar_ready_to_present;
  logic aw_ready_to_present;

  assign ar_ready_to_present = ar_valid_q && ar_supported && !read_busy_q[ar_id_q] && reads_open_q != 4'd8;
  assign aw_ready_to_present = aw_valid_q && aw_supported && !write_busy_q[aw_id_q] && !wq_full;

  assign present_valid = {aw_ready_to_present, ar_ready_to_present};
  assign present_kind = {aw_kind, ar_kind};
  assign present_addr = {aw_addr_q, ar_addr_q};
  assign present_id = {aw_id_q, ar_id_q};

  // handshakes
  logic ar_grant;
  logic aw_grant;
  logic ar_local;
  logic aw_local;
  logic ar_handshake;
  logic aw_handshake;
  logic error_line_q;
  logic error_pending_q;
  logic [ID_W-1:0] error_id_q;

  assign ar_grant = grant && !grant_kind[3];
  assign aw_grant = grant && grant_kind[3];
  assign ar_local = ar_valid_q && !ar_supported && !read_busy_q[ar_id_q] && reads_open_q != 4'd8
                 && !error_pending_q && !arready_q;
  assign aw_local = aw_valid_q && !aw_supported && !write_busy_q[aw_id_q] && !wq_full && !awready_q;
  assign arready_d = ar_grant || ar_local;
  assign awready_d = aw_grant || aw_local;
  assign ar_handshake = arvalid && arready_q;
  assign aw_handshake = awvalid && awready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsupported <= 1'b0;
    end else begin
      unsupported <= ar_local || aw_local;
    end
  end

  // Snoop channel: two slots, the older one on the pins, so that acready
  // moves only the valid bits and the head.
  logic [1:0]              ac_valid_q;
  logic [1:0][ADDR_W-1:0]  ac_addr_q;
  logic [1:0][3:0]         ac_kind_q;
  logic                    ac_head_q;
  logic                    ac_taken;
  logic                    ac_slot;

  assign ac_taken = ac_valid_q[ac_head_q] && acready;
  assign ac_slot = ac_valid_q[ac_head_q] ? !ac_head_q : ac_head_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_valid_q <= '0;
      ac_addr_q <= '0;
      ac_kind_q <= '0;
      ac_head_q <= 1'b0;
      snoop_busy <= 1'b0;
    end else begin
      if (ac_taken) begin
        ac_valid_q[ac_head_q] <= 1'b0;
        ac_head_q <= !ac_head_q;
      end
      if (snoop_valid) begin
        ac_valid_q[ac_slot] <= 1'b1;
        ac_addr_q[ac_slot] <= snoop_addr;
        ac_kind_q[ac_slot] <= snoop_kind;
      end
      snoop_busy <= (ac_valid_q[ac_head_q] && !acready) || ac_valid_q == 2'b11;
    end
  end

  assign acvalid = ac_valid_q[ac_head_q];
  assign acaddr = ac_addr_q[ac_head_q];
  assign acsnoop = ac_kind_q[ac_head_q];

  // CR and CD edge registers. cdready stays low for two cycles after a line
  // so that the centre has moved on to the next snoop before it rises again.
  logic       cd_gap_q;
  logic       cdready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_bits <= '0;
      crready <= 1'b0;
      data_valid <= 1'b0;
      data_beat <= '0;
      data_last <= 1'b0;
      cdready_q <= 1'b0;
      cd_gap_q <= 1'b0;
    end else begin
      crready <= 1'b1;
      resp_valid <= crvalid && crready;
      resp_bits <= crresp;
      data_valid <= cdvalid && cdready_q;
      data_beat <= cddata;
      data_last <= cdlast;
      cd_gap_q <= cdvalid && cdready_q && cdlast;
      cdready_q <= data_enable && !cd_gap_q && !(cdvalid && cdready_q && cdlast);
    end
  end

  assign cdready = cdready_q;

  // write queue entries
  logic       w_accept;
  logic [2:0] w_count_q;
  logic       w_line_end;
  logic       b_send;
  logic       bvalid_q;
  logic       wf_pop;
  logic [1:0] wf_pop_index;
  logic       wf_pop_last;

  assign w_line_end = w_accept && wlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid_q <= '0;
      wq_kind_q <= '0;
      wq_discard_q <= '0;
      wq_drop_q <= '0;
      wq_join_q <= '0;
      wq_slot_q <= '0;
      wq_start_q <= '0;
      wq_id_q <= '0;
      wq_entry_q <= '0;
      wq_data_done_q <= '0;
      wq_error_q <= '0;
      wq_head_q <= '0;
      wq_tail_q <= '0;
      wq_write_q <= '0;
      wq_count_q <= '0;
      w_owed_q <= '0;
      w_count_q <= '0;
    end else begin
      if (aw_grant || aw_local) begin
        wq_valid_q[wq_tail_q] <= 1'b1;
        wq_kind_q[wq_tail_q] <= aw_grant ? grant_kind : aw_kind;
        wq_discard_q[wq_tail_q] <= aw_local;
        wq_drop_q[wq_tail_q] <= aw_grant && grant_drop;
        wq_join_q[wq_tail_q] <= aw_grant && grant_redirect;
        wq_slot_q[wq_tail_q] <= grant_w_slot;
        wq_start_q[wq_tail_q] <= aw_addr_q[5:3];
        wq_id_q[wq_tail_q] <= aw_id_q;
        wq_entry_q[wq_tail_q] <= grant_entry;
        wq_data_done_q[wq_tail_q] <= aw_grant && grant_kind == REQ_EVICT;
        wq_error_q[wq_tail_q] <= link_down && !(aw_grant && grant_kind == REQ_EVICT);
        wq_tail_q <= wq_tail_q + 2'd1;
      end
      for (int i = 0; i < WQ; i++) begin
        if (link_down && wq_valid_q[i] && wq_kind_q[i] != REQ_EVICT) begin
          wq_error_q[i] <= 1'b1;
        end
      end
      if (wf_pop && wf_pop_last) begin
        wq_data_done_q[wf_pop_index] <= 1'b1;
      end
      if (w_line_end && !w_keep) begin
        wq_data_done_q[wq_write_q] <= 1'b1;
      end
      if (w_line_end) begin
        w_count_q <= '0;
      end else if (w_accept) begin
        w_count_q <= w_count_q + 3'd1;
      end
      if (w_line_end || w_none) begin
        wq_write_q <= wq_write_q + 2'd1;
      end
      if (b_send) begin
        wq_valid_q[wq_head_q] <= 1'b0;
        wq_head_q <= wq_head_q + 2'd1;
      end
      wq_count_q <= wq_count_q + 3'(aw_grant || aw_local) - 3'(b_send);
      w_owed_q <= w_owed_q + 3'(aw_grant || aw_local) - 3'(w_line_end || w_none);
    end
  end

  // W beats, accepted once the write is granted; Evict has none, and the data
  // of unsupported and dropped writes, and of writes whose slot a DRAM reset
  // took, is discarded
  logic       w_target_ready;
  logic [1:0] wf_count_q;
  logic       wready_q;

  // The W pointer wraps onto the oldest write when four await B. A count of
  // the writes that still owe W beats decides whether it has a target.
  assign w_none = w_owed_q != '0 && wq_kind_q[wq_write_q] == REQ_EVICT && !wq_discard_q[wq_write_q];
  assign w_keep = !wq_discard_q[wq_write_q] && !wq_drop_q[wq_write_q] && !wq_error_q[wq_write_q];
  assign w_target_ready = w_owed_q != '0 && !w_none;
  assign w_accept = wvalid && wready_q;

  // two-beat queue towards the write buffer
  logic [1:0][DATA_W-1:0] wf_data_q;
  logic [1:0][STRB_W-1:0] wf_strb_q;
  logic [1:0][4:0]        wf_slot_q;
  logic [1:0][2:0]        wf_index_q;
  logic [1:0]             wf_last_q;
  logic [1:0]             wf_lost_q;
  logic [1:0][1:0]        wf_owner_q;
  logic [1:0]             wf_join_q;
  logic                   wf_head_q;
  logic                   wf_tail_q;
  logic                   wf_push;

  assign wf_push = w_accept && w_keep;
  assign wf_pop = wbeat_take;
  assign wf_pop_index = wf_owner_q[wf_head_q];
  assign wf_pop_last = wf_last_q[wf_head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_data_q <= '0;
      wf_strb_q <= '0;
      wf_slot_q <= '0;
      wf_index_q <= '0;
      wf_last_q <= '0;
      wf_lost_q <= '0;
      wf_owner_q <= '0;
      wf_join_q <= '0;
      wf_head_q <= 1'b0;
      wf_tail_q <= 1'b0;
      wf_count_q <= '0;
      wready_q <= 1'b0;
    end else begin
      if (wf_push) begin
        wf_data_q[wf_tail_q] <= wdata;
        wf_strb_q[wf_tail_q] <= wstrb;
        wf_slot_q[wf_tail_q] <= wq_slot_q[wq_write_q];
        wf_index_q[wf_tail_q] <= wq_start_q[wq_write_q] + w_count_q;
        wf_last_q[wf_tail_q] <= wlast;
        wf_owner_q[wf_tail_q] <= wq_write_q;
        wf_join_q[wf_tail_q] <= wq_join_q[wq_write_q];
        wf_tail_q <= !wf_tail_q;
      end
      if (wf_pop) begin
        wf_head_q <= !wf_head_q;
      end
      // beats queued across a DRAM reset are taken but not written
      for (int i = 0; i < 2; i++) begin
        if (link_down) begin
          wf_lost_q[i] <= 1'b1;
        end else if (wf_push && wf_tail_q == 1'(i)) begin
          wf_lost_q[i] <= 1'b0;
        end
      end
      wf_count_q <= wf_count_q + 2'(wf_push) - 2'(wf_pop);
      wready_q <= w_target_ready && !w_line_end
               && (!w_keep || wf_count_q + 2'(wf_push) - 2'(wf_pop) < 2'd2);
    end
  end

  assign wready = wready_q;
  assign wbeat_valid = wf_count_q != '0;
  assign wbeat_data = wf_data_q[wf_head_q];
  assign wbeat_strb = wf_strb_q[wf_head_q];
  assign wbeat_slot = wf_slot_q[wf_head_q];
  assign wbeat_index = wf_index_q[wf_head_q];
  assign wbeat_lost = wf_lost_q[wf_head_q];
  assign wbeat_last = wf_last_q[wf_head_q] && !wf_join_q[wf_head_q];

  // B in AW order once the data is in the buffer
  logic b_ready_to_send;
  logic b_handshake;
  logic b_coherent;

  assign b_coherent = (wq_kind_q[wq_head_q] == REQ_WRITE_UNIQUE || wq_kind_q[wq_head_q] == REQ_WRITE_LINE_UNIQUE)
                   && !wq_discard_q[wq_head_q];
  // B handshakes act a cycle later, so the next B is taken past the head
  logic       b_done_q;
  logic [1:0] b_next;

  assign b_next = wq_head_q + 2'(b_done_q);
  assign b_ready_to_send = wq_valid_q[b_next] && wq_data_done_q[b_next];
  assign b_handshake = bvalid_q && bready;
  assign b_send = b_done_q;

  logic [ID_W-1:0] bid_q;
  logic [1:0]      bresp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_done_q <= 1'b0;
    end else begin
      b_done_q <= b_handshake;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bid_q <= '0;
      bresp_q <= '0;
    end else if (b_handshake) begin
      bvalid_q <= 1'b0;
    end else if (!bvalid_q && b_ready_to_send) begin
      bvalid_q <= 1'b1;
      bid_q <= wq_id_q[b_next];
      bresp_q <= wq_discard_q[b_next] || wq_error_q[b_next] || (link_down && wq_kind_q[b_next] != REQ_EVICT)
               ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign bvalid = bvalid_q;
  assign bid = bid_q;
  assign bresp = bresp_q;

  // WACK order is B order
  logic [3:0][3:0] wack_fifo_q;
  logic [1:0]      wack_head_q;
  logic [1:0]      wack_tail_q;
  logic            wack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wack_fifo_q <= '0;
      wack_head_q <= '0;
      wack_tail_q <= '0;
      wack_q <= 1'b0;
    end else begin
      wack_q <= wack;
      if (b_done_q) begin
        wack_fifo_q[wack_tail_q] <= {b_coherent, wq_entry_q[wq_head_q]};
        wack_tail_q <= wack_tail_q + 2'd1;
      end
      if (wack_q) begin
        wack_head_q <= wack_head_q + 2'd1;
      end
    end
  end

  // R output register behind a three-beat queue
  logic [2:0][DATA_W-1:0] rf_data_q;
  logic [2:0][3:0]        rf_resp_q;
  logic [2:0]             rf_last_q;
  logic [2:0][ID_W-1:0]   rf_id_q;
  logic [2:0][2:0]        rf_entry_q;
  logic [1:0]             rf_head_q;
  logic [1:0]             rf_tail_q;
  logic [1:0]             rf_count_q;
  logic                   rvalid_q;
  logic [DATA_W-1:0]      rdata_q;
  logic [3:0]             rresp_q;
  logic                   rlast_q;
  logic [ID_W-1:0]        rid_q;
  logic [2:0]             rentry_q;
  logic                   rlocal_q;
  logic                   r_handshake;
  logic                   r_load;
  logic                   r_from_queue;
  logic                   r_from_input;
  logic                   r_from_error;
  logic [2:0]             error_count_q;
  logic                   rf_push;

  assign r_handshake = rvalid_q && rready;
  assign r_load = !rvalid_q || rready;
  assign r_from_error = r_load && error_line_q;
  assign r_from_queue = r_load && !error_line_q && rf_count_q != '0;
  assign r_from_input = r_load && !error_line_q && rf_count_q == '0 && rbeat_valid;
  assign rf_push = rbeat_valid && !r_from_input;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_data_q <= '0;
      rf_resp_q <= '0;
      rf_last_q <= '0;
      rf_id_q <= '0;
      rf_entry_q <= '0;
      rf_head_q <= '0;
      rf_tail_q <= '0;
      rf_count_q <= '0;
    end else begin
      if (rf_push) begin
        rf_data_q[rf_tail_q] <= rbeat_data;
        rf_resp_q[rf_tail_q] <= rbeat_resp;
        rf_last_q[rf_tail_q] <= rbeat_last;
        rf_id_q[rf_tail_q] <= rbeat_id;
        rf_entry_q[rf_tail_q] <= rbeat_entry;
        rf_tail_q <= ring_next(rf_tail_q);
      end
      if (r_from_queue) begin
        rf_head_q <= ring_next(rf_head_q);
      end
      rf_count_q <= rf_count_q + 2'(rf_push) - 2'(r_from_queue);
    end
  end

  // The credit feeds the crossbar's buffer read enables, so it is cleared at
  // a clock edge to keep those macro pins from changing when rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbeat_credit <= 1'b0;
    end else begin
      rbeat_credit <= r_handshake && !rlocal_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= '0;
      rlast_q <= 1'b0;
      rid_q <= '0;
      rentry_q <= '0;
      rlocal_q <= 1'b0;
    end else begin
      if (r_from_error) begin
        rvalid_q <= 1'b1;
        rdata_q <= '0;
        rresp_q <= {2'b00, RESP_SLVERR};
        rlast_q <= error_count_q == 3'd7;
        rid_q <= error_id_q;
        rlocal_q <= 1'b1;
      end else if (r_from_queue) begin
        rvalid_q <= 1'b1;
        rdata_q <= rf_data_q[rf_head_q];
        rresp_q <= rf_resp_q[rf_head_q];
        rlast_q <= rf_last_q[rf_head_q];
        rid_q <= rf_id_q[rf_head_q];
        rentry_q <= rf_entry_q[rf_head_q];
        rlocal_q <= 1'b0;
      end else if (r_from_input) begin
        rvalid_q <= 1'b1;
        rdata_q <= rbeat_data;
        rresp_q <= rbeat_resp;
        rlast_q <= rbeat_last;
        rid_q <= rbeat_id;
        rentry_q <= rbeat_entry;
        rlocal_q <= 1'b0;
      end else if (r_handshake) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign rvalid = rvalid_q;
  assign rdata = rdata_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;
  assign rid = rid_q;

  // SLVERR lines for unsupported reads, sent while the crossbar holds off this
  // port. The hold ends at the handshake of the last SLVERR beat, because the
  // crossbar counts the output register as free once the hold drops.
  logic error_end;

  assign error_end = r_handshake && rlocal_q && rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      error_line_q <= 1'b0;
      error_id_q <= '0;
      error_count_q <= '0;
      rline_hold <= 1'b0;
    end else begin
      if (ar_local) begin
        error_pending_q <= 1'b1;
        error_id_q <= ar_id_q;
      end
      rline_hold <= error_pending_q && !error_end;
      if (error_pending_q && !error_line_q && rline_idle && rline_hold && rf_count_q == '0 && !rbeat_valid
          && !(rvalid_q && (!rlast_q || rlocal_q))) begin
        error_line_q <= 1'b1;
      end
      if (r_from_error) begin
        error_count_q <= error_count_q + 3'd1;
        if (error_count_q == 3'd7) begin
          error_line_q <= 1'b0;
        end
      end
      if (error_end) begin
        error_pending_q <= 1'b0;
      end
    end
  end

  // RACK order is R last order
  logic [7:0][7:0] rack_fifo_q;
  logic [2:0]      rack_head_q;
  logic [2:0]      rack_tail_q;
  logic            rack_q;
  logic            rlast_handshake;

  assign rlast_handshake = r_handshake && rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rack_fifo_q <= '0;
      rack_head_q <= '0;
      rack_tail_q <= '0;
      rack_q <= 1'b0;
    end else begin
      rack_q <= rack;
      if (rlast_handshake) begin
        rack_fifo_q[rack_tail_q] <= {!rlocal_q, rentry_q, rid_q};
        rack_tail_q <= rack_tail_q + 3'd1;
      end
      if (rack_q) begin
        rack_head_q <= rack_head_q + 3'd1;
      end
    end
  end

  // ID tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q <= '0;
      write_busy_q <= '0;
      reads_open_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (ar_handshake && ar_id_q == 4'(i)) begin
          read_busy_q[i] <= 1'b1;
        end else if (rack_q && rack_fifo_q[rack_head_q][3:0] == 4'(i)) begin
          read_busy_q[i] <= 1'b0;
        end
        if (aw_handshake && aw_id_q == 4'(i)) begin
          write_busy_q[i] <= 1'b1;
        end else if (b_done_q && bid_q == 4'(i)) begin
          write_busy_q[i] <= 1'b0;
        end
      end
      reads_open_q <= reads_open_q + 4'(ar_handshake) - 4'(rack_q);
    end
  end

  // entry retirement at RACK and WACK, and joined write-backs done at B
  always_comb begin
    joined = '0;
    if (b_done_q && wq_join_q[wq_head_q]) begin
      joined[wq_entry_q[wq_head_q]] = 1'b1;
    end
    retire = '0;
    if (rack_q && rack_fifo_q[rack_head_q][7]) begin
      retire[rack_fifo_q[rack_head_q][6:4]] = 1'b1;
    end
    if (wack_q && wack_fifo_q[wack_head_q][3]) begin
      retire[wack_fifo_q[wack_head_q][2:0]] = 1'b1;
    end
  end

endmodule
