Runs
====

Every run that decided something, in order. Slacks are at ss, 1.60 V, 100 C
with ideal clocks, 5% derate and the functional constraints' uncertainty, on
wires estimated from the placement. Overflow is the global route's sum of
missing tracks over all gcell edges, with 20% of met1 to met4 held back and
met5 held back as the column says. Area is the standard-cell area with taps and
buffers. Every SRAM path figure rests on the typical-only macro view and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (met5 reserve)
     - DRC
     - Area (um2)
   * - placement_nseg32, base, first placed run
     - detailed placement, design-rule repair only
     - -1.580
     - -17.119
     - +0.077
     - 308,831 (20%)
     - not run
     - 550,085 (51.1%)
   * - placement_nseg16, base, before
     - detailed placement, design-rule repair only
     - -2.152
     - -154.385
     - +0.076
     - 125,141 (20%), 105,737 (0)
     - not run
     - 442,895 (41.1%)
   * - placement_nseg16, final, before
     - detailed placement, design-rule repair only
     - -2.048
     - -122.255
     - +0.077
     - 161,243 (20%), 140,355 (0)
     - not run
     - 495,547 (46.0%)
   * - placement_nseg16, base, after
     - detailed placement, setup repair
     - +0.224
     - 0.000
     - +0.077
     - 79,241 (20%), 62,247 (0)
     - not run
     - 489,824 (45.5%)
   * - placement_nseg16, final, after
     - detailed placement, setup repair
     - +0.244
     - 0.000
     - +0.075
     - 134,354 (20%), 118,374 (0)
     - not run
     - 551,587 (51.2%)
   * - congestion_fallback, base
     - detailed placement, setup repair
     - -0.083
     - -0.166
     - +0.073
     - 33,919 (0)
     - not run
     - 498,532 (46.3%)
   * - congestion_fallback, final
     - detailed placement, setup repair
     - +0.234
     - 0.000
     - +0.073
     - 51,216 (0)
     - not run
     - 544,108 (50.5%)
   * - readback_chain, base (trial, not kept)
     - detailed placement, setup repair
     - +0.207
     - 0.000
     - not read
     - 35,970 (0)
     - not run
     - 46.7%
   * - local_decode, base
     - detailed placement, setup repair
     - +0.116
     - 0.000
     - not read
     - 23,433 (0)
     - not run
     - 45.4%
   * - local_decode, final
     - detailed placement, setup repair
     - +0.232
     - 0.000
     - not read
     - 33,776 (0)
     - not run
     - 50.3%
   * - clock_tree_route, base (placement of placement_nseg16), tree and
       repair
     - behind the tree, setup and hold repaired at ss and ff
     - +0.260
     - 0.000
     - +0.149 (ff)
     - not run
     - not run
     - 521,002 (48.4%)
   * - clock_tree_route, base, global route
     - global route with antenna repair (``ALLOW_CONGESTION=1``)
     - -0.256
     - -1.387
     - +0.098 (ff)
     - 68,161 (0)
     - not run
     - 571,129 (53.0%)
   * - clock_tree_route, base, detailed route
     - detailed route, stopped after 600 s; extraction refused the shorts
     - not timed
     - not timed
     - not timed
     - 68,161 (0)
     - 411,719
     - 571,129 (53.0%)
   * - clock_tree_route, base (placement of congestion_fallback), tree and
       repair
     - behind the tree, setup and hold repaired at ss and ff
     - +0.201
     - 0.000
     - +0.150 (ff)
     - not run
     - not run
     - 535,683 (49.7%)
   * - clock_tree_route, base (congestion_fallback), global route
     - global route with antenna repair (``ALLOW_CONGESTION=1``)
     - -0.246
     - -1.828
     - +0.066 (ff)
     - 38,199 (0)
     - not run
     - 572,348 (53.2%)
   * - clock_tree_route, base (congestion_fallback), detailed route
     - detailed route on an earlier global route, ended by the router after
       three rounds
     - not timed
     - not timed
     - not timed
     - 37,971 (0)
     - 83,148
     - 574,480 (53.3%)
   * - clock_tree_route, base (placement of local_decode), global route
     - global route with antenna repair (``ALLOW_CONGESTION=1``)
     - -0.031
     - -0.071
     - +0.096 (ff)
     - 27,133 (0)
     - not run
     - 559,717 (52.0%)
   * - clock_tree_route, base (local_decode), detailed route
     - detailed route, 1800 s and a second call, not closed
     - not timed
     - not timed
     - not timed
     - 27,133 (0)
     - 5,098, then 5,724
     - 559,717 (52.0%)
   * - first_full_pass, pass 1, base (frozen core, density 0.60)
     - routed and extracted, no repair on the routed wires
     - -0.706
     - -6.991
     - +0.110 (ff)
     - 5,367 placed, 3,529 behind the tree (0)
     - 0 (router); 4 npc.2 (sign-off)
     - 549,165 (40.6%)
   * - first_full_pass, pass 1, final
     - detailed route, not closed
     - not timed
     - not timed
     - not timed
     - 7,694 placed, 9,241 behind the tree (0)
     - 4,339
     - not read
   * - first_full_pass, pass 2, final (density 0.50, split gates, port
       buffers, repair on the routed wires)
     - routed, repaired, extracted
     - -0.001 (sign-off +0.164)
     - -0.001
     - +0.135 (ff; sign-off +0.127)
     - 6,500 behind the tree (0)
     - 0 (router); 8 npc.2 (sign-off)
     - 617,918 (45.7%)
   * - first_full_pass, pass 3, base (make signoff)
     - routed, repaired, routed again, extracted
     - -1.220
     - -20.827
     - +0.023 (ff)
     - 2,912 placed, 3,107 behind the tree (0)
     - 0 (router)
     - 563,732 (41.7%)
   * - first_full_pass, pass 3, final (make signoff)
     - routed, repaired, extracted
     - -0.020
     - -0.047
     - +0.013 (ff)
     - 5,154 placed, 5,973 behind the tree (0)
     - 0 (router)
     - 608,716 (45.0%)
   * - first_full_pass, pass 4, base (make signoff)
     - routed, own round undone, router's repair, leaf round, extracted;
       sign-off 28 passed, electrical failed
     - +0.090 (sign-off +0.146)
     - 0.000
     - +0.140 (ff; sign-off +0.133)
     - 2,912 placed, 3,107 behind the tree (0)
     - 0 (router and sign-off)
     - 563,686 (41.7%)
   * - first_full_pass, pass 4, final (make signoff)
     - routed, own round, router's repair, leaf round, extracted;
       sign-off 28 passed, electrical failed
     - +0.014 (sign-off +0.135)
     - 0.000
     - +0.136 (ff; sign-off +0.127)
     - 5,154 placed, 5,973 behind the tree (0)
     - 0 (router and sign-off)
     - 609,082 (45.1%)
   * - first_full_pass, pass 5, base (make signoff)
     - routed, own round undone, router's repair, leaf round, extracted;
       sign-off 28 passed, electrical failed
     - +0.044 (sign-off +0.064)
     - 0.000
     - +0.139 (ff; sign-off +0.132)
     - 2,912 placed, 3,107 behind the tree (0)
     - 0 (router and sign-off)
     - 563,626 (41.7%)
   * - first_full_pass, pass 5, final (make signoff)
     - routed, own round, router's repair, leaf round, extracted;
       sign-off 28 passed, electrical failed
     - +0.013 (sign-off +0.135)
     - 0.000
     - +0.136 (ff; sign-off +0.128)
     - 5,154 placed, 5,973 behind the tree (0)
     - 0 (router and sign-off)
     - 609,164 (45.1%)
   * - placement_routes, base (make layout, seed 1)
     - detailed placement, placed again for routes after the design-rule
       repair
     - +0.240
     - 0.000
     - +0.082
     - 147 (0)
     - not run
     - 504,320 (37.3%)
   * - placement_routes, final (make layout, seed 1)
     - detailed placement, placed again for routes after the design-rule
       repair
     - +0.150
     - 0.000
     - +0.078
     - 2,351 (0)
     - not run
     - 547,215 (40.5%)
   * - placement_routes, pass 6, base (make signoff)
     - routed, own round, leaf round, extracted; sign-off: all but clocks
       (port skew) passed
     - +0.015 (sign-off +0.129)
     - 0.000
     - +0.140 (ff; sign-off +0.130)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 575,611 (42.6%)
   * - placement_routes, pass 6, final (make signoff)
     - routed, own round, leaf rounds, extracted; sign-off: all but clocks
       (port skew) passed
     - -0.058 (sign-off +0.060)
     - -0.084 (sign-off 0.000)
     - +0.128 (ff; sign-off +0.110)
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - 630,279 (46.6%)
   * - placement_routes, pass 7, base (make signoff)
     - routed, own round, router's repair, leaf round, tuning of the routed
       tree, leaf round, router's repair, extracted; SIGNOFF PASS once the
       port skew row named the final revision alone
     - +0.010 (sign-off +0.226)
     - 0.000
     - +0.114 (ff; sign-off +0.095)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 575,369 (42.6%)
   * - placement_routes, pass 7, final (make signoff)
     - routed, own round, router's repair, leaf rounds, tuning of the routed
       tree, leaf rounds, router's repair, extracted; sign-off: all but
       clocks (port skew, one register) passed
     - +0.017 (sign-off +0.136)
     - 0.000
     - +0.122 (ff; sign-off +0.123)
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - 624,175 (46.2%)
   * - placement_routes, pass 8, base (make signoff)
     - as pass 7, no port register late, the same layout; SIGNOFF PASS
     - +0.010 (sign-off +0.226)
     - 0.000
     - +0.114 (ff; sign-off +0.095)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 575,369 (42.6%)
   * - placement_routes, pass 8, final (make signoff)
     - as pass 7, then one port register moved up its clock path, hold
       repaired, routed on the old wires, extracted; SIGNOFF PASS once the
       port skew row was removed
     - +0.016 (sign-off +0.136)
     - 0.000
     - +0.122 (ff; sign-off +0.123)
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - 624,232 (46.2%)
   * - placement_routes, pass 9, base (make signoff with 150 rounds of the
       global router; not kept)
     - routed as in pass 8, one port register moved; sign-off: all but
       clocks (clock slew at typical, 1 pin) passed
     - +0.094 (sign-off +0.303)
     - 0.000
     - +0.121 (ff; sign-off +0.112)
     - 66 placed, 271 behind the tree (0)
     - 0 (router and sign-off)
     - 576,352 (42.6%)
   * - placement_routes, pass 9, final (make signoff with 150 rounds of the
       global router; not kept)
     - routed as in pass 8, four port registers moved; sign-off: all but
       clocks (clock slew at typical, 3 pins) passed
     - +0.019 (sign-off +0.033)
     - 0.000
     - +0.127 (ff; sign-off +0.122)
     - 2,223 placed, 2,436 behind the tree (0)
     - 0 (router and sign-off)
     - 616,185 (45.6%)
   * - placement_routes, pass 15, base (make signoff with the read-back of
       the central tables by column; not kept)
     - routed as in pass 8, two port registers moved; stopped at the flow's
       route check (clock slew at typical 0.237 ns); later repair trials in
       the record
     - +0.256 placed, +0.021 routed
     - 0.000
     - +0.078 placed, +0.134 routed (ff)
     - 357 placed, 73 behind the tree (0)
     - 0 (router)
     - 557,868 (41.3%)
   * - placement_routes, pass 15, final (make signoff with the read-back of
       the central tables by column; not kept)
     - routed as in pass 8, two port registers moved; the flow's route check
       met the clock slew (0.138 ns); sign-off not run on this layout
     - +0.271 placed, +0.045 routed
     - 0.000
     - +0.081 placed, +0.125 routed (ff)
     - 2,403 placed, 4,767 behind the tree (0)
     - 0 (router)
     - 623,407 (46.1%)
   * - placement_routes, pass 15, base (make signoff at the pass 8 RTL with
       the scan data ports' registers counted and a 25% slew margin; not
       kept)
     - routed as in pass 8, no port register moved; SIGNOFF PASS
     - +0.035 (sign-off +0.220)
     - 0.000
     - +0.098 (ff; sign-off +0.088)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 576,284 (42.6%)
   * - placement_routes, pass 15, final (the same; not kept)
     - routed as in pass 8, seven port registers moved; sign-off: all but
       clocks (clock slew at typical, 1 pin) passed
     - +0.045 (sign-off +0.166)
     - 0.000
     - +0.136 (ff; sign-off +0.121)
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - 624,837 (46.2%)
   * - clock_tree_insertion, pass 16, base (make signoff; leaf drivers
       grown or copied, tuning kept only where skew falls, 25% slew margin
       on every repair)
     - routed, no port register late; SIGNOFF PASS; own clock check: clk
       5.569 ns / 0.610 ns
     - +0.274 (sign-off +0.473)
     - 0.000
     - +0.122 (ff; sign-off +0.112)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 573,020 (42.4%)
   * - clock_tree_insertion, pass 16, final (the same)
     - routed, no port register late; SIGNOFF PASS; clk 4.320 ns / 0.558 ns
       (route check)
     - sign-off +0.205
     - 0.000
     - sign-off +0.120
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - not read (the layout was rebuilt before its reports were copied)
   * - clock_tree_insertion, pass 17, base (make signoff; late SRAM clock
       pins lose delay cells)
     - routed, five delay cells out, no port register late; SIGNOFF PASS;
       own clock check: clk 5.576 ns / 0.562 ns
     - +0.281 (sign-off +0.396)
     - 0.000
     - +0.127 (ff; sign-off +0.095)
     - 147 placed, 1,091 behind the tree (0)
     - 0 (router and sign-off)
     - 573,076 (42.4%)
   * - clock_tree_insertion, pass 17, final (the same)
     - routed, two delay cells out, no port register late; SIGNOFF PASS;
       own clock check: clk 4.320 ns / 0.558 ns
     - +0.029 (sign-off +0.205)
     - 0.000
     - +0.136 (ff; sign-off +0.120)
     - 2,351 placed, 2,315 behind the tree (0)
     - 0 (router and sign-off)
     - 616,475 (45.6%)
   * - placement_routes, pass 18, base (make signoff on pass 17 with 150
       rounds of the global router; not kept)
     - routed, no port register late; SIGNOFF PASS; own clock check: clk
       5.214 ns / 0.699 ns
     - +0.230 (sign-off +0.345)
     - 0.000
     - +0.138 (ff; sign-off +0.133)
     - 66 placed, 271 behind the tree (0)
     - 0 (router and sign-off)
     - 575,331 (42.6%)
   * - placement_routes, pass 18, final (the same; not kept)
     - routed, no port register late; SIGNOFF PASS; own clock check: clk
       4.348 ns / 0.603 ns
     - +0.007 (sign-off +0.123)
     - 0.000
     - +0.138 (ff; sign-off +0.120)
     - 2,223 placed, 2,436 behind the tree (0)
     - 0 (router and sign-off)
     - 604,871 (44.7%)
   * - placement_routes, pass 20, base (make signoff on pass 17 with the
       read-back of the central tables by column; not kept)
     - routed; route check: clk 3.789 ns / 0.547 ns; the sign-off run was
       cut off by a machine stop and not repeated
     - +0.256 placed; routed not read
     - 0.000 placed
     - not read
     - 357 placed; behind the tree not read
     - 0 (router)
     - not read (the machine stopped before the reports were copied)
   * - placement_routes, pass 20, final (the same; not kept)
     - routed; route check: clk 5.246 ns / 0.667 ns (skew over 0.6 ns)
     - +0.271 placed; routed not read
     - 0.000 placed
     - not read
     - 2,403 placed; behind the tree not read
     - 0 (router)
     - not read
   * - clock_tree_insertion, pass 21, base (make signoff; the builder aimed
       at 0.3 ns of clock-path slew)
     - routed, no port register late; SIGNOFF PASS; own clock check: clk
       4.200 ns / 0.528 ns
     - +0.326 (sign-off +0.414)
     - 0.000
     - +0.127 (ff; sign-off +0.122)
     - 147 placed, 393 behind the tree (0)
     - 0 (router and sign-off)
     - 561,561 (41.5%)
   * - clock_tree_insertion, pass 21, final (the same)
     - routed, no port register late; SIGNOFF PASS; own clock check: clk
       3.552 ns / 0.546 ns
     - +0.069 (sign-off +0.089)
     - 0.000
     - +0.126 (ff; sign-off +0.122)
     - 2,351 placed, 2,464 behind the tree (0)
     - 0 (router and sign-off)
     - 612,293 (45.3%)
   * - clock_tree_insertion, pass 21, final, placement seed 4 (0.3 ns; the
       trim of late SRAM clock pins keeps the first delay cell)
     - routed; route check: clk 3.960 ns / 0.651 ns (skew over 0.6 ns),
       clock slew at typical 0.140 ns (0.255 ns before the trim change);
       sign-off not run
     - +0.193
     - 0.000
     - +0.129 (ff)
     - placed not read; 3,208 behind the tree (0)
     - 0 (router)
     - 610,993 (45.2%)
   * - placement_routes, pass 22, base (placement seeds 1 to 8, 2 threads; the
       placed global route again with 20%, 10% and 0% of met1 to met4 held
       back; a measure only, the flow unchanged)
     - detailed placement
     - +0.221 to +0.314
     - 0.000
     - +0.075 to +0.084
     - 147 to 2,558 (20%), 10 to 421 (10%), 0 on every seed (0%); met5 0
     - not run
     - 499,893 to 505,681 (37.0 to 37.4%)
   * - placement_routes, pass 22, final (the same)
     - detailed placement
     - +0.126 to +0.327
     - 0.000
     - +0.077 to +0.081
     - 2,086 to 3,628 (20%), 379 to 983 (10%), 0 on every seed (0%); met5 0
     - not run
     - 543,918 to 548,691 (40.2 to 40.6%)
   * - placement_routes, pass 22, base (binary segment selects of 4:1
       multiplexer cells in the linearizers, x1 / x2 cells; seeds 1 to 8,
       2 threads; not kept)
     - detailed placement
     - +0.283 to +0.504 / +0.232 to +0.423
     - 0.000
     - +0.076 to +0.081
     - 393 to 1,853 / 179 to 1,351 (20%); met5 0
     - not run
     - 38.4 to 38.7% / 38.2 to 38.7%
   * - placement_routes, pass 22, final (the same)
     - detailed placement
     - +0.147 to +0.379 / +0.219 to +0.397
     - 0.000
     - +0.076 to +0.081
     - 223 to 774 / 263 to 1,736 (20%); met5 0
     - not run
     - 41.5 to 41.6% / 41.5 to 41.6%
   * - placement_routes, pass 25, base (binary segment selects of x1 4:1
       multiplexer cells and the read-back by column together; seeds 1 to 8,
       2 threads; not kept)
     - detailed placement
     - +0.262 to +0.438
     - 0.000
     - +0.076 to +0.081
     - 386 to 969 (20%); met5 0
     - not run
     - 38.2 to 38.6%
   * - placement_routes, pass 25, final (the same)
     - detailed placement
     - +0.226 to +0.403
     - 0.000
     - +0.076 to +0.081
     - 323 to 880 (20%); met5 0
     - not run
     - 41.4 to 41.7%
   * - placement_routes, passes 23, 24 and 26, base and final (sign-off timing checks only,
       on the routed layouts of pass 21)
     - timing read; the 512 read capture registers untimed in shift mode at
       every corner, timed in the functional mode
     - sign-off +0.414 / +0.089
     - not read
     - sign-off +0.122 / +0.122
     - not run
     - not run
     - not read
   * - placement_routes, pass 27, base and final (the placed global route of
       pass 22 again with 0.6, 0.45, 0.2 and 0.15 of met1 to met4 held back;
       a measure only, the flow unchanged)
     - detailed placement
     - as in pass 22
     - as in pass 22
     - as in pass 22
     - 13,820 to 23,400 (base), 25,457 to 32,401 (final); met5 0
     - not run
     - as in pass 22
   * - clock_tree_insertion, pass 28, base and final (designed clock
       structures on the committed placements; stages 6 to 11 of the last)
     - routed; route check: clk 3.399 / 0.405 ns (base), 3.467 / 0.405 ns
       (final); seeds 2 to 4: 3.348 to 3.453 ns, skew 0.400 to 0.547 ns
     - +0.074 / +0.023
     - 0.000
     - +0.137 / +0.142 (ff)
     - as in pass 21 placed
     - 0 (router)
     - not read
   * - clock_tree_insertion, pass 29, base and final (make signoff on a clean
       clone, first designed structure)
     - SIGNOFF PASS both; own checks fail on shift timing (gate copies not
       counted) and idle power (20.3% base)
     - sign-off +0.174 (base)
     - 0.000
     - sign-off +0.128 (base)
     - as in pass 21 placed
     - 0 (router and sign-off)
     - not read
   * - clock_tree_insertion, pass 30, base (release 1.0, make signoff on a
       clean clone of commit eed6cc6)
     - SIGNOFF PASS; every own check passes but idle power (19.22%); clk
       3.457 / 0.479 ns
     - +0.172 (sign-off +0.287)
     - 0.000
     - +0.128 (ff; sign-off +0.106)
     - 1,084 placed, 1,795 behind the tree (0)
     - 0 (router and sign-off)
     - 576,654 (42.7%)
   * - clock_tree_insertion, pass 30, final (the same)
     - SIGNOFF PASS; every own check passes but idle power (17.68%); clk
       3.495 / 0.510 ns
     - +0.015 (sign-off +0.128)
     - 0.000
     - +0.150 (ff; sign-off +0.139)
     - 3,234 placed, 4,274 behind the tree (0)
     - 0 (router and sign-off)
     - 641,313 (47.4%)
   * - clock_tree_insertion, pass 31, base (leaf gates, make signoff on a
       clean clone of commit 579b030)
     - SIGNOFF PASS; every own check passes, idle power 13.97%; clk 3.449 /
       0.503 ns
     - +0.292
     - 0.000
     - +0.117 (ff)
     - 1,084 placed, 1,923 behind the tree (0)
     - 0 (router and sign-off)
     - 579,382 (42.9%)
   * - clock_tree_insertion, pass 31, final (the same)
     - SIGNOFF FAIL on electrical (a scan enable buffer at 1.375 ns of slew);
       own checks pass, idle power 13.10%; clk 3.425 / 0.551 ns
     - +0.011 (sign-off +0.156)
     - 0.000
     - +0.132 (ff; sign-off +0.124)
     - 3,234 placed, 4,071 behind the tree (0)
     - 0 (router and sign-off)
     - 640,170 (47.4%)
   * - clock_tree_insertion, pass 32, base (release 1.1, routed leaf balance,
       make signoff on a clean clone of commit 2f56159)
     - SIGNOFF PASS; every own check passes, idle power 13.98%; clk 3.392 /
       0.393 ns
     - +0.298 (sign-off +0.450)
     - 0.000
     - +0.115 (ff; sign-off +0.108)
     - 1,084 placed, 1,923 behind the tree (0)
     - 0 (router and sign-off)
     - 579,421 (42.9%)
   * - clock_tree_insertion, pass 32, final (the same)
     - SIGNOFF PASS; every own check passes, idle power 13.07%; clk 3.356 /
       0.474 ns
     - +0.011 (sign-off +0.156)
     - 0.000
     - +0.122 (ff; sign-off +0.121)
     - 3,234 placed, 4,071 behind the tree (0)
     - 0 (router and sign-off)
     - 640,161 (47.4%)
   * - idle_reset_crossing, pass 33a, base (IDLE change, make signoff in the
       working checkout on commit 28574d8)
     - SIGNOFF FAIL on drc (npc.2 at the only ``and2_0``); stopped after the
       base revision's own checks
     - +0.734 (sign-off +0.846)
     - 0.000
     - +0.123 (ff; sign-off +0.117)
     - 199 placed, 210 behind the tree (0)
     - 0 (router), 2 (sign-off)
     - 601,675 (44.5%)
   * - idle_reset_crossing, pass 33b, base (``and2_0`` barred in synthesis,
       make signoff on a clean clone of commit 02d9cba)
     - SIGNOFF PASS; own checks pass but idle power, 15.27% at the slow
       corner; clk 3.351 / 0.442 ns
     - +0.027 (sign-off +0.277)
     - 0.000
     - +0.133 (ff; sign-off +0.126)
     - 125 placed, 201 behind the tree (0)
     - 0 (router and sign-off)
     - 583,754 (43.2%)
   * - idle_reset_crossing, pass 33b, final (the same)
     - SIGNOFF PASS; own checks pass but idle power, 15.59% at the slow
       corner; clk 3.351 / 0.423 ns
     - +0.023 (sign-off +0.198)
     - 0.000
     - +0.117 (ff; sign-off +0.098)
     - 785 placed, 1,510 behind the tree (0)
     - 0 (router and sign-off)
     - 636,110 (47.1%)
   * - idle_reset_crossing, leaf target 2.92 ns, base (stages 1 to 11 at 4
       threads on the pass 33b netlists)
     - routed; idle power 11.32%; clk 3.351 / 0.365 ns
     - +0.186
     - 0.000
     - +0.110 (ff)
     - 312 behind the tree (0)
     - 0 (router)
     - 584,287 (43.2%)
   * - idle_reset_crossing, leaf target 2.92 ns, final (the same)
     - routed; idle power 13.90%; clk 3.507 / 0.434 ns, over the 3.5 ns
       insertion target
     - +0.014
     - 0.000
     - +0.112 (ff)
     - 1,514 behind the tree (0)
     - 0 (router)
     - 635,162 (47.0%)
   * - idle_reset_crossing, leaf target 2.92 ns and routed balance on
       insertion, final (the same)
     - routed; idle power 14.04%; clk 3.457 / 0.384 ns
     - +0.015
     - 0.000
     - +0.112 (ff)
     - 1,514 behind the tree (0)
     - 0 (router)
     - 47.0%
   * - idle_reset_crossing, pass 34, base (make signoff on a clean clone of
       commit ed9974c)
     - SIGNOFF FAIL on clocks (150.52 ps of clock-pin slew at typical, 2
       pins); stopped during the base revision's sign-off
     - +0.186
     - 0.000
     - +0.110 (ff)
     - 125 placed, 312 behind the tree (0)
     - 0 (router)
     - 43.2%
   * - idle_reset_crossing, pass 35 (make signoff on a clean clone of commit
       30f1be9, clock leaves split from 0.13 ns)
     - base routed, clk 3.338 / 0.352 ns, sign-off's clock check passes;
       final fails the route check (clk 3.571 ns, 0.167 ns of typical clock
       slew); stopped
     - +0.187, +0.014
     - 0.000
     - +0.110, +0.126 (ff)
     - not read
     - 0 (router)
     - 43.2%, 47.0%
   * - idle_reset_crossing, pass 36, base (clock drivers grown from 0.13 ns,
       make signoff on a clean clone of commit a053535)
     - SIGNOFF PASS; every own check passes, idle power 11.32%; clk 3.351 /
       0.364 ns
     - +0.186 (sign-off +0.199)
     - 0.000
     - +0.110 (ff; sign-off +0.107)
     - 125 placed, 312 behind the tree (0)
     - 0 (router and sign-off)
     - 584,377 (43.2%)
   * - idle_reset_crossing, pass 36, final (the same)
     - SIGNOFF FAIL on structure (an undriven input of a remapped OR cell);
       25 other checks passed when the run was stopped before drc
     - +0.019
     - 0.000
     - +0.119 (ff)
     - 785 placed, 1,514 behind the tree (0)
     - 0 (router)
     - 635,392 (47.0%)
   * - idle_reset_crossing, pass 37, base (release 1.2, make signoff on a
       clean clone of commit 9e240d5)
     - SIGNOFF PASS; every own check passes, idle power 11.32%; clk 3.351 /
       0.364 ns
     - +0.186 (sign-off +0.199)
     - 0.000
     - +0.110 (ff; sign-off +0.107)
     - 125 placed, 312 behind the tree (0)
     - 0 (router and sign-off)
     - 584,377 (43.2%)
   * - idle_reset_crossing, pass 37, final (the same)
     - SIGNOFF PASS; every own check passes, idle power 14.25%; clk 3.444 /
       0.369 ns
     - +0.019 (sign-off +0.186)
     - 0.000
     - +0.119 (ff; sign-off +0.117)
     - 785 placed, 1,514 behind the tree (0)
     - 0 (router and sign-off)
     - 635,386 (47.0%)

The records are "Synthesis size and the choice of NSEG", "Placement at
NSEG = 16", "Congestion fallback for the register tables", "Readback chain
trial", the congestion analysis, the local decoding run, "Clock trees and
routing", "Clock insertion delay in the frozen core", "First full pass in
the frozen core", "Placement for routes in the frozen core" and "IDLE reset
crossing and the targets' power corner". The figures of the sign-off runs themselves are in
``signoff.csv``, written by the sign-off command. The first placed run at
``NSEG`` = 32 has no record of its own; its figures come from the
floorplan's first placement and its reports. From the clock tree on, slacks are on
propagated clocks, the hold column gives the worse of ss and ff, and the
global-route rows time the global routes' wires.
