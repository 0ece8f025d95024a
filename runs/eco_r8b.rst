Pin ECO runs E8, E8b and E8c
============================

Each run is ``make eco`` (``eco/eco.tcl`` then ``eco/eco_finish.tcl`` and
``eco/eco_write.tcl``) on a base's final routed database, followed by
``make eco-views``, ``signoff run signoff/ste_eco.toml`` and ``make
disturb``. The ECO moves the 257 ``bf_in_*`` pins to the northern third of
the west edge and the 257 ``bf_out_*`` pins to the northern third of the
east edge in their order, applies the ECO budgets of
``constraints/ste_eco_func.sdc`` and ``ste_eco_shift.sdc``, repairs only the
endpoints that it makes worse than the base, and routes again. The clock
tree, the SRAMs, the outline and every other pin are frozen.

E8: on R8
---------

Base R8 (``closure_r8.rst``), ECO scripts of commit 3c5fda8 started from
commit 4118bb7; its finishing stage ran after commit c2b335f had changed how
the flow's sessions choose the port budget reference. Kept as the record of the first ECO on a base
with the new grid.

- Disturbance (``make disturb``): 269 added, 162 resized, 6 moved, 0
  removed: 431 of 66,090 standard cells (0.65%), no clock cell changed,
  no register on another leaf, no SRAM or other pin moved. PASS.
- Sign-off: ``SIGNOFF FAIL``, 26 passed; failed slack (setup -71.7 ps at
  SS, ``tile_tdata[3]`` to ``tile_tready_reg/D``, 5 endpoints), clocks and
  electrical (87 pins over at SS) inherited from R8, and record (no
  ``ste_eco`` row yet). Hold, IR drop, equivalence, frozen and goals pass.

The ECO flow read ``tile_tready_reg/D`` at -99.8 ps under the 50% tile
input budget before its repair and -62.3 ps after. The cause is in the
base: the register was clocked 76 ps ahead of the register mean, and the
budget counts from the mean. R8b's routed repair moved that branch to the
mean, so the ECO was run again on R8b.

E8b: on R8b
-----------

Base R8b, commit ff9e337 (``make eco BASE=build/r8b ECO_BUILD=build/r8b_eco``,
7 threads). The ECO's own lines::

   bf_ pins: 96.528 to 129.296 um on both edges
   ECO setup endpoint tile_tready_reg/D: -44.0 ps, met in the base
   ECO setup endpoint bf_out_data[127]: -46.9 ps, met in the base      (worst pass-through output)
   budget repair: 1 cells added, 48 resized
   ECO setup endpoint tile_tready_reg/D: -15.2 ps after the repair
   endpoints that the budget repair made worse by over 1 ps: 0
   wires removed from 65961 nets                                        (detailed route of every net)
   bf_ cells swapped to LVT: 83
   setup endpoints of the ECO: 4, threshold swaps for them: 3
   hold endpoints of the ECO: 0; hold buffers: 0
   threshold swaps applied: 86

After routing, the pass-through register met the 55% budgets with 43.2 ps
left on the worst input path and 13.5 ps on the worst output path in the
ECO flow's own reading; sign-off's port budget figures are in the port
budget sheet (``doc/port_budgets.rst``: bf inputs +41.6 ps, bf outputs
+15.0 ps at SS).

Disturbance (``make disturb``, both final databases)::

   INFO standard cells: 66171 in the base, 259 added, 135 resized, 2 moved, 0 removed
   PASS standard cells touched: 394 of 66171 (0.60%, at most 3.0%)
   PASS clock cells: 3282 in the base, 0 changed
   PASS clock sinks: 11877 in the base, 11877 in the ECO
   PASS moved registers: 0 moved, 0 of them off their leaf, 0 sinks on another leaf
   PASS macros: 14 in the base, 0 changed
   PASS pins: 777 in the base, 514 bf_* moved, 0 others changed

Views (``make eco-views``): GDS, abstract, netlist, SDC of both modes,
SPEF and timing models at SS and FF, read back with no error; the SPEF
leaves 888 drivers unannotated, none of them loaded (such as the clock-tree
dummy loads and the unread ``ahb_hwdata`` bits). The abstract puts the ``bf_*`` pins from 96.51 to
129.31 um above the south edge (base: 52.22 to 85.02 um).

