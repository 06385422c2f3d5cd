Placement for routes in the frozen core
=======================================

The frozen core still overflowed after placement: the congestion report's
global route lacked 2,912 tracks on the placed base and 5,154 on the final
revision (pass 5 of "First full pass in the frozen core"). Detailed routing
closed all the same, but the target is zero overflow on the placed base. This
record gives what we read in the congestion reports, every trial that we ran,
and the change that was kept.

How the trials ran
------------------

Each trial ran stages 1 to 6 of the layout flow (floorplan to the placed
reports) on the committed netlists, with the change made in a copy of the flow
scripts outside the repository; those copies are not kept, and the change of
each trial is described below. The layout tool gave the same result at 2 and 7
threads for seed 1 of the kept setting; trials ran at 1 to 4 threads, and
other thread counts were not compared. The global placement's seed changes the result a great deal, so every trial that looked
useful was judged over several seeds (1 to 4, some to 6 or 11). Overflow is
the congestion report's figure (20% of met1 to met4 held back, none of met5),
on the placed base unless the final revision is named; slack is the placed
worst setup slack at ss.

What the reports showed
-----------------------

On the committed flow (seed 1) the overflow was spread thinly, at most 4
tracks on a gcell edge in 1,839 gcells, and lay in four places:

* Channel 2 north, vertical (646 tracks): the register file stands above the
  channel by the AXI pins, so its write data to all banks and its read-back,
  the first tree level of six trees on its way to the second level in the
  north band and the SRAM read buses all run in the lower half of the channel.
* The east end of the middle band, horizontal (653 tracks): both linearizer
  boxes reached into the middle band, and their cells there (table copy 0 of
  the I rail, lane 5 of the Q rail) sent every wire through the band's 80 um
  mouth into the east column.
* The south band (724 tracks) and the mouth of channel 3 south (195 tracks,
  vertical), where the Q tail half, the second tree level of the Q rail and the
  Q linearizer meet.
* The east column, at 58% cell density after the repair against 8% in the
  west column and about 21% in the channels.

The first global placement saw none of this. It spread 337,000 um2 of cells
before the repair added buffers and larger cells (483,000 um2 once legal), and
before the high-fanout nets (span bits, up to 351 pins) were buffered, so its
own route estimate put the worst 1% of gcells at about 15 times the capacity
and made no useful room. After the repair its estimate was 1.2 to 1.5 times.

Of the horizontal overflow that remained after the first changes, 62 to 67%
lay within one gcell (6.9 um) of a met4 strap, where an even spread would put
45%: the strap's via stacks down to the met1 rails take met2 and met3 tracks
at every row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed overflow by seed
     - Outcome
   * - placer given the routing layers and capacity of the congestion report
       (trial A)
     - 2,582, 4,296, 4,389, 3,180 (committed flow, seed 1: 2,912)
     - kept; also shows the seed spread of the committed flow
   * - A with routability-driven placement
     - 11,527
     - cells packed up to 0.99 density
   * - A with setup repair on failing paths only
     - 3,773; slack -1.749 ns
     - the repair's sizing is needed
   * - A with timing-driven placement
     - 20,248
     - as in earlier records
   * - A with the linearizer boxes out of the middle band
     - 3,332
     - east column and south band filled up; kept later with the second
       placement
   * - macro rows moved north by 27.6, 13.8 and 6.9 um
     - 3,536, 6,089, 3,772
     - overflow moved between the bands
   * - 150 rounds of the global router in place of 50, on A
     - 2,372
     - no measure change; the router is not the limit
   * - A, placed again from where the cells stand after both repairs, no
       boxes
     - 1,266; slack -5.186 ns
     - the placement after the setup repair undoes it
   * - placed again after the design-rule repair, unit boxes kept
       (plain, timing-driven)
     - 11,108; 27,551
     - the route estimate inside the boxes was no guide
   * - placed again after the design-rule repair, timing-driven, no boxes
     - 3,890
     -
   * - placed again after the design-rule repair and before the setup repair,
       no boxes (trial M)
     - 1,300, 1,835, 1,834, 920; slack +0.24 to +0.27 ns
     - kept: about 2.5 times less than A over four seeds
   * - M with the linearizer boxes out of the middle band (N)
     - 1,162, 1,591, 1,489, 1,477
     - kept with O
   * - N with a soft blockage over the east 200 um of the middle band (O)
     - 897, 1,237, 878, 3,513
     - kept: the east mouth went from 653 tracks to 32
   * - O with soft blockages over the outer 90 um of each channel half (P)
     - 320, 1,697, 1,180, 666
     - kept: the channel 3 south mouth cleared on most seeds
   * - P with the channel density limits kept through the second placement (Q)
     - 761, 1,080, 259, 1,060; final 3,719
     - kept
   * - Q with routability-driven placement at most 0.70 dense
     - 1,971, 1,080, 1,074, 2,264
     -
   * - Q at density 0.45 in the second placement (S1)
     - 997, 163, 285, 1,505; final 14,850
     - the final revision has too little room at 0.45
   * - Q without the unit boxes
     - 19,151, 19,457, 20,901, 18,397
     - the boxes are still needed in the first placement
   * - S1 with the middle band held to 25% density
     - 5,147, 5,898, 5,578, 1,512
     - the span logic moved into the west column and channel 1
   * - S1 aiming the second placement at 90% of the route capacity (U)
     - 426, 336, 397, 732, 386, 591, 576, 892, 413, 765, 1,038; final
       14,438, slack -0.263 ns
     - best on the base, not on the final revision
   * - U aiming at 80%
     - 358, 305, 113, 1,782
     -
   * - U with soft blockages where the channels cross the middle band
     - 1,025, 516, 1,364, 685
     -
   * - U with the Q rail's second tree level in the Q tail box
     - 1,069, 1,688, 339, 1,473
     -
   * - U with the middle band 6.9 um taller and the north band 6.9 um lower
     - 1,087, 928, 566, 1,283
     -
   * - U with four met4 pairs between channel centres in place of eight (AA)
     - 383, 372, 95, 1,275, 130, 340; final 12,858, 12,758, 10,773
     - kept for the base
   * - U at most 0.55 dense in the second placement, without and with AA
     - 626, 500, 132, 1,406, 642, 517; 341, 99, 128, 1,275, 367, 256
     -
   * - Q aiming at 90% with four met4 pairs (kept)
     - 147, 1,096, 1,435, 1,009, 566; final 2,351 (seed 1), 2,480 (seed 3)
     - adopted: the only setting that improved both revisions

