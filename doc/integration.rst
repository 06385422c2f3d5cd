===========================
EDC slice integration notes
===========================

The chip places sixteen copies of the hard block ``edc_slice``. Each copy owns
eight bit-phases of the 128-bit line word. It takes a 40-bit span on its west
edge and drives 32 six-bit DAC codes from its east edge. The register port,
clocks and resets are on the north edge and the test pins on the south edge.
The block comes in two revisions, ``base`` and ``final``, with one outline,
one pin placement and one latency. The function, clocking and resets are
defined in the EDC slice specification, and the ports and registers in the EDC
slice interface. These notes give what the chip must provide around each copy.

Outline and pins
================

The block is 2166.14 x 1362.72 um. The abstract obstructs every layer from
li1 to met5 over the whole outline, so chip wiring goes around the block.

Signal pins are on met2 along the north and south edges and on met3 along the
west and east edges. The supply pins are the ends of the met5 straps on the
west and east edges.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
     - Placement
   * - north
     - met2
     - 110
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n`` and the 106 ``s_axi_*``
       signals
     - 1.84 um apart, centred on the die, clocks and resets in the middle
   * - south
     - met2
     - 18
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - one scan pair in each eighth of the edge, test controls at the centre
   * - east
     - met3
     - 192
     - ``dac_code[191:0]``
     - 6.80 um apart in code order, ``dac_code[0]`` at the north end
   * - west
     - met3
     - 42
     - ``squelch``, ``span_valid``, ``span_data[39:0]``
     - 1.36 um apart from north to south, centred at y 654.5 um
   * - east and west
     - met5
     - 2
     - ``VDD``, ``VSS``
     - 24 shapes for each net, 12 on each edge (see Supplies)

Every pin shape with its side, layer and centre is listed in the section Pins
of edc_slice at the end of these notes. That section is
``doc/pin_table.rst``, which ``scripts/pin_table.py`` generates from the LEF
abstract of the base revision (``make pin-table``). ``make pin-table-check``
fails when the committed table differs from the abstract. The final revision
has the same pins.

The block was built with every input driven by a ``sky130_fd_sc_hd__buf_4``
at its edge and every output loaded by about 10 fF. A longer wire on either
side must be buffered at the edge. The port budgets are given in the EDC slice
interface, section Timing at the ports. They count from the clock edge at a
reference register inside the block, one near the mean clock arrival of its
tree, and not from the clock pin.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
   * - ``clk``
     - 12.412 ns (80.566 MHz)
     - line rate over 128
   * - ``axi_clk``
     - 24.824 ns (40.283 MHz)
     - ``clk`` divided by 2 from the same root

Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
Data crosses between the two domains inside the block as single-cycle paths,
with no synchronizer. A rising edge may therefore arrive at the ``axi_clk``
pin at most 0.5 ns before or after the coincident rising edge at the ``clk``
pin, at every corner and in every mode. The divider and the separate
``axi_clk`` branch count against this limit. The block is timed with the
0.5 ns as extra inter-clock uncertainty for setup and hold in both
directions. These paths are inside the block and the Liberty models do not
show them, so chip timing will not flag a skew beyond the limit. The chip
must check it directly from the clock arrivals at the two pins of each of the
sixteen slices.

In the ``shift`` and ``capture`` modes both clock pins get one 50 ns (20 MHz)
clock, in phase.

For chip clock balancing, each clock pin leads into the block's own tree with
the insertion delay below. It is taken from the clock pin to the latest
register clock pin (SRAM clock pins included), midway between early and late
arrival, on the extracted layouts of release 1.2. The two revisions have
different trees, so a chip that swaps revisions balances its clocks again.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - base
     - 3.351
     - 1.848
     - 1.250
   * - ``axi_clk``
     - base
     - 3.184
     - 1.724
     - 1.143
   * - ``clk``
     - final
     - 3.444
     - 1.902
     - 1.287
   * - ``axi_clk``
     - final
     - 3.107
     - 1.673
     - 1.106

The corners are slow (ss, 1.60 V, 100 C), typical (tt, 1.80 V, 25 C) and fast
(ff, 1.95 V, -40 C).

DAC interface
=============

The block accepts one span in every ``clk`` cycle and never stalls. Its own
eight bits are ``span_data[23:16]``, and the 16 bits on each side are their
neighbours in the line word. ``span_valid`` and ``squelch`` apply to the span
of the same cycle.

Lane *n* = 2 *k* + *s* carries sample *s* of the slice's bit *k*.

.. list-table::
   :header-rows: 1

   * - Bits of ``dac_code``
     - Contents
   * - ``6n+5 : 6n`` (*n* = 0 to 15)
     - I rail code of lane *n*
   * - ``96+6n+5 : 96+6n``
     - Q rail code of lane *n*

A span that the block takes at ``clk`` edge *t* shows its codes on
``dac_code`` from edge *t* + 8 until edge *t* + 9. The latency is exactly
8 cycles in both revisions. A squelched or invalid slot leaves as the idle
code with the same latency.

