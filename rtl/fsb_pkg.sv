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
  localparam logic [1:0] DOMAIN_INNER = 2'b01;
  localparam logic [1:0] DOMAIN_OUTER = 2'b10;
  localparam logic [1:0] DOMAIN_SYSTEM = 2'b11;

  // CRRESP bits
  localparam int CR_DATA_TRANSFER = 0;
  localparam int CR_ERROR = 1;
  localparam int CR_PASS_DIRTY = 2;
  localparam int CR_IS_SHARED = 3;

  // xRESP
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // request classes decoded at the ports, bit 3 set for AW
  localparam logic [3:0] REQ_READ_NO_SNOOP = 4'h0;
  localparam logic [3:0] REQ_READ_ONCE = 4'h1;
  localparam logic [3:0] REQ_READ_SHARED = 4'h2;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'h3;
  localparam logic [3:0] REQ_CLEAN_UNIQUE = 4'h4;
  localparam logic [3:0] REQ_MAKE_UNIQUE = 4'h5;
  localparam logic [3:0] REQ_WRITE_NO_SNOOP = 4'h8;
  localparam logic [3:0] REQ_WRITE_UNIQUE = 4'h9;
  localparam logic [3:0] REQ_WRITE_LINE_UNIQUE = 4'hA;
  localparam logic [3:0] REQ_WRITE_BACK = 4'hB;
  localparam logic [3:0] REQ_EVICT = 4'hC;

  // read-buffer slots of the I/O port
  localparam int IO_SLOT_BASE = 8;
  localparam int IO_SLOTS = RB_SLOTS - IO_SLOT_BASE;

  function automatic logic req_coherent(input logic [3:0] kind);
    return kind inside {REQ_READ_ONCE, REQ_READ_SHARED, REQ_READ_UNIQUE, REQ_CLEAN_UNIQUE,
                        REQ_MAKE_UNIQUE, REQ_WRITE_UNIQUE, REQ_WRITE_LINE_UNIQUE};
  endfunction

  // every coherent request takes a dirty-line slot
  function automatic logic req_needs_wb(input logic [3:0] kind);
    return req_coherent(kind) || kind == REQ_WRITE_NO_SNOOP || kind == REQ_WRITE_BACK;
  endfunction

  function automatic logic [3:0] req_ac_snoop(input logic [3:0] kind);
    case (kind)
      REQ_READ_SHARED: return AC_READ_SHARED;
      REQ_READ_UNIQUE: return AC_READ_UNIQUE;
      REQ_CLEAN_UNIQUE: return AC_CLEAN_INVALID;
      REQ_WRITE_UNIQUE: return AC_CLEAN_INVALID;
      REQ_MAKE_UNIQUE: return AC_MAKE_INVALID;
      REQ_WRITE_LINE_UNIQUE: return AC_MAKE_INVALID;
      default: return AC_READ_ONCE;
    endcase
  endfunction

endpackage