Seed 4 gave the worst result in every trial from U on: its first placement
draws part of the register file down channel 2 into the middle band, where the
read-back of the central tables and the Q rail's second tree level already
run, and the second placement does not undo it.

What was kept
-------------

The committed flow now

* gives the first global placement the routing layers and the capacity
  reserve of the congestion report;
* keeps the linearizers' boxes out of the middle band: each box is its band
  east of the last macro column's west edge plus the east column up to the
  middle of the middle band;
* places soft blockages over the east 200 um of the middle band and over the
  outer 90 um of each channel half (only the port 1 address pins stand there),
  which hold cells out of both placements and legalization;
* places the netlist again after the design-rule repair and before the setup
  repair, from where the cells stand, with the channel density limits and
  without the unit boxes, aiming at 90% of the route capacity, and only then
  lifts the density limits for the setup repair and legalization;
* lays four met4 pairs between neighbouring channel centres instead of eight.

On seed 1, the flow's draw, at 7 threads (``make layout``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - placed global-route overflow
     - 2,912
     - 147
     - 5,154
     - 2,351
   * - crowded gcells
     - 1,839
     - 127
     - not recorded
     - 1,479
   * - placed WNS at ss (ns)
     - +0.294
     - +0.240
     - +0.145
     - +0.150
   * - placed utilization
     - 37.3%
     - 37.3%
     - 40.6%
     - 40.5%
   * - placed IR drop estimate, VDD / VSS
     - 0.74% / 0.77%
     - 0.79% / 0.80%
     - not recorded
     - 0.86% / 0.86%
   * - floorplan check
     - 105 passed
     - 105 passed
     - 105 passed
     - 105 passed

Pass 6: routed and signed off
-----------------------------

