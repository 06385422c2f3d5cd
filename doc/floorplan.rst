EDC slice floorplan
===================

The slice is a flat block of 2166.14 x 1362.72 um. Its core of 4665 sites by
493 rows (2145.90 x 1340.96 um, 1.6:1) lies 10.12 um in from the west and east
edges of the die and 10.88 um in from the north and south edges, whole sites
and rows from the die corner. Data enters at the west edge and leaves at the
east edge, so the die is wider than tall.
The eight SRAM macros stand in two rows of four in the middle of the core, and
the standard cells fill the columns, channels and bands around them.

All coordinates below are in um from the lower left corner of the die. The
flow's settings hold the chosen sizes, and the floorplan script derives every
position from them and from the macro's own view.

Outline
-------

The outline was fixed at RTL freeze. Until then we used a trial core of
2040.10 x 1275.68 um, in which the routed base revision filled 559,717 um2 with
standard cells (taps and buffers included, fill left out), 52.0% of the trial
core less the macros. The final revision's synthesized cell area is 10.7%
larger than the base's (390,029 against 352,335 um2). With every cell but the
trial core's taps (16,700 um2) grown by that ratio, a routed final needs about
618,000 um2, and at 46% that is about 1,343,000 um2 beside the 1,525,700 um2
of macros. Rounded up to whole rows and sites at 1.6:1, this gives a core of
493 rows by 4665 sites (2145.90 x 1340.96 um), with 1,351,866 um2 beside the
macros.

The first routed base in this core came to 40.6% (549,165 um2). The figure for
the final revision will come from its own routed run.

Macro grid
----------

The macro is 479.78 um wide and 397.5 um tall. Its port 0 data pins
(``dout0``, ``din0``, ``wmask0``, ``addr0[0]``, ``clk0``) lie on one long
edge and its port 1 data pins on the other. ``addr0[7:1]``, ``csb0`` and
``web0`` are on one short edge, the control edge, and ``addr1`` is spread over
both long edges and the other short edge, near the far corners. We turn every
macro by 90 degrees, so it is 397.5 um wide and 479.78 um tall, with port 0
data facing west, port 1 data facing east and the control edge facing the
middle band between the rows. That takes ``MXR90`` in the north row and
``R270`` in the south row.

In each channel the port 1 bus of the western macro meets the port 0 bus of
the eastern one. At the west end the two port 0 buses meet, and at the east
end the two port 1 buses. The rows are ordered so that every pair that meets
holds one copy of table A and one of table B serving the same output bit, by
the bank parameters of the RTL:

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - north (``MXR90``), y 694.02 to 1173.80
     - ``u_bank_a0`` (bits 0, 1)
     - ``u_bank_b1`` (bits 1, 3)
     - ``u_bank_a2`` (bits 3, 5)
     - ``u_bank_b3`` (bits 5, 7)
   * - south (``R270``), y 135.12 to 614.90
     - ``u_bank_b0`` (bits 0, 2)
     - ``u_bank_a1`` (bits 2, 4)
     - ``u_bank_b2`` (bits 4, 6)
     - ``u_bank_a3`` (bits 6, 7)
   * - x of the west edge
     - 55.20
     - 522.56
     - 1029.94
     - 1497.76

The bits are given as (port 0, port 1). The first tree level of each output
bit then sits where its buses meet:

.. list-table::
   :header-rows: 1

   * - Place
     - Buses
     - Bit
   * - west column
     - ``a0`` port 0, ``b0`` port 0
     - 0
   * - channels 1, 2, 3, north
     - ``a0``/``b1``, ``b1``/``a2``, ``a2``/``b3``
     - 1, 3, 5
   * - channels 1, 2, 3, south
     - ``b0``/``a1``, ``a1``/``b2``, ``b2``/``a3``
     - 2, 4, 6
   * - east column
     - ``b3`` port 1, ``a3`` port 1
     - 7

Columns snap to whole sites. Each row's top edge lies 0.8 um above a multiple
of 6.9 um (1173.80 and 614.90 um), the offset at which SRAM pins have routed
cleanly on this kit. The macros are fixed before any cell is placed.

