// Bench models of the kit's SRAM macros, with a check on when their inputs change

// An input of a macro port may change only in the time step of that port's rising clock edge, in
// any delta cycle of it. A change is judged at the next edge, because a change in an earlier
// delta cycle of an edge's own time step is only known to be legal once that edge has come.
module fsb_tb_sram_port_check #(
  parameter int WIDTH = 32,
  parameter string PORT = "A"
) (
  input wire             clk,
  input wire             men,
  input wire             wen,
  input wire             ren,
  input wire [7:0]       addr,
  input wire [WIDTH-1:0] din,
  input wire [WIDTH-1:0] bm
);

  localparam int REPORTS = 8;

  realtime edge_time = -1.0;
  bit armed = 1'b0;
  int reported = 0;
  string test = "";
  string where;
  realtime at;
  realtime previous;
  string pins;

  logic men_seen, wen_seen, ren_seen;
  logic [7:0] addr_seen;
  logic [WIDTH-1:0] din_seen, bm_seen;

  realtime stray_time [$];
  string stray_pins [$];
  realtime stray_edge [$];

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    where = $sformatf("%m");
    where = where.substr(0, where.len() - 9);
    if (where.substr(where.len() - 6, where.len() - 1) == ".array") where = where.substr(0, where.len() - 7);
    where = {where, " port ", PORT};
  end

  function automatic string changed_pins();
    string s;
    s = "";
    if (men !== men_seen) s = {s, " ", PORT, "_MEN"};
    if (wen !== wen_seen) s = {s, " ", PORT, "_WEN"};
    if (ren !== ren_seen) s = {s, " ", PORT, "_REN"};
    if (addr !== addr_seen) s = {s, " ", PORT, "_ADDR"};
    if (din !== din_seen) s = {s, " ", PORT, "_DIN"};
    if (bm !== bm_seen) s = {s, " ", PORT, "_BM"};
    return s;
  endfunction

  // the first edge arms the check, so the power-up reset is not judged
  always @(posedge clk) begin
    while (stray_time.size() > 0) begin
      at = stray_time.pop_front();
      pins = stray_pins.pop_front();
      previous = stray_edge.pop_front();
      if (at != $realtime) begin
        reported++;
        if (reported <= REPORTS)
          $display("BENCH FAIL test=%s time=%0.3f ns: %s:%s changed %0.3f ns after the rising edge of %s_CLK (macro inputs change only in the time step of their own port's clock edge)",
                   test, at, where, pins, at - previous, PORT);
      end
    end
    edge_time = $realtime;
    armed = 1'b1;
  end

  final if (reported > REPORTS)
    $display("BENCH FAIL test=%s: %s: %0d input changes away from %s_CLK edges, %0d of them listed",
             test, where, reported, PORT, REPORTS);
  else if (reported > 0)
    $display("BENCH FAIL test=%s: %s: %0d input changes away from %s_CLK edges", test, where, reported, PORT);

  always @(men or wen or ren or addr or din or bm) begin
    if (armed && $realtime != edge_time) begin
      stray_time.push_back($realtime);
      stray_pins.push_back(changed_pins());
      stray_edge.push_back(edge_time);
    end
    men_seen = men;
    wen_seen = wen;
    ren_seen = ren;
    addr_seen = addr;
    din_seen = din;
    bm_seen = bm;
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;

  // BIST select
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // a read with the write passes the written word through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) read_data <= (memory[address] & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

  fsb_tb_sram_port_check #(.WIDTH(64), .PORT("A")) check_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
  );

endmodule

// two ports on one array, each as the single-port macro
module fsb_tb_sram_2p #(
  parameter int WIDTH = 32
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire             A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [7:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM,
  input  wire             B_CLK,
  input  wire             B_MEN,
  input  wire             B_WEN,
  input  wire             B_REN,
  input  wire [7:0]       B_ADDR,
  input  wire [WIDTH-1:0] B_DIN,
  input  wire             B_DLY,
  output wire [WIDTH-1:0] B_DOUT,
  input  wire [WIDTH-1:0] B_BM,
  input  wire             B_BIST_CLK,
  input  wire             B_BIST_EN,
  input  wire             B_BIST_MEN,
  input  wire             B_BIST_WEN,
  input  wire             B_BIST_REN,
  input  wire [7:0]       B_BIST_ADDR,
  input  wire [WIDTH-1:0] B_BIST_DIN,
  input  wire [WIDTH-1:0] B_BIST_BM
);

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_a;
  reg [WIDTH-1:0] read_b;

  // BIST select
  wire             a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire             b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire             b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire             b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire             b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]       b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [WIDTH-1:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) read_a <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_enable && a_read) begin
      read_a <= memory[a_address];
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read) read_b <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_enable && b_read) begin
      read_b <= memory[b_address];
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

  fsb_tb_sram_port_check #(.WIDTH(WIDTH), .PORT("A")) check_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
  );

  fsb_tb_sram_port_check #(.WIDTH(WIDTH), .PORT("B")) check_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .addr(B_ADDR), .din(B_DIN), .bm(B_BM)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  fsb_tb_sram_2p #(.WIDTH(32)) array (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  fsb_tb_sram_2p #(.WIDTH(16)) array (.*);

endmodule
