// Register file: AXI4-Lite slave, table load and idle codes.
module edc_regfile
  import edc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_stop,
  input  logic                  axi_clk,
  input  logic                  axi_rst_sync_n,
  input  logic                  scan_en,

  // AXI4-LITE
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // LOAD WINDOW
  input  logic                  window_open,
  input  logic                  load_ok,
  input  logic                  s0_squelch,

  // CENTRAL TABLES
  output logic [7:0]            ld_sel,
  output logic                  ld_write,
  output logic [7:0]            ld_addr,
  output logic [31:0]           ld_wdata,
  output logic [3:0]            ld_wmask,
  output logic [7:0]            ld_capture,
  input  logic [8*32-1:0]       bank_cap0,

  // REGISTER TABLES
  output logic                  tail_write,
  output logic [5:0]            tail_index_i,
  output logic [5:0]            tail_index_q,
  output logic                  lin_write_i,
  output logic                  lin_write_q,
  output logic [SEGW-1:0]       lin_index_i,
  output logic [SEGW-1:0]       lin_index_q,
  output logic [31:0]           tab_wdata,
  input  logic [31:0]           tail_rdata,
  input  logic [31:0]           lin_i_rdata,
  input  logic [31:0]           lin_q_rdata,

  // IDLE CODES
  output logic [CODEW-1:0]      idle_i,
  output logic [CODEW-1:0]      idle_q,
  output logic                  idle_load
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Signals that cross between the two domains
  logic              toggle_clear;
  logic              req_toggle;
  logic              req_seen;
  logic              done_toggle;
  logic              done_seen;
  logic              done_error;
  logic              req_write;
  logic [11:2]       req_addr;
  logic [31:0]       req_wdata;
  logic [3:0]        req_wstrb;
  logic [1:0]        req_copy;
  logic [31:0]       core_rdata;
  logic              core_quiet;

  // ==========================================================================
  // AXI DOMAIN
  // ==========================================================================

  // RESET VIEWS
  logic core_in_reset;
  logic axi_in_reset;
  logic core_reset_seen;     // core reset, as seen on axi_clk
  logic axi_stop;            // own reset, resynchronized for the toggle clear

  assign core_in_reset = ~core_rst_n;
  assign axi_in_reset = ~axi_rst_sync_n;

  edc_sync u_sync_core_reset (
    .clk (axi_clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  edc_sync u_sync_axi_stop (
    .clk (axi_clk),
    .d   (axi_in_reset),
    .q   (axi_stop)
  );

  // HANDSHAKE
  logic write_ready;         // awready and wready
  logic read_ready;
  logic decode;              // transaction taken in the last cycle
  logic waiting;             // request sent to the core domain
  logic bvalid;
  logic rvalid;
  logic resp_error;
  logic axi_idle;
  logic write_offered;
  logic handshake;

  assign axi_idle = ~(write_ready | read_ready | decode | waiting | bvalid | rvalid);
  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign handshake = write_ready | read_ready;

  // Write before read
  always_ff @(posedge axi_clk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= axi_idle & write_offered;
      read_ready <= axi_idle & ~write_offered & s_axi_arvalid;
    end
  end

  // The decode flag has no reset, so an AXI reset edge reaches it only
  // through the handshake registers.
  always_ff @(posedge axi_clk) begin
    decode <= handshake;
  end

  // REQUEST PAYLOAD
  // Only the readies open this gate, and a reset can only clear them, so an
  // AXI reset never reloads a payload that the core domain is about to take.
  logic [1:0] control;
  logic       payload_gclk;

  edc_clock_gate u_gate_payload (
    .clk         (axi_clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    req_write <= write_ready;
    req_addr <= write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    req_wdata <= s_axi_wdata;
    req_wstrb <= s_axi_wstrb;
    req_copy <= control;
  end

  // ADDRESS DECODE
  logic [11:0] req_byte;
  logic        hit_central;
  logic        hit_tail;
  logic        hit_outer;
  logic        hit_lin;
  logic        hit_table;
  logic        hit_id;
  logic        hit_status;
  logic        hit_idle;
  logic        hit_control;
  logic        hit_mapped;
  logic        needs_core;
  logic        whole_word;
  logic        local_error;
  logic        forward;

  assign req_byte = {req_addr, 2'b00};

  assign hit_central = ~req_byte[11];
  assign hit_tail = req_byte[11:7] == 5'b10000;
  assign hit_outer = FINAL && req_byte[11:5] == 7'b1000100;
  assign hit_lin = req_byte[11:9] == 3'b101 && 32'(req_byte[7:2]) < NSEG;
  assign hit_table = hit_central | hit_tail | hit_outer | hit_lin;
  assign hit_id = req_byte == 12'hF00;
  assign hit_status = req_byte == 12'hF04;
  assign hit_idle = req_byte == 12'hF08;
  assign hit_control = req_byte == 12'hF0C;
  assign hit_mapped = hit_table | hit_id | hit_status | hit_idle | hit_control;

  assign needs_core = hit_table | (hit_idle & req_write);
  assign whole_word = req_wstrb == 4'hF;

  assign local_error = ~hit_mapped
                     | (req_write & (hit_id | hit_status))
                     | (req_write & ~hit_central & ~whole_word)
                     | (needs_core & core_reset_seen);

  assign forward = needs_core & ~local_error;

  // LOCAL READ DATA
  logic [31:0] register_rdata;

  always_comb begin
    case (req_byte[3:2])
      2'd0:    register_rdata = {ID_CODE, 8'(REVISION), 8'(NSEG)};
      2'd1:    register_rdata = {29'd0, core_reset_seen, window_open, s0_squelch};
      2'd2:    register_rdata = {18'd0, idle_q, 2'd0, idle_i};
      default: register_rdata = {30'd0, control};
    endcase
  end

  // RESPONSE
  logic        local_done;
  logic        core_done;
  logic        respond;
  logic        respond_error;
  logic        read_data_load;
  logic        read_data_enable;
  logic [31:0] read_data_next;
  logic [31:0] read_data;
  logic        read_data_gclk;

  assign local_done = decode & ~forward;
  assign core_done = waiting & (done_toggle ^ done_seen);
  assign respond = local_done | core_done;
  assign respond_error = local_done ? local_error : done_error;

  always_ff @(posedge axi_clk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      waiting <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      waiting <= (waiting & ~core_done) | (decode & forward);
      bvalid <= (bvalid & ~s_axi_bready) | (respond & req_write);
      rvalid <= (rvalid & ~s_axi_rready) | (respond & ~req_write);
      if (respond) begin
        resp_error <= respond_error;
      end
    end
  end

  // The reset also opens the gate, so the register is cleared by a clock edge
  // even where the reset net never falls (a random start state in
  // simulation). The asynchronous clear masks any short pulse from the gate
  // as the reset asserts.
  assign read_data_load = respond & ~req_write;
  assign read_data_enable = read_data_load | axi_in_reset;
  assign read_data_next = respond_error ? 32'd0 : (local_done ? register_rdata : core_rdata);

  edc_clock_gate u_gate_read_data (
    .clk         (axi_clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gclk        (read_data_gclk)
  );

  always_ff @(posedge read_data_gclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_data_next;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_rvalid = rvalid;
  assign s_axi_bresp = resp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = resp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata = read_data;

  // CONTROL
  logic control_load;
  logic control_enable;
  logic control_gclk;

  // Reset opens the gate, as for the read data
  assign control_load = local_done & req_write & hit_control & ~local_error;
  assign control_enable = control_load | axi_in_reset;

  edc_clock_gate u_gate_control (
    .clk         (axi_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge axi_rst_sync_n) begin
    if (!axi_rst_sync_n) begin
      control <= 2'd0;
    end else begin
      control <= req_wdata[1:0];
    end
  end

  // REQUEST TOGGLE AND COMPLETION COPY
  // None of these has a reset. The completion copy follows the toggle in
  // every cycle, so a completion is taken only while a request is waiting,
  // and one that arrives during an AXI reset is dropped. The toggle clear
  // sets all four toggle registers to 0 while both domains are stopped and
  // the core has nothing in flight. This gives them a known value after
  // power-up, which four-state simulation needs.
  //
  // An AXI reset that asserts at the edge that loads the payload can leave it
  // partly loaded. The request therefore waits two more cycles, until the
  // synchronized reset has surely reached axi_stop, and is dropped if it has.
  logic send_delay1;
  logic send_delay2;

  always_ff @(posedge axi_clk) begin
    send_delay1 <= decode & forward;
    send_delay2 <= send_delay1;
  end

  always_ff @(posedge axi_clk) begin
    toggle_clear <= axi_stop & core_reset_seen & core_stop & core_quiet;
    req_toggle <= (req_toggle & ~toggle_clear) ^ (send_delay2 & ~axi_stop);
    done_seen <= done_toggle & ~toggle_clear;
  end

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // COMMIT DECISION
  logic pending;
  logic req_needs_window;
  logic accept;
  logic commit;
  logic read_stage1;
  logic read_stage2;
  logic read_stage3;
  logic done_flip;

  // A request is decided at the first clk edge after its toggle arrives.
  // Only the commit register carries the decision to port 0 and the table
  // strobes, so the four copies of a central table cannot disagree.
  assign pending = (req_toggle ^ req_seen) & ~toggle_clear;
  assign req_needs_window = req_addr[11:8] != 4'hF;
  assign accept = ~core_stop & (load_ok | ~req_needs_window);

  // COMMAND
  logic        command_gclk;
  logic        cmd_write;
  logic [11:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;
  logic [1:0]  cmd_copy;
  logic [5:0]  req_tail_index;

  // Left and right tails at 0 to 31, outer tails at 32 to 39
  assign req_tail_index = req_addr[7] ? {3'b100, req_addr[4:2]} : {1'b0, req_addr[6:2]};

  edc_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gclk        (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    cmd_write <= req_write;
    cmd_addr <= req_addr;
    cmd_wdata <= req_wdata;
    cmd_wstrb <= req_wstrb;
    cmd_copy <= req_copy;
    done_error <= ~accept;
  end

  // UNIT INDEX COPIES
  // Each tail half and each linearizer decodes its write strobes and read
  // selects from its own copy of the entry index, next to its tables. With a
  // shared index, synthesis would merge the decoders into one and run every
  // strobe across the die. Each copy has its own clock gate, which is placed
  // with it, far from the command registers.
  logic [3:0] index_gclk;

  for (genvar u = 0; u < 4; u++) begin : g_index_gate
    edc_clock_gate u_gate_index (
      .clk         (clk),
      .enable      (pending),
      .test_enable (scan_en),
      .gclk        (index_gclk[u])
    );
  end

  always_ff @(posedge index_gclk[0]) begin
    tail_index_i <= req_tail_index;
  end

  always_ff @(posedge index_gclk[1]) begin
    tail_index_q <= req_tail_index;
  end

  always_ff @(posedge index_gclk[2]) begin
    lin_index_i <= req_addr[SEGW+1:2];
  end

  always_ff @(posedge index_gclk[3]) begin
    lin_index_q <= req_addr[SEGW+1:2];
  end

  logic        cmd_central;
  logic        cmd_tail_l;
  logic        cmd_tail_r;
  logic        cmd_outer_l;
  logic        cmd_outer_r;
  logic        cmd_lin_i;
  logic        cmd_lin_q;
  logic        cmd_idle;
  logic        commit_write;
  logic        commit_table_read;

  assign cmd_central = ~cmd_addr[11];
  assign cmd_tail_l = cmd_addr[11:6] == 6'b100000;
  assign cmd_tail_r = cmd_addr[11:6] == 6'b100001;
  assign cmd_outer_l = FINAL && cmd_addr[11:4] == 8'h88;
  assign cmd_outer_r = FINAL && cmd_addr[11:4] == 8'h89;
  assign cmd_lin_i = cmd_addr[11:8] == 4'hA;
  assign cmd_lin_q = cmd_addr[11:8] == 4'hB;
  assign cmd_idle = cmd_addr[11:8] == 4'hF;

  assign commit_write = commit & cmd_write;
  assign commit_table_read = commit & ~cmd_write & ~cmd_central;

  // SEQUENCE
  // Writes and rejects complete at the decision edge, register-table reads
  // one edge later, and central-table reads four edges later, once port 0 of
  // the selected copy has been read into its capture register.
  assign done_flip = (pending & (~accept | req_write)) | commit_table_read | read_stage3;

  assign core_quiet = ~(commit | read_stage1 | read_stage2 | read_stage3);

  always_ff @(posedge clk) begin
    req_seen <= req_toggle & ~toggle_clear;
    commit <= pending & accept;
    read_stage1 <= commit & ~cmd_write & cmd_central;
    read_stage2 <= read_stage1;
    read_stage3 <= read_stage2;
    idle_load <= commit_write & cmd_idle;
    done_toggle <= (done_toggle ^ done_flip) & ~toggle_clear;
  end

  // CENTRAL TABLE PORT 0
  logic [3:0] copy_mask;
  logic [7:0] bank_mask;

  assign copy_mask = cmd_write ? 4'hF : 4'b0001 << cmd_copy;
  assign bank_mask = cmd_addr[10] ? {copy_mask, 4'h0} : {4'h0, copy_mask};

  assign ld_sel = (commit & cmd_central) ? bank_mask : 8'h00;
  assign ld_capture = read_stage2 ? bank_mask : 8'h00;
  assign ld_write = cmd_write;
  assign ld_addr = cmd_addr[9:2];
  assign ld_wdata = cmd_wdata;
  assign ld_wmask = cmd_wstrb;

  // REGISTER TABLE WRITES
  assign tail_write = commit_write & (cmd_tail_l | cmd_tail_r | cmd_outer_l | cmd_outer_r);
  assign lin_write_i = commit_write & cmd_lin_i;
  assign lin_write_q = commit_write & cmd_lin_q;
  assign tab_wdata = cmd_wdata;

  // CORE READ DATA
  logic        core_rdata_load;
  logic        core_rdata_gclk;
  logic [31:0] central_rdata;
  logic [31:0] table_rdata;

  assign core_rdata_load = commit_table_read | read_stage3;
  assign central_rdata = bank_cap0[{cmd_addr[10], cmd_copy} * 32 +: 32];
  assign table_rdata = cmd_lin_i ? lin_i_rdata : (cmd_lin_q ? lin_q_rdata : tail_rdata);

  edc_clock_gate u_gate_core_rdata (
    .clk         (clk),
    .enable      (core_rdata_load),
    .test_enable (scan_en),
    .gclk        (core_rdata_gclk)
  );

  always_ff @(posedge core_rdata_gclk) begin
    core_rdata <= read_stage3 ? central_rdata : table_rdata;
  end

  // IDLE
  // The AXI domain reads these registers directly, with timed paths on the
  // related clocks, so they change only at clk edges: the reset stop loads
  // the reset value synchronously, and the core reset never clears them
  // asynchronously. A write committed before the stop asserts is loaded and
  // then replaced by the reset value at the next edge.
  logic idle_write;
  logic idle_enable;
  logic idle_gclk;

  assign idle_write = commit_write & cmd_idle;
  assign idle_enable = idle_write | core_stop;

  edc_clock_gate u_gate_idle (
    .clk         (clk),
    .enable      (idle_enable),
    .test_enable (scan_en),
    .gclk        (idle_gclk)
  );

  always_ff @(posedge idle_gclk) begin
    if (core_stop) begin
      idle_i <= IDLE_RESET;
      idle_q <= IDLE_RESET;
    end else begin
      idle_i <= cmd_wdata[5:0];
      idle_q <= cmd_wdata[13:8];
    end
  end

endmodule
