module fsb_wb #(
  parameter int WB_LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        dram_down,

  // slot allocation at grant, in grant order
  input  logic        alloc_valid,
  input  logic [33:0] alloc_line,
  output logic [4:0]  alloc_slot,
  output logic        full,
  output logic [5:0]  slots_used,

  // beat writes from W (bytes under strobe) and from CD merges (whole beat)
  input  logic        wr_valid,
  input  logic        wr_merge,
  input  logic [4:0]  wr_slot,
  input  logic [2:0]  wr_beat,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_strb,

  // slot completion, after which the slot may drain
  input  logic        complete_valid,
  input  logic [4:0]  complete_slot,
  input  logic        complete_empty,

  // read match, one cycle after lookup_valid
  input  logic        lookup_valid,
  input  logic [33:0] lookup_line,
  output logic        match_hit,
  output logic [5:0]  match_ptr,

  // lines lost to a DRAM reset, one pulse with the count
  output logic        lost_valid,
  output logic [5:0]  lost_lines,

  // crossings
  output logic [5:0]  ready_ptr,
  input  logic [5:0]  drain_ptr,

  // DRAM side drain, data two cycles after drain_en
  input  logic        dram_clk,
  input  logic        dram_rst_n,
  input  logic        drain_en,
  input  logic [7:0]  drain_addr,
  output logic [63:0] drain_data,
  output logic [7:0]  drain_strb,
  output logic [7:0]  drain_parity,
  input  logic [4:0]  drain_slot,
  output logic [19:0] drain_line,
  output logic        drain_empty
);
endmodule
