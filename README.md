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

![Final layout, run R6](runs/img/final.png)

Final layout of run R6 (commit 241ed6d), fill hidden: the search row of
four facing SRAM pairs in the middle third with the pass-through register
fenced in its centre gap, kernel pairs in the south corners, the point table
at the south centre. M6 (light blue) carries the pass-through bus and the
east-west nets over the SRAMs.

## Status

The block is **not signed off**. It has been taken through the whole flow to
GDS and judged by the whole sign-off, so every class of violation is known
(runs R1 to R6 in `runs/`). R6's `signoff run` ended `SIGNOFF FAIL` with
23 checks passed and crossings, ir, slack, clocks and electrical failed.
Setup, hold, clock-pin slew, skew, port skew, IR drop, the slew limit on long
nets, buffers at 30 ports and the domain of one scan output are still
missed. Every failing item stands in `signoff/pending` with its figure and
cause, and nothing is waived. With those rows, a run of the five failing
checks alone on R6 reads each of them `OPEN`. The pin ECO has not been
started.

**RTL freeze** is declared at commit a9e55ea. From there on an RTL change
needs a reason from a report, a review or a failing test, given in its
commit message.

Figures below come from run R6 (flow of commit 241ed6d, judged with the
configuration of 8f00a33) unless another run is named.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 888 ps at SS with 5% OCV and 30 ps uncertainty | setup -194.2 ps at SS (491 endpoints, TNS -35.2 ns); +55.8 ps at TT, +171.6 ps at FF | R6 sign-off |
| hold with 8 ps uncertainty, every corner and mode | -93.2 ps functional at FF (355 endpoints), -101.1 ps in shift at FF (376 endpoints) | R6 sign-off |
| at least 280 frames/s (cycles per point at most 244 at 16 lanes) | 217.71 cycles, 315 frames/s (LANES 16) | bench workload, R6 sign-off |
| about 50,000 placed cells, LANES 12 to 16 | 58,229 standard cells placed (48,887 synthesized) at LANES 16 | R6 sign-off |
| utilization 53% at the floorplan, outline 2:1, long side east-west | 52.99% at the floorplan, 57.9% final; die 271.08 x 135.54 um | R6 own layers check, sign-off |
| SLVT at most 25% of cells | 5.88% (3,422 of 58,229 standard cells) | R6 own SLVT check |
| signals on M1 to M7, M8 and M9 for power only | no signal or clock wire or pin above M7; grid on M8 and M9 | R6 own layers check |
| skew within 80 ps in each domain, SRAM clock pins included | core_clk 214.2 ps at SS and 181.5 ps at FF (open); bus_clk 49.8 ps, fab_clk 3.4 ps | R6 own skew check |
| clock-pin slew at most 60 ps at TT | 290.4 ps, 1,531 of 11,863 pins over (open) | R6 sign-off |
| port registers within 5% of the period of the mean | core_clk 113.1 ps at SS against 44.4 ps (open); bus and fabric pass | R6 sign-off |
| port budgets, base: tile and res 40%, bf 45%, ahb 50% | in the SDC; sign-off sdc and constrained pass | R6 sign-off |
| static IR drop within 2.5% per rail, 5 mW per SRAM | 4.30% on VDD, 4.24% on VSS (open); power 147.7 mW on the workload | R6 sign-off |
| routing clean, DRC and LVS | 0 router violations, DRC deck clean on 79 of 392 windows, LVS pass | R6 sign-off |
| global route without overflow | 0 overflow, 29.2% usage | R6 |
| scan: 16 balanced chains plus the pass-through chain | chains 0 to 15 of 725 or 726, chain 16 of 259, all shift through the routed netlist | R6 own scan check |
| bench coverage 90% of lines and branches | 100% lines, 99.57% branches | R6 sign-off |
| mutants 85% of 30 and 70% of 20 in control | 27 of 30, 17 of 20 | R6 sign-off |
| ECO revision (pins, budgets, disturbance at most 3%) | not started |  |

`make ci` passed on a clean clone of commit 192559d with an empty HOME:
6 passed, 0 failed, in 24 minutes on 8 threads. CI runs the bench,
coverage and mutant checks, the flow to placement, the floorplan checks and
the early sign-off. It does not route.

The run records are in `runs/` (`runs/index.rst` lists them).

## Known weaknesses

Five mutants of sign-off's draw survive the bench, and no port sequence
within the specified clocks and reset lengths can tell them from the design
(bench of commit 1d5c00a with the configuration-timing phase, run
`build/cfg_signoff`: 28 of 30 and 17 of 20 caught).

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
checks. Each own check prints PASS or FAIL lines and fails on a missing
file or an unparsed report. Each was seen to fail once on a broken copy
(its `-bad` target).

| Own check | Target | What it reads |
|---|---|---|
| `make skew` | at most 80 ps per clock domain over every sink, SRAM clock pins included, at SS and FF | extracted parasitics, one corner a session |
| `make slvt` | SLVT at most 25% of standard cells (fill, decap and taps not counted) | final database |
| `make layers` | 53% utilization at the floorplan, pin sides, macro orientation, signal and clock wires on M1 to M7 only | floorplan and final databases |
| `make scan` | a pattern shifted through every chain of the routed netlist comes out intact | final netlist, Icarus Verilog |
| `make reset-x` | no control output unknown after reset, four-state | RTL netlist, Icarus Verilog |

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
| `make route` | global route with repair, fill, detailed route |
| `make finish` | final database, DEF, netlist and GDS |
| `make views` | abstract LEF, netlist, SPEF and timing model, one corner a session |
| `make signoff` | all of the above, then `signoff run signoff/ste.toml` and the own checks |
| `make skew`, `make slvt`, `make layers` | the own layout checks on the final database (each has a `-bad` target that must fail) |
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
20 minutes with `-j 8`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file (top `ste`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the integer-exact reference model and the case generator |
| `tests/` | generated cases, the scan, reset, floorplan, skew, SLVT and layer checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing and view scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records, pictures and the sign-off figures of the last recorded run (`signoff.csv`, written by `signoff run --record`) |
