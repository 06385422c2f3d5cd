IDLE reset crossing and the targets' power corner
=================================================

Release 1.1 had two open points: a read of IDLE could meet an assertion of
``rst_n`` and return a value that IDLE never held, and two targets (static IR
drop and squelched idle power) were judged at the typical corner, while the
requirements put every target at ss, 1.60 V, 100 C. This record covers the
RTL change, the new check, the runs at the targets' corner and the release
run that followed.

The crossing
------------

The IDLE registers (``u_regfile.idle_i``, ``idle_q``) were cleared
asynchronously by the core reset, and the AXI read data register took them
through the read multiplexer on ``axi_clk``, with no synchronizer or qualifier
between. The two clocks are related and the data path is timed, but the reset
assertion is not timed against ``axi_clk``, so each of the 12 bits could
resolve on its own when ``rst_n`` fell inside the capture window.

The change (commit "Load the IDLE registers only at clk edges ...") takes the
asynchronous clear off IDLE: the reset stop, a two-flop synchronous copy of
the core reset, loads its reset value at ``clk`` edges, through the same
clock gate. IDLE now changes only at ``clk`` edges, on paths that timing
covers. An IDLE write committed at the edge before the stop asserts shows in
IDLE for one ``clk`` cycle before the reset value replaces it.

The new check ``make reset-crossings`` (``scripts/reset_crossings.py``) lists
every register cleared by one reset whose output reaches, through logic
alone, a register, clock gate enable or macro input of the other clock, and
passes only the first stage of the core reset's synchronizer on ``axi_clk``.
Run on the base netlist synthesized from each RTL:

.. code-block:: text

   release 1.1 RTL (commit 2f56159):
     registers cleared by rst_n (domain clk): 215
     registers cleared by axi_rst_n (domain axi_clk): 42
     synchronizer: rst_n -> u_regfile.u_sync_core_reset.stage1/D on axi_clk
     synchronizer: u_rst_core.stage2 -> u_regfile.u_sync_core_reset.stage1/D on axi_clk
     CROSSING: u_regfile.idle_i[0] (reset rst_n) -> u_regfile.read_data[0]/D on axi_clk
     ... (idle_i[1] to [5] into read_data[1] to [5], idle_q[0] to [5] into read_data[8] to [13])
     reset-crossings: FAIL, 12 unsynchronized crossings

   changed RTL:
     registers cleared by rst_n (domain clk): 203
     registers cleared by axi_rst_n (domain axi_clk): 42
     reset-crossings: PASS, 2 captures through synchronizers, no other crossing

No other register cleared by one domain's reset reaches the other clock. The
landing checks run it on the placed netlist and sign-off on the routed one
(scan data pins count as held, since their scan enable is the held
``scan_en``).

Release 1.1 at the slow corner
------------------------------

The sign-off limits now set the power corner to ss, 1.60 V, 100 C, and the
own idle power check reads the slow cell views and the slow extraction. To
measure the margin that the typical corner left unmeasured, the base revision
of release 1.1 (commit 2f56159) was built again through GDS on this machine
(stages 1 to 11 at 7 threads) and the idle check run on it at the slow
corner: 14.39% of full load (8.83 of 61.33 mW), against 13.98% at the typical
corner in pass 32. Leakage is small at either corner (0.42 mW in the idle
window at the slow one); the clock tree carries almost all of the idle power.

The rebuild read ``clk`` at 3.399 / 0.402 ns, where pass 32 read 3.392 /
0.393 ns on the same commit and tool versions on the earlier machine. A
rebuild of stages 8 to 11 on this machine gave a final DEF identical byte for
byte, so runs repeat on one machine but not to the picosecond across
machines.

Pass 33a: a sign-off DRC marker
-------------------------------

``make signoff`` in the working checkout on the changed RTL (commit 28574d8).
The base revision passed 28 checks and failed one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
     fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
       at (2002.00, 1220.02) in edc_slice, (0.08, 1.46) in sky130_fd_sc_hd__and2_0

