Closure of the base revision (R7 and R8)
========================================

R6 failed sign-off on setup, hold, clock-pin slew, skew, port skew, slew on
long nets, unbuffered ports, the domain of one scan output and IR drop. We
read each class at its cause in R6's databases and scratch runs, changed the
flow, and took the changes through R7 (a trial of the routing stages) and R8
(every change). The figures of both runs are in ``index.rst``.

Clock tree
----------

R6's worst clock pins sat on leaf nets of the kernel buffer. A typical one,
read with sign-off's SPEF at SS::

   clkbuf_3_1_0_..g_row[15].g_part[0].slice_clk/Y (BUFx24)   slew  16.8 ps
   ..g_row[15].g_part[0].slice[5]/CLK                         slew 291.9 ps, wire 96.9 ps
   net: 10 loads, wire 36.6 fF, driver at (65, 66), registers at x 7 to 36

The leaf buffer stood 30 to 60 um from its registers, and routing such a net
took about 200 um of wire. Two placements caused it. The placer weighs no
clock net, so each slice's clock gate stood beside its enable logic in the
south-west corner, up to 150 um from its 64 registers, and the tree builder
put leaf buffers on branch points inside SRAMs or full regions, from where
legalisation moved them far away. Smaller leaf clusters alone changed
nothing (12 in 25 um and 8 in 20 um both left 1,748 clock pins over 60 ps at
SS on placement parasitics).

The tree stage now moves each clock gate to the median of its registers
before the tree is built, builds leaves of 12 registers within 25 um, and
moves each leaf buffer and its dummy load to the median of its registers. On
R6's placement, leaf placement alone took the pins over 60 ps from 1,748 to
18. Clock drivers are no longer upsized past BUFx12, and each SRAM clock
buffer is sized for the pin's 25 fF before its tap is chosen.

The balance of the branches moved between placement and global routes (R7's
tree: register mean 426 ps on placement parasitics, 476 ps on global routes,
and kernel-buffer branches up to 150 ps after the mean). The routing stage
therefore balances again on the first full global route: early branches get
delay buffers, late ones are hung on an earlier tap of the tree within 60 um,
and the SRAM pins are brought to 30 ps ahead of the register mean.

Routing and repair
------------------

R7 took the repair rounds that end in a full global route through detailed
routing. Setup on each full global route read::

   global route: overflow 0, setup -233.1 ps, hold -113.7 ps
   global route after repair round 1: overflow 0, setup -96.7 ps, hold -52.2 ps
   global route after repair round 2: overflow 0, setup -384.6 ps, hold -43.8 ps
   global route after repair round 3: overflow 0, setup -56.5 ps, hold -43.9 ps

A round does not converge by itself, because every full global route lays
the clock nets and the long nets afresh. After detailed routing, R7 read
-61.7 ps setup and -54.2 ps hold on its SPEF. The routing stage now ends
with one more repair on the last full route and an incremental route of the
changed nets, with 16 ps of hold margin on global routes.

The new stage on the routed database reads extracted parasitics for each
corner, swaps thresholds for setup (no wire changes), inserts hold buffers
with 6 ps of margin, routes their nets globally, and lays every net again
along its guide. Three ways of routing the changes failed on R6 and R7 before
this one: an incremental global route of 5,000 changed nets had not ended
after 40 minutes, new guides for every net over the old wires gave two
million shorts, and the old wires with new guides for the changed nets gave
a million. Slew repair and gate cloning stay in the routing stage, because
the resizer stopped on a net whose stored guides reached one pin of five
(RSZ-0074).

Grid
----

R6's drop built up in three parts at ``u_search_h0_b3``: 5.8 mV along M8 to
M9 straps up to 11 um away, 14.5 mV in only four M5 to M8 stacks per net
(about 2.9 mA each), and 9.8 mV along the 0.12 um M5 straps. Two SRAMs had
lost a strap pair in the halo of their abutting neighbour, and the row above
the search row missed its rail vias. M8 and M9 now repeat every 10.8 um, the
core grid stops 1 um from SRAM tops and bottoms, and the memory straps start
2.3 um in. On R6's routed database with only the grid rebuilt, sign-off's
``ir`` check read 1.98% on VDD and 2.14% on VSS.

.. image:: img/ir_drop_r6.png
.. image:: img/ir_drop_new.png

Ports, scan and shift
---------------------

Every signal port gets a buffer at placement (R6 had 30 ports without one).
Each core chain now starts and ends on a core_clk flop: the stitch moves the
first and last core unit of a chain to its ends. The shift constraints drop
hold checks into D pins from the other of core and fabric, since D is not
stored while shifting. With that, R6's shift-mode hold miss of -101.1 ps
(fabric to core D pins) left the report, and the worst shift miss was the
same SI path as in functional mode. The scan simulation now changes every
functional input on every cycle while shifting, and passed on R6's netlist.

R7
--