``make signoff`` took both revisions from the new placement to GDS and
through the whole sign-off run. A first build failed the flow's route check
on clock-pin slew at typical (0.153 ns base, 0.175 ns final, against 0.150
ns), at clock gates' clock pins, which the routed repair's leaf rounds did
not count; they do now (commit "Count clock gates' clock pins among the slow
clock leaves of the routed repair"), and the figures below are from the
build with that change. Detailed routing took 35 s on the base, against 250 s
in pass 5 of "First full pass in the frozen core", and the repair behind the
router 24 s against 535 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base pass 5
     - Base pass 6
     - Final pass 5
     - Final pass 6
   * - global-route overflow behind the tree
     - 3,107
     - 1,091
     - 5,973
     - 2,315
   * - sign-off setup / hold (ns)
     - +0.064 / +0.132
     - +0.129 / +0.130
     - +0.135 / +0.128
     - +0.060 / +0.110
   * - sign-off slew misses at ss
     - 2 pins
     - none
     - 6 pins
     - none
   * - sign-off clock-pin slew at typical (ps)
     - 140.49
     - 143.98
     - 143.44
     - 137.55
   * - sign-off port skew misses at ss (limit 0.5 ns)
     - none
     - 1 of 242 (0.891 ns)
     - none
     - 6 of 246 (worst 0.854 ns)
   * - clk insertion / skew at ss, own clock check (ns)
     - 4.177 / 0.815
     - 5.867 / 1.215
     - 4.769 / 1.400
     - 5.615 / 1.792
   * - axi_clk insertion at ss (ns)
     - 3.895
     - 4.902
     - 3.773
     - 4.114
   * - sign-off IR drop VDD / VSS
     - 1.24% / 1.27%
     - 1.32% / 1.35%
     - 1.27% / 1.30%
     - 1.35% / 1.39%
   * - sign-off power (mW)
     - 166.77
     - 166.25
     - 172.89
     - 174.18
   * - routed utilization
     - 41.7%
     - 42.6%
     - 45.1%
     - 46.6%
   * - idle power share (own check)
     - 7.67%
     - 7.37%
     - 6.88%
     - 7.50%

Every other sign-off check passed on both (DRC, LVS, antennas, equivalence,
gate-level simulation, bench, mutants, coverage, crossings and the rest), and
so did the own checks but the clock check: floorplan (105 checks), scan shift
of all chains, four-state reset, gated flip-flops (99.33% and 99.36%), idle
power and shift timing of the read capture registers (hold +0.577 ns slow,
+0.140 ns fast on the base). ``electrical`` failed in the run only on its
pending row, which nothing failed under any more; the row is removed. The
port skew item is a new miss, listed in the pending list: the clock tree grew
with the placement (the tree builder's own estimate on the base was 4.734 ns
against 3.90 ns before), and its latest sinks are the register file's, by the
AXI pins, and on the final revision the Q tail half's.

Pass 7: more trials on the placement
------------------------------------

The trials below ran stages 1 to 6 from copies of the flow scripts, as
before, at 2 threads unless 1 is named. The committed flow gives 147, 1,096,
1,435, 1,009, 566, 1,747, 2,558 and 2,193 on the base over seeds 1 to 8.

.. list-table::
   :header-rows: 1

   * - Trial (base unless named)
     - Placed overflow by seed
     - Outcome
   * - one site of padding right of every cell in the second placement and
       legalization
     - 286, 320, 98, 520, 255, 1,221, 810, 675, 347, 204, 750, 721, 586,
       537, 1,055 (seeds 1 to 15, median 537); final 13,086, 10,744, 11,098,
       11,864 (committed final: 2,351, 2,086, 2,480, 3,124)
     - better on the base except seed 1, ruinous on the final revision,
       whose padded cells leave the placer no room at density 0.5
   * - one site of padding on each side
     - 1,085, 872, 908, 1,551
     -
   * - two sites of padding on the right
     - 1,310, 1,103, 810, 1,664
     -
   * - one site of padding, and strips 6.9 um wide along every met4 strap in
       the bands held to 20% density (soft, closed to cells)
     - 10,454, 1,021, 1,355, 10,161 (soft: 7,407, 8,458, 7,576, 8,399)
     - far worse
   * - one site of padding, the placer's route checks from 50% density
       overflow, or a steeper swelling of crowded cells, or placement down
       to 5% density overflow (1 thread)
     - 1,321, 691, 448, 356; 534, 322, 357, 179; 478, 144, 69, 434
     - within the spread of the padded trial
   * - three met4 pairs between channel centres in place of four (1 thread)
     - 1,370, 857, 1,266, 1,230; placed IR estimate 0.79 to 0.85%
     -
   * - the met1 to met4 via stacks aligned to the met3 tracks, or to the
       met2 and met3 tracks (1 thread)
     - 1,860, 1,183, 1,106, 1,186; 337, 1,055, 1,344, 1,027
     -

Each change of the grid or of the placer's settings draws a new placement,
and the draws spread over a factor of ten, so four seeds could not tell such
changes apart. The grid was therefore also built again on one fixed placement
(the committed flow's seed 1, 147 tracks short) and only the congestion
report's global route run on it:

.. list-table::
   :header-rows: 1

   * - Grid or route on the fixed placement
     - Overflow
   * - the committed grid, built again (control)
     - 147
   * - via stacks on the met3 tracks; on the met2 and met3 tracks
     - 132; 203
   * - three met4 pairs; two pairs (placed IR estimate 0.82%; 0.94%)
     - 110; 91
   * - no met1 to met4 via stacks at all (a test only: the rails are then
       cut off); the same with one met4 strap pair
     - 49; 45
   * - every other via stack taken off each strap, staggered between straps
     - 147: the router's capacities did not change, and the channel rails,
       which have one pair each, were cut off
   * - the router's rounds against overflow at 150 and at 400 in place of 50
     - 66; 66
   * - the router's closer upper-layer tracks forbidden (its report says that
       it uses them as a last resort on this placement)
     - 87

So the via stacks of the met4 straps take about two thirds of the remaining
tracks on this placement: 58 to 79% of the horizontal overflow lay within one
gcell of a strap in the trials above, against 34% for an even spread, and the
gcell edges at a strap had 19 to 20 tracks against 21 to 22 elsewhere. The
rest is the traffic itself, which after 150 rounds lies in the north band at
the west edge of channel 3, beside the strap at x 1,432 um, where the tree
sums of the I rail cross to the I linearizer. The router's rounds help on
other draws too: 442, 776, 697, 326, 1,372, 2,160 and 1,838 on seeds 2 to 8,
and 2,223 on the final revision's seed 1. In the global route behind the tree
(stage 8) 150 rounds took the base's overflow from 1,091 to 271 on the same
placement, but the routed skew of ``clk`` rose from 0.897 to 1.035 ns and the
port skew margin fell (an estimate of 0.441 ns against 0.250 ns, from the
registers that sign-off lists), so the change was not taken into pass 7; it
stands as the first step for the placement.

No change of this pass was kept for the placement: padding helps the base
but not the final revision, and nothing else moved the spread. The placer's
own room-making stops early: on seed 1 with padding it took four looks at
the routes, the last with the top 1% of gcells at 1.38 times its aim, and
ended when the cells were spread.

Pass 7: the routed clock tree
-----------------------------

Sign-off failed port skew in pass 6 on the register file's ``done_error``
(base). Its clock path at the slow corner showed two cells from the leaf
splits in a row in front of the register file's command gate: a
``clkbuf_4`` that drove 0.073 pF at 0.349 ns of slew, split again behind it,
together 0.89 ns. Two changes went in (commit "Split slow clock leaves with
clkbuf_8 and split again behind a tuning of the routed tree", and its hook):

* leaf splits use ``clkbuf_8``;
* after the repair rounds, a tuning of the routed tree (five rounds, judged by
  skew, aimed at 0.4 ns) and then leaf splits again, four, two and one sinks
  to a buffer, since the tuning judges only the registers' clock pins and
  left clock gates' clock pins at up to 0.295 ns of slew at typical.

Trials from the pass 6 placements (stages 6 to 11, 4 threads):

.. list-table::
   :header-rows: 1

   * - Routed tree, slow corner
     - Base insertion / skew (ns)
     - Final insertion / skew (ns)
     - Port registers over 0.5 ns (estimate)
   * - pass 6
     - 5.869 / 1.216
     - 5.615 / 1.792
     - 1 (base), 6 (final)
   * - ``clkbuf_8`` for the splits only
     - 5.616 / 0.964
     - 5.197 / 1.376
     - 1, 6
   * - tuning of the routed tree alone, judged by skew: on the routed base
       of pass 6 as a test; in the flow, with no splits behind it
     - 5.923 / 0.793; 5.672 / 0.666, but clock gates' clock pins at up to
       0.295 ns of slew at typical
     - not run
     - not counted
   * - ``clkbuf_8``, tuning, and splits behind it (kept)
     - 5.902 / 0.897
     - 5.333 / 1.071
     - 0, 1

The estimate takes the registers that sign-off lists as port registers and
their distance from the mean of their clock arrivals at the slow corner. On
the layouts that sign-off also judged it counted as many registers over the
limit (pass 6: 1 and 6; pass 7: 0 and 1), and its worst distance lay within
0.14 ns of sign-off's (0.917 against 0.891 ns, 0.992 against 0.854 ns, 0.250
against 0.302 ns, 0.708 against 0.631 ns).

``make signoff`` on that commit (pass 7) kept the placements of pass 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base pass 6
     - Base pass 7
     - Final pass 6
     - Final pass 7
   * - sign-off setup / hold (ns)
     - +0.129 / +0.130
     - +0.226 / +0.095
     - +0.060 / +0.110
     - +0.136 / +0.123
   * - sign-off port skew at ss (limit 0.5 ns)
     - 0.891 ns, 1 of 242
     - 0.302 ns
     - 0.854 ns, 6 of 246
     - 0.631 ns, 1 of 246 (``u_regfile.done_toggle``)
   * - sign-off clock-pin slew at typical (ps)
     - 143.98
     - 143.77
     - 137.55
     - 137.80
   * - clk insertion / skew at ss, own clock check (ns)
     - 5.867 / 1.215
     - 5.902 / 0.897
     - 5.615 / 1.792
     - 5.332 / 1.071
   * - clk insertion / skew at typical, own clock check (ns)
     - 3.201 / 0.667
     - 3.216 / 0.488
     - skew 0.951
     - 2.881 / 0.596
   * - sign-off power (mW)
     - 166.25
     - 165.81
     - 174.18
     - 172.93
   * - sign-off IR drop, worse rail
     - 1.35%
     - 1.35%
     - 1.39%
     - 1.39%
   * - routed utilization
     - 42.6%
     - 42.6%
     - 46.6%
     - 46.2%
   * - idle power share (own check)
     - 7.37%
     - 7.66%
     - 7.50%
     - 7.69%

In pass 7 every sign-off check passed on both revisions but ``clocks`` on
the final revision (port skew, one register) and, on the base, the pending
row of that item, under which nothing failed any more; the row now names the
final revision alone, and the base's whole sign-off run, repeated with it,
ended in SIGNOFF PASS (29 checks passed, none failed or open). The own checks passed on both but the clock check,
which fails at the slow corner on insertion (both trees) and skew; at typical
and fast both trees meet both limits. Shift timing of the read capture
registers: hold +0.519 ns slow and +0.126 ns fast on the base, +0.619 ns and
+0.146 ns on the final revision.

Pass 8: port registers behind the routed repair
-----------------------------------------------

The one port register of the final revision that pass 7 left late,
``u_regfile.done_toggle``, hangs on the ungated ``clk`` tree at the end of a
chain of 15 cells, several of them from the tuning and the leaf splits. The
repair on the routed wires now ends with a step for such registers (commit
"Move late port registers up their clock path behind the routed repair"): it
finds the registers next to the ports by walking the netlist from every port
but the clock, scan, test mode and reset ports, takes the mean of their clock
arrivals at the slow corner, and moves each register that arrives more than
0.4 ns after it to the first net up its own clock path, past plain buffers
only, that the clock reaches within 0.4 ns; hold is repaired behind, and the
router's repair runs again where anything is left (on the final revision of
pass 8 nothing was: setup +0.020 ns and hold +0.122 ns behind the move). The walk found 316
registers on the final revision of pass 7, all of them among the 336 that
sign-off lists (it leaves out the chain ends at the scan outputs and some of
the register file's), and one late, the same as sign-off's.

On the base no port register is late, so its layout is the same as in pass 7
(the same DEF), and its sign-off run again ended in SIGNOFF PASS. On the final
revision the step moved ``u_regfile.done_toggle`` (0.719 ns after the mean of
233) to the net ``clock_leaf30667`` up its path, and left none late.

.. list-table::
   :header-rows: 1

   * - Final revision
     - Pass 7
     - Pass 8
   * - sign-off port skew at ss (limit 0.5 ns)
     - 0.631 ns, 1 of 246
     - 0.237 ns
   * - sign-off setup / hold (ns)
     - +0.136 / +0.123
     - +0.136 / +0.123
   * - clk insertion / skew at ss, own clock check (ns)
     - 5.332 / 1.071
     - 5.340 / 1.079
   * - clk insertion / skew at typical, own clock check (ns)
     - 2.881 / 0.596
     - 2.899 / 0.614 (over the 0.6 ns target)
   * - routed utilization
     - 46.2%
     - 46.2%

The reroute behind the move made ``u_rst_core.stage2`` the latest sink, 0.017
ns later than the latest of pass 7, so the final revision's ``clk`` skew at
typical now misses its 0.6 ns target by 0.014 ns; it missed at the slow corner
before. In pass 8 every sign-off check passed on the final revision; the
clocks check failed only on the port skew row of the pending list, under which
nothing failed any more. The row is removed, and the final revision's whole
sign-off run, repeated without it on the same layout, ended in SIGNOFF PASS
(29 checks passed, none failed or open). Both revisions are now signed off
by the sign-off command; the specification's targets that it does not judge
(clock insertion and skew, zero placed overflow) are still missed. The own
checks of both revisions passed but the clock check (insertion and skew at the
slow corner, and on the final revision skew at typical).

Pass 9: the grid, the router's rounds and spreading behind the placement
------------------------------------------------------------------------

The trials below ran as in pass 7: stages 1 to 6 from copies of the flow
scripts at 2 threads, or only the congestion report's global route on the
fixed placement of the committed flow's seed 1 with the grid built again.
Unless named, the router had a limit of 150 rounds against overflow.

.. list-table::
   :header-rows: 1

   * - Grid or route on the fixed placement
     - Overflow
   * - the committed grid (control)
     - 66
   * - no met1 to met4 via stacks at all (a test only: the rails are then
       cut off)
     - 22 (21 horizontal, 1 vertical)
   * - two met4 pairs between channel centres; one pair, beside which the
       grid generator adds a narrow pair at each channel centre for the
       channels' rows (placed IR estimate 0.94%; 1.00%)
     - 84; 45
   * - no via stacks where the straps cross a band within a channel's x
       range (the channel mouths), with 50 and 150 rounds; the same range
       widened by 40 um
     - 94, 100; 239, 229

With no via stacks at all, 22 tracks are still short on this placement, in
the middle band at the east edge of channel 2, in gcells cut by the north
macro row's edge (16 tracks against 21 to 26 elsewhere), and in single gcells
of the south band. So no change of the grid alone ends the overflow here. The
router's result also moves by a third to a half for small changes of
capacity: the channel mouths freed of via stacks gave 94 against 147 with 50
rounds but 100 against 66 with 150.

.. list-table::
   :header-rows: 1

   * - Trial (stages 1 to 6, base unless named)
     - Placed overflow by seed
     - Outcome
   * - the committed flow with 150 rounds in the congestion report
     - 66, 442, 776, 697, 326, 1,372, 2,160, 1,838; final 2,223 (with 50
       rounds: 147, 1,096, 1,435, 1,009, 566, 1,747, 2,558, 2,193; final
       2,351)
     - less on every draw; kept (below)
   * - one met4 pair between channel centres, 150 rounds
     - 687, 327, 624, 864, 145, 207, 1,457, 1,139 (mean 681 against 960);
       final 1,340; placed IR estimate 0.96 to 1.03%
     - lower on average, worse on seed 1, within the spread of the draws
   * - behind legalization, the router's crowded gcells and two gcells
       round them held to 25% density and the design placed again from
       where it stands, then legalized, three rounds (50 rounds in the
       report)
     - 376, 408, 426, 1,575; final 11,030; placed slack -10.8 to -3.4 ns
     - the placement from a legal start moves far more than the crowded
       places: the router read 7,468 and 24,136 in some rounds, and the
       setup repair was undone
   * - behind legalization, one site of padding on each side of every cell
       in a crowded gcell or its neighbours, legalized again, two rounds (50
       rounds)
     - 132, 1,160, 1,128, 1,256; final 2,413
     - the cells pushed out crowd the gcells beside them

What stays the same on every draw is where the overflow lies: the north band
from the west edge of channel 3 into the I linearizer's box (x 1,400 to
1,700 um), the middle band at the east edge of channel 2 (x 980 to 1,050 um),
and the south band under the Q linearizer and the Q tail half. All of the
slice's east-west traffic into the linearizers and the DAC pins crosses the
three bands, whose height is fixed with the outline.

