module fsb_tb_cluster
  import fsb_model_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        arvalid,
  input  logic        arready,
  output logic [3:0]  arid,
  output logic [39:0] araddr,
  output logic [3:0]  arsnoop,
  output logic [1:0]  ardomain,
  output logic        awvalid,
  input  logic        awready,
  output logic [3:0]  awid,
  output logic [39:0] awaddr,
  output logic [2:0]  awsnoop,
  output logic [1:0]  awdomain,
  output logic        wvalid,
  input  logic        wready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  input  logic        rvalid,
  output logic        rready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [3:0]  rresp,
  input  logic        rlast,
  input  logic        bvalid,
  output logic        bready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        acvalid,
  output logic        acready,
  input  logic [39:0] acaddr,
  input  logic [3:0]  acsnoop,
  output logic        crvalid,
  input  logic        crready,
  output logic [4:0]  crresp,
  output logic        cdvalid,
  input  logic        cdready,
  output logic [63:0] cddata,
  output logic        cdlast,
  output logic        rack,
  output logic        wack
);

  localparam int MAX_OUTSTANDING = 10;

  // last CR to first CD beat: edge register, combine, cdready
  localparam int CD_START = 4;

  // request side
  fsb_txn ar_q [$];
  fsb_txn aw_q [$];
  fsb_txn w_q [$];
  int w_beat;
  fsb_txn read_by_id [16];
  fsb_txn write_by_id [16];
  fsb_txn b_order [$];
  fsb_txn open_reads [$];
  longint rack_cycle [16];
  longint b_cycle [16];
  int outstanding;
  int line_busy [laddr_t];
  fsb_txn wb_flight [laddr_t];
  line_t r_line [16];
  bit rack_pending [16];
  longint rack_due [$];
  longint wack_due [$];
  fsb_txn wack_txn [$];
  fsb_txn rack_wait [$];
  fsb_op pending_op;
  bit paired;

  // snoop side
  fsb_txn cr_txn [$];
  longint cr_due [$];
  bit cr_held [$];
  fsb_txn cd_txn [$];
  line_t cd_data [$];
  int cd_beat;
  int cd_wait;
  int turn_wait;
  longint cd_line_end;
  longint cd_deadline [int];
  longint stall_cycle [$];
  fsb_txn stall_txn [$];
  int stall_beat [$];
  longint stall_due [$];
  int stall_turns [$];
  fsb_txn straight_lines [$];
  fsb_txn ac_txn;
  int ac_hold;
  int w_snoop_wait;
  int w_wait;
  int r_hold_left;

  // checks that need every port's view of one edge, done at the falling edge
  bit ac_new;
  bit ac_took;
  bit cd_stalled;
  bit cd_took;
  longint ac_cycle;
  logic [39:0] ac_seen_addr;
  logic [3:0] ac_seen_snoop;
  fsb_txn cd_hs_txn [$];
  longint cd_hs_cycle [$];

  // R channel history for the first-beat figure
  longint r_stall_cycle;
  int r_current;

  // previous samples for the stability checks
  logic p_rvalid, p_rready, p_bvalid, p_bready, p_acvalid, p_acready;
  logic [3:0] p_rid;
  logic [63:0] p_rdata;
  logic [3:0] p_rresp;
  logic p_rlast;
  logic [3:0] p_bid;
  logic [1:0] p_bresp;
  logic [39:0] p_acaddr;
  logic [3:0] p_acsnoop;
  logic p_arready, p_awready;

  // next values, driven at the falling edge
  logic n_arvalid, n_awvalid, n_wvalid, n_rready, n_bready, n_acready, n_crvalid, n_cdvalid, n_rack, n_wack;
  logic [3:0] n_arid, n_awid, n_arsnoop;
  logic [39:0] n_araddr, n_awaddr;
  logic [1:0] n_ardomain, n_awdomain;
  logic [2:0] n_awsnoop;
  logic [63:0] n_wdata, n_cddata;
  logic [7:0] n_wstrb;
  logic n_wlast, n_cdlast;
  logic [4:0] n_crresp;

  // checks start once reset acted
  bit reset_acted = 1'b0;

  function automatic string name();
    return $sformatf("c%0d", PORT);
  endfunction

  function automatic void busy_line(laddr_t l, int d);
    if (line_busy.exists(l)) line_busy[l] += d;
    else line_busy[l] = d;
    if (line_busy[l] <= 0) line_busy.delete(l);
  endfunction

  function automatic bit line_free(laddr_t l);
    if (line_busy.exists(l)) return 0;
    if (wb_flight.exists(l)) return 0;
    for (int i = 0; i < cr_txn.size(); i++) if (cr_txn[i].line == l) return 0;
    if (acvalid && acaddr[39:6] == l) return 0;
    return 1;
  endfunction

  function automatic void clear_all();
    ar_q.delete();
    aw_q.delete();
    w_q.delete();
    w_beat = 0;
    for (int i = 0; i < 16; i++) begin
      read_by_id[i] = null;
      write_by_id[i] = null;
      rack_cycle[i] = -10;
      b_cycle[i] = -10;
      rack_pending[i] = 0;
    end
    rack_wait.delete();
    b_order.delete();
    open_reads.delete();
    ac_new = 0;
    ac_took = 0;
    cd_hs_txn.delete();
    cd_hs_cycle.delete();
    outstanding = 0;
    line_busy.delete();
    wb_flight.delete();
    rack_due.delete();
    wack_due.delete();
    wack_txn.delete();
    pending_op = null;
    paired = 0;
    cr_txn.delete();
    cr_due.delete();
    cr_held.delete();
    cd_txn.delete();
    cd_data.delete();
    cd_beat = 0;
    cd_wait = 0;
    turn_wait = 0;
    cd_line_end = -10;
    cd_deadline.delete();
    stall_cycle.delete();
    stall_txn.delete();
    stall_beat.delete();
    stall_due.delete();
    stall_turns.delete();
    straight_lines.delete();
    cd_stalled = 0;
    cd_took = 0;
    ac_txn = null;
    ac_hold = 0;
    w_snoop_wait = 0;
    w_wait = 0;
    r_hold_left = 0;
    r_stall_cycle = -10;
    r_current = -1;
    {n_arvalid, n_awvalid, n_wvalid, n_crvalid, n_cdvalid, n_rack, n_wack} = '0;
    {n_rready, n_bready, n_acready} = 3'b111;
    {n_arid, n_awid, n_arsnoop, n_araddr, n_awaddr, n_ardomain, n_awdomain, n_awsnoop} = '0;
    {n_wdata, n_cddata, n_wstrb, n_wlast, n_cdlast, n_crresp} = '0;
    {p_rvalid, p_bvalid, p_acvalid, p_arready, p_awready} = '0;
    {p_rready, p_bready, p_acready} = '0;
  endfunction

  initial begin
    clear_all();
    apply_outputs();
  end

  function automatic void apply_outputs();
    arvalid = n_arvalid;
    arid = n_arid;
    araddr = n_araddr;
    arsnoop = n_arsnoop;
    ardomain = n_ardomain;
    awvalid = n_awvalid;
    awid = n_awid;
    awaddr = n_awaddr;
    awsnoop = n_awsnoop;
    awdomain = n_awdomain;
    wvalid = n_wvalid;
    wdata = n_wdata;
    wstrb = n_wstrb;
    wlast = n_wlast;
    rready = n_rready;
    bready = n_bready;
    acready = n_acready;
    crvalid = n_crvalid;
    crresp = n_crresp;
    cdvalid = n_cdvalid;
    cddata = n_cddata;
    cdlast = n_cdlast;
    rack = n_rack;
    wack = n_wack;
  endfunction

  // CPU operation to bus request
  function automatic fsb_txn make_request(fsb_op o);
    fsb_txn t;
    laddr_t l;
    state_e s;
    kind_e k;
    logic [39:0] a;
    a = o.addr;
    l = a[39:6];
    s = model.state(PORT, l);
    case (o.op)
      OP_LOAD: if (s != ST_I) return null; else k = K_READ_SHARED;
      OP_STORE, OP_STORE_LINE: begin
        if (s inside {ST_M, ST_E}) begin
          model.local_store(PORT, l, model.random[PORT].random_line(),
                            o.op == OP_STORE_LINE ? '1 : o.use_mask ? o.mask : model.random[PORT].random_mask());
          return null;
        end
        if (s == ST_I) k = (o.op == OP_STORE_LINE && model.random[PORT].chance(50)) ? K_MAKE_UNIQUE : K_READ_UNIQUE;
        else if (s == ST_S && o.op == OP_STORE_LINE && model.random[PORT].chance(50)) k = K_MAKE_UNIQUE;
        else k = K_CLEAN_UNIQUE;
      end
      OP_MAKE_UNIQUE: if (s inside {ST_I, ST_S}) k = K_MAKE_UNIQUE; else return null;
      OP_EVICT: begin
        case (s)
          ST_M, ST_O: k = K_WRITE_BACK;
          ST_E: k = model.random[PORT].chance(50) ? K_WRITE_EVICT : K_EVICT;
          ST_S: k = K_EVICT;
          default: return null;
        endcase
      end
      OP_CLEAN: if (s inside {ST_M, ST_O}) k = K_WRITE_CLEAN; else return null;
      OP_READ_ONCE: if (s == ST_I) k = K_READ_ONCE; else return null;
      OP_WRITE_UNIQUE: if (s == ST_I) k = K_WRITE_UNIQUE; else return null;
      OP_WRITE_LINE_UNIQUE: if (s == ST_I) k = K_WRITE_LINE_UNIQUE; else return null;
      OP_READ_NS: k = K_READ_NO_SNOOP;
      OP_WRITE_NS: k = K_WRITE_NO_SNOOP;
      OP_BAD_READ: k = K_BAD_READ;
      OP_BAD_WRITE: k = K_BAD_WRITE;
      default: return null;
    endcase

    t = model.create(PORT, k, a, 4'(o.id >= 0 ? o.id : model.random[PORT].range(0, 15)));
    t.pre_state = s;
    t.w_after = o.w_after;
    t.store_after = (o.op inside {OP_STORE, OP_STORE_LINE, OP_MAKE_UNIQUE}) && k != K_MAKE_UNIQUE
                    || k == K_MAKE_UNIQUE;
    if (t.store_after) begin
      t.store_data = model.random[PORT].random_line();
      t.store_mask = (k == K_MAKE_UNIQUE || o.op == OP_STORE_LINE) ? '1 : model.random[PORT].random_mask();
    end
    case (k)
      K_WRITE_BACK, K_WRITE_CLEAN, K_WRITE_EVICT: begin
        t.wdata = model.value(l);
        t.wstrb = '1;
      end
      K_WRITE_UNIQUE, K_WRITE_NO_SNOOP: begin
        t.wdata = model.random[PORT].random_line();
        t.wstrb = model.random[PORT].random_mask();
      end
      K_WRITE_LINE_UNIQUE: begin
        t.wdata = model.random[PORT].random_line();
        t.wstrb = '1;
      end
      K_BAD_WRITE: begin
        t.wdata = model.random[PORT].random_line();
        t.wstrb = model.random[PORT].random_mask();
      end
      default: ;
    endcase
    if (o.use_mask && k inside {K_WRITE_BACK, K_WRITE_CLEAN, K_WRITE_EVICT, K_WRITE_NO_SNOOP, K_WRITE_UNIQUE}) t.wstrb = o.mask;
    if (k == K_BAD_READ) begin
      t.beats = 8;
      t.exp_resp = 2'b10;
    end
    if (k == K_BAD_WRITE) t.exp_resp = 2'b10;
    if (k inside {K_BAD_READ, K_BAD_WRITE}) begin
      t.bad_snoop = o.snoop;
      t.bad_domain = o.domain;
    end
    o.txn = t;
    return t;
  endfunction

  // encodings on AR and AW
  function automatic void ar_fields(fsb_txn t, output logic [3:0] snoop, output logic [1:0] domain);
    domain = model.random[PORT].chance(50) ? 2'b01 : 2'b10;
    case (t.kind)
      K_READ_NO_SNOOP: begin
        snoop = 4'b0000;
        domain = model.random[PORT].chance(50) ? 2'b00 : 2'b11;
      end
      K_READ_ONCE: snoop = 4'b0000;
      K_READ_SHARED: snoop = 4'b0001;
      K_READ_UNIQUE: snoop = 4'b0111;
      K_CLEAN_UNIQUE: snoop = 4'b1011;
      K_MAKE_UNIQUE: snoop = 4'b1100;
      default: begin
        snoop = t.bad_snoop;
        domain = t.bad_domain;
      end
    endcase
  endfunction

  function automatic void aw_fields(fsb_txn t, output logic [2:0] snoop, output logic [1:0] domain);
    domain = model.random[PORT].chance(50) ? 2'b01 : 2'b10;
    case (t.kind)
      K_WRITE_NO_SNOOP: begin
        snoop = 3'b000;
        domain = model.random[PORT].chance(50) ? 2'b00 : 2'b11;
      end
      K_WRITE_UNIQUE: snoop = 3'b000;
      K_WRITE_LINE_UNIQUE: snoop = 3'b001;
      K_WRITE_CLEAN, K_WRITE_BACK, K_EVICT, K_WRITE_EVICT: begin
        snoop = (t.kind == K_WRITE_CLEAN) ? 3'b010 : (t.kind == K_WRITE_BACK) ? 3'b011 :
                (t.kind == K_EVICT) ? 3'b100 : 3'b101;
        domain = 2'(model.random[PORT].range(0, 2));
      end
      default: begin
        snoop = t.bad_snoop[2:0];
        domain = t.bad_domain;
      end
    endcase
  endfunction

  // next CPU operation, directed first
  function automatic fsb_op next_op();
    fsb_op o;
    if (model.ops[PORT].size() > 0) return model.ops[PORT][0];
    if (model.random_left[PORT] > 0) begin
      int r;
      logic [39:0] coherent;
      logic [39:0] private_line;
      coherent = pool_addr(model.random[PORT].range(0, model.pool_lines - 1));
      private_line = noncoherent_addr(model.random[PORT].range(0, model.noncoh_lines - 1));
      r = model.random[PORT].range(0, 99);
      if (r < 60) begin
        o = new(OP_LOAD, coherent);
        r = model.random[PORT].range(0, 99);
        if (r < 25) o.op = OP_STORE;
        else if (r < 33) o.op = OP_STORE_LINE;
        else if (r < 48) o.op = OP_EVICT;
        else if (r < 53) o.op = OP_CLEAN;
        else if (r < 58) o.op = OP_READ_ONCE;
        else if (r < 63) o.op = OP_WRITE_UNIQUE;
        else if (r < 66) o.op = OP_WRITE_LINE_UNIQUE;
        else if (r < 69) o.op = OP_MAKE_UNIQUE;
      end else if (r < 60 + model.unsupported_pct) begin
        op_e bad_op;
        bad_op = model.random[PORT].chance(50) ? OP_BAD_READ : OP_BAD_WRITE;
        o = new(bad_op, private_line);
        do begin
          o.domain = 2'(model.random[PORT].range(0, 3));
          o.snoop = 4'(model.random[PORT].range(0, bad_op == OP_BAD_WRITE ? 7 : 15));
        end while (bad_op == OP_BAD_WRITE ? cluster_aw_supported(o.domain, o.snoop[2:0])
                                          : cluster_ar_supported(o.domain, o.snoop));
      end else begin
        op_e private_op;
        private_op = model.random[PORT].chance(50) ? OP_READ_NS : OP_WRITE_NS;
        o = new(private_op, private_line);
      end
      o.addr = {o.addr[39:6], 6'(model.random[PORT].range(0, 63))};
      return o;
    end
    return null;
  endfunction

  function automatic void issue();
    fsb_op o;
    fsb_txn t;
    bit directed;
    if (outstanding >= MAX_OUTSTANDING) return;
    if (pending_op == null) begin
      directed = model.ops[PORT].size() > 0;
      o = next_op();
      if (o == null) return;
      if (directed && o.held()) return;
      if (directed) void'(model.ops[PORT].pop_front());
      else model.random_left[PORT]--;
      if (model.trace) model.note($sformatf("%s takes %s at %010h id %0d", name(), o.op.name(), o.addr, o.id));
      if (o.op == OP_WAIT) begin
        if (o.cycles > 0) begin
          o.cycles--;
          model.ops[PORT].push_front(o);
        end
        return;
      end
      pending_op = o;
    end
    o = pending_op;

    // An eager op goes out while this cluster still has a snoop of the line to take, as ACE allows.
    if (!(o.op inside {OP_READ_NS, OP_WRITE_NS, OP_BAD_READ, OP_BAD_WRITE}) && !o.eager && !line_free(o.addr[39:6])) return;
    t = make_request(o);
    if (t == null) begin
      pending_op = null;
      return;
    end
    if (is_write_kind(t.kind) ? aw_q.size() > 0 : ar_q.size() > 0) return;
    pending_op = null;
    if (t.kind == K_EVICT) model.set_state(PORT, t.line, ST_I);
    if (t.kind inside {K_BAD_READ, K_BAD_WRITE}) begin
      int id;
      id = int'(t.id);
      for (int i = 0; i < 16 && (read_by_id[id] != null || write_by_id[id] != null || rack_pending[id]); i++)
        id = (id + 1) % 16;
      t.id = 4'(id);
    end
    present(t);
    paired = o.pair;
  endfunction

  function automatic void present(fsb_txn t);
    model.presented(t);
    outstanding++;
    model.busy[PORT]++;
    if (!(t.kind inside {K_READ_NO_SNOOP, K_WRITE_NO_SNOOP, K_BAD_READ, K_BAD_WRITE})) busy_line(t.line, 1);
    if (is_write_kind(t.kind)) begin
      aw_q.push_back(t);
      if (t.kind != K_EVICT) w_q.push_back(t);
    end else ar_q.push_back(t);
  endfunction

  function automatic bit wb_presented(laddr_t l);
    foreach (aw_q[i]) if (is_writeback_kind(aw_q[i].kind) && aw_q[i].line == l) return 1;
    return 0;
  endfunction

  // eviction racing a snoop not yet taken: awvalid rises before acready, and the CR waits for B
  function automatic bit evict_on_snoop(fsb_txn s);
    fsb_op o;
    fsb_txn t;
    state_e st;
    op_e kind;
    st = model.state(PORT, s.line);
    if (!model.random[PORT].chance(model.evict_on_snoop_pct)) return 0;
    if (!(st inside {ST_M, ST_O, ST_E}) || wb_flight.exists(s.line) || wb_presented(s.line)) return 0;
    if (aw_q.size() > 0 || outstanding >= MAX_OUTSTANDING) return 0;
    kind = (st != ST_E && model.random[PORT].chance(30)) ? OP_CLEAN : OP_EVICT;
    o = new(kind, s.addr);
    t = make_request(o);
    if (t == null) return 0;
    if (model.trace) model.note($sformatf("%s writes back %s as its snoop arrives", name(), t.describe()));
    if (t.kind == K_EVICT) model.set_state(PORT, t.line, ST_I);
    present(t);
    return 1;
  endfunction

  // requester's state once its read is complete
  function automatic void read_done(fsb_txn t);
    state_e s;
    s = model.state(PORT, t.line);
    case (t.kind)
      K_READ_SHARED: model.set_state(PORT, t.line, t.exp_dirty ? (t.exp_shared ? ST_O : ST_M) : (t.exp_shared ? ST_S : ST_E));
      K_READ_UNIQUE: model.set_state(PORT, t.line, t.exp_dirty ? ST_M : ST_E);
      K_CLEAN_UNIQUE: begin
        if (s == ST_I) begin
          fsb_op o;
          o = new(OP_STORE, t.addr);
          model.ops[PORT].push_front(o);
          t.store_after = 0;
        end else model.set_state(PORT, t.line, (s == ST_O) ? ST_M : ST_E);
      end
      K_MAKE_UNIQUE: model.set_state(PORT, t.line, ST_E);
      default: ;
    endcase
    if (t.store_after) model.local_store(PORT, t.line, t.store_data, t.store_mask);
    model.check_line(t.line);
  endfunction

  function automatic void write_done(fsb_txn t);
    state_e s;
    s = model.state(PORT, t.line);
    case (t.kind)
      K_WRITE_BACK, K_WRITE_EVICT: model.set_state(PORT, t.line, ST_I);
      K_WRITE_CLEAN: if (s == ST_M) model.set_state(PORT, t.line, ST_E);
                     else if (s == ST_O) model.set_state(PORT, t.line, ST_S);
      default: ;
    endcase
    if (wb_flight.exists(t.line) && wb_flight[t.line] == t) wb_flight.delete(t.line);
  endfunction

  function automatic void finish(fsb_txn t);
    t.done = 1;
    outstanding--;
    model.busy[PORT]--;
    if (!(t.kind inside {K_READ_NO_SNOOP, K_WRITE_NO_SNOOP, K_BAD_READ, K_BAD_WRITE})) busy_line(t.line, -1);
  endfunction

  // snoop response by the MOESI transitions of LX1164, section 2.3.2
  function automatic logic [4:0] snoop_decide(fsb_txn t);
    state_e s;
    bit dt, pd, is, wu;
    laddr_t l;
    l = t.line;
    s = model.state(PORT, l);
    dt = 0;
    pd = 0;
    is = 0;
    wu = s inside {ST_M, ST_E};
    case (t.acsnoop)
      4'b0000: begin
        dt = (s inside {ST_M, ST_O}) || (s != ST_I && model.random[PORT].chance(50));
        is = (s != ST_I);
        if (s inside {ST_M, ST_O} && model.random[PORT].chance(model.readonce_dirty_pct)) begin
          pd = 1;
          model.set_state(PORT, l, s == ST_M ? ST_E : ST_S);
        end
      end
      4'b0001: begin
        case (s)
          ST_M: begin
            dt = 1;
            is = 1;
            pd = model.random[PORT].chance(model.shared_dirty_pct);
            model.set_state(PORT, l, pd ? ST_S : ST_O);
          end
          ST_O: begin
            dt = 1;
            is = 1;
            pd = model.random[PORT].chance(model.shared_dirty_pct);
            if (pd) model.set_state(PORT, l, ST_S);
          end
          ST_E, ST_S: begin
            dt = model.random[PORT].chance(50);
            is = 1;
            model.set_state(PORT, l, ST_S);
          end
          default: ;
        endcase
      end
      4'b0111: begin
        dt = (s inside {ST_M, ST_O}) || (s != ST_I && model.random[PORT].chance(50));
        pd = s inside {ST_M, ST_O};
        model.set_state(PORT, l, ST_I);
      end
      4'b1001: begin
        dt = (s inside {ST_M, ST_O}) || (s != ST_I && model.random[PORT].chance(25));
        pd = s inside {ST_M, ST_O};
        model.set_state(PORT, l, ST_I);
      end
      default: begin
        dt = (s inside {ST_M, ST_O}) && model.random[PORT].chance(25);
        model.set_state(PORT, l, ST_I);
      end
    endcase
    return {wu, is, pd, model.random[PORT].chance(model.error_cr_pct), dt};
  endfunction

  // output checks
  task automatic check_outputs(longint now);
    longint edge_index;
    edge_index = now - model.rst_release_cycle;
    if (model.rst_active || (edge_index <= 3 && !model.test_mode)) begin
      if (arready || awready || wready || crready || cdready || rvalid || bvalid || acvalid)
        model.fail($sformatf("%s ready or valid high %0d edges after rst_n rose (ar %b aw %b w %b cr %b cd %b r %b b %b ac %b)",
                             name(), edge_index, arready, awready, wready, crready, cdready, rvalid, bvalid, acvalid));
    end
    if ($isunknown({arready, awready, wready, rvalid, bvalid, acvalid, crready, cdready}))
      model.fail($sformatf("%s control output unknown after reset", name()));
    if (p_rvalid && !p_rready && (!rvalid || rid !== p_rid || rdata !== p_rdata || rresp !== p_rresp || rlast !== p_rlast))
      model.fail($sformatf("%s R changed or dropped before its handshake", name()));
    if (p_bvalid && !p_bready && (!bvalid || bid !== p_bid || bresp !== p_bresp))
      model.fail($sformatf("%s B changed or dropped before its handshake", name()));
    if (p_acvalid && !p_acready && (!acvalid || acaddr !== p_acaddr || acsnoop !== p_acsnoop))
      model.fail($sformatf("%s AC changed or dropped before its handshake", name()));
    if (arready && !arvalid) model.fail($sformatf("%s arready without arvalid", name()));
    if (awready && !awvalid) model.fail($sformatf("%s awready without awvalid", name()));
    if (arready && p_arready) model.fail($sformatf("%s arready high two cycles in a row", name()));
    if (awready && p_awready) model.fail($sformatf("%s awready high two cycles in a row", name()));
  endtask

  function automatic bit dram_line();
    fsb_txn t;
    t = read_by_id[rid];
    return t != null && t.kind inside {K_READ_NO_SNOOP, K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE} && t.source < 0;
  endfunction

  // R beat
  task automatic r_beat(longint now);
    fsb_txn t;
    int n;
    int beat;
    t = read_by_id[rid];
    if (t == null) begin
      model.fail($sformatf("%s R beat with id %0d and no read outstanding", name(), rid));
      return;
    end
    n = t.rbeats_seen;
    if (model.trace) model.note($sformatf("%s R beat %0d of %s resp %04b data %016h last %b", name(), n, t.describe(), rresp, rdata, rlast));
    beat = (t.beats == 1) ? 0 : (int'(t.addr[5:3]) + n) % 8;
    if (n == 0) begin
      if (is_coherent_kind(t.kind) && !t.combined)
        model.fail($sformatf("%s R of %s before every snoop response", name(), t.describe()));
      if (t.kind == K_CLEAN_UNIQUE && t.combined && t.source >= 0 && t.cr[t.source][2]
          && (t.cd_cycles.size() < 8 || t.cd_cycles[7] >= now))
        model.fail($sformatf("%s R of %s before the dirty line of c%0d was in the write buffer", name(), t.describe(), t.source));
      if (t.kind inside {K_READ_NO_SNOOP} || (is_coherent_kind(t.kind) && t.source < 0)) model.read_candidates(t);
      if (r_current >= 0 && r_current != int'(rid)) model.fail($sformatf("%s R interleaves two lines", name()));
      r_current = int'(rid);
    end
    if (t.kind inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE} && t.source >= 0 && t.combined) begin
      model.c2c_r_latency(name(), t, n, now, r_stall_cycle);
      model.port_used(-1, now);
    end
    r_line[rid][64*beat +: 64] = rdata;
    if (PORT == model.c2c_log_port && (n == 0 || n == t.beats - 1)) model.c2c_log.push_back(now);
    t.rbeats_seen++;
    r_hold_left += model.r_hold_due(PORT, t);
    if (rlast !== (t.rbeats_seen == t.beats))
      model.fail($sformatf("%s rlast %b on beat %0d of %0d for %s", name(), rlast, t.rbeats_seen, t.beats, t.describe()));
    check_rresp(t);
    if (t.rbeats_seen == t.beats || rlast) begin
      if (t.kind == K_BAD_READ) t.closed_cycle = now;
      r_current = -1;
      t.rdata_line = r_line[rid];
      check_read_data(t);
      read_by_id[rid] = null;
      read_done_if_ok(t);
      rack_pending[rid] = 1;
      rack_wait.push_back(t);
      rack_due.push_back(now + longint'(model.random[PORT].range(0, 2)));
    end
  endtask

  function automatic void read_done_if_ok(fsb_txn t);
    if (t.kind inside {K_BAD_READ, K_READ_NO_SNOOP, K_READ_ONCE}) return;
    if (rresp[1:0] == 2'b10) return;
    read_done(t);
  endfunction

  function automatic void check_rresp(fsb_txn t);
    logic [3:0] want;
    want = {t.exp_shared, t.exp_dirty, t.exp_resp};
    if (!is_coherent_kind(t.kind) || t.kind inside {K_CLEAN_UNIQUE, K_MAKE_UNIQUE, K_READ_ONCE}) want[3:2] = 2'b00;
    model.check_beat_resp(name(), t, t.rbeats_seen - 1, rresp[1:0], rdata);

    // a DRAM read refused in a DRAM reset: PassDirty stays 0, IsShared is not fixed
    if (rresp[1:0] == 2'b10 && t.kind != K_BAD_READ && t.source < 0 && (t.slverr_ok || t.exp_resp == 2'b10)) begin
      if (rresp[2]) model.fail($sformatf("%s SLVERR beat of %s with PassDirty", name(), t.describe()));
      return;
    end
    if (rresp !== want)
      model.fail($sformatf("%s rresp %04b for %s, expected %04b (source c%0d)", name(), rresp, t.describe(), want, t.source));
  endfunction

  function automatic void check_read_data(fsb_txn t);
    line_t seen;
    logic [7:0] beats;
    seen = r_line[t.id];
    if (t.beats == 1 || t.kind == K_BAD_READ || rresp[1:0] == 2'b10) begin
      beats = (t.beats == 1) ? 8'h01 : 8'hFF;
      for (int b = 0; b < 8; b++) if (beats[b] && seen[64*b +: 64] !== 64'h0)
        model.fail($sformatf("%s %s returned data %016h on beat %0d, expected zero", name(), t.describe(), seen[64*b +: 64], b));
      return;
    end
    if (model.unchecked(t.line) || t.was_tangled) begin
      model.reads_unchecked++;
      return;
    end
    if (model.match_line(t, seen, 8'hFF) < 0) begin
      for (int b = 0; b < 8; b++) if (t.cand.size() > 0 && seen[64*b +: 64] !== t.cand[0][64*b +: 64]) begin
        model.fail($sformatf("%s data of %s, beat %0d: got %016h, expected %016h (source %s, %0d candidates)", name(),
                             t.describe(), b, seen[64*b +: 64], t.cand[0][64*b +: 64],
                             t.source >= 0 ? $sformatf("c%0d", t.source) : "DRAM", t.cand.size()));
        break;
      end
      if (t.cand.size() == 0) model.fail($sformatf("%s data of %s: no value expected", name(), t.describe()));
    end
  endfunction

  // main clocked process
  always @(posedge clk) begin
    longint now;
    now = model.bus_cycle;
    if (!rst_n) begin
      if (reset_acted && (arready || awready || wready || crready || cdready || rvalid || bvalid || acvalid))
        model.fail($sformatf("%s ready or valid high in reset", name()));
      clear_all();
      reset_acted = 1;
    end else if (reset_acted) begin
      check_outputs(now);

      // AR
      if (arvalid && arready) begin
        fsb_txn t;
        t = ar_q.pop_front();
        if (t.kind != K_BAD_READ) model.granted(PORT);
        if (read_by_id[t.id] != null || rack_pending[t.id] || now <= rack_cycle[t.id])
          model.fail($sformatf("%s AR id %0d accepted before the RACK of the previous read with that id", name(), t.id));
        read_by_id[t.id] = t;
        t.rbeats_seen = 0;
        open_limit_check(t, now);
        open_reads.push_back(t);
        model.handshake(t);
        r_hold_left += model.r_hold_due(PORT, t);
      end

      // AW
      if (awvalid && awready) begin
        fsb_txn t;
        t = aw_q.pop_front();
        if (t.kind != K_BAD_WRITE) model.granted(PORT);
        if (write_by_id[t.id] != null || now <= b_cycle[t.id])
          model.fail($sformatf("%s AW id %0d accepted before the B of the previous write with that id", name(), t.id));
        write_by_id[t.id] = t;
        open_limit_check(t, now);
        b_order.push_back(t);
        model.handshake(t);
        if (is_writeback_kind(t.kind)) wb_flight[t.line] = t;
        if (t.kind == K_EVICT) t.w_done = 1;
      end

      // W
      if (wvalid && wready) begin
        fsb_txn t;
        w_snoop_wait = 0;
        model.port_used(-1, now);
        if (w_q.size() == 0 || w_q[0].hs_cycle < 0)
          model.fail($sformatf("%s W beat accepted before its AW handshake (the first W beat of a write is accepted no earlier than the cycle of its AW handshake)",
                               name()));
        else begin
          t = w_q[0];
          if (model.trace) model.note($sformatf("%s W beat %0d of %s", name(), w_beat, t.describe()));
          w_beat++;
          if (w_beat == 8) begin
            t.w_done = 1;
            t.w_done_dram = model.dram_cycle;
            void'(w_q.pop_front());
            w_beat = 0;
          end
        end
      end

      // wready rises once the write is granted and never waits for its snoop
      if (wvalid && !wready && w_q.size() > 0) begin
        if (w_q[0].hs_cycle >= 0 && w_q[0].kind == K_WRITE_UNIQUE && !w_q[0].combined) w_snoop_wait++;
        if (w_snoop_wait == 24)
          model.fail($sformatf("%s W of %s held 24 cycles after its grant while its snoop is open", name(), w_q[0].describe()));
      end else w_snoop_wait = 0;
      if (!(wvalid && !wready) || w_q.size() == 0) w_wait = 0;
      else if (w_q[0].hs_cycle >= 0 && w_q[0].hs_cycle < now) begin
        w_wait++;
        model.w_waiting(name(), w_q[0], w_wait);
      end

      // R
      if (!rready) r_stall_cycle = now;
      model.r_edge(PORT, rvalid, rready, rlast, dram_line(), now);
      if (rvalid && rready) begin
        model.progress++;
        r_beat(now);
      end

      // B
      if (bvalid && bready) begin
        fsb_txn t;
        t = write_by_id[bid];
        if (model.trace) model.note($sformatf("%s B id %0d resp %02b", name(), bid, bresp));
        if (t == null) model.fail($sformatf("%s B with id %0d and no write outstanding", name(), bid));
        else begin
          if (!t.w_done) model.fail($sformatf("%s B of %s before its last W beat", name(), t.describe()));
          if (b_order.size() > 0 && b_order[0] != t)
            model.fail($sformatf("%s B of %s before the B of the earlier %s", name(), t.describe(), b_order[0].describe()));
          foreach (b_order[i]) if (b_order[i] == t) begin
            b_order.delete(i);
            break;
          end
          model.progress++;
          if (bresp !== t.exp_resp && !(t.slverr_ok && bresp inside {2'b00, 2'b10}))
            model.fail($sformatf("%s bresp %02b for %s, expected %02b", name(), bresp, t.describe(), t.exp_resp));
          if (bresp == 2'b10 && t.kind != K_BAD_WRITE) model.lost_write(t);
          model.clearing_answer(t, bresp);
          write_by_id[bid] = null;
          b_cycle[bid] = now;
          t.closed_cycle = now;
          model.write_b(t);
          write_done(t);
          wack_due.push_back(now + longint'(model.random[PORT].range(0, 2)));
          wack_txn.push_back(t);
          finish(t);
          snoop_release(t);
        end
      end

      if (model.trace && (acvalid || cdvalid || crvalid))
        model.note($sformatf("%s ac %b/%b %010h %04b cr %b/%b %05b cd %b/%b", name(), acvalid, acready, acaddr, acsnoop,
                             crvalid, crready, crresp, cdvalid, cdready));

      // AC, matched at the falling edge once every port has seen this edge
      ac_new = acvalid && !(p_acvalid && !p_acready);
      ac_took = acvalid && acready;
      ac_cycle = now;
      ac_seen_addr = acaddr;
      ac_seen_snoop = acsnoop;

      // CR
      if (crvalid && crready) begin
        fsb_txn t;
        t = cr_txn.pop_front();
        void'(cr_due.pop_front());
        void'(cr_held.pop_front());
        model.cr_handshake(PORT, t, crresp);
        if (crresp[0]) begin
          cd_txn.push_back(t);
          cd_data.push_back(t.cr_data[PORT]);
        end
      end

      // CD
      cd_stalled = cdvalid && !cdready;
      cd_took = cdvalid && cdready;
      if (cdvalid && cdready) begin
        fsb_txn t;
        t = cd_txn[0];
        cd_hs_txn.push_back(t);
        cd_hs_cycle.push_back(now);
        if (cd_beat == 0 && t.combined && int'(now - t.combine_cycle) > model.cd_start_worst)
          model.cd_start_worst = int'(now - t.combine_cycle);
        if (t.combined && t.source == PORT) t.cd_cycles.push_back(now);
        if (cd_beat == 0 && t.combined && model.cd_straight(t, PORT)) straight_lines.push_back(t);
        if (t.combined && model.cd_kept(t, PORT)) model.port_used(PORT, now, cd_beat == 7);
        cd_beat++;
        if (cd_beat == 8) begin
          void'(cd_txn.pop_front());
          void'(cd_data.pop_front());
          cd_deadline.delete(t.uid);
          cd_beat = 0;
          cd_line_end = now;
        end
      end

      // acknowledges
      n_rack = 0;
      n_wack = 0;
      if (rack_due.size() > 0 && rack_due[0] <= now && !model.rack_block[PORT]) begin
        void'(rack_due.pop_front());
        n_rack = 1;
        finish_rack(now + 1);
      end
      if (wack_due.size() > 0 && wack_due[0] <= now) begin
        fsb_txn w;
        void'(wack_due.pop_front());
        w = wack_txn.pop_front();
        w.retire_cycle = now + 1;
        n_wack = 1;
      end

      // a paired op brings the next one out in the same cycle
      issue();
      if (paired) begin
        paired = 0;
        issue();
      end
      drive(now);
    end

    p_rvalid = rvalid;
    p_rready = rready;
    p_rid = rid;
    p_rdata = rdata;
    p_rresp = rresp;
    p_rlast = rlast;
    p_bvalid = bvalid;
    p_bready = bready;
    p_bid = bid;
    p_bresp = bresp;
    p_acvalid = acvalid;
    p_acready = acready;
    p_acaddr = acaddr;
    p_acsnoop = acsnoop;
    p_arready = arready;
    p_awready = awready;
  end

  // at most eight reads awaiting RACK, four writes awaiting B and one unsupported read in flight
  function automatic void open_limit_check(fsb_txn t, longint now);
    int reads;
    int writes;
    int bad_reads;
    reads = 0;
    writes = 0;
    bad_reads = 0;
    while (open_reads.size() > 0) begin
      if (open_reads[0].closed_cycle < 0 || open_reads[0].closed_cycle >= now - 4) break;
      void'(open_reads.pop_front());
    end
    foreach (open_reads[i]) if (open_reads[i].closed_cycle < 0 || open_reads[i].closed_cycle >= now) begin
      if (open_reads[i].kind == K_BAD_READ) bad_reads++;
      else reads++;
    end
    foreach (b_order[i]) if (b_order[i].kind != K_BAD_WRITE) writes++;
    if (t.kind == K_BAD_READ && bad_reads > 0)
      model.fail($sformatf("%s %s accepted while another unsupported read is in flight (a cluster port holds one unsupported read until its last R beat)",
                           name(), t.describe()));
    if (t.kind != K_BAD_READ && !is_write_kind(t.kind) && reads >= 8)
      model.fail($sformatf("%s %s accepted with eight reads awaiting RACK", name(), t.describe()));
    if (t.kind != K_BAD_WRITE && is_write_kind(t.kind) && writes >= 4)
      model.fail($sformatf("%s %s accepted with four writes awaiting B", name(), t.describe()));
  endfunction

  // outstanding work, printed when a run stops making progress
  function automatic void dump();
    foreach (ar_q[i]) model.note($sformatf("%s AR waiting: %s", name(), ar_q[i].describe()));
    foreach (aw_q[i]) model.note($sformatf("%s AW waiting: %s", name(), aw_q[i].describe()));
    foreach (w_q[i]) model.note($sformatf("%s W owed (%0d sent): %s%s", name(), i == 0 ? w_beat : 0, w_q[i].describe(),
                                          w_q[i].hs_cycle >= 0 ? " granted" : ""));
    foreach (cr_txn[i]) model.note($sformatf("%s CR owed%s: %s", name(), cr_held[i] ? " (held for a write-back)" : "",
                                             cr_txn[i].describe()));
    foreach (cd_txn[i]) model.note($sformatf("%s CD owed (%0d sent): %s", name(), i == 0 ? cd_beat : 0, cd_txn[i].describe()));
    for (int i = 0; i < 16; i++) begin
      if (read_by_id[i] != null) model.note($sformatf("%s R owed: %s", name(), read_by_id[i].describe()));
      if (write_by_id[i] != null) model.note($sformatf("%s B owed: %s", name(), write_by_id[i].describe()));
    end
  endfunction

  // first-beat deadlines
  // A cache-to-cache line that R starts after the last CR also delays a straight line.
  function automatic void cd_deadlines(longint now);
    foreach (cd_txn[i]) begin
      fsb_txn t;
      t = cd_txn[i];
      if (!t.combined || (i == 0 && cd_beat > 0)) continue;
      if (!cd_deadline.exists(t.uid)) cd_deadline[t.uid] = t.combine_cycle + CD_START;
      if (i == 0 && cd_line_end + 3 > cd_deadline[t.uid]) cd_deadline[t.uid] = cd_line_end + 3;
      if (model.cd_straight(t, PORT) && model.r_sending(t.port, now) && now + CD_START + 1 > cd_deadline[t.uid])
        cd_deadline[t.uid] = now + CD_START + 1;
      if (model.cd_block[PORT] && now + CD_START + 1 > cd_deadline[t.uid]) cd_deadline[t.uid] = now + CD_START + 1;
    end
  endfunction

  // A straight line whose beats wait in the stall buffer keeps the port busy until R has taken them.
  function automatic void straight_held(longint now);
    int i;
    i = 0;
    while (i < straight_lines.size()) begin
      fsb_txn t;
      t = straight_lines[i];
      if (t.rbeats_seen >= 8) begin
        straight_lines.delete(i);
        continue;
      end
      if (t.cd_cycles.size() > t.rbeats_seen && t.cd_cycles[t.rbeats_seen] < now - CD_START) model.port_used(PORT, now);
      i++;
    end
  endfunction

  // Port traffic is known only three cycles later, so stalls are judged four cycles late.
  function automatic void cd_stall_judge(longint now);
    while (stall_cycle.size() > 0 && stall_cycle[0] <= now - 4) begin
      longint n;
      fsb_txn t;
      int beat;
      longint due;
      int turns;
      n = stall_cycle.pop_front();
      t = stall_txn.pop_front();
      beat = stall_beat.pop_front();
      due = stall_due.pop_front();
      turns = stall_turns.pop_front();
      if (beat == 0 && n < due) continue;
      if (model.port_busy(PORT, n)) continue;

      // write turns shared with k-1 other owners
      if (model.cd_merged(t, PORT) && turns < model.merge_owners(PORT, n) + 1) continue;
      model.fail($sformatf("%s CD beat %0d of %s stalled at cycle %0d with the buffer ports free (%0d cycles after its last CR, due at %0d)",
                           name(), beat, t.describe(), n, n - t.combine_cycle, due));
    end
  endfunction

  function automatic void cd_stall_note(longint now);
    fsb_txn t;
    longint due;
    t = cd_txn[0];
    if (!t.combined) return;
    cd_wait++;
    if (cd_wait > 64) model.fail($sformatf("%s CD beat %0d of %s stalled %0d cycles", name(), cd_beat, t.describe(), cd_wait));
    due = cd_deadline.exists(t.uid) ? cd_deadline[t.uid] : now + 1;
    if (cd_beat > 0 || now >= due) turn_wait++;
    stall_cycle.push_back(now);
    stall_txn.push_back(t);
    stall_beat.push_back(cd_beat);
    stall_due.push_back(due);
    stall_turns.push_back(turn_wait);
  endfunction

  // the read that the RACK closes is the oldest one still waiting for it
  function automatic void finish_rack(longint rack_edge);
    fsb_txn t;
    if (rack_wait.size() == 0) return;
    t = rack_wait.pop_front();
    if (t.kind != K_BAD_READ) t.closed_cycle = rack_edge;
    t.retire_cycle = rack_edge;
    rack_cycle[t.id] = rack_edge;
    rack_pending[t.id] = 0;
    finish(t);
  endfunction

  function automatic void snoop_accept(fsb_txn t, longint now);
    bit hold;
    model.ac_taken(PORT, t);
    hold = wb_presented(t.line) || wb_flight.exists(t.line);
    cr_txn.push_back(t);
    cr_due.push_back(now + longint'(model.random[PORT].range(model.cr_delay_min, model.cr_delay_max)));
    cr_held.push_back(hold);
    if (!hold) model.cr_decide(PORT, t, snoop_decide(t));
  endfunction

  // held snoops of a line are answered once its write-back has had B
  function automatic void snoop_release(fsb_txn w);
    for (int i = 0; i < cr_txn.size(); i++) begin
      if (cr_held[i] && cr_txn[i].line == w.line) begin
        cr_held[i] = 0;
        model.cr_decide(PORT, cr_txn[i], snoop_decide(cr_txn[i]));
      end
    end
  endfunction

  // next outputs
  task automatic drive(longint now);
    // AR and AW, payload fixed from the cycle valid rises
    n_arvalid = ar_q.size() > 0;
    if (n_arvalid && !(arvalid && !arready)) begin
      ar_fields(ar_q[0], n_arsnoop, n_ardomain);
      n_arid = ar_q[0].id;
      n_araddr = ar_q[0].addr;
    end
    n_awvalid = aw_q.size() > 0;
    if (n_awvalid && !(awvalid && !awready)) begin
      aw_fields(aw_q[0], n_awsnoop, n_awdomain);
      n_awid = aw_q[0].id;
      n_awaddr = aw_q[0].addr;
    end

    // W, presented without waiting for AW, as AXI asks of a master, or held until a given read has finished
    n_wvalid = 0;
    if (w_q.size() > 0 && !model.random[PORT].chance(model.w_gap_pct) && !model.w_block[PORT]
        && !(w_beat == 0 && w_q[0].w_after != null && w_q[0].w_after.unfinished())) begin
      fsb_txn t;
      int beat;
      t = w_q[0];
      beat = (int'(t.addr[5:3]) + w_beat) % 8;
      n_wvalid = 1;
      n_wdata = t.wdata[64*beat +: 64];
      n_wstrb = t.wstrb[8*beat +: 8];
      n_wlast = (w_beat == 7);
    end
    if (wvalid && !wready) n_wvalid = 1;

    // R, B and AC readiness
    n_rready = !model.random[PORT].chance(model.r_stall_pct) && !model.r_block[PORT] && r_hold_left == 0;
    n_bready = !model.random[PORT].chance(model.b_stall_pct) && !model.b_block[PORT];
    if (r_hold_left > 0) r_hold_left--;
    if (ac_hold > 0) ac_hold--;
    else if (model.random[PORT].chance(model.ac_hold_pct)) ac_hold = model.random[PORT].range(1, 6);
    n_acready = (ac_hold == 0) && cr_txn.size() < 4 && !model.ac_block[PORT];

    drive_cr(now);

    // CD, in CR order, a held line only before its first beat is presented
    n_cdvalid = 0;
    if (cd_txn.size() > 0 && !(model.cd_block[PORT] && cd_beat == 0 && !cd_stalled)) begin
      int beat;
      beat = (int'(cd_txn[0].addr[5:3]) + cd_beat) % 8;
      n_cdvalid = 1;
      n_cddata = cd_data[0][64*beat +: 64];
      n_cdlast = (cd_beat == 7);
    end
  endtask

  // CR, in AC order
  function automatic void drive_cr(longint now);
    n_crvalid = 0;
    if (cr_txn.size() > 0 && !cr_held[0] && cr_due[0] <= now) begin
      n_crvalid = 1;
      n_crresp = cr_txn[0].cr[PORT];
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) clear_all();
    else if (reset_acted) begin
      if (ac_new) begin
        ac_txn = model.ac_match(PORT, ac_seen_addr, ac_seen_snoop, ac_cycle);
        if (ac_txn != null && !ac_took && evict_on_snoop(ac_txn)) begin
          ac_hold = model.random[PORT].range(1, 3);
          n_acready = 0;
        end
      end
      if (ac_took) begin
        model.ac_accepted(PORT, ac_cycle);
        if (ac_txn != null) snoop_accept(ac_txn, ac_cycle);
        ac_txn = null;
        drive_cr(ac_cycle);
      end
      ac_new = 0;
      ac_took = 0;
      straight_held(ac_cycle);
      cd_deadlines(ac_cycle);
      if (cd_stalled) cd_stall_note(ac_cycle);
      if (cd_took) begin
        cd_wait = 0;
        turn_wait = 0;
      end
      cd_stall_judge(ac_cycle);
      cd_stalled = 0;
      cd_took = 0;
      while (cd_hs_txn.size() > 0) begin
        fsb_txn t;
        longint c;
        t = cd_hs_txn.pop_front();
        c = cd_hs_cycle.pop_front();
        if (!model.all_cr_before(t, c))
          model.fail($sformatf("%s CD beat of %s taken before every snoop response had arrived", name(), t.describe()));
        if (!model.joined_b_before(t, c))
          model.fail($sformatf("%s CD beat of %s taken before the B of the write-back that joined it", name(), t.describe()));
      end
    end
    apply_outputs();
  end

  // a request may be presented in the first cycle after reset
  always @(posedge rst_n) if (reset_acted) begin
    issue();
    drive(model.bus_cycle);
    apply_outputs();
  end

endmodule
