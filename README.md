# Kiwiberry-STE

Kiwiberry-STE is the speckle-tracking strain engine of a cardiac ultrasound
SoC. It takes B-mode tiles and contour points on a 64-bit AXI4-Stream, finds
each point's displacement between two frames by a coarse and a fine SAD
search over a 16-lane array, refines it to 1/16 pixel by parabola fits,
regularizes it against its contour neighbours, computes segment strain and
sends one 64-bit result per point on a second AXI4-Stream. An AHB-Lite slave
on the fabric clock holds configuration and status, and the receive
beamformer's 256-bit bus passes through one register stage on its own clock.
It is one flat ASAP7 block at 1.125 GHz with fourteen `fakeram_256x64` SRAMs.

![Final layout of the base revision, run R15](runs/img/final_r15.png)

Base revision, run R15, fill hidden: the search row of four facing SRAM
pairs in the middle third with the pass-through register fenced in its
centre gap, kernel pairs in the south corners, the point table at the south
centre.

## Status

The RTL on main gates `tile_tready` and `res_tvalid` with the synchronized
core reset, so that no beat is taken or handed over on the third
`core_clk` edge after `core_rst_n` falls (commit 1315134; the testbench's
`reset_core` run checks it). The flow no longer delays `bus_clk` at its
port, and `make signoff` runs the own checks on the ECO revision too. No
layout of this RTL is signed off yet.

Run R17, one clean `make signoff THREADS=8 SIGNOFF_ARGS=--record` of
1315134 (record `runs/reset_handshake_r17.rst`), built the base in 3 h 27
min. Its sign-off ended `SIGNOFF FAIL ste: 27 passed; failed: clocks`, on
clock-pin slew alone: 107.41 ps at TT against 60 ps on 3 of 11,863 pins,
two registers hung on an upper tree net whose driver the routed repair
could not grow. Every own check passed on it. The routed repair now splits
such pins off (b578b34), tried on R17's detailed route alone; no layout
has been built with it. R17's ECO part, on that base, failed sign-off on
the same three pins alone (`SIGNOFF FAIL ste_eco: 28 passed; failed:
clocks`, 102.58 ps), since the ECO freezes the tree; its own checks all
passed, the new skew, SLVT, layers and scan checks on the ECO revision
among them. The whole `make signoff` took 5 h 23 min.

The signed-off layouts are of the RTL before 1315134: the base by run R15,
one clean `make signoff THREADS=8` of commit 4619fd6 (`SIGNOFF PASS ste:
28 passed`, every own check passing), and the pin ECO by run E11b on
R11b's routed base (release 1.2, `SIGNOFF PASS ste_eco: 29 passed`).
Release notes: `doc/release_1.2.rst`, `doc/release_1.1.rst`,
`doc/release_1.0.rst`. Run records: `runs/index.rst`; trials of other
clock and hold flows (`CLOCK_FLOW=ordered` and `balanced`, none signed
off): `runs/recovery.rst`; the README's status and history up to commit
8192fea: `runs/history_to_8192fea.rst`.

## Targets

Figures of run R15 (base, code of commit 4619fd6), E11b (ECO, code of
commit e3c9d4c) and R17 (base, code of commit 1315134, not signed off).
`runs/signoff.csv` holds the recorded figures of R11b and E11b; R15 was
not run with `--record`, and R17's recorded figures stay in its clone.

