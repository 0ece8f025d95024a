Status and history as the README gave them up to commit 8192fea
===============================================================

The README was cut to its deliverable form after commit 8192fea. Its
status, its run history since release 1.0 and its list of known weaknesses
as they stood then are kept below unchanged (Markdown as written there).
The current status is in the README.

::

   ## Status

   Both revisions are **signed off**, and every check of the project's own
   passes on the base: run R11b for the base (`SIGNOFF PASS ste: 28 passed`)
   and run E11b for the ECO revision (`SIGNOFF PASS ste_eco: 29 passed`).
   R11b is R9f's routed layout with the new last stage of the flow, the clock
   trim (`flow/clock_trim.tcl`, commit e3c9d4c): 144 threshold swaps of
   core_clk tree cells, which change no wire, take the own skew check from
   121.4 to 72.5 ps at SS and from 90.5 to 72.7 ps at FF (limit 80 ps), so
   `signoff/pending` is empty. Release 1.2 (`doc/release_1.2.rst`) delivers
   R11b and E11b; releases 1.1 (R9f, E9n) and 1.0 (R8b, E8b) are in `doc/`.
   Records: `runs/clock_trim_r11.rst`. One clean `make signoff` of commit
   4619fd6 (run R15, below) signs the base off from an empty build folder with
   every own check passing, on a layout of its own (R13b's).

   One clean `make signoff`, run R15: `make signoff THREADS=8` on a clean
   clone of commit 4619fd6 with an empty HOME and no build folder signs off
   the base in one command (record `runs/clean_r15.rst`, 5 hours 22 minutes
   to the base sign-off; layout picture `runs/img/final_r15.png`). `signoff run signoff/ste.toml` inside it ends
   `SIGNOFF PASS ste: 28 passed` (not applicable: lock, frozen, antenna,
   rebuilt, levels, faults). Setup +2.0 ps at SS (an SRAM read port to
   `u_search.row_low[122]`, an estimate on the typical-only SRAM view), hold
   +5.1 ps at FF, +9.1 ps at TT, +17.0 ps at SS in both modes, clock-pin slew
   47.7 ps at TT, port-register skew 28.2 ps on core_clk, 15.0 ps on bus_clk,
   2.8 ps on fab_clk at SS, no slew pin over (worst 289.8 ps), every port
   buffered, IR drop 1.73% on VDD and 1.74% on VSS, 152.0 mW, DRC, LVS,
   routing, equivalence and every function check pass. Its own checks in the
   same command pass: skew (core_clk 77.7 ps at SS and 76.6 ps at FF after
   the clock trim's 189 swaps, SRAM clock pins 33.7 ps ahead of the register
   mean at SS; bus_clk 15.8 ps, fab_clk 4.2 ps), SLVT (6.05%, 4,107 of
   67,926), layers and floorplan, scan shift through every chain (0
   mismatches), four-state reset (0 unknown samples) and the views'
   read-back. R15's final DEF and netlist equal those of R13b (R13's build
   finished with the patch fix of 4d6ee46, `runs/clean_r13.rst`), so R13b's
   figures are R15's. R15's ECO part was stopped for lack of time five
   minutes in, so `make signoff` did not reach its own end, and the ECO
   revision's figures remain E11b's on R11b. `runs/signoff.csv` holds R11b's and E11b's recorded
   figures; R15's sign-off was not run with `--record`.

   Base revision, run R11b (`make signoff THREADS=8` of commit e3c9d4c in a
   clone whose build folder was a copy of R9f's, so the stages up to the
   patch's threshold swaps were skipped by their hashes; R10 had rebuilt
   those from an empty folder byte for byte). `signoff run signoff/ste.toml
   -D build=build/r11b --record` ends `SIGNOFF PASS ste: 28 passed` (not
   applicable: frozen, antenna, rebuilt, levels, faults, record). Setup +1.1
   ps at SS (from an SRAM read port, an estimate on the typical-only SRAM
   view), hold +6.3 ps at FF, +14.8 ps at TT and +19.7 ps at SS in both
   modes, clock-pin slew 43.4 ps at TT against 60, port-register skew 34.6 ps
   on core_clk against 44.4, 42.7 ps on bus_clk against 50 and 2.9 ps on
   fab_clk, no pin over the 320 ps slew limit (worst 290.4 ps), every port
   buffered, IR drop 1.77% on VDD and VSS, DRC, LVS, routing, power (151.7 mW
   on the workload), crossings, equivalence and every function check pass.
   Own checks on R11b: skew (core_clk 72.5 ps at SS and 72.7 ps at FF, the
   SRAM clock pins 30.6 ps ahead of the register mean on average against the
   aim of 30; bus_clk 44.2 ps, fab_clk 4.2 ps), SLVT (5.81%), layers and
   floorplan, scan shift through every chain, four-state reset and the
   views' read-back pass.

   ECO revision, run E11b (the ECO part of R11b's `make signoff`: the ECO
   scripts, unchanged since commit f50c957, on R11b's final database):
   `signoff run signoff/ste_eco.toml -D build=build/r11b -D
   eco=build/r11b_eco --record` ends `SIGNOFF PASS ste_eco: 29 passed` (not
   applicable: antenna, rebuilt, levels, faults, record). Setup +2.0 ps at SS
   (`tile_tdata[0]` to `tile_tready_reg` under the ECO's 50% tile budget),
   hold +7.1 ps at FF, +15.8 ps at TT, +11.8 ps at SS in both modes,
   clock-pin slew 44.5 ps, port-register skew 33.5 ps on core_clk, 42.7 ps on
   bus_clk and 2.9 ps on fab_clk, no slew pin over (worst 301.2 ps), every
   port buffered, IR drop 1.76% on VDD and 1.75% on VSS, equivalence with the
   base netlist, the frozen base (ports, logic, clock tree, outline, pins but
   `bf_*`, pin order: 0 changes) and the disturbance goal (0.55% of standard
   cells) pass. The own disturbance check passes (507 of 67,001 standard
   cells touched, 0.76%, removed cells counted; no clock cell, SRAM or other
   pin changed, no register moved), and every scan chain shifts through
   E11b's netlist. The pass-through bus meets its 55% budgets from the
   northern pins (sheet in `doc/port_budgets.rst`). R11b's `make signoff`
   ended without an error. A clean `make signoff` of the same code (run R12)
   was stopped in its routed stages for lack of time; its clock-tree
   stage did not repeat R10's layout (see the known weaknesses).

   Run R10 is `make signoff THREADS=8` on a clean clone of commit ef903b0
   (before the clock trim), with an empty HOME and an empty build folder. Its
   stage databases from the global route to the last threshold swaps are
   byte for byte R9f's, and its final DEF and netlist equal R9f's. Its base
   sign-off ended `SIGNOFF PASS ste: 28 passed`, its ECO sign-off `SIGNOFF
   PASS ste_eco: 29 passed`, and its own skew check failed (121.4 ps) as
   R9f's did. R10 took 4 hours 29 minutes. R9f (base) and E9n (ECO) were
   release 1.1's runs; their figures are in `doc/release_1.1.rst` and in the
   table below.

   ### Since release 1.0

   The runs after release 1.0 keep R8's synthesis, floorplan and placement.
   R8c and R8d change only the stages after R8's detailed route; R9b runs a new
   tree stage (gated leaves dealt out by place and split) through the whole
   back end; R9c, R9d and R9e change only the routed repair on R9b's detailed
   route; R9f adds the patch stages after R9c's last swaps; R10 rebuilds all
   of it from a clean checkout. Records: `runs/closure_r8.rst` (R8c to R9b),
   `runs/closure_r9.rst` (R9c to R10, E9c to E9n), `runs/eco_r8b.rst` (E8c,
   E8d).

   | Sign-off figure | R9b (b5552ed from the tree stage) | R9c (47a6c10 routed repair) | R9f (847447b patch) | E9c (ECO on R9c) | E9h (ECO of e8bf9bb on R9f) | E9k (ECO of 7935200 on R9f) | E9n (ECO of f50c957 on R9f) |
   |---|---|---|---|---|---|---|---|
   | verdict | FAIL | FAIL (OPEN with its rows) | PASS, 28 passed | OPEN, 26 passed | FAIL, 28 passed; slack OPEN with the row `ste_eco:slack` | OPEN, 27 passed (slack under the row) | PASS |
   | setup at SS | +1.9 ps | +0.8 ps | +1.1 ps | -26.5 ps, 2 endpoints (`tile_tready_reg`) | -5.2 ps, 1 endpoint (`tile_tready_reg`) | -2.9 ps, 1 endpoint (`tile_tready_reg`) | +0.2 ps (`tile_tready_reg` +7.4 ps) |
   | hold at FF; at SS | +1.5 ps; pass | -13.2 ps, 6 endpoints; -1.6 ps, 1 | +4.8 ps; +19.7 ps | -14.2 ps, 6; -0.4 ps, 1 | +4.3 ps; +12.5 ps | +3.5 ps; +12.1 ps | +4.0 ps; +15.0 ps |
   | clock-pin slew at TT (60 ps) | 93.0 ps, 5 pins | 45.1 ps | 43.4 ps | 45.6 ps | 45.3 ps | 43.8 ps | 44.2 ps |
   | port-register skew at SS (44.4 ps core, 50 ps bus) | 55.7 ps, 4 of 213; bus 56.8 ps, 1 | 39.4 ps; bus 42.6 ps | 39.3 ps; bus 42.7 ps | 44.5 ps, 2 of 213 | 44.1 ps; bus 40.9 ps | 43.6 ps; bus 44.3 ps | 43.6 ps; bus 42.9 ps |
   | slew at SS (320 ps); ports buffered | 52 pins, worst 454 ps | 3 pins, worst 384 ps (one net) | 0 pins, worst 290 ps | 3 pins, 362 ps (the base's net) | 0 pins, worst 300 ps; every port buffered | 0 pins, worst 296 ps; every port buffered | 0 pins, worst 298 ps; every port buffered |
   | own skew, core_clk at SS (80 ps) | 193.7 ps | 124.7 ps | 121.4 ps | tree frozen | tree frozen | tree frozen | tree frozen |

   - The clock-pin slew misses came from the leaves below the kernel buffer's
     slice clock gates, which the tree builder does not cluster by place. R9b
     deals those registers out by place and splits wide gated leaves in the
     tree stage (commits 8b40465, 14f81e0): 45 pins up to 330 ps became 5 up
     to 93 ps, but each gate's root buffer, already the largest, then drove up
     to 18 leaves over up to 150 by 60 um (454 ps at their inputs).
   - R9c's routed repair (commit 47a6c10) reads every clock net on extracted
     parasitics, upsizes drivers and splits root nets into groups with a
     buffer each (49 drivers upsized, 302 buffers), keeps the bus latency in
     step with the core, balances the port registers of all three clocks and
     repairs slew 20% under the limit. Every clock item of sign-off then
     passes, and the core register spread falls from 193.7 to 124.7 ps.
   - The split groups were cut at the middle pin, and the one that put a leaf
     80 um from its buffer routed 25 ps slower than the repair's estimate:
     that is R9c's worst hold miss. R9d cut at the widest gap with a 20 ps
     hold margin; it bought 2,980 more hold buffers and was worse at SS, so
     R9c's routed repair was restored (commit 8a1d51c). R9e took the cut
     alone with R9c's margin (commit 4b46dd1): -11.2 ps at FF on another hop,
     and, as in R9d, the bus reset synchroniser's scan input (-19.8 ps at SS)
     and `bf_out_valid_reg` (bus port skew 53.5 ps) came out worse than in
     R9c, with the same bus steps in all three runs; R9c's routed repair was
     restored again (commit ae2d243).
   - R9f (commits 7750591 and 847447b) mends the last misses on the routed
     database instead: `flow/patch.tcl` gives the 17 endpoints under 5 ps of
     hold at SS or FF 20 hold buffers and 7 nets near the slew limit a
     repeater each, every new cell on a free row stretch so that nothing else
     moves; `flow/patch_route.tcl` lays every net again along its guide, and
     3 threshold swaps after it take setup from -4.9 to +1.1 ps. Sign-off
     then passes every check (28 passed).
   - The ECO on R9f (E9f) takes base hold buffers off the worst ECO paths
     where hold keeps its margin without them (297 removed): `tile_tready_reg`
     went from -26.5 ps (E9c) to -8.1 ps, but one of the removed buffers was
     `tile_tvalid`'s only buffer at the port. E9h keeps a port's only buffer
     and sizes up to BUFx6f the input buffer of every tile port whose path to
     an ECO endpoint is within twice the repair margin (4 buffers): -5.2 ps.
     E9g, a try between them, is void: its script was overwritten while the
     session was reading it (OpenROAD reads its script as it runs).
   - E9i adds swaps of like pins and repeaters on the worst ECO paths before
     the route; its route read -2.9 ps where its estimates had read +6.9 ps,
     and its finishing step stopped on an error (UTL-0102). E9j and E9k
     finish E9i's route: E9j with fixes after routing and a new route of
     every net, which met the tile path but moved an SRAM read path of the
     base to -2.3 ps; E9k with threshold swaps alone (-2.9 ps, the tile path
     from `tile_tdata[1]`, whose input buffer was a BUFx6f). E9l sizes the
     tile port buffers to BUFx12f and runs the swaps to twice the margin: no
     ECO endpoint missed after its route. E9n finishes E9l's route with the
     final scripts (the same result, since nothing was left to fix).
   - R11 and R11b (commits b22709b and e3c9d4c) add the clock trim after the
     patch stages on R9f's build: threshold swaps of core_clk tree cells,
     chosen on extracted parasitics with setup and hold held at their floors.
     R11 judged SS alone (own skew 70.4 ps at SS, 76.2 ps at FF); R11b judges
     the wider of SS and FF by each sink's latest arrival (72.5 and 72.7 ps).
     E11b is the ECO on R11b. Record: `runs/clock_trim_r11.rst`.
   - R9b's final database was overwritten when the ECO on it ran `make
     eco-views` with `BUILD` equal to `BASE` after the routed repair had
     changed (see `runs/closure_r9.rst`); its figures above are from its
     sign-off, and the ECO on it was not judged.

   The table below gives the current figures: R11b (release 1.2) and R15 (one
   clean `make signoff` of commit 4619fd6) for the base, and E11b for the ECO. Release 1.1's figures (R9f, E9n) are in `doc/release_1.1.rst` and
   release 1.0's (R8b, E8b) in `doc/release_1.0.rst`.

   | Target (specification) | Base, R11b | Base, R15 (clean run of 4619fd6) | ECO, E11b |
   |---|---|---|---|
   | core_clk 888 ps at SS with 5% OCV and 30 ps uncertainty | setup +1.1 ps at SS (pass); +126.4 ps at TT, +194.5 ps at FF | +2.0 ps at SS (pass; an SRAM read port to `u_search.row_low[122]`); +154.2 ps at TT, +207.8 ps at FF | +2.0 ps at SS (pass; `tile_tdata[0]` to `tile_tready_reg` under the 50% tile budget); +98.7 ps at TT, +146.4 ps at FF |
   | hold with 8 ps uncertainty, every corner and mode | +6.3 ps at FF, +14.8 ps at TT, +19.7 ps at SS, in func and shift (pass) | +5.1 ps at FF, +9.1 ps at TT, +17.0 ps at SS, in func and shift (pass) | +7.1 ps at FF, +15.8 ps at TT, +11.8 ps at SS, in func and shift (pass) |
   | at least 280 frames/s (cycles per point at most 244 at 16 lanes) | 217.71 cycles, 315 frames/s (LANES 16, bench) | 217.71 cycles, 315 frames/s (same RTL, bench in the run) | same netlist (equiv pass) |
   | about 50,000 placed cells, LANES 12 to 16 | 67,001 standard cells placed (48,887 synthesized) at LANES 16; 7,486 of them are hold buffers (7,466 named `hold*` and 20 of the patch, counted in R9f's final netlist, whose cells R11b keeps) | 67,926 standard cells placed (own SLVT check), 48,887 synthesized, LANES 16 | 67,117 placed (262 added, 146 removed) |
   | utilization 53% at the floorplan, outline 2:1, long side east-west | 52.99% at the floorplan, 60.2% final (sign-off), 59.8% (own layers check); die 271.08 x 135.54 um (36,742 um2) | 52.99% at the floorplan, 59.97% final (own layers check); same die | same outline (frozen) |
   | SLVT at most 25% of cells | 5.81% (3,894 of 67,001) | 6.05% (4,107 of 67,926; own SLVT check) | 5.86% (3,930 of 67,117; own SLVT check) |
   | signals on M1 to M7, M8 and M9 for power only | no signal or clock wire or pin above M7 (own layers check) | no signal or clock wire or pin above M7 (own layers check) | no signal or clock wire or pin above M7 (sign-off routing check) |
   | skew within 80 ps in each domain, SRAM clock pins included (own check) | core_clk 72.5 ps at SS, 72.7 ps at FF (pass); bus_clk 44.2 ps, fab_clk 4.2 ps | core_clk 77.7 ps at SS, 76.6 ps at FF (pass); bus_clk 15.8 ps, fab_clk 4.2 ps | core_clk 75.1 ps at SS, 73.2 ps at FF (pass, tree frozen, nets routed again); bus_clk 44.1 ps, fab_clk 4.2 ps |
   | clock-pin slew at most 60 ps at TT | 43.4 ps, 0 of 11,863 pins over (pass) | 47.7 ps, 0 of 11,863 pins over (pass) | 44.5 ps, 0 pins over (pass) |
   | port registers within 5% of the period of the mean | core_clk 34.6 ps at SS against 44.4 ps, bus_clk 42.7 ps against 50 ps, fab_clk 2.9 ps (pass) | core_clk 28.2 ps at SS, bus_clk 15.0 ps, fab_clk 2.8 ps (pass) | core_clk 33.5 ps at SS, bus_clk 42.7 ps, fab_clk 2.9 ps (pass) |
   | slew at most 320 ps (Liberty limit) and a buffer at every port | 0 pins over, worst 290.4 ps at SS (pass); every port buffered | 0 pins over, worst 289.8 ps at SS (pass); every port buffered | 0 pins over, worst 301.2 ps at SS (pass); every port buffered |
   | port budgets: base tile and res 40%, bf 45%, ahb 50%; ECO tile and res 50%, bf 55%, ahb 50% | in the SDC of each revision, sdc and constrained checks pass; sheet in `doc/port_budgets.rst` | same SDC as R11b; sdc and constrained checks pass | in the ECO SDC; at SS bf inputs +26.2 ps and outputs +19.1 ps at 55%, tile inputs +2.0 ps at 50% (sheet) |
   | static IR drop within 2.5% per rail, 5 mW per SRAM | 1.77% on VDD, 1.77% on VSS (pass); 151.7 mW on the workload at TT | 1.73% on VDD, 1.74% on VSS (pass); 152.0 mW on the workload at TT | 1.76% on VDD, 1.75% on VSS (pass); 152.0 mW |
   | routing clean, DRC and LVS | 0 router violations, no open net, DRC deck clean on the 79 of 392 windows that sign-off draws, LVS pass | 0 router violations, no open net, DRC deck clean on the 79 of 392 windows that sign-off draws, LVS pass | 0 router violations, no open net, DRC deck clean on the 79 of 392 windows that sign-off draws, LVS pass |
   | scan: 16 balanced chains plus the pass-through chain | chains 0 to 15 of 725 or 726 flops, chain 16 of 259, each in its port's domain; every chain shifts through the routed netlist (own scan check) | same chains; every chain shifts through R15's routed netlist (own scan check) | same chains; every chain shifts through E11b's routed netlist (own scan check) |
   | bench coverage 90% of lines and branches | 100% lines, 99.57% branches | same RTL; coverage check passes in the run | same RTL |
   | mutants 85% of 30 and 70% of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 (same RTL) | same RTL |
   | ECO disturbance at most 3% of standard cells, clock tree, SRAMs and other pins unmoved | n/a | n/a | 507 of 67,001 standard cells touched (0.76%, removed cells counted; sign-off's goal, which leaves them out, reads 0.55%), no clock cell, SRAM or other pin changed, no register moved (own check; sign-off frozen and goals pass) |

   `.ci/run` passed on a clean checkout of commit 4619fd6 (the code of R15) in
   1,053 s, as the landing check. It passed on a clean clone of commit e3c9d4c (the flow of R11b
   and E11b) with an empty HOME: 6 passed, 0 failed, in 1,520 s at low
   priority beside R11b's sign-off and R12. It passed on 7bb6375 (the code of
   release 1.1) in 880 s and on 4c450a7 in 1,157 s. Earlier clean clones of 5f87e9a, b51e3bd, 847447b, 3a6d3ce, ff9e337, df86201 and c4d9ff5
   passed as well. CI runs the bench, coverage and mutant checks, the flow to
   placement, the floorplan checks and the early sign-off. It does not route.

   The run records are in `runs/` (`runs/index.rst` lists them).

   ## Known weaknesses

   Five mutants of sign-off's draw survive the bench, and no port sequence
   within the specified clocks and reset lengths can tell them from the design
   (R11b sign-off: 28 of 30 and 17 of 20 caught).

   | Mutant | Change | Why no test can see it |
   |---|---|---|
   | 13 | `stat_busy` loses `!search_idle` | The search engine only works on a tile that the loader has handed over, and the point table is released only after the tile's last result beat, so `loader_busy` is high whenever `search_idle` is low. |
   | 25, 95 | `negative` in the strain unit is loaded outside `STRAIN_CHECK`, or in every state | `negative` is read only in `STRAIN_SIGN`, and the lengths it is computed from are written only in `STRAIN_ROOT`, so the extra loads store the same bit. |
   | 92 | the loader's `count` resets to 8 instead of 0 | After reset the loader waits for a header, where `count` is never compared, and taking the header clears it. The macros see the address only with a write enable, which is low until then. |
   | 109 | configuration capture without `!cfg_ack` | The core reloads the same held word on every edge of a synchronized request instead of the first. The hold word changes only when a new transfer starts, which needs the acknowledge to have fallen first. |

   Mutant 14 (capture one core cycle late) is caught by the configuration
   test since the interface specification gives the edge on which a written
   configuration applies.

   Weaknesses of the layout and the flow, found by the runs and not mended:

   - The clock tree itself still spreads the core clock over 121.4 ps at SS
     (90.5 ps at FF) when the routed stages end: the tree builder makes no
     sink clusters below a clock gate, the registers of one kernel-buffer
     slice gate span up to 150 by 60 um, and the SRAM clock pins come out
     52.5 ps ahead of the register mean against the aim of 30. The tree stage
     deals those registers out by place and splits wide gated leaves (commits
     8b40465, 14f81e0), and the routed repair sizes and splits the gates' root
     nets (commit 47a6c10), which brought every clock item of sign-off under
     its bar. The own skew check is met only by the last stage, the clock trim
     (`flow/clock_trim.tcl`, run R11b): 144 threshold swaps of tree cells (87
     to RVT, 57 to SLVT) take it to 72.5 ps at SS and 72.7 ps at FF. That
     leaves 7.3 ps under the limit, and the trim stopped because the earliest
     sink (the SRAM `u_search_h0_b1`) had nothing left to slow but the trunk,
     whose swaps cost setup. A tree balanced at the clock-tree stage, with the
     SRAM pins and the slice leaves placed for it, was not built.
   - A clean `make signoff` does not always rebuild the same layout, and its
     margins differ with it: R15 (one clean run) and R13b sign off with the
     own skew check at 77.7 ps (R11b 72.5 ps) and hold at FF +5.1 ps. The
     clock-tree stage's mirror optimization (`optimize_mirroring` after its
     last legalisation in `flow/cts.tcl`) breaks ties between equal cells in
     a way that is not set by its input: from one placement, byte-equal in
     every clean run, runs at 8 threads mirrored two neighbouring balance
     buffers one way (R12, R13) or the other (a second run of R12's stage,
     R15), `DPL-0022 HPWL after` 624,055.3 against 624,055.6 um. That tie
     did not carry: the global route's repair moved both buffers and its
     legalisation set their orientation anew, so R15's global route equals
     R13's byte for byte. The tie between R10's and R12's clock-tree stages
     did carry, and R10 followed R9f's layout while R12, R13 and R15 followed
     another. Without that call the stage wrote byte-equal databases in three
     runs (R14 twice, R16; records `runs/clean_r13.rst` and
     `runs/clean_r15.rst`), but the layout it gives has not been signed off
     (R16 entered the clock trim with a core spread of 194.6 ps at SS against
     R15's 131.5 ps and was stopped there), so the committed flow keeps the
     call. The placement stage has the same
     call and has so far written the same database in every clean run.
   - The clock trim times hold over both corners in one session with the port
     budgets of the register nearest the SS mean, chosen before its swaps;
     sign-off times each corner with its own. Its floors held (hold +6.3 ps at
     FF in R11b's sign-off, was +4.8), but its last hold line in the log
     (-2.7 ps) is the FF corner under the SS choice made after the swaps, not
     a sign-off figure.
   - The routed repair judges every net that it changes on placement
     estimates, and the new detailed route of every net moves the last hold
     and slew figures (R9c: hold -13.2 ps at FF on a scan hop whose capture
     leaf hangs on a split clock buffer 80 um away, -1.6 ps at SS on
     `scan_in[16]`; 3 slew pins on one net routed round the search row's north
     end). The patch stage after it (R9f) mends those on extracted parasitics
     with hold buffers and repeaters placed without moving any other cell, but
     its own route must lay every net again along its guide: routed among the
     old wires, the router stopped on an untouched pin without an access point
     (DRT-1231, in R8e and in R9f's first try). That new route moved setup to
     -4.9 ps on 3 endpoints, which threshold swaps after it mended; hold after
     the patch is +4.8 ps at FF, so the block keeps about 5 ps of hold margin
     for the chip, not more.
   - The tree stage's and the global-route stage's branch balancing
     (`balance_branches` in `flow/lib/clocks.tcl`) put delay in front of a
     branch's input buffer for an early register that hangs directly on an
     inner tree net, which delays every leaf below that buffer. The routed
     repair's port balance had the same flaw and no longer has it (commit
     b5552ed); the two earlier stages keep it.
   - The hold buffers (7,466 named `hold*` in R9f's final netlist, most of
     them from the global-route stage, and 20 of the patch; where they sit was
     not broken down) take the placed count from about 60,000 to 67,001 and
     make the global-route stage the longest (87 minutes in R10).
   - `make eco` and `make eco-views` with `BUILD` equal to `BASE` check the
     base's stages first and rebuild them if the flow has changed since; that
     overwrote R9b's final database. Name another `BUILD` to run the ECO on a
     kept base.
   - The tile input path into `tile_tready_reg` runs through about nine cells
     from the port. It meets the base budget (R11b +21.6 ps at SS) and, since
     E9l, the ECO's 50% tile budget (E9n +7.4 ps, E11b +2.0 ps, where it is
     the ECO's worst path), after missing it in E8b, E9c, E9f, E9h and E9k
     (-13.2 to -2.9 ps). The ECO chooses its fixes on
     estimates before its route, and the estimates read a long routed net
     several ps better than its extraction, which holds the coupling
     capacitance (E9i: +6.9 ps estimated, -2.9 ps routed on the same path).
   - The ECO's worst setup is +2.0 ps at SS (E11b, the tile path above;
     E9n read +0.2 ps on a search-array path that its new route of every net
     had moved), and the base's +1.1 ps. Neither revision keeps a setup
     margin for the chip beyond that.
   - The ECO's fixes after routing (port buffer sizing on extracted
     parasitics, pin swaps and repeaters on estimates, then a route of the
     changed nets among the kept wires, retried by `eco/write_retry.sh` with
     the net of each pin that stops the router on DRT-1231) have not run in a
     run of record: E9n and E11b had nothing to fix after their routes. The incremental
     route was tried once on E9k by a scratch script (one DRT-1231, clean on
     the second try). E9j's version of those fixes laid every net again.
   - The own disturbance check counts removed cells as touched and sign-off's
     goal does not (E11b: 0.76% against 0.55%); both are under 3%.
   - OpenROAD reads its script as it runs: an ECO script overwritten during a
     run spoiled that run (E9g). No flow or ECO script may be edited while a
     session uses it.
   - Every SRAM path figure rests on the typical-only SRAM view, derated 10%.
