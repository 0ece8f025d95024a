Closure runs R9c to R9e: clock nets repaired on the detailed routes
===================================================================

R9c, R9d and R9e take R9b's synthesis, floorplan, placement, clock tree, global
route and detailed route (``5_2_droute.odb``, linked into their own build
folders and their stage hashes written again for the new paths) and run the
routed repair, the new detailed route of every net, the last threshold
swaps and the finish of a later commit, 8 threads each. Record of R9b:
``closure_r8.rst``.

What R9b left
-------------

R9b's sign-off left three classes open (figures in ``closure_r8.rst``):
5 register clock pins over 60 ps at TT (93.0 ps), one core and one bus port
register over 5% of the period from their domain's mean, and 52 pins over
the 320 ps slew limit at SS. A probe on R9b's final database with
sign-off's SS SPEF (``get_property slew_max`` on the load pins of every
net of the three trees) read::

   clock nets: 3784
     453.5 inner  15 BUFx16f_ASAP7_75t_L  clknet_0_u_search.u_kbuf.g_buffer[0].g_row[1].g_part[1].slice_clk
     362.2 inner  16 BUFx16f_ASAP7_75t_L  clknet_0_u_search.u_kbuf.g_buffer[1].g_row[1].g_part[0].slice_clk
     ...
     324.3 inner   2 BUFx4_ASAP7_75t_L    bus_clk_delay_net_015901
   over 55: leaf nets 13, inner nets 100
   over 150: leaf nets 0, inner nets 59

The worst nets are the root nets below the kernel buffer's slice gates.
The registers of one slice gate span up to 150 by 60 um; the gate's root
buffer, a BUFx16f (the largest buffer), drove all 13 to 18 of its leaf
buffers across that box (for ``g_buffer[0].g_row[1].g_part[1]``: 15 BUFx8
leaves between x 17.6 and 170.2 um, y 20.2 and 77.0 um). The tree stage's
clock-pin slew step looks only at drivers of register pins, and the leaf
split of R9b had doubled the leaves on these nets. The TT miss of 93.0 ps
reads 107.4 ps at SS on the same parasitics, so the new step judges leaf
nets at 55 ps at SS. The other 37 slew misses were data nets that the
routed repair had brought under 320 ps on its estimates before the next
stage laid them again.

R9c: clock nets sized and split in the routed repair (commit 47a6c10)
---------------------------------------------------------------------

The routed repair (``flow/route_repair.tcl``) gained three steps:

- slew repair aims 20% under the limit (``repair_design -slew_margin 20``);
- every clock net is read on the extracted parasitics; a leaf net over
  55 ps or an inner net over 120 ps at SS gets its driver upsized one step a
  round, and an inner net whose driver is already the largest is split into
  groups of at most four loads, each with a BUFx12f at the median of its
  loads (up to six rounds); delay buffers at the bus port then bring the
  bus register mean back within 15 ps below the core mean, as the tree
  stage left it;
- port-register balancing covers bus_clk and fab_clk as well, with every
  non-clock input and every output.

Routed repair::

   [INFO RSZ-0034] Found 271 slew violations.
   [INFO RSZ-0038] Inserted 279 buffers in 216 nets.
   clock nets on the detailed routes: 15 leaf nets over 55 ps at SS (worst 108.4), 74 inner nets over 120 ps (worst 451.4)
   core_clk on the detailed routes: 11488 registers, mean 521.6 ps at SS, earliest -82.9, latest +113.4
   route repair: 49 clock drivers upsized, 302 split buffers added
   clock nets after the repair: 6 leaf nets over 55 ps at SS (worst 86.4), 1 inner nets over 120 ps (worst 272.2)
   core_clk after the clock net repair: 11488 registers, mean 504.8 ps at SS, earliest -66.1, latest +55.9
   bus_clk after the clock net repair: 259 registers, mean 471.1 ps at SS, earliest -59.1, latest +4.0
   bus_clk: 1 delay buffers at the port, register mean 496.1 ps against 504.8 for core_clk
   route repair: 214 port registers of core_clk, 67 delay buffers in front of their branches, 2 in front of 1 registers
   route repair: 258 port registers of bus_clk, 6 delay buffers in front of their branches, 0 in front of 0 registers
   [INFO RSZ-0032] Inserted 43 hold buffers.
   worst slack min 12.0
   route repair: 3226 cells new, resized or moved

The bus figure shows why the bus port step is there: the clock-net step
upsized the last of the bus port's delay buffers (324 ps at its load in
R9b's sign-off), which took 37 ps off the bus latency. The first trial of
the step, without it, was stopped in the routed repair for that reason.

New detailed route: 0 violations, no antenna violation; hold -13.2 ps at
FF, setup -11.1 ps and +0.8 ps after 6 threshold swaps.

