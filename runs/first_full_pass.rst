First full pass in the frozen core
==================================

The outline was fixed at RTL freeze (core 2145.90 x 1340.96 um, see the
floorplan notes). We then took both revisions through clock trees, routing,
GDS and sign-off in the new core, read every failure and fixed what we could
before the next pass. All layout runs used 7 threads, the two revisions side
by side. Slacks of the flow are at ss, 1.60 V, 100 C and ff, -40 C, 1.95 V
with the functional constraints, 5% derates and the SRAM's typical view at
every corner, so every SRAM path figure is an estimate.

Pass 1: the committed netlist in the frozen core
-------------------------------------------------

Placement density 0.60 and the RTL before the clock gate split.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - placement overflow (trial core before)
     - 5,367 (23,433)
     - 7,694 (33,776)
   * - clock tree, slow, placement estimate: insertion / skew (ns)
     - 3.458 / 0.228
     - 3.995 / 0.313
   * - global-route overflow behind the tree
     - 3,529
     - 9,241
   * - detailed route
     - 0 violations in 404 s
     - 4,339 left after 926 s; the router rested
   * - routed and extracted: setup WNS slow, hold WNS fast (ns)
     - -0.706, +0.110
     - not extracted (the shorts stopped extraction)
   * - clk insertion / skew, slow (ns); clock-pin slew at typical (ns)
     - 3.617 / 0.575; 0.162
     -
   * - utilization (standard cells over core less macros)
     - 40.6%
     -

The final revision's violations stood in two places: linearizer Q in the east
column (x 1,850 to 2,050 um, y 400 to 600 um) and the Q tail half in the south
band. The router's last message named the cure as more room.

Sign-off of the routed base (``signoff run``, all checks) gave 24 passed and
failed ``crossings``, ``drc``, ``slack``, ``clocks``, ``electrical`` and
``record``:

.. code-block:: text

   fail unlisted/func: 4 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_rst_axi.stage2 (clk), rst_n ...
   fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at (1772.00, 1345.17) in edc_slice, (737.46, 107.31) ...
   fail setup/func/ss_100C_1v60: -0.52692 ns, u_tree3.g_field[0].sum_q[6]$_DFF_P_/Q to u_lin_i.g_lane[6].low_product[14]$_DFF_P_/D
   fail removal/shift/ss_100C_1v60: -0.94321 ns, axi_rst_n to u_rst_axi.stage1$_DFF_PN0_/RESET_B; 26 of 257 endpoints miss
   fail hold/shift/ff_n40C_1v95: -0.25592 ns, rst_n to u_regfile.u_sync_core_reset.stage1$_DFF_P_/D
   fail slew/func/tt_025C_1v80: 156.39 ps (at most 150), u_lin_i.g_copy[0].g_slice[6].g_entry[14].stored$_DFF_P_/CLK; 85 of 6874 pins over
   fail slew/func/ss_100C_1v60: 1041 pins over; worst _50153_/B 1.788 ns (at most 0.75)
   fail port_buffers: 43 ports meet logic with no buffer or pad between: axi_rst_n, s_axi_araddr[10] ...
   error run: runs/signoff.csv has no row for edc_slice-base: run once with --record, and commit it

LVS, routing, antennas, IR drop (sources at the 48 strap ends), power
(164.84 mW), equivalence, gate-level simulation, mutants and coverage passed.
The own scripts on the same layout: idle standard-cell power 6.94% of full
load with no SRAM port selected while squelched; ``clk`` insertion 3.617 ns
and ``axi_clk`` 3.526 ns at slow (both over 3.5 ns), skews 0.575 and 0.035 ns.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

* Setup: the worst path crossed the die from a tree's S5 register in the west
  to linearizer I in the east, through an ``inv_2`` driving 0.21 pF. No stage
  repaired on routed wires. A stage behind the detailed route now extracts
  both corners, repairs slew, setup and hold and routes the touched nets.
* Slew over 0.75 ns on 1,041 pins: the same missing repair.
* Port buffers: every switching port now gets a buffer at its pin.
* Resets in the test modes: the test constraints timed ``rst_n`` and
  ``axi_rst_n`` like data inputs with a zero minimum delay against a 3.5 ns
  tree. The tester holds them released while a test clock pulses, which the
  test constraints now state, and the reset synchronizers are listed as
  crossings of the functional mode.
* Clock-pin slew at typical: the builder's aim went from 0.27 to 0.24 ns.
* The final revision's routing: placement density 0.50 instead of 0.60.
* The channel straps were no longer centred in channels 2 and 3; they are now
  pitched from the channel centres.
* Clock insertion: separate gates for the I and Q fields of each adder tree
  and for each index copy (record "Clock insertion delay in the frozen core").