Regions and derived sizes
-------------------------

The width left beside four macros is 2145.90 - 4 x 397.5 = 555.90 um, shared
by the west column, three channels and the east column. The height left beside
two rows is 1340.96 - 2 x 479.78 = 381.40 um, shared by the three bands. The
settings give the west column, the channels, the north band and the middle
band, and the south band and the east column take what is left. The placed
sizes differ from the settings because columns snap to whole sites and each
row's top edge to the 6.9 um pitch.

.. list-table::
   :header-rows: 1

   * - Region
     - Setting (um)
     - Placed (um)
     - Holds
   * - west column
     - 45
     - 45.08 wide
     - span register at the west pins, window select, the bit 0 tree
   * - channels 1 to 3
     - 70, 110, 70
     - 69.86, 109.88, 70.32 wide
     - read capture registers, write data registers, first tree level
   * - middle band
     - 80
     - 79.12 tall
     - port 0 address and control registers along the control edges
   * - north band
     - 175
     - 178.04 tall
     - register file by the AXI pins, clock entry, I half of the tail
       tables, I fields of the second tree level, linearizer I at the east end
   * - south band
     - the rest
     - 124.24 tall
     - scan ports, Q half of the tail tables, Q fields of the second tree
       level, linearizer Q at the east end
   * - east column
     - the rest
     - 260.76 wide
     - linearizers, bit 7 tree, DAC code registers

The frozen core is 105.80 um wider and 65.28 um taller than the trial core.
Most of the width went into channel 2 and most of the height into the middle
band:

.. list-table::
   :header-rows: 1

   * - Region
     - Trial core (um)
     - Frozen core (um)
   * - west column
     - 40.02
     - 45.08
   * - channel 1
     - 55.14
     - 69.86
   * - channel 2
     - 54.68
     - 109.88
   * - channel 3
     - 55.14
     - 70.32
   * - east column
     - 245.12
     - 260.76
   * - south band
     - 103.54
     - 124.24
   * - middle band
     - 44.62
     - 79.12
   * - north band
     - 167.96
     - 178.04

Channel 2 lies under the register file, and together with the middle band it
carried most of the routing violations of the trial core. Of the 5,451
violations that the last routing report of the trial core listed (of 5,724 in
all), 3,215 lay in the middle band and 905 in channel 2.

The macro halo is 5 um on every side. Rows stop at the halo, and a row piece
narrower than 14 um is removed, since it would hold no tap. The narrowest
rows left are those of the west column, 40.02 um.

Area table
~~~~~~~~~~

The cells below are those of the base revision, from a placement of the
committed RTL at 0.60 density after repair and legalization. They are standard
cells with taps and buffers, fill left out, each counted in the region that
holds its centre. Row areas are those inside each region after the halos. The
16,950 taps are counted in the regions where they stand.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Density
   * - west column
     - 55,468
     - 4,242
     - 7.6%
   * - east column
     - 344,746
     - 196,975
     - 57.1%
   * - north band
     - 316,781
     - 121,032
     - 38.2%
   * - middle band
     - 127,569
     - 30,629
     - 24.0%
   * - south band
     - 216,814
     - 93,940
     - 43.3%
   * - channel 1, north and south
     - 28,691 each
     - 4,717 and 4,393
     - 16.4% and 15.3%
   * - channel 2, north and south
     - 47,892 each
     - 11,267 and 11,156
     - 23.5% and 23.3%
   * - channel 3, north and south
     - 28,912 each
     - 5,356 and 8,740
     - 18.5% and 30.2%

In all, 492,447 um2 of cells stand in 1,351,866 um2 of core beside the
macros (36.4%). Every region stays within the 60% bound with the repair
buffers included. The east column is the fullest, because both linearizers
take its corners. The north band is made taller than the south band because
linearizer I and the register file share it. Area is not what limits the
linearizers: their wiring is. The tail lookups no longer stand in the east
column. Their two halves take the west parts of the north and south bands (see
Unit regions).

Unit regions
~~~~~~~~~~~~

