EDC slice integration notes
===========================

The chip places sixteen copies of the hard block ``edc_slice``, each owning
eight bit-phases of the 128-bit line word. Each copy takes a 40-bit span on
its west edge and drives 192 bits of DAC codes from its east edge, with its
AXI4-Lite register port, clocks and resets on the north edge. These notes give
what the chip has to provide around each copy. The behaviour at the ports and
the register map are in the EDC slice interface, and the function, clocking
and resets in the EDC slice specification.

Views
-----

The Makefile builds the following views for each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of ``edc_slice``, merged with the standard cells and the eight
       SRAM macros
   * - LEF
     - abstract with outline, pins, obstructions and supply pins
   * - Liberty
     - boundary timing model at the slow corner (ss, 1.60 V, 100 C) and at the
       fast corner used for hold
   * - netlist
     - routed gate-level Verilog, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout, for each corner
   * - SDC
     - one file for each mode: ``func``, ``shift`` and ``capture``
   * - register map
     - EDC slice interface, section Register map, which also gives the
       access rules for table load

The outline is 2166.14 x 1362.72 um, with the core 10.12 um in from the west
and east edges and 10.88 um in from the north and south edges, and it was
fixed at RTL freeze for both revisions.

Both revisions deliver the same set of views under the same names. The cell is
``edc_slice`` in both, with the same outline, pin names, pin shapes and
latency, so the chip swaps revisions by replacing the views, with no change to
its netlist, floorplan or DAC alignment. Chip timing is then run again on the
new Liberty and SPEF. Nothing in a view's names tells the
revisions apart, so all views must come from one revision's build. Software
finds the fitted revision in the ID register (1 for base, 2 for final). The
outer tail tables exist only in the final revision, and in the base revision
an access to them ends with SLVERR.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``span_data[39:0]``, ``span_valid``, ``squelch`` (42 pins)
     - spread over the middle of the edge
   * - east
     - ``dac_code[191:0]``
     - along the edge in code order
   * - north
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n`` and the 106 ``s_axi_*``
       signals
     - middle of the edge
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - along the edge

Pins are on met2 and met3, and the LEF gives their positions. The slice routes
signals on met1 to met5 and its power grid on met4 and met5, so chip wiring
goes around it. The input and output delays that the slice was built for are
in the EDC slice interface, section Timing at the ports. Its constraints also
take every input as driven by a ``sky130_fd_sc_hd__buf_4`` at the slice edge
and every output as loaded by about 10 fF, so a longer wire on either side
must be buffered at the edge.

Latency
-------

A span that the slice takes at ``clk`` edge *t* shows its codes on
``dac_code`` from edge *t* + 8 until edge *t* + 9. The latency is exactly
8 cycles in both revisions, and a squelched or invalid slot leaves as the idle
code with the same latency. All sixteen slices therefore line up behind one
fixed delay in the DAC interface, and a revision swap leaves that delay as it
is.

Clocks
------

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
     - ``clk`` divided by 2, from the same root

Every rising edge of ``axi_clk`` must fall on a rising edge of ``clk``. Data
crosses between the two domains inside the slice as single-cycle paths, with
no synchronizer, so the two clock pins of every slice must also stay close
together. A rising edge may arrive at the ``axi_clk`` pin at most 0.5 ns
before or after the coincident rising edge at the ``clk`` pin, at every
corner and in every mode. The divider and the separate ``axi_clk`` branch
count against that limit.

The slice is timed with this 0.5 ns as extra inter-clock uncertainty for setup
and for hold, in both directions, on top of its own 0.37 ns setup and 0.05 ns
hold uncertainty. Note that these paths lie inside the slice and the Liberty
view does not show them, so chip timing will not flag a skew beyond the
limit. We ask the integrator to check it directly, from the clock arrivals at
the two pins of each of the sixteen slices.

In ``shift`` and ``capture`` both clock pins get 50 ns (20 MHz), in phase.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asserted asynchronously. Release is synchronized inside the
slice by two-flop synchronizers, so it needs no timing relation to the clocks.
Each reset must stay asserted for at least 3 ``axi_clk`` cycles (6 ``clk``
cycles), with both clocks running throughout.

