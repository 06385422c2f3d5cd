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

Pass 12: builder settings, own trunks and the wire
--------------------------------------------------

We built the tree again on the committed placements of pass 8 (the clock
tree stage alone, 4 threads, one run each), with the change made in a copy of
the flow scripts outside the repository; those copies are not kept. Every
figure is the flow's own clock report at the slow corner on wires estimated
from the placement: the latest ``clk`` register and the spread of all
``clk`` registers. The routed trees of pass 8 came out 1.17 ns (base) and 1.45
ns (final) later than these estimates.

.. list-table::
   :header-rows: 1

   * - Tree (base unless named)
     - Insertion (ns)
     - Spread (ns)
   * - the flow's setting (control)
     - 4.734
     - 0.296
   * - the flow's setting, final revision (control)
     - 3.894
     - 0.227
   * - plain buffers in place of the clock buffers
     - 4.403
     - 0.223
   * - clock buffers and the three largest plain buffers together
     - 4.106
     - 0.279
   * - the same, and the builder's own copies of clock gates (694 copies)
     - 4.728
     - 0.223
   * - the same cells, at most 800 um between tree cells
     - 4.106
     - 0.279
   * - the same cells, leaf clusters of at most 32 sinks within 120 um
     - 4.008
     - 0.252
   * - the same cells and clusters, final revision
     - 4.993
     - 0.248
   * - the same cells, leaf clusters of at most 24 sinks within 80 um
     - 4.419
     - 0.243
   * - clock buffers alone, leaf clusters of at most 32 sinks within 120 um
     - 3.921
     - 0.283
   * - own trunk: 15 taps at the centres of k-means groups of the 350 sinks
       of the ``clk`` pin, joined by halves with ``clkbuf_16``; the builder
       below the taps and behind every gate
     - 5.500
     - 2.358
   * - the same with ``buf_16``, and a copy of a gate for each group of its
       registers that spans more than 150 um (751 copies)
     - 4.490
     - 1.179
   * - own H-tree of ``buf_16`` over a 4 x 4 grid of taps, a gate copy for
       each group of at most 16 registers within 100 um (1,218 copies), all
       gates ``sdlclkp_4``, the builder below the taps alone
     - 4.165
     - 0.795
   * - the same over an 8 x 4 grid
     - 4.125
     - 1.055
   * - a tree built by hand down to the gates: gate copies as above, each
       gate ``sdlclkp_4`` behind more than 8 registers and ``sdlclkp_2``
       otherwise, a ``clkbuf_16`` for each group of at most 12 sinks within
       120 um (383 groups), a ``buf_16`` for each cell of a 4 x 4 grid, one
       for each quadrant, one at the centre and a root at the pin
     - 4.039
     - 1.135
   * - the same over a 6 x 4 grid
     - 3.940
     - 1.086
   * - the same groups joined by a tree of ``buf_16`` that halves them until
       a cell drives at most six
     - 4.304
     - 0.947
   * - groups of at most 20 sinks within 150 um (309 groups), the same tree
     - 4.232
     - 0.931

A small change of the builder's settings moved its result by up to 1.1 ns, and
the same setting moved the two revisions in opposite directions (4.008 and
4.993 ns against 4.734 and 3.894), the same spread that two placements showed
before, so no setting gives a gain that can be told from it. The own trunks
reached their taps late: each level of the H-tree drives two branches of 300
to 650 um and took about 0.45 ns with ``buf_16``, so the taps were reached at
2.6 ns, and the builder then put four or five levels (about 1.3 ns) between a
tap and the gates of its region. The trees built by hand down to the gates
were no earlier than the builder's best and spread their registers over
about 1 ns, since nothing balanced them: on the grid tree the centre cell
took 0.77 ns, a quadrant cell 0.87 ns and a grid cell that drove 38 groups
1.02 ns, and on the tree of sixes a cell that drove eight children across the
core took 1.34 ns.

To see what the wire itself costs, a chain of repeaters was laid from the
``clk`` pin along the north band, down channel 3 and along the south band to
the farthest clock gate (2.35 mm of path; the gate's pin lies 2.37 mm from
the clock pin in Manhattan distance). The chain alone, root cell
not counted, took:

.. list-table::
   :header-rows: 1

   * - Cell and spacing
     - Chain delay (ns)
   * - ``clkbuf_16`` every 300 / 450 / 650 um
     - 2.352 / 1.913 / 1.419
   * - ``buf_16`` every 400 / 600 / 800 um
     - 1.617 / 1.204 / 0.963
   * - ``buf_12`` every 500 um
     - 1.474

So the distance alone does not rule the target out, but a tree must also
charge the wire of every branch. The ``buf_16`` chains took 0.32, 0.40 and
0.48 ns a stage for 400, 600 and 800 um of wire, about 0.16 ns and 0.4 ns
more for each millimetre. Counted that way, an H-tree from the middle of the
core down to groups of about 135 by 84 um (eight levels, each driving two
branches, from 540 down to 84 um) takes about 2.2 ns; with the 700 um from
the pin to the middle (0.44 ns), a group buffer (about 0.3 ns) and a gate
(about 0.5 ns) it comes to about 3.4 ns at the placement estimate, before
balancing and before routing, which added 1.2 to 1.5 ns to the builder's
trees in pass 8. That is a reckoning from the chains, not a built tree, but it
puts the target at the edge of what a tree from the pin at the middle of the
north edge can reach at the slow corner. No tree of this pass is kept, and the
clock stage is unchanged.

Pass 16: the repair on the routed wires
---------------------------------------