Sign-off (``signoff run signoff/ste.toml -D build=build/r9c``):
``SIGNOFF FAIL``, 26 passed; failed: slack, clocks; open: electrical.
The run read R9b's pending rows: there was no slack row, since R9b's hold
and setup had passed, so the hold misses fail outright; the rows now list
R9c's misses (``--only slack,clocks,electrical`` with them: slack and
electrical OPEN, clocks PASS). The clock check fails only on the pending rule ("nothing fails under the
pending row ste:clocks: remove the row"): every clock item passes::

   slew/func/TT              45.13 ps (at most 60), 0 of 11863 pins over        (R9b 93.0 ps, 5 pins)
   port_skew/func/SS/core_clk 39.4 ps (at most 44.4), 0 of 213 over              (R9b 55.7 ps, 4 of 213)
   port_skew/func/SS/bus_clk  42.6 ps (at most 50), 0 of 258 over               (R9b 56.8 ps, 1 of 258)
   slew/func/SS              3 pins over; worst _79064_/B 0.3844 ns, wire11266/A 0.3843 ns   (R9b 52 pins, 454 ps)
   hold/func/FF              -13.2 ps, slice[38]/QN to g_row[4].g_part[0].slice[0]/SI; 6 endpoints   (R9b +1.5 ps)
   hold/func/SS              -1.6 ps, scan_in[16] to u_pass.u_bus_rst_sync.stage1_q/SI
   setup                     +0.8 ps at SS
   drop                      1.77% VDD, 1.76% VSS; power 151.7 mW; cell area 11,083 um2

Own checks on R9c: skew core_clk 124.7 ps at SS and 92.3 ps at FF against
80 ps (registers -63.1 to +55.8 ps around their mean at SS, SRAM pins 53.0
ps ahead on average, aim 30), bus_clk 44.3 ps and fab_clk 4.2 ps pass
(R9b: 193.7, 172.5, 63.6 and 4.1 ps); SLVT 5.72% pass; layers pass; scan
shift pass.

The hold miss at FF
~~~~~~~~~~~~~~~~~~~

The routed repair read hold +12.0 ps at FF with its margin of 12 ps; after
the new route the worst hop read -13.2 ps. Its launch and capture registers
are under the same slice gate::

   241.3 ^ clkbuf_0_..g_row[4].g_part[0].slice_clk/Y (BUFx16f)
   278.4 ^ clock_split_11825290/Y (BUFx12f)     4 loads, 32.4 fF
   338.8 ^ clkbuf_split_335/Y (BUFx8)           1 load
   338.8 ^ ..g_row[4].g_part[0].slice[0]/CLK    (launch at slice[38]/CLK: 253.6)

``clock_split_11825290`` sat at (110.9, 96.9) um and one of its four loads,
``clkbuf_split_335``, at (61.7, 65.1) um: the groups were cut at the middle
pin, whatever the gaps, and this group took four leaves from two clusters.
The wire of that group read about 25 ps more when routed than on the
repair's estimate. The scan input ``scan_in[16]`` to the bus reset
synchroniser's first stage came 1.6 ps short at SS after the bus port
buffers moved that register's clock later.

R9d: groups cut at the widest gap, hold margin 20 ps (commit 14a6958)
---------------------------------------------------------------------

The load groups are now cut at the widest gap between neighbours along the
longer side, among the cuts that leave each part a quarter of the loads
(on ``g_row[4].g_part[0]``'s root net: groups of 4, 4, 4, 2 and 2 loads
within about 40 um, where the middle cut had made a group of 70 by 55 um),
and the hold margin of the routed repair rises from 12 to 20 ps.

Routed repair::

   route repair: 49 clock drivers upsized, 396 split buffers added
   clock nets after the repair: 6 leaf nets over 55 ps at SS (worst 86.4), 1 inner nets over 120 ps (worst 272.2)
   bus_clk: 1 delay buffers at the port, register mean 496.1 ps against 504.3 for core_clk
   [INFO RSZ-0032] Inserted 3023 hold buffers.
   worst slack min 20.0
   route repair: 7845 cells new, resized or moved
   route repair: 14149 nets to route again

The margin of 20 ps took 3,023 hold buffers where 12 ps had taken 43.

New detailed route: 0 violations, no antenna violation; hold -22.3 ps,
setup -9.7 ps and +0.7 ps after 15 threshold swaps.

Sign-off (``signoff run signoff/ste.toml -D build=build/r9d``):
``SIGNOFF FAIL``, 25 passed; failed: slack, record; open: clocks,
electrical::

   hold/func/FF              -6.3 ps, g_buffer[0].g_row[9].g_part[1].slice[11]/QN to u_search.kernel_row[75]/D; 11 endpoints, -27.6 ps in all   (R9c -13.2 ps, 6)
   hold/func/SS              -22.1 ps, scan_in[16] to u_pass.u_bus_rst_sync.stage1_q/SI                                                          (R9c -1.6 ps)
   hold/func/TT              -9.3 ps, the same input, 2 endpoints                                                                               (R9c pass)
   port_skew/func/SS/bus_clk 52.8 ps (at most 50), bf_out_valid_reg/CLK; 1 of 258                                                              (R9c 42.6 ps)
   slew/func/TT              48.7 ps, 0 pins over                                                                                               (R9c 45.1 ps)
   slew/func/SS              3 pins, worst _79064_/B 365.1 ps (the same net as R9c's)
   record cell_area_um2      11332, recorded as 10898 (within 218)                                                                              (R9c 11,083)

The wider cut helped the hold miss below the slice gates at FF, but the
larger margin bought 2,980 more hold buffers without closing hold, and the
bus reset synchroniser's scan input moved 20 ps the wrong way at SS. Neither
change is kept: commit 8a1d51c returns the routed repair to R9c's, and
R9c is the base of the records.

R9b's database overwritten
--------------------------

The ECO on R9b (E9b) ran ``make eco-views BUILD=build/r9b BASE=build/r9b``
after its ECO route had finished. With the base's own build named as
``BUILD``, that target first checks the base's stages, and the routed
repair had changed meanwhile (commit 47a6c10), so make ran R9b's routed
repair, new detailed route and finish again with the new script before it
was stopped. R9b's final database is therefore gone; its figures in
``closure_r8.rst`` stand as its sign-off read them, and the ECO on R9b was
not judged. The ECO on R9c was run with ``BUILD`` apart from ``BASE``
(``make eco BUILD=build/none BASE=build/r9c ...``), which leaves the base's
stages alone.

E9c: the pin ECO on R9c
-----------------------

``make eco BUILD=build/none BASE=build/r9c ECO_BUILD=build/r9c_eco``
(the ECO scripts, unchanged since commit 3c5fda8, on 6 threads beside
other runs), then ``make eco-views``, ``signoff run signoff/ste_eco.toml -D
build=build/r9c -D eco=build/r9c_eco --record``, ``make disturb`` and
``make scan`` on the ECO's netlist. The ECO repair::

   setup endpoints of the ECO: 3, threshold swaps for them: 1
   hold endpoints of the ECO: 0, threshold swaps for them: 0
   threshold swaps applied: 56

Sign-off: ``SIGNOFF OPEN``, 26 passed, including equivalence with the
base netlist, the frozen base (ports, logic, clock tree, outline, pins,
pin order: 0 changes) and the goals (0.71% of standard cells touched, at
most 3%). Open::

   setup/func/SS             -26.5 ps, tile_tdata[2] to tile_tready_reg/D; 2 endpoints, -38.4 ps in all   (E8d -7.1 ps)
   hold/func/FF              -14.2 ps, the base's slice[38] to slice[0]/SI hop; 6 endpoints           (R9c -13.2 ps)
   hold/func/SS, TT          -0.4 ps, scan_in[16] to the bus reset synchroniser (SS), the same hop (TT)
   port_skew/func/SS/core_clk 44.5 ps (at most 44.4), res_tdata[47]_reg 44.5 ps early; 2 of 213   (R9c 39.4 ps)
   slew/func/SS              3 pins, worst _79064_/B 361.9 ps, the base's net
   slew/func/TT (clock pins) 45.6 ps, pass
   drop                      1.77% VDD, 1.75% VSS; power 152.1 mW

Port budgets at SS (``doc/port_budgets.rst``, measured on sign-off's SS
SPEF): the pass-through inputs keep +15.2 ps and the outputs +22.9 ps under
their 55% budgets from the northern pins; the tile inputs miss by 26.4 ps
under 50%, where the base keeps +25.1 ps under 40%.

Disturbance check::

   INFO standard cells: 66974 in the base, 263 added, 195 resized, 20 moved, 0 removed
   PASS standard cells touched: 458 of 66974 (0.68%, at most 3.0%)
   PASS clock cells: 4051 in the base, 0 changed
   PASS moved registers: 0 moved, 0 of them off their leaf, 0 sinks on another leaf
   PASS macros: 14 in the base, 0 changed
   PASS pins: 777 in the base, 514 bf_* moved, 0 others changed

The own check reads 0.68% and sign-off's goal 0.71%; where the two
counts differ was not traced. Both are under 3%.

The split stage against its estimate
------------------------------------

A probe on R9c's final database at FF (``estimate_parasitics -placement``,
then sign-off's FF SPEF) read the delay from each split buffer's input to
each of its 1,082 loads both ways: extracted minus estimate is -3.2 to
+19.6 ps, 0.8 ps at the median, and the largest is ``clkbuf_split_335/A``,
the leaf 80 um from its group's buffer below which R9c's worst hold hop is
captured (the next are +12.7 and +11.0 ps). The whole clock path to those
loads reads 26.4 ps later at the median on extracted parasitics than on
estimates, but the routed repair keeps the extracted parasitics of every
net it does not change. So the split groups, not the estimate of clock
wire in general, set R9c's worst hold miss, and R9d's cut at the widest gap
was the right change; its 20 ps margin was not.

R9e: groups cut at the widest gap, 12 ps hold margin (commit 4b46dd1, not kept)
-------------------------------------------------------------------------------

R9e takes the widest-gap cut alone, with R9c's 12 ps margin. Routed
repair: 49 drivers upsized, 396 split buffers, 29 hold buffers, hold +12.1
ps on its estimates; new detailed route: 0 violations, hold -20.0 ps, setup
+0.2 ps after 6 swaps. Sign-off (``-D build=build/r9e``, with R9c's pending
rows): ``SIGNOFF FAIL``, 26 passed; failed: clocks; open: slack,
electrical::

   hold/func/FF              -11.2 ps, g_buffer[0].g_row[2].g_part[0].slice[7] to slice[34]/SI; 7 endpoints   (R9c -13.2 ps, 6)
   hold/func/SS              -19.8 ps, scan_in[16] to u_pass.u_bus_rst_sync.stage1_q/SI; 2 endpoints        (R9c -1.6 ps)
   hold/func/TT              -8.8 ps, the same input                                                         (R9c pass)
   port_skew/func/SS/bus_clk 53.5 ps (at most 50), bf_out_valid_reg/CLK; 1 of 258                          (R9c 42.6 ps)
   slew/func/SS              3 pins, 363.2 ps, the same net
   setup                     +0.2 ps; cell area 11,104 um2

The cut mended the split group of R9c's worst hop, but another hop below
another gate took its place at FF, and the bus domain came out as in R9d:
the bus reset synchroniser's scan input 20 ps short at SS and
``bf_out_valid_reg`` 53 ps after the bus mean. R9c, R9d and R9e run the same
bus steps (one delay buffer at the bus port, six in front of bus branches),
so the bus misses follow the new detailed route of every net rather than
the change under trial; a repair of the routed database itself is what the
last few endpoints need. The routed repair is returned to R9c's again
(commit ae2d243), and R9c stays the base of the records.

R9f: a patch on the routed database (commits 7750591 and 847447b)
-----------------------------------------------------------------

R9c, R9d and R9e showed that the last hold and slew misses move with every
new detailed route of every net, so they must be mended after it. R9f
takes R9c's stages up to the last threshold swaps unchanged (the same
inputs; stage hashes rewritten for the new folder) and adds three stages
after them:

- ``flow/patch.tcl`` reads the swapped database on extracted parasitics
  and, with sign-off's port budgets at each corner, gives every endpoint
  under 5 ps of hold at SS or FF BUFx2 hold buffers in front of its pin
  (setup at SS keeps 10 ps), and every net with a pin over 90% of the
  320 ps slew limit a BUFx12f repeater halfway between its driver and
  those pins. Each new cell takes a free stretch of row nearest its target
  with two free sites each side, so no other cell moves::

     patch: 17 endpoints under 5.0 ps of hold at SS or FF
     patch: hold u_search.u_kbuf.g_buffer[0].g_row[4].g_part[0].slice[0]/SI, SS 28.5 -> 77.0, FF -13.2 -> 10.0 ps with 2 buffers, setup at SS 701.2 ps
     patch: hold u_pass.u_bus_rst_sync.stage1_q/SI, SS -1.6 -> 50.4, FF 0.6 -> 11.7 ps with 3 buffers, setup at SS 287.5 ps
     patch: 14 pins over 90.0% of the 320 ps slew limit at SS
     patch: repeater patch_21 on net11267 for 3 pins, target 133.78 59.22 um (driver 162.09 53.59)
     patch: 27 cells chosen

  (20 hold buffers on 17 endpoints, 7 repeaters; the worst slew net,
  net11267, gets its repeater at x 139.1 um, beside the pass-through
  fence in the centre gap.)
- ``flow/patch_route.tcl`` places them, takes out only the fill and decap
  under them (34 cells; 326 single-site fills put back), routes their 51
  nets globally and then every net again along its guide. The first try
  kept every other wire and let the router lay only the new nets; it
  stopped 2 minutes into the first pass on an untouched scan-enable pin,
  ``u_search.u_kbuf.g_buffer[1].g_row[15].g_part[1].slice[22]/SE``, 5 um
  from the nearest new cell, without an access point (DRT-1231), as R8e's
  did. With every net laid again the route ended with 0 violations and no
  antenna violation after 27 minutes on 8 threads.
- ``flow/patch_swaps.tcl`` and ``flow/patch_swap.tcl`` (847447b): the first
  sign-off of R9f read setup -4.9 ps at SS on 3 endpoints
  (``str_pt_half`` to ``u_streamer.read_last/D``, through RVT cells) after
  the new route. Threshold swaps chosen on extracted parasitics mend it
  without touching a wire::

     worst slack max -4.9   (before)
     [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
     worst slack max 1.1
     worst slack min 4.8    (FF, sign-off's FF port budgets)
     worst slack min 4.0    (SS)
     patch swaps: 3 threshold swaps chosen

First sign-off of R9f (before the swaps, R9c's pending rows): every hold
item passed (FF +4.8 ps, TT +12.3 ps, SS +19.7 ps, both modes), every slew
item passed (worst 290.4 ps at SS, ``bf_out_data[63]_reg/D``), clocks
passed (clock-pin slew 43.4 ps at TT; port skew core 39.3 ps, bus 42.7 ps,
fab 2.9 ps); setup -4.9 ps at SS on 3 endpoints.

R9f sign-off: ``SIGNOFF PASS``
------------------------------

After the swaps, ``make views`` and ``signoff run signoff/ste.toml -D
build=build/r9f --record`` with ``ste:slack`` and ``ste:electrical``
taken out of ``signoff/pending`` (nothing failed under them on the first
sign-off of the swapped database, which ran with R9c's rows)::

   SIGNOFF PASS ste: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (sign-off of R9f, flow of commit 847447b)::

   setup/func/SS             +1.1 ps                          (R9c +0.8 ps)
   hold/func/FF              +4.8 ps, slice[4] to slice[3]/SI  (R9c -13.2 ps, 6 endpoints)
   hold/func/TT, SS          +12.3 ps, +19.7 ps               (R9c +0.5 ps, -1.6 ps)
   slew/func/SS              0 pins over, worst 290.4 ps       (R9c 3 pins, 384.4 ps)
   clock-pin slew at TT      43.4 ps                           (R9c 45.1 ps)
   port skew at SS           core 39.3 ps, bus 42.7 ps, fab 2.9 ps
   drop                      1.77% (VDD); power 151.7 mW
   placed cells              67,001, cell area 11,086 um2

Own checks on R9f: skew FAIL (core_clk 121.4 ps at SS and 90.5 ps at FF
against 80 ps; bus_clk 44.2 ps and fab_clk 4.2 ps pass; pending row
``clock_skew``), SLVT 5.73% PASS, layers and floorplan PASS, scan shift
PASS on every chain, four-state reset PASS.

E9f: the pin ECO on R9f, with base hold buffers taken off the ECO paths
-----------------------------------------------------------------------

The budget repair of E9c stopped at -25.2 ps on ``tile_tready_reg/D`` on
its estimates and the sign-off read -26.5 ps. Its paths from
``tile_tdata[0..8]`` each passed a base hold buffer between the port and
the port's input buffer and one more before the register's D pin, about
40 ps at SS, and on E9c's final parasitics every hold path through those
buffers kept 18.9 to 103 ps at FF (an analysis session on E9c's database
and sign-off's SPEF). ``eco/eco.tcl`` (commit b911751) now takes every
base hold buffer (``hold*``) off the 50 worst paths of each ECO setup
endpoint under 0 ps, one at a time, where the hold slack through it keeps
the 6 ps margin plus its own delay at the earliest arrivals. Two tries
before it went wrong and were stopped: the first also took long-wire
repeaters, and in both the resizer kept every buffer
(``RSZ-0097 ... cannot be removed because it is not a buffer, functions as
a feedthrough port buffer, or is constrained``), because a search with
``-through`` on a pin marks that pin as constrained for the rest of the
session; the hold slack and delay are now read from pin properties.

``make eco BUILD=build/none BASE=build/r9f ECO_BUILD=build/r9f_eco``
(4 threads)::

   ECO setup endpoint tile_tready_reg/D: -68.6 ps, met in the base
   buffer hold25637 removed: 20.5 ps of hold through it, 12.2 ps of delay there (32.1 ps on the setup path)
   buffers removed from the worst ECO paths: 297
   budget repair: 2 cells added, 32 resized
   ECO setup endpoint tile_tready_reg/D: 0.2 ps after the repair
   detailed route: 0 violations, 0 nets breaking antenna rules
   setup endpoints of the ECO: 1, threshold swaps for them: 1
   hold endpoints of the ECO: 0, threshold swaps for them: 0

Sign-off (``signoff run signoff/ste_eco.toml -D build=build/r9f -D
eco=build/r9f_eco``, with E9c's pending rows): ``SIGNOFF FAIL``, 26
passed; failed: clocks (nothing failed under E9c's row), record; open:
slack, electrical. Equivalence, the frozen base (0 changes in ports,
logic, clock tree, outline, pins, pin order) and the goals (0.52% of
standard cells touched by sign-off's count) pass::

   setup/func/SS             -8.1 ps, tile_tdata[4] to tile_tready_reg/D; 1 endpoint   (E9c -26.5 ps)
   hold/func/FF, TT, SS      +5.4 ps, +9.6 ps, +11.3 ps                                (E9c -14.2 ps at FF)
   port_skew/func/SS         core 43.5 ps (at most 44.4), bus 42.5 ps                  (E9c 44.5 ps, fail)
   clock-pin slew at TT      45.7 ps
   slew/func/SS              0 pins over, worst 293.9 ps                               (E9c 3 pins)
   port_buffers              tile_tvalid meets logic with no buffer

The removal of ``hold24233`` left ``tile_tvalid`` without a buffer: it was
that port's only buffer. On the remaining tile path, the port's input
buffer ``input10682`` (a BUFx3) drove its three loads (26 fF) with 90 ps of
slew, and the OR5x1 behind it took 117 ps. Own disturbance check::

   INFO standard cells: 67001 in the base, 260 added, 86 resized, 3 moved, 297 removed
   PASS standard cells touched: 643 of 67001 (0.96%, at most 3.0%)
   PASS clock cells: 4051 in the base, 0 changed
   PASS moved registers: 0 moved, 0 of them off their leaf, 0 sinks on another leaf
   PASS pins: 777 in the base, 514 bf_* moved, 0 others changed

The own check counts removed cells as touched and sign-off's goal does not
(0.96% against 0.52%). The scan shift check passes on E9f's netlist.

E9g: void
---------

E9g ran ``eco/eco.tcl`` of commit ee34732 (the port input buffer on each
path from a tile port under the 10 ps repair margin). While it was
routing, the working copy of ``eco/eco.tcl`` was overwritten twice for the
next try; OpenROAD reads its script as it runs, so E9g carried on in the
new text and stopped after its detailed route
(``Error: eco.tcl, 461 can not find channel named "file4"``, a line that
only the new text has). Its results are not used. The same trap stands for
every flow script: none may be edited while a session runs it.

E9h: port input buffers within twice the margin (commit e8bf9bb)
----------------------------------------------------------------

E9h keeps a port's buffer unless only buffers follow it, and sizes up to
BUFx6f the first buffer behind a tile port on every path within 20 ps of
the ECO endpoint that is still under the margin after the budget repair::

   buffers removed from the worst ECO paths: 296
   port buffer input10698 sized up to BUFx6f for tile_tready_reg/D from tile_tdata[6] (6.1 ps)
   port buffer input10682 sized up to BUFx6f for tile_tready_reg/D from tile_tdata[4] (11.2 ps)
   port buffer input10699 sized up to BUFx6f for tile_tready_reg/D from tile_tdata[7] (11.7 ps)
   port buffer input10693 sized up to BUFx6f for tile_tready_reg/D from tile_tdata[5] (15.3 ps)
   ECO setup endpoint tile_tready_reg/D: 0.7 ps after the repair
   detailed route: 0 violations, 0 nets breaking antenna rules
   setup endpoints of the ECO: 2, threshold swaps for them: 2
   hold endpoints of the ECO: 0, threshold swaps for them: 0
   threshold swaps applied: 58

The stage hashes of E9h's build match the ECO scripts of e8bf9bb.

Sign-off of E9h (``signoff run signoff/ste_eco.toml -D build=build/r9f -D
eco=build/r9f_eco3 --record``, the ECO rows out of ``signoff/pending``)::

   SIGNOFF FAIL ste_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS             -5.2 ps, tile_tdata[0] to tile_tready_reg/D; 1 endpoint   (E9f -8.1 ps, E9c -26.5 ps)
   setup/func/TT, FF         +92.3 ps, +141.2 ps (the same path)
   hold/func/FF, TT, SS      +4.3 ps, +8.6 ps, +12.5 ps; shift as func
   port_skew/func/SS         core 44.1 ps (at most 44.4), bus 40.9 ps, fab 2.8 ps
   clock-pin slew at TT      45.3 ps
   slew/func/SS              0 pins over, worst 299.6 ps; port_buffers pass
   drop                      1.78% VDD, 1.75% VSS; power 151.9 mW
   frozen                    0 changes in ports, logic, clock tree, outline, pins, pin order
   goals                     0.54% of standard cells touched (sign-off's count)

Own disturbance check: 650 of 67,001 standard cells touched (0.97%; 260
added, 94 resized, 6 moved, 296 removed), no clock cell, SRAM or other pin
changed, no register moved: PASS. Scan shift through E9h's netlist: PASS on
every chain. SLVT 5.77%.

The tile input path into ``tile_tready_reg`` has now missed the ECO's 50%
budget in three different attempts (E9c's budget repair, E9f's removal of
base hold buffers from its paths, E9h's port buffers), each nearer: E9h's
miss of 5.2 ps is from ``tile_tdata[0]``, whose port buffer was not sized
because that path read 20 ps or more on the ECO's estimates. Two causes
stand: the ECO's estimates read this path about 10 ps better than the
routed sign-off, and the ECO's post-route step (``eco/eco_finish.tcl``)
reads its port budgets before the extracted parasitics, so it sees no miss
to mend (its report: 0 ECO endpoints still missing). The item is in
``signoff/pending`` as ``ste_eco:slack``; with that row, ``--only slack``
reads the slack check OPEN.

E9i: swaps of like pins and repeaters on the ECO paths (commit 87243bf)
-----------------------------------------------------------------------

A probe on E9h's routed database with its sign-off parasitics found two
things. First, ``eco/eco_finish.tcl`` read its port budgets on loading,
before the extracted parasitics, so its report showed no setup miss where
sign-off read -5.2 ps; it now reads them at SS for setup and at FF for
hold, as sign-off's sessions do. Second, every cell on the path was SLVT
and each larger size read slower, but the path enters each OR and AND
gate by a slower pin than its other inputs, and its port buffer drives
114 um of wire to the OR4x1 (108 ps of slew there). On that database,
swaps of like pins (the Liberty function checked for every pair) and a
BUFx6f at 60% of the port wire took the endpoint from -5.2 to +5.8 ps.

E9i adds that step to ``eco/eco.tcl`` (``eco/path_fix.tcl``): on each ECO
setup endpoint still under the margin after the budget repair, the worst
path gets swaps of like pins and a repeater on each net over 50 um, each
kept only where it gains on the estimates::

   ECO setup endpoint tile_tready_reg/D, round 0: 0.7 -> 4.7 ps
   ECO setup endpoint tile_tready_reg/D, round 1: 4.7 -> 6.4 ps
   ECO setup endpoint tile_tready_reg/D, round 2: 6.4 -> 6.9 ps
   pin swaps on the ECO paths: 6, repeaters: 2
   detailed route: 0 violations, 0 nets breaking antenna rules

Routed, the flow's own extraction read the endpoint at -2.9 ps (now from
``tile_tdata[1]``, whose port buffer is a BUFx6f): 9.8 ps below the
estimates. E9i's finishing step then stopped on UTL-0102 (the constraints
were read inside a log redirect of the endpoint report), so E9i has no
final database; its routed database is the start of E9j and E9k, whose
``eco-route`` stage hashes match it.

E9j: path fixes after routing, every net routed again (commit effa9a9)
----------------------------------------------------------------------

E9j repeats the swaps and repeaters on the extracted parasitics of E9i's
route for every ECO endpoint under 10 ps (3 repeaters, 147 pins on other
nets; swaps of the carry pin of MAJx2 ripple chains gained most), and
``eco/eco_write.tcl`` routes every net again. ``signoff run
signoff/ste_eco.toml -D build=build/r9f -D eco=build/r9f_eco5``::

   SIGNOFF OPEN ste_eco (not signed off): 27 passed; open: slack
   setup/func/SS      -2.3 ps, u_banks.u_search_h1_b3.u_macro/rd_out[60] to u_search.row_low[148]/D; 1 endpoint
   setup/func/TT, FF  +98.8 ps, +148.0 ps (tile_tdata[1] to tile_tready_reg/D)
   hold/func/FF       +4.6 ps; port skew core 43.3 ps (at most 44.4); slew 0 pins (worst 299.7 ps)
   frozen             0 changes (the pin swaps pass as swaps of like pins)

The tile path met, but the new route of every net took an SRAM read path
of the base from +1.1 to -2.3 ps. Own disturbance check PASS (650 of
67,001 standard cells, 0.97%), scan shift PASS.

E9k: threshold swaps only after routing (commit 7935200)
--------------------------------------------------------

E9k keeps E9i's routes: path fixes only for endpoints that still miss
after the threshold swaps. Sign-off (``-D eco=build/r9f_eco6``)::

   SIGNOFF OPEN ste_eco (not signed off): 27 passed; open: slack
   setup/func/SS      -2.9 ps, tile_tdata[1] to tile_tready_reg/D; 1 endpoint
   hold/func/FF       +3.5 ps; port skew core 43.6 ps; slew 0 pins (worst 296.4 ps)

The post-route step made no fix: it had estimated the path's first net
(the 114-um port wire) to start the estimator, and read +3.3 ps on that
estimate. The estimates read a long routed net several ps better than its
extraction, which holds the coupling capacitance. Own disturbance check
PASS (647 cells, 0.97%), scan shift PASS.

A trial on E9k (scratch script, not a run of record): ``tile_tdata[1]``'s
port buffer made a BUFx12f (on E9k's parasitics +0.6 ps; BUFx16f -1.2 ps,
BUFx24 -5.2 ps), its two nets routed again among the kept wires of every
other net. The first detailed route stopped on DRT-1231 at an untouched
scan enable pin (``u_search.u_array.g_lane[10].u_lane.folded[26]/SE``);
with that pin's net routed again too, the second routed clean, and its
extraction read the endpoint at +7.4 ps and the worst setup at +1.2 ps.

E9l and E9n: BUFx12f port buffers; routed fixes that keep the routes (commits 2be30b1 and f50c957)
--------------------------------------------------------------------------------------------------

E9l's ``eco/eco.tcl`` (commit 2be30b1) sizes the input buffer of each
tile port on an ECO path within twice the margin to a BUFx12f in SLVT
(6 buffers), and runs the swaps and repeaters to twice the margin in up to
six rounds, each repeater judged with its net estimated before and after.
A first start stopped on ODB-0370: a repeater tried to take over the
enable of the pass-through clock gate, which is dont_touch during the
repair; nets with a dont_touch load now get none (commit 2be30b1)::

   port buffer input10649 sized up to BUFx12f for tile_tready_reg/D from tile_tdata[1] (9.2 ps)
   ECO setup endpoint tile_tready_reg/D, round 0: 0.8 -> 6.6 ps
   pin swaps on the ECO paths: 12, repeaters: 2
   ECO setup endpoint tile_tready_reg/D: 6.7 ps after the repair
   detailed route: 0 violations, 0 nets breaking antenna rules
   setup endpoints of the ECO: 0, threshold swaps for them: 0
   path fixes after routing: 0 new cells, 0 pins on other nets

After routing, no ECO endpoint missed on the flow's extraction, so the
finishing step made only the pass-through bus's LVT swaps (54) and laid no
wire. E9n (commit f50c957) is E9l's routed database (its ``eco-route``
hash matches) finished by the scripts that also size port buffers after
routing and route changed nets among the kept wires (through
``eco/write_retry.sh``); with nothing to fix it made the same changes,
and its DEF equals E9l's.

Sign-off of E9l (``-D eco=build/r9f_eco7``), run while the row
``ste_eco:slack`` was still in ``signoff/pending``::

   SIGNOFF FAIL ste_eco (not signed off): 27 passed; failed: slack
   fail pending/*: nothing fails under the pending row ste_eco:slack: remove the row
   setup/func/SS      +0.2 ps, u_search.row_high[104] to u_search.u_array.g_lane[9].u_lane.folded[96]/D
   setup/func/TT, FF  +104.5 ps, +152.2 ps (tile_tdata[2] to tile_tready_reg/D)
   hold/func          +4.0 ps at FF, +8.1 ps at TT, +15.0 ps at SS; shift as func
   port_skew/func/SS  core 43.6 ps (at most 44.4), bus 42.9 ps, fab 2.9 ps
   clock-pin slew TT  44.2 ps; slew/func/SS 0 pins over (worst 298.1 ps); every port buffered
   drop               1.77% VDD, 1.75% VSS
   goals              0.54% of standard cells touched (sign-off's count)

On sign-off's SS parasitics, ``tile_tdata[1]`` to ``tile_tready_reg/D``
reads +7.4 ps (E9h -5.2 ps). The row was removed (commit 4c450a7) and
E9n was judged again with ``--record``; that run is the ECO's record
(below).

E9n sign-off: ``SIGNOFF PASS``
------------------------------

With the row out of ``signoff/pending`` (commit 4c450a7), ``signoff run
signoff/ste_eco.toml -D build=build/r9f -D eco=build/r9f_eco8 --record``
on E9n::

   SIGNOFF PASS ste_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.000158 hold_slack_ns=0.004014 eco_touched_pct=0.54328 power_mw=151.92

E9n's figures are E9l's above (the same layout). Own disturbance check on
E9n: 650 of 67,001 standard cells touched (0.97%; 262 added, 92 resized,
10 moved, 296 removed), no clock cell changed, 11,877 clock sinks in both,
no register moved, no SRAM and no pin but the 514 ``bf_*`` changed: PASS.
Scan shift through E9n's netlist: PASS on every chain. SLVT 5.77% (3,864
of 66,967). ``runs/signoff.csv`` holds R9f's figures (row ``ste``) and
E9n's (row ``ste_eco``).

R10: ``make signoff`` from a clean checkout
-------------------------------------------

R10 is ``make signoff THREADS=8`` on a clean clone of commit ef903b0 with
an empty HOME and an empty build folder (``/var/cache`` on this machine).
Stage times (``flow/stage.sh``): synthesis 32 s, floorplan 56 s,
placement 419 s, clock tree 659 s, global-route stage 5,221 s, detailed
route 1,258 s, routed repair 303 s, its new detailed route and swaps
1,306 s, patch 254 s, patch route 1,204 s, patch swaps 177 s; 3 hours
4 minutes to the base views, with other runs beside it.

Every database from the global-route stage to the last swaps
(``5_1_grt.odb`` to ``5_5_swapped.odb``) is byte for byte R9f's, and the
final DEF and netlist equal R9f's (the final database differs in its byte
order only, and the clock tree database in a few bytes ahead of them).
Base sign-off::

   SIGNOFF PASS ste: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` is not applicable because the clone has no copy of the locked
limits beside it; ``signoff lock`` passes in the project.) Own checks: skew
FAIL (core_clk 121.4 ps at SS, 90.5 ps at FF; bus_clk and fab_clk pass),
SLVT PASS (5.73%), layers PASS, scan shift PASS, four-state reset PASS,
views read back PASS.

The ECO scripts were changed while R10 ran (commits 87243bf to f50c957,
``eco/`` only, and 4c450a7, ``signoff/pending`` only). The clone was
brought up to f50c957 before ``make`` started the ECO (at 3 hours 24
minutes) and to 4c450a7 before its ECO sign-off, so R10's ECO part is the
ECO of this checkout on a base equal to R9f::

   SIGNOFF PASS ste_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   setup_slack_ns=0.000158 hold_slack_ns=0.004014 eco_touched_pct=0.54328 power_mw=151.92
   PASS standard cells touched: 650 of 67001 (0.97%, at most 3.0%)
   PASS disturbance: every check passed

R10's ECO final DEF and netlist equal E9n's. ``make signoff`` exited 2,
since the own skew check failed; every other own check passed. R10 ran 4
hours 29 minutes from the clone to the last check.