A linearizer is a crossbar: every bit of its table feeds the select
multiplexers of its lanes, and each lane's segment select reaches all 26 bit
positions. Synthesis decodes each lane's segment into 16 one-hot lines, one
for each segment, that run to every bit position. A band offers about 3
horizontal tracks per micron after the router's reserve, so the south band,
119 um between the halos, carries some 360 nets along its length and the north
band (173 um) some 520. With one table for sixteen lanes, 400 to 700 of a
linearizer's nets crossed a line through its middle. Each linearizer therefore
holds two copies of its table, one for lanes 0 to 7 and one for lanes 8 to 15,
written together, so each table bit feeds eight lanes and the two halves can
stand apart.

The tail tables are held in an I half (entry bits 15:0) and a Q half (bits
31:16), since each half feeds only its own rail's sums. The halves share no
logic, so each can lie in the band on its rail's side. In one block the tail
lookups were strung along the north band and spilled into the west column
and channel 1.

During global placement each of these units is held to a box. Each linearizer
takes the corner of the east column by its own DAC pins, with the end of the
band beside it, and each tail half takes the west part of its band. The cells
held are those of the base revision in the placement of the committed RTL at
0.60 density, before repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Box (um)
     - Rows (um2)
     - Cells held (um2)
   * - ``u_lin_i``
     - x 1497.76 (west edge of ``u_bank_b3``) to 2156.02, y 654.46 (middle of
       the middle band) to 1351.84
     - 260,900
     - 116,479
   * - ``u_lin_q``
     - x 1497.76 (west edge of ``u_bank_a3``) to 2156.02, y 10.88 to 654.46
     - 225,500
     - 116,161
   * - ``u_tails.g_half[0]`` (I)
     - x 55.20 (west edge of ``u_bank_a0``) to 1029.94 (west edge of
       ``u_bank_a2``), y 1173.80 (top of the north row) to 1351.84
     - 168,100
     - 51,049
   * - ``u_tails.g_half[1]`` (Q)
     - x 55.20 (west edge of ``u_bank_b0``) to 1497.76 (west edge of
       ``u_bank_a3``), y 10.88 to 135.12 (bottom of the south row)
     - 170,300
     - 50,800

The placer keeps every other cell out of a box, so the tail boxes take the
bands alone and leave the channels, the middle band and the register file's
place by the north pins free. The Q half takes the south band as far as column
3, where linearizer Q begins, because the south band is lower than the north
one. A gate goes with a unit when every register that it feeds is that unit's,
or when no other unit's register feeds it. The second rule keeps each
read-back multiplexer at its table, so only the read word runs to the register
file. With the lanes held and the read-back left free, the read-back cells
stood by the register file and 416 table bits of each linearizer ran through
the middle band.

The boxes guide global placement only. Repair buffers join no box, so the boxes
are removed before repair and legalization, as the channel blockages are. The
second tree level and the register file are not held. Boxes round the whole
tail lookups, before they were split, raised the overflow in every shape that
we tried.

Channels
~~~~~~~~

A channel must carry, along its length, every net between the macro pins
on its two sides and the bands. Counted for one row's half of a channel:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Direction
   * - port 1 read bus of the western macro
     - 32
     - across, pins to capture registers
   * - port 0 read bus of the eastern macro
     - 32
     - across
   * - write data and mask of the eastern macro
     - 36
     - along, from the band
   * - port 0 stubs (``addr0[0]``, ``clk0``)
     - 2
     - across
   * - port 1 stubs (``clk1``, ``addr1[0]``, ``addr1[7:4]``)
     - 6
     - along, to the far corners
   * - first-level sums of the channel's bit
     - 36
     - along, out to the east
   * - read-back of the port 0 capture register
     - 32
     - along, to the register file
   * - live flags, load selects, scan and clock
     - 10
     - along

