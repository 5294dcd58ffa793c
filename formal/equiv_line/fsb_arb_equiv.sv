// Miter of fsb_arb against its form at 2e50a85, fsb_arb_old
module fsb_arb_equiv
  import fsb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_REQ-1:0][1:0]             present_valid,
  input  logic [NUM_REQ-1:0][1:0][3:0]        present_kind,
  input  logic [NUM_REQ-1:0][1:0][ADDR_W-1:0] present_addr,
  input  logic [NUM_REQ-1:0][1:0][ID_W-1:0]   present_id,
  input  logic [NUM_CLUSTERS-1:0]             ac_busy,
  input  logic                                wb_full,
  input  logic                                wb_one_free,
  input  logic [4:0]                          wb_free_slot,
  input  logic [4:0]                          wb_free_next_slot,
  input  logic                                wb_link_down,
  input  logic                                io_slot_free,
  input  logic [4:0]                          io_slot,
  input  logic                                dram_queue_full,
  input  logic [NUM_ENTRIES-1:0]              retire,
  input  logic [NUM_ENTRIES-1:0]              entry_hold,
  input  logic [NUM_ENTRIES-1:0]              entry_lost,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_merge_wait,
  input  logic [NUM_CLUSTERS-1:0][NUM_ENTRIES-1:0] entry_line_wait,
  input  logic [NUM_ENTRIES-1:0][4:0]         entry_wb_slot,
  input  logic [31:0]                         wb_slot_freed
);

  // every output of both, packed in port order
  typedef struct packed {
    logic                               wb_alloc_valid;
    logic                               wb_alloc_two;
    logic [19:0]                        wb_alloc_line;
    logic                               wb_alloc_snoop;
    logic                               wb_alloc_data;
    logic                               wb_alloc_pred_valid;
    logic [4:0]                         wb_alloc_pred;
    logic                               grant_valid;
    logic [NUM_REQ-1:0]                 grant_port;
    logic [3:0]                         grant_kind;
    logic [ADDR_W-1:0]                  grant_addr;
    logic [ID_W-1:0]                    grant_id;
    logic                               grant_has_entry;
    logic [2:0]                         grant_entry;
    logic                               grant_redirect;
    logic                               grant_drop;
    logic [4:0]                         grant_wb_slot;
    logic [4:0]                         grant_w_slot;
    logic [4:0]                         grant_io_slot;
    logic [NUM_ENTRIES-1:0]             entry_busy;
    logic [NUM_ENTRIES-1:0][LINE_W-1:0] entry_line;
  } outputs_t;

  outputs_t new_out;
  outputs_t old_out;

  fsb_arb arb (
    .clk, .rst_n,
    .present_valid, .present_kind, .present_addr, .present_id,
    .ac_busy, .wb_full, .wb_one_free, .wb_free_slot, .wb_free_next_slot, .wb_link_down,
    .wb_alloc_valid      (new_out.wb_alloc_valid),
    .wb_alloc_two        (new_out.wb_alloc_two),
    .wb_alloc_line       (new_out.wb_alloc_line),
    .wb_alloc_snoop      (new_out.wb_alloc_snoop),
    .wb_alloc_data       (new_out.wb_alloc_data),
    .wb_alloc_pred_valid (new_out.wb_alloc_pred_valid),
    .wb_alloc_pred       (new_out.wb_alloc_pred),
    .io_slot_free, .io_slot, .dram_queue_full,
    .retire, .entry_hold, .entry_lost, .entry_merge_wait, .entry_line_wait, .entry_wb_slot,
    .wb_slot_freed,
    .grant_valid         (new_out.grant_valid),
    .grant_port          (new_out.grant_port),
    .grant_kind          (new_out.grant_kind),
    .grant_addr          (new_out.grant_addr),
    .grant_id            (new_out.grant_id),
    .grant_has_entry     (new_out.grant_has_entry),
    .grant_entry         (new_out.grant_entry),
    .grant_redirect      (new_out.grant_redirect),
    .grant_drop          (new_out.grant_drop),
    .grant_wb_slot       (new_out.grant_wb_slot),
    .grant_w_slot        (new_out.grant_w_slot),
    .grant_io_slot       (new_out.grant_io_slot),
    .entry_busy          (new_out.entry_busy),
    .entry_line          (new_out.entry_line)
  );

  fsb_arb_old old (
    .clk, .rst_n,
    .present_valid, .present_kind, .present_addr, .present_id,
    .ac_busy, .wb_full, .wb_one_free, .wb_free_slot, .wb_free_next_slot, .wb_link_down,
    .wb_alloc_valid      (old_out.wb_alloc_valid),
    .wb_alloc_two        (old_out.wb_alloc_two),
    .wb_alloc_line       (old_out.wb_alloc_line),
    .wb_alloc_snoop      (old_out.wb_alloc_snoop),
    .wb_alloc_data       (old_out.wb_alloc_data),
    .wb_alloc_pred_valid (old_out.wb_alloc_pred_valid),
    .wb_alloc_pred       (old_out.wb_alloc_pred),
    .io_slot_free, .io_slot, .dram_queue_full,
    .retire, .entry_hold, .entry_lost, .entry_merge_wait, .entry_line_wait, .entry_wb_slot,
    .wb_slot_freed,
    .grant_valid         (old_out.grant_valid),
    .grant_port          (old_out.grant_port),
    .grant_kind          (old_out.grant_kind),
    .grant_addr          (old_out.grant_addr),
    .grant_id            (old_out.grant_id),
    .grant_has_entry     (old_out.grant_has_entry),
    .grant_entry         (old_out.grant_entry),
    .grant_redirect      (old_out.grant_redirect),
    .grant_drop          (old_out.grant_drop),
    .grant_wb_slot       (old_out.grant_wb_slot),
    .grant_w_slot        (old_out.grant_w_slot),
    .grant_io_slot       (old_out.grant_io_slot),
    .entry_busy          (old_out.entry_busy),
    .entry_line          (old_out.entry_line)
  );

  // both start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    assert (new_out == old_out);
  end

  // Invariants for the induction. The registers that both keep are equal,
  // the old line registers are the lines as the new table shows them, and
  // the class bit that only the new form keeps is the decode of the kind.
  always_comb begin
    assert (arb.channel_q == old.channel_q);
    assert (arb.kind_q == old.kind_q);
    assert (arb.addr_q == old.addr_q);
    assert (arb.id_q == old.id_q);
    assert (arb.line_equal_q == old.line_equal_q);
    assert (arb.grant_equal_q == old.grant_equal_q);
    assert (arb.pointer_q == old.pointer_q);
    assert (arb.prefer_aw_q == old.prefer_aw_q);
    assert (arb.recent1_q == old.recent1_q);
    assert (arb.recent2_q == old.recent2_q);
    assert (arb.granted1_q == old.granted1_q);
    assert (arb.granted2_q == old.granted2_q);
    assert (arb.recent_coherent_q == old.recent_coherent_q);
    assert (arb.ac_busy_q == old.ac_busy_q);
    assert (arb.busy_q == old.busy_q);
    assert (arb.coherent_q == old.coherent_q);
    assert (arb.retire_q == old.retire_q);
    assert (arb.reserved_q == old.reserved_q);
    assert (arb.reserved_port_q == old.reserved_port_q);
    assert (arb.live_q == old.live_q);
    assert (arb.occupied_q == old.occupied_q);
    assert (arb.vacated_q == old.vacated_q);
    assert (arb.unique_q == old.unique_q);
    assert (arb.unique_five_q == old.unique_five_q);
    assert (arb.unique_six_q == old.unique_six_q);
    assert (arb.slot_held_q == old.slot_held_q);

    // request classes, with the written-data bit (the lowest) that only the
    // new form keeps
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int ch = 0; ch < 2; ch++) begin
        assert (arb.class_q[r][ch][8:1] == old.class_q[r][ch]);
        assert (arb.class_q[r][ch].writes_data
                == (old.kind_q[r][ch] inside {REQ_WRITE_NO_SNOOP, REQ_WRITE_BACK, REQ_WRITE_LINE_UNIQUE}));
      end
    end

    // table lines
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      assert (old.line_q[e] == (arb.entry_granted[e] ? arb.grant_addr[ADDR_W-1:6] : arb.line_q[e]));
    end
  end

endmodule
