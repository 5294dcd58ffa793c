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
  logic [7:0] scan_out;

  lichen_fsb dut (
    .clk(clk), .rst_n(rst_n), .dram_clk(dram_clk), .dram_rst_n(dram_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out),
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
      if (model.unknown.exists(line) && model.unknown[line]) continue;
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
  endtask

  task automatic check_line(laddr_t line);
    line_t seen;
    seen = model.dram_line(line);
    if (!(model.unknown.exists(line) && model.unknown[line]) && seen !== model.mem[line])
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
    reg_write(R_IRQ_STATUS, 64'h1F);
    cycles(30);
    reg_write(R_IRQ_ENABLE, 64'h0);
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

  // I/O writes for every line whose value a reset left unknown, which makes it known again
  task automatic restore_unknown();
    foreach (model.unknown[line]) if (model.unknown[line]) begin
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
      "registers": run_registers();
      "unsupported": run_unsupported();
      default: run_random(seed);
    endcase
    finish_run();
  end

endmodule
