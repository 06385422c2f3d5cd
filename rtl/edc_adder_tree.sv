// Sum of the central and tail partials of one output bit, per sample and rail.
module edc_adder_tree
  import edc_pkg::*;
#(
  parameter int BIT = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               live3,
  input  logic               live4,
  input  logic [31:0]        cap_a,
  input  logic [31:0]        cap_b,
  input  logic [4*TAILW-1:0] tail_s4,
  output logic [4*SATW-1:0]  sum_s5
);

  localparam logic [SATW-1:0] SAT_MAX = {1'b0, {(SATW-1){1'b1}}};
  localparam logic [SATW-1:0] SAT_MIN = {1'b1, {(SATW-1){1'b0}}};

  // CLOCKS
  // The I fields (0 and 1) and the Q fields (2 and 3) are placed in different
  // bands, so each rail has its own gates and its own clock tree behind them.
  logic [1:0] first_gclk;
  logic [1:0] full_gclk;

  for (genvar r = 0; r < 2; r++) begin : g_rail_gate
    edc_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (live3),
      .test_enable (scan_en),
      .gclk        (first_gclk[r])
    );

    edc_clock_gate u_gate_full (
      .clk         (clk),
      .enable      (live4),
      .test_enable (scan_en),
      .gclk        (full_gclk[r])
    );
  end

  // FIELDS
  for (genvar f = 0; f < 4; f++) begin : g_field
    logic signed [FIRSTW-1:0] first_d;
    logic signed [FIRSTW-1:0] first_q;
    logic signed [FULLW-1:0]  full;
    logic [FULLW-SATW:0]      full_top;
    logic                     full_fits;
    logic [SATW-1:0]          saturated;
    logic [SATW-1:0]          sum_q;

    // first level, A + B (S4)
    assign first_d = FIRSTW'($signed(cap_a[8*f +: 8])) + FIRSTW'($signed(cap_b[8*f +: 8]));

    always_ff @(posedge first_gclk[f/2]) begin
      first_q <= first_d;
    end

    // second level with the tail sum, exact
    assign full = FULLW'(first_q) + FULLW'($signed(tail_s4[f*TAILW +: TAILW]));

    // saturation to the linearizer input (S5)
    assign full_top = full[FULLW-1:SATW-1];
    assign full_fits = (full_top == '0) | (full_top == '1);
    assign saturated = full_fits ? full[SATW-1:0] : (full[FULLW-1] ? SAT_MIN : SAT_MAX);

    always_ff @(posedge full_gclk[f/2]) begin
      sum_q <= saturated;
    end

    assign sum_s5[f*SATW +: SATW] = sum_q;
  end

endmodule