The routed trees of pass 8 came out 1.17 ns (base) and 1.45 ns (final) later
than the builder's estimates, and we took that for the cost of the wire. The
flow's own extraction of the pass 8 detailed routes, before any repair, shows
otherwise: ``clk`` arrives at 4.649 to 5.263 ns on the base (skew 0.614 ns)
and at 3.817 to 4.285 ns on the final revision (0.468 ns). Routing adds 0.53
and 0.39 ns. The rest comes from the repair on the routed wires.

That stage split every clock leaf whose pins read over 0.14 ns of slew at
typical, four sinks to a buffer, which puts one more cell on the clock path of
every sink of the leaf. The slow leaves were long nets (500 to 716 um) from a
``buf_12``, ``buf_16`` or ``clkbuf_16`` to a few clock gates. Behind the splits
the tree's tuning slowed the early branches (428 clock cells resized on the
base, mostly to smaller sizes), and the leaves that it left slow were split
again: 38 on the final revision. On the final revision the tuning took the
skew from 1.412 to 0.822 ns in its own reading, and the splits behind it took
it back to 1.079 ns.

We ran the repair stage again from the pass 8 detailed routes with changes in
a copy of the flow scripts (4 threads, one run each), and read the flow's
clock report at the slow corner:

.. list-table::
   :header-rows: 1

   * - Repair on the routed wires
     - Base insertion / skew (ns)
     - Final insertion / skew (ns)
   * - none (detailed route of pass 8, extracted)
     - 5.263 / 0.614
     - 4.285 / 0.468
   * - the committed stage (pass 8)
     - 5.902 / 0.897
     - 5.340 / 1.079
   * - A: a slow leaf's driver grows a size before any split; tuning judged
       by register clock slew (0.185 ns)
     - 5.532 / 0.664
     - 4.968 / 0.979
   * - B: as A, and a driver at its largest size gets a copy on its input
       net at the middle of the farther half of its sinks; slew aim 0.17 ns
     - 5.634 / 0.711
     - 4.362 / 0.557
   * - C: B without tuning
     - 5.599 / 1.081
     - 4.362 / 0.557
   * - D: B with the tuning run only over 0.6 ns of skew, and kept only if
       the skew falls
     - 5.634 / 0.711
     - 4.362 / 0.557 (no tuning)
   * - E: D with the scan data ports' registers among the port registers and
       a slew margin of 25% in place of 5%
     - 5.662 / 0.727
     - 4.385 / 0.579
   * - G: E with every repair of the stage, hold included, under the lowered
       slew limit, and the tuning under the constraints' own
     - 5.778 / 0.743
     - 4.386 / 0.580
   * - H: G with the copy beside its driver
     - 5.571 / 0.609
     - 4.320 / 0.558

The timing checks of sign-off 1.6d (``--only timing``) read the layouts of B
to H. On B the copies' nets had no parasitics, because each net had the name
of its copy and the SPEF file's name map then gave one name to two objects;
from D on the nets are named apart. D and E failed the base on slew at the
slow corner (0.7646 and 0.7681 ns at a hold buffer chain, limit 0.75 ns),
which the hold repair had built at 0.729 ns in the flow's reading, over the
slew repair's margin; G holds every repair to the margin. With the limit also
in force during the tuning (F), the tuning's first round broke it at 11 pins
and was taken back (base 5.600 / 1.081 ns). In B to G the copy at the middle
of the farther half lengthened the net in front of it, and in C the base's
sinks behind that net came up to 0.45 ns later than after the detailed route;
beside its driver (H) the copy left the net in front as it was. G (base) and H (both
revisions) passed all timing checks: H read setup +0.473 ns and hold +0.112
ns on the base, and +0.205 ns and +0.120 ns on the final revision.

