module fsb_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dram_clk,
  input  logic        dram_rst_n,
  input  logic        test_mode,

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
  input  logic        cmd_drain,
  input  logic [5:0]  cmd_drain_ptr,

  // bus side: read completions, write-buffer pointers, status
  output logic        rd_done,
  input  logic [5:0]  wb_ready_ptr,
  output logic [5:0]  wb_drain_ptr,
  output logic        dram_ready,
  output logic        dram_down,
  output logic        parity_error,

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
  output logic        dcmd_drain,
  output logic [5:0]  dcmd_drain_ptr,
  input  logic        drd_done,
  output logic [5:0]  dwb_ready_ptr,
  input  logic [5:0]  dwb_drain_ptr,
  input  logic        dinit_done,
  input  logic        dparity_error,
  input  logic        dseq_idle,
  output logic        dcfg_pending,
  output logic [33:0] dtiming0,
  output logic [29:0] dtiming1
);
endmodule
