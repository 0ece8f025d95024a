Runs R11 and R11b: the core clock's skew trimmed by threshold swaps
====================================================================

R11 and R11b take R9f's build (a copy of its folder, so that every stage
hash up to the patch's threshold swaps matches and those stages are
skipped) and run ``make signoff THREADS=8`` in a clone of their commit:
the patch's swaps again (``5_9_patch_swapped.odb``, the same swaps into a
database of a new name), the new clock trim (``flow/clock_trim.tcl``,
``5_10_clock_swaps.txt``), its swaps (``5_route.odb``), the finish, the
views, sign-off and the own checks. Record of R9f: ``closure_r9.rst``.

What R9f left
-------------

R9f signs off (``SIGNOFF PASS ste: 28 passed``), but the project's own
skew check, which reads every sink of a domain with the SRAM clock pins
and without derates, one corner a session, failed::

   FAIL core_clk skew SS: 121.4 ps over 11488 sinks with 14 SRAM clock pins (408.8 to 530.2 ps,
        earliest u_banks.u_search_h0_b1.u_macro/clk,
        latest u_search.u_kbuf.g_buffer[1].g_row[6].g_part[1].slice[2]/CLK), limit 80 ps
   INFO core_clk registers SS: 11474 registers from -62.4 to +53.2 ps around their mean of 477.0 ps
   INFO core_clk SRAM clock pins SS: 14 pins from -68.2 to -14.3 ps of the register mean, -52.5 ps on average
   FAIL core_clk skew FF: 90.5 ps ...

A dump of every core_clk sink on R9f's final database with sign-off's SS
SPEF (arrival, and the cells between the sink and the clock port) read:

- 1,786 leaf nets. The 11 earliest sinks are SRAM clock pins (-68.2 to
  -53.1 ps from the register mean), each behind its own BUFx6f and a
  chain of BUFx2 delay cells; then one leaf of 12 registers (``cmd_kx``,
  -62 ps); then leaves of port and control registers and kernel-buffer
  slices near -46 ps.
- The latest sinks are kernel-buffer slices below their slice clock gates
  (+36 to +53 ps), 2 to 9 registers a leaf.
- Neither end is a few odd sinks: 248 registers lay more than 40 ps ahead
  of the mean and 109 more than 40 ps behind it; the best window of 80 ps
  held 11,161 of the 11,488 sinks.
- Every cell of the core tree was LVT (3,968 cells: 1,403 BUFx8, 1,388
  BUFx2, 710 BUFx16f, 302 BUFx12f, 143 ICGx1, 14 BUFx6f and a few more).

Diagnosis and fix
-----------------

Each tree cell has an RVT and an SLVT twin of the same footprint and pins,
so a swap moves every sink below that cell and changes no wire: the routed
database keeps its routes, and only the GDS changes. The new stage
``flow/clock_trim.tcl`` reads the patched database on extracted
parasitics with SS and FF loaded and chooses swaps one at a time: the
corner whose spread is wider names its sink farthest from the mean; the
cells above that sink that can still move its way are tried in the order
of the room that the other end of their subtree leaves; a swap is kept if
the wider spread shrinks (or stays while that sink moves in by 0.3 ps),
and only while setup at SS and hold over both corners stay at their
values before the trim. ``flow/patch_swap.tcl`` makes the swaps in a
session without the router, as it does for the patch's swaps.

R11 (commit b22709b) judged SS alone, with derates on::

   clock trim: before, spread 127.5 ps (429.2 to 556.7 ps), setup 1.1 ps, hold 4.0 ps; floors 0.5 and 4.0 ps
   clock trim: after 158 swaps, spread 73.9 ps (461.2 to 535.2 ps), setup 1.1 ps, hold 4.0 ps

