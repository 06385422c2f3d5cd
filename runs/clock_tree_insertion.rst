Clock insertion delay in the frozen core
========================================

The first trees in the frozen core missed the 3.5 ns insertion target at the
slow corner: 3.46 ns on base at the placement estimate, 3.62 ns once routed
and extracted, and 3.93 to 4.00 ns on final. We looked at why the tree is so
deep and tried the tree builder's settings and a tree of our own on the final
placement. Every figure below is the builder's own latency range for ``clk``
at the slow corner on wires estimated from the placement, one run each on 3
threads, from the same placement unless a row says otherwise.

What sets the depth
-------------------

Before the tree is built, the ``clk`` pin drives 302 clock gates, 16 SRAM
clock pins and 28 ungated flip-flops. The builder balances every register
behind a gate against the rest, so the tree ends where the slowest gated
branch ends, and every other branch is padded up to it. The paths to the last
registers had 13 to 16 cells, several of them ``clkbuf_1`` cells in a row at
one place, which is the padding.

With ``-no_insertion_delay`` the builder balances the gates alone. The clock
then reached the gates at about 2.8 ns, and the trees behind the gates added
0.3 to 2.0 ns. The slowest ones were the gates of the adder trees' second
level (``u_tree2.u_gate_full``: 2.82 ns at the gate, 4.82 ns at its last
register), whose registers hold the I fields in the north band and the Q
fields in the south band, the register file's command gate, whose registers
included the table-load index copies beside all four table units, and the
entry gates of the Q tail half, whose 16 registers lie along the south band.

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ns)
     - Skew (ns)
     - Cells on a path
   * - builder, skew limit 0.4 ns (the flow's setting)
     - 3.68 to 3.93
     - 0.25
     - 13 to 16
   * - with copies of clock gates (468 copies made)
     - 3.94 to 4.15
     - 0.22
     - 14 to 17
   * - leaf clusters of 40 sinks, 150 um across
     - 3.99 to 4.27
     - 0.28
     - 14 to 17
   * - at most 600 um between tree cells
     - 3.67 to 3.93
     - 0.26
     - 14 to 17
   * - gates balanced alone (``-no_insertion_delay``)
     - 2.49 to 4.82
     - 2.33
     - 10 to 19
   * - own taps (24 ``clkbuf_16`` at the centres of k-means groups of the
       346 sinks, four middle buffers and a root), builder behind the taps
       and gates; base placement with the split gates below
     - 4.79 at the last register
     - 2.28
     - taps reached at 2.2 to 2.5 ns
   * - the same taps, then the builder on the ``clk`` net as well
     - 3.68 to 5.20
     - 1.52
     - up to 19

The own trunk failed on its long nets: the root and each middle buffer drove
nets that span the die, the middle buffers saw slews near 1 ns and the taps
were reached at 2.2 to 2.5 ns. Building on the clock net again replaced the
taps' trees. A trunk with repeaters and a delay cell at each gate would need
more work than the time we had, so the flow keeps the builder.

Change
------

The RTL now gives each adder tree separate gates for its I and Q fields, and
each unit's copy of the table-load index a gate of its own (the specification,
Clock tree and gating). These gates had the widest registers behind them. It
adds 20 gates, and the share of gated flip-flops is unchanged.

The clock-path slew limit for the builder went from 0.27 to 0.24 ns, because
sign-off read 156 ps at typical on 85 register clock pins of the routed base
(limit 150 ps). The lower aim adds cells to the tree.

.. list-table::
   :header-rows: 1

   * - Run (placement estimate, slow)
     - Base insertion (ns)
     - Base skew (ns)
     - Final insertion (ns)
     - Final skew (ns)
   * - before: committed RTL, density 0.60, slew aim 0.27 ns
     - 3.458
     - 0.228
     - 3.995
     - 0.313
   * - after: split gates, density 0.50, slew aim 0.24 ns
     - 3.525
     - 0.196
     - 3.925
     - 0.348

Each row is one placement per revision, and a placement alone moved the
base's insertion by more than 1 ns in these trials (3.46 ns and 4.95 ns for two
placements of nearly the same netlist), so the table shows no gain that can be
told from the spread.

The routed tree of pass 8
-------------------------

On the routed base of pass 8 (the flow's slow-corner extraction, read in a timing
session of its own) the latest ``clk`` register is a bit of the Q tail half's
entry 9, ``u_tails.g_half[1].g_slice[15].g_entry[9].right_bit``, at 6.198 ns.
The entry gate's output switches at 4.668 ns, behind nine levels of the
builder's tree (``clkbuf_0_clk`` to ``clkbuf_8_2__f_clk``, 0.27 to 0.53 ns
each), a leaf buffer and a ``clkbuf_8`` of the leaf splits on the routed
wires (0.50 and 0.39 ns). Behind the gate three more cells take 1.530 ns: the gate's 16
registers stand 669 um apart along the south band (x 231 to 900 um), and the
builder drove them through a ``clkbuf_8`` and two ``clkbuf_1`` cells, the
first of these at 0.574 ns of slew. ``axi_clk`` (101 registers) comes to 4.877
ns because the flow puts 19 ``clkbuf_2`` delay cells, 2.9 ns in all, at its
root, so that its registers are clocked with those of ``clk``. Its insertion
therefore follows that of ``clk``.

Not done
--------

* A buffered trunk of our own with a delay cell at each clock gate.
* Seeds of the placement, to size the spread of the insertion delay.
