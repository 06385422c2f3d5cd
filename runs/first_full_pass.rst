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

Not checked
-----------

* Seeds: every figure is one placement.
* A second repair round on the base after the new route.
