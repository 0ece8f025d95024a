# Kiwiberry-STE

Kiwiberry-STE is the speckle-tracking strain engine of a cardiac ultrasound
SoC. It takes B-mode tiles and contour points on a 64-bit AXI4-Stream, finds
each point's displacement between two frames by a coarse and a fine SAD
search over a 16-lane array, refines it to 1/16 pixel by parabola fits,
regularizes it against its contour neighbours, computes segment strain and
sends one 64-bit result per point on a second AXI4-Stream. An AHB-Lite slave
on the fabric clock holds configuration and status, and the receive
beamformer's 256-bit bus passes through one register stage on its own clock.
It is one flat ASAP7 block with fourteen `fakeram_256x64` SRAMs.

![Final layout of the base revision, run R8b](runs/img/final.png)

Final layout of the base revision (run R8b), fill hidden: the search row of
four facing SRAM pairs in the middle third with the pass-through register
fenced in its centre gap, kernel pairs in the south corners, the point table
at the south centre. M6 (light blue) carries the pass-through bus and the
east-west nets over the SRAMs.

![Final layout of the ECO revision, run E8b](runs/img/final_eco.png)

Final layout of the ECO revision (run E8b, the pin ECO on R8b's routed
database): the same placement with the 514 pass-through pins in the northern
third of the west and east edges.

## Status

The block is **not signed off** in either revision. Release 1.0
(`doc/release_1.0.rst`) delivers both revisions with what is still open.

Base revision, run R8b: `signoff run signoff/ste.toml -D build=build/r8b`
ends `SIGNOFF OPEN` with 26 checks passed: everything that fails is on the
pending list. Setup, IR drop, DRC, LVS, routing, power, crossings,
equivalence and every function check pass. Open, each in `signoff/pending`
with its figure and cause: hold at FF by 4.7 ps on one scan input endpoint,
clock-pin slew at TT (43 kernel-buffer slice pins) and port-register skew
(45 of 213 core port registers), 96 pins over the slew limit at SS, and the
project's own skew check (176.3 ps for core_clk at SS against 80 ps), which
three attempts have missed.

ECO revision, run E8b: `signoff run signoff/ste_eco.toml -D build=build/r8b
-D eco=build/r8b_eco` ends `SIGNOFF OPEN` with 27 checks passed, including
equivalence with the base netlist, the frozen base (clock tree, logic,
outline, pins but `bf_*`) and the disturbance goal (0.60% of standard cells
touched, at most 3%); the own disturbance check passes. Open: the base's
hold, clock and slew misses, which the frozen tree keeps, and one setup
endpoint of its own, `tile_tready_reg`, 13.2 ps short under the 50% tile
input budget. The pass-through bus meets its 55% budgets from the northern
pins (+41.6 ps in, +15.0 ps out at SS).

### Since release 1.0

Three more base runs take R8's detailed route again and change only the
stages after it (R8c, R8d, and R8e, which was not kept); the pin ECO was
run again on R8c and R8d; and run R9b takes the new tree stage through the
whole back end from R8's placement. Records: `runs/closure_r8.rst`,
`runs/eco_r8b.rst`. Sign-off ends `SIGNOFF OPEN` with 26 passed for R8c and
R8d and with 27 passed for E8d; E8c ends `SIGNOFF FAIL` only on the record
check, which compares it with E8b's recorded figures. R9b ended `SIGNOFF
FAIL` with 27 passed only because its setup and hold both passed while
`signoff/pending` still held a slack row ("nothing fails under the pending
row ste:slack: remove the row"); the row is now removed, and its other open
classes are clocks and electrical. R9b is the best base so far and
`signoff/pending` gives its figures; the ECO was not run on it, so the ECO
rows give E8d's. `runs/signoff.csv` still holds R8b's and E8b's.

| Sign-off figure | R8c (5cae315) | E8c (ECO on R8c) | R8d (b5552ed) | E8d (ECO on R8d) | R9b (b5552ed from the tree stage) |
|---|---|---|---|---|---|
| setup at SS | +1.1 ps | -11.3 ps, 2 endpoints (`tile_tready_reg`) | +0.3 ps | -7.1 ps, 2 endpoints (`tile_tready_reg`) | +1.9 ps (pass) |
| hold at FF | -5.9 ps, 1 endpoint | -9.7 ps, the base's endpoint | -3.3 ps, 2 endpoints (scan hops) | -2.8 ps, the base's scan hop | +1.5 ps (pass) |
| clock-pin slew at TT (60 ps) | 334.1 ps, 42 pins | 341.7 ps, 44 pins | 329.6 ps, 45 pins | 340.9 ps, 42 pins | 93.0 ps, 5 pins |
| port-register skew at SS (44.4 ps) | 70.3 ps, 45 of 213 | 70.4 ps, 45 of 213 | 65.0 ps, 2 of 213 | 62.4 ps, 2 of 213 | 55.7 ps, 4 of 213; bus_clk 56.8 ps against 50, 1 of 258 |
| slew at SS (320 ps) | 12 pins, worst 348 ps | 11 pins, worst 351 ps | 33 pins, worst 339 ps | 29 pins, worst 351 ps | 52 pins, worst 454 ps (gated inner nets) |
| own skew, core_clk at SS (80 ps) | 176.6 ps | tree frozen | 185.5 ps | tree frozen | 193.7 ps |
| disturbance | n/a | 0.55% touched, PASS | n/a | 0.59% touched, PASS | ECO not run |

- R8c runs the slew repair first in the routed repair (96 slew pins of R8b
  down to 12).
- R8d reads the port budgets as sign-off's SS and FF sessions do (the
  flow now reads the hold misses that sign-off reads) and bounds the
  port-register delay by the whole fan-out of a branch (45 port registers
  over the limit down to 2). The one route of every net after the routed
  repair moved two scan hops from +12.1 ps to -3.3 ps of hold.
- R8e tried to buffer R8d's last hold misses on the routed database and
  route only the new nets; the route ended with 16 shorts, so that stage is
  not in the flow.
- The clock-pin slew misses come from the leaves below the kernel buffer's
  slice clock gates, which the tree builder does not cluster by place.
  Commits 8b40465 and 14f81e0 deal those registers out again by place and
  split gated leaves wider than 40 um in the tree stage. R9b runs them from
  the tree stage on (placement and synthesis as R8): clock-pin slew at TT
  fell from 45 pins up to 330 ps to 5 pins up to 93 ps, and with the
  routing stages of b5552ed setup and hold both pass. The split put up to
  twice as many leaf buffers on each gate's inner net, which nothing
  resizes, so the slew misses moved there (52 pins at SS up to 454 ps) and
  the leaves below them arrive late (own skew 193.7 ps).

![Final layout of run R9b](runs/img/final_r9b.png)

Final layout of run R9b (`make images` on its final database, fill
hidden): the same floorplan and placement as R8b, with the new tree and
routes.

The table below holds release 1.0's figures (R8b and E8b); each names its run. R8b is R8's placement, clock tree, global and
detailed route (flow of commit ea044aa), with the routed repair, the new
detailed route and the last threshold swaps of commit ff9e337 (record in
`runs/closure_r8.rst`). E8b is `make eco` of commit ff9e337 on R8b.

| Target (specification) | Base, R8b | ECO, E8b |
|---|---|---|
| core_clk 888 ps at SS with 5% OCV and 30 ps uncertainty | setup +0.3 ps at SS (pass); +157.4 ps at TT, +217.0 ps at FF | -13.2 ps at SS, 1 endpoint: `tile_tdata` to `tile_tready_reg` under the 50% tile budget (open); +85.7 ps at TT, +135.7 ps at FF |
| hold with 8 ps uncertainty, every corner and mode | -4.7 ps at FF in func and shift, 1 endpoint (open); +5.4 ps at SS, +8.3 ps at TT | -5.9 ps at FF in func and shift, the base's endpoint (open); +2.0 ps at SS, +8.8 ps at TT |
| at least 280 frames/s (cycles per point at most 244 at 16 lanes) | 217.71 cycles, 315 frames/s (LANES 16, bench) | same netlist (equiv pass) |
| about 50,000 placed cells, LANES 12 to 16 | 66,171 standard cells placed (48,887 synthesized) at LANES 16; about 6,000 of the placed cells are hold buffers | 66,430 placed (259 added) |
| utilization 53% at the floorplan, outline 2:1, long side east-west | 52.99% at the floorplan, 59.2% final; die 271.08 x 135.54 um (36,742 um2) | same outline (frozen) |
| SLVT at most 25% of cells | 5.86% (3,875 of 66,171) | 5.90% (3,922 of 66,430) |
| signals on M1 to M7, M8 and M9 for power only | no signal or clock wire or pin above M7 | no signal or clock wire or pin above M7 (own layers check; its pin-side rule is the base's and fails on the 514 moved `bf_*` pins, which the disturbance check judges instead) |
| skew within 80 ps in each domain, SRAM clock pins included (own check) | core_clk 176.3 ps at SS, 134.8 ps at FF (open); bus_clk 54.3 ps, fab_clk 4.2 ps | clock tree frozen |
| clock-pin slew at most 60 ps at TT | 326.8 ps, 43 of 11,863 pins over (open) | 335.0 ps, 43 pins over (open, tree frozen) |
| port registers within 5% of the period of the mean | core_clk 70.7 ps at SS against 44.4 ps, 45 of 213 over (open); bus_clk and fab_clk pass | core_clk 69.7 ps at SS, 45 of 213 over (open, tree frozen); bus_clk and fab_clk pass |
| slew at most 320 ps (Liberty limit) and a buffer at every port | 96 pins over at SS, worst 531 ps at `bf_out_data[59]_reg/D` (open); every port buffered | 83 pins over at SS, worst 436 ps at `bf_out_data[60]_reg/D` (open); every port buffered |
| port budgets: base tile and res 40%, bf 45%, ahb 50%; ECO tile and res 50%, bf 55%, ahb 50% | in the SDC of each revision, sdc and constrained checks pass; sheet in `doc/port_budgets.rst` | in the ECO SDC; at SS bf inputs +41.6 ps and outputs +15.0 ps at 55%, tile inputs -13.2 ps at 50% (sheet) |
| static IR drop within 2.5% per rail, 5 mW per SRAM | 1.63% on VDD, 1.69% on VSS (pass); 151.5 mW on the workload at TT | 1.64% on VDD, 1.68% on VSS (pass); 151.9 mW |
| routing clean, DRC and LVS | 0 router violations, no open net, DRC deck clean on the 79 of 392 windows that sign-off draws, LVS pass | 0 router violations, no open net, DRC and LVS pass |
| scan: 16 balanced chains plus the pass-through chain | chains 0 to 15 of 725 or 726 flops, chain 16 of 259, each in its port's domain; every chain shifts through the routed netlist (own scan check) | same chains; every chain shifts through E8b's routed netlist (own scan check) |
| bench coverage 90% of lines and branches | 100% lines, 99.57% branches | same RTL |
| mutants 85% of 30 and 70% of 20 in control | 28 of 30, 17 of 20 | same RTL |
| ECO disturbance at most 3% of standard cells, clock tree, SRAMs and other pins unmoved | n/a | 394 of 66,171 standard cells touched (0.60%), no clock cell, SRAM or other pin changed, no register moved (own check and sign-off frozen and goals pass) |

`.ci/run` passed on a clean clone of commit ff9e337 with an empty HOME:
6 passed, 0 failed, in 22 minutes on 8 threads beside other runs, and again
on a clean clone of df86201 (after R8c's routed-repair change): 6 passed,
0 failed, in 20 minutes, and on a clean clone of c4d9ff5 (after the tree,
routing-stage and records changes of R8d and R9b): 6 passed, 0 failed, in 47
minutes at the lowest priority beside two flow runs. CI runs
the bench, coverage and mutant checks, the flow to placement, the floorplan
checks and the early sign-off. It does not route.

The run records are in `runs/` (`runs/index.rst` lists them).

## Known weaknesses

Five mutants of sign-off's draw survive the bench, and no port sequence
within the specified clocks and reset lengths can tell them from the design
(R8b sign-off: 28 of 30 and 17 of 20 caught).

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

- The kernel-buffer slice registers are the limit of the clock tree. Read
  on R8c (`runs/closure_r8.rst`), every clock pin over the slew limit hangs
  on a leaf below a slice clock gate: the tree builder makes no sink
  clusters below a gate, so those leaves drive registers spread over up to
  80 by 45 um, and their routed nets, 100 to 275 um long, run mostly on M2
  and M3, since the clock layer range binds only the tree's inner nets in
  the global router. The same leaves set the core skew (176.6 ps at SS in
  R8c). The tree stage now deals those registers out again by place and
  splits gated leaves wider than 40 um (commits 8b40465, 14f81e0; on R8c's
  placement the clock pins over 50 ps at SS fell from 25 to 3). Run R9b
  with it: 5 clock pins over 60 ps at TT, worst 93 ps; the gates' inner
  nets, now loaded with up to twice the leaf buffers, are the new slow
  nets (454 ps at SS) and set the skew.
- The tree stage's and the global-route stage's branch balancing
  (`balance_branches` in `flow/lib/clocks.tcl`) put delay in front of a
  branch's input buffer for an early register that hangs directly on an
  inner tree net, which delays every leaf below that buffer. The routed
  repair's port balance had the same flaw and no longer has it (commit
  b5552ed); the two earlier stages keep it.
- About 6,000 hold buffers are placed in the global-route stage of R8 (3,554
  in the first round; where they sit was not broken down). They take the
  placed count from about 60,000 to 66,171 and make that stage run over two
  hours.
- The routed repair's slew repair judges nets on placement estimates with
  no margin, and the new detailed route of the changed nets makes some of
  them slower again: R8c ended with 12 pins between 320 and 348 ps at SS,
  R8d with 33 between 320 and 340 ps. A margin in that repair is the next
  step; it was not tried.
- The tile input path into `tile_tready_reg` runs through about nine cells
  from the port. It meets the base budget (+44.8 ps at SS) since the routed
  repair delays that register's branch toward the mean (R8, without that
  step: -12.4 ps), and it is the one path to miss under the ECO's 50% tile
  budget.
- Every SRAM path figure rests on the typical-only SRAM view, derated 10%.

## Sign-off

`make signoff` rebuilds everything to the final views and runs
`signoff run signoff/ste.toml` on the build folder, then the project's own
checks, then the pin ECO from the base's routed database, its views,
`signoff run signoff/ste_eco.toml` and the disturbance check. Each own check prints PASS or FAIL lines and fails on a missing
file or an unparsed report. Each was seen to fail once on a broken copy
(its `-bad` target).

| Own check | Target | What it reads |
|---|---|---|
| `make skew` | at most 80 ps per clock domain over every sink, SRAM clock pins included, at SS and FF | extracted parasitics, one corner a session |
| `make slvt` | SLVT at most 25% of standard cells (fill, decap and taps not counted) | final database |
| `make layers` | 53% utilization at the floorplan, pin sides, macro orientation, signal and clock wires on M1 to M7 only | floorplan and final databases |
| `make scan` | a pattern shifted through every chain of the routed netlist comes out intact | final netlist, Icarus Verilog |
| `make reset-x` | no control output unknown after reset, four-state | RTL netlist, Icarus Verilog |
| `make disturb` | ECO against the base: at most 3% of standard cells added, resized or moved, no clock cell changed, no moved register on another leaf, no SRAM or pin moved but `bf_*` | both final databases |
| views read-back (in `make views`) | LEF and Liberty read into a fresh session with their pins compared, SPEF read against the linked netlist, no error and no loaded net without parasitics | hand-off views |

The SDC sets no `set_max_transition -clock_path`, so no own clock-pin slew
check is run. Sign-off's `clocks` check judges clock-pin slew at TT.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/ste.toml` is signed off. The
flow uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and Python 3 (standard library), with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Nothing from the platform is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, called by `.ci/run`: vectors, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan targets check and its failing case, and `signoff --early` on the placed database; it ends with a line `ci: N passed, N failed` |
| `make` or `make place` | synthesis, floorplan and placement into `build/ste/` |
| `make cts` | clock trees, SRAM clock buffers, branch and domain balancing, repair of slew, setup and hold |
| `make route` | global route, clock balance on global routes, repair rounds, fill, detailed route, repair on extracted parasitics (threshold swaps, port-register branch balance, slew repair, sizing, hold buffers), a new detailed route of every net along its guide, last threshold swaps (the hold patch scripts `flow/hold_patch.tcl` and `flow/hold_route.tcl` are not part of it; see R8e) |
| `make finish` | final database, DEF, netlist and GDS |
| `make views` | GDS, abstract LEF, netlist, SDC of each mode, SPEF and timing model (one corner a session), then their read-back (`views-check-bad` must fail) |
| `make eco`, `make eco-views` | the pin ECO from the base's final database into `build/ste_eco/`, and its views |
| `make signoff` | all of the above, then `signoff run signoff/ste.toml` and the own checks |
| `make skew`, `make slvt`, `make layers`, `make disturb` | the own layout checks on the final databases (each has a `-bad` target that must fail) |
| `make groute` | global-route check of the placed database |
| `make images` | pictures of the placed layout, and of the final one where it exists |
| `make bench` | the function checks of `signoff` alone |
| `BUDGET_STEP=measure openroad -exit flow/port_budgets.tcl` (once a revision), then `BUDGET_STEP=sheet` | the port budget sheet `doc/port_budgets.rst`; the variables each step reads are at the top of `measure` and `sheet` in the script (R8b and E8b were measured on sign-off's SS SPEF) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model-cycles` | the schedule's cycles per point for LANES 12 to 16 |
| `make reset-x`, `make scan` | four-state reset simulation, scan shift through every chain (each has a `-bad` target that must fail) |

Stages are skipped when the content of their inputs is unchanged, and run
with 8 threads (`THREADS`), at which they repeat exactly. `BUILD=build/NAME`
runs the flow in another folder, and `signoff run signoff/ste.toml -D
build=build/NAME` judges it. Keep `build/` as a link to a folder outside the
checkout if you want results kept between checkouts. On 8 threads, with
other runs beside them, R8 and R8b took 13 minutes to place, 16 for the
clock tree, 138 for the global-route stage, 33 for the detailed route, 7 for
the routed repair and 36 for the new detailed route; the ECO about 90
minutes on 7 threads, and each sign-off run about 30 minutes with `-j 6`.
A clean `make signoff` therefore takes about six hours.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file (top `ste`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the integer-exact reference model and the case generator |
| `tests/` | generated cases, the scan, reset, floorplan, skew, SLVT, layer and ECO disturbance checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the ECO's own (`ste_eco_*`) |
| `eco/` | the pin ECO scripts |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing and view scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, integration notes, port budget sheet (generated by `flow/port_budgets.tcl`), release notes |
| `runs/` | run table, run records, pictures and the sign-off figures of the last recorded run (`signoff.csv`, written by `signoff run --record`) |
