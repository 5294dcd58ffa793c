// Read buffer, 32 lines written from DRAM and read on the bus side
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

  logic [63:0] macro_dout;

  // data [31:0]
  // the DRAM-side ports only write
  logic [1:0][31:0] unused_dout;

  fsb_sram_2p_256x32 rb0 (
    .a_clk(dram_clk),
    .a_men(wr_en),
    .a_wen(wr_en),
    .a_ren(1'b0),
    .a_addr(wr_addr),
    .a_din(wr_data[31:0]),
    .a_bm({32{1'b1}}),
    .a_dout(unused_dout[0]),
    .b_clk(clk),
    .b_men(rd_en),
    .b_wen(1'b0),
    .b_ren(rd_en),
    .b_addr(rd_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(macro_dout[31:0])
  );

  // data [63:32]
  fsb_sram_2p_256x32 rb1 (
    .a_clk(dram_clk),
    .a_men(wr_en),
    .a_wen(wr_en),
    .a_ren(1'b0),
    .a_addr(wr_addr),
    .a_din(wr_data[63:32]),
    .a_bm({32{1'b1}}),
    .a_dout(unused_dout[1]),
    .b_clk(clk),
    .b_men(rd_en),
    .b_wen(1'b0),
    .b_ren(rd_en),
    .b_addr(rd_addr),
    .b_din(32'd0),
    .b_bm(32'd0),
    .b_dout(macro_dout[63:32])
  );

  // output register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
