package fsb_model_pkg;

  typedef logic [511:0] line_t;
  typedef logic [63:0] mask_t;
  typedef logic [33:0] laddr_t;

  typedef enum logic [2:0] {ST_I, ST_S, ST_E, ST_O, ST_M} state_e;

  typedef enum int {
    K_READ_NO_SNOOP, K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE, K_CLEAN_UNIQUE, K_MAKE_UNIQUE,
    K_WRITE_NO_SNOOP, K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE, K_WRITE_BACK, K_WRITE_CLEAN,
    K_WRITE_EVICT, K_EVICT, K_REG_READ, K_REG_WRITE, K_BAD_READ, K_BAD_WRITE
  } kind_e;

  localparam int IO = 4;
  localparam int WB_SLOTS = 16;
  localparam logic [39:0] REG_BASE = 40'hFF_FFFF_0000;

  // register offsets
  localparam logic [15:0] R_ID = 16'h000;
  localparam logic [15:0] R_CONTROL = 16'h008;
  localparam logic [15:0] R_TIMING0 = 16'h010;
  localparam logic [15:0] R_TIMING1 = 16'h018;
  localparam logic [15:0] R_STATUS = 16'h020;
  localparam logic [15:0] R_LOST = 16'h028;
  localparam logic [15:0] R_IRQ_STATUS = 16'h030;
  localparam logic [15:0] R_IRQ_ENABLE = 16'h038;

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4C46_5342;
  localparam logic [63:0] CONTROL_RESET = 64'(3 * WB_SLOTS / 4);
  localparam logic [63:0] TIMING0_RESET = 64'h8489_2633;
  localparam logic [63:0] TIMING1_RESET = 64'h1108_A400;

  // IRQ_STATUS bits
  localparam int IRQ_LOST_WRITE = 0;
  localparam int IRQ_READ_ERROR = 1;
  localparam int IRQ_PARITY = 2;
  localparam int IRQ_SNOOP_ERROR = 3;
  localparam int IRQ_UNSUPPORTED = 4;

  // DRAM timing in DRAM cycles
  typedef struct {
    int rcd;
    int rp;
    int ras;
    int rc;
    int rrd;
    int wr;
    int wtr;
    int mrd;
    int refi;
    int rfc;
    int wrlat;
    int rddata_en;
    int cl_code;
  } timing_t;

  function automatic timing_t decode_timing(logic [63:0] t0, logic [63:0] t1);
    timing_t t;
    t.rcd = int'(t0[3:0]);
    t.rp = int'(t0[7:4]);
    t.ras = int'(t0[12:8]);
    t.rc = int'(t0[17:13]);
    t.rrd = int'(t0[21:18]);
    t.wr = int'(t0[25:22]);
    t.wtr = int'(t0[29:26]);
    t.mrd = int'(t0[33:30]);
    t.refi = int'(t1[11:0]);
    t.rfc = int'(t1[18:12]);
    t.wrlat = int'(t1[22:19]);
    t.rddata_en = int'(t1[26:23]);
    t.cl_code = int'(t1[29:27]);
    return t;
  endfunction

  // each field takes the smaller of two settings, tREFI the larger
  function automatic timing_t loosest(timing_t a, timing_t b);
    timing_t t;
    t = a;
    if (b.rcd < t.rcd) t.rcd = b.rcd;
    if (b.rp < t.rp) t.rp = b.rp;
    if (b.ras < t.ras) t.ras = b.ras;
    if (b.rc < t.rc) t.rc = b.rc;
    if (b.rrd < t.rrd) t.rrd = b.rrd;
    if (b.wr < t.wr) t.wr = b.wr;
    if (b.wtr < t.wtr) t.wtr = b.wtr;
    if (b.mrd < t.mrd) t.mrd = b.mrd;
    if (b.rfc < t.rfc) t.rfc = b.rfc;
    if (b.refi > t.refi) t.refi = b.refi;
    return t;
  endfunction

  // work handed to a port: CPU-level operations for clusters, bus requests for the I/O port
  typedef enum int {
    OP_LOAD, OP_STORE, OP_STORE_LINE, OP_MAKE_UNIQUE, OP_EVICT, OP_CLEAN, OP_READ_ONCE,
    OP_WRITE_UNIQUE, OP_WRITE_LINE_UNIQUE, OP_READ_NS, OP_WRITE_NS, OP_BAD_READ, OP_BAD_WRITE,
    OP_REG_READ, OP_REG_WRITE, OP_WAIT
  } op_e;

  typedef class fsb_txn;

  class fsb_op;
    op_e op;
    logic [39:0] addr;
    int id;
    int len;
    logic [1:0] domain;
    logic [3:0] snoop;
    logic [63:0] data;
    logic [7:0] strb;
    int cycles;
    bit full;

    // directed ordering
    fsb_txn txn;
    fsb_op after;
    bit after_done;
    fsb_op w_after;
    bit eager;
    bit pair;
    bit use_mask;
    mask_t mask;

    function new(op_e op_, logic [39:0] addr_);
      op = op_;
      addr = addr_;
      id = -1;
      len = 7;
      domain = 2'b01;
      snoop = 4'b0000;
      data = '0;
      strb = 8'hFF;
      cycles = 0;
      full = 0;
      txn = null;
      after = null;
      after_done = 0;
      w_after = null;
      eager = 0;
      pair = 0;
      use_mask = 0;
      mask = '0;
    endfunction

    // an op held back until another op was granted, or finished
    function bit held();
      if (after == null) return 0;
      if (after.txn == null) return 1;
      return after_done ? !after.txn.done : after.txn.hs_cycle < 0;
    endfunction

    function bit unfinished();
      return txn == null || !txn.done;
    endfunction
  endclass

  // address pools: coherent lines over four banks and a few rows, non-coherent lines apart
  function automatic logic [39:0] coherent_addr(int k);
    return {14'd0, 13'(16 + k / 128), 2'(k % 4), 5'((k / 4) % 32), 6'd0};
  endfunction

  // random traffic spreads its lines over banks and rows
  function automatic logic [39:0] pool_addr(int i);
    return coherent_addr(i * 37 % 512);
  endfunction

  function automatic logic [39:0] noncoherent_addr(int k);
    return {14'd0, 13'(100 + (k / 32) % 4), 2'(k / 8), 5'(k % 32), 6'd0};
  endfunction

  // supported encodings
  function automatic bit cluster_ar_supported(logic [1:0] domain, logic [3:0] snoop);
    if (domain inside {2'b00, 2'b11}) return snoop == 4'b0000;
    return snoop inside {4'b0000, 4'b0001, 4'b0111, 4'b1011, 4'b1100};
  endfunction

  function automatic bit cluster_aw_supported(logic [1:0] domain, logic [2:0] snoop);
    if (snoop inside {3'b010, 3'b011, 3'b100, 3'b101}) return domain != 2'b11;
    if (domain inside {2'b00, 2'b11}) return snoop == 3'b000;
    return snoop inside {3'b000, 3'b001};
  endfunction

  function automatic bit io_supported(bit write, logic [39:0] addr, int len, logic [1:0] domain, logic [3:0] snoop);
    if (addr[39:16] == REG_BASE[39:16]) return len == 0;
    if (len != 7) return 0;
    if (domain inside {2'b00, 2'b11}) return write ? snoop[2:0] == 3'b000 : snoop == 4'b0000;
    return write ? snoop[2:0] inside {3'b000, 3'b001} : snoop == 4'b0000;
  endfunction

  function automatic bit is_coherent_kind(kind_e k);
    return k inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE, K_CLEAN_UNIQUE, K_MAKE_UNIQUE,
                     K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE};
  endfunction

  function automatic bit is_write_kind(kind_e k);
    return k inside {K_WRITE_NO_SNOOP, K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE, K_WRITE_BACK,
                     K_WRITE_CLEAN, K_WRITE_EVICT, K_EVICT, K_REG_WRITE, K_BAD_WRITE};
  endfunction

  function automatic bit is_writeback_kind(kind_e k);
    return k inside {K_WRITE_BACK, K_WRITE_CLEAN, K_WRITE_EVICT};
  endfunction

  function automatic logic [3:0] ac_for(kind_e k);
    case (k)
      K_READ_ONCE: return 4'b0000;
      K_READ_SHARED: return 4'b0001;
      K_READ_UNIQUE: return 4'b0111;
      K_CLEAN_UNIQUE, K_WRITE_UNIQUE: return 4'b1001;
      default: return 4'b1101;
    endcase
  endfunction

  function automatic string kind_name(kind_e k);
    return k.name();
  endfunction

  function automatic line_t merge(line_t base, line_t data, mask_t strobes);
    line_t r;
    for (int b = 0; b < 64; b++) r[8*b +: 8] = strobes[b] ? data[8*b +: 8] : base[8*b +: 8];
    return r;
  endfunction

  // DRAM content before any write, also preloaded by the PHY model
  function automatic logic [31:0] dram_pattern(logic [23:0] word);
    logic [31:0] x;
    x = {8'h5A, word} ^ {word[11:0], word[23:4]};
    return x * 32'h9E37_79B1 + 32'h7F4A_7C15;
  endfunction

  // DRAM word index {row, bank, column} of a byte address
  function automatic logic [23:0] dram_word(logic [39:0] addr);
    return {addr[25:13], addr[12:11], addr[10:2]};
  endfunction

  function automatic line_t initial_line(laddr_t line);
    line_t v;
    logic [39:0] a;
    a = {line, 6'd0};
    for (int w = 0; w < 16; w++) v[32*w +: 32] = dram_pattern(dram_word(a) + 24'(w));
    return v;
  endfunction

  typedef struct {
    longint cycle;
    int owner;
    bit line_end;
  } port_use_t;

  class fsb_txn;
    int uid;
    int port;
    kind_e kind;
    logic [39:0] addr;
    laddr_t line;
    logic [3:0] id;
    int beats;

    // write data, byte strobes over the whole line
    line_t wdata;
    mask_t wstrb;
    int wbeats_sent;

    // snoop
    logic [3:0] targets;
    logic [3:0] acsnoop;
    logic [3:0] ac_seen;
    logic [3:0] cr_decided;
    logic [3:0] cr_seen;
    longint cr_cycle [4];
    logic [4:0] cr [4];
    line_t cr_data [4];
    bit combined;
    int source;
    line_t snapshot;
    fsb_txn joined [$];
    longint cd_cycles [$];

    // expected response
    logic [1:0] exp_resp;
    bit exp_shared;
    bit exp_dirty;
    line_t cand[$];
    bit any_data;
    bit slverr_ok;
    bit dram_refused;
    bit clearing;
    bit discarded;
    bit redirected;
    logic [1:0] first_resp;
    int hist_lo;

    // progress
    longint present_cycle;
    longint hs_cycle;
    longint closed_cycle;
    longint retire_cycle;
    longint combine_cycle;
    int rbeats_seen;
    bit w_done;
    bit b_done;
    bit done;
    bit must_slverr;
    line_t rdata_line;
    fsb_op w_after;
    longint b_cycle;
    longint w_done_dram;
    bit was_tangled;

    // unsupported encodings
    logic [1:0] bad_domain;
    logic [3:0] bad_snoop;

    // requester intent
    bit store_after;
    line_t store_data;
    mask_t store_mask;
    state_e pre_state;
    logic [63:0] reg_wdata;
    logic [7:0] reg_wstrb;

    function new(int uid_, int port_, kind_e kind_, logic [39:0] addr_, logic [3:0] id_);
      uid = uid_;
      port = port_;
      kind = kind_;
      addr = addr_;
      line = addr_[39:6];
      id = id_;
      beats = (kind_ inside {K_CLEAN_UNIQUE, K_MAKE_UNIQUE, K_REG_READ, K_REG_WRITE}) ? 1 : 8;
      wstrb = '0;
      wdata = '0;
      targets = '0;
      ac_seen = '0;
      cr_decided = '0;
      cr_seen = '0;
      source = -1;
      exp_resp = 2'b00;
      slverr_ok = 0;
      dram_refused = 0;
      clearing = 0;
      discarded = 0;
      redirected = 0;
      hist_lo = 0;
      present_cycle = -1;
      hs_cycle = -1;
      b_cycle = -1;
      must_slverr = 0;
      closed_cycle = -1;
      retire_cycle = -1;
      bad_domain = 2'b01;
      bad_snoop = 4'b0010;
      store_after = 0;
      store_mask = '0;
      pre_state = ST_I;
    endfunction

    function string describe();
      return $sformatf("#%0d %s port %0d id %0d addr %010h", uid, kind.name(), port, id, addr);
    endfunction
  endclass

  // random stream
  class fsb_random;
    logic [63:0] rng;

    function new(int unsigned s, int unsigned stream);
      rng = 64'h2545_F491_4F6C_DD1D ^ {32'h9E37_79B9 + stream, s};
      if (rng == 0) rng = 1;
      void'(rand32());
      void'(rand32());
    endfunction

    function int unsigned rand32();
      rng = rng ^ (rng >> 12);
      rng = rng ^ (rng << 25);
      rng = rng ^ (rng >> 27);
      return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return int'(rand32() % 100) < pct;
    endfunction

    function line_t random_line();
      line_t v;
      for (int w = 0; w < 16; w++) v[32*w +: 32] = rand32();
      return v;
    endfunction

    function mask_t random_mask();
      mask_t m;
      m = {rand32(), rand32()};
      case (range(0, 5))
        0: m = '1;
        1: m = {56'd0, 8'hFF} << (8 * range(0, 7));
        2: m = m & {rand32(), rand32()};
        default: ;
      endcase
      if (m == '0) m[range(0, 63)] = 1'b1;
      return m;
    endfunction
  endclass

  class fsb_model;
    string test_name;
    int errors;
    int max_errors;
    bit trace;
    longint bus_cycle;
    longint dram_cycle;
    fsb_random random [5];
    int next_uid;

    // line values
    line_t golden [laddr_t];
    line_t mem [laddr_t];
    bit unknown [laddr_t];
    bit tangled [laddr_t];
    int trusted_from [laddr_t];
    int tangle_count;
    int reads_unchecked;
    fsb_txn hist [laddr_t][$];
    int hist_done [laddr_t];

    // MOESI state, key {line, cluster}
    state_e dir [logic [35:0]];

    // snoops expected at each cluster, in grant order
    fsb_txn ac_expect [int][$];

    // last snoop raised at each cluster, and the edge it was accepted (-1 while pending)
    longint ac_raise [4];
    longint ac_accept [4];

    // coherent request of a line from its handshake until its snoop is combined
    fsb_txn waiting [laddr_t];

    // R channel of each port
    bit r_mid [5];
    bit r_dram [5];
    longint r_stalled [5];
    bit r_busy [5][128];

    // buffer port traffic
    port_use_t port_use [$];

    // lines passed dirty into the write buffer
    fsb_txn merge_lines [$];

    // registers as the bus side should hold them
    logic [63:0] control;
    logic [63:0] timing0;
    logic [63:0] timing1;
    logic [63:0] irq_enable;
    logic [4:0] irq_expect;
    logic [4:0] irq_maybe;
    longint irq_changed;
    longint irq_bit_changed [5];
    bit status_idle;
    bit lost_cleared;
    int lost_bound;
    longint timing_b_cycle;
    logic [63:0] reg_before [logic [15:0]];
    longint reg_write_b [logic [15:0]];
    int reg_writes_open [logic [15:0]];

    // DRAM timing written, and held across a reset
    timing_t tim_pending;
    timing_t tim_prior;
    bit timing_write_open;
    bit reset_timing_pending;

    // DRAM content and what the PHY saw
    logic [31:0] dram [logic [23:0]];
    bit phy_idle;
    longint init_end_cycle;
    bit stream_on;
    int stream_bank;
    logic [12:0] stream_row;
    longint stream_reads [$];
    longint refresh_cycles [$];

    // reset state
    bit rst_active;
    bit dram_rst_active;
    longint rst_release_cycle;
    longint dram_edges [$];
    bit dram_era;
    bit ready_known;
    bit first_after_reset;
    int slverr_writes;
    fsb_txn reset_era [$];

    // writes answered while the crossings clear
    bit dram_clearing;
    longint clearing_okay_hs;
    longint clearing_slverr_hs;

    // figures
    int snoop_latency_worst;
    int snoop_latency_held_worst;
    int cd_start_worst;
    int c2c_first_beat_worst;
    int c2c_first_beat_count;
    int snoop_count;
    int race_count;
    int bad_presented;

    // work queues and activity of each port
    fsb_op ops [int][$];
    int busy [5];
    longint last_grant [5];
    int grants_now;
    longint grants_cycle;
    int progress;
    bit log_grants;
    longint grant_log [$];
    int c2c_log_port;
    longint c2c_log [$];
    int reg_reads_done;
    int reg_writes_done;
    logic [63:0] last_reg_value;
    bit written_since [laddr_t];
    bit full_write_next [laddr_t];
    fsb_txn live [$];
    logic [63:0] pending0;
    logic [63:0] pending1;
    int timing_writes_open;

    // directed-test knobs read by the ports
    bit random_on [5];
    int random_left [5];
    int cr_delay_max;
    int cr_delay_min;
    int ac_hold_pct;
    int r_stall_pct;
    int b_stall_pct;
    int w_gap_pct;
    int evict_on_snoop_pct;
    int error_cr_pct;
    int readonce_dirty_pct;
    int unsupported_pct;
    int pool_lines;
    int noncoh_lines;
    int io_reg_pct;
    bit ac_block [4];
    bit r_block [4];
    bit w_block [5];
    bit rack_block [4];
    bit cd_block [4];
    int shared_dirty_pct;
    bit b_block [5];

    // rready low for r_hold_cycles once r_hold_beats beats of r_hold_op's read are taken (0 from its AR handshake)
    fsb_op r_hold_op [5];
    int r_hold_beats [5];
    int r_hold_cycles [5];

    // test_mode input, and each port's first handshake after the last release of rst_n
    bit test_mode;
    longint first_hs [5];

    // longest wait of a granted write's W beat, and its bound
    int w_wait_worst;
    int w_wait_limit;

    // DRAM words of lines written since the last bus reset, and of those written before it
    bit bus_written [logic [23:0]];
    bit stale_words [logic [23:0]];
    longint replay_from;
    int replay_grace;

    // DFI READ and WRITE of a line and the PHY's return of its last beat, in DRAM cycles by its first DRAM word
    longint line_read_cmd [logic [23:0]];
    longint line_write_cmd [logic [23:0]];
    longint line_filled [logic [23:0]];

    // first DFI command of every line while logging is on, in issue order
    bit log_lines;
    longint line_log_cycle [$];
    bit line_log_write [$];

    function new();
      errors = 0;
      max_errors = 1;
      lost_bound = 0;
      bus_cycle = 0;
      dram_cycle = 0;
      seed(0);
      next_uid = 1;
      snoop_latency_worst = 0;
      snoop_latency_held_worst = 0;
      cd_start_worst = 0;
      for (int c = 0; c < 4; c++) begin
        ac_raise[c] = -1;
        ac_accept[c] = -1;
      end
      irq_changed = 0;
      c2c_first_beat_worst = 0;
      c2c_first_beat_count = 0;
      snoop_count = 0;
      race_count = 0;
      bad_presented = 0;
      for (int p = 0; p < 5; p++) begin
        r_mid[p] = 0;
        r_dram[p] = 0;
        r_stalled[p] = -10;
        random_on[p] = 0;
        random_left[p] = 0;
        busy[p] = 0;
        last_grant[p] = -10;
      end
      grants_now = 0;
      grants_cycle = -1;
      progress = 0;
      log_grants = 0;
      log_lines = 0;
      c2c_log_port = -1;
      reg_reads_done = 0;
      reg_writes_done = 0;
      last_reg_value = '0;
      timing_writes_open = 0;
      cr_delay_min = 0;
      cr_delay_max = 0;
      ac_hold_pct = 0;
      r_stall_pct = 0;
      b_stall_pct = 0;
      w_gap_pct = 0;
      evict_on_snoop_pct = 0;
      error_cr_pct = 0;
      readonce_dirty_pct = 0;
      shared_dirty_pct = 50;
      unsupported_pct = 0;
      pool_lines = 16;
      noncoh_lines = 16;
      io_reg_pct = 0;
      for (int c = 0; c < 4; c++) begin
        ac_block[c] = 0;
        r_block[c] = 0;
        rack_block[c] = 0;
        cd_block[c] = 0;
      end
      for (int p = 0; p < 5; p++) begin
        w_block[p] = 0;
        b_block[p] = 0;
        r_hold_op[p] = null;
        r_hold_beats[p] = 0;
        r_hold_cycles[p] = 0;
        first_hs[p] = -1;
      end
      test_mode = 0;
      w_wait_worst = 0;
      w_wait_limit = 64;
      tangle_count = 0;
      reads_unchecked = 0;
      replay_from = 64'h7FFF_FFFF_FFFF_FFFF;
      replay_grace = 9;
      rst_active = 1;
      dram_rst_active = 1;
      dram_era = 0;
      ready_known = 0;
      first_after_reset = 0;
      dram_clearing = 0;
      slverr_writes = 0;
      reset_registers();
      tim_prior = tim_pending;
      timing_write_open = 0;
      reset_timing_pending = 0;
      phy_idle = 1;
      init_end_cycle = -1;
      stream_on = 0;
    endfunction

    // reporting
    function void fail(string msg);
      errors++;
      $display("BENCH FAIL test=%s cycle=%0d dram_cycle=%0d: %s", test_name, bus_cycle, dram_cycle, msg);
      if (errors >= max_errors) $finish;
    endfunction

    function void note(string msg);
      $display("[%0d] %s", bus_cycle, msg);
    endfunction

    // random numbers
    // Each port draws from its own stream, so the order in which the ports'
    // processes run within a time step cannot change the stimulus.
    function void seed(int unsigned s);
      foreach (random[stream]) random[stream] = new(s, stream);
    endfunction

    // line values
    function void ensure(laddr_t line);
      if (!golden.exists(line)) begin
        golden[line] = initial_line(line);
        mem[line] = golden[line];
        unknown[line] = 0;
        hist_done[line] = 0;
      end
    endfunction

    function line_t value(laddr_t line);
      ensure(line);
      return golden[line];
    endfunction

    function state_e state(int c, laddr_t line);
      logic [35:0] key;
      key = {line, 2'(c)};
      return dir.exists(key) ? dir[key] : ST_I;
    endfunction

    function void set_state(int c, laddr_t line, state_e s);
      dir[{line, 2'(c)}] = s;
    endfunction

    // one owner at most, and a unique copy is alone
    function void check_line(laddr_t line);
      int owners;
      int valid;
      int unique_copies;
      owners = 0;
      valid = 0;
      unique_copies = 0;
      for (int c = 0; c < 4; c++) begin
        state_e s;
        s = state(c, line);
        if (s != ST_I) valid++;
        if (s inside {ST_M, ST_O}) owners++;
        if (s inside {ST_M, ST_E}) unique_copies++;
      end
      if (owners > 1 || (unique_copies > 0 && valid > 1))
        fail($sformatf("directory of line %09h broken: %s %s %s %s", line, state(0, line).name(),
                       state(1, line).name(), state(2, line).name(), state(3, line).name()));
    endfunction

    function void local_store(int c, laddr_t line, line_t data, mask_t strobes);
      ensure(line);
      if (!(state(c, line) inside {ST_M, ST_E})) fail($sformatf("c%0d stores to line %09h in %s", c, line, state(c, line).name()));
      golden[line] = merge(golden[line], data, strobes);
      set_state(c, line, ST_M);
    endfunction

    function void push(int port, fsb_op o);
      ops[port].push_back(o);
    endfunction

    function bit all_idle();
      for (int p = 0; p < 5; p++) if (busy[p] != 0 || ops[p].size() != 0 || random_left[p] != 0) return 0;
      return 1;
    endfunction

    // R channel at an edge
    function void r_edge(int port, bit valid, bit ready, bit last, bit from_dram, longint now);
      r_busy[port][now % 128] = valid || r_mid[port];
      if (valid) r_dram[port] = from_dram;
      if (valid && !ready) r_stalled[port] = now;
      if (valid && ready) r_mid[port] = !last;
    endfunction

    function bit r_idle_at(int port, longint cycle);
      return bus_cycle - cycle < 128 && !r_busy[port][cycle % 128];
    endfunction

    // an owner line waits only behind another cache-to-cache line
    function bit r_sending(int port, longint now);
      return r_mid[port] && !r_dram[port] && r_stalled[port] != now;
    endfunction

    function void port_used(int owner, longint cycle, bit line_end = 0);
      port_use_t u;
      u.cycle = cycle;
      u.owner = owner;
      u.line_end = line_end;
      port_use.push_back(u);
      while (port_use.size() > 0 && port_use[0].cycle < cycle - 100) void'(port_use.pop_front());
    endfunction

    // Pipeline depths inside the block are not visible, so traffic three cycles either side counts,
    // and two more after the end of a line.
    function bit port_busy(int owner, longint cycle);
      foreach (port_use[i])
        if (port_use[i].owner != owner && port_use[i].cycle >= cycle - 3 - 2 * int'(port_use[i].line_end)
            && port_use[i].cycle <= cycle + 3) return 1;
      return 0;
    endfunction

    // A dirty line passed for ReadOnce, CleanUnique or WriteUnique is written into the write buffer.
    function bit cd_merged(fsb_txn t, int c);
      return t.source == c && t.kind inside {K_READ_ONCE, K_CLEAN_UNIQUE, K_WRITE_UNIQUE} && t.cr[c][2];
    endfunction

    // Owners other than c that owed the write buffer a line at a cycle. Write turns go round every
    // such owner, also one that holds its CD beats back, so each of them can take a turn of c's.
    function int merge_owners(int c, longint cycle);
      bit seen [4];
      int count;
      count = 0;
      foreach (merge_lines[i]) begin
        fsb_txn t;
        t = merge_lines[i];
        if (t.source == c || seen[t.source] || t.combine_cycle > cycle) continue;
        if (t.cd_cycles.size() >= 8 && t.cd_cycles[7] < cycle) continue;
        seen[t.source] = 1;
        count++;
      end
      return count;
    endfunction

    // CD lines kept in a buffer
    function bit cd_kept(fsb_txn t, int c);
      if (t.source != c) return 0;
      if (t.kind inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE}) return 1;
      return t.kind inside {K_CLEAN_UNIQUE, K_WRITE_UNIQUE} && t.cr[c][2];
    endfunction

    // An I/O ReadOnce is captured in a buffer before its R beats, so only cluster requesters are served straight
    function bit cd_straight(fsb_txn t, int c);
      return t.source == c && t.port != IO && t.kind inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE};
    endfunction

    // cache-to-cache R latency
    function void c2c_r_latency(string who, fsb_txn t, int n, longint now, longint stalled);
      longint first;
      int lat;
      if (t.cd_cycles.size() <= n) return;
      first = t.cd_cycles[0];
      if (stalled >= first || !r_idle_at(t.port, first)) return;
      lat = int'(now - t.cd_cycles[n]);
      if (n == 0) begin
        c2c_first_beat_count++;
        if (lat > c2c_first_beat_worst) c2c_first_beat_worst = lat;
      end
      if (lat > 3)
        fail($sformatf("%s R beat %0d of %s came %0d cycles after its CD handshake with R idle: a cache-to-cache beat must reach an idle R channel in the third cycle after its CD handshake",
                       who, n, t.describe(), lat));
    endfunction

    // A granted write's W beat waits only while the write buffer's port takes other beats. Register
    // packets and unsupported writes are left out, as they wait for earlier requests of the port.
    function void w_waiting(string who, fsb_txn t, int cycles);
      if (t.kind inside {K_REG_WRITE, K_BAD_WRITE}) return;
      if (cycles > w_wait_worst) w_wait_worst = cycles;
      if (cycles == w_wait_limit + 1)
        fail($sformatf("%s W beat of %s not taken for %0d cycles after its grant", who, t.describe(), cycles));
    endfunction

    // cycles of rready low due now that t has had its rbeats_seen beats
    function int r_hold_due(int port, fsb_txn t);
      if (r_hold_op[port] == null || r_hold_op[port].txn != t || t.rbeats_seen != r_hold_beats[port]) return 0;
      r_hold_op[port] = null;
      return r_hold_cycles[port];
    endfunction

    // one grant a cycle, and a port waits two cycles after its grant
    function void granted(int port);
      if (grants_cycle != bus_cycle) begin
        grants_cycle = bus_cycle;
        grants_now = 0;
      end
      grants_now++;
      if (trace) note($sformatf("grant port %0d", port));
      if (grants_now > 1) fail($sformatf("two requests granted in one cycle (second from port %0d)", port));
      if (bus_cycle - last_grant[port] < 3)
        fail($sformatf("port %0d granted %0d cycles after its previous grant", port, bus_cycle - last_grant[port]));
      last_grant[port] = bus_cycle;
      if (log_grants) grant_log.push_back(bus_cycle);
    endfunction

    // lines written from here on are the ones a reset can leave unknown
    function void mark_clean();
      written_since.delete();
    endfunction

    function void lose_written_lines();
      foreach (written_since[line]) unknown[line] = 1;
    endfunction

    function logic [23:0] line_word(laddr_t line);
      return dram_word({line, 6'd0});
    endfunction

    // After rst_n falls the DRAM side may still take a queued line while the reset crosses, and its
    // first command reaches the DFI within nine dram_clk cycles of the fall. From then on no line
    // written before the reset is opened again until a request asks for it. The ninth edge after
    // the fall reads replay_from + 8 or + 9.
    function void line_command(bit write, logic [23:0] word, longint now);
      if (write) line_write_cmd[word] = now;
      else line_read_cmd[word] = now;
      if (log_lines) begin
        line_log_cycle.push_back(now);
        line_log_write.push_back(write);
      end
      if (now - replay_from <= longint'(replay_grace) || !stale_words.exists(word)) return;
      fail($sformatf("DFI %s of DRAM word %06h, %0d DRAM cycles after rst_n fell, for a line written before that reset and not asked for since",
                     write ? "WRITE" : "READ", word, now - replay_from));
    endfunction

    // rst_n alone: clusters and bus-side state start again, DRAM keeps its content
    function void bus_reset();
      note("rst_n falls");
      rst_active = 1;
      ready_known = 0;
      for (int c = 0; c < 4; c++) begin
        ac_expect[c].delete();
        ac_raise[c] = -1;
        ac_accept[c] = -1;
      end
      dir.delete();
      waiting.delete();
      reset_era.delete();
      merge_lines.delete();
      for (int p = 0; p < 5; p++) begin
        ops[p].delete();
        busy[p] = 0;
        random_left[p] = 0;
        last_grant[p] = -10;
      end
      live.delete();
      bad_presented = 0;
      lose_written_lines();
      foreach (bus_written[w]) stale_words[w] = 1;
      bus_written.delete();
      replay_from = dram_cycle;
      lost_cleared = 1;
      lost_bound = 0;
      foreach (golden[line]) if (!(unknown.exists(line) && unknown[line])) golden[line] = mem[line];
      reset_timing(0);
      reset_registers();
      timing_writes_open = 0;
      slverr_writes = 0;
      irq_changed = bus_cycle;
    endfunction

    // dram_rst_n alone: DRAM-bound work in flight may end in SLVERR
    function void dram_reset();
      note("dram_rst_n falls");
      dram_rst_active = 1;
      dram_era = 1;
      ready_known = 0;
      dram_clearing = 0;
      dram_edges.push_back(bus_cycle);
      foreach (live[i]) if (!live[i].done) live[i].slverr_ok = 1;
      live.delete();
      lose_written_lines();
      lost_cleared = 0;
      irq_maybe[IRQ_LOST_WRITE] = 1'b1;
      irq_maybe[IRQ_READ_ERROR] = 1'b1;
      irq_changed = bus_cycle;
      reset_timing(1);
    endfunction

    // handshakes up to four cycles before the release may still see the reset
    function void dram_release();
      note("dram_rst_n rises");
      dram_rst_active = 0;
      dram_edges.push_back(bus_cycle);
      foreach (reset_era[i]) if (reset_era[i].hs_cycle >= bus_cycle - 4) begin
        reset_era[i].dram_refused = 0;
        reset_era[i].slverr_ok = 1;
        if (reset_era[i].kind inside {K_READ_NO_SNOOP} || is_write_kind(reset_era[i].kind)) reset_era[i].exp_resp = 2'b00;
      end
      reset_era.delete();
      dram_clearing = 1;
      clearing_okay_hs = 64'h7FFF_FFFF_FFFF_FFFF;
      clearing_slverr_hs = -1;
    endfunction

    function void bus_release();
      rst_release_cycle = bus_cycle;
      rst_active = 0;
      first_after_reset = 1;
      for (int p = 0; p < 5; p++) first_hs[p] = -1;
    endfunction

    // The crossings are taken to be clear once STATUS.DRAM_READY has been read as 1
    function void dram_ready_seen();
      ready_known = 1;
      dram_clearing = 0;
    endfunction

    function void clearing_answer(fsb_txn t, logic [1:0] resp);
      if (!t.clearing || t.redirected || t.kind == K_EVICT || near_dram_edge(t.hs_cycle, bus_cycle)) return;
      if (resp == 2'b00 && t.hs_cycle < clearing_okay_hs) clearing_okay_hs = t.hs_cycle;
      if (resp == 2'b10 && t.hs_cycle > clearing_slverr_hs) clearing_slverr_hs = t.hs_cycle;
      if (clearing_slverr_hs > clearing_okay_hs)
        fail($sformatf("after the DRAM reset, the write granted at %0d was answered SLVERR and the one granted at %0d OKAY: %s answered %02b",
                       clearing_slverr_hs, clearing_okay_hs, t.describe(), resp));
    endfunction

    function bit near_dram_edge(longint lo, longint hi);
      foreach (dram_edges[i]) if (dram_edges[i] >= lo - 4 && dram_edges[i] <= hi + 4) return 1;
      if (dram_rst_active && dram_edges.size() > 0 && dram_edges[$] <= hi + 4) return 1;
      return 0;
    endfunction

    // DRAM-bound outcome of a request from its handshake cycle
    function void classify(fsb_txn t);
      if (near_dram_edge(t.hs_cycle, t.hs_cycle)) t.slverr_ok = 1;
      else if (dram_clearing && !dram_rst_active && is_write_kind(t.kind)) begin
        t.slverr_ok = 1;
        t.clearing = 1;
      end
      if (!dram_rst_active || t.slverr_ok) return;
      case (t.kind)
        K_MAKE_UNIQUE: return;
        K_CLEAN_UNIQUE, K_EVICT: t.slverr_ok = 1;
        K_READ_NO_SNOOP: t.exp_resp = 2'b10;
        default: if (is_write_kind(t.kind)) t.exp_resp = 2'b10;
      endcase
      t.dram_refused = 1;
      reset_era.push_back(t);
    endfunction

    function void irq_set(int bit_index);
      if (!irq_expect[bit_index]) begin
        irq_changed = bus_cycle;
        irq_bit_changed[bit_index] = bus_cycle;
      end
      irq_expect[bit_index] = 1'b1;
    endfunction

    function void timing_write_begin(fsb_txn t);
      if (near_dram_edge(t.hs_cycle, t.hs_cycle)) t.slverr_ok = 1;
      else if (dram_rst_active) t.dram_refused = 1;
      if (t.addr[15:0] == R_TIMING0) pending0 = strobe_merge(pending0, t.reg_wdata, t.reg_wstrb) & 64'h3_FFFF_FFFF;
      else pending1 = strobe_merge(pending1, t.reg_wdata, t.reg_wstrb) & 64'h3FFF_FFFF;
      tim_pending = decode_timing(pending0, pending1);
      timing_write_open = 1;
      timing_writes_open++;
    endfunction

    function void timing_write_end(fsb_txn t, logic [1:0] resp);
      timing_writes_open--;
      if (resp != 2'b00) begin
        pending0 = timing0;
        pending1 = timing1;
        tim_pending = decode_timing(pending0, pending1);
      end
      if (timing_writes_open <= 0) begin
        timing_writes_open = 0;
        timing_write_open = 0;
      end
    endfunction

    // timing in force; a DRAM_TIMING write counts from its B
    function timing_t in_force();
      timing_t t;
      t = decode_timing(timing0, timing1);
      if (reset_timing_pending) return loosest(tim_prior, t);
      return t;
    endfunction

    // requests
    function fsb_txn create(int port, kind_e kind, logic [39:0] addr, logic [3:0] id);
      fsb_txn t;
      t = new(next_uid, port, kind, addr, id);
      next_uid++;
      if (kind inside {K_REG_READ, K_REG_WRITE, K_BAD_READ, K_BAD_WRITE}) return t;
      ensure(t.line);
      return t;
    endfunction

    // an unsupported request may set its bit from the cycle it is presented
    function void presented(fsb_txn t);
      t.present_cycle = bus_cycle;
      if (t.kind inside {K_BAD_READ, K_BAD_WRITE}) begin
        bad_presented++;
        irq_maybe[IRQ_UNSUPPORTED] = 1'b1;
        irq_changed = bus_cycle;
      end
    endfunction

    // AR or AW handshake
    function void handshake(fsb_txn t);
      t.hs_cycle = bus_cycle;
      progress++;
      if (first_after_reset) begin
        note($sformatf("first handshake %0d edges after rst_n rose", bus_cycle - rst_release_cycle));
        first_after_reset = 0;
      end
      if (first_hs[t.port] < 0) first_hs[t.port] = bus_cycle - rst_release_cycle;
      if (trace) note($sformatf("handshake %s", t.describe()));
      if (t.kind inside {K_BAD_READ, K_BAD_WRITE}) begin
        irq_set(IRQ_UNSUPPORTED);
        bad_presented--;
        if (bad_presented <= 0) begin
          bad_presented = 0;
          irq_maybe[IRQ_UNSUPPORTED] = 1'b0;
        end
      end
      if (t.kind inside {K_REG_READ, K_REG_WRITE, K_BAD_READ, K_BAD_WRITE}) return;
      stale_words.delete(line_word(t.line));
      if (is_write_kind(t.kind) && t.kind != K_EVICT) bus_written[line_word(t.line)] = 1;
      live.push_back(t);
      if (live.size() > 256)
        while (live.size() > 0) begin
          if (!live[0].done) break;
          void'(live.pop_front());
        end
      if (!dram_rst_active && bus_cycle > dram_edges_last() + 4) dram_era = 0;
      if (is_coherent_kind(t.kind) || (is_write_kind(t.kind) && t.kind != K_EVICT)) lost_bound++;
      classify(t);
      if (is_write_kind(t.kind) && t.kind != K_EVICT) begin
        written_since[t.line] = 1;
        if (dram_era || t.slverr_ok || t.dram_refused) unknown[t.line] = 1;
      end

      t.was_tangled = tangled.exists(t.line) && tangled[t.line];
      t.snapshot = golden[t.line];
      t.hist_lo = hist_done[t.line];
      if (t.kind == K_READ_NO_SNOOP) t.hist_lo = last_b_done(t.line);

      if (is_coherent_kind(t.kind)) begin
        t.targets = (t.port == IO) ? 4'b1111 : ~(4'b0001 << t.port);
        t.acsnoop = ac_for(t.kind);
        for (int c = 0; c < 4; c++) if (t.targets[c]) begin
          if (ac_expect[c].size() + int'(ac_accept[c] < 0 && ac_raise[c] >= 0) >= 2)
            fail($sformatf("%s granted while both snoop registers of c%0d were in use", t.describe(), c));
          ac_expect[c].push_back(t);
        end
        waiting[t.line] = t;
        same_line_check(t);
      end

      // A write-back granted before its own port answered a waiting same-line snoop drains from
      // that request's dirty-line slot, or is dropped under MakeUnique and WriteLineUnique.
      if (is_writeback_kind(t.kind) && waiting.exists(t.line)) begin
        fsb_txn snooping;
        snooping = waiting[t.line];
        if (!snooping.cr_seen[t.port]) begin
          race_count++;
          t.redirected = 1;
          snooping.joined.push_back(t);
          t.discarded = snooping.kind inside {K_MAKE_UNIQUE, K_WRITE_LINE_UNIQUE};
        end
        if (t.discarded) return;
      end

      if (writes_data(t)) begin
        tangle(t, t.wstrb, 1);
        if (t.wstrb == '1 && !dram_era && !t.slverr_ok && !t.dram_refused && !outstanding_write(t)
            && tangled.exists(t.line) && tangled[t.line]) begin
          tangled[t.line] = 0;
          trusted_from[t.line] = hist[t.line].size() + 1;
        end
      end

      // writes enter the line history in grant order
      if (t.kind inside {K_WRITE_NO_SNOOP, K_WRITE_LINE_UNIQUE, K_WRITE_BACK, K_WRITE_CLEAN, K_WRITE_EVICT,
                         K_WRITE_UNIQUE, K_CLEAN_UNIQUE, K_READ_ONCE}) begin
        hist[t.line].push_back(t);
        if (!(t.kind inside {K_WRITE_UNIQUE, K_CLEAN_UNIQUE, K_READ_ONCE})) apply_write(t, mem[t.line]);
      end
      if (t.kind == K_WRITE_LINE_UNIQUE) golden[t.line] = mem[t.line];
      if (t.kind == K_WRITE_NO_SNOOP) golden[t.line] = mem[t.line];
      if (full_write_next.exists(t.line) && t.kind inside {K_WRITE_LINE_UNIQUE, K_WRITE_NO_SNOOP} && t.wstrb == '1
          && !dram_era) begin
        full_write_next.delete(t.line);
        unknown[t.line] = 0;
      end
    endfunction

    // A coherent request is granted only once every same-line entry has retired: a cluster read at
    // its RACK, a WriteUnique or WriteLineUnique at its WACK (B on the I/O port) and the end of its
    // snoop, an I/O ReadOnce no earlier than its combine
    function void same_line_check(fsb_txn t);
      foreach (live[i]) begin
        fsb_txn e;
        bit retired;
        e = live[i];
        if (e == t || e.line != t.line || !is_coherent_kind(e.kind) || e.hs_cycle >= t.hs_cycle) continue;
        retired = e.combined && e.combine_cycle < t.hs_cycle;
        if (!(e.port == IO && e.kind == K_READ_ONCE)) retired = retired && e.retire_cycle >= 0 && e.retire_cycle < t.hs_cycle;
        if (!retired) fail($sformatf("%s granted while %s of the same line is in the table", t.describe(), e.describe()));
      end
    endfunction

    function bit writes_data(fsb_txn t);
      return t.kind inside {K_WRITE_NO_SNOOP, K_WRITE_UNIQUE, K_WRITE_LINE_UNIQUE, K_WRITE_BACK, K_WRITE_CLEAN,
                            K_WRITE_EVICT} && !t.discarded;
    endfunction

    // an earlier write of the line still waiting for its B when t was granted
    function bit outstanding_write(fsb_txn t);
      foreach (live[i]) begin
        fsb_txn e;
        e = live[i];
        if (e != t && e.line == t.line && writes_data(e) && e.hs_cycle >= 0 && e.hs_cycle < t.hs_cycle
            && (e.b_cycle < 0 || e.b_cycle >= t.hs_cycle)) return 1;
      end
      return 0;
    endfunction

    // Two writes of one line that are outstanding together reach DRAM in the order in which their
    // slots join, which is free. Where their bytes overlap, the line is left unchecked until a
    // write of every byte is granted alone. A port's own writes join in AW order.
    function void tangle(fsb_txn t, mask_t strobes, bit own_port_ordered);
      foreach (live[i]) begin
        fsb_txn e;
        e = live[i];
        if (e == t || e.line != t.line || !writes_data(e) || e.hs_cycle < 0 || e.hs_cycle >= t.hs_cycle) continue;
        if (e.b_cycle >= 0 && e.b_cycle < t.hs_cycle) continue;
        if (own_port_ordered && e.port == t.port) continue;
        if ((e.wstrb & strobes) == '0) continue;
        if (trace) note($sformatf("line %09h tangled: %s and %s outstanding together", t.line, e.describe(), t.describe()));
        if (!(tangled.exists(t.line) && tangled[t.line])) tangle_count++;
        tangled[t.line] = 1;
      end
    endfunction

    // data of the line is not checked: a reset left it unknown, or two writes raced on it
    function bit unchecked(laddr_t line);
      return (unknown.exists(line) && unknown[line]) || (tangled.exists(line) && tangled[line]);
    endfunction

    function longint dram_edges_last();
      return dram_edges.size() > 0 ? dram_edges[$] : -100;
    endfunction

    function int last_b_done(laddr_t line);
      int k;
      k = 0;
      if (!hist.exists(line)) return 0;
      for (int i = 0; i < hist[line].size(); i++) if (hist[line][i].b_done) k = i + 1;
      return k;
    endfunction

    // value of a write as DRAM will hold it after the write drains
    function void apply_write(fsb_txn t, line_t base);
      t.snapshot = merge(base, t.wdata, t.wstrb);
      if (trace) note($sformatf("write %s beat 0: base %016h data %016h strobes %02h gives %016h", t.describe(), base[63:0],
                                t.wdata[63:0], t.wstrb[7:0], t.snapshot[63:0]));
      mem[t.line] = t.snapshot;
      hist_done[t.line] = hist[t.line].size();
    endfunction

    // value after the first k writes of a line's history
    function line_t history_value(laddr_t line, int k);
      if (k <= 0) return initial_line(line);
      return hist[line][k-1].snapshot;
    endfunction

    // a new AC at a cluster, first seen at edge 'seen'
    function fsb_txn ac_match(int c, logic [39:0] acaddr, logic [3:0] acsnoop, longint seen);
      fsb_txn t;
      if (ac_expect[c].size() == 0) begin
        fail($sformatf("c%0d got AC %04b at %010h that no request explains", c, acsnoop, acaddr));
        return null;
      end
      t = ac_expect[c].pop_front();
      if (acaddr !== t.addr || acsnoop !== t.acsnoop)
        fail($sformatf("c%0d AC is %04b at %010h, expected %04b at %010h for %s", c, acsnoop, acaddr,
                       t.acsnoop, t.addr, t.describe()));
      t.ac_seen[c] = 1'b1;
      snoop_latency(t, c, seen);
      ac_raise[c] = seen;
      ac_accept[c] = -1;
      return t;
    endfunction

    function void ac_accepted(int c, longint cycle);
      ac_accept[c] = cycle;
    endfunction

    // a unique copy may have been written until its owner took the snoop
    function void ac_taken(int c, fsb_txn t);
      if (state(c, t.line) inside {ST_M, ST_E}) t.snapshot = golden[t.line];
    endfunction

    function bit all_cr_before(fsb_txn t, longint cycle);
      for (int c = 0; c < 4; c++) if (t.targets[c] && (!t.cr_seen[c] || t.cr_cycle[c] >= cycle)) return 0;
      return 1;
    endfunction

    function bit joined_b_before(fsb_txn t, longint cycle);
      foreach (t.joined[i]) if (!t.joined[i].b_done || t.joined[i].closed_cycle >= cycle) return 0;
      return 1;
    endfunction

    // Only snoops to a port with no earlier snoop still held count in snoop_latency_cycles, and
    // they must rise in the handshake cycle. One granted within two cycles of a k-cycle hold may
    // be k cycles late, and one granted as the spare moves up rises after the spare is taken.
    function void snoop_latency(fsb_txn t, int c, longint seen);
      int latency;
      int bound;
      longint raise;
      longint accept;
      string why;
      latency = int'(seen - t.hs_cycle);
      raise = ac_raise[c];
      accept = ac_accept[c];
      snoop_count++;
      if (raise >= 0 && accept > raise && t.hs_cycle <= accept + 2) begin
        bound = int'(accept - raise);
        why = $sformatf("c%0d held the previous snoop %0d cycles", c, bound);
      end else if (raise >= 0 && raise >= t.hs_cycle) begin
        bound = int'(accept + 1 - t.hs_cycle);
        why = $sformatf("c%0d took the previous snoop %0d cycles after this handshake", c, accept - t.hs_cycle);
      end else begin
        bound = 0;
        why = "port accepting";
        if (latency > snoop_latency_worst) snoop_latency_worst = latency;
      end
      if (latency > snoop_latency_held_worst) snoop_latency_held_worst = latency;
      if (latency < 0 || latency > bound)
        fail($sformatf("acvalid at c%0d rose %0d cycles after the handshake of %s, at most %0d allowed (%s)",
                       c, latency, t.describe(), bound, why));
    endfunction

    // a cluster decided its snoop response
    function void cr_decide(int c, fsb_txn t, logic [4:0] resp);
      t.cr[c] = resp;
      t.cr_data[c] = golden[t.line];
      t.cr_decided[c] = 1'b1;
      check_line(t.line);
    endfunction

    function void cr_handshake(int c, fsb_txn t, logic [4:0] resp);
      progress++;
      if (resp !== t.cr[c]) fail($sformatf("c%0d CR %05b on the wire, %05b decided for %s", c, resp, t.cr[c], t.describe()));
      if (resp[1]) irq_set(IRQ_SNOOP_ERROR);
      t.cr_seen[c] = 1'b1;
      t.cr_cycle[c] = bus_cycle;
      if (t.cr_seen == t.targets) combine(t);
    endfunction

    function void combine(fsb_txn t);
      int dirty_src;
      int any_src;
      bit shared;
      if (trace) note($sformatf("combine %s: CR %05b %05b %05b %05b", t.describe(), t.cr[0], t.cr[1], t.cr[2], t.cr[3]));
      t.combined = 1;
      t.combine_cycle = bus_cycle;
      if (waiting.exists(t.line) && waiting[t.line] == t) waiting.delete(t.line);
      dirty_src = -1;
      any_src = -1;
      shared = 0;
      for (int c = 0; c < 4; c++) begin
        if (!t.targets[c]) continue;
        if (t.cr[c][0] && t.cr[c][2] && dirty_src < 0) dirty_src = c;
        if (t.cr[c][0] && any_src < 0) any_src = c;
        if (t.cr[c][3]) shared = 1;
      end
      t.source = (dirty_src >= 0) ? dirty_src : any_src;
      if (t.source >= 0 && cd_merged(t, t.source)) begin
        while (merge_lines.size() > 0 && merge_lines[0].cd_cycles.size() >= 8 && merge_lines[0].cd_cycles[7] < bus_cycle - 100)
          void'(merge_lines.pop_front());
        merge_lines.push_back(t);
      end
      t.exp_shared = 0;
      t.exp_dirty = 0;

      case (t.kind)
        K_READ_SHARED: begin
          t.exp_shared = shared;
          t.exp_dirty = (t.source >= 0) ? t.cr[t.source][2] : 1'b0;
        end
        K_READ_UNIQUE: t.exp_dirty = (t.source >= 0) ? t.cr[t.source][2] : 1'b0;
        default: ;
      endcase

      // a DRAM read refused while the DRAM side is in reset
      if (t.dram_refused && t.kind inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE} && t.source < 0) t.exp_resp = 2'b10;

      // data a read may return
      t.cand.delete();
      if (t.kind inside {K_READ_ONCE, K_READ_SHARED, K_READ_UNIQUE}) begin
        if (t.source >= 0) t.cand.push_back(t.cr_data[t.source]);
        else t.cand.push_back(t.snapshot);
      end

      // writes that depend on the snoop
      if (dirty_src >= 0 && t.kind inside {K_CLEAN_UNIQUE, K_READ_ONCE, K_WRITE_UNIQUE}) begin
        written_since[t.line] = 1;
        if (dram_era || dram_rst_active) unknown[t.line] = 1;
      end
      if (t.kind inside {K_CLEAN_UNIQUE, K_READ_ONCE}) begin
        if (dirty_src >= 0) apply_write_full(t, t.cr_data[dirty_src]);
        else begin
          t.wstrb = '0;
          apply_write(t, mem[t.line]);
        end
      end
      if (t.kind == K_WRITE_UNIQUE) begin
        if (dirty_src >= 0) apply_write(t, t.cr_data[dirty_src]);
        else apply_write(t, mem[t.line]);
      end
      if (dirty_src >= 0 && t.kind inside {K_CLEAN_UNIQUE, K_READ_ONCE, K_WRITE_UNIQUE}) tangle(t, '1, 0);
      if (t.kind inside {K_CLEAN_UNIQUE, K_READ_ONCE, K_WRITE_UNIQUE}) reapply_after(t);
      if (t.kind == K_WRITE_UNIQUE) golden[t.line] = mem[t.line];
    endfunction

    // writes granted after a coherent request, in slots of their own, drain over its dirty-line slot
    function void reapply_after(fsb_txn t);
      int i;
      i = 0;
      while (i < hist[t.line].size() && hist[t.line][i] != t) i++;
      for (int j = i + 1; j < hist[t.line].size(); j++) begin
        fsb_txn w;
        w = hist[t.line][j];
        if (w.redirected || is_coherent_kind(w.kind)) continue;
        apply_write(w, mem[t.line]);
      end
      hist_done[t.line] = hist[t.line].size();
    endfunction

    function void apply_write_full(fsb_txn t, line_t data);
      t.wdata = data;
      t.wstrb = '1;
      apply_write(t, mem[t.line]);
    endfunction

    // candidates for a DRAM read once its first beat is seen
    function void read_candidates(fsb_txn t);
      int k_hi;
      laddr_t line;
      line = t.line;
      k_hi = hist.exists(line) ? hist_done[line] : 0;
      if (t.kind == K_READ_NO_SNOOP) begin
        t.cand.delete();
        for (int k = t.hist_lo; k <= k_hi; k++) t.cand.push_back(history_value(line, k));
        if (trusted_from.exists(line) && t.hist_lo < trusted_from[line]) t.was_tangled = 1;
      end else if (t.source < 0) begin
        for (int k = 0; k < k_hi; k++) if (hist[line][k].hs_cycle > t.hs_cycle)
          t.cand.push_back(hist[line][k].snapshot);
      end
    endfunction

    function void write_b(fsb_txn t);
      t.b_done = 1;
      t.b_cycle = bus_cycle;
    endfunction

    // a DRAM write answered SLVERR is lost and counted
    function void lost_write(fsb_txn t);
      if (t.kind inside {K_EVICT, K_REG_WRITE, K_BAD_WRITE}) return;
      slverr_writes++;
      lost_cleared = 0;
      unknown[t.line] = 1;
      irq_set(IRQ_LOST_WRITE);
    endfunction

    // every beat of one response carries the same rresp[1:0], and an SLVERR beat carries zero data
    function void check_beat_resp(string who, fsb_txn t, int n, logic [1:0] resp, logic [63:0] data);
      if (n == 0) t.first_resp = resp;
      else if (resp !== t.first_resp)
        fail($sformatf("%s beat %0d of %s has rresp %02b, beat 0 had %02b", who, n, t.describe(), resp, t.first_resp));
      if (resp == 2'b10 && data !== 64'h0) fail($sformatf("%s SLVERR beat %0d of %s carries data %016h", who, n, t.describe(), data));
      if (resp == 2'b10 && !(t.kind inside {K_BAD_READ, K_REG_READ})) irq_set(IRQ_READ_ERROR);
    endfunction

    // the data check of one read; returns the index of the candidate that matched, or -1
    function int match_line(fsb_txn t, line_t seen, logic [7:0] beat_mask);
      for (int i = 0; i < t.cand.size(); i++) begin
        bit ok;
        ok = 1;
        for (int b = 0; b < 8; b++) if (beat_mask[b] && seen[64*b +: 64] !== t.cand[i][64*b +: 64]) ok = 0;
        if (ok) return i;
      end
      return -1;
    endfunction

    // registers
    function void reset_registers();
      control = CONTROL_RESET;
      timing0 = TIMING0_RESET;
      timing1 = TIMING1_RESET;
      irq_enable = 0;
      irq_expect = 0;
      irq_maybe = 0;
      for (int b = 0; b < 5; b++) irq_bit_changed[b] = -100;
      status_idle = 0;
      lost_cleared = 0;
      timing_b_cycle = -100;
      reg_before.delete();
      reg_write_b.delete();
      reg_writes_open.delete();
      pending0 = timing0;
      pending1 = timing1;
      tim_pending = decode_timing(timing0, timing1);
    endfunction

    // Either reset returns the timing registers at once. A bus reset reaches the DRAM side through
    // the crossings, so until the next ACTIVATE it may still count with the values it held, or with
    // a value being written. A DRAM reset clears the DRAM side itself.
    function void reset_timing(bit dram_side);
      timing_t held;
      held = dram_side ? decode_timing(TIMING0_RESET, TIMING1_RESET) : in_force();
      if (timing_write_open) held = loosest(held, tim_pending);
      tim_prior = held;
      timing0 = TIMING0_RESET;
      timing1 = TIMING1_RESET;
      pending0 = timing0;
      pending1 = timing1;
      tim_pending = decode_timing(timing0, timing1);
      reset_timing_pending = 1;
      timing_write_open = 0;
    endfunction

    function logic [31:0] dram_read(logic [23:0] w);
      return dram.exists(w) ? dram[w] : dram_pattern(w);
    endfunction

    function line_t dram_line(laddr_t line);
      line_t v;
      logic [39:0] a;
      a = {line, 6'd0};
      for (int w = 0; w < 16; w++) v[32*w +: 32] = dram_read(dram_word(a) + 24'(w));
      return v;
    endfunction

    function logic [63:0] strobe_merge(logic [63:0] old, logic [63:0] data, logic [7:0] strobes);
      logic [63:0] r;
      for (int b = 0; b < 8; b++) r[8*b +: 8] = strobes[b] ? data[8*b +: 8] : old[8*b +: 8];
      return r;
    endfunction

    function logic [63:0] reg_value(logic [15:0] offset);
      case (offset)
        R_ID: return ID_VALUE;
        R_CONTROL: return control;
        R_TIMING0: return timing0;
        R_TIMING1: return timing1;
        R_IRQ_STATUS: return 64'(irq_expect);
        R_IRQ_ENABLE: return irq_enable;
        default: return '0;
      endcase
    endfunction

    function bit reg_mapped(logic [15:0] offset);
      return offset inside {R_ID, R_CONTROL, R_TIMING0, R_TIMING1, R_STATUS, R_LOST, R_IRQ_STATUS, R_IRQ_ENABLE};
    endfunction

    function void reg_write_open(fsb_txn t);
      logic [15:0] offset;
      offset = t.addr[15:0];
      if (reg_writes_open.exists(offset)) reg_writes_open[offset]++;
      else reg_writes_open[offset] = 1;
      if (offset inside {R_IRQ_STATUS, R_IRQ_ENABLE}) irq_changed = bus_cycle;
    endfunction

    // A register read overlapping a write of the same register on the other channel may see the
    // value before or after that write
    function void check_reg_read(fsb_txn t, logic [63:0] data, logic [1:0] resp);
      logic [15:0] offset;
      logic [63:0] value;
      logic [63:0] other;
      logic [63:0] mask;
      offset = t.addr[15:0];
      if (!reg_mapped(offset)) begin
        if (resp !== 2'b10) fail($sformatf("register read at unmapped offset %03h: rresp %02b, expected SLVERR", offset, resp));
        if (data !== 64'h0) fail($sformatf("register read at unmapped offset %03h: SLVERR with data %016h", offset, data));
        return;
      end
      if (resp !== 2'b00) begin
        fail($sformatf("register read at %03h: rresp %02b, expected OKAY", offset, resp));
        return;
      end
      value = reg_value(offset);
      other = value;
      if ((reg_writes_open.exists(offset) && reg_writes_open[offset] > 0) ||
          (reg_write_b.exists(offset) && reg_write_b[offset] >= t.hs_cycle))
        other = reg_before[offset];
      mask = '1;
      case (offset)
        R_STATUS: begin
          check_status(t, data);
          return;
        end
        R_LOST: begin
          if (data[63:16] != 0) fail($sformatf("LOST_WRITES reads %016h, bits above 15 set", data));
          if (lost_cleared && data[15:0] != 0) fail($sformatf("LOST_WRITES is %0d after it was cleared, with no DRAM reset since", data[15:0]));
          if (int'(data[15:0]) < slverr_writes && data[15:0] != 16'hFFFF)
            fail($sformatf("LOST_WRITES is %0d, at least %0d writes were answered SLVERR", data[15:0], slverr_writes));
          if (int'(data[15:0]) > lost_bound)
            fail($sformatf("LOST_WRITES is %0d, more than the %0d lines that could have been lost", data[15:0], lost_bound));
          return;
        end
        R_TIMING0: if (near_dram_edge(t.hs_cycle, bus_cycle)) mask = ~64'h3_FFFF_FFFF;
        R_TIMING1: if (near_dram_edge(t.hs_cycle, bus_cycle)) mask = ~64'h3FFF_FFFF;
        R_IRQ_STATUS:
          for (int b = 0; b < 5; b++) if (irq_maybe[b] || irq_bit_changed[b] >= t.hs_cycle - 12) mask[b] = 1'b0;
        default: ;
      endcase
      if (((data ^ value) & mask) != 0 && ((data ^ other) & mask) != 0)
        fail($sformatf("register read at %03h: %016h, expected %016h under mask %016h", offset, data, value, mask));
    endfunction

    function void check_status(fsb_txn t, logic [63:0] v);
      if ((v & ~64'h000F_3F07) != 0) fail($sformatf("STATUS %016h has bits set outside its fields", v));
      if (v[19:16] > 4'd8) fail($sformatf("STATUS reports %0d table entries in use", v[19:16]));
      if (int'(v[13:8]) > WB_SLOTS) fail($sformatf("STATUS reports %0d write-buffer slots in use", v[13:8]));
      if (!near_dram_edge(t.hs_cycle, bus_cycle) && !rst_recent(t.hs_cycle)) begin
        if (v[1] !== dram_rst_active)
          fail($sformatf("STATUS.DRAM_RESET is %b with dram_rst_n %s", v[1], dram_rst_active ? "low" : "high"));
        if (dram_rst_active && v[0]) fail("STATUS.DRAM_READY is set while the DRAM domain is in reset");
        if (!dram_rst_active && ready_known && !v[0]) fail("STATUS.DRAM_READY fell with no reset");
      end
      if (v[0] && (init_end_cycle < 0 || dram_cycle - init_end_cycle < 200))
        fail("STATUS.DRAM_READY set before the 200 cycles after initialization");
      if (timing_writes_open == 0 && timing_b_cycle < t.hs_cycle - 4 && v[2])
        fail("STATUS.CFG_BUSY is set with no DRAM timing write in progress");
      if (status_idle && v[13:0] != 14'h0001 && !dram_rst_active)
        fail($sformatf("STATUS %016h on an idle block, expected only DRAM_READY", v));
      if (status_idle && v[19:16] != 0) fail($sformatf("STATUS %016h on an idle block, table entries in use", v));
    endfunction

    function bit rst_recent(longint hs);
      return hs - rst_release_cycle < 8;
    endfunction

    // register write at its B
    function void reg_write_done(fsb_txn t, logic [1:0] bresp);
      logic [15:0] offset;
      logic [63:0] data;
      logic [7:0] strobes;
      logic [63:0] old_value;
      logic [1:0] want;
      offset = t.addr[15:0];
      data = t.reg_wdata;
      strobes = t.reg_wstrb;
      old_value = reg_value(offset);
      want = 2'b00;
      case (offset)
        R_CONTROL: control = strobe_merge(control, data, strobes) & 64'h3F;
        R_TIMING0, R_TIMING1: begin
          if (t.dram_refused) want = 2'b10;
          if (t.slverr_ok || near_dram_edge(t.hs_cycle, bus_cycle)) want = bresp;
          if (want == 2'b00 && bresp == 2'b00) begin
            if (offset == R_TIMING0) timing0 = strobe_merge(timing0, data, strobes) & 64'h3_FFFF_FFFF;
            else timing1 = strobe_merge(timing1, data, strobes) & 64'h3FFF_FFFF;
          end
          timing_b_cycle = bus_cycle;
        end
        R_IRQ_STATUS: if (strobes[0]) begin
          irq_expect = irq_expect & ~data[4:0];
          irq_maybe = irq_maybe & ~data[4:0];
        end
        R_IRQ_ENABLE: irq_enable = strobe_merge(irq_enable, data, strobes) & 64'h1F;
        R_LOST: begin
          slverr_writes = 0;
          lost_bound = WB_SLOTS;
          lost_cleared = !dram_rst_active;
        end
        default: want = 2'b10;
      endcase
      if (bresp !== want)
        fail($sformatf("register write at %03h: bresp %02b, expected %02b", offset, bresp, want));
      reg_writes_done++;
      reg_before[offset] = old_value;
      reg_write_b[offset] = bus_cycle;
      if (reg_writes_open.exists(offset) && reg_writes_open[offset] > 0) reg_writes_open[offset]--;
      irq_changed = bus_cycle;
    endfunction

    function bit irq_level();
      return |(irq_expect & irq_enable[4:0]);
    endfunction
  endclass

  fsb_model model;

endpackage
