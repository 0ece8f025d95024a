Clock tree, scan order and hold margins: trials B and T1 to T7
===============================================================

These trials look for a flow that balances the core clock where the tree is
built, needs fewer hold buffers, and repeats. The targets they work towards:
own skew check at most 70 ps at SS and FF with no clock trim, at most 3,700
hold buffers, fewer placed cells and less power than R15 (67,926 cells,
152.0 mW), byte-equal databases in two clean runs, and one clean ``make
signoff`` of both revisions within 5 hours. No trial has reached sign-off,
so none of those targets is met yet. The flow on main stays release 1.2's
(``CLOCK_FLOW=trim``); the trial flows are ``CLOCK_FLOW=ordered`` and
``CLOCK_FLOW=balanced`` (``flow/lib/variant.tcl``).

All runs: 8 threads, from one placement (synthesis 36 s, floorplan 54 s,
placement 451 s). Two placements from an empty build folder, in two clones
(B's and T1's), wrote byte-equal ``2_floorplan.odb`` and ``3_place.odb``.
Figures are at SS with the flow's 5% derates unless they say otherwise.
"Analysis" figures come from scratch scripts run on a stage's database
(nominal delays, derates off); they are not flow output. Arrivals are given
around the core register mean; where a line counts 11,488 sinks it holds
the 14 SRAM clock pins as well.

B: release 1.2's tree stage (commit 8192fea)
--------------------------------------------

``make cts`` of 8192fea, 682 s.

- Branch balance: 534 delay buffers; core registers -40.0 to +68.0 ps
  around the mean of 431.3 ps. After the repairs: 614 hold buffers, 57,936
  standard cells (fill and taps not counted), 56 endpoints under 6 ps of
  hold at FF on placement estimates.
- The 44 latest registers (``ld_kb_data[*]``, the core reset synchroniser,
  +65 to +77 ps) sit at depth 16, four levels below the rest. They hang on
  free leaves below a buffer in front of which the branch balance had put
  four delay buffers for registers hung directly on that buffer's inner
  net. That is the fault of ``balance_branches`` that the README named
  since b5552ed.
- Analysis of B's database, placement estimates against one global route,
  registers only: p1 to p99 -23.5 to +30.1 ps (extremes -37.6, +77.5) on
  placement estimates; -44.8 to +91.7 ps (extremes -52.1, +133.3) on the
  global route.
- Analysis of the clock path of the latest kernel-buffer slice register:
  the wire from the slice gate's root buffer to a leaf 100 um away read
  32 ps on placement estimates and 73 ps on the global route; one trunk
  hop of about 33 um read 9 ps and 35 ps.
- Analysis of the guides of one global route of B: clock nets ran 26,923
  um on M2, 27,033 on M3, 30,596 on M4, 23,717 on M5 and 7,175 on M6.
  The clock layer range (M4 to M7) holds the inner nets; the leaf nets
  take the signal layers, where M2 and M3 have 2.4 and 1.9 times M5's
  resistance a micron. Placement estimates give every clock net M5's
  figures.
- Analysis: the offset of each register from the mean on placement
  estimates, set against the same on the global route: error p1 -32.8 ps,
  p99 +74.0 ps, rms 28.9 ps with M5's figures; rms 24.0 ps (p99 +58.1)
  with the platform's own clock wire figures, whose mean insertion (455.3
  ps) then matched the global route's (453.9 ps); rms 25.4 ps with M3's.
  No placement estimate predicts the routed balance to within the 70 ps
  aim, so the balance has to be read on global routes.

T1: scan order on the tree, inner-net fix (commits 6a1e452, 60c9728)
---------------------------------------------------------------------

- With branch delays kept off inner tree nets (``branch_delay_pins``), the
  tree stage's balance used 519 delay buffers and left the core registers
  at -39.8 to +41.2 ps: the depth-16 group is gone.
- The scan chains ordered again on the built tree (``flow/scan_order.tcl``,
  a depth-first walk of the tree, children nearest first; chain lengths,
  ends and lock-up latches kept): of the 11,842 hops between two scan
  flops, 6,586 stayed within one leaf, 3,863 within one gated branch and
  1,393 crossed between branches before; 9,964, 1,494 and 384 after. 36
  serial buffers were left without loads and removed.
