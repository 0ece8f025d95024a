Run R18: both revisions signed off from a clean checkout
========================================================

R18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 4c42927, with an empty HOME, no build folder and the locked limits
beside the clone, so that ``lock`` is judged. 4c42927 holds the RTL of
1315134 (stream handshakes gated by the core reset), the flow without the
``bus_clk`` port chain, the own checks on the ECO revision, and the routed
repair of b578b34, which splits register and SRAM clock pins off a leaf net
whose driver is at the largest size.

R17b ran beside it at low priority: R17's clone and build folder moved to
the same commit, so that the stages up to the detailed route were skipped
by their content hashes and the routed repair onward ran again. It was
meant to show the routed repair's effect about 1.5 hours before R18, and it
found the ECO miss described below.

Base
----

R18 repeated R17's figures stage by stage up to the detailed route (same
placement database, same tree-stage and global-route figures; the later
databases are not byte-equal), and from the routed repair on it repeated
R17b's log lines and sign-off figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - R18 (8 threads, R17b and CI beside it)
     - R17 (for comparison)
   * - synthesis, floorplan, placement
     - 51 s, 77 s, 716 s
     - 45 s, 70 s, 564 s
   * - clock tree
     - 864 s
     - 821 s
   * - global route with repair rounds
     - 5,369 s; first route setup -117.9 ps, hold -52.5 ps; after the last
       repair -25.1 ps and -15.2 ps, no overflow
     - 4,538 s, same figures
   * - detailed route, routed repair
     - 1,712 s, 384 s; 184 split buffers, 6 clock drivers upsized
     - 1,493 s, 424 s; no split buffers
   * - new detailed route and swaps, patch, patch route, patch swaps
     - 1,589 s (3 swaps), 397 s (20 cells), 1,607 s, 262 s
     - 1,749 s (9 swaps), 369 s (29 cells), 1,674 s, 234 s
   * - clock trim
     - 294 s; 153 swaps, spread 117.4 to 69.7 ps at SS, 86.5 to 66.3 ps at
       FF; setup +1.7 ps, hold -4.2 to +2.0 ps on its own timing
     - 257 s; 174 swaps, 114.5 to 69.9 ps and 91.9 to 69.9 ps

The routed repair's clock lines::

   clock nets on the detailed routes: 3 leaf nets over 55 ps at SS (worst 108.3), 48 inner nets over 120 ps (worst 261.3)
   route repair: 6 clock drivers upsized, 184 split buffers added
   clock nets after the repair: 0 leaf nets over 55 ps at SS (worst 48.6), 1 inner nets over 120 ps (worst 182.0)

``signoff run signoff/ste.toml --record -D build=build/ste`` ended
``SIGNOFF PASS ste: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The base views were written 3 h 45 min after the
start and the base sign-off ended at 4 h 3 min. Clock-pin slew at TT
is 49.88 ps (R17: 107.41 ps). The own checks in the same command all
passed: skew core_clk 69.7 ps at SS and 66.3 ps at FF, bus_clk 11.6 and
17.3 ps, fab_clk 3.9 and 4.3 ps; SLVT 3,468 of 64,179 cells (5.40%);
layers (53.00% at the floorplan, 59.12% final, pins on their sides,
nothing above M7); scan (17 chains of 725, 726 and 259 flops, 0
mismatches); four-state reset (0 unknown samples); views read back.

Hold at FF is +2.0 ps, on ``u_search.kernel_row[30]/D`` from a kernel
buffer slice (R17: +5.9 ps). The patch found 24 endpoints under its 5 ps
hold margin and left 9 of them, all ``kernel_row`` bits, without a buffer,
because a buffer would have cost their setup at SS (12 to 21 ps left). The
trim then lifted hold from -4.2 to +2.0 ps on its own timing, which
sign-off read the same.

ECO
---