Sign-off (``signoff run signoff/ste_eco.toml -D build=build/r8b -D
eco=build/r8b_eco --record``): ``SIGNOFF FAIL``, 26 passed; failed::

   fail setup/func/SS: -0.01319 ns, tile_tdata[3] to tile_tready_reg/D; 1 of 24900 endpoints miss
   fail hold/func/FF: -0.005937 ns, scan_in[1] to u_search.u_kbuf.g_buffer[1].g_row[15].g_part[1].slice[62]/SI; 1 endpoint (and shift)
   fail port_skew/func/SS/core_clk: 0.069704 ns (at most 0.0444); 45 of 213 port registers over
   fail slew/func/TT: 334.96 ps (at most 60), kernel-buffer slice[46]/CLK; 43 of 11863 pins over
   fail slew/func/SS: 83 pins over; worst bf_out_data[60]_reg/D 0.4355 ns (at most 0.32)

Equivalence with the base netlist, frozen (7 items, 514 pin changes
allowed), goals (``eco_touched_pct`` 0.60 against 3.0), IR drop (1.64% VDD,
1.68% VSS), DRC, LVS, routing, power (151.9 mW), crossings and every
function check pass. The clock and hold misses are the base's, kept by the
frozen tree; the tile input miss is the ECO's own, on the path of about
nine cells from ``tile_tdata`` to ``tile_tready_reg``.

The failed classes were then listed in ``signoff/pending`` (rows
``ste_eco:*``), and the same command without ``--record`` ended::

   SIGNOFF OPEN ste_eco (not signed off): 27 passed; open: slack, clocks, electrical

with the record check passing on the figures that the first run wrote.
The own scan check on E8b's netlist passed (17 chains, 11,861 flops), and
the own SLVT check read 5.90%.

E8c: on R8c
-----------

Base R8c (``closure_r8.rst``, routed repair of commit 5cae315), ECO scripts
unchanged since E8b (``make eco BUILD=build/r8c BASE=build/r8c
ECO_BUILD=build/r8c_eco``, 7 threads, started from commit e155cf2; 35
minutes to the routed ECO database, 16 more to the final one). The ECO's
own lines::

   bf_ pins: 96.528 to 129.296 um on both edges
   ECO setup endpoint tile_tready_reg/D: -40.3 ps, met in the base
   ECO setup endpoint bf_out_data[160]: -54.8 ps, met in the base      (worst pass-through output)
   budget repair: 1 cells added, 43 resized
   ECO setup endpoint tile_tready_reg/D: -13.9 ps after the repair
   endpoints that the budget repair made worse by over 1 ps: 0
   wires removed from 66033 nets                                        (detailed route of every net)
   bf_ cells swapped to LVT: 55
   setup endpoints of the ECO: 4, threshold swaps for them: 3
   hold endpoints of the ECO: 1, threshold swaps for them: 0
   hold buffers: 1
   threshold swaps applied: 58

Disturbance (``make disturb``, both final databases)::

   INFO standard cells: 66234 in the base, 260 added, 101 resized, 0 moved, 0 removed
   PASS standard cells touched: 361 of 66234 (0.55%, at most 3.0%)
   PASS clock cells: 3282 in the base, 0 changed
   PASS clock sinks: 11877 in the base, 11877 in the ECO
   PASS moved registers: 0 moved, 0 of them off their leaf, 0 sinks on another leaf
   PASS macros: 14 in the base, 0 changed
   PASS pins: 777 in the base, 514 bf_* moved, 0 others changed

Views (``make eco-views``): read back with no error; the SPEF leaves 888
drivers unannotated, none of them loaded, as in E8b.

