// Configuration and status registers behind the ACE-Lite register window. A
// DRAM_TIMING write is passed to the DRAM side by request and acknowledge and
// answered only after the acknowledge, and later packets wait meanwhile.
module fsb_cfg #(
  parameter int WB_LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // register packets from the ACE-Lite port, one outstanding
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [12:0] req_offset,
  input  logic [33:0] req_wdata,
  input  logic [4:0]  req_wstrb,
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

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4C46_5342;
  localparam logic [5:0]  WATERMARK_RESET = 6'(3 * WB_LINES / 4);
  localparam logic [33:0] TIMING0_RESET = 34'h0_8489_2633;
  localparam logic [29:0] TIMING1_RESET = 30'h1108_A400;

  localparam logic [12:0] OFFSET_ID = 13'd0;
  localparam logic [12:0] OFFSET_CONTROL = 13'd1;
  localparam logic [12:0] OFFSET_TIMING0 = 13'd2;
  localparam logic [12:0] OFFSET_TIMING1 = 13'd3;
  localparam logic [12:0] OFFSET_STATUS = 13'd4;
  localparam logic [12:0] OFFSET_LOST = 13'd5;
  localparam logic [12:0] OFFSET_IRQ_STATUS = 13'd6;
  localparam logic [12:0] OFFSET_IRQ_ENABLE = 13'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } handshake_t;

  handshake_t  state;
  logic [15:0] lost_count;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;

  assign req_ready = state == IDLE;
  assign cfg_busy = state != IDLE;

  // decode
  logic        accept;
  logic        do_write;
  logic        mapped;
  logic        read_only;
  logic        timing_write;
  logic        refused;
  logic [33:0] write_mask;
  logic [63:0] read_value;

  assign accept = req_valid & req_ready;
  assign do_write = accept & req_write;
  assign mapped = req_offset <= OFFSET_IRQ_ENABLE;
  assign read_only = (req_offset == OFFSET_ID) | (req_offset == OFFSET_STATUS);
  assign timing_write = req_write & ((req_offset == OFFSET_TIMING0) | (req_offset == OFFSET_TIMING1));
  assign refused = ~mapped | (req_write & read_only) | (timing_write & dram_down);

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      write_mask[i] = req_wstrb[i/8];
    end
  end

  always_comb begin
    case (req_offset)
      OFFSET_ID:         read_value = ID_VALUE;
      OFFSET_CONTROL:    read_value = {58'd0, wb_watermark};
      OFFSET_TIMING0:    read_value = {30'd0, cfg_timing0};
      OFFSET_TIMING1:    read_value = {34'd0, cfg_timing1};
      OFFSET_STATUS:     read_value = {44'd0, entries_used, 2'd0, wb_slots_used, 5'd0, cfg_busy, dram_down, dram_ready};
      OFFSET_LOST:       read_value = {48'd0, lost_count};
      OFFSET_IRQ_STATUS: read_value = {59'd0, irq_status};
      OFFSET_IRQ_ENABLE: read_value = {59'd0, irq_enable};
      default:           read_value = '0;
    endcase
  end

  // response and timing handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            rsp_rdata <= req_write ? 64'd0 : read_value;
            rsp_error <= refused;
            if (timing_write & ~refused) begin
              cfg_req <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              rsp_valid <= 1'b1;
            end
          end
        end
        WAIT_ACK: begin
          // a DRAM reset during the handshake refuses the write
          if (cfg_ack | dram_down) begin
            rsp_valid <= 1'b1;
            rsp_error <= ~cfg_ack;
            cfg_req <= 1'b0;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (~cfg_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CONTROL and IRQ_ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_watermark <= WATERMARK_RESET;
      irq_enable <= '0;
    end else if (do_write & req_wstrb[0]) begin
      if (req_offset == OFFSET_CONTROL) begin
        wb_watermark <= req_wdata[5:0];
      end
      if (req_offset == OFFSET_IRQ_ENABLE) begin
        irq_enable <= req_wdata[4:0];
      end
    end
  end

  // DRAM timing shadows, returned to reset values with the DRAM domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_timing0 <= TIMING0_RESET;
      cfg_timing1 <= TIMING1_RESET;
    end else if (dram_down) begin
      cfg_timing0 <= TIMING0_RESET;
      cfg_timing1 <= TIMING1_RESET;
    end else if (do_write) begin
      if (req_offset == OFFSET_TIMING0) begin
        cfg_timing0 <= (cfg_timing0 & ~write_mask[33:0]) | (req_wdata[33:0] & write_mask[33:0]);
      end
      if (req_offset == OFFSET_TIMING1) begin
        cfg_timing1 <= (cfg_timing1 & ~write_mask[29:0]) | (req_wdata[29:0] & write_mask[29:0]);
      end
    end
  end

  // LOST_WRITES, saturating
  logic        lost_clear;
  logic [16:0] lost_sum;

  assign lost_clear = do_write & (req_offset == OFFSET_LOST);
  assign lost_sum = {1'b0, lost_count} + 17'(lost_lines);

  // the clear selects after the adder, since it comes late from the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_clear) begin
      lost_count <= 16'(lost_lines);
    end else begin
      lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // IRQ_STATUS, a new event wins over a clear in the same cycle
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {unsupported, snoop_error, parity_error, read_error, lost_lines != 6'd0};
  assign irq_clear = (do_write & (req_offset == OFFSET_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
