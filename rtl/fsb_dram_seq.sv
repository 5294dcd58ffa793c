// In-order, open-page DDR sequencer for the x32 DDR-266 channel. It takes
// read commands from the crossing and write-buffer slots from the drain
// queue, turns each line into two BL8 column commands with any PRECHARGE and
// ACTIVE it needs, and keeps per-bank rows and timing counters, refresh and
// initialization. Read data is written into the read buffer, write data is
// read from the write buffer ahead of the DFI write window.
module fsb_dram_seq #(
  parameter int WB_LINES = 32
) (
  input  logic        dram_clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  // commands and pointers from the crossings
  input  logic        dcmd_valid,
  output logic        dcmd_ready,
  input  logic [19:0] dcmd_line,
  input  logic [4:0]  dcmd_slot,
  output logic        drd_done,
  input  logic [5:0]  dwb_ready_ptr,
  output logic [5:0]  dwb_drain_ptr,
  input  logic        dwb_over_watermark,
  output logic        dinit_done,
  output logic        dparity_error,
  output logic        dseq_idle,
  input  logic        dcfg_pending,
  input  logic [33:0] dtiming0,
  input  logic [29:0] dtiming1,

  // read buffer write port
  output logic        rb_wr_en,
  output logic [7:0]  rb_wr_addr,
  output logic [63:0] rb_wr_data,

  // write buffer drain port, data two cycles after wb_drain_en
  output logic        wb_drain_en,
  output logic [7:0]  wb_drain_addr,
  input  logic [63:0] wb_drain_data,
  input  logic [7:0]  wb_drain_strb,
  input  logic [7:0]  wb_drain_parity,
  output logic [4:0]  wb_drain_position,
  input  logic [4:0]  wb_drain_slot,
  input  logic [19:0] wb_drain_line,

  // to the DFI registers
  output logic [12:0] ctl_address,
  output logic [1:0]  ctl_bank,
  output logic        ctl_cs_n,
  output logic        ctl_ras_n,
  output logic        ctl_cas_n,
  output logic        ctl_we_n,
  output logic        ctl_cke,
  output logic        ctl_wrdata_en,
  output logic [63:0] ctl_wrdata,
  output logic [7:0]  ctl_wrdata_mask,
  output logic        ctl_rddata_en,
  input  logic [63:0] ctl_rddata,
  input  logic        ctl_rddata_valid,
  output logic        ctl_init_start,
  input  logic        ctl_init_complete
);

  localparam int SLOT_W = $clog2(WB_LINES);
  localparam int PTR_W = SLOT_W + 1;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  // 200 cycles from the final MRS to the first READ
  localparam logic [7:0] DLL_LOCK_WAIT = 8'd199;

  // timing fields
  logic [3:0]  t_rcd;
  logic [3:0]  t_rp;
  logic [4:0]  t_ras;
  logic [4:0]  t_rc;
  logic [3:0]  t_rrd;
  logic [3:0]  t_wr;
  logic [3:0]  t_wtr;
  logic [3:0]  t_mrd;
  logic [11:0] t_refi;
  logic [6:0]  t_rfc;
  logic [3:0]  write_latency;
  logic [3:0]  read_enable_latency;
  logic [2:0]  cas_code;
  logic [2:0]  read_to_write;

  assign {t_mrd, t_wtr, t_wr, t_rrd, t_rc, t_ras, t_rp, t_rcd} = dtiming0;
  assign {cas_code, read_enable_latency, write_latency, t_rfc, t_refi} = dtiming1;

  // READ to WRITE is the CAS latency rounded up plus four cycles of burst
  assign read_to_write = (cas_code[1] & (cas_code[0] | cas_code[2])) ? 3'd7 : 3'd6;

  function automatic logic [7:0] less_one(input logic [7:0] value);
    return (value == 8'd0) ? 8'd0 : value - 8'd1;
  endfunction

  function automatic logic [7:0] later(input logic [7:0] count, input logic [7:0] load);
    return (less_one(count) > load) ? less_one(count) : load;
  endfunction

  // Link state seen as data. The link reset falls at a dram_clk edge unless
  // this domain's own reset clears everything with it, so no synchronizer.
  logic link_up;

  always_ff @(posedge dram_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  typedef enum logic [3:0] {
    INIT_PHY,
    INIT_CKE,
    INIT_PRECHARGE,
    INIT_EMRS,
    INIT_MRS_DLL_RESET,
    INIT_PRECHARGE_AGAIN,
    INIT_REFRESH,
    INIT_REFRESH_AGAIN,
    INIT_MRS,
    INIT_DLL_LOCK,
    RUN
  } init_t;

  init_t init_step;
  logic  running;

  assign running = init_step == RUN;
  assign dinit_done = running;

  // current line
  logic              op_valid;
  logic              op_write;
  logic              op_half;
  logic [1:0]        op_bank;
  logic [12:0]       op_row;
  logic [4:0]        op_column;
  logic [4:0]        op_slot;
  logic [PTR_W-1:0]  op_ptr;

  // banks and timing counters
  logic [3:0]        bank_open;
  logic [12:0]       open_row [4];
  logic [4:0]        act_wait [4];
  logic [3:0]        rw_wait [4];
  logic [4:0]        pre_wait [4];
  logic [3:0]        rrd_wait;
  logic [1:0]        column_wait;
  logic [4:0]        wtr_wait;
  logic [2:0]        rtw_wait;
  logic [7:0]        all_wait;
  logic [11:0]       refresh_count;
  logic              refresh_due;
  logic              flush;

  // read and write data queues
  logic [4:0]        read_slot [4];
  logic [2:0]        read_head;
  logic [2:0]        read_tail;
  logic [2:0]        read_beat;
  logic              read_empty;
  logic              read_full;
  logic [PTR_W-1:0]  write_ptr [4];
  logic [4:0]        write_slot [4];
  logic [2:0]        write_head;
  logic [2:0]        write_tail;
  logic [2:0]        write_beat;
  logic              write_empty;
  logic              write_full;

  assign read_empty = read_head == read_tail;
  assign read_full = (read_head ^ read_tail) == 3'b100;
  assign write_empty = write_head == write_tail;
  assign write_full = (write_head ^ write_tail) == 3'b100;

  // write-buffer slot at the issue position of the drain queue
  logic [PTR_W-1:0]  issue_ptr;
  logic [PTR_W-1:0]  ready_bin;
  logic [PTR_W-1:0]  drain_bin;
  logic              slot_valid;
  logic [4:0]        slot_index;
  logic [19:0]       slot_line;

  assign ready_bin = dwb_ready_ptr[PTR_W-1:0];

  // pointer bits above the tracked lines, with 16 of them
  if (PTR_W < 6) begin : g_narrow
    logic [5-PTR_W:0] unused_ready_ptr;

    assign unused_ready_ptr = dwb_ready_ptr[5:PTR_W];
  end
  assign wb_drain_position = 5'(issue_ptr[SLOT_W-1:0]);
  assign dwb_drain_ptr = 6'(drain_bin);

  // command choice
  logic        do_precharge_all;
  logic        do_refresh;
  logic        do_mode;
  logic        do_activate;
  logic        do_precharge;
  logic        do_column;
  logic        row_hit;
  logic        any_open;
  logic        all_precharge_ready;
  logic        all_activate_ready;
  logic [3:0]  issue_command;
  logic [1:0]  issue_bank;
  logic [12:0] issue_address;

  assign row_hit = open_row[op_bank] == op_row;
  assign any_open = |bank_open;
  assign all_precharge_ready = (pre_wait[0] == '0) & (pre_wait[1] == '0) & (pre_wait[2] == '0) & (pre_wait[3] == '0);
  assign all_activate_ready = (act_wait[0] == '0) & (act_wait[1] == '0) & (act_wait[2] == '0) & (act_wait[3] == '0);

  always_comb begin
    do_precharge_all = 1'b0;
    do_refresh = 1'b0;
    do_mode = 1'b0;
    do_activate = 1'b0;
    do_precharge = 1'b0;
    do_column = 1'b0;
    issue_bank = op_bank;
    issue_address = '0;

    if (!running) begin
      if (all_wait == '0) begin
        case (init_step)
          INIT_PRECHARGE,
          INIT_PRECHARGE_AGAIN: do_precharge_all = 1'b1;
          INIT_EMRS: begin
            do_mode = 1'b1;
            issue_bank = 2'b01;
          end
          INIT_MRS_DLL_RESET: begin
            do_mode = 1'b1;
            issue_bank = 2'b00;
            issue_address = {4'b0000, 1'b1, 1'b0, cas_code, 1'b0, 3'b011};
          end
          INIT_REFRESH,
          INIT_REFRESH_AGAIN: do_refresh = 1'b1;
          INIT_MRS: begin
            do_mode = 1'b1;
            issue_bank = 2'b00;
            issue_address = {4'b0000, 1'b0, 1'b0, cas_code, 1'b0, 3'b011};
          end
          default: ;
        endcase
      end
    end else if (all_wait == '0) begin
      // Refresh and the link-down close wait for a started line to finish. A
      // single-bank PRECHARGE starts its tRP in act_wait, so REFRESH waits for
      // every bank's act_wait as well as for all_wait.
      if (refresh_due & ~op_half) begin
        do_precharge_all = any_open & all_precharge_ready;
        do_refresh = ~any_open & all_activate_ready;
      end else if (flush & ~op_half) begin
        do_precharge_all = any_open & all_precharge_ready;
      end else if (op_valid) begin
        if (bank_open[op_bank] & ~row_hit) begin
          do_precharge = pre_wait[op_bank] == '0;
        end else if (~bank_open[op_bank]) begin
          do_activate = (act_wait[op_bank] == '0) & (rrd_wait == '0);
          issue_address = op_row;
        end else begin
          do_column = (rw_wait[op_bank] == '0) & (column_wait == '0)
                    & (op_write ? ((rtw_wait == '0) & (op_half | ~write_full))
                                : ((wtr_wait == '0) & (op_half | ~read_full)));
          issue_address = {4'b0000, op_column, op_half, 3'b000};
        end
      end
    end

    if (do_precharge_all) begin
      issue_address = 13'h0400;
    end

    if (do_column) begin
      issue_command = op_write ? CMD_WRITE : CMD_READ;
    end else if (do_activate) begin
      issue_command = CMD_ACTIVE;
    end else if (do_precharge | do_precharge_all) begin
      issue_command = CMD_PRECHARGE;
    end else if (do_refresh) begin
      issue_command = CMD_REFRESH;
    end else if (do_mode) begin
      issue_command = CMD_MODE;
    end else begin
      issue_command = CMD_DESELECT;
    end
  end

  // next line
  localparam logic [2:0] WRITE_TURNS = 3'd4;

  logic       op_free;
  logic       write_ready;
  logic       write_urgent;
  logic       read_go;
  logic       write_go;
  logic       load_read;
  logic       load_write;
  logic [2:0] write_turns;

  // Above the watermark writes go first, but a waiting read still gets the
  // next line after WRITE_TURNS write lines. Refills keep the buffer above the
  // watermark while writes stream, so without the count a read could wait for
  // as long as they come.
  assign op_free = ~op_valid | (do_column & op_half);
  assign write_ready = slot_valid;
  assign write_urgent = dwb_over_watermark & write_ready & ~dcfg_pending & (write_turns != WRITE_TURNS);
  assign read_go = dcmd_valid & ~write_urgent;

  // a pending timing change stops new drains
  assign write_go = write_ready & ~dcfg_pending & (~dcmd_valid | write_urgent);
  assign load_read = running & op_free & ~flush & read_go;
  assign load_write = running & op_free & ~flush & write_go;
  assign dcmd_ready = load_read;

  // write lines started while a read waits
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turns <= '0;
    end else if (load_read) begin
      write_turns <= '0;
    end else if (load_write & dcmd_valid) begin
      write_turns <= write_turns + 3'd1;
    end
  end

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_half <= 1'b0;
      op_bank <= '0;
      op_row <= '0;
      op_column <= '0;
      op_slot <= '0;
      op_ptr <= '0;
    end else begin
      if (load_read) begin
        op_valid <= 1'b1;
        op_write <= 1'b0;
        op_half <= 1'b0;
        {op_row, op_bank, op_column} <= dcmd_line;
        op_slot <= dcmd_slot;
      end else if (load_write) begin
        op_valid <= 1'b1;
        op_write <= 1'b1;
        op_half <= 1'b0;
        {op_row, op_bank, op_column} <= slot_line;
        op_slot <= slot_index;
        op_ptr <= issue_ptr;
      end else if (do_column & op_half) begin
        op_valid <= 1'b0;
        op_half <= 1'b0;
      end else if (do_column) begin
        op_half <= 1'b1;
      end else if (flush & ~op_half) begin
        op_valid <= 1'b0;
      end
    end
  end

  // link-down flush. Read data of lines issued before a bus reset can still
  // arrive after the crossing restarts, so it is written but not reported,
  // and no new line starts until the queues are empty and the rows closed.
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (~link_up) begin
      flush <= 1'b1;
    end else if (~op_valid & read_empty & write_empty & ~any_open) begin
      flush <= 1'b0;
    end
  end

  // write-buffer slots, cleared with the crossing
  logic [PTR_W-1:0] drain_target;

  assign drain_target = ~write_empty ? write_ptr[write_head[1:0]]
                      : (op_valid & op_write) ? op_ptr
                      : issue_ptr;

  always_ff @(posedge dram_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      issue_ptr <= '0;
      drain_bin <= '0;
      slot_valid <= 1'b0;
      slot_index <= '0;
      slot_line <= '0;
    end else begin
      if (load_write) begin
        issue_ptr <= issue_ptr + 1'b1;
        slot_valid <= 1'b0;
      end else if (~slot_valid & (issue_ptr != ready_bin)) begin
        slot_valid <= 1'b1;
        slot_index <= wb_drain_slot;
        slot_line <= wb_drain_line;
      end

      // one step a cycle keeps the Gray copy to a single bit change
      if (~flush & (drain_bin != drain_target)) begin
        drain_bin <= drain_bin + 1'b1;
      end
    end
  end

  // initialization
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_step <= INIT_PHY;
      ctl_cke <= 1'b0;
      ctl_init_start <= 1'b1;
    end else begin
      case (init_step)
        INIT_PHY: begin
          if (ctl_init_complete) begin
            ctl_init_start <= 1'b0;
            init_step <= INIT_CKE;
          end
        end
        INIT_CKE: begin
          ctl_cke <= 1'b1;
          init_step <= INIT_PRECHARGE;
        end
        INIT_DLL_LOCK: begin
          if (all_wait == '0) begin
            init_step <= RUN;
          end
        end
        RUN: ;
        default: begin
          if (do_precharge_all | do_refresh | do_mode) begin
            init_step <= init_t'(init_step + 4'd1);
          end
        end
      endcase
    end
  end

  // bank state and timing counters
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
      rrd_wait <= '0;
      column_wait <= '0;
      wtr_wait <= '0;
      rtw_wait <= '0;
      all_wait <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        open_row[bank] <= '0;
        act_wait[bank] <= '0;
        rw_wait[bank] <= '0;
        pre_wait[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        act_wait[bank] <= 5'(less_one(8'(act_wait[bank])));
        rw_wait[bank] <= 4'(less_one(8'(rw_wait[bank])));
        pre_wait[bank] <= 5'(less_one(8'(pre_wait[bank])));
      end
      rrd_wait <= 4'(less_one(8'(rrd_wait)));
      column_wait <= 2'(less_one(8'(column_wait)));
      wtr_wait <= 5'(less_one(8'(wtr_wait)));
      rtw_wait <= 3'(less_one(8'(rtw_wait)));
      all_wait <= less_one(all_wait);

      if (do_activate) begin
        bank_open[op_bank] <= 1'b1;
        open_row[op_bank] <= op_row;
        act_wait[op_bank] <= 5'(less_one(8'(t_rc)));
        rw_wait[op_bank] <= 4'(less_one(8'(t_rcd)));
        pre_wait[op_bank] <= 5'(less_one(8'(t_ras)));
        rrd_wait <= 4'(less_one(8'(t_rrd)));
      end

      if (do_precharge) begin
        bank_open[op_bank] <= 1'b0;
        act_wait[op_bank] <= 5'(later(8'(act_wait[op_bank]), less_one(8'(t_rp))));
      end

      if (do_precharge_all) begin
        bank_open <= '0;
        all_wait <= less_one(8'(t_rp));
      end

      if (do_refresh) begin
        all_wait <= less_one(8'(t_rfc));
      end

      if (do_mode) begin
        all_wait <= (init_step == INIT_MRS) ? DLL_LOCK_WAIT : less_one(8'(t_mrd));
      end

      // WRITE to PRECHARGE and to READ count from the end of the burst
      if (do_column) begin
        column_wait <= 2'd3;
        if (op_write) begin
          pre_wait[op_bank] <= 5'(later(8'(pre_wait[op_bank]), 8'(t_wr) + 8'd4));
          wtr_wait <= 5'(t_wtr) + 5'd4;
        end else begin
          pre_wait[op_bank] <= 5'(later(8'(pre_wait[op_bank]), 8'd3));
          rtw_wait <= read_to_write - 3'd1;
        end
      end
    end
  end

  // refresh interval
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_due <= 1'b0;
    end else if (!running) begin
      refresh_count <= t_refi;
      refresh_due <= 1'b0;
    end else if (refresh_count == '0) begin
      refresh_count <= t_refi - 12'd1;
      refresh_due <= 1'b1;
    end else begin
      refresh_count <= refresh_count - 12'd1;
      if (do_refresh) begin
        refresh_due <= 1'b0;
      end
    end
  end

  // command pipeline. Two extra stages cover the write buffer's two-cycle
  // read latency, because with WRLAT at zero the write window opens with the WRITE.
  logic [18:0] command_stage [2];

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_stage[0] <= {CMD_DESELECT, 15'd0};
      command_stage[1] <= {CMD_DESELECT, 15'd0};
      {ctl_cs_n, ctl_ras_n, ctl_cas_n, ctl_we_n} <= CMD_DESELECT;
      ctl_bank <= '0;
      ctl_address <= '0;
    end else begin
      command_stage[0] <= {issue_command, issue_bank, issue_address};
      command_stage[1] <= command_stage[0];
      {ctl_cs_n, ctl_ras_n, ctl_cas_n, ctl_we_n, ctl_bank, ctl_address} <= command_stage[1];
    end
  end

  // read data enable, RDDATA_EN cycles after the READ reaches the DFI
  logic [19:0] read_history;

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
      ctl_rddata_en <= 1'b0;
    end else begin
      read_history <= {read_history[18:0], do_column & ~op_write};
      ctl_rddata_en <= |read_history[5'(read_enable_latency) + 5'd1 +: 4];
    end
  end

  // read data into the read buffer
  assign rb_wr_en = ctl_rddata_valid & ~read_empty;
  assign rb_wr_addr = {read_slot[read_head[1:0]], read_beat};
  assign rb_wr_data = ctl_rddata;

  // The read queue drives the read buffer's write port, so it clears at the
  // clock edge. Cleared at once, a reset falling between edges could move the
  // macro's address while a write is enabled and write a slot that the bus
  // side still returns.
  always_ff @(posedge dram_clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_beat <= '0;
    end else begin
      if (do_column & ~op_write & ~op_half) begin
        read_tail <= read_tail + 3'd1;
      end
      if (rb_wr_en) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == 3'd7) begin
          read_head <= read_head + 3'd1;
        end
      end
    end
  end

  // read slots, read only behind read_tail
  always_ff @(posedge dram_clk) begin
    if (do_column & ~op_write & ~op_half) begin
      read_slot[read_tail[1:0]] <= op_slot;
    end
  end

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      drd_done <= 1'b0;
    end else begin
      drd_done <= rb_wr_en & (read_beat == 3'd7) & ~flush;
    end
  end

  // write data from the write buffer, read two cycles ahead of the DFI window
  logic [17:0] write_history;
  logic [18:0] write_window;
  logic        drain_read;
  logic        drain_delay;

  logic [SLOT_W-1:0] drain_slot_index;

  assign write_window = {write_history, do_column & op_write};

  // with no write latency the first read comes before its slot is queued
  assign drain_slot_index = write_empty ? op_slot[SLOT_W-1:0] : write_slot[write_head[1:0]][SLOT_W-1:0];
  assign drain_read = |write_window[5'(write_latency) +: 4];

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_history <= '0;
      write_head <= '0;
      write_tail <= '0;
      write_beat <= '0;
      drain_delay <= 1'b0;
      ctl_wrdata_en <= 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        write_ptr[entry] <= '0;
        write_slot[entry] <= '0;
      end
    end else begin
      write_history <= write_window[17:0];
      if (do_column & op_write & ~op_half) begin
        write_ptr[write_tail[1:0]] <= op_ptr;
        write_slot[write_tail[1:0]] <= op_slot;
        write_tail <= write_tail + 3'd1;
      end
      if (drain_read) begin
        write_beat <= write_beat + 3'd1;
        if (write_beat == 3'd7) begin
          write_head <= write_head + 3'd1;
        end
      end
      drain_delay <= wb_drain_en;
      ctl_wrdata_en <= drain_delay;
    end
  end

  // The drain port's enable clears at the clock edge and its address takes no
  // reset, so a DRAM reset cannot move them between edges of the macro's clock.
  always_ff @(posedge dram_clk) begin
    if (!rst_n) begin
      wb_drain_en <= 1'b0;
    end else begin
      wb_drain_en <= drain_read;
    end
  end

  always_ff @(posedge dram_clk) begin
    wb_drain_addr <= {5'(drain_slot_index), write_beat};
  end

  assign ctl_wrdata = wb_drain_data;
  assign ctl_wrdata_mask = ~wb_drain_strb;

  // parity of every strobed byte on its way out
  logic [7:0] drain_byte_parity;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      drain_byte_parity[i] = ^wb_drain_data[8*i +: 8];
    end
  end

  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      dparity_error <= 1'b0;
    end else begin
      dparity_error <= ctl_wrdata_en & (|(wb_drain_strb & (wb_drain_parity ^ drain_byte_parity)));
    end
  end

  // A timing change waits until no command is on its way to the DFI and no
  // refresh or precharge-all wait runs, so that every command the PHY sees
  // after the change is timed by the new values. It also waits while a
  // refresh is due or falls due in this cycle. The interval reloads at that
  // point, so a REFRESH issued after the B would otherwise start an interval
  // of the old tREFI. The data enables are taken from the command histories
  // at the live WRLAT and RDDATA_EN, so both histories and every enable stage
  // must be empty too, or an old command would open a window at the new distance.
  assign dseq_idle = ~op_valid & read_empty & write_empty & (all_wait == '0) & (issue_command == CMD_DESELECT)
                   & (command_stage[0][18:15] == CMD_DESELECT) & (command_stage[1][18:15] == CMD_DESELECT)
                   & ~refresh_due & (refresh_count != '0)
                   & (read_history == '0) & ~ctl_rddata_en
                   & (write_window == '0) & ~wb_drain_en & ~drain_delay & ~ctl_wrdata_en;

endmodule