- The stage then stopped with signal 11 in ``repair_design``: the scan
  rewiring, made in the session that had timed the tree, left the timer
  holding a removed net. With the removal done through the timer's own
  commands it stopped the same way (T2's first try). The stage now runs as
  two sessions, the trees (``4_0_tree.odb``) and then the scan order and the
  repairs; a test of the order on B's database followed by
  ``repair_design`` in one session passed, so the cause is not settled.

T2: T1 and a leaf balance on placement estimates (02179f3 without 56d0104)
--------------------------------------------------------------------------

- Tree session 813 s, repair session 334 s. Leaf balance after the branch
  balance: 1,603 more delay buffers; registers -18.7 to +36.6 ps on
  placement estimates.
- 309 endpoints under 6 ps of hold at FF before the tree stage's hold
  repair (188 of them scan inputs), 361 hold buffers (B: 614), 59,289
  standard cells (B: 57,936).
- First global route: no overflow, setup -344.6 ps, hold -92.8 ps; core
  sinks -61.7 to +154.2 ps around 512.3 ps. The global-route stage's branch
  balance added 613 delay buffers and left -75.6 to +143.1 ps. Stopped in
  its leaf balance: the placement-estimate balance had not carried.

T3: T2 and clock gate copies (02179f3)
--------------------------------------

- 616 copies of 104 clock gates, so that each copy's registers lie within
  40 um or number fewer than 16. Tree session 883 s: branch balance 1,567
  and leaf balance 1,059 delay buffers on placement estimates, registers
  -21.2 to +33.3 ps. Repair session 294 s: 406 hold buffers, 61,220
  standard cells.
- First global route: setup -241.6 ps, hold -79.3 ps, core sinks -48.7 to
  +123.3 ps (analysis, registers: p1 -38.7, p99 +74.3). The latest were
  kernel-buffer slice registers below copies whose groups of fewer than 16
  registers still spread over up to 83 um, and free registers behind the
  placement balance's delay buffers (+95 ps).
- The global-route stage's balance took 2,405 branch, 1,237 leaf and 29
  SRAM delay buffers and raised the core mean from 492.7 to 562.6 ps; after
  the leaf balance the sinks lay -121.1 to +28.5 ps around it (which sinks
  were earliest was not read).
- Hold census on that balanced global route: 532 endpoints under 8 ps at
  FF (274 scan inputs, worst -47.8 ps; 258 others, worst -31.9 ps).
  Stopped before its repair rounds, to free the cores: its 3,671
  clock delay buffers alone outnumber what the hold buffers could save,
  and would add clock power.

T4: balance on global routes only (a2cd316)
-------------------------------------------

- Copies cut down to groups of two registers or 40 um: 1,120 copies of 105
  gates. No balance on placement estimates and no hold repair in the tree
  stage. Tree session 345 s, repair session 348 s; 60,246 standard cells,
  523 endpoints under 6 ps of hold at FF.
- First global route: setup -234.5 ps, hold -78.2 ps; core sinks -64.1 to
  +109.8 ps around 457.8 ps.
- Balance on it: 4,392 branch delay buffers (every gate copy is a branch),
  6 on bus_clk, 1,746 leaf and 71 SRAM delay buffers; the core mean rose to
  541.6 ps, with the sinks -148.8 to +36.6 ps around it before the SRAM
  balance. Hold census then: 1,035 endpoints under 8 ps at FF (688 scan
  inputs, worst -40.6 ps; 347 others, worst -31.8 ps). Stopped in its
  repair rounds: over 6,000 clock delay buffers cost more cells than the
  hold buffers they could save.

T5: ordered flow (254147c)
--------------------------

Release 1.2's tree and clock trim, with the scan order on the built tree,
branch delays off inner nets, a global-route hold margin of 8 ps and no
mirror optimization. Started as a full ``make signoff``.

- Tree session 580 s (the same branch balance as T1: 519 delay buffers,
  -39.8 to +41.2 ps), repair session 298 s: 234 endpoints under 6 ps of
  hold at FF before the repair (83 scan inputs, worst -19.1 ps; 151 others,
  worst -19.0 ps), 267 hold buffers (B: 614), 57,582 standard cells (B:
  57,936).
- The own scan check (``make scan``) on a netlist written from T5's
  ``4_cts.odb``: 17 chains (16 of 725 or 726 flops and one of 259), 11,861
  scan flops, 2 lock-up latches, 0 mismatches.
- First global route: no overflow, setup -234.0 ps, hold -103.7 ps; core
  sinks -89.2 to +156.9 ps around 489.4 ps. Branch balance on it: 909 delay
  buffers (-149.4 to +100.1 ps), SRAM balance 44. Hold census then: 811
  endpoints under 8 ps at FF (317 scan inputs, worst -89.2 ps; 494 others,
  worst -75.1 ps).
- Global-route stage, 3,751 s (R15: 8,718 s): three repair rounds and a
  last repair with the 8 ps margin; after the last repair, no overflow,
  setup -73.8 ps, hold -65.1 ps on the full global route, 374 endpoints
  still under 8 ps at FF (31 scan inputs, worst -25.2 ps; 343 others,
  worst -65.1 ps), 61,125 standard cells, 2,138 of them hold buffers
  (named ``hold*``; 267 from the tree stage). No antenna violation.
- Stopped in its detailed route once T6 had shown the global route laid
  by resistance.

Analysis: global routes laid by resistance
------------------------------------------

OpenROAD's ``global_route -resistance_aware`` assigns layers by
resistance. Analysis of B's database routed that way, registers only,
nominal delays: mean 399.4 ps, 1st to 99th percentile -24.9 to +26.8 ps,
extremes -42.0 and +70.9 ps (the depth-16 group of the inner-net fault).
Placement estimates had read -23.5 to +30.1 ps; the plain global route
-44.8 to +91.7 ps. Laid by resistance, the tree keeps the balance that it
was built for. Congestion of that analysis route was not read.

T6: ordered flow with the full global routes laid by resistance (2679527)
--------------------------------------------------------------------------

- Tree stage: the tree session and the repair session wrote databases
  byte-equal to T5's (``4_0_tree.odb`` and ``4_cts.odb``, compared with
  cmp), so without the mirror optimization the tree stage repeated at 8
  threads (606 s and 358 s this time).