| Target (specification) | Base, R15 (clean run of 4619fd6) | ECO, E11b (on R11b) | Base, R17 (clean run of 1315134, not signed off) |
|---|---|---|---|
| core_clk 888 ps at SS, 5% OCV, 30 ps uncertainty | +2.0 ps at SS (an SRAM read port to `u_search.row_low[122]`), +154.2 ps at TT, +207.8 ps at FF | +2.0 ps at SS (`tile_tdata[0]` to `tile_tready_reg`, 50% tile budget), +98.7 ps at TT, +146.4 ps at FF | +3.4 ps at SS, +147.3 ps at TT, +220.7 ps at FF |
| hold, 8 ps uncertainty, every corner and mode | +5.1 ps at FF, +9.1 ps at TT, +17.0 ps at SS | +7.1 ps at FF, +15.8 ps at TT, +11.8 ps at SS | +5.9 ps at FF, +15.0 ps at TT, +22.5 ps at SS |
| at least 280 frames/s | 217.71 cycles per point, 315 frames/s (LANES 16, bench) | same netlist (equiv) | 217.71 cycles per point, 315 frames/s |
| about 50,000 placed cells | 67,926 standard cells placed, 48,887 synthesized, LANES 16 | 67,117 placed | 64,181 placed, 48,891 synthesized |
| utilization 53%, outline 2:1 | 52.99% at the floorplan, 59.97% final; die 271.08 x 135.54 um | outline frozen | 53.00% at the floorplan, 59.12% final |
| SLVT at most 25% | 6.05% (own check) | 5.86% | 5.57% |
| signals on M1 to M7 | no signal or clock wire above M7 (own check) | same (sign-off routing) | none above M7 (own check) |
| skew within 80 ps per domain, SRAM pins included (own check) | core 77.7 ps at SS, 76.6 ps at FF after the clock trim; bus 15.8, fab 4.2 ps | core 75.1 / 73.2 ps; bus 44.1, fab 4.2 ps | core 69.9 ps at SS and at FF after the clock trim (114.5 and 91.9 ps before); bus 13.6, fab 3.9 ps |
| clock-pin slew at most 60 ps at TT | 47.7 ps | 44.5 ps | **107.41 ps, 3 pins over: fails** |
| port registers within 5% of the period of the mean | core 28.2 ps, bus 15.0 ps, fab 2.8 ps | core 33.5, bus 42.7, fab 2.9 ps | 35.7 ps at worst, passes |
| slew at most 320 ps, a buffer at every port | 0 pins over (worst 289.8 ps) | 0 pins over (worst 301.2 ps) | passes |
| static IR drop within 2.5% a rail | 1.73% VDD, 1.74% VSS; 152.0 mW on the workload at TT | 1.76%, 1.75%; 152.0 mW | 1.45%; 150.45 mW |
| routing clean, DRC, LVS | 0 violations, deck clean on the 79 windows sign-off draws, LVS pass | same | passes |
| scan: 16 balanced chains and the pass-through chain | chains 0 to 15 of 725 or 726 flops, chain 16 of 259; every chain shifts through the routed netlist (own check) | same chains, shift passes | same chain lengths, shift passes |
| bench coverage 90%; mutants 85% of 30, 70% of 20 | 100% lines, 99.57% branches; 28 of 30, 17 of 20 | same RTL | 100% lines, 99.57% branches; 28 of 30, 17 of 20 |
| ECO disturbance at most 3% | n/a | 0.76% own check (removed cells counted), 0.55% sign-off | ECO on R17: 0.54% own check, sign-off fails clock-pin slew only |

## Open

- No layout of the current RTL is signed off: R17's base fails clock-pin
  slew (3 pins) and so does its ECO (hold there +2.6 ps at FF). A new clean `make
  signoff` with the routed repair of b578b34 is the next step.
- The own skew check is met only by the last stage, the clock trim
  (threshold swaps of 189 tree cells in R15, which mix RVT and SLVT cells in
  one tree): before it the core spread is 131.5 ps at SS. Margins are thin:
  skew 77.7 ps against 80, hold +5.1 ps at FF against the 4 to 6 ps that
  flat chip timing may take, setup +2.0 ps on the typical-only SRAM view.
  R17's trim made 174 swaps from 114.5 to 69.9 ps at SS.
- Hold buffers: about 7,500 in the final netlist (R9f: 7,486), most from
  the global-route stage; they cost area, leakage and run time.
