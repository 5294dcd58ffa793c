// Edge logic of the ACE-Lite port. Line requests outside the register window
// go to the arbiter like cluster requests. Register packets go to the
// configuration unit one at a time, each after every earlier request of its
// channel has finished, and other lengths or encodings are accepted here and
// answered with SLVERR.
module fsb_io_port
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
  input  logic [7:0]              arlen,
  input  logic [3:0]              arsnoop,
  input  logic [1:0]              ardomain,

  // AW
  input  logic                    awvalid,
  output logic                    awready,
  input  logic [ID_W-1:0]         awid,
  input  logic [ADDR_W-1:0]       awaddr,
  input  logic [7:0]              awlen,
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
  output logic [1:0]              rresp,
  output logic                    rlast,

  // B
  output logic                    bvalid,
  input  logic                    bready,
  output logic [ID_W-1:0]         bid,
  output logic [1:0]              bresp,

  // request to the arbiter
  output logic [1:0]              present_valid,
  output logic [1:0][3:0]         present_kind,
  output logic [1:0][ADDR_W-1:0]  present_addr,
  output logic [1:0][ID_W-1:0]    present_id,

  // registered grant from the arbiter
  input  logic                    grant,
  input  logic [3:0]              grant_kind,
  input  logic [2:0]              grant_entry,
  input  logic [4:0]              grant_w_slot,

  // register packets
  output logic                    cfg_valid,
  input  logic                    cfg_ready,
  output logic                    cfg_write,
  output logic [12:0]             cfg_offset,
  output logic [33:0]             cfg_wdata,
  output logic [4:0]              cfg_wstrb,
  input  logic                    cfg_rsp_valid,
  input  logic [DATA_W-1:0]       cfg_rsp_rdata,
  input  logic                    cfg_rsp_error,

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
  input  logic [1:0]              rbeat_resp,
  input  logic                    rbeat_last,
  input  logic [ID_W-1:0]         rbeat_id,
  output logic                    rbeat_credit,
  output logic                    rline_hold,
  input  logic                    rline_idle,

  // completions
  output logic [NUM_ENTRIES-1:0]  retire,
  output logic                    unsupported
);

  // AR and AW edge registers
  logic                ar_valid_q;
  logic [ID_W-1:0]     ar_id_q;
  logic [ADDR_W-1:0]   ar_addr_q;
  logic [7:0]          ar_len_q;
  logic [3:0]          ar_snoop_q;
  logic [1:0]          ar_domain_q;
  logic                aw_valid_q;
  logic [ID_W-1:0]     aw_id_q;
  logic [ADDR_W-1:0]   aw_addr_q;
  logic [7:0]          aw_len_q;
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
      ar_len_q <= '0;
      ar_snoop_q <= '0;
      ar_domain_q <= '0;
      aw_valid_q <= 1'b0;
      aw_id_q <= '0;
      aw_addr_q <= '0;
      aw_len_q <= '0;
      aw_snoop_q <= '0;
      aw_domain_q <= '0;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
    end else begin
      ar_valid_q <= arvalid && !arready_q && !arready_d;
      ar_id_q <= arid;
      ar_addr_q <= araddr;
      ar_len_q <= arlen;
      ar_snoop_q <= arsnoop;
      ar_domain_q <= ardomain;
      aw_valid_q <= awvalid && !awready_q && !awready_d;
      aw_id_q <= awid;
      aw_addr_q <= awaddr;
      aw_len_q <= awlen;
      aw_snoop_q <= awsnoop;
      aw_domain_q <= awdomain;
      arready_q <= arready_d;
      awready_q <= awready_d;
    end
  end

  assign arready = arready_q;
  assign awready = awready_q;

  // request decode
  logic       ar_window;
  logic       aw_window;
  logic       ar_shareable;
  logic       aw_shareable;
  logic       ar_register;
  logic       aw_register;
  logic       ar_line;
  logic       aw_line;
  logic [3:0] ar_kind;
  logic [3:0] aw_kind;

  assign ar_window = ar_addr_q[ADDR_W-1:16] == REG_WINDOW;
  assign aw_window = aw_addr_q[ADDR_W-1:16] == REG_WINDOW;
  assign ar_shareable = ar_domain_q == DOMAIN_INNER || ar_domain_q == DOMAIN_OUTER;
  assign aw_shareable = aw_domain_q == DOMAIN_INNER || aw_domain_q == DOMAIN_OUTER;
  assign ar_register = ar_window && ar_len_q == 8'd0;
  assign aw_register = aw_window && aw_len_q == 8'd0;
  assign ar_line = !ar_window && ar_len_q == 8'd7 && ar_snoop_q == 4'b0000;
  assign aw_line = !aw_window && aw_len_q == 8'd7
                && (aw_snoop_q == AW_WRITE_UNIQUE || (aw_snoop_q == AW_WRITE_LINE_UNIQUE && aw_shareable));
  assign ar_kind = ar_shareable ? REQ_READ_ONCE : REQ_READ_NO_SNOOP;
  assign aw_kind = !aw_shareable ? REQ_WRITE_NO_SNOOP
                 : aw_snoop_q == AW_WRITE_LINE_UNIQUE ? REQ_WRITE_LINE_UNIQUE : REQ_WRITE_UNIQUE;

  // outstanding IDs
  logic [15:0] read_busy_q;
  logic [15:0] write_busy_q;
  logic [4:0]  reads_open_q;

  // write queue, in AW order
  localparam int WQ = 4;

  logic [WQ-1:0]           wq_valid_q;
  logic [WQ-1:0][3:0]      wq_kind_q;
  logic [WQ-1:0]           wq_discard_q;
  logic [WQ-1:0]           wq_register_q;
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

  assign wq_full = wq_count_q == 3'(WQ);

  // register packets, one at a time
  logic cfg_busy_q;

  // both channels to the arbiter, which alternates between them
  logic ar_ready_to_present;
  logic aw_ready_to_present;

  assign ar_ready_to_present = ar_valid_q && ar_line && !read_busy_q[ar_id_q];
  assign aw_ready_to_present = aw_valid_q && aw_line && !write_busy_q[aw_id_q] && !wq_full;

  assign present_valid = {aw_ready_to_present, ar_ready_to_present};
  assign present_kind = {aw_kind, ar_kind};
  assign present_addr = {aw_addr_q, ar_addr_q};
  assign present_id = {aw_id_q, ar_id_q};

  // handshakes
  logic ar_grant;
  logic aw_grant;
  logic ar_local;
  logic aw_local;
  logic ar_local_register;
  logic aw_local_register;
  logic ar_handshake;
  logic aw_handshake;
  logic local_pending_q;

  assign ar_grant = grant && !grant_kind[3];
  assign aw_grant = grant && grant_kind[3];
  assign ar_local_register = ar_valid_q && ar_register && !cfg_busy_q && reads_open_q == '0 && !local_pending_q
                          && !read_busy_q[ar_id_q] && !arready_q;
  assign aw_local_register = aw_register && !cfg_busy_q && wq_count_q == '0;
  assign ar_local = ar_valid_q && !ar_line && !read_busy_q[ar_id_q] && !local_pending_q && !arready_q
                 && (!ar_register || ar_local_register);
  assign aw_local = aw_valid_q && !aw_line && !write_busy_q[aw_id_q] && !wq_full && !awready_q
                 && (!aw_register || (aw_local_register && !ar_local_register));
  assign arready_d = ar_grant || ar_local;
  assign awready_d = aw_grant || aw_local;
  assign ar_handshake = arvalid && arready_q;
  assign aw_handshake = awvalid && awready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsupported <= 1'b0;
    end else begin
      unsupported <= (ar_local && !ar_register) || (aw_local && !aw_register);
    end
  end

  // write queue entries
  logic       w_accept;
  logic [2:0] w_count_q;
  logic       w_line_end;
  logic       b_send;
  logic       bvalid_q;
  logic       wf_pop;
  logic [1:0] wf_pop_index;
  logic       wf_pop_last;
  logic       register_beat;

  assign w_line_end = w_accept && wlast;
  assign register_beat = w_accept && wq_register_q[wq_write_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid_q <= '0;
      wq_kind_q <= '0;
      wq_discard_q <= '0;
      wq_register_q <= '0;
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
        wq_discard_q[wq_tail_q] <= aw_local && !aw_register;
        wq_register_q[wq_tail_q] <= aw_local && aw_register;
        wq_slot_q[wq_tail_q] <= grant_w_slot;
        wq_start_q[wq_tail_q] <= aw_addr_q[5:3];
        wq_id_q[wq_tail_q] <= aw_id_q;
        wq_entry_q[wq_tail_q] <= grant_entry;
        wq_data_done_q[wq_tail_q] <= 1'b0;
        wq_error_q[wq_tail_q] <= link_down && !(aw_local && aw_register);
        wq_tail_q <= wq_tail_q + 2'd1;
      end
      for (int i = 0; i < WQ; i++) begin
        if (link_down && wq_valid_q[i] && !wq_register_q[i]) begin
          wq_error_q[i] <= 1'b1;
        end
      end
      if (wf_pop && wf_pop_last) begin
        wq_data_done_q[wf_pop_index] <= 1'b1;
      end
      if (w_line_end && (wq_discard_q[wq_write_q] || (wq_error_q[wq_write_q] && !wq_register_q[wq_write_q]))) begin
        wq_data_done_q[wq_write_q] <= 1'b1;
      end
      if (cfg_rsp_valid && cfg_busy_q && wq_register_q[wq_head_q] && wq_valid_q[wq_head_q]) begin
        wq_data_done_q[wq_head_q] <= 1'b1;
        wq_error_q[wq_head_q] <= cfg_rsp_error;
      end
      if (w_line_end) begin
        w_count_q <= '0;
        wq_write_q <= wq_write_q + 2'd1;
      end else if (w_accept) begin
        w_count_q <= w_count_q + 3'd1;
      end
      if (b_send) begin
        wq_valid_q[wq_head_q] <= 1'b0;
        wq_head_q <= wq_head_q + 2'd1;
      end
      wq_count_q <= wq_count_q + 3'(aw_grant || aw_local) - 3'(b_send);
      w_owed_q <= w_owed_q + 3'(aw_grant || aw_local) - 3'(w_line_end);
    end
  end

  // W beats, accepted once the write is granted
  logic       w_target_ready;
  logic [1:0] wf_count_q;
  logic       wready_q;
  logic       wf_push;

  // The W pointer wraps onto the oldest write when four await B. A count of
  // the writes that still owe W beats decides whether it has a target.
  assign w_target_ready = w_owed_q != '0;
  assign w_accept = wvalid && wready_q;
  assign wf_push = w_accept && !wq_discard_q[wq_write_q] && !wq_register_q[wq_write_q] && !wq_error_q[wq_write_q];

  // two-beat queue towards the write buffer
  logic [1:0][DATA_W-1:0] wf_data_q;
  logic [1:0][STRB_W-1:0] wf_strb_q;
  logic [1:0][4:0]        wf_slot_q;
  logic [1:0][2:0]        wf_index_q;
  logic [1:0]             wf_last_q;
  logic [1:0]             wf_lost_q;
  logic [1:0][1:0]        wf_owner_q;
  logic                   wf_head_q;
  logic                   wf_tail_q;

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
               && (wq_discard_q[wq_write_q] || wq_register_q[wq_write_q] || wq_error_q[wq_write_q]
                   || wf_count_q + 2'(wf_push) - 2'(wf_pop) < 2'd2);
    end
  end

  assign wready = wready_q;
  assign wbeat_valid = wf_count_q != '0;
  assign wbeat_data = wf_data_q[wf_head_q];
  assign wbeat_strb = wf_strb_q[wf_head_q];
  assign wbeat_slot = wf_slot_q[wf_head_q];
  assign wbeat_index = wf_index_q[wf_head_q];
  assign wbeat_lost = wf_lost_q[wf_head_q];
  assign wbeat_last = wf_last_q[wf_head_q];

  // register packets
  logic            local_done;
  logic            reg_read_q;
  logic            cfg_valid_q;
  logic            cfg_write_q;
  logic [12:0]     cfg_offset_q;
  logic [33:0]       cfg_wdata_q;
  logic [4:0]        cfg_wstrb_q;
  logic            reg_rsp_q;
  logic [DATA_W-1:0] reg_rdata_q;
  logic            reg_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_offset_q <= '0;
      cfg_wdata_q <= '0;
      cfg_wstrb_q <= '0;
      reg_read_q <= 1'b0;
      reg_rsp_q <= 1'b0;
      reg_rdata_q <= '0;
      reg_error_q <= 1'b0;
    end else begin
      if (ar_local && ar_register) begin
        cfg_busy_q <= 1'b1;
        cfg_valid_q <= 1'b1;
        cfg_write_q <= 1'b0;
        cfg_offset_q <= ar_addr_q[15:3];
        reg_read_q <= 1'b1;
      end else if (aw_local && aw_register) begin
        cfg_busy_q <= 1'b1;
        cfg_write_q <= 1'b1;
        cfg_offset_q <= aw_addr_q[15:3];
      end
      if (register_beat) begin
        cfg_valid_q <= 1'b1;
        cfg_wdata_q <= wdata[33:0];
        cfg_wstrb_q <= wstrb[4:0];
      end
      if (cfg_valid_q && cfg_ready) begin
        cfg_valid_q <= 1'b0;
      end
      if (cfg_rsp_valid && cfg_busy_q) begin
        cfg_busy_q <= 1'b0;
        if (reg_read_q) begin
          reg_rsp_q <= 1'b1;
          reg_rdata_q <= cfg_rsp_rdata;
          reg_error_q <= cfg_rsp_error;
        end
      end
      if (reg_rsp_q && local_done) begin
        reg_rsp_q <= 1'b0;
        reg_read_q <= 1'b0;
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_offset = cfg_offset_q;
  assign cfg_wdata = cfg_wdata_q;
  assign cfg_wstrb = cfg_wstrb_q;

  // B in AW order once the data is in the buffer
  logic b_ready_to_send;
  logic b_handshake;
  logic b_coherent;

  assign b_coherent = (wq_kind_q[wq_head_q] == REQ_WRITE_UNIQUE || wq_kind_q[wq_head_q] == REQ_WRITE_LINE_UNIQUE)
                   && !wq_discard_q[wq_head_q] && !wq_register_q[wq_head_q];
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
      bresp_q <= wq_discard_q[b_next] || wq_error_q[b_next] || (link_down && !wq_register_q[b_next])
               ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign bvalid = bvalid_q;
  assign bid = bid_q;
  assign bresp = bresp_q;

  // a coherent write is acknowledged at its B handshake
  always_comb begin
    retire = '0;
    if (b_done_q && b_coherent) begin
      retire[wq_entry_q[wq_head_q]] = 1'b1;
    end
  end

  // R output register behind a three-beat queue
  logic [2:0][DATA_W-1:0] rf_data_q;
  logic [2:0][1:0]        rf_resp_q;
  logic [2:0]             rf_last_q;
  logic [2:0][ID_W-1:0]   rf_id_q;
  logic [1:0]             rf_head_q;
  logic [1:0]             rf_tail_q;
  logic [1:0]             rf_count_q;
  logic                   rvalid_q;
  logic [DATA_W-1:0]      rdata_q;
  logic [1:0]             rresp_q;
  logic                   rlast_q;
  logic [ID_W-1:0]        rid_q;
  logic                   rlocal_q;
  logic                   r_handshake;
  logic                   r_load;
  logic                   r_from_queue;
  logic                   r_from_input;
  logic                   r_from_local;
  logic                   rf_push;
  logic                   local_line_q;
  logic [7:0]             local_count_q;
  logic [7:0]             local_len_q;
  logic [ID_W-1:0]        local_id_q;

  assign r_handshake = rvalid_q && rready;
  assign r_load = !rvalid_q || rready;
  assign r_from_local = r_load && local_line_q;
  assign r_from_queue = r_load && !local_line_q && rf_count_q != '0;
  assign r_from_input = r_load && !local_line_q && rf_count_q == '0 && rbeat_valid;
  assign rf_push = rbeat_valid && !r_from_input;
  assign local_done = r_from_local && local_count_q == local_len_q;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_data_q <= '0;
      rf_resp_q <= '0;
      rf_last_q <= '0;
      rf_id_q <= '0;
      rf_head_q <= '0;
      rf_tail_q <= '0;
      rf_count_q <= '0;
    end else begin
      if (rf_push) begin
        rf_data_q[rf_tail_q] <= rbeat_data;
        rf_resp_q[rf_tail_q] <= rbeat_resp;
        rf_last_q[rf_tail_q] <= rbeat_last;
        rf_id_q[rf_tail_q] <= rbeat_id;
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
      rlocal_q <= 1'b0;
    end else begin
      if (r_from_local) begin
        rvalid_q <= 1'b1;
        rdata_q <= reg_rsp_q ? reg_rdata_q : '0;
        rresp_q <= !reg_rsp_q || reg_error_q ? RESP_SLVERR : RESP_OKAY;
        rlast_q <= local_count_q == local_len_q;
        rid_q <= local_id_q;
        rlocal_q <= 1'b1;
      end else if (r_from_queue) begin
        rvalid_q <= 1'b1;
        rdata_q <= rf_data_q[rf_head_q];
        rresp_q <= rf_resp_q[rf_head_q];
        rlast_q <= rf_last_q[rf_head_q];
        rid_q <= rf_id_q[rf_head_q];
        rlocal_q <= 1'b0;
      end else if (r_from_input) begin
        rvalid_q <= 1'b1;
        rdata_q <= rbeat_data;
        rresp_q <= rbeat_resp;
        rlast_q <= rbeat_last;
        rid_q <= rbeat_id;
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

  // local lines: register read data and SLVERR lines, sent while the
  // crossbar holds off this port. The hold ends at the handshake of the last
  // local beat, because the crossbar counts the output register as free once
  // the hold drops.
  logic local_ready;
  logic local_end;

  assign local_ready = (local_pending_q && !reg_read_q) || reg_rsp_q;
  assign local_end = r_handshake && rlocal_q && rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_pending_q <= 1'b0;
      local_line_q <= 1'b0;
      local_len_q <= '0;
      local_id_q <= '0;
      local_count_q <= '0;
      rline_hold <= 1'b0;
    end else begin
      if (ar_local) begin
        local_pending_q <= 1'b1;
        local_len_q <= ar_len_q;
        local_id_q <= ar_id_q;
      end
      rline_hold <= local_pending_q && !local_end;
      if (local_ready && !local_line_q && rline_idle && rline_hold && rf_count_q == '0 && !rbeat_valid
          && !(rvalid_q && rlocal_q)) begin
        local_line_q <= 1'b1;
      end
      if (r_from_local) begin
        local_count_q <= local_count_q + 8'd1;
      end
      if (local_done) begin
        local_count_q <= '0;
        local_line_q <= 1'b0;
      end
      if (local_end) begin
        local_pending_q <= 1'b0;
      end
    end
  end

  // ID tracking; an ACE-Lite read ends with its last R beat
  logic rlast_handshake;

  assign rlast_handshake = r_handshake && rlast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q <= '0;
      write_busy_q <= '0;
      reads_open_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (ar_handshake && ar_id_q == 4'(i)) begin
          read_busy_q[i] <= 1'b1;
        end else if (rlast_handshake && rid_q == 4'(i)) begin
          read_busy_q[i] <= 1'b0;
        end
        if (aw_handshake && aw_id_q == 4'(i)) begin
          write_busy_q[i] <= 1'b1;
        end else if (b_done_q && bid_q == 4'(i)) begin
          write_busy_q[i] <= 1'b0;
        end
      end
      reads_open_q <= reads_open_q + 5'(ar_handshake) - 5'(rlast_handshake);
    end
  end

endmodule