The chip presents the spans of one line word to all sixteen slices at the same
``clk`` edge. Every slice then drives the codes of that word from the same
edge eight cycles later, so the DAC interface applies one fixed delay of
8 cycles to all sixteen. A revision swap leaves this delay unchanged.

Resets
======

``rst_n`` resets the core (``clk``) domain and ``axi_rst_n`` the AXI
(``axi_clk``) domain. Both are active low and asserted asynchronously. Release
passes through a two-flop synchronizer inside the block, so it needs no timing
relation to the clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
   * - ``rst_n``
     - core (``clk``)
     - 3 ``axi_clk`` cycles (6 ``clk`` cycles)
   * - ``axi_rst_n``
     - AXI (``axi_clk``)
     - 3 ``axi_clk`` cycles (6 ``clk`` cycles)

Both clocks must run while either reset is asserted. Either reset may be
asserted alone, and the table contents survive both. At power-up the resets
may come in either order. Four-state simulation shows the request and
completion toggles known only after both resets have been asserted together.

A core reset alone has these effects:

* ``dac_code`` shows the idle code ``6'h20`` on every lane at once, and IDLE
  returns to its reset value within three ``clk`` edges.
* No span is accepted until the core domain has left reset.
* An access that needs the core domain ends with SLVERR. STATUS bit 2 reads 1
  until the AXI domain sees the core domain out of reset. A table write that
  was committed before the reset reached the core domain completes with OKAY.
* The AXI domain stays accessible (ID, STATUS, CONTROL and reads of IDLE).

An AXI reset alone has these effects:

* The AXI4-Lite port drops every ready and valid signal and accepts nothing.
* An access in flight is discarded without a response. The table holds the
  new value if the core domain had committed the access, and the old value
  otherwise.
* CONTROL returns to 0.
* The core domain keeps transmitting, and IDLE keeps its value.

An access may start in the first ``axi_clk`` cycle after the AXI domain's
synchronizer releases. The full behaviour is given in the EDC slice
specification, section Resets.

Register map and table load
===========================

The source of the register map is the EDC slice interface, section Register
map, which also gives every field, the write strobe rules and the errors. Its
regions are summarized here.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Registers
     - Needs
     - Revisions
   * - 0x000 to 0x3FC
     - TABLE_A, central table A, 256 entries
     - load window
     - both
   * - 0x400 to 0x7FC
     - TABLE_B, central table B, 256 entries
     - load window
     - both
   * - 0x800 to 0x87C
     - TAIL_L and TAIL_R, tail tables, 16 entries each
     - load window
     - both
   * - 0x880 to 0x89C
     - OUTER_L and OUTER_R, outer tail tables, 4 entries each
     - load window
     - final only (SLVERR in base)
   * - 0xA00 to 0xA3C, 0xB00 to 0xB3C
     - LIN_I and LIN_Q, linearizer segments, ``NSEG`` = 16 each
     - load window
     - both
   * - 0xF00 to 0xF0C
     - ID, STATUS, IDLE, CONTROL
     - core domain for IDLE writes
     - both

Software finds the fitted revision in ID bits 15:8 (1 for base, 2 for final).

The tables have no reset, so their contents are undefined at power-up.
Software must load every table before the first unsquelched span. Table
accesses are performed only while the block is squelched:

#. Assert ``squelch``.
#. Wait until STATUS bit 1 (load window open) reads 1, eight ``clk`` cycles
   after ``squelch`` rises.
#. Write the tables. A write that ends with SLVERR changed nothing and can be
   repeated.
#. Release ``squelch``.

Central-table writes honour the byte strobes. Every other writable register
takes whole words only. IDLE can be written at any time while the core domain
is out of reset.

Supplies
========

The grid has met1 rails on every row, met4 straps running north to south and
met5 straps running west to east across the full width. Each met5 strap ends
in a supply pin on the west edge and on the east edge. The chip must bring a
VDD and a VSS trunk along the west edge and along the east edge of every
slice, joined to both ends of every met5 strap. The IR-drop sign-off takes
these strap ends as the only sources. A slice fed from one edge only, or
through a neighbouring slice, sees a larger drop than was checked.

The feed points below are those of the sign-off IR-drop run, in um from the
lower-left corner. The narrow straps lie over the macros' own supply stripes.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap width (um)
     - x, west and east (um)
     - y of the strap centre (um)
   * - VDD
     - 3.2
     - 1.60 and 2164.54
     - 41.94, 195.09, 434.98, 634.68, 753.99, 993.88, 1196.05, 1285.07
   * - VDD
     - 1.74
     - 0.87 and 2165.27
     - 140.75, 609.27, 699.65, 1168.17
   * - VSS
     - 3.2
     - 1.60 and 2164.54
     - 104.06, 315.04, 554.93, 674.24, 873.94, 1113.83, 1240.57, 1329.59
   * - VSS
     - 1.74
     - 0.87 and 2165.27
     - 137.35, 612.67, 696.25, 1171.57