Pass 2: the fixes above
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - global-route overflow behind the tree
     - 3,496
     - 6,500
   * - clock tree, slow, placement estimate: insertion / skew (ns)
     - 3.525 / 0.196
     - 3.925 / 0.348
   * - detailed route
     - 0 violations
     - 0 violations in 433 s
   * - repair on the routed wires: setup WNS slow before, after (ns)
     - -0.728 at the global route; the repair's route had not closed after
       45 minutes and was stopped
     - -0.093, +0.001; 0 violations, 0 antenna nets
   * - finished: setup WNS slow, hold WNS fast (ns)
     -
     - -0.001, +0.135
   * - clk insertion / skew, slow (ns); clock-pin slew at typical (ns)
     -
     - 4.001 / 0.693; 0.284
   * - utilization
     -
     - 45.7%

Sign-off of the routed final revision gave 25 passed. Setup and hold passed in
every mode at every corner (worst setup +0.164 ns, worst hold +0.127 ns as
sign-off reads them), as did crossings, power (173.66 mW), IR drop,
equivalence and gate-level simulation. The GDS had not been written by that
run, so ``drc`` and ``lvs`` stopped; LVS then passed in a run of its own
(10 of 10). It failed:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 295.2 ps (at most 150), u_lin_q.g_copy[0].g_slice[17].g_entry[0].stored$_DFF_P_/CLK; 85 of 7198 pins over
   fail slew/func/ss_100C_1v60: 785 pins over; worst load_slew18859/A 1.262 ns (at most 0.75),
        u_tails.g_half[1].g_outer.g_entry_gate[2].u_gate_left.u_cell/SCE 1.262 ns (at most 0.75)

* 659 of the pins over the slew limit are scan enable pins. The repairs after
  placement ran with ``scan_en`` held by case analysis, so nothing repaired
  its tree once routed. Both repairs behind the tree now lift the case.
* The slow clock edges came from ten leaf nets that the router led round the
  crowded east column (1,054 um of wire, 0.23 pF, for a net of eight
  flip-flops within 100 x 190 um). The routed-wire stage now gives each leaf
  net over 0.14 ns at typical a buffer at the middle of its sinks; on this
  layout it split 12 nets.
* ``and2_0`` is barred in layout, since one stood at each npc.2 marker that we
  looked at.
* Opening met2 to the clock nets was tried and dropped: the base's tree read
  4.47 ns and 1.21 ns of skew on the global routes, against 4.05 and 0.69 ns.

Pass 3: make signoff
--------------------

``make signoff`` rebuilt both revisions with the fixes of pass 2 from their
sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - placement overflow
     - 2,912
     - 5,154
   * - clock tree, slow, placement estimate: insertion / skew (ns)
     - 3.820 / 0.301
     - 3.763 / 0.233
   * - global-route overflow behind the tree; setup WNS slow there (ns)
     - 3,107; -1.323
     - 5,973; -0.375
   * - detailed route
     - 0 violations
     - 0 violations in 531 s
   * - repair on the routed wires: setup WNS slow before, after (ns)
     - -0.763, -1.219 (route on the old wires left 17 violations after 10
       rounds, so both routes started again; 929 s)
     - -0.122, -0.018 (closed on the old wires; 136 s)
   * - finished: setup WNS / TNS slow, hold WNS fast (ns)
     - -1.220 / -20.827, +0.023
     - -0.020 / -0.047, +0.013
   * - clk insertion / skew, slow (ns); clock-pin slew at typical (ns)
     - 4.243 / 0.875; 0.155
     - 4.423 / 1.053; 0.350
   * - utilization
     - 41.7%
     - 45.0%

On the base, the route on the old wires kept shorts at the south-east corner
of ``u_bank_b3``, so the stage routed again from the start. That route closed,
but the die-crossing nets from the adder trees' S5 registers to linearizer I
took longer ways than the repair had timed (a ``buf_8`` driving 0.44 pF), and
setup fell from -0.76 to -1.22 ns. On the final revision the leaf split gave 8
nets a buffer, but the new nets took the same detours (0.18 pF on a net of
eleven flip-flops), and the slowest clock pin read 0.350 ns at typical.

A hook that routes every clock net first within twice its half-perimeter and
lets leaf nets use met2 was tried on the final placement: the slowest clock
pin fell to 0.224 ns at typical and the skew to 0.838 ns, but setup fell to
-0.825 ns, and the clock targets were still missed, so it was not kept.

Sign-off of pass 3
~~~~~~~~~~~~~~~~~~

``make signoff`` then ran the sign-off command in full on both revisions and
the own checks (build of commit "Give the integrator the frozen outline, and
add the passes of the frozen core to the runs", rerun from a clean build
folder at 7 threads, which gave the figures above again to the last digit).

