Closure runs R8 and R8b
=======================

R8: every closure change, judged by sign-off
--------------------------------------------

R8 is the run of ``closure_base.rst`` that had reached the routed repair when
the previous record was written. Its synthesis, floorplan (the grid of
commit f425759), placement, clock tree, global route and detailed route are
those of commit ea044aa. The rest ran with commit 4118bb7: ``make finish
BUILD=build/r8`` redid the routed repair, the new detailed route and the
last threshold swaps, and ``signoff run signoff/ste.toml -D build=build/r8``
judged it.

Clock nets without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous record said that R8's detailed route left 1,271 of its 3,211
clock nets without wires. That was wrong. A count of the nets without wires
on ``5_2_droute.odb`` found none. Reading the extracted SPEF back gave
STA-1652 on nodes such as ``bus_clk_delay_015893:293``: the tree stage and the
balancing had given each delay buffer and its output net the same name, and
a SPEF node ``net:index`` of such a net reads as a pin of the instance of
that name. So the nets were routed, but their parasitics were dropped::

   [WARNING STA-1652] r8.spef line 1095150, pin bus_clk_delay_015893:293 not found.
   FAIL parasitics SS: 1271 of 3211 clock nets have no parasitics from extraction

Fix (commit 4118bb7): the tree and the balancing name their nets
``*_net_N``. The detailed-route and routed-repair stages rename any net that
still shares a name with an instance before they extract (1,390 on R8). The
stage hashes of R8's earlier stages were written again for the new flow
without running them, since the net names are the only difference. After
the rename, the skew check read all 3,211 clock nets with parasitics.

Sign-off
~~~~~~~~

