module fsb_tb_io
  import fsb_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        arvalid,
  input  logic        arready,
  output logic [3:0]  arid,
  output logic [39:0] araddr,
  output logic [7:0]  arlen,
  output logic [3:0]  arsnoop,
  output logic [1:0]  ardomain,
  output logic        awvalid,
  input  logic        awready,
  output logic [3:0]  awid,
  output logic [39:0] awaddr,
  output logic [7:0]  awlen,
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
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        bvalid,
  output logic        bready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        irq
);

  localparam int MAX_READS = 16;
  localparam int MAX_WRITES = 12;

  fsb_txn ar_q [$];
  fsb_txn aw_q [$];
  fsb_txn w_q [$];
  int w_beat;
  fsb_txn reads [$];
  fsb_txn writes [$];
  fsb_txn read_by_id [16];
  fsb_txn write_by_id [16];
  longint read_end [16];
  longint b_end [16];
  line_t r_line [16];
  int read_count;
  int write_count;
  int w_snoop_wait;
  int w_wait;
  int r_hold_left;

  // register reads completed, for the tests
  logic [63:0] last_reg_value;
  logic [1:0] last_reg_resp;

  logic p_rvalid, p_rready, p_bvalid, p_bready, p_arready, p_awready;
  logic [3:0] p_rid;
  logic [63:0] p_rdata;
  logic [1:0] p_rresp;
  logic p_rlast;
  logic [3:0] p_bid;
  logic [1:0] p_bresp;

  logic n_arvalid, n_awvalid, n_wvalid, n_rready, n_bready;
  logic [3:0] n_arid, n_awid, n_arsnoop;
  logic [39:0] n_araddr, n_awaddr;
  logic [7:0] n_arlen, n_awlen;
  logic [1:0] n_ardomain, n_awdomain;
  logic [2:0] n_awsnoop;
  logic [63:0] n_wdata;
  logic [7:0] n_wstrb;
  logic n_wlast;

  // checks start once reset acted
  bit reset_acted = 1'b0;

  function automatic void clear_all();
    ar_q.delete();
    aw_q.delete();
    w_q.delete();
    reads.delete();
    writes.delete();
    w_beat = 0;
    for (int i = 0; i < 16; i++) begin
      read_by_id[i] = null;
      write_by_id[i] = null;
      read_end[i] = -10;
      b_end[i] = -10;
    end
    read_count = 0;
    write_count = 0;
    w_snoop_wait = 0;
    w_wait = 0;
    r_hold_left = 0;
    {n_arvalid, n_awvalid, n_wvalid} = '0;
    {n_rready, n_bready} = 2'b11;
    {n_arid, n_awid, n_arsnoop, n_araddr, n_awaddr, n_arlen, n_awlen, n_ardomain, n_awdomain, n_awsnoop} = '0;
    {n_wdata, n_wstrb, n_wlast} = '0;
    {p_rvalid, p_rready, p_bvalid, p_bready, p_arready, p_awready} = '0;
  endfunction

  initial begin
    clear_all();
    last_reg_value = '0;
    last_reg_resp = '0;
    apply_outputs();
  end

  function automatic void apply_outputs();
    arvalid = n_arvalid;
    arid = n_arid;
    araddr = n_araddr;
    arlen = n_arlen;
    arsnoop = n_arsnoop;
    ardomain = n_ardomain;
    awvalid = n_awvalid;
    awid = n_awid;
    awaddr = n_awaddr;
    awlen = n_awlen;
    awsnoop = n_awsnoop;
    awdomain = n_awdomain;
    wvalid = n_wvalid;
    wdata = n_wdata;
    wstrb = n_wstrb;
    wlast = n_wlast;
    rready = n_rready;
    bready = n_bready;
  endfunction

  function automatic fsb_txn make_request(fsb_op o);
    fsb_txn t;
    kind_e k;
    case (o.op)
      OP_READ_NS: k = K_READ_NO_SNOOP;
      OP_READ_ONCE: k = K_READ_ONCE;
      OP_WRITE_NS: k = K_WRITE_NO_SNOOP;
      OP_WRITE_UNIQUE: k = K_WRITE_UNIQUE;
      OP_WRITE_LINE_UNIQUE: k = K_WRITE_LINE_UNIQUE;
      OP_REG_READ: k = K_REG_READ;
      OP_REG_WRITE: k = K_REG_WRITE;
      OP_BAD_READ: k = K_BAD_READ;
      default: k = K_BAD_WRITE;
    endcase
    t = model.create(IO, k, o.addr, 4'(o.id >= 0 ? o.id : model.random[IO].range(0, 15)));
    t.bad_domain = o.domain;
    t.bad_snoop = o.snoop;
    t.w_after = o.w_after;
    o.txn = t;
    case (k)
      K_WRITE_NO_SNOOP, K_WRITE_UNIQUE: begin
        t.wdata = model.random[IO].random_line();
        t.wstrb = o.full ? '1 : model.random[IO].random_mask();
      end
      K_WRITE_LINE_UNIQUE: begin
        t.wdata = model.random[IO].random_line();
        t.wstrb = '1;
      end
      K_REG_WRITE: begin
        t.reg_wdata = o.data;
        t.reg_wstrb = o.strb;
        t.wdata = 512'(o.data);
        t.wstrb = 64'(o.strb);
      end
      K_BAD_READ, K_BAD_WRITE: begin
        t.beats = o.len + 1;
        t.exp_resp = 2'b10;
        t.wdata = model.random[IO].random_line();
        t.wstrb = model.random[IO].random_mask();
      end
      default: ;
    endcase
    if (o.use_mask && k inside {K_WRITE_NO_SNOOP, K_WRITE_UNIQUE}) t.wstrb = o.mask;
    if (k == K_REG_READ || k == K_REG_WRITE) t.beats = 1;
    return t;
  endfunction

  function automatic void issue();
    fsb_op o;
    fsb_txn t;
    if (model.ops[IO].size() == 0 && model.random_left[IO] > 0) begin
      model.ops[IO].push_back(random_op());
      model.random_left[IO]--;
    end
    if (model.ops[IO].size() == 0) return;
    o = model.ops[IO][0];
    if (o.held()) return;
    if (o.op == OP_WAIT) begin
      if (o.cycles > 0) o.cycles--;
      else void'(model.ops[IO].pop_front());
      return;
    end
    if (o.op inside {OP_READ_NS, OP_READ_ONCE, OP_REG_READ, OP_BAD_READ}) begin
      if (ar_q.size() > 0 || read_count >= MAX_READS) return;
    end else if (aw_q.size() > 0 || write_count >= MAX_WRITES) return;
    t = make_request(o);
    void'(model.ops[IO].pop_front());
    model.presented(t);
    model.busy[IO]++;
    if (is_write_kind(t.kind)) begin
      write_count++;
      aw_q.push_back(t);
      w_q.push_back(t);
    end else begin
      read_count++;
      ar_q.push_back(t);
    end
  endfunction

  function automatic fsb_op random_op();
    fsb_op o;
    int r;
    logic [39:0] coherent;
    logic [39:0] private_line;
    coherent = pool_addr(model.random[IO].range(0, model.pool_lines - 1));
    private_line = noncoherent_addr(model.random[IO].range(0, model.noncoh_lines - 1));
    r = model.random[IO].range(0, 99);
    if (r < 25) o = new(OP_READ_NS, private_line);
    else if (r < 45) o = new(OP_WRITE_NS, private_line);
    else if (r < 65) o = new(OP_READ_ONCE, coherent);
    else if (r < 83) o = new(OP_WRITE_UNIQUE, coherent);
    else if (r < 90) o = new(OP_WRITE_LINE_UNIQUE, coherent);
    else if (r < 90 + model.unsupported_pct) begin
      op_e bad_op;
      bad_op = model.random[IO].chance(50) ? OP_BAD_READ : OP_BAD_WRITE;
      o = new(bad_op, model.random[IO].chance(20) ? REG_BASE | 40'(8 * model.random[IO].range(0, 7)) : private_line);
      do begin
        o.len = model.random[IO].chance(50) ? 7 : model.random[IO].range(0, 15);
        o.domain = 2'(model.random[IO].range(0, 3));
        o.snoop = 4'(model.random[IO].range(0, 15));
      end while (io_supported(bad_op == OP_BAD_WRITE, o.addr, o.len, o.domain, o.snoop));
    end else begin
      logic [15:0] offset;
      offset = 16'(8 * model.random[IO].range(0, 5));
      if (offset == R_LOST) offset = R_IRQ_ENABLE;
      o = new(OP_REG_READ, REG_BASE | 40'(offset));
      o.len = 0;
    end
    if (!(o.op inside {OP_REG_READ, OP_BAD_READ, OP_BAD_WRITE})) o.addr = {o.addr[39:6], 6'(8 * model.random[IO].range(0, 7))};
    return o;
  endfunction

  function automatic logic [1:0] domain_of(fsb_txn t);
    case (t.kind)
      K_READ_NO_SNOOP, K_WRITE_NO_SNOOP: return model.random[IO].chance(50) ? 2'b00 : 2'b11;
      K_READ_ONCE, K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE: return model.random[IO].chance(50) ? 2'b01 : 2'b10;
      K_REG_READ, K_REG_WRITE: return 2'(model.random[IO].range(0, 3));
      default: return t.bad_domain;
    endcase
  endfunction

  task automatic check_outputs(longint now);
    longint edge_index;
    edge_index = now - model.rst_release_cycle;
    if (model.rst_active || (edge_index <= 3 && !model.test_mode))
      if (arready || awready || wready || rvalid || bvalid)
        model.fail($sformatf("io ready or valid high %0d edges after rst_n rose", edge_index));
    if ($isunknown({arready, awready, wready, rvalid, bvalid, irq})) model.fail("io control output unknown after reset");
    if (p_rvalid && !p_rready && (!rvalid || rid !== p_rid || rdata !== p_rdata || rresp !== p_rresp || rlast !== p_rlast))
      model.fail("io R changed or dropped before its handshake");
    if (p_bvalid && !p_bready && (!bvalid || bid !== p_bid || bresp !== p_bresp))
      model.fail("io B changed or dropped before its handshake");
    if (arready && !arvalid) model.fail("io arready without arvalid");
    if (awready && !awvalid) model.fail("io awready without awvalid");
  endtask

  task automatic r_beat(longint now);
    fsb_txn t;
    int n;
    int beat;
    t = read_by_id[rid];
    if (t == null) begin
      model.fail($sformatf("io R beat with id %0d and no read outstanding", rid));
      return;
    end
    n = t.rbeats_seen;
    if (model.trace) model.note($sformatf("io R beat %0d of %s resp %02b data %016h last %b", n, t.describe(), rresp, rdata, rlast));
    if (n == 0) begin
      if (t.kind == K_READ_ONCE && !t.combined) model.fail($sformatf("io R of %s before every snoop response", t.describe()));
      if (t.kind == K_READ_NO_SNOOP || (t.kind == K_READ_ONCE && t.source < 0)) model.read_candidates(t);
      if (t.kind == K_REG_READ)
        for (int i = 0; i < reads.size() && reads[i] != t; i++)
          if (!reads[i].done) model.fail($sformatf("io register read %s answered before the earlier %s", t.describe(), reads[i].describe()));
    end
    if (t.kind == K_READ_ONCE && t.source >= 0 && t.combined) model.port_used(-1, now);
    beat = (t.beats == 8) ? (int'(t.addr[5:3]) + n) % 8 : n % 8;
    r_line[rid][64*beat +: 64] = rdata;
    t.rbeats_seen++;
    r_hold_left += model.r_hold_due(IO, t);
    if (rlast !== (t.rbeats_seen == t.beats))
      model.fail($sformatf("io rlast %b on beat %0d of %0d for %s", rlast, t.rbeats_seen, t.beats, t.describe()));
    if (t.kind == K_BAD_READ && rdata !== 64'h0) model.fail($sformatf("io %s beat %0d carries data", t.describe(), n));
    if (t.kind == K_REG_READ) reg_read_check(t);
    else begin
      if (t.must_slverr && rresp == 2'b00)
        model.fail($sformatf("io %s answered OKAY on beat %0d, but its DRAM fill had not returned when dram_rst_n fell", t.describe(), n));
      model.check_beat_resp("io", t, n, rresp, rdata);
      if (rresp !== t.exp_resp && !(rresp == 2'b10 && t.slverr_ok && t.source < 0))
        model.fail($sformatf("io rresp %02b for %s, expected %02b", rresp, t.describe(), t.exp_resp));
    end
    if (t.rbeats_seen >= t.beats || rlast) begin
      t.rdata_line = r_line[rid];
      if (t.beats == 8 && t.kind != K_BAD_READ && rresp == 2'b00) check_line_data(t);
      read_by_id[rid] = null;
      read_end[rid] = now;
      t.done = 1;
      read_count--;
      model.busy[IO]--;
      while (reads.size() > 0) begin
        if (!reads[0].done) break;
        void'(reads.pop_front());
      end
    end
  endtask

  function automatic void check_line_data(fsb_txn t);
    line_t seen;
    seen = r_line[t.id];
    if (model.unchecked(t.line) || t.was_tangled) begin
      model.reads_unchecked++;
      return;
    end
    if (model.match_line(t, seen, 8'hFF) >= 0) return;
    if (t.cand.size() == 0) begin
      model.fail($sformatf("io data of %s: no value expected", t.describe()));
      return;
    end
    for (int b = 0; b < 8; b++) if (seen[64*b +: 64] !== t.cand[0][64*b +: 64]) begin
      model.fail($sformatf("io data of %s, beat %0d: got %016h, expected %016h (source %s, %0d candidates)", t.describe(), b,
                           seen[64*b +: 64], t.cand[0][64*b +: 64], t.source >= 0 ? $sformatf("c%0d", t.source) : "DRAM",
                           t.cand.size()));
      break;
    end
  endfunction

  function automatic void reg_read_check(fsb_txn t);
    last_reg_value = rdata;
    last_reg_resp = rresp;
    model.last_reg_value = rdata;
    model.reg_reads_done++;
    model.check_reg_read(t, rdata, rresp);
  endfunction

  always @(posedge clk) begin
    longint now;
    now = model.bus_cycle;
    if (!rst_n) begin
      if (reset_acted && (arready || awready || wready || rvalid || bvalid)) model.fail("io ready or valid high in reset");
      clear_all();
      reset_acted = 1;
    end else if (reset_acted) begin
      check_outputs(now);
      if (model.trace && (awvalid || wvalid || arvalid))
        model.note($sformatf("io ar %b/%b aw %b/%b w %b/%b awaddr %010h awlen %0d wstrb %02h", arvalid, arready, awvalid, awready,
                             wvalid, wready, awaddr, awlen, wstrb));

      if (arvalid && arready) begin
        fsb_txn t;
        t = ar_q.pop_front();
        if (t.kind inside {K_READ_NO_SNOOP, K_READ_ONCE}) model.granted(IO);
        if (read_by_id[t.id] != null || now <= read_end[t.id])
          model.fail($sformatf("io AR id %0d accepted before the last R beat of the previous read with that id", t.id));
        read_by_id[t.id] = t;
        reads.push_back(t);
        model.handshake(t);
        r_hold_left += model.r_hold_due(IO, t);
      end

      if (awvalid && awready) begin
        fsb_txn t;
        t = aw_q.pop_front();
        if (t.kind inside {K_WRITE_NO_SNOOP, K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE}) model.granted(IO);
        if (write_by_id[t.id] != null || now <= b_end[t.id])
          model.fail($sformatf("io AW id %0d accepted before the B of the previous write with that id", t.id));
        write_by_id[t.id] = t;
        writes.push_back(t);
        model.handshake(t);
        if (t.kind == K_REG_WRITE) model.reg_write_open(t);
        if (t.kind == K_REG_WRITE && t.addr[15:0] inside {R_TIMING0, R_TIMING1}) model.timing_write_begin(t);
      end

      if (wvalid && !wready && w_q.size() > 0) begin
        if (w_q[0].hs_cycle >= 0 && w_q[0].kind == K_WRITE_UNIQUE && !w_q[0].combined) w_snoop_wait++;
        if (w_snoop_wait == 24) model.fail($sformatf("io W of %s held 24 cycles after its grant while its snoop is open", w_q[0].describe()));
      end else w_snoop_wait = 0;
      if (!(wvalid && !wready) || w_q.size() == 0) w_wait = 0;
      else if (w_q[0].hs_cycle >= 0 && w_q[0].hs_cycle < now) begin
        w_wait++;
        model.w_waiting("io", w_q[0], w_wait);
      end

      if (wvalid && wready) begin
        model.port_used(-1, now);
        if (w_q.size() == 0 || w_q[0].hs_cycle < 0)
          model.fail("io W beat accepted before its AW handshake (the first W beat of a write is accepted no earlier than the cycle of its AW handshake)");
        else begin
          w_beat++;
          if (w_beat == w_q[0].beats) begin
            w_q[0].w_done = 1;
            w_q[0].w_done_dram = model.dram_cycle;
            void'(w_q.pop_front());
            w_beat = 0;
          end
        end
      end

      model.r_edge(IO, rvalid, rready, rlast, 1'b0, now);
      if (rvalid && rready) begin
        model.progress++;
        r_beat(now);
      end

      if (bvalid && bready) begin
        fsb_txn t;
        model.progress++;
        t = write_by_id[bid];
        if (model.trace) model.note($sformatf("io B id %0d resp %02b", bid, bresp));
        if (t == null) model.fail($sformatf("io B with id %0d and no write outstanding", bid));
        else begin
          logic [1:0] want;
          if (!t.w_done) model.fail($sformatf("io B of %s before its last W beat", t.describe()));
          if (t.kind == K_REG_WRITE) begin
            for (int i = 0; i < writes.size() && writes[i] != t; i++)
              if (!writes[i].b_done) model.fail($sformatf("io register write %s answered before the earlier %s", t.describe(), writes[i].describe()));
            model.reg_write_done(t, bresp);
            if (t.addr[15:0] inside {R_TIMING0, R_TIMING1}) model.timing_write_end(t, bresp);
          end else begin
            want = t.exp_resp;
            if (bresp !== want && !(t.slverr_ok && bresp inside {2'b00, 2'b10}))
              model.fail($sformatf("io bresp %02b for %s, expected %02b", bresp, t.describe(), want));
            if (bresp == 2'b10) model.lost_write(t);
            model.clearing_answer(t, bresp);
          end
          write_by_id[bid] = null;
          b_end[bid] = now;
          t.retire_cycle = now;
          model.write_b(t);
          t.done = 1;
          write_count--;
          model.busy[IO]--;
          while (writes.size() > 0) begin
            if (!writes[0].b_done) break;
            void'(writes.pop_front());
          end
        end
      end

      // irq follows IRQ_STATUS and IRQ_ENABLE in every cycle, twelve cycles after either last changed
      if (now - model.irq_changed > 12 && (model.irq_enable[4:0] & model.irq_maybe) == 0 && !irq_write_open()
          && irq !== model.irq_level())
        model.fail($sformatf("io_irq is %b, IRQ_STATUS expected %05b with IRQ_ENABLE %05b", irq, model.irq_expect,
                             model.irq_enable[4:0]));

      issue();
      drive();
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
    p_arready = arready;
    p_awready = awready;
  end

  function automatic void dump();
    foreach (ar_q[i]) model.note($sformatf("io AR waiting: %s", ar_q[i].describe()));
    foreach (aw_q[i]) model.note($sformatf("io AW waiting: %s", aw_q[i].describe()));
    foreach (w_q[i]) model.note($sformatf("io W owed: %s%s", w_q[i].describe(), w_q[i].hs_cycle >= 0 ? " granted" : ""));
    for (int i = 0; i < 16; i++) begin
      if (read_by_id[i] != null) model.note($sformatf("io R owed: %s", read_by_id[i].describe()));
      if (write_by_id[i] != null) model.note($sformatf("io B owed: %s", write_by_id[i].describe()));
    end
  endfunction

  function automatic bit irq_write_open();
    foreach (writes[i]) if (!writes[i].b_done && writes[i].kind == K_REG_WRITE && writes[i].addr[15:0] inside {R_IRQ_STATUS, R_IRQ_ENABLE})
      return 1;
    return 0;
  endfunction

  function automatic void drive();
    n_arvalid = ar_q.size() > 0;
    if (n_arvalid && !(arvalid && !arready)) begin
      fsb_txn t;
      t = ar_q[0];
      n_arid = t.id;
      n_araddr = t.addr;
      n_arlen = (t.kind inside {K_REG_READ}) ? 8'd0 : 8'(t.beats - 1);
      n_ardomain = domain_of(t);
      n_arsnoop = (t.kind == K_BAD_READ) ? t.bad_snoop : 4'b0000;
    end
    n_awvalid = aw_q.size() > 0;
    if (n_awvalid && !(awvalid && !awready)) begin
      fsb_txn t;
      t = aw_q[0];
      n_awid = t.id;
      n_awaddr = t.addr;
      n_awlen = (t.kind inside {K_REG_WRITE}) ? 8'd0 : 8'(t.beats - 1);
      n_awdomain = domain_of(t);
      n_awsnoop = (t.kind == K_WRITE_LINE_UNIQUE) ? 3'b001 : (t.kind == K_BAD_WRITE) ? t.bad_snoop[2:0] : 3'b000;
    end

    // a DMA copy sends a write's beats only once its read has had the last R beat
    n_wvalid = 0;
    if (w_q.size() > 0 && !(w_beat == 0 && w_q[0].w_after != null && w_q[0].w_after.unfinished())
        && !model.random[IO].chance(model.w_gap_pct) && !model.w_block[IO]) begin
      fsb_txn t;
      int beat;
      t = w_q[0];
      beat = (t.beats == 8) ? (int'(t.addr[5:3]) + w_beat) % 8 : w_beat % 8;
      n_wvalid = 1;
      n_wdata = t.wdata[64*beat +: 64];
      n_wstrb = t.wstrb[8*beat +: 8];
      n_wlast = (w_beat == t.beats - 1);
    end
    if (wvalid && !wready) n_wvalid = 1;

    n_rready = !model.random[IO].chance(model.r_stall_pct) && r_hold_left == 0;
    n_bready = !model.random[IO].chance(model.b_stall_pct) && !model.b_block[IO];
    if (r_hold_left > 0) r_hold_left--;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) clear_all();
    apply_outputs();
  end

  always @(posedge rst_n) if (reset_acted) begin
    issue();
    drive();
    apply_outputs();
  end

endmodule