The router's limit of 150 rounds was then tried in the whole flow, in the
placement's congestion report and in the global route behind the tree, with
``make signoff`` on both revisions (7 threads; every stage up to the global
route gave the same database as pass 8):

.. list-table::
   :header-rows: 1

   * - 150 rounds in the flow
     - Base
     - Final
   * - overflow placed / behind the tree (pass 8: 147 / 1,091 and 2,351 /
       2,315)
     - 66 / 271
     - 2,223 / 2,436
   * - port registers moved by the repair on the routed wires
     - 1 (0.444 ns after the mean)
     - 4 (0.904 to 1.036 ns after the mean)
   * - sign-off
     - FAIL on clocks: slew at typical 159.56 ps (limit 150) at the moved
       register ``u_window.live[0]``, 1 pin
     - FAIL on clocks: slew at typical 234.38 ps at ``u_window.live[0]``, 3
       pins
   * - ``clk`` insertion / skew at ss, own clock check (pass 8: 5.902 / 0.897
       and 5.340 / 1.079 ns)
     - 5.927 / 1.035 ns
     - 5.862 / 1.573 ns

Behind the new global route the clock tree came out differently, and the
final revision's port registers arrived up to 1 ns after their mean. The
step that moves a late port register up its clock path then hung
``u_window.live[0]`` of the base on a net driven by a ``clkbuf_1``, 44 to 50
um from that net's other pins, and three registers of the final revision on
one split leaf net; neither layout was checked for clock slew behind the move,
so sign-off found the slow edges. The step chose the net by arrival alone; in
pass 8 the one move it made (final revision) left the clock slew within its
limit (137.80 ps). The 150 rounds were not kept.