Sign-off (``signoff run signoff/ste_eco.toml -D build=build/r8c -D
eco=build/r8c_eco``, without ``--record``, so ``runs/signoff.csv`` keeps
E8b's figures): ``SIGNOFF FAIL``, 26 passed; failed::

   fail setup/func/SS: -0.011259 ns, tile_tdata[1] to tile_tready_reg/D; 2 of 24900 endpoints miss
   fail hold/func/FF: -0.009703 ns, scan_in[1] to u_search.u_kbuf.g_buffer[1].g_row[15].g_part[1].slice[62]/SI; 1 endpoint (and shift)
   fail port_skew/func/SS/core_clk: 0.070401 ns (at most 0.0444); 45 of 213 port registers over
   fail slew/func/TT: 341.66 ps (at most 60), kernel-buffer slice[46]/CLK; 44 of 11863 pins over
   fail slew/func/SS: 11 pins over; worst u_search.u_kbuf.g_buffer[0].g_row[5].g_part[1].slice[46]/CLK 0.351 ns (at most 0.32)
   fail eco_touched_pct: 0.54504, recorded as 0.59845 (within 0.012)

The last line is the record check comparing E8c with E8b's recorded
figures; every other failed item is of a class already on the pending list
(rows ``ste_eco:*``). Equivalence, frozen, goals (0.55% touched), IR drop,
DRC, LVS, routing, power (151.9 mW), crossings and every function check
pass. Against E8b the slew misses at SS fell from 83 pins to 11 (the base's
routed repair, see R8c), setup moved from -13.2 to -11.3 ps on the same
tile input path, and the base's one hold endpoint from -5.9 to -9.7 ps.
The port budget sheet (``doc/port_budgets.rst``) was not measured again on
E8c.

E8d: on R8d
-----------

Base R8d (``closure_r8.rst``), ECO scripts unchanged (``make eco
BUILD=build/r8d BASE=build/r8d ECO_BUILD=build/r8d_eco``, 8 threads, from
commit c4d9ff5; 45 minutes to the final database). The ECO's own lines::

   bf_ pins: 96.528 to 129.296 um on both edges
   ECO setup endpoint tile_tready_reg/D: -42.1 ps, met in the base
   ECO setup endpoint tile_tready: -32.8 ps, met in the base
   ECO setup endpoint bf_out_data[160]: -49.6 ps, met in the base      (worst pass-through output)
   budget repair: 2 cells added, 52 resized
   ECO setup endpoint tile_tready_reg/D: -8.8 ps after the repair
   endpoints that the budget repair made worse by over 1 ps: 0
   wires removed from 66049 nets                                        (detailed route of every net)
   bf_ cells swapped to LVT: 58
   setup endpoints of the ECO: 19, threshold swaps for them: 19
   hold endpoints of the ECO: 0, threshold swaps for them: 0
   threshold swaps applied: 77

Disturbance (``make disturb``)::

   INFO standard cells: 66267 in the base, 260 added, 129 resized, 1 moved, 0 removed
   PASS standard cells touched: 389 of 66267 (0.59%, at most 3.0%)
   PASS disturbance: every check passed (clock cells, clock sinks, moved registers, macros, pins)

Views (``make eco-views``): read back with no error.

Sign-off (``signoff run signoff/ste_eco.toml -D build=build/r8d -D
eco=build/r8d_eco``): ``SIGNOFF OPEN``, 27 passed; open slack, clocks,
electrical::

   fail setup/func/SS: -0.007135 ns, tile_tdata[1] to tile_tready_reg/D; 2 of 24900 endpoints miss
   fail hold/func/FF: -0.002804 ns, u_search.token_shift[0]/QN to u_search.u_kbuf.walk_band_row[4]/SI; 1 endpoint (and shift)
   fail port_skew/func/SS/core_clk: 0.062354 ns (at most 0.0444); 2 of 213 port registers over
   fail slew/func/TT: 340.92 ps (at most 60), kernel-buffer slice[46]/CLK; 42 of 11863 pins over
   fail slew/func/SS: 29 pins over; worst kernel-buffer slice[46]/CLK 0.3505 ns (at most 0.32)

Equivalence, frozen, goals (0.59% touched), IR drop (1.64% VDD, 1.72%
VSS), DRC, LVS, routing, power (151.9 mW), crossings, the record check
(against E8b's figures) and every function check pass. Against E8c: setup
-11.3 to -7.1 ps on the same tile input path, hold -9.7 to -2.8 ps (the
base's scan hop), port-register skew 45 to 2 of 213; slew at SS 11 to 29
pins, as in the base.
