Run R13: a clean ``make signoff`` of the trimmed flow
=====================================================

R13 is ``make signoff THREADS=8`` on a clean clone of commit 5342352 (the
flow of e3c9d4c; the later commits change records and documents only),
with an empty HOME and no build folder, so that every stage ran. R12 (a
clean clone of 93b25a7, the same flow) had been stopped in its routed
stages; R13 ran the same code to its end. Record of R11b and R12:
``clock_trim_r11.rst``.

Why R12 left R9f's layout
-------------------------

R12's clock-tree stage had written a database that differed from R10's,
and every later stage followed it. R13 and a second run of R12's clock-tree
stage from R12's placement (same clone, 8 threads) located the step:

- Synthesis, floorplan and placement of R13 were byte for byte R12's (and
  R9f's and R10's).
- The clock-tree stage of R12, its second run, and R13 logged the same
  lines up to the mirror optimization after the last legalisation, all
  three with ``DPL-0020 Mirrored 18953 instances`` and ``DPL-0021 HPWL
  before 629839.7 u``; then::

     R12 and R13:  [INFO DPL-0022] HPWL after           624055.3 u
     second run:   [INFO DPL-0022] HPWL after           624055.6 u

  A dump of every instance of the two databases (master, location,
  orientation) differs in two lines: two ``BUFx2`` balance buffers of the
  core tree at the same x in neighbouring rows, one mirrored in one run and
  the other in the other run. ``optimize_mirroring`` breaks that tie by
  something that is not the input, so the stage is not repeatable even at a
  fixed thread count. R10's clock-tree database had also differed from
  R9f's in a few bytes without changing its global route; R12's difference
  changed it.
- R13's clock-tree database equals R12's byte for byte, and so do its
  global-route and detailed-route databases: every stage after the tree
  repeats, so R13 is R12 carried to its end.
- A copy of ``flow/cts.tcl`` without ``optimize_mirroring`` after the last
  legalisation, run twice from the same placement at 8 threads, wrote two
  byte-equal databases (one pair of runs). Its global route read setup
  -94.6 ps and hold -38.4 ps after the last repair, no overflow (R13
  -94.9 and -21.2 ps). It was stopped there for lack of time and is not
  part of the committed flow, since the layout it gives has not been
  signed off. The placement stage keeps its own ``optimize_mirroring``;
  it has written the same database in every clean run so far (R10, R12,
  R13 and the runs before them), which does not prove that it cannot tie.

R13's stages
------------

