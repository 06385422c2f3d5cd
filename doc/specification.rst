EDC slice specification
=======================

The EDC slice is one of sixteen identical slices of a 10.3125 Gb/s electronic
dispersion-precompensation transmitter. The line word is 128 bits per core
cycle, so each slice owns eight bit-phases of it. Every cycle of the
80.566 MHz core clock the slice takes a 40-bit span of the line word and
produces 32 six-bit DAC codes: two samples for each of its eight bits on each
of the I and Q rails of a nested I/Q Mach-Zehnder modulator.

The block is built on sky130 with the ``sky130_fd_sc_hd`` cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, flat, as one level named
``edc_slice``. Two revisions share one outline, one pin placement and one
latency.

.. list-table::
   :header-rows: 1

   * - Revision
     - Window
     - Partials per sum
     - Use
   * - ``base``
     - 24 bits: 4 tail, 8 + 8 central, 4 tail
     - 4
     - 1,600 ps/nm cards
   * - ``final``
     - 28 bits: 2 outer, 4 tail, 8 + 8 central, 4 tail, 2 outer
     - 6
     - 2,000 ps/nm cards

The revision is chosen by the define ``EDC_FINAL`` (absent for ``base``),
read only in ``edc_pkg``. The top module is ``edc_slice`` in both.

Ports, register map and access rules are in the EDC slice interface
description, and the physical plan in the EDC slice floorplan. This document
gives the function, the pipeline, the clocking, the resets and the budgets.

Function
--------

Window
~~~~~~

``span_data[i]`` is bit *i* of the span, and the slice's own bit *k*
(*k* = 0 to 7) is ``span_data[16+k]``. Output bit *k* reads a window of the
span that starts at ``span_data[k+4]`` in the base revision and at
``span_data[k+2]`` in the final one. The window is cut into the groups below;
each group forms a table address with its lowest span bit as address bit 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Span bits of output bit *k*
     - Address width
     - Table
   * - left outer (final only)
     - ``k+2`` to ``k+3``
     - 2
     - left outer tail table, 4 entries
   * - left tail
     - ``k+4`` to ``k+7``
     - 4
     - left tail table, 16 entries
   * - A
     - ``k+8`` to ``k+15``
     - 8
     - central table A, 256 entries (SRAM)
   * - B
     - ``k+16`` to ``k+23``
     - 8
     - central table B, 256 entries (SRAM)
   * - right tail
     - ``k+24`` to ``k+27``
     - 4
     - right tail table, 16 entries
   * - right outer (final only)
     - ``k+28`` to ``k+29``
     - 2
     - right outer tail table, 4 entries

Span bits 0, 1, 37, 38 and 39 are used by no revision, and bits 2, 3, 35 and 36
only by the final one. All eight output bits share the same tables.

Table entries
~~~~~~~~~~~~~

