// Lichen-FSB top level: four cluster ACE ports, the ACE-Lite port, the
// coherent bus centre and the DRAM controller with its buffers.
module lichen_fsb
  import fsb_pkg::*;
#(
  parameter int WB_LINES = 16
) (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dram_clk,
  input  logic          dram_rst_n,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // cluster 0 ACE port
  input  logic          c0_arvalid,
  output logic          c0_arready,
  input  logic [3:0]    c0_arid,
  input  logic [39:0]   c0_araddr,
  input  logic [3:0]    c0_arsnoop,
  input  logic [1:0]    c0_ardomain,
  input  logic          c0_awvalid,
  output logic          c0_awready,
  input  logic [3:0]    c0_awid,
  input  logic [39:0]   c0_awaddr,
  input  logic [2:0]    c0_awsnoop,
  input  logic [1:0]    c0_awdomain,
  input  logic          c0_wvalid,
  output logic          c0_wready,
  input  logic [63:0]   c0_wdata,
  input  logic [7:0]    c0_wstrb,
  input  logic          c0_wlast,
  output logic          c0_rvalid,
  input  logic          c0_rready,
  output logic [3:0]    c0_rid,
  output logic [63:0]   c0_rdata,
  output logic [3:0]    c0_rresp,
  output logic          c0_rlast,
  output logic          c0_bvalid,
  input  logic          c0_bready,
  output logic [3:0]    c0_bid,
  output logic [1:0]    c0_bresp,
  output logic          c0_acvalid,
  input  logic          c0_acready,
  output logic [39:0]   c0_acaddr,
  output logic [3:0]    c0_acsnoop,
  input  logic          c0_crvalid,
  output logic          c0_crready,
  input  logic [4:0]    c0_crresp,
  input  logic          c0_cdvalid,
  output logic          c0_cdready,
  input  logic [63:0]   c0_cddata,
  input  logic          c0_cdlast,
  input  logic          c0_rack,
  input  logic          c0_wack,

  // cluster 1 ACE port
  input  logic          c1_arvalid,
  output logic          c1_arready,
  input  logic [3:0]    c1_arid,
  input  logic [39:0]   c1_araddr,
  input  logic [3:0]    c1_arsnoop,
  input  logic [1:0]    c1_ardomain,
  input  logic          c1_awvalid,
  output logic          c1_awready,
  input  logic [3:0]    c1_awid,
  input  logic [39:0]   c1_awaddr,
  input  logic [2:0]    c1_awsnoop,
  input  logic [1:0]    c1_awdomain,
  input  logic          c1_wvalid,
  output logic          c1_wready,
  input  logic [63:0]   c1_wdata,
  input  logic [7:0]    c1_wstrb,
  input  logic          c1_wlast,
  output logic          c1_rvalid,
  input  logic          c1_rready,
  output logic [3:0]    c1_rid,
  output logic [63:0]   c1_rdata,
  output logic [3:0]    c1_rresp,
  output logic          c1_rlast,
  output logic          c1_bvalid,
  input  logic          c1_bready,
  output logic [3:0]    c1_bid,
  output logic [1:0]    c1_bresp,
  output logic          c1_acvalid,
  input  logic          c1_acready,
  output logic [39:0]   c1_acaddr,
  output logic [3:0]    c1_acsnoop,
  input  logic          c1_crvalid,
  output logic          c1_crready,
  input  logic [4:0]    c1_crresp,
  input  logic          c1_cdvalid,
  output logic          c1_cdready,
  input  logic [63:0]   c1_cddata,
  input  logic          c1_cdlast,
  input  logic          c1_rack,
  input  logic          c1_wack,

  // cluster 2 ACE port
  input  logic          c2_arvalid,
  output logic          c2_arready,
  input  logic [3:0]    c2_arid,
  input  logic [39:0]   c2_araddr,
  input  logic [3:0]    c2_arsnoop,
  input  logic [1:0]    c2_ardomain,
  input  logic          c2_awvalid,
  output logic          c2_awready,
  input  logic [3:0]    c2_awid,
  input  logic [39:0]   c2_awaddr,
  input  logic [2:0]    c2_awsnoop,
  input  logic [1:0]    c2_awdomain,
  input  logic          c2_wvalid,
  output logic          c2_wready,
  input  logic [63:0]   c2_wdata,
  input  logic [7:0]    c2_wstrb,
  input  logic          c2_wlast,
  output logic          c2_rvalid,
  input  logic          c2_rready,
  output logic [3:0]    c2_rid,
  output logic [63:0]   c2_rdata,
  output logic [3:0]    c2_rresp,
  output logic          c2_rlast,
  output logic          c2_bvalid,
  input  logic          c2_bready,
  output logic [3:0]    c2_bid,
  output logic [1:0]    c2_bresp,
  output logic          c2_acvalid,
  input  logic          c2_acready,
  output logic [39:0]   c2_acaddr,
  output logic [3:0]    c2_acsnoop,
  input  logic          c2_crvalid,
  output logic          c2_crready,
  input  logic [4:0]    c2_crresp,
  input  logic          c2_cdvalid,
  output logic          c2_cdready,
  input  logic [63:0]   c2_cddata,
  input  logic          c2_cdlast,
  input  logic          c2_rack,
  input  logic          c2_wack,

  // cluster 3 ACE port
  input  logic          c3_arvalid,
  output logic          c3_arready,
  input  logic [3:0]    c3_arid,
  input  logic [39:0]   c3_araddr,
  input  logic [3:0]    c3_arsnoop,
  input  logic [1:0]    c3_ardomain,
  input  logic          c3_awvalid,
  output logic          c3_awready,
  input  logic [3:0]    c3_awid,
  input  logic [39:0]   c3_awaddr,
  input  logic [2:0]    c3_awsnoop,
  input  logic [1:0]    c3_awdomain,
  input  logic          c3_wvalid,
  output logic          c3_wready,
  input  logic [63:0]   c3_wdata,
  input  logic [7:0]    c3_wstrb,
  input  logic          c3_wlast,
  output logic          c3_rvalid,
  input  logic          c3_rready,
  output logic [3:0]    c3_rid,
  output logic [63:0]   c3_rdata,
  output logic [3:0]    c3_rresp,
  output logic          c3_rlast,
  output logic          c3_bvalid,
  input  logic          c3_bready,
  output logic [3:0]    c3_bid,
  output logic [1:0]    c3_bresp,
  output logic          c3_acvalid,
  input  logic          c3_acready,
  output logic [39:0]   c3_acaddr,
  output logic [3:0]    c3_acsnoop,
  input  logic          c3_crvalid,
  output logic          c3_crready,
  input  logic [4:0]    c3_crresp,
  input  logic          c3_cdvalid,
  output logic          c3_cdready,
  input  logic [63:0]   c3_cddata,
  input  logic          c3_cdlast,
  input  logic          c3_rack,
  input  logic          c3_wack,

  // ACE-Lite port
  input  logic          io_arvalid,
  output logic          io_arready,
  input  logic [3:0]    io_arid,
  input  logic [39:0]   io_araddr,
  input  logic [7:0]    io_arlen,
  input  logic [3:0]    io_arsnoop,
  input  logic [1:0]    io_ardomain,
  input  logic          io_awvalid,
  output logic          io_awready,
  input  logic [3:0]    io_awid,
  input  logic [39:0]   io_awaddr,
  input  logic [7:0]    io_awlen,
  input  logic [2:0]    io_awsnoop,
  input  logic [1:0]    io_awdomain,
  input  logic          io_wvalid,
  output logic          io_wready,
  input  logic [63:0]   io_wdata,
  input  logic [7:0]    io_wstrb,
  input  logic          io_wlast,
  output logic          io_rvalid,
  input  logic          io_rready,
  output logic [3:0]    io_rid,
  output logic [63:0]   io_rdata,
  output logic [1:0]    io_rresp,
  output logic          io_rlast,
  output logic          io_bvalid,
  input  logic          io_bready,
  output logic [3:0]    io_bid,
  output logic [1:0]    io_bresp,
  output logic          io_irq,

  // DFI
  output logic [12:0]   dfi_address,
  output logic [1:0]    dfi_bank,
  output logic          dfi_cs_n,
  output logic          dfi_ras_n,
  output logic          dfi_cas_n,
  output logic          dfi_we_n,
  output logic          dfi_cke,
  output logic          dfi_wrdata_en,
  output logic [63:0]   dfi_wrdata,
  output logic [7:0]    dfi_wrdata_mask,
  output logic          dfi_rddata_en,
  input  logic [63:0]   dfi_rddata,
  input  logic          dfi_rddata_valid,
  output logic          dfi_init_start,
  input  logic          dfi_init_complete
);

  // resets and crossings
  logic bus_rst_n;
  logic dram_side_rst_n;
  logic bus_link_rst_n;
  logic dram_link_rst_n;
  logic dram_ready;
  logic dram_down;
  logic parity_error;
  logic cmd_valid;
  logic cmd_ready;
  logic [19:0] cmd_line;
  logic [4:0] cmd_slot;
  logic rd_done;
  logic [5:0] wb_ready_ptr;
  logic [5:0] wb_drain_ptr;
  logic cfg_req;
  logic [33:0] cfg_timing0;
  logic [29:0] cfg_timing1;
  logic cfg_ack;
  logic cfg_busy;
  logic [5:0] wb_watermark;

  // DRAM side
  logic dcmd_valid;
  logic dcmd_ready;
  logic [19:0] dcmd_line;
  logic [4:0] dcmd_slot;
  logic drd_done;
  logic [5:0] dwb_ready_ptr;
  logic [5:0] dwb_drain_ptr;
  logic dwb_over_watermark;
  logic dinit_done;
  logic dparity_error;
  logic dseq_idle;
  logic dcfg_pending;
  logic [33:0] dtiming0;
  logic [29:0] dtiming1;
  logic rb_wr_en;
  logic [7:0] rb_wr_addr;
  logic [63:0] rb_wr_data;
  logic wb_drain_en;
  logic [7:0] wb_drain_addr;
  logic [63:0] wb_drain_data;
  logic [7:0] wb_drain_strb;
  logic [7:0] wb_drain_parity;
  logic [4:0] wb_drain_position;
  logic [4:0] wb_drain_slot;
  logic [19:0] wb_drain_line;
  logic [12:0] ctl_address;
  logic [1:0] ctl_bank;
  logic ctl_cs_n;
  logic ctl_ras_n;
  logic ctl_cas_n;
  logic ctl_we_n;
  logic ctl_cke;
  logic ctl_wrdata_en;
  logic [63:0] ctl_wrdata;
  logic [7:0] ctl_wrdata_mask;
  logic ctl_rddata_en;
  logic [63:0] ctl_rddata;
  logic ctl_rddata_valid;
  logic ctl_init_start;
  logic ctl_init_complete;

  // requests and grant
  logic [NUM_REQ-1:0][1:0] present_valid;
  logic [NUM_REQ-1:0][1:0][3:0] present_kind;
  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] present_addr;
  logic [NUM_REQ-1:0][1:0][ID_W-1:0] present_id;
  logic grant_valid;
  logic [NUM_REQ-1:0] grant_port;
  logic [3:0] grant_kind;
  logic [ADDR_W-1:0] grant_addr;
  logic [ID_W-1:0] grant_id;
  logic grant_has_entry;
  logic [2:0] grant_entry;
  logic grant_redirect;
  logic grant_drop;
  logic [4:0] grant_wb_slot;
  logic [4:0] grant_w_slot;
  logic [4:0] grant_io_slot;

  // table
  logic [NUM_ENTRIES-1:0] entry_busy;
  logic [NUM_ENTRIES-1:0] entry_lost;
  logic [NUM_ENTRIES-1:0] entry_hold;
  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_merge_wait;
  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_line_wait;
  logic [NUM_ENTRIES-1:0] port_done;
  logic [NUM_ENTRIES-1:0] write_done;
  logic [NUM_ENTRIES-1:0] write_retire;
  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] joined;
  logic [NUM_ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [NUM_ENTRIES-1:0][3:0] entry_kind;
  logic [NUM_ENTRIES-1:0][2:0] entry_port;
  logic [NUM_ENTRIES-1:0][ID_W-1:0] entry_id;
  logic [NUM_ENTRIES-1:0][2:0] entry_start;
  logic [NUM_ENTRIES-1:0][4:0] entry_slot;
  logic [NUM_ENTRIES-1:0][4:0] entry_wb_slot;
  logic [NUM_ENTRIES-1:0] entry_shared;
  logic [NUM_ENTRIES-1:0] entry_dirty;
  logic [NUM_ENTRIES-1:0][1:0] entry_route;
  logic [NUM_ENTRIES-1:0] fill_retire;
  logic [NUM_ENTRIES-1:0] capture_retire;
  logic [NUM_REQ-1:0][NUM_ENTRIES-1:0] port_retire;
  logic [NUM_ENTRIES-1:0] retire;
  logic [3:0] entries_used;

  // slots
  logic io_slot_free;
  logic [4:0] io_slot;
  logic [IO_SLOTS-1:0][ID_W-1:0] slot_id;
  logic [IO_SLOTS-1:0][2:0] slot_start;
  logic slot_release;
  logic [4:0] slot_release_index;
  logic [RB_SLOTS-1:0] slot_filled;
  logic [RB_SLOTS-1:0] slot_failed;
  logic [RB_SLOTS-1:0] slot_taken;
  logic dram_queue_full;
  logic read_error;

  // snoop
  logic [NUM_CLUSTERS-1:0] snoop_valid;
  logic [ADDR_W-1:0] snoop_addr;
  logic [3:0] snoop_kind;
  logic [NUM_CLUSTERS-1:0] snoop_busy;
  logic [NUM_CLUSTERS-1:0] resp_valid;
  logic [NUM_CLUSTERS-1:0][4:0] resp_bits;
  logic [NUM_CLUSTERS-1:0] data_valid;
  logic [NUM_CLUSTERS-1:0][DATA_W-1:0] data_beat;
  logic [NUM_CLUSTERS-1:0] data_last;
  logic [NUM_CLUSTERS-1:0] data_ready;
  logic [NUM_CLUSTERS-1:0] data_enable;
  logic [NUM_CLUSTERS-1:0][2:0] data_entry;
  logic [NUM_CLUSTERS-1:0][1:0] data_route;
  logic [NUM_CLUSTERS-1:0] data_dual;
  logic [NUM_CLUSTERS-1:0][2:0] data_channel;
  logic [NUM_ENTRIES-1:0] combine_push;
  logic [NUM_ENTRIES-1:0][19:0] entry_dram_line;
  logic [NUM_ENTRIES-1:0] respond;
  logic [NUM_ENTRIES-1:0] merge_open;
  logic [NUM_ENTRIES-1:0] complete_line;
  logic [NUM_ENTRIES-1:0] complete_line_empty;
  logic snoop_error;
  logic [NUM_ENTRIES-1:0] line_coming;

  // data paths
  logic [NUM_REQ-1:0] rbeat_valid;
  logic [NUM_REQ-1:0][DATA_W-1:0] rbeat_data;
  logic [NUM_REQ-1:0][3:0] rbeat_resp;
  logic [NUM_REQ-1:0] rbeat_last;
  logic [NUM_REQ-1:0][ID_W-1:0] rbeat_id;
  logic [NUM_CLUSTERS-1:0][2:0] rbeat_entry;
  logic [NUM_REQ-1:0] rbeat_credit;
  logic [NUM_REQ-1:0] rline_hold;
  logic [NUM_REQ-1:0] rline_idle;
  logic [NUM_REQ-1:0] wbeat_valid;
  logic [NUM_REQ-1:0][DATA_W-1:0] wbeat_data;
  logic [NUM_REQ-1:0][STRB_W-1:0] wbeat_strb;
  logic [NUM_REQ-1:0][4:0] wbeat_slot;
  logic [NUM_REQ-1:0][2:0] wbeat_index;
  logic [NUM_REQ-1:0] wbeat_last;
  logic [NUM_REQ-1:0] wbeat_lost;
  logic [NUM_REQ-1:0] wbeat_take;
  logic rb_rd_en;
  logic [7:0] rb_rd_addr;
  logic [DATA_W-1:0] rb_rd_data;
  logic sb_write;
  logic [7:0] sb_write_addr;
  logic [DATA_W-1:0] sb_write_data;
  logic sb_read;
  logic [7:0] sb_read_addr;
  logic [DATA_W-1:0] sb_read_data;

  // write buffer
  logic wb_alloc_valid;
  logic wb_alloc_two;
  logic [19:0] wb_alloc_line;
  logic wb_alloc_snoop;
  logic wb_alloc_data;
  logic wb_alloc_pred_valid;
  logic [4:0] wb_alloc_pred;
  logic [4:0] wb_free_slot;
  logic [4:0] wb_free_next_slot;
  logic link_down;
  logic wb_full;
  logic wb_one_free;
  logic [5:0] wb_slots_used;
  logic [31:0] wb_slot_freed;
  logic wr_valid;
  logic wr_merge;
  logic [4:0] wr_slot;
  logic [2:0] wr_beat;
  logic [DATA_W-1:0] wr_data;
  logic [STRB_W-1:0] wr_strb;
  logic complete_valid;
  logic [4:0] complete_slot;
  logic lookup_valid;
  logic [19:0] lookup_line;
  logic match_wait;
  logic [5:0] lost_lines;

  // register packets and events
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_write;
  logic [12:0] cfg_offset;
  logic [33:0] cfg_wdata;
  logic [4:0] cfg_wstrb;
  logic cfg_rsp_valid;
  logic [DATA_W-1:0] cfg_rsp_rdata;
  logic cfg_rsp_error;
  logic [NUM_REQ-1:0] unsupported;

  // local reset stages
  logic c0_rst_n;
  logic c1_rst_n;
  logic c2_rst_n;
  logic c3_rst_n;
  logic io_rst_n;
  logic arb_rst_n;
  logic txn_rst_n;
  logic snoop_rst_n;
  logic xbar_rst_n;
  logic stall_rst_n;
  logic wbuf_rst_n;
  logic rbuf_rst_n;
  logic cfg_rst_n;
  logic wb_link_rst_n;

  // scan chains are stitched after placement
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Each unit releases its reset one cycle after the bus reset, from a stage
  // placed among its own registers, so that no reset net crosses the die
  // within a cycle. The write buffer's pointers take the link reset the
  // same way, and their reset, seen as data, marks the slots it takes.
  fsb_reset_sync #(.STAGES(1)) c0_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(c0_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) c1_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(c1_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) c2_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(c2_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) c3_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(c3_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) io_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(io_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) arb_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(arb_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) txn_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(txn_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) snoop_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(snoop_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) xbar_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(xbar_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) stall_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(stall_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) wbuf_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(wbuf_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) rbuf_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(rbuf_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) cfg_reset (
    .clk(clk),
    .arst_n(bus_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_n)
  );

  fsb_reset_sync #(.STAGES(1)) wbuf_link_reset (
    .clk(clk),
    .arst_n(bus_link_rst_n),
    .test_mode(test_mode),
    .rst_n(wb_link_rst_n)
  );

  assign link_down = !wb_link_rst_n;

  // DRAM address bits of each entry's line
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      entry_dram_line[e] = entry_line[e][19:0];
    end
  end

  // WriteUnique and WriteLineUnique acknowledges go through the snoop unit
  always_comb begin
    port_done = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      port_done |= port_retire[r];
    end
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      write_done[e] = port_done[e] && (entry_kind[e] == REQ_WRITE_UNIQUE || entry_kind[e] == REQ_WRITE_LINE_UNIQUE);
    end
    retire = fill_retire | capture_retire | (port_done & ~write_done) | write_retire;
  end

  // cluster 0
  fsb_ace_port c0 (
    .clk           (clk),
    .rst_n         (c0_rst_n),
    .link_down     (link_down),
    .arvalid       (c0_arvalid),
    .arready       (c0_arready),
    .arid          (c0_arid),
    .araddr        (c0_araddr),
    .arsnoop       (c0_arsnoop),
    .ardomain      (c0_ardomain),
    .awvalid       (c0_awvalid),
    .awready       (c0_awready),
    .awid          (c0_awid),
    .awaddr        (c0_awaddr),
    .awsnoop       (c0_awsnoop),
    .awdomain      (c0_awdomain),
    .wvalid        (c0_wvalid),
    .wready        (c0_wready),
    .wdata         (c0_wdata),
    .wstrb         (c0_wstrb),
    .wlast         (c0_wlast),
    .rvalid        (c0_rvalid),
    .rready        (c0_rready),
    .rid           (c0_rid),
    .rdata         (c0_rdata),
    .rresp         (c0_rresp),
    .rlast         (c0_rlast),
    .bvalid        (c0_bvalid),
    .bready        (c0_bready),
    .bid           (c0_bid),
    .bresp         (c0_bresp),
    .acvalid       (c0_acvalid),
    .acready       (c0_acready),
    .acaddr        (c0_acaddr),
    .acsnoop       (c0_acsnoop),
    .crvalid       (c0_crvalid),
    .crready       (c0_crready),
    .crresp        (c0_crresp),
    .cdvalid       (c0_cdvalid),
    .cdready       (c0_cdready),
    .cddata        (c0_cddata),
    .cdlast        (c0_cdlast),
    .rack          (c0_rack),
    .wack          (c0_wack),
    .present_valid (present_valid[0]),
    .present_kind  (present_kind[0]),
    .present_addr  (present_addr[0]),
    .present_id    (present_id[0]),
    .grant         (grant_valid && grant_port[0]),
    .grant_kind    (grant_kind),
    .grant_entry   (grant_entry),
    .grant_redirect(grant_redirect),
    .grant_drop    (grant_drop),
    .grant_w_slot  (grant_w_slot),
    .snoop_valid   (snoop_valid[0]),
    .snoop_addr    (snoop_addr),
    .snoop_kind    (snoop_kind),
    .snoop_busy    (snoop_busy[0]),
    .resp_valid    (resp_valid[0]),
    .resp_bits     (resp_bits[0]),
    .data_enable   (data_enable[0]),
    .data_valid    (data_valid[0]),
    .data_beat     (data_beat[0]),
    .data_last     (data_last[0]),
    .wbeat_valid   (wbeat_valid[0]),
    .wbeat_data    (wbeat_data[0]),
    .wbeat_strb    (wbeat_strb[0]),
    .wbeat_slot    (wbeat_slot[0]),
    .wbeat_index   (wbeat_index[0]),
    .wbeat_last    (wbeat_last[0]),
    .wbeat_lost    (wbeat_lost[0]),
    .wbeat_take    (wbeat_take[0]),
    .rbeat_valid   (rbeat_valid[0]),
    .rbeat_data    (rbeat_data[0]),
    .rbeat_resp    (rbeat_resp[0]),
    .rbeat_last    (rbeat_last[0]),
    .rbeat_id      (rbeat_id[0]),
    .rbeat_entry   (rbeat_entry[0]),
    .rbeat_credit  (rbeat_credit[0]),
    .rline_hold    (rline_hold[0]),
    .rline_idle    (rline_idle[0]),
    .retire        (port_retire[0]),
    .joined        (joined[0]),
    .unsupported   (unsupported[0])
  );

  // cluster 1
  fsb_ace_port c1 (
    .clk           (clk),
    .rst_n         (c1_rst_n),
    .link_down     (link_down),
    .arvalid       (c1_arvalid),
    .arready       (c1_arready),
    .arid          (c1_arid),
    .araddr        (c1_araddr),
    .arsnoop       (c1_arsnoop),
    .ardomain      (c1_ardomain),
    .awvalid       (c1_awvalid),
    .awready       (c1_awready),
    .awid          (c1_awid),
    .awaddr        (c1_awaddr),
    .awsnoop       (c1_awsnoop),
    .awdomain      (c1_awdomain),
    .wvalid        (c1_wvalid),
    .wready        (c1_wready),
    .wdata         (c1_wdata),
    .wstrb         (c1_wstrb),
    .wlast         (c1_wlast),
    .rvalid        (c1_rvalid),
    .rready        (c1_rready),
    .rid           (c1_rid),
    .rdata         (c1_rdata),
    .rresp         (c1_rresp),
    .rlast         (c1_rlast),
    .bvalid        (c1_bvalid),
    .bready        (c1_bready),
    .bid           (c1_bid),
    .bresp         (c1_bresp),
    .acvalid       (c1_acvalid),
    .acready       (c1_acready),
    .acaddr        (c1_acaddr),
    .acsnoop       (c1_acsnoop),
    .crvalid       (c1_crvalid),
    .crready       (c1_crready),
    .crresp        (c1_crresp),
    .cdvalid       (c1_cdvalid),
    .cdready       (c1_cdready),
    .cddata        (c1_cddata),
    .cdlast        (c1_cdlast),
    .rack          (c1_rack),
    .wack          (c1_wack),
    .present_valid (present_valid[1]),
    .present_kind  (present_kind[1]),
    .present_addr  (present_addr[1]),
    .present_id    (present_id[1]),
    .grant         (grant_valid && grant_port[1]),
    .grant_kind    (grant_kind),
    .grant_entry   (grant_entry),
    .grant_redirect(grant_redirect),
    .grant_drop    (grant_drop),
    .grant_w_slot  (grant_w_slot),
    .snoop_valid   (snoop_valid[1]),
    .snoop_addr    (snoop_addr),
    .snoop_kind    (snoop_kind),
    .snoop_busy    (snoop_busy[1]),
    .resp_valid    (resp_valid[1]),
    .resp_bits     (resp_bits[1]),
    .data_enable   (data_enable[1]),
    .data_valid    (data_valid[1]),
    .data_beat     (data_beat[1]),
    .data_last     (data_last[1]),
    .wbeat_valid   (wbeat_valid[1]),
    .wbeat_data    (wbeat_data[1]),
    .wbeat_strb    (wbeat_strb[1]),
    .wbeat_slot    (wbeat_slot[1]),
    .wbeat_index   (wbeat_index[1]),
    .wbeat_last    (wbeat_last[1]),
    .wbeat_lost    (wbeat_lost[1]),
    .wbeat_take    (wbeat_take[1]),
    .rbeat_valid   (rbeat_valid[1]),
    .rbeat_data    (rbeat_data[1]),
    .rbeat_resp    (rbeat_resp[1]),
    .rbeat_last    (rbeat_last[1]),
    .rbeat_id      (rbeat_id[1]),
    .rbeat_entry   (rbeat_entry[1]),
    .rbeat_credit  (rbeat_credit[1]),
    .rline_hold    (rline_hold[1]),
    .rline_idle    (rline_idle[1]),
    .retire        (port_retire[1]),
    .joined        (joined[1]),
    .unsupported   (unsupported[1])
  );

  // cluster 2
  fsb_ace_port c2 (
    .clk           (clk),
    .rst_n         (c2_rst_n),
    .link_down     (link_down),
    .arvalid       (c2_arvalid),
    .arready       (c2_arready),
    .arid          (c2_arid),
    .araddr        (c2_araddr),
    .arsnoop       (c2_arsnoop),
    .ardomain      (c2_ardomain),
    .awvalid       (c2_awvalid),
    .awready       (c2_awready),
    .awid          (c2_awid),
    .awaddr        (c2_awaddr),
    .awsnoop       (c2_awsnoop),
    .awdomain      (c2_awdomain),
    .wvalid        (c2_wvalid),
    .wready        (c2_wready),
    .wdata         (c2_wdata),
    .wstrb         (c2_wstrb),
    .wlast         (c2_wlast),
    .rvalid        (c2_rvalid),
    .rready        (c2_rready),
    .rid           (c2_rid),
    .rdata         (c2_rdata),
    .rresp         (c2_rresp),
    .rlast         (c2_rlast),
    .bvalid        (c2_bvalid),
    .bready        (c2_bready),
    .bid           (c2_bid),
    .bresp         (c2_bresp),
    .acvalid       (c2_acvalid),
    .acready       (c2_acready),
    .acaddr        (c2_acaddr),
    .acsnoop       (c2_acsnoop),
    .crvalid       (c2_crvalid),
    .crready       (c2_crready),
    .crresp        (c2_crresp),
    .cdvalid       (c2_cdvalid),
    .cdready       (c2_cdready),
    .cddata        (c2_cddata),
    .cdlast        (c2_cdlast),
    .rack          (c2_rack),
    .wack          (c2_wack),
    .present_valid (present_valid[2]),
    .present_kind  (present_kind[2]),
    .present_addr  (present_addr[2]),
    .present_id    (present_id[2]),
    .grant         (grant_valid && grant_port[2]),
    .grant_kind    (grant_kind),
    .grant_entry   (grant_entry),
    .grant_redirect(grant_redirect),
    .grant_drop    (grant_drop),
    .grant_w_slot  (grant_w_slot),
    .snoop_valid   (snoop_valid[2]),
    .snoop_addr    (snoop_addr),
    .snoop_kind    (snoop_kind),
    .snoop_busy    (snoop_busy[2]),
    .resp_valid    (resp_valid[2]),
    .resp_bits     (resp_bits[2]),
    .data_enable   (data_enable[2]),
    .data_valid    (data_valid[2]),
    .data_beat     (data_beat[2]),
    .data_last     (data_last[2]),
    .wbeat_valid   (wbeat_valid[2]),
    .wbeat_data    (wbeat_data[2]),
    .wbeat_strb    (wbeat_strb[2]),
    .wbeat_slot    (wbeat_slot[2]),
    .wbeat_index   (wbeat_index[2]),
    .wbeat_last    (wbeat_last[2]),
    .wbeat_lost    (wbeat_lost[2]),
    .wbeat_take    (wbeat_take[2]),
    .rbeat_valid   (rbeat_valid[2]),
    .rbeat_data    (rbeat_data[2]),
    .rbeat_resp    (rbeat_resp[2]),
    .rbeat_last    (rbeat_last[2]),
    .rbeat_id      (rbeat_id[2]),
    .rbeat_entry   (rbeat_entry[2]),
    .rbeat_credit  (rbeat_credit[2]),
    .rline_hold    (rline_hold[2]),
    .rline_idle    (rline_idle[2]),
    .retire        (port_retire[2]),
    .joined        (joined[2]),
    .unsupported   (unsupported[2])
  );

  // cluster 3
  fsb_ace_port c3 (
    .clk           (clk),
    .rst_n         (c3_rst_n),
    .link_down     (link_down),
    .arvalid       (c3_arvalid),
    .arready       (c3_arready),
    .arid          (c3_arid),
    .araddr        (c3_araddr),
    .arsnoop       (c3_arsnoop),
    .ardomain      (c3_ardomain),
    .awvalid       (c3_awvalid),
    .awready       (c3_awready),
    .awid          (c3_awid),
    .awaddr        (c3_awaddr),
    .awsnoop       (c3_awsnoop),
    .awdomain      (c3_awdomain),
    .wvalid        (c3_wvalid),
    .wready        (c3_wready),
    .wdata         (c3_wdata),
    .wstrb         (c3_wstrb),
    .wlast         (c3_wlast),
    .rvalid        (c3_rvalid),
    .rready        (c3_rready),
    .rid           (c3_rid),
    .rdata         (c3_rdata),
    .rresp         (c3_rresp),
    .rlast         (c3_rlast),
    .bvalid        (c3_bvalid),
    .bready        (c3_bready),
    .bid           (c3_bid),
    .bresp         (c3_bresp),
    .acvalid       (c3_acvalid),
    .acready       (c3_acready),
    .acaddr        (c3_acaddr),
    .acsnoop       (c3_acsnoop),
    .crvalid       (c3_crvalid),
    .crready       (c3_crready),
    .crresp        (c3_crresp),
    .cdvalid       (c3_cdvalid),
    .cdready       (c3_cdready),
    .cddata        (c3_cddata),
    .cdlast        (c3_cdlast),
    .rack          (c3_rack),
    .wack          (c3_wack),
    .present_valid (present_valid[3]),
    .present_kind  (present_kind[3]),
    .present_addr  (present_addr[3]),
    .present_id    (present_id[3]),
    .grant         (grant_valid && grant_port[3]),
    .grant_kind    (grant_kind),
    .grant_entry   (grant_entry),
    .grant_redirect(grant_redirect),
    .grant_drop    (grant_drop),
    .grant_w_slot  (grant_w_slot),
    .snoop_valid   (snoop_valid[3]),
    .snoop_addr    (snoop_addr),
    .snoop_kind    (snoop_kind),
    .snoop_busy    (snoop_busy[3]),
    .resp_valid    (resp_valid[3]),
    .resp_bits     (resp_bits[3]),
    .data_enable   (data_enable[3]),
    .data_valid    (data_valid[3]),
    .data_beat     (data_beat[3]),
    .data_last     (data_last[3]),
    .wbeat_valid   (wbeat_valid[3]),
    .wbeat_data    (wbeat_data[3]),
    .wbeat_strb    (wbeat_strb[3]),
    .wbeat_slot    (wbeat_slot[3]),
    .wbeat_index   (wbeat_index[3]),
    .wbeat_last    (wbeat_last[3]),
    .wbeat_lost    (wbeat_lost[3]),
    .wbeat_take    (wbeat_take[3]),
    .rbeat_valid   (rbeat_valid[3]),
    .rbeat_data    (rbeat_data[3]),
    .rbeat_resp    (rbeat_resp[3]),
    .rbeat_last    (rbeat_last[3]),
    .rbeat_id      (rbeat_id[3]),
    .rbeat_entry   (rbeat_entry[3]),
    .rbeat_credit  (rbeat_credit[3]),
    .rline_hold    (rline_hold[3]),
    .rline_idle    (rline_idle[3]),
    .retire        (port_retire[3]),
    .joined        (joined[3]),
    .unsupported   (unsupported[3])
  );

  // ACE-Lite port
  fsb_io_port io (
    .clk           (clk),
    .rst_n         (io_rst_n),
    .link_down     (link_down),
    .arvalid       (io_arvalid),
    .arready       (io_arready),
    .arid          (io_arid),
    .araddr        (io_araddr),
    .arlen         (io_arlen),
    .arsnoop       (io_arsnoop),
    .ardomain      (io_ardomain),
    .awvalid       (io_awvalid),
    .awready       (io_awready),
    .awid          (io_awid),
    .awaddr        (io_awaddr),
    .awlen         (io_awlen),
    .awsnoop       (io_awsnoop),
    .awdomain      (io_awdomain),
    .wvalid        (io_wvalid),
    .wready        (io_wready),
    .wdata         (io_wdata),
    .wstrb         (io_wstrb),
    .wlast         (io_wlast),
    .rvalid        (io_rvalid),
    .rready        (io_rready),
    .rid           (io_rid),
    .rdata         (io_rdata),
    .rresp         (io_rresp),
    .rlast         (io_rlast),
    .bvalid        (io_bvalid),
    .bready        (io_bready),
    .bid           (io_bid),
    .bresp         (io_bresp),
    .present_valid (present_valid[REQ_IO]),
    .present_kind  (present_kind[REQ_IO]),
    .present_addr  (present_addr[REQ_IO]),
    .present_id    (present_id[REQ_IO]),
    .grant         (grant_valid && grant_port[REQ_IO]),
    .grant_kind    (grant_kind),
    .grant_entry   (grant_entry),
    .grant_w_slot  (grant_w_slot),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_write     (cfg_write),
    .cfg_offset    (cfg_offset),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_error (cfg_rsp_error),
    .wbeat_valid   (wbeat_valid[REQ_IO]),
    .wbeat_data    (wbeat_data[REQ_IO]),
    .wbeat_strb    (wbeat_strb[REQ_IO]),
    .wbeat_slot    (wbeat_slot[REQ_IO]),
    .wbeat_index   (wbeat_index[REQ_IO]),
    .wbeat_last    (wbeat_last[REQ_IO]),
    .wbeat_lost    (wbeat_lost[REQ_IO]),
    .wbeat_take    (wbeat_take[REQ_IO]),
    .rbeat_valid   (rbeat_valid[REQ_IO]),
    .rbeat_data    (rbeat_data[REQ_IO]),
    .rbeat_resp    (rbeat_resp[REQ_IO][1:0]),
    .rbeat_last    (rbeat_last[REQ_IO]),
    .rbeat_id      (rbeat_id[REQ_IO]),
    .rbeat_credit  (rbeat_credit[REQ_IO]),
    .rline_hold    (rline_hold[REQ_IO]),
    .rline_idle    (rline_idle[REQ_IO]),
    .retire        (port_retire[REQ_IO]),
    .unsupported   (unsupported[REQ_IO])
  );

  // arbiter
  fsb_arb arb (
    .clk             (clk),
    .rst_n           (arb_rst_n),
    .present_valid   (present_valid),
    .present_kind    (present_kind),
    .present_addr    (present_addr),
    .present_id      (present_id),
    .ac_busy         (snoop_busy),
    .wb_full         (wb_full),
    .wb_one_free     (wb_one_free),
    .wb_free_slot    (wb_free_slot),
    .wb_free_next_slot (wb_free_next_slot),
    .wb_link_down    (link_down),
    .wb_alloc_valid  (wb_alloc_valid),
    .wb_alloc_two    (wb_alloc_two),
    .wb_alloc_line   (wb_alloc_line),
    .wb_alloc_snoop  (wb_alloc_snoop),
    .wb_alloc_data   (wb_alloc_data),
    .wb_alloc_pred_valid (wb_alloc_pred_valid),
    .wb_alloc_pred   (wb_alloc_pred),
    .io_slot_free    (io_slot_free),
    .io_slot         (io_slot),
    .dram_queue_full (dram_queue_full),
    .retire          (retire),
    .entry_hold      (entry_hold),
    .entry_lost      (entry_lost),
    .entry_merge_wait(entry_merge_wait),
    .entry_line_wait (entry_line_wait),
    .entry_wb_slot   (entry_wb_slot),
    .wb_slot_freed   (wb_slot_freed),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_kind      (grant_kind),
    .grant_addr      (grant_addr),
    .grant_id        (grant_id),
    .grant_has_entry (grant_has_entry),
    .grant_entry     (grant_entry),
    .grant_redirect  (grant_redirect),
    .grant_drop      (grant_drop),
    .grant_wb_slot   (grant_wb_slot),
    .grant_w_slot    (grant_w_slot),
    .grant_io_slot   (grant_io_slot),
    .entry_busy      (entry_busy),
    .entry_line      (entry_line)
  );

  // transaction table and DRAM reads
  fsb_txn txn (
    .clk                (clk),
    .rst_n              (txn_rst_n),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_port         (grant_port),
    .grant_kind         (grant_kind),
    .grant_addr         (grant_addr[25:3]),
    .grant_id           (grant_id),
    .grant_has_entry    (grant_has_entry),
    .grant_entry        (grant_entry),
    .grant_wb_slot      (grant_wb_slot),
    .grant_io_slot      (grant_io_slot),
    .entry_busy         (entry_busy),
    .entry_kind         (entry_kind),
    .entry_port         (entry_port),
    .entry_id           (entry_id),
    .entry_start        (entry_start),
    .entry_slot         (entry_slot),
    .entry_wb_slot      (entry_wb_slot),
    .entry_lost         (entry_lost),
    .fill_retire        (fill_retire),
    .entries_used       (entries_used),
    .io_slot_free       (io_slot_free),
    .io_slot            (io_slot),
    .slot_id            (slot_id),
    .slot_start         (slot_start),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .entry_line         (entry_dram_line),
    .combine_push       (combine_push),
    .dram_queue_full    (dram_queue_full),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .match_wait         (match_wait),
    .cfg_busy           (cfg_busy),
    .dram_down          (dram_down),
    .link_down          (link_down),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_line           (cmd_line),
    .cmd_slot           (cmd_slot),
    .rd_done            (rd_done),
    .slot_filled        (slot_filled),
    .slot_failed        (slot_failed),
    .slot_taken         (slot_taken),
    .read_error         (read_error)
  );

  // snoop unit
  fsb_snoop snoop (
    .clk                 (clk),
    .rst_n               (snoop_rst_n),
    .grant_valid         (grant_valid),
    .grant_port          (grant_port),
    .grant_kind          (grant_kind),
    .grant_addr          (grant_addr),
    .grant_has_entry     (grant_has_entry),
    .grant_entry         (grant_entry),
    .grant_redirect      (grant_redirect),
    .entry_kind          (entry_kind),
    .entry_port          (entry_port),
    .entry_hold          (entry_hold),
    .entry_merge_wait    (entry_merge_wait),
    .entry_line_wait     (entry_line_wait),
    .merge_open          (merge_open),
    .joined              (joined),
    .write_done          (write_done),
    .write_retire        (write_retire),
    .snoop_valid         (snoop_valid),
    .snoop_addr          (snoop_addr),
    .snoop_kind          (snoop_kind),
    .resp_valid          (resp_valid),
    .resp_bits           (resp_bits),
    .data_valid          (data_valid),
    .data_last           (data_last),
    .data_ready          (data_ready),
    .data_entry          (data_entry),
    .data_route          (data_route),
    .data_dual           (data_dual),
    .data_channel        (data_channel),
    .entry_shared        (entry_shared),
    .entry_dirty         (entry_dirty),
    .entry_route         (entry_route),
    .dram_push           (combine_push),
    .respond             (respond),
    .complete_line       (complete_line),
    .complete_line_empty (complete_line_empty),
    .snoop_error         (snoop_error),
    .line_coming         (line_coming)
  );

  // crossbar
  fsb_xbar xbar (
    .clk                 (clk),
    .rst_n               (xbar_rst_n),
    .scan_en             (scan_en),
    .entry_busy          (entry_busy),
    .entry_kind          (entry_kind),
    .entry_port          (entry_port),
    .entry_id            (entry_id),
    .entry_start         (entry_start),
    .entry_slot          (entry_slot),
    .entry_wb_slot       (entry_wb_slot),
    .entry_shared        (entry_shared),
    .entry_dirty         (entry_dirty),
    .entry_route         (entry_route),
    .entry_lost          (entry_lost),
    .link_down           (link_down),
    .slot_id             (slot_id),
    .slot_start          (slot_start),
    .respond             (respond),
    .line_coming         (line_coming),
    .merge_open          (merge_open),
    .capture_retire      (capture_retire),
    .data_valid          (data_valid),
    .data_beat           (data_beat),
    .data_entry          (data_entry),
    .data_route          (data_route),
    .data_dual           (data_dual),
    .data_channel        (data_channel),
    .data_ready          (data_ready),
    .data_enable         (data_enable),
    .slot_filled         (slot_filled),
    .slot_failed         (slot_failed),
    .slot_taken          (slot_taken),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .rb_rd_en            (rb_rd_en),
    .rb_rd_addr          (rb_rd_addr),
    .rb_rd_data          (rb_rd_data),
    .sb_write            (sb_write),
    .sb_write_addr       (sb_write_addr),
    .sb_write_data       (sb_write_data),
    .sb_read             (sb_read),
    .sb_read_addr        (sb_read_addr),
    .sb_read_data        (sb_read_data),
    .rbeat_valid         (rbeat_valid),
    .rbeat_data          (rbeat_data),
    .rbeat_resp          (rbeat_resp),
    .rbeat_last          (rbeat_last),
    .rbeat_id            (rbeat_id),
    .rbeat_entry         (rbeat_entry),
    .rbeat_credit        (rbeat_credit),
    .rline_hold          (rline_hold),
    .rline_idle          (rline_idle),
    .wbeat_valid         (wbeat_valid),
    .wbeat_data          (wbeat_data),
    .wbeat_strb          (wbeat_strb),
    .wbeat_slot          (wbeat_slot),
    .wbeat_index         (wbeat_index),
    .wbeat_last          (wbeat_last),
    .wbeat_lost          (wbeat_lost),
    .wbeat_take          (wbeat_take),
    .wr_valid            (wr_valid),
    .wr_merge            (wr_merge),
    .wr_slot             (wr_slot),
    .wr_beat             (wr_beat),
    .wr_data             (wr_data),
    .wr_strb             (wr_strb),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot)
  );

  // stall buffer
  fsb_sb stall (
    .clk        (clk),
    .rst_n      (stall_rst_n),
    .write      (sb_write),
    .write_addr (sb_write_addr),
    .write_data (sb_write_data),
    .read       (sb_read),
    .read_addr  (sb_read_addr),
    .read_data  (sb_read_data)
  );

  // write buffer
  fsb_wb #(.WB_LINES(WB_LINES)) wbuf (
    .clk            (clk),
    .rst_n          (wbuf_rst_n),
    .link_rst_n     (wb_link_rst_n),
    .link_down      (link_down),
    .scan_en        (scan_en),
    .alloc_valid    (wb_alloc_valid),
    .alloc_two      (wb_alloc_two),
    .alloc_line     (wb_alloc_line),
    .alloc_slot     (grant_wb_slot),
    .alloc_next_slot(grant_w_slot),
    .alloc_snoop    (wb_alloc_snoop),
    .alloc_data     (wb_alloc_data),
    .alloc_pred_valid(wb_alloc_pred_valid),
    .alloc_pred     (wb_alloc_pred),
    .free_slot      (wb_free_slot),
    .free_next_slot (wb_free_next_slot),
    .full           (wb_full),
    .one_free       (wb_one_free),
    .slots_used     (wb_slots_used),
    .slot_freed     (wb_slot_freed),
    .wr_valid       (wr_valid),
    .wr_merge       (wr_merge),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .line_valid     (complete_line),
    .line_slot      (entry_wb_slot),
    .line_empty     (complete_line_empty),
    .line_lost      (entry_lost),
    .lookup_valid   (lookup_valid),
    .lookup_line    (lookup_line),
    .match_wait     (match_wait),
    .lost_lines     (lost_lines),
    .ready_ptr      (wb_ready_ptr),
    .drain_ptr      (wb_drain_ptr),
    .dram_clk       (dram_clk),
    .dram_rst_n     (dram_side_rst_n),
    .drain_en       (wb_drain_en),
    .drain_addr     (wb_drain_addr),
    .drain_data     (wb_drain_data),
    .drain_strb     (wb_drain_strb),
    .drain_parity   (wb_drain_parity),
    .drain_position (wb_drain_position),
    .drain_slot     (wb_drain_slot),
    .drain_line     (wb_drain_line)
  );

  // read buffer
  fsb_rb rbuf (
    .clk      (clk),
    .rst_n    (rbuf_rst_n),
    .rd_en    (rb_rd_en),
    .rd_addr  (rb_rd_addr),
    .rd_data  (rb_rd_data),
    .dram_clk (dram_clk),
    .wr_en    (rb_wr_en),
    .wr_addr  (rb_wr_addr),
    .wr_data  (rb_wr_data)
  );

  // registers
  fsb_cfg #(.WB_LINES(WB_LINES)) cfg (
    .clk           (clk),
    .rst_n         (cfg_rst_n),
    .req_valid     (cfg_valid),
    .req_ready     (cfg_ready),
    .req_write     (cfg_write),
    .req_offset    (cfg_offset),
    .req_wdata     (cfg_wdata),
    .req_wstrb     (cfg_wstrb),
    .rsp_valid     (cfg_rsp_valid),
    .rsp_rdata     (cfg_rsp_rdata),
    .rsp_error     (cfg_rsp_error),
    .wb_slots_used (wb_slots_used),
    .entries_used  (entries_used),
    .lost_lines    (lost_lines),
    .read_error    (read_error),
    .snoop_error   (snoop_error),
    .unsupported   (|unsupported),
    .dram_ready    (dram_ready),
    .dram_down     (dram_down),
    .parity_error  (parity_error),
    .cfg_req       (cfg_req),
    .cfg_timing0   (cfg_timing0),
    .cfg_timing1   (cfg_timing1),
    .cfg_ack       (cfg_ack),
    .cfg_busy      (cfg_busy),
    .wb_watermark  (wb_watermark),
    .irq           (io_irq)
  );

  // clock-domain crossings
  fsb_cdc cdc (
    .clk                (clk),
    .rst_n              (rst_n),
    .dram_clk           (dram_clk),
    .dram_rst_n         (dram_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bus_rst_n          (bus_rst_n),
    .dram_side_rst_n    (dram_side_rst_n),
    .bus_link_rst_n     (bus_link_rst_n),
    .dram_link_rst_n    (dram_link_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_line           (cmd_line),
    .cmd_slot           (cmd_slot),
    .rd_done            (rd_done),
    .wb_ready_ptr       (wb_ready_ptr),
    .wb_drain_ptr       (wb_drain_ptr),
    .dram_ready         (dram_ready),
    .dram_down          (dram_down),
    .parity_error       (parity_error),
    .wb_slots_used      (wb_slots_used),
    .wb_watermark       (wb_watermark),
    .cfg_req            (cfg_req),
    .cfg_timing0        (cfg_timing0),
    .cfg_timing1        (cfg_timing1),
    .cfg_ack            (cfg_ack),
    .dcmd_valid         (dcmd_valid),
    .dcmd_ready         (dcmd_ready),
    .dcmd_line          (dcmd_line),
    .dcmd_slot          (dcmd_slot),
    .drd_done           (drd_done),
    .dwb_ready_ptr      (dwb_ready_ptr),
    .dwb_drain_ptr      (dwb_drain_ptr),
    .dwb_over_watermark (dwb_over_watermark),
    .dinit_done         (dinit_done),
    .dparity_error      (dparity_error),
    .dseq_idle          (dseq_idle),
    .dcfg_pending       (dcfg_pending),
    .dtiming0           (dtiming0),
    .dtiming1           (dtiming1)
  );

  // DRAM sequencer
  fsb_dram_seq #(.WB_LINES(WB_LINES)) seq (
    .dram_clk           (dram_clk),
    .rst_n              (dram_side_rst_n),
    .link_rst_n         (dram_link_rst_n),
    .dcmd_valid         (dcmd_valid),
    .dcmd_ready         (dcmd_ready),
    .dcmd_line          (dcmd_line),
    .dcmd_slot          (dcmd_slot),
    .drd_done           (drd_done),
    .dwb_ready_ptr      (dwb_ready_ptr),
    .dwb_drain_ptr      (dwb_drain_ptr),
    .dwb_over_watermark (dwb_over_watermark),
    .dinit_done         (dinit_done),
    .dparity_error      (dparity_error),
    .dseq_idle          (dseq_idle),
    .dcfg_pending       (dcfg_pending),
    .dtiming0           (dtiming0),
    .dtiming1           (dtiming1),
    .rb_wr_en           (rb_wr_en),
    .rb_wr_addr         (rb_wr_addr),
    .rb_wr_data         (rb_wr_data),
    .wb_drain_en        (wb_drain_en),
    .wb_drain_addr      (wb_drain_addr),
    .wb_drain_data      (wb_drain_data),
    .wb_drain_strb      (wb_drain_strb),
    .wb_drain_parity    (wb_drain_parity),
    .wb_drain_position  (wb_drain_position),
    .wb_drain_slot      (wb_drain_slot),
    .wb_drain_line      (wb_drain_line),
    .ctl_address        (ctl_address),
    .ctl_bank           (ctl_bank),
    .ctl_cs_n           (ctl_cs_n),
    .ctl_ras_n          (ctl_ras_n),
    .ctl_cas_n          (ctl_cas_n),
    .ctl_we_n           (ctl_we_n),
    .ctl_cke            (ctl_cke),
    .ctl_wrdata_en      (ctl_wrdata_en),
    .ctl_wrdata         (ctl_wrdata),
    .ctl_wrdata_mask    (ctl_wrdata_mask),
    .ctl_rddata_en      (ctl_rddata_en),
    .ctl_rddata         (ctl_rddata),
    .ctl_rddata_valid   (ctl_rddata_valid),
    .ctl_init_start     (ctl_init_start),
    .ctl_init_complete  (ctl_init_complete)
  );

  // DFI registers
  fsb_dfi dfi (
    .dram_clk          (dram_clk),
    .rst_n             (dram_side_rst_n),
    .ctl_address       (ctl_address),
    .ctl_bank          (ctl_bank),
    .ctl_cs_n          (ctl_cs_n),
    .ctl_ras_n         (ctl_ras_n),
    .ctl_cas_n         (ctl_cas_n),
    .ctl_we_n          (ctl_we_n),
    .ctl_cke           (ctl_cke),
    .ctl_wrdata_en     (ctl_wrdata_en),
    .ctl_wrdata        (ctl_wrdata),
    .ctl_wrdata_mask   (ctl_wrdata_mask),
    .ctl_rddata_en     (ctl_rddata_en),
    .ctl_rddata        (ctl_rddata),
    .ctl_rddata_valid  (ctl_rddata_valid),
    .ctl_init_start    (ctl_init_start),
    .ctl_init_complete (ctl_init_complete),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete)
  );

endmodule
