// DFI 1:1 boundary registers
module fsb_dfi (
  input  logic        dram_clk,
  input  logic        rst_n,

  // sequencer side
  input  logic [12:0] ctl_address,
  input  logic [1:0]  ctl_bank,
  input  logic        ctl_cs_n,
  input  logic        ctl_ras_n,
  input  logic        ctl_cas_n,
  input  logic        ctl_we_n,
  input  logic        ctl_cke,
  input  logic        ctl_wrdata_en,
  input  logic [63:0] ctl_wrdata,
  input  logic [7:0]  ctl_wrdata_mask,
  input  logic        ctl_rddata_en,
  output logic [63:0] ctl_rddata,
  output logic        ctl_rddata_valid,
  input  logic        ctl_init_start,
  output logic        ctl_init_complete,

  // PHY side
  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic        dfi_wrdata_en,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en,
  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  // command and write data
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_address <= '0;
      dfi_bank <= '0;
      dfi_cs_n <= 1'b1;
      dfi_ras_n <= 1'b1;
      dfi_cas_n <= 1'b1;
      dfi_we_n <= 1'b1;
      dfi_cke <= 1'b0;
      dfi_wrdata_en <= 1'b0;
      dfi_wrdata <= '0;
      dfi_wrdata_mask <= '0;
      dfi_rddata_en <= 1'b0;
      dfi_init_start <= 1'b1;
    end else begin
      dfi_address <= ctl_address;
      dfi_bank <= ctl_bank;
      dfi_cs_n <= ctl_cs_n;
      dfi_ras_n <= ctl_ras_n;
      dfi_cas_n <= ctl_cas_n;
      dfi_we_n <= ctl_we_n;
      dfi_cke <= ctl_cke;
      dfi_wrdata_en <= ctl_wrdata_en;
      dfi_wrdata <= ctl_wrdata;
      dfi_wrdata_mask <= ctl_wrdata_mask;
      dfi_rddata_en <= ctl_rddata_en;
      dfi_init_start <= ctl_init_start;
    end
  end

  // Read data goes straight to the read buffer's write port, so its valid
  // clears at the clock edge and the data takes no reset. A reset falling
  // between edges then cannot change the macro's pins away from its clock.
  always_ff @(posedge dram_clk) begin
    if (!rst_n) begin
      ctl_rddata_valid <= 1'b0;
    end else begin
      ctl_rddata_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge dram_clk) begin
    ctl_rddata <= dfi_rddata;
  end

  // status
  always_ff @(posedge dram_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_init_complete <= 1'b0;
    end else begin
      ctl_init_complete <= dfi_init_complete;
    end
  end

endmodule