``SIGNOFF FAIL``, 24 passed. IR drop and hold now pass, and only one setup
endpoint misses::

   PASS  ir: 1.67% (11.7 mV), new grid
   fail setup/func/SS: -0.012423 ns, tile_tdata[4] to tile_tready_reg/D; 1 of 24900 endpoints miss
   hold: +2.2 ps at FF (func and shift), +31.3 ps at SS
   fail slew/func/SS: 99 pins over; worst bf_out_data[59]_reg/D 0.5195 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.071078 ns (at most 0.0444), u_search.u_kbuf.g_buffer[0].g_row[5].g_part[1].slice[54]/CLK; 64 of 213 port registers over
   fail slew/func/TT: 332.65 ps (at most 60), u_search.u_kbuf.g_buffer[0].g_row[5].g_part[1].slice[46]/CLK; 45 of 11863 pins over
   fail pending/*: nothing fails under the pending row ste:ir: remove the row
   fail record: cell_area_um2 10892 (R7 10581), wire_length_um 7.548e+05, excepted_endpoints 286

Power 151.4 mW on the workload, 66,090 placed cells, 59.7% utilization. The
own skew check (``make skew`` on R8's final database with sign-off's SPEF)
read core_clk 178.4 ps at SS and 138.3 ps at FF (registers -93.4 to +85.0 ps
around their mean at SS; SRAM clock pins 42.6 ps ahead on average), bus_clk
49.5 ps and fab_clk 4.6 ps. That is the third attempt at the skew target:
R6 214.2, R7 198.9, R8 178.4 ps.

Why the flow read the port path better than sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's last figure on R8 was +0.4 ps setup, sign-off's -12.4 ps, on the
same parasitics (the flow's SPEF and sign-off's differ by 24 bytes of
header). One session with the flow's libraries and SS alone read -12.4231 ps
on ``tile_tready_reg/D``, exactly sign-off's figure. The SDC's helper
``at_mean_arrival`` chooses the register nearest the mean arrival at every
loaded corner; with SS and FF loaded, its choice sat about 13 ps off the SS
mean, and every port budget moved with it. Sign-off loads one corner a
session. Fix (commit c2b335f): the flow's sessions choose the register
nearest the SS mean (``flow/lib/design.tcl``); the SDC is unchanged. The
detailed route of R8 then read hold -30.1 ps where it had read -49.3 ps.

The same path shows the cause of the miss: ``tile_tready_reg`` is clocked
at 400 ps at SS, 76 ps ahead of the register mean (476 ps), so the tile input
budget, counted from the mean, leaves it 76 ps less than a register at the
mean would have.

Port registers
~~~~~~~~~~~~~~

A list of sign-off's 213 port registers, rebuilt from the timing paths of
the ports (``port_registers`` in ``flow/route_repair.tcl``), matched its
count. On R8, 35 result-stream registers sat about 52 ps early, and the
early ones group on 28 branches (leaf buffers or clock gates), 33 to 58 ps
early on average. They were balanced on global routes, and detailed routing
moved them.

Clock-pin slew at TT
~~~~~~~~~~~~~~~~~~~~

The 45 pins over 60 ps are kernel-buffer slice registers. The worst,
``slice[46]``, hangs on a BUFx12 at level 3 of its gated branch, with 6 loads
and 55.8 fF; the wire to it adds 113.7 ps and its slew is 342 ps at SS,
though the farthest load of that net is 19.4 um from the driver. The other
slow sinks have the same shape (loads within 20 um, slews of 80 to 176 ps at
SS). A resistive route to single pins in the crowded kernel buffer is the
likely cause; it was not confirmed by reading the routes.

R8b: repair on the routed database, again
-----------------------------------------

R8b takes R8's detailed route (``5_2_droute.odb``) and runs the routing
stages after it with commit ff9e337 (``make finish BUILD=build/r8b``; the
stage hashes of R8's earlier stages were written again for the new flow
without running them, as for R8).

The routed repair now (``flow/route_repair.tcl``):

- reads the SDC with the port budgets counted from the SS mean;
- balances the branches of early port registers with delay buffers in front
  of their leaf buffer or clock gate, on extracted parasitics (74 buffers
  on 28 branches in R8b);
- runs slew repair and setup sizing besides the threshold swaps and hold
  buffers. The resizer stopped with RSZ-0074 on
  ``u_search.u_align.shifted[66]`` while an incremental global route was
  open (twice, the first time after a full new global route), and crashed in
  the router's callback (addDirtyNet) with none. An incremental global route
  started and ended at once, before the placement estimate and the SPEF
  are read, let every repair run.

The routed repair's own lines, then the new detailed route::

   droute (extracted, SS port reference): setup -119.8 ps, hold -30.1 ps
   route repair: 133 cells swapped to a faster threshold      (setup -24.3 ps, tile_tready_reg)
   route repair: 213 port registers of core_clk, 74 delay buffers in front of their branches
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_64967_/Y' and net 'u_search.u_align.shifted\[66\]'
   [WARNING FLW-0058] slew repair stopped: RSZ-0074
   setup sizing: 36 cells (9 up, 27 threshold); 52 hold buffers
   worst slack max 0.0, worst slack min 12.1; 15 slew report lines left
   route repair: 650 cells new, resized or moved; 1111 nets to route again
   reroute: 1473 nets without wires; 0 routing violations, 0 nets breaking antenna rules
   after the new detailed route: setup -11.1 ps, hold +0.5 ps; 9 threshold swaps: setup +0.3 ps

The slew repair stopped on the same net in every variant that ran it after
the threshold swaps. A trial on the same database in which ``repair_design``
was the session's first resizer command mended 48 nets with 50 buffers and
did not stop; after a threshold swap it stopped again (RSZ-0074), and after a
detailed placement it stopped with EST-0104 (inconsistent parasitics state).
The committed stage keeps the order that R8b ran.

Sign-off (``signoff run signoff/ste.toml -D build=build/r8b --record``):
``SIGNOFF FAIL``, 24 passed; open slack, clocks and electrical; failed ir
only on the stale pending row of IR drop. Against R8::

   setup/func/SS      +0.3 ps      (R8 -12.4 ps, 1 endpoint)    pass
   hold/func/FF       -4.7 ps, 1 endpoint, scan_in[1] to kernel-buffer slice[62]/SI   (R8 +2.2 ps)
   port_skew/SS       70.7 ps, 45 of 213 over      (R8 71.1 ps, 64 of 213)
   clock slew/TT      326.8 ps, 43 pins            (R8 332.7 ps, 45 pins)
   slew/func/SS       96 pins, worst 531 ps at bf_out_data[59]_reg/D   (R8 99 pins, 519 ps)
   drop               1.63% VDD, 1.69% VSS         (R8 1.67%)
   power              151.5 mW; 66,171 placed cells, 59.7% utilization

The hold miss is the scan input of chain 1, whose capture clock arrives 75 ps
after the register mean at FF; the repair's 12 ps margin was judged on
placement estimates. The slew misses are the same kind of nets as in R8:
their repaired versions were judged on placement estimates and came out
longer from the detailed router.

Own checks on R8b: skew FAIL (core_clk 176.3 ps at SS, 134.8 ps at FF;
bus_clk 54.3 ps, fab_clk 4.2 ps), SLVT PASS (5.86%), layers PASS (52.99% at
the floorplan, 59.22% final, no wire or pin above M7), scan PASS (17
chains, 11,861 flops, 2 lock-up latches), reset-x PASS.

R8b is the base revision of release 1.0 and the base of the ECO run E8b
(``eco_r8b.rst``).

R8c: slew repair first (after release 1.0)
------------------------------------------

R8c takes R8's detailed route again and runs the routing stages after it
with the routed repair of commit 5cae315, in which the slew
repair is the session's first resizer command and the fill is removed and
the new cells legalised only after the last one (8 threads)::

   repair_design: 48 slew violations, 4 resized, 50 buffers in 48 nets
   route repair: 80 cells swapped to a faster threshold      (setup -24.3 ps, tile_tready_reg)
   route repair: 213 port registers of core_clk, 74 delay buffers in front of their branches
   setup sizing: 6 cells; 210 hold buffers; worst slack max 0.1, min 12.1; 5 slew report lines left
   route repair: 986 cells new, resized or moved; 1804 nets to route again
   reroute: 0 routing violations, 0 nets breaking antenna rules; setup -13.5 ps, hold +0.1 ps; 13 swaps: setup +1.2 ps

Sign-off (``signoff run signoff/ste.toml -D build=build/r8c``):
``SIGNOFF OPEN``, 26 passed; open slack, clocks, electrical. Against R8b::

   setup/func/SS      +1.1 ps                    (R8b +0.3 ps)
   hold/func/FF       -5.9 ps, 1 endpoint, the same scan_in[1] path   (R8b -4.7 ps)
   slew/func/SS       12 pins, worst 348 ps at a kernel-buffer clock gate's ENA   (R8b 96 pins, 531 ps)
   clock slew/TT      334.1 ps, 42 pins          (R8b 326.8 ps, 43 pins)
   port_skew/SS       70.3 ps, 45 of 213         (R8b 70.7 ps, 45 of 213)
   drop               1.64% VDD, 1.71% VSS; power 151.5 mW; 66,234 placed cells

R8c is not the base of release 1.0. After it was recorded, the own checks
were run on it (``make skew`` on sign-off's SS SPEF, ``make slvt``, ``make
layers``, ``make scan``, ``make reset-x``)::

   FAIL core_clk skew SS: 176.6 ps over 11488 sinks with 14 SRAM clock pins (limit 80 ps)
   FAIL core_clk skew FF: 135.1 ps over 11488 sinks with 14 SRAM clock pins
   INFO core_clk registers SS: 11474 registers from -92.3 to +84.2 ps around their mean of 487.6 ps
   INFO core_clk SRAM clock pins SS: 14 pins from -60.9 to -12.4 ps of the register mean, -42.8 ps on average
   PASS bus_clk skew SS: 48.8 ps; PASS fab_clk skew SS: 4.2 ps (and at FF 48.5, 4.7 ps)
   PASS slvt: 3806 of 66234 standard cells are SLVT (5.75%), limit 25%
   layers status 0 (utilization, pin sides, macro orientation, layers all PASS)
   scan: 17 chains, 11861 scan flops in chains, PASS
   reset-x: unknown samples 0, PASS

and the pin ECO was run on it (E8c, ``eco_r8b.rst``).

Kernel-buffer clock leaves in R8c
---------------------------------

The 42 clock pins over 60 ps at TT in R8c's sign-off were read on its
final database with sign-off's TT SPEF (a scratch session; 40 of them are
kernel-buffer slice registers, 2 SAD lane registers behind their lane's
clock gate).
Every one hangs on a leaf of a slice clock gate's tree, named
``clknet_3_N_0_...slice_clk``: the tree builder made no sink clusters
below the gates (its sink clustering named the ungated leaves
``clknet_*_leaf_*``), and each gate's eight leaves took their registers by
the tree's topology. On the clock-tree database the worst leaves drove 5 to
13 registers spread over up to 80 by 45 um, interleaved with the other
leaves of their gate; the worst, ``clknet_3_6_0_...g_row[5].g_part[1]``, had
6 registers from x 88 to 163 um. Routed, those leaf nets carried 100 to 275
um of wire, most of it on M2 and M3 (for example 41.8 um of M2 and 56.0 um
of M3 on one leaf), while the gate's inner net ran on M4 to M7 with under
2.5 um of M2 and M3: the clock layer range (M4 to M7) binds only the
tree's inner nets in the global router (``isNonLeafClock``), and leaf nets
take the signal range. The slow leaves also set the skew: within one
gate's branch, the balancing on the 92nd percentile leaves the registers of
the fast leaves early (-92.3 ps) and those of the slow ones late (+84.2
ps).


Port registers in R8c
---------------------

Read on R8c's final database with sign-off's SS SPEF (a scratch session,
the flow's own procedures): of the 213 core port registers, 2 were more
than 44.4 ps ahead of the register mean (kernel-buffer slices 54 and 31 of
``g_buffer[0].g_row[5].g_part[1]``, -75 ps) and 43 after it, all but two of
those the loader's tile input registers ``ld_kb_data[*]``, +52 to +67 ps.
Their clock paths run through two ``port_clock_delay`` buffers of the
routed repair, in front of ``clkbuf_4_5__f_core_clk_regs``. That buffer
drives five leaves and one register directly, ``ld_kb_data[50]``, a port
register; for that register the branch input was the inner buffer, and the
bound on its delay counted only the registers whose branch input it was,
so the buffers for one early register delayed the five leaves below it.
The tree stage's and the global-route stage's ``balance_branches``
(``flow/lib/clocks.tcl``) take branch inputs the same way and have the same
flaw; it is not mended there (see the README).

Commit b5552ed bounds a branch's delay by the latest register in the whole
fan-out of its input, and gives a port register that is still more than
20 ps early delay buffers at its own clock pin. A probe of the routed
repair on R8c's detailed route (a scratch copy of the stage, cut after the
port balance): 72 buffers in front of 29 branches, 10 in front of 3
registers, and 2 port registers over 44.4 ps from the mean at SS in the
flow's reading (the late kernel-buffer slices 62 and 48 of
``g_buffer[1].g_row[15].g_part[1]``, +59 and +61 ps), against 45.

Port budget reference
---------------------

Sign-off loads one corner a session and counts the port budgets from the
register nearest that corner's mean on the final parasitics: on R8c,
``u_search.sad[169]/CLK`` at SS and ``u_search.row_low[169]/CLK`` at FF.
The flow's stages read the constraints once on loading, before any
parasitics, and took ``u_search.stage_subpass[4]/CLK``. On R8c's final
database with sign-off's SPEF (scratch session ``read_constraints_at``),
the one hold miss, ``scan_in[1]`` to slice 62's SI pin, read at FF::

   reference chosen on loading            +15.0 ps
   reference nearest the SS mean (sad)    -12.6 ps
   reference nearest the FF mean          -5.9 ps    (sign-off: -5.9 ps)

so the flow saw no miss where sign-off saw one. From commit 8b40465 the
routing stages read the constraints again once they have parasitics, at SS
for setup repair and at FF for hold repair and the hold figures.

R8d: port balance over the whole fan-out, hold at the FF reference
------------------------------------------------------------------

R8d takes R8's detailed route again (as R8b and R8c) and runs the routing
stages of commit b5552ed (8 threads): the constraints are read again at SS
after the parasitics, the port balance counts the whole fan-out of a
branch input and delays what stays early at the register itself, and hold
is repaired with the port budgets of sign-off's FF session::

   repair_design: 48 slew violations, 4 resized, 50 buffers in 48 nets
   route repair: 79 cells swapped to a faster threshold
   route repair: 213 port registers of core_clk, 72 delay buffers in front of their branches, 10 in front of 3 registers
   hold at FF with the FF session's reference: 189 endpoints, worst -30.1 ps (kernel-buffer SI pins); 235 buffers; +12.1 ps
   route repair: 1098 cells new, resized or moved; 1971 nets to route again
   reroute: 0 routing violations, 0 nets breaking antenna rules
   reroute: hold at FF -3.3 ps (TNS -3.3 ps, u_search.token_shift[0] to u_search.u_kbuf.walk_band_row[4]/SI); setup +0.3 ps after 13 swaps

Sign-off (``signoff run signoff/ste.toml -D build=build/r8d``):
``SIGNOFF OPEN``, 26 passed; open slack, clocks, electrical::

   setup/func/SS      +0.3 ps
   hold/func/FF       -3.3 ps, 2 endpoints (token_shift[0] to walk_band_row[4]/SI, and ld_kb_data[31]/SI at -0.04 ps); the flow read the same -3.3 ps
   port_skew/SS       65.0 ps, 2 of 213 (late slices 48 and 62 of g_buffer[1].g_row[15].g_part[1])   (R8c 70.3 ps, 45 of 213)
   clock slew/TT      329.6 ps, 45 pins                   (R8c 334.1 ps, 42 pins)
   slew/func/SS       33 pins, worst 339 ps at a kernel-buffer clock gate's ENA   (R8c 12 pins)
   drop               1.64% VDD, 1.72% VSS; power 151.5 mW

The flow now reads hold at FF as sign-off does. The new detailed route of
every net still moved that one scan hop by 15 ps after the routed repair
had left it at +12.1 ps, so the last misses need a repair that does not
lay every net again (R8e). The slew misses at SS, all between 320 and 340
ps, came back from 12 to 33 with the route of 1,971 changed nets; the
routed repair's slew repair judges on placement estimates with no margin.

R8e: hold patch on the routed database (not kept)
-------------------------------------------------

R8e tried to mend R8d's last hold misses without laying every net again,
as the ECO lays its hold buffers: ``flow/hold_patch.tcl`` on R8d's routed
database (extraction, the constraints of sign-off's FF session, one
``BUFx2_ASAP7_75t_R`` at a time in front of each endpoint under 5 ps at FF,
kept only where setup at SS keeps 10 ps), then ``flow/hold_route.tcl`` in a
session of its own (the buffers placed beside their pins, only they
legalised, only their nets without wires, global route, fill, detailed
route)::

   hold patch: 6 endpoints under 5.0 ps at FF
   hold patch: u_search.u_kbuf.walk_band_row[4]/SI -3.3 ps -> 9.1 ps at FF with 1 buffers
   hold patch: ld_kb_data[31]/SI -0.0 ps -> 11.2 ps at FF with 1 buffers
   hold patch: u_search.u_kbuf.g_buffer[1].g_row[12].g_part[1].slice[44]/SI 2.2 ps -> 14.4 ps at FF with 1 buffers
   hold patch: sb_addr[22]/D 4.3 ps -> 15.0 ps at FF with 1 buffers
   hold patch: u_search.u_kbuf.g_buffer[1].g_row[15].g_part[1].slice[62]/SI 4.5 ps -> 9.9 ps at FF with 1 buffers
   hold patch: u_search.u_kbuf.g_buffer[0].g_row[8].g_part[1].slice[44]/SI 4.6 ps -> 16.2 ps at FF with 1 buffers

The route of the patch did not close, in three tries:

- In the session that had extracted and timed the database, the detailed
  route met 1.18 million violations at 30% of its first pass and was
  stopped. In a session of its own, as in the ECO, the first pass stayed
  at a handful.
- Ten minutes in, the router stopped on two scan-enable pins of untouched
  kernel-buffer slices without an access point (DRT-1231). The script
  then removed those two nets' wires and routed again.
- That route ended after 57 passes with 16 shorts, all between nets the
  patch had not touched or the two freed nets (for example 10 on M6 at y
  7.94 um between ``net17987`` and its neighbours), and the stage stopped
  on them (FLW-0062).

Neither script is called by ``make route``; the base of the records stays
R8d. Routing the six buffers inside the new detailed route of every net,
as the routed repair does, or freeing only the pins that lack access
rather than whole nets, are the next things to try.

R9b: gated leaves by place and split, the whole back end
--------------------------------------------------------

R9b takes R8's synthesis, floorplan and placement (the flow's stage hashes
rewritten for the new scripts, whose earlier stages they do not change) and
runs every stage from the tree on with the flow of commit b5552ed (7
threads, beside other runs). Run R9, the same without the leaf split
(commit 8b40465), was stopped in its global-route stage to make room for
R8d. The tree stage::

   leaf regrouping: 47 gated leaf groups dealt out again, 3671 registers moved to another leaf, widest leaf 117.1 um -> 101.2 um (x plus y), leaves over 40 um 377 -> 361
   leaf splitting: 513 gated leaves added, every gated leaf within 40 um or at two registers
   leaf placement: 1811 leaf buffers at the median of their registers, 1277 of them moved over 10 um
   clock pin slew: 4 drivers upsized in 2 rounds, 3 clock pins still over 50 ps at SS     (R8: 72 drivers, 25 pins)
   after repair core_clk: 11488 registers, mean 427.9 ps at SS, earliest -41.5, latest +81.4   (R8: -55.5, +89.8)

Global-route stage (163 minutes): first route setup -247.3 ps, hold
-112.8 ps; after the last repair setup -77.8 ps, hold -37.3 ps, no overflow
(R8: -95.0 ps, -33.3 ps). Detailed route 45 minutes. Routed repair: 47 slew
violations (39 buffers), 37 threshold swaps, 100 port-register delay
buffers in front of branches and 8 in front of 3 registers, hold at FF with
the FF session's reference (262 endpoints, 44 buffers, +12.0 ps); the new
detailed route: 0 violations, hold +1.5 ps at FF, setup -21.2 ps before and
+0.7 ps after 23 threshold swaps.

Sign-off (``signoff run signoff/ste.toml -D build=build/r9b``): ``SIGNOFF
FAIL``, 27 passed. Setup (+1.9 ps at SS) and hold (+1.5 ps at FF, func and
shift) pass, and the one failed item of the slack check is the pending
rule: "nothing fails under the pending row ste:slack: remove the row". The
row has since been removed. Open::

   clock slew/TT      93.0 ps, 5 of 11863 pins (kernel-buffer slices)          (R8d 329.6 ps, 45 pins)
   port_skew/SS       core_clk 55.7 ps, 4 of 213; bus_clk 56.8 ps against 50 ps, 1 of 258 (u_pass.u_bus_rst_sync.stage1_q)
   slew/func/SS       52 pins, worst 453.5 ps at clkbuf_3_7_0_...g_buffer[0].g_row[1].g_part[1].slice_clk/A   (R8d 33 pins, 339 ps)
   drop               1.77% VDD, 1.77% VSS; power 151.6 mW; cell area 10,978 um2

Own skew check (sign-off's SS SPEF): core_clk 193.7 ps at SS, 172.5 ps at
FF (registers -71.8 to +110.3 ps around the mean at SS; latest
``g_buffer[0].g_row[1].g_part[1].slice[13]``; SRAM pins 66.9 ps ahead on
average); bus_clk 63.6 ps and fab_clk 4.1 ps pass.

The leaf split cured the slow leaf wires but doubled the leaf buffers on
each gate's inner net, which no step resizes: the worst slew is now at
those leaf buffers' inputs, and the registers below them are the latest.
The next step is to size or buffer the gates' inner nets after the split
(the tree stage's clock-pin slew step only looks at register pins). The
own checks other than skew, and the ECO, were not run on R9b.