The marker sat on the only ``and2_0`` of the layout, placed against an
``a32oi_1`` in the same row. The layout flow has barred ``and2_0`` since the
first routed base, but synthesis did not, and the new netlist held one.
Synthesis now bars it too (commit "Bar and2_0 in synthesis ..."), which
changes the netlists of both revisions. Setup and hold read +0.846 / +0.117
ns and IR drop 1.59% (VDD) and 1.63% (VSS) of 1.60 V; the run was stopped
after the base revision's own checks.

Pass 33b: idle power at the slow corner
---------------------------------------

``make signoff`` from a clean clone of commit 02d9cba. Both revisions gave
SIGNOFF PASS (28 checks each; setup / hold +0.277 / +0.126 ns base, +0.198 /
+0.098 ns final; IR drop 1.58% / 1.61% and 1.59% / 1.63%), and every own
check passed but idle power:

.. list-table::
   :header-rows: 1

   * - Revision
     - Idle / full load (slow corner)
     - Leaf gates (taken out again)
     - ``clk`` insertion / skew
   * - base
     - 15.27% (9.67 of 63.28 mW)
     - 102 (88)
     - 3.351 / 0.442 ns
   * - final
     - 15.59% (10.53 of 67.53 mW)
     - 75 (81)
     - 3.351 / 0.423 ns

The base revision's idle power by cell, from the idle window of the workload
run at the slow corner (9.67 mW of standard cells):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Idle power (mW)
   * - ``clkbuf_16`` (leaves and tap copies)
     - 295
     - 3.77
   * - ``clkinv_16`` (trunk and taps)
     - 59
     - 2.22
   * - ``sdlclkp_2`` (clock gates)
     - 1,093
     - 1.15
   * - ``sdlclkp_4`` (clock gates and leaf gates)
     - 717
     - 0.98
   * - ``clkbuf_2`` (delay cells)
     - 433
     - 0.96
   * - all others
     -
     - 0.59

By what each leaf drives, the 98 open leaves of clock gates alone took 3.79
mW with their gates' clock pins (about 39 uW each), and the 102 gated leaves
0.01 mW. The leaf gate report showed why so few were gated: on both revisions
a leaf gate costs 0.27 to 0.31 ns at the estimate, and of the leaves with
room for a gate (at least 0.2 ns before the 2.88 ns target) 88 (base) and 81
(final) were taken out again because the gate brought them past the target,
most of them by less than 0.04 ns (59 of the 88, 31 of the 81).

Leaf target 2.92 ns
-------------------

With the leaf target at 2.92 ns, stages 1 to 11 at 4 threads on the pass 33b
netlists, and the own clock and idle power checks:

.. list-table::
   :header-rows: 1

   * - Variant
     - Leaf gates
     - ``clk`` insertion / skew (ns)
     - Idle / full load
   * - target 2.92 ns
     - 169 / 111
     - 3.351 / 0.365, **3.507** / 0.434
     - 11.32%, 13.90%
   * - target 2.92 ns, routed balance on insertion
     - 169 / 109
     - 3.351 / 0.365, 3.457 / 0.384
     - 11.32%, 14.04%

On the final revision the latest registers sat behind gated leaves of the
north-west tap, whose routed tap net (a copy driving 7 leaves) reached them
later than the estimate: tap copy 0.351 ns, leaf gate 0.364 ns, leaf 0.281
ns, gate copy 0.418 ns. The routed leaf balance then only looked at skew,
which was under its 0.45 ns trigger. It now also runs while the latest
register lies past 3.45 ns, and a late gated leaf without a delay cell loses
its leaf gate (with a delay cell put in where it would otherwise come first).
On the final revision two leaf gates came out in the second round, and the
latest register moved from 3.507 to 3.457 ns. The base revision was
unchanged (its latest register lay at 3.351 ns).

Pass 34: clock-pin slew at sign-off
-----------------------------------

``make signoff`` from a clean clone of commit ed9974c. The flow read the
layouts at ``clk`` 3.351 / 0.364 ns (base) and 3.444 / 0.369 ns (final, after
a third balance round). Sign-off of the base revision failed one check:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
     fail slew/func/tt_025C_1v80: 150.52 ps (at most 150), u_lin_i.g_lane[12].base[6]$_DFF_P_/CLK; 2 of 6874 pins over