Either reset may be asserted alone. The table contents survive both. While
the core domain is in reset, ``dac_code`` shows the idle code ``6'h20`` on
every lane, IDLE returns to its reset value, and accesses that need the core
domain end with SLVERR (STATUS bit 2 reads 1 until the AXI domain sees the
core out of reset). An AXI reset alone leaves the core transmitting. The EDC slice
specification, section Resets, gives the full behaviour, including an access
in flight.

Table load
----------

The tables have no reset, so their contents are undefined at power-up and
software must load every table before the first unsquelched span. Table
accesses are only performed while the slice is squelched:

#. Assert ``squelch``.
#. Wait until STATUS bit 1 (load window open) reads 1, eight ``clk`` cycles
   after ``squelch`` rises.
#. Write the tables. A write that ends with SLVERR changed nothing and can be
   repeated.
#. Release ``squelch``.

IDLE can be written at any time while the core domain is out of reset.

Supply
------

The slice's grid has met1 rails, met4 straps running north to south and met5
straps running west to east across the full width. The chip must bring a
supply trunk for each rail along the west edge and along the east edge of
every slice, joined to both ends of every met5 strap. The slice is signed off
with those strap ends as its only sources. A slice fed from one edge only, or
through a neighbouring slice, sees a much larger drop than was checked.

Static drop is limited to 3% of the supply on each rail, from the chip's
supply to the cells, and the drops of the chip and the slice add. The slice's
grid is designed for 2% (36 mV at 1.80 V) and signed off against 3%, which
leaves the chip 1% (18 mV) from its supply to the slice edges. Once the
sign-off IR-drop run has measured the slice, the chip's share is 3% less that
figure.

The ground rail carries the same current as the power rail. With the current
split evenly between the two edges, each edge of each rail carries

``I_edge = (8 * P_sram + P_cells) / (2 * V_DD)``

where ``P_sram`` is the power counted for each SRAM, ``P_cells`` the
standard-cell power at full load and ``V_DD`` the supply of the IR-drop run.
The east edge takes more than half of the standard-cell current, because the
linearizers, tail lookups and second tree level, most of the cell area, are
placed in the east. No edge can carry more than the whole current,
``(8 * P_sram + P_cells) / V_DD``, so a trunk sized for that is safe whatever
the split. A trunk that runs past several slices carries the sum of their edge
currents.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Basis
   * - ``P_sram``
     - 8 mW, 64 mW for the eight SRAMs
     - the figure that the requirements count for each SRAM (its view is
       typical only)
   * - ``V_DD``
     - 1.80 V
     - typical corner, at which the IR-drop run is done
   * - SRAM current, whole slice
     - 35.6 mA per rail
     - 64 mW / 1.80 V
   * - SRAM current at each edge
     - 17.8 mA per rail
     - even split
   * - ``P_cells``
     - to be filled from the sign-off power run
     - workload run on the final netlist, full load
   * - current at each edge
     - to be filled from the sign-off power run
     - formula above

These figures are estimates from the plan. The standard-cell power is measured
by the workload run on the final netlist, which has not been run yet, so we
could not compute the full edge current. Until then only the SRAM part of it
is known.

Test mode and scan
------------------

The slice has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, and
no chain mixes the two clock domains. The chain lengths follow from the
delivered netlist.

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

``scan_en`` and ``test_mode`` must be held at 0 in functional use. In
``test_mode`` the reset synchronizers are bypassed, so the tester drives both
resets directly. It must assert and release them with both clocks stopped and
hold them released while either test clock pulses, and the test constraints
time the block that way. Every SRAM is deselected. Scan therefore does not observe the SRAMs or the logic in front
of their inputs. The register port can write and read back every copy of the
central tables (CONTROL selects the copy that reads return), which covers them
in a functional test.

``scan_in`` may arrive up to 5 ns after a test clock edge, and ``scan_out`` is
valid at least 5 ns before the next one.