Its own skew check read 70.4 ps at SS but 76.2 ps at FF: an RVT twin
slows a leaf more, relative to the tree, at FF, and the latest sink at FF
was a slice leaf that the trim had slowed at SS. A scratch reading on the
same layout also showed that the earliest and the latest arrival of one
sink at FF differ (72.9 ps spread of the earliest, 78.7 ps of the latest,
16.4 ps apart at ``u_search.u_array.g_lane[9].u_lane.folded[20]/CLK``;
the cause was not traced), and the own check reads the latest. R11b
(commit e3c9d4c) reads each sink's latest arrival at each corner (the path
iterator gives one path a corner) and divides out the late derate, so its
session's starting figures equal the own check's (121.4 and 90.5 ps)::

   clock trim: before, spread SS 121.4 ps (408.8 to 530.2), FF 90.5 ps (240.0 to 330.4); setup 1.1 ps, hold 4.0 ps; floors 0.5 and 4.0 ps
   clock trim: clkbuf_regs_0_core_clk -> BUFx16f_ASAP7_75t_R refused by timing: setup -1.7 ps, hold 4.0 ps
   ...
   clock trim: no cell moves either end any more
   clock trim: after 144 swaps, spread SS 72.5 ps (439.3 to 511.7), FF 72.7 ps (249.9 to 322.7); setup 1.1 ps, hold 4.0 ps

R11b's 144 swaps: 87 to RVT (41 BUFx8, 30 BUFx2, 11 BUFx6f, 3 BUFx12f,
2 BUFx16f) and 57 to SLVT (37 BUFx8, 14 BUFx12f, 5 BUFx16f, one slice
clock gate ICGx1); 26 of them are the SRAMs' own clock buffers and delay
cells. It stopped short of its aim of 70 ps because the earliest sink, the
SRAM ``u_search_h0_b1``, had no cell left to slow but the trunk, and the
trunk's swaps cost setup (six refused, -1.7 to -2.1 ps). The session's
last hold line (``worst slack min -2.7`` after the constraints are read at
SS again) is the FF corner timed with the port budgets of the register
nearest the SS mean, which the trim had moved; sign-off times FF from the
register nearest the FF mean (+6.3 ps below).

Results
-------