Base, 26 passed, failed ``slack``, ``electrical`` and ``clocks``:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.99744 ns (at least 0), u_tree3.g_field[2].sum_q[7]$_DFF_P_/Q to u_lin_q.g_lane[6].low_product[14]$_DFF_P_/D; 36 of 14497 endpoints miss, by 12.64 ns in all
   fail slew/func/ss_100C_1v60: 245 pins over; worst rebuffer7987/A 4.173 ns (at most 0.75), rebuffer7985/A 4.08 ns (at most 0.75)
   fail capacitance/func/tt_025C_1v80: 2 pins over; worst rebuffer7986/Y 533 fF (at most 331.4), u_bank_b2.u_sram.u_macro/dout0[4] 48.37 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 155.3 ps (at most 150), u_tails.g_half[1].g_lane[4].sum_q[16]$_DFF_P_/CLK; 18 of 6874 pins over

Final, 27 passed (setup +0.124 ns, hold +0.004 ns), failed ``electrical`` and
``clocks``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 22 pins over; worst antbuf23388/A 1.205 ns (at most 0.75), ANTENNA_152/DIODE 1.205 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 350.12 ps (at most 150), u_lin_q.g_copy[0].g_slice[16].g_entry[14].stored$_DFF_P_/CLK; 81 of 7198 pins over

DRC, LVS, antennas, IR drop, power (167.62 and 172.93 mW), equivalence,
gate-level simulation, bench, mutants and coverage passed on both. The own
checks: idle standard-cell power 6.87% of full load on the final revision with
no SRAM port selected while squelched, shift timing of the capture registers,
scan shift, four-state reset and gated share passed; the clock check failed
on both (``clk`` 4.244 / 0.877 ns and 4.422 / 1.053 ns at slow, ``axi_clk``
3.918 and 3.773 ns); the floorplan check of the routed base stopped with an
error at its wire-layer test, which asked the database for the layer of each
segment. It now reads them from the DEF and follows the scan chains through
the hold delay cells that repair put before scan data pins; it passes the
routed base with 105 checks and fails on a copy with one met2 segment moved
to li1.

Diagnosis:

* Base setup and slew: the route that started again from the start was never
  repaired. 245 pins over the slew limit sit on the die-crossing nets that it
  took round, and the same nets carry the setup misses.
* The violations that stopped the route on the old wires stand at the east
  mouth of the middle band, between the two linearizer regions (x 1,870 to
  1,930 um, y 600 to 720 um). The global route of stage 8 already had its
  worst horizontal overflow there (30 wires on 22 tracks a cell), and the
  incremental global route of the repair left 888 of overflow in the same
  place.
* Final slew at the slow corner: the router's antenna repair put a repeater
  (``antbuf23388``) on a long net behind the last repair, and nothing sized
  its driver.
* Clock-pin slew at typical: split leaf nets still went round the crowded
  east column behind their one buffer.

Trials on the pass-3 routed databases (4 threads, so not the figures of a
make run):

* Ripping up the nets that the violation report names, then also every net
  with a pin within 5 um of a violation, took the base's 17 violations to 10
  and then to between 20 and 80, round after round.
* New global routes for the named nets made it 25.
* Moving the repair's new cells out of 20 um round the violations (17
  blockages, 28 nets routed again) left 22.
* Routing every wire again on the same guides stayed at about 24.
* The router's own repair of routed timing, which puts back the cells round
  any violation that its route leaves, took the base from -0.763 to +0.091 ns
  of setup in 119 s with a clean route and no pin over a limit; its hold repair
  on the fast corner's extraction then mended the -0.043 ns of hold in 4 s. On
  the final revision its rounds were all taken back (setup -0.122 ns stayed).
* The router's clock-tree repair on the routed final revision was taken back
  when it judged by timing; without timing it brought the ``clk`` skew from
  1.436 to 1.005 ns and insertion from 4.805 to 4.607 ns at slow, for setup of
  -0.262 ns. It is not in the flow.

The repair stage now runs in rounds (``flow/route_repair.tcl``): the flow's own
repair, the leaf split by groups of about four sinks and hold last, routed on
the old wires with one rip-up of the named nets; a round that does not close
is taken back with its wires where the tool layer allows it, else routed from
the start; then the router's repair of routed timing and a round for leaves
that are still slow. On the pass-3 databases at 7 threads: base setup +0.090
ns, fast hold +0.057 ns, no slow leaf; final setup +0.014 ns, fast hold +0.136
ns, slowest clock pin 0.144 ns at typical, but ``clk`` insertion 4.805 ns and
skew 1.436 ns at slow, since the groups' buffers add a stage on the latest
leaves.

Pass 4: repair in rounds
------------------------