Behind the move the repair now grows the buffer that drives each clock leaf
still over the leaf limit (0.14 ns at typical) by one size, up to two rounds,
with hold repaired and the changes routed as in its other rounds (commit
"Grow the drivers of clock leaves that moved port registers leave slow").
Tried on the same trial (stages 8 to 11 from the pass 8 tree, 150 rounds, 4
threads), it grew the base's ``clkbuf_1`` to ``clkbuf_2`` and the flow's
clock slew at typical read 0.140 ns (0.164 ns before); on the final revision
it grew the split leaf's driver to ``clkbuf_16`` and another leaf's ``buf_8``
to ``buf_16``, and the slew read 0.154 ns (0.238 ns before), still 0.004 ns
over, with no port register late again. Splitting that leaf behind it (four
sinks to a buffer) met the slew at 0.140 ns but left three of the moved
registers late again and ``clk`` skew at 1.762 ns, so no split follows. Where
no leaf is slow behind the move, as in pass 8, the step changes nothing:
``make signoff`` on that commit (7 threads) gave the same routed DEFs as pass
8 on both revisions, byte for byte, and SIGNOFF PASS on both (28 checks
passed; the lock comparison did not apply in that run's checkout). Its own
checks passed but the clock check and the routed layout's clock targets, as
in pass 8.

Routing the clock nets ahead of the others (a length bound on each of them,
twice its pin box's half perimeter plus 20 um, from the pass 8 tree; stages 8
to 11, 4 and 3 threads) changed no overflow and left the clock results as
scattered as before: ``clk`` skew at ss 1.086 and 1.037 ns on the base (50
and 150 rounds), 1.354 and 0.879 ns on the final revision, with the clock
slew at typical over 150 ps in three of the four. The routed tree's skew moves
by up to half a nanosecond between such runs, so it was not taken further.

Pass 10: pin edges, boxes, effort, straps and band height
---------------------------------------------------------

The trials ran stages 1 to 6 from copies of the flow scripts at 1 thread
(2 threads for the final revision), with the router's 50 rounds of the
committed flow. The control, the committed flow itself, gave 147 on seed 1
(pass 8) and 1,096, 1,435, 1,009 and 566 on seeds 2 to 5 in this pass, the
same as in pass 9.

Of the 147 tracks on seed 1, 63 lie in gcells that a macro edge cuts, and 27
of them in the column of gcells at the east edge of ``u_bank_a2``
(x 1,427.44 um), where the macro covers 6.04 of the gcell's 6.9 um and its
port 1 data pins stand. The macros' west edges, which carry the port 0 data
pins, lie 0.0 to 5.06 um past a gcell line, so the gcell of the pins is 0 to
73% free. We placed every macro column so that its west edge lies 5.98 um
past a gcell line (trial W, the pin gcell 87% free, the east edge's 52%), or
3.68 um past one (trial E, the east edge's pin gcell 86% free), with the
channels within 3.5 um of their widths.

.. list-table::
   :header-rows: 1

   * - Trial (base)
     - Placed overflow, seeds 1 to 4
     - Outcome
   * - committed flow (control)
     - 147, 1,096, 1,435, 1,009
     -
   * - W: west pin edges on the gcell grid
     - 537, 532, 1,369, 1,041
     - channel 3 north fell from 16 to 6 tracks on seed 1, and the bands rose
   * - E: east pin edges on the gcell grid
     - 1,140, 906, 1,077, 296
     -
   * - the layout tool's high effort setting in every stage
     - 283, 911, 1,340, 1,153
     - the global route alone on the fixed placement of seed 1, without
       timing, gave 214 at normal, high and top effort alike
   * - the register file held in the first placement to the north band
       between the west edges of ``u_bank_a2`` and ``u_bank_b3`` (the AXI and
       clock pins lie at x 983 to 1,183 um)
     - 685, 1,064, 1,489, 533
     - seed 4 fell by half, the others did not
   * - each channel half's adder tree held in the first placement to its
       channel half with its read capture registers and first-level
       registers (the plan's tree channels; on the committed flow the
       capture registers of ``u_bank_b3`` port 0 stand along the middle band
       from x 1,104 to 1,458 um and the I fields of ``u_tree5`` above channel
       2, 400 um west of their inputs)
     - 1,545, 2,900, 837, 987
     - the capture and first-level registers stayed in their channels, and
       the middle band rose to 923 tracks on seed 1
   * - the core 3% larger each way (4,805 sites by 508 rows), the bands 144.94,
       92.92 and 184.34 um high in place of 124.24, 79.12 and 178.04 um; a
       test only, since the outline is fixed
     - 82, 70, 320, 204; placed utilization 33.3 to 33.8% (37.0 to 37.3%)
     - five times less on average, still not zero
   * - the same, final revision, seeds 1 and 2
     - 1,288, 144 (committed flow, seed 1: 2,351); placed utilization 36.4
       and 36.2% (40.5%)
     -

Neither pin edge placement nor the register file's box moved the spread of
the draws, the trees held to their channels made it worse, and the effort
setting changes nothing in the global router. The taller bands are the only
change so far that lowered every draw by a large factor. With them the
register-table regions lacked 2, 16, 140 and 92 tracks on seeds 1 to 4 (the
linearizer and tail boxes and the east column, a gcell counted in each region
that it touches), and most of the rest lay in the middle band (62, 46, 138
and 84). The outline is fixed by the specification for 46% utilization with
the final revision, so the bands cannot grow within it, and this trial was
not taken further.

The bands' straps were then thinned on the fixed placement of seed 1, the
grid built again and only the congestion report's route run (4 threads):

.. list-table::
   :header-rows: 1

   * - Grid on the fixed placement of seed 1
     - Overflow (50 rounds; 150)
     - Placed IR estimate, worse rail
   * - committed grid (control)
     - 147; 66 (pass 9)
     - 0.80%
   * - no met4 straps over the macro columns in the bands, so the band rails
       are fed only from the channel straps and the columns
     - 194, now at the channel mouths
     - 0.84%
   * - the same and no via stacks in the channel mouths, so the band rails
       are fed from the west and east columns alone
     - 47
     - 3.27%, over the design's 2%
   * - one strap pair in the middle of each macro column, none in the
       channel mouths; the same with one strap
     - 75; 54 (44; 43)
     - 0.81%; 0.90%

Fed at the middle of each macro column and not at the channel mouths, the
band rails keep the drop under 1% and the router lacks half as many tracks on
this placement. Built before placement in the flow, the same grids drew new
placements: 1,158, 564, 671 and 886 on seeds 1 to 4 with the pair, and 1,269,
394, 906 and 912 with one strap, so the gain on the fixed placement did not
carry over, and the grid was not changed.

Pass 11: how large an outline would be needed
---------------------------------------------

The taller bands of pass 10 lowered every draw, so we asked how far the
outline would have to grow before the base placed with no overflow. The
committed flow ran stages 1 to 6 at 1 thread with the core larger each way and
the extra height given to the bands in the same proportion, the extra width
to the east column. These are measures only, since the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Core (base)
     - Bands north, middle, south (um)
     - Placed overflow, seeds 1 to 4
     - Placed utilization
   * - committed, 4,665 sites by 493 rows
     - 178.04, 79.12, 124.24
     - 147, 1,096, 1,435, 1,009
     - 37.3%
   * - 3% larger (pass 10)
     - 184.34, 92.92, 144.94
     - 82, 70, 320, 204
     - 33.3 to 33.8%
   * - 6% larger, 4,945 sites by 523 rows
     - about 211, 100, 152
     - 105, 59, 121, 108
     - 29.9 to 30.4%
   * - 9% larger, 5,085 sites by 537 rows
     - about 229, 107, 166
     - 10, 86, 61, 45
     - 27.1 to 27.4%
   * - the same with 150 rounds of the congestion report's router
     - the same
     - 10, 86, 39, 45
     -

Placed slack stayed between +0.119 and +0.279 ns. At 9% the overflow no
longer gathers in the bands: it is a few tracks at a time on scattered gcell
edges, in the channel mouths, along the east column and in gcells that a macro
edge or a strap cuts down to 2 to 13 tracks, and the router's extra rounds do
not clear it. Even an outline that puts the base at 27% utilization, against
the specification's 43%, does not give zero on every draw with the flow's 20%
reserve, so the outline alone is not the lever for the last tracks.

Within the fixed outline, the south band is the final revision's worst
place (879 tracks on seed 1, 785 of them in the Q tail half's box), and it is
the lowest band (124.24 um against 178.04 um in the north). We moved both
macro rows north so that the north band was set to 161 um and to 147 um (the
south band about 138 and 152 um), seeds 1 to 4 on the base and 1 to 3 on the
final revision:

.. list-table::
   :header-rows: 1

   * - North band setting
     - Base, seeds 1 to 4
     - Final, seeds 1 to 3
   * - 175 um (committed)
     - 147, 1,096, 1,435, 1,009
     - 2,351, 2,086, 2,480
   * - 161 um
     - 1,630, 387, 1,413, 1,956
     - 3,062, 2,544, 2,029
   * - 147 um
     - 1,162, 1,806, 1,540, 2,131
     - 2,184, 2,075, 1,458

At 147 um the overflow moved into the north band and the I linearizer's box
(364 to 1,016 tracks in the box on the base), so the base got worse on
average and the final revision a little better. The committed heights were
kept.

The plan's fallback for the register tables, one table copy per group of
lanes, was last measured before the placement for routes. We ran it again
with four linearizer copies in place of two (each copy serving four lanes),
synthesized and placed by the committed flow outside the repository; the
RTL was not changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two copies (committed)
     - Four copies
   * - cells in synthesis, base / final
     - 35,257 / 38,352
     - 36,198 / 40,150
   * - flip-flops, base / final
     - 6,874 / 7,198
     - 8,538 / 8,862
   * - placed overflow, base, seeds 1 to 4
     - 147, 1,096, 1,435, 1,009
     - 281, 182, 400, 304
   * - placed overflow, final, seeds 1 to 3
     - 2,351, 2,086, 2,480
     - 2,167, 2,911, 1,231
   * - placed utilization, base / final
     - 37.3% / 40.5%
     - 40.1 to 40.4% / 43.9 to 44.1%
   * - placed WNS (ns)
     - +0.240 base, +0.150 final (seed 1)
     - +0.202 to +0.266 base; -0.346, +0.225, +0.235 final

On the base the linearizer boxes cleared (22 tracks at most) and the draws
came closer together, but 182 to 400 tracks stayed, most of them in the
middle band (107 to 269) and the Q tail half. The final revision did not
gain: its larger linearizers pushed other logic west, and the west column
lacked 235 to 603 tracks. The copies add about 3 points of utilization,
which would take the final revision to about 49% once routed against the
46% for which the outline was fixed, so the change was not taken.

In the same pass the installed sign-off (1.6d) timed the routed layouts of
pass 8 again, timing checks only (``--only timing``). Setup and hold came out
as in pass 8 (+0.226 and +0.095 ns on the base, +0.136 and +0.123 ns on the
final revision). In shift mode the 512 read capture registers still have no
clock arrival and no slack row at the slow, typical and fast corners on
either revision, against all 512 in the functional mode, so the pending row
on shift timing stands.

Pass 13 ran the same timing checks of sign-off 1.6d on the same layouts once
more. Setup and hold read as before (+0.226 and +0.095 ns on the base, +0.136
and +0.123 ns on the final revision), and in shift mode the 512 read capture
registers again had no clock arrival at any corner on either revision, against
all 512 in the functional mode.

Pass 14 ran them once more, with sign-off still at 1.6d, and read the same:
setup and hold +0.226 and +0.095 ns on the base and +0.136 and +0.123 ns on
the final revision, and none of the 512 read capture registers clocked in
shift mode at the slow, typical or fast corner on either revision, against
all 512 in the functional mode.

What is still open
------------------

The overflow is not zero. Seed 1 gives 147 on the base, but seeds 2 to 8 of
the same flow give 566 to 2,558, so the base is not robustly free of
overflow, and the final revision lacks 2,351 tracks. On every draw it lies in
the same three places: the north band from the west edge of channel 3 into
the I linearizer's box, the middle band at the east edge of channel 2, and
the south band under the Q linearizer and the Q tail half. The straps' via
stacks take about two thirds of it on the fixed placement of seed 1, but
without any via stack 22 tracks are still short there, so the grid alone
cannot end it. Bands 11% taller in all lowered every draw about five times
on the base (pass 10), but the outline is fixed, and no change within it has
moved the spread of the draws. Cores up to 9% larger each way still left 10
to 121 tracks, and four linearizer copies 182 to 400 on the base for about 3
points of utilization (pass 11): the routing demand sits at the capacity of
the bands and the channels alike, so zero on every draw would need both more
room than the outline fixed for 46% gives and less traffic than the planned
structure carries. The router's 150 rounds more than halve it on most draws, but
in the routed flow they changed the clock tree so that both revisions failed
sign-off on clock slew (pass 9), and they were not kept. The clock insertion
delay (5.9 and 5.3 ns at the slow corner) and skew (0.90 and 1.07 ns) still
miss their targets, and the final revision's skew at typical misses by 0.014
ns since pass 8. Behind the step that moves late port registers up their
clock path, the growth of slow leaves' drivers did not bring every leaf
within the slew limit in the trial of pass 9 (0.154 ns on the final
revision). Not tried: moving the central-table
read-back out of the middle band (an RTL change, tried only before the
placement for routes) and a buffered clock trunk with a delay cell at each
clock gate. Relief for the final revision's south band by lower macro rows
moved its overflow north (pass 11).