- First global route: no overflow, setup -25.5 ps, hold -41.0 ps (T5:
  -234.0 and -103.7 ps); core sinks -40.1 to +67.5 ps around 422.1 ps (T5:
  -89.2 to +156.9 ps around 489.4 ps).
- Branch balance on it: 302 delay buffers in 2 rounds (T5: 909), sinks
  -56.8 to +49.6 ps around 440.3 ps; SRAM balance 13. Hold census then:
  128 endpoints under 8 ps at FF (74 scan inputs, worst -41.0 ps; 54
  others, worst -4.8 ps; T5: 811).
- Repair rounds with the 8 ps margin, each ended by a full global route laid
  by resistance: setup -141.3, -128.5, -212.4 ps and hold -28.7, -2.2,
  -4.8 ps after rounds 1 to 3; after the last repair setup -38.8 ps (SRAM
  read ports of ``u_search_h0_b1`` and ``u_search_h0_b2`` into the search
  row, as in R15, which read -94.9 ps at the same point), TNS -979.2 ps,
  hold +5.4 ps, no overflow, 30 pins over the slew limit (worst 523.0 ps at
  ``bf_out_data[67]_reg/D``; the routed repair mends slew 20% under the
  limit). No antenna violation. Stage time 3,827 s (R15: 8,718 s).
- Size after the stage: 58,836 standard cells, 473 of them hold buffers
  (267 from the tree stage). R15 ended with 67,926 placed cells, and R9f's
  final netlist held 7,486 hold buffers.
