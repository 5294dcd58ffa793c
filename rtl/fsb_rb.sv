module fsb_rb (
  // bus side read, data two cycles after rd_en
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,

  // DRAM side write
  input  logic        dram_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);
endmodule
