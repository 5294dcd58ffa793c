`timescale 1ns / 1ps

module lichen_fsb_tb
  import fsb_model_pkg::*;
;

  // clocks and resets
  logic clk = 1'b0;
  logic dram_clk = 1'b0;
  logic rst_n = 1'b1;
  logic dram_rst_n = 1'b1;
  real period_ns = 7.30;
  real dram_period_ns = 7.52;

  // cluster ports, index = cluster
  logic        c_arvalid [4], c_arready [4], c_awvalid [4], c_awready [4], c_wvalid [4], c_wready [4];
  logic [3:0]  c_arid [4], c_awid [4], c_arsnoop [4];
  logic [39:0] c_araddr [4], c_awaddr [4], c_acaddr [4];
  logic [1:0]  c_ardomain [4], c_awdomain [4], c_bresp [4];
  logic [2:0]  c_awsnoop [4];
  logic [63:0] c_wdata [4], c_rdata [4], c_cddata [4];
  logic [7:0]  c_wstrb [4];
  logic        c_wlast [4], c_rvalid [4], c_rready [4], c_rlast [4], c_bvalid [4], c_bready [4];
  logic [3:0]  c_rid [4], c_rresp [4], c_bid [4], c_acsnoop [4];
  logic        c_acvalid [4], c_acready [4], c_crvalid [4], c_crready [4], c_cdvalid [4], c_cdready [4];
  logic [4:0]  c_crresp [4];
  logic        c_cdlast [4], c_rack [4], c_wack [4];

  // I/O port
  logic        io_arvalid, io_arready, io_awvalid, io_awready, io_wvalid, io_wready, io_wlast;
  logic [3:0]  io_arid, io_awid, io_arsnoop, io_rid, io_bid;
  logic [39:0] io_araddr, io_awaddr;
  logic [7:0]  io_arlen, io_awlen, io_wstrb;
  logic [1:0]  io_ardomain, io_awdomain, io_rresp, io_bresp;
  logic [2:0]  io_awsnoop;
  logic [63:0] io_wdata, io_rdata;
  logic        io_rvalid, io_rready, io_rlast, io_bvalid, io_bready, io_irq;

  // DFI
  logic [12:0] dfi_address;
  logic [1:0]  dfi_bank;
  logic        dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cke;
  logic        dfi_wrdata_en, dfi_rddata_en, dfi_rddata_valid, dfi_init_start, dfi_init_complete;
  logic [63:0] dfi_wrdata, dfi_rddata;
  logic [7:0]  dfi_wrdata_mask;

  // test
  logic test_mode = 1'b0;
  logic [7:0] scan_out;

  lichen_fsb dut (
    .clk(clk), .rst_n(rst_n), .dram_clk(dram_clk), .dram_rst_n(dram_rst_n),
    .scan_en(1'b0), .test_mode(test_mode), .scan_in(8'h00), .scan_out(scan_out),
    .c0_arvalid(c_arvalid[0]), .c0_arready(c_arready[0]), .c0_arid(c_arid[0]), .c0_araddr(c_araddr[0]),
    .c0_arsnoop(c_arsnoop[0]), .c0_ardomain(c_ardomain[0]), .c0_awvalid(c_awvalid[0]), .c0_awready(c_awready[0]),
    .c0_awid(c_awid[0]), .c0_awaddr(c_awaddr[0]), .c0_awsnoop(c_awsnoop[0]), .c0_awdomain(c_awdomain[0]),
    .c0_wvalid(c_wvalid[0]), .c0_wready(c_wready[0]), .c0_wdata(c_wdata[0]), .c0_wstrb(c_wstrb[0]),
    .c0_wlast(c_wlast[0]), .c0_rvalid(c_rvalid[0]), .c0_rready(c_rready[0]), .c0_rid(c_rid[0]),
    .c0_rdata(c_rdata[0]), .c0_rresp(c_rresp[0]), .c0_rlast(c_rlast[0]), .c0_bvalid(c_bvalid[0]),
    .c0_bready(c_bready[0]), .c0_bid(c_bid[0]), .c0_bresp(c_bresp[0]), .c0_acvalid(c_acvalid[0]),
    .c0_acready(c_acready[0]), .c0_acaddr(c_acaddr[0]), .c0_acsnoop(c_acsnoop[0]), .c0_crvalid(c_crvalid[0]),
    .c0_crready(c_crready[0]), .c0_crresp(c_crresp[0]), .c0_cdvalid(c_cdvalid[0]), .c0_cdready(c_cdready[0]),
    .c0_cddata(c_cddata[0]), .c0_cdlast(c_cdlast[0]), .c0_rack(c_rack[0]), .c0_wack(c_wack[0]),
    .c1_arvalid(c_arvalid[1]), .c1_arready(c_arready[1]), .c1_arid(c_arid[1]), .c1_araddr(c_araddr[1]),
    .c1_arsnoop(c_arsnoop[1]), .c1_ardomain(c_ardomain[1]), .c1_awvalid(c_awvalid[1]), .c1_awready(c_awready[1]),
    .c1_awid(c_awid[1]), .c1_awaddr(c_awaddr[1]), .c1_awsnoop(c_awsnoop[1]), .c1_awdomain(c_awdomain[1]),
    .c1_wvalid(c_wvalid[1]), .c1_wready(c_wready[1]), .c1_wdata(c_wdata[1]), .c1_wstrb(c_wstrb[1]),
    .c1_wlast(c_wlast[1]), .c1_rvalid(c_rvalid[1]), .c1_rready(c_rready[1]), .c1_rid(c_rid[1]),
    .c1_rdata(c_rdata[1]), .c1_rresp(c_rresp[1]), .c1_rlast(c_rlast[1]), .c1_bvalid(c_bvalid[1]),
    .c1_bready(c_bready[1]), .c1_bid(c_bid[1]), .c1_bresp(c_bresp[1]), .c1_acvalid(c_acvalid[1]),
    .c1_acready(c_acready[1]), .c1_acaddr(c_acaddr[1]), .c1_acsnoop(c_acsnoop[1]), .c1_crvalid(c_crvalid[1]),
    .c1_crready(c_crready[1]), .c1_crresp(c_crresp[1]), .c1_cdvalid(c_cdvalid[1]), .c1_cdready(c_cdready[1]),
    .c1_cddata(c_cddata[1]), .c1_cdlast(c_cdlast[1]), .c1_rack(c_rack[1]), .c1_wack(c_wack[1]),
    .c2_arvalid(c_arvalid[2]), .c2_arready(c_arready[2]), .c2_arid(c_arid[2]), .c2_araddr(c_araddr[2]),
    .c2_arsnoop(c_arsnoop[2]), .c2_ardomain(c_ardomain[2]), .c2_awvalid(c_awvalid[2]), .c2_awready(c_awready[2]),
    .c2_awid(c_awid[2]), .c2_awaddr(c_awaddr[2]), .c2_awsnoop(c_awsnoop[2]), .c2_awdomain(c_awdomain[2]),
    .c2_wvalid(c_wvalid[2]), .c2_wready(c_wready[2]), .c2_wdata(c_wdata[2]), .c2_wstrb(c_wstrb[2]),
    .c2_wlast(c_wlast[2]), .c2_rvalid(c_rvalid[2]), .c2_rready(c_rready[2]), .c2_rid(c_rid[2]),
    .c2_rdata(c_rdata[2]), .c2_rresp(c_rresp[2]), .c2_rlast(c_rlast[2]), .c2_bvalid(c_bvalid[2]),
    .c2_bready(c_bready[2]), .c2_bid(c_bid[2]), .c2_bresp(c_bresp[2]), .c2_acvalid(c_acvalid[2]),
    .c2_acready(c_acready[2]), .c2_acaddr(c_acaddr[2]), .c2_acsnoop(c_acsnoop[2]), .c2_crvalid(c_crvalid[2]),
    .c2_crready(c_crready[2]), .c2_crresp(c_crresp[2]), .c2_cdvalid(c_cdvalid[2]), .c2_cdready(c_cdready[2]),
    .c2_cddata(c_cddata[2]), .c2_cdlast(c_cdlast[2]), .c2_rack(c_rack[2]), .c2_wack(c_wack[2]),
    .c3_arvalid(c_arvalid[3]), .c3_arready(c_arready[3]), .c3_arid(c_arid[3]), .c3_araddr(c_araddr[3]),
    .c3_arsnoop(c_arsnoop[3]), .c3_ardomain(c_ardomain[3]), .c3_awvalid(c_awvalid[3]), .c3_awready(c_awready[3]),
    .c3_awid(c_awid[3]), .c3_awaddr(c_awaddr[3]), .c3_awsnoop(c_awsnoop[3]), .c3_awdomain(c_awdomain[3]),
    .c3_wvalid(c_wvalid[3]), .c3_wready(c_wready[3]), .c3_wdata(c_wdata[3]), .c3_wstrb(c_wstrb[3]),
    .c3_wlast(c_wlast[3]), .c3_rvalid(c_rvalid[3]), .c3_rready(c_rready[3]), .c3_rid(c_rid[3]),
    .c3_rdata(c_rdata[3]), .c3_rresp(c_rresp[3]), .c3_rlast(c_rlast[3]), .c3_bvalid(c_bvalid[3]),
    .c3_bready(c_bready[3]), .c3_bid(c_bid[3]), .c3_bresp(c_bresp[3]), .c3_acvalid(c_acvalid[3]),
    .c3_acready(c_acready[3]), .c3_acaddr(c_acaddr[3]), .c3_acsnoop(c_acsnoop[3]), .c3_crvalid(c_crvalid[3]),
    .c3_crready(c_crready[3]), .c3_crresp(c_crresp[3]), .c3_cdvalid(c_cdvalid[3]), .c3_cdready(c_cdready[3]),
    .c3_cddata(c_cddata[3]), .c3_cdlast(c_cdlast[3]), .c3_rack(c_rack[3]), .c3_wack(c_wack[3]),
    .io_arvalid(io_arvalid), .io_arready(io_arready), .io_arid(io_arid), .io_araddr(io_araddr), .io_arlen(io_arlen),
    .io_arsnoop(io_arsnoop), .io_ardomain(io_ardomain), .io_awvalid(io_awvalid), .io_awready(io_awready),
    .io_awid(io_awid), .io_awaddr(io_awaddr), .io_awlen(io_awlen), .io_awsnoop(io_awsnoop), .io_awdomain(io_awdomain),
    .io_wvalid(io_wvalid), .io_wready(io_wready), .io_wdata(io_wdata), .io_wstrb(io_wstrb), .io_wlast(io_wlast),
    .io_rvalid(io_rvalid), .io_rready(io_rready), .io_rid(io_rid), .io_rdata(io_rdata), .io_rresp(io_rresp),
    .io_rlast(io_rlast), .io_bvalid(io_bvalid), .io_bready(io_bready), .io_bid(io_bid), .io_bresp(io_bresp),
    .io_irq(io_irq),
    .dfi_address(dfi_address), .dfi_bank(dfi_bank), .dfi_cs_n(dfi_cs_n), .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n), .dfi_we_n(dfi_we_n), .dfi_cke(dfi_cke), .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata), .dfi_wrdata_mask(dfi_wrdata_mask), .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata), .dfi_rddata_valid(dfi_rddata_valid), .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete)
  );

  // clusters
  for (genvar c = 0; c < 4; c++) begin : g_cluster
    fsb_tb_cluster #(.PORT(c)) u_cluster (
      .clk(clk), .rst_n(rst_n),
      .arvalid(c_arvalid[c]), .arready(c_arready[c]), .arid(c_arid[c]), .araddr(c_araddr[c]),
      .arsnoop(c_arsnoop[c]), .ardomain(c_ardomain[c]), .awvalid(c_awvalid[c]), .awready(c_awready[c]),
      .awid(c_awid[c]), .awaddr(c_awaddr[c]), .awsnoop(c_awsnoop[c]), .awdomain(c_awdomain[c]),
      .wvalid(c_wvalid[c]), .wready(c_wready[c]), .wdata(c_wdata[c]), .wstrb(c_wstrb[c]), .wlast(c_wlast[c]),
      .rvalid(c_rvalid[c]), .rready(c_rready[c]), .rid(c_rid[c]), .rdata(c_rdata[c]), .rresp(c_rresp[c]),
      .rlast(c_rlast[c]), .bvalid(c_bvalid[c]), .bready(c_bready[c]), .bid(c_bid[c]), .bresp(c_bresp[c]),
      .acvalid(c_acvalid[c]), .acready(c_acready[c]), .acaddr(c_acaddr[c]), .acsnoop(c_acsnoop[c]),
      .crvalid(c_crvalid[c]), .crready(c_crready[c]), .crresp(c_crresp[c]), .cdvalid(c_cdvalid[c]),
      .cdready(c_cdready[c]), .cddata(c_cddata[c]), .cdlast(c_cdlast[c]), .rack(c_rack[c]), .wack(c_wack[c])
    );
  end

  fsb_tb_io u_io (
    .clk(clk), .rst_n(rst_n),
    .arvalid(io_arvalid), .arready(io_arready), .arid(io_arid), .araddr(io_araddr), .arlen(io_arlen),
    .arsnoop(io_arsnoop), .ardomain(io_ardomain), .awvalid(io_awvalid), .awready(io_awready), .awid(io_awid),
    .awaddr(io_awaddr), .awlen(io_awlen), .awsnoop(io_awsnoop), .awdomain(io_awdomain), .wvalid(io_wvalid),
    .wready(io_wready), .wdata(io_wdata), .wstrb(io_wstrb), .wlast(io_wlast), .rvalid(io_rvalid),
    .rready(io_rready), .rid(io_rid), .rdata(io_rdata), .rresp(io_rresp), .rlast(io_rlast), .bvalid(io_bvalid),
    .bready(io_bready), .bid(io_bid), .bresp(io_bresp), .irq(io_irq)
  );

  fsb_tb_dfi_phy u_phy (
    .dram_clk(dram_clk), .dram_rst_n(dram_rst_n), .dfi_address(dfi_address), .dfi_bank(dfi_bank),
    .dfi_cs_n(dfi_cs_n), .dfi_ras_n(dfi_ras_n), .dfi_cas_n(dfi_cas_n), .dfi_we_n(dfi_we_n), .dfi_cke(dfi_cke),
    .dfi_wrdata_en(dfi_wrdata_en), .dfi_wrdata(dfi_wrdata), .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en), .dfi_rddata(dfi_rddata), .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start), .dfi_init_complete(dfi_init_complete)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("dram_period_ns=%f", dram_period_ns));
    #1.3;
    forever #(dram_period_ns / 2.0) dram_clk = ~dram_clk;
  end

  // cycle counts change at the falling edges, so every process at a rising edge reads the same value
  always @(negedge clk) model.bus_cycle++;
  always @(negedge dram_clk) model.dram_cycle++;

  // watchdog and progress
  longint watchdog_cycles = 60000;
  longint last_progress = 0;
  int progress_marker = 0;

  always @(posedge clk) begin
    if (model != null) begin
      if (model.bus_cycle > watchdog_cycles) begin
        model.fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $finish;
      end
      if (model.all_idle() || model.progress != progress_marker) begin
        progress_marker = model.progress;
        last_progress = model.bus_cycle;
      end else if (model.bus_cycle - last_progress > 4000) begin
        g_cluster[0].u_cluster.dump();
        g_cluster[1].u_cluster.dump();
        g_cluster[2].u_cluster.dump();
        g_cluster[3].u_cluster.dump();
        u_io.dump();
        model.fail("no handshake for 4000 cycles with requests outstanding");
        $finish;
      end
    end
  end

  // steps
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 60000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 8; i++) begin
      @(posedge clk);
      quiet = model.all_idle() ? quiet + 1 : 0;
    end
    if (quiet < 8) model.fail("ports did not go idle");
  endtask

  task automatic op(int port, op_e kind, logic [39:0] addr, int id = -1);
    fsb_op o;
    o = new(kind, addr);
    o.id = id;
    model.push(port, o);
  endtask

  task automatic reg_read(logic [15:0] offset, output logic [63:0] value);
    int count_before;
    fsb_op o;
    count_before = model.reg_reads_done;
    o = new(OP_REG_READ, REG_BASE | 40'(offset));
    o.len = 0;
    model.push(IO, o);
    for (int i = 0; i < 20000 && model.reg_reads_done == count_before; i++) @(posedge clk);
    value = model.last_reg_value;
  endtask

  int reg_writes_pushed = 0;

  task automatic reg_write(logic [15:0] offset, logic [63:0] data, logic [7:0] strb = 8'hFF, bit wait_b = 1);
    fsb_op o;
    int index;
    reg_writes_pushed++;
    index = reg_writes_pushed;
    o = new(OP_REG_WRITE, REG_BASE | 40'(offset));
    o.len = 0;
    o.data = data;
    o.strb = strb;
    model.push(IO, o);
    if (wait_b) for (int i = 0; i < 20000 && model.reg_writes_done < index; i++) @(posedge clk);
  endtask

  task automatic io_op(op_e kind, logic [39:0] addr, int id = -1);
    op(IO, kind, addr, id);
  endtask

  task automatic bad(int port, op_e kind, logic [39:0] addr, logic [1:0] domain, logic [3:0] snoop, int len = 7);
    fsb_op o;
    o = new(kind, addr);
    o.domain = domain;
    o.snoop = snoop;
    o.len = len;
    model.push(port, o);
  endtask

  task automatic wait_dram_ready();
    logic [63:0] v;
    v = 0;
    for (int i = 0; i < 400 && !v[0]; i++) begin
      reg_read(R_STATUS, v);
      if (!v[0]) cycles(20);
    end
    if (!v[0]) model.fail("STATUS.DRAM_READY never rose");
    model.dram_ready_seen();
  endtask

  // every write drained to DRAM and nothing left in the table
  task automatic drain();
    logic [63:0] v;
    v = '1;
    wait_idle();
    for (int i = 0; i < 200 && (v[13:8] != 0 || v[19:16] != 0); i++) begin
      reg_read(R_STATUS, v);
      if (v[13:8] != 0 || v[19:16] != 0) cycles(16);
    end
    if (v[13:8] != 0 || v[19:16] != 0) model.fail($sformatf("STATUS %016h: buffers never drained", v));
    cycles(40);

    // an idle block reports only DRAM_READY
    model.status_idle = 1;
    reg_read(R_STATUS, v);
    model.status_idle = 0;
  endtask

  task automatic check_dram();
    int checked;
    checked = 0;
    foreach (model.mem[line]) begin
      line_t seen;
      if (model.unchecked(line)) continue;
      seen = model.dram_line(line);
      checked++;
      if (seen !== model.mem[line]) begin
        for (int b = 0; b < 8; b++) if (seen[64*b +: 64] !== model.mem[line][64*b +: 64]) begin
          model.fail($sformatf("DRAM line %010h beat %0d holds %016h, expected %016h", {line, 6'd0}, b,
                               seen[64*b +: 64], model.mem[line][64*b +: 64]));
          break;
        end
      end
    end
    model.note($sformatf("DRAM image checked on %0d lines", checked));
  endtask

  task automatic random_traffic(int per_port, bit with_io = 1);
    for (int p = 0; p < 4; p++) model.random_left[p] = per_port;
    if (with_io) model.random_left[IO] = per_port;
  endtask

  task automatic print_common_figures();
    $display("FIGURE snoop_latency_cycles %0d", model.snoop_latency_worst);
    $display("FIGURE c2c_first_beat_cycles %0d", model.c2c_first_beat_worst);
    $display("FIGURE cycles %0d", model.bus_cycle);
    if (model.snoop_latency_worst > 4) model.fail($sformatf("snoop_latency_cycles %0d above 4", model.snoop_latency_worst));
  endtask

  task automatic finish_run();
    drain();
    check_dram();
    print_common_figures();
    model.note($sformatf("%0d snoops (worst %0d cycles behind a held port), %0d measured cache-to-cache first beats, %0d write-back races, first CD beat at most %0d cycles after the last CR",
                         model.snoop_count, model.snoop_latency_held_worst, model.c2c_first_beat_count, model.race_count, model.cd_start_worst));
    model.note($sformatf("W beats of granted writes waited at most %0d cycles; %0d races of two writes left a line unchecked, %0d line reads not checked",
                         model.w_wait_worst, model.tangle_count, model.reads_unchecked));
    if (model.errors == 0) $display("BENCH PASS");
    $finish;
  endtask

  // resets
  task automatic bus_reset(int hold_cycles, bit first_cycle_access);
    bus_reset_begin();
    cycles(hold_cycles);
    if (first_cycle_access) begin
      op(0, OP_LOAD, coherent_addr(3));
      io_op(OP_READ_NS, noncoherent_addr(2));
    end
    bus_reset_end();
  endtask

  task automatic bus_reset_begin();
    #(period_ns * 0.37);
    rst_n = 0;
    model.bus_reset();
  endtask

  task automatic bus_reset_end();
    #1;
    model.bus_release();
    rst_n = 1;
  endtask

  task automatic dram_reset_begin();
    @(posedge dram_clk);
    #(dram_period_ns * 0.61);
    dram_rst_n = 0;
    model.dram_reset();
  endtask

  task automatic dram_reset_end(bit first_cycle_access);
    @(posedge dram_clk);
    #1;
    if (first_cycle_access) begin
      @(negedge clk);
      op(1, OP_READ_ONCE, coherent_addr(5));
      io_op(OP_READ_NS, noncoherent_addr(3));
    end
    dram_rst_n = 1;
    model.dram_release();
  endtask

  // runs
  task automatic run_workload();
    logic [63:0] v;
    longint first, last;
    real grant_cycles, dram_line_cycles, c2c_line_cycles;

    // 64 dataless requests from four clusters at once
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    for (int c = 0; c < 4; c++) for (int i = 0; i < 16; i++) op(c, OP_MAKE_UNIQUE, coherent_addr(200 + 16 * c + i), i);
    model.grant_log.delete();
    model.log_grants = 1;
    wait_idle();
    model.log_grants = 0;
    grant_cycles = 0;
    if (model.grant_log.size() == 64)
      grant_cycles = real'(model.grant_log[63] - model.grant_log[0]) / 63.0;
    else model.fail($sformatf("grant test saw %0d grants, expected 64", model.grant_log.size()));

    // DRAM stream with cache-to-cache lines beside it, refresh held off
    reg_write(R_TIMING1, (TIMING1_RESET & ~64'hFFF) | 64'hFF0);
    model.stream_on = 1;
    model.stream_bank = 1;
    model.stream_row = 13'd300;
    model.stream_reads.delete();
    model.refresh_cycles.delete();
    model.c2c_log_port = 2;
    model.c2c_log.delete();
    for (int i = 0; i < 32; i++) io_op(OP_READ_NS, {14'd0, 13'd300, 2'd1, 5'(i), 6'd0}, i % 16);
    for (int i = 0; i < 32; i++) op(2, OP_LOAD, coherent_addr(200 + 16 * (i % 2) + i / 2), i % 16);
    wait_idle();
    model.stream_on = 0;
    model.c2c_log_port = -1;

    dram_line_cycles = 0;
    if (model.stream_reads.size() == 64) begin
      first = model.stream_reads[0];
      last = model.stream_reads[63];
      dram_line_cycles = real'(last - first + 4) / 32.0;
      foreach (model.refresh_cycles[i])
        if (model.refresh_cycles[i] >= first && model.refresh_cycles[i] <= last)
          model.fail("REFRESH inside the DRAM stream window");
    end else model.fail($sformatf("DRAM stream issued %0d READs, expected 64", model.stream_reads.size()));

    c2c_line_cycles = 0;
    if (model.c2c_log.size() == 64)
      c2c_line_cycles = real'(model.c2c_log[63] - model.c2c_log[0] + 1) / 32.0;
    else model.fail($sformatf("cache-to-cache stream logged %0d line ends, expected 64", model.c2c_log.size()));
    reg_write(R_TIMING1, TIMING1_RESET);

    // sustained mixed traffic
    random_traffic(300);
    wait_idle();

    $display("FIGURE dram_line_cycles %0.2f", dram_line_cycles);
    $display("FIGURE c2c_line_cycles %0.2f", c2c_line_cycles);
    $display("FIGURE grant_cycles %0.2f", grant_cycles);
    if (dram_line_cycles > 8.0) model.fail($sformatf("dram_line_cycles %0.2f above 8.0", dram_line_cycles));
    if (c2c_line_cycles > 8.0) model.fail($sformatf("c2c_line_cycles %0.2f above 8.0", c2c_line_cycles));
    if (grant_cycles > 2.0) model.fail($sformatf("grant_cycles %0.2f above 2.0", grant_cycles));

    read_beside_write_stream();
  endtask

  // I/O and cluster writes to lines that a cluster holds dirty, with the owner writing the line
  // back as the snoop arrives and holding its CR until the write-back's B
  task automatic run_dirty_io();
    model.cr_delay_max = 3;
    model.ac_hold_pct = 40;
    model.evict_on_snoop_pct = 60;
    model.readonce_dirty_pct = 50;
    for (int round = 0; round < 24; round++) begin
      int k;
      int owner;
      int other;
      logic [39:0] a;
      k = round % 6;
      owner = round % 4;
      other = (owner + 1 + round / 4) % 4;
      if (other == owner) other = (owner + 1) % 4;
      a = coherent_addr(k) | 40'(8 * (round % 8));
      op(owner, OP_STORE, a);
      wait_idle();

      case (round % 4)
        0: io_op(OP_WRITE_UNIQUE, a);
        1: io_op(OP_WRITE_LINE_UNIQUE, a);
        2: begin
          op(other, OP_LOAD, a);
          wait_idle();
          op(other, OP_STORE, a);
        end
        default: begin
          op(owner, OP_EVICT, a);
          op(other, OP_WRITE_UNIQUE, a);
          io_op(OP_WRITE_UNIQUE, a);
        end
      endcase
      wait_idle();

      // the owner's line first, then the written bytes on top
      io_op(OP_READ_ONCE, a);
      wait_idle();
      if (round % 3 == 0) begin
        drain();
        check_line(a[39:6]);
      end
      op(owner, OP_LOAD, coherent_addr(k + 6));
      io_op(OP_WRITE_LINE_UNIQUE, coherent_addr(k + 6));
      op(other, OP_EVICT, a);
    end
    wait_idle();
    model.evict_on_snoop_pct = 25;
    model.pool_lines = 8;
    random_traffic(150);
    wait_idle();

    model.evict_on_snoop_pct = 0;
    model.readonce_dirty_pct = 0;
    model.ac_hold_pct = 0;
    writeback_under_write_unique();
    dma_copy();
    writeback_pair_join();
    held_owner_merge();
  endtask

  // directed phases
  task automatic await_grant(fsb_op o, int limit, output bit granted);
    granted = 0;
    for (int i = 0; i < limit && !granted; i++) begin
      @(posedge clk);
      granted = o.txn != null && o.txn.hs_cycle >= 0;
    end
  endtask

  task automatic await_done(fsb_op o, int limit, output bit finished);
    finished = 0;
    for (int i = 0; i < limit && !finished; i++) begin
      @(posedge clk);
      finished = o.txn != null && o.txn.done;
    end
  endtask

  // c0 raises the WriteBack of its dirty line up to three cycles after an io WriteUnique of eight
  // bytes of it, so that the WriteUnique is usually granted first and its snoop finds the
  // write-back in progress. c0 then holds its CR until the B and answers without data, and a
  // read afterwards must see the io bytes over c0's line.
  task automatic writeback_under_write_unique();
    int races;
    races = 0;
    for (int k = 0; k < 16; k++) begin
      logic [39:0] a;
      fsb_op write_unique;
      fsb_op write_back;
      fsb_op read;
      line_t want;
      a = coherent_addr(360 + k) | 40'(8 * (k % 8));
      op(0, OP_STORE, a);
      wait_idle();

      write_unique = new(OP_WRITE_UNIQUE, a);
      write_unique.use_mask = 1;
      write_unique.mask = 64'hFF << (8 * (k % 8));
      write_back = new(OP_EVICT, a);
      model.push(IO, write_unique);
      cycles(k % 4);
      model.push(0, write_back);
      wait_idle();
      if (write_back.txn == null || write_back.txn.kind != K_WRITE_BACK) begin
        model.fail($sformatf("c0 did not write back line %010h", a));
        continue;
      end
      if (write_unique.txn.hs_cycle < write_back.txn.hs_cycle && write_back.txn.present_cycle <= write_unique.txn.hs_cycle)
        races++;

      read = new(OP_READ_ONCE, a);
      model.push(IO, read);
      wait_idle();
      want = merge(write_back.txn.wdata, write_unique.txn.wdata, write_unique.txn.wstrb);
      if (read.txn.rdata_line !== want)
        for (int b = 0; b < 8; b++) if (read.txn.rdata_line[64*b +: 64] !== want[64*b +: 64]) begin
          model.fail($sformatf("line %010h after c0's WriteBack and io's WriteUnique: beat %0d reads %016h, expected %016h (io strobes %016h, WriteUnique granted %0d, WriteBack %0d)",
                               a, b, read.txn.rdata_line[64*b +: 64], want[64*b +: 64], write_unique.txn.wstrb,
                               write_unique.txn.hs_cycle, write_back.txn.hs_cycle));
          break;
        end
    end
    if (races < 4) model.fail($sformatf("WriteBack behind a granted WriteUnique came up %0d times in 16 tries", races));
    model.note($sformatf("WriteBack behind a granted WriteUnique: %0d of 16 tries", races));
  endtask

  // An io DMA copy: the write of X is granted, and its W beats wait for the io read of Y (AXI lets
  // a master hold W). c0 writes Y back into a slot behind X's, the other clusters write back lines
  // of their own, and io then reads Y. The read must return c0's line while X's slot is still
  // empty, and X must complete after it. The last two copies run with WB_WATERMARK at 0, so that
  // writes drain ahead of reads.
  task automatic dma_copy();
    for (int k = 0; k < 4; k++) begin
      logic [39:0] x;
      logic [39:0] y;
      fsb_op write;
      fsb_op write_back;
      fsb_op read;
      fsb_op others [$];
      bit finished;
      x = (k % 2 == 0) ? noncoherent_addr(40 + k) : coherent_addr(380 + k);
      y = coherent_addr(390 + k);
      op(0, OP_STORE, y);
      for (int c = 1; c < 4; c++) for (int i = 0; i < 4; i++) op(c, OP_STORE, coherent_addr(400 + 16 * k + 4 * c + i));
      wait_idle();
      if (k >= 2) reg_write(R_CONTROL, 64'h0);

      write = new((k % 2 == 0) ? OP_WRITE_NS : OP_WRITE_UNIQUE, x);
      read = new((k == 0 || k == 3) ? OP_READ_NS : OP_READ_ONCE, y);
      write_back = new(OP_EVICT, y);
      write.w_after = read;
      write_back.after = write;
      read.after = write_back;
      read.after_done = 1;
      model.push(IO, write);
      model.push(IO, read);
      model.push(0, write_back);
      others.delete();
      for (int c = 1; c < 4; c++) for (int i = 0; i < 4; i++) begin
        fsb_op o;
        logic [39:0] a;
        a = coherent_addr(400 + 16 * k + 4 * c + i);
        o = new(OP_EVICT, a);
        o.after = write;
        others.push_back(o);
        model.push(c, o);
      end

      await_done(read, 2000, finished);
      if (!finished) begin
        u_io.dump();
        model.fail($sformatf("io read of %010h not answered 2000 cycles after c0's write-back of it, with the io write of %010h waiting for that read",
                             y, x));
      end
      wait_idle();
      if (write_back.txn.hs_cycle <= write.txn.hs_cycle)
        model.fail($sformatf("DMA copy %0d: c0's write-back of %010h was granted before the io write of %010h", k, y, x));
      if (read.txn.rdata_line !== write_back.txn.wdata)
        model.fail($sformatf("DMA copy %0d: io read of %010h does not return the line c0 wrote back", k, y));
      foreach (others[i])
        if (others[i].txn == null || others[i].txn.kind != K_WRITE_BACK || others[i].txn.hs_cycle <= write.txn.hs_cycle)
          model.fail($sformatf("DMA copy %0d: write-back %0d of the other clusters did not follow the io write", k, i));
      if (k >= 2) reg_write(R_CONTROL, CONTROL_RESET);
    end
  endtask

  // c0's port last had an AW granted, so its AR goes first. c0 holds acready low as c1's
  // ReadUnique of X snoops it, and c2's ReadUnique of Z, presented with c1's, is granted as the
  // spare snoop before the arbiter sees c0 busy. c0 then raises AR Z and the WriteBack of X in one
  // cycle and takes the snoop of X. AR Z waits for Z's line, which waits for c0's CR of Z, queued
  // behind the CR of X, which waits for the WriteBack's B, so the WriteBack must be granted beside
  // the blocked AR. The odd rounds start from an AR grant.
  task automatic writeback_beside_blocked_read();
    for (int k = 0; k < 4; k++) begin
      logic [39:0] x;
      logic [39:0] z;
      fsb_op read_unique_x;
      fsb_op read_unique_z;
      fsb_op read_z;
      fsb_op write_back;
      bit granted;
      x = coherent_addr(420 + 2 * k);
      z = coherent_addr(421 + 2 * k);
      op(0, OP_STORE, x);
      wait_idle();
      op(0, (k % 2 == 0) ? OP_WRITE_NS : OP_READ_NS, noncoherent_addr(48 + k));
      wait_idle();

      model.ac_block[0] = 1;
      read_unique_x = new(OP_STORE, x);
      read_unique_z = new(OP_STORE, z);
      model.push(1, read_unique_x);
      model.push(2, read_unique_z);
      await_grant(read_unique_z, 40, granted);
      if (!granted || read_unique_x.txn.hs_cycle < 0 || read_unique_x.txn.hs_cycle > read_unique_z.txn.hs_cycle) begin
        model.fail($sformatf("round %0d: c2's ReadUnique of %010h was not granted as the spare snoop behind c1's ReadUnique of %010h",
                             k, z, x));
        model.ac_block[0] = 0;
        wait_idle();
        continue;
      end
      read_z = new(OP_LOAD, z);
      read_z.eager = 1;
      read_z.pair = 1;
      write_back = new(OP_EVICT, x);
      write_back.eager = 1;
      model.push(0, read_z);
      model.push(0, write_back);
      cycles(8);
      model.ac_block[0] = 0;

      await_grant(write_back, 300, granted);
      if (!granted) begin
        g_cluster[0].u_cluster.dump();
        model.fail($sformatf("c0's WriteBack of %010h not granted 300 cycles after it was raised beside AR %010h, which waits for its line: the bus hangs",
                             x, z));
      end
      wait_idle();
      if (read_z.txn.present_cycle != write_back.txn.present_cycle || read_z.txn.hs_cycle <= write_back.txn.hs_cycle)
        model.fail($sformatf("blocked AR beside a WriteBack: AR presented at %0d and granted at %0d, WriteBack presented at %0d and granted at %0d",
                             read_z.txn.present_cycle, read_z.txn.hs_cycle, write_back.txn.present_cycle, write_back.txn.hs_cycle));
    end
  endtask

  // Two io IDs poll a flag in line X with back-to-back ReadOnce while c3 streams misses to other
  // lines, and c0 asks for X to write the flag (ReadUnique, then CleanUnique from Shared). A port
  // that waits for a line is granted it before any other port is granted that line twice, so once
  // c0's request is at the arbiter at most one more poll of each polling port goes first. Each
  // poll holds X until its line is in a buffer: at most eight DRAM lines of the command queue ahead
  // of it (8 x 8.24 = 66 cycles), its own line and the read latency, under 150 cycles in all. With
  // the poll in the table and one more of each polling port, the writer must be granted within
  // (1 + polling ports) x 150 cycles of presenting.
  localparam int FLAG_POLL_CYCLES = 150;

  // polls of the line granted after the writer reached the arbiter, worst of any one port
  function automatic int polls_past(fsb_op polls [$], fsb_op writer, bit granted);
    int count [5];
    int worst;
    count = '{0, 0, 0, 0, 0};
    worst = 0;
    foreach (polls[i])
      if (polls[i].txn != null && polls[i].txn.hs_cycle > writer.txn.present_cycle + 1
          && (!granted || polls[i].txn.hs_cycle < writer.txn.hs_cycle)) begin
        count[polls[i].txn.port]++;
        if (count[polls[i].txn.port] > worst) worst = count[polls[i].txn.port];
      end
    return worst;
  endfunction

  task automatic flag_poll();
    for (int k = 0; k < 2; k++) begin
      logic [39:0] x;
      fsb_op polls [$];
      fsb_op store;
      bit granted;
      int passed;
      longint waited;
      x = coherent_addr(470 + k);
      if (k == 1) begin
        op(0, OP_LOAD, x);
        op(1, OP_LOAD, x);
        wait_idle();
      end
      for (int i = 0; i < 48; i++) begin
        fsb_op o;
        o = new(OP_READ_ONCE, x);
        o.id = i % 2;
        polls.push_back(o);
        model.push(IO, o);
      end
      for (int i = 0; i < 40; i++) op(3, OP_LOAD, coherent_addr(480 + 40 * k + i));
      cycles(80);
      store = new(OP_STORE, x);
      model.push(0, store);
      await_grant(store, 4000, granted);
      waited = granted ? store.txn.hs_cycle - store.txn.present_cycle : 4000;
      passed = polls_past(polls, store, granted);
      model.note($sformatf("flag poll %0d: c0's %s waited %0d cycles, %0d polls of X went first",
                           k, store.txn.kind.name(), waited, passed));
      if (!granted || waited > 2 * FLAG_POLL_CYCLES || passed > 1)
        model.fail($sformatf("c0's %s of %010h starved: %0d cycles from presenting to grant with %0d io ReadOnce of the line granted meanwhile (bounds %0d cycles, one poll)",
                             store.txn.kind.name(), x, waited, passed, 2 * FLAG_POLL_CYCLES));
      wait_idle();
    end
    // the same with the roles turned: c1 and c2 poll X with ReadOnce while io waits to write it
    begin
      logic [39:0] x;
      fsb_op polls [$];
      fsb_op write;
      bit granted;
      int passed;
      longint waited;
      x = coherent_addr(472);
      for (int i = 0; i < 24; i++) for (int c = 1; c < 3; c++) begin
        fsb_op o;
        o = new(OP_READ_ONCE, x);
        polls.push_back(o);
        model.push(c, o);
      end
      for (int i = 0; i < 40; i++) op(3, OP_LOAD, coherent_addr(560 + i));
      cycles(80);
      write = new(OP_WRITE_UNIQUE, x);
      model.push(IO, write);
      await_grant(write, 4000, granted);
      waited = granted ? write.txn.hs_cycle - write.txn.present_cycle : 4000;
      passed = polls_past(polls, write, granted);
      model.note($sformatf("flag poll 2: io's WriteUnique waited %0d cycles, at most %0d polls of one port went first", waited, passed));
      if (!granted || waited > 3 * FLAG_POLL_CYCLES || passed > 1)
        model.fail($sformatf("io's WriteUnique of %010h starved: %0d cycles from presenting to grant, %0d ReadOnce of one port granted meanwhile (bounds %0d cycles, one poll of each port)",
                             x, waited, passed, 3 * FLAG_POLL_CYCLES));
      wait_idle();
    end
  endtask

  // c0 holds X in the table with rready low, and c1, just granted Y, becomes the last grantee. c1
  // then waits for X and reserves it, and c2 starts to wait for X a few cycles later. Round robin
  // after c1 favours c2, so only the reservation gets c1 its grant of X first. Nothing else may
  // be granted from Y's grant until X's entry retires, or the pointer would move. Round 1 uses
  // ReadUnique.
  task automatic reservation_after_grant();
    for (int k = 0; k < 2; k++) begin
      logic [39:0] x;
      logic [39:0] y;
      fsb_op hold;
      fsb_op first;
      fsb_op reserving;
      fsb_op later;
      bit granted;
      longint released;
      x = coherent_addr(610 + 2 * k);
      y = coherent_addr(611 + 2 * k);

      model.r_block[0] = 1;
      hold = new(OP_LOAD, x);
      model.push(0, hold);
      await_grant(hold, 100, granted);
      if (!granted) model.fail($sformatf("reservation round %0d: c0's read of %010h not granted", k, x));
      cycles(3);
      first = new(OP_LOAD, y);
      model.push(1, first);
      await_grant(first, 100, granted);
      if (!granted) model.fail($sformatf("reservation round %0d: c1's read of %010h not granted", k, y));

      cycles(3 + 2 * k);
      reserving = new(k == 0 ? OP_LOAD : OP_STORE, x);
      model.push(1, reserving);
      cycles(4);
      later = new(k == 0 ? OP_LOAD : OP_STORE, x);
      model.push(2, later);
      cycles(12);

      released = model.bus_cycle;
      for (int p = 0; p < 5; p++)
        if (first.txn == null || model.last_grant[p] > first.txn.hs_cycle)
          model.fail($sformatf("reservation round %0d: port %0d was granted at %0d, after c1's grant of Y, so the pointer moved",
                               k, p, model.last_grant[p]));
      if (reserving.txn == null || later.txn == null || reserving.txn.present_cycle < 0 || later.txn.present_cycle <= reserving.txn.present_cycle)
        model.fail($sformatf("reservation round %0d: c1 and c2 did not both present X in order before %0d", k, released));
      model.r_block[0] = 0;
      wait_idle();

      if (reserving.txn != null && later.txn != null && !(reserving.txn.hs_cycle >= 0 && reserving.txn.hs_cycle < later.txn.hs_cycle))
        model.fail($sformatf("c2's %s of %010h granted at %0d before c1's, granted at %0d, although c1 waited for the line from %0d, three or more cycles after its grant of Y at %0d, and reserved it",
                             later.txn.kind.name(), x, later.txn.hs_cycle, reserving.txn.hs_cycle,
                             reserving.txn.present_cycle, first.txn.hs_cycle));
    end
  endtask

  function automatic string port_name(int p);
    return p == IO ? "io" : $sformatf("c%0d", p);
  endfunction

  // Every port in turn waits for X on each channel, with X in each table entry. A holder cluster
  // keeps X and the lines before it in the table with rready low, so its grant of X is the last
  // one. The waiter presents, and the port right after the holder, which round robin favours,
  // presents a few cycles later. The waiter reserved X first and must be granted it first. Entries
  // go to the lowest free one, so X takes the entry numbered by the lines the holder read before
  // it. The holder is two ports after the waiter, or three when that would be io.
  task automatic reservation_sweep();
    int round;
    round = 0;
    for (int waiter = 0; waiter < 5; waiter++) for (int aw = 0; aw < 2; aw++) for (int entry = 0; entry < 8; entry++) begin
      int holder;
      int rival;
      logic [39:0] x;
      fsb_op hold;
      fsb_op first;
      fsb_op second;
      bit granted;
      holder = (waiter + 2) % 5 == IO ? (waiter + 3) % 5 : (waiter + 2) % 5;
      rival = (holder + 1) % 5;
      x = coherent_addr(640 + 8 * round + entry);

      model.r_block[holder] = 1;
      for (int i = 0; i <= entry; i++) begin
        logic [39:0] line;
        // coherent_addr() called inside the new() arguments came out as zero in Verilator, so the
        // address is set first.
        line = coherent_addr(640 + 8 * round + i);
        hold = new(OP_LOAD, line);
        hold.id = i;
        model.push(holder, hold);
      end
      await_grant(hold, 200, granted);
      if (!granted) model.fail($sformatf("reservation sweep: %s's read of %010h behind %0d lines not granted", port_name(holder), x, entry));

      cycles(4);
      if (waiter == IO) first = new(aw ? (entry % 2 ? OP_WRITE_LINE_UNIQUE : OP_WRITE_UNIQUE) : OP_READ_ONCE, x);
      else first = new(aw ? (entry % 2 ? OP_WRITE_LINE_UNIQUE : OP_WRITE_UNIQUE) : (entry % 2 ? OP_STORE : OP_LOAD), x);
      first.id = 9;
      model.push(waiter, first);
      cycles(4);
      second = new(rival == IO ? OP_READ_ONCE : OP_LOAD, x);
      second.id = 10;
      model.push(rival, second);
      cycles(12);

      for (int p = 0; p < 5; p++)
        if (hold.txn == null || model.last_grant[p] > hold.txn.hs_cycle)
          model.fail($sformatf("reservation sweep: %s was granted at %0d, after %s's grant of %010h, so the pointer moved",
                               port_name(p), model.last_grant[p], port_name(holder), x));
      if (first.txn == null || second.txn == null || first.txn.present_cycle < 0 || second.txn.present_cycle <= first.txn.present_cycle)
        model.fail($sformatf("reservation sweep: %s and %s did not both present %010h in order", port_name(waiter), port_name(rival), x));
      model.r_block[holder] = 0;
      wait_idle();

      if (first.txn != null && second.txn != null && !(first.txn.hs_cycle >= 0 && first.txn.hs_cycle < second.txn.hs_cycle))
        model.fail($sformatf("%s's %s of %010h granted at %0d before %s's %s, granted at %0d, although %s waited for the line from %0d, behind %0d other lines of %s in the table, and reserved it",
                             port_name(rival), second.txn.kind.name(), x, second.txn.hs_cycle, port_name(waiter),
                             first.txn.kind.name(), first.txn.hs_cycle, port_name(waiter), first.txn.present_cycle,
                             entry, port_name(holder)));
      round++;
    end
    model.note($sformatf("reservation sweep: %0d rounds, every port on both channels with the line in each table entry", round));
  endtask

  // A lone io read of a line nobody wrote waits for its DRAM fill when dram_rst_n falls. If the
  // PHY had not returned the line's last beat by then, the read must end in SLVERR; otherwise it
  // may also end OKAY with the right data. The fall is stepped over the read's DFI commands and
  // over both clock phases, so that the fill pointer and the reset cross in either order.
  task automatic dram_reset_under_read();
    int refused;
    refused = 0;
    for (int k = 0; k < 24; k++) begin
      fsb_op read;
      logic [39:0] a;
      logic [23:0] word;
      bit granted;
      a = (k % 2 == 0) ? noncoherent_addr(16 + k) : coherent_addr(410 + k);
      word = dram_word(a);
      model.line_read_cmd.delete(word);
      model.line_filled.delete(word);
      read = new((k % 2 == 0) ? OP_READ_NS : OP_READ_ONCE, a);
      model.push(IO, read);
      await_grant(read, 400, granted);

      // after the handshake, after the READ, or after the PHY's return
      case (k % 3)
        0: repeat (k / 3 % 4) @(posedge dram_clk);
        1: for (int i = 0; i < 200 && !model.line_read_cmd.exists(word); i++) @(posedge dram_clk);
        default: for (int i = 0; i < 200 && !model.line_filled.exists(word); i++) @(posedge dram_clk);
      endcase
      repeat (k / 3 % 4) @(posedge dram_clk);
      #(dram_period_ns * (0.05 + 0.9 * real'((7 * k) % 24) / 24.0));
      if (!model.line_filled.exists(word) && model.bus_cycle - read.txn.hs_cycle > 4 && !read.txn.done) begin
        read.txn.must_slverr = 1;
        refused++;
      end
      dram_rst_n = 0;
      model.dram_reset();
      repeat (3 + k % 5) @(posedge dram_clk);
      dram_reset_end(0);
      wait_dram_ready();
      wait_idle();
    end
    model.note($sformatf("%0d of 24 reads were still waiting for their fill when dram_rst_n fell", refused));
    if (refused < 8) model.fail($sformatf("only %0d of 24 reads were waiting for their fill when dram_rst_n fell", refused));
    restore_unknown();
    reg_write(R_IRQ_STATUS, 64'h1F);
  endtask

  // An owner passes its dirty line for an io WriteUnique or a c1 ReadOnce and holds the CD beats while
  // dram_rst_n falls and rises, so the reset takes the dirty-line slot. Once the crossings are
  // cleared, a WriteUnique of c2 takes the lowest free slots (the lost slot's number first) for a
  // line Z that c1 holds clean and whose CR it delays, and WriteNoSnoops of c3 take more slots with
  // their W held back. Only then does the first owner send its beats, which must land in no slot. DRAM and
  // every read must then hold exactly what the later writes and c1 wrote.
  task automatic late_owner_line();
    for (int k = 0; k < 4; k++) begin
      fsb_op old_request;
      fsb_op later [$];
      logic [39:0] x;
      logic [39:0] z;
      bit granted;
      x = coherent_addr(370 + k);
      z = coherent_addr(380 + k);
      op(0, OP_STORE, x);
      op(1, OP_LOAD, z);
      wait_idle();
      drain();
      model.mark_clean();

      // first owner answers, beats held
      model.cd_block[0] = 1;
      model.readonce_dirty_pct = 100;
      old_request = new((k % 2 == 0) ? OP_WRITE_UNIQUE : OP_READ_ONCE, x);
      model.push((k % 2 == 0) ? IO : 1, old_request);
      await_grant(old_request, 400, granted);
      for (int i = 0; i < 200 && !old_request.txn.combined; i++) @(posedge clk);
      if (!old_request.txn.combined) model.fail("late owner line: the snoop of the old request was never combined");
      cycles(4);

      dram_reset_begin();
      repeat (4 + k % 2) @(posedge dram_clk);
      dram_reset_end(0);
      wait_dram_ready();

      // later writes take the slots
      model.cr_delay_min = 150;
      model.cr_delay_max = 150;
      model.w_block[3] = 1;
      for (int i = 0; i < 5; i++) begin
        fsb_op o;
        if (i == 0) o = new(OP_WRITE_UNIQUE, z);
        else o = new(OP_WRITE_NS, noncoherent_addr(40 + 4 * (k % 2) + i - 1));
        later.push_back(o);
        model.push(i == 0 ? 2 : 3, o);
        if (i == 0) begin
          await_grant(o, 400, granted);
          cycles(4);
          model.cr_delay_min = 0;
          model.cr_delay_max = 0;
        end
      end
      foreach (later[i]) await_grant(later[i], 400, granted);
      cycles(2 + 8 * (k / 2));

      // old beats, then reads while the later lines are still open
      model.cd_block[0] = 0;
      model.readonce_dirty_pct = 0;
      cycles(40);
      for (int i = 0; i < 4; i++) io_op(OP_READ_NS, noncoherent_addr(40 + 4 * (k % 2) + i));
      cycles(60);
      model.w_block[3] = 0;
      wait_idle();
      for (int i = 0; i < 4; i++) io_op(OP_READ_NS, noncoherent_addr(40 + 4 * (k % 2) + i));
      op(3, OP_LOAD, z);
      wait_idle();
      restore_unknown();
    end

    // B not awaited, because a bus reset earlier in the run may have dropped register writes
    reg_write(R_IRQ_STATUS, 64'h1F, 8'hFF, 0);
    wait_idle();
  endtask

  // c0 passes its dirty line X for an io WriteUnique and holds its CD beats back, while c1 passes its
  // dirty line Z into the write buffer for a c2 WriteUnique or a c3 ReadOnce. c0 keeps its write
  // turns while it holds, so c1's beats may go only every other cycle. c1 delays its CR until every
  // W beat is in, so that no other buffer traffic covers its waits.
  task automatic held_owner_merge();
    int delay_min;
    int delay_max;
    delay_min = model.cr_delay_min;
    delay_max = model.cr_delay_max;
    for (int k = 0; k < 2; k++) begin
      fsb_op held;
      fsb_op later;
      logic [39:0] x;
      logic [39:0] z;
      bit granted;
      x = coherent_addr(374 + 2 * k);
      z = coherent_addr(375 + 2 * k);
      op(0, OP_STORE, x);
      op(1, OP_STORE, z);
      wait_idle();

      // first owner answers, beats held
      model.cd_block[0] = 1;
      held = new(OP_WRITE_UNIQUE, x);
      model.push(IO, held);
      await_grant(held, 400, granted);
      for (int i = 0; i < 200 && !(held.txn != null && held.txn.combined); i++) @(posedge clk);
      if (held.txn == null || !held.txn.combined) model.fail("held owner merge: the snoop of the io WriteUnique was never combined");

      // second owner's line while the first one holds
      model.readonce_dirty_pct = 100;
      model.cr_delay_min = 40;
      model.cr_delay_max = 40;
      later = new((k == 0) ? OP_WRITE_UNIQUE : OP_READ_ONCE, z);
      model.push((k == 0) ? 2 : 3, later);
      await_grant(later, 400, granted);
      cycles(4);
      model.cr_delay_min = delay_min;
      model.cr_delay_max = delay_max;
      for (int i = 0; i < 200 && !(later.txn != null && later.txn.cd_cycles.size() == 8); i++) @(posedge clk);
      if (later.txn == null || later.txn.cd_cycles.size() != 8) model.fail("held owner merge: c1's line never reached the write buffer");
      model.readonce_dirty_pct = 0;
      cycles(4);

      model.cd_block[0] = 0;
      wait_idle();
      op(3, OP_LOAD, x);
      op(2, OP_LOAD, z);
      wait_idle();
    end
  endtask

  // rst_n falls around the W beats of a handful of writes, stepped over both clock phases, so that
  // the write-buffer pointers and the reset reach the DRAM side in either order. The PHY model
  // fails any READ or WRITE of a line written before the reset that no request asked for since.
  task automatic bus_reset_under_writes();
    for (int k = 0; k < 16; k++) begin
      fsb_op last;
      bit finished;
      for (int i = 0; i < 3; i++) begin
        logic [39:0] a;
        a = noncoherent_addr(16 + (4 * k + i) % 48);
        last = new(OP_WRITE_NS, a);
        model.push(IO, last);
      end
      op(k % 4, OP_WRITE_NS, noncoherent_addr(16 + (4 * k + 3) % 48));
      if (k % 2 == 0) for (int i = 0; i < 400 && (last.txn == null || !last.txn.w_done); i++) @(posedge clk);
      else await_done(last, 400, finished);
      repeat (k / 2 % 5) @(posedge clk);
      #(period_ns * (0.05 + 0.9 * real'((5 * k) % 16) / 16.0));
      rst_n = 0;
      model.bus_reset();
      repeat (4 + k % 4) @(posedge dram_clk);
      bus_reset_end();
      cycles(4);
      for (int i = 0; i < 3; i++) io_op(OP_READ_NS, noncoherent_addr(64 + (3 * k + i) % 32));
      io_op(OP_WRITE_NS, noncoherent_addr(96 + k % 32));
      wait_idle();
    end
    cycles(40);
    restore_unknown();
  endtask

  // Every port has writes granted while its master holds W back, sixteen in all to fill the write
  // buffer, and then all masters send W at once. The W beats of granted writes share the write
  // buffer's port, and no write waits for another, so with five ports in turn and a two-beat queue
  // at each port a beat is taken within a few cycles. We allow 16.
  localparam int BURST_W_WAIT = 16;

  task automatic write_burst();
    int worst;
    int writes [5];
    fsb_op burst [$];
    bit granted;
    worst = model.w_wait_worst;
    model.w_wait_worst = 0;
    model.w_gap_pct = 0;
    model.b_stall_pct = 0;
    writes = '{2, 3, 3, 4, 4};
    for (int round = 0; round < 2; round++) begin
      burst.delete();
      for (int p = 0; p < 5; p++) model.w_block[p] = 1;
      for (int p = 0; p < 5; p++) for (int i = 0; i < writes[p]; i++) begin
        fsb_op o;
        logic [39:0] a;
        a = noncoherent_addr(16 + 4 * p + i);
        o = new(OP_WRITE_NS, a);
        burst.push_back(o);
        model.push(p, o);
      end
      foreach (burst[i]) await_grant(burst[i], 200, granted);
      for (int p = 0; p < 5; p++) model.w_block[p] = 0;
      wait_idle();
    end
    model.note($sformatf("write burst: W beats waited at most %0d cycles", model.w_wait_worst));
    if (model.w_wait_worst > BURST_W_WAIT)
      model.fail($sformatf("write burst: a W beat waited %0d cycles with only W traffic, at most %0d allowed",
                           model.w_wait_worst, BURST_W_WAIT));
    if (worst > model.w_wait_worst) model.w_wait_worst = worst;
  endtask

  // Each cluster in turn reads A from the next cluster with rready held low, so that A's line goes
  // to the stall buffer, and then lets A go out on R from there. After A's first beat it holds
  // rready low again for 24 cycles and reads B from the cluster after that. B's line must go to
  // the stall buffer rather than wait for the requester's R channel.
  task automatic stalled_requester();
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    model.r_stall_pct = 0;
    model.ac_hold_pct = 0;
    for (int k = 0; k < 4; k++) begin
      logic [39:0] a;
      logic [39:0] b;
      fsb_op read_a;
      fsb_op read_b;
      longint unblock;
      int requester;
      int owner_a;
      int owner_b;
      requester = (k + 1) % 4;
      owner_a = (k + 2) % 4;
      owner_b = (k + 3) % 4;
      a = coherent_addr(440 + 2 * k);
      b = coherent_addr(441 + 2 * k);
      op(owner_a, OP_STORE, a);
      op(owner_b, OP_STORE, b);
      wait_idle();

      model.r_block[requester] = 1;
      read_a = new(OP_LOAD, a);
      read_a.id = 1;
      model.push(requester, read_a);
      for (int i = 0; i < 200 && (read_a.txn == null || read_a.txn.cd_cycles.size() < 8); i++) @(posedge clk);
      model.r_block[requester] = 0;
      for (int i = 0; i < 200 && read_a.txn.rbeats_seen == 0; i++) @(posedge clk);
      model.r_block[requester] = 1;
      read_b = new(OP_LOAD, b);
      read_b.id = 2;
      model.push(requester, read_b);
      cycles(24);
      unblock = model.bus_cycle;
      model.r_block[requester] = 0;
      wait_idle();
      if (read_b.txn.source != owner_b || !read_b.txn.combined || read_b.txn.combine_cycle >= unblock - 12)
        model.fail($sformatf("stalled requester %0d: c%0d's line of %010h was not due while c%0d held rready low",
                             k, owner_b, b, requester));
      else if (read_b.txn.cd_cycles.size() == 0 || read_b.txn.cd_cycles[0] >= unblock)
        model.fail($sformatf("stalled requester %0d: c%0d's line of %010h waited for c%0d's rready instead of going to the stall buffer (first CD beat at %0d, rready back at %0d)",
                             k, owner_b, b, requester, read_b.txn.cd_cycles.size() > 0 ? read_b.txn.cd_cycles[0] : -1, unblock));
    end
  endtask

  // test_mode bypasses every reset synchronizer, so a release of rst_n reaches the units three
  // cycles sooner (two synchronizer stages and the stage in each unit). Each port alone presents a
  // request from the first cycle after the release, once in each mode, and its first handshake must
  // come exactly three cycles earlier in test mode.
  task automatic test_mode_reset();
    longint functional [5];
    longint bypassed [5];
    drain();
    model.mark_clean();
    for (int p = 0; p < 5; p++) for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      model.test_mode = mode;
      bus_reset_begin();
      cycles(4);
      if (p == IO) reg_read_async(R_ID);
      else op(p, OP_MAKE_UNIQUE, coherent_addr(500 + p));
      bus_reset_end();
      wait_idle();
      if (mode == 0) functional[p] = model.first_hs[p];
      else bypassed[p] = model.first_hs[p];
    end
    test_mode = 1'b0;
    model.test_mode = 0;
    for (int p = 0; p < 5; p++)
      if (bypassed[p] != functional[p] - 3)
        model.fail($sformatf("port %0d: first handshake %0d edges after rst_n rose in test mode, %0d in functional mode, expected three fewer",
                             p, bypassed[p], functional[p]));
    model.note($sformatf("first handshakes after rst_n, functional and test mode: %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d edges",
                         functional[0], bypassed[0], functional[1], bypassed[1], functional[2], bypassed[2],
                         functional[3], bypassed[3], functional[4], bypassed[4]));
  endtask

  task automatic reg_read_async(logic [15:0] offset);
    fsb_op o;
    o = new(OP_REG_READ, REG_BASE | 40'(offset));
    o.len = 0;
    model.push(IO, o);
  endtask

  // WB_WATERMARK is 1 while io and c3 stream ReadNoSnoop. Eight writes granted mid-stream hold
  // more than one slot until the seventh has drained, so once their W beats are in (plus eight
  // DRAM cycles for the crossings) the sequencer must drain them ahead of the waiting reads,
  // except that a waiting read goes after four write lines. In that window every READ line must
  // therefore follow at least four write lines since the READ line before it. We allow one READ
  // line that breaks this, for a line already taken when the watermark crossed.
  task automatic watermark_drain();
    fsb_op reads [$];
    fsb_op writes [$];
    longint drains [$];
    longint complete;
    int ahead;
    int turns;
    int since_read;
    bit granted;
    reg_write(R_CONTROL, 64'h1);
    model.line_log_cycle.delete();
    model.line_log_write.delete();
    model.log_lines = 1;
    for (int i = 0; i < 40; i++) begin
      fsb_op o;
      logic [39:0] a;
      a = noncoherent_addr(64 + i);
      model.line_read_cmd.delete(dram_word(a));
      o = new(OP_READ_NS, a);
      reads.push_back(o);
      model.push((i % 4 == 3) ? 3 : IO, o);
    end
    await_grant(reads[11], 400, granted);
    for (int c = 0; c < 3; c++) for (int i = 0; i < 3; i++) if (writes.size() < 8) begin
      fsb_op o;
      logic [39:0] a;
      a = noncoherent_addr(16 + 3 * c + i);
      model.line_write_cmd.delete(dram_word(a));
      o = new(OP_WRITE_NS, a);
      writes.push_back(o);
      model.push(c, o);
    end
    wait_idle();
    model.log_lines = 0;
    reg_write(R_CONTROL, CONTROL_RESET);

    complete = -1;
    foreach (writes[i]) begin
      logic [23:0] word;
      word = dram_word(writes[i].addr);
      if (writes[i].txn.w_done_dram > complete) complete = writes[i].txn.w_done_dram;
      if (!model.line_write_cmd.exists(word)) model.fail($sformatf("watermark: no DFI WRITE of %010h", writes[i].addr));
      else drains.push_back(model.line_write_cmd[word]);
    end
    if (drains.size() < 8) return;
    drains.sort();
    complete += 8;
    ahead = 0;
    turns = 0;
    since_read = 0;
    foreach (model.line_log_cycle[i]) begin
      if (model.line_log_write[i]) begin
        since_read++;
        continue;
      end
      if (model.line_log_cycle[i] > complete && model.line_log_cycle[i] < drains[6]) begin
        if (since_read < 4) ahead++;
        else turns++;
      end
      since_read = 0;
    end
    model.note($sformatf("watermark: writes complete by DRAM cycle %0d, seventh drained at %0d, %0d READ lines between after four write lines, %0d after fewer",
                         complete, drains[6], turns, ahead));
    if (ahead > 1)
      model.fail($sformatf("watermark: %0d READ lines went ahead of writes above WB_WATERMARK with fewer than four write lines before them", ahead));
  endtask

  task automatic check_line(laddr_t line);
    line_t seen;
    seen = model.dram_line(line);
    if (!model.unchecked(line) && seen !== model.mem[line])
      model.fail($sformatf("DRAM line %010h holds %0128h, expected %0128h", {line, 6'd0}, seen, model.mem[line]));
  endtask

  // four clusters and the I/O port on a handful of lines at once
  task automatic run_contention();
    model.pool_lines = 3;
    for (int round = 0; round < 16; round++) begin
      for (int c = 0; c < 4; c++) begin
        op(c, (round + c) % 3 == 0 ? OP_STORE : OP_LOAD, coherent_addr(round % 2));
        op(c, OP_READ_ONCE, coherent_addr(2));
      end
      io_op(OP_READ_ONCE, coherent_addr(round % 2));
      io_op(OP_WRITE_UNIQUE, coherent_addr(2));
    end
    wait_idle();
    random_traffic(250);
    wait_idle();

    // write buffer full
    reg_write(R_CONTROL, 64'h3F);
    for (int c = 0; c < 4; c++) for (int i = 0; i < 6; i++) op(c, OP_STORE, coherent_addr(40 + 6 * c + i));
    wait_idle();
    for (int i = 0; i < 40; i++) io_op(OP_READ_NS, noncoherent_addr(64 + i % 32));
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) op(c, OP_READ_NS, noncoherent_addr(96 + 8 * c + i));
      for (int i = 0; i < 10; i++) op(c, OP_WRITE_NS, noncoherent_addr(16 * c + i));
      for (int i = 0; i < 6; i++) op(c, OP_EVICT, coherent_addr(40 + 6 * c + i));
    end
    wait_idle();

    // watermark zero
    reg_write(R_CONTROL, 64'h00);
    random_traffic(100);
    wait_idle();
    reg_write(R_CONTROL, CONTROL_RESET);

    writeback_beside_blocked_read();
    flag_poll();
    reservation_after_grant();
    reservation_sweep();
    watermark_drain();
    drain_after_freed_slot();
    reservation_busy_port();
  endtask

  // c3's ReadOnce Q of X is answered from DRAM and c3 holds its RACK, so Q stays in the table after
  // its dirty-line slot was freed. c1's WriteUnique Z of Y then takes slots, one of which can carry
  // the number of Q's freed slot, and c0 holds Z's snoop. io's WriteNoSnoop W1 of X must drain
  // while Z still waits, and c2's WriteNoSnoop W2 of X, granted after W1's B and Q's RACK, must
  // land over it in DRAM. Round 1 starts with one more slot in use. With no read waiting, W1 needs
  // only the crossing and a row activation, so 200 cycles leave room for a refresh as well.
  localparam int FREED_SLOT_DRAIN_CYCLES = 200;

  task automatic drain_after_freed_slot();
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    model.ac_hold_pct = 0;
    model.r_stall_pct = 0;
    model.b_stall_pct = 0;
    model.w_gap_pct = 0;
    model.evict_on_snoop_pct = 0;
    for (int k = 0; k < 2; k++) begin
      logic [39:0] x;
      logic [39:0] y;
      logic [23:0] word;
      fsb_op read_q;
      fsb_op write_z;
      fsb_op write_1;
      fsb_op write_2;
      fsb_op spare;
      bit granted;
      bit finished;
      longint since;
      x = coherent_addr(1400 + 4 * k);
      y = coherent_addr(1401 + 4 * k);
      word = dram_word(x);
      drain();

      if (k == 1) begin
        spare = new(OP_WRITE_NS, noncoherent_addr(70));
        model.w_block[3] = 1;
        model.push(3, spare);
        await_grant(spare, 100, granted);
      end

      // Q answered without data, RACK held
      model.rack_block[3] = 1;
      read_q = new(OP_READ_ONCE, x);
      model.push(3, read_q);
      for (int i = 0; i < 400 && (read_q.txn == null || read_q.txn.rbeats_seen < 8); i++) @(posedge clk);
      if (read_q.txn == null || read_q.txn.rbeats_seen < 8 || read_q.txn.source >= 0) begin
        model.fail($sformatf("freed slot round %0d: c3's ReadOnce of %010h was not answered from DRAM", k, x));
        model.rack_block[3] = 0;
        model.w_block[3] = 0;
        wait_idle();
        continue;
      end

      // Z's snoop held at c0 after its B
      model.ac_block[0] = 1;
      write_z = new(OP_WRITE_UNIQUE, y);
      model.push(1, write_z);
      await_done(write_z, 300, finished);
      if (!finished) model.fail($sformatf("freed slot round %0d: c1's WriteUnique of %010h had no B while c0 held its snoop", k, y));

      // W1 must drain while Z waits
      model.line_write_cmd.delete(word);
      write_1 = new(OP_WRITE_NS, x);
      write_1.full = 1;
      model.push(IO, write_1);
      await_done(write_1, 300, finished);
      if (!finished) model.fail($sformatf("freed slot round %0d: io's WriteNoSnoop of %010h had no B in 300 cycles", k, x));
      since = model.bus_cycle;
      for (int i = 0; i < FREED_SLOT_DRAIN_CYCLES && !model.line_write_cmd.exists(word); i++) @(posedge clk);
      if (!model.line_write_cmd.exists(word))
        model.fail($sformatf("io's WriteNoSnoop of %010h not written to DRAM %0d cycles after its B (at %0d), while c0 holds the snoop of c1's WriteUnique of the unrelated line %010h: a write waits only for a dirty-line slot of its own line, and not once that slot is freed",
                             x, FREED_SLOT_DRAIN_CYCLES, since, y));

      // Q retires, then W2
      model.rack_block[3] = 0;
      await_done(read_q, 100, finished);
      if (!finished) model.fail($sformatf("freed slot round %0d: c3's ReadOnce of %010h did not retire at its RACK", k, x));
      model.line_write_cmd.delete(word);
      write_2 = new(OP_WRITE_NS, x);
      write_2.use_mask = 1;
      write_2.mask = '1;
      model.push(2, write_2);
      await_done(write_2, 300, finished);
      if (!finished) model.fail($sformatf("freed slot round %0d: c2's WriteNoSnoop of %010h had no B in 300 cycles", k, x));
      for (int i = 0; i < FREED_SLOT_DRAIN_CYCLES && !model.line_write_cmd.exists(word); i++) @(posedge clk);
      model.ac_block[0] = 0;
      model.w_block[3] = 0;
      drain();

      if (write_1.txn.b_cycle < 0 || write_2.txn.hs_cycle <= write_1.txn.b_cycle)
        model.fail($sformatf("freed slot round %0d: c2's WriteNoSnoop of %010h was not granted after io's B", k, x));
      else if (model.dram_line(x[39:6]) !== write_2.txn.wdata)
        model.fail($sformatf("DRAM line %010h does not hold c2's WriteNoSnoop (AW at %0d) over io's (B at %0d)%s: a write whose B handshake came before the AW handshake of another write of the same line must reach DRAM first",
                             x, write_2.txn.hs_cycle, write_1.txn.b_cycle,
                             model.dram_line(x[39:6]) === write_1.txn.wdata ? ", it holds io's line" : ""));
    end
  endtask

  // c1 holds X dirty and c2's ReadUnique of X waits in c1's AC register. c1 writes X back twice
  // before it takes the snoop: WriteClean with every strobe, then, after a store, WriteBack of the
  // stored bytes only. Both join c2's dirty-line slot, so DRAM and c2 must see the WriteBack's
  // bytes over the WriteClean's line.
  task automatic writeback_pair_join();
    mask_t masks [2];
    masks = '{64'h00FF_0000_0000_F00F, 64'hF000_0000_3C00_0000};
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    model.ac_hold_pct = 0;
    model.r_stall_pct = 0;
    model.b_stall_pct = 0;
    model.evict_on_snoop_pct = 0;
    for (int k = 0; k < 2; k++) begin
      logic [39:0] x;
      fsb_op read;
      fsb_op clean;
      fsb_op store;
      fsb_op back;
      bit granted;
      bit finished;
      line_t want;
      line_t seen;
      x = coherent_addr(1410 + k);
      op(1, OP_STORE_LINE, x);
      wait_idle();

      model.ac_block[1] = 1;
      read = new(OP_STORE, x);
      model.push(2, read);
      await_grant(read, 200, granted);
      clean = new(OP_CLEAN, x);
      clean.eager = 1;
      store = new(OP_STORE, x);
      store.eager = 1;
      store.use_mask = 1;
      store.mask = masks[k];
      back = new(OP_EVICT, x);
      back.eager = 1;
      back.use_mask = 1;
      back.mask = masks[k];
      model.push(1, clean);
      model.push(1, store);
      model.push(1, back);
      await_done(back, 300, finished);
      if (!finished)
        model.fail($sformatf("c1's WriteBack of %010h had no B in 300 cycles while c2's snoop of the line waited at c1: a write-back never waits for a snoop",
                             x));
      model.ac_block[1] = 0;
      wait_idle();

      if (!granted || clean.txn == null || back.txn == null || clean.txn.kind != K_WRITE_CLEAN || back.txn.kind != K_WRITE_BACK
          || !clean.txn.redirected || !back.txn.redirected || !back.txn.done) begin
        model.fail($sformatf("write-back pair round %0d: c1's WriteClean and WriteBack of %010h did not both join c2's ReadUnique", k, x));
        continue;
      end
      want = merge(clean.txn.wdata, back.txn.wdata, back.txn.wstrb);
      if (read.txn.rdata_line !== want)
        model.fail($sformatf("c2's ReadUnique of %010h was served %0128h, expected c1's WriteBack (strobes %016h) over its WriteClean %0128h: both write-backs joined c2's dirty-line slot and both must reach DRAM",
                             x, read.txn.rdata_line, back.txn.wstrb, want));
      drain();
      seen = model.dram_line(x[39:6]);
      if (seen !== want)
        model.fail($sformatf("DRAM line %010h holds %0128h, expected c1's WriteBack (strobes %016h) over its WriteClean %0128h: both write-backs joined c2's dirty-line slot and both must reach DRAM",
                             x, seen, back.txn.wstrb, want));
    end
  endtask

  // cycles from io's WriteUnique to the first of the other two requests, and from that to the second
  localparam int MERGE_LEAD [4] = '{5, 4, 3, 6};
  localparam int MERGE_STEP [4] = '{0, 1, 3, -2};
  localparam int CLEAN_LEAD [4] = '{0, 1, 4, 5};
  localparam int CLEAN_STEP [4] = '{-3, 0, 2, 4};

  // Owner lines for an idle R channel while another owner's CD beats go into the write buffer.
  // Every beat of such a line must reach R in the third cycle after its CD handshake, which the
  // R beat check of the model holds to. The request offsets are stepped so that the two owners'
  // beats overlap in several phases.
  task automatic owner_beats_to_r();
    int measured;
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    model.ac_hold_pct = 0;
    model.r_stall_pct = 0;
    model.evict_on_snoop_pct = 0;
    model.readonce_dirty_pct = 100;
    model.shared_dirty_pct = 100;

    // c3 passes X dirty to c0's ReadOnce while c1 passes V dirty for a ReadOnce of io or c2
    for (int k = 0; k < 6; k++) begin
      logic [39:0] x;
      logic [39:0] v;
      fsb_op read;
      fsb_op other;
      x = coherent_addr(1420 + 2 * k);
      v = coherent_addr(1421 + 2 * k);
      op(3, OP_STORE, x);
      op(1, OP_STORE, v);
      wait_idle();
      measured = model.c2c_first_beat_count;
      read = new(OP_READ_ONCE, x);
      other = new(OP_READ_ONCE, v);
      if (k < 2) begin
        model.push(k % 2 ? 2 : IO, other);
        cycles(2 - k);
        model.push(0, read);
      end else begin
        model.push(0, read);
        cycles(k - 2);
        model.push(k % 2 ? 2 : IO, other);
      end
      wait_idle();
      owner_line_measured("beside a merge", read, 3, measured);
    end

    // io's WriteUnique of Z and ReadOnce of X take c3's and c1's dirty lines into the write
    // buffer around c3's line of Y for c0's ReadShared. A negative step presents the ReadOnce first.
    for (int k = 0; k < 4; k++) begin
      logic [39:0] x;
      logic [39:0] y;
      logic [39:0] z;
      fsb_op write;
      fsb_op read;
      fsb_op once;
      x = coherent_addr(1440 + 4 * k);
      y = coherent_addr(1441 + 4 * k);
      z = coherent_addr(1442 + 4 * k);
      op(3, OP_STORE, z);
      op(3, OP_STORE, y);
      op(1, OP_STORE, x);
      wait_idle();
      measured = model.c2c_first_beat_count;
      write = new(OP_WRITE_UNIQUE, z);
      read = new(OP_LOAD, y);
      once = new(OP_READ_ONCE, x);
      model.push(IO, write);
      cycles(MERGE_LEAD[k]);
      if (MERGE_STEP[k] < 0) begin
        model.push(IO, once);
        cycles(-MERGE_STEP[k]);
        model.push(0, read);
      end else begin
        model.push(0, read);
        cycles(MERGE_STEP[k]);
        model.push(IO, once);
      end
      wait_idle();
      owner_line_measured("behind a dirty line of its owner", read, 3, measured);
    end

    // c0's line for c3's ReadOnce while c1 passes A for io's WriteUnique and c3 passes C for c2's
    // CleanUnique. A negative step presents the CleanUnique first.
    for (int k = 0; k < 4; k++) begin
      logic [39:0] a;
      logic [39:0] b;
      logic [39:0] c;
      fsb_op write;
      fsb_op clean;
      fsb_op read;
      a = coherent_addr(1460 + 4 * k);
      b = coherent_addr(1461 + 4 * k);
      c = coherent_addr(1462 + 4 * k);
      op(1, OP_STORE, a);
      op(0, OP_STORE, b);
      op(3, OP_STORE, c);
      wait_idle();
      model.shared_dirty_pct = 0;
      op(2, OP_LOAD, c);
      wait_idle();
      model.shared_dirty_pct = 100;
      measured = model.c2c_first_beat_count;
      write = new(OP_WRITE_UNIQUE, a);
      clean = new(OP_STORE, c);
      read = new(OP_READ_ONCE, b);
      model.push(IO, write);
      cycles(CLEAN_LEAD[k]);
      if (CLEAN_STEP[k] < 0) begin
        model.push(2, clean);
        cycles(-CLEAN_STEP[k]);
        model.push(3, read);
      end else begin
        model.push(3, read);
        cycles(CLEAN_STEP[k]);
        model.push(2, clean);
      end
      wait_idle();
      if (clean.txn == null || clean.txn.kind != K_CLEAN_UNIQUE || clean.txn.source != 3)
        model.fail($sformatf("owner beats round %0d: c2's store to %010h did not take c3's dirty line with CleanUnique", k, c));
      owner_line_measured("beside a CleanUnique", read, 0, measured);
    end
    model.readonce_dirty_pct = 0;
    model.shared_dirty_pct = 50;
  endtask

  // The R beat check measures a line only when R was idle at its first CD beat, so a round that
  // measured nothing has not tested the rule.
  task automatic owner_line_measured(string what, fsb_op read, int owner, int measured);
    if (read.txn == null || read.txn.source != owner || !read.txn.combined)
      model.fail($sformatf("owner beats %s: %s was not served by c%0d", what, read.txn == null ? "read" : read.txn.describe(), owner));
    else if (model.c2c_first_beat_count == measured)
      model.fail($sformatf("owner beats %s: c%0d's line for %s was not measured, R was not idle at its first CD beat",
                           what, owner, read.txn.describe()));
  endtask

  // skewed snoop responses, stalled requesters, busy snoop channels
  task automatic run_stall();
    model.cr_delay_min = 0;
    model.cr_delay_max = 12;
    model.r_stall_pct = 45;
    model.b_stall_pct = 30;
    model.ac_hold_pct = 10;
    model.w_gap_pct = 20;
    model.pool_lines = 10;
    for (int c = 0; c < 4; c++) for (int i = 0; i < 6; i++) op(c, OP_STORE, coherent_addr(20 + 6 * c + i));
    wait_idle();
    for (int i = 0; i < 6; i++) for (int c = 0; c < 4; c++) op(c, OP_LOAD, coherent_addr(20 + 6 * ((c + 1) % 4) + i));
    wait_idle();
    random_traffic(250);
    wait_idle();

    stalled_requester();
    write_burst();
    owner_beats_to_r();
    fifth_write();
    w_after_read();
  endtask

  task automatic run_bus_reset();
    logic [63:0] v;
    random_traffic(120);
    cycles(400);
    bus_reset(9, 1);
    cycles(60);
    wait_idle();
    drain();
    model.mark_clean();
    restore_unknown();
    random_traffic(100);
    cycles(300);
    bus_reset(4, 1);
    wait_idle();
    restore_unknown();
    random_traffic(80);
    wait_idle();

    // bus reset during a timing write
    reg_write(R_TIMING1, {34'd0, 3'd2, 4'd2, 4'd1, 7'd10, 12'd900});
    random_traffic(30);
    cycles(100);
    reg_write(R_TIMING0, 64'h8489_2644, 8'hFF, 0);
    cycles(3);
    bus_reset(5, 0);
    wait_dram_ready();
    reg_read(R_TIMING0, v);
    reg_read(R_TIMING1, v);
    wait_idle();
    restore_unknown();

    // bus reset inside a DRAM reset
    random_traffic(40);
    cycles(150);
    dram_reset_begin();
    cycles(20);
    bus_reset(6, 0);
    cycles(30);
    dram_reset_end(0);
    wait_dram_ready();
    wait_idle();
    restore_unknown();
    random_traffic(40);
    cycles(150);
    dram_reset_begin();
    cycles(10);
    bus_reset_begin();
    cycles(40);
    dram_reset_end(0);
    cycles(5);
    bus_reset_end();
    wait_dram_ready();
    wait_idle();
    restore_unknown();
    random_traffic(60);
    wait_idle();

    bus_reset_under_writes();
    late_owner_line();
  endtask

  // Traffic keeps arriving through each DRAM reset: requests granted well inside it get SLVERR,
  // and those granted after it are served normally
  task automatic run_dram_reset();
    logic [63:0] v;
    reg_write(R_TIMING0, {30'd0, 4'd3, 4'd2, 4'd3, 4'd3, 5'd14, 5'd8, 4'd5, 4'd5});
    reg_write(R_TIMING1, {34'd0, 3'd2, 4'd3, 4'd2, 7'd14, 12'd600});
    random_traffic(160);
    cycles(350);
    dram_reset_begin();
    cycles(30);
    reg_read(R_STATUS, v);
    reg_write(R_TIMING0, 64'h8489_2644);
    reg_read(R_TIMING0, v);
    cycles(60);
    dram_reset_end(0);
    wait_dram_ready();
    reg_read(R_TIMING0, v);
    reg_read(R_TIMING1, v);
    wait_idle();
    restore_unknown();

    random_traffic(120);
    cycles(250);
    dram_reset_begin();
    repeat (12) @(posedge dram_clk);
    dram_reset_end(1);
    wait_dram_ready();
    wait_idle();
    reg_read(R_LOST, v);
    if (model.slverr_writes > 0 && v[15:0] == 0) model.fail("LOST_WRITES is zero after writes were answered SLVERR");
    restore_unknown();
    op(1, OP_READ_ONCE, coherent_addr(5));
    io_op(OP_READ_NS, noncoherent_addr(3));
    random_traffic(60);
    wait_idle();
    reg_write(R_LOST, 64'h0);
    reg_read(R_LOST, v);
    reg_write(R_IRQ_STATUS, 64'h1F);
    reg_read(R_IRQ_STATUS, v);

    // DRAM resets under a read stream
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 12; i++) io_op(OP_READ_NS, noncoherent_addr(64 + (5 * k + i) % 32));
      for (int c = 0; c < 4; c++) for (int i = 0; i < 6; i++) op(c, OP_READ_NS, noncoherent_addr(96 + 8 * c + (k + i) % 8));
      cycles(20 + 7 * k);
      dram_reset_begin();
      repeat (8 + k) @(posedge dram_clk);
      dram_reset_end(0);
      wait_dram_ready();
      wait_idle();
    end
    reg_write(R_IRQ_STATUS, 64'h1F);

    // DRAM resets while WriteUniques merge dirty lines snooped from another cluster, with
    // slow write data so that beats of a line the reset took arrive after it
    model.w_gap_pct = 60;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) op(0, OP_STORE, coherent_addr(200 + 4 * k + i));
      wait_idle();
      for (int i = 0; i < 4; i++) op(1, OP_WRITE_UNIQUE, coherent_addr(200 + 4 * k + i));
      for (int i = 0; i < 4; i++) op(2, OP_STORE, coherent_addr(240 + 4 * k + i));
      for (int i = 0; i < 4; i++) op(3, OP_WRITE_UNIQUE, coherent_addr(280 + 4 * k + i));
      cycles(2 + 3 * k);
      dram_reset_begin();
      repeat (4 + k % 3) @(posedge dram_clk);
      dram_reset_end(0);
      for (int i = 0; i < 4; i++) op(2, OP_WRITE_UNIQUE, coherent_addr(320 + 4 * k + i));
      wait_dram_ready();
      wait_idle();
      restore_unknown();
    end
    model.w_gap_pct = 0;
    reg_write(R_IRQ_STATUS, 64'h1F);

    dram_reset_under_read();
    reset_under_buffer_writes();
  endtask

  // DRAM timing changed under traffic, the PHY model checks the new values
  task automatic run_timing();
    logic [63:0] t0, t1, v;
    random_traffic(150);
    cycles(300);
    t0 = {30'd0, 4'd3, 4'd2, 4'd3, 4'd3, 5'd14, 5'd8, 4'd5, 4'd5};
    t1 = {34'd0, 3'd2, 4'd3, 4'd2, 7'd14, 12'd600};
    reg_write(R_TIMING0, t0, 8'hFF, 0);
    reg_write(R_TIMING1, t1, 8'hFF, 0);
    cycles(500);
    wait_idle();
    reg_read(R_TIMING0, v);
    reg_read(R_TIMING1, v);
    random_traffic(120);
    cycles(200);
    reg_write(R_TIMING0, 64'h0000_0000_FF, 8'h01, 0);
    reg_write(R_TIMING0, {30'd0, 4'd2, 4'd1, 4'd2, 4'd2, 5'd9, 5'd6, 4'd3, 4'd3}, 8'hFF, 0);
    reg_write(R_TIMING1, {34'd0, 3'd2, 4'd2, 4'd1, 7'd10, 12'd300}, 8'hFF, 0);
    wait_idle();
    random_traffic(120);
    wait_idle();
    reg_read(R_TIMING0, v);
    reg_read(R_TIMING1, v);

    // CAS latency 3 and 2.5, uneven bank timings
    reg_write(R_TIMING0, {30'd0, 4'd1, 4'd1, 4'd1, 4'd1, 5'd31, 5'd3, 4'd2, 4'd2}, 8'hFF, 0);
    reg_write(R_TIMING1, {34'd0, 3'd3, 4'd3, 4'd2, 7'd12, 12'd500}, 8'hFF, 0);
    random_traffic(60);
    wait_idle();
    reg_write(R_TIMING0, {30'd0, 4'd2, 4'd15, 4'd15, 4'd15, 5'd4, 5'd31, 4'd15, 4'd15}, 8'hFF, 0);
    reg_write(R_TIMING1, {34'd0, 3'd6, 4'd4, 4'd3, 7'd127, 12'd4000}, 8'hFF, 0);
    random_traffic(60);
    wait_idle();

    // a short tREFI under traffic, long enough for a period one cycle off to drift out
    reg_write(R_TIMING0, TIMING0_RESET);
    reg_write(R_TIMING1, {34'd0, 3'd2, 4'd2, 4'd1, 7'd10, 12'd80});
    random_traffic(40);
    cycles(6000);
    wait_idle();
    reg_write(R_TIMING1, TIMING1_RESET);

    latency_change();
    refresh_after_precharge();
  endtask

  // Three clusters stream WriteNoSnoops to other lines, so that more than WB_WATERMARK (the reset
  // value) slots stay in use, and io reads four lines that nobody writes, one after the other.
  // Above the watermark a waiting read still goes after at most four write lines. We count the
  // write lines whose first WRITE falls between a read's AR handshake and its READ, and allow two
  // more than four: a line whose PRECHARGE or ACTIVATE came before the handshake, and one that
  // starts while the read passes the bus side and the crossing.
  localparam int STREAM_WRITE_LINES = 6;

  task automatic read_beside_write_stream();
    fsb_op reads [4];
    longint granted_at [4];
    logic [63:0] v;
    int worst;
    int behind;
    bit granted;
    bit finished;
    reg_write(R_CONTROL, CONTROL_RESET);
    for (int i = 0; i < 64; i++) for (int c = 0; c < 3; c++)
      op(c, OP_WRITE_NS, {14'd0, 13'(110 + c), 2'(i % 4), 5'(i / 4), 6'd0});

    // above the watermark
    v = 0;
    cycles(60);
    for (int i = 0; i < 20 && v[13:8] <= CONTROL_RESET[5:0]; i++) reg_read(R_STATUS, v);
    if (v[13:8] <= CONTROL_RESET[5:0]) begin
      model.fail($sformatf("write stream: STATUS shows %0d slots in use, never above WB_WATERMARK %0d",
                           v[13:8], CONTROL_RESET[5:0]));
      wait_idle();
      return;
    end

    model.line_log_cycle.delete();
    model.line_log_write.delete();
    model.log_lines = 1;
    foreach (reads[k]) begin
      logic [39:0] a;
      a = noncoherent_addr(124 + k);
      model.line_read_cmd.delete(dram_word(a));
      reads[k] = new(OP_READ_NS, a);
      model.push(IO, reads[k]);
      await_grant(reads[k], 2000, granted);
      granted_at[k] = model.dram_cycle;
      await_done(reads[k], 8000, finished);
      cycles(20);
    end
    wait_idle();
    model.log_lines = 0;

    worst = 0;
    behind = 0;
    foreach (reads[k]) begin
      logic [23:0] word;
      int ahead;
      word = dram_word(reads[k].addr);
      if (!model.line_read_cmd.exists(word)) begin
        model.fail($sformatf("write stream: no DFI READ of %010h", reads[k].addr));
        return;
      end
      ahead = 0;
      behind = 0;
      foreach (model.line_log_cycle[i]) if (model.line_log_write[i]) begin
        if (model.line_log_cycle[i] > granted_at[k] && model.line_log_cycle[i] < model.line_read_cmd[word]) ahead++;
        if (model.line_log_cycle[i] > model.line_read_cmd[word]) behind++;
      end
      model.note($sformatf("write stream: io read %0d granted by DRAM cycle %0d, READ at %0d after %0d write lines and before %0d",
                           k, granted_at[k], model.line_read_cmd[word], ahead, behind));
      if (ahead > worst) worst = ahead;
    end
    if (worst > STREAM_WRITE_LINES)
      model.fail($sformatf("write stream: a waiting read went after %0d write lines above WB_WATERMARK, at most four (%0d from its AR handshake)",
                           worst, STREAM_WRITE_LINES));
    else if (behind < 8)
      model.fail($sformatf("write stream: only %0d write lines followed the last read, so the stream did not hold the buffer above WB_WATERMARK while the reads waited",
                           behind));
  endtask

  // WRLAT and RDDATA_EN change back and forth between 1 or 2 and 12 while io reads and three
  // clusters write. The change is written a varying number of cycles after the traffic, so that
  // it reaches the DRAM side at every point of the last lines' commands and data, and a latency
  // of 12 keeps a command's data enable pending well after its burst. The PHY model times every
  // data enable from its command with the values in force for that command.
  task automatic latency_change();
    int wrlat [4];
    int rddata_en [4];
    wrlat = '{12, 1, 12, 1};
    rddata_en = '{2, 12, 12, 2};
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < 3; i++) io_op(OP_READ_NS, noncoherent_addr(64 + (3 * k + i) % 64));
      for (int c = 0; c < 3; c++) for (int i = 0; i < 2; i++) op(c, OP_WRITE_NS, noncoherent_addr((6 * k + 2 * c + i) % 64));
      cycles(6 + 5 * (k % 9));
      reg_write(R_TIMING1, {34'd0, 3'd2, 4'(rddata_en[k % 4]), 4'(wrlat[k % 4]), 7'd10, 12'd1024});
    end
    wait_idle();
    reg_write(R_TIMING1, TIMING1_RESET);
  endtask

  // Lines on four rows of bank 3 in turn, so that nearly every line closes the bank's row with a
  // PRECHARGE, while a short tREFI makes refreshes fall due among them. The PHY model checks tRP
  // from every PRECHARGE to the next REFRESH and ACTIVATE. We run it with the reset values (tRP
  // 3) and with tRP 15, and tREFI 61 lets the refresh drift over the lines.
  task automatic refresh_after_precharge();
    logic [63:0] timing0 [2];
    timing0 = '{TIMING0_RESET, TIMING0_RESET | 64'hF0};
    for (int s = 0; s < 2; s++) begin
      reg_write(R_TIMING0, timing0[s]);
      reg_write(R_TIMING1, {34'd0, 3'd2, 4'd2, 4'd1, 7'd10, 12'd61});
      for (int i = 0; i < 96; i++) begin
        logic [39:0] a;
        a = noncoherent_addr(24 + 32 * (i % 4) + (i / 4) % 8);
        if (i % 3 == 0) io_op(OP_READ_NS, a);
        else op(i % 4, OP_WRITE_NS, a);
      end
      wait_idle();
    end
    reg_write(R_TIMING0, TIMING0_RESET);
    reg_write(R_TIMING1, TIMING1_RESET);
  endtask

  // Each reset falls 0.3 to 0.6 of a cycle after an edge at which its domain writes a buffer
  // macro: dram_rst_n after a cycle with dfi_rddata_valid (a read-buffer fill follows) and rst_n
  // after a W handshake (a write-buffer write follows). The macro models flag any enable,
  // address, data or mask input that then changes away from its port's clock edge.
  task automatic reset_under_buffer_writes();
    for (int k = 0; k < 4; k++) begin
      int seen;
      for (int i = 0; i < 8; i++) io_op(OP_READ_NS, noncoherent_addr(64 + 8 * k + i));
      seen = 0;
      for (int i = 0; i < 2000 && seen < 3 + 7 * k; i++) begin
        @(posedge dram_clk);
        if (dfi_rddata_valid === 1'b1) seen++;
      end
      if (seen < 3 + 7 * k) model.fail("buffer writes: too little read data came back from the PHY");
      #(dram_period_ns * (0.3 + 0.1 * k));
      dram_rst_n = 0;
      model.dram_reset();
      repeat (4) @(posedge dram_clk);
      dram_reset_end(0);
      wait_dram_ready();
      wait_idle();
    end
    reg_write(R_IRQ_STATUS, 64'h1F);

    for (int k = 0; k < 4; k++) begin
      int seen;
      for (int i = 0; i < 4; i++) io_op(OP_WRITE_NS, noncoherent_addr(96 + 4 * k + i));
      seen = 0;
      for (int i = 0; i < 2000 && seen < 2 + 5 * k; i++) begin
        @(posedge clk);
        if (io_wvalid === 1'b1 && io_wready === 1'b1) seen++;
      end
      if (seen < 2 + 5 * k) model.fail("buffer writes: too few W handshakes on io");
      #(period_ns * (0.3 + 0.1 * k));
      rst_n = 0;
      model.bus_reset();
      repeat (4) @(posedge dram_clk);
      bus_reset_end();
      wait_idle();
      restore_unknown();
    end
  endtask

  task automatic run_registers();
    logic [63:0] v;
    for (int r = 0; r < 8; r++) reg_read(16'(8 * r), v);
    reg_read(16'h040, v);
    reg_read(16'hFFF8, v);
    reg_write(16'h048, 64'h1);
    reg_write(16'h1F8, 64'h0, 8'h00);
    reg_write(R_CONTROL, '1);
    reg_read(R_CONTROL, v);
    reg_write(R_CONTROL, 64'h0000_0000_0000_0025);
    reg_read(R_CONTROL, v);
    reg_write(R_CONTROL, 64'h0000_0000_0000_3F0A, 8'h02);
    reg_read(R_CONTROL, v);
    reg_write(R_CONTROL, 64'h0000_0000_0000_0007, 8'h01);
    reg_read(R_CONTROL, v);
    reg_write(R_ID, 64'h1234);
    reg_write(R_STATUS, 64'h1);
    reg_write(R_LOST, 64'h0, 8'h00);
    reg_read(R_LOST, v);
    reg_read(R_ID, v);
    reg_read(R_STATUS, v);
    reg_write(R_TIMING0, TIMING0_RESET | 64'hFFFF_FFFC_0000_0000);
    reg_read(R_TIMING0, v);
    reg_write(R_TIMING1, TIMING1_RESET | 64'hFFFF_FFFF_C000_0000);
    reg_read(R_TIMING1, v);
    reg_write(R_IRQ_ENABLE, '1);
    reg_read(R_IRQ_ENABLE, v);
    reg_write(R_IRQ_STATUS, '1);
    reg_read(R_IRQ_STATUS, v);

    // unsupported request raises its bit and irq; a write without strobes clears nothing
    bad(IO, OP_BAD_READ, noncoherent_addr(1), 2'b00, 4'b0000, 3);
    wait_idle();
    cycles(20);
    reg_read(R_IRQ_STATUS, v);
    reg_write(R_IRQ_STATUS, 64'h10, 8'h00);
    reg_read(R_IRQ_STATUS, v);
    reg_write(R_IRQ_ENABLE, 64'h0F);
    cycles(20);
    reg_write(R_IRQ_ENABLE, 64'h1F);
    cycles(20);
    reg_write(R_IRQ_STATUS, 64'h10);
    reg_read(R_IRQ_STATUS, v);
    cycles(20);

    // snoop error from a CR
    model.error_cr_pct = 100;
    op(0, OP_STORE, coherent_addr(7));
    op(1, OP_LOAD, coherent_addr(7));
    wait_idle();
    model.error_cr_pct = 0;
    cycles(20);
    reg_read(R_IRQ_STATUS, v);
    reg_write(R_IRQ_ENABLE, 64'h10);
    cycles(20);
    reg_write(R_IRQ_STATUS, 64'h08);
    reg_read(R_IRQ_STATUS, v);
    reg_write(R_IRQ_ENABLE, 64'h1F);

    // PassDirty on ReadOnce
    model.readonce_dirty_pct = 100;
    op(2, OP_STORE, coherent_addr(8));
    op(3, OP_READ_ONCE, coherent_addr(8));
    io_op(OP_READ_ONCE, coherent_addr(8));
    wait_idle();
    model.readonce_dirty_pct = 0;
    cycles(20);
    reg_read(R_IRQ_STATUS, v);
    reg_write(R_IRQ_STATUS, 64'h1F);
    reg_read(R_IRQ_STATUS, v);
    cycles(20);

    // register packets keep their order behind line requests
    for (int i = 0; i < 4; i++) begin
      io_op(OP_READ_NS, noncoherent_addr(i));
      io_op(OP_WRITE_NS, noncoherent_addr(i + 4));
      reg_write(R_CONTROL, 64'(i + 8), 8'hFF, 0);
      reg_read(R_CONTROL, v);
    end
    wait_idle();
    reg_write(R_IRQ_ENABLE, 64'h0);
    reg_write(R_CONTROL, CONTROL_RESET);
    reg_read(R_STATUS, v);
    random_traffic(120);
    wait_idle();

    test_mode_reset();
  endtask

  task automatic run_unsupported();
    reg_write(R_IRQ_ENABLE, 64'h10);
    bad(0, OP_BAD_READ, noncoherent_addr(0), 2'b01, 4'b0010);
    bad(1, OP_BAD_READ, noncoherent_addr(1), 2'b00, 4'b0001);
    bad(2, OP_BAD_WRITE, noncoherent_addr(2), 2'b11, 4'b0011);
    bad(3, OP_BAD_WRITE, noncoherent_addr(3), 2'b01, 4'b0110);
    bad(IO, OP_BAD_READ, noncoherent_addr(4), 2'b00, 4'b0000, 3);
    bad(IO, OP_BAD_READ, noncoherent_addr(5), 2'b01, 4'b0001, 7);
    bad(IO, OP_BAD_WRITE, noncoherent_addr(6), 2'b01, 4'b0010, 7);
    bad(IO, OP_BAD_WRITE, noncoherent_addr(7), 2'b00, 4'b0000, 1);
    bad(IO, OP_BAD_READ, REG_BASE | 40'h8, 2'b00, 4'b0000, 7);
    bad(IO, OP_BAD_WRITE, REG_BASE | 40'h8, 2'b00, 4'b0000, 3);
    bad(IO, OP_BAD_READ, noncoherent_addr(8), 2'b11, 4'b0000, 255);
    bad(IO, OP_BAD_WRITE, noncoherent_addr(9), 2'b10, 4'b0001, 255);
    bad(IO, OP_BAD_WRITE, REG_BASE | 40'h30, 2'b00, 4'b0000, 15);
    wait_idle();
    cycles(30);

    // every unsupported encoding
    for (int d = 0; d < 4; d++) for (int n = 0; n < 16; n++) begin
      if (!cluster_ar_supported(2'(d), 4'(n))) bad((d + n) % 4, OP_BAD_READ, noncoherent_addr(n) | 40'(8 * d), 2'(d), 4'(n));
      if (n < 8 && !cluster_aw_supported(2'(d), 3'(n))) bad((d + n + 1) % 4, OP_BAD_WRITE, noncoherent_addr(n + 16), 2'(d), 4'(n));
      if (!io_supported(0, noncoherent_addr(n), 7, 2'(d), 4'(n))) bad(IO, OP_BAD_READ, noncoherent_addr(n), 2'(d), 4'(n));
      if (n < 8 && !io_supported(1, noncoherent_addr(n), 7, 2'(d), 4'(n))) bad(IO, OP_BAD_WRITE, noncoherent_addr(n + 8), 2'(d), 4'(n));
    end
    wait_idle();
    cycles(30);
    model.unsupported_pct = 10;
    random_traffic(200);
    wait_idle();
    model.unsupported_pct = 0;
    local_line_stall();
    reg_write(R_IRQ_STATUS, 64'h1F);
    cycles(30);
    reg_write(R_IRQ_ENABLE, 64'h0);
  endtask

  // A port's own R line (SLVERR beats, or the beat of a register read) that waits in the R output
  // register for rready must keep the port's R channel until its last beat is taken, so that a
  // DRAM line of the same port behind it still arrives whole, and a cluster port takes no second
  // unsupported read until then. The drop of rready is stepped over the SLVERR beats, and the
  // unsupported read over the distance to the ReadNoSnoop's grant. A lost line shows as a hang, so
  // every read has a bounded wait, and a port that lost one takes no further rounds.
  localparam int LOCAL_LINE_WAIT = 600;

  function automatic void dump_port(int port);
    case (port)
      0: g_cluster[0].u_cluster.dump();
      1: g_cluster[1].u_cluster.dump();
      2: g_cluster[2].u_cluster.dump();
      3: g_cluster[3].u_cluster.dump();
      default: u_io.dump();
    endcase
  endfunction

  function automatic fsb_op unsupported_read(logic [39:0] addr, int id);
    fsb_op o;
    o = new(OP_BAD_READ, addr);
    o.id = id;
    o.domain = 2'b00;
    o.snoop = 4'b0011;
    o.len = 7;
    return o;
  endfunction

  // the other ports may still hold a lost read
  task automatic wait_port_idle(int port);
    for (int i = 0; i < 2000 && (model.busy[port] != 0 || model.ops[port].size() != 0); i++) @(posedge clk);
  endtask

  task automatic local_line_done(int port, fsb_op line_read, fsb_op local_read, string what, string rule, inout bit lost);
    bit finished;
    await_done(line_read, LOCAL_LINE_WAIT, finished);
    if (!finished) begin
      dump_port(port);
      model.fail($sformatf("%s's %s not answered %0d cycles after the port's own %s waited in R for rready (%s)",
                           port_name(port), line_read.txn == null ? "read" : line_read.txn.describe(), LOCAL_LINE_WAIT, what, rule));
      lost = 1;
    end
    await_done(local_read, LOCAL_LINE_WAIT, finished);
    if (!finished) begin
      model.fail($sformatf("%s's %s not answered %0d cycles after it was presented (an unsupported read gets SLVERR beats, a register read its data)",
                           port_name(port), local_read.txn == null ? what : local_read.txn.describe(), LOCAL_LINE_WAIT));
      lost = 1;
    end
    model.r_hold_op[port] = null;
    if (!lost) wait_port_idle(port);
  endtask

  task automatic local_line_stall();
    bit lost [5];
    int rounds;
    lost = '{0, 0, 0, 0, 0};
    rounds = 0;
    model.r_stall_pct = 0;
    model.w_gap_pct = 0;

    // io register read answered with rready low, then a line read
    for (int k = 0; k < 4 && !lost[IO]; k++) begin
      logic [39:0] a;
      fsb_op line_read;
      fsb_op local_read;
      a = (k < 2) ? noncoherent_addr(96 + k) : coherent_addr(1090 + k);
      local_read = new(OP_REG_READ, REG_BASE | 40'(k % 2 == 0 ? R_STATUS : R_ID));
      local_read.len = 0;
      local_read.id = 5;
      line_read = new(k < 2 ? OP_READ_NS : OP_READ_ONCE, a);
      line_read.id = 6;
      model.r_hold_op[IO] = local_read;
      model.r_hold_beats[IO] = 0;
      model.r_hold_cycles[IO] = 60;
      model.push(IO, local_read);
      model.push(IO, line_read);
      local_line_done(IO, line_read, local_read, "register data", "every supported read is answered", lost[IO]);
      rounds++;
    end

    // ReadNoSnoop, then SLVERR beats stalled on c0 and io
    for (int k = 0; k < 24; k++) begin
      int port;
      logic [39:0] a;
      fsb_op line_read;
      fsb_op local_read;
      bit granted;
      port = (k % 2 == 0) ? 0 : IO;
      if (lost[port]) continue;
      a = noncoherent_addr(88 + k % 8);
      line_read = new(OP_READ_NS, a);
      line_read.id = 3;
      local_read = unsupported_read(noncoherent_addr(120), 4);
      model.push(port, line_read);
      await_grant(line_read, 200, granted);
      cycles(8 * (k / 8));
      model.r_hold_op[port] = local_read;
      model.r_hold_beats[port] = 4 + k / 2 % 4;
      model.r_hold_cycles[port] = 45;
      model.push(port, local_read);
      local_line_done(port, line_read, local_read, "SLVERR beats", "every supported read is answered", lost[port]);
      rounds++;
    end

    // two unsupported reads on c1, the first one's last beats held by rready
    for (int k = 0; k < 3 && !lost[1]; k++) begin
      fsb_op first;
      fsb_op second;
      first = unsupported_read(noncoherent_addr(121), 4);
      second = unsupported_read(noncoherent_addr(122), 5);
      model.r_hold_op[1] = first;
      model.r_hold_beats[1] = 5 + k;
      model.r_hold_cycles[1] = 12;
      model.push(1, first);
      model.push(1, second);
      local_line_done(1, first, second, "SLVERR beats", "an unsupported read gets SLVERR beats", lost[1]);
      rounds++;
    end
    model.note($sformatf("local line stall: %0d rounds, reads lost on c0 %b, c1 %b, io %b", rounds, lost[0], lost[1], lost[IO]));
  endtask

  // Each port in turn has four writes granted with bready low, so that it holds four writes
  // awaiting B, and then presents a fifth write with its W beats at once. Its AW must wait for a
  // B handshake and its W beats for its AW. On the clusters a second pass starts with an Evict,
  // which owes no W beats, and ends with a WriteClean. After the drain every line must hold its
  // own write's bytes.
  task automatic fifth_write();
    fsb_op written [$];
    int failed;
    failed = 0;
    model.w_gap_pct = 0;
    model.b_stall_pct = 0;
    for (int round = 0; round < 9 && failed == 0; round++) begin
      int port;
      bit evict_first;
      logic [39:0] shared_line;
      logic [39:0] dirty_line;
      logic [39:0] fifth_line;
      fsb_op writes [$];
      fsb_op fifth;
      bit granted;
      bit finished;
      evict_first = round >= 5;
      port = evict_first ? round - 5 : round;
      shared_line = coherent_addr(1100 + round);
      dirty_line = coherent_addr(1110 + round);
      fifth_line = evict_first ? dirty_line : noncoherent_addr(76 + round);
      if (evict_first) begin
        op(port, OP_LOAD, shared_line);
        op((port + 1) % 4, OP_LOAD, shared_line);
        op(port, OP_STORE, dirty_line);
        wait_idle();
      end

      model.b_block[port] = 1;
      for (int i = 0; i < 4; i++) begin
        fsb_op o;
        logic [39:0] a;
        a = (evict_first && i == 0) ? shared_line : noncoherent_addr(40 + 4 * round + i);
        o = new((evict_first && i == 0) ? OP_EVICT : OP_WRITE_NS, a);
        o.id = i;
        writes.push_back(o);
        model.push(port, o);
      end
      foreach (writes[i]) await_grant(writes[i], 200, granted);
      for (int i = 0; i < 300 && !(writes[3].txn != null && writes[3].txn.w_done); i++) @(posedge clk);
      fifth = new(evict_first ? OP_CLEAN : OP_WRITE_NS, fifth_line);
      fifth.id = 4;
      writes.push_back(fifth);
      model.push(port, fifth);
      cycles(40);
      model.b_block[port] = 0;

      foreach (writes[i]) begin
        await_done(writes[i], 400, finished);
        if (!finished) begin
          dump_port(port);
          model.fail($sformatf("%s's write %0d of %010h not answered 400 cycles after bready rose, with a fifth write's W beats presented before its AW (its W beats go into its own write's slot)",
                               port_name(port), i, writes[i].addr));
          failed++;
          break;
        end
      end
      if (failed == 0) wait_idle();
      if (evict_first && (writes[0].txn == null || writes[0].txn.kind != K_EVICT || fifth.txn == null || fifth.txn.kind != K_WRITE_CLEAN))
        model.fail($sformatf("fifth write round %0d: %s did not send Evict first and WriteClean fifth", round, port_name(port)));
      if (fifth.txn == null || writes[0].txn == null || writes[3].txn == null || !writes[3].txn.w_done
          || fifth.txn.present_cycle < writes[3].txn.hs_cycle || fifth.txn.present_cycle >= writes[0].txn.b_cycle - 8)
        model.fail($sformatf("fifth write round %0d: %s's fifth write was not presented while four writes awaited B", round, port_name(port)));
      foreach (writes[i]) if (writes[i].txn != null && writes[i].txn.kind != K_EVICT) written.push_back(writes[i]);
    end
    if (failed > 0) return;

    // every line holds its own write's bytes
    drain();
    foreach (written[i]) begin
      fsb_txn t;
      line_t seen;
      t = written[i].txn;
      if (model.unchecked(t.line)) continue;
      seen = model.dram_line(t.line);
      for (int b = 0; b < 8; b++) if (seen[64*b +: 64] !== model.mem[t.line][64*b +: 64]) begin
        model.fail($sformatf("DRAM line %010h after %s: beat %0d holds %016h, expected %016h (every W beat goes into its own write's slot)",
                             {t.line, 6'd0}, t.describe(), b, seen[64*b +: 64], model.mem[t.line][64*b +: 64]));
        break;
      end
    end
  endtask

  // Masters hold the W beats of granted writes until a read of their own returns, which a master
  // may do. In the first pass io and c0 have four WriteUniques each (WriteLineUniques in the second)
  // granted before their reads, enough to fill the transaction table, and in the third every
  // cluster has four WriteNoSnoops, enough to fill the write buffer, before a ReadShared. The reads
  // must be served. When they are not, the W beats are let go, so that the run goes on.
  localparam int W_AFTER_READ_WAIT = 1500;

  task automatic w_after_read();
    model.w_gap_pct = 0;
    model.b_stall_pct = 0;
    model.r_stall_pct = 0;
    for (int pass = 0; pass < 3; pass++) begin
      fsb_op reads [$];
      int reader [$];
      fsb_op writes [$];
      int granted_writes;
      int failed;
      failed = 0;

      if (pass < 2) begin
        logic [39:0] a;
        fsb_op o;
        a = coherent_addr(1130 + 20 * pass);
        o = new(OP_READ_ONCE, a);
        o.id = 9;
        reads.push_back(o);
        reader.push_back(IO);
        a = coherent_addr(1131 + 20 * pass);
        o = new(OP_LOAD, a);
        o.id = 9;
        reads.push_back(o);
        reader.push_back(0);
        for (int i = 0; i < 8; i++) begin
          a = coherent_addr(1132 + 20 * pass + i);
          o = new(pass == 0 ? OP_WRITE_UNIQUE : OP_WRITE_LINE_UNIQUE, a);
          o.id = i;
          o.w_after = reads[i / 4];
          writes.push_back(o);
          model.push(i < 4 ? IO : 0, o);
        end
      end else begin
        for (int c = 0; c < 4; c++) begin
          logic [39:0] a;
          fsb_op o;
          a = coherent_addr(1170 + c);
          o = new(OP_LOAD, a);
          o.id = 9;
          reads.push_back(o);
          reader.push_back(c);
          for (int i = 0; i < 4; i++) begin
            a = noncoherent_addr(100 + 4 * c + i);
            o = new(OP_WRITE_NS, a);
            o.id = i;
            o.w_after = reads[c];
            writes.push_back(o);
            model.push(c, o);
          end
        end
      end

      // the reads go out once the writes are granted, or once no more can be
      for (int i = 0; i < 300; i++) begin
        granted_writes = 0;
        foreach (writes[w]) if (writes[w].txn != null && writes[w].txn.hs_cycle >= 0) granted_writes++;
        if (granted_writes == writes.size()) break;
        @(posedge clk);
      end
      foreach (reads[r]) model.push(reader[r], reads[r]);

      foreach (reads[r]) begin
        bit finished;
        await_done(reads[r], W_AFTER_READ_WAIT, finished);
        if (!finished) begin
          model.fail($sformatf("%s's read of %010h not answered %0d cycles after it was presented, with %0d writes granted whose W beats wait for their master's read (a granted write whose W beats have not all arrived delays no read)",
                               port_name(reader[r]), reads[r].addr, W_AFTER_READ_WAIT, granted_writes));
          failed++;
          break;
        end
      end
      if (failed > 0)
        foreach (writes[w]) begin
          writes[w].w_after = null;
          if (writes[w].txn != null) writes[w].txn.w_after = null;
        end
      foreach (writes[w]) begin
        bit finished;
        await_done(writes[w], W_AFTER_READ_WAIT, finished);
        if (!finished) begin
          model.fail($sformatf("write %0d of %010h not answered %0d cycles after the reads it waited for", w, writes[w].addr,
                               W_AFTER_READ_WAIT));
          break;
        end
      end
      model.note($sformatf("W after read, pass %0d: %0d of %0d writes granted before the reads", pass, granted_writes,
                           writes.size()));
      wait_idle();
    end
  endtask

  // c3 keeps X in the table with rready low while io waits for X with a ReadOnce and a
  // WriteUnique, c0 with a ReadUnique and c1 with a WriteUnique. c3 then lets X go, and c3's dirty
  // copy answers io's ReadOnce at once, so c0 reserves X next and is granted it a fixed time after
  // io. Around c0's grant c1's AR channel has ReadNoSnoops of other lines granted. A grant of one
  // request of c1 must not cost its WriteUnique the turn for X, which c1 has waited for since
  // before io's first grant. The case needs a grant of c1 in the cycle before c0's grant, so each
  // round moves c1's reads by what the previous round missed by.
  localparam int BUSY_PORT_ROUNDS = 12;

  task automatic reservation_busy_port();
    int failures;
    int offset;
    int hits;
    string misses;
    failures = 0;
    offset = 8;
    hits = 0;
    misses = "";
    model.r_stall_pct = 0;
    model.ac_hold_pct = 0;
    model.cr_delay_min = 0;
    model.cr_delay_max = 0;
    model.readonce_dirty_pct = 0;
    for (int round = 0; round < BUSY_PORT_ROUNDS; round++) begin
      logic [39:0] x;
      fsb_op hold;
      fsb_op waiters [$];
      int waiter_port [$];
      fsb_op reads [$];
      fsb_op o;
      bit granted;
      bit stuck;
      longint latest;
      longint first;
      longint target;
      x = coherent_addr(1200 + round);

      model.r_block[3] = 1;
      hold = new(OP_STORE, x);
      model.push(3, hold);
      await_grant(hold, 200, granted);

      // waiters in the order io, c0, c1, and io's WriteUnique once its ReadOnce is granted, so
      // that the ReadOnce goes first whichever channel io had granted last
      o = new(OP_READ_ONCE, x);
      o.id = 9;
      waiters.push_back(o);
      waiter_port.push_back(IO);
      o = new(OP_WRITE_UNIQUE, x);
      o.id = 10;
      waiters.push_back(o);
      waiter_port.push_back(IO);
      o = new(OP_STORE, x);
      o.id = 9;
      waiters.push_back(o);
      waiter_port.push_back(0);
      o = new(OP_WRITE_UNIQUE, x);
      o.id = 9;
      waiters.push_back(o);
      waiter_port.push_back(1);
      foreach (waiters[i]) if (i != 1) begin
        model.push(waiter_port[i], waiters[i]);
        cycles(2);
      end
      cycles(8);
      model.r_block[3] = 0;

      // c1's reads around c0's grant of X
      await_grant(waiters[0], 400, granted);
      model.push(IO, waiters[1]);
      cycles(offset);
      for (int i = 0; i < 3; i++) begin
        logic [39:0] a;
        a = noncoherent_addr(64 + 3 * round + i);
        o = new(OP_READ_NS, a);
        o.id = i;
        reads.push_back(o);
        model.push(1, o);
      end

      stuck = 0;
      foreach (waiters[w]) begin
        await_grant(waiters[w], 2000, granted);
        if (!granted) stuck = 1;
      end
      if (stuck) model.fail($sformatf("reservation round %0d: a request of %010h not granted 2000 cycles after c3 let it go", round, x));
      wait_idle();

      // c1's last grant before c0's grant of X, and the step for the next round
      target = waiters[2].txn.hs_cycle - 1;
      latest = -1;
      first = -1;
      foreach (reads[i]) if (reads[i].txn != null && reads[i].txn.hs_cycle >= 0) begin
        if (reads[i].txn.hs_cycle <= target && reads[i].txn.hs_cycle > latest) latest = reads[i].txn.hs_cycle;
        if (first < 0 || reads[i].txn.hs_cycle < first) first = reads[i].txn.hs_cycle;
      end
      if (latest == target) hits++;
      misses = {misses, $sformatf(" %0d", latest >= 0 ? target - latest : target - first)};
      if (latest >= 0) offset += int'(target - latest);
      else if (first >= 0) offset -= int'(first - target);
      if (offset < 0 || offset > 40) offset = round % 5;

      // grants of X to each other port while a waiter waited
      foreach (waiters[w]) begin
        fsb_txn t;
        int count [5];
        longint at [5];
        t = waiters[w].txn;
        if (t == null || t.hs_cycle < 0) continue;
        count = '{0, 0, 0, 0, 0};
        foreach (waiters[v]) begin
          fsb_txn u;
          u = waiters[v].txn;
          if (waiter_port[v] == waiter_port[w] || u == null) continue;
          if (u.hs_cycle > t.present_cycle + 1 && u.hs_cycle < t.hs_cycle) begin
            count[waiter_port[v]]++;
            at[waiter_port[v]] = u.hs_cycle;
          end
        end
        for (int p = 0; p < 5; p++) if (count[p] >= 2) begin
          failures++;
          model.fail($sformatf("%s's %s of %010h waited for the line from %0d to %0d while %s was granted it %0d times, the last at %0d (a port that waits for a line is granted it before any other port is granted that line twice)",
                               port_name(waiter_port[w]), t.kind.name(), x, t.present_cycle, t.hs_cycle, port_name(p),
                               count[p], at[p]));
        end
      end
    end
    model.note($sformatf("reservation with a busy port: %0d of %0d rounds had c1 granted in the cycle before c0's grant of X, %0d broke the turn, misses by round:%s",
                         hits, BUSY_PORT_ROUNDS, failures, misses));
    if (hits == 0)
      model.fail("reservation with a busy port: c1 was never granted in the cycle before c0's grant of X, so the case was not driven");
  endtask

  task automatic run_random(int seed);
    model.cr_delay_max = seed % 4 * 3;
    model.r_stall_pct = 10 * (seed % 3);
    model.b_stall_pct = 10 * (seed % 2);
    model.ac_hold_pct = 3 * (seed % 3);
    model.w_gap_pct = 15 * (seed % 2);
    model.pool_lines = 6 + 8 * (seed % 3);
    model.noncoh_lines = 8 + 8 * (seed % 2);
    random_traffic(500);
    wait_idle();
  endtask

  // I/O writes for every line whose value a reset left unknown or two writes left open, which makes it known again
  task automatic restore_unknown();
    foreach (model.golden[line]) if (model.unchecked(line)) begin
      logic [39:0] a;
      fsb_op o;
      a = {line, 6'd0};
      o = new((a[25:13] >= 13'd100 && a[25:13] < 13'd200) ? OP_WRITE_NS : OP_WRITE_LINE_UNIQUE, a);
      o.full = 1;
      model.push(IO, o);
      model.full_write_next[line] = 1;
    end
    wait_idle();
  endtask

  initial begin
    string test;
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", model.max_errors)) model.max_errors = 1;
    model.trace = $test$plusargs("trace");
    model.test_name = test;
    model.seed(32'(seed) + 32'(test.len()) * 7919);

    // both resets fall after time zero so that asynchronous resets see an edge
    #0.5;
    rst_n = 0;
    dram_rst_n = 0;
    $display("lichen_fsb_tb: test %s seed %0d clk %0.3f ns dram_clk %0.3f ns", test, seed, period_ns, dram_period_ns);

    // power-up
    cycles(6);
    #1;
    dram_rst_n = 1;
    model.dram_release();
    cycles(3);
    #1;
    model.bus_release();
    rst_n = 1;
    wait_dram_ready();
    model.mark_clean();

    case (test)
      "workload": run_workload();
      "dirty_io": run_dirty_io();
      "contention": run_contention();
      "stall": run_stall();
      "bus_reset": run_bus_reset();
      "dram_reset": run_dram_reset();
      "timing": run_timing();
      "read_beside_write_stream": read_beside_write_stream();
      "latency_change": latency_change();
      "refresh_after_precharge": refresh_after_precharge();
      "reset_under_buffer_writes": reset_under_buffer_writes();
      "late_owner_line": late_owner_line();
      "held_owner_merge": held_owner_merge();
      "registers": run_registers();
      "unsupported": run_unsupported();
      "drain_after_freed_slot": drain_after_freed_slot();
      "writeback_pair_join": writeback_pair_join();
      "owner_beats_to_r": owner_beats_to_r();
      "local_line_stall": local_line_stall();
      "fifth_write": fifth_write();
      "w_after_read": w_after_read();
      "reservation_busy_port": reservation_busy_port();
      default: run_random(seed);
    endcase
    finish_run();
  end

endmodule
