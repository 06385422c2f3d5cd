// One copy of a central table: the macro, its port registers and read capture.
module edc_table_bank
  import edc_pkg::*;
#(
  parameter bit TABLE_B = 1'b0,
  parameter int PORT0_BIT = 0,
  parameter int PORT1_BIT = 1
) (
  input  logic             clk,
  input  logic             core_stop,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [SPANW-1:0] span_q,
  input  logic             live0,
  input  logic             live1,
  input  logic             live2,
  input  logic             ld_sel,
  input  logic             ld_write,
  input  logic [7:0]       ld_addr,
  input  logic [31:0]      ld_wdata,
  input  logic [3:0]       ld_wmask,
  input  logic             ld_capture,
  output logic [31:0]      cap0,
  output logic [31:0]      cap1
);

  localparam int GROUP_OFS = TABLE_B ? OFS_B : OFS_A;

  // WINDOW BITS
  logic [7:0] window0;
  logic [7:0] window1;

  assign window0 = span_q[PORT0_BIT+GROUP_OFS +: 8];
  assign window1 = span_q[PORT1_BIT+GROUP_OFS +: 8];

  // PORT 0 ADDRESS (S1)
  logic       addr0_enable;
  logic       addr0_gclk;
  logic [7:0] addr0_q;

  assign addr0_enable = live0 | ld_sel;

  edc_clock_gate u_gate_addr0 (
    .clk         (clk),
    .enable      (addr0_enable),
    .test_enable (scan_en),
    .gclk        (addr0_gclk)
  );

  always_ff @(posedge addr0_gclk) begin
    addr0_q <= ld_sel ? ld_addr : window0;
  end

  // PORT 0 WRITE DATA
  logic        wdata_enable;
  logic        wdata_gclk;
  logic [3:0]  wmask0_q;
  logic [31:0] din0_q;

  assign wdata_enable = ld_sel & ld_write;

  edc_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (wdata_enable),
    .test_enable (scan_en),
    .gclk        (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wmask0_q <= ld_wmask;
    din0_q <= ld_wdata;
  end

  // PORT 1 ADDRESS (S1)
  logic       addr1_gclk;
  logic [7:0] addr1_q;

  edc_clock_gate u_gate_addr1 (
    .clk         (clk),
    .enable      (live0),
    .test_enable (scan_en),
    .gclk        (addr1_gclk)
  );

  always_ff @(posedge addr1_gclk) begin
    addr1_q <= window1;
  end

  // CHIP SELECTS AND WRITE ENABLE
  // The group is clocked when an access enters it and while either port
  // is still selected, so it returns to deselected after the last access.
  // The reset stop also clocks it, so that a core reset leaves both ports
  // deselected and port 0 reading, whatever they held at power-up.
  logic control_enable;
  logic control_gclk;
  logic csb0_q;
  logic csb1_q;
  logic web0_q;

  assign control_enable = live0 | ld_sel | core_stop | ~csb0_q | ~csb1_q;

  edc_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    csb0_q <= ~(live0 | ld_sel);
    csb1_q <= ~live0;
    web0_q <= ~(ld_sel & ld_write);
  end

  // MACRO
  logic        sram_csb0;
  logic        sram_csb1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  // Test mode deselects the macro, whatever the scanned chip selects hold.
  assign sram_csb0 = csb0_q | test_mode;
  assign sram_csb1 = csb1_q | test_mode;

  edc_sram u_sram (
    .clk      (clk),
    .p0_csb   (sram_csb0),
    .p0_web   (web0_q),
    .p0_wmask (wmask0_q),
    .p0_addr  (addr0_q),
    .p0_wdata (din0_q),
    .p0_rdata (rdata0),
    .p1_csb   (sram_csb1),
    .p1_addr  (addr1_q),
    .p1_rdata (rdata1)
  );

  // READ CAPTURE (S3)
  // The read data arrive after the falling edge, so nothing but wire may sit
  // between the macro pins and these registers. They hold in test mode to
  // keep the deselected macro's unknown outputs out of the scan chains.
  logic cap0_enable;
  logic cap1_enable;
  logic cap0_gclk;
  logic cap1_gclk;

  assign cap0_enable = (live2 | ld_capture) & ~test_mode;
  assign cap1_enable = live2 & ~test_mode;

  edc_clock_gate u_gate_cap0 (
    .clk         (clk),
    .enable      (cap0_enable),
    .test_enable (scan_en),
    .gclk        (cap0_gclk)
  );

  edc_clock_gate u_gate_cap1 (
    .clk         (clk),
    .enable      (cap1_enable),
    .test_enable (scan_en),
    .gclk        (cap1_gclk)
  );

  always_ff @(posedge cap0_gclk) begin
    cap0 <= rdata0;
  end

  always_ff @(posedge cap1_gclk) begin
    cap1 <= rdata1;
  end

endmodule
