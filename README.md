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

![Final layout of the base revision, run R18](runs/img/final_r18.png)

Base revision, run R18, fill hidden: the search row of four facing SRAM
pairs in the middle third with the pass-through register fenced in its
centre gap, kernel pairs in the south corners, the point table at the south
centre.

## Status

Both revisions are signed off, and every own check passes on both. Run
R18 is one `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone
(record `runs/clean_r18.rst`). The clone was made at commit 4c42927 and
moved to f38072e, which changes two ECO scripts only, before its ECO
stages began. It ended `SIGNOFF PASS ste: 28 passed` for the base and
`SIGNOFF PASS ste_eco: 29 passed` for the pin ECO.
`runs/signoff.csv` holds the figures that R18 recorded. Release notes:
`doc/release_1.3.rst` (this layout), `doc/release_1.2.rst`,
`doc/release_1.1.rst`, `doc/release_1.0.rst`. Run records:
`runs/index.rst`; trials of other clock and hold flows
(`CLOCK_FLOW=ordered` and `balanced`, none signed off):
`runs/recovery.rst`; the README's status and history up to commit 8192fea:
`runs/history_to_8192fea.rst`.

## Targets

Figures of run R18: the base, and the pin ECO on it (code of commit
f38072e).

| Target (specification) | Base, R18 | ECO, R18 |
|---|---|---|
| core_clk 888 ps at SS, 5% OCV, 30 ps uncertainty | +1.7 ps at SS (lane 4, `kernel[56]` to `negative[7]`), +148.7 ps at TT, +225.1 ps at FF | +1.5 ps at SS (`tile_tdata[4]` to `u_loader.tile_tready_q`, 50% tile budget), +104.5 ps at TT, +156.6 ps at FF |
| hold, 8 ps uncertainty, every corner and mode | +2.0 ps at FF (`kernel_row[30]`), +12.0 ps at TT, +23.2 ps at SS | +1.7 ps at FF (`kernel_row[30]`), +10.9 ps at TT, +14.3 ps at SS |
| at least 280 frames/s | 217.71 cycles per point, 315 frames/s (LANES 16, bench) | same netlist (equiv) |
| about 50,000 placed cells | 64,179 standard cells placed, 48,891 synthesized, LANES 16 | 64,430 placed |
| utilization 53%, outline 2:1 | 53.00% at the floorplan, 59.12% final; die 271.08 x 135.54 um | outline frozen, 59.20% final |
| SLVT at most 25% | 5.40% (own check) | 5.42% (own check) |
| signals on M1 to M7 | no signal or clock wire above M7 (own check) | same (own check) |
| skew within 80 ps per domain, SRAM pins included (own check) | core 69.7 ps at SS, 66.3 ps at FF after the clock trim (117.4 and 86.5 ps before); bus 11.6 / 17.3, fab 3.9 / 4.3 ps | core 71.6 ps at SS, 67.2 ps at FF; bus 11.8 / 17.7, fab 3.2 / 3.6 ps |
| clock-pin slew at most 60 ps at TT | 49.88 ps | 49.84 ps |
| port registers within 5% of the period of the mean | core 36.2 ps, bus 12.6 ps, fab 2.2 ps | core 35.3 ps, bus 12.8 ps, fab 2.0 ps |
| slew at most 320 ps, a buffer at every port | 0 pins over (worst 311.9 ps) | 0 pins over (worst 297.3 ps) |
| static IR drop within 2.5% a rail | 1.42% VDD, 1.38% VSS; 150.45 mW on the workload at TT | 1.43% VDD, 1.38% VSS; 150.87 mW on the workload at TT |
| routing clean, DRC, LVS | 0 violations, deck clean on the windows sign-off draws, LVS pass | same |
| scan: 16 balanced chains and the pass-through chain | chains 0 to 15 of 725 or 726 flops, chain 16 of 259; every chain shifts through the routed netlist (own check) | same chains, shift passes |
| bench coverage 90%; mutants 85% of 30, 70% of 20 | 100% lines, 99.57% branches; 28 of 30, 17 of 20 | same RTL |
| ECO disturbance at most 3% | n/a | 0.52% sign-off; own check 336 of 64,179 cells (0.52%), no clock cell changed |

## Open

- Hold margin left for the chip is thin: +2.0 ps (base) and +1.7 ps (ECO)
  at FF, on `kernel_row` bits fed from the kernel buffer. The patch stage could not
  buffer 9 such endpoints without losing their setup at SS, and the clock
  trim lifted them from -4.2 ps. Flat chip timing may read block-internal
  hold a few ps worse than the block alone.
- Setup margins are thin too: +1.7 ps at SS in the base, +1.5 ps in the ECO.
  The ECO's routed repair read that path at +10.4 ps, because it adds a
  round's gain on the worst path under estimates, which had moved to
  another tile port, to the extracted figure of the first.
- The own skew check is met only by the last stage, the clock trim (153
  threshold swaps of core_clk tree cells in R18, which mix RVT and SLVT
  cells in one tree): before it the core spread is 117.4 ps at SS.
- Hold buffers: about 7,500 in the final netlist, most from the
  global-route stage; they cost area, leakage and run time.
- Repeatability: the tree stage's `optimize_mirroring` breaks ties
  differently from run to run. R18 repeated R17's figures stage by stage,
  but clean builds of one commit have ended in different routed layouts
  before (R10 and R12).
- Run time: R18's `make signoff` took 6 h 11 min, the base sign-off
  ending at 4 h 3 min.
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
`balanced` selects a trial flow from the tree stage on (last run at commit
2679527, none signed off). Keep `build/` as a link to a folder outside the
checkout.

Two scripts run by hand, outside `make` and CI: `flow/port_budgets.tcl`
writes the port budget sheet `doc/port_budgets.rst` from each revision's
final database and sign-off's SS parasitics (last run at f38072e on R18),
and `flow/estimate_error.py` sets one stage's hold and clock estimates
against a later extraction (last run at 2679527, for the trial flows).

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
