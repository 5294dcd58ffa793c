// Clock-domain crossings between the bus and DRAM sides. Read commands cross
// in an eight-entry FIFO with Gray pointers, completions, drain-queue pointers
// and status as Gray counters or levels, and DRAM timing values as held data
// under a four-phase handshake. Each side takes the other's reset through a
// synchronizer and clears its own crossing ends from a register at its clock
// edge. Values that a reset clears at once cross through three flops, one more
// than the reset, so the running side stops reading before they arrive.
module fsb_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dram_clk,
  input  logic        dram_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // synchronized resets
  output logic        bus_rst_n,
  output logic        dram_side_rst_n,
  output logic        bus_link_rst_n,
  output logic        dram_link_rst_n,

  // bus side: DRAM read commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [19:0] cmd_line,
  input  logic [4:0]  cmd_slot,

  // bus side: read completions, write-buffer pointers, status
  output logic        rd_done,
  input  logic [5:0]  wb_ready_ptr,
  output logic [5:0]  wb_drain_ptr,
  output logic        dram_ready,
  output logic        dram_down,
  output logic        parity_error,
  input  logic [5:0]  wb_slots_used,
  input  logic [5:0]  wb_watermark,

  // bus side: DRAM timing handshake
  input  logic        cfg_req,
  input  logic [33:0] cfg_timing0,
  input  logic [29:0] cfg_timing1,
  output logic        cfg_ack,

  // DRAM side
  output logic        dcmd_valid,
  input  logic        dcmd_ready,
  output logic [19:0] dcmd_line,
  output logic [4:0]  dcmd_slot,
  input  logic        drd_done,
  output logic [5:0]  dwb_ready_ptr,
  input  logic [5:0]  dwb_drain_ptr,
  output logic        dwb_over_watermark,
  input  logic        dinit_done,
  input  logic        dparity_error,
  input  logic        dseq_idle,
  output logic        dcfg_pending,
  output logic [33:0] dtiming0,
  output logic [29:0] dtiming1
);

  localparam logic [33:0] TIMING0_RESET = 34'h0_8489_2633;
  localparam logic [29:0] TIMING1_RESET = 30'h1108_A400;
  localparam int CMD_W = 25;

  function automatic logic [5:0] gray6(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] binary6(input logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // reset synchronizers
  logic bus_peer_up;
  logic dram_peer_up;
  logic bus_link_q;
  logic dram_link_q;

  fsb_reset_sync bus_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(bus_rst_n)
  );

  fsb_reset_sync dram_reset_sync (
    .clk(dram_clk),
    .arst_n(dram_rst_n),
    .test_mode(test_mode),
    .rst_n(dram_side_rst_n)
  );

  // The other side's reset is sampled as data, so a running side clears its
  // crossing ends synchronously, a cycle after the synchronizer shows it.
  fsb_sync bus_peer_sync (
    .clk(clk),
    .rst_n(bus_rst_n),
    .d(dram_rst_n),
    .q(bus_peer_up)
  );

  fsb_sync dram_peer_sync (
    .clk(dram_clk),
    .rst_n(dram_side_rst_n),
    .d(rst_n),
    .q(dram_peer_up)
  );

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_link_q <= 1'b0;
    end else begin
      bus_link_q <= bus_peer_up;
    end
  end

  always_ff @(posedge dram_clk or negedge dram_side_rst_n) begin
    if (!dram_side_rst_n) begin
      dram_link_q <= 1'b0;
    end else begin
      dram_link_q <= dram_peer_up;
    end
  end

  // scan controls both link resets directly
  assign bus_link_rst_n = test_mode ? rst_n & dram_rst_n : bus_link_q;
  assign dram_link_rst_n = test_mode ? rst_n & dram_rst_n : dram_link_q;
  assign dram_down = bus_rst_n & ~bus_peer_up;

  // command FIFO, bus side
  logic [3:0] cmd_wr_bin;
  logic [3:0] cmd_wr_gray;
  logic [3:0] cmd_rd_gray;
  logic [3:0] cmd_rd_gray_bus;
  logic [3:0] cmd_wr_gray_dram;
  logic       cmd_link_up;
  logic       cmd_full;
  logic       cmd_push;
  logic [CMD_W-1:0] cmd_store [8];

  assign cmd_full = cmd_wr_gray == {~cmd_rd_gray_bus[3:2], cmd_rd_gray_bus[1:0]};
  assign cmd_ready = cmd_link_up & ~cmd_full;
  assign cmd_push = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      cmd_link_up <= 1'b0;
      cmd_wr_bin <= '0;
      cmd_wr_gray <= '0;
    end else begin
      cmd_link_up <= 1'b1;
      if (cmd_push) begin
        cmd_wr_bin <= cmd_wr_bin + 4'd1;
        cmd_wr_gray <= gray4(cmd_wr_bin + 4'd1);
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_cmd_entry
    logic entry_clk;
    logic [CMD_W-1:0] entry_word;

    fsb_clock_gate entry_gate (
      .clk(clk),
      .enable(cmd_push & (cmd_wr_bin[2:0] == entry)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    // Held data, read by the DRAM side only behind the write pointer. It
    // takes no reset, so that a bus reset cannot change an entry while the
    // DRAM side, which has not seen the reset yet, loads it.
    always_ff @(posedge entry_clk) begin
      entry_word <= {cmd_line, cmd_slot};
    end

    assign cmd_store[entry] = entry_word;
  end

  fsb_sync #(.WIDTH(4), .STAGES(3)) cmd_rd_sync (
    .clk(clk),
    .rst_n(bus_link_rst_n),
    .d(cmd_rd_gray),
    .q(cmd_rd_gray_bus)
  );

  // command FIFO, DRAM side with a head register
  logic [3:0] cmd_rd_bin;
  logic       cmd_pending;
  logic       cmd_load;

  fsb_sync #(.WIDTH(4), .STAGES(3)) cmd_wr_sync (
    .clk(dram_clk),
    .rst_n(dram_link_rst_n),
    .d(cmd_wr_gray),
    .q(cmd_wr_gray_dram)
  );

  assign cmd_pending = cmd_rd_gray != cmd_wr_gray_dram;
  assign cmd_load = cmd_pending & (~dcmd_valid | dcmd_ready);

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      cmd_rd_bin <= '0;
      cmd_rd_gray <= '0;
      dcmd_valid <= 1'b0;
      dcmd_line <= '0;
      dcmd_slot <= '0;
    end else begin
      if (cmd_load) begin
        cmd_rd_bin <= cmd_rd_bin + 4'd1;
        cmd_rd_gray <= gray4(cmd_rd_bin + 4'd1);
        {dcmd_line, dcmd_slot} <= cmd_store[cmd_rd_bin[2:0]];
        dcmd_valid <= 1'b1;
      end else if (dcmd_ready) begin
        dcmd_valid <= 1'b0;
      end
    end
  end

  // read completions
  logic [3:0] done_bin;
  logic [3:0] done_gray;
  logic [3:0] done_gray_bus;
  logic [3:0] done_seen;

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      done_bin <= '0;
      done_gray <= '0;
    end else if (drd_done) begin
      done_bin <= done_bin + 4'd1;
      done_gray <= gray4(done_bin + 4'd1);
    end
  end

  fsb_sync #(.WIDTH(4), .STAGES(3)) done_sync (
    .clk(clk),
    .rst_n(bus_link_rst_n),
    .d(done_gray),
    .q(done_gray_bus)
  );

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      done_seen <= '0;
      rd_done <= 1'b0;
    end else begin
      rd_done <= gray4(done_seen) != done_gray_bus;
      if (gray4(done_seen) != done_gray_bus) begin
        done_seen <= done_seen + 4'd1;
      end
    end
  end

  // write-buffer ready pointer, bus to DRAM
  logic [5:0] ready_gray;
  logic [5:0] ready_gray_dram;

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      ready_gray <= '0;
    end else begin
      ready_gray <= gray6(wb_ready_ptr);
    end
  end

  fsb_sync #(.WIDTH(6), .STAGES(3)) ready_sync (
    .clk(dram_clk),
    .rst_n(dram_link_rst_n),
    .d(ready_gray),
    .q(ready_gray_dram)
  );

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      dwb_ready_ptr <= '0;
    end else begin
      dwb_ready_ptr <= binary6(ready_gray_dram);
    end
  end

  // write-buffer drain pointer, DRAM to bus
  logic [5:0] drain_gray;
  logic [5:0] drain_gray_bus;

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      drain_gray <= '0;
    end else begin
      drain_gray <= gray6(dwb_drain_ptr);
    end
  end

  fsb_sync #(.WIDTH(6), .STAGES(3)) drain_sync (
    .clk(clk),
    .rst_n(bus_link_rst_n),
    .d(drain_gray),
    .q(drain_gray_bus)
  );

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      wb_drain_ptr <= '0;
    end else begin
      wb_drain_ptr <= binary6(drain_gray_bus);
    end
  end

  // write-buffer watermark, bus to DRAM
  logic over_watermark;

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      over_watermark <= 1'b0;
    end else begin
      over_watermark <= wb_slots_used > wb_watermark;
    end
  end

  fsb_sync #(.WIDTH(1), .STAGES(3)) watermark_sync (
    .clk(dram_clk),
    .rst_n(dram_link_rst_n),
    .d(over_watermark),
    .q(dwb_over_watermark)
  );

  // DRAM ready and parity events, DRAM to bus
  logic dram_init_flag;
  logic parity_toggle;
  logic parity_toggle_bus;
  logic parity_seen;

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      dram_init_flag <= 1'b0;
      parity_toggle <= 1'b0;
    end else begin
      dram_init_flag <= dinit_done;
      parity_toggle <= parity_toggle ^ dparity_error;
    end
  end

  fsb_sync #(.WIDTH(2), .STAGES(3)) status_sync (
    .clk(clk),
    .rst_n(bus_link_rst_n),
    .d({dram_init_flag, parity_toggle}),
    .q({dram_ready, parity_toggle_bus})
  );

  always_ff @(posedge clk or negedge bus_link_rst_n) begin
    if (!bus_link_rst_n) begin
      parity_seen <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      parity_seen <= parity_toggle_bus;
      parity_error <= parity_toggle_bus ^ parity_seen;
    end
  end

  // DRAM timing handshake
  logic cfg_req_dram;
  logic cfg_ack_dram;
  logic timing_capture;

  fsb_sync #(.WIDTH(1), .STAGES(3)) cfg_req_sync (
    .clk(dram_clk),
    .rst_n(dram_link_rst_n),
    .d(cfg_req),
    .q(cfg_req_dram)
  );

  // take the new values only with no command queued and no burst running
  logic cfg_pending_q;

  assign timing_capture = cfg_pending_q & dseq_idle & ~cmd_pending & ~dcmd_valid;

  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      cfg_pending_q <= 1'b0;
      cfg_ack_dram <= 1'b0;
    end else begin
      if (timing_capture) begin
        cfg_pending_q <= 1'b0;
        cfg_ack_dram <= 1'b1;
      end else if (cfg_req_dram & ~cfg_ack_dram) begin
        cfg_pending_q <= 1'b1;
      end else if (~cfg_req_dram) begin
        cfg_ack_dram <= 1'b0;
      end
    end
  end

  // The sequencer starts no write until the request has fallen, which the
  // bus side does with the B. Otherwise a drain between the capture and the
  // B would already use the new values.
  assign dcfg_pending = cfg_pending_q | cfg_ack_dram;

  // plain enables rather than a clock gate: simulation starts flops at zero
  // and a reset held from time zero never clocks a gated register into its
  // reset value, which these registers need
  always_ff @(posedge dram_clk or negedge dram_link_rst_n) begin
    if (!dram_link_rst_n) begin
      dtiming0 <= TIMING0_RESET;
      dtiming1 <= TIMING1_RESET;
    end else if (timing_capture) begin
      dtiming0 <= cfg_timing0;
      dtiming1 <= cfg_timing1;
    end
  end

  fsb_sync #(.WIDTH(1), .STAGES(3)) cfg_ack_sync (
    .clk(clk),
    .rst_n(bus_link_rst_n),
    .d(cfg_ack_dram),
    .q(cfg_ack)
  );

endmodule