- Clock arrivals at the end of the stage (``groute.clock_arrivals.txt``,
  SS with the flow's derates): core_clk spread 72.4 ps over all 11,488
  sinks, registers within -35.2 and +35.2 ps of their mean of 439.1 ps,
  the 14 SRAM clock pins -37.3 to -16.4 ps from it (aim -30); bus_clk
  21.6 ps, fab_clk 3.8 ps. R15's core spread was 131.5 ps when its routed
  stages ended, before its clock trim.
- T6 went on into detailed routing at -38.8 ps of setup, beyond the entry
  bar of about -10 ps on the global route that this work set itself, as a
  measurement of the estimates against extraction (the next stage writes
  the hold slacks and clock arrivals on the detailed route's extraction),
  not as a candidate for sign-off.
- Detailed route 1,562 s, 0 violations. On its extraction (both corners in
  one session, as the routed repair reads them): setup -85.5 ps at SS
  (``u_search_h0_b2`` read port to ``u_search.row_low[123]``), TNS -2.94
  ns; hold -8.9 ps at FF, 442 endpoints under the routed repair's 12 ps
  (297 scan inputs, worst -5.9 ps; 145 others, worst -8.9 ps).

- Routed repair 542 s: on extraction 11 leaf clock nets over 55 ps and 61
  inner nets over 120 ps of slew at SS; 16 clock drivers upsized and 255
  split buffers added; core sinks then -42.7 to +49.0 ps around 444.6 ps
  (91.7 ps). Port-register balance: 8 delay buffers in front of core_clk
  branches and 3 in front of registers. After its threshold swaps, sizing
  and hold buffers, its own figures: setup +0.4 ps, hold +11.8 ps; 2,264
  cells new, resized or moved, 4,426 nets to route again.
- New detailed route of every net along its guide (``5_4``, 1,871 s with
  its swap choice): 0 violations; on its extraction setup -20.7 ps (TNS
  -130.4 ps) and hold -6.7 ps at FF; 26 threshold swaps then read setup
  +0.1 ps. The patch stage chose 23 cells (hold buffers and repeaters); its
  route was running when the work stopped.

Measured: global-route estimates against the detailed route's extraction
(T6)
-------------------------------------------------------------------------

``flow/estimate_error.py`` on the files that T6 wrote at the end of its
global-route stage and at the start of its routed repair (same database
but for the detailed route; extraction by the flow's rules, the same for
each corner):

- Hold slack at FF of the 13,451 endpoints under 40 ps in both: extraction
  minus estimate, median -0.6 ps, 5th percentile -4.8 ps, 1st percentile
  -11.3 ps, worst -26.6 ps, 99th percentile +6.3 ps.
- core_clk: mean 439.1 -> 446.0 ps; spread over every sink 72.4 -> 108.8
  ps. Each sink's offset from the mean moved by -19.5 to +21.0 ps (1st to
  99th percentile), -21.8 to +33.1 ps at the extremes; the registers lay
  -31.3 to +64.7 ps around their mean on extraction, the SRAM clock pins
  -44.1 to -26.0 ps. bus_clk 21.6 -> 12.9 ps, fab_clk 3.8 -> 4.4 ps.
- So the global route laid by resistance does not carry the tree's balance
  all the way: the detailed route widened the core spread by 36 ps. Whether
  the detailed router keeps the layers of the guides was not read.
  An 8 ps hold margin at global route left 5% of the endpoints 4.8 ps or
  more short of their estimate; the routed repair (12 ps on extraction) and
  the patch (5 ps) repair what falls under.

T7: balanced flow with the full global routes laid by resistance (2679527)
---------------------------------------------------------------------------

Clock gate copies, no balance on placement estimates, no hold repair in
the tree stage, branches and leaves balanced on the global route, no clock
trim. Started as a full ``make signoff``.

- Tree session 415 s, repair session 407 s: 1,120 gate copies, 60,246
  standard cells, 523 endpoints under 6 ps of hold at FF (no repair there).
- First global route (laid by resistance): no overflow, setup -35.1 ps,
  hold -20.8 ps; core sinks -54.8 to +47.3 ps around 398.2 ps (T4 on a
  plain global route: -64.1 to +109.8 ps).
- Balance on it: 1,899 branch, 2 bus, 1,649 leaf and 38 SRAM delay
  buffers; the registers then reached at most +31.0 ps after the core mean
  of 445.8 ps. Hold census: 631 endpoints under 8 ps at FF (452 scan
  inputs, worst -46.4 ps; 179 others, worst -19.1 ps). The gate copies
  make every copy a branch of its own, and balancing them costs over 3,500
  clock buffers, so the balanced flow as it stands costs more cells and
  clock power than the ordered one.
