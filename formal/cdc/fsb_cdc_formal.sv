// Reset behaviour of the clock-domain crossings with free clocks and resets
//
// What the harness assumes:
// - clk and dram_clk are free inputs, and each holds a level for one or two
//   solver steps, so the two clocks take any phase and any ratio up to 2:1.
// - both resets are low in the first step. Later each falls and rises at any
//   step, and is held low for at least three rising edges of both clocks.
// - test_mode and scan_en are low.
// - the units around fsb_cdc are free inputs that change only at their own
//   clock edge or while their side is in reset, and keep these rules:
//   the write buffer's join pointer (wb_ready_ptr) is 0 while the bus link
//   is in reset, steps by one at most per clk edge, wraps at 32 (16 lines)
//   and never gets more than 16 ahead of the drain pointer the bus side sees.
//   The sequencer's drain pointer (dwb_drain_ptr) is 0 while the DRAM link
//   is in reset, steps by one at most per dram_clk edge and never passes the
//   ready pointer the DRAM side sees. drd_done is left free, a superset of
//   what the sequencer does, so that a completion can be reached without
//   the command path and the proof needs fewer steps.
// - a pushed command carries the bus link's reset count and its push number
//   since that reset, both modulo 16, in cmd_line[7:0]. fsb_cdc never looks
//   at the command bits, so this labelling restricts nothing.
module fsb_cdc_formal (
  input        clk,
  input        dram_clk,
  input        rst_n,
  input        dram_rst_n,
  input        cmd_valid,
  input [19:0] cmd_line,
  input [4:0]  cmd_slot,
  input [5:0]  wb_ready_ptr,
  input [5:0]  wb_slots_used,
  input [5:0]  wb_watermark,
  input        cfg_req,
  input [33:0] cfg_timing0,
  input [29:0] cfg_timing1,
  input        dcmd_ready,
  input        drd_done,
  input [5:0]  dwb_drain_ptr,
  input        dinit_done,
  input        dparity_error,
  input        dseq_idle
);

  wire        bus_rst_n;
  wire        dram_side_rst_n;
  wire        bus_link_rst_n;
  wire        dram_link_rst_n;
  wire        cmd_ready;
  wire        rd_done;
  wire [5:0]  wb_drain_ptr;
  wire        dram_ready;
  wire        dram_down;
  wire        parity_error;
  wire        cfg_ack;
  wire        dcmd_valid;
  wire [19:0] dcmd_line;
  wire [4:0]  dcmd_slot;
  wire [5:0]  dwb_ready_ptr;
  wire        dwb_over_watermark;
  wire        dcfg_pending;
  wire [33:0] dtiming0;
  wire [29:0] dtiming1;
  wire [3:0]  cmd_rd_gray_bus;

  fsb_cdc_probe cdc (
    .clk                (clk),
    .rst_n              (rst_n),
    .dram_clk           (dram_clk),
    .dram_rst_n         (dram_rst_n),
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
    .dtiming1           (dtiming1),
    .cmd_rd_gray_bus    (cmd_rd_gray_bus)
  );

  // previous step
  reg        first = 1'b1;
  reg        clk_last;
  reg        clk_before;
  reg        dram_clk_last;
  reg        dram_clk_before;
  reg        rst_n_last;
  reg        dram_rst_n_last;
  reg        bus_link_last;
  reg        dram_link_last;
  reg [13:0] bus_inputs_last;
  reg [4:0]  dram_inputs_last;
  reg [5:0]  ready_last;
  reg [5:0]  drain_last;
  reg        cmd_push_last;
  reg        rd_done_last;
  reg        dcmd_valid_last;
  reg [4:0]  dwb_ready_last;
  reg [4:0]  wb_drain_view_last;

  wire [13:0] bus_inputs = {cmd_valid, wb_slots_used, wb_watermark, cfg_req};
  wire [4:0]  dram_inputs = {dcmd_ready, drd_done, dinit_done, dparity_error, dseq_idle};

  function [3:0] binary4(input [3:0] code);
    binary4 = {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
  endfunction

  wire [3:0] cmd_rd_view = binary4(cmd_rd_gray_bus);

  always @($global_clock) begin
    first <= 1'b0;
    clk_last <= clk;
    clk_before <= clk_last;
    dram_clk_last <= dram_clk;
    dram_clk_before <= dram_clk_last;
    rst_n_last <= rst_n;
    dram_rst_n_last <= dram_rst_n;
    bus_link_last <= bus_link_rst_n;
    dram_link_last <= dram_link_rst_n;
    bus_inputs_last <= bus_inputs;
    dram_inputs_last <= dram_inputs;
    ready_last <= wb_ready_ptr;
    drain_last <= dwb_drain_ptr;
    cmd_push_last <= cmd_valid & cmd_ready;
    rd_done_last <= rd_done;
    dcmd_valid_last <= dcmd_valid;
    dwb_ready_last <= dwb_ready_ptr[4:0];
    wb_drain_view_last <= wb_drain_ptr[4:0];
  end

  wire clk_rise = !first && clk && !clk_last;
  wire dram_rise = !first && dram_clk && !dram_clk_last;
  wire bus_up = !first && bus_link_rst_n && bus_link_last;
  wire dram_up = !first && dram_link_rst_n && dram_link_last;

  // clocks
  reg [1:0] age = 2'd0;

  always @($global_clock) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always @* begin
    if (age == 2'd2) begin
      assume (!(clk == clk_last && clk == clk_before));
      assume (!(dram_clk == dram_clk_last && dram_clk == dram_clk_before));
    end
  end

  // resets
  reg [1:0] bus_edges_in_rst = 2'd0;
  reg [1:0] dram_edges_in_rst = 2'd0;
  reg [1:0] bus_edges_in_dram_rst = 2'd0;
  reg [1:0] dram_edges_in_dram_rst = 2'd0;

  function [1:0] count_edge(input [1:0] count, input low, input edge);
    count_edge = !low ? 2'd0 : (edge && count != 2'd3) ? count + 2'd1 : count;
  endfunction

  wire [1:0] bus_edges_now = count_edge(bus_edges_in_rst, !rst_n_last, clk_rise);
  wire [1:0] dram_edges_now = count_edge(dram_edges_in_rst, !rst_n_last, dram_rise);
  wire [1:0] bus_edges_dram_now = count_edge(bus_edges_in_dram_rst, !dram_rst_n_last, clk_rise);
  wire [1:0] dram_edges_dram_now = count_edge(dram_edges_in_dram_rst, !dram_rst_n_last, dram_rise);

  always @($global_clock) begin
    bus_edges_in_rst <= bus_edges_now;
    dram_edges_in_rst <= dram_edges_now;
    bus_edges_in_dram_rst <= bus_edges_dram_now;
    dram_edges_in_dram_rst <= dram_edges_dram_now;
  end

  // The power-on reset clears both sides in the first step, so only later
  // assertions must last three edges, which keeps the proof shorter.
  reg bus_was_up = 1'b0;
  reg dram_was_up = 1'b0;

  always @($global_clock) begin
    bus_was_up <= bus_was_up | rst_n;
    dram_was_up <= dram_was_up | dram_rst_n;
  end

  always @* begin
    if (first) begin
      assume (!rst_n && !dram_rst_n);
    end else begin
      if (bus_was_up && rst_n && !rst_n_last) begin
        assume (bus_edges_now == 2'd3 && dram_edges_now == 2'd3);
      end
      if (dram_was_up && dram_rst_n && !dram_rst_n_last) begin
        assume (bus_edges_dram_now == 2'd3 && dram_edges_dram_now == 2'd3);
      end
    end
  end

  // neighbour units
  wire [4:0] ready_step = wb_ready_ptr[4:0] - ready_last[4:0];
  wire [4:0] ready_lead = ready_last[4:0] - wb_drain_view_last;
  wire [4:0] drain_step = dwb_drain_ptr[4:0] - drain_last[4:0];
  wire       load = dram_rise && dram_up && dcmd_valid && (!dcmd_valid_last || dram_inputs_last[4]);
  wire       made_done = dram_rise && dram_up && dram_inputs_last[3];

  always @* begin
    assume (wb_ready_ptr[5] == 1'b0 && dwb_drain_ptr[5] == 1'b0);
    if (!bus_link_rst_n) begin
      assume (wb_ready_ptr == 6'd0);
    end
    if (!dram_link_rst_n) begin
      assume (dwb_drain_ptr == 6'd0);
    end
    if (!first) begin
      if (!clk_rise && bus_rst_n) begin
        assume (bus_inputs == bus_inputs_last);
      end
      if (!dram_rise && dram_side_rst_n) begin
        assume (dram_inputs == dram_inputs_last);
      end
      if (bus_link_rst_n && !(clk_rise && bus_link_last)) begin
        assume (ready_step == 5'd0);
      end
      if (bus_link_rst_n) begin
        assume (ready_step == 5'd0 || (ready_step == 5'd1 && ready_lead < 5'd16));
      end
      if (dram_link_rst_n && !(dram_rise && dram_link_last)) begin
        assume (drain_step == 5'd0);
      end
      if (dram_link_rst_n) begin
        assume (drain_step == 5'd0 || (drain_step == 5'd1 && drain_last[4:0] != dwb_ready_last));
      end
    end
  end

  // command labels
  reg [3:0] bus_epoch = 4'd0;
  reg [3:0] pushed = 4'd0;
  wire      bus_clear = !first && bus_link_last && !bus_link_rst_n;
  wire [3:0] bus_epoch_now = bus_epoch + bus_clear;
  wire      push = clk_rise && bus_up && cmd_push_last;

  always @($global_clock) begin
    bus_epoch <= bus_epoch_now;
    if (!bus_link_rst_n) begin
      pushed <= 4'd0;
    end else if (push) begin
      pushed <= pushed + 4'd1;
    end
  end

  always @* begin
    if (cmd_valid && cmd_ready) begin
      assume (cmd_line[7:0] == {bus_epoch_now, pushed});
    end
  end

  // commands the DRAM side loads
  reg [3:0] expect_epoch = 4'd0;
  reg [3:0] expect_index = 4'd0;
  reg       expect_fresh = 1'b1;

  always @($global_clock) begin
    if (!dram_link_rst_n) begin
      if (!bus_link_rst_n) begin
        expect_fresh <= 1'b1;
        expect_epoch <= bus_epoch_now;
        expect_index <= 4'd0;
      end else if (dram_link_last) begin
        expect_fresh <= 1'b0;
      end
    end else if (load) begin
      expect_index <= expect_index + 4'd1;
    end
  end

  always @* begin
    if (load) begin
      assert (expect_fresh && dcmd_line[7:0] == {expect_epoch, expect_index});
    end
  end

  // completions the bus side takes, and the queue pointers
  wire [5:0] taken_done = {5'd0, clk_rise && rd_done_last};
  wire [5:0] made_ready = bus_up ? {1'b0, ready_step} : 6'd0;
  wire [5:0] made_drain = dram_up ? {1'b0, drain_step} : 6'd0;
  wire [5:0] taken_cmd_rd;
  wire [5:0] taken_ready;
  wire [5:0] taken_drain;
  wire       done_ok;
  wire       cmd_rd_ok;
  wire       ready_ok;
  wire       drain_ok;

  fsb_cdc_use #(.WIDTH(4)) cmd_rd_use (
    .edge_now (clk_rise),
    .up       (bus_link_rst_n),
    .view     (cmd_rd_view),
    .taken    (taken_cmd_rd)
  );

  fsb_cdc_use #(.WIDTH(5)) ready_use (
    .edge_now (dram_rise),
    .up       (dram_link_rst_n),
    .view     (dwb_ready_ptr[4:0]),
    .taken    (taken_ready)
  );

  fsb_cdc_use #(.WIDTH(5)) drain_use (
    .edge_now (clk_rise),
    .up       (bus_link_rst_n),
    .view     (wb_drain_ptr[4:0]),
    .taken    (taken_drain)
  );

  fsb_cdc_credit done_credit (
    .near_up  (dram_link_rst_n),
    .far_up   (bus_link_rst_n),
    .far_last (bus_link_last),
    .made     ({5'd0, made_done}),
    .taken    (taken_done),
    .ok       (done_ok)
  );

  fsb_cdc_credit cmd_rd_credit (
    .near_up  (dram_link_rst_n),
    .far_up   (bus_link_rst_n),
    .far_last (bus_link_last),
    .made     ({5'd0, load}),
    .taken    (taken_cmd_rd),
    .ok       (cmd_rd_ok)
  );

  fsb_cdc_credit ready_credit (
    .near_up  (bus_link_rst_n),
    .far_up   (dram_link_rst_n),
    .far_last (dram_link_last),
    .made     (made_ready),
    .taken    (taken_ready),
    .ok       (ready_ok)
  );

  fsb_cdc_credit drain_credit (
    .near_up  (dram_link_rst_n),
    .far_up   (bus_link_rst_n),
    .far_last (bus_link_last),
    .made     (made_drain),
    .taken    (taken_drain),
    .ok       (drain_ok)
  );

  always @* begin
    if (!first) begin
      assert (done_ok);
      assert (cmd_rd_ok);
      assert (ready_ok);
      assert (drain_ok);
    end
  end

  // The two reset windows, each with one side's reset alone: a DRAM reset
  // after the bus side took a completion, until the bus side clears, and a
  // bus reset after the DRAM side loaded a command, until the DRAM side clears.
  reg took_before_dram_reset = 1'b0;
  reg dram_reset_alone = 1'b0;
  reg loaded_before_bus_reset = 1'b0;
  reg bus_reset_alone = 1'b0;
  reg other_reset = 1'b0;

  always @($global_clock) begin
    if (taken_done != 6'd0 && rst_n && dram_rst_n) begin
      took_before_dram_reset <= 1'b1;
    end
    if (load && rst_n && dram_rst_n) begin
      loaded_before_bus_reset <= 1'b1;
    end
    if (took_before_dram_reset && !dram_reset_alone && !bus_reset_alone && rst_n && !dram_rst_n && bus_link_rst_n) begin
      dram_reset_alone <= 1'b1;
    end
    if (loaded_before_bus_reset && !dram_reset_alone && !bus_reset_alone && dram_rst_n && !rst_n && dram_link_rst_n) begin
      bus_reset_alone <= 1'b1;
    end
    if ((dram_reset_alone && !rst_n) || (bus_reset_alone && !dram_rst_n)) begin
      other_reset <= 1'b1;
    end
  end

  always @* begin
    if (!first && !other_reset) begin
      cover (dram_reset_alone && rst_n && !bus_link_rst_n);
      cover (bus_reset_alone && dram_rst_n && !dram_link_rst_n);
    end
  end

endmodule

// Far-side advances allowed across one crossing. Credit grows with what the
// near side produces and shrinks with what the far side takes. A far side
// in reset restarts from an empty crossing, so it keeps credit only for what
// the near side produces after both sides have been in reset together.
module fsb_cdc_credit (
  input        near_up,
  input        far_up,
  input        far_last,
  input  [5:0] made,
  input  [5:0] taken,
  output       ok
);

  reg  [7:0] credit = 8'd0;
  reg        fresh = 1'b1;
  wire [7:0] available = credit + made;

  assign ok = {2'd0, taken} <= available;

  always @($global_clock) begin
    if (far_up) begin
      credit <= available - taken;
    end else if (!near_up) begin
      credit <= 8'd0;
      fresh <= 1'b1;
    end else if (far_last || !fresh) begin
      credit <= 8'd0;
      fresh <= 1'b0;
    end else begin
      credit <= available - taken;
    end
  end

endmodule

// Advance of a pointer copy as the far side uses it. The far side acts on
// the copy at its clock edge, and a use at the edge that clears the far side
// is void, because everything it changes is cleared with it.
module fsb_cdc_use #(
  parameter WIDTH = 5
) (
  input              edge_now,
  input              up,
  input  [WIDTH-1:0] view,
  output [5:0]       taken
);

  reg             up_last = 1'b0;
  reg [WIDTH-1:0] view_last;
  reg [WIDTH-1:0] used = 0;
  wire            use_now = edge_now && up_last && up;
  wire [WIDTH-1:0] step = view_last - used;

  assign taken = use_now ? step : 6'd0;

  always @($global_clock) begin
    up_last <= up;
    view_last <= view;
    if (!up) begin
      used <= 0;
    end else if (use_now) begin
      used <= view_last;
    end
  end

endmodule

// Value a synchronizer's first flop takes: each bit that changed in the
// previous step may still be taken at its old value
module fsb_sync_sample (
  input  [7:0] d,
  output [7:0] q
);

  reg  [7:0] d_last;
  wire [7:0] late = $anyseq;

  always @($global_clock) begin
    d_last <= d;
  end

  assign q = d ^ (late & (d ^ d_last));

endmodule

// Clock gate cell as a latch and an AND
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