The flow read 0.137 ns at that pin and at most 0.140 ns anywhere, under its
0.14 ns limit for clock leaves. Sign-off's extraction gave the gated net
behind the pin 0.0241 pF of wire where the flow's gave 0.0212 pF (13% more).
The flow read the final revision at 0.142 ns, over its own limit; its
sign-off was not run, since the run was stopped during the base revision's.

Pass 35: a tighter split limit
------------------------------

``make signoff`` from a clean clone of commit 30f1be9, which split or grew a
clock leaf behind the router from 0.13 ns in place of 0.14 ns. The base
revision met it (at most 0.130 ns at typical, ``clk`` 3.338 / 0.352 ns), and
sign-off's clock check alone (``--only clocks``) passed on it, 24 of 24. The
final revision did not: the split rounds left ten slow leaves, the skew before
the routed balance rose to 0.756 ns, and the layout ended at 3.571 / 0.497 ns
with 0.167 ns of typical clock slew, which the route check failed. The run was
stopped there.

The split limit went back to 0.14 ns. After the routed balance, the drivers
of clock nets over 0.13 ns at typical now grow one size, without splits, in up
to two rounds kept where setup and hold hold (commit "Grow the drivers of
clock nets ..."). The net of pass 34 hung on a ``sdlclkp_2`` gate copy, which
grows to a ``sdlclkp_4``.

Pass 36: an orphaned OR cell
----------------------------

``make signoff`` from a clean clone of commit a053535. The base revision
gave SIGNOFF PASS (28 checks) and passed every own check. Sign-off of the
final revision failed one check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
     fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": remap23989.C

The routed balance had taken five leaf gates of the north-west tap out, each
with the OR cells that carry its name. The repair had remapped part of one
OR tree into an ``or3_1`` (``remap23989``) fed by one of those cells, and that
cell stayed with an undriven input. A leaf gate now comes out with the whole
cone of logic that feeds its enable and test enable alone, found by its
connections (commit "Take a leaf gate out with the whole cone ...").

Pass 37: release 1.2
--------------------

``make signoff`` from a clean clone with an empty ``build/`` on commit
9e240d5 is release 1.2. All 34 steps passed
(``runs/signoff_release_1_2.txt`` holds the excerpts); the base layout is
byte for byte that of pass 36.

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Final
   * - sign-off (power and IR at ss, 1.60 V, 100 C)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold (sign-off, every mode and corner)
     - +0.199 / +0.107 ns
     - +0.186 / +0.117 ns
   * - ``clk`` insertion / skew, slow corner
     - 3.351 / 0.364 ns
     - 3.444 / 0.369 ns
   * - ``axi_clk`` insertion / skew, slow corner
     - 3.184 / 0.032 ns
     - 3.107 / 0.069 ns
   * - clock-pin slew at typical (sign-off)
     - 133.78 ps
     - 135.36 ps
   * - gate copies, tap copies, leaf gates (OR cells at the tree)
     - 1,397, 20, 169 (481)
     - 1,356, 19, 111 (307)
   * - leaf gates taken out on the routed wires
     - none
     - 5 (north-west tap)
   * - idle power against full load (own check, slow corner)
     - 11.32% (7.10 of 62.67 mW)
     - 14.25% (9.64 of 67.61 mW)
   * - power (sign-off)
     - 154.3 mW
     - 160.6 mW
   * - IR drop VDD / VSS (of 1.60 V)
     - 1.58% / 1.61% (25.2 / 25.8 mV)
     - 1.59% / 1.63% (25.5 / 26.1 mV)
   * - reset-domain crossings (routed netlist)
     - 2 synchronizer captures, no other
     - 2 synchronizer captures, no other
   * - utilization, routed
     - 43.2%
     - 47.0%

In shift mode sign-off 1.6d again gave none of the 512 read capture registers
a clock or a slack row, on either revision and at either corner, so that item
stays in the pending list; ``make shift-capture`` passes (hold +0.656 /
+0.145 ns base, +0.594 / +0.152 ns final, slow / fast). The lock check passed
in the working checkout on the copied limits; in the clean clone sign-off
found no lock to compare and marked it not applicable.

Not done
--------

* The final revision's idle power keeps 0.75 points of margin; 80 of its
  leaves of gates still have no leaf gate because the gate would bring them
  past the 2.92 ns target at the estimate.
* No placement seed of the release 1.2 netlists was run.
