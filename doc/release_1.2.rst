Kiwiberry-STE release 1.2
=========================

Release 1.2 delivers the speckle-tracking strain engine ``ste`` as one flat
ASAP7 block in two routed revisions, both signed off: the base, with the
pins and budgets of the interface specification, and the pin ECO, which
moves the beamformer pass-through pins to the northern third of the west
and east edges and takes the tighter ECO budgets. It follows release 1.1
(``release_1.1.rst``), whose base missed the project's own skew check
(core_clk 121.4 ps at SS against 80 ps). In this release every own check
passes as well. This note says what was built and judged, from which
commit, and what is open.


What changed since release 1.1
------------------------------

- A last stage in the routed flow, the clock trim (``flow/clock_trim.tcl``,
  made by ``flow/patch_swap.tcl``): threshold swaps of core_clk tree cells
  to their RVT or SLVT twins, which have the same footprint and change no
  wire. It reads the routed database on extracted parasitics with SS and
  FF loaded, works on the wider of the two spreads over every sink (SRAM
  clock pins included) and keeps a swap only while setup at SS and hold
  over both corners stay at their values before it. On R9f's layout: 144
  swaps, core_clk spread 121.4 -> 72.5 ps at SS and 90.5 -> 72.7 ps at FF,
  the SRAM clock pins 52.5 -> 30.6 ps ahead of the register mean (aim 30).
- No change to RTL, constraints, floorplan, grid, the earlier flow stages or
  the ECO scripts.


Source of the figures
---------------------

- Code: commit e3c9d4c (flow, constraints, ECO scripts and sign-off
  configuration). Later commits change documents, records and
  ``signoff/pending`` only.
- Base revision: run R11b, ``make signoff THREADS=8`` of commit e3c9d4c in
  a clone whose build folder was a copy of R9f's, so that the stages up to
  the patch's threshold swaps were skipped by their content hashes (run
  R10 had rebuilt those stages from an empty build folder byte for byte,
  ``runs/closure_r9.rst``). ``runs/signoff.csv`` row ``ste``.
- ECO revision: run E11b, the ECO part of the same ``make signoff`` (the
  ECO scripts, unchanged since commit f50c957, on R11b's final database).
  ``runs/signoff.csv`` row ``ste_eco``.
- Records: ``runs/clock_trim_r11.rst``. The README's table gives each
  figure with its run.


What was run
------------

R11b, ``make signoff THREADS=8`` (in the clone; it ended without an error):

- The clock trim and the finish of the base, its views and read-back: PASS.
- ``signoff run signoff/ste.toml``: ``SIGNOFF PASS ste: 28 passed`` (not
  applicable: lock, frozen, antenna, rebuilt, levels, faults; ``lock``
  because the clone has no copy of the locked limits beside it).
- Own checks: ``make skew`` PASS (core_clk 72.5 ps at SS, 72.7 ps at FF;
  bus_clk 44.2 ps, fab_clk 4.2 ps), ``make slvt`` PASS (5.81%), ``make
  layers`` PASS, ``make scan`` PASS, ``make reset-x`` PASS.
- ``make eco-views`` (the ECO from the base's final database, its views and
  read-back): PASS.
- ``signoff run signoff/ste_eco.toml``: ``SIGNOFF PASS ste_eco: 29 passed``.
- ``make disturb``: PASS, 507 of 67,001 standard cells touched (0.76%).

In the project (with the locked limits beside it):

- ``signoff run signoff/ste.toml -D build=build/r11b --record``:
  ``SIGNOFF PASS ste: 28 passed``.
- ``signoff run signoff/ste_eco.toml -D build=build/r11b -D
  eco=build/r11b_eco --record``: ``SIGNOFF PASS ste_eco: 29 passed``.
- On E11b's final database: ``make skew`` PASS (75.1 ps at SS, 73.2 ps at
  FF), ``make slvt`` PASS (5.86%), ``make scan`` PASS on its netlist.
- ``signoff lock``: PASS.
- ``.ci/run`` on a clean clone of e3c9d4c with an empty HOME: 6 passed, 0
  failed (1,520 s, at low priority beside other runs).

Not run: a ``make signoff`` of this code from a clean checkout to its end.
R12 (a clean clone, empty build folder) was stopped in its routed stages;
its clock-tree stage mirrored one cell more than R10's from equal inputs,
so it builds a new layout, not R11b's (``runs/clock_trim_r11.rst``). Not
run either: a top-level integration of the views; the timing views were read
back into OpenROAD, not used at a top. The DRC deck ran on the 79 of 392
windows that sign-off draws.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R11b)
     - ECO (E11b)
   * - setup at SS
     - +1.1 ps (from an SRAM read port)
     - +2.0 ps (``tile_tdata[0]`` to ``tile_tready_reg``)
   * - hold at FF; TT; SS, both modes
     - +6.3; +14.8; +19.7 ps
     - +7.1; +15.8; +11.8 ps
   * - clock-pin slew at TT (60 ps)
     - 43.4 ps
     - 44.5 ps
   * - port-register skew at SS, core (44.4 ps); bus (50 ps); fab
     - 34.6; 42.7; 2.9 ps
     - 33.5; 42.7; 2.9 ps
   * - own skew, core_clk at SS; FF (80 ps)
     - 72.5; 72.7 ps
     - 75.1; 73.2 ps
   * - slew at SS (320 ps)
     - 0 pins, worst 290.4 ps
     - 0 pins, worst 301.2 ps
   * - IR drop VDD; VSS (2.5%)
     - 1.77%; 1.77%
     - 1.76%; 1.75%
   * - power on the workload at TT (estimate)
     - 151.7 mW
     - 152.0 mW
   * - placed standard cells; SLVT share
     - 67,001; 5.81%
     - 67,117; 5.86%
   * - ECO disturbance (sign-off goal; own check)
     - n/a
     - 0.55%; 507 cells, 0.76%


Open items
----------

- Nothing in ``signoff/pending``.
- No clean-checkout ``make signoff`` of this code has run to its end (R12
  was stopped), and the clock-tree stage is not repeatable at a fixed thread
  count, so a clean rebuild gives a new layout that must be judged again.
  After this release, R13 (a clean clone of this code) stopped in the
  patch route on a slew load listed twice (mended in commit 4d6ee46), and
  R13b, the same build carried on with that fix, signed off its base
  (``SIGNOFF PASS ste: 28 passed``, every own check passing; record
  ``runs/clean_r13.rst``). R15, one clean ``make signoff`` of commit
  4619fd6 (this code with that fix), signed off its base in one command
  with every own check passing, on R13b's layout (record
  ``runs/clean_r15.rst``). Release 1.2's layouts stay R11b and E11b.
- Margins left for the chip: hold +6.3 ps (base) and +7.1 ps (ECO) at FF;
  setup +1.1 ps (base) and +2.0 ps (ECO) at SS.
- The core clock's spread meets 80 ps only through the clock trim's
  threshold swaps; the tree as built by the clock-tree stage and the
  routed repair still spreads 121.4 ps at SS. The trim stopped at 72.7 ps
  (aim 70) because the earliest sink, an SRAM clock pin, had nothing left
  to slow but the trunk, whose swaps cost setup.
- Every SRAM path figure rests on the typical-only SRAM view, derated 10%;
  power and IR drop are estimates on the workload activity.
- The ECO's fixes after routing (port buffer sizing, pin swaps, repeaters,
  a route of the changed nets among the kept wires with a retry on
  DRT-1231) have not run in a run of record: E9n and E11b had nothing to
  fix.
