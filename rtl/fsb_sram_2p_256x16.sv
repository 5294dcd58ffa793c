module fsb_sram_2p_256x16 (
  // port A
  input  logic          a_clk,
  input  logic          a_men,
  input  logic          a_wen,
  input  logic          a_ren,
  input  logic [7:0]    a_addr,
  input  logic [15:0]   a_din,
  input  logic [15:0]   a_bm,
  output logic [15:0]   a_dout,

  // port B
  input  logic          b_clk,
  input  logic          b_men,
  input  logic          b_wen,
  input  logic          b_ren,
  input  logic [7:0]    b_addr,
  input  logic [15:0]   b_din,
  input  logic [15:0]   b_bm,
  output logic [15:0]   b_dout
);
endmodule
