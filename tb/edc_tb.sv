`timescale 1ns/1ps
module edc_tb;
  import edc_pkg::*;
  import edc_model::*;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [39:0]  span_data = '0;
  logic         span_valid = 1'b0;
  logic         squelch = 1'b1;
  logic [191:0] dac_code;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  edc_slice dut (.*);

  // SETTINGS
  localparam int AXI_WAIT = 64;            // AXI cycles before a handshake is late
  localparam int RING = 1024;              // slot records kept
  localparam int RESET_CYCLES = 6;         // minimum reset length in clk cycles
  localparam int MAX_ERRORS = 20;
  localparam int NPART = FINAL ? 6 : 4;    // partials per sum

  localparam int START_AXI_EDGE = 0;       // valid raised after an axi_clk edge
  localparam int START_MID = 1;            // valid raised after the clk edge between two
  localparam int START_RANDOM = 2;
  localparam int START_HERE = 3;           // caller stands at a drive point

  localparam int SLOT_RUN = 0;
  localparam int SLOT_RESET = 1;
  localparam int SLOT_MAYBE = 2;

  localparam int LOG_PENDING = 0;
  localparam int LOG_COMMITTED = 1;
  localparam int LOG_REJECTED = 2;
  localparam int LOG_LOST = 3;

  localparam int NO = 0;
  localparam int YES = 1;
  localparam int EITHER = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;                      // print every transaction
  real period_ns = 12.412;
  int errors = 0;

  // CLOCKS
  // Both clocks come from one process, so every axi_clk rising edge is a clk
  // rising edge. axi_clk rises at even values of cycle.
  longint cycle = 0;
  event control_point;                     // tests act here
  event drive_point;                       // inputs change here
  event reset_point;                       // resets change here
  event sample_point;                      // outputs are read here, before the next edge

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~cycle[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  always begin
    @(posedge clk);
    #(0.125 * period_ns);
    -> control_point;
    #(0.125 * period_ns);
    -> drive_point;
    #(0.125 * period_ns);
    -> reset_point;
    #(0.375 * period_ns);
    -> sample_point;
  end

  task automatic cycles(int count);
    repeat (count) @(control_point);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // REFERENCE STATE
  edc_tables axi_tables = new();           // tables as AXI reads see them
  edc_tables live_tables = new();          // tables as the slot under check saw them

  typedef struct {
    longint accept;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int state;
  } table_write_t;

  table_write_t write_log[int];
  int log_head = 0;
  int log_next = 0;

  logic [13:0] idle_value = IDLE_RESET_WORD;
  logic [13:0] idle_before_reset = IDLE_RESET_WORD;
  bit idle_pending = 1'b0;
  logic [13:0] idle_next = '0;
  longint idle_accept = 0;
  bit idle_next_seen = 1'b0;
  logic [1:0] control_value = 2'd0;
  logic [2:0] status_expect = '0;          // STATUS bits that a test knows
  logic [2:0] status_mask = '0;
  int writes_lost = 0;                     // discarded by an AXI reset after acceptance
  int reads_lost = 0;
  int read_accept_edges = 0;               // from a valid after an axi_clk edge to the handshake
  int write_accept_edges = 0;

  // RESET HISTORY
  bit core_reset_seen = 1'b0;
  bit axi_reset_seen = 1'b0;
  bit judging = 1'b0;                      // outputs are judged
  bit core_in_reset = 1'b0;
  longint core_assert_cycle = -1000;
  longint core_release_cycle = -1000;
  int axi_reset_count = 0;
  longint axi_assert_cycle = -1000;
  int axi_run_edges = 0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    idle_before_reset = idle_value;
    idle_value = IDLE_RESET_WORD;
    idle_pending = 1'b0;
    idle_next_seen = 1'b0;
  end

  always @(posedge rst_n)
    if (core_reset_seen) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
    end

  always @(negedge axi_rst_n) begin
    axi_reset_seen = 1'b1;
    axi_reset_count++;
    axi_assert_cycle = cycle;
    control_value = 2'd0;
  end

  always @(posedge axi_clk)
    if (axi_rst_n !== 1'b1)
      axi_run_edges = 0;
    else if (axi_run_edges < 100)
      axi_run_edges++;

  // Whether the core domain can commit at edge c: NO, YES or EITHER. The
  // reset stop follows rst_n by two or three edges, and the AXI domain learns
  // of the release some edges later still.
  function automatic int core_ready_at(longint c);
    if (!core_reset_seen || c <= core_assert_cycle)
      return YES;
    if (c <= core_assert_cycle + 3)
      return EITHER;
    if (core_in_reset || c <= core_release_cycle)
      return NO;
    if (c <= core_release_cycle + 12)
      return EITHER;
    return YES;
  endfunction

  // STIMULUS
  typedef struct packed {
    logic [39:0] span;
    logic valid;
    logic squelch;
  } slot_input_t;

  slot_input_t script[$];
  bit squelch_level = 1'b1;
  int valid_percent = 0;
  bit span_fixed_on = 1'b0;
  logic [39:0] span_fixed = '0;
  int ready_delay_max = 0;

  function automatic logic [39:0] random_span();
    return {8'($urandom), $urandom};
  endfunction

  always @(drive_point) begin
    slot_input_t slot;
    if (script.size() > 0) begin
      slot = script.pop_front();
      span_data = slot.span;
      span_valid = slot.valid;
      squelch = slot.squelch;
    end else begin
      span_data = span_fixed_on ? span_fixed : random_span();
      span_valid = $urandom_range(99) < valid_percent;
      squelch = squelch_level;
    end
  end

  task automatic traffic(int count, int percent);
    squelch_level = 1'b0;
    valid_percent = percent;
    cycles(count);
  endtask

  task automatic quiet(int count);
    squelch_level = 1'b1;
    cycles(count);
  endtask

  // SLOT RECORDS
  logic [39:0] slot_span[RING];
  bit slot_valid[RING];
  bit slot_squelch[RING];
  int slot_state[RING];
  longint recorded_until = 0;

  initial
    for (int i = 0; i < RING; i++) begin
      slot_span[i] = '0;
      slot_valid[i] = 1'b0;
      slot_squelch[i] = 1'b1;
      slot_state[i] = SLOT_MAYBE;
    end

  function automatic int ring(longint t);
    return int'(t % RING);
  endfunction

  // Whether the slot that S0 takes at edge t is unsquelched: NO, YES or EITHER.
  function automatic int unsquelched_at(longint t);
    if (t < 1 || t > recorded_until)
      return EITHER;
    if (slot_state[ring(t)] == SLOT_RESET)
      return NO;
    if (slot_state[ring(t)] == SLOT_MAYBE)
      return EITHER;
    return slot_squelch[ring(t)] ? NO : YES;
  endfunction

  function automatic int both(int first, int second);
    if (first == NO || second == NO)
      return NO;
    if (first == EITHER || second == EITHER)
      return EITHER;
    return YES;
  endfunction

  function automatic int negate(int value);
    if (value == EITHER)
      return EITHER;
    return value == YES ? NO : YES;
  endfunction

  // Load window open before edge c: no unsquelched slot in S0 to S7.
  function automatic int window_before(longint c);
    int verdict;
    verdict = YES;
    for (longint t = c - 8; t <= c - 1; t++)
      verdict = both(verdict, negate(unsquelched_at(t)));
    return verdict;
  endfunction

  // Outcome of an access decided at some edge from first to last.
  function automatic int commit_outcome(longint first, longint last, bit needs_window);
    bit some_yes;
    bit some_no;
    int verdict;
    some_yes = 1'b0;
    some_no = 1'b0;
    if (last < first)
      last = first;
    for (longint c = first; c <= last; c++) begin
      verdict = core_ready_at(c);
      if (needs_window)
        verdict = both(verdict, both(window_before(c), negate(unsquelched_at(c))));
      if (verdict != NO)
        some_yes = 1'b1;
      if (verdict != YES)
        some_no = 1'b1;
    end
    if (some_yes && !some_no)
      return YES;
    if (some_no && !some_yes)
      return NO;
    return EITHER;
  endfunction

  // DAC CODE CHECK
  typedef struct {
    longint slot;
    logic [39:0] span;
    logic [191:0] seen;
    bit maybe;
    bit idle_ok;
  } live_check_t;

  live_check_t live_checks[$];
  longint live_accepted = 0;
  longint live_delivered = 0;
  longint idle_checked = 0;
  longint reset_checked = 0;

  function automatic bit idle_matches(longint e, logic [191:0] seen);
    if (!idle_next_seen && seen === idle_word(idle_value))
      return 1'b1;
    if (idle_pending && e >= idle_accept + 2 && seen === idle_word(idle_next)) begin
      idle_next_seen = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Committed table writes reach the live model in order; a slot waits
  // while a write accepted before it is unanswered.
  function automatic bit live_tables_ready(longint t);
    while (log_head < log_next && write_log[log_head].accept < t) begin
      if (write_log[log_head].state == LOG_PENDING || write_log[log_head].state == LOG_LOST)
        return 1'b0;
      if (write_log[log_head].state == LOG_COMMITTED)
        live_tables.write(write_log[log_head].addr, write_log[log_head].data, write_log[log_head].strobe);
      write_log.delete(log_head);
      log_head++;
    end
    return 1'b1;
  endfunction

  function automatic void judge_live(live_check_t check);
    logic [191:0] expected;
    if (!live_tables.span_known(check.span))
      return;
    expected = live_tables.code_word(check.span);
    if (check.seen === expected) begin
      if (!check.maybe)
        live_delivered++;
      return;
    end
    if (check.maybe && check.idle_ok)
      return;
    fail($sformatf("dac_code of the slot taken at edge %0d (span %h) is %h, expected %h",
                   check.slot, check.span, check.seen, expected));
  endfunction

  function automatic void drain_live_checks();
    while (live_checks.size() > 0) begin
      if (!live_tables_ready(live_checks[0].slot))
        return;
      judge_live(live_checks.pop_front());
    end
  endfunction

  // dac_code after edge e holds the slot that S0 took at edge e - 8.
  function automatic void check_output(longint e);
    longint t;
    logic [191:0] seen;
    bit live;
    bit maybe;
    live_check_t check;
    t = e - 8;
    seen = dac_code;
    if (!judging)
      return;
    if (rst_n !== 1'b1) begin
      reset_checked++;
      if (seen !== idle_word(IDLE_RESET_WORD))
        fail($sformatf("dac_code is %h during core reset, expected the reset idle code", seen));
      return;
    end
    if (t < 1)
      return;
    live = slot_valid[ring(t)] && !slot_squelch[ring(t)];
    maybe = 1'b0;
    if (core_assert_cycle >= t - 1 || slot_state[ring(t)] == SLOT_RESET)
      live = 1'b0;
    else if (slot_state[ring(t)] == SLOT_MAYBE)
      maybe = live;
    if (live) begin
      check.slot = t;
      check.span = slot_span[ring(t)];
      check.seen = seen;
      check.maybe = maybe;
      check.idle_ok = maybe ? idle_matches(e, seen) : 1'b0;
      if (!maybe)
        live_accepted++;
      live_checks.push_back(check);
      return;
    end
    idle_checked++;
    if (!idle_matches(e, seen))
      fail($sformatf("dac_code is %h for the idle slot taken at edge %0d, expected idle code %h%s",
                     seen, t, idle_value, idle_pending ? $sformatf(" or %h", idle_next) : ""));
  endfunction

  always @(sample_point) begin
    longint next;
    next = cycle + 1;
    slot_span[ring(next)] = span_data;
    slot_valid[ring(next)] = span_valid === 1'b1;
    slot_squelch[ring(next)] = squelch !== 1'b0;
    if (!core_reset_seen)
      slot_state[ring(next)] = SLOT_MAYBE;
    else if (rst_n !== 1'b1)
      slot_state[ring(next)] = SLOT_RESET;
    else if (next <= core_release_cycle + 4)
      slot_state[ring(next)] = SLOT_RESET;
    else
      slot_state[ring(next)] = SLOT_RUN;
    recorded_until = next;
    check_output(cycle);
    drain_live_checks();
  end

  // AXI PROTOCOL MONITOR
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  bit write_response_held = 1'b0;
  bit read_response_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  int writes_answered = 0;
  int reads_answered = 0;

  // Runs before each axi_clk edge.
  function automatic void monitor_axi();
    bit write_taken;
    bit read_taken;
    if (!judging)
      return;
    if (axi_rst_n !== 1'b1 || axi_run_edges < 2) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("awready, wready, arready, bvalid, rvalid are %b while the AXI domain is in reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
      outstanding_writes = 0;
      outstanding_reads = 0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      return;
    end

    // address and data together
    if (s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      fail("write ready without both awvalid and wvalid");
    if (s_axi_arready === 1'b1 && !s_axi_arvalid)
      fail("arready without arvalid");
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'bx)
      fail("a ready or valid output is unknown");
    write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (read_taken && s_axi_awvalid && s_axi_wvalid)
      fail("a read was accepted while a write was presented");
    if ((write_taken || read_taken) && outstanding_writes + outstanding_reads != 0)
      fail("a transaction was accepted before the previous response was taken");

    // write response
    if (s_axi_bvalid === 1'b1) begin
      if (!write_response_held) begin
        if (outstanding_writes == 0)
          fail("write response without an accepted write");
        held_bresp = s_axi_bresp;
      end else if (s_axi_bresp !== held_bresp)
        fail("bresp changed while bvalid was held");
      if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
        fail($sformatf("bresp is %b", s_axi_bresp));
      write_response_held = !s_axi_bready;
      if (s_axi_bready) begin
        outstanding_writes--;
        writes_answered++;
      end
    end else begin
      if (s_axi_bvalid !== 1'b0)
        fail("bvalid is unknown");
      if (write_response_held)
        fail("bvalid fell before bready");
      write_response_held = 1'b0;
    end

    // read response
    if (s_axi_rvalid === 1'b1) begin
      if (!read_response_held) begin
        if (outstanding_reads == 0)
          fail("read response without an accepted read");
        held_rresp = s_axi_rresp;
        held_rdata = s_axi_rdata;
      end else if (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata)
        fail("rresp or rdata changed while rvalid was held");
      if (s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
        fail($sformatf("rresp is %b", s_axi_rresp));
      if (s_axi_rresp !== RESP_OKAY && s_axi_rdata !== '0)
        fail($sformatf("rdata is %h with rresp %b", s_axi_rdata, s_axi_rresp));
      read_response_held = !s_axi_rready;
      if (s_axi_rready) begin
        outstanding_reads--;
        reads_answered++;
      end
    end else begin
      if (s_axi_rvalid !== 1'b0)
        fail("rvalid is unknown");
      if (read_response_held)
        fail("rvalid fell before rready");
      read_response_held = 1'b0;
    end

    if (write_taken) begin
      outstanding_writes++;
      writes_accepted++;
    end
    if (read_taken) begin
      outstanding_reads++;
      reads_accepted++;
    end
  endfunction

  always @(sample_point)
    if (cycle[0])
      monitor_axi();

  // AXI MASTER
  typedef struct {
    bit accepted;
    bit answered;
    logic [1:0] resp;
    logic [31:0] data;
    longint accept;                        // edge of the address handshake
    longint valid_at;                      // response first seen after this edge
    longint done;                          // edge of the response handshake
    int serial;                            // entry in the table write log
  } axi_result_t;

  function automatic axi_result_t no_result();
    axi_result_t result;
    result.accepted = 1'b0;
    result.answered = 1'b0;
    result.resp = 2'b11;
    result.data = '0;
    result.accept = 0;
    result.valid_at = 0;
    result.done = 0;
    result.serial = -1;
    return result;
  endfunction

  // Drive points with cycle[0] == phase: 0 after an axi_clk edge, 1 after
  // the clk edge between two.
  task automatic next_drive(int phase);
    do
      @(drive_point);
    while (cycle[0] != phase[0]);
  endtask

  task automatic next_axi_sample();
    do
      @(sample_point);
    while (cycle[0] != 1'b1);
  endtask

  task automatic start_point(int start, output int phase);
    if (start == START_HERE) begin
      phase = int'(cycle[0]);
      return;
    end
    phase = start == START_RANDOM ? $urandom_range(1) : start;
    next_drive(phase);
  endtask

  function automatic int ready_delay();
    return $urandom_range(ready_delay_max);
  endfunction

  function automatic void note_write_accepted(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                                              inout axi_result_t result);
    reg_kind_t kind;
    kind = kind_of(addr);
    if (write_refused(addr, strobe))
      return;
    if (is_table(kind)) begin
      result.serial = log_next;
      write_log[log_next] = '{accept: result.accept, addr: addr, data: data, strobe: strobe, state: LOG_PENDING};
      log_next++;
    end
    if (kind == REG_IDLE) begin
      idle_pending = 1'b1;
      idle_next = data[13:0] & 14'h3F3F;
      idle_accept = result.accept;
      idle_next_seen = 1'b0;
    end
  endfunction

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input int start, output axi_result_t result);
    int phase;
    int resets;
    int waited;
    int delay;
    bit seen_valid;
    result = no_result();
    start_point(start, phase);
    resets = axi_reset_count;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    // address and data
    waited = 0;
    forever begin
      next_axi_sample();
      if (axi_reset_count != resets)
        break;
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        result.accepted = 1'b1;
        result.accept = cycle + 1;
        break;
      end
      waited++;
      if (waited > AXI_WAIT) begin
        fail($sformatf("write to %h was not accepted", addr));
        break;
      end
    end
    next_drive(phase);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    if (!result.accepted)
      return;
    note_write_accepted(addr, data, strobe, result);

    // response
    delay = ready_delay();
    waited = 0;
    seen_valid = 1'b0;
    forever begin
      if (waited >= delay)
        s_axi_bready = 1'b1;
      next_axi_sample();
      if (axi_reset_count != resets) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid === 1'b1 && !seen_valid) begin
        seen_valid = 1'b1;
        result.valid_at = cycle;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      waited++;
      if (waited > AXI_WAIT + delay) begin
        fail($sformatf("no response to the write to %h", addr));
        s_axi_bready = 1'b0;
        return;
      end
      next_drive(phase);
    end
    result.answered = 1'b1;
    result.resp = s_axi_bresp;
    result.done = cycle + 1;
    next_drive(phase);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input int start, output axi_result_t result);
    int phase;
    int resets;
    int waited;
    int delay;
    bit seen_valid;
    result = no_result();
    start_point(start, phase);
    resets = axi_reset_count;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;

    // address
    waited = 0;
    forever begin
      next_axi_sample();
      if (axi_reset_count != resets)
        break;
      if (s_axi_arready === 1'b1) begin
        result.accepted = 1'b1;
        result.accept = cycle + 1;
        break;
      end
      waited++;
      if (waited > AXI_WAIT) begin
        fail($sformatf("read of %h was not accepted", addr));
        break;
      end
    end
    next_drive(phase);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (!result.accepted)
      return;

    // response
    delay = ready_delay();
    waited = 0;
    seen_valid = 1'b0;
    forever begin
      if (waited >= delay)
        s_axi_rready = 1'b1;
      next_axi_sample();
      if (axi_reset_count != resets) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid === 1'b1 && !seen_valid) begin
        seen_valid = 1'b1;
        result.valid_at = cycle;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      waited++;
      if (waited > AXI_WAIT + delay) begin
        fail($sformatf("no response to the read of %h", addr));
        s_axi_rready = 1'b0;
        return;
      end
      next_drive(phase);
    end
    result.answered = 1'b1;
    result.resp = s_axi_rresp;
    result.data = s_axi_rdata;
    result.done = cycle + 1;
    next_drive(phase);
    s_axi_rready = 1'b0;
  endtask

  // EXPECTED RESPONSES
  function automatic int expected_response(logic [11:0] addr, bit write, logic [3:0] strobe, axi_result_t result);
    reg_kind_t kind;
    kind = kind_of(addr);
    if (write ? write_refused(addr, strobe) : read_refused(addr))
      return NO;
    if (!needs_core(kind, write))
      return YES;
    return commit_outcome(result.accept + 1, result.valid_at, is_table(kind));
  endfunction

  function automatic void check_response(string what, logic [11:0] addr, axi_result_t result, int expected);
    if (result.resp !== RESP_OKAY && result.resp !== RESP_SLVERR)
      fail($sformatf("%s of %h answered %b", what, addr, result.resp));
    else if (expected == YES && result.resp !== RESP_OKAY)
      fail($sformatf("%s of %h answered SLVERR, expected OKAY (accepted at edge %0d)", what, addr, result.accept));
    else if (expected == NO && result.resp !== RESP_SLVERR)
      fail($sformatf("%s of %h answered OKAY, expected SLVERR (accepted at edge %0d)", what, addr, result.accept));
  endfunction

  function automatic void settle_write(int serial, bit committed);
    if (serial < 0 || !write_log.exists(serial))
      return;
    write_log[serial].state = committed ? LOG_COMMITTED : LOG_REJECTED;
    if (committed)
      axi_tables.write(write_log[serial].addr, write_log[serial].data, write_log[serial].strobe);
  endfunction

  task automatic perform_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input int start, output axi_result_t result);
    reg_kind_t kind;
    bit okay;
    kind = kind_of(addr);
    axi_write_raw(addr, data, strobe, start, result);
    count_lost(result, 1'b1);
    if (!result.accepted)
      return;
    if (!result.answered) begin
      if (result.serial >= 0)
        write_log[result.serial].state = LOG_LOST;
      return;
    end
    check_response("write", addr, result, expected_response(addr, 1'b1, strobe, result));
    okay = result.resp === RESP_OKAY;
    settle_write(result.serial, okay);

    // The answer is applied after the handshake edge, so a reset asserted
    // since the access began has already set the register to its reset value.
    if (kind == REG_IDLE && !write_refused(addr, strobe)) begin
      if (okay && core_assert_cycle < result.accept - 1)
        idle_value = idle_next;
      idle_pending = 1'b0;
      idle_next_seen = 1'b0;
    end
    if (kind == REG_CONTROL && okay && axi_assert_cycle < result.done)
      control_value = data[1:0];
  endtask

  // AXI AGENTS
  // One process runs each channel, so the protocol and its checks exist
  // once, and tests only post requests and wait for the answers.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int start;
    bit check_data;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int writes_posted = 0;
  int writes_taken = 0;
  int writes_done = 0;
  int reads_posted = 0;
  int reads_taken = 0;
  int reads_done = 0;
  axi_result_t write_answer;
  axi_result_t read_answer;
  event write_posted;
  event write_done;
  event read_posted;
  event read_done;

  initial
    forever begin
      axi_request_t request;
      axi_result_t result;
      while (writes_posted == writes_taken)
        @(write_posted);
      writes_taken++;
      request = write_requests.pop_front();
      perform_write(request.addr, request.data, request.strobe, request.start, result);
      if (verbose)
        $display("%.3f ns: write %h data %h strobe %b: accepted %0d at %0d, answered %0d %b at %0d", $realtime, request.addr,
                 request.data, request.strobe, result.accepted, result.accept, result.answered, result.resp, result.done);
      write_answer = result;
      writes_done++;
      -> write_done;
    end

  initial
    forever begin
      axi_request_t request;
      axi_result_t result;
      while (reads_posted == reads_taken)
        @(read_posted);
      reads_taken++;
      request = read_requests.pop_front();
      perform_read(request.addr, request.start, request.check_data, result);
      if (verbose)
        $display("%.3f ns: read %h: accepted %0d at %0d, answered %0d %b data %h at %0d", $realtime, request.addr,
                 result.accepted, result.accept, result.answered, result.resp, result.data, result.done);
      read_answer = result;
      reads_done++;
      -> read_done;
    end

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int start, output axi_result_t result);
    int ticket;
    ticket = writes_posted;
    write_requests.push_back('{addr: addr, data: data, strobe: strobe, start: start, check_data: 1'b1});
    writes_posted++;
    -> write_posted;
    while (writes_done <= ticket)
      @(write_done);
    result = write_answer;
  endtask

  task automatic read_reg(input logic [11:0] addr, input int start, output axi_result_t result, input bit check_data = 1'b1);
    int ticket;
    ticket = reads_posted;
    read_requests.push_back('{addr: addr, data: '0, strobe: 4'hF, start: start, check_data: check_data});
    reads_posted++;
    -> read_posted;
    while (reads_done <= ticket)
      @(read_done);
    result = read_answer;
  endtask

  task automatic write_word(logic [11:0] addr, logic [31:0] data);
    axi_result_t result;
    write_reg(addr, data, 4'hF, START_RANDOM, result);
  endtask

  // Whether an AXI reset discarded a write to this word that is not yet
  // read back.
  function automatic bit lost_write_to(logic [11:0] addr);
    for (int serial = log_head; serial < log_next; serial++)
      if (write_log.exists(serial) && write_log[serial].state == LOG_LOST && write_log[serial].addr[11:2] == addr[11:2])
        return 1'b1;
    return 1'b0;
  endfunction

  // Checks read data against the reference; bits of unknown table entries
  // are skipped, and so are words that a discarded write may have changed.
  function automatic void check_read_data(logic [11:0] addr, logic [31:0] data, longint accept);
    reg_kind_t kind;
    logic [31:0] expected;
    logic [31:0] known;
    kind = kind_of(addr);
    known = 32'hFFFF_FFFF;
    case (kind)
      REG_ID: expected = ID_WORD;
      REG_CONTROL: expected = {30'd0, control_value};
      REG_STATUS: begin
        expected = {29'd0, data[2:0]};
        if (status_mask != 3'b000)
          expected[2:0] = (data[2:0] & ~status_mask) | (status_expect & status_mask);
      end
      REG_IDLE: begin
        expected = {18'd0, idle_value};
        if (core_assert_cycle >= accept - 1 && data === {18'd0, idle_before_reset})
          expected = data;
        if (idle_pending && data === {18'd0, idle_next}) begin
          expected = data;
          idle_value = idle_next;
          idle_pending = 1'b0;
        end
      end
      default: begin
        expected = axi_tables.read(addr) & stored_bits(kind);
        known = axi_tables.known_bits(addr) | ~stored_bits(kind);
        if (lost_write_to(addr))
          known = ~stored_bits(kind);
      end
    endcase
    if (((data ^ expected) & known) !== '0)
      fail($sformatf("read of %h returned %h, expected %h (known bits %h)", addr, data, expected, known));
  endfunction

  task automatic perform_read(input logic [11:0] addr, input int start, input bit check_data, output axi_result_t result);
    axi_read_raw(addr, start, result);
    count_lost(result, 1'b0);
    if (!result.answered)
      return;
    check_response("read", addr, result, expected_response(addr, 1'b0, 4'hF, result));
    if (result.resp !== RESP_OKAY) begin
      if (result.data !== '0)
        fail($sformatf("read of %h answered SLVERR with data %h", addr, result.data));
      return;
    end
    if (check_data)
      check_read_data(addr, result.data, result.accept);
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    axi_result_t result;
    read_reg(addr, START_RANDOM, result);
    data = result.data;
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, logic [1:0] resp, string why);
    axi_result_t result;
    write_reg(addr, data, strobe, START_RANDOM, result);
    if (!result.answered)
      fail($sformatf("write of %h (%s) got no response", addr, why));
    else if (result.resp !== resp)
      fail($sformatf("write of %h (%s) answered %b, expected %b", addr, why, result.resp, resp));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [1:0] resp, string why);
    axi_result_t result;
    read_reg(addr, START_RANDOM, result);
    if (!result.answered)
      fail($sformatf("read of %h (%s) got no response", addr, why));
    else if (result.resp !== resp)
      fail($sformatf("read of %h (%s) answered %b, expected %b", addr, why, result.resp, resp));
  endtask

  task automatic select_copy(int copy);
    axi_result_t result;
    write_reg(ADDR_CONTROL, {$urandom, 2'(copy)}, 4'hF, START_RANDOM, result);
    if (!result.answered || axi_assert_cycle >= result.done)
      return;
    if (result.resp !== RESP_OKAY || control_value != 2'(copy))
      fail($sformatf("CONTROL did not take copy %0d", copy));
  endtask

  // Reads until the core domain answers, as after a reset.
  task automatic read_settled(input logic [11:0] addr, output axi_result_t result, input bit check_data = 1'b1);
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(addr, START_RANDOM, result, check_data);
      if (result.answered && result.resp === RESP_OKAY)
        return;
      cycles(4);
    end
    fail($sformatf("read of %h never answered OKAY", addr));
  endtask

  // Reads back every table write that an AXI reset discarded, in every copy,
  // and settles it as committed or not. The load window must be open.
  task automatic settle_lost_writes();
    axi_result_t result;
    logic [31:0] first;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] mask;
    logic [31:0] known;
    table_write_t entry;
    int copies;
    for (int serial = log_head; serial < log_next; serial++) begin
      if (!write_log.exists(serial) || write_log[serial].state != LOG_LOST)
        continue;
      entry = write_log[serial];
      copies = is_central(kind_of(entry.addr)) ? 4 : 1;
      for (int copy = 0; copy < copies; copy++) begin
        if (copies > 1)
          select_copy(copy);
        read_settled(entry.addr, result, 1'b0);
        if (copy == 0)
          first = result.data;
        else if (result.data !== first)
          fail($sformatf("copy %0d of %h holds %h, copy 0 holds %h", copy, entry.addr, result.data, first));
      end
      mask = strobe_mask(entry.strobe) & stored_bits(kind_of(entry.addr));
      known = axi_tables.known_bits(entry.addr) & stored_bits(kind_of(entry.addr));
      old_word = axi_tables.read(entry.addr);
      new_word = (old_word & ~mask) | (entry.data & mask);
      if (((first ^ new_word) & (mask | known)) === '0)
        settle_write(serial, 1'b1);
      else if (((first ^ old_word) & known) === '0 && ((first ^ new_word) & mask) !== '0)
        settle_write(serial, 1'b0);
      else begin
        fail($sformatf("%h holds %h after a discarded write of %h, neither old %h nor new %h",
                       entry.addr, first, entry.data, old_word, new_word));
        settle_write(serial, 1'b0);
      end
    end
    if (idle_pending) begin
      read_reg(ADDR_IDLE, START_RANDOM, result);
      idle_pending = 1'b0;
      idle_next_seen = 1'b0;
    end
  endtask

  // RESETS
  task automatic pulse_reset(int which, int length);
    @(reset_point);
    if (verbose)
      $display("%.3f ns: reset %0d asserted after edge %0d for %0d cycles", $realtime, which, cycle, length);
    if (which != RESET_AXI)
      rst_n = 1'b0;
    if (which != RESET_CORE)
      axi_rst_n = 1'b0;
    repeat (length)
      @(reset_point);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // TABLE CONTENTS
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_MAX = 2;
  localparam int STYLE_MIN = 3;
  localparam int STYLE_SPREAD = 4;

  // A segment word on a rising curve over the DAC range. The jitter spans
  // the low bits of base and slope, so that every table bit is exercised,
  // and one segment in eight is a random word.
  function automatic logic [31:0] curve_segment(int segment);
    int step;
    int base;
    int slope;
    if ($urandom_range(7) == 0)
      return $urandom;
    step = 4480 / NSEG;
    base = -224 + segment * step + $urandom_range(511) - 256;
    slope = step + $urandom_range(255) - 128;
    return {4'($urandom), 12'(slope), 2'($urandom), 14'(base)};
  endfunction

  // A segment word whose codes stay inside the DAC range across the segment
  // and differ at every offset from those of the word it replaces, so that a
  // copy that missed the write shows in any lane that reads the segment.
  function automatic logic [31:0] inner_segment(logic [31:0] previous);
    int base;
    int old_base;
    old_base = int'($signed(previous[13:0]));
    do
      base = int'($urandom_range(3456, 576));
    while (base > old_base - 192 && base < old_base + 192);
    return {4'($urandom), 12'(int'($urandom_range(127)) - 64), 2'($urandom), 14'(base)};
  endfunction

  function automatic logic [31:0] small_partials();
    logic [31:0] word;
    for (int field = 0; field < 4; field++)
      word[8 * field +: 8] = 8'($urandom_range(80) - 40);
    return word;
  endfunction

  // Each field near -128, near +127 or anywhere, a third of the time each, so
  // that random spans reach the end segments too.
  function automatic logic [31:0] spread_partials();
    logic [31:0] word;
    for (int field = 0; field < 4; field++)
      case ($urandom_range(2))
        0: word[8 * field +: 8] = 8'($urandom_range(24) - 128);
        1: word[8 * field +: 8] = 8'($urandom_range(127, 104));
        default: word[8 * field +: 8] = 8'($urandom);
      endcase
    return word;
  endfunction

  function automatic logic [31:0] table_value(reg_kind_t kind, int index, int style);
    if ((kind == REG_LIN_I || kind == REG_LIN_Q) && style == STYLE_SPREAD)
      return inner_segment('0);
    if (kind == REG_LIN_I || kind == REG_LIN_Q)
      return curve_segment(index);
    case (style)
      STYLE_SMALL: return small_partials();
      STYLE_MAX: return 32'h7F7F_7F7F;
      STYLE_MIN: return 32'h8080_8080;
      STYLE_SPREAD: return spread_partials();
      default: return $urandom;
    endcase
  endfunction

  reg_kind_t table_kinds[$] = '{REG_TABLE_A, REG_TABLE_B, REG_TAIL_L, REG_TAIL_R, REG_OUTER_L, REG_OUTER_R, REG_LIN_I, REG_LIN_Q};

  // Every entry of every table; the load window must be open.
  task automatic load_tables(int style);
    axi_result_t result;
    foreach (table_kinds[k])
      for (int index = 0; index < entries_of(table_kinds[k]); index++) begin
        write_reg(address_of(table_kinds[k], index), table_value(table_kinds[k], index, style), 4'hF, START_RANDOM, result);
        if (result.resp !== RESP_OKAY)
          fail($sformatf("table load write of %h failed", address_of(table_kinds[k], index)));
      end
  endtask

  // Some entry of a kind, and a span that makes output bit 0 read it.
  function automatic logic [39:0] span_for_entry(reg_kind_t kind, int index);
    logic [39:0] span;
    span = random_span();
    case (kind)
      REG_TABLE_A: span[OFS_A +: 8] = 8'(index);
      REG_TABLE_B: span[OFS_B +: 8] = 8'(index);
      REG_TAIL_L: span[OFS_TAIL_L +: 4] = 4'(index);
      REG_TAIL_R: span[OFS_TAIL_R +: 4] = 4'(index);
      REG_OUTER_L: span[OFS_OUTER_L +: 2] = 2'(index);
      REG_OUTER_R: span[OFS_OUTER_R +: 2] = 2'(index);
      default: ;
    endcase
    return span;
  endfunction

  // A new value of an entry that changes the code word of the span.
  function automatic logic [31:0] changing_value(logic [11:0] addr, logic [39:0] span);
    edc_tables trial;
    logic [191:0] old_word;
    logic [31:0] value;
    reg_kind_t kind;
    kind = kind_of(addr);
    trial = new();
    old_word = axi_tables.code_word(span);
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (kind == REG_LIN_I || kind == REG_LIN_Q)
        value = curve_segment(index_of(addr) + $urandom_range(8) - 4);
      else
        value = axi_tables.read(addr) ^ (32'h4040_4040 | small_partials());
      trial.copy_from(axi_tables);
      trial.write(addr, value, 4'hF);
      if (trial.code_word(span) != old_word)
        return value;
    end
    fail($sformatf("test set-up: no value of %h changes the code word of span %h", addr, span));
    return value;
  endfunction

  // LATENCY
  // One live slot after a long squelch; the edge at which dac_code leaves
  // the idle code gives the latency.
  task automatic measure_latency(output int latency);
    logic [39:0] span;
    longint taken;
    quiet(20);
    span = random_span();
    for (int attempt = 0; attempt < 20 && axi_tables.code_word(span) == idle_word(idle_value); attempt++)
      span = random_span();
    script.push_back('{span: span, valid: 1'b1, squelch: 1'b0});
    taken = cycle + 1;
    latency = -1;
    while (cycle < taken + 16) begin
      @(sample_point);
      if (latency < 0 && dac_code !== idle_word(idle_value))
        latency = int'(cycle - taken);
    end
    if (latency != 8)
      fail($sformatf("latency is %0d cycles, expected 8", latency));
  endtask

  // STATUS
  task automatic expect_status(logic [2:0] value, logic [2:0] mask, string why);
    axi_result_t result;
    status_expect = value;
    status_mask = mask;
    read_reg(ADDR_STATUS, START_RANDOM, result);
    if (result.answered && result.resp === RESP_OKAY && ((result.data[2:0] ^ value) & mask) != 0)
      fail($sformatf("STATUS is %b %s, expected %b in bits %b", result.data[2:0], why, value, mask));
    status_mask = '0;
  endtask

  // START
  // From a random start a reset synchronizer can hold its output low with
  // no edge, so registers behind it clear only at the next clock edge.
  // Outputs are judged from the second axi_clk edge in reset on.
  task automatic start_up();
    axi_result_t result;
    longint started;
    squelch_level = 1'b1;
    valid_percent = 0;
    fork
      pulse_reset(RESET_BOTH, RESET_CYCLES);
      begin
        cycles(5);
        judging = 1'b1;
      end
    join
    cycles(24);

    // edges from a valid raised after an axi_clk edge to its handshake
    next_drive(0);
    started = cycle;
    read_reg(ADDR_ID, START_HERE, result);
    read_accept_edges = int'(result.accept - started);
    next_drive(0);
    started = cycle;
    write_reg(ADDR_CONTROL, '0, 4'hF, START_HERE, result);
    write_accept_edges = int'(result.accept - started);
  endtask

  task automatic finish_run();
    script.delete();
    span_fixed_on = 1'b0;
    squelch_level = 1'b1;
    valid_percent = 0;
    cycles(24);
    drain_live_checks();
    if (live_checks.size() != 0)
      fail($sformatf("%0d live slots were never checked (a table write stayed unanswered)", live_checks.size()));
    if (writes_accepted != writes_answered + writes_lost || reads_accepted != reads_answered + reads_lost)
      fail($sformatf("writes %0d accepted, %0d answered, %0d discarded; reads %0d accepted, %0d answered, %0d discarded",
                     writes_accepted, writes_answered, writes_lost, reads_accepted, reads_answered, reads_lost));
    $display("live slots checked %0d, idle slots %0d, reset cycles %0d; writes %0d, reads %0d",
             live_delivered, idle_checked, reset_checked, writes_answered, reads_answered);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void count_lost(axi_result_t result, bit write);
    if (result.accepted && !result.answered) begin
      if (write)
        writes_lost++;
      else
        reads_lost++;
    end
  endfunction

  function automatic void expect_at_least(longint count, longint least, string what);
    if (count < least)
      fail($sformatf("only %0d %s, expected at least %0d", count, what, least));
  endfunction

  // WORKLOAD
  localparam int FULL_CYCLES = 1000;
  localparam int IDLE_CYCLES = 1000;

  task automatic test_workload();
    int latency;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    longint first_cycle;
    start_up();
    first_cycle = cycle;
    load_tables(STYLE_RANDOM);
    write_word(ADDR_IDLE, $urandom);
    measure_latency(latency);

    // mixed traffic
    repeat (8) begin
      traffic($urandom_range(80, 20), $urandom_range(100, 50));
      quiet($urandom_range(12, 1));
    end

    // full load
    squelch_level = 1'b0;
    valid_percent = 100;
    cycles(12);
    full_start = $realtime;
    cycles(FULL_CYCLES);
    full_end = $realtime;

    // squelched idle, clock running
    squelch_level = 1'b1;
    cycles(24);
    idle_start = $realtime;
    cycles(IDLE_CYCLES);
    idle_end = $realtime;

    drain_live_checks();
    expect_at_least(live_delivered, FULL_CYCLES, "live slots checked");
    expect_at_least(idle_checked, IDLE_CYCLES, "idle slots checked");
    if (live_accepted == 0)
      fail("no live slot was accepted");
    else
      $display("FIGURE throughput_pct %.2f", 100.0 * real'(live_delivered) / real'(live_accepted));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE full_start_ns %.3f", full_start);
    $display("FIGURE full_end_ns %.3f", full_end);
    $display("FIGURE idle_start_ns %.3f", idle_start);
    $display("FIGURE idle_end_ns %.3f", idle_end);
    $display("FIGURE cycles %0d", cycle - first_cycle);
  endtask

  // TABLES
  // Every entry of copy 0 and of the register tables; the other copies
  // in `sampled` random entries each, or in full where sampled is 256.
  task automatic read_back_all(int copies, int sampled);
    axi_result_t result;
    int index;
    for (int copy = 0; copy < copies; copy++) begin
      select_copy(copy);
      for (int step = 0; step < (copy == 0 ? 256 : sampled); step++) begin
        index = copy == 0 || sampled == 256 ? step : $urandom_range(255);
        read_reg(address_of(REG_TABLE_A, index), START_RANDOM, result);
        read_reg(address_of(REG_TABLE_B, index), START_RANDOM, result);
      end
    end
    foreach (table_kinds[k])
      if (!is_central(table_kinds[k]))
        for (int index = 0; index < entries_of(table_kinds[k]); index++)
          read_reg(address_of(table_kinds[k], index), START_RANDOM, result);
  endtask

  function automatic logic [11:0] random_unmapped();
    logic [11:0] addr;
    do
      addr = 12'($urandom);
    while (kind_of(addr) != REG_NONE);
    return addr;
  endfunction

  task automatic test_tables();
    axi_result_t result;
    logic [11:0] addr;
    logic [11:0] unmapped[$];
    logic [31:0] data;
    reg_kind_t kind;
    start_up();
    expect_status(3'b011, 3'b111, "after reset with squelch");
    load_tables(STYLE_RANDOM);

    // copy 0 in full, the other copies sampled
    read_back_all(4, 96);
    expect_read(ADDR_ID, RESP_OKAY, "ID");

    // byte strobes on the central tables, read from every copy
    for (int trial = 0; trial < 34; trial++) begin
      addr = address_of(trial % 2 ? REG_TABLE_B : REG_TABLE_A, $urandom_range(255));
      expect_write(addr, $urandom, 4'(trial / 2), RESP_OKAY, "central table with byte strobes");
      for (int copy = 0; copy < 4; copy++) begin
        select_copy(copy);
        read_reg(addr, START_RANDOM, result);
      end
    end

    // low address bits are ignored
    foreach (table_kinds[k])
      if (entries_of(table_kinds[k]) > 0) begin
        addr = address_of(table_kinds[k], $urandom_range(entries_of(table_kinds[k]) - 1));
        expect_write(addr | 12'($urandom_range(3, 1)), table_value(table_kinds[k], index_of(addr), STYLE_RANDOM), 4'hF,
                     RESP_OKAY, "unaligned address");
        read_reg(addr, START_RANDOM, result);
        read_reg(addr | 12'($urandom_range(3, 1)), START_RANDOM, result);
      end

    // unmapped addresses
    unmapped = '{12'h8A0, 12'h8FC, 12'h900, 12'h9FC, 12'hBFC, 12'hC00, 12'hEFC, 12'hF10, 12'hFFC};
    if (!FINAL)
      unmapped = {unmapped, 12'h880, 12'h88C, 12'h890, 12'h89C};
    if (NSEG < 64)
      unmapped = {unmapped, 12'hA00 + 12'(4 * NSEG), 12'hB00 + 12'(4 * NSEG), 12'hAFC};
    repeat (6)
      unmapped.push_back(random_unmapped());
    foreach (unmapped[i]) begin
      if (kind_of(unmapped[i]) != REG_NONE)
        fail($sformatf("test set-up: %h is mapped", unmapped[i]));
      expect_write(unmapped[i], $urandom, 4'hF, RESP_SLVERR, "unmapped address");
      expect_read(unmapped[i], RESP_SLVERR, "unmapped address");
    end

    // read-only registers
    expect_write(ADDR_ID, $urandom, 4'hF, RESP_SLVERR, "ID");
    expect_write(ADDR_STATUS, $urandom, 4'hF, RESP_SLVERR, "STATUS");
    expect_read(ADDR_ID, RESP_OKAY, "ID after a write");

    // whole-word registers with partial strobes
    foreach (table_kinds[k])
      if (!is_central(table_kinds[k]) && entries_of(table_kinds[k]) > 0) begin
        addr = address_of(table_kinds[k], $urandom_range(entries_of(table_kinds[k]) - 1));
        expect_write(addr, $urandom, 4'($urandom_range(14, 0)), RESP_SLVERR, "partial strobe");
        read_reg(addr, START_RANDOM, result);
      end
    write_word(ADDR_IDLE, 32'hFFFF_C0C0 | 32'($urandom_range(16383)));
    expect_write(ADDR_IDLE, $urandom, 4'b0011, RESP_SLVERR, "IDLE with a partial strobe");
    expect_read(ADDR_IDLE, RESP_OKAY, "IDLE");
    select_copy(1);
    expect_write(ADDR_CONTROL, 32'h3, 4'b1110, RESP_SLVERR, "CONTROL with a partial strobe");
    expect_read(ADDR_CONTROL, RESP_OKAY, "CONTROL");

    // a central write with no strobe writes nothing
    addr = address_of(REG_TABLE_A, $urandom_range(255));
    expect_write(addr, $urandom, 4'b0000, RESP_OKAY, "central table without strobes");
    read_reg(addr, START_RANDOM, result);

    // outside the load window
    squelch_level = 1'b0;
    valid_percent = 60;
    cycles(4);
    expect_status(3'b000, 3'b111, "during traffic");
    foreach (table_kinds[k])
      if (entries_of(table_kinds[k]) > 0) begin
        addr = address_of(table_kinds[k], $urandom_range(entries_of(table_kinds[k]) - 1));
        expect_write(addr, $urandom, 4'hF, RESP_SLVERR, "table during traffic");
        expect_read(addr, RESP_SLVERR, "table during traffic");
      end
    expect_write(ADDR_IDLE, $urandom, 4'hF, RESP_OKAY, "IDLE during traffic");
    expect_read(ADDR_ID, RESP_OKAY, "ID during traffic");
    traffic(60, 90);
    quiet(12);
    expect_status(3'b011, 3'b111, "during squelch");

    // core domain in reset
    fork
      pulse_reset(RESET_CORE, 160);
      begin
        cycles(14);
        expect_status(3'b100, 3'b100, "in core reset");
        expect_write(ADDR_IDLE, $urandom, 4'hF, RESP_SLVERR, "IDLE in core reset");
        expect_read(ADDR_IDLE, RESP_OKAY, "IDLE in core reset");
        expect_write(address_of(REG_TAIL_L, 3), $urandom, 4'hF, RESP_SLVERR, "table in core reset");
        expect_read(address_of(REG_TABLE_B, 7), RESP_SLVERR, "table in core reset");
        expect_read(ADDR_ID, RESP_OKAY, "ID in core reset");
        select_copy(2);
        expect_read(ADDR_CONTROL, RESP_OKAY, "CONTROL in core reset");
        expect_write(address_of(REG_OUTER_R, 0), $urandom, 4'hF, RESP_SLVERR, "outer table in core reset");
      end
    join
    cycles(24);
    expect_status(3'b011, 3'b111, "after core reset");

    // nothing changed, and the datapath reads every copy
    read_back_all(1, 0);
    traffic(200, 90);
    quiet(12);
    expect_at_least(live_delivered, 100, "live slots checked");
  endtask

  // SQUELCH
  task automatic push_slots(bit valid[$], bit squelched[$]);
    foreach (valid[i])
      script.push_back('{span: random_span(), valid: valid[i], squelch: squelched[i]});
  endtask

  task automatic test_squelch();
    int latency;
    axi_result_t result;
    start_up();
    load_tables(STYLE_RANDOM);
    write_word(ADDR_IDLE, {18'd0, 6'($urandom_range(63, 33)), 2'd0, 6'($urandom_range(31, 0))});

    // squelch after traffic
    traffic(40, 100);
    expect_status(3'b000, 3'b011, "during traffic");
    quiet(30);
    expect_status(3'b011, 3'b011, "during squelch");

    // IDLE write during squelch reloads the held code
    write_reg(ADDR_IDLE, $urandom, 4'hF, START_RANDOM, result);
    @(sample_point);
    if (dac_code !== idle_word(idle_value))
      fail($sformatf("dac_code is %h after an IDLE write during squelch, expected %h", dac_code, idle_word(idle_value)));
    quiet(10);

    // valid gaps, unsquelched
    squelch_level = 1'b0;
    valid_percent = 100;
    push_slots('{1, 0, 1}, '{0, 0, 0});
    push_slots('{1, 0, 0, 1, 0, 1, 1, 0, 1}, '{0, 0, 0, 0, 0, 0, 0, 0, 0});
    push_slots('{0, 1, 0, 1, 0}, '{0, 0, 0, 0, 0});
    cycles(30);

    // one squelched slot in traffic, one unsquelched slot in squelch
    push_slots('{1, 1, 1, 1, 1, 1, 1}, '{0, 0, 0, 1, 0, 0, 0});
    push_slots('{1, 1, 1, 1, 1, 1, 1, 1}, '{1, 1, 1, 1, 0, 1, 1, 1});
    push_slots('{1, 0, 1, 1, 0, 1}, '{0, 1, 0, 1, 0, 1});
    cycles(40);

    // IDLE write while live slots are in flight
    squelch_level = 1'b0;
    valid_percent = 50;
    for (int trial = 0; trial < 6; trial++) begin
      write_reg(ADDR_IDLE, $urandom, 4'hF, START_RANDOM, result);
      cycles($urandom_range(12, 1));
    end
    traffic(30, 100);
    measure_latency(latency);
    quiet(12);
    expect_at_least(live_delivered, 80, "live slots checked");
    expect_at_least(idle_checked, 100, "idle slots checked");
  endtask

  // LOAD WINDOW
  // A span and an entry that output bit 0 reads for it.
  task automatic pick_target(input reg_kind_t kind, output logic [11:0] addr, output logic [39:0] span);
    int index;
    if (kind == REG_LIN_I || kind == REG_LIN_Q) begin
      span = random_span();
      index = segment_of(axi_tables.lane_sum(span, 0, 0, kind == REG_LIN_I ? 0 : 1));
    end else begin
      index = $urandom_range(entries_of(kind) - 1);
      span = span_for_entry(kind, index);
    end
    addr = address_of(kind, index);
  endtask

  // Outcomes must not go back: keys[i] < keys[j] with OKAY at i and SLVERR
  // at j is wrong when okay_late, and the reverse otherwise.
  function automatic void check_order(longint keys[$], bit okay[$], bit okay_late, string what);
    bit some_okay;
    bit some_error;
    some_okay = 1'b0;
    some_error = 1'b0;
    foreach (keys[i]) begin
      some_okay |= okay[i];
      some_error |= !okay[i];
      foreach (keys[j])
        if (keys[i] < keys[j] && (okay_late ? (okay[i] && !okay[j]) : (!okay[i] && okay[j])))
          fail($sformatf("%s: answer %s at offset %0d but %s at offset %0d", what,
                         okay[i] ? "OKAY" : "SLVERR", keys[i], okay[j] ? "OKAY" : "SLVERR", keys[j]));
    end
    if (some_okay && some_error) begin
      longint last_early;
      longint first_late;
      last_early = -1000;
      first_late = 1000;
      foreach (keys[i])
        if (okay[i] != okay_late && keys[i] > last_early)
          last_early = keys[i];
        else if (okay[i] == okay_late && keys[i] < first_late)
          first_late = keys[i];
      $display("%s: %s up to offset %0d, %s from offset %0d", what, okay_late ? "SLVERR" : "OKAY", last_early,
               okay_late ? "OKAY" : "SLVERR", first_late);
    end
    if (!some_okay || !some_error) begin
      string answers;
      answers = "";
      foreach (keys[i])
        answers = {answers, $sformatf(" %0d:%s", keys[i], okay[i] ? "OKAY" : "SLVERR")};
      fail($sformatf("%s: the sweep did not cross the window edge; offset:answer%s", what, answers));
    end
  endfunction

  task automatic window_sweeps(reg_kind_t kind);
    axi_result_t result;
    logic [11:0] addr;
    logic [39:0] span;
    logic [31:0] value;
    longint edge_cycle;
    longint keys[$];
    bit okay[$];

    // window opening: the write lands from before to after its first
    // cycle; at a negative offset squelch rises after the write has begun
    for (int offset = -20; offset < 10; offset++) begin
      pick_target(kind, addr, span);
      value = changing_value(addr, span);
      span_fixed = span;
      span_fixed_on = 1'b1;
      traffic(12, 100);
      edge_cycle = cycle + 1 + (offset < 0 ? -offset : 0);
      fork
        begin
          repeat (offset > 0 ? offset : 0)
            @(control_point);
          @(drive_point);
          write_reg(addr, value, 4'hF, START_HERE, result);
        end
        begin
          repeat (offset < 0 ? -offset : 0)
            @(control_point);
          squelch_level = 1'b1;
        end
      join
      keys.push_back(result.accept - edge_cycle);
      okay.push_back(result.resp === RESP_OKAY);
      cycles(2);
    end
    check_order(keys, okay, 1'b1, $sformatf("window opening, %s", kind.name()));
    keys.delete();
    okay.delete();

    // window closing: the write lands from before to after the edge that
    // takes the first unsquelched slot
    for (int offset = 0; offset < 26; offset++) begin
      pick_target(kind, addr, span);
      value = changing_value(addr, span);
      span_fixed = span;
      span_fixed_on = 1'b1;
      valid_percent = 100;
      quiet(12);
      edge_cycle = cycle + 1 + offset;
      fork
        begin
          @(drive_point);
          write_reg(addr, value, 4'hF, START_HERE, result);
        end
        begin
          repeat (offset)
            @(control_point);
          squelch_level = 1'b0;
        end
      join
      keys.push_back(result.accept - edge_cycle);
      okay.push_back(result.resp === RESP_OKAY);
      cycles(12);
      squelch_level = 1'b1;
    end
    check_order(keys, okay, 1'b0, $sformatf("window closing, %s", kind.name()));
    span_fixed_on = 1'b0;
    quiet(12);
  endtask

  task automatic test_window();
    axi_result_t result;
    bit valid[$];
    bit squelched[$];
    start_up();
    load_tables(STYLE_RANDOM);
    foreach (table_kinds[k])
      if (entries_of(table_kinds[k]) > 0)
        window_sweeps(table_kinds[k]);

    // invalid unsquelched slots keep the window closed
    squelch_level = 1'b0;
    valid_percent = 0;
    cycles(16);
    expect_status(3'b000, 3'b011, "with invalid unsquelched slots");
    expect_write(address_of(REG_TAIL_R, 5), $urandom, 4'hF, RESP_SLVERR, "table with invalid unsquelched slots");
    expect_read(address_of(REG_TABLE_A, 9), RESP_SLVERR, "table with invalid unsquelched slots");
    for (int i = 0; i < 300; i++) begin
      valid.push_back(1'($urandom));
      squelched.push_back(i % 6 != 5);
    end
    squelch_level = 1'b1;
    push_slots(valid, squelched);
    cycles(10);
    foreach (table_kinds[k])
      if (entries_of(table_kinds[k]) > 0)
        expect_write(address_of(table_kinds[k], 0), $urandom, 4'hF, RESP_SLVERR, "table with one unsquelched slot in six");
    if (script.size() == 0)
      fail("test set-up: the squelch pattern ended before the writes");
    script.delete();
    cycles(12);
    expect_status(3'b011, 3'b011, "after squelch");
    expect_write(address_of(REG_TAIL_R, 5), $urandom, 4'hF, RESP_OKAY, "table after squelch");
    traffic(40, 100);
    quiet(12);
    expect_at_least(live_delivered, 500, "live slots checked");
  endtask

  // EXTREMES
  // Splits a sum into partials of -128 to +127, one for each table.
  function automatic void split_sum(int sum, output int parts[6]);
    int rest;
    rest = sum;
    for (int i = 0; i < 6; i++)
      parts[i] = 0;
    for (int i = 0; i < NPART; i++) begin
      parts[i] = rest / (NPART - i);
      if (parts[i] > 127)
        parts[i] = 127;
      if (parts[i] < -128)
        parts[i] = -128;
      rest -= parts[i];
    end
    if (rest != 0)
      fail($sformatf("test set-up: %0d is no sum of %0d partials", sum, NPART));
  endfunction

  // The first or the last entry of every table gives the four field sums.
  task automatic set_sums(bit last_entry, int sums[4]);
    int parts[4][6];
    logic [31:0] words[6];
    reg_kind_t kinds[6];
    int indices[6];
    kinds = '{REG_TABLE_A, REG_TABLE_B, REG_TAIL_L, REG_TAIL_R, REG_OUTER_L, REG_OUTER_R};
    for (int field = 0; field < 4; field++)
      split_sum(sums[field], parts[field]);
    for (int t = 0; t < NPART; t++) begin
      for (int field = 0; field < 4; field++)
        words[t][8 * field +: 8] = 8'(parts[field][t]);
      indices[t] = last_entry ? entries_of(kinds[t]) - 1 : 0;
      expect_write(address_of(kinds[t], indices[t]), words[t], 4'hF, RESP_OKAY, "extreme entry");
    end
  endtask

  task automatic set_segment(int segment, int base, int slope);
    logic [31:0] word;
    word = {4'($urandom), 12'(slope), 2'($urandom), 14'(base)};
    expect_write(address_of(REG_LIN_I, segment), word, 4'hF, RESP_OKAY, "segment");
    word = {4'($urandom), 12'(slope), 2'($urandom), 14'(base)};
    expect_write(address_of(REG_LIN_Q, segment), word, 4'hF, RESP_OKAY, "segment");
  endtask

  // Base and slope pairs: the limits, exact halves and mid values.
  int variant_base[$] = '{8191, -8192, 32, -32, 4032, 2000, 8191, -8192, 31};
  int variant_slope[$] = '{2047, -2048, -1, 2047, -2048, 100, -2048, 2047, 1};

  task automatic run_spans(logic [39:0] spans[$], int repeats);
    repeat (repeats)
      foreach (spans[i])
        script.push_back('{span: spans[i], valid: 1'b1, squelch: 1'b0});
    cycles(script.size() + 1);
    quiet(12);
  endtask

  function automatic void expect_sum(logic [39:0] span, int field, int sum);
    for (int k = 0; k < NBIT; k++)
      if (axi_tables.exact_sum(span, k, field % 2, field / 2) != sum)
        fail($sformatf("test set-up: bit %0d field %0d sums to %0d, expected %0d", k, field,
                       axi_tables.exact_sum(span, k, field % 2, field / 2), sum));
  endfunction

  // Hand-worked values of the map, which hold at any NSEG.
  function automatic void check_map_values();
    int low;
    int top;
    low = -512;
    top = -512 + (1 << OFFW) - 1;
    if (map_code(low, {16'(-1), 2'b00, 14'(32)}) != 6'd1)
      fail("model: base 32 at offset 0 must round half up to code 1");
    if (map_code(top, {16'(-1), 2'b00, 14'(32)}) != 6'd0)
      fail("model: base 32, slope -1 at the largest offset must give code 0");
    if (map_code(low, {16'd0, 2'b00, 14'(4000)}) != 6'd63 || map_code(low, {16'd0, 2'b00, 14'(3999)}) != 6'd62)
      fail("model: bases 4000 and 3999 must give codes 63 and 62");
    if (map_code(low, {16'd0, 2'b00, 14'(8191)}) != 6'd63 || map_code(top, {16'(-2048), 2'b00, 14'(-8192)}) != 6'd0)
      fail("model: the code must clamp to 0 and 63");
    if (saturate(762) != 511 || saturate(-768) != -512 || saturate(-512) != -512)
      fail("model: sums must saturate to -512 and 511");
    if (segment_of(-512) != 0 || segment_of(511) != NSEG - 1 || offset_of(511) != (1 << OFFW) - 1 || offset_of(0) != 0)
      fail("model: segment and offset of the sum");
  endfunction

  // segment word bits
  localparam int WORDBITS = BASEW + SLOPEW;

  // Bit b of the fields {slope, base} of a segment word, held at a value.
  function automatic logic [31:0] held_bit(logic [31:0] word, int b, bit value);
    logic [31:0] held;
    held = word;
    held[b < BASEW ? b : b - BASEW + 16] = value;
    return held;
  endfunction

  // Whether the code shows the held bit at one of the sums a lane sees.
  function automatic bit shows_held_bit(logic [31:0] word, int b, bit value, int sum_a, int sum_b);
    logic [31:0] held;
    held = held_bit(word, b, value);
    if (held == word)
      return 1'b0;
    return map_code(sum_a, held) != map_code(sum_a, word) || map_code(sum_b, held) != map_code(sum_b, word);
  endfunction

  // Every segment in every lane of both rails, with words chosen so that
  // each bit of the segment word, held at 0 and held at 1, changes the code
  // of every lane in some slot. The sums reach the segment at fixed offsets,
  // two for each field (spans 0 and ~0).
  task automatic segment_bit_sweep();
    int span_offsets[2][4];
    int sums[2][4];
    bit shown[2][2][2 * WORDBITS];         // rail, sample, bit and value
    logic [31:0] best[2];
    logic [31:0] candidate;
    int best_score;
    int score;
    int missing;
    int size;
    size = 1 << OFFW;
    span_offsets[0] = '{size - 1 - size / 8, size - 5, size / 2 + 3, size - 2};
    span_offsets[1] = '{size / 2 - 1, size * 3 / 4 + 1, size - 7, size / 4 + 5};
    for (int segment = 0; segment < NSEG; segment++) begin
      for (int span = 0; span < 2; span++)
        for (int field = 0; field < 4; field++) begin
          sums[span][field] = segment * size - 512 + span_offsets[span][field];
          if (sums[span][field] > 127 * NPART)
            sums[span][field] = 127 * NPART;
        end
      set_sums(0, sums[0]);
      set_sums(1, sums[1]);
      for (int field = 0; field < 4; field++) begin
        expect_sum(40'd0, field, sums[0][field]);
        expect_sum(~40'd0, field, sums[1][field]);
        if (segment_of(saturate(sums[0][field])) != segment || segment_of(saturate(sums[1][field])) != segment)
          fail($sformatf("test set-up: field %0d misses segment %0d", field, segment));
      end
      foreach (shown[rail, sample, f])
        shown[rail][sample][f] = 1'b0;
      missing = 2 * 2 * 2 * WORDBITS;
      for (int round = 0; round < 24 && missing > 0; round++) begin
        // the random word that shows the most bits not yet shown
        for (int rail = 0; rail < 2; rail++) begin
          best[rail] = $urandom;
          best_score = -1;
          for (int attempt = 0; attempt < 200; attempt++) begin
            candidate = $urandom;
            score = 0;
            for (int sample = 0; sample < 2; sample++)
              for (int f = 0; f < 2 * WORDBITS; f++)
                if (!shown[rail][sample][f] &&
                    shows_held_bit(candidate, f / 2, f % 2, sums[0][2 * rail + sample], sums[1][2 * rail + sample]))
                  score++;
            if (score > best_score) begin
              best[rail] = candidate;
              best_score = score;
            end
          end
          for (int sample = 0; sample < 2; sample++)
            for (int f = 0; f < 2 * WORDBITS; f++)
              if (!shown[rail][sample][f] &&
                  shows_held_bit(best[rail], f / 2, f % 2, sums[0][2 * rail + sample], sums[1][2 * rail + sample])) begin
                shown[rail][sample][f] = 1'b1;
                missing--;
              end
        end
        expect_write(address_of(REG_LIN_I, segment), best[0], 4'hF, RESP_OKAY, "segment");
        expect_write(address_of(REG_LIN_Q, segment), best[1], 4'hF, RESP_OKAY, "segment");
        run_spans('{40'd0, ~40'd0}, 1);
      end
      if (missing > 0)
        fail($sformatf("test set-up: %0d held bits of segment %0d never change a code", missing, segment));
    end
  endtask


  task automatic test_extremes();
    logic [31:0] flips[4];
    int offset_max;
    int sums_low[4];
    int sums_high[4];
    int segments[3];
    logic [39:0] spans[$];
    int sum;
    check_map_values();
    flips = '{32'h0000_0000, 32'h0555_1555, 32'h0AAA_2AAA, 32'h0FFF_3FFF};
    start_up();
    offset_max = (1 << OFFW) - 1;

    // every partial at +127, then at -128
    for (int style = STYLE_MAX; style <= STYLE_MIN; style++) begin
      load_tables(style);
      sum = style == STYLE_MAX ? 127 * NPART : -128 * NPART;
      spans = '{40'd0, ~40'd0, random_span(), random_span()};
      for (int field = 0; field < 4; field++)
        expect_sum(spans[2], field, sum);
      foreach (variant_base[v]) begin
        set_segment(segment_of(saturate(sum)), variant_base[v], variant_slope[v]);
        run_spans(spans, 3);
      end
    end

    // segments 0, NSEG/2 and NSEG-1 at offset 0 and at the largest offset
    // the partials reach
    load_tables(STYLE_SMALL);
    sums_low = '{-512, -512 + offset_max, 0, offset_max};
    sums_high = '{512 - (1 << OFFW), 127 * NPART < 511 ? 127 * NPART : 511, 127 * NPART, -128 * NPART};
    set_sums(0, sums_low);
    set_sums(1, sums_high);
    for (int field = 0; field < 4; field++) begin
      expect_sum(40'd0, field, sums_low[field]);
      expect_sum(~40'd0, field, sums_high[field]);
    end
    segments = '{0, NSEG / 2, NSEG - 1};
    spans = '{40'd0, ~40'd0, 40'h00000FFFFF, 40'hFFFFF00000, 40'hF0F0F0F0F0, random_span()};
    foreach (variant_base[v]) begin
      foreach (segments[s])
        set_segment(segments[s], variant_base[(v + s) % variant_base.size()], variant_slope[(v + s) % variant_base.size()]);
      run_spans(spans, 2);
    end

    // every segment in every lane, at random offsets; the curves are
    // inverted in alternating bits, so that every bit of every segment word
    // takes both values
    for (int round = 0; round < 4; round++) begin
      for (int segment = 0; segment < NSEG; segment++) begin
        expect_write(address_of(REG_LIN_I, segment), curve_segment(segment) ^ flips[round], 4'hF, RESP_OKAY, "segment");
        expect_write(address_of(REG_LIN_Q, segment), curve_segment(segment) ^ flips[round], 4'hF, RESP_OKAY, "segment");
      end
      for (int segment = 0; segment < NSEG; segment++) begin
        for (int field = 0; field < 4; field++) begin
          sum = segment * (1 << OFFW) + $urandom_range(offset_max) - 512;
          sums_low[field] = sum > 127 * NPART ? 127 * NPART : sum;
        end
        set_sums(0, sums_low);
        run_spans('{40'd0}, 3);
      end
    end

    // every bit of every segment word, held at 0 and at 1, in every lane
    segment_bit_sweep();
    expect_at_least(live_delivered, 200 + 6 * NSEG, "live slots checked");
  endtask

  // CROSSING
  task automatic test_crossing();
    axi_result_t result;
    axi_result_t other;
    reg_kind_t kinds[$];
    reg_kind_t kind;
    logic [11:0] addr;
    int copies;
    start_up();
    quiet(4);
    ready_delay_max = 3;
    kinds = '{REG_TABLE_A, REG_TABLE_B, REG_TAIL_L, REG_TAIL_R, REG_LIN_I, REG_LIN_Q, REG_IDLE, REG_CONTROL};
    if (FINAL)
      kinds = {kinds, REG_OUTER_L, REG_OUTER_R};

    // each write once, in every copy, from both clk phases
    for (int trial = 0; trial < 4 * kinds.size(); trial++) begin
      kind = kinds[trial % kinds.size()];
      addr = address_of(kind, $urandom_range(entries_of(kind) - 1));
      write_reg(addr, $urandom, 4'hF, trial % 2, result);
      check_response("first write", addr, result, YES);
      write_reg(addr, $urandom, 4'hF, 1 - trial % 2, result);
      check_response("second write", addr, result, YES);
      copies = is_central(kind) ? 4 : 1;
      for (int copy = 0; copy < copies; copy++) begin
        if (copies > 1)
          select_copy(copy);
        read_reg(addr, (trial / 2 + copy) % 2, result);
        check_response("read back", addr, result, YES);
      end
    end

    // write and read presented in the same cycle
    for (int trial = 0; trial < 2 * kinds.size(); trial++) begin
      kind = kinds[trial % kinds.size()];
      addr = address_of(kind, $urandom_range(entries_of(kind) - 1));
      fork
        write_reg(addr, $urandom, is_central(kind) ? 4'($urandom) : 4'hF, trial % 2, result);
        read_reg(addr, trial % 2, other);
      join
      if (!result.answered || !other.answered || other.accept <= result.done)
        fail($sformatf("read of %h was not taken after the write that was presented with it", addr));
    end

    // AXI-domain registers from both phases
    for (int trial = 0; trial < 8; trial++) begin
      read_reg(ADDR_ID, trial % 2, result);
      read_reg(ADDR_STATUS, 1 - trial % 2, result);
      write_reg(ADDR_CONTROL, $urandom, 4'hF, trial % 2, result);
      read_reg(ADDR_CONTROL, 1 - trial % 2, result);
      read_reg(ADDR_IDLE, trial % 2, result);
    end
    ready_delay_max = 0;
    expect_at_least(writes_answered, 8 * kinds.size(), "write responses");
  endtask

  // RESET RUNS
  // An access in the first cycle after a reset ends. The caller stands at
  // the release. A core access that the AXI domain accepts within four
  // cycles of the release of rst_n cannot have seen the core out of reset.
  task automatic first_access_after(int which, bit read_channel);
    axi_result_t result;
    longint released;
    longint synchronized;
    longint earliest;
    released = cycle;
    if (read_channel)
      read_reg(address_of(REG_TABLE_A, $urandom_range(255)), START_HERE, result);
    else
      write_reg(ADDR_IDLE, $urandom, 4'hF, START_HERE, result);
    if (!result.answered)
      fail("the first access after a reset got no response");
    else if (which != RESET_AXI && result.accept <= released + 4 && result.resp !== RESP_SLVERR)
      fail($sformatf("a core access accepted at edge %0d, %0d edges after the core reset ended, answered OKAY",
                     result.accept, result.accept - released));

    // The AXI reset synchronizer releases at its second axi_clk edge, so an
    // access held from the release is taken as if raised after that edge.
    synchronized = released + (released % 2 == 0 ? 2 : 1) + 2;
    earliest = synchronized + (read_channel ? read_accept_edges : write_accept_edges);
    if (which != RESET_CORE && result.accepted && result.accept < earliest)
      fail($sformatf("an access was accepted at edge %0d, %0d edges after axi_rst_n rose; its synchronizer allows edge %0d at the earliest",
                     result.accept, result.accept - released, earliest));
    if (read_channel)
      read_reg(ADDR_CONTROL, START_RANDOM, result);
    else
      write_reg(ADDR_CONTROL, $urandom, 4'hF, START_RANDOM, result);
    if (result.resp !== RESP_OKAY)
      fail("CONTROL was not accessible after a reset");
  endtask

  task automatic reset_trial(int which, bit read_op, int offset, int phase);
    axi_result_t result;
    logic [11:0] addr;
    logic [3:0] strobe;
    quiet(16);
    addr = address_of($urandom_range(1) ? REG_TABLE_A : REG_TABLE_B, $urandom_range(255));
    strobe = $urandom_range(3) == 0 ? 4'($urandom) : 4'hF;
    next_drive(phase);
    fork
      begin
        if (read_op)
          read_reg(addr, START_HERE, result);
        else
          write_reg(addr, $urandom, strobe, START_HERE, result);
      end
      begin
        repeat (offset)
          @(reset_point);
        pulse_reset(which, RESET_CYCLES);
        first_access_after(which, !read_op);
      end
    join
    cycles(16);

    // every copy agrees; an OKAY write is there, an SLVERR write is not
    if (!read_op) begin
      settle_lost_writes();
      for (int copy = 0; copy < 4; copy++) begin
        select_copy(copy);
        read_settled(addr, result);
      end
    end
  endtask

  // AXI RESET AFTER A WRITE HANDSHAKE
  // Offsets count axi_clk periods from the edge that registers the payload
  // (E0). The request would leave at E0 + 2, and the AXI domain's two-flop
  // copy of its reset is set by then for any assertion before E0 + 1, so the
  // write is dropped; before E0 the readies drop and nothing is taken at all.
  // An assertion after E0 + 1 sets the copy only at E0 + 3, so the write
  // leaves and is committed. Either outcome is right at E0 + 1 itself.
  function automatic int axi_reset_drops(real offset);
    if (offset < 1.0)
      return YES;
    if (offset == 1.0)
      return EITHER;
    return NO;
  endfunction

  // Loads a known word into an entry, writes its inverse and asserts
  // axi_rst_n at the offset; every copy must then hold the word that the
  // offset calls for. The load window stays open throughout.
  task automatic handshake_reset_trial(reg_kind_t kind, real offset);
    axi_result_t result;
    axi_result_t readback;
    logic [11:0] addr;
    logic [31:0] stored;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    logic [31:0] first;
    longint payload_edge;
    real asserted;
    int expected;
    int copies;
    string where;

    stored = stored_bits(kind);
    addr = address_of(kind, $urandom_range(entries_of(kind) - 1));
    old_word = $urandom & stored;
    new_word = ~old_word & stored;
    expected = axi_reset_drops(offset);
    quiet(12);
    expect_write(addr, old_word, 4'hF, RESP_OKAY, "entry before an AXI reset");

    fork
      write_reg(addr, new_word, 4'hF, START_AXI_EDGE, result);
      begin
        do
          @(sample_point);
        while (!(cycle[0] && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        payload_edge = cycle + 1;
        if (offset < 0.0)
          #(0.25 * period_ns + 2.0 * period_ns * offset);
        else begin
          @(posedge axi_clk);
          if (offset > 0.0)
            #(2.0 * period_ns * offset);
        end
        axi_rst_n = 1'b0;
        asserted = $realtime;
        repeat (RESET_CYCLES + 1)
          @(reset_point);
        axi_rst_n = 1'b1;
      end
    join
    cycles(16);

    where = $sformatf("axi_rst_n fell at %.3f ns, %.4f axi_clk periods after the payload edge %0d of a write of %h to %h",
                      asserted, offset, payload_edge, new_word, addr);
    if (!result.accepted)
      fail($sformatf("test set-up: %s, which the bench did not see taken", where));
    copies = is_central(kind) ? 4 : 1;
    for (int copy = 0; copy < copies; copy++) begin
      if (copies > 1)
        select_copy(copy);
      read_settled(addr, readback, 1'b0);
      seen = readback.data & stored;
      if (copy == 0)
        first = seen;
      else if (seen !== first)
        fail($sformatf("%s: copy %0d holds %h, copy 0 holds %h", where, copy, seen, first));
      if (expected == YES && seen !== old_word)
        fail($sformatf("%s: copy %0d holds %h, expected the old %h (the write must be dropped)", where, copy, seen, old_word));
      else if (expected == NO && seen !== new_word)
        fail($sformatf("%s: copy %0d holds %h, expected the new %h (the write must be committed)", where, copy, seen, new_word));
      else if (seen !== old_word && seen !== new_word)
        fail($sformatf("%s: copy %0d holds %h, neither old %h nor new %h", where, copy, seen, old_word, new_word));
    end
    if (result.serial >= 0 && write_log.exists(result.serial) && write_log[result.serial].state == LOG_LOST)
      settle_write(result.serial, first === new_word);
    if (verbose && first === new_word)
      $display("%s: committed", where);
    else if (verbose)
      $display("%s: dropped", where);
  endtask

  task automatic handshake_reset_sweep();
    real offsets[$];
    reg_kind_t registers[$];
    offsets = '{-0.05, 0.0, 0.005, 0.1875, 0.5, 0.6875, 0.995, 1.0, 1.005, 1.1875, 1.5, 1.6875, 1.995};
    registers = '{REG_TAIL_L, REG_TAIL_R, REG_LIN_I, REG_LIN_Q};
    if (FINAL)
      registers = {registers, REG_OUTER_L, REG_OUTER_R};
    foreach (offsets[i]) begin
      handshake_reset_trial(i % 2 ? REG_TABLE_B : REG_TABLE_A, offsets[i]);
      handshake_reset_trial(registers[i % registers.size()], offsets[i]);
    end
  endtask

  task automatic test_reset(int which);
    axi_result_t result;
    longint started;
    int span;
    start_up();
    load_tables(STYLE_RANDOM);
    write_word(ADDR_IDLE, {18'd0, 6'($urandom_range(63, 33)), 2'd0, 6'($urandom_range(31, 0))});
    select_copy(2);

    // in mid-traffic
    squelch_level = 1'b0;
    valid_percent = 100;
    cycles($urandom_range(40, 20));
    pulse_reset(which, RESET_CYCLES);
    first_access_after(which, 1'b1);
    traffic(40, 100);
    read_reg(ADDR_IDLE, START_RANDOM, result);
    read_reg(ADDR_CONTROL, START_RANDOM, result);
    traffic(20, 70);

    // in squelch
    write_word(ADDR_IDLE, {18'd0, 6'($urandom_range(63, 33)), 2'd0, 6'($urandom_range(31, 0))});
    select_copy(3);
    quiet(30);
    pulse_reset(which, RESET_CYCLES);
    first_access_after(which, 1'b1);
    quiet(30);
    read_reg(ADDR_IDLE, START_RANDOM, result);
    read_reg(ADDR_CONTROL, START_RANDOM, result);
    settle_lost_writes();

    // in each cycle of a write and of a read between the clocks, from
    // before the address handshake to after the response
    for (int read_op = 0; read_op < 2; read_op++) begin
      quiet(16);
      next_drive(0);
      started = cycle;
      if (read_op)
        read_reg(address_of(REG_TABLE_B, 1), START_HERE, result);
      else
        write_reg(address_of(REG_TABLE_B, 1), $urandom, 4'hF, START_HERE, result);
      span = int'(result.done - started) + 3;
      for (int offset = 0; offset < span; offset++)
        for (int phase = 0; phase < 2; phase++)
          reset_trial(which, read_op, offset, phase);
    end

    // AXI reset just after a write handshake
    if (which == RESET_AXI)
      handshake_reset_sweep();

    // tables still drive the datapath
    traffic(100, 90);
    quiet(12);
    expect_at_least(live_delivered, 100, "live slots checked");
  endtask

  // RANDOM
  bit random_done = 1'b0;
  bit traffic_hold = 1'b0;

  task automatic shape_traffic();
    int percents[4];
    percents = '{0, 30, 80, 100};
    while (!random_done) begin
      if (traffic_hold) begin
        squelch_level = 1'b1;
        cycles(1);
        continue;
      end
      squelch_level = $urandom_range(99) < 45;
      valid_percent = percents[$urandom_range(3)];
      if ($urandom_range(9) == 0)
        push_slots('{1, 1, 1}, '{$urandom_range(1), $urandom_range(1), $urandom_range(1)});
      cycles($urandom_range(40, 1));
    end
  endtask

  function automatic logic [11:0] random_table_address();
    reg_kind_t kind;
    do
      kind = table_kinds[$urandom_range(table_kinds.size() - 1)];
    while (entries_of(kind) == 0);
    return address_of(kind, $urandom_range(entries_of(kind) - 1));
  endfunction

  task automatic random_access();
    axi_result_t result;
    axi_result_t other;
    logic [11:0] addr;
    logic [31:0] value;
    int choice;
    choice = $urandom_range(99);
    addr = random_table_address();
    value = $urandom;
    if (kind_of(addr) inside {REG_LIN_I, REG_LIN_Q} && $urandom_range(3) != 0)
      value = curve_segment(index_of(addr));
    if (choice < 35)
      write_reg(addr, value, is_central(kind_of(addr)) && $urandom_range(4) == 0 ? 4'($urandom) : 4'hF, START_RANDOM, result);
    else if (choice < 60)
      read_reg(addr, START_RANDOM, result);
    else if (choice < 66)
      select_copy($urandom_range(3));
    else if (choice < 72)
      write_reg(ADDR_IDLE, $urandom, 4'hF, START_RANDOM, result);
    else if (choice < 76)
      read_reg(ADDR_IDLE, START_RANDOM, result);
    else if (choice < 80)
      read_reg(ADDR_CONTROL, START_RANDOM, result);
    else if (choice < 84)
      read_reg($urandom_range(1) ? ADDR_ID : ADDR_STATUS, START_RANDOM, result);
    else if (choice < 88)
      write_reg(random_unmapped(), $urandom, 4'($urandom), START_RANDOM, result);
    else if (choice < 91)
      read_reg(random_unmapped(), START_RANDOM, result);
    else if (choice < 94)
      write_reg(addr, value, 4'($urandom_range(14, 0)), START_RANDOM, result);
    else
      fork
        write_reg(addr, value, 4'hF, START_AXI_EDGE, result);
        read_reg(addr, START_AXI_EDGE, other);
      join
  endtask

  task automatic test_random();
    int which;
    start_up();
    load_tables(STYLE_RANDOM);
    ready_delay_max = 2;
    fork
      shape_traffic();
    join_none
    for (int step = 0; step < 500; step++) begin
      if ($urandom_range(99) < 2) begin
        which = $urandom_range(2);
        fork
          random_access();
          begin
            cycles($urandom_range(10));
            pulse_reset(which, RESET_CYCLES);
          end
        join
        traffic_hold = 1'b1;
        cycles(30);
        settle_lost_writes();
        traffic_hold = 1'b0;
      end else
        random_access();
      cycles($urandom_range(3));
    end
    random_done = 1'b1;
    traffic_hold = 1'b1;
    cycles(40);
    expect_at_least(live_delivered, 1000, "live slots checked");
  endtask

  // LANE PAIRS
  // With a period-4 span (span_data[i] = p[i mod 4]) output bits k and k + 4
  // read the same window, so lanes n and n + 8 of a rail carry the same code.
  // Lane n is served by linearizer copy 0 and lane n + 8 by copy 1. The pairs
  // are checked for every live period-4 slot whose entries are all written.
  bit segment_hit[2][NSEG][2];             // rail, segment, lane group
  longint pairs_checked = 0;

  function automatic logic [39:0] period4_span(logic [3:0] pattern);
    logic [39:0] span;
    for (int i = 0; i < 40; i++)
      span[i] = pattern[i % 4];
    return span;
  endfunction

  function automatic int lane_segment(edc_tables tables, logic [39:0] span, int rail, int lane);
    return segment_of(tables.lane_sum(span, lane / 2, lane % 2, rail));
  endfunction

  function automatic void check_lane_pairs(longint e);
    longint t;
    logic [39:0] span;
    logic [191:0] seen;
    int low;
    int high;
    t = e - 8;
    if (!judging || rst_n !== 1'b1 || t < 1)
      return;
    if (!slot_valid[ring(t)] || slot_squelch[ring(t)] || slot_state[ring(t)] != SLOT_RUN || core_assert_cycle >= t - 1)
      return;
    span = slot_span[ring(t)];
    if (span != period4_span(span[3:0]) || !axi_tables.span_known(span))
      return;
    seen = dac_code;
    pairs_checked++;
    for (int rail = 0; rail < 2; rail++)
      for (int n = 0; n < NLANE / 2; n++) begin
        low = 96 * rail + 6 * n;
        high = low + 6 * NLANE / 2;
        if (seen[low +: 6] !== seen[high +: 6])
          fail($sformatf("%s rail, slot taken at edge %0d (period-4 span %h): lane %0d shows %h, lane %0d shows %h",
                         rail ? "Q" : "I", t, span, n, seen[low +: 6], n + NLANE / 2, seen[high +: 6]));
      end
    for (int rail = 0; rail < 2; rail++)
      for (int n = 0; n < NLANE; n++)
        if (!(axi_tables.lane_code(span, n / 2, n % 2, rail) inside {6'd0, 6'd63}))
          segment_hit[rail][lane_segment(axi_tables, span, rail, n)][n / (NLANE / 2)] = 1'b1;
  endfunction

  always @(sample_point)
    check_lane_pairs(cycle);

  function automatic int segments_missing();
    int missing;
    missing = 0;
    foreach (segment_hit[rail, segment, group])
      if (!segment_hit[rail][segment][group])
        missing++;
    return missing;
  endfunction

  // TABLE COPIES
  // Loads aimed at the segments not yet hit, each followed by every period-4
  // span, until every segment of both rails has been read in both lane groups.
  // Each load writes every segment again with a value it did not hold.
  function automatic logic [31:0] aimed_word(int sums[4]);
    logic [31:0] word;
    int part;
    for (int field = 0; field < 4; field++) begin
      part = sums[field] / NPART + int'($urandom_range(12)) - 6;
      if (part > 127)
        part = 127;
      if (part < -128)
        part = -128;
      word[8 * field +: 8] = 8'(part);
    end
    return word;
  endfunction

  task automatic load_aimed(int sums[4]);
    logic [39:0] span;
    logic [11:0] addr;
    logic [11:0] entries[$];
    bit listed[logic [11:0]];
    for (int pattern = 0; pattern < 16; pattern++) begin
      span = period4_span(4'(pattern));
      for (int k = 0; k < NBIT; k++) begin
        entries = '{address_of(REG_TABLE_A, axi_tables.address_a(span, k)),
                    address_of(REG_TABLE_B, axi_tables.address_b(span, k)),
                    address_of(REG_TAIL_L, axi_tables.address_tail_l(span, k)),
                    address_of(REG_TAIL_R, axi_tables.address_tail_r(span, k))};
        if (FINAL)
          entries = {entries, address_of(REG_OUTER_L, axi_tables.address_outer_l(span, k)),
                     address_of(REG_OUTER_R, axi_tables.address_outer_r(span, k))};
        foreach (entries[i])
          if (!listed.exists(entries[i])) begin
            listed[entries[i]] = 1'b1;
            expect_write(entries[i], aimed_word(sums), 4'hF, RESP_OKAY, "aimed entry");
          end
      end
    end
    for (int segment = 0; segment < NSEG; segment++)
      for (int rail = 0; rail < 2; rail++) begin
        addr = address_of(rail ? REG_LIN_Q : REG_LIN_I, segment);
        expect_write(addr, inner_segment(axi_tables.read(addr)), 4'hF, RESP_OKAY, "segment");
      end
  endtask

  task automatic run_patterns(int slots);
    for (int pattern = 0; pattern < 16; pattern++)
      repeat (slots)
        script.push_back('{span: period4_span(4'(pattern)), valid: 1'b1, squelch: 1'b0});
    cycles(script.size() + 1);
    quiet(12);
  endtask

  // Target sum of a field: the middle of a segment that a rail still misses.
  function automatic int aimed_sum(int rail, int choice);
    int missing[$];
    int segment;
    for (int s = 0; s < NSEG; s++)
      if (!segment_hit[rail][s][0] || !segment_hit[rail][s][1])
        missing.push_back(s);
    segment = missing.size() > 0 ? missing[choice % missing.size()] : $urandom_range(NSEG - 1);
    return segment * (1 << OFFW) - 512 + (1 << OFFW) / 2;
  endfunction

  task automatic test_copies();
    int sums[4];
    int rounds;
    string left;
    longint pairs_before;
    longint delivered_before;
    start_up();
    pairs_before = pairs_checked;
    delivered_before = live_delivered;
    foreach (segment_hit[rail, segment, group])
      segment_hit[rail][segment][group] = 1'b0;
    load_tables(STYLE_RANDOM);
    run_patterns(20);
    rounds = 1;
    while (segments_missing() > 0 && rounds < 3 * NSEG / 2) begin
      for (int field = 0; field < 4; field++)
        sums[field] = aimed_sum(field / 2, field % 2);
      load_aimed(sums);
      run_patterns(20);
      rounds++;
    end

    if (segments_missing() > 0) begin
      left = "";
      foreach (segment_hit[rail, segment, group])
        if (!segment_hit[rail][segment][group])
          left = {left, $sformatf(" %s%0d/%0d", rail ? "Q" : "I", segment, group)};
      fail($sformatf("after %0d loads, segments not read (rail, segment, lane group):%s", rounds, left));
    end
    $display("copies: %0d loads, %0d period-4 slots checked in pairs, every segment of both rails read by both lane groups",
             rounds, pairs_checked - pairs_before);
    expect_at_least(pairs_checked - pairs_before, 16 * 20 * rounds, "period-4 slots checked in pairs");
    expect_at_least(live_delivered - delivered_before, 16 * 20 * rounds, "live slots checked");
  endtask

  // WRITE ISOLATION
  // After every access each table is compared with the model. The register
  // tables are read back in full (a tail word holds both halves), linearizer
  // copy 1 is judged by traffic that reaches every segment of both rails in
  // both lane groups, and the central tables are read back in all four copies
  // at the entries that the run writes and at a block of entries that moves
  // on at every comparison. Every central entry of every copy is read back
  // at the end.
  logic [39:0] segment_spans[$];
  logic [11:0] watched[$];                 // central entries that the run writes
  int block_next = 0;
  localparam int BLOCK = 2;                // central indices per comparison, both tables

  // Segment and lane-group pairs of both rails that no span of the set reads.
  function automatic int spans_missing();
    bit hit[2][NSEG][2];
    int missing;
    foreach (hit[rail, segment, group])
      hit[rail][segment][group] = 1'b0;
    foreach (segment_spans[i])
      for (int rail = 0; rail < 2; rail++)
        for (int n = 0; n < NLANE; n++)
          if (!(axi_tables.lane_code(segment_spans[i], n / 2, n % 2, rail) inside {6'd0, 6'd63}))
            hit[rail][lane_segment(axi_tables, segment_spans[i], rail, n)][n / (NLANE / 2)] = 1'b1;
    missing = 0;
    foreach (hit[rail, segment, group])
      if (!hit[rail][segment][group])
        missing++;
    return missing;
  endfunction

  // Random spans, each kept where it reads a segment that the set does not
  // yet read in that lane group.
  task automatic pick_segment_spans();
    logic [39:0] span;
    int missing;
    segment_spans.delete();
    missing = spans_missing();
    for (int attempt = 0; attempt < 8000 && missing > 0; attempt++) begin
      span = random_span();
      segment_spans.push_back(span);
      if (spans_missing() < missing)
        missing = spans_missing();
      else
        void'(segment_spans.pop_back());
    end
    if (missing > 0)
      fail($sformatf("test set-up: %0d segment and lane-group pairs are read by no span", missing));
  endtask

  task automatic compare_entry(logic [11:0] addr, string after, string copy_name);
    axi_result_t result;
    logic [31:0] expected;
    logic [31:0] known;
    reg_kind_t kind;
    kind = kind_of(addr);
    read_reg(addr, START_RANDOM, result, 1'b0);
    if (!result.answered || result.resp !== RESP_OKAY) begin
      fail($sformatf("after %s: read of %h answered %b", after, addr, result.resp));
      return;
    end
    expected = axi_tables.read(addr) & stored_bits(kind);
    known = axi_tables.known_bits(addr) & stored_bits(kind);
    if (((result.data ^ expected) & known) !== '0)
      fail($sformatf("after %s: %s[%0d]%s holds %h, expected %h", after, kind.name(), index_of(addr), copy_name,
                     result.data & stored_bits(kind), expected));
  endtask

  task automatic compare_central(logic [11:0] entries[$], string after);
    for (int copy = 0; copy < 4; copy++) begin
      select_copy(copy);
      foreach (entries[i])
        compare_entry(entries[i], after, $sformatf(" copy %0d", copy));
    end
  endtask

  task automatic compare_tables(string after);
    logic [11:0] entries[$];
    if (verbose)
      $display("%.3f ns: tables compared after %s", $realtime, after);

    // register tables
    foreach (table_kinds[k])
      if (!is_central(table_kinds[k]))
        for (int index = 0; index < entries_of(table_kinds[k]); index++)
          compare_entry(address_of(table_kinds[k], index), after, "");

    // central tables
    entries = watched;
    for (int i = 0; i < BLOCK; i++) begin
      entries.push_back(address_of(REG_TABLE_A, block_next));
      entries.push_back(address_of(REG_TABLE_B, block_next));
      block_next = (block_next + 1) % 256;
    end
    compare_central(entries, after);

    // linearizer copy 1
    if (spans_missing() > 0)
      pick_segment_spans();
    foreach (segment_spans[i])
      script.push_back('{span: segment_spans[i], valid: 1'b1, squelch: 1'b0});
    cycles(segment_spans.size() + 1);
    quiet(12);
  endtask

  task automatic isolated_write(logic [11:0] addr, logic [31:0] data, string what);
    axi_result_t result;
    if (is_central(kind_of(addr)) && !(addr inside {watched}))
      watched.push_back(addr);
    write_reg(addr, data, 4'hF, START_RANDOM, result);
    if (!result.answered || result.resp !== RESP_OKAY)
      fail($sformatf("%s answered %b, expected OKAY", what, result.resp));
    compare_tables(what);
  endtask

  task automatic isolated_read(logic [11:0] addr, string what);
    axi_result_t result;
    read_reg(addr, START_RANDOM, result);
    if (!result.answered || result.resp !== RESP_OKAY)
      fail($sformatf("%s answered %b, expected OKAY", what, result.resp));
    compare_tables(what);
  endtask

  // A write while live slots run: SLVERR, and nothing changes.
  task automatic rejected_write(logic [11:0] addr, string what);
    axi_result_t result;
    squelch_level = 1'b0;
    valid_percent = 100;
    cycles(4);
    write_reg(addr, ~axi_tables.read(addr), 4'hF, START_RANDOM, result);
    if (!result.answered || result.resp !== RESP_SLVERR)
      fail($sformatf("%s answered %b, expected SLVERR", what, result.resp));
    quiet(12);
    compare_tables(what);
  endtask

  task automatic isolated_reset(int which, string what);
    pulse_reset(which, RESET_CYCLES);
    cycles(24);
    compare_tables(what);
  endtask

  function automatic logic [31:0] new_value(logic [11:0] addr);
    logic [31:0] value;
    if (kind_of(addr) inside {REG_LIN_I, REG_LIN_Q})
      return inner_segment(axi_tables.read(addr));
    do
      value = table_value(kind_of(addr), index_of(addr), STYLE_SPREAD);
    while (((value ^ axi_tables.read(addr)) & stored_bits(kind_of(addr))) == '0);
    return value;
  endfunction

  task automatic test_isolation();
    reg_kind_t kinds[$];
    logic [11:0] lin;
    logic [11:0] tail;
    logic [11:0] central;
    logic [11:0] first;
    logic [11:0] every[$];
    string names[3];
    longint delivered_before;
    names = '{"a core reset alone", "an AXI reset alone", "both resets"};
    start_up();
    delivered_before = live_delivered;
    watched.delete();
    load_tables(STYLE_SPREAD);
    pick_segment_spans();
    compare_tables("the table load");

    // one access of each kind, with a reset of each domain between two
    lin = address_of(REG_LIN_I, 3);
    tail = address_of(REG_TAIL_L, 5);
    central = address_of(REG_TABLE_A, 16);
    isolated_write(lin, new_value(lin), "the write of LIN_I[3]");
    isolated_write(tail, new_value(tail), "the write of TAIL_L[5]");
    isolated_reset(RESET_CORE, "a core reset alone");
    isolated_write(central, new_value(central), "the write of TABLE_A[16]");
    isolated_write(ADDR_IDLE, $urandom, "the write of IDLE");
    isolated_reset(RESET_AXI, "an AXI reset alone");
    isolated_write(ADDR_CONTROL, $urandom, "the write of CONTROL");
    isolated_read(lin, "the read of LIN_I[3]");
    isolated_read(tail, "the read of TAIL_L[5]");
    isolated_read(central, "the read of TABLE_A[16]");
    isolated_read(ADDR_IDLE, "the read of IDLE");
    isolated_read(ADDR_CONTROL, "the read of CONTROL");
    rejected_write(lin, "a write of LIN_I[3] in traffic");
    rejected_write(tail, "a write of TAIL_L[5] in traffic");
    rejected_write(central, "a write of TABLE_A[16] in traffic");

    // each table kind as the first write after a reset
    foreach (table_kinds[k])
      if (entries_of(table_kinds[k]) > 0)
        kinds.push_back(table_kinds[k]);
    foreach (kinds[i]) begin
      first = address_of(kinds[i], $urandom_range(entries_of(kinds[i]) - 1));
      pulse_reset(i % 3, RESET_CYCLES);
      cycles(24);
      isolated_write(first, new_value(first), $sformatf("%s and the write of %s[%0d]", names[i % 3], kinds[i].name(),
                                                        index_of(first)));
    end

    // every central entry of every copy
    for (int index = 0; index < 256; index++) begin
      every.push_back(address_of(REG_TABLE_A, index));
      every.push_back(address_of(REG_TABLE_B, index));
    end
    compare_central(every, "the last access");
    expect_at_least(live_delivered - delivered_before, 20 * segment_spans.size(), "live slots checked");
  endtask

  // COMMIT BOUNDARY
  // The first unsquelched slot enters S0 from 13 edges before to 13 edges
  // after the handshake of a table write, one trial per edge, from both clk
  // phases of axi_clk. The span has period 4 (pattern 0101), so output bits
  // 0, 2, 4 and 6 read the same entries: left tail entry 5 in both halves,
  // central A entry 0x55 through copies 0, 1 and 3, and on lanes 0, 4, 8 and
  // 12 of each rail the same segment through both linearizer copies. Each
  // write must answer OKAY with the new value in every copy and every lane
  // that reads it, or SLVERR with the old value everywhere, and the answers
  // must turn from SLVERR to OKAY once.
  localparam logic [3:0] SWEEP_PATTERN = 4'b0101;
  localparam int SWEEP_REACH = 13;

  // A new word that changes lane 0 of the I rail and, for a table of
  // partials, of the Q rail as well.
  function automatic logic [31:0] sweep_value(logic [11:0] addr, logic [39:0] span);
    edc_tables trial;
    logic [191:0] old_codes;
    logic [191:0] new_codes;
    logic [31:0] value;
    reg_kind_t kind;
    kind = kind_of(addr);
    trial = new();
    old_codes = axi_tables.code_word(span);
    for (int attempt = 0; attempt < 200; attempt++) begin
      value = kind == REG_LIN_I ? curve_segment(index_of(addr)) : $urandom;
      trial.copy_from(axi_tables);
      trial.write(addr, value, 4'hF);
      new_codes = trial.code_word(span);
      if (new_codes[5:0] != old_codes[5:0] && (kind == REG_LIN_I || new_codes[101:96] != old_codes[101:96]))
        return value & stored_bits(kind);
    end
    fail($sformatf("test set-up: no value of %h changes lane 0 of span %h", addr, span));
    return value & stored_bits(kind);
  endfunction

  task automatic commit_trial(logic [11:0] addr, int offset, int phase, bit valid_first, output longint key,
                              output bit okay);
    axi_result_t result;
    axi_result_t readback;
    logic [39:0] span;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    longint start;
    longint fall;
    int lead;
    int copies;
    string where;
    span = period4_span(SWEEP_PATTERN);
    old_word = axi_tables.read(addr) & stored_bits(kind_of(addr));
    new_word = sweep_value(addr, span);
    span_fixed = span;
    span_fixed_on = 1'b1;
    valid_percent = 100;
    quiet(12);

    // squelched slots up to the fall, and the write from a drive point of
    // the given phase, lead cycles after the first of them
    lead = 1 - write_accept_edges - offset;
    if (lead < 0)
      lead = 0;
    do
      @(control_point);
    while (cycle[0] != 1'((phase + lead) % 2));
    start = cycle;
    fall = start + lead + write_accept_edges + offset;
    for (longint x = start; x < fall - 1; x++)
      script.push_back('{span: span, valid: 1'($urandom), squelch: 1'b1});
    repeat (3)
      script.push_back('{span: span, valid: valid_first, squelch: 1'b0});
    squelch_level = 1'b0;
    repeat (lead)
      @(control_point);
    @(drive_point);
    write_reg(addr, new_word, 4'hF, START_HERE, result);
    cycles(12);
    quiet(12);

    key = fall - result.accept;
    okay = result.resp === RESP_OKAY;
    where = $sformatf("write of %h to %s[%0d] from phase %0d, handshake at edge %0d, first unsquelched slot (%s) at edge %0d (%0d)",
                      new_word, kind_of(addr).name(), index_of(addr), phase, result.accept, valid_first ? "valid" : "invalid",
                      fall, key);
    if (verbose)
      $display("%s: %s", where, okay ? "OKAY" : "SLVERR");
    if (!result.answered) begin
      fail($sformatf("%s: no response", where));
      return;
    end

    // every copy holds the word that the answer calls for
    copies = is_central(kind_of(addr)) ? 4 : 1;
    for (int copy = 0; copy < copies; copy++) begin
      if (copies > 1)
        select_copy(copy);
      read_reg(addr, START_RANDOM, readback, 1'b0);
      seen = readback.data & stored_bits(kind_of(addr));
      if (readback.resp !== RESP_OKAY)
        fail($sformatf("%s: read-back answered %b", where, readback.resp));
      else if (seen !== (okay ? new_word : old_word))
        fail($sformatf("%s answered %s, but copy %0d holds %h (old %h, new %h)", where, okay ? "OKAY" : "SLVERR",
                       copy, seen, old_word, new_word));
    end
  endtask

  task automatic commit_sweep(reg_kind_t kind, int phase);
    logic [39:0] span;
    logic [11:0] addr;
    longint keys[$];
    bit okay[$];
    longint key;
    bit answer;
    span = period4_span(SWEEP_PATTERN);
    for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
      case (kind)
        REG_TAIL_L: addr = address_of(REG_TAIL_L, axi_tables.address_tail_l(span, 0));
        REG_TABLE_A: addr = address_of(REG_TABLE_A, axi_tables.address_a(span, 0));
        default: addr = address_of(REG_LIN_I, lane_segment(axi_tables, span, 0, 0));
      endcase
      commit_trial(addr, offset, phase, 1'((offset + SWEEP_REACH + phase) % 2), key, answer);
      keys.push_back(key);
      okay.push_back(answer);
    end
    for (int edge_offset = 1 - SWEEP_REACH; edge_offset < SWEEP_REACH; edge_offset++)
      if (!(edge_offset inside {keys}))
        fail($sformatf("test set-up: no %s trial from phase %0d had its first unsquelched slot %0d edges after the handshake",
                       kind.name(), phase, edge_offset));
    check_order(keys, okay, 1'b1, $sformatf("commit boundary, %s, phase %0d", kind.name(), phase));
  endtask

  task automatic test_commit_sweep();
    logic [39:0] span;
    logic [11:0] entries[$];
    longint pairs_before;
    longint delivered_before;
    start_up();
    pairs_before = pairs_checked;
    delivered_before = live_delivered;

    // the entries that the span reads, and every segment
    span = period4_span(SWEEP_PATTERN);
    for (int k = 0; k < 2; k++) begin
      entries = {entries, address_of(REG_TABLE_A, axi_tables.address_a(span, k)),
                 address_of(REG_TABLE_B, axi_tables.address_b(span, k)),
                 address_of(REG_TAIL_L, axi_tables.address_tail_l(span, k)),
                 address_of(REG_TAIL_R, axi_tables.address_tail_r(span, k))};
      if (FINAL)
        entries = {entries, address_of(REG_OUTER_L, axi_tables.address_outer_l(span, k)),
                   address_of(REG_OUTER_R, axi_tables.address_outer_r(span, k))};
    end
    for (int segment = 0; segment < NSEG; segment++)
      entries = {entries, address_of(REG_LIN_I, segment), address_of(REG_LIN_Q, segment)};
    foreach (entries[i])
      expect_write(entries[i], table_value(kind_of(entries[i]), index_of(entries[i]), STYLE_RANDOM), 4'hF, RESP_OKAY,
                   "table load");

    for (int phase = 0; phase < 2; phase++) begin
      commit_sweep(REG_TAIL_L, phase);
      commit_sweep(REG_LIN_I, phase);
      commit_sweep(REG_TABLE_A, phase);
    end
    span_fixed_on = 1'b0;
    expect_at_least(live_delivered - delivered_before, 6 * (2 * SWEEP_REACH + 1) * 8, "live slots checked");
    expect_at_least(pairs_checked - pairs_before, 6 * (2 * SWEEP_REACH + 1) * 8, "period-4 slots checked in pairs");
  endtask

  // MAIN
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "tables": test_tables();
      "squelch": test_squelch();
      "window": test_window();
      "extremes": test_extremes();
      "crossing": test_crossing();
      "reset_core": test_reset(RESET_CORE);
      "reset_axi": test_reset(RESET_AXI);
      "reset_both": test_reset(RESET_BOTH);
      "random": test_random();
      "copies": test_copies();
      "isolation": test_isolation();
      "commit_sweep": test_commit_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests with commas between them, which then follow
  // each other after a reset of both domains. The table models carry over,
  // since table storage has no reset. Only the copies, isolation and
  // commit_sweep tests count their checks from their own start, so only they
  // are run in this way.
  initial begin
    string tests[$];
    int first;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    fork
      run_clocks();
    join_none
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (tests[i]) begin
      if (i > 0) begin
        script.delete();
        span_fixed_on = 1'b0;
        quiet(12);
        $display("test %s", tests[i]);
      end
      run_test(tests[i]);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(400_000 * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
