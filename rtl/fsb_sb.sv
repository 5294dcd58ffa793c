// Stall buffer: 32 line slots in one single-port macro. A write and a read
// never share a cycle, and read data is registered at the macro's pins, two
// cycles after the read request.
module fsb_sb
  import fsb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write,
  input  logic [7:0]        write_addr,
  input  logic [DATA_W-1:0] write_data,
  input  logic              read,
  input  logic [7:0]        read_addr,
  output logic [DATA_W-1:0] read_data
);

  logic              read_now;
  logic [DATA_W-1:0] dout;

  // the crossbar only reads in cycles without a write; writes win regardless
  assign read_now = read && !write;

  fsb_sram_1p_256x64 sb (
    .clk  (clk),
    .men  (write || read_now),
    .wen  (write),
    .ren  (read_now),
    .addr (write ? write_addr : read_addr),
    .din  (write_data),
    .bm   ('1),
    .dout (dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
