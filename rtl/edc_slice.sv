// One slice of the dispersion-precompensation transmitter datapath.
module edc_slice
  import edc_pkg::*;
(
  // CORE
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  span_data,
  input  logic         span_valid,
  input  logic         squelch,
  output logic [191:0] dac_code,

  // AXI4-LITE
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_sync_n;

  edc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  edc_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // WINDOW
  logic             core_stop;
  logic [SPANW-1:0] span_q;
  logic [8:0]       live;
  logic             window_open;
  logic             load_ok;
  logic             s0_squelch;

  edc_window u_window (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .span_data   (span_data),
    .span_valid  (span_valid),
    .squelch     (squelch),
    .core_stop   (core_stop),
    .span_q      (span_q),
    .live        (live),
    .window_open (window_open),
    .load_ok     (load_ok),
    .s0_squelch  (s0_squelch)
  );

  // TABLE LOAD CONTROLS
  logic [7:0]       ld_sel;
  logic             ld_write;
  logic [7:0]       ld_addr;
  logic [31:0]      ld_wdata;
  logic [3:0]       ld_wmask;
  logic [7:0]       ld_capture;
  logic [8*32-1:0]  bank_cap0;
  logic             tail_write;
  logic [5:0]       tail_index_i;
  logic [5:0]       tail_index_q;
  logic             lin_write_i;
  logic             lin_write_q;
  logic [SEGW-1:0]  lin_index_i;
  logic [SEGW-1:0]  lin_index_q;
  logic [31:0]      tab_wdata;
  logic [31:0]      tail_rdata;
  logic [31:0]      lin_i_rdata;
  logic [31:0]      lin_q_rdata;
  logic [CODEW-1:0] idle_i;
  logic [CODEW-1:0] idle_q;
  logic             idle_load;

  // TABLE BANKS
  // Read captures by the output bit they serve.
  logic [31:0] cap_a [NBIT];
  logic [31:0] cap_b [NBIT];

  edc_table_bank #(
    .TABLE_B   (1'b0),
    .PORT0_BIT (0),
    .PORT1_BIT (1)
  ) u_bank_a0 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[0]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[0]),
    .cap0       (cap_a[0]),
    .cap1       (cap_a[1])
  );

  edc_table_bank #(
    .TABLE_B   (1'b0),
    .PORT0_BIT (2),
    .PORT1_BIT (4)
  ) u_bank_a1 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[1]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[1]),
    .cap0       (cap_a[2]),
    .cap1       (cap_a[4])
  );

  edc_table_bank #(
    .TABLE_B   (1'b0),
    .PORT0_BIT (3),
    .PORT1_BIT (5)
  ) u_bank_a2 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[2]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[2]),
    .cap0       (cap_a[3]),
    .cap1       (cap_a[5])
  );

  edc_table_bank #(
    .TABLE_B   (1'b0),
    .PORT0_BIT (6),
    .PORT1_BIT (7)
  ) u_bank_a3 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[3]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[3]),
    .cap0       (cap_a[6]),
    .cap1       (cap_a[7])
  );

  edc_table_bank #(
    .TABLE_B   (1'b1),
    .PORT0_BIT (0),
    .PORT1_BIT (2)
  ) u_bank_b0 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[4]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[4]),
    .cap0       (cap_b[0]),
    .cap1       (cap_b[2])
  );

  edc_table_bank #(
    .TABLE_B   (1'b1),
    .PORT0_BIT (1),
    .PORT1_BIT (3)
  ) u_bank_b1 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[5]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[5]),
    .cap0       (cap_b[1]),
    .cap1       (cap_b[3])
  );

  edc_table_bank #(
    .TABLE_B   (1'b1),
    .PORT0_BIT (4),
    .PORT1_BIT (6)
  ) u_bank_b2 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[6]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[6]),
    .cap0       (cap_b[4]),
    .cap1       (cap_b[6])
  );

  edc_table_bank #(
    .TABLE_B   (1'b1),
    .PORT0_BIT (5),
    .PORT1_BIT (7)
  ) u_bank_b3 (
    .clk        (clk),
    .core_stop  (core_stop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .span_q     (span_q),
    .live0      (live[0]),
    .live1      (live[1]),
    .live2      (live[2]),
    .ld_sel     (ld_sel[7]),
    .ld_write   (ld_write),
    .ld_addr    (ld_addr),
    .ld_wdata   (ld_wdata),
    .ld_wmask   (ld_wmask),
    .ld_capture (ld_capture[7]),
    .cap0       (cap_b[5]),
    .cap1       (cap_b[7])
  );

  // Port 0 captures in ld_sel order (a0 to a3, b0 to b3).
  assign bank_cap0 = {cap_b[5], cap_b[4], cap_b[1], cap_b[0], cap_a[6], cap_a[3], cap_a[2], cap_a[0]};

  // TAIL LOOKUPS
  logic [NBIT*4*TAILW-1:0] tail_s4;

  edc_tail_lookup u_tails (
    .clk      (clk),
    .scan_en  (scan_en),
    .span_q   (span_q),
    .live0    (live[0]),
    .live1    (live[1]),
    .live2    (live[2]),
    .live3    (live[3]),
    .write    (tail_write),
    .index_i  (tail_index_i),
    .index_q  (tail_index_q),
    .wdata    (tab_wdata),
    .rdata    (tail_rdata),
    .tail_s4  (tail_s4)
  );

  // ADDER TREES
  logic [4*SATW-1:0] tree_sum [NBIT];

  edc_adder_tree #(
    .BIT (0)
  ) u_tree0 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[0]),
    .cap_b   (cap_b[0]),
    .tail_s4 (tail_s4[0*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[0])
  );

  edc_adder_tree #(
    .BIT (1)
  ) u_tree1 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[1]),
    .cap_b   (cap_b[1]),
    .tail_s4 (tail_s4[1*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[1])
  );

  edc_adder_tree #(
    .BIT (2)
  ) u_tree2 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[2]),
    .cap_b   (cap_b[2]),
    .tail_s4 (tail_s4[2*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[2])
  );

  edc_adder_tree #(
    .BIT (3)
  ) u_tree3 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[3]),
    .cap_b   (cap_b[3]),
    .tail_s4 (tail_s4[3*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[3])
  );

  edc_adder_tree #(
    .BIT (4)
  ) u_tree4 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[4]),
    .cap_b   (cap_b[4]),
    .tail_s4 (tail_s4[4*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[4])
  );

  edc_adder_tree #(
    .BIT (5)
  ) u_tree5 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[5]),
    .cap_b   (cap_b[5]),
    .tail_s4 (tail_s4[5*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[5])
  );

  edc_adder_tree #(
    .BIT (6)
  ) u_tree6 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[6]),
    .cap_b   (cap_b[6]),
    .tail_s4 (tail_s4[6*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[6])
  );

  edc_adder_tree #(
    .BIT (7)
  ) u_tree7 (
    .clk     (clk),
    .scan_en (scan_en),
    .live3   (live[3]),
    .live4   (live[4]),
    .cap_a   (cap_a[7]),
    .cap_b   (cap_b[7]),
    .tail_s4 (tail_s4[7*4*TAILW +: 4*TAILW]),
    .sum_s5  (tree_sum[7])
  );

  // Lane 2k+s of a rail is field (rail * 2 + s) of tree k.
  logic [NLANE*SATW-1:0] sum_i;
  logic [NLANE*SATW-1:0] sum_q;

  for (genvar k = 0; k < NBIT; k++) begin : g_rail_sum
    assign sum_i[2*k*SATW +: 2*SATW] = tree_sum[k][0 +: 2*SATW];
    assign sum_q[2*k*SATW +: 2*SATW] = tree_sum[k][2*SATW +: 2*SATW];
  end

  // LINEARIZERS
  logic [NLANE*CODEW-1:0] codes_i;
  logic [NLANE*CODEW-1:0] codes_q;

  edc_linearizer #(
    .RAIL (1'b0)
  ) u_lin_i (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .live5      (live[5]),
    .live6      (live[6]),
    .live7      (live[7]),
    .live8      (live[8]),
    .sum_s5     (sum_i),
    .write      (lin_write_i),
    .index      (lin_index_i),
    .wdata      (tab_wdata),
    .rdata      (lin_i_rdata),
    .idle_code  (idle_i),
    .idle_load  (idle_load),
    .codes      (codes_i)
  );

  edc_linearizer #(
    .RAIL (1'b1)
  ) u_lin_q (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .live5      (live[5]),
    .live6      (live[6]),
    .live7      (live[7]),
    .live8      (live[8]),
    .sum_s5     (sum_q),
    .write      (lin_write_q),
    .index      (lin_index_q),
    .wdata      (tab_wdata),
    .rdata      (lin_q_rdata),
    .idle_code  (idle_q),
    .idle_load  (idle_load),
    .codes      (codes_q)
  );

  assign dac_code = {codes_q, codes_i};

  // REGISTER FILE
  edc_regfile u_regfile (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_stop      (core_stop),
    .axi_clk        (axi_clk),
    .axi_rst_sync_n (axi_rst_sync_n),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .window_open    (window_open),
    .load_ok        (load_ok),
    .s0_squelch     (s0_squelch),
    .ld_sel         (ld_sel),
    .ld_write       (ld_write),
    .ld_addr        (ld_addr),
    .ld_wdata       (ld_wdata),
    .ld_wmask       (ld_wmask),
    .ld_capture     (ld_capture),
    .bank_cap0      (bank_cap0),
    .tail_write     (tail_write),
    .tail_index_i   (tail_index_i),
    .tail_index_q   (tail_index_q),
    .lin_write_i    (lin_write_i),
    .lin_write_q    (lin_write_q),
    .lin_index_i    (lin_index_i),
    .lin_index_q    (lin_index_q),
    .tab_wdata      (tab_wdata),
    .tail_rdata     (tail_rdata),
    .lin_i_rdata    (lin_i_rdata),
    .lin_q_rdata    (lin_q_rdata),
    .idle_i         (idle_i),
    .idle_q         (idle_q),
    .idle_load      (idle_load)
  );

  // TEST
  // Chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule
