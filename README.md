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

![Final layout, run R7](runs/img/final.png)

Final layout of run R7, fill hidden: the search row of four facing SRAM
pairs in the middle third with the pass-through register fenced in its
centre gap, kernel pairs in the south corners, the point table at the south
centre. M6 (light blue) carries the pass-through bus and the east-west nets
over the SRAMs.

## Status

The block is **not signed off**. R7, the last run judged by the whole
sign-off, ended `SIGNOFF FAIL` with 23 checks passed, ir, slack, clocks and
electrical open, and crossings failed only because its pending row had
nothing left to fail (the row is removed). Against R6, setup went from
-194.2 to -13.9 ps, hold from -101.1 to -7.1 ps, clock-pin slew from 290.4 to
139.8 ps, port skew from 113.1 to 59.3 ps, every port now has a buffer, and
each scan chain ends in its port's domain. What is still missed stands in
`signoff/pending` with its figure and cause, and nothing is waived.

R7 does not carry every change of the flow. Its floorplan has the old power
grid, its clock stage placed no clock gate and sized the SRAM clock buffers
before they were connected, and its routed database was repaired and routed
again by scratch scripts that the stages `route_repair.tcl`, `reroute.tcl`
and `swap.tcl` of commit 02c5427 now carry (record in
`runs/closure_base.rst`). The new grid read 1.98% and 2.14% of drop in
sign-off's `ir` check on R6's layout. R8, with every change, reached a
clean detailed route but not the end of the routed repair, so it has no
sign-off. The pin ECO's scripts and configuration are in place, and its last
sign-off was on R6's base; its run on R7's base had not finished. Skew is
the target that three attempts (R6, R7, R8) have missed, limited by late
kernel-buffer and kernel-row branches that a delay buffer cannot make
earlier.

**RTL freeze** is declared at commit a9e55ea. From there on an RTL change
needs a reason from a report, a review or a failing test, given in its
commit message.

Figures below come from run R7 (placement of commit 7723a6d's place stage,
routed and repaired as `runs/closure_base.rst` describes, judged with the
configuration of commit 02c5427) unless another run is named.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 888 ps at SS with 5% OCV and 30 ps uncertainty | setup -13.9 ps at SS (13 endpoints, TNS -0.064 ns) (open); +123.7 ps at TT, +184.4 ps at FF | R7 sign-off |
| hold with 8 ps uncertainty, every corner and mode | -7.1 ps at FF in func and shift (45 endpoints) (open); +7.9 ps at SS, +4.7 ps at TT | R7 sign-off |
| at least 280 frames/s (cycles per point at most 244 at 16 lanes) | 217.71 cycles, 315 frames/s (LANES 16) | bench workload, R7 sign-off |
| about 50,000 placed cells, LANES 12 to 16 | 61,874 standard cells placed (48,887 synthesized) at LANES 16 | R7 sign-off |
| utilization 53% at the floorplan, outline 2:1, long side east-west | 52.99% at the floorplan, 58.3% final; die 271.08 x 135.54 um (36,742 um2) | R7 own layers check, sign-off |
| SLVT at most 25% of cells | 6.53% (4,038 of 61,874 standard cells) | R7 own SLVT check |
| signals on M1 to M7, M8 and M9 for power only | no signal or clock wire or pin above M7; grid on M8 and M9 | R7 own layers check |
| skew within 80 ps in each domain, SRAM clock pins included | core_clk 198.9 ps at SS and 159.4 ps at FF (open); bus_clk 41.2 ps, fab_clk 11.2 ps | R7 own skew check |
| clock-pin slew at most 60 ps at TT | 139.8 ps, 36 of 11,865 pins over (open) | R7 sign-off |
| port registers within 5% of the period of the mean | core_clk 59.3 ps at SS against 44.4 ps, 2 of 212 over (open); bus and fabric pass | R7 sign-off |
| slew at most 320 ps (Liberty limit) and a buffer at every port | 208 pins over at SS, worst 507 ps on the pass-through bus (open); every port buffered | R7 sign-off |
| port budgets, base: tile and res 40%, bf 45%, ahb 50% | in the SDC; sign-off sdc and constrained pass | R7 sign-off |
| static IR drop within 2.5% per rail, 5 mW per SRAM | 4.30% on VDD, 4.24% on VSS with R7's old grid (open); 1.98% and 2.14% with the new grid on R6's layout; power 149.6 mW on the workload | R7 sign-off; grid check on R6 |
| routing clean, DRC and LVS | 0 router violations, no open net, DRC deck clean on 79 of 392 windows, LVS pass | R7 sign-off |
| scan: 16 balanced chains plus the pass-through chain | chains 0 to 15 of 725 or 726, chain 16 of 259, each starting and ending in its port's domain, all shift through the routed netlist with the functional inputs toggling | R7 own scan check, sign-off crossings |
| bench coverage 90% of lines and branches | 100% lines, 99.57% branches | R7 sign-off |
| mutants 85% of 30 and 70% of 20 in control | 28 of 30, 17 of 20 | R7 sign-off |
| ECO revision (pins, budgets, disturbance at most 3%) | on R6's base: 635 of 58,229 cells touched (1.09%), no clock cell changed, bf paths meet 55%, tile_tready +60.2 ps at 50%; sign-off failed on R6's misses and on 5 setup and 7 to 10 hold endpoints per corner and 36 slew pins of the ECO's own (open) | ECO run on R6 (scripts of 3c5fda8) |

`.ci/run` passed on a clean clone of commit 43e9888 with an empty HOME:
6 passed, 0 failed, in 22 minutes on 8 threads beside other runs. CI runs
the bench, coverage and mutant checks, the flow to placement, the floorplan
checks and the early sign-off. It does not route.

The run records are in `runs/` (`runs/index.rst` lists them).

## Known weaknesses

Five mutants of sign-off's draw survive the bench, and no port sequence
within the specified clocks and reset lengths can tell them from the design
(R7 sign-off: 28 of 30 and 17 of 20 caught).

| Mutant | Change | Why no test can see it |
|---|---|---|
| 13 | `stat_busy` loses `!search_idle` | The search engine only works on a tile that the loader has handed over, and the point table is released only after the tile's last result beat, so `loader_busy` is high whenever `search_idle` is low. |
| 25, 95 | `negative` in the strain unit is loaded outside `STRAIN_CHECK`, or in every state | `negative` is read only in `STRAIN_SIGN`, and the lengths it is computed from are written only in `STRAIN_ROOT`, so the extra loads store the same bit. |
| 92 | the loader's `count` resets to 8 instead of 0 | After reset the loader waits for a header, where `count` is never compared, and taking the header clears it. The macros see the address only with a write enable, which is low until then. |
| 109 | configuration capture without `!cfg_ack` | The core reloads the same held word on every edge of a synchronized request instead of the first. The hold word changes only when a new transfer starts, which needs the acknowledge to have fallen first. |

Mutant 14 (capture one core cycle late) is caught by the configuration
test since the interface specification gives the edge on which a written
configuration applies.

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
| `make route` | global route, clock balance on global routes, repair rounds, fill, detailed route, repair on extracted parasitics (threshold swaps, hold buffers), a new detailed route of every net along its guide, last threshold swaps |
| `make finish` | final database, DEF, netlist and GDS |
| `make views` | GDS, abstract LEF, netlist, SDC of each mode, SPEF and timing model (one corner a session), then their read-back (`views-check-bad` must fail) |
| `make eco`, `make eco-views` | the pin ECO from the base's final database into `build/ste_eco/`, and its views |
| `make signoff` | all of the above, then `signoff run signoff/ste.toml` and the own checks |
| `make skew`, `make slvt`, `make layers`, `make disturb` | the own layout checks on the final databases (each has a `-bad` target that must fail) |
| `make groute` | global-route check of the placed database |
| `make images` | pictures of the placed layout, and of the final one where it exists |
| `make bench` | the function checks of `signoff` alone |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model-cycles` | the schedule's cycles per point for LANES 12 to 16 |
| `make reset-x`, `make scan` | four-state reset simulation, scan shift through every chain (each has a `-bad` target that must fail) |

Stages are skipped when the content of their inputs is unchanged, and run
with 8 threads (`THREADS`), at which they repeat exactly. `BUILD=build/NAME`
runs the flow in another folder, and `signoff run signoff/ste.toml -D
build=build/NAME` judges it. Keep `build/` as a link to a folder outside the
checkout if you want results kept between checkouts. A run from placement
to GDS took about 100 minutes on 8 threads in R6, and its sign-off run about
20 minutes with `-j 8`. The routing stages of R7 took about three hours on
8 threads with other runs beside them.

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
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records, pictures and the sign-off figures of the last recorded run (`signoff.csv`, written by `signoff run --record`) |