R11b, ``signoff run signoff/ste.toml -D build=build/r11b --record``
(``build/r11b`` is R11b's build folder)::

   SIGNOFF PASS ste: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001128 hold_slack_ns=0.0063 power_mw=151.66

.. list-table::
   :header-rows: 1

   * - Figure
     - R9f
     - R11 (b22709b, SS only)
     - R11b (e3c9d4c)
   * - sign-off verdict
     - PASS, 28 passed
     - PASS, 28 passed (clone, lock not applicable)
     - PASS, 28 passed
   * - setup at SS
     - +1.1 ps
     - +1.1 ps
     - +1.1 ps
   * - hold at FF; TT; SS (both modes)
     - +4.8; +12.3; +19.7 ps
     - +6.3; +14.8; +19.7 ps
     - +6.3; +14.8; +19.7 ps
   * - clock-pin slew at TT (60 ps)
     - 43.4 ps
     - 43.4 ps
     - 43.4 ps
   * - port-register skew at SS, core (44.4 ps); bus (50 ps)
     - 39.3; 42.7 ps
     - 34.7; 42.7 ps
     - 34.6; 42.7 ps
   * - IR drop VDD; VSS (2.5%)
     - 1.77%; 1.77%
     - 1.77%; 1.77%
     - 1.77%; 1.77%
   * - own skew, core_clk at SS; at FF (80 ps)
     - 121.4; 90.5 ps (FAIL)
     - 70.4; 76.2 ps (PASS)
     - 72.5; 72.7 ps (PASS)
   * - core registers around their mean at SS
     - -62.4 to +53.2 ps
     - -37.7 to +32.6 ps
     - -37.8 to +34.6 ps
   * - SRAM clock pins from the register mean at SS (aim -30)
     - -52.5 ps on average
     - -30.5 ps
     - -30.6 ps
   * - SLVT share (own check, 25%)
     - 5.73%
     - 5.83%
     - 5.81% (3,894 of 67,001)

On R11b every other own check passed: layers and floorplan, scan shift
through every chain (chains 0 to 15 of 725 or 726 flops, chain 16 of
259), four-state reset, and the views read back. bus_clk (44.2 ps at SS)
and fab_clk (4.2 ps) were not trimmed. R11's ECO was stopped in its
detailed route to leave memory for R11b's; the ECO on R11b is E11b
(below). R11's build is kept in ``/var/cache/ste-r11`` and R11b's in
``/var/cache/ste-r11b`` on this machine.

E11b: the pin ECO on R11b
-------------------------

E11b is the ECO part of R11b's ``make signoff``: the ECO scripts (``eco/``,
unchanged since commit f50c957, E9n's) on R11b's final database, with its
own route of every net, views and read-back, 4 threads. The ECO freezes
the base's tree, so it keeps the trim's swaps. Its finishing step found
nothing to fix after the route (``path fixes after routing: 0 cells
resized, 0 new cells``) and made 51 threshold swaps (49 ``bf_*`` cells to
LVT, 2 for ECO setup endpoints). In the project,
``signoff run signoff/ste_eco.toml -D build=build/r11b -D
eco=build/r11b_eco --record``::

   SIGNOFF PASS ste_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001976 hold_slack_ns=0.007101 eco_touched_pct=0.55223 power_mw=151.98

.. list-table::
   :header-rows: 1

   * - Figure
     - E9n (on R9f)
     - E11b (on R11b)
   * - setup at SS
     - +0.2 ps (a search-array path)
     - +2.0 ps (``tile_tdata[0]`` to ``tile_tready_reg``, 50% tile budget)
   * - hold at FF; TT; SS
     - +4.0; +8.1; +15.0 ps
     - +7.1; +15.8; +11.8 ps
   * - clock-pin slew at TT
     - 44.2 ps
     - 44.5 ps
   * - port-register skew at SS, core; bus
     - 43.6; 42.9 ps
     - 33.5; 42.7 ps
   * - slew at SS (320 ps)
     - 0 pins, worst 298.1 ps
     - 0 pins, worst 301.2 ps
   * - IR drop VDD; VSS
     - 1.77%; 1.75%
     - 1.76%; 1.75%
   * - frozen (ports, logic, tree, outline, pins, order)
     - 0 changes
     - 0 changes
   * - disturbance, sign-off goal; own check
     - 0.54%; 650 cells, 0.97%
     - 0.55%; 507 cells, 0.76% (262 added, 99 resized, 9 moved, 146 removed)

The own disturbance check on E11b: no clock cell changed (4,051), 11,877
clock sinks in both, no register moved, no SRAM and no pin but the 514
``bf_*`` changed: PASS. R11b's ``make signoff`` ended without an error:
base sign-off, every own check, the ECO's views, the ECO sign-off (in the
clone, ``lock`` not applicable) and the disturbance check all passed.

R12: a clean ``make signoff`` of the trimmed flow, stopped
----------------------------------------------------------

R12 is ``make signoff THREADS=8`` on a clean clone of commit 93b25a7 (the
code of e3c9d4c) with an empty HOME and an empty build folder, started
beside E11b's route and the sign-off runs above. It was stopped for lack of
time in the new detailed route of every net after
its routed repair, before its sign-off, so it judged nothing. What it showed:

- Synthesis, floorplan and placement were byte for byte R9f's and R10's.
  The clock-tree stage was not: its last legalisation mirrored one cell
  more (``DPL-0020 Mirrored 18953 instances``, R10 18,952, from equal
  inputs at 8 threads), and everything after it differs. R10's clock-tree
  database had also differed from R9f's in a few bytes, but its global
  route was R9f's; R12's was not (M2 capacity 951,238 against 951,237 at
  the start of the global-route stage).
- Its global-route stage took 8,591 s (R10 5,221 s, with less beside it)
  and ended with no overflow at setup -94.9 ps and hold -21.2 ps (R10
  -77.8 ps and -37.3 ps) before the detailed route. The detailed route took
  1,740 s to 0 violations. The routed repair read -84.3 ps on extracted
  parasitics before its swaps and -7.3 ps after them (R10 -85.1 and -6.2
  ps), and hold +12.0 ps after its buffers, as R10.

So the flow does not rebuild R9f's layout exactly from a clean checkout:
the clock-tree stage's mirroring is not repeatable even at a fixed thread
count, and a clean ``make signoff`` of the trimmed flow is a new layout
whose sign-off has not run.
