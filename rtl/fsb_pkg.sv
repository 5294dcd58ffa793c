package fsb_pkg;

  // sizes
  localparam int ADDR_W = 40;
  localparam int LINE_W = 34;
  localparam int DATA_W = 64;
  localparam int STRB_W = 8;
  localparam int ID_W = 4;
  localparam int NUM_CLUSTERS = 4;
  localparam int NUM_REQ = 5;
  localparam int REQ_IO = 4;
  localparam int NUM_ENTRIES = 8;
  localparam int RB_SLOTS = 32;
  localparam int SB_SLOTS = 32;
  localparam int BEATS = 8;

  // register window on the ACE-Lite port, 64 KB at the top of the address space
  localparam logic [ADDR_W-1:16] REG_WINDOW = 24'hFF_FFFF;

  // ARSNOOP with ARDOMAIN inner or outer shareable
  localparam logic [3:0] AR_READ_ONCE = 4'b0000;
  localparam logic [3:0] AR_READ_SHARED = 4'b0001;
  localparam logic [3:0] AR_READ_UNIQUE = 4'b0111;
  localparam logic [3:0] AR_CLEAN_UNIQUE = 4'b1011;
  localparam logic [3:0] AR_MAKE_UNIQUE = 4'b1100;

  // AWSNOOP
  localparam logic [2:0] AW_WRITE_UNIQUE = 3'b000;
  localparam logic [2:0] AW_WRITE_LINE_UNIQUE = 3'b001;
  localparam logic [2:0] AW_WRITE_CLEAN = 3'b010;
  localparam logic [2:0] AW_WRITE_BACK = 3'b011;
  localparam logic [2:0] AW_EVICT = 3'b100;
  localparam logic [2:0] AW_WRITE_EVICT = 3'b101;

  // ACSNOOP
  localparam logic [3:0] AC_READ_ONCE = 4'b0000;
  localparam logic [3:0] AC_READ_SHARED = 4'b0001;
  localparam logic [3:0] AC_READ_UNIQUE = 4'b0111;
  localparam logic [3:0] AC_CLEAN_INVALID = 4'b1001;
  localparam logic [3:0] AC_MAKE_INVALID = 4'b1101;

  // AxDOMAIN
  localparam logic [1:0] DOMAIN_NON_SHAREABLE = 2'b00;
  localparam logic [1:0] DOMAIN_INNER = 2'b01;
  localparam logic [1:0] DOMAIN_OUTER = 2'b10;
  localparam logic [1:0] DOMAIN_SYSTEM = 2'b11;

  // CRRESP bits
  localparam int CR_DATA_TRANSFER = 0;
  localparam int CR_ERROR = 1;
  localparam int CR_PASS_DIRTY = 2;
  localparam int CR_IS_SHARED = 3;
  localparam int CR_WAS_UNIQUE = 4;

  // xRESP
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