The currents below come from the sign-off IR-drop run of release 1.2 at ss,
1.60 V, 100 C, at the full load of the workload run, summed over the met5
segments that leave each edge's feed points (``scripts/feed_currents.py``).
Each SRAM is counted at its own Liberty power with 8 mW added. The ground rail
carries the same current as the power rail. The split between the edges
depends on where the cells stand, so a trunk sized for the whole slice current
at each edge is safe whatever the split. A trunk that runs past several slices
carries the sum of their edge currents.

.. list-table::
   :header-rows: 1

   * - Rail
     - West edge (mA)
     - East edge (mA)
     - Whole slice (mA)
   * - VDD
     - 47.0 (base), 49.6 (final)
     - 49.5 (base), 50.8 (final)
     - 96.5 (base), 100.4 (final)
   * - VSS
     - 46.5 (base), 49.0 (final)
     - 50.0 (base), 51.4 (final)
     - 96.5 (base), 100.4 (final)

Static drop is limited to 3% of the supply on each rail at ss, 1.60 V, 100 C,
that is 48.0 mV, from the chip's supply to the cells, and the drops of the
chip and the slice add. The chip may use what the slice leaves of the 3%.
The figures are the final revision's from the same run, the larger of the
two (base 1.58% and 1.61%).

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice, strap ends to cells
     - Left to the chip, supply to strap ends
   * - VDD
     - 1.59% (25.5 mV)
     - 1.41% (22.5 mV)
   * - VSS
     - 1.63% (26.1 mV)
     - 1.37% (21.9 mV)

Test
====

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
     - both 50 ns, in phase
   * - ``capture``
     - 0
     - 1
     - both 50 ns, in phase

``scan_en`` and ``test_mode`` must be held at 0 in functional use.

The block has full scan in eight chains, each from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes the two clock domains. One chain holds every
flop of the ``axi_clk`` domain, and the ``clk`` flops are split over the other
seven, which differ by one flop at most.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, base
     - Flops, final
   * - ``scan_in[3]`` (base), ``scan_in[4]`` (final)
     - ``axi_clk``
     - 101
     - 101
   * - the other seven
     - ``clk``
     - 967 or 968
     - 1,013 or 1,014

``scan_in`` may arrive up to 5 ns after a test clock edge, and ``scan_out`` is
valid at least 5 ns before the next one. In the test modes every other port
has the same 5 ns at each end of the 50 ns cycle.

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
both resets directly. It must assert and release them with both clocks
stopped and hold them released while either test clock pulses. Every SRAM is
deselected and the read capture registers hold their value. Scan therefore
does not observe the SRAMs or the logic in front of their inputs. The register
port can write and read back every copy of the central tables (CONTROL selects
the copy that reads return), which covers them in a functional test.

Hand-off views
==============

``make handoff VARIANT=base`` or ``VARIANT=final`` gathers the views of one
revision from its signed-off layout in ``build/base/handoff`` or
``build/final/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``edc_slice.gds``
     - layout merged with the standard cells and the eight SRAM macros
   * - ``edc_slice.lef``
     - abstract with outline, pins, supply pins, antenna data and
       obstructions
   * - ``edc_slice_slow.lib``, ``edc_slice_typical.lib``,
       ``edc_slice_fast.lib``
     - timing model at each corner, written in the ``func`` mode on that
       corner's parasitics
   * - ``edc_slice.v``
     - routed netlist with the scan chains stitched, without supply
       connections
   * - ``edc_slice_pg.v``
     - the same netlist with every cell and macro connected to ``VDD`` and
       ``VSS``, without fill, tap and decap cells
   * - ``edc_slice_slow.spef``, ``edc_slice_typical.spef``,
       ``edc_slice_fast.spef``
     - parasitics of the routed layout at each corner
   * - ``edc_slice.func.sdc``, ``edc_slice.shift.sdc``,
       ``edc_slice.capture.sdc``
     - the block's constraints for each mode
   * - ``MANIFEST.txt``
     - revision, commit, size and SHA-256 of every file

Each SDC is self-contained. The files that it sources are written in place,
and the port budgets are resolved to a reference register on this layout, the
one nearest the mean clock arrival at all three corners. The sign-off run
picks its reference register for each corner, so at one corner it may use a
different register.

All views must come from one revision's build, since nothing in their names
tells the revisions apart. The MANIFEST names the revision.

Note the following about the views:

* The SRAM has a typical-only Liberty view, which stands in at the slow and
  fast corners. SRAM paths timed at those corners are therefore estimates.
  The block's constraints give the macros a 10% derate and every SRAM input
  0.5 ns of extra hold margin for this reason.
* The LEF marks ``clk`` and ``axi_clk`` as USE SIGNAL, while the Liberty
  models mark them as clocks. A chip flow that takes its clock pins from the
  LEF must be told about them.
* The two revisions differ in the antenna data of their LEF, so a chip that
  swaps revisions runs its antenna check again.
* The two revisions keep the same outline, pins and latency, which
  ``make same-outline`` checks on the routed layouts and the sign-off reports
  of both. The netlist, Liberty, SPEF and clock insertion delays differ, so
  after a swap the chip runs its timing again on the new views.

.. include:: pin_table.rst