R7 ran placement and detailed routing with the committed stages of commit
7723a6d. Its clock stage was an earlier state: leaves of 12 registers within
25 um with leaf placement, but no clock-gate placement, and SRAM clock
buffers sized before they were connected, so all fourteen came out as BUFx2.
Its routing stage ran three repair rounds ending in a full global route,
without the clock balance on global routes and without the last repair. The
repair on the routed database and the new detailed route were run by
scratch scripts that do what ``route_repair.tcl``, ``reroute.tcl`` and
``swap.tcl`` of commit 02c5427 do; the committed stages have not run as one
``make route`` yet. Its floorplan has R6's grid.

.. list-table:: R7 after each step (flow's own SPEF at SS and FF, then sign-off)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - last full global route
     - -56.5
     - -43.9
   * - detailed route
     - -61.7
     - -54.2
   * - 149 threshold swaps
     - +0.1
     -
   * - 793 hold buffers, every net routed again
     - -0.2
     - -1.9
   * - 2 threshold swaps
     - +0.6
     - -1.9
   * - sign-off
     - -13.9 (13 endpoints)
     - -7.1 (45 endpoints)

Sign-off ended ``SIGNOFF FAIL``, 23 passed, with these open::

   fail setup/func/SS: -0.013909 ns, u_banks.u_search_h0_b0.u_macro/rd_out[36] to u_search.row_low[164]/D; 13 of 24902 endpoints miss
   fail hold/func/FF: -0.007073 ns, sb_addr[0]/QN to u_banks.u_search_h1_b0.u_macro/addr_in[0]; 45 of 24891 endpoints miss
   fail slew/func/TT: 139.83 ps (at most 60), u_search.u_kbuf.g_buffer[0].g_row[7].g_part[1].slice[59]/CLK; 36 of 11865 pins over
   fail port_skew/func/SS/core_clk: 0.059322 ns (at most 0.0444); 2 of 212 port registers over
   fail slew/func/SS: 208 pins over; worst bf_out_data[92]_reg/D 0.507 ns (at most 0.32)
   fail drop/VDD: 4.2954 % (at most 2.5), 30.1 mV at u_banks.u_search_h0_b3.u_macro

Crossings failed only because the pending row of R6's chain-end fault had
nothing left under it. The own skew check read 198.9 ps for core_clk at SS
(registers -52.1 to +115.6 ps around their mean, latest
``u_search.kernel_row[64]``), against 214.2 in R6.

The flow's own figures on the final database (+0.6 ps, -1.9 ps) were 14 and
5 ps better than sign-off's, which reads the same extraction one corner a
session. The remaining slew misses lie on pass-through and long nets whose
routes grew after the last slew repair on global routes; the routed repair
does not resize or rebuffer, since the resizer stopped there on a stored
guide that reached one pin of five (RSZ-0074).

What was not done: R7 has no ECO run, and R8 had not left global routing
when this record was written.

R8
--

R8 (commit ea044aa for the routing stage, with the placement and tree of
the same flow) carries the new grid, clock-gate placement, SRAM clock
buffers sized after they are connected, and the clock balance on global
routes. It reached detailed routing in this session and was still in the
repair on the routed database when the session's runs ended, so it has no
sign-off. Its figures so far::

   clock gate placement: 144 gates at the median of their registers
   core_clk after balancing: 11474 registers, mean 429.1 ps at SS, earliest -32.0, latest +70.2   (placement parasitics)
   core_clk on global routes: 11488 registers, mean 485.9 ps at SS, earliest -78.0, latest +128.6
   core_clk balancing: 800 delay buffers in 6 rounds, target 540.8 ps at SS
   SRAM clock pins: 42 delay buffers in 5 rounds   (pins 15.5 to 37.7 ps ahead of the register mean)
   global route after repair round 1: overflow 0, setup -98.1 ps, hold -54.5 ps
   global route after repair round 2: overflow 0, setup -94.9 ps, hold -40.6 ps
   global route after repair round 3: overflow 0, setup -78.8 ps, hold -37.7 ps
   global route after the last repair: overflow 0, setup -95.0 ps, hold -33.3 ps
   detailed route: 0 violations, 0 nets breaking antenna rules

The balance on global routes lifts the early branches, but the late ones
stay late: the kernel-buffer slice branches arrived up to 128.6 ps after the
register mean on the first global route. We tried to hang them on earlier
taps of the tree; every way of changing their connections (odb, and
``connect_pin`` through the timer) left the parasitics inconsistent for the
next repair (EST-0104), and the run stopped there twice before the step was
taken out. The own skew check on R8's detailed route found 1,271 of its
3,211 clock nets without extracted parasitics, so its figure (204.4 ps at
SS) is not a measurement of R8's tree. The reroute stage lays every net
without wires again, and checks that none is left open, but R8 did not get
that far. Why the detailed route left those clock nets without wires was not
found. (Later found: they had wires; a net named like its driving instance
loses its parasitics when the SPEF is read. See ``closure_r8.rst``.)

Skew is the target missed by three attempts: R6 (upsizing and balancing on
placement parasitics, 214.2 ps), R7 (small leaves placed at their registers,
198.9 ps), and R8 (clock gates placed at their registers and balancing on
global routes; 178.4 ps at SS on its final database, ``closure_r8.rst``).
What limits it is the late kernel-buffer and kernel-row branches, which a
delay buffer cannot make earlier.