``make signoff`` on commit "Repair the routed layout in rounds that undo or
reroute, split slow clock leaves by sink groups, and hold after the split"
(stages 1 to 9 gave the figures of pass 3 again).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - repair on the routed wires: how the rounds ended
     - own round undone (27 violations left on the old wires); router's
       repair kept setup +0.091 ns; leaf round routed on the old wires; 594 s
     - own round routed on the old wires (-0.005 ns); router's repair
       +0.014 ns; leaf round routed on the old wires; 277 s
   * - finished: setup WNS slow, hold WNS fast (ns), flow's extraction
     - +0.090, +0.140
     - +0.014, +0.136
   * - clk insertion / skew, slow (ns); clock-pin slew at typical (ns)
     - 4.178 / 0.815; 0.141
     - 4.805 / 1.435; 0.152
   * - utilization
     - 41.7%
     - 45.1%
   * - sign-off: passed, failed
     - 28; ``electrical``
     - 28; ``electrical``
   * - sign-off: setup, hold (ns); power (mW); IR drop VDD / VSS
     - +0.146, +0.133; 166.78; 1.24% / 1.27%
     - +0.135, +0.127; 172.92; 1.27% / 1.30%
   * - sign-off: slowest clock pin at typical (limit 150 ps)
     - 139.87 ps
     - 143.33 ps

.. code-block:: text

   base:  fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer8613/A 0.7542 ns (at most 0.75), load_slew2330/X 0.7526 ns (at most 0.75)
   final: fail slew/func/ss_100C_1v60: 9 pins over; worst rebuffer13348/A 0.7864 ns (at most 0.75), rebuffer7975/A 0.7835 ns (at most 0.75)

Setup, hold and clock-pin slew passed on both, in every mode and at every
corner. The only misses were pins just over the slew limit at the slow corner,
on nets that the last repair left with no margin. The own clock check still
fails on both (``clk`` 4.178 ns and 0.815 ns, 4.805 ns and 1.435 ns at slow);
the final revision's skew grew by 0.38 ns over pass 3, since the group buffers
of the split leaves add a stage to the latest sinks. The other own checks
passed.

Fix for the next pass: the repair behind the router keeps 5% of each slew
limit in hand (its own slew repair and the router's), and a leaf net that is
still slow after the two-sink split gets a buffer for each sink.

Pass 5: slew margin
-------------------

``make signoff`` on commit "Keep 5% of the slew limit in hand behind the
router, split leaves still slow down to one sink a buffer, and draw the routed
layout in make signoff". These are the figures of the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - repair on the routed wires: how the rounds ended
     - own round undone; router's repair +0.044 ns; leaf round on the old
       wires
     - own round on the old wires (+0.001 ns); router's repair +0.013 ns;
       leaf round on the old wires
   * - finished: setup WNS slow, hold WNS fast (ns), flow's extraction
     - +0.044, +0.139
     - +0.013, +0.136
   * - own clock check, slow: ``clk`` insertion / skew, ``axi_clk`` insertion
       (ns)
     - 4.177 / 0.815, 3.895
     - 4.769 / 1.400 (skew 0.752 at typical), 3.773
   * - utilization
     - 41.7%
     - 45.1%
   * - sign-off: passed, failed
     - 28; ``electrical``
     - 28; ``electrical``
   * - sign-off: setup, hold (ns); power (mW); IR drop VDD / VSS
     - +0.064, +0.132; 166.77; 1.24% / 1.27%
     - +0.135, +0.128; 172.89; 1.27% / 1.30%
   * - sign-off: slowest clock pin at typical (limit 150 ps)
     - 140.49 ps
     - 143.44 ps
   * - own checks: idle standard-cell power, gated flip-flops
     - 7.67%, 99.33%
     - 6.88%, 99.36%

.. code-block:: text

   base:  fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer8613/A 0.7542 ns (at most 0.75), load_slew2330/X 0.7526 ns (at most 0.75)
   final: fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer13348/A 0.7968 ns (at most 0.75), _37231_/B 0.7828 ns (at most 0.75)

The margin did not reach these pins: the flow's own extraction sees none of
them over even 95% of the limit. On the final revision, read in the layout
tool with each extraction, the net into ``_37231_/B`` (``net6683``, driven by
a ``buf_2`` 193 um away) has 0.069 pF of wire and a slew of 0.547 ns by the
flow's extraction, and 0.100 pF and 0.783 ns by sign-off's SPEF. Sign-off also
gives each via cut the resistance of the kit's Magic technology file (mcon
9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the technology LEF
lacks; with those set, the flow read 0.680 ns at ``rebuffer13348/A`` (sign-off
0.793 ns), but ``net6683`` stayed at 0.069 pF, and neither coupling reach nor
context depth changed it. The cut resistances are not in the flow yet, and no
run has tried them. Clock-pin slew at typical now passes sign-off on both
revisions, and the other own checks passed.

Not checked
-----------

* Seeds: every figure is one placement.
* A second repair round on the base after the new route (pass 3); from pass 4
  on a round that does not close is taken back instead.