In R17b the ECO scripts of 4c42927 ran on this base (R17b's base sign-off
figures equal R18's) and sign-off failed on one endpoint::

   FAIL  slack        35 of 36 items passed, 322 s
           fail setup/func/SS: -0.000629 ns (at least 0), tile_tdata[4] to u_loader.tile_tready_q/D; 1 of 24900 endpoints miss, by 0.000629 ns in all
   SIGNOFF FAIL ste_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the own checks on the ECO database too
(disturbance 333 of 64,179 cells, 0.52%). The path has the 50% tile
budget of the ECO, and its capture register is clocked 73 ps before the
register that the port budgets count from. The ECO's routed repair had
read it at -0.7 ps after its threshold swaps, and a pin swap judged on
estimates took it to +0.3 ps, with no margin::

   routed ECO setup endpoint u_loader.tile_tready_q/D, round 0: -0.7 -> 0.3 ps extracted with the estimated gain

Commit f38072e gives the routed repair a goal of +3 ps and lets each round
size up the logic cells of the worst path, judged on the extracted
parasitics, after the port input buffer. On a copy of R17b's routed ECO
database it sized 4 cells and reached +10.4 ps on its own timing::

   path cell _80593_ sized up from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL for u_loader.tile_tready_q/D: -0.7 -> 0.5 ps
   path cell rebuffer22606 sized up from BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL for u_loader.tile_tready_q/D: 0.5 -> 1.0 ps
   port buffer input10254 sized up to BUFx12f for u_loader.tile_tready_q/D: 5.2 -> 10.2 ps
   routed ECO setup endpoint u_loader.tile_tready_q/D, round 1: 10.4 ps extracted

The same ECO part with f38072e on a copy of R17b's builds (the ECO route
stage skipped by its hash, ``eco/eco_finish.tcl`` and the route of the
changed nets run again, then ``signoff run signoff/ste_eco.toml`` without
``--record``) passed every check but ``record``, which compared the new
figures with E11b's in ``runs/signoff.csv``. Slack at SS read +1.5 ps on
the same path, not the +10.4 ps of the script's own timing. The second
round's gains were read on the worst path under estimates, which started
at another tile port, and the extracted worst path through
``tile_tdata[4]`` gained only the first round's sizing. The bookkeeping of
the routed repair therefore overstates a gain when the worst path changes
between rounds.

R18's clone was moved to f38072e at 05:32, while its base own checks ran
and before its ECO stages began (the ECO route stage started at 05:33).
f38072e changes ``eco/eco_finish.tcl`` and ``eco/route_fix.tcl`` only,
which no base stage and not the ECO route stage read, so R18 is the
``make signoff`` of f38072e as a clean clone would run it.

R18's ECO part then ran on its own base: the ECO route stage (3,294 s),
the finish with the same four sizings as on R17b, views and read-back, and
``signoff run signoff/ste_eco.toml --record``, which ended ``SIGNOFF PASS
ste_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record`` with the same figures as the trial on R17b: setup +1.5 ps at SS
(``tile_tdata[4]`` to ``u_loader.tile_tready_q/D``), hold +1.7 ps at FF
(``kernel_row[30]``), clock-pin slew 49.84 ps at TT, 150.87 mW, drop
1.43%, 64,430 placed cells. The own checks on the ECO database all passed:
skew core_clk 71.6 ps at SS and 67.2 ps at FF, bus_clk 11.8 and 17.7 ps,
fab_clk 3.2 and 3.6 ps; SLVT 3,493 of 64,430 cells (5.42%); layers with
the ECO pin sides (59.20% final, nothing above M7); scan (17 chains, 0
mismatches); disturbance 336 of 64,179 cells (0.52%), no clock cell
changed, one register moved on its own leaf. ``make signoff`` ended with
status 0 after 22,272 s (6 h 11 min).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R17 (1315134)
     - R17b ECO (4c42927)
     - R18 (f38072e)
   * - base clock-pin slew at TT
     - 107.41 ps, FAIL
     - 49.88 ps
     - 49.88 ps
   * - base setup at SS; hold at FF
     - +3.4; +5.9 ps
     - +1.7; +2.0 ps
     - +1.7; +2.0 ps
   * - ECO setup at SS; hold at FF
     - +2.5; +2.6 ps
     - -0.6 ps, FAIL; +1.7 ps
     - +1.5; +1.7 ps
   * - sign-off
     - both FAIL (clocks)
     - base PASS, ECO FAIL (slack)
     - both PASS

Not done
--------

- The ECO's hold at FF is inherited from the base (+2.0 ps), below the 4 to
  6 ps that flat chip timing may take from a block.
- The base's other setup paths at SS are within 2 ps of zero (+1.7 ps on
  ``kernel[56]`` to ``negative[7]`` of lane 4).
