module fsb_tb_dfi_phy
  import fsb_model_pkg::*;
(
  input  logic        dram_clk,
  input  logic        dram_rst_n,
  input  logic [12:0] dfi_address,
  input  logic [1:0]  dfi_bank,
  input  logic        dfi_cs_n,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic        dfi_cke,
  input  logic        dfi_wrdata_en,
  input  logic [63:0] dfi_wrdata,
  input  logic [7:0]  dfi_wrdata_mask,
  input  logic        dfi_rddata_en,
  output logic [63:0] dfi_rddata,
  output logic        dfi_rddata_valid,
  input  logic        dfi_init_start,
  output logic        dfi_init_complete
);

  localparam int POWER_UP_CYCLES = 40;
  localparam int NEVER = -100000;

  // DDR SDRAM write latency at the device, whatever the PHY's tphy_wrlat
  localparam int WRITE_LATENCY = 1;

  typedef enum int {C_NOP, C_ACT, C_READ, C_WRITE, C_PRE, C_REF, C_MRS, C_BAD} command_e;

  // A timing runs from the command that starts it, with the value in force at that command. Of
  // several commands that start one timing, the one whose wait ends last is kept.
  typedef struct {
    longint since;
    int need;
  } span_t;

  // device and PHY state
  bit bank_open [4];
  logic [12:0] bank_row [4];
  span_t span_rcd [4];
  span_t span_ras [4];
  span_t span_rc [4];
  span_t span_rp [4];
  span_t span_wr [4];
  span_t span_rtp [4];
  span_t span_rrd;
  span_t span_rfc;
  span_t span_mrd;
  span_t span_wtr;
  span_t span_rtw;
  span_t span_col;
  longint t_ref_periodic;
  longint t_init_done;
  int init_step;
  bit init_done;
  bit first_read_seen;
  int power_up;
  int init_complete_cycles;

  // expected data enables and the PHY's read pipe
  longint wr_cycle [$];
  longint wr_command [$];
  int wr_latency [$];
  logic [23:0] wr_word [$];
  longint rd_en_cycle [$];
  longint rd_command [$];
  int rd_latency [$];
  logic [63:0] rd_burst [$];
  int rd_tag [$];
  longint ret_cycle [$];
  logic [63:0] ret_data [$];
  int ret_tag [$];
  int phy_latency;

  int refresh_count;

  // first half of a line: the second command follows four cycles later at column + 8
  bit half_open;
  command_e half_kind;
  longint half_cycle;
  logic [1:0] half_bank;
  logic [8:0] half_column;
  bit cke_seen;
  bit half_optional;

  // tREFI settings in force since the last REFRESH
  int refi_longest;
  int refi_shortest;

  // REFRESH rate: refreshes counted from an anchor REFRESH while tREFI stays the same
  longint t_ref_anchor;
  int ref_since_anchor;
  int refi_anchor;

  logic [63:0] rddata_next;
  logic rddata_valid_next;
  logic init_complete_next;

  // checks start once reset acted
  bit reset_acted = 1'b0;

  function automatic command_e decode();
    if (dfi_cs_n) return C_NOP;
    case ({dfi_ras_n, dfi_cas_n, dfi_we_n})
      3'b111: return C_NOP;
      3'b011: return C_ACT;
      3'b101: return C_READ;
      3'b100: return C_WRITE;
      3'b010: return C_PRE;
      3'b001: return C_REF;
      3'b000: return C_MRS;
      default: return C_BAD;
    endcase
  endfunction

  function automatic int cas_latency(int code);
    case (code)
      5: return 2;
      6: return 3;
      default: return code;
    endcase
  endfunction

  function automatic logic [31:0] word_at(logic [23:0] w);
    return model.dram_read(w);
  endfunction

  function automatic span_t never();
    span_t s;
    s.since = NEVER;
    s.need = 0;
    return s;
  endfunction

  function automatic span_t started(span_t s, longint now, int need);
    span_t r;
    if (s.since != NEVER && s.since + longint'(s.need) > now + longint'(need)) return s;
    r.since = now;
    r.need = need;
    return r;
  endfunction

  task automatic gap(string what, span_t s, longint now);
    if (s.since != NEVER && now - s.since < longint'(s.need))
      model.fail($sformatf("DFI %s: %0d cycles, needs %0d", what, now - s.since, s.need));
  endtask

  function automatic void reset_device();
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 0;
      span_rcd[b] = never();
      span_ras[b] = never();
      span_rc[b] = never();
      span_rp[b] = never();
      span_wr[b] = never();
      span_rtp[b] = never();
    end
    span_rrd = never();
    span_rfc = never();
    span_mrd = never();
    span_wtr = never();
    span_rtw = never();
    span_col = never();
    t_ref_periodic = NEVER;
    t_ref_anchor = NEVER;
    t_init_done = NEVER;
    init_step = 0;
    init_done = 0;
    if (model != null) model.init_end_cycle = -1;
    half_open = 0;
    cke_seen = 0;
    first_read_seen = 0;
    refresh_count = 0;
    power_up = 0;
    wr_cycle.delete();
    wr_command.delete();
    wr_latency.delete();
    wr_word.delete();
    rd_en_cycle.delete();
    rd_command.delete();
    rd_latency.delete();
    rd_burst.delete();
    rd_tag.delete();
    ret_cycle.delete();
    ret_data.delete();
    ret_tag.delete();
  endfunction

  initial begin
    reset_device();
    phy_latency = 2;
    init_complete_cycles = 0;
    rddata_next = '0;
    rddata_valid_next = 0;
    init_complete_next = 0;
    dfi_rddata = '0;
    dfi_rddata_valid = 0;
    dfi_init_complete = 0;
  end

  // initialization order after dfi_init_complete
  task automatic init_command(command_e c, longint now);
    bit ok;
    logic [2:0] cl;
    cl = 3'(model.in_force().cl_code);
    ok = 0;
    case (init_step)
      0, 3: ok = (c == C_PRE) && dfi_address[10];
      1: ok = (c == C_MRS) && dfi_bank == 2'b01 && !dfi_address[0];
      2: ok = (c == C_MRS) && dfi_bank == 2'b00 && dfi_address[12:8] == 5'b00001 && dfi_address[7:0] == {1'b0, cl, 4'b0011};
      4, 5: ok = (c == C_REF);
      6: ok = (c == C_MRS) && dfi_bank == 2'b00 && dfi_address[12:8] == 5'b00000 && dfi_address[7:0] == {1'b0, cl, 4'b0011};
      default: ;
    endcase
    if (!ok)
      model.fail($sformatf("DFI initialization step %0d: got %s bank %0d address %04h", init_step, c.name(),
                           dfi_bank, dfi_address));
    if (!dfi_cke) model.fail("DFI initialization command with dfi_cke low");
    init_step++;
    if (init_step == 7) begin
      init_done = 1;
      model.init_end_cycle = now;
      t_init_done = now;
      t_ref_periodic = now;
      refi_longest = model.in_force().refi;
      refi_shortest = refi_longest;
    end
  endtask

  always @(posedge dram_clk) begin
    longint now;
    command_e c;
    timing_t t;
    int b;
    now = model.dram_cycle;

    if (!dram_rst_n && (!reset_acted || now < 3)) begin
      reset_device();
      reset_acted = 1;
    end else if (!dram_rst_n) begin
      if (dfi_cke !== 1'b0) model.fail("dfi_cke is not low in DRAM reset");
      if (dfi_init_start !== 1'b1) model.fail("dfi_init_start is not high in DRAM reset");
      if (dfi_wrdata_en !== 1'b0 || dfi_rddata_en !== 1'b0) model.fail("DFI data enables active in DRAM reset");
      if (dfi_cs_n !== 1'b1 && decode() != C_NOP)
        model.fail($sformatf("DFI command %b%b%b%b in DRAM reset", dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n));
      reset_device();
      init_complete_next = 0;
      rddata_valid_next = 0;
    end else if (reset_acted) begin
      t = model.in_force();
      c = decode();
      b = int'(dfi_bank);
      widen_refi(t.refi);
      widen_refi(model.tim_pending.refi);
      if (model.reset_timing_pending) widen_refi(model.tim_prior.refi);

      // PHY power-up wait
      if (!init_complete_next) begin
        if (dfi_init_start === 1'b1) power_up++;
        if (power_up >= POWER_UP_CYCLES) init_complete_next = 1;
        init_complete_cycles = 0;
      end else init_complete_cycles++;
      if (!dfi_init_complete && dfi_init_start !== 1'b1) model.fail("dfi_init_start fell before dfi_init_complete");
      if (dfi_init_complete && init_complete_cycles > 8 && dfi_init_start !== 1'b0)
        model.fail("dfi_init_start still high after dfi_init_complete");
      if (!dfi_init_complete && dfi_cke !== 1'b0) model.fail("dfi_cke high before dfi_init_complete");
      if (cke_seen && dfi_cke !== 1'b1) model.fail("dfi_cke fell outside a DRAM reset");
      if (dfi_cke === 1'b1) cke_seen = 1;
      if (!dfi_cs_n && {dfi_ras_n, dfi_cas_n, dfi_we_n} == 3'b111)
        model.fail("DFI NOP with dfi_cs_n low; a cycle without a command is DESELECT");
      // a bus reset may drop the second command of a line
      if (model.rst_active && half_open) half_optional = 1;
      if (half_open && now == half_cycle + 4 && c != half_kind) begin
        if (!half_optional) model.fail($sformatf("DFI second %s of a line missing four cycles after the first", half_kind.name()));
        half_open = 0;
      end
      if (^{dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cke, dfi_wrdata_en, dfi_rddata_en} === 1'bx)
        model.fail("DFI control output unknown");

      // command legality and timing
      if (c != C_NOP) begin
        if (model.trace) model.note($sformatf("DFI %s bank %0d address %04h at dram cycle %0d", c.name(), dfi_bank, dfi_address, now));
        if (!dfi_cke) model.fail($sformatf("DFI %s with dfi_cke low", c.name()));
        gap($sformatf("MRS to %s (tMRD)", c.name()), span_mrd, now);
        gap($sformatf("REFRESH to %s (tRFC)", c.name()), span_rfc, now);
      end
      case (c)
        C_BAD: model.fail("DFI command encoding not in use");
        C_ACT: begin
          if (!init_done) model.fail("ACTIVATE during initialization");
          if (bank_open[b]) model.fail($sformatf("ACTIVATE to open bank %0d", b));
          gap("PRECHARGE to ACTIVATE (tRP)", span_rp[b], now);
          gap("ACTIVATE to ACTIVATE, one bank (tRC)", span_rc[b], now);
          gap("ACTIVATE to ACTIVATE, two banks (tRRD)", span_rrd, now);
          bank_open[b] = 1;
          bank_row[b] = dfi_address;
          span_rcd[b] = started(span_rcd[b], now, t.rcd);
          span_ras[b] = started(span_ras[b], now, t.ras);
          span_rc[b] = started(span_rc[b], now, t.rc);
          span_rrd = started(span_rrd, now, t.rrd);

          // the bus side sends an ACTIVATE only once the crossings are clear, so the reset values hold from here
          if (model.reset_timing_pending && !model.rst_active && !model.dram_rst_active) model.reset_timing_pending = 0;
        end
        C_READ, C_WRITE: begin
          logic [23:0] w;
          if (!init_done) model.fail($sformatf("%s during initialization", c.name()));
          if (!bank_open[b]) model.fail($sformatf("%s to closed bank %0d", c.name(), b));
          if (dfi_address[10]) model.fail($sformatf("%s with auto-precharge", c.name()));
          if (dfi_address[2:0] != 0) model.fail($sformatf("%s column %03h not burst aligned", c.name(), dfi_address[8:0]));
          gap($sformatf("ACTIVATE to %s (tRCD)", c.name()), span_rcd[b], now);
          gap("column command spacing (BL/2)", span_col, now);
          if (half_open) begin
            if (c != half_kind || now != half_cycle + 4 || dfi_bank != half_bank || dfi_address[8:0] != (half_column | 9'h008))
              model.fail($sformatf("DFI %s bank %0d column %03h: the line's second command must follow %s bank %0d column %03h by four cycles at column + 8",
                                   c.name(), dfi_bank, dfi_address[8:0], half_kind.name(), half_bank, half_column));
            half_open = 0;
          end else begin
            if (dfi_address[3]) model.fail($sformatf("DFI %s starts a line at column %03h", c.name(), dfi_address[8:0]));
            half_open = 1;
            half_optional = 0;
            half_kind = c;
            half_cycle = now;
            half_bank = dfi_bank;
            half_column = dfi_address[8:0];
            model.line_command(c == C_WRITE, {bank_row[b], dfi_bank, dfi_address[8:0]}, now);
          end
          w = {bank_row[b], dfi_bank, dfi_address[8:0]};
          if (c == C_READ) begin
            if (!first_read_seen && now - t_init_done < 200)
              model.fail($sformatf("DFI initialization to first READ: %0d cycles, needs 200", now - t_init_done));
            first_read_seen = 1;
            gap("WRITE to READ (tWTR)", span_wtr, now);
            // the last beat of a line's second READ carries the line's first word as its tag
            for (int k = 0; k < 4; k++) begin
              rd_burst.push_back({word_at(w + 24'(2*k + 1)), word_at(w + 24'(2*k))});
              rd_tag.push_back((dfi_address[3] && k == 3) ? int'(w - 24'd8) : -1);
              rd_en_cycle.push_back(now + longint'(t.rddata_en + k));
              rd_command.push_back(now);
              rd_latency.push_back(t.rddata_en);
            end
            span_rtp[b] = started(span_rtp[b], now, 4);
            span_rtw = started(span_rtw, now, cas_latency(t.cl_code) + 4);
            if (model.stream_on && b == model.stream_bank && bank_row[b] == model.stream_row) model.stream_reads.push_back(now);
          end else begin
            gap("READ to WRITE (CL + BL/2)", span_rtw, now);
            for (int k = 0; k < 4; k++) begin
              wr_cycle.push_back(now + longint'(t.wrlat + k));
              wr_command.push_back(now);
              wr_latency.push_back(t.wrlat);
              wr_word.push_back(w + 24'(2*k));
            end
            span_wr[b] = started(span_wr[b], now, WRITE_LATENCY + 4 + t.wr);
            span_wtr = started(span_wtr, now, WRITE_LATENCY + 4 + t.wtr);
          end
          span_col = started(span_col, now, 4);
        end
        C_PRE: begin
          for (int k = 0; k < 4; k++) begin
            if (!(dfi_address[10] || k == b)) continue;
            if (bank_open[k]) begin
              gap($sformatf("ACTIVATE to PRECHARGE, bank %0d (tRAS)", k), span_ras[k], now);
              gap($sformatf("WRITE to PRECHARGE, bank %0d (tWR)", k), span_wr[k], now);
              gap($sformatf("READ to PRECHARGE, bank %0d", k), span_rtp[k], now);
            end
            bank_open[k] = 0;
            span_rp[k] = started(span_rp[k], now, t.rp);
          end
          if (!init_done) init_command(c, now);
        end
        C_REF: begin
          for (int k = 0; k < 4; k++) begin
            if (bank_open[k]) model.fail($sformatf("REFRESH with bank %0d open", k));
            gap("PRECHARGE to REFRESH (tRP)", span_rp[k], now);
          end
          if (!init_done) init_command(c, now);
          else begin
            int slack;
            int interval;
            slack = refresh_slack(t);
            interval = int'(now - t_ref_periodic);
            if (t_ref_periodic != NEVER && refresh_count > 0) begin
              if (interval > refi_longest + slack)
                model.fail($sformatf("REFRESH interval %0d cycles, tREFI is %0d", interval, refi_longest));
              if (interval < refi_shortest - slack)
                model.fail($sformatf("REFRESH interval %0d cycles is short of tREFI %0d", interval, refi_shortest));
            end
            // On average every tREFI: a REFRESH comes at most one postponement after the count of
            // tREFI intervals since the anchor, so a longer period drifts past the slack.
            if (t_ref_anchor != NEVER && refi_longest == refi_anchor && refi_shortest == refi_anchor) begin
              ref_since_anchor++;
              if (now - t_ref_anchor > longint'(ref_since_anchor) * refi_anchor + slack)
                model.fail($sformatf("%0d REFRESH in %0d cycles, tREFI is %0d", ref_since_anchor, now - t_ref_anchor,
                                     refi_anchor));
            end else begin
              t_ref_anchor = now;
              ref_since_anchor = 0;
              refi_anchor = t.refi;
            end
            refi_longest = t.refi;
            refi_shortest = t.refi;
            refresh_count++;
            t_ref_periodic = now;
            model.refresh_cycles.push_back(now);
          end
          span_rfc = started(span_rfc, now, t.rfc);
        end
        C_MRS: begin
          for (int k = 0; k < 4; k++) begin
            if (bank_open[k]) model.fail("MRS with a bank open");
            gap("PRECHARGE to MRS (tRP)", span_rp[k], now);
          end
          if (!init_done) init_command(c, now);
          else model.fail("mode register command after initialization");
          span_mrd = started(span_mrd, now, t.mrd);
        end
        default: ;
      endcase

      // first REFRESH after initialization
      if (init_done && refresh_count == 0 && now - t_init_done > longint'(200 + refi_longest + refresh_slack(t)))
        model.fail($sformatf("no REFRESH within tREFI %0d of the end of initialization", refi_longest));

      // write data
      if (wr_cycle.size() > 0 && wr_cycle[0] < now) model.fail("data enable window: dfi_wrdata_en missed its cycle");
      if (wr_cycle.size() > 0 && wr_cycle[0] == now) begin
        logic [23:0] w;
        void'(wr_cycle.pop_front());
        w = wr_word.pop_front();
        if (dfi_wrdata_en !== 1'b1)
          model.fail($sformatf("data enable window: dfi_wrdata_en low %0d cycles after WRITE issued with WRLAT %0d",
                               now - wr_command[0], wr_latency[0]));
        void'(wr_command.pop_front());
        void'(wr_latency.pop_front());
        for (int h = 0; h < 2; h++) begin
          logic [31:0] old;
          logic [31:0] neu;
          old = word_at(w + 24'(h));
          for (int k = 0; k < 4; k++) neu[8*k +: 8] = dfi_wrdata_mask[4*h + k] ? old[8*k +: 8] : dfi_wrdata[32*h + 8*k +: 8];
          model.dram[w + 24'(h)] = neu;
        end
      end else if (dfi_wrdata_en === 1'b1)
        model.fail($sformatf("data enable window: dfi_wrdata_en high with no WRITE behind it (WRLAT %0d)", model.in_force().wrlat));

      // read data enable, then the PHY's read pipe
      if (rd_en_cycle.size() > 0 && rd_en_cycle[0] < now) model.fail("data enable window: dfi_rddata_en missed its cycle");
      if (rd_en_cycle.size() > 0 && rd_en_cycle[0] == now) begin
        void'(rd_en_cycle.pop_front());
        if (dfi_rddata_en !== 1'b1)
          model.fail($sformatf("data enable window: dfi_rddata_en low %0d cycles after READ issued with RDDATA_EN %0d",
                               now - rd_command[0], rd_latency[0]));
        void'(rd_command.pop_front());
        void'(rd_latency.pop_front());
      end else if (dfi_rddata_en === 1'b1)
        model.fail($sformatf("data enable window: dfi_rddata_en high with no READ behind it (RDDATA_EN %0d)", model.in_force().rddata_en));
      if (dfi_rddata_en === 1'b1 && rd_burst.size() > 0) begin
        ret_cycle.push_back(now + longint'(phy_latency));
        ret_data.push_back(rd_burst.pop_front());
        ret_tag.push_back(rd_tag.pop_front());
      end
      rddata_valid_next = 0;
      if (ret_cycle.size() > 0 && ret_cycle[0] == now + 1) begin
        int tag;
        void'(ret_cycle.pop_front());
        rddata_next = ret_data.pop_front();
        rddata_valid_next = 1;
        tag = ret_tag.pop_front();
        if (tag >= 0) model.line_filled[24'(tag)] = now + 1;
      end
    end
  end

  // inputs change away from the sampling edge
  always @(negedge dram_clk) begin
    dfi_rddata <= rddata_valid_next ? rddata_next : 64'h0;
    dfi_rddata_valid <= rddata_valid_next;
    dfi_init_complete <= init_complete_next;
  end

  function automatic void widen_refi(int refi);
    if (refi_longest < refi) refi_longest = refi;
    if (refi_shortest > refi) refi_shortest = refi;
  endfunction

  // waits a REFRESH may add
  function automatic int refresh_slack(timing_t t);
    return 24 + t.wr + t.rp + t.ras + WRITE_LATENCY + t.rcd;
  endfunction

  function automatic bit idle();
    return wr_cycle.size() == 0 && rd_en_cycle.size() == 0 && ret_cycle.size() == 0;
  endfunction

  always @(posedge dram_clk) model.phy_idle = idle();

endmodule