That makes 120 nets along a channel half and 66 across it. Vertical tracks are
met2 at 0.46 um and met4 at 0.92 um, 3.26 a micron. With half of met2 left to
the cells' pins, the met4 straps taken out and 20% held back by the router,
about 1.6 tracks a micron are left, and 120 nets need 75 um at one mouth. Each
channel half opens at both ends, so its buses split between the two mouths.
Channels 1 and 3 (69.86 and 70.32 um) offer about 110 tracks at each mouth, so
their nets fit with room to spare, and they leave rows of 59.80 and 60.26 um
between the halos. Channel 2 (109.88 um) offers about 175 tracks at each mouth
and leaves rows of 99.82 um. It is wider than its own nets need because it lies
under the register file and was one of the two places where the trial core's
routing failed (see Regions and derived sizes). During global placement a
partial blockage holds each channel to 40% cell density, so that logic of the
bands does not fill it.

Pins
----

Pins on the west and east edges are on met3, those on the north and south
edges on met2, each on a routing track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``squelch``, ``span_valid``, ``span_data[39:0]``
     - 42 pins, 1.36 um apart, centred on the middle band, listed north to
       south
   * - east
     - ``dac_code[191:0]``
     - in code order, ``dac_code[0]`` at the north end, 6.80 um apart over
       the full core height less 20 um at each end
   * - north
     - AXI read channels, ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``,
       AXI write channels
     - 1.84 um apart, centred on the die, clocks and resets in the middle
   * - south
     - ``scan_in[i]``, ``scan_out[i]``; ``scan_en``, ``test_mode``
     - one pair per eighth of the edge, 60 um in from the core ends; the test
       controls at the centre

Power grid
----------

The grid has met1 rails on every row, met4 straps running north to south
through the standard-cell areas and met5 straps running west to east across
the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Place
   * - met1
     - 0.48
     - 2.72 (rows)
     - along every row
   * - met4
     - 1.6
     - 60.92 (pair), one eighth of the distance between the centres of
       neighbouring channels
     - VDD and VSS 30.46 apart, a pair centred in every channel, cut at each
       macro halo
   * - met5
     - 3.2
     - about 100 (pair) in the bands, about 240 over the macro rows
     - evenly spaced, one pair in the south and middle bands, two in the
       north band and two over each macro row
   * - met5, macro straps
     - 1.74
     - four per row
     - exactly over each macro's met4 supply stripes

Channels 1 and 3 are equally wide, so the three channel centres (x 487.63,
975.00 and 1462.60) lie 487.5 um apart, and the met4 pitch is taken from that
distance. A pair stands centred in every channel (x 472.40 and 502.86 in
channel 1, 959.76 and 990.22 in channel 2, 1447.12 and 1477.58 in channel 3),
and the floorplan stage stops if the centres are not equally spaced.

A turned macro has its ``vccd1`` and ``vssd1`` stripes on met4 along its north
and south edges, running west to east, parallel to the met5 straps (design
review finding DR-11). Each stripe gets a met5 strap of its own width exactly
over it, with a via array along the whole overlap. The strap runs across the
full width, so it crosses the met4 straps of every channel and joins the macro
to the rest of the grid. A stripe pair (VSS 1.36 um and VDD 4.76 um from the
macro edge, 1.66 um apart) is laid as one strap set, because two separate sets
that close are taken for a short. Over the macro rows met5 is the only free
routing layer, so the rows take a wider strap pitch than the bands.

Feed points
~~~~~~~~~~~

The chip feeds the slice from supply trunks along its west and east edges
(DR-12). Every met5 strap runs to both die edges, where the grid has a
supply pin on each end, and these ends are the sources for the IR-drop run
and for sign-off. Each lies half a strap width in from the west or east die
edge (x = 1.60 and 2164.54 um for the 3.2 um straps, 0.87 and 2165.27 um for
the macro straps), at these heights:

.. list-table::
   :header-rows: 1

   * - Net
     - y of the strap centre (um)
   * - VDD
     - 41.94, 140.75, 195.09, 434.98, 609.27, 634.68, 699.65, 753.99,
       993.88, 1168.17, 1196.05, 1285.07
   * - VSS
     - 104.06, 137.35, 315.04, 554.93, 612.67, 674.24, 696.25, 873.94,
       1113.83, 1171.57, 1240.57, 1329.59

The floorplan stage writes the same points, with their layer and net, to
``reports/feed_points.csv`` in its build folder.

