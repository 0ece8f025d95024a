Runs
====

One line per run that decided something. Slack is at SS, hold at FF, both
with 5% OCV and the specification's uncertainty. Up to P5 the clocks are
ideal and hold is read before any hold repair. From R1 on, flow figures are
the worst after the last stage the run reached, with propagated clocks, and
"sign-off" names figures of ``signoff run``. Area is standard cells and
macros over the core, as OpenROAD's report_design_area gives it, or
sign-off's utilization where the run was signed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ps)
     - Core TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Area (um2, util.)
     - Record
   * - P1 first synthesis
     - 67b1f8c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,803 (LANES 16)
     - `first_synthesis_and_lanes.rst`
   * - P2 first placement, scratch
     - df9177b
     - global placement, repair_design
     - -537
     - -447
     - -12
     - not run
     - n/a
     - not recorded
     - `first_placement.rst`
   * - P3 layout flow, first make place
     - a9e2140
     - global route
     - -270 (placed), -538 (GR)
     - -62.1
     - -6.4
     - 0
     - n/a
     - 19,380 (55%)
     - `first_placement.rst`
   * - P4 search datapath fixes, setup repair at placement
     - 4d825a3
     - global route
     - -3.6 (placed), -379.9 (GR)
     - -0.037 (placed), -64.6 (GR)
     - -7.5
     - 0
     - n/a
     - 19,360 (55%)
     - `first_placement.rst`, `global_route_check.rst`
   * - P5 LANES 12 comparison
     - 4d825a3, LANES=12
     - placement
     - -3.4
     - -0.011
     - -7.8
     - not run
     - n/a
     - 18,145 (54%)
     - `first_synthesis_and_lanes.rst`
   * - R1 first full pass
     - 6fbc459 (placement 0d69842)
     - sign-off
     - -132.9 (sign-off)
     - -9.687 (sign-off)
     - -90.6 func SS, -61.1 func FF, -299.9 shift SS
     - 0
     - 0 router, 119 deck (M6.W.2)
     - 10,838 cells (59.5%)
     - `first_full_pass.rst`
   * - R2 branch balancing
     - 0227935 without the stitch order
     - global route, stopped in hold repair
     - -0.2 (tree)
     - n/a
     - -158.8 before repair (GR)
     - 0
     - n/a
     - 58% (tree)
     - `clock_tree_and_scan_order.rst`
   * - R3 chains ordered by branch
     - 0227935
     - global route, stopped in detailed route
     - -193.6 (GR)
     - -27.4 (GR)
     - -47.8 (GR)
     - 0
     - n/a
     - 20,151 (58%)
     - `clock_tree_and_scan_order.rst`
   * - R4 M6 freed, read half selects copied
     - a9e55ea
     - global route, stopped in detailed route
     - -195.1 (GR)
     - -24.5 (GR)
     - -56.6 (GR)
     - 0
     - n/a
     - 20,158 (58%)
     - `global_route_and_signoff_fixes.rst`
   * - R5 output flop names, domain latency
     - b227b2a
     - global route, stopped in hold repair
     - -2.3 (tree)
     - n/a
     - -141.9 before repair (GR)
     - 0
     - n/a
     - 20,105 (57%, tree)
     - `global_route_and_signoff_fixes.rst`
   * - R6 clock slew, bus tree, grid via stacks
     - 241ed6d, finished with 8f00a33
     - sign-off
     - -194.2 (sign-off)
     - -35.2 (sign-off)
     - -93.2 func FF, -101.1 shift FF
     - 0
     - 0 router, 0 deck
     - 10,265 cells (57.9%)
     - `global_route_and_signoff_fixes.rst`, `first_full_pass.rst`
   * - R7 leaf placement, repair rounds, routed repair
     - place and detailed route of 7723a6d, earlier tree and routing stages, repair and reroute by the scripts of 02c5427
     - sign-off
     - -13.9 (sign-off)
     - -0.064 (sign-off)
     - -7.1 func and shift FF
     - 0
     - 0 router, 0 deck
     - 10,581 cells (58.8%)
     - `closure_base.rst`
   * - R8 every closure change, new grid
     - ea044aa to detailed route, routed repair and reroute of 4118bb7
     - sign-off
     - -12.4 (sign-off, 1 endpoint)
     - -0.012 (sign-off)
     - +2.2 func and shift FF
     - 0
     - 0 router, 0 deck
     - 10,892 cells (59.7%)
     - `closure_base.rst`, `closure_r8.rst`
   * - R8b routed repair with SS port reference, port-register branches, slew repair
     - R8 to detailed route, routing stages after it of ff9e337
     - sign-off
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -4.7 func and shift FF (1 endpoint)
     - 0
     - 0 router, 0 deck
     - 10,898 cells (59.7%)
     - `closure_r8.rst`
   * - R8c slew repair first in the routed repair
     - R8 to detailed route, routing stages after it of 5cae315
     - sign-off
     - +1.1 (sign-off)
     - 0 (sign-off)
     - -5.9 func and shift FF (1 endpoint)
     - 0
     - 0 router, 0 deck
     - 10,909 cells
     - `closure_r8.rst`
   * - R8d port balance over the whole fan-out, hold at the FF reference
     - R8 to detailed route, routing stages after it of b5552ed
     - sign-off
     - +0.3 (sign-off)
     - 0 (sign-off)
     - -3.3 func and shift FF (2 endpoints)
     - 0
     - 0 router, 0 deck
     - 10,911 cells
     - `closure_r8.rst`
   * - R9b gated leaves by place and split, whole back end
     - R8 to placement, b5552ed from the tree stage
     - sign-off
     - +1.9 (sign-off)
     - 0 (sign-off)
     - +1.5 func and shift FF
     - 0
     - 0 router, 0 deck
     - 10,978 um2 cells
     - `closure_r8.rst`
   * - R9c clock nets sized and split in the routed repair
     - R9b to detailed route, routed repair of 47a6c10
     - sign-off
     - +0.8 (sign-off)
     - 0 (sign-off)
     - -13.2 func and shift FF (6 endpoints)
     - 0
     - 0 router, 0 deck
     - 11,083 um2 cells
     - `closure_r9.rst`
   * - R9d split groups at the widest gap, 20 ps hold margin (not kept)
     - R9b to detailed route, routed repair of 14a6958
     - sign-off
     - +0.7 (sign-off)
     - 0 (sign-off)
     - -6.3 FF (11 endpoints), -22.1 SS
     - 0
     - 0 router, 0 deck
     - 11,332 um2 cells
     - `closure_r9.rst`
   * - R9e split groups at the widest gap, 12 ps hold margin (not kept)
     - R9b to detailed route, routed repair of 4b46dd1
     - sign-off
     - +0.2 (sign-off)
     - 0 (sign-off)
     - -11.2 FF (7 endpoints), -19.8 SS
     - 0
     - 0 router, 0 deck
     - 11,104 um2 cells
     - `closure_r9.rst`
   * - R9f patch on the routed database (hold buffers, repeaters, swaps)
     - R9c to the last swaps, patch of 7750591 and 847447b
     - sign-off
     - +1.1 (sign-off)
     - 0 (sign-off)
     - +4.8 func and shift FF
     - 0
     - 0 router, 0 deck
     - 11,086 um2 cells
     - `closure_r9.rst`
   * - E8 pin ECO on R8
     - ECO scripts of 3c5fda8
     - sign-off
     - -71.7 (sign-off, 5 endpoints)
     - n/a
     - +4.0 FF
     - n/a
     - 0 router, 0 deck
     - 0.65% of cells touched
     - `eco_r8b.rst`
   * - E8b pin ECO on R8b
     - ff9e337
     - sign-off
     - -13.2 (sign-off, 1 endpoint)
     - -0.013 (sign-off)
     - -5.9 func and shift FF (base endpoint)
     - n/a
     - 0 router, 0 deck
     - 0.60% of cells touched
     - `eco_r8b.rst`
   * - E8c pin ECO on R8c
     - ECO scripts of ff9e337, started from e155cf2
     - sign-off
     - -11.3 (sign-off, 2 endpoints)
     - -0.012 (sign-off)
     - -9.7 func and shift FF (base endpoint)
     - n/a
     - 0 router, 0 deck
     - 0.55% of cells touched
     - `eco_r8b.rst`
   * - E8d pin ECO on R8d
     - ECO scripts of ff9e337, started from c4d9ff5
     - sign-off
     - -7.1 (sign-off, 2 endpoints)
     - -0.007 (sign-off)
     - -2.8 func and shift FF (base endpoint)
     - n/a
     - 0 router, 0 deck
     - 0.59% of cells touched
     - `eco_r8b.rst`
   * - E9c pin ECO on R9c
     - ECO scripts of 3c5fda8, started from R9c
     - sign-off
     - -26.5 (sign-off, 2 endpoints)
     - -0.038 (sign-off)
     - -14.2 func and shift FF (base endpoints)
     - n/a
     - 0 router, 0 deck
     - 0.71% of cells touched
     - `closure_r9.rst`
   * - E9f pin ECO on R9f, base hold buffers off the ECO paths
     - ECO scripts of b911751, started from R9f
     - sign-off
     - -8.1 (sign-off, 1 endpoint)
     - -0.008 (sign-off)
     - +5.4 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.52% of cells touched (own check 0.96%)
     - `closure_r9.rst`
   * - E9h pin ECO on R9f, port input buffers sized
     - ECO scripts of e8bf9bb, started from R9f
     - sign-off
     - -5.2 (sign-off, 1 endpoint)
     - -0.005 (sign-off)
     - +4.3 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.54% of cells touched (own check 0.97%)
     - `closure_r9.rst`
   * - E9i pin ECO on R9f, swaps of like pins and repeaters before the route
     - ECO scripts of 87243bf, started from R9f
     - detailed route (finishing step stopped, UTL-0102)
     - -2.9 (flow extraction, 1 endpoint)
     - n/a
     - n/a
     - 0
     - 0 router
     - n/a
     - `closure_r9.rst`
   * - E9j E9i's route, fixes after routing, every net routed again
     - ECO finishing scripts of effa9a9
     - sign-off
     - -2.3 (sign-off, 1 endpoint, an SRAM read path)
     - -0.002 (sign-off)
     - +4.6 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.54% of cells touched (own check 0.97%)
     - `closure_r9.rst`
   * - E9k E9i's route, threshold swaps only
     - ECO finishing scripts of 7935200
     - sign-off
     - -2.9 (sign-off, 1 endpoint)
     - -0.003 (sign-off)
     - +3.5 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.53% of cells touched (own check 0.97%)
     - `closure_r9.rst`
   * - E9l pin ECO on R9f, BUFx12f tile port buffers, swaps to twice the margin
     - ECO scripts of 2be30b1, started from R9f
     - sign-off (with the stale row ``ste_eco:slack``)
     - +0.2 (sign-off)
     - 0 (sign-off)
     - +4.0 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.54% of cells touched
     - `closure_r9.rst`
   * - E9n E9l's route, finished by the scripts of f50c957
     - ECO scripts of f50c957
     - sign-off, ``SIGNOFF PASS``
     - +0.2 (sign-off)
     - 0 (sign-off)
     - +4.0 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.54% of cells touched (own check 0.97%)
     - `closure_r9.rst`
   * - R10 ``make signoff`` on a clean checkout
     - ef903b0, ECO of f50c957
     - sign-off of both revisions
     - +1.1 (sign-off, base equal to R9f)
     - 0 (sign-off)
     - +4.8 func and shift FF
     - 0
     - 0 router, 0 deck
     - 11,086 um2 cells
     - `closure_r9.rst`
   * - R11 clock trim on R9f's build, SS only
     - b22709b
     - sign-off of the base; ECO stopped in its route
     - +1.1 (sign-off)
     - 0 (sign-off)
     - +6.3 func and shift FF
     - n/a
     - 0 router, 0 deck
     - own skew 70.4 ps SS, 76.2 ps FF
     - `clock_trim_r11.rst`
   * - R11b clock trim at SS and FF on R9f's build
     - e3c9d4c
     - sign-off of the base, ``SIGNOFF PASS``
     - +1.1 (sign-off)
     - 0 (sign-off)
     - +6.3 func and shift FF
     - n/a
     - 0 router, 0 deck
     - own skew 72.5 ps SS, 72.7 ps FF
     - `clock_trim_r11.rst`
   * - E11b ECO scripts of f50c957 on R11b
     - e3c9d4c
     - sign-off, ``SIGNOFF PASS``
     - +2.0 (sign-off)
     - 0 (sign-off)
     - +7.1 func and shift FF
     - n/a
     - 0 router, 0 deck
     - 0.55% of cells touched (own check 0.76%)
     - `clock_trim_r11.rst`
   * - R12 ``make signoff`` on a clean checkout, stopped
     - 93b25a7 (code of e3c9d4c)
     - new detailed route after the routed repair (stopped for lack of time)
     - -94.9 (GR), -7.3 (routed repair, flow)
     - n/a
     - -21.2 (GR), +12.0 (routed repair, flow)
     - 0
     - 0 router
     - n/a
     - `clock_trim_r11.rst`
   * - R13 ``make signoff`` on a clean checkout
     - 5342352 (code of e3c9d4c)
     - patch route, stopped by FLW-0083 (a slew load listed twice)
     - -26.2 before 46 swaps (new detailed route, flow)
     - n/a
     - -9.2 (new detailed route, flow)
     - 0
     - 0 router
     - n/a
     - `clean_r13.rst`
   * - R13b R13's clone and build, ``make signoff`` of the patch fix
     - 4d6ee46
     - sign-off of the base, ``SIGNOFF PASS``; ECO part stopped
     - +2.0 (sign-off)
     - 0 (sign-off)
     - +5.1 func and shift FF
     - 0
     - 0 router, 0 deck
     - 60.4% (sign-off); own skew 77.7 ps SS, 76.6 ps FF
     - `clean_r13.rst`
   * - R14 scratch: the clock-tree stage without ``optimize_mirroring``
     - 5342352 with that change
     - global route (stopped for lack of time)
     - -94.6 (GR)
     - n/a
     - -38.4 (GR)
     - 0
     - n/a
     - n/a
     - `clean_r13.rst`
   * - R15 ``make signoff`` on a clean checkout
     - 4619fd6 (flow of 4d6ee46)
     - base sign-off ``SIGNOFF PASS`` and every own check; ECO part stopped (see below)
     - +2.0 (sign-off)
     - 0 (sign-off)
     - +5.1 func and shift FF
     - 0
     - 0 router, 0 deck
     - 59.97% (own check); own skew 77.7 ps SS, 76.6 ps FF
     - `clean_r15.rst`
   * - R16 ``make signoff`` of the clock-tree stage without ``optimize_mirroring``
     - 4548fc5 (not on the main line)
     - clock trim, stopped (see below); global route byte-equal to R14's
     - -94.6 (GR)
     - n/a
     - -38.4 (GR)
     - 0
     - n/a
     - n/a
     - `clean_r15.rst`
   * - B release 1.2's tree stage, for comparison
     - 8192fea
     - tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,936 standard cells
     - `recovery.rst`
   * - T1 scan order on the tree, inner-net fix
     - 6a1e452, 60c9728
     - tree stage, stopped by signal 11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `recovery.rst`
   * - T2 T1 and leaf balance on placement estimates
     - 02179f3 without 56d0104
     - global-route balance, stopped
     - -344.6 (GR)
     - n/a
     - -92.8 (GR)
     - 0
     - n/a
     - 59,289 standard cells after the tree stage
     - `recovery.rst`
   * - T3 T2 and clock gate copies
     - 02179f3
     - global-route balance, stopped
     - -241.6 (GR)
     - n/a
     - -79.3 (GR)
     - 0
     - n/a
     - 61,220 standard cells after the tree stage
     - `recovery.rst`
   * - T4 copies, balance on global routes only
     - a2cd316
     - global-route repair, stopped
     - -234.5 (GR)
     - n/a
     - -78.2 (GR)
     - 0
     - n/a
     - 60,246 standard cells after the tree stage
     - `recovery.rst`
   * - T5 ordered flow
     - 254147c
     - detailed route, stopped
     - -73.8 (GR)
     - n/a
     - -65.1 (GR)
     - 0
     - n/a
     - 61,125 standard cells, 2,138 hold buffers after the global-route stage
     - `recovery.rst`
   * - T6 ordered flow, global routes laid by resistance
     - 2679527
     - patch route (see the record)
     - -38.8 (GR), -85.5 (detailed route), -20.7 (second detailed route)
     - -0.98 (GR)
     - +5.4 (GR)
     - 0
     - n/a
     - 58,836 standard cells, 473 hold buffers after the global-route stage
     - `recovery.rst`
   * - T7 balanced flow, global routes laid by resistance
     - 2679527
     - global-route repair (see the record)
     - -35.1 (first GR)
     - n/a
     - -20.8 (first GR)
     - n/a
     - n/a
     - n/a
     - `recovery.rst`
   * - R17 ``make signoff`` of the gated stream handshakes, no bus_clk port chain
     - 1315134
     - base and ECO sign-off, both FAIL on clock-pin slew alone (3 pins)
     - +3.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 59.6% (sign-off)
     - `reset_handshake_r17.rst`
   * - R17b R17's build carried on with the routed repair's leaf split (stages to the detailed route skipped)
     - 4c42927
     - base SIGNOFF PASS; ECO sign-off FAIL on one setup endpoint (-0.6 ps)
     - +1.7 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 59.6% (sign-off)
     - `clean_r18.rst`
   * - R18 ``make signoff`` of a clean clone, ECO routed repair with a 3 ps goal and path sizing
     - 4c42927, f38072e from the ECO stages
     - base and ECO SIGNOFF PASS, every own check passing
     - +1.7 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0
     - 59.6% (sign-off)
     - `clean_r18.rst`

R15's ECO part (ECO views, ECO sign-off and the own disturbance check,
inside the same ``make signoff``) was stopped for lack of time in the
ECO's hold-buffer step, 5 minutes in, so it is not a result and the ECO
revision of record stays E11b. R16 was stopped in its clock trim for the
same reason; it had entered the trim with the core spread at 194.6 ps at
SS and 125.2 ps at FF, hold -0.2 ps (R15: 131.5 and 94.4 ps, +3.6 ps).

P1, P3, P4 and P5 ran the committed flow (`make place`, `make groute`);
P2 ran a scratch placement of the committed netlist with the macros in a
plain grid, and is kept because it located the first long paths.

R1 and R6 ran the committed flow to the end (``make route``, ``make
finish``) and the whole ``signoff run``, and R7 the whole ``signoff run``
on a database finished as ``closure_base.rst`` describes. R2 to R5 were stopped once a later
run carried what they tested. ``signoff.csv`` holds the main figures of R18's two
sign-offs (rows ``ste`` and ``ste_eco``), written by ``signoff run --record`` in R18's clone and
copied here (R11b's and E11b's before them, R9f's and E9n's, R8b's and E8b's before those). R8 and R8b ran the committed routing stages of
their commits through ``make finish``; their earlier stages are R8's.