Times are on 8 threads beside one other flat run up to the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
     - R10 (R9f's layout)
   * - placement
     - 797 s
     - about 7 minutes
   * - clock tree
     - 1,108 s
     - about 11 minutes
   * - global route with repair rounds
     - 8,198 s; setup -94.9 ps, hold -21.2 ps, no overflow
     - 5,221 s; setup -77.8 ps, hold -37.3 ps, no overflow
   * - detailed route
     - 2,319 s, 0 violations
     - 21 minutes, 0 violations
   * - routed repair
     - 601 s; 49 clock drivers upsized, 309 split buffers, 79 threshold swaps, 368 hold buffers
     - R10's equal to R9f's
   * - new detailed route of every net, swaps
     - 2,233 s; 0 violations, 0 antenna nets; hold -9.2 ps, setup -26.2 ps before 46 threshold swaps
     - R9c (R9f's): hold -13.2 ps, setup -11.1 ps before 6 threshold swaps
   * - patch
     - stopped in the patch route (below); R13b: 418 s, 85 hold buffers for 75 endpoints under 5 ps, 15 repeaters for 39 pins over 90% of the slew limit
     - R9f: 20 hold buffers for 17 endpoints, 7 repeaters

R13 stopped in the patch route::

   [ERROR FLW-0083] u_search.u_array.g_lane\[3\].u_lane.quad_sum\[5\]/D is not on u_search.u_array.g_lane\[3\].u_lane.quad_next\[5\]
   Error: patch_route.tcl, 76 FLW-0083

The patch's line for the repeater ``patch_96`` on
``u_search.u_array.g_lane[3].u_lane.quad_next[5]`` named its one load
twice, once as the timer names it (``g_lane[3]``, from the slew report)
and once as the database does (``g_lane\[3\]``, from the net's pins, since
the driver's output was over the aim too). The patch route moved the pin
to the repeater on the first name and found it gone on the second. Commit
4d6ee46 keys the loads by their names without escapes; the patch then
wrote the line with one load. R9f's patch had no net with both a driver
and a load over the aim, so this had not shown.

R13b is ``make signoff THREADS=8`` of 4d6ee46 in R13's clone and build
folder: every stage up to the swaps after the new detailed route was
skipped by its hash (those stages' inputs do not include the patch
script), so R13b's build is R13's from an empty folder up to there and the
fixed patch stages after it. It is not one ``make signoff`` from an empty
folder, though a clean run of 4d6ee46 whose clock-tree stage broke its ties
as R12's and R13's did would run the same stages to the same databases.

R13b's patch, trim and sign-off
-------------------------------

- Patch route (1,833 s): 0 routing violations, 0 antenna nets; then hold
  +4.8 ps and setup -1.5 ps on the session's figures, and 3 threshold
  swaps (``5_8_swaps.txt``, 313 s) to setup +0.2 ps, hold +3.6 ps.
- Clock trim (394 s)::

     clock trim: before, spread SS 131.5 ps (423.5 to 555.0), FF 94.4 ps (251.3 to 345.7); setup 0.2 ps, hold 3.6 ps; floors 0.2 and 3.6 ps
     clock trim: after 189 swaps, spread SS 77.7 ps (447.7 to 525.4), FF 76.6 ps (260.1 to 336.7); setup 2.0 ps, hold 3.6 ps

  It stopped at 77.7 ps against its aim of 70 (R11b 72.5 ps): 2.3 ps
  under the limit of 80.
- ``signoff run signoff/ste.toml`` (inside ``make signoff``)::

     SIGNOFF PASS ste: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  ``lock`` was reported not applicable in the clone, as in R11b's clone
  (the reason was not looked into; the project's ``signoff lock`` passes
  in CI).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R13b
     - R11b
   * - setup at SS
     - +2.0 ps (``u_search_h1_b3`` read port to ``u_search.row_low[122]/D``)
     - +1.1 ps
   * - hold at FF; TT; SS
     - +5.1 ps (a kernel-buffer scan hop); +9.1 ps; +17.0 ps
     - +6.3 ps; +14.8 ps; +19.7 ps
   * - clock-pin slew at TT
     - 47.7 ps
     - 43.4 ps
   * - port-register skew at SS: core, bus, fab
     - 28.2, 15.0, 2.8 ps
     - 34.6, 42.7, 2.9 ps
   * - slew at SS
     - 0 pins over, worst 289.8 ps
     - 0 pins over, worst 290.4 ps
   * - IR drop VDD, VSS
     - 1.73%, 1.74%
     - 1.77%, 1.77%
   * - power on the workload at TT; utilization
     - 152.0 mW; 60.4%
     - 151.7 mW; 60.2%
   * - own skew check, core_clk SS; FF
     - 77.7 ps; 76.6 ps (SRAM pins 33.7 ps ahead of the register mean at SS)
     - 72.5 ps; 72.7 ps
   * - SLVT (own check)
     - 6.05% (4,107 of 67,926)
     - 5.81%

Own checks inside ``make signoff``: skew PASS (above), SLVT PASS, layers
and floorplan PASS (52.99% at the floorplan, 59.97% final, every port on
its side, no signal or clock wire or pin above M7), scan shift PASS
(chains 0 to 15 of 725 or 726 flops, chain 16 of 259, 0 mismatches, 11,861
scan flops, 2 lock-up latches), four-state reset PASS (0 unknown samples).
``make signoff`` was then stopped in the ECO's route.

R13b's ECO part (``make eco-views`` and the ECO sign-off inside ``make
signoff``) was stopped for lack of time; the ECO revision of record stays
E11b on R11b.

Earliest and latest arrival of one sink at FF
---------------------------------------------

``clock_trim_r11.rst`` left open why the earliest and the latest clock
arrival of one sink differ at FF (16.4 ps at
``u_search.u_array.g_lane[9].u_lane.folded[20]/CLK`` on R11). Read on
R11b's final database with sign-off's FF SPEF, one corner loaded and the
derates off (``report_path -min`` and ``-max`` on that pin, and
``report_net`` on the nets of its clock path): the pin's clock arrives at
283.9 ps earliest and 300.3 ps latest, on one path through the lane's
clock gate. The gap builds up along the whole path, most of it on the
gate's root net ``clknet_0_u_search.u_array.g_lane[9].u_lane.diff_clk``::

   Pin capacitance: 33.16-43.41
   Wire capacitance: 29.82-29.82
   Total capacitance: 62.98-73.23
   Number of loads: 16

Its 16 loads are ``BUFx16f`` inputs of 2.07 to 2.71 fF: the FF Liberty
gives each input pin a capacitance range, and OpenSTA takes the low end
for the earliest arrival and the high end for the latest. With the wire
capacitance equal, the 30 % more pin load on the latest arrival makes the
root buffer's delay and the wire's 123 um (x from 49 to 172 um) slower:
35.3 ps of wire delay to ``clkbuf_4_14`` on the latest arrival against
30.1 ps on the earliest. So the two figures are the library's range, not
two clock paths. The own skew check and the clock trim read the latest
arrival at each corner.