The grid is designed for 2% static drop (36 mV at 1.80 V) on each rail, with
8 mW counted for each SRAM. Fed at both ends, a met5 strap carries its
current over at most half the die width, 1083 um, at 0.0285 ohm per square.
The placed base (committed RTL, 0.60 density) gave 0.70% on each rail at
80.8 mW, from the slow-corner Liberty with default activity, so the figure is
an estimate until sign-off measures the workload's power.

Placement
---------

Global placement aims at 50% density. We lowered it from 60% because the
placement overflow of the base fell from 4,801 to 2,683 tracks (one placement
at each density). The other placed figures in this document come from a
placement of the committed RTL at 0.60, made before the change, and the routed
ones from the first routed base, which was built on that placement.

After the chains are stitched, the detailed placement stage repairs slew, load
and fanout (``repair_design``), builds the ``scan_en`` buffer tree in the same
repair with the functional case analysis lifted from that net, repairs setup
(``repair_timing``) with the functional constraints and ideal clocks, and
legalizes. In the placement at 0.60, the worst endpoint before setup repair was
in a lane of linearizer I and missed by 0.93 ns. Design-rule repair inserted
6,243 buffers, and setup repair inserted 10,388, removed 2,535 and resized
3,975 cells (3,293 of them up). The base grew as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells (um2)
     - Utilization
   * - netlist with scan flops and taps, globally placed
     - 416,595
     - 30.8%
   * - after design-rule and setup repair, placed
     - 492,447
     - 36.4%
   * - first routed base
     - 549,165
     - 40.6%

The congestion estimate is a global route with 20% of each layer held back
for pin access, except on met5. A met5 track is 3.4 um, so a 6.9 um gcell has
two, and any reserve rounds that down to one. That would halve met5, which
carries every wire over the macros.

The estimate is a working figure, not a target. Detailed routing on met1 to
met5 closes with no violation on both revisions, and the placed global route
still lacks 125 tracks (base) and 785 (final) on the netlists of release 1.2
(1,084 and 3,234 on those of releases 1.0 and 1.1, and 147 and 2,351 before
the RTL change of review case AR-2), all within the 20% held back. With nothing held back every placement seed
from 1 to 8 of both revisions routes globally with no overflow. A late change
should be watched at the places where the remainder lies:

* the north band from the west edge of channel 3 into linearizer I's box
  (x 1,400 to 1,700 um),
* the middle band at the east edge of channel 2 (x 980 to 1,050 um),
* the south band under linearizer Q and the Q tail half.

All of the slice's east-west traffic into the linearizers and the DAC pins
crosses these three bands, whose height is fixed with the outline.

The run record "Placement for routes in the frozen core" holds the figures
of every placement trial and seed.

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the floorplan, with scan
enable on ``scan_en``. After global placement the flops are stitched by place
into eight chains. The smaller clock domain (``axi_clk``, 101 flops) forms one
chain on the scan pair nearest its middle. The ``clk`` flops are cut by x into
seven strips of equal count for the other pairs, so those chains differ by one
flop at most. Each chain climbs north through the west half of its strip and
returns south through the east half, snaking across 20 um bands, so it starts
and ends by its pins on the south edge. Falling-edge flops lead their chain,
and a chain never ends on a flop whose inputs reach a port or the other
domain, which keeps every synchronizer's first stage off the end.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and holds it to this plan
in CI: macro rows, columns, orientation and grid, the port bits of every
channel taken from the RTL, halos and row widths, utilization (standard cells
with taps and buffers, over the core less the macros) against 60%, pin edges,
layers and order, signal and grid layers, and the eight chains.

The flow's own stages stop with an error, before any cell is placed, on:

* a warning while the constraints are read, such as a ``get_pins`` that
  matches nothing (every stage),
* an endpoint or register that the constraints leave untimed
  (``check_setup``, global placement),
* a macro outside the core, not fixed, turned otherwise than planned, off the
  site grid, with its top edge off the routing pitch, or within another macro's
  halo (global placement),
* a grid that is not one piece on either net, or a supply pin that is not on
  its net (``check_power_grid`` and a scan of the pins, global placement).

After legalization, detailed placement runs ``check_placement`` and the full
``check_power_grid``, with every cell on its rails.