H went into the flow (commits "Mend slow clock leaves without an added
stage, and keep tuning only where skew falls" and "Judge the routed tree's
tuning by register clock slew and drop the repair's own slew margin"). Its
``make signoff`` run (7 threads for the layout, 12 for sign-off) rebuilt the
clock tree and the routes as in pass 8 and gave the same clock figures as the
trial: ``clk`` 5.571 ns and 0.609 ns on the base, 4.320 ns and 0.558 ns on
the final revision, with 0.139 and 0.146 ns of clock slew at typical and no
port register late. Both revisions ended in SIGNOFF PASS (29 checks passed;
setup +0.473 and +0.205 ns, hold +0.112 and +0.120 ns). The own clock check
failed on the insertion delay of both revisions and on the base's skew, 0.610
ns in its reading. The flow script was edited for the next step while that
run was still going, and make rebuilt the final revision's repair stage with
the edit before the own checks of that revision, so those checks read the
layout of pass 17, not the one that sign-off read.

The base's latest sink was the clock pin of ``u_bank_b2``'s port 0, 0.332 ns
after its capture registers; three more SRAM clock pins came 0.151 to 0.257
ns after theirs. Their delay cells were counted on the placement's estimate.
The repair on the routed wires now takes delay cells out of a late pin's
chain while the pin is more than half a cell late (commit "Take delay cells
out in front of SRAM clock pins that come late on the routed wires"). Tried
from the same detailed route, it took out five cells on the base before the
tuning and two on the final revision, and the base reached 5.579 ns and
0.563 ns (final 4.320 and 0.558 ns); sign-off's timing checks passed on the
base (setup +0.396 ns, hold +0.095 ns).

Pass 17 is ``make signoff`` on that commit (7 and 12 threads). The layouts
repeat the trial: on the base five delay cells came out, and on the final
revision two, the same two as in the trial. Both revisions ended in SIGNOFF
PASS (29 checks passed), and the own clock check read:

.. list-table::
   :header-rows: 1

   * - ``clk`` at the slow corner (own clock check)
     - Base insertion / skew (ns)
     - Final insertion / skew (ns)
   * - pass 8
     - 5.902 / 0.897
     - 5.340 / 1.079
   * - pass 16
     - 5.569 / 0.610
     - 4.320 / 0.558 (the pass 17 layout, see above)
   * - pass 17
     - 5.576 / 0.562
     - 4.320 / 0.558

Sign-off read setup +0.396 ns and hold +0.095 ns on the base and +0.205 ns
and +0.120 ns on the final revision. ``axi_clk`` follows ``clk`` through its
delay cells, at 4.918 and 4.111 ns. Skew now meets 0.6 ns at every corner on
both revisions; at typical ``clk`` reads 3.032 ns and 0.331 ns on the base
and 2.356 ns and 0.291 ns on the final revision.

The insertion delay still misses 3.5 ns on both revisions. Most of it is the
builder's own tree (4.73 and 3.89 ns at the placement estimate), as measured
in pass 12. Pass 21 lowers it with a looser aim for the builder.

Pass 21: a looser aim for the builder
-------------------------------------

The clock-path slew limit of 0.24 ns (see Change) kept the builder's leaves
fast enough for the clock-pin slew at typical behind the router, at the cost
of levels. Since pass 16 the repair on the routed wires mends a slow leaf by
growing or copying its driver, without a stage, so that limit no longer needs
to hold before the router. We built the tree again on the committed
placements under other limits (the clock tree stage alone, 7 threads, the flow
otherwise as committed), each figure from the flow's own clock report at the
slow corner on wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - Clock-path slew limit (ns)
     - Base: ``clk`` insertion / spread (ns), clock cells
     - Final: ``clk`` insertion / spread (ns), clock cells
   * - 0.24 (pass 17)
     - 4.734 / 0.296, 1,641
     - 3.894 / 0.227, 1,691
   * - 0.27
     - 3.839 / 0.288, 1,217
     - 3.850 / 0.273, 1,677
   * - 0.30
     - 3.930 / 0.293, 1,385
     - 3.264 / 0.283, 1,444
   * - 0.35
     - 3.796 / 0.264, 1,286
     - 3.543 / 0.262, 1,651
   * - 0.40
     - 3.095 / 0.246, 1,202
     - 4.030 / 0.254, 1,368
   * - 0.50
     - 3.543 / 0.233, 753
     - 3.498 / 0.230, 787

Every looser limit gave fewer clock cells and a lower insertion on the base,
but on the final revision 0.27 ns gave about the same as 0.24 ns and 0.40 ns
more: the spread of pass 12 remains, and the table does not rank the looser
limits among themselves. Two trees under 0.3 ns went through the stages
behind the tree and the flow's route check (7 threads each): one with the
flow's settings, and one with the builder's own leaf slew limit at 0.23 ns as
well (3.660 and 3.265 ns at the estimate).

.. list-table::
   :header-rows: 1

   * - Routed, slow corner (flow's route check)
     - Base ``clk`` insertion / skew (ns)
     - Final ``clk`` insertion / skew (ns)
   * - 0.3 ns and a leaf slew limit of 0.23 ns
     - 3.925 / 0.356
     - 3.725 / 0.648 (over 0.6)
   * - 0.3 ns
     - 4.200 / 0.528
     - 3.552 / 0.546

With the leaf slew limit, the final revision's routed skew was 0.647 ns
before the tuning of the routed tree; the tuning lowered it to 0.528 ns in its
own reading, but the slow leaves that it left, mended behind it, took the skew
to 0.677 ns, and the flow took the tuning back. The latest registers sat in
the Q tail half along the south edge behind ``buf_2`` and ``buf_4`` leaves, the
earliest behind ``inv_1`` leaves on the same edge, most of them near x 1,400
um.

The first route under 0.3 ns stopped in the repair: a slow leaf driven by an
``inv_16`` could not grow, and its copy was joined by the buffer's output pin
name, which an inverter lacks. The copy now takes the driver's own output pin
(commit "Copy an inverter that drives a slow clock leaf through its own output
pin"). The committed layouts had made no such copy.

Since the builder's result moves with the placement, the two limits were
also compared on placements with the placer's random seed at 2, 3 and 4 (the
seed changed in a copy of the flow, 7 threads, stages 3 to 6), each at the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Base ``clk`` insertion (ns), 0.24 / 0.3 ns
     - Final ``clk`` insertion (ns), 0.24 / 0.3 ns
   * - 1 (the flow's)
     - 4.734 / 3.930
     - 3.894 / 3.264
   * - 2
     - 4.805 / 3.561
     - 4.957 / 3.565
   * - 3
     - 3.482 / 3.528
     - 3.358 / 3.577
   * - 4
     - 4.889 / 3.152
     - 4.825 / 3.471
   * - mean
     - 4.478 / 3.543
     - 4.259 / 3.469

The looser limit gave the earlier tree on six of the eight draws, by 0.63 to
1.74 ns, and a later one on seed 3 by 0.05 ns (base) and 0.22 ns (final); on
the mean it saves 0.94 ns on the base and 0.79 ns on the final revision.

The same seeds were then routed under both limits (stages 6 to 11, 7
threads), with the flow of commit "Keep the first delay cell in front of an
SRAM clock pin when trimming late pins" (see below); seed 1 under 0.24 ns is
pass 17. The flow's route check at the slow corner read:

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Base ``clk`` insertion / skew (ns), 0.24 ns; 0.3 ns
     - Final ``clk`` insertion / skew (ns), 0.24 ns; 0.3 ns
   * - 1 (the flow's)
     - 5.576 / 0.562; 4.200 / 0.528
     - 4.320 / 0.558; 3.552 / 0.546
   * - 2
     - 5.226 / 0.472; 3.832 / 0.401
     - 5.569 / 0.543; 4.214 / 0.607
   * - 3
     - 3.692 / 0.379; 3.713 / 0.518
     - 3.746 / 0.577; 4.078 / 0.589
   * - 4
     - 5.237 / 0.524; 3.674 / 0.793
     - 5.302 / 0.688; 3.960 / 0.651
   * - mean insertion
     - 4.933; 3.855
     - 4.734; 3.951

Routed, the looser limit came earlier on six of the eight draws, by 0.77 to
1.56 ns, and later on seed 3 (by 0.02 and 0.33 ns); on the mean it saves
1.08 ns on the base and 0.78 ns on the final revision. No draw meets 3.5 ns
under either limit. The skew is worse off: under 0.3 ns it misses 0.6 ns on
three of the six draws of seeds 2 to 4 (0.607, 0.793 and 0.651 ns), under
0.24 ns on one (0.688 ns), and the flow's own seed meets it under both. The
skew target is therefore met on the committed layouts but not robustly over
placement seeds, and less so under the looser limit; the repair on the routed
wires, not the builder, sets most of that skew (0.652 ns before the tuning on
seed 4's final revision, 0.236 ns at the estimate). Every one of these routes
met the clock-pin slew at typical (0.135 to 0.140 ns) and had no route
violation or antenna.

On seed 4 the final revision first ended at 0.255 ns of clock-pin slew at
typical under 0.3 ns: the trim of late SRAM clock pins (pass 17) took out the
only delay cell in front of ``u_bank_a3``'s port 1 clock pin, the pin then hung
on its leaf's wire from a driver about 290 um away, and the leaf repair copied
that driver beside itself again and again without effect. Slow leaves mended once
more behind the trim did not help either (0.217 ns). The trim now keeps the
first cell of each chain (commit "Keep the first delay cell in front of an
SRAM clock pin when trimming late pins"), and that layout met the slew
(0.140 ns). On the flow's own seed no chain had been emptied, and the route
check of both revisions read the same as before the change.


The flow now sets the limit to 0.3 ns. Pass 21 is ``make signoff`` on that
change (7 threads for the layout, 12 for sign-off). Both revisions end in
SIGNOFF PASS (28 checks passed each): setup +0.414 ns and hold +0.122 ns on
the base, +0.089 ns and +0.122 ns on the final revision (pass 17: +0.396 and
+0.095 ns, +0.205 and +0.120 ns). The own clock check read:

.. list-table::
   :header-rows: 1

   * - At the slow corner (own clock check)
     - Base insertion / skew (ns)
     - Final insertion / skew (ns)
   * - ``clk``, pass 17
     - 5.576 / 0.562
     - 4.320 / 0.558
   * - ``clk``, pass 21
     - 4.200 / 0.528
     - 3.552 / 0.546
   * - ``axi_clk``, pass 17
     - 4.918 / 0.049
     - 4.111 / 0.121
   * - ``axi_clk``, pass 21
     - 3.990 / 0.140
     - 3.450 / 0.109

At typical ``clk`` reads 2.308 ns and 0.299 ns on the base and 1.954 ns and
0.276 ns on the final revision, and the clock-pin slew at typical 0.140 ns on
both. The tree has 256 fewer clock cells on the base and 247 fewer on the
final revision at the estimate, and sign-off's power figure fell from 165.4 to
164.4 mW (base) and from 173.0 to 171.3 mW (final). The global route behind
the tree lacks 393 tracks on the base (pass 17: 1,091) and 2,464 on the final
revision (2,315). The final revision's ``axi_clk`` now meets 3.5 ns; ``clk``
still misses it on both, by 0.70 ns on the base and 0.05 ns on the final
revision.

Pass 28: a designed clock structure
-----------------------------------

The gap between estimate and route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed layouts of pass 21 we timed the latest and the median ``clk``
register stage by stage three ways, each at the slow corner: the flow's
placement estimate after the tree stage, the same tree on the final placement,
and the routed wires with the slow corner's extraction (in a timing session
of the open timer). The flow's estimate does not use ``set_wire_rc -clock``:
the router prices clock trunks by the layers they will take, about 0.16 to
0.17 fF/um, and the nets at the registers with the signal values of met1.

.. list-table::
   :header-rows: 1

   * - Path, routed less estimate (ns)
     - Gap
     - Cells moved or added behind the tree
     - Capacitance and resistance per um
     - Detour
     - Slew
   * - base, latest register
     - +0.308
     - +0.089
     - +0.070
     - +0.105
     - +0.064
   * - base, median register
     - +0.093
     - 0.000
     - +0.071
     - +0.003
     - +0.030
   * - final, latest register
     - +0.332
     - -0.037
     - +0.178
     - +0.087
     - +0.123
   * - final, median register
     - +0.162
     - -0.041
     - +0.133
     - +0.018
     - +0.068

The remainder is -0.02 ns on each path. The latest registers are late
because one net on their path detoured (1,584 um routed for 974 um of Steiner
length on the base) and, on the base, because two tree cells moved 68 and 90
um in the stage behind the tree. On the median paths the gap is the wire
capacitance and the slew it brings. Fitted over all routed clock nets, the
extraction reads 1.66 ohm/um on met1 and met2 (the platform's values give
0.893), 0.231 on met3 and met4 (0.157) and 0.025 on met5 (0.018), and 0.209,
0.172, 0.220, 0.172 and 0.261 fF/um on met1 to met5 (0.172, 0.136, 0.215,
0.148 and 0.154). With these per-layer values in place of the platform's, the
estimate of the pass 21 tree read 4.024 ns against 4.200 ns routed on the base
(mean error over all registers -0.040 ns) and 3.393 against 3.552 ns on the
final revision (-0.062 ns). No single value for all clock wires brought the
latest register within 0.34 ns, since that error sits on single detoured
nets. The clock stage now times its tree with the fitted values.

Three structures
~~~~~~~~~~~~~~~~

Each was built on the committed placements, the clock tree stage alone (one
run each, 3 or 4 threads), and read at the slow corner on the placement
estimate; the last was also routed (stages 6 to 11, 7 threads).

.. list-table::
   :header-rows: 1

   * - Structure (slow corner, ns)
     - Base insertion / skew
     - Final insertion / skew
   * - pass 21 flow, estimate; routed
     - 3.930 / 0.293; 4.200 / 0.528
     - 3.264 / 0.283; 3.552 / 0.546
   * - 1: gate copies (groups of at most 20 registers within 150 um, 1,044 on
       the base), the builder above them, estimate; routed
     - 3.092 / 0.263; 3.560 / 0.600
     - 3.607 / 0.344; 4.144 / 0.752
   * - 2: gate copies and an H-tree of ``clkinv_16`` to a 4 x 4 grid of
       taps, the builder below the taps and behind the gates, estimate
     - 3.829 / 1.005
     - not built
   * - 2, the builder below the taps alone, no root buffers
     - 3.156 / 0.525
     - not built
   * - 2, repeaters every 700 um, delay cells at early taps
     - 3.375 / 0.519
     - 3.242 / 0.462
   * - 3: the same trunk, a ``clkbuf_16`` leaf for each group of at most 12
       gates within 200 um below each tap, gate copies of at most 10 registers
       within 100 um, estimate
     - 2.865 / 0.545
     - not built
   * - 3, delay cells in front of early leaves, estimate; routed with the
       trunk at double width and spacing
     - 3.018 / 0.373; 3.536 / 0.416
     - 2.992 / 0.390; 3.661 / 0.516
   * - 3, trunk spaced on met4 and met5 and wide on met4 only, taps to their
       leaves on met3 and met4, estimate at the fitted values; routed
     - 3.046 / 0.330; 3.399 / 0.405
     - 3.048 / 0.339; 3.467 / 0.405

Structure 1 moved with the builder as before. Structure 2 reached its taps
together (within 0.1 ns at about 1.3 ns on the estimate), but the builder's
trees below them took 0.4 to 1.1 ns and differed by tap, and with trees behind
the gates it put a ``clkbuf_16`` root and two inverters behind every gate
copy. Structure 3 replaces them with one leaf level. Its early registers were
the ungated ones, which now hang on leaves of their own, and the leaves of
lightly loaded taps, about 0.4 ns before the heaviest; delay cells in front of
each early leaf, as many as its gap to the latest leaf's mean calls for, in
two rounds against that first mean, took the skew to 0.33 to 0.39 ns. A round
that chases a new latest mean never settled: each added cell loads its tap,
and the latest mean rose 0.05 ns a round over eight rounds.

Routed, the trunk of structure 3 came 0.46 ns later than its estimate. Its
node nets read 0.07 to 0.32 pF on 0.26 fF/um, against the 0.16 fF/um that the
estimate gave the wide wires, and the taps' nets to their leaves, routed low,
0.4 to 1.0 kohm. Double width on met5 only adds capacitance, since a met5 wire
of 1 mm has about 25 ohm against the driver's hundreds, so the rule now widens
met4 alone, and the tap nets go on met3 and met4. The run with both changes, and with the
clock stage timing its tree at the fitted values, came 0.14 ns (base) and
0.19 ns (final) earlier once routed. The three changes were made together, so
the table does not split the gain among them.

At the slow corner on the routed base, the trunk reaches the tap outputs at
2.05 to 2.14 ns, a tap output reaches its leaf's gates 0.3 to 0.6 ns later
(leaf buffer and up to two delay cells), the gate takes 0.3 to 0.42 ns, and
the wire behind it 0.001 ns. The latest register sat behind a ``clkbuf_8``
that the repair on the routed wires had put behind a gate copy at its largest
size (0.29 ns). The repair now copies such a gate for the farther half of its
registers, as it copies buffers (commit "Copy a clock gate that drives a slow
leaf at its largest size ...").

Placement seeds 2 to 4
~~~~~~~~~~~~~~~~~~~~~~

The same flow on the placements of seeds 2 to 4 (pass 22's placements; stages 6
to 11, 2 threads each), read by the flow's route check at the slow corner. The
routed figures are with the gate copy of the repair, which changed only base
seed 3 and final seed 2 (one copy each, final seed 2 reading the same):

.. list-table::
   :header-rows: 1

   * - Seed
     - Base estimate insertion / skew
     - Base routed insertion / skew
     - Final estimate insertion / skew
     - Final routed insertion / skew
   * - 2
     - 3.043 / 0.319
     - 3.393 / 0.493
     - 3.049 / 0.328
     - 3.450 / 0.400
   * - 3
     - 3.063 / 0.338
     - 3.574 / 0.605 (3.441 / 0.471 with the gate copy)
     - 3.056 / 0.350
     - 3.453 / 0.479
   * - 4
     - 2.974 / 0.322
     - 3.348 / 0.498
     - 3.070 / 0.357
     - 3.425 / 0.547

Every draw meets 3.5 ns and 0.6 ns; the latest is 3.453 ns and the widest skew
0.547 ns. Over the eight draws the insertion lies within 0.11 ns, where the
builder's tree spread over 0.5 ns (pass 21).

Idle power
~~~~~~~~~~

The first ``make signoff`` on the structure (pass 29 below) showed the price:
squelched idle standard-cell power rose from 6.8% to 20.3% of full load on the
base (limit 15%). Behind closed gates the clock still toggles every gate
copy's clock pin, every leaf and every delay cell. On that base the idle clock
power was 15.3 mW against 4.5 mW in pass 21: 3.9 mW in the 1,787 clock gates,
7.4 mW in the 292 ``clkbuf_16`` leaves and their nets, 2.1 mW in the trunk and
taps and 1.7 mW in delay cells (typical corner, the idle window of the
workload run).

Weaker leaves and fewer copies were tried on the same placements (stages 6 to
11, 3 to 6 threads, the own idle power check on each):

.. list-table::
   :header-rows: 1

   * - Change against the committed structure (base, routed)
     - ``clk`` insertion / skew (ns)
     - Idle / full load
   * - none (pass 29)
     - 3.399 / 0.405
     - 20.3%
   * - ``clkbuf_8`` leaves, ``clkbuf_1`` delay cells
     - 3.387 / 0.537
     - 17.7%
   * - the same, gate copies of up to 16 registers within 150 um
     - 3.310 / 0.514 (final 3.439 / 0.565)
     - 15.6% (final 14.1%)
   * - the same, ``sdlclkp_2`` up to 8 registers
     - 3.325 / 0.493
     - 15.8%
   * - the same as the fourth row, fewer delay cells
     - 3.270 / 0.514
     - 15.5%
   * - gate copies within 200 um
     - 3.415 / 0.536
     - 15.1%
   * - gate copies within 250 um
     - 3.628 / 0.731
     - not run
   * - within 200 um, ``clkbuf_4`` leaves for up to six gates
     - 3.347 / 0.595
     - 14.4%
   * - leaf groups of up to 16 gates within 250 um
     - 3.446 / 0.660 to 3.647 / 0.858
     - not run

The variants that came under 15% did so with 0.005 to 0.05 ns of skew in hand.
On the placement of the RTL change of review case AR-2 (commit "Let the reset
stop open the clock gate ...") the 200 um variant with ``clkbuf_2`` delay
cells read 3.649 / 0.971 ns (base) and 3.551 / 0.773 ns (final): the weaker
leaves and gates left 84 slow leaves to the repair on the routed wires, whose
growths and copies unbalanced the tree. The committed structure read 3.457 /
0.479 and 3.496 / 0.510 ns on that placement, and 19.2% idle on the base.

A fourth structure made each leaf a ``sdlclkp_4`` whose enable is the OR of
its gates' enables (412 OR cells on the base), so that squelched slots stop
the leaves too. It took the base to 8.3% idle, but the leaf gate's delay
follows its load, and the tree read 3.748 / 0.985 ns (base) and 3.850 / 0.963
ns (final, with 0.175 ns of clock-pin slew at typical) on the same placement.

The flow keeps the committed structure, which meets the clock targets on all
eight draws, and the idle power target is missed (see the pending list).

Pass 29: the first clean-checkout sign-off
------------------------------------------

``make signoff`` from a clean clone with an empty ``build/`` on commit "Build
the clk tree as a designed structure ..." (7 threads for each layout, 12 for
sign-off). Both revisions end in SIGNOFF PASS (28 checks each, setup +0.174
ns and hold +0.128 ns on the base), and the own clock check passes at every
corner and mode: ``clk`` 3.399 / 0.405 ns (base) and 3.467 / 0.405 ns (final)
at the slow corner. Two own checks failed on both revisions:

* the shift timing of the read capture registers stopped at "found 105 read
  capture gates, expected 16", since it did not know the gate copies (fixed
  in commit "Let the shift timing check of the read capture registers count
  each of the 16 capture gates with its copies ..."; it then read hold +0.658
  and +0.144 ns on these layouts),
* idle power: 20.31% of full load on the base (76.5 mW full, 15.5 mW idle)
  and over 15% on the final revision (see Idle power above).

Pass 30: release 1.0
--------------------

``make signoff`` from a clean clone with an empty ``build/`` on commit
eed6cc6 ("Let the reset stop open the clock gate of each central table
copy's chip-select and write-enable registers ..."), which adds to pass 29 the
gate copy in the repair, the fixed shift timing check, the bench runs and
four-state check of the review of the architecture change, and the RTL change
of its case AR-2. The RTL change moved synthesis (34,599 and 38,638 cells
against 35,249 and 38,344) and with it every placement. 30 steps passed and 2
failed (``runs/signoff_release_1_0.txt`` holds the excerpts):

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Final
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold (sign-off, every mode and corner)
     - +0.287 / +0.106 ns
     - +0.128 / +0.139 ns
   * - ``clk`` insertion / skew, slow corner
     - 3.457 / 0.479 ns
     - 3.495 / 0.510 ns
   * - ``axi_clk`` insertion / skew, slow corner
     - 2.982 / 0.120 ns
     - 3.172 / 0.284 ns
   * - clock cells, gate copies, leaf delay cells
     - 718, 1,340, 396
     - 728, 1,418, 388
   * - idle power against full load (own check)
     - 19.22% (fails)
     - 17.68% (fails)
   * - power (sign-off)
     - 169.4 mW
     - 178.0 mW
   * - IR drop VDD / VSS
     - 1.34% / 1.37%
     - 1.35% / 1.38%
   * - utilization, routed
     - 42.7%
     - 47.4%

The placed global route of the new netlists lacks 1,084 tracks (base) and
3,234 (final), against 147 and 2,351 before, and detailed routing again
closes with no violation. The final revision's ``clk`` meets 3.5 ns by
0.005 ns. The same structure
on the placements of the pass 29 netlist and of seeds 2 to 4 came to 3.35 to
3.47 ns, so the margin of this placement is the smallest of the ten draws. The
flow's route check read the same figures as the own clock check. In shift
mode sign-off 1.6d again gave none of the 512 read capture registers a clock
or a slack row at the slow corner, on either revision. The lock check passed
on the same files in the working checkout; in the clean clone sign-off found
no lock to compare and marked it not applicable.

Pass 31: leaf gates
-------------------

The idle power breakdown of the release 1.0 base (typical corner, idle window
of the workload run, 14.51 mW of standard-cell power in all) put 6.80 mW in
the 241 ``clkbuf_16`` leaves and their nets, 3.59 mW in the 1,645 clock gates'
clock pins, 2.10 mW in the trunk inverters and tap nets and 1.63 mW in the
433 delay cells. Only the first three can stop, and only if something in
front of the gates does. The enables leave room for that: the worst setup
slack at a clock gate's enable pin was +2.65 ns (base) and +2.17 ns (final)
on the routed release layouts, so an OR of a few enables in front of a gate
reached about 0.6 ns earlier still meets setup.

A clock gate in front of a leaf, enabled by the OR of its gates' enables,
costs its own delay, about 0.27 ns at the slow corner when it drives one
``clkbuf_16``. It is free where the leaf would have got that much in delay
cells anyway, so the balance decides where a leaf gate goes. On the release
placements the leaf means spread by only 0.1 to 0.3 ns below the latest one,
and few leaves had room. Two changes made room without a later tree:

* Taps with more than 10 leaves get copies beside them, each driving its own
  group of leaves. The latest leaf's mean came down from 2.79 to 2.76 ns at
  the estimate on both revisions.
* Leaves are balanced to a target of 2.88 ns instead of to the latest leaf,
  which gives about 100 leaves of each revision room for a gate, with the
  latest register at the estimate where it was before (3.012 ns base, 3.007
  ns final, against 3.027 and 3.070 ns).

A leaf gate that leaves its leaf past the target at the estimate is taken out
again. Read capture gates keep their leaves open, since test mode holds their
enable at 0 in shift and sign-off would then untime their registers (see the
pending list).

Variants on the release 1.0 placements, stages 6 to 11 on 3 threads, the own
clock and idle power checks on each (base / final):

.. list-table::
   :header-rows: 1

   * - Variant
     - Leaf gates
     - ``clk`` insertion / skew (ns)
     - Idle / full load
   * - release 1.0 (pass 30)
     - none
     - 3.457 / 0.479, 3.495 / 0.510
     - 19.2%, 17.7%
   * - every leaf of gates a ``sdlclkp_4`` (groups of 8 within 150 um)
     - 302 / not run
     - 3.656 / 0.979 (134 slow leaves repaired), not run
     - not run
   * - gates in front where the gap to the latest leaf is 0.2 ns
     - 45 / 48
     - 3.437 / 0.524, 3.500 / 0.594
     - 17.0%, 15.4%
   * - the same, tap copies at their groups (14 leaves), gap 0.3 ns
     - 102 / 21
     - 3.488 / 0.502, 3.428 / 0.494
     - 13.6%, 17.0%
   * - tap copies at their groups (18 leaves), target 2.92 ns
     - 84 / 100
     - 3.444 / 0.553, 3.552 / 0.703
     - 15.0%, not run
   * - tap copies at their groups (10 and 12 leaves), target 2.92 ns
     - 119 and 113 / 80 and 96
     - 3.570 / 0.627 and 3.503 / 0.555, 3.526 / 0.608 and 3.609 / 0.664
     - 13.0% (12 leaves), 13.9% (10 leaves)
   * - gates also in place of leaf buffers, split to 4 or 6 loads
     - 158 and 154 / 157 and 152
     - 3.830 / 1.042 and 3.858 / 0.969, not run
     - not run
   * - tap copies beside the tap (8 leaves), target 2.88 ns
     - 67 / 64
     - 3.366 / 0.430, 3.401 / 0.534
     - 16.3%, 15.0%
   * - **tap copies beside the tap (10 leaves), target 2.88 ns**
     - **100 / 101**
     - **3.449 / 0.503, 3.425 / 0.550**
     - **14.0%, 13.1%**

Gates whose clock pin hangs on a long tap net see the tap net's slow edge
(the release 1.0 tap nets reached their leaves with up to 0.42 ns of slew at
typical, harmless at a buffer's input), and the repair on the routed wires
then copies tap drivers, which unbalances the tree: the final revision with
tap copies at their groups of 18 leaves had 17 tap nets repaired. Copies beside the tap keep the tap nets
short enough; copies at their groups lengthen the branch in front of them.
Gates in place of leaf buffers see the same edges and drive their loads
slower than a ``clkbuf_16``.

The kept variant went into ``make signoff`` from a clean clone on commit
579b030 ("Gate the leaves of the clk tree where the balance leaves room ...").
The base revision ended in SIGNOFF PASS (28 checks, ``equiv`` and ``rtl``
proving the leaf gates as enables, gate-level simulation passing), with
``clk`` at 3.449 / 0.503 ns and 13.97% idle. The final revision failed
sign-off's electrical check, and every own check passed (13.10% idle)::

   FAIL  electrical   22 of 28 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew34307/A 1.375 ns (at most 0.75), load_slew34306/X 1.261 ns (at most 0.75)

The buffer pair is part of the scan enable tree; a routed detour gave the net
between them 0.39 pF. The repair on the routed wires judged slew with scan
enable and test mode held by case analysis, so it never saw the net.

On placement seeds 2 to 4 (the netlists before the RTL change of case AR-2)
the same structure gave:

.. list-table::
   :header-rows: 1

   * - Seed
     - Base insertion / skew (ns), idle
     - Final insertion / skew (ns), idle
   * - 2
     - 3.468 / 0.626 (fails), 13.1%
     - 3.395 / 0.447, 14.5%
   * - 3
     - 3.486 / 0.679 (fails), 13.3%
     - 3.374 / 0.444, 13.4%
   * - 4
     - 3.461 / 0.559, 14.6%
     - 3.376 / 0.588, 14.9%

On seed 3 the latest registers sat behind a leaf with three delay cells in
front and the earliest behind one with one: the routed tap outputs lay 0.15 ns
apart where the estimate had them together, and each delay cell took 0.17 to
0.26 ns routed against the 0.2 ns of the estimate.

Pass 32: routed leaf balance and release 1.1
---------------------------------------------

Two changes to the repair on the routed wires (commit 2f56159):

* Slew and load are judged with scan enable and test mode free, and a round
  of design-rule repair with the case lifted runs where one is left. The
  final revision's scan enable net above was buffered in that round.
* Where the skew lies over 0.45 ns, the leaves are balanced again on the
  extracted arrivals. A leaf whose latest register lies within 0.05 ns of the
  latest of all loses the delay cell next to it, and one whose earliest
  register lies within 0.05 ns of the earliest of all gains one, if the other
  end of the leaf stays inside the arrivals and its registers keep 0.05 ns of
  setup beyond the cell's delay. Each round is a trial kept only where the
  skew falls and timing stays met, up to two rounds.

Stages 10 and 11 again on the detailed routes of pass 31 and the seeds:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells out / in
     - ``clk`` insertion / skew before (ns)
     - After (ns)
   * - pass 31 base
     - 8 / 9
     - 3.449 / 0.503
     - 3.393 / 0.393
   * - pass 31 final
     - 6 / 4, then a second round
     - 3.425 / 0.551
     - 3.357 / 0.474
   * - seed 2 base
     - 1 / 16, 4 / 14
     - 3.468 / 0.626
     - 3.313 / 0.368
   * - seed 3 base
     - 2 / 2, 10 / 21
     - 3.486 / 0.679
     - 3.376 / 0.458
   * - seed 4 base
     - 2 / 8, 8 / 14
     - 3.461 / 0.559
     - 3.401 / 0.416
   * - seed 4 final
     - 5 / 10, 9 / 25
     - 3.376 / 0.588
     - 3.306 / 0.440

Seeds 2 and 3 of the final revision (0.447 and 0.444 ns) lie under the 0.45
ns trigger and keep their figures. The seeds' idle power was measured only
before the routed balance (table above), which moves a few delay cells.

Without the setup condition the pass 31 final revision lost a delay cell in
front of registers whose inputs had +0.011 ns of setup, which fell to -0.125
ns; with it that move is skipped.

``make signoff`` from a clean clone with an empty ``build/`` on commit
2f56159 is release 1.1. All 32 steps passed (``runs/signoff_release_1_1.txt``
holds the excerpts):

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Final
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold (sign-off, every mode and corner)
     - +0.450 / +0.108 ns
     - +0.156 / +0.121 ns
   * - ``clk`` insertion / skew, slow corner
     - 3.392 / 0.393 ns
     - 3.356 / 0.474 ns
   * - ``axi_clk`` insertion / skew, slow corner
     - 3.000 / 0.128 ns
     - 2.996 / 0.047 ns
   * - gate copies, tap copies, leaf gates (OR cells)
     - 1,340, 15, 100 (271)
     - 1,418, 15, 101 (315)
   * - routed leaf balance, delay cells out / in
     - 8 / 9
     - 6 / 4, then 9 / 0
   * - idle power against full load (own check)
     - 13.98% (10.38 of 74.27 mW)
     - 13.07% (10.80 of 82.65 mW)
   * - power (sign-off)
     - 168.3 mW
     - 177.4 mW
   * - IR drop VDD / VSS
     - 1.33% / 1.36%
     - 1.34% / 1.38%
   * - utilization, routed
     - 42.9%
     - 47.4%

Sign-off's clock-pin slew at typical read 141.89 ps on the final revision
(limit 150 ps, register clock pins only); the flow's own reading, which also
counts the clock pins of the gates, read 0.149 ns at a leaf gate that hangs on
a tap net copied by the repair. In shift mode sign-off 1.6d again gave none of
the 512 read capture registers a clock or a slack row, on either revision and
at either corner, so that item stays in the pending list. The lock check
passed on the same files in the working checkout; in the clean clone
sign-off found no lock to compare and marked it not applicable.

The earlier passes' figures come from commits before these changes; every
figure of release 1.1 above comes from this run.

Not done
--------

* No placement seed of the release netlists; seeds 2 to 4 are placements of
  the netlists before the RTL change of case AR-2, and their idle power was
  read before the routed leaf balance.
* A designed trunk for ``axi_clk``. The builder's tree for its 101 registers,
  with 10 to 12 delay cells at its root, meets the targets (3.000 / 0.128 ns
  and 2.996 / 0.047 ns); a trunk was not built.
* Leaf gates on the other 86 and 87 leaves of gates, whose gates are reached
  too late for a gate's delay in front, and on the leaves of the read capture
  gates.
* The routed leaf balance moves whole delay cells only (0.17 to 0.26 ns
  routed), and balances the SRAM clock pins no further than the trim of late
  pins.
* Routes of the other limits of pass 21 (0.27, 0.35, 0.4 and 0.5 ns); only
  0.3 ns was routed.
