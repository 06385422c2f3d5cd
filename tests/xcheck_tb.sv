`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_HALF = 6.206;
  localparam int RESET_AXI_CYCLES = 3;
  localparam int SETTLE_AXI_CYCLES = 16;
  localparam int WAIT_LIMIT = 64;
  localparam logic [11:0] IDLE_ADDRESS = 12'hF08;
  localparam logic [31:0] IDLE_VALUE = 32'h0000_1526;
  localparam logic [5:0] IDLE_RESET = 6'h20;
  localparam logic [31:0] IDLE_RESET_WORD = 32'h0000_2020;
  localparam int QUIET_CYCLES = 20;
  localparam int LANES = 32;

  // DUT
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [11:0]  s_axi_awaddr = 12'h0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'h0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = 12'h0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [191:0] dac_code;
  wire  [7:0]   scan_out;

  edc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .span_data     (40'h0),
    .span_valid    (1'b0),
    .squelch       (1'b1),
    .dac_code      (dac_code),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // axi_clk is clk divided by two, both rising together.
  always begin
    #(CLK_HALF);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  initial begin
    #6000;
    $fatal(1, "watchdog: the run did not end");
  end

  // UNKNOWN MONITOR
  // From the release of both resets on, every control output and every DAC code
  // bit must be known in the middle of every clk cycle.
  bit   released = 1'b0;
  int   errors = 0;
  int   unknown_cycles = 0;
  int   checked_cycles = 0;

  wire [9:0] control = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                        s_axi_rvalid, s_axi_rresp};

  always @(negedge clk) begin
    if (released) begin
      checked_cycles++;
      if ($isunknown(control) || $isunknown(dac_code)) begin
        if (unknown_cycles < 4) begin
          $display("UNKNOWN at %0.3f ns: awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b, dac_code %0d unknown bits",
                   $realtime, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                   s_axi_rvalid, s_axi_rresp, unknown_bits(dac_code));
        end
        unknown_cycles++;
      end
    end
  end

  // TABLE WRITE CONTROLS
  // The script lists them from the netlist. Steady ones (table clock gate
  // enables and port 0 write controls) must hold their idle value from the
  // release of the resets on, through later resets and accesses. Quiet ones
  // (the load ports' index and command gates, the commit register) must hold
  // it from the first edge after the reset stop releases, whenever no access
  // is in flight.
  `include "xcheck_probes.svh"

  bit quiet = 1'b0;
  int control_cycles = 0;
  int control_errors = 0;
  int steady_off [STEADY_COUNT];
  int quiet_off [QUIET_COUNT];
  realtime steady_first [STEADY_COUNT];
  realtime quiet_first [QUIET_COUNT];
  logic steady_seen [STEADY_COUNT];
  logic quiet_seen [QUIET_COUNT];

  always @(negedge clk) begin
    if (released) begin
      control_cycles++;
      for (int index = 0; index < STEADY_COUNT; index++) begin
        if (steady_value[index] !== STEADY_IDLE[index]) begin
          report_control(steady_name[index], steady_value[index], STEADY_IDLE[index]);
          if (steady_off[index] == 0) begin
            steady_first[index] = $realtime;
            steady_seen[index] = steady_value[index];
          end
          steady_off[index]++;
        end
      end
      for (int index = 0; index < QUIET_COUNT; index++) begin
        if (quiet && quiet_value[index] !== QUIET_IDLE[index]) begin
          report_control(quiet_name[index], quiet_value[index], QUIET_IDLE[index]);
          if (quiet_off[index] == 0) begin
            quiet_first[index] = $realtime;
            quiet_seen[index] = quiet_value[index];
          end
          quiet_off[index]++;
        end
      end
    end
  end

  function automatic void report_control(string name, logic value, logic idle);
    if (control_errors < 8) begin
      $display("CONTROL %s is %b at %0.3f ns, expected %b", name, value, $realtime, idle);
    end
    control_errors++;
  endfunction

  // Each control that left its idle value, with the cycles in which it did.
  function automatic void list_controls();
    for (int index = 0; index < STEADY_COUNT; index++) begin
      if (steady_off[index] > 0) begin
        $display("CONTROL %s off its idle value in %0d of %0d cycles, first %b at %0.3f ns", steady_name[index],
                 steady_off[index], control_cycles, steady_seen[index], steady_first[index]);
      end
    end
    for (int index = 0; index < QUIET_COUNT; index++) begin
      if (quiet_off[index] > 0) begin
        $display("CONTROL %s off its idle value in %0d quiet cycles, first %b at %0.3f ns", quiet_name[index],
                 quiet_off[index], quiet_seen[index], quiet_first[index]);
      end
    end
  endfunction

  function automatic int unknown_bits(logic [191:0] value);
    int count = 0;
    for (int index = 0; index < 192; index++) begin
      if ($isunknown(value[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit codes_are(logic [5:0] code_i, logic [5:0] code_q);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dac_code[lane * 6 +: 6] !== (lane < LANES / 2 ? code_i : code_q)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // AXI
  // Inputs change at a clk falling edge; outputs are read at the axi_clk rising
  // edge, before the flip-flops update.
  function automatic logic handshake(int channel);
    case (channel)
      0: return s_axi_awready & s_axi_wready;
      1: return s_axi_bvalid;
      2: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(int channel, input int limit);
    string names [4] = '{"awready and wready", "bvalid", "arready", "rvalid"};
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge axi_clk);
      if ($isunknown(handshake(channel))) begin
        $error("%s unknown while waiting for it", names[channel]);
        errors++;
        return;
      end
      if (handshake(channel) === 1'b1) begin
        return;
      end
    end
    $error("%s not seen within %0d axi_clk cycles", names[channel], limit);
    errors++;
  endtask

  task automatic idle_write();
    @(negedge clk);
    s_axi_awaddr = IDLE_ADDRESS;
    s_axi_wdata = IDLE_VALUE;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_for(0, WAIT_LIMIT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_for(1, WAIT_LIMIT);
    if (s_axi_bresp !== 2'b00) begin
      $error("IDLE write answered with bresp %b, not OKAY", s_axi_bresp);
      errors++;
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic idle_read(logic [31:0] expected);
    @(negedge clk);
    s_axi_araddr = IDLE_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_for(2, WAIT_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    wait_for(3, WAIT_LIMIT);
    if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      $error("IDLE read gave rresp %b rdata %h, expected OKAY and %h", s_axi_rresp, s_axi_rdata, expected);
      errors++;
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  // One reset of a domain alone, for the minimum length, with no access in
  // flight.
  task automatic reset_alone(bit core);
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      axi_rst_n = 1'b0;
    end
    repeat (2 * RESET_AXI_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset of %s alone released at %0.3f ns", core ? "rst_n" : "axi_rst_n", $realtime);
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  initial begin
    // both resets from time 0 for the minimum of 3 axi_clk cycles
    repeat (2 * RESET_AXI_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // The reset stop follows rst_n through the reset synchronizer and two
    // more flops, so the load ports are judged from the fifth clk edge on.
    repeat (5) @(posedge clk);
    quiet = 1'b1;
    repeat (SETTLE_AXI_CYCLES) @(posedge axi_clk);
    @(negedge clk);
    if (!codes_are(IDLE_RESET, IDLE_RESET)) begin
      $error("dac_code after reset is not the reset idle code on every lane");
      errors++;
    end

    quiet = 1'b0;
    idle_write();
    idle_read(IDLE_VALUE);
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (!codes_are(IDLE_VALUE[5:0], IDLE_VALUE[13:8])) begin
      $error("dac_code does not show the written idle codes");
      errors++;
    end

    // each reset alone; IDLE returns to its reset value with the core reset only
    repeat (4) @(posedge clk);
    quiet = 1'b1;
    reset_alone(1'b1);
    @(negedge clk);
    if (!codes_are(IDLE_RESET, IDLE_RESET)) begin
      $error("dac_code after the core reset is not the reset idle code on every lane");
      errors++;
    end
    reset_alone(1'b0);
    quiet = 1'b0;
    idle_read(IDLE_RESET_WORD);
    repeat (4) @(posedge clk);
    quiet = 1'b1;
    repeat (QUIET_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown_cycles > 0) begin
      $error("control outputs or dac_code unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
      errors++;
    end
    if (control_errors > 0) begin
      list_controls();
      $error("table write controls off their idle value %0d times in %0d cycles", control_errors, control_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d cycles after reset with known outputs and %0d table write controls idle; IDLE written and read back",
               checked_cycles, STEADY_COUNT + QUIET_COUNT);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

endmodule
