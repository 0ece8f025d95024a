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

![Placed layout, run P4](runs/img/place.png)

Placed layout of run P4 (commit 4d825a3): the search row of four facing
SRAM pairs in the middle third with the pass-through register fenced in its
centre gap, kernel pairs in the south corners, the point table at the south
centre.

## Status

The block is **not signed off**. The RTL, the bench, the constraints and the
flow through placement and global routing are in place; the clock tree,
routing, finishing, the full sign-off run and the pin ECO are not done yet.
RTL freeze has not been declared.

Figures below come from the runs named, at commit 4d825a3 unless stated.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 888 ps at SS, 5% OCV, 30 ps uncertainty; placed WNS within 5% (-44 ps) | -3.6 ps placed (TNS -37 ps), ideal clocks | P4 |
| same, at global route | -379.9 ps before any repair (open) | P4 |
| bus_clk 1000 ps, fab_clk 2000 ps | +273 ps, +419 ps placed | P4 |
| hold, 8 ps uncertainty, SS and FF | not measured (no clock tree yet) | |
| at least 280 frames/s (cycles per point at most 244 at 16 lanes) | 217.71 cycles, 315 frames/s (LANES 16) | bench workload |
| about 50,000 placed cells, LANES 12 to 16 | 52,279 at LANES 16 (45,187 at 12) | P4, P5 |
| starting utilization 53%, outline 2:1 long side east-west | 52.91%, die 271.08 x 135.54 um | P4 floorplan check |
| SLVT at most 25% of cells | 4.5% placed | P4 |
| signals on M1 to M7, power on M8 and M9 | global-route guides M2 to M7; straps M5, M8, M9 | P4 floorplan check |
| global route without overflow | 0 overflow, 24.5% usage | P4 |
| port budgets, base: tile and res 40%, bf 45%, ahb 50% | in the SDC; early sign-off `sdc` passes | P4 early |
| skew within 80 ps per domain | not measured | |
| static IR drop within 2.5% per rail, 5 mW per SRAM | not measured | |
| scan: 16 balanced chains plus the pass-through chain | chains 0 to 15 of 723 or 724 flops, chain 16 of 259 pass-through flops | P4 floorplan check |
| ECO revision (pins, budgets, disturbance at most 3%) | not started | |
| bench coverage 90% of lines and branches | 99.8% lines, 99.4% branches | signoff, commit a3c9582 |
| mutants 85% of 30 and 70% of 20 in control | 27 of 30, 17 of 20 | signoff, commit a3c9582 |

`make ci` passed on a clean clone of commit a13a56d with an empty HOME:
6 passed, 0 failed, in 18 minutes on 8 threads.

The run records are in `runs/` (`runs/index.rst` lists them). Open items
stand in `signoff/pending`.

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
| `make groute` | global-route check of the placed database |
| `make images` | pictures of the placed layout |
| `make bench` | the function checks of `signoff` alone |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model-cycles` | the schedule's cycles per point for LANES 12 to 16 |
| `make reset-x`, `make scan` | four-state reset simulation, scan shift through every chain (each has a `-bad` target that must fail) |

Stages are skipped when the content of their inputs is unchanged. Keep
`build/` as a link to a folder outside the checkout if you want results
kept between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file (top `ste`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the integer-exact reference model and the case generator |
| `tests/` | generated cases, the scan, reset and floorplan checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement and global-route check scripts |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and pictures |