- Repeatability: the tree stage's `optimize_mirroring` breaks ties
  differently from run to run, so clean builds of one commit end in one of
  at least two routed layouts.
- Run time: R15 took 5 h 22 min to the base sign-off, R17 3 h 41 min
  (global route 4,538 s against 8,718 s); no clean
  `make signoff` of both revisions has ended inside one working session
  since R10.
- Five mutants of sign-off's draw survive the bench (28 of 30 and 17 of 20
  caught); no port sequence within the specified clocks and resets can tell
  them from the design:

  | Mutant | Change | Why no test can see it |
  |---|---|---|
  | 13 | `stat_busy` loses `!search_idle` | the loader is busy whenever the search engine is not idle |
  | 25, 95 | the strain unit loads `negative` outside `STRAIN_CHECK` or in every state | the extra loads store the same bit |
  | 92 | the loader's `count` resets to 8 | it is cleared by the header before it is compared |
  | 109 | configuration capture without `!cfg_ack` | the held word only changes after the acknowledge has fallen |
- Every SRAM path figure rests on the typical-only SRAM view, derated 10%.
- `signoff/pending` is empty.

## Build and sign-off

| Command | What it does |
|---|---|
| `make ci` | the landing checks that `.ci/run` calls: vectors, `signoff --only lock,design,bench,coverage,mutants`, the flow to placement, the floorplan check and its failing case, `signoff --early` |
| `make` / `make place` | synthesis, floorplan, placement into `build/ste/` |
| `make cts`, `make route`, `make finish`, `make views` | tree stage; global route, detailed route and the repair, patch and trim stages; final database and GDS; hand-off views |
| `make eco`, `make eco-views` | the pin ECO from the base's final database into `build/ste_eco/`, and its views |
| `make signoff` | all of the above, `signoff run signoff/ste.toml`, the own checks, the ECO, `signoff run signoff/ste_eco.toml` and the disturbance check |
| `make skew`, `slvt`, `layers`, `scan`, `reset-x`, `disturb` | the own checks (each has a `-bad` target that must fail) |
| `make bench`, `make vectors`, `make model-cycles` | function checks alone; regenerate `tests/cases/`; cycles per point by LANES |

Stages run when the content of their inputs changes, on `THREADS` threads
(8 pinned). `BUILD=build/NAME` builds elsewhere; `signoff run
signoff/ste.toml -D build=build/NAME` judges it. `CLOCK_FLOW=ordered` or
`balanced` selects a trial flow from the tree stage on. Keep `build/` as a link to a
folder outside the checkout.

| Own check | Target | Reads |
|---|---|---|
| `make skew` | at most 80 ps per clock domain over every sink, SRAM pins included, at SS and FF | extracted parasitics, a corner a session |
| `make slvt` | SLVT at most 25% of standard cells | final database |
| `make layers` | 53% at the floorplan, pin sides, macro orientation, wires on M1 to M7 | floorplan and final databases |
| `make scan` | a pattern shifted through every chain comes out intact | routed netlist, Icarus |
| `make reset-x` | no control output unknown after reset, four-state | RTL netlist, Icarus |
| `make disturb` | ECO: at most 3% of cells touched, no clock cell, SRAM or other pin moved | both final databases |
| views read-back | LEF, Liberty and SPEF read into a fresh session | hand-off views |

## Tools

The installed `signoff` command is the project's sign-off: only `SIGNOFF
PASS` is signed off. The flow uses OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`; nothing of the platform is copied here.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL (top `ste`), the locked testbench and cases, the reference model, the own checks |
| `constraints/`, `flow/`, `eco/` | SDC by mode, the flow scripts, the pin ECO scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, design review, integration notes, port budget sheet (generated by `flow/port_budgets.tcl`), release notes |
| `runs/` | run index, run records, pictures, `signoff.csv` (written by `signoff run --record`) |
