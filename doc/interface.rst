EDC slice interface
===================

This is what the slice shows at its ports and registers. It is meant to be
complete enough to verify the block from. The function behind it (window,
tables, sums, linearizer, pipeline, load window and resets) is given in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - west
     - ``span_data``
     - in
     - 40
     - ``clk``
     - line span: the slice's 8 bits (16 to 23) and 16 beyond each side
   * - west
     - ``span_valid``
     - in
     - 1
     - ``clk``
     - the span of this cycle is valid; there is no backpressure
   * - west
     - ``squelch``
     - in
     - 1
     - ``clk``
     - transmitter squelch, applies to the span of the same cycle
   * - east
     - ``dac_code``
     - out
     - 192
     - ``clk``
     - 32 codes of 6 bits, from the DAC code register
   * - north
     - ``clk``
     - in
     - 1
     -
     - core clock, 12.412 ns
   * - north
     - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - north
     - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 24.824 ns, rising edges on rising edges of ``clk``
   * - north
     - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous assertion
   * - north
     - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - write address channel
   * - north
     - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - write data channel
   * - north
     - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - write response channel
   * - north
     - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - read address channel
   * - north
     - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - read data channel
   * - south
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - south
     - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - eight scan chains; ``scan_out`` is 0 in the RTL and driven by the chains
       after scan insertion

The AXI4-Lite port has 106 signals and no PROT signals.

AXI4-Lite behaviour
-------------------

The slave handles one transaction at a time.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1
  while the slave is idle. ``s_axi_awready`` and ``s_axi_wready`` are then 1
  together for exactly one cycle. The slave never takes an address without its
  data, or data without its address.
* A read is accepted when ``s_axi_arvalid`` is 1 while the slave is idle;
  ``s_axi_arready`` is then 1 for one cycle.
* If a write and a read are both presented in a cycle in which the slave is
  idle, the write is accepted first, and the read after the write response has
  been taken. A read of the address just written returns the new value.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` stay 1 until ``s_axi_bready`` or
  ``s_axi_rready`` is seen. The slave accepts the next transaction in the
  cycle after the response is taken at the earliest.
* The low two address bits are ignored. ``s_axi_rdata`` is 0 with any
  response other than OKAY.
* Ready and valid outputs are 0 while ``axi_rst_n`` or its synchronizer holds
  the AXI domain in reset.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``); DECERR is never given.

Register map
------------

Byte addresses, word aligned. "Core" registers live in the ``clk`` domain and
need it out of reset; "table" registers also need the load window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Needs
     - Contents
   * - 0x000 + 4i, i = 0..255
     - TABLE_A[i]
     - RW
     - table
     - central table A, entry i (all four copies)
   * - 0x400 + 4i, i = 0..255
     - TABLE_B[i]
     - RW
     - table
     - central table B, entry i (all four copies)
   * - 0x800 + 4i, i = 0..15
     - TAIL_L[i]
     - RW
     - table
     - left tail table, entry i
   * - 0x840 + 4i, i = 0..15
     - TAIL_R[i]
     - RW
     - table
     - right tail table, entry i
   * - 0x880 + 4i, i = 0..3
     - OUTER_L[i]
     - RW
     - table
     - left outer tail table (final revision only)
   * - 0x890 + 4i, i = 0..3
     - OUTER_R[i]
     - RW
     - table
     - right outer tail table (final revision only)
   * - 0xA00 + 4s, s < ``NSEG``
     - LIN_I[s]
     - RW
     - table
     - I rail segment s: base in [13:0], slope in [27:16]
   * - 0xB00 + 4s, s < ``NSEG``
     - LIN_Q[s]
     - RW
     - table
     - Q rail segment s, as LIN_I
   * - 0xF00
     - ID
     - RO
     -
     - [31:16] 0xEDC5, [15:8] revision (1 base, 2 final), [7:0] ``NSEG``
   * - 0xF04
     - STATUS
     - RO
     -
     - [0] 1 when S0 holds a squelched slot (also under the reset stop), [1]
       load window open, [2] core domain in reset as the AXI domain sees it;
       bits 1:0 are as they stand after the first ``clk`` edge after the
       handshake edge
   * - 0xF08
     - IDLE
     - RW
     - core
     - [5:0] I idle code, [13:8] Q idle code; reset value 0x2020 by ``rst_n``
   * - 0xF0C
     - CONTROL
     - RW
     -
     - [1:0] copy of the central tables that reads return; reset 0 by
       ``axi_rst_n``

Unlisted bits read as 0 and are ignored on write. LIN words store only the
base and slope fields, so a read returns both without sign extension.

Write strobes
~~~~~~~~~~~~~

Central-table writes honour ``s_axi_wstrb`` byte by byte (it becomes the
macros' write mask). Every other writable register is written as a whole word:
a write to it with ``s_axi_wstrb`` other than ``4'b1111`` ends with SLVERR and
changes nothing.

Errors
~~~~~~

The access ends with SLVERR and changes nothing when

* the address is not in the map (this includes OUTER_L and OUTER_R in the base
  revision, and LIN entries at or beyond ``NSEG``),
* it writes ID or STATUS,
* it writes a whole-word register with a partial strobe,
* it needs the core domain while the AXI domain sees the core domain in reset,
  or it reaches the core domain during the core's reset stop,
* it needs the load window and is not committed (specification, Table load).

ID, STATUS, CONTROL and reads of IDLE are answered by the AXI domain alone and
work while the core domain is in reset (IDLE takes its reset value at the third
clk edge after ``rst_n`` falls).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read presented in the same idle cycle
     - the write goes first; the read returns the written value
   * - Table access and a datapath read of the same table or port
     - cannot meet: accesses are committed only while the window stays open,
       and finish before a slot that enters after the commit edge reads
   * - Squelch falls while an access is on its way to the core domain
     - if the span register takes an unsquelched slot at or before the access's
       commit edge, the access is rejected (SLVERR, no change); otherwise it is
       committed and completes with OKAY
   * - Central-table write
     - all four copies are written at the same edge, never some of them
   * - IDLE write while live slots are in flight
     - live slots keep their codes; idle slots that enter S8 from the edge after
       the write show the new code, and a held idle code is reloaded then
   * - ``rst_n`` during an access
     - committed before the core's reset stop: completes, OKAY; otherwise
       SLVERR, no change
   * - ``axi_rst_n`` during an access
     - no response; the table holds the old or the new value depending on
       whether the core domain had committed it
   * - Access in the first cycle after a reset ends
     - handled normally (a core access gets SLVERR until the AXI domain sees
       the core domain out of reset)

Timing at the ports
-------------------

``span_data``, ``span_valid`` and ``squelch`` arrive up to 5.6 ns after the
rising ``clk`` edge; ``dac_code`` must be valid by 6.2 ns before the next one.
The AXI signals arrive up to 11 ns after the rising ``axi_clk`` edge and are
due 11 ns before the next one. Minimum input and output delays are 0 ns.
