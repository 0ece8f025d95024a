Run R17: a new layout for the gated stream handshakes
=====================================================

R17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 1315134, with an empty HOME, no build folder and the locked limits
beside the clone, so that ``lock`` is judged. 1315134 holds the three
changes that need a new layout:

- ``tile_tready`` and ``res_tvalid`` are their flops gated by the
  synchronized core reset (``rtl/ste_loader.sv``, ``rtl/ste_streamer.sv``),
  so no beat is taken or handed over on the third ``core_clk`` edge after
  ``core_rst_n`` falls. The testbench check that shows the fault came in
  d5e67a5 (``reset_core`` fails on the RTL of 1be216a, passes on 1315134);
  the testbench is not a layout input.
- No delay chain at the ``bus_clk`` port, in the tree stage or in the
  routed repair. The fabric chain stays.
- ``make signoff`` runs skew, SLVT, layers (with the ECO's pin sides) and
  scan on the ECO's final database as well.

Stages
------

On 8 threads, with nothing beside it but the testbench work and one
``.ci/run`` in the first hour.

.. list-table::
   :header-rows: 1

   * - Stage
     - R17
     - R15 (for comparison)
   * - synthesis, floorplan, placement
     - 45 s, 70 s, 564 s; 48,891 synthesized cells
     - 48 s, 61 s, 591 s; 47,901
   * - clock tree
     - 821 s; setup -1.7 ps, hold +2.9 ps
     - 1,024 s
   * - global route with repair rounds
     - 4,538 s; first route setup -117.9 ps, hold -52.5 ps; after the last
       repair -25.1 ps and -15.2 ps, no overflow
     - 8,718 s; -94.9 ps and -21.2 ps
   * - detailed route, routed repair, new detailed route and swaps
     - 1,493 s, 424 s, 1,749 s (9 swaps)
     - 2,008 s, 493 s, 2,027 s
   * - patch, patch route, patch swaps
     - 369 s (29 cells), 1,674 s, 234 s
     - 344 s, 1,636 s, 207 s
   * - clock trim, finish
     - 257 s; 174 swaps, spread 114.5 to 69.9 ps at SS, 91.9 to 69.9 ps at
       FF; setup +3.4 ps, hold +6.2 ps on its own timing
     - 443 s; 189 swaps, 131.5 to 77.7 ps and 94.4 to 76.6 ps

The base views were written 3 h 27 min after the start and the base
sign-off ended at 3 h 41 min (R15: 5 h 22 min).

Base sign-off
-------------

``signoff run signoff/ste.toml --record -D build=build/ste``::

   FAIL  clocks       20 of 22 items passed, 792 s
           fail slew/func/TT: 107.41 ps (at most 60), ld_kb_data[51]/CLK; 3 of 11863 pins over
           fail slew/shift/TT: 107.41 ps (at most 60), ld_kb_data[51]/CLK; 3 of 11863 pins over
   SIGNOFF FAIL ste (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``lock`` among them. Its figures: setup +3.4 ps
at SS, hold +5.9 ps at FF (func and shift), 150.45 mW on the workload at
TT, drop 1.45%, 64,181 placed cells, utilization 59.6%, port-register skew
35.7 ps, mean register clock arrival at SS: core_clk 451.7 ps, fab_clk
390.5 ps, bus_clk 255.5 ps (R11b: 432.0 ps with the port chain).

The final layout, fill hidden, is ``img/final_r17.png`` (``flow/images.tcl``
on a copy of R17's ``6_final.odb``).

Own checks in the same command, all PASS: skew core_clk 69.9 ps at SS and
at FF, bus_clk 13.6 and 19.6 ps, fab_clk 3.9 and 4.3 ps; SLVT 3,577 of
64,181 cells (5.57%); layers (53.00% at the floorplan, 59.12% final, pins
on their sides, nothing above M7); scan (17 chains, 0 mismatches, 11,861
scan flops, 2 lock-up latches); four-state reset (0 unknown samples);
views read back.

The clock-pin slew miss
-----------------------

The three pins are on ``clknet_4_13__leaf_core_clk_regs``, an upper net of
the core tree driven by a ``BUFx16f`` at (165.9, 59.9) um. Besides six
balance buffers and a clock inverter it drives two register clock pins
directly, ``u_search.u_array.g_lane[10].u_lane.quad_en`` at (196.0, 92.6)
um and ``ld_kb_data[51]`` at (142.0, 132.0) um, 75 um from the driver. The
routed repair read the net at 108.3 ps at SS on the detailed routes and
left it, because its driver is at the largest size and the repair split
only inner nets (``clock nets after the repair: 3 leaf nets over 55 ps at
SS (worst 108.3)``). R15's tree had no such net.

The repair now also splits a leaf net whose driver is at the largest size:
the register and SRAM clock pins over the leaf limit get buffers of their
own beside them (commit after 72ce93d). It was tried on R17's detailed
route alone (``flow/route_repair.tcl`` on a copy of ``5_2_droute.odb``, 6
threads), see below; no layout has been built with it.

ECO part
--------

The ECO scripts ran on R17's final database inside the same command, and
``make signoff`` ended after 5 h 23 min (19,373 s) with status 2, because
both sign-offs failed. ``signoff run signoff/ste_eco.toml --record``::

   FAIL  clocks       20 of 22 items passed, 943 s
           fail slew/func/TT: 102.58 ps (at most 60), ld_kb_data[51]/CLK; 3 of 11863 pins over
   SIGNOFF FAIL ste_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The ECO freezes the clock tree, so it keeps the base's three slow pins.
Every other check passed, ``frozen`` and ``lock`` among them: setup +2.5
ps at SS, hold +2.6 ps at FF (thinner than the base's +5.9 ps and the ECO
repair's 6 ps margin; the endpoint was not read), 150.87 mW, 64,433 placed
cells. The ECO's own log reads the tile path into ``u_loader.tile_tready_q/D``
at +10.0 ps after its repair.

Own checks on the ECO's final database, new in this command, all PASS:
skew core_clk 71.5 ps at SS and 69.3 ps at FF, bus_clk 14.3 and 20.0 ps,
fab_clk 3.8 and 4.2 ps; SLVT 3,606 of 64,433 cells (5.60%); layers with
the ECO's pin sides (514 ``bf_`` pins in the northern third, 59.20%
final); scan (17 chains, 0 mismatches); disturbance 349 of 64,181 cells
(0.54%), no clock cell changed, 1 register moved on its leaf.

Not done: the port budget sheet, the integration notes' run table and a
release note were not made from R17, because neither revision is signed
off.
