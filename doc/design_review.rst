EDC slice design review
=======================

The plan was reviewed before design work started, by reviewers who had no
part in writing it. They were given only the requirements and the plan. Each
worked concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and reported
only faults that could be shown with a failing case. The plan was then fixed,
and a second review of the fixed plan found R2-1 to R2-4, which were fixed in
the same way. Every fix is carried by the specification and the constraints.

Severity is high where the slice would send wrong codes, lose table contents
or fail to close in the outline, medium where a plan figure or rule was wrong
but the fault shows only in some sequences or layouts, and low where only test
coverage was at stake.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Spans 0 to 9 are valid and ``squelch`` rises at slot 10. The DAC code
       register was enabled only by the valid flag of the stage ahead, so it
       kept span 9's codes through hot standby, and a valid pattern 1, 0, 1
       repeated the old codes in the gap.
     - high
     - Valid and squelch flags are never gated. The DAC code register loads
       when a live slot enters or leaves it and after an IDLE write.
     - Bench runs with squelch after traffic, valid gaps 1, 0, 1 and an IDLE
       write during squelch, each checking ``dac_code`` at latency 8.
   * - DR-2
     - The window opened once S0 to S2 held no unsquelched span, but the
       linearizer tables are read into S6, so a write three cycles after
       squelch changed the codes of the last two spans. Three invalid slots in
       a row also opened it in traffic.
     - medium
     - The window opens only when no unsquelched slot, valid or not, is in
       S0 to S7, and closes when one enters S0. An access not committed
       before it closes ends with SLVERR and changes nothing.
     - Bench run ``test=window``: a write to each table kind in the first
       cycle the window opens and in the cycle it closes, and invalid
       unsquelched slots, checked against the reference model.
   * - DR-3
     - In the final revision six partials of +127 add up to 762, which a
       10-bit register holds as -262, so a full-scale peak picked a low
       segment. Six partials of -128 gave +256.
     - medium
     - The tail sum is 9 or 10 bits and the full sum 10 or 11 bits by
       revision, and saturation at S5 works on the full-width sum.
     - Bench windows with every partial at +127 and at -128 in both
       revisions, and segments 0, ``NSEG``/2 and ``NSEG``-1 at offset 0 and
       at the largest offset.
   * - DR-4
     - The macro has ``din0``, ``wmask0``, ``addr0[0]`` and ``clk0`` among
       the ``dout0`` pins on the port 0 data edge, and ``addr1`` on three
       edges. The plan ran write data along the control edge and sized the
       channels without these wires.
     - medium
     - Write data runs along each tree channel, the port 1 address registers
       sit at the far corners of their macro, and each channel is sized from
       its net count (about 50 to 70 um).
     - Channel net-count table of the EDC slice floorplan, and the
       global-route congestion map of the first placed run.
   * - DR-5
     - A one-cycle ``clk`` completion launched at an edge where ``axi_clk``
       also rises was missed, so BVALID never rose. A one-cycle ``axi_clk``
       request was seen at two ``clk`` edges, and a window closing between
       them changed the table while the master got SLVERR.
     - medium
     - Requests and completions cross as toggles, so each is seen exactly
       once.
     - Bench runs that start writes and reads at both ``clk`` phases and
       check one write in each of the four copies and a response to every
       access.
   * - DR-6
     - ``axi_rst_n`` alone during a table A write cleared the request about
       1 ns before the ``clk`` edge, so only some copies wrote. ``rst_n``
       was sampled by ``axi_clk`` flops without a synchronizer, so a write
       could be accepted and never performed, and after ``axi_rst_n`` a
       stale completion answered the next access.
     - high
     - Each domain's reset state crosses through a two-flop synchronizer,
       and no asynchronous clear reaches a write control (see R2-2). Each
       reset lasts at least 3 ``axi_clk`` cycles, and completions are
       dropped while the AXI domain is in reset.
     - Bench runs ``test=reset_core`` and ``test=reset_axi``: each reset
       alone and both, at minimum length, in each ``clk`` cycle of a
       transfer and from a random start state, an access in the first cycle
       after release, all four copies read back. Crossing check in sign-off.
   * - DR-7
     - The SRAM chip-select registers stopped with the last valid slot and
       kept every SRAM selected through squelch. ``axi_rst_n`` alone reset
       the idle codes while the core was transmitting.
     - medium
     - Chip-select registers load when a live slot enters or leaves them.
       IDLE lives in the core domain and keeps its value through
       ``axi_rst_n``.
     - Idle-power run, which reports SRAM chip-select activity during
       squelch, and bench run ``test=reset_axi`` during traffic and during
       squelch.
   * - DR-8
     - In capture mode every SRAM is deselected and its model drives X, which
       all 512 read capture registers loaded into the chains.
     - low
     - In ``test_mode`` the read capture registers hold their scanned value.
       The logic in front of the SRAM inputs is then not observed, and the
       specification lists this as a coverage limit.
     - Scan shift and capture simulation of the netlist, with no unknown
       value on ``scan_out``.
   * - DR-9
     - The four turned macros take 1,590 of the 2,040 um width. The
       linearizers (about 0.17 to 0.25 mm2) and tail lookups (about
       0.11 mm2) in end columns of 270 x 1,275 um came to about 84% before
       taps, clock and repair buffers.
     - high
     - The tail lookups move east beside the linearizers, the linearizers
       take the eastern parts of the north and south bands, and every region
       is sized from an area table to 60% or less.
     - Area table of the EDC slice floorplan, and the placement density map
       of the first placed run.
   * - DR-10
     - Each linearizer table bit drives 16 lanes and each tail table bit 8.
       Around a table in a 150 um column every cut is crossed by 384 to 512
       nets, against about 290 usable vertical tracks.
     - high
     - Both table kinds are placed as bit-sliced arrays, each slice holding
       one bit position of every entry beside every lane's mux for that bit.
       The fallback is one table copy per group of lanes.
     - Global-route overflow and congestion map over the linearizer and tail
       regions of the first placed run, with zero overflow before detailed
       routing.
   * - DR-11
     - A turned macro's met4 supply stripes run west to east, under met5
       straps that also run west to east, so no strap crossed them and the
       macros were not on the grid.
     - medium
     - Each macro gets met5 straps laid over its met4 stripes, with via
       arrays sized for 8 mW, tied to the met4 straps in the channels.
     - ``check_power_grid`` in the flow, and the macros, grid and IR-drop
       checks of the first full sign-off run.
   * - DR-12
     - With ideal sources at the strap ends the slice could use the whole 3%
       (48 to 54 mV), and a chip that feeds an inner slice through its
       neighbours multiplies that drop.
     - medium
     - The integration notes require supply trunks on the west and east edges
       and give the current per rail at each edge. The grid is designed for
       2%, and the limit stays 3%.
     - IR-drop run with sources at both ends of every met5 strap, and the
       supply section of the integration notes.
   * - R2-1
     - The block was timed with ideal clocks at both pins. If ``axi_clk``
       reaches a slice 0.3 ns after ``clk``, a crossing path that hold repair
       left at zero slack fails by 0.25 ns, and the Liberty view hides that
       path from chip timing.
     - high
     - Every path between ``clk`` and ``axi_clk`` carries 0.5 ns of extra
       setup and hold uncertainty in both directions. The integration notes
       limit the pin-to-pin skew to 0.5 ns either way.
     - SDC: inter-clock uncertainty. Sign-off timing run with that
       uncertainty.
   * - R2-2
     - ``rst_n`` falling close to a ``clk`` edge during a table A write
       cleared the port 0 controls asynchronously, so some copies wrote and
       others did not, and a strobe dropped as a clock gate closed could
       write part of a register. Neither timing analysis nor RTL simulation
       shows this.
     - high
     - No register that controls a table write has an asynchronous reset.
       The core domain stops them with a synchronous copy of its reset, and
       one commit register fans out to all copies, so a write reaches all
       four copies or none and a committed write completes.
     - Bench run ``test=reset_core``: ``rst_n`` asserted in each cycle of a
       write, all four copies read back and compared.
   * - R2-3
     - A write performed in core cycle *n* meets a squelch edge in *n* + 1,
       before its completion reaches ``axi_clk``, and the plan asked for both
       OKAY and an unchanged table with SLVERR. An SLVERR sent after
       ``axi_rst_n`` answers no request and can be taken for the next
       write's response.
     - medium
     - The specification defines the commit edge. A committed access ends
       with OKAY whatever follows, SLVERR always means nothing changed, and
       ``axi_rst_n`` discards an access without a response (the table holds
       the old or the new value).
     - Bench runs ``test=window`` and ``test=reset_axi``.
   * - R2-4
     - The SRAM views are typical only, and the address, select and write
       registers sit beside the macro. With the macro clock 0.3 ns late,
       hold repair stops at the typical hold time plus 50 ps, so a macro
       whose real hold time is 0.1 ns longer latches the next address or
       data.
     - high
     - Every SRAM input gets 0.5 ns of extra hold margin. The full-cycle
       setup budget of these paths absorbs the added delay.
     - SDC: SRAM input hold margin. Sign-off timing of release 1.0 at the
       fast corner, with 0.55 ns of hold uncertainty on the 16 macro clock
       pins: worst hold slack over the 440 SRAM input pins +0.137 ns (base)
       and +0.146 ns (final).
   * - AR-1
     - Linearizer copy 1 has no read path. A write that misses copy 1 of
       one segment (a wrong strobe, or a late enable at that copy's own
       gate) leaves lanes 8 to 15 of the rail on another code than lanes 0
       to 7 for the same window, while every read-back matches. A load that
       writes only the segments in use leaves copy 1's power-up values in
       the rest.
     - high
     - None in the RTL. Each segment has one strobe, which both copies'
       gates take at the same edge, and copy 1 is verified through the
       lanes it serves.
     - Bench run ``test=copies``: lanes *n* and *n* + 8 compared under all
       16 period-4 spans until every segment of both rails is read by both
       lane groups. It and ``test=extremes`` failed with copy 1 of any one
       segment left unwritten, and read-back did not.
   * - AR-2
     - A load-port write enable, strobe or index copy that powers up set, or
       that scan leaves set, and is only held by the reset stop, rewrites one
       table entry at every later access until its unit is next accessed.
       In four-state simulation the table gate enables then stay unknown.
     - high
     - The write enables and strobes are decoded from the commit register,
       which the reset stop clears, and every access loads all four index
       copies. The port 0 select and write-enable registers of each central
       table copy cleared only through their own gate, whose enable they
       held unknown, so they stayed unknown in four-state simulation until
       the first live slot or central-table access. The reset stop now also
       opens that gate, so a core reset leaves both ports deselected and
       port 0 reading.
     - Bench run ``test=isolation``: the tables compared with the model
       after each access, a rejected write, and each reset alone between
       accesses. The four-state reset check of the placed netlist now also
       requires the table write controls to be known and idle. It failed on
       the 16 port 0 registers before the change and passes behind it.
   * - AR-3
     - The commit decision takes ``squelch`` at the decision edge. A load
       port that took it at a register of its own, far from the west pins,
       could miss the path while the others met it, so that near the edge
       one tail half or copy 1 disagrees with BRESP.
     - medium
     - None in the RTL. Only the commit register takes the decision, and
       the load ports decode their write enables and strobes from it.
     - Bench run ``test=commit_sweep``: the first unsquelched slot at each
       edge from 13 before to 13 after the handshake of a write to a left
       tail entry, a linearizer I segment and a central A entry, checked in
       every copy and in lanes of both groups and rails. Sign-off timing of
       release 1.0 at the slow corner: every endpoint meets setup, and the
       worst path from ``squelch`` ends at the register file's completion
       toggle with +1.751 ns (base) and +0.814 ns (final).
   * - AR-4
     - Synthesis or the clock tree builder can merge registers and gates
       with equal inputs (the linearizer copies, the tail halves' span
       copies, an adder tree's I and Q gates), which would undo the
       congestion fallback without any check failing.
     - medium
     - None in the RTL. Synthesis merges no register and keeps every clock
       gate that the RTL instantiates.
     - A count of the synthesized and routed netlists of both revisions
       against the elaborated RTL found every copy and gate (1,664
       linearizer table flip-flops), and copy 1 and each tail half reaching
       only their own lanes and sums. No repeated check holds it.

Changes after the review
------------------------

The congestion fallback changed the architecture after the review. Each
linearizer now holds two copies of its segment table, each serving eight
lanes, and the tail tables are split into an I half and a Q half that read
into S4. Each tail half and each linearizer has a load port of its own, which
decodes its strobes next to its tables, and each adder tree and each index
copy has clock gates of its own. The run records "Congestion fallback for the
register tables", "Load ports at the register tables" and "Clock insertion
delay in the frozen core" give the reasons.

The changed architecture was then reviewed by a reviewer given only the
requirements and the specification, who reported four failing cases, AR-1 to
AR-4 above, and listed points that the specification leaves open. AR-2 led
to the one RTL change since the freeze, in the central table banks.

The open points are now settled in the specification from the RTL, in
"Register tables", "Table load" and "Resets": the write strobes are decoded
without a register, so a register-table write lands at the edge after the
commit edge; the reset stop clears the commit register and holds the command
registers and index copies, which every request loads; a register-table
write needs all four byte strobes; the final revision's outer tail tables are
split into the two halves; and linearizer copy 1 has no read path. Two
weaknesses remain and are not covered by a test of their own:

* The command registers and index copies keep stale values through both
  resets and are unknown after power-up until the first access. No table
  changes on that account because every write also needs the commit register,
  which the four-state reset check does cover; the check does not look at the
  index values themselves.
* The two copies of each linearizer stand 420 to 590 um apart in the routed
  layouts of release 1.0 (distance between the copies' median positions), so
  the decoder's strobe lines run between them. Timing of those lines is
  checked by sign-off like any other path, and the copies case of AR-1 reads
  copy 1 only through lanes 8 to 15.