Every table entry is a 32-bit word of four signed (two's complement) 8-bit
partials.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - I rail, sample 0
   * - 15:8
     - I rail, sample 1
   * - 23:16
     - Q rail, sample 0
   * - 31:24
     - Q rail, sample 1

Sums
~~~~

For each output bit, sample and rail, the partials of that field from every
table that the window addresses are added exactly: four partials in the base
revision (A, B, left tail, right tail) and six in the final one (the two outer
tails as well). The exact sum lies in -512 to +508 (base) or -768 to +762
(final), and is saturated to the 10-bit range -512 to +511.

Linearizer
~~~~~~~~~~

Each rail has a piecewise-linear map of ``NSEG`` segments (``NSEG`` = 16;
32 and 64 are legal settings of the package parameter). Let ``SEGW`` =
log2(``NSEG``) and ``OFFW`` = 10 - ``SEGW``. The saturated sum *x* is offset
to ``u = x + 512`` (0 to 1023). The top ``SEGW`` bits of *u* select the
segment *s*, and the low ``OFFW`` bits are the offset *o* within it.

Each segment holds a signed 14-bit base *b* and a signed 12-bit slope *m*,
both in units of 1/64 DAC LSB. The slope is the rise across the whole segment,
so the same table values describe the same curve at any ``NSEG``. The mapped
value and the code are

* ``v = b * 2**OFFW + m * o`` (exact, signed),
* ``code = clamp(floor((v + 2**(OFFW+5)) / 2**(OFFW+6)), 0, 63)``.

The division rounds half up, and the clamp limits the code to the 6-bit DAC
range.

Idle slots
~~~~~~~~~~

A slot is *live* when ``span_valid`` is 1 and ``squelch`` is 0 in the cycle
the span register takes it, and the core domain is out of reset. A slot that
is not live leaves the pipeline as the rail's idle code on all 16 lanes of the
rail, at the same latency as a live slot. The idle codes are the values of the
IDLE register in the cycle before the slot enters the DAC code register.

Output word
~~~~~~~~~~~

Lane *n* = 2 *k* + *s* carries sample *s* of output bit *k*.

.. list-table::
   :header-rows: 1

   * - Bits of ``dac_code``
     - Contents
   * - ``6n+5 : 6n`` (*n* = 0 to 15)
     - I rail code of lane *n*
   * - ``96+6n+5 : 96+6n``
     - Q rail code of lane *n*

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The slice accepts one span in every core cycle and never stalls. The span
register (S0) takes the span at core edge *t*; the DAC code register (S8)
takes its codes at edge *t* + 8, so ``dac_code`` shows them from edge *t* + 8
until edge *t* + 9. The latency is exactly 8 cycles in both revisions.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Logic ahead of it
   * - S0
     - span register (``span_data``, ``span_valid``, ``squelch``)
     - input buffers
   * - S1
     - bank address and chip-select registers; span copies for the tails
     - window bit select
   * - S2
     - SRAM input registers (inside the macro); span copies for the tails
     - address wires
   * - S3
     - read capture registers (16 x 32 bits); span copies for the tails
     - SRAM read after the falling edge
   * - S4
     - first level of the sum, A + B (32 x 9 bits); tail sums
     - two-operand add per field; 16:1 (final also 4:1) tail reads and the sum
       of the tail partials
   * - S5
     - full sums, saturated to 10 bits
     - add of the tail sum, saturation
   * - S6
     - segment base, and slope times the low and the high half of the offset
     - ``NSEG``:1 segment select, two short multiplies
   * - S7
     - mapped value ``v``
     - sum of the base and the two products
   * - S8
     - DAC code register
     - rounding and clamp

The tail sum is 9 bits wide in the base revision and 10 in the final one, and
the full sum before saturation 10 and 11 bits, so saturation always sees the
exact sum.

Each stage carries two flags with its slot: *live* and *unsquelched*
(``squelch`` was 0, whether or not the span was valid). The flags are never
clock gated. The data registers of each stage sit behind a clock gate enabled
by the live flag of the slot entering the stage, so a squelched slice with the
clock running toggles almost nothing. The DAC code register is enabled when a
live slot enters it, when a live slot leaves it, and in the cycle after an
IDLE write, so it loads the idle codes once and then holds them. The SRAM
chip-select registers follow the same rule, so squelch deselects every SRAM.

Central table banks
~~~~~~~~~~~~~~~~~~~

Each central table is held in four macros (copies 0 to 3), and both ports of
every macro are read in each live cycle, one output bit on each port. Port 0
is shared with table load; port 1 is read only.

.. list-table::
   :header-rows: 1

   * - Instance
     - Table, copy
     - Port 0 serves bit
     - Port 1 serves bit
   * - ``u_bank_a0``
     - A, 0
     - 0
     - 1
   * - ``u_bank_a1``
     - A, 1
     - 2
     - 4
   * - ``u_bank_a2``
     - A, 2
     - 3
     - 5
   * - ``u_bank_a3``
     - A, 3
     - 6
     - 7
   * - ``u_bank_b0``
     - B, 0
     - 0
     - 2
   * - ``u_bank_b1``
     - B, 1
     - 1
     - 3
   * - ``u_bank_b2``
     - B, 2
     - 4
     - 6
   * - ``u_bank_b3``
     - B, 3
     - 5
     - 7

The assignment follows the floorplan: the A and B buses that meet in one
channel between two macros serve the same output bit.

The macro registers its inputs on the rising edge and drives read data after
the falling edge. The bank address registers (S1) therefore have a full cycle
to the macro, and the read capture registers (S3) half a cycle from the macro's
data pins. In ``test_mode`` every macro is deselected and the read capture
registers hold their value, so no unknown SRAM output enters the scan chains.

Register tables
~~~~~~~~~~~~~~~

The tail tables are held in two halves. The I half holds bits 15:0 of every
entry and feeds only the I sums, and the Q half holds bits 31:16 and feeds
only the Q sums. Each half carries its own copy of the span's tail bits from
S1 to S3 and reads its tables into the tail sums of S4, so the halves share
no logic and can be placed apart. The outer tail tables of the final revision
are split in the same way. Each half holds its 16 bits of the eight outer
entries, and its span copy carries the outer bits as well.

Each linearizer holds its segment table twice. Copy 0 serves lanes 0 to 7 and
copy 1 lanes 8 to 15. Every write goes to both copies at the same edge, and a
read returns copy 0. Copy 1 has no read-back multiplexer, so it can be checked
only through lanes 8 to 15. Until a segment is written, the two copies hold
unrelated power-up values, as the four copies of a central table do.

The register file gives each tail half and each linearizer a copy of the entry
index of its own. All four copies are loaded with the command registers, at
the edge that decides the access, by every request that reaches the core
domain, whichever register it addresses and whether or not it is committed.
Each unit decodes its entry write strobes and its read-back select from its
own copy, next to its tables, so no decoded line runs between units. The
copies are kept as separate registers because synthesis would otherwise merge
the four decoders into one. The four decoders are those of the two tail halves
and the two linearizers. A tail half decodes the left and right tail entries
and, in the final revision, the outer ones. A linearizer decodes each segment
once for both of its copies.

The write enables and strobes are not registers. One write enable serves both
tail halves, and each linearizer has its own. All four units take the write
word from the command register. In the cycle after the commit edge (see
Table load) the write enable is decoded from the commit register and the
command registers, and each unit decodes its strobes from its write enable and
its index copy. Each strobe enables the clock gate of its entry, so the entry
loads at the edge after the commit edge.

During global placement each linearizer, with both copies, its decoder and
its read-back multiplexer, is held to one box at the corner of the east column
by its own DAC pins (EDC slice floorplan, Unit regions). The copies have no
boxes of their own, so the placer decides where each stands within the box,
and the decoder's strobe lines run to the clock gates of both copies. The
index copies are registers of the register file, which is held to no box.

Table load
----------

The register file performs table accesses only while the *load window* is
open. The window is open when no unsquelched slot, valid or not, occupies any
stage from S0 to S7. It opens eight cycles after ``squelch`` rises and closes
at the edge at which an unsquelched slot enters S0. The last reads of a slot
are the linearizer tables, read into S6, so no slot in flight reads a table
that is written in the window.

A table access is *committed* at a core edge at which

* the load window is open before the edge, and stays open after it, that is,
  the span register takes a squelched slot (or none, under the reset stop) at
  that edge,
* the core domain is not in reset, as seen by its own reset stop (see Resets).

A committed write changes the table; an access that reaches the core domain
when these conditions do not hold is rejected, ends with SLVERR and changes
nothing. Whether an access is committed is decided at the first core edge
after its request reaches the core domain, and nothing that happens later
(a squelch edge, either reset) undoes a committed write or stops it from
completing.

* A register-table write (tail, outer tail, linearizer) takes effect at the
  edge after the commit edge. It must set all four byte strobes. The AXI
  domain answers any other strobe (``4'b0011``, ``4'b1100`` or ``4'b0001``,
  for example) with SLVERR and does not forward the write, so a tail or outer
  tail write always writes both halves of its entry at the same edge. A
  linearizer write stores bits 13:0 of the word as the base and bits 27:16 as
  the slope, in both copies. The other bits are not stored and read as 0, so
  a read returns the two fields without sign extension.
* A central-table write goes to port 0 of all four copies: the port 0 control
  registers take it at the edge after commit, and the macros write it at the
  edge after that. The byte strobes of the write become the macro's write mask.
* A central-table read uses port 0 of the copy that CONTROL selects; the data
  are captured three edges after commit. A register-table read is captured at
  the edge after commit.

Because every access that touches a table or port 0 happens within two edges
after a commit edge, and a slot that enters S0 after the commit edge reaches
port 0 (S1 to S2) and the register tables (S4, S6) only later, a running
datapath and a table access never meet on a resource.

An IDLE write needs the core domain but not the load window. It takes effect
at the edge after its commit edge, as a register-table write does.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - 12.412 ns
     - line rate over 128
   * - ``axi_clk``
     - ``axi_clk``
     - 24.824 ns
     - ``clk`` divided by 2 from the same root; every rising edge of
       ``axi_clk`` coincides with a rising edge of ``clk``

The two clocks are synchronous, so data paths between them are ordinary
single-cycle paths (12.412 ns in both directions) and need no synchronizer.
Requests from the AXI domain to the core domain and completions back cross as
toggles, compared against a copy in the receiving domain, so each transfer is
seen exactly once whichever ``clk`` edge it starts on.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 12.412 ns and 24.824 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns (20 MHz), in phase
   * - ``capture``
     - 0
     - 1
     - both 50 ns, in phase

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
both resets directly, every SRAM is deselected, and the read capture registers
hold.

Resets
------

Each domain has its own active-low reset: ``rst_n`` for the core domain and
``axi_rst_n`` for the AXI domain. Each is asserted asynchronously and released
through a two-flop reset synchronizer (``edc_reset_sync``). Both clocks must
run while either reset is asserted.

The storage of every table (SRAM contents, tail and linearizer registers) has
no reset and keeps its contents through either reset.

Registers that control a table write (the request and completion toggles, the
commit register, the command registers, the port 0 controls, the units' index
copies and the load window flags) have no asynchronous reset, so no reset edge
can reach a write that is under way or split a write between the four copies.
The table write enables and strobes are decoded from these registers and hold
no state of their own. The core domain stops them through its *reset stop*, a
two-flop synchronous copy of its own reset, and the AXI domain through a
two-flop copy of its reset synchronizer's output. While both domains are
stopped and no access is in flight, the request and completion toggles are
cleared to 0, which also gives them a known value after power-up.

IDLE, which the AXI domain reads directly, has no asynchronous reset either:
the reset stop loads its reset value at ``clk`` edges. Its outputs reach the
AXI read data register on timed paths of the related clocks, so a read of
IDLE returns a value that IDLE holds, never a mix of two. No other register
cleared by one domain's reset is captured by the other domain's clock, except
through the core reset's synchronizer on ``axi_clk``.

The reset stop asserts at the second ``clk`` edge after ``rst_n`` falls and
releases at the second edge after the core reset synchronizer releases (the
fourth after ``rst_n`` rises). At each edge while it is asserted, the
core-domain registers above behave as follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - Under the reset stop
   * - commit register
     - Cleared to 0 at the first edge after the stop asserts, and then held
       at 0. An access committed up to the edge at which the stop asserts
       still completes.
   * - port 0 chip selects and write enable
     - Set to deselected and reading, once a committed access has left
       port 0.
   * - load window flags
     - Filled with squelched slots, one at each edge, so the window is open
       from the eighth edge after the stop asserts.
   * - command registers and index copies
     - Held. They load only when a request reaches the core domain, which
       can also happen during the stop (the request is then rejected).
   * - port 0 address, write data and mask
     - Held. They load only when a live slot or a committed central-table
       access enters port 0.
   * - IDLE
     - Loaded with its reset value, 0x2020, at every edge from the first edge
       after the stop asserts.

The held registers keep their last values through either reset, and after
power-up they are unknown until the first access or slot loads
them. No table changes on that account, because every write needs the commit
register.

Core reset alone (``rst_n``)
  The live flags and the DAC code register are cleared at once, so
  ``dac_code`` shows the reset idle code (``6'h20`` on every lane), and IDLE
  takes its reset value at the first edge after the stop asserts. No span is
  accepted while the reset or its stop is asserted: such slots are not live,
  and from the first edge after the stop asserts they are not unsquelched
  either. The first span accepted is the one taken at the fifth ``clk`` edge
  after ``rst_n`` rises. Any access that needs the core domain and reaches it
  during the reset stop is rejected with SLVERR; the AXI domain also answers
  such accesses with SLVERR without forwarding them once it sees the core
  reset through its synchronizer. The AXI domain sees the core reset through
  a two-flop synchronizer on ``axi_clk`` from the core reset synchronizer's
  output, and STATUS[2] is that synchronizer's output. A write committed
  before the stop completes with OKAY. An IDLE write committed after
  ``rst_n`` falls and before the stop asserts completes with OKAY, and IDLE
  holds its reset value from the first edge after the stop asserts; a write
  committed at the edge before the stop asserts shows in IDLE for one ``clk``
  cycle before that. AXI-domain registers stay accessible.

AXI reset alone (``axi_rst_n``)
  The AXI4-Lite interface drops every ready and valid signal and accepts
  nothing. An access in flight is discarded without a response: if the core
  domain has already committed it, the table holds the new value, otherwise
  the old one. CONTROL returns to 0. The core domain keeps transmitting, and
  IDLE keeps its value. The payload is registered at the handshake edge. An
  AXI reset asserted before the next ``axi_clk`` edge drops the request, and a
  later one does not (one asserted within the setup window of that edge may
  fall either way). A request reaches the core domain at the third
  ``axi_clk`` edge after its handshake edge and is decided at the seventh
  ``clk`` edge after it. The request waits because a reset that asserts at
  the edge that loads the payload can leave it partly loaded.

Both resets
  Each domain behaves as above.

Minimum length
  Each reset must stay asserted for at least 3 ``axi_clk`` cycles (6 ``clk``
  cycles) with both clocks running. A request that reaches the core domain is
  answered within 5 ``clk`` cycles, and the AXI domain discards completions
  for as long as it is in reset, so after that time no stale completion can
  answer an access made after the release.

An access may be started in the first ``axi_clk`` cycle after the AXI reset
synchronizer releases. A core access started before the core domain's release
reaches the AXI domain gets SLVERR.

Timing budgets
--------------

All figures are at the slow corner (ss, 1.60 V, 100 C) with 5% on-chip
variation, 0.37 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Consequence
   * - input to span register
     - 12.412 - 5.6 - 0.37 = 6.44 ns
     - the span register sits at the west pins
   * - DAC code register to output
     - 12.412 - 6.2 - 0.37 = 5.84 ns
     - the DAC code register sits at the east pins
   * - AXI in and out
     - 24.824 - 11.0 - 0.37 = 13.45 ns
     - the register file sits at the north pins, with room to spare
   * - between ``clk`` and ``axi_clk``
     - 12.412 - 0.37 - 0.5 = 11.54 ns
     - single-cycle paths, with 0.5 ns of pin-to-pin skew allowed either way
   * - SRAM read
     - 6.206 - 0.37 - access time, about 5 ns
     - capture registers within 50 um of the ``dout`` pins
   * - SRAM address and control
     - a full cycle
     - registers beside the macro

The two clock pins may be up to 0.5 ns apart at the chip, because ``axi_clk``
reaches each slice through a divider and a branch of its own. Every path
between the two clocks therefore carries 0.5 ns of extra uncertainty for setup
and for hold, and the integration notes give the same figure as a limit.

The SRAM views are typical only. Every figure on an SRAM path is therefore an
estimate: the macros carry a 10% derate, we keep at least 1 ns of setup margin
on the read path, and every SRAM input gets 0.5 ns of extra hold margin for the
slow and fast silicon that the view does not show. The macros' 0.04 ns slew
limit on address and mask pins is met by no cell and is listed in the sign-off
configuration with that reason. Minimum input and output delays are 0 ns, as
no earlier arrival is given.

Clock tree and gating
---------------------

The ``clk`` tree has about 6,000 flip-flop sinks and 16 SRAM clock pins, and
must stay within 3.5 ns of insertion delay and 0.6 ns of skew at the slow
corner. Clock gates (``edc_clock_gate``, a ``sdlclkp`` cell with its test enable
on ``scan_en``) sit at the leaves, one for each group of registers that share
an enable: the data registers of each stage by the live flag of the slot
entering it, the table registers by their write strobe, and the register file
by its transaction state. Each adder tree has separate gates for its I fields
(north band) and its Q fields (south band), and each unit's copy of the
table-load index has its own gate. The index copies are registers of the
register file, so their gates are placed with them, not beside the units. At
least 90% of the flip-flops sit behind a gate. The SRAM clock pins are ungated and balanced
with the capture registers. The ``axi_clk`` tree is balanced to the insertion
delay of the ``clk`` tree.

The ``clk`` tree is built in these steps:

* Trunk. An H-tree of ``clkinv_16`` from the pin at the middle of the north
  edge to 16 taps, one at the centre of each cell of a 4 x 4 grid over the
  core. The stem runs from the pin to the core centre, and each level halves
  the cells along their longer side. Branches of one level have the same
  length and the same cells, so every tap is reached through six inverters at
  nearly the same time. The trunk is routed on met4 and met5 with doubled
  spacing, and met4 at double width.
* Leaves. Each tap drives a ``clkbuf_16`` for each group of at most 12 gates
  and SRAM clock pins within 200 um, placed at its group. Registers without a
  gate hang on leaves of their own. A tap with more than 10 leaves gets copies
  beside it on its own input, one for each further group of at most 10 leaves.
* Gates. A gate whose registers spread over more than 100 um, or that has
  more than 10 of them, is copied once for each group, and each copy stands at
  its group. A copy that drives more than four registers is a
  ``sdlclkp_4``. Equivalence covers the copies.
* Leaf gates. A leaf that drives clock gates alone, none of them a read
  capture gate, gets a ``sdlclkp_4`` in front of it where its gates are
  reached at least 0.2 ns before the leaf target. Its enable is the OR of its
  gates' enables and its test enable the OR of theirs, so it is open whenever
  one of its gates is, and a squelched slot stops the leaf buffer, its net and
  its gates' clock pins too. The leaf target is the latest leaf's mean arrival
  at the placement estimate or 2.92 ns, whichever is later; a leaf gate that
  brings its leaf past the target is taken out again.
* Balance. Delay cells (``clkbuf_2``, about 0.2 ns) go in front of each leaf
  (behind its leaf gate, where it has one) whose registers are reached before
  the leaf target.

After routing, the repair on the routed wires balances the leaves once more
on the extracted arrivals while the skew lies over 0.45 ns or the latest
register past 3.45 ns. A leaf among the latest loses the delay cell next to
it and a leaf among the earliest gains one, where the other end of the leaf
stays inside the arrivals and its registers keep their setup slack. While the
latest register lies past 3.45 ns, a leaf among the latest that has a leaf
gate and no delay cell loses its gate instead (and gains a delay cell where
it would otherwise come first).

The budget at the slow corner, from the cell and wire delays (midway between
early and late) of the latest register's clock path on the routed layouts of
release 1.2 (pass 37 of the record "IDLE reset crossing and the targets'
power corner"; base 3.351 ns, final 3.444 ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (ns)
     - Final (ns)
     - Budget (ns)
   * - pin to tap output (six ``clkinv_16``, or five and a tap copy)
     - 2.08
     - 2.21
     -
   * - tap output to leaf input (tap net, leaf gate or delay cells)
     - 0.55
     - 0.52
     -
   * - pin to leaf input, the two above
     - 2.62
     - 2.73
     - 2.73
   * - leaf buffer
     - 0.29
     - 0.29
     - 0.30
   * - gate
     - 0.43
     - 0.42
     - 0.45
   * - gate to register
     - 0.00
     - 0.00
     - 0.02
   * - total
     - 3.35
     - 3.44
     - 3.50

The delay cells and leaf gates balance the trunk and tap stage against the
second stage, so the two share one budget. The leaf target of 2.92 ns, later
than before so that more leaves have room for a gate, leaves no reserve; the
routed balance acts while the latest register lies past 3.45 ns.

Squelched idle standard-cell power, with the clock running, must stay within
15% of the power at full load at ss, 1.60 V, 100 C (slow cell views and slow
extraction). The workload run of the testbench gives both windows.

Test
----

The block has full scan. Every flip-flop becomes a scan flip-flop after the
floorplan, and eight chains are stitched by location after the first global
placement. No chain mixes the two clock domains, so the ``axi_clk`` flops (101)
form one short chain and the ``clk`` flops seven chains that differ by one flop
at most. No chain ends on a synchronizer's first stage.

In ``test_mode`` the SRAMs are deselected and the read capture registers hold
their scanned value. The reset synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` reach the registers directly. The tester holds both resets
released while either test clock pulses and applies a reset only with both
clocks stopped. The logic in front of the SRAM inputs (bank address,
chip-select, write-enable, mask and data registers' fan-out into the macros) is
then not observed by scan. This is a coverage limit of the block.

Size
----

The first synthesis set ``NSEG``: at 32 segments the base revision had 45,866
cells, at 16 it had 32,575, so 16 comes nearest the planned 38,000. With the
linearizer multiply split over two stages the base revision had 33,708 cells
and the final one 38,046 (run synthesis_split). The table copies and tail
halves of the congestion fallback bring them to 34,403 and 39,184, and the
load ports at the tables to 34,647 and 39,035. The RTL of release 1.0, with the
clock gates per rail and per index copy and the change of review case AR-2,
synthesizes to 34,599 (base) and 38,638 (final) cells as sign-off counts
them, with 6,874 and 7,198 flip-flops. The RTL of release 1.2, with the IDLE
registers loaded by the reset stop and ``and2_0`` barred in synthesis, comes
to 34,738 and 38,760 cells, with the same flip-flops.
