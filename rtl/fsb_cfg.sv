module fsb_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // register packets from the ACE-Lite port, one outstanding
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [12:0] req_offset,
  input  logic [63:0] req_wdata,
  input  logic [7:0]  req_wstrb,
  output logic        rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic        rsp_error,

  // status and events from the bus side
  input  logic [5:0]  wb_slots_used,
  input  logic [3:0]  entries_used,
  input  logic [5:0]  lost_lines,
  input  logic        read_error,
  input  logic        snoop_error,
  input  logic        unsupported,

  // from and to the crossings
  input  logic        dram_ready,
  input  logic        dram_down,
  input  logic        parity_error,
  output logic        cfg_req,
  output logic [33:0] cfg_timing0,
  output logic [29:0] cfg_timing1,
  input  logic        cfg_ack,

  // controls
  output logic        cfg_busy,
  output logic [5:0]  wb_watermark,
  output logic        irq
);
endmodule
